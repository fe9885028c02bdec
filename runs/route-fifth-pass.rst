Fifth routed pass and its sign-off
==================================

Run ``route-5`` took RTL commit 2c3c691 from synthesis to GDS with the
flow of commit 601a983 (flow variant ``base``), and the ECO stage of commit
11622db wrote the final database (``base_eco``). Against route-4 it has
the SRAM straps at 0.6 um, the clock hook that feeds far registers from
ahead of their leaf and centres the leaf drivers, balance buffers below a
clock gate where the gate's enable has the slack, and the partial-load run
with the workload's training fields. The whole sign-off command was run on
it (``signoff run signoff/auklet_tbtx.toml -j 8 --record -D variant=base
-D layout=base_eco``), together with the project's own checks.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - wall time
   * - synthesis
     - 37,258 cells
     - 3 min 0 s
   * - floorplan
     - 53.0% utilization, SRAM straps at 0.6 um
     - 2 min 41 s
   * - placement
     - scan chains 7 x 1,081 on clk and 313 on pclk, floorplan check passed
     - 12 min 42 s
   * - clock tree
     - 2 far registers split off, 405 balance buffers, 7,406 hold buffers;
       setup +16.2 ps, hold +9.5 ps (propagated, placement parasitics)
     - 7 min 39 s
   * - global route
     - 0 overflow, 16.9% of the tracks; setup +2.4 ps, hold +14.7 ps
     - 12 min 7 s
   * - detailed route
     - 0 violations, 232,999 um of wire
     - 27 min 50 s
   * - finish
     - setup +18.0 ps, hold +4.4 ps (flow report)
     - 4 min 28 s
   * - ECO
     - 2 nets renamed apart from their buffers, nothing to repair
       (setup 18.0 ps, hold 5.9 ps, no slew or capacitance violation)
     - 5 min 6 s with the final report

The clock tree stage's first run of this pass balanced with every buffer
ahead of the gates and was stopped in global routing when the idle power
of route-4 was read (below). The ECO stage was run twice: the first final
database had two nets named like their buffers (``clock_split_0`` and
``clock_split_1``), which Icarus refused (``'clock_split_0' has already
been declared in this scope``) and SPEF left partly unread (43 warnings
STA-1652). The ECO stage now renames such nets, and the clock hook names
its nets apart, a change made after this pass that has not been run from
the clock tree stage.

Sign-off
--------

Every check passed but the goal of 572 front-end samples per 1000
cycles, which stays pending with its reason. The run was made with the
pending list of route-2, so it also flagged the rows of grid, ir, drc,
slack, clocks and electrical as having nothing left under them; those
rows were then removed::

   PASS  lock placement size structure design equiv parasitics corners
         crossings coverage lvs macros exceptions constrained sdc routing
         bench power gatesim rtl mutants
   PASS  grid, electrical, slack, clocks, drc, ir (no item failed but the
         stale pending rows)
   N/A   frozen rebuilt antenna levels faults record
   OPEN  goals        bench_fe_samples_per_kcycle: 571.4 (at least 572)

The same command was run again on the same database with the pending list
cut down to that goal, and wrote runs/signoff.csv (``--record``)::

   SIGNOFF OPEN auklet_tbtx (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: timing by mode and corner (no path fails, so TNS is 0)
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - SS
     - +18.0
     - +26.5
   * - func
     - TT
     - +155.8
     - +13.4
   * - func
     - FF
     - +221.5
     - +5.6
   * - shift
     - SS
     - +5,525
     - +26.5
   * - shift
     - TT
     - +5,663
     - +13.4
   * - shift
     - FF
     - +5,729
     - +5.6

.. list-table:: other figures of the sign-off run
   :header-rows: 1

   * - figure
     - value
   * - static IR drop
     - VDD 2.03% (12.8 mV), VSS 1.91% (12.0 mV), limit 3%
   * - clock slew at TT
     - 45.9 ps at most (limit 60)
   * - port skew, clk
     - 16.8 ps at SS, 12.5 ps at TT, 10.1 ps at FF (limit 44.6)
   * - clock arrival at the port registers, clk
     - 346.6 ps at SS, 258.4 ps at TT, 209.8 ps at FF
   * - slew, capacitance
     - worst slew 299 ps at SS (limit 320), worst load 13.1 fF
   * - DRC
     - 0 markers in the judged rules (42 of 208 windows), 14,705 markers
       in 15 rules that stock blocks break too
   * - routing
     - 0 router violations, opens or shorts, 232,999 um of wire,
       425,882 vias
   * - area
     - die 121.392 x 157.41 um (19,108 um2), 6,963 um2 of standard
       cells, 59.0% utilization with the SRAMs, 47,005 placed cells
   * - coverage, mutants
     - 98.9% of lines, 97.5% of branches; 30 of 30 and 20 of 20 caught

Power
-----

The sign-off power check was run once for each of the three windows
(``make power``, here as three parallel runs of the same command) and the
shares were taken by the project's script:

.. list-table::
   :header-rows: 1

   * - run
     - window (ns)
     - total (mW)
     - standard cells (mW)
     - leakage (mW)
     - share of full load
   * - workload
     - 63,397.6
     - 39.28
     - 13.22
     - 1.42
     -
   * - idle
     - 63,481.6
     - 28.36
     - 2.31
     - 1.57
     - 17.48% (at most 18%)
   * - partial
     - 63,019.9
     - 31.52
     - 5.45
     - 1.47
     - 41.24% (at most 55%)

SRAM power is the Liberty figure and the specification's 1.2 mW a macro,
26.06 mW in all, so every total is an estimate. On route-4 the idle share
was 22.5%: the 408 balance buffers, all ahead of clock gates, took 1.08 mW
of the idle run's 3.11 mW of standard-cell power. With balance buffers
below the gates where the enable's slack allows, the idle clock tree fell
from 2.16 mW to 1.36 mW. The idle share is within half a point of its
limit, and leakage (1.57 mW at SS, 0.37 mW of it in SLVT cells) is now the
larger part of it.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state run, RTL and netlist
     - pass, no control output unknown after reset
   * - scan shift (``make scan-shift``)
     - pass, seven chains of 1,081 flops and one of 313, all inverting,
       no bit wrong (88 s to build, 2 s to shift)
   * - clock-gated flops
     - 99.4% (at least 90%)
   * - Vt mix
     - 9.1% SLVT, 25.7% LVT, 65.2% RVT (SLVT at most 32%)
   * - clock at the port registers, SS
     - clk: insertion 388.5 ps, 18.0 ps from the mean at most; pclk:
       180.4 ps, 4.3 ps
   * - clock at the port registers, FF
     - clk: insertion 234.8 ps, 10.6 ps; pclk: 106.3 ps, 2.5 ps
   * - floorplan check
     - pass
   * - power ratios
     - pass, as above
   * - hand-off views (``make views``)
     - GDS, LEF abstract, netlist, SPEF, Liberty at SS, TT and FF, both
       SDCs
