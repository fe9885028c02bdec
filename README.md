# Auklet-TBTX

Auklet-TBTX assembles the uplink trigger-based PPDU of a two-stream Wi-Fi 7
station. It maps the encoder's bit groups to tones, adds the STF and LTF
training fields, pre-corrects every tone for the trigger's timing offset, the
stream's cyclic shift and its power scale, and sends the tones to the shared
IFFT engine. The samples that come back get their guard intervals and the
CFO correction and leave for the front end at 320 Msps per stream. A 128-bit
receive bus passes through the outline on a two-stage pipeline. The block is
one flat level, `auklet_tbtx`, in ASAP7 at 1.12 GHz, with about 37,000 cells
after synthesis and six SRAMs.

![routed layout](runs/routed.png)

The picture is the routed design of run route-2 in the table of runs.

## Targets and results

The design is not signed off. Each figure names its run in the table of runs (folder runs);
timing is at SS, 0.63 V, 100 C with 5% OCV and 27 ps setup uncertainty.

| target | required | measured | run |
|---|---|---|---|
| main clock, placed | 1.12 GHz (892.8 ps) | worst setup slack +46.0 ps, TNS 0 (ideal clocks) | place-5 |
| main clock, routed, func | 1.12 GHz, setup and hold at SS, TT and FF | setup +18.8 ps at SS, hold +0.9 ps at FF, met at every corner | route-2 |
| scan shift, routed | 100 MHz | hold met; setup -398 ps on rst_n to the ready outputs, constraint fixed since | route-2 |
| cells | about 48,000 | 37,258 at LANES = 1 (the first RTL gave 39,937; LANES = 2 gave 60,512) | synth-lanes, place-5 |
| first IFFT sample to first front-end sample | at most 14 cycles, the same for every PPDU | 11 cycles in every PPDU | testbench |
| front-end samples per 1000 cycles (two streams) | at least 572 (locked goal) | 571.4 | testbench, workload |
| receive pipe | exactly two cycles | two cycles in every run | testbench |
| outline | 1:1.3 at 54% starting utilization | 121.392 x 157.41 um die, 53.0% at the floorplan | route-2 |
| clock-gated flops | at least 90% | 99.4% | route-2 |
| SLVT share | at most 32% of cells | 9.3% | route-2 |
| clock at port registers | within 5% of the period of the mean | 32.3 ps at SS, insertion 307.6 ps | route-2 |
| full-load power | (reference) | 13.48 mW of standard cells, 39.54 mW with the SRAMs' stated power | route-2, sign-off power |
| idle power | at most 18% of full load | not measured yet | |
| partial-load power | at most 55% of full load | not measured yet | |
| static IR drop | at most 3% per rail | not measured: unpowered scan buffers stopped the check | route-2 |
| DRC | no class of error beyond a stock block's | route-2: 72 markers of M6.W.2 under the grid's via stacks; route-3, with the stacks held to three rows: pass | route-2, route-3 |
| LVS, routing, equivalence, crossings, gate-level bench | pass | pass | route-2 |
| RTL coverage | at least 90% of lines and branches | 98.9% of lines, 97.5% of branches | sign-off coverage, 526cbac |
| mutants | 26 of 30, and 14 of 20 in control | 29 of 30, and 20 of 20 | sign-off mutants, 526cbac |

The throughput goal cannot be met as locked: two streams at 320 Msps over a
1.12 GHz clock are exactly 571.43 samples per 1000 cycles, and the front end
takes exactly that rate with no backpressure. The item stands in
signoff/pending with that reason.

## Status

Figures are from the runs named above: RTL commit 2c3c691 with the flow of
commit 683f54f for route-2, and RTL commit 526cbac for the coverage and
mutant figures. The RTL is frozen at 526cbac, with one later change
(2c3c691) recorded in the verification plan.

Closed: the specification, the model, the full RTL, the testbench (eleven
runs, all passing), the constraints of both modes, the flow from synthesis
to GDS with its own hooks, scan stitching, the floorplan check, and the
project checks of clock gating and Vt mix. The four-state run passes on the
RTL; on the route-2 netlist `scan_out` is unknown for 20 cycles after
reset, because some chains end on data flops without reset.

Open:

* Sign-off of route-2 failed grid and IR drop (scan port buffers without
  supplies), DRC (M6 width under the via stacks, clean on route-3), shift setup (the reset
  bound), clock slew at the receive pipe's valid flops (101.7 ps at TT
  against 60 ps) and 13 slews at SS. The first three and shift setup are
  changed in the scripts and constraints for the next pass, which has not
  been signed off yet; the clock slew and
  the slews are for the ECO stage, whose first run on the routed database
  tied the open supply pins and then stopped in detailed routing with
  DRT-1231 on an untouched pin (run record of the second routed pass).
* The idle and partial power windows, hence both power ratios.
* The scan-shift simulation through the stitched chains.
* The testbench takes 36 to 49 s for its eleven runs, depending on machine
  load, against the 40 s that the sign-off command aims at.

signoff/pending lists every item that is known to fail and has a reason
recorded.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, floorplan, verification plan, design review, integration notes |
| rtl/ | Verilog, one module per file |
| model/ | bit-exact Python model, its checks and the case generator |
| tests/cases/ | testbench vectors, generated by `make cases` |
| tb/ | self-checking testbench |
| constraints/ | SDC of the `func` and `shift` modes, and the flow's SDC |
| flow/ | ORFS configuration and the Tcl hooks of each stage |
| scripts/ | project checks that the sign-off command does not make |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| runs/ | table of runs, run records and layout pictures |

## Tools

The project needs OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys,
Verilator, Icarus Verilog, KLayout, ImageMagick for the pictures, Python 3
with NumPy, rsync, and the `signoff` command, which is the project's
sign-off. Only a `signoff` verdict of SIGNOFF PASS counts as signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants, beside the flow through placement (global, then detailed, since keep-outs hold only on a legal placement) with the early sign-off and the floorplan check; it closes with a line `N passed, N failed` |
| `make cases` | model checks and testbench vectors |
| `make bench` | the testbench through the sign-off command |
| `make -f flow/flow.mk all` | the flow from synthesis to GDS; single stages are `synth floorplan place cts route finish`, then `eco` and `views` |
| `make fourstate gated-flops vt-mix power scan-shift` | project checks |
| `signoff run signoff/auklet_tbtx.toml` | the whole sign-off of the routed design |
