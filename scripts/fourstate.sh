#!/bin/bash
# usage: scripts/fourstate.sh [NETLIST]    (no argument: the RTL)
# RTL_DIR=DIR takes the RTL from another folder, which is how a broken copy is shown to fail
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-}
out=$root/build/checks/fourstate/rtl
[ -z "$netlist" ] || out=$root/build/checks/fourstate/netlist
mkdir -p "$out"
rm -f "$out/result.txt"
cd "$root"

fail() {
  echo "FOURSTATE FAIL: $*"
  echo "FAIL $*" > "$out/result.txt"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"

# design sources
if [ -z "$netlist" ]; then
  rtl_dir=${RTL_DIR:-$root/rtl}
  sources=("$rtl_dir"/*.v)
  [ -e "${sources[0]}" ] || fail "no RTL in $rtl_dir"
  label="RTL $rtl_dir"
else
  [ -f "$netlist" ] || fail "no netlist $netlist"
  sources=("$netlist")
  label="netlist $netlist"
fi
mapfile -t cells < <(scripts/kit_models.sh "$out/models") || fail "no kit models"
[ "${#cells[@]}" -gt 0 ] || fail "no kit models"

# build and run
iverilog -g2012 -I tests/fourstate -o "$out/fourstate.vvp" -s fourstate_tb \
  tests/fourstate/fourstate_tb.v "${sources[@]}" "${cells[@]}" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; fail "iverilog could not build $label"; }

timeout 1800 vvp -n "$out/fourstate.vvp" > "$out/run.log" 2>&1 || true
grep -v '^warning: ce_in' "$out/run.log" | tail -30

if ! grep -q '^FOURSTATE PASS' "$out/run.log" || grep -q '^FOURSTATE FAIL' "$out/run.log"; then
  fail "$label has unknown control outputs or did not finish (see $out/run.log)"
fi
unknown=$(grep -c '^UNKNOWN' "$out/run.log" || true)
echo "FIGURE fourstate_unknown_outputs $unknown"
echo "FOURSTATE PASS: $label"
echo "PASS $label" > "$out/result.txt"
