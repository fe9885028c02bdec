set views $::env(VIEWS)
set corner $::env(CORNER)
set mode $::env(MODE)
set work $::env(WORK)
set flat_file $work/flat_[string tolower $corner].txt
set tolerance 5.0
set failures 0

proc report {ok text} {
  global corner failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $corner $text"
  if {!$ok} {
    incr failures
  }
}

proc finish {} {
  global corner failures mode
  puts "[expr {$failures == 0 ? "views $mode check $corner passed" : "views $mode check $corner failed: $failures"}]"
  exit [expr {$failures == 0 ? 0 : 1}]
}

proc first {items {count 4}} {
  if {[llength $items] <= $count} {
    return [join $items {, }]
  }
  return "[join [lrange $items 0 [expr {$count - 1}]] {, }] and [expr {[llength $items] - $count}] more"
}

# The first library read sets the units of the constraints, and the SRAM
# views are in ns, so the kit or the view must be read ahead of them.
proc check_units {} {
  set time [sta::unit_scale time]
  set capacitance [sta::unit_scale capacitance]
  report [expr {abs($time / 1e-12 - 1) < 1e-6 && abs($capacitance / 1e-15 - 1) < 1e-6}] \
    [format "units: %.0e s and %.0e F (1 ps and 1 fF)" $time $capacitance]
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# a command's messages, and the warnings and errors among them
proc quietly {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  return [list $status [regexp -all -inline -line {^.*(?:Warning|Error).*$} "$text\n$message"] $text]
}

# The functional constraints as the views were written from them, without
# set_driving_cell, since the clock port's driver would be counted into
# every figure of the view.
proc read_constraints {file} {
  global views
  set input [open $views/func.sdc]
  set output [open $file w]
  foreach line [split [read $input] "\n"] {
    if {![string match *set_driving_cell* $line]} {
      puts $output $line
    }
  }
  close $input
  close $output
  set ::clock_tree_built 1
  lassign [quietly [list read_sdc $file]] status complaints
  set_propagated_clock [all_clocks]
  report [expr {$status == 0 && [llength $complaints] == 0}] \
    "constraints: func.sdc reads[expr {[llength $complaints] ? " with [first $complaints 2]" : ""}]"
}

# Figures of one port against the clock edge at the clock port, as the view
# writes them: an input's setup and hold times (data delay to the register
# less the capture clock insertion, and the register's own check), and an
# output's latest and earliest arrival. Only paths that end in a timing
# check or an output delay give figures, so the resets, which are bounded by
# set_max_delay alone, give clocks but no figures.
proc port_figures {port direction} {
  set figures [dict create clocks {} late_clocks {} early_clocks {}]
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay min_max -group_path_count 20 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay min_max -group_path_count 20 -endpoint_path_count 1]
  }
  foreach end $ends {
    set late [expr {[$end min_max] eq "max"}]
    set clock [$end target_clk]
    if {$clock ne "NULL"} {
      foreach key [list clocks [expr {$late ? "late_clocks" : "early_clocks"}]] {
        if {[get_name $clock] ni [dict get $figures $key]} {
          dict lappend figures $key [get_name $clock]
        }
      }
    }
    if {$direction eq "input" && [$end is_check]} {
      set delay [ps [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]]
      set latency [ps [$end target_clk_delay]]
      set margin [ps [$end margin]]
      set key [expr {$late ? "setup" : "hold"}]
      set value [expr {$late ? $delay - $latency + $margin : $latency - $delay + $margin}]
      if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
        dict set figures $key $value
      }
    } elseif {$direction eq "output" && [$end is_output_delay]} {
      set key [expr {$late ? "latest" : "earliest"}]
      set value [ps [$end data_arrival_time]]
      if {![dict exists $figures $key] || ($late ? $value > [dict get $figures $key] : $value < [dict get $figures $key])} {
        dict set figures $key $value
      }
    }
  }
  return $figures
}

proc design_figures {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set result {}
  foreach {direction ports} [list input [all_inputs] output [all_outputs]] {
    foreach port $ports {
      set name [get_full_name $port]
      if {$name in $clock_ports} {
        dict set result $name [dict create direction clock clocks $name]
      } else {
        dict set result $name [dict merge [dict create direction $direction] [port_figures $port $direction]]
      }
    }
  }
  return $result
}

suppress_msg 1212
# clk and pclk are asynchronous and have no common period, which every
# path search would repeat
suppress_msg 1010

if {$mode eq "flat"} {
  # routed netlist, its parasitics and the kit at one corner
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libs {}
  foreach {part date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    lappend libs {*}[glob -nocomplain $lib_dir/asap7sc7p5t_${part}_*VT_${corner}_nldm_${date}.lib*]
  }
  lappend libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x32.lib
  if {[llength $libs] != 17} {
    report 0 "inputs: [llength $libs] of 17 Liberty files of the kit found"
    finish
  }
  foreach file [list $views/auklet_tbtx.v $views/auklet_tbtx.spef $views/func.sdc] {
    if {![file readable $file]} {
      report 0 "inputs: $file is missing"
      finish
    }
  }
  foreach lib $libs {
    read_liberty $lib
  }
  check_units
  read_verilog $views/auklet_tbtx.v
  link_design auklet_tbtx
  lassign [quietly {read_spef $views/auklet_tbtx.spef}] status complaints
  report [expr {$status == 0 && [llength $complaints] == 0}] \
    "parasitics: auklet_tbtx.spef reads[expr {[llength $complaints] ? " with [first $complaints 2]" : ""}]"

  # A driver without a load has no wire to extract, so only drivers with
  # loads must be annotated.
  lassign [quietly {report_parasitic_annotation -report_unannotated}] status complaints text
  set loaded {}
  set unloaded {}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
      set section [expr {$partial eq "" ? "none" : "partial"}]
      dict set counts $section $count
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} {
      continue
    }
    if {[string first / $name] < 0} {
      set pin [get_ports -quiet $name]
      set net [get_nets -quiet $name]
    } else {
      set pin [get_pins -quiet $name]
      set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    }
    set loads 0
    if {$net ni {"" NULL}} {
      set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    }
    if {$section eq "partial" || $loads > 0 || $pin eq ""} {
      lappend loaded $name
    } elseif {[string first / $name] < 0} {
      dict lappend unloaded ports $name
    } elseif {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
      dict lappend unloaded "tie cells" $name
    } else {
      dict lappend unloaded cells $name
    }
  }
  set kinds {}
  set total 0
  dict for {kind names} $unloaded {
    lappend kinds "[llength $names] $kind ([first $names 2])"
    incr total [llength $names]
  }
  report [expr {$status == 0 && [dict exists $counts none] && [llength $loaded] == 0}] \
    "parasitics: [llength $loaded] drivers with loads unannotated {[first $loaded]}, $total without loads {[join $kinds {, }]}"

  read_constraints $work/func_flat_[string tolower $corner].sdc
  set figures [design_figures]
  set handle [open $flat_file w]
  dict for {name entry} $figures {
    puts $handle [list $name $entry]
  }
  close $handle
  puts "flat figures of [dict size $figures] ports written to $flat_file"
  finish
}

# the view at one corner
set name auklet_tbtx_[string tolower $corner]
set lib_file $views/$name.lib
set min_file $views/${name}_min.lib
foreach file [list $lib_file $min_file $flat_file $views/func.sdc] {
  if {![file readable $file]} {
    report 0 "inputs: $file is missing"
    finish
  }
}
# the view for max analysis and the one with the earliest clock-to-output
# figures for min analysis, read as the level above reads them
lassign [quietly [list read_liberty -max $lib_file]] status complaints
lassign [quietly [list read_liberty -min $min_file]] min_status min_complaints
set complaints [concat $complaints $min_complaints]
set cell [get_lib_cells -quiet $name/auklet_tbtx]
set min_cell [get_lib_cells -quiet ${name}_min/auklet_tbtx]
report [expr {$status == 0 && $min_status == 0 && [llength $complaints] == 0 && [llength $cell] == 1 && [llength $min_cell] == 1}] \
  "liberty: $name.lib and ${name}_min.lib read[expr {[llength $complaints] ? " with [first $complaints 2]" : ""}], [llength $cell] cell auklet_tbtx in library $name and [llength $min_cell] in ${name}_min"
if {[llength $cell] != 1 || [llength $min_cell] != 1} {
  finish
}
check_units

# the SRAM views only for the derates that the constraints put on them
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib

set flat {}
set handle [open $flat_file]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] == 2} {
    dict set flat {*}$line
  }
}
close $handle

# ports and clocks
set view_ports {}
foreach pin [get_lib_pins $name/auklet_tbtx/*] {
  if {![$pin is_bus]} {
    set direction [get_property $pin direction]
    if {[get_property $pin is_clock]} {
      set direction clock
    }
    dict set view_ports [get_name $pin] $direction
  }
}
set missing {}
set different {}
dict for {port entry} $flat {
  if {![dict exists $view_ports $port]} {
    lappend missing $port
  } elseif {[dict get $view_ports $port] ne [dict get $entry direction]} {
    lappend different "$port ([dict get $view_ports $port], flat [dict get $entry direction])"
  }
}
# the view writes the supply pins of the abstract as plain inputs
set extra {}
set supplies {}
foreach port [dict keys $view_ports] {
  if {$port in {VDD VSS}} {
    lappend supplies $port
  } elseif {![dict exists $flat $port]} {
    lappend extra $port
  }
}
report [expr {[dict size $flat] > 0 && [llength $missing] == 0 && [llength $extra] == 0 && [llength $different] == 0}] \
  "ports: [dict size $view_ports] in the view, [dict size $flat] in the netlist and {[lsort $supplies]}, missing {[first $missing]}, extra {[first $extra]}, differing {[first $different]}"

# timing arcs, each port against the clocks that the flat timing finds for it
set arcs {}
foreach arc_set [$cell timing_arc_sets] {
  set from [$arc_set from]
  set to [$arc_set to]
  if {$from ne "NULL" && $to ne "NULL"} {
    dict lappend arcs "[get_name $to] [$arc_set role]" [get_name $from]
  }
}
set expected_roles {input {setup late_clocks hold early_clocks} output {{Reg Clk to Q} clocks} clock {}}
set wrong {}
set counts {input {0 0} output {0 0}}
set without {}
dict for {port entry} $flat {
  set direction [dict get $entry direction]
  if {$direction eq "clock"} {
    continue
  }
  set right 1
  foreach {role side} [dict get $expected_roles $direction] {
    set related [expr {[dict exists $arcs "$port $role"] ? [lsort -unique [dict get $arcs "$port $role"]] : {}}]
    if {$related ne [lsort [dict get $entry $side]]} {
      lappend wrong "$port $role {$related}, flat {[dict get $entry $side]}"
      set right 0
    }
  }
  if {[dict get $entry clocks] eq ""} {
    lappend without $port
  } else {
    lassign [dict get $counts $direction] good all
    dict set counts $direction [list [expr {$good + $right}] [expr {$all + 1}]]
  }
}
foreach key [dict keys $arcs] {
  set port [lindex $key 0]
  if {![dict exists $flat $port] || [dict get $flat $port direction] eq "clock"} {
    lappend wrong "$port [lrange $key 1 end] {[dict get $arcs $key]} unexpected"
  }
}
report [expr {[llength $wrong] == 0}] [format "arcs: %s of %s inputs with setup and hold and %s of %s outputs with clock-to-output on the clocks of the flat timing, %d ports with none as in the flat timing {%s}, %d wrong {%s}" \
  {*}[dict get $counts input] {*}[dict get $counts output] [llength $without] [first [lsort -dictionary $without] 12] [llength $wrong] [first $wrong]]

# the view as a cell under the same constraints
set top auklet_tbtx_view
set wrapper $work/${top}_[string tolower $corner].v
set names {}
set declarations {}
set connections {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  set port_name [$port name]
  set direction [get_property [get_lib_pins $name/auklet_tbtx/$port_name] direction]
  set range ""
  if {[$port is_bus] && [regexp {\[(\d+):(\d+)\]$} [$port bus_name] -> msb lsb]} {
    set range "\[$msb:$lsb\] "
  }
  lappend names $port_name
  lappend declarations "  $direction $range$port_name;"
  lappend connections ".$port_name\($port_name\)"
}
$iterator finish
set handle [open $wrapper w]
puts $handle "module $top ([join $names {, }]);"
puts $handle [join $declarations "\n"]
puts $handle "  auklet_tbtx view ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design $top
read_constraints $work/func_view_[string tolower $corner].sdc
set view [design_figures]

# figures against the flat timing
foreach {key label} {setup "input setup" hold "input hold" latest "output latest arrival" earliest "output earliest arrival"} {
  set compared 0
  set beyond {}
  set only_flat {}
  set only_view {}
  set worst ""
  set worst_difference -1
  dict for {port entry} $flat {
    set flat_value [expr {[dict exists $entry $key] ? [dict get $entry $key] : ""}]
    set view_value [expr {[dict exists $view $port] && [dict exists $view $port $key] ? [dict get $view $port $key] : ""}]
    if {$flat_value eq "" && $view_value eq ""} {
      continue
    }
    if {$view_value eq ""} {
      lappend only_flat $port
      continue
    }
    if {$flat_value eq ""} {
      lappend only_view $port
      continue
    }
    incr compared
    set difference [expr {$view_value - $flat_value}]
    if {abs($difference) > $tolerance} {
      lappend beyond $port
    }
    if {abs($difference) > $worst_difference} {
      set worst_difference [expr {abs($difference)}]
      set worst [format "%s view %.1f flat %.1f (%+.1f)" $port $view_value $flat_value $difference]
    }
  }
  set text [format "%s: %d ports compared, %d beyond %.1f ps" $label $compared [llength $beyond] $tolerance]
  if {$worst ne ""} {
    append text ", worst $worst"
  }
  if {[llength $only_flat]} {
    append text ", no figure in the view for {[first $only_flat]}"
  }
  if {[llength $only_view]} {
    append text ", no figure in the flat timing for {[first $only_view]}"
  }
  report [expr {$compared > 0 && [llength $beyond] == 0 && [llength $only_flat] == 0}] $text
}

finish
