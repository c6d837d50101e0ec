#!/bin/sh
# Writes the patches that take the current RTL back to release 1.2's
# (commit 452448a) and release 1.3's (commit dd2611d), for the reason cases.
set -eu
cd "$(dirname "$0")/../.."
for pair in 1.2:452448a 1.3:dd2611d; do
  release=${pair%%:*}
  commit=${pair#*:}
  patch=tests/reason/release-$release.patch
  git diff --no-color -R "$commit" -- rtl > "$patch"
  echo "write patch: $(grep -c '^+++ ' "$patch") files in $patch"
done
