#!/bin/bash
set -u
[ $# -eq 1 ] || { echo "FAIL usage: run_bad_inputs.sh OUT"; exit 1; }
scratch=$1
here=$(cd "$(dirname "$0")" && pwd)
python=${PYTHON_EXE:-python3}
passed=0
failed=0

# A case passes when the command exits as expected and prints the expected line.
expect() {
  name=$1
  status_wanted=$2
  line=$3
  shift 3
  "$@" > "$scratch/$name.log" 2>&1
  status=$?
  if [ $status -eq $status_wanted ] && grep -Eq "$line" "$scratch/$name.log"; then
    passed=$((passed + 1))
    echo "PASS $name: exit $status, $(grep -E "$line" "$scratch/$name.log" | head -n 1 | cut -c1-160)"
  else
    failed=$((failed + 1))
    echo "FAIL $name: exit $status, no line matching '$line' (see $scratch/$name.log)"
  fi
}

rm -rf "$scratch"
mkdir -p "$scratch"

# LAYOUTS
"$python" "$here/make_layout.py" "$scratch/long_wire.gds" --length 800
"$python" "$here/make_layout.py" "$scratch/short_wire.gds" --length 5

# GOOD INPUT
expect short_wire 0 '^PASS strict antenna deck: 0 items$' \
  "$here/strict.sh" "$scratch/short_wire.gds" antenna_wire "$scratch/short_wire"

# BAD INPUTS
expect long_wire 1 '^NET Ant\.b_Metal2 at .*: largest m2_ratio ([2-9][0-9]{2}|[0-9]{4,})\.' \
  "$here/strict.sh" "$scratch/long_wire.gds" antenna_wire "$scratch/long_wire"
grep -E '^FAIL strict antenna deck: [1-9][0-9]* items$' "$scratch/long_wire.log" > /dev/null \
  || { failed=$((failed + 1)); echo "FAIL long_wire: no item count line"; }
expect no_gds 1 '^FAIL strict antenna deck: GDS .* not found' \
  "$here/strict.sh" "$scratch/absent.gds" antenna_wire "$scratch/no_gds"
expect wrong_top 1 '^FAIL strict antenna deck: klayout exit 1' \
  "$here/strict.sh" "$scratch/long_wire.gds" absent_cell "$scratch/wrong_top"
expect no_klayout 1 '^FAIL strict antenna deck: klayout not found' \
  env KLAYOUT="$scratch/absent/klayout" "$here/strict.sh" "$scratch/long_wire.gds" antenna_wire "$scratch/no_klayout"
expect no_pdk 1 '^FAIL strict antenna deck: PDK antenna deck .* not found' \
  env PDK_ROOT="$scratch/absent" "$here/strict.sh" "$scratch/long_wire.gds" antenna_wire "$scratch/no_pdk"
changed=$scratch/changed_pdk/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$changed"
sed 's/area(d) > 0.16 ? 1 : 0/area(d) > 0.16 ? 1:0/' "$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc" \
  > "$changed/antenna.drc"
expect changed_deck 1 "^FAIL strict antenna deck: strict edit 'put\('has_diode', 0\)' not applied" \
  env PDK_ROOT="$scratch/changed_pdk" "$here/strict.sh" "$scratch/long_wire.gds" antenna_wire "$scratch/changed_deck"

# BROKEN REPORTS
head -c 4000 "$scratch/short_wire/antenna.lyrdb" > "$scratch/truncated.lyrdb"
expect truncated_report 1 '^FAIL strict antenna deck: report .* unreadable' \
  "$python" "$here/report_items.py" "$scratch/truncated.lyrdb" antenna_wire
sed 's|<name>Ant.b_Metal2</name>|<name>Ant.b_Metal2_renamed</name>|' "$scratch/short_wire/antenna.lyrdb" > "$scratch/no_category.lyrdb"
expect no_category 1 '^FAIL strict antenna deck: report lacks rule categories Ant\.b_Metal2$' \
  "$python" "$here/report_items.py" "$scratch/no_category.lyrdb" antenna_wire
sed 's|\[#m2_ratio\] float: |[#m2_ratio] text: |' "$scratch/long_wire/antenna.lyrdb" > "$scratch/odd_value.lyrdb"
expect odd_value 1 "^FAIL strict antenna deck: unparsed value '\[#m2_ratio\] text: " \
  "$python" "$here/report_items.py" "$scratch/odd_value.lyrdb" antenna_wire

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
