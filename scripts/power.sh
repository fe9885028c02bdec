#!/bin/bash
# usage: NETLIST=FILE [SPEF=FILE] scripts/power.sh    or    NETLIST= ODB=FILE scripts/power.sh (placed, parasitics estimated)
# IDLE_LIMIT_PCT and PARTIAL_LIMIT_PCT lowered below the measured ratios show the check failing
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/checks/power
mkdir -p "$out"
rm -f "$out/result.txt"
cd "$root"

fail() {
  echo "POWER FAIL: $*"
  echo "FAIL $*" > "$out/result.txt"
  exit 1
}

kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
idle_limit=${IDLE_LIMIT_PCT:-18}
partial_limit=${PARTIAL_LIMIT_PCT:-55}
sram_mw=1.2
export SDC=$root/constraints/func.sdc
export SPEF=${SPEF:-}
export ODB=${ODB:-}
export NETLIST=${NETLIST:-}

for tool in yosys verilator openroad python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -z "$SPEF" ] || [ -f "$SPEF" ] || fail "no parasitics $SPEF"

# netlist to simulate, written from the database when no netlist is given
if [ -n "$NETLIST" ]; then
  [ -f "$NETLIST" ] || fail "no netlist $NETLIST"
  netlist=$NETLIST
  design="$NETLIST"
  export ODB=
else
  [ -n "$ODB" ] || fail "set NETLIST or ODB"
  [ -f "$ODB" ] || fail "no database $ODB"
  [ -z "$SPEF" ] || fail "give SPEF with NETLIST, not with ODB"
  netlist=$out/design.v
  cat > "$out/write_netlist.tcl" << EOF
read_db $ODB
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [\$master getName]]} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical $netlist
EOF
  openroad -no_init -no_splash -exit -threads 4 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
    || fail "could not write a netlist from $ODB"
  design="$ODB"
fi

# cell models from the SS Liberty; clock gates are described by a state table that
# yosys leaves out, so their model is written here
models=$out/models
mkdir -p "$models"
libs=("$kit"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_SS_nldm_*.lib*)
read_cmds=""
for lib in "${libs[@]}"; do
  read_cmds+="read_liberty -ignore_miss_func $lib; "
done
yosys -q -p "${read_cmds} write_verilog -noattr $models/cells.v" > "$out/models.log" 2>&1 \
  || fail "yosys could not read the Liberty (see $out/models.log)"

: > "$models/clock_gates.v"
for gate in $(grep -ho 'cell *( *ICG[A-Za-z0-9_]*' "$kit"/lib/NLDM/asap7sc7p5t_SEQ_{L,R,SL}VT_SS_nldm_220123.lib | sed 's/.*( *//'); do
  cat >> "$models/clock_gates.v" << EOF
module $gate (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
EOF
done
grep -q 'module ICGx1_ASAP7_75t_L' "$models/clock_gates.v" || fail "no clock gate found in the Liberty"

# the kit SRAM models OR each write into the old word, so they are corrected to plain writes
for ram in fakeram_256x64 fakeram7_256x32; do
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$kit/verilog/$ram.v" > "$models/$ram.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$models/$ram.v" || fail "could not correct the write of $ram"
done

# simulator
sim_dir=$out/sim
stamp=$(cat "$0" "$netlist" "$models"/*.v tb/tb_auklet_tbtx.sv tests/power/power_top.sv tests/power/power.vlt | md5sum | cut -d' ' -f1)
if [ ! -x "$sim_dir/power_sim" ] || [ "$(cat "$sim_dir/stamp" 2>/dev/null)" != "$stamp" ]; then
  rm -rf "$sim_dir"
  mkdir -p "$sim_dir"
  # netlist names mostly begin with an underscore, which Verilator leaves out of a trace by
  # default, and -fno-localize avoids an internal error of Verilator 5.046 with tracing on
  verilator --binary --timing --trace-saif --trace-underscore -fno-localize -Wno-fatal -Wno-lint -Wno-style \
    --top-module power_top -Itb --Mdir "$sim_dir" -o power_sim --build-jobs 4 -j 4 \
    tests/power/power.vlt tests/power/power_top.sv tb/tb_auklet_tbtx.sv "$netlist" \
    "$models/cells.v" "$models/clock_gates.v" "$models/fakeram_256x64.v" "$models/fakeram7_256x32.v" \
    > "$out/verilator.log" 2>&1 || { tail -20 "$out/verilator.log"; fail "verilator could not build the netlist bench"; }
  echo "$stamp" > "$sim_dir/stamp"
fi

# per run: the bench on the netlist for its window, then again for the activity
for run in workload idle partial; do
  timeout 3600 "$sim_dir/power_sim" +test=$run > "$out/$run.bench.log" 2>&1 || true
  [ "$(grep -v '^-' "$out/$run.bench.log" | grep . | tail -1)" = "BENCH PASS" ] \
    || fail "the $run run does not pass on $design (see $out/$run.bench.log)"
  from_ns=$(awk '/^FIGURE power_from_ns/ {print $3}' "$out/$run.bench.log")
  to_ns=$(awk '/^FIGURE power_to_ns/ {print $3}' "$out/$run.bench.log")
  [ -n "$from_ns" ] && [ -n "$to_ns" ] || fail "the $run run printed no power window"

  rm -f "$out/$run.saif"
  timeout 3600 "$sim_dir/power_sim" +test=$run +power_from_ns=$from_ns +power_to_ns=$to_ns \
    +saif="$out/$run.raw.saif" > "$out/$run.activity.log" 2>&1 || true
  grep -q '^activity written' "$out/$run.activity.log" || fail "no activity for the $run run"

  # verilator counts the SAIF duration from time zero but toggles and high time only
  # from the dump, so the duration and the low time are set from the window
  python3 - "$out/$run.raw.saif" "$out/$run.saif" "$from_ns" "$to_ns" << 'EOF' || fail "could not set the window of the $run activity"
import re
import sys

source, target, from_ns, to_ns = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
text = open(source).read()
if not re.search(r'\(TIMESCALE 1ps\)', text):
    sys.exit('unexpected SAIF timescale')
window = round((to_ns - from_ns) * 1000)
text, count = re.subn(r'\(DURATION \d+\)', '(DURATION %d)' % window, text)
if count != 1:
    sys.exit('no SAIF duration')


def state(match):
    high, tz, tx = int(match.group(2)), int(match.group(3)), int(match.group(4))
    return '(T0 %d) (T1 %d) (TZ %d) (TX %d)' % (max(window - high - tz - tx, 0), high, tz, tx)


text = re.sub(r'\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)', state, text)
open(target, 'w').write(text)
EOF
  rm -f "$out/$run.raw.saif"

  RUN=$run SAIF=$out/$run.saif openroad -no_init -no_splash -exit -threads 4 scripts/power.tcl \
    > "$out/$run.power.log" 2>&1 || { tail -5 "$out/$run.power.log"; fail "power analysis of the $run run"; }
  grep '^POWER ' "$out/$run.power.log" > "$out/$run.figures" || fail "no power figures for the $run run"
done

# standard-cell power and ratios
awk -v sram_mw=$sram_mw -v idle_limit=$idle_limit -v partial_limit=$partial_limit -v design="$design" '
  function field(line, key,    pattern) {
    pattern = key "=[^ ]+"
    if (!match(line, pattern))
      return ""
    return substr(line, RSTART + length(key) + 1, RLENGTH - length(key) - 1)
  }
  {
    run = field($0, "run")
    total[run] = field($0, "total_mw")
    macro[run] = field($0, "macro_mw")
    cell[run] = total[run] - macro[run]
    leakage[run] = field($0, "leakage_total_mw") - field($0, "leakage_macro_mw")
    macros[run] = field($0, "macros")
    annotated[run] = field($0, "annotated_pct")
    if (match($0, /parasitics=\{[^}]*\}/))
      parasitics = substr($0, RSTART + 12, RLENGTH - 13)
  }
  END {
    status = 0
    printf "design: %s\nparasitics: %s\n", design, parasitics
    printf "%-9s %10s %10s %10s %10s %9s\n", "run", "cells_mw", "leak_mw", "sram_mw", "total_mw", "activity"
    for (i = 1; i <= 3; i++) {
      run = i == 1 ? "workload" : i == 2 ? "idle" : "partial"
      if (!(run in total)) {
        printf "FAIL: no figures for the %s run\n", run
        exit 1
      }
      # the SRAM Liberty carries next to no power, so the planned figure is added instead
      sram = macro[run] < 0.01 * macros[run] ? sram_mw * macros[run] : macro[run]
      printf "%-9s %10.3f %10.3f %10.3f %10.3f %8.1f%%\n", run, cell[run], leakage[run], sram, cell[run] + sram, annotated[run]
      if (annotated[run] < 95) {
        printf "FAIL: activity annotates only %.1f%% of the pins in the %s run\n", annotated[run], run
        status = 1
      }
    }
    if (cell["workload"] <= 0) {
      print "FAIL: no full-load power"
      exit 1
    }
    idle_pct = 100 * cell["idle"] / cell["workload"]
    partial_pct = 100 * cell["partial"] / cell["workload"]
    printf "FIGURE power_full_mw %.3f\n", cell["workload"]
    printf "FIGURE power_idle_mw %.3f\n", cell["idle"]
    printf "FIGURE power_partial_mw %.3f\n", cell["partial"]
    printf "FIGURE leakage_full_mw %.3f\n", leakage["workload"]
    printf "FIGURE leakage_idle_mw %.3f\n", leakage["idle"]
    printf "FIGURE leakage_partial_mw %.3f\n", leakage["partial"]
    printf "FIGURE idle_ratio_pct %.1f\n", idle_pct
    printf "FIGURE partial_ratio_pct %.1f\n", partial_pct
    if (idle_pct > idle_limit) {
      printf "FAIL: idle power is %.1f%% of full load, at most %s%% allowed\n", idle_pct, idle_limit
      status = 1
    }
    if (partial_pct > partial_limit) {
      printf "FAIL: partial-load power is %.1f%% of full load, at most %s%% allowed\n", partial_pct, partial_limit
      status = 1
    }
    exit status
  }' "$out/workload.figures" "$out/idle.figures" "$out/partial.figures" | tee "$out/summary.txt"
status=${PIPESTATUS[0]}

if [ "$status" -ne 0 ]; then
  echo "FAIL see $out/summary.txt" > "$out/result.txt"
  exit 1
fi
echo "PASS $design" > "$out/result.txt"
