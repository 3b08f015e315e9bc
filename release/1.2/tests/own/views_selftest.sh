#!/usr/bin/env bash
# The views check must fail on a bad setup arc in the SS late model, at a functional input and
# at the scan enable, and on a bad clock-to-output arc in the SS early model
# Usage: tests/own/views_selftest.sh [FINAL.odb]   (VIEWS_DIR as for tests/own/views.sh)
set -u
cd "$(dirname "$0")/../.."
check=views-selftest
source tests/own/common.sh
views=${VIEWS_DIR:-build/handoff}
folder=$OWN_BUILD/selftest
mkdir -p "$folder"
need_tool tclsh
need_file "$views/orsay_eq_SS.lib" "$views/orsay_eq_SS_early.lib"

# A copy of a model with every value of some tables of one arc scaled
damage() {
  tclsh /dev/stdin "$@" <<'EOF'
lassign $argv source bad pin type tables factor
set stream [open $source]
set text [read $stream]
close $stream
set pattern "pin\\(\"[string map {[ \\[ ] \\]} $pin]\"\\) \\{(?:(?!\n    \\}).)*?timing_type : $type;(.*?)\n      \\}"
if {![regexp -indices $pattern $text -> arc]} { error "no $type arc on $pin" }
set body [string range $text {*}$arc]
set count 0
foreach {match table old} [regexp -all -inline "\n        ($tables)\\(\\w+\\) \\{\[^\}\]*?values\\(\"(\[^\"\]+)\"\\)" $body] {
  set new [join [lmap value [split $old ,] { format %.5f [expr {$value * $factor}] }] ,]
  puts "$pin $type $table: $old becomes $new"
  set body [string map [list "\"$old\"" "\"$new\""] $body]
  incr count
}
if {!$count} { error "no $tables table in the $type arc of $pin" }
set text [string replace $text {*}$arc $body]
set stream [open $bad w]
puts -nonewline $stream $text
close $stream
EOF
}

# Each bad model alone, in a views run of its own
run() {
  local name=$1 expected=$2 status
  shift 2
  local log=$folder/views_$name.log
  env "$@" OWN_BUILD="$folder/$name" tests/own/views.sh "${arguments[@]}" >"$log" 2>&1
  status=$?
  grep -E ": [0-9]+ passed, [0-9]+ failed$" "$log" | tail -1
  if [ $status -ne 0 ] && grep -qE "$expected" "$log"; then
    pass "$name: the check fails as it must: $(grep -E "$expected" "$log" | head -1)"
  else
    fail "$name: the check gave status $status without the failure '$expected' (log $log)"
  fi
}
arguments=("$@")

late=$folder/orsay_eq_SS_setup_scaled.lib
if damage "$views/orsay_eq_SS.lib" "$late" dec_ready setup_rising "rise_constraint|fall_constraint" 1.2; then
  run late_setup "^views: FAIL SS: setup slack .* at dec_ready" VIEWS_LIB_SS="$late"
else
  fail "the late model with a bad setup arc was not built"
fi

scan=$folder/orsay_eq_SS_scan_en_scaled.lib
if damage "$views/orsay_eq_SS.lib" "$scan" scan_en setup_rising "rise_constraint|fall_constraint" 1.2; then
  run scan_setup "^views: FAIL SS: setup and hold slack of .* input arcs.* at scan_en " VIEWS_LIB_SS="$scan"
else
  fail "the late model with a bad setup arc of scan_en was not built"
fi

early=$folder/orsay_eq_SS_early_scaled.lib
if damage "$views/orsay_eq_SS_early.lib" "$early" dec_valid rising_edge cell_rise 0.8; then
  run early_output "^views: FAIL SS: output hold slack .* at dec_valid" VIEWS_EARLY_LIB_SS="$early"
else
  fail "the early model with a bad clock-to-output arc was not built"
fi
finish
