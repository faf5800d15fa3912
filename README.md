# Smolikas-RCS

Smolikas-RCS is the key-tag-aware read coalescing scheduler of a 16-channel
Key Per I/O SSD controller, built in ASAP7 for a 900 MHz core clock. It maps
each read's host key tag to one of 64 key slots, holds pending reads per
channel and die, and issues first the reads that let a cipher lane keep the
key schedule it has loaded. Completions return to the host in submission
order per queue. The top level `rcs_top` holds the host links, slot map,
reorder buffer and memory BIST controller; the partition `rcs_quad` serves
four channels and two cipher lanes and is placed four times.

<img src="runs/rcs_top_routed.png" alt="Routed top level, run r20" width="480">

The routed top of run r20: the four partitions in a row along the south,
the north strip with the slot map and reorder SRAMs, and the BIST
controller at its west end.

## Targets and measured results

The figures below come from run r20 (runs/r20_lane_wait.rst), which
rebuilt the partition from RTL at commit 735df02 with `make quad-final
quad-views` and the top from RTL against its views at commit ec06512 with
`make top-final`. The partition's sign-off run was made at commit ec06512
and the top's at commit ed835e2; the commits between change only documents
and the run table.
The bench figures are those of the sign-off runs' bench checks.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 1,111 ps | partition +40.2 ps setup at SS, +7.3 ps hold at FF; top +0.5 ps setup at SS, -1.7 ps hold at FF in every mode at one SRAM input (the partitions by their views): not met; flat +0.5 ps setup at SS, -1.7 ps hold at FF | r20 |
| Reads returned per 1,000 cycles | at least 950 | 986 | r20, bench test=workload: 24 random key tags in 23 slot map buckets (at most two in one), channels, dies and host queues drawn uniformly, a packet offered in every cycle, each channel model holding 4 to 8 descriptors and returning each done event 8 to 40 cycles after it starts the read. Five or more busy tags in one 4-way bucket lie outside this figure: they replace each other's ways, so most of their reads miss and each miss costs an intake bubble |
| Intake | one descriptor per cycle | one per cycle into different channels, and into one channel that the selector can't select, because its `chan_ready` is low or its lane request waits on a lane that is not ready (48 reads in 48 cycles); a burst into one channel that can be selected three in four cycles, two in four while it issues from dies with four or more reads outstanding (specification section 4.4): not met for such a channel | r20, bench tests idle_channel_burst, lane_wait_burst, ready_rise, window, bank_stream and frame_limit |
| Issue decision per channel | every 4 cycles | a selection in every turn while the channel has an eligible read, its lane request is not waiting and the turn is not full, also under a stream of bank writes (descriptors every 4 cycles, longest gap 5); a full turn, both bank cycles taken by writes admitted while the channel could not be selected, occurs only in the two turns after its `chan_ready` rises or its waiting lane request is sent (test ready_rise: 76 passed over, 893 other turns taken; test lane_wait_burst: 17 and 89) | r20, bench tests turn_phase, bank_stream, ready_rise and lane_wait_burst |
| Issue latency, no write pending | at most 7 cycles | 4 to 7 over 64 trials | r20, bench test=phases |
| March on all 25 macros | within 6,000 cycles | 5,139 | r20, bench test=bist |
| Outline | near 2:1, channels at most 12 um | 451.0 x 213.0 um (2.12:1), 7.99 um | r20 |
| Outline goals | at most 14,300 and 96,500 um2 | 14,256 (partition), 96,078 (top) | r20 |
| Partition utilization | 53% | 55.0% routed (the floorplan check) | r20 |
| Scan chain length | at most 400 flops | 349 (partition), 364 (top) | r20 |
| SLVT share | at most 35% of cells | 21.7% (partition), 20.8% (whole die) | r20 |
| Partition IR drop | at most 1.0% | 0.744% (VDD), 0.730% (VSS) | r20 |
| Top IR drop | at most 1.5% | 1.215% (VDD), 1.173% (VSS) | r20 |
| Cells, requirements' estimate | about 24,000 and 16,000, about 112,000 in all | 40,504 and 52,448 synthesized, 214,464 in all: not met | r20 |
| Cells, planned size | at most 1.5 x 40,000 and 1.5 x 47,000 | 37,649 and 48,315 without buffers and ties | r20 |
| Mutants caught | 26 of 30, 14 of 20 | partition 29 of 30 and 20 of 20; top 29 of 30 and 20 of 20 | r20 |

The design does not meet the requirements' cell estimate. The partition stays
above its estimate even at the smallest legal window depth (W = 4), the
top's excess lies in the slot map's pin counters and tag compares and in the
reorder buffer's 2,048 done flags with their head lookups, and every flop of
the kit has only an inverted output. The planned sizes that the size check
reads (40,000 cells for the partition, 47,000 for the top) follow
the first synthesis of each level. Specification section 15 gives the sizes
by unit.

Nor does it take one descriptor per cycle into a single channel that the
selector can select. Each channel's pending bank has one port, which must
also serve the channel's issue read in every turn and the refill read that
each issue from a deep die causes, so intake spaces the writes of such a
channel, also in turns that issue nothing. A write buffer in each bank port
would confine the spacing to the turns that issue, but its four entries per
port take the partition past its outline target (record r19, section 2).
The miss stands as the project's own row `intake-one-channel` in
signoff/pending.

## Status

The design is not signed off. Both levels of the current RTL are routed to
GDS at 1,111 ps with all 25 macros (run r20). The partition `rcs_quad`
passed at commit ec06512: `SIGNOFF PASS` with 28 checks, +40.2 ps setup at
SS and +7.3 ps hold at FF, with the banks' setup and hold checks derated to
55 ps as specification section 6 states, and port skew 36.7 ps against
55.6 ps. The top `rcs_top` at commit ed835e2 ends `SIGNOFF FAIL` with 28 checks passed: its timing
misses hold at FF by 1.7 ps in every mode at one endpoint, the SRAM input
`u_reorder/g_bank[5].u_bank/u_macro/wd_in[28]`, which stands in
signoff/pending. That row was added while the run was under way, and no
run was made with it in place. Its other checks pass, with +0.5 ps setup at SS, slew
at most 284.5 ps, IR drop 1.215% (VDD), 1.173% (VSS), and DRC clean.

The own checks on r20: the floorplan check, the scan shift, four-state and
macro reset simulations of both levels, `check_results.py` (latency 4 to 7 cycles, march 5,139 cycles, 1.959% drop per rail) and the GDS assembly and M7
reservation checks of `make handoff` pass. Flat timing fails with the same
hold miss (-1.7 ps at FF; setup +0.5 ps at SS). The boundary clock check
passes its skew bounds but fails on the transition at `u_quad0/clk` and
`u_quad3/clk` at FF, 11.35 and 11.21 ps against the 11 ps of the
partition's views (`boundary-clock-slew` in signoff/pending). `make
handoff` and `make handoff-doc HANDOFF_RUN=r20` ran on this layout, so the
hand-off set and the integration notes, pin tables included, are of r20.

## Releases

Release 1.2 (commit 8053ce5, runs r17 and r18, runs/r18_top_hold.rst) is
the current release. `signoff run --release` passed at both levels on that
commit (`SIGNOFF PASS rcs_quad: 29 passed`, `SIGNOFF PASS rcs_top: 30
passed`). It spaces every channel's bank writes, also those of a channel
whose `chan_ready` is low. No release is declared on runs r19 and r20:
their release runs were not made. Releases 1.1 (commit b7daa47, run r16) and 1.0 (commit
34fa0d9, run r15) carry the issue path faults that run r17 repairs and hold
macro inputs to 50 ps of setup and hold.

Open items:

* A burst into one channel that can be selected is taken at three or two
  reads in four cycles, also in turns that issue nothing (above), a miss
  against the requirements' intake rate (`intake-one-channel` in
  signoff/pending). After a channel can be selected again (its
  `chan_ready` rises or its waiting lane request is sent), the selector
  passes over up to two full turns of the channel.
* The top misses hold at FF by 1.7 ps at one SRAM input (run r20,
  signoff/pending). The ECO's hold pass read +4.0 ps there on its own
  extraction, and no ECO round followed.
* The boundary clock check fails on the transition at two partition clock
  pins at FF, by up to 0.35 ps (run r20, `boundary-clock-slew` in
  signoff/pending). The stronger pin drivers of commit ec06512 moved it by
  less than 0.5 ps, and its cause is not traced.
* The top's setup margin is +0.5 ps in flat timing, against +11.9 ps in run
  r19.
* The top's clock tree and global route stages read the SDC before their
  wire estimates, so their hold repair at the partition inputs rests on a
  reference register chosen without wires; the ECO's hold pass repairs
  those paths on the routed design (record r18, section 7).
* The ECO router's DRT-1231 stop of runs r10 and r11 is not traced to a
  cause in those layouts, whose databases were not kept. The router's
  source and the pin's shapes give its likeliest form (record r16, section
  7). It has not recurred in r12 to r20, and the handling that moves an
  unchanged cell stays as a guard (`eco-drt-1231` in signoff/pending, a
  row of the project's own that names no check).
* Under traffic, a four-state simulation of the top's netlist shows control
  signals and macro chip enables unknown that are known in the RTL: the
  crossbar's unreset data registers and the synthesized arbitration logic
  (record r16, section 4; integration notes section 12.3). The functional
  value is 0 and sign-off's two-state gate simulations pass, but no own
  check runs four-state with traffic outside reset.
* Two mutants survive, argued in record r13: one equivalent at the ports
  (partition), one that needs `mbist_mode` to change outside reset (top).
* The requirements' cell estimate is not met (above).
* The bench's weaknesses found in r17 to r20 (record r17, section 6,
  record r18, section 7, record r19, section 7, and record r20, section 6).

## RTL freeze

The RTL was frozen at commit 1bcc515. One change followed, at commit
28ea01d, for the reason written in its commit: the size check of run r06
(48,120 logic cells against a bar of 48,000 at the time). It stores
registers that drive ports, macros or registers inverted, since the kit's
flops have only an inverted output, and brings the top to 47,031 logic
cells. Commits b956cc9, 88b938b and ccd5307 repair the issue path, for the
reasons written in them and in record r17: the top's intake spaces each
channel's bank writes, and the partition's selector keeps the turn of a read
delayed by a write, takes the lane grant from a register, and returns a
waiting credit first. Commit 6b5ef1e limits that spacing to channels whose
`chan_ready` is high and adds the full-turn signal between intake and the
partitions (`disp_chan_ready`, `disp_turn_full`), for the reason written in
it and in record r19. Commit 735df02 makes `disp_chan_ready` low also while
a channel's lane request waits on a lane that is not ready, for the reason
written in it and in record r20.

## Tools

The project needs, on the PATH: `signoff` (the sign-off command, which
judges every check, and whose SIGNOFF PASS alone is a sign-off), Yosys with
read_slang, OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout and Python 3.
`make model` also needs rumur (Debian package `rumur`) and a C compiler,
and `make proofs` (part of `make ci`) needs SymbiYosys (`sby`) and Yices.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: runs `make ci` |
| `make ci` | lock, design, bench, coverage and mutants on both levels; the partition flow through global placement; `signoff run --early` on the placed partition and the synthesized top; the floorplan and scan target check; the own checks' self-tests that need no build, among them the macro reset simulation on RTL; the lane grant proof (about 10 minutes on this machine) |
| `make model` | the Murphi models and the reference model's self-test |
| `make proofs` | the proof that the selector's registered lane grant equals the lane arbiter's grant, and its two mutants, which must fail |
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
| `scripts/check_floorplan.py` | utilization, outline, keep-outs, macro orientation, pin edges and channel order, routing layers, chain count and length, SLVT share, die ratio, channels and the M7 reservation | PASS on both final databases (run r20) |
| `scripts/check_results.py` | issue latency (4 to 7 cycles), march length (5,120 to 5,144 cycles, at most 6,000) and the drop of both levels added per rail | PASS (run r20): latency 4 to 7 cycles, march 5,139 cycles, 1.959% per rail |
| `scripts/scan_shift_sim.py` | a stream shifted through every chain of the final netlists in Icarus with the kit's cell models (20 partition chains, 102 top chains) | PASS on both levels (run r20) |
| `scripts/four_state_sim.py` | no control output unknown after reset, in Icarus | PASS on both levels (run r20) |
| `scripts/macro_reset_sim.py` | no macro chip enable high or unknown in reset, on both final netlists in Icarus, with reads, pending entries or a march kept on through the reset; its self-test runs three RTL mutants in Verilator | PASS on both levels (run r20) |
| `scripts/flat_timing.py` | both final netlists linked flat in OpenSTA with each partition copy's SPEF, every mode at SS and FF | FAIL (run r20): -1.7 ps hold at FF in every mode at `u_reorder/g_bank[5].u_bank/u_macro/wd_in[28]`, +0.5 ps setup at SS. Passed run r19 (+11.9 and +5.1 ps); failed run r17 (-8.6 ps hold) |
| `scripts/boundary_clock.py` | mean clock arrival of each partition's boundary registers against the top registers on the same paths, flat at SS and FF (FF within 15 ps, SS from 30 ps early to 15 ps late), and the transition at the partition clock pins against the views' 18, 14 and 11 ps | FAIL (run r20): skew -4.2, -9.9, -5.6 and +5.5 ps at FF and -22.0, -23.5, -18.9 and -13.2 ps at SS pass; the transition at SS is at most 17.66 ps (18) and at TT 13.13 ps (14), but at FF `u_quad0/clk` reads 11.35 ps and `u_quad3/clk` 11.21 ps against 11 ps. Failed run r19 (18.05 ps at SS); passed run r18 |
| `scripts/check_gds_assembly.py` | the top's GDS holds the partition's layout four times, shape for shape with every copy counted (run by `make handoff`) | PASS (run r20): 12,164,321 shapes in both, 182 cells, none differ. The r15 GDS fails it (22,674,687 shapes against 12,171,364) |
| `scripts/open_reserved_tracks.py` | no M7 shape of the top lies in a reserved band, before the bands are opened in the top's abstract (run by `make handoff`) | PASS (run r20): 4,838 M7 shapes, none in a band |
| `scripts/unit_sizes.py` | the unit size tables add up to the synthesis totals | PASS (run r17 statistics) |
