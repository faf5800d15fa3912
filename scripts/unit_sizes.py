#!/usr/bin/env python3
# ============================================================================
# unit_sizes.py  Synthesized flops and cells of each unit
# ============================================================================

import argparse
import os
import re
import sys
import tempfile
import textwrap

# ============================================================================
# Units
# ============================================================================

# Instance paths of each level, matched in order, so the first match wins.
# Every instance must fall in a unit, and every unit must hold one.
UNITS = {
    "rcs_quad": [
        ("dispatch port",              [r"rcs_quad\.u_intake"]),
        ("pending banks",              [r"rcs_quad\.g_bank\[\d+\]\.u_bank"]),
        ("bank ports",                 [r"rcs_quad\.g_bank\[\d+\]\.u_port"]),
        ("windows and overflow lists", [r"rcs_quad\.g_channel\[\d+\]\.g_die\[\d+\]\.u_die"]),
        ("selector",                   [r"rcs_quad\.u_selector(\..+)?"]),
        ("lane slot registers and lane requests", [r"rcs_quad\.u_lane_request(\..+)?"]),
        ("credit return",              [r"rcs_quad\.u_credit(\..+)?"]),
        ("done check and completion forward", [r"rcs_quad\.u_done(\..+)?", r"rcs_quad\.u_drop_counter"]),
        ("port registers",             [r"rcs_quad"]),
    ],
    "rcs_top": [
        ("intake, queue numbering and die credits", [r"rcs_top\.u_intake(\..+)?"]),
        ("slot map pin counters",      [r"rcs_top\.u_slot_map\.u_pin_count"]),
        ("slot map and retire bus",    [r"rcs_top\.u_slot_map(\..+)?"]),
        ("completion crossbar",        [r"rcs_top\.u_crossbar(\..+)?"]),
        ("reorder buffer and drain",   [r"rcs_top\.u_reorder(\..+)?"]),
        ("completion link",            [r"rcs_top\.u_cpl_link"]),
        ("configuration",              [r"rcs_top\.u_config"]),
        ("BIST controller",            [r"rcs_top\.u_bist"]),
        ("reset and clock",            [r"rcs_top\.u_reset(\..+)?", r"rcs_top\.u_clock_mux"]),
        ("top-level buffers and ties", [r"rcs_top"]),
    ],
}

STATISTICS = {
    "rcs_quad": "build/rcs_quad/orfs/reports/asap7/rcs_quad/base/synth_stat.txt",
    "rcs_top":  "build/rcs_top/synth_stat.txt",
}
BLOCK  = "rcs_quad"
TITLES = {"rcs_quad": "The partition", "rcs_top": "The top"}
OUT    = "doc/unit_sizes.rst"
CASES  = "tests/cases/unit_sizes"

STANDARD      = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")
MACRO         = re.compile(r"^fakeram7_\w+$")
FLOP          = re.compile(r"^(DFF|SDF)")
BUFFER_OR_TIE = re.compile(r"^(BUF|HB|TIE)")

# ============================================================================
# Statistics file
# ============================================================================

PREAMBLE   = re.compile(r"^(Found gzip magic in file `.*', decompressing using zlib\.|\d+\. Printing statistics\.)$")
HEADER     = re.compile(r"^=== (\S+) ===$")
RULER      = re.compile(r"^\s+(\+-+(Local )?Count(, excluding| including) submodules\.|\|\s+\+-(Local )?Area(, excluding| including) submodules\.|\|\s+\|)\s*$")
COUNTED    = re.compile(r"^\s+(\d+|-)\s+-\s+(wires|wire bits|public wires|public wire bits|ports|port bits|memories|memory bits|processes)$")
CELLS      = re.compile(r"^\s+(\d+)\s+(\S+)\s+cells$")
SUBMODULES = re.compile(r"^\s+(\d+)\s+(\S+)\s+submodules$")
ENTRY      = re.compile(r"^\s+(\d+)\s+(\S+)\s+(\S+)$")
UNKNOWN    = re.compile(r"^\s+Area for cell type \\(\S+) is unknown!$")
CHIP_AREA  = re.compile(r"^\s+Chip area for (top )?module '\\(\S+)': ([0-9.]+)$")
SEQUENTIAL = re.compile(r"^\s+of which used for sequential elements: ([0-9.]+) \(([0-9.]+)%\)$")
HIERARCHY  = "design hierarchy"


class Unreadable(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name       = name
        self.cells      = None
        self.types      = {}
        self.areas      = {}
        self.children   = {}
        self.unknown    = set()
        self.area       = None
        self.sequential = None


# Half a unit of the last digit that yosys printed
def resolution(text):
    mantissa, _, exponent = text.upper().partition("E")
    digits = len(mantissa.partition(".")[2])
    return 0.5 * 10.0 ** (int(exponent or 0) - digits)


def parse(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no statistics file {path}")
    with open(path, errors="replace") as stream:
        lines = stream.read().splitlines()

    modules = []
    tree    = []
    total   = None
    current = None
    phase   = "preamble"
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"

        def unparsed():
            raise Unreadable(f"{where}: unparsed line: {line.strip()}")

        if not line.strip():
            continue
        header = HEADER.match(line)
        if header:
            if phase not in ("preamble", "done"):
                raise Unreadable(f"{where}: section {current.name} ends before its chip area")
            current = Module(header.group(1))
            modules.append(current)
            phase = "counts"
            continue
        if line.strip() == f"=== {HIERARCHY} ===":
            if phase not in ("preamble", "done"):
                raise Unreadable(f"{where}: section {current.name} ends before its chip area")
            if total is not None:
                raise Unreadable(f"{where}: second design hierarchy section")
            total   = Module(HIERARCHY)
            current = total
            phase   = "tree"
            continue
        if phase == "preamble":
            if PREAMBLE.match(line):
                continue
            unparsed()
        if phase == "after":
            unparsed()
        if RULER.match(line):
            if phase == "tree" and tree:
                phase = "counts"
            elif phase not in ("counts", "tree"):
                unparsed()
            continue
        if phase == "tree":
            entry = ENTRY.match(line)
            if not entry:
                unparsed()
            tree.append((int(entry.group(1)), entry.group(3)))
            continue
        if phase == "done":
            unparsed()
        if COUNTED.match(line):
            if phase != "counts":
                unparsed()
            continue
        cells = CELLS.match(line)
        if cells:
            if phase != "counts":
                unparsed()
            current.cells = int(cells.group(1))
            phase = "types"
            continue
        submodules = SUBMODULES.match(line)
        if submodules:
            if phase != "types":
                unparsed()
            phase = "children"
            continue
        unknown = UNKNOWN.match(line)
        if unknown:
            if phase not in ("types", "children"):
                unparsed()
            current.unknown.add(unknown.group(1))
            phase = "areas"
            continue
        chip = CHIP_AREA.match(line)
        if chip:
            if phase not in ("types", "children", "areas"):
                unparsed()
            expected = tree[0][1] if current is total and tree else current.name
            if chip.group(2) != expected:
                raise Unreadable(f"{where}: chip area of {chip.group(2)} in section {current.name}")
            current.area = float(chip.group(3))
            phase = "sequential"
            continue
        sequential = SEQUENTIAL.match(line)
        if sequential:
            if phase != "sequential":
                unparsed()
            current.sequential = float(sequential.group(1))
            phase = "after" if current is total else "done"
            continue
        entry = ENTRY.match(line)
        if entry and phase in ("types", "children"):
            count, area, name = int(entry.group(1)), entry.group(2), entry.group(3)
            table = current.types if phase == "types" else current.children
            if name in table:
                raise Unreadable(f"{where}: {name} listed twice in section {current.name}")
            table[name] = count
            if phase == "types":
                current.areas[name] = area
            continue
        unparsed()

    if total is None:
        raise Unreadable(f"{path}: no {HIERARCHY} section, the file is truncated")
    if phase != "after":
        raise Unreadable(f"{path}: the {HIERARCHY} section ends before its chip area")
    if not modules:
        raise Unreadable(f"{path}: no module sections")
    return modules, tree, total


# ============================================================================
# Consistency and roll-up
# ============================================================================

def kind(cell, unknown):
    if cell in unknown:
        return "box" if cell == BLOCK else None
    if MACRO.match(cell):
        return "macro"
    if STANDARD.match(cell):
        return "standard"
    return None


# Area of one cell of each type, from its most precise printed figure
def unit_areas(sections):
    best = {}
    for section in sections:
        for cell, count in section.types.items():
            text = section.areas[cell]
            if text == "-" or count == 0:
                continue
            try:
                value = float(text)
            except ValueError:
                raise Unreadable(f"area {text} of {cell} in section {section.name} is not a number")
            error = resolution(text) / count
            if cell not in best or error < best[cell][1]:
                best[cell] = (value / count, error)
    return best


def measure(level, path):
    modules, tree, total = parse(path)
    by_name = {module.name: module for module in modules}
    if len(by_name) != len(modules):
        raise Unreadable(f"{path}: a module section appears twice")

    # Hierarchy
    if not tree or tree[0][1] != level:
        raise Unreadable(f"{path}: the hierarchy's top is {tree[0][1] if tree else 'missing'}, not {level}")
    top = by_name.get(level)
    if top is None:
        raise Unreadable(f"{path}: no section for the top module {level}")
    listed = {name for _, name in tree}
    if listed != set(by_name):
        missing = sorted(set(by_name) ^ listed)
        raise Unreadable(f"{path}: hierarchy and module sections disagree on {', '.join(missing[:4])}")
    for count, name in tree[1:]:
        if count != by_name[name].cells:
            raise Unreadable(f"{path}: the hierarchy counts {count} cells in {name}, its section {by_name[name].cells}")
    references = {name: 0 for name in by_name}
    for module in modules:
        for child, count in module.children.items():
            if child not in references:
                raise Unreadable(f"{path}: {module.name} instantiates {child}, which has no section")
            references[child] += count
    for module in modules:
        wanted = 0 if module is top else 1
        if references[module.name] != wanted:
            raise Unreadable(f"{path}: {module.name} is instantiated {references[module.name]} times, "
                             f"the statistics must hold one section per instance")

    # Cells of each section
    areas = unit_areas(modules + [total])
    figures = {}
    for module in modules:
        if module.cells is None or module.area is None or module.sequential is None:
            raise Unreadable(f"{path}: section {module.name} is incomplete")
        if sum(module.types.values()) != module.cells:
            raise Unreadable(f"{path}: section {module.name} lists {sum(module.types.values())} cells "
                             f"by type against its count of {module.cells}")
        figure = {"flops": 0, "cells": 0, "logic": 0, "macros": 0, "boxes": 0,
                  "area": module.area, "macro_area": 0.0}
        estimate, flop_area, error, flop_error = 0.0, 0.0, 0.0, 0.0
        for cell, count in module.types.items():
            sort = kind(cell, module.unknown)
            if sort is None:
                raise Unreadable(f"{path}: unknown cell type {cell} in section {module.name}")
            if sort == "box":
                figure["boxes"] += count
                continue
            if cell not in areas:
                raise Unreadable(f"{path}: no area for {cell} in section {module.name}")
            each, each_error = areas[cell]
            estimate += count * each
            error    += count * each_error
            if sort == "macro":
                figure["macros"] += count
                figure["macro_area"] += count * each
                continue
            figure["cells"] += count
            if not BUFFER_OR_TIE.match(cell):
                figure["logic"] += count
            if FLOP.match(cell):
                figure["flops"] += count
                flop_area  += count * each
                flop_error += count * each_error
        if abs(estimate - module.area) > error + 1e-4:
            raise Unreadable(f"{path}: cells of section {module.name} add up to {estimate:.3f} um2 "
                             f"against its chip area of {module.area:.3f}")
        if abs(flop_area - module.sequential) > flop_error + 1e-4:
            raise Unreadable(f"{path}: flops of section {module.name} cover {flop_area:.3f} um2 "
                             f"of its {module.sequential:.3f} um2 of sequential cells")
        path_name = module.name.partition("$")[2] if module is not top else level
        if module is not top and not path_name.startswith(level + "."):
            raise Unreadable(f"{path}: section {module.name} names no instance path under {level}")
        figures[path_name] = (module.name.partition("$")[0], figure)

    # Units
    rows = []
    taken = set()
    for unit, patterns in UNITS[level]:
        members = [name for name in figures if name not in taken
                   and any(re.fullmatch(pattern, name) for pattern in patterns)]
        if not members:
            raise Unreadable(f"{path}: no instance of unit {unit}")
        taken.update(members)
        row = {"unit": unit, "modules": {}}
        for key in ("flops", "cells", "logic", "macros", "boxes", "area", "macro_area"):
            row[key] = sum(figures[name][1][key] for name in members)
        for name in members:
            module_type = figures[name][0] or level
            row["modules"][module_type] = row["modules"].get(module_type, 0) + 1
        rows.append(row)
    loose = sorted(set(figures) - taken)
    if loose:
        raise Unreadable(f"{path}: instance {loose[0]} belongs to no unit")

    # Unit sums against the report's totals
    if total.cells is None or total.area is None:
        raise Unreadable(f"{path}: the {HIERARCHY} section has no totals")
    report = {"cells": total.cells, "area": total.area,
              "flops": sum(count for cell, count in total.types.items() if FLOP.match(cell)),
              "macros": sum(count for cell, count in total.types.items() if MACRO.match(cell)),
              "boxes": sum(count for cell, count in total.types.items() if cell in total.unknown)}
    if tree[0][0] != total.cells:
        raise Unreadable(f"{path}: the hierarchy counts {tree[0][0]} cells, its totals {total.cells}")
    sums = {key: sum(row[key] for row in rows) for key in ("flops", "cells", "macros", "boxes", "area")}
    for key, label in (("flops", "flops"), ("macros", "macros"), ("boxes", "partition instances")):
        if sums[key] != report[key]:
            raise Unreadable(f"{path}: units hold {sums[key]} {label}, the report's total is {report[key]}")
    counted = sums["cells"] + sums["macros"] + sums["boxes"]
    if counted != report["cells"]:
        raise Unreadable(f"{path}: units hold {counted} cells with macros and partitions, "
                         f"the report's total is {report['cells']}")
    if abs(sums["area"] - report["area"]) > 0.01:
        raise Unreadable(f"{path}: units hold {sums['area']:.3f} um2, the report's total is {report['area']:.3f}")
    return rows, report


# ============================================================================
# Table
# ============================================================================

def number(value):
    return f"{value:,}"


def table(level, run, rows, report):
    header = ("Unit", "Modules", "Flops", "Cells", "Logic cells", "Macros", "Cell area (um2)")
    body = []
    for row in rows:
        modules = ", ".join(f"{name} ({count})" if count > 1 else name
                            for name, count in sorted(row["modules"].items(), key=lambda item: (item[1], item[0])))
        body.append((row["unit"], modules, number(row["flops"]), number(row["cells"]), number(row["logic"]),
                     number(row["macros"]) if row["macros"] else ".",
                     f"{row['area'] - row['macro_area']:,.1f}"))
    sums = {key: sum(row[key] for row in rows) for key in ("flops", "cells", "logic", "macros", "area", "macro_area")}
    body.append(("total", "", number(sums["flops"]), number(sums["cells"]), number(sums["logic"]),
                 number(sums["macros"]), f"{sums['area'] - sums['macro_area']:,.1f}"))
    widths = [max(len(header[i]), *(len(line[i]) for line in body)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def format_line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    boxes = f" and the {report['boxes']} partition instances" if report["boxes"] else ""
    text = [f"{TITLES[level]}'s synthesis in run {run} gives the sizes below for each unit.", "",
            rule, format_line(header), rule]
    text += [format_line(line) for line in body]
    totals = (f"The report's totals are {number(report['cells'])} cells, counting the "
              f"{report['macros']} macros{boxes} as cells, and {report['area']:,.1f} um2 of chip "
              f"area, of which {sums['macro_area']:,.1f} um2 is the macros' Liberty area.")
    text += [rule, ""] + textwrap.wrap(totals, 78) + [""]
    return text


def document(run, tables):
    text = [".. " + "=" * 76,
            ".. unit_sizes.rst  Synthesized size of each unit, generated",
            ".. " + "=" * 76, "",
            f".. Generated by ``make doc-sizes SIZE_RUN={run}`` (scripts/unit_sizes.py) from",
            f".. the synthesis statistics of both levels in run {run}. Edits are lost when",
            ".. it is run again.", "",
            "Cells are standard cells without the macros. Logic cells leave out buffers",
            "and ties, as the size check counts them. Cell area leaves out the macros.", ""]
    for lines in tables:
        text += lines
    return "\n".join(text).rstrip() + "\n"


# ============================================================================
# Self-test
# ============================================================================

# Bad copies of the good case
def truncate_tree(text):
    return text[:text.index(f"=== {HIERARCHY} ===")]


def truncate_middle(text):
    lines = text.splitlines(keepends=True)
    return "".join(lines[:len(lines) // 2])


def truncate_end(text):
    return "".join(text.splitlines(keepends=True)[:-4])


def stray_line(text):
    return text.replace("        +----------Local Count", "Warning: stray line\n        +----------Local Count", 1)


def altered_count(text):
    return re.sub(r"(\n\s+)(\d+)(\s+\S+\s+INVx1_ASAP7_75t_R\n)",
                  lambda match: f"{match.group(1)}{int(match.group(2)) + 1}{match.group(3)}", text, count=1)


def altered_total(text):
    head, _, tail = text.partition(f"=== {HIERARCHY} ===")
    tail = re.sub(r"(\n\s+)(\d+)(\s+\S+ cells\n)",
                  lambda match: f"{match.group(1)}{int(match.group(2)) + 5}{match.group(3)}", tail, count=1)
    tail = re.sub(r"(\n\s+)(\d+)(\s+\S+ rcs_quad\n)",
                  lambda match: f"{match.group(1)}{int(match.group(2)) + 5}{match.group(3)}", tail, count=1)
    return head + f"=== {HIERARCHY} ===" + tail


def altered_tree(text):
    head, _, tail = text.partition(f"=== {HIERARCHY} ===")
    tail = re.sub(r"(\n\s+)(\d+)(\s+\S+ rcs_quad_intake\S+\n)",
                  lambda match: f"{match.group(1)}{int(match.group(2)) + 1}{match.group(3)}", tail, count=1)
    return head + f"=== {HIERARCHY} ===" + tail


def renamed_unit(text):
    return text.replace("rcs_quad.u_credit", "rcs_quad.u_credit_spare")


def renamed_instance(text):
    return text.replace("rcs_quad.u_drop_counter", "rcs_quad.u_drop_count")


def latch_as_flop(text):
    return text.replace("DFFHQNx1_ASAP7_75t_L", "DHLx1_ASAP7_75t_L", 1)


def foreign_cell(text):
    return text.replace("INVx1_ASAP7_75t_R", "INV_X1", 1)


# Each bad copy with the words that its failure must give
BAD_CASES = [
    ("truncated before the hierarchy", truncate_tree,    "truncated"),
    ("truncated in a section",         truncate_middle,  "truncated"),
    ("truncated in the hierarchy",     truncate_end,     "ends before its chip area"),
    ("stray line",                     stray_line,       "unparsed line"),
    ("cell count altered",             altered_count,    "by type against its count"),
    ("report total altered",           altered_total,    "the report's total is"),
    ("hierarchy count altered",        altered_tree,     "the hierarchy counts"),
    ("unit without instance",          renamed_unit,     "no instance of unit"),
    ("instance in no unit",            renamed_instance, "belongs to no unit"),
    ("sequential cell not a flop",     latch_as_flop,    "sequential cells"),
    ("foreign cell type",              foreign_cell,     "unknown cell type"),
]

GOOD_CASE  = "rcs_quad_good.txt"
GOOD_CELLS = 213


def selftest():
    good = os.path.join(CASES, GOOD_CASE)
    wrong = []
    try:
        rows, report = measure("rcs_quad", good)
        table("rcs_quad", "selftest", rows, report)
        right = report["cells"] == GOOD_CELLS
        line = f"passed, {report['cells']} cells in {len(rows)} units"
    except Unreadable as error:
        right, line = False, f"failed: {error}"
    print(f"{'ok   ' if right else 'WRONG'} {'good case':32s} {line}")
    if not right:
        wrong.append("good case")

    if os.path.isfile(good):
        with open(good) as stream:
            text = stream.read()
        with tempfile.TemporaryDirectory(prefix="unit_sizes.") as folder:
            for name, change, reason in BAD_CASES:
                altered = change(text)
                path = os.path.join(folder, name.replace(" ", "_") + ".txt")
                with open(path, "w") as stream:
                    stream.write(altered)
                try:
                    measure("rcs_quad", path)
                    right, line = False, "passed"
                except Unreadable as error:
                    right, line = reason in str(error), f"failed: {error}"
                if altered == text:
                    right, line = False, "the change did not alter the case"
                print(f"{'ok   ' if right else 'WRONG'} {name:32s} {line}")
                if not right:
                    wrong.append(name)

    total = len(BAD_CASES) + 1
    if wrong:
        print(f"SELFTEST FAIL {len(wrong)} of {total} cases: {', '.join(wrong)}")
        return 1
    print(f"SELFTEST PASS {total} cases")
    return 0


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Synthesized flops and cells of each unit")
    parser.add_argument("--run", help="run whose synthesis is read, named in the document (r13)")
    parser.add_argument("--quad-stat", default=STATISTICS["rcs_quad"], help="yosys statistics of rcs_quad")
    parser.add_argument("--top-stat", default=STATISTICS["rcs_top"], help="yosys statistics of rcs_top")
    parser.add_argument("--out", default=OUT, help="reStructuredText file to write")
    parser.add_argument("--selftest", action="store_true", help="check the parser on the cases in " + CASES)
    options = parser.parse_args()
    if options.selftest:
        return selftest()
    if not options.run or not re.fullmatch(r"r\d+", options.run):
        print("UNIT SIZES FAIL: name the run whose synthesis is read, as --run r13")
        return 1

    tables = []
    for level, path in (("rcs_quad", options.quad_stat), ("rcs_top", options.top_stat)):
        try:
            rows, report = measure(level, path)
        except Unreadable as error:
            print(f"UNIT SIZES FAIL {level}: {error}")
            return 1
        tables.append(table(level, options.run, rows, report))
        print(f"{level}: {len(rows)} units, {number(report['flops'])} flops, {number(report['cells'])} cells "
              f"with {report['macros']} macros and {report['boxes']} partition instances")
    with open(options.out, "w") as stream:
        stream.write(document(options.run, tables))
    print(f"UNIT SIZES PASS, written {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
