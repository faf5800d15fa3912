.. ============================================================================
.. layout_figures.rst  Layout figures of the final top, generated
.. ============================================================================
.. Written by flow/rcs_top/layout_figures.tcl (make handoff-doc) from the final
.. database, DEF and extraction of run r20. Do not edit.

.. _layout-objects:

Placed objects of the top, run r20, in um from the die's lower left corner:

======================================  ==================  ==================  ===========
Object                                  x                   y                   Orientation
======================================  ==================  ==================  ===========
die                                     0.000 to 451.008    0.000 to 213.030    .
core (rows)                             3.888 to 446.904    0.540 to 212.490    .
``u_quad0``                             3.888 to 108.648    6.210 to 142.290    R0
``u_quad1``                             116.640 to 221.400  6.210 to 142.290    R0
``u_quad2``                             229.392 to 334.152  6.210 to 142.290    R0
``u_quad3``                             342.144 to 446.904  6.210 to 142.290    R0
south band (fence)                      3.888 to 446.904    0.540 to 6.210      .
BIST controller fence                   9.888 to 39.888     142.290 to 212.490  .
``u_reorder/g_bank[0].u_bank/u_macro``  155.088 to 163.448  156.816 to 198.816  MY
``u_reorder/g_bank[1].u_bank/u_macro``  177.552 to 185.912  156.816 to 198.816  R0
``u_reorder/g_bank[2].u_bank/u_macro``  191.808 to 200.168  156.816 to 198.816  MY
``u_reorder/g_bank[3].u_bank/u_macro``  214.272 to 222.632  156.816 to 198.816  R0
``u_reorder/g_bank[4].u_bank/u_macro``  228.528 to 236.888  156.816 to 198.816  MY
``u_reorder/g_bank[5].u_bank/u_macro``  250.992 to 259.352  156.816 to 198.816  R0
``u_reorder/g_bank[6].u_bank/u_macro``  265.248 to 273.608  156.816 to 198.816  MY
``u_reorder/g_bank[7].u_bank/u_macro``  287.712 to 296.072  156.816 to 198.816  R0
``u_slot_map/u_slot_ram/u_macro``       134.784 to 143.144  156.816 to 198.816  R0
clock multiplexer (3 cells)             225.126 to 225.990  177.390 to 177.660  .
======================================  ==================  ==================  ===========

.. _layout-channels:

Channels between the partitions and the top cells in them (taps, decaps and
fillers left out), run r20:

==========================  ==================  ==========  =========
Channel                     x                   Width (um)  Top cells
==========================  ==================  ==========  =========
``u_quad0`` to ``u_quad1``  108.648 to 116.640  7.992       16
``u_quad1`` to ``u_quad2``  221.400 to 229.392  7.992       356
``u_quad2`` to ``u_quad3``  334.152 to 342.144  7.992       0
==========================  ==================  ==========  =========

.. _layout-band:

In run r20 the south band's group holds 2,280 port buffers,
687 hold buffers and 0 other cells (taps, decaps and fillers left out).

.. _layout-m7:

The top's own signal wire on M7 is 466.6 um long in run r20.

.. _layout-bist:

Setup at the partitions' BIST pins in the bist mode at SS, run r20 (the final
top with the partition's slow view and the final extraction):

===========  ===========  ===================  ===================
Partition    Setup slack  Worst pin            Buffers on the path
===========  ===========  ===================  ===================
``u_quad0``  +658.8 ps    ``bist_op_addr[1]``  0
``u_quad1``  +547.4 ps    ``bist_op_addr[1]``  2
``u_quad2``  +425.1 ps    ``bist_mode``        3
``u_quad3``  +354.1 ps    ``bist_mode``        4
===========  ===========  ===================  ===================

