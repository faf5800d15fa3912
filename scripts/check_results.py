#!/usr/bin/env python3
# ============================================================================
# check_results.py  Issue latency, march length and IR drop across levels
# ============================================================================

import argparse
import json
import os
import re
import sys

# ============================================================================
# Targets
# ============================================================================

# The march can't end before its 5,120 operations, nor after the 5,144 cycles
# of its derived count. The drops of the two levels add, so each rail's sum is
# held to the requirement here, while each level's share stays with signoff.
LATENCY_MIN    = 4
LATENCY_MAX    = 7
LATENCY_PHASES = 4
MARCH_LIMIT    = 6000
MARCH_TOTAL    = 5144
MARCH_OPS      = 5120
IR_RAIL_LIMIT  = 2.5
IR_SHARE       = {"rcs_quad": 1.0, "rcs_top": 1.5}

LATENCY_TEST = "phases"
MARCH_TEST   = "bist"

BENCH_DEFAULT = "build/signoff/rtl_top"
QUAD_DEFAULT  = "build/signoff/rcs_quad/report.json"
TOP_DEFAULT   = "build/signoff/rcs_top/report.json"
CASES         = "tests/cases/check_results"

SUMMARY    = re.compile(r"^issue latency summary: (\d+) trials, min (\d+), max (\d+) cycles$")
PHASE      = re.compile(r"^issue latency, chan_ready rise in cycle 4n\+(\d): 4:(\d+) 5:(\d+) 6:(\d+) 7:(\d+)$")
MARCH      = re.compile(r"^march done (\d+) cycles after the CONTROL write$")
DROP_ITEM  = re.compile(r"^drop/(\S+)$")
DROP_TEXT  = re.compile(r"^([0-9.eE+-]+) % \(at most ([0-9.eE+-]+)\)")


class Unmeasured(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def read_report(path):
    if not os.path.isfile(path):
        raise Unmeasured(f"no report {path}")
    with open(path) as stream:
        try:
            report = json.load(stream)
        except json.JSONDecodeError as error:
            raise Unmeasured(f"{path} is not JSON: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        raise Unmeasured(f"{path} has no checks")
    return report


# Logs of the bench runs that passed, by run name
def bench_logs(folder):
    report = read_report(os.path.join(folder, "report.json"))
    bench = report["checks"].get("bench")
    if not isinstance(bench, dict) or not isinstance(bench.get("items"), list):
        raise Unmeasured(f"{folder}/report.json has no bench check")
    logs = {}
    for item in bench["items"]:
        name = str(item.get("name", ""))
        if not name.startswith("run/"):
            continue
        run = name[len("run/"):]
        if item.get("status") != "pass":
            raise Unmeasured(f"bench run {run} did not pass ({item.get('status')})")
        path = os.path.join(folder, "bench", f"run.{run}.log")
        if not os.path.isfile(path):
            raise Unmeasured(f"no log {path} for bench run {run}")
        logs[run] = path
    if not logs:
        raise Unmeasured(f"{folder}/report.json lists no bench run")
    return logs


# Runs whose +test list names a test. A run is named after its plusargs
# joined by commas, so "test=phases,turn_phase,seed=2" runs phases and
# turn_phase.
def runs_of_test(logs, test):
    found = []
    for run in logs:
        tests = []
        key = None
        for field in run.split(","):
            if "=" in field:
                key, field = field.split("=", 1)
            if key == "test":
                tests.append(field)
        if test in tests:
            found.append(run)
    if not found:
        raise Unmeasured(f"no bench run of test {test}")
    return found


# Lines that begin with a prefix, each of which must match its pattern
def matching_lines(path, prefix, pattern):
    found = []
    with open(path, errors="replace") as stream:
        for line in stream:
            line = line.rstrip("\n")
            if not line.startswith(prefix):
                continue
            match = pattern.match(line)
            if not match:
                raise Unmeasured(f"unparsed line in {path}: {line!r}")
            found.append(match)
    return found


# ============================================================================
# Checks
# ============================================================================

def check_latency(folder):
    logs = bench_logs(folder)
    latency_runs = runs_of_test(logs, LATENCY_TEST)
    worst_max = None
    worst_min = None
    for run, path in sorted(logs.items()):
        summaries = matching_lines(path, "issue latency summary:", SUMMARY)
        phases = matching_lines(path, "issue latency, ", PHASE)
        if run in latency_runs and not summaries:
            raise Unmeasured(f"{path} has no issue latency summary")
        if not summaries:
            continue

        # The summary and the phase table of one printout agree
        trials, low, high = (int(value) for value in summaries[-1].groups())
        table = {int(match.group(1)): [int(value) for value in match.groups()[1:]] for match in phases[-LATENCY_PHASES:]}
        if sorted(table) != list(range(LATENCY_PHASES)):
            raise Unmeasured(f"{path} lacks the latency of some rise phase")
        if run in latency_runs and any(sum(counts) == 0 for counts in table.values()):
            raise Unmeasured(f"{path} measured no latency at some rise phase")
        if trials == 0:
            raise Unmeasured(f"{path} counts no latency trial")
        tabled = sum(sum(counts) for counts in table.values())
        if tabled != trials:
            return False, f"{low}..{high}", f"{LATENCY_MIN}..{LATENCY_MAX}", f"{run}: {trials} trials, {tabled} in the phase table"
        worst_max = high if worst_max is None else max(worst_max, high)
        worst_min = low if worst_min is None else min(worst_min, low)
    passed = LATENCY_MIN <= worst_min and worst_max <= LATENCY_MAX
    return passed, f"{worst_min}..{worst_max}", f"{LATENCY_MIN}..{LATENCY_MAX}", "cycles from chan_ready to the descriptor"


def check_march(folder):
    logs = bench_logs(folder)
    march_runs = runs_of_test(logs, MARCH_TEST)
    counts = {}
    for run, path in sorted(logs.items()):
        found = matching_lines(path, "march done", MARCH)
        if run in march_runs and not found:
            raise Unmeasured(f"{path} has no march length")
        for match in found:
            counts.setdefault(run, []).append(int(match.group(1)))
    values = [value for run in counts for value in counts[run]]
    longest, shortest = max(values), min(values)

    # Fewer cycles than operations means a pass or an element was left out
    passed = longest <= MARCH_LIMIT and longest <= MARCH_TOTAL and shortest >= MARCH_OPS
    runs = ", ".join(f"{run} {'/'.join(str(value) for value in counts[run])}" for run in sorted(counts))
    return passed, f"{shortest}..{longest}", f"{MARCH_OPS}..{MARCH_TOTAL} (limit {MARCH_LIMIT})", runs


# Worst drop of each supply net of one level
def level_drops(path, level):
    report = read_report(path)
    if report.get("top") != level:
        raise Unmeasured(f"{path} is a run of {report.get('top')!r}, not {level}")
    if "ir" in report.get("not_run", []):
        raise Unmeasured(f"{path} is from a run without the ir check")
    check = report["checks"].get("ir")
    if not isinstance(check, dict) or not isinstance(check.get("items"), list):
        raise Unmeasured(f"{path} has no ir check")
    drops = {}
    for item in check["items"]:
        name = DROP_ITEM.match(str(item.get("name", "")))
        if not name:
            raise Unmeasured(f"{path}: unparsed ir item {item.get('name')!r}")
        if item.get("status") not in ("pass", "fail"):
            raise Unmeasured(f"{path}: {item.get('name')} was not measured: {item.get('text')!r}")
        text = DROP_TEXT.match(str(item.get("text", "")))
        if not text:
            raise Unmeasured(f"{path}: unparsed ir item text {item.get('text')!r}")
        drops[name.group(1)] = float(text.group(1))
    if not drops:
        raise Unmeasured(f"{path}: the ir check measured no supply net")
    return drops


def check_ir(quad_path, top_path):
    quad = level_drops(quad_path, "rcs_quad")
    top = level_drops(top_path, "rcs_top")
    if set(quad) != set(top):
        raise Unmeasured(f"the levels have different supply nets: {sorted(quad)} and {sorted(top)}")
    totals = {net: quad[net] + top[net] for net in sorted(quad)}
    worst = max(totals, key=totals.get)
    shares = "; ".join(f"{net} {quad[net]:.3f} + {top[net]:.3f} %" for net in sorted(quad))
    budgets = " + ".join(f"{IR_SHARE[level]:.1f}" for level in ("rcs_quad", "rcs_top"))
    return totals[worst] <= IR_RAIL_LIMIT, f"{totals[worst]:.3f}%", f"{IR_RAIL_LIMIT}%", f"partition + top per rail, shares {budgets} %: {shares}"


CHECKS = {
    "latency": lambda options: check_latency(options.bench),
    "march":   lambda options: check_march(options.bench),
    "ir":      lambda options: check_ir(options.quad_report, options.top_report),
}

# ============================================================================
# Report
# ============================================================================

# A check that raises cannot run, and fails
def run(name, options):
    try:
        passed, measured, limit, note = CHECKS[name](options)
    except Unmeasured as error:
        passed, measured, limit, note = False, "not_measured", "-", str(error)
    except (OSError, ValueError, KeyError, TypeError) as error:
        passed, measured, limit, note = False, "not_measured", "-", f"{type(error).__name__}: {error}"
    return passed, f"{'PASS' if passed else 'FAIL'} {name} {measured} {limit} {note}".rstrip()


# ============================================================================
# Self-test
# ============================================================================

# Case folder, check, and the text its line must hold (None: it must pass)
SELFTEST = [
    ("good",                "latency", None),
    ("good",                "march",   None),
    ("good",                "ir",      None),
    ("good_test_list",      "latency", None),
    ("good_test_list",      "march",   None),
    ("latency_no_run",      "latency", "no bench run of test phases"),
    ("march_no_run",        "march",   "no bench run of test bist"),
    ("no_report",           "latency", "no report"),
    ("no_report",           "march",   "no report"),
    ("run_failed",          "latency", "did not pass"),
    ("log_missing",         "latency", "no log"),
    ("latency_over",        "latency", " 4..8 "),
    ("latency_under",       "latency", " 3..7 "),
    ("latency_no_summary",  "latency", "no issue latency summary"),
    ("latency_unparsed",    "latency", "unparsed line"),
    ("latency_phase_gap",   "latency", "lacks the latency of some rise phase"),
    ("latency_trials",      "latency", "65 trials, 64 in the phase table"),
    ("march_over_limit",    "march",   " 6001..6001 "),
    ("march_over_total",    "march",   " 5145..5145 "),
    ("march_one_pass",      "march",   " 2579..2579 "),
    ("march_no_line",       "march",   "no march length"),
    ("march_unparsed",      "march",   "unparsed line"),
    ("ir_over",             "ir",      " 2.520% "),
    ("ir_not_run",          "ir",      "without the ir check"),
    ("ir_unmeasured_net",   "ir",      "was not measured"),
    ("ir_unparsed",         "ir",      "unparsed ir item text"),
    ("ir_net_missing",      "ir",      "different supply nets"),
    ("ir_wrong_level",      "ir",      "not rcs_quad"),
    ("ir_no_file",          "ir",      "no report"),
]


def selftest():
    wrong = []
    for case, name, reason in SELFTEST:
        folder = os.path.join(CASES, case)
        options = argparse.Namespace(bench=folder, quad_report=os.path.join(folder, "quad.json"),
                                     top_report=os.path.join(folder, "top.json"))
        if not os.path.isdir(folder):
            passed, line = False, f"FAIL {name} not_measured - no case folder {folder}"
        else:
            passed, line = run(name, options)
        right = passed if reason is None else (not passed and reason in line)
        print(f"{'ok   ' if right else 'WRONG'} {case:20s} {line}")
        if not right:
            wrong.append(case)
    if wrong:
        print(f"SELFTEST FAIL {len(wrong)} of {len(SELFTEST)} cases: {', '.join(wrong)}")
        return 1
    print(f"SELFTEST PASS {len(SELFTEST)} cases")
    return 0


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Issue latency, march length and IR drop across levels")
    parser.add_argument("--bench", default=BENCH_DEFAULT, help="signoff --out folder of a run with the bench check")
    parser.add_argument("--quad-report", default=QUAD_DEFAULT, help="report.json of a partition run with the ir check")
    parser.add_argument("--top-report", default=TOP_DEFAULT, help="report.json of a top run with the ir check")
    parser.add_argument("--check", action="append", choices=sorted(CHECKS), help="run only these checks")
    parser.add_argument("--selftest", action="store_true", help="run every check on the cases in " + CASES)
    options = parser.parse_args()
    if options.selftest:
        return selftest()
    names = options.check or list(CHECKS)
    failed = []
    for name in names:
        passed, line = run(name, options)
        print(line)
        if not passed:
            failed.append(name)
    left_out = [name for name in CHECKS if name not in names]
    verdict = "FAIL" if failed else "PARTIAL" if left_out else "PASS"
    print(f"RESULTS {verdict}" + (f", failed: {', '.join(failed)}" if failed else "") +
          (f", not run: {', '.join(left_out)}" if left_out else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
