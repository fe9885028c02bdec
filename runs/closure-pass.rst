Closure pass
============

Run ``route-6`` is one ``make signoff`` from a clean checkout of commit
961141b, with build/ empty: synthesis to GDS, the ECO stage, the whole
sign-off command and the project's own checks. Against route-5 it has the
scan chains reordered after the clock tree and a hold margin of 10 ps in
place of 15, and it is the first pass whose clock tree stage ran the
hook's own net naming. Run ``route-7``, the release database, repeats it
from a later commit as a new user would, and gave SIGNOFF PASS. Five
trials at the clock tree stage, on route-5's placement, came before and
beside them (``tree-1`` to ``tree-5``).

Hold buffers
------------

Route-5's clock tree stage inserted 7,406 hold buffers for 5,160 endpoints,
16% of its placed cells. The buffers were classed by what they feed,
following each chain of buffers to its loads in the database after the
tree (route-6 after its own tree; its routed database holds 2,487 after
the repair at global route, against 7,630 in route-5's):

.. list-table::
   :header-rows: 1

   * - hold buffers feeding
     - route-5
     - tree-1 (reorder)
     - route-6
   * - scan input (SI) only
     - 4,298
     - 460
     - 217
   * - SI and functional logic on one net
     - 1,023
     - 110
     - 24
   * - flop data input (D)
     - 1,293
     - 1,623
     - 1,200
   * - SRAM inputs
     - 714
     - 852
     - 814
   * - other logic
     - 78
     - 144
     - 90
   * - total
     - 7,406
     - 3,189
     - 2,345

The cause was found with the hold buffers taken out of route-5's database
after the tree and every SI and D pin timed at FF, with the flow's
constraints (scan_en free) and placement parasitics. Each scan link was
classed by where its launch and capture registers hang on the tree.

.. list-table::
   :header-rows: 1

   * - scan link
     - links
     - slack under 15 ps
     - under 10 ps
     - under 0 ps
   * - same clock leaf
     - 2,734
     - 12
     - 0
     - 0
   * - same clock gate, other leaf
     - 1,305
     - 358
     - 16
     - 0
   * - under different clock gates
     - 3,646
     - 3,407
     - 2,980
     - 809
   * - through a logic cell
     - 195
     - 19
     - 17
     - 10

A link inside one leaf shares its whole clock path, so the reconvergence
credit removes the derates, and it keeps at least 10 ps unaided. A link
between branches sees the uncommon part of the tree with 5% on each side
and the skew between branches. One of the worst, at FF:

::

  u_ctrl.flush_state[0]/CLK   217.4   (regs tree, behind eight delay buffers)
  u_ctrl.flush_state[0]/QN    250.5   data arrival time
  u_skid.entry0[18]/CLK       260.6   (clock gate u_cg_entry0, two balance buffers)
                                8.0   clock uncertainty
                                0.0   clock reconvergence pessimism
                                4.8   library hold time
                              -22.9   slack (VIOLATED)

and a link inside one leaf of ``u_tone_map.u_cg_s2``:

::

  u_tone_map.s2_k[10]/QN      250.3   data arrival time
  u_tone_map.s2_k[6]/CLK      250.9
                                8.0   clock uncertainty
                              -29.9   clock reconvergence pessimism
                                7.4   library hold time
                               13.9   slack (MET)

The chains had been stitched by location after global placement, before
the tree existed, so 3,713 of the 7,880 links joined registers under
different gates. The scan flop's SI hold time (4.8 to 7.4 ps at FF here)
is not the cause. The chains are now reordered in the clock tree hook
(flow/scan_reorder.tcl), after the branch balancing and ahead of timing
repair: each chain keeps its registers and its ends, and its registers are
grouped by clock gate and then by leaf, in the order in which the chain
first met them. The reorder left 382 links across gates. With the
buffers taken out again, the links under 15 ps fell from 3,796 to 414.
Tree-1 ran the clock tree stage so on route-5's placement: 1,683 endpoints
to repair and 3,189 buffers, setup +13.9 ps and hold +5.8 ps after the
stage.

.. list-table::
   :header-rows: 1

   * - figure
     - route-5
     - route-6
   * - hold buffers after the tree, final database
     - 7,406, 7,630
     - 2,345, 2,487
   * - placed cells
     - 47,005
     - 41,866
   * - standard-cell area (um2)
     - 6,963
     - 6,589
   * - utilization, routed
     - 59.0%
     - 57.0%
   * - wire length (um)
     - 232,999
     - 243,446
   * - workload, standard cells (mW at SS)
     - 13.22
     - 13.09
   * - idle, standard cells (mW), share
     - 2.31, 17.48%
     - 2.30, 17.57%
   * - partial load, standard cells (mW), share
     - 5.45, 41.24%
     - 5.41, 41.35%
   * - setup at SS, hold at FF (ps, sign-off)
     - +18.0, +5.6
     - +12.4, +0.9

The links between leaves of a chain are longer than the location order's,
which added 4.5% of wire. The hold buffers took 0.29 mW of the workload's
power in route-5 and little of the idle run's, so the cut lowered the
workload a little more than the idle run, and the idle share rose by 0.09
points.

The hold margin was measured next. Every hold endpoint of route-5 under
40 ps was timed at FF twice: with the flow's placement parasitics after
the tree, and on the routed database with the sign-off command's SPEF.

.. list-table::
   :header-rows: 1

   * - endpoints (route-5)
     - count
     - sign-off minus flow, worst
     - 1st percentile
     - median
   * - all under 40 ps in either
     - 10,374
     - -22.0 ps
     - -6.0 ps
     - -0.1 ps
   * - under 20 ps after the tree
     - 3,435
     - -7.1 ps
     - -4.2 ps
     - -0.1 ps

The endpoints that lost most (-22 ps) had 40 ps of slack in the flow.
Among the endpoints that repair works on, the worst loss was 7.1 ps, so
the flow's margin on top of the 8 ps uncertainty went from 15 to 10 ps
(flow/config.mk), and the ECO stage's 5 ps margin on the routed database
takes what routing costs beyond that.

Idle power
----------

Route-5's idle run took 2.31 mW in standard cells, 17.48% of the
workload's 13.22 mW against the specification's 18%. The sign-off power
report (the idle window at SS, per instance) was grouped by the cell's
place on the clock tree and its kind:

.. list-table::
   :header-rows: 1

   * - group (route-5, idle)
     - cells
     - power (mW)
     - of which leakage (mW)
   * - clock tree above the gates: delay buffers (BUFx16f)
     - 47
     - 0.422
     - 0.002
   * - clock tree above the gates: tree buffers
     - 60
     - 0.548
     - 0.002
   * - clock tree above the gates: balance and split buffers, dummy loads
     - 52
     - 0.196
     - 0.001
   * - clock gates
     - 173
     - 0.074
     - 0.007
   * - clock tree below the gates
     - 2,065
     - 0.152
     - 0.146
   * - receive pipe: registers, its two gates and the clock below them
     - 294
     - 0.137
     - 0.010
   * - hold buffers
     - 7,630
     - 0.050
     - 0.012
   * - other registers, logic and buffers
     - 36,684
     - 0.732
     - 0.615
   * - total
     - 47,005
     - 2.31
     - 0.795

Leakage is 0.80 mW of the 2.31 mW: 0.372 mW in 4,278 SLVT cells, 0.361 mW
in 12,107 LVT cells (the registers and the clock tree among them) and
0.063 mW in 30,620 RVT cells. Half of the idle power is
the free-running top of the clock tree, and within it the builder's delay
chains of BUFx16f, the platform's root buffer, which it uses to delay the
early gated branches and the free-running register tree (one chain of
eight ahead of the register tree alone). The hold buffers and the receive
pipe are small parts.

Three trials at the clock tree stage, on route-5's placement, aimed at
the delay chains and the leakage. None was kept.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - clock power above the gates (mW, tree estimate)
     - setup after the stage (ps)
     - outcome
   * - tree-1
     - reorder only (reference)
     - 1.19 (delay 0.44, balance 0.17, tree 0.57)
     - +13.9
     - kept
   * - tree-2
     - delay buffers with one load made BUFx4, leakage recovery
       (repair_timing -recover_power 100 -slack_margin 40,
       same footprint)
     - 1.31 (delay 0.30, balance 0.46, tree 0.55)
     - -3.7
     - dropped
   * - tree-3
     - each delay chain rebuilt from BUFx4 and shortened to its former
       delay
     - 1.11 (delay 0.29, balance 0.25, tree 0.56)
     - +4.4
     - dropped
   * - tree-4
     - the builder's root and delay buffer BUFx12 in place of BUFx16f
     - 1.07 (delay 0.34, balance 0.18, tree 0.55)
     - +4.4
     - not taken into this pass
   * - tree-5
     - the builder's root and delay buffer BUFx6f
     - 1.16 (delay 0.33, balance 0.31, tree 0.52)
     - +4.1
     - dropped

The clock power in this table is OpenSTA's at the tree's estimate with
every clock toggling, so it compares trials but is not the idle run's
figure. In tree-2 the smaller chains delayed the latest branch by 22 ps,
so the balancing raised its target and put 164 buffers ahead of the gates
in place of 45. Tree-3 kept each chain's arrival, but the weaker drive
slowed the stage behind it, the latest branch still moved 17 ps, and the
saving of 0.08 mW came with 9.5 ps less setup slack. The leakage recovery
of tree-2 resized 2,854 cells for 0.06 mW less leakage and broke setup
despite its margin.

Tree-4 let the builder balance with a smaller cell itself: 41 delay
buffers of BUFx12 in place of 47 of BUFx16f, and 0.115 mW less clock power
above the gates, about 0.7 points of idle share. Its latest branch still
came 22 ps later, with 9.5 ps less setup slack after the stage, and it was
not taken into the closure pass, whose database had to be signed off in
one run. It was then taken on through routing and finish beside the release run
(eight threads less, no ECO stage): setup +15.7 ps in the flow's final
report against route-7's +7.5 ps at the same point, 0 router violations,
and in the sign-off power check 12.59 mW of standard cells in the
workload and 2.16 mW in the idle run, 17.13% against route-7's 17.57%.
The smaller tree lowered the workload's clock power (4.18 mW against
4.67 mW) more than the idle run's (1.30 mW against 1.44 mW), so the share
gained only 0.44 points. It is the next change to try, and it was not
signed off. Tree-5, with
BUFx6f, needed 72 delay buffers and 103 balance buffers ahead of the gates.
Trials 3 to 5 ran with the 10 ps hold margin, trials 1 and 2 with 15 ps.

The idle share therefore rests on route-6's figure below, with the tree
built as in route-5.

Testbench time
--------------

The eleven runs took 45.1 s together against the 40 s that design.json
gives the sign-off command. The build is not counted. About 90% of the
run time is Verilator evaluating the design itself, mostly the trigger
checks of the many gated clocks, at about 7 us of host time for each
``clk`` edge, busy or idle. The testbench's own checking is 2 to 3%, and
reading the case files about 3%. Every run first loads the sine table and
its training rows over APB, 49 to 83 us of simulated time at four
``pclk`` cycles an access, during which the ``clk`` side only answers the
load handshakes at 1.12 GHz: 690 of the 2,452 us simulated in all. The
PPDUs themselves are paced by the front end and cannot be shortened
without dropping content.

The testbench now runs ``clk`` at a quarter of its rate (3.57 ns, still
faster than ``pclk``) until the last load is acknowledged, and then at the
stated period for two cycles before any test step. The ``apb`` run keeps
the full rate through its load, so a whole 256-row load is still checked
at the stated clock ratio. At the quarter rate about 167 staging writes a
run meet LOAD_PENDING and are repeated by the testbench's existing retry.
No check, run or comparison was dropped, and the power windows keep their
lengths (workload 63,397.6 ns, idle 63,481.6 ns, partial 63,019.9 ns).

.. list-table::
   :header-rows: 1

   * - run
     - before (s)
     - after (s)
     - ``clk`` cycles before
     - after
   * - workload
     - 2.63
     - 1.76
     - 153,826
     - 94,504
   * - idle
     - 1.94
     - 1.48
     - 126,458
     - 87,268
   * - partial
     - 2.08
     - 1.35
     - 129,884
     - 88,175
   * - reset_clk
     - 2.18
     - 2.18
     - 158,899
     - 107,809
   * - reset_apb
     - 1.94
     - 1.56
     - 145,058
     - 93,797
   * - reset_ready
     - 3.10
     - 2.32
     - 170,937
     - 124,956
   * - apb
     - 4.56
     - 4.90
     - 311,519
     - 311,530
   * - stalls
     - 3.26
     - 2.32
     - 187,824
     - 136,575
   * - training
     - 13.66
     - 12.21
     - 823,501
     - 756,151
   * - constellations
     - 6.70
     - 6.05
     - 367,757
     - 316,507
   * - ltf_stall
     - 3.06
     - 1.56
     - 170,164
     - 118,915
   * - total
     - 45.1
     - 37.6
     - 2.75 M
     - 2.24 M

The margin is 2.4 s, and the run times vary by about 10% with the load on
the machine. Coverage after the change is 98.9% of lines (1,038 of 1,050)
and 97.5% of branches (469 of 481), as before, and every mutant is caught
(30 of 30, 20 of 20 in control logic). The ``reset_clk`` run did not get
shorter, and the cause was not looked into. Route-6's own sign-off ran the
testbench of its commit, before this change. Route-7's sign-off read the
eleven runs at 37.8 s, and the record run beside two flow runs at 40.6 s.

Route-6: one make signoff
-------------------------

``make signoff`` ran from 05:08 to 07:18 in a fresh clone of 961141b with
build/ empty, at eight threads beside the clock tree trials: synthesis
3 min 18 s, floorplan 2 min 44 s, placement 12 min 34 s, clock tree
6 min 15 s, global and detailed route 40 min 7 s, finish 6 min 5 s, the
ECO stage 1 min 15 s before its final report, the sign-off command about
half an hour and the project's checks about 14 minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - clock tree
     - 2,345 hold buffers, 382 scan links across gates; setup +13.9 ps,
       hold +2.7 ps (placement parasitics)
   * - global route
     - 0 overflow, 17.6% of the tracks
   * - detailed route
     - 0 violations, 243,445 um of wire
   * - ECO stage
     - ``before the ECO: setup 7.5 ps, hold 0.9 ps, 0 slew and 0
       capacitance violations``, nothing repaired
   * - sign-off command
     - ``SIGNOFF FAIL auklet_tbtx (not signed off): 28 passed; failed:
       record``
   * - project checks
     - four-state (RTL and netlist), clock-gated flops, Vt mix, scan
       shift, power ratios (idle 17.57%, partial 41.35%), clock report and
       floorplan check passed

Every check of the sign-off command passed but ``record``, which compares
the main figures with runs/signoff.csv, then route-5's:

::

  fail cell_area_um2: 6589.3, recorded as 6963.3 (within 139)
  fail wire_length_um: 2.4345e+05, recorded as 2.33e+05 (within 4.66e+03)

Both moved with the reorder, as intended. The figures were recorded from
route-6's database with ``signoff run --record`` at commit 64ec328, whose
testbench loads the tables at a quarter of the clock rate (below), so the
recorded power window starts later. That run gave ``SIGNOFF PASS``, with
``record`` not compared. The hand-off views were not built for route-6,
because ``make signoff`` stops after the failed sign-off step once the
project's checks have run. Hold at FF was +0.9 ps, within 5 ps of zero
but unrepaired, since the ECO stage then repaired hold only below zero.

Flow change after route-5
-------------------------

Route-6 is the first pass whose clock tree stage ran the hook's naming of
its split nets (``clock_split_net_0`` and ``clock_split_net_1``). Its ECO
stage reported ``0 nets renamed apart from instances``, its netlist was
read by Icarus (four-state run) and Verilator (scan shift), and its SPEF by
the sign-off command with every pin annotated. Nothing else in the flow of
route-6 went unrun: its database was built by one ``make signoff`` from
synthesis on.

Route-7: the release run
------------------------

Route-7 is ``make signoff`` in a new clone of 9170582 with build/ as a
plain folder inside it, run as a new user would: ``env -i
HOME=<empty folder> TERM=xterm bash -lc 'make signoff'``, so with no
``FLOW_HOME`` and only the installed tools on the path. Against route-6 it
has the ECO stage's removal of the unloaded tie cells, its hold repair
below 5 ps, the testbench of 8a9485c, the fitted timing views with their
check, and ``FLOW_HOME`` defaulted in the Makefile. Before its sign-off
step, at 07:31, the clone was moved to 64ec328, which changes only
runs/signoff.csv (the record of route-6's figures above), since a clean
run can only pass ``record`` against figures recorded after the change
that moved them.

The flow reproduced route-6 to the routed database (same cell count, same
slack at the ECO stage's start). The ECO stage removed the 8 tie cells,
repaired 7 hold endpoints with 8 buffers and rerouted 267 nets (251 only
for their place beside a changed cell), with 0 router violations:

::

  [INFO FLW-0951] before the ECO: setup 7.5 ps, hold 0.9 ps, 0 slew and 0 capacitance violations
  [INFO FLW-0954] after the ECO: setup 7.5 ps, hold 5.2 ps, 0 slew and 0 capacitance violations

and the sign-off command gave:

::

  PASS  slack        42 of 42 items passed
  PASS  record       19 of 19 items passed
  SIGNOFF PASS auklet_tbtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks then ran in the same ``make signoff``: four-state
runs on the RTL and the netlist, clock-gated flops (99.4%), Vt mix (SLVT
10.2%), scan shift (7 x 1,081 and 313 flops, no bit wrong), the three power
runs (workload 13.09 mW of standard cells, idle 2.30 mW or 17.57%, partial
5.41 mW or 41.35%), the clock report (port registers within 17.8 ps of
their mean at SS and 10.5 ps at FF) and the floorplan check, all passing.
The views were built and read back at SS, TT and FF with every figure
within 5 ps of the flat timing (``views check passed``). The whole run took
2 h 35 min. Flow stages: synthesis 2 min 58 s, floorplan 2 min 42 s,
placement 13 min 46 s, clock tree 6 min 13 s, global and detailed route
42 min 40 s, finish 5 min 53 s, and the ECO stage with its routing and
final report 16 min 9 s.

``signoff run signoff/auklet_tbtx.toml --release`` on route-7's database
gave ``SIGNOFF PASS auklet_tbtx: 29 passed`` with nothing open, and
``signoff run --record`` on it wrote
runs/signoff.csv, which now holds route-7's figures.

Worst paths of route-7
----------------------

From the sign-off command's timing reports of route-7, the release
database (setup at SS, hold at FF; the ``path delay`` group holds the
bounded crossings between ``clk`` and ``pclk``). The shift mode's worst
paths are the same as the functional ones, or shift paths with
nanoseconds to spare.

.. list-table::
   :header-rows: 1

   * - mode, check, group
     - slack (ps)
     - path
     - what limits it
     - what would be tried next
   * - func setup clk
     - +12.1
     - ``ifft_tone_ready[1]`` to ``u_precorr.g_link[1].held_tone[24]``
     - the IFFT link's input budget of 400 ps from the mean register
       clock, two hold buffers on the port (75 ps at SS, kept for the
       port's zero minimum input delay) and an enable that fans out to 42
       loads
     - split the enable's fanout, or take the hold delay into the port
       register's clock
   * - func setup path delay
     - +261.7
     - ``u_ctrl.cnt_data[1]`` to ``u_apb.refused[12]``
     - the one-period bound on the counter crossing into ``pclk``, 16 cells
       of the counter's compare
     - nothing needed
   * - func setup pclk
     - +5,700.5
     - ``u_rst_pclk.release_n`` to ``apb_pready``
     - the APB port budget
     - nothing needed
   * - func and shift hold clk
     - +3.7
     - ``ifft_smp_data[6]`` to ``u_seq.g_stream[0].u_stream.u_skid.port_data[6]``
     - the zero minimum input delay, counted from the mean register clock,
       against a port register clocked later than the mean; two hold
       buffers on the port
     - nothing needed within the block; the level above holds its
       minimum delay
   * - func and shift hold pclk
     - +9.7
     - ``apb_pwdata[31]`` to ``u_apb.pwdata_q[31]``
     - the same, on the APB port
     - nothing needed
   * - shift setup clk
     - +5,519.3
     - ``ifft_tone_ready[1]`` to ``held_tone[24]``
     - the 10 ns shift period
     - nothing needed

On route-6, before the ECO stage's hold repair, the worst hold path was
+0.9 ps from ``u_seq.g_stream[0].u_stream.request_bank`` to an SRAM's
``ce_in``, where the SRAM clock runs through seven balance buffers below
its leaf.

Worst paths of route-6
----------------------

From the sign-off command's timing reports of route-6 (setup at SS, hold
at FF; the ``path delay`` group holds the bounded crossings between
``clk`` and ``pclk``). The shift mode's worst paths are the same as the
functional ones, or shift paths with nanoseconds to spare.

.. list-table::
   :header-rows: 1

   * - mode, check, group
     - slack (ps)
     - path
     - what limits it
     - what would be tried next
   * - func setup clk
     - +12.4
     - ``ifft_tone_ready[1]`` to ``u_precorr.g_link[1].held_tone[24]``
     - the IFFT link's input budget of 400 ps from the mean register
       clock, two hold buffers on the port (75 ps, kept for the port's
       zero minimum input delay) and an enable that fans out to 42 loads
     - split the enable's fanout, or take the hold delay into the port
       register's clock
   * - func setup path delay
     - +261.7
     - ``u_ctrl.cnt_data[1]`` to ``u_apb.refused[12]``
     - the one-period bound on the counter crossing into ``pclk``, 16 cells
       of the counter's compare
     - nothing needed
   * - func setup pclk
     - +5,700.3
     - ``u_rst_pclk.release_n`` to ``apb_pready``
     - the APB port budget
     - nothing needed
   * - func and shift hold clk
     - +0.9
     - ``u_seq.g_stream[0].u_stream.request_bank`` to the SRAM's
       ``ce_in``
     - the SRAM clock, seven balance buffers below its leaf (238 ps at
       FF against the register's 192 ps), and the SRAM view's hold time
       with the doubled derate of a typical-only view
     - the ECO stage now repairs hold below 5 ps on the routed database
   * - func and shift hold pclk
     - +10.5
     - ``u_apb.staged_low[5]`` to ``u_apb.sh_cfo[21]`` (SI)
     - a scan link between two clock gates of the APB shadow set, one of
       the 382 links across gates left after the reorder
     - nothing needed
   * - shift setup clk
     - +5,519.6
     - ``ifft_tone_ready[1]`` to ``held_tone[24]``
     - the 10 ns shift period
     - nothing needed
