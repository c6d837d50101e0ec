#!/bin/sh
# Copies the release's RTL and testbench to DEST and applies the ECO's patches
# there. The copies of the design descriptions name the patched files.
set -eu

dest=$1
shift

rm -rf "$dest"
mkdir -p "$dest/designs"
cp -r rtl tb "$dest/"
mkdir -p "$dest/tests"
cp -r tests/unit "$dest/tests/"

for patch in "$@"; do
  patch -d "$dest" -p1 --quiet --no-backup-if-mismatch --forward < "$patch" || {
    echo "eco source: $patch does not apply" >&2
    exit 1
  }
done

# The design descriptions keep their order of files, each moved to the copy.
relative=${dest#"$PWD"/}
for design in design.json designs/fcsa_port.json; do
  sed -e "s|\"rtl/|\"$relative/rtl/|" -e "s|\"tb/|\"$relative/tb/|" "$design" > "$dest/designs/$(basename "$design")"
done
if [ -n "$(find "$dest" -name '*.rej' -o -name '*.orig')" ]; then
  echo "eco source: rejected hunks in $dest" >&2
  exit 1
fi
echo "eco source: $# patches applied in $dest"
