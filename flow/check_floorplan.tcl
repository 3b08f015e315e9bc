# Holds the flow's settings and the placed design to the floorplan and scan targets
source flow/common.tcl
set failures {}
proc fail {message} {
  lappend ::failures $message
}

# Settings
if {$utilization != 0.54} { fail "utilization setting $utilization, the target is 0.54" }
if {$aspect_ratio != 1.5} { fail "aspect ratio setting $aspect_ratio, the target is 1.5 (3:2, long side horizontal)" }
if {$max_routing_layer ne "M7"} { fail "signals may reach $max_routing_layer, the limit is M7" }
if {$supply_layers ne {M8 M9} || $supply_pin_layer ne "M9"} { fail "supply layers $supply_layers with pins on $supply_pin_layer, the plan is M8 and M9 with pins on M9" }

# Utilization at the floorplan, cells and macros over the core
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set reached [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
if {abs($reached - 54.0) > 2.0} { fail [format "floorplan utilization %.1f %%, the target is 54 %% within 2 points" $reached] }
puts [format "floorplan utilization %.2f %%" $reached]
odb::dbDatabase_destroy $floorplan_db

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline at 3:2, long side horizontal
set ratio [expr {double([$core dx]) / [$core dy]}]
if {abs($ratio - 1.5) > 0.015} { fail [format "core aspect %.3f, the target is 1.5" $ratio] }
puts [format "core %.3f x %.3f um, aspect %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $ratio]

# Upright macros with a keep-out of one halo on every side, free of rows and cells
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set keep_outs {}
set masters_used {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set master [[$inst getMaster] getName]
  dict incr masters_used $master
  if {$master ni $macro_masters} { fail "[$inst getName] is a $master, which the settings' macro list leaves out" }
  if {[$inst getOrient] ni {R0 MY}} { fail "[$inst getName] is oriented [$inst getOrient], not R0 or MY" }
  set box [$inst getBBox]
  lappend keep_outs [list [$inst getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out name x0 y0 x1 y1
    if {[overlaps $box $x0 $y0 $x1 $y1]} { fail "row [$row getName] enters the keep-out of $name" }
  }
  if {[$box dx] < $min_channel * $dbu} { fail "row [$row getName] is [expr {[$box dx] / double($dbu)}] um long, shorter than a tap channel" }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out name x0 y0 x1 y1
    if {[overlaps $box $x0 $y0 $x1 $y1]} { fail "[$inst getName] lies in the keep-out of $name" }
  }
}
foreach master $macro_masters {
  if {![dict exists $masters_used $master]} { fail "the settings list $master, which the design does not use" }
}
puts "checked [llength $keep_outs] macros for orientation and keep-outs: [join [lmap {master count} $masters_used {list $count $master}] {, }]"

# Pin sides
set die_width [$die dx]
set die_height [$die dy]
set corner_reach [expr {round(3.5 * $dbu)}]
set sides {
  {^(cin|perr)_} west
  {^dec_} east
  {^h} south
  {^core_(clk|rst_n)$} north-east
  {^scan_} north
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set edge ""
  if {[$box xMin] == [$die xMin]} { set edge west }
  if {[$box xMax] == [$die xMax]} { set edge east }
  if {[$box yMin] == [$die yMin]} { set edge south }
  if {[$box yMax] == [$die yMax]} { set edge north }
  if {$edge eq "north" && [$box xMin] >= [$die xMax] - $corner_reach} { set edge north-east }
  set expected ""
  foreach {pattern side} $sides {
    if {[regexp $pattern $name]} { set expected $side; break }
  }
  if {$edge ne $expected} { fail "pin $name is on the $edge edge, not $expected" }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$layer ni [list $pin_layer_horizontal $pin_layer_vertical]} { fail "pin $name is on $layer" }
}
puts "checked the edge and layer of every signal pin"

# Every flop a scan flop whose enable comes from the scan_en port through buffers only.
# The chains are not stitched yet, so the scan inputs only have to be driven.
proc enable_source {iterm} {
  set inversions 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inversions]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} break
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} {
      return [list $master $inversions]
    }
    if {[regexp {^INV} $master]} { incr inversions }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list none $inversions]
}
# A spare flop has every input on a tie cell and stays off the chains
proc tie_driven {iterm} {
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return 0 }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && [regexp {^TIE} [[[$other getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}
set flops 0
set tied_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [regexp {^ICG} [$master getName]]} continue
  if {[tie_driven [$inst findITerm CLK]] && [tie_driven [$inst findITerm D]] && [tie_driven [$inst findITerm SE]]
      && [tie_driven [$inst findITerm SI]]} {
    incr tied_flops
    continue
  }
  incr flops
  if {![regexp {^SDFH} [$master getName]]} {
    fail "[$inst getName] is a [$master getName], not a scan flop"
    continue
  }
  lassign [enable_source [$inst findITerm SE]] source inversions
  if {$source ne $scan_enable_port || $inversions % 2} {
    fail "scan enable of [$inst getName] comes from $source with $inversions inversions"
  }
  if {[[$inst findITerm SI] getNet] eq "NULL"} { fail "scan input of [$inst getName] is floating" }
}
puts "checked $flops flops for a scan cell and its enable, $tied_flops spare flops aside"

# Spare cells: every input on a tie cell, every output open, the gates dont_touch and the flops
# free, and the count and grid that the settings ask for
set spares 0
set spare_gate_count 0
foreach {name count} $spare_gates { incr spare_gate_count $count }
set spare_flop_count 0
foreach {name count} $spare_flops { incr spare_flop_count $count }
set groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [regexp {_tie[0-9]+$} $name]} continue
  incr spares
  dict incr groups [lindex [split $name _] 1]
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![tie_driven $iterm]} { fail "spare input $name/[[$iterm getMTerm] getName] is not tied" }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { fail "spare output $name/[[$iterm getMTerm] getName] is connected" }
  }
  if {[$master isSequential] == [$inst isDoNotTouch]} {
    fail "spare $name ([$master getName]) [expr {[$inst isDoNotTouch] ? "is" : "is not"}] dont_touch"
  }
}
set expected [expr {[dict size $groups] * ($spare_gate_count + $spare_flop_count)}]
if {$spares == 0 || $spares != $expected} { fail "$spares spare cells in [dict size $groups] groups, $expected expected" }
if {[dict size $groups] > $spare_columns * $spare_rows || [dict size $groups] < $spare_columns * $spare_rows * 3 / 4} {
  fail "[dict size $groups] spare groups on a $spare_columns x $spare_rows grid"
}
puts "checked $spares spare cells in [dict size $groups] groups"

# SLVT on at most 28% of the cells, taps aside
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^TAPCELL} $name]} continue
  incr cells
  if {[regexp {_ASAP7_75t_SL$} $name]} { incr slvt }
}
set share [expr {100.0 * $slvt / $cells}]
if {$share > 28.0} { fail [format "SLVT on %.1f %% of the cells, the limit is 28 %%" $share] }
puts [format "checked the threshold voltages: SLVT on %.1f %% of %d cells" $share $cells]

# Signal pins and special wires up to M7, M8 and M9 for the supplies only, supply pins on M9
set top_signal [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {!$supply && [$layer getRoutingLevel] > $top_signal} { fail "special wire of [$net getName] on [$layer getName]" }
      if {$supply && [$layer getName] in $supply_layers} { set supply_on([$layer getName]) 1 }
    }
  }
}
foreach layer $supply_layers {
  if {![info exists supply_on($layer)]} { fail "no supply mesh on $layer" }
}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} { fail "no $net pin"; continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_pin_layer} { fail "$net pin on [[$box getTechLayer] getName]" }
    }
  }
}
puts "checked signal layers up to $max_routing_layer and supplies on $supply_layers"

if {[llength $failures]} {
  puts "\nFAIL"
  puts [join [lrange $failures 0 40] \n]
  error "[llength $failures] floorplan or scan targets missed"
}
puts "PASS"
