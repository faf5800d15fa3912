.. ============================================================================
.. r18_top_hold.rst  Top ECO on the extracted wires' port budgets
.. ============================================================================

=====================================================
r18 Top ECO on the extracted wires' port budgets
=====================================================

The top of run r17 is signed off after its ECO passes ran again with the
constraints read after the extracted wires. The partition is that of r17.

1 Cause
=======

Run r17's top failed sign-off on hold at FF at 403 partition channel
inputs (-8.9 ps in func and bist, -11.7 ps in shift) and on one slew limit
(``place8838/A``, 326.5 ps against 320 ps).

* The port budgets in the SDC count from the register whose clock arrival
  lies nearest the mean (``at_mean_arrival``), chosen when the SDC is read.
  The ECO passes read the SDC before ``read_spef``, so the register was
  chosen on clock nets without wires. On the extracted wires its arrival at
  FF was 13 ps from the mean, and the hold pass saw the paths from
  ``chan_done_data`` into the partitions at +3.9 ps where sign-off read
  -8.9 ps (record r17, section 5.3).
* ``place8839`` drove ``place8838`` 170 um away. The slew repair made it
  stronger in three steps, from BUFx3 to BUFx24, and the load pin stayed at
  326.5 ps, since the slew of that net lies in its wire.

2 Repairs
=========

==========  ==================================================================
Commit      Change
==========  ==================================================================
8ec2e30     Both ECO passes read the SDC after the extracted wires. A buffer
            or inverter with a load more than 80 um away gets a repeater
            halfway to its loads beyond half that distance, instead of a
            stronger cell.
4b80ef0     check_results.py takes every bench run whose ``+test`` list names
            the test. It found no run named ``test=phases`` since that test
            runs with turn_phase; three new self-test cases.
==========  ==================================================================

3 What was run
==============

The clone of record r17, with its build folder, was brought to commit
8ec2e30, and ``make top-final`` reran both ECO passes and the final stages
from the routed database of r17, whose inputs had not changed. The make kept
every partition stage (their content stamps matched). Then, on that build:

* ``signoff run signoff/rcs_top.toml -j 6 --record``, which wrote the top's
  figures into runs/signoff.csv (commit 4b80ef0);
* ``make flat-timing``, ``make check-final-floorplan boundary-clock``,
  ``make scan-sim-top reset-sim-top macro-reset-top``, ``make
  check-results`` (at 4b80ef0), ``make handoff`` and ``make handoff-doc
  HANDOFF_RUN=r18``, whose generated tables and pictures the integration
  notes now include. The partition's pin tables and picture carry the name
  r18 although they show the partition of r17.

=====================================  ======  ======
Step                                   Start   End
=====================================  ======  ======
top ECO passes and GDS                 10:51   11:36
top sign-off with --record             11:37   12:28
flat timing                            11:38   11:57
own checks on the final databases      12:12   12:37
make handoff                           12:39   12:46
=====================================  ======  ======

(Times UTC on 2026-12-26, from the logs.)

4 Results
=========

4.1 ECO passes
--------------

The slew pass read -13.66 ps of setup and -12.74 ps of hold on the routed
database's extraction. It gave 21 drivers a buffer (13 of them
repeaters on long wires, ``place8839`` among them), made 2 stronger, moved
17 registers to a nearer clock leaf, and its setup repair resized 4 cells.
The hold pass found 673 endpoints under its 4 ps margin (-11.93 ps at
worst) and inserted 801 hold buffers, 726 of them in the south band's
fence. Each pass routed its changes in one router session with 0
violations; the router did not stop with DRT-1231.

.. code-block:: text

    eco: build/rcs_top/5_5_eco_slew.odb on its extracted wires
    worst slack max 16.77
    worst slack min -11.93
    [INFO RSZ-0046] Found 673 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 801 hold buffers.
    worst slack max 14.61
    worst slack min 4.03
    eco: 802 cells new, resized or moved, 1604 nets routed again

The final database holds 2,312 hold buffers, 132 of which drive a partition
pin.

4.2 Sign-off
------------

.. code-block:: text

    signoff run signoff/rcs_top.toml -j 6 --record
        slack setup/func/SS: 0.008 ns, host_cpl_ready to u_reorder/out_count_q[1]/D
        slack hold/func/FF: 0.004017 ns, scan_in[16] to u_bist/quad_fail_q[1]/SI
        slack hold/shift/FF: 0.001304 ns, the same path
        electrical slew/func/SS: 0 pins over; worst place9600/A 0.2868 ns (at most 0.32)
        ir drop/VDD: 1.2121 % (at most 1.5); drop/VSS: 1.137 %
        drc: 0 cells differ between the GDS and the database; 258 rules ran
        mutants all: 28 of 30 caught; control: 19 of 20
        record: 14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rcs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The table compares the top's figures with the failing layout of r17 and the
last release.

==========================  ===========  ===========  ===========
Figure                      r16          r17          r18
==========================  ===========  ===========  ===========
setup at SS                 +17.5 ps     +17.3 ps     +8.0 ps
hold at FF                  +4.4 ps      -11.7 ps     +1.3 ps
worst slew                  285.8 ps     326.5 ps     286.8 ps
cell area                   7,846 um2    7,927 um2    7,982 um2
power (bench workload)      239.5 mW     240.0 mW     240.0 mW
IR drop VDD / VSS (%)       1.21 / 1.11  1.21 / 1.14  1.21 / 1.14
==========================  ===========  ===========  ===========

Setup fell by 9.3 ps. The worst setup path now runs from the host
completion link's ready input to the reorder buffer's output counter; the
cause of the change is not traced.

4.3 Own checks
--------------

========================================  ====================================================
Check                                     Result
========================================  ====================================================
flat_timing.py                            FLAT TIMING PASS: setup at SS +8.0 ps (func, bist),
                                          hold at FF +4.0 ps (func, bist) and +1.3 ps (shift)
check_floorplan.py, top final database    PASS: chains of at most 363 flops, SLVT 21.3% of the
                                          whole die, every flop on a chain once
boundary_clock.py                         BOUNDARY CLOCK PASS: skew at FF -0.1 to +14.7 ps, at
                                          SS -3.5 to +9.7 ps; clock pin transition at most
                                          17.13 ps at SS
scan_shift_sim.py (top)                   SCAN SHIFT PASS
four_state_sim.py (top)                   FOUR STATE PASS
macro_reset_sim.py (top)                  MACRO RESET PASS
check_results.py                          RESULTS PASS: issue latency 4 to 7 cycles, march
                                          5,139 cycles, IR 1.956% per rail over both levels
make handoff                              PASS: GDS assembly (12,144,659 shapes, 0 cells
                                          differ) and the M7 band check
========================================  ====================================================

The partition's own checks are those of r17; its final database did not
change.

5 Bench tests for the two top survivors
=======================================

Two mutants survived the top's sign-off in r17: the deep-die threshold of
channel 2 changed from 12 credits to 4 (``rcs_top_intake.sv:260``), and
the overflow list of one die (``u_quad0``, channel 1, die 2) not shifting
on a refill launch (``rcs_quad_die.sv:154``). Commit 8053ce5 adds two bench
tests, which join existing runs since the bench has its twelve runs.

* frame_limit, in the run ``+test=window,bank_stream,frame_limit``, drives
  every channel: a stream at three reads in four cycles while no die holds
  more than three, a stream while every die starts with five, and, for each
  of the 128 dies in turn, a stream while that die alone starts with six.
  Over every window of 32 cycles or more in which the channel surely issues
  from a deep die, it allows the writes that the frame rule admits plus the
  three reads that may wait at intake. The third part is needed because the
  mutant moves one die's threshold only; with every die deep the others
  keep the rule on.
* overflow_full, in the run ``+test=drain,overflow_full``, gives each die
  a full region of 16 reads on a key tag that a lane already holds, so that
  die must issue first, and times its next read to join the overflow list
  before the refill launches. The refill then starts with the list at its
  full 13 entries, the only state in which the second mutant shows.

.. code-block:: text

    signoff run signoff/rcs_top.toml --only bench,mutants -j 4
        PASS  bench        16 of 16 items passed
        PASS  mutants      all: 29 of 30 caught; control: 20 of 20
    mutant 12:  frame limit, channel 2, die 3 alone deep: channel 2 took 24 reads in
                cycles 29746 to 29777 while it issued and a die held 4 reads or more,
                two a frame allow 20 (115 windows over)
    mutant 106: channel 1 descriptor with rtag 0x02f matches no submitted read that
                is not yet issued

The bench's runs take 26.7 s together, against 21.7 s before.

6 Release runs
==============

The clone was brought to commit 8053ce5, and ``signoff run --release`` ran
at each level in its own run folder on the build of r17 and r18.

.. code-block:: text

    signoff run signoff/rcs_quad.toml -j 4 --release --out build/signoff/rcs_quad_release
        PASS  mutants      all: 29 of 30 caught; control: 20 of 20
        PASS  record       15 of 15 items passed
    SIGNOFF PASS rcs_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/rcs_top.toml -j 6 --release --out build/signoff/rcs_top_release
        slack setup/func/SS: 0.008 ns; hold/shift/FF: 0.001304 ns
        PASS  mutants      all: 29 of 30 caught; control: 20 of 20
        PASS  levels       rcs_quad build/signoff/rcs_quad/report.json says PASS
        PASS  record       16 of 16 items passed
    SIGNOFF PASS rcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports say ``"release": true``. Release 1.2 is commit 8053ce5. The
runs took 13:23 to 13:45 (partition) and 13:23 to 14:03 (top).

7 Misses and weaknesses
=======================

* Hold at FF in shift mode is met by 1.3 ps and u_quad3's boundary skew at
  FF is +14.7 ps against 15 ps.
* The clock tree repair and the global route repair still read the SDC
  before their wire estimates. Their hold repair at the partition inputs
  therefore rests on the placement-time reference register (0 hold buffers
  at a partition input after the clock tree repair, against 761 in r14),
  and the ECO's hold pass does that work on the routed design. Their
  clock wire model needs the clocks defined before the estimate, so the
  order cannot simply be swapped there.
* overflow_full reaches the full overflow list through fixed offsets from
  the channel's turn. The bench cannot see the overflow count, so a change
  of the RTL's timing could stop the test reaching that state without a
  failure.
* frame_limit's upper bound allows three reads waiting at intake and the
  frame alignment. The correct design stays 4 reads under it and mutant 12
  went 4 over, so a fault that admits only an occasional third write in a
  frame would pass. A single die's threshold moved to 13 (deep at three
  reads outstanding) is not caught.
* The claim of review row R2 that test window reaches a full overflow list
  whose refill waits behind bank writes no longer holds: since the frame
  rule frees a bank cycle for the refill, no run before overflow_full
  reached a refill with 13 entries.
* The partition's own bench runs (designs/rcs_quad.json) do not include
  the two new tests. All results are from seed 1.
* The generated clock figures give the top's clock skew at SS as 70.6 ps,
  against 38.5 ps in r15 (sign-off reads the same 70.6 ps and judges only
  the port registers' skew, at most 38.9 ps against 55.6 ps). The top's
  tree was built anew in r17; the cause of the change is not traced.
* Misses and weaknesses of record r17, section 6, other than the two top
  mutants, stand.
