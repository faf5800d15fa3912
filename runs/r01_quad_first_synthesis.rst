.. ============================================================================
.. r01_quad_first_synthesis.rst  First partition synthesis at W = 8
.. ============================================================================

=====================================
r01 First partition synthesis (W = 8)
=====================================

1 Run
=====

The first partition RTL, with ``WINDOW_DEPTH`` = 8,
was synthesized by ORFS at the slow corner (``CORNER=WC``, ``ASAP7_USE_VT``
LVT RVT SLVT, empty adder map, hierarchical) and taken through the own
floorplan, power grid, scan and placement stages.

2 Result
========

The synthesis report gave these lines.

.. code-block:: text

       49624 7.86E+03 rcs_quad
    Chip area for top module '\rcs_quad': 7862.523680
    scan_swap: 8157 flops swapped to SDFH

The partition came to 49,624 cells and 8,157 flops, against the plan's 24,000
cells and 6,600 flops. The 32 die instances hold 5,696 flops (178 each,
against the plan's 9W + 78 = 150) and most of the logic, because each window
position selects between hold, shift, new entry and refill. At 20 chains the
8,157 flops gave 408 a chain, over the limit of 400.

Placed timing met the period with 106.4 ps of setup slack at SS, so no RTL
path had to be split.

3 Decision
==========

The window depth is chosen at the first synthesis to come nearest the cell
estimate. A yosys count of the partition alone gave 30,874 cells at W = 4,
35,271 at W = 6 and 39,404 at W = 8, so W = 4, the smallest legal depth, is
nearest. ``WINDOW_DEPTH`` was set to 4 (run r02). The partition stays above
the plan's estimate even at W = 4. No function was cut to reach it.
