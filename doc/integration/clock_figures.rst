.. ============================================================================
.. clock_figures.rst  Clock figures of the final top, generated
.. ============================================================================

.. Written by flow/rcs_top/clock_figures.tcl (make handoff-doc) from the final
.. database and extraction of run r18. Do not edit.

.. list-table:: Clock figures of run r18, in ps from the clock port
   :header-rows: 1
   :widths: 9 6 11 8 7 11 15 15 8

   * - Clock
     - Corner
     - Top registers, least to most
     - Top registers, mean
     - Top skew
     - SRAM clock pins
     - Partition clock pins, u_quad0 to u_quad3
     - Partition registers against the top's mean
     - Partition clock pin transition, most
   * - ``core_clk``
     - SS
     - 470.6 to 541.2
     - 509.5
     - 70.6
     - 429.8 to 475.6
     - 344.5, 340.4, 337.7, 350.9
     - +10.2, +6.1, +3.4, +16.6
     - 17.1
   * - ``core_clk``
     - TT
     - 359.4 to 425.4
     - 394.2
     - 66.0
     - 331.6 to 368.6
     - 271.2, 264.0, 261.9, 277.3
     - +13.3, +6.1, +3.9, +19.4
     - 12.5
   * - ``core_clk``
     - FF
     - 297.4 to 362.1
     - 330.7
     - 64.7
     - 276.3 to 307.8
     - 229.1, 221.1, 219.2, 235.1
     - +12.5, +4.5, +2.7, +18.5
     - 10.2
   * - ``scan_clk``
     - SS
     - 536.7 to 607.3
     - 575.6
     - 70.6
     - 495.9 to 541.6
     - 410.5, 406.4, 403.8, 417.0
     - +10.2, +6.1, +3.4, +16.6
     - 17.1
   * - ``scan_clk``
     - TT
     - 397.7 to 463.7
     - 432.5
     - 66.0
     - 369.9 to 406.9
     - 309.5, 302.3, 300.2, 315.6
     - +13.3, +6.1, +3.9, +19.4
     - 12.5
   * - ``scan_clk``
     - FF
     - 320.7 to 385.4
     - 354.0
     - 64.7
     - 299.7 to 331.1
     - 252.4, 244.4, 242.5, 258.4
     - +12.5, +4.5, +2.7, +18.5
     - 10.2
