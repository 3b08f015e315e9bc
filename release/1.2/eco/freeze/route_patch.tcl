# Routing of a metal-only patch: the nets that it touched get new wires on M2 to M5, all others stay
source flow/settings.tcl

set patched_odb $::env(ECO_ODB)
set net_file $::env(ECO_NETS)
set output $::env(ECO_OUT)
set release_odb [expr {[info exists ::env(RELEASE_ODB)] ? $::env(RELEASE_ODB) : "$flow_dir/6_final.odb"}]
set patch_layers [list $min_routing_layer M5]
set started [clock seconds]
file mkdir [file dirname $output]

# Wire decoding, shared by every step
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]

# Segments and vias of a wire come from the path iterator, which applies widths and end
# extensions. It skips the patches (RECT), so those are decoded apart: the decoder gives
# their layer and point, and the raw opcodes their offsets (opcode 14 and three operands).
proc wire_items {wire} {
  set items {}
  $::path_iterator begin $wire
  while {[$::path_iterator getNextPath $::path]} {
    while {[$::path_iterator getNextShape $::path_shape]} {
      set shape [$::path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend items [list via $via {*}[$shape getViaXY]]
      } else {
        lappend items [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach {layer x y offsets} [wire_patches $wire] {
    lassign $offsets dx1 dy1 dx2 dy2
    lappend items [list rect $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
  }
  return $items
}

proc raw_patches {wire} {
  set offsets {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 31) == 14} {
      lappend offsets [list [$wire getData $i] [$wire getData [expr {$i + 1}]] [$wire getData [expr {$i + 2}]] \
        [$wire getData [expr {$i + 3}]]]
    }
  }
  return $offsets
}

# Layer, point and offsets of each patch, in wire order
proc wire_patches {wire} {
  set offsets [raw_patches $wire]
  if {[llength $offsets] == 0} { return {} }
  set patches {}
  set points [dict create]
  set decoder $::decoder
  $decoder begin $wire
  set index 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $op \
      $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        dict set points [$decoder getJunctionId] $point
      } $odb::dbWireDecoder_VIA - $odb::dbWireDecoder_TECH_VIA {
        dict set points [$decoder getJunctionId] $point
      } $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
        set point [dict get $points [$decoder getJunctionValue]]
      } $odb::dbWireDecoder_RECT {
        lappend patches [$decoder getLayer] {*}$point [lindex $offsets $index]
        incr index
      }
  }
  return $patches
}

proc shape_list {wire} {
  return [lsort [lmap item [wire_items $wire] {item_text $item}]]
}

# Routing level of the highest metal that an item reaches
proc item_level {item} {
  if {[lindex $item 0] eq "via"} {
    return [[[lindex $item 1] getTopLayer] getRoutingLevel]
  }
  return [[lindex $item 1] getRoutingLevel]
}

proc item_text {item} {
  lassign $item kind object
  return [list [$object getName] {*}[lrange $item 2 end]]
}

# Names in the list are taken as the database gives them, with or without escaped brackets
proc find_net {block name} {
  foreach candidate [list $name [string map {\[ \\\[ \] \\\]} $name] [string map {\\\[ \[ \\\] \]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} { return $net }
  }
  return NULL
}

# Markers of a router report as type, nets and box
proc read_markers {file} {
  set markers {}
  if {![file exists $file]} { return $markers }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pattern {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n(?:\s*comment:[^\n]*\n)?\s*bbox = ([^\n]*)}
  foreach {all type sources box} [regexp -all -inline $pattern $text] {
    lappend markers [list [string trim $type] [lsort [string map {net: "" \\ ""} $sources]] [string trim $box]]
  }
  return $markers
}

# Touched nets
set touched {}
set file [open $net_file]
foreach line [split [read $file] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match #* $name]} continue
  lappend touched $name
}
close $file
if {[llength $touched] == 0} { error "route_patch: $net_file lists no net" }
puts "route_patch: [llength $touched] touched nets in $net_file"

# The sign-off compares every layer above M5 with the release, and the new wires stay on M2 to
# M5, so a touched net that reached above M5 in the release cannot be routed again. The patch
# has to tap such a signal elsewhere.
set release_db [odb::dbDatabase_create]
odb::read_db $release_db $release_odb
set release_block [[$release_db getChip] getBlock]
set upper {}
foreach name $touched {
  set net [find_net $release_block $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  foreach item [wire_items [$net getWire]] {
    if {[item_level $item] > 5} {
      lappend upper "$name ([item_text $item])"
      break
    }
  }
}
odb::dbDatabase_destroy $release_db
if {[llength $upper] > 0} {
  error "route_patch: [llength $upper] touched nets have wires or vias above M5 in $release_odb, which\
    the patch would cut; choose other taps for them:\n  [join $upper "\n  "]"
}

# The patched database, kept unchanged until the splice
set target_db [odb::dbDatabase_create]
odb::read_db $target_db $patched_odb
set target [[$target_db getChip] getBlock]

# Scratch session from its DEF and the kit's LEFs. Routed in a session read from the .odb, the
# router crashes while it writes its pin access points over those that the flow left there.
set scratch_def $output.scratch.def
odb::write_def $target $scratch_def
read_lef $platform_dir/lef/[[$target_db getTech] getName].lef
foreach lib [$target_db getLibs] {
  read_lef $platform_dir/lef/[$lib getName].lef
}
read_def $scratch_def
file delete $scratch_def
set block [ord::get_db_block]
set routed [dict create]
foreach name $touched {
  set net [find_net $block $name]
  if {$net eq "NULL"} {
    puts "route_patch: $name is not in $patched_odb, skipped"
    continue
  }
  if {[$net isSpecial]} { error "route_patch: $name is a special net" }
  dict set routed [$net getName] 1
  if {[$net getWire] ne "NULL"} {
    puts "route_patch: $name still has wires in the patched database, they are replaced"
    odb::dbWire_destroy [$net getWire]
  }
}

# Every other net is held. For global routing it is made special, with its wires copied as
# special shapes, so that it gets no guide and its wires take up capacity. A net with wires keeps
# them too, and is made regular again for detailed routing, which rips up no net without a guide.
# Held as special shapes alone, the wires were not held to the LEF58 corner spacing against the
# new wires, and the sign-off check found 121 such markers.
set held_wires [dict create]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set items [wire_items $wire]
    set special [odb::dbSWire_create $net FIXED]
    foreach item $items {
      odb::dbSBox_create $special {*}[lrange $item 1 end] NONE
    }
    incr held_shapes [llength $items]
    dict set held_wires [$net getName] [lsort [lmap item $items {item_text $item}]]
  }
  $net setSpecial
  incr held
}
puts "route_patch: $held nets held, [dict size $held_wires] of them with $held_shapes wire shapes"

# Routing of the touched nets alone. A violation that the first passes leave is one the router
# cannot mend by moving new wires, so the passes are capped (a patch of 110 spare gates had 11
# left after pass 3, and still 8 after pass 64 and 44 minutes).
set route_iterations 8
set drc_report $output.drc.rpt
file delete $drc_report $output.blockers
set_routing_layers -signal [join $patch_layers -] -clock [join $patch_layers -]

global_route -verbose

# Held wires as regular wires again
foreach name [dict keys $held_wires] {
  set net [$block findNet $name]
  foreach special [$net getSWires] { odb::dbSWire_destroy $special }
  $net clearSpecial
}

detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1
set violations [read_markers $drc_report]

# Held wires after routing. The router can still add to a few held nets next to new wires (an M4
# patch on 2 of 62,350 for the 286 nets of the freeze patch). Those go into the splice with their
# new wires, since the new wires were routed against them, unless they are clock nets or reach
# above M5.
set tech [ord::get_db_tech]
set changed {}
set refused {}
dict for {name shapes} $held_wires {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL" && [shape_list $wire] eq $shapes} continue
  set now [expr {$wire eq "NULL" ? {} : [shape_list $wire]}]
  set removed [llength [lmap shape $shapes {if {$shape in $now} continue; set shape}]]
  set added [llength [lmap shape $now {if {$shape in $shapes} continue; set shape}]]
  set levels [lmap shape [concat $shapes $now] {
    set layer [$tech findLayer [lindex $shape 0]]
    if {$layer eq "NULL"} {
      set via [$tech findVia [lindex $shape 0]]
      if {$via eq "NULL"} { set via [$block findVia [lindex $shape 0]] }
      set layer [$via getTopLayer]
    }
    $layer getRoutingLevel
  }]
  lappend changed "$name ($removed shapes removed, $added added)"
  if {$wire eq "NULL" || [string match clknet_* $name] || [tcl::mathfunc::max {*}$levels] > 5} {
    lappend refused $name
  } else {
    dict set routed $name 1
  }
}
if {[llength $refused] > 0} {
  error "route_patch: detailed routing changed the wires of [llength $refused] held nets that must keep\
    them (a clock net, a wire above M5 or no wire left):\n  [join $refused "\n  "]"
}
puts "route_patch: [expr {[dict size $held_wires] - [llength $changed]}] of [dict size $held_wires] held nets\
  unchanged, [llength $changed] rewritten and taken with the patch[join [lmap line $changed {string cat "\n  " $line}] {}]"

# Violations that touch a new wire. Those between held wires alone come with the release, and
# most are false markers at the router's tile edges; the routing check at the end judges them.
set own {}
foreach violation $violations {
  foreach source [lindex $violation 1] {
    set net [find_net $block $source]
    if {$net ne "NULL" && [dict exists $routed [$net getName]]} {
      lappend own $violation
      break
    }
  }
}
puts "route_patch: detailed routing left [llength $violations] violations, [llength $own] of them on new wires"

# Held nets in those, such as a wire over a spare output pin that the release left unconnected
# and so gave no access point
if {[llength $own] > 0} {
  set names [dict create]
  foreach violation $own {
    foreach source [lindex $violation 1] {
      set net [find_net $block $source]
      if {$net ne "NULL" && ![dict exists $routed [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
        dict set names [$net getName] 1
      }
    }
  }
  set lines [lmap violation $own {join $violation ", "}]
  set file [open $output.blockers w]
  puts $file [join [dict keys $names] "\n"]
  close $file
  error "route_patch: detailed routing left [llength $own] violations on new wires (type, nets, box):\n  [join $lines "\n  "]\n\
    The held nets in them are listed in $output.blockers. Add those to $net_file to route them again\
    with the patch, or choose other spare cells."
}

# New wires of the touched nets, kept as decoder operations for the splice
set operations [dict create]
foreach name [dict keys $routed] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} continue
  set list {}
  set patches [raw_patches $wire]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $op \
      $odb::dbWireDecoder_PATH {
        lappend list [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_JUNCTION {
        lappend list [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_RULE {
        # the rule belongs to the path just opened
        set rule [$decoder getRule]
        lset list end [concat [lindex $list end] [list [[$rule getNonDefaultRule] getName]]]
      } $odb::dbWireDecoder_POINT {
        lappend list [list point [$decoder getJunctionId] {*}[lrange [$decoder getPoint] 0 1]]
      } $odb::dbWireDecoder_POINT_EXT {
        lappend list [list point [$decoder getJunctionId] {*}[lrange [$decoder getPoint_ext] 0 2]]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend list [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
      } $odb::dbWireDecoder_VIA {
        lappend list [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
      } $odb::dbWireDecoder_RECT {
        lappend list [list rect {*}[lindex $patches 0]]
        set patches [lrange $patches 1 end]
      } $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend list [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } $odb::dbWireDecoder_BTERM {
        lappend list [list bterm [[$decoder getBTerm] getName]]
      } default {
        error "route_patch: wire of $name has decoder operation $op, which the splice does not handle"
      }
  }
  dict set operations $name [list [shape_list $wire] $list]
}

# Splice into the patched database, in which nothing else is written
set tech [$target_db getTech]
set encoder [odb::dbWireEncoder]
foreach name [dict keys $operations] {
  lassign [dict get $operations $name] shapes list
  set net [$target findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  $encoder begin [odb::dbWire_create $net]
  set junctions [dict create]
  foreach operation $list {
    set arguments [lassign $operation kind]
    switch $kind {
      path - junction {
        if {$kind eq "path"} {
          lassign $arguments layer type rule_name
          set start [$tech findLayer $layer]
        } else {
          lassign $arguments old layer type rule_name
          set start [dict get $junctions $old]
        }
        if {$rule_name eq ""} {
          $encoder newPath $start $type
        } else {
          set rule [[$target findNonDefaultRule $rule_name] getLayerRule [$tech findLayer $layer]]
          $encoder newPath $start $type $rule
        }
      }
      point {
        set old [lindex $arguments 0]
        dict set junctions $old [$encoder addPoint {*}[lrange $arguments 1 end]]
      }
      tech_via {
        lassign $arguments old via_name
        dict set junctions $old [$encoder addTechVia [$tech findVia $via_name]]
      }
      via {
        lassign $arguments old via_name
        set via [$target findVia $via_name]
        if {$via eq "NULL"} { error "route_patch: via $via_name of $name is not in the patched database" }
        dict set junctions $old [$encoder addVia $via]
      }
      rect {
        $encoder addRect {*}$arguments
      }
      iterm {
        $encoder addITerm [[$target findInst [lindex $arguments 0]] findITerm [lindex $arguments 1]]
      }
      bterm {
        $encoder addBTerm [$target findBTerm [lindex $arguments 0]]
      }
    }
  }
  $encoder end
  if {[shape_list [$net getWire]] ne $shapes} {
    error "route_patch: the spliced wire of $name differs from the routed one"
  }
}

# Metal boxes of a net's wires and pins, as pieces that conduct within themselves
proc net_pieces {net} {
  set pieces {}
  if {[$net getWire] ne "NULL"} {
    foreach item [wire_items [$net getWire]] {
      lassign $item kind object
      if {$kind eq "rect"} {
        lappend pieces [list wire [list [list [$object getRoutingLevel] {*}[lrange $item 2 5]]]]
        continue
      }
      lassign [lrange $item 2 3] x y
      set boxes {}
      foreach box [$object getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level == 0} continue
        lappend boxes [list $level [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
          [expr {$y + [$box yMax]}]]
      }
      lappend pieces [list wire $boxes]
    }
  }
  foreach iterm [$net getITerms] {
    set boxes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getRoutingLevel] == 0} continue
      lappend boxes [list [$layer getRoutingLevel] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend pieces [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $boxes]
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pieces [list [$bterm getName] $boxes]
  }
  return $pieces
}

proc root {parents i} {
  while {[lindex $parents $i] != $i} { set i [lindex $parents $i] }
  return $i
}

# Groups of pins that the wires join, and the count of wire pieces that reach no pin
proc connectivity {net} {
  set pieces [net_pieces $net]
  set count [llength $pieces]
  set parents {}
  set boxes {}
  for {set i 0} {$i < $count} {incr i} {
    lappend parents $i
    foreach box [lindex $pieces $i 1] { lappend boxes [list $i {*}$box] }
  }
  set boxes [lsort -integer -index 2 $boxes]
  set total [llength $boxes]
  for {set a 0} {$a < $total} {incr a} {
    lassign [lindex $boxes $a] i level x1 y1 x2 y2
    for {set b [expr {$a + 1}]} {$b < $total} {incr b} {
      lassign [lindex $boxes $b] j other_level ox1 oy1 ox2 oy2
      if {$ox1 > $x2} break
      if {$other_level != $level || $oy1 > $y2 || $oy2 < $y1} continue
      set ri [root $parents $i]
      set rj [root $parents $j]
      if {$ri != $rj} { lset parents $ri $rj }
    }
  }
  set groups [dict create]
  set floating [dict create]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $pieces $i] label
    if {$label ne "wire"} { dict lappend groups [root $parents $i] $label }
  }
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $pieces $i 0] eq "wire" && ![dict exists $groups [root $parents $i]]} {
      dict set floating [root $parents $i] 1
    }
  }
  return [list [dict values $groups] [dict size $floating]]
}

# Every touched net must join its pins in one group, with wires on M2 to M5 only
set opens {}
set per_layer [dict create]
foreach name [dict keys $routed] {
  set net [$target findNet $name]
  lassign [connectivity $net] groups floating
  if {[llength $groups] > 1} {
    lappend opens "$name: [llength $groups] groups ([join [lmap group $groups {join $group { }}] { | }])"
  }
  if {$floating > 0} {
    lappend opens "$name: $floating wire pieces reach no pin"
  }
  if {[$net getWire] eq "NULL"} continue
  foreach item [wire_items [$net getWire]] {
    lassign $item kind object x1 y1 x2 y2
    if {[item_level $item] > 5} { error "route_patch: $name has [item_text $item] above M5" }
    if {$kind eq "rect"} {
      dict incr per_layer [$object getName] [expr {max($x2 - $x1, $y2 - $y1)}]
    } else {
      dict incr per_layer [$object getName]
      lassign [list $x1 $y1] x2 y2
    }
    if {![info exists patch_box]} { set patch_box [list $x1 $y1 $x2 $y2] }
    lassign $patch_box left bottom right top
    set patch_box [list [expr {min($left, $x1)}] [expr {min($bottom, $y1)}] [expr {max($right, $x2)}] [expr {max($top, $y2)}]]
  }
}
if {[llength $opens] > 0} {
  error "route_patch: [llength $opens] touched nets are not fully connected:\n  [join $opens "\n  "]"
}

odb::write_db $target_db $output.odb
odb::write_def $target $output.def

# Routing check of the written database as the sign-off runs it, in a session of its own with
# every net regular, over the new wires and a margin. The checker gives false markers where a
# tile edge parts a via from its wire, so a marker only counts if it shows at every tile size.
set units [$target getDbUnitsPerMicron]
set margin [expr {10 * $units}]
set die [$target getDieArea]
lassign $patch_box left bottom right top
set check_box [list [expr {max([$die xMin], $left - $margin)}] [expr {max([$die yMin], $bottom - $margin)}] \
  [expr {min([$die xMax], $right + $margin)}] [expr {min([$die yMax], $top + $margin)}]]
set check_script {
read_db @odb@
set block [ord::get_db_block]
$block setMaxRoutingLayer [[ord::get_db_tech] getRoutingLayerCount]
foreach net [$block getNets] {
  $net setDoNotTouch 0
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  $net setWireType ROUTED
}
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { set grid [odb::dbGCellGrid_create $block] }
set die [$block getDieArea]
set step [expr {min(int(@tile@ * [$block getDbUnitsPerMicron] / 7), [$die dx] / 2, [$die dy] / 2)}]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
drt::check_drc -box {@box@} -output_file @report@ -marker_name route_patch
puts "MARKERS [[$block findMarkerCategory route_patch] getMarkerCount]"
}
set markers {}
foreach tile {17 21.3 13.1} {
  set report $output.check$tile.rpt
  set log $output.check$tile.log
  set file [open $output.check.tcl w]
  puts $file [string map [list @odb@ [list $output.odb] @tile@ $tile @box@ $check_box @report@ [list $report]] $check_script]
  close $file
  file delete $report
  exec openroad -no_init -no_splash -threads [thread_count] -exit -log $log $output.check.tcl >/dev/null 2>@1
  set found [read_markers $report]
  if {![regexp {MARKERS (\d+)} [exec cat $log] all count] || $count != [llength $found]} {
    error "route_patch: the routing check at tiles of $tile um gave no readable report, see $log"
  }
  if {$tile != 17} {
    # markers of the first run that this tile size shows too
    set found [lmap marker $markers {
      lassign $marker type names box
      lassign [regexp -all -inline -- {-?\d+\.?\d*} $box] x1 y1 x2 y2
      set layer [lindex $box end]
      set again 0
      foreach other $found {
        lassign $other other_type other_names other_box
        lassign [regexp -all -inline -- {-?\d+\.?\d*} $other_box] ox1 oy1 ox2 oy2
        if {$other_type eq $type && $other_names eq $names && [lindex $other_box end] eq $layer
            && $ox1 <= $x2 && $ox2 >= $x1 && $oy1 <= $y2 && $oy2 >= $y1} {
          set again 1
          break
        }
      }
      if {!$again} continue
      set marker
    }]
  }
  set markers $found
  puts "route_patch: routing check at tiles of $tile um, [llength $markers] markers"
  if {[llength $markers] == 0} break
}
file delete $output.check.tcl
if {[llength $markers] > 0} {
  file rename -force $output.odb $output.rejected.odb
  file rename -force $output.def $output.rejected.def
  set lines [lmap marker $markers {join $marker ", "}]
  error "route_patch: the routing check finds [llength $markers] markers (type, nets, box) in\
    $output.rejected.odb:\n  [join $lines "\n  "]"
}
puts "route_patch: [dict size $routed] nets routed with no violation and no open, written to $output.odb and .def"
foreach layer [lsort [dict keys $per_layer]] {
  if {[string match M* $layer]} {
    puts [format "  %-24s %9.3f um" $layer [expr {[dict get $per_layer $layer] / double([$target getDbUnitsPerMicron])}]]
  } else {
    puts [format "  %-24s %9d vias" $layer [dict get $per_layer $layer]]
  }
}
puts "route_patch: [expr {[clock seconds] - $started}] s"
