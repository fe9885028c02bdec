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

# constraints with the tree built
# the port budgets now count from the mean clock arrival at the registers
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]

# long clock leaves
# With few sinks on the root net, the builder gave the free-running
# registers two leaves across the whole die: a flop 143 um from its driver
# saw a clock slew of 102 ps at TT, and a group 60 um from the driver
# 61 ps, where every other register stays under 47 ps. Registers more
# than 70 um from their leaf's driver are grouped within 30 um of each
# other, and each group gets a buffer at its centre. A leaf that lost
# registers so, or that gives one a slew over 55 ps at the slow corner,
# then has its driver moved to the centre of the sinks it keeps, and a leaf
# still over 55 ps loses its registers beyond 35 um the same way. The
# branch balancing below sees the new delays.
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

proc centre_of {entries} {
  set sum_x 0
  set sum_y 0
  foreach entry $entries {
    incr sum_x [lindex $entry 0]
    incr sum_y [lindex $entry 1]
  }
  return [list [expr {$sum_x / [llength $entries]}] [expr {$sum_y / [llength $entries]}]]
}

# clock pins of registers and SRAMs, not of gates and buffers
proc clock_register {iterm} {
  set pin [[$iterm getMTerm] getName]
  return [expr {[$iterm isInputSignal] && ($pin eq "clk" ||
    ($pin eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]))}]
}

proc register_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[clock_register $iterm]} {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set worst [expr {max($worst, [get_property [get_pins $pin] slew_max])}]
    }
  }
  return $worst
}

# one leaf, with sinks beyond the given distance split off
proc split_leaf {net driver far_limit feed} {
  set block [ord::get_db_block]
  lassign [instance_centre $driver] driver_x driver_y
  set far {}
  set kept {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [instance_centre $inst] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $far_limit && [clock_register $iterm]} {
      lappend far [list $x $y $iterm $distance]
    } else {
      lappend kept [list $x $y]
    }
  }

  set far [lsort -integer -decreasing -index 3 $far]
  set groups 0
  while {[llength $far] > 0} {
    lassign [lindex $far 0] seed_x seed_y
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $::group_radius} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    set buffer [odb::dbInst_create $block $::split_master clock_split_$::split]
    # the net must not share the buffer's name, or SPEF nodes of the net
    # read as pins of the buffer (STA-1652)
    set leaf [odb::dbNet_create $block clock_split_net_$::split]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $leaf
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    $buffer setLocation {*}[centre_of $group]
    $buffer setPlacementStatus PLACED
    foreach entry $group {
      set iterm [lindex $entry 2]
      $iterm disconnect
      $iterm connect $leaf
    }
    incr ::split
    incr groups
  }
  if {[llength $kept] > 0} {
    $driver setLocation {*}[centre_of $kept]
  }
  return $groups
}

set slew_limit [sta::time_sta_ui 55e-12]
set ::group_radius [ord::microns_to_dbu 30]
set ::split_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set ::split 0
foreach far_limit [list [ord::microns_to_dbu 70] [ord::microns_to_dbu 35]] {
  estimate_parasitics -placement
  foreach port {clk pclk} {
    foreach net [clock_tree_nets [[$block findBTerm $port] getNet]] {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }
      # the first pass takes every leaf's far sinks, the second only
      # splits leaves that still give a register too much slew
      set worst [register_slew $net]
      if {$far_limit < [ord::microns_to_dbu 70] && $worst <= $slew_limit} {
        continue
      }
      # Far sinks are fed from ahead of the buffer that drives the leaf's
      # own feed where there is one, since their long wire takes about the
      # delay of the stage that they skip.
      set feed [[$driver findITerm A] getNet]
      if {$far_limit == [ord::microns_to_dbu 70]} {
        foreach iterm [$feed getITerms] {
          set upper [$iterm getInst]
          if {[$iterm isOutputSignal] && [string match BUF* [[$upper getMaster] getName]]} {
            set feed [[$upper findITerm A] getNet]
          }
        }
      }
      set groups [split_leaf $net $driver $far_limit $feed]
      if {$groups > 0 || $worst > $slew_limit} {
        utl::info FLW 937 [format "%s: %.1f ps, %d groups split off within %.0f um, driver centred" \
          [$net getName] [expr {1e12 * [sta::time_ui_sta $worst]}] $groups [ord::dbu_to_microns $far_limit]]
      }
    }
  }
}
utl::info FLW 938 "$::split clock buffers added for long leaves"

# leaves still over the limit
estimate_parasitics -placement
foreach port {clk pclk} {
  foreach net [clock_tree_nets [[$block findBTerm $port] getNet]] {
    set worst [register_slew $net]
    if {$worst > $slew_limit} {
      utl::warn FLW 940 [format "%s: clock slew %.1f ps at the slow corner" [$net getName] \
        [expr {1e12 * [sta::time_ui_sta $worst]}]]
    }
  }
}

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
# that holds registers and no gate, or a single register or SRAM. The
# transmit gate holds the unit gates, so its branches are found below it.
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
      if {[llength $gates] > 0} {
        clock_branches [[$inst findITerm GCLK] getNet] branches
      } elseif {[llength $registers] > 0} {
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
# Buffers ahead of a clock gate toggle in every cycle, and on route-4 they
# took 1.08 mW of the 3.11 mW of standard-cell power in the idle run. Below
# the gate they only run with it, but they take the same time from the
# gate's enable path, so a gated branch gets as many of its buffers below
# the gate as the enable's setup slack covers with 50 ps to spare.
set branches {}
clock_branches [[$block findBTerm clk] getNet] branches

set step 25.0
set added 0
set below {}
estimate_parasitics -placement
dict for {pin registers} $branches {
  if {[regexp {^(.*)/CLK$} $pin -> gate] && [string match ICG* [[[$block findInst $gate] getMaster] getName]]} {
    set slack [get_property [get_pins $gate/ENA] slack_max]
    dict set below $pin [expr {max(0, int(floor(($slack - 50.0) / $step)))}]
  }
}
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
      if {[dict exists $below $pin] && [dict get $below $pin] > 0} {
        set gate [$block findInst [string range $pin 0 end-4]]
        set loads {}
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
          if {[$iterm isInputSignal]} {
            lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          }
        }
        insert_buffer -load_pins $loads -buffer_cell BUFx4_ASAP7_75t_L \
          -buffer_name clock_balance_$added -net_name clock_balance_$added
        dict incr below $pin -1
      } else {
        insert_buffer -load_pins [get_pins $pin] -buffer_cell BUFx4_ASAP7_75t_L \
          -buffer_name clock_balance_$added -net_name clock_balance_$added
      }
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
source [file join [file dirname [info script]] scan_reorder.tcl]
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
