#!/usr/bin/env python3
# ============================================================================
# macro_reset_sim.py  No macro is accessed in reset, in Icarus
# ============================================================================
#
# Runs sim/macro_reset_tb.sv on a level's netlist in Icarus (or its RTL in
# Verilator, which is two-state) with the probes of
# sim/macro_probe.sv in place of the macros, and judges the rule of the
# specification, section 8: every wrapper clears its chip enable registers at
# the first edge at which its reset is low, so a macro completes at most the
# access that was launched before the reset reached it.
#
# Edges are numbered from the first. If k1 is the first edge at which rst_n
# is low and k2 the last, the registers take the reset at edge k1 + 1 in the
# partition (its reset port register samples rst_n at k1) and at edge k1 + 2
# at the top (two registers before the partitions' port registers). No macro
# may then see its chip enable high or unknown from edge k1 + 2 (partition)
# or k1 + 3 (top) to edge k2 + 2, by which the reset has not yet left the
# wrappers at either level.
#
# The bench resets the level three times after the power-up reset: with
# reads or pending entries offered through the reset, on the way into bist
# mode, and with a march running. A reset with traffic must follow macro
# accesses (at least one macro in the ten edges before it), and the march's
# reset must follow accesses of every macro, or the run judges nothing and
# fails. An unknown chip enable counts as an access: in the netlists, the
# crossbar's data registers, which have no reset, are unknown after power-up,
# and under traffic the synthesized arbitration logic passes that to its
# valid outputs although no source is valid (a four-state pessimism; the
# functional value is 0), and from there to the chip enables of most macros
# at the top. Outside reset this check judges no chip enable. --selftest also runs RTL in which one wrapper's chip enable register
# has lost its reset (the bank wrapper's functional one in the partition, the
# top SRAM wrapper's functional and BIST ones at the top); each must fail.

import argparse
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist as gn
from gate_netlist import log

DESIGNS   = {"rcs_top": "design.json", "rcs_quad": "designs/rcs_quad.json"}
MACROS    = {"rcs_top": 25, "rcs_quad": 4}
FIRST     = {"rcs_top": 3, "rcs_quad": 2}
LAST      = 2
BEFORE    = 10
WRAPPER   = "rtl/rcs_bank_wrapper.sv"
PROBE     = "sim/macro_probe.sv"
MODELS    = {"fakeram7_128x64": "sim/fakeram7_128x64.sv", "fakeram7_256x32": "sim/fakeram7_256x32.sv"}
PERIOD_PS = 1111

# RTL mutants for the self-test: level, and the edits (file, text replaced,
# replacement). Each leaves chip enable registers without their reset. In
# bist mode the wrappers also take the mode from a register that resets to
# func, so the BIST case loses both resets.
SRAM_WRAPPER = "rtl/rcs_sram256_wrapper.sv"
MUTANTS = {
    "bank_enable_unreset": ("rcs_quad", [
        (WRAPPER, "      enable_q <= 1'b0;\n", "      enable_q <= enable;\n")]),
    "sram_ce_unreset": ("rcs_top", [
        (SRAM_WRAPPER, "      ce_q <= 1'b0;\n", "      ce_q <= ce;\n")]),
    "sram_bist_unreset": ("rcs_top", [
        (SRAM_WRAPPER, "      bist_valid_q <= 1'b0;\n", "      bist_valid_q <= bist_op_valid;\n"),
        ("rtl/rcs_top_bist.sv", "      bist_mode     <= 1'b0;\n", "      bist_mode     <= mode_q;\n")]),
}


# ============================================================================
# Sources
# ============================================================================

def macro_files(out):
    """The probes, and the models renamed for them to hold."""
    files = [os.path.join(gn.ROOT, PROBE)]
    for name, path in MODELS.items():
        with open(os.path.join(gn.ROOT, path)) as file:
            text = file.read()
        header = f"module {name} ("
        if text.count(header) != 1:
            raise gn.Failure(f"{path}: no single '{header}'")
        copy = os.path.join(out, f"{name}_model.sv")
        with open(copy, "w") as file:
            file.write(text.replace(header, f"module {name}_model ("))
        files.append(copy)
    return files


def rtl_files(level, out, mutant=None):
    with open(os.path.join(gn.ROOT, DESIGNS[level])) as file:
        design = json.load(file)
    edits = {}
    for path, old, new in (MUTANTS[mutant][1] if mutant else []):
        edits.setdefault(path, []).append((old, new))
    files = []
    for path in design["files"]:
        if path == gn.PACKAGE:
            continue
        if path not in edits:
            files.append(os.path.join(gn.ROOT, path))
            continue
        with open(os.path.join(gn.ROOT, path)) as file:
            text = file.read()
        for old, new in edits.pop(path):
            if text.count(old) != 1:
                raise gn.Failure(f"{path}: the text of mutant {mutant} is not found once")
            text = text.replace(old, new)
        copy = os.path.join(out, f"{mutant}_{os.path.basename(path)}")
        with open(copy, "w") as file:
            file.write(text)
        files.append(copy)
    if edits:
        raise gn.Failure(f"mutant {mutant}: {', '.join(edits)} not a source of {level}")
    return files


# ============================================================================
# Simulation and judgement
# ============================================================================

def simulate(args, name, files, macros, rtl):
    """Icarus for netlists (four-state); Verilator for RTL, which Icarus does
    not compile."""
    defines = {"RCS_TOP": None} if args.level == "rcs_top" else {}
    bench = os.path.join(gn.ROOT, "sim", "macro_reset_tb.sv")
    if not rtl:
        image = os.path.join(args.out, f"{name}.vvp")
        compile_seconds, _ = gn.compile_bench(image, "macro_reset_tb", [bench] + files, defines, macros)
        output, run_seconds = gn.run_bench(image, "MACRO RESET END", args.timeout)
        return output, compile_seconds, run_seconds
    folder = os.path.join(args.out, f"{name}_obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "macro_reset_tb", "-I" + os.path.join(gn.ROOT, "sim"),
               "--Mdir", folder, "-o", "bench", "-j", "4"]
    command += [f"-D{key}" for key in defines]
    command += [os.path.join(gn.ROOT, gn.PACKAGE)] + files + macros + [bench]
    start = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(args.out, f"{name}.verilator.log"), "w") as file:
        file.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    binary = os.path.join(folder, "bench")
    if result.returncode != 0 or not os.path.isfile(binary):
        raise gn.Failure(f"verilator failed, see {args.out}/{name}.verilator.log")
    compile_seconds = time.time() - start
    start = time.time()
    try:
        run = subprocess.run([binary], capture_output=True, text=True, timeout=args.timeout, cwd=args.out)
    except subprocess.TimeoutExpired:
        raise gn.Failure(f"{binary} ran past {args.timeout} s")
    with open(os.path.join(args.out, f"{name}.out"), "w") as file:
        file.write(run.stdout + run.stderr)
    if run.returncode != 0 or "MACRO RESET END" not in run.stdout:
        raise gn.Failure(f"{binary} stopped before MACRO RESET END, see {args.out}/{name}.out")
    return run.stdout, compile_seconds, time.time() - start


def judge(level, output):
    """Problems, and lines that say what was judged."""
    problems = []
    notes = []
    edges = {}
    reset = []
    phases = {}
    macros = set()
    accesses = []
    for line in output.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "RST" and len(words) == 5:
            edges[int(words[2])] = int(words[1])
            reset.append(words[3])
        elif words[0] == "PHASE" and len(words) == 3:
            phases[words[1]] = int(words[2])
        elif words[0] == "MACRO" and len(words) == 2:
            macros.add(words[1])
        elif words[0] == "CE" and len(words) == 5:
            accesses.append((int(words[1]), words[2], words[3]))
        elif words[0] == "BENCH" or "error" in line.lower():
            problems.append(f"bench: {line.strip()}")
    if sorted(edges.values()) != list(range(len(reset))):
        problems.append(f"edges printed out of order ({len(edges)} times, {len(reset)} lines)")
        return problems, notes
    if any(value not in ("0", "1") for value in reset):
        problems.append("rst_n not 0 or 1 at some edge")
        return problems, notes
    if len(macros) != MACROS[level]:
        problems.append(f"{len(macros)} macros reported, {MACROS[level]} expected")
    if set(phases) != {"power-up", "func", "bist"}:
        problems.append(f"phases printed: {sorted(phases)}")
        return problems, notes

    by_edge = {}
    stray = [(stamp, path) for stamp, path, value in accesses if stamp not in edges]
    if stray:
        problems.append(f"{len(stray)} chip enables at times that are no edge, first {stray[0][1]} "
                        f"at {stray[0][0]} ps")
    unknown = sorted({path for stamp, path, value in accesses if path not in macros})
    if unknown:
        problems.append(f"chip enables of {len(unknown)} macros that reported no start, first {unknown[0]}")
    for stamp, path, value in accesses:
        if stamp in edges:
            by_edge.setdefault(edges[stamp], []).append((path, value))

    # Reset intervals, as first and last edge with rst_n low
    intervals = []
    for index, value in enumerate(reset):
        if value == "0" and (index == 0 or reset[index - 1] == "1"):
            intervals.append([index, index])
        elif value == "0":
            intervals[-1][1] = index
    if len(intervals) != 4:
        problems.append(f"{len(intervals)} resets in the run, 4 expected")
        return problems, notes
    names = ["power-up", "func", "into bist", "bist"]
    for name, (first, last) in zip(names, intervals):
        start = first + FIRST[level]
        end = last + LAST
        seen = [(edge, path, value) for edge in range(start, end + 1) for path, value in by_edge.get(edge, [])]
        before = {path for edge in range(max(first - BEFORE, 0), first) for path, value in by_edge.get(edge, [])}
        high = {path for edge in range(max(first - BEFORE, 0), first) for path, value in by_edge.get(edge, [])
                if value == "1"}
        at_reset = {path for edge in range(first, start) for path, value in by_edge.get(edge, [])}
        after = [edge for edge in sorted(by_edge) if edge > end]
        notes.append(f"reset {name}: rst_n low at edges {first} to {last}, judged {start} to {end}; "
                     f"{len(before)} macros with chip enable not low in the {BEFORE} edges before ({len(high)} high at "
                     f"least once), {len(at_reset)} at edges "
                     f"{first} to {start - 1}, {len(seen)} accesses judged in reset, first access after it "
                     f"at edge {after[0] if after else 'none'}")
        for edge, path, value in seen[:8]:
            problems.append(f"reset {name}: {path} chip enable {value} at edge {edge}, "
                            f"{edge - first} edges after rst_n was first low")
        if name == "func" and not before:
            problems.append("reset func: no macro accessed in the edges before it, nothing judged")
        if name == "bist" and len(before) != MACROS[level]:
            problems.append(f"reset bist: {len(before)} of {MACROS[level]} macros accessed before it")
    return problems, notes


def main():
    parser = argparse.ArgumentParser(description="Macro chip enables across resets of one level")
    parser.add_argument("--level", choices=sorted(DESIGNS), required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database whose netlist is simulated")
    source.add_argument("--netlist", help="netlist to simulate")
    source.add_argument("--rtl", action="store_true", help="simulate the level's RTL")
    parser.add_argument("--quad-odb", default="build/rcs_quad/6_final.odb",
                        help="partition database, whose netlist a gate-level top uses")
    parser.add_argument("--quad-netlist", help="partition netlist for a gate-level top")
    parser.add_argument("--selftest", action="store_true",
                        help="also run RTL with a chip enable register unreset, which must fail")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", default=None)
    args = parser.parse_args()
    args.out = os.path.abspath(args.out or os.path.join("build", "sim", f"macro_reset_{args.level}"))
    os.makedirs(args.out, exist_ok=True)
    start = time.time()
    macros = macro_files(args.out)

    # Sources of the run judged
    files = []
    if args.rtl:
        files = rtl_files(args.level, args.out)
        kind = "RTL"
    else:
        netlist = args.netlist
        if args.odb:
            netlist = os.path.join(args.out, f"{args.level}.v")
            gn.export(args.odb, netlist, os.path.join(args.out, f"{args.level}.chains"))
        blocks = set()
        if args.level == "rcs_top":
            quad = args.quad_netlist
            if quad is None:
                quad = os.path.join(args.out, "rcs_quad.v")
                gn.export(args.quad_odb, quad, os.path.join(args.out, "rcs_quad.chains"))
            prepared = os.path.join(args.out, "rcs_quad_sim.v")
            gn.prepare(quad, prepared)
            files.append(prepared)
            blocks = gn.modules(prepared)
        prepared = os.path.join(args.out, f"{args.level}_sim.v")
        gn.prepare(netlist, prepared, None, blocks)
        files.insert(0, prepared)
        kind = "netlist"

    runs = [("good", args.level, files, kind)]
    if args.selftest:
        for mutant, (level, edits) in MUTANTS.items():
            runs.append((mutant, level, rtl_files(level, args.out, mutant), "RTL"))

    failures = []
    lines = []
    for name, level, sources, what in runs:
        saved = args.level
        args.level = level
        try:
            output, compile_seconds, run_seconds = simulate(args, name, sources, macros, what == "RTL")
            problems, notes = judge(level, output)
        finally:
            args.level = saved
        tools = ("verilator", "run") if what == "RTL" else ("iverilog", "vvp")
        timing = f"{tools[0]} {compile_seconds:.0f} s, {tools[1]} {run_seconds:.0f} s"
        if name == "good":
            lines.append(f"{level} {what}: {timing}")
            lines += [f"{level} {what}: {note}" for note in notes]
            for problem in problems:
                failures.append(problem)
                lines.append(f"{level} {what}: FAIL {problem}")
            if not problems:
                lines.append(f"{level} {what}: no macro accessed in reset")
        else:
            lines.append(f"selftest {name} ({level} {what}): {len(problems)} problems, {timing}")
            for problem in problems[:4]:
                lines.append(f"selftest {name}:   {problem}")
            if not problems:
                failures.append(f"selftest {name}: the bad input passed")

    with open(os.path.join(args.out, "summary.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")
        for failure in failures:
            file.write(f"FAIL {failure}\n")
    for line in lines:
        log(line)
    log(f"total {time.time() - start:.0f} s")
    verdict = "MACRO RESET FAIL" if failures else "MACRO RESET PASS"
    log(verdict)
    return 1 if failures else 0


if __name__ == "__main__":
    gn.main_guard(main)
