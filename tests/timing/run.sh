#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
export CHIP_RUN=${1:-build/signoff/vtx_chip}
export LANE_RUN=${2:-build/signoff/vtx_lane}
out=${3:-build/tests/timing}
mkdir -p "$out"

# FLAT SESSIONS
# One corner a session, four sessions at a time.
pids=()
for mode in func shift; do
  for corner in slow fast; do
    MODE=$mode CORNER=$corner REPORTS=$out/${mode}_$corner \
      sta -no_init -exit tests/timing/flat_timing.tcl > "$out/${mode}_$corner.log" 2>&1 &
    pids+=($!)
  done
done
REPORTS=$out/clocks sta -no_init -exit tests/timing/clock_insertion.tcl > "$out/clocks.log" 2>&1
status=$?
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done

# RESULTS
# A session that stopped early leaves no verdict on its last line.
for run in func_slow func_fast shift_slow shift_fast clocks; do
  if [ ! -s "$out/$run/summary.txt" ]; then
    echo "$run no summary FAIL (see $out/$run.log)"
    status=1
  else
    grep -v ' REPORTED$' "$out/$run/summary.txt"
  fi
done
grep ' REPORTED$' "$out/clocks/summary.txt" 2>/dev/null
if [ $status -eq 0 ] && ! grep -q ' FAIL$' "$out"/*/summary.txt; then
  echo "PASS flat timing and clock insertion"
  exit 0
fi
echo "FAIL flat timing or clock insertion"
exit 1
