.. ============================================================================
.. r19_intake_ready.rst  Intake spacing only for ready channels
.. ============================================================================

=====================================================
r19 Intake spacing only for ready channels
=====================================================

Intake keeps bank cycles for a channel only while the channel's
``chan_ready`` is high, and both levels are rebuilt from RTL. The first
partition layout failed the port skew check, the partition's clock tree
stage was changed, and the partition and the top were built again.

1 Cause
=======

With ``chan_ready`` low on one channel, so that the channel issues nothing
and its bank serves no issue or refill read, a burst of 48 reads into that
channel was taken in 62 to 63 cycles instead of 48. Intake spaced every
channel's writes in advance (the free cycle after a write in the channel's
turn, and two writes a frame while the channel had returned a credit in the
last 16 cycles and a die held four reads or more), whether or not an issue
or refill read could come. The bench test written for this case fails on
the RTL of commit d926cb7:

.. code-block:: text

    BENCH FAIL cycle 1696: idle channel burst, channel 0, first write in cycle 0
    of its frame: 48 reads into channel 0 with chan_ready low took 63 cycles from
    the first offer to the last accept, host_req_ready low in 15 of them; one read
    per cycle takes 48

2 A write buffer
================

The spacing could cost only the cycles that issue and refill reads take if
each bank port buffered its writes: issue and refill reads first, writes
from a buffer, and intake holding a channel's reads by the occupancy that
the port reports. The port reads at most four of any eight cycles (an issue
read in the channel's turn and a refill read in the cycle after it), and
intake learns of them about eight cycles after the admission whose write
meets them, so the buffer needs four entries of 71 bits per port.

That variant was written, passed every bench run of the time, and was
synthesized with the partition's settings (``make quad-synth``). It does not
fit the partition's outline target.

=====================================  =============  =============
Figure                                 d926cb7        write buffer
=====================================  =============  =============
bank port area, synthesized            26.1 um2       222 to 225 um2
partition area, synthesized            6,692 um2      7,505 um2
partition die at 53% utilization       14,239 um2     about 15,900 um2
=====================================  =============  =============

The die of the variant is an estimate from its synthesized area at the
floorplan's utilization. The target is 14,300 um2, which leaves about 30
um2 of cells, and the requirements keep the utilization at 53%. Synthesis
with ABC's area script made the variant larger (7,588 um2). The variant is
not kept in the repository.

3 Repairs
=========

==========  ==================================================================
Commit      Change
==========  ==================================================================
6b5ef1e     The partition reports each channel's sampled ``chan_ready`` to
            intake (``disp_chan_ready``), and intake applies both spacing
            rules only while it is high. Intake raises ``disp_turn_full`` in
            the cycle before a turn whose two bank cycles both carry writes,
            and the selector passes over that turn.
a7c195e     Bench tests idle_channel_burst and ready_rise, and a bound of
            three reads in four cycles for a channel whose ``chan_ready`` is
            high.
8968b0c     The partition's clock tree stage moves a port register that
            arrives more than 40 ps after the port registers' mean to a
            nearby leaf (section 5.1).
==========  ==================================================================

4 What was run
==============

A worktree of the repository at commit 6b5ef1e, with an empty build
folder, ran ``make -j2 quad-final quad-views top-final``. The partition
reached its views (15:19 to 16:04) and its sign-off failed on port skew
(section 5.1). The top build was stopped in its early clock stage, since
the partition would change.

A second worktree at commit 8968b0c took a copy of that partition build.
``make quad-final quad-views`` kept the stages through placement by their
content stamps and reran the clock tree and every later stage (42.8
minutes). In the same worktree, brought to commit a7c195e, ``make
top-synth`` and ``make top-final`` built the top from RTL against the new
partition views. Then, on that build:

* ``signoff run signoff/rcs_quad.toml -j 4 --record`` at a7c195e and again
  at 3b20612, whose partition bench list takes the newer tests; both wrote
  the same figures into runs/signoff.csv;
* ``make -k scan-sim-quad reset-sim-quad macro-reset-quad``;
* ``.ci/run`` in a fresh clone at 3b20612 with an empty HOME (15.8
  minutes, passed), and again at 16cceea (11.8 minutes, passed);
* after the top's final stage (20:43), at commit 16cceea, ``signoff run
  signoff/rcs_top.toml -j 6 --record`` and the own checks.

The own checks were first started as three make runs at once (``make
flat-timing``, ``make -k check-final-floorplan boundary-clock scan-sim-top
reset-sim-top macro-reset-top`` and ``make handoff``). They raced on the
partition's content stamps, whose temporary file each of them writes, so
make took the partition's synthesis stamp as changed and began to rebuild
the partition from synthesis. The runs were stopped at 20:53, the top's
sign-off with them, which was started again. The partition's final
database, netlist, SPEF, views and sign-off report were not rewritten (file
times 17:21 to 17:29); its stages from synthesis to the clock tree were
rewritten, and its clock tree repair database was removed, so a make in
that folder now rebuilds the partition. The own checks then ran by their
scripts directly, with the arguments of the Makefile's recipes, after the
top's extraction (``flow/common/extract.tcl``). ``make handoff`` and
``make handoff-doc`` were not run on r19.

5 Results
=========

5.1 First partition layout
--------------------------

The partition of commit 6b5ef1e passed every sign-off check but one:

.. code-block:: text

    signoff run signoff/rcs_quad.toml -j 4 --out build/signoff/quad_early
        fail port_skew/func/SS/core_clk: 0.063304 ns (at most 0.05555),
             g_bank[3].u_port/read_die[0]$_DFF_P_/CLK at 0.256, mean 0.1927;
             2 of 814 port registers over
    SIGNOFF FAIL rcs_quad (not signed off): 28 passed; failed: clocks

The same register was the latest port register in r17 too, at 42.3 ps.
Banks 2 and 3 hang two stages above their leaves on ``clknet_3_3_0_clk``,
whose 49 ps wire to ``clkbuf_5_15__f_clk`` (163 ps of slew at SS) feeds the
leaves of these registers. The new clock tree stage moved 8 port registers
(section 3), and the latest then stood 37.8 ps after the mean on the placed
wires:

.. code-block:: text

    cts: port register g_bank\[3\].u_port/read_die\[0\]$_DFF_P_ at +52.2 ps moved to clkbuf_leaf_205_clk
    cts: 815 port registers, mean arrival 229.9 ps at SS, 8 moved
    cts: latest port register +37.8 ps from the mean after the moves

5.2 Partition sign-off
----------------------

.. code-block:: text

    signoff run signoff/rcs_quad.toml -j 4 --record
        port_skew/func/SS/core_clk: 0.037583 ns (at most 0.05555), 0 of 814 over
        slack setup/func/SS: 0.068964 ns, cpl_ready to u_done/skid_data[29]
        slack hold/func/FF: 0.006465 ns, chan_done_valid[3] to u_done/take_q[3]
        electrical slew/func/SS: 0 pins over; worst 0.2784 ns (at most 0.32)
        ir drop/VDD: 0.74414 % (at most 1); drop/VSS: 0.72986 %
        mutants all: 29 of 30 caught; control: 20 of 20
    SIGNOFF PASS rcs_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table compares the partition with run r17.

==========================  =============  =============
Figure                      r17            r19
==========================  =============  =============
synthesized cells           40,428         40,510
die                         14,239 um2     14,256 um2
setup at SS                 +76.6 ps       +69.0 ps
hold at FF                  +8.3 ps        +6.5 ps
port skew at SS             42.3 ps        37.6 ps
worst slew                  282.5 ps       278.4 ps
IR drop VDD / VSS (%)       0.744 / 0.697  0.744 / 0.730
==========================  =============  =============

The surviving partition mutant is the one argued in record r13
(``rcs_quad_intake.sv:81``). The partition's scan shift, four-state and
macro reset simulations pass.

5.3 Top
-------

The top of run r19 was built against the partition views of section 5.2.
Its die is 451.008 x 213.030 um (96,078 um2, against the goal of 96,500),
with channels of 7.992 um. The clock tree repair ended at +0.55 ps setup
and +9.9 ps hold on estimated wires with 2,232 hold buffers, 450 of them at
an SRAM or partition input (1,293 and 0 in r17). Global routing had no
overflow (+4.4 ps setup, +7.8 ps hold).

5.4 Top ECO and sign-off
------------------------

On the routed database's extraction the slew pass read -19.4 ps of setup,
on the admission path into ``u_intake``. It gave 29 drivers a buffer, moved
24 registers to a nearer clock leaf, and its setup repair resized 3 cells
and swapped one pin pair (+10.5 ps). The hold pass found one endpoint under
its margin and inserted one hold buffer (+5.1 ps). Both router sessions
ended with 0 violations, and the router did not stop with DRT-1231.

.. code-block:: text

    signoff run signoff/rcs_top.toml -j 6 --record
        slack setup/func/SS: 0.011932 ns, host_cpl_ready to u_reorder/out_count_q[1]
        slack hold/func/FF: 0.005062 ns, u_reorder/g_bank[5].u_bank/read_data[14] to read_data[12]/SI
        electrical slew/func/SS: 0 pins over; worst u_intake/credit_die_q[9]/SI 0.2855 ns (at most 0.32)
        ir drop/VDD: 1.2129 % (at most 1.5); drop/VSS: 1.2264 %
        drc: 0 cells differ between the GDS and the database; ran 258 rules
        goals die_area_um2: 96078 (at most 96500)
        mutants all: 29 of 30 caught; control: 20 of 20
    SIGNOFF PASS rcs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The hold figure is the same in every mode at FF. The table compares the top
with run r18.

==========================  =============  =============
Figure                      r18            r19
==========================  =============  =============
setup at SS                 +8.0 ps        +11.9 ps
hold at FF                  +1.3 ps        +5.1 ps
worst slew                  286.8 ps       285.5 ps
synthesized cells           52,182         52,448
cell area                   7,982 um2      8,080 um2
die                         95,953 um2     96,078 um2
power (bench workload)      240.0 mW       239.9 mW
IR drop VDD / VSS (%)       1.21 / 1.14    1.21 / 1.23
==========================  =============  =============

5.5 Own checks
--------------

========================================  ====================================================
Check                                     Result
========================================  ====================================================
flat_timing.py                            FLAT TIMING PASS: setup at SS +11.9 ps (func, bist),
                                          hold at FF +5.1 ps in every mode
check_floorplan.py, both final databases  PASS: utilization 55.1%, chains of at most 349 and
                                          364 flops, SLVT 21.8% (partition) and 20.8% (whole
                                          die), channels 7.99 um
boundary_clock.py                         BOUNDARY CLOCK FAIL: skew at FF -12.0 to +2.2 ps and
                                          at SS -27.4 to -15.7 ps pass; the transition at
                                          ``u_quad3/clk`` is 18.05 ps at SS against 18 ps
scan_shift_sim.py (both levels)           SCAN SHIFT PASS
four_state_sim.py (both levels)           FOUR STATE PASS
macro_reset_sim.py (both levels)          MACRO RESET PASS
check_results.py                          RESULTS PASS: issue latency 4 to 7 cycles, march
                                          5,139 cycles, IR 1.957% per rail over both levels
make handoff                              not run on r19
========================================  ====================================================

The boundary clock miss lies in the top's clock feed to ``u_quad3``: its pin
sees 0.05 ps more transition at SS than the 18 ps that the partition's
views were written with, so the views' clock-to-output and setup arcs of
that copy are a fraction of a picosecond optimistic. Flat timing, which
times the partitions' netlists on their own extraction with the real clock
transition, passes with +11.9 ps. The miss is listed, not repaired: a
repair needs a stronger feed driver in the top's ECO and sign-off again.

6 Bench
=======

The tests were written from the specification without the RTL's code. The
table gives the new and changed tests; the bench keeps its twelve runs.

=====================  ========================================================
Test (run)             Checks
=====================  ========================================================
idle_channel_burst     48 reads in 48 cycles into a channel whose
(config)               ``chan_ready`` is low, on channels 0, 5, 10 and 15 with
                       the first write at each place of the frame, and 24
                       reads right after the channel issued from deep dies
                       and its ``chan_ready`` fell; all complete afterwards
ready_rise (config)    ``chan_ready`` rises in the middle of a burst at every
                       place of the frame, with shallow dies, deep dies and a
                       paused burst; the bench derives the full turns from
                       the reads it saw admitted, and the selector must pass
                       over exactly those (76 in the run) and take every
                       other turn in which a die can surely be served (893)
credit_wait (tags)     a channel's credit waits into its own turn while its
                       chosen die changes, on every channel and frame phase,
                       then every die of a partition is filled to its 16
                       credits
overflow_full (drain)  driven from the pins: a single turn found from a
                       read's accept cycle, both bank cycles of the turn, all
                       128 dies, failing when no trial reached the full list
bench-wide             a channel whose ``chan_ready`` is high takes at most
                       three reads in four cycles over windows of 24 cycles
                       or more, plus three that may wait at intake
=====================  ========================================================

On the RTL of d926cb7, idle_channel_burst fails on every trial (62 to 63
cycles for 48 reads, 35 to 37 for the 24 after issuing). Fourteen
hand-made mutants of the new intake and selector terms were each applied
in a copy and fail the bench, among them the intake's ``chan_ready``
register stuck at either value, either rule without its ``chan_ready`` term,
the full-turn history taken one admission early, the phase off by one, and
the selector without its full-turn term. Two of those (the full-turn term
and the history index) are visible only when the burst pauses after a full
turn, since with a write in every cycle the read of a wrongly taken turn
launches in the same cycle as that of the next turn.

Signoff's mutation check on the top at commit 3b20612 left two mutants
alive besides the known one, ``rcs_quad_credit.sv:72`` (all, 16) and
``rcs_quad_die.sv:154`` (control, 106, caught in r18 by overflow_full before
this change moved its fixed offsets). credit_wait and the rewritten
overflow_full catch both; at commit 5cc45d1 the check gives 29 of 30 and
20 of 20, and the survivor is the bank wrapper's ``bist_mode`` mutant
argued in record r13. The bench's runs take 46 s in all, against 32 s.

7 Misses and weaknesses
=======================

* A burst into a channel whose ``chan_ready`` is high is still spaced at
  three or two reads in four cycles, also in turns in which the channel has
  nothing to issue (section 2; ``intake-one-channel`` in signoff/pending).
* After ``chan_ready`` rises, the selector passes over up to two full turns
  of the channel, so the issue latency can exceed 7 cycles then; writes are
  pending in those turns, which the latency limit allows.
* The bench derives full turns from the 7 cycles between a read's accept
  and its write, and overflow_full finds the turn the same way. A change of
  that timing makes both fail rather than pass, but the bench cannot see
  the full turn or the overflow count at the pins.
* While writes arrive in every cycle, a read taken in a full turn launches
  in the same cycle as a correct one of the next turn, so only the paused
  bursts of ready_rise tell them apart.
* The bench's credit scoreboard flags a die only above 19 reads not yet
  issued; a wrong credit shows only in credit_wait's final count.
* The bench's runs take 46 s in all; signoff notes that more than 40 s slows
  its netlist simulations and mutants.
* The port register move acts on the placed estimate. The routed partition
  met the port skew by 18 ps, and the move is not checked again after
  routing other than by sign-off.
* The boundary clock check fails on ``u_quad3/clk`` by 0.05 ps of
  transition at SS (section 5.5).
* ``make handoff`` and ``make handoff-doc`` were not run on r19, so the
  hand-off views and the integration notes are of runs r17 and r18, and the
  notes do not list ``disp_chan_ready`` and ``disp_turn_full``.
* No release runs were made on r19.
* Three make runs started at once in one build folder race on the
  partition's content stamps (section 4); the Makefile does not guard
  against it.
