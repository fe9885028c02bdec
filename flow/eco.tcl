source $::env(SCRIPTS_DIR)/load.tcl
set source [file tail $::env(ECO_SOURCE)]
load_design ../$source/6_final.odb ../$source/6_final.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# nets named like an instance
# The netlist cannot declare a net and an instance of one name, and SPEF
# then reads the net's nodes as pins of the instance, so such a net gets a
# name of its own.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
utl::info FLW 956 "$renamed nets renamed apart from instances"

# extracted parasitics at every corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}

# the fanout count is left out, because no fanout limit is set and the
# count crashes the timer on this database (CheckFanouts::check)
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

# supplies of cells that a hook added after the grid was built
# global_connect passes over dont_touch cells, such as the scan port
# buffers, so their supply pins are tied directly
global_connect
set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
set tied 0
foreach inst [$block getInsts] {
  set kept [$inst isDoNotTouch]
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {[dict exists $supplies $kind] && [$iterm getNet] eq "NULL"} {
      $inst setDoNotTouch 0
      $iterm connect [dict get $supplies $kind]
      incr tied
    }
  }
  $inst setDoNotTouch $kept
}
utl::info FLW 955 "$tied supply pins tied directly"

# tie cells that drive nothing
# The unstitched netlist drives each scan_out low through a buffer from a
# tie cell, which the floorplan splits one per load. Stitching unhooks the
# port, placement drops the buffer, and the tie cells are left without a
# load. They go here, and their sites are filled again.
set unloaded 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  set loads 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    incr loads [llength [$net getBTerms]]
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr unloaded
  }
}
utl::info FLW 957 "$unloaded tie cells without a load removed"

# loads of scan_mode far from its port buffer
# scan_mode is held in both modes and reaches the scan_out gates all over
# the die. Its routed wire broke the slew limit at SS (334 ps against 320
# in r8), where repair_design, on the placement estimate, saw no violation.
# Each load more than 50 um from the port buffer gets a buffer of its own
# halfway to it.
set scan_mode_net [[$block findBTerm scan_mode] getNet]
set scan_mode_buffer ""
foreach iterm [$scan_mode_net getITerms] {
  if {[$iterm isInputSignal] && [string match scan_mode_input* [[$iterm getInst] getName]]} {
    set scan_mode_buffer [$iterm getInst]
  }
}
set far_loads {}
if {$scan_mode_buffer ne ""} {
  set driven [[$scan_mode_buffer findITerm Y] getNet]
  set box [$scan_mode_buffer getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$driven getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($x - $driver_x) + abs($y - $driver_y) > [ord::microns_to_dbu 50.0]} {
      lappend far_loads [list $iterm [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}]]
    }
  }
}
utl::info FLW 958 "[llength $far_loads] loads of scan_mode farther than 50 um from its port buffer"

# split clock buffers of late port registers
# Arrivals are the slow corner's late ones, in ps. The clock repair feeds a far group of registers through a buffer of its
# own over a long wire from the leaf's feed. With the pins at release 1.0's
# positions this put the receive pipe's last valid flop 45 ps after the
# mean clock arrival of the port registers at SS (route-11), over the
# specification's 44.6 ps. A split buffer that clocks a port register more
# than 20 ps after that mean is moved halfway towards its feed's driver,
# which halves the wire on either side of it.
set port_registers {}
foreach cell [all_registers -cells] {
  dict set port_registers [get_full_name $cell] 0
}
set port_cells {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk pclk rst_n presetn scan_en scan_mode}} {
    foreach cell [get_fanout -from $port -endpoints_only -only_cells -flat] {
      lappend port_cells $cell
    }
  }
}
foreach port [all_outputs] {
  foreach cell [get_fanin -to $port -startpoints_only -only_cells -flat] {
    lappend port_cells $cell
  }
}
set arrivals {}
foreach cell $port_cells {
  set name [get_full_name $cell]
  set pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
  if {![dict exists $port_registers $name] || [llength $pin] != 1 ||
      [get_full_name [get_property $pin clocks]] ne "clk"} {
    continue
  }
  dict set arrivals $name [list [get_property $pin arrival_max_rise] [sta::sta_to_db_inst $cell]]
}
set mean_arrival 0.0
dict for {name entry} $arrivals {
  set mean_arrival [expr {$mean_arrival + [lindex $entry 0] / [dict size $arrivals]}]
}
set moved_splits {}
dict for {name entry} $arrivals {
  lassign $entry arrival register
  if {$arrival - $mean_arrival <= 20.0} {
    continue
  }
  set split [[[$register findITerm CLK] getNet] getFirstOutput]
  if {$split eq "NULL" || ![string match clock_split_* [[$split getInst] getName]]} {
    utl::warn FLW 969 [format "%s: clock %.1f ps after the mean, not from a split buffer" $name \
      [expr {$arrival - $mean_arrival}]]
    continue
  }
  set split [$split getInst]
  if {[dict exists $moved_splits [$split getName]]} {
    continue
  }
  set feed [[[$split findITerm A] getNet] getFirstOutput]
  if {$feed eq "NULL"} {
    continue
  }
  lassign [$split getLocation] split_x split_y
  lassign [[$feed getInst] getLocation] feed_x feed_y
  dict set moved_splits [$split getName] [list [[$split getMaster] getName] [$split getLocation]]
  $split setLocation [expr {($split_x + $feed_x) / 2}] [expr {($split_y + $feed_y) / 2}]
  utl::info FLW 968 [format "%s: clock %.1f ps after the mean, %s moved towards %s" $name \
    [expr {$arrival - $mean_arrival}] [$split getName] [[$feed getInst] getName]]
}

set before [violations]
utl::info FLW 951 "before the ECO: [format_violations $before]"
set electrical [expr {[dict get $before slew] + [dict get $before capacitance]}]
# hold is repaired up to the stage's own margin, since sign-off's extraction
# at FF reads up to 7 ps less hold slack than the flow's
set hold_margin 5
# The constraints written after the clock tree keep the reference register
# of each port budget that was nearest the mean arrival then, and sign-off
# picks its own on the final layout. On r8 that read the input paths 9.7 ps
# later than this session (+9.4 ps against +19.0). Setup is therefore
# repaired up to 25 ps here, for +10 ps at sign-off with a few picoseconds
# to spare.
set setup_margin 25
set timing [expr {[dict get $before setup] < $setup_margin * 1e-12 || [dict get $before hold] < $hold_margin * 1e-12}]

if {$electrical == 0 && !$timing && [llength $far_loads] == 0 && [dict size $moved_splits] == 0} {
  utl::info FLW 952 "nothing to repair"
  if {$unloaded > 0} {
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
  }
} else {
  # cells as routed
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
  }
  # moved split buffers count as moved, so they are rerouted
  dict for {name entry} $moved_splits {
    dict set placed $name $entry
  }

  # With global routes as its source of parasitics the resizer stops on the
  # first net it changes (RSZ-0074, or a crash in getPinGridPositions), so
  # it is set to placement estimates, over which the extracted parasitics
  # are read again. The whole design gets fresh guides after the repair.
  remove_fillers
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
  }

  set index 0
  foreach load $far_loads {
    lassign $load iterm x y
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name scan_mode_repeater_$index -net_name scan_mode_repeated_$index
    incr index
  }

  # The scan control port buffers are dont_touch from the floorplan on,
  # which keeps repair_design off their nets, and scan_mode reaches the
  # scan_out gates all over the die (334 ps of slew at SS in r8, against
  # 320). They are released for the repair only.
  if {$electrical > 0} {
    set port_buffers [get_cells {scan_en_input* scan_mode_input*}]
    unset_dont_touch $port_buffers
    repair_design_helper
    set_dont_touch $port_buffers
  }
  # rebuffering on a routed database crashes the resizer in
  # getPinGridPositions, so setup is repaired by sizing and threshold swaps
  set ::env(SETUP_SLACK_MARGIN) $setup_margin
  repair_timing_helper -setup -skip_buffering
  # The flow's hold margin of 15 ps cost some 130 buffers on a database
  # whose hold already passed sign-off; the ECO keeps 5 ps over the
  # constraints' own 8 ps of uncertainty.
  unset ::env(SETUP_SLACK_MARGIN)
  set ::env(HOLD_SLACK_MARGIN) $hold_margin
  repair_timing_helper -hold

  # only new and resized cells move
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName] &&
        ![dict exists $moved_splits $name]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # wires of every net whose pins changed or moved
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isFixed] || ([dict exists $placed $name] && [dict get $placed $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation]])} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  # The router works out pin access again for the cells beside a new or
  # moved cell, and it stopped with DRT-1231 on a flop beside a hold buffer
  # whose net it was not to route. The nets of every cell in the same row
  # within 2 um of a changed cell, and in the rows above and below, are
  # rerouted as well.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![$inst isFixed] && !([dict exists $placed $name] && [dict get $placed $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation]])} {
      lappend changed $inst
    }
  }
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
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
  foreach inst $changed {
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
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} &&
              ![dict exists $touched [$net getName]]} {
            dict set touched [$net getName] $net
            incr neighbours
          }
        }
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 953 "[dict size $touched] nets rerouted, $neighbours of them only for their place beside a changed cell"

  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  # repaired nets are timed on placement estimates until the final report
  # extracts them again
  utl::info FLW 954 "after the ECO: [format_violations [violations]]"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc $::env(RESULTS_DIR)/6_final.sdc
