.. ============================================================================
.. clock_figures.rst  Clock figures of the final top, generated
.. ============================================================================

.. Written by flow/rcs_top/clock_figures.tcl (make handoff-doc) from the final
.. database and extraction of run r13. Do not edit.

.. list-table:: Clock figures of run r13, in ps from the clock port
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
     - 445.1 to 487.9
     - 464.3
     - 42.8
     - 398.4 to 423.2
     - 326.8, 274.2, 276.2, 336.7
     - +38.1, -14.6, -12.5, +48.0
     - 17.2
   * - ``core_clk``
     - TT
     - 340.3 to 381.2
     - 356.9
     - 40.9
     - 308.8 to 326.3
     - 257.2, 213.5, 215.4, 266.5
     - +37.0, -6.7, -4.8, +46.3
     - 12.6
   * - ``core_clk``
     - FF
     - 282.0 to 323.3
     - 297.6
     - 41.3
     - 258.1 to 271.7
     - 217.5, 179.3, 181.1, 226.1
     - +34.4, -3.8, -2.0, +42.9
     - 10.2
   * - ``scan_clk``
     - SS
     - 488.1 to 530.9
     - 507.3
     - 42.8
     - 441.3 to 466.1
     - 369.7, 317.1, 319.2, 379.7
     - +38.1, -14.6, -12.5, +48.0
     - 17.2
   * - ``scan_clk``
     - TT
     - 365.4 to 406.3
     - 382.0
     - 40.9
     - 333.9 to 351.4
     - 282.3, 238.6, 240.5, 291.6
     - +37.0, -6.7, -4.8, +46.3
     - 12.6
   * - ``scan_clk``
     - FF
     - 296.5 to 337.8
     - 312.0
     - 41.3
     - 272.5 to 286.1
     - 232.0, 193.8, 195.6, 240.6
     - +34.4, -3.8, -2.0, +42.9
     - 10.2
