#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
root=$(pwd)
scratch=$root/build/own_checks/scan_bad
chip=$root/build/vtx_chip/results/ihp-sg13g2/vtx_chip/base/6_final.v
stitch=$root/build/vtx_chip/logs/ihp-sg13g2/vtx_chip/base/3_3_place_gp.log
while [ $# -gt 0 ]; do
  case "$1" in
    --work) scratch=$2 ;;
    --chip) chip=$2 ;;
    --stitch) stitch=$2 ;;
    *) break ;;
  esac
  shift 2
done
results=$root/build/vtx_lane/results/ihp-sg13g2/vtx_lane/base
netlist=${1:-$results/6_final.v}
database=${2:-$(dirname "$netlist")/6_final.odb}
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

# A case passes when the flush gives the expected status (- for any) and every line.
expect() {
  name=$1
  status_wanted=$2
  shift 2
  if [[ $name == chip_* ]]; then
    tests/scan/flush.sh chip --netlist "$scratch/$name.v" --netlist "$netlist" --database "$database" \
      --stitch "$stitch" --work "$scratch/$name" > "$scratch/$name.log" 2>&1
  else
    tests/scan/flush.sh lane --netlist "$scratch/$name.v" --database "$database" \
      --work "$scratch/$name" > "$scratch/$name.log" 2>&1
  fi
  status=$?
  missing=""
  for line in "$@"; do
    grep -Eq "$line" "$scratch/$name.log" || missing="$missing '$line'"
  done
  if [ "$status_wanted" != - ] && [ $status -ne "$status_wanted" ]; then
    failed=$((failed + 1))
    echo "FAIL $name: exit $status, expected $status_wanted (see $scratch/$name.log)"
  elif [ -n "$missing" ]; then
    failed=$((failed + 1))
    echo "FAIL $name: exit $status, no line matching$missing (see $scratch/$name.log)"
  else
    passed=$((passed + 1))
    echo "PASS $name: exit $status, $(grep -E "$1" "$scratch/$name.log" | head -1)"
  fi
}

expect clean 0 '^4 passed, 0 failed$'
expect tied 1 '^FAIL chain [0-9].*did not arrive'
# The bypassed flop leaves its chain one flop shorter than the clean netlist's count of it.
bypass_lines=$(sed -n 's/^PASS chain \([0-9]*\) .*: \([0-9]*\) flops as expected.*/\1 \2/p' "$scratch/clean.log" |
  while read -r chain count; do printf '|^FAIL chain %s .*: %s flops, expected %s$' "$chain" $((count - 1)) "$count"; done)
if [ -z "$bypass_lines" ]; then
  failed=$((failed + 1))
  echo "FAIL bypass: the clean run gave no chain counts (see $scratch/clean.log)"
else
  expect bypass 1 "${bypass_lines#|}"
fi

# CHIP COPIES
# The first chain of the stitch report loses its scan input. The last one's tap swaps
# inputs with the first spare tap, so a stitched chain ends on a tie and a spare pin
# carries data.
cp "$chip" "$scratch/chip_clean.v" || exit 1
tclsh tests/scan/chip_chains.tcl "$scratch/chip_clean.v" "$stitch" 27 > "$scratch/chip_chains.txt" || exit 1
first=$(awk '$2 == "stitched" {print $1; exit}' "$scratch/chip_chains.txt")
last=$(awk '$2 == "stitched" {chain = $1} END {print chain}' "$scratch/chip_chains.txt")
spare=$(awk '$2 == "spare" {print $1; exit}' "$scratch/chip_chains.txt")
start=$(sed -n "s/.*FLW-0917] scan chain $first on [^ ]*: [0-9]* flops, from \([^ ]*\) to .*/\1/p" "$stitch")
if [ -z "$first" ] || [ -z "$spare" ] || [ "$first" = "$last" ] || [ -z "$start" ]; then
  failed=$((failed + 1))
  echo "FAIL chip: two stitched chains and a spare are needed, see $scratch/chip_chains.txt"
else
  tclsh tests/scan/edit_netlist.tcl "$scratch/chip_clean.v" "$scratch/chip_swapped.v" \
    swap "u_core.u_scan_tap$last.u_tap" "u_core.u_scan_tap$spare.u_tap" A > "$scratch/chip_broken.edit" || exit 1
  tclsh tests/scan/edit_netlist.tcl "$scratch/chip_swapped.v" "$scratch/chip_broken.v" \
    tie "$start" SCD "1'b0" >> "$scratch/chip_broken.edit" || exit 1

  # The clean chip may fail on chains of its own, so its status is left open.
  expect chip_clean - "^PASS chain $first " "^PASS chain $last " "^SPARE chain $spare "
  expect chip_broken 1 "^FAIL chain $first .*did not arrive" "^FAIL chain $last .*tap$last.u_tap is tied although" \
    "^FAIL chain $spare .*tap$spare.u_tap is driven although"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
