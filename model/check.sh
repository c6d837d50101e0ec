#!/bin/sh
# check.sh BUILD MODEL NAME EXPECT [CONST=VALUE ...]
# EXPECT is "pass", or text that the verifier's failure must contain.
set -u
build=$1 model=$2 name=$3 expect=$4
shift 4
mkdir -p "$build"
src="$build/$name.m"
cp "$model.m" "$src"
for setting in "$@"; do
  const=${setting%%=*} value=${setting#*=}
  grep -q "^  $const: " "$src" || { echo "$name: no constant $const"; exit 1; }
  sed -i "s/^  $const: [0-9]*;/  $const: $value;/" "$src"
done

rumur --threads "${THREADS:-8}" --deadlock-detection stuttering --output "$build/$name.c" "$src" || exit 1
${CC:-gcc} -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1
start=$(date +%s)
timeout "${TIME_LIMIT:-300}" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)
error=$(sed -n '/error trace for the error:/{n;n;p;}' "$build/$name.log" | sed 's/^[[:space:]]*//')
[ -n "$error" ] || error=$(grep -m 1 'not hit\|violated' "$build/$name.log" | sed 's/^[[:space:]]*//')

if [ $status -eq 124 ]; then
  echo "$name: FAIL time limit after $seconds s"; exit 1
fi
if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "$name: pass, $states states, $seconds s"; exit 0
  fi
  echo "$name: FAIL $error ($states states, $seconds s)"; exit 1
fi
if [ $status -ne 0 ] && printf '%s\n' "$error" | grep -q -- "$expect"; then
  echo "$name: fails as expected: $error ($states states, $seconds s)"; exit 0
fi
echo "$name: FAIL expected '$expect', got status $status: $error"; exit 1
