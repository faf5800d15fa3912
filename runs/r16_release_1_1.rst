.. ============================================================================
.. r16_release_1_1.rst  Top GDS with one copy of each cell, macro reset
..                      simulation, sign-off and release runs (release 1.1)
.. ============================================================================

=================================================================
r16 One-copy top GDS, macro reset simulation, release 1.1
=================================================================

1 What changed
==============

Commit b7daa47, on top of release 1.0 (commit 34fa0d9, run r15):

* ``flow/rcs_top/stream.py`` (new) writes the top's GDS in place of the
  flow's stock DEF-to-GDS script. It reads the DEF, empties the macros'
  cells and marks them as ghost cells, fills them from the kit's cell GDS,
  and then reads the partition's GDS with KLayout's SkipNewCell rule, so
  that a cell the layout already holds keeps its content and only the
  partition's own cell and the cells new to the top are read. It stops
  without writing when a cell is read under a new name, an orphan cell
  appears or a cell other than the SRAMs is empty. Up to r15, 184 of the
  partition's cells (standard cells and vias) held each of their shapes
  twice in the top's GDS.
* ``scripts/check_gds_assembly.py``: the geometry item counts every copy of
  a shape, so a cell that holds its shapes twice fails it, and a new
  self-test case (one standard cell with its shapes doubled) must fail.
* ``scripts/macro_reset_sim.py``, ``sim/macro_reset_tb.sv`` and
  ``sim/macro_probe.sv`` (new): the macro-level half of the reset rule of
  the specification (section 8), as an own check on both final netlists
  (section 4). Targets ``macro-reset-quad`` and ``macro-reset-top`` join
  ``make gate-sims``, and the RTL run with its self-test joins the CI
  self-tests.

No RTL, constraint, bench, sign-off configuration or flow stage before the
GDS changed.

2 What was run
==============

The clone of run r15 (beside the project's folder, build folder
/var/cache/rcs-clean-build, built from empty at commit 34fa0d9) was
fast-forwarded to commit b7daa47 and ran ``make -j2 signoff
SIGNOFF_JOBS=4`` again. The partition's stages follow content stamps, and
the top's stages the dates of their inputs, none of which changed, so the
make rebuilt only the top's GDS (its recipe names ``stream.py``) and then
ran both sign-off runs and ``make -k own-checks``. Beside it, ``signoff
run signoff/NAME.toml --release -j 4`` ran at both levels, each in its own
run folder, and ``make handoff`` wrote the hand-off set.

=====================================  ======  ======
Step                                   Start   End
=====================================  ======  ======
top GDS                                19:03   19:03
partition sign-off                     19:03   19:21
partition release run                  19:04   19:22
make handoff                           19:05   19:15
top sign-off                           19:21   20:06
top release run                        19:22   20:07
own checks                             20:06   20:21
=====================================  ======  ======

(Times UTC on 2026-12-25, from the logs.)

3 Build and sign-off
====================

3.1 Top GDS
-----------

The stream took 13 s. Its log:

.. code-block:: text

    [INFO] 196 macro cells of the DEF emptied for the GDS
    [INFO] partition GDS build/rcs_quad/6_final.gds, cells that the layout holds are kept
    [INFO] 3 cells new to the layout
    [WARNING] cell fakeram7_256x32 has no layout; allowed for the SRAMs
    [WARNING] cell fakeram7_128x64 has no layout; allowed for the SRAMs
    [INFO] build/rcs_top/6_final.gds written, 236 cells

The file is 157,267,602 bytes (158,626,624 in r15). Compared with r15's
GDS cell by cell (a one-off KLayout script, not committed), all 236 cells
hold the same set of shapes and the same placements. Cells that hold a
shape more than once: 189 in r15, 39 in r16. The 39 are kit cells whose
own GDS repeats shapes, and they repeat them equally in the partition's
GDS.

3.2 Sign-off
------------

Partition, in the make (``-j 4``, 18 minutes), and its release run
(18 minutes), both on the unchanged partition layout:

.. code-block:: text

    SIGNOFF PASS rcs_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top, in the make (``-j 4``, 45 minutes) and in its release run (45
minutes, beside it); both print these lines, read from their reports:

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
    PASS  drc          3 of 3 items passed
        gds/wires: 0 wires, vias or pins of the database are missing from the GDS
        gds/cells: 0 cells differ between the GDS and the database
    PASS  levels       1 of 1 items passed
        rcs_quad: build/signoff/rcs_quad_release/report.json says PASS
    PASS  record       16 of 16 items passed
    SIGNOFF PASS rcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports say ``"verdict": "PASS"``; the release run's says
``"release": true``. Every figure of both top reports equals that of r14's
sign-off run in the main build, among them the DRC deck's 114,642 markers
in the rules that stock blocks break too, which are not judged; only the
bench's simulation time differs. The record check found every figure equal
to runs/signoff.csv. The make's top run, like r15's, read the partition's
release report in its levels check, since that run had ended first.

4 Macro reset simulation
========================

``scripts/macro_reset_sim.py`` runs ``sim/macro_reset_tb.sv`` on a level's
final netlist in Icarus, with the kit's cell models and, in place of each
macro, a probe (``sim/macro_probe.sv``) that holds the project's
behavioural model and prints every rising edge at which the chip enable is
high or unknown. The bench resets the level four times: at power-up with
idle inputs; with reads (top) or pending entries (partition) offered in
every cycle and kept on through the reset; on the way into bist mode; and
with a march running (top: started by a configuration write; partition:
operations on the BIST inputs in every cycle, kept on through the reset).
If edge k is the first at which ``rst_n`` is low and edge m the last, no
chip enable may be high or unknown from edge k + 2 (partition) or k + 3
(top) to edge m + 2. A reset with traffic must follow at least one access
in the ten edges before it, and the march's reset accesses of all macros,
or the run fails.

Self-test, on RTL in Verilator (Icarus does not compile the RTL), each
mutant a copy of the sources with chip enable registers that lost their
reset:

.. code-block:: text

    rcs_top RTL: no macro accessed in reset
    selftest bank_enable_unreset (rcs_quad RTL): 2 problems
    selftest bank_enable_unreset:   reset func: macro_reset_tb.dut.g_bank[0].u_bank.u_macro chip enable 1 at edge 58, 2 edges after rst_n was first low
    selftest sram_ce_unreset (rcs_top RTL): 1 problems
    selftest sram_ce_unreset:   reset func: macro_reset_tb.dut.u_slot_map.u_slot_ram.u_macro chip enable 1 at edge 64, 3 edges after rst_n was first low
    selftest sram_bist_unreset (rcs_top RTL): 8 problems
    selftest sram_bist_unreset:   reset bist: macro_reset_tb.dut.u_slot_map.u_slot_ram.u_macro chip enable 1 at edge 151, 3 edges after rst_n was first low

``bank_enable_unreset`` is the mutant ``rcs_bank_wrapper.sv:37`` of record
r13. A mutant that only removes the reset of a BIST chip enable register
(the bank wrapper's or the top SRAM wrapper's) does not fail: the wrappers
take the mode from registers that reset to func, so in reset they select
the functional chip enable. ``sram_bist_unreset`` therefore also removes
the reset of the top's BIST mode register.

On the final netlists (``make gate-sims``, run by the make's own checks):

.. code-block:: text

    rcs_quad netlist: reset power-up: rst_n low at edges 0 to 15, judged 2 to 17; 0 macros accessed in the 10 edges before, 4 at edges 0 to 1, 0 accesses judged in reset, first access after it at edge 19
    rcs_quad netlist: reset func: rst_n low at edges 56 to 71, judged 58 to 73; 4 macros accessed in the 10 edges before, 3 at edges 56 to 57, 0 accesses judged in reset, first access after it at edge 100
    rcs_quad netlist: reset into bist: rst_n low at edges 80 to 96, judged 82 to 98; 0 macros accessed in the 10 edges before, 0 at edges 80 to 81, 0 accesses judged in reset, first access after it at edge 100
    rcs_quad netlist: reset bist: rst_n low at edges 137 to 152, judged 139 to 154; 4 macros accessed in the 10 edges before, 4 at edges 137 to 138, 0 accesses judged in reset, first access after it at edge none
    rcs_quad netlist: no macro accessed in reset
    MACRO RESET PASS
    rcs_top netlist: reset power-up: rst_n low at edges 0 to 15, judged 3 to 17; 0 macros accessed in the 10 edges before, 25 at edges 0 to 2, 0 accesses judged in reset, first access after it at edge 23
    rcs_top netlist: reset func: rst_n low at edges 61 to 76, judged 64 to 78; 17 macros accessed in the 10 edges before, 17 at edges 61 to 63, 0 accesses judged in reset, first access after it at edge 113
    rcs_top netlist: reset into bist: rst_n low at edges 85 to 101, judged 88 to 103; 0 macros accessed in the 10 edges before, 0 at edges 85 to 87, 0 accesses judged in reset, first access after it at edge 113
    rcs_top netlist: reset bist: rst_n low at edges 148 to 163, judged 151 to 165; 25 macros accessed in the 10 edges before, 25 at edges 148 to 150, 0 accesses judged in reset, first access after it at edge none
    rcs_top netlist: no macro accessed in reset
    MACRO RESET PASS

The power-up accesses at edges 0 to 2 are unknown chip enables before the
reset has reached the wrappers. Commit 971cb04 (after b7daa47) makes the
script count chip enables that are high apart from unknown ones; run
again by hand on the same databases, it reports 4 of 4 macros high before
the partition's func reset, 25 of 25 before the top's bist reset, and none
of the 17 high before the top's func reset.

On the top's netlist the chip enables before the func reset are unknown,
not high. Traced cell by cell on a dump of the run: the crossbar's skid
buffers hold an unknown bank field after power-up (data registers without
reset), and the synthesized arbitration (an OA211 cell fed by OR4 cells
of the bank bits) makes ``dec_valid`` unknown from edge 21 although every
``source_valid`` is 0. The unknown passes through the slot map's pin
counters to ``slot_room``, the intake's read valid and the chip enables of
17 macros. In the RTL the same run has 10 macros accessed before the func
reset with known values. This is four-state pessimism, since the netlist
is proven equal to the RTL by sign-off's equivalence check and sign-off's
two-state gate simulations pass every bench run; integration notes
section 12.3 says so for the chip's simulations. It is listed in section 9.

5 Own checks
============

``make -k own-checks`` after the top's sign-off, on the build's final
databases, with the same results as r15:

* ``scripts/check_results.py``: self-test PASS (25 cases), then RESULTS
  PASS: latency 4 to 7 cycles, march 5,139 cycles, drop per rail VDD
  0.744 + 1.211% and VSS 0.730 + 1.111% against 2.5%.
* ``scripts/check_floorplan.py``: PASS on both final databases.
* ``scripts/scan_shift_sim.py``: SCAN SHIFT PASS on both levels (20
  partition chains with the self-test's bad copies failing, 102 top
  chains).
* ``scripts/four_state_sim.py``: FOUR STATE PASS on both levels, with the
  self-tests' bad copies failing.
* ``scripts/macro_reset_sim.py``: MACRO RESET PASS on both levels, with the
  self-test's three mutants failing (section 4).
* ``scripts/flat_timing.py``: FLAT TIMING PASS, +17.5 ps setup at SS and
  +4.4 ps hold at FF in every mode.
* ``scripts/boundary_clock.py``: self-test PASS (13 cases), then BOUNDARY
  CLOCK PASS: skew -14.7, -17.0, -10.9 and +1.8 ps at SS and -0.1, -7.7,
  -1.1 and +13.9 ps at FF; clock pin transition at most 17.06, 12.40 and
  10.12 ps against 18, 14 and 11 ps.

The make ended with status 0 at 20:21. ``make top-image-routed
quad-image-routed`` drew the routed pictures from the same databases; they
are byte for byte the files in runs/ (drawn from r14).

6 Hand-off
==========

``make handoff`` in the same clone wrote the 27 files of both levels with
``MANIFEST.sha256``. The check of the assembled GDS:

.. code-block:: text

    SELFTEST PASS 9 cases
    PASS cell rcs_quad rcs_quad
    PASS placements 4 4 (3.888, 6.210), (229.392, 6.210), (116.640, 6.210), (342.144, 6.210)
    PASS device 4/4 all shapes well 97876, fin 978770, gate 843222, active 219015
    PASS metal 6/6 all shapes M1 728686, M2 662000, M3 495607, M4 88015, M5 17073, M6 1280
    PASS upper 0 0 shapes M7 0, M8 0, M9 0
    PASS geometry 12171364 12171364 188 cells, 0 differ; shapes counted with every copy and placement
    check_gds_assembly build/handoff/rcs_top/rcs_top.gds: PASS

The device and metal counts are half of r15's, which counted each doubled
cell's shapes twice. Run on r15's GDS, the check now fails:

.. code-block:: text

    FAIL geometry 22674687 12171364 188 cells, 0 differ; 184 cells hold their shapes more or fewer times than the partition's GDS (first VIA_VIA56, VIA_VIA45, VIA_VIA34, VIA_VIA12); ...

The reserved-track check passed as in r15 (38 bands, none of the 4,818 M7
shapes inside). The generated parts of the integration notes read the
databases, which r16 did not change, so they stay as written from r15.

7 DRT-1231, read further
========================

The router's source (the detailed router's worker net set-up) gives a
worker, in its search-and-repair iterations, every pin on whose shapes a
wire end of the pin's net lies inside the worker's route box, counting
only ends with the truncated end style that the router gives a wire where
it reaches an access point. It raises DRT-1231 when none of that pin's
current access points lies inside the box. A stop therefore needs a wire
that ends on the pin at a point that is not among its current access
points, or not inside the same box: the likeliest form is a pin whose
access points changed between the routing that drew its wire and the ECO's
router session, with a worker holding the old end but none of the new
points.

The pin of the r10 and r11 stops, ``SE`` of an ``SDFHx1_ASAP7_75t_L``, has
shapes across the whole cell: M1 stubs at 0.22 to 0.31 um and at 1.21 to
1.25 um from its left edge, joined by an M2 bar from 0.21 to 1.23 um, so
its access points can lie a micron apart. Read on r16's routed top (a
one-off OpenROAD Python script, not committed), 3,376 of the top's 7,890
SDFH ``SE`` pins have a vertex of their net's wire on the pin's shapes more
than 0.4 um from the pin's preferred access point: wires over the bar are
common, and they do not stop the router unless a wire end is left where no
access point is. Compared on the r14 build (the same layout as r15 and
r16), the preferred access points of all 207,825 signal pins of unchanged
cells are the same after the ECO's router as before it, which fits the
absence of the stop in these runs. Why the unchanged cell's access points
would have changed in r10 and r11 cannot be read now: their databases were
not kept, and the stop did not recur in r12 to r16. The cause stays open
with this as its likeliest form; the ``eco-drt-1231`` row stays in
signoff/pending and the guard in the ECO.

8 Files changed after commit b7daa47
====================================

Release 1.1 is commit b7daa47 and this run's build. Later commits change:

* ``scripts/macro_reset_sim.py`` (commit 971cb04): its lines count chip
  enables high and unknown apart, and its header says why the top's
  netlist shows unknown ones. The judgement is unchanged; run by hand on
  the r16 databases it passes at both levels.
* the ``eco-drt-1231`` row of signoff/pending: its reason names runs r12 to
  r16 instead of r12 to r14. The row names no check, so no check reads the
  text.
* README.md, doc/integration.rst, doc/spec.rst, runs/README.rst and this
  record.

No flow stage, constraint, RTL, bench or sign-off configuration changed
after b7daa47, so the release needs no rebuild.

9 Misses and weaknesses
=======================

* DRT-1231: not traced to a cause in the layouts of r10 and r11 (section
  7). The guard that moves an unchanged cell stays.
* Under traffic, the top's netlist turns control signals and 17 chip
  enables unknown in a four-state simulation (section 4), which the RTL
  does not. The macro reset simulation judges chip enables in reset only,
  and the four-state reset check (``scripts/four_state_sim.py``) runs with
  idle inputs, so no own check fails on it.
* Hold buffers at the partitions' channel and lane inputs: 761, as in r14
  and r15.
* ``u_quad3`` lies +13.9 ps from the top at FF, 1.1 ps inside the 15 ps
  bound of the boundary clock check.
* Two mutants survive, as argued in record r13.
* The requirements' cell estimate is not met (specification section 15).
* The early clock stage takes about 40 minutes.
