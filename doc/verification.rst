Auklet-TBTX verification
========================

The block is verified by a self-checking top-level testbench (``tb/``)
against vectors from a bit-exact Python model (``model/``). The model writes
the stimulus and the expected outputs of every run into ``tests/cases/``,
and those files are committed with the command that made them
(``make cases``). The testbench is written from the specification and the
interface description, and it checks every output in every cycle: the value
of each valid-qualified transfer against the model's vectors, and the cycle
rules of the interface description for everything else.

Case files
----------

Each run reads the folder ``tests/cases/NAME/`` named by ``+test=NAME``, or
``DIR/NAME/`` with ``+cases=DIR``. The ECO's testbench runs from the project
root on its patched copy, so its runs name the cases of that copy this way.
All files are ``$readmemh`` text, one value a line, in the order given.

.. list-table::
   :header-rows: 1

   * - file
     - line
     - contents
   * - ``setup.hex``
     - 32-bit word
     - word 0: number of PPDUs P; word 1: length of the power window in
       cycles (the idle run uses it); words 2 + 16p to 17 + 16p: PPDU p
   * - ``training.hex``
     - 32-bit word
     - 256 rows of the training table
   * - ``sine.hex``
     - 64-bit word
     - 256 rows of the sine table, loaded into every lane's table
   * - ``enc0.hex``, ``enc1.hex``
     - 12-bit group
     - bit groups of stream 0 and 1, every PPDU in order
   * - ``tone0.hex``, ``tone1.hex``
     - 33 bits
     - expected tones, bit 32 the ``last`` flag, bits [31:0] the I/Q pair
   * - ``smp0.hex``, ``smp1.hex``
     - 32-bit pair
     - samples that the testbench's IFFT returns, in block order, one for
       each tone
   * - ``fe0.hex``, ``fe1.hex``
     - 32-bit pair
     - expected front-end samples

The 16 words of PPDU p are the values written to RU, STREAMS, LTF, GI, DATA,
CFO, TOFFSET, POWER0 and POWER1 (words 0 to 8), then the counts of bit
groups of streams 0 and 1 (9, 10), of tones of streams 0 and 1 (11, 12) and
of front-end samples of streams 0 and 1 (13, 14), and 0 (15). The counts of
stream 1 are 0 for a one-stream PPDU. Every file that a run does not use is
still written, possibly empty.

The samples that the testbench's IFFT returns are the model's fixed-point
inverse transform of the expected tones, so the sample path sees realistic
values. The block does not depend on them being a transform.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it does
   * - ``test=workload``
     - two streams, 4x996-tone RU, 4096-QAM, 4x LTF, N_LTF = 2, GI 0.8 us,
       two data symbols; prints ``FIGURE fe_samples_per_kcycle``,
       ``FIGURE fe_latency_cycles`` and the power window
       (``FIGURE power_from_ns``, ``FIGURE power_to_ns``)
   * - ``test=idle``
     - tables loaded, no PPDU, receive bus at full rate (valid one cycle in
       seven), a window of the workload's length
   * - ``test=partial``
     - one stream on a 484-tone RU, two data symbols, with the workload's
       training fields (4x LTF, N_LTF = 2), so that its power window has
       the workload's length
   * - ``test=reset_clk``
     - ``rst_n`` alone during PPDUs at eight phases within a cycle, the
       receive bus at full rate and checked through, starts in the first
       three cycles after release, table loads during the reset, then a
       bit-exact PPDU
   * - ``test=reset_apb``
     - ``presetn`` alone with the set armed and ``ppdu_start`` at ``clk``
       edges 0 to 5 after the reset acts, an access in the first ``pclk``
       cycle after release
   * - ``test=reset_ready``
     - each reset asserted at 10% and 90% of a cycle with valid and ready
       high on every link; any handshake while that reset is low fails
   * - ``test=apb``
     - every APB error, arm and disarm, disarm against a start, shadow
       writes while locked, table loads around ``ppdu_start`` at every
       ``pclk`` phase
   * - ``test=stalls``
     - encoder and IFFT stalls, IFFT block orders stream 0 then 1, 1 then 0,
       and alternating, each under a watchdog
   * - ``test=training``
     - every GI, 2x and 4x LTF, N_LTF of 1, 2, 4, 6 and 8, starting stream
       indices 0, 1, 2 and 4
   * - ``test=constellations``
     - every constellation and every RU size
   * - ``test=ltf_stall``
     - two streams, 2x LTF, GI 1.6 us, eight LTFs, an IFFT that serves one
       stream's block at a time; the front-end count of each stream never
       falls behind 2/7 sample a cycle
   * - ``test=tone_plan``
     - twenty short two-stream PPDUs: every position of a 26-, 52- and
       106-tone RU and one 242-tone RU, which together take each 242-tone RU
       of the grid once, then a 484-, a 996-, a 2x996- and the 4x996-tone
       RU; every tone outside the RU must also leave as (0, 0), and every
       LTF and data tone inside it as a nonzero value

Every run but ``test=apb`` loads the tables with ``clk`` at a quarter of
its rate (3.57 ns), since the ``clk`` side only answers the load handshakes
then, and returns to the stated period two cycles before its first test
step. The ``apb`` run loads the whole 256-row sine table at the stated
clock ratio. Every run has a watchdog and ends with ``BENCH PASS`` or ``BENCH FAIL``. In
every run the testbench asserts that the first-sample latency is the same
for every PPDU and at most 14 cycles, that ``rx_out`` equals ``rx_in`` two
cycles earlier, and that the front-end cadence of the specification holds.

The testbench keeps its own copy of the tone plan's RU edges, typed in from
the specification. It loads only the training rows that hold a tone of some
RU of the run, and checks that every training tone of the model's vectors
lies in a loaded row. The ``tone_plan`` run also uses the copy to check the
null tones at the tone link. Pilot positions are seen only through the
model's vectors there, and in the tone plan unit bench below; release
1.3's testbench also forms the data pilots itself (Pilot values and reset
events of release 1.3).

Tone plan of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 changes the tone plan because release 1.1's model fails the
tone plan check (``make tone-plan-check``), which compares the tone class of
every tone of every RU size code and index of a model with the EHT tables
as typed in (``model/eht_tone_plan.txt``): 263 of the 271 RUs differ, in
3,888 tones. Every 26-, 52- and 106-tone RU differs, the inner two 242-tone
RUs of each subblock and every larger RU in their pilots (runs/eco-tone-plan.rst).
The check passes on release 1.2's model, and exits with 2 on a table that
contradicts itself, a line that it cannot read, or a model that it cannot
load. The change is an ECO, so release 1.1's RTL, testbench and vectors stay
as they are, and ``eco/tone_plan.patch`` carries release 1.2's RTL, model,
case generator and testbench to a copy in build/eco/src, where the cases
are generated again. The ECO configuration (signoff/auklet_tbtx_eco.toml)
runs the bench, coverage, mutants and the gate-level bench on that copy.

Tone plan unit bench
~~~~~~~~~~~~~~~~~~~~

``make tone-plan-bench`` checks the two tone plan modules, ``tbtx_tone_ru``
and ``tbtx_tone_plan``, for every RU of every size code and every tone of
the grid. ``tests/tone_plan/expected.py`` writes the model's class of each
of the 4096 tones of each of the 271 RUs into
``build/tone_plan/expected.hex``. It stops without a table when an RU's
counts of data and pilot tones differ from the specification's table. The
Icarus testbench (``tests/tone_plan/tone_plan_tb.sv``) starts each RU with
``go``, ``go_d1`` and ``go_d2`` as the tone mapper does and compares
``tone_class`` of every tone from the cycle after ``go_d2`` on, with a
clock edge after every 512 tones while the gates stay closed. It prints
each mismatch and ``TONE PLAN PASS`` or ``TONE PLAN FAIL``, and the target
fails without the pass line. ``RTL=DIR`` takes the two modules from another
folder and ``MODEL=FILE`` another model.

.. list-table::
   :header-rows: 1

   * - modules
     - model
     - result
   * - release 1.2
     - release 1.2
     - ``TONE PLAN PASS: 271 RUs, 1110016 tones compared``, in 8 s
   * - release 1.1
     - release 1.2
     - ``TONE PLAN FAIL: 3888 tones of 263 RUs differ``, the first at
       ``size 0 index 0 k -2030: expected pilot, got data``
   * - release 1.2
     - release 1.1
     - ``TONE PLAN FAIL: 3888 tones of 263 RUs differ``
   * - release 1.1
     - release 1.1
     - ``TONE PLAN PASS``
   * - release 1.2
     - release 1.2 without pilot m = +-18 of the 26- and 52-tone RUs
     - no table, ``16 RUs of the model have the wrong counts of tones``

Release 1.1's RTL with the vectors of release 1.2 fails eleven of the twelve
testbench runs (``test=idle`` has no PPDU). On a copy of the ``tone_plan``
case that holds only its PPDU 5, the 26-tone RU at position 5, the run
reports both the model's value and the tone plan check at the same tone
(``tone 1353 of stream 1 in PPDU 0 is at k = -366 outside RU 0/59, but
leaves as dde5031f``).

Five runs end with a ``clk`` reset between PPDUs. After the last PPDU,
``rst_n`` falls a set number of cycles after ``ppdu_busy`` falls: 4 in
``test=constellations``, 8 in ``test=training``, 9 in ``test=reset_clk``, 12
in ``test=stalls`` and 13 in ``test=ltf_stall``. Up to 8 cycles the reset's
first edge is one of the nine edges at which the transmit clock still runs,
and ``ifft_tone_last`` must be cleared at that edge. From 9 cycles on the
clock has stopped, so ``ifft_tone_last``, ``ifft_tone_data`` and
``fe_data`` must hold through the first edge and ``ifft_tone_last`` must be
cleared at the second (interface description, Resets). The run fails if
``ifft_tone_last`` is low before the reset, since the check would then see
nothing, and if the reset never happened.

Lost slots of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds the LOST bit of STATUS (interface description, Lost slots).
The change sits in ``eco/lost_slot.patch``, which make applies after the tone
plan's patch to a second copy of the sources. The sign-off command allows
twelve bench runs and the bench has twelve, so the lost slots join
``test=stalls``, which now has six PPDUs.

The case generator withholds chosen IFFT samples past their slots.
``hold.hex`` lists each withheld sample and the cycle from which the
testbench's IFFT offers it, and ``gap.hex`` lists the pacer slots that then
pass without a sample, each marked lost or not by the model. ``setup.hex``
gives the count of lost slots of each stream.

.. list-table::
   :header-rows: 1

   * - PPDU of ``test=stalls``
     - withheld samples
     - expected
   * - two streams, full PPDU
     - one sample of each stream held past one or two slots in the STF, an
       LTF and a data symbol, and the last sample that can be lost; the next
       set is armed before the first lost slot and started at once
     - no front-end sample in each lost slot; LOST reads 1 after the PPDU and
       stays 1 across the next start and a refused ARM write until the next
       taken ARM
   * - one of the old stall PPDUs
     - stream 1 a slot late, replays with empty skid buffers
     - nothing lost, LOST reads 0
   * - short PPDU, ``rst_n`` 12 cycles after a lost slot
     - one stream-1 sample
     - the event is in flight and still sets LOST, and ``presetn`` then
       clears it
   * - short PPDU behind a refusal's batch, then ``rst_n``
     - one stream-0 sample
     - the event is not yet sent and the reset drops it, LOST reads 0
   * - short PPDU behind a refusal's batch
     - three stream-1 slots in a data symbol
     - LOST reads 1 after the PPDU and at the end of the run

Every run reads STATUS after each PPDU and compares LOST with the model. A
read that may fall within 12 ``pclk`` cycles of the latest lost slot, ARM
write or ``presetn`` is not compared, because either value is allowed there.
``test=partial`` (one stream) reads LOST 0 after every PPDU, so stream 1's
slots set nothing.

The sign-off run of the metal configuration on metal-18 passed all twelve
runs on the doubly patched copy, with 571.4 front-end samples per 1000
cycles, 99.73% of lines and 99.36% of branches covered, and 30 of 30 and
19 of 20 mutants caught. The twelve runs took 30.5 s of RTL simulation in
a build of their own.

Pilot values and reset events of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same patch carries the pilot values of 26-, 52- and 106-tone RUs
(specification, Pilot tones of data symbols), the start count's handling
of a ``presetn`` reset (interface description, ``pclk`` reset alone) and
the clocked reset of the enables (specification, Clocked reset of the
enables). The testbench checks the first two at the ports without the
model's pilot values:

* In ``test=tone_plan`` and ``test=constellations`` the testbench forms
  every data pilot itself, from the pilot positions of the specification's
  table, its own polarity sequence and the pattern of the RU's pilot count,
  takes it through its own copy of the pre-correction, and compares it
  bit-exactly with ``ifft_tone_data``. It also counts the pilots of each
  data symbol. ``test=tone_plan`` ends with three more PPDUs with timing
  offset 0: a 52-tone RU (size code 1, index 2, one stream, six data
  symbols, W = 9949), whose data symbol 1 carries (-8192, 0) at pilot 3
  (k = -1856) before pre-correction, a two-stream 26-tone RU with three
  data symbols and a two-stream 106-tone RU with four.
* ``test=reset_apb`` adds three steps with a ``presetn`` pulse that falls
  1 ns after a ``pclk`` edge and lasts four ``pclk`` cycles, each position
  in a repetition of its own with no set armed and STATUS read sixteen
  ``pclk`` cycles after the release. In 31 repetitions a start is refused
  at a ``clk`` edge 26.6 ns to 0.3 ns before the fall: REFUSED must read 0
  where the batch was taken before the reset or seen at its first edge, and
  1 where the ``pclk`` side first sees it later; positions within 2 ns of
  that boundary are not compared. In thirteen more a start is refused 1.1
  to 11.8 ns after the fall, and REFUSED must read 1. Then a one-stream PPDU
  whose one lost slot falls 8.6 to 9.0 ns after the fall must leave LOST at
  1, read 14 ``pclk`` cycles after ``ppdu_busy`` falls.

On release 1.3's RTL before these changes, the new checks fail with their
own messages (``pilot 3 of data symbol 1, stream 0, PPDU 0 (RU 1/2, k =
-1856) leaves as 20000000; (-8192, 0) should leave as e0000000``, REFUSED
0 for starts 1.1 to 8.9 ns after the fall, and LOST 0), and on the mended
RTL every run passes. The steps before the fall catch a mutant that keeps
``prst_last`` at 1, which adds the batch seen at the first reset edge
instead of dropping it (REFUSED 1 for starts 22.2 to 15.0 ns before the
fall).

The clocked reset cannot be shown in RTL simulation. ``make reset-enables``
elaborates the RTL in the functional mode with Yosys, finds every clock gate
over registers without reset, and proves with a SAT query on each gate's
enable whether the internal reset can close it. A gate that the reset can
close fails the check unless it is listed with its reason: the nine shadow
and three staging gates of the APB slave, whose only other capture point
is cleared by the reset at its next edge, or which have none. The check
fails on release 1.3's RTL before the change (``u_ctrl.u_cg_active``,
``u_ctrl.u_cg_table`` and ``u_ctrl.u_cg_batch``) and, in ``make
reset-enables-fail``, on a copy whose batch launch takes the plain reset
again.

The two reset copies run below clock gates (specification, Clocked reset
of the enables), and each must equal a copy on the free-running clock.
``make tx-gate`` with ``RESET_COPIES=1``, which the metal checks run on the
release 1.3 copy, binds ``tests/gating/reset_copy_monitor.sv`` into
``tbtx_ctrl`` and ``tbtx_apb``. In every testbench run it keeps such a copy
of ``rst`` and of ``prst``, compares ``rst_q`` and ``prst_last`` with them
half a cycle after every edge from the first edge of the reset, and the
check fails unless both were compared and never differed. In the twelve
runs it compared ``rst_q`` on 87,268 to 940,225 edges and ``prst_last`` on
11,956 to 89,211, with no mismatch. Two faults of
``tests/faults/`` show it failing: ``reset_copy_batch_gate.patch`` clocks
``rst_q`` below the batch gate, whose enable lacks the reset, and
``reset_copy_written_gate.patch`` leaves ``prst_last`` out of the written
flags' gate. With the first all twelve runs fail on the monitor alone
(``u_ctrl.rst_q reads 0, its free-running copy 1``), while the testbench
itself passes in every run: the bench does not see ``rst_q`` stay low,
which is a known weakness of its reset tests. With the second all twelve runs
show mismatches (``u_apb.prst_last reads 1, its free-running copy 0``), and
``test=reset_apb`` fails in the testbench as well.

These limits of the lost-slot tests are known:

* An ARM write taken in the same ``pclk`` cycle as a batch with the event
  cannot be placed from the ports, so the rule that the event wins is not
  exercised.
* The PPDU's last slot cannot be lost, because the last front-end samples
  are replayed guard samples. The last sample that can be lost is withheld
  instead, at least G slots before the end, so the 12-cycle bound is not
  read at its tightest point.
* The ``reset_clk`` and ``reset_apb`` runs compare LOST only on the STATUS
  reads that they already make.

Results and RTL freeze
----------------------

The RTL is frozen at commit 526cbac. Later RTL changes need a reason from a
report, a review or a failing test. On that commit the sign-off command
gave these results (``--only lock,design,bench,coverage,mutants``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - all eleven runs pass; first-sample latency 11 cycles in every PPDU;
       571.4 front-end samples per 1000 cycles in the workload
   * - coverage
     - 98.9% of lines and 97.5% of branches
   * - mutants
     - 29 of 30 over all modules and 20 of 20 in control logic
   * - run time
     - 49 s for the eleven runs together, over the 40 s that the sign-off
       command aims at (a note, not a failure)

Coverage and mutants are part of CI from this commit on.

.. list-table:: RTL changes after the freeze
   :header-rows: 1

   * - commit
     - change
     - reason
   * - 2c3c691
     - the pre-corrector's stage and FIFO entry gates take the root clock
       instead of the unit gate's output
     - the first clock tree showed 348 ps of setup skew on gate enables and
       about 540 ps of insertion, from the delay buffers that padded every
       other branch to the depth of the nested gates

A second change adds the transmit clock gate (specification section
Power): ``u_cg_tx`` and its enable register ``tx_clock_on`` in
``tbtx_ctrl``. Its reason is the idle power breakdown of route-5 in the
closure pass record, where half of the idle standard-cell power was the
free-running top of the clock tree that feeds the unit gates. In route-8
the enable register and its drain counter ran on the free-running clock,
and the share of gated flops fell from 99.39% to 99.33%, so they got a
gate of their own, ``u_cg_drain``. The change was reviewed (design review,
third review), and on the RTL with both gates the sign-off command
gave, with the testbench and its vectors unchanged (``--only
lock,design,bench``, then ``--only coverage,mutants`` and ``--only
faults``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - all eleven runs pass; first-sample latency 11 cycles in every PPDU;
       571.4 front-end samples per 1000 cycles in the workload
   * - coverage
     - 98.9% of lines and 97.5% of branches, every new line and branch
       covered
   * - mutants
     - 29 of 30 over all modules and 19 of 20 in control logic (survivors
       below); one mutant of the draw falls on the new drain counter
   * - faults (``--only faults``)
     - the faults of the transmit gate's enables below, each failing
       ``make tx-gate``

The bench passes unchanged on 2c3c691, and CI runs coverage and mutants on
every landing.

Known weaknesses
~~~~~~~~~~~~~~~~

* In the draw on the freeze commit one mutant survived: the clock of one
  tone FIFO entry's gate inverted.
  The entry then captures the same registered value half a cycle early,
  which no port can show, because the credit counters never let a tone
  into a full FIFO.
* With the transmit gate in the RTL the draw of control mutants moved, and
  two mutants survived it in release 1.1: the reset term of a tone FIFO
  entry's gate enable stuck at 0, and bit 2 of ``tx_drain`` read inverted.
  The first is proved to change no port of the pre-corrector, and the
  second is caught by the resets after the drain (Surviving mutants below).
  The sign-off command still counts the first as a survivor, because its
  own proof of the whole block does not finish.
* No run places a ``clk`` reset inside a transfer of refusal counts to
  ``pclk`` (design review case 19).
* The eleven runs of release 1.0 took 37.6 s on an idle machine and 40.6 s
  in a sign-off run beside two flow runs, against the 40 s that the sign-off
  command aims at. About 90% of the time is Verilator evaluating the
  design's many gated clocks, and the PPDUs are paced by the front end. The
  twelve runs of release 1.2 took 22.9 s in the ECO configuration's
  sign-off of the sources.
* Release 1.1's layout of RUs below 242 tones, and its 996-tone and inner
  242-tone pilots, differ from the EHT tone plan (Tone plan of release 1.2
  below). The tone plan's values are typed in from the standard's tables in
  one transcription, which the model check, the unit bench and the
  testbench's own copy all share, so an error in that transcription would
  pass all three.
* Idle power is 17.57% of full-load standard-cell power on route-6,
  within half a point of its limit of 18%. Half of it is the free-running
  top of the clock tree, with the tree builder's delay chains, and a third
  is leakage (runs/closure-pass.rst).
* Power and IR drop rest on the SRAMs' Liberty power and the stated
  1.2 mW a macro, so they are estimates.
* The scan-shift simulation is two-state and has no delays.

Surviving mutants
-----------------

The sign-off command's mutants check on release 1.1 met both bars with two
survivors. Each was simulated with the mutated design that the check builds,
beside the unmutated RTL, with every port compared in every cycle and the
SRAM models holding their output while not enabled.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - answer
   * - 12 (all)
     - ``tbtx_ctrl.v``: bit 2 of ``tx_drain`` read inverted
     - test: the resets after the drain (Runs above)
   * - 102 (control)
     - ``tbtx_fifo_tone.v``: ``rst`` stuck at 0 in the gate enable of entry 1
       of stream 1's tone FIFO
     - proof at the ports of the pre-corrector (``make formal``)

Drain counter
~~~~~~~~~~~~~

With bit 2 read inverted the drain counter steps through 12, 15, 10, 13, 8,
3, 6, 1, 4, 7, 2, 5 and 0, so the transmit clock runs for twelve cycles
after the last work instead of eight. The pipelines behind it are empty by
then, and in the eleven runs no port differed in any cycle. A ``clk`` reset
whose first edge falls in the four extra cycles does show it: the transmit
units see that edge, and ``ifft_tone_last`` and ``fe_data`` change one edge
earlier than with the clock stopped. In the comparison this happened for
``rst_n`` falling 9 to 12 cycles after ``ppdu_busy`` fell, and for no other
offset from 0 to 15.

The interface description now gives that edge for every output of the
transmit units, and the resets after the drain check it. With the check the
sign-off command catches mutant 12 in ``test=reset_clk`` (``ifft_tone_last
changed from 11 to 00 at the first edge of a reset 9 cycles after ppdu_busy
fell, with the transmit clock stopped``), and ``test=stalls`` fails on it as
well. ``signoff run --only design,bench,mutants`` then gave 30 of 30 in the
draw over all modules and 19 of 20 in control logic, with 102 the survivor,
and the eleven runs took 17.3 s of simulation against 19.1 s before. The transmit gate fault without a drain
(``tests/faults/tx_gate_no_drain.patch``) fails ``test=constellations`` and
``test=training`` on the running side, where ``ifft_tone_last`` still reads
``11`` after the first edge.

Tone FIFO entry
~~~~~~~~~~~~~~~

An entry of a tone FIFO has no reset. Its gate is held open in reset only
so that it loads ``write_data`` like every gated register, and the link
registers take the FIFO's head only when the FIFO is filled. After a reset both pointers are 0, and entry 1 is read only after
the second write, which loads it, so an entry that missed the reset's loads
is never read. No simulation showed a port difference.

``make formal`` proves this at the ports of the pre-corrector
(``tbtx_precorr``). The files are in ``tests/formal/``.

* Two copies of the pre-corrector are flattened by Yosys from the RTL
  (``FORMAL_RTL`` names another folder). In the second copy the OR gate of
  that enable gets ``1'b0`` in place of ``rst``, which is the mutant's
  change, and the script first asserts that exactly this gate has ``rst`` on
  that input.
* ``clock_enables.py`` takes every ``ICGx1_ASAP7_75t_R`` out and clocks the
  flip-flops behind it by the gate's own clock, enabled by ``ENA | SE`` of
  every gate on the path. This is the latch's behaviour at each rising edge
  for inputs that change once a cycle, which holds for every input of the
  unit, and it leaves one clock. The script stops if a gated clock drives
  anything but a flip-flop's clock or another gate.
* ``precorr_miter.sv`` drives both copies from the same inputs and asserts
  that ``ifft_tone_valid``, ``ifft_tone_last``, ``ifft_tone_data`` and
  ``tone_pop`` are equal in every cycle, valid or not.
* Every input is free in every cycle, ``rst`` and ``scan_en`` included, which
  covers every sequence that the rest of the block can give the unit. Both
  copies start with every register at 0, and a reset can come at any cycle.
* SymbiYosys runs ABC: signal correspondence over two frames merges the
  registers that the copies share, and PDR proves the rest.

The outputs of the pre-corrector go to the tone link ports and to the tone
mapper alone, so equal outputs of the unit leave every port of the block
unchanged.

``make formal-fail`` runs the same proof on a copy with the write term of
that enable stuck at 0, so entry 1 is never written, and passes only if the
proof fails.

.. list-table::
   :header-rows: 1

   * - command
     - result
     - time
   * - ``make formal``
     - ``Property proved.  Time =    15.63 sec``, ``DONE (PASS, rc=0)``
     - 41 s
   * - ``make formal-fail``
     - ``failed assertion precorr_miter._witness_.check_assert_precorr_miter_sv_83_188
       ... step 29``, ``DONE (FAIL, rc=0)``
     - 30 s
   * - ``make formal`` with the stuck write term in place of the mutant
     - ``DONE (FAIL, rc=2)``, target fails
     - 30 s

The proof has limits. It covers the unit, not the whole block, and only
``LANES`` = 1, which the block uses. The start from zeros is the one that
the sign-off command's own proofs take, and it reaches any contents of the
data registers through the free inputs. Inputs that change within a cycle
are not modelled. The same proof with the gates' latches simulated on both
clock edges (``multiclock``) did not finish in 15 minutes, and PDR alone did
not finish on the gated model either.

Project checks
--------------

The targets that the sign-off command does not measure are held by the
project's own scripts in ``scripts/``: the four-state run
(``fourstate.sh``), clock-gated flops (``gated_flops.tcl``), the Vt mix
(``vt_mix.tcl``), the power ratios (``power_ratio.py``), the floorplan
check (``check_floorplan.tcl``), the clock at the port registers
(``clock_report.tcl``), the scan shift and the hand-off views
(``check_views.sh``). Their limits are the specification's.

The views check (``make check-views VIEWS=...``, also the last step of
``make views``) reads every view once. The LEF abstract and the GDS must
show the die of 121.392 x 157.41 um and the netlist's ports, each with the
same shape in both and on the edge, span and layer of the pin table in the
floorplan description. The supply pins must be on M9, and every metal that
the GDS draws on must be blocked in the abstract. The netlist and the SPEF
are loaded together, and every driver with a load must be annotated (a
driver without a load has no wire to extract). Both mode constraints must
read without a warning. At each corner, in a session of its own, the Liberty
view and its min view must load in OpenSTA without a warning, as
``read_liberty -max`` and ``read_liberty -min``, with every port of the
netlist and with the arcs that the flat timing of the netlist and SPEF calls
for under the functional constraints, read without ``set_driving_cell`` as
the views are written: setup and hold against the capture clock for an
input, clock-to-output for an output, and none for a port that the
functional mode holds constant or leaves unused. The view is then timed as a
cell under the same constraints, and its figures are compared with the flat
timing. These are the setup and hold time of each input and the latest and
earliest arrival at each output, all counted from the clock edge at the
clock port. They must agree within 5 ps, which covers the view lumping the
wire from an output buffer to its pin into the pin's capacitance. The resets
are bounded by ``set_max_delay`` alone, so their arcs are checked but not
their figures.

``write_timing_model`` leaves ``set_timing_derate`` out of its setup and
hold times (the SS view written with the derates removed is the same byte
for byte), and it writes one clock-to-output table per arc, from the latest
path. Its setup and hold times therefore miss the 5% on-chip variation, and
its earliest output arrival is the latest one. ``flow/views.tcl`` corrects
the model in a second session of each corner. The first session takes the
flat figures of every port as the check does, before ``write_timing_model``,
since figures taken after it were up to 16 ps off at SS. The second times
the model as a cell under the same constraints, with and without the
derates, and shifts every setup and hold table and every clock-to-output
table by the difference to the flat figure. For a clock-to-output table the
difference is divided by the derate that the constraints put on the model's
arc. The plain view takes the latest arrivals and the ``_min`` view the
earliest.

The fit and the check take the flat figures with the same definitions,
in code that the two scripts repeat, so the close agreement is partly by
construction. What the check adds is that OpenROAD on the database and
OpenSTA on the netlist and SPEF give the same flat figures, that the plain
and ``_min`` files are read as an integrator reads them, and everything
about pins, layers, arcs and parasitics. An error in the figures'
definition would be shared by both and not found.

On the views of route-5 (``VIEW_VARIANT=route5_eco``) every check passes at
every corner, and every figure agrees with the flat timing within 0.1 ps.
On route-7's views, built by its ``make signoff``, every check passed at
every corner as well.
The largest table shifts were:

.. list-table::
   :header-rows: 1

   * - figure
     - largest shift at SS, TT and FF
   * - input setup time
     - +34.5, +24.9 and +19.8 ps at ``ifft_tone_ready[0]``
   * - input hold time
     - +26.7, +19.3 and +15.1 ps at ``rx_in_data[73]``
   * - output latest arrival
     - -14.6, -9.5 and -6.6 ps at ``enc_ready[1]``
   * - output earliest arrival
     - -174.4, -124.0 and -91.2 ps at ``ppdu_busy``

Without them the view is optimistic for the level above, at a setup or
hold check on the block's inputs and at a hold check on a receiver of its
outputs. On route-5 the 661 drivers left without parasitics had no load: 651 clock
tree load cells, 8 tie cells and ``apb_paddr[1:0]``. The ECO stage has
removed the 8 tie cells since. The Liberty views
write ``VDD`` and ``VSS`` as plain inputs without arcs. With three threads,
building the views took 343 s and the check 163 s.

Transmit gate
~~~~~~~~~~~~~

The testbench sees only the ports, and a transmit gate that opens late,
closes early or never closes changes none of them in the eleven runs, so
``make tx-gate`` (``scripts/tx_gate.sh``) runs every testbench run again
with a monitor bound into the RTL (``tests/gating/``). The monitor compares
the gate's enable in every ``clk`` cycle from the first reset on with the
rule of the specification's Power section, computed from the reset, the
taken start, ``busy`` and the table handshake in ``tbtx_ctrl``. It also
checks, at every clock gate and SRAM below ``u_cg_tx``, that no enable is
asserted at an edge that the closed gate holds back, apart from the first
edge of a reset. Every run must also print ``BENCH PASS`` and close the gate
at least once. A directed Icarus run (``tx_gate_scan_tb.v``) holds the block
idle after a reset and checks that ``gclk_tx`` stops, follows ``clk`` in
every cycle while ``scan_en`` is high and stops again after it falls.

Twelve faults of the new enables (``tests/faults/tx_gate_*.patch``) are
planted by the sign-off command's faults check, each of which
``make tx-gate`` must fail. They leave out, in turn, the reset, the taken
start, ``busy``, the table request, its acknowledge, the drain and the test
enable, or hold the gate open. Two leave a term out of the drain counter's
own gate, and one reads a bit of the counter inverted, the change of the
surviving mutant below. The testbench alone passes with every one
of them, since the block's outputs do not change. Without the drain or the
acknowledge term, no gate or SRAM below is enabled at a held edge in any
run, so for these two faults the comparison with the rule is the only
sign. The drain is therefore a margin that the runs never use.

Checks on bad inputs
~~~~~~~~~~~~~~~~~~~~

``make checks-fail`` runs each of these checks except the scan shift on an
input with one known fault. It passes only if every check exits non-zero
with the failure line that names the fault. A check that passes, or a bad
input that cannot be made, fails the target. The scripts in
``tests/checks/`` make the bad inputs in ``build/checks/bad/``, and the
databases among them are edited copies of those of the flow variant that
``VARIANT`` names. On the databases of run route-3 (flow variant ``main2``)
the target took 92 s, and every check failed as expected. The window case
of the power ratios was added afterwards and run on its own:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - reported
   * - four-state run
     - the RTL with the reset assignment of ``fe_first`` removed
     - ``UNKNOWN fe_first = ...xx at 57.980 ns`` and ``FOURSTATE FAIL``
   * - clock-gated flops
     - routed database with the 14 clock gates of the CFO rotator bypassed
     - ``FAIL: 85.4% of own flops behind a clock gate, at least 90%
       required``
   * - Vt mix
     - routed database with 11,016 RVT cells swapped to SLVT
     - ``FAIL: SLVT is 33.0% of cells, at most 32% allowed``
   * - power ratios
     - three power reports with idle at 20.0% of full load
     - ``idle power is 20.00% of full load, over 18.0%``
   * - power ratios
     - three power reports within both limits, the partial-load one without
       its leakage figure
     - ``power ratio failed: .../partial/report.json lacks
       leakage_power_mw``
   * - power ratios
     - three power reports within both limits, the idle one over half the
       window of the others
     - ``the three runs do not cover the same window: workload 63397.6 ns,
       idle 31698.8 ns, partial 63397.6 ns``
   * - floorplan check
     - placed database with ``fe_valid[0]`` moved from the south edge to
       the north edge
     - ``FAIL pins: 599 ports on their edges, 1 misplaced {fe_valid[0]
       (south, M5 at 61.92 157.326)}``, and the same pin away from its
       position in the pin list
   * - floorplan check
     - placed database with ``fe_valid[0]`` moved 1.44 um east along the
       south edge, on its layer
     - ``FAIL pins: 598 ports at release 1.0's positions, 1 away from them
       {fe_valid[0] (M5 at 63.372 0.042, list: M5 at 61.932 0.042)}``, the
       only failure
   * - clock at the port registers
     - routed database with two ``HB4xp67`` cells in front of the clock pin
       of the ``fe_valid[0]`` register, read with the route-3 parasitics
     - ``FAIL clk SS: skew 151.5 ps from the mean at
       u_rotator.fe_valid[0]$_SDFF_PP0_ (limit 44.6)``, the only failure

With the transmit gate the target gained a case: the training table's
SRAM clocked from the ``clk`` port instead of ``gclk_tx``, on which the
floorplan check reports ``FAIL macros: u_train.u_table.u_ram clock from
port clk (u_cg_tx.u_icg required)``. The clock-gated flop case now fails
because the rotator's flops are gated by the transmit gate alone, which
the check counts as ungated. On route-9's databases (``VARIANT=base``)
every one of the nine cases failed as expected, with the lines above
(162.1 ps of skew in the clock report case). The pin list of release 1.0
added the shifted pin, and the moved pin now fails two items. On route-11's
databases every one of the ten cases failed as expected (141.3 ps of skew
in the clock report case).

For reference, each check was also run once by hand on its input without
the fault, and each passed. The unchanged route-3 databases gave 99.4% of
flops behind a clock gate, 9.3% SLVT, every floorplan item, and 35.9 ps of
skew at SS with extracted parasitics. The unchanged RTL passed the
four-state run, and the second set of power reports passed with its
leakage figure put back. A run of the target with the source databases
missing ended with ``3 of 7 checks failed as expected`` and failed, as it
must. The power ratio script was given the window comparison after this
review of its checks, since the specification asks for the three figures
over the same window.

The target covers only the SS corner of the clock report and only the RTL
mode of the four-state run. Note that the bad RTL runs in the work folder
of the four-state run (``build/checks/fourstate/rtl``), so the RTL result
there must be regenerated after the target.

``make check-views-fail VIEWS=...`` does the same for the views check, on
two copies of the views in ``build/checks/bad/`` that link every file but
the broken one (``tests/views/break_views.py``). Only the SS corner is
timed on them. The target passes only on the lines that name each fault.
On the views of route-5 both copies failed as expected, in 309 s together.
The copy without the setup arc also fails the Liberty line, because the SS
min view still has the arc (``Warning 1111: ... timing group setup not
found in cell auklet_tbtx_ss/auklet_tbtx``).

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - reported
   * - hand-off views
     - LEF abstract with ``fe_valid[0]`` moved from the south edge to the
       north edge
     - ``FAIL pins: 598 of 599 ports on their edge, span and layer, 1
       misplaced {fe_valid[0] (south 61.7 to 101.4 on M5, found M5 at
       61.92 157.326 61.944 157.41)}`` and ``FAIL pins: LEF and GDS
       differ on 1 of 601 pins {fe_valid[0] ...}``
   * - hand-off views
     - SS Liberty view without the setup arc of ``enc_valid[0]``
     - ``FAIL SS arcs: 279 of 280 inputs with setup and hold ... 1 wrong
       {enc_valid[0] setup {}, flat {clk}}`` and ``FAIL SS input setup:
       ... no figure in the view for {enc_valid[0]}``

Scan shift
~~~~~~~~~~

``make scan-shift NETLIST=...`` simulates the stitched netlist in
Verilator, with cell models that Yosys writes from the kit's typical
Liberty and a latch model of the integrated clock gate. Every flop starts
from a random value. The testbench holds ``scan_en`` and ``scan_mode``
high, flushes every chain, then shifts a walking one and pseudo-random bits
into all eight chains at once. It finds each chain's length and polarity
from ``scan_out``, checks every bit that comes out, and checks that the
chains hold every scan flop of the netlist. The simulation is two-state and
has no delays, so hold races and unknown values are left to timing
sign-off and the four-state run.

``make scan-shift-broken NETLIST=...`` reconnects the scan input of one
flop in a copy of the netlist to the output of a flop far along another
chain, and passes only if the check fails on that copy. On the routed
netlist of run route-3 the check passed (seven chains of 1,081 flops and
one of 313, all inverting, no bit wrong; 95 s to build and 2 s to shift),
and on the broken copy it failed (chain 6 read as 582 flops with 3,752 of
15,274 bits wrong, 7,381 flops in all against 7,880). On the final netlist
of run route-5 the check passed the same way, and the broken copy of the
route-4 netlist failed the same way.
