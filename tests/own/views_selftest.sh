#!/usr/bin/env bash
# The views check must fail on a copy of the SS model with the setup arc of dec_ready scaled by 1.2
# Usage: tests/own/views_selftest.sh [FINAL.odb]   (VIEWS_DIR as for tests/own/views.sh)
set -u
cd "$(dirname "$0")/../.."
check=views-selftest
source tests/own/common.sh
views=${VIEWS_DIR:-build/handoff}
folder=build/own/selftest
mkdir -p "$folder"
need_tool tclsh
need_file "$views/orsay_eq_SS.lib"

bad=$folder/orsay_eq_SS_scaled.lib
tclsh /dev/stdin "$views/orsay_eq_SS.lib" "$bad" <<'EOF' || { fail "the bad model was not built"; finish; }
lassign $argv source bad
set stream [open $source]
set text [read $stream]
close $stream
set pattern {pin\("dec_ready"\) \{.*?timing_type : setup_rising;(.*?)\n      \}}
if {![regexp -indices $pattern $text -> arc]} { error "no setup arc on dec_ready" }
set body [string range $text {*}$arc]
foreach {match old} [regexp -all -inline {values\("([-0-9.]+)"\)} $body] {
  set new [format %.5f [expr {$old * 1.2}]]
  puts "dec_ready setup arc: $old ps becomes $new ps"
  set body [string map [list "\"$old\"" "\"$new\""] $body]
}
set text [string replace $text {*}$arc $body]
set stream [open $bad w]
puts -nonewline $stream $text
close $stream
EOF

log=$folder/views_scaled.log
VIEWS_LIB_SS=$bad tests/own/views.sh "$@" >"$log" 2>&1
status=$?
expected="^views: FAIL SS: setup slack .* at dec_ready"
grep -E ": [0-9]+ passed, [0-9]+ failed$" "$log" | tail -1
if [ $status -ne 0 ] && grep -qE "$expected" "$log"; then
  pass "the check fails as it must: $(grep -E "$expected" "$log" | head -1)"
else
  fail "the check gave status $status without the failure '$expected' (log $log)"
fi
finish
