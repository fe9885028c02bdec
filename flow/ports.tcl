# scan controls
# buffer_ports passes over inputs under case analysis, yet scan_en and
# scan_mode switch in the shift mode, so each gets its own port buffer,
# marked dont_touch to outlast remove_buffers
foreach port {scan_en scan_mode} {
  set buffer [insert_buffer -net [get_nets $port] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${port}_input]
  set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  [$inst findITerm VDD] connect [[ord::get_db_block] findNet VDD]
  [$inst findITerm VSS] connect [[ord::get_db_block] findNet VSS]
  set_dont_touch $buffer
}
