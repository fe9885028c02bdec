First routed pass
=================

The first pass to GDS ran the new back-end hooks (scan stitching, clock
tree, routing, fill) on the placement of the first RTL (commit 64829f3,
variant ``base``), to give every layout check a real result while the RTL
timing changes were made. It is the run ``route-1`` of the runs table.

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - setup WNS / TNS at SS (ps)
     - hold (ps)
     - other
   * - clock tree
     - 20
     - -46.4 / -1,076 (placement estimate)
     - +11.6
     - 8,081 hold buffers, 91 balancing buffers
   * - global route
     - 31
     - -62.8 / -816
     - +14.5
     - no overflow, 16.1% of tracks
   * - detailed route and fill
     - 26
     -
     -
     - router violations 9,831 at the first pass, 0 at the end
   * - finish
     - 5
     - -30.6 / -171 (extracted)
     -
     - 61% utilization

The clock tree showed the main problem of this pass: the pre-corrector's
stage gates hung below its unit gate, so the tree builder padded the other
branches with chains of delay buffers to reach an insertion of about
540 ps, and setup skew reached 348 ps on the gate enables. The RTL now
clocks those gates from the root (commit 2c3c691), and the clock hook
balances the root branches after the tree.

Sign-off of the layout, timing and decks on this pass::

   FAIL  grid    20 supply pins are on no net of their kind: scan_out_0_buffer/VDD ...
   FAIL  slack   setup/func/SS: -0.030626 ns ... fold_i[3] to mul1_is_high[23]
                 removal/shift/SS: -0.031684 ns, presetn to u_rst_pclk.release_n/RESETN
                 hold/func/FF: -0.003881 ns, scan_in[5] to ...g_entry[9].data[6]/SI
   FAIL  clocks  port_skew/func/SS/clk: 0.066786 ns (at most 0.04464), u_rst_clk.release_n
                 slew/func/TT: 98.289 ps (at most 60), u_rx_pipe.rx_out_valid/CLK
   FAIL  sdc     input_delay/func: scan_in[0] ...: no [[timing.port]] gives input_ns
   FAIL  drc     rule/M6.W.2: 71 of 'Max. vertical width of M6 : 640nm'
   PASS  placement, size, structure, lvs, electrical, parasitics, corners,
         macros, routing, exceptions, constrained; antenna N/A

Causes and fixes, all in the next pass:

* grid: the scan-out and scan-control buffers were added after the grid
  without supplies. The hooks now run ``global_connect`` after adding
  cells, and the ECO stage runs it too.
* slack, removal in shift: the shift constraints timed the resets as
  ordinary inputs, so the synchronizer flops' removal checks saw them. In
  shift the resets are now bounded like asynchronous inputs.
* slack, setup: the three long arithmetic stages of the first RTL, since
  changed.
* clocks, port skew: the reset synchronizer flops take an asynchronous
  input. They are listed as clocked apart, with that reason.
* clocks, slew: the receive pipe's two free-running valid flops hang on a
  long leaf along the east strip. Open.
* sdc: the locked limits bound the scan ports only in shift. The
  configuration adds the same 40% budget in func.
* drc: M5-to-M8 via stacks under 1.2 um M8 straps left M6 landing pads
  1.2 um tall. The stacks are now held to three rows of cuts.

Not run on this pass: bench on the netlists, equivalence, power, IR drop
and crossings, because the RTL had changed since its synthesis.
