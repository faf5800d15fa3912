.. ============================================================================
.. r08_top_signed.rst  Top level on the smaller RTL, with the routed ECO
.. ============================================================================

===================================================
r08 Top level on the smaller RTL, with the routed ECO
===================================================

1 Run
=====

The top was built by ``make top-final`` from synthesis with the RTL of
commit 28ea01d and the flow of r07, reading the partition views of r05.
Its routed database then went through the ECO stage of commit 7b59b10
and on to GDS and a full ``signoff run``. The verdict and figures are in
section 4.

2 RTL change after freeze
=========================

The size check of r06 reported 48,120 logic cells against its bar of
48,000. Every flop maps to DFFHQNx1, whose only output is QN, so a register
that drives a port, a macro pin or another register directly costs an
inverter. The registers listed in the specification, section 15, are now
stored inverted with inverted reset values. No register was added or
removed. Each changed module was proved equal to its previous version by a
sequential miter in ABC from the all-zero start state; the whole top was
not proved in one piece. The bench (16 of 16), coverage (100% of lines,
99.5% of branches) and mutants (28 of 30 and 18 of 20, as before) pass on
the new RTL, and the bench's logs match the old ones line for line,
the march's 5,139 cycles included.

==================  ==========  ==========  ============
RTL                 Cells       Inverters   Logic cells
==================  ==========  ==========  ============
commit 1bcc515      52,388      4,673       48,120
commit 28ea01d      51,155      3,453       47,031
==================  ==========  ==========  ============

3 Routed ECO
============

The two earlier ECO attempts rerouted the touched nets in a session that
had also extracted the routed wires, and their detailed route read more
than a million violations (first with fill re-placed, then with the old
fill put back). The stage now

* extracts the routed database in a session of its own, with the flow's
  extraction script, and reads the SPEF at both corners,
* repairs slew, then hold with the scan enable at 0 and at 1, with a 4 ps
  margin,
* legalizes the new and changed cells with every other cell locked,
* strips the wires of the nets that it touched, routes, and puts the old
  fill back in place, with one-site fillers in the gaps.

.. code-block:: text

    [INFO RSZ-0034] Found 59 slew violations.
    [INFO RSZ-0038] Inserted 12 buffers in 55 nets.
    [INFO RSZ-0046] Found 19 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 20 hold buffers.
    eco: 43 cells new, resized or moved, 86 nets routed again
    [INFO DRT-0199]   Number of violations = 0.
    eco: 133300 fill cells back in place, 54 left out
    eco: 476 one-site fillers in the gaps

The detailed route of the ECO took 15 minutes on 8 threads and peaked at
21.7 GB.

A first ECO round on this database, before the two fixes below, left 93
slew misses on one net of the scan enable tree, which repair_design skips
while ``scan_en`` is held at 0, and one register 75 um from its leaf
buffer with 71 ps of clock slew at TT. The stage now lifts the case
analysis for repair_design and moves every register more than 30 um from
its leaf to the nearest leaf (12 registers). The figures below are from
the second round.

4 Sign-off
==========

The table compares the sign-off runs of r07 and r08 on extracted
parasitics, hold as the worst of every mode at FF.

===========================  =====================  =====================
Item                         r07                    r08
===========================  =====================  =====================
setup, SS                    +6.9 ps                +22.1 ps
hold, FF                     -2.7 ps (4 ends)       +1.8 ps
slew over 320 ps             96 pins                93 pins, one net
clock slew                   met                    met
static drop VDD              1.21%                  1.21%
static drop VSS              1.69%                  1.11%
logic cells (size check)     48,120                 47,031
flat hold, SS                -15.7 ps (151 ends)    -0.9 ps (2 ends)
flat hold, FF                -40.2 ps (885 ends)    -34.3 ps (844 ends)
router violations, DRC       0, 0                   0, 0
===========================  =====================  =====================

The slew misses left sit on one net of the scan enable tree, a BUFx24
repeater (``wire9226``) that drives 62 loads and reaches 456 ps at SS.
The ECO's repair_design did not split it although the case analysis was
lifted, and the net is listed in ``signoff/pending``. The own checks on
this layout pass (floorplan on both levels, scan shift through all 102
chains, four-state reset), except flat timing, listed as in r07.

The sign-off run was made with the pending list of r07, which still named
size, slack and drop; those three checks report that nothing fails under
their rows, and the run's verdict, SIGNOFF FAIL, counts them. The rows were
removed afterwards. Two more checks fail for the RTL change itself. The
levels check finds the partition's sign-off run older than the changed
files, since the partition's run reads every RTL file of the design, so
the partition must be signed off again on the new RTL although its own
netlist is unchanged. The record check finds the synthesized cell count
(51,142) outside its tolerance of the recorded 52,375. The own script
``check_results.py`` stops on the stale pending item of the drop check and
reports its drop check as not measured.

.. code-block:: text

    SIGNOFF FAIL rcs_top (not signed off): 24 passed; failed: size, ir, slack, levels, record; open: electrical
    fail rcs_quad: build/signoff/rcs_quad/report.json says PASS, but changed since: rtl/rcs_sram256_wrapper.sv, ...
    fail synth_cells: 51142, recorded as 52375 (within 1.05e+03)
