.. ============================================================================
.. layout_figures.rst  Layout figures of the final top, generated
.. ============================================================================
.. Written by flow/rcs_top/layout_figures.tcl (make handoff-doc) from the final
.. database, DEF and extraction of run r18. Do not edit.

.. _layout-objects:

Placed objects of the top, run r18, in um from the die's lower left corner:

======================================  ==================  ==================  ===========
Object                                  x                   y                   Orientation
======================================  ==================  ==================  ===========
die                                     0.000 to 449.280    0.000 to 213.570    .
core (rows)                             3.888 to 445.068    0.540 to 213.030    .
``u_quad0``                             3.888 to 108.108    6.210 to 142.830    R0
``u_quad1``                             116.208 to 220.428  6.210 to 142.830    R0
``u_quad2``                             228.528 to 332.748  6.210 to 142.830    R0
``u_quad3``                             340.848 to 445.068  6.210 to 142.830    R0
south band (fence)                      3.888 to 445.068    0.540 to 6.210      .
BIST controller fence                   9.888 to 39.888     142.830 to 213.030  .
``u_reorder/g_bank[0].u_bank/u_macro``  154.224 to 162.584  157.248 to 199.248  MY
``u_reorder/g_bank[1].u_bank/u_macro``  176.688 to 185.048  157.248 to 199.248  R0
``u_reorder/g_bank[2].u_bank/u_macro``  190.944 to 199.304  157.248 to 199.248  MY
``u_reorder/g_bank[3].u_bank/u_macro``  213.408 to 221.768  157.248 to 199.248  R0
``u_reorder/g_bank[4].u_bank/u_macro``  227.664 to 236.024  157.248 to 199.248  MY
``u_reorder/g_bank[5].u_bank/u_macro``  250.128 to 258.488  157.248 to 199.248  R0
``u_reorder/g_bank[6].u_bank/u_macro``  264.384 to 272.744  157.248 to 199.248  MY
``u_reorder/g_bank[7].u_bank/u_macro``  286.848 to 295.208  157.248 to 199.248  R0
``u_slot_map/u_slot_ram/u_macro``       133.920 to 142.280  157.248 to 199.248  R0
clock multiplexer (3 cells)             224.262 to 225.126  177.930 to 178.200  .
======================================  ==================  ==================  ===========

.. _layout-channels:

Channels between the partitions and the top cells in them (taps, decaps and
fillers left out), run r18:

==========================  ==================  ==========  =========
Channel                     x                   Width (um)  Top cells
==========================  ==================  ==========  =========
``u_quad0`` to ``u_quad1``  108.108 to 116.208  8.100       22
``u_quad1`` to ``u_quad2``  220.428 to 228.528  8.100       604
``u_quad2`` to ``u_quad3``  332.748 to 340.848  8.100       1
==========================  ==================  ==========  =========

.. _layout-band:

In run r18 the south band's group holds 2,280 port buffers,
947 hold buffers and 0 other cells (taps, decaps and fillers left out).

.. _layout-m7:

The top's own signal wire on M7 is 682.2 um long in run r18.

.. _layout-bist:

Setup at the partitions' BIST pins in the bist mode at SS, run r18 (the final
top with the partition's slow view and the final extraction):

===========  ===========  ===================  ===================
Partition    Setup slack  Worst pin            Buffers on the path
===========  ===========  ===================  ===================
``u_quad0``  +650.6 ps    ``bist_op_addr[1]``  0
``u_quad1``  +560.5 ps    ``bist_op_addr[1]``  2
``u_quad2``  +369.0 ps    ``bist_mode``        3
``u_quad3``  +232.3 ps    ``bist_mode``        5
===========  ===========  ===================  ===================

