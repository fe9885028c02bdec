# Procedures that the metal ECO's stages share (eco/metal_eco.tcl and
# eco/metal_relieve.tcl). They expect ::block, ::changes and ::touched.

proc touch {net} {
  dict set ::touched [$net getName] 1
}

proc database_name {name} {
  return [string map {[ \\[ ] \\] / \\/} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [database_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 990 "no cell $name in the database"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet [database_name $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet $name]
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# where an existing net starts: its driver, or its port
proc net_place {net} {
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    return [center [$driver getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 991 "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  puts $::changes "pin [$inst getName]/$pin [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
}

# spare cells, by function, with the tie-held ones free
proc spare_kind {master} {
  foreach {pattern kind} {^SDFH FLOP ^NAND2 NAND2 ^NOR2 NOR2 ^INV INV ^XOR2 XOR2 ^AOI22 AOI22 ^OAI22 OAI22 ^BUF BUF} {
    if {[regexp $pattern $master]} {
      return $kind
    }
  }
  return ""
}

proc is_tie_net {net} {
  if {$net eq "NULL"} {
    return 1
  }
  set driver [driver_of $net]
  return [expr {$driver ne "NULL" && [regexp {^TIE} [[[$driver getInst] getMaster] getName]]}]
}

# every touched net loses its wires, for the incremental routers; the count
proc unroute_touched {} {
  set rerouted 0
  dict for {name flag} $::touched {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    incr rerouted
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $rerouted
}
