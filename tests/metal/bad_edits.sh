#!/bin/sh
# Every bad edit file must stop the metal change's edit step with the message its expect line gives.
# The files name the spare cells of the stand-in base that tests/metal/spares.tcl builds.
# usage: tests/metal/bad_edits.sh [BASE FOLDER]
set -u
base=$(cd "${1:-build/vtx_chip_eco/results/ihp-sg13g2/vtx_chip/spares}" && pwd)
root=$(pwd)
log=build/vtx_chip_metal/bad_edits.log
mkdir -p build/vtx_chip_metal
failed=0
for edits in tests/metal/bad_*.edits; do
  expected=$(sed -n 's/^# expect: //p' "$edits")
  if make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/vtx_chip_metal/config.mk" \
      FLOW_VARIANT=metal_bad run RUN_SCRIPT="$root/flow/vtx_chip_metal/edit.tcl" RUN_LOG_NAME_STEM=6_metal_bad \
      METAL_BASE="$base" METAL_EDITS="$root/$edits" > "$log" 2>&1; then
    echo "$edits: accepted"
    failed=1
  elif message=$(grep -o 'metal: .*' "$log" | tail -n 1) && [ -n "$expected" ] && \
      printf '%s\n' "$message" | grep -qF -- "$expected"; then
    echo "$edits: rejected, $message"
  else
    echo "$edits: rejected for another reason, $message"
    failed=1
  fi
done
exit $failed
