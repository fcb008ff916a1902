#!/usr/bin/env bash
# usage: scripts/eco_rtl.sh OUT_DIR
# The design's RTL: the frozen RTL of rtl/ with the patches of eco/ applied in name order (patch -p1, no fuzz),
# written to OUT_DIR. OUT_DIR is made again only when the content of rtl/ or eco/ differs from the one that
# made it, so later stages see their inputs' content, not their dates. Exit 1 if a patch does not apply.
set -euo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
[ $# -eq 1 ] || { echo "usage: $0 OUT_DIR" >&2; exit 2; }
out=$1
shopt -s nullglob
sources=("$project"/rtl/*.sv)
patches=("$project"/eco/*.patch)
[ ${#sources[@]} -gt 0 ] || { echo "eco_rtl: no RTL in $project/rtl" >&2; exit 1; }
command -v patch > /dev/null || { echo "eco_rtl: patch is not on PATH" >&2; exit 1; }

key=$( (for file in "${sources[@]}" "${patches[@]}"; do basename "$file"; cat "$file"; done) | sha256sum | cut -c1-16)
if [ -f "$out/.eco_rtl" ] && [ "$(cat "$out/.eco_rtl")" = "$key" ]; then
  exit 0
fi

mkdir -p "$(dirname "$out")"
work=$(mktemp -d "$out.XXXXXX")
trap 'rm -rf "$work"' EXIT
mkdir "$work/rtl"
cp "${sources[@]}" "$work/rtl/"
for file in "${patches[@]}"; do
  if ! patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d "$work" < "$file" > "$work/patch.log" 2>&1; then
    echo "eco_rtl: $(basename "$file") does not apply to the frozen RTL:" >&2
    cat "$work/patch.log" >&2
    exit 1
  fi
done
echo "$key" > "$work/rtl/.eco_rtl"
rm -rf "$out"
mv "$work/rtl" "$out"
echo "eco_rtl: $out made from rtl/ and ${#patches[@]} patch(es) of eco/" >&2
