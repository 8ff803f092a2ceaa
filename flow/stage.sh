#!/bin/sh
# Runs one ORFS stage of one level when the content of its inputs has changed.
# usage: flow/stage.sh LEVEL STAGE "ORFS TARGETS" INPUT...
set -eu

level=$1
stage=$2
targets=$3
shift 3

root=$(pwd)
work=$root/build/$level
stamp=$work/stamps/$stage
mkdir -p "$work/stamps"

for file in "$@"; do
  [ -f "$file" ] || { echo "$level $stage: missing input $file"; exit 1; }
done

# Content, not dates, decides: a fresh checkout keeps its built stages.
hash=$(for file in "$@"; do printf '%s\n' "$file"; cat "$file"; done | sha256sum | cut -c1-64)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$level $stage: inputs unchanged, kept"
  exit 0
fi

rm -f "$stamp"
make --no-print-directory -C "$FLOW_HOME" \
  DESIGN_CONFIG="$root/flow/$level/config.mk" \
  WORK_HOME="$work" \
  $targets
echo "$hash" > "$stamp"
