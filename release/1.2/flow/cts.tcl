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
