# Setup and hold of the ECO's database from its own extraction, in a session
# of one corner as sign-off times it (flow/eco_timing.tcl), over all paths
# and over the paths into and out of the ECO's registers
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set ::env(TIMING_SPEF) $::env(RESULTS_DIR)/6_final.spef
source [file join [file dirname [file normalize [info script]]] .. flow eco_timing.tcl]

# the ECO's registers, from its change list
set registers {}
set stream [open $::env(REPORTS_DIR)/eco_tone_changes.txt]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^(rebuilt|added) register (\S+)$} $line -> kind name]} {
    lappend registers [string map {\\ {}} $name]
  }
}
close $stream
if {[llength $registers] == 0} {
  utl::error FLW 990 "no ECO register in the change list"
}
set pins {}
foreach name $registers {
  set cell [get_cells -quiet $name]
  if {[llength $cell] == 0} {
    utl::error FLW 991 "ECO register $name is not in the database"
  }
  lappend pins [get_pins -of_objects $cell -filter "direction == input && name != CLK"]
}
set pins [concat {*}$pins]

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 992 "one corner a session, not $corner"
}
set kind [expr {$corner eq "slow" ? "max" : "min"}]
set floor [expr {$corner eq "slow" ? 10.0 : 0.0}]
# a higher floor is how the check is shown to fail
if {[info exists ::env(TONE_FLOOR_PS)]} {
  set floor $::env(TONE_FLOOR_PS)
}
set worst [expr {1e12 * [sta::worst_slack_cmd $kind]}]
# slack properties are in the libraries' unit, ps
set into [get_property [lindex [find_timing_paths -path_delay $kind -to $pins] 0] slack]
set from [get_property [lindex [find_timing_paths -path_delay $kind -from [get_cells $registers]] 0] slack]
set into [expr {double($into)}]
set from [expr {double($from)}]
report_checks -path_delay $kind -to $pins -format full_clock_expanded -digits 4
puts [format "FIGURE tone_%s_%s_ps %.2f (into the ECO's registers %.2f, from them %.2f)" \
  [expr {$kind eq "max" ? "setup" : "hold"}] $corner $worst $into $from]
if {$worst < $floor || $into < $floor || $from < $floor} {
  puts "TONE TIMING FAIL: $corner slack under $floor ps"
  exit 1
}
puts "TONE TIMING PASS"
