.. ============================================================================
.. interface.rst  Ports, packets, registers and transfer rules
.. ============================================================================

=======================================
Smolikas-RCS interface specification
=======================================

1 Conventions
=============

Every port of both levels is synchronous to ``core_clk`` in the func and bist
modes. A transfer on a valid/ready pair takes place at a rising edge at which
both signals are high at the pins. The sender of a valid/ready pair holds its
valid and data stable until the transfer. It raises valid without waiting for
ready, and a receiver may wait for valid before it raises ready. A pulse port (``chan_desc_valid``,
``lane_req_valid``, ``disp_valid``, ``credit_valid``, ``retire_valid``) carries
one item in each cycle in which it is high and has no ready. Its receiver must
always take it.

Bit ranges are given as ``[msb:lsb]``. Per-channel and per-lane buses are flat
vectors. Channel ``c`` occupies bits ``[(c+1)*W-1:c*W]`` of a bus whose field
width is ``W``. At the top, channel ``c`` is served by partition ``c/4`` and
lane ``l`` by partition ``l/2``. Inside a partition the channels are numbered
0 to 3 and the lanes 0 and 1.

Cycle numbers in this document count ``core_clk`` periods. "Cycle t" is the
period that starts at rising edge t.

2 Top level ports (``rcs_top``)
===============================

The table lists the ports of ``rcs_top``. ``SCAN_CHAINS_TOP`` and
``SCAN_CHAINS_QUAD`` are constants of the package ``rcs_pkg``. The top's scan
ports carry its own chains first, then those of partitions 0 to 3.

======================  =====  ==================  ======  =================================
Port                    Dir    Width               Edge    Function
======================  =====  ==================  ======  =================================
core_clk                in     1                   west    functional clock, 1,111 ps
scan_clk                in     1                   west    scan shift clock, 10 ns
rst_n                   in     1                   west    reset, active low, asynchronous assert
scan_mode               in     1                   west    selects ``scan_clk``, holds reset off
scan_en                 in     1                   west    scan shift enable
mbist_mode              in     1                   west    memory BIST mode
scan_in                 in     SCAN_CHAINS_ALL     west    scan chain inputs
scan_out                out    SCAN_CHAINS_ALL     west    scan chain outputs
mbist_done              out    1                   west    march finished
mbist_fail              out    25                  west    sticky fail bit per macro
host_req_valid          in     1                   north   request packet valid
host_req_ready          out    1                   north   request packet ready
host_req_data           in     128                 north   request packet
host_cpl_valid          out    1                   north   completion word valid
host_cpl_ready          in     1                   north   completion word ready
host_cpl_data           out    64                  north   completion word
chan_desc_valid         out    16                  south   descriptor pulse per channel
chan_desc_data          out    16 x 68             south   descriptor per channel
chan_ready              in     16                  south   channel can take descriptors
chan_done_valid         in     16                  south   done event valid per channel
chan_done_ready         out    16                  south   done event ready per channel
chan_done_data          in     16 x 52             south   done event per channel
lane_req_valid          out    8                   south   lane request pulse per lane
lane_req_data           out    8 x 35              south   lane request per lane
lane_ready              in     8                   south   lane can take requests
======================  =====  ==================  ======  =================================

``SCAN_CHAINS_ALL`` is ``SCAN_CHAINS_TOP + 4 * SCAN_CHAINS_QUAD``. The south
ports are placed in channel order from west to east, each channel's and lane's
pins under its partition. The top's ``chan_`` and ``lane_`` ports pass to and
from the partitions through buffers only.

3 Partition ports (``rcs_quad``)
================================

The table lists the ports of ``rcs_quad``. The partition has no parameter.
Every port is registered next to its pin, except ``chan_desc_data``, which is
the pending bank wrapper's read-data register.

======================  =====  ==================  ======  =================================
Port                    Dir    Width               Edge    Function
======================  =====  ==================  ======  =================================
clk                     in     1                   north   clock from the top
rst_n                   in     1                   north   synchronous reset, active low
scan_en                 in     1                   north   scan shift enable
scan_in                 in     SCAN_CHAINS_QUAD    north   scan chain inputs
scan_out                out    SCAN_CHAINS_QUAD    north   scan chain outputs
disp_valid              in     1                   north   pending entry pulse
disp_chan               in     2                   north   channel within the partition
disp_die                in     3                   north   die within the channel
disp_entry              in     64                  north   pending entry
disp_turn_full          in     1                   north   both bank cycles of this turn carry writes
disp_chan_ready         out    4                   north   channel can be selected, per channel
credit_valid            out    1                   north   die credit return pulse
credit_chan             out    2                   north   channel of the returned credit
credit_die              out    3                   north   die of the returned credit
retire_valid            in     1                   north   slot retire pulse
retire_slot             in     6                   north   retired slot
cpl_valid               out    1                   north   completion valid
cpl_ready               in     1                   north   completion ready
cpl_data                out    49                  north   completion
cfg_age_limit           in     8                   north   aging limit
cfg_drop_count          out    16                  north   dropped done events
bist_mode               in     1                   north   bank port belongs to BIST
bist_clear              in     1                   north   clears the sticky fail bits
bist_op_valid           in     1                   north   march operation valid
bist_op_write           in     1                   north   operation is a write
bist_op_addr            in     8                   north   word address
bist_op_data            in     1                   north   data bit of the operation
bist_op_alt             in     1                   north   alternating background
bist_fail               out    4                   north   sticky fail bit per bank
chan_desc_valid         out    4                   south   descriptor pulse per channel
chan_desc_data          out    4 x 68              south   descriptor per channel
chan_ready              in     4                   south   channel can take descriptors
chan_done_valid         in     4                   south   done event valid per channel
chan_done_ready         out    4                   south   done event ready per channel
chan_done_data          in     4 x 52              south   done event per channel
lane_req_valid          out    2                   south   lane request pulse per lane
lane_req_data           out    2 x 35              south   lane request per lane
lane_ready              in     2                   south   lane can take requests
======================  =====  ==================  ======  =================================

4 Host request packets
======================

The host sends one 128-bit packet per transfer on ``host_req_``. Bits
``[127:124]`` give the type. The table lists the types.

==========  ====================  ==============================================
Type        Packet                Action
==========  ====================  ==============================================
4'h1        read descriptor       queued for scheduling (func mode only)
4'h2        configuration write   register written at once
4'h3        configuration read    one response word on ``host_cpl_``
other       none                  dropped, counted in BAD_PACKETS
==========  ====================  ==============================================

A read descriptor has the fields below. Unlisted bits are ignored.

==============  ============  ==================================================
Field           Bits          Meaning
==============  ============  ==================================================
queue           [123:120]     host queue, 0 to 15
key_tag         [119:104]     host key tag
channel         [103:100]     channel, 0 to 15
die             [99:97]       die within the channel, 0 to 7
row             [96:73]       NAND row address
sectors         [72:69]       sector count
flags           [68:66]       read flags, passed through
==============  ============  ==================================================

A configuration packet carries its register address in ``[43:32]`` and, for a
write, its data in ``[31:0]``. Its other bits are ignored. A configuration read
returns the registers as they stand after every earlier packet.

In bist mode a read descriptor is dropped and counted in BAD_PACKETS. At most
one configuration read is outstanding. A further configuration read waits at
intake until the response of the earlier one has been transferred.

``host_req_ready`` is driven from a register. A packet that cannot proceed
waits at intake. Behind it at most two further packets are accepted and held
in order, and ``host_req_ready`` is then low until the waiting packet
proceeds. A held packet is never lost or reordered. A burst of reads into a
channel that can't issue, because its ``chan_ready`` is low or its lane
request waits on a lane whose ``lane_ready`` is low, is taken at one read per
cycle. Otherwise a read to the same channel as one of the three reads before
it may wait, so a burst into that channel is taken at three reads in every
four cycles, and at two while that channel issues and one of its dies has at
least four reads outstanding (design specification, section 4.4).

5 Completion words
==================

The top returns 64-bit words on ``host_cpl_``. Bits ``[63:62]`` give the kind.

==========  =======================  ========================================
Kind        Word                     Fields
==========  =======================  ========================================
2'b01       read completion          ``[61:51]`` reorder tag, ``[31:0]`` result
2'b10       configuration response   ``[43:32]`` address, ``[31:0]`` data
==========  =======================  ========================================

Unlisted bits are zero. The reorder tag is ``{queue[3:0], seq[6:0]}``. A
host queue holds at most 128 reads, counted from the acceptance of a read
descriptor to the transfer of its completion word, so a reorder tag is never
used by two reads at once. Because ``host_req_ready`` is registered and can't
see the next packet's queue, it is low for every packet while any queue could
pass 128 reads with one more acceptance. After
reset, the n-th read descriptor accepted for a queue gets ``seq = n mod 128``,
counting from zero.

Read completions of one queue are returned in the order in which their
descriptors were accepted, each exactly once, and never before the channel's
done event for that read has been accepted. The order between queues is free.
The drain serves the queues that have a returnable head in round-robin order.
Up to seven read completions chosen before a stall of ``host_cpl_ready`` are
returned first, in the order chosen.
A configuration response is returned before any read completion that is not
yet in the output register.

6 Internal words
================

The pending entry is 64 bits. The table gives its layout.

==============  ============
Field           Bits
==============  ============
reorder tag     [63:53]
slot            [52:47]
key_tag         [46:31]
row             [30:7]
sectors         [6:3]
flags           [2:0]
==============  ============

The channel descriptor (``chan_desc_data``, 68 bits) is ``{lane, die[2:0],
entry[63:0]}``, where ``lane`` is the partition's lane, 0 or 1, that received
the matching lane request. The done event (``chan_done_data``, 52 bits) is
``{reorder_tag[10:0], slot[5:0], die[2:0], result[31:0]}``. The lane request
(``lane_req_data``, 35 bits) is ``{channel[1:0], reorder_tag[10:0], slot[5:0],
key_tag[15:0]}``, with the channel numbered within the partition. The
partition completion (``cpl_data``, 49 bits) is ``{reorder_tag[10:0],
slot[5:0], result[31:0]}``.

7 Channel and lane transfer rules
=================================

7.1 Descriptors
---------------

A descriptor is valid for exactly one cycle and is always taken. The channel
signals with ``chan_ready`` whether it has room. The partition samples
``chan_ready`` in its port register and selects a read for a channel only when
the sampled value is high. If ``chan_ready`` is low at the pin in cycle t, at
most two descriptors for that channel appear on the pins in cycle t or later
until ``chan_ready`` is seen high again. A channel therefore keeps
``chan_ready`` high only while it has room for at least two more descriptors.

Each die has at most one read in flight, from its descriptor to the acceptance
of its done event. With ``chan_ready`` held high, no write pending to the
channel's bank and a die holding a read, the descriptor appears 4 to 7 cycles
after the first cycle in which ``chan_ready`` is high at the pin.

7.2 Lane requests
-----------------

Each issued read produces one lane request, to the lane named in its
descriptor. A request is valid for exactly one cycle and is always taken.
Requests for one lane that are formed in the same cycle are sent one per cycle
in round-robin order of their channels. A channel whose request is waiting is
not selected again until that request has been sent. If ``lane_ready`` is low
at the pin in cycle t, at most two requests for that lane appear in cycle t or
later until ``lane_ready`` is seen high again. A request may follow its
descriptor by any number of cycles.

7.3 Done events
---------------

``chan_done_`` is a valid/ready pair for each channel. A done event is
accepted when it transfers. A done event names a die that the partition
tracks as busy with the same reorder tag, or it is dropped and counted in the
partition's ``cfg_drop_count``. Events from the four channels of a partition
may be accepted in one cycle. They are forwarded to the top one per cycle, in
round-robin order of the channels. While the top takes a completion in every
cycle, a done event waits at most 8 cycles for ``chan_done_ready``.

8 Ordering where requests meet
==============================

The table states the outcome wherever two requests can meet on one address or
resource.

=============================================== ============================================================
Case                                            Outcome
=============================================== ============================================================
same slot map bucket in consecutive cycles      the later descriptor sees the earlier one's allocation
same key tag while its slot is being allocated  the later descriptor gets the same slot, pin count 2
all four ways of a bucket hold pinned slots     a way is replaced by round-robin, reads in flight keep their slot
all 64 slots pinned                             intake stalls until a completion releases a slot
write and issue read on one bank                write first, the issue read waits one cycle
write in a channel's turn, then its next read   the read waits one cycle at intake while the channel can be selected
third write to an issuing channel in a frame    the read waits at intake while the channel can be selected (design specification, section 4.4)
writes in both cycles of a turn                 the selector passes over the channel in that turn
write and refill read on one bank               write first, the refill read waits
issue read and refill read on one bank          issue read first
arrival while a refill of that die is in flight arrival joins the overflow tail, age order is kept
descriptor for a die without credit             intake stalls until the credit returns
descriptor for a full host queue                intake stalls until that queue's head is returned
completions for one reorder bank in one cycle   round-robin between partitions, losers see cpl_ready low
drain read and completion on one reorder bank   drain read first, the completion waits with cpl_ready low
done events of one partition in one cycle       all accepted, forwarded one per cycle
two lane requests for one lane                  sent in round-robin order of channels
slot reallocated to a new tag                   retire pulse in the cycle of its first dispatch
retire equal to a lane slot register            that register is cleared to no slot
retire equal to a waiting lane request's slot   once sent, the request leaves its lane register at no slot
configuration write and read in one packet      not possible, one type per packet
=============================================== ============================================================

9 Configuration registers
=========================

Registers are 32 bits wide and addressed by a 12-bit word address. Reads of
an unlisted address return zero, and writes to one are ignored. Bits outside
a register's listed field read as zero, and writes to them are ignored. The
table lists the registers.

=======  ================  ======  ===========  ==================================================
Addr     Name              Access  Reset        Function
=======  ================  ======  ===========  ==================================================
0x000    ID                RO      0x5243_5301  block identifier
0x001    CONTROL           WO      0            bit 0 starts the march (bist mode, once per reset), reads as zero
0x002    AGE_LIMIT         RW      0x0000_0010  bits [7:0], aging limit of every partition
0x003    STATUS            RO      0            bit 0 all slots pinned, bit 1 mode is bist
0x004    DROP_COUNT0       RO      0            bits [15:0], dropped done events of partition 0
0x005    DROP_COUNT1       RO      0            partition 1
0x006    DROP_COUNT2       RO      0            partition 2
0x007    DROP_COUNT3       RO      0            partition 3
0x008    BAD_PACKETS       RO      0            bits [15:0], dropped request packets, saturating
0x010    BIST_STATUS       RO      0            bit 0 done, bit 1 running, bit 2 any macro failed
0x011    BIST_FAIL         RO      0            bits [24:0], sticky fail bit per macro
=======  ================  ======  ===========  ==================================================

The macros are numbered as follows: 0 to 15 are the pending banks of channels
0 to 15, 16 is the slot map, 17 to 24 are reorder banks 0 to 7. The counters
saturate at their maximum value.

10 Scheduling rules
===================

Each die of a partition holds its pending reads in age order. The window of a
die holds its oldest ``WINDOW_DEPTH`` reads, the rest wait in age order for a
refill. A read is eligible once its bank write has been launched. The selector
serves the channels of a partition in rotation, one per cycle, so a channel is
served every four cycles. A channel is passed over while its sampled
``chan_ready`` is low or its last lane request is still waiting, and in a
turn whose two bank cycles both carry writes, which can occur only in the two
turns after its ``chan_ready`` rises or its waiting lane request is sent
(design specification, section 4.4). A
lane request sent in the turn itself does not pass the channel over.

A read matches a lane when its slot equals the slot of the last request sent
to that lane. The match is a registered hint, so a read in its first cycles of
eligibility, or just after a lane request changes a lane's slot, may be taken
as not matching. A read selected from the third cycle after the request is on
``lane_req_`` is taken as matching its slot. The lane checks the key tag of
every request. Inside a die the selector takes the oldest read if the die is
aged, else the oldest read that matches either lane, else the oldest read.
Between the idle dies with an eligible read it takes an aged die first, then a
die whose choice matches a lane, then any die, each by round-robin starting at
the die after the one served last. A matching
read goes to the lane it matches (lane 0 if both), any other read to the lane
named by a round-robin pointer, which moves to the other lane after each read
that it assigns.

Each die has an 8-bit age counter. It counts the channel's turns in which a
read was issued while the die was idle with an eligible read and its oldest
read was not the one issued, and it clears when the oldest read issues. The
die is aged while the counter is at least AGE_LIMIT. A written AGE_LIMIT
governs the selections from the fourth cycle after its packet leaves intake. With AGE_LIMIT at zero every die is aged and each die issues
strictly in age order.

11 Reset and modes
==================

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer in ``core_clk``. The synchronized reset reaches every register of
both levels after the same number of cycles, so the whole design enters and
leaves reset in the same cycle. The minimum reset pulse is 16 ``core_clk``
cycles. While the design is in reset, ``host_req_ready``, ``chan_done_ready``
and every valid output are low, so no port accepts or offers a transfer. The
first transfer may take place in the first cycle in which ``host_req_ready``
or ``chan_done_ready`` is high.

Reset clears every counter, window, credit, pin count, done flag, sticky BIST
fail bit and configuration register to its reset value. SRAM contents are not
cleared and are never read before being written. Channels and lanes share
``rst_n`` and drop their work in flight. A done event that arrives after reset
for a read issued before it names an idle die and is dropped.

``scan_mode``, ``scan_en`` and ``mbist_mode`` are static. They may change only
while ``rst_n`` is low. The table gives the three modes.

=======  ===========  =========  ============  ========================
Mode     scan_mode    scan_en    mbist_mode    Clock at the registers
=======  ===========  =========  ============  ========================
func     0            0          0             core_clk
bist     0            0          1             core_clk
shift    1            1          0             scan_clk
=======  ===========  =========  ============  ========================

12 Memory BIST
==============

A write of 1 to CONTROL bit 0 in bist mode clears the fail bits and starts the
march on all 25 macros at once. The march runs once per reset. A write of
CONTROL while the march runs or after it has finished is ignored. The march runs March C- twice, first with a
solid background and then with an alternating background, in which bit i of
every word holds (i mod 2) XOR the operation's data bit, 5,120 operations in
all. The wrapper
of each macro compares every read with the expected word and sets its sticky
fail bit on a mismatch. The 128-word banks ignore operations whose address bit
7 is set. ``mbist_done`` rises when the last compare has been made and stays
high until reset. ``mbist_fail`` and BIST_FAIL show the fail bits. The march
finishes within 6,000 cycles of the configuration write.
