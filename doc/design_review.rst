Design review
=============

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it, and again after the first specification.
Each row gives the failing case they showed, its severity, the fix that the
specification now carries, and the test or run that covers it. Test names
are runs of the testbench (``test=NAME``); the model's own checks are
``model/check_model.py``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With a fixed 4096-sample transform, a 2x LTF symbol took 9,216 cycles
       against 8,960 on air, and eight LTFs put the data field 1,280 cycles
       late.
     - high
     - The transform size follows the field (512, 2048 or 4096), each block
       carries exactly L tones and returns L samples, and nothing is dropped.
     - ``ltf_stall``: two streams, 2x LTF, GI 1.6 us, eight LTFs, an IFFT
       serving one stream's block at a time, front-end count never behind
       2/7 sample a cycle
   * - 2
     - With N_LTF = 2, pilot tones of stream 1 need the first row of P, and
       P6 rows need 60 degree turns that no sign can give.
     - high
     - The training generator gives a P entry per tone as a phase in sixths
       of a turn, the stream's row on data tones and row 0 on pilots, added
       to the ramp ahead of the CORDIC.
     - ``training``: N_LTF 2 and 6 at starting indices 0, 1, 2 and 4, every
       LTF tone compared with the model; ``check_model.py`` checks that the
       P matrices are unitary
   * - 3
     - One shared tagged FIFO deadlocks the tone link when the IFFT takes
       stream 0's whole block first.
     - medium
     - One output FIFO and credit counter per stream; the shared lane serves
       a stream with both a credit and a tone ready.
     - ``stalls``: IFFT block orders 0 then 1, 1 then 0 and alternating,
       each finishing a two-stream PPDU under a watchdog
   * - 4
     - The ramp lacked the per-stream cyclic shift, so both streams left
       with the same shift.
     - high
     - Each stream's ramp adds T_CS of its space-time stream index.
     - ``training``: two-stream 4x LTF at starting indices 0 and 2 (shifts of
       0, -128, -64 and -192 samples), compared with the model
   * - 5
     - A 484-tone RU's LDPC tone mapping needs a store that the block lacks.
     - medium
     - The encoder link delivers bit groups in tone order, after segment
       parsing and LDPC tone mapping.
     - ``partial`` and ``workload`` stimulus in tone order;
       ``check_model.py`` checks tone counts and positions of every RU,
       484 and 996 tones included
   * - 6
     - A synchronous reset cannot reach flops behind a closed clock gate, so
       stale valids survive a reset.
     - high
     - Every clock gate is held open while its domain's reset is asserted
       (the shadow and staging banks excepted, see second review case 4).
     - gate-level runs from random starts (sign-off ``gatesim``), the
       four-state Icarus run, ``reset_clk`` at eight phases within a cycle
       followed by a bit-exact PPDU
   * - 7
     - A registered ready accepts one more transfer after its reset asserts.
     - high
     - Each ready output passes an AND gate with its domain's asynchronously
       asserted internal reset.
     - ``reset_ready``: each reset at 10% and 90% of a cycle with valid and
       ready high on every link
   * - 8
     - A ``clk`` reset drops receive beats, and a start in the release cycles
       is neither taken nor refused.
     - high
     - The receive pipe has no reset, and ``ppdu_busy`` is high during reset
       and until a start can be taken.
     - ``reset_clk``: receive bus at full rate checked through the reset,
       starts at the first three edges after release
   * - 9
     - A ``presetn`` reset while armed lets a start copy values that the MAC
       never wrote.
     - high
     - The shadow data registers have no reset, and arming needs every field
       written since reset.
     - ``reset_apb``: armed set, ``ppdu_start`` at ``clk`` edges 0 to 5 after
       the reset acts, each start committing the unchanged set or refused
   * - 10
     - A table load while the ``clk`` domain is in reset or busy hangs APB.
     - medium
     - A synchronized level opens the tables, and a table access while it is
       low or a load is pending ends at once with ``apb_pslverr``.
     - ``reset_clk`` and ``apb``: table loads during a ``rst_n`` reset and
       during a PPDU
   * - 11
     - Idle and partial-load power missed at SS 100 C.
     - high
     - Power is judged at SS 100 C over the same window in each run, after
       the tables are loaded, with the SLVT share held low.
     - the power script on the routed netlist for ``workload``, ``idle`` and
       ``partial``
   * - 12
     - Two CORDIC iterations on 20-bit words do not fit a 700 ps stage.
     - medium
     - One CORDIC iteration per stage, every stage budget derived with scan
       flops.
     - placed timing at SS with scan flops and derates, worst path of each
       pipeline group in runs/

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - Nothing holds the front-end output to 320 Msps. With samples sent as
       fast as the IFFT and the replays supply them, a data symbol leaves
       1,865 samples per stream early, and the excess grows with every
       symbol.
     - high
     - The sequencer paces each stream at exactly 3.5 cycles a sample with a
       seven-cycle frame that starts at the PPDU's first stream-0 sample,
       so the first-sample latency stays fixed.
     - front-end cadence assertion in every run; ``ltf_stall``
   * - 14
     - After a ``clk`` reset alone, the shared IFFT still holds the old
       PPDU's tones and samples, and the next PPDU is built from them.
     - high
     - ``ifft_flush`` and ``ifft_flush_ack`` were added to the IFFT link.
       After every reset, ``ppdu_busy`` stays high until the engine has
       dropped this block's pending tones and samples.
     - ``reset_clk``: the testbench IFFT holds samples at the reset, drops
       them only on the flush, and the next PPDU must be bit-exact
   * - 15
     - An armed set cannot be withdrawn, so a cancelled response blocks the
       next trigger, and a ``clk`` reset soon after a start leaves the used
       set armed.
     - medium
     - CTRL gains DISARM. LOCKED falls only once the ``clk`` side has
       released or committed the set, and COMMITTED tells which.
     - ``apb``: DISARM alone and against a start; ``reset_clk``: a reset
       right after a start, then DISARM
   * - 16
     - An APB reset clocks the shadow banks through their open gates while
       the ``clk`` side may still copy them.
     - high
     - The shadow and staging banks are gated by an accepted write alone and
       never open during ``presetn``.
     - ``reset_apb``: a start at each of the first cycles after ``presetn``
       acts copies the unchanged set
   * - 17
     - A table write accepted just after ``ppdu_start`` meets the running
       PPDU with no defined outcome.
     - medium
     - The ``clk`` side holds a request that arrives during a PPDU and writes
       it when the PPDU has ended.
     - ``apb``: TBL_GO at every ``pclk`` phase around ``ppdu_start``, the
       load never lost and the PPDU bit-exact

Third review: transmit clock gate
---------------------------------

The transmit gate (``u_cg_tx``, specification section Power) changed the
clock architecture after the RTL freeze, so the specification and the
interface description were reviewed again on the same terms. Cases 18 and 19
are faults of the older text that the review of the new gate found.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 18
     - A ``clk`` reset in mid-PPDU holds the data gates open, so
       ``fe_data``, ``ifft_tone_data`` and ``ifft_tone_last`` can change
       while their valids are low, against the rule that they hold. The
       same was claimed for ``rx_out_data``.
     - medium
     - The interface description states that these three outputs may change
       during a ``clk`` reset and at the first edges after its release, while
       the internal reset still holds their gates open.
       The receive pipe's data gates follow valid alone, so ``rx_out_data``
       holds (no fault there).
     - ``reset_clk``: valids low through the reset and the next PPDU
       bit-exact; no run checks the data outputs during a reset, where they
       are now free
   * - 19
     - A ``clk`` reset while a batch of refusals crosses to ``pclk`` would
       clear the request and reload ``cnt_data``.
     - low
     - No fault in the design: the request and ``cnt_data`` have no reset
       and their gate opens only for a new batch outside reset, as the
       interface description states.
     - no run places a reset inside a batch transfer (listed as a weakness
       in the verification plan)
   * - 20
     - The plan did not say at which edge the start term opens the gate. Read
       as following ``go`` one cycle later, the units never see ``go`` and
       the PPDU hangs.
     - medium
     - ``tx_clock_on`` is set at the edge that raises ``go``, from the same
       condition that takes the start. A refused start does not open it.
     - every run: first-sample latency of 11 cycles asserted in every PPDU;
       ``tx-gate`` check (a unit gate enabled while the transmit gate is
       closed fails it)
   * - 21
     - With the reset ORed into its enable, the gate near the root sees an
       enable that changes at any phase and arrives late through the reset
       tree, so a short clock edge can reach every transmit register.
     - low
     - The gate's enable is ``tx_clock_on`` alone. It is set by the reset and
       opens the gate from the reset's second edge.
     - four-state run, ``reset_clk`` (reset at eight phases within a cycle),
       the sign-off timing of the gate's enable
   * - 22
     - The clock-gated share counts every transmit flop as gated through
       ``u_cg_tx``, so stage gates tied on would still pass 90%.
     - low
     - The gated-flop check counts a flop that the transmit gate alone gates
       as ungated, and reports the share with it counted as well.
     - ``make checks-fail``: the rotator's gates bypassed below the
       transmit gate must fail the check
   * - 23
     - The plan hung the SRAM clock pins on the register tree without
       saying that it lies below the transmit gate, and counted three
       outputs with logic after their flop where it lists four.
     - low
     - Both passages corrected. Each SRAM clock pin joins a leaf of its own
       clock net, which in the netlist is the transmit gate's output.
     - sign-off ``power`` idle run (an SRAM on the free-running tree would
       show as clock power in idle); the clock-tree stage log lists each
       SRAM's leaf
   * - 24
     - With the transmit clock stopped, after power-up or between PPDUs, a
       ``clk`` reset reaches the transmit units one edge later, so
       ``ifft_tone_valid``, ``fe_valid`` and ``fe_first`` are cleared at
       the second edge and not the first, as the interface description
       said.
     - low
     - The interface description (Resets) gives both cases. Between PPDUs
       these outputs are already low.
     - four-state run: no control output unknown after the reset, on the
       RTL and the netlist

Fourth review: the tone plan ECO
--------------------------------

The plan for the functional ECO to the EHT tone plan was read for faults
before it was filed. The tone and pilot tables were worked through
for all four 242-tone RUs of a subblock: each RU gets its stated number of
pilots, no two RUs of a size overlap, and the data tone counts are
unchanged. Case 30 is the finding of the tone plan check on release 1.1's
model, from which the ECO starts.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 25
     - An except list of the frozen check that names the added cells misses
       what fails. A functional ECO removes the old cones' cells and
       registers, which the placement item counts, and adds registers, which
       the clock tree item counts. Cells that are only added never fail
       placement.
     - high
     - The except list names the removed cells and registers and the added
       registers, and is generated from the ECO's own change list
       (``eco/frozen_except.py``). The 14 removed registers whose names
       hold the build folder are matched by the part before it.
     - ``frozen`` of the ECO configuration (tone-3 and the release run),
       ``make eco-except-check``, and ``make eco-checks-fail`` with a change
       list that misses one removed cell
   * - 26
     - An ECO configuration of another name that included the block's
       limits had no locked limits of its own name, and including both
       files repeats their keys.
     - medium
     - signoff/auklet_tbtx_eco.toml includes only the locked
       auklet_tbtx_eco.limits.toml, whose limits equal the block's.
     - ``signoff run --only lock`` passes on both configurations. A copy of
       the ECO configuration without the include, under the same name,
       failed: ``1 locked limits files of this name are not included``
   * - 27
     - A fallback to a full implementation of the patched RTL could never
       pass ``frozen``, since placing it again moves every start cell.
     - high
     - No fallback. A target missed after three attempts stays pending, and
       the release goes on from the best ECO database, not signed off.
     - the release run, whose ``frozen`` passes
   * - 28
     - The ECO would be judged by a repair that misreads hold. Release
       1.1's ECO stage read +5.0 ps of hold on an SRAM input where
       sign-off read -0.09 ps, and the registers named after the build
       folder lie in the cone that the ECO replaces.
     - medium
     - The ECO session reads the start database's own extraction and the
       constraints again (``flow/eco_timing.tcl``; cause in
       runs/eco-timing.rst), and a post-route check reads the ECO's own
       extraction one corner a session. The new registers have plain names.
     - ``tone-timing`` against sign-off on the same database (+11.00 and
       +10.79 ps against +11.004 and +10.794 ps on tone-3); the patched
       copy synthesized in two folders gave equal netlists and cone lists
   * - 29
     - The 996-tone pilots rest on one reading of the standard. A reading
       from memory gave the HE values (+-24, +-92, +-158, +-226 inner) for
       the EHT 996-tone RU, where a transcription of the standard's EHT
       pilot table gives +-18, +-86, +-152, +-220, a subset of the EHT
       242-tone pilot set.
     - medium
     - The specification takes the 996-tone row from the standard's table
       as transcribed, and says which values are read from the standard and
       which follow from the 40 MHz construction.
     - ``make tone-plan-check`` (the independent transcription in
       ``model/eht_tone_plan.txt``), ``make tone-plan-bench``, ``tone_plan``
   * - 30
     - Release 1.1's tone plan is not the standard's. Its model fails the
       check against the EHT tables in 263 of 271 RUs (3,888 tones): every
       26-, 52- and 106-tone RU, the inner 242-tone RUs and every larger RU
       in their pilots, so an access point could not decode a trigger-based
       PPDU on such an RU.
     - high
     - The EHT tone plan in the specification, the model and the RTL,
       brought into the routed layout by the ECO of release 1.2.
     - ``make tone-plan-check`` (fails on release 1.1's model), ``make
       tone-plan-bench`` (fails on release 1.1's modules), the ``tone_plan``
       run, and the ECO configuration's sign-off

Fifth review: spare cells and the lost-slot status
--------------------------------------------------

The plan for spare cells and the lost-slot status as a metal-only ECO was
read for faults before it was filed, against the project's own checks, the
sign-off command's help and the interface description. Its share figures
were recomputed: 60 groups of 14 cells lower the SLVT share by about 0.03
points and add little leakage. Cases 36 to 40 come from working the
lost-slot handshake, the pacer's last slots, the spare grid and the scan
chains through the plan cycle by cycle and site by site.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 31
     - Spare flops with tied clocks count as ungated, unscanned and
       unclocked. With 40 to 60 groups the gated share falls by 1 to 1.5
       points, scan shift and the floorplan check find flops missing from
       the chains, and ``constrained`` finds unclocked register pins.
     - high
     - Each spare flop is clocked from a nearby leaf below a gate that is
       closed in idle and stitched into a chain of that clock
       (Auklet-TBTX floorplan, Spare cells).
     - gated-flop, scan shift and floorplan checks and ``constrained`` on
       the spare database
   * - 32
     - Applying the new patch to the copy that release 1.2's ECO
       resynthesizes puts LOST into release 1.2's netlist, so its cone
       lists and generated ``except`` list change and release 1.2's
       ``frozen``, ``equiv`` and ``rtl`` fail.
     - high
     - The doubly patched sources go into a second copy with their own
       design description and synthesis folder.
     - release 1.2's configuration passing on its rebuilt database in the
       release run
   * - 33
     - A thirteenth testbench run fails the sign-off command's ``design``
       item, which allows twelve.
     - high
     - The withheld samples join ``stalls``.
     - ``design`` and ``bench`` of the metal configuration in CI
   * - 34
     - With LOST cleared by the next start, a start taken right after a
       PPDU with a lost slot clears it about 7 ``clk`` cycles after
       ``ppdu_busy`` falls, less than one ``pclk`` period, so the MAC
       cannot read it.
     - high
     - LOST is sticky on the ``pclk`` side, sent as an event with the start
       count's handshake, and cleared by a taken ARM write and by
       ``presetn``, as COMMITTED is.
     - ``stalls``: lost slots after the next set is armed, the next start
       taken at once, LOST 1 from 12 ``pclk`` cycles after ``ppdu_busy``
       falls until the next ARM write
   * - 35
     - Stream 1 has its slots whatever the stream count, and in a
       one-stream PPDU it never has a sample, so LOST as first written is
       set by every one-stream PPDU.
     - medium
     - Only slots of a stream that the PPDU uses, between its first and
       final sample, count.
     - ``partial`` reading LOST 0 after each PPDU
   * - 36
     - Case 34's start can be taken at once only if the next set was armed
       during the PPDU, and that ARM write clears LOST. With a slot lost in
       the first LTF and the next set armed during the data field, STATUS
       read after the PPDU gives LOST 0, although the PPDU lost a slot.
     - medium
     - None in the design, since LOST is cleared as COMMITTED is. The
       interface description (Lost slots) states that LOST covers the events
       since the last taken ARM write, and that STATUS is read at least 12
       ``pclk`` cycles after ``ppdu_busy`` falls and before the next ARM
       write. The run of case 34 arms the next set before its first lost
       slot.
     - ``stalls``: an ARM write taken during a PPDU between two lost slots,
       and one taken after the PPDU's only lost slot, LOST compared with the
       model after each PPDU
   * - 37
     - A lost last slot cannot be made. The PPDU's last sample is the final
       replayed guard sample of the stream that ends second, and a replay
       slot takes its sample from the buffers, so an IFFT that withholds
       the PPDU's last sample withholds nothing. The last slot that can be
       lost is the final forwarded sample of the last data symbol, followed
       by at least 256 replay slots (896 cycles).
     - low
     - The run withholds the final forwarded sample of the last data symbol
       of the stream that ends second, and reads STATUS exactly 12 ``pclk``
       cycles after ``ppdu_busy`` falls. The bound then holds with margin.
     - ``stalls``, LOST 1 at that read
   * - 38
     - A late first sample of stream 1 is not reported. With stream 1's
       first sample accepted three cycles after stream 0's, stream 1's
       first slot finds no sample before the stream has started, so LOST
       stays 0. Stream 1 leaves every sample one slot late, one sample
       period behind stream 0 for the whole PPDU.
     - low
     - None in this release. The interface description requires the
       first stream-1 sample by the cycle after the first stream-0 sample
       and states that a later one delays the stream without setting LOST.
     - ``stalls``: stream 1's first sample one slot late, stream 1 one slot
       late at the front end and LOST 0, compared with the model
   * - 39
     - Spare flops stitched into the chain of the band in which they lie
       unbalance the ``clk`` chains. The bands are cut by equal flop count
       and are about 22 um tall on average, against a grid pitch of 19.4
       um, so a band holds none, one or two rows of groups, up to 24 spare
       flops, and two chains end up about 12 flops apart against the
       floorplan check's 4. The metal ECO's ``pclk`` register then takes a
       spare flop out of a ``clk`` chain if no ``pclk`` spare flop lies near
       the APB slave, which shortens that chain by one more.
     - medium
     - The spare flops are shared among chains 0 to 6 by count, so the
       ``clk`` chains stay within 3 flops and one flop moved out by the ECO
       keeps them within 4.
     - floorplan check and scan shift on the spare and metal databases
   * - 40
     - On the 6 x 8 grid, the points of the east column's first and last
       rows, 109.3 um from the core's west edge and 9.7 and 145.5 um from
       its south edge, fall inside the exclusive receive fences (east of
       101.95 um, 2.7 to 10.8 and 144.45 to 152.55 um). Their groups move
       out, and the nearest clock leaves are the receive pipe's, whose
       valid flops are ungated and whose data gates open one cycle in
       seven in idle. A spare flop there is clocked in idle, and neither
       the gated-flop check (which counts the data gate as a gate) nor the
       idle figure (a few microwatts) shows it.
     - low
     - Spare flops never take the receive pipe's leaves, and the two groups
       sit just north of the south fence and just south of the north
       fence, within the 15 um rule.
     - the spare cell script's largest distance, and the gate of every
       spare flop listed in the spare run's record
   * - 41
     - Existing M1 and M2 wires run over the free sites that spare cells
       take, and the spare flops and XOR2 have M2 shapes: the router left
       368 shorts and spacing errors through 64 passes (spare-3).
     - high
     - Every existing net with an M1 or M2 wire over a spare cell, or
       within one M2 track of it, is routed again with the spare stage.
     - router violations after detailed routing and the sign-off ``drc``
       and ``routing`` checks on the spare database (spare-4)
   * - 42
     - The new logic must read existing signals, some driven by x1 cells on
       paths with little slack; a new load far from such a driver cost up
       to 46 ps of setup (metal-1).
     - high
     - Each signal is read through a tap of spare cells near its driver,
       least slack first, and the driver's loads with 200 ps or more of
       slack move behind the tap. The clk reset synchronizer still loses 16
       to 24 ps, and metal-8 misses the +10 ps target by 0.29 ps.
     - the metal ECO's timing check at SS (runs/metal-eco.rst)
   * - 43
     - A used spare flop takes its register's clock leaf, so its scan
       input, driven from its old neighbour's leaf, missed hold at FF by
       18.3 ps (metal-5).
     - high
     - Such a flop moves in its chain to follow a flop of its own leaf
       (never a synchronizer's first stage).
     - the metal ECO's timing check at FF, scan shift and the sign-off
       ``slack`` check in the ``shift`` mode on the metal database
   * - 44
     - A scan input moved behind a tap keeps scan shift working but leaves
       a chain link that the floorplan check does not trace (metal-7).
     - medium
     - Clock, scan input and scan enable pins never move behind a tap.
     - the floorplan check on the metal database
