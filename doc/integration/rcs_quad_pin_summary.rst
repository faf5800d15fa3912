.. ============================================================================
.. rcs_quad_pin_summary.rst  Pin summary of rcs_quad, generated
.. ============================================================================

.. Written by flow/common/pin_list.tcl (make handoff-doc) from the final
.. database of run r20. Do not edit.

.. list-table:: Pins of ``rcs_quad`` by interface, run r20
   :header-rows: 1
   :widths: 16 7 6 6 18 14 10 23

   * - Interface
     - Edge
     - Layer
     - Pins
     - First pin
     - Span (um)
     - Pitch (um)
     - Order
   * - BIST
     - north
     - M5
     - 18
     - ``bist_clear`` at x = 1.884
     - 1.884 to 10.956
     - 0.480 to 1.008
     - west to east: ``bist_clear``, ``bist_fail[0]`` to ``[3]``, ``bist_mode``, ``bist_op_addr[0]`` to ``[7]``, ``bist_op_alt``, ``bist_op_data``, ``bist_op_valid``, ``bist_op_write``
   * - configuration
     - north
     - M5
     - 24
     - ``cfg_age_limit[0]`` at x = 11.436
     - 11.436 to 24.636
     - 0.480 to 1.008
     - west to east: ``cfg_age_limit[0]`` to ``[7]``, ``cfg_drop_count[0]`` to ``[15]``
   * - dispatch
     - north
     - M5
     - 75
     - ``disp_chan[0]`` at x = 25.164
     - 25.164 to 66.060
     - 0.480 to 1.104
     - west to east: ``disp_chan[0]`` to ``[1]``, ``disp_chan_ready[0]`` to ``[3]``, ``disp_die[0]`` to ``[2]``, ``disp_entry[0]`` to ``[63]``, ``disp_turn_full``, ``disp_valid``
   * - clock, reset, scan enable
     - north
     - M5
     - 3
     - ``clk`` at x = 67.068
     - 67.068 to 68.076
     - 0.480 to 0.528
     - west to east: ``clk``, ``rst_n``, ``scan_en``
   * - retire
     - north
     - M5
     - 7
     - ``retire_slot[0]`` at x = 68.556
     - 68.556 to 72.156
     - 0.480 to 1.056
     - west to east: ``retire_slot[0]`` to ``[5]``, ``retire_valid``
   * - credit
     - north
     - M5
     - 6
     - ``credit_chan[0]`` at x = 72.636
     - 72.636 to 75.084
     - 0.480 to 0.528
     - west to east: ``credit_chan[0]`` to ``[1]``, ``credit_die[0]`` to ``[2]``, ``credit_valid``
   * - completion
     - north
     - M5
     - 51
     - ``cpl_data[0]`` at x = 75.612
     - 75.612 to 103.404
     - 0.480 to 1.056
     - west to east: ``cpl_data[0]`` to ``[48]``, ``cpl_ready``, ``cpl_valid``
   * - scan chains
     - north
     - M5
     - 40
     - ``scan_in[0]`` at x = 3.420
     - 3.420 to 101.340
     - 0.240 to 4.944
     - west to east: ``scan_in[k]`` and ``scan_out[k]`` side by side, k from 0 to 19
   * - channel 0
     - south
     - M5
     - 124
     - ``chan_desc_valid[0]`` at x = 1.164
     - 1.164 to 22.764
     - 0.144 to 0.720
     - west to east: ``chan_desc_valid[0]``, ``chan_desc_data[0]`` to ``[67]``, ``chan_ready[0]``, ``chan_done_valid[0]``, ``chan_done_ready[0]``, ``chan_done_data[0]`` to ``[51]``
   * - channel 1
     - south
     - M5
     - 124
     - ``chan_desc_valid[1]`` at x = 23.484
     - 23.484 to 45.084
     - 0.144 to 0.720
     - west to east: ``chan_desc_valid[1]``, ``chan_desc_data[68]`` to ``[135]``, ``chan_ready[1]``, ``chan_done_valid[1]``, ``chan_done_ready[1]``, ``chan_done_data[52]`` to ``[103]``
   * - channel 2
     - south
     - M5
     - 124
     - ``chan_desc_valid[2]`` at x = 59.676
     - 59.676 to 81.324
     - 0.144 to 0.720
     - west to east: ``chan_desc_valid[2]``, ``chan_desc_data[136]`` to ``[203]``, ``chan_ready[2]``, ``chan_done_valid[2]``, ``chan_done_ready[2]``, ``chan_done_data[104]`` to ``[155]``
   * - channel 3
     - south
     - M5
     - 124
     - ``chan_desc_valid[3]`` at x = 81.996
     - 81.996 to 103.596
     - 0.144 to 0.720
     - west to east: ``chan_desc_valid[3]``, ``chan_desc_data[204]`` to ``[271]``, ``chan_ready[3]``, ``chan_done_valid[3]``, ``chan_done_ready[3]``, ``chan_done_data[156]`` to ``[207]``
   * - lane 0
     - south
     - M5
     - 37
     - ``lane_req_valid[0]`` at x = 45.708
     - 45.708 to 52.044
     - 0.144 to 0.672
     - west to east: ``lane_req_valid[0]``, ``lane_req_data[0]`` to ``[34]``, ``lane_ready[0]``
   * - lane 1
     - south
     - M5
     - 37
     - ``lane_req_valid[1]`` at x = 52.716
     - 52.716 to 59.052
     - 0.144 to 0.720
     - west to east: ``lane_req_valid[1]``, ``lane_req_data[35]`` to ``[69]``, ``lane_ready[1]``
   * - supply ``VSS``
     - area
     - M6
     - 25
     - strap at y = 1.593
     - 1.593 to 131.193
     - 5.400
     - horizontal straps, south to north
   * - supply ``VDD``
     - area
     - M6
     - 25
     - strap at y = 1.977
     - 1.977 to 131.577
     - 5.400
     - horizontal straps, south to north
