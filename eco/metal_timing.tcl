# Setup and hold of the metal ECO's database from its own extraction, in a
# session of one corner as sign-off times it (flow/eco_timing.tcl), over all
# paths and over the paths into and out of the spare flops that the ECO uses
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set ::env(TIMING_SPEF) $::env(RESULTS_DIR)/6_final.spef
source [file join [file dirname [file normalize [info script]]] .. flow eco_timing.tcl]

# the spare flops that took the new registers, from the change list
set registers {}
set stream [open $::env(REPORTS_DIR)/eco_metal_changes.txt]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^register \S+ on (\S+) } $line -> name]} {
    lappend registers $name
  }
}
close $stream
if {[llength $registers] == 0} {
  utl::error FLW 990 "no register in the metal ECO's change list"
}
set pins [get_pins -of_objects [get_cells $registers] -filter "direction == input && name != CLK"]

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 992 "one corner a session, not $corner"
}
set kind [expr {$corner eq "slow" ? "max" : "min"}]
set floor [expr {$corner eq "slow" ? 10.0 : 0.0}]
set worst [expr {1e12 * [sta::worst_slack_cmd $kind]}]
# slack properties are in the libraries' unit, ps
set into [expr {double([get_property [lindex [find_timing_paths -path_delay $kind -to $pins] 0] slack])}]
set from [expr {double([get_property [lindex [find_timing_paths -path_delay $kind -from [get_cells $registers]] 0] slack])}]
report_checks -path_delay $kind -format full_clock_expanded -digits 4 -group_path_count 3 -endpoint_path_count 1
report_checks -path_delay $kind -to $pins -format full_clock_expanded -digits 4
report_checks -path_delay $kind -from [get_cells $registers] -format full_clock_expanded -digits 4
puts [format "FIGURE metal_%s_%s_ps %.2f (into the new registers %.2f, from them %.2f)" \
  [expr {$kind eq "max" ? "setup" : "hold"}] $corner $worst $into $from]
if {$worst < $floor || $into < $floor || $from < $floor} {
  puts "METAL TIMING FAIL: $corner slack under $floor ps"
  exit 1
}
puts "METAL TIMING PASS"
