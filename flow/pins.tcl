# Every signal pin stands where release 1.0 put it. flow/pin_positions.tcl
# is that release's own pin placement (make -f flow/flow.mk pin-positions),
# which followed the spans of the pin plan in the floorplan description:
# clk, rst_n and the encoder link on the west edge above the westmost
# sequencer buffer, pclk, presetn, PPDU control and APB below it, the IFFT
# links and rx_out on the north edge east of the training table, the front
# end and rx_in on the south edge between the sine tables and at the east
# end, scan on the east edge. Pin constraints are not set here, since the
# pin placer stops on a pin group whose pins are all placed.
source [file dirname [info script]]/pin_positions.tcl

# a port without a fixed position would be placed anew: stop
set block [ord::get_db_block]
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set placed 0
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] in {PLACED FIRM LOCKED COVER}} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 962 "[llength $unplaced] ports have no position in flow/pin_positions.tcl: [lrange $unplaced 0 9]"
}
