#!/bin/bash
# usage: scripts/scan_shift.sh NETLIST
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-}
out=$root/build/checks/scan_shift
mkdir -p "$out"
rm -f "$out/result.txt"
cd "$root"

fail() {
  echo "SCAN FAIL: $*"
  echo "FAIL $*" > "$out/result.txt"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
[ -n "$netlist" ] || fail "no netlist given"
[ -f "$netlist" ] || fail "no netlist $netlist"

# every scan flop must sit on exactly one chain
flops=$(grep -cE '^\s*SDF[HL]x[0-9]+_ASAP7_75t_(R|L|SL)\s' "$netlist" || true)
[ "$flops" -gt 0 ] || fail "no scan flops in $netlist"
echo "scan flops in the netlist: $flops"

mapfile -t cells < <(scripts/kit_models.sh "$out/models") || fail "no kit models"
[ "${#cells[@]}" -gt 0 ] || fail "no kit models"

iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb \
  tests/scan/scan_shift_tb.v "$netlist" "${cells[@]}" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; fail "iverilog could not build $netlist"; }

timeout 3600 vvp -n "$out/scan_shift.vvp" +flops=$flops > "$out/run.log" 2>&1 || true
grep -v '^warning: ce_in' "$out/run.log" | tail -15

if ! grep -q '^SCAN PASS' "$out/run.log"; then
  fail "a chain of $netlist does not shift (see $out/run.log)"
fi
echo "SCAN PASS: $netlist"
echo "PASS $netlist" > "$out/result.txt"
