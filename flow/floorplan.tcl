# place_macro puts the pins on the M4 tracks, which can lift a macro flush
# with the top edge out of the core by a few nanometres
proc place_inside {name x y orientation} {
  set core [[ord::get_db_block] getCoreArea]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [[ord::get_db_block] findInst $name]
  set excess [expr {[[$inst getBBox] yMax] - [$core yMax]}]
  if {$excess > 0} {
    set track [ord::microns_to_dbu 0.048]
    lassign [$inst getLocation] left bottom
    $inst setPlacementStatus PLACED
    $inst setLocation $left [expr {$bottom - $track * (($excess + $track - 1) / $track)}]
    $inst setPlacementStatus LOCKED
  }
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set halo $::env(MACRO_ROWS_HALO_X)

# macros by master and owning unit
set training {}
set sines {}
set buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram7_256x32"} {
    lappend training $name
  } elseif {$master eq "fakeram_256x64" && [string match *rot* $name]} {
    lappend sines $name
  } elseif {$master eq "fakeram_256x64" && [string match *seq* $name]} {
    lappend buffers $name
  } elseif {[[$inst getMaster] isBlock]} {
    utl::error FLW 901 "macro $name ($master) has no place in the floorplan"
  }
}
set buffers [lsort -dictionary $buffers]
set sines [lsort -dictionary $sines]
if {[llength $training] != 1 || [llength $buffers] != 4 || [llength $sines] ni {1 2}} {
  utl::error FLW 902 "expected one training table, four sequencer buffers and one or two sine tables,\
    found $training / $buffers / $sines"
}

# sequencer buffers across the middle
# each pair shows its pins to the east (MY) or west (R0), towards the
# sequencer between the pairs, with a pin channel inside each pair and one
# along the east edge for the receive bus
set buffer_width 16.72
set macro_height 42.0
set pin_channel 8.64
set receive_channel 8.64
set fence_width 17.28
set row_bottom [expr {$core_bottom + ($core_height - $macro_height) / 2}]
set buffer_x [list \
  $core_left \
  [expr {$core_left + $buffer_width + $pin_channel}] \
  [expr {$core_right - $receive_channel - 2 * $buffer_width - $pin_channel}] \
  [expr {$core_right - $receive_channel - $buffer_width}]]
foreach name $buffers x $buffer_x orientation {MY MY R0 R0} {
  place_inside $name $x $row_bottom $orientation
}

# training table on the north edge, east of the tone mapper, pins east
set table_x [expr {$core_left + 0.25 * $core_width}]
place_inside [lindex $training 0] $table_x [expr {$core_top - $macro_height}] MY

# sine tables on the south edge beside the rotator
# lane 0 sits west of the rotator with its pins east, and lane 1 east of it
# with its pins west
set sine_x [expr {$core_left + 0.35 * $core_width}]
place_inside [lindex $sines 0] $sine_x $core_bottom MY
if {[llength $sines] == 2} {
  set sine_x [expr {$core_right - $fence_width - $halo - $buffer_width}]
  place_inside [lindex $sines 1] $sine_x $core_bottom R0
}

foreach name [concat $training $buffers $sines] {
  [$block findInst $name] setPlacementStatus FIRM
}

# receive pipe fences
# the first stage is fenced in the south-east corner next to rx_in and the
# second in the north-east corner next to rx_out, each clear of a band along
# the edge that holds the port buffers
set fence_height 8.1
set port_band 2.7
set receive_stages [dict create \
  receive_in [list [get_fanout -from [get_ports {rx_in_valid rx_in_data[*]}] -endpoints_only -only_cells -flat] \
    [expr {$core_bottom + $port_band}]] \
  receive_out [list [get_fanin -to [get_ports {rx_out_valid rx_out_data[*]}] -startpoints_only -only_cells -flat] \
    [expr {$core_top - $port_band - $fence_height}]]]
dict for {name stage} $receive_stages {
  lassign $stage cells bottom
  if {[llength $cells] < 129} {
    utl::error FLW 903 "$name holds [llength $cells] cells, fewer than the 129 bits of the receive bus"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region \
    [ord::microns_to_dbu [expr {$core_right - $fence_width}]] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu $core_right] [ord::microns_to_dbu [expr {$bottom + $fence_height}]]
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst [sta::sta_to_db_inst $cell]
  }
  utl::info FLW 904 "$name fences [llength $cells] cells"
}
