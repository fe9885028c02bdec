# Auklet-TBTX

Auklet-TBTX assembles the uplink trigger-based PPDU of a two-stream Wi-Fi 7
station. It maps the encoder's bit groups to tones, adds the STF and LTF
training fields, pre-corrects every tone for the trigger's timing offset, the
stream's cyclic shift and its power scale, and sends the tones to the shared
IFFT engine. The samples that come back get their guard intervals and the
CFO correction and leave for the front end at 320 Msps per stream. A 128-bit
receive bus passes through the outline on a two-stage pipeline. The block is
one flat level, `auklet_tbtx`, in ASAP7 at 1.12 GHz, with about 37,000 cells
after synthesis, 47,000 after layout, and six SRAMs.

![routed layout](runs/routed.png)

The picture is the routed design of run route-5 in the table of runs.

## Targets and results

The design is not signed off: the sign-off command's verdict on route-5 is
SIGNOFF OPEN, with 27 checks passed and one goal open, whose locked limit
misstates the requirement (below).
Each figure names its run in the table of runs (folder runs); timing is at
SS, 0.63 V, 100 C with 5% OCV and 27 ps setup uncertainty unless a corner
is named.

| target | required | measured | run |
|---|---|---|---|
| main clock, routed, func | 1.12 GHz (892.8 ps), setup and hold at SS, TT and FF | setup +18.0 ps at SS (TNS 0), hold +5.6 ps at FF, met at every corner | route-5 |
| scan shift, routed | 100 MHz at SS, TT and FF | setup +5.53 ns at SS, hold +5.6 ps at FF | route-5 |
| cells | about 48,000 | 37,252 after synthesis, 47,005 placed with scan, tree and repair buffers | route-5 |
| first IFFT sample to first front-end sample | at most 14 cycles, the same for every PPDU | 11 cycles in every PPDU | testbench |
| front-end samples per 1000 cycles (two streams) | at least 572 (locked goal) | 571.4 | testbench, workload |
| receive pipe | exactly two cycles | two cycles in every run | testbench |
| outline | 1:1.3 at 54% starting utilization | 121.392 x 157.41 um die, 53.0% at the floorplan, 59.0% routed | route-5 |
| routing | no overflow, no violation | 0 overflow (16.9% of tracks), 0 router violations, opens or shorts | route-5 |
| DRC, LVS | no class of error beyond a stock block's | pass, pass | route-5 |
| clock-gated flops | at least 90% | 99.4% | route-5 |
| SLVT share | at most 32% of cells | 9.1% | route-5 |
| clock at port registers | within 5% of the period of the mean | 16.8 ps at SS, insertion 346.6 ps (mean) | route-5 |
| clock slew | at most 60 ps at TT | 45.9 ps | route-5 |
| full-load power | (reference) | 13.22 mW of standard cells, 39.28 mW with the SRAMs' stated power | route-5 |
| idle power | at most 18% of full load | 2.31 mW, 17.48% | route-5 |
| partial-load power | at most 55% of full load | 5.45 mW, 41.24% | route-5 |
| static IR drop | at most 3% per rail | VDD 2.03%, VSS 1.91% | route-5 |
| equivalence, crossings, gate-level bench | pass | pass (gate-level bench 22 of 22) | route-5 |
| RTL coverage | at least 90% of lines and branches | 98.9% of lines, 97.5% of branches | route-5 sign-off |
| mutants | 85% of all, 70% in control | 30 of 30, and 20 of 20 | route-5 sign-off |
| four-state run | no control output unknown after reset | pass on the RTL and the route-5 netlist | route-5 |
| scan shift simulation | every chain shifts | 7 chains of 1,081 and 1 of 313 flops, no bit wrong | route-5 |

The throughput goal cannot be met as locked: two streams at 320 Msps over a
1.12 GHz clock are exactly 571.43 samples per 1000 cycles, and the front end
takes exactly that rate with no backpressure. The item stands in
signoff/pending with that reason. Power and IR drop rest on the SRAMs'
Liberty power and the specification's 1.2 mW a macro, so they are
estimates.

## Status

Figures are from run route-5: RTL commit 2c3c691, the flow of commit
601a983 to the finished layout, and the ECO stage of commit 11622db, which
wrote the final database. The RTL is frozen at 526cbac, with one later
change (2c3c691) recorded in the verification plan. The run record is
runs/route-fifth-pass.rst.

Closed: the specification, the model, the full RTL, the testbench (eleven
runs, all passing), the constraints of both modes, the flow from synthesis
to GDS with its own hooks, scan stitching, the clock tree hooks, the ECO
stage, the hand-off views, and every check of the sign-off command but the
throughput goal. The project's own checks (four-state run, scan shift,
clock-gated flops, Vt mix, power ratios, floorplan, clock at the port
registers) pass on route-5, and each was seen to fail once on a bad input
(`make checks-fail`, `make scan-shift-broken`).

Open:

* The throughput goal, above, until the locked limit is corrected.
* After route-5 the clock hook was changed to name its split nets apart
  from their buffers (the ECO stage renamed the two such nets of route-5).
  That change has not been run from the clock tree stage.
* The idle share is within half a point of its limit.
* The testbench takes 45 to 49 s for its eleven runs, depending on machine
  load, against the 40 s that the sign-off command aims at.
* `make signoff` has not been run in one piece from a clean checkout; its
  parts were run in turn for route-5.

signoff/pending lists every item that is known to fail, with its reason.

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
| `make fourstate gated-flops vt-mix power scan-shift` | project checks (`VARIANT`, `LAYOUT` pick the flow variant) |
| `make checks-fail`, `make scan-shift-broken NETLIST=...` | each project check run on a bad input, which it must fail |
| `make signoff` | flow to GDS, ECO, the sign-off command and the project checks |
| `make views` | hand-off views in build/views: GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF, SDCs |
| `make check-views`, `make check-views-fail` | the views read back against each other, the floorplan and the flat timing (also run by `make views`), and the same check on two broken copies, which it must fail |
| `signoff run signoff/auklet_tbtx.toml` | the whole sign-off of the routed design |
