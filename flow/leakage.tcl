set block [ord::get_db_block]

# parasitics of the wires as routed
# A threshold swap keeps the cell's footprint and pins, so no wire changes
# and the source database's extraction serves the whole stage: the ECO's
# final report extracted the same wires with the same rules. The stage does
# not extract by itself, because extract_parasitics rewrites every wire of
# the database in its own order and drops the router's patch rectangles
# (69,991 RECT statements in the ECO's DEF, 605 after one extraction on
# route-9's database), and the GDS written from that database then missed
# wire pieces that the database kept (sign-off's gds/wires on leak-9).
set leakage_spef $::env(LEAKAGE_SOURCE)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $leakage_spef
}

# port budgets from this layout's mean clock arrival
# The database's constraints keep the reference registers of an earlier
# stage, which put port paths 9.3 ps off sign-off's on route-8. They are read
# again over the extracted wires, and the parasitics once more after them,
# since a load set after the parasitics is timed wrongly until they are
# read again.
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $leakage_spef
}

# margins, in ps
# Sign-off needs 10 ps of setup slack at SS and no hold violation at FF.
# On route-8's routed database this session read setup at most 0.9 ps above
# sign-off at any endpoint, and hold at most 2.0 ps above sign-off at the
# endpoints under 25 ps, which sets the floors below. Every path through a
# swapped cell keeps 11 ps of setup slack, and a swap may lower hold slack
# only where 3 ps remain.
set setup_floor 10.9
set hold_floor 2.0
set setup_margin [expr {[info exists ::env(LEAKAGE_SETUP_MARGIN)] ? $::env(LEAKAGE_SETUP_MARGIN) : 11.0}]
set hold_margin [expr {[info exists ::env(LEAKAGE_HOLD_MARGIN)] ? $::env(LEAKAGE_HOLD_MARGIN) : 3.0}]

# clock network
# Every cell from a clock port to a register's clock pin keeps its master:
# buffers, inverters, clock gates with the tree below them, and dummy loads.
set clock_cells {}
set nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![$iterm isInputSignal] || [dict exists $clock_cells $name] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {![string match ICG* [[$inst getMaster] getName]] &&
        [get_property [sta::find_pin $name/[[$iterm getMTerm] getName]] is_register_clock]} {
      continue
    }
    dict set clock_cells $name 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

# the database's name of an instance that the timer names
# The database keeps the brackets of a name escaped, and the timer does not.
proc instance_name {pin} {
  return [string map {[ \\[ ] \\]} [regsub {/[^/]*$} [get_full_name $pin] {}]]
}

# registers that port budgets count from
# Each port delay is given from the clock pin of one register near the mean
# arrival. A swap on that register's leaf changes the leaf's load and so
# moves every port path at once, which no check of a single swap sees, so
# the registers on those leaves keep their threshold.
set reference_sdc $::env(OBJECTS_DIR)/leakage.sdc
write_sdc $reference_sdc
set stream [open $reference_sdc]
set references [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} [read $stream]]
close $stream
set reference_leaf {}
foreach {match pin_name} $references {
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [sta::find_pin $pin_name]]] {
    dict set reference_leaf [instance_name $pin] 1
  }
}

# candidates
# Registers of the synchronizers keep their threshold, since a slower first
# stage resolves metastability more slowly.
set candidates {}
set kinds {}
set original {}
set skipped [dict create clock 0 dont_touch 0 synchronizer 0 reference 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master getType] ne "CORE" || ![regexp {^(.*)_ASAP7_75t_(SL|L)$} [$master getName] -> base flavor]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} {
    continue
  }
  if {[dict exists $clock_cells $name]} {
    dict incr skipped clock
    continue
  }
  if {[$inst isDoNotTouch]} {
    dict incr skipped dont_touch
    continue
  }
  set kind logic
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [get_property [sta::find_pin $name/[[$iterm getMTerm] getName]] is_register_clock]} {
      set kind register
    }
  }
  if {$kind eq "register" && [regexp {(^u_rst_|\.u_sync_)} $name]} {
    dict incr skipped synchronizer
    continue
  }
  if {[dict exists $reference_leaf $name]} {
    dict incr skipped reference
    continue
  }
  if {$kind eq "logic" && [string match hold* $name]} {
    set kind hold_buffer
  }
  dict set kinds $name $kind
  dict set original $name [$master getName]
  lappend candidates $inst
}
utl::info FLW 960 "[llength $candidates] candidates; left alone: [join [lmap {key value} $skipped {list $value $key}] {, }]"

# worst slack through a pin, with unconstrained pins at infinity
proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  if {![string is double -strict $slack]} {
    return 1e30
  }
  return $slack
}

# pins whose slack a swap can lower
# A swap changes the cell's own delays and the load on the nets into it, so
# every path that it slows runs through one of its outputs, its data inputs
# (for a register) or the driver of one of its inputs.
proc affected_pins {inst kind} {
  set name [$inst getName]
  set own {}
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [sta::find_pin $name/[[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      lappend own $pin
    } elseif {![get_property $pin is_register_clock]} {
      if {$kind eq "register"} {
        lappend own $pin
      }
      lappend drivers {*}[get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      foreach bterm [[$iterm getNet] getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          lappend drivers [get_ports [$bterm getName]]
        }
      }
    }
  }
  return [list $own $drivers]
}

# A group of swaps is checked at once. Every pin that it affects must keep
# its slack at the start of the stage or the margin, whichever is lower, and
# the swaps that affect a pin that does not are set back until the rest
# pass. Comparing with the first reading of each pin keeps many small
# losses from adding up. The timer is brought up to date once for each
# round, which costs about as much for one swap as for a hundred.
set first_reading {}
proc try_swaps {entries} {
  global first_reading setup_margin hold_margin
  set pins {}
  set users {}
  set former {}
  foreach entry $entries {
    lassign $entry inst target kind
    set name [$inst getName]
    lassign [affected_pins $inst $kind] own drivers
    foreach pin [concat $own $drivers] {
      set pin_name [get_full_name $pin]
      if {![dict exists $first_reading $pin_name]} {
        dict set first_reading $pin_name [list [pin_slack $pin max] [pin_slack $pin min]]
      }
      dict set pins $pin_name $pin
      dict lappend users $pin_name $name
    }
    set instance [sta::find_instance $name]
    dict set former $name [list $instance [get_property $instance ref_name] $entry]
  }
  dict for {name record} $former {
    lassign $record instance master entry
    replace_cell $instance [lindex $entry 1]
  }
  while {[dict size $former] > 0} {
    set failed {}
    dict for {pin_name pin} $pins {
      set active {}
      foreach name [dict get $users $pin_name] {
        if {[dict exists $former $name]} {
          lappend active $name
        }
      }
      if {[llength $active] == 0} {
        continue
      }
      lassign [dict get $first_reading $pin_name] setup hold
      if {[pin_slack $pin max] < min($setup, $setup_margin) - 0.01 ||
          [pin_slack $pin min] < min($hold, $hold_margin) - 0.01} {
        foreach name $active {
          dict set failed $name 1
        }
      }
    }
    if {[dict size $failed] == 0} {
      break
    }
    foreach name [dict keys $failed] {
      if {[dict exists $former $name]} {
        lassign [dict get $former $name] instance master
        replace_cell $instance $master
        dict unset former $name
      }
    }
  }
  return [lmap record [dict values $former] {lindex $record 2}]
}

# standard-cell leakage at each corner, in mW
proc leakage_mw {} {
  set figures {}
  foreach corner $::env(CORNERS) {
    set power [sta::design_power [sta::find_scene $corner]]
    lappend figures $corner [format %.4f [expr {1e3 * ([lindex $power 2] - [lindex $power 18])}]]
  }
  return $figures
}

# every timing endpoint with its slack
proc endpoint_slacks {} {
  set pins [concat [all_registers -data_pins] [all_outputs]]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend pins [sta::find_pin [$inst getName]/ENA]
    } elseif {[[$inst getMaster] isBlock]} {
      lappend pins {*}[get_pins -quiet [$inst getName]/* -filter "direction==input"]
    }
  }
  set slacks {}
  foreach pin $pins {
    dict set slacks [get_full_name $pin] [list [pin_slack $pin max] [pin_slack $pin min]]
  }
  return $slacks
}

set start [clock seconds]
set leakage_before [leakage_mw]
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
set endpoints_before [endpoint_slacks]
set limits_before [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# SLVT to LVT, then LVT to RVT
# Within each step the cells with the most slack go first, 128 at a time.
foreach {from to} {SL L L R} {
  set order {}
  foreach inst $candidates {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_$from $master]} {
      continue
    }
    set target [regsub {_ASAP7_75t_(SL|L)$} $master _ASAP7_75t_$to]
    if {[[ord::get_db] findMaster $target] eq "NULL" || [get_lib_cells -quiet */$target] eq ""} {
      continue
    }
    set slack 1e30
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set slack [expr {min($slack, [pin_slack [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] max])}]
      }
    }
    if {$slack >= $setup_margin} {
      lappend order [list $slack $inst $target]
    }
  }
  set order [lsort -real -decreasing -index 0 $order]
  set kept 0
  set step_start [clock seconds]
  for {set index 0} {$index < [llength $order]} {incr index 128} {
    set group {}
    foreach entry [lrange $order $index [expr {$index + 127}]] {
      lassign $entry slack inst target
      lappend group [list $inst $target [dict get $kinds [$inst getName]]]
    }
    incr kept [llength [try_swaps $group]]
  }
  utl::info FLW 961 "$from to $to: [llength $order] tried, $kept swapped, [expr {[clock seconds] - $step_start}] s"
}

# slew and capacitance
# A weaker driver can take its net over a Liberty limit, and a swapped load
# can do the same to the net that drives it, which the slack checks do not
# see. Every swapped cell on a net that breaks a limit is set back, on nets
# that broke it before the stage too.
set set_back 0
set report $::env(OBJECTS_DIR)/leakage_limits.rpt
for {set pass 0} {$pass < 4} {incr pass} {
  report_check_types -max_slew -max_capacitance -violators -max_count 100000 -no_line_splits > $report
  set stream [open $report]
  set lines [split [read $stream] \n]
  close $stream
  set nets {}
  foreach line $lines {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
      set pin [get_ports -quiet $pin_name]
    }
    if {$pin ne ""} {
      set net [get_nets -of_objects $pin]
      dict set nets [get_full_name $net] $net
    }
  }
  set restored 0
  dict for {net_name net} $nets {
    foreach pin [get_pins -quiet -of_objects $net] {
      set name [instance_name $pin]
      if {[dict exists $original $name] && [get_property [sta::find_instance $name] ref_name] ne [dict get $original $name]} {
        replace_cell [sta::find_instance $name] [dict get $original $name]
        incr restored
      }
    }
  }
  incr set_back $restored
  if {$restored == 0} {
    break
  }
}
set limits_after [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
utl::info FLW 962 "slew and capacitance violations: $limits_before before, $limits_after after; $set_back swaps set back"

# endpoints against the floors
# Every endpoint keeps its slack at the start of the stage or the floor,
# whichever is lower. Where one does not, every swapped cell in its fan-in
# and on the nets that the fan-in drives is set back, with the clock paths
# of both ends and of the register that a port budget counts from. The
# timer carries the worst slew of all inputs of a gate to its output, so a
# swap on a side input slows the path as well, and a register's clock pin
# moves the clock of everything below its clock net.
proc lost_endpoints {} {
  global endpoints_before setup_floor hold_floor
  set lost {}
  dict for {pin_name slacks} [endpoint_slacks] {
    lassign $slacks setup hold
    lassign [dict get $endpoints_before $pin_name] setup_first hold_first
    if {$setup < min($setup_first, $setup_floor) - 0.05 || $hold < min($hold_first, $hold_floor) - 0.05} {
      dict set lost $pin_name [format "%s (setup %.2f to %.2f ps, hold %.2f to %.2f ps)" \
        $pin_name $setup_first $setup $hold_first $hold]
    }
  }
  return $lost
}

set lost_report $::env(OBJECTS_DIR)/leakage_lost.rpt
file delete $lost_report
set path_set_back 0
for {set pass 0} {$pass < 4} {incr pass} {
  set lost [lost_endpoints]
  if {[dict size $lost] == 0} {
    break
  }
  utl::info FLW 966 "pass $pass: [dict size $lost] endpoints below their floor: [join [lrange [dict values $lost] 0 4] {, }]"
  set names {}
  foreach pin_name [dict keys $lost] {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
      set pin [get_ports $pin_name]
    }
    foreach side {max min} {
      set path_report $::env(OBJECTS_DIR)/leakage_path.rpt
      report_checks -to $pin -path_delay $side -format full_clock_expanded -fields {input_pin} -digits 2 > $path_report
      set stream [open $path_report]
      set text [read $stream]
      close $stream
      set stream [open $lost_report a]
      puts $stream $text
      close $stream
      foreach cell [get_fanin -to $pin -flat -only_cells] {
        foreach cell_pin [get_pins -quiet -of_objects $cell -filter "direction==output"] {
          foreach net_pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $cell_pin]] {
            dict set names [instance_name $net_pin] 1
          }
        }
      }
      foreach {match path_pin_name} [regexp -all -line -inline {^\s*[-0-9.]+\s+[-0-9.]+\s+[\^v]\s+(\S+/\S+)\s+\(} $text] {
        set path_pin [sta::find_pin $path_pin_name]
        if {$path_pin eq "NULL" || $path_pin eq ""} {
          continue
        }
        foreach net_pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $path_pin]] {
          dict set names [instance_name $net_pin] 1
        }
      }
    }
  }
  set restored 0
  foreach name [dict keys $names] {
    if {[dict exists $original $name] && [get_property [sta::find_instance $name] ref_name] ne [dict get $original $name]} {
      replace_cell [sta::find_instance $name] [dict get $original $name]
      incr restored
    }
  }
  incr path_set_back $restored
  if {$restored == 0} {
    break
  }
}
set lost [lost_endpoints]
utl::info FLW 967 "$path_set_back swaps set back for endpoints below their floor"

# swaps by threshold and kind of cell
set counts {}
set total 0
foreach inst $candidates {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $original $name]} {
    regexp {_ASAP7_75t_(SL|L)$} [dict get $original $name] -> from
    regexp {_ASAP7_75t_(SL|L|R)$} $master -> to
    dict incr counts "$from to $to, [dict get $kinds $name]"
    incr total
  }
}
dict for {key count} $counts {
  utl::info FLW 963 [format "%5d %s" $count $key]
}
utl::info FLW 964 [format "%d cells swapped; leakage %s mW before, %s mW after; setup %.1f ps before, %.1f ps after; hold %.1f ps before, %.1f ps after; %d s" \
  $total $leakage_before [leakage_mw] [expr {1e12 * $setup_before}] [expr {1e12 * [sta::worst_slack_cmd max]}] \
  [expr {1e12 * $hold_before}] [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {[clock seconds] - $start}]]
if {[dict size $lost] > 0 || [lindex $limits_after 0] > [lindex $limits_before 0] || [lindex $limits_after 1] > [lindex $limits_before 1]} {
  utl::error FLW 965 "[dict size $lost] endpoints below their floor after the swaps, slew and capacitance violations $limits_before before and $limits_after after: [join [lrange [dict values $lost] 0 9] {, }]"
}
