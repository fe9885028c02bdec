Metal-only ECO of release 1.3
=============================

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

metal-1 to metal-9 made the lost-slot status alone. From metal-10 on the
plan also carries the mends of three faults found at the ports: the pilot
values of 26-, 52- and 106-tone RUs, the start count's batches at a
``presetn`` reset, and the clocked reset of the enables that load registers
without reset (specification, Pilot tones of data symbols, Start count and
lost slots, Clocked reset of the enables). The stage again starts from
spare-4.

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - setup at SS
   * - metal-10
     - the plan with the three mends: 104 gates, 10 flops, seven load pins
       moved; the pilot sign corrected after the stream select (D of
       ``s1_pilot_neg``)
     - -591.28 ps: the 52-gate pilot correction ran through nine gates in
       eight groups, and the lost flag's path read -295.37 ps; 184 spare
       cells used
   * - metal-11
     - the pilot sign of the picked stream rebuilt from the stream's
       polarity and psi index (83 gates); gates placed at the mean of what
       drives them and what they drive, found by repeated averaging, the
       longest chains first
     - -323.39 ps: 39 taps took the NAND2 and NOR2 cells near the drivers,
       and gates landed up to 56 um from their targets
   * - metal-12
     - only nets with less than 200 ps of setup slack are read through a
       tap (13 to 15 taps)
     - -215.97 ps on the stream select ``pick1``, which the new logic read
       late (28 ps of slack at ``s1_stream``)
   * - metal-13
     - each stream's new sign goes onto the stream's own input of the
       existing select cells (stream 0 on the OA21's A2, stream 1 on both
       inputs of the AO21 that AND-ed its sign), so the select stays the
       last gate; register inputs are tapped like gate inputs; 78 gates
     - -4.48 ps on the clk reset synchronizer's flop, which now also fed
       a tap for the new synchronizer on ``pclk``
   * - metal-14
     - the ``pclk`` synchronizer reads the internal reset (the scan-mode
       mux's output, already tapped) instead of the synchronizer's flop
     - +10.58 ps; hold +10.75 ps at FF; figures below. Its gated-flop
       share, 99.3249%, lay 0.0665 points below release 1.2's
   * - metal-15
     - the two reset copies clocked below gates (specification, Clocked
       reset of the enables): ``u_ctrl.rst_q`` on a leaf of the transmit
       drain gate, ``u_apb.prst_last`` on a leaf of the written flags'
       gate, whose enable gains ``prst_last`` (one INV and one NAND2 more,
       80 gates); each flop chosen near a register of its gate
     - -0.04 ps against the +10 ps target (+9.96 ps), on the tone mapper's
       path from ``u_stream1.need_group`` to ``credit[4]``, which had
       +14.48 ps on spare-4; gated share 99.3499%. The path crosses the
       block's west edge three times on 67 um wires, beside which the
       pilot logic's new nets now run (``eco_lost_n42`` adds 0.42 fF of
       coupling to ``net2915``, ``eco_lost_pilot0_d`` 0.19 fF to
       ``_10197_``), and the clock net ``clknet_3_0_0_gclk_tx`` above its
       launch flop was routed again (+0.8 fF, 1.7 ps later at the flop)
   * - metal-16
     - metal-15 with the two flops chosen near metal-14's anchors
       (``rst_q`` again on spare_g00_flop_0)
     - +9.96 ps on the same path; hold +10.53 ps
   * - metal-17
     - metal-15 with the 99 new nets at double spacing (a non-default
       rule), to couple less to the nets beside them
     - stopped in detailed routing: the violations rose from 223 to 4,084
       in the third pass
   * - metal-18
     - metal-15 and a relieve step on its routed database
       (eco/metal_relieve.tcl): on the worst path under +10 ps, the six
       loads of ``net2915`` with at least 200 ps of slack move behind the
       free spare buffer nearest them (spare_g07_buf), so that the path's
       BUFx3 no longer drives their pins; three nets routed again
     - +10.72 ps; hold +11.36 ps at FF; figures below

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

metal-14
--------

metal-14 is the metal ECO of release 1.3 with the lost-slot status and the
three mends. The plan (``make -f eco/lost.mk metal-plan``) maps 78 gates
(22 INV, 20 NAND2, 26 NOR2, 5 XOR2, 2 AOI22, 3 OAI22), 10 flops and nine
load pins, and its mapped logic equals the equations on 1,024 patterns;
the pilot sign at ``s1_pilot_neg`` is also checked there to follow the
stream select.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - spare cells used, by master
     - 107: 30 INVx1, 22 NAND2x1, 28 NOR2x1, 5 XOR2x1, 2 AOI22x1, 3
       OAI22x1, 7 BUFx2, 10 SDFHx1 (78 for the logic, 10 flops, 19 in 13
       taps)
   * - spare cells used, by group
     - g00 8, g01 9, g02 4, g03 1, g07 10, g08 12, g09 8, g10 2, g14 8,
       g15 7, g16 10, g17 3, g21 4, g22 7, g23 6, g24 7, g28 1
   * - new registers on spare flops
     - the six of metal-9 on the same flops (``u_ctrl.cnt_lost`` on
       spare_g09_flop_0), ``u_ctrl.rst_q`` on spare_g00_flop_0 (ungated
       ``clk``), ``u_apb.prst_last`` on spare_g08_flop_1 and
       ``u_apb.u_sync_rst`` on spare_g01_flop_0 and spare_g01_flop_1
       (ungated ``pclk``)
   * - load pins moved
     - D of ``u_ctrl.cnt_req``, ``u_apb.apb_prdata[8]`` and
       ``u_apb.cnt_ack``; the enables of the clock gates of the batch, the
       active set and the table row; the stream 0 input of the pilot
       select's OA21 and both AND inputs of its AO21
   * - nets changed
     - 208 nets rerouted, 97 of them new
   * - wire added by layer (um, all signal wires of metal-14 less those of
       spare-4, by ``eco/wire_by_layer.tcl``)
     - M2 +268.6, M3 +1,230.4, M4 +828.2, M5 +767.5, M6 +256.8, M7 +16.0
       (3,367.5 in all); none on M8 and M9
   * - global routing overflow
     - 0 on every layer
   * - router violations after detailed routing
     - 0 (608 after the first pass)
   * - setup at SS, hold at FF (the database's own extraction)
     - +10.58 ps and +10.75 ps over all paths; into the new registers
       +456.50 ps and +27.33 ps, out of them +456.50 ps and +27.94 ps
   * - time of the stage
     - 6 min 5 s at 8 threads, 10.2 GB peak, beside other runs


metal-18
--------

metal-18 is the metal ECO of release 1.3 as it stands: metal-15's plan
with the two reset copies below gates, and the relieve step on its routed
database. The plan maps 80 gates (23 INV, 21 NAND2, 26 NOR2, 5 XOR2, 2
AOI22, 3 OAI22), 10 flops and ten load pins (the written flags' gate's
enable is the tenth), and its mapped logic equals the equations on 1,024
patterns. ``make -f eco/lost.mk metal-stage`` made it in this working tree
(sources as committed with this record), and its figures equal those of
the first run of the same scripts, made by hand from metal-15's database.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - spare cells used, by master
     - 110: 31 INVx1, 23 NAND2x1, 28 NOR2x1, 5 XOR2x1, 2 AOI22x1, 3
       OAI22x1, 8 BUFx2, 10 SDFHx1 (80 for the logic, 10 flops, 19 in 13
       taps, 1 in the relieve step)
   * - spare cells used, by group
     - g00 7, g01 9, g02 5, g03 1, g07 11, g08 12, g09 8, g10 2, g14 8,
       g15 8, g16 10, g17 4, g21 4, g22 7, g23 6, g24 7, g28 1
   * - new registers on spare flops
     - the six of metal-9 on the same flops (``u_ctrl.cnt_lost`` on
       spare_g09_flop_0), ``u_ctrl.rst_q`` on spare_g15_flop_0 (a leaf of
       the transmit drain gate), ``u_apb.prst_last`` on spare_g08_flop_1 (a
       leaf of the written flags' gate), ``u_apb.u_sync_rst`` on
       spare_g01_flop_0 and spare_g01_flop_1 (ungated ``pclk``)
   * - nets changed
     - the ECO: 216 nets rerouted, 99 of them new; the relieve step: 3
       (``net2915``, the new ``eco_relieve_0`` and the spare buffer's tie)
   * - wire added by layer (um, all signal wires of metal-18 less those of
       spare-4, by ``eco/wire_by_layer.tcl``)
     - M2 +275.9, M3 +1,266.8, M4 +941.0, M5 +664.8, M6 +181.3, M7 +63.8
       (3,393.6 in all); none on M8 and M9
   * - global routing overflow
     - 0 on every layer, in both steps
   * - router violations after detailed routing
     - 0 (597 after the ECO's first pass, 22 after the relieve step's)
   * - setup at SS, hold at FF (the database's own extraction)
     - +10.72 ps and +11.36 ps over all paths; into the new registers
       +464.38 ps and +27.06 ps, out of them +464.38 ps and +28.11 ps. The
       tone mapper path of metal-15 reads +22.96 ps (its BUFx3 drives
       10.02 fF instead of 14.15 fF); the worst path is the rotator path of
       spare-4
   * - gated-flop share
     - 99.3499% (7,947 of 7,999 own flops)
   * - time of the stage
     - 7 min 56 s for the ECO and 3 min 40 s for the relieve step's
       detailed routing, at 8 threads, 10.2 GB peak, beside other runs
