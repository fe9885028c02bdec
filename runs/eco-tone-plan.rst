EHT tone plan ECO
=================

Release 1.1's layout places RUs below 242 tones by the block's own regular
layout, and its pilots of the 996-tone RU and of the inner 242-tone RUs are
those of an 80 MHz HE PPDU. Release 1.2 replaces both with the EHT tone plan
(specification, Tone plan) as a functional ECO on release 1.1's signed-off
database, the leakage stage's database of route-14 as ``make signoff``
rebuilds it.

The check first
---------------

``model/eht_tone_plan.txt`` holds the standard's RU and pilot tables, typed
in and never computed by the model, and ``make tone-plan-check MODEL=...``
compares the tone class of every tone of every RU size code and index of a
model with it. On release 1.1's model (``git show f2c8eec:model/tbtx_model.py``)
it fails:

::

   code 0: 144 of 144 RUs differ, 480 tones
   code 1: 64 of 64 RUs differ, 1952 tones
   code 2: 32 of 32 RUs differ, 1008 tones
   code 3: 8 of 16 RUs differ, 128 tones
   code 4 to 7: every RU differs, 64 tones each
   tone plan check: FAIL, 263 of 271 RUs differ in 3888 tones

Every 26-tone RU differs. Positions 0 to 3 have the right tones but their
first pilot one tone off, positions 4 to 8 lie on other tones. The 52- and
106-tone RUs differ in tones and pilots, the inner two 242-tone RUs of each
subblock and every larger RU in their pilots. On the patched model the check
gives ``PASS, 271 RUs, 1110016 tones``. The unit bench of the two tone plan
modules (``make tone-plan-bench``) fails on release 1.1's modules in the same
3,888 tones of 263 RUs, and passes on the patched ones.

The patch
---------

``eco/tone_plan.patch`` changes ``tbtx_tone_ru`` (the small RU edges, as
case statements on named registers in place of functions) and
``tbtx_tone_plan`` (three pilot decoders on m, compared with both signs of
each position, in place of offsets from the RU's first tone), the model, the
case generator (a twelfth run, ``tone_plan``: 20 PPDUs covering every size
code, every position of a small RU, every 242-tone RU of the grid and so
every subblock, each with one data symbol on two streams) and the
testbench (a ``+cases`` folder, its own copy of the small RU edges, and a
check of every tone outside the RU at the tone link in the new run).
``make -f eco/tone.mk eco-source`` applies it to a copy in build/eco/src and
regenerates the cases there. The ECO configuration's bench passes all
twelve runs in 22.5 s of simulation (release 1.1's eleven: 18.4 s).

Synthesis of the patched copy with the flow's own settings gives 37,157
cells (release 1.1: 37,284) and 7,891 registers (7,889). The 14 registers
that release 1.1 named after a function's result, with the build folder in
the name, are now ``small_first[0..7]`` and ``small_last[0..7]`` (16, with
no constant bit). The patched copy was synthesized in the project's build
folder and in a clone elsewhere; the netlists differ only in the source
attributes, and the cone lists that the ECO reads are equal byte for byte.

The ECO
-------

``eco/cones.py`` reads the patched netlist and writes, for every register of
the RU decoder and the ``tone_class`` and ``need_group`` registers of both
tone streams, the cells of its fan-in cone back to registers, clock gates,
macros and ports. ``eco/tone_eco.tcl`` then works on the start database:

1. The old cones of those 79 registers are traced back the same way (749
   cells). Their data pins are cut, and the cells that nothing reads any
   more are removed (696; 53 also feed other logic and stay).
2. The 16 new registers are created as scan flops on the clock leaf of a
   removed register under the same gate (``u_tone_map.u_ru.u_cg_b``), and
   take the removed registers' places in the scan chain (the last two after
   them). The 14 removed registers are taken out of the chain.
3. The 774 cells of the new cones are created with an ``eco_`` prefix and
   the regular threshold, at the mean place of the cells they connect to,
   and joined to the database's registers by name.
4. Every start cell and net is dont_touch while repair_design and
   repair_timing work on the new cells, with the leakage stage's extraction
   for the kept wires and the constraints read again (flow/eco_timing.tcl).
   Then every start cell is locked and detailed placement puts the new ones
   in free sites. The touched nets and those of cells within 2 um of a new
   cell are rerouted, and the rows are filled again.
5. After the final report's extraction, ``tone-timing`` reads setup at SS
   and hold at FF, one corner a session, over all paths and over the paths
   into and out of the ECO's registers.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - tone-0
     - the ECO with release 1.1's own netlist as the new one, as a test of
       the machinery
     - routed clean; sign-off's ``frozen`` failed only on placement, the
       696 removed cells; routing passed
   * - tone-1
     - the patched netlist; the 16 new registers on a sibling register's
       clock leaf
     - stopped in detailed routing: ``[ERROR DRT-0222] Pin
       clkbuf_1_0__f_u_tone_map.u_ru.gclk_b/Y is not visited by any
       guide``. The leaf that had clocked the 14 removed registers was
       left with no load.
   * - tone-2
     - a new register takes the clock leaf of a removed register under the
       same gate
     - 0 router violations; sign-off 27 passed, ``power`` and ``ir``
       stopped on the workload's run name, ``record`` had no row
   * - tone-3
     - the session's timing from flow/eco_timing.tcl, and the post-route
       timing check
     - see below

The figures of the change, from tone-2's sign-off (``frozen``) and
``make -f eco/tone.mk eco-change-area``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added
     - 790 (774 logic, 16 registers), 79.61 um2
   * - cells removed
     - 710 (696 logic, 14 registers), 75.90 um2
   * - cells resized, cells moved
     - 0, 0
   * - nets rerouted
     - 2,263 (sign-off's count; the stage rerouted 1,723, 787 of them only
       for their place beside a new cell)
   * - standard-cell area
     - 6,536.05 um2 against 6,532.35 um2
   * - router violations
     - 127, 5, then 0 after the third pass

In both modes the ECO session read setup +11.0 ps and hold +10.8 ps before
and after its repair, which changed nothing. The post-route check read
setup +11.00 ps at SS and hold +10.79 ps at FF, and sign-off read +11.004
and +10.794 ps. The paths into the ECO's registers have +42.39 ps of setup
and +15.98 ps of hold, those out of them +27.16 ps of setup.

Release run
-----------

Route-15, the first ``make signoff`` from a clean clone (9d31d2f),
stopped after two minutes: the top-level make ran the flow's stages with
two jobs, so the floorplan and placement stages ran at once and the
placement stage stopped on the floorplan's log
(``mv: cannot stat .../2_1_floorplan.tmp.log``). The flow's stages and the
patched copy's synthesis now run with one job each.

Route-16 is one ``make signoff`` in a new clone of f144864, with build/ a
plain folder inside it, run with an empty environment and home folder. It
ended with exit 0 after 89 minutes:

::

   SIGNOFF PASS auklet_tbtx_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS auklet_tbtx: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   FIGURE tone_setup_slow_ps 11.00 (into the ECO's registers 42.39, from them 27.16)
   FIGURE tone_hold_fast_ps 10.79 (into the ECO's registers 15.98, from them 15.98)
   ECO COMPARE PASS
   FROZEN EXCEPT PASS
   ECO CHECKS FAIL AS EXPECTED

``signoff run signoff/auklet_tbtx_eco.toml --release`` on its database, in
the same clone and environment, gave ``SIGNOFF PASS auklet_tbtx_eco: 30
passed`` with nothing open. CI (``.ci/run`` in a clean clone with an empty
home folder) passed all five of its parts in 9.5 minutes.

Its rebuilt release 1.1 database differs from the one in the project's own
build only in the 14 registers that release 1.1 named after the build
folder, and its ECO database equals tone-3's: the same netlist byte for
byte, and the same DEF and SPEF but for their dates. The figures of tone-3
above are therefore route-16's as well, and the ECO configuration's record
check, against runs/signoff.csv from tone-3, passed. Only the testbench's
figures moved with the resets after the drain that the testbench gained
after tone-3: mutants 30 of 30 (tone-3: 29 of 30) and 23.1 s of simulation
for the twelve runs.

.. list-table:: Release 1.1 (route-14) against release 1.2 (route-16)
   :header-rows: 1

   * - figure
     - route-14
     - route-16
   * - setup at SS, hold at FF
     - +11.0 ps, +10.5 ps
     - +11.0 ps, +10.8 ps
   * - standard-cell power, workload, idle, partial
     - 11.816, 0.917, 4.854 mW
     - 11.818, 0.917, 4.855 mW
   * - idle and partial shares
     - 7.76%, 41.08%
     - 7.76%, 41.08%
   * - SLVT share
     - 1.7189%
     - 1.7156%
   * - clock-gated flops
     - 99.3912% (7,837 of 7,885)
     - 99.3914% (7,839 of 7,887)
   * - IR drop, VDD and VSS
     - 1.8551%, 1.8098%
     - 1.8554%, 1.8098%
   * - clock at the port registers, SS
     - 16.9 ps from the mean
     - 16.9 ps from the mean
   * - placed cells, cell area
     - 42,128, 6,532.35 um2
     - 42,208, 6,536.05 um2
   * - coverage, lines and branches
     - 98.9%, 97.5%
     - 99.7%, 99.4%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - scan chains
     - 5 of 1,082, 2 of 1,081, 1 of 313
     - 1 of 1,084, 4 of 1,082, 2 of 1,081, 1 of 313

Not checked: the tone plan against the standard's own document, which the
project does not hold (the values are typed in once, design review case
29); the ECO's global routing prints no congestion figures; mutant 102
rests on a proof at the pre-corrector's ports, not the block's.
