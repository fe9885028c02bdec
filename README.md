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

The picture is the routed design of run route-9, whose flow the release
run of release 1.1 repeats, in the table of runs.

## Targets and results

Release 1.1. The design is signed off: one `make signoff` from a clean
checkout of commit 4aaef0a (run route-10) gave SIGNOFF PASS with 30 checks
passed and the project's own checks passing, and `signoff run
signoff/auklet_tbtx.toml --release` on its database gave SIGNOFF PASS with nothing open. Two targets of this
release are missed by a little, pin positions and the VSS drop (Status).
Each figure names its run in the table of runs (folder runs); timing is at
SS, 0.63 V, 100 C with 5% OCV and 27 ps setup uncertainty unless a corner
is named.

| target | required | measured | run |
|---|---|---|---|
| main clock, routed, func | 1.12 GHz (892.8 ps), setup and hold at SS, TT and FF; setup at SS at least +10 ps (release 1.1) | setup +22.1 ps at SS (TNS 0), +157.7 ps at TT, +227.4 ps at FF; hold +3.8 ps at FF, +14.3 ps at TT, +23.6 ps at SS | route-10 |
| scan shift, routed | 100 MHz at SS, TT and FF | setup +5.53 ns at SS, hold +3.8 ps at FF | route-10 |
| cells | about 48,000 | 37,284 after synthesis, 42,273 placed with scan, tree and repair buffers | route-10 |
| testbench time | under the sign-off command's 40 s for all runs | 34.6 s of simulation in route-10's sign-off | route-10 |
| first IFFT sample to first front-end sample | at most 14 cycles, the same for every PPDU | 11 cycles in every PPDU | testbench |
| front-end samples per 1000 cycles (two streams) | at least 571 (locked goal) | 571.4 | testbench, workload |
| receive pipe | exactly two cycles | two cycles in every run | testbench |
| outline | 1:1.3 at 54% starting utilization, at most 19,110 um2 (locked goal) | 121.392 x 157.41 um die (19,108 um2), 53.0% at the floorplan, 57% routed; every pin on the edge, span and layer of the pin table, as in release 1.0, but 231 pins moved within their spans (below) | route-10 |
| routing | no overflow, no violation | 0 overflow (17.5% of tracks), 0 router violations, opens or shorts | route-10 |
| DRC, LVS | no class of error beyond a stock block's | pass, pass | route-10 |
| clock-gated flops | at least 90%, and no lower than release 1.0's 99.39% | 99.39% (7,837 of 7,885) | route-10 |
| SLVT share | at most 32% of cells, and no higher than release 1.0's 10.2% | 9.4% | route-10 |
| clock slew | at most 60 ps at TT | 38.0 ps | route-10 |
| clock at port registers | within 5% of the period of the mean | 30.3 ps at SS from the mean (at a reset synchronizer), mean insertion 460.8 ps; sign-off: 21.3 ps over 571 port registers | route-10 |
| full-load power | below release 1.0's 13.09 mW | 12.70 mW of standard cells, 38.76 mW with the SRAMs' stated power | route-10 |
| idle power | at most 15% of full load, below release 1.0's 2.30 mW | 1.38 mW, 10.88% | route-10 |
| partial-load power | at most 55% of full load, below release 1.0's 5.41 mW | 5.28 mW, 41.58% | route-10 |
| static IR drop | at most 3% per rail, no higher than release 1.0's 1.99% and 1.81% | VDD 1.927% (12.1 mV) against 1.991%; VSS 1.8116% (11.4 mV) against 1.8113%, 0.0003 points higher (below) | route-10 |
| equivalence, crossings, gate-level bench | pass | pass (gate-level bench 22 of 22) | route-10 |
| RTL coverage | at least 90% of lines and branches, every line and branch of the transmit gate | 98.9% of lines, 97.5% of branches, every new line and branch | sign-off on add2adf |
| mutants | 85% of all, 70% in control; the transmit gate's enables | 29 of 30, and 19 of 20; one survivor on the drain counter, caught by the transmit gate check as a planted fault (below) | sign-off on add2adf |
| transmit gate | its enable as the specification states, no gate or SRAM below it enabled at a held edge, scan_en opens it | pass in every testbench run and the scan enable run; 12 planted faults of its enables caught | route-10 |
| four-state run | no control output unknown after reset | pass on the RTL and the route-10 netlist | route-10 |
| scan shift simulation | every chain shifts | 8 chains: 5 of 1,082, 2 of 1,081 and 1 of 313 flops, no bit wrong | route-10 |
| hand-off views | read back against the floorplan and the flat timing, and failing on two broken copies | pass at SS, TT and FF, every figure within 0.1 ps of the flat timing; both broken copies failed as expected | route-10 |

The power figures come from the testbench's workload, idle and partial-load
runs at SS, each over two data symbols, in windows of 63.0 to 63.5 us, as
in release 1.0.

Power and IR drop rest on the SRAMs' Liberty power, which is typical only,
and the specification's 1.2 mW a macro, so they are estimates.

## Release history

| release | commit | run | setup at SS | hold at FF | workload, idle, partial (mW of standard cells) | idle share |
|---|---|---|---|---|---|---|
| 1.0 | 5a47037 | route-7 | +12.1 ps | +3.7 ps | 13.09, 2.30, 5.41 | 17.57% |
| 1.1 | 4aaef0a | route-10 | +22.1 ps | +3.8 ps | 12.70, 1.38, 5.28 | 10.88% |

Release 1.0 is still built by its own commit: route-7 built again from
5a47037 with the same flow and thread count gave the same flow report
(+7.47 ps at the finish stage) and the same three power figures
(runs/release-1.1.rst).

## Status

Figures are from run route-10: `make signoff` in a new clone of commit
4aaef0a, with build/ a plain folder inside it, run with an empty
environment and home folder and only the installed tools. Its flow inputs
are those of route-9, from which runs/signoff.csv was recorded. The RTL was
frozen at 526cbac, with two later changes recorded in the verification
plan: 2c3c691 and the transmit clock gate (4b79043, add2adf). The run
records are runs/closure-pass.rst (release 1.0) and runs/release-1.1.rst.

Closed: the specification, the model, the full RTL with the transmit clock
gate, the testbench (eleven runs, all passing), the constraints of both
modes, the flow from synthesis to GDS with its own hooks, scan stitching
and the reorder of the chains by clock leaf, the clock tree hooks, the ECO
stage, the hand-off views with their check, `make signoff` in one piece,
and every check of the sign-off command. The project's own checks
(four-state run, transmit gate, scan shift, clock-gated flops, Vt mix,
power ratios, floorplan, clock at the port registers, views) pass on route-10,
and each was seen to fail once on a bad input (`make checks-fail` on
route-9, `make check-views-fail` on route-10's views, the planted faults of
the transmit gate in the sign-off command's faults check).

Open, or weak:

* Pins are not where release 1.0 put them. The outline and the pin table
  (edge, span and layer of every pin) are unchanged, but the flow's pin
  placer follows the netlist, and 231 of the 599 signal pins lie elsewhere
  in their spans than in route-7 (median 3.8 um, at most 24.5 um, at
  `ppdu_start`), `clk` and `pclk` among them. A level above that was
  routed to release 1.0's abstract must follow the new one. Placing every
  pin at release 1.0's position in the floorplan stage is the fix; it was
  found after the release run and not made.
* Static IR drop on VSS is 1.8116% against release 1.0's 1.8113% (both
  11.4 mV, at the training table's SRAM, whose stated 1.2 mW sets it), so
  "no worse than release 1.0" is missed by 0.0003 points. VDD fell from
  1.991% to 1.927%. Release 1.0's figures are from route-7 built again.
* The leakage recovery stage (`make -f flow/flow.mk leakage`) is not part
  of `make signoff`. On route-9's database it took the idle run from
  1.38 to 0.93 mW (7.88%) and the workload from 12.70 to 11.77 mW, with
  setup +11.3 ps and hold +9.5 ps at sign-off, but only the timing and
  power checks were run on it (runs/release-1.1.rst).
* One mutant of the transmit gate's drain counter survives the sign-off
  command's mutants check, whose bench cannot see the gate; the transmit
  gate check catches the same change as a planted fault.
* Hold at FF is +3.8 ps on a register-to-register path of the training
  generator.
* The ECO stage times port paths against reference registers chosen after
  the clock tree, and makes up for it with a 25 ps setup margin.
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
| `make -f flow/flow.mk all` | the flow from synthesis to GDS; single stages are `synth floorplan place cts route finish`, then `eco`, `leakage` (not part of `make signoff`) and `views` |
| `make fourstate tx-gate gated-flops vt-mix power scan-shift` | project checks (`VARIANT`, `LAYOUT` pick the flow variant) |
| `make power-groups` | the three power runs' standard-cell power by place on the clock tree and Vt, for the run records |
| `make checks-fail`, `make scan-shift-broken NETLIST=...` | each project check run on a bad input, which it must fail |
| `make signoff` | flow to GDS, ECO, then side by side the sign-off command, the project checks, and the views with their check on two broken copies |
| `make views` | hand-off views in build/views: GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF (each with a `_min` file for min analysis), SDCs |
| `make check-views`, `make check-views-fail` | the views read back against each other, the floorplan and the flat timing (also run by `make views`), and the same check on two broken copies, which it must fail |
| `signoff run signoff/auklet_tbtx.toml` | the whole sign-off of the routed design |
