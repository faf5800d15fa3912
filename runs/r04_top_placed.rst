.. ============================================================================
.. r04_top_placed.rst  First placed top level
.. ============================================================================

=============================
r04 First placed top level
=============================

1 Run
=====

``make top-place top-timing top-image`` on the top RTL before commit
1bcc515's slot map change, with the partition's placed views of run r02
(slow and fast Liberty from the placed database). Timing was taken in one
openroad session per mode and corner with ideal clocks and placement
parasitics.

2 Floorplan
===========

The floorplan stage reported the outline below. The four partitions stand in
a row along the south in channel order, the nine 256x32 macros stand in the
north strip between the intake on the west and the drain on the east, and the
pins of every channel and lane lie under their partition.

.. code-block:: text

    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 449.280 214.110 ) um
    floorplan: die 449.280 x 214.110 um, partitions 104.220 x 137.160 um, channel 8.100 um
    floorplan: south band 6.210 um (21 rows), north strip 70.740 um
    floorplan: 2280 channel and lane ports under their partitions

The die is 2.10 to 1 and the channels between partitions are 8.1 um, within
the limit of 12 um.

3 Timing and size
=================

The table gives the worst slack per mode and corner.

=======  ======  ==============  ==============
Mode     Corner  Setup WNS (ps)  Hold WNS (ps)
=======  ======  ==============  ==============
func     SS      +33.4           +22.7
func     FF      +244.0          -11.4
bist     SS      +33.4           +22.7
bist     FF      +244.0          -11.4
shift    SS      +555.5          +22.7
shift    FF      +575.8          -11.4
=======  ======  ==============  ==============

The worst setup paths run from the crossbar's registered completion slot into
the slot map's pin counters (9 to 10 logic levels) and from the slot map's
resolve stage into the host skid register (13 levels). Hold at FF (TNS -692
ps) is left for repair after the clock tree.

A second placement of the same RTL, with the routed partition's one-corner
views, gave -0.21 ps of setup slack at SS in func and bist (TNS -0.21 ps)
and -11.18 ps of hold at FF (TNS -505 ps). All of its 40 worst setup
endpoints lie on one path family, from the slot map's resolve stage
through the intake accept into about 130 enables of the host skid register
(13 logic levels and 8 buffers). Registering the stall splits it. The FF
hold misses are on the reorder wrappers' registers into their macros
(review finding R10). The early sign-off run on that database passed lock,
taps, exceptions, constrained and sdc in all three modes.

ORFS synthesis gave 52,388 cells for the top alone, with 7,890 flops, and the
placed top holds 62,095 instances at 72% of its core area with macros and
partitions. The sign-off size bar of the top is 1.5 times the locked 32,000
cells, 48,000, so the synthesized netlist is over it. The picture
``rcs_top_placed.png`` shows the placed top.

4 Not checked
=============

Clock tree, routing and extracted or flat timing were not part of this run.
The partition views were those of the placed partition, not the routed one.
