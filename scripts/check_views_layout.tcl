set views $::env(VIEWS)
set listing_file $::env(GDS_LISTING)
set failures 0

# die of the floorplan
set die_width 121.392
set die_height 157.41
set span_tolerance 0.05
set grid 0.0005

# edge, span along it (um), pin layer and ports, as in the pin plan
set pin_plan {
  west 101.9 157.4 M4 {clk rst_n enc_*}
  west 0.0 55.6 M4 {pclk presetn ppdu_* apb_*}
  north 41.4 71.4 M5 {ifft_tone_*}
  north 71.4 101.4 M5 {ifft_smp_* ifft_flush*}
  north 101.4 121.4 M5 {rx_out_*}
  south 61.7 101.4 M5 {fe_*}
  south 101.4 121.4 M5 {rx_in_*}
  east 0.0 157.41 M4 {scan_*}
}
set supply_layer M9

proc report {ok text} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} {
    incr failures
  }
}

proc first {items {count 5}} {
  if {[llength $items] <= $count} {
    return [join $items {, }]
  }
  return "[join [lrange $items 0 [expr {$count - 1}]] {, }] and [expr {[llength $items] - $count}] more"
}

proc same {a b} {
  global grid
  return [expr {abs($a - $b) <= $grid}]
}

foreach file [list $views/auklet_tbtx.lef $views/auklet_tbtx.v $views/shift.sdc $listing_file] {
  if {![file readable $file]} {
    puts "FAIL inputs: $file is missing"
    exit 1
  }
}

# kit libraries and netlist
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach {part date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  lappend libs {*}[glob -nocomplain $lib_dir/asap7sc7p5t_${part}_*VT_SS_nldm_${date}.lib*]
}
# the SRAM views last, since the first library read sets the units of the
# constraints and theirs are in ns
lappend libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x32.lib
suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}

# ports
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_lef $lef_dir/fakeram7_256x32.lef
read_verilog $views/auklet_tbtx.v
link_design auklet_tbtx
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    dict set ports [$bterm getName] [$bterm getIoType]
  }
}
report [expr {[dict size $ports] > 0}] "netlist: [dict size $ports] signal ports"

# scan shift constraints on the netlist
# The clocks are left ideal here, so the port budgets count from the clock
# edge. The functional constraints are read back in the timing sessions.
utl::redirectStringBegin
set status [catch {read_sdc $views/shift.sdc} message]
set messages [utl::redirectStringEnd]
set complaints [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} "$messages\n$message"]
set periods {}
foreach clock [all_clocks] {
  lappend periods [format "%s %.1f" [get_name $clock] [get_property $clock period]]
}
set periods [lsort $periods]
set time_unit [sta::unit_scale time]
report [expr {$status == 0 && [llength $complaints] == 0 && $periods eq {{clk 10000.0} {pclk 10000.0}} && abs($time_unit / 1e-12 - 1) < 1e-6}] \
  "constraints: shift.sdc reads with clocks {[join $periods {, }]} in units of [format %.0e $time_unit] s[expr {[llength $complaints] ? ", [first $complaints 2]" : ""}][expr {$status ? ", $message" : ""}]"

# abstract
read_lef $views/auklet_tbtx.lef
set master [[ord::get_db] findMaster auklet_tbtx]
if {$master eq "NULL"} {
  puts "FAIL abstract: no macro auklet_tbtx in auklet_tbtx.lef"
  exit 1
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc microns {value} {
  global units
  return [expr {double($value) / $units}]
}
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
report [expr {[$master getType] eq "BLOCK" && [same $width $die_width] && [same $height $die_height]}] \
  "abstract: [$master getType] $width x $height um (die $die_width x $die_height)"

set lef_pins {}
set lef_types {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  dict set lef_types $name [list [$mterm getIoType] [$mterm getSigType]]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend lef_pins $name [list [[$box getTechLayer] getName] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
}

# GDS listing
set gds_pins {}
set gds_metals {}
set outlines {}
set tops {}
set bbox {}
set handle [open $listing_file]
foreach line [split [read $handle] "\n"] {
  switch [lindex $line 0] {
    tops {set tops [lrange $line 1 end]}
    bbox {set bbox [lrange $line 1 end]}
    outline {lappend outlines [lrange $line 1 end]}
    metals {set gds_metals [lrange $line 1 end]}
    pin {dict lappend gds_pins [lindex $line 1] [lrange $line 2 end]}
  }
}
close $handle

report [expr {$tops eq "auklet_tbtx"}] "gds: top cells {$tops}"
set outline_ok [expr {[llength $outlines] == 1}]
foreach box [concat [list [lindex $outlines 0]] [list $bbox]] {
  lassign $box left bottom right top
  if {[llength $box] != 4 || ![same $left 0] || ![same $bottom 0] || ![same $right $die_width] || ![same $top $die_height]} {
    set outline_ok 0
  }
}
report $outline_ok "gds: outline {[join $outlines {, }]}, bounding box {$bbox}"

# the same ports everywhere
set missing {}
set wrong_direction {}
dict for {name direction} $ports {
  if {![dict exists $lef_types $name]} {
    lappend missing "$name (LEF)"
  } elseif {[lindex [dict get $lef_types $name] 0] ne $direction} {
    lappend wrong_direction "$name ([lindex [dict get $lef_types $name] 0], netlist $direction)"
  }
  if {![dict exists $gds_pins $name]} {
    lappend missing "$name (GDS)"
  }
}
set extra {}
foreach name [lsort -unique [concat [dict keys $lef_pins] [dict keys $gds_pins]]] {
  if {![dict exists $ports $name] && $name ni {VDD VSS}} {
    lappend extra $name
  }
}
report [expr {[llength $missing] == 0 && [llength $extra] == 0 && [llength $wrong_direction] == 0}] \
  "ports: [dict size $ports] in the netlist, missing {[first $missing]}, extra {[first $extra]}, direction {[first $wrong_direction]}"

# supply pins
set supply_ok 1
set supply_text {}
foreach {name type} {VDD POWER VSS GROUND} {
  set layers {}
  foreach shape [expr {[dict exists $lef_pins $name] ? [dict get $lef_pins $name] : {}}] {
    lappend layers [lindex $shape 0]
  }
  set layers [lsort -unique $layers]
  set actual [expr {[dict exists $lef_types $name] ? [lindex [dict get $lef_types $name] 1] : "none"}]
  if {$actual ne $type || $layers ne $supply_layer} {
    set supply_ok 0
  }
  lappend supply_text "$name $actual on {$layers}"
}
report $supply_ok "supply: [join $supply_text {, }] ($supply_layer)"

# signal pins on their edges and spans
set misplaced {}
set placed 0
dict for {name direction} $ports {
  if {![dict exists $lef_pins $name]} {
    continue
  }
  set rule {}
  foreach {edge start end layer patterns} $pin_plan {
    foreach pattern $patterns {
      if {$rule eq "" && [string match $pattern $name]} {
        set rule [list $edge $start $end $layer]
      }
    }
  }
  incr placed
  set shapes [dict get $lef_pins $name]
  if {$rule eq "" || [llength $shapes] != 1} {
    lappend misplaced "$name ([llength $shapes] shapes[expr {$rule eq "" ? ", not in the pin plan" : ""}])"
    continue
  }
  lassign $rule edge start end layer
  lassign [lindex $shapes 0] actual left bottom right top
  switch $edge {
    west {set ok [same $left 0]; set from $bottom; set to $top}
    east {set ok [same $right $die_width]; set from $bottom; set to $top}
    north {set ok [same $top $die_height]; set from $left; set to $right}
    south {set ok [same $bottom 0]; set from $left; set to $right}
  }
  if {!$ok || $actual ne $layer || $from < $start - $span_tolerance || $to > $end + $span_tolerance} {
    lappend misplaced "$name ($edge $start to $end on $layer, found $actual at $left $bottom $right $top)"
  }
}
report [expr {[llength $misplaced] == 0}] \
  "pins: [expr {$placed - [llength $misplaced]}] of $placed ports on their edge, span and layer, [llength $misplaced] misplaced {[first $misplaced]}"

# receive bus in and out in the same bit order
set orders {}
foreach side {rx_in rx_out} {
  set positions {}
  dict for {name shapes} $lef_pins {
    if {[string match ${side}_* $name]} {
      lappend positions [list [lindex $shapes 0 1] [string range $name [string length $side] end]]
    }
  }
  set order {}
  foreach entry [lsort -real -index 0 $positions] {
    lappend order [lindex $entry 1]
  }
  lappend orders $order
}
report [expr {[llength [lindex $orders 0]] > 0 && [lindex $orders 0] eq [lindex $orders 1]}] \
  "pins: rx_in and rx_out in the same bit order ([llength [lindex $orders 0]] and [llength [lindex $orders 1]] pins)"

# abstract against GDS, shape by shape
set differing {}
set compared 0
foreach name [lsort -unique [concat [dict keys $lef_pins] [dict keys $gds_pins]]] {
  set lef_shapes [expr {[dict exists $lef_pins $name] ? [lsort [dict get $lef_pins $name]] : {}}]
  set gds_shapes [expr {[dict exists $gds_pins $name] ? [lsort [dict get $gds_pins $name]] : {}}]
  set match [expr {[llength $lef_shapes] == [llength $gds_shapes]}]
  foreach lef_shape $lef_shapes gds_shape $gds_shapes {
    if {!$match} {
      break
    }
    if {[lindex $lef_shape 0] ne [lindex $gds_shape 0]} {
      set match 0
    }
    foreach a [lrange $lef_shape 1 end] b [lrange $gds_shape 1 end] {
      if {![same $a $b]} {
        set match 0
      }
    }
  }
  if {!$match} {
    lappend differing "$name (LEF {[join $lef_shapes {, }]}, GDS {[join $gds_shapes {, }]})"
  }
  incr compared
}
report [expr {[llength $differing] == 0}] "pins: LEF and GDS differ on [llength $differing] of $compared pins {[first $differing 3]}"

# routing layers of the GDS are blocked in the abstract
set blocked {}
set die_area [expr {$die_width * $die_height}]
foreach box [$master getObstructions] {
  set area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
  if {abs($area - $die_area) <= 0.01} {
    dict set blocked [[$box getTechLayer] getName] 1
  }
}
set open {}
foreach metal $gds_metals {
  if {![dict exists $blocked $metal]} {
    lappend open $metal
  }
}
report [expr {[llength $gds_metals] > 0 && [llength $open] == 0}] \
  "layers: the GDS draws on {$gds_metals}, the abstract blocks the die on {[lsort [dict keys $blocked]]}, open {$open}"

puts "[expr {$failures == 0 ? "views layout check passed" : "views layout check failed: $failures"}]"
exit [expr {$failures == 0 ? 0 : 1}]
