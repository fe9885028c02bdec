#!/bin/bash
# usage: tests/checks/fourstate_rtl.sh DIR    (the RTL with fe_first left out of reset)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
dir=$1
rm -rf "$dir"
mkdir -p "$dir"
cp "$root"/rtl/*.v "$dir"/

# drop the one reset assignment of fe_first
file=$dir/tbtx_rotator.v
line="      fe_first <= 2'b00;"
count=$(grep -cxF "$line" "$file" || true)
if [ "$count" -ne 1 ]; then
  echo "no bad RTL: found $count reset assignments of fe_first in rtl/tbtx_rotator.v" >&2
  exit 1
fi
grep -vxF "$line" "$file" > "$file.new"
mv "$file.new" "$file"
diff "$root/rtl/tbtx_rotator.v" "$file" || true
