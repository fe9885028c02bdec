Timing of the ECO stage against sign-off
========================================

Route-11's ECO stage read +5.0 ps of hold at FF after its repair, and the
sign-off command's slack check on the database that it wrote failed hold
at FF by 0.09 ps on ``u_ctrl.tbl_wdata[2]`` to the training table SRAM's
``wd_in[2]``. The ECO stage of route-11 (flow/eco.tcl of da749b7) was run
again on route-11's routed database in a folder of its own, with 4 threads
in place of 8. It repeated the original log (hold -6.8 ps before, 35 hold
buffers, 1,779 nets rerouted, setup 26.9 ps and hold 5.0 ps after), and its
session was read on that path before and after the repair. Sessions of
openroad on the ECO database that sign-off had exported then changed one
setting at a time, from the stage's loading to sign-off's, and each
endpoint within 25 ps (hold) or 60 ps (setup) of the worst was compared
with sign-off's own list of slacks on the same database.

Cause
-----

The stage times the wires of the database before it. It reads the routed
stage's ``6_final.spef`` and never reads an extraction of its own wires,
although it reroutes 1,779 nets. That extraction differs from the ECO
database's own by more than 0.1 fF on 1,355 nets, and by up to 16.5 fF.
On this path it puts the SRAM input's net at 15.87 fF against 13.85 fF,
and the launch and capture clocks 0.8 and 1.3 ps later than sign-off. On top of that, the resizer times every net that it has tried on
placement estimates, whether it kept the change or not. The hold repair
inserted nothing on this path, since the netlist of every net on it is
that of the routed database, yet the flop's output net ``_07705_`` read
6.51 fF after the repair (the placement estimate, which
``estimate_parasitics -placement`` repeats exactly) against 4.80 fF
before it and 5.51 fF in the ECO database's extraction. The stage thus
counted its own try as a fix. Its session after the repair:

::

     6.5148   43.0260   44.5829  312.1943 ^ u_ctrl.tbl_wdata[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    15.8664   30.1698   14.8440  353.6912 v place3725/Y (BUFx3_ASAP7_75t_L)
              44.5199   16.3128  370.0040 v u_train.u_table.u_ram/wd_in[2] (fakeram7_256x32)
                                   5.8362   slack (MET)

and sign-off on the database that it wrote:

::

     2    5.5055    0.0382    0.0421    0.3089 ^ u_ctrl.tbl_wdata[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1   13.8547    0.0265    0.0148    0.3496 v place3725/Y (BUFx3_ASAP7_75t_L)
                    0.0373    0.0134    0.3630 v u_train.u_table.u_ram/wd_in[2] (fakeram7_256x32)
                                      -0.0001   slack (VIOLATED)

In a session on route-11's routed database, a hold repair (49 endpoints,
38 buffers) read this path at +6.8 ps with no buffer on it. With the
extraction read again the path read +0.4 ps, and a second repair found 2
endpoints, inserted no buffer and again read them as fixed. Such
endpoints need a buffer inserted by name.

The second difference is the one already known. The database's
constraints keep the reference registers of the port budgets that the
clock tree stage chose, which moves port paths only.

Readings
--------

Slack in ps on route-11's ECO database, each row changing one setting
from the row above. The last columns give the largest difference from
sign-off among the compared endpoints, for paths from registers and from
ports. Paths from registers read the same with the stock libraries or
sign-off's copies, with the constraints as the flow wrote them or read
again (derates, uncertainties and clock propagation are the same in both),
and with or without a second read of the extraction after the
constraints. ASAP7 has one extraction corner, so every corner reads the
same file.

.. list-table::
   :header-rows: 1

   * - session
     - ``wd_in[2]`` hold at FF
     - worst hold at FF
     - worst setup at SS
     - registers, hold / setup
     - ports, hold / setup
   * - ECO stage after its repair
     - +5.84
     - +5.01
     - +26.94
     - +5.92 / -11.28
     - +4.30 / -13.94
   * - the ECO database, loaded as the stage loads, with the routed stage's extraction
     - +0.41
     - -0.41
     - +26.22
     - +4.30 / -11.28
     - -11.16 / -13.94
   * - the ECO database's own extraction
     - -0.09
     - -0.09
     - +22.48
     - 0.00 / 0.00
     - +3.91 / -7.43
   * - constraints read again (flow/eco_timing.tcl, slow and fast together)
     - -0.09
     - -0.09
     - +26.84
     - 0.00 / 0.00
     - +0.38 / +0.86
   * - one corner in each session
     - -0.09
     - -0.09
     - +26.84
     - 0.00 / 0.00
     - 0.00 / 0.00
   * - sign-off
     - -0.09
     - -0.09
     - +26.84
     -
     -

With both corners loaded, one reference register serves both, chosen for
the least offset over the two, so port paths read slightly high. On the
release database of route-13 (leakage stage), flow/eco_timing.tcl read
hold +10.81 ps at FF against sign-off's +10.52 ps (an input port path, 0.29
ps apart) and setup +11.00 ps at SS as sign-off did. Every path from a
register read as sign-off's, and with one corner in each session every
path did. With route-11's routed extraction in its place, the same session
read hold +1.9 ps and setup +5.3 ps.

Fix
---

An ECO session on a routed database sources flow/eco_timing.tcl after
``load_design`` and ``set_propagated_clock``. It reads the database's own
``6_final.spef`` at every corner, sources ``FLOW_CONSTRAINTS`` again with
the tree marked as built, sets the clocks propagated, and reads the
extraction once more. After each repair the session calls
``read_extraction`` again before it reads the slack. That brings back the
extraction on every net the repair left alone, while new and changed nets
stay on placement estimates. The ECO's result is judged from the
extraction of its own wires, which the final report writes, in a session
that sources the same file with ``TIMING_SPEF`` naming it.

Not checked
-----------

* flow/eco_timing.tcl was run on route-13's leakage database, not inside
  an ECO stage. flow/eco.tcl is that of release 1.1 and stays unchanged.
* The typical corner was not compared, since the flow loads only slow and
  fast.
* The ECO stage run again was not compared with route-11's ECO database
  cell by cell. Its log figures are the original's.
* Which step of the resizer left ``_07705_`` on estimates in the stage was
  not traced further. A hold repair alone does it in a session on the
  routed database.
