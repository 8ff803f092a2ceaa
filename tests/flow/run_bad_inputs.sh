#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
root=$(pwd)
results=${LANE_RESULTS:-$root/build/vtx_lane/results/ihp-sg13g2/vtx_lane/base}
logs=${LANE_LOGS:-$root/build/vtx_lane/logs/ihp-sg13g2/vtx_lane/base}
scratch=$root/build/checks/bad
passed=0
failed=0

# CLEAN COPIES
rm -rf "$scratch"
mkdir -p "$scratch/logs"
cp "$results/3_place.odb" "$scratch/placed.odb" || exit 1
cp "$results/3_3_place_gp.odb" "$scratch/global.odb" || exit 1
cp "$logs"/*.log "$scratch/logs/" || exit 1

LEVEL=vtx_lane DATABASE=$scratch/placed.odb \
  openroad -exit -no_init flow/check_floorplan.tcl > "$scratch/check_floorplan.log" 2>&1
LEVEL=vtx_lane DATABASE=$scratch/global.odb LOGS=$scratch/logs \
  openroad -exit -no_init flow/check_flow.tcl > "$scratch/check_flow.log" 2>&1

build() {
  CASE=$1 INPUT=$scratch/$2.odb OUTPUT=$scratch/$1.odb \
    openroad -exit -no_init tests/flow/bad_input.tcl > "$scratch/$1.build.log" 2>&1
}

# A case passes when the check exits 1 with the expected line, which the clean copy doesn't give.
expect() {
  name=$1
  check=$2
  line=$3
  shift 3
  env LEVEL=vtx_lane "$@" openroad -exit -no_init "flow/$check.tcl" > "$scratch/$name.log" 2>&1
  status=$?
  if [ $status -eq 1 ] && grep -Eq "$line" "$scratch/$name.log" && ! grep -Eq "$line" "$scratch/$check.log"; then
    passed=$((passed + 1))
    echo "PASS $name: $(grep -E "$line" "$scratch/$name.log" | head -1 | cut -c1-150)"
  else
    failed=$((failed + 1))
    echo "FAIL $name: exit $status, no new line matching '$line' (see $scratch/$name.log)"
  fi
}

# FLOORPLAN CHECK
for name in pin_south core_shrunk supply_layer chain_cut plain_flop sync_end spare_moved spare_open; do
  build $name placed
done
expect pin_south check_floorplan '^FAIL pins south' DATABASE=$scratch/pin_south.odb
expect core_shrunk check_floorplan '^FAIL utilization' DATABASE=$scratch/core_shrunk.odb
expect supply_layer check_floorplan '^FAIL supply pin VDD' DATABASE=$scratch/supply_layer.odb
expect chain_cut check_floorplan '^FAIL scan chain [0-9]: chain stops' DATABASE=$scratch/chain_cut.odb
expect plain_flop check_floorplan '^FAIL scan flops' DATABASE=$scratch/plain_flop.odb
expect sync_end check_floorplan '^FAIL scan chain 0:.*synchronizer first stage' DATABASE=$scratch/sync_end.odb
expect spare_moved check_floorplan '^FAIL spare group framer:.*from the group' DATABASE=$scratch/spare_moved.odb
expect spare_open check_floorplan '^FAIL spare group crc:.*is open' DATABASE=$scratch/spare_open.odb

sed 's/^\(export MAX_ROUTING_LAYER *=\).*/\1 TopMetal1/' flow/vtx_lane/config.mk > "$scratch/layer.mk"
expect layer_setting check_floorplan '^FAIL routing layers' DATABASE=$scratch/placed.odb CONFIG=$scratch/layer.mk
grep -v SCAN_MAX_LENGTH flow/vtx_lane/config.mk > "$scratch/unset.mk"
expect missing_setting check_floorplan '^FAIL scan settings:.*not set' DATABASE=$scratch/placed.odb CONFIG=$scratch/unset.mk
echo "not a database" > "$scratch/garbage.odb"
expect unreadable_database check_floorplan '^FAIL database: cannot read' DATABASE=$scratch/garbage.odb
expect missing_database check_floorplan '^FAIL database:.*does not exist' DATABASE=$scratch/missing.odb

# FLOW CHECK
cp constraints/vtx_lane_func.sdc "$scratch/nomatch.sdc"
echo 'set_false_path -from [get_ports nomatch]' >> "$scratch/nomatch.sdc"
sed 's/ sent / /' constraints/vtx_lane_func.sdc > "$scratch/open.sdc"
shift_sdc=$root/constraints/vtx_lane_shift.sdc
expect sdc_nomatch check_flow '^FAIL sdc func' DATABASE=$scratch/global.odb LOGS=$scratch/logs \
  MODES="func $scratch/nomatch.sdc shift $shift_sdc"
expect endpoint_open check_flow '^FAIL endpoints func:.* sent' DATABASE=$scratch/global.odb LOGS=$scratch/logs \
  MODES="func $scratch/open.sdc shift $shift_sdc"

mkdir -p "$scratch/bad_logs"
cp "$scratch"/logs/*.log "$scratch/bad_logs/"
SDC=$scratch/nomatch.sdc build sdc_log global
cp "$scratch/sdc_log.build.log" "$scratch/bad_logs/"
expect log_nomatch check_flow '^FAIL flow logs' DATABASE=$scratch/global.odb LOGS=$scratch/bad_logs

build macro_illegal global
expect macro_illegal check_flow '^FAIL macros' DATABASE=$scratch/macro_illegal.odb LOGS=$scratch/logs
build supply_open global
expect supply_open check_flow '^FAIL supply connections: 1 of' DATABASE=$scratch/supply_open.odb LOGS=$scratch/logs

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
