# Smolikas-RCS

Smolikas-RCS is the key-tag-aware read coalescing scheduler of a 16-channel
Key Per I/O SSD controller, built in ASAP7 for a 900 MHz core clock. It maps
each read's host key tag to one of 64 key slots, holds pending reads per
channel and die, and issues first the reads that let a cipher lane keep the
key schedule it has loaded. Completions return to the host in submission
order per queue. The top level `rcs_top` holds the host links, slot map,
reorder buffer and memory BIST controller; the partition `rcs_quad` serves
four channels and two cipher lanes and is placed four times.

<img src="runs/rcs_top_routed.png" alt="Routed top level, runs r14 to r16" width="480">

The routed top: the four partitions in a row along the south, the north
strip with the slot map and reorder SRAMs, and the BIST controller at its
west end. The picture was drawn from run r14's database; drawn again from
run r16's (`make top-image-routed`), it is the same file byte for byte.

## Targets and measured results

The figures below come from run r15 (runs/r15_release.rst): a clone of
commit 34fa0d9 with an empty build folder ran `make -j2 signoff
SIGNOFF_JOBS=4`, which rebuilt both levels from RTL and signed them off,
and then `signoff run --release` at both levels. The partition it built is
the layout of run r05 byte for byte (netlist, abstract and views), and the
top is that of run r14 (netlist and DEF), so the figures of r05 and r14
stand unchanged. Run r16 (runs/r16_release_1_1.rst) redid only the top's
GDS in the same build, at commit b7daa47, and signed off both levels again
with the same figures.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 1,111 ps | partition +48.3 ps setup, +6.1 ps hold; top +17.5 ps setup at SS, +4.4 ps hold at FF in every mode (partitions by their views); flat +17.5 ps setup, +4.4 ps hold | r15 |
| Reads returned per 1,000 cycles | at least 950 | 998 | r15, bench test=workload |
| Issue latency, no write pending | at most 7 cycles | 4 to 7 over 64 trials | r15, bench test=phases |
| March on all 25 macros | within 6,000 cycles | 5,139 | r15, bench test=bist |
| Outline | near 2:1, channels at most 12 um | 451.0 x 213.0 um (2.12:1), 7.99 um | r15 (the same since r06) |
| Outline goals | at most 14,300 and 96,500 um2 | 14,256 (partition), 96,078 (top) | r15 |
| Partition utilization | 53% | 55.2% routed | r15 |
| Scan chain length | at most 400 flops | 349 (partition), 359 (top) | r15 |
| SLVT share | at most 35% of cells | 21.7% (partition), 20.7% (whole die) | r15 |
| Partition IR drop | at most 1.0% | 0.744% | r15 |
| Top IR drop | at most 1.5% | 1.21% (VDD), 1.11% (VSS) | r15 |
| Cells, requirements' estimate | about 24,000 and 16,000, about 112,000 in all | 40,418 and 51,142 synthesized, 212,814 in all: not met | r15 |
| Cells, planned size | at most 1.5 x 40,000 and 1.5 x 47,000 | 37,547 and 47,031 without buffers and ties | r15 |
| Mutants caught | 26 of 30, 14 of 20 | partition 29 of 30 and 20 of 20; top 29 of 30 and 20 of 20 | r15 |

The design does not meet the requirements' cell estimate. The partition stays
above its estimate even at the smallest legal window depth (W = 4), the
top's excess lies in the slot map's pin counters and tag compares and in the
reorder buffer's 2,048 done flags with their head lookups, and every flop of
the kit has only an inverted output. The planned sizes that the size check
reads (40,000 cells for the partition, 47,000 for the top) follow
the first synthesis of each level. Specification section 15 gives the sizes
by unit.

## Status

Both levels are routed to GDS at 1,111 ps with all 25 macros and are signed
off. In run r15, built by `make signoff` from a clean checkout of commit
34fa0d9, the partition `rcs_quad` ends `SIGNOFF PASS` with 29 checks and
the top `rcs_top` with 30: +17.5 ps setup at SS and +4.4 ps hold at FF in
every mode, no pin over the slew limit (worst 285.8 ps, at FF), 33.1 ps of clock
slew at TT, DRC 0, LVS, equivalence, drop 1.21% VDD and 1.11% VSS, size and
both outline goals. Run r16 rebuilt the top's GDS in the same build at
commit b7daa47, so that each cell that both levels hold has one copy, and
both levels ended `SIGNOFF PASS` again with the same figures, in the make
and in `signoff run --release`. Every own check passes on run r16, among
them the new macro reset simulation, and `make handoff` writes every view
with the top's GDS checked to hold the four partition layouts shape for
shape, every copy counted.

## Release 1.1

Release 1.1 is commit b7daa47, signed off by run r16
(runs/r16_release_1_1.rst), on the build of run r15 (a clone built from an
empty build folder at commit 34fa0d9). The clone was fast-forwarded to
b7daa47 and `make -j2 signoff SIGNOFF_JOBS=4` ran again; it rebuilt only
the top's GDS, whose recipe changed, since no input of any other stage
changed:

* `make -j2 signoff SIGNOFF_JOBS=4`: `SIGNOFF PASS rcs_quad: 29 passed`
  and `SIGNOFF PASS rcs_top: 30 passed`, then every own check PASS.
* `signoff run signoff/rcs_quad.toml --release`: `SIGNOFF PASS rcs_quad:
  29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`.
* `signoff run signoff/rcs_top.toml --release`: `SIGNOFF PASS rcs_top: 30
  passed; not applicable: frozen, antenna, rebuilt, faults`.

What changed from release 1.0: the top's GDS is written by
`flow/rcs_top/stream.py`, which keeps one copy of each standard cell and
via that both levels hold (184 cells held their shapes twice before, with
the same geometry); the GDS assembly check counts every copy of a shape;
and the macro reset simulation (`scripts/macro_reset_sim.py`) holds both
final netlists to the specification's rule that no macro is accessed in
reset. Later commits change an own check's wording, the reason text of the
`eco-drt-1231` row and documents; record r16, section 8, lists them. No
flow stage, constraint, RTL, bench or sign-off configuration changed, so
the release needs no rebuild.

Release 1.0 is commit 34fa0d9, signed off by run r15
(runs/r15_release.rst) from a clean checkout with an empty build folder;
its layouts are those of release 1.1 but for the top's GDS.

Open items, none of which fails a check:

* The ECO router's DRT-1231 stop of runs r10 and r11 is not traced to a
  cause in those layouts, whose databases were not kept. The router's
  source and the pin's shapes give its likeliest form (record r16, section
  7). It has not recurred in r12 to r16, and the handling that moves an
  unchanged cell stays as a guard (`eco-drt-1231` in signoff/pending, a
  row of the project's own that names no check).
* Under traffic, a four-state simulation of the top's netlist shows control
  signals and 17 macro chip enables unknown that are known in the RTL: the
  crossbar's unreset data registers and the synthesized arbitration logic
  (record r16, section 4; integration notes section 12.3). The functional
  value is 0 and sign-off's two-state gate simulations pass, but no own
  check runs four-state with traffic outside reset.
* Hold buffers at the partitions' channel inputs rose from 444 (r13) to
  761 (r14 to r16), while the total fell by 132.
* Two mutants survive, argued in record r13: one equivalent at the ports,
  one that needs `mbist_mode` to change outside reset.
* The requirements' cell estimate is not met (above).

## RTL freeze

The RTL was frozen at commit 1bcc515. One change followed, at commit
28ea01d, for the reason written in its commit: the size check of run r06
(48,120 logic cells against a bar of 48,000 at the time). It stores
registers that drive ports, macros or registers inverted, since the kit's
flops have only an inverted output, and brings the top to 47,031 logic
cells. The partition's RTL is unchanged since 1bcc515.

## Tools

The project needs, on the PATH: `signoff` (the sign-off command, which
judges every check, and whose SIGNOFF PASS alone is a sign-off), Yosys with
read_slang, OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout and Python 3.
`make model` also needs rumur (Debian package `rumur`) and a C compiler.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: runs `make ci` |
| `make ci` | lock, design, bench, coverage and mutants on both levels; the partition flow through global placement; `signoff run --early` on the placed partition and the synthesized top; the floorplan and scan target check; the own checks' self-tests that need no build, among them the macro reset simulation on RTL (about 10 minutes on this machine) |
| `make model` | the Murphi models and the reference model's self-test |
| `make quad-final quad-views` | the partition from RTL to GDS and its abstract, timing views and parasitics for the top (about 35 minutes on 8 threads) |
| `make top-final` | the top from RTL to GDS, with the early clock stage and the two routed ECO passes (about 3 hours on 8 threads, up to 22 GB) |
| `make -k signoff` | both levels to GDS, `signoff run` on the partition and then the top, then `make own-checks` |
| `make own-checks` | the floorplan check on both final databases, `scripts/check_results.py`, the gate-level simulations, flat timing and the boundary clock check |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF, per-mode SDC and pin lists of both levels in build/handoff, with checksums; fails unless the top's GDS holds the four partition layouts |
| `make handoff-doc HANDOFF_RUN=rNN` | the generated parts of doc/integration.rst: pin tables, clock figures, layout figures and the marked layout pictures |
| `make doc-sizes SIZE_RUN=rNN` | the unit size tables of specification section 15 |
| `make quad-timing`, `make top-timing` | per-mode timing reports at SS and FF |

## Documents

| File | Content |
|---|---|
| doc/spec.rst | the design specification, with floorplan, clocking, budgets and sizes |
| doc/interface.rst | ports, packets, registers and transfer rules |
| doc/integration.rst | integration notes: outline, pins, budgets, clocks, power, M7 reservation, BIST and scan in the floorplan, views |
| doc/design_review.rst | review findings, their fixes and what covers them |
| doc/formal.rst | the protocol models, what they check and what they leave out |
| runs/README.rst | the table of runs and a record of each |

## Own checks

`signoff` is the project's sign-off and judges every check it makes. The
targets that it does not measure are held by the project's own scripts,
each of which is seen to fail on bad inputs by its `--selftest`:

| Script | Checks | Last result |
|---|---|---|
| `scripts/check_floorplan.py` | utilization, outline, keep-outs, macro orientation, pin edges and channel order, routing layers, chain count and length, SLVT share, die ratio, channels and the M7 reservation | PASS on both final databases (run r16) |
| `scripts/check_results.py` | issue latency (4 to 7 cycles), march length (5,120 to 5,144 cycles, at most 6,000) and the drop of both levels added per rail | PASS (run r16): latency 4 to 7 cycles, march 5,139 cycles, drop per rail VDD 0.744 + 1.211%, VSS 0.730 + 1.111% |
| `scripts/scan_shift_sim.py` | a stream shifted through every chain of the final netlists in Icarus with the kit's cell models (20 partition chains, 102 top chains) | PASS on both levels (run r16) |
| `scripts/four_state_sim.py` | no control output unknown after reset, in Icarus | PASS on both levels (run r16) |
| `scripts/macro_reset_sim.py` | no macro chip enable high or unknown in reset, on both final netlists in Icarus, with reads, pending entries or a march kept on through the reset; its self-test runs three RTL mutants in Verilator | PASS on both levels (run r16) |
| `scripts/flat_timing.py` | both final netlists linked flat in OpenSTA with each partition copy's SPEF, every mode at SS and FF | PASS (run r16): +17.5 ps setup at SS, +4.4 ps hold at FF in every mode |
| `scripts/boundary_clock.py` | mean clock arrival of each partition's boundary registers against the top registers on the same paths, flat at SS and FF (FF within 15 ps, SS from 30 ps early to 15 ps late), and the transition at the partition clock pins against the views' 18, 14 and 11 ps | PASS (run r16): skew -0.1, -7.7, -1.1 and +13.9 ps at FF, -14.7, -17.0, -10.9 and +1.8 ps at SS; pin transition at most 17.1, 12.4 and 10.1 ps. Failed run r13 (+37.6 ps) |
| `scripts/check_gds_assembly.py` | the top's GDS holds the partition's layout four times, shape for shape with every copy counted (run by `make handoff`) | PASS (run r16); the r15 GDS fails it (22,674,687 shapes against 12,171,364) |
| `scripts/open_reserved_tracks.py` | no M7 shape of the top lies in a reserved band, before the bands are opened in the top's abstract (run by `make handoff`) | PASS (run r16): 4,818 M7 shapes, none in a band |
| `scripts/unit_sizes.py` | the unit size tables add up to the synthesis totals | PASS (run r13 statistics; synthesis unchanged since) |
