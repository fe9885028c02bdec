# delay cells in front of the clock pin of the fe_valid[0] register
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set master [$db findMaster HB4xp67_ASAP7_75t_R]

# the register, through any output buffers and inverters
set port [$block findBTerm "fe_valid\[0\]"]
set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
set register NULL
while {$net ne "NULL" && $register eq "NULL"} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    break
  }
  set driver_master [[$driver getMaster] getName]
  if {[regexp {^(SDF|DFF)} $driver_master]} {
    set register $driver
  } elseif {[regexp {^(BUF|INV)} $driver_master]} {
    set net [[$driver findITerm A] getNet]
  } else {
    break
  }
}
if {$register eq "NULL" || $master eq "NULL"} {
  puts "no bad input: no register behind fe_valid\[0\], or no HB4xp67 cell"
  exit 1
}

# the buffers sit on the register and take its clock net
# Two cells add about 150 ps at SS, well past the skew bar and still within
# the insertion limit, so the skew alone fails.
set stages 2
set clock_pin [$register findITerm CLK]
set source [$clock_pin getNet]
lassign [$register getLocation] x y
$clock_pin disconnect
for {set stage 0} {$stage < $stages} {incr stage} {
  set buffer [odb::dbInst_create $block $master checks_clock_delay_$stage]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  set source [odb::dbNet_create $block checks_clock_delay_$stage]
  [$buffer findITerm Y] connect $source
}
$clock_pin connect $source
puts "$stages HB4xp67 cells in front of the clock pin of [$register getName]"

write_db $::env(BAD_ODB)
