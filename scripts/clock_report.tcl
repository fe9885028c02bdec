set root [file normalize [file dirname [info script]]/..]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 700.0}]
set failures 0

proc report {ok text} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} {
    incr failures
  }
}

# one corner a session, SRAMs by their only view
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach {part date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  lappend libs {*}[glob -nocomplain $lib_dir/asap7sc7p5t_${part}_*VT_${corner}_nldm_${date}.lib*]
}
if {[llength $libs] != 15} {
  puts "FAIL: [llength $libs] of 15 Liberty files found for corner $corner"
  exit 1
}
foreach lib [concat $libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x32.lib]] {
  read_liberty $lib
}

source $root/scripts/load_design.tcl
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]

# parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file readable $::env(SPEF)]} {
    puts "FAIL: no parasitics $::env(SPEF)"
    exit 1
  }
  read_spef $::env(SPEF)
  set parasitics "extracted"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# port registers
# clocks, resets and the scan controls reach every register and are left out
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set skipped {clk pclk rst_n presetn scan_en scan_mode}
set port_cells {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $skipped} {
    foreach cell [get_fanout -from $port -endpoints_only -only_cells -flat] {
      dict set port_cells [get_full_name $cell] $cell
    }
  }
}
foreach port [all_outputs] {
  foreach cell [get_fanin -to $port -startpoints_only -only_cells -flat] {
    dict set port_cells [get_full_name $cell] $cell
  }
}

# latency of each port register, midway between early and late
set latencies {}
dict for {name cell} $port_cells {
  if {![dict exists $registers $name]} {
    continue
  }
  set pin [get_pins -of_objects $cell -filter "name == CLK || name == clk"]
  if {[llength $pin] != 1} {
    puts "FAIL: $name has no clock pin"
    exit 1
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    puts "FAIL: $name is clocked by [llength $clocks] clocks"
    exit 1
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  dict lappend latencies [get_full_name $clocks] [list [expr {($late + $early) / 2.0}] $late $name]
}
if {[dict size $latencies] == 0} {
  puts "FAIL: no port registers found"
  exit 1
}

dict for {clock entries} $latencies {
  # the sign-off bar for ASAP7 is 5% of the period or 30 ps, whichever is larger
  set period [get_property [get_clocks $clock] period]
  set skew_limit [expr {[info exists ::env(PORT_SKEW_LIMIT)] ? $::env(PORT_SKEW_LIMIT) : max(30.0, 0.05 * $period)}]
  set values [lmap entry $entries {lindex $entry 0}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set worst [lindex [lsort -real -decreasing -index 1 $entries] 0]
  set deviation 0.0
  set far ""
  foreach entry $entries {
    set offset [expr {abs([lindex $entry 0] - $mean)}]
    if {$offset >= $deviation} {
      set deviation $offset
      set far [lindex $entry 2]
    }
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "%s %s: %d port registers, parasitics %s, latency %.1f to %.1f ps, mean %.1f ps" \
    $clock $corner [llength $entries] $parasitics $low $high $mean]
  report [expr {[lindex $worst 1] <= $insertion_limit}] [format "%s %s: insertion delay %.1f ps at %s (limit %.1f)" \
    $clock $corner [lindex $worst 1] [lindex $worst 2] $insertion_limit]
  report [expr {$deviation <= $skew_limit}] [format "%s %s: skew %.1f ps from the mean at %s (limit %.1f)" \
    $clock $corner $deviation $far $skew_limit]
}

puts "[expr {$failures == 0 ? "clock report passed" : "clock report failed: $failures"}]"
exit [expr {$failures == 0 ? 0 : 1}]
