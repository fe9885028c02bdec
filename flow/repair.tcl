# scan enable tree
# the functional constraints hold scan_en and scan_mode by case analysis,
# which hides their fanout from repair_design, so both are released for one
# more pass and held again before timing repair
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design_helper
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# setup repair after the resizer, before legalization
# the last gasp pass stays on, because without it the repair stops on the
# long adder stages of the multipliers a few picoseconds short
repair_timing_helper -setup
report_tns
report_wns
