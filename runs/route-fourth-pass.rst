Fourth routed pass
==================

Run ``route-4`` took RTL commit 2c3c691 from synthesis to GDS with the
flow of commit c33419f (flow variant ``base``, kept as ``route4``). It is
the first pass with the scan_out gates, the split of far clock sinks, the
15% slew margin and the ECO stage that reroutes the neighbours of changed
cells. Its first attempt stopped in the clock tree stage::

   [ERROR EST-0104] inconsistent parasitics state

because the SRAM clock pins had been joined through odb just before the
first ``insert_buffer``. The hook now estimates parasitics first.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - wall time
   * - synthesis
     - 37,258 cells
     - 3 min 22 s
   * - floorplan
     - 53.0% utilization, pins and halos as planned
     - 2 min 54 s
   * - placement
     - scan chains 7 x 1,081 on clk and 313 on pclk, floorplan check passed
     - 17 min 7 s
   * - clock tree
     - 3 far sinks split off, 408 balance buffers, 7,382 hold buffers;
       setup +2.5 ps, hold +7.1 ps (propagated, placement parasitics)
     - 7 min 5 s
   * - global route
     - 0 overflow, 16.7% of the tracks; setup +0.6 ps, hold +14.8 ps
     - 12 min 51 s
   * - detailed route
     - 0 violations, 232,134 um of wire
     - 28 min 16 s
   * - finish
     - setup +16.0 ps, hold +3.4 ps (flow report); 50,554 cells with
       taps, 59.0% utilization
     - 6 min 40 s
   * - ECO
     - ``nothing to repair, the routed database passes unchanged``
       (setup 16.0 ps, hold 4.7 ps, no slew or capacitance violation)
     - 5 min 39 s for the final report

The sign-off command was run on the routed database in two parts,
``--only parasitics,slack,clocks,electrical,grid`` and ``--only power,ir``
(``-D layout=base``), while the ECO stage ran::

   PASS  grid, electrical, parasitics, slack, power
   FAIL  clocks       port_skew/func/SS/clk: 0.04684 ns (at most 0.04464), u_rx_pipe.rx_out_valid$_DFF_P_/CLK
                      slew/func/TT: 60.934 ps (at most 60), u_ctrl.start_q$_DFF_P_/CLK; 4 of 7884 pins over
   FAIL  ir           drop/VDD: 7.1008 % (at most 3), 44.7 mV at u_train.u_table.u_ram
                      drop/VSS: 4.4656 % (at most 3), 28.1 mV at u_train.u_table.u_ram

.. list-table:: timing by mode and corner
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - SS
     - +5.1
     - +20.5
   * - func
     - TT
     - +144.1
     - +12.4
   * - func
     - FF
     - +216.0
     - +4.7
   * - shift
     - SS
     - +5,512
     - +20.5
   * - shift
     - TT
     - +5,651
     - +12.4
   * - shift
     - FF
     - +5,723
     - +4.7

Power on the workload window was 39.87 mW. The project's scan-shift
simulation passed on this netlist (seven chains of 1,081 flops and one of
313, no bit wrong), as did the four-state run on the netlist, so the
scan_out gates cleared the four-state miss of route-2.

Causes and fixes
----------------

* ir: every SRAM draws about 4.3 mW, and the drop sat at the SRAMs. The
  training table is 8.36 um wide, and at the SRAM strap pitch of 4.8 um it
  got one VDD strap, which reached M8 through two stacks of three cuts
  (``M5 34.488 -> M8`` carried 3.45 mA in each). The SRAM straps now stand
  0.6 um apart. Laid over this database in a scratch session and analysed
  with the same solver and powers, that grid gave 2.13% on VDD and 1.99% on
  VSS, both at standard cells, with every SRAM lower. This is an estimate
  on a grid that was never routed, so the next pass carries the change
  from the floorplan.
* clocks: the builder gave the roughly 30 free-running registers two
  leaves across the die. The split of route-4 took the two receive-pipe
  valid flops off them, but fed their buffers from the leaf, which put
  rx_out_valid 46.8 ps after the mean of the port registers, and the
  control registers 50 to 60 um from their leaf driver kept 61 ps of slew.
  The hook now feeds far registers from the net ahead of the leaf
  driver's own feed, centres the leaf driver on the sinks that it keeps,
  and splits a leaf that still reads over 55 ps at the slow corner within
  35 um. Only register and SRAM clock pins are split off: a trial that also
  moved a far clock gate onto a trunk net made every branch 58 ps later. A
  trial of the clock tree stage on this placement with the final hook read
  at most 49.4 ps at any register at the slow corner with placement
  parasitics, and rx_out_valid 1.0 ps ahead of the mean arrival.

ECO on the third pass
---------------------

With the neighbours of changed cells rerouted too, the ECO stage ran
through on route-3 (flow variant ``main2``), where it had stopped with
DRT-1231 on route-2::

   [INFO FLW-0951] before the ECO: setup 12.0 ps, hold 1.3 ps, 13 slew and 0 capacitance violations
   [INFO FLW-0953] 490 nets rerouted, 457 of them only for their place beside a changed cell
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0954] after the ECO: setup 12.0 ps, hold 5.0 ps, 0 slew and 0 capacitance violations

It inserted 3 buffers on 2 nets for slew and 14 hold buffers, and the
detailed route took 11 min 19 s. The sign-off command was not run on that
database.
