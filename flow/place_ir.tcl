# Static drop of both supplies on the placed design, with the macro powers of the specification
source flow/common.tcl
load_stage 3_3_detail_place
read_libraries
read_mode_constraints func
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# The platform gives M8 and M9 no resistance, so they get the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

set_power_activity -input -activity 0.2
# The 128x64's 2.4 mW is an estimate, the 64x64's 1.2 mW scaled by its bit count, since the
# specification gives no figure for it
set macro_power {fakeregfile_128x64 2.4e-3 fakeram7_64x28 0.6e-3 fakeram7_64x21 0.5e-3}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  if {![dict exists $macro_power $master]} {
    error "no power figure for the macro [$inst getName] ($master)"
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
}

report_to $flow_dir/reports/3_3_place_ir.txt {
  puts "Slow corner, input activity 0.2 per cycle, fed over every M9 pin\n"
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type FULL -voltage_file $flow_dir/reports/3_3_place_ir_$net.csv
  }
}
puts [exec grep -E "Net|Worstcase IR|Average IR|Percentage" $flow_dir/reports/3_3_place_ir.txt]
