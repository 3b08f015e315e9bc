# Repair of slew, capacitance and long wires after global placement
source flow/common.tcl
load_stage 3_1_global_place
read_libraries
read_flow_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

source flow/spares.tcl

# Every port that switches gets a buffer of its own, so that no port meets logic directly
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

estimate_parasitics -placement
repair_design
report_to $flow_dir/reports/3_2_resize.txt {
  report_design_area
  report_cell_usage
}

# Supply pins of the new buffers
global_connect
save_stage 3_2_resize
