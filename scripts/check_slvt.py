#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_slvt.py      SLVT share of a level's standard cells
# ----------------------------------------------------------------------
import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL|SRAM))\s+\\?[^\s(]+\s*\(")


def count_flavours(path):
    flavours = Counter()
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if match:
                flavours[match.group(2)] += 1
    return flavours


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--max-pct", type=float, default=25.0)
    parser.add_argument("--level", default="")
    args = parser.parse_args()

    flavours = count_flavours(args.netlist)
    total = sum(flavours.values())
    if total == 0:
        print(f"FAIL slvt {args.level}: no ASAP7 cell found in {args.netlist}")
        return 1

    share = 100.0 * flavours["SL"] / total
    detail = " ".join(f"{name}={flavours[name]}" for name in ("R", "L", "SL", "SRAM"))
    verdict = "PASS" if share <= args.max_pct else "FAIL"
    print(f"{verdict} slvt {args.level}: {share:.1f}% of {total} cells ({detail}), limit {args.max_pct:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
