#!/bin/sh
# Copies the sources that the ECO changes and applies every patch in eco/ to the copy, when the
# content of the sources or the patches has changed.
# usage: flow/vtx_chip_eco/sources.sh DESTINATION
set -eu

destination=$1
stamp=$destination.stamp
folders="rtl tb model tests/cases"

inputs=$( (find $folders -type f ! -path '*/__pycache__/*'; ls eco/*.patch; echo "$0") | LC_ALL=C sort)
hash=$(for file in $inputs; do printf '%s\n' "$file"; cat "$file"; done | sha256sum | cut -c1-64)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "eco sources: inputs unchanged, kept"
  exit 0
fi

rm -rf "$stamp" "$destination"
mkdir -p "$destination"
for folder in $folders; do
  mkdir -p "$destination/$(dirname "$folder")"
  cp -R "$folder" "$destination/$folder"
done
find "$destination" -name __pycache__ -prune -exec rm -rf {} +

for patch in $(ls eco/*.patch | LC_ALL=C sort); do
  echo "eco sources: $patch"
  patch -p1 -s -f --no-backup-if-mismatch -d "$destination" < "$patch"
done

# The crosscheck frames are the patched model's, so they are written again in the copy.
(cd "$destination" && python3 model/vtx_model.py crosscheck && python3 model/vtx_model.py selftest)
echo "$hash" > "$stamp"
