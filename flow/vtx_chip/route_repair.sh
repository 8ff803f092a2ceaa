#!/bin/sh
# usage: flow/vtx_chip/route_repair.sh WORK_HOME, from the project's root after do-5_2_route
set -eu

root=$(pwd)
work=$(cd "$1" && pwd)
results=$work/results/ihp-sg13g2/vtx_chip/base
flow=$root/flow/vtx_chip
repair_stamp=$results/5_2_route_repaired.stamp
stamp=$results/5_2_route.repaired
written=$results/5_2_route.written

rounds() {
  for mode in "$@"; do
    script=route_repair.tcl
    [ "$mode" = eco ] && script=route_eco.tcl
    stem=5_2_route_repair_$mode
    [ "$mode" = pass ] && stem=${stem}_$ROUTE_REPAIR_PASS
    ROUTE_REPAIR_MODE=$mode make --no-print-directory -C "$FLOW_HOME" \
      DESIGN_CONFIG="$flow/config.mk" \
      WORK_HOME="$work" \
      run RUN_SCRIPT="$flow/$script" RUN_LOG_NAME_STEM="$stem"
  done
}

# A routed database that this script did not write comes from a new detailed route, and is kept
# as the input of every later repair. The hash of the database that it wrote stays until it
# writes another, so a stopped repair does not make its last output the new input.
if [ ! -f "$written" ] || [ "$(sha256sum < "$results/5_2_route.odb")" != "$(cat "$written")" ]; then
  cp "$results/5_2_route.odb" "$results/5_2_route_unrepaired.odb"
fi
settings=$(cat "$results/5_1_grt.sdc" "$results/4_shift.sdc" "$flow/config.mk" \
  "$flow/route_common.tcl" "$flow/route_extract.tcl" | sha256sum)

# REPAIR
# Shift hold is repaired first, without routing. The functional round then repairs and routes
# every net again, and up to three closure passes, each in a session of its own, repair on a
# fresh extraction and route the nets that they change, until one changes nothing. The rounds
# work on a copy, so a stopped repair leaves the routed database as it was.
inputs=$(printf '%s\n' "$settings" "$(sha256sum < "$results/5_2_route_unrepaired.odb")" \
  "$(sha256sum < "$flow/route_repair.tcl")" | sha256sum)
if [ -f "$repair_stamp" ] && [ -f "$results/5_2_route_repaired.odb" ] &&
   [ "$(cat "$repair_stamp")" = "$inputs" ]; then
  echo "vtx_chip route repair: inputs unchanged, kept"
else
  rm -f "$repair_stamp" "$stamp"
  cp "$results/5_2_route_unrepaired.odb" "$results/5_2_route_repair.odb"
  rounds shift func
  for ROUTE_REPAIR_PASS in 1 2 3; do
    export ROUTE_REPAIR_PASS
    rounds pass
    [ "$(cat "$results/5_2_route_repair_pass.status")" = 0 ] && break
  done
  cp "$results/5_2_route_repair.odb" "$results/5_2_route_repaired.odb"
  printf '%s\n' "$inputs" > "$repair_stamp"
fi

# ECO AND CHECK
# The ECO mends the paths that still miss setup on the extracted routed database, and the last
# round judges shift mode again.
inputs=$(printf '%s\n' "$settings" "$(sha256sum < "$results/5_2_route_repaired.odb")" \
  "$(cat "$flow/route_repair.tcl" "$flow/route_eco.tcl" | sha256sum)" | sha256sum)
if [ -f "$stamp" ] && [ "$(sed -n 2p "$stamp")" = "$inputs" ]; then
  echo "vtx_chip route ECO: inputs unchanged, kept"
  exit 0
fi
rm -f "$stamp"
cp "$results/5_2_route_repaired.odb" "$results/5_2_route_repair.odb"
rounds eco check
cp "$results/5_2_route_repair.odb" "$results/5_2_route.odb"
sha256sum < "$results/5_2_route.odb" > "$written"
printf '%s\n%s\n' "$(cat "$written")" "$inputs" > "$stamp"
