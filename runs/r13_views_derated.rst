.. ============================================================================
.. r13_views_derated.rst  Derated check arcs in the partition views
.. ============================================================================

=========================================================
r13 Derated check arcs in the partition views; top rebuilt
=========================================================

1 Cause
=======

Run r12 failed flat timing by 3.2 ps of hold in the shift mode at FF
(``chan_done_data[188]`` to ``u_quad0/u_done/event_q[188]``), where the
top's sign-off read +6.2 ps at the same partition pin. An OpenSTA session
of the r12 top with the partition views put the partition's hold
constraint at that pin at 65.2 ps (fall). The flat path, taken apart at
the pin, asks for 74.6 ps: 144.7 ps of clock from the pin to the register,
5.2 ps of library hold and 75.3 ps of data path inside the partition.

Two causes account for the 9.4 ps:

* ``write_timing_model`` sets the SDC's timing derates aside while it
  times the block (OpenSTA 3.1, ``MakeTimingModel::saveSdc`` moves the
  derating factors to a backup SDC and restores them afterwards). Every
  setup and hold constraint of the model is therefore nominal. At the top
  the derates act on the model's delay arcs, but not on its check arcs, so
  a hold constraint lacks 5% of the partition's clock latency and 5% of its
  input path. For the pin above, the nominal 141.8 + 5.2 - 77.4 ps gives
  the model's 69.6 ps exactly (with a 29 ps clock edge), against 80.6 ps
  derated.
* The views' SDC leaves the driving cell out (it would be counted into
  every arc), so the clock port had a sharp edge. The top delivers about
  10 ps at FF and 17 ps at SS to the partitions' clock pins. With 29 ps the
  constraint rose by 4.4 ps; with 10 ps by 1.8 ps.

2 Change
========

* Commit 0bd804a: ``flow/common/views.tcl`` gives the clock port the
  transition that the top delivers (``VIEW_CLOCK_SLEW``: 18, 14 and 11 ps
  at SS, TT and FF, set in the Makefile). It then finds each input's setup
  and hold constraints the way the model does, worst over the register
  checks that the input reaches, once with the derates and once without.
  The nominal figures must equal the model's to 0.05 ps, or the view is
  not written. The derated figures replace the model's.
* Commit 72f9ddd: the top's own views take the same figures from the
  worst slacks of one timing update, since the search by paths had not
  ended after two hours for the top's FF view. ``rst_n``, under its max
  delay, keeps the model's figure moved by the derates' change of its
  slack. The partition keeps the search by paths. Its views, written again
  by ``make handoff`` with this code, match the top build's view stamp
  (LEF, slow and fast Liberty and latencies) byte for byte.
* Commit f0bfb19: new bench checks for the surviving mutants (section 6).

On the partition of r05 the search agreed with the model on all 1,356 check
arcs of each corner. The derated arcs at FF:

==============  ======  =============  ==============  =============
Arc             Count   Least change   Mean change     Largest change
==============  ======  =============  ==============  =============
hold            678     +9.0 ps        +10.0 ps        +13.1 ps
setup           678     +5.2 ps        +6.2 ps         +11.0 ps
==============  ======  =============  ==============  =============

The largest change was 22.0 ps at SS and 16.1 ps at TT. The mean register
latency of the views moved from 170.4, 133.4 and 112.5 ps to 175.6, 136.7
and 114.4 ps at SS, TT and FF.

3 Build
=======

The partition's layout is that of r05; only its views were written again.
``make top-final`` then rebuilt the top from the floorplan (synthesis was
unchanged), in the main build folder, on commit 0bd804a.

=======================  ======================  ======================
Stage                    r12                     r13
=======================  ======================  ======================
hold buffers after tree  2,200 (429 at an SRAM   2,526 (444 at an SRAM
                         or partition input)     or partition input)
global route             +1.66 ps setup,         +0.09 ps setup,
                         +9.86 ps hold, no       +10.04 ps hold, no
                         overflow                overflow
detailed route           0 violations            0 violations
routed, extracted        +7.15 ps setup,         +13.56 ps setup,
                         -14.86 ps hold          -4.81 ps hold
slew pass                23 drivers              23 drivers
hold pass                167 cells, to +4.0 ps   214 cells, to +4.0 ps
=======================  ======================  ======================

The routed top starts the ECO 6.4 ps better in setup and 10 ps better in
hold than r12's did. The hold pass repairs the partition input paths that
the derated views now hold to their real constraint: it added or resized
214 cells (192 of them in a fence's group), 47 more than in r12.

4 Sign-off
==========

Partition (``signoff run signoff/rcs_quad.toml -j 4``, on commit f0bfb19,
22 minutes), with the new bench:

.. code-block:: text

    PASS  bench        15 of 15 items passed
    PASS  mutants      2 of 2 items passed
        note: survivor 2 (all): rtl/rcs_quad_intake.sv:81: ...
        note: survivor 19 (all): rtl/rcs_bank_wrapper.sv:37: ...
    SIGNOFF PASS rcs_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Top (``signoff run signoff/rcs_top.toml -j 4``, on commit f0bfb19, 65
minutes):

.. code-block:: text

    PASS  slack        63 of 63 items passed
        setup/func/SS: 0.01351 ns, u_slot_map/u_pin_count/g_slot[22].high[2] to u_slot_map/free_count_q[5]
        hold/func/FF: 0.004292 ns, u_reorder/g_bank[7].u_bank/write_data_n_q[3] to .../u_macro/wd_in[3]
    PASS  electrical   19 of 19 items passed
        slew/func/SS: 0 pins over; worst u_crossbar/g_source[0].u_skid/_639_/B 0.2862 ns (at most 0.32)
    PASS  clocks       15 of 15 items passed
        slew/func/TT: 34.207 ps (at most 60); 0 of 7892 pins over
    PASS  ir           2 of 2 items passed
        drop/VDD: 1.209 % (at most 1.5); drop/VSS: 1.1127 %
    PASS  mutants      2 of 2 items passed
        all: 29 of 30 caught; control: 20 of 20 caught
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS rcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=====================  ==========================  ==========================
Figure                 r12                         r13
=====================  ==========================  ==========================
setup (SS)             +4.9 ps                     +13.5 ps
hold (FF)              +4.0 ps                     +4.3 ps
hold, flat (FF)        -3.2 ps (shift)             +4.3 ps (every mode)
slew, worst at SS      294.6 ps                    286.2 ps
clock slew at TT       41.3 ps                     34.2 ps
cells placed           57,085                      57,069
cell area              7,858 um2                   7,853 um2
wire                   467,682 um                  469,094 um
power (TT, workload)   239.6 mW                    239.5 mW
IR drop VDD / VSS      1.21 / 1.11 %               1.21 / 1.11 %
mutants caught (top)   28 of 30, 18 of 20          29 of 30, 20 of 20
DRC (judged rules)     0                           0
=====================  ==========================  ==========================

A second run on the same layout with ``--record --only
slack,power,routing,placement,structure,size,constrained`` wrote the moved
figures to runs/signoff.csv.

5 Own checks
============

``make -k own-checks`` ran beside the top's sign-off. Its results check
found no top report yet, since sign-off empties its folder when it starts,
and was run again (``make check-results``) once sign-off had ended.

* ``scripts/check_floorplan.py``: PASS on both final databases.
* ``scripts/check_results.py``: PASS (latency 4 to 7 cycles, march 5,139
  cycles, drop per rail VDD 0.744 + 1.209%, VSS 0.730 + 1.113%).
* Scan shift through every chain and the four-state reset run, both
  levels: PASS, with their self-tests failing as they should.
* Flat timing: PASS.

.. code-block:: text

    mode   corner  setup WNS    setup TNS  failing   hold WNS     hold TNS  failing
    func   SS           13.5          0.0        0       24.6          0.0        0
    bist   SS           13.5          0.0        0       24.6          0.0        0
    shift  SS          577.8          0.0        0       24.6          0.0        0
    func   FF          207.2          0.0        0        4.3          0.0        0
    bist   FF          207.2          0.0        0        4.3          0.0        0
    shift  FF          586.8          0.0        0        4.3          0.0        0

Flat timing and sign-off now agree on the worst hold (+4.3 ps), and on
setup (+13.5 ps). ``make handoff`` wrote both levels' views, the top's in
about a minute a corner; every one of the 4,237 check arcs of the top's
views matched its model without derates (``rst_n`` aside).

6 Bench
=======

Nine mutants had survived the benches (five at the partition, four at the
top). New steps in the order, window and drain runs catch seven of them:

=========================================  =====================================
Mutant                                     Caught by
=========================================  =====================================
``rcs_quad_die.sv:133`` window_slot[3]     order: 8 more slot allocations before
stuck at 1                                 the second pass, so its trials see
                                           the other value of slot bit 3
``rcs_quad_selector.sv:105`` turn stuck    order: round robin between dies,
at 1                                       351 choices checked
``rcs_quad_lane_request.sv:186`` found     order: the lane slot copies of
stuck at 1                                 channels 1 to 3, 24 trials
``rcs_quad_round_robin.sv:34`` stuck at 0  drain: three channels' done events at
                                           once, a wait of at most 8 cycles
``rcs_quad_die.sv:154`` refill_launch      window: a full overflow list whose
stuck at 0                                 refill waits behind bank writes
``rcs_top_cpl_link.sv:37`` host_cpl_valid  drain: a host that raises
stuck at 1                                 host_cpl_ready only with a word on
                                           offer
=========================================  =====================================

Three survive, and no test was written for them:

* ``rcs_quad_intake.sv:81`` (issue_launch of channel 3, die 0 stuck at 0)
  keeps index 0 from being freed at issue. The free-index search takes
  index 0 only when indices 1 to 15 are taken, and then the arriving read
  is the die's 16th, so index 0 is free again. Only the bank address
  changes; the mutant is taken as equivalent at the ports.
* ``rcs_bank_wrapper.sv:37`` (the reset of bank 1's enable register) makes
  one more bank read in the first reset cycle, which changes
  ``chan_desc_data`` of channel 1 while ``chan_desc_valid`` is low. The
  interface leaves that data undefined while valid is low, so no test
  written from it can fail the mutant. It is not strictly equivalent.
* ``rcs_bank_wrapper.sv:66`` (bist_mode stuck at 1 in the enable of quad
  0, bank 0) needs ``mbist_mode`` to change outside reset, which the
  interface forbids; ``bist_op_valid`` is high only while the march runs.

The bench's 12 runs take 16.6 s of simulation. The new steps have not been
run on the gate-level netlists outside sign-off's gatesim check.

7 Misses and weaknesses
=======================

* The partition's layout, and so its sign-off figures, are r05's; only its
  views changed. The build was not repeated from a clean checkout on this
  commit: ``make top-final`` ran in the main build folder, where synthesis
  and the partition were current.
* The clock pin transitions of the views are figures read from r12's top,
  not a limit that the top's flow checks. Read again on r13's top in
  OpenSTA with the new views, they are at most 17.2 ps at SS and 10.2 ps at
  FF, within the 18 and 11 ps assumed.
* The early clock stage still leads partitions 0 and 3 by less than their
  insertion delay (r09), paid in hold buffers.
* The ECO's DRT-1231 handling moves an unchanged cell rather than removing
  the router's cause, and cells in a fence's group are unpadded.
* Three mutants survive (section 6).
