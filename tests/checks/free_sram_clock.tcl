# the training table's clock taken from the clk port, ahead of the transmit gate
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

set table ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    set table $inst
  }
}
set port [$block findBTerm clk]
if {$table eq "" || $port eq "NULL"} {
  puts "no bad input: no training table or no clk port"
  exit 1
}

set pin [$table findITerm clk]
$pin disconnect
$pin connect [$port getNet]
puts "[$table getName] clocked from the clk port"

write_db $::env(BAD_ODB)
