.. ============================================================================
.. README.rst  Table of implementation runs
.. ============================================================================

==========================
Smolikas-RCS run records
==========================

1 Runs
======

Each row is one run of the flow that decided something. Slack figures are in
ps at the slow corner (setup) and the fast corner (hold) in the func mode,
from the project's own timing sessions with ideal clocks and estimated wires
until the clock tree exists. Overflow and DRC count are blank before routing.
Figures resting on the typical-only SRAM views are estimates.

=====  ==========  =============  ========  ======  =======  ========  =====  ==========  =================
Run    Level       Stage reached  WNS       TNS     Hold     Overflow  DRC    Cells       Area (um2)
=====  ==========  =============  ========  ======  =======  ========  =====  ==========  =================
r01    rcs_quad    placement      +106.4    0       -4.6     .         .      49,624      7,862 (synth)
r02    rcs_quad    placement      +136.5    0       -4.9     .         .      40,350      6,696 (synth)
r03    rcs_quad    GDS, sign-off  +84.7     0       +5.8     0         0      41,633      6,042 (cells)
r04    rcs_top     placement      +33.4     0       -11.4    .         .      52,388      9,731 (synth)
r05    rcs_quad    GDS, sign-off  +48.3     0       +6.1     0         0      42,934      6,134 (cells)
r06    rcs_top     GDS, sign-off  +12.6     0       -8.6     0         0      56,138      7,717 (cells)
r07    rcs_top     GDS, sign-off  +6.9      0       -2.7     0         0      56,433      7,786 (cells)
r08    rcs_top     GDS, sign-off  +22.1     0       +1.8     0         0      55,578      7,725 (cells)
r09    rcs_top     GDS, sign-off  +18.8     0       +2.8     0         0      56,531      7,802 (cells)
r10    rcs_top     ECO attempts   .         .       -1.5     .         .      .           .
r11    rcs_top     GDS, sign-off  +19.1     0       +4.2     0         0      56,533      7,812 (cells)
r12    rcs_top     clean build    +4.9      0       +4.0     0         0      57,085      7,858 (cells)
r13    rcs_top     GDS, sign-off  +13.5     0       +4.3     0         0      57,069      7,853 (cells)
r14    rcs_top     GDS, sign-off  +17.5     0       +4.4     0         0      56,978      7,846 (cells)
r15    both        clean build,   +17.5     0       +4.4     0         0      56,978      7,846 (cells)
                   release
r16    both        top GDS,       +17.5     0       +4.4     0         0      56,978      7,846 (cells)
                   release
r17    both        GDS, top       +17.3     0       -11.7    0         0      57,052      7,927 (cells)
                   fails hold
r18    rcs_top     ECO, sign-off  +8.0      0       +1.3     0         0      57,785      7,982 (cells)
                   release
r19    rcs_quad    GDS, sign-off  +69.0     0       +6.5     0         0      42,969      6,128 (cells)
r19    rcs_top     GDS, sign-off  +11.9     0       +5.1     0         0      58,936      8,080 (cells)
r20    rcs_quad    GDS, sign-off  +40.2     0       +7.3     0         0      42,801      6,116 (cells)
r20    rcs_top     GDS, sign-off  +0.5      0       -1.7     0         0      58,042      8,020 (cells)
                   fails hold
=====  ==========  =============  ========  ======  =======  ========  =====  ==========  =================

The records below give cause, fix and figures.

* r01_quad_first_synthesis.rst (window depth 8, first cell count)
* r02_quad_placed_w4.rst (window depth 4, placed partition)
* r03_quad_routed.rst (clock tree, routing, GDS and the first sign-off run)
* r04_top_placed.rst (first placed top level)
* r05_quad_rebuilt.rst (partition rebuilt from the current RTL, SIGNOFF PASS)
* r06_top_routed.rst (top clock tree, routing, GDS, sign-off, flat timing and
  the first ECO attempt)
* r07_top_flow_fixes.rst (scan enable tree, early clocks at both corners,
  denser upper grid)
* r08_top_signed.rst (smaller RTL after freeze, routed ECO stage)
* r09_views_corrected.rst (partition views timed on the extracted SPEF,
  partition signed off on the current RTL, top rebuilt, flat timing passes)
* r10_top_eco_attempts.rst (three ECO attempts for the slew and clock slew
  misses, none signed off; make signoff from a clean checkout)
* r11_top_signed_off.rst (ECO in a slew and a hold pass, router in its own
  session; the top ends SIGNOFF PASS)
* r12_clean_checkout.rst (input slew limit in the partition's views; both
  levels rebuilt by make signoff from a clean checkout, both SIGNOFF PASS)
* r13_views_derated.rst (derated check arcs and a clock edge in the
  partition's views, top rebuilt, flat timing passes, new bench checks)
* r14_boundary_clock.rst (partition clock feeds lined up with the top's
  registers at FF, boundary skew and clock pin transition checked, padding
  of every ECO cell, a reset bench step for the bank enable mutant)
* r15_release.rst (make signoff from a clean checkout of commit 34fa0d9,
  both levels identical to r05 and r14, release runs at both levels pass;
  release 1.0)
* r16_release_1_1.rst (the top's GDS with one copy of each cell, the macro
  reset simulation, sign-off and release runs of both levels on the r15
  build at commit b7daa47; release 1.1)
* r17_issue_path.rst (issue path repairs, macro check derates, both levels
  rebuilt; the partition signed off, the top fails hold at the partition
  channel inputs)
* r18_top_hold.rst (the top's ECO passes with the constraints read after
  the extracted wires, bench tests for the two top survivors, sign-off and
  release runs of both levels at commit 8053ce5; release 1.2)
* r19_intake_ready.rst (intake spacing only for channels whose chan_ready
  is high, the full-turn signal, a write buffer weighed against the
  outline, the partition's port register move, both levels rebuilt)
* r20_lane_wait.rst (intake spacing only for channels that can be
  selected, BUFx24 drivers at the partition clock pins, both levels rebuilt;
  the partition signed off, the top misses hold by 1.7 ps)

For r05 to r16 the figures are sign-off's on extracted parasitics, the
hold figure the worst of every mode at FF. The top's cells and area leave
the partitions out. The r15 and r16 rows give the top's figures; the partition is the layout
of r05. The r17 row gives the top's figures (hold the worst of every mode
and corner, in shift mode at FF); the partition of r17 has +76.6 ps setup
and +8.3 ps hold. The r18 row gives the top's figures in the same way, on the
partition of r17. The two r19 rows and the two r20 rows give each level's
figures on the rebuilt layouts.
