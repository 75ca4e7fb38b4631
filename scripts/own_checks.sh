#!/bin/bash
# Project checks on the final layout

set -u
cd "$(dirname "$0")/.."

build=${1:-build/fsync}
signoff_run=${2:-build/signoff/full}
work=${3:-build/signoff/own}

# Pick the part to run
# "layout" runs the checks that need only the layout and the hand-off views (beside the signoff run), "after"
# runs the IR map and the tap currents from the signoff run's IR files and then judges the whole summary, and
# "all" runs everything in turn.
part=${4:-all}
case $part in
  all|layout|after) ;;
  *) echo "own_checks: unknown part $part"; echo "own_checks: FAIL"; exit 2 ;;
esac
mkdir -p "$work"
summary=$work/summary.txt
[ "$part" = after ] || : > "$summary"

# Run one check, keep its log and its last line
run_check() {
  local name=$1
  shift
  echo "own_checks: running $name"
  local start=$(date +%s)
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  local verdict=PASS
  [ $status -eq 0 ] || verdict=FAIL
  local last=$(grep -E "(PASS|FAIL)" "$work/$name.log" | tail -1)
  printf "%-14s %-4s %5d s  %s\n" "$name" "$verdict" $(( $(date +%s) - start )) "$last" | tee -a "$summary"
}

if [ "$part" != after ]; then
  run_check floorplan sh scripts/check_floorplan.sh "$build/final.odb" "$build/6_pdn.odb"
  run_check scan_shift scripts/scan_shift.sh "$build/final.v" "$work/scan_shift"
  run_check reset_xcheck scripts/reset_xcheck.sh "$build/final.v" "$work/reset_xcheck"
  run_check power_ratio scripts/power_ratio.sh "$build/final.v" "$build/final.odb" "$build/handoff/fsync_typ.spef"
  run_check w_latency scripts/w_latency.sh --build "$work/w_latency"
  run_check handoff sh scripts/check_handoff.sh "$build/handoff" fsync
  run_check antenna_strict python3 scripts/antenna_strict.py "$build/final.gds" fsync --out "$work/antenna_strict"
fi
if [ "$part" = layout ]; then
  echo "own_checks: layout part done; the IR map and the verdict follow the signoff run"
  exit 0
fi
run_check ir_map "${PYTHON_EXE:-python3}" scripts/ir_map.py "$signoff_run" "$build/final.odb" --out "$work/ir_map"
run_check tap_currents python3 scripts/tap_currents.py "$signoff_run" --out "$work/tap_currents"
for name in floorplan scan_shift reset_xcheck power_ratio w_latency handoff antenna_strict ir_map tap_currents; do
  if ! grep -q "^$name " "$summary"; then
    printf "%-14s %-4s %5d s  %s\n" "$name" FAIL 0 "no result in the summary" | tee -a "$summary"
  fi
done

# Hold each failure to the open items, whose keys carry no colon for these checks
failed=0
while read -r name verdict rest; do
  [ "$verdict" = FAIL ] || continue
  if [ -f signoff/pending ] && grep -q "^$name[[:space:]]" signoff/pending; then
    echo "own_checks: $name fails and is listed in signoff/pending"
  else
    echo "own_checks: $name fails and is not listed in signoff/pending"
    failed=1
  fi
done < "$summary"
if [ $failed -ne 0 ]; then
  echo "own_checks: FAIL"
  exit 1
fi
echo "own_checks: PASS"
