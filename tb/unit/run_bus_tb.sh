#!/usr/bin/env bash
# Builds the register-side unit testbench and runs it at several clock phases, at two lanes
# and once at three, where only CONFIG reads differently
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/bus}
jobs=${JOBS:-1}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sources=(
  "$root/tb/unit/bus_tb.sv"
  "$root/rtl/core_reset.v"
  "$root/rtl/ahb_slave.v"
  "$root/rtl/reg_file.v"
  "$root/rtl/lib/sync_2ff.v"
  "$root/rtl/lib/clock_gate.v"
  "$cells"
)
mkdir -p "$out"

# Two-state builds
verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY \
  --top-module bus_tb -GLANES=2 -Mdir "$out/obj" -o bus_tb "${sources[@]}" > "$out/verilator.log" 2>&1
verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY \
  --top-module bus_tb -GLANES=3 -Mdir "$out/obj3" -o bus_tb "${sources[@]}" > "$out/verilator3.log" 2>&1

# Four-state build, for the check that no control output is unknown after reset
iverilog -g2012 -s bus_tb -o "$out/bus_tb.vvp" "${sources[@]}" > "$out/iverilog.log" 2>&1

status=0
while read -r name simulator args; do
  if [ "$simulator" = verilator ]; then
    "$out/obj/bus_tb" $args > "$out/$name.log" 2>&1 || true
  elif [ "$simulator" = verilator3 ]; then
    "$out/obj3/bus_tb" $args > "$out/$name.log" 2>&1 || true
  else
    vvp -n "$out/bus_tb.vvp" $args > "$out/$name.log" 2>&1 || true
  fi
  verdict=$(grep '^BENCH' "$out/$name.log" | tail -n 1 || true)
  if [ "$verdict" = "BENCH PASS" ]; then
    echo "PASS $name"
  else
    echo "FAIL $name"
    status=1
  fi
done <<'RUNS'
registers_200 verilator +test=registers +phase_ps=200
registers_730 verilator +test=registers +phase_ps=730
resets_0 verilator +test=resets +phase_ps=0
resets_200 verilator +test=resets +phase_ps=200
resets_450 verilator +test=resets +phase_ps=450
resets_730 verilator +test=resets +phase_ps=730
random_1 verilator +test=random +seed=1 +phase_ps=200
random_2 verilator +test=random +seed=2 +phase_ps=550
random_3 verilator +test=random +seed=3 +phase_ps=910
four_state icarus +test=registers +phase_ps=370
registers_lanes3 verilator3 +test=registers +phase_ps=200
RUNS

grep -h '^LATENCY\|^THROUGHPUT\|^RECOVERY' "$out"/registers_200.log "$out"/resets_200.log || true
exit $status
