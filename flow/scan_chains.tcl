set block [ord::get_db_block]
set db [ord::get_db]
set clock_chains 7
set column_width [ord::microns_to_dbu 2.16]

# clock port behind a flop, through clock gates and buffers
proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          return [clock_root [$input getNet]]
        }
      }
    }
  }
  return ""
}

# scan flops by clock domain
# each synchronizer's first stage is taken together with its second stage,
# so that the first stage only ever feeds its own second stage, and no chain
# can end on it
set units [dict create clk {} pclk {}]
set second_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^(.*\.u_sync_\w+)\.q(.*)\$} $name -> prefix bit]} {
    dict set second_stages "$prefix.meta$bit" $inst
  }
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^(.*\.u_sync_\w+)\.q(.*)\$} $name]} {
    continue
  }
  set members [list $inst]
  if {[regexp {^(.*\.u_sync_\w+)\.meta(.*)\$} $name -> prefix bit]} {
    if {![dict exists $second_stages "$prefix.meta$bit"]} {
      utl::error FLW 921 "synchronizer stage $name has no second stage"
    }
    lappend members [dict get $second_stages "$prefix.meta$bit"]
  }
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $units $domain]} {
    utl::error FLW 922 "$name is clocked from '$domain', which has no scan chain"
  }
  lassign [$inst getLocation] x y
  dict lappend units $domain [list $x $y $members]
}

# order within a band
# the lower half runs west in columns and the upper half comes back east,
# so both ends of a chain lie near the scan ports on the east edge
proc order_band {band column_width} {
  set band [lsort -integer -index 1 $band]
  set half [expr {[llength $band] / 2}]
  set ordered {}
  foreach part [list [lrange $band 0 [expr {$half - 1}]] [lrange $band $half end]] direction {west east} {
    set keyed {}
    foreach unit $part {
      lassign $unit x y
      set column [expr {$x / $column_width}]
      if {$direction eq "west"} {
        set column [expr {-$column}]
      }
      set row [expr {$column % 2 ? -$y : $y}]
      lappend keyed [list $column $row $unit]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $entry 2]
    }
  }
  return $ordered
}

proc flop_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

# bands of equal flop count, from south to north
set chains {}
set clock_units [lsort -integer -index 1 [dict get $units clk]]
set total [flop_count $clock_units]
set band {}
set taken 0
set chain 0
foreach unit $clock_units {
  lappend band $unit
  incr taken [llength [lindex $unit 2]]
  if {$chain < $clock_chains - 1 && $taken >= ($chain + 1) * $total / double($clock_chains)} {
    lappend chains [order_band $band $column_width]
    set band {}
    incr chain
  }
}
lappend chains [order_band $band $column_width]
lappend chains [order_band [dict get $units pclk] $column_width]

set ends {}
foreach order $chains {
  lappend ends [[lindex $order end 2 end] getName]
}

# stitch
# Each chain's last flop reaches scan_out through an AND gate with
# scan_mode, so that scan_out is low outside test mode, as the interface
# gives it, and known from reset on: the chain's last flop may be a data
# flop that no reset reaches. The port then gets its own buffer, kept
# through remove_buffers, because the port net still holds the tie cell of
# the unstitched netlist.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set scan_mode [[$block findBTerm scan_mode] getNet]
set index 0
foreach order $chains {
  set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
  set previous $scan_in
  set length 0
  foreach unit $order {
    foreach inst [lindex $unit 2] {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      incr length
    }
  }

  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  set last [lindex $order end 2 end]
  set gate [odb::dbInst_create $block $gate_master "scan_out_${index}_gate"]
  set gated [odb::dbNet_create $block "scan_out_${index}_gated"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_mode
  [$gate findITerm Y] connect $gated
  $gate setLocation {*}[$last getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm VDD] connect [$block findNet VDD]
  [$gate findITerm VSS] connect [$block findNet VSS]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_${index}_buffer"]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  set_dont_touch [get_cells scan_out_${index}_buffer]

  utl::info FLW 923 "scan chain $index: $length flops, ends on [lindex $ends $index]"
  incr index
}
