.. ============================================================================
.. clock_figures.rst  Clock figures of the final top, generated
.. ============================================================================

.. Written by flow/rcs_top/clock_figures.tcl (make handoff-doc) from the final
.. database and extraction of run r15. Do not edit.

.. list-table:: Clock figures of run r15, in ps from the clock port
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
     - 483.9 to 522.4
     - 501.2
     - 38.5
     - 437.6 to 491.4
     - 324.2, 323.6, 325.2, 337.8
     - -1.4, -2.0, -0.4, +12.2
     - 17.1
   * - ``core_clk``
     - TT
     - 370.9 to 408.5
     - 386.5
     - 37.6
     - 335.7 to 380.6
     - 255.4, 251.1, 252.6, 267.5
     - +5.6, +1.3, +2.8, +17.7
     - 12.4
   * - ``core_clk``
     - FF
     - 308.3 to 346.4
     - 323.1
     - 38.1
     - 278.7 to 318.5
     - 216.4, 210.5, 211.9, 227.4
     - +7.7, +1.8, +3.2, +18.6
     - 10.1
   * - ``scan_clk``
     - SS
     - 543.8 to 582.2
     - 561.1
     - 38.4
     - 497.5 to 551.3
     - 384.1, 383.5, 385.1, 397.7
     - -1.4, -2.0, -0.4, +12.2
     - 17.1
   * - ``scan_clk``
     - TT
     - 407.8 to 445.5
     - 423.4
     - 37.7
     - 372.6 to 417.5
     - 292.3, 288.0, 289.5, 304.4
     - +5.6, +1.3, +2.8, +17.7
     - 12.4
   * - ``scan_clk``
     - FF
     - 331.9 to 370.0
     - 346.7
     - 38.1
     - 302.3 to 342.1
     - 240.0, 234.1, 235.5, 251.0
     - +7.7, +1.8, +3.2, +18.6
     - 10.1
