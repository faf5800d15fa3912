.. ============================================================================
.. clock_figures.rst  Clock figures of the final top, generated
.. ============================================================================

.. Written by flow/rcs_top/clock_figures.tcl (make handoff-doc) from the final
.. database and extraction of run r20. Do not edit.

.. list-table:: Clock figures of run r20, in ps from the clock port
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
     - 490.4 to 540.0
     - 519.9
     - 49.6
     - 430.7 to 493.9
     - 333.9, 331.0, 331.3, 341.4
     - -8.1, -10.9, -10.6, -0.5
     - 17.7
   * - ``core_clk``
     - TT
     - 375.1 to 418.5
     - 400.3
     - 43.4
     - 330.6 to 383.1
     - 263.2, 257.3, 257.6, 270.7
     - +2.0, -3.9, -3.6, +9.5
     - 13.1
   * - ``core_clk``
     - FF
     - 310.7 to 351.9
     - 334.0
     - 41.2
     - 274.2 to 319.9
     - 222.5, 215.5, 215.8, 229.6
     - +5.2, -1.7, -1.5, +12.3
     - 11.3
   * - ``scan_clk``
     - SS
     - 557.9 to 607.5
     - 587.4
     - 49.6
     - 498.2 to 561.4
     - 401.4, 398.5, 398.8, 408.9
     - -8.1, -10.9, -10.6, -0.5
     - 17.7
   * - ``scan_clk``
     - TT
     - 417.3 to 460.7
     - 442.5
     - 43.4
     - 372.8 to 425.3
     - 305.4, 299.5, 299.8, 312.9
     - +2.0, -3.9, -3.6, +9.5
     - 13.1
   * - ``scan_clk``
     - FF
     - 338.4 to 379.6
     - 361.7
     - 41.2
     - 301.8 to 347.6
     - 250.2, 243.2, 243.5, 257.3
     - +5.2, -1.7, -1.5, +12.3
     - 11.3
