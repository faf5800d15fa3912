# Smolikas-RCS

Smolikas-RCS is the key-tag-aware read coalescing scheduler of a 16-channel
Key Per I/O SSD controller, built in ASAP7 for a 900 MHz core clock. It maps
each read's host key tag to one of 64 key slots, holds pending reads per
channel and die, and issues first the reads that let a cipher lane keep the
key schedule it has loaded. Completions return to the host in submission
order per queue. The top level `rcs_top` holds the host links, slot map,
reorder buffer and memory BIST controller; the partition `rcs_quad` serves
four channels and two cipher lanes and is placed four times.

![Routed top level, run r12](runs/rcs_top_routed.png)

## Status

Both levels are routed to GDS at 1,111 ps with all 25 macros, and both end
`SIGNOFF PASS` in a build from a clean checkout (run r12,
runs/r12_clean_checkout.rst): `make signoff` rebuilt the partition and the
top from an empty build folder, signed off each, and ran the own checks.
The partition `rcs_quad` passes with 27 checks and the figures of run r05.
The top `rcs_top` passes with 29 checks (the lock check has nothing to
compare outside the project's own folder): +4.9 ps setup at SS, +4.0 ps
hold at FF in every mode, no pin over the slew limit (worst 294.6 ps, the
partitions' input pins included), 41.3 ps of clock slew at TT, DRC 0, LVS,
equivalence, drop 1.21% VDD and 1.11% VSS, and size. Of the own checks,
flat timing fails: 3.2 ps of hold on 16 endpoints in the shift mode at FF,
where sign-off, timing the partitions by their views, reads +4.0 ps; the
other own checks pass.

Run r12 is the first in which the partition's timing views carry a slew
limit on their input pins (the kit's 320 ps, commit 2a7dfe4). Before it,
no limit applied to those pins, and the r11 layout, signed off without it,
has 214 partition input pins over 320 ps at SS (worst 894 ps) when read
with the new views; the top's placement repair now buffers those nets.
The build needed one flow fix on the way (commit 167d3bd, a legalizer
crash with padding on cells in a fence's group); the run record says which
stage ran on which commit. Known weaknesses are listed in the run records:
the early clock stage leads two partitions by less than their insertion
delay, the ECO's DRT-1231 handling moves a cell rather than removing the
router's cause, and four mutants survive the benches. The only open item in
`signoff/pending` is the locked planned cell counts, which are twice the
specification's estimates.

## RTL freeze

The RTL was frozen at commit 1bcc515. One change followed, at commit
28ea01d, for the reason written in its commit: the size check of run r06
(48,120 logic cells against 48,000). It stores registers that drive ports,
macros or registers inverted, since the kit's flops have only an inverted
output, and brings the top to 47,031 logic cells. The top of run r08 and
the figures below come from it; the partition's RTL is unchanged since
1bcc515.

## Targets and measured results

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 1,111 ps | partition +48.3 ps setup, +6.1 ps hold (sign-off); top +4.9 ps setup, +4.0 ps hold at FF in every mode (sign-off, partitions by their views); flat +4.9 ps setup, hold -3.2 ps in shift at FF (miss), +0.1 ps in func and bist | runs r05, r12 |
| Reads returned per 1,000 cycles | at least 950 | 998 | bench run test=workload |
| Issue latency, no write pending | at most 7 cycles | 4 to 7 over 64 trials | bench run test=phases, `scripts/check_results.py` |
| March on all 25 macros | within 6,000 cycles | 5,139 | bench run test=bist |
| Outline | near 2:1, channels at most 12 um | 451.0 x 213.0 um (2.12:1), 7.99 um | runs r08, r09 |
| Partition utilization | 53% | 55.2% routed | run r05 |
| Scan chain length | at most 400 flops | 349 (partition), 359 (top) | runs r05, r08 |
| SLVT share | at most 35% of cells | 21.7% (partition), 20.8% (whole die) | runs r05, r08 |
| Partition IR drop | at most 1.0% | 0.744% | run r05 |
| Top IR drop | at most 1.5% | 1.21% (VDD), 1.11% (VSS) | run r12 |
| Partition cells | about 24,000 | 40,418 synthesized, 42,934 placed | run r05 |
| Top cells | about 16,000 | 51,155 synthesized, 47,031 without buffers and ties | run r08 |
| Mutants caught | 26 of 30, 14 of 20 | top 28 of 30 and 18 of 20; partition 27 of 30 and 18 of 20 | `make check-rtl` |

## Tools

The project needs, on the PATH: `signoff` (the sign-off command, which
judges every check), Yosys with read_slang, OpenROAD, OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, OpenSTA (`sta`), Verilator, Icarus
Verilog, KLayout and Python 3.
`make model` also needs rumur (Debian package `rumur`) and a C compiler.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: runs `make ci` |
| `make ci` | lock, design, bench, coverage and mutants on both levels; the partition flow through global placement; `signoff run --early` on the placed partition and the synthesized top; the floorplan and scan target check (about 20 minutes) |
| `make model` | the Murphi models and the reference model's self-test |
| `make quad-final quad-views` | the partition from RTL to GDS and its abstract, timing views and parasitics for the top (about 35 minutes on 8 threads) |
| `make top-final` | the top from RTL to GDS, with the early clock stage and the two routed ECO passes (about 3 hours on 8 threads, up to 22 GB) |
| `make -k signoff` | both levels to GDS, `signoff run` on the partition and then the top, then `make own-checks` |
| `make own-checks` | the floorplan check on both final databases, `scripts/check_results.py`, the gate-level simulations and flat timing |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of both levels in build/handoff, with checksums |
| `make quad-timing`, `make top-timing` | per-mode timing reports at SS and FF |

## Documents

| File | Content |
|---|---|
| doc/spec.rst | the design specification, with floorplan, clocking and budgets |
| doc/interface.rst | ports, packets, registers and transfer rules |
| doc/design_review.rst | review findings and their fixes |
| doc/formal.rst | the protocol models, what they check and what they leave out |
| runs/README.rst | the table of runs and a record of each |

## Own checks

`signoff` is the project's sign-off and judges every check it makes. The
targets that it does not measure are held by the project's own scripts,
each of which is seen to fail on bad inputs by its `--selftest`:

| Script | Checks | Last result |
|---|---|---|
| `scripts/check_floorplan.py` | utilization, outline, keep-outs, macro orientation, pin edges and channel order, routing layers, chain count and length, SLVT share, die ratio, channels and the M7 reservation | PASS on both final databases (run r12) |
| `scripts/check_results.py` | issue latency (4 to 7 cycles), march length (5,120 to 5,144 cycles, at most 6,000) and the drop of both levels added per rail | PASS (run r12): latency 4 to 7 cycles, march 5,139 cycles, drop per rail VDD 0.744 + 1.211%, VSS 0.730 + 1.112% |
| `scripts/scan_shift_sim.py` | a stream shifted through every chain of the final netlists in Icarus with the kit's cell models (20 partition chains, 102 top chains) | PASS on both levels (run r12, clean-checkout build) |
| `scripts/four_state_sim.py` | no control output unknown after reset, in Icarus | PASS on both levels (run r12, clean-checkout build) |
| `scripts/flat_timing.py` | both final netlists linked flat in OpenSTA with each partition copy's SPEF, every mode at SS and FF | **FAIL** (run r12): hold -3.2 ps on 16 endpoints in the shift mode at FF (port `chan_done_data[188]` to `u_quad0/u_done/event_q[188]`), +0.1 ps in func and bist at FF, +4.9 ps setup at SS; listed as a miss in runs/r12_clean_checkout.rst. Run r11 passed (+19.1 ps setup, +1.0 ps hold) |
