# A real setup violation in a copy of a routed database: every cell of the
# worst setup path at the slow corner goes to the regular threshold of the
# same cell (same footprint, so the wires and the extraction stay valid).
# Runs in a flow session of the slow corner; writes BAD_ODB.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set ::env(TIMING_SPEF) $::env(RESULTS_DIR)/6_final.spef
source [file join [file dirname [file normalize [info script]]] .. .. flow eco_timing.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set before [expr {1e12 * [sta::worst_slack_cmd max]}]
set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set path [lindex [find_timing_paths -path_delay max] 0]
set swapped 0
foreach point [get_property $path points] {
  set cell [get_cells -quiet -of_objects [get_property $point pin]]
  if {$cell eq "" || ![dict exists $by_name [get_full_name $cell]]} {
    continue
  }
  set inst [dict get $by_name [get_full_name $cell]]
  set master [[$inst getMaster] getName]
  if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavor]} {
    set regular [$db findMaster ${stem}R]
    if {$regular ne "NULL"} {
      $inst swapMaster $regular
      incr swapped
    }
  }
}
if {$swapped == 0} {
  puts "no bad input: the worst path has no cell of a lower threshold"
  exit 1
}
puts [format "worst setup path: %d cells moved to the regular threshold, slack was %.2f ps" $swapped $before]
write_db $::env(BAD_ODB)
