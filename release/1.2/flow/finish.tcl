# Antenna check, fill and the final database
source flow/common.tcl
load_stage 5_3_eco

# The ASAP7 technology LEF has no antenna rules and the kit has no diode cell, so this only
# confirms that nothing is found
check_antennas -report_file $flow_dir/reports/6_antenna.txt

# Every empty site gets a decap or filler cell, widest first. The filler must match the
# threshold-voltage implant of the cells beside it, so each flavour in use needs its own set.
set fill_cells {}
foreach vt {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 6_final
