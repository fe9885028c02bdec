# The metal ECO's last setup miss, on its routed database: on the worst
# setup path under the floor, the existing net with the most loads that
# have setup slack to spare hands those loads to the free spare buffer
# nearest them, so that the path's driver no longer sees their pin
# capacitance. Only that net and the buffer's new net are routed again; no
# cell is added, removed, resized or moved. A path at or above the floor
# leaves the database as it is.
#
# The stage reads the database that the metal ECO's final report wrote
# (6_final.odb with its own extraction), keeps a copy of it as
# 6_metal_routed.odb, writes 6_1_fill.odb for the final report again, and
# appends what it changes to the ECO's change list.
set eco_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set ::block $block
file copy -force $::env(RESULTS_DIR)/6_final.odb $::env(RESULTS_DIR)/6_metal_routed.odb

set ::env(TIMING_SPEF) $::env(RESULTS_DIR)/6_final.spef
source [file join $eco_dir .. flow eco_timing.tcl]

set changes [open $::env(REPORTS_DIR)/eco_metal_changes.txt a]
set ::touched [dict create]
source [file join $eco_dir metal_procs.tcl]

# setup floor at SS (ps), as eco/metal_timing.tcl judges it, and the slack
# a load must have to move behind a buffer, as the metal ECO's taps
set floor 10.0
set move_slack 200.0

set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1]
set worst [expr {double([get_property [lindex $paths 0] slack])}]
utl::info FLW 970 [format "worst setup slack %.2f ps against a floor of %.1f ps" $worst $floor]

set relieved 0
if {$worst < $floor} {
  # the rerouting starts before the first connection changes
  source [file join $eco_dir .. flow route_layers.tcl]
  if {[catch {global_route -start_incremental} message]} {
    utl::error FLW 974 "incremental global routing did not start: $message"
  }

  # the path's nets that existing cells drive, with their loads off the path
  set on_path {}
  foreach point [get_property [lindex $paths 0] points] {
    dict set on_path [get_full_name [get_property $point pin]] 1
  }
  set best_net ""
  set best_loads {}
  foreach pin_name [dict keys $on_path] {
    set pin [get_pins $pin_name]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] isSequential]} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads {}
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      if {[dict exists $on_path [get_full_name $load]]} {
        continue
      }
      set slack [get_property $load slack_max]
      if {[string is double -strict $slack] && $slack >= $move_slack} {
        lappend loads [sta::sta_to_db_pin $load]
      }
    }
    if {[llength $loads] > [llength $best_loads]} {
      set best_net $net
      set best_loads $loads
    }
  }
  if {$best_net eq ""} {
    utl::warn FLW 971 "no net of the worst path has loads with $move_slack ps of slack"
  } else {
    # the free spare buffer nearest the loads' mean place
    set sx 0
    set sy 0
    foreach iterm $best_loads {
      lassign [center [$iterm getInst]] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set place [list [expr {$sx / [llength $best_loads]}] [expr {$sy / [llength $best_loads]}]]
    set buffer ""
    foreach inst [$block getInsts] {
      if {![string match spare_* [$inst getName]] || [spare_kind [[$inst getMaster] getName]] ne "BUF"} {
        continue
      }
      if {![is_tie_net [[$inst findITerm A] getNet]]} {
        continue
      }
      set d [distance [center $inst] $place]
      if {$buffer eq "" || $d < $best_distance} {
        set buffer $inst
        set best_distance $d
      }
    }
    if {$buffer eq ""} {
      utl::error FLW 972 "no free spare buffer left"
    }
    set new_net [odb::dbNet_create $block eco_relieve_0]
    puts $changes "net new eco_relieve_0"
    move_pin $buffer A $best_net
    move_pin $buffer Y $new_net
    foreach iterm $best_loads {
      move_pin [$iterm getInst] [[$iterm getMTerm] getName] $new_net
    }
    puts $changes [format "tap %s (setup slack %.2f ps) on %s -> eco_relieve_0, %d loads moved" \
      [$best_net getName] $worst [$buffer getName] [llength $best_loads]]
    puts $changes "used cell [$buffer getName]"
    utl::info FLW 973 [format "%d loads of %s moved behind %s, %.1f um from their mean place" \
      [llength $best_loads] [$best_net getName] [$buffer getName] [ord::dbu_to_microns $best_distance]]
    set relieved 1
  }
}

if {$relieved} {
  set rerouted [unroute_touched]
  puts $changes "nets rerouted $rerouted"
  global_route -end_incremental -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_relieve.rpt
  source [file join $eco_dir route_retry.tcl]
  eco_detailed_route $::env(REPORTS_DIR)/7_relieve_drc.rpt
  global_connect
}
close $changes

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc $::env(RESULTS_DIR)/6_final.sdc
