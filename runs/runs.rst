Runs
====

Every flow run that decided something, newest last. signoff.csv holds the
main figures of route-13 for release 1.1's configuration, which the release
run of release 1.1, route-14, reproduces from the same flow inputs, and
those of tone-3 for the ECO's configuration, as ``signoff run --record``
wrote them. The tone runs are the ECO of release 1.2 on release 1.1's
leakage database. Their RTL commit is that of the patch.

Timing is in the ``func`` mode with 5% derates and the specification's
clock uncertainty, setup at SS and hold at FF. Setup WNS and hold are the
sign-off command's figures where it timed the run, and the flow's own
report otherwise. TNS is the flow's. Runs before clock tree synthesis use
ideal clocks. Router violations are those left after detailed routing, and
DRC violations are the sign-off deck's in the rules that it judges. Cell
area is the standard-cell area at the stage reached, without taps, fill
and SRAMs. Design area adds the taps and SRAMs, and utilization is the
design area over the core. The synth-lanes row gives the value of
``LANES`` that was kept (1), and its record compares both. A cell is empty
where the run's record gives no figure. The tone ECO's global routing
prints no congestion figures, so its overflow is not given.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - sign-off checks run
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - global-route overflow
     - router violations
     - DRC violations
     - placed cells
     - cell area (um2)
     - design area (um2)
     - utilization (%)
     - record
   * - synth-lanes
     - 64829f3
     - synthesis
     -
     -
     -
     -
     -
     -
     -
     -
     -
     - 9,250
     -
     - synthesis-lanes.rst
   * - place-1
     - 64829f3
     - placement
     -
     - -39.2
     - -141.4
     -
     - 0
     -
     -
     -
     -
     -
     -
     - placement-first.rst
   * - place-2
     - 64829f3
     - placement
     -
     - -33.2
     - -147.8
     -
     -
     -
     -
     -
     -
     -
     -
     - placement-first.rst
   * - place-3
     - 64829f3
     - placement
     - early
     - -30.7
     - -133.4
     - -9.1
     -
     -
     -
     -
     -
     -
     -
     - placement-first.rst
   * - place-4
     - (working tree)
     - placement
     -
     -
     -
     -
     -
     -
     -
     -
     -
     -
     -
     - placement-rtl-timing.rst
   * - place-5
     - 526cbac
     - placement
     -
     - +46.0
     - 0
     -
     -
     -
     -
     -
     -
     - 9,892
     - 53
     - placement-rtl-timing.rst
   * - route-1
     - 64829f3
     - GDS
     - layout, timing and decks
     - -30.6
     - -171
     - -3.9
     - 0
     - 0
     - 71
     -
     -
     -
     - 61
     - route-first-pass.rst
   * - route-2
     - 2c3c691
     - GDS
     - all but coverage and mutants
     - +18.8
     - 0
     - +0.9
     -
     - 0
     - 72
     - 46,428
     - 6,903
     - 10,869
     - 59
     - route-second-pass.rst
   * - route-3
     - 2c3c691
     - GDS
     - DRC
     - +12.0
     - 0
     -
     -
     - 0
     - 0
     -
     -
     -
     -
     - route-second-pass.rst
   * - route-4
     - 2c3c691
     - ECO
     - parasitics, slack, clocks, electrical, grid, power, IR
     - +5.1
     - 0
     - +4.7
     - 0
     - 0
     -
     -
     -
     -
     - 59.0
     - route-fourth-pass.rst
   * - route-5
     - 2c3c691
     - ECO
     - all
     - +18.0
     - 0
     - +5.6
     - 0
     - 0
     - 0
     - 47,005
     - 6,963
     -
     - 59.0
     - route-fifth-pass.rst
   * - tree-1
     - 2c3c691
     - clock tree
     -
     - +13.9
     - 0
     - +5.8
     -
     -
     -
     -
     -
     -
     -
     - closure-pass.rst
   * - tree-2
     - 2c3c691
     - clock tree
     -
     - -3.7
     - -20.5
     - +5.5
     -
     -
     -
     -
     -
     -
     -
     - closure-pass.rst
   * - tree-3
     - 2c3c691
     - clock tree
     -
     - +4.4
     - 0
     - +1.4
     -
     -
     -
     -
     -
     -
     -
     - closure-pass.rst
   * - tree-4
     - 2c3c691
     - clock tree
     -
     - +4.4
     - 0
     - +0.7
     -
     -
     -
     -
     -
     -
     -
     - closure-pass.rst
   * - tree-4, routed
     - 2c3c691
     - finish
     - power
     - +15.7
     - 0
     -
     - 0
     - 0
     -
     -
     -
     -
     -
     - closure-pass.rst
   * - tree-5
     - 2c3c691
     - clock tree
     -
     - +4.1
     - 0
     - +2.4
     -
     -
     -
     -
     -
     -
     -
     - closure-pass.rst
   * - route-6
     - 2c3c691
     - ECO
     - all
     - +12.4
     - 0
     - +0.9
     - 0
     - 0
     - 0
     - 41,866
     - 6,589
     - 10,556
     - 57.0
     - closure-pass.rst
   * - route-7
     - 2c3c691
     - ECO
     - all, and --release
     - +12.1
     - 0
     - +3.7
     - 0
     - 0
     - 0
     - 41,866
     - 6,590
     - 10,556
     - 57.0
     - closure-pass.rst
   * - route-8
     - 4b79043
     - ECO
     - timing, power
     - +9.4
     - 0
     - +2.4
     -
     - 0
     -
     -
     -
     - 10,497
     - 57.0
     - release-1.1.rst
   * - route-8, ECO again
     - 4b79043
     - ECO
     - timing
     - +13.8
     - 0
     - +2.4
     -
     - 0
     -
     -
     -
     -
     -
     - release-1.1.rst
   * - route-7, built again
     - 2c3c691
     - ECO
     - power
     -
     -
     -
     - 0
     - 0
     -
     -
     -
     - 10,556
     - 57.0
     - release-1.1.rst
   * - route-9
     - add2adf
     - ECO
     - timing, power, record
     - +22.1
     - 0
     - +3.8
     - 0
     - 0
     -
     - 42,273
     - 6,543
     - 10,510
     - 57.0
     - release-1.1.rst
   * - route-10
     - add2adf
     - ECO
     - all, and --release
     - +22.1
     - 0
     - +3.8
     - 0
     - 0
     - 0
     - 42,273
     - 6,543
     - 10,510
     - 57.0
     - release-1.1.rst
   * - route-11
     - add2adf
     - leakage
     - all; the project's clock report failed
     - +11.2
     - 0
     - +10.2
     - 0
     - 0
     - 0
     - 42,128
     - 6,532
     - 10,499
     - 56.7
     - release-1.1.rst
   * - route-12
     - add2adf
     - leakage
     - all; the clock report failed
     - +11.2
     - 0
     - +10.2
     - 0
     - 0
     - 0
     - 42,128
     - 6,532
     - 10,499
     - 56.7
     - release-1.1.rst
   * - route-13
     - add2adf
     - leakage
     - all, and the clock report
     - +11.0
     - 0
     - +10.5
     - 0
     - 0
     - 0
     - 42,128
     - 6,532
     - 10,499
     - 56.7
     - release-1.1.rst
   * - route-14
     - add2adf
     - leakage
     - all, and --release
     - +11.0
     - 0
     - +10.5
     - 0
     - 0
     - 0
     - 42,128
     - 6,532
     - 10,499
     - 56.7
     - release-1.1.rst
   * - tone-0
     - add2adf
     - tone ECO (release 1.1's own netlist)
     - frozen, placement, routing
     -
     -
     -
     -
     - 0
     -
     -
     -
     -
     -
     - eco-tone-plan.rst
   * - tone-1
     - aa5ec5b
     - tone ECO, stopped in detailed routing (DRT-0222)
     - none
     -
     -
     -
     -
     -
     -
     -
     -
     -
     -
     - eco-tone-plan.rst
   * - tone-2
     - aa5ec5b
     - tone ECO
     - all but record; power and ir stopped on a run name
     - +11.0
     - 0
     - +10.8
     - not printed
     - 0
     - 0
     - 42,208
     - 6,536
     - 10,503
     - 56.7
     - eco-tone-plan.rst
   * - tone-3
     - aa5ec5b
     - tone ECO
     - all, recorded (--record), and the project checks
     - +11.0
     - 0
     - +10.8
     - not printed
     - 0
     - 0
     - 42,208
     - 6,536
     - 10,503
     - 56.7
     - eco-tone-plan.rst
   * - route-15
     - aa5ec5b
     - floorplan (stopped)
     - none
     -
     -
     -
     -
     -
     -
     -
     -
     -
     -
     - eco-tone-plan.rst
   * - route-16
     - aa5ec5b
     - tone ECO
     - all for both configurations, the project checks, and --release
     - +11.0
     - 0
     - +10.8
     - not printed
     - 0
     - 0
     - 42,208
     - 6,536
     - 10,503
     - 56.7
     - eco-tone-plan.rst
   * - spare-4
     - aa5ec5b
     - spare cells
     - all of the spare configuration
     - +10.58
     -
     - +10.87
     - 0
     - 0
     - 0
     - 42,208 and 784 spare
     - 6,636
     -
     -
     - spare-cells.rst
   * - metal-7
     - a3165cf
     - metal-only ECO
     - all of the metal configuration
     - +10.29
     -
     - +10.93
     - 0
     - 0
     - (from the sign-off run)
     - 42,208 and 784 spare
     -
     -
     -
     - metal-eco.rst
   * - metal-9
     - 6267a58
     - metal-only ECO
     - all of the metal configuration
     - +10.47
     -
     - +10.91
     - 0
     - 0
     - 0
     - 42,208 and 784 spare
     -
     -
     -
     - metal-eco.rst
   * - metal-10 to metal-13
     - c62f828 (its patch)
     - metal-only ECO
     - the ECO's timing check
     - -591.28, -323.39, -215.97, -4.48
     -
     -
     - 0
     -
     -
     - 42,208 and 784 spare
     -
     -
     -
     - metal-eco.rst
   * - metal-14
     - c62f828
     - metal-only ECO
     - all of the metal configuration
     - +10.58
     -
     - +10.75
     - 0
     - 0
     - 0
     - 42,208 and 784 spare
     - 6,636
     -
     -
     - metal-eco.rst
   * - metal-15
     - this record's commit (its patch)
     - metal-only ECO
     - all of the metal configuration
     - +9.96
     -
     - +10.96
     - 0
     - 0
     - 0
     - 42,208 and 784 spare
     -
     -
     -
     - metal-eco.rst
   * - metal-16, metal-17
     - this record's commit (its patch)
     - metal-only ECO (metal-17 stopped in detailed routing)
     - the ECO's timing check (metal-16)
     - +9.96 (metal-16)
     -
     - +10.53 (metal-16)
     - 0
     -
     -
     - 42,208 and 784 spare
     -
     -
     -
     - metal-eco.rst
   * - metal-18
     - this record's commit (its patch)
     - metal-only ECO and relieve step
     - all of the metal configuration
     - +10.72
     -
     - +11.36
     - 0
     - 0
     - 0
     - 42,208 and 784 spare
     -
     -
     -
     - metal-eco.rst
