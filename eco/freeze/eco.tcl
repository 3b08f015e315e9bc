# Adaptation freeze on the release 1.2 database, in metal only: spare gates and flops are wired
# in, nothing is placed, removed or resized. Every net is found by the register or wire that it
# carries, and every spare is the nearest free one of its type. Spare flops keep their names,
# since a new name counts as a cell removed and one added; the table names their registers. The patch's wires come later
# (route_patch.tcl); here the nets whose pins change lose their wires.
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

proc nearest {master point} {
  set best ""
  set best_distance 0
  foreach inst [expr {[dict exists $::free $master] ? [dict get $::free $master] : {}}] {
    lassign [where $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

proc take {master point} {
  set best [lindex [nearest $master $point] 0]
  if {$best eq ""} { error "no free $master left" }
  dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $best]
  $best setDoNotTouch 0
  return $best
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

set cell_masters [dict create INV INVx2_ASAP7_75t_R NAND2 NAND2x1_ASAP7_75t_R NOR2 NOR2x1_ASAP7_75t_R \
  AOI21 AOI21x1_ASAP7_75t_R OAI21 OAI21x1_ASAP7_75t_R AOI22 AOI22x1_ASAP7_75t_R AO22 AO22x1_ASAP7_75t_R \
  BUF BUFx4_ASAP7_75t_R]

# A spare gate near a point: inputs as a list of pin and net, output on a new net
proc gate {function point inputs output role} {
  return [wire_gate [take [dict get $::cell_masters $function] $point] $inputs $output $role]
}

proc wire_gate {inst inputs output role} {
  foreach {pin net} $inputs {
    hook $inst $pin $net
  }
  set net [odb::dbNet_create $::block $output]
  if {$net eq "NULL"} { error "net $output exists" }
  dict set ::new_nets $output 1
  $net setSigType SIGNAL
  hook $inst Y $net
  set names {}
  foreach {pin in} $inputs { lappend names "$pin=[$in getName]" }
  lappend ::mapping [list $role [$inst getName] [[$inst getMaster] getName] [um [where $inst]] [join $names " "] $output [$inst getName]]
  return $net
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

# An inverter from the nearest spare that can serve as one, with its inputs joined. OAI21 and
# AOI21 serve only when they are 5 um nearer, since the read data needs them.
proc take_inverter {point} {
  set best ""
  foreach {function pins penalty} {INV {A} 0 NAND2 {A B} 0 NOR2 {A B} 0 OAI21 {A1 A2 B} 5 AOI21 {A1 A2 B} 5} {
    lassign [nearest [dict get $::cell_masters $function] $point] inst distance
    if {$inst ne ""} { set distance [expr {$distance + $penalty * $::dbu}] }
    if {$inst ne "" && ($best eq "" || $distance < $best_distance)} {
      set best [list $function $pins]
      set best_distance $distance
    }
  }
  lassign $best function pins
  return [list [take [dict get $::cell_masters $function] $point] $pins]
}

proc wire_inverter {taken net name role} {
  lassign $taken inst pins
  return [wire_gate $inst [concat {*}[lmap pin $pins {list $pin $net}]] $name $role]
}

proc inverter {net point name role} {
  return [wire_inverter [take_inverter $point] $net $name $role]
}

# A signal's inverse: the release's own inverter where it has one, a spare one otherwise
proc inverse {net point name role} {
  set found [find_output INVx* [list $net]]
  if {$found ne ""} { return $found }
  return [inverter $net $point $name $role]
}

# A flop's D moves to a new net, which a spare gate then drives
proc cut_d {flop} {
  set old [[$flop findITerm D] getNet]
  touch $old
  [$flop findITerm D] disconnect
  return $old
}

# AND of two signals: an AO22 with its pairs equal when one is close, else a NAND (NAND2, or
# OAI21 with A1 and A2 joined) and an inverter
proc and2 {a b point name role} {
  lassign [nearest AO22x1_ASAP7_75t_R $point] ao22 distance
  if {$ao22 ne "" && $distance <= 8 * $::dbu} {
    return [gate AO22 $point [list A1 $a A2 $b B1 $a B2 $b] $name $role]
  }
  lassign [nearest NAND2x1_ASAP7_75t_R $point] nand nand_distance
  lassign [nearest OAI21x1_ASAP7_75t_R $point] oai oai_distance
  if {$nand ne "" && ($oai eq "" || $nand_distance <= $oai_distance)} {
    set inverted [gate NAND2 $point [list A $a B $b] ${name}_n "$role (inverted)"]
  } else {
    set inverted [gate OAI21 $point [list A1 $a A2 $a B $b] ${name}_n "$role (inverted)"]
  }
  return [inverter $inverted $point $name $role]
}

# Freeze and applied registers of each channel in one spare group beside its in-flight flag,
# whose next state the applied register takes late in the cycle
for {set c 0} {$c < 8} {incr c} {
  set freeze_flop($c) [take SDFHx1_ASAP7_75t_L [where [register "u_scheduler.channel\\\[$c\\\].inflight"]]]
  set applied_flop($c) [take SDFHx1_ASAP7_75t_L [where $freeze_flop($c)]]
  set freeze_n($c) [odb::dbNet_create $block u_reg_file.freeze_n_$c]
  set applied_n($c) [odb::dbNet_create $block u_reg_file.applied_n_$c]
  dict set new_nets u_reg_file.freeze_n_$c 1
  dict set new_nets u_reg_file.applied_n_$c 1
  hook $freeze_flop($c) QN $freeze_n($c)
  hook $applied_flop($c) QN $applied_n($c)
}

# A term ORed into a flop's D: the release value is the latest arrival there, so it passes one
# AO22 (as OR2) where one is close, else a NOR2 and an inverter, between its driver and the
# flop. These are taken before the term's own gates, which are off the critical path.
proc reserve_or {flop} {
  lassign [where $flop] x0 y0
  lassign [where [[driver [[$flop findITerm D] getNet]] getInst]] x1 y1
  set point [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  lassign [nearest AO22x1_ASAP7_75t_R $point] ao22 distance
  if {$ao22 ne "" && $distance <= 4 * $::dbu} {
    return [list [take AO22x1_ASAP7_75t_R $point]]
  }
  set nor [take NOR2x1_ASAP7_75t_R $point]
  return [list $nor [take_inverter [where $nor]]]
}

proc or_into_d {flop reserved term name role} {
  set old [cut_d $flop]
  if {[llength $reserved] == 1} {
    set new [wire_gate [lindex $reserved 0] [list A1 $term A2 $term B1 $old B2 $old] $name $role]
  } else {
    set new_n [wire_gate [lindex $reserved 0] [list A $old B $term] ${name}_n "$role (inverted)"]
    set new [wire_inverter [lindex $reserved 1] $new_n $name $role]
  }
  hook $flop D $new
}

# The gates that the read data passes, beside the response register, before anything else takes
# the spares there: the release's read path is the register file's tightest
for {set bit 0} {$bit < 16} {incr bit} {
  set read_flop($bit) [register "u_reg_file.response_data\\\[$bit\\\]"]
  set reserved($bit) [reserve_or $read_flop($bit)]
}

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

# The patch reads request_word[9:3] == 0 from a copy of its own where the release net reaches
# above M5
set decode_point [where [[driver $global_select] getInst]]
if {[reaches_above_m5 $global_select]} {
  set low_n [gate NAND2 $decode_point [list A $word_low B $word_n(7)] u_reg_file.global_select_low_n "~(request_word\[7:3\] == 0)"]
  set high_n [gate NAND2 $decode_point [list A $word_n(8) B $word_n(9)] u_reg_file.global_select_high_n "~(request_word\[9:8\] == 0)"]
  set global_select [gate NOR2 $decode_point [list A $low_n B $high_n] u_reg_file.global_select "request_word\[9:3\] == 0"]
}

# 0x01C joins the mapped set: the NOR2 that gives ~mapped reads global_select & (offset != 7)
# from an OA21 on one pin, and that pin now reads global_select
set release_global_select [find_output AND4* [list $word_n(7) $word_n(8) $word_n(9) $word_low]]
set request_error [net u_reg_file.request_error]
set unmapped [[[[driver $request_error] getInst] findITerm B] getNet]
set unmapped_gate [[driver $unmapped] getInst]
set moved 0
foreach iterm [$unmapped_gate getITerms] {
  if {![$iterm isInputSignal]} continue
  set source [[driver [$iterm getNet]] getInst]
  if {[string match OA21* [[$source getMaster] getName]] && [root [[$source findITerm B] getNet]] eq [root $release_global_select]} {
    lappend mapping [list "0x01C mapped" [$unmapped_gate getName] [[$unmapped_gate getMaster] getName] \
      [um [where $unmapped_gate]] "[[$iterm getMTerm] getName]=[$global_select getName] (was [[$iterm getNet] getName])" [$unmapped getName] ""]
    hook $unmapped_gate [[$iterm getMTerm] getName] $global_select
    incr moved
  }
}
if {$moved != 1} { error "the mapped decode was not found ($moved pins)" }

# FREEZE select and write enable, beside the decoder
set select_n1 [gate NAND2 $decode_point [list A $global_select B $word_12] u_reg_file.freeze_select_high_n "~(global_select & offset\[2:1\] == 3)"]
set select [gate NOR2 $decode_point [list A $select_n1 B $word_n(0)] u_reg_file.freeze_select "FREEZE selected"]
set select_n [inverter $select $decode_point u_reg_file.freeze_select_n "~FREEZE selected"]
set select_n_buffered [gate BUF $decode_point [list A $select_n] u_reg_file.freeze_select_n_buffered "~FREEZE selected, buffered"]
set pending_write [gate NOR2 $decode_point [list A $pending_n B $write_n] u_reg_file.pending_write "pending & request_write"]
set write_n_net [gate NAND2 $decode_point [list A $select B $pending_write] u_reg_file.freeze_write_n "~FREEZE write"]
set write_net [inverter $write_n_net $decode_point u_reg_file.freeze_write "FREEZE write"]
set write_buffered [gate BUF $decode_point [list A $write_net] u_reg_file.freeze_write_buffered "FREEZE write, buffered"]
set write_n_buffered [gate BUF $decode_point [list A $write_n_net] u_reg_file.freeze_write_n_buffered "~FREEZE write, buffered"]

# rst from the copy of the core reset's buffer tree nearest the decoder, so that the reset
# register's own net, which reaches dec_valid, gets no load
set reset_copy ""
foreach copy [spread $reset_n] {
  set source [driver $copy]
  if {$source eq ""} continue
  lassign [where [$source getInst]] x y
  set distance [expr {abs($x - [lindex $decode_point 0]) + abs($y - [lindex $decode_point 1])}]
  if {$reset_copy eq "" || $distance < $reset_distance} {
    set reset_copy $copy
    set reset_distance $distance
  }
}
set reset [inverter $reset_copy $decode_point u_reg_file.freeze_reset "rst"]
set reset_buffered [gate BUF $decode_point [list A $reset] u_reg_file.freeze_reset_buffered "rst, buffered"]

# CONFIG bit 16: the read value also takes global_select & offset == 1
set config_flop [register "u_reg_file.response_data\\\[16\\\]"]
set config_old [cut_d $config_flop]
set config_new [gate AO22 [where $config_flop] [list A1 $global_select A2 $offset_1 B1 $config_old B2 $config_old] \
  u_reg_file.read_value_16 "CONFIG bit 16 into response_data\[16\]"]
hook $config_flop D $config_new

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

# Read data bits c and 8+c of FREEZE
for {set c 0} {$c < 8} {incr c} {
  set point [where $freeze_flop($c)]
  set term [gate NOR2 $point [list A $select_n_buffered B $freeze_n($c)] u_reg_file.read_freeze_$c "FREEZE read & freeze\[$c\]"]
  or_into_d $read_flop($c) $reserved($c) $term u_reg_file.read_value_$c "read_value\[$c\] with FREEZE"

  set bit [expr {$c + 8}]
  set settled [gate NOR2 $point [list A $freeze_n($c) B $applied_n($c)] u_reg_file.settled_$c "settled\[$c\]"]
  set settled_n [inverter $settled $point u_reg_file.settled_n_$c "~settled\[$c\]"]
  set term [gate NOR2 $point [list A $select_n_buffered B $settled_n] u_reg_file.read_settled_$c "FREEZE read & settled\[$c\]"]
  or_into_d $read_flop($bit) $reserved($bit) $term u_reg_file.read_value_$bit "read_value\[$bit\] with FREEZE"
}

# An 8:1 multiplexer of register bits, from their complements (flop QN nets): inverting AOI22
# stages, so the first gives the selected pair's bit, the second its inverse for four
# channels, and the last the selected channel's bit
proc lookup {complements select point prefix} {
  for {set k 0} {$k < 3} {incr k} {
    set select_n($k) [lindex $select $k 1]
    set select_true($k) [lindex $select $k 0]
  }
  for {set j 0} {$j < 4} {incr j} {
    set pair($j) [gate AOI22 $point [list A1 $select_n(0) A2 [lindex $complements [expr {2 * $j}]] \
      B1 $select_true(0) B2 [lindex $complements [expr {2 * $j + 1}]]] ${prefix}_pair_$j "channels [expr {2 * $j}] and [expr {2 * $j + 1}]"]
  }
  for {set j 0} {$j < 2} {incr j} {
    set quad($j) [gate AOI22 $point [list A1 $select_n(1) A2 $pair([expr {2 * $j}]) \
      B1 $select_true(1) B2 $pair([expr {2 * $j + 1}])] ${prefix}_quad_n_$j "channels [expr {4 * $j}] to [expr {4 * $j + 3}], inverted"]
  }
  return [gate AOI22 $point [list A1 $select_n(2) A2 $quad(0) B1 $select_true(2) B2 $quad(1)] $prefix "selected channel"]
}

# Slicer: no MSE restart while the deciding channel is frozen
set restart_flop [register u_slicer.monitor_restart]
set restart [root [[$restart_flop findITerm D] getNet]]
set restart_point [where [[driver $restart] getInst]]
set decided_select {}
for {set k 0} {$k < 3} {incr k} {
  set select_complement [complement_of "u_slicer.decided_chan\\\[$k\\\]"]
  lappend decided_select [list [inverter $select_complement $restart_point u_slicer.decided_chan_$k "decided_chan\[$k\]"] $select_complement]
}
set monitor_frozen [lookup [lmap c {0 1 2 3 4 5 6 7} {set freeze_n($c)}] $decided_select $restart_point u_slicer.decided_frozen]
set monitor_active [inverter $monitor_frozen $restart_point u_slicer.decided_adapting "~freeze of the deciding channel"]
set restart_loads [lmap iterm [$restart getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set restart_gated [and2 $restart $monitor_active $restart_point u_slicer.restart_gated "restart unless frozen"]
foreach iterm $restart_loads {
  hook [$iterm getInst] [[$iterm getMTerm] getName] $restart_gated
}

# Scheduler: the error fields of the issue broadcast read zero while the issued channel's applied
# freeze is set. Each field reaches its resampler register through an inverter from the issue
# register's QN, and a NOR2 of that QN and the lookup now drives the register instead.
set issue_select {}
for {set k 0} {$k < 3} {incr k} {
  set select_flop [register "u_scheduler.issue_chan_q\\\[$k\\\]"]
  set select_complement [[$select_flop findITerm QN] getNet]
  lappend issue_select [list [inverter $select_complement [where $select_flop] u_scheduler.issue_chan_$k "issue_chan\[$k\]"] $select_complement]
}
set issue_point [where [register "u_scheduler.issue_chan_q\\\[0\\\]"]]
set issue_frozen [lookup [lmap c {0 1 2 3 4 5 6 7} {set applied_n($c)}] $issue_select $issue_point u_scheduler.issued_frozen]
set issue_frozen_buffered [gate BUF $issue_point [list A $issue_frozen] u_scheduler.issued_frozen_buffered "applied freeze of the issued channel, buffered"]
foreach rail {i q} {
  for {set bit 0} {$bit < 8} {incr bit} {
    set flop [register "u_resampler.field_error_$rail\\\[$bit\\\]"]
    set field [[$flop findITerm D] getNet]
    set source [[driver $field] getInst]
    if {![string match INVx* [[$source getMaster] getName]]} { error "issue_error_$rail\[$bit\] is not driven by an inverter" }
    set issued_n [[$source findITerm A] getNet]
    cut_d $flop
    set gated [gate NOR2 [where $source] [list A $issued_n B $issue_frozen_buffered] u_scheduler.issue_error_${rail}_$bit \
      "issue_error_$rail\[$bit\] gated"]
    hook $flop D $gated
  }
}

# Per channel: the freeze and applied registers' next state, beside the two flops
for {set c 0} {$c < 8} {incr c} {
  set point [where $freeze_flop($c)]

  # freeze <= rst ? 0 : write ? request_wdata[c] : freeze
  set data_n [complement_of "u_reg_file.request_wdata\\\[$c\\\]"]
  set next_n [gate AO22 $point [list A1 $write_buffered A2 $data_n B1 $write_n_buffered B2 $freeze_n($c)] \
    u_reg_file.freeze_next_n_$c "~(write ? request_wdata\[$c\] : freeze\[$c\])"]
  set next [gate NOR2 $point [list A $next_n B $reset_buffered] u_reg_file.freeze_next_$c "freeze\[$c\] next"]
  hook $freeze_flop($c) D $next

  # applied <= inflight_next ? applied : freeze, from the in-flight flag's D net
  set inflight_next [[[register "u_scheduler.channel\\\[$c\\\].inflight"] findITerm D] getNet]
  set inflight_next_n [inverter $inflight_next $point u_scheduler.inflight_next_n_$c "~inflight\[$c\] next"]
  set applied_next [gate AOI22 $point [list A1 $inflight_next A2 $applied_n($c) B1 $inflight_next_n B2 $freeze_n($c)] \
    u_reg_file.applied_next_$c "applied\[$c\] next"]
  hook $applied_flop($c) D $applied_next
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
