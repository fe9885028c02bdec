Auklet-TBTX specification
=========================

Auklet-TBTX assembles the uplink trigger-based PPDU of a two-stream Wi-Fi 7
station. Bit groups from the encoder are mapped to tones and joined with the
training fields. The tones are pre-corrected for the trigger's timing offset,
the stream's cyclic shift and power, and are sent to the shared IFFT engine.
The samples that come back get their guard intervals and the CFO correction,
and leave for the front end at 320 Msps per stream. A 128-bit receive bus
passes through the outline on its own two-stage pipeline.

The block is one flat level, ``auklet_tbtx``, implemented in ASAP7 at
1.12 GHz. Ports and registers are specified in the Auklet-TBTX interface
description. This document gives the structure, the arithmetic and the
physical plan.

This document and the interface description describe release 1.3. Its
one change to the function, the lost-slot status (Pacing, Start count and
lost slots), is brought into release 1.2's layout as a metal-only ECO on
spare cells. The RTL, model and testbench in ``rtl/``, ``model/`` and
``tb/`` are release 1.1's. Release 1.2's changes are carried by
``eco/tone_plan.patch``, and release 1.3's by ``eco/lost_slot.patch``,
which is applied after it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - name
     - kind
     - value
     - use
   * - ``clk``
     - clock port
     - 892.8 ps in ``func``, 10 ns in ``shift``
     - every datapath register and all SRAMs
   * - ``pclk``
     - clock port
     - 10 ns in both modes
     - APB slave, shadow set and table staging
   * - ``rst_n``
     - reset port, active low
     - asynchronous assertion
     - resets the ``clk`` domain alone
   * - ``presetn``
     - reset port, active low
     - asynchronous assertion
     - resets the ``pclk`` domain alone
   * - ``func``
     - mode
     - ``scan_en`` = 0, ``scan_mode`` = 0
     - main mode
   * - ``shift``
     - mode
     - ``scan_en`` = 1, ``scan_mode`` = 1
     - scan shift at 100 MHz on both clocks

The main clock is 3.5 times the 320 MHz sample clock. The two clocks are
asynchronous.

Each reset port is asserted asynchronously and released through a two-flop
reset synchronizer (``tbtx_reset_sync``) in its own domain. The synchronizer
output is the domain's internal reset. Every other register uses it
synchronously, because the ASAP7 scan flops have no asynchronous reset. In
``scan_mode`` the synchronizer is bypassed and the internal reset follows the
reset port.

Every clock gate is held open while its domain's internal reset is asserted,
so that a gated register sees the reset. The shadow-set and table-staging
registers are the exception. They have no reset, and their gates open only
for an accepted APB write, never during ``presetn``, so an APB reset cannot
change a set that the ``clk`` side may be copying. The receive pipe has no
reset either, since it flushes itself in two cycles, and its data gates
follow valid alone. The transmit gate ``u_cg_tx`` (see Power) opens from the
second edge of a ``clk`` reset.

Four functional outputs have logic after their flop, and each takes the
domain's asynchronously asserted internal reset:

* ``enc_ready`` and ``ifft_smp_ready`` are ANDed with the inverted ``clk``
  internal reset, and ``apb_pready`` with the inverted ``pclk`` internal
  reset, so that no port accepts a transfer once its logic is in reset.
* ``ppdu_busy`` is ORed with the ``clk`` internal reset, so that it is high
  from the moment ``rst_n`` falls.

Each ``scan_out`` port also passes an AND gate, with ``scan_mode``, which the
flow adds when it stitches the chains.

Data formats
------------

I/Q pairs are 32 bits with I in bits [31:16] and Q in bits [15:0], each a
16-bit two's complement value. All rounding in the block is to nearest with
ties away from zero, followed by saturation to the result width. Dividing a
signed value ``p`` by ``2^S`` with this rounding is written ``rnd(p, S)``::

   rnd(p, S) = (p + 2^(S-1) - (p < 0 ? 1 : 0)) >>> S

where ``>>>`` is an arithmetic shift. ``sat16(v)`` limits ``v`` to
[-32768, 32767].

PPDU structure
--------------

A PPDU carries, for each of its one or two streams, a sequence of blocks:

.. list-table::
   :header-rows: 1

   * - block
     - count
     - transform size L
     - tone grid step
     - guard interval G
     - front-end samples
   * - STF
     - 1
     - 512
     - 8
     - none, the block is sent five times
     - 2560
   * - LTF, 2x
     - N_LTF
     - 2048
     - 2
     - GI
     - 2048 + G
   * - LTF, 4x
     - N_LTF
     - 4096
     - 1
     - GI
     - 4096 + G
   * - data
     - N_SYM
     - 4096
     - 1
     - GI
     - 4096 + G

GI is 256, 512 or 1024 samples (0.8, 1.6 or 3.2 us). N_LTF is 1, 2, 4, 6 or 8.
Every block of stream s carries exactly L tones on the tone link, tone
positions j = -L/2 to L/2 - 1 in that order, and the last tone is marked by
``ifft_tone_last[s]``. The IFFT returns exactly L samples for each block. Tone
j of a block sits on tone k = j x step of the 4096-tone grid (78.125 kHz
spacing).

The circular shift that places the guard interval is part of the ramp (see
Pre-correction), so the IFFT returns y[n] = x[(n - G) mod L]. The sequencer
forwards y[0] to y[L-1] and then replays y[0] to y[G-1], which gives exactly
the symbol x[L-G .. L-1], x[0 .. L-1]. The STF block is forwarded and then
replayed four more times.

Stream s = 0 is always used. Stream 1 is used when the set asks for two
streams. The space-time stream index of stream s is i = (i0 + s) mod 8, where i0
is the starting stream index of the set.

Tone plan
---------

The block places its RUs by the EHT tone plan of IEEE Std 802.11be-2024,
subclause "Resource unit, guard, and DC subcarriers", and their pilots by
subclause "Pilot subcarriers" of the same standard. The 4096-tone grid,
k = -2048 to 2047, is the grid of a 320 MHz PPDU, made of four 80 MHz
subblocks b = 0 to 3 with centers c_b = -1536 + 1024 b, as the standard's
320 MHz tables place them. A tone's local index is m = k - c_b, with m in
[-512, 511] and b = (k + 2048) >> 10. Every subblock has the same plan in m.

Within each subblock the RUs of 242 tones and more are placed as follows.

.. list-table::
   :header-rows: 1

   * - RU
     - per subblock
     - local tones m
   * - 996
     - 1
     - [-500, -3] and [3, 500]
   * - 484
     - 2
     - r = 0: [-500, -259] and [-253, -12]; r = 1: [12, 253] and [259, 500]
   * - 242
     - 4
     - [-500, -259], [-253, -12], [12, 253], [259, 500] for r = 0 to 3

RU index q counts from the lowest frequency. A 996-tone RU q is subblock q; a
484-tone RU q is half q mod 2 of subblock q >> 1; a 242-tone RU q is quarter
q mod 4 of subblock q >> 2. A 2x996-tone RU q is the 996-tone RUs of
subblocks 2q and 2q + 1, and the 4x996-tone RU is all four.

RUs below 242 tones lie inside a 242-tone RU whose lowest local tone is a,
which is -500, -253, 12 or 259. The offsets from a are the same in all four
242-tone RUs:

.. list-table::
   :header-rows: 1

   * - RU
     - per 242-tone RU
     - tones (offsets from a)
   * - 106
     - 2
     - [1, 106], [135, 240]
   * - 52
     - 4
     - [1, 52], [55, 106], [135, 186], [189, 240]
   * - 26
     - 9
     - [1, 26], [27, 52], [55, 80], [81, 106], [108, 133], [135, 160],
       [161, 186], [189, 214], [215, 240]

The RU index of these sizes counts 242-tone RUs first: 26-tone RU q lies in
242-tone RU q div 9 at position q mod 9. The standard numbers the RUs of each
size in an 80 MHz subblock from 1 upwards, and it leaves 26-tone RU19 undefined.
RU i of the standard in subblock b is then the block's RU q = N b + i - 1 of
the same size, where N is 36, 16, 8, 4, 2 and 1 for 26 to 996 tones, and
26-tone RUs 20 to 37 take q = 36 b + i - 2. Multiple RUs (MRUs) are not part of this specification.

Pilot tones are given as sets of local m, and every RU takes the members that
fall inside it. RUs of 2x996 and 4x996 tones take the 996-tone pilots in each
of their subblocks.

.. list-table::
   :header-rows: 1

   * - RU
     - pilot tones m
   * - 26, 52
     - +-18, +-32, +-44, +-58, +-72, +-86, +-98, +-112, +-126, +-140, +-152,
       +-166, +-178, +-192, +-206, +-220, +-232, +-246, +-266, +-280, +-292,
       +-306, +-320, +-334, +-346, +-360, +-372, +-386, +-400, +-414, +-426,
       +-440, +-454, +-468, +-480, +-494
   * - 106, 242, 484
     - +-18, +-44, +-86, +-112, +-152, +-178, +-220, +-246, +-266, +-292,
       +-334, +-360, +-400, +-426, +-468, +-494
   * - 996, 2x996, 4x996
     - +-18, +-86, +-152, +-220, +-266, +-334, +-400, +-468

In IEEE Std 802.11be-2024 the 80 MHz plan of RUs up to 484 tones is that of
two 40 MHz HE PPDUs moved by -256 and +256 tones, and their pilots are those
of the 40 MHz tables of IEEE Std 802.11ax-2021, subclause "Pilot
subcarriers", moved the same way. The tones and pilots of the 26- to
484-tone RUs above follow from that construction. The 996-tone RU, its
pilots and the placement of the subblocks are read from the tables of
IEEE Std 802.11be-2024.

A tone of the grid is a pilot tone if it is one of the RU's pilots, a data
tone if it is another tone of the RU, and a null tone otherwise. Data tones
take the bit groups in increasing k.

.. list-table:: RU size codes, counts of tones and valid indices
   :header-rows: 1

   * - code
     - RU
     - data tones
     - pilot tones
     - index q
   * - 0
     - 26
     - 24
     - 2
     - 0 to 143
   * - 1
     - 52
     - 48
     - 4
     - 0 to 63
   * - 2
     - 106
     - 102
     - 4
     - 0 to 31
   * - 3
     - 242
     - 234
     - 8
     - 0 to 15
   * - 4
     - 484
     - 468
     - 16
     - 0 to 7
   * - 5
     - 996
     - 980
     - 16
     - 0 to 3
   * - 6
     - 2x996
     - 1960
     - 32
     - 0 to 1
   * - 7
     - 4x996
     - 3920
     - 64
     - 0

An index beyond the range of its size is taken modulo the count.

Release 1.1
~~~~~~~~~~~

The routed layout of release 1.1 carries an earlier plan, which the ECO of
release 1.2 replaces. Its RUs of 242 tones and more have the tones above,
and its RUs below 242 tones follow the block's own regular layout, with
pilots at fixed offsets from each RU's first tone:

.. list-table::
   :header-rows: 1

   * - RU
     - tones (offsets from a)
     - pilots (offsets from the RU's first tone)
   * - 106
     - [1, 106], [108, 213]
     - 6, 32, 73, 99
   * - 52
     - [1, 52], [55, 106], [108, 159], [162, 213]
     - 6, 19, 32, 45
   * - 26
     - [1, 26], [27, 52], [55, 80], [81, 106], [108, 133], [134, 159],
       [162, 187], [188, 213], [216, 241]
     - 6, 19

Its 996-tone and 242- and 484-tone pilots are those of an 80 MHz HE PPDU.
The 996-tone set has +-24, +-92, +-158 and +-226 in place of +-18, +-86,
+-152 and +-220, and the inner eight of the 242- and 484-tone set are +-24,
+-50, +-92, +-118, +-158, +-184, +-226 and +-252. Its counts of data and
pilot tones are those of the table above.

Tone values
-----------

Data tones
~~~~~~~~~~

A bit group of N_BPSCS bits arrives in ``enc_data[12s+11:12s]`` with its first
bit b0 in the lowest position. Half of the bits, h = N_BPSCS / 2, go to each
axis: b0 to b(h-1) to I and b(h) to b(2h-1) to Q, each with its first bit as
the most significant bit of a Gray code g. BPSK has h = 1 on I and Q = 0.
The level is ``a = 2 * gray_to_binary(g) - (2^h - 1)``, and the tone is
``(a_I * c, a_Q * c)`` with the scale c of the constellation:

.. list-table::
   :header-rows: 1

   * - code
     - constellation
     - N_BPSCS
     - c
   * - 0
     - BPSK
     - 1
     - 8192
   * - 1
     - QPSK
     - 2
     - 5793
   * - 2
     - 16-QAM
     - 4
     - 2591
   * - 3
     - 64-QAM
     - 6
     - 1264
   * - 4
     - 256-QAM
     - 8
     - 628
   * - 5
     - 1024-QAM
     - 10
     - 314
   * - 6
     - 4096-QAM
     - 12
     - 157

c is round(8192 / sqrt(E)) for the mean energy E of the constellation's odd
integer levels, so every constellation has a mean power of 8192^2. Bits of
``enc_data`` above the group are ignored. Codes 7 and up are taken as 6.

Pilot tones of data symbols
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pilot p of the RU (p = 0 first, in increasing k) in data symbol n (n = 0
first) has the value ``(8192 * v, 0)`` with::

   v = pol[(n + 4) mod 127] * psi[(n + p) mod P]

The pattern psi and its length P follow the RU's number of pilots, as in the
HE pilot mapping (IEEE Std 802.11ax-2021, Pilot subcarriers), which IEEE Std
802.11be-2024 (Pilot subcarriers) keeps for RUs up to 996 tones. RUs of 2x996
and 4x996 tones take the pattern of eight as well.

.. list-table::
   :header-rows: 1

   * - RU
     - pilots
     - P
     - psi
   * - 26 tones
     - 2
     - 2
     - 1, -1
   * - 52 and 106 tones
     - 4
     - 4
     - 1, 1, 1, -1
   * - 242 tones and larger
     - 8 or more
     - 8
     - 1, 1, 1, -1, -1, 1, 1, 1

pol is the polarity sequence from the seven-bit scrambler x^7 + x^4 + 1
started with all ones. Each step forms ``t = x7 xor x4``, shifts
``x7..x2 <= x6..x1`` and ``x1 <= t``, and outputs t. Output 0 gives +1 and
output 1 gives -1. The sequence begins +1, +1, +1, +1, -1, -1, -1, +1.

Training tones
~~~~~~~~~~~~~~

Training tones come from the 256 x 32 training table, loaded over APB.

.. list-table::
   :header-rows: 1

   * - field
     - tones j
     - words
     - entry for tone j
   * - LTF, 4x
     - -2048 to 2047
     - 0 to 127
     - bit t mod 32 of word t >> 5, with t = j + 2048
   * - LTF, 2x
     - -1024 to 1023
     - 128 to 191
     - bit t mod 32 of word 128 + (t >> 5), with t = j + 1024
   * - STF
     - -256 to 255
     - 192 to 223
     - bits [2u+1:2u] of word 192 + (t >> 4), with t = j + 256 and u = t mod 16

An LTF entry of 0 gives (8192, 0) and 1 gives (-8192, 0). An STF entry of 0
or 1 gives (0, 0), 2 gives (5793, 5793) and 3 gives (-5793, -5793). A
training tone whose grid tone k is a null tone of the RU is (0, 0). Words
224 to 255 are not used.

P matrix
~~~~~~~~

LTF symbol n (n = 0 to N_LTF - 1) of stream s is multiplied by an entry of
the N_LTF x N_LTF matrix P: row i = i0 + s on data tones, and row 0 on pilot
tones. The entry is passed on as a phase in sixths of a turn, e = 0 to 5,
meaning exp(j 2 pi e / 6). Entries of +1 are e = 0 and of -1 are e = 3.

::

   P1 = [ 1 ]

   P2 = [ 1 -1 ]
        [ 1  1 ]

   P4 = [  1 -1  1  1 ]
        [  1  1 -1  1 ]
        [  1  1  1 -1 ]
        [ -1  1  1  1 ]

   P6[r][c] = w^(r c), negated in columns c = 1 and c = 5,
              with w = exp(-j 2 pi / 6)

   P8 = [ P4  P4 ]
        [ P4 -P4 ]

For P6 the phase is e = (-r c) mod 6, plus 3 in columns 1 and 5. A row at or
beyond N_LTF has e = 0. The set must have i0 + (number of streams) <= N_LTF
for the standard's training to hold, which the block does not check. The STF
and data symbols carry no P entry.

Cyclic shift
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - space-time stream i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - T_CS (ns)
     - 0
     - -400
     - -200
     - -600
     - -350
     - -650
     - -100
     - -750
   * - T_CS (samples at 320 Msps)
     - 0
     - -128
     - -64
     - -192
     - -112
     - -208
     - -32
     - -240

Pre-correction
--------------

Each tone of stream s is turned by the phase::

   d     = 16 G + 16 T_CS(i0 + s) + toff        (units of 1/16 sample)
   ramp  = (-k * d * 16) mod 2^20               (units of 2^-20 turn)
   theta = (ramp + P6TAB[e]) mod 2^20
   P6TAB = 0, 174763, 349525, 524288, 699051, 873813

where k is the tone's grid index, G the block's guard interval (0 for the
STF), toff the signed 16-bit timing offset of the set and e the P entry (0
outside LTF symbols). Only d mod 2^16 matters, so d is kept in 16 bits. A
positive d delays the stream.

The rotation is a CORDIC on 20-bit words with 16 iterations, one per
pipeline stage:

1. ``x = I << 2``, ``y = Q << 2``, both 20 bits.
2. Coarse turn: ``t = (theta + 2^17) mod 2^20``, ``q = t[19:18]`` and
   ``z = t[17:0] - 2^17`` (signed). The pair is turned by q quarter turns:
   q = 1 gives (-y, x), q = 2 gives (-x, -y) and q = 3 gives (y, -x).
3. For i = 0 to 15: with ``u = +1`` if z >= 0 and -1 otherwise,
   ``x' = x - u (y >>> i)``, ``y' = y + u (x >>> i)`` and ``z' = z - u A[i]``.

::

   A = 131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
       652, 326, 163, 81, 41, 20, 10, 5

The CORDIC has a gain of 1.646760. The power scale W of the stream (16 bits,
unsigned) then gives the tone::

   I_out = sat16(rnd(x * W, 16))
   Q_out = sat16(rnd(y * W, 16))

A scale of 9949 gives unit gain, and 16384 leaves the CORDIC gain in. Null
tones are not rotated and leave as (0, 0). Tones of a mapped value (0, 0)
that are not null tones, such as a zero STF entry, pass through the
rotation and also leave as (0, 0).

The multiply takes four pipeline stages and the rounding a stage of its
own. The tone side has no latency bound.

Sample path
-----------

Sequencer
~~~~~~~~~

For each block, stream s forwards the L samples that the IFFT returns and
captures the first G of them (all 512 for the STF) in its buffers 2s and
2s + 1, two samples a word: sample 2w in bits [31:0] and sample 2w + 1 in bits
[63:32] of word w, samples 0 to 511 in buffer 2s and 512 to 1023 in buffer
2s + 1. It then replays the captured samples, G of them, or 4 x 512 for the
STF. While a stream replays, its ``ifft_smp_ready`` is low.

Pacing
~~~~~~

The front end takes one sample per stream every 3.5 cycles and has no
backpressure, so the sequencer sends each stream's samples at exactly that
rate. The pacer runs a seven-cycle frame whose cycle 0 is the cycle after the
PPDU's first stream-0 sample is accepted on the IFFT link. Stream 0 has the slots
at frame cycles 0 and 4, and stream 1 at frame cycles 1 and 5. In each slot
the stream's next sample, forwarded or replayed, enters the rotator. The
IFFT must supply each sample before its slot. A slot whose sample is missing
is lost, the front end sees no sample in it, and the stream's sample
sequence goes on in the next slot. The pacer stops after the PPDU's last
sample.

A lost slot is reported in STATUS bit LOST. Each stream of the sequencer
(``tbtx_seq_stream``) keeps a register ``started`` in its control bank,
cleared by reset and by ``go`` and set by the stream's first forwarded
sample. A slot of the stream is lost when::

   lost = slot & active & ~replay & ~buffered & started

where ``buffered`` says that the stream's skid buffer holds a sample.
``active`` rises with ``go`` only on a stream that the PPDU uses and falls
with the stream's final sample, and replay slots take their samples from
the buffers, so slots before the first sample, after the final one, in a
replay, and every slot of stream 1 in a one-stream PPDU are never lost.
``tbtx_seq`` registers the OR of both streams' ``lost`` as ``slot_lost`` in
the pacer's control bank, whose gate is open while the pacer runs, and
passes it to ``tbtx_ctrl`` (Start count and lost slots).

The front end therefore sees stream 0 at cycles F + 7m and F + 7m + 4, and
stream 1 one cycle after each, where F is the cycle of the PPDU's first
front-end sample. Since the slots of the two streams never meet, one rotator
lane serves both.

CFO rotation
~~~~~~~~~~~~

Each stream has a 32-bit phase accumulator, cleared when a PPDU is started.
Every sample that leaves the sequencer, guard-interval replays and STF
repetitions included, is turned by the accumulator's value, and the
accumulator then adds the set's CFO step in the same cycle.

The rotator lane reads its own 256 x 64 sine table, loaded over APB. The top
11 bits of the phase, a = phase[31:21], address it: a[10:9] is the quadrant,
a[8:1] the row and a[0] the pair in the word. Pair 0 is in bits [31:0] and
pair 1 in bits [63:32], each with the cosine in the upper and the sine in the
lower half, 16 bits each. For the table row read, with entry (c, s), the
quadrant gives:

.. list-table::
   :header-rows: 1

   * - quadrant
     - 0
     - 1
     - 2
     - 3
   * - (C, S)
     - (c, s)
     - (-s, c)
     - (-c, -s)
     - (s, -c)

C and S are 17 bits, so that -(-32768) is exact. A sample (I, Q) leaves as::

   I_out = sat16(rnd(I * C - Q * S, 15))
   Q_out = sat16(rnd(I * S + Q * C, 15))

The table intended for use holds entry e = 0 to 511 as
c = round(32767 cos(2 pi e / 2048)) and s = round(32767 sin(2 pi e / 2048)),
and the MAC loads it. The block uses whatever was loaded.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - sample path, first IFFT sample to first front-end sample
     - cycles
   * - IFFT input register, sequencer forward register
     - 2
   * - phase accumulate and table address, SRAM read, SRAM output register
     - 3
   * - complex multiply by the table entry (four stages), round and saturate
     - 5
   * - front-end output register
     - 1
   * - total
     - 11

If the stream-0 handshake of the PPDU's first IFFT sample is in cycle c,
``fe_valid[0]`` and ``fe_first[0]`` are high in cycle c + 11. The bound is 14
cycles, and the value is the same for every PPDU.

Receive pipe
------------

``rx_in_valid`` and ``rx_in_data`` appear on ``rx_out_valid`` and
``rx_out_data`` exactly two cycles later. The data stages load only when
their valid is high, so in a cycle with ``rx_out_valid`` low,
``rx_out_data`` holds the value of the last valid beat. The pipe has no reset
and runs through a ``clk`` reset.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - APB slave
     - ``tbtx_apb``
     - registers, shadow set, table staging, pclk side of every crossing
   * - control
     - ``tbtx_ctrl``
     - start and busy, active set, table writes, IFFT flush, clk side of
       every crossing
   * - tone mapper
     - ``tbtx_tone_map``
     - encoder link, per-stream block and tone counters, credits, stream
       choice, tone plan, QAM mapping, pilots
   * - training generator
     - ``tbtx_train``
     - training table, STF and LTF tones, P entry per tone
   * - pre-corrector
     - ``tbtx_precorr``
     - ramp, CORDIC, power scale, rounding, output FIFOs, tone link
   * - symbol sequencer
     - ``tbtx_seq``
     - sample link, pacer and lost slots, forward, capture and replay
       through four buffers
   * - CFO rotator
     - ``tbtx_rotator``
     - phase accumulators, sine table, quadrant fold, complex multiply,
       front-end output
   * - receive pipe
     - ``tbtx_rx_pipe``
     - two register stages
   * - wrappers
     - ``tbtx_sram_256x64``, ``tbtx_sram_256x32``, ``tbtx_clock_gate``,
       ``tbtx_sync``, ``tbtx_reset_sync``
     - one kit cell or macro each

The top module's parameter ``LANES`` (1 or 2) sets the number of
pre-corrector and rotator lanes and nothing else. At 1 one lane serves both
streams, tagged by stream. At 2 each stream has its own lane, and on the
sample side its own sine table, which makes seven SRAMs. The tone sources
give one tone per cycle at either value.

Tone side
~~~~~~~~~

The tone mapper keeps, for each stream, a block counter (STF, the LTFs, then
the data symbols) and a tone counter. In each cycle it issues at most one
tone, for a stream that has a credit and whose next tone is ready. A data
tone is ready when a bit group of its stream is waiting in the encoder link's
skid buffer; every other tone is always ready. When both streams can go, the
stream that did not go last time goes. The credit counter of each stream
starts at the depth of its output FIFO (32 tones), falls by one for each
tone issued and rises by one for each tone that leaves on the tone link, so
no ready signal crosses the pipeline and an IFFT that takes one stream's
whole block first cannot deadlock the other.

The issued tone passes through the training generator, which reads the
training table for STF and LTF tones and sets the P entry, and then the
pre-corrector. The pipelines never stall. Each stage is loaded by its own
valid, and a stage that is not loaded keeps its multiplier inputs.

Sample side
~~~~~~~~~~~

The IFFT sample link has a two-entry skid buffer per stream. The sequencer
takes samples from it in the stream's pacer slots, captures and replays, and
hands one sample per slot to the rotator with its stream tag.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

The units meet at these signals. All are registered at their source.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
   * - ``tbtx_apb``
     - ``tbtx_ctrl``
     - shadow fields; ``arm_req``, ``tbl_req`` (levels); table staging
       (row, table, 64-bit data); ``cnt_ack`` (level)
   * - ``tbtx_ctrl``
     - ``tbtx_apb``
     - ``arm_ack``, ``arm_hold``, ``tbl_ack``, ``tbl_open``, ``cnt_req``
       (levels); ``cnt_data`` (16 bits) and ``cnt_lost``, held while
       ``cnt_req`` differs from ``cnt_ack``
   * - ``tbtx_ctrl``
     - tone and sample units
     - ``go`` (one-cycle pulse at a taken start), the active set, table
       write (``tbl_we``, table, row, data)
   * - ``tbtx_tone_map``
     - ``tbtx_train``
     - valid, stream, block kind, LTF number, j, tone class, last, mapped
       value
   * - ``tbtx_train``
     - ``tbtx_precorr``
     - valid, stream, block kind, j, null, last, tone value, P entry
   * - ``tbtx_precorr``
     - ``tbtx_tone_map``
     - ``tone_pop[1:0]``, a pulse for each tone that leaves on the tone link
   * - ``tbtx_seq``
     - ``tbtx_rotator``
     - valid, stream, first, last, sample
   * - ``tbtx_rotator``
     - ``tbtx_ctrl``
     - ``fe_last``: high with the PPDU's last front-end sample
   * - ``tbtx_seq``
     - ``tbtx_ctrl``
     - ``slot_lost``: high in the cycle after a lost slot of either stream

Every synchronizer sits in the receiving unit.

Start count and lost slots
~~~~~~~~~~~~~~~~~~~~~~~~~~

Refused starts are counted in ``refused_pending`` on the ``clk`` side and
sent to ``tbtx_apb`` in batches over a four-phase handshake. A batch is
launched when the handshake is idle on the ``clk`` side and there is
something to send. The launch loads ``cnt_data`` with the count and
``cnt_lost`` with the lost-slot flag, clears the count and raises
``cnt_req``. ``tbtx_apb`` takes the batch when it sees ``cnt_req``, adds
``cnt_data`` to REFUSED, sets LOST if ``cnt_lost`` is high, and raises
``cnt_ack``. ``cnt_req`` falls when the ``clk`` side sees the
acknowledge, and the next batch waits until it has seen ``cnt_ack`` fall.

::

   launch    = ~cnt_req & ~cnt_ack_seen & ((refused_pending != 0) | lost_flag) & ~rst_q
   lost_flag <= ~rst & (slot_lost | (lost_flag & ~(cnt_req & cnt_ack_seen & cnt_lost)))
   lost      <= ~prst & ((cnt_take & cnt_lost) | (lost & ~arm_apply))

``cnt_ack_seen`` is ``cnt_ack`` after its synchronizer, ``cnt_take`` is the
``pclk`` cycle that takes a batch, and ``arm_apply`` the cycle in which an
ARM write is taken, which also clears COMMITTED. A lost slot in the cycle
that acknowledges a batch keeps the flag set for the next one.

.. list-table::
   :header-rows: 1

   * - register
     - unit
     - clock
     - set or loaded
     - cleared
   * - ``started`` (one per stream)
     - ``tbtx_seq_stream``
     - the stream's control gate
     - the stream's first forwarded sample
     - ``clk`` reset, ``go``
   * - ``slot_lost``
     - ``tbtx_seq``
     - the pacer's control gate
     - a lost slot of either stream
     - ``clk`` reset, a cycle without one
   * - ``lost_flag``
     - ``tbtx_ctrl``
     - ``clk``, ungated
     - ``slot_lost``
     - ``clk`` reset, the acknowledge of a batch that carried it
   * - ``cnt_lost``
     - ``tbtx_ctrl``
     - the batch gate, beside ``cnt_data``
     - ``lost_flag`` at each launch
     - no reset
   * - ``lost`` (STATUS bit 8)
     - ``tbtx_apb``
     - ``pclk``, ungated
     - a batch taken with ``cnt_lost`` high
     - ``pclk`` reset, a taken ARM write

``cnt_req``, ``cnt_data`` and ``cnt_lost`` have no reset, and the
synchronizer of ``cnt_ack`` keeps tracking through a ``clk`` reset, so a
batch in flight finishes and a ``clk`` reset loses only the refusals and the
lost-slot flag not yet sent.

In its own reset ``tbtx_apb`` acknowledges only the batch that it saw at
the reset's first edge (``prst_last``, the reset one ``pclk`` edge earlier,
is still low then) and holds every later request until the release, when
it takes it as usual. While it also sees the ``clk`` reset, through the
two-flop synchronizer ``u_sync_rst`` of the ``clk`` internal reset, it
acknowledges every request, which clears the request that ``cnt_req`` may
hold at power-up::

   cnt_ack  <= cnt_req_sync & (~prst | ~prst_last | clk_rst_sync | cnt_ack)
   cnt_take  = cnt_req_sync & ~cnt_ack & ~prst

Clocked reset of the enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The internal reset is asserted at any phase of ``clk``, and a register
takes it at its next edge. An enable that contains it and feeds both the
latch of a clock gate over registers without reset and another capture
point could be seen by one of them and not by the other. ``tbtx_ctrl``
therefore gives these enables ``rst_q``, the internal reset registered on
``clk``, which changes only at an edge:

.. list-table::
   :header-rows: 1

   * - enable
     - loads
     - with
   * - ``take & ~rst_q``
     - the active set (``u_cg_active``)
     - ``go``, ``busy`` and ``arm_ack``, which the reset overrides
   * - ``tbl_write & ~rst_q``
     - the row and data of a table write (``u_cg_table``)
     - ``tbl_we_train`` and ``tbl_we_sine``, which the reset overrides
   * - ``launch``
     - ``cnt_data`` and ``cnt_lost`` (``u_cg_batch``)
     - ``cnt_req``, which has no reset

Registers with a reset keep the plain term, since their reset overrides it,
and the count moves into a batch on the ready term without ``rst_q``,
because it is empty whenever ``rst_q`` and the reset differ outside reset.
Every other gate over registers without reset has an enable that the reset
can only open, or only gates the APB shadow and staging registers, where a
write cut off by ``presetn`` may or may not take effect (interface
description, ``pclk`` reset alone). The reset enable check
(``scripts/reset_enables.py``) proves this on the RTL.

The lost-slot status, the start count's reset handling and the clocked
reset add no clock gate, because the spare cells hold none. ``lost_flag``,
``lost`` and the two stages of ``u_sync_rst`` take the ungated clock of their
domain, since each must see every edge. The two reset copies share gates:

.. list-table::
   :header-rows: 1

   * - copy
     - gate and its enable
     - why the gate passes every change
   * - ``rst_q``
     - the transmit drain gate ``u_cg_drain``, ``tx_work | tx_clock_on``
     - ``rst`` is in ``tx_work``; an edge that loads ``rst_q`` with 1 also
       sets ``tx_clock_on`` and loads ``tx_drain``, so ``tx_clock_on`` is
       still high at the edge after ``rst`` falls
   * - ``prst_last``
     - the written flags' gate ``u_cg_written``,
       ``(|shadow_load) | prst | prst_last``
     - both are in the enable; the flags hold their value at an edge
       without a shadow write

At an edge where its gate is closed, each copy and its reset are both low,
so the copy equals a copy on the free-running clock: ``prst_last`` at every
edge, ``rst_q`` from the first edge at which the drain gate opens, which is
at the latest the first edge of the reset. The other registers share gates
that are already open when they change.

Power
-----

Clock gates are instantiated through ``tbtx_clock_gate``
(``ICGx1_ASAP7_75t_R``, test enable from ``scan_en``). Each unit is gated as
a whole while it has no work, and each pipeline stage and register bank by
its own valid or write enable. Null tones do not load the CORDIC or
multiplier stages. In idle, only the receive pipe's valid flops, the
synchronizers, the start logic and the two ungated registers of the
lost-slot status run, and the receive data stages are gated by valid.

The transmit units (tone mapper, training generator, pre-corrector,
sequencer and rotator, with their SRAMs) take their clock from one more
gate, ``u_cg_tx``, whose output ``gclk_tx`` feeds every unit gate and SRAM
clock below it. Between PPDUs this gate stops the whole transmit side of the
clock tree, which would otherwise run in every cycle only to reach closed
unit gates. Its enable is the register ``tx_clock_on`` in ``tbtx_ctrl``,
which is high:

* from the first edge at which the ``clk`` internal reset is asserted, so
  that the units see the reset from the second edge on,
* from the edge that raises ``go``, set from the same condition that takes
  the start, and while ``ppdu_busy`` is high after it, up to the PPDU's last
  front-end sample or the end of the IFFT flush after a reset (a refused
  start does not open the gate),
* while a table row is requested from the ``pclk`` side, up to the
  acknowledge of its write,
* and for eight cycles after the last of these, so that every pipeline
  stage behind the gate has emptied and closed its own gate first.

``tx_clock_on`` and the four-bit drain counter take their clock from a gate
of their own (``u_cg_drain``), open while any of the conditions above holds
or ``tx_clock_on`` is high. The counter is never left nonzero with
``tx_clock_on`` low, so both registers stop in idle with the transmit gate.
``tx_clock_on`` drives the gate's enable alone, with no logic after the
register, because the gate sits near the root of the tree and its enable
loses the tree's insertion delay from its setup time. For the same reason
the gate does not take the reset directly: the reset would reach it late and
at any phase of the clock. The gate changes no output: a unit
gate or SRAM below it never has its enable asserted while it is closed.
Because ``tx_clock_on`` rises with ``go``, the first taken start after idle
reaches the units in the same cycle as before, so the latency of the first
front-end sample is unchanged.

Power is measured at SS 100 C on the routed netlist over one window in each
of three runs: from ``ppdu_start`` to the last front-end sample, after the
tables are loaded. The idle run has no PPDU and the receive bus at full rate
(``rx_in_valid`` high one cycle in seven), over a window of the same length.
Idle and partial-load power are given as shares of full-load
standard-cell power.

Timing plan
-----------

Every register is a scan flop (``SDFHx1``, 84 ps clock to output and 34 ps
setup at SS in LVT). From the 892.8 ps period, 27 ps of uncertainty and 5%
derates leave about 700 ps of Liberty delay a stage, wires included.
Multipliers take four stages, the CORDIC one iteration a stage, and
rounding a stage of its own. Base cells are LVT. SLVT is kept for repair, at
most 32% of cells and less where idle power needs it. RVT serves hold and
paths with slack.

Crossings are synchronized level handshakes. Their bound is
``set_max_delay -ignore_clock_latency`` of one ``clk`` period with
``set_false_path -hold``. No multicycle path is used.

Floorplan
---------

The outline is a rectangle, 1:1.3 wide to tall, at 54% utilization, set from
the first synthesis. Data flows from the west edge north, down through the
middle and out to the south. The receive bus keeps to a strip along the east
edge, its first stage near ``rx_in`` on the south edge and its second near
``rx_out`` on the north edge, so it never crosses the rotator.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - encoder link, PPDU control, APB
   * - north
     - IFFT tone link, IFFT sample link, IFFT flush, receive bus out (east end)
   * - south
     - front-end output, receive bus in (east end)
   * - east
     - scan

The training table sits near the tone mapper in the north-west, the four
sequencer buffers in a row across the middle, and the sine table beside the
rotator in the south. Macros face their pin edge to the logic that uses
them and keep halos and channels for taps and routing. Signals use M1 to M7.
The grid has M1 and M2 rails and a mesh on M8 and M9. The rails reach the
mesh through thin M5 straps at a 5.4 um pitch, because M8 runs parallel to
the rails and a direct stack from M9 would leave the rails under M8 and the
short rows between the SRAMs unconnected. M5 straps also cross each SRAM's
M4 supply pins. Static IR drop is at
most 3% per rail with 1.2 mW per SRAM. SRAM clock pins hang on the register
tree below the transmit gate.

Spare cells for later metal-only changes are placed in groups on a grid
over the standard-cell area (Auklet-TBTX floorplan, Spare cells).
