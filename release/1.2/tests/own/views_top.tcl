# The abstract and a timing model as a macro in an empty top, held against flat timing, for
# tests/own/views.sh
# Inputs in the environment: VIEWS_DIR, VIEWS_CORNER, VIEWS_LIB and VIEWS_EARLY_LIB (default the
# corner's late and early model), VIEWS_SDC, VIEWS_FLAT (the flat session's table), VIEWS_WORK
source flow/settings.tcl
set_thread_count 2
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
proc input {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set model [input VIEWS_LIB $views/orsay_eq_$corner.lib]
set early_model [input VIEWS_EARLY_LIB $views/orsay_eq_${corner}_early.lib]

# Model and flat timing read the same parasitics, and the model's setup and hold arcs and clock
# tree paths are taken from exactly these paths, so they agree to a hundredth of a picosecond.
# A clock-to-output arc is a table over the load at the macro pin, where the top puts the
# port's 10 fF as one capacitance, while the flat port buffer drives it through its wire to
# the pin; that moves an output's slack by up to about 1.2 ps.
set tolerance_ps 2.0

proc verdict {ok text} {
  puts "views: [expr {$ok ? "PASS" : "FAIL"}] $text"
}

# Top with the block's ports, each wired straight to the macro's pin of the same name
set stream [open $views/orsay_eq.lef]
set lef [read $stream]
close $stream
set buses {}
foreach {whole name direction} [regexp -all -inline {\n  PIN (\S+)\n    DIRECTION (\w+) ;\n    USE SIGNAL} $lef] {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
  } else {
    dict set buses $name {}
  }
  dict set directions [regsub {\[\d+\]$} $name {}] [string tolower $direction]
}
set declarations {}
set connections {}
dict for {bus bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  lappend declarations "  [dict get $directions $bus] $range$bus;"
  lappend connections "    .$bus\($bus\)"
}
set top $::env(VIEWS_WORK)/orsay_eq_top_$corner.v
set stream [open $top w]
puts $stream "module orsay_eq_top([join [dict keys $buses] {, }]);"
puts $stream [join $declarations "\n"]
puts $stream "  orsay_eq u_block (\n[join $connections ",\n"]\n  );"
puts $stream "endmodule"
close $stream

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $views/orsay_eq.lef
source $platform_dir/liberty_suppressions.tcl
read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]] 0]
# The late model serves max analysis and the early one min analysis, as in the chip's timing run
read_liberty -max $model
read_liberty -min $early_model
read_verilog $top
link_design orsay_eq_top

# Abstract and model name the same pins the same way
set wrong {}
set count 0
foreach pin [get_pins u_block/*] {
  incr count
  set name [get_property $pin lib_pin_name]
  set bus [regsub {\[\d+\]$} $name {}]
  set direction [get_property $pin direction]
  if {![dict exists $directions $bus] || [dict get $directions $bus] ne $direction} { lappend wrong $name }
}
verdict [expr {$count == [llength [regexp -all -inline {USE SIGNAL} $lef]] && ![llength $wrong]}] \
  "$corner: the model's $count pins have the abstract's names and directions[expr {[llength $wrong] ? ", not [lindex $wrong 0]" : ""}]"

# Flat figures
set flat {}
set stream [open $::env(VIEWS_FLAT)]
while {[gets $stream line] >= 0} {
  if {[lindex $line 0] eq "arc"} {
    dict set flat arc [lrange $line 1 2] [lrange $line 3 end]
  } else {
    dict set flat {*}[lrange $line 0 1] [lrange $line 2 end]
  }
}
close $stream

# Port setup and hold against flat timing without derates, since a model holds none
sta::redirect_string_begin
read_sdc $::env(VIEWS_SDC)
sta::redirect_string_end
unset_timing_derate
foreach clock [all_clocks] { set_propagated_clock $clock }
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc compare {index ports} {
  set worst 0.0
  set where ""
  set compared 0
  set unmatched {}
  foreach port $ports {
    set flat_slack [lindex [dict get $::flat nominal $port] $index]
    set model_slack [get_property [get_ports $port] [expr {$index ? "slack_min" : "slack_max"}]]
    if {![finite $flat_slack] && ![finite $model_slack]} continue
    if {![finite $flat_slack] || ![finite $model_slack]} {
      lappend unmatched $port
      continue
    }
    incr compared
    set difference [expr {$model_slack - $flat_slack}]
    if {abs($difference) > abs($worst)} {
      set worst $difference
      set where $port
    }
  }
  return [list $compared $worst $where $unmatched]
}
# A port that the constraints hold by case analysis is left out: flat timing stops at the
# constant, while the model's arcs from it stay
set stream [open $::env(VIEWS_SDC)]
set held [lmap {match port} [regexp -all -inline {set_case_analysis \S+ \[get_ports \{(\S+)\}\]} [read $stream]] { set port }]
close $stream
set inputs {}
foreach port [lsort -dictionary [lmap port [all_inputs -no_clocks] { get_full_name $port }]] {
  if {$port ni $held} { lappend inputs $port }
}
set outputs [lsort -dictionary [lmap port [all_outputs] { get_full_name $port }]]
foreach {side index ports} [list setup 0 [concat $inputs $outputs] "input hold" 1 $inputs "output hold" 1 $outputs] {
  lassign [compare $index $ports] compared worst where unmatched
  verdict [expr {$compared > 0 && ![llength $unmatched] && abs($worst) <= $tolerance_ps}] [format \
    "%s: %s slack at %d ports within %.1f ps of flat timing, largest difference %+.2f ps%s%s" $corner $side $compared \
    $tolerance_ps $worst [expr {$where ne "" ? " at $where" : ""}] \
    [expr {[llength $unmatched] ? ", [llength $unmatched] ports timed on one side only, such as [lindex $unmatched 0]" : ""}]]
}

# Each input's arcs by capture clock, as tests/own/views_flat.tcl lists them. The model's pins
# are the block's own endpoints here.
set arcs {}
foreach port $inputs {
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
    if {$slacks ne {INF INF}} { dict set arcs [list $port $clock] $slacks }
  }
}
set flat_arcs [expr {[dict exists $flat arc] ? [dict get $flat arc] : {}}]
set worst 0.0
set where ""
set compared 0
set unmatched {}
foreach key [lsort -unique [concat [dict keys $flat_arcs] [dict keys $arcs]]] {
  set flat_slacks [expr {[dict exists $flat_arcs $key] ? [dict get $flat_arcs $key] : {INF INF}}]
  set model_slacks [expr {[dict exists $arcs $key] ? [dict get $arcs $key] : {INF INF}}]
  foreach flat_slack $flat_slacks model_slack $model_slacks {
    if {![finite $flat_slack] && ![finite $model_slack]} continue
    if {![finite $flat_slack] || ![finite $model_slack]} {
      lappend unmatched "[lindex $key 0] ([lindex $key 1])"
      continue
    }
    incr compared
    set difference [expr {$model_slack - $flat_slack}]
    if {abs($difference) > abs($worst)} {
      set worst $difference
      set where "[lindex $key 0] ([lindex $key 1])"
    }
  }
}
verdict [expr {$compared > 0 && ![llength $unmatched] && abs($worst) <= $tolerance_ps}] [format \
  "%s: setup and hold slack of %d input arcs, by capture clock, within %.1f ps of flat timing, largest difference %+.2f ps%s%s" \
  $corner $compared $tolerance_ps $worst [expr {$where ne "" ? " at $where" : ""}] \
  [expr {[llength $unmatched] ? ", [llength $unmatched] timed on one side only, such as [lindex $unmatched 0]" : ""}]]

# Spread between the two models' clock-to-output times at the top's load, for the record. Paths
# start at the block's clock pins, so that scan_en's path to scan_out is left out.
set clock_pins [get_pins {u_block/core_clk u_block/hclk}]
set widest {0 ""}
foreach port $outputs {
  set arrivals {}
  foreach side {max min} {
    set ends [find_timing_paths -from $clock_pins -to [get_ports $port] -path_delay $side]
    if {[llength $ends]} { dict set arrivals $side [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]] }
  }
  if {[dict size $arrivals] == 2 && [dict get $arrivals max] - [dict get $arrivals min] > [lindex $widest 0]} {
    set widest [list [expr {[dict get $arrivals max] - [dict get $arrivals min]}] $port [dict get $arrivals min] [dict get $arrivals max]]
  }
}
if {[lindex $widest 1] ne ""} {
  puts [format "views: %s: the early model is up to %.1f ps ahead of the late one, at %s (%.1f against %.1f ps)" \
    $corner {*}$widest]
}

# Clock insertion: the model's clock tree paths against the earliest and latest register
# clock arrival, counted from the clock port
set stream [open $model]
set library [read $stream]
close $stream
foreach clock {core_clk hclk} {
  set found {}
  if {[regexp "pin\\(\"$clock\"\\) \\{(.*?)\n    \\}" $library -> body]} {
    foreach {match kind value} [regexp -all -inline {timing_type : (\w+)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]+)"\)} $body] {
      dict set found $kind $value
    }
  }
  lassign [dict get $flat insertion $clock] earliest latest
  if {![dict exists $found min] || ![dict exists $found max]} {
    verdict 0 "$corner: the model has no clock tree path on $clock"
    continue
  }
  set low [expr {[dict get $found min] - $earliest}]
  set high [expr {[dict get $found max] - $latest}]
  verdict [expr {abs($low) <= $tolerance_ps && abs($high) <= $tolerance_ps}] [format \
    "%s: %s insertion %.1f to %.1f ps in the model, %.1f to %.1f ps flat" $corner $clock \
    [dict get $found min] [dict get $found max] $earliest $latest]
}
