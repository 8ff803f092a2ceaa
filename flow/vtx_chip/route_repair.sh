#!/bin/sh
# usage: flow/vtx_chip/route_repair.sh WORK_HOME, from the project's root after do-5_2_route
set -eu

root=$(pwd)
work=$(cd "$1" && pwd)
results=$work/results/ihp-sg13g2/vtx_chip/base
stamp=$results/5_2_route.repaired

# A routed database that this script did not write comes from a new detailed route, and is kept
# as the input of every later repair.
if [ ! -f "$stamp" ] || [ "$(sha256sum < "$results/5_2_route.odb")" != "$(sed -n 1p "$stamp")" ]; then
  cp "$results/5_2_route.odb" "$results/5_2_route_unrepaired.odb"
fi

inputs=$(cat "$results/5_2_route_unrepaired.odb" "$results/5_1_grt.sdc" "$results/4_shift.sdc" \
  "$root/flow/vtx_chip/config.mk" "$root/flow/vtx_chip/route_repair.tcl" \
  "$root/flow/vtx_chip/route_extract.tcl" | sha256sum)
if [ -f "$stamp" ] && [ "$(sed -n 2p "$stamp")" = "$inputs" ]; then
  echo "vtx_chip route repair: inputs unchanged, kept"
  exit 0
fi

# Shift hold is repaired first, without routing. The functional round then repairs, routes every
# net again and closes on fresh extractions, and the last round only judges shift mode again.
# The rounds work on a copy, so a stopped repair leaves the routed database as it was.
cp "$results/5_2_route_unrepaired.odb" "$results/5_2_route_repair.odb"
rm -f "$stamp"
for mode in shift func check; do
  ROUTE_REPAIR_MODE=$mode make --no-print-directory -C "$FLOW_HOME" \
    DESIGN_CONFIG="$root/flow/vtx_chip/config.mk" \
    WORK_HOME="$work" \
    run RUN_SCRIPT="$root/flow/vtx_chip/route_repair.tcl" RUN_LOG_NAME_STEM="5_2_route_repair_$mode"
done
cp "$results/5_2_route_repair.odb" "$results/5_2_route.odb"
printf '%s\n%s\n' "$(sha256sum < "$results/5_2_route.odb")" "$inputs" > "$stamp"
