# Setup and hold at the slow corner after placement, in the functional mode
source flow/common.tcl
load_stage 3_3_detail_place
read_libraries
read_mode_constraints func
source $platform_dir/setRC.tcl
estimate_parasitics -placement

proc endpoint_summary {clock goal} {
  set worst [get_property [lindex [find_timing_paths -path_group $clock -group_path_count 1] 0] slack]
  set total 0.0
  set failing 0
  foreach path_end [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path_end slack]}]
    incr failing
  }
  puts [format "%-9s worst slack %8.1f ps  TNS %10.1f ps  failing endpoints %6d  goal %s ps" $clock $worst $total $failing $goal]
}

proc worst_paths {clock count} {
  puts "\nWorst $clock paths (slack, start, end)"
  foreach path_end [find_timing_paths -path_group $clock -group_path_count $count -endpoint_path_count 1] {
    puts [format "%8.1f  %-60s %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}

report_to $flow_dir/reports/3_3_place_timing.txt {
  puts "Slow corner, functional mode, placement parasitics, ideal clocks\n"
  endpoint_summary core_clk -50
  endpoint_summary hclk -125
  puts ""
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  foreach clock {core_clk hclk} {
    worst_paths $clock 40
  }
  puts "\nDetail of the worst paths"
  foreach clock {core_clk hclk} {
    report_checks -path_delay max -path_group $clock -group_path_count 3 -fields {slew cap fanout} -digits 1
  }
  puts "\nCrossings under their maximum delay"
  report_checks -path_delay max -path_group {path delay} -group_path_count 2 -digits 1
  puts "\nHold, ideal clocks"
  report_checks -path_delay min -group_path_count 2 -digits 1
}

# Power estimate for the grid, until the bench's workload gives the real activity
set_power_activity -input -activity 0.2
report_to $flow_dir/reports/3_3_place_power.txt {
  puts "Slow corner, input activity 0.2 per cycle, placement parasitics, no clock tree\n"
  report_power
}

# Cell count, area and threshold-voltage mix
set cells 0
set area 0.0
set by_vt {}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^TAPCELL} [$master getName]]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
  dict incr by_vt $vt
}
report_to $flow_dir/reports/3_3_place_cells.txt {
  puts [format "cells %d, area %.1f um2 (taps and macros aside)" $cells $area]
  dict for {vt count} $by_vt {
    puts [format "  %-3s %6d  %5.1f %%" $vt $count [expr {100.0 * $count / $cells}]]
  }
}
puts [exec cat $flow_dir/reports/3_3_place_cells.txt]
puts [exec head -8 $flow_dir/reports/3_3_place_timing.txt]
