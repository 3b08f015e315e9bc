# Adaptation freeze on the release 1.2 database, in metal only: spare gates and flops are wired
# in, nothing is placed, removed or resized. Every net is found by the register or wire that it
# carries. Each function is made in the cheapest of the ways that the spare types allow, from the
# nearest free spares to the logic that it joins, in order of timing need: the FREEZE decode and
# read data (on the release's tightest register-file path), the restart gate, the applied
# registers' next state, the lookups, the freeze registers' next state, and the error gates.
# Spare flops keep their names, since a new name counts as a cell removed and one added; the
# table names their registers. The patch's wires come later (route_patch.tcl); here the nets
# whose pins change lose their wires.
set start $::env(START_ODB)
set out $::env(ECO_DIR)
set chains_in $::env(START_CHAINS)
file mkdir $out
read_db $start
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Touched nets and the mapping table
set touched [dict create]
set mapping {}

proc touch {net} {
  if {$net eq "NULL" || [dict exists $::touched [$net getName]]} return
  if {![dict exists $::new_nets [$net getName]] && [reaches_above_m5 $net]} {
    error "[$net getName] has wires above M5, so the patch must take its signal elsewhere"
  }
  dict set ::touched [$net getName] 1
}

proc inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  return $inst
}

proc net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "no net $name" }
  return $net
}

proc pin_net {inst_name pin} {
  set net [[[inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} { error "$inst_name/$pin is not connected" }
  return $net
}

proc where {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc um {point} {
  return [format "(%.2f, %.2f)" [expr {[lindex $point 0] / double($::dbu)}] [expr {[lindex $point 1] / double($::dbu)}]]
}

# Register of the release netlist by its RTL name (flops keep their names, with a suffix)
proc register {name} {
  set matches {}
  foreach inst [$::block getInsts] {
    if {[string first "$name\$" [$inst getName]] == 0} { lappend matches $inst }
  }
  if {[llength $matches] != 1} { error "register $name matches [llength $matches] cells" }
  return [lindex $matches 0]
}

# Every flop stores its RTL register, so QN carries the complement
proc complement_of {register_name} {
  set net [[[register $register_name] findITerm QN] getNet]
  if {$net eq "NULL"} { error "$register_name has no QN net" }
  return $net
}

# Free spares: outputs open, and not on the list of spares to avoid
set avoid {}
set channel [open eco/freeze/avoid_spares.txt]
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] ne "" && ![string match #* $line]} { lappend avoid [lindex $line 0] }
}
close $channel
set free [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [$inst getName] in $avoid} continue
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
  }
  if {!$used} { dict lappend free $master $inst }
}


# Regions are boxes {x0 y0 x1 y1} in database units, made from cells and points; a spare's
# distance to one is the Manhattan distance from its centre to the box
proc box_of {args} {
  set xs {}
  set ys {}
  foreach item $args {
    if {[llength $item] == 2} {
      lassign $item x y
    } else {
      lassign [where $item] x y
    }
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc distance {inst region} {
  lassign [where $inst] x y
  lassign $region x0 y0 x1 y1
  return [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
}

proc nearest {master region {exclude {}}} {
  set best ""
  set best_distance 0
  foreach inst [expr {[dict exists $::free $master] ? [dict get $::free $master] : {}}] {
    if {[lsearch -exact $exclude $inst] >= 0} continue
    set d [distance $inst $region]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  return [list $best $best_distance]
}

proc claim {inst} {
  set master [[$inst getMaster] getName]
  dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $inst]
  $inst setDoNotTouch 0
  return $inst
}

proc take {master region} {
  set best [lindex [nearest $master $region] 0]
  if {$best eq ""} { error "no free $master left" }
  return [claim $best]
}

# Release nets with wires or vias above M5 must not be touched: the patch is routed on M2 to
# M5, and every layer above stays as released
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set new_nets [dict create]

proc reaches_above_m5 {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  $::path_iterator begin $wire
  while {[$::path_iterator getNextPath $::wire_path]} {
    while {[$::path_iterator getNextShape $::path_shape]} {
      set shape [$::path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getRoutingLevel] > 5} { return 1 }
    }
  }
  return 0
}

# Move one pin to a net; the old net (a tie net, or the net that the patch cuts) is touched
proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}


# Buffers are seen through: a signal is its root net and every net that buffers drive from it
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc root {net} {
  while {[set iterm [driver $net]] ne "" && [is_buffer [$iterm getInst]]} {
    set net [[[$iterm getInst] findITerm A] getNet]
  }
  return $net
}

proc spread {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      lappend nets {*}[spread [[[$iterm getInst] findITerm Y] getNet]]
    }
  }
  return $nets
}

# The output of the one cell of a type whose inputs carry exactly the given signals
proc find_output {pattern signals} {
  set wanted [lsort [lmap signal $signals {[root $signal] getName}]]
  set found {}
  foreach net [spread [root [lindex $signals 0]]] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match $pattern [[$inst getMaster] getName]]} continue
      set inputs {}
      set output ""
      foreach pin [$inst getITerms] {
        if {[$pin getNet] eq "NULL" || [[$pin getNet] getSigType] in {POWER GROUND}} continue
        if {[$pin isInputSignal]} { lappend inputs [[root [$pin getNet]] getName] }
        if {[$pin isOutputSignal]} { set output [$pin getNet] }
      }
      if {[lsort $inputs] eq $wanted && [lsearch -exact $found $output] < 0} { lappend found $output }
    }
  }
  if {[llength $found] > 1} { error "[llength $found] cells $pattern of [join $wanted {, }]" }
  return [lindex $found 0]
}

# A flop's D moves to a new net, which a spare gate then drives
proc cut_d {flop} {
  set old [[$flop findITerm D] getNet]
  touch $old
  [$flop findITerm D] disconnect
  return $old
}

# Spare types, and the ways each logic function can be made from them: a type, a cost in um
# that keeps the scarcer types for the functions that need them, and the pins that take each
# input (a, b, c, d). A gate whose inputs are joined serves as a smaller one.
set types [dict create INV INVx2_ASAP7_75t_R NAND2 NAND2x1_ASAP7_75t_R NOR2 NOR2x1_ASAP7_75t_R \
  AOI21 AOI21x1_ASAP7_75t_R OAI21 OAI21x1_ASAP7_75t_R AOI22 AOI22x1_ASAP7_75t_R AO22 AO22x1_ASAP7_75t_R \
  BUF4 BUFx4_ASAP7_75t_R BUF2 BUFx2_ASAP7_75t_R]
set forms [dict create \
  inv_strong {{INV 0 {A a}}} \
  inv   {{INV 0 {A a}} {NAND2 2 {A a B a}} {NOR2 2 {A a B a}} {OAI21 5 {A1 a A2 a B a}} {AOI21 5 {A1 a A2 a B a}}} \
  nand2 {{NAND2 0 {A a B b}} {OAI21 3 {A1 a A2 a B b}}} \
  nor2  {{NOR2 0 {A a B b}} {AOI21 3 {A1 a A2 a B b}} {AOI22 5 {A1 a A2 a B1 b B2 b}}} \
  buf   {{BUF4 0 {A a}} {BUF2 2 {A a}}} \
  and2  {{AO22 0 {A1 a A2 b B1 a B2 b}}} \
  ao22  {{AO22 0 {A1 a A2 b B1 c B2 d}}} \
  aoi22 {{AOI22 0 {A1 a A2 b B1 c B2 d}}} \
  aoi21 {{AOI21 0 {A1 a A2 b B c}}}]

# The cheapest way to make a list of functions near a region: for each, the nearest free spare
# of each type that can make it, with its cost, and 2 um a gate. Spares that an earlier function
# of the list took are passed over. The functions of a list form a chain, so after the first
# the spare is the nearest to the box around the region and the gate before, and its distance
# counts half to the region and half to that gate.
proc plan {functions region {picked {}}} {
  set cost 0.0
  set picks {}
  foreach function $functions {
    set best ""
    if {$picks ne ""} {
      set previous [box_of [lindex $picks end 0]]
      lassign $region x0 y0 x1 y1
      lassign $previous px py
      set search [box_of [list [expr {min($x0, $px)}] [expr {min($y0, $py)}]] [list [expr {max($x1, $px)}] [expr {max($y1, $py)}]]]
    } else {
      set search $region
    }
    foreach form [dict get $::forms $function] {
      lassign $form type penalty pins
      lassign [nearest [dict get $::types $type] $search [lmap pick [concat $picked $picks] {lindex $pick 0}]] inst d
      if {$inst eq ""} continue
      if {$picks ne ""} { set d [expr {([distance $inst $region] + [distance $inst $previous]) / 2.0}] }
      set c [expr {$d / double($::dbu) + $penalty + 2}]
      if {$best eq "" || $c < $best_cost} {
        set best [list $inst $type $pins]
        set best_cost $c
      }
    }
    if {$best eq ""} { return [list 1e9 {}] }
    lappend picks $best
    set cost [expr {$cost + $best_cost}]
  }
  return [list $cost $picks]
}

# The cheapest of several ways (name and functions) to make one thing; its spares are taken
proc choose {alternatives region} {
  set best ""
  foreach alternative $alternatives {
    lassign $alternative name functions
    lassign [plan $functions $region] cost picks
    if {$best eq "" || $cost < $best_cost} {
      set best [list $name $picks]
      set best_cost $cost
    }
  }
  if {$best_cost >= 1e9} { error "no spares left for [lmap a $alternatives {lindex $a 0}]" }
  foreach pick [lindex $best 1] { claim [lindex $pick 0] }
  return $best
}

# A new net, or one made earlier and not yet driven
proc promise {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { error "net $name exists" }
  dict set ::new_nets $name 1
  $net setSigType SIGNAL
  return $net
}

# Wire a taken spare: its pins get the inputs' nets, its output the named net (made here unless
# promised before)
proc build {pick inputs output role} {
  lassign $pick inst type pins
  set names {}
  foreach {pin input} $pins {
    if {![dict exists $inputs $input]} { error "$role: no input $input" }
    set net [dict get $inputs $input]
    hook $inst $pin $net
    lappend names "$pin=[$net getName]"
  }
  if {[string match *_p_odb__dbNet $output]} {
    set net $output
  } else {
    set net [promise $output]
  }
  hook $inst Y $net
  lappend ::mapping [list $role [$inst getName] [[$inst getMaster] getName] [um [where $inst]] [join $names " "] [$net getName] [$inst getName]]
  return $net
}

# One function near a region, in the cheapest way
proc make {function region inputs output role} {
  lassign [choose [list [list $function [list $function]]] $region] name picks
  return [build [lindex $picks 0] $inputs $output $role]
}

# Inputs of a function by name (a, b, c, d)
proc inputs {args} { return [dict create {*}$args] }

# Release signals, found by the registers and wires that carry them
for {set bit 0} {$bit < 10} {incr bit} {
  set word_n($bit) [complement_of "u_reg_file.request_word\\\[$bit\\\]"]
}
set word_0 [find_output INVx* [list $word_n(0)]]
set word_low [find_output AND4* [list $word_n(3) $word_n(4) $word_n(5) $word_n(6)]]
set global_select [find_output AND4* [list $word_n(7) $word_n(8) $word_n(9) $word_low]]
set word_12 [find_output NOR2* [list $word_n(1) $word_n(2)]]
set offset_1 [find_output AND3* [list $word_n(1) $word_n(2) $word_0]]
set pending_n [complement_of u_reg_file.pending]
set write_n [complement_of u_reg_file.request_write]
set reset_n [complement_of "u_core_reset.hold\\\[3\\\]"]
foreach {label net} [list "request_word\[0\]" $word_0 "request_word\[9:3\] == 0" $global_select \
    "request_word\[2:1\] == 3" $word_12 "request_word\[2:0\] == 1" $offset_1] {
  if {$net eq ""} { error "no net found for $label" }
  puts [format "release signal %-24s %s" $label [$net getName]]
}
set word_box [box_of {*}[lmap bit {0 1 2 3 4 5 6 7 8 9} {register "u_reg_file.request_word\\\[$bit\\\]"}]]

# Registers. Each channel's freeze and applied registers go to the nearest free spare flops
# beside its in-flight flag, whose next state the applied register takes late in the cycle. The
# freeze register's own net stays short (its loads beside it), and an inverter carries the
# freeze bit to the read data and the slicer.
for {set c 0} {$c < 8} {incr c} {
  set inflight_flop($c) [register "u_scheduler.channel\\\[$c\\\].inflight"]
  set read_flop($c) [register "u_reg_file.response_data\\\[$c\\\]"]
  set freeze_flop($c) [take SDFHx1_ASAP7_75t_L [box_of $inflight_flop($c)]]
  set applied_flop($c) [take SDFHx1_ASAP7_75t_L [box_of $freeze_flop($c)]]
}
for {set c 0} {$c < 8} {incr c} {
  set freeze_n($c) [promise u_reg_file.freeze_n_$c]
  set applied_n($c) [promise u_reg_file.applied_n_$c]
  hook $freeze_flop($c) QN $freeze_n($c)
  hook $applied_flop($c) QN $applied_n($c)
  # Nets whose drivers are placed later, once the paths that need them most have their spares
  set freeze($c) [promise u_reg_file.freeze_$c]
  set settled($c) [promise u_reg_file.settled_$c]
}
for {set bit 8} {$bit < 17} {incr bit} {
  set read_flop($bit) [register "u_reg_file.response_data\\\[$bit\\\]"]
}
# Buffers for a group of loads go to the group's centroid
proc centre_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [where $inst] ix iy
    incr x $ix
    incr y $iy
  }
  return [box_of [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]]
}
set freeze_box [centre_of [lmap c {0 1 2 3 4 5 6 7} {set freeze_flop($c)}]]
set read_box [centre_of [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16} {set read_flop($bit)}]]

# FREEZE select, beside the request register: request_word[9:3] == 0 from a copy of its own,
# since the release net reaches above M5, then offset == 7
set low_n [make nand2 $word_box [inputs a $word_low b $word_n(7)] u_reg_file.global_select_low_n "~(request_word\[7:3\] == 0)"]
set high_n [make nand2 $word_box [inputs a $word_n(8) b $word_n(9)] u_reg_file.global_select_high_n "~(request_word\[9:8\] == 0)"]
set select_global [make nor2 $word_box [inputs a $low_n b $high_n] u_reg_file.global_select "request_word\[9:3\] == 0"]
set select_n1 [make nand2 $word_box [inputs a $select_global b $word_12] u_reg_file.freeze_select_high_n "~(global_select & offset\[2:1\] == 3)"]
set select [make nor2 $word_box [inputs a $select_n1 b $word_n(0)] u_reg_file.freeze_select "FREEZE selected"]
set select_read [make buf $read_box [inputs a $select] u_reg_file.freeze_select_read "FREEZE selected, to the read data"]

# 0x01C joins the mapped set: the NOR2 that gives ~mapped reads global_select & (offset != 7)
# from an OA21 on one pin, and that pin now reads the copy of global_select
set release_global_select $global_select
set request_error [net u_reg_file.request_error]
set unmapped [[[[driver $request_error] getInst] findITerm B] getNet]
set unmapped_gate [[driver $unmapped] getInst]
set moved 0
foreach iterm [$unmapped_gate getITerms] {
  if {![$iterm isInputSignal]} continue
  set source [[driver [$iterm getNet]] getInst]
  if {[string match OA21* [[$source getMaster] getName]] && [root [[$source findITerm B] getNet]] eq [root $release_global_select]} {
    lappend mapping [list "0x01C mapped" [$unmapped_gate getName] [[$unmapped_gate getMaster] getName] \
      [um [where $unmapped_gate]] "[[$iterm getMTerm] getName]=[$select_global getName] (was [[$iterm getNet] getName])" [$unmapped getName] ""]
    hook $unmapped_gate [[$iterm getMTerm] getName] $select_global
    incr moved
  }
}
if {$moved != 1} { error "the mapped decode was not found ($moved pins)" }

# Read data: a term (select & value) ORed into each response register's D, on the release's read
# path between its last gate and the register. Made in the cheapest of four ways near the
# register, on the first quarter of the way to the last gate, where the gates add little wire
# and a chain of two does not run to and fro; the value is FREEZE bit c, settled bit c, or for
# CONFIG bit 16 offset == 1.
proc read_term {flop select value name role} {
  set old [cut_d $flop]
  lassign [where $flop] x0 y0
  lassign [where [[driver $old] getInst]] x1 y1
  set region [box_of [list $x0 $y0] [list [expr {(3 * $x0 + $x1) / 4}] [expr {(3 * $y0 + $y1) / 4}]]]
  lassign [choose {{ao22 {ao22}} {aoi22 {aoi22 inv}} {aoi21 {aoi21 inv}} {nand {nand2 inv nand2}}} $region] way picks
  switch $way {
    ao22 {
      set new [build [lindex $picks 0] [inputs a $select b $value c $old d $old] $name $role]
    }
    aoi22 {
      set new_n [build [lindex $picks 0] [inputs a $select b $value c $old d $old] ${name}_n "$role (inverted)"]
      set new [build [lindex $picks 1] [inputs a $new_n] $name $role]
    }
    aoi21 {
      set new_n [build [lindex $picks 0] [inputs a $select b $value c $old] ${name}_n "$role (inverted)"]
      set new [build [lindex $picks 1] [inputs a $new_n] $name $role]
    }
    nand {
      set term_n [build [lindex $picks 0] [inputs a $select b $value] ${name}_term_n "$role: ~(select & value)"]
      set old_n [build [lindex $picks 1] [inputs a $old] ${name}_release_n "$role: ~release value"]
      set new [build [lindex $picks 2] [inputs a $term_n b $old_n] $name $role]
    }
  }
  hook $flop D $new
}

# The bits in order of their release read path's setup slack at SS, tightest first (95 to 167 ps
# in the release sign-off, signoff-7), so that the tightest get the nearest spares and the
# one-gate AO22 where one is near
foreach bit {13 2 4 12 7 5 3 0 8 11 6 16 14 1 10 9 15} {
  if {$bit == 16} {
    read_term $read_flop(16) $select_global $offset_1 u_reg_file.read_value_16 "read_value\[16\] | CONFIG read (bit 16)"
  } elseif {$bit < 8} {
    read_term $read_flop($bit) $select_read $freeze($bit) u_reg_file.read_value_$bit "read_value\[$bit\] | FREEZE read & freeze\[$bit\]"
  } else {
    set c [expr {$bit - 8}]
    read_term $read_flop($bit) $select_read $settled($c) u_reg_file.read_value_$bit "read_value\[$bit\] | FREEZE read & settled\[$c\]"
  }
}

# An 8:1 multiplexer of per-channel bits, level by level. Each level is made all inverting or all
# not, whichever is cheaper: a 2:1 multiplexer is an AO22, three NAND2 or an AOI22 and an
# inverter, and its inverse an AOI22, or one of those and an inverter. Returns the output net
# and whether it is inverted against the inputs.
proc lookup {bits inverted select region prefix} {
  set level_ways [dict create \
    0 {{ao22 {ao22}} {nand {nand2 nand2 nand2}} {aoi22_inv {aoi22 inv}}} \
    1 {{aoi22 {aoi22}} {nand_inv {nand2 nand2 nand2 inv}} {ao22_inv {ao22 inv}}}]
  for {set k 0} {$k < 3} {incr k} {
    lassign [lindex $select $k] s s_n
    set count [expr {[llength $bits] / 2}]
    # Cost of each polarity for the whole level
    set best_flip ""
    foreach flip {0 1} {
      set picked {}
      set total 0.0
      for {set j 0} {$j < $count} {incr j} {
        set node_best ""
        foreach alternative [dict get $level_ways $flip] {
          lassign $alternative way functions
          lassign [plan $functions $region $picked] cost picks
          if {$node_best eq "" || $cost < $node_cost} {
            set node_best [list $way $picks]
            set node_cost $cost
          }
        }
        set total [expr {$total + $node_cost}]
        lappend plans($flip) $node_best
        lappend picked {*}[lindex $node_best 1]
      }
      if {$best_flip eq "" || $total < $best_total} {
        set best_flip $flip
        set best_total $total
      }
    }
    if {$best_total >= 1e9} { error "no spares left for $prefix" }
    set next {}
    for {set j 0} {$j < $count} {incr j} {
      lassign [lindex $plans($best_flip) $j] way picks
      foreach pick $picks { claim [lindex $pick 0] }
      set a [lindex $bits [expr {2 * $j}]]
      set b [lindex $bits [expr {2 * $j + 1}]]
      set name ${prefix}_l${k}_$j
      set role "$prefix level $k, channels [expr {$j << ($k + 1)}] to [expr {(($j + 1) << ($k + 1)) - 1}]"
      set mux_inputs [inputs a $s_n b $a c $s d $b]
      switch $way {
        ao22 - aoi22 {
          set out [build [lindex $picks 0] $mux_inputs $name $role]
        }
        aoi22_inv - ao22_inv {
          set mid [build [lindex $picks 0] $mux_inputs ${name}_m "$role (before inverter)"]
          set out [build [lindex $picks 1] [inputs a $mid] $name $role]
        }
        nand - nand_inv {
          set low [build [lindex $picks 0] [inputs a $a b $s_n] ${name}_a "$role, first input"]
          set high [build [lindex $picks 1] [inputs a $b b $s] ${name}_b "$role, second input"]
          set out [build [lindex $picks 2] [inputs a $low b $high] [expr {$way eq "nand" ? $name : "${name}_m"}] $role]
          if {$way eq "nand_inv"} { set out [build [lindex $picks 3] [inputs a $out] $name "$role, inverted"] }
        }
      }
      lappend next $out
    }
    array unset plans
    set bits $next
    set inverted [expr {$inverted ^ $best_flip}]
  }
  return [list [lindex $bits 0] $inverted]
}

# Slicer: no MSE restart while the deciding channel is frozen
set restart_flop [register u_slicer.monitor_restart]
set restart [root [[$restart_flop findITerm D] getNet]]
set restart_box [box_of [[driver $restart] getInst]]
# The gate on the release restart path takes the nearest spares first
set restart_choice [choose {{and2 {and2}} {nand {nand2 inv}}} $restart_box]
# Applied registers: applied <= inflight_next ? applied : freeze, from the in-flight flag's D net
for {set c 0} {$c < 8} {incr c} {
  set inflight_next [[$inflight_flop($c) findITerm D] getNet]
  set region [box_of $applied_flop($c)]
  lassign [choose {{aoi22 {inv aoi22}} {aoi21 {nor2 aoi21}} {ao22 {inv ao22 inv}}} $region] way picks
  switch $way {
    aoi22 {
      set inflight_next_n [build [lindex $picks 0] [inputs a $inflight_next] u_scheduler.inflight_next_n_$c "~inflight\[$c\] next"]
      set next [build [lindex $picks 1] [inputs a $inflight_next b $applied_n($c) c $inflight_next_n d $freeze_n($c)] \
        u_reg_file.applied_next_$c "applied\[$c\] next"]
    }
    aoi21 {
      set idle_thawed [build [lindex $picks 0] [inputs a $inflight_next b $freeze($c)] u_reg_file.applied_clear_$c \
        "~inflight\[$c\] next & ~freeze\[$c\]"]
      set next [build [lindex $picks 1] [inputs a $inflight_next b $applied_n($c) c $idle_thawed] \
        u_reg_file.applied_next_$c "applied\[$c\] next"]
    }
    ao22 {
      set inflight_next_n [build [lindex $picks 0] [inputs a $inflight_next] u_scheduler.inflight_next_n_$c "~inflight\[$c\] next"]
      set next_n [build [lindex $picks 1] [inputs a $inflight_next b $applied_n($c) c $inflight_next_n d $freeze_n($c)] \
        u_reg_file.applied_next_n_$c "~applied\[$c\] next"]
      set next [build [lindex $picks 2] [inputs a $next_n] u_reg_file.applied_next_$c "applied\[$c\] next"]
    }
  }
  hook $applied_flop($c) D $next
}

# Slicer lookup
# The lookup between the deciding-channel register and the restart's driver
set decided_box [box_of [[driver $restart] getInst] {*}[lmap k {0 1 2} {register "u_slicer.decided_chan\\\[$k\\\]"}]]
set decided_select {}
for {set k 0} {$k < 3} {incr k} {
  set select_complement [complement_of "u_slicer.decided_chan\\\[$k\\\]"]
  set select_true [make inv_strong $decided_box [inputs a $select_complement] u_slicer.decided_chan_$k "decided_chan\[$k\]"]
  lappend decided_select [list $select_true [make inv_strong $decided_box [inputs a $select_true] u_slicer.decided_chan_n_$k "~decided_chan\[$k\]"]]
}
# Leaves are the true freeze bits, whose inverters keep the freeze registers' own nets short
lassign [lookup [lmap c {0 1 2 3 4 5 6 7} {set freeze($c)}] 0 $decided_select $decided_box u_slicer.decided_frozen] monitor_lookup monitor_inverted
# An inverted lookup is ~freeze of the deciding channel; one that is not gets an inverter
if {!$monitor_inverted} {
  set monitor_lookup [make inv $decided_box [inputs a $monitor_lookup] u_slicer.decided_adapting "~freeze of the deciding channel"]
}
set restart_loads [lmap iterm [$restart getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
lassign $restart_choice way picks
if {$way eq "and2"} {
  set restart_gated [build [lindex $picks 0] [inputs a $restart b $monitor_lookup] u_slicer.restart_gated "restart unless frozen"]
} else {
  set restart_gated_n [build [lindex $picks 0] [inputs a $restart b $monitor_lookup] u_slicer.restart_gated_n "restart unless frozen (inverted)"]
  set restart_gated [build [lindex $picks 1] [inputs a $restart_gated_n] u_slicer.restart_gated "restart unless frozen"]
}
foreach iterm $restart_loads {
  hook [$iterm getInst] [[$iterm getMTerm] getName] $restart_gated
}

# Per channel, the true freeze bit beside its register, and settled = freeze & applied between
# the two registers
for {set c 0} {$c < 8} {incr c} {
  make inv_strong [box_of $freeze_flop($c)] [inputs a $freeze_n($c)] $freeze($c) "freeze\[$c\]"
  make nor2 [box_of $freeze_flop($c) $applied_flop($c)] [inputs a $freeze_n($c) b $applied_n($c)] $settled($c) "settled\[$c\]"
}

# Write enable, its complement and the core reset, each buffered once for the eight freeze
# registers; the nets are promised here and driven below
set write_b [promise u_reg_file.freeze_write_buffered]
set write_n_b [promise u_reg_file.freeze_write_n_buffered]
set reset_b [promise u_reg_file.freeze_reset_buffered]

# Freeze registers: freeze <= rst ? 0 : write ? request_wdata[c] : freeze
for {set c 0} {$c < 8} {incr c} {
  set data_n [complement_of "u_reg_file.request_wdata\\\[$c\\\]"]
  set mux_inputs [inputs a $write_b b $data_n c $write_n_b d $freeze_n($c)]
  lassign [choose {{ao22 {ao22 nor2}} {aoi22 {aoi22 inv nor2}}} [box_of $freeze_flop($c)]] way picks
  if {$way eq "ao22"} {
    set next_n [build [lindex $picks 0] $mux_inputs u_reg_file.freeze_next_n_$c "~(write ? request_wdata\[$c\] : freeze\[$c\])"]
    set next [build [lindex $picks 1] [inputs a $next_n b $reset_b] u_reg_file.freeze_next_$c "freeze\[$c\] next"]
  } else {
    set kept [build [lindex $picks 0] $mux_inputs u_reg_file.freeze_kept_$c "write ? request_wdata\[$c\] : freeze\[$c\]"]
    set next_n [build [lindex $picks 1] [inputs a $kept] u_reg_file.freeze_next_n_$c "~(write ? request_wdata\[$c\] : freeze\[$c\])"]
    set next [build [lindex $picks 2] [inputs a $next_n b $reset_b] u_reg_file.freeze_next_$c "freeze\[$c\] next"]
  }
  hook $freeze_flop($c) D $next
}

# FREEZE write: select & pending & request_write, beside the request register, then buffered
# beside the freeze registers
set pending_write [make nor2 $word_box [inputs a $pending_n b $write_n] u_reg_file.pending_write "pending & request_write"]
set freeze_write_n [make nand2 $word_box [inputs a $select b $pending_write] u_reg_file.freeze_write_n "~FREEZE write"]
set freeze_write [make inv $freeze_box [inputs a $freeze_write_n] u_reg_file.freeze_write "FREEZE write"]
make buf $freeze_box [inputs a $freeze_write] $write_b "FREEZE write, buffered"
make buf $freeze_box [inputs a $freeze_write_n] $write_n_b "~FREEZE write, buffered"

# rst from the copy of the core reset's buffer tree nearest the freeze registers, so that the
# reset register's own net, which reaches dec_valid, gets no load
set reset_copy ""
foreach copy [spread $reset_n] {
  set source [driver $copy]
  if {$source eq ""} continue
  set d [distance [$source getInst] $freeze_box]
  if {$reset_copy eq "" || $d < $reset_distance} {
    set reset_copy $copy
    set reset_distance $d
  }
}
set reset [make inv $freeze_box [inputs a $reset_copy] u_reg_file.freeze_reset "rst"]
make buf $freeze_box [inputs a $reset] $reset_b "rst, buffered"

# Scheduler: the error fields of the issue broadcast read zero while the issued channel's applied
# freeze is set. Each field reaches its resampler register through an inverter from the issue
# register's QN, and a NOR of that QN and the lookup now drives the register instead.
set issue_box [box_of {*}[lmap k {0 1 2} {register "u_scheduler.issue_chan_q\\\[$k\\\]"}]]
set issue_select {}
for {set k 0} {$k < 3} {incr k} {
  set select_complement [complement_of "u_scheduler.issue_chan_q\\\[$k\\\]"]
  # Both polarities from inverters, so that the release register's own net gets one load
  set select_true [make inv_strong $issue_box [inputs a $select_complement] u_scheduler.issue_chan_$k "issue_chan\[$k\]"]
  lappend issue_select [list $select_true [make inv_strong $issue_box [inputs a $select_true] u_scheduler.issue_chan_n_$k "~issue_chan\[$k\]"]]
}
set field_flops {}
foreach rail {i q} {
  for {set bit 0} {$bit < 8} {incr bit} { lappend field_flops [register "u_resampler.field_error_$rail\\\[$bit\\\]"] }
}
set field_box [centre_of $field_flops]
# The lookup between the issue register and the error field registers
lassign $issue_box x0 y0 x1 y1
lassign $field_box fx fy
set issue_lookup_box [box_of [list $x0 $y0] [list $x1 $y1] [list $fx $fy]]
lassign [lookup [lmap c {0 1 2 3 4 5 6 7} {set applied_n($c)}] 1 $issue_select $issue_lookup_box u_scheduler.issued_frozen] issue_lookup issue_inverted
if {$issue_inverted} {
  set issue_lookup [make inv $issue_lookup_box [inputs a $issue_lookup] u_scheduler.issued_frozen "applied freeze of the issued channel"]
}
set issue_adapting [make inv $field_box [inputs a $issue_lookup] u_scheduler.issued_adapting "~applied freeze of the issued channel"]
set issue_frozen [make buf $field_box [inputs a $issue_lookup] u_scheduler.issued_frozen_buffered "applied freeze of the issued channel, buffered"]
set issue_adapting [make buf $field_box [inputs a $issue_adapting] u_scheduler.issued_adapting_buffered "~applied freeze of the issued channel, buffered"]
# Each field's gate is the cheapest of a NOR of the issue register's QN and the frozen bit, or an
# AND of the release inverter's output and its complement
foreach flop $field_flops {
  regexp {field_error_(.)\\\[(\d)\\\]} [$flop getName] -> rail bit
  set issued [cut_d $flop]
  set source [[driver $issued] getInst]
  if {![string match INVx* [[$source getMaster] getName]]} { error "issue_error_$rail\[$bit\] is not driven by an inverter" }
  set issued_n [[$source findITerm A] getNet]
  set name u_scheduler.issue_error_${rail}_$bit
  set role "issue_error_$rail\[$bit\] gated"
  lassign [choose {{nor {nor2}} {and {and2}} {nand {nand2 inv}}} [box_of $flop $source]] way picks
  switch $way {
    nor { set gated [build [lindex $picks 0] [inputs a $issued_n b $issue_frozen] $name $role] }
    and { set gated [build [lindex $picks 0] [inputs a $issued b $issue_adapting] $name $role] }
    nand {
      set gated_n [build [lindex $picks 0] [inputs a $issued b $issue_adapting] ${name}_n "$role (inverted)"]
      set gated [build [lindex $picks 1] [inputs a $gated_n] $name $role]
    }
  }
  hook $flop D $gated
}

# Scan chain links: a flop on a free-running core_clk leaf whose QN feeds the next flop's SI
set links {}
foreach candidate [$block getInsts] {
  if {![string match SDFH* [[$candidate getMaster] getName]] || [string match spare_* [$candidate getName]]} continue
  set clock [[$candidate findITerm CLK] getNet]
  if {$clock eq "NULL" || ![string match clknet_leaf_*_core_clk_regs [$clock getName]]} continue
  set output [[$candidate findITerm QN] getNet]
  if {$output eq "NULL"} continue
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend links [list $candidate [$iterm getInst]]
    }
  }
}
set chain_inserts {}

# A new flop joins the chain at the nearest link and takes that link's leaf clock and scan enable
proc join_chain {flop register} {
  lassign [where $flop] x y
  set best ""
  foreach link $::links {
    lassign [where [lindex $link 0]] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $link
      set best_distance $distance
    }
  }
  set ::links [lsearch -all -inline -not -exact $::links $best]
  lassign $best before after
  hook $flop CLK [[$before findITerm CLK] getNet]
  hook $flop SE [[$before findITerm SE] getNet]
  hook $flop SI [[$before findITerm QN] getNet]
  hook $after SI [[$flop findITerm QN] getNet]
  lappend ::chain_inserts [list [$before getName] [$flop getName]]
  lappend ::mapping [list "register $register" [$flop getName] [[$flop getMaster] getName] [um [where $flop]] \
    "D=[[[$flop findITerm D] getNet] getName] CLK=[[[$flop findITerm CLK] getNet] getName] SI from [$before getName], QN to [$after getName] SI" \
    [[[$flop findITerm QN] getNet] getName] [$flop getName]]
}

for {set c 0} {$c < 8} {incr c} {
  join_chain $freeze_flop($c) "u_reg_file.freeze\[$c\]"
  join_chain $applied_flop($c) "u_reg_file.applied\[$c\]"
}

# Scan chains with the new flops, in the flow's own format
set chains [split [string trimright [read [open $chains_in]] "\n"] "\n"]
set inserted [dict create]
foreach pair $chain_inserts { dict set inserted [lindex $pair 0] [lindex $pair 1] }
set lines {}
set chain_lines {}
foreach line $chains {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend chain_lines $line
    if {[dict exists $inserted $name]} {
      lappend chain_lines "  [dict get $inserted $name]"
      dict unset inserted $name
    }
  } else {
    if {$chain_lines ne ""} { lappend lines [list $header $chain_lines] }
    set header $line
    set chain_lines {}
  }
}
lappend lines [list $header $chain_lines]
if {[dict size $inserted] != 0} { error "chain links not found in $chains_in: [dict keys $inserted]" }
set channel [open $out/scan_chains.txt w]
puts $channel "# written by eco/freeze/eco.tcl from $chains_in, with the freeze and settled flops"
foreach entry $lines {
  lassign $entry header body
  if {[regexp {^chain (\d+) clock (\S+) length (\d+) inversions (\d+)} $header -> id clock length inversions]} {
    set grown [expr {[llength $body] - $length}]
    puts $channel "chain $id clock $clock length [llength $body] inversions [expr {$inversions + $grown}]"
    foreach row $body { puts $channel $row }
  } elseif {![string match #* $header]} {
    puts $channel $header
    foreach row $body { puts $channel $row }
  }
}
close $channel

# Used spares stay dont_touch, as the release left them
foreach row $mapping {
  set used [$block findInst [lindex $row 1]]
  if {$used ne "NULL" && [string match spare_* [lindex $row 1]]} { $used setDoNotTouch 1 }
}

# Release nets whose M2 wires cover a pin that the patch uses are routed again with it
set channel [open eco/freeze/reroute_nets.txt]
foreach line [split [read $channel] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match #* $name]} continue
  touch [net $name]
}
close $channel

# Wires of the touched nets go
dict for {name _} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set channel [open $out/touched_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel
set channel [open $out/mapping.csv w]
puts $channel "function,instance,master,location_um,inputs,output,spare"
foreach row $mapping {
  puts $channel [join [lmap field $row {expr {[string match {*[, ]*} $field] ? "\"$field\"" : $field}}] ","]
}
close $channel
puts "patch: [llength $mapping] rows, [dict size $touched] nets touched"
write_db $out/5_eco_connect.odb
write_def $out/5_eco_connect.def
