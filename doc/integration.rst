Auklet-TBTX integration notes
=============================

``auklet_tbtx`` assembles the station's uplink trigger-based PPDU for the
shared IFFT engine and the front end, and carries the receive baseband's
128-bit sample bus through its outline. It is hardened as one flat block in
ASAP7 at 1.12 GHz and handed to the level above as the views below. What is
seen at its ports and registers is specified in the Auklet-TBTX interface
description, and its function in the Auklet-TBTX specification.

Figures measured on a layout come from run route-16 of the table of runs,
the release run of release 1.2, whose ``make signoff`` passed. Each stands
in one table, and the table names the run. Release 1.2 is release 1.1's
layout with the EHT tone plan brought in by a functional ECO
(Auklet-TBTX specification, Tone plan): the RU decoder's registers and
logic and the tone plan logic of both tone streams were replaced, 790
cells added and 710 removed, and every other cell, the clock tree, the
pins, the outline and the supply grid kept (the sign-off command's
``frozen`` check). The views are written from the ECO's database.

Views
-----

``make views`` writes the views into ``build/views`` from the final
database of the flow. For route-16 this is the database of the tone plan ECO,
which follows release 1.1's ECO and leakage stages. Release 1.1 named 14
registers of the tone mapper after the path of the build folder; their
successors in release 1.2 (``u_tone_map.u_ru.small_first`` and
``small_last``) have plain names, so the views no longer depend on the
folder of the build.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - contents
   * - layout
     - ``auklet_tbtx.gds``
     - the finished block, fill included
   * - abstract
     - ``auklet_tbtx.lef``
     - pins as below, M1 to M9 blocked over the whole outline
   * - netlist
     - ``auklet_tbtx.v``
     - flat gate-level netlist with the scan chains and the clock trees
   * - parasitics
     - ``auklet_tbtx.spef``
     - extracted with the platform's rules
   * - timing models
     - ``auklet_tbtx_ss.lib``, ``auklet_tbtx_tt.lib``,
       ``auklet_tbtx_ff.lib``
     - one corner each, ``func`` mode, propagated clocks
   * - timing models for min analysis
     - ``auklet_tbtx_ss_min.lib``, ``auklet_tbtx_tt_min.lib``,
       ``auklet_tbtx_ff_min.lib``
     - the same, with the earliest clock-to-output delays
   * - constraints
     - ``func.sdc``, ``shift.sdc``
     - the block's two modes

Each corner has two Liberty files, the plain one with the latest
clock-to-output delays and the ``_min`` one with the earliest, and they are
read into one corner as ``read_liberty -max auklet_tbtx_ss.lib`` and
``read_liberty -min auklet_tbtx_ss_min.lib``. Both carry the block's
internal on-chip variation, because their setup, hold and clock-to-output
figures are fitted to the flat, derated timing of the routed block under
``func.sdc``. The clock-to-output tables are divided by the 5% derates of
``func.sdc``, so the level above must put the same derates on the block's
instance.

The timing models hold the ``func`` mode only. The ``shift`` mode is timed
at the level above from the netlist, the SPEF and ``shift.sdc``. Both SDC
files take ``at_mean_arrival`` from the sign-off command's
``/opt/signoff/sdc.tcl``, so they must be read where that command is
installed.

Outline and pins
----------------

Inside the block, signals are routed on M2 to M7 and the supply mesh uses M8
and M9. Signal pins are on M4 on the west and east edges and on M5 on the
north and south edges. The supply pins are the M9 straps (Power grid).

.. list-table:: Outline, route-16
   :header-rows: 1

   * - item
     - value
   * - die
     - (0, 0) to (121.392, 157.41) um
   * - core
     - (1.08, 1.08) to (120.312, 156.33) um
   * - signal pin
     - 0.024 um wide and 0.084 um deep, on the die edge

The outline, the pin layers and sizes and the pin regions are the same as in
release 1.0 (route-7). Every signal pin is also at release 1.0's position,
because the flow places each pin from release 1.0's own pin placement
(Auklet-TBTX floorplan, Pins). In the abstract and the DEF of route-16 each
of the 599 signal pins has the layer and centre of that list, and the
sign-off command's ``frozen`` check found the pins and their order as in
release 1.1. A level above
that was routed to release 1.0's abstract therefore needs no new pin
routing.

In the table of pins a position is measured along the edge from the die's
south-west corner, in y on the west and east edges and in x on the north and
south edges. The regions are those of the floorplan (Auklet-TBTX floorplan,
Pins).

.. list-table:: Pins, route-16
   :header-rows: 1

   * - edge
     - layer
     - ports
     - region (um)
     - placed (um)
   * - west
     - M4
     - ``clk``
     - 101.9 to 157.4
     - 155.724
   * - west
     - M4
     - ``rst_n``, ``enc_*``
     - 101.9 to 157.4
     - 101.964 to 104.652
   * - west
     - M4
     - ``pclk``
     - 0 to 55.6
     - 31.116
   * - west
     - M4
     - ``presetn``, ``ppdu_*``, ``apb_*``
     - 0 to 55.6
     - 14.316 to 55.500
   * - north
     - M5
     - ``ifft_tone_*``
     - 41.4 to 71.4
     - 50.700 to 71.340
   * - north
     - M5
     - ``ifft_smp_*``, ``ifft_flush``, ``ifft_flush_ack``
     - 71.4 to 101.4
     - 71.436 to 78.060
   * - north
     - M5
     - ``rx_out_data``, ``rx_out_valid``
     - 101.4 to 121.4
     - 108.300 to 120.588
   * - south
     - M5
     - ``fe_*``
     - 61.7 to 101.4
     - 61.740 to 101.388
   * - south
     - M5
     - ``rx_in_data``, ``rx_in_valid``
     - 101.4 to 121.4
     - 101.484 to 113.772
   * - east
     - M4
     - ``scan_en``
     - whole edge
     - 2.316
   * - east
     - M4
     - ``scan_mode``
     - whole edge
     - 24.492
   * - east
     - M4
     - ``scan_in``, ``scan_out``
     - whole edge
     - 11.148 to 146.220 (each chain in the table of scan chains)

The receive bus pins are in bit order on both edges, bit 0 at the west end
and the valid at the east end, so the bus needs no reordering on either
side of the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - uncertainty, setup and hold
   * - ``clk``
     - 892.8 ps (1.12 GHz, 3.5 times the 320 MHz sample clock)
     - 10 ns
     - 27 ps, 8 ps
   * - ``pclk``
     - 10 ns
     - 10 ns
     - 27 ps, 8 ps

The two clocks are asynchronous. Every crossing between them is a
synchronized handshake inside the block, so the level above needs no
relation between them.

Port budgets count from the mean clock arrival at the block's registers.
The level above balances its clock tree to that mean, so the clock must
reach the block's clock pin earlier than the top's registers by the mean
insertion below. Insertion is taken from the clock pin to each register's
clock pin, midway between early and late arrival, over every register of the
clock, with the SRAM clock pins left out. The last column gives how far the
port registers lie from that mean (571 on ``clk`` and 80 on ``pclk`` in
``func``).

.. list-table:: Clock arrival, route-16
   :header-rows: 1

   * - clock
     - corner
     - mean insertion (ps)
     - port registers, furthest from the mean (ps)
   * - ``clk``
     - SS
     - 468.6
     - 16.8
   * - ``clk``
     - TT
     - 346.3
     - 13.0
   * - ``clk``
     - FF
     - 277.8
     - 11.2
   * - ``pclk``
     - SS
     - 168.6
     - 7.3
   * - ``pclk``
     - TT
     - 123.1
     - 5.4
   * - ``pclk``
     - FF
     - 98.2
     - 4.5

The mean insertion of ``clk`` at SS is 118.9 ps longer than in release 1.0
(route-7), so a clock tree of the level above that was balanced to release
1.0 must be balanced again.

Transmit clock gate
~~~~~~~~~~~~~~~~~~~

The transmit units (tone mapper, training generator, pre-corrector,
sequencer and rotator, with their SRAMs) take ``clk`` through one more
clock gate, ``u_cg_tx``, near the root of the tree (Auklet-TBTX
specification, Power). The gate is open during a reset, from a taken start
to the PPDU's last front-end sample or the end of the IFFT flush, while a
table row written over APB is stored, and for eight cycles after the last
of these. Between PPDUs the clock of the transmit units therefore stops,
and only the control, the APB side and the receive pipe's valid flops and
gates run.

Nothing changes at the ports. Every output keeps its function and budget,
and a start after idle is taken in the same cycle as with the gate open, so
the latency of the first front-end sample is unchanged (Front end). The
level above has nothing to set or wait for. The gate's test enable is
``scan_en``, as for every other clock gate, so the chains shift through
every flop behind it (Scan controls).

Port timing
-----------

Each budget is the maximum external delay of the ports, counted from the
mean clock arrival of their clock. The minimum is 0 at every port, so hold
is checked with no external delay. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output drives 5 fF in both modes. In
``shift`` every budget is 40% of the 10 ns period on the port's own clock.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - ``func``
     - ``shift``
   * - encoder link
     - ``enc_valid``, ``enc_ready``, ``enc_data``
     - ``clk``
     - 360 ps
     - 4.0 ns
   * - PPDU control
     - ``ppdu_start``, ``ppdu_busy``
     - ``clk``
     - 360 ps
     - 4.0 ns
   * - APB
     - ``apb_*``
     - ``pclk``
     - 4.0 ns (40% of the period)
     - 4.0 ns
   * - IFFT tone link
     - ``ifft_tone_*``
     - ``clk``
     - 400 ps
     - 4.0 ns
   * - IFFT sample link and flush
     - ``ifft_smp_*``, ``ifft_flush``, ``ifft_flush_ack``
     - ``clk``
     - 400 ps
     - 4.0 ns
   * - front-end output
     - ``fe_valid``, ``fe_first``, ``fe_data``
     - ``clk``
     - 450 ps
     - 4.0 ns
   * - receive bus
     - ``rx_in_*``, ``rx_out_*``
     - ``clk``
     - 360 ps
     - 4.0 ns
   * - scan chains 0 to 6
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 357.1 ps (40% of the period)
     - 4.0 ns
   * - scan chain 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 4.0 ns
     - 4.0 ns
   * - resets
     - ``rst_n``, ``presetn``
     - none
     - at most 892.8 ps from the pin, no hold check
     - at most 10 ns from the pin, no hold check
   * - scan controls
     - ``scan_en``, ``scan_mode``
     - none
     - held at 0
     - held at 1

The resets are asynchronous, so they are bounded by a maximum delay instead
of a budget. In ``func`` every ``scan_out`` is held low by ``scan_mode`` and
has no timed path.

The next table gives the slack that the block leaves inside its share of
the period, for the worst pin of each group. Each figure is read from the
sign-off timing of route-16, as the worst slack among the endpoints whose
worst path starts at an input of the group or ends at one of its outputs.
Hold is the same in both modes, and the scan outputs have their hold
figure from ``shift``. ``scripts/port_slack.py`` reads the table from the
sign-off command's slack lists.

.. list-table:: Worst slack of the port paths, route-16
   :header-rows: 1

   * - ports
     - setup, ``func``, SS (ps)
     - setup, ``shift``, SS (ps)
     - hold, FF (ps)
   * - encoder link, inputs
     - 213.7
     - 5,680.9
     - 14.3
   * - encoder link, outputs
     - 193.6
     - 5,671.6
     - 75.5
   * - PPDU control, input
     - 267.5
     - 5,734.7
     - 19.0
   * - PPDU control, output
     - 208.1
     - 5,686.1
     - 78.6
   * - APB, inputs
     - 5,796.5
     - 5,796.5
     - 11.5
   * - APB, outputs
     - 5,727.4
     - 5,727.4
     - 61.6
   * - IFFT tone link, inputs
     - 19.7
     - 5,526.9
     - 23.1
   * - IFFT tone link, outputs
     - 168.6
     - 5,675.8
     - 50.3
   * - IFFT sample link and flush, inputs
     - 186.0
     - 5,693.2
     - 11.1
   * - IFFT sample link and flush, outputs
     - 63.9
     - 5,581.9
     - 116.7
   * - front-end output
     - 206.4
     - 5,763.6
     - 44.4
   * - receive bus in
     - 84.4
     - 5,551.6
     - 14.6
   * - receive bus out
     - 306.5
     - 5,773.7
     - 50.8
   * - scan chains 0 to 6, inputs
     - 252.4
     - 5,716.8
     - 13.3
   * - scan chains 0 to 6, outputs
     -
     - 5,760.3
     - 66.0
   * - scan chain 7, input
     - 5,808.8
     - 5,808.8
     - 18.5
   * - scan chain 7, output
     -
     - 5,778.3
     - 76.5
   * - ``rst_n``, against its bound
     - 819.8
     - 5,581.9
     -
   * - ``presetn``, against its bound
     - 846.6
     - 5,761.7
     -

The bound of each reset is one ``clk`` period in ``func`` and 10 ns in
``shift``. In ``shift`` the worst endpoints of ``rst_n`` and ``presetn``
are outputs that they gate (``ifft_smp_ready[1]`` and ``apb_pready``), so
the output budget of 4.0 ns counts as well. In ``func`` a path from a reset
pin to an output that it gates has at least the slack of that output's row.

Power grid
----------

The supply nets are ``VDD`` and ``VSS``. The block's grid has rails on M1
and M2, straps on M5 and a mesh on M8 and M9 (Auklet-TBTX floorplan, Power
grid). Its M9 straps are its supply pins. The abstract blocks M1 to M9 over
the whole outline, so the level above reaches the supply only through these
pins, with M9 straps of its own laid over them, and routes nothing else over
the block.

``flow/pdn.tcl`` centres the first strap of each layer 5.4 um from the
core's lower-left corner, which lies 1.08 um inside the die, and leaves
9.6 um between the VSS and the VDD strap of a pair. The pattern repeats every
21.6 um with VSS first. Positions are strap centres in um from the die's
south-west corner. The straps of route-16 are those of release 1.0, since
neither release 1.1 nor the ECO of release 1.2 changed the grid.

.. list-table:: Supply straps, route-16
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - VSS centres
     - VDD centres
     - length
     - block pins
   * - M9
     - vertical
     - 1.2
     - 21.6
     - x = 6.48 + 21.6 n, n = 0 to 5
     - x = 17.28 + 21.6 n, n = 0 to 4
     - y = 1.071 to 156.339
     - yes
   * - M8
     - horizontal
     - 1.2
     - 21.6
     - y = 6.48 + 21.6 n, n = 0 to 6
     - y = 17.28 + 21.6 n, n = 0 to 6
     - inside the core
     - no

The static IR drop is solved at SS with ideal sources on the M9 pins and the
full-load power of the table under Power. The drops of the levels add, so
the specification's limit of 3% per rail is shared, and the grid of the
level above must keep its own drop to these pins within the last column.

.. list-table:: Static IR drop, route-16
   :header-rows: 1

   * - rail
     - supply current (mA)
     - worst drop (mV)
     - worst drop (% of 0.63 V)
     - left for the level above (%)
   * - ``VDD``
     - 60.1
     - 11.7
     - 1.86
     - 1.14
   * - ``VSS``
     - 60.1
     - 11.4
     - 1.81
     - 1.19

Resets
------

Either reset can be applied alone, and the other domain keeps running. The
receive bus passes through a ``clk`` reset unchanged, and a ``pclk`` reset
does not disturb a running PPDU. Each reset is asserted asynchronously and
released through a two-flop synchronizer in its own domain. The registers
take the reset at a clock edge, because the scan flops have no asynchronous
reset, and every clock gate is held open meanwhile. The clock must
therefore run while its reset is low, and the reset must stay low over at
least two rising edges of its clock, since the reset nets are bounded only
to one ``clk`` period from the pin. What each reset does at the ports is
specified in the interface description (Resets).

.. list-table:: ``clk`` domain
   :header-rows: 1

   * - step
     - what follows
   * - ``rst_n`` falls
     - ``enc_ready`` and ``ifft_smp_ready`` fall and ``ppdu_busy`` rises at
       once
   * - next ``clk`` edge
     - ``ifft_tone_valid``, ``fe_valid``, ``fe_first`` and ``ifft_flush``
       clear, and a running PPDU is dropped with its active set
   * - ``rst_n`` rises
     - the internal reset falls at the second ``clk`` edge, or the third
       if the release comes close to an edge
   * - fourth ``clk`` edge after the rise, or the fifth
     - ``ifft_flush`` is first high and stays high until ``ifft_flush_ack``
       is seen high
   * - the first cycle with ``ifft_flush_ack`` high, from the cycle before
       ``ifft_flush`` is first high
     - ``ifft_flush`` is low from the second cycle after it, and the block
       waits for ``ifft_flush_ack`` to be low
   * - the next cycle with ``ifft_flush_ack`` low
     - ``ppdu_busy`` is low from the second cycle after it, pending table
       loads are written, and a start is taken again if the set is armed

The transmit gate is closed when ``rst_n`` falls between PPDUs, and its
state after power-up is not known. It then opens at the first ``clk`` edge
of the reset, and the transmit units take the reset at the second, which
the two-edge minimum covers. Their outputs are low between PPDUs, so only
after power-up can ``ifft_tone_valid``, ``fe_valid`` and ``fe_first``
clear one edge later than the table shows.

.. list-table:: ``pclk`` domain
   :header-rows: 1

   * - step
     - what follows
   * - ``presetn`` falls
     - ``apb_pready`` falls at once, and an access in progress ends without
       completing. A write that it cuts off may or may not take effect.
   * - next ``pclk`` edge
     - ``apb_pslverr`` and ``apb_prdata`` clear, and ARMED, COMMITTED,
       LOAD_PENDING, ALL_WRITTEN, REFUSED and LOST clear, while the shadow
       and staging registers keep their values. A batch of the start count
       that this edge finds already seen is dropped with its lost-slot
       event.
   * - while ``presetn`` is low
     - later batches are held, and dropped instead while the ``clk`` reset
       is seen through its synchronizer as well
   * - ``presetn`` rises
     - the internal reset falls at the second ``pclk`` edge, or the third
       if the release comes close to an edge, and an access whose setup
       phase is sampled at the first ``pclk`` edge after the rise, or later,
       completes normally
   * - 12 ``pclk`` cycles after the rise
     - REFUSED and LOST hold the batches that were held
   * - before the next arm
     - every shadow register must be written again

With ``scan_mode`` high both synchronizers are bypassed, and each internal
reset follows its port.

IFFT engine
-----------

The engine must:

* take each stream's tones in blocks of exactly L tones and return exactly
  L samples for each block, in block order.
* return every sample of a stream before that stream's pacer slot needs it.
  Each block's samples must therefore start arriving within the replay time
  of the block before (G samples at 3.5 cycles each, or 2,048 samples for
  the STF), and the PPDU's first stream-1 sample must be taken no later
  than the cycle after the first stream-0 sample.
* answer ``ifft_flush`` by dropping every tone and sample of this block's
  streams that it holds, keep ``ifft_flush_ack`` high until the flush
  request falls, and then lower it.
* accept a flush request that it finds already acknowledged. After a ``clk``
  reset during a flush, ``ifft_flush`` can rise again while the engine still
  holds ``ifft_flush_ack`` high from the request before. The block takes
  that level as the acknowledge and keeps ``ifft_flush`` high for a single
  cycle. The engine has nothing of this block to drop for it, since the
  block has sent nothing since, and lowers ``ifft_flush_ack`` as after any
  flush.

The engine may take either stream's tones in any order, one stream's whole
block first included.

Front end
---------

The front end receives one sample per stream every 3.5 cycles with no
backpressure. ``fe_first[0]`` comes exactly 11 cycles after the stream-0
handshake of the PPDU's first IFFT sample, and ``fe_first[1]`` one cycle
later. A missing sample in a pacer slot means that the IFFT was late, and it
is not made up.

Receive bus
-----------

``rx_in_valid`` and ``rx_in_data`` appear on ``rx_out_valid`` and
``rx_out_data`` exactly two cycles later. The data holds while the valid is
low. The pipe has no reset, and its two stages sit in the east strip next to
their pins.

MAC
---

After power-up both resets are released, in either order once they have been
low together as the interface description requires (Resets, ``pclk`` reset
alone), and the MAC waits until ``ppdu_busy`` is low and TABLES_OPEN reads 1.
It loads the training and sine tables while TABLES_OPEN is high, writes the
shadow set and arms it, and then pulses ``ppdu_start`` at the SIFS boundary. A
start is taken only while ``ppdu_busy`` is low and the set is armed, and any
other start is refused and counted. The MAC can withdraw an armed set with
DISARM. The block does not check that the starting stream index plus the
number of streams is at most N_LTF, which the standard's training needs, so
the MAC must keep to it. The register map and every error outcome are in the
interface description (APB).

Power
-----

Power is measured at SS on the routed netlist over one window in each of
three testbench runs. A window runs from ``ppdu_start`` to the last
front-end sample, after the tables are loaded, and the idle window has the
same length. The shares are of standard-cell power, as the specification
defines them. The totals add the SRAMs' power from their views and the
specification's 1.2 mW a macro, and the leakage column holds the SRAMs'
leakage as well.

.. list-table:: Power at SS, route-16
   :header-rows: 1

   * - run
     - load
     - window (ns)
     - standard cells (mW)
     - leakage, SRAMs included (mW)
     - total with SRAMs (mW)
     - share of full load (%)
     - specification's limit (%)
   * - workload
     - two streams, full-band RU, 4096-QAM, two data symbols
     - 63,397.6
     - 11.82
     - 1.00
     - 37.88
     -
     -
   * - idle
     - no PPDU, receive bus at full rate
     - 63,481.6
     - 0.92
     - 1.06
     - 8.89
     - 7.76
     - 18
   * - partial
     - one stream, 484-tone RU
     - 63,019.9
     - 4.85
     - 1.03
     - 30.92
     - 41.08
     - 55

The SRAMs add far less to the idle total than to the others, because
their clocks stop with the transmit gate between PPDUs.

Scan
----

The block has eight scan chains. Chains 0 to 6 shift on ``clk`` and chain 7
on ``pclk``, and no chain crosses between the clocks. Every register is on a
chain except the four flops of the two reset synchronizers.

.. list-table:: Scan chains, route-16
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops
     - ``scan_in`` at y (um)
     - ``scan_out`` at y (um)
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk``
     - 1,084
     - 11.148
     - 29.100
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``clk``
     - 1,082
     - 39.948
     - 41.292
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - ``clk``
     - 1,082
     - 59.724
     - 66.924
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``clk``
     - 1,081
     - 78.636
     - 105.804
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``clk``
     - 1,082
     - 111.852
     - 118.668
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``clk``
     - 1,082
     - 118.860
     - 126.732
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``clk``
     - 1,081
     - 134.028
     - 146.220
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 313
     - 21.708
     - 29.580

Shift order
~~~~~~~~~~~

``scan_in[i]`` drives the SI pin of the chain's first flop. The QN output of
each flop drives the SI pin of the next, in places through hold buffers, and
the QN of the last flop reaches ``scan_out[i]`` through an AND gate with
``scan_mode`` (``scan_out_<i>_gate``) and a buffer
(``scan_out_<i>_buffer``). A shift is a rising edge of the chain's clock
with ``scan_en`` high.

``SDFHx1`` has only a QN output, so every link inverts. The first flop
stores the bit at ``scan_in[i]`` as it is, and flop k of the chain holds it
inverted k - 1 times. In a chain of N flops the bit reaches ``scan_out[i]``
after shift edge N, inverted N times. It therefore leaves chains 0, 1, 2, 4
and 5 (1,084 and 1,082 flops) as it entered and chains 3, 6 and 7 (1,081
and 313 flops) as its complement. Test patterns must be mapped through these
inversions.

The order of the flops along each chain is the one in the delivered netlist,
traced from ``scan_in[i]`` through these SI and QN pins. It cannot be
inferred from placement. The chains are stitched by location after the
first global placement, and the flow reorders them after the clock tree so
that the flops below one clock gate follow each other, leaf by leaf
(``flow/scan_reorder.tcl``). The netlist of route-16 carries the reordered
chains. The reorder keeps each chain's ports, clock and flops and changes
only their order. The first stage of every synchronizer stays directly
ahead of its second stage.

Scan controls
~~~~~~~~~~~~~

In functional operation the level above holds ``scan_en`` and ``scan_mode``
low. For shift both are high, and ``clk`` and ``pclk`` run at up to
100 MHz.

``scan_en`` is the scan enable of every scan flop and the test enable of
every clock gate, the transmit gate ``u_cg_tx`` and the gate of its enable
register (``u_cg_drain``) included. Every gate is therefore open while it
is high, and every flop of the chains shifts, also while the transmit units
are idle. ``scan_mode`` bypasses both reset synchronizers, so that
``rst_n`` and ``presetn`` act on their domains directly, and it opens the
``scan_out`` gates. While ``scan_mode`` is low every ``scan_out`` is low,
and so known from reset on. The shift constraints take both resets as
inactive, so ``rst_n`` and ``presetn`` must be held high while the chains
shift.

Each control enters through its own ``BUFx4`` port buffer and a buffer tree
that is built for slew and load only. Both are constant in each timed mode,
so the block's sign-off times no path from them. The level above therefore
changes them only while both clocks are stopped, or times the change itself
from the netlist and the SPEF. ``scan_mode`` also has a buffer halfway to
each load that lies more than 50 um from its port buffer, which in route-16
are the ``scan_out`` gates of chains 1, 2, 4, 5, 6 and 7.

A capture cycle (``scan_en`` low, ``scan_mode`` high) uses the functional
paths, which meet 892.8 ps in ``func``, and the direct reset paths, which
``shift`` bounds to 10 ns. In a capture cycle the transmit gate, like every
unit gate, follows its functional enable, so the transmit units capture
only if the pattern has loaded ``tx_clock_on`` high.

Estimates
---------

The SRAM views are typical only, and their timing carries twice the usual
derate at SS and FF. Every figure that rests on them is an estimate: the
totals of the power table, the supply current and static IR drop, which
carry the same SRAM power, and the slack of the paths into and out of the
SRAMs below. No port path passes through an SRAM, so the port timing and
the block's timing models do not rest on these views. The standard-cell
power and its shares rest on them only through the loads and slews at the
SRAM pins.

.. list-table:: SRAM paths, route-16 (estimates)
   :header-rows: 1

   * - paths
     - setup, ``func``, SS (ps)
     - hold, FF (ps)
   * - into the SRAMs
     - 239.8
     - 11.1
   * - out of the SRAMs
     - 522.7
     - 96.6

Known weaknesses
----------------

.. list-table:: Sign-off, route-16
   :header-rows: 1

   * - item
     - result
   * - verdict
     - SIGNOFF PASS for the ECO's configuration, 30 checks passed and 4 not
       applicable (antenna, rebuilt, levels, faults); SIGNOFF PASS for
       release 1.1's configuration on the rebuilt release 1.1 database, 30
       passed
   * - ``make signoff``
     - ended with exit 0 after release 1.1's flow, ECO and leakage stages,
       the patched copy's synthesis, the tone plan ECO and its timing
       check, both sign-off runs, the project checks and the views
   * - ``signoff run --release``
     - SIGNOFF PASS for the ECO's configuration on route-16's database, in
       the same clone and empty environment, with nothing open
   * - frozen
     - ports, pins, pin order, outline, clock tree and placement as in
       release 1.1 but for the changed cone: 790 cells added, 710 removed,
       none resized or moved
   * - goals
     - all met, with 571.4 front-end samples per 1000 cycles against at
       least 571
   * - project checks
     - four-state outputs, transmit gate, clock gating (99.4% of flops),
       Vt mix (1.7% SLVT), scan shift, power shares, floorplan, tone plan
       check and unit bench, the port proof of mutant 102, the ECO's
       figures against release 1.1's and the views checks passed, and both
       broken copies of the views failed the views check
   * - clock report
     - passed at SS and FF on both clocks, with every port register of
       ``clk`` within 16.9 ps (SS) and 9.8 ps (FF) of the mean of the port
       registers, against a limit of 44.6 ps
   * - DRC
     - no violation in the judged rules, with the deck run on 42 of the
       die's 208 windows, and 14,924 markers in 17 rules that stock blocks
       break too

* The smallest port margins are in setup on ``ifft_tone_ready`` and in
  hold on ``apb_pwdata`` and ``ifft_smp_data`` (Port timing).
* The leakage stage spends setup slack down to its own floor, so the worst
  setup slack inside the block is 11.0 ps at SS.
* The worst hold slack inside the block is 10.8 ps at FF, from
  ``u_ctrl.u_sync_cnt.q`` to the scan input of ``u_ctrl.cnt_req``.
* The tone plan is the EHT plan as typed in from the standard's tables.
  The model check, the tone plan's unit bench and the testbench share that
  one transcription, so an error in it would pass all three (Auklet-TBTX
  verification, Known weaknesses). Multiple RUs (MRUs) are not supported.
* The DRC deck ran on part of the die, and the layout carries the markers
  that stock blocks carry too (table above).
* The scan-shift simulation is two-state and has no delays.
* One mutant survives the sign-off mutants check (Auklet-TBTX verification,
  Surviving mutants). Mutant 102 holds the reset term of a tone FIFO
  entry's clock gate enable at 0 (``tbtx_fifo_tone.v``). A proof at the
  ports of the pre-corrector, with every input free, shows that it changes
  none of them.

Release 1.3: spare cells and a metal-only ECO
---------------------------------------------

This section describes release 1.3 as built so far; it is not released.
Its figures come from runs spare-4 and metal-18 (runs/spare-cells.rst,
runs/metal-eco.rst) on this project's rebuild of route-16's database.

What changes at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~

STATUS[8] is LOST (Auklet-TBTX interface description, Lost slots): a pacer
slot of a stream that the PPDU uses, between that stream's first and last
sample, found its sample missing. It is sticky on the ``pclk`` side, set
at most 12 ``pclk`` cycles after ``ppdu_busy`` falls for every lost slot of
the PPDU, and cleared by a taken CTRL write with ARM = 1 and by
``presetn``. The same ECO changes three behaviours at the ports:

* The data pilots of 26-, 52- and 106-tone RUs follow the HE pilot mapping
  of their pilot count (specification, Pilot tones of data symbols).
* At a ``presetn`` reset only the start-count batch that the ``pclk`` side
  had already seen is dropped, and refusals and lost slots made later
  arrive after the release. Both resets must be low together over at least
  two ``pclk`` edges at power-up (interface description, ``pclk`` reset
  alone).
* A ``clk`` reset asserted at any phase lets a taken start's copy of the
  set, a batch launch and a table write happen whole or not at all.

No port, pin, outline or clock changes, and the hand-off views keep their
pins.

Spare cells
~~~~~~~~~~~

56 groups on a 7 x 8 grid (pitch 17.03 x 19.41 um) hold two SDFHx1, two
NAND2x1, two NOR2x1, two INVx1, one XOR2x1, one AOI22x1, one OAI22x1 and
one BUFx2 each, all RVT, with one TIELOx1 and one TIEHIx1 holding every
data input (NAND2 and OAI22 inputs high, the others low). No standard-cell
site lies farther than 13.98 um from a group. Every spare flop is clocked
from a leaf below a clock gate that is closed in idle and sits in a scan
chain of that clock (Auklet-TBTX floorplan, Spare cells).

The metal-only ECO used 110 of the 672 spare gates and flops: 10 flops for
the new registers, 80 gates for their logic, 19 cells as taps (a buffer,
or two inverting cells in series) that carry existing signals with less
than 200 ps of setup slack to the new logic from near their drivers, and
one buffer that its relieve step put in front of six loads with slack to
spare on the tone mapper's slowest net. A NAND2 or NOR2 with one input
left on its tie serves as an inverter. Left free: 102 SDFHx1, 89 NAND2x1,
84 NOR2x1, 81 INVx1, 51 XOR2x1, 54 AOI22x1, 53 OAI22x1 and 48 BUFx2.

The spare map gives each group's centre (um from the die's lower left
corner) and its free cells after the ECO, as the spare cell check
(``scripts/spare_cells.tcl`` with the ECO's change list) printed it on
metal-18's database:

::

   spare_g00 centre 9.56 10.66 free 5: aoi22 buf flop_0 flop_1 oai22
   spare_g01 centre 26.68 10.66 free 3: aoi22 oai22 xor2
   spare_g02 centre 39.66 10.66 free 7: aoi22 buf flop_0 flop_1 nand2_1 oai22 xor2
   spare_g03 centre 63.34 11.34 free 11: aoi22 buf flop_0 flop_1 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 oai22 xor2
   spare_g04 centre 77.92 9.72 free 12: aoi22 buf flop_0 flop_1 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 oai22 xor2
   spare_g05 centre 94.74 10.66 free 12: aoi22 buf flop_0 flop_1 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 oai22 xor2
   spare_g06 centre 112.56 10.94 free 12: aoi22 buf flop_0 flop_1 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 oai22 xor2
   spare_g07 centre 8.91 32.13 free 1: flop_1
   spare_g08 centre 28.21 29.43 free 0: 
   spare_g09 centre 37.48 33.75 free 4: aoi22 buf flop_1 oai22
   spare_g10 centre 65.15 32.67 free 10: aoi22 buf flop_0 flop_1 nand2_0 nand2_1 nor2_0 nor2_1 oai22 xor2
   spare_g11 centre 77.95 30.78 free 12: aoi22 buf flop_0 flop_1 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 oai22 xor2
   spare_g12 centre 94.82 30.64 free 12: aoi22 buf flop_0 flop_1 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 oai22 xor2
   spare_g13 centre 109.59 31.32 free 12: aoi22 buf flop_0 flop_1 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 oai22 xor2
   spare_g14 centre 10.96 48.73 free 4: aoi22 flop_0 flop_1 oai22
   spare_g15 centre 27.08 49.14 free 4: aoi22 flop_1 oai22 xor2
   spare_g16 centre 43.85 49.68 free 2: aoi22 xor2
   spare_g17 centre 63.05 51.30 free 8: aoi22 buf flop_0 flop_1 nand2_0 nand2_1 oai22 xor2
   spare_g18 centre 79.49 47.92 free 12: aoi22 buf flop_0 flop_1 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 oai22 xor2
   spare_g19 centre 94.53 49.95 free 12: aoi22 buf flop_0 flop_1 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 oai22 xor2
   spare_g20 centre 111.29 50.62 free 12: aoi22 buf flop_0 flop_1 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 oai22 xor2
   spare_g21 centre 21.95 70.33 free 8: aoi22 buf flop_0 flop_1 nand2_0 nand2_1 oai22 xor2
   spare_g22 centre 34.70 61.97 free 5: aoi22 buf flop_0 oai22 xor2
   spare_g23 centre 47.41 69.53 free 6: aoi22 flop_0 flop_1 nor2_0 oai22 xor2
   spare_g24 centre 58.27 69.66 free 5: aoi22 flop_0 flop_1 oai22 xor2
   spare_g25 centre 77.57 69.12 free 12: aoi22 buf flop_0 flop_1 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 oai22 xor2
   spare_g26 centre 102.76 65.20 free 12: aoi22 buf flop_0 flop_1 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 oai22 xor2
   spare_g27 centre 115.24 67.64 free 12: aoi22 buf flop_0 flop_1 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 oai22 xor2
   spare_g28 centre 21.57 84.78 free 11: aoi22 buf flop_0 flop_1 inv_0 inv_1 nand2_0 nand2_1 nor2_0 oai22 xor2
   spare_g29 centre 35.64 90.31 free 12: aoi22 buf flop_0 flop_1 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 oai22 xor2
   spare_g30 centre 48.22 93.83 free 12: aoi22 buf flop_0 flop_1 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 oai22 xor2
   spare_g31 centre 60.40 90.05 free 12: aoi22 buf flop_0 flop_1 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 oai22 xor2
   spare_g32 centre 90.72 88.69 free 12: aoi22 buf flop_0 flop_1 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 oai22 xor2
   spare_g33 centre 91.48 85.72 free 12: aoi22 buf flop_0 flop_1 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 oai22 xor2
   spare_g34 centre 115.26 87.34 free 12: aoi22 buf flop_0 flop_1 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 oai22 xor2
   spare_g35 centre 9.69 107.59 free 12: aoi22 buf flop_0 flop_1 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 oai22 xor2
   spare_g36 centre 28.48 106.92 free 12: aoi22 buf flop_0 flop_1 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 oai22 xor2
   spare_g37 centre 41.98 106.78 free 12: aoi22 buf flop_0 flop_1 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 oai22 xor2
   spare_g38 centre 60.67 108.14 free 12: aoi22 buf flop_0 flop_1 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 oai22 xor2
   spare_g39 centre 78.76 107.19 free 12: aoi22 buf flop_0 flop_1 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 oai22 xor2
   spare_g40 centre 93.12 106.78 free 12: aoi22 buf flop_0 flop_1 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 oai22 xor2
   spare_g41 centre 111.83 109.22 free 12: aoi22 buf flop_0 flop_1 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 oai22 xor2
   spare_g42 centre 9.21 126.77 free 12: aoi22 buf flop_0 flop_1 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 oai22 xor2
   spare_g43 centre 21.60 127.31 free 12: aoi22 buf flop_0 flop_1 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 oai22 xor2
   spare_g44 centre 44.04 127.44 free 12: aoi22 buf flop_0 flop_1 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 oai22 xor2
   spare_g45 centre 61.53 127.71 free 12: aoi22 buf flop_0 flop_1 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 oai22 xor2
   spare_g46 centre 78.54 124.06 free 12: aoi22 buf flop_0 flop_1 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 oai22 xor2
   spare_g47 centre 94.72 127.31 free 12: aoi22 buf flop_0 flop_1 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 oai22 xor2
   spare_g48 centre 111.73 127.31 free 12: aoi22 buf flop_0 flop_1 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 oai22 xor2
   spare_g49 centre 9.56 146.75 free 12: aoi22 buf flop_0 flop_1 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 oai22 xor2
   spare_g50 centre 26.68 146.75 free 12: aoi22 buf flop_0 flop_1 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 oai22 xor2
   spare_g51 centre 44.04 145.53 free 12: aoi22 buf flop_0 flop_1 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 oai22 xor2
   spare_g52 centre 60.91 147.42 free 12: aoi22 buf flop_0 flop_1 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 oai22 xor2
   spare_g53 centre 75.47 145.80 free 12: aoi22 buf flop_0 flop_1 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 oai22 xor2
   spare_g54 centre 94.72 146.75 free 12: aoi22 buf flop_0 flop_1 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 oai22 xor2
   spare_g55 centre 109.86 146.88 free 12: aoi22 buf flop_0 flop_1 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 oai22 xor2

A later metal-only ECO reads the free cells of the groups nearest the logic
it changes. The groups round ``u_ctrl``, ``u_apb`` and ``u_seq`` (g00 to
g02, g07 to g09, g14 to g16, g22 to g24) are the most used. A used spare
flop takes its clock from a leaf of the clock gate (or ungated branch) of
its register and moves in its chain to follow a flop of that leaf.

Timing after the ECO
~~~~~~~~~~~~~~~~~~~~

On metal-18, from the database's own extraction: setup +10.72 ps at SS
and hold +11.36 ps at FF over all paths; the new registers' paths have
+464.38 ps of setup slack, and +27.06 ps (into them) and +28.11 ps (out of
them) of hold. The release's port budgets and the tables above are release 1.2's
and are not measured again on these databases until release 1.3's release
run.
