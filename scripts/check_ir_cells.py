#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_ir_cells.py  Static drop at the top's own cells
# ----------------------------------------------------------------------
"""Worst static drop at the top's own cells, from sign-off's IR run.

Sign-off draws each hardened slice's current at one node of each slice
supply strap, at the slice's centre row, so its figure for the slices
holds the drop along 4 to 8 um of a 0.12 um M5 strap. This check reads the
same voltages and judges the top's own cells against the top's share of
the drop. The slices' own drop is judged by their own sign-off.
"""

import argparse
import csv
import fnmatch
import sys
import tomllib


def worst_drop(path, rail, supply, exclude):
    worst = None
    rows = 0
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or len(header) < 6 or header[0] != "Instance" or header[5] != "Voltage":
            sys.exit(f"FAIL ir-cells: {path} has no Instance,...,Voltage header")
        for number, row in enumerate(reader, start=2):
            if len(row) < 6:
                sys.exit(f"FAIL ir-cells: {path}:{number}: unparsed line")
            try:
                volts = float(row[5])
                x = float(row[3])
                y = float(row[4])
            except ValueError:
                sys.exit(f"FAIL ir-cells: {path}:{number}: unparsed line")
            rows += 1
            if any(fnmatch.fnmatchcase(row[0], pattern) for pattern in exclude):
                continue
            drop = supply - volts if rail == "power" else volts
            if worst is None or drop > worst[0]:
                worst = (drop, row[0], x, y)
    if worst is None:
        sys.exit(f"FAIL ir-cells: {path} holds no cell of the top ({rows} rows)")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir-dir", required=True, help="the ir folder of a sign-off run")
    parser.add_argument("--supply", type=float, required=True, help="supply in volts")
    parser.add_argument("--limits", required=True, help="limits file with [limits] ir_drop_pct")
    parser.add_argument("--exclude", action="append", default=[], help="instance pattern to leave out")
    args = parser.parse_args()

    try:
        with open(args.limits, "rb") as handle:
            limit = float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"FAIL ir-cells: no ir_drop_pct in {args.limits}: {error}")

    failed = 0
    for net, rail in (("VDD", "power"), ("VSS", "ground")):
        drop, name, x, y = worst_drop(f"{args.ir_dir}/{net}.voltage.csv", rail, args.supply, args.exclude)
        percent = 100.0 * drop / args.supply
        verdict = "PASS" if percent <= limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} ir-cells {net}: {percent:.2f}% ({1000 * drop:.1f} mV, at most "
              f"{limit}%) at {name} ({x:.2f}, {y:.2f})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
