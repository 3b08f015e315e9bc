#!/usr/bin/env tclsh
# Equalizer unit runs: every test at 2, 3 and 4 lanes, on Verilator and, with
# -icarus, also four-state on Icarus.
# Usage: tclsh tb/unit/run_equalizer.tcl ?-icarus? ?-seeds N? ?-lanes {2 3 4}? ?-build DIR?

set root [file normalize [file join [file dirname [info script]] .. ..]]
cd $root

set icarus 0
set seeds 2
set lane_counts {2 3 4}
set build build/lanes
for {set index 0} {$index < [llength $argv]} {incr index} {
  switch -- [lindex $argv $index] {
    -icarus { set icarus 1 }
    -seeds { set seeds [lindex $argv [incr index]] }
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
set sources [list rtl/lib/clock_gate.v rtl/mem/coef_ram.v rtl/mem/lane_history_ram.v \
  rtl/mem/model/fakeregfile_64x64.v rtl/mem/model/fakeregfile_128x64.v rtl/mem/model/fakeram7_64x28.v rtl/lane_register.v \
  rtl/lane_multiplier.v rtl/lane_update.v rtl/lane_history.v rtl/eq_lane.v \
  rtl/lane_combiner.v rtl/equalizer.v]
set tests {basic stall lone irregular saturate restart long reset model}

proc run_logged {log args} {
  if {[catch {exec {*}$args >& $log}]} {
    return 0
  }
  return 1
}

# Passes of the reference model for the replay test
set vectors $build/equalizer_vectors.hex
if {[catch {exec python3 tb/unit/equalizer_vectors.py $vectors} message]} {
  puts "model vectors could not be made: $message"
  exit 1
}

set failures 0
set runs 0
foreach lanes $lane_counts {
  set binary $build/verilator$lanes/Vequalizer_tb
  if {![run_logged $build/verilator$lanes.log verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
          -Wno-TIMESCALEMOD --Mdir $build/verilator$lanes --top-module equalizer_tb -GLANES=$lanes \
          tb/unit/equalizer_tb.sv {*}$sources $cell_models]} {
    puts "lanes $lanes: Verilator build failed, see $build/verilator$lanes.log"
    incr failures
    continue
  }
  set simulators [list verilator]
  if {$icarus} {
    if {[run_logged $build/icarus$lanes.log iverilog -g2012 -o $build/icarus$lanes.vvp -P equalizer_tb.LANES=$lanes \
           -s equalizer_tb tb/unit/equalizer_tb.sv {*}$sources $cell_models]} {
      lappend simulators icarus
    } else {
      puts "lanes $lanes: Icarus build failed, see $build/icarus$lanes.log"
      incr failures
    }
  }
  foreach simulator $simulators {
    foreach test $tests {
      for {set seed 1} {$seed <= $seeds} {incr seed} {
        set log $build/$simulator$lanes-$test-$seed.log
        if {$simulator eq "verilator"} {
          run_logged $log $binary +test=$test +seed=$seed +vectors=$vectors
        } else {
          run_logged $log vvp -n $build/icarus$lanes.vvp +test=$test +seed=$seed +vectors=$vectors
        }
        set text [exec cat $log]
        incr runs
        if {[regexp {BENCH PASS} $text] && ![regexp {BENCH (FAIL|ERROR)} $text]} {
          regexp {lanes [^\n]*cycles} $text summary
          puts "$simulator $summary"
        } else {
          puts "$simulator lanes $lanes test $test seed $seed: FAIL, see $log"
          incr failures
        }
      }
    }
  }
}

puts "equalizer unit: $runs runs, $failures failed"
exit [expr {$failures > 0}]
