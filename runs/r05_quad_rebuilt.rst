.. ============================================================================
.. r05_quad_rebuilt.rst  Partition rebuilt from the current RTL and signed off
.. ============================================================================

==============================================
r05 Partition rebuilt and signed off in full
==============================================

1 Run
=====

The partition was built from an empty build folder by ``make quad-final
quad-views`` with the flow of commit fc87d98, on the RTL of commit 1025144
(the lane request fix included), and ``signoff run signoff/rcs_quad.toml``
then ran in full on it. The only flow change against run r03 is the hold
margin of the repair after the tree and at global route, raised from 10 to
15 ps, because flat timing with the top reads hold 4 to 6 ps worse than the
partition alone.

2 Clock tree and hold
=====================

The bank clocks hang two tree stages above their nearest leaf, as in r03, and
no hold buffer drives a bank input. The higher margin cost about 1,100 hold
buffers against r03 (2,365 in place of 1,259), most of them on scan
paths between neighbouring flops, which are repaired in the same session.

.. code-block:: text

    [INFO CTS-0018]     Created 424 clock buffers.
    [INFO RSZ-0032] Inserted 2483 hold buffers.
    cts_repair: cells 42074 before repair, 44557 after
    cts_repair: hold buffers 2365, of which 0 drive a bank input
    global_route: no overflow
    [INFO DRT-0267] cpu time = 02:34:47, elapsed time = 00:21:47

3 Figures
=========

The table gives the worst slack of the func mode at each stage. Stage figures
are OpenROAD's with estimated or global-route parasitics, the last row is
sign-off's on extracted parasitics.

====================  ==========  =========  ==========
Stage                 SS setup    Hold       Overflow
====================  ==========  =========  ==========
after tree repair     +60.5 ps    +15.0 ps   .
global route          +34.2 ps    +15.0 ps   0
sign-off, extracted   +48.3 ps    +6.1 ps    .
====================  ==========  =========  ==========

Global routing used 41% of M3 and 38% of M2, with no overflow on any layer.
Sign-off measured 42,934 placed cells, 6,134 um2 of cells, 55.5%
utilization, clock latency 191 ps, clock skew 72 ps, clock slew 22.5 ps,
41.8 mW at the bench's workload (26.2 mW in the banks) and a static drop of
0.744% (5.2 mV) against the partition's share of 1.0%. Hold at FF is +6.1 ps
in every mode.

The views for the top were written afterwards, one corner a session. Their
mean register arrival from the clock pin, without the port's driving cell,
is 124.2 ps at SS and 74.8 ps at FF. These views were timed after an
extraction in the same session, whose wires reached the timer without their
resistance; written again on the final extraction's SPEF (run r09), the same
database gives 170.4 ps at SS and 112.5 ps at FF.

4 Sign-off result
=================

The first run ended SIGNOFF FAIL with 25 checks passed, among them slack (54
of 54 items), routing, drc, lvs, equiv, clocks, electrical, power and ir.
Three did not pass:

=========  ====================================================================
Check      Cause
=========  ====================================================================
gatesim    the bench run with shorted bits, added while the run was going,
           failed in gate-level simulation only, because the macro models
           matched instance names as the RTL spells them; the models now
           compare names with the separators of RTL and netlists made one,
           and gatesim passes 24 of 24
rtl        passed on the rebuilt layout, but the pending row for the stale
           netlist of r03 was still listed, and signoff fails a row under
           which nothing fails; the row is removed
record     runs/signoff.csv had no row for the partition
=========  ====================================================================

A second full run with ``--record`` wrote the partition's figures to
runs/signoff.csv. A third full run, with no pending row left for the
partition, ended as below. Its figures equal the first run's.

.. code-block:: text

    PASS  slack        54 of 54 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS rcs_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The drc check ran the deck on 36 of the die's 154 windows, as signoff does
for a block of this size, and did not judge 12,199 markers in 13 rules that
stock blocks break too.
