Synthesis at one and two lanes
==============================

The block was synthesized at the slow corner with both values of ``LANES``
from the first full RTL (commit 64829f3), with the flow's settings of that
commit (LVT first, no adder map, ``-noabc`` off the ABC path).

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - cell area (um2)
     - SRAMs
     - distance from 48,000 cells
   * - 1
     - 39,937
     - 9,250
     - 6
     - 8,063
   * - 2
     - 60,512
     - 12,639
     - 7
     - 12,512

The second lane adds a 16-stage CORDIC, a scale multiplier, a rotator lane
and a sine table, which is most of the 20,575 extra cells. ``LANES`` = 1 is
nearer the estimate of 48,000 cells and is kept. The shared lanes are then
busy 57% of the cycles in a two-stream PPDU.

From the synthesis reports (``synth_stat.txt`` of the ``base`` and ``lanes2``
variants)::

   base:    39937 9.25E+03 cells
   lanes2:  60512 1.26E+04 cells
