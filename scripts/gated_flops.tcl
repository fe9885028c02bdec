source [file join [file dirname [info script]] load_design.tcl]

set target_pct 90.0

# walk up the clock net through buffers and inverters to the first other driver
proc clock_origin {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return "unconnected"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    # The transmit gate stops whole units between PPDUs and says nothing of
    # the gating by stage, so a flop that it alone gates counts as ungated.
    if {[regexp {^ICGx} $master]} {
      if {[regexp {^u_cg_tx[./]} [$inst getName]]} {
        return "the transmit gate alone"
      }
      return "gate"
    }
    if {![regexp {^(BUF|INV|CKINV|HB[0-9])} $master]} {
      return "cell $master"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "loop"
}

# own flops
set flops 0
set synchronizers {}
set gated 0
set latches 0
array set ungated {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    continue
  }
  set master_name [$master getName]
  if {[regexp {^(DHL|DLL)} $master_name]} {
    incr latches
    continue
  }
  if {![regexp {^(DFF|SDF|ASYNC_DFF)} $master_name]} {
    continue
  }
  if {[regexp {u_rst_(clk|pclk)[./]} [$inst getName]]} {
    lappend synchronizers [$inst getName]
    continue
  }
  incr flops
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    puts "FAIL: [$inst getName] ($master_name) has no CLK pin"
    exit 1
  }
  set origin [clock_origin [$clock_pin getNet]]
  if {$origin eq "gate"} {
    incr gated
  } else {
    lappend ungated($origin) [$inst getName]
  }
}

# report
puts "design: $design_source"
puts "reset-synchronizer flops left out: [llength $synchronizers]"
foreach name $synchronizers {
  puts "  $name"
}
puts "latches (not counted): $latches"
puts "own flops: $flops, behind a clock gate: $gated"
set transmit_alone "the transmit gate alone"
if {[info exists ungated($transmit_alone)]} {
  set with_transmit [expr {$gated + [llength $ungated($transmit_alone)]}]
  puts [format "with the transmit gate alone counted too: %.1f%%" [expr {100.0 * $with_transmit / max($flops, 1)}]]
}
foreach origin [lsort [array names ungated]] {
  set names $ungated($origin)
  puts [format "  not gated, clock from %s: %d (e.g. %s)" $origin [llength $names] [lrange $names 0 2]]
}

if {[llength $synchronizers] != 4} {
  puts "FAIL: expected exactly four reset-synchronizer flops, found [llength $synchronizers]"
  exit 1
}
if {$flops == 0} {
  puts "FAIL: no flops found"
  exit 1
}

set pct [expr {100.0 * $gated / $flops}]
puts [format "FIGURE clock_gated_flops_pct %.1f" $pct]
if {$pct < $target_pct} {
  puts [format "FAIL: %.1f%% of own flops behind a clock gate, at least %.0f%% required" $pct $target_pct]
  exit 1
}
puts "PASS"
