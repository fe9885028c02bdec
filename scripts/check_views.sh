#!/bin/bash
# usage: scripts/check_views.sh VIEWS [OUT]    (CORNERS="SS TT FF" by default)
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${2:-$root/build/checks/views}
corners=${CORNERS:-SS TT FF}
limit=1800
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.txt "$out"/*.sdc "$out"/*.v
cd "$root"

failures=0
fail() {
  echo "FAIL $*"
  failures=$((failures + 1))
}

# sessions print PASS and FAIL lines and close with a line of their own, so
# a session that crashed or ran out of time fails
session() {
  local log=$1 closing=$2
  grep -E '^(PASS|FAIL) ' "$log"
  failures=$((failures + $(grep -c '^FAIL ' "$log")))
  if ! grep -qE "^$closing (passed|failed: [0-9]+)$" "$log"; then
    fail "$closing did not finish, see $log"
  fi
}

# every view in place
views=$(cd "${1:-}" 2> /dev/null && pwd) || { echo "FAIL views: no folder '${1:-}'"; echo "views check failed: 1"; exit 1; }
files="auklet_tbtx.gds auklet_tbtx.lef auklet_tbtx.v auklet_tbtx.spef func.sdc shift.sdc"
for corner in $corners; do
  files="$files auklet_tbtx_${corner,,}.lib auklet_tbtx_${corner,,}_min.lib"
done
for file in $files; do
  [ -s "$views/$file" ] || fail "views: $views/$file is missing or empty"
done
for tool in klayout openroad sta; do
  command -v $tool > /dev/null || fail "tools: $tool not found"
done
if [ $failures -gt 0 ]; then
  echo "views check failed: $failures"
  exit 1
fi

# abstract, GDS, netlist ports and the shift constraints
timeout $limit klayout -b -r scripts/check_views_gds.py -rd gds="$views/auklet_tbtx.gds" -rd listing="$out/gds.txt" \
  > "$out/gds.log" 2>&1 || fail "gds: KLayout could not read $views/auklet_tbtx.gds, see $out/gds.log"
VIEWS=$views GDS_LISTING=$out/gds.txt timeout $limit openroad -no_init -no_splash -exit -threads 1 \
  scripts/check_views_layout.tcl > "$out/layout.log" 2>&1
session "$out/layout.log" "views layout check"

# timing, one corner a session and the corners side by side
for corner in $corners; do
  (
    for mode in flat model; do
      VIEWS=$views CORNER=$corner MODE=$mode WORK=$out timeout $limit sta -no_init -no_splash -threads 1 -exit \
        scripts/check_views_timing.tcl > "$out/${mode}_${corner,,}.log" 2>&1
    done
  ) &
done
wait
for corner in $corners; do
  for mode in flat model; do
    session "$out/${mode}_${corner,,}.log" "views $mode check $corner"
  done
done

if [ $failures -eq 0 ]; then
  echo "views check passed"
else
  echo "views check failed: $failures"
  exit 1
fi
