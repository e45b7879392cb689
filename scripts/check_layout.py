#!/usr/bin/env python3
import argparse
import csv
import glob
import json
import math
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import PAD_RING_INSIDE, UTILIZATION, overlap, read_settings  # noqa: E402

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TECH_LEF = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
GRID_STEP = 10.0          # um, bins of the supply shape index
TOUCH = 1e-3              # um, a node on a shape edge is inside it
IN_PAD_RING = -1.0
TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)
WIDE_LINE = 5.0           # um, TM2.bR: a line wider than this
WIDE_SPACE = 5.0          # um, TM2.bR: space to keep
PARALLEL_RUN = 50.0       # um, TM2.bR: only runs longer than this


# DATABASE SUMMARY (runs inside openroad -python)

def wire_shapes(odb, wire):
    """Yields (layer or via, box in DBU) for each segment, via and patch of a routed wire."""
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                name = (shape.getTechVia() or shape.getVia()).getName()
            else:
                name = shape.getTechLayer().getName()
            yield name, [shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()]


def dump(odb_path, keep_out_size, out_path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()

    def microns(shape):
        return [shape.xMin() / unit, shape.yMin() / unit, shape.xMax() / unit, shape.yMax() / unit]

    die = microns(block.getDieArea())
    keep_out = keep_out_box(die, keep_out_size)
    summary = {
        "die": die,
        "keep_out": keep_out,
        "core": microns(block.getCoreArea()),
        "instances": [],
        "wires": 0,
        "intruding_wires": [],
        "supplies": {},
    }
    for inst in block.getInsts():
        master = inst.getMaster()
        summary["instances"].append([inst.getName(), master.getName(), master.getType(), master.isBlock(),
                                     microns(inst.getBBox()), master.getWidth() * master.getHeight() / unit / unit])

    # Signal and clock wires
    area = [round(value * unit) for value in keep_out]
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = []
        if net.getWire():
            shapes.extend(wire_shapes(odb, net.getWire()))
        for swire in net.getSWires():
            for box in swire.getWires():
                name = (box.getTechVia() or box.getBlockVia()).getName() if box.isVia() else box.getTechLayer().getName()
                shapes.append((name, [box.xMin(), box.yMin(), box.xMax(), box.yMax()]))
        summary["wires"] += len(shapes)
        for layer, box in shapes:
            if overlap(box, area):
                summary["intruding_wires"].append([net.getName(), layer] + [value / unit for value in box])

    # Supply shapes
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        entry = {"wires": [], "vias": [], "feeds_core": False}
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    entry["wires"].append([box.getTechLayer().getName(), ""] + microns(box))
                    continue
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                cuts = []
                for part in via.getBoxes():
                    if part.getTechLayer().getType() == "CUT":
                        cuts.append(part)
                    else:
                        entry["wires"].append([part.getTechLayer().getName(), ""] + [
                            (part.xMin() + x) / unit, (part.yMin() + y) / unit,
                            (part.xMax() + x) / unit, (part.yMax() + y) / unit])
                cut_layer = cuts[0].getTechLayer().getName() if cuts else via.getName()
                entry["vias"].append([cut_layer, len(cuts)] + microns(box))
        for iterm in net.getITerms():
            inst = iterm.getInst()
            in_core = inst.getMaster().isBlock() or inst.getMaster().getType().startswith("CORE")
            entry["feeds_core"] = entry["feeds_core"] or in_core
            owner = "" if in_core else inst.getName()
            for layer, rect in iterm.getGeometries():
                entry["wires"].append([layer.getName(), owner] + microns(rect))
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    entry["wires"].append([box.getTechLayer().getName(), ""] + microns(box))
        summary["supplies"][net.getName()] = entry

    with open(out_path, "w") as handle:
        json.dump(summary, handle)


# REPORT

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.skipped = 0

    def result(self, name, passed, figure, details=()):
        if passed is None:
            self.skipped += 1
        elif passed:
            self.passed += 1
        else:
            self.failed += 1
        word = {None: "N/A", True: "PASS", False: "FAIL"}[passed]
        print(f"{word} {name}: {figure}")
        for line in details:
            print("    " + line)


# UTILIZATION

def keep_out_box(die, size):
    return [die[2] - PAD_RING_INSIDE - size, die[3] - PAD_RING_INSIDE - size,
            die[2] - PAD_RING_INSIDE, die[3] - PAD_RING_INSIDE]


def utilization(design, keep_out, report):
    core = design["core"]
    cells = [inst for inst in design["instances"] if inst[2].startswith("CORE")
             and inst[2] not in ("CORE_SPACER", "CORE_WELLTAP") and not re.search(r"fill|decap|tap", inst[1])]
    macros = [inst for inst in design["instances"] if inst[3]]
    inside = [max(core[0], keep_out[0]), max(core[1], keep_out[1]), min(core[2], keep_out[2]), min(core[3], keep_out[3])]
    lost = max(0.0, inside[2] - inside[0]) * max(0.0, inside[3] - inside[1])
    area = (core[2] - core[0]) * (core[3] - core[1]) - lost
    used = sum(inst[5] for inst in cells + macros)
    if area <= 0 or not cells or not macros:
        report.result("utilization", False, f"no figure ({len(cells)} cells, {len(macros)} macros, core {area:.0f} um2)")
        return
    report.result("utilization", True,
                  f"{100 * used / area:.2f}% ({len(cells)} cells and {len(macros)} macros, {used / 1e6:.3f} mm2 "
                  f"over {area / 1e6:.3f} mm2; {UTILIZATION}% at placement)")


# KEEP-OUT

def keep_out_check(design, keep_out, report):
    instances = [inst for inst in design["instances"] if overlap(inst[4], keep_out)]
    wires = design["intruding_wires"]
    details = [f"instance {inst[0]} ({inst[1]}) at {inst[4]}" for inst in instances[:5]]
    details += [f"wire of {wire[0]} on {wire[1]} at {[round(v, 3) for v in wire[2:]]}" for wire in wires[:5]]
    report.result("keep-out", not instances and not wires,
                  f"{len(instances)} instances and {len(wires)} signal wire shapes in {keep_out} "
                  f"({len(design['instances'])} instances and {design['wires']} wire shapes read)", details)


# CURRENT DENSITY

def read_limits(path):
    """Returns the layer order (routing and cut layers) and each layer's DC limit from a technology LEF."""
    order, limits, tables = [], {}, []
    layer = None
    for line in open(path):
        words = line.split("#")[0].split()
        if layer is None:
            if len(words) == 2 and words[0] == "LAYER":
                layer = words[1]
            continue
        if words[:2] == ["END", layer]:
            layer = None
        elif words[:1] == ["TYPE"] and words[1] in ("ROUTING", "CUT", "MASTERSLICE"):
            order.append(layer)
        elif words[:1] == ["DCCURRENTDENSITY"]:
            if len(words) == 4 and words[1] == "AVERAGE" and words[3] == ";":
                limits[layer] = float(words[2])
            else:
                tables.append(layer)
    return order, limits, tables


class ShapeIndex:
    def __init__(self, rows):
        self.bins = {}
        for row in rows:
            key, box = row[0], row[-4:]
            for i in range(int((box[0] - TOUCH) // GRID_STEP), int((box[2] + TOUCH) // GRID_STEP) + 1):
                for j in range(int((box[1] - TOUCH) // GRID_STEP), int((box[3] + TOUCH) // GRID_STEP) + 1):
                    self.bins.setdefault((key, i, j), []).append(row)

    def at(self, key, x, y):
        rows = self.bins.get((key, int(x // GRID_STEP), int(y // GRID_STEP)), [])
        return [row for row in rows if row[-4] - TOUCH <= x <= row[-2] + TOUCH and row[-3] - TOUCH <= y <= row[-1] + TOUCH]

    def near(self, key, x, y, reach):
        found = []
        for i in range(int((x - reach) // GRID_STEP), int((x + reach) // GRID_STEP) + 1):
            for j in range(int((y - reach) // GRID_STEP), int((y + reach) // GRID_STEP) + 1):
                found.extend(self.bins.get((key, i, j), []))
        return min(found, key=lambda row: math.dist((x, y), ((row[-4] + row[-2]) / 2, (row[-3] + row[-1]) / 2)), default=None)


def read_currents(path, layers):
    """Rows of (layer, x, y, layer, x, y, amperes); raises ValueError on any line it cannot read."""
    rows = []
    with open(path, newline="") as handle:
        for number, fields in enumerate(csv.reader(handle), 1):
            if number == 1:
                if fields != CURRENT_HEADER:
                    raise ValueError(f"{path}:1: header {fields}, expected {CURRENT_HEADER}")
                continue
            try:
                if len(fields) != 7 or fields[0] not in layers or fields[3] not in layers:
                    raise ValueError
                values = [float(fields[i]) for i in (1, 2, 4, 5, 6)]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise ValueError(f"{path}:{number}: cannot read {','.join(fields)!r}") from None
            rows.append((fields[0], values[0], values[1], fields[3], values[2], values[3], abs(values[4])))
    if len(rows) == 0:
        raise ValueError(f"{path}: no segments")
    return rows


def segment_width(shapes, start, end, vertical, horizontal):
    """Width of the conductor that carries a segment, across its direction (the smaller side if diagonal).

    The solver also joins pad, filler and corner pins that no shape of the database connects, by a resistor that
    stands for the supply bus inside the pad ring cells. Such a segment gives IN_PAD_RING.
    """
    def across(row):
        width, height = row[-2] - row[-4], row[-1] - row[-3]
        if horizontal and not vertical:
            return height
        if vertical and not horizontal:
            return width
        return min(width, height)

    first = [tuple(row) for row in shapes.at(start[0], start[1], start[2])]
    second = [tuple(row) for row in shapes.at(end[0], end[1], end[2])]
    common = set(first) & set(second)
    if common:
        return max(across(row) for row in common)
    if any(touches(a[-4:], b[-4:]) for a in first for b in second):
        return min(max(across(row) for row in first), max(across(row) for row in second))
    if {row[1] for row in first} - {""} and {row[1] for row in second} - {""}:
        return IN_PAD_RING
    return None


def touches(a, b):
    return a[0] <= b[2] + TOUCH and b[0] <= a[2] + TOUCH and a[1] <= b[3] + TOUCH and b[1] <= a[3] + TOUCH


def current_density(design, odb, folder, lef, report):
    name = "current density"
    if not os.path.exists(lef):
        report.result(name, False, f"technology LEF {lef} is missing")
        return
    order, limits, tables = read_limits(lef)
    stems = {re.sub(r"[^\w.!-]", "_", net): net for net in design["supplies"]}
    files = sorted(glob.glob(os.path.join(folder, "*.current.csv")))
    found = {os.path.basename(path)[:-len(".current.csv")]: path for path in files}
    wanted = [stem for stem, net in stems.items() if design["supplies"][net]["feeds_core"]]
    problems = [f"no {stem}.current.csv in {folder}" for stem in wanted if stem not in found]
    problems += [f"{path} names no supply net of the database" for stem, path in found.items() if stem not in stems]
    problems += [f"the DC limit of {layer} is a table, which is not read" for layer in tables]
    problems += [f"{path} is older than {odb}" for path in files if os.path.getmtime(path) < os.path.getmtime(odb)]
    worst = {}
    segments = 0
    in_ring = 0
    in_ring_amperes = 0.0
    for stem, path in sorted(found.items()):
        if stem not in stems:
            continue
        net = stems[stem]
        supply = design["supplies"][net]
        try:
            rows = read_currents(path, order)
        except ValueError as error:
            problems.append(str(error))
            continue
        segments += len(rows)
        wires = ShapeIndex(supply["wires"])
        vias = ShapeIndex(supply["vias"])
        through = {}
        unmatched = []
        for row in rows:
            start, end, amperes = row[0:3], row[3:6], row[6]
            if start[0] == end[0]:
                layer = start[0]
                width = segment_width(wires, start, end, start[1] == end[1], start[2] == end[2])
                if width == IN_PAD_RING:
                    in_ring += 1
                    in_ring_amperes = max(in_ring_amperes, amperes)
                    continue
                if layer not in limits or not width:
                    unmatched.append(row)
                    continue
                ratio = 1e3 * amperes / (width * limits[layer])
                place = f"{1e3 * amperes:.3g} mA in {width:g} um at ({start[1]:g}, {start[2]:g})"
                if ratio > worst.get((net, layer), (-1,))[0]:
                    worst[(net, layer)] = (ratio, place)
                continue
            low, high = sorted((order.index(start[0]), order.index(end[0])))
            if high != low + 2:
                unmatched.append(row)
                continue
            cut = order[low + 1]
            middle = ((start[1] + end[1]) / 2, (start[2] + end[2]) / 2)
            candidates = (vias.at(cut, start[1], start[2]) or vias.at(cut, end[1], end[2])
                          or vias.at(cut, *middle))
            via = candidates[0] if candidates else vias.near(cut, *middle, math.dist(start[1:], end[1:]) + 1)
            if via is None or via[1] == 0 or cut not in limits:
                unmatched.append(row)
                continue
            # The solver can join one via array at several nodes, so the rows of one array add up.
            key = tuple(via)
            through[key] = through.get(key, 0.0) + amperes
        for via, amperes in through.items():
            cut, cuts = via[0], via[1]
            ratio = 1e3 * amperes / (cuts * limits[cut])
            place = f"{1e3 * amperes:.3g} mA through {cuts} cuts at ({via[2]:g}, {via[3]:g})"
            if ratio > worst.get((net, cut), (-1,))[0]:
                worst[(net, cut)] = (ratio, place)
        if unmatched:
            sample = unmatched[0]
            problems.append(f"{len(unmatched)} rows of {os.path.basename(path)} meet no {net} shape of the database "
                            f"or layer limit, e.g. {sample}")
    over = [key for key, value in worst.items() if value[0] > 1.0]
    details = [f"{net:6} {layer:10} {ratio:7.3f}  {place}" for (net, layer), (ratio, place) in sorted(worst.items())]
    details += problems
    top = max(worst.values(), default=(0.0, ""))
    report.result(name, bool(worst) and not problems and not over,
                  f"worst {top[0]:.3f} of the DC limit over {segments} segments in {len(found)} files, "
                  f"{len(over)} layers over 1.0; {in_ring} segments inside pad ring cells left out "
                  f"(at most {1e3 * in_ring_amperes:.3g} mA)", details)


# TOPMETAL2 SPACING

def topmetal2_spacing(gds, report):
    name = "TopMetal2 wide-line spacing (TM2.bR)"
    if not os.path.exists(gds):
        report.result(name, False, f"{gds} is missing")
        return
    try:
        import klayout.db as kdb
    except ImportError as error:
        report.result(name, False, f"klayout.db cannot be imported ({error})")
        return
    layout = kdb.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        report.result(name, False, f"{gds} cannot be read ({error})")
        return
    tops = layout.top_cells()
    if len(tops) != 1:
        report.result(name, False, f"{gds} has {len(tops)} top cells")
        return
    top = tops[0]
    dbu = layout.dbu
    metal = kdb.Region(top.begin_shapes_rec(layout.layer(*TOPMETAL2)))
    inductor = kdb.Region(top.begin_shapes_rec(layout.layer(*INDUCTOR)))
    if metal.is_empty():
        report.result(name, False, f"{gds} has no TopMetal2")
        return

    # Wide parts and their neighbours, as the kit's deck defines TM2.bR
    # The wide parts are drawn on TopMetal2 itself, so their edges lie on the layer's own edges and shield every
    # neighbour in a shielded check, which is why the deck's rule reports nothing even at 4 um. Shielding is off here.
    half = round(WIDE_LINE / 2 / dbu)
    wide = (metal - inductor).sized(-half).sized(half)
    run = round((PARALLEL_RUN + 0.001) / dbu)

    def closer(distance):
        return metal.separation_check(wide, round(distance / dbu), metrics=kdb.Metrics.Euclidian,
                                      min_projection=run, shielded=False)

    pairs = closer(WIDE_SPACE)
    close = closer(4 * WIDE_SPACE)
    nearest = min((pair.distance() * dbu for pair in close.each()), default=None)
    details = [f"{pair.distance() * dbu:.3f} um at {pair.first.bbox().to_dtype(dbu)}"
               for pair in list(pairs.each())[:5]]
    figure = f"{pairs.count()} edge pairs under {WIDE_SPACE} um along over {PARALLEL_RUN} um; {wide.count()} wide parts"
    figure += f", nearest neighbour {nearest:.3f} um" if nearest is not None else f", none within {4 * WIDE_SPACE} um"
    report.result(name, pairs.is_empty(), figure, details)


# CLOCK-PIN SLEW

def clock_slew(sdc_folder, report):
    name = "clock-pin slew"
    files = sorted(glob.glob(os.path.join(sdc_folder, "*.sdc")))
    if not files:
        report.result(name, False, f"no SDC in {sdc_folder}")
        return
    limits = []
    for path in files:
        text = open(path).read().replace("\\\n", " ")
        for line in text.splitlines():
            line = line.split("#")[0]
            if re.search(r"\bset_max_transition\b", line) and "-clock_path" in line:
                limits.append(f"{os.path.basename(path)}: {line.strip()}")
    if not limits:
        report.result(name, None, f"not applicable, since no SDC in {sdc_folder} sets set_max_transition -clock_path "
                                  f"({len(files)} files read)")
        return
    # A clock-path limit needs the slew at every clock-tree pin per corner and mode, which this script does not time.
    report.result(name, False, f"{len(limits)} clock-path slew limits set, and their measurement is missing", limits)


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Layout checks left to the project; paths count from the project root.")
    parser.add_argument("--odb", default="build/flow/results/6_final.odb")
    parser.add_argument("--gds", default="build/flow/results/6_sealed.gds")
    parser.add_argument("--ir", default="build/signoff/twe_chip/ir")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--sdc", default="flow/sdc")
    parser.add_argument("--lef", default=TECH_LEF)
    parser.add_argument("--dump", help=argparse.SUPPRESS)
    parser.add_argument("--keep-out-size", type=float, help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    if arguments.dump:
        dump(arguments.odb, arguments.keep_out_size, arguments.dump)
        return 0

    os.chdir(PROJECT_DIR)
    report = Report()
    settings = read_settings(arguments.config) if os.path.exists(arguments.config) else {}
    design = None
    reason = None
    if "KEEP_OUT_SIZE" not in settings:
        reason = f"KEEP_OUT_SIZE not found in {arguments.config}"
    elif not os.path.exists(arguments.odb):
        reason = f"{arguments.odb} is missing"
    else:
        with tempfile.TemporaryDirectory() as folder:
            summary = os.path.join(folder, "design.json")
            command = ["openroad", "-no_splash", "-python", "-exit", os.path.abspath(__file__), "--odb",
                       os.path.abspath(arguments.odb), "--dump", summary, "--keep-out-size", settings["KEEP_OUT_SIZE"]]
            try:
                result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
                if result.returncode == 0 and os.path.exists(summary):
                    design = json.load(open(summary))
                else:
                    print(result.stdout[-2000:], result.stderr[-2000:])
            except (OSError, subprocess.TimeoutExpired) as error:
                print(error)
        reason = f"{arguments.odb} could not be read"
    if design is None:
        for name in ("utilization", "keep-out", "current density"):
            report.result(name, False, reason)
    else:
        keep_out = design["keep_out"]
        utilization(design, keep_out, report)
        keep_out_check(design, keep_out, report)
        current_density(design, arguments.odb, arguments.ir, os.path.expandvars(arguments.lef), report)
    topmetal2_spacing(arguments.gds, report)
    clock_slew(arguments.sdc, report)
    print(f"{report.passed} passed, {report.failed} failed, {report.skipped} skipped")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
