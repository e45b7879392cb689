import math
import time

import pya

started = time.time()
threads = int(globals().get("threads", 4))


def um(value):
    return int(round(value / layout.dbu))


def report(step):
    print(f"{step}: {time.time() - started:.0f} s, {pya.Timer.memory_size() / 2**20:.0f} MB", flush=True)


# INPUT
layout = pya.Layout()
layout.read(input)
if [cell.name for cell in layout.top_cells()] != ["twe_chip"]:
    raise RuntimeError(f"{input}: top cells {[cell.name for cell in layout.top_cells()]}, expected twe_chip alone")
top = layout.top_cell()
die = pya.Region(top.shapes(layout.layer(189, 4))).bbox()
if die.empty():
    raise RuntimeError(f"{input}: twe_chip has no die outline on 189/4")
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    raise RuntimeError("no SG13_dev PCell library; run klayout -n sg13g2 with KLAYOUT_PATH at the kit's klayout folder")
report("read")

# CELL OUTLINES
# Standard cells are one row high. Everything taller is a macro, pad, corner, pad filler or bond pad.
standard_outlines = pya.Region()
hard_outlines = pya.Region()
hard_cells = set()
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        continue
    if cell.bbox().height() < um(10):
        standard_outlines.insert(instance.bbox())
    else:
        hard_outlines.insert(instance.bbox())
        hard_cells.add(cell.cell_index())
all_outlines = standard_outlines + hard_outlines
all_outlines.merge()
hard_outlines.merge()

# North-east keep-out, from the inside corner of the pad ring, reserved for the process monitor.
keep_out_size = um(float(globals().get("keep_out", 350)))
pad_ring = max(hard_outlines.sized(1).merged().each(), key=lambda polygon: polygon.bbox().area())
ring_inside = pya.Region(pad_ring).holes().bbox()
if ring_inside.empty():
    raise RuntimeError("the pad ring is not closed, so its inside corner is unknown")
ring_inside.enlarge(1, 1)
keep_out = pya.Box(ring_inside.p2 - pya.Vector(keep_out_size, keep_out_size), ring_inside.p2)
print(f"keep-out {keep_out.to_dtype(layout.dbu)}")
for number in [1, 5, 8, 10, 30, 50, 67, 126, 134]:
    flow_fill = pya.Region(top.begin_shapes_rec_overlapping(layout.layer(number, 22), keep_out))
    if not flow_fill.is_empty():
        print(f"WARNING: the keep-out already holds {flow_fill.count()} fill shapes on {number}/22")
report("cell outlines")

# DENSITY RULES
# Layers as the kit's density deck counts them, with its global and 800 um window limits.
density_rules = {
    "Activ": ([(1, 0), (1, 20), (1, 22)], (0.35, 0.55), (0.25, 0.65)),
    "GatPoly": ([(5, 0), (5, 22)], (0.15, 1.0), None),
    "Metal1": ([(8, 0), (8, 22)], (0.35, 0.60), (0.25, 0.75)),
    "Metal2": ([(10, 0), (10, 22)], (0.35, 0.60), (0.25, 0.75)),
    "Metal3": ([(30, 0), (30, 22)], (0.35, 0.60), (0.25, 0.75)),
    "Metal4": ([(50, 0), (50, 22)], (0.35, 0.60), (0.25, 0.75)),
    "Metal5": ([(67, 0), (67, 22)], (0.35, 0.60), (0.25, 0.75)),
    "TopMetal1": ([(126, 0), (126, 22)], (0.25, 0.70), None),
    "TopMetal2": ([(134, 0), (134, 22)], (0.25, 0.70), None),
}
window = um(800)
window_step = um(400)


class TileValues(pya.TileOutputReceiver):
    def __init__(self):
        super().__init__()
        self.values = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.values[(ix, iy)] = obj


def window_starts(length):
    count = max(1 + (length - window) // window_step, 1)
    starts = [index * window_step for index in range(count)]
    if length > window + (count - 1) * window_step:
        starts.append(length - window)
    return starts


# Per-tile areas on a grid that every window edge of the deck falls on.
def measure(title):
    grid = math.gcd(window_step, die.width() - window, die.height() - window)
    processor = pya.TilingProcessor()
    processor.dbu = layout.dbu
    processor.frame = die.to_dtype(layout.dbu)
    processor.tile_origin(die.left * layout.dbu, die.bottom * layout.dbu)
    processor.tile_size(grid * layout.dbu, grid * layout.dbu)
    processor.threads = threads
    areas = {}
    for name, (sources, _, _) in density_rules.items():
        terms = []
        for number, datatype in sources:
            terms.append(f"layer_{number}_{datatype}")
            processor.input(terms[-1], layout, top.cell_index(), layout.layer(number, datatype))
        areas[name] = TileValues()
        processor.output(name, areas[name])
        processor.queue(f"_output({name}, to_f(({' + '.join(terms)}).area(_tile.bbox)))")
    processor.execute(title)

    print(f"{title.upper()}")
    print(f"  {'layer':10} {'global':>7} {'window min':>10} {'window max':>10} {'keep-out':>9}  limits")
    result = {}
    span = window // grid
    for name, (_, global_limits, window_limits) in density_rules.items():
        values = areas[name].values
        total = sum(values.values()) / die.area()
        windows = []
        for x in window_starts(die.width()):
            for y in window_starts(die.height()):
                covered = sum(values.get((x // grid + i, y // grid + j), 0.0) for i in range(span) for j in range(span))
                windows.append((covered / window**2, pya.Box(die.left + x, die.bottom + y,
                                                             die.left + x + window, die.bottom + y + window)))
        densities = [density for density, _ in windows]
        near_keep_out = min(density for density, box in windows if box.overlaps(keep_out))
        limits = f"global {global_limits[0]:.0%} to {global_limits[1]:.0%}"
        failed = not global_limits[0] <= total <= global_limits[1]
        if window_limits:
            limits += f", window {window_limits[0]:.0%} to {window_limits[1]:.0%}"
            failed = failed or not window_limits[0] <= min(densities) <= max(densities) <= window_limits[1]
        print(f"  {name:10} {total:7.1%} {min(densities):10.1%} {max(densities):10.1%} {near_keep_out:9.1%}  {limits}"
              f"{'  FAIL' if failed else ''}")
        if window_limits:
            outside = sorted((density, box.left, box.bottom) for density, box in windows
                             if not window_limits[0] <= density <= window_limits[1])
            for density, x, y in outside[:3] + outside[3:][-3:]:
                print(f"    window at {x * layout.dbu:.0f} {y * layout.dbu:.0f} um: {density:.1%}")
        result[name] = failed
    report(title)
    return result


under_before = measure("Density before fill")

# SEAL RING
# The kit's sealring PCell spans the die once its edgeBox margin is added back on each side, as the kit's
# sealring script places it.
sealring = library.layout().pcell_declaration("sealring")
edge_box = float(next(parameter.default for parameter in sealring.get_parameters()
                      if parameter.name == "edgeBox").rstrip("u"))
seal = layout.add_pcell_variant(library, sealring.id(), {
    "l": f"{die.width() * layout.dbu - 2 * edge_box}u",
    "w": f"{die.height() * layout.dbu - 2 * edge_box}u",
})
top.insert(pya.CellInstArray(seal, pya.Trans(die.p1 - pya.Point())))

seal_inside = pya.Region(layout.cell(seal).begin_shapes_rec(layout.layer(39, 0))).holes()
seal_inside.move(die.p1 - pya.Point())
if seal_inside.count() != 1:
    raise RuntimeError(f"seal ring has {seal_inside.count()} openings, expected one")
frame = seal_inside.sized(-um(4.9))  # Seal.b, also enough for every fill spacing rule
report("seal ring")

# FILL PATTERNS
# Each stage fills what the stage before left, the first on one raster for the whole die and the second fitted
# to each remaining piece. Activ squares carry a GatPoly bar that ends 0.5 um past them (GFil.j asks for 0.18)
# and covers half its area. The metals' second stage is a 1.2 um bar along the layer's routing direction (Metal2
# and Metal4 vertical, Metal1, Metal3 and Metal5 horizontal), so that it fits between routed wires. Bars across
# the wires found almost no room over the logic, and Metal2 ended at 30% against the 35% global limit. Metal2
# takes a third stage of 1 x 2 um bars, since windows over the lanes and bank macros stayed under 25% without it.
fill_patterns = {
    "Activ": [([((1, 22), 0.5, 0.0, 4.0, 3.4), ((5, 22), 0.0, 0.5, 5.0, 2.4)], 6.0, 4.0)],
    "Metal1": [([((8, 22), 0, 0, 5.0, 5.0)], 5.6, 5.6), ([((8, 22), 0, 0, 5.0, 1.2)], 5.6, 1.8)],
    "Metal2": [([((10, 22), 0, 0, 5.0, 5.0)], 5.6, 5.6), ([((10, 22), 0, 0, 1.2, 5.0)], 1.8, 5.6),
               ([((10, 22), 0, 0, 1.0, 2.0)], 1.6, 2.6)],
    "Metal3": [([((30, 22), 0, 0, 5.0, 5.0)], 5.6, 5.6), ([((30, 22), 0, 0, 5.0, 1.2)], 5.6, 1.8)],
    "Metal4": [([((50, 22), 0, 0, 5.0, 5.0)], 5.6, 5.6), ([((50, 22), 0, 0, 1.2, 5.0)], 1.8, 5.6)],
    "Metal5": [([((67, 22), 0, 0, 5.0, 5.0)], 5.6, 5.6), ([((67, 22), 0, 0, 5.0, 1.2)], 5.6, 1.8)],
    "TopMetal1": [([((126, 22), 0, 0, 10.0, 5.0)], 13.0, 8.0)],
    "TopMetal2": [([((134, 22), 0, 0, 5.0, 10.0)], 8.0, 13.0)],
}

# Space from fill to cell outlines and to drawn and fill shapes of its own layer.
device_space = (1.5, 0.8)  # AFil.i, the widest of AFil.c to AFil.i and GFil.d to GFil.f; GFil.c
metal_space = (0.5, 0.6)  # MFil.c asks for 0.42 to drawn metal; the kit's fill rules for 0.6 between fill shapes
top_metal_space = (4.9, 3.0)  # fill.json, above TM1Fil.c and TM1Fil.b, TM2Fil.c and TM2Fil.b


def shapes_outside(number, datatype, skipped):
    iterator = top.begin_shapes_rec(layout.layer(number, datatype))
    iterator.unselect_cells(list(skipped))
    return iterator


def fill(name, blocks, fill_space):
    stages = fill_patterns[name]

    # Free area by tiles. The tiles are whole multiples of the first stage's pitch on its raster origin,
    # so no fill position of that stage straddles a tile edge.
    _, pitch_x, pitch_y = stages[0]
    origin = frame.bbox().p1
    border = max(space for _, space in blocks) + 1
    processor = pya.TilingProcessor()
    processor.dbu = layout.dbu
    processor.frame = frame.bbox().to_dtype(layout.dbu)
    processor.tile_origin(origin.x * layout.dbu, origin.y * layout.dbu)
    processor.tile_size(round(200 / pitch_x) * pitch_x, round(200 / pitch_y) * pitch_y)
    processor.tile_border(border, border)
    processor.threads = threads
    processor.input("frame", frame)
    keep_out_region = pya.Region(keep_out)
    processor.input("keep_out", keep_out_region)
    expression = "(_tile & frame) - keep_out"
    for index, (source, space) in enumerate(blocks):
        processor.input(f"block_{index}", source)
        expression += f" - block_{index}.sized({um(space)})"
    free = pya.Region()
    processor.output("free", free)
    processor.queue(f"_output(free, {expression})")
    processor.execute(f"{name} fill area")

    # Stages
    stage_cells = {}
    for stage, (shapes, pitch_x, pitch_y) in enumerate(stages):
        cell = layout.create_cell(f"twe_chip_fill_{name}_{stage}")
        for (number, datatype), left, bottom, width, height in shapes:
            cell.shapes(layout.layer(number, datatype)).insert(
                pya.Box(um(left), um(bottom), um(left + width), um(bottom + height)))
        remaining = pya.Region()
        unfilled = pya.Region()
        top.fill_region(free, cell.cell_index(), cell.bbox(), pya.Vector(um(pitch_x), 0), pya.Vector(0, um(pitch_y)),
                        origin, remaining, pya.Vector(um(fill_space), um(fill_space)), unfilled)
        count = sum(parent.inst().size() for parent in cell.each_parent_inst())
        print(f"{name} stage {stage + 1}: {count} fill cells on a {pitch_x} x {pitch_y} um pitch")
        free = remaining + unfilled
        origin = None
        stage_cells[cell.cell_index()] = stage

    # CLOSE PIECES
    # A stage after the first is fitted to each remaining piece on its own, so the bars of two pieces that meet at
    # a wire's end can come closer than the fill rules allow (M2Fil.b, 0.42 um, broken 50 times on Metal2 of the
    # first sealed GDS of this fill). Of each such pair the bar of the later stage, or either bar of one stage,
    # is removed.
    if len(stages) > 1:
        number, datatype = stages[0][0][0][0]
        fills = pya.Region(shapes_outside(number, datatype, hard_cells))
        close = fills.space_check(um(fill_space))
        removed = 0
        for pair in close.each():
            box = pair.bbox().enlarged(1, 1)
            for inst in list(top.each_touching_inst(box)):
                if inst.cell_index in stage_cells and inst.is_regular_array():
                    inst.explode()
            pieces = [inst for inst in top.each_touching_inst(box)
                      if inst.cell_index in stage_cells and inst.bbox().touches(box)]
            if len(pieces) < 2:
                continue
            pieces.sort(key=lambda inst: stage_cells[inst.cell_index])
            pieces[-1].delete()
            removed += 1
        left = pya.Region(shapes_outside(number, datatype, hard_cells)).space_check(um(fill_space)).count()
        print(f"{name}: {close.count()} fill pairs under {fill_space} um, {removed} bars removed, {left} pairs left")
        if left:
            raise SystemExit(f"{name}: {left} fill pairs under {fill_space} um after the removal")
    report(f"{name} fill")


# ACTIV AND GATPOLY
# Device fill keeps out of every cell outline, standard cells included.
fill("Activ", [(all_outlines, device_space[0])], device_space[1])

# METALS
# Metal fill keeps out of macros and pads and fills over standard cells, between their own shapes.
for name in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]:
    if not under_before[name]:
        print(f"{name}: meets its density rules, not filled")
        continue
    number = density_rules[name][0][0][0]
    drawn_space, fill_space = top_metal_space if name.startswith("Top") else metal_space
    fill(name, [
        (hard_outlines, drawn_space),
        (shapes_outside(number, 0, hard_cells), drawn_space),
        (shapes_outside(number, 22, hard_cells), fill_space),
    ], fill_space)

# NO-FILL MARKS
# The keep-out is marked no-fill on every filled layer, so that later fill runs leave it free as well.
for number in [1, 5, 8, 10, 30, 50, 67, 126, 134]:
    top.shapes(layout.layer(number, 23)).insert(keep_out)

measure("Density after fill")

# OUTPUT
options = pya.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(output, options)
report(f"written {output}")
