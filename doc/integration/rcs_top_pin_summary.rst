.. ============================================================================
.. rcs_top_pin_summary.rst  Pin summary of rcs_top, generated
.. ============================================================================

.. Written by flow/common/pin_list.tcl (make handoff-doc) from the final
.. database of run r20. Do not edit.

.. list-table:: Pins of ``rcs_top`` by interface, run r20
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
   * - host request link
     - north
     - M5
     - 130
     - ``host_req_valid`` at x = 57.408
     - 57.408 to 113.136
     - 0.432
     - west to east: ``host_req_valid``, ``host_req_ready``, ``host_req_data[0]`` to ``[127]``
   * - host completion link
     - north
     - M5
     - 66
     - ``host_cpl_valid`` at x = 211.248
     - 211.248 to 239.328
     - 0.432
     - west to east: ``host_cpl_valid``, ``host_cpl_ready``, ``host_cpl_data[0]`` to ``[63]``
   * - BIST mode and status
     - west
     - M4
     - 27
     - ``mbist_mode`` at y = 211.008
     - 211.008 to 203.520
     - 0.288
     - north to south: ``mbist_mode``, ``mbist_done``, ``mbist_fail[0]`` to ``[24]``
   * - reset and clocks
     - west
     - M4
     - 3
     - ``rst_n`` at y = 203.232
     - 203.232 to 202.656
     - 0.288
     - north to south: ``rst_n``, ``core_clk``, ``scan_clk``
   * - mode pins
     - west
     - M4
     - 2
     - ``scan_mode`` at y = 202.368
     - 202.368 to 202.080
     - 0.288
     - north to south: ``scan_mode``, ``scan_en``
   * - scan chains
     - west
     - M4
     - 204
     - ``scan_in[0]`` at y = 201.792
     - 201.792 to 143.328
     - 0.288
     - north to south: ``scan_in[k]`` and ``scan_out[k]`` side by side, k from 0 to 101
   * - channel 0 (``u_quad0``)
     - south
     - M5
     - 124
     - ``chan_desc_valid[0]`` at x = 5.052
     - 5.052 to 26.652
     - 0.144 to 0.720
     - west to east: ``chan_desc_valid[0]``, ``chan_desc_data[0]`` to ``[67]``, ``chan_ready[0]``, ``chan_done_valid[0]``, ``chan_done_ready[0]``, ``chan_done_data[0]`` to ``[51]``
   * - channel 1 (``u_quad0``)
     - south
     - M5
     - 124
     - ``chan_desc_valid[1]`` at x = 27.372
     - 27.372 to 48.972
     - 0.144 to 0.720
     - west to east: ``chan_desc_valid[1]``, ``chan_desc_data[68]`` to ``[135]``, ``chan_ready[1]``, ``chan_done_valid[1]``, ``chan_done_ready[1]``, ``chan_done_data[52]`` to ``[103]``
   * - channel 2 (``u_quad0``)
     - south
     - M5
     - 124
     - ``chan_desc_valid[2]`` at x = 63.564
     - 63.564 to 85.212
     - 0.144 to 0.720
     - west to east: ``chan_desc_valid[2]``, ``chan_desc_data[136]`` to ``[203]``, ``chan_ready[2]``, ``chan_done_valid[2]``, ``chan_done_ready[2]``, ``chan_done_data[104]`` to ``[155]``
   * - channel 3 (``u_quad0``)
     - south
     - M5
     - 124
     - ``chan_desc_valid[3]`` at x = 85.884
     - 85.884 to 107.484
     - 0.144 to 0.720
     - west to east: ``chan_desc_valid[3]``, ``chan_desc_data[204]`` to ``[271]``, ``chan_ready[3]``, ``chan_done_valid[3]``, ``chan_done_ready[3]``, ``chan_done_data[156]`` to ``[207]``
   * - channel 4 (``u_quad1``)
     - south
     - M5
     - 124
     - ``chan_desc_valid[4]`` at x = 117.804
     - 117.804 to 139.404
     - 0.144 to 0.720
     - west to east: ``chan_desc_valid[4]``, ``chan_desc_data[272]`` to ``[339]``, ``chan_ready[4]``, ``chan_done_valid[4]``, ``chan_done_ready[4]``, ``chan_done_data[208]`` to ``[259]``
   * - channel 5 (``u_quad1``)
     - south
     - M5
     - 124
     - ``chan_desc_valid[5]`` at x = 140.124
     - 140.124 to 161.724
     - 0.144 to 0.720
     - west to east: ``chan_desc_valid[5]``, ``chan_desc_data[340]`` to ``[407]``, ``chan_ready[5]``, ``chan_done_valid[5]``, ``chan_done_ready[5]``, ``chan_done_data[260]`` to ``[311]``
   * - channel 6 (``u_quad1``)
     - south
     - M5
     - 124
     - ``chan_desc_valid[6]`` at x = 176.316
     - 176.316 to 197.964
     - 0.144 to 0.720
     - west to east: ``chan_desc_valid[6]``, ``chan_desc_data[408]`` to ``[475]``, ``chan_ready[6]``, ``chan_done_valid[6]``, ``chan_done_ready[6]``, ``chan_done_data[312]`` to ``[363]``
   * - channel 7 (``u_quad1``)
     - south
     - M5
     - 124
     - ``chan_desc_valid[7]`` at x = 198.636
     - 198.636 to 220.236
     - 0.144 to 0.720
     - west to east: ``chan_desc_valid[7]``, ``chan_desc_data[476]`` to ``[543]``, ``chan_ready[7]``, ``chan_done_valid[7]``, ``chan_done_ready[7]``, ``chan_done_data[364]`` to ``[415]``
   * - channel 8 (``u_quad2``)
     - south
     - M5
     - 124
     - ``chan_desc_valid[8]`` at x = 230.556
     - 230.556 to 252.156
     - 0.144 to 0.720
     - west to east: ``chan_desc_valid[8]``, ``chan_desc_data[544]`` to ``[611]``, ``chan_ready[8]``, ``chan_done_valid[8]``, ``chan_done_ready[8]``, ``chan_done_data[416]`` to ``[467]``
   * - channel 9 (``u_quad2``)
     - south
     - M5
     - 124
     - ``chan_desc_valid[9]`` at x = 252.876
     - 252.876 to 274.476
     - 0.144 to 0.720
     - west to east: ``chan_desc_valid[9]``, ``chan_desc_data[612]`` to ``[679]``, ``chan_ready[9]``, ``chan_done_valid[9]``, ``chan_done_ready[9]``, ``chan_done_data[468]`` to ``[519]``
   * - channel 10 (``u_quad2``)
     - south
     - M5
     - 124
     - ``chan_desc_valid[10]`` at x = 289.068
     - 289.068 to 310.716
     - 0.144 to 0.720
     - west to east: ``chan_desc_valid[10]``, ``chan_desc_data[680]`` to ``[747]``, ``chan_ready[10]``, ``chan_done_valid[10]``, ``chan_done_ready[10]``, ``chan_done_data[520]`` to ``[571]``
   * - channel 11 (``u_quad2``)
     - south
     - M5
     - 124
     - ``chan_desc_valid[11]`` at x = 311.388
     - 311.388 to 332.988
     - 0.144 to 0.720
     - west to east: ``chan_desc_valid[11]``, ``chan_desc_data[748]`` to ``[815]``, ``chan_ready[11]``, ``chan_done_valid[11]``, ``chan_done_ready[11]``, ``chan_done_data[572]`` to ``[623]``
   * - channel 12 (``u_quad3``)
     - south
     - M5
     - 124
     - ``chan_desc_valid[12]`` at x = 343.308
     - 343.308 to 364.908
     - 0.144 to 0.720
     - west to east: ``chan_desc_valid[12]``, ``chan_desc_data[816]`` to ``[883]``, ``chan_ready[12]``, ``chan_done_valid[12]``, ``chan_done_ready[12]``, ``chan_done_data[624]`` to ``[675]``
   * - channel 13 (``u_quad3``)
     - south
     - M5
     - 124
     - ``chan_desc_valid[13]`` at x = 365.628
     - 365.628 to 387.228
     - 0.144 to 0.720
     - west to east: ``chan_desc_valid[13]``, ``chan_desc_data[884]`` to ``[951]``, ``chan_ready[13]``, ``chan_done_valid[13]``, ``chan_done_ready[13]``, ``chan_done_data[676]`` to ``[727]``
   * - channel 14 (``u_quad3``)
     - south
     - M5
     - 124
     - ``chan_desc_valid[14]`` at x = 401.820
     - 401.820 to 423.468
     - 0.144 to 0.720
     - west to east: ``chan_desc_valid[14]``, ``chan_desc_data[952]`` to ``[1019]``, ``chan_ready[14]``, ``chan_done_valid[14]``, ``chan_done_ready[14]``, ``chan_done_data[728]`` to ``[779]``
   * - channel 15 (``u_quad3``)
     - south
     - M5
     - 124
     - ``chan_desc_valid[15]`` at x = 424.140
     - 424.140 to 445.740
     - 0.144 to 0.720
     - west to east: ``chan_desc_valid[15]``, ``chan_desc_data[1020]`` to ``[1087]``, ``chan_ready[15]``, ``chan_done_valid[15]``, ``chan_done_ready[15]``, ``chan_done_data[780]`` to ``[831]``
   * - lane 0 (``u_quad0``)
     - south
     - M5
     - 37
     - ``lane_req_valid[0]`` at x = 49.596
     - 49.596 to 55.932
     - 0.144 to 0.672
     - west to east: ``lane_req_valid[0]``, ``lane_req_data[0]`` to ``[34]``, ``lane_ready[0]``
   * - lane 1 (``u_quad0``)
     - south
     - M5
     - 37
     - ``lane_req_valid[1]`` at x = 56.604
     - 56.604 to 62.940
     - 0.144 to 0.720
     - west to east: ``lane_req_valid[1]``, ``lane_req_data[35]`` to ``[69]``, ``lane_ready[1]``
   * - lane 2 (``u_quad1``)
     - south
     - M5
     - 37
     - ``lane_req_valid[2]`` at x = 162.348
     - 162.348 to 168.684
     - 0.144 to 0.672
     - west to east: ``lane_req_valid[2]``, ``lane_req_data[70]`` to ``[104]``, ``lane_ready[2]``
   * - lane 3 (``u_quad1``)
     - south
     - M5
     - 37
     - ``lane_req_valid[3]`` at x = 169.356
     - 169.356 to 175.692
     - 0.144 to 0.720
     - west to east: ``lane_req_valid[3]``, ``lane_req_data[105]`` to ``[139]``, ``lane_ready[3]``
   * - lane 4 (``u_quad2``)
     - south
     - M5
     - 37
     - ``lane_req_valid[4]`` at x = 275.100
     - 275.100 to 281.436
     - 0.144 to 0.672
     - west to east: ``lane_req_valid[4]``, ``lane_req_data[140]`` to ``[174]``, ``lane_ready[4]``
   * - lane 5 (``u_quad2``)
     - south
     - M5
     - 37
     - ``lane_req_valid[5]`` at x = 282.108
     - 282.108 to 288.444
     - 0.144 to 0.720
     - west to east: ``lane_req_valid[5]``, ``lane_req_data[175]`` to ``[209]``, ``lane_ready[5]``
   * - lane 6 (``u_quad3``)
     - south
     - M5
     - 37
     - ``lane_req_valid[6]`` at x = 387.852
     - 387.852 to 394.188
     - 0.144 to 0.672
     - west to east: ``lane_req_valid[6]``, ``lane_req_data[210]`` to ``[244]``, ``lane_ready[6]``
   * - lane 7 (``u_quad3``)
     - south
     - M5
     - 37
     - ``lane_req_valid[7]`` at x = 394.860
     - 394.860 to 401.196
     - 0.144 to 0.720
     - west to east: ``lane_req_valid[7]``, ``lane_req_data[245]`` to ``[279]``, ``lane_ready[7]``
   * - supply ``VSS``
     - area
     - M9
     - 37
     - strap at x = 9.888
     - 9.888 to 441.888
     - 12.000
     - vertical straps, west to east
   * - supply ``VDD``
     - area
     - M9
     - 36
     - strap at x = 15.888
     - 15.888 to 435.888
     - 12.000
     - vertical straps, west to east
