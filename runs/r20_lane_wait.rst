.. ============================================================================
.. r20_lane_wait.rst  Intake spacing only for selectable channels
.. ============================================================================

==================================================
r20 Intake spacing only for selectable channels
==================================================

Intake keeps bank cycles for a channel only while the partition's selector
can select it, which now excludes a channel whose lane request waits on a
lane whose ``lane_ready`` is low. Both levels are rebuilt from RTL, the top
with a stronger driver at each partition clock pin.

1 Cause
=======

With both ``lane_ready`` inputs of a partition held low, a channel whose
first read had been issued could issue nothing more, since its lane request
waited, and its bank served no issue or refill read. Intake still spaced a
burst into that channel at three reads in four cycles, because it applied
both spacing rules while the channel's sampled ``chan_ready`` was high
(``disp_chan_ready`` carried the selector's ``ready_q``). The selector
passes such a channel over (``select`` needs ``!channel_busy ||
lane_grant``), but intake was not told.

The boundary clock check of run r19 failed on the transition at
``u_quad3/clk``: 18.05 ps at SS against the 18 ps with which the
partition's views are written. Each partition clock pin had a BUFx12f
driver of its own, placed two rows outside the partition's edge.

2 Repairs
=========

==========  ==================================================================
Commit      Change
==========  ==================================================================
735df02     The partition's ``disp_chan_ready`` tells intake whether the
            selector can select each channel: the sampled ``chan_ready`` is
            high and no lane request of the channel waits on a lane whose
            sampled ``lane_ready`` is low. The register replaces the
            selector's ``ready_q``, which its turn no longer needs.
45b79e3     Bench test lane_wait_burst.
f23d082     Design and interface specifications.
ec06512     The top's early clock stage gives each partition clock pin a
            BUFx24 driver in place of a BUFx12f. The SRAM pins keep theirs.
==========  ==================================================================

The selector's turn tests the new register where it tested the sampled
``chan_ready`` alone. A request that waits on a lane that is not ready
keeps its channel busy without a grant, so the turn was closed already and
the selection does not change. This was not proved. A copy of the RTL that
computed both forms and stopped on a difference ran the whole bench list
and the stress test with eight seeds without one; a copy with the
``chan_ready`` term left out of the old form stopped within 2,000 cycles.

A first version kept ``ready_q`` and added four flops for
``disp_chan_ready``. Its partition synthesized 7 um2 larger, the floorplan
grew the core by one row to 104.76 x 136.62 um (14,312 um2, over the goal
of 14,300), and its sign-off failed IR drop on VSS (1.41% against 1%): the
drop rose along the VSS rail of one row towards the east edge, 9.9 mV at
``clkbuf_leaf_261_clk`` (103.09, 61.56), where r19's layout read 1.1 mV.
That grid was not traced further, since the next version went back to
r19's outline.

3 What was run
==============

In the repository's checkout with an empty build folder, ``make quad-final quad-views``
built the first version of the partition (section 2) from RTL, and its
sign-off was stopped after the IR drop failure; the top build started on
its views was stopped in the early clock stage. At commit 735df02 (RTL
as landed), ``make quad-final quad-views`` rebuilt the partition from
synthesis (00:04 to 00:58), and then, side by side:

* ``make build/rcs_quad/spef/netlist.v top-final top-views
  build/rcs_top/spef/netlist.v``, the top from synthesis (identical to
  r19's apart from file paths in attributes) against the new views;
* ``signoff run signoff/rcs_quad.toml -j 4 --record`` at commit ec06512;
* the partition's floorplan check and its scan shift, four-state and
  macro reset simulations, by their scripts with the Makefile's arguments.

After the top's build, at commit ed835e2 (documents only since ec06512),
one script ran ``signoff run signoff/rcs_top.toml -j 6 --record``, flat
timing, the boundary clock check, the floorplan
check on both final databases and the top's three gate-level simulations
by their scripts, and, one make at a time, ``make handoff``, ``make
handoff-doc HANDOFF_RUN=r20`` and the routed pictures.

4 Partition
===========

The partition of commit 735df02 synthesized to 40,504 cells (6,701.7 um2),
and the floorplan kept r19's outline. The clock tree stage moved 2 port
registers, and the latest stood 39.6 ps after the mean on placed wires.
Global routing had no overflow (+20.9 ps setup, +12.7 ps hold).

.. code-block:: text

    signoff run signoff/rcs_quad.toml -j 4 --record
        slack setup/func/SS: 0.040192 ns, u_intake/chan_q[0] to
              g_channel[0].g_die[3].u_die/overflow_extended[32]/D
        slack hold/func/FF: 0.00732 ns, disp_entry[28] to u_intake/write_data[28]/D
        port_skew/func/SS/core_clk: 0.036689 ns (at most 0.05555), 0 of 814 over
        electrical slew/func/SS: 0 pins over; worst u_intake/_4324_/B 0.2556 ns
        ir drop/VDD: 0.74414 % (at most 1); drop/VSS: 0.72986 %
        mutants all: 29 of 30 caught; control: 20 of 20
    SIGNOFF PASS rcs_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  =============  =============
Figure                      r19            r20
==========================  =============  =============
synthesized cells           40,510         40,504
die                         14,256 um2     14,256 um2
setup at SS                 +69.0 ps       +40.2 ps
hold at FF                  +6.5 ps        +7.3 ps
port skew at SS             37.6 ps        36.7 ps
worst slew                  278.4 ps       255.6 ps
IR drop VDD / VSS (%)       0.744 / 0.730  0.744 / 0.730
==========================  =============  =============

The surviving mutant is the one argued in record r13
(``rcs_quad_intake.sv:81``). The partition's floorplan check, scan shift,
four-state and macro reset simulations pass. Its views give a boundary
latency of 170.0, 133.5 and 112.3 ps at SS, TT and FF.

5 Top
=====

5.1 Layout
----------

The top synthesized as in r19 (52,448 cells; the netlists differ only in
source paths). Its die is 451.008 x 213.030 um (96,078 um2). The early
clock stage placed BUFx24 drivers at the partition pins and lined the pins
up within -17.7 to -10.8 ps of their targets at SS and -1.4 to +5.8 ps at
FF on estimated wires. The clock tree repair ended at +0.18 ps setup and
+9.9 ps hold with 1,490 hold buffers, 32 of them at an SRAM or partition
input, and global routing had no overflow (+0.8 ps setup, +10.0 ps hold).

On the routed database's extraction the ECO's slew pass read +16.6 ps of
setup and -15.8 ps of hold; it repaired 41 drivers over 288 ps. The hold
pass found 152 endpoints under its margin, the worst on
``u_slot_map/disp_entry_n[35]/SI`` at -16.0 ps, and inserted 155 hold
buffers, after which it read +1.5 ps of setup and +4.0 ps of hold. Both
router sessions ended with 0 violations.

5.2 Sign-off
------------

.. code-block:: text

    signoff run signoff/rcs_top.toml -j 6 --record
        slack setup/func/SS: 0.000504 ns (at least 0), host_cpl_ready to
              u_cpl_link/host_cpl_data_n[6]$_SDFFE_PN1P_/D
        slack hold/func/FF: -0.001729 ns (at least 0),
              u_reorder/g_bank[5].u_bank/write_data_n_q[28]$_DFF_P_/QN to
              u_reorder/g_bank[5].u_bank/u_macro/wd_in[28]; 1 of 17726 endpoints miss
        electrical slew/func/SS: 0 pins over; worst u_crossbar/g_source[0].u_skid/_661_/B
              0.2845 ns (at most 0.32)
        ir drop/VDD: 1.215 % (at most 1.5); drop/VSS: 1.1731 %
        goals die_area_um2: 96078 (at most 96500)
        mutants all: 29 of 30 caught; control: 20 of 20
    SIGNOFF FAIL rcs_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

The hold miss lies at the SRAM input ``wd_in[28]`` of reorder bank 5,
behind the wrapper's write data register, in every mode at FF. The ECO's
hold pass, which reads the same constraints on its own extraction, left
+4.0 ps there. Flat timing reads the same -1.7 ps. No ECO round was run on
r20, and the miss stands in signoff/pending. The row was added while the
run was under way, so the run ends SIGNOFF FAIL rather than OPEN; no run
was made with the row in place. The surviving mutant is the bank wrapper's
``bist_mode`` mutant argued in record r13. The table compares the top
with run r19.

==========================  =============  =============
Figure                      r19            r20
==========================  =============  =============
setup at SS                 +11.9 ps       +0.5 ps
hold at FF                  +5.1 ps        -1.7 ps
worst slew                  285.5 ps       284.5 ps
synthesized cells           52,448         52,448
cell area                   8,080 um2      8,020 um2
die                         96,078 um2     96,078 um2
power (bench workload)      239.9 mW       239.9 mW
IR drop VDD / VSS (%)       1.21 / 1.23    1.22 / 1.17
==========================  =============  =============

5.3 Own checks
--------------

========================================  ====================================================
Check                                     Result
========================================  ====================================================
flat_timing.py                            FLAT TIMING FAIL: setup at SS +0.5 ps (func, bist),
                                          hold at FF -1.7 ps in every mode, one endpoint
check_floorplan.py, both final databases  PASS: utilization 55.0%, chains of at most 349 and
                                          364 flops, SLVT 21.7% (partition) and 20.8% (whole
                                          die)
boundary_clock.py                         BOUNDARY CLOCK FAIL: skew at FF -9.9 to +5.5 ps and
                                          at SS -23.5 to -13.2 ps pass; the transition at
                                          ``u_quad0/clk`` is 11.35 ps and at ``u_quad3/clk``
                                          11.21 ps at FF against 11 ps (17.66 ps at SS
                                          against 18 passes)
scan_shift_sim.py (both levels)           SCAN SHIFT PASS
four_state_sim.py (both levels)           FOUR STATE PASS
macro_reset_sim.py (both levels)          MACRO RESET PASS
check_results.py                          RESULTS PASS: issue latency 4 to 7 cycles, march
                                          5,139 cycles, IR 1.959% per rail over both levels
make handoff                              PASS: GDS assembly (12,164,321 shapes, none
                                          differ), M7 reservation (4,838 M7 shapes, none in a
                                          band)
make handoff-doc HANDOFF_RUN=r20          ran; pin tables, clock and layout figures and
                                          pictures of r20
========================================  ====================================================

The transition at the partition clock pins was 18.05 ps at SS on
``u_quad3`` in r19 behind a BUFx12f. Behind a BUFx24 it is at most 17.66 ps
at SS, but at FF it rose from at most 10.90 to 11.35 ps, so the driver's
strength is not what sets it. The clock figures of the integration notes
give the partition pins' worst transition as 17.7 ps at SS in r20 and
17.1 ps in r18. The cause was not traced.

6 Bench
=======

The test was written from the specification without the RTL's code.

=====================  ========================================================
Test (run)             Checks
=====================  ========================================================
lane_wait_burst        both lanes of a partition held low while a channel's
(config)               first read waits for its lane request; 48 reads for that
                       channel offered in 48 cycles must be taken in 48. After
                       the lanes rise, the bench derives the full turns from
                       the reads it saw admitted, and only those may be passed
                       over; each descriptor follows its turn by 3 or 4
                       cycles. Channels 4, 5, 10 and 11, four trials each: the
                       rise after the burst at every frame place, inside it,
                       and for a single cycle, with the other lane rising
                       early in half of them (17 full turns passed over, 89
                       other turns taken)
=====================  ========================================================

On the RTL of commit 7da3630 every trial fails:

.. code-block:: text

    BENCH FAIL cycle 212: ... 48 reads into channel 4, whose lane request waited
    on lane_ready of lanes 2 and 3, took 63 cycles from the first offer to the last
    accept, host_req_ready low in 15 of them; one read per cycle takes 48

Seven hand-made mutants of the new terms were each applied in a copy of the
final RTL and run on the whole list: ``stall_next`` stuck at 0, without its
``lane_ready`` term, with that term inverted, on the other lane or one cycle
late, and ``ready_seen`` without either of its terms. Each fails the run that holds
lane_wait_burst, and three of them fail other runs too. The whole list takes about 44 s in
Verilator at -O1 on this machine, over the 40 s that signoff notes as
slowing its netlist simulations and mutants.

7 Misses and weaknesses
=======================

* The top misses sign-off by 1.7 ps of hold at FF at
  ``u_reorder/g_bank[5].u_bank/u_macro/wd_in[28]`` in every mode (section
  5; a row in signoff/pending). No ECO round followed on r20.
* The boundary clock check fails at FF on ``u_quad0/clk`` and
  ``u_quad3/clk`` (11.35 and 11.21 ps against 11 ps). The stronger drivers
  moved the transition by less than 0.5 ps; the cause is not traced
  (``boundary-clock-slew`` in signoff/pending).
* Top setup at SS is +0.5 ps in flat timing, against +11.9 ps in r19; the
  ECO hold pass placed 155 hold buffers and its own setup reading fell from
  +16.8 to +1.5 ps. The paths were not read.
* The selector's use of ``ready_seen`` rests on an invariant (a request
  held on a lane that is not ready keeps its channel busy without a grant)
  that was checked by simulation on the bench list and eight stress seeds,
  not proved.
* No test checks that intake does not count a wait behind another
  channel's request on a ready lane, and two of the 16 lane_wait_burst
  trials alone catch the mutants that act one cycle late.
* The write cycles that the bench derives (accept + 7) assume that reads
  admitted while a channel can't be selected never wait at intake, as in
  ready_rise.
* The IR drop failure of the first partition version (section 2) was not
  traced.
* A burst into a channel that can be selected is still spaced at three or
  two reads in four cycles (``intake-one-channel`` in signoff/pending).
* No release runs were made on r20; release 1.2 stays the last release.
