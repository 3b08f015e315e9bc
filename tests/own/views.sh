#!/usr/bin/env bash
# Hand-off views of the final database against its flat timing, at SS and FF
# Usage: tests/own/views.sh [FINAL.odb]   (VIEWS_DIR: the views, default build/flow/handoff;
# VIEWS_LIB_SS, VIEWS_LIB_FF, VIEWS_EARLY_LIB_SS, VIEWS_EARLY_LIB_FF: a late or early model to
# judge in place of the corner's own)
set -u
cd "$(dirname "$0")/../.."
check=views
source tests/own/common.sh
odb=${1:-${FLOW_DIR:-build/flow}/6_final.odb}
views=${VIEWS_DIR:-${FLOW_DIR:-build/flow}/handoff}
work=$OWN_BUILD/views
mkdir -p "$work"
need_tool openroad python3
design_part
design=$part_top
export VIEWS_DESIGN=$design
need_file "$odb" "$views/$design.lef" "$views/${design}"_{SS,FF}.{lib,spef} "$views/${design}"_{SS,FF}_early.lib \
  "$views/constraints/${design}"_{func,shift,model}_{SS,FF}.sdc
echo "views: $views of $design against $odb"

# One OpenROAD session, logged under the name that the caller sets in log
session() {
  local name=$1
  shift
  env "$@" openroad -no_init -no_splash -threads 2 -exit "tests/own/views_$name.tcl" >"$work/$log.log" 2>&1
}

# The verdict lines of a session, counted here, and its other findings
relay() {
  local log=$1 status=$2 line
  while IFS= read -r line; do
    case $line in
      "views: PASS "*) pass "${line#views: PASS }" ;;
      "views: FAIL "*) fail "${line#views: FAIL }" ;;
      *) echo "$line" ;;
    esac
  done < <(grep -E "^views: " "$log")
  if [ "$status" -ne 0 ]; then
    tail -3 "$log"
    fail "OpenROAD stopped with status $status (log $log)"
  fi
}

for corner in SS FF; do
  model_sdc=$views/constraints/${design}_model_$corner.sdc
  model_variable=VIEWS_LIB_$corner
  early_variable=VIEWS_EARLY_LIB_$corner
  lef=0
  [ "$corner" = SS ] && lef=1

  # Each mode flat, once with the standalone constraints and once with the repository's, which
  # count from the signoff command's reference pins
  for mode in func shift; do
    sdc=$views/constraints/${design}_${mode}_$corner.sdc
    log=flat_${mode}_$corner session flat VIEWS_ODB="$odb" VIEWS_DIR="$views" VIEWS_CORNER=$corner VIEWS_SDC="$sdc" \
      VIEWS_TABLE="$work/flat_${mode}_$corner.txt" &
    flat=$!
    log=signoff_${mode}_$corner session flat VIEWS_ODB="$odb" VIEWS_DIR="$views" VIEWS_CORNER=$corner \
      VIEWS_SDC=constraints/$mode.sdc VIEWS_TABLE="$work/signoff_${mode}_$corner.txt" &
    signoff=$!
    wait $flat
    flat_status=$?
    wait $signoff
    signoff_status=$?
    relay "$work/flat_${mode}_$corner.log" $flat_status
    relay "$work/signoff_${mode}_$corner.log" $signoff_status
    [ $flat_status -eq 0 ] && [ $signoff_status -eq 0 ] || continue

    # The standalone constraints give every port the slack that sign-off's give it
    summary=$(awk '
      FNR == NR && $1 == "derated" { setup[$2] = $3; hold[$2] = $4; next }
      $1 == "derated" {
        ports++
        for (i = 3; i <= 4; i++) {
          other = (i == 3) ? setup[$2] : hold[$2]
          difference = ($i == other) ? 0 : ($i ~ /^-?[0-9.e+-]+$/ && other ~ /^-?[0-9.e+-]+$/) ? $i - other : 1e9
          if (difference < 0) difference = -difference
          if (difference > worst) { worst = difference; where = $2 }
        }
      }
      END { printf "%d %.3f %s\n", ports, worst, where }' "$work/flat_${mode}_$corner.txt" "$work/signoff_${mode}_$corner.txt")
    read -r ports worst where <<<"$summary"
    if [ "$ports" -gt 0 ] && awk -v worst="$worst" 'BEGIN { exit !(worst <= 0.1) }'; then
      pass "$corner $mode: standalone constraints give all $ports ports sign-off's setup and hold slack (largest difference $worst ps)"
    else
      fail "$corner $mode: standalone constraints differ from sign-off's by $worst ps at ${where:-no port} ($ports ports)"
    fi
  done

  # Flat under the model's own constraints, and the abstract and the model in an empty top
  log=nominal_$corner session flat VIEWS_ODB="$odb" VIEWS_DIR="$views" VIEWS_CORNER=$corner VIEWS_SDC="$model_sdc" \
    VIEWS_TABLE="$work/nominal_$corner.txt" VIEWS_NOMINAL=1 VIEWS_LEF=$lef
  status=$?
  relay "$work/nominal_$corner.log" $status
  [ $status -eq 0 ] || continue
  log=top_$corner session top VIEWS_DIR="$views" VIEWS_CORNER=$corner VIEWS_LIB="${!model_variable:-}" \
    VIEWS_EARLY_LIB="${!early_variable:-}" VIEWS_SDC="$model_sdc" VIEWS_FLAT="$work/nominal_$corner.txt" VIEWS_WORK="$work"
  relay "$work/top_$corner.log" $?
done
finish
