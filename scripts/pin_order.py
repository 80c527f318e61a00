#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pin_order.py       Pin order of the routed top and the slice
# ----------------------------------------------------------------------
import argparse
import csv
import os
import sys

from check_floorplan import SLICE_PIN_GROUPS, TOP_PIN_GROUPS, read_def, slice_group, top_group

COLUMNS = ["level", "group", "pin", "direction", "layer", "x_um", "y_um", "x_my_um"]


class PinOrderError(Exception):
    pass


# ==== readers ==========================================================

def read_slice_lef(path, macro):
    size = None
    pins = {}
    inside = False
    pin = None
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "layers": set(), "rects": []}
                pins[words[1]] = pin
            elif pin and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin and words[0] == "USE":
                pin["use"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                try:
                    pin["rects"].append([float(value) for value in words[-4:]])
                except ValueError:
                    raise PinOrderError(f"{path}:{number}: RECT does not parse")
                pin["layers"].add(layer)
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                inside = False
    if size is None:
        raise PinOrderError(f"{path} has no macro {macro} with a size")
    return size, [pin for pin in pins.values() if pin["use"] not in ("POWER", "GROUND")]


# ==== rows =============================================================

# Pins on the south edge stand upright, so the centre of each shape is
# taken in the pin's own orientation.
def top_rows(design):
    rows = []
    for pin in design["pins"]:
        if pin["special"]:
            continue
        if pin["rect"] is None or pin["x"] is None or pin["orient"] != "N":
            raise PinOrderError(f"top pin {pin['name']} has no shape, no placement or an orientation other than N")
        number = top_group(pin["name"])
        if number is None:
            raise PinOrderError(f"top pin {pin['name']} is in no interface group")
        x0, y0, x1, y1 = pin["rect"]
        rows.append({"level": "age_top", "group": TOP_PIN_GROUPS[number][0], "pin": pin["name"],
                     "direction": pin["direction"], "layer": pin["layer"],
                     "x_um": pin["x"] + (x0 + x1) / 2, "y_um": pin["y"] + (y0 + y1) / 2, "x_my_um": None})
    if not rows:
        raise PinOrderError("the top has no signal pins")
    return sorted(rows, key=lambda row: row["x_um"])


# MY mirrors the slice about its vertical axis: x becomes the width less
# x, and y and the layer stay as they are.
def slice_rows(size, pins):
    width = size[0]
    rows = []
    for pin in pins:
        if not pin["rects"] or len(pin["layers"]) != 1:
            raise PinOrderError(f"slice pin {pin['name']} has no shape or shapes on several layers")
        number = slice_group(pin["name"])
        if number is None:
            raise PinOrderError(f"slice pin {pin['name']} is in no spine-edge group")
        x0 = min(rect[0] for rect in pin["rects"])
        y0 = min(rect[1] for rect in pin["rects"])
        x1 = max(rect[2] for rect in pin["rects"])
        y1 = max(rect[3] for rect in pin["rects"])
        x = (x0 + x1) / 2
        rows.append({"level": "age_slice", "group": SLICE_PIN_GROUPS[number][0], "pin": pin["name"],
                     "direction": pin["direction"], "layer": next(iter(pin["layers"])),
                     "x_um": x, "y_um": (y0 + y1) / 2, "x_my_um": width - x})
    if not rows:
        raise PinOrderError("the slice has no signal pins")
    return sorted(rows, key=lambda row: row["y_um"])


# ==== summary ===========================================================

def print_table(title, header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = " ".join("=" * width for width in widths)
    print(title)
    print()
    print(rule)
    print(" ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for line in lines:
        print(" ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    print(rule)
    print()


# One line a group, in edge order, with its span along the edge.
def summarize(rows, groups, axis):
    lines = []
    for name, _ in groups:
        members = [row for row in rows if row["group"] == name]
        first, last = members[0], members[-1]
        layers = ", ".join(sorted({row["layer"] for row in members}))
        lines.append([name, f"{len(members):,}", layers, f"{first[axis]:.3f}", f"{last[axis]:.3f}",
                      first["pin"], last["pin"]])
    return lines


# ==== main =============================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", action="store_true")
    args = parser.parse_args()

    for path in (args.def_file, args.slice_lef):
        if not os.path.isfile(path):
            print(f"FAIL pin order: input {path} is missing")
            return 1
    try:
        design = read_def(args.def_file)
        if design["die"] is None:
            raise PinOrderError(f"{args.def_file} has no die area")
        top = top_rows(design)
        size, pins = read_slice_lef(args.slice_lef, "age_slice")
        slices = slice_rows(size, pins)
        for rows, groups in ((top, TOP_PIN_GROUPS), (slices, SLICE_PIN_GROUPS)):
            empty = [name for name, _ in groups if not any(row["group"] == name for row in rows)]
            if empty:
                raise PinOrderError(f"{rows[0]['level']} has no pin in group {empty[0]}")
    except (PinOrderError, OSError) as error:
        print(f"FAIL pin order: {error}")
        return 1

    with open(args.out, "w", newline="") as out:
        out.write(f"# Generated by scripts/pin_order.py from {args.def_file} and {args.slice_lef}. "
                  "x_my_um is the slice pin's x in the MY copies of the west column.\n")
        writer = csv.DictWriter(out, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        for row in top + slices:
            writer.writerow({key: (f"{value:.3f}" if isinstance(value, float) else value or "")
                             for key, value in row.items()})
    print(f"pin order: {len(top)} top ports and {len(slices)} slice pins written to {args.out}")

    if args.summary:
        print()
        print_table("Top ports on the south edge, west to east",
                    ["Group", "Ports", "Layers", "First x (um)", "Last x (um)", "First port", "Last port"],
                    summarize(top, TOP_PIN_GROUPS, "x_um"))
        print_table(f"Slice pins on the spine edge, south to north (x {slices[0]['x_um']:.3f} um in R0, "
                    f"{slices[0]['x_my_um']:.3f} um in MY)",
                    ["Group", "Pins", "Layers", "First y (um)", "Last y (um)", "First pin", "Last pin"],
                    summarize(slices, SLICE_PIN_GROUPS, "y_um"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
