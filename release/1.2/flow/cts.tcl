# Clock trees, then setup repair at SS and hold repair at FF
source flow/common.tcl
load_stage 4_1_scan_stitch

read_corner_libraries
read_flow_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# The platform's clock wire estimate is far above M5's, where the tree's wires run
set_wire_rc -clock -layer $clock_wire_layer

# The clock gates take the tree's flavour, so that a gated branch is no slower than a buffer level
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $clock_gate_master]
set gates 0
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "$gates clock gates are $clock_gate_master"

# The tree builder would put the macros on a tree of their own, clocked well before the
# flops around them. Their clock pins come off the tree here and go back on afterwards.
set clock_net [$block findNet core_clk]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}

# Balanced trees from the sinks' centre. Dummy loads are off because the builder picks an RVT
# inverter that this database has no master for (CTS-0118).
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -apply_ndr none -dont_use_dummy_load

# Leaf buffers far from their registers. The tree builder left the leaf buffers of some gated
# branches beside their clock gate rather than among their registers: on the release 1.5
# placement, lane 1's filter partial sums had leaf buffers 33 to 46 um west of registers packed
# within 13 x 5 um (farthest load 58 um), which gave 79.2 ps of clock slew at TT after routing
# against the 60 ps limit (signoff-12; 59 ps on placement parasitics). Half of all leaf nets
# reach their farthest load within 4 um and nine in ten within 12 um. A leaf net whose farthest
# load lies more than leaf_reach um from its buffer is regrouped: its loads are halved along the
# longer side of their box until each group reaches its loads within leaf_reach um of the box's
# centre, the buffer moves to the first group's centre, and each other group gets a buffer of
# the same kind at its centre, fed from the same net, so every register stays at the same depth.
set leaf_reach 30.0
proc load_points {iterms} {
  set points {}
  foreach iterm $iterms {
    set b [$iterm getBBox]; set x [expr {([$b xMin] + [$b xMax]) / 2}]; set y [expr {([$b yMin] + [$b yMax]) / 2}]
    lappend points [list $iterm $x $y]
  }
  return $points
}
# Centre of the points' box and the farthest point's Manhattan distance from it
proc box_centre {points} {
  set xs [lsort -integer [lmap p $points {lindex $p 1}]]
  set ys [lsort -integer [lmap p $points {lindex $p 2}]]
  set cx [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
  set cy [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
  set reach 0
  foreach p $points {
    set d [expr {abs([lindex $p 1] - $cx) + abs([lindex $p 2] - $cy)}]
    if {$d > $reach} { set reach $d }
  }
  return [list $cx $cy $reach [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}
# Halves along the longer side of the box, until each group reaches its loads from its centre
proc split_groups {points limit} {
  lassign [box_centre $points] cx cy reach width height
  if {$reach <= $limit || [llength $points] < 2} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_groups [lrange $sorted $half end] $limit]]
}
proc split_far_leaves {block limit_um} {
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {int($limit_um * $dbu)}]
  set split 0
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    if {$driver eq "" || [llength $loads] < 2} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![regexp {^BUF} [$master getName]]} continue
    # Only leaves: every load a register or clock gate pin, no buffer of the tree
    set leaf 1
    foreach iterm $loads {
      if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { set leaf 0 }
    }
    if {!$leaf} continue
    set b [$driver getBBox]; set dx [expr {([$b xMin] + [$b xMax]) / 2}]; set dy [expr {([$b yMin] + [$b yMax]) / 2}]
    set points [load_points $loads]
    set reach 0
    foreach p $points {
      set d [expr {abs([lindex $p 1] - $dx) + abs([lindex $p 2] - $dy)}]
      if {$d > $reach} { set reach $d }
    }
    if {$reach <= $limit} continue
    set groups [split_groups $points $limit]
    set feed [[$inst findITerm A] getNet]
    set width [[$inst getMaster] getWidth]
    set line [format "%s: farthest load %.1f um from %s, %d loads in %d groups:" [$net getName] \
      [expr {$reach / double($dbu)}] [$inst getName] [llength $loads] [llength $groups]]
    set index 0
    foreach group $groups {
      lassign [box_centre $group] cx cy greach
      if {$index == 0} {
        set buffer $inst
      } else {
        set name [$net getName]_split$index
        set buffer [odb::dbInst_create $block $master [regsub -all {[^A-Za-z0-9_]} clkbuf_$name _]]
        set gnet [odb::dbNet_create $block [regsub -all {[^A-Za-z0-9_]} clknet_$name _]]
        $gnet setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $gnet
        foreach p $group {
          set iterm [lindex $p 0]
          $iterm disconnect
          $iterm connect $gnet
        }
        incr added
      }
      # Centred on the group; detailed placement moves it onto a free site
      $buffer setLocation [expr {$cx - $width / 2}] $cy
      $buffer setPlacementStatus PLACED
      append line [format " %d loads within %.1f um" [llength $group] [expr {$greach / double($dbu)}]]
      incr index
    }
    puts $line
    incr split
  }
  puts "$split leaf nets split, $added buffers added"
}
split_far_leaves $block $leaf_reach

# Leaf buffers of the register tree: buffers that drive flops and reach the port through
# buffers only
proc ungated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set flops 0
  set driver ""
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[regexp {^SDFH} [$master getName]]} {
      incr flops
    }
  }
  if {$flops && $driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]] && [ungated $net]} {
    lappend leaves [list $driver [[$driver getBBox] xMin] [[$driver getBBox] yMin]]
  }
}

# Each macro gets a leaf buffer of its own beside its clock pins, fed from the net that feeds
# the nearest register leaf, so that it sits at the same depth as the flops around it. A leaf
# net of flops would reach the 64x64 macros only over 40 um of wire (route-1: 479 ps there).
set buffer_master [[ord::get_db] findMaster $clock_buffers]
set pins_by_macro {}
foreach iterm $macro_clock_pins {
  dict lappend pins_by_macro [[$iterm getInst] getName] $iterm
}
set dbu [$block getDbUnitsPerMicron]
dict for {name iterms} $pins_by_macro {
  set box [[lindex $iterms 0] getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set best ""
  foreach leaf $leaves {
    lassign $leaf driver leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  set suffix [regsub -all {[^A-Za-z0-9]+} $name _]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$suffix]
  set net [odb::dbNet_create $block clknet_macro_$suffix]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  # West of the pins, outside the macro; detailed placement moves it onto a free site
  $buffer setLocation [expr {$x - int(2.0 * $dbu)}] $y
  $buffer setPlacementStatus PLACED
  puts [format "%s: clock pins on %s, fed from %s like the leaf %s" $name [$net getName] [$feed getName] [$best getName]]
}

# The buffer at the pin, which drives the trunk to the tree's root
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set pin_x [expr {min([$pin_box xMin], [$core xMax] - int(3.0 * $dbu)) / double($dbu)}]
set pin_y [expr {min([$pin_box yMin], [$core yMax] - int(1.0 * $dbu)) / double($dbu)}]
insert_buffer -net core_clk -buffer_cell $clock_pin_buffer -location [list $pin_x $pin_y] \
  -buffer_name clkbuf_pin_core_clk -net_name clknet_pin_core_clk
puts [format "clock pin buffer at %.2f %.2f" $pin_x $pin_y]

# Trunk from the pin to the first branching buffer, at double spacing. Every routing layer of
# ASAP7 is RECTONLY, and a double-width wire met its vias in jogs that the router could not
# clear (route-1: 15 Rect Only markers on M5, all on the trunk).
create_ndr -name clock_trunk -spacing [list $min_routing_layer:$max_routing_layer *2]
set trunk {}
set net $clock_net
while {1} {
  lappend trunk [$net getName]
  assign_ndr -ndr clock_trunk -net [$net getName]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} break
  set next [[lindex $loads 0] getInst]
  if {![regexp {^BUF} [[$next getMaster] getName]]} break
  set net [[$next findITerm Y] getNet]
}
puts "clock trunk: $trunk"

# Port budgets follow the tree, so the constraints are read again with the tree in place
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

save_stage 4_2_cts

estimate_parasitics -placement
set report_stage 4_2_cts
source flow/clock_report.tcl
