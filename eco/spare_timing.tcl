# Setup and hold of the spare database from its own extraction, in a session
# of one corner as sign-off times it (flow/eco_timing.tcl), over all paths
# and over the scan paths into and out of the spare flops
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set ::env(TIMING_SPEF) $::env(RESULTS_DIR)/6_final.spef
source [file join [file dirname [file normalize [info script]]] .. flow eco_timing.tcl]

set flops [get_cells -quiet spare_g*_flop_*]
if {[llength $flops] == 0} {
  utl::error FLW 960 "no spare flop in the database"
}
set pins [get_pins -of_objects $flops -filter "direction == input && name != CLK"]

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 961 "one corner a session, not $corner"
}
set kind [expr {$corner eq "slow" ? "max" : "min"}]
set floor [expr {$corner eq "slow" ? 10.0 : 0.0}]
# a higher floor is how the check is shown to fail
if {[info exists ::env(SPARE_FLOOR_PS)]} {
  set floor $::env(SPARE_FLOOR_PS)
}
set worst [expr {1e12 * [sta::worst_slack_cmd $kind]}]
# slack properties are in the libraries' unit, ps
set into [expr {double([get_property [lindex [find_timing_paths -path_delay $kind -to $pins] 0] slack])}]
set from [expr {double([get_property [lindex [find_timing_paths -path_delay $kind -from $flops] 0] slack])}]
report_checks -path_delay $kind -format full_clock_expanded -digits 4
report_checks -path_delay $kind -to $pins -format full_clock_expanded -digits 4
puts [format "FIGURE spare_%s_%s_ps %.2f (into the spare flops %.2f, from them %.2f)" \
  [expr {$kind eq "max" ? "setup" : "hold"}] $corner $worst $into $from]
if {$worst < $floor || $into < $floor || $from < $floor} {
  puts "SPARE TIMING FAIL: $corner slack under $floor ps"
  exit 1
}
puts "SPARE TIMING PASS"
