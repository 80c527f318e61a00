#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift.py      Scan shift simulation of a placed level
# ----------------------------------------------------------------------
import argparse
import glob
import math
import os
import re
import shlex
import subprocess
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_R\b")


class CheckError(Exception):
    pass


def fail(level, reason):
    print(f"FAIL scan-shift {level}: {reason}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_netlist(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            found = MODULE.match(line)
            if found:
                current = {"cells": {}, "ports": []}
                modules[found.group(1)] = current
                continue
            if current is None:
                continue
            port = PORT.match(line)
            if port:
                direction, msb, lsb, name = port.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 0
                current["ports"].append((direction, name, width))
                continue
            instance = INSTANCE.match(line)
            if instance and instance.group(1) not in ("module", "input", "output", "wire", "assign"):
                current["cells"][plain(instance.group(2))] = instance.group(1)
    return modules


def read_chains(path):
    chains = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3:
                raise CheckError(f"{path}:{number}: expected chain, position and instance")
            chain, position, name = int(fields[0]), int(fields[1]), plain(fields[2])
            members = chains.setdefault(chain, [])
            if position != len(members):
                raise CheckError(f"{path}:{number}: chain {chain} position {position} out of order")
            members.append(name)
    if sorted(chains) != list(range(len(chains))):
        raise CheckError(f"{path}: chains are not numbered from 0")
    return [chains[chain] for chain in range(len(chains))]


def is_scan_flop(cell):
    return cell.startswith("SDF")


def is_lockup(cell):
    return cell.startswith("DLL") or cell.startswith("DHL")


# Resolves one chain list against its module: scan flops count as shift
# stages, lockup latches are transparent for a whole shift cycle.
def resolve(chains, cells, prefix, source, probed=True):
    resolved = []
    listed = set()
    for chain, members in enumerate(chains):
        stages = []
        for name in members:
            cell = cells.get(name)
            if cell is None:
                raise CheckError(f"{source}: chain {chain} lists {name}, which the netlist lacks")
            if name in listed:
                raise CheckError(f"{source}: {name} is listed twice")
            listed.add(name)
            if is_scan_flop(cell):
                stages.append(prefix + [name])
            elif not is_lockup(cell):
                raise CheckError(f"{source}: chain {chain} lists {name}, a {cell}")
        resolved.append((stages, probed))
    missing = [name for name, cell in cells.items() if is_scan_flop(cell) and name not in listed]
    if missing:
        raise CheckError(f"{source}: {len(missing)} scan flops on no chain, first {missing[0]}")
    return resolved


def escaped_path(path):
    return ".".join(f"\\{part} " for part in path)


def write_map(path, probe_path, chains):
    lengths = [len(stages) for stages, _ in chains]
    shift = max(lengths)
    bits = math.ceil(math.log2(shift + 1))
    firsts = []
    total = 0
    for stages, probed in chains:
        firsts.append(total if probed else -1)
        total += len(stages) if probed else 0
    with open(path, "w") as out:
        out.write(f"localparam int CHAINS = {len(chains)};\n")
        out.write(f"localparam int SHIFT  = {shift};\n")
        out.write(f"localparam int BITS   = {bits};\n")
        out.write(f"localparam int FLOPS  = {max(total, 1)};\n")
        out.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        out.write(f"localparam int FIRST  [CHAINS] = '{{{', '.join(map(str, firsts))}}};\n")
    with open(probe_path, "w") as out:
        out.write("task automatic sample_flops(int pass);\n")
        index = 0
        for stages, probed in chains:
            if not probed:
                continue
            for stage in stages:
                out.write(f"  seen[{index}][pass] = dut.{escaped_path(stage)}.QN;\n")
                index += 1
        out.write("endtask\n")
    return total


def write_dut(path, design, ports, clocks):
    connections = []
    for direction, name, width in ports:
        if name in clocks:
            value = "clk"
        elif name == "scan_en":
            value = "1'b1"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    with open(path, "w") as out:
        out.write(f"  {design} dut (\n")
        out.write(",\n".join(connections))
        out.write("\n  );\n")


# The kit models only the R flavour. The L flavour has the same function,
# so a renamed copy without the shared primitives stands in for it.
def write_cell_models(cell_dir, work):
    kit = sorted(glob.glob(os.path.join(cell_dir, "asap7sc7p5t_*.v")))
    if not kit:
        raise CheckError(f"no cell models in {cell_dir}")
    renamed = os.path.join(work, "asap7_l_cells.v")
    with open(renamed, "w") as out:
        for path in kit:
            text = open(path).read()
            text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
            out.write(CELL_SUFFIX.sub("_ASAP7_75t_L", text))
    return kit + [renamed]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--block", action="append", default=[],
                        help="INSTANCES:NETLIST:CHAINS, instances as u_slice_{} counted from 0")
    parser.add_argument("--block-count", type=int, default=0)
    parser.add_argument("--clocks", default="clk")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--cells", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True)
    args = parser.parse_args()
    level = args.level

    try:
        # inputs
        inputs = [args.netlist, args.chains, args.bench] + args.model
        for block in args.block:
            inputs += block.split(":")[1:]
        for path in inputs:
            if not os.path.isfile(path):
                raise CheckError(f"missing {path}")
        os.makedirs(args.work, exist_ok=True)

        # chains of the level
        modules = read_netlist(args.netlist)
        if args.design not in modules:
            raise CheckError(f"{args.netlist} holds no module {args.design}")
        top = modules[args.design]
        chains = resolve(read_chains(args.chains), top["cells"], [], args.chains)
        netlists = [args.netlist]

        # Chains of each hard block follow the level's own. Their flop order
        # is proven by the block's own check, so only their pins are judged
        # here, which keeps the bench small enough to build.
        for block in args.block:
            pattern, netlist, listing = block.split(":")
            block_modules = read_netlist(netlist)
            block_chains = read_chains(listing)
            for index in range(args.block_count):
                instance = pattern.format(index)
                master = top["cells"].get(instance)
                if master is None or master not in block_modules:
                    raise CheckError(f"{args.netlist}: no block instance {instance} of {netlist}")
                chains += resolve(block_chains, block_modules[master]["cells"], [instance], listing, False)
            netlists.append(netlist)

        # bench inputs
        flops = write_map(os.path.join(args.work, "scan_map.svh"),
                          os.path.join(args.work, "scan_probe.svh"), chains)
        write_dut(os.path.join(args.work, "scan_dut.svh"), args.design, top["ports"], args.clocks.split(","))
        files = write_cell_models(args.cells, args.work) + args.model + netlists + [args.bench]
        with open(os.path.join(args.work, "files.f"), "w") as listing:
            listing.write(f"+incdir+{args.work}\n")
            listing.write("".join(f"{os.path.abspath(path)}\n" for path in files))
    except CheckError as error:
        fail(level, str(error))

    # simulation
    log_path = os.path.join(args.work, "simulation.log")
    command = shlex.split(args.simulator) + ["-f", os.path.join(args.work, "files.f")]
    print(f"{level}: {len(chains)} chains, {sum(len(c) for c, _ in chains)} scan flops, "
          f"{flops} probed, shift of {max(len(c) for c, _ in chains)}", flush=True)
    with open(log_path, "w") as log:
        run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    lines = open(log_path).read().splitlines()

    # verdict
    names = [".".join(stage) for stages, probed in chains if probed for stage in stages]
    results = {}
    done = False
    for line in lines:
        fields = line.split()
        if line.startswith("CHAIN "):
            values = dict(zip(fields[2::2], map(int, fields[3::2])))
            results[int(fields[1])] = values
        elif line.startswith("FLOP "):
            chain, position, flop = map(int, fields[1:4])
            detail = " ".join(fields[4:])
            print(f"  chain {chain} position {position} {names[flop]}: {detail}")
        elif line.startswith("SCAN DONE"):
            done = True

    failed = []
    for chain in range(len(chains)):
        values = results.get(chain)
        if values is None:
            print(f"chain {chain:2d}  no result")
            failed.append(chain)
            continue
        good = (values["length"] == values["list"] and values["pin_errors"] == 0
                and values["misplaced"] + values["unknown"] + values["stuck"] == 0)
        if not good:
            failed.append(chain)
        if chains[chain][1]:
            flops = (f"misplaced {values['misplaced']:4d}  unknown {values['unknown']:4d}  "
                     f"stuck {values['stuck']:4d}")
        else:
            flops = "flop order from the block check"
        print(f"chain {chain:2d}  length {values['length']:5d}  list {values['list']:5d}  "
              f"inversion {values['inversion']}  pin errors {values['pin_errors']:5d}  "
              f"{flops}  {'ok' if good else 'FAIL'}")

    if run.returncode != 0 and not failed:
        fail(level, f"simulator exit {run.returncode}, see {log_path}")
    if not done:
        fail(level, f"simulation did not finish, see {log_path}")
    if failed:
        fail(level, f"{len(failed)} of {len(chains)} chains, first chain {failed[0]}")
    print(f"PASS scan-shift {level}: {len(chains)} chains")


if __name__ == "__main__":
    main()
