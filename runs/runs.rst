Runs
====

Every flow run that decided something, newest last. signoff.csv holds the
main figures of the last full sign-off run, as ``signoff run --record``
wrote them. Timing is at SS in the
``func`` mode with 5% derates and 27 ps setup uncertainty, as the flow
reports it. Runs before clock tree synthesis use ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synth-lanes
     - 64829f3
     - synthesis
     -
     -
     -
     -
     -
     - 9,250 (LANES = 1), 12,639 (LANES = 2)
     - synthesis-lanes.rst
   * - place-1
     - 64829f3
     - placement
     - -39.2
     - -141.4
     -
     -
     -
     -
     - placement-first.rst
   * - place-2
     - 64829f3
     - placement
     - -33.2
     - -147.8
     -
     - 0 (trial global route)
     -
     -
     - placement-first.rst
   * - place-3
     - 64829f3
     - placement
     - -30.7
     - -133.4
     - -9.1 (FF, ideal clocks)
     -
     -
     - 10,217 (55%)
     - placement-first.rst
   * - place-4
     - (working tree)
     - placement
     - -26.2 (rotator)
     -
     -
     -
     -
     -
     - placement-rtl-timing.rst
   * - place-5
     - 526cbac
     - placement
     - +46.0
     - 0
     -
     -
     -
     - 9,892 (53%)
     - placement-rtl-timing.rst
   * - route-1
     - 64829f3
     - GDS
     - -30.6
     - -171
     - -3.9 (FF, sign-off)
     - 0
     - 71 (M6.W.2)
     - 11,289 (61%)
     - route-first-pass.rst
   * - route-2
     - 2c3c691
     - GDS, sign-off
     - +18.8 (sign-off, func SS)
     - 0 (func)
     - +0.9 (FF, sign-off)
     - 0
     - 72 (M6.W.2)
     - 6,903 cells, 10,869 with fill and taps (59%)
     - route-second-pass.rst
   * - route-3
     - 2c3c691
     - GDS, DRC only
     - +12.0 (flow report)
     - 0
     -
     - 0
     - 0 (sign-off drc pass)
     - 10,869 with fill and taps (59%)
     - route-second-pass.rst
   * - route-4
     - 2c3c691
     - GDS, ECO, sign-off of timing, clocks, power and IR
     - +5.1 (sign-off, func SS)
     - 0
     - +4.7 (FF, sign-off)
     - 0
     - 0 router violations (sign-off drc not run)
     - 7,066 cells, 10,928 with fill and taps (59%)
     - route-fourth-pass.rst
   * - route-5
     - 2c3c691
     - GDS, ECO, full sign-off
     - +18.0 (sign-off, func SS)
     - 0
     - +5.6 (FF, sign-off)
     - 0
     - 0 (sign-off drc pass)
     - 6,963 cells, 10,930 with fill and taps (59%)
     - route-fifth-pass.rst
