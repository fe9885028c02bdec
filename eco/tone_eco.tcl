set eco_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
set source [file tail $::env(TONE_SOURCE)]
load_design ../$source/6_final.odb ../$source/6_final.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set ::block [ord::get_db_block]
set block $::block
set db [ord::get_db]

# cones of the resynthesized netlist: eco_patterns, eco_registers, eco_cells
# and eco_bounds
source $::env(TONE_CONES)

# the database keeps the brackets of a name escaped
proc base_name {name} {
  regsub {\$_[A-Z0-9_]+_$} [string map {\\[ [ \\] ] \\/ /} $name] {} base
  return $base
}

proc database_name {name} {
  return [string map {[ \\[ ] \\] / \\/} $name]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc read_by_any {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [signal_loads [$iterm getNet]] > 0} {
      return 1
    }
  }
  return 0
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

# new cells take the regular threshold, and repair swaps the critical ones
proc regular_master {name} {
  regsub {_ASAP7_75t_(SL|L|R)$} $name {_ASAP7_75t_R} name
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 970 "no master $name"
  }
  return $master
}

proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ASYNC_DFF|ICG|DHL|DLL)} [$master getName]]}]
}

# nets whose pins change, for rerouting
set ::touched {}
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] 1
  }
}

set before_cells [llength [$block getInsts]]

# registers of the database and of the new netlist, matched by RTL name
set database_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
    dict set database_registers [base_name [$inst getName]] $inst
  }
}
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name base master data siblings
  dict set new_registers $base $entry
}
set old_registers {}
dict for {base inst} $database_registers {
  foreach pattern $eco_patterns {
    if {[regexp $pattern $base]} {
      dict set old_registers $base $inst
    }
  }
}
set kept {}
set added {}
set removed {}
dict for {base entry} $new_registers {
  if {[dict exists $old_registers $base]} {
    lappend kept $base
  } else {
    lappend added $base
  }
}
dict for {base inst} $old_registers {
  if {![dict exists $new_registers $base]} {
    lappend removed $base
  }
}
utl::info FLW 971 "registers: [llength $kept] rebuilt, [llength $added] added, [llength $removed] removed"

# old cones, back to registers, clock gates, macros and ports
set candidates {}
set frontier {}
foreach base [concat $kept $removed] {
  set net [[[dict get $old_registers $base] findITerm D] getNet]
  if {$net ne "NULL"} {
    lappend frontier $net
  }
}
set visited {}
while {[llength $frontier] > 0} {
  set frontier [lassign $frontier net]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[sequential $inst] || [dict exists $candidates [$inst getName]]} {
    continue
  }
  dict set candidates [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend frontier [$iterm getNet]
    }
  }
}
utl::info FLW 972 "[dict size $candidates] cells in the old cones"

# registers' data inputs come off their old cones
foreach base [concat $kept $removed] {
  set iterm [[dict get $old_registers $base] findITerm D]
  touch [$iterm getNet]
  $iterm disconnect
}

# registers that keep their RTL name take the new netlist's full name
foreach base $kept {
  set inst [dict get $old_registers $base]
  set name [lindex [dict get $new_registers $base] 0]
  if {[$inst getName] ne [database_name $name]} {
    $inst rename [database_name $name]
  }
}

# added registers: scan flops on the clock leaf of a removed register under
# the same gate, else of a sibling, each in the chain position of a removed
# register, or after the last one
set removed_sorted [lsort $removed]
set clock_donors {}

# the clock gate or port above a clock net, through the tree's buffers
proc clock_gate_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set next NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}
set added_sorted [lsort $added]
set scan_enable [[$block findBTerm scan_en] getNet]
set created_registers {}
set position 0
set previous ""
foreach base $added_sorted {
  lassign [dict get $new_registers $base] name base master data siblings
  regexp {^DFFHQNx([0-9])_ASAP7_75t_} $master -> drive
  set scan_master [regular_master SDFHx${drive}_ASAP7_75t_R]
  set clock NULL
  set enable NULL
  # a removed register's clock leaf under the same gate first, so that no
  # leaf of the tree is left without a load
  set gate [lindex [dict get $new_registers $base] 5]
  foreach donor $removed_sorted {
    if {[dict exists $clock_donors $donor]} {
      continue
    }
    set old [dict get $old_registers $donor]
    if {[clock_gate_of [[$old findITerm CLK] getNet]] eq [database_name $gate]} {
      set clock [[$old findITerm CLK] getNet]
      set enable [[$old findITerm SE] getNet]
      dict set clock_donors $donor 1
      break
    }
  }
  foreach sibling [expr {$clock eq "NULL" ? $siblings : {}}] {
    set sibling_base [base_name $sibling]
    if {[dict exists $database_registers $sibling_base] && [lsearch $removed $sibling_base] < 0} {
      set other [dict get $database_registers $sibling_base]
      set clock [[$other findITerm CLK] getNet]
      set enable [[$other findITerm SE] getNet]
      break
    }
  }
  if {$clock eq "NULL"} {
    utl::error FLW 973 "no clock leaf for the added register $name"
  }
  set inst [odb::dbInst_create $block $scan_master [database_name $name]]
  [$inst findITerm CLK] connect $clock
  [$inst findITerm SE] connect $enable
  set output [odb::dbNet_create $block "eco_q_[regsub -all {[^A-Za-z0-9_]} $base _]"]
  [$inst findITerm QN] connect $output
  touch $clock
  touch $enable
  if {$position < [llength $removed_sorted]} {
    # the removed register's chain neighbours
    set old [dict get $old_registers [lindex $removed_sorted $position]]
    [$inst findITerm SI] connect [[$old findITerm SI] getNet]
    touch [[$old findITerm SI] getNet]
    $old setUserFlag1
  } else {
    # after the previous added register
    set before [dict get $created_registers $previous]
    set before_output [[$before findITerm QN] getNet]
    [$inst findITerm SI] connect $before_output
    dict set chain_after $base $previous
  }
  dict set created_registers $base $inst
  set previous $base
  incr position
}

# nets of the new netlist in the database
set ::net_map {}
set ties {}
foreach entry $eco_bounds {
  lassign $entry net kind reference pin
  switch $kind {
    pin {
      set reference_base [base_name $reference]
      if {[dict exists $created_registers $reference_base]} {
        set inst [dict get $created_registers $reference_base]
      } elseif {[dict exists $database_registers $reference_base]} {
        set inst [dict get $database_registers $reference_base]
      } else {
        set inst [$block findInst [database_name $reference]]
      }
      if {$inst eq "NULL"} {
        utl::error FLW 974 "cone input $reference/$pin is not in the database"
      }
      set database_net [[$inst findITerm $pin] getNet]
    }
    port {
      set database_net [[$block findBTerm $reference] getNet]
      # past the port's input buffer
      foreach iterm [$database_net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set database_net [output_net [$iterm getInst]]
        }
      }
    }
    constant {
      if {![dict exists $ties $reference]} {
        set tie_master [expr {$reference eq "1" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
        set tie [odb::dbInst_create $block [regular_master $tie_master] eco_tie_$reference]
        set tie_net [odb::dbNet_create $block eco_tie_${reference}_net]
        [$tie findITerm [expr {$reference eq "1" ? "H" : "L"}]] connect $tie_net
        dict set ties $reference $tie_net
      }
      set database_net [dict get $ties $reference]
    }
  }
  if {$database_net eq "NULL"} {
    utl::error FLW 975 "cone input $net has no net in the database"
  }
  dict set ::net_map $net $database_net
}

proc mapped_net {net} {
  if {![dict exists $::net_map $net]} {
    set created [odb::dbNet_create $::block "eco_[regsub -all {[^A-Za-z0-9_]} $net _]"]
    dict set ::net_map $net $created
  }
  return [dict get $::net_map $net]
}

# new cone cells
set created_cells {}
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [regular_master $master] [database_name $name]]
  foreach {pin net} $pins {
    set database_net [mapped_net $net]
    [$inst findITerm $pin] connect $database_net
    touch $database_net
  }
  lappend created_cells $inst
}

# data inputs of rebuilt and added registers
foreach base [concat $kept $added] {
  lassign [dict get $new_registers $base] name base master data
  if {[dict exists $created_registers $base]} {
    set inst [dict get $created_registers $base]
  } else {
    set inst [dict get $old_registers $base]
  }
  set net [mapped_net $data]
  [$inst findITerm D] connect $net
  touch $net
}

# removed registers
# Whatever still reads a removed register's output after the sweep is its
# scan chain successor, which moves to the added register in its place, or
# to the removed register's own scan input.
set removed_names {}
set position 0
foreach base $removed_sorted {
  set old [dict get $old_registers $base]
  lappend removed_names [$old getName]
  set output [[$old findITerm QN] getNet]
  if {$position < [llength $added_sorted]} {
    set successor_net [[[dict get $created_registers [lindex $added_sorted $position]] findITerm QN] getNet]
  } else {
    set successor_net [[$old findITerm SI] getNet]
  }
  dict set successors [$output getName] [list $output $successor_net]
  touch [[$old findITerm CLK] getNet]
  touch [[$old findITerm SI] getNet]
  touch [[$old findITerm SE] getNet]
  incr position
}

# sweep of the old cones: a candidate goes once nothing reads it
set removed_cells {}
set changed 1
while {$changed} {
  set changed 0
  dict for {name inst} $candidates {
    if {[read_by_any $inst]} {
      continue
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
      }
    }
    lappend removed_cells $name
    odb::dbInst_destroy $inst
    dict unset candidates $name
    foreach net $outputs {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset ::touched [$net getName]
        odb::dbNet_destroy $net
      }
    }
    set changed 1
  }
}

# removed registers leave the chain
foreach base $removed_sorted {
  set old [dict get $old_registers $base]
  set output [[$old findITerm QN] getNet]
  lassign [dict get $successors [$output getName]] output successor_net
  odb::dbInst_destroy $old
  foreach iterm [$output getITerms] {
    set reader [$iterm getInst]
    if {![regexp {^(SDF|BUF|HB)} [[$reader getMaster] getName]]} {
      utl::error FLW 976 "removed register $base still drives [$reader getName]"
    }
    $iterm disconnect
    $iterm connect $successor_net
    touch $successor_net
  }
  dict unset ::touched [$output getName]
  odb::dbNet_destroy $output
}

# an added register past the removed ones takes its predecessor's successor
if {[info exists chain_after]} {
  dict for {base previous} $chain_after {
    set before_output [[[dict get $created_registers $previous] findITerm QN] getNet]
    set output [[[dict get $created_registers $base] findITerm QN] getNet]
    foreach iterm [$before_output getITerms] {
      set reader [$iterm getInst]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" && [$reader getName] ne [[dict get $created_registers $base] getName]} {
        $iterm disconnect
        $iterm connect $output
      }
    }
  }
}

set kept_candidates [dict size $candidates]
utl::info FLW 977 "old cones: [llength $removed_cells] cells removed, $kept_candidates kept for other loads"
utl::info FLW 978 "new cones: [llength $created_cells] cells and [llength $added] registers added"

# lists for the run record and the frozen comparison
set stream [open $::env(REPORTS_DIR)/eco_tone_changes.txt w]
foreach name [lsort $removed_names] {
  puts $stream "removed register $name"
}
foreach name [lsort $removed_cells] {
  puts $stream "removed cell $name"
}
foreach base $added_sorted {
  puts $stream "added register [[dict get $created_registers $base] getName]"
}
foreach inst $created_cells {
  puts $stream "added cell [$inst getName]"
}
dict for {base ties_net} $ties {
  puts $stream "added cell eco_tie_$base"
}
foreach base $kept {
  puts $stream "rebuilt register [[dict get $old_registers $base] getName]"
}
close $stream

# first places: each new cell at the mean of the placed cells it connects to
set unplaced [concat $created_cells [dict values $created_registers]]
dict for {reference net} $ties {
  lappend unplaced [$block findInst eco_tie_$reference]
}
for {set pass 0} {$pass < 20 && [llength $unplaced] > 0} {incr pass} {
  set still {}
  foreach inst $unplaced {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [$other_inst getPlacementStatus] in {PLACED LOCKED FIRM FIXED}} {
          lassign [$other_inst getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count == 0} {
      lappend still $inst
      continue
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $still
}
if {[llength $unplaced] > 0} {
  utl::error FLW 979 "[llength $unplaced] new cells connect to no placed cell"
}

# supplies of the new cells
global_connect

# timing as sign-off reads it
# The leakage stage's extraction serves every wire that the ECO keeps, and
# the constraints are read again over it (flow/eco_timing.tcl, which also
# says why). The new nets are timed on placement estimates until the final
# report extracts them, and the post-route check reads that extraction.
remove_fillers
estimate_parasitics -placement
set ::env(TIMING_SPEF) $::env(TONE_SOURCE)/6_final.spef
source [file join $eco_dir .. flow eco_timing.tcl]

proc violations {} {
  return [list \
    setup [sta::worst_slack_cmd max] \
    hold [sta::worst_slack_cmd min] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
}

proc format_violations {found} {
  return [format "setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    [expr {1e12 * [dict get $found setup]}] [expr {1e12 * [dict get $found hold]}] \
    [dict get $found slew] [dict get $found capacitance]]
}

utl::info FLW 980 "new cones placed: [format_violations [violations]]"

# repair of the touched paths only
# Every cell of the start database is dont_touch during repair, so sizing,
# threshold swaps and hold buffers land on the new cells and nets alone.
set new_names {}
foreach inst [concat $created_cells [dict values $created_registers]] {
  dict set new_names [$inst getName] 1
}
dict for {reference net} $ties {
  dict set new_names eco_tie_$reference 1
}
set start_names {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    dict set start_names [$inst getName] 1
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_names [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![string match eco_* [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
repair_design_helper
set ::env(SETUP_SLACK_MARGIN) 25
repair_timing_helper -setup -skip_buffering
unset ::env(SETUP_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN) 5
repair_timing_helper -hold
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
read_extraction
utl::info FLW 981 "after repair: [format_violations [violations]]"

# legal places for the new cells, with every start cell where it was
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set unlocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {LOCKED FIXED FIRM}} {
    lappend unlocked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $unlocked {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
utl::info FLW 982 "[llength $unlocked] cells placed by the ECO"

# wires of every touched net, and of the cells beside a placed one, since
# the router works out pin access again next to a new cell (DRT-1231 on
# release 1.1's first ECO)
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [ord::microns_to_dbu 2.0]
set by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend by_row [expr {[$box yMin] / $row_height}] [list [$box xMin] [$box xMax] $inst]
}
set neighbours 0
foreach inst $unlocked {
  set box [$inst getBBox]
  set row [expr {[$box yMin] / $row_height}]
  set low [expr {[$box xMin] - $reach}]
  set high [expr {[$box xMax] + $reach}]
  foreach near_row [list [expr {$row - 1}] $row [expr {$row + 1}]] {
    if {![dict exists $by_row $near_row]} {
      continue
    }
    foreach entry [dict get $by_row $near_row] {
      lassign $entry x_min x_max other
      if {$x_max < $low || $x_min > $high} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $::touched [$net getName]]} {
          touch $net
          incr neighbours
        }
      }
    }
  }
}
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
utl::info FLW 983 "$rerouted nets rerouted, $neighbours of them only for their place beside a placed cell"

global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_tone.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/7_tone_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set after_cells [llength [$block getInsts]]
utl::info FLW 984 "instances before and after the ECO, fill included: $before_cells, $after_cells"
utl::info FLW 985 "after the ECO, new nets on placement estimates: [format_violations [violations]]"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc $::env(RESULTS_DIR)/6_final.sdc
