#!/usr/bin/env python3
# ============================================================================
# open_reserved_tracks.py  Reserved M7 bands left open in the top's abstract
# ============================================================================

import argparse
import os
import re
import sys

try:
    import klayout.db as kdb
except ImportError:
    kdb = None

# The abstract writer covers every layer that the block uses with one
# obstruction, M7 included, which would keep the chip top out of the bands
# that the block reserves for it. The block's own M7 wires and straps stay
# out of those bands (they are routing blockages in its database), so the
# hand-off abstract takes the bands out of its M7 obstruction, once the
# layout is seen to hold no M7 inside them.
LAYER     = "M7"
GDS_LAYER = (70, 0)

UNITS     = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")
DIEAREA   = re.compile(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;")
BLOCKAGE  = re.compile(r"^\s*-\s+LAYER\s+(\S+)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;")
RECT      = re.compile(r"^(\s*)RECT\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*;\s*$")
LEF_LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


class Unmet(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

# Reserved bands, the database's routing blockages on the layer, in um
def read_bands(def_path):
    if not os.path.isfile(def_path):
        raise Unmet(f"no DEF {def_path}")
    units = None
    die = None
    bands = []
    inside = False
    with open(def_path) as stream:
        for line in stream:
            if units is None:
                match = UNITS.match(line)
                if match:
                    units = int(match.group(1))
                    continue
            if die is None and units is not None:
                match = DIEAREA.match(line)
                if match:
                    die = tuple(int(value) / units for value in match.groups())
                    continue
            if line.startswith("BLOCKAGES"):
                inside = True
                continue
            if line.startswith("END BLOCKAGES"):
                break
            if inside:
                match = BLOCKAGE.match(line)
                if not match:
                    raise Unmet(f"unparsed blockage in {def_path}: {line.strip()!r}")
                if match.group(1) == LAYER:
                    x0, y0, x1, y1 = (int(value) / units for value in match.groups()[1:])
                    bands.append((x0, y0, x1, y1))
    if units is None or die is None:
        raise Unmet(f"{def_path} has no UNITS or DIEAREA line")
    if not bands:
        raise Unmet(f"{def_path} has no {LAYER} routing blockage, so no band is reserved")
    for x0, y0, x1, y1 in bands:
        if y0 > die[1] or y1 < die[3]:
            raise Unmet(f"the band from {x0:g} to {x1:g} um does not cross the whole block")
    return sorted(bands)


# Shapes of the layer inside a band, over the whole top hierarchy
def shapes_in_bands(gds_path, bands):
    if not os.path.isfile(gds_path):
        raise Unmet(f"no GDS {gds_path}")
    layout = kdb.Layout()
    layout.read(gds_path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unmet(f"{gds_path} has {len(tops)} top cells")
    index = layout.find_layer(kdb.LayerInfo(*GDS_LAYER))
    if index is None:
        return 0, 0
    shapes = kdb.Region(tops[0].begin_shapes_rec(index))
    reserved = kdb.Region()
    for x0, y0, x1, y1 in bands:
        reserved.insert(kdb.DBox(x0, y0, x1, y1).to_itype(layout.dbu))
    return (shapes & reserved).count(), shapes.count()


# ============================================================================
# Abstract
# ============================================================================

def cut(rect, bands):
    x0, y0, x1, y1 = rect
    pieces = []
    left = x0
    for bx0, by0, bx1, by1 in bands:
        if bx1 <= left or bx0 >= x1:
            continue
        if bx0 > left:
            pieces.append((left, y0, bx0, y1))
        left = max(left, bx1)
    if left < x1:
        pieces.append((left, y0, x1, y1))
    return pieces


def open_bands(lef_path, out_path, bands):
    if not os.path.isfile(lef_path):
        raise Unmet(f"no LEF {lef_path}")
    with open(lef_path) as stream:
        lines = stream.read().split("\n")
    output = []
    in_obs = False
    layer = None
    cut_rects = 0
    written = 0
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
        elif in_obs and stripped == "END":
            in_obs = False
        elif in_obs:
            match = LEF_LAYER.match(line)
            if match:
                layer = match.group(1)
            else:
                match = RECT.match(line)
                if match and layer == LAYER:
                    indent = match.group(1)
                    rect = tuple(float(value) for value in match.groups()[1:])
                    cut_rects += 1
                    for piece in cut(rect, bands):
                        output.append(f"{indent}RECT  {piece[0]:g} {piece[1]:g} {piece[2]:g} {piece[3]:g} ;")
                        written += 1
                    continue
        output.append(line)
    if cut_rects == 0:
        raise Unmet(f"{lef_path} has no {LAYER} obstruction to open")
    with open(out_path, "w") as stream:
        stream.write("\n".join(output))
    return cut_rects, written


def run(lef_path, def_path, gds_path, out_path):
    bands = read_bands(def_path)
    inside, total = shapes_in_bands(gds_path, bands)
    if inside:
        raise Unmet(f"{inside} of {total} {LAYER} shapes of the layout lie inside the reserved bands")
    cut_rects, written = open_bands(lef_path, out_path, bands)
    return (f"{len(bands)} bands from {bands[0][0]:g} to {bands[-1][2]:g} um, no {LAYER} shape of {total} inside;"
            f" {cut_rects} {LAYER} obstruction cut into {written}")


# ============================================================================
# Self-test
# ============================================================================

TOY_DEF = """VERSION 5.8 ;
DESIGN toy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 10000 ) ;
{blockages}END DESIGN
"""
TOY_LEF = """MACRO toy
  SIZE 30 BY 10 ;
  OBS
    LAYER M6 ;
      RECT  0 0 30 10 ;
{obstruction}  END
END toy
"""


def toy_inputs(folder, case):
    bands = "" if case == "no_bands" else (
        "BLOCKAGES 3 ;\n"
        "    - LAYER M7 RECT ( 0 0 ) ( 4000 10000 ) ;\n"
        "    - LAYER M7 RECT ( 12000 0 ) ( 16000 10000 ) ;\n"
        f"    - LAYER M7 RECT ( 24000 0 ) ( 28000 {6000 if case == 'short_band' else 10000} ) ;\n"
        "END BLOCKAGES\n")
    obstruction = "" if case == "no_obstruction" else "    LAYER M7 ;\n      RECT  -0.15 -0.15 29 10.15 ;\n"
    paths = {name: os.path.join(folder, f"{case}.{name}") for name in ("def", "lef", "gds", "out")}
    with open(paths["def"], "w") as stream:
        stream.write(TOY_DEF.format(blockages=bands))
    with open(paths["lef"], "w") as stream:
        stream.write(TOY_LEF.format(obstruction=obstruction))
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("toy")
    strap = layout.layer(kdb.LayerInfo(*GDS_LAYER))
    top.shapes(strap).insert(kdb.DBox(5.0, 0, 5.544, 10).to_itype(layout.dbu))
    if case == "wire_in_band":
        top.shapes(strap).insert(kdb.DBox(13.0, 2, 13.032, 8).to_itype(layout.dbu))
    layout.write(paths["gds"])
    return paths


# Case and the text its failure must hold (None: it must pass)
SELFTEST = [
    ("good",           None),
    ("wire_in_band",   "inside the reserved bands"),
    ("no_bands",       "no band is reserved"),
    ("no_obstruction", "no M7 obstruction"),
    ("short_band",     "does not cross the whole block"),
]


def selftest(folder):
    os.makedirs(folder, exist_ok=True)
    wrong = []
    for case, reason in SELFTEST:
        paths = toy_inputs(folder, case)
        try:
            note = run(paths["lef"], paths["def"], paths["gds"], paths["out"])
            passed = True
            if case == "good":
                with open(paths["out"]) as stream:
                    rects = [line.split()[1:5] for line in stream if "RECT" in line]
                expected = [["0", "0", "30", "10"], ["-0.15", "-0.15", "0", "10.15"], ["4", "-0.15", "12", "10.15"],
                            ["16", "-0.15", "24", "10.15"], ["28", "-0.15", "29", "10.15"]]
                if rects != expected:
                    passed, note = False, f"obstructions {rects}, expected {expected}"
        except Unmet as error:
            passed, note = False, str(error)
        right = passed if reason is None else (not passed and reason in note)
        print(f"{'ok   ' if right else 'WRONG'} {case:15s} {'PASS' if passed else 'FAIL'} {note}")
        if not right:
            wrong.append(case)
        for path in paths.values():
            if os.path.exists(path):
                os.remove(path)
    if wrong:
        print(f"SELFTEST FAIL {len(wrong)} of {len(SELFTEST)} cases: {', '.join(wrong)}")
        return 1
    print(f"SELFTEST PASS {len(SELFTEST)} cases")
    return 0


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Reserved M7 bands left open in the top's abstract")
    parser.add_argument("--lef", help="abstract of the top from its final database")
    parser.add_argument("--def", dest="def_path", help="final DEF of the top, for the reserved bands")
    parser.add_argument("--gds", help="final GDS of the top, which must hold no M7 inside a band")
    parser.add_argument("--out", help="abstract with the bands open")
    parser.add_argument("--selftest", action="store_true", help="run on small inputs built at run time")
    parser.add_argument("--work", default="build/checks/reserved_tracks", help="folder for the self-test's inputs")
    options = parser.parse_args()

    if kdb is None:
        python = os.environ.get("PYTHON_EXE")
        if not python or os.path.realpath(python) == os.path.realpath(sys.executable):
            print("FAIL reserved tracks: no klayout module; set PYTHON_EXE to KLayout's Python")
            return 1
        return os.spawnv(os.P_WAIT, python, [python, __file__] + sys.argv[1:])

    if options.selftest:
        return selftest(options.work)
    if not all((options.lef, options.def_path, options.gds, options.out)):
        parser.error("--lef, --def, --gds and --out are needed")
    try:
        note = run(options.lef, options.def_path, options.gds, options.out)
    except Unmet as error:
        print(f"FAIL reserved tracks: {error}")
        return 1
    print(f"PASS reserved tracks: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
