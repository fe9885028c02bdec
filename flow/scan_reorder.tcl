set block [ord::get_db_block]

# scan links by clock leaf
# The chains were stitched by location before the tree existed, so on
# route-5 46% of the links joined registers under different clock gates.
# Those links see the whole uncommon part of the tree with on-chip
# variation, and hold repair put 5,500 of its 7,406 buffers on them, where
# links inside one leaf kept 10 ps of hold slack unaided. Each chain keeps
# its registers and its ends, and is reordered so that the registers of one
# clock gate follow each other, leaf by leaf. Gates and leaves keep the
# order in which the chain first met them, and registers of one leaf keep
# their order along the chain.
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[string match BUF* $master]} {
      set found [scan_successor [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc clock_gate_above {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return root
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return root
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return root
    }
    set net [$input getNet]
  }
  return root
}

# buffers that only carried scan links, removed once the links are redrawn
proc scan_link_buffers {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && ![string match scan_out* [$inst getName]]} {
      lappend buffers $inst {*}[scan_link_buffers [[$inst findITerm Y] getNet]]
    }
  }
  return $buffers
}

set chain_count 8
set moved_links 0
set cross_before 0
set cross_after 0
set link_buffers {}
for {set index 0} {$index < $chain_count} {incr index} {
  set head_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set gate_out [$block findInst "scan_out_${index}_gate"]
  if {$gate_out eq "NULL"} {
    utl::error FLW 941 "scan chain $index has no output gate"
  }

  # the chain as stitched
  set flops {}
  set first_si [scan_successor $head_net]
  if {$first_si eq ""} {
    utl::error FLW 942 "scan chain $index: no flop behind scan_in\[$index\]"
  }
  set head_source [$first_si getNet]
  set si $first_si
  while {$si ne ""} {
    set inst [$si getInst]
    lappend flops $inst
    set qn_net [[$inst findITerm QN] getNet]
    set si [scan_successor $qn_net]
    if {[llength $flops] > 4000} {
      utl::error FLW 943 "scan chain $index does not end"
    }
  }
  set tail_nets [list [[[lindex $flops end] findITerm QN] getNet]]
  foreach buffer [scan_link_buffers [lindex $tail_nets 0]] {
    lappend tail_nets [[$buffer findITerm Y] getNet]
  }
  if {[lsearch -exact $tail_nets [[$gate_out findITerm A] getNet]] < 0} {
    utl::error FLW 944 "scan chain $index: the traced chain does not end at its output gate"
  }

  # units: a synchronizer's first stage stays ahead of its second
  set units {}
  for {set position 0} {$position < [llength $flops]} {incr position} {
    set inst [lindex $flops $position]
    set members [list $inst]
    if {[regexp {\.u_sync_\w+\.meta} [$inst getName]]} {
      incr position
      lappend members [lindex $flops $position]
    }
    set leaf [[$inst findITerm CLK] getNet]
    lappend units [list [llength $units] [$leaf getName] [clock_gate_above $leaf] $members]
  }

  # first position of each gate and leaf along the chain
  set gate_rank {}
  set leaf_rank {}
  foreach unit $units {
    lassign $unit position leaf gate
    if {![dict exists $gate_rank $gate]} {
      dict set gate_rank $gate $position
    }
    if {![dict exists $leaf_rank $leaf]} {
      dict set leaf_rank $leaf $position
    }
  }
  set keyed {}
  foreach unit $units {
    lassign $unit position leaf gate
    lappend keyed [list [dict get $gate_rank $gate] [dict get $leaf_rank $leaf] $position $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }

  # links across gates, before and after
  foreach list [list $units $ordered] counter {cross_before cross_after} {
    set previous ""
    foreach unit $list {
      set gate [lindex $unit 2]
      if {$previous ne "" && $gate ne $previous} {
        incr $counter
      }
      set previous $gate
    }
  }

  # redraw the links
  foreach inst $flops {
    foreach buffer [scan_link_buffers [[$inst findITerm QN] getNet]] {
      lappend link_buffers [$buffer getName]
    }
  }
  set source $head_source
  foreach unit $ordered {
    foreach inst [lindex $unit 3] {
      set si [$inst findITerm SI]
      if {[$si getNet] ne $source} {
        $si disconnect
        $si connect $source
        incr moved_links
      }
      set source [[$inst findITerm QN] getNet]
    }
  }
  set gate_input [$gate_out findITerm A]
  $gate_input disconnect
  $gate_input connect $source

  # the output gate and port buffer follow the chain's new last register
  set last [lindex $ordered end 3 end]
  foreach name [list scan_out_${index}_gate scan_out_${index}_buffer] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setLocation {*}[$last getLocation]
      $inst setPlacementStatus PLACED
    }
  }
  utl::info FLW 945 "scan chain $index: [llength $flops] flops, ends on [$last getName]"
}

# link buffers left without loads
set removed 0
set candidates [lsort -unique $link_buffers]
while {1} {
  set kept {}
  foreach name $candidates {
    set inst [$block findInst $name]
    set output [[$inst findITerm Y] getNet]
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    } else {
      lappend kept $name
    }
  }
  if {[llength $kept] == [llength $candidates]} {
    break
  }
  set candidates $kept
}
utl::info FLW 946 "scan links: $moved_links redrawn, $cross_before links across clock gates before and $cross_after after, $removed link buffers removed"
