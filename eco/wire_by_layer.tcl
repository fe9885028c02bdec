# Signal wire length by routing layer of a routed database (ODB), in um,
# summed over every signal net's wire segments; the metal ECO's run record
# takes the difference between the spare database and the ECO's
read_db $::env(ODB)
set block [ord::get_db_block]
set lengths {}
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
      dict incr lengths $layer $length
    }
  }
}
foreach layer [lsort [dict keys $lengths]] {
  puts [format "WIRE %s %.1f" $layer [ord::dbu_to_microns [dict get $lengths $layer]]]
}
