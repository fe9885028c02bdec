# Auklet-TBTX

Auklet-TBTX assembles the uplink trigger-based PPDU of a two-stream Wi-Fi 7
station. It maps the encoder's bit groups to tones, adds the STF and LTF
training fields, pre-corrects every tone for the trigger's timing offset, the
stream's cyclic shift and its power scale, and sends the tones to the shared
IFFT engine. The samples that come back get their guard intervals and the
CFO correction and leave for the front end at 320 Msps per stream. A 128-bit
receive bus passes through the outline on a two-stage pipeline. The block is
one flat level, `auklet_tbtx`, in ASAP7 at 1.12 GHz, with about 37,000 cells
after synthesis, 42,000 after layout, and six SRAMs.

![routed layout](runs/routed.png)

The picture is the routed design of run route-7, the release database, in
the table of runs.

## Targets and results

Release 1.0. The design is signed off: one `make signoff` from a clean
checkout (run route-7) gave SIGNOFF PASS with 29 checks passed and the
project's own checks passing, and `signoff run signoff/auklet_tbtx.toml
--release` on its database gave SIGNOFF PASS with nothing open.
Each figure names its run in the table of runs (folder runs); timing is at
SS, 0.63 V, 100 C with 5% OCV and 27 ps setup uncertainty unless a corner
is named.

| target | required | measured | run |
|---|---|---|---|
| main clock, routed, func | 1.12 GHz (892.8 ps), setup and hold at SS, TT and FF | setup +12.1 ps at SS (TNS 0), +150.6 ps at TT, +222.9 ps at FF; hold +3.7 ps at FF, +14.0 ps at TT, +22.7 ps at SS | route-7 |
| scan shift, routed | 100 MHz at SS, TT and FF | setup +5.52 ns at SS, hold +3.7 ps at FF | route-7 |
| cells | about 48,000 | 37,252 after synthesis, 41,866 placed with scan, tree and repair buffers | route-7 |
| first IFFT sample to first front-end sample | at most 14 cycles, the same for every PPDU | 11 cycles in every PPDU | testbench |
| front-end samples per 1000 cycles (two streams) | at least 571 (locked goal) | 571.4 | testbench, workload |
| receive pipe | exactly two cycles | two cycles in every run | testbench |
| outline | 1:1.3 at 54% starting utilization, at most 19,110 um2 (locked goal) | 121.392 x 157.41 um die (19,108 um2), 53.0% at the floorplan, 57.0% routed | route-7 |
| routing | no overflow, no violation | 0 overflow (17.6% of tracks), 0 router violations, opens or shorts | route-7 |
| DRC, LVS | no class of error beyond a stock block's | pass, pass | route-7 |
| clock-gated flops | at least 90% | 99.4% | route-7 |
| SLVT share | at most 32% of cells | 10.2% | route-7 |
| clock at port registers | within 5% of the period of the mean | 15.6 ps at SS, mean insertion 349.7 ps | route-7 |
| clock slew | at most 60 ps at TT | 49.3 ps | route-7 |
| full-load power | (reference) | 13.09 mW of standard cells, 39.16 mW with the SRAMs' stated power | route-7 |
| idle power | at most 18% of full load | 2.30 mW, 17.57% | route-7 |
| partial-load power | at most 55% of full load | 5.41 mW, 41.35% | route-7 |
| static IR drop | at most 3% per rail | VDD 1.99%, VSS 1.81% | route-7 |
| equivalence, crossings, gate-level bench | pass | pass (gate-level bench 22 of 22) | route-7 |
| RTL coverage | at least 90% of lines and branches | 98.9% of lines, 97.5% of branches | route-7 sign-off |
| mutants | 85% of all, 70% in control | 30 of 30, and 20 of 20 | route-7 sign-off |
| four-state run | no control output unknown after reset | pass on the RTL and the route-7 netlist | route-7 |
| scan shift simulation | every chain shifts | 7 chains of 1,081 and 1 of 313 flops, no bit wrong | route-7 |
| hand-off views | read back against the floorplan and the flat timing | pass at SS, TT and FF, every figure within 5 ps | route-7 |

The power figures come from the testbench's workload, idle and partial-load
runs at SS, each over two data symbols, in windows of 63.0 to 63.5 us.

Power and IR drop rest on the SRAMs' Liberty power, which is typical only,
and the specification's 1.2 mW a macro, so they are estimates.

## Status

Figures are from run route-7: `make signoff` in a new clone of commit
9170582, run with an empty environment and home folder and only the
installed tools; before its sign-off step the clone was moved to 64ec328,
which changes only runs/signoff.csv. The RTL is frozen at 526cbac, with one
later change (2c3c691) recorded in the verification plan. The run record is
runs/closure-pass.rst, and the integration notes (doc/integration.rst)
describe the same database.

Closed: the specification, the model, the full RTL, the testbench (eleven
runs, all passing, 37.8 s in route-7's sign-off), the constraints of both
modes, the flow from synthesis to GDS with its own hooks, scan stitching and
the reorder of the chains by clock leaf after the tree, the clock tree
hooks, the ECO stage, the hand-off views with their check, `make signoff`
in one piece, and every check of the sign-off command. The project's own
checks (four-state run, scan shift, clock-gated flops, Vt mix, power
ratios, floorplan, clock at the port registers, views) pass on route-7, and
each was seen to fail once on a bad input (`make checks-fail`, `make
scan-shift-broken`, `make check-views-fail`).

Open, or weak:

* The idle share is 0.43 points under its limit. Half of the idle power is
  the free-running top of the clock tree, and a third is leakage. A tree
  built with BUFx12 as the builder's root and delay buffer gave 17.13%
  when routed, with more setup slack, but was not signed off
  (runs/closure-pass.rst).
* The testbench's run time, 37.8 s, is within 10% of the 40 s that the
  sign-off command aims at, and read 40.6 s on a loaded machine.
* Hold at FF is +3.7 ps on the IFFT sample inputs, whose minimum input
  delay is zero.
* The layout of RUs below 242 tones has not been compared with the
  standard's RU tables.
* Power and IR drop are estimates (above).

signoff/pending is empty.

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

The project needs OpenROAD and OpenSTA (`sta`) with OpenROAD-flow-scripts
(`$FLOW_HOME`, which defaults to /opt/orfs/flow), Yosys, Verilator, Icarus
Verilog, KLayout, ImageMagick for the pictures, Python 3 with NumPy, rsync,
and the `signoff` command, which is the project's sign-off. Only a `signoff` verdict of SIGNOFF PASS counts as signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants, beside the flow through placement (global, then detailed, since keep-outs hold only on a legal placement) with the early sign-off and the floorplan check; it closes with a line `N passed, N failed` |
| `make cases` | model checks and testbench vectors |
| `make bench` | the testbench through the sign-off command |
| `make -f flow/flow.mk all` | the flow from synthesis to GDS; single stages are `synth floorplan place cts route finish`, then `eco` and `views` |
| `make fourstate gated-flops vt-mix power scan-shift` | project checks (`VARIANT`, `LAYOUT` pick the flow variant) |
| `make checks-fail`, `make scan-shift-broken NETLIST=...` | each project check run on a bad input, which it must fail |
| `make signoff` | flow to GDS, ECO, the sign-off command, the project checks and the views |
| `make views` | hand-off views in build/views: GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF (each with a `_min` file for min analysis), SDCs |
| `make check-views`, `make check-views-fail` | the views read back against each other, the floorplan and the flat timing (also run by `make views`), and the same check on two broken copies, which it must fail |
| `signoff run signoff/auklet_tbtx.toml` | the whole sign-off of the routed design |
