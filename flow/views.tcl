set root [file normalize [file dirname [info script]]/..]
set views $::env(VIEWS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# abstract and parasitics
if {$::env(VIEW) eq "abstract"} {
  read_db $::env(ODB)
  write_abstract_lef -bloat_occupied_layers $views/auklet_tbtx.lef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $views/auklet_tbtx.spef
  exit
}

# Figures of every port against the clock edge at the clock port, as the
# views check takes them: an input's setup and hold time and an output's
# latest and earliest arrival.
proc port_figures {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set figures {}
  foreach {direction ports} [list input [all_inputs] output [all_outputs]] {
    foreach port $ports {
      set port_name [get_full_name $port]
      if {$port_name in $clock_ports} {
        continue
      }
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay min_max -group_path_count 20 -endpoint_path_count 1]
      } else {
        set ends [find_timing_paths -to $port -path_delay min_max -group_path_count 20 -endpoint_path_count 1]
      }
      foreach end $ends {
        set late [expr {[$end min_max] eq "max"}]
        if {$direction eq "input" && [$end is_check]} {
          set delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
          set latency [$end target_clk_delay]
          set key [expr {$late ? "setup" : "hold"}]
          set value [expr {1e12 * ($late ? $delay - $latency + [$end margin] : $latency - $delay + [$end margin])}]
        } elseif {$direction eq "output" && [$end is_output_delay]} {
          set key [expr {$late ? "latest" : "earliest"}]
          set value [expr {1e12 * [$end data_arrival_time]}]
        } else {
          continue
        }
        if {![dict exists $figures $port_name $key]} {
          dict set figures $port_name $key $value
        } elseif {$key in {setup hold latest} ? $value > [dict get $figures $port_name $key] : $value < [dict get $figures $port_name $key]} {
          dict set figures $port_name $key $value
        }
      }
    }
  }
  return $figures
}

set corner $::env(CORNER)
set name auklet_tbtx_[string tolower $corner]
set work $views/model
file mkdir $work

# timing views of one corner, fitted to the flat figures
# Setup and hold are shifted in both files, since OpenSTA takes the hold
# check from the min view.
if {$::env(VIEW) eq "fit"} {
  # the model ahead of the SRAM views, which are in ns
  read_liberty $work/$name.lib
  read_liberty $lib_dir/fakeram_256x64.lib
  read_liberty $lib_dir/fakeram7_256x32.lib

  # the model as a cell
  set cell [get_lib_cells $name/auklet_tbtx]
  set names {}
  set declarations {}
  set connections {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set port_name [$port name]
    set range ""
    if {[$port is_bus] && [regexp {\[(\d+):(\d+)\]$} [$port bus_name] -> msb lsb]} {
      set range "\[$msb:$lsb\] "
    }
    lappend names $port_name
    lappend declarations "  [get_property [get_lib_pins $name/auklet_tbtx/$port_name] direction] $range$port_name;"
    lappend connections ".$port_name\($port_name\)"
  }
  $iterator finish
  set handle [open $work/${name}_wrapper.v w]
  puts $handle "module auklet_tbtx_view ([join $names {, }]);"
  puts $handle [join $declarations "\n"]
  puts $handle "  auklet_tbtx view ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $work/${name}_wrapper.v
  link_design auklet_tbtx_view

  set ::clock_tree_built 1
  read_sdc $work/timing_model.sdc
  set_propagated_clock [all_clocks]

  # The constraints' derates also scale the model's own arcs, so each shift
  # is the difference to the flat figure divided by the ratio of the
  # model's figures with and without the derates.
  set derated [port_figures]
  unset_timing_derate
  set plain [port_figures]

  set handle [open $work/flat_[string tolower $corner].txt]
  set flat [read $handle]
  close $handle

  # shifts
  set shifts {}
  dict for {port entry} $flat {
    dict for {key value} $entry {
      if {![dict exists $derated $port $key]} {
        continue
      }
      set model [dict get $derated $port $key]
      set base [dict get $plain $port $key]
      set ratio [expr {abs($model - $base) < 1e-6 ? 1.0 : $model / $base}]
      dict set shifts $port $key [expr {($value - $model) / $ratio}]
    }
  }
  foreach key {setup hold latest earliest} {
    set count 0
    set worst 0.0
    set worst_port ""
    dict for {port entry} $shifts {
      if {[dict exists $entry $key]} {
        incr count
        if {abs([dict get $entry $key]) > abs($worst)} {
          set worst [dict get $entry $key]
          set worst_port $port
        }
      }
    }
    puts [format "%s: %d ports corrected, largest %+.1f ps at %s" $key $count $worst $worst_port]
  }

  # both views, from the model's text
  set handle [open $work/$name.lib]
  set model_text [read $handle]
  close $handle
  foreach {file output_key} [list $name.lib latest ${name}_min.lib earliest] {
    set lines {}
    set pin ""
    set key ""
    set table ""
    set in_values 0
    foreach line [split $model_text "\n"] {
      if {[regexp {^library \((\S+)\) \{} $line -> library_name] && $output_key eq "earliest"} {
        set line "library (${library_name}_min) \{"
      } elseif {[regexp {^\s*pin\("(.+)"\) \{} $line -> pin]} {
        set key ""
      } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
        switch -glob $type {
          setup_* {set key setup}
          hold_* {set key hold}
          rising_edge - falling_edge {set key $output_key}
          default {set key ""}
        }
      } elseif {[regexp {^\s*(\w+)\(\w*\) \{} $line -> table]} {
      } elseif {[string match *values(* $line]} {
        set in_values 1
      }
      if {$in_values && $key ne "" && $table in {rise_constraint fall_constraint cell_rise cell_fall}
          && [dict exists $shifts $pin $key]} {
        set shift [dict get $shifts $pin $key]
        set fields [split $line \"]
        for {set index 1} {$index < [llength $fields]} {incr index 2} {
          set numbers {}
          foreach number [split [lindex $fields $index] ,] {
            lappend numbers [format %.5f [expr {$number + $shift}]]
          }
          lset fields $index [join $numbers ,]
        }
        set line [join $fields \"]
      }
      if {$in_values && [string match {*);*} $line]} {
        set in_values 0
      }
      lappend lines $line
    }
    set handle [open $views/$file w]
    puts -nonewline $handle [join $lines "\n"]
    close $handle
  }
  exit
}

# timing view of one corner
# The driving cell of the clock port would be counted into every arc of the
# model, so the view is written from a copy of the functional constraints
# without set_driving_cell. Then the flat figures are taken under the same
# constraints, since the model leaves out the derates and keeps the latest
# clock-to-output path alone.
file delete $views/$name.lib $views/${name}_min.lib
set libs {}
foreach {part date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  lappend libs {*}[glob -nocomplain $lib_dir/asap7sc7p5t_${part}_*VT_${corner}_nldm_${date}.lib*]
}
if {[llength $libs] != 15} {
  utl::error FLW 961 "[llength $libs] of 15 Liberty files found for corner $corner"
}
foreach lib [concat $libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x32.lib]] {
  read_liberty $lib
}
read_db $::env(ODB)

set input [open $root/constraints/func.sdc]
set output [open $work/timing_model.sdc w]
foreach line [split [read $input] "\n"] {
  if {![string match *set_driving_cell* $line]} {
    puts $output $line
  }
}
close $input
close $output

set ::clock_tree_built 1
read_sdc $work/timing_model.sdc
read_spef $views/auklet_tbtx.spef
set_propagated_clock [all_clocks]

# flat figures first, since the timing after write_timing_model is no longer
# that of the constraints
set handle [open $work/flat_[string tolower $corner].txt w]
dict for {port entry} [port_figures] {
  puts $handle [list $port $entry]
}
close $handle
write_timing_model -library_name $name $work/$name.lib
