set eco_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
set source [file tail $::env(METAL_SOURCE)]
load_design ../$source/6_final.odb ../$source/6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set ::block $block

# timing of the spare database from its own extraction, for the choice of
# the loads that move behind a tap buffer
set ::env(TIMING_SPEF) $::env(METAL_SOURCE)/6_final.spef
source [file join $eco_dir .. flow eco_timing.tcl]

# the plan: metal_gates, metal_registers, metal_rewires, metal_inputs
source $::env(METAL_PLAN)

set changes [open $::env(REPORTS_DIR)/eco_metal_changes.txt w]
set ::touched [dict create]

source [file join $eco_dir metal_procs.tcl]

set free [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set kind [spare_kind [[$inst getMaster] getName]]
  if {$kind eq ""} {
    continue
  }
  set input [expr {$kind eq "FLOP" ? "D" : [lindex [list A A1] [regexp {^(AOI|OAI)} $kind]]}]
  if {[is_tie_net [[$inst findITerm $input] getNet]]} {
    dict lappend free $kind $inst
  }
}
dict for {kind insts} $free {
  utl::info FLW 992 "free spare cells before the ECO: $kind [llength $insts]"
}

# A spare flop already in a chain of the register's clock keeps the chains
# as they are, so one within 40 um of the anchor is taken first.
proc take_spare {kind place {root ""}} {
  set best ""
  set best_distance ""
  foreach inst [dict get $::free $kind] {
    set d [distance [center $inst] $place]
    if {$root ne "" && [clock_root $inst] ne $root} {
      set d [expr {$d + [ord::microns_to_dbu 40.0]}]
    }
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    utl::error FLW 993 "no free spare $kind left"
  }
  dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $best]
  return $best
}

# clock tree below a gate or a port: leaf nets, those that reach a flop's
# clock pin through buffers only
proc clock_leaves {start_net} {
  set leaves {}
  set queue [list $start_net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {$pin eq "CLK" && [regexp {^(SDF|DFF)} $master]} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc nearest_leaf {leaves place} {
  set best ""
  set best_distance ""
  foreach net $leaves {
    set d [distance [net_place $net] $place]
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  return $best
}

# clock root of a flop: the port above its clock pin, through buffers and
# gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set input [expr {[regexp {^ICG} [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set net [[$cell findITerm $input] getNet]
  }
  return ""
}

# new nets of the plan
proc plan_net {name} {
  if {[info exists ::placeholder($name)]} {
    return $::placeholder($name)
  }
  set net [find_net $name]
  if {$net eq "NULL"} {
    if {![string match eco_lost_* $name]} {
      utl::error FLW 994 "the plan names a net $name that the database lacks"
    }
    set net [odb::dbNet_create $::block $name]
    puts $::changes "net new $name"
  }
  return $net
}

# places of the plan's existing nets
proc known_place {name} {
  if {[info exists ::placeholder($name)] || [string match eco_lost_* $name] && [find_net $name] eq "NULL"} {
    if {[info exists ::net_place($name)]} {
      return $::net_place($name)
    }
    return {}
  }
  if {$name in {TIELO TIEHI}} {
    return {}
  }
  return [net_place [find_net $name]]
}

proc mean_place {places} {
  set x 0
  set y 0
  set count 0
  foreach place $places {
    if {$place eq {}} {
      continue
    }
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# the rerouting starts before the first connection changes, so that the
# incremental global router sees every net that the ECO touches
source [file join $eco_dir .. flow route_layers.tcl]
if {[catch {global_route -start_incremental} message]} {
  utl::error FLW 989 "incremental global routing did not start: $message"
}

# loads that the plan's outputs reach: rewired pins and new flops' D
foreach rewire $metal_rewires {
  lassign $rewire cell pin net
  set ::net_place($net) [center [find_inst $cell]]
}

# every existing net with little slack that the new logic reads gets a
# single new load: a spare buffer near the net's driver, whose output carries
# the net's value to the new gates and to the net's loads that have setup
# slack to spare.
# A gate far from a driver would otherwise hang a long wire on the existing
# net; on the clk reset synchronizer's output that took the path into a
# clock gate's enable from +10.6 to -36.1 ps, and a tap buffer alone still
# left -34.1 ps behind the x1 flop of the count request.
set used {}
# a load moves behind a tap buffer if its setup slack at SS is at least this
# (ps): the buffer and its wire cost about 75 ps at SS, and a path may pass
# two tapped nets (at 80 ps, a path through two taps read -13.2 ps)
set ::tap_move_slack 200.0
set ::tap_of {}
set ::taps {}

# the nearest free spare cell of any of the kinds; a NAND2 or NOR2 input
# (0.92 to 0.94 fF) loads a driver more than an inverter's (0.58 fF), about
# as much as 2 um of wire, so those count 2 um farther
proc take_nearest {kinds place} {
  set best ""
  set best_kind ""
  set best_distance ""
  set best_rank ""
  foreach kind $kinds {
    if {![dict exists $::free $kind]} {
      continue
    }
    set penalty [expr {$kind in {NAND2 NOR2} ? [ord::microns_to_dbu 2.0] : 0}]
    foreach inst [dict get $::free $kind] {
      set d [distance [center $inst] $place]
      if {$best eq "" || $d + $penalty < $best_rank} {
        set best_rank [expr {$d + $penalty}]
        set best $inst
        set best_kind $kind
        set best_distance $d
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 986 "no free spare cell of $kinds left"
  }
  dict set ::free $best_kind [lsearch -all -inline -not -exact [dict get $::free $best_kind] $best]
  return [list $best $best_distance $best_kind]
}

# existing nets that the gates read, the one with least setup slack first,
# so that it gets the spare cells nearest its driver
set reads {}
set register_reads {}
foreach register $metal_registers {
  lassign $register name gate root d_net qn_net near
  lappend register_reads "D[llength $register_reads]" $d_net
}
foreach gate [concat $metal_gates [list [list FLOP $register_reads]]] {
  lassign $gate kind pins
  dict for {pin name} $pins {
    if {$pin ne "Y" && $name ni {TIELO TIEHI} && ![string match eco_lost_* $name] && ![dict exists $reads $name]} {
      set existing [find_net $name]
      if {$existing eq "NULL"} {
        utl::error FLW 988 "the plan reads a net $name that the database lacks"
      }
      set slack 1e9
      set driver [driver_of $existing]
      if {$driver ne "NULL"} {
        set driver_pin [get_pins -quiet [string map {\\ {}} "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
        if {$driver_pin ne ""} {
          set value [get_property $driver_pin slack_max]
          if {[string is double -strict $value]} {
            set slack $value
          }
        }
      }
      dict set reads $name [list $existing $slack]
    }
  }
}
set order {}
dict for {name entry} $reads {
  lappend order [list $name {*}$entry]
}
# A tap is a spare buffer, or two inverting spare cells in series (an
# inverter, or a NAND2 or NOR2 whose other input stays on its tie), where
# the first of them lies more than 3 um nearer the driver than any free
# buffer: a group has one buffer but six inverting cells.
foreach entry [lsort -real -index 2 $order] {
  lassign $entry name existing slack
  # a net with this much slack is read directly: a tap would only take the
  # spare cells near its driver from the logic (metal-11 tapped 39 nets and
  # put gates up to 56 um from their targets)
  if {$slack >= $::tap_move_slack} {
    continue
  }
  set place [net_place $existing]
  set tap_name [format "eco_lost_tap%d" [dict size $::tap_of]]
  set tap [odb::dbNet_create $block $tap_name]
  puts $changes "net new $tap_name"
  set buffer_distance 1e12
  set nearest_buffer ""
  foreach inst [expr {[dict exists $::free BUF] ? [dict get $::free BUF] : {}}] {
    set d [distance [center $inst] $place]
    if {$d < $buffer_distance} {
      set buffer_distance $d
      set nearest_buffer $inst
    }
  }
  lassign [take_nearest {INV NAND2 NOR2} $place] first first_distance first_kind
  if {$nearest_buffer ne "" && $buffer_distance <= $first_distance + [ord::microns_to_dbu 3.0]} {
    dict lappend ::free $first_kind $first
    set buffer [lindex [take_nearest BUF $place] 0]
    set cells [list $buffer]
    lappend used $buffer
    set ::net_place($tap_name) [center $buffer]
  } else {
    set second [lindex [take_nearest {INV NAND2 NOR2} [center $first]] 0]
    set middle [odb::dbNet_create $block "${tap_name}_n"]
    puts $changes "net new ${tap_name}_n"
    set cells [list $first $second $middle]
    lappend used $first $second
    set ::net_place($tap_name) [center $second]
  }
  set ::placeholder($tap_name) $tap
  dict set ::tap_of $name $tap_name
  # the existing loads with setup slack to spare move behind the tap too, so
  # that the net's driver carries less than before
  set moved {}
  foreach iterm [$existing getITerms] {
    # clock pins stay, and so do scan inputs: a chain's link passes no tap
    # (metal-7 put one behind a tap, and the floorplan check lost chain 0
    # after u_ctrl.u_sync_cnt.q)
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SI SE}} {
      continue
    }
    set load_pin [get_pins -quiet [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    if {$load_pin eq ""} {
      continue
    }
    set load_slack [get_property $load_pin slack_max]
    if {![string is double -strict $load_slack] || $load_slack >= $::tap_move_slack} {
      lappend moved $iterm
    }
  }
  lappend ::taps [list $cells $existing $tap $moved]
  puts $changes [format "tap %s (setup slack %.1f ps) on %s -> %s, %d loads moved" $name $slack \
    [join [lmap cell [lrange $cells 0 1] {$cell getName}] " and "] \
    $tap_name [llength $moved]]
}

set tapped_gates {}
foreach gate $metal_gates {
  lassign $gate kind pins
  set new_pins {}
  dict for {pin name} $pins {
    if {[dict exists $::tap_of $name] && $pin ne "Y"} {
      set name [dict get $::tap_of $name]
    }
    dict set new_pins $pin $name
  }
  lappend tapped_gates [list $kind $new_pins]
}
set metal_gates $tapped_gates
utl::info FLW 987 "[dict size $::tap_of] existing nets read through a tap near their driver"

# new registers first, each on a spare flop near its clock gate's leaves
# and the logic it reads
foreach register $metal_registers {
  lassign $register name gate root d_net qn_net near
  if {$gate ne ""} {
    set gate_cell [find_inst $gate]
    set leaves [clock_leaves [[$gate_cell findITerm GCLK] getNet]]
  } else {
    set port_net [[$block findBTerm $root] getNet]
    set leaves [clock_leaves $port_net]
  }
  if {[llength $leaves] == 0} {
    utl::error FLW 995 "no clock leaf below [expr {$gate ne "" ? $gate : $root}] for $name"
  }
  set anchor [center [find_inst $near]]
  set flop [take_spare FLOP $anchor $root]
  lappend used $flop
  set leaf [nearest_leaf $leaves [center $flop]]
  set had_root [clock_root $flop]
  move_pin $flop CLK $leaf
  set ::placeholder($qn_net) [[$flop findITerm QN] getNet]
  set ::net_place($qn_net) [center $flop]
  set ::register_flop($name) $flop
  set ::register_d($name) $d_net
  set ::register_from_root($name) $had_root
  puts $changes "register $name on [$flop getName] ([[$flop getMaster] getName]), clock [$leaf getName] below [expr {$gate ne "" ? $gate : $root}], was on $had_root"
}

# gates: each gate's target is the mean place of what drives its inputs and
# of what its output reaches, found by repeated averaging over the new logic,
# and the gates of the longest chains take their spare cells first. Placing
# gates one by one at their inputs alone spread a nine-gate chain over eight
# groups (metal-10, -591 ps).
set gate_count [llength $metal_gates]
set driver_gate {}
set readers {}
set index 0
foreach gate $metal_gates {
  lassign $gate kind pins
  dict set driver_gate [dict get $pins Y] $index
  incr index
}
set index 0
foreach gate $metal_gates {
  lassign $gate kind pins
  dict for {pin net} $pins {
    if {$pin ne "Y"} {
      dict lappend readers $net $index
    }
  }
  incr index
}
set sinks {}
foreach rewire $metal_rewires {
  lassign $rewire cell pin net
  dict lappend sinks $net [center [find_inst $cell]]
}
foreach register $metal_registers {
  lassign $register name gate root d_net qn_net near
  dict lappend sinks $d_net [center $::register_flop($name)]
}

proc gate_places {index targets} {
  global metal_gates driver_gate readers sinks
  lassign [lindex $metal_gates $index] kind pins
  set places {}
  dict for {pin net} $pins {
    if {$pin eq "Y"} {
      if {[dict exists $sinks $net]} {
        lappend places {*}[dict get $sinks $net]
      }
      if {[dict exists $readers $net]} {
        foreach reader [dict get $readers $net] {
          lappend places [lindex $targets $reader]
        }
      }
    } elseif {[dict exists $driver_gate $net]} {
      lappend places [lindex $targets [dict get $driver_gate $net]]
    } else {
      lappend places [known_place $net]
    }
  }
  return $places
}

set targets [lrepeat $gate_count {}]
for {set pass 0} {$pass < 60} {incr pass} {
  set next {}
  for {set index 0} {$index < $gate_count} {incr index} {
    lappend next [mean_place [gate_places $index $targets]]
  }
  set targets $next
}

# chain length through each gate: gates before it plus gates after it
set level [lrepeat $gate_count 0]
set height [lrepeat $gate_count 0]
for {set pass 0} {$pass < $gate_count} {incr pass} {
  set changed 0
  for {set index 0} {$index < $gate_count} {incr index} {
    lassign [lindex $metal_gates $index] kind pins
    dict for {pin net} $pins {
      if {$pin ne "Y" && [dict exists $driver_gate $net]} {
        set from [dict get $driver_gate $net]
        if {[lindex $level $from] + 1 > [lindex $level $index]} {
          lset level $index [expr {[lindex $level $from] + 1}]
          set changed 1
        }
        if {[lindex $height $index] + 1 > [lindex $height $from]} {
          lset height $from [expr {[lindex $height $index] + 1}]
          set changed 1
        }
      }
    }
  }
  if {!$changed} {
    break
  }
}
set order {}
for {set index 0} {$index < $gate_count} {incr index} {
  lappend order [list $index [expr {[lindex $level $index] + [lindex $height $index]}] [lindex $level $index]]
}
set order [lsort -integer -index 2 [lsort -integer -decreasing -index 1 $order]]
set order [lsort -integer -decreasing -index 1 $order]
foreach entry $order {
  set index [lindex $entry 0]
  lassign [lindex $metal_gates $index] kind pins
  set anchor [lindex $targets $index]
  if {$anchor eq {}} {
    set anchor [center [lindex $used end]]
  }
  set spare [take_spare $kind $anchor]
  lappend used $spare
  set ::net_place([dict get $pins Y]) [center $spare]
  set ::gate_inst([dict get $pins Y]) $spare
  puts $changes [format "gate %s on %s (%s), %.1f um from its target, chain of %d" $kind [$spare getName] \
    [[$spare getMaster] getName] [ord::dbu_to_microns [distance [center $spare] $anchor]] [lindex $entry 1]]
}

# connections
foreach gate $metal_gates {
  lassign $gate kind pins
  set spare $::gate_inst([dict get $pins Y])
  dict for {pin name} $pins {
    if {$name eq "TIELO" || $name eq "TIEHI"} {
      continue
    }
    move_pin $spare $pin [plan_net $name]
  }
}
foreach register $metal_registers {
  lassign $register name gate root d_net qn_net near
  if {[dict exists $::tap_of $d_net]} {
    set d_net [dict get $::tap_of $d_net]
  }
  move_pin $::register_flop($name) D [plan_net $d_net]
}
foreach entry $::taps {
  lassign $entry cells existing tap moved
  if {[llength $cells] == 1} {
    move_pin [lindex $cells 0] A $existing
    move_pin [lindex $cells 0] Y $tap
  } else {
    lassign $cells first second middle
    move_pin $first A $existing
    move_pin $first Y $middle
    move_pin $second A $middle
    move_pin $second Y $tap
  }
  foreach iterm $moved {
    move_pin [$iterm getInst] [[$iterm getMTerm] getName] $tap
  }
}
foreach rewire $metal_rewires {
  lassign $rewire cell pin net
  move_pin [find_inst $cell] $pin [plan_net $net]
}

# a flop whose register runs on the other clock moves to a chain of that
# clock: its chain neighbours are joined, and it goes in after the nearest
# flop of a chain of its new clock
proc scan_next {flop} {
  set queue [list [[$flop findITerm QN] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDF} $master]} {
        return $iterm
      }
      if {[regexp {^(BUF|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return NULL
}

# A used spare flop now takes its clock from another leaf than the flop
# before it in its chain, whose scan path then misses hold at FF (metal-5:
# -18.3 ps into the lost flag's flop on the ungated branch). Such a flop
# moves to follow the nearest flop of its own leaf, one whose next flop is
# on that leaf too where there is one, and its old neighbours are joined.
proc scan_previous {flop} {
  set net [[$flop findITerm SI] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

foreach register $metal_registers {
  lassign $register name gate root d_net qn_net near
  set flop $::register_flop($name)
  set leaf [[$flop findITerm CLK] getNet]
  set before [scan_previous $flop]
  if {$before ne "NULL" && [[$before findITerm CLK] getNet] eq $leaf} {
    continue
  }
  set si [$flop findITerm SI]
  set previous_net [$si getNet]
  set next [scan_next $flop]
  if {$next eq "NULL"} {
    utl::error FLW 996 "[$flop getName] ends a chain; the ECO does not move such a flop"
  }
  move_pin [$next getInst] SI $previous_net
  # nearest flop of the same leaf with a scan flop after it, one whose next
  # flop shares the leaf first
  set best ""
  set best_rank ""
  foreach sink [$leaf getITerms] {
    set inst [$sink getInst]
    if {$inst eq $flop || [[$sink getMTerm] getName] ne "CLK" || ![regexp {^SDFH} [[$inst getMaster] getName]]} {
      continue
    }
    # a synchronizer's first stage feeds its second stage only
    if {[regexp {\.u_sync_\w+\.meta} [$inst getName]]} {
      continue
    }
    set after [scan_next $inst]
    if {$after eq "NULL"} {
      continue
    }
    set shared [expr {[[[$after getInst] findITerm CLK] getNet] eq $leaf}]
    set rank [list [expr {1 - $shared}] [distance [center $inst] [center $flop]]]
    if {$best eq "" || [lindex $rank 0] < [lindex $best_rank 0] ||
        ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1])} {
      set best $inst
      set best_rank $rank
    }
  }
  if {$best eq ""} {
    utl::error FLW 997 "no flop of leaf [$leaf getName] to follow in a chain"
  }
  set after [scan_next $best]
  set link [[$best findITerm QN] getNet]
  move_pin $flop SI $link
  move_pin [$after getInst] SI [[$flop findITerm QN] getNet]
  puts $changes "chain [$flop getName] moved to follow [$best getName] on its leaf [$leaf getName]"
}

set counts [dict create]
foreach inst $used {
  dict incr counts [[$inst getMaster] getName]
}
dict for {master count} $counts {
  puts $changes "used $master $count"
}
foreach inst $used {
  puts $changes "used cell [$inst getName]"
}

# routing of the changed nets only; no cell is added, removed or moved, and
# the fill stays where it is
set rerouted [unroute_touched]
utl::info FLW 998 "[llength $used] spare cells used, $rerouted nets rerouted"
puts $changes "nets rerouted $rerouted"
close $changes

global_route -end_incremental -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_metal.rpt
source [file join $eco_dir route_retry.tcl]
eco_detailed_route $::env(REPORTS_DIR)/7_metal_drc.rpt
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc $::env(RESULTS_DIR)/6_final.sdc
