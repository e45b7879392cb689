#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 4
MARGIN = 256
BENCH = os.path.join(ROOT, "tb", "twe_scan_tb.sv")

# The Liberty file has no function for the clock gate, and the bond pad has no Liberty view.
EXTRA_MODELS = """
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;
  always @*
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module bondpad_70x70 (pad);
  input pad;
endmodule
"""


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout, what):
    start = time.time()
    with open(log, "w") as out:
        process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"{what} timed out after {timeout} s, see {log}")
    if status != 0:
        with open(log) as text:
            print("".join(text.readlines()[-20:]), end="")
        fail(f"{what} exited with {status}, see {log}")
    return time.time() - start


def read_netlist(path, copy):
    with open(path) as text:
        netlist = text.read()
    modules = re.findall(r"^\s*module\s+(\S+)", netlist, re.M)
    if modules != ["twe_chip"]:
        fail(f"{path} must hold the flat module twe_chip alone, it holds {modules[:5]}")
    cell_line = re.compile(r"^(\s*)(\w+)(\s+)(\\\S+|\w+)(\s*\()", re.M)
    cells = [(match.group(2), match.group(4)) for match in cell_line.finditer(netlist)
             if match.group(2) not in ("module", "input", "output", "inout", "wire")]

    # The scan stitching names each lockup latch and its output net alike, which Verilog forbids in one scope, so
    # such instances are renamed in a copy of the netlist.
    nets = set(re.findall(r"^\s*wire\s+(?:\[[^]]*\]\s*)?(\\\S+|\w+)", netlist, re.M))
    shared = {name for master, name in cells} & nets

    def rename(match):
        if match.group(4) in shared and match.group(2) not in ("module", "input", "output", "inout", "wire"):
            return match.group(1) + match.group(2) + match.group(3) + match.group(4) + "_instance" + match.group(5)
        return match.group(0)

    with open(copy, "w") as text:
        text.write(cell_line.sub(rename, netlist))
    return [(master, name.lstrip("\\")) for master, name in cells], shared


def write_models(path, kit, log, timeout):
    libraries = [
        f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
        f"{kit}/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
    ]
    views = [
        f"{kit}/sg13g2_io/lib/sg13g2_io_dummy.lib",
        f"{kit}/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib",
        f"{kit}/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib",
    ]
    for library in libraries + views:
        if not os.path.isfile(library):
            fail(f"missing {library}")

    # Standard cells and signal pads take their function from Liberty. The macros, pad fillers and corners are their
    # pins alone, with outputs at zero, because a shift never reads them.
    script = " ".join(f"read_liberty -ignore_miss_func {library};" for library in libraries)
    script += " ".join(f" read_liberty -lib -nooverwrite {library};" for library in views)
    script += f" setattr -mod -unset blackbox =*; setundef -undriven -zero; write_verilog -noattr {path}"
    run(["yosys", "-q", "-p", script], log, timeout, "yosys model generation")
    with open(path, "a") as models:
        models.write(EXTRA_MODELS)
    with open(path) as text:
        return set(re.findall(r"^module\s+(\w+)", text.read(), re.M))


def chain_length(sent, seen, shifts):
    for length in range(shifts - MARGIN + 1):
        if all(seen[k] == sent[k - length] for k in range(length, shifts)):
            return length
    return None


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the gate netlist.")
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build/flow/results/6_final.v"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build/scan"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each tool run")
    args = parser.parse_args()
    start = time.time()

    # INPUTS
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    if not os.environ.get("PDK_ROOT"):
        fail("PDK_ROOT is not set")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    for path in (args.netlist, BENCH):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    netlist = os.path.join(out, "twe_chip.v")
    cells, renamed = read_netlist(args.netlist, netlist)
    flops = [name for master, name in cells if master.startswith("sg13g2_sdf")]
    lockups = [name for master, name in cells if master.startswith("sg13g2_dllrq") and name.startswith("scan_lockup_")]
    if not flops:
        fail(f"no scan flops (sg13g2_sdf*) in {args.netlist}")

    # MODELS
    models = write_models(os.path.join(out, "cells.v"), kit, os.path.join(out, "yosys.log"), args.timeout)
    missing = sorted({master for master, name in cells} - models)
    if missing:
        fail(f"no model for {', '.join(missing)}")

    # PATTERN
    shifts = len(flops) + MARGIN
    generator = random.Random(args.seed)
    pattern = [generator.getrandbits(CHAINS) for _ in range(shifts)]
    pattern_file = os.path.join(out, "pattern.hex")
    response_file = os.path.join(out, "response.hex")
    with open(pattern_file, "w") as text:
        text.writelines(f"{word:x}\n" for word in pattern)
    if os.path.exists(response_file):
        os.remove(response_file)

    # BUILD
    build = os.path.join(out, "obj")
    shutil.rmtree(build, ignore_errors=True)
    command = [
        "verilator", "--binary", "--top-module", "twe_scan_tb", f"-GSHIFTS={shifts}",
        "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-j", str(args.threads), "--build-jobs", str(args.threads), "--Mdir", build,
        # Unoptimised C++ builds about six times faster, and the shift still takes seconds.
        "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
        os.path.join(out, "cells.v"), netlist, BENCH,
    ]
    build_time = run(command, os.path.join(out, "verilator.log"), args.timeout, "verilator build")

    # SHIFT
    simulation = [os.path.join(build, "Vtwe_scan_tb"), f"+pattern={pattern_file}", f"+response={response_file}"]
    log = os.path.join(out, "simulation.log")
    run_time = run(simulation, log, args.timeout, "simulation")
    with open(log) as text:
        if f"SCAN DONE {shifts} shifts" not in text.read():
            fail(f"simulation did not finish the shift, see {log}")
    if not os.path.isfile(response_file):
        fail(f"simulation wrote no {response_file}")
    response = []
    with open(response_file) as text:
        for line in text:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if not re.fullmatch(r"[0-9a-fA-F]", line):
                fail(f"unparsed line {line!r} in {response_file}")
            response.append(int(line, 16))
    if len(response) != shifts:
        fail(f"{response_file} holds {len(response)} samples, {shifts} expected")

    # CHAINS
    errors = []
    lengths = []
    print(f"netlist {args.netlist}")
    print(f"scan flops {len(flops)}, lockup latches {len(lockups)}, shifts {shifts}, seed {args.seed}")
    if renamed:
        print(f"renamed in the copy, instances named like a net: {' '.join(sorted(renamed))}")
    print("chain  length  result")
    for chain in range(CHAINS):
        sent = [(word >> chain) & 1 for word in pattern]
        seen = [(word >> chain) & 1 for word in response]
        length = chain_length(sent, seen, shifts)
        if length is None:
            errors.append(f"scan_out[{chain}] does not return the pattern of scan_in[{chain}] within {shifts - MARGIN} shifts")
            print(f"{chain:5}  {'-':>6}  FAIL")

            # Crossed chains
            for other in range(CHAINS):
                crossed = chain_length([(word >> other) & 1 for word in pattern], seen, shifts)
                if other != chain and crossed is not None:
                    errors.append(f"scan_out[{chain}] returns the pattern of scan_in[{other}] after {crossed} shifts")
        else:
            lengths.append(length)
            print(f"{chain:5}  {length:6}  pass")

    if len(lengths) == CHAINS:
        if sum(lengths) != len(flops):
            errors.append(f"chain lengths add up to {sum(lengths)}, the netlist has {len(flops)} scan flops")
        if max(lengths) - min(lengths) > 1:
            errors.append(f"chains differ by {max(lengths) - min(lengths)} flops, at most 1 is allowed")
    print(f"build {build_time:.0f} s, simulation {run_time:.0f} s, total {time.time() - start:.0f} s")
    for error in errors:
        print(f"SCAN FAIL: {error}")
    if errors:
        sys.exit(1)
    print(f"SCAN PASS: {CHAINS} chains, {sum(lengths)} flops")


if __name__ == "__main__":
    main()
