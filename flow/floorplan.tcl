# Die and core of the frozen outline, rows and routing tracks
source flow/common.tcl
load_stage 2_1_scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The core frozen at the RTL freeze, where 54% of the scan netlist's area at 3:2 gave 373 rows
# and 2,797 sites; later netlists keep it, and the utilization they reach is reported and checked
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

set utilization_reached [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
report_to $flow_dir/reports/2_2_floorplan.txt {
  puts [format "cell area      %10.1f um2" $cell_area]
  puts [format "macro area     %10.1f um2" $macro_area]
  puts [format "core           %10.3f x %.3f um" $core_width $core_height]
  puts [format "die            %10.3f x %.3f um" $die_width $die_height]
  puts [format "utilization    %10.2f %%" [expr {100 * $utilization_reached}]]
}
puts [exec cat $flow_dir/reports/2_2_floorplan.txt]

save_stage 2_2_floorplan
