.. ============================================================================
.. formal.rst  Protocol models of the slot map and reorder path
.. ============================================================================

==============================
Smolikas-RCS protocol models
==============================

1 Models
========

Two Murphi models check the key slot protocol before its RTL. The message
model follows one read from intake to drain, with slot pinning, dispatch,
retire, issue, done events, reset and the reorder buffer. The pipeline model
follows the slot map cycle by cycle, with its SRAM, bypasses, stalls and
same-cycle completions. Both are checked with rumur at the smallest size at
which requests collide. The table gives their size and the figures of the
last run, with 4 threads on a shared machine.

========================  ===============================================  ==========  ===========================
Model                     Size                                             States      Run time
========================  ===============================================  ==========  ===========================
``rcs_messages.m``        2 queues x 2 entries, 3 tags in 1 bucket of 2    3,019,566   215 s (82 s search,
                          ways, 3 slots, 1 channel, 2 dies x 1 credit,                 rest liveness)
                          1 lane, resets at any time
``rcs_slotmap_pipe.m``    3 tags in 2 buckets of 2 ways, 2 slots, up to    1,387,970   66 s (12 s search,
                          4 reads pinned or in flight, 1 completion per                rest liveness)
                          cycle
========================  ===============================================  ==========  ===========================

An earlier run of the message model took 227 s, so its margin to the
300 s limit is small. Each model has cover properties for its collisions
(for example every slot pinned, both ways live, a done event from before
reset in flight, a bypass in each pipeline cycle), and every one was hit in
the runs above.

2 Running
=========

``formal/run_models.sh`` generates each verifier into ``build/formal/``,
compiles it with ``cc -O2 -mcx16`` and runs it with a limit of 300 s. It
prints one PASS or FAIL line per model and exits non-zero on any failure. A
missing rumur, a compile error, a timeout, an error trace or a cover that
was not hit is a failure. The models run outside CI through ``make model``.

3 Message model
===============

3.1 Coverage
------------

A read is taken at intake with a host queue, a key tag and a die. The slot
map hits when a valid way names a valid slot holding the tag, else it takes
a slot with pin count zero, writes it into an invalid or unpinned way (any
way when both are live) and marks the read to retire the slot. The pin count
rises at intake. The read gets its queue's next sequence number and waits in
the dispatch register for a die credit. Dispatch writes it to the die region
and broadcasts the retire. The selector issues any pending read of an idle
die, sends the descriptor to the channel and a request to the lane, and
returns the credit. The lane request is sent at any later time and sets the
lane slot register. The done event is accepted only for a busy die with the
same reorder tag; it frees the die, decrements the pin count, writes the
result and sets the done flag. The drain returns the head of a queue whose
head is done.

A reset clears every flop. The bucket word and the reorder data are SRAM and
keep their contents, and each channel keeps its read in flight and reports
it after reset.

The design takes the first free slot from a round-robin pointer and the
first invalid or unpinned way, else the way of a replacement pointer. The
model lets intake take any free slot and any allowed way, which covers every
pointer value and lets slots, ways, tags, queues and dies be symmetric.

3.2 Checks
----------

The checks are listed below. A message that the receiving state does not
expect is an assertion failure.

* Ownership: the pin count of every slot equals the number of reads that
  carry it, and every read's slot is valid and holds that read's key tag.
* Hint: a lane slot register never names the slot of a pending read of
  another key tag.
* Data: a completion is accepted only for an outstanding reorder entry,
  once, never from before a reset, and never below pin count zero. The
  drain returns the result written for that read since reset.
* Order: outstanding entries are exactly those from head to next sequence
  number, the drain returns only done heads, and each entry exactly once.
* Credits: a die's credits plus its pending reads equal its region size.
* Deadlock: from every state, a state with no read outstanding and no
  channel work can be reached (rumur liveness), and no state is stuck.

3.3 Left out
------------

The partition's completion register and the crossbar only delay a
completion, so the done event and the write at the top are one step. The
model leaves out the window, overflow list and refill, bank port priority,
aging and the selector's order, the second lane, the registered
``done[head+1]`` of the drain, configuration packets and BIST. A done event
from before a reset must arrive before intake takes a new read (section
5, item 7).

4 Slot map pipeline model
=========================

4.1 Pipeline
------------

One rule is one ``core_clk`` edge. Cycles are counted from the cycle in
which the bucket address is in the slot map wrapper's input register. The
table gives the stages.

=====  ==================================  ==========================================================
Cycle  Register holding the descriptor     Work in the cycle
=====  ==================================  ==========================================================
0      wrapper input register (address)    macro samples the address at the end of the cycle
1      pipeline register                   macro output
2      wrapper read data register          replace the word by the write in the wrapper input
                                           register, else by the write made at the last edge, if
                                           either is to the same bucket; compare each way's slot tag
                                           flops with the key tag; register the word and hit vector
3      decision register                   correct for the allocation made in the previous cycle;
                                           hit, allocate or stall; write pin count, slot tag, slot
                                           valid and allocation pointer
4      wrapper input register (write)      miss only: macro writes the bucket word at the end
=====  ==================================  ==========================================================

The correction in cycle 3 uses the allocation register of the previous
cycle (bucket, way, slot, key tag). A way of the registered word that names
the allocated slot hits only if the key tags are equal. If the bucket is the
same, the allocated way is written into the word and hits only if the key
tags are equal. After this correction the word and hit vector equal those of
the bucket with every earlier decision made, which the model checks in every
decision.

The SRAM has one port. The cycle after a miss decision carries the write and
no read, which is the one intake bubble of a miss. When a miss finds every
slot pinned, its descriptor holds in cycle 3 and the descriptors in cycles 0
to 2 return to the head of the intake buffer, which replays them in order
after the allocation. A completion decrements a pin count in any cycle,
including the cycle of a hit on the same slot.

4.2 Checks
----------

* The bucket word and hit vector used in cycle 3 equal the bucket with every
  earlier write and the slot tag flops of that cycle.
* Two descriptors of one key tag in consecutive cycles get the same slot.
* A hit names a valid slot that holds the key tag, so a stale way never hits.
  All hitting ways name one slot.
* A pinned slot keeps the key tag of its reads, so two tags never share it.
* No cycle has both a read and a write on the SRAM port.
* Deadlock: from every state, an empty pipeline with all pin counts at zero
  can be reached.

4.3 Left out
------------

The model has no reset, one completion per cycle and four ways fewer than
the design has slots. Three slots with four reads gave more than 14,000,000
states and passed the 300 s limit before the liveness check, so the model
uses two slots. Queue numbering, dispatch and everything behind the slot map
are left out.

5 Decisions
===========

The models fix the following outcomes. The specification and RTL must match
them.

1. A descriptor with the same key tag as the one decided in the previous
   cycle gets the same slot through the cycle 3 correction, with pin count
   2 and one retire.
2. A slot is retired on every allocation, including one that held the same
   key tag before, in the cycle of the read's dispatch.
3. A retire clears a lane slot register equal to the slot. A lane request
   that is still waiting with that slot is marked, and when it is sent it
   leaves the lane slot register at no slot.
4. A way is live when it is valid and its slot is pinned. The victim is the
   first invalid or unpinned way, else the way of one replacement pointer,
   which advances only when a live way is replaced.
5. Allocation and the live test use the pin counts at the start of the
   cycle. A completion that frees a slot is seen in the next cycle.
6. A hit needs the slot valid flop and the slot tag flop, so a bucket word
   left over from before reset is harmless. The slot map SRAM is therefore
   read before it is written after reset.
7. A channel presents any done event from before a reset before the first
   descriptor after reset reaches that die. The tag check in the partition
   protects only while the die is idle.
8. Every hitting way names one slot, so the hit slot may be the OR of the
   hitting ways' slots.

6 Counterexamples
=================

Each run below broke one rule on purpose and was checked once; the broken
versions are not kept. Each row gives the trace as a test case.

======  ==========================  ============================================================  ===============================
Model   Rule broken                 Trace                                                         Failure reported
======  ==========================  ============================================================  ===============================
msg     allocation ignores the      tag A takes slot 1 and is dispatched; tag C misses and takes  every pinned read's slot holds
        pin count                   slot 1 while pinned (3 steps)                                 its key tag
msg     retire does not mark a      two reads of tag A on slot s issue, the second one's lane     lane hint never names a slot
        waiting lane request        request waits; both done; tag B takes slot s and is           of another key tag
                                    dispatched with the retire; the waiting request is sent
                                    and sets the lane slot register to s (14 steps)
msg     intake does not wait for    read (queue 1, seq 0) issues to die 1; reset; the same        descriptor for a die the
        done events from before     reorder tag is taken again for die 1 and issued while the     channel still holds
        reset                       channel still holds the old read, whose done event would
                                    then match (10 steps)
pipe    no cycle 3 correction       tag 0 twice in consecutive cycles, first a miss on slot 0;    back-to-back descriptors of one
                                    the second compared before the slot tag was written and       key tag got two slots
                                    takes slot 1 (7 edges)
pipe    no cycle 3 correction,      tag 0, tag 0, tag 1, tag 0; the first read of tag 0           hit on a slot holding another
        back-to-back check off      completes, tag 1 takes slot 0; the last tag 0 still hits      key tag
                                    slot 0 from its cycle 2 compare (9 edges)
pipe    no bypass of the write      a descriptor of tag 0 three cycles behind a miss of tag 0     two ways hit with different
        made at the last edge       reads the bucket before the write, misses again and takes     slots
                                    the other slot; the next descriptor of tag 0 finds two
                                    ways naming different slots (12 edges)
pipe    no bypass of the write      the same for tag 1 with two cycles between the descriptors    two ways hit with different
        in the wrapper register     (12 edges)                                                    slots
pipe    no intake bubble            a descriptor enters cycle 0 in the write cycle of a miss      no read on the slot map port in
                                                                                                  a write cycle
pipe    allocation ignores the      a miss takes the pointer's slot while another tag pins it     slot pinned by two key tags
        pin count
======  ==========================  ============================================================  ===============================

The tests that follow from them are these. Send one new key tag in two
consecutive cycles and expect one slot, pin count 2 and one retire. Send a
tag, two other tags and the tag again, and the same with one other tag
between, and expect the first slot each time. Let a read of tag A complete,
send a new tag that takes A's slot and a descriptor of A in the next cycle,
and expect A not to get that slot. Hold ``lane_ready`` low with a request
waiting, complete its read, reallocate its slot and release ``lane_ready``,
and expect no match hint for the new tag's reads. Deliver a done event from
before a reset in each cycle after reset up to the first descriptor for its
die and expect it dropped and counted. Pin every slot and expect intake to
stall and then resume in order when one completion arrives.

7 Registered lane grant
=======================

The selector takes a channel's turn on the grant of that channel's last lane
request. The lane request unit gives it that grant from a register, which
repeats the lane arbitration on the next cycle's requests: the bank port's
macro-stage read and lane, the requests still held, the ``lane_ready`` pins
and the advanced round-robin pointers. ``formal/lane_grant_ahead.sv`` wraps
the unit with the bank port's descriptor registers, leaves every other input
free, resets it in the first cycle and asserts that the registered grant
equals the arbiter's grant in every later cycle.

``formal/run_proofs.sh`` (``make proofs``, part of ``make ci``) proves the
assertion with SymbiYosys by k-induction (smtbmc with Yices, depth 8), then
runs the same proof on two mutants of the unit, which must fail: the next
cycle's ``lane_ready`` taken from its port register, and the pointer not
advanced. A missing tool, a timeout or an unread result is a failure. In the
last run the proof passed in under a second and both mutants failed.
