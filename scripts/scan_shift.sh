#!/bin/bash
# usage: scripts/scan_shift.sh NETLIST
# CHECK_DIR=DIR writes the results to another folder, which is how a broken copy is shown to fail
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-}
out=${CHECK_DIR:-$root/build/checks/scan_shift}
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out/result.txt" "$out/run.log"

fail() {
  echo "SCAN FAIL: $*"
  echo "FAIL $*" > "$out/result.txt"
  exit 1
}

for tool in verilator yosys timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "$netlist" ] || fail "no netlist given"
[ -f "$netlist" ] || fail "no netlist $netlist"
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
cd "$root"

# every scan flop must sit on exactly one chain
flops=$(grep -cE '^\s*SDF[HL]x[0-9]+_ASAP7_75t_(R|L|SL)\s' "$netlist" || true)
[ "$flops" -gt 0 ] || fail "no scan flops in $netlist"
echo "scan flops in the netlist: $flops"

models=$(scripts/liberty_models.sh "$out/models" 2> "$out/models.log") \
  || { tail -20 "$out/models.log"; fail "no cell models"; }
mapfile -t cells <<< "$models"

# build
# The C++ is compiled without optimization, which halves the build of the
# flat netlist and costs only about a second of shifting.
start=$(date +%s)
rm -rf "$out/obj"
timeout 1800 verilator --binary -j 4 --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style --x-assign fast --x-initial unique \
  --MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
  --top-module scan_shift_tb -Mdir "$out/obj" -o scan_shift \
  tests/scan/scan_shift_tb.v "$netlist" "${cells[@]}" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; fail "verilator could not build $netlist"; }
built=$(date +%s)

# run
# Every flop starts from a random value, so only the flush makes the chains known.
status=0
timeout 600 "$out/obj/scan_shift" +flops=$flops +verilator+rand+reset+2 +verilator+seed+1 \
  > "$out/run.log" 2>&1 || status=$?
done_at=$(date +%s)
grep -E '^(chain|ERROR|FIGURE|SCAN)' "$out/run.log" || true
echo "build $((built - start)) s, shift $((done_at - built)) s"

[ "$status" -eq 0 ] || fail "the simulation of $netlist stopped with status $status (see $out/run.log)"
chains=$(grep -c '^chain ' "$out/run.log" || true)
[ "$chains" -eq 8 ] || fail "$chains chain lines in $out/run.log, not 8"
grep -q '^FIGURE scan_chain_flops ' "$out/run.log" || fail "no chain figure in $out/run.log"
if grep -q '^SCAN FAIL' "$out/run.log" || ! grep -q '^SCAN PASS' "$out/run.log"; then
  fail "a chain of $netlist does not shift (see $out/run.log)"
fi
echo "SCAN PASS: $netlist"
echo "PASS $netlist" > "$out/result.txt"
