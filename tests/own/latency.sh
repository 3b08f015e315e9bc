#!/usr/bin/env bash
# Decision latency of the RTL on the lone case, at most 12 cycles
# Usage: tests/own/latency.sh [DESIGN.v]   (the RTL of design.json without one)
set -u
cd "$(dirname "$0")/../.."
check=latency
source tests/own/common.sh

design_file=${1:-}
cases=${LATENCY_CASES:-tests/cases/lone}
need_tool python3
need_icarus
need_file tests/own/latency_tb.sv "$cases/sizes.hex" "$cases/config.hex" "$cases/samples.hex"
if [ -z "$design_file" ]; then
  if ! list=$(design_files); then
    fail "design.json does not give the RTL files"
    finish
  fi
  mapfile -t sources <<<"$list"
else
  need_file "$design_file"
  sources=("$design_file")
fi
design_part
folder=$OWN_BUILD/latency/$part_top/$(basename "${design_file:-rtl}" | tr . _)
mkdir -p "$folder"
echo "latency: ${design_file:-RTL of ${DESIGN_JSON:-design.json}}, $part_top at $part_lanes lanes, case $cases"

# The clock-gate wrapper instantiates a kit cell, so its model comes along
if ! iverilog -g2012 -s latency_tb -DORSAY_TOP="$part_top" -DORSAY_LANES="$part_lanes" -DORSAY_CORE="$part_core" \
     -o "$folder/latency.vvp" tests/own/latency_tb.sv \
     "${sources[@]}" rtl/mem/model/*.v "$KIT"/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v >"$folder/build.log" 2>&1; then
  grep -v "sorry: ifnone" "$folder/build.log" | head -20
  fail "Icarus could not build the bench (log $folder/build.log)"
  finish
fi
start=$(date +%s)
vvp -n "$folder/latency.vvp" +cases="$cases" >"$folder/run.log" 2>&1
status=$?
echo "latency: simulation took $(( $(date +%s) - start )) s (log $folder/run.log)"
grep -E "^decision latency" "$folder/run.log"
while read -r verdict text; do
  if [ "$verdict" = PASS ]; then
    pass "$text"
  else
    fail "$text"
  fi
done < <(sed -nE 's/^ITEM (PASS|FAIL) /\1 /p' "$folder/run.log")
if [ $status -ne 0 ] || ! grep -q "^ITEM .* latency:" "$folder/run.log"; then
  tail -5 "$folder/run.log"
  fail "the simulation ended with status $status before its verdicts"
fi
finish
