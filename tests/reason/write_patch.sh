#!/bin/sh
# Writes the patches that take the current RTL back to release 1.2's
# (commit 452448a), release 1.3's (commit dd2611d), release 1.4's
# (commit 6eebd86) and release 1.5's (commit 39fb661), for the reason cases.
set -eu
cd "$(dirname "$0")/../.."
for pair in 1.2:452448a 1.3:dd2611d 1.4:6eebd86 1.5:39fb661; do
  release=${pair%%:*}
  commit=${pair#*:}
  patch=tests/reason/release-$release.patch
  git diff --no-color -R "$commit" -- rtl > "$patch"
  echo "write patch: $(grep -c '^+++ ' "$patch") files in $patch"
done
