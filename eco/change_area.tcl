# area of the cells that the ECO's change list names, in one database
read_db $::env(ODB)
set block [ord::get_db_block]
set wanted $::env(KIND)
set count 0
set area 0.0
set missing 0
set stream [open $::env(CHANGES)]
foreach line [split [read $stream] "\n"] {
  if {![regexp {^(removed|added) (register|cell) (\S+)$} $line -> kind type name] || $kind ne $wanted} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr missing
    continue
  }
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr count
}
close $stream
if {$missing > 0} {
  puts "CHANGE AREA FAIL: $missing $wanted cells are not in $::env(ODB)"
  exit 1
}
puts [format "FIGURE eco_%s_cells %d" $wanted $count]
puts [format "FIGURE eco_%s_area_um2 %.3f" $wanted $area]
