set root [file normalize [file dirname [info script]]/..]
set views $::env(VIEWS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# abstract and parasitics
if {$::env(VIEW) eq "abstract"} {
  read_db $::env(ODB)
  write_abstract_lef -bloat_occupied_layers $views/auklet_tbtx.lef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $views/auklet_tbtx.spef
  exit
}

# timing view of one corner
# The driving cell of the clock port would be counted into every arc of the
# model, so the view is written from a copy of the functional constraints
# without set_driving_cell.
set corner $::env(CORNER)
set libs {}
foreach {part date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  lappend libs {*}[glob -nocomplain $lib_dir/asap7sc7p5t_${part}_*VT_${corner}_nldm_${date}.lib*]
}
if {[llength $libs] != 15} {
  utl::error FLW 961 "[llength $libs] of 15 Liberty files found for corner $corner"
}
foreach lib [concat $libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x32.lib]] {
  read_liberty $lib
}
read_db $::env(ODB)

set input [open $root/constraints/func.sdc]
set output [open $views/timing_model.sdc w]
foreach line [split [read $input] "\n"] {
  if {![string match *set_driving_cell* $line]} {
    puts $output $line
  }
}
close $input
close $output

set ::clock_tree_built 1
read_sdc $views/timing_model.sdc
read_spef $views/auklet_tbtx.spef
set_propagated_clock [all_clocks]
set name auklet_tbtx_[string tolower $corner]
write_timing_model -library_name $name $views/$name.lib
