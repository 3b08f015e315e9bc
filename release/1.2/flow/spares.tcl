# Spare-cell groups on a grid over the core, placed after global placement and legalized with
# the rest of the design. Every input is tied low through a tie cell and every output is left
# open, so that a later metal-only change needs no new cell.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set db [ord::get_db]

# Macro keep-outs with their halos
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - round($macro_halo_x * $dbu)}] [expr {[$box yMin] - round($macro_halo_y * $dbu)}] \
    [expr {[$box xMax] + round($macro_halo_x * $dbu)}] [expr {[$box yMax] + round($macro_halo_y * $dbu)}]]
}

# Rows by their lower edge
set rows [dict create]
foreach row [$block getRows] {
  set origin [$row getOrigin]
  dict set rows [lindex $origin 1] [list [lindex $origin 0] [expr {[lindex $origin 0] + [$row getSiteCount] * [$row getSpacing]}] [$row getOrient]]
}
set row_pitch [expr {round($row_height * $dbu)}]
set site_pitch [expr {round($site_width * $dbu)}]

proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $x1 > $ox0 && $y0 < $oy1 && $y1 > $oy0} { return 1 }
  }
  return 0
}

# Cells of one group, in the order in which they fill its two rows
set members {}
foreach {name count} [concat $spare_gates $spare_flops] {
  for {set i 0} {$i < $count} {incr i} { lappend members $name }
}
set inputs 0
set width 0
foreach name $members {
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "no master $name for the spare cells" }
  incr width [$master getWidth]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} { incr inputs }
  }
}
set tie_master [$db findMaster $spare_tie]
set ties [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set row_width [expr {($width + $ties * [$tie_master getWidth]) / 2 + 4 * $site_pitch}]

# Grid points, each the centre of a group
set column_pitch [expr {double([$core dx]) / $spare_columns}]
set row_step [expr {double([$core dy]) / $spare_rows}]
set groups {}
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $column_pitch)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * $row_step / $row_pitch) * $row_pitch}]
    set box [list [expr {$x - $row_width / 2}] [expr {$y - $row_pitch}] [expr {$x + $row_width / 2}] [expr {$y + 2 * $row_pitch}]]
    if {[overlaps $box $keepouts] || ![dict exists $rows $y] || ![dict exists $rows [expr {$y + $row_pitch}]]} continue
    lappend groups [list [format "r%dc%02d" $row $column] $x $y]
  }
}

# Each group: gates and ties in the lower row, flops and the remainder in the upper one
set spare_insts {}
set untouchable {}
set spare_area 0
foreach group $groups {
  lassign $group label center y
  set left [expr {[$core xMin] + (($center - $row_width / 2 - [$core xMin]) / $site_pitch) * $site_pitch}]
  set x $left
  set level 0
  set tie_nets {}
  set tie_insts {}
  for {set i 0} {$i < $ties} {incr i} {
    set tie [odb::dbInst_create $block $tie_master spare_${label}_tie$i]
    # Yosys refuses a net that has the name of a cell
    set net [odb::dbNet_create $block spare_${label}_low$i]
    [$tie findITerm L] connect $net
    lappend tie_nets $net
    lappend tie_insts $tie
    $tie setOrient [lindex [dict get $rows $y] 2]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    incr x [$tie_master getWidth]
    incr spare_area [expr {[$tie_master getWidth] * [$tie_master getHeight]}]
  }
  set load 0
  set index 0
  foreach name $members {
    set master [$db findMaster $name]
    if {$level == 0 && $x + [$master getWidth] > $left + $row_width} {
      set level 1
      set x $left
    }
    set row_y [expr {$y + $level * $row_pitch}]
    set inst [odb::dbInst_create $block $master spare_${label}_$index]
    incr index
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
      [$inst findITerm [$mterm getName]] connect [lindex $tie_nets [expr {$load / $spare_tie_fanout}]]
      incr load
    }
    if {![$master isSequential]} { lappend untouchable $inst }
    $inst setOrient [lindex [dict get $rows $row_y] 2]
    $inst setLocation $x $row_y
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
    lappend spare_insts $inst
  }
  lappend untouchable {*}$tie_insts {*}$tie_nets
}

# Repair and the ECO stage may not resize or remove a spare gate or tie. Flops stay free,
# because the clock tree builder stops on a dont_touch flop. Supply pins come first, since
# global_connect skips a dont_touch cell.
global_connect
foreach object $untouchable {
  $object setDoNotTouch 1
}

# Utilization as the floorplan counts it, and the reach of the groups
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} { incr macro_area $area } else { incr cell_area $area }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set farthest 0
set farthest_name ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set nearest ""
  foreach group $groups {
    lassign $group label gx gy
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $gx) + abs(([$box yMin] + [$box yMax]) / 2 - $gy - $row_pitch)}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
}
report_to $flow_dir/reports/3_2_spares.txt {
  puts [format "spare groups    %d of a %d x %d grid, pitch %.2f x %.2f um" [llength $groups] $spare_columns $spare_rows \
    [expr {$column_pitch / $dbu}] [expr {$row_step / $dbu}]]
  puts [format "spare cells     %d, and %d tie cells" [llength $spare_insts] [expr {$ties * [llength $groups]}]]
  puts [format "spare area      %.1f um2" [expr {double($spare_area) / $dbu / $dbu}]]
  puts [format "utilization     %.2f %% with spares, %.2f %% without" [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
    [expr {100.0 * ($cell_area + $macro_area - $spare_area) / $core_area}]]
  puts [format "farthest flop   %.2f um (Manhattan) from its nearest group, %s" [expr {double($farthest) / $dbu}] $farthest_name]
}
puts [exec cat $flow_dir/reports/3_2_spares.txt]
