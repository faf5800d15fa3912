.. ============================================================================
.. r03_quad_routed.rst  First routed partition and its sign-off run
.. ============================================================================

==========================================
r03 Routed partition and first sign-off
==========================================

1 Run
=====

The placed partition of run r02 (netlist of commit 4141053, W = 4) was taken
through the clock tree, repair after the tree, global and detailed routing,
fill and GDS by ``make quad-final quad-views``, with the stage scripts of
this commit. ``signoff run signoff/rcs_quad.toml`` then ran in full.

2 Clock tree and the macro hold of review finding R10
=====================================================

The bank clock pins were taken off the net before the tree was built and
hung two tree stages above their nearest leaf buffer afterwards, so each bank
is clocked about 85 ps ahead of its wrapper registers at FF. No hold buffer
drives a bank input, against about 1,500 counted in the plan. One stage gave
-6.45 ps on a bank input, three stages +8.8 ps with clock skew rising from 84
to 147 ps, so two stages were kept. The bank inputs keep about 395 ps of
setup slack at SS.

.. code-block:: text

    [INFO CTS-0018]     Created 425 clock buffers.
    [INFO RSZ-0032] Inserted 1311 hold buffers.
    cts_repair: hold buffers 1259, of which 0 drive a bank input
    Total          1662619        371811           22.36%             0 /  0 /  0
       router violations by iteration: 11655. 1068. 663. 8. 0.
    [INFO DRT-0267] cpu time = 04:31:53, elapsed time = 00:37:40

3 Figures
=========

The table gives the worst slack of the func mode at each stage. Stage figures
are OpenROAD's with estimated or global-route parasitics, the last row is
sign-off's on extracted parasitics.

====================  ==========  =========  ==========  =========
Stage                 SS setup    SS hold    FF setup    FF hold
====================  ==========  =========  ==========  =========
after tree repair     +98 ps      +20 ps     +261 ps     +10.0 ps
global route          +77 ps      +15 ps     +243 ps     +10.0 ps
sign-off, extracted   +84.7 ps    +6.0 ps    +257 ps     +5.8 ps
====================  ==========  =========  ==========  =========

Global routing had no overflow on any layer (M3 at 41% usage). Sign-off
measured 41,633 placed cells, 6,042 um2 of cells, 54.7% utilization, 217,066
um of wire, clock skew 70 ps, clock latency 190 ps and clock slew 28.7 ps.

4 Sign-off result
=================

The run ended SIGNOFF FAIL. These checks passed: lock, design, size,
structure, equiv, crossings, placement, macros, grid, routing (0 router
violations), drc (0 judged markers, 36 of 154 windows checked), lvs,
corners, parasitics, slack (54 of 54 items), clocks, electrical, sdc,
constrained and exceptions. These did not:

=================  ==============================================================
Check              Cause
=================  ==============================================================
bench, coverage,   the configuration lacked the model of the top's 256x32 macro,
mutants, gatesim,  which the bench needs since it runs the whole design; the
power, ir          entry is now in signoff/rcs_quad.toml
rtl                194 of 7,009 registers differ from the RTL, because the routed
                   netlist predates the lane request fix of commit f2f8ecb
record             runs/signoff.csv has no row for the partition yet
=================  ==============================================================

A separate run of bench, gatesim, power and ir with the macro entry gave 41.8
mW (26.2 mW in the macros) and a static drop of 0.744% against the
partition's share of 1.0%, both from the same stale netlist. Its bench run
test=tags stalled and gatesim failed it and the fault run, while the
testbench was being extended, so those results are not taken as final.

5 Next
======

The partition is rebuilt from the current RTL (about 60 minutes, 38 in
detailed route) and signed off again. FF hold of +5.8 ps is thin, because
flat timing with the top reads 4 to 6 ps worse, so the hold margin of the
repair after the tree goes to 15 ps.
