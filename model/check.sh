#!/bin/sh
# Build and run one model variant: check.sh MODEL NAME pass|fail [SED-SCRIPT]
set -u
model=$1
name=$2
expect=$3
edit=${4:-}
out=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIMEOUT:-300}

mkdir -p "$out"
if [ -n "$edit" ]; then
  sed -e "$edit" "$model" > "$out/$name.m"
  if cmp -s "$model" "$out/$name.m"; then
    echo "$name: the edit '$edit' changed nothing"
    exit 1
  fi
else
  cp "$model" "$out/$name.m"
fi

rumur --threads "$threads" "$out/$name.m" -o "$out/$name.c" || exit 1
cc -O2 -mcx16 "$out/$name.c" -o "$out/$name" -lpthread || exit 1

start=$(date +%s)
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E '^[[:space:]]*[0-9]+ states,' "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
found=$(sed -n '/error trace for the error/{n;n;p}' "$out/$name.log" | sed 's/^[[:space:]]*//')

if [ $status -eq 124 ]; then
  echo "$name: FAIL, no result within $limit s"
  exit 1
fi
case "$expect" in
  pass)
    if [ $status -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
      echo "$name: PASS in $seconds s, $states"
      exit 0
    fi
    echo "$name: FAIL ($found), see $out/$name.log"
    exit 1
    ;;
  fail)
    if [ $status -eq 1 ] && [ -n "$found" ]; then
      echo "$name: error found as expected ($found) in $seconds s"
      exit 0
    fi
    echo "$name: FAIL, the variant was expected to show an error (exit $status)"
    exit 1
    ;;
esac
echo "$name: unknown expectation '$expect'"
exit 1
