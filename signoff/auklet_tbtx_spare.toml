include = "signoff/auklet_tbtx_spare.limits.toml"
design = "eco/design.json"

[vars]
variant = "base"
layout = "base_eco_leak_tone_spare"
start = "base_eco_leak_tone"
stage = "6_final"
power_run = "test=workload,cases=cases"

[files]
synth = "build/eco/flow/results/asap7/auklet_tbtx/base/1_2_yosys.v"
odb = "build/flow/results/asap7/auklet_tbtx/$layout/$stage.odb"
gds = "build/flow/results/asap7/auklet_tbtx/$layout/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[power]
workload = "$power_run"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops at the floorplan and the chains are stitched after placement"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets released through two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers and the tester drives the resets"

# level handshakes between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.arm_req", "u_apb.tbl_req", "u_apb.cnt_ack", "u_ctrl.arm_ack", "u_ctrl.arm_hold", "u_ctrl.tbl_ack", "u_ctrl.tbl_open", "u_ctrl.cnt_req"]
reason = "each level enters a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.sh_*", "u_apb.tbl_row*", "u_apb.tbl_sel*", "u_apb.staged_*", "u_ctrl.cnt_data*"]
reason = "held while the synchronized request is up and read only after it"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are word aligned and the interface ignores the two low bits"

# scan ports in the functional mode, where the chains are idle
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.offset]]
name = ["u_rst_clk.*", "u_rst_pclk.*"]
reason = "the reset synchronizers take rst_n and presetn, which are asynchronous and bounded by a maximum delay, so their clock arrival sets no port budget"

# release 1.2's database, as make rebuilds it
[frozen]
start = "build/flow/results/asap7/auklet_tbtx/$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
reason = "the spare cells, their tie cells and the fill taken out for them are the only change to release 1.2's cells"
except = []
