.. ============================================================================
.. r02_quad_placed_w4.rst  Placed partition at W = 4
.. ============================================================================

===================================
r02 Placed partition (W = 4)
===================================

1 Run
=====

``make quad-place quad-timing quad-views quad-image`` with ``WINDOW_DEPTH`` =
4, from commit 4141053. Timing was taken in one openroad session per mode and
corner with ideal clocks and estimated wires, before the clock tree.

2 Result
========

Synthesis gave 40,350 cells and 6,969 flops (6,696 um2 with the four banks).
The floorplan sized the core for 53% utilization, and the outline came to
104.22 x 137.16 um. The stitch and placement lines were as follows.

.. code-block:: text

    scan_stitch: 6969 flops in 20 chains of at most 349
    [INFO GPL-0019] Utilization:                    52.647 %
    [INFO RSZ-0098] No setup violations found
    Design area 7286 um^2 53% utilization.

The table gives placed timing for each mode and corner.

=======  ======  ==============  ==============
Mode     Corner  Setup WNS (ps)  Hold WNS (ps)
=======  ======  ==============  ==============
func     SS      +136.5          +7.0
func     FF      +284.9          -4.9
bist     SS      +136.5          +7.0
bist     FF      +284.9          -4.9
shift    SS      +9,025.5        +7.0
shift    FF      +9,173.9        -4.9
=======  ======  ==============  ==============

The worst setup paths run from ``cpl_ready`` into the completion skid
register, five logic levels. Hold at FF (TNS -267 ps) is on the bank
wrappers' BIST address registers into the macro pins, before the clock tree,
where the hold-buffer channel on each macro's pin side is meant for repair.
The floorplan check passed on every item (utilization 52.9%, banks mirrored
with pins facing the logic, 789 pins on their edges in channel order, nothing
above M6, 20 chains of at most 349 flops, SLVT 23.7%).

3 Against the plan
==================

At W = 4 the partition is 40,350 cells, 68% above the plan's 24,000, so its
outline is 104 x 137 um, not 88 x 116 um, and the die grows to about 450 um
wide. The picture ``rcs_quad_placed.png`` shows the placed partition.

4 Not checked
=============

Clock tree, routing and extracted timing were not part of this run.
