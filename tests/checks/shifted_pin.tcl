# fe_valid[0] moved 1.44 um east along the south edge of a placed database,
# on its own layer, so that only its position differs
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

set port [$block findBTerm "fe_valid\[0\]"]
if {$port eq "NULL"} {
  puts "no bad input: fe_valid\[0\] not found"
  exit 1
}
set pins [$port getBPins]
set boxes [[lindex $pins 0] getBoxes]
if {[llength $pins] != 1 || [llength $boxes] != 1} {
  puts "no bad input: fe_valid\[0\] has [llength $pins] pins and [llength $boxes] shapes"
  exit 1
}

set pin [lindex $pins 0]
set box [lindex $boxes 0]
if {[$box yMin] != [$die yMin]} {
  puts "no bad input: fe_valid\[0\] is not on the south edge"
  exit 1
}
set layer [$box getTechLayer]
set shift [ord::microns_to_dbu 1.44]
set left [expr {[$box xMin] + $shift}]
set right [expr {[$box xMax] + $shift}]
set bottom [$box yMin]
set top [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $left $bottom $right $top
puts "fe_valid\[0\] moved east by 1.44 um to x = [ord::dbu_to_microns $left] um on [$layer getName]"

write_db $::env(BAD_ODB)
