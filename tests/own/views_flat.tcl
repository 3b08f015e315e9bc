# Flat timing of the final database at one corner, for tests/own/views.sh
# Inputs in the environment: VIEWS_ODB, VIEWS_DIR, VIEWS_DESIGN, VIEWS_CORNER, VIEWS_SDC, VIEWS_TABLE;
# VIEWS_NOMINAL=1 for timing without derates and the clock insertion, as a model holds them,
# and VIEWS_LEF=1 to hold the abstract against the database as well
source flow/settings.tcl
set_thread_count 2
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set design $::env(VIEWS_DESIGN)
set table [open $::env(VIEWS_TABLE) w]

proc verdict {ok text} {
  puts "views: [expr {$ok ? "PASS" : "FAIL"}] $text"
}

# Corner libraries, database, the views' parasitics
source $platform_dir/liberty_suppressions.tcl
foreach vt $vt_flavors {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] 0]
  }
}
foreach name $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$name.lib
}
read_db $::env(VIEWS_ODB)
sta::redirect_string_begin
read_spef $views/${design}_$corner.spef
set spef_messages [sta::redirect_string_end]
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
foreach clock [all_clocks] { set_propagated_clock $clock }
report_parasitic_annotation
set nominal [expr {[info exists ::env(VIEWS_NOMINAL)] && $::env(VIEWS_NOMINAL)}]
if {$nominal} {
  verdict [expr {![regexp {WARNING|Warning} $spef_messages]}] "$corner: ${design}_$corner.spef reads without warnings"
}

# Port slacks as sign-off sees them, with on-chip variation. A port on no timed path has
# none, though the timer gives its input delay a slack of its own.
proc port_slacks {label} {
  foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
    set object [get_ports $port]
    set way [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
    if {[llength [find_timing_paths $way $object -path_delay min_max]]} {
      puts $::table [list $label $port [get_property $object slack_max] [get_property $object slack_min]]
    } else {
      puts $::table [list $label $port INF INF]
    }
  }
}

# Each input's worst setup and hold slack at the block's own endpoints, for each capture clock.
# A port's slack above shows only its worst path, and scan_en reaches the flops and clock gates
# of both clocks as well as the scan outputs, so most of its arcs would go unseen there.
proc arc_slacks {label} {
  foreach port [lsort -dictionary [lmap port [all_inputs -no_clocks] { get_full_name $port }]] {
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
      set slacks {}
      foreach side {max min} {
        set slack INF
        foreach end [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $side \
                       -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1] {
          if {[[$end pin] is_top_level_port]} continue
          set slack [sta::time_sta_ui [$end slack]]
          break
        }
        lappend slacks $slack
      }
      if {$slacks ne {INF INF}} { puts $::table [list $label $port $clock {*}$slacks] }
    }
  }
}

if {!$nominal} {
  port_slacks derated
} else {
  unset_timing_derate
  port_slacks nominal
  arc_slacks arc

  # Insertion over every clock sink, macros included, from the port
  foreach clock {core_clk hclk} {
    sta::redirect_string_begin
    report_clock_latency -clock $clock -digits 3
    set report [sta::redirect_string_end]
    if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $report -> earliest latest]} {
      error "no latency of $clock in:\n$report"
    }
    puts $table [list insertion $clock $earliest $latest]
  }
}
close $table

# The abstract against the database: size, every pin on its layer and in its place, supply
# pins on the supply layer, and an obstruction on every layer that the block uses
if {[info exists ::env(VIEWS_LEF)] && $::env(VIEWS_LEF)} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set stream [open $views/$design.lef]
  set lef [read $stream]
  close $stream
  set die [$block getDieArea]
  set size [format "%g BY %g" [expr {[$die dx] / double($units)}] [expr {[$die dy] / double($units)}]]
  verdict [regexp "\n  SIZE $size ;" $lef] "abstract: size $size as the die"

  set pins {}
  set name ""
  foreach line [split $lef "\n"] {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
      dict set pins $name {}
    } elseif {[regexp {^  (END|OBS)} $line]} {
      set name ""
    } elseif {$name ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      continue
    } elseif {$name ne "" && [regexp {^\s+RECT\s+([^;]*);} $line -> coordinates]} {
      dict lappend pins $name [list $layer {*}[lmap value $coordinates { expr {round($value * $units)} }]]
    }
  }
  dict for {name shapes} $pins { dict set pins $name [lsort $shapes] }
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    incr count
    if {![dict exists $pins [$bterm getName]] || [dict get $pins [$bterm getName]] ne [lsort $shapes]} {
      lappend wrong [$bterm getName]
    }
  }
  verdict [expr {![llength $wrong] && [dict size $pins] == $count}] \
    "abstract: $count pins as in the database[expr {[llength $wrong] ? ", not [lindex $wrong 0] and [expr {[llength $wrong] - 1}] more" : ""}]"
  foreach supply {VDD VSS} {
    set layers [lsort -unique [lmap shape [expr {[dict exists $pins $supply] ? [dict get $pins $supply] : {}}] { lindex $shape 0 }]]
    verdict [expr {$layers eq $supply_pin_layer}] "abstract: $supply pin on [expr {[llength $layers] ? $layers : "no layer"}]"
  }

  # Every routing layer from the lowest to the highest that a cell, a macro, a supply strap or
  # a pin uses, since the signal wiring lies between them
  set used {}
  foreach inst [$block getInsts] { dict set used [$inst getMaster] 1 }
  set levels {}
  foreach master [dict keys $used] {
    foreach obstruction [$master getObstructions] { lappend levels [[$obstruction getTechLayer] getRoutingLevel] }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { lappend levels [[$box getTechLayer] getRoutingLevel] }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} { lappend levels [[$box getTechLayer] getRoutingLevel] }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend levels [[$box getTechLayer] getRoutingLevel] }
    }
  }
  set levels [lsearch -all -inline -not -exact $levels 0]
  set lowest [tcl::mathfunc::min {*}$levels]
  set highest [tcl::mathfunc::max {*}$levels]
  regexp {\n  OBS\n(.*?)\n  END} $lef -> obstruction
  set missing {}
  foreach layer [[ord::get_db_tech] getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < $lowest || $level > $highest} continue
    if {![regexp "LAYER [$layer getName] ;" $obstruction]} { lappend missing [$layer getName] }
  }
  verdict [expr {![llength $missing]}] [format "abstract: an obstruction on every routing layer from %s to %s%s" \
    [[[ord::get_db_tech] findRoutingLayer $lowest] getName] [[[ord::get_db_tech] findRoutingLayer $highest] getName] \
    [expr {[llength $missing] ? ", none on $missing" : ""}]]
}
