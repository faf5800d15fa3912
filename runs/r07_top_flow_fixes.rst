.. ============================================================================
.. r07_top_flow_fixes.rst  Top level rebuilt with the flow fixes of r06
.. ============================================================================

===================================================
r07 Top level rebuilt with the flow fixes of r06
===================================================

1 Run
=====

The top was rebuilt by ``make top-final`` from its floorplan, with the flow
of commit 7ca66f0 on the netlist of r06 (RTL of commit 1bcc515) and the
partition views of r05. It answers the four misses of r06 other than size.
The run ended at GDS and a full ``signoff run``, which is ``SIGNOFF OPEN``
with size, drop, slack and electrical open. It decided the fixes of run
r08.

2 Changes and attempts
======================

* Scan enable. The placement repair now builds the scan enable tree with
  its case analysis lifted (127 buffers, at most 90 loads a net).
  A first attempt left ``scan_en`` free in the repair after the tree as
  well. Its own paths to the 7,894 scan enable pins then read -2,006 ps,
  and the repair at global routing buffered them into one place until the
  router stopped (GRT-0228, an edge usage of 65,535). Hold repair now runs
  twice instead, with ``scan_en`` at 0 and at 1, which times the scan input
  paths and leaves the enable's own paths untimed.
* Early clocks at both corners. The partition clock feeds of r06 were
  tuned at SS alone and came about 54 ps late at FF. With both corners
  loaded the tree builder stopped on its dummy loads (CTS-0118), so the
  tree stays a one-corner stage and a new stage (``early.tcl``) chooses
  every SRAM and partition feed by its arrival at SS and FF, in two rounds,
  aiming 6 ps ahead of the target. The stage takes about 30 minutes.
* Grid. M8 and M9 went from a 24 um to a 12 um pitch, and each partition
  got one more M7 strap of each supply next to its middle (see the
  specification, section 12).

.. code-block:: text

    cts: u_quad0 clock pin at 374.6 ps and 253.2 ps, targets 386.6 ps and 258.1 ps (SS, FF)
    cts: u_quad3 clock pin at 380.1 ps and 257.9 ps, targets 383.6 ps and 258.1 ps (SS, FF)
    cts_repair: hold buffers 1191, of which 44 drive an SRAM or partition input

3 Figures
=========

The table compares the sign-off runs of r06 and r07, each on extracted
parasitics, hold as the worst of every mode at FF.

===========================  =====================  =====================
Item                         r06                    r07
===========================  =====================  =====================
setup, SS                    +12.6 ps               +6.9 ps
hold, FF, func               -6.5 ps (180 ends)     -2.5 ps (3 ends)
hold, FF, shift              -8.6 ps                -2.7 ps (4 ends)
slew over 320 ps             7,999 pins             96 pins
static drop VDD              2.62%                  1.21%
static drop VSS              2.54%                  1.69%
flat hold, SS                -25.1 ps (248 ends)    -15.7 ps (151 ends)
flat hold, FF                -55.2 ps (897 ends)    -40.2 ps (885 ends)
router violations, DRC       0, 0                   0, 0
===========================  =====================  =====================

The hold misses left are SRAM write data inputs (``wd_in``) and one scan
input, each under 3 ps. The slew misses are 96 logic pins of the slot map
and configuration block whose wires read longer extracted than at global
route. Both are left to the routed ECO stage, which was rewritten: the
first ECO of r06 repaired hold on wire-load estimates (1,141 buffers) and
rerouted all 3,577 nets it touched. On this database the new stage found 65
slew and 19 hold misses and changed 47 cells. Its detailed route was stopped
by the kernel's out-of-memory handler while another top was routing, and
it was run again in r08.

The VSS drop of 1.69% sits at two BUFx12f clock buffers (28 and 26 uW)
that stand at the west end of a row segment beside reorder bank 6. The
rows there begin 1 um past the macro's halo, and the nearest M5 VSS strap
that reaches their rails is 4.3 um away, over M1 and M2 rails of 18 nm.

4 Flat timing
=============

Flat timing improved by 10 to 15 ps and still fails hold into the
partitions' channel inputs. The worst path at FF shows why the views
cannot see it: the input's reference register stands at 278.0 ps (early),
the partition's capturing leaf at 364.4 ps (late), 114 ps after the
partition pin where its mean register arrival from the view is 74.8 ps,
and no clock reconvergence credit applies between a port's reference pin
and the partition. The partition's own hold margin at its channel inputs
is the place to close it.

5 Not done
==========

The size check was not addressed in this run (the RTL of r06). The top's
make signoff rehearsal from a clean checkout of commit e4562d3, run at the
same time, rebuilt and signed off the partition with the figures of r05,
and its top detailed route was killed by the out-of-memory handler (each
top route needs about 19 GB).
