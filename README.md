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

The picture is the routed design of run route-16, the release run of
release 1.2, after its tone plan ECO, in the table of runs.

## Targets and results

Release 1.2 puts the EHT tone plan of IEEE Std 802.11be-2024 into the
specification, the model and the RTL, and brings it into release 1.1's
signed-off layout as a functional ECO. Release 1.1's RTL, testbench and
vectors stay as they are, so that `make signoff` rebuilds release 1.1's
database first. The RTL, model and testbench of release 1.2 are the patch
eco/tone_plan.patch, which make applies to a copy in build/eco/src, and the
ECO is a script on the rebuilt database (eco/). Multiple RUs (MRUs) are not
part of the specification.

The design is signed off: one `make signoff` from a clean checkout of
commit f144864 (run route-16) rebuilt release 1.1's database, applied the
ECO, and gave SIGNOFF PASS for the ECO's configuration
(signoff/auklet_tbtx_eco.toml, 30 checks passed, `record` and `frozen`
among them) and for release 1.1's configuration on the rebuilt database
(30 passed), with every project check passing. `signoff run
signoff/auklet_tbtx_eco.toml --release` on its database, in the same clone
and environment, gave SIGNOFF PASS with nothing open.
Each figure names its run in the table of runs (folder runs); timing is at
SS, 0.63 V, 100 C with 5% OCV and 27 ps setup uncertainty unless a corner is
named.

| target | required | measured | run |
|---|---|---|---|
| tone plan | the EHT tables of every RU size, position, 242-tone RU and subblock, in the model check and the testbench | model check: 271 RUs, 1,110,016 tones, no difference (release 1.1's model: 263 RUs differ in 3,888 tones); unit bench of the tone plan modules: every tone of all 271 RUs; testbench run `tone_plan`: every size code, small RU position and 242-tone RU bit-exact at the ports | route-16 |
| function | every testbench run, the four-state run, the gate-level bench, coverage (every new line and branch), mutants; `equiv` and `rtl`; `frozen` with only the changed cone's cells and flops excepted; release 1.1's configuration on the rebuilt base | twelve runs pass; gate-level bench 24 of 24; 99.7% of lines and 99.4% of branches; mutants 30 of 30 and 19 of 20 (102 proved to change no port of its unit); `equiv`, `rtl`, `frozen` pass (710 placement and 30 clock tree exceptions, all in the changed cone); release 1.1's configuration passes on the rebuilt base | route-16 |
| main clock, routed, func | 1.12 GHz (892.8 ps); setup at SS at least +10 ps, hold at FF met, both modes | setup +11.0 ps at SS, hold +10.8 ps at FF | route-16 |
| first IFFT sample to first front-end sample | 11 cycles in every PPDU | 11 cycles in every PPDU | testbench |
| front-end samples per 1000 cycles (two streams) | 571.4 | 571.4 | testbench, workload |
| receive pipe | exactly two cycles | two cycles in every run | testbench |
| outline and pins | as in release 1.1 | `frozen` ports, pins, pin order and outline unchanged; floorplan check passes | route-16 |
| power of standard cells | each within 2% of release 1.1's 11.82, 0.92 and 4.85 mW; idle at most 15%, partial at most 55% of full load | 11.82, 0.92, 4.85 mW (+0.02%, 0.00%, +0.01%); idle 7.76%, partial 41.08% | route-16 |
| SLVT share, gated flops, static IR drop | within 0.05 points of release 1.1's 1.7189%, 99.3912%, 1.8551% and 1.8098% | SLVT 1.7156%; gated flops 99.3914% (7,839 of 7,887); VDD 1.8554%, VSS 1.8098% | route-16 |
| scan, clock, floorplan | scan shift, clock report and floorplan check pass | 8 chains shift (one 2 flops longer); clock at port registers 16.9 ps at SS from the mean; floorplan check passes | route-16 |
| hand-off views | written from the ECO's database, views check and broken copies | views check passes at SS, TT and FF; both broken copies fail as expected | route-16 |
| testbench time | under 40 s for all runs | 23.1 s for the twelve runs | route-16 |
| cells | about 48,000 | 37,157 after synthesis of the patched RTL, 42,208 placed | route-16 |
| DRC, LVS, routing | no class of error beyond a stock block's; no open or short | pass, pass; 0 router violations | route-16 |

The ECO replaced the registers and logic of the RU decoder and the tone
plan logic of both tone streams: 790 cells added (79.6 um2) and 710 removed
(75.9 um2), none resized or moved, 2,263 nets rerouted (run record
runs/eco-tone-plan.rst).

Power and IR drop rest on the SRAMs' Liberty power, which is typical only,
and the specification's 1.2 mW a macro, so they are estimates.

## Release history

| release | commit | run | setup at SS | hold at FF | workload, idle, partial (mW of standard cells) | idle share |
|---|---|---|---|---|---|---|
| 1.0 | 5a47037 | route-7 | +12.1 ps | +3.7 ps | 13.09, 2.30, 5.41 | 17.57% |
| 1.1 | 50cd053 | route-14 | +11.0 ps | +10.5 ps | 11.82, 0.92, 4.85 | 7.76% |
| 1.2 | f144864 | route-16 | +11.0 ps | +10.8 ps | 11.82, 0.92, 4.85 | 7.76% |

Release 1.1 carries the block's own layout of RUs below 242 tones and the
HE pilots of the 996-tone and inner 242-tone RUs (specification, Tone plan,
Release 1.1). Releases 1.0 and 1.1 are built by their own commits; at
release 1.2's commit `make signoff` rebuilds release 1.1's database with
release 1.1's flow and signs it off with release 1.1's configuration before
the ECO. Two earlier release runs of release 1.1 are not the release:
route-10 (4aaef0a), whose pins had moved and whose VSS drop was 0.0003
points above release 1.0's, and route-12 (83491a2), whose clock report
failed.

## Release 1.3 (in progress, not released)

Release 1.3 places spare cells into release 1.2's routed database and makes
one metal-only ECO on them. The ECO adds the LOST bit of STATUS (interface
description, Lost slots) and mends three faults found at the ports: the
data pilots of 26-, 52- and 106-tone RUs took the pattern of eight
(specification, Pilot tones of data symbols), a `presetn` reset dropped the
refusals and lost slots made in its first cycles (interface description,
`pclk` reset alone), and a `clk` reset asserted near an edge could split a
batch launch or a table write between a clock gate and its other capture
point (specification, Clocked reset of the enables). The RTL, model and
testbench of release 1.3 are eco/lost_slot.patch, applied after
eco/tone_plan.patch to a second copy of the sources (build/lost/src).

Release 1.3 has not been released: release 1.2 (f144864, route-16) is the
released design, and every figure above this section is release 1.2's. The
figures below come from the runs named with them, on this machine's
rebuild of release 1.2's database (setup +11.00 ps, hold +10.79 ps, as in
route-16), with the sources of commit 6ec0d4e; runs/spare-cells.rst
and runs/metal-eco.rst are their records. The metal ECO of the lost-slot status alone (metal-9) is
made by the scripts and patch at commit 3b80257, and metal-14, the ECO
with the reset copies on ungated clocks, by those at commit 101b815.

![spare cells of metal-18](runs/spare-map.png)

The picture shows metal-18's cells and macros without their wires, the 56
spare groups highlighted and the 110 spare cells that the metal-only ECO
used in a second colour (`make -f eco/lost.mk metal-image
METAL_IMAGE=runs/spare-map.png`).

Closed for release 1.3:

- Documents: the specification (LOST, the pilot patterns by pilot count,
  the start count's reset handling, the clocked reset of the enables), the
  interface description (LOST; and the times and outcomes at the ports of
  start and busy, the flush, arming, table loads, the sample link,
  TABLES_OPEN and both resets, each checked against the RTL), the floorplan
  document (spare cell plan with the grid trial: 6 x 8 groups left a site
  15.73 um from a group, 7 x 8 left 13.92 um, so 56 groups), design review
  cases 31 to 44, the verification document and the integration notes
  (Release 1.3, with the spare map of metal-18's free cells).
- eco/lost_slot.patch with the three mends, on the doubly patched copy:
  `signoff run signoff/auklet_tbtx_metal.toml --only
  lock,design,bench,coverage,mutants` passes (twelve runs, 571.4 samples
  per 1000 cycles, lines 99.73%, branches 99.36%, mutants 30 of 30 and 19 of 20). The
  testbench forms every data pilot itself in `tone_plan` and
  `constellations` and compares it bit-exactly at the tone port, and
  `reset_apb` sweeps refusals from 26.6 ns before to 11.8 ns after a
  `presetn` fall and a lost slot 8.6 to 9.0 ns after it. On the RTL before
  the mends these checks fail with their own messages (verification
  document, Pilot values and reset events of release 1.3).
- The reset enable check (`make reset-enables`, scripts/reset_enables.py):
  a SAT query on each clock gate over registers without reset proves that
  the internal reset cannot close its enable, except on the twelve APB
  shadow and staging gates listed with their reasons. It passes on release
  1.3's RTL, fails on the RTL before the mend (`u_ctrl.u_cg_active`,
  `u_ctrl.u_cg_table`, `u_ctrl.u_cg_batch`), and fails on a copy whose batch
  launch takes the plain reset again (`make reset-enables-fail`). CI runs
  both.
- The reset copies below gates: `u_ctrl.rst_q` is clocked below the
  transmit drain gate and `u_apb.prst_last` below the written flags' gate,
  whose enable gains `prst_last`; each gate passes every change of its
  reset (specification, Clocked reset of the enables). A monitor bound into
  every testbench run (`make reset-copies`, run by the metal checks and CI)
  compares both copies with copies on the free-running clocks after every
  edge: no mismatch in the twelve runs, and it fails on a copy whose
  `rst_q` sits below the batch gate (`make reset-copies-fail`), where the
  testbench alone passes, and on one whose written gate lacks `prst_last`.
- The spare stage (spare-4, reproduced on this machine): 56 groups, 784 RVT
  cells, every site within 13.98 um of a group, 112 spare flops below
  idle-closed clock gates and in the chains, global routing overflow 0, no
  router violation, setup +10.58 ps at SS and hold +10.87 ps at FF. The
  spare cell check passes and fails on a copy with one group removed.
  `signoff run signoff/auklet_tbtx_spare.toml`: SIGNOFF OPEN, 28 passed,
  `frozen` passing with its generated except list, open only on the two
  'tool:' rows below.
- The metal-only ECO (metal-18, four stage runs after metal-14): 110 spare
  cells used (10 flops, 80 logic gates, 19 cells in 13 taps near the
  drivers of signals with less than 200 ps of slack, and one buffer of the
  relieve step), 219 nets rerouted, 3,394 um of wire added on M2 to M7 and
  none on M8 and M9, global routing overflow 0, no router violation, setup
  +10.72 ps at SS and hold +11.36 ps at FF from its own extraction.
  metal-15, the same ECO without the relieve step, read +9.96 ps on a tone
  mapper path beside the new pilot wiring; the relieve step (a scripted
  stage on the routed database, eco/metal_relieve.tcl) moved six loads with
  at least 200 ps of slack off that path's net onto a spare buffer, and the
  path now reads +22.96 ps. On metal-18 the spare cell check passes with
  the cells left free, and the four-state run (RTL and netlist), the reset
  enable check, the reset copy monitor, scan shift, the floorplan check,
  the clock report, the gated-flop and Vt checks, the tone plan check and
  bench, the transmit gate monitor and the formal checks pass (`make
  signoff-metal-checks`). `make -f eco/lost.mk metal-stage` at 6ec0d4e,
  run again into a scratch variant, wrote the same netlist, DEF and
  extraction as metal-18.
- `signoff run signoff/auklet_tbtx_metal.toml` on metal-18: SIGNOFF PASS,
  29 passed (`equiv` and `rtl` among them, `frozen` with base_layers and M8
  and M9 and an empty except list, `crossings` with the `pclk` synchronizer
  of the `clk` reset, `slack`, `bench`, `gatesim` from random starts,
  `coverage` 99.73% of lines and 99.36% of branches, `mutants` 30 of 30 and
  19 of 20, `drc` and `power`), with `--record`, which wrote its figures to
  runs/signoff.csv. The except-list checks of both configurations pass and
  fail on their bad copies, the views check passes on metal-18's views and
  fails on both broken copies, and the metal timing check fails on a copy
  with a real setup violation (-118.31 ps).
- Release 1.2's configuration on this machine's rebuilt database (`make
  signoff-run` at 3c6097f): SIGNOFF PASS, 30 passed. Release 1.1's
  configuration on the rebuilt base (`signoff run signoff/auklet_tbtx.toml
  -D layout=base_eco_leak`): SIGNOFF PASS, 30 passed, on the previous
  machine's rebuild, whose tone ECO figures this one's equal; not run again
  here.
- CI (`.ci/run`) in a clean clone of 6ec0d4e with an empty environment and
  home folder: 7 passed, 0 failed (9 min), the reset copy monitor and its
  bad copy among them.
- `make release-compare` against release 1.2's figures passes for spare-4
  and metal-18. metal-18 gives power 11.8851, 0.9224 and 4.8844 mW against
  11.8180, 0.9170 and 4.8550 (within 0.6%), idle 7.76% and partial 41.10%
  of full load, SLVT share 1.6887% against 1.7156%, gated flops 99.3499%
  against 99.3914%, IR drop VDD 1.8608% and VSS 1.8098% against 1.8554% and
  1.8098%, setup +10.7 ps at SS and hold +11.4 ps at FF in both modes.

Open for release 1.3, each with its reason:

- `equiv` and `rtl` of the spare configuration stand in signoff/pending as
  'tool:' rows. With its 112 unused spare flops present, `equiv` leaves 3
  of 8,003 registers undecided (spare_g08_flop_0, spare_g08_flop_1,
  spare_g15_flop_0) and `rtl` reads 66 registers of the tone mapper, which
  the stage does not change, as differing; on release 1.2's database and on
  metal-18 (102 spare flops free) both pass. Tried again on this machine
  with the same outcome. The spare cell check and `frozen`'s logic item
  stand in, so the spare configuration is SIGNOFF OPEN, not PASS.
- No release run of release 1.3 has been made from a clean clone of one
  commit. The figures above come from stage and sign-off runs in this
  working tree. The next step is `make signoff` in a clean clone (about 2 h
  20 min) and `signoff run signoff/auklet_tbtx_metal.toml --release`.
- The spare configuration's except list names the 112 spare flops and the
  112 flops or scan outputs after them in their chains, whose scan input
  changed, not only the spare cells, because the frozen check counts no
  change for the spare gates, tie cells and removed fill and fails a list
  that names them.
- At power-up both resets must be low together over at least two `pclk`
  edges (interface description, `pclk` reset alone), since the `pclk` side
  clears the request left at power-up only while it sees the `clk` reset.
  While both resets are asserted every start-count batch is dropped.
- The reset enable check allows the twelve APB shadow and staging gates,
  whose enables `presetn` can close: the only other capture point is
  cleared by the reset at its next edge, or there is none, and a write cut
  off by `presetn` may or may not take effect (interface description,
  `pclk` reset alone).
- Mutant 103 of the metal configuration's draw (the same change as release
  1.2's mutant 102, in the pre-corrector's tone FIFO) survives in the
  sign-off command; the port proof (`make formal`) shows that it changes no
  output of its unit.
- Known limits of the lost-slot tests (verification document, Lost slots of
  release 1.3): the ARM and event collision cannot be placed from the
  ports, the PPDU's last slot cannot be lost, and the reset runs compare
  LOST only on their existing reads.
- The testbench alone does not see `u_ctrl.rst_q` held low: with it
  below the batch gate every run passes, and only the reset copy monitor
  and the reset enable check catch it (verification document, Pilot values
  and reset events of release 1.3).
- Setup at SS is 0.72 ps above the +10 ps target on metal-18, on the
  rotator path of spare-4. The relieve step takes load off one net of the
  worst path only; metal-15 missed the target by 0.04 ps before it, and
  metal-17's double spacing of the new nets did not route.
- The metal plan finds the existing signals by random simulation over
  1,024 patterns, which is no proof. It takes the reset nets only where a
  second simulation with `scan_mode` free agrees, and simulates the mapped
  logic and the pilot select against the equations; `equiv`, `rtl` and the
  gate-level bench judge the result.

## Status

Figures are from run route-16: `make signoff` in a new clone of commit
f144864, with build/ a plain folder inside it, run with an empty
environment and home folder and only the installed tools. Its ECO database
equals that of tone-3, from which runs/signoff.csv was recorded for the
ECO's configuration, beside release 1.1's rows from route-13. A first
release run, route-15 (9d31d2f), stopped in the floorplan stage because the
flow's stages ran two at a time. The run records are runs/closure-pass.rst
(release 1.0), runs/release-1.1.rst and runs/eco-tone-plan.rst with
runs/eco-timing.rst (release 1.2).

Closed: the specification with the EHT tone plan, the model and its check
against the typed-in tables, the RTL patch, the testbench with its twelfth
run and the unit bench of the tone plan, the ECO (cone extraction, the
stage on the routed database, its post-route timing check), both sign-off
configurations, the hand-off views from the ECO's database, and every
check of the sign-off command. The project's own checks (four-state run,
transmit gate, scan shift, clock-gated flops, Vt mix, power ratios,
floorplan, clock at the port registers, views, the ECO's figures against
release 1.1's, the except list against the ECO's change list, the tone
plan check and unit bench, the port proof of mutant 102) pass on route-16,
and each was seen to fail once on a bad input (`make checks-fail`,
`make eco-checks-fail`, `make check-views-fail`, `make formal-fail`, and
the model check and unit bench on release 1.1's model and modules).

Open, or weak:

* The tone plan's values are typed in once from the standard's tables; the
  model check, the unit bench and the testbench's own copy share that one
  transcription, so an error in it would pass all three. The 996-tone
  pilots rest on one reading of the standard's table (design review
  case 29).
* Setup at SS is +11.0 ps, 1.0 ps above the release's +10 ps; the leakage
  stage of release 1.1 spends slack down to its floor of 10.9 ps, and the
  ECO leaves the worst path as it was.
* The ECO session times the new nets on placement estimates until the
  final report extracts them; the post-route check then reads them from
  that extraction as sign-off does. Port paths read up to 0.9 ps high at
  SS when both corners share a session (runs/eco-timing.rst), so that
  check runs one corner a session.
* Mutant 102 is proved to change no output of the pre-corrector unit with
  every input free; that it changes no port of the block rests on the
  unit's outputs reaching only the tone link and the tone mapper. The
  sign-off command still counts it as a survivor (19 of 20, bar met).
* The test of mutant 12 checks the edge after `ppdu_busy` falls, not the
  drain after a table load.
* Release 1.1's ECO stage (flow/eco.tcl, part of the rebuilt base) still
  repairs on the old extraction and stale port references, with its 25 ps
  setup margin; the release signs off the leakage and tone ECO databases.
* The ECO's incremental global routing prints no congestion figures, so its
  overflow was not read; its detailed routing ended with no violation.
* The ECO's timing check was shown to fail only with its floor raised above
  the reading (50 ps), not on a database with a real violation.
* The pin placer stops on a pin group whose pins are all placed, so the
  flow sets no pin constraints.
* Power and IR drop are estimates (above).

signoff/pending lists the two 'tool:' rows of the spare configuration (Release 1.3, above).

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
| signoff/ | sign-off configurations of release 1.1 and of the ECO, the locked limits and the pending list |
| eco/ | release 1.2's patch of RTL, model and testbench, the ECO's scripts, its design description and its checks |
| tests/tone_plan/, tests/formal/ | unit bench of the tone plan, port proof of mutant 102 |
| runs/ | table of runs, run records and layout pictures |

## Tools

The project needs OpenROAD and OpenSTA (`sta`) with OpenROAD-flow-scripts
(`$FLOW_HOME`, which defaults to /opt/orfs/flow), Yosys, Verilator, Icarus
Verilog, SymbiYosys (`sby`) for the port proof, KLayout, ImageMagick for
the pictures, Python 3 with NumPy, rsync, patch, and the `signoff` command, which is the project's sign-off. Only a `signoff` verdict of SIGNOFF PASS counts as signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants for both configurations (the ECO's on its patched copy, with the tone plan check and unit bench), the spare configuration's lock, the metal configuration's lock, design, bench, coverage and mutants on the doubly patched copy with the reset enable check and its bad copy, beside the flow through placement (global, then detailed, since keep-outs hold only on a legal placement) with the early sign-off and the floorplan check; it closes with a line `N passed, N failed` |
| `make cases` | model checks and testbench vectors |
| `make bench` | the testbench through the sign-off command |
| `make -f flow/flow.mk all` | the flow from synthesis to GDS; single stages are `synth floorplan place cts route finish`, then `eco`, `leakage` and `views`; `pin-positions` writes the pin list from release 1.0's commit |
| `make fourstate tx-gate gated-flops vt-mix power scan-shift` | project checks (`VARIANT`, `LAYOUT` pick the flow variant) |
| `make power-groups` | the three power runs' standard-cell power by place on the clock tree and Vt, for the run records |
| `make checks-fail`, `make scan-shift-broken NETLIST=...` | each project check run on a bad input, which it must fail |
| `make signoff` | release 1.3's sequence (not yet passing): release 1.2's database (flow to GDS, ECO, leakage recovery, tone plan ECO) with both patched copies synthesized beside it, the spare cell stage, the metal-only ECO, then side by side the release 1.2, spare and metal configurations, the project checks on the spare and metal databases and the views of the metal ECO's database; last the spare and metal figures against release 1.2's. Release 1.2 is signed off by `make signoff` at its own commit, f144864 |
| `make -f eco/tone.mk eco-source`, `eco-synth`, `eco-cones`, `eco-stage` | the patched copy, its synthesis, the cones of the changed registers, and the ECO on the rebuilt database (`tone-timing` reads its setup and hold after the final report) |
| `make tone-plan-check MODEL=...`, `make tone-plan-bench RTL=... MODEL=...` | a model's tone classes against the typed-in EHT tables; the tone plan modules against a model's table, every tone of every RU |
| `make eco-compare`, `make eco-except-check`, `make eco-checks-fail` | the ECO's figures against release 1.1's, its except list against its change list, and those checks and the timing check on bad inputs |
| `make reset-enables`, `make reset-enables-fail` | the proof that no clk or pclk reset term can close the enable of a clock gate over registers without reset, on the doubly patched RTL (run `make -f eco/lost.mk lost-source` first), and the same check on a copy that it must fail |
| `make formal`, `make formal-fail` | the port proof of mutant 102, and the same proof on a change that it must fail |
| `make views` | hand-off views in build/views: GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF (each with a `_min` file for min analysis), SDCs |
| `make check-views`, `make check-views-fail` | the views read back against each other, the floorplan and the flat timing (also run by `make views`), and the same check on two broken copies, which it must fail |
| `signoff run signoff/auklet_tbtx_eco.toml` | the whole sign-off of the ECO's routed design |
| `signoff run signoff/auklet_tbtx.toml -D layout=base_eco_leak` | the whole sign-off of release 1.1's routed design |
