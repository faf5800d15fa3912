.. ============================================================================
.. r10_top_eco_attempts.rst  Two ECO attempts on the routed top of r09
.. ============================================================================

===================================================
r10 Two ECO attempts on the routed top of r09
===================================================

1 Runs
======

The routed top database of r09 (``5_4_route.odb``) went through two changed
ECO stages, for the two misses of r09 (electrical and clocks). Neither
reached a sign-off verdict. The flow in the repository keeps the ECO stage
of r09 (commit da29dd8), which rebuilds the layout of r09; the changed
stages are in commits f0d7988 and a1463f8.

2 ECO changes tried
===================

* Slew on the extracted wires. With the scan enable's case analysis lifted,
  the stage listed the drivers of pins over 288 ps (90% of the limit) on the
  SPEF of its own extraction. A buffer became the next stronger one, which
  keeps its wires and SPEF valid; the largest buffer or any other cell got a
  BUFx12f for the farther half of its loads. Two rounds: 65 drivers, then 14;
  47 buffers made stronger and 9 buffers added, in both attempts.
* Slow clock sinks. A register whose clock slew on the extracted wires
  exceeded 50 ps moved to the nearest other leaf, as one more than 30 um
  from its leaf already did.

3 Attempt 1 (commit f0d7988)
============================

The stock repair_design still ran after these steps. With no wire estimate
loaded it times on wire load models, and it strung 178 BUFx2 repeaters
about 144 um apart on 120 nets. The ECO routed clean, but a slew check on
the result's own extraction (OpenROAD, scan enable case analysis lifted)
read 47 pins over 320 ps, worst 744.5 ps at ``wire12216/A``, so its sign-off
run was stopped before a verdict.

4 Attempt 2 (commit a1463f8)
============================

Without the stock repair_design, the stage changed 101 cells and rerouted
222 nets. Its detailed route stopped in the third iteration:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 2354.
    [INFO DRT-0199]   Number of violations = 135.
    [ERROR DRT-1231] Pin u_intake/credit_q\[38\]$_SDFFE_PN0P_/SE does not have access point

The router finds no access point on a scan enable pin; whether its flop
stands next to a buffer that the slew step made wider was not checked. The
next step is to strip that pin's net too and route again, or to pad the
resized buffers before legalization, and then to run the sign-off.

5 Make signoff from a clean checkout
====================================

A clone of commit d411a89, with the ECO fix of commit da29dd8 taken in
before its ECO stage ran, was built by ``make signoff SIGNOFF_JOBS=4`` in an
empty build folder. The partition was rebuilt and signed off with the
figures of r05 (SIGNOFF PASS), and the top was rebuilt with exactly the
figures of r09 (setup 0.018806 ns, hold 0.002802 ns, 7,802 um2 of cells,
464,780 um of wire), so the flow repeats at a fixed thread count. The top's
verdict was SIGNOFF FAIL on clocks and electrical, as in r09, and on levels
and record, whose pending rows that commit still carried had nothing under
them (fixed in commit 7eedd1f). The ``make signoff`` target then stopped
before the own checks, which were run on that layout afterwards (run r09).
