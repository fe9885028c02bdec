#!/bin/bash
# usage: tests/scan/break_chain.sh NETLIST COPY
set -euo pipefail

netlist=$1
copy=$2
mkdir -p "$(dirname "$copy")"

# The middle scan flop in file order takes its scan input from the output of
# the flop a quarter of the netlist further on, so its chain no longer runs
# from its own scan input.
awk -v copy="$copy" '
  function flop_start(line) {
    return line ~ /^[ \t]*SDF[HL]x[0-9]+_ASAP7_75t_(R|L|SL)[ \t]/
  }

  /^[ \t]*[A-Za-z]/ {
    inside = flop_start($0)
  }

  NR == FNR {
    if (flop_start($0)) {
      flops++
      name[flops] = $2
    }
    if (inside && match($0, /\.QN\([^)]*\)/))
      output[flops] = substr($0, RSTART + 4, RLENGTH - 5)
    next
  }

  FNR == 1 {
    victim = int(flops / 2)
    source = (victim + int(flops / 4)) % flops + 1
    if (flops < 2 || output[source] == "") {
      print "no scan flop to break in the netlist" > "/dev/stderr"
      failed = 1
      exit 1
    }
    flop = 0
  }

  {
    if (flop_start($0))
      flop++
    if (inside && flop == victim && !done && match($0, /\.SI\([^)]*\)/)) {
      printf "scan input of %s moved from %s to %s, the output of %s\n", name[victim],
        substr($0, RSTART + 4, RLENGTH - 5), output[source], name[source] > "/dev/stderr"
      $0 = substr($0, 1, RSTART - 1) ".SI(" output[source] ")" substr($0, RSTART + RLENGTH)
      done = 1
    }
    print > copy
  }

  END {
    if (failed)
      exit 1
    if (!done) {
      print "no scan input found on the middle scan flop" > "/dev/stderr"
      exit 1
    }
  }
' "$netlist" "$netlist"
