#!/bin/sh
# The layer check must pass on the final database and fail on a copy with one wire on TopMetal1.
set -u
cd "$(dirname "$0")/../.."
database=${1:-build/vtx_chip/results/ihp-sg13g2/vtx_chip/base/6_final.odb}
scratch=build/own_checks/routing_bad
rm -rf "$scratch"
mkdir -p "$scratch"

DATABASE=$database openroad -exit -no_init tests/routing/wire_layers.tcl > "$scratch/clean.log" 2>&1
clean=$?
DATABASE=$database OUTPUT=$scratch/bad.odb openroad -exit -no_init tests/routing/bad_wire.tcl > "$scratch/build.log" 2>&1 || {
  echo "FAIL build: see $scratch/build.log"
  exit 1
}
DATABASE=$scratch/bad.odb openroad -exit -no_init tests/routing/wire_layers.tcl > "$scratch/bad.log" 2>&1
bad=$?

if [ $clean -eq 0 ] && [ $bad -ne 0 ] && grep -q "^FAIL layers" "$scratch/bad.log"; then
  echo "PASS routing layers: clean database passes, one TopMetal1 wire fails"
  exit 0
fi
echo "FAIL routing layers: clean exit $clean, bad exit $bad (see $scratch)"
exit 1
