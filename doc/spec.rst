.. ============================================================================
.. spec.rst  Smolikas-RCS design specification
.. ============================================================================

======================================
Smolikas-RCS design specification
======================================

1 Design
========

Smolikas-RCS is the read scheduler of a 16-channel Key Per I/O SSD controller,
built in ASAP7 for a 900 MHz core clock. Every read carries a host key tag, and
a cipher lane stalls whenever it loads a new key schedule. The scheduler gives
each read a key slot and a reorder buffer entry, keeps it pending in a bank of
its channel, and issues it when it lets a cipher lane keep the schedule it
already holds. Completions are returned to the host in submission order per
host queue.

The design has two levels. ``rcs_top`` holds the host links, the key slot map,
queue numbering, dispatch, the reorder buffer, the configuration registers and
the memory BIST controller. ``rcs_quad`` serves four channels and two cipher
lanes. It is hardened once and placed four times as ``u_quad0`` to
``u_quad3``, with channels 0 to 3 in ``u_quad0``. The partition has no
parameter and no tie that differs between instances, so everything that
differs arrives on its ports.

Ports, packets, registers and the transfer rules are given in the
Smolikas-RCS interface specification.

2 Data flow
===========

A read passes through the design in these steps.

1. The host link delivers a 128-bit packet, and its type field separates read
   descriptors from configuration writes and reads.
2. The slot map hashes the key tag to a bucket (tag bits 7:0 XOR tag bits
   15:8) and looks for a way that names a valid slot holding the same tag. On
   a miss it takes a free slot, writes it into the bucket and costs one intake
   bubble.
3. The slot's pin count is incremented. A slot given to a new tag is announced
   to all partitions on the retire bus in the cycle of the first dispatch that
   uses it.
4. Queue numbering gives the read the next sequence number of its host queue.
   The reorder tag ``{queue[3:0], seq[6:0]}`` is also the reorder buffer
   address.
5. Dispatch takes one credit of the read's die and sends the 64-bit pending
   entry to the partition of channel bits 3:2, at most one per cycle.
6. The partition writes the entry into its channel's bank in the next cycle,
   at a free index of the die's 16-entry region, and enters it into the die's
   window or overflow list.
7. The selector serves one channel per cycle. It picks an idle die and one of
   its window entries, reads the bank, sends the descriptor to the channel and
   a lane request to one of the two cipher lanes, frees the region index and
   returns the die's credit.
8. The channel's done event is checked against the die's read in flight and
   forwarded to the top as a completion, one per cycle per partition.
9. The top decrements the slot's pin count, writes the result into the reorder
   buffer and sets the entry's done flag.
10. The drain returns the head entry of any queue whose head is done, one word
    per cycle, on the 64-bit completion link.

Intake stalls without loss when the read's die has no credit, its host queue
holds 128 reads, or all 64 slots are pinned. A read to the same channel as
one of the three reads before it may also wait while the selector can
select that channel, to keep bank cycles free for the channel's issue and
refill reads (section 4.4). The word layouts are
given in the Smolikas-RCS interface specification, section 6.

3 Units
=======

The units of the top are listed below.

=====================  ============================================================
Unit                   Function
=====================  ============================================================
intake                 host packet register, type decode, stall on missing resources
slot map               256 x 4-way buckets in one 256x32 macro, slot tags and pin counts in flops
queue numbering        next sequence number and occupancy of 16 host queues
dispatch               128 die credit counters, pending entry to one partition per cycle
retire bus             broadcast of a reallocated slot to the four partitions
completion crossbar    four partition completions to eight reorder banks
reorder buffer         2,048 entries in eight 256x32 macros, 2,048 done flags
drain                  head lookup per queue, completion and configuration words
configuration          registers of the interface specification, section 9
BIST controller        March C- sequencer, broadcast pipeline, fail collection
reset and clock        reset synchronizer, reset pipeline, scan clock multiplexer
=====================  ============================================================

The units of the partition are listed below.

=====================  ============================================================
Unit                   Function
=====================  ============================================================
dispatch port          entry register, region index allocation, bank write
pending banks          four 128x64 macros, one per channel, region ``{die, index}``
windows                32 dies, ``WINDOW_DEPTH`` positions each in flops
overflow lists         per die, indices of the reads behind the window in age order
lane slot registers    last slot sent to each lane, one copy per channel group
selector               channel rotation, die and entry choice, bank read
lane requests          per-channel holding register, per-lane arbitration
done check             busy flag and reorder tag per die, drop counter
completion forward     round-robin of the four channels toward the top
=====================  ============================================================

4 Scheduling
============

4.1 Slot map
------------

Each bucket word holds four ways of ``{valid, slot[5:0]}``. The 16-bit key tag
of each of the 64 slots is kept in flops beside its 12-bit pin count. A way
hits only if its slot holds the incoming tag, so a way left behind by a slot
that moved to another tag is stale and needs no SRAM write. A way is live when
it is valid and its slot's tag hashes to the bucket. On a miss the free slot
with pin count zero is found by a round-robin pointer and written into the
first way that is not live. When all four ways are live, the way named by one
2-bit replacement pointer is overwritten. Reads already holding the replaced
slot keep it, and the replaced tag takes a new slot on its next miss. A read
that follows another on the same bucket sees its allocation through a bypass
of the read-then-write pipeline.

4.2 Windows and overflow
------------------------

Each die keeps its pending reads in age order. The window holds the oldest
``WINDOW_DEPTH`` reads (W, 4 in this release) in flops as ``{valid,
index[3:0], slot[5:0]}``, and the overflow list holds the region indices of
the rest. When a read leaves the window, the positions behind it shift down
and the oldest overflow index is refilled by a bank read that fetches its
slot. A refill in flight counts as an occupied position. An arriving read
enters the window only when the window has room, the overflow list is empty
and no refill is in flight, and otherwise it joins the overflow tail.

4.3 Selector
------------

The selector serves the four channels of a partition in rotation, so each
channel has a turn every 4 cycles. A channel is passed over while its sampled
``chan_ready`` is low or its lane request is still waiting, and in a turn
that intake has marked full (section 4.4). A lane request sent in the turn
itself does not pass the channel over. A die is eligible when
it is idle and holds a read whose bank write has been launched.

The choices are made in the order given below.

=================  ================================================================
Level              Choice
=================  ================================================================
inside a die       the oldest read if the die is aged, else the oldest read that
                   matches either lane, else the oldest read
between dies       an aged die, else a die whose choice matches a lane, else any
                   eligible die, by one rotating pointer per channel
lane               the matching lane (lane 0 if both), else the lane named by the
                   partition's round-robin pointer
=================  ================================================================

A read matches a lane when its slot equals the lane slot register, which holds
the slot of the last request sent to that lane. The registers are copied once
per channel group, and the match results are registered. The match is a hint
only, because the lane compares the key tag of every request with the schedule
it holds. A retire clears every lane slot register equal to the retired slot.

Each die has an 8-bit saturating age counter. It counts the channel's turns in
which a read was issued while the die was idle with an eligible read and its
oldest read was not the one issued, and it clears when the oldest read
issues. The die is aged while the counter is at least
AGE_LIMIT. AGE_LIMIT at zero makes every die issue strictly in age order.

4.4 Bank port
-------------

Each pending bank has one port, granted in the order given below.

==========  ======================  ==========================================
Priority    Request                 Note
==========  ======================  ==========================================
1           BIST operation          bist mode only
2           entry write             launched in the cycle after the dispatch
3           issue read              waits one cycle in its register on a write
4           refill read             waits while a write or issue read is served
==========  ======================  ==========================================

The write is never delayed, so the partition needs no write buffer. Intake
spaces the writes instead, for each channel that the selector can select. It
keeps the partitions' turn phase, since its phase counter leaves reset in the
same cycle as theirs and a read admitted at intake is written into its bank
six cycles later. A read is admitted at the earliest in the cycle after its
transfer on the host link. A channel's frame is the four cycles that begin with its
turn, and a read into a channel that can be selected waits at admission
when its write would break either rule below.

* A write in the channel's turn leaves the next cycle free, so an issue read
  that waits behind it launches in that cycle.
* While the channel is issuing (it has returned a credit in the last 16
  cycles) and one of its dies has at least ``WINDOW_DEPTH`` reads
  outstanding, the frame takes at most two writes. The other two cycles carry
  the issue read and the refill read that the issue causes, since a die whose
  overflow list is in use issues only from a complete window.

Each partition tells intake which of its channels can be selected
(``disp_chan_ready``), and intake registers it once more. A channel can be
selected while its sampled ``chan_ready`` is high and no lane request of it
waits on a lane whose sampled ``lane_ready`` is low. A channel that can't be
selected issues nothing, so intake keeps none of its cycles. A request that
waits only behind another channel's request on a ready lane is sent within
three cycles (section 4.5), and intake does not count that wait.

Writes admitted while a channel could not be selected follow neither rule.
When it can be selected again, such writes can still fill both bank cycles of
one of the channel's next two turns. Intake knows each of these turns from
the reads it admitted and raises ``disp_turn_full`` in the cycle before it,
and the selector passes over that turn. An issue read therefore never waits
behind two writes.

Intake takes one read per cycle into different channels, and into one channel
that can't be selected. A burst into a channel that can be selected is taken
at three reads in every four cycles, and at two while the channel issues from
dies that may need refills, also in turns in which the channel has nothing to
issue. Intake admits a read six cycles before its write
and the selector decides a turn one cycle before it, so only a write buffer
could confine the cost to the turns that do issue. Such a buffer needs four
entries per bank port, since a channel's issue and refill reads can take four
of any eight cycles, and it would take the partition past its outline target
(run record r19, section 2).

An entry becomes eligible in the cycle its write is launched, so a read never
overtakes its own write.

Issue reads return their die's credit to the top in the cycle they launch,
one credit per cycle per partition. A credit that waits goes before every
launch. Launches fall in their channel's turn or the cycle after, so at most
one credit waits and it leaves before its channel's next turn.

4.5 Channel and lane transfers
------------------------------

A descriptor is valid for one cycle and is always taken by the channel. There
is no ready on the descriptor itself. The partition samples ``chan_ready`` and
stops selecting for the channel while the sampled value is low, and the
channel keeps ``chan_ready`` high only while it has room for two more
descriptors. Section 5 shows that at most two descriptors can still appear
after ``chan_ready`` falls.

Each channel has a lane request holding register. A selection places its
request there, and each lane's arbiter sends one waiting request per cycle in
round-robin order of the channels. Two channels can therefore form requests
for one lane in the same cycle (one of them delayed by a bank write) without
loss. A channel whose request waits is passed over by the selector. The
selector sees each grant from a register, which repeats the lane arbitration
on the next cycle's requests, so the arbiter is not in the path of the
selection.

Each die serves one read at a time. The done check accepts a done event only
when the named die is busy with the same reorder tag, and drops and counts
any other. The channel, lane and done event rules are given in the
Smolikas-RCS interface specification, section 7.

5 Issue pipeline
================

The issue path is a fixed pipeline from the ``chan_ready`` pin to the
descriptor pin. The wrapper's read-data register is the ``chan_desc_data``
port register, and the top's south band holds buffers only. The stages are
listed below, with k the wait for the channel's turn (0 to 3 cycles).

==============  ================================================================
Edge or cycle   Event
==============  ================================================================
cycle 0         ``chan_ready`` high at the pin
edge 1          ``chan_ready`` in the partition's port register
cycle 1 + k     the selector serves the channel
edge 2 + k      die, entry and lane in the bank wrapper's address register
edge 3 + k      the macro samples the address
edge 4 + k      read data in the read-data register, descriptor on the pin
==============  ================================================================

The descriptor is on the pin in cycle 4 to 7, which meets the limit of 7
cycles. An issue read that meets a bank write adds one cycle, which the
limit allows because it holds with no write pending. Its lane request is then
sent in the channel's next turn, and that turn is still taken, so a channel
with an eligible read is selected in every turn unless its lane request waits
behind another channel's (section 4.5) or the turn is full. A full turn can
occur only in the two turns after the channel can be selected again (its
``chan_ready`` rises, or its waiting lane request is sent), while writes
admitted before intake saw the change are in flight, and it also has writes
pending.

The bound of two descriptors after ``chan_ready`` falls follows from the same
pipeline. A low level at the pin in cycle t is sampled at edge t + 1 and
blocks every selection registered at edge t + 2 or later. A selection
registered at edge e reaches the pin in cycle e + 2, or e + 3 after a write.
Only selections registered at edges t - 3 to t + 1 can reach the pin in cycle
t or later. These are five consecutive edges, and turns of one channel are 4
cycles apart, so at most two of them belong to the channel.

6 Memories
==========

Every macro sits behind a wrapper that registers its inputs and its read
data. The BIST multiplexer lies between the wrapper's input registers and the
macro pins, where the path has most of a cycle to spare, and BIST compares the
wrapper's registered read data. BIST therefore adds no logic to a functional
path and no stage to the issue pipeline. The 25 macros are listed below,
numbered as in the interface specification, section 9.

==========  ======  ===================  ==========  ===================================
Numbers     Count   Kit cell             Level       Use
==========  ======  ===================  ==========  ===================================
0 to 15     16      fakeram7_128x64      rcs_quad    pending bank, one per channel
16          1       fakeram7_256x32      rcs_top     key slot map
17 to 24    8       fakeram7_256x32      rcs_top     reorder buffer, bank = seq[2:0]
==========  ======  ===================  ==========  ===================================

The kit gives one typical view for each macro (0.7 V, 25 C) and no
behavioural model, so the project writes its own simulation models. Timing
through a macro takes the typical values with a 10% derate, and every figure
below that rests on them is an estimate.

=================================  ==========  ==========  ==========
Figure                             Liberty     Derated     Status
=================================  ==========  ==========  ==========
clock to read data                 218 ps      240 ps      estimate
input setup                        50 ps       55 ps       estimate
input hold                         50 ps       55 ps       estimate
hold needed with 8 ps uncertainty              63 ps       estimate
=================================  ==========  ==========  ==========

A wrapper flop and the BIST multiplexer give less than 63 ps at the fast
corner, so the macro clock pins are made to arrive early, or a hold-buffer
channel is kept on each macro's pin side. About 1,500 hold cells are counted
in the size estimate.

Every SRAM-backed table is qualified by flops (slot tags, done flags, window
valid bits), so no memory is read before it is written and reset needs no
memory sweep.

7 Clocking
==========

The design has two clocks and no asynchronous domain. Both enter on the west
edge and meet at the clock root in the clock multiplexer wrapper, selected by
``scan_mode``.

===========  ==========  ==========  =========================================
Clock        Period      Modes       Use
===========  ==========  ==========  =========================================
core_clk     1,111 ps    func, bist  every register and macro
scan_clk     10 ns       shift       scan shift through the clock multiplexer
===========  ==========  ==========  =========================================

Setup is timed at SS, 0.63 V, 100 C and hold at SS and FF, with 5% OCV,
30 ps setup uncertainty and 8 ps hold uncertainty. The partition has one
clock port, ``clk``, which carries ``core_clk`` in func and bist and
``scan_clk`` in shift. The top's tree drives each partition's ``clk`` pin
early by the partition's own insertion delay, and flat timing checks the
result. The clock root is at the centre of the north strip.

In the partition each bank's clock pin hangs two buffer stages above its
nearest leaf, so the bank is clocked ahead of its wrapper registers.
Sign-off holds every port register within 5% of the period of the port
registers' mean arrival. After the tree is built, a port register that
arrives more than 40 ps after that mean on the placed wires therefore moves to
a leaf within 25 um whose registers arrive nearest the mean, at most four to
a leaf.

In the built top the register tree is held back by five buffer stages at
its root. Every SRAM and partition clock pin has a driver of its own (a BUFx12f at
an SRAM, a BUFx24 at a partition), fed
from the tree net whose arrival suits it, and each feed is judged at both
SS and FF, because a feed stage gains less than the tree at the fast corner.
An SRAM leads its nearest leaf by 40 ps, which meets the macro input hold of
review finding R10. A partition pin leads the top registers on its port
paths by the partition's boundary latency, the mean clock arrival of the
partition registers on the ports that the top connects to its own registers
(``bist_``, ``cfg_``, ``cpl_``, ``credit_``, ``disp_`` and ``retire_``). The
views of the partition's final database of run r20 give it as 170.0 ps at
SS and 112.3 ps at FF, 8.0 and 4.4 ps below the mean over all its registers. The
feed aims 6 ps ahead of that, so that the channel inputs keep their hold at
FF. The views are written on the SPEF of the final extraction.

The outer partitions' pins stand about 190 um from the clock multiplexer.
Their feeds are gate bound (about 29 ps of gate and 6 ps of wire a BUFx24
stage at SS), so their lead comes from holding back the register tree. With
three stages (runs r09 to r13) ``u_quad0`` and ``u_quad3`` were clocked 34 to
41 ps late at both corners.

After the multiplexer the register tree's delay is 1.60 times as long at SS
as at FF, and a feed's together with the partition's boundary latency 1.51
times (run r14), so no feed lines a partition up with the top at both
corners. The feeds line the partitions up at FF, where the hold at their
inputs is at stake, and leave them early at SS, where the paths into them
keep over 140 ps of setup slack (flat timing of run r13). The mean clock
arrival of a partition's boundary registers must therefore lie within 15 ps
of that of the top registers on the same paths at FF, and between 30 ps
earlier and 15 ps later at SS, timed flat on the extracted wires without
derates. The early clock stage holds each partition pin within the same
bounds of its target on estimated wires, and the boundary clock check
judges the final layout.

The views assume a transition at the partition's ``clk`` pin of 18 ps at
SS, 14 ps at TT and 11 ps at FF, and the top's clock drivers must meet it in
every mode. The boundary clock check reads the transition at the four pins
on the final top. Their setup and hold constraints include the 5% OCV of the
partition's own paths. The model writer leaves the derates out, so the
constraints are found again with them and written into the views.

No clock gate is used in this release. Registers that hold their value do so
through an enable on their data input, so every flop is clocked in every
cycle and the clock tree has no gating cell.

8 Reset
=======

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer at the top. These two flops are the only ones with an
asynchronous reset, and they are kept out of the scan chains. The synchronized
reset is pipelined to every register with the same depth at both levels.
The top registers it twice, and the partition's reset port register takes the
place of the top's second stage. The whole design therefore enters and leaves
reset in the same cycle. In shift mode ``scan_mode`` holds the synchronized
reset inactive.

While the design is in reset, every ready and valid output is low, so no port
accepts or offers a transfer. Channels and lanes share ``rst_n`` and drop their
work in flight. A done event that still arrives for a read from before the
reset names an idle die and is dropped and counted.

The minimum reset pulse is 16 ``core_clk`` cycles. Every control register
takes the reset in the same cycle, but data registers without reset, such as
the wrapper address and read-data registers, keep loading from their inputs.
Holding the reset for longer than the deepest pipeline leaves no word from
before the reset in any stage, so no control output is unknown in the
four-state simulation and every handshake is idle when reset ends. The data
outputs ``chan_desc_data``, ``lane_req_data`` and ``cpl_data`` are defined
only while their valid outputs are high. They can stay unknown after reset,
and they change while valid is low (``chan_desc_data`` on every bank read,
refills included, ``lane_req_data`` in every cycle). The deepest paths are listed below.

=============================================  ===========  ===================
Path                                           Depth        Covered by 16
=============================================  ===========  ===================
reset synchronizer and reset pipeline          4            yes
issue, ``chan_ready`` pin to descriptor pin    7, 8 on a    yes
                                               write
intake, host packet to bank write              at most 10   yes
completion, done event to reorder write        at most 8    yes
drain, done flag to completion pin             at most 8    yes
BIST broadcast, compare and fail collection    16           yes
=============================================  ===========  ===================

The reset seen at the registers lasts the pulse plus the two synchronizer
cycles, at least 18 cycles, so it also covers the 16-cycle BIST path
(``BIST_DRAIN_CYCLES``). The depths of intake, completion and drain are limits
for the RTL. Since there is one clock in each mode, no transfer crosses
between clocks.

No macro is accessed in reset. Every wrapper clears its functional and BIST
chip enable registers at the first edge at which its reset is low, so a macro
completes at most the access that was launched before the reset reached it.
If ``rst_n`` falls in cycle t, the registers take the reset at edge t + 3,
and the last bank read reaches ``chan_desc_data`` in cycle t + 4. From cycle
t + 4 the entry bits [63:0] of each channel's ``chan_desc_data`` hold their
value until the bank's first read after the reset, which in func mode is the
read of the channel's first descriptor. Bits [67:64] come from pipeline
registers without reset and can change later.

Both halves of the rule are checked. At the pins, the bench's reset run
holds ``chan_desc_data`` from cycle t + 4 (record r14). At the macros, the
macro reset simulation (``scripts/macro_reset_sim.py``, record r16) runs
each level's final netlist through resets that fall with reads, pending
entries or a march kept on, and finds every chip enable low from the edge
after the registers take the reset until the reset is released.

9 Modes
=======

The three modes are set by static pins that change only while ``rst_n`` is
low (Smolikas-RCS interface specification, section 11). Each mode is timed
with its own constraints.

=======  ============  =================================================================
Mode     Clock         Timed paths
=======  ============  =================================================================
func     core_clk      every functional path and the port budgets of section 13
bist     core_clk      functional paths plus the BIST broadcast, macro and compare paths
shift    scan_clk      scan chains with ``scan_en`` high, ports untimed except scan
=======  ============  =================================================================

In bist mode the intake drops read descriptors and takes configuration
packets only. Leaving bist mode requires a reset.

10 Test
=======

10.1 Scan
---------

Flops are replaced by SDFH scan flops by the project's own script, and the
chains are stitched inside each level. The partition's chains are stitched
once, so all four instances have identical chains. SDFH has only an inverted
output, so each chain may invert, and the shift simulation accounts for it.
A chain holds at most 400 flops. The chain count of a level is
ceil(1.1 x flops / 400), which keeps 10% room for flops added after
synthesis. The counts below come from the first synthesis of each level
(runs r01 and r02) at the chosen window depth.

================  ===========  ===================  ===================
Level             Flops        ceil(1.1 x F / 400)  ``rcs_pkg`` value
================  ===========  ===================  ===================
rcs_quad, W = 4   6,969        20                   20
rcs_top           7,702        22                   22
================  ===========  ===================  ===================

The top has 22 + 4 x 20 = 102 scan inputs and outputs on the west edge, its own
chains first. A chain of 350 flops shifts in 3.5 us at 100 MHz.

10.2 Memory BIST
----------------

One controller at the west end of the north strip tests all 25 macros at
once. A write of CONTROL bit 0 in bist mode clears the fail bits and starts
the march, which runs March C- twice. The first pass uses a solid background.
The second uses an alternating background, in which bit i of each word is
(i mod 2) XOR the operation's data bit, so shorts between adjacent bits of a
word are detected. Operations are broadcast with their expected data bit
through a registered pipeline, and each wrapper compares its own read data and
keeps a sticky fail bit. The 128-word banks ignore operations with address bit
7 set.

The cycle count is derived below against the limit of 6,000 cycles.

==============================================  ===========
Item                                            Cycles
==============================================  ===========
March C- operations per word                    10
words (N)                                       256
passes                                          2
operations, 2 x 10 x 256                        5,120
pipeline drain after the last operation         16
start from the configuration write, at most     8
total                                           5,144
limit                                           6,000
==============================================  ===========

The fail bits and the done bit are read through BIST_STATUS and BIST_FAIL and
appear on ``mbist_done`` and ``mbist_fail``.

11 Floorplan
============

11.1 Partition
--------------

The partition outline follows from the first size estimate at 53%
utilization, counting macros and standard cells together. The figures below
were replaced by those of the first synthesis: the built partition of run
r05 is 104.76 x 136.08 um (14,256 um2, within the outline goal of
14,300 um2), 55.2% utilized after routing.

================================  ==================================
Item                              Estimate
================================  ==================================
flops                             6,600 SDFH x 0.365 um2 = 2,410 um2
other cells                       17,400 x 0.09 um2 = 1,570 um2
macros                            4 x 16.72 x 21.6 um = 1,445 um2
sum                               5,425 um2
area at 53%                       5,425 / 0.53 = 10,236 um2
outline                           88 x 116 um = 10,208 um2 (53.1%)
================================  ==================================

The banks of channels 0 and 1 stand on the west edge with pins facing east,
and those of channels 2 and 3 on the east edge with pins facing west, all in
the southern half next to their channel ports. The windows and selector fill
the centre, and intake, done and completion logic lie along the north edge.
Top-side ports (``disp_``, ``credit_``, ``retire_``, ``cpl_``, ``cfg_``,
``bist_``, ``scan_``, ``clk``, ``rst_n``) are on the north edge. ``chan_`` and
``lane_`` ports are on the south edge in channel order, so their wires pass
straight down to the die edge.

11.2 Die
--------

The four partitions stand in a row along the south in channel order, under a
north strip of top logic and SRAMs. A 6 um band of rows along the south edge
holds the top's port buffers. The die dimensions are built up below.

===============================================  =====================
Dimension                                        um
===============================================  =====================
four partitions, 4 x 88                          352
three channels between partitions, 3 x 8         24
west and east margins, 2 x 4                     8
die width                                        384
south buffer band                                6
partition height                                 116
north strip                                      70
die height                                       192
===============================================  =====================

The die is 384 x 192 um, exactly 2:1, and the channels of 8 um stay inside the
limit of 12 um. In the north strip the BIST controller lies at the west end
near the test pins, intake and the slot map macro west of centre under the
``host_req_`` pins, and the eight reorder banks in four facing pairs at the
centre, with the crossbar and drain under the ``host_cpl_`` pins. A 256x32
macro is 8.36 x 42.0 um, so it stands upright in the 70 um strip.

The east third of the strip holds the reorder buffer's own logic, the 2,048
done flags with their head lookups (about 17,000 cells, 95% of them east of
x = 300 um in the placement of run r13). Its wide links are to the eight
bank wrappers beside the reorder macros (397 nets, mean x 255 um), the
crossbar (167 nets, mean x 317 um) and the completion link (54 nets, mean x
279 um). None of them is to the east, and the unit has only seven nets to the
partitions. The slot map with its pin counters (18,000 cells) and the intake
(7,900 cells) fill the west half and the centre, next to the ``host_req_``
pins that they serve, so the east end is the free area nearest the reorder
macros, and the done flags are placed there. Their bank links run 60 to
120 um. ``flow/rcs_top/unit_places.tcl`` lists the units' places and the
focus unit's nets for a database.

The built die of run r06 follows the synthesized partition (104.76 x
136.08 um at 55% utilization, run r05). It is 451.01 x 213.03 um (2.12:1)
with channels of 7.99 um, a south band of 6.21 um and a north strip of
70.74 um, and its core ends exactly at the outer partitions.

The pins are placed on the edges listed below.

=======  =====================================================================
Edge     Pins
=======  =====================================================================
north    ``host_req_`` west of centre, ``host_cpl_`` at the centre
south    16 channels and 8 lanes in channel order, each quad under its partition
west     clocks, reset, mode pins, scan and BIST status
east     none
=======  =====================================================================

11.3 Routing layers
-------------------

Partitions route on M1 to M6, and the top on M1 to M7. M8 and M9 carry power.
A third of the M7 tracks is reserved for buses of the chip top that cross the
block. M7 runs vertically, and the reservation is made by M7 routing
blockages 4 um wide on a 12 um pitch over the whole die, 32 bands in all on
the estimated die and 38 on the built one (run r06 onward).
Each band blocks 4 um of every 12 um, so one third of the M7 tracks at their
64 nm pitch. Every top-level signal between the strip and a partition enters the
partition's north edge from the strip, so no signal needs M7 over a
partition.

12 Power
========

Partitions have M1 and M2 rails and M5 and M6 straps, and the M5 and M6
straps are their power pins. The top adds M5 and M6 straps in its own rows, M7
straps outside the reserved bands and an M8 and M9 mesh over the whole die.

==========  ==========  ==========  =========================================
Layer       Width       Pitch       Placement
==========  ==========  ==========  =========================================
M5          0.120 um    5.4 um      top rows
M6          0.288 um    5.4 um      top rows, partitions' own straps
M7          0.544 um    12 um       in the 8 um between the reserved bands
M7          0.544 um    one each    over each partition, next to its middle
M8, M9      1.600 um    12 um       whole die, power only
==========  ==========  ==========  =========================================

The drop analysis takes a partition's current in at the middle of each of
its M6 supply straps, 2.4 mA a strap, so the M6 between that point and the
nearest M7 joint would carry the whole current. Each partition therefore
gets one more M7 strap of each supply as near its middle as the reserved
bands and the regular straps allow, joined to every M6 supply strap below
and every M8 strap above. The middle of ``u_quad1`` lies inside a reserved
band, so its extra straps stand 1.5 um (VDD) and 2.2 um (VSS) from it.

A partition's cells see the drop of its own grid added to the drop of the top
grid at its power pins, because the two grids are in series. The limit of
2.5% per rail is therefore shared out between the levels as below.

================  ==========  ===============
Level             IR drop     at 0.63 V
================  ==========  ===============
partition         1.0%        6.3 mV
top               1.5%        9.5 mV
sum               2.5%        15.8 mV
================  ==========  ===============

Macro power is taken from the requirement, 4 mW per 128x64 and 3 mW per
256x32 macro, as listed below.

==================  ======  ==========  ===========
Macro               Count   Each        Total
==================  ======  ==========  ===========
fakeram7_128x64     16      4 mW        64 mW
fakeram7_256x32     9       3 mW        27 mW
all                 25                  91 mW
==================  ======  ==========  ===========

Each partition carries 16 mW of macro power and the top 27 mW.

13 Timing budgets
=================

13.1 Top ports
--------------

The external delays of the requirement leave the times below inside the
block after 30 ps of uncertainty, in a 1,111 ps period.

===================  ==============  ==============
Ports                External delay  Left inside
===================  ==============  ==============
``host_`` inputs     610 ps          471 ps
``host_`` outputs    555 ps          526 ps
``chan_``            445 ps          636 ps
``lane_``            500 ps          581 ps
===================  ==============  ==============

Every port of both levels is registered next to its pin, except the top's
``chan_`` and ``lane_`` ports, which pass through buffers to the partition.

13.2 Partition boundary
-----------------------

A path between a top register and a partition register is split as below.

==========================================  ==========
Share                                       ps
==========================================  ==========
top side (its register and the strip wire)  600
partition side                              440
uncertainty                                 30
OCV reserve on unshared clock branches      41
period                                      1,111
==========================================  ==========

The reserve covers the 15 to 25 ps that 5% OCV costs on the unshared clock
branches, with at least 150 ps of partition insertion. The partition's external delays follow from this split and from
the die budgets, with 40 ps added on the channel and lane ports for the top's
buffer and wire. They count from the clock at the partition's flops.

================================  =======================  ==============  ============
Partition ports                   Derivation               External delay  Left inside
================================  =======================  ==============  ============
top-side ports                    600 + 41                 641 ps          440 ps
``chan_``                         445 + 40                 485 ps          596 ps
``lane_``                         500 + 40                 540 ps          541 ps
================================  =======================  ==============  ============

13.3 Long paths
---------------

The paths below are the longest known, and each is split at a register in the
RTL until placed timing at the slow corner is within 5% of the period:

* the slot map (macro read, tag compare, allocation and bypass), with the
  macro's clock to output an estimate,
* the pin counters (one increment and up to four decrements per cycle),
* the window match fanout from the lane slot registers to 32 dies,
* the selector's choice among 8 x W candidates,
* the drain's head lookup over 16 queues of 128 done flags,
* the four-to-eight completion crossbar arbitration.

14 Vt mix
=========

SLVT cells may make up at most 35% of the standard cells of each level,
counted on instances after routing, hold and clock buffers included.

15 Sizes
========

The sizes of both levels are planned from their first synthesis. The table
gives the planned, synthesized and placed cells beside the estimate of the
requirements. Cells leave out the macros, logic cells also leave out buffers
and ties, and the top's figures leave out its four partitions.

==================  ==========  ==========  ===========  ===========  ==========
Level               Estimate    Planned     Synthesized  Logic cells  Placed
==================  ==========  ==========  ===========  ===========  ==========
rcs_quad            24,000      40,000      40,428       37,581       42,787
rcs_top             16,000      47,000      52,182       47,953       57,052
design, 4 + 1       112,000     207,000     213,894      198,277      228,200
==================  ==========  ==========  ===========  ===========  ==========

The synthesized, logic and placed counts are sign-off's in run r17. The
design does not meet the estimate. The partition synthesizes to 1.7 times its
estimate and the top to 3.3 times, and the placed design holds 2.0 times the
112,000 cells.
Section 15.3 gives the cause. No function was cut to come nearer the
estimate.

15.1 Planned sizes and the size check
-------------------------------------

The planned size of the partition, 40,000 cells, follows its 40,350
synthesized cells at W = 4 (run r02). The planned size of the top, 47,000
cells, follows its 47,031 logic cells on the RTL of commit 28ea01d (run r08).
The estimates of section 15.3 stay as the figures that the plan was made
against.

The size check counts the synthesized cells of a level with buffers, ties and
macros aside, and the top's count leaves the partitions out. The check passes
while that count is at most 1.5 times the planned size. The table gives the
bar of each level and the count of run r17 against it.

==========  ==========  ==========  ===========  ================
Level       Planned     Bar         Logic cells  Ratio to planned
==========  ==========  ==========  ===========  ================
rcs_quad    40,000      60,000      37,581       0.94
rcs_top     47,000      70,500      47,953       1.02
==========  ==========  ==========  ===========  ================

In run r13 the size check judged the earlier planned sizes of 48,000 and
32,000 cells (bars of 72,000 and 48,000), twice the estimates, and passed.
Run r14 is the first to judge the present planned sizes, with the same
synthesized counts, and passed at both levels. The top's 48,120 logic cells of run
r06 were over its earlier bar of 48,000, and the RTL change of commit 28ea01d
(section 15.3) brought them to 47,031.

15.2 Size by unit
-----------------

The tables below give the synthesized flops, cells and area of the units of
section 3, rolled up from the module instances of each level's synthesis
report. Each of the 32 die instances holds its window and overflow list
together with the die's busy flag, reorder tag, age counter and lane match,
so the done check's row holds only the done event ports, the tag check, the
completion buffers and the drop counter. The slot map's row also holds the
dispatch and retire port registers toward the partitions, and the intake's
row the 128 die credit counters. Every SRAM wrapper is counted with the unit
that owns its macro.

.. include:: unit_sizes.rst

15.3 Estimate and its miss
--------------------------

The estimate of the requirements is listed below. It was replaced by the
figures of the first synthesis.

==================  ==========  ===========  ==========
Level               Flops       Other cells  Cells
==================  ==========  ===========  ==========
rcs_quad            6,600       17,400       24,000
rcs_top             5,900       10,100       16,000
design, 4 + 1       32,300      79,700       112,000
==================  ==========  ===========  ==========

The top's flops include 2,048 done flags and 1,024 slot tag bits. The
partition's flops grow with the window depth W as 32 x (9W + 78) + 1,800,
where 1,800 are port, wrapper and lane copy registers. W is the main size
lever, planned at 8 and accepted from 4 to 10.

=====  ================  ==========
W      Partition flops   Chains
=====  ================  ==========
4      5,448             15
8      6,600             19
10     7,176             20
=====  ================  ==========

W is set at the first synthesis, within 4 to 10, to the value that comes
nearest the cell estimate, and ``WINDOW_DEPTH`` in ``rcs_pkg`` records it.

The first syntheses (runs r01 and r02) gave the counts below. The partition
stays above its estimate at the smallest legal depth, so W is 4. The top's
count is from a yosys mapping of the top alone with the slow-corner library,
before the flow's own synthesis.

==================  ==========  ==========  ===========================
Level               Flops       Cells       Source
==================  ==========  ==========  ===========================
rcs_quad, W = 8     8,157       49,624      ORFS synthesis, run r01
rcs_quad, W = 4     6,969       40,350      ORFS synthesis, run r02
rcs_top             7,702       39,478      yosys, partitions as boxes
==================  ==========  ==========  ===========================

The window logic is the partition's excess. In run r13 the 32 die instances
hold 4,512 flops, 141 each against the 114 of 9W + 78, and 27,285 cells, two
thirds of the partition, because every window position selects between hold,
shift, a new entry and a refill and compares its slot with both lanes. The
other 2,461 flops lie outside the dies, against 1,800 in the estimate.

The top's excess lies mostly in three rows of its unit table. The slot map's
64 pin counters of 12 bits, with one increment and up to four decrements a
cycle, take 7,419 cells. The rest of the slot map, with its tag compares,
slot table and bucket pipeline, takes 11,008 cells with its macro's wrapper.
The reorder buffer and drain, with the 2,048 done flags, their head lookups
and the eight bank wrappers, take 19,674 cells. These three rows hold 38,101
of the top's 51,142 cells.

Every flop of the kit that the flow uses has only an inverted output, so a
register that drives a port, a macro pin or another register directly costs
an inverter. The top therefore holds the SRAM wrappers' address, write data
and read data, the slot map's array and port registers, the done flags, the
reorder read tags and the completion word inverted, with reset values
inverted to match. The partition's registers are stored as written, and its
synthesis holds 4,331 inverters (run r13). The flow's synthesis of the top
gives the counts below.

==================  ==========  ==========  ==========  ============  ==========
RTL                 Flops       Cells       Inverters   Logic cells   Source
==================  ==========  ==========  ==========  ============  ==========
commit 1bcc515      7,892       52,388      4,673       48,120        run r06
commit 28ea01d      7,892       51,155      3,453       47,031        run r08
==================  ==========  ==========  ==========  ============  ==========

The cells of this table count the macros and the partition instances, as the
synthesis report does, so the 51,155 of commit 28ea01d are the 51,142 cells of
the first table in section 15 with 9 macros and 4 partitions.
