#!/bin/sh
# Seal ring and fill of the chip's GDS, redone when the GDS or the script changes.
# usage: flow/fill.sh INPUT.gds OUTPUT.gds
set -eu
input=$1
output=$2
script=flow/vtx_chip/seal_fill.py
stamp=$output.stamp

hash=$(cat "$input" "$script" | sha256sum | cut -c1-64)
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "fill: inputs unchanged, kept"
  exit 0
fi

rm -f "$stamp"
PDK=ihp-sg13g2 KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout \
  klayout -n sg13g2 -zz -r "$script" -rd input="$input" -rd output="$output" -rd threads=4
echo "$hash" > "$stamp"
