Worst paths of the signed-off layout
====================================

This record lists the worst paths of the final layout from the whole sign-off
run ``final-2`` (the layout of ``final-1`` rebuilt from the fixed outline,
``SIGNOFF PASS``), so that a later speed grade starts from them. The tables come
from the per-endpoint slack tables of sign-off's timing views
(``timing/MODE/CORNER/sta.tsv`` in the run folder) by
``python3 scripts/worst_paths.py build/signoff/full``; each endpoint appears
once, with the start of its worst path. The stage is the loop stage of the
specification (section The loop) that the endpoint register belongs to, or for
an output port the stage of its launching register. Slack is in ps, setup at
SS (0.63 V, 100 C) with 5% derates and 27 ps uncertainty, hold with 8 ps.

.. code-block:: text

   Setup, mode func, SS
      slack ps  lane  stage                               start -> end
          37.3     1  L3 filter partial sums              u_filter.product_l2[10][0]/QN -> u_filter.partial_low_l3[1][24]/D
          42.7     1  L3 filter partial sums              u_filter.product_l2[10][0]/QN -> u_filter.partial_low_l3[1][25]/D
          42.8     0  L2 filter products                  u_operand_delay.g_stage[1].window_held[51]/QN -> u_filter.product_l2[2][21]/D
          44.5     1  L4 filter sum                       u_filter.partial_low_l3[1][4]/QN -> u_filter.sum_l4[1][25]/D
          44.7     0  L8 LMS term                         u_lms_update.entry_index[2]/QN -> u_lms_update.term_l8[6][2]/D
          45.1     0  L2 filter products                  u_operand_delay.g_stage[1].window_held[148]/QN -> u_filter.product_l2[6][21]/D
          45.5     1  L2 filter products                  u_operand_delay.g_stage[1].window_held[158]/QN -> u_filter.product_l2[13][23]/D
          46.2     0  L8 LMS term                         u_lms_update.entry_index[2]/QN -> u_lms_update.term_l8[6][1]/D
          46.4     0  L2 filter products                  u_filter.coefficient_l1[97]/QN -> u_filter.product_l2[8][17]/D
          46.6     0  L2 filter products                  u_operand_delay.g_stage[1].window_held[148]/QN -> u_filter.product_l2[6][23]/D

   Worst setup slack by stage of the endpoint, mode func, SS
          37.3  L3 filter partial sums (417 endpoints, 2 under 50 ps)
          42.8  L2 filter products (1344 endpoints, 11 under 50 ps)
          44.5  L4 filter sum (144 endpoints, 1 under 50 ps)
          44.7  L8 LMS term (728 endpoints, 3 under 50 ps)
          52.9  coefficient SRAM inputs (464 endpoints, 0 under 50 ps)
          61.6  output queue (2610 endpoints, 0 under 50 ps)
          83.8  bank control and swap (92 endpoints, 0 under 50 ps)
         125.5  configuration (1628 endpoints, 0 under 50 ps)
         125.9  L10 accumulate and bank load (1792 endpoints, 0 under 50 ps)
         126.7  L5 round and saturate (263 endpoints, 0 under 50 ps)
         142.3  front end and window (7190 endpoints, 0 under 50 ps)
         146.9  loop entry (802 endpoints, 0 under 50 ps)
         175.6  L1 window and coefficients (5726 endpoints, 0 under 50 ps)
         184.2  L8/L9 LMS (942 endpoints, 0 under 50 ps)
         289.7  coefficient store and write-back (934 endpoints, 0 under 50 ps)
         324.0  other (10 endpoints, 0 under 50 ps)
         397.3  L6/L7 caller and error (182 endpoints, 0 under 50 ps)
         497.6  line buffer SRAM inputs (420 endpoints, 0 under 50 ps)
         587.1  line buffer SRAM read (paths from its outputs) (360 endpoints, 0 under 50 ps)
         613.1  coefficient SRAM read (paths from its outputs) (448 endpoints, 0 under 50 ps)

   Hold, mode func, FF
      slack ps  lane  stage                               start -> end
           7.9     0  L6/L7 caller and error              u_config.target_b[2]/QN -> u_caller.sign_off_a[1]/SI
           8.1     1  front end and window                u_front_end.u_input_port.entry_1[65]/QN -> u_front_end.u_input_port.entry_0[45]/SI
           8.5     1  L1 window and coefficients          u_operand_delay.g_stage[6].window_held[58]/QN -> u_operand_delay.g_stage[7].window_held[58]/D
           8.9     1  L1 window and coefficients          u_operand_delay.g_stage[6].window_held[9]/QN -> u_operand_delay.g_stage[7].window_held[9]/D
           9.0     1  L1 window and coefficients          u_operand_delay.g_stage[6].window_held[82]/QN -> u_operand_delay.g_stage[7].window_held[82]/D

   Hold, mode func, SS
      slack ps  lane  stage                               start -> end
          27.4     1  front end and window                u_front_end.u_input_port.entry_1[65]/QN -> u_front_end.u_input_port.entry_0[45]/SI
          29.0     0  front end and window                u_front_end.u_line_buffers.head_1[2][22]/QN -> u_front_end.u_input_port.write_pointer/SI
          29.1     1  L1 window and coefficients          u_operand_delay.g_stage[6].window_held[58]/QN -> u_operand_delay.g_stage[7].window_held[58]/D
          29.3     1  L1 window and coefficients          u_operand_delay.g_stage[6].window_held[9]/QN -> u_operand_delay.g_stage[7].window_held[9]/D
          29.8     1  front end and window                u_front_end.u_line_buffers.write_data[29]/QN -> u_front_end.u_line_buffers.write_data[54]/SI

   Setup, mode shift, SS
      slack ps  lane  stage                               start -> end
        2507.6     1  output queue                        m1_axis_tready -> u_output_port.free_count[3]/D
        2508.8     1  output queue                        m1_axis_tready -> u_output_port.free_count[4]/D
        2510.0     0  output queue                        m0_axis_tready -> u_output_port.free_count[3]/D

   Input ports to registers, mode func, SS (slack against the 365 ps input delay)
      slack ps  lane  stage                               start -> end
          61.6     1  output queue                        m1_axis_tready -> u_output_port.free_count[3]/D
          62.8     1  output queue                        m1_axis_tready -> u_output_port.free_count[4]/D
          64.0     0  output queue                        m0_axis_tready -> u_output_port.free_count[3]/D
          66.3     0  output queue                        m0_axis_tready -> u_output_port.free_count[4]/D
          98.4     1  output queue                        m1_axis_tready -> u_output_port.free_count[2]/D

   Registers to output ports, mode func, SS (slack against the 410 ps output delay)
      slack ps  lane  stage                               start -> end
         279.8     0  output queue                        u_output_port.m_axis_tuser[1]/QN -> m0_axis_tuser[1]
         293.2     1  L5 round and saturate               u_filter.corrected_l5[0][13]/QN -> scan_out[4]
         293.7     0  front end and window                u_front_end.u_input_port.s_axis_tready/QN -> s0_axis_tready
         297.1     1  output queue                        u_output_port.m_axis_tdata[29]/QN -> m1_axis_tdata[29]
         299.3     1  output queue                        u_output_port.m_axis_tdata[28]/QN -> m1_axis_tdata[28]


The worst path in full, from the SS setup report:

.. code-block:: text

   Startpoint: g_lane1.u_lane1.u_filter.product_l2[10][0]$_DFF_P_
   Endpoint: g_lane1.u_lane1.u_filter.partial_low_l3[1][24]$_DFF_P_
     0.2518 ^ clkbuf_leaf_2__013304_/Y (BUFx16f_ASAP7_75t_L)       launch clock, behind u_gate_l2
     0.2539 ^ ...product_l2[10][0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.3298 v ...product_l2[10][0]$_DFF_P_/QN
     0.3661 v _072849_/Y (OR2x2_ASAP7_75t_L)
     ...      14 FAx1 carry and sum stages, two AO21, three INVx1, one XNOR2
     1.0580 v ...partial_low_l3[1][24]$_DFF_P_/D                    data arrival
     1.1238 ^ ...partial_low_l3[1][24]$_DFF_P_/CLK                  capture clock, behind u_gate_l3
    -0.0270   clock uncertainty
     0.0167   clock reconvergence pessimism
    -0.0182   library setup time
     1.0953   data required time
     0.0373   slack (MET)

Which structure limits the clock
--------------------------------

The filter's carry-save reduction limits the clock. Its three stages (L2
products, L3 partial sums, L4 sum) hold 17 of the 20 worst endpoints, and the
worst path is one partial sum of L3: 804 ps from the clock pin of a product register
through a chain of 14 full adders in LVT and SLVT. The L8 LMS term (the
intensity selected by ``entry_index``, times the error sign, shifted and
rounded) follows within 8 ps. Next come the write data into the coefficient
SRAM at the bank swap (52.9 ps, an estimate, since the SRAM has a typical view
only) and the output queue's free count from ``m<L>_axis_tready`` (61.6 ps).
The loop's own single-cycle step, the L10 accumulate into the bank, has
125.9 ps, and the caller and error stages (L6, L7) have 397 ps. The SRAM
reads leave over 580 ps.

Four stages lie within 8 ps of each other, so a faster grade needs all of
them shortened together: the filter's reduction split over one more register
stage (the result path may grow to seven stages, as the specification allows)
and the L8 term's intensity select moved ahead of its register. Nothing in
the adaptation loop's one-cycle accumulate limits the clock.

Hold is set by shift paths between neighbouring flops of one chain and by
the operand delay line, whose stages are flop to flop with no logic: 7.9 ps at
FF, on an SI pin (``u_config.target_b[2]`` to ``u_caller.sign_off_a[1]``),
and 27.4 ps at SS. In mode ``shift`` the worst setup path is the same
``tready`` path as in ``func``, with 2,507.6 ps to spare at 5 ns. The inputs'
worst slack against their 365 ps external delay is 61.6 ps, and every other
input path has over 98 ps. The outputs leave at least 279.8 ps against their
410 ps external delay, since each is launched by a port register.

Not read: the full path reports exist for the five worst setup and hold paths
of each view only; for the rest, only the endpoint, its worst start and the
slack were read.
