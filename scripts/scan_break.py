#!/usr/bin/env python3
"""Copy of a netlist with one scan chain broken, for the flush to fail on."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB\d)")
LOCKUP = re.compile(r"^(DLL|DHL)")
SCAN_FLOP = re.compile(r"^SDFH")


def trace(text, chain):
    """Scan flops of one chain in order, through buffers, inverters, lockup latches and assigns."""
    loads = {}
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = dict(PIN.findall(body))
        instances[name] = (cell, pins, match)
        if PASS_THROUGH.match(cell) and "A" in pins:
            loads.setdefault(pins["A"], []).append(name)
        elif LOCKUP.match(cell) and "D" in pins:
            loads.setdefault(pins["D"], []).append(name)
        elif SCAN_FLOP.match(cell) and "SI" in pins:
            loads.setdefault(pins["SI"], []).append(name)
    for target, source in ASSIGN.findall(text):
        loads.setdefault(source, []).append(("assign", target))

    flops = []
    net = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    while True:
        # next scan input, or the chain's own port
        reached = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == end:
                reached.append(None)
            for load in loads.get(current, []):
                if isinstance(load, tuple):
                    pending.append(load[1])
                elif SCAN_FLOP.match(instances[load][0]):
                    reached.append(load)
                else:
                    pins = instances[load][1]
                    pending.append(pins.get("Y", pins.get("Q")))
        if len(reached) != 1:
            sys.exit(f"scan break: chain {chain} reaches {len(reached)} scan inputs or ports from net {net}")
        if reached[0] is None:
            return flops, instances
        flops.append(reached[0])
        net = instances[reached[0]][1].get("QN")
        if len(flops) > len(instances):
            sys.exit(f"scan break: chain {chain} loops")


def rewire(text, instances, name, pin, new_net):
    _, _, match = instances[name]
    block = match.group(0)
    changed, count = re.subn(rf"\.{pin}\(\s*[^()]*?\s*\)", f".{pin}({new_net})", block)
    if count != 1:
        sys.exit(f"scan break: no single {pin} pin on {name}")
    return text[:match.start()] + changed + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--mode", choices=["cut", "skip", "clock"], required=True,
                        help="cut: a scan input tied low; skip: one flop left out of the chain; "
                        "clock: one flop moved to the clock of another chain")
    parser.add_argument("--clock-chain", type=int, help="for clock: the chain whose clock the flop takes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    flops, instances = trace(text, args.chain)
    if len(flops) < 3:
        sys.exit(f"scan break: chain {args.chain} has {len(flops)} flops, too few to break")
    middle = len(flops) // 2
    victim = flops[middle]

    if args.mode == "cut":
        text = rewire(text, instances, victim, "SI", "1'b0")
        print(f"chain {args.chain}: {len(flops)} flops, scan input of flop {middle} ({victim}) tied low")
    elif args.mode == "skip":
        bypass = instances[victim][1]["SI"]
        text = rewire(text, instances, flops[middle + 1], "SI", bypass)
        print(f"chain {args.chain}: {len(flops)} flops, flop {middle} ({victim}) left out")
    else:
        if args.clock_chain is None:
            sys.exit("scan break: clock needs --clock-chain")
        donor = trace(text, args.clock_chain)[0][0]
        clock = instances[donor][1]["CLK"]
        if clock == instances[victim][1]["CLK"]:
            sys.exit(f"scan break: chains {args.chain} and {args.clock_chain} share clock net {clock}")
        text = rewire(text, instances, victim, "CLK", clock)
        print(f"chain {args.chain}: {len(flops)} flops, flop {middle} ({victim}) moved to {clock} of chain {args.clock_chain}")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
