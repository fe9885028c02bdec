# a routed or placed database, else a netlist linked against the kit's LEFs
if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
  if {![file exists $::env(ODB)]} {
    puts "FAIL: no database $::env(ODB)"
    exit 1
  }
  read_db $::env(ODB)
  set design_source $::env(ODB)
} elseif {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
  if {![file exists $::env(NETLIST)]} {
    puts "FAIL: no netlist $::env(NETLIST)"
    exit 1
  }
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $lef_dir/fakeram_256x64.lef
  read_lef $lef_dir/fakeram7_256x32.lef
  read_verilog $::env(NETLIST)
  link_design auklet_tbtx
  set design_source $::env(NETLIST)
} else {
  puts "FAIL: set ODB or NETLIST"
  exit 1
}

set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  puts "FAIL: $design_source holds no instances"
  exit 1
}
