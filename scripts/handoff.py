#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import gzip
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
sys.dont_write_bytecode = True
import bonding  # noqa: E402

TOP = "twe_chip"
CONFIG = os.path.join(ROOT, "signoff", "twe_chip.toml")
SCAN_CHAINS = 4
VIEW_CORNERS = ("slow", "fast")   # as make views writes them
HANDOFF_VERDICTS = ("PASS", "OPEN")
TIMEOUT = 1800
CHUNK = 1 << 22

# The kit's typical corner sets the nominal supplies (sg13g2_io_typ_1p2V_3p3V_25C).
DOMAINS = {"core_supply": "core 1.2 V", "io_supply": "I/O 3.3 V", "input": "I/O 3.3 V", "output": "I/O 3.3 V"}
DIRECTIONS = {
    "sg13g2_IOPadIn": "input",
    "sg13g2_IOPadVdd": "power",
    "sg13g2_IOPadVss": "ground",
    "sg13g2_IOPadIOVdd": "power",
    "sg13g2_IOPadIOVss": "ground",
}

CELL_LINE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


class HandoffError(Exception):
    def __init__(self, messages):
        super().__init__()
        self.messages = [messages] if isinstance(messages, str) else list(messages)


# FILES

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        while block := file.read(CHUNK):
            digest.update(block)
    return digest.hexdigest()


def compress(source, target):
    # No name and no time in the header, so that the same input gives the same file.
    digest = hashlib.sha256()
    with open(source, "rb") as file, open(target, "wb") as raw:
        with gzip.GzipFile(filename="", mode="wb", fileobj=raw, compresslevel=6, mtime=0) as packed:
            while block := file.read(CHUNK):
                digest.update(block)
                packed.write(block)
    return digest.hexdigest()


def plain(name):
    return name.replace("\\", "")


def netlist_cells(path):
    with open(path) as file:
        text = file.read()
    return [(master, plain(name)) for master, name in CELL_LINE.findall(text) if master not in KEYWORDS]


def git(*arguments):
    result = subprocess.run(["git", "-C", ROOT, *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise HandoffError(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


# INPUTS

def check_inputs(args, errors):
    results = os.path.join(args.flow_work, "results")
    paths = {
        "gds": os.path.join(results, "6_sealed.gds"),
        "odb": os.path.join(results, "6_final.odb"),
        "netlist": os.path.join(results, "6_final.v"),
        "def": os.path.join(results, "6_final.def"),
        "lef": os.path.join(results, f"{TOP}.lef"),
        "bank_slack": os.path.join(args.flow_work, "reports", "bank_slack.rst"),
        "report": os.path.join(args.signoff_out, "report.json"),
        "func_sdc": os.path.join(ROOT, "flow", "sdc", "func.sdc"),
        "shift_sdc": os.path.join(ROOT, "flow", "sdc", "shift.sdc"),
    }
    for corner in VIEW_CORNERS:
        paths[f"lib_{corner}"] = os.path.join(results, f"{TOP}_{corner}.lib")

    with open(CONFIG, "rb") as file:
        corners = [corner["name"] for corner in tomllib.load(file).get("corner", [])]
    if not corners:
        errors.append(f"{CONFIG} names no corner")
    for corner in corners:
        paths[f"spef_{corner}"] = os.path.join(args.signoff_out, "parasitics", f"{corner}.spef")

    for key, path in paths.items():
        if not os.path.isfile(path):
            hint = " (run make views)" if key == "lef" or key.startswith("lib_") else ""
            errors.append(f"missing {path}{hint}")
    if errors:
        return paths, corners, None

    # The views and the slack table must come from this layout, not from an earlier one.
    layout_time = os.path.getmtime(paths["odb"])
    for key in ["lef", "bank_slack"] + [f"lib_{corner}" for corner in VIEW_CORNERS]:
        if os.path.getmtime(paths[key]) < layout_time:
            errors.append(f"{paths[key]} is older than {paths['odb']}")

    try:
        with open(paths["report"]) as file:
            report = json.load(file)
    except (OSError, json.JSONDecodeError) as error:
        errors.append(f"{paths['report']} can't be read: {error}")
        return paths, corners, None
    verdict = report.get("verdict")
    if not isinstance(verdict, str) or not verdict:
        errors.append(f"{paths['report']} has no verdict")
    elif verdict not in HANDOFF_VERDICTS:
        errors.append(f"{paths['report']} gives the verdict {verdict}, and only "
                      f"{' or '.join(HANDOFF_VERDICTS)} is handed off")
    if report.get("not_run"):
        errors.append(f"{paths['report']} lists checks that did not run: {', '.join(report['not_run'])}")
    if not isinstance(report.get("checks"), dict) or not report["checks"]:
        errors.append(f"{paths['report']} has no checks")

    # Sign-off must have judged exactly these files.
    inputs = report.get("inputs", {})
    for key, name in (("gds", "6_sealed.gds"), ("odb", "6_final.odb"), ("func_sdc", "flow/sdc/func.sdc"),
                      ("shift_sdc", "flow/sdc/shift.sdc")):
        recorded = [value for path, value in inputs.items() if path == name or path.endswith("/" + name)]
        if len(recorded) != 1:
            errors.append(f"{paths['report']} does not record {name} among its inputs")
        elif recorded[0] != sha256(paths[key]):
            errors.append(f"{paths[key]} is not the {name} that sign-off read (SHA-256 differs from report.json)")
    return paths, corners, report


def check_run(name, report, errors):
    if not re.fullmatch(r"[A-Za-z0-9][A-Za-z0-9._-]*", name or ""):
        errors.append(f"the sign-off run needs a name, for example HANDOFF_RUN=signoff-15 (given {name!r})")
        return "not checked"
    runs = os.path.join(ROOT, "runs", "runs.csv")
    with open(runs, newline="") as file:
        rows = [row for row in csv.DictReader(file) if row["run"] == name]
    if not rows:
        return f"Run {name} is not yet in the runs table (runs/runs.csv)"
    figures = report.get("figures", {}) if report else {}
    for column, figure in (("wns_ns", "setup_slack_ns"), ("hold_wns_ns", "hold_slack_ns")):
        recorded = rows[-1].get(column, "")
        if recorded and figure in figures and abs(float(recorded) - figures[figure]) > 0.0006:
            errors.append(f"run {name} has {column} {recorded} in the runs table, and report.json "
                          f"{figures[figure]:.6f}, so the report is of another run")
    return f"The runs table (runs/runs.csv) gives the same setup and hold slack for {name}"


# PADS

def pad_rows(pads_file, errors):
    die, keep_out = bonding.read_settings(os.path.join(ROOT, "flow"), errors)
    rows = bonding.read_pads(os.path.join(ROOT, "flow", "pads.csv"), errors)
    if die is None:
        return None, []
    bonding.place_pads(rows, die, keep_out, errors)
    ordered = bonding.check(rows, die, errors)
    if errors:
        return None, []

    by_name = {row["pad"]: row for row in ordered}
    seen = set()
    die_box = None
    with open(pads_file) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "DIE":
                die_box = [float(value) for value in fields[1:]]
                continue
            _, instance, cell, signal, cell_x, cell_y, x, y = fields
            instance = plain(instance)
            name = signal if signal in by_name else instance
            row = by_name.get(name)
            if row is None:
                errors.append(f"pad {instance} ({signal}) of the layout is not in flow/pads.csv")
                continue
            if name in seen:
                errors.append(f"pad {name} appears twice in the layout")
            seen.add(name)
            x, y, cell_x, cell_y = (float(value) for value in (x, y, cell_x, cell_y))
            distances = {"west": x, "south": y, "east": die - x, "north": die - y}
            side = min(distances, key=distances.get)
            if cell != row["cell"]:
                errors.append(f"pad {name} is a {cell} in the layout and a {row['cell']} in flow/pads.csv")
            if side != row["edge"]:
                errors.append(f"pad {name} is on the {side} edge in the layout and the {row['edge']} edge in "
                              f"flow/pads.csv")
            if max(abs(x - row["centre"][0]), abs(y - row["centre"][1])) > 0.001:
                errors.append(f"bond pad of {name} is at ({x:.3f}, {y:.3f}) in the layout and at "
                              f"({row['centre'][0]:.3f}, {row['centre'][1]:.3f}) by flow/pads.csv")
            row.update(instance=instance, signal=signal, side=side, bond=(x, y), cell_centre=(cell_x, cell_y))
    if die_box != [0.0, 0.0, die, die]:
        errors.append(f"die area {die_box} of the layout is not the {die:g} um square of the flow settings")
    for name in sorted(set(by_name) - seen):
        errors.append(f"pad {name} of flow/pads.csv is not in the layout")
    return die, ordered


def write_pads(folder, ordered):
    with open(os.path.join(folder, "pad_list.csv"), "w", newline="") as file:
        out = csv.writer(file, lineterminator="\n")
        out.writerow(["pad", "instance", "cell", "signal", "side", "x_um", "y_um", "cell_x_um", "cell_y_um", "lead"])
        for number, row in enumerate(ordered, start=1):
            out.writerow([number, row["instance"], row["cell"], row["signal"], row["side"],
                          f"{row['bond'][0]:.3f}", f"{row['bond'][1]:.3f}",
                          f"{row['cell_centre'][0]:.3f}", f"{row['cell_centre'][1]:.3f}", row["lead"]])

    numbers = {row["lead"]: (number, row) for number, row in enumerate(ordered, start=1)}
    with open(os.path.join(folder, "bonding.csv"), "w", newline="") as file:
        out = csv.writer(file, lineterminator="\n")
        out.writerow(["lead", "pad", "signal", "direction", "drive", "supply_domain", "function"])
        for lead in range(1, bonding.LEADS + 1):
            if lead not in numbers:
                out.writerow([lead, "", "NC", "", "", "", "not connected"])
                continue
            number, row = numbers[lead]
            drive = re.search(r"Out(\d+)mA", row["cell"])
            direction = "output" if drive else DIRECTIONS[row["cell"]]
            out.writerow([lead, number, row["signal"], direction, f"{drive.group(1)} mA" if drive else "",
                          DOMAINS[row["kind"]], row["function"]])


# SCAN CHAINS

def read_chains(chains_file, errors):
    chains = {chain: [] for chain in range(SCAN_CHAINS)}
    counted = None
    with open(chains_file) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "COUNT":
                counted = (int(fields[1]), int(fields[2]))
                continue
            kind, chain, instance, cell, tree, x, y, buffers, clock = fields
            chains[int(chain)].append({"kind": kind, "instance": plain(instance), "cell": cell, "tree": tree,
                                       "x": float(x), "y": float(y), "buffers": int(buffers), "clock": plain(clock)})
    if counted is None:
        errors.append(f"{chains_file} has no count of scan cells")
        return chains

    seen = set()
    for chain, elements in chains.items():
        # Read back from scan_out, so the scan_in pad comes last.
        if not elements or elements[-1]["kind"] != "IN":
            errors.append(f"chain {chain} does not reach its scan_in pad")
            continue
        elements.reverse()
        cells = elements[1:]
        flops = [element for element in cells if element["kind"] == "FLOP"]
        if not flops:
            errors.append(f"chain {chain} has no flop")
            continue
        last = cells[-1]
        if last["kind"] != "FLOP" or last["tree"] != "core" or "/first" in last["instance"]:
            errors.append(f"chain {chain} ends on {last['instance']} ({last['tree']} tree), not on a core flop "
                          f"that is no synchronizer's first stage")
        previous = None
        for element in cells:
            if element["instance"] in seen:
                errors.append(f"{element['instance']} is on more than one chain")
            seen.add(element["instance"])
            if element["kind"] == "LATCH":
                if previous is None or previous["kind"] != "FLOP" or element["tree"] != previous["tree"]:
                    errors.append(f"lockup latch {element['instance']} does not follow a flop of its own tree")
            elif previous is not None and previous["kind"] == "FLOP" and previous["tree"] != element["tree"]:
                errors.append(f"chain {chain} passes from {previous['instance']} ({previous['tree']}) to "
                              f"{element['instance']} ({element['tree']}) without a lockup latch")
            previous = element

    lengths = [sum(element["kind"] == "FLOP" for element in elements) for elements in chains.values()]
    latches = sum(element["kind"] == "LATCH" for elements in chains.values() for element in elements)
    if sum(lengths) != counted[0]:
        errors.append(f"the chains hold {sum(lengths)} flops, and the layout has {counted[0]} scan flops")
    if latches != counted[1]:
        errors.append(f"the chains pass {latches} lockup latches, and the layout has {counted[1]}")
    if max(lengths) - min(lengths) > 1:
        errors.append(f"chain lengths {lengths} differ by more than one flop")
    return chains


def write_chains(folder, chains, leads, run):
    with open(os.path.join(folder, "scan_chains.csv"), "w", newline="") as file:
        out = csv.writer(file, lineterminator="\n")
        out.writerow(["chain", "element", "bit", "kind", "instance", "cell", "clock_tree", "x_um", "y_um",
                      "buffers_before"])
        for chain, elements in chains.items():
            bit = 0
            for number, element in enumerate(elements[1:], start=1):
                if element["kind"] == "FLOP":
                    bit += 1
                kind = "flop" if element["kind"] == "FLOP" else "lockup latch"
                out.writerow([chain, number, bit if element["kind"] == "FLOP" else "", kind, element["instance"],
                              element["cell"], element["tree"], f"{element['x']:.2f}", f"{element['y']:.2f}",
                              element["buffers"]])

    summary = []
    latches = []
    for chain, elements in chains.items():
        cells = elements[1:]
        flops = [element for element in cells if element["kind"] == "FLOP"]
        trees = {tree: sum(element["tree"] == tree for element in flops) for tree in ("core", "link")}
        lockups = [index for index, element in enumerate(cells) if element["kind"] == "LATCH"]
        summary.append([chain, f"scan_in[{chain}] (lead {leads[f'scan_in[{chain}]']})",
                        f"scan_out[{chain}] (lead {leads[f'scan_out[{chain}]']})",
                        f"{len(flops):,}", f"{trees['core']:,}", f"{trees['link']:,}", len(lockups)])
        for index in lockups:
            latch = cells[index]
            before = sum(element["kind"] == "FLOP" for element in cells[:index])
            latches.append([latch["instance"], chain, f"{before:,} and {before + 1:,}",
                            f"{cells[index - 1]['tree']} to {cells[index + 1]['tree']}", latch["clock"],
                            f"{latch['x']:.1f}", f"{latch['y']:.1f}"])
    lines = [".. Generated by scripts/handoff.py from the final database. Do not edit.", ""]
    lines += bonding.prose([
        f"Chains of the final layout that sign-off run {run} judged, traced in the database from each scan_out pad "
        f"back to its scan_in pad. Lockup latches add no shift cycle, so a chain's length is its number of flops.",
        "",
    ])
    header = ["Chain", "Scan in", "Scan out", "Flops", "Core tree", "Link tree", "Lockup latches"]
    lines += bonding.table(header, summary)
    lines += ["", "Every lockup latch of the chains:", ""]
    lines += bonding.table(["Latch", "Chain", "Between bits", "Trees", "Clock net (GATE_N)", "x um", "y um"], latches)
    with open(os.path.join(folder, "scan_chains.rst"), "w") as file:
        file.write("\n".join(lines) + "\n")


# SIGN-OFF TABLES

def verdict_line(report):
    by_status = {}
    for name, check in report["checks"].items():
        by_status.setdefault(check["status"], []).append(name)
    parts = [f"{len(by_status.get('pass', []))} passed"]
    for status, label in (("fail", "failed"), ("open", "open"), ("n/a", "not applicable")):
        if by_status.get(status):
            parts.append(f"{label}: {', '.join(by_status[status])}")
    return f"SIGNOFF {report['verdict']} {report.get('top', TOP)}: " + "; ".join(parts)


def write_signoff(folder, report, run, run_note, signoff_out):
    rows = []
    open_items = []
    for name, check in report["checks"].items():
        items = check.get("items", [])
        passed = sum(item["status"] == "pass" for item in items)
        rows.append([name, check["status"].upper(), f"{passed} of {len(items)}", f"{check.get('seconds', 0):.0f}"])
        for item in items:
            if item["status"] not in ("pass", "n/a"):
                open_items.append(f"- {name} {item['name']} ({item['status']}): {item['text']}")
    figures = [[name, f"{value:.6g}" if isinstance(value, float) else value]
               for name, value in report.get("figures", {}).items()]
    lines = [
        ".. Generated by scripts/handoff.py from report.json of the sign-off run. Do not edit.",
        "",
        f"Sign-off run {run}",
        "=" * len(f"Sign-off run {run}"),
        "",
    ]
    lines += bonding.prose([
        f"Read from {os.path.join(signoff_out, 'report.json')} (signoff {report.get('version', '?')}). "
        f"{run_note}.",
        "",
        f"``{verdict_line(report)}``",
        "",
    ])
    if open_items:
        lines += ["Items not passed:", ""] + open_items + [""]
    lines += bonding.table(["Check", "Status", "Items passed", "Seconds"], rows)
    lines += ["", "Figures as sign-off measured them:", ""]
    lines += bonding.table(["Figure", "Value"], figures)
    with open(os.path.join(folder, "signoff.rst"), "w") as file:
        file.write("\n".join(lines) + "\n")


def write_bank_slack(folder, source, run, flow_work):
    with open(source) as file:
        text = file.read().rstrip("\n")
    match = re.search(r"parasitics from (\S+?),", text)
    parasitics = f"with the parasitics of {match.group(1)}" if match else "with the parasitics that its title names"
    lines = [
        ".. Generated by scripts/handoff.py from the report of make bank-slack. Do not edit.",
        "",
        f"Per-bank slack of run {run}",
        "=" * len(f"Per-bank slack of run {run}"),
        "",
    ]
    lines += bonding.prose([
        f"Written by make bank-slack on the final layout in {flow_work} {parasitics}, and copied unchanged from "
        f"{source}.",
        "",
    ])
    lines.append(text)
    with open(os.path.join(folder, "bank_slack.rst"), "w") as file:
        file.write("\n".join(lines) + "\n")


# MANIFEST

def write_manifest(folder, entries, header):
    rows = []
    contents = []
    for name, made_by, commit, content in entries:
        path = os.path.join(folder, name)
        digest = sha256(path)
        rows.append([name, f"{os.path.getsize(path):,}", digest, made_by, commit])
        if content:
            contents.append([name, content[0], content[1]])
    with open(os.path.join(folder, "manifest.sha256"), "w") as file:
        file.writelines(f"{row[2]}  {row[0]}\n" for row in rows)
    lines = [".. Generated by scripts/handoff.py. Do not edit.", ""] + header + [""]
    lines += bonding.table(["File", "Bytes", "SHA-256", "Made by", "Commit"], rows)
    lines += ["", "The compressed files hold these contents, each named by the SHA-256 of the uncompressed file:", ""]
    lines += bonding.table(["File", "SHA-256 uncompressed", "Source"], contents)
    with open(os.path.join(folder, "manifest.rst"), "w") as file:
        file.write("\n".join(lines) + "\n")


def install(folder, staging, names):
    # Files of the previous set that this one no longer has are removed, and nothing else in the folder.
    old = os.path.join(folder, "manifest.sha256")
    previous = set()
    if os.path.isfile(old):
        with open(old) as file:
            previous = {line.split(None, 1)[1].strip() for line in file if line.strip()}
    for name in names:
        os.replace(os.path.join(staging, name), os.path.join(folder, name))
    for name in sorted(previous - set(names)):
        if "/" not in name and os.path.isfile(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))
    shutil.rmtree(staging)


# MAIN

def build(args, staging):
    errors = []
    paths, corners, report = check_inputs(args, errors)
    run_note = check_run(args.run, report, errors)
    if errors:
        raise HandoffError(errors)

    commit = git("rev-parse", "--short", "HEAD").strip()
    out_relative = os.path.relpath(os.path.abspath(args.out), ROOT)
    exclude = [] if out_relative.startswith("..") else [f":(exclude){out_relative}"]
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no", "--", ".", *exclude)
               .splitlines() if line.strip()]
    key_file = os.path.join(args.flow_work, "keys", "sealed")
    built_key = open(key_file).read().strip() if os.path.isfile(key_file) else None

    # DATABASE SESSION
    work = os.path.join(staging, "work")
    os.makedirs(work)
    netlist = netlist_cells(paths["netlist"])
    environment = dict(os.environ,
                       HANDOFF_ODB=os.path.abspath(paths["odb"]),
                       HANDOFF_KEEP_CELLS=" ".join(sorted({master for master, _ in netlist})),
                       HANDOFF_PG_NETLIST=os.path.join(work, f"{TOP}.pg.v"),
                       HANDOFF_PADS=os.path.join(work, "pads.tsv"),
                       HANDOFF_CHAINS=os.path.join(work, "chains.tsv"),
                       HANDOFF_SCAN_CHAINS=str(SCAN_CHAINS))
    if shutil.which("openroad") is None:
        raise HandoffError("openroad not found")
    log = os.path.join(work, "openroad.log")

    def session():
        with open(log, "w") as out:
            try:
                command = ["openroad", "-no_splash", "-exit", os.path.join(ROOT, "scripts", "handoff.tcl")]
                status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=environment,
                                        timeout=TIMEOUT).returncode
            except subprocess.TimeoutExpired:
                return f"the openroad session timed out after {TIMEOUT} s"
        with open(log) as text:
            tail = text.read().splitlines()[-15:]
        if status != 0 or any(line.startswith("[ERROR") for line in tail):
            return f"the openroad session failed (exit {status}):\n" + "\n".join(tail)
        return None

    # VIEWS
    compressed = [
        (f"{TOP}.gds.gz", paths["gds"], "flow stage sealed (6_sealed.gds)"),
        (f"{TOP}.v.gz", paths["netlist"], "flow stage final (6_final.v)"),
        (f"{TOP}.def.gz", paths["def"], "flow stage final (6_final.def)"),
    ]
    for corner in corners:
        compressed.append((f"{TOP}_{corner}.spef.gz", paths[f"spef_{corner}"],
                           f"sign-off run {args.run} (parasitics/{corner}.spef)"))
    contents = {}
    pg_netlist = environment["HANDOFF_PG_NETLIST"]
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads))
    try:
        database = pool.submit(session)
        jobs = {name: pool.submit(compress, source, os.path.join(staging, name)) for name, source, _ in compressed}
        problem = database.result()
        if problem:
            raise HandoffError(problem)
        jobs[f"{TOP}.pg.v.gz"] = pool.submit(compress, pg_netlist, os.path.join(staging, f"{TOP}.pg.v.gz"))
        for name, job in jobs.items():
            contents[name] = job.result()
    finally:
        pool.shutdown(wait=True, cancel_futures=True)

    with_supplies = netlist_cells(pg_netlist)
    if sorted(name for _, name in with_supplies) != sorted(name for _, name in netlist):
        raise HandoffError(f"the netlist with supply pins holds {len(with_supplies)} instances, and 6_final.v "
                           f"{len(netlist)}, not the same ones")
    for name in [f"{TOP}.lef"] + [f"{TOP}_{corner}.lib" for corner in VIEW_CORNERS]:
        shutil.copyfile(os.path.join(args.flow_work, "results", name), os.path.join(staging, name))
    for mode in ("func", "shift"):
        shutil.copyfile(paths[f"{mode}_sdc"], os.path.join(staging, f"{mode}.sdc"))

    # PADS AND CHAINS
    _, ordered = pad_rows(environment["HANDOFF_PADS"], errors)
    chains = read_chains(environment["HANDOFF_CHAINS"], errors)
    if errors:
        raise HandoffError(errors)
    write_pads(staging, ordered)
    write_chains(staging, chains, {row["pad"]: row["lead"] for row in ordered}, args.run)
    write_signoff(staging, report, args.run, run_note, args.signoff_out)
    write_bank_slack(staging, paths["bank_slack"], args.run, args.flow_work)
    shutil.rmtree(work)

    # MANIFEST
    stage = "make handoff"
    made = {
        f"{TOP}.pg.v.gz": ("make handoff (write_verilog -include_pwr_gnd on 6_final.odb)", "6_final.odb"),
        f"{TOP}.lef": ("make views (generate_abstract on 6_final.odb under flow.sdc)", None),
        "func.sdc": ("committed flow/sdc/func.sdc", None),
        "shift.sdc": ("committed flow/sdc/shift.sdc", None),
        "pad_list.csv": (f"{stage} (6_final.odb, flow/pads.csv)", None),
        "bonding.csv": (f"{stage} (flow/pads.csv)", None),
        "scan_chains.csv": (f"{stage} (6_final.odb)", None),
        "scan_chains.rst": (f"{stage} (6_final.odb)", None),
        "bank_slack.rst": (f"make bank-slack, run {args.run}", None),
        "signoff.rst": (f"sign-off run {args.run} (report.json)", None),
    }
    for corner in VIEW_CORNERS:
        made[f"{TOP}_{corner}.lib"] = (f"make views (generate_abstract under flow.sdc, {corner} corner)", None)
    entries = []
    for name, source, made_by in compressed:
        entries.append((name, made_by, commit, (contents[name], os.path.basename(source))))
    for name, (made_by, source) in made.items():
        content = (contents[name], "written from " + source) if name in contents else None
        entries.append((name, made_by, commit, content))

    sign_off_note = (f"The GDS and the database that the rest was read from are the 6_sealed.gds and 6_final.odb "
                     f"that sign-off run {args.run} judged, since their SHA-256 equal those in its report.json.")
    if changed:
        tree = (f"The work tree had uncommitted changes in {len(changed)} tracked "
                f"file{'s' if len(changed) > 1 else ''}: {', '.join(changed)}.")
    else:
        tree = "The work tree had no uncommitted change in a tracked file."
    if built_key is None:
        key_note = ("The flow's work folder holds no key of the sealed stage, so the checkout it was built from "
                    "is unknown.")
    elif built_key == args.layout_key:
        key_note = f"The sealed stage's key in the flow's work folder ({built_key}) is that of this checkout."
    else:
        key_note = (f"The sealed stage's key in the flow's work folder ({built_key}) differs from that of this "
                    f"checkout ({args.layout_key or 'not given'}), so the layout was built from other flow inputs.")
    header = bonding.prose([
        f"This set was written by make handoff at commit {commit} from the final layout in {args.flow_work} and "
        f"the output of sign-off run {args.run} in {args.signoff_out}. {tree} {key_note} {sign_off_note}",
        "",
        f"The verdict of the run is ``{verdict_line(report)}``.",
        "",
        "The table lists every file of the set except this manifest and manifest.sha256, which holds the same "
        "checksums for sha256sum -c.",
    ])
    write_manifest(staging, entries, header)

    names = [entry[0] for entry in entries] + ["manifest.rst", "manifest.sha256"]
    missing = [name for name in names if not os.path.isfile(os.path.join(staging, name))]
    if missing:
        raise HandoffError(f"the set lacks {', '.join(missing)}")
    return names, verdict_line(report)


def main():
    parser = argparse.ArgumentParser(description="Hand-off set of the final layout.")
    parser.add_argument("--flow-work", default=os.path.join(ROOT, "build", "flow"))
    parser.add_argument("--signoff-out", default=os.path.join(ROOT, "build", "signoff", TOP))
    parser.add_argument("--out", default=os.path.join(ROOT, "handoff"))
    parser.add_argument("--run", default="", help="name of the sign-off run, for example signoff-15")
    parser.add_argument("--layout-key", default="", help="the sealed stage's key of this checkout")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    staging = os.path.join(args.out, ".partial")
    shutil.rmtree(staging, ignore_errors=True)
    os.makedirs(staging)
    try:
        names, verdict = build(args, staging)
    except (HandoffError, OSError) as error:
        shutil.rmtree(staging, ignore_errors=True)
        for message in getattr(error, "messages", [str(error)]):
            print(f"handoff: {message}", file=sys.stderr)
        print(f"handoff: FAIL, nothing written, {args.out} is left as it was", file=sys.stderr)
        return 1
    install(args.out, staging, names)
    print(f"handoff: {verdict}")
    print(f"handoff: wrote {len(names)} files to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
