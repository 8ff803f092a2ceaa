#!/bin/bash
# The recommended-rule check fed a layout that breaks TM2.bR, a clean one and no layout at
# all. It must fail the first and the last, naming the rule, and pass the clean one.
#   tests/drc/run_bad_inputs.sh WORK
set -u
cd "$(dirname "$0")/../.."
work=${1:-build/tests/drc}
rm -rf "$work"
mkdir -p "$work"
"$PYTHON_EXE" tests/drc/bad_gds.py "$work" || { echo "drc bad inputs: FAIL: the test layouts were not written"; exit 1; }
failed=0
expect() {
  local case=$1 want=$2 pattern=$3
  shift 3
  "$@" > "$work/$case.out" 2>&1
  local status=$?
  if [ "$want" = fail ] && [ $status -ne 0 ] && grep -q -- "$pattern" "$work/$case.out"; then
    echo "drc bad inputs: $case: rejected as it should be ($pattern)"
  elif [ "$want" = pass ] && [ $status -eq 0 ] && grep -q -- "$pattern" "$work/$case.out"; then
    echo "drc bad inputs: $case: passed as it should"
  else
    echo "drc bad inputs: $case: FAIL: exit $status, wanted $want; see $work/$case.out"
    failed=$((failed + 1))
  fi
}
expect bad fail "TM2.bR: 1 markers" tests/drc/recommended.py "$work/bad.gds" --top drc_case --work "$work/run_bad"
expect good pass "recommended: PASS" tests/drc/recommended.py "$work/good.gds" --top drc_case --work "$work/run_good"
expect missing fail "no GDS at" tests/drc/recommended.py "$work/none.gds" --top drc_case --work "$work/run_missing"
[ $failed -eq 0 ] && echo "drc bad inputs: 3 of 3 cases as expected"
[ $failed -eq 0 ]
