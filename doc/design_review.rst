.. ============================================================================
.. design_review.rst  Review findings on the plan and their fixes
.. ============================================================================

=================================
Smolikas-RCS design review
=================================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it. Rows R1 to R10 come from that review, rows S1 to S4 from a
second reading of the plan against the interface, and rows S5 and S6 from
the intake changes of runs r19 and r20. Every fix is part of the
Smolikas-RCS design specification. The test names are those of the
self-checking testbench. Every bench run named below passed in runs r13, r14 and r15, in
the bench check of both levels' sign-off on the RTL and in its gatesim check
on the synthesized and final netlists. The table gives each finding with its
fix and the test or run that covers it.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - An issue read for an idle die was served while the entry's own write
       waited, so the channel got the old word of that bank entry and the new
       read was lost.
     - serious
     - The write takes the bank port first, and an entry is eligible only
       once its write is launched.
     - bench run test=phases (run r13), one read to an idle die at each
       rotation phase, on idle channels and on channels whose other dies
       issue, each descriptor checked against its submitted read
   * - R2
     - A read arriving during the refill of the oldest overflow entry took
       the free window position, and the refilled entry was dropped with its
       credit.
     - serious
     - A refill in flight counts as an occupied position, and arrivals join
       the overflow tail while the list is not empty or a refill is pending.
     - bench run test=window (run r13), 9 to 16 reads per die with more
       arrivals 0 to 15 cycles after each of the die's done events, around
       its next issue and refill; test overflow_full (run r19), every die of
       every channel filled, issued in a single turn found from the pins
       while writes hold its refill back, and its next read joined to the
       full overflow list before the refill launches, at both bank cycles of
       the turn
   * - R3
     - A burst of 128 descriptors to one channel overflowed a two-entry write
       buffer in the second 4-cycle frame.
     - serious
     - The buffer is removed. The write is launched in the cycle after
       arrival, and the issue read waits one cycle. While the selector can
       select a channel, intake spaces its writes so that the delayed
       issue read and the refill reads find bank cycles: a burst into one
       channel is taken at three reads in four cycles, or two while the
       channel issues from deep dies. A burst into a channel that can't be
       selected is taken at one read per cycle (rows S5 and S6).
     - bench run test=window (run r17), 128 reads into one channel accepted
       in 237 cycles with every four-cycle window at its bound and
       descriptors every 4 cycles, a held burst of 48 reads at three in
       four, then issue latency trials on that channel; test bank_stream
       and the bench-wide check that no issue read waits two cycles; test
       frame_limit (run r18), on every channel a stream at three reads in
       four cycles while its dies hold three reads or fewer, and streams
       held to two reads a frame while it issues from dies that start with
       five, then from each die in turn as the only deep one
   * - R4
     - Two tags hashing to one slot map entry (0x0102 and 0x0201) stalled
       intake for a whole NAND read time.
     - serious
     - Buckets of four ways, slot tags in flops, and replacement of a live
       way instead of a stall. Intake stalls only with all 64 slots pinned.
     - bench run test=tags (run r13), intake rate measured with the tags
       0x0102 and 0x0201 and with 64 random tags
   * - R5
     - With the head lookup registered, a queue drained in one cycle still
       looked ready in the next, and entry h+1 was returned before its
       completion.
     - serious
     - done[head] and done[head+1] are both registered, and a queue drained
       in the last cycle is judged by head+1.
     - bench run test=drain (run r13), one queue draining with holes, with
       ``host_cpl_ready`` always high and high in 60% of cycles
   * - R6
     - A done event from before a reset arrived in the first cycle after it,
       wrapped a pin count to 4,095 and set a done flag for an unsubmitted
       read.
     - serious
     - Channels and lanes share ``rst_n``, and the partition drops and counts
       a done event for an idle die or another reorder tag.
     - bench run test=reset (run r13), channels running through reset with
       stale done events
   * - R7
     - Five registers from the ``chan_ready`` pin to the descriptor pin gave
       an issue latency of 5 to 8 cycles.
     - serious
     - The wrapper's read-data register is the descriptor port register, and
       the top's south band holds buffers only.
     - bench run test=phases (run r13), pin-to-pin cycles at each rotation
       phase on all 16 channels, 64 trials, held to 4 to 7 cycles by
       ``scripts/check_results.py`` (run r13, PASS)
   * - R8
     - A boundary split of 650 ps and 431 ps plus uncertainty used the whole
       period and left nothing for OCV on the partition clock branches.
     - minor
     - The split is 600 ps on the top side and 440 ps on the partition side,
       with 41 ps kept for OCV.
     - flat timing (``scripts/flat_timing.py``, run r13) of both final
       netlists on extracted parasitics with 5% OCV, PASS in every mode,
       +13.5 ps setup at SS and +4.3 ps hold at FF. In func at SS every path
       into a partition has at least +149.4 ps, every path out of one
       +170.7 ps and every path to the ``host_cpl_`` outputs +278.3 ps
   * - R9
     - Port, wrapper and lane copy registers were missing from the flop
       count, which then exceeded 16 chains of 400.
     - minor
     - Flop count, chain count and outline are re-derived, and the chain
       count follows ceil(1.1 x flops / 400) at the first synthesis.
     - first synthesis (runs r01 and r02), 6,969 flops at W = 4, so 20
       chains. It still missed the estimate with 40,350 cells, and the
       outline grew to 104 x 137 um. ``scripts/check_floorplan.py``
       chain count and length (runs r17 and r18), PASS on both final databases with
       chains of at most 349 flops in the partition and 363 at the top
   * - R10
     - A macro input needs 63 ps of hold at the fast corner, more than a
       wrapper flop and the BIST multiplexer give, on every macro input pin.
     - minor
     - Macro clock pins are made to arrive early, or a hold-buffer channel is
       kept on each pin side. About 1,500 hold cells are counted.
     - the macros' check arcs carry the 10% derate since run r17, so a
       macro input is held to 55 ps. Partition sign-off (run r17), hold
       +8.3 ps at FF, with the banks clocked two tree stages early and no
       hold buffer on a bank input. Top sign-off (run r18), hold +4.0 ps
       at FF in func mode and +1.3 ps in shift mode, met at every SRAM and
       partition input
   * - S1
     - The channel descriptor named no die, so a channel could not tell which
       die a read was meant for.
     - serious
     - ``die[2:0]`` is added to the descriptor, which grows to 68 bits.
     - every bench run (run r13), each descriptor's die field against its
       read
   * - S2
     - A descriptor already in the issue pipeline was lost when
       ``chan_ready`` fell, because the descriptor had no ready.
     - serious
     - A descriptor is valid for one cycle and always taken. At most two
       follow a falling ``chan_ready``, so the channel keeps room for two.
     - every bench run (run r13), channel models fail on a third descriptor
       after ``chan_ready`` falls
   * - S3
     - Two channels of a partition could send a request to one lane in the
       same cycle, and one request was lost.
     - serious
     - Each channel holds its request in a register, and each lane takes one
       waiting request per cycle in round-robin order of the channels.
     - every bench run (run r13), lane requests against descriptors. The
       reference model's test of one lane's requests in channel order
       (``make model``) is in no run record
   * - S4
     - The march wrote every bit of a word alike, so a short between two
       bits of one word could not be detected.
     - serious
     - A second March C- pass uses an alternating background, 5,120
       operations in all within the limit of 6,000 cycles.
     - bench run test=bist (run r13) checks the march's cycle count, 5,139
       cycles by ``scripts/check_results.py`` (run r13, PASS). Bench run
       test=bist_short (run r13) shorts bits 17 and 18 of one word in four
       pending banks and one reorder bank, beside a stuck-at bit in another
       bank, and expects exactly those fail bits, each set just after the
       first march read that can see it, for the shorts a read of the
       alternating pass
   * - S5
     - With chan_ready low on one channel, a burst of 48 reads into it was
       taken in 63 cycles, although that channel issues nothing and its
       bank serves no issue or refill read.
     - serious
     - Intake keeps bank cycles for a channel only while its partition
       reports the channel's sampled ``chan_ready`` high. Writes admitted
       before a rise that fill both bank cycles of a later turn make intake
       raise ``disp_turn_full``, and the selector passes over that turn, so
       an issue read still waits behind one write at most. A write buffer
       that would confine the spacing to the turns that issue does not fit
       the partition's outline target (record r19, section 2).
     - bench runs test=idle_channel_burst and test=ready_rise (run r19):
       48 reads in 48 cycles on four channels at every frame place, also
       right after the channel issued from deep dies; 76 full turns passed
       over and every other turn with a servable die taken
   * - S6
     - With both lanes of a partition not ready, a channel whose first read
       was issued waits for its lane request and issues nothing more, yet a
       burst of 48 reads into it was taken in 63 cycles, because intake
       spaced every channel whose ``chan_ready`` was high.
     - serious
     - The partition reports a channel as selectable only while its sampled
       ``chan_ready`` is high and no lane request of it waits on a lane
       whose sampled ``lane_ready`` is low, and intake keeps no bank cycles
       for any other channel. The full-turn rule covers the two turns after
       the request is sent.
     - bench run test=lane_wait_burst (run r20): 48 reads in 48 cycles on
       channels 4, 5, 10 and 11, with the lanes rising after the burst,
       inside it and for one cycle; 17 full turns passed over and 89 other
       turns taken
