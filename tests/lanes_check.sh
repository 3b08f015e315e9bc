#!/usr/bin/env bash
# Elaborate the core with each lane count: 2, 3 and 4 must build, 1 and 5 must stop. The two-lane top must build.
set -u
cd "$(dirname "$0")/.."
# The clock-gate wrapper instantiates a kit cell, so its behavioural model comes along
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [ ! -s "$cells" ]; then
  echo "lanes-check: the kit's cell model $cells is missing"
  exit 1
fi
files=(rtl/lib/*.v rtl/mem/*.v rtl/mem/model/*.v rtl/*.v)
status=0
passed=0
failed=0
for lanes in 1 2 3 4 5 l2; do
  if [ "$lanes" = l2 ]; then
    top=(--top-module orsay_eq_l2)
    name="top orsay_eq_l2"
  else
    top=(--top-module orsay_eq -GLANES=$lanes)
    name="lanes $lanes"
  fi
  log=$(mktemp)
  if verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP "${top[@]}" \
       "$cells" "${files[@]}" >"$log" 2>&1; then
    built=yes
  else
    built=no
  fi
  case $lanes in
    2|3|4|l2) want=yes ;;
    *)        want=no ;;
  esac
  # A stop counts only when it is the lane-count guard that stops it
  if [ "$built" = no ] && ! grep -q lanes_must_be_2_3_or_4 "$log"; then
    built=error
  fi
  if [ "$built" = "$want" ]; then
    if [ "$built" = yes ]; then
      echo "$name: elaboration builds as required"
    else
      echo "$name: elaboration stops at the lane-count guard as required"
    fi
    passed=$((passed + 1))
  else
    echo "$name: elaboration result '$built' where '$want' is required"
    sed -n 1,20p "$log"
    failed=$((failed + 1))
    status=1
  fi
  rm -f "$log"
done
echo "lanes-check: $passed passed, $failed failed"
exit $status
