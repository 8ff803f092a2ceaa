#!/bin/bash
# The recommended-rule check fed layouts that break TM2.bR (a narrow line beside a wide one,
# and two wide lines), a clean one and no layout at all. It must fail the broken ones and the
# missing one, naming the rule, and pass the clean one. With --chip GDS, the chip with its
# core ring's lower loops 2 um apart must fail as well.
#   tests/drc/run_bad_inputs.sh WORK [--chip GDS]
set -u
cd "$(dirname "$0")/../.."
work=${1:-build/tests/drc}
chip=
if [ "${2:-}" = --chip ]; then
  chip=${3:?--chip needs a GDS}
  [ -f "$chip" ] || { echo "drc bad inputs: FAIL: no chip GDS at $chip"; exit 1; }
fi
rm -rf "$work"
mkdir -p "$work"
"$PYTHON_EXE" tests/drc/bad_gds.py "$work" ${chip:+--chip "$chip"} ||
  { echo "drc bad inputs: FAIL: the test layouts were not written"; exit 1; }
cases=0
failed=0
expect() {
  local case=$1 want=$2 pattern=$3
  shift 3
  cases=$((cases + 1))
  "$@" > "$work/$case.out" 2>&1
  local status=$?
  if [ "$want" = fail ] && [ $status -ne 0 ] && grep -q -- "$pattern" "$work/$case.out"; then
    echo "drc bad inputs: $case: rejected as it should be ($pattern)"
  elif [ "$want" = pass ] && [ $status -eq 0 ] && grep -q -- "$pattern" "$work/$case.out"; then
    echo "drc bad inputs: $case: passed as it should"
  else
    echo "drc bad inputs: $case: FAIL: exit $status, wanted $want with '$pattern'; see $work/$case.out"
    failed=$((failed + 1))
  fi
}
check() { tests/drc/recommended.py "$work/$1.gds" --top "$2" --work "$work/run_$1"; }
expect bad fail "TM2.bR, kit's deck: 1 markers" check bad drc_case
expect bad_wide fail "TM2.bR as stated, wide pairs included: 1 markers" check bad_wide drc_case
expect good pass "recommended: PASS" check good drc_case
expect missing fail "no GDS at" check none drc_case
if [ -n "$chip" ]; then
  expect ring_gap fail "TM2.bR as stated, wide pairs included: 1 markers" check ring_gap vtx_chip
else
  echo "drc bad inputs: the chip's ring case needs --chip GDS and was not run"
fi
[ $failed -eq 0 ] && echo "drc bad inputs: $cases of $cases cases as expected"
[ $failed -eq 0 ]
