set eco_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
set source [file tail $::env(METAL_SOURCE)]
load_design ../$source/6_final.odb ../$source/6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set ::block $block

# the plan: metal_gates, metal_registers, metal_rewires, metal_inputs
source $::env(METAL_PLAN)

set changes [open $::env(REPORTS_DIR)/eco_metal_changes.txt w]
set ::touched [dict create]

proc touch {net} {
  dict set ::touched [$net getName] 1
}

proc database_name {name} {
  return [string map {[ \\[ ] \\] / \\/} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [database_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 990 "no cell $name in the database"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet [database_name $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet $name]
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# where an existing net starts: its driver, or its port
proc net_place {net} {
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    return [center [$driver getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 991 "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  puts $::changes "pin [$inst getName]/$pin [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
}

# spare cells, by function, with the tie-held ones free
proc spare_kind {master} {
  foreach {pattern kind} {^SDFH FLOP ^NAND2 NAND2 ^NOR2 NOR2 ^INV INV ^XOR2 XOR2 ^AOI22 AOI22 ^OAI22 OAI22 ^BUF BUF} {
    if {[regexp $pattern $master]} {
      return $kind
    }
  }
  return ""
}

proc is_tie_net {net} {
  if {$net eq "NULL"} {
    return 1
  }
  set driver [driver_of $net]
  return [expr {$driver ne "NULL" && [regexp {^TIE} [[[$driver getInst] getMaster] getName]]}]
}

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

# loads that the plan's outputs reach: rewired pins and new flops' D
foreach rewire $metal_rewires {
  lassign $rewire cell pin net
  set ::net_place($net) [center [find_inst $cell]]
}

# new registers first, each on a spare flop near its clock gate's leaves
# and the logic it reads
set used {}
foreach register $metal_registers {
  lassign $register name gate root d_net qn_net near
  if {$gate ne ""} {
    set gate_inst [find_inst $gate]
    set leaves [clock_leaves [[$gate_inst findITerm GCLK] getNet]]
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

# gates: repeatedly place the one with most known neighbours
set pending $metal_gates
while {[llength $pending] > 0} {
  set best_index -1
  set best_known -1
  set index 0
  foreach gate $pending {
    lassign $gate kind pins
    set known 0
    dict for {pin net} $pins {
      if {[known_place $net] ne {}} {
        incr known
      }
    }
    if {$known > $best_known} {
      set best_known $known
      set best_index $index
    }
    incr index
  }
  set gate [lindex $pending $best_index]
  set pending [lreplace $pending $best_index $best_index]
  lassign $gate kind pins
  set places {}
  dict for {pin net} $pins {
    lappend places [known_place $net]
  }
  set anchor [mean_place $places]
  if {$anchor eq {}} {
    set anchor [center [lindex $used end]]
  }
  set spare [take_spare $kind $anchor]
  lappend used $spare
  set ::net_place([dict get $pins Y]) [center $spare]
  set ::gate_inst([dict get $pins Y]) $spare
  puts $changes "gate $kind on [$spare getName] ([[$spare getMaster] getName])"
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
  move_pin $::register_flop($name) D [plan_net $d_net]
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

foreach register $metal_registers {
  lassign $register name gate root d_net qn_net near
  set flop $::register_flop($name)
  if {$::register_from_root($name) eq $root} {
    continue
  }
  set si [$flop findITerm SI]
  set previous_net [$si getNet]
  set next [scan_next $flop]
  if {$next eq "NULL"} {
    utl::error FLW 996 "[$flop getName] ends a chain; the ECO does not move such a flop"
  }
  move_pin [$next getInst] SI $previous_net
  # nearest flop of the new clock with a scan flop after it
  set best ""
  set best_distance ""
  foreach inst [$block getInsts] {
    if {$inst eq $flop || ![regexp {^SDFH} [[$inst getMaster] getName]]} {
      continue
    }
    set d [distance [center $inst] [center $flop]]
    if {$best ne "" && $d >= $best_distance} {
      continue
    }
    if {[clock_root $inst] ne $root} {
      continue
    }
    if {[scan_next $inst] eq "NULL"} {
      continue
    }
    set best $inst
    set best_distance $d
  }
  if {$best eq ""} {
    utl::error FLW 997 "no flop of $root to follow in a chain"
  }
  set after [scan_next $best]
  set link [[$best findITerm QN] getNet]
  move_pin $flop SI $link
  move_pin [$after getInst] SI [[$flop findITerm QN] getNet]
  puts $changes "chain [$flop getName] moved from a chain of $::register_from_root($name) to follow [$best getName] on $root"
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
set rerouted 0
dict for {name flag} $::touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  incr rerouted
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 998 "[llength $used] spare cells used, $rerouted nets rerouted"
puts $changes "nets rerouted $rerouted"
close $changes

global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_metal.rpt -verbose
source [file join $eco_dir route_retry.tcl]
eco_detailed_route $::env(REPORTS_DIR)/7_metal_drc.rpt
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc $::env(RESULTS_DIR)/6_final.sdc
