#!/bin/sh
# Writes the patch that takes the current RTL back to release 1.2's
# (commit 452448a), for the reason cases.
set -eu
cd "$(dirname "$0")/../.."
git diff --no-color -R 452448a -- rtl > tests/reason/release-1.2.patch
echo "write patch: $(grep -c '^+++ ' tests/reason/release-1.2.patch) files in tests/reason/release-1.2.patch"
