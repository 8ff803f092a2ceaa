#!/bin/bash
set -u
fail() {
  echo "FAIL strict antenna deck: $*"
  exit 1
}
[ $# -eq 3 ] || fail "usage: strict.sh GDS TOPCELL OUT"
gds=$1
top=$2
out=$3
here=$(cd "$(dirname "$0")" && pwd)

# TOOLS AND INPUTS
klayout=${KLAYOUT:-klayout}
python=${PYTHON_EXE:-python3}
command -v "$klayout" > /dev/null || fail "klayout not found ($klayout)"
command -v "$python" > /dev/null || fail "python not found ($python)"
decks=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || fail "PDK antenna deck $decks/antenna.drc not found"
[ -f "$gds" ] || fail "GDS $gds not found"
mkdir -p "$out" || fail "cannot create $out"

# KLayout resolves a relative report path against the deck's folder.
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")

# STRICT DECK
# A layer ratio is set to 0 only where the net reaches diffusion through the layers made so far, and the
# net-wide diode flag is held at 0.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc" \
  || fail "cannot write $out/strict.drc"

# A changed kit deck would leave sed matching nothing and the run would fall back to the loose diode flag.
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var}) / area' \
            "script_dir = '$decks'"; do
  [ "$(grep -cF "$edit" "$out/strict.drc")" -eq 1 ] || fail "strict edit '$edit' not applied exactly once"
done
! grep -qF 'area(d) > 0.16 ? 1 : 0' "$out/strict.drc" || fail "kit diode flag still in $out/strict.drc"

# RUN
report=$out/antenna.lyrdb
rm -f "$report"
start=$(date +%s)
"$klayout" -b -r "$out/strict.drc" -rd threads=3 -rd input="$gds" -rd topcell="$top" -rd report="$report" \
  > "$out/klayout.log" 2>&1
status=$?
echo "klayout exit $status after $(($(date +%s) - start)) s, log $out/klayout.log"
[ $status -eq 0 ] || { tail -n 5 "$out/klayout.log"; fail "klayout exit $status on $gds"; }
[ -s "$report" ] || fail "klayout wrote no report $report"

# REPORT
summary=$("$python" "$here/report_items.py" "$report" "$top" 2>&1)
status=$?
echo "$summary"
[ $status -eq 0 ] || [[ "$(tail -n 1 <<< "$summary")" == FAIL* ]] || fail "report parser exit $status"
exit $status
