# SRAM placement along the data flow, resampler history in the west band and one column per lane
source flow/common.tcl
load_stage 2_2_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]

# Macros by kind, each list in name order so that lane 0 comes first
set sample_rams {}
set coef_rams {}
set history_rams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  switch -glob -- [$master getName] {
    fakeram7_64x21 { lappend sample_rams $inst }
    fakeregfile_* { lappend coef_rams $inst }
    fakeram7_64x28 { lappend history_rams $inst }
    default { error "no place for the macro [$inst getName] ([$master getName])" }
  }
}
proc by_name {insts} {
  set named {}
  foreach inst $insts {
    lappend named [list [$inst getName] $inst]
  }
  return [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
}
set sample_rams [by_name $sample_rams]
set coef_rams [by_name $coef_rams]
set lanes [llength $coef_rams]

# A history macro belongs to the lane whose coefficient macro shares the longest part of its
# name, so the banks of a two-lane part stay with their lane whatever the wrappers call them
proc shared_prefix {a b} {
  set length 0
  while {$length < [string length $a] && [string index $a $length] eq [string index $b $length]} {
    incr length
  }
  return $length
}
set lane_history [lrepeat $lanes {}]
foreach history [by_name $history_rams] {
  set best 0
  for {set lane 1} {$lane < $lanes} {incr lane} {
    if {[shared_prefix [$history getName] [[lindex $coef_rams $lane] getName]] >
        [shared_prefix [$history getName] [[lindex $coef_rams $best] getName]]} {
      set best $lane
    }
  }
  lset lane_history $best [concat [lindex $lane_history $best] [list $history]]
}
set banks [llength [lindex $lane_history 0]]
foreach history $lane_history {
  if {[llength $history] != $banks} { set banks 0 }
}
if {[llength $sample_rams] != 2 || $lanes < 2 || $lanes > 4 || $banks < 1} {
  error "expected 2 sample macros and, for each of 2 to 4 lanes, one coefficient macro and the same number\
    of history macros; found [llength $sample_rams], [llength $coef_rams] and [llength $history_rams]"
}

# x on the site grid, y on the M4 track grid so that the macro pins sit on tracks
proc place {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {$::core_left + floor(($x - $::core_left) / $::site_width + 1e-6) * $::site_width}]
  set y [expr {floor($y / $::m4_pitch + 1e-6) * $::m4_pitch}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-48s %-18s %s  %8.3f %8.3f  %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Lane columns between the west and east bands
set west_band [expr {$core_width * $west_band_share}]
set east_band [expr {$core_width * $east_band_share}]
set lane_width [expr {($core_width - $west_band - $east_band) / $lanes}]

# Each lane's coefficient macro at the north end of its column with its history banks stacked
# below it, one M4 track apart. Counted from the east, lanes pair up back to back: the eastern lane of a pair
# sits at the west side of its column with the pins facing east (MY), the western one at the
# east side facing west (R0), and a lane left over at the west faces east. Neighbouring stacks
# then either abut or leave a channel of two lane widths less two macros, so no row beside a
# macro is too short for a tap. A stack with open core behind it draws lane logic there, whose
# wires to the macro pins then cross the macro (two lanes facing inward put 4,300 cells of
# lane 0 west of its coefficient macro, and its coefficient register lost 164 ps from the
# tree's estimate to global routing).
set lane_bottom $core_top
for {set lane 0} {$lane < $lanes} {incr lane} {
  set coef [lindex $coef_rams $lane]
  set column_left [expr {$core_left + $west_band + $lane * $lane_width}]
  set column_right [expr {$core_left + floor(($column_left + $lane_width - $core_left) / $site_width + 1e-6) * $site_width}]
  set y [expr {$core_top - [lindex [size_of $coef] 1]}]
  set stack [list [list $coef $y]]
  set y [expr {floor($y / $m4_pitch + 1e-6) * $m4_pitch}]
  foreach history [lindex $lane_history $lane] {
    set y [expr {$y - $macro_stack_gap - [lindex [size_of $history] 1]}]
    lappend stack [list $history $y]
  }
  foreach item $stack {
    lassign $item inst y
    if {($lanes - 1 - $lane) % 2 == 0} {
      place $inst $column_left $y MY
    } else {
      place $inst [expr {$column_right - [lindex [size_of $inst] 0]}] $y R0
    }
  }
  set lane_bottom [expr {min($lane_bottom, $y)}]
}

# Both resampler history macros stacked at the west edge, pins facing east into the band, midway
# between the south strip and the lane macros
set south_strip [expr {10.0 * ($core_top - $core_bottom) / 100.0}]
lassign [size_of [lindex $sample_rams 0]] sample_width sample_height
set stack_bottom [expr {floor((($core_bottom + $south_strip + $lane_bottom) / 2 - $sample_height) / $m4_pitch) * $m4_pitch}]
place [lindex $sample_rams 1] $core_left $stack_bottom MY
place [lindex $sample_rams 0] $core_left [expr {ceil(($stack_bottom + $sample_height) / $m4_pitch - 1e-6) * $m4_pitch}] MY

# No rows within a halo, and none shorter than a tap channel
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $min_channel

save_stage 2_3_macro_place
