# auklet_tbtx_metal: limits of the specification for the metal-only ECO of auklet_tbtx, the same as the block's
kind = "block"
kit = "asap7"

# twice the estimate of 48,000 cells
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# power and static IR drop at the slow corner, with 1.2 mW for each SRAM
[power]
corner = "SS"

[power.macro_mw]
fakeram_256x64 = 1.2
fakeram7_256x32 = 1.2

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8928
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["pclk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# encoder link and PPDU control, west edge
[[timing.port]]
name = ["enc_*", "ppdu_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# IFFT link, north edge
[[timing.port]]
name = ["ifft_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# front-end sample output, south edge
[[timing.port]]
name = ["fe_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# receive bus, south edge in and north edge out
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# APB, west edge
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# two streams at 320 Msps over a 1.12 GHz clock are 571.43 samples per 1000 cycles
[[goal]]
figure = "bench_fe_samples_per_kcycle"
min = 571

# first IFFT sample to first front-end sample of a PPDU
[[goal]]
figure = "bench_fe_latency_cycles"
max = 14

# outline of the frozen RTL at 54% starting utilization, 1:1.3 wide to tall
[[goal]]
figure = "die_area_um2"
max = 19110
