Integration notes
=================

``auklet_tbtx`` is delivered as a hardened block with its GDS, LEF abstract,
Liberty timing views, netlist, SPEF and the constraints of both modes. This
page lists what the level above must provide and what it can rely on.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - signal
     - requirement
   * - ``clk``
     - 1.12 GHz (892.8 ps), 3.5 times the 320 MHz sample clock, 10 ns in
       scan shift
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk``
   * - ``rst_n``, ``presetn``
     - asserted asynchronously, each with its clock running for at least
       three cycles around its release

Either reset can be applied alone. The receive bus passes through a
``clk`` reset unchanged, and a ``pclk`` reset does not disturb a running
PPDU. The outcome of each reset is given in the interface description
(Resets).

Port timing
-----------

Budgets are external delays in the ``func`` mode, counted from the mean
clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - input and output delay
   * - ``enc_*``, ``ppdu_*``
     - west
     - 360 ps
   * - ``apb_*``
     - west
     - 4.0 ns on ``pclk``
   * - ``ifft_*``
     - north
     - 400 ps
   * - ``fe_*``
     - south
     - 450 ps
   * - ``rx_in_*``
     - south, east end
     - 360 ps
   * - ``rx_out_*``
     - north, east end
     - 360 ps
   * - ``scan_*``
     - east
     - 4.0 ns in ``shift``

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF
in both modes.

IFFT engine
-----------

The engine must:

* take each stream's tones in blocks of exactly L tones and return exactly
  L samples for each block, in block order;
* return every sample of a stream before that stream's pacer slot needs it,
  so each block's samples must start arriving within the replay time of the
  block before (G samples at 3.5 cycles each, or 2,048 samples for the STF);
* answer ``ifft_flush`` by dropping every tone and sample of this block's
  streams that it holds and raising ``ifft_flush_ack`` until the flush
  request falls.

The engine may take either stream's tones in any order, one stream's whole
block first included.

Front end
---------

The front end receives one sample per stream every 3.5 cycles with no
backpressure. ``fe_first`` marks each stream's first sample of a PPDU, which
comes exactly 11 cycles after the PPDU's first stream-0 sample on the IFFT
sample link. A missing sample in a pacer slot means that the IFFT was late,
and it is not made up.

MAC
---

The MAC loads the training and sine tables while TABLES_OPEN is high,
writes the shadow set and arms it, and then pulses ``ppdu_start`` at the SIFS
boundary. It can withdraw an armed set with DISARM. The register map and
every error outcome are in the interface description (APB).
