Metal-only ECO of release 1.3: the lost-slot status
===================================================

eco/lost_slot.patch adds the LOST bit of STATUS (interface description,
Lost slots). ``make -f eco/lost.mk metal-stage`` makes the change on the
spare database of spare-4 (runs/spare-cells.rst) in metal only: no cell is
added, removed, resized or moved.

The plan
--------

``make -f eco/lost.mk metal-plan`` (eco/metal_map.py with eco/netsim.py)
finds each existing signal that the patch's equations read by random
simulation of the spare database's netlist (1,024 patterns), maps the new
logic with ABC onto the spare cells' functions and simulates the mapped
logic against the equations on the same patterns: 40 gates (14 INV, 12
NAND2, 12 NOR2, 1 AOI22, 1 OAI22), 6 flops (the two streams' ``started``,
``u_seq.slot_lost``, ``u_ctrl.lost_flag``, ``u_ctrl.cnt_lost`` and
``u_apb.lost``) and three load pins moved (``u_ctrl.cnt_req`` D, the batch
clock gate's enable and ``u_apb.apb_prdata[8]`` D). Each new flop takes its
clock from a leaf of the clock gate, or of the ungated branch, that the
patched RTL gives its register.

Stage runs
----------

The stage reroutes only the nets whose pins change, with the incremental
global router, and reads setup and hold from the final report's extraction
(eco/metal_timing.tcl, one corner a session).

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - setup at SS
   * - metal-1
     - the new gates on the existing nets directly
     - -36.1 ps: the clk reset synchronizer's output (an x1 flop with
       1.07 fF of load) took a long wire to the new gates, on a path into a
       clock gate's enable
   * - metal-2
     - every existing net read through one spare buffer near its driver
     - -34.1 ps: the buffers nearest the drivers were soon taken, and the
       count request's x1 flop drove a tap buffer 49 um away
   * - metal-3
     - the loads of a tapped net with at least 80 ps of setup slack move
       behind the tap buffer
     - -13.2 ps: a path through two tapped nets
   * - metal-4
     - the same at 200 ps
     - -3.0 ps: the batch enable's AND4x1 drove a tap buffer 47 um away
       (10.25 fF, 6.93 before)
   * - metal-5
     - taps of the least slack first, each a buffer or two inverting spare
       cells in series (an inverter, or a NAND2 or NOR2 whose other input
       stays on its tie), whichever lies nearer the driver
     - +9.20 ps, limited by the clk reset synchronizer's x1 flop (its only
       load is on a path into a clock gate's enable, its nearest spare cell
       5.3 um away, 24 ps lost); hold at FF -18.28 ps on the scan input of
       the lost flag's spare flop, whose clock moved from its chain
       neighbour's gated leaf to the ungated branch
   * - metal-6
     - a used spare flop whose clock leaf differs from its chain
       neighbour's moves to follow the nearest flop of its own leaf
     - stopped by hand: LOST's flop would have followed a synchronizer's
       first stage
   * - metal-7
     - synchronizer first stages are not followed
     - +10.29 ps; hold +10.93 ps at FF; but a scan input had moved behind a
       tap, and the floorplan check lost chain 0 after
       ``u_ctrl.u_sync_cnt.q`` (scan shift still passed)
   * - metal-8
     - scan inputs and enables never move behind a tap
     - +9.71 ps, 0.29 ps short of the +10 ps target, on the clk reset
       synchronizer's path into a clock gate's enable (its tap's wire);
       hold +10.94 ps at FF

   * - metal-9
     - the first cell of a two-cell tap prefers an inverter (0.58 fF of
       input) to a NAND2 or NOR2 (0.92 to 0.94 fF) unless those lie 2 um
       nearer: the reset synchronizer's tap now starts with an inverter
     - +10.47 ps; hold +10.91 ps at FF; figures below

The timing check (eco/metal_timing.tcl) fails on a copy of metal-7 whose
worst setup path has its 14 cells at the regular threshold: setup -120.76
ps (``make metal-checks-fail``).

metal-9
-------

metal-9 is the database of release 1.3 as built so far; metal-8 missed the
+10 ps setup target by 0.29 ps on the reset synchronizer's tap, which
metal-9's inverter first stage relieves.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - spare cells used, by master
     - 77: 25 INVx1, 19 NAND2x1, 18 NOR2x1, 7 BUFx2, 6 SDFHx1, 1 AOI22x1,
       1 OAI22x1 (40 for the logic, 6 flops, 31 in 19 taps: 7 buffers and
       12 pairs of inverting cells)
   * - spare cells used, by group
     - g00 3, g01 6, g02 3, g07 8, g08 9, g09 7, g14 6, g15 7, g16 8,
       g17 1, g22 3, g23 8, g24 7, g30 1
   * - new registers on spare flops
     - ``started`` of stream 0 on spare_g16_flop_1 and of stream 1 on
       spare_g16_flop_0, ``u_seq.slot_lost`` on spare_g22_flop_1,
       ``u_ctrl.lost_flag`` on spare_g07_flop_0 (ungated ``clk``),
       ``u_ctrl.cnt_lost`` on spare_g09_flop_0, ``u_apb.lost`` on
       spare_g08_flop_0 (ungated ``pclk``); five moved in their chains to
       follow a flop of their own clock leaf
   * - nets changed
     - 141 nets rerouted, 71 of them new; 244 pins moved, 42 of them
       existing loads moved behind taps
   * - wire added by layer (um, all signal wires of metal-9 less those of
       spare-4, by ``eco/wire_by_layer.tcl``)
     - M2 +189.4, M3 +497.5, M4 +638.7, M5 +489.8, M6 +34.0, M7 +36.6
       (1,886 in all); none on M8 and M9
   * - global routing overflow
     - 0 on every layer
   * - router violations after detailed routing
     - 0 (374 after the first pass)
   * - setup at SS, hold at FF (the database's own extraction)
     - +10.47 ps and +10.91 ps over all paths; into the new registers
       +561.76 ps and +27.05 ps, out of them +561.76 ps and +37.79 ps
   * - time of the stage
     - 9 min 25 s at 8 threads, 10.0 GB peak, beside other runs
