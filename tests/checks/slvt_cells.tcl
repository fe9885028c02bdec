# RVT cells of a routed database swapped to SLVT until SLVT is 33% of cells
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set target_pct 33.0

set cells 0
set slvt 0
set rvt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  } elseif {[string match *_ASAP7_75t_R $name]} {
    lappend rvt $inst
  }
}
set needed [expr {int(ceil($target_pct / 100.0 * $cells)) - $slvt}]

set swapped 0
foreach inst $rvt {
  if {$swapped >= $needed} {
    break
  }
  set name [[$inst getMaster] getName]
  set master [$db findMaster [regsub {_R$} $name _SL]]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}

if {$needed <= 0 || $swapped < $needed} {
  puts "no bad input: swapped $swapped of $needed cells to SLVT"
  exit 1
}
puts [format "swapped %d RVT cells to SLVT, %d of %d cells (%.1f%%)" $swapped \
  [expr {$slvt + $swapped}] $cells [expr {100.0 * ($slvt + $swapped) / $cells}]]

write_db $::env(BAD_ODB)
