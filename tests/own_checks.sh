#!/bin/bash
# The project's own checks on the sign-off runs and final databases ("bad": each fed a broken
# input, which it must reject). Every step runs, and the script fails if any step failed.
set -u
cd "$(dirname "$0")/.."
chip_signoff=${CHIP_SIGNOFF:-build/signoff/vtx_chip}
lane_signoff=${LANE_SIGNOFF:-build/signoff/vtx_lane}
chip=build/vtx_chip/results/ihp-sg13g2/vtx_chip/base
lef=$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

if [ "${1:-}" = bad ]; then
  steps=(
    "tests/timing/run_bad_inputs.sh $chip_signoff $lane_signoff build/tests/timing_bad"
    "tests/power/run_bad_inputs.sh $chip_signoff $lane_signoff build/tests/power"
    "tests/pads/run_bad_inputs.sh $chip/6_final.odb build/tests/pads"
    "tests/routing/run_bad_inputs.sh $chip/6_final.odb"
    "tests/scan/bad.sh"
    "tests/xstate/bad.sh"
  )
else
  steps=(
    "tests/timing/run.sh $chip_signoff $lane_signoff build/tests/timing"
    "tests/power/ir_sum.py --chip $chip_signoff --lane $lane_signoff"
    "tests/power/current_density.py $lane_signoff --lef $lef"
    "tests/power/current_density.py $chip_signoff --lef $lef"
    "tests/pads/check_pad_list.py --odb $chip/6_final.odb"
    "env DATABASE=$chip/6_final.odb openroad -exit -no_init tests/routing/wire_layers.tcl"
    "tests/scan/flush.sh lane"
    "tests/scan/flush.sh chip"
    "tests/xstate/run.sh lane"
    "tests/xstate/run.sh chip"
  )
fi

passed=0
failed=0
for step in "${steps[@]}"; do
  echo "== $step"
  if $step; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "== FAILED: $step"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
