# Standard-cell power of the sign-off power check, by place on the clock
# tree and kind of cell, for the run records.
# env: ODB, the routed database; POWER_DIRS, the power check's output
# folders, one per run (each holds power/instances.tsv)
read_db $::env(ODB)
set block [ord::get_db_block]

# clock tree cells by the gate above them
# root: no gate above; transmit: below u_cg_tx and above the unit gates;
# unit: below a unit gate
proc walk_clock {net place} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[info exists ::place($name)]} {
      continue
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set ::place($name) "$place tree"
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          walk_clock [$output getNet] $place
        }
      }
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      if {$name eq "u_cg_tx.u_icg"} {
        set ::place($name) "transmit gate"
        set below transmit
      } else {
        set ::place($name) "unit gates"
        set below unit
      }
      walk_clock [[$inst findITerm GCLK] getNet] $below
    }
  }
}

foreach port {clk pclk} {
  set term [$block findBTerm $port]
  if {$term eq "NULL"} {
    puts "ERROR: no port $port"
    exit 1
  }
  walk_clock [$term getNet] root
}

proc group_of {name cell} {
  if {[info exists ::place($name)]} {
    return "clock: $::place($name)"
  }
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
    return "fill, taps and decaps"
  }
  if {[string match hold* $name]} {
    return "hold buffers"
  }
  if {[string match u_rx_pipe.* $name]} {
    return "receive pipe"
  }
  if {[regexp {_SL$} $cell]} {
    return "other: SLVT"
  }
  if {[regexp {_L$} $cell]} {
    return "other: LVT"
  }
  return "other: RVT"
}

set runs {}
array set cells {}
array set power {}
array set leak {}
foreach dir $::env(POWER_DIRS) {
  set run [file tail $dir]
  lappend runs $run
  set path [file join $dir power instances.tsv]
  if {![file exists $path]} {
    puts "ERROR: no $path"
    exit 1
  }
  set handle [open $path]
  gets $handle header
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    puts "ERROR: unexpected header in $path: $header"
    exit 1
  }
  while {[gets $handle line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 6} {
      puts "ERROR: unparsed line in $path: $line"
      exit 1
    }
    lassign $fields name cell internal switching leakage total
    # macros are not standard-cell power
    if {[string match fakeram* $cell]} {
      continue
    }
    set group [group_of $name $cell]
    if {$run eq [lindex $runs 0]} {
      incr cells($group)
    }
    set key "$run,$group"
    if {![info exists power($key)]} {
      set power($key) 0.0
      set leak($key) 0.0
    }
    set power($key) [expr {$power($key) + $total}]
    set leak($key) [expr {$leak($key) + $leakage}]
  }
  close $handle
}

proc milliwatts {table_name key} {
  upvar $table_name table
  if {[info exists table($key)]} {
    return [expr {1e3 * $table($key)}]
  }
  return 0.0
}

puts [format "%-26s %7s %s" group cells [join [lmap run $runs {format "%10s %7s" $run leakage}] " "]]
set total_cells 0
foreach group [lsort [array names cells]] {
  set line [format "%-26s %7d" $group $cells($group)]
  incr total_cells $cells($group)
  foreach run $runs {
    append line [format " %10.3f %7.3f" [milliwatts power "$run,$group"] [milliwatts leak "$run,$group"]]
  }
  puts $line
}
set line [format "%-26s %7d" total $total_cells]
foreach run $runs {
  set run_power 0.0
  set run_leak 0.0
  foreach group [array names cells] {
    set run_power [expr {$run_power + [milliwatts power "$run,$group"]}]
    set run_leak [expr {$run_leak + [milliwatts leak "$run,$group"]}]
  }
  append line [format " %10.3f %7.3f" $run_power $run_leak]
}
puts $line
puts "(mW, standard cells; leakage is part of each run's power)"
