set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# plain flops to scan flops
# SDFH has the same QN output as DFFHQN, so every net stays where it is, and
# the scan input loops back to the flop's own output until the chains are
# stitched
set flops {}
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx[0-9]_} $master_name]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|SDF)} $master_name]} {
    lappend kept "[$inst getName] ($master_name)"
  }
}

foreach inst $flops {
  regexp {^DFFHQNx([0-9])_(ASAP7_75t_[LRS]+)$} [[$inst getMaster] getName] -> drive flavor
  set scan_master [$db findMaster SDFHx${drive}_$flavor]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "no scan twin for [[$inst getMaster] getName]"
  }

  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$clock eq "NULL" || $data eq "NULL" || $output eq "NULL"} {
    utl::error FLW 914 "$name has an unconnected pin"
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm CLK] connect $clock
  [$scan_inst findITerm D] connect $data
  [$scan_inst findITerm QN] connect $output
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $output
}

utl::info FLW 912 "scan flops: [llength $flops] replaced, [llength $kept] kept"
foreach entry $kept {
  utl::info FLW 913 "not scanned: $entry"
}
