#!/usr/bin/env python3
"""Static IR drop of each level and their sum by rail, against the budget."""

import argparse
import csv
import sys
from pathlib import Path


def worst_drop(path, rail, supply):
    """Largest drop in volts on one rail, from a node voltage table."""
    worst = None
    with open(path, newline="") as table:
        rows = csv.DictReader(table)
        if rows.fieldnames is None or "Voltage" not in rows.fieldnames:
            raise ValueError(f"{path}: no Voltage column")
        for row in rows:
            volts = float(row["Voltage"])
            drop = supply - volts if rail == "power" else volts
            worst = drop if worst is None else max(worst, drop)
    if worst is None:
        raise ValueError(f"{path}: no nodes")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True,
                        help="NAME=DIR, where DIR/ir holds NET.voltage.csv")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in volts")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--limit", type=float, default=3.0, help="budget per rail, percent of supply")
    args = parser.parse_args()

    rails = [(args.power, "power"), (args.ground, "ground")]
    totals = {net: 0.0 for net, _ in rails}
    print(f"{'level':<12} {'rail':<6} {'drop mV':>9} {'% of supply':>12}")
    try:
        for entry in args.level:
            name, _, folder = entry.partition("=")
            if not folder:
                raise ValueError(f"--level {entry}: expected NAME=DIR")
            for net, rail in rails:
                drop = worst_drop(Path(folder) / "ir" / f"{net}.voltage.csv", rail, args.supply)
                totals[net] += drop
                print(f"{name:<12} {net:<6} {drop * 1000:9.2f} {100 * drop / args.supply:12.2f}")
    except (OSError, ValueError, KeyError) as error:
        print(f"IR SUM ERROR {error}")
        return 2

    status = 0
    for net, _ in rails:
        percent = 100 * totals[net] / args.supply
        verdict = "pass" if percent <= args.limit else "FAIL"
        if verdict == "FAIL":
            status = 1
        print(f"{'sum':<12} {net:<6} {totals[net] * 1000:9.2f} {percent:12.2f}  {verdict} (at most {args.limit:.1f}%)")
    print("IR SUM PASS" if status == 0 else "IR SUM FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
