#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
root=$(pwd)
results=$root/build/vtx_lane/results/ihp-sg13g2/vtx_lane/base
netlist=${1:-$results/6_final.v}
database=${2:-$(dirname "$netlist")/6_final.odb}
scratch=$root/build/own_checks/scan_bad
passed=0
failed=0

# BROKEN COPIES
rm -rf "$scratch"
mkdir -p "$scratch"
cp "$netlist" "$scratch/clean.v" || exit 1
tclsh tests/scan/edit_netlist.tcl "$scratch/clean.v" "$scratch/tied.v" \
  tie 'u_framer/header\[100\]$*' SCD "1'b0" > "$scratch/tied.edit" || exit 1
tclsh tests/scan/edit_netlist.tcl "$scratch/clean.v" "$scratch/bypass.v" \
  bypass > "$scratch/bypass.edit" || exit 1

# A case passes when the flush gives the expected result and line.
expect() {
  name=$1
  status_wanted=$2
  line=$3
  tests/scan/flush.sh lane --netlist "$scratch/$name.v" --database "$database" \
    --work "$scratch/$name" > "$scratch/$name.log" 2>&1
  status=$?
  if [ $status -eq $status_wanted ] && grep -Eq "$line" "$scratch/$name.log"; then
    passed=$((passed + 1))
    echo "PASS $name: exit $status, $(grep -E "$line" "$scratch/$name.log" | head -1)"
  else
    failed=$((failed + 1))
    echo "FAIL $name: exit $status, no line matching '$line' (see $scratch/$name.log)"
  fi
}

expect clean 0 '^4 passed, 0 failed$'
expect tied 1 '^FAIL chain [0-9].*did not arrive'
expect bypass 1 '^FAIL chain [0-9].*: 322 flops, expected 323$'
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
