#!/usr/bin/env python3
# ============================================================================
# boundary_clock.py  Boundary skew and partition clock pin transition
# ============================================================================

import argparse
import concurrent.futures
import os
import subprocess
import sys
import tempfile

FLAT_SESSION  = "flow/common/flat_timing.tcl"
SKEW_HOOK     = "flow/common/boundary_skew.tcl"
SLEW_SESSION  = "flow/common/clock_pin_slew.tcl"
VT            = "LVT RVT SLVT"
MACROS        = "fakeram7_128x64 fakeram7_256x32"
BLOCK         = "rcs_quad"
COPIES        = 4
SKEW_CORNERS  = ("SS", "FF")
SLEW_CORNERS  = ("SS", "TT", "FF")
MODES         = ("func", "bist", "shift")
VIEW_LIBS     = {"SS": "rcs_quad_slow.lib", "TT": "rcs_quad_typical.lib", "FF": "rcs_quad_fast.lib"}

# Mean clock arrival at a partition's boundary registers against that of the
# top registers on the same paths, in ps: within the limit either way at FF,
# and at SS no later than the limit and no earlier than the lead, since the
# top's tree and the partition's feed and tree scale apart between corners
SKEW_LIMIT_PS = 15.0
SKEW_LEAD_PS  = {"SS": 30.0, "FF": 15.0}

# ============================================================================
# Sessions
# ============================================================================


def run(command, environment, log, timeout):
    with open(log, "w") as stream:
        try:
            return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                  env=dict(os.environ, TMPDIR="/tmp", **environment), timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return f"time-out after {timeout} s"
        except OSError as error:
            return str(error)


def skew_session(args, corner):
    result = os.path.join(args.out, f"skew_{corner}.result")
    if os.path.exists(result):
        os.remove(result)
    quad_spef = os.path.join(args.quad_dir, "spef", f"{corner}.spef")
    environment = {
        "FLAT_CORNER": corner, "FLAT_MODE": "func", "FLAT_TOP": "rcs_top",
        "FLAT_REPORT": os.path.join(args.out, f"skew_{corner}.rpt"),
        "FLAT_RESULT": os.path.join(args.out, f"skew_{corner}.flat"),
        "FLAT_VT": VT, "FLAT_MACROS": MACROS, "FLAT_BLOCK": BLOCK, "FLAT_BLOCK_COUNT": str(COPIES),
        "FLAT_NETLISTS": " ".join([os.path.join(args.quad_dir, "spef", "netlist.v"),
                                   os.path.join(args.top_dir, "spef", "netlist.v")]),
        "FLAT_SPEF": os.path.join(args.top_dir, "spef", f"{corner}.spef"),
        "FLAT_BLOCK_SPEF": f"* {quad_spef}",
        "FLAT_SDC": "flow/rcs_top/rcs_top.sdc",
        "FLAT_AFTER": SKEW_HOOK, "BOUNDARY_RESULT": result,
    }
    code = run(["sta", "-no_init", "-no_splash", "-exit", "-threads", "1", FLAT_SESSION], environment,
               os.path.join(args.out, f"skew_{corner}.log"), args.timeout)
    return corner, code, result


def slew_session(args, mode, corner):
    result = os.path.join(args.out, f"slew_{mode}_{corner}.result")
    if os.path.exists(result):
        os.remove(result)
    environment = {
        "SLEW_CORNER": corner, "SLEW_MODE": mode, "SLEW_RESULT": result,
        "SLEW_DB": os.path.join(args.top_dir, "6_final.odb"), "SLEW_VT": VT, "SLEW_MACROS": "fakeram7_256x32",
        "SLEW_BLOCK_LIBS": f"{corner} {os.path.join(args.quad_dir, 'views', VIEW_LIBS[corner])}",
        "SLEW_BLOCK": BLOCK, "SLEW_SDC": "flow/rcs_top/rcs_top.sdc",
        "SLEW_SPEF": os.path.join(args.top_dir, "spef", "SS.spef"),
    }
    code = run(["openroad", "-exit", "-no_init", "-threads", "1", SLEW_SESSION], environment,
               os.path.join(args.out, f"slew_{mode}_{corner}.log"), args.timeout)
    return (mode, corner), code, result


# ============================================================================
# Judges
# ============================================================================


def read_lines(path):
    if not os.path.isfile(path):
        return None
    with open(path) as stream:
        return [line.split() for line in stream if line.strip()]


def judge_skew(corner, code, path, limit):
    """Per copy: top and partition mean arrivals and their difference; reasons to fail."""
    reasons, rows = [], []
    if code != 0:
        reasons.append(f"skew {corner}: session ended with {code}")
    lines = read_lines(path)
    if lines is None:
        return rows, reasons + [f"skew {corner}: no result file {path}"]
    if not lines or lines[-1] != ["complete"]:
        reasons.append(f"skew {corner}: result has no end line")
    arrivals, paths, pins = {}, {}, {}
    for words in lines:
        if words[0] == "register" and len(words) == 5 and words[2] in ("top", "partition"):
            try:
                arrivals.setdefault(words[1], {"top": [], "partition": []})[words[2]].append(float(words[4]))
            except ValueError:
                reasons.append(f"skew {corner}: unparsed line: {' '.join(words)}")
        elif words[0] == "paths" and len(words) == 3 and words[2].isdigit():
            paths[words[1]] = int(words[2])
        elif words[0] == "pin" and len(words) == 3:
            try:
                pins[words[1]] = float(words[2])
            except ValueError:
                reasons.append(f"skew {corner}: unparsed line: {' '.join(words)}")
        elif words[0] not in ("session", "complete"):
            reasons.append(f"skew {corner}: unparsed line: {' '.join(words)}")
    if len(paths) != COPIES:
        reasons.append(f"skew {corner}: {len(paths)} partition copies searched, {COPIES} expected")
    for copy in sorted(paths):
        sides = arrivals.get(copy, {"top": [], "partition": []})
        if not paths[copy] or not sides["top"] or not sides["partition"]:
            reasons.append(f"skew {corner}: {copy} has no register pair across its ports")
            continue
        top = sum(sides["top"]) / len(sides["top"])
        inside = sum(sides["partition"]) / len(sides["partition"])
        skew = inside - top
        if copy not in pins:
            reasons.append(f"skew {corner}: no clock pin arrival for {copy}")
            continue
        rows.append((copy, corner, len(sides["top"]), top, len(sides["partition"]), inside, skew,
                     min(sides["partition"]) - max(sides["top"]), max(sides["partition"]) - min(sides["top"]),
                     pins[copy], inside - pins[copy]))
        lead = SKEW_LEAD_PS.get(corner, limit)
        if skew > limit or skew < -lead:
            reasons.append(f"skew {corner}: {copy} partition registers {skew:+.1f} ps from the top's "
                           f"(from -{lead:.0f} to +{limit:.0f})")
    return rows, reasons


def judge_slew(key, code, path, limits):
    mode, corner = key
    reasons, rows = [], []
    if code != 0:
        reasons.append(f"slew {mode} {corner}: session ended with {code}")
    lines = read_lines(path)
    if lines is None:
        return rows, reasons + [f"slew {mode} {corner}: no result file {path}"]
    if not lines or lines[-1] != ["complete"]:
        reasons.append(f"slew {mode} {corner}: result has no end line")
    limit = limits[corner]
    for words in lines:
        if words[0] == "slew" and len(words) == 4:
            try:
                rise, fall = float(words[2]), float(words[3])
            except ValueError:
                reasons.append(f"slew {mode} {corner}: unparsed line: {' '.join(words)}")
                continue
            rows.append((words[1], mode, corner, rise, fall, limit))
            if max(rise, fall) > limit:
                reasons.append(f"slew {mode} {corner}: {words[1]}/clk {max(rise, fall):.1f} ps "
                               f"over the views' {limit:g} ps")
        elif words[0] == "copies" and len(words) == 2:
            if words[1] != str(COPIES):
                reasons.append(f"slew {mode} {corner}: {words[1]} partition copies, {COPIES} expected")
        elif words[0] not in ("session", "complete"):
            reasons.append(f"slew {mode} {corner}: unparsed line: {' '.join(words)}")
    if len(rows) != COPIES:
        reasons.append(f"slew {mode} {corner}: {len(rows)} clock pins read, {COPIES} expected")
    return rows, reasons


def summary(skew_rows, slew_rows, reasons, limits):
    lines = ["Clock at the partition boundary, func mode, nominal delays (no derates), ps", ""]
    lines.append(f"{'copy':<8} {'corner':<6} {'top regs':>8} {'top mean':>9} {'part regs':>9} "
                 f"{'part mean':>9} {'skew':>7} {'pair min':>9} {'pair max':>9} {'clk pin':>8} {'inside':>7}")
    for row in skew_rows:
        lines.append(f"{row[0]:<8} {row[1]:<6} {row[2]:>8d} {row[3]:>9.1f} {row[4]:>9d} {row[5]:>9.1f} "
                     f"{row[6]:>+7.1f} {row[7]:>+9.1f} {row[8]:>+9.1f} {row[9]:>8.1f} {row[10]:>7.1f}")
    lines += ["", f"Skew from -{SKEW_LEAD_PS['SS']:g} to +{SKEW_LIMIT_PS:g} ps at SS and within "
                  f"{SKEW_LIMIT_PS:g} ps either way at FF. Pair min and max bound any partition register "
                  "against any top register on its paths. Clk pin is the arrival at the partition clock net's "
                  "first load inside, and inside the partition registers' mean latency from there.", ""]
    lines.append("Transition at the partition clock pins, ps (views written with "
                 + ", ".join(f"{corner} {limits[corner]:g}" for corner in SLEW_CORNERS) + ")")
    lines.append("")
    lines.append(f"{'copy':<8} {'mode':<6} {'corner':<6} {'rise':>7} {'fall':>7} {'limit':>7}")
    for row in slew_rows:
        lines.append(f"{row[0]:<8} {row[1]:<6} {row[2]:<6} {row[3]:>7.2f} {row[4]:>7.2f} {row[5]:>7g}")
    lines.append("")
    lines += [f"fail: {reason}" for reason in reasons]
    lines.append("BOUNDARY CLOCK " + ("FAIL" if reasons else "PASS"))
    return lines


def parse_limits(text):
    limits = {}
    for item in text.split():
        corner, _, value = item.partition("=")
        limits[corner] = float(value)
    if sorted(limits) != sorted(SLEW_CORNERS):
        raise SystemExit(f"boundary_clock.py: --view-slew needs {', '.join(SLEW_CORNERS)}, got '{text}'")
    return limits


# ============================================================================
# Self-test
# ============================================================================


def selftest(limits):
    """The judges on the cases in tests/cases/boundary_clock: good passes, every bad one fails."""
    folder = "tests/cases/boundary_clock"
    failures = []
    cases = sorted(name for name in os.listdir(folder) if name.endswith(".result"))
    if not cases:
        raise SystemExit(f"boundary_clock.py: no cases in {folder}")
    for name in cases:
        path = os.path.join(folder, name)
        if name.startswith(("good_skew", "bad_skew")):
            corner = "FF" if "_ff" in name else "SS"
            _, reasons = judge_skew(corner, 0, path, SKEW_LIMIT_PS)
        else:
            _, reasons = judge_slew(("func", "FF"), 0, path, limits)
        expected_pass = name.startswith("good")
        verdict = "pass" if not reasons else "fail"
        print(f"selftest {name}: {verdict}" + (f" ({reasons[0]})" if reasons else ""))
        if expected_pass != (not reasons):
            failures.append(name)
    print("SELFTEST " + ("FAIL " + " ".join(failures) if failures else f"PASS {len(cases)} cases"))
    return 1 if failures else 0


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-dir", default="build/rcs_top")
    parser.add_argument("--quad-dir", default="build/rcs_quad")
    parser.add_argument("--out", default="build/boundary_clock")
    parser.add_argument("--view-slew", required=True, help="the views' clock pin transitions: 'SS=18 TT=14 FF=11'")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    limits = parse_limits(args.view_slew)
    if args.selftest:
        return selftest(limits)

    os.makedirs(args.out, exist_ok=True)
    needed = [os.path.join(args.top_dir, "6_final.odb"), os.path.join(args.top_dir, "spef", "netlist.v"),
              os.path.join(args.quad_dir, "spef", "netlist.v")]
    needed += [os.path.join(args.top_dir, "spef", f"{corner}.spef") for corner in SKEW_CORNERS]
    needed += [os.path.join(args.quad_dir, "spef", f"{corner}.spef") for corner in SKEW_CORNERS]
    needed += [os.path.join(args.quad_dir, "views", VIEW_LIBS[corner]) for corner in SLEW_CORNERS]
    absent = [path for path in needed if not os.path.isfile(path)]
    reasons = [f"missing input {path}" for path in absent]
    skew_rows, slew_rows = [], []
    if not absent:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            skews = [pool.submit(skew_session, args, corner) for corner in SKEW_CORNERS]
            slews = [pool.submit(slew_session, args, mode, corner) for corner in SLEW_CORNERS for mode in MODES]
            for future in skews:
                rows, found = judge_skew(*future.result(), SKEW_LIMIT_PS)
                skew_rows += rows
                reasons += found
            for future in slews:
                rows, found = judge_slew(*future.result(), limits)
                slew_rows += rows
                reasons += found
    lines = summary(skew_rows, slew_rows, reasons, limits)
    with open(os.path.join(args.out, "summary.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if reasons else 0


if __name__ == "__main__":
    sys.exit(main())
