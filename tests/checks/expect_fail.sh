#!/bin/bash
# usage: tests/checks/expect_fail.sh LOG PATTERN... -- COMMAND...
# passes when COMMAND exits non-zero and every PATTERN matches a line of its output
set -uo pipefail

log=$1
shift
patterns=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  patterns+=("$1")
  shift
done
shift
name=$(basename "$log" .log)
result=${log%.log}.result
mkdir -p "$(dirname "$log")"
rm -f "$result"

"$@" > "$log" 2>&1
status=$?

if [ $status -eq 0 ]; then
  echo "$name: passed on a bad input (see $log)" | tee "$result"
  exit 1
fi
lines=()
for pattern in "${patterns[@]}"; do
  line=$(grep -E -m1 -e "$pattern" "$log")
  if [ -z "$line" ]; then
    echo "$name: exit $status without a line matching '$pattern' (see $log)" | tee "$result"
    exit 1
  fi
  lines+=("$line")
done
{
  echo "$name: failed as expected, exit $status"
  printf '  %s\n' "${lines[@]}"
} | tee "$result"
