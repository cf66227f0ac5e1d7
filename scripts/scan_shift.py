#!/usr/bin/env python3
# ============================================================================
# scan_shift.py: scan shift simulation of a placed netlist
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time

KIT_MODELS = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
]
SRAM_MODELS = ["fakeram7_64x28", "fakeram7_64x21", "fakeram7_64x256", "fakeram7_256x32"]
IDENTIFIER = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class ScanError(Exception):
    pass


# ---------------------------------------------------------------- inputs
def read_order(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                raise ScanError(f"{path}:{number}: unreadable line: {line.strip()}")
            chain, position = int(fields[0]), int(fields[1])
            flops = chains.setdefault(chain, [])
            if position != len(flops):
                raise ScanError(f"{path}:{number}: chain {chain} position {position} out of order")
            flops.append(fields[2])
    if not chains or sorted(chains) != list(range(len(chains))):
        raise ScanError(f"{path}: chains are not numbered 0 to N-1")
    return [chains[index] for index in range(len(chains))]


def read_mode(path):
    clocks, cases = {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3 or fields[0] not in ("clock", "case"):
                raise ScanError(f"{path}:{number}: unreadable line: {line.strip()}")
            if fields[0] == "clock":
                clocks[fields[1]] = float(fields[2])
            else:
                cases[fields[1]] = fields[2]
    if not clocks:
        raise ScanError(f"{path}: no clock")
    if cases.get("scan_en") != "1":
        raise ScanError(f"{path}: the shift mode does not hold scan_en at 1")
    if len(set(clocks.values())) != 1:
        raise ScanError(f"{path}: clocks of different periods, which one shift clock can't serve")
    return clocks, cases


# ---------------------------------------------------------------- netlists
# The kit's models are RVT only, and the flavours share their functions, so
# every cell is renamed to its RVT twin.
def prepare_netlist(source, target, edit):
    with open(source) as handle:
        text = handle.read()
    text = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text)
    with open(target, "w") as handle:
        handle.write(text)
    if edit:
        subprocess.run(["sed", "-E", "-i", "-f", edit, target], check=True)
        with open(target) as handle:
            if handle.read() == text:
                raise ScanError(f"{edit} left the netlist unchanged")


def reference(instance):
    parts = []
    for part in instance.split("/"):
        parts.append(part if IDENTIFIER.match(part) else "\\" + part + " ")
    return "dut." + ".".join(parts) + ".QN"


def write_harness(path, level, chains, clocks, cases):
    flops = sum(len(chain) for chain in chains)
    period_ns = next(iter(clocks.values())) / 1000.0
    lines = [
        f"// Written by scripts/scan_shift.py for {level}.",
        f"localparam int  CHAINS  = {len(chains)};",
        f"localparam int  FLOPS   = {flops};",
        f"localparam int  LONGEST = {max(len(chain) for chain in chains)};",
        f"localparam real PERIOD  = {period_ns:.3f};",
        "",
        "int length [CHAINS];",
        "initial begin",
    ]
    lines += [f"  length[{index}] = {len(chain)};" for index, chain in enumerate(chains)]
    lines += [
        "end",
        "",
        "logic              shift_clock;",
        "logic [CHAINS-1:0] scan_in;",
        "wire  [CHAINS-1:0] scan_out;",
        "wire  [FLOPS-1:0]  state;",
        "",
    ]
    connections = [f".{port}(shift_clock)" for port in clocks]
    connections += [f".{port}(1'b{value})" for port, value in cases.items()]
    connections += [".scan_in(scan_in)", ".scan_out(scan_out)"]
    lines.append(f"{level} dut (")
    lines.append(",\n".join("  " + connection for connection in connections))
    lines += [");", ""]
    index = 0
    for chain in chains:
        for instance in chain:
            lines.append(f"assign state[{index}] = {reference(instance)};")
            index += 1
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ---------------------------------------------------------------- run
# A run that outlives its limit counts as failed.
def run(command, log, limit):
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=limit).returncode
        except subprocess.TimeoutExpired:
            handle.write(f"stopped after {limit} s\n")
            status = "timeout"
    return status, time.time() - start


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a placed netlist in Icarus.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--netlist", required=True, help="the level's own netlist")
    parser.add_argument("--block", action="append", default=[], help="a partition's netlist, at the top")
    parser.add_argument("--edit", help="a sed script applied to the level's netlist")
    parser.add_argument("--order-edit", help="a sed script applied to the order file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    os.makedirs(args.out, exist_ok=True)
    try:
        order = args.order
        if args.order_edit:
            order = os.path.join(args.out, "scan_order.txt")
            with open(order, "w") as handle:
                subprocess.run(["sed", "-E", "-f", args.order_edit, args.order], stdout=handle, check=True)
        chains = read_order(order)
        clocks, cases = read_mode(args.mode)
        netlists = []
        for source, edit in [(args.netlist, args.edit)] + [(block, None) for block in args.block]:
            target = os.path.join(args.out, os.path.basename(os.path.dirname(source)) + ".v")
            prepare_netlist(source, target, edit)
            netlists.append(target)
        write_harness(os.path.join(args.out, "scan_harness.svh"), args.level, chains, clocks, cases)
    except (ScanError, OSError, subprocess.CalledProcessError) as error:
        print(f"SCAN FAIL {args.level}: {error}")
        return 1

    sources = ["tests/scan/scan_shift_tb.sv"] + netlists
    sources += [f"sram/{model}.sv" for model in SRAM_MODELS]
    sources += [os.path.join(kit, model) for model in KIT_MODELS]
    image = os.path.join(args.out, "scan_shift.vvp")
    status, compile_time = run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-I", args.out,
                                "-o", image] + sources, os.path.join(args.out, "compile.log"), 900)
    if status != 0:
        print(f"SCAN FAIL {args.level}: iverilog exit {status}, see {args.out}/compile.log")
        return 1
    log = os.path.join(args.out, "sim.log")
    status, sim_time = run(["vvp", "-n", image], log, 1800)
    with open(log) as handle:
        output = handle.read().splitlines()

    # ---------------------------------------------------------------- verdict
    for line in output:
        match = re.match(r"FLOP (\d+) (\d+) (.*)", line)
        if match:
            chain, position = int(match.group(1)), int(match.group(2))
            print(f"FLOP chain {chain} position {position} {chains[chain][position]}: {match.group(3)}")
        elif line.startswith("CHAIN") and "FAIL" in line:
            print(line)
    verdicts = [line for line in output if line.startswith("SCAN ")]
    flops = sum(len(chain) for chain in chains)
    passed = (status == 0 and len(verdicts) == 1
              and verdicts[0].startswith(f"SCAN PASS {len(chains)} chains, {flops} flops"))
    chain_lines = sum(1 for line in output if line.startswith("CHAIN"))
    if chain_lines != len(chains):
        passed = False
        print(f"{chain_lines} chain verdicts for {len(chains)} chains")
    summary = verdicts[0].split(" ", 2)[-1] if verdicts else f"no verdict, vvp exit {status}"
    print(f"scan shift {args.level}: compile {compile_time:.1f} s, simulation {sim_time:.1f} s")
    print(f"SCAN {'PASS' if passed else 'FAIL'} {args.level}: {summary}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
