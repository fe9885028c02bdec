set root [file normalize [file dirname [info script]]/..]
set results $root/build/flow/results/asap7/auklet_tbtx/base
set placed_file [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$results/3_place.odb"}]
set floorplan_file [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) \
  : "[file dirname $placed_file]/2_floorplan.odb"}]
set config_file [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "$root/flow/config.mk"}]

set utilization_target 54.0
set utilization_tolerance 2.0
set aspect_target 1.3
set aspect_tolerance 0.01
set halo 2.16
set receive_share 0.2
set failures 0

proc report {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc outline {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

foreach file [list $placed_file $floorplan_file $config_file] {
  if {![file readable $file]} {
    puts "FAIL inputs: $file is missing"
    exit 1
  }
}

# flow settings
set settings {}
set handle [open $config_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $handle
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V} {
  set value [expr {[dict exists $settings $name] ? [dict get $settings $name] : "unset"}]
  report [expr {$value in $signal_layers}] "routing: $name is $value (M1 to M7)"
}
set top [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
report [expr {$top eq "M7"}] "routing: signals reach M7 and no higher ($top)"

# utilization at the floorplan
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
set floorplan_block [[$floorplan_db getChip] getBlock]
set units [$floorplan_block getDbUnitsPerMicron]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set box [$inst getBBox]
  set used [expr {$used + double([$box getDX]) * [$box getDY] / $units / $units}]
}
set core [$floorplan_block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set utilization [expr {100.0 * $used / $core_area}]
report [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "utilization: %.1f%% at the floorplan (%.0f +- %.0f)" $utilization $utilization_target $utilization_tolerance]

# placed design from here on
read_db $placed_file
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [outline $die] die_left die_bottom die_right die_top
lassign [outline $core] core_left core_bottom core_right core_top

# outline
foreach {name box} [list die $die core $core] {
  set ratio [expr {double([$box dy]) / [$box dx]}]
  report [expr {abs($ratio / $aspect_target - 1) <= $aspect_tolerance}] \
    [format "outline: %s %.2f x %.2f um, height to width %.3f (%.1f)" $name \
      [microns [$box dx]] [microns [$box dy]] $ratio $aspect_target]
}

# first clock gate or port above a clock net, through buffers
proc clock_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return undriven
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return "cell $master"
    }
    set net [[$driver findITerm A] getNet]
  }
  return none
}

# macros
set cells {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells [outline [$inst getBBox]]
  }
}
report [expr {[llength $macros] in {6 7}}] "macros: [llength $macros] placed (six or seven)"

set buffers {}
set sines {}
set tables {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  lassign [outline [$inst getBBox]] left bottom right top
  set inside [expr {$left >= $core_left && $bottom >= $core_bottom && $right <= $core_right && $top <= $core_top}]
  report $inside "macros: $name lies inside the core"

  set intruders 0
  foreach cell $cells {
    lassign $cell cell_left cell_bottom cell_right cell_top
    if {$cell_left < $right + $halo && $cell_right > $left - $halo &&
        $cell_bottom < $top + $halo && $cell_top > $bottom - $halo} {
      incr intruders
    }
  }
  report [expr {$intruders == 0}] "macros: $name keeps its $halo um halo free ($intruders cells in it)"
  set source [clock_source [[$inst findITerm clk] getNet]]
  report [expr {$source eq "u_cg_tx.u_icg"}] "macros: $name clock from $source (u_cg_tx.u_icg required)"

  if {$master eq "fakeram7_256x32"} {
    lappend tables [list $left $inst]
  } elseif {[string match *rot* $name]} {
    lappend sines [list $left $inst]
  } else {
    lappend buffers [list $left $inst]
  }
}

# orientation faces each macro's pins to the logic that uses them
set expected {}
foreach {entries orientations role} [list $buffers {MY MY R0 R0} "sequencer buffer" \
    $sines {MY R0} "sine table" $tables {MY} "training table"] {
  set index 0
  foreach entry [lsort -real -index 0 $entries] {
    lappend expected [lindex $entry 1] [lindex $orientations $index] $role
    incr index
  }
}
report [expr {[llength $buffers] == 4 && [llength $tables] == 1 && [llength $sines] in {1 2}}] \
  "macros: [llength $buffers] sequencer buffers, [llength $tables] training table, [llength $sines] sine tables"
foreach {inst orientation role} $expected {
  set actual [$inst getOrient]
  report [expr {$actual eq $orientation}] "orientation: $role [$inst getName] is $actual ($orientation)"
}

# pins by edge
set edges {
  clk west pclk west rst_n west presetn west enc_* west ppdu_* west apb_* west
  ifft_* north rx_out_* north
  fe_* south rx_in_* south
  scan_* east
}
set misplaced {}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge ""
  foreach {pattern side} $edges {
    if {[string match $pattern $name]} {
      set edge $side
      break
    }
  }
  set boxes {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend boxes [concat [outline $box] [[$box getTechLayer] getName]]
    }
  }
  if {$edge eq "" || [llength $boxes] != 1} {
    lappend misplaced "$name ([llength $boxes] shapes)"
    continue
  }
  lassign [lindex $boxes 0] left bottom right top layer
  switch $edge {
    west {set ok [expr {$left == $die_left}]}
    east {set ok [expr {$right == $die_right}]}
    north {set ok [expr {$top == $die_top}]}
    south {set ok [expr {$bottom == $die_bottom}]}
  }
  if {[string match rx_* $name]} {
    set ok [expr {$ok && $left >= $die_right - $receive_share * ($die_right - $die_left)}]
  }
  if {!$ok || $layer ni $signal_layers} {
    lappend misplaced "$name ($edge, $layer at $left $bottom)"
  }
  incr count
}
report [expr {[llength $misplaced] == 0}] "pins: $count ports on their edges, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# pins at release 1.0's positions: each place_pin line of the committed list
# gives the layer and the centre of one pin's shape
set positions_file [expr {[info exists ::env(PIN_POSITIONS)] ? $::env(PIN_POSITIONS) : "$root/flow/pin_positions.tcl"}]
set positions {}
if {[file readable $positions_file]} {
  set handle [open $positions_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    if {[regexp {^place_pin -pin_name (\S+) -layer (\S+) -location \{(\S+) (\S+)\} -force_to_die_boundary$} \
        $line -> name layer x y]} {
      dict set positions $name [list $layer $x $y]
    } else {
      report 0 "pins: unparsed line in $positions_file: $line"
    }
  }
  close $handle
} else {
  report 0 "pins: $positions_file is missing"
}
set moved {}
set kept 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $positions $name]} {
    lappend moved "$name (no position)"
    continue
  }
  lassign [dict get $positions $name] layer x y
  set boxes {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend boxes $box
    }
  }
  set box [lindex $boxes 0]
  if {[llength $boxes] != 1 || [[$box getTechLayer] getName] ne $layer
      || ([$box xMin] + [$box xMax]) != 2 * [ord::microns_to_dbu $x]
      || ([$box yMin] + [$box yMax]) != 2 * [ord::microns_to_dbu $y]} {
    set at [expr {[llength $boxes] == 1 ? "[[$box getTechLayer] getName] at [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]" : "[llength $boxes] shapes"}]
    lappend moved "$name ($at, list: $layer at $x $y)"
  } else {
    incr kept
  }
  dict unset positions $name
}
foreach name [dict keys $positions] {
  lappend moved "$name (listed, no such port)"
}
report [expr {[llength $moved] == 0 && $kept > 0}] \
  "pins: $kept ports at release 1.0's positions, [llength $moved] away from them [lrange $moved 0 4]"

# supply mesh and signal layers
set grid_layers {}
set signal_wires 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        dict set grid_layers $layer 1
      } elseif {$layer ni $signal_layers} {
        incr signal_wires
      }
    }
  }
  set wire [$net getWire]
  if {!$supply && $wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]
          && [[$decoder getLayer] getName] ni $signal_layers} {
        incr signal_wires
      }
    }
  }
}
report [expr {[dict exists $grid_layers M8] && [dict exists $grid_layers M9]}] \
  "routing: the supply grid has M8 and M9 straps ([lsort [dict keys $grid_layers]])"
report [expr {$signal_wires == 0}] "routing: no signal wire above M7 ($signal_wires)"

# scan flops
set flops 0
set scanned 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    incr flops
    if {[string match SDFH* $master]} {
      incr scanned
    } else {
      lappend plain "[$inst getName] ($master)"
    }
  }
}
set synchronizers 0
foreach entry $plain {
  if {[regexp {^u_rst_p?clk\.\S+ \(DFFASRHQN} $entry]} {
    incr synchronizers
  }
}
report [expr {[llength $plain] == 4 && $synchronizers == 4}] \
  "scan: $scanned of $flops flops are scan flops, the rest are [join $plain {, }]"

# scan chains
# a link from a flop's output to the next scan input may pass buffers,
# inverters and hold cells, never other logic; the last link to scan_out may
# also pass the AND gate with scan_mode that holds the port low outside test
# mode
set clock_chains 7
set balance 4
set link_pattern {^(BUF|INV|HB|CKINV)}
set chain_clocks [list clk clk clk clk clk clk clk pclk]

# nets that carry scan_mode, through buffers
proc buffered_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets {*}[buffered_nets [$output getNet]]
        }
      }
    }
  }
  return $nets
}
set scan_mode_port [$block findBTerm scan_mode]
set scan_mode_nets [expr {$scan_mode_port eq "NULL" ? {} : [buffered_nets [$scan_mode_port getNet]]}]

proc scan_mode_gate {inst} {
  global scan_mode_nets
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $scan_mode_nets [$iterm getNet]] >= 0} {
      return 1
    }
  }
  return 0
}

proc scan_links {net} {
  global link_pattern
  set links {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend links [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend links [list flop $inst]
    } elseif {[regexp $link_pattern $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set links [concat $links [scan_links [$output getNet]]]
        }
      }
    } elseif {[string match AND2* $master] && [scan_mode_gate $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach link [scan_links [$output getNet]] {
            if {[lindex $link 0] eq "port"} {
              lappend links $link
            }
          }
        }
      }
    }
  }
  return $links
}

proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach pin {CLK A} {
        set input [[$iterm getInst] findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          return [clock_port [$input getNet]]
        }
      }
    }
  }
  return none
}

set lengths {}
set stitched 0
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set clocks {}
  set last ""
  set fault ""
  set previous ""
  while {$fault eq ""} {
    if {$net eq "NULL"} {
      set fault "open after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    set links [scan_links $net]
    if {[llength $links] != 1} {
      set fault "[llength $links] scan links after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    lassign [lindex $links 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$index\]"} {
        set fault "ends on $target"
      }
      break
    }
    if {$last ne "" && [regexp {^(.*\.u_sync_\w+)\.meta([^$]*)} [$last getName] -> prefix bit] &&
        [string first "$prefix.q$bit\$" [$target getName]] != 0} {
      set fault "synchronizer first stage [$last getName] feeds [$target getName]"
      break
    }
    dict set clocks [clock_port [[$target findITerm CLK] getNet]] 1
    set last $target
    set net [[$target findITerm QN] getNet]
    incr length
    if {$length > $flops} {
      set fault "loops"
    }
  }
  set ending [expr {$last eq "" ? "nothing" : [$last getName]}]
  if {$fault eq "" && [regexp {\.u_sync_\w+\.meta} $ending]} {
    set fault "ends on the synchronizer first stage $ending"
  }
  set expected [lindex $chain_clocks $index]
  if {$fault eq "" && [dict keys $clocks] ne [list $expected]} {
    set fault "clocked by [dict keys $clocks], not $expected alone"
  }
  report [expr {$fault eq ""}] "scan: chain $index on $expected, $length flops, ends on $ending[expr {$fault eq "" ? "" : ", $fault"}]"
  if {$index < $clock_chains} {
    lappend lengths $length
  }
  incr stitched $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
report [expr {$spread <= $balance}] "scan: clk chains differ by $spread flops (at most $balance)"
report [expr {$stitched == $scanned}] "scan: $stitched of $scanned scan flops are on a chain"

puts "[expr {$failures == 0 ? "floorplan check passed" : "floorplan check failed: $failures"}]"
exit [expr {$failures == 0 ? 0 : 1}]
