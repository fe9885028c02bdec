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

The picture is the routed design of run route-14, the release run of
release 1.1, before its ECO and leakage stages, in the table of runs.

## Targets and results

Release 1.1. The design is signed off: one `make signoff` from a clean
checkout of commit 50cd053 (run route-14) gave SIGNOFF PASS with 30 checks
passed and the project's own checks passing, and `signoff run
signoff/auklet_tbtx.toml --release` on its database gave SIGNOFF PASS with
nothing open. Every target of the release is met. Each figure names its run
in the table of runs (folder runs); timing is at SS, 0.63 V, 100 C with 5%
OCV and 27 ps setup uncertainty unless a corner is named.

| target | required | measured | run |
|---|---|---|---|
| main clock, routed, func | 1.12 GHz (892.8 ps), setup and hold at SS, TT and FF; setup at SS at least +10 ps (release 1.1) | setup +11.0 ps at SS (TNS 0), +158.9 ps at TT, +228.1 ps at FF; hold +10.5 ps at FF, +20.1 ps at TT, +14.8 ps at SS | route-14 |
| scan shift, routed | 100 MHz at SS, TT and FF | setup +5.53 ns at SS, hold +10.5 ps at FF | route-14 |
| cells | about 48,000 | 37,284 after synthesis, 42,128 placed with scan, tree and repair buffers | route-14 |
| testbench time | under the sign-off command's 40 s for all runs | 18.4 s of simulation in route-14's sign-off | route-14 |
| first IFFT sample to first front-end sample | at most 14 cycles, the same for every PPDU | 11 cycles in every PPDU | testbench |
| front-end samples per 1000 cycles (two streams) | at least 571 (locked goal) | 571.4 | testbench, workload |
| receive pipe | exactly two cycles | two cycles in every run | testbench |
| outline | 1:1.3 at 54% starting utilization, at most 19,110 um2 (locked goal) | 121.392 x 157.41 um die (19,108 um2), 53.0% at the floorplan, 56.7% routed | route-14 |
| pins | unchanged from release 1.0 | all 599 signal pins at release 1.0's positions and layers (floorplan check against the pin list) | route-14 |
| routing | no overflow, no violation | 0 overflow (17.5% of tracks), 0 router violations, opens or shorts | route-14 |
| DRC, LVS | no class of error beyond a stock block's | pass, pass | route-14 |
| clock-gated flops | at least 90%, and no lower than release 1.0's 99.39% | 99.39% (7,837 of 7,885) | route-14 |
| SLVT share | at most 32% of cells, and no higher than release 1.0's 10.2% | 1.7% | route-14 |
| clock slew | at most 60 ps at TT | 34.8 ps | route-14 |
| clock at port registers | within 5% of the period of the mean | 16.9 ps at SS from the mean (at a CORDIC step register), mean insertion 462.1 ps; sign-off: 16.8 ps over 571 port registers | route-14 |
| full-load power | below release 1.0's 13.09 mW | 11.82 mW of standard cells, 37.88 mW with the SRAMs' stated power | route-14 |
| idle power | at most 15% of full load, below release 1.0's 2.30 mW | 0.92 mW, 7.76% | route-14 |
| partial-load power | at most 55% of full load, below release 1.0's 5.41 mW | 4.85 mW, 41.08% | route-14 |
| static IR drop | at most 3% per rail, no higher than release 1.0's 1.99% and 1.81% | VDD 1.855% (11.7 mV) against 1.991%; VSS 1.8098% (11.4 mV) against 1.8113% | route-14 |
| equivalence, crossings, gate-level bench | pass | pass (gate-level bench 22 of 22) | route-14 |
| RTL coverage | at least 90% of lines and branches, every line and branch of the transmit gate | 98.9% of lines, 97.5% of branches, every new line and branch | route-14 |
| mutants | 85% of all, 70% in control; the transmit gate's enables | 29 of 30, and 19 of 20; one survivor on the drain counter, caught by the transmit gate check as a planted fault (below) | route-14 |
| transmit gate | its enable as the specification states, no gate or SRAM below it enabled at a held edge, scan_en opens it | pass in every testbench run and the scan enable run; 12 planted faults of its enables caught | route-14 |
| four-state run | no control output unknown after reset | pass on the RTL and the route-14 netlist | route-14 |
| scan shift simulation | every chain shifts | 8 chains: 5 of 1,082, 2 of 1,081 and 1 of 313 flops, no bit wrong | route-14 |
| hand-off views | read back against the floorplan and the flat timing, and failing on two broken copies | pass at SS, TT and FF, every figure within 0.05 ps of the flat timing; both broken copies failed as expected | route-14 |

The power figures come from the testbench's workload, idle and partial-load
runs at SS, each over two data symbols, in windows of 63.0 to 63.5 us, as
in release 1.0.

Power and IR drop rest on the SRAMs' Liberty power, which is typical only,
and the specification's 1.2 mW a macro, so they are estimates.

## Release history

| release | commit | run | setup at SS | hold at FF | workload, idle, partial (mW of standard cells) | idle share |
|---|---|---|---|---|---|---|
| 1.0 | 5a47037 | route-7 | +12.1 ps | +3.7 ps | 13.09, 2.30, 5.41 | 17.57% |
| 1.1 | 50cd053 | route-14 | +11.0 ps | +10.5 ps | 11.82, 0.92, 4.85 | 7.76% |

Two earlier release runs of release 1.1 are not the release. Route-10, from
4aaef0a, gave SIGNOFF PASS with `--release` (setup +22.1 ps, hold +3.8 ps,
12.70, 1.38 and 5.28 mW, 10.88%), but 231 of its pins had moved within
their spans and its VSS drop was 0.0003 points above release 1.0's.
Route-12, from 83491a2, gave SIGNOFF PASS, but the project's clock report
failed (45.1 ps from the mean at SS against 44.6 ps), so its `make signoff`
failed. Release 1.0 is still built by its own commit: route-7 built again
from 5a47037 with the same flow and thread count gave the same flow report
(+7.47 ps at the finish stage) and the same three power figures
(runs/release-1.1.rst).

## Status

Figures are from run route-14: `make signoff` in a new clone of commit
50cd053, with build/ a plain folder inside it, run with an empty
environment and home folder and only the installed tools. Its flow inputs
are those of route-13, from which runs/signoff.csv was recorded: route-11's
routed database (pins at release 1.0's positions) through the ECO stage,
which now shortens the clock wires of late port registers, and the leakage
stage. The RTL was frozen at 526cbac, with two later changes recorded in
the verification plan: 2c3c691 and the transmit clock gate (4b79043,
add2adf). The run records are runs/closure-pass.rst (release 1.0) and
runs/release-1.1.rst.

Closed: the specification, the model, the full RTL with the transmit clock
gate, the testbench (eleven runs, all passing), the constraints of both
modes, the flow from synthesis to GDS with its own hooks, pins at release
1.0's positions, scan stitching and the reorder of the chains by clock
leaf, the clock tree hooks, the ECO stage, the leakage recovery stage, the
hand-off views with their check, `make signoff` in one piece, and every
check of the sign-off command. The project's own checks (four-state run,
transmit gate, scan shift, clock-gated flops, Vt mix, power ratios,
floorplan, clock at the port registers, views) pass on route-14, and each
was seen to fail once on a bad input (`make checks-fail` on route-11,
`make check-views-fail` on route-14's views, the planted faults of the
transmit gate in the sign-off command's faults check).

Open, or weak:

* Setup at SS is +11.0 ps, 1.0 ps above the release's +10 ps. The leakage
  stage spends slack down to its floor of 10.9 ps in its own reading,
  which equalled sign-off's within 0.2 ps on route-9, route-11 and
  route-13.
* The ECO stage's database alone would not sign off: the sign-off
  command's slack check on route-11's ECO database failed hold at FF by
  0.09 ps on one path into the training table's SRAM, which the ECO stage
  read as at least +5.0 ps. The release signs off the leakage stage's
  database. The ECO stage also times port paths against reference
  registers chosen after the clock tree, and makes up for it with a 25 ps
  setup margin.
* The clock repair at the tree stage can still leave a port register late
  when a far group sits at the end of a long wire; the ECO stage moves the
  split buffer, which is judged only by the clock report after routing.
* Two mutants survive the sign-off command's mutants check: one on the
  transmit gate's drain counter, whose effect the bench cannot see at the
  ports and which the transmit gate check catches as a planted fault, and
  one on the reset term of a tone FIFO entry's clock gate enable.
* The pin placer stops on a pin group whose pins are all placed, so the
  flow sets no pin constraints; a port without a position in the pin list
  stops the pin placement stage.
* The netlist and SPEF name 14 registers of the tone mapper after the
  path of the build folder, so builds in different folders differ in those
  names.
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
| `make -f flow/flow.mk all` | the flow from synthesis to GDS; single stages are `synth floorplan place cts route finish`, then `eco`, `leakage` and `views`; `pin-positions` writes the pin list from release 1.0's commit |
| `make fourstate tx-gate gated-flops vt-mix power scan-shift` | project checks (`VARIANT`, `LAYOUT` pick the flow variant) |
| `make power-groups` | the three power runs' standard-cell power by place on the clock tree and Vt, for the run records |
| `make checks-fail`, `make scan-shift-broken NETLIST=...` | each project check run on a bad input, which it must fail |
| `make signoff` | flow to GDS, ECO, leakage recovery, then side by side the sign-off command, the project checks, and the views with their check on two broken copies |
| `make views` | hand-off views in build/views: GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF (each with a `_min` file for min analysis), SDCs |
| `make check-views`, `make check-views-fail` | the views read back against each other, the floorplan and the flat timing (also run by `make views`), and the same check on two broken copies, which it must fail |
| `signoff run signoff/auklet_tbtx.toml` | the whole sign-off of the routed design |
