# Picture of the spare cells on a routed database (ODB): cells and macros
# without signal wires, every spare cell highlighted, and the cells that the
# metal-only ECO used (CHANGES, "used cell NAME" lines) in a second colour.
# save_image needs the viewer, which runs this file again once the database
# is read.
if {![gui::enabled]} {
  read_db $::env(ODB)
  gui::show "source [file normalize [info script]]" false
  exit
}

gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
select -type Inst -name "spare_g*" -highlight 0
if {[info exists ::env(CHANGES)] && $::env(CHANGES) ne ""} {
  set stream [open $::env(CHANGES)]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^used cell (\S+)$} $line -> name]} {
      select -type Inst -name $name -highlight 1
    }
  }
  close $stream
}
set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
save_image -resolution [expr {$height / 800}] $::env(IMAGE)
