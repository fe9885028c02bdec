proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set halo 2.16
set receive_span 20.0
set receive_start [expr {$die_width - $receive_span}]

# macro outlines by owning unit
set training {}
set buffers {}
set sines {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set outline [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_256x32"} {
    lappend training $outline
  } elseif {$master eq "fakeram_256x64" && [string match *rot* [$inst getName]]} {
    lappend sines $outline
  } elseif {$master eq "fakeram_256x64"} {
    lappend buffers $outline
  }
}
set buffers [lsort -real -index 0 $buffers]
set sines [lsort -real -index 0 $sines]

# west edge, above and below the westmost sequencer buffer
lassign [lindex $buffers 0] buffer_left buffer_bottom buffer_right buffer_top
set_io_pin_constraint -pin_names [concat clk rst_n [port_names {enc_*}]] \
  -region left:[expr {$buffer_top + $halo}]-$die_height
set_io_pin_constraint -pin_names [concat pclk presetn [port_names {ppdu_* apb_*}]] \
  -region left:0-[expr {$buffer_bottom - $halo}]

# north edge, east of the training table, receive bus at the east end
set table_east [lindex $training 0 2]
set north_middle [expr {($table_east + $halo + $receive_start) / 2}]
set_io_pin_constraint -pin_names [port_names {ifft_tone_*}] \
  -region top:[expr {$table_east + $halo}]-$north_middle
set_io_pin_constraint -pin_names [port_names {ifft_smp_* ifft_flush*}] \
  -region top:$north_middle-$receive_start
set_io_pin_constraint -pin_names [port_names {rx_out_*}] -region top:$receive_start-$die_width
set_io_pin_constraint -group -order -pin_names [port_names {rx_out_*}]

# south edge, between the sine tables, receive bus at the east end
set frontend_start [expr {[lindex $sines 0 2] + $halo}]
set frontend_end $receive_start
if {[llength $sines] > 1} {
  set frontend_end [expr {min($receive_start, [lindex $sines 1 0] - $halo)}]
}
set_io_pin_constraint -pin_names [port_names {fe_*}] -region bottom:$frontend_start-$frontend_end
set_io_pin_constraint -pin_names [port_names {rx_in_*}] -region bottom:$receive_start-$die_width
set_io_pin_constraint -group -order -pin_names [port_names {rx_in_*}]

# east edge
set_io_pin_constraint -pin_names [port_names {scan_*}] -region right:*
