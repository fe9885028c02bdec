# SS Liberty of every flavour, and the SRAMs' only (typical) view
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [concat [glob $lib_dir/asap7sc7p5t_*VT_SS_nldm_*.lib*] [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x32.lib]] {
  if {[regexp {SRAM|FAKE} [file tail $lib]]} {
    continue
  }
  read_liberty $lib
}

source [file join [file dirname [info script]] load_design.tcl]
read_sdc $::env(SDC)

# parasitics: extracted, else estimated from placement, else none
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted, $::env(SPEF)"
} elseif {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  set parasitics "none, pin loads only"
}

read_saif -scope power_top/tb/dut $::env(SAIF)
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  puts "FAIL: could not read the activity annotation"
  exit 1
}

sta::redirect_string_begin
report_power
set report [sta::redirect_string_end]
puts $report

# group lines give internal, switching, leakage and total in watts
foreach group {Macro Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
    puts "FAIL: no $group line in report_power"
    exit 1
  }
  set power($group) [list $internal $switching $leakage $total]
}
set macros [llength [get_cells -hierarchical -filter "ref_name =~ fakeram*"]]
set pins [expr {$annotated + $unannotated}]
puts [format "POWER run=%s parasitics={%s} total_mw=%.4f macro_mw=%.4f leakage_total_mw=%.4f leakage_macro_mw=%.4f macros=%d annotated_pct=%.2f" \
  $::env(RUN) $parasitics [expr {1e3 * [lindex $power(Total) 3]}] [expr {1e3 * [lindex $power(Macro) 3]}] \
  [expr {1e3 * [lindex $power(Total) 2]}] [expr {1e3 * [lindex $power(Macro) 2]}] $macros \
  [expr {$pins > 0 ? 100.0 * $annotated / $pins : 0.0}]]
