.. ============================================================================
.. integration.rst  Hand-off datasheet for chip integration
.. ============================================================================

======================================
Smolikas-RCS integration notes
======================================

1 Design
========

Smolikas-RCS is the read scheduler of a 16-channel Key Per I/O SSD
controller, built in ASAP7 for a 900 MHz core clock. It is handed to chip
integration as one hard block, ``rcs_top``, which holds four placements of
the hardened partition ``rcs_quad`` (``u_quad0`` to ``u_quad3``, channels 0
to 3 in ``u_quad0``) and the 25 SRAM macros. The chip sees the ports, pins,
timing and power of ``rcs_top`` only. The partition's own views are handed
off as well, because they are needed to read the top's netlist and layout
with the partition inside.

``make handoff`` writes the hand-off set from the final databases of both
levels, and ``make handoff-doc HANDOFF_RUN=rNN`` writes the generated parts
of these notes (pin tables, layout pictures and clock figures) from the same
databases. Every figure below that was measured on a database names its run.
The layouts of run r14 are the current ones. The partition is the layout of
run r05 with its views written again in r14, and the top was rebuilt in r14
from the same placement as r13 with a new clock tree. Both levels end
``SIGNOFF PASS`` in run r14. Figures measured on r13 are named so; the
floorplan, pins and placement are the same in both runs.

The hand-off set is listed below, one folder per level.

=========================  =========================================================
File                       Content
=========================  =========================================================
``LEVEL.gds``              layout, the top's with the four partition layouts
``LEVEL.lef``              abstract with pins, obstructions and supply straps
``LEVEL_slow.lib``         timing model at SS, 0.63 V, 100 C
``LEVEL_typical.lib``      timing model at TT
``LEVEL_fast.lib``         timing model at FF
``LEVEL.v``                netlist, written in the session that wrote the SPEF
``LEVEL.spef``             parasitics of the final extraction
``LEVEL_MODE.sdc``         constraints of the func, bist and shift modes
``LEVEL_pins.csv``         every pin: name, direction, edge, layer, x, y in um
``LEVEL_scan_chains.txt``  chain order, one flop a line
``rcs_quad_*.latency``     the partition's mean register clock arrival per corner
``MANIFEST.sha256``        checksums of every file above
=========================  =========================================================

``make handoff`` fails unless the top's GDS holds the partition's layout
(section 13.2) and the top keeps every M7 shape out of the reserved bands
(section 13.1).

2 Floorplan
===========

2.1 Top outline and partitions
------------------------------

The die is a rectangle of 451.008 x 213.030 um (2.12:1). The four partitions
stand in a row along the south edge in channel order, all in orientation R0,
under a north strip of top logic and SRAMs. The coordinates below are those
of run r13, in um from the die's lower left corner.

======================  ======================  ======================  ============
Object                  x                       y                       Orientation
======================  ======================  ======================  ============
die                     0 to 451.008            0 to 213.030            .
core (rows)             3.888 to 446.904        0.540 to 212.490        .
``u_quad0``             3.888 to 108.648        6.210 to 142.290        R0
``u_quad1``             116.640 to 221.400      6.210 to 142.290        R0
``u_quad2``             229.392 to 334.152      6.210 to 142.290        R0
``u_quad3``             342.144 to 446.904      6.210 to 142.290        R0
south band              3.888 to 446.904        0.540 to 6.210          .
north strip (rows)      3.888 to 446.904        142.290 to 212.490      .
BIST controller fence   9.888 to 39.888         142.290 to 212.490      .
slot map SRAM           134.784 to 143.144      156.816 to 198.816      R0
reorder SRAMs 0 and 1   155.088, 177.552        156.816 to 198.816      MY, R0
reorder SRAMs 2 and 3   191.808, 214.272        156.816 to 198.816      MY, R0
reorder SRAMs 4 and 5   228.528, 250.992        156.816 to 198.816      MY, R0
reorder SRAMs 6 and 7   265.248, 287.712        156.816 to 198.816      MY, R0
clock multiplexer       225.126 to 225.990      177.390 to 177.660      .
======================  ======================  ======================  ============

Partition origins lie on a 0.432 um grid, so that the partition pins stay on
the top's M5 tracks, and the partition pitch is 112.752 um. An SRAM macro of
the top is 8.36 x 42.0 um and the x given for it is its west side. The
reorder SRAMs stand in four pairs whose pins face each other across a
channel of about 14 um.

2.2 Channels, keep-outs and the south band
------------------------------------------

The gaps between neighbouring partitions are 7.992 um wide, within the limit
of 12 um. Each holds rows of the top 5.832 um wide (1.08 um clear of both
partitions), filled with taps, decaps and fillers, and in run r13 a few top
cells: 5 between ``u_quad0`` and ``u_quad1``, 259 between ``u_quad1`` and
``u_quad2`` (under the clock root) and none between ``u_quad2`` and
``u_quad3``. The west margin of 3.888 um and the east margin of 4.104 um hold
no rows.

The south band is an exclusive fence over the core from y = 0.540 to
6.210 um, and under the partitions it holds 19 rows (to y = 5.670 um). It
holds the buffers of the ``chan_`` and ``lane_`` ports and nothing else
(2,280 port buffers and 1,903 buffers added by repair in run r13), so those
ports reach the die edge through buffers only. The BIST
controller ``u_bist`` is an exclusive fence at the west end of the strip,
30 um wide. A column of 6 um between the fence and the core's west side is
left for the test pins' port buffers.

The keep-outs of the top are these:

* the partitions on M1 to M6, which their abstracts obstruct from x = 1.08
  to 103.68 um of the partition over its whole height,
* rows cut 1.08 um east and west and 0.54 um north and south of every
  partition and SRAM,
* 1.0 um round each SRAM, which the top's standard cell power grid keeps
  clear,
* the 38 reserved M7 bands of section 9.

2.3 Partition floorplan
-----------------------

The partition is 104.760 x 136.080 um with a core margin of 1.08 um (55.2%
utilization routed, run r05). Its four pending banks stand in the southern
half next to their channel ports, as listed below (run r05 layout).

==========  =================================  ======================  ======================  ============
Bank        Instance                           x                       y                       Orientation
==========  =================================  ======================  ======================  ============
channel 0   ``g_bank[0].u_bank/u_macro``       1.080 to 17.800         10.800 to 32.400        MY
channel 1   ``g_bank[1].u_bank/u_macro``       1.080 to 17.800         38.880 to 60.480        MY
channel 2   ``g_bank[2].u_bank/u_macro``       86.940 to 103.660       38.880 to 60.480        R0
channel 3   ``g_bank[3].u_bank/u_macro``       86.940 to 103.660       10.800 to 32.400        R0
==========  =================================  ======================  ======================  ============

The west banks are mirrored so that their pins face east, and the east banks
face west. Each bank keeps 1.08 um clear on every side, and on its pin side a
soft blockage 4.32 um wide (x = 18.880 to 23.200 um in the west, 81.540 to
85.860 um in the east) keeps the placer's logic out, so that the hold buffers
and the wrapper's BIST cells on the macro inputs stand beside the pins.

3 Pins
======

3.1 Placement rules
-------------------

Every signal pin of both levels is placed by the floorplan scripts from the
data flow, and the rules are given here by level, edge and interface. The
generated tables of section 3.2 give the positions that the rules produced.

The top's pins follow these rules.

* North edge, M5, 0.024 x 0.300 um, on every ninth M5 track (0.432 um). The
  request link (``host_req_valid``, ``host_req_ready``, ``host_req_data[0]``
  to ``[127]`` from west to east) is centred over the intake and the slot map,
  and the completion link (``host_cpl_valid``, ``host_cpl_ready``,
  ``host_cpl_data[0]`` to ``[63]``) over the drain at the die's centre.
* West edge, M4, 0.300 x 0.024 um, on every sixth M4 track (0.288 um), from
  y = 211.008 um southward: ``mbist_mode``, ``mbist_done``, ``mbist_fail[0]``
  to ``[24]``, ``rst_n``, ``core_clk``, ``scan_clk``, ``scan_mode``,
  ``scan_en``, then each ``scan_in[k]`` beside its ``scan_out[k]`` for k from
  0 to 101. The pins stay beside the north strip.
* South edge, M5, 0.024 x 0.300 um. Each ``chan_`` and ``lane_`` pin stands
  at the x of the partition pin that it passes to, so each partition's
  channels and lanes lie under it in channel order, at the pitch of the
  partition's own south pins.
* East edge, no pins.

The partition's pins follow these rules.

* All on M5, 0.024 x 0.192 um, on the free M5 tracks (0.048 um pitch) of the
  edge, clear of the partition's M5 supply straps.
* North edge, first the scan ports: the flops are cut into 20 strips of
  5.13 um across the edge, and ``scan_in[k]`` and ``scan_out[k]`` stand at
  the centre of strip k, from west to east. The top-side interfaces fill the
  remaining tracks evenly from west to east in this order: BIST (nearest the
  controller), configuration, dispatch, ``clk``, ``rst_n``, ``scan_en``,
  retire, credit and completion, each bus in bit order.
* South edge, in this order from west to east: channel 0, channel 1, lane 0,
  lane 1, channel 2, channel 3. Each group takes a share of the core's width
  in proportion to its pins, with 0.5 um between groups. A channel group runs
  ``chan_desc_valid``, its 68 ``chan_desc_data`` bits, ``chan_ready``,
  ``chan_done_valid``, ``chan_done_ready`` and its 52 ``chan_done_data``
  bits, and a lane group runs ``lane_req_valid``, its 35 ``lane_req_data`` bits
  and ``lane_ready``.

At the top, channel c is served by ``u_quad(c/4)`` and lane l by
``u_quad(l/2)``. Partition q's channel i is the top's channel 4q + i, so bit j
of a partition's channel bus with a field of W bits (1, 68 or 52) is bit
j + 4qW of the top's bus, and bit j of a lane bus with a field of W bits (1 or
35) is bit j + 2qW.

3.2 Pin summaries
-----------------

The table below gives the top's pins by interface, as written by
``flow/common/pin_list.tcl`` from the final database. Positions are pin
centres in um, along the edge (x on the north and south edges, y on the west
edge).

.. include:: integration/rcs_top_pin_summary.rst

The table below gives the partition's pins in the same form.

.. include:: integration/rcs_quad_pin_summary.rst

Every pin of both levels is listed in sections 15 and 16 and in the hand-off
files ``LEVEL_pins.csv``.

4 Port budgets
==============

4.1 Top ports
-------------

The top's port budgets are external delays against ``core_clk`` (1,111 ps)
and leave the times below inside the block after 30 ps of uncertainty. Every
port is registered next to its pin, except ``chan_`` and ``lane_``, which pass
through buffers to and from the partitions. The minimum external delay is
0 ps on every port, so hold is checked against a path outside of 0 ps.

===============================================  =====  ==============  ============
Ports                                            Dir    External delay  Left inside
===============================================  =====  ==============  ============
``host_req_valid``, ``host_req_data``            in     610 ps          471 ps
``host_req_ready``                               out    555 ps          526 ps
``host_cpl_ready``                               in     610 ps          471 ps
``host_cpl_valid``, ``host_cpl_data``            out    555 ps          526 ps
``chan_``                                        both   445 ps          636 ps
``lane_``                                        both   500 ps          581 ps
``mbist_done``, ``mbist_fail``                   out    555 ps          526 ps
``scan_in``, ``scan_out``                        both   300 ps          781 ps
``scan_mode``, ``scan_en``, ``mbist_mode``       in     300 ps          static
``rst_n``                                        in     600 ps max      .
===============================================  =====  ==============  ============

The delays count from the mean clock arrival at the top's registers. The
hand-off SDC writes that reference as the clock pin of the register nearest
the mean (``-reference_pin``). ``rst_n`` is asserted asynchronously into the
synchronizer next to its pin and must reach both synchronizer flops within
600 ps, clock latency aside. Its release is sampled, so it has no hold
requirement. The mode pins are under case analysis in every mode.

Every input is driven by a ``BUFx4_ASAP7_75t_L``, the clock ports included,
and every output drives 5 fF. The timing models are written without the
driving cell, which would otherwise be counted into every arc, so the chip
timing must apply its own drivers to the models' inputs.

4.2 Partition ports
-------------------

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

The partition's external delays follow from this split on its top-side
ports, and from the top's own budgets on the channel and lane ports, with
40 ps added for the top's south band buffer and wire. They count from the
mean clock arrival at the partition's registers, and the partition's SDC
assumes the same driver and load at its ports as the top's. It gives these
groups.

==============================================================  =======================  ==============  ============
Partition ports                                                 Derivation               External delay  Left inside
==============================================================  =======================  ==============  ============
``disp_``, ``credit_``, ``retire_``, ``cpl_``, ``cfg_``,        600 + 41                 641 ps          440 ps
``bist_``, ``scan_en``, ``scan_in``, ``scan_out``, ``rst_n``
``chan_``                                                       445 + 40                 485 ps          596 ps
``lane_``                                                       500 + 40                 540 ps          541 ps
==============================================================  =======================  ==============  ============

Flat timing of run r13 (both final netlists with each partition copy's SPEF,
in OpenSTA) met the boundary with the slacks below in the func mode.

======================================  ==============  ==============
Path                                    Setup at SS     Hold at FF
======================================  ==============  ==============
worst path into a partition             +149.4 ps       +15.0 ps
worst path out of a partition           +170.7 ps       +7.9 ps
worst path in the design                +13.5 ps        +4.3 ps
======================================  ==============  ==============

Flat timing of run r14 gives +17.5 ps of setup and +4.4 ps of hold for the
worst path in the design; its boundary paths were not read out again.

5 Clocks
========

5.1 Structure
-------------

The block has two clocks and no asynchronous domain. Both enter on the west
edge and meet in the clock multiplexer ``u_clock_mux`` at the centre of the
north strip, selected by ``scan_mode``. The multiplexer is combinational.

===========  ==========  ==========  =========================================
Clock        Period      Modes       Use
===========  ==========  ==========  =========================================
core_clk     1,111 ps    func, bist  every register and macro
scan_clk     10 ns       shift       scan shift through the clock multiplexer
===========  ==========  ==========  =========================================

The register tree of the top grows from the multiplexer and is held back by
five BUFx24 stages at its root, which the SRAM and partition feeds do not
pass. Every SRAM and partition clock pin has a BUFx12f driver of its own
beside the pin (the early feeds), fed from the tree net whose arrival suits
it. An SRAM clock pin is aimed 40 ps ahead of its nearest leaf, which meets
the 63 ps of hold at a macro input. A partition's clock pin is aimed ahead
of the top registers on its port paths by the partition's boundary latency,
the mean clock arrival of its registers on the ports that the top connects
to its own registers (167.7, 131.1 and 110.0 ps at SS, TT and FF, from the
partition's views). The top's tree scales more between FF and SS than a feed
with the partition's tree, so the feeds line the partitions up at FF and
leave them up to 30 ps early at SS (specification section 7).

The partition's views assume a transition at its ``clk`` pin of 18 ps at SS,
14 ps at TT and 11 ps at FF. The top's own timing models are written with the
partition views inside, so they rest on these figures too, and section 5.2
gives the transitions measured on the final top.

5.2 Measured figures
--------------------

.. note::

   The figures of this table follow the top's clock tree and change with
   every rebuild of it. They are those of run r14, and the table is written
   again by ``make handoff-doc`` from the new final database.

The table below gives the clock arrival at the registers and clock pins of
the final top, midway between early and late arrival, measured from the
clock port with the final extraction in OpenSTA
(``flow/rcs_top/clock_figures.tcl``). The top's skew is the spread between
its earliest and latest register. A partition's registers lie behind its pin
by the partition's mean register arrival, and the last figure of each row is
how far they lie from the mean of the top's registers (positive: later). The
transition is the worst late one at the four partition clock pins, against
the 18, 14 and 11 ps that the views assume. The SRAM clock pin arrivals rest
on the typical-only SRAM views and are estimates.

.. include:: integration/clock_figures.rst

In run r14 the mean of all of a partition's registers lies within 2 ps of
the mean of the top's registers at SS for three partitions and 12.2 ps
behind it for ``u_quad3``. The boundary clock check measures what the
feeds aim at, the partition registers on the paths across its ports
against the top registers on the same paths: at FF they lie -0.1, -7.7,
-1.1 and +13.9 ps from the top's (within 15 ps), and at SS -14.7, -17.0,
-10.9 and +1.8 ps (within 30 ps early and 15 ps late). In run r13 the outer
partitions' boundary registers lay 23 to 38 ps behind the top's at both
corners.

6 Reset
=======

``rst_n`` is the only reset. It is asserted asynchronously and released
through a two-flop synchronizer in ``core_clk`` next to the west pin (the only
flops with an asynchronous reset, kept out of the scan chains). The
synchronized reset is registered twice more at the top. The first stage drives
every partition's ``rst_n`` port, which the partition registers once, and the
second the top's own registers, so the whole block enters and leaves reset in
the same cycle.

The minimum reset pulse is 16 ``core_clk`` cycles, with ``core_clk`` running.
It covers the deepest pipeline that reset must clear, the 16 cycles of the
BIST broadcast, compare and fail collection.

The table gives what reset clears. The reset values of the registers are
those of the Smolikas-RCS interface specification, section 9.

=================================================  =====================================
State                                              After reset
=================================================  =====================================
counters, windows, credits, pin counts             cleared to their reset values
done flags, sticky BIST fail bits                  cleared
configuration registers                            their reset values
SRAM contents                                      kept, never read before written
data registers without reset (wrapper address,     keep loading, outputs undefined while
read data, descriptor and request data)            their valid is low
=================================================  =====================================

While the block is in reset, no port accepts or offers a transfer, and its
outputs are as below.

================================================================  ==============
Output                                                            In reset
================================================================  ==============
``host_req_ready``, ``chan_done_ready``                           low
``host_cpl_valid``, ``chan_desc_valid``, ``lane_req_valid``       low
``mbist_done``, ``mbist_fail``                                    low
``host_cpl_data``, ``chan_desc_data``, ``lane_req_data``          undefined
``scan_out``                                                      not defined
================================================================  ==============

The first transfer may take place in the first cycle in which
``host_req_ready`` or ``chan_done_ready`` is high after the release. The
channel and lane controllers of the chip share ``rst_n`` and drop their work
in flight. A done event that still arrives for a read issued before the reset
names an idle die and is dropped and counted.

7 Modes
=======

The three modes are set by static pins, which change only while ``rst_n`` is
low. The table gives each mode.

=======  ===========  =========  ============  ==========================================
Mode     scan_mode    scan_en    mbist_mode    Clock at the registers
=======  ===========  =========  ============  ==========================================
func     0            0          0             ``core_clk``
bist     0            0          1             ``core_clk``, intake takes configuration
                                               packets only
shift    1            1          0             ``scan_clk``, synchronized reset held off
=======  ===========  =========  ============  ==========================================

A test program changes them in the order below. The clock multiplexer is
combinational, so the clock edge at a change of ``scan_mode`` can be short,
and the reset that follows a return from shift clears whatever that edge
loaded.

==========================  ====================================================================
Change                      Steps
==========================  ====================================================================
into func or bist           drive ``rst_n`` low, set ``scan_mode``, ``scan_en`` and
                            ``mbist_mode`` to the mode, run ``core_clk`` for at least 16 cycles
                            with ``rst_n`` low, then release ``rst_n``
bist march                  in bist mode, the packets of section 10.2
into shift                  drive ``rst_n`` low, set ``mbist_mode`` to 0 and ``scan_en`` and
                            ``scan_mode`` to 1, then shift at ``scan_clk`` (section 11)
out of shift                with ``rst_n`` still low, set ``scan_mode`` and ``scan_en`` to 0,
                            then as into func or bist
out of bist                 as into func, since leaving bist mode needs a reset
==========================  ====================================================================

In shift mode ``scan_mode`` holds the synchronized reset released, so the
chains shift while ``rst_n`` is low.

8 Power
=======

8.1 Supply pins and grid
------------------------

The supply nets are ``VDD`` and ``VSS``. The top's supply pins are its M9
straps, and the partition's its M6 straps, as listed below from the final
databases (run r13 top, run r05 partition).

===========  ======  =====  ======  ==========  =================================  ==============
Level        Net     Layer  Straps  Width (um)  Position (um)                      Direction
===========  ======  =====  ======  ==========  =================================  ==============
rcs_top      VSS     M9     37      1.600       x = 9.888 to 441.888, pitch 12     vertical
rcs_top      VDD     M9     36      1.600       x = 15.888 to 435.888, pitch 12    vertical
rcs_quad     VSS     M6     25      0.288       y = 1.593 to 131.193, pitch 5.4    horizontal
rcs_quad     VDD     M6     25      0.288       y = 1.977 to 131.577, pitch 5.4    horizontal
===========  ======  =====  ======  ==========  =================================  ==============

The M9 straps run from y = 0.531 to 212.499 um. The chip grid must connect to
every one of them along its length, because the top's drop figures below were
found with each M9 strap held at the supply (sign-off feeds a block over its
pins on their highest layer).

Inside the top, the power grid has M1 and M2 rails, M5 and M6 straps in the
top's own rows, M7 straps in the 8 um between the reserved bands (one
``VDD`` and one ``VSS`` strap of 0.544 um in each), an extra M7 strap of each
supply near the middle of each partition unless a regular one lies within
0.4 um of it, and an M8 and M9 mesh of 1.6 um straps on a 12 um pitch over
the whole die. The partitions' M6 straps join the M7 straps above
them.

8.2 Drop and macro power
------------------------

The drops of the two levels add, since the grids are in series, so the limit
of 2.5% per rail is shared out as below. Sign-off measures the drop at the
typical corner (0.7 V) at the power of the bench's sustained workload.

==========  ==========  ====================================  ======================
Level       Share       Measured VDD, VSS                     Run
==========  ==========  ====================================  ======================
rcs_quad    1.0%        0.744%, 0.730%                        r05 layout, r13 run
rcs_top     1.5%        1.209% (8.46 mV), 1.113% (7.79 mV)    r13
sum         2.5%        1.953%, 1.843%                        r13
==========  ==========  ====================================  ======================

Sign-off adds the macro power of the requirements to each macro instance,
as listed below.

==================  ======  ==========  ===========
Macro               Count   Each        Total
==================  ======  ==========  ===========
fakeram7_128x64     16      4 mW        64 mW
fakeram7_256x32     9       3 mW        27 mW
all                 25                  91 mW
==================  ======  ==========  ===========

On the sustained workload at TT, the partition takes 41.8 mW (run r13
sign-off of the partition) and the whole block 239.5 mW (run r13 sign-off of
the top, each partition counted at its own run's figure). Both rest on the
assumed macro power and are estimates.

9 M7 reservation
================

A third of the M7 tracks belong to the chip top, for front-end buses that
cross the block. The block reserves them as 38 bands of 4 um on a 12 um
pitch, at x = 12k to 12k + 4 um from the die's west edge for k = 0 to 37,
each over the whole die height. M7 runs vertically.

The block keeps every M7 shape of its own (signal wires and supply straps)
out of the bands, which are routing blockages in its database. Outside the
bands the block uses M7 for its supply straps and for a little routing
(281 um of signal wire in run r13). No top-level signal needs M7 over a
partition, since every signal between the strip and a partition enters the
partition's north edge.

On the kit's M7 track grid (x = 0.016 + 0.064 n um, wires of 0.032 um at
0.032 um spacing) each band holds 61 or 62 tracks that keep their spacing to
the band's edges, 2,337 in all of the 7,047 M7 tracks over the die. The
hand-off abstract of the top (``rcs_top.lef``) obstructs M7 everywhere except
inside the bands and east of x = 448 um. The abstract writer covers every layer that the block
uses with one obstruction, so ``make handoff`` cuts the bands out of the M7
obstruction with ``scripts/open_reserved_tracks.py``, after checking on the
final GDS that no M7 shape of the block lies inside a band. Without that step
the chip's router could not use the reserved tracks. M8 and M9 carry the
block's power mesh and are obstructed over the whole block.

10 Memory BIST
==============

10.1 Controller and paths
-------------------------

One controller, ``u_bist``, tests all 25 macros at once. It is fenced into
the west end of the north strip (section 2.1), next to the test pins. It
broadcasts each march operation with its expected data bit through two
register stages of its own, and each wrapper registers the operation again
beside its macro.

The path of an operation to a partition bank passes these registers.

=======  ===============================================  ========================================
Stage    Registers                                        Place
=======  ===============================================  ========================================
1        ``u_bist/op_*_q``                                BIST fence, west end of the strip
2        ``u_bist/bist_op_*``, ``bist_mode``,             BIST fence, driving the strip wires to
         ``bist_clear``                                   every partition's north-edge BIST pins
3        partition port registers ``bist_*_q``            partition's north-west corner, next to
                                                          its BIST pins (x = 1.9 to 11.2 um)
4        wrapper registers ``bist_*_q`` of each bank      beside the bank's pins, mostly in its
                                                          hold-buffer channel
.        BIST multiplexer to the macro pins               between the wrapper registers and the
                                                          macro, where the path has most of a
                                                          cycle to spare
=======  ===============================================  ========================================

The SRAMs of the top (the slot map and the eight reorder banks) take stage 2
directly into their wrappers' registers. Each wrapper compares its registered
read data with the expected word two cycles after the read reaches the macro,
and keeps a sticky fail bit. The partition's four fail bits leave on its ``bist_fail`` port, are
registered in ``u_bist`` and join the top's nine in ``mbist_fail`` and
BIST_FAIL. No BIST cell sits in a functional path, and the issue pipeline has
no BIST stage.

The wires of stage 2 are the longest of the march, from the fence to the
BIST pins of ``u_quad3`` at x = 344.0 to 353.3 um, and are timed at core
speed in the bist mode. In an OpenSTA session of run r13 (the final top with
the partition views and the final extraction, bist mode, SS) they met setup
at the partitions' BIST pins with the slacks below.

==========  ================  =================================
Partition   Setup slack       Worst pin
==========  ================  =================================
u_quad0     +668.6 ps         ``bist_mode``
u_quad1     +530.9 ps         ``bist_mode``
u_quad2     +405.5 ps         ``bist_mode``
u_quad3     +266.3 ps         ``bist_mode``, through 7 buffers
==========  ================  =================================

The pictures below mark these cells on the final layouts. The top's was drawn
by ``flow/common/test_image.tcl`` from the final database of run r14, with
cells other than the marked ones hidden. The partitions are drawn as their
abstracts, and their contents are in the second picture.

.. figure:: rcs_top_test_layout.png
   :width: 100%

   Top of run r14 with the BIST controller and broadcast (green), the BIST
   logic of the nine SRAM wrappers (yellow), and the scan routes from the west
   pins to the first flops of the top's chains and to the partitions' north
   edges (cyan in, magenta out).

.. figure:: rcs_quad_test_layout.png
   :width: 60%

   Partition (layout of run r05, drawn in run r14) with the BIST port registers and
   their broadcast to the four banks (green), each wrapper's BIST logic beside
   its bank (yellow), and the scan ports with the first (cyan) and last
   (magenta) flops of the 20 chains along the north edge.

10.2 Running a march
--------------------

A march runs March C- twice, first on a solid and then on an alternating
background, 5,120 operations on the 256 words of the deepest macro. The
128-word banks ignore operations whose address bit 7 is set. A test program
runs it by configuration packets on ``host_req_`` as below, in bist mode.

======  ===========================================  ==================================================
Step    Packet                                       Result
======  ===========================================  ==================================================
1       write (type 4'h2), address 0x001 CONTROL,    clears the fail bits and starts the march
        data bit 0 = 1
2       read (type 4'h3), address 0x010 BIST_STATUS  response kind 2'b10: bit 0 done, bit 1 running,
                                                     bit 2 any macro failed, repeated until done
3       read (type 4'h3), address 0x011 BIST_FAIL    bits [24:0], one sticky fail bit per macro
======  ===========================================  ==================================================

``mbist_done`` rises when the last compare has been made and stays high until
reset, and ``mbist_fail`` shows the fail bits on the west pins, so a tester
can also watch the pins. The march ends at most 5,144 cycles after the CONTROL
write (5,120 operations, 16 cycles of drain and at most 8 to start), against
the limit of 6,000. The bench measured 5,139 cycles (bench run test=bist of
the run r13 sign-off).

The fail bits are numbered as the macros below.

==========  ================================================  =====================
Bits        Macro                                             Instance
==========  ================================================  =====================
0 to 15     pending bank of channel c, c = bit                ``u_quad(c/4)/g_bank[c mod 4].u_bank``
16          slot map                                          ``u_slot_map/u_slot_ram``
17 to 24    reorder bank b = bit - 17                         ``u_reorder/g_bank[b].u_bank``
==========  ================================================  =====================

11 Scan
=======

The scan flops are the kit's SDFH, swapped in by the project's own script and
stitched by place after global placement, at most 400 flops a chain. The
chains are stitched inside each level. The top has 22 chains of its own and
each partition 20, which reach the top's pins as listed below.

============  ======  ===============================  =======================  ======
Level         Chains  Flops a chain                    Top ports                Run
============  ======  ===============================  =======================  ======
rcs_top       22      358 (chains 2, 5, 8, 10, 13,     ``scan_in[0]`` to        r13
                      16, 19, 21), 359 (the other      ``[21]``
                      14), 7,890 in all
``u_quad0``   20      348 (chains 0, 2, 5, 8, 11,      ``[22]`` to ``[41]``     r05
                      14, 17), 349 (the other 13),
                      6,973 in all
``u_quad1``   20      as ``u_quad0``                   ``[42]`` to ``[61]``     r05
``u_quad2``   20      as ``u_quad0``                   ``[62]`` to ``[81]``     r05
``u_quad3``   20      as ``u_quad0``                   ``[82]`` to ``[101]``    r05
============  ======  ===============================  =======================  ======

Partition q's chain c runs from the top's ``scan_in[22 + 20q + c]`` to its
``scan_out[22 + 20q + c]``, through port buffers and the strip wires to the
partition's north edge. The partition's chains are stitched once in its own
netlist, and all four placements are the same layout, so the four instances
hold identical chains, flop for flop. The two synchronizer flops stay out of
every chain.

In a level, the flops are cut into one strip per chain across the scan port
edge (the west edge at the top, the north edge in the partition), and each
chain runs away from its ports in one half of its strip and back in the other,
so its first and last flops stand near its pins. The chain order, one flop a
line, is in the hand-off files ``LEVEL_scan_chains.txt``.

SDFH has only an inverted output, so every flop of a chain inverts. A chain
of odd length returns its data inverted at ``scan_out``, and the test program
must account for it per chain. Shift runs at ``scan_clk``, 10 ns, with
``scan_mode`` and ``scan_en`` high, so a chain of 359 flops loads in 3.59 us.
The scan shift simulation of the project shifted a stream through every chain
of both final netlists (run r13).

12 Views and their use
======================

12.1 Validity
-------------

The table below says what each view of the hand-off set is valid for.

======================  ===============================================================================
View                    Valid for
======================  ===============================================================================
GDS                     the block's layout for chip assembly, DRC and LVS. The kit's SRAM macros have
                        no layout, so their cells are empty and the chip's assembly must supply the
                        memories' layout.
LEF                     placement and routing of the chip around and over the block, with pins, supply
                        straps and obstructions on M1 to M9, the reserved M7 bands left open
Liberty                 chip timing of the block's ports in the func and bist modes at SS, TT and FF
                        on extracted wires, with 5% OCV in the setup and hold constraints. The models
                        are written with ``scan_en`` and ``scan_mode`` at 0, so they do not time the
                        shift mode. Every input carries the kit's maximum transition.
netlist and SPEF        flat timing, power and simulation with the kit's cells, in every mode. The
                        netlist names agree with the SPEF, and the partitions are instances of
                        ``rcs_quad``, whose netlist and SPEF are in its folder.
SDC                     the block's own constraints of each mode, with propagated clocks, written from
                        the final database in a slow-corner session
pin list                the pins of this datasheet as a table for the chip's floorplan
======================  ===============================================================================

The SPEF is the same at every corner, since the kit has one extraction rule
set.

12.2 Estimates
--------------

The kit gives one typical view for each SRAM macro (0.7 V, 25 C) and no
behavioural model. Timing through a macro takes the typical values with a
10% derate, so every setup and hold figure of a path that starts or ends at a
macro is an estimate, as are the SRAM clock pin arrivals of section 5.2.
Power and drop rest on the macro power assumed in section 8.2 and are
estimates too. The ports of both levels are registered (the partition's
``chan_desc_data`` by the wrapper's read-data register), so no arc of the
timing models passes through a macro, and the port timing does not rest on
the SRAM views.

13 Checks of the hand-off
=========================

13.1 Reserved M7 bands
----------------------

``scripts/open_reserved_tracks.py`` reads the bands from the top's final DEF,
checks on the final GDS that no M7 shape of the block lies inside them, and
writes the top's abstract with the bands cut out of its M7 obstruction. It
fails when a shape lies in a band, when no band is reserved, when a band does
not cross the whole block or when the abstract has no M7 obstruction. Its
``--selftest`` builds such inputs at run time and must see each fail.

13.2 Assembled GDS
------------------

``scripts/check_gds_assembly.py`` reads the top's GDS with KLayout and checks
that it holds the partition's layout and not an abstract. The table gives its
items.

==============  ======================================================================
Item            Passes when
==============  ======================================================================
read            both GDS files can be read
cell            the top's GDS has a cell ``rcs_quad``
placements      the top cell places it exactly four times
device          the partition's hierarchy has shapes on well, fin, gate and active
metal           it has shapes on M1 to M6
upper           it has none on M7 to M9
geometry        every cell of the partition's own GDS is in the top's GDS with the same
                shapes and the same placements, and the shape counts agree
==============  ======================================================================

Its ``--selftest`` builds tops from the partition's GDS at run time. An
assembled top must pass, and six bad ones must fail (an abstract-only
partition cell, on the device layers and on the geometry, a missing partition
cell, three placements, one M3 shape removed, one M7 shape added and an
unreadable file).
``make handoff`` runs the self-test and then the check on the hand-off GDS,
and stops if either fails.

On runs r13 and r14 the check passed. The partition is placed at x = 3.888, 116.640,
229.392 and 342.144 um, y = 6.210 um, and its hierarchy holds 12,092,460
distinct shapes in both files. In the top's stream, 184 of the partition's
cells (standard cells and vias) hold each of their shapes twice, since the
stream reads them both from the kit's GDS or the top's own vias and from the
partition's GDS. This changes no geometry, and the check compares shapes as
sets, but the file is larger than it need be
(22,674,687 shapes in the partition's hierarchy with every copy counted,
against 12,171,364 in the partition's own file).

14 Generated parts
==================

The pin tables, the clock table and the two pictures are generated, and are
written again by ``make handoff-doc HANDOFF_RUN=rNN`` from the final
databases of the build, as listed below.

=============================================  ======================================
File                                           Generator
=============================================  ======================================
``doc/integration/LEVEL_pin_summary.rst``      ``flow/common/pin_list.tcl``
``doc/integration/LEVEL_pins.rst``             ``flow/common/pin_list.tcl``
``doc/integration/clock_figures.rst``          ``flow/rcs_top/clock_figures.tcl``
``doc/LEVEL_test_layout.png``                  ``flow/common/test_image.tcl``
=============================================  ======================================

15 Pin list of rcs_top
======================

The table below lists every pin of ``rcs_top`` with its centre in um. Supply
pins are listed one row a strap, at the strap's centre.

.. include:: integration/rcs_top_pins.rst

16 Pin list of rcs_quad
=======================

The table below lists every pin of ``rcs_quad`` in the same form.

.. include:: integration/rcs_quad_pins.rst
