#!/bin/sh
# Copies the late change's patched sources and applies the metal-only change's patches to the copy,
# when the content of that copy or of the patches has changed.
# usage: eco/metal/sources.sh ECO_SOURCES DESTINATION
set -eu

source=$1
destination=$2
stamp=$destination.stamp

[ -f "$source.stamp" ] || { echo "metal sources: $source is not built"; exit 1; }

inputs=$( (find "$source" -type f ! -path '*/__pycache__/*'; ls eco/metal/*.patch; echo "$0") | LC_ALL=C sort)
hash=$(for file in $inputs; do printf '%s\n' "$file"; cat "$file"; done | sha256sum | cut -c1-64)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "metal sources: inputs unchanged, kept"
  exit 0
fi

rm -rf "$stamp" "$destination"
mkdir -p "$(dirname "$destination")"
cp -R "$source" "$destination"
find "$destination" -name __pycache__ -prune -exec rm -rf {} +

for patch in $(ls eco/metal/*.patch | LC_ALL=C sort); do
  echo "metal sources: $patch"
  patch -p1 -s -f --no-backup-if-mismatch -d "$destination" < "$patch"
done

(cd "$destination" && python3 model/vtx_model.py crosscheck && python3 model/vtx_model.py selftest)
echo "$hash" > "$stamp"
