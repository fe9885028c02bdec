set congestion_file [file join $::env(REPORTS_DIR) congestion_repair.rpt]

# parasitics from the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# slew, capacitance and fanout
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_file

# setup, then hold at every corner
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_file

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
