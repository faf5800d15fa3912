# Smolikas-RCS

Smolikas-RCS is the key-tag-aware read coalescing scheduler of a 16-channel
Key Per I/O SSD controller, built in ASAP7 for a 900 MHz core clock. It maps
each read's host key tag to one of 64 key slots, holds pending reads per
channel and die, and issues first the reads that let a cipher lane keep the
key schedule it has loaded. Completions return to the host in submission
order per queue. The top level `rcs_top` holds the host links, slot map,
reorder buffer and memory BIST controller; the partition `rcs_quad` serves
four channels and two cipher lanes and is placed four times.

![Routed top level, run r13](runs/rcs_top_routed.png)

## Status

Both levels are routed to GDS at 1,111 ps with all 25 macros, and both end
`SIGNOFF PASS` (run r13, runs/r13_views_derated.rst). The partition
`rcs_quad` passes with 28 checks and the layout and figures of run r05.
The top `rcs_top` passes with 30 checks: +13.5 ps setup at SS, +4.3 ps
hold at FF in every mode, no pin over the slew limit (worst 286.2 ps, the
partitions' input pins included), 34.2 ps of clock slew at TT, DRC 0, LVS,
equivalence, drop 1.21% VDD and 1.11% VSS, and size. Every own check
passes, flat timing included (+13.5 ps setup, +4.3 ps hold).

Run r13 is the first whose partition views carry the 5% on-chip
variation in their setup and hold constraints (commit 0bd804a). The
model writer sets the SDC's derates aside, so the views until r12 held
nominal constraints, and their clock pin had a sharp edge. At FF they
asked 9 to 13 ps too little hold, and r12's flat timing failed hold by
3.2 ps where its sign-off read +6.2 ps at the same pin. The top of r13 was
rebuilt from the floorplan on the new views in the main build folder; the
last build from a clean checkout is r12's. The bench gained checks that
catch seven of the nine mutants that had survived (commit f0bfb19); three
survive, argued in the run record. Other known weaknesses are listed there:
the early clock stage leads two partitions by less than their insertion
delay, and the ECO's DRT-1231 handling moves a cell rather than removing
the router's cause. The only open item in `signoff/pending` is the locked
planned cell counts, which are twice the specification's estimates.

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
| Core clock, SS 0.63 V 100 C, 5% OCV | 1,111 ps | partition +48.3 ps setup, +6.1 ps hold (sign-off); top +13.5 ps setup, +4.3 ps hold at FF in every mode (sign-off, partitions by their views); flat +13.5 ps setup, +4.3 ps hold | runs r05, r13 |
| Reads returned per 1,000 cycles | at least 950 | 998 | bench run test=workload |
| Issue latency, no write pending | at most 7 cycles | 4 to 7 over 64 trials | bench run test=phases, `scripts/check_results.py` |
| March on all 25 macros | within 6,000 cycles | 5,139 | bench run test=bist |
| Outline | near 2:1, channels at most 12 um | 451.0 x 213.0 um (2.12:1), 7.99 um | runs r08, r09 |
| Partition utilization | 53% | 55.2% routed | run r05 |
| Scan chain length | at most 400 flops | 349 (partition), 359 (top) | runs r05, r08 |
| SLVT share | at most 35% of cells | 21.7% (partition), 20.8% (whole die) | runs r05, r08 |
| Partition IR drop | at most 1.0% | 0.744% | run r05 |
| Top IR drop | at most 1.5% | 1.21% (VDD), 1.11% (VSS) | run r13 |
| Partition cells | about 24,000 | 40,418 synthesized, 42,934 placed | run r05 |
| Top cells | about 16,000 | 51,155 synthesized, 47,031 without buffers and ties | run r08 |
| Mutants caught | 26 of 30, 14 of 20 | top 29 of 30 and 20 of 20; partition 28 of 30 and 20 of 20 | run r13 sign-off |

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
| `scripts/check_floorplan.py` | utilization, outline, keep-outs, macro orientation, pin edges and channel order, routing layers, chain count and length, SLVT share, die ratio, channels and the M7 reservation | PASS on both final databases (run r13) |
| `scripts/check_results.py` | issue latency (4 to 7 cycles), march length (5,120 to 5,144 cycles, at most 6,000) and the drop of both levels added per rail | PASS (run r13): latency 4 to 7 cycles, march 5,139 cycles, drop per rail VDD 0.744 + 1.209%, VSS 0.730 + 1.113% |
| `scripts/scan_shift_sim.py` | a stream shifted through every chain of the final netlists in Icarus with the kit's cell models (20 partition chains, 102 top chains) | PASS on both levels (run r13) |
| `scripts/four_state_sim.py` | no control output unknown after reset, in Icarus | PASS on both levels (run r13) |
| `scripts/flat_timing.py` | both final netlists linked flat in OpenSTA with each partition copy's SPEF, every mode at SS and FF | PASS (run r13): +13.5 ps setup at SS, +4.3 ps hold at FF in every mode. Run r12 failed hold by 3.2 ps in the shift mode at FF, on views without derated check arcs |
