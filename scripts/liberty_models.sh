#!/bin/bash
# usage: scripts/liberty_models.sh DIR    (prints the two-state model files, one a line)
set -euo pipefail

platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
dir=$1
mkdir -p "$dir"

# cells with a function, typical corner, every Vt
libraries=()
for group in AO OA INVBUF SIMPLE SEQ; do
  for vt in LVT RVT SLVT; do
    matches=("$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*)
    [ -f "${matches[0]}" ] || { echo "no $group $vt Liberty in $platform/lib/NLDM" >&2; exit 1; }
    libraries+=("${matches[0]}")
  done
done

commands=""
for library in "${libraries[@]}"; do
  commands+="read_liberty -ignore_miss_func $library; "
done
yosys -q -l "$dir/yosys.log" -p "$commands write_verilog -noattr $dir/cells.v" > /dev/null
echo "$dir/cells.v"

# clock gates
# The Liberty gives the integrated clock gates no function, so each one gets
# a latch that is open while CLK is low.
gates=$(for library in "${libraries[@]}"; do zcat -f "$library"; done \
  | sed -nE 's/^\s*cell\s*\((ICG[A-Za-z0-9]+_ASAP7_75t_[A-Z]+)\).*/\1/p' | sort -u)
[ -n "$gates" ] || { echo "no clock gates in the Liberty" >&2; exit 1; }
for gate in $gates; do
  cat << EOF
module $gate (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable;
  always @*
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

EOF
done > "$dir/clock_gates.v"
echo "$dir/clock_gates.v"

for ram in fakeram_256x64 fakeram7_256x32; do
  [ -f "$platform/verilog/$ram.v" ] || { echo "no model $platform/verilog/$ram.v" >&2; exit 1; }
  echo "$platform/verilog/$ram.v"
done
