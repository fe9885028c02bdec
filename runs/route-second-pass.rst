Second routed pass and its sign-off
===================================

The current RTL (commit 2c3c691, variant ``main``) was taken from synthesis
to GDS with the back-end hooks of commit 683f54f, and the sign-off command
was run on it with every check but coverage and mutants, which CI had just
run on the same RTL. This is run ``route-2``.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold (ps)
     - other
   * - placement
     - +27.9
     -
     - 53.0% at the floorplan, scan chains 7 x 1,081 on clk and 313 on pclk
   * - clock tree
     - -11.3 (own analysis, propagated clocks)
     - +10.3
     - 7,120 hold buffers, mostly on scan links
   * - detailed route and finish
     - +16.4 (flow report)
     -
     - 0 router violations, 10,869 um2 of cells, 59% utilization

The clock tree stage's own report read -304.6 ps. That report is taken
before the repair that the clock hook runs, so the run went on to routing
after a propagated-clock analysis of the repaired database read -11.3 ps.

Sign-off results (``signoff run ... -D variant=main``)::

   PASS  lock design bench gatesim size equiv rtl structure crossings
         placement macros routing power parasitics corners lvs
         constrained exceptions sdc
   FAIL  grid         20 supply pins are on no net of their kind: scan_out_0_buffer/VDD ...
   ERROR ir           the current of scan_out_0_buffer ... cannot be counted
   FAIL  drc          rule/M6.W.2: 72 of 'Max. vertical width of M6 : 640nm'
   FAIL  slack        output_setup/shift/SS: -0.39799 ns, rst_n to ifft_smp_ready[0]
   FAIL  clocks       slew/func/TT: 101.74 ps (at most 60), u_rx_pipe.rx_out_valid/CLK
   FAIL  electrical   slew/func/SS: 13 pins over; worst _62156_/A1 0.3489 ns (at most 0.32)
   OPEN  goals        bench_fe_samples_per_kcycle 571.4 (pending)

.. list-table:: timing by mode and corner
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - SS
     - +18.8
     - +22.0
   * - func
     - TT
     - +161.1
     - +13.5
   * - func
     - FF
     - +232.7
     - +0.9
   * - shift
     - SS
     - -398.0
     - +22.0
   * - shift
     - TT
     - -277.4
     - +13.5
   * - shift
     - FF
     - -214.0
     - +0.9

Other figures: 46,428 placed cells, 6,903 um2 of cell area (fill and taps
aside), core 119.232 x 155.25 um, wire length 227,766 um, insertion delay
307.6 ps at SS, port skew 32.3 ps, the eleven bench runs in 36 s. Power on
the workload window is 39.54 mW, of which 26.07 mW is the SRAMs' Liberty
and stated power, so standard cells take 13.48 mW (leakage 1.41 mW).

Causes and fixes:

* grid and ir: ``global_connect`` passes over the dont_touch scan port
  buffers. The ECO stage now ties any open supply pin directly.
* drc: this pass was placed before the via-stack limit of commit 683f54f
  reached the grid. The third pass (``main2``) has it.
* slack in shift: the reset bound of one port budget left no time for the
  40% output budget on the ready outputs. The bound is now one shift period.
* clocks: the receive pipe's two free-running valid flops are on a long
  leaf along the east strip. Open.
* electrical: 13 slews at SS just over 0.32 ns, for the ECO stage.

Not run: the idle and partial windows for the power ratios, and the
scan-shift simulation.

ECO on this pass
----------------

The ECO stage (``make -f flow/flow.mk FLOW_VARIANT=main eco``) tied the 20
open supply pins and started on the 13 slews::

   [INFO FLW-0955] 20 supply pins tied directly
   [INFO FLW-0951] before the ECO: setup 16.4 ps, hold 0.9 ps, 13 slew and 0 capacitance violations
   [INFO FLW-0953] 638 nets rerouted
   [ERROR DRT-1231] Pin u_tone_map.tm_value\[19\]$_DFF_P_/D does not have access point

The incremental detailed route stopped on a pin of a net that the repair
did not touch, so the stage wrote no database. The known remedy is to
destroy the wires of such nets as well and route again; it has not been
tried yet.

Third pass
----------

A third pass (``main2``, run ``route-3``) was made from the floorplan with
the via stacks from M5 to M8 held to three rows of cuts. It routed with 0
router violations and a flow-reported worst setup slack of +12.0 ps at SS.
Only the DRC check of the sign-off command was run on it::

   PASS  drc          3 of 3 items passed, 1376 s
         note: the deck ran on 42 of the die's 208 windows; --seed draws others

The other checks were not run on this pass.
