#!/bin/sh
# usage: flow/lane_views.sh RESULTS_DIR, or flow/lane_views.sh check SDC
set -eu

drivers='^[[:space:]]*set_(driving_cell|drive)[[:space:]]'
clocks='^[[:space:]]*create_clock[[:space:]]'

# A constraints file for the views sets no driving cell and keeps its clocks.
check() {
  if [ ! -s "$1" ]; then
    echo "lane views: cannot read $1"
    return 1
  fi
  found=$(grep -cE "$drivers" "$1" || true)
  if [ "$found" -ne 0 ]; then
    echo "lane views: $1 sets a driving cell on $found inputs"
    return 1
  fi
  if [ "$(grep -cE "$clocks" "$1" || true)" -eq 0 ]; then
    echo "lane views: $1 defines no clock"
    return 1
  fi
  echo "lane views: $1 has no driving cell"
}

if [ "$1" = check ]; then
  check "$2"
  exit
fi

# VIEWS SOURCE
# write_timing_model counts an input's driving cell into every arc of the view, but at the chip
# the cell that drives each lane pin is in the chip's own netlist. The abstract stages therefore
# read 6_views, the final database and parasitics with the final constraints less their drivers.
results=$1
final=$results/6_final.sdc
views=$results/6_views.sdc
if [ ! -s "$final" ]; then
  echo "lane views: cannot read $final"
  exit 1
fi
grep -vE "$drivers" "$final" > "$views.new"
if [ "$(grep -cE "$clocks" "$views.new")" -ne "$(grep -cE "$clocks" "$final")" ]; then
  echo "lane views: clocks lost from $final"
  exit 1
fi
mv "$views.new" "$views"
ln -sf 6_final.odb "$results/6_views.odb"
ln -sf 6_final.spef "$results/6_views.spef"
echo "lane views: $(grep -cE "$drivers" "$final" || true) driving cells left out of $final"
check "$views"
