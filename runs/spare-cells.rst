Spare cells of release 1.3
==========================

Release 1.3 places spare cell groups into release 1.2's routed database,
the tone ECO's database (base_eco_leak_tone) as ``make signoff`` rebuilds
it, with ``make -f eco/spare.mk spare-stage`` (eco/spare_cells.tcl). The
floorplan document (Spare cells) gives the mix, the grid and the clocking.
All runs below are on that database as rebuilt from f144864's flow inputs,
whose own timing read setup +11.00 ps at SS and hold +10.79 ps at FF, as in
release 1.2.

Grid trials
-----------

``make -f eco/spare.mk spare-grid-trial SPARE_COLUMNS=C SPARE_ROWS=R``
places the groups alone, connects and routes nothing, and measures them
with the spare cell check (scripts/spare_cells.tcl):

.. list-table::
   :header-rows: 1

   * - grid
     - groups
     - farthest standard-cell site from a group
   * - 6 x 8
     - 48
     - 15.73 um at 120.28, 1.22 um (over the 15 um limit)
   * - 7 x 8
     - 56
     - 13.92 um at 120.28, 156.19 um

The block keeps 7 x 8. A first version of the stage kept only one part of
each row that a macro splits, which drew 48 groups into the east strips
(farthest site 60.39 um); its runs are not counted.

Stage runs
----------

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - result
   * - spare-1
     - first try (previous machine)
     - stopped at host choice, FLW-0953: two spare flops on one host
   * - spare-2
     - a taken host gives way to the nearest free host of its chain
     - groups drawn into the east strips (the row-part fault above); stopped
       by hand before detailed routing
   * - spare-3
     - row parts kept apart, each group's cells round its grid point, two
       sites clear of any other cell, clk chains within 3
     - DRT-1231 on an untouched flop's data pin; after one retry 368
       violations stayed through 64 router passes (223 shorts, 139 of them
       between existing M2 wires and the spare flops' M2 shapes); setup
       +6.99 ps
   * - spare-4
     - every existing net with an M1 or M2 wire over a spare cell (or within
       one M2 track of it) is routed again (1,274 nets)
     - passed, figures below

spare-4
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - groups, cells
     - 56 groups of 14, 784 cells: 112 each of SDFHx1, NAND2x1, NOR2x1 and
       INVx1, 56 each of XOR2x1, AOI22x1, OAI22x1, BUFx2, TIELOx1 and
       TIEHIx1, all RVT
   * - fill and decap cells taken out (put back in the gaps after)
     - 855
   * - farthest standard-cell site from a group
     - 13.98 um (at most 15)
   * - spare flops by chain 0 to 7
     - 15 14 17 17 14 14 15 6 (clk chains within 3 flops)
   * - nets routed again
     - 1,641 (tie nets, the hosts' clock leaves, scan enables and links, and
       1,274 nets over spare cells)
   * - global routing overflow
     - 0 on every layer (M2 2.30%, M3 1.72% of the rerouted nets' demand)
   * - router violations after detailed routing
     - 0 (4,555 after the first pass)
   * - setup at SS, hold at FF (the database's own extraction)
     - +10.58 ps, +10.87 ps
   * - time of the stage
     - 8 min 33 s at 8 threads, 10.4 GB peak

The spare cell check passes on the database (all inputs tied, outputs open,
every spare flop below a clock gate that closes in idle, on scan_en and in a
chain) and fails, as it must, on a copy with group spare_g24 removed (``FAIL
groups: 55 of 56`` and ``FAIL distance``). The gated-flop check reads 7,951
of 7,999 flops behind a gate (99.3999%), scan shift passes over 7,999 chain
flops, and the clock report passes (SS insertion 510.7 ps, skew 16.9 ps
from the mean; FF 303.5 ps and 9.8 ps). The three power runs give 11.8701,
0.9191 and 4.8746 mW of standard cells (workload, idle, partial), within
0.5% of release 1.2's.

Sign-off of the spare configuration
-----------------------------------

``signoff run signoff/auklet_tbtx_spare.toml`` on spare-4 passed every check
but four. ``frozen`` first failed on its logic item: the flop or scan output
after each spare flop in its chain reads the spare flop at its scan input,
112 changes, which the except list now names with the 112 spare flops (new
clock sinks); with that list ``frozen`` passes. The spare gates, tie cells
and the fill taken out count as no change and are not listed. ``record``
failed for want of a row (recorded since). ``equiv`` leaves 3 of 8,003
registers undecided, all unused spare flops, and ``rtl`` reads 66 tone
mapper registers as differing, with the 112 spare flops present; both
checks pass on release 1.2's database (22 s and 179 s). Both stand in
signoff/pending as 'tool:' rows, with the spare cell check standing in.
