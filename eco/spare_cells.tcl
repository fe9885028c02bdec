set eco_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
set source [file tail $::env(SPARE_SOURCE)]
load_design ../$source/6_final.odb ../$source/6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# timing of the start database, from its own extraction
set ::env(TIMING_SPEF) $::env(SPARE_SOURCE)/6_final.spef
source [file join $eco_dir .. flow eco_timing.tcl]
set start_setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set start_hold [expr {1e12 * [sta::worst_slack_cmd min]}]
utl::info FLW 940 [format "start database: setup %.1f ps, hold %.1f ps" $start_setup $start_hold]

# group mix and grid
# The grid's pitch is about 17 um across and 19 um up, so a site is at most
# 13 um from a grid point before the groups are drawn out of the macros.
set columns [expr {[info exists ::env(SPARE_COLUMNS)] ? $::env(SPARE_COLUMNS) : 7}]
set grid_rows [expr {[info exists ::env(SPARE_ROWS)] ? $::env(SPARE_ROWS) : 8}]
set mix {
  flop_0 SDFHx1 flop_1 SDFHx1 xor2 XOR2x1 aoi22 AOI22x1 oai22 OAI22x1
  nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1 buf BUFx2
  inv_0 INVx1 inv_1 INVx1 tielo TIELOx1 tiehi TIEHIx1
}
# inputs held high; every other data input is held low
set held_high {nand2_0 nand2_1 oai22}

proc master_of {name} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    utl::error FLW 941 "no master ${name}_ASAP7_75t_R"
  }
  return $master
}

proc fill_master {master} {
  return [regexp {^(FILLER|DECAP)} [$master getName]]
}

# free runs of each row: sites that only fill and decap take
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
}
set row_list [lsort -integer -index 0 $row_list]
set taken {}
set fill_by_row {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[fill_master $master]} {
    dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  } else {
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set free {}
foreach row $row_list {
  lassign $row y x_low x_high orient
  set spans [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
  set cursor $x_low
  set runs {}
  foreach span $spans {
    lassign $span low high
    if {$high <= $x_low || $low >= $x_high} {
      continue
    }
    if {$low > $cursor} {
      lappend runs [list $cursor $low]
    }
    set cursor [expr {max($cursor, $high)}]
  }
  if {$cursor < $x_high} {
    lappend runs [list $cursor $x_high]
  }
  # rows split by a macro share their y: each part is keyed by y and x
  dict set free "$y,$x_low" [list $x_low $orient $runs]
}

# site for one cell: the free run point nearest the target, two sites clear
# of any neighbour so that pin access next to it stays as routed
proc nearest_slot {target_x target_y width reach} {
  global free site_width row_list
  set best {}
  set best_distance 1e30
  foreach row $row_list {
    lassign $row y x_low x_high orient y_high
    set center_y [expr {($y + $y_high) / 2.0}]
    if {abs($center_y - $target_y) > $reach} {
      continue
    }
    lassign [dict get $free "$y,$x_low"] row_x orient runs
    foreach run $runs {
      lassign $run low high
      set low [expr {$low + 2 * $site_width}]
      set high [expr {$high - 2 * $site_width}]
      if {$high - $low < $width} {
        continue
      }
      set x [expr {round($target_x - $width / 2.0)}]
      set x [expr {max($low, min($x, $high - $width))}]
      set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
      if {$x < $low} {
        incr x $site_width
      }
      if {$x + $width > $high} {
        continue
      }
      set distance [expr {hypot($x + $width / 2.0 - $target_x, $center_y - $target_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $x $y $orient "$y,$x_low"]
      }
    }
  }
  return $best
}

proc take_slot {x key width} {
  global free
  lassign [dict get $free $key] row_x orient runs
  set kept {}
  foreach run $runs {
    lassign $run low high
    if {$x >= $low && $x + $width <= $high} {
      if {$x > $low} {
        lappend kept [list $low $x]
      }
      if {$x + $width < $high} {
        lappend kept [list [expr {$x + $width}] $high]
      }
    } else {
      lappend kept $run
    }
  }
  dict set free $key [list $row_x $orient $kept]
}

# grid points, each drawn to the nearest site run that holds a whole group
set core [$block getCoreArea]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $grid_rows}]
set row_height [expr {[lindex $row_list 0 4] - [lindex $row_list 0 0]}]
set group_width 0
foreach {kind cell} $mix {
  incr group_width [expr {[[master_of $cell] getWidth] + $site_width}]
}
utl::info FLW 942 [format "grid %d x %d, pitch %.2f x %.2f um, group %.2f um of row" $columns $grid_rows \
  [ord::dbu_to_microns [expr {round($pitch_x)}]] [ord::dbu_to_microns [expr {round($pitch_y)}]] \
  [ord::dbu_to_microns $group_width]]

# spare cells of each group, placed around their grid point
set groups {}
set removed_fill {}
set spare_insts {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set group [llength $groups]
    set prefix [format "spare_g%02d" $group]
    set target_x [expr {[$core xMin] + $pitch_x * ($column + 0.5)}]
    set target_y [expr {[$core yMin] + $pitch_y * ($row + 0.5)}]
    # the point itself may lie in a macro or its halo: the group then
    # gathers round the free site nearest to it
    set anchor [nearest_slot $target_x $target_y [[master_of SDFHx1] getWidth] 1e9]
    if {$anchor eq ""} {
      utl::error FLW 943 "no free site for group $group"
    }
    lassign $anchor anchor_x anchor_y
    set target_x [expr {$anchor_x + [[master_of SDFHx1] getWidth] / 2.0}]
    set target_y [expr {$anchor_y + $row_height / 2.0}]
    set members {}
    foreach {kind cell} $mix {
      set master [master_of $cell]
      set width [$master getWidth]
      # the nearest free site within 3 um up or down, else 6 or 12
      set slot ""
      foreach reach {3.0 6.0 12.0} {
        set slot [nearest_slot $target_x $target_y $width [ord::microns_to_dbu $reach]]
        if {$slot ne ""} {
          break
        }
      }
      if {$slot eq ""} {
        utl::error FLW 944 "no free site for $prefix\_$kind"
      }
      lassign $slot x y orient key
      take_slot $x $key $width
      # fill and decap under the cell go
      set kept {}
      foreach entry [expr {[dict exists $fill_by_row $y] ? [dict get $fill_by_row $y] : {}}] {
        lassign $entry low high fill
        if {$high > $x && $low < $x + $width} {
          lappend removed_fill [$fill getName]
          odb::dbInst_destroy $fill
        } else {
          lappend kept $entry
        }
      }
      dict set fill_by_row $y $kept
      set inst [odb::dbInst_create $block $master "${prefix}_$kind"]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set members $kind $inst
      lappend spare_insts $inst
    }
    lappend groups [list $prefix $target_x $target_y $members]
  }
}
utl::info FLW 945 "[llength $groups] groups, [llength $spare_insts] spare cells, [llength $removed_fill] fill and decap cells taken out"

# a trial of the grid alone: the groups placed, nothing connected, written
# for the spare cell check's distance figure, and the session ends
if {[info exists ::env(SPARE_GRID_TRIAL)]} {
  orfs_write_db $::env(SPARE_GRID_TRIAL)
  exit 0
}

# nets whose pins change, for rerouting
set ::touched {}
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] 1
  }
}

# the rerouting starts here, so that the router sees every change
source [file join $eco_dir .. flow route_layers.tcl]
if {[catch {global_route -start_incremental} message]} {
  utl::error FLW 946 "incremental global routing did not start: $message"
}

# existing wires on M1 and M2 over a spare cell, or within one M2 track of
# it, short or crowd its pins and obstructions (the flop and XOR2 masters
# have M2 shapes): those nets are routed again too
set track [ord::microns_to_dbu 0.036]
set bucket_size [ord::microns_to_dbu 2.0]
set buckets {}
foreach inst $spare_insts {
  set box [$inst getBBox]
  set x_low [expr {[$box xMin] - $track}]
  set y_low [expr {[$box yMin] - $track}]
  set x_high [expr {[$box xMax] + $track}]
  set y_high [expr {[$box yMax] + $track}]
  for {set bx [expr {$x_low / $bucket_size}]} {$bx <= $x_high / $bucket_size} {incr bx} {
    for {set by [expr {$y_low / $bucket_size}]} {$by <= $y_high / $bucket_size} {incr by} {
      dict lappend buckets $bx,$by [list $x_low $y_low $x_high $y_high]
    }
  }
}
proc over_spare {x_low y_low x_high y_high} {
  global buckets bucket_size
  for {set bx [expr {$x_low / $bucket_size}]} {$bx <= $x_high / $bucket_size} {incr bx} {
    for {set by [expr {$y_low / $bucket_size}]} {$by <= $y_high / $bucket_size} {incr by} {
      if {![dict exists $buckets $bx,$by]} {
        continue
      }
      foreach box [dict get $buckets $bx,$by] {
        lassign $box a b c d
        if {$x_low < $c && $x_high > $a && $y_low < $d && $y_high > $b} {
          return 1
        }
      }
    }
  }
  return 0
}
set low_layers {M1 M2 V1}
set crossing 0
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set hit 0
  $path_itr begin $wire
  while {!$hit && [$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] in $low_layers
            && [over_spare [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          set hit 1
        }
      } elseif {[[$shape getTechLayer] getName] in $low_layers
                && [over_spare [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        set hit 1
      }
      if {$hit} {
        break
      }
    }
  }
  if {$hit} {
    touch $net
    incr crossing
  }
}
utl::info FLW 956 "$crossing existing nets have M1 or M2 wires over a spare cell and are routed again"

# ties
foreach entry $groups {
  lassign $entry prefix target_x target_y members
  set low [odb::dbNet_create $block "${prefix}_low"]
  set high [odb::dbNet_create $block "${prefix}_high"]
  [[dict get $members tielo] findITerm L] connect $low
  [[dict get $members tiehi] findITerm H] connect $high
  dict for {kind inst} $members {
    if {[string match tie* $kind]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || $name in {CLK SE SI}} {
        continue
      }
      $iterm connect [expr {$kind in $held_high ? $high : $low}]
    }
  }
  touch $low
  touch $high
}

# scan chains as the floorplan check traces them
set link_pattern {^(BUF|INV|HB|CKINV)}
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
set scan_mode_nets [buffered_nets [[$block findBTerm scan_mode] getNet]]

proc scan_mode_gate {inst} {
  global scan_mode_nets
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $scan_mode_nets [$iterm getNet]] >= 0} {
      return 1
    }
  }
  return 0
}

# the loads of a net that lead on along a chain, each with the flop or port
# it reaches and whether nothing but the chain hangs below it
proc scan_hops {net} {
  global link_pattern
  set hops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend hops [list $iterm flop $inst 1]
    } elseif {[regexp $link_pattern $master] || ([string match AND2* $master] && [scan_mode_gate $inst])} {
      set output NULL
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          set output [$pin getNet]
        }
      }
      if {$output eq "NULL"} {
        continue
      }
      set below [scan_hops $output]
      set ports {}
      set pure 1
      foreach bterm [$output getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend ports [$bterm getName]
        } else {
          set pure 0
        }
      }
      set reached {}
      foreach hop $below {
        dict set reached [[lindex $hop 0] getId] 1
        set pure [expr {$pure && [lindex $hop 3]}]
      }
      foreach pin [$output getITerms] {
        if {[$pin isInputSignal] && ![dict exists $reached [$pin getId]]} {
          set pure 0
        }
      }
      foreach hop $below {
        lappend hops [list $iterm [lindex $hop 1] [lindex $hop 2] $pure]
      }
      foreach port $ports {
        lappend hops [list $iterm port $port $pure]
      }
    }
  }
  return $hops
}

set chain_of {}
set hop_of {}
set lengths {}
for {set index 0} {$index < 8} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  while {1} {
    set hops [scan_hops $net]
    if {[llength $hops] != 1} {
      utl::error FLW 947 "chain $index: [llength $hops] links after $length flops"
    }
    lassign [lindex $hops 0] iterm kind target pure
    if {$length > 0} {
      set next_name [expr {$kind eq "port" ? $target : [$target getName]}]
      dict set hop_of [$previous getName] [list $iterm $pure $next_name]
    }
    if {$kind eq "port"} {
      break
    }
    dict set chain_of [$target getName] $index
    set previous $target
    set net [[$target findITerm QN] getNet]
    incr length
  }
  lappend lengths $length
}
utl::info FLW 948 "chain lengths before: $lengths"

# clock gate or port above a leaf, through the tree's buffers
proc clock_origin {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return undriven
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|CKINV|HB[0-9])} $master]} {
      return "cell $master"
    }
    set net [[$inst findITerm A] getNet]
  }
  return loop
}

# worst slack at the pins of a leaf's registers
proc sta_pin {iterm} {
  set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_pins -quiet $name]
}
set ::leaf_slack {}
proc leaf_slack {net} {
  if {[dict exists $::leaf_slack [$net getName]]} {
    return [dict get $::leaf_slack [$net getName]]
  }
  set setup 1e30
  set hold 1e30
  foreach sink [$net getITerms] {
    set inst [$sink getInst]
    if {![$sink isInputSignal]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "CLK" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [sta_pin $iterm]
      if {$pin eq ""} {
        continue
      }
      foreach {property kind} {slack_max setup slack_min hold} {
        set value [get_property $pin $property]
        if {[string is double -strict $value] && $value < [set $kind]} {
          set $kind $value
        }
      }
    }
  }
  dict set ::leaf_slack [$net getName] [list $setup $hold]
  return [list $setup $hold]
}

# host flops: a chain flop on a gated leaf with slack in hand, whose link on
# along the chain carries nothing else, and no synchronizer's first stage
set setup_floor 25.0
set hold_floor 15.0
set hosts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $chain_of $name] || ![dict exists $hop_of $name]} {
    continue
  }
  if {[regexp {\.u_sync_\w+\.meta} $name] || ![lindex [dict get $hop_of $name] 1]} {
    continue
  }
  set origin [clock_origin [[$inst findITerm CLK] getNet]]
  if {![string match *u_icg $origin] || [regexp {^u_cg_tx[./]} $origin]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend hosts [list $x $y $inst]
}
utl::info FLW 949 "[llength $hosts] host candidates on gated leaves"

# candidates of each spare flop, nearest first: up to six on each chain
# within 25 um
set reach [ord::microns_to_dbu 25.0]
set spare_flops {}
foreach entry $groups {
  lassign $entry prefix target_x target_y members
  foreach kind {flop_0 flop_1} {
    set flop [dict get $members $kind]
    lassign [$flop getLocation] x y
    set near {}
    foreach host $hosts {
      lassign $host host_x host_y inst
      set distance [expr {hypot($host_x - $x, $host_y - $y)}]
      if {$distance <= $reach} {
        lappend near [list $distance $inst]
      }
    }
    set choices {}
    set per_chain {}
    foreach candidate [lsort -real -index 0 $near] {
      lassign $candidate distance inst
      set chain [dict get $chain_of [$inst getName]]
      if {[dict exists $per_chain $chain] && [dict get $per_chain $chain] >= 6} {
        continue
      }
      lassign [leaf_slack [[$inst findITerm CLK] getNet]] setup hold
      if {$setup >= $setup_floor && $hold >= $hold_floor} {
        lappend choices [list $distance $inst $chain]
        dict incr per_chain $chain
      }
    }
    if {[llength $choices] == 0} {
      utl::error FLW 950 "no host flop within 25 um of $prefix\_$kind"
    }
    lappend spare_flops [list $flop $choices]
  }
}

# each spare flop on its nearest host, then moves to shorter clk chains until
# they differ by no more than the floorplan check allows
set balance 3
set added [lrepeat 8 0]
set choice {}
for {set index 0} {$index < [llength $spare_flops]} {incr index} {
  lassign [lindex $spare_flops $index] flop choices
  dict set choice $index 0
  set chain [lindex $choices 0 2]
  lset added $chain [expr {[lindex $added $chain] + 1}]
}
proc clk_lengths {} {
  global lengths added
  set result {}
  for {set chain 0} {$chain < 7} {incr chain} {
    lappend result [expr {[lindex $lengths $chain] + [lindex $added $chain]}]
  }
  return $result
}
# a move hands one spare flop to another chain; a path of moves from a
# longest clk chain ends on the shortest one or on the pclk chain, whose
# length is free
proc cheapest_move {from to} {
  global spare_flops choice
  set best {}
  set best_cost 1e30
  for {set index 0} {$index < [llength $spare_flops]} {incr index} {
    set choices [lindex $spare_flops $index 1]
    set current [lindex $choices [dict get $choice $index]]
    if {[lindex $current 2] != $from} {
      continue
    }
    set position 0
    foreach candidate $choices {
      if {[lindex $candidate 2] == $to} {
        set cost [expr {[lindex $candidate 0] - [lindex $current 0]}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $index $position $cost]
        }
      }
      incr position
    }
  }
  return $best
}
for {set round 0} {$round < 500} {incr round} {
  set now [clk_lengths]
  set longest [tcl::mathfunc::max {*}$now]
  set shortest [tcl::mathfunc::min {*}$now]
  if {$longest - $shortest <= $balance} {
    break
  }
  set moves {}
  for {set from 0} {$from < 7} {incr from} {
    for {set to 0} {$to < 8} {incr to} {
      if {$from != $to} {
        set move [cheapest_move $from $to]
        if {$move ne ""} {
          dict set moves $from,$to $move
        }
      }
    }
  }
  # cheapest paths from the longest chains
  set cost {}
  set via {}
  for {set chain 0} {$chain < 7} {incr chain} {
    if {[lindex $now $chain] == $longest} {
      dict set cost $chain 0.0
    }
  }
  for {set pass 0} {$pass < 8} {incr pass} {
    dict for {key move} $moves {
      lassign [split $key ,] from to
      if {![dict exists $cost $from]} {
        continue
      }
      set total [expr {[dict get $cost $from] + [lindex $move 2]}]
      if {![dict exists $cost $to] || $total < [dict get $cost $to]} {
        dict set cost $to $total
        dict set via $to $from
      }
    }
  }
  set target ""
  foreach chain [list 7 {*}[lsearch -all -exact $now $shortest]] {
    if {[dict exists $via $chain] && ($target eq "" || [dict get $cost $chain] < [dict get $cost $target])} {
      set target $chain
    }
  }
  if {$target eq ""} {
    break
  }
  set path [list $target]
  while {[dict exists $via [lindex $path 0]] && [lindex $now [lindex $path 0]] != $longest} {
    set path [linsert $path 0 [dict get $via [lindex $path 0]]]
    if {[llength $path] > 8} {
      break
    }
  }
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign [dict get $moves $from,$to] index position
    dict set choice $index $position
    lset added $from [expr {[lindex $added $from] - 1}]
    lset added $to [expr {[lindex $added $to] + 1}]
  }
}
set now [clk_lengths]
set spread [expr {[tcl::mathfunc::max {*}$now] - [tcl::mathfunc::min {*}$now]}]
if {$spread > $balance} {
  utl::error FLW 951 "clk chains would differ by $spread flops: $now"
}
utl::info FLW 952 "spare flops by chain: $added, clk chains differ by $spread"

# stitch each spare flop in right after its host, on the host's leaf and
# scan enable, and hand the host's link on to it
set used_hosts {}
set host_report {}
set chain_next {}
for {set index 0} {$index < [llength $spare_flops]} {incr index} {
  lassign [lindex $spare_flops $index] flop choices
  set position [dict get $choice $index]
  set candidate [lindex $choices $position]
  # a host serves one spare flop; a spare flop whose host is taken gets the
  # nearest free host of the same chain with slack in hand, from all hosts,
  # within 40 um
  if {[dict exists $used_hosts [[lindex $candidate 1] getName]]} {
    set wanted [lindex $candidate 2]
    lassign [$flop getLocation] x y
    set candidate ""
    set best_distance [ord::microns_to_dbu 40.0]
    foreach host_entry $hosts {
      lassign $host_entry host_x host_y inst
      if {[dict get $chain_of [$inst getName]] != $wanted || [dict exists $used_hosts [$inst getName]]} {
        continue
      }
      set distance [expr {hypot($host_x - $x, $host_y - $y)}]
      if {$distance > $best_distance} {
        continue
      }
      lassign [leaf_slack [[$inst findITerm CLK] getNet]] setup hold
      if {$setup >= $setup_floor && $hold >= $hold_floor} {
        set best_distance $distance
        set candidate [list $distance $inst $wanted]
      }
    }
    if {$candidate eq ""} {
      utl::error FLW 953 "no free host within 40 um for [$flop getName] on chain $wanted"
    }
  }
  lassign $candidate distance host chain
  dict set used_hosts [$host getName] 1
  set clock [[$host findITerm CLK] getNet]
  set enable [[$host findITerm SE] getNet]
  set output [[$host findITerm QN] getNet]
  set hop [lindex [dict get $hop_of [$host getName]] 0]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect $enable
  $hop disconnect
  [$flop findITerm SI] connect $output
  set flop_output [odb::dbNet_create $block "[$flop getName]_qn"]
  [$flop findITerm QN] connect $flop_output
  $hop connect $flop_output
  foreach net [list $clock $enable $output $flop_output] {
    touch $net
  }
  lappend host_report [format "%s chain %d host %s %.1f um leaf %s gate %s" [$flop getName] $chain \
    [$host getName] [ord::dbu_to_microns [expr {round($distance)}]] [$clock getName] [clock_origin $clock]]
  # the flop or port after the host in its chain now reads the spare flop
  lappend chain_next [lindex [dict get $hop_of [$host getName]] 2]
}

# supplies of the new cells, and legality with every start cell where it was
global_connect
check_placement -verbose

# report for the run record and the except list
set stream [open $::env(REPORTS_DIR)/spare_cells.txt w]
foreach entry $groups {
  lassign $entry prefix target_x target_y members
  puts $stream [format "group %s at %.2f %.2f" $prefix [ord::dbu_to_microns [expr {round($target_x)}]] \
    [ord::dbu_to_microns [expr {round($target_y)}]]]
}
foreach line $host_report {
  puts $stream "flop $line"
}
foreach name $chain_next {
  puts $stream "chain next [string map {\\ {}} $name]"
}
foreach inst $spare_insts {
  puts $stream "spare cell [$inst getName]"
}
foreach name [lsort $removed_fill] {
  puts $stream "removed fill $name"
}
close $stream

# rerouting of the changed nets only
set rerouted 0
dict for {name flag} $::touched {
  set net [$block findNet $name]
  incr rerouted
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 954 "$rerouted nets rerouted"
global_route -end_incremental -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_spare.rpt
source [file join $eco_dir route_retry.tcl]
eco_detailed_route $::env(REPORTS_DIR)/7_spare_drc.rpt

# fill into what the groups left of the runs
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

read_extraction
utl::info FLW 955 [format "after the spare cells, changed nets on the start extraction: setup %.1f ps, hold %.1f ps" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc $::env(RESULTS_DIR)/6_final.sdc
