Release 1.1: the transmit clock gate
====================================

Release 1.0 (route-7) took 2.30 mW of standard-cell power in the idle run,
17.57% of the workload's 13.09 mW. The closure pass traced half of it to
the clock tree above the unit gates, which ran in every cycle whether a
PPDU was in flight or not, and a third of it to leakage. Release 1.1 stops
that tree between PPDUs with one more clock gate, without changing what the
block does at its ports. A stage that recovers leakage on paths with slack
follows the ECO stage. The first release run (route-10) left two targets
missed by a little, pin positions and the VSS drop, and ran without the
leakage stage. The second (route-12) placed every pin at release 1.0's
position and signed off the leakage stage's database, but failed the
project's clock report. The third (route-14) adds an ECO step for late
port registers and is the release.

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
where route-9 keeps 12.1 ps. The first release run (route-10) had started
from route-9's flow before the stage was judged, so its database has no
threshold swaps. Since 83491a2 the stage is part of ``make signoff``, and
its database is the one signed off and handed over.

The stage as judged on leak-9 extracted the parasitics itself. The whole
sign-off command, run later on leak-9, failed two checks that the timing
and power checks had not touched:

::

  FAIL  lvs          6 of 7 items passed, 153 s
        fail gds/wires: 14 wires, vias or pins of the database are missing from the GDS: on M2 at 80.934 7.677 um, ...
  FAIL  routing      5 of 15 items passed, 1058 s
        fail rules/Min_Area/M6: 14 in .../routing/violations.txt: _00013_ at 7.696 104.912 um, ...
        note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

``extract_parasitics`` rewrites every wire of the database in its own
order and leaves out the router's patch rectangles. The ECO's DEF of
route-9 holds 69,991 ``RECT`` patches, and a copy of that database written
after one extraction holds 605. Threshold swaps change no wire, so the ECO
stage's own SPEF, extracted by its final report with the same rules after
the database was written, describes the same wires. The stage now reads
that SPEF and extracts nothing (da749b7). Run again on route-9's ECO
database (leak-9b), it swapped the same 12,696 cells with the same figures
as before, its DEF keeps all 69,991 patches and equals the ECO's DEF in
every net, and the sign-off command's lvs and routing checks passed.

Pin positions
-------------

In route-10, 231 of the 599 signal pins stood elsewhere in their spans than
in release 1.0, because the pin placer follows the netlist. The pin
placement stage now places every signal pin from ``flow/pin_positions.tcl``
and stops on a port that the list lacks. The list is release 1.0's own pin
placement: ``make -f flow/flow.mk pin-positions`` runs the flow of
5a47037 through pin placement in a folder of its own and copies the
``place_pin`` lines that the pin placer wrote (they equal those of route-7
built again). The pin placer is still called, and places nothing:

::

  [INFO PPL-0002] Number of I/O             0

Pin constraints are no longer set in that stage, since the pin placer
stopped with an assertion in ``ppl::Netlist::createIOGroup`` on the receive
bus's pin groups once all their pins were placed. The floorplan check
compares the layer and centre of every pin with the list. On route-11 it
read

::

  PASS pins: 599 ports on their edges, 0 misplaced
  PASS pins: 599 ports at release 1.0's positions, 0 away from them

and on route-10's placement it reports the 231 moved pins. A pin shifted by
1.44 um along its edge is the new bad input of ``make checks-fail``.

The scan chains are stitched before the pins are placed, so a chain's end
is no longer drawn to its port. The scan ports keep release 1.0's
positions, and the longer wires to them are timed in the ``shift`` mode.

Clock at the port registers
---------------------------

The second release run (route-12, 83491a2) passed the sign-off command but
not the project's clock report, so its ``make signoff`` ended with exit 2:

::

  clk SS: 572 port registers, parasitics extracted, latency 452.3 to 507.9 ps, mean 462.9 ps
  FAIL clk SS: skew 45.1 ps from the mean at u_rx_pipe.rx_out_valid$_DFF_P_ (limit 44.6)

Route-11 gave the same lines; its sign-off, which takes late arrivals over
571 registers, read 38.6 ps. The receive pipe's last valid flop, in the
north-east corner beside ``rx_out``, takes its clock through
``clock_split_0``, a buffer that the clock repair split off a far leaf and
fed from ahead of the leaf's driver, ``clkbuf_0_clk_regs`` at (46, 63) um.
The buffer stood beside the flop at (110, 154) um, so its input wire ran
155 um and the buffer's stage took 86 ps at SS against 25 ps for a BUFx12
with a short input wire. The middle stage's valid flop in the south-east
corner, on ``clock_split_1``, lay 30.2 ps after the mean. With the pins at
release 1.0's positions the tree builder placed the free-running branch
differently, and route-10's worst port register had been a reset
synchronizer at 30.3 ps.

The ECO stage now moves a split buffer halfway towards the driver of its
feed when it clocks a port register of ``clk`` more than 20 ps after the
mean late arrival of the port registers at SS, and the buffer is legalized
and its nets routed again with the rest of the ECO (the stage's lines on
route-11's routed database, run route-13):

::

  [INFO FLW-0968] u_rx_pipe.middle_valid$_DFF_P_: clock 27.3 ps after the mean, clock_split_1 moved towards clkbuf_0_clk_regs
  [INFO FLW-0968] u_rx_pipe.rx_out_valid$_DFF_P_: clock 43.1 ps after the mean, clock_split_0 moved towards clkbuf_0_clk_regs

A placement estimate in a separate session, before the change, had given
the two flops +18.6 ps each with the buffer at the midpoint, and -23.9 ps
for ``rx_out_valid`` if its buffer were fed one stage further up instead,
which would have changed the tree's structure. The first try left the moved
buffers locked through legalization (DPL-0006 on both), since the stage
locked every cell whose master was unchanged; moved buffers are now left
free. On route-13's ECO database the clock report read

::

  clk SS: 572 port registers, parasitics extracted, latency 451.8 to 479.1 ps, mean 462.2 ps
  PASS clk SS: skew 16.9 ps from the mean at u_precorr.g_one.u_lane.u_cordic.u_step_14.y_out[3]$_DFF_P_ (limit 44.6)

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

The second release run adds the fixed pins and the leakage stage. By group,
route-9 (the first release run's flow), route-11 after the ECO stage (pins
fixed) and route-11 after the leakage stage, which route-12 signed off
(``make power`` and ``make power-groups`` on each). Route-13 and route-14
differ from route-11 by two moved clock buffers (Clock at the port
registers); their figures are in the second table:

.. list-table::
   :header-rows: 1

   * - group
     - cells, route-9 / ECO / leakage
     - workload (mW)
     - idle (mW)
     - partial (mW)
   * - clock: tree above every gate
     - 61 / 60 / 60
     - 0.352 / 0.359 / 0.359
     - 0.352 / 0.359 / 0.359
     - 0.352 / 0.359 / 0.359
   * - clock: transmit gate and the tree below it, above the unit gates
     - 148 / 208 / 208
     - 0.824 / 0.963 / 0.963
     - 0.006 / 0.008 / 0.008
     - 0.824 / 0.963 / 0.963
   * - clock: unit gates
     - 73 / 73 / 73
     - 0.081 / 0.081 / 0.081
     - 0.007 / 0.007 / 0.007
     - 0.051 / 0.049 / 0.049
   * - clock: tree below the unit gates
     - 1,480 / 1,443 / 1,443
     - 1.874 / 1.789 / 1.782
     - 0.122 / 0.120 / 0.119
     - 0.554 / 0.525 / 0.524
   * - hold buffers
     - 2,749 / 2,580 / 2,580
     - 0.107 / 0.104 / 0.103
     - 0.038 / 0.037 / 0.037
     - 0.060 / 0.059 / 0.058
   * - other cells, LVT
     - 10,543 / 10,553 / 2,879
     - 6.412 / 6.429 / 1.778
     - 0.375 / 0.376 / 0.100
     - 2.372 / 2.390 / 0.818
   * - other cells, RVT
     - 23,340 / 23,329 / 34,199
     - 1.981 / 1.978 / 6.567
     - 0.063 / 0.061 / 0.184
     - 0.540 / 0.535 / 1.952
   * - other cells, SLVT
     - 3,621 / 3,624 / 428
     - 0.975 / 0.975 / 0.124
     - 0.328 / 0.328 / 0.035
     - 0.436 / 0.435 / 0.063
   * - receive pipe
     - 258 / 258 / 258
     - 0.091 / 0.091 / 0.079
     - 0.091 / 0.091 / 0.079
     - 0.091 / 0.091 / 0.079
   * - total (of which leakage)
     -
     - 12.696 (0.601) / 12.768 (0.602) / 11.836 (0.234)
     - 1.382 (0.743) / 1.387 (0.745) / 0.929 (0.297)
     - 5.279 (0.648) / 5.407 (0.649) / 4.866 (0.259)

With the pins fixed, the clock tree builder placed 60 more buffers between
the transmit gate and the unit gates (0.14 mW more in the workload and
partial runs), and 37 fewer below the unit gates. Partial-load power after
the ECO stage, 5.407 mW, lies only 0.006 mW below release 1.0's. The
leakage stage left 7,674 fewer LVT and 3,196 fewer SLVT cells among the
other cells and took leakage from 0.60 to 0.23 mW in the workload run and
from 0.75 to 0.30 mW in the idle run. The workload's power fell by
0.93 mW, of which 0.37 mW is leakage; the rest is internal and switching
power of the swapped cells, which was not broken down further. Idle power
fell to 0.929 mW, 7.85% of the workload, and partial power to 4.866 mW,
41.11%.

.. list-table::
   :header-rows: 1

   * - figure
     - route-9
     - route-11, ECO
     - route-11, leakage
     - route-14
   * - setup at SS, func (sign-off)
     - +22.1 ps
     - not run
     - +11.2 ps
     - +11.0 ps
   * - hold at FF, func and shift (sign-off)
     - +3.8 ps
     - failed, -0.09 ps (slack check alone)
     - +10.2 ps
     - +10.5 ps
   * - setup, hold in the stage's own reading
     - ECO: 25.2, 5.1 ps
     - ECO: 26.9, 5.0 ps
     - leakage: 11.2, 10.3 ps
     - leakage: 11.0, 10.9 ps
   * - placed cells, cell area (sign-off placement check)
     - 42,273, 6,543.5 um2
     - not run
     - 42,128, 6,532.4 um2
     - 42,128, 6,532.4 um2
   * - SLVT, LVT, RVT share of cells (``make vt-mix``)
     - 9.4%, 28.6%, 62.0%
     - not run
     - 1.8%, 10.0%, 88.2%
     - 1.7%, 9.7%, 88.6%
   * - static IR drop, VDD and VSS (sign-off)
     - 1.927%, 1.8116%
     - not run
     - 1.857%, 1.8098%
     - 1.855%, 1.8098%
   * - workload, idle, partial (mW of standard cells, ``make power``)
     - 12.696, 1.382, 5.279
     - 12.768, 1.387, 5.407
     - 11.836, 0.929, 4.866
     - 11.816, 0.917, 4.854

Worst paths
-----------

The release database (route-14, which repeats route-13) at sign-off, the
worst path of each group (setup at SS, hold at FF; the ``path delay`` group
holds the bounded crossings, which have no hold check):

.. list-table::
   :header-rows: 1

   * - mode, check, group
     - path
     - slack
     - what limits it
   * - func, setup, clk
          - ``u_precorr.g_one.u_lane.u_cordic.u_step_14.x_out[16]`` to
       ``u_step_15.y_out[18]``
     - +11.0 ps
     - the leakage stage, which swaps cells on a path until its own
       reading of setup is down to 11 ps; the path is the carry chain of one
       CORDIC step's add, mostly RVT after the stage
   * - func, setup, pclk
     - ``u_apb.apb_prdata[18]`` to ``apb_prdata[18]``
     - +5,728 ps
     - none (10 ns period)
   * - func, setup, path delay
     - ``u_ctrl.cnt_data[0]`` to ``u_apb.refused[14]``
     - +105 ps
     - the 16-bit add of the refusal counts inside one ``clk`` period;
       the leakage stage does not hold these paths to its margin (+252 ps
       before it, in route-9)
   * - func and shift, hold, clk
     - ``ifft_smp_data[0]`` to
              ``u_seq.g_stream[0].u_stream.u_skid.port_data[0]``
     - +10.5 ps
     - the input's minimum budget of 0; the ECO stage repairs hold to 5 ps
       in its own reading, and the swaps of the leakage stage only add
       delay
   * - func and shift, hold, pclk
     - ``apb_pwdata[17]`` to ``u_apb.pwdata_q[17]``
     - +11.1 ps
     - the input's minimum budget of 0
   * - shift, setup, clk
          - ``ifft_tone_ready[0]`` to ``u_precorr.g_link[0].data[8]``
     - +5,527 ps
     - none (10 ns period)
   * - shift, setup, path delay
          - ``rst_n`` to ``ifft_smp_ready[1]``
     - +5,587 ps
     - none

In route-9 the IFFT link's inputs set setup (+22.1 ps) and a
register-to-register path of the training generator set hold (+3.8 ps).
Now the leakage stage brings the worst setup path down to about 11 ps. What
would be tried next is a margin of its own for the register-to-register
paths of the CORDIC steps, so that they keep more than the +10 ps target
while paths with large slack still take RVT cells. Hold keeps 10 ps or more
on every path.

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
     - the first release run: ``make signoff`` in a new clone of 4aaef0a
       (below)
   * - leak-9, whole sign-off
     - the sign-off command with every check on leak-9: lvs and routing
       failed (Leakage recovery)
   * - leak-9b
     - the leakage stage of da749b7 (the ECO's SPEF, no extraction) on
       route-9's ECO database: the same swaps, lvs and routing pass
   * - route-11
     - e0eb5e0 to da749b7 (pins at release 1.0's positions, leakage stage
       without extraction) through the ECO and leakage stages in the
       working folder; the whole sign-off command with ``--record``
       (runs/signoff.csv in 83491a2), ``make power``, ``make checks-fail``
       and the project's checks, of which the clock report failed; the
       failure was noticed only after route-12 had started
   * - route-12
     - the second release run: ``make signoff`` in a new clone of 83491a2;
       SIGNOFF PASS, but the project's clock report failed (Clock at the
       port registers), so ``make signoff`` ended with exit 2
   * - route-13
     - route-11's routed database through the ECO stage of bdacc43 and the
       leakage stage; the whole sign-off command with ``--record``
       (runs/signoff.csv in 50cd053) and the clock report
   * - route-14
     - the third release run, the release: ``make signoff`` in a new clone
       of 50cd053 (below)

Route-8's comments in the ECO stage call it r8.

Release run
-----------

Route-14 is ``make signoff`` in a new clone of 50cd053 with build/ as a
plain folder inside it, run as a new user would: ``env -i HOME=<empty
folder> TERM=xterm bash -lc 'make signoff'``. Its flow inputs are those of
route-13, and runs/signoff.csv in that commit holds route-13's figures. The
flow reproduced route-11 up to the ECO stage and route-13 in the ECO and
leakage stages' lines, and the run took from 22:37 to 23:39. It ended with

::

  PASS  faults       12 of 12 items passed, 148 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS auklet_tbtx: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and the project's checks in the same ``make signoff`` passed: four-state
run on the RTL and the netlist, transmit gate (11 runs and the scan enable
run), clock-gated flops 99.4% (7,837 of 7,885), Vt mix 1.7% SLVT, scan
shift on 8 chains with no bit wrong, power ratios 7.76% and 41.08%, clock
report at SS and FF (16.9 ps and 9.8 ps from the mean), floorplan check
with every pin at release 1.0's position, the views and their check at SS,
TT and FF, and ``make check-views-fail`` with both broken copies failing as
expected. Then ``signoff run signoff/auklet_tbtx.toml --release`` on its
database, in the same clone and the same empty environment, ended with

::

  PASS  faults       12 of 12 items passed, 149 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS auklet_tbtx: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with nothing open (23:38 to 23:58)

The first release run, route-10, was the same command on 4aaef0a (16:58
to 18:19). It gave SIGNOFF PASS, and SIGNOFF PASS with ``--release``, on a
database without the leakage stage, with 231 pins moved and the VSS drop
0.0003 points over release 1.0's. The second, route-12 on 83491a2 (21:01
to 22:05), gave SIGNOFF PASS, but its ``make signoff`` ended with exit 2 on
the clock report, which left the clock report at FF and the floorplan check
unrun in that run.

Missed, weak or not checked
---------------------------

* The first release run (route-10, 4aaef0a) missed two targets by a
  little: 231 pins stood elsewhere in their spans than in release 1.0, and
  the static drop on VSS was 1.8116% against release 1.0's 1.8113%. Both
  are met since route-11. The second release run (route-12, 83491a2)
  failed the project's clock report. Both commits stay in the history as
  release runs that are not the release.
* Setup at SS is +11.0 ps, 1.0 ps above the +10 ps target. The margin
  rests on the leakage stage's floor of 10.9 ps and on its reading, which
  equalled sign-off's on route-9, route-11 and route-13.
* The ECO stage still times port paths against the reference registers
  that the clock tree stage chose. Its 25 ps setup margin covers the
  difference to sign-off (9.7 ps on route-8). Its hold reading is off
  too: it read +5.0 ps on route-11, while the sign-off command's slack
  check on the same ECO database (``--only slack``) failed hold at FF by
  0.09 ps on one endpoint, ``u_ctrl.tbl_wdata[2]`` to the training table
  SRAM's ``wd_in[2]``. The leakage stage, with the constraints read again,
  read -0.1 ps on that database before its swaps, and its swaps leave
  +12.3 ps on that path and +10.2 ps at worst. The ECO database alone would
  therefore not sign off; the release signs off the leakage stage's. Why
  the ECO stage's reading differs on a path that has no port was not
  examined.
* Partial-load power after the ECO stage alone (route-11) is 5.407 mW,
  0.006 mW under release 1.0's 5.413 mW; the release's 4.866 mW comes from
  the leakage stage.
* With the pins fixed, the tree builder put 60 more buffers between the
  transmit gate and the unit gates (0.14 mW). Why was not examined.
* The scan chains end where the stitching puts them, and the scan ports
  stand at release 1.0's positions, so some chain ends have long wires to
  their ports. Shift timing and the scan shift simulation pass.
* The clock repair at the tree stage can leave a port register late where
  a far group sits at the end of a long wire. The ECO stage's move of the
  split buffer is judged only after routing, by the clock report, and a
  port register that is late for another reason only gets a warning
  (FLW-0969).
* The pin placer stops with an assertion on a pin group whose pins are all
  placed, so ``flow/pins.tcl`` sets no pin constraints. A port without a
  position stops the stage instead.
* Two mutants survive the sign-off command's mutants check. One, on the
  new drain counter, lengthens the drain and changes nothing at the ports
  after reset (verification plan, known weaknesses); the transmit gate
  check catches the same change as a planted fault. The other takes the
  reset term out of the enable of a tone FIFO entry's clock gate
  (``rtl/tbtx_fifo_tone.v``). An entry is written before it is read, which
  is the likely reason that no run sees the change; that was not proved.
* The leakage stage's margins come from route-8's flow-against-sign-off
  comparison; route-9 and route-11 agree with them, and no other database
  was tried.
* Tree-2's own loss of setup cannot be split between its recovery and its
  smaller delay buffers, since its database is gone.
* The netlist and SPEF name 14 registers of the tone mapper
  (``u_tone_map.u_ru.small_first`` and ``small_last``) after the path of
  the build folder, so builds in different folders differ in those names.
  Route-13 and route-14 were compared with that path taken out.
* Power and IR drop rest on the SRAMs' typical Liberty power and the
  specification's 1.2 mW a macro.
