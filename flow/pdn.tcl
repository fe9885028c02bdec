# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, thin M5 straps and the M8/M9 mesh
# the rails reach the mesh through M5 straps at the row pitch of the stock
# grid, because M8 runs parallel to the rails and a direct stack from M9
# leaves rails under M8 and short rows between the SRAMs unconnected
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.2 -spacing 9.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 9.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# pdngen's default cut arrays on V6 and V8 break the cut spacing rules.
# A stack from M5 to a 1.2 um M8 strap also leaves M6 landing pads 1.2 um
# tall, over M6's largest width of 0.64 um, so the stack is held to three
# rows of cuts.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 3 -max_columns 3
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs, with straps over their M4 supply bars
# At a strap pitch of 4.8 um the 8.36 um training table had one VDD strap
# and two M5-to-M8 stacks of three cuts, and its static drop was 7.1%.
# The straps stand 0.6 um apart, so each SRAM reaches M8 through some seven
# times as many stacks of the same, DRC-clean shape.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_256x32} \
  -orient {R0 MY MX R180} -halo {2.16 2.16 2.16 2.16} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.48 -pitch 1.2 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 3 -max_columns 3
