# Outline and starting utilization, as the flow's floorplan check measures them
# Usage: OUTLINE_ODB=FILE.odb [FLOORPLAN_ODB=FILE.odb] openroad -no_init -no_splash -threads 2 -exit tests/own/outline.tcl
set passed 0
set failed 0

proc verdict {ok text} {
  if {$ok} {
    puts "outline: PASS $text"
    incr ::passed
  } else {
    puts "outline: FAIL $text"
    incr ::failed
  }
}

proc finish {} {
  puts "outline: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

set database [expr {[info exists ::env(OUTLINE_ODB)] ? $::env(OUTLINE_ODB) : ""}]
set flow [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set floorplan [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$flow/2_2_floorplan.odb"}]
foreach file [list $database $floorplan flow/check_floorplan.tcl] {
  if {$file eq "" || ![file readable $file]} {
    verdict 0 "'$file' is missing"
    finish
  }
}
set folder [expr {[info exists ::env(OWN_BUILD)] ? $::env(OWN_BUILD) : "build/own"}]/outline
file mkdir $folder
puts "outline: $database, floorplan $floorplan"

# The flow's check measures the utilization on the floorplan database and the outline on the
# given one, so it runs as it is and its report is read here
set log $folder/check_floorplan.log
set status [catch {
  exec env FLOORPLAN_ODB=$floorplan PLACED_ODB=$database openroad -no_init -no_splash -threads 2 -exit \
    -log $log flow/check_floorplan.tcl >@ stdout 2>@ stderr
}]
set report [read [set channel [open $log]]]
close $channel

set failures {}
set in_failures 0
set flow_verdict ""
foreach line [split $report \n] {
  if {$line eq "FAIL"} { set in_failures 1; set flow_verdict FAIL; continue }
  if {$line eq "PASS"} { set flow_verdict PASS }
  if {$in_failures && [string trim $line] ne "" && ![string match {*Error*} $line]} { lappend failures $line }
}
if {$flow_verdict eq ""} {
  foreach pattern {{floorplan utilization [0-9.]+ %} {core [0-9.]+ x [0-9.]+ um, aspect [0-9.]+}} {
    if {[regexp $pattern $report figure]} { puts "outline: note, measured before it stopped: $figure" }
  }
  verdict 0 "flow/check_floorplan.tcl ended without a verdict (exit status $status, log $log)"
  finish
}
puts "outline: flow/check_floorplan.tcl verdict $flow_verdict"
foreach line $failures {
  if {![regexp {utilization|aspect} $line]} { puts "outline: note, not an outline target: $line" }
}

# Starting utilization
if {![regexp {floorplan utilization ([0-9.]+) %} $report -> utilization]} {
  verdict 0 "no utilization in the floorplan check's report"
} else {
  set missed [lsearch -all -inline -regexp $failures {utilization}]
  verdict [expr {[llength $missed] == 0}] "starting utilization $utilization % of cells and macros at $floorplan, the target is 54 % within 2 points"
}

# Core aspect, long side horizontal
if {![regexp {core ([0-9.]+) x ([0-9.]+) um, aspect ([0-9.]+)} $report -> width height aspect]} {
  verdict 0 "no core outline in the floorplan check's report"
} else {
  set missed [lsearch -all -inline -regexp $failures {aspect}]
  verdict [expr {[llength $missed] == 0 && $width > $height}] \
    "core $width x $height um, aspect $aspect with the long side horizontal, the target is 1.5 within 1 %"
}

# Die and core of the database, for the record
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um at (%.3f, %.3f)" [expr {[$die dx] / $dbu}] \
  [expr {[$die dy] / $dbu}] [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] [expr {[$core xMin] / $dbu}] \
  [expr {[$core yMin] / $dbu}]]
finish
