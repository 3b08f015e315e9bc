# Scan chains stitched by location on the placed design
source flow/common.tcl
load_stage 3_3_detail_place
read_libraries

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock root of a flop, through clock gates and buffers back to a port
proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops by clock domain, the spares aside
set domains [dict create core_clk {} hclk {}]
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $root]} {
    error "[$inst getName] is clocked from '$root'"
  }
  dict lappend domains $root $inst
}

# A synchronizer's second stage always follows its first stage in the chain, so the first
# stage's output never leaves the synchronizer. Each pair is ordered as one unit.
set partner {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regsub {\.meta\$} $name {.sync$} sync_name]} {
    set sync [$block findInst $sync_name]
    if {$sync eq "NULL"} {
      error "no second stage for $name"
    }
    dict set partner $name $sync
  }
}
proc with_partners {flops} {
  set seconds {}
  dict for {name sync} $::partner {
    lappend seconds [$sync getName]
  }
  set order {}
  foreach flop $flops {
    if {[$flop getName] in $seconds} continue
    lappend order $flop
    if {[dict exists $::partner [$flop getName]]} {
      lappend order [dict get $::partner [$flop getName]]
    }
  }
  return $order
}

# Serpentine order in bands of band_height, north to south or back
proc serpentine {flops band_height downward} {
  set keyed {}
  foreach flop $flops {
    lassign [location $flop] x y
    set band [expr {int($y / $band_height)}]
    if {$downward} {
      set band [expr {-$band}]
    }
    set along [expr {($band % 2) ? -$x : $x}]
    lappend keyed [list $band $along $flop]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# Down the west half of a strip and back up the east half, so that both ends of a
# chain lie near the scan pins on the north edge
proc strip_order {flops} {
  set by_x [lsort -integer -index 0 [lmap flop $flops {list [lindex [location $flop] 0] $flop}]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] {lindex $item 1}]
  set east [lmap item [lrange $by_x $half end] {lindex $item 1}]
  set band [expr {int(5.0 * $::dbu)}]
  return [concat [serpentine $west $band 1] [serpentine $east $band 0]]
}

proc port_x {name} {
  set box [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  return [[lindex [$box getBoxes] 0] xMin]
}

# Eight core_clk chains in strips of equal flop count, each strip given to the chain whose
# scan input is that strip's in the west-to-east order of the pins
set core_chains 8
set core_flops [lsort -integer -index 0 [lmap flop [dict get $domains core_clk] {list [lindex [location $flop] 0] $flop}]]
set core_flops [lmap item $core_flops {lindex $item 1}]
set ports_by_x {}
for {set n 0} {$n < $core_chains} {incr n} {
  lappend ports_by_x [list [port_x "scan_in\[$n\]"] $n]
}
set ports_by_x [lsort -integer -index 0 $ports_by_x]
set total [llength $core_flops]
set chains {}
for {set strip 0} {$strip < $core_chains} {incr strip} {
  set first [expr {$strip * $total / $core_chains}]
  set last [expr {($strip + 1) * $total / $core_chains - 1}]
  set chain [lindex $ports_by_x $strip 1]
  dict set chains $chain [list core_clk [with_partners [strip_order [lrange $core_flops $first $last]]]]
}
dict set chains 8 [list hclk [with_partners [strip_order [dict get $domains hclk]]]]

# A strip boundary that split a synchronizer pair leaves the second stage in two lists
set seen {}
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] clock flops
  set kept {}
  foreach flop $flops {
    if {[dict exists $seen [$flop getName]]} continue
    dict set seen [$flop getName] 1
    lappend kept $flop
  }
  dict set chains $chain [list $clock $kept]
}

# Tie cells on the scan inputs go first
set ties {}
foreach chain [dict keys $chains] {
  foreach flop [lindex [dict get $chains $chain] 1] {
    set si [$flop findITerm SI]
    set net [$si getNet]
    if {$net ne "NULL"} {
      dict set ties [$net getName] $net
      $si disconnect
    }
  }
}
dict for {name net} $ties {
  if {[llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# Stitch, scan_in to the first flop, each QN to the next SI, the last QN to the port through
# an AND with scan_en and the port's buffer. The gate holds each scan output at 0 outside
# shift, where a chain's last flop, having no reset, would leave the port unknown after reset
# (route-1's four-state run of the stitched netlist).
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
# The gates take scan_en behind its port buffer, since the shift mode times it as a switching
# input and a port must meet a buffer alone
set scan_enable_net ""
foreach iterm [[[$block findBTerm $scan_enable_port] getNet] getITerms] {
  if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
    set scan_enable_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$scan_enable_net eq "" || $scan_enable_net eq "NULL"} {
  error "$scan_enable_port has no port buffer"
}
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] clock flops
  # The first flop takes the scan input behind its port buffer
  set scan_in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set port_buffer ""
  foreach iterm [$scan_in_net getITerms] {
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq ""} {
    set port_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    [$port_buffer findITerm A] connect $scan_in_net
    $port_buffer setLocation {*}[location [lindex $flops 0]]
    $port_buffer setPlacementStatus PLACED
  }
  set buffered_net [[$port_buffer findITerm Y] getNet]
  if {$buffered_net eq "NULL"} {
    set buffered_net [odb::dbNet_create $block scan_in_buffered_$chain]
    [$port_buffer findITerm Y] connect $buffered_net
  }
  [[lindex $flops 0] findITerm SI] connect $buffered_net
  for {set i 1} {$i < [llength $flops]} {incr i} {
    set previous [lindex $flops [expr {$i - 1}]]
    set qn [[$previous findITerm QN] getNet]
    if {$qn eq "NULL"} {
      set qn [odb::dbNet_create $block scan_net_${chain}_$i]
      [$previous findITerm QN] connect $qn
    }
    [[lindex $flops $i] findITerm SI] connect $qn
  }

  # The scan output keeps a buffer at its port, and the gate feeds that buffer in place of the
  # tie cell that held it low
  set last [lindex $flops end]
  set last_qn [[$last findITerm QN] getNet]
  if {$last_qn eq "NULL"} {
    set last_qn [odb::dbNet_create $block scan_net_${chain}_end]
    [$last findITerm QN] connect $last_qn
  }
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set driver_master [[$driver getMaster] getName]
  if {[regexp {^TIE} $driver_master]} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[location $last]
    $buffer setPlacementStatus PLACED
  } elseif {[regexp {^BUF} $driver_master]} {
    set buffer $driver
    set tie_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 0} {
      odb::dbNet_destroy $tie_net
    } elseif {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      if {[regexp {^TIE} [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
  } else {
    error "scan_out\[$chain\] is driven by $driver_master"
  }
  set gated_net [odb::dbNet_create $block scan_out_gated_$chain]
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  [$gate findITerm A] connect $last_qn
  [$gate findITerm B] connect $scan_enable_net
  [$gate findITerm Y] connect $gated_net
  [$buffer findITerm A] connect $gated_net
  $gate setLocation {*}[$buffer getLocation]
  $gate setPlacementStatus PLACED
}

# Unused tie outputs left behind by the stitch
foreach inst [$block getInsts] {
  if {[regexp {^TIELO} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm L] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# Chain file for the scan shift simulation. Every SDFH has only QN, so each flop inverts.
set file [open $flow_dir/scan_chains.txt w]
puts $file "# written by flow/scan_stitch.tcl"
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] clock flops
  set length [llength $flops]
  puts $file "chain $chain clock $clock length $length inversions $length"
  foreach flop $flops {
    puts $file "  [$flop getName]"
  }
  puts "chain $chain clock $clock length $length"
}
close $file

# Long scan wires get buffers, then the new cells are legalized
read_flow_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
check_placement -verbose

save_stage 4_1_scan_stitch
