First placements
================

Three placement runs were made on the first full RTL (commit 64829f3) at
``LANES`` = 1, with scan flops in place, 5% derates and 27 ps of setup
uncertainty at SS. The outline is 121.392 x 157.41 um (core 119.232 x
155.25 um) at 53.8% utilization after the floorplan.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global placement (min)
     - WNS (ps)
     - TNS (ps)
   * - place-1
     - stock routability loop, 16.2 um receive fences
     - 11
     - -39.2
     - -141.4
   * - place-2
     - routability loop off (a trial global route of place-1 used 13.9% of
       the tracks with no overflow), 8.1 um fences, buffered scan-enable tree
     - 5
     - -33.2
     - -147.8
   * - place-3
     - the repair keeps its last pass
     -
     - -30.7
     - -133.4

All 16 failing endpoints of place-3 are in three arithmetic stages whose
logic depth is 27 to 28 levels. The flow cannot fix them, so the RTL is
changed instead.

.. list-table:: worst path per pipeline group, place-3
   :header-rows: 1

   * - group
     - start and end
     - slack (ps)
     - main delay
   * - rotator
     - ``fold_i[2]`` to ``mul1_is_high[23]``
     - -30.7
     - 28 levels in multiply stage 1
   * - scale multiply
     - ``u_mult.x_part[1][4]`` to ``x_low[27]``
     - -7.9
     - 27 levels of partial-sum adder
   * - tone map
     - ``s3_level_i[3]`` to ``s4_low_i[14]``
     - -1.1
     - clock to output 112 ps at fanout, 19 levels
   * - CORDIC
     - ``u_step_4.z_out[14]`` to ``u_step_5.y_out[18]``
     - +0.3
     - direction-bit fanout, 22 levels
   * - pre-corrector ramp
     - ``prod_pphase[2]`` to ``turn[19]``
     - +0.5
     - 27 levels
   * - sequencer
     - ``ifft_smp_valid[0]`` to ``u_seq.frame[2]``
     - +62.1
     - 8 levels after the port
   * - APB
     - ``u_ctrl.cnt_data[0]`` to ``u_apb.refused[10]``
     - +90.6
     - crossing under its 892.8 ps bound
   * - control
     - ``u_rst_clk.release_n`` to ``u_ctrl.refused_pending[13]``
     - +97.9
     - reset fanout
   * - training
     - ``u_ctrl.act_i0[1]`` to ``t2_pphase[2]``
     - +186.6
     -
   * - receive pipe
     - ``rx_in_data`` to ``middle_data``
     - +446
     -

The sequencer path also shows that ``ifft_smp_valid`` reaches flops other
than its skid buffer's, against the port rule. Both findings go back to the
RTL. Hold is -9.1 ps at FF on the SRAM write data with ideal clocks, which
the clock tree step has to repair.

The floorplan check passes on place-3. The early sign-off run gives SIGNOFF
PARTIAL with lock, placement, constrained, exceptions and sdc passing in
both modes.
