#!/usr/bin/env bash
# Runs one of the own OpenROAD checks, and fails it when OpenROAD is missing or stops early
# Usage: tests/own/openroad_check.sh NAME SCRIPT.tcl   (inputs in the environment)
set -u
cd "$(dirname "$0")/../.."
check=$1
script=$2
source tests/own/common.sh
need_tool openroad python3
need_file "$script"
design_part
export OWN_TOP=$part_top
log=$OWN_BUILD/logs/$check.log
mkdir -p "$(dirname "$log")"
openroad -no_init -no_splash -threads 2 -exit "$script" 2>&1 | tee "$log" | grep -E "^$check: "
status=${PIPESTATUS[0]}

# The script prints its own summary, so a missing one means that OpenROAD stopped early
if ! grep -qE "^$check: [0-9]+ passed, [0-9]+ failed$" "$log"; then
  tail -5 "$log"
  fail "OpenROAD stopped with status $status before the verdict (log $log)"
  finish
fi
exit $status
