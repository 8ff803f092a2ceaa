#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
root=$(pwd)
netlist=${1:-$root/build/vtx_lane/results/ihp-sg13g2/vtx_lane/base/6_final.v}
scratch=$root/build/own_checks/xstate_bad
passed=0
failed=0

# BROKEN COPY
# The rd_bank register holds its value between frames, so without its reset
# it stays unknown.
rm -rf "$scratch"
mkdir -p "$scratch"
cp "$netlist" "$scratch/clean.v" || exit 1
tclsh tests/scan/edit_netlist.tcl "$scratch/clean.v" "$scratch/no_reset.v" \
  tie 'u_framer/rd_bank\[0\]$*' RESET_B "1'b1" > "$scratch/no_reset.edit" || exit 1

# A case passes when the check gives the expected result and line.
expect() {
  name=$1
  status_wanted=$2
  line=$3
  tests/xstate/run.sh lane --netlist "$scratch/$name.v" --work "$scratch/$name" > "$scratch/$name.log" 2>&1
  status=$?
  if [ $status -eq $status_wanted ] && grep -Eq "$line" "$scratch/$name.log"; then
    passed=$((passed + 1))
    echo "PASS $name: exit $status, $(grep -E "$line" "$scratch/$name.log" | head -1)"
  else
    failed=$((failed + 1))
    echo "FAIL $name: exit $status, no line matching '$line' (see $scratch/$name.log)"
  fi
}

expect clean 0 '^9 passed, 0 failed$'
expect no_reset 1 '^FAIL rd_bank: unknown'
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
