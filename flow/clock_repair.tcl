set block [ord::get_db_block]

# clock nets below a net, through the tree's buffers and inverters
proc clock_leaves {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set leaves [concat $leaves [clock_leaves [$output getNet]]]
        }
      }
    } else {
      incr sinks
    }
  }
  if {$sinks > 0} {
    lappend leaves $net
  }
  return $leaves
}

# SRAM clock pins on the register tree
# Each pin joins the leaf of its own clock net whose driver is nearest. The
# leaves of the root tree feed the clock gates and arrive well ahead of the
# registers, so the branch balancing below delays each SRAM clock as well.
foreach entry $::sram_clock_pins {
  lassign $entry name net_name
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [clock_leaves [$block findNet $net_name]] {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 933 "no leaf of $net_name for the clock of $name"
  }
  $pin connect $best
  utl::info FLW 934 [format "%s clocked from %s, %.1f um from its driver" $name [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

# long clock leaves
# With few sinks on the root net, the builder gave the free-running
# registers one leaf across the whole die: a flop 143 um from its driver
# saw a clock slew of 102 ps at TT. Sinks of a clock net that lie more than
# 70 um from its driver are grouped within 30 um of the farthest one, and
# each group gets a buffer of its own at its centre. The branch balancing
# below then sees the new delay.
proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master] ||
        ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets {*}[clock_tree_nets [$output getNet]]
        }
      }
    }
  }
  return $nets
}

# the SRAM pins were joined through odb, which the estimator must see
# before the first insert_buffer (EST-0104)
estimate_parasitics -placement
set far_limit [ord::microns_to_dbu 70]
set group_radius [ord::microns_to_dbu 30]
set split 0
foreach port {clk pclk} {
  foreach net [clock_tree_nets [[$block findBTerm $port] getNet]] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [instance_centre $driver] driver_x driver_y
    # sinks beyond the limit, farthest first; the builder's dummy loads stay
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
        continue
      }
      lassign [instance_centre [$iterm getInst]] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $far_limit} {
        lappend far [list $distance $x $y $iterm]
      }
    }
    set far [lsort -integer -decreasing -index 0 $far]
    while {[llength $far] > 0} {
      lassign [lindex $far 0] -> seed_x seed_y
      set group {}
      set rest {}
      foreach entry $far {
        lassign $entry -> x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $group_radius} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set far $rest
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach entry $group {
        lassign $entry -> x y iterm
        incr sum_x $x
        incr sum_y $y
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      set centre_x [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]]
      set centre_y [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]
      insert_buffer -load_pins $pins -buffer_cell BUFx12_ASAP7_75t_L -location [list $centre_x $centre_y] \
        -buffer_name clock_split_$split -net_name clock_split_$split
      utl::info FLW 937 [format "%s: %d far sinks moved behind clock_split_%d at (%.1f, %.1f)" \
        [$net getName] [llength $group] $split $centre_x $centre_y]
      incr split
    }
  }
}
utl::info FLW 938 "$split clock buffers added for far sinks"

# constraints with the tree built
# the port budgets now count from the mean clock arrival at the registers
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]

# register clock pins below a clock net, and the clock gates on the way
proc clock_sinks {net gates_name registers_name} {
  upvar $gates_name gates $registers_name registers
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          clock_sinks [$output getNet] gates registers
        }
      }
    } elseif {[string match ICG* $master]} {
      lappend gates $inst
      clock_sinks [[$inst findITerm GCLK] getNet] gates registers
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers [get_pins "[$inst getName]/CLK"]
    }
  }
}

# branches of the root tree, each by the pin ahead of it
# a branch is a clock gate with everything below it, a subtree of buffers
# that holds registers and no gate, or a single register or SRAM
proc clock_branches {net branches_name} {
  upvar $branches_name branches
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set gates {}
    set registers {}
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          clock_sinks [$output getNet] gates registers
          if {[llength $gates] > 0} {
            clock_branches [$output getNet] branches
          } elseif {[llength $registers] > 0} {
            dict set branches $pin $registers
          }
        }
      }
    } elseif {[string match ICG* $master]} {
      clock_sinks [[$inst findITerm GCLK] getNet] gates registers
      if {[llength $registers] > 0} {
        dict set branches $pin $registers
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" || [[$inst getMaster] isBlock]} {
      dict set branches $pin [list [get_pins $pin]]
    }
  }
}

proc mean_latency {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# branches of clk
# The builder places each clock gate by its own estimate of the subtree
# below, which left whole branches of the first placement up to 120 ps
# apart. Each branch of the root tree whose registers arrive early gets a
# buffer ahead of it for every 25 ps that it lies ahead of the latest branch
# as built. The target stays fixed, because a branch that overshoots it
# would otherwise raise it on every pass.
set branches {}
clock_branches [[$block findBTerm clk] getNet] branches

set step 25.0
set added 0
for {set pass 0} {$pass < 12} {incr pass} {
  estimate_parasitics -placement
  set means {}
  dict for {pin registers} $branches {
    dict set means $pin [mean_latency $registers]
  }
  if {$pass == 0} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
  }
  set inserted 0
  dict for {pin mean} $means {
    set count [expr {round(($target - $mean) / $step)}]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -load_pins [get_pins $pin] -buffer_cell BUFx4_ASAP7_75t_L \
        -buffer_name clock_balance_$added -net_name clock_balance_$added
      incr added
      incr inserted
    }
  }
  utl::info FLW 936 [format "balance pass %d: branches %.1f to %.1f ps, %d buffers added" $pass \
    [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $inserted]
  if {$inserted == 0} {
    break
  }
}
estimate_parasitics -placement

# setup, then hold at every corner
repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
