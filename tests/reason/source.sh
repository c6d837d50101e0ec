#!/bin/sh
# Copies the RTL and testbench to DEST, applies PATCH there and, with a bank
# count, sets NUM_BANKS in the copy of the package.
set -eu

dest=$1
patch=$2
banks=${3:-}

rm -rf "$dest"
mkdir -p "$dest/tests"
cp -r rtl tb "$dest/"
cp -r tests/unit "$dest/tests/"
patch -d "$dest" -p1 --quiet --no-backup-if-mismatch --forward < "$patch" || {
  echo "reason source: $patch does not apply" >&2
  exit 1
}
if [ -n "$(find "$dest" -name '*.rej' -o -name '*.orig')" ]; then
  echo "reason source: rejected hunks in $dest" >&2
  exit 1
fi
if [ -n "$banks" ]; then
  package=$dest/rtl/common/fcsa_pkg.sv
  sed -i "s/\(localparam *int *NUM_BANKS *= *\)[0-9]*/\1$banks/" "$package"
  grep -q "localparam *int *NUM_BANKS *= *$banks\b" "$package" || {
    echo "reason source: NUM_BANKS not set in $package" >&2
    exit 1
  }
fi
echo "reason source: $patch applied in $dest${banks:+, $banks banks}"
