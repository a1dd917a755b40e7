#!/usr/bin/env python3
"""Scan shift simulation of every chain of one level: testbench inputs, then the check."""

import argparse
import json
import random
import re
import sys
from pathlib import Path

CHAIN_ROW = re.compile(r"^(\d+)\s+(\S+)\s+(\d+)\s+(.+)$")
PARTITION_ROW = re.compile(r"^(\d+)\s+partition\s+-\s+(\S+)\s+chain\s+(\d+)$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_]\w*)", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
ORDERS = ("forward", "reverse")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


class FlushError(Exception):
    pass


def read_chains(path):
    """Chain report of one level: {chain: (clock, length)} and {chain: (instance, local chain)}."""
    own = {}
    partitions = {}
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].split()[:3] == ["chain", "clock", "flops"]:
        raise FlushError(f"{path}: no chain report header")
    for number, line in enumerate(lines[1:], start=2):
        line = line.strip()
        if not line:
            continue
        match = PARTITION_ROW.match(line)
        if match:
            partitions[int(match.group(1))] = (match.group(2), int(match.group(3)))
            continue
        match = CHAIN_ROW.match(line)
        if not match:
            raise FlushError(f"{path}:{number}: cannot read '{line}'")
        chain = int(match.group(1))
        if chain in own or chain in partitions:
            raise FlushError(f"{path}:{number}: chain {chain} listed twice")
        own[chain] = (match.group(2), int(match.group(3)))
    if not own and not partitions:
        raise FlushError(f"{path}: no chains")
    return own, partitions


def read_netlist(path):
    """Module name, ports and cell types of a flat netlist of one module."""
    text = Path(path).read_text()
    modules = MODULE.findall(text)
    if len(modules) != 1:
        raise FlushError(f"{path}: expected one module, found {len(modules)}")
    ports = {}
    for direction, msb, lsb, name in PORT.findall(text):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports[name] = (direction, width)
    if not ports:
        raise FlushError(f"{path}: no ports")
    cells = {}
    for cell, _, body in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        pinless = body.strip() == ""
        cells[cell] = cells.get(cell, True) and pinless
    if not cells:
        raise FlushError(f"{path}: no cell instances")
    return modules[0], ports, cells


def model_names(paths):
    names = set()
    for path in paths:
        names.update(MODULE.findall(Path(path).read_text()))
    return names


def expected_chains(args, top, ports):
    """Length and clock of every chain of the level, indexed by its scan port bit."""
    own, partitions = read_chains(args.chains)
    if partitions:
        if not args.part_chains:
            raise FlushError(f"{args.chains} lists partition chains, but no partition report was given")
        part_own, part_partitions = read_chains(args.part_chains)
        if part_partitions:
            raise FlushError(f"{args.part_chains}: a partition report lists partition chains")
        for chain, (instance, local) in partitions.items():
            if local not in part_own:
                raise FlushError(f"{args.part_chains}: no chain {local} for {instance}")
            clock, length = part_own[local]
            own[chain] = (f"{instance}.{clock}", length)
    width = ports.get("scan_in", (None, 0))[1]
    if ports.get("scan_out", (None, 0))[1] != width or width == 0:
        raise FlushError(f"{top}: scan_in and scan_out are missing or of different widths")
    missing = [chain for chain in range(width) if chain not in own]
    extra = [chain for chain in own if chain >= width]
    if missing:
        raise FlushError(f"{top}: no reported length for chain(s) {missing}")
    if extra:
        raise FlushError(f"{top}: report lists chain(s) {extra} beyond scan_in[{width - 1}:0]")
    for chain, (_, length) in own.items():
        if length < 1:
            raise FlushError(f"chain {chain}: length {length}")
    return {chain: own[chain] for chain in range(width)}


def port_connection(name, direction, width, clock_ports):
    if direction != "input":
        return f"    .{name}({name if name == 'scan_out' else ''})"
    if name in clock_ports:
        value = f"clocks[{clock_ports.index(name)}]"
    elif name in ("scan_en", "test_mode") or re.match(r"^rst_\w*_n$", name):
        value = f"{width}'b" + "1" * width
    elif name == "scan_in":
        value = "scan_in"
    else:
        value = f"{width}'b0"
    return f"    .{name}({value})"


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in [*out.glob("observed*.txt"), out / "chains.json"]:
        stale.unlink(missing_ok=True)

    top, ports, cells = read_netlist(args.netlist)
    if top != args.level:
        raise FlushError(f"{args.netlist}: module {top}, expected {args.level}")
    submodules = set()
    for path in args.submodule:
        name, _, sub_cells = read_netlist(path)
        submodules.add(name)
        for cell, pinless in sub_cells.items():
            cells[cell] = cells.get(cell, True) and pinless
    for name in submodules:
        cells.pop(name, None)

    chains = expected_chains(args, top, ports)

    # models for every cell
    # Cells without pins (taps, fill) get empty modules here. Any other cell
    # without a model stops the flush, since it could be a break in a chain.
    known = model_names(args.models)
    physical = sorted(cell for cell, pinless in cells.items() if pinless and cell not in known)
    unmodelled = sorted(cell for cell, pinless in cells.items() if not pinless and cell not in known)
    if unmodelled:
        raise FlushError(f"no simulation model for cell(s): {' '.join(unmodelled)}")
    (out / "physical_cells.v").write_text("".join(f"module {cell}();\nendmodule\n" for cell in physical))

    width = len(chains)
    longest = max(length for _, length in chains.values())
    cycles = longest + args.extra

    # stimulus, one line per shift, chain 0 rightmost
    streams = []
    for chain in range(width):
        generator = random.Random(args.seed * 1000 + chain)
        streams.append([generator.getrandbits(1) for _ in range(cycles)])
    with open(out / "stimulus.txt", "w") as stimulus:
        for cycle in range(cycles):
            stimulus.write("".join(str(streams[chain][cycle]) for chain in reversed(range(width))) + "\n")

    clock_ports = sorted(name for name, (direction, size) in ports.items()
                         if name.startswith("clk_") and direction == "input" and size == 1)
    if not clock_ports:
        raise FlushError(f"{top}: no clock ports")
    connections = ",\n".join(port_connection(name, *ports[name], clock_ports) for name in sorted(ports))
    (out / "scan_dut.svh").write_text(
        f"localparam int CHAINS = {width};\n"
        f"localparam int CYCLES = {cycles};\n"
        f"localparam int CLOCKS = {len(clock_ports)};\n\n"
        f"logic [CLOCKS-1:0] clocks;\n"
        f"logic [CHAINS-1:0] scan_in;\n"
        f"wire [CHAINS-1:0] scan_out;\n\n"
        f"{top} dut (\n{connections}\n);\n")

    files = [str(Path(path).resolve()) for path in args.models]
    files += [str((out / "physical_cells.v").resolve())]
    files += [str(Path(path).resolve()) for path in args.submodule]
    files += [str(Path(args.netlist).resolve()), str(Path(args.testbench).resolve())]
    (out / "files.f").write_text("\n".join([f"+incdir+{out.resolve()}"] + files) + "\n")

    record = {
        "level": top,
        "clocks": clock_ports,
        "cycles": cycles,
        "extra": args.extra,
        "chains": {str(chain): {"clock": clock, "length": length} for chain, (clock, length) in chains.items()},
    }
    (out / "chains.json").write_text(json.dumps(record, indent=1) + "\n")
    print(f"scan flush: {top}, {width} chains, longest {longest}, {cycles} shifts, "
          f"{len(physical)} pinless cell types, {len(cells)} cell types")


def bit_streams(lines, width):
    """Per chain: value bits and unknown bits as integers, bit t for shift t."""
    values = [0] * width
    unknown = [0] * width
    for cycle, line in enumerate(lines):
        for chain in range(width):
            char = line[width - 1 - chain].lower()
            if char == "1":
                values[chain] |= 1 << cycle
            elif char != "0":
                unknown[chain] |= 1 << cycle
    return values, unknown


def matching_length(observed, unknown, applied, cycles, minimum_window):
    """The shortest chain length under which the observed stream agrees with the applied one."""
    for length in range(1, cycles - minimum_window + 2):
        window = (1 << (cycles - length + 1)) - 1
        parity = window if length % 2 else 0
        if (unknown >> (length - 1)) & window:
            continue
        if ((observed >> (length - 1)) ^ applied ^ parity) & window == 0:
            return length
    return None


def compare(seen, unknown, applied, length, cycles, minimum_window):
    """Wrong and unknown bits of one chain in one run, and a note on a failure."""
    compared = cycles - length + 1
    if compared < 1:
        return 0, 0, "no shift left to compare"
    window = (1 << compared) - 1
    parity = window if length % 2 else 0
    unknown_window = (unknown >> (length - 1)) & window
    wrong = ((seen >> (length - 1)) ^ applied ^ parity) & window & ~unknown_window
    wrong_bits = bin(wrong).count("1")
    unknown_bits = bin(unknown_window).count("1")
    if not wrong_bits and not unknown_bits:
        return 0, 0, None
    actual = matching_length(seen, unknown, applied, cycles, minimum_window)
    return wrong_bits, unknown_bits, f"shifts as a chain of {actual}" if actual else "no length fits"


def read_bits(path, cycles, width):
    if not path.exists():
        raise FlushError(f"{path}: missing, the simulation did not finish")
    lines = path.read_text().split()
    if len(lines) != cycles or any(len(line) != width for line in lines):
        raise FlushError(f"{path}: expected {cycles} lines of {width} bits, found {len(lines)} lines")
    return bit_streams(lines, width)


def check(args):
    out = Path(args.out)
    try:
        record = json.loads((out / "chains.json").read_text())
    except (OSError, ValueError) as error:
        raise FlushError(f"no chain record in {out}: {error}")
    cycles = record["cycles"]
    chains = {int(chain): entry for chain, entry in record["chains"].items()}
    width = len(chains)

    applied, _ = read_bits(out / "stimulus.txt", cycles, width)
    runs = {order: read_bits(out / f"observed_{order}.txt", cycles, width) for order in ORDERS}

    print(f"{'chain':>5}  {'clock':<22} {'length':>6}  {'compared':>8}  {'wrong':>5}  {'unknown':>7}  result")
    failures = 0
    for chain in range(width):
        length = chains[chain]["length"]
        wrong_bits = 0
        unknown_bits = 0
        notes = []
        for order, (seen, unknown) in runs.items():
            wrong, unclear, note = compare(seen[chain], unknown[chain], applied[chain], length, cycles,
                                           args.minimum_window)
            wrong_bits += wrong
            unknown_bits += unclear
            if note:
                notes.append(f"{order}: {note}")
        result = f"FAIL ({'; '.join(notes)})" if notes else "pass"
        failures += bool(notes)
        print(f"{chain:>5}  {chains[chain]['clock']:<22} {length:>6}  {max(cycles - length + 1, 0):>8}  "
              f"{wrong_bits:>5}  {unknown_bits:>7}  {result}")

    if failures:
        print(f"SCAN FLUSH FAIL: {record['level']}, {failures} of {width} chains")
        return 1
    print(f"SCAN FLUSH PASS: {record['level']}, {width} chains, {cycles} shifts in each clock order")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    setup = commands.add_parser("prepare", help="write the stimulus, chain record and testbench include")
    setup.add_argument("--level", required=True)
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--submodule", nargs="*", default=[], help="netlists of hardened blocks it instantiates")
    setup.add_argument("--chains", required=True, help="the level's scan_chains.txt")
    setup.add_argument("--part-chains", help="the partition's scan_chains.txt, for a level that holds partitions")
    setup.add_argument("--models", nargs="+", required=True, help="Verilog models of the cells and macros")
    setup.add_argument("--testbench", required=True)
    setup.add_argument("--out", required=True)
    setup.add_argument("--extra", type=int, default=128, help="shifts beyond the longest chain")
    setup.add_argument("--seed", type=int, default=1)

    verdict = commands.add_parser("check", help="compare every scan_out with its scan_in")
    verdict.add_argument("--out", required=True)
    verdict.add_argument("--minimum-window", type=int, default=32)

    args = parser.parse_args()
    try:
        if args.command == "prepare":
            prepare(args)
            return 0
        return check(args)
    except FlushError as error:
        print(f"SCAN FLUSH ERROR: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
