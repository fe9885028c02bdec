Auklet-TBTX interface
=====================

This is what is seen at the ports and registers of ``auklet_tbtx``. The
arithmetic behind the tone and sample values is in the Auklet-TBTX
specification. A cycle is a ``clk`` cycle unless it is called a ``pclk``
cycle. "Cycle c" means the cycle that ends with rising edge c of its clock;
inputs are sampled and outputs change at those edges.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - west
     - main clock, 1.12 GHz
   * - ``pclk``
     - in
     - 1
     -
     - west
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - ``clk`` domain reset, active low
   * - ``presetn``
     - in
     - 1
     - async
     - west
     - ``pclk`` domain reset, active low
   * - ``enc_valid``
     - in
     - 2
     - clk
     - west
     - bit group of stream s offered
   * - ``enc_ready``
     - out
     - 2
     - clk
     - west
     - bit group of stream s taken
   * - ``enc_data``
     - in
     - 24
     - clk
     - west
     - bit group of stream s in [12s+11:12s], first bit lowest
   * - ``ppdu_start``
     - in
     - 1
     - clk
     - west
     - one-cycle pulse: start a PPDU with the armed set
   * - ``ppdu_busy``
     - out
     - 1
     - clk
     - west
     - a start would be refused
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - west
     - APB controls
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - west
     - byte address; bits [1:0] are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - west
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - west
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - west
     - access ends
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - west
     - access refused, valid with ``apb_pready``
   * - ``ifft_tone_valid``
     - out
     - 2
     - clk
     - north
     - tone of stream s offered
   * - ``ifft_tone_ready``
     - in
     - 2
     - clk
     - north
     - tone of stream s taken
   * - ``ifft_tone_last``
     - out
     - 2
     - clk
     - north
     - the tone is the last of its block
   * - ``ifft_tone_data``
     - out
     - 64
     - clk
     - north
     - tone of stream s in [32s+31:32s], I upper
   * - ``ifft_smp_valid``
     - in
     - 2
     - clk
     - north
     - sample of stream s offered
   * - ``ifft_smp_ready``
     - out
     - 2
     - clk
     - north
     - sample of stream s taken
   * - ``ifft_smp_data``
     - in
     - 64
     - clk
     - north
     - sample of stream s in [32s+31:32s], I upper
   * - ``ifft_flush``
     - out
     - 1
     - clk
     - north
     - request to the IFFT engine to drop this block's pending tones and
       samples
   * - ``ifft_flush_ack``
     - in
     - 1
     - clk
     - north
     - the IFFT engine has dropped them
   * - ``fe_valid``
     - out
     - 2
     - clk
     - south
     - front-end sample of stream s
   * - ``fe_first``
     - out
     - 2
     - clk
     - south
     - first sample of the PPDU on stream s
   * - ``fe_data``
     - out
     - 64
     - clk
     - south
     - sample of stream s in [32s+31:32s], I upper
   * - ``rx_in_valid``, ``rx_in_data``
     - in
     - 1, 128
     - clk
     - south, east end
     - receive bus in
   * - ``rx_out_valid``, ``rx_out_data``
     - out
     - 1, 128
     - clk
     - north, east end
     - receive bus out, two cycles later
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - static
     - east
     - scan shift enable and test mode, low in ``func``
   * - ``scan_in``
     - in
     - 8
     - shift
     - east
     - chain inputs, seven on ``clk`` and the last on ``pclk``
   * - ``scan_out``
     - out
     - 8
     - shift
     - east
     - chain outputs; low in the RTL, and low in the netlist while
       ``scan_mode`` is low

Every input is registered with no logic between pin and flop, and every
output comes from a flop, with the exceptions of ``enc_ready``,
``ifft_smp_ready``, ``apb_pready`` and ``ppdu_busy`` given in the
specification (Clocks, resets and modes). An incoming ready or valid loads
only the flops of the skid buffer or port register at its link. Valid/ready
links follow the usual rule: a transfer happens in a cycle where both are high, and an offered
transfer holds its data until it is taken. While a valid output is low, the
data and ``last`` outputs that go with it keep the values of the previous
cycle. Data outputs have no reset, so they are unknown until their first
transfer after power-up.

APB
---

The slave follows the APB protocol with registered inputs. Every access,
read or write, ends with ``apb_pready`` high in the third cycle of its access
phase, so it has two wait states. ``apb_pready`` is high for that one cycle,
and ``apb_pslverr`` is valid with it. A read that ends without an error
loads ``apb_prdata`` with the register's value in its ``apb_pready`` cycle. In
every other cycle, and for writes and refused reads, ``apb_pslverr`` is low
and ``apb_prdata`` keeps its last value. A write that
ends with ``apb_pslverr`` changes nothing. A read of a write-only address or
a write to a read-only one ends with ``apb_pslverr``, as does any access to
an address that is not listed.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - CTRL
     - R/W
     - write: [0] ARM, [1] DISARM; read: [0] ARMED, [1] 0
   * - 0x004
     - STATUS
     - R
     - see below
   * - 0x010
     - RU
     - R/W, shadow
     - [2:0] RU size code, [15:8] RU index q
   * - 0x014
     - STREAMS
     - R/W, shadow
     - [0] two streams, [6:4] starting stream index i0
   * - 0x018
     - LTF
     - R/W, shadow
     - [0] 4x LTF (1) or 2x LTF (0), [7:4] N_LTF
   * - 0x01C
     - GI
     - R/W, shadow
     - [1:0] guard interval: 0 is 0.8 us, 1 is 1.6 us, 2 and 3 are 3.2 us
   * - 0x020
     - DATA
     - R/W, shadow
     - [2:0] constellation code, [19:8] N_SYM
   * - 0x024
     - CFO
     - R/W, shadow
     - [31:0] CFO step, added to the phase accumulator each sample
   * - 0x028
     - TOFFSET
     - R/W, shadow
     - [15:0] timing offset in 1/16 sample, two's complement
   * - 0x02C
     - POWER0
     - R/W, shadow
     - [15:0] power scale W of stream 0
   * - 0x030
     - POWER1
     - R/W, shadow
     - [15:0] power scale W of stream 1
   * - 0x040
     - TBL_ADDR
     - R/W
     - [7:0] row, [9:8] table: 0 training, 1 sine table of lane 0, 2 sine
       table of lane 1
   * - 0x044
     - TBL_DATA0
     - R/W
     - [31:0] bits [31:0] of the row
   * - 0x048
     - TBL_DATA1
     - R/W
     - [31:0] bits [63:32] of the row (ignored for the training table)
   * - 0x04C
     - TBL_GO
     - W
     - any write loads the staged row into the table

Fields that are not listed read as 0 and are ignored on write. N_LTF values
other than 1, 2, 4, 6 and 8 are taken as the next larger listed value (0 as
1, and 9 to 15 as 8), and N_SYM = 0 as 1. A space-time stream index
i0 + s of 8 is taken as 0. The shadow and staging registers have no reset. A read
returns what was last written.

.. list-table:: STATUS
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - [0]
     - LOCKED
     - the set is armed, or the ``clk`` side has not yet released it
   * - [1]
     - COMMITTED
     - a start has taken the last armed set; cleared by ARM
   * - [2]
     - TABLES_OPEN
     - ``ppdu_busy`` is low, as last seen through the synchronizer
   * - [3]
     - LOAD_PENDING
     - a table load has not been acknowledged
   * - [4]
     - ALL_WRITTEN
     - every shadow register has been written since ``presetn``
   * - [5]
     - ARMED
     - the arm request is high
   * - [7:6]
     - LANES
     - the lane count, 1 or 2
   * - [8]
     - LOST
     - a pacer slot found its sample missing (Lost slots); cleared by a
       taken ARM write and by ``presetn``
   * - [31:16]
     - REFUSED
     - count of refused starts, saturating at 0xFFFF, cleared by
       ``presetn``

Shadow set and arming
~~~~~~~~~~~~~~~~~~~~~

The MAC writes every shadow register and then writes CTRL with ARM = 1.

.. list-table::
   :header-rows: 1

   * - access
     - condition
     - outcome
   * - shadow write
     - LOCKED = 0
     - the register is written and marked written
   * - shadow write
     - LOCKED = 1
     - ``apb_pslverr``, nothing changes
   * - CTRL write, ARM = 1
     - LOCKED = 0 and ALL_WRITTEN = 1
     - ARMED and LOCKED rise, COMMITTED and LOST clear
   * - CTRL write, ARM = 1
     - otherwise
     - ``apb_pslverr``
   * - CTRL write, DISARM = 1
     - ARMED = 1
     - ARMED falls; LOCKED falls once the ``clk`` side has released the set
   * - CTRL write, DISARM = 1
     - ARMED = 0
     - ``apb_pslverr``
   * - CTRL write, ARM = 1 and DISARM = 1
     - any
     - ``apb_pslverr``
   * - CTRL write, neither bit
     - any
     - no effect, no error

ARMED crosses to ``clk`` through a synchronizer. The ``clk`` side answers
with two levels that cross back. The hold level is high while it sees the
set armed and for two cycles after the last cycle in which a start could
still take it. The taken level rises when a start copies the set into the
active set, and is cleared only when the ``clk`` side sees the next arm.
When the ``pclk`` side sees the taken level, ARMED falls and COMMITTED
rises. LOCKED stays high until the hold level has been seen low, so a set is
never unlocked while a start may still copy it.

The synchronizer depths bound how long the MAC polls. Unless a ``clk`` reset
intervenes, ARMED falls and COMMITTED rises at most 5 ``pclk`` cycles after
a taken start, and LOCKED falls at most 8 ``pclk`` cycles after it. After a
DISARM write, LOCKED falls at most 4 ``pclk`` cycles after the write's
``apb_pready`` cycle.

DISARM and a start can meet. If the start is taken before the ``clk`` side
sees ARMED fall, the set is committed, the PPDU runs, and COMMITTED is high
no later than the ``pclk`` cycle in which LOCKED falls. Otherwise the set is
released and COMMITTED stays low. Either way the MAC reads STATUS after
LOCKED falls to learn the outcome.

Start and busy
~~~~~~~~~~~~~~

A ``ppdu_start`` pulse in cycle c is taken when ``ppdu_busy`` was low in cycle
c, the set is seen armed on the ``clk`` side, and no start was taken in cycle
c - 1. ``ppdu_busy`` is then high from cycle c + 2. Any other start is
refused, counted in REFUSED and has no other effect. A high ``ppdu_start``
lasting several cycles counts as a pulse in each cycle.

``ppdu_busy`` is high while ``rst_n`` is low and after a ``clk`` reset until
the IFFT flush is done (Flush). It is also high from a taken start up to the
PPDU's last front-end sample, and low from the next cycle. The ``clk`` side
takes the next start only in a cycle whose busy output was low.

Tables
~~~~~~

A table row is loaded by writing TBL_ADDR, TBL_DATA0 and TBL_DATA1 and then
TBL_GO. The staged row crosses to ``clk`` through a request and acknowledge
handshake, and LOAD_PENDING is high until the acknowledge returns. With
``clk`` running, LOAD_PENDING falls at most 6 ``pclk`` cycles after the
``apb_pready`` cycle of the TBL_GO write, or at most 7 ``pclk`` cycles after
``ppdu_busy`` falls for a load that is held over a PPDU or a ``clk`` reset
as described below.

.. list-table::
   :header-rows: 1

   * - access
     - condition
     - outcome
   * - TBL_GO write
     - TABLES_OPEN = 1, LOAD_PENDING = 0, table exists
     - the load starts and LOAD_PENDING rises
   * - TBL_GO write
     - otherwise
     - ``apb_pslverr``, nothing starts
   * - TBL_ADDR, TBL_DATA0, TBL_DATA1 write
     - LOAD_PENDING = 1
     - ``apb_pslverr``, nothing changes
   * - TBL_ADDR, TBL_DATA0, TBL_DATA1 write
     - LOAD_PENDING = 0
     - staged
   * - TBL_GO read
     - any
     - ``apb_pslverr``

Table 2 exists only with two lanes. Tables are write-only from APB, and no
access to them waits on the ``clk`` domain.

Because TABLES_OPEN reaches ``pclk`` through a synchronizer, a load can be
started up to about 25 ns after a start was taken. The ``clk`` side holds a
request that arrives while a PPDU is active, and writes and acknowledges it
in the first cycle in which no PPDU is active, so a load accepted by APB is
never lost and never meets a PPDU's table reads. A load request arriving
while the ``clk`` side is in reset is held in the same way and written after
the reset and the IFFT flush.

Reading the start count
~~~~~~~~~~~~~~~~~~~~~~~

Refused starts are counted on the ``clk`` side and passed to ``pclk`` in
batches through a four-phase request and acknowledge handshake, so REFUSED
includes every refusal made at least 12 ``pclk`` cycles before the read. A
``clk`` reset lets a batch in flight finish and loses only the count not yet
sent. A ``presetn`` reset drops only the batch that the ``pclk`` side had
already seen at its first ``pclk`` edge, and the later batches are added
after the release (``pclk`` reset alone).

Lost slots
~~~~~~~~~~

A slot of the pacer (Front-end output) is lost when the stream's next
sample from the IFFT has not reached the stream's skid buffer by the slot.
The sample is not dropped. The front end sees no sample of that stream in
the lost slot, and the sample leaves in the stream's next slot, so the rest
of the stream is one slot later. A slot can be lost only on a stream that
the PPDU uses, after the stream's first sample of the PPDU has left and
before its final one. These slots are never lost:

* slots before the stream's first sample of the PPDU,
* slots after the stream's final sample,
* slots in which the stream replays a guard interval or the STF,
* every slot of stream 1 in a one-stream PPDU.

A stream-1 sample that misses the stream's first slot therefore delays the
stream by a slot without setting LOST. The PPDU's last sample is a replayed
guard sample, so the last slot that can be lost lies at least G slots ahead
of it.

Lost slots are flagged on the ``clk`` side and reach LOST as an event in a
batch of the start count's handshake (Reading the start count). A flagged
lost slot starts a batch even when no refusal is pending, and lost slots
that meet in one batch set LOST once. The ``clk`` side clears its flag when
the batch that carried the event is acknowledged. STATUS holds every lost
slot of a PPDU from 12 ``pclk`` cycles after ``ppdu_busy`` falls.

.. list-table::
   :header-rows: 1

   * - ``pclk`` cycle
     - LOST afterwards
   * - a batch with the event is taken
     - 1
   * - a batch with the event is taken and an ARM write is taken
     - 1 (the event wins)
   * - an ARM write is taken, no event
     - 0
   * - an ARM write ends with ``apb_pslverr``, or a DISARM write
     - unchanged
   * - ``presetn`` is asserted
     - 0

LOST covers the events that arrived since the last taken ARM write, which
need not be the slots of one PPDU. An ARM write taken while a PPDU runs
clears the events of that PPDU that have already arrived, and an event can
arrive up to 12 ``pclk`` cycles after its slot, so LOST read after an ARM
write can hold a slot lost just before it. To learn whether one PPDU lost a
slot, the MAC reads STATUS at least 12 ``pclk`` cycles after ``ppdu_busy``
falls and before it arms the next set. When the next set is armed during a
PPDU, LOST read after that PPDU covers only the slots lost after the ARM
write.

Encoder link
------------

Each stream has a two-entry skid buffer. Bit groups are taken only while a
PPDU is active and only as data tones need them: the data tones of every data
symbol take exactly as many groups as the RU has data tones. The encoder
delivers them in tone order, after segment parsing and LDPC tone mapping. A
group offered outside a PPDU waits.

IFFT link
---------

Tone link
~~~~~~~~~

Each stream has its own output FIFO of 32 tones. For every block the stream
offers exactly L tones, in increasing j, with ``ifft_tone_last`` on the last.
The order between the two streams is free: the IFFT can take either stream's
tones in any order, including one stream's whole block first.

Sample link
~~~~~~~~~~~

For every block the IFFT returns exactly L samples per stream, in the order
of the blocks' tones. ``ifft_smp_ready[s]`` is low while stream s replays,
while its skid buffer is full or holds one sample with another that may
already be arriving, while the stream has no PPDU running (before the
start, after its last front-end sample, and for stream 1 in a one-stream
PPDU), and while the ``clk`` domain is in reset or flushing. The IFFT must
supply every sample of a stream before the stream's pacer slot needs it
(specification, Pacing), or the slot is lost (Lost slots). In particular
the PPDU's first stream-1 sample must be accepted no later than the cycle
after the first stream-0 sample.

Flush
~~~~~

After every release of ``rst_n``, ``ifft_flush`` is first high at the fourth
``clk`` edge after ``rst_n`` rises (the fifth if the release comes close to
an edge, the second in scan mode) and stays high until ``ifft_flush_ack`` is
seen high. ``ifft_flush`` is low from the second cycle after the first cycle
with ``ifft_flush_ack`` high, counting from the cycle before ``ifft_flush``
is first high. ``ppdu_busy`` is then low from the second cycle after the next
cycle with ``ifft_flush_ack`` low. While ``ifft_flush`` is high or the block
is in reset, ``ifft_tone_valid`` and ``ifft_smp_ready`` are low. The IFFT
engine drops every tone and sample of this block's streams that it holds
when it raises ``ifft_flush_ack``.

A ``clk`` reset during a flush, before ``ifft_flush_ack`` is seen low, can
leave the acknowledge high when ``ifft_flush`` rises again. The block then
takes it as the acknowledge, since it has sent nothing since the engine
dropped, and ``ifft_flush`` is high for a single cycle.

Front-end output
----------------

``fe_valid[s]`` is high for one cycle per sample, at the pacer's cadence:
stream 0 at cycles F + 7m and F + 7m + 4, stream 1 at F + 7m + 1 and
F + 7m + 5, where F is the cycle of the PPDU's first front-end sample. F is
11 cycles after the stream-0 handshake of the PPDU's first IFFT sample.
A lost slot (Lost slots) leaves its cycle without a sample, and the
stream's later samples keep the cadence one slot later. ``fe_first[s]`` is
high with stream s's first sample of the PPDU. The stream carries, in
order, the STF block five times, then each LTF and data block as its L
samples followed by their first G, each turned by the CFO rotation.
``fe_data`` holds its value while ``fe_valid`` is low.

Resets
------

``clk`` reset alone
~~~~~~~~~~~~~~~~~~~

When ``rst_n`` falls, ``enc_ready``, ``ifft_smp_ready`` fall and
``ppdu_busy`` rises at once. At the next ``clk`` edge ``ifft_flush`` is
cleared, and ``ifft_tone_valid``, ``ifft_tone_last``, ``fe_valid`` and
``fe_first`` are cleared at the same edge if the transmit clock is running.
If it has stopped, as after power-up or between PPDUs, the reset opens it at
that edge, no output of the transmit units changes at that edge, and the
four outputs are cleared at the next one. They and ``ifft_flush`` are then
held low. After a PPDU, and after the flush that follows a reset, the
transmit clock still runs at the first nine ``clk`` edges after the edge at
which ``ppdu_busy`` falls and has stopped from the tenth, unless a start or
a table load keeps it running (specification, Power). While the reset is
asserted, and at the two ``clk`` edges after ``rst_n`` rises (three if the
release comes close to an edge, none in scan mode), ``ifft_tone_data`` and
``fe_data`` may change with their valids low, because the internal reset
holds the gates of their registers open. ``rx_out_data`` is not affected. A
running PPDU is dropped: tones and samples inside the block are lost, the
phase accumulators and counters clear, and the active set is lost. The
receive pipe keeps running and delivers every beat two cycles later.

After release, the block flushes the IFFT link (Flush above), then lowers
``ppdu_busy``. Starts during the reset, the release cycles and the flush are
refused. A start sampled at the second ``clk`` edge after ``rst_n`` rises or
later (the third if the release comes close to an edge, and in scan mode the
last edge before ``rst_n`` rises) is counted in REFUSED, and an earlier one is
not. An armed set stays armed. If a start had been taken before the reset but
its acknowledge had not reached ``pclk``, the set is still armed after the
reset, and the MAC can start it again or withdraw it with DISARM. Table loads
that were pending are written after the flush. The reset clears the ``clk``
side's lost-slot flag, so an event that has not been sent is lost. A batch in
flight finishes, and an event in it still sets LOST.

``pclk`` reset alone
~~~~~~~~~~~~~~~~~~~~

When ``presetn`` falls, ``apb_pready`` falls at once and ``apb_pslverr`` at
the next ``pclk`` edge. An access in progress ends without completing, and a
write that it cuts off may or may not take effect. At the next ``pclk`` edge
``apb_prdata`` is cleared, and ARMED, COMMITTED, LOAD_PENDING, ALL_WRITTEN,
REFUSED and LOST clear. The shadow and staging registers keep their values,
since their gates open only for an accepted write. The ``clk`` side sees
ARMED fall after its synchronizer, and a start taken in the two or three
cycles before that still copies the unchanged shadow set and runs normally.
Arming again needs every shadow register to be written again. A table load
that was pending is either written once or not at all, depending on whether
the ``clk`` side had seen the request.

The batch of the start count that the ``pclk`` side had already seen at the
first ``pclk`` edge of the reset is dropped with the lost-slot event that it
may carry. Batches that the ``pclk`` side sees later in the reset are held and
added after the release. They carry the refusals and lost slots made after
``presetn`` falls, those that the ``clk`` side had not yet sent, and a batch
launched just before the fall that the ``pclk`` side had not yet seen at that
edge. REFUSED and LOST hold them from 12 ``pclk`` cycles after ``presetn``
rises.

The ``pclk`` side sees the ``clk`` reset through a two-flop synchronizer.
While ``presetn`` is low and the ``pclk`` side also sees the ``clk`` reset
asserted, every batch is dropped. At power-up this clears the request that
the ``clk`` side may hold, because its request register has no reset. Both
resets must therefore be low together over at least two rising edges of
``pclk``, with both clocks running, and can then be released in either
order.

The ``clk`` side keeps running a PPDU through a ``pclk`` reset.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

An APB access whose setup phase is sampled at the first ``pclk`` edge after
``presetn`` rises, or later, completes normally. If the release comes close
to an edge, an access whose setup phase is sampled at that first edge has
one more wait state. A ``ppdu_start`` in the first cycle after ``ppdu_busy``
falls is taken if the set is armed.

Scan mode
~~~~~~~~~

With ``scan_mode`` high the reset synchronizers are bypassed, so each
domain's internal reset follows its reset port directly, without the two
release cycles. With ``scan_en`` low the block otherwise works as in the
``func`` mode. The flow stitches each chain's last flop to its ``scan_out``
port through an AND gate with ``scan_mode``, so ``scan_out`` is low, and known
from reset on, whenever ``scan_mode`` is low.
