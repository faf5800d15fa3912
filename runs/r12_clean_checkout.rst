.. ============================================================================
.. r12_clean_checkout.rst  Input slew limit in the partition's views, make
..                         signoff from a clean checkout
.. ============================================================================

==================================================================
r12 Input slew limit in the partition's views; clean-checkout build
==================================================================

1 Cause
=======

Record r11 listed partition inputs at the far end of long top nets with up
to 897 ps of slew at SS, which sign-off's electrical check did not list.
The cause: the partition's timing model, as ``write_timing_model`` writes
it, has no ``max_transition`` on its pins and no library default, and the
top's SDC sets no design-wide limit, so no limit applied to a partition's
input pins. Neither the top's placement repair nor the electrical check
(which judges Liberty's and the SDC's limits) had anything to judge them
by. The model's setup and hold constraints at these pins are scalars, so
the slew did not reach the timing either.

2 Change
========

* Commit 2a7dfe4: ``flow/common/views.tcl`` writes the kit's
  ``default_max_transition`` of the view's corner (320 ps at SS, TT and FF,
  read from the kit's buffer library) as ``max_transition`` on each of the
  354 input pins and buses of the model. The views are otherwise
  byte-identical to those of r09.
* Same commit: the ECO's slew lookup finds a partition's bus pin by its
  plain name; before, it tried only the escaped name, which misses such a
  pin, and skipped it silently. A name that it cannot find now stops the
  stage.
* Commit 167d3bd: no placement padding on ECO cells in a fence's group
  (section 4).

3 The r11 layout with the new views
===================================

``signoff run signoff/rcs_top.toml --only electrical`` on the r11 layout,
read with the new views:

.. code-block:: text

    FAIL  electrical   10 of 19 items passed, 272 s
        fail slew/func/SS: 214 pins over; worst u_quad3/disp_entry[15] 0.8941 ns (at most 0.32), u_quad3/disp_entry[12] 0.8493 ns (at most 0.32)
        fail slew/func/TT: 179 pins over; worst u_quad3/disp_entry[15] 0.8518 ns (at most 0.32), ...
        fail slew/func/FF: 170 pins over; worst u_quad3/disp_entry[15] 0.8304 ns (at most 0.32), ...

The same counts stand in the bist and shift modes. r11's SIGNOFF PASS thus
holds only for the views it was run with.

4 Build from a clean checkout
=============================

A clone of commit 2a7dfe4 with an empty build folder ran ``make -j2
signoff SIGNOFF_JOBS=4`` (``-j2`` lets the partition's sign-off run beside
the top's flow; thread counts as committed: 4 for the placement stages, 8
for clock tree, routing and ECO).

* The partition was rebuilt with views identical, byte for byte, to the
  main build's, and its sign-off ended SIGNOFF PASS with 27 checks, the
  figures of r05.
* The top's placement repair now sees the limit: it found 29 slew
  violations with estimated wires and inserted 166 buffers on those nets
  (6,082 repair buffers against 5,785 in r11). An OpenROAD session on the
  placed database at SS counts 2 pins over 320 ps (the two clock mux
  inputs of scan_clk, estimated wires) against 282 for r11's placed
  database read with the new views. Setup at placement +3.1 ps (r11
  +9.4 ps), at global route +1.7 ps setup and +9.9 ps hold, no overflow
  (r11 +1.4 and +10.0).
* The detailed route ended with 0 violations. The ECO's slew pass found 23
  drivers over its 288 ps target (65 in r11) and made 12 stronger and
  added 11 buffers.
* The hold pass stopped with a segmentation fault in the legalizer's group
  placement (``placeGroups2``, ``checkPadding``, ``dbInst::getMaster``):
  138 of its 167 new cells had joined the fences' groups and all were
  padded by one site. The group placement checks padding against the
  filler nodes it lays outside the region, which have no master. Commit
  167d3bd leaves cells in a group unpadded. None of the 23 cells that the
  slew pass padded is in a group (read from its database), so that pass
  gives the same result under the new rule and make was restarted with
  ``-o build/rcs_top/5_5_eco_slew.odb``; the hold pass and everything after
  it ran on the new commit. The partition's sign-off ran again in that
  make (its target is phony) with the same verdict.

5 Sign-off
==========

Partition, in the same make:

.. code-block:: text

    SIGNOFF PASS rcs_quad: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

Top (``-j 4``, 67 minutes):

.. code-block:: text

    PASS  electrical   19 of 19 items passed
        slew/func/SS: 0 pins over; worst place8688/A 0.2946 ns (at most 0.32)
    PASS  slack        63 of 63 items passed
        setup/func/SS: 0.004873 ns, u_intake/u_host_skid/out_data[51] to u_intake/credit_q[587]
    PASS  clocks       15 of 15 items passed
        slew/func/TT: 41.258 ps (at most 60); 0 of 7892 pins over
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS rcs_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check has nothing to compare in a clone outside the project's own
folder, hence 29 checks against r11's 30.

=====================  ==========================  ==========================
Figure                 r11                         r12
=====================  ==========================  ==========================
setup (SS)             +19.1 ps                    +4.9 ps
hold (FF)              +4.2 ps                     +4.0 ps
slew, worst at SS      286.4 ps (partition pins    294.6 ps (partition pins
                       not judged)                 judged, 0 over)
clock slew at TT       28.9 ps                     41.3 ps
cells placed           56,533                      57,085
cell area              7,812 um2                   7,858 um2
wire                   464,918 um                  467,682 um
power (TT, workload)   239.4 mW                    239.6 mW
IR drop VDD / VSS      1.21 / 1.11 %               1.21 / 1.11 %
DRC (judged rules)     0                           0
=====================  ==========================  ==========================

The setup margin fell by 14 ps: the buffers that the placement repair now
puts on the partition buses move the placement, and the worst path is a
different one, inside u_intake. The clock slew rose to 41.3 ps, within the
60 ps limit. The mutants check passed with the same four survivors as in
r11 (listed in section 8).

A second sign-off run on the same layout with ``--record --only
slack,power,routing,placement,structure,size,constrained`` (``-j 6``,
SIGNOFF PARTIAL, all seven groups passed) wrote the moved figures to
runs/signoff.csv.

6 Own checks on this layout
===========================

``make signoff`` ends with ``make -k own-checks``. That sub-make does not
take the outer make's ``-o``, so it ran the ECO's slew pass again on commit
167d3bd, then the hold pass and the final stage. The final netlist, DEF and
GDS came out byte-identical to those that sign-off had judged (sha256
compared), so the signed-off layout is the one that commit 167d3bd builds
from a clean checkout. The make then exited with status 2, on flat timing:

* ``scripts/check_results.py``: PASS (latency 4 to 7 cycles, march 5,139
  cycles, drop per rail VDD 0.744 + 1.211%, VSS 0.730 + 1.112%).
* ``scripts/check_floorplan.py``: PASS on both final databases (die
  451.01 x 213.03 um, 2.12:1; channels 7.99 um; M7 reserve 33.7%; chains
  at most 359 flops, 7,890 of 7,890 top flops on chains; SLVT 20.7% of the
  whole die, 21.7% of the partition).
* Scan shift through every chain (20 partition chains; 102 top chains with
  the partition netlist in all four instances) and the four-state reset
  run, on both levels: PASS, each with its self-test failing as it should.
* Flat timing (``scripts/flat_timing.py``, both final netlists with each
  partition copy's SPEF): **FAIL**.

.. code-block:: text

    mode   corner  setup WNS    setup TNS  failing   hold WNS     hold TNS  failing
    func   SS            4.9          0.0        0       13.2          0.0        0
    bist   SS            4.9          0.0        0       13.2          0.0        0
    shift  SS          582.3          0.0        0        5.8          0.0        0
    func   FF          214.0          0.0        0        0.1          0.0        0
    bist   FF          214.0          0.0        0        0.1          0.0        0
    shift  FF          590.0          0.0        0       -3.2        -12.5       16

The worst path runs from the input port ``chan_done_data[188]`` (minimum
input delay 0) through hold buffers inside ``u_quad0`` to
``u_quad0/u_done/event_q[188]`` in the shift mode at FF: arrival 413.0 ps,
required 416.2 ps. Sign-off, which times the partitions by their views,
reads +4.0 ps of hold in the same mode and corner, so the partition's fast
view is about 7 ps optimistic on these port-to-register hold paths, and
func and bist at FF keep only +0.1 ps flat. The cause was not traced in
this run; the views take one clock and the SDC's "all" mode, while this
path is clocked through the scan clock's side of the clock mux.

7 Misses and weaknesses
=======================

* Flat timing fails hold in the shift mode at FF by 3.2 ps on 16
  endpoints (section 6); func and bist at FF keep +0.1 ps. Not repaired.
* Setup margin fell from +19.1 to +4.9 ps at SS.
* The early clock stage still leads partitions 0 and 3 by less than their
  insertion delay (r09), paid in hold buffers.
* The ECO's DRT-1231 handling moves an unchanged cell; it does not remove
  the router's cause. Cells in a fence's group are now unpadded, which
  leaves their pin access to that handling.
* Four mutants survive the benches, as in r11: ``rcs_bank_wrapper.sv:66``
  (bist_mode stuck at 1), ``rcs_quad_round_robin.sv:34`` (stuck at 0),
  ``rcs_quad_die.sv:154`` (refill_launch stuck at 0) and
  ``rcs_top_cpl_link.sv:37`` (host_cpl_valid stuck at 1). No better test
  was written in this run.
* The GDS of the top was not streamed again in the own-checks sub-make
  (its DEF was byte-identical, so make had no reason to).
