#!/usr/bin/env bash
# Scan shift simulation through every chain of a netlist or database, at 100 MHz
# Usage: tests/own/scan_shift.sh NETLIST.v|DATABASE.odb
set -u
cd "$(dirname "$0")/../.."
check=scan_shift
source tests/own/common.sh

input=${1:-}
flow_chains=${SCAN_CHAINS:-${FLOW_DIR:-build/flow}/scan_chains.txt}
need_tool openroad python3
need_icarus
need_file "$input" tests/own/scan_shift_tb.sv
design_part
folder=$OWN_BUILD/scan_shift/$(basename "$input" | tr . _)
mkdir -p "$folder"
echo "scan_shift: $input, top $part_top"

# Counts the ITEM lines of a log as this check's items
take_items() {
  while read -r verdict text; do
    if [ "$verdict" = PASS ]; then
      pass "$text"
    else
      fail "$text"
    fi
  done < <(sed -nE 's/^ITEM (PASS|FAIL) /\1 /p' "$1")
}

# Chains as the netlist has them
SCAN_INPUT=$input SCAN_FOLDER=$folder OWN_TOP=$part_top openroad -no_init -no_splash -threads 2 -exit \
  -log "$folder/trace.log" tests/own/scan_chains.tcl >/dev/null 2>&1
status=$?
take_items "$folder/trace.log"
if [ $status -ne 0 ] || ! grep -q "scan flops on no chain" "$folder/trace.log"; then
  tail -5 "$folder/trace.log"
  fail "the chain trace ended with status $status before its verdicts"
  finish
fi

# The flow's own description of the chains must agree with the trace, flop for flop
if [ -f "$flow_chains" ]; then
  if diff <(grep -v '^#' "$flow_chains" | tr -d '\\') <(grep -v '^#' "$folder/chains.txt" | tr -d '\\') \
       >"$folder/chains.diff"; then
    pass "$flow_chains agrees with the chains traced in the netlist, flop for flop"
  else
    head -20 "$folder/chains.diff"
    fail "$flow_chains differs from the chains traced in the netlist (< the flow's, > the trace, in $folder/chains.diff)"
  fi
else
  echo "scan_shift: no $flow_chains from the flow, so the traced chains alone are simulated"
fi

# Shift simulation of every chain traced whole
if ! grep -q '^chain' "$folder/chains.txt"; then
  fail "no whole chain to simulate"
  finish
fi
cell_models
if ! iverilog -g2012 -s scan_shift_tb -DORSAY_TOP="$part_top" -o "$folder/shift.vvp" tests/own/scan_shift_tb.sv "$folder/netlist.v" \
     rtl/mem/model/*.v "${cell_model_files[@]}" >"$folder/build.log" 2>&1; then
  grep -v "sorry: ifnone" "$folder/build.log" | head -20
  fail "Icarus could not build the shift bench (log $folder/build.log)"
  finish
fi
start=$(date +%s)
vvp -n "$folder/shift.vvp" +chains="$folder/chains.txt" >"$folder/shift.log" 2>&1
status=$?
echo "scan_shift: simulation took $(( $(date +%s) - start )) s (log $folder/shift.log)"
take_items "$folder/shift.log"
if [ $status -ne 0 ] || ! grep -q "^shift of" "$folder/shift.log"; then
  tail -5 "$folder/shift.log"
  fail "the shift simulation ended with status $status before its verdicts"
fi
finish
