#!/usr/bin/env bash
set -euo pipefail

name=$1
stamp=$2
settings=$3
shift 3

inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ $# -eq 0 ]; then
  echo "stage $name: no command after --" >&2
  exit 2
fi
shift

# Inputs are compared by content, never by date, because the checkout is laid
# anew while the build folder is kept. A folder counts with every file below
# it, and a missing input is an error rather than a change.
digest() {
  printf '%s\n' "$settings"
  for path in "${inputs[@]}"; do
    if [ -d "$path" ]; then
      find "$path" -type f -print0 | LC_ALL=C sort -z | xargs -0 -r sha256sum | sed "s|  $path|  $(basename "$path")|"
    elif [ -f "$path" ]; then
      printf '%s  %s\n' "$(sha256sum < "$path" | cut -d' ' -f1)" "$(basename "$path")"
    else
      echo "stage $name: input $path is missing" >&2
      return 1
    fi
  done
}

wanted=$(digest | sha256sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ "$(cut -d' ' -f1 "$stamp")" = "$wanted" ]; then
  echo "stage $name: inputs unchanged, kept"
  exit 0
fi

mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
echo "stage $name: running"
start=$(date +%s)
/usr/bin/time -f "stage $name: %e s wall, %M kB peak" "$@"
echo "stage $name: done in $(( $(date +%s) - start )) s"
# The stamp also names this run, so every later stage that reads it runs
# again after this one has.
echo "$wanted $(date +%s%N)" > "$stamp"
