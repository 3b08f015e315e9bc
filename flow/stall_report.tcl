# Setup and hold of the global stall's paths on the final database, at SS and FF, with the
# parasitics that the signoff command extracted
source flow/common.tcl
load_stage 6_final
read_corner_libraries
set ::clock_tree_built 1
read_mode_constraints func
foreach {corner file} [list WC $::env(SLOW_SPEF) BC $::env(FAST_SPEF)] {
  read_spef -corner $corner $file
}

report_to $flow_dir/reports/6_stall_paths.txt {
  puts "Paths from the global stall register, setup at SS and hold at FF, extracted parasitics\n"
  report_checks -from [get_cells {u_core.u_scheduler.stall$_SDFF_PP0_}] -path_delay max -group_path_count 5 -format end
  report_checks -from [get_cells {u_core.u_scheduler.stall$_SDFF_PP0_}] -path_delay min -group_path_count 5 -format end
  report_checks -from [get_cells {u_core.u_scheduler.stall$_SDFF_PP0_}] -path_delay max -digits 1 -fields {slew cap fanout}
}
puts [exec head -20 $flow_dir/reports/6_stall_paths.txt]
