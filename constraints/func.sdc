set main_period 892.8
set apb_period 10000.0

# clocks
create_clock -name clk -period $main_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# scan is held off in the functional mode
set_case_analysis 0 [get_ports scan_en]
# test mode off, so the reset synchronizers are in the path
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM views are typical only, so they carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl

# encoder link and PPDU control
set outside [at_mean_arrival clk]
set encoder_inputs [get_ports {enc_valid[*] enc_data[*] ppdu_start}]
set encoder_outputs [get_ports {enc_ready[*] ppdu_busy}]
set_input_delay {*}$outside -max 360 $encoder_inputs
set_input_delay {*}$outside -min 0 $encoder_inputs
set_output_delay {*}$outside -max 360 $encoder_outputs
set_output_delay {*}$outside -min 0 $encoder_outputs

# IFFT link
set ifft_inputs [get_ports {ifft_tone_ready[*] ifft_smp_valid[*] ifft_smp_data[*] ifft_flush_ack}]
set ifft_outputs [get_ports {ifft_tone_valid[*] ifft_tone_last[*] ifft_tone_data[*] ifft_smp_ready[*] ifft_flush}]
set_input_delay {*}$outside -max 400 $ifft_inputs
set_input_delay {*}$outside -min 0 $ifft_inputs
set_output_delay {*}$outside -max 400 $ifft_outputs
set_output_delay {*}$outside -min 0 $ifft_outputs

# front-end output
set frontend_outputs [get_ports {fe_valid[*] fe_first[*] fe_data[*]}]
set_output_delay {*}$outside -max 450 $frontend_outputs
set_output_delay {*}$outside -min 0 $frontend_outputs

# receive bus
set receive_inputs [get_ports {rx_in_valid rx_in_data[*]}]
set receive_outputs [get_ports {rx_out_valid rx_out_data[*]}]
set_input_delay {*}$outside -max 360 $receive_inputs
set_input_delay {*}$outside -min 0 $receive_inputs
set_output_delay {*}$outside -max 360 $receive_outputs
set_output_delay {*}$outside -min 0 $receive_outputs

# scan chains, seven on clk
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_budget [expr {0.4 * $main_period}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# APB
set outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set apb_budget [expr {0.4 * $apb_period}]
set_input_delay {*}$outside -max $apb_budget $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max $apb_budget $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# scan chain on pclk
set_input_delay {*}$outside -max $apb_budget [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max $apb_budget [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[7]}]

# clock crossings
# clk and pclk are asynchronous and meet only in synchronized handshakes, so
# each direction is bounded to one clk period and has no hold check
set_max_delay -ignore_clock_latency $main_period -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $main_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# asynchronous resets
# rst_n and presetn are asserted at any time and released through two-flop
# synchronizers, so they keep a one clk period bound and no hold check
set_max_delay -ignore_clock_latency $main_period -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
