#!/bin/bash
# usage: scripts/kit_models.sh DIR    (prints the Icarus model files, one a line)
set -euo pipefail

kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
dir=$1
mkdir -p "$dir"
[ -d "$kit/stdcell" ] || { echo "no cell models in $kit/stdcell" >&2; exit 1; }

# the kit models only the R cells, so the L and SL ones are renamed copies without the UDPs
for file in "$kit"/stdcell/asap7sc7p5t_*_RVT_TT_*.v "$kit/stdcell/empty.v"; do
  echo "$file"
  for flavor in L SL; do
    copy=$dir/${flavor}_$(basename "$file")
    awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' "$file" \
      | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavor}/g" > "$copy"
    echo "$copy"
  done
done

# icarus rejects the edge paths in the SRAM models' specify blocks, which carry no delay here
for ram in fakeram_256x64 fakeram7_256x32; do
  [ -f "$kit/$ram.v" ] || { echo "no model $kit/$ram.v" >&2; exit 1; }
  awk '/^ *specify/ {skip = 1} !skip {print} /^ *endspecify/ {skip = 0}' "$kit/$ram.v" > "$dir/$ram.v"
  echo "$dir/$ram.v"
done
