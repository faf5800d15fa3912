.. ============================================================================
.. r15_release.rst  make signoff from a clean checkout, release runs of both
..                  levels (release 1.0)
.. ============================================================================

==========================================================
r15 Clean-checkout sign-off and release runs (release 1.0)
==========================================================

1 What was run
==============

A clone of commit 34fa0d9, beside the project's own folder so that the
lock check can compare the locked limits, with a build folder that was
created empty, ran

.. code-block:: text

    make -j2 signoff SIGNOFF_JOBS=4

which builds both levels from RTL to GDS, runs ``signoff run`` on the
partition and then on the top, and then ``make -k own-checks``. Thread
counts are as committed (4 for the placement stages, 8 for clock tree,
routing and ECO, 4 for the views and the own checks). Once each level's
sign-off had passed, ``signoff run signoff/NAME.toml --release -j 4`` ran
on the same build, each with a run folder of its own
(``build/signoff/NAME_release``). The top's release run went beside the
top's sign-off run of the make. ``make handoff`` then wrote the hand-off
set from the same build.

=====================================  ======  ======
Step                                   Start   End
=====================================  ======  ======
synthesis of both levels               13:55   13:58
partition to GDS and views             13:58   14:27
top floorplan to placement             14:27   14:34
top early clock stage                  14:34   15:15
top clock repair, global and detailed  15:15   15:56
route
top ECO, slew and hold passes, final   15:56   16:42
partition sign-off                     14:27   14:46
partition release run                  14:56   15:17
top sign-off                           16:42   17:33
top release run                        16:42   17:39
own checks                             17:33   17:47
=====================================  ======  ======

(Times UTC on 2026-12-25, read from the files' dates and the runs' logs.)

2 Build
=======

Every stage ran once, without a restart. Both levels came out identical to
the layouts they were last signed off on:

* Partition: the synthesized netlist, the final netlist, the abstract and
  the three Liberty views and latency files are byte for byte those of the
  main build (the layout of run r05, views of r14); the SPEF differs only in
  its date line.
* Top: the synthesized netlist differs from r14's only in the source file
  paths of its ``src`` attributes; the placement report, the scan chain
  order, the detailed route's violation count after each iteration
  (17,505, 2,141, 1,262, 35, 0), the final netlist and the final DEF (but
  for its date) are those of r14. The GDS files differ in their header's
  date.
* The ECO's slew pass found 22 drivers over its 288 ps target and the hold
  pass inserted 5 hold buffers, as in r14. Each pass routed in its first
  router session; the router did not stop with DRT-1231, and the guard
  that would move an unchanged cell did not act. No new or resized cell
  joined a fence's group.

3 Sign-off
==========

Partition, in the make (``-j 4``, 19 minutes):

.. code-block:: text

    PASS  lock         2 of 2 items passed
    PASS  slack        54 of 54 items passed
        setup/func/SS: 0.048256 ns, u_intake/chan_q[1] to g_channel[1].g_die[7].u_die/overflow_extended[35]
        hold/func/FF: 0.006081 ns, retire_slot[4] to u_lane_request/retire_slot_q[4]
    PASS  ir           2 of 2 items passed
        drop/VDD: 0.74429 % (at most 1); drop/VSS: 0.72986 %
    PASS  mutants      2 of 2 items passed
        note: survivor 2 (all): rtl/rcs_quad_intake.sv:81: g_bank[3].u_port.issue_launch stuck at 0 ...
    PASS  goals        1 of 1 items passed
        die_area_um2: 14256 (at most 14300)
    PASS  record       15 of 15 items passed
    SIGNOFF PASS rcs_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top, in the make (``-j 4``, 51 minutes beside the release run):

.. code-block:: text

    PASS  lock         2 of 2 items passed
    PASS  electrical   19 of 19 items passed
        slew/func/SS: 0 pins over; worst place8738/A 0.2855 ns (at most 0.32)
        slew/func/FF: 0 pins over; worst u_crossbar/g_source[3].u_skid/skid_data_q[44]/SE 0.2858 ns
    PASS  slack        63 of 63 items passed
        setup/func/SS: 0.017478 ns, u_slot_map/u_pin_count/g_slot[3].high[2] to u_slot_map/free_count_q[5]
        hold/func/FF: 0.004357 ns, u_reorder/g_bank[4].u_bank/write_data_n_q[19] to .../u_macro/wd_in[19]
    PASS  clocks       15 of 15 items passed
        slew/func/TT: 33.072 ps (at most 60), 0 of 7892 pins over
    PASS  ir           2 of 2 items passed
        drop/VDD: 1.2106 % (at most 1.5), 8.47 mV; drop/VSS: 1.1114 %, 7.78 mV
    PASS  mutants      2 of 2 items passed
        note: survivor 1 (all): rtl/rcs_bank_wrapper.sv:66: u_quad0.g_bank[0].u_bank.bist_mode stuck at 1 ...
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
        bench_reads_per_kcycle: 998 (at least 950); die_area_um2: 96078 (at most 96500)
    PASS  record       16 of 16 items passed
    SIGNOFF PASS rcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check found every figure of both levels equal to runs/signoff.csv
(the r14 figures), within its bounds. Unlike r12's clean build, which ran
in a folder where the lock check had nothing to compare, this clone stood
beside the project's folder and the lock check passed at both levels.

=====================  ==========================  ==========================
Figure                 r14                         r15
=====================  ==========================  ==========================
setup (SS)             +17.5 ps                    +17.5 ps
hold (FF)              +4.4 ps                     +4.4 ps
slew, worst at SS      285.5 ps                    285.5 ps (285.8 ps at FF)
clock slew at TT       33.1 ps                     33.1 ps
cells placed (top)     56,978                      56,978
cell area (top)        7,846 um2                   7,846 um2
wire (top)             468,765 um                  468,765 um
power (TT, workload)   239.5 mW                    239.5 mW
IR drop VDD / VSS      1.21 / 1.11 %               1.21 / 1.11 %
mutants caught (top)   29 of 30, 20 of 20          29 of 30, 20 of 20
mutants caught (part)  29 of 30, 20 of 20          29 of 30, 20 of 20
DRC (judged rules)     0                           0
=====================  ==========================  ==========================

4 Release runs
==============

``signoff run signoff/rcs_quad.toml --release -j 4`` (21 minutes, beside
the top's flow):

.. code-block:: text

    signoff 1.6d: rcs_quad (block, asap7); logs in .../signoff/rcs_quad_release
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 29 s
    PASS  grid         7 of 7 items passed, 36 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    6 of 6 items passed, 46 s
    PASS  equiv        6 of 6 items passed, 92 s
    PASS  lvs          7 of 7 items passed, 112 s
    PASS  macros       7 of 7 items passed, 233 s
    PASS  crossings    4 of 4 items passed, 505 s
    PASS  parasitics   3 of 3 items passed, 603 s
    PASS  electrical   19 of 19 items passed, 603 s
    PASS  slack        54 of 54 items passed, 604 s
    PASS  corners      14 of 14 items passed, 604 s
    PASS  power        3 of 3 items passed, 664 s
    PASS  routing      6 of 6 items passed, 730 s
    PASS  bench        15 of 15 items passed, 832 s
    PASS  coverage     3 of 3 items passed, 835 s
    PASS  ir           2 of 2 items passed, 871 s
    PASS  exceptions   3 of 3 items passed, 1086 s
    PASS  constrained  26 of 26 items passed, 1086 s
    PASS  clocks       15 of 15 items passed, 1086 s
    PASS  sdc          29 of 29 items passed, 1087 s
    PASS  rtl          6 of 6 items passed, 1104 s
    PASS  gatesim      24 of 24 items passed, 1157 s
    PASS  drc          3 of 3 items passed, 1165 s
    PASS  mutants      2 of 2 items passed, 1230 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_reads_per_kcycle=998 synth_cells=40418 die_area_um2=14256 core_area_um2=13740 cell_area_um2=6134.2 wire_length_um=2.1623e+05 power_mw=41.835 period_ns=1.111 setup_slack_ns=0.048256 hold_slack_ns=0.006081 timed_endpoints=44056 exceptions=6 excepted_endpoints=0
    SIGNOFF PASS rcs_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/rcs_top.toml --release -j 4`` (57 minutes, beside
the make's top sign-off run):

.. code-block:: text

    signoff 1.6d: rcs_top (block, asap7); logs in .../signoff/rcs_top_release
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 35 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    7 of 7 items passed, 75 s
    PASS  equiv        6 of 6 items passed, 176 s
    PASS  crossings    5 of 5 items passed, 328 s
    PASS  lvs          7 of 7 items passed, 533 s
    PASS  bench        16 of 16 items passed, 601 s
    PASS  grid         7 of 7 items passed, 682 s
    PASS  power        3 of 3 items passed, 812 s
    PASS  parasitics   3 of 3 items passed, 851 s
    PASS  electrical   19 of 19 items passed, 852 s
    PASS  slack        63 of 63 items passed, 853 s
    PASS  corners      14 of 14 items passed, 853 s
    PASS  coverage     3 of 3 items passed, 870 s
    PASS  rtl          6 of 6 items passed, 980 s
    PASS  routing      6 of 6 items passed, 1059 s
    PASS  macros       11 of 11 items passed, 1107 s
    PASS  ir           2 of 2 items passed, 1207 s
    PASS  gatesim      24 of 24 items passed, 1757 s
    PASS  clocks       15 of 15 items passed, 1919 s
    PASS  exceptions   3 of 3 items passed, 1919 s
    PASS  constrained  26 of 26 items passed, 1919 s
    PASS  sdc          30 of 30 items passed, 1922 s
    PASS  mutants      2 of 2 items passed, 3165 s
    PASS  drc          3 of 3 items passed, 3401 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_reads_per_kcycle=998 synth_cells=51142 die_area_um2=96078 core_area_um2=93897 cell_area_um2=7845.8 wire_length_um=4.6877e+05 power_mw=239.47 period_ns=1.111 setup_slack_ns=0.017478 hold_slack_ns=0.004357 timed_endpoints=57320 exceptions=11 excepted_endpoints=12 max_delays_ns=0.6
    SIGNOFF PASS rcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

(The notes that signoff prints under a check are left out here; they are
those of the make's runs.)

Both reports carry ``"release": true`` and the verdict PASS. The top's
levels check read the partition's release run (``build/signoff/
rcs_quad_release/report.json says PASS``); so did the levels check of the
make's top run, which started after it. signoff/pending holds one row,
``eco-drt-1231``, the project's own (its key names no check). No check
failed under it, and both release runs ended ``SIGNOFF PASS`` with it in
place.

5 Own checks
============

``make -k own-checks``, run by the make after the top's sign-off, on the
build's final databases:

* ``scripts/check_results.py``: self-test PASS (25 cases), then PASS:
  latency 4 to 7 cycles, march 5,139 cycles (bench runs test=bist and
  test=bist_short), drop per rail VDD 0.744 + 1.211 = 1.955%, VSS
  0.730 + 1.111% against 2.5%.
* ``scripts/check_floorplan.py``: PASS on both final databases
  (partition utilization 55.2%, chains 20 of at most 349 flops, SLVT 21.7%;
  top 451.01 x 213.03 um at 2.12:1, channels 7.99 um, 38 M7 bands, 102
  chains of at most 359 flops, SLVT 20.7% of the whole die).
* ``scripts/scan_shift_sim.py``: SCAN SHIFT PASS on both levels (20
  partition chains with the self-test's bad copies failing, 102 top chains
  through the four partition copies).
* ``scripts/four_state_sim.py``: FOUR STATE PASS on both levels, with the
  self-tests' bad copies failing.
* ``scripts/flat_timing.py``: FLAT TIMING PASS.
* ``scripts/boundary_clock.py``: self-test PASS (13 cases), then BOUNDARY
  CLOCK PASS.

.. code-block:: text

    mode   corner  setup WNS    setup TNS  failing   hold WNS     hold TNS  failing
    func   SS           17.5          0.0        0       25.7          0.0        0
    bist   SS           17.5          0.0        0       25.7          0.0        0
    shift  SS          577.5          0.0        0       25.7          0.0        0
    func   FF          207.5          0.0        0        4.4          0.0        0
    bist   FF          207.5          0.0        0        4.4          0.0        0
    shift  FF          586.4          0.0        0        4.4          0.0        0

Boundary skew (partition registers against the top registers on the same
paths) and the worst transition at the partition clock pins, in ps, the
same as r14:

========  ==========  ==========  ========================
Copy      SS          FF          Clock pin, SS / TT / FF
========  ==========  ==========  ========================
u_quad0   -14.7       -0.1        16.95 / 12.32 / 10.06
u_quad1   -17.0       -7.7        16.89 / 12.34 / 10.04
u_quad2   -10.9       -1.1        16.70 / 12.12 / 9.83
u_quad3   +1.8        +13.9       17.06 / 12.40 / 10.12
========  ==========  ==========  ========================

The make ended with status 0 at 17:47.

6 Hand-off
==========

``make handoff`` in the same clone (17:50 to 17:57) wrote the 27 files of
both levels with ``MANIFEST.sha256``:

.. code-block:: text

    PASS reserved tracks: 38 bands from 0 to 448 um, no M7 shape of 4818 inside; 1 M7 obstruction cut into 38
    SELFTEST PASS 8 cases
    PASS cell rcs_quad rcs_quad
    PASS placements 4 4 (3.888, 6.210), (229.392, 6.210), (116.640, 6.210), (342.144, 6.210)
    PASS device 4/4 all shapes well 195752, fin 1957540, gate 1686444, active 438030
    PASS metal 6/6 all shapes M1 1456378, M2 1113129, M3 809957, M4 149879, M5 31347, M6 2416
    PASS upper 0 0 shapes M7 0, M8 0, M9 0
    PASS geometry 12092460 12092460 188 cells, 0 differ; 184 cells hold more copies of their shapes in the top's stream, ...
    check_gds_assembly build/handoff/rcs_top/rcs_top.gds: PASS

``make handoff-doc HANDOFF_RUN=r15``, run in the project's checkout with
``HANDOFF_BUILD`` naming this build (its layout figures generator is newer
than commit 34fa0d9), wrote the generated parts of the integration notes
from the r15 databases (17:46 to 17:50).

7 Files changed after commit 34fa0d9
====================================

The release is commit 34fa0d9 and this run's build. The commit that adds
this record changes, after the run:

* README.md, runs/README.rst and this record;
* doc/integration.rst and its generated parts in doc/integration/, written
  by ``make handoff-doc HANDOFF_RUN=r15 HANDOFF_BUILD=<this build>`` from
  the r15 databases (pin tables, clock figures, marked pictures, and the
  new layout figures);
* flow/common/endpoint_families.tcl, which now reads the SPEF before the
  SDC (section 8); no make target runs it;
* flow/rcs_top/layout_figures.tcl (new) and the ``handoff-doc`` recipe in
  flow/common/handoff.mk, which calls it. It writes the placed objects,
  the cells in the channels and the south band, the top's M7 signal wire
  and the setup at the partitions' BIST pins, which the integration notes
  gave as figures of run r13 until now.

No file that a flow stage, a sign-off check or an own check reads changed,
so the release needed no rebuild. The layout pictures that ``make
handoff-doc`` drew from r15 are byte for byte those of r14.

8 Endpoint families, read again
===============================

Record r14 left open why ``flow/common/endpoint_families.tcl`` read +4.1 ps
of hold at the partition's ``retire_slot`` inputs where sign-off reads
+6.1 ps. The script read the SDC before the SPEF. The SDC takes its port
budgets' reference from the mean register clock arrival when it is read,
so the reference was found on wires without their parasitics. With the
SPEF read first (the order of the project's other timing sessions, such as
``flat_timing.tcl`` and ``clock_figures.tcl``), the same session on the r15
partition reads +6.1 ps, as sign-off does; read in the old order it still
reads +4.1 ps. Of the other sessions that read the SDC first,
``flow/common/views.tcl`` sets every input and output delay to 0 before it
writes the timing model and ``clock_pin_slew.tcl`` reads only transitions,
so the order reaches neither. The script now reads the SPEF first, and the
families of r15 read with it, func mode, worst 300 endpoints:

Top, setup at SS:

========  =====  ===================================================================
Slack     Ends   Family
========  =====  ===================================================================
+17.5 ps  5      ``u_pin_count/g_slot[*].high[*]`` to ``u_slot_map/free_count_q[*]``
+25.0 ps  79     ``u_host_skid/out_data[*]`` to ``u_intake/credit_q[*]``
+31.6 ps  3      ``host_cpl_ready`` to ``u_reorder/out_count_q[*]``
+35.8 ps  2      ``host_cpl_ready`` to ``u_reorder/out_credit_q[*]``
========  =====  ===================================================================

Top, hold at FF:

========  =====  ===================================================================
Slack     Ends   Family
========  =====  ===================================================================
+4.4 ps   23     reorder wrapper ``write_data_n_q[*]`` to its macro's ``wd_in``
+4.5 ps   3      reorder wrapper ``bist_addr_q[*]`` to its macro's ``addr_in``
+4.6 ps   1      reorder wrapper ``bist_valid_q`` to its macro's ``ce_in``
+4.7 ps   11     ``u_intake/credit_q[*]`` scan path to the next ``credit_q``
========  =====  ===================================================================

Partition, setup at SS and hold at FF:

========  =====  ===================================================================
Slack     Ends   Family
========  =====  ===================================================================
+48.3 ps  190    ``u_intake/chan_q[*]`` to the dies' ``overflow_extended[*]``
+82.0 ps  42     ``cpl_ready`` to ``u_done/skid_data[*]``
+6.1 ps   3      ``retire_slot[*]`` to ``u_lane_request/retire_slot_q[*]`` (hold)
+8.5 ps   1      ``bist_op_addr_q`` to a bank wrapper's ``bist_address_q`` (hold)
+9.9 ps   20     die ``overflow_extended[*]`` scan paths (hold)
========  =====  ===================================================================

The worst figure of each list equals sign-off's. The port families moved
with the corrected reference (``host_cpl_ready`` +39.0 to +31.6 ps at the
top, ``cpl_ready`` +85.4 to +82.0 ps in the partition, r14 figures read in
the old order); the register-to-register families did not.

9 Misses and weaknesses
=======================

* DRT-1231: the cause of the ECO router's stops in r10 and r11 is not
  traced. It did not recur in r12 to r15, and the handling that moves an
  unchanged cell stays as a guard (``eco-drt-1231`` in signoff/pending).
* Hold buffers at the partitions' channel and lane inputs: 761, against
  444 in r13 (record r14, section 3). A lead of their own for the channel
  registers was not tried.
* ``u_quad3`` lies +13.9 ps from the top at FF, 1.1 ps inside the 15 ps
  bound of the boundary clock check.
* Two mutants survive, as argued in record r13. The macro-level half of
  the reset rule (no chip enable in reset) is checked only outside the
  repository.
* The requirements' cell estimate is not met (specification section 15).
* The top's GDS holds the shapes of 184 partition cells twice, with the
  same geometry (integration notes, section 13.2).
* The early clock stage takes about 40 minutes.
* The routed top picture of the README is r14's; the layout is the same.
