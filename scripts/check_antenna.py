#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

TOP_CELL = "twe_chip"
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
REQUIRED = [f"Ant.b_{metal}" for metal in METALS] + [f"Ant.d_{via}" for via in VIAS]


def deck_dir():
    root = os.environ.get("PDK_ROOT")
    if not root:
        sys.exit("check_antenna: PDK_ROOT is not set")
    return os.path.join(root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")


# STRICT DECK
# The kit's antenna deck decides once, on the whole net, whether a diode protects a gate, so a driver or diode
# that only a higher metal joins also counts on the lower metals, and the metal and gates inside a macro are read
# from its layout, which the router's check does not see. This copy, made at run time from the kit's own deck,
# counts a metal's or via's ratio only where the layers up to it join no diffusion of more than 0.16 um2 to the
# gate, and never reads a diode for the whole net. Each edit must match exactly once, or the check stops.
def strict_deck(path):
    directory = deck_dir()
    with open(os.path.join(directory, "antenna.drc")) as stream:
        text = stream.read()
    edits = [
        (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
        (r"\{ var =>", '{ "d" => diode, var =>'),
        (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})"),
        (r"(?m)^ *script_dir = .*$", f"script_dir = '{directory}'"),
    ]
    for pattern, replacement in edits:
        text, count = re.subn(pattern, lambda match: replacement, text)
        if count != 1:
            sys.exit(f"check_antenna: the kit's deck matched '{pattern}' {count} times, not once")
    with open(path, "w") as stream:
        stream.write(text)


# REPORT
def read_report(path):
    tree = ElementTree.parse(path)
    root = tree.getroot()
    categories = set()
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            categories.add(name.strip("'"))
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        items.append((category, values))
    return categories, items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default=TOP_CELL)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3 * 3600, help="seconds")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        sys.exit(f"check_antenna: no GDS {args.gds}")
    os.makedirs(args.out, exist_ok=True)
    deck = os.path.join(args.out, "strict_antenna.drc")
    report = os.path.join(args.out, "antenna.lyrdb")
    log = os.path.join(args.out, "antenna.log")
    if os.path.exists(report):
        os.remove(report)
    strict_deck(deck)

    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}", "-rd",
               f"topcell={args.top}", "-rd", f"report={os.path.abspath(report)}", "-rd", f"threads={args.threads}"]
    print("check_antenna:", " ".join(command))
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            sys.exit(f"check_antenna: the deck ran past {args.timeout} s ({log})")
    if result.returncode != 0:
        sys.exit(f"check_antenna: klayout exited with {result.returncode} ({log})")
    if not os.path.isfile(report):
        sys.exit(f"check_antenna: the deck wrote no report ({log})")

    categories, items = read_report(report)
    missing = [name for name in REQUIRED if name not in categories]
    if missing:
        sys.exit(f"check_antenna: the report has no section {', '.join(missing)}")

    counts = collections.Counter(category for category, _ in items)
    print(f"check_antenna: {len(categories)} rules read, {len(items)} markers")
    for category in sorted(counts):
        print(f"  {category}: {counts[category]}")

    # Each gate is flagged once on every layer from its first miss up, so the markers are listed by gate with
    # the largest cumulative ratio that any of them carries.
    gates = collections.OrderedDict()
    for category, values in items:
        shape = next((value for value in values if value.startswith("polygon:")), "no polygon")
        ratios = [float(number) for number in re.findall(r"\[#(?:sum_\w+|m1_ratio)\] float: ([-0-9.e+]+)",
                                                            " ".join(values))]
        entry = gates.setdefault(shape, [0.0, []])
        entry[0] = max([entry[0]] + ratios)
        entry[1].append(category)
    for shape, (ratio, flagged) in sorted(gates.items(), key=lambda pair: -pair[1][0])[:50]:
        points = re.findall(r"([-0-9.]+),([-0-9.]+)", shape)
        where = f"({points[0][0]}, {points[0][1]})" if points else shape
        print(f"  gate at {where} um: cumulative ratio {ratio:.1f}, {', '.join(flagged)}")
    if items:
        sys.exit(f"check_antenna: FAIL, {len(items)} markers in {args.gds}")
    print(f"check_antenna: pass, no marker in {args.gds}")


if __name__ == "__main__":
    main()
