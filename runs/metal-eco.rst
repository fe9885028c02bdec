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
     - (from metal-5)
