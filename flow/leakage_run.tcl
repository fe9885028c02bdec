source $::env(SCRIPTS_DIR)/load.tcl
set source [file tail $::env(LEAKAGE_SOURCE)]
load_design ../$source/6_final.odb ../$source/6_final.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] leakage.tcl]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc $::env(RESULTS_DIR)/6_final.sdc
