#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
chip=${1:-build/signoff/vtx_chip}
lane=${2:-build/signoff/vtx_lane}
scratch=${3:-build/tests/power}
lef=$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
passed=0
failed=0

# A case passes when the script exits as expected and prints the expected line.
expect() {
  name=$1
  status_wanted=$2
  line=$3
  shift 3
  "$@" > "$scratch/$name.log" 2>&1
  status=$?
  if [ $status -eq $status_wanted ] && grep -Eq "$line" "$scratch/$name.log"; then
    passed=$((passed + 1))
    echo "PASS $name: exit $status, $(grep -E "$line" "$scratch/$name.log" | head -1 | cut -c1-140)"
  else
    failed=$((failed + 1))
    echo "FAIL $name: exit $status, no line matching '$line' (see $scratch/$name.log)"
  fi
}

# Copies the parts of a sign-off run that the scripts read.
copy_run() {
  mkdir -p "$2/ir" "$2/layout"
  cp "$1/report.json" "$2/"
  cp "$1"/ir/*.tcl "$1"/ir/*.csv "$2/ir/"
  ln -s "$(realpath "$1/layout/final.v")" "$2/layout/final.v"
}

rm -rf "$scratch"
mkdir -p "$scratch"

# BROKEN CHIP RUNS
for name in over unparsed no_lane unpowered; do
  copy_run "$chip" "$scratch/chip_$name"
done
# Every VDD pin of lane 0 sits 40 mV lower, which alone passes the 3% limit.
awk -F, -v OFS=, 'NR > 1 && $1 == "u_core.u_lane0" { $6 = sprintf("%.6f", $6 - 0.040) } { print }' \
  "$chip/ir/VDD.voltage.csv" > "$scratch/chip_over/ir/VDD.voltage.csv"
echo 'u_core.u_lane1,VDD,TopMetal1,100.0,200.0,n/a' >> "$scratch/chip_unparsed/ir/VDD.voltage.csv"
grep -v '^u_core.u_lane2,' "$chip/ir/VSS.voltage.csv" > "$scratch/chip_no_lane/ir/VSS.voltage.csv"
sed -i -E 's/"u_core.u_lane3" "[^"]*"/"u_core.u_lane3" "0.0"/' "$scratch/chip_unpowered/ir/VSS.tcl"

# IR SUM
expect sum_clean 0 '^PASS every rail' tests/power/ir_sum.py --chip "$chip" --lane "$lane"
expect sum_over 1 '^FAIL VDD: .* is over the limit of 3.0 %' \
  tests/power/ir_sum.py --chip "$scratch/chip_over" --lane "$lane"
expect sum_unparsed 1 '^FAIL .*VDD.voltage.csv:[0-9]+: unparsed line' \
  tests/power/ir_sum.py --chip "$scratch/chip_unparsed" --lane "$lane"
expect sum_no_lane 1 '^FAIL VSS: the chip.s ir run gives no voltage at u_core.u_lane2' \
  tests/power/ir_sum.py --chip "$scratch/chip_no_lane" --lane "$lane"
expect sum_unpowered 1 '^FAIL VSS: the chip.s ir run gives no power to u_core.u_lane3' \
  tests/power/ir_sum.py --chip "$scratch/chip_unpowered" --lane "$lane"
expect sum_no_run 1 '^FAIL .*report.json cannot be read' \
  tests/power/ir_sum.py --chip "$scratch/absent" --lane "$lane"

# BROKEN LANE RUNS
# The cases share one dump of the lane's supply shapes.
for name in over via_over unmatched unparsed no_via no_file; do
  copy_run "$lane" "$scratch/lane_$name"
done
odb=$(sed -n 's/^set ::so::odb "\(.*\)"$/\1/p' "$lane/ir/VDD.tcl")
SHAPES_ODB=$odb SHAPES_NETS="VDD VSS" SHAPES_OUT=$scratch/lane_shapes.tsv \
  openroad -exit -no_init -threads 1 tests/power/supply_shapes.tcl > "$scratch/lane_shapes.log" 2>&1
current=$lane/ir/VDD.current.csv
# The first Metal1 segment along a rail carries 2 mA, twice the limit of a 0.44 um rail.
row=$(awk -F, 'NR > 1 && $1 == "Metal1" && $4 == "Metal1" && $3 == $6 && $2 != $5 { print NR; exit }' "$current")
awk -F, -v OFS=, -v row=$row 'NR == row { $7 = "2.000e-03" } { print }' "$current" > "$scratch/lane_over/ir/VDD.current.csv"
# The first Via1 stack carries 0.5 mA.
row=$(awk -F, 'NR > 1 && $1 == "Metal1" && $4 == "Metal2" { print NR; exit }' "$current")
awk -F, -v OFS=, -v row=$row 'NR == row { $7 = "5.000e-04" } { print }' "$current" > "$scratch/lane_via_over/ir/VDD.current.csv"
# A rail segment moved off the die, and a via moved off the grid
awk -F, -v OFS=, 'NR == 2 { $3 = $6 = 900.0 } { print }' "$current" > "$scratch/lane_unmatched/ir/VDD.current.csv"
awk -F, -v OFS=, -v row=$row 'NR == row { $2 = $5 = 900.0 } { print }' "$current" > "$scratch/lane_no_via/ir/VDD.current.csv"
echo 'Metal1,1.0000,0.2200,Metal1,unknown' >> "$scratch/lane_unparsed/ir/VDD.current.csv"
rm "$scratch/lane_no_file/ir/VSS.current.csv"
sed '/^LAYER Via1/,/^END Via1/{/DCCURRENTDENSITY/d}' "$lef" > "$scratch/no_limit.lef"

# CURRENT DENSITY
density() {
  tests/power/current_density.py "$1" --lef "${2:-$lef}" --shapes "$scratch/lane_shapes.tsv"
}
expect density_clean_chip 0 '^PASS worst' tests/power/current_density.py "$chip" --lef "$lef"
expect density_clean_lane 0 '^PASS worst' tests/power/current_density.py "$lane" --lef "$lef"
expect density_over 1 '^FAIL VDD Metal1: 1 segments over the limit, worst 4.545 times it' density "$scratch/lane_over"
expect density_via_over 1 '^FAIL VDD Via1: 1 segments over the limit' density "$scratch/lane_via_over"
expect density_unmatched 1 '^FAIL .*no Metal1 shape of VDD holds the segment' density "$scratch/lane_unmatched"
expect density_no_via 1 '^FAIL .*no Metal1-Metal2 via of VDD' density "$scratch/lane_no_via"
expect density_unparsed 1 '^FAIL .*unparsed line' density "$scratch/lane_unparsed"
expect density_no_file 1 '^FAIL .*VSS.current.csv cannot be read' density "$scratch/lane_no_file"
expect density_no_limit 1 '^FAIL .*layer Via1 has no usable DCCURRENTDENSITY' density "$lane" "$scratch/no_limit.lef"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
