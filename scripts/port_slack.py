#!/usr/bin/env python3
"""Worst slack of each port group, from the endpoint table of a sign-off run.

Reads timing/MODE/CORNER/sta.tsv of a run of the sign-off command (one line
per timed endpoint: its check, slack, endpoint and the startpoint of its worst
path) and prints, for each port group of a level, the least setup and hold
slack at SS and FF in ps. An output counts by the slack at its pin, an input
by the endpoints whose worst path starts at it. A group with no path prints
'none'. A slack line that does not parse, a missing table or a port that
falls in no group stops the script with an error.

    port_slack.py --level hpp_top RUN_DIR [--mode func]
"""
import argparse
import re
import sys
from pathlib import Path

# (group name, direction, pattern of the port's base name)
GROUPS = {
    "hpp_top": [
        ("rtK_valid, rtK_pc, rtK_taken, rtK_backward in; rtK_drop out", "in", r"rt\d_(valid|pc|taken|backward)"),
        ("rtK_valid, rtK_pc, rtK_taken, rtK_backward in; rtK_drop out", "out", r"rt\d_drop"),
        ("axil_* in and out", "in", r"axil_\w+"),
        ("axil_* in and out", "out", r"axil_\w+"),
        ("exp_ready in; exp_valid, exp_data, exp_last out", "in", r"exp_ready"),
        ("exp_ready in; exp_valid, exp_data, exp_last out", "out", r"exp_(valid|data|last)"),
        ("cfg_phase out", "out", r"cfg_phase"),
        ("scan_in, scan_out", "in", r"scan_in"),
        ("scan_in, scan_out", "out", r"scan_out"),
        ("rst_prof_n, rst_cfg_n, rst_trcK_n in", "in", r"rst_(prof|cfg|trc\d)_n"),
        ("scan_en, test_mode in", "in", r"scan_en|test_mode"),
        ("clock pins", "in", r"clk_prof|clk_trc\d"),
    ],
    "hpp_part": [
        ("rt_valid, rt_pc, rt_taken, rt_backward in; rt_drop out", "in", r"rt_(valid|pc|taken|backward)"),
        ("rt_valid, rt_pc, rt_taken, rt_backward in; rt_drop out", "out", r"rt_drop"),
        ("ev_credit, rst_prof_n in", "in", r"ev_credit|rst_prof_n"),
        ("ev_valid, ev_record, ev_rptr_gray out", "out", r"ev_(valid|record|rptr_gray)"),
        ("ev_wptr_gray, ev_flush, st_drained, st_drops, st_drops_req out", "out",
         r"ev_wptr_gray|ev_flush|st_drained|st_drops|st_drops_req"),
        ("scan_in[0], scan_out[0]", "in", r"scan_in\[0\]"),
        ("scan_in[0], scan_out[0]", "out", r"scan_out\[0\]"),
        ("scan_in[1], scan_out[1]", "in", r"scan_in\[1\]"),
        ("scan_in[1], scan_out[1]", "out", r"scan_out\[1\]"),
        ("cfg_enable, st_drops_ack, cfg_hash_seed, rst_trc_n in", "in", r"cfg_enable|st_drops_ack|cfg_hash_seed|rst_trc_n"),
        ("scan_en, test_mode in", "in", r"scan_en|test_mode"),
        ("clock pins", "in", r"clk_prof|clk_trc"),
    ],
}
BUS = re.compile(r"\[\d+\]$")


def group_of(level, port, direction):
    """The group of a port; scan pins keep their index at the partition."""
    for name, side, pattern in GROUPS[level]:
        if side != direction:
            continue
        if re.fullmatch(pattern, port) or re.fullmatch(pattern, BUS.sub("", port)):
            return name
    return None


def read(table, level):
    """{(group, check): least slack in ps} of one sta.tsv."""
    if not table.is_file():
        sys.exit(f"port_slack: {table} is missing")
    ports, worst = {}, {}
    lines = table.read_text().splitlines()
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "port":
            if len(fields) < 3 or fields[2] not in ("input", "output"):
                sys.exit(f"port_slack: unparsed port line in {table}: {line!r}")
            ports[fields[1]] = "in" if fields[2] == "input" else "out"
    if not ports:
        sys.exit(f"port_slack: {table} lists no port")
    for port, direction in ports.items():
        if group_of(level, port, direction) is None:
            sys.exit(f"port_slack: port {port} ({direction}) falls in no group of {level}")
    count = 0
    for line in lines:
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min"):
            sys.exit(f"port_slack: unparsed slack line in {table}: {line!r}")
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            sys.exit(f"port_slack: unparsed slack in {table}: {line!r}")
        check = "setup" if fields[1] == "max" else "hold"
        end, start = fields[5], fields[6]
        count += 1
        for pin, direction in ((end, "out"), (start, "in")):
            if ports.get(pin) == direction:
                key = (group_of(level, pin, direction), check)
                worst[key] = min(worst.get(key, slack), slack)
    if not count:
        sys.exit(f"port_slack: {table} holds no slack line")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", type=Path, help="the sign-off run's output folder")
    parser.add_argument("--level", required=True, choices=sorted(GROUPS))
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()
    tables = {corner: read(args.run / "timing" / args.mode / corner / "sta.tsv", args.level) for corner in ("SS", "FF")}
    names = list(dict.fromkeys(name for name, _, _ in GROUPS[args.level]))
    print(f"# port slack in ps, {args.level}, mode {args.mode}, from {args.run}")
    print("group\tsetup SS\thold SS\tsetup FF\thold FF")
    for name in names:
        cells = []
        for corner, check in (("SS", "setup"), ("SS", "hold"), ("FF", "setup"), ("FF", "hold")):
            value = tables[corner].get((name, check))
            cells.append("none" if value is None else f"{value:+.1f}")
        print(name + "\t" + "\t".join(cells))


if __name__ == "__main__":
    main()
