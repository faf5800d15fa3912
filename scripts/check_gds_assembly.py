#!/usr/bin/env python3
# ============================================================================
# check_gds_assembly.py  Partition layouts inside the assembled top GDS
# ============================================================================

import argparse
import collections
import os
import sys
import tempfile

try:
    import klayout.db as kdb
except ImportError:
    kdb = None

# ============================================================================
# Layers
# ============================================================================

# GDS layer and datatype of the kit's drawing layers. A partition placed as
# an abstract carries pins and outlines only, so it has nothing on the device
# layers; a partition routes on M1 to M6 and leaves M7 to M9 to the top.
DEVICE_LAYERS = {"well": (1, 0), "fin": (2, 0), "gate": (7, 0), "active": (11, 0)}
METAL_LAYERS  = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0), "M6": (60, 0)}
UPPER_LAYERS  = {"M7": (70, 0), "M8": (80, 0), "M9": (90, 0)}
PIN_DATATYPE  = 251
BOUNDARY      = (235, 0)

TOP_DEFAULT   = "build/rcs_top/6_final.gds"
QUAD_DEFAULT  = "build/rcs_quad/6_final.gds"
WORK_DEFAULT  = "build/checks/gds_assembly"


class Unmeasured(Exception):
    pass


# ============================================================================
# Layouts
# ============================================================================

def read_layout(path):
    if not os.path.isfile(path):
        raise Unmeasured(f"no GDS {path}")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unmeasured(f"{path} is not readable: {error}")
    return layout


def layer_index(layout, layer_datatype):
    layer, datatype = layer_datatype
    return layout.find_layer(kdb.LayerInfo(layer, datatype))


# Times each cell is placed below and including the given cell, arrays counted
# in full
def placements_below(layout, cell):
    counts = {cell.cell_index(): 1}
    for index in cell.called_cells():
        counts[index] = 0
    order = [index for index in layout.each_cell_top_down() if index in counts]
    for index in order:
        parent = layout.cell(index)
        for instance in parent.each_inst():
            counts[instance.cell_index] = counts.get(instance.cell_index, 0) + counts[index] * instance.size()
    return counts


# Shapes of one layer in the whole hierarchy below a cell
def flat_count(layout, counts, layer_datatype):
    index = layer_index(layout, layer_datatype)
    if index is None:
        return 0
    return sum(layout.cell(cell).shapes(index).size() * times for cell, times in counts.items())


# Every shape of a cell as text, by layer, with the times it is held
def shape_count(layout, cell):
    shapes = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            shapes[(info.layer, info.datatype, str(shape))] += 1
    return shapes


def instance_set(layout, cell):
    found = set()
    for instance in cell.each_inst():
        array = instance.cell_inst
        shape = (str(array.a), str(array.b), array.na, array.nb) if array.is_regular_array() else ()
        found.add((layout.cell(instance.cell_index).name, str(array.cplx_trans), shape))
    return found


# ============================================================================
# Checks
# ============================================================================

def check(top_path, quad_path, top_name, cell_name, placements):
    results = []

    def result(name, passed, measured, expected, note=""):
        results.append((name, passed, f"{'PASS' if passed else 'FAIL'} {name} {measured} {expected} {note}".rstrip()))

    try:
        top = read_layout(top_path)
        quad = read_layout(quad_path)
    except Unmeasured as error:
        result("read", False, "not_measured", "-", str(error))
        return results

    # Partition cell and its placements in the top cell
    top_cell = top.cell(top_name)
    if top_cell is None:
        result("cell", False, "not_measured", "-", f"{top_path} has no cell {top_name}")
        return results
    cell = top.cell(cell_name)
    if cell is None:
        result("cell", False, "missing", cell_name, f"{top_path} has no cell {cell_name}")
        return results
    result("cell", True, cell_name, cell_name)

    origins = []
    for instance in top_cell.each_inst():
        if instance.cell_index != cell.cell_index():
            continue
        for index in range(instance.size()):
            origins.append(instance.cell_inst.trans)
    text = ", ".join(f"({trans.disp.x * top.dbu:.3f}, {trans.disp.y * top.dbu:.3f})" for trans in origins[:8])
    result("placements", len(origins) == placements, len(origins), placements, text)

    # Device, metal and upper layers in the whole partition hierarchy
    counts = placements_below(top, cell)
    empty = [name for name, layer in DEVICE_LAYERS.items() if flat_count(top, counts, layer) == 0]
    device = {name: flat_count(top, counts, layer) for name, layer in DEVICE_LAYERS.items()}
    result("device", not empty, f"{len(DEVICE_LAYERS) - len(empty)}/{len(DEVICE_LAYERS)}", "all",
           "shapes " + ", ".join(f"{name} {count}" for name, count in device.items()))
    metal = {name: flat_count(top, counts, layer) for name, layer in METAL_LAYERS.items()}
    empty = [name for name, count in metal.items() if count == 0]
    result("metal", not empty, f"{len(METAL_LAYERS) - len(empty)}/{len(METAL_LAYERS)}", "all",
           "shapes " + ", ".join(f"{name} {count}" for name, count in metal.items()))
    upper = {name: flat_count(top, counts, layer) for name, layer in UPPER_LAYERS.items()}
    result("upper", sum(upper.values()) == 0, sum(upper.values()), 0,
           "shapes " + ", ".join(f"{name} {count}" for name, count in upper.items()))

    # Geometry against the partition's own GDS, cell by cell. Each shape must
    # be held as many times as in the partition's GDS: a stream that read the
    # partition's copy of a cell on top of the kit's (or of the top's own via)
    # holds its shapes twice, which the set of shapes alone does not show.
    source = quad.cell(cell_name)
    if source is None:
        result("geometry", False, "not_measured", "-", f"{quad_path} has no cell {cell_name}")
        return results
    source_counts = placements_below(quad, source)
    differ = []
    doubled = []
    held_top = 0
    held_quad = 0
    for index, times in source_counts.items():
        name = quad.cell(index).name
        other = top.cell(name)
        if other is None:
            differ.append(f"{name} missing")
            continue
        mine = shape_count(quad, quad.cell(index))
        theirs = shape_count(top, other)
        held_quad += sum(mine.values()) * times
        held_top += sum(theirs.values()) * times
        if set(mine) != set(theirs):
            differ.append(f"{name} shapes +{len(set(theirs) - set(mine))} -{len(set(mine) - set(theirs))}")
        elif mine != theirs:
            doubled.append(name)
        elif instance_set(quad, quad.cell(index)) != instance_set(top, other):
            differ.append(f"{name} placements")
    note = f"{len(source_counts)} cells, {len(differ)} differ"
    if differ:
        note += ": " + ", ".join(differ[:6])
    if doubled:
        note += (f"; {len(doubled)} cells hold their shapes more or fewer times than the partition's GDS"
                 f" (first {', '.join(doubled[:4])})")
    result("geometry", not differ and not doubled and held_top == held_quad,
           held_top, held_quad, note + "; shapes counted with every copy and placement")
    return results


def report(results, label):
    for name, passed, line in results:
        print(line)
    failed = [name for name, passed, line in results if not passed]
    print(f"check_gds_assembly {label}: {'FAIL ' + ' '.join(failed) if failed else 'PASS'}")
    return failed


# ============================================================================
# Self-test
# ============================================================================

# Tops assembled at run time from the partition's GDS, each with the check
# that must fail (None: every check must pass)
SELFTEST = [
    ("assembled",  None),
    ("abstract",   "device"),
    ("abstract",   "geometry"),
    ("missing",    "cell"),
    ("three",      "placements"),
    ("edited",     "geometry"),
    ("doubled",    "geometry"),
    ("upper",      "upper"),
    ("unreadable", "read"),
]


def build_case(case, quad_path, path, top_name, cell_name, placements):
    if case == "unreadable":
        with open(path, "wb") as stream:
            stream.write(b"not a stream file\n")
        return
    layout = read_layout(quad_path)
    cell = layout.cell(cell_name)
    if cell is None:
        raise Unmeasured(f"{quad_path} has no cell {cell_name}")
    box = cell.bbox()
    top = layout.create_cell(top_name)
    count = placements - 1 if case == "three" else placements
    for index in range(count):
        top.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(index * (box.width() + 8000), 0)))

    if case == "abstract":
        # Outline and pins only, as a LEF abstract streams
        cell.clear_insts()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype != PIN_DATATYPE and (info.layer, info.datatype) != BOUNDARY:
                cell.shapes(index).clear()
    elif case == "missing":
        cell.name = f"{cell_name}_abstract"
    elif case == "edited":
        shapes = cell.shapes(layer_index(layout, METAL_LAYERS["M3"]))
        shapes.erase(next(iter(shapes.each())))
    elif case == "doubled":
        # A standard cell read twice into one cell, as a stream that merges
        # the partition's GDS into the kit's cells by name holds it
        child = next(layout.cell(index) for index in cell.called_cells()
                     if layout.cell(index).name.endswith("_ASAP7_75t_R"))
        for index in layout.layer_indexes():
            copies = [shape for shape in child.shapes(index).each()]
            for shape in copies:
                child.shapes(index).insert(shape)
    elif case == "upper":
        layer = layout.layer(kdb.LayerInfo(*UPPER_LAYERS["M7"]))
        cell.shapes(layer).insert(kdb.Box(0, 0, 1000, 1000))

    options = kdb.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(path, options)


def selftest(quad_path, work, top_name, cell_name, placements):
    os.makedirs(work, exist_ok=True)
    wrong = []
    built = {}
    for case, must_fail in SELFTEST:
        path = os.path.join(work, f"{case}.gds")
        if case not in built:
            try:
                build_case(case, quad_path, path, top_name, cell_name, placements)
                built[case] = True
            except (Unmeasured, RuntimeError, StopIteration) as error:
                print(f"WRONG {case:10s} not built: {error}")
                wrong.append(case)
                continue
        try:
            results = check(path, quad_path, top_name, cell_name, placements)
        except Exception as error:
            results = [("check", False, f"FAIL check not_measured - {type(error).__name__}: {error}")]
        failed = [name for name, passed, line in results if not passed]
        right = not failed if must_fail is None else must_fail in failed
        lines = [line for name, passed, line in results if name == must_fail or (must_fail is None and not passed)]
        shown = lines[0] if lines else f"{must_fail or 'every check'} {'not reported' if must_fail else 'passed'}"
        print(f"{'ok   ' if right else 'WRONG'} {case:10s} {shown}")
        if not right:
            wrong.append(case)
    for case in built:
        os.remove(os.path.join(work, f"{case}.gds"))
    if wrong:
        print(f"SELFTEST FAIL {len(wrong)} of {len(SELFTEST)} cases: {', '.join(wrong)}")
        return 1
    print(f"SELFTEST PASS {len(SELFTEST)} cases")
    return 0


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Partition layouts inside the assembled top GDS")
    parser.add_argument("--top-gds", default=TOP_DEFAULT, help="assembled top GDS")
    parser.add_argument("--quad-gds", default=QUAD_DEFAULT, help="the partition's own GDS")
    parser.add_argument("--top-cell", default="rcs_top")
    parser.add_argument("--cell", default="rcs_quad", help="partition cell")
    parser.add_argument("--placements", type=int, default=4, help="placements of the partition in the top cell")
    parser.add_argument("--selftest", action="store_true", help="check tops built from the partition GDS instead")
    parser.add_argument("--work", default=WORK_DEFAULT, help="folder for the self-test's layouts")
    options = parser.parse_args()

    # Outside KLayout's Python, run again inside it
    if kdb is None:
        python = os.environ.get("PYTHON_EXE")
        if not python or os.path.realpath(python) == os.path.realpath(sys.executable):
            print("FAIL read not_measured - no klayout module; set PYTHON_EXE to KLayout's Python")
            return 1
        return os.spawnv(os.P_WAIT, python, [python, __file__] + sys.argv[1:])

    if options.selftest:
        return selftest(options.quad_gds, options.work, options.top_cell, options.cell, options.placements)
    try:
        results = check(options.top_gds, options.quad_gds, options.top_cell, options.cell, options.placements)
    except Exception as error:
        print(f"FAIL check not_measured - {type(error).__name__}: {error}")
        return 1
    return 1 if report(results, options.top_gds) else 0


if __name__ == "__main__":
    sys.exit(main())
