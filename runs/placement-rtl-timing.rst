Placement after the RTL timing changes
======================================

place-3 left 16 endpoints failing by up to 30.7 ps, all in stages of 27 to
28 logic levels (placement-first.rst). The RTL was changed where the paths
were, and the same flow settings were run again in the ``timing`` variant.

Changes:

* Rotator: the products use the raw table entry, and the quadrant's swap
  and negation are applied in the second multiply stage and at rounding.
  The old fold stage becomes the first partial-product stage, so the
  sample path stays at 11 cycles. 3I, 3Q, -I and -Q are formed a stage
  earlier, so each 2-bit digit of the entry only selects a multiple.
* Pre-corrector: the scale multiply and the ramp each gain a stage (the
  tone side has no latency bound), with 3x formed once.
* CORDIC: each step keeps its own copies of the direction bit.
* Tone map: the scale products are split into 4-bit pieces.
* Ports: ``ifft_smp_valid`` and ``ifft_tone_ready`` now load only their port
  and skid flops, and the pacer start and ``tone_pop`` come from those flops.

The first try (place-4) selected the rotator's products by a pair-select
bit with about 90 loads and made the rotator worse, -26.2 ps. The pair
select is stored twice, in opposite polarities, in place-5.

.. list-table::
   :header-rows: 1

   * - group
     - place-3 (ps)
     - place-5 (ps)
     - worst path in place-5
   * - rotator
     - -30.7
     - +46.0
     - ``table_even`` to ``part_is[0][18]``
   * - pre-corrector round
     -
     - +53.9
     - ``u_mult.x_out[35]`` to ``tone_i[7]``
   * - scale multiply
     - -7.9
     - +142.7
     -
   * - CORDIC
     - +0.3
     - +147.4
     -
   * - tone map
     - -1.1
     - +154.2
     -
   * - sequencer
     - +62.1
     - +166.2
     -
   * - ramp
     - +0.5
     - +170.2
     -

The flow reports::

   tns max 0.00
   wns max 0.00
   worst slack max 45.99
   Design area 9892 um^2 53% utilization.

Synthesis went from 39,937 to 37,258 cells, since selecting multiples
builds smaller adders than the generic multipliers did. The group figures
were read with placement parasitics by a script of the RTL run, which read
about 7 ps worse than the flow's own report on place-3. The bench passes on
this RTL with the same 11-cycle latency. The rotator's pair-select fanout
is still its limit.
