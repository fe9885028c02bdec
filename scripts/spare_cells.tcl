source [file join [file dirname [info script]] load_design.tcl]

# plan of the floorplan document: groups, their mix and the largest distance
# from a standard-cell site to the nearest group
set groups_planned 56
set distance_limit 15.0
set mix {
  flop_0 SDFHx1 flop_1 SDFHx1 xor2 XOR2x1 aoi22 AOI22x1 oai22 OAI22x1
  nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1 buf BUFx2
  inv_0 INVx1 inv_1 INVx1 tielo TIELOx1 tiehi TIEHIx1
}
set held_high {nand2_0 nand2_1 oai22}
set failures 0

# after a metal-only ECO: the spare cells that it used, from its change list
# ("used cell NAME" lines); their connections are the ECO's, and the check
# of ties, open outputs and clocks covers the cells left free
set used {}
if {[info exists ::env(CHANGES)] && $::env(CHANGES) ne ""} {
  if {![file exists $::env(CHANGES)]} {
    puts "FAIL: no change list $::env(CHANGES)"
    exit 1
  }
  set stream [open $::env(CHANGES)]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^used cell (\S+)$} $line -> name]} {
      dict set used [string map {\\ {}} $name] 1
    }
  }
  close $stream
  if {[dict size $used] == 0} {
    puts "FAIL: the change list $::env(CHANGES) names no used cell"
    exit 1
  }
  puts "spare cells used by the ECO: [dict size $used]"
}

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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# first clock gate or port above a clock net, through the tree's buffers
proc clock_origin {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set driver [driver_of $net]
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

# the port above a net, through buffers
proc buffered_port {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# spare cells by group
set groups {}
set masters {}
set strays {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  dict incr masters $master
  if {[regexp {^spare_g([0-9]+)_(\w+)$} $name -> group kind]} {
    dict set groups $group $kind $inst
  } else {
    lappend strays $name
  }
}
puts "design: $design_source"
puts "spare cells by master:"
dict for {master count} [lsort -stride 2 $masters] {
  puts [format "  %-24s %4d" $master $count]
}
report [expr {[llength $strays] == 0}] "names: [llength $strays] spare cells outside the group pattern [lrange $strays 0 4]"
report [expr {[dict size $groups] == $groups_planned}] "groups: [dict size $groups] of $groups_planned planned"
puts "FIGURE spare_groups [dict size $groups]"

# mix, threshold and place of each group
set wrong_mix {}
set slvt {}
set unplaced {}
set centres {}
dict for {group members} $groups {
  set kinds [lsort [dict keys $members]]
  set planned [lsort [dict keys $mix]]
  if {$kinds ne $planned} {
    lappend wrong_mix "g$group ([llength $kinds] cells)"
  }
  set x_low 1e30
  set y_low 1e30
  set x_high -1e30
  set y_high -1e30
  dict for {kind inst} $members {
    set master [[$inst getMaster] getName]
    if {[string match *_SL $master]} {
      lappend slvt [$inst getName]
    }
    if {[dict exists $mix $kind] && $master ne "[dict get $mix $kind]_ASAP7_75t_R"} {
      lappend wrong_mix "[$inst getName] is $master"
    }
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM FIXED}} {
      lappend unplaced [$inst getName]
      continue
    }
    set box [$inst getBBox]
    set x_low [expr {min($x_low, [$box xMin])}]
    set y_low [expr {min($y_low, [$box yMin])}]
    set x_high [expr {max($x_high, [$box xMax])}]
    set y_high [expr {max($y_high, [$box yMax])}]
  }
  if {$x_low < $x_high} {
    lappend centres [list [expr {($x_low + $x_high) / 2.0}] [expr {($y_low + $y_high) / 2.0}]]
  }
}
report [expr {[llength $wrong_mix] == 0}] "mix: [llength $wrong_mix] groups or cells off the planned mix, all RVT [lrange $wrong_mix 0 4]"
report [expr {[llength $slvt] == 0}] "threshold: [llength $slvt] spare cells in SLVT [lrange $slvt 0 4]"
report [expr {[llength $unplaced] == 0}] "placement: [llength $unplaced] spare cells not placed [lrange $unplaced 0 4]"

# largest distance from a site to the nearest group centre
# Every fifth site of each row is measured, and the last one, so the figure
# is within half of five sites (0.14 um) of the exact one.
set worst 0.0
set worst_at {}
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set count [$row getSiteCount]
  set near {}
  foreach centre $centres {
    lassign $centre centre_x centre_y
    lappend near [list $centre_x [expr {($centre_y - $y) * ($centre_y - $y)}]]
  }
  set sites {}
  for {set site 0} {$site < $count} {incr site 5} {
    lappend sites $site
  }
  lappend sites [expr {$count - 1}]
  foreach site $sites {
    set x [expr {[$box xMin] + ($site + 0.5) * $site_width}]
    set nearest 1e30
    foreach entry $near {
      lassign $entry centre_x dy2
      set squared [expr {($centre_x - $x) * ($centre_x - $x) + $dy2}]
      if {$squared < $nearest} {
        set nearest $squared
      }
    }
    set distance [expr {sqrt($nearest) / [$block getDbUnitsPerMicron]}]
    if {$distance > $worst} {
      set worst $distance
      set worst_at [format "%.2f %.2f" [microns [expr {round($x)}]] [microns [expr {round($y)}]]]
    }
  }
}
puts [format "FIGURE spare_distance_um %.2f" $worst]
report [expr {$worst <= $distance_limit}] \
  [format "distance: the farthest site, at %s um, is %.2f um from the nearest group (at most %.0f)" $worst_at $worst $distance_limit]

# connections: data inputs on the group's ties, outputs open, flops clocked
# below a gate, on the scan enable and in a chain
set faults {}
dict for {group members} $groups {
  set prefix [format "spare_g%s" $group]
  set low NULL
  set high NULL
  if {[dict exists $members tielo]} {
    set low [[[dict get $members tielo] findITerm L] getNet]
  }
  if {[dict exists $members tiehi]} {
    set high [[[dict get $members tiehi] findITerm H] getNet]
  }
  foreach {net name} [list $low tielo $high tiehi] {
    if {$net eq "NULL"} {
      lappend faults "$prefix: $name drives nothing"
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match ${prefix}_* [[$iterm getInst] getName]]} {
        lappend faults "$prefix: $name drives [[$iterm getInst] getName]"
      }
    }
  }
  dict for {kind inst} $members {
    if {[string match tie* $kind] || [dict exists $used [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {[string match flop_* $kind]} {
          set loads 0
          if {$net ne "NULL"} {
            foreach other [$net getITerms] {
              incr loads [$other isInputSignal]
            }
          }
          if {$loads == 0} {
            lappend faults "[$inst getName]/$pin leads nowhere"
          }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] > 1} {
          lappend faults "[$inst getName]/$pin is not open"
        }
        continue
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/$pin is open"
        continue
      }
      if {[string match flop_* $kind] && $pin eq "CLK"} {
        set origin [clock_origin $net]
        if {![string match *u_icg $origin] || [regexp {^u_cg_tx[./]} $origin]} {
          lappend faults "[$inst getName]/CLK from $origin"
        }
      } elseif {[string match flop_* $kind] && $pin eq "SE"} {
        if {[buffered_port $net] ne "scan_en"} {
          lappend faults "[$inst getName]/SE not on scan_en"
        }
      } elseif {[string match flop_* $kind] && $pin eq "SI"} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
          lappend faults "[$inst getName]/SI not on a scan flop's output"
        }
      } else {
        set expected [expr {$kind in $held_high ? $high : $low}]
        if {$net ne $expected} {
          lappend faults "[$inst getName]/$pin on [$net getName], not the group's [expr {$kind in $held_high ? "tiehi" : "tielo"}]"
        }
      }
    }
  }
}
report [expr {[llength $faults] == 0}] "connections: [llength $faults] faults [lrange $faults 0 4]"

# the spare map: each group's place and its free cells, and the free cells
# by master
set free_masters {}
dict for {group members} $groups {
  set free_kinds {}
  set x_low 1e30
  set y_low 1e30
  set x_high -1e30
  set y_high -1e30
  dict for {kind inst} $members {
    set box [$inst getBBox]
    set x_low [expr {min($x_low, [$box xMin])}]
    set y_low [expr {min($y_low, [$box yMin])}]
    set x_high [expr {max($x_high, [$box xMax])}]
    set y_high [expr {max($y_high, [$box yMax])}]
    if {[string match tie* $kind] || [dict exists $used [$inst getName]]} {
      continue
    }
    lappend free_kinds $kind
    dict incr free_masters [[$inst getMaster] getName]
  }
  puts [format "MAP spare_g%s centre %.2f %.2f free %d: %s" $group \
    [microns [expr {round(($x_low + $x_high) / 2.0)}]] [microns [expr {round(($y_low + $y_high) / 2.0)}]] \
    [llength $free_kinds] [lsort $free_kinds]]
}
puts "free spare cells by master:"
dict for {master count} [lsort -stride 2 $free_masters] {
  puts [format "  %-24s %4d" $master $count]
}

puts [expr {$failures == 0 ? "SPARE CELLS PASS" : "SPARE CELLS FAIL: $failures"}]
exit [expr {$failures == 0 ? 0 : 1}]
