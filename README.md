# Smolikas-RCS

Smolikas-RCS is the key-tag-aware read coalescing scheduler of a 16-channel
Key Per I/O SSD controller, built in ASAP7 for a 900 MHz core clock. It maps
each read's host key tag to one of 64 key slots, holds pending reads per
channel and die, and issues first the reads that let a cipher lane keep the
key schedule it has loaded. Completions return to the host in submission
order per queue. The top level `rcs_top` holds the host links, slot map,
reorder buffer and memory BIST controller; the partition `rcs_quad` serves
four channels and two cipher lanes and is placed four times.

![Placed top level, run r04](runs/rcs_top_placed.png)

## Status

The design is **not signed off**. Both levels are synthesized at full size
with all 25 macros and placed at 1,111 ps. The partition is routed to GDS,
and its first `signoff run` (run r03) passed slack, routing, DRC and LVS
but failed on a stale netlist and a configuration gap since fixed. The top
is placed, not routed. Every known miss is listed in `signoff/pending`.
The figures below come from commit 3fe863c and the runs named.

## Targets and measured results

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 1,111 ps | partition +84.7 ps setup, +5.8 ps hold (extracted); top +33.4 ps setup at placement, -0.21 ps in a second placement with the routed partition's views | runs r03, r04 |
| Reads returned per 1,000 cycles | at least 950 | 998 | bench run test=workload |
| Issue latency, no write pending | at most 7 cycles | 4 to 7 | bench run test=phases |
| March on all 25 macros | within 6,000 cycles | 5,139 | bench run test=bist |
| Outline | near 2:1, channels at most 12 um | 449.3 x 214.1 um (2.10:1), 8.1 um | run r04 |
| Partition utilization | 53% | 52.9% placed, 54.7% routed | runs r02, r03 |
| Scan chain length | at most 400 flops | 349 (partition) | run r02 |
| SLVT share | at most 35% of cells | 23.7% (partition) | run r02 |
| Partition IR drop | at most 1.0% | 0.744% (stale netlist) | run r03 |
| Partition cells | about 24,000 | 40,350 at W = 4 | run r02 |
| Top cells | about 16,000 | 52,388 | run r04 |
| Mutants caught | 26 of 30, 14 of 20 | top 28 of 30 and 17 of 20; partition at both bars | `make check-rtl` |

## Tools

The project needs, on the PATH: `signoff` (the sign-off command, which
judges every check), Yosys with read_slang, OpenROAD, OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, Verilator, KLayout and Python 3.
`make model` also needs rumur (Debian package `rumur`) and a C compiler.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: runs `make ci` |
| `make ci` | lock, design, bench, coverage and mutants on both levels; the partition flow through global placement; `signoff run --early` on the placed partition and the synthesized top; the floorplan and scan target check (about 20 minutes) |
| `make model` | the Murphi models and the reference model's self-test |
| `make quad-place`, `make top-place` | synthesis and own stages to the placed database of each level |
| `make quad-final`, `make quad-views` | the partition's clock tree, routing, GDS and abstract views |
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

`signoff` does not measure the floorplan and scan targets, so
`scripts/check_floorplan.py` holds the placed database to them
(utilization, outline, keep-outs, macro orientation, pin edges and channel
order, routing layers, chain count and length, SLVT share, and at the top
the die ratio, channels and the M7 reservation). Its `--selftest` shows each
check failing on a deliberately damaged copy. The flat timing script, the
scan shift simulation and the four-state reset simulation are not written
yet and are listed as open.
