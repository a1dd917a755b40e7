#!/usr/bin/env python3
"""Clock insertion that a level's timing view states at each clock pin.

Reads the min_clock_tree_path and max_clock_tree_path arcs of each clock pin in
one or more Liberty views and prints their rising-edge delay in ps at the given
input transition, interpolated linearly in the arc's table. A view without
such arcs, a table that does not parse or a transition outside a table stops
the script with an error. With --min-period it prints the minimum_period
constraint of each clock pin instead, and stops on a view that states none.

    view_clock_latency.py --transition 20 hpp_top_ss.lib hpp_top_ff.lib
    view_clock_latency.py --min-period hpp_part_ss.lib
"""
import argparse
import re
import sys
from pathlib import Path


def numbers(text):
    return [float(value) for value in re.split(r"[,\s\"\\]+", text) if value]


def read(path):
    text = path.read_text()
    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body)
        if not index:
            sys.exit(f"view_clock_latency: template {name} in {path} has no index_1")
        templates[name] = numbers(index.group(1))
    found = {}
    for pin, body in re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n    \}", text, re.S):
        if not re.search(r"clock\s*:\s*true", body):
            continue
        for kind, template, values in re.findall(
                r"timing_type\s*:\s*(min|max)_clock_tree_path;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(([^)]*)\)", body, re.S):
            if template not in templates:
                sys.exit(f"view_clock_latency: {path}: pin {pin} uses unknown template {template}")
            found[(pin, kind)] = (templates[template], numbers(values))
    if not found:
        sys.exit(f"view_clock_latency: {path} states no clock tree path")
    return found


def min_periods(path):
    found = {}
    for pin, body in re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n    \}", path.read_text(), re.S):
        if not re.search(r"clock\s*:\s*true", body):
            continue
        match = re.search(r"timing_type\s*:\s*minimum_period;\s*rise_constraint\s*\(\s*\w+\s*\)\s*\{\s*values\s*\(([^)]*)\)", body, re.S)
        if match:
            values = numbers(match.group(1))
            if len(values) != 1:
                sys.exit(f"view_clock_latency: {path}: pin {pin} has a minimum_period table, not one value")
            found[pin] = values[0]
    if not found:
        sys.exit(f"view_clock_latency: {path} states no minimum period")
    return found


def at(points, values, x):
    if len(points) != len(values) or len(points) < 2:
        sys.exit("view_clock_latency: a table's index and values differ in length")
    if not points[0] <= x <= points[-1]:
        sys.exit(f"view_clock_latency: transition {x} lies outside the table ({points[0]} to {points[-1]})")
    for left in range(len(points) - 1):
        x0, x1 = points[left], points[left + 1]
        if x0 <= x <= x1:
            return values[left] + (values[left + 1] - values[left]) * (x - x0) / (x1 - x0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("views", nargs="+", type=Path)
    parser.add_argument("--transition", type=float, default=20.0, help="input transition in ps")
    parser.add_argument("--min-period", action="store_true", help="print each clock pin's minimum period")
    args = parser.parse_args()
    if args.min_period:
        print("view\tpin\tminimum_period")
        for view in args.views:
            for pin, value in sorted(min_periods(view).items()):
                print(f"{view.name}\t{pin}\t{value:.3f}")
        return
    print(f"# rising-edge clock insertion in ps at an input transition of {args.transition:g} ps")
    print("view\tpin\tmin\tmax")
    for view in args.views:
        found = read(view)
        for pin in sorted({pin for pin, _ in found}):
            cells = [f"{at(*found[(pin, kind)], args.transition):.1f}" if (pin, kind) in found else "none" for kind in ("min", "max")]
            print(f"{view.name}\t{pin}\t" + "\t".join(cells))


if __name__ == "__main__":
    main()
