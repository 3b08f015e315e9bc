#!/usr/bin/env tclsh
# Core smoke runs of the whole top against the committed cases, at 2, 3 and 4 lanes
# on Verilator and, with -icarus, also four-state on Icarus.
# Usage: tclsh tb/unit/run_core_smoke.tcl ?-icarus? ?-lanes {2 3 4}? ?-build DIR?

set root [file normalize [file join [file dirname [info script]] .. ..]]
cd $root

set icarus 0
set lane_counts {2 3 4}
set build build/core/smoke
for {set index 0} {$index < [llength $argv]} {incr index} {
  switch -- [lindex $argv $index] {
    -icarus { set icarus 1 }
    -lanes { set lane_counts [lindex $argv [incr index]] }
    -build { set build [lindex $argv [incr index]] }
    default {
      puts "unknown option [lindex $argv $index]"
      exit 1
    }
  }
}
file mkdir $build
set cell_models $env(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
set sources [concat [lsort [glob rtl/lib/*.v]] [lsort [glob rtl/mem/*.v]] [lsort [glob rtl/mem/model/*.v]] \
  [lsort [glob rtl/*.v]]]

# Case, test and seed of each run
set runs_wanted {
  {mixed smoke 1} {mixed stall 1} {mixed stall 2} {mixed starve 3}
  {mixed reenable 1} {mixed reset 1} {restart smoke 1} {restart stall 4}
  {lone smoke 1} {lone stall 5}
}

proc run_logged {log args} {
  if {[catch {exec {*}$args >& $log}]} {
    return 0
  }
  return 1
}

set failures 0
set runs 0
foreach lanes $lane_counts {
  set binary $build/verilator$lanes/core_smoke
  if {![run_logged $build/verilator$lanes.log verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
          -Wno-TIMESCALEMOD --Mdir $build/verilator$lanes -o core_smoke --top-module core_smoke_tb -GLANES=$lanes \
          tb/unit/core_smoke_tb.sv {*}$sources $cell_models]} {
    puts "lanes $lanes: Verilator build failed, see $build/verilator$lanes.log"
    incr failures
    continue
  }
  set simulators [list verilator]
  if {$icarus} {
    if {[run_logged $build/icarus$lanes.log iverilog -g2012 -o $build/icarus$lanes.vvp -P core_smoke_tb.LANES=$lanes \
           -s core_smoke_tb tb/unit/core_smoke_tb.sv {*}$sources $cell_models]} {
      lappend simulators icarus
    } else {
      puts "lanes $lanes: Icarus build failed, see $build/icarus$lanes.log"
      incr failures
    }
  }
  foreach simulator $simulators {
    foreach run $runs_wanted {
      lassign $run case test seed
      set log $build/$simulator$lanes-$case-$test-$seed.log
      set arguments [list +case=tests/cases/$case +test=$test +seed=$seed]
      if {$simulator eq "verilator"} {
        run_logged $log $binary {*}$arguments
      } else {
        run_logged $log vvp -n $build/icarus$lanes.vvp {*}$arguments
      }
      set text [exec cat $log]
      incr runs
      if {[regexp {BENCH PASS} $text] && ![regexp {BENCH FAIL} $text]} {
        set rate ""
        regexp {issues [^\n]*} $text rate
        puts "$simulator lanes $lanes $case $test: pass, $rate"
      } else {
        puts "$simulator lanes $lanes $case $test seed $seed: FAIL, see $log"
        incr failures
      }
    }
  }
}

puts "core smoke: $runs runs, $failures failed"
exit [expr {$failures > 0}]
