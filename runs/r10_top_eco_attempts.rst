.. ============================================================================
.. r10_top_eco_attempts.rst  Three ECO attempts on the routed top of r09
.. ============================================================================

===================================================
r10 Two ECO attempts on the routed top of r09
===================================================

1 Runs
======

The routed top database of r09 (``5_4_route.odb``) went through three
changed ECO stages, for the two misses of r09 (electrical and clocks). None
signed off. The flow in the repository keeps the ECO stage of r09 (commit
da29dd8), which rebuilds the layout of r09; the changed stages are in
commits f0d7988, a1463f8 and f00123f.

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
stands next to a buffer that the slew step made wider was not checked.

5 Attempt 3 (commit f00123f)
============================

As attempt 2, with one free site on each side of the 101 new or resized
cells during legalization. The detailed route ended with 0 violations. A
slew check on its own extraction read 9 pins over 320 ps (47 in attempt 1),
and the clock slew of every register stayed under 29 ps at TT (71.6 ps in
r09). A full ``signoff run`` was started; its first checks read:

.. code-block:: text

    FAIL  electrical   10 of 19 items passed
            fail slew/func/SS: 9 pins over; worst eco_slew_712147/A 0.4929 ns (at most 0.32), eco_slew_412144/A 0.4923 ns (at most 0.32)
    FAIL  slack        60 of 63 items passed
            fail hold/func/FF: -0.001547 ns (at least 0), u_reorder/g_bank[5].u_bank/read_data[21]$_DFF_P_/QN to u_reorder/g_bank[5].u_bank/read_data[20]$_DFF_P_/SI; 1 of 17510 endpoints miss

The worst slew misses are at the inputs of the buffers that the slew step
put beside the far loads of two INVx4 gates in ``u_config``: placed at the
loads' centroid, they leave a long wire from the gate. The hold miss is a
scan path into a register that the slew step moved to another leaf; hold
repair timed its new clock connection without wires. Both point to the next
step: split a small gate's loads only near the gate, or make the gate
stronger, and move slow sinks before the extraction that the hold repair
reads. The run's clocks check passed (15 of 15 items); it was stopped during its
DRC, so its other late checks (DRC, LVS, drop, mutants) have no result.

6 Next step
===========

Rerun the ECO with the slow-sink moves ahead of a second extraction, so
that hold is repaired on the new clock connections, and with gate drivers
sized up instead of split; then run the sign-off.

7 Make signoff from a clean checkout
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
