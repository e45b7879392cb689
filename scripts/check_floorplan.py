#!/usr/bin/env python3
"""Holds the placed chip and the flow settings to the floorplan and scan targets.

Run from the project root after `make place`. The database is read by OpenROAD's Python (this file runs itself
under `openroad -python` to write a summary), and the checks run here.
"""
import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tempfile

UTILIZATION = 52.0         # percent, standard cells and macros over the core less the keep-out
UTILIZATION_MARGIN = 2.0   # points either side
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PAD_RING_INSIDE = 70 + 70 + 180   # bond pad, seal ring offset and pad cell height, um
SIDE_LIMIT = 25
ROW_HEIGHT = 3.78
BANK_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
BUFFER_MASTER = "RM_IHPSG13_2P_512x32_c2_bm_bist"


# DATABASE SUMMARY (runs inside openroad -python)

def dump(odb_path, out_path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()

    def box(shape):
        return [shape.xMin() / unit, shape.yMin() / unit, shape.xMax() / unit, shape.yMax() / unit]

    def net_name(iterm):
        net = iterm.getNet() if iterm else None
        return net.getName() if net else None

    summary = {
        "grid": database.getTech().getManufacturingGrid() / unit,
        "die": box(block.getDieArea()),
        "core": box(block.getCoreArea()),
        "blockages": [box(b.getBBox()) + [b.isSoft()] for b in block.getBlockages()],
        "obstructions": [[o.getBBox().getTechLayer().getName()] + box(o.getBBox()) for o in block.getObstructions()],
        "ports": {},
        "instances": [],
        "masters": {},
    }
    for bterm in block.getBTerms():
        summary["ports"][bterm.getName()] = bterm.getNet().getName() if bterm.getNet() else None
    for inst in block.getInsts():
        master = inst.getMaster()
        entry = {
            "name": inst.getName(),
            "master": master.getName(),
            "type": master.getType(),
            "block": master.isBlock(),
            "pad": master.isPad(),
            "box": box(inst.getBBox()),
            "origin": [v / unit for v in inst.getOrigin()],
            "orient": inst.getOrient(),
            "status": inst.getPlacementStatus(),
            "area": master.getWidth() * master.getHeight() / unit / unit,
            "pins": {},
        }
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            entry["pins"][iterm.getMTerm().getName()] = net_name(iterm)
        summary["instances"].append(entry)
        if master.isBlock() and master.getName() not in summary["masters"]:
            heights = []
            for mterm in master.getMTerms():
                if mterm.getSigType() in ("POWER", "GROUND"):
                    continue
                for mpin in mterm.getMPins():
                    for geometry in mpin.getGeometry():
                        heights.append((geometry.yMin() + geometry.yMax()) / 2 / unit)
            summary["masters"][master.getName()] = {
                "height": master.getHeight() / unit,
                "pin_y": sum(heights) / len(heights),
            }
    with open(out_path, "w") as handle:
        json.dump(summary, handle)


# SETTINGS

def read_settings(path, values=None):
    """Reads the make assignments of a flow config and the files it includes, expanding the few variables it
    defines itself."""
    text = open(path).read().replace("\\\n", " ")
    if values is None:
        values = {
            "FLOW_DIR": os.path.dirname(os.path.abspath(path)),
            "PROJECT_DIR": os.path.dirname(os.path.dirname(os.path.abspath(path))),
        }
    preset = {"FLOW_DIR", "PROJECT_DIR"}
    for line in text.splitlines():
        include = re.match(r"\s*include\s+(\S+)\s*$", line)
        if include:
            read_settings(re.sub(r"\$\(([A-Z_0-9]+)\)", lambda m: values.get(m.group(1), ""), include.group(1)), values)
            continue
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*(:=|\?=|\+=|=)\s*(.*)$", line)
        if not match or line.lstrip().startswith("#") or match.group(1) in preset:
            continue
        name, operator, value = match.groups()
        value = re.sub(r"\$\(([A-Z_0-9]+)\)", lambda m: values.get(m.group(1), ""), value.strip())
        if operator == "+=" and name in values:
            values[name] += " " + value
        elif operator != "?=" or name not in values:
            values[name] = value
    return values


# CHECKS

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print("FAIL:", message)
        return condition


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def edge_of(box, die):
    if box[1] >= die[3] - PAD_RING_INSIDE - 1:
        return "north"
    if box[3] <= PAD_RING_INSIDE + 1:
        return "south"
    if box[0] >= die[2] - PAD_RING_INSIDE - 1:
        return "east"
    if box[2] <= PAD_RING_INSIDE + 1:
        return "west"
    return None


def check(design, settings, pad_rows, report):
    die = design["die"]
    core = design["core"]
    instances = design["instances"]
    by_name = {inst["name"]: inst for inst in instances}
    loads = {}
    for inst in instances:
        for pin, net in inst["pins"].items():
            if net:
                loads.setdefault(net, []).append((inst, pin))

    # Outline as set
    die_setting = [float(v) for v in settings["DIE_AREA"].split()]
    core_setting = [float(v) for v in settings["CORE_AREA"].split()]
    report.check(all(abs(a - b) < 0.01 for a, b in zip(die, die_setting)), f"die {die} is not DIE_AREA {die_setting}")
    report.check(all(abs(a - b) < 4 for a, b in zip(core, core_setting)), f"core {core} is not CORE_AREA {core_setting}")

    # Keep-out
    size = float(settings["KEEP_OUT_SIZE"])
    keep_out = [die[2] - PAD_RING_INSIDE - size, die[3] - PAD_RING_INSIDE - size,
                die[2] - PAD_RING_INSIDE, die[3] - PAD_RING_INSIDE]
    report.check(any(not b[4] and covers(b, keep_out) for b in design["blockages"]),
                 f"no hard placement blockage covers the keep-out {keep_out}")
    for layer in SIGNAL_LAYERS:
        report.check(any(o[0] == layer and covers(o[1:], keep_out) for o in design["obstructions"]),
                     f"no {layer} routing blockage covers the keep-out")
    intruders = [inst["name"] for inst in instances if not inst["pad"] and inst["status"] != "NONE"
                 and overlap(inst["box"], keep_out)]
    report.check(not intruders, f"{len(intruders)} cells or macros in the keep-out, e.g. {intruders[:3]}")

    # Utilization
    macros = [inst for inst in instances if inst["block"]]
    cells = [inst for inst in instances if inst["type"].startswith("CORE") and inst["type"] != "CORE_SPACER"]
    inside = [max(core[0], keep_out[0]), max(core[1], keep_out[1]), min(core[2], keep_out[2]), min(core[3], keep_out[3])]
    lost = max(0.0, inside[2] - inside[0]) * max(0.0, inside[3] - inside[1])
    area = (core[2] - core[0]) * (core[3] - core[1]) - lost
    used = sum(inst["area"] for inst in cells) + sum(inst["area"] for inst in macros)
    utilization = 100 * used / area
    print(f"utilization {utilization:.2f}% ({len(cells)} cells and {len(macros)} macros, "
          f"{used / 1e6:.3f} mm2 over {area / 1e6:.3f} mm2)")
    report.check(abs(utilization - UTILIZATION) <= UTILIZATION_MARGIN,
                 f"utilization {utilization:.2f}% is not within {UTILIZATION_MARGIN} points of {UTILIZATION}%")

    # Pads
    found = {}
    for row in pad_rows:
        name = row["pad"]
        if row["kind"].endswith("supply"):
            inst = by_name.get(name)
        else:
            inst = next((i for i, pin in loads.get(design["ports"].get(name), [])
                         if i["master"] == row["cell"]), None)
        if not report.check(inst is not None and inst["master"] == row["cell"], f"pad {name}: no {row['cell']}"):
            continue
        found[inst["name"]] = row
        edge = edge_of(inst["box"], die)
        report.check(edge == row["edge"], f"pad {name} is on the {edge} edge, the list says {row['edge']}")
        along = 0 if edge in ("north", "south") else 1
        facing = edge in ("north", "east") and inst["box"][along + 2] > keep_out[along]
        if facing:
            report.check(row["kind"].endswith("supply"), f"signal pad {name} faces the keep-out")
        report.check(facing == (row["span"] == "keep_out"), f"pad {name} is not in its listed span {row['span']}")
        row["position"] = inst["box"][along]
    for edge in ("north", "east", "south", "west"):
        rows = [row for row in pad_rows if row["edge"] == edge and "position" in row]
        report.check(len([r for r in pad_rows if r["edge"] == edge]) <= SIDE_LIMIT, f"more than {SIDE_LIMIT} pads on {edge}")
        order = [row["pad"] for row in sorted(rows, key=lambda r: int(r["slot"]))]
        placed = [row["pad"] for row in sorted(rows, key=lambda r: r["position"])]
        report.check(order == placed, f"pads on the {edge} edge are not in list order")
    strays = [inst["name"] for inst in instances if inst["master"].startswith("sg13g2_IOPad") and inst["name"] not in found]
    report.check(not strays, f"pads missing from the pad list: {strays[:5]}")

    # Macros
    grid = design["grid"]
    pairs = {}
    for inst in macros:
        name = inst["name"]
        report.check(inst["status"] in ("FIRM", "LOCKED"), f"macro {name} is not fixed")
        report.check(covers(core, inst["box"]), f"macro {name} lies outside the core")
        report.check(all(abs(v / grid - round(v / grid)) < 1e-6 for v in inst["origin"]), f"macro {name} is off grid")
        report.check(inst["orient"] in ("R0", "MX", "MY", "R180"), f"macro {name} is turned ({inst['orient']})")
        master = design["masters"][inst["master"]]
        pins_low = master["pin_y"] < master["height"] / 2
        flipped = inst["orient"] in ("MX", "R180")
        inst["pins_up"] = pins_low == flipped
        bank = re.search(r"g_bank\\?\[(\d)", name)
        key = "bank " + bank.group(1) if bank else "list buffer"
        pairs.setdefault(key, []).append(inst)
    report.check(sorted(pairs) == ["bank 0", "bank 1", "bank 2", "bank 3", "list buffer"],
                 f"macro pairs found: {sorted(pairs)}")
    channel = float(settings["BANK_CHANNEL"])
    pin_halo = float(settings["PIN_SIDE_HALO"])
    middle = (core[1] + core[3]) / 2
    channels = {}
    for key, pair in sorted(pairs.items()):
        if not report.check(len(pair) == 2, f"{key} has {len(pair)} macros"):
            continue
        lower, upper = sorted(pair, key=lambda inst: inst["box"][1])
        report.check(lower["pins_up"] and not upper["pins_up"], f"{key}: the pins do not face the channel")
        gap = upper["box"][1] - lower["box"][3]
        report.check(abs(gap - channel) <= 1.0, f"{key}: channel {gap:.2f} um, planned {channel}")
        channel_box = [max(lower["box"][0], upper["box"][0]), lower["box"][3],
                       min(lower["box"][2], upper["box"][2]), upper["box"][1]]
        halo = [channel_box[0], channel_box[1] + pin_halo + 0.01, channel_box[2], channel_box[3] - pin_halo - 0.01]
        channels[key] = halo
        blocked = [b for b in design["blockages"] if overlap(b, halo)]
        report.check(not blocked, f"{key}: pin-side halo is over {pin_halo} um")
        south = key.startswith("bank")
        report.check((upper["box"][3] <= middle + 1) if south else (lower["box"][1] >= middle),
                     f"{key} is not in the {'south' if south else 'north'} half")
        report.check(not overlap(lower["box"], keep_out) and not overlap(upper["box"], keep_out), f"{key} in the keep-out")

    # Registers at pads and macros
    # The capture branch lies in a square at the in_clk pad (a row of rounding allowed), the word registers in the
    # list buffer channel.
    size = float(settings.get("CAPTURE_REGION_SIZE", "0"))
    clock_pad = next((i for i, pin in loads.get(design["ports"].get("in_clk"), [])
                      if i["master"].startswith("sg13g2_IOPad")), None)
    branch = r"u_core/u_(in_link/(capture_|in_ready)|clock_reset/(link_mux|capture_buffer)/)"
    capture = [inst for inst in instances if re.match(branch, inst["name"])]
    words = [inst for inst in instances if inst["name"].startswith("u_core/u_out_link/staged_word")]
    if report.check(clock_pad is not None and size > 0, "no in_clk pad or CAPTURE_REGION_SIZE"):
        centre = (clock_pad["box"][1] + clock_pad["box"][3]) / 2
        square = [core[0], centre - size / 2 - ROW_HEIGHT, core[0] + size, centre + size / 2 + ROW_HEIGHT]
        away = [inst["name"] for inst in capture if not covers(square, inst["box"])]
        report.check(len(capture) == 20 and not away,
                     f"capture branch: {len(capture)} cells, {len(away)} outside {square}, e.g. {away[:2]}")
    if report.check("list buffer" in channels, "no list buffer channel"):
        away = [inst["name"] for inst in words if not covers(channels["list buffer"], inst["box"])]
        report.check(len(words) == 64 and not away,
                     f"word registers: {len(words)} cells, {len(away)} outside the list buffer channel, e.g. {away[:2]}")

    # Routing layers
    layers = [settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")]
    report.check(all(layer in SIGNAL_LAYERS for layer in layers) and layers[1] == "Metal5",
                 f"signal routing layers {layers} are not Metal1 to Metal5")
    fastroute = settings.get("FASTROUTE_TCL", "")
    text = open(fastroute).read() if os.path.exists(fastroute) else ""
    report.check("set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)" in text,
                 f"{fastroute or 'FASTROUTE_TCL'} does not route signals on MIN_ROUTING_LAYER to MAX_ROUTING_LAYER")

    # Scan
    chains = int(settings.get("SCAN_CHAINS", "0"))
    report.check(chains == 4, f"SCAN_CHAINS is {chains}, the plan has 4")
    floorplan_hook = settings.get("POST_FLOORPLAN_TCL", "")
    report.check(os.path.exists(floorplan_hook) and "scan_replace" in open(floorplan_hook).read(),
                 "POST_FLOORPLAN_TCL does not replace flops with scan flops before the power grid")
    report.check(os.path.exists(settings.get("POST_GLOBAL_PLACE_TCL", "")), "POST_GLOBAL_PLACE_TCL stitches no chains")
    scan_flops = [inst for inst in instances if "SCD" in inst["pins"]]
    plain = [inst["name"] for inst in instances if re.match(r"sg13g2_df", inst["master"])]
    report.check(not plain, f"{len(plain)} flops without scan, e.g. {plain[:3]}")

    def pad_pin(port, pin):
        for inst, _ in loads.get(design["ports"].get(port), []):
            if inst["master"].startswith("sg13g2_IOPad"):
                return inst["pins"].get(pin)
        return None

    enable = pad_pin("scan_en", "p2c")
    off = [inst["name"] for inst in scan_flops if inst["pins"]["SCE"] != enable]
    report.check(enable and not off, f"{len(off)} scan flops not on scan_en, e.g. {off[:3]}")
    lengths = []
    for chain in range(chains):
        net = pad_pin(f"scan_in[{chain}]", "p2c")
        end = pad_pin(f"scan_out[{chain}]", "c2p")
        count = 0
        last = None
        seen = set()
        while net and net != end and net not in seen:
            seen.add(net)
            step = [(inst, pin) for inst, pin in loads.get(net, []) if pin in ("SCD", "D") and
                    (pin == "SCD" or inst["master"].startswith("sg13g2_dl"))]
            if len(step) != 1:
                break
            inst = step[0][0]
            count += pin_is_flop(inst)
            last = inst if pin_is_flop(inst) else last
            net = inst["pins"].get("Q")
        if report.check(net is not None and net == end, f"chain {chain} does not reach scan_out[{chain}]"):
            lengths.append(count)
            report.check(last is not None and not re.search(r"_sync/first", last["name"]),
                         f"chain {chain} ends on a synchronizer's first stage")
    print(f"scan chains {lengths} of {len(scan_flops)} scan flops")
    report.check(sum(lengths) == len(scan_flops), f"chains hold {sum(lengths)} of {len(scan_flops)} scan flops")
    report.check(lengths and max(lengths) - min(lengths) <= 2, f"chains are not balanced: {lengths}")


def pin_is_flop(inst):
    return "SCD" in inst["pins"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", default="build/flow/results/3_3_place_gp.odb")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--pads", help="pad list (default: PAD_LIST of the config)")
    parser.add_argument("--dump", help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    if arguments.dump:
        dump(arguments.odb, arguments.dump)
        return 0

    settings = read_settings(arguments.config) if os.path.exists(arguments.config) else {}
    pads = arguments.pads or settings.get("PAD_LIST", "")
    for path in (arguments.odb, arguments.config, pads):
        if not os.path.exists(path):
            print(f"FAIL: {path} is missing")
            print("0 passed, 1 failed")
            return 1
    with tempfile.TemporaryDirectory() as folder:
        summary = os.path.join(folder, "design.json")
        command = ["openroad", "-no_splash", "-python", "-exit", os.path.abspath(__file__),
                   "--odb", arguments.odb, "--dump", summary]
        result = subprocess.run(command, capture_output=True, text=True, timeout=900)
        if result.returncode or not os.path.exists(summary):
            print(result.stdout[-2000:], result.stderr[-2000:])
            print("FAIL: the database could not be read")
            print("0 passed, 1 failed")
            return 1
        design = json.load(open(summary))
    with open(pads) as handle:
        pad_rows = list(csv.DictReader(handle))

    report = Report()
    check(design, settings, pad_rows, report)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
