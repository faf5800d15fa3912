.. ============================================================================
.. r17_issue_path.rst  Issue path repairs and macro check derates, both
..                     levels rebuilt, the partition signed off
.. ============================================================================

===============================================================
r17 Issue path repairs and macro check derates, both levels
===============================================================

The partition is signed off on the repaired issue path. The top fails
hold at FF at the partition channel inputs and one slew limit; the cause
is traced in section 5.3 and not yet repaired.

1 Causes
========

Three faults were found in the design as signed off in release 1.1.

* A stream of entry writes into one channel's bank held that channel's
  issue read for the whole stream. The bank port gave every write priority
  over the issue read waiting in its register, and writes are never
  delayed, so the read launched only when the writes stopped (64 cycles
  without a descriptor in a 60-read stream into channel 14).
* An issue read delayed one cycle by a write reached its lane request in
  the channel's next turn. The selector gated the turn with the registered
  busy flag, which cleared only at the edge after the grant, so the turn
  was passed over: 0.133 descriptors per cycle at the phase whose writes
  meet the turn, against 0.250 at the other three.
* Both levels' SDCs and flat timing derated the SRAM macros with
  ``-cell_delay`` only. OpenSTA applies that to delay arcs, so every macro
  input was held to the Liberty's 50 ps of setup and hold, not the 55 ps
  that the design specification (section 6) derives. The top's worst hold
  endpoints in r15 and r16 were macro inputs at +4.4 ps, which would miss
  by up to 0.6 ps against 55 ps.

2 Repairs
=========

A single-port bank cannot take a write in every cycle and also serve the
channel's issue and refill reads, so the writes are spaced at intake
(design specification, section 4.4; interface specification, sections 4
and 8).

==========  ==================================================================
Commit      Change
==========  ==================================================================
b956cc9     Intake keeps the partitions' turn phase (both counters leave reset
            in the same cycle, a read is written six cycles after admission)
            and holds a read whose write would follow a write of its channel
            in the channel's turn. The selector may take a turn on a lane
            grant in that turn. A waiting credit goes before every launch.
            Both SDCs and flat timing derate the macros' check arcs by 10%.
88b938b     The selector's lane grant comes from a register that repeats the
            lane arbitration on the next cycle's requests (section 3.1).
93b710c     A SymbiYosys proof that the registered grant equals the
            arbiter's grant, with two mutants that must fail.
ccd5307     While a channel is issuing and one of its dies has four or more
            reads outstanding, its frame of four cycles takes at most two
            writes, which leaves a bank cycle for the refill read.
ab1672f     Bench tests bank_stream and turn_phase, a bench-wide check that
            no issue read waits two cycles, and the burst checks brought to
            the new intake rule.
104d5f1     The top's ECO slew pass repairs setup after slew (section 3.3).
==========  ==================================================================

3 Runs before the build
=======================

3.1 Lane grant in the selection
-------------------------------

The partition built at b956cc9 ended its clock tree repair at +0.4 ps of
setup at SS, against +60.5 ps in r05. The worst path ran from the lane
request holding register through the lane arbiter, the selection, the bank
port's refill decision and a die's overflow list:

.. code-block:: text

    238.3  u_lane_request/hold_valid[0]/CLK
    588.9  u_lane_request/g_lane[1].u_channel_pick (grant)
    789.0  u_selector (select)
    1031.4 g_bank[3].u_port (refill launch)
    1275.8 g_channel[3].g_die[4].u_die/overflow_extended[13]/D   slack +0.4

That run was stopped at detailed routing. With the grant from a register
(88b938b) the same stage ended at +77.8 ps.

3.2 Refill reads in a burst
---------------------------

With the turn rule alone, a burst into one channel left three bank cycles
in four to writes and the fourth to the issue read, so the refill reads
never ran. A die whose overflow list is in use issues only from a complete
window, so each die stopped after its first issue and the new bench test
bank_stream saw gaps of 12 cycles. The frame rule (ccd5307) gives the
refill its cycle. The top built at 88b938b was stopped at global routing
for this change; the partition's build was kept, since its RTL did not
change.

3.3 Setup at the credit counters
--------------------------------

The top routed at ccd5307 missed setup on its extracted wires at two die
credit registers, from the host skid buffer's packet register through the
admission decision, whose turn and frame terms now lengthen it, to the
credit counters. The capture leaf came 99 ps before the launch leaf:

.. code-block:: text

    565  u_intake/u_host_skid/out_data[55]/CLK
    1148 u_intake (admission, OR4) then two buffers with fanouts of 27 and 30
    1578 u_intake/credit_q[233]/D       required 1564, slack -13.7
         u_intake/credit_q[597]/D       slack -5.1

The ECO passes repaired slew and hold only, and the hold pass ended at
-13.45 ps. Commit 104d5f1 adds ``repair_timing -setup`` with a 10 ps margin
to the slew pass, and the make reran both ECO passes and the final stages
from the routed database.

4 What was run
==============

A clone of the repository beside the project's folder, with a build folder
created empty, ran ``make -j2 quad-final quad-views top-final`` at commit
ccd5307 with the committed thread counts (4 for the placement stages, 8 for
clock tree, routing and ECO). The partition's stages had run once at
88b938b; its inputs did not change after that commit, so the make kept
them. At commit 104d5f1 ``make -j2 top-final`` reran the top's ECO passes
and final stages from the routed database, whose own inputs had not
changed. The other commits change only the bench, documents and records.
``signoff run`` ran on the build:

* ``signoff run signoff/rcs_quad.toml -j 4 --record``, which wrote the
  partition's figures into runs/signoff.csv (commit 47c0361);
* ``signoff run signoff/rcs_quad.toml -j 4 --release`` in its own run
  folder;
* ``signoff run signoff/rcs_top.toml -j 6 --record``. Sign-off refuses
  ``--release`` together with ``--record`` ("CI and releases compare
  figures with the record; write it in a run of your own"), so the top's
  release run would have needed a second run after this one; the top
  failed (section 5), and no release run was made.

Beside the top's sign-off, ``make -k check-final-floorplan scan-sim-top
reset-sim-top macro-reset-top flat-timing boundary-clock`` ran the own
checks on the final databases; the partition's gate-level simulations had
run before (``make -k scan-sim-quad reset-sim-quad macro-reset-quad``).
The table gives the steps.

=====================================  ======  ======
Step                                   Start   End
=====================================  ======  ======
partition synthesis to GDS and views   04:12   04:59
partition sign-off with --record       06:42   07:11
partition release run                  07:12   07:40
top synthesis to placement             06:18   06:31
top early clock stage                  06:32   07:31
top clock repair, global route         07:31   07:48
top detailed route                     07:48   08:25
top ECO passes (ccd5307), stopped      08:25   08:50
top ECO passes (104d5f1) and GDS       08:50   09:36
top sign-off with --record             09:39   10:19
=====================================  ======  ======

(Times UTC on 2026-12-26, from the logs.)

5 Results
=========

5.1 Partition
-------------

.. code-block:: text

    signoff run signoff/rcs_quad.toml -j 4 --record
        slack setup/func/SS: 0.076554 ns, cpl_ready to u_done/cpl_data[16]/D
        slack hold/func/SS: 0.022237 ns; hold at FF 0.008304 ns
        ir drop/VDD: 0.74429 % (at most 1); drop/VSS: 0.69686 %
        mutants all: 29 of 30 caught; control: 20 of 20
        record: 13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rcs_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff run signoff/rcs_quad.toml -j 4 --release
    SIGNOFF PASS rcs_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========================  ===========  ===========
Figure                      r05          r17
==========================  ===========  ===========
setup at SS                 +48.3 ps     +76.6 ps
hold at FF                  +6.1 ps      +8.3 ps
synthesized cells           40,418       40,428
cell area                   6,134 um2    6,116 um2
power (bench workload)      41.8 mW      41.8 mW
reads per 1,000 cycles      998          986
==========================  ===========  ===========

The clock tree repair inserted 2,442 hold buffers, none at a bank input,
and the banks' hold at 55 ps plus uncertainty is met by their early clocks.

5.2 Top
-------

The clock tree repair inserted 1,293 hold buffers, none at an SRAM or
partition input (761 at partition inputs in r14), and global routing
repair 282 more. Detailed routing converged in seven iterations (18,299,
2,154, 1,211, 42, 10, 10, 0 violations). On the routed database's
extraction the ECO's slew pass read -13.66 ps of setup and -12.07 ps of
hold; its setup repair resized 4 cells (27 cells changed, 76 nets routed
again in one router session), and the hold pass inserted 81 hold buffers
(83 cells changed, 166 nets routed again) and ended at +17.36 ps setup and
+4.02 ps hold in its own timing. The router did not stop with DRT-1231.

.. code-block:: text

    signoff run signoff/rcs_top.toml -j 6 --record
    FAIL  electrical   10 of 19 items passed
        fail slew/func/SS: 1 pins over; worst place8838/A 0.3265 ns (at most 0.32)
        (the same pin in every mode and corner, 0.3213 ns at FF)
    FAIL  slack        59 of 63 items passed
        fail hold/func/FF: -0.008945 ns (at least 0), chan_done_data[169] to u_quad0/chan_done_data[169]; 403 of 17672 endpoints miss, by 1.67 ns in all
        fail hold/bist/FF: -0.008945 ns, the same
        fail hold/shift/TT: -0.004354 ns, scan_in[0] to u_intake/u_host_skid/skid_data_q[26]/SI; 16 endpoints
        fail hold/shift/FF: -0.011658 ns, chan_done_data[169] to u_quad0; 599 endpoints
    setup at SS in func mode: +17.3 ps
    PASS  ir: drop 1.21 % VDD, 1.14 % VSS
    PASS  drc          3 of 3 items passed (0 violations judged)
    PASS  mutants      28 of 30 caught; control 19 of 20
    SIGNOFF FAIL rcs_top (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed, among them bench (16 of 16 runs), gatesim (24
of 24), equivalence, LVS, DRC, IR, levels (the partition's report says
PASS) and both goals. The run wrote its 14 figures into runs/signoff.csv
(setup +17.3 ps, hold -11.7 ps, 57,052 placed cells, 7,927 um2 of cells,
240.0 mW); those are the figures of this failing layout.

5.3 Hold at the partition inputs
--------------------------------

The flow's sessions after the clock tree read the SDC before the wires'
parasitics. The SDC's port budgets count from the mean clock arrival at the
registers, which is taken when the SDC is read, so the flow's input delays
rested on clock arrivals without wire delay. On the final database, read in
that order at FF in func mode, the input external delay of
``chan_done_data[169]`` is 319.7 ps and the path into ``u_quad0`` meets
hold by +3.9 ps. Read after the SPEF, the same session gives 306.6 ps and
-9.2 ps, which is sign-off's -8.9 ps within its own extraction. Flat timing
agrees (bist at FF: -8.6 ps, 243 endpoints). The hold repairs after the
clock tree (0 hold buffers at a partition input, against 761 in r14) and in
the ECO's hold pass therefore saw these paths as met.

The repair is to read the SDC after the parasitics in the ECO passes (and
in every stage that reads extracted or estimated wires before timing), and
to run the ECO passes again from the routed database. It was traced after
the build and is not made in this run.

5.4 Own checks
--------------

========================================  ====================================================
Check                                     Result
========================================  ====================================================
check_floorplan.py, both final databases  PASS: partition 55.1% utilization, chains of at most
                                          349 flops, SLVT 22.4%; top 449.28 x 213.57 um
                                          (2.10:1), channels 8.10 um, chains of at most 363
                                          flops, SLVT 21.3% of the whole die
scan_shift_sim.py                         SCAN SHIFT PASS on both levels
four_state_sim.py                         FOUR STATE PASS on both levels
macro_reset_sim.py                        MACRO RESET PASS on both levels
flat_timing.py                            FLAT TIMING FAIL: hold at FF -8.6 ps (func, bist,
                                          243 endpoints) and -11.3 ps (shift, 363); setup
                                          +17.3 ps at SS; hold at SS +12.2 ps
boundary_clock.py                         BOUNDARY CLOCK PASS: skew at FF -0.1 to +14.7 ps,
                                          at SS -3.4 to +9.8 ps
check_results.py                          not run (it reads the top's sign-off report of a
                                          passing run)
make handoff                              not run for r17
========================================  ====================================================


6 Misses and weaknesses
=======================

* Intake takes one descriptor per cycle only into different channels. A
  burst into one channel is taken at three reads in four cycles, and at two
  while the channel issues from dies with four or more reads outstanding,
  against the requirements' one per cycle. A single-port bank has no more
  cycles for writes while it also serves the channel's issue and refill
  reads. The frame rule is conservative: the top judges deep dies by its
  credit counters, which count a read from admission until its credit
  returns, and it cannot see ``chan_ready``.
* The bench's check that no issue read waits two cycles looks at the pins.
  A wait of 4, 5, 8 or 9 cycles lands on an allowed phase and is not seen
  there; the gap checks of bank_stream, turn_phase and R3 cover long waits
  in those tests only.
* The descriptor gap check counts a die as eligible only when it is idle
  at least 4 cycles after its done event and holds a read that went
  straight into its window at least 16 cycles before, so it covers part of
  each trial. Each trial prints how many gaps it checked.
* turn_phase gives the stream channel a key tag of its own and stalls the
  completion link, which keeps two turn losses that the specification
  allows out of its figure: a lane request that waits behind another
  channel's, and done events that wait while four channels return one per
  cycle and drain reads hold the reorder banks.
* The burst checks' total bound follows from their window minimums, so it
  cannot fail on its own. The three-in-four rule is checked by 23 early
  windows of R3 and the held burst only.
* The bench reads "reads outstanding" as reads accepted and not yet issued.
* Two mutants survive as in r13 (partition: ``rcs_quad_intake.sv:81``,
  argued equivalent at the ports; top: ``rcs_bank_wrapper.sv:66``,
  ``bist_mode`` stuck at 1, which needs ``mbist_mode`` to change outside
  reset). Two new ones survive at the top and have no test yet:
  ``rcs_top_intake.sv:260``, the deep-die threshold of channel 2 changed
  from 12 credits to 4 (the bench's bursts into one channel use channels 5,
  9 and 14); and ``rcs_quad_die.sv:154``, one die's refill launch stuck at
  0 in its overflow shift (control mutants, 19 of 20).
* Open items carried over: DRT-1231, four-state pessimism under traffic,
  the cell estimate (README).
