# SRAM clock pins
# The tree builder puts macros on a tree of their own, which clocks an SRAM
# well before its registers and costs hold buffers on every SRAM input. Each
# SRAM clock pin is taken off its net here and joined to a leaf of the
# register tree once the tree is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 931 "macro [$inst getName] has no clock net"
  }
  lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 932 "[llength $::sram_clock_pins] SRAM clock pins held out of the tree"

# clock gates
# The wrapper's ICGx1 (RVT) drives its subtree with a slew of about 120 ps,
# and with gates nested two deep the builder padded every other branch by
# some 80 ps to match. A stronger LVT gate of the same function is used.
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
utl::info FLW 935 "$gates clock gates resized to [$gate_master getName]"

# clock wires
# the platform estimates clock wires at 51 ohm/um, and the tree is routed
# on M5 with 19
set_wire_rc -clock -layer M5
