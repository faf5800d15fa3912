.. ============================================================================
.. r11_top_signed_off.rst  Two-pass ECO on the routed top, SIGNOFF PASS
.. ============================================================================

=====================================================
r11 Two-pass ECO on the routed top: SIGNOFF PASS
=====================================================

1 Run
=====

The routed top database of r09 (``5_4_route.odb``, rebuilt by the same
flow at a fixed thread count) went through the ECO stage as two passes
(commit b81216c and the filler fix of the commit that adds this record):

* ``eco_slew.tcl`` (``5_5_eco_slew.odb``): slew repair on the extracted
  wires of the routed database and moves of slow or far clock sinks, then
  legalization and a route of the changed nets;
* ``eco_hold.tcl`` (``5_6_eco_hold.odb``): a new extraction of that result,
  one more slew round, hold repair in both scan enable states, legalization
  and route.

``final.tcl`` and the GDS stream followed, then a full ``signoff run`` of
the top (8 cores, 38 minutes) and the own checks. The partition is the
signed-off database of r05 and r09, unchanged.

2 Changes against the attempts of r10
=====================================

* A weak driver is no longer split at the far loads' centroid. A buffer or
  inverter becomes the next stronger one (in any of three rounds, since its
  wires and SPEF stay valid); any other driver, a gate, a register or a
  partition output, gets a BUFx16f beside its pin for the loads more than
  10 um away; only a BUFx24 still hands its farther half to a BUFx12f at
  their centroid. The INVx4 gates in ``u_config``, which left 493 ps in r10,
  became INVx8.
* Hold is repaired in the second pass, on an extraction that holds the
  moved clock sinks' new connections and the first pass's new buffers with
  their wires. The 1.5 ps hold miss of r10 was a register moved to another
  leaf and timed there without wires.
* The detailed router runs in a session of its own (``eco_route.tcl``),
  started by the pass. When it stops with DRT-1231, the pass reads the pin
  from the router's log, moves that cell by a few sites into free space in
  its row, routes its nets globally and starts a new router session. A
  second ``detailed_route`` in the stopped session was tried first: it began
  from the stopped run's wires and read 18,683 violations after its first
  iteration (2,642 in a new session), so that run was stopped.

3 Slew pass
===========

.. code-block:: text

    eco: slew round 1, 65 drivers over 288 ps
    eco: slew round 2, 5 drivers over 288 ps
    eco: slew round 3, 5 drivers over 288 ps
    eco: 56 drivers made stronger, 13 buffers for far loads
    eco: 65 cells new, resized or moved, 150 nets routed again
    eco: router session 1 stopped at u_intake/credit_q\[38\]$_SDFFE_PN0P_/SE;
         u_intake/credit_q\[38\]$_SDFFE_PN0P_ moved by -0.27 um
    eco: routed in router session 2, build/rcs_top/5_5_eco_slew.odb written

24 registers moved to another leaf (far from their leaf, or over 50 ps of
clock slew on the extracted wires). The same pin had stopped the router in
the second attempt of r10 and in the first router session here, in the
third iteration both times; the cell stands 5 um from the nearest changed
cell and its net was not changed. The router's source raises DRT-1231 when
none of a pin's access points lies inside the box of the worker that holds
the pin; that this is the cause here was not traced. The second router
session ended with 0 violations after six iterations (2,682, 152, 83, 3, 3,
0).

4 Hold pass
===========

On the new extraction the worst hold slack in the ECO session read
-10.07 ps and setup +18.86 ps. The pass made three drivers stronger, gave
one more far-load buffer, and repair_timing inserted 37 hold buffers for 35
endpoints (hold +4.00 ps in the session, setup unchanged). The router
session ended with 0 violations (195, 11, 7, 0). Its fill step then stopped
on a name clash: the slew pass's gap fillers were named ``ECO_FILLER_n``
and are fill for the hold pass, which named its own the same way. Gap
fillers now carry the pass's name (``ECO_hold_FILLER_n``) and a failed
filler fails the stage; the router session of the hold pass was started
again by hand, with the fixed ``eco_route.tcl``, on the pass's legalized
database and state file, as eco.tcl starts it. A ``make`` from a clean
checkout runs both passes with the fixed script; that run was not made in
this session.

5 Sign-off
==========

.. code-block:: text

    PASS  electrical   19 of 19 items passed
    PASS  slack        63 of 63 items passed
    PASS  clocks       15 of 15 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS rcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=====================  =====================  ==========================
Figure                 r09                    r11
=====================  =====================  ==========================
setup (SS)             +18.8 ps               +19.1 ps
hold (FF)              +2.8 ps                +4.2 ps
slew, worst at SS      361 ps (28 pins over)  286.4 ps (place8430/Y)
slew, worst at FF      (40 pins over)         285.6 ps (a scan enable pin)
clock slew at TT       71.6 ps                28.9 ps
cells placed           56,531                 56,533
cell area              7,802 um2              7,812 um2
wire                   464,780 um             464,918 um
IR drop VDD / VSS      1.21 / 1.11 %          1.21 / 1.11 %
DRC (judged rules)     0                      0
=====================  =====================  ==========================

A second full run on the same layout, with ``--record``, ended SIGNOFF
PASS with the same figures and wrote them to runs/signoff.csv.

The mutants check passed with four survivors listed by the run (three in
the partition's RTL, one in the top's). The DRC deck ran on
203 of the die's 1,012 windows, as the check samples them.

6 Own checks on this layout
===========================

* ``scripts/check_floorplan.py``: PASS on the top's final database (chain
  length 359 at most, 7,890 of 7,890 flops on chains, SLVT 20.8% of the
  cells of the whole die).
* ``scripts/check_results.py`` on this run's report: PASS (latency 4 to 7
  cycles, march 5,139 cycles, drop per rail VDD 0.744 + 1.211%, VSS 0.730 +
  1.111%).
* Flat timing, both levels' final netlists with each partition copy's SPEF:
  PASS in every mode at SS and FF, +19.1 ps setup at SS, +2.5 ps hold at FF
  in func and bist and +1.0 ps in shift.
* Scan shift through every chain of the final netlists (102 top chains with
  the partition netlist in all four instances) and the four-state reset
  run: both PASS.

7 Hand-off views
================

``make handoff`` ran on this layout, with the stages before the final
databases and the partition's views taken as built (make's ``-o``): it
wrote the top's LEF and Liberty at SS, FF and TT from the final database
and its SPEF, and copied GDS, LEF, Liberty, netlist, SPEF and SDC of both
levels to build/handoff with their checksums.

8 Weaknesses found and left open
================================

* Partition inputs at the far end of long top nets see high slew. In an
  OpenROAD session on this run's ECO extraction, ``net8422`` (a BUFx4 at
  x = 100 um driving ``disp_entry[15]`` of all four partitions over 9.4 kOhm
  of wire) gives 897 ps at ``u_quad3/disp_entry[15]`` at SS, and 210
  partition input pins read over 320 ps once a design-wide limit of 320 ps
  was set in that session. The same net and figure stand in the database of
  r09. Sign-off's electrical check lists none of these pins (its worst is
  286 ps on a standard cell); why it leaves partition pins out was not
  traced. The partition's timing views are thus read beyond the input slew
  they were characterized for, which was not checked either. The fix
  belongs in the top's placement repair (repeaters on the partition buses),
  before the route. Traced after this run (record r12): the partition's
  timing views carried no slew limit on their input pins, and the top's
  SDC sets none design-wide, so neither the placement repair nor the
  electrical check had a limit to judge these pins by. With the limit in
  the views (commit 2a7dfe4), sign-off's electrical check fails on this
  layout with 214 pins over at SS, so this run's SIGNOFF PASS holds only
  for the views it was run with.
* The early clock stage still leads partitions 0 and 3 by less than their
  insertion delay (r09), paid in hold buffers.
* The ECO's DRT-1231 handling moves an unchanged cell; it does not remove
  the router's cause.
