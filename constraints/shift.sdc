set shift_period 10000.0

# clocks
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# every scan flop shifts, and the scan enable holds every clock gate open
set_case_analysis 1 [get_ports scan_en]
# test mode bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_mode]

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

set port_budget [expr {0.4 * $shift_period}]

# ports on pclk
set outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[7]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set_input_delay {*}$outside -max $port_budget $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max $port_budget $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# every other port on clk
set outside [at_mean_arrival clk]
set main_inputs [get_ports {enc_valid[*] enc_data[*] ppdu_start
  ifft_tone_ready[*] ifft_smp_valid[*] ifft_smp_data[*] ifft_flush_ack
  rx_in_valid rx_in_data[*] scan_en scan_mode
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set main_outputs [get_ports {enc_ready[*] ppdu_busy
  ifft_tone_valid[*] ifft_tone_last[*] ifft_tone_data[*] ifft_smp_ready[*] ifft_flush
  fe_valid[*] fe_first[*] fe_data[*] rx_out_valid rx_out_data[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max $port_budget $main_inputs
set_input_delay {*}$outside -min 0 $main_inputs
set_output_delay {*}$outside -max $port_budget $main_outputs
set_output_delay {*}$outside -min 0 $main_outputs

# clock crossings
# clk and pclk stay asynchronous in shift, and each chain keeps to one clock,
# so each direction is bounded to one clk period and has no hold check
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# resets
# rst_n and presetn stay inactive while the chains shift, and in test mode
# they reach the flops without the synchronizers, so each keeps a bound of
# one shift period and no hold or removal check. The bound covers the output
# budget too where a reset reaches a ready output through its AND gate.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
