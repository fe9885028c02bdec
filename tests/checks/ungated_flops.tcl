# every clock gate of the CFO rotator bypassed in a routed database
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

set gates 0
set moved 0
foreach inst [$block getInsts] {
  if {![string match u_rotator.* [$inst getName]] || ![regexp {^ICGx} [[$inst getMaster] getName]]} {
    continue
  }
  set input [[$inst findITerm CLK] getNet]
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$input eq "NULL" || $output eq "NULL"} {
    continue
  }

  # the gate's loads move to its clock input, and the gate keeps an empty net
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
      incr moved
    }
  }
  incr gates
}

if {$gates == 0} {
  puts "no bad input: no clock gate found in u_rotator"
  exit 1
}
puts "bypassed $gates clock gates of u_rotator, $moved clock pins moved to the gates' inputs"

write_db $::env(BAD_ODB)
