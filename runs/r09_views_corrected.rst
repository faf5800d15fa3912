.. ============================================================================
.. r09_views_corrected.rst  Partition views on extracted wires, top rebuilt
.. ============================================================================

=============================================================
r09 Partition views on extracted wires, top rebuilt on them
=============================================================

1 Run
=====

The partition's database of r05 was signed off again on the RTL of commit
28ea01d, its timing views were written again on the final extraction's
SPEF (commit f62efba), and the top was built by ``make top-final`` from
synthesis on those views, with the ECO fix of commit da29dd8. A full
``signoff run`` and the own checks followed.

2 Cause: views timed without wire resistance
============================================

Flat timing of r08 failed hold into the partitions' channel inputs by up to
34.3 ps at FF while the top's sign-off, which times a partition by its
view, passed. One path, ``chan_done_data[184]`` into
``u_quad0/u_done/completion[175]``, was timed three ways:

=====================================  ===================  =================
Session                                leaf clock arrival   hold constraint
                                       after the clk pin    at the pin (fall)
=====================================  ===================  =================
flat, both levels, extracted SPEF      138.9 ps             .
partition, view session of r05         93.4 ps              26.8 ps (view)
partition, extract.tcl's SPEF read     145.3 ps             66.3 ps (view)
=====================================  ===================  =================

The view session extracted the wires in its own session with
``extract_parasitics`` and went on to time: every wire delay on the path
read 0.0 ps, so the timer had the wires' capacitance but not their
resistance. The views of r05 thus put the partition's leaves 40 to 50 ps
early, and its mean register arrival, which the top's early clock stage
aims at, read 124.2 ps at SS and 74.8 ps at FF against 170.4 and 112.5 ps
on the extracted SPEF. The partition's own final timing reports were made
the same way; read on the SPEF they now give exactly the sign-off figures
(+48.3 ps setup at SS, +6.1 ps hold at FF, +18.0 ps hold at SS).

Views, the partition's final timing reports and the top ECO now read the
SPEF that ``flow/common/extract.tcl`` writes, on the database's net names
as that script renames them (``flow/common/names.tcl``).

3 Partition sign-off on the current RTL
=======================================

.. code-block:: text

    SIGNOFF PASS rcs_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    figures: synth_cells=40418 cell_area_um2=6134.2 setup_slack_ns=0.048256 hold_slack_ns=0.006081 ...

The figures equal those of r05; the database is the same.

4 Top
=====

The early clock stage, on the new latencies, had to clock each partition
about 46 ps earlier than in r08. Partitions 1 and 2 reached their targets
within 11 ps; partitions 0 and 3, far from the clock root, were fed from
the clock port itself through four buffers and still came 33 ps (u_quad0)
and 40 ps (u_quad3) late at SS, 33 and 38 ps at FF. The tree's hold-back at
its root (three BUFx24) is too short for them; this is a known weakness of
this layout, paid for in hold buffers (1,394 after the tree against 1,022 in
r08) and measured by flat timing below.

==========================  ==========  =========  ========
Stage                       SS setup    FF hold    Overflow
==========================  ==========  =========  ========
after tree repair           +3.4 ps     +7.3 ps    .
global route                +1.4 ps     +10.0 ps   0
routed, before the ECO      +19.0 ps    -10.4 ps   .
sign-off, after the ECO     +18.8 ps    +2.8 ps    .
==========================  ==========  =========  ========

Global route's repair_design now also lifts the scan enable's case
analysis (slew margin 15%). The first ECO run stopped in legalization: five
hold buffers that repair_timing put on channel input ports stood below the
core's first row and joined no fence group (DPL-0036); the stage now moves
new cells into the core first. The second ECO run routed with 0 violations.

5 Sign-off
==========

.. code-block:: text

    SIGNOFF FAIL rcs_top (not signed off): 28 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults
    fail slew/func/SS: 28 pins over; worst place8370/Y 0.3612 ns (at most 0.32), place8091/Y 0.3605 ns (at most 0.32)
    fail slew/func/FF: 40 pins over; worst u_reorder/flag_q[35]$_SDFF_PN1_/SE 0.3386 ns (at most 0.32), ...
    fail slew/func/TT: 71.602 ps (at most 60), u_reorder/g_bank[5].u_bank/write_data_n_q[6]$_DFF_P_/CLK; 6 of 7892 pins over

levels and record now pass. Slack passes in every mode and corner (setup
+18.8 ps at SS, hold +2.8 ps at FF), and so do DRC (0), LVS, equivalence,
gate-level simulation, drop (1.21%) and size (47,031 logic cells).

Two checks fail, each on a few nets:

* electrical: 28 pins at SS and 40 at FF over 320 ps, on placement
  buffers of the scan enable tree (up to 361 ps) and on four BUFx24
  repeaters with 60 to 72 scan enable loads (up to 339 ps). The ECO's
  repair_design times the nets it changes on wire load models and skips
  constant nets, and its report, made with ``scan_en`` held, showed none of
  them.
* clocks: six registers of ``clknet_leaf_229_clk`` reach 71.6 ps of clock
  slew at TT against 29 ps on the rest of that net; they stand 13 to 27 um
  from the leaf, under the 30 um that the ECO's far-sink rule moves.

The ECO stage was extended for both (next run): drivers of pins over 288 ps
on the extracted wires, with the case analysis lifted, are made stronger or
get a buffer for their farther loads, and a register whose clock slew on the
extracted wires exceeds 50 ps moves to another leaf.

6 Flat timing and own checks
============================

``make flat-timing`` on this layout passes in every mode at SS and FF,
within 2 ps of the sign-off run: the misses of r08 came from the views.

.. code-block:: text

    mode   corner  setup WNS    setup TNS  failing   hold WNS     hold TNS  failing
    func   SS           18.8          0.0        0       23.4          0.0        0
    shift  SS          571.8          0.0        0       23.4          0.0        0
    func   FF          215.2          0.0        0        0.8          0.0        0
    shift  FF          581.1          0.0        0        0.8          0.0        0

The floorplan check passes on the final database (SLVT 20.8% of all cells
of both levels). ``check_results.py`` passes on the two sign-off runs:
issue latency 4 to 7 cycles, march 5,139 cycles, and the drop of both
levels per rail, VDD 0.744 + 1.211% and VSS 0.730 + 1.111% against 2.5%.
The gate-level scan shift and four-state simulations (``make gate-sims``)
were run on the same layout as rebuilt from a clean checkout (record r10,
section 7) and pass on both levels, the partition's scan selftest included.
