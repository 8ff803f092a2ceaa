#!/bin/bash
# The project's own checks on the sign-off runs and final databases: of the frozen chip and its
# lane (no argument), of the late change's chip ("eco"), of the metal-only chip ("metal"), or each
# check fed a broken input, which it must reject ("bad"). Every step runs, and the script fails if
# any step failed.
set -u
cd "$(dirname "$0")/.."
chip_signoff=${CHIP_SIGNOFF:-build/signoff/vtx_chip}
lane_signoff=${LANE_SIGNOFF:-build/signoff/vtx_lane}
eco_signoff=${ECO_SIGNOFF:-build/signoff/vtx_chip_eco}
metal_signoff=${METAL_SIGNOFF:-build/signoff/vtx_chip_metal}
chip=build/vtx_chip/results/ihp-sg13g2/vtx_chip/base
eco=build/vtx_chip_eco/results/ihp-sg13g2/vtx_chip/base
eco_logs=build/vtx_chip_eco/logs/ihp-sg13g2/vtx_chip/base
metal=build/vtx_chip_metal/results/ihp-sg13g2/vtx_chip/metal
metal_logs=build/vtx_chip_metal/logs/ihp-sg13g2/vtx_chip/metal
lane=build/vtx_lane/results/ihp-sg13g2/vtx_lane/base
lef=$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

if [ "${1:-}" = eco ]; then
  # The lane is the frozen chip's, so its own steps are not repeated.
  steps=(
    "tests/timing/run.sh $eco_signoff $lane_signoff build/tests/timing_eco"
    "tests/power/ir_sum.py --chip $eco_signoff --lane $lane_signoff"
    "tests/power/current_density.py $eco_signoff --lef $lef"
    "tests/pads/check_pad_list.py --odb $eco/6_final.odb"
    "env DATABASE=$eco/6_final.odb openroad -exit -no_init tests/routing/wire_layers.tcl"
    "tests/scan/flush.sh chip --netlist $eco/6_final.v --netlist $lane/6_final.v --database $lane/6_final.odb --stitch $eco_logs/3_3_place_gp.log --work build/own_checks/scan_chip_eco"
    "tests/xstate/run.sh chip --netlist $eco/6_final.v --netlist $lane/6_final.v --work build/own_checks/xstate_chip_eco"
    "tests/drc/recommended.py $eco/6_final_filled.gds --top vtx_chip --work build/own_checks/drc_chip_eco"
  )
elif [ "${1:-}" = metal ]; then
  # The metal-only chip, with the chain that holds its used spare flops
  steps=(
    "tests/timing/run.sh $metal_signoff $lane_signoff build/tests/timing_metal"
    "tests/power/ir_sum.py --chip $metal_signoff --lane $lane_signoff"
    "tests/power/current_density.py $metal_signoff --lef $lef"
    "tests/pads/check_pad_list.py --odb $metal/6_final.odb"
    "env DATABASE=$metal/6_final.odb openroad -exit -no_init tests/routing/wire_layers.tcl"
    "tests/scan/flush.sh chip --netlist $metal/6_final.v --netlist $lane/6_final.v --database $lane/6_final.odb --stitch $metal_logs/3_3_place_gp.log --work build/own_checks/scan_chip_metal"
    "tests/xstate/run.sh chip --netlist $metal/6_final.v --netlist $lane/6_final.v --work build/own_checks/xstate_chip_metal"
    "tests/drc/recommended.py $metal/6_final_filled.gds --top vtx_chip --work build/own_checks/drc_chip_metal"
  )
elif [ "${1:-}" = bad ]; then
  steps=(
    "tests/timing/run_bad_inputs.sh $chip_signoff $lane_signoff build/tests/timing_bad"
    "tests/power/run_bad_inputs.sh $chip_signoff $lane_signoff build/tests/power"
    "tests/pads/run_bad_inputs.sh $chip/6_final.odb build/tests/pads"
    "tests/routing/run_bad_inputs.sh $chip/6_final.odb"
    "env DATABASE=$chip/6_final.odb openroad -exit -no_init tests/eco/special_wiring_bad.tcl"
    "tests/scan/bad.sh"
    "tests/xstate/bad.sh"
    "tests/flow/run_bad_inputs.sh"
    "tests/drc/run_bad_inputs.sh build/tests/drc --chip $chip/6_final_filled.gds"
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
    "tests/drc/recommended.py $lane/6_final.gds --top vtx_lane --work build/own_checks/drc_lane"
    "tests/drc/recommended.py $chip/6_final_filled.gds --top vtx_chip --work build/own_checks/drc_chip"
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
