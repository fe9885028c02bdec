#!/bin/bash
# usage: scripts/tx_gate.sh    (every run of the testbench with the transmit gate monitor bound in)
# RTL_DIR=DIR takes the RTL from another folder and OUT=DIR writes elsewhere, which is how a broken copy is shown to fail
# DESIGN=FILE and TB_DIR=DIR take the runs and the testbench of a patched copy (release 1.3: eco/lost_design.json,
# build/lost/src/tb, with RTL_DIR=build/lost/src/rtl)
# RESET_COPIES=1 binds in tests/gating/reset_copy_monitor.sv as well (release 1.3's clocked reset copies below
# clock gates), and every run must then compare both copies on some edges and find no mismatch
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
design=${DESIGN:-design.json}
tb_dir=${TB_DIR:-tb}
out=${OUT:-$root/build/txgate/check}
reset_copies=${RESET_COPIES:-0}
monitors=(tests/gating/txgate_monitor.sv)
[ "$reset_copies" = 1 ] && monitors+=(tests/gating/reset_copy_monitor.sv)
threads=4
cd "$root"

fail() {
  echo "TXGATE FAIL: $*"
  exit 1
}

for tool in verilator make timeout python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -rf "$out/obj" "$out"/run.*.log "$out/runs.txt"

# runs and clock period as the sign-off takes them
python3 - "$design" > "$out/runs.txt" << 'EOF' || fail "$design has no bench runs or clock period"
import json
import sys
design = json.load(open(sys.argv[1]))
runs = design["bench"]["plusargs"]
assert runs
print(design["clocks"][0]["period_ns"])
for plusargs in runs:
    print(plusargs)
EOF
period=$(head -1 "$out/runs.txt")
mapfile -t runs < <(tail -n +2 "$out/runs.txt")
names=()
for plusargs in "${runs[@]}"; do
  name=${plusargs//+/}
  name=${name// /,}
  names+=("${name//\//_}")
done

# memory models
# The kit's fakeram ORs a write into the old word, so the models get a plain write.
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
mkdir -p "$out/models"
for ram in fakeram_256x64 fakeram7_256x32; do
  [ -f "$kit/$ram.v" ] || fail "no model $kit/$ram.v"
  grep -qF '(wd_in) | (mem[addr_in])' "$kit/$ram.v" || fail "the write in $kit/$ram.v has changed"
  sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$kit/$ram.v" > "$out/models/$ram.v"
done

sources=("$rtl_dir"/*.v)
[ -e "${sources[0]}" ] || fail "no RTL in $rtl_dir"

# build
# The bench's own processes end up in one large file, which the compiler
# needs minutes to optimize, so that file alone is compiled without.
start=$(date +%s)
timeout 600 verilator --cc --exe --main --timing --timescale 1ns/1ps -j $threads \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN \
  --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
  --top-module tb_auklet_tbtx --prefix Vbench -Mdir "$out/obj" -o bench -I"$tb_dir" \
  "$out"/models/*.v tests/gating/clock_gate_cell.v "${sources[@]}" "${monitors[@]}" "$tb_dir"/tb_auklet_tbtx.sv \
  > "$out/build.log" 2>&1 || { grep -E '%Error' "$out/build.log" | head -20; fail "verilator could not read the design (see $out/build.log)"; }
largest=$(cd "$out/obj" && ls -S Vbench___024root__[0-9]*.cpp 2> /dev/null | grep -v Slow | head -1)
[ -n "$largest" ] || fail "no model sources in $out/obj"
classes=$out/obj/Vbench_classes.mk
grep -qx "  ${largest%.cpp} \\\\" "$classes" || fail "$largest is not listed in $classes"
sed -i "/^  ${largest%.cpp} \\\\\$/d" "$classes"
echo "VM_CLASSES_SLOW += ${largest%.cpp}" >> "$classes"
timeout 900 make -s -C "$out/obj" -f Vbench.mk -j $threads OPT_FAST=-O1 OPT_GLOBAL=-O1 \
  >> "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "the C++ model did not compile (see $out/build.log)"; }
built=$(date +%s)

# runs, four at a time
run_one() {
  local plusargs=$1
  local log=$out/run.$2.log
  # shellcheck disable=SC2086
  timeout 300 "$out/obj/bench" +verilator+seed+1 $plusargs +period_ns="$period" > "$log" 2>&1
  echo "exit $?" >> "$log"
}

for index in "${!runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge $threads ]; do
    wait -n
  done
  run_one "${runs[$index]}" "${names[$index]}" &
done
wait
done_at=$(date +%s)

# results
failed=0
printf '%-22s %10s %8s %9s %7s %6s %8s  %s\n' run "clk edges" closed closings margin reset blocked "last enable before the closest closing"
for name in "${names[@]}"; do
  log=$out/run.$name.log
  summary=$(grep -m1 '^TXGATE SUMMARY ' "$log")
  status=$(sed -n 's/^exit \([0-9]*\)$/\1/p' "$log" | tail -1)
  problem=""
  if [ -z "$summary" ]; then
    problem="the run did not finish, exit ${status:-unknown}"
  elif [ "$status" != 0 ]; then
    problem="the simulator stopped with exit $status"
  elif grep -qE '^%Error|^BENCH FAIL|^ERROR ' "$log" || ! grep -qx 'BENCH PASS' "$log"; then
    problem="the testbench failed"
  elif ! grep -q '^TXGATE ENABLE MISMATCHES 0$' "$log"; then
    problem="the gate's enable differs from the specification's"
  elif grep -q '^TXGATE WATCHED .* gates 0 ' "$log"; then
    problem="a transmit unit has no clock gate under the monitor"
  elif [ "$reset_copies" = 1 ] && { grep -q '^RESET COPY MISMATCH' "$log" ||
      [ "$(grep -cE '^RESET COPY u_(ctrl\.rst_q|apb\.prst_last) edges [1-9][0-9]* mismatches 0$' "$log")" != 2 ]; }; then
    grep -E '^RESET COPY' "$log" | head -5
    problem="a clocked reset copy differs from its free-running copy, or was not compared"
  fi
  if [ -n "$summary" ]; then
    read -r _ _ _ edges _ closed _ closings _ margin _ reset _ blocked _ last <<< "$summary"
    [ "$margin" = -1 ] && margin=none
    printf '%-22s %10s %8s %9s %7s %6s %8s  %s\n' "$name" "$edges" "$closed" "$closings" "$margin" "$reset" "$blocked" "$last"
    [ "$closed" != 0 ] || problem="the transmit gate never closed"
    [ "$blocked" = 0 ] || problem="$blocked edges blocked while a unit gate or SRAM was enabled"
  else
    printf '%-22s %s\n' "$name" "no result"
  fi
  if [ -n "$problem" ]; then
    failed=$((failed + 1))
    grep -E '^(TXGATE BLOCKED|TXGATE ENABLE |ERROR|%Error|BENCH FAIL)' "$log" | head -5
    echo "$name: $problem (see $log)"
  fi
done
grep -m5 '^TXGATE WATCHED ' "$out/run.${names[0]}.log" | sed 's/^TXGATE WATCHED /watched: /'
echo "build $((built - start)) s, runs $((done_at - built)) s"

# scan enable, in a directed run of its own, since the testbench holds
# scan_en low
command -v iverilog > /dev/null || fail "iverilog not found"
mapfile -t cells < <(scripts/kit_models.sh "$out/kit_models") || fail "no kit models"
[ "${#cells[@]}" -gt 0 ] || fail "no kit models"
iverilog -g2012 -I tests/fourstate -o "$out/scan.vvp" -s tx_gate_scan_tb tests/gating/tx_gate_scan_tb.v "${sources[@]}" "${cells[@]}" \
  > "$out/scan_build.log" 2>&1 || fail "iverilog could not build the scan enable run (see $out/scan_build.log)"
timeout 300 vvp -n "$out/scan.vvp" > "$out/scan.log" 2>&1
grep -E '^(idle|scan_en|TXSCAN)' "$out/scan.log"
if ! grep -qx 'TXSCAN PASS' "$out/scan.log"; then
  failed=$((failed + 1))
  echo "scan enable: the transmit gate does not follow scan_en (see $out/scan.log)"
fi

[ "$failed" -eq 0 ] || fail "$failed of $((${#runs[@]} + 1)) runs failed"
echo "TXGATE PASS: ${#runs[@]} testbench runs with the enable as specified and no clk edge blocked while a unit gate or SRAM below u_cg_tx was enabled, and the scan enable run"
if [ "$reset_copies" = 1 ]; then
  echo "RESET COPIES PASS: in all ${#runs[@]} runs u_ctrl.rst_q and u_apb.prst_last equal their free-running copies after every edge from the first edge of their reset"
fi
