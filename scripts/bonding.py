#!/usr/bin/env python3
import argparse
import csv
import html
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile
import textwrap

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# PAD RING
SEAL_RING_OFFSET = 70.0
BOND_PAD = 70.0
PAD_LENGTH = 180.0
PAD_WIDTH = 80.0
BONDED_PADS = 92
COLUMNS = ["edge", "slot", "span", "kind", "pad", "cell", "lead"]
CELLS = {
    "input": {"sg13g2_IOPadIn"},
    "output": {"sg13g2_IOPadOut4mA", "sg13g2_IOPadOut16mA", "sg13g2_IOPadOut30mA"},
    "core_supply": {"sg13g2_IOPadVdd", "sg13g2_IOPadVss"},
    "io_supply": {"sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"},
}
KIND_NAMES = {"input": "input", "output": "output", "core_supply": "core supply", "io_supply": "I/O supply"}

# PACKAGE
# The outline is a common 100-lead QFN (12 x 12 mm body, 0.4 mm pitch) until the assembly drawing fixes it.
BODY = 12000.0
LEAD_PITCH = 400.0
LEAD_WIDTH = 200.0
LEAD_LENGTH = 400.0
LEAD_LANDING = 100.0   # wire end, inside the lead's inner end
LEADS_PER_SIDE = 25
LEADS = 4 * LEADS_PER_SIDE
SIDES = ["west", "south", "east", "north"]   # lead order, counter-clockwise in top view

FUNCTIONS = [
    (r"in_data\[(\d+)\]", "input link data bit {0}"),
    (r"in_valid", "input link beat valid"),
    (r"in_clk", "input link forwarded clock"),
    (r"in_ready", "input link ready, to the sender"),
    (r"out_data\[(\d+)\]", "output link data bit {0}, both edges"),
    (r"out_valid", "output link beat valid"),
    (r"out_clk", "output link forwarded clock"),
    (r"out_ready", "output link ready, from the receiver"),
    (r"clk", "core clock, scan clock in shift"),
    (r"rst_n", "chip reset, active low"),
    (r"test_mode", "test clocking and reset bypass"),
    (r"scan_en", "scan shift enable"),
    (r"scan_in\[(\d+)\]", "scan chain {0} input"),
    (r"scan_out\[(\d+)\]", "scan chain {0} output"),
    (r"u_vdd_\w+", "core supply (VDD)"),
    (r"u_vss_\w+", "core ground (VSS)"),
    (r"u_iovdd_\w+", "pad ring supply (IOVDD)"),
    (r"u_iovss_\w+", "pad ring ground (IOVSS)"),
]

COLOURS = {"input": "#1f5fbf", "output": "#1e8449", "core_supply": "#c0392b", "io_supply": "#d68910"}


# INPUTS

def read_settings(flow, errors):
    # The settings are looked for in every makefile of the flow, because the flow splits them by stage.
    found = {}
    for folder, _, files in sorted(os.walk(flow)):
        for name in sorted(files):
            if not name.endswith(".mk"):
                continue
            path = os.path.join(folder, name)
            with open(path) as file:
                for line in file:
                    match = re.match(r"\s*export\s+(DIE_AREA|KEEP_OUT_SIZE)\s*\??=\s*(.+?)\s*$", line)
                    if match:
                        found.setdefault(match.group(1), []).append((path, match.group(2).split()))
    values = {}
    for key in ("DIE_AREA", "KEEP_OUT_SIZE"):
        settings = {tuple(value) for _, value in found.get(key, [])}
        if len(settings) != 1:
            errors.append(f"{flow}: {key} is set {len(settings)} ways in the flow makefiles, not once")
            return None, None
        values[key] = settings.pop()
    try:
        x0, y0, x1, y1 = (float(value) for value in values["DIE_AREA"])
        keep_out = float(values["KEEP_OUT_SIZE"][0])
    except ValueError:
        errors.append(f"{flow}: DIE_AREA or KEEP_OUT_SIZE is not a number")
        return None, None
    if x0 != 0 or y0 != 0 or x1 != y1:
        errors.append(f"{flow}: DIE_AREA is not a square from the origin")
        return None, None
    return x1, keep_out


def function_of(name):
    for pattern, text in FUNCTIONS:
        match = re.fullmatch(pattern, name)
        if match:
            return text.format(*match.groups())
    return None


def read_pads(path, errors):
    rows = []
    try:
        with open(path, newline="") as file:
            lines = list(csv.reader(file))
    except OSError as error:
        errors.append(f"{path}: {error.strerror}")
        return rows
    if not lines or lines[0] != COLUMNS:
        errors.append(f"{path}:1: header is not {','.join(COLUMNS)}")
        return rows
    for number, fields in enumerate(lines[1:], start=2):
        where = f"{path}:{number}"
        if len(fields) != len(COLUMNS):
            errors.append(f"{where}: {len(fields)} fields, not {len(COLUMNS)}")
            continue
        row = dict(zip(COLUMNS, (field.strip() for field in fields)))
        row["line"] = number
        problems = []
        if row["edge"] not in SIDES:
            problems.append(f"edge {row['edge']!r}")
        if not row["slot"].isdigit():
            problems.append(f"slot {row['slot']!r}")
        if row["span"] not in ("open", "keep_out") or (row["span"] == "keep_out" and row["edge"] in ("west", "south")):
            problems.append(f"span {row['span']!r}")
        if row["kind"] not in CELLS:
            problems.append(f"kind {row['kind']!r}")
        elif row["cell"] not in CELLS[row["kind"]]:
            problems.append(f"cell {row['cell']!r} for kind {row['kind']}")
        if not re.fullmatch(r"-?\d+", row["lead"]):
            problems.append(f"lead {row['lead']!r}")
        row["function"] = function_of(row["pad"])
        if row["function"] is None:
            problems.append(f"pad {row['pad']!r} has no known function")
        if problems:
            errors.append(f"{where}: bad " + ", ".join(problems))
            continue
        row["slot"] = int(row["slot"])
        row["lead"] = int(row["lead"])
        rows.append(row)

    # Duplicates
    seen = {}
    for row in rows:
        for key in (("pad", row["pad"]), ("slot", row["edge"], row["slot"])):
            if key in seen:
                errors.append(f"{path}:{row['line']}: {' '.join(map(str, key))} already on line {seen[key]}")
            seen.setdefault(key, row["line"])
    return rows


# PAD PLACEMENT
# Same arithmetic as the flow's pad script, Tcl rounding included.

def place_pads(rows, die, keep_out, errors):
    row_start = SEAL_RING_OFFSET + BOND_PAD + PAD_LENGTH
    row_end = die - row_start
    keep_out_start = row_end - keep_out
    for edge in SIDES:
        limits = {"open": (row_start, row_end)}
        if edge in ("north", "east"):
            limits = {"open": (row_start, keep_out_start), "keep_out": (keep_out_start, row_end)}
        for span, (start, end) in limits.items():
            members = sorted((r for r in rows if r["edge"] == edge and r["span"] == span), key=lambda r: r["slot"])
            if not members:
                continue
            pitch = (end - start) / len(members)
            if pitch < PAD_WIDTH:
                errors.append(f"{len(members)} pads do not fit the {span} span of the {edge} edge")
            for index, row in enumerate(members):
                location = math.floor(start + index * pitch + (pitch - PAD_WIDTH) / 2 + 0.5)
                along = location + PAD_WIDTH / 2
                inset = SEAL_RING_OFFSET + BOND_PAD / 2
                row["pitch"] = pitch
                row["centre"] = {
                    "west": (inset, along),
                    "south": (along, inset),
                    "east": (die - inset, along),
                    "north": (along, die - inset),
                }[edge]


def ring_key(row):
    x, y = row["centre"]
    along = {"west": -y, "south": x, "east": y, "north": -x}[row["edge"]]
    return SIDES.index(row["edge"]), along


# PACKAGE GEOMETRY
# Package coordinates are um from the package centre, y to the north.

def lead_side(lead):
    return SIDES[(lead - 1) // LEADS_PER_SIDE]


def lead_geometry(lead, depth):
    index = (lead - 1) % LEADS_PER_SIDE
    offset = (LEADS_PER_SIDE - 1) / 2 * LEAD_PITCH
    across = BODY / 2 - depth
    return {
        "west": (-across, offset - index * LEAD_PITCH),
        "south": (index * LEAD_PITCH - offset, -across),
        "east": (across, index * LEAD_PITCH - offset),
        "north": (offset - index * LEAD_PITCH, across),
    }[lead_side(lead)]


def lead_landing(lead):
    return lead_geometry(lead, LEAD_LENGTH - LEAD_LANDING)


def pad_point(row, die):
    x, y = row["centre"]
    return x - die / 2, y - die / 2


def crosses(a, b, c, d):
    def turn(p, q, r):
        value = (q[0] - p[0]) * (r[1] - p[1]) - (q[1] - p[1]) * (r[0] - p[0])
        return (value > 0) - (value < 0)
    return turn(a, b, c) * turn(a, b, d) < 0 and turn(c, d, a) * turn(c, d, b) < 0


# CHECKS

def check(rows, die, errors):
    if len(rows) != BONDED_PADS:
        errors.append(f"{len(rows)} bonded pads, not {BONDED_PADS}")

    by_lead = {}
    for row in rows:
        if not 1 <= row["lead"] <= LEADS:
            errors.append(f"pad {row['pad']}: lead {row['lead']} is outside 1..{LEADS}")
            continue
        if row["lead"] in by_lead:
            errors.append(f"lead {row['lead']} is used by {by_lead[row['lead']]} and {row['pad']}")
        by_lead.setdefault(row["lead"], row["pad"])
    valid = [row for row in rows if 1 <= row["lead"] <= LEADS]

    for side in SIDES:
        pads = sum(1 for row in rows if row["edge"] == side)
        leads = sum(1 for row in valid if lead_side(row["lead"]) == side)
        if pads > LEADS_PER_SIDE:
            errors.append(f"{pads} pads on the {side} edge, more than {LEADS_PER_SIDE}")
        if leads > LEADS_PER_SIDE:
            errors.append(f"{leads} wires to the {side} side leads, more than {LEADS_PER_SIDE}")

    # No corner exception is allowed because the present list does not need one.
    for row in valid:
        if lead_side(row["lead"]) != row["edge"]:
            errors.append(f"pad {row['pad']} on the {row['edge']} edge goes to lead {row['lead']} "
                          f"on the {lead_side(row['lead'])} side")

    # Wire order
    # The ring is read from the pad on the lowest lead, so that only the pads out of order are named.
    ordered = sorted((row for row in valid if "centre" in row), key=ring_key)
    if ordered:
        first = min(range(len(ordered)), key=lambda i: ordered[i]["lead"])
        ring = ordered[first:] + ordered[:first]
        for this, after in zip(ring, ring[1:]):
            if after["lead"] < this["lead"]:
                errors.append(f"wire order breaks between {this['pad']} (lead {this['lead']}) and "
                              f"{after['pad']} (lead {after['lead']}), counter-clockwise")

    # Wire geometry
    wires = [(row, pad_point(row, die), lead_landing(row["lead"])) for row in ordered]
    for i, (first, a, b) in enumerate(wires):
        for second, c, d in wires[i + 1:]:
            if crosses(a, b, c, d):
                errors.append(f"wires of {first['pad']} (lead {first['lead']}) and "
                              f"{second['pad']} (lead {second['lead']}) cross")
    return ordered


# PAD LIST DOCUMENT

def table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = " ".join("=" * width for width in widths)

    def text(cells):
        return " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, text(header), rule] + [text(line) for line in lines] + [rule]


def ranges(numbers):
    numbers = sorted(numbers)
    parts = []
    start = previous = None
    for number in numbers + [None]:
        if start is not None and number == previous + 1:
            previous = number
            continue
        if start is not None:
            if previous - start > 1:
                parts.append(f"{start} to {previous}")
            else:
                parts.extend(str(number) for number in range(start, previous + 1))
        start = previous = number
    return ", ".join(parts) if parts else "none"


def prose(lines):
    wrapped = []
    for line in lines:
        indent = "  " if line.startswith("- ") else ""
        wrapped += textwrap.wrap(line, 78, subsequent_indent=indent, break_on_hyphens=False) or [""]
    return wrapped


def spoken_list(items):
    items = [str(item) for item in items]
    if len(items) < 2:
        return "".join(items)
    return ", ".join(items[:-1]) + " and " + items[-1]


def write_rst(path, ordered, die, keep_out):
    used = {row["lead"] for row in ordered}
    unbonded = [lead for lead in range(1, LEADS + 1) if lead not in used]
    wires = [(math.dist(pad_point(row, die), lead_landing(row["lead"])), row) for row in ordered]
    shortest = min(wires, key=lambda item: item[0])
    longest = max(wires, key=lambda item: item[0])
    inset = SEAL_RING_OFFSET + BOND_PAD / 2
    ring = SEAL_RING_OFFSET + BOND_PAD + PAD_LENGTH

    sides = []
    for side in SIDES:
        first = SIDES.index(side) * LEADS_PER_SIDE + 1
        leads = range(first, first + LEADS_PER_SIDE)
        members = [row for row in ordered if row["edge"] == side]
        pitches = sorted({round(row["pitch"], 1) for row in members})
        sides.append([side.capitalize(), f"{first} to {first + LEADS_PER_SIDE - 1}", len(members),
                      " and ".join(f"{pitch:.1f}" for pitch in pitches),
                      ranges([lead for lead in leads if lead in used]),
                      ranges([lead for lead in leads if lead not in used])])

    pads = []
    for number, row in enumerate(ordered, start=1):
        x, y = row["centre"]
        pads.append([number, row["edge"], f"{x:g}", f"{y:g}", row["pad"], row["cell"],
                     KIND_NAMES[row["kind"]], row["lead"], row["function"]])

    lines = [
        ".. Generated by scripts/bonding.py from flow/pads.csv. Do not edit.",
        "",
        "Betimes-TWE pads and bonding",
        "============================",
        "",
        f"twe_chip has {len(ordered)} pads in a ring on a {die:,.0f} um square die, and every pad is bonded to "
        f"a lead of a {LEADS}-lead QFN. The pad cells are {PAD_WIDTH:.0f} x {PAD_LENGTH:.0f} um, with "
        f"{BOND_PAD:.0f} um bond pads outside them and the seal ring offset of {SEAL_RING_OFFSET:.0f} um, so "
        f"the ring takes {ring:.0f} um from each die edge and the bond pad centres lie {inset:.0f} um inside the "
        f"die edge. "
        f"Pads are spread evenly along each edge in the order of the pad list. On the north and east edges the "
        f"last {keep_out:.0f} um face the keep-out in the north-east corner and take only the pads listed for "
        f"that span.",
        "",
        "Lead numbering",
        "--------------",
        "",
        "Leads are numbered counter-clockwise in top view. Lead 1 is the top lead of the west side, next to "
        "the pin 1 mark, and the numbers run down the west side, along the south side from west to east, up "
        "the east side and along the north side from east to west. We number the pads the same way from the "
        "top of the west edge, so pad and lead numbers rise together and no two wires cross. Every pad goes "
        "to a lead on its own side of the package.",
        "",
        f"The {len(unbonded)} leads that are not bonded ({spoken_list(unbonded)}) are marked NC and must be "
        f"left unconnected on the board.",
        "",
    ]
    lines = prose(lines)
    lines += table(["Side", "Leads", "Pads", "Pitch um", "Bonded leads", "NC leads"], sides)
    lines += prose([
        "",
        "Bonding diagram",
        "---------------",
        "",
        ".. image:: bonding.svg",
        "",
        f"The diagram is drawn to scale in top view with north up. The package is taken as a common "
        f"{LEADS}-lead QFN outline, a {BODY / 1000:.0f} x {BODY / 1000:.0f} mm body with "
        f"{LEAD_PITCH / 1000:.1f} mm pitch and {LEAD_WIDTH / 1000:.1f} x {LEAD_LENGTH / 1000:.1f} mm leads, "
        f"until the assembly drawing fixes it. Wires run from the bond pad centre to a point "
        f"{LEAD_LANDING / 1000:.1f} mm inside the inner end of the lead. Their lengths in plan range from "
        f"{shortest[0] / 1000:.2f} mm ({shortest[1]['pad']}) to {longest[0] / 1000:.2f} mm "
        f"({longest[1]['pad']}, lead {longest[1]['lead']}) and hold for the assumed outline only.",
        "",
        "scripts/bonding.py writes this note and the diagram, and stops with an error and writes nothing "
        "when:",
        "",
        "- a row of the pad list can't be parsed, or a pad or slot appears twice",
        f"- the list holds other than {BONDED_PADS} pads, or an edge more than {LEADS_PER_SIDE}",
        f"- a lead is outside 1 to {LEADS} or is used twice",
        "- a pad is bonded to a lead on another side of the package than its edge",
        "- pads and leads are not in the same order around the die, or two wires cross in plan",
        "",
        "Pad list",
        "--------",
        "",
        "Positions are the bond pad centres in um from the lower left corner of the die. Along the edge this "
        "is also the centre of the pad cell.",
        "",
    ])
    lines += table(["Pad", "Edge", "x", "y", "Name", "Cell", "Kind", "Lead", "Function"], pads)
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


# BONDING DIAGRAM

def drawing(ordered, die, keep_out, turn=-1):
    margin = 2100.0
    half = BODY / 2 + margin
    caption = 900.0
    width_px = 1600
    height_px = round(width_px * (2 * half + caption) / (2 * half))
    half_die = die / 2
    by_lead = {row["lead"]: row for row in ordered}
    out = []

    def add(text):
        out.append(text)

    def y(value):
        return -value

    def rect(x0, y0, x1, y1, style):
        add(f'<rect x="{min(x0, x1):.1f}" y="{y(max(y0, y1)):.1f}" width="{abs(x1 - x0):.1f}" '
            f'height="{abs(y1 - y0):.1f}" {style}/>')

    def band(x0, y0, x1, y1, width, colour):
        length = math.hypot(x1 - x0, y1 - y0)
        dx = (y0 - y1) / length * width / 2
        dy = (x1 - x0) / length * width / 2
        corners = [(x0 + dx, y0 + dy), (x1 + dx, y1 + dy), (x1 - dx, y1 - dy), (x0 - dx, y0 - dy)]
        points = " ".join(f"{cx:.1f},{y(cy):.1f}" for cx, cy in corners)
        add(f'<polygon points="{points}" fill="{colour}"/>')

    # Text is placed by its baseline, lowered by a third of its size to centre it, since not every renderer
    # reads dominant-baseline.
    def text(x, y_value, content, size, anchor="middle", rotate=False, colour="#000000", weight="normal"):
        style = (f'font-family="DejaVu Sans" font-size="{size:.0f}" font-weight="{weight}" '
                 f'text-anchor="{anchor}" fill="{colour}"')
        if rotate:
            add(f'<text x="0" y="{size * 0.35:.1f}" transform="matrix(0 {turn} {-turn} 0 {x:.1f} '
                f'{y(y_value):.1f})" {style}>{html.escape(content)}</text>')
        else:
            add(f'<text x="{x:.1f}" y="{y(y_value) + size * 0.35:.1f}" {style}>{html.escape(content)}</text>')

    add('<?xml version="1.0" encoding="UTF-8"?>')
    add("<!-- Generated by scripts/bonding.py from flow/pads.csv. Do not edit. -->")
    add(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width_px}" height="{height_px}" '
        f'viewBox="{-half:.0f} {-half:.0f} {2 * half:.0f} {2 * half + caption:.0f}">')
    rect(-half, -half - caption, half, half, 'fill="#ffffff"')

    # Package body and pin 1 mark
    body = BODY / 2
    rect(-body, -body, body, body, 'fill="#f2f2f2" stroke="#000000" stroke-width="20"')
    add(f'<circle cx="{-body + 500:.1f}" cy="{y(body - 500):.1f}" r="150" fill="#000000"/>')

    # Leads
    for lead in range(1, LEADS + 1):
        side = lead_side(lead)
        inner = lead_geometry(lead, LEAD_LENGTH)
        outer = lead_geometry(lead, 0)
        spread = (LEAD_WIDTH / 2, 0) if side in ("north", "south") else (0, LEAD_WIDTH / 2)
        row = by_lead.get(lead)
        fill = "#c8c8c8" if row else "#ffffff"
        rect(inner[0] - spread[0], inner[1] - spread[1], outer[0] + spread[0], outer[1] + spread[1],
             f'fill="{fill}" stroke="#555555" stroke-width="10"')
        number_at = lead_geometry(lead, -180)
        name_at = lead_geometry(lead, -520)
        name = row["pad"] if row else "NC"
        colour = COLOURS[row["kind"]] if row else "#888888"
        vertical = side in ("north", "south")
        outward_anchor = "start" if side in ("east", "north") else "end"
        text(number_at[0], number_at[1], str(lead), 130, "middle", vertical, weight="bold")
        text(name_at[0], name_at[1], name, 130, outward_anchor, vertical, colour)

    # Die, pad cells and bond pads
    rect(-half_die, -half_die, half_die, half_die, 'fill="#e6edf5" stroke="#000000" stroke-width="12"')
    ring = SEAL_RING_OFFSET + BOND_PAD + PAD_LENGTH
    for number, row in enumerate(ordered, start=1):
        x, y_value = pad_point(row, die)
        inward = {"west": (1, 0), "south": (0, 1), "east": (-1, 0), "north": (0, -1)}[row["edge"]]
        across = (abs(inward[1]) * PAD_WIDTH / 2, abs(inward[0]) * PAD_WIDTH / 2)
        cell_start = BOND_PAD / 2
        cell_end = BOND_PAD / 2 + PAD_LENGTH
        rect(x + inward[0] * cell_start - across[0], y_value + inward[1] * cell_start - across[1],
             x + inward[0] * cell_end + across[0], y_value + inward[1] * cell_end + across[1],
             'fill="#ffffff" stroke="#777777" stroke-width="4"')
        rect(x - BOND_PAD / 2, y_value - BOND_PAD / 2, x + BOND_PAD / 2, y_value + BOND_PAD / 2,
             f'fill="{COLOURS[row["kind"]]}"')
        label = BOND_PAD / 2 + PAD_LENGTH / 2
        text(x + inward[0] * label, y_value + inward[1] * label, str(number), 55, "middle", inward[0] == 0)

    # Keep-out
    corner = half_die - ring
    rect(corner - keep_out, corner - keep_out, corner, corner,
         'fill="#f0a8a8" stroke="#c0392b" stroke-width="10" stroke-dasharray="40 25"')
    text(corner - keep_out / 2, corner - keep_out / 2 + 50, "keep-out", 60)
    text(corner - keep_out / 2, corner - keep_out / 2 - 50, f"{keep_out:.0f} um", 60)
    text(0, 150, "twe_chip", 160, weight="bold")
    text(0, -120, f"die {die:,.0f} x {die:,.0f} um", 110)

    # Bond wires
    for row in ordered:
        start = pad_point(row, die)
        end = lead_landing(row["lead"])
        band(start[0], start[1], end[0], end[1], 25, COLOURS[row["kind"]])

    # Caption and legend
    base = -half - 350
    text(-half + 200, base, f"Betimes-TWE twe_chip in a {LEADS}-lead QFN, top view, to scale. Generated by "
         f"scripts/bonding.py from flow/pads.csv.", 150, "start")
    entries = [(KIND_NAMES[kind], COLOURS[kind]) for kind in COLOURS] + [("not bonded (NC)", "#888888")]
    x = -half + 200
    for name, colour in entries:
        band(x, base - 350, x + 400, base - 350, 60, colour)
        text(x + 500, base - 350, name, 150, "start")
        x += 2800
    add("</svg>")
    return "\n".join(out) + "\n"


def write_png(svg, png, ordered, die, keep_out):
    # ImageMagick's own SVG renderer turns rotated text the wrong way, so it is given a copy of the drawing
    # with the text turned the other way. It comes first because it also cuts the palette to keep the file small.
    magick = shutil.which("magick") or shutil.which("convert")
    with tempfile.TemporaryDirectory() as folder:
        if magick:
            source = os.path.join(folder, "bonding.svg")
            with open(source, "w") as file:
                file.write(drawing(ordered, die, keep_out, turn=1))
            # The time chunk is left out, so that a rebuild from unchanged inputs leaves the committed file as it is.
            command = [magick, source, "+dither", "-colors", "32", "-define", "png:exclude-chunks=date,time",
                       "PNG8:" + png]
        elif shutil.which("rsvg-convert"):
            command = ["rsvg-convert", "-o", png, svg]
        else:
            return "no SVG converter (ImageMagick or rsvg-convert) found"
        result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(png):
        return f"{os.path.basename(command[0])} failed: {result.stderr.strip()}"
    return None


def main():
    parser = argparse.ArgumentParser(description="Pad list and bonding diagram from the pad list.")
    parser.add_argument("--pads", default=os.path.join(ROOT, "flow", "pads.csv"))
    parser.add_argument("--flow", default=os.path.join(ROOT, "flow"))
    parser.add_argument("--doc", default=os.path.join(ROOT, "doc"))
    parser.add_argument("--no-png", action="store_true")
    args = parser.parse_args()

    errors = []
    die, keep_out = read_settings(args.flow, errors)
    rows = read_pads(args.pads, errors)
    if die is not None:
        place_pads(rows, die, keep_out, errors)
        ordered = check(rows, die, errors)
    if errors:
        for error in errors:
            print(f"bonding: {error}", file=sys.stderr)
        print(f"bonding: FAIL, {len(errors)} error{'s' if len(errors) > 1 else ''}, nothing written", file=sys.stderr)
        return 1

    rst = os.path.join(args.doc, "pads.rst")
    svg = os.path.join(args.doc, "bonding.svg")
    write_rst(rst, ordered, die, keep_out)
    with open(svg, "w") as file:
        file.write(drawing(ordered, die, keep_out))
    print(f"bonding: {len(ordered)} pads bonded, {LEADS - len(ordered)} leads NC, wrote {rst} and {svg}")
    if not args.no_png:
        png = os.path.join(args.doc, "bonding.png")
        problem = write_png(svg, png, ordered, die, keep_out)
        if problem:
            print(f"bonding: FAIL, {problem}, use --no-png to skip the picture", file=sys.stderr)
            return 1
        print(f"bonding: wrote {png}, {os.path.getsize(png) / 1000:.0f} kB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
