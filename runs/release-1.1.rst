Release 1.1: the transmit clock gate
====================================

Release 1.0 (route-7) took 2.30 mW of standard-cell power in the idle run,
17.57% of the workload's 13.09 mW. The closure pass traced half of it to
the clock tree above the unit gates, which ran in every cycle whether a
PPDU was in flight or not, and a third of it to leakage. Release 1.1 stops
that tree between PPDUs with one more clock gate, without changing what the
block does at its ports. A stage that recovers leakage on paths with slack
was written and judged at sign-off, but is not in the release's flow.

Cause and fix
-------------

Every transmit unit, from the tone mapper to the rotator, has its own stage
gates, but the tree that feeds them, and the builder's delay chains that
balance it against the few free-running registers, ran free. The fix has
three parts.

* ``u_cg_tx`` gates the clock of the five transmit units and their SRAMs.
  Its enable, ``tx_clock_on`` in ``tbtx_ctrl``, is high in reset, from a
  taken start through the PPDU, while a table row is requested, and for
  eight cycles after the last of these (specification section Power). In
  idle only the control, the APB side and the receive pipe's valid flops
  and gates run on the free-running clock.
* The tree builder balances with its root cell. It now uses ``BUFx12`` in
  place of ``BUFx16f``, as in the tree-4 trial of the closure pass, and
  the flow's balance pass looks for its branches below the transmit gate.
* The enable register and its drain counter first ran on the free-running
  clock (route-8), which took the share of gated flops from 99.39% to
  99.33%. From route-9 on they have a gate of their own, ``u_cg_drain``.

The clock tree stage of route-9 reported:

::

  [INFO FLW-0935] 177 clock gates resized to ICGx3_ASAP7_75t_L
  [INFO FLW-0936] balance pass 0: branches 358.8 to 535.5 ps, 459 buffers added
  [INFO FLW-0936] balance pass 1: branches 498.4 to 565.7 ps, 23 buffers added
  [INFO FLW-0936] balance pass 2: branches 523.1 to 565.7 ps, 0 buffers added

Above the gates, the free-running tree shrank from 159 cells (route-7) to
61. In the worst setup path below, a chain of nine delay buffers still
precedes the register tree.
Most balance buffers now sit below the transmit gate, where they stop in
idle.

Flow change: setup and slew in the ECO stage
--------------------------------------------

Route-8 read +19.0 ps of setup in the flow's final report and +9.4 ps at
sign-off, short of the +10 ps that this release keeps. The worst paths were
the IFFT link's inputs (``ifft_tone_ready``) into the pre-corrector's link
registers. The same database and SPEF, timed in OpenSTA with the SS corner
alone, and with the constraints read again, gave +9.35 ps, as sign-off
did. The difference comes from the port budgets, which count from the
register whose clock arrival is nearest the mean. The constraints that the
flow writes after the clock tree keep the register chosen then
(``u_apb.sh_cfo[10]`` for the APB inputs of route-9), and sign-off chooses
its own on the final layout (``u_apb.staged_high[12]``). Read again over
the extracted wires, the constraints gave setup within 0.9 ps of sign-off
at every endpoint, in a session with both corners loaded (leakage stage,
below). The ECO stage's comment first blamed the two corners; d1c7807
corrected it. The ECO stage now repairs setup up to 25 ps in its own
reading, which took route-8 to +15.8 ps at sign-off with one cell changed.
Reading the constraints again in the ECO stage itself would be the better
fix, and was not tried.

Route-8 also failed the slew limit at SS on two pins of ``scan_mode``
(334 ps against 320 at ``scan_out_5_gate/B`` and ``scan_out_4_gate/B``).
``scan_mode`` runs from its port on the east edge to the eight scan_out
gates, which lie along every edge. The repair in the ECO stage estimates
wires from placement and saw no violation, and its driver, the dont_touch
port buffer, kept the net out of reach. The ECO stage now puts a buffer
halfway to each load that lies over 50 um from the port buffer:

::

  [INFO FLW-0958] 8 loads of scan_mode farther than 50 um from its port buffer
  [INFO FLW-0951] before the ECO: setup 23.0 ps, hold -2.5 ps, 23 slew and 0 capacitance violations
  [INFO FLW-0954] after the ECO: setup 25.2 ps, hold 5.1 ps, 0 slew and 0 capacitance violations

(route-9), and the electrical check passed on route-8 and route-9.

Leakage recovery
----------------

Why tree-2's recovery broke setup. ``repair_timing -recover_power 100
-slack_margin 40`` does not use the margin. On a copy of route-8's clock
tree database, with the stage's own session, the command printed

::

  [WARNING RSZ-0076] -slack_margin is deprecated

and ``info body repair_timing`` shows that it calls ``rsz::recover_power``
with the percentage and the footprint flag alone. The recovery then spends
each endpoint's slack down to the tool's own floor of about 4 ps, on the
placement estimate. There it resized 2,769 cells (2,390 changed masters,
100 of them in size) and took setup from +7.42 to +3.76 ps, with 155
endpoints falling below 10 ps, for 0.065 mW less leakage, as in tree-2.
ASAP7's Liberty has no cell footprints, so ``-match_cell_footprint`` does
not stop size changes either. No clock cell or register was touched.
Tree-2's own -3.7 ps cannot be split between the recovery and its smaller
delay buffers, since its database is gone.

The stage. ``flow/leakage.tcl`` works on the routed database, where a
threshold swap keeps the footprint and every wire. It extracts the
parasitics, reads the constraints again, so that the port budgets count
from the register at the mean arrival of this layout and not of the clock
tree stage, and swaps SLVT to LVT and then LVT to RVT in groups of 128
cells, most slack first. A swap is kept only if the pins it affects keep
11 ps of setup slack and hold slack falls only where 3 ps remain. These
margins come from route-8's routed database, on which the stage's session
read setup within 0.9 ps of sign-off at every endpoint, and hold at most
2.0 ps above sign-off among the endpoints under 25 ps. Clock tree cells,
dont_touch cells, the synchronizers and the registers that the port
budgets count from keep their cells, and so do the drivers of any net that
a swap takes over a slew or capacitance limit. A last pass holds every
endpoint to the lower of its slack before the stage and the floor (10.9 ps
setup, 2.0 ps hold) and sets back the swaps in the fan-in of any endpoint
that falls short, and the stage stops with an error if one is still
short. That pass stopped four earlier versions of the stage, each time on
6 or 7 ``ifft_tone_ready[1]`` endpoints that had lost 0.2 to 2.1 ps.
Sizing is left out: in ASAP7 only clock cells and cells outside the
allowed list share a footprint with another size, so any other size
change would need new placement and routing.

On route-8's first ECO database (run leak-8) the stage held setup at
sign-off to +9.26 ps, against +9.35 ps before it, and raised hold from
+2.43 to +8.80 ps. That database already missed +10 ps and the slew limit
before the stage.

On route-9's ECO database (run leak-9, ``make -f flow/flow.mk leakage``,
484 s) the stage reported:

::

  [INFO FLW-0961] SL to L: 3621 tried, 3179 swapped, 69 s
  [INFO FLW-0961] L to R: 13195 tried, 11160 swapped, 279 s
  [INFO FLW-0966] pass 0: 1 endpoints below their floor: u_precorr.g_one.u_lane.tone_q[1]$_SDFF_PN1_/D (setup 51.26 to 10.52 ps, hold 53.22 to 66.62 ps)
  [INFO FLW-0967] 70 swaps set back for endpoints below their floor
  [INFO FLW-0964] 12696 cells swapped; leakage slow 0.5471 fast 0.0415 mW before, slow 0.2047 fast 0.0136 mW after; setup 22.3 ps before, 11.3 ps after; hold 3.8 ps before, 9.5 ps after; 484 s

and the sign-off command, on the swapped database, gave:

.. list-table::
   :header-rows: 1

   * - figure
     - route-9
     - leak-9
   * - setup at SS, func
     - +22.1 ps
     - +11.3 ps
   * - hold at FF, func and shift
     - +3.8 ps
     - +9.5 ps
   * - electrical, clocks, corners, parasitics
     - pass
     - pass
   * - workload, idle, partial (mW of standard cells)
     - 12.696, 1.382, 5.279
     - 11.767, 0.927, 4.742
   * - of which leakage
     - 0.601, 0.743, 0.648
     - 0.236, 0.299, 0.261
   * - idle share, partial share
     - 10.88%, 41.58%
     - 7.88%, 40.30%
   * - SLVT, LVT, RVT share of cells
     - 9.4%, 28.6%, 62.0%
     - 1.9%, 9.8%, 88.3%

The stage's own reading of setup equals sign-off's. It spends the setup
slack down to its floor, so leak-9 keeps 1.3 ps over the +10 ps target
where route-9 keeps 12.1 ps. Leak-9 was judged only by the timing
and power checks above. The stage is not part of ``make signoff`` in
release 1.1, whose release run had started from route-9's flow before the
stage was judged, so the release database has no threshold swaps. DRC,
LVS, equivalence, the gate-level bench and the project's checks were not
run on leak-9.

Results by group
----------------

Standard-cell power of the sign-off power check in the three runs (SS,
two data symbols, the windows of release 1.0), grouped by
``make power-groups``. Before is route-7 built again from release 1.0's
commit with the same flow and thread count (its flow report and the three
power figures equal route-7's). After is route-9, whose three power
figures the release run, route-10, repeats.

.. list-table::
   :header-rows: 1

   * - group
     - cells, 1.0 / 1.1
     - workload (mW), 1.0 / 1.1
     - idle (mW), 1.0 / 1.1
     - partial (mW), 1.0 / 1.1
   * - clock: tree above every gate
     - 159 / 61
     - 1.169 / 0.352
     - 1.169 / 0.352
     - 1.169 / 0.352
   * - clock: transmit gate and the tree below it, above the unit gates
     - none / 148
     - none / 0.824
     - none / 0.006
     - none / 0.824
   * - clock: unit gates
     - 72 / 73
     - 0.078 / 0.081
     - 0.033 / 0.007
     - 0.047 / 0.051
   * - clock: tree below the unit gates
     - 1,469 / 1,480
     - 2.106 / 1.874
     - 0.129 / 0.122
     - 0.603 / 0.554
   * - hold buffers
     - 2,495 / 2,749
     - 0.096 / 0.107
     - 0.033 / 0.038
     - 0.054 / 0.060
   * - other cells, LVT
     - 10,573 / 10,543
     - 6.548 / 6.412
     - 0.435 / 0.375
     - 2.461 / 2.372
   * - other cells, RVT
     - 22,888 / 23,340
     - 1.969 / 1.981
     - 0.062 / 0.063
     - 0.527 / 0.540
   * - other cells, SLVT
     - 3,952 / 3,621
     - 1.034 / 0.975
     - 0.350 / 0.328
     - 0.463 / 0.436
   * - receive pipe
     - 258 / 258
     - 0.090 / 0.091
     - 0.090 / 0.091
     - 0.090 / 0.091
   * - total (of which leakage)
     - 
     - 13.090 (0.636) / 12.696 (0.601)
     - 2.300 (0.787) / 1.382 (0.743)
     - 5.413 (0.691) / 5.279 (0.648)

The other figures of the two runs:

.. list-table::
   :header-rows: 1

   * - figure
     - route-7 (release 1.0)
     - route-9 and route-10 (release 1.1)
   * - idle share of full load
     - 17.57%
     - 10.88%
   * - partial-load share of full load
     - 41.35%
     - 41.58%
   * - setup at SS, func (sign-off)
     - +12.1 ps
     - +22.1 ps
   * - hold at FF, func and shift (sign-off)
     - +3.7 ps
     - +3.8 ps
   * - placed cells (sign-off placement check)
     - 41,866
     - 42,273
   * - cell area (sign-off placement check)
     - 6,589.6 um2
     - 6,543.5 um2
   * - design area, utilization
     - 10,556 um2, 57%
     - 10,510 um2, 57%
   * - SLVT share
     - 10.2%
     - 9.4%
   * - clock-gated flops
     - 7,832 of 7,880 (99.39%)
     - 7,837 of 7,885 (99.39%)
   * - static IR drop, VDD and VSS (sign-off, route-7 built again and
       route-10)
     - 1.9908% and 1.8113%
     - 1.9273% and 1.8116%

The power by group adds each instance's figure from the sign-off power
check's own report, so its totals equal the check's standard-cell power.
The groups follow each cell's place on the clock tree: the tree above every
gate, the transmit gate with the tree between it and the unit gates, the
unit gates, and the tree below them. Fill, taps and decaps take no power in
the check's report.

The root tree still runs in idle, 0.35 mW, because it carries the
free-running registers and the receive pipe's gates. Leakage is now half
of the idle power.

Worst paths
-----------

Route-9 at sign-off, the worst path of each group (setup at SS, hold at
FF; the ``path delay`` group holds the bounded crossings, which have no
hold check):

.. list-table::
   :header-rows: 1

   * - mode, check, group
     - path
     - slack
     - what limits it
   * - func, setup, clk
     - ``ifft_tone_ready[0]`` to ``u_precorr.g_link[0].data[15]``
     - +22.1 ps
     - the input budget of 400 ps counts from the register at the mean
       arrival (492 ps), the capturing link register is clocked 65 ps
       earlier, and the input passes two hold buffers (59 ps) for the hold
       check of the same port at FF
   * - func, setup, pclk
     - ``u_rst_pclk.release_n`` to ``apb_pready``
     - +5,736 ps
     - none (10 ns period)
   * - func, setup, path delay
     - ``u_ctrl.cnt_data[1]`` to ``u_apb.refused[4]``
     - +252 ps
     - the 16-bit add of the refusal counts inside one ``clk`` period
   * - func and shift, hold, clk
     - ``u_train.t2_value[2]`` to ``u_train.tr_value[2]``
     - +3.8 ps
     - the ECO stage repairs hold to 5 ps in its own reading, which lies
       about 1 ps above sign-off's
   * - func and shift, hold, pclk
     - ``apb_pwdata[17]`` to ``u_apb.pwdata_q[17]``
     - +8.0 ps
     - the input's minimum budget of 0
   * - shift, setup, clk
     - ``ifft_tone_ready[0]`` to ``u_precorr.g_link[0].data[15]``
     - +5,529 ps
     - none (10 ns period)
   * - shift, setup, path delay
     - ``rst_n`` to ``ifft_smp_ready[1]``
     - +5,667 ps
     - none

The IFFT link's inputs are the next setup limit. What would be tried next
is a later clock for the pre-corrector's link registers, whose branch the
balance pass leaves 65 ps ahead of the mean, or a hold margin on those
inputs that the flow meets with fewer buffers.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it is
   * - route-7, built again
     - release 1.0's commit (5a47037) through the ECO stage, with the same
       thread count, and the three power runs: finish-stage setup +7.47 ps
       and 13.090, 2.300 and 5.413 mW, as in route-7
   * - route-8
     - the transmit gate (RTL of 4b79043, flow of c1a3142) through the ECO
       stage of release 1.0; sign-off setup +9.35 ps, hold +2.43 ps, the
       slew limit broken on two ``scan_mode`` pins; 12.562, 1.380 and
       5.157 mW (10.99%)
   * - route-8, ECO again
     - route-8's routed database through the ECO stage of 436273c
       (setup to 25 ps, repeaters on ``scan_mode``): sign-off setup
       +13.8 ps, hold +2.35 ps, electrical pass
   * - route-9
     - add2adf (drain counter gated) with the ECO stage of 436273c; timing,
       power and ``signoff run --record`` (runs/signoff.csv)
   * - leak-8, leak-9
     - the leakage stage on route-8's first ECO database and on route-9's
   * - route-10
     - the release run: ``make signoff`` in a new clone of 4aaef0a (below)

Route-8's comments in the ECO stage call it r8.

Release run
-----------

Route-10 is ``make signoff`` in a new clone of 4aaef0a with build/ as a
plain folder inside it, run as a new user would: ``env -i HOME=<empty
folder> TERM=xterm bash -lc 'make signoff'``. Its flow inputs are those of
route-9, and runs/signoff.csv in that commit holds route-9's figures
(route-9 ran with the same ECO code; one comment of the ECO stage was
reworded in d1c7807). The flow reproduced route-9 to the ECO stage's
lines, and the run took from 16:58 to 18:19. It ended with

::

  PASS  faults       12 of 12 items passed, 234 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS auklet_tbtx: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and the project's checks in the same ``make signoff`` passed: four-state
run on the RTL and the netlist, transmit gate (11 runs and the scan enable
run), clock-gated flops 99.4%, Vt mix 9.4% SLVT, scan shift on 8 chains,
power ratios 10.88% and 41.58%, clock report, floorplan check, the views
and their check at SS, TT and FF, and ``make check-views-fail`` with both
broken copies failing as expected. Then ``signoff run signoff/auklet_tbtx.toml --release`` on its database,
in the same clone and the same empty environment, ended with

::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS auklet_tbtx: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with nothing open.

Missed, weak or not checked
---------------------------

* Static IR drop on VSS rose by 0.0003 points (1.8113% to 1.8116%, 11.4 mV
  in both), at the training table's SRAM, where the specification's 1.2 mW
  per SRAM sets the drop. Strictly, the drop is therefore not "no worse"
  than release 1.0's on that rail.
* Pin positions. The floorplan check and the views check hold every pin to
  the edge, span and layer of the pin table, and both passed. Compared pin
  by pin with route-7 built again, 231 of the 599 signal pins (601 with
  the supplies) lie elsewhere within their spans, by 3.8 um at the median
  and 24.5 um at most (``ppdu_start``); no pin changed edge or layer. The
  pin placer follows the netlist, and release 1.1's netlist differs. This
  was found after the release run; fixing every pin at release 1.0's
  position in the floorplan stage would take a new run.

* The ECO stage still times port paths against the reference registers
  that the clock tree stage chose. Its 25 ps setup margin covers the
  difference to sign-off (9.7 ps on route-8), but its hold repair and its
  final report read the same stale references. Reading the constraints
  again, as the leakage stage does, was not tried in the ECO stage.
* Hold at FF is +3.8 ps, on a register-to-register path in the training
  generator; the ECO's own reading was 5.1 ps.
* One mutant of the new drain counter survives the sign-off command's
  mutants check (verification plan, known weaknesses). The transmit gate
  check catches the same change as a planted fault.
* The leakage stage was judged on leak-9 by the timing and power checks
  only, and its margins come from route-8 alone.
* Tree-2's own loss of setup cannot be split between its recovery and its
  smaller delay buffers, since its database is gone.
* Power and IR drop rest on the SRAMs' typical Liberty power and the
  specification's 1.2 mW a macro.
