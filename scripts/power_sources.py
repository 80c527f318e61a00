#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_sources.py   Bump feed points of the top's supply mesh
# ----------------------------------------------------------------------
"""Write the [power] feed points of the top's sign-off configuration.

The top is fed from a bump array with one bump of each rail every 50 um in
each direction. A bump's 16 um pad lands on the M9 straps of its rail that
pass under it, so each such strap gets feed points across the pad. The
straps are read from the routed top's DEF, and the block between the two
marker lines of the configuration is written anew.
"""

import argparse
import re
import sys

BUMP_PITCH = 50.0
PAD_SIZE = 16.0
FEED_LAYER = "M9"
RAILS = {"VDD": (25.0, 25.0), "VSS": (50.0, 25.0)}
FEED_OFFSETS = (-PAD_SIZE / 2, 0.0, PAD_SIZE / 2)

BEGIN = "# >>> bump feed points, written by scripts/power_sources.py from the routed top"
END = "# <<< end of bump feed points"


def read_def(path):
    units = None
    die = None
    straps = {rail: [] for rail in RAILS}
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", text)
                if found:
                    units = int(found.group(1))
                    continue
            if die is None:
                found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if found:
                    die = [int(value) for value in found.groups()]
                    continue
            if text.startswith("SPECIALNETS"):
                in_special = True
                continue
            if text.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            found = re.match(r"- (\S+)", text)
            if found:
                net = found.group(1)
                continue
            if net not in straps or f" {FEED_LAYER} " not in f" {text} ":
                continue
            found = re.search(
                rf"{FEED_LAYER} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", text)
            if not found:
                continue
            width, x0, y0, x1, y1 = found.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 != x1:
                sys.exit(f"power_sources: {FEED_LAYER} strap of {net} is not vertical: {text}")
            straps[net].append((int(x0), min(int(y0), int(y1)), max(int(y0), int(y1)), int(width)))
    if units is None or die is None:
        sys.exit(f"power_sources: no UNITS or DIEAREA in {path}")
    for rail, found in straps.items():
        if not found:
            sys.exit(f"power_sources: no {FEED_LAYER} strap of {rail} in {path}")
    scale = 1.0 / units
    die = [value * scale for value in die]
    straps = {rail: [(x * scale, y0 * scale, y1 * scale, w * scale) for x, y0, y1, w in found]
              for rail, found in straps.items()}
    return die, straps


def feed_points(die, straps):
    x_min, y_min, x_max, y_max = die
    half = PAD_SIZE / 2
    points = {}
    for rail, (x_first, y_first) in RAILS.items():
        points[rail] = []
        y = y_min + y_first
        while y + half <= y_max:
            x = x_min + x_first
            while x + half <= x_max:
                under = [strap for strap in straps[rail]
                         if abs(strap[0] - x) <= half + strap[3] / 2 and strap[1] <= y <= strap[2]]
                if not under:
                    sys.exit(f"power_sources: no {rail} strap under the pad at ({x:.1f}, {y:.1f})")
                for strap_x, strap_y0, strap_y1, _ in under:
                    for offset in FEED_OFFSETS:
                        point_y = min(max(y + offset, strap_y0), strap_y1)
                        points[rail].append((strap_x, point_y))
                x += BUMP_PITCH
            y += BUMP_PITCH
    return points


def block(points):
    lines = [BEGIN, "[power]", 'mode = "func"']
    for rail, found in points.items():
        lines.append(f"sources.{rail} = [")
        for x, y in found:
            lines.append(f'  ["{FEED_LAYER}", {x:.3f}, {y:.3f}],')
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("config")
    parser.add_argument("--check", action="store_true",
                        help="fail if the configuration's block differs, without writing it")
    args = parser.parse_args()

    die, straps = read_def(args.def_file)
    points = feed_points(die, straps)
    new_block = block(points)

    with open(args.config) as handle:
        text = handle.read()
    if text.count(BEGIN) > 1 or text.count(END) > 1:
        sys.exit(f"power_sources: the markers stand more than once in {args.config}")
    if BEGIN in text:
        head, rest = text.split(BEGIN, 1)
        if END not in rest:
            sys.exit(f"power_sources: no end marker in {args.config}")
        tail = rest.split(END, 1)[1].lstrip("\n")
        updated = head + new_block + tail
    else:
        updated = text.rstrip("\n") + "\n\n" + new_block

    counts = ", ".join(f"{rail} {len(found)}" for rail, found in points.items())
    if args.check:
        if updated != text:
            sys.exit(f"power_sources: {args.config} holds other feed points than {args.def_file} gives")
        print(f"power_sources: feed points up to date ({counts})")
        return
    with open(args.config, "w") as handle:
        handle.write(updated)
    print(f"power_sources: wrote {counts} feed points for a die of "
          f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")


if __name__ == "__main__":
    main()
