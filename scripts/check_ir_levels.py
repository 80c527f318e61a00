#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_ir_levels.py  Static drop across the top and the slices
# ----------------------------------------------------------------------
"""Static drop where the top's via stacks land on the slices' straps.

Sign-off's IR run of the top draws each slice's current at one node of
every M5 supply strap, in the row of the slice's terminal, and its voltage
file holds only that terminal. The voltage at each landing of an M5 to M8
stack is rebuilt from the terminal voltage and the strap currents of the
current file. The slice's own run feeds its whole straps, so its drop adds
to the top's at the stacks.
"""

import argparse
import csv
import itertools
import json
import re
import sys
import tomllib
from collections import defaultdict

RAILS = (("VDD", "power"), ("VSS", "ground"))
STACK = (("M5", "M6"), ("M6", "M7"), ("M7", "M8"))
ORIENTATIONS = {"N", "FN", "S", "FS"}


def fail(message):
    sys.exit(f"FAIL ir-levels: {message}")


def nanometres(text, where):
    try:
        return round(float(text) * 1000)
    except ValueError:
        fail(f"{where}: unparsed number '{text}'")


# ======================================================================
# Limits and the slice's own run
# ======================================================================

def read_limit(path):
    try:
        with open(path, "rb") as handle:
            return float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(f"no ir_drop_pct in {path}: {error}")


def read_slice_run(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
        items = report["checks"]["ir"]["items"]
        power_mw = float(report["figures"]["power_mw"])
    except (OSError, KeyError, TypeError, ValueError, json.JSONDecodeError) as error:
        fail(f"no ir check or power figure in {path}: {error}")
    drops = {}
    for item in items:
        match = re.fullmatch(r"drop/(\w+)", str(item.get("name", "")))
        if not match:
            continue
        value = re.match(r"\s*([0-9.]+) %", str(item.get("text", "")))
        if not value:
            fail(f"{path}: unparsed ir item {item.get('name')}: '{item.get('text')}'")
        drops[match.group(1)] = float(value.group(1))
    for net, _ in RAILS:
        if net not in drops:
            fail(f"{path} has no ir item drop/{net}")
    return drops, power_mw


# ======================================================================
# Slice abstract
# ======================================================================

def read_abstract(path, macro):
    size = None
    straps = defaultdict(list)
    in_macro = False
    pin = None
    layer = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                in_macro = len(words) > 1 and words[1] == macro
            elif not in_macro:
                continue
            elif words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    fail(f"{path}:{number}: unparsed line")
                size = (nanometres(words[1], f"{path}:{number}"), nanometres(words[3], f"{path}:{number}"))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin in ("VDD", "VSS") and layer == "M5":
                corners = [nanometres(word, f"{path}:{number}") for word in words[1:5]]
                if len(corners) != 4:
                    fail(f"{path}:{number}: unparsed line")
                straps[pin].append(tuple(corners))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                break
    if size is None:
        fail(f"{path} has no MACRO {macro} with a SIZE")
    for net, _ in RAILS:
        if not straps[net]:
            fail(f"{path}: {macro} has no {net} shape on M5")
    return size, straps


def placed_box(box, origin, orientation, size):
    x0, y0 = origin
    width, height = size
    xlo, ylo, xhi, yhi = box
    if orientation in ("FN", "S"):
        xlo, xhi = width - xhi, width - xlo
    if orientation in ("FS", "S"):
        ylo, yhi = height - yhi, height - ylo
    return (x0 + xlo, y0 + ylo, x0 + xhi, y0 + yhi)


# ======================================================================
# Routed top
# ======================================================================

def via_bottom_box(words, where):
    """Extent of a DEF via on its lower metal, from its shapes or its rule."""
    if "+ VIARULE" in " ".join(words):
        fields = {}
        index = 0
        while index < len(words):
            if words[index] == "+" and index + 1 < len(words):
                key = words[index + 1]
                fields[key] = words[index + 2:index + 6]
            index += 1
        try:
            bottom, _, top = fields["LAYERS"][:3]
            cut_x, cut_y = (int(value) for value in fields["CUTSIZE"][:2])
            space_x, space_y = (int(value) for value in fields["CUTSPACING"][:2])
            enclosure_x, enclosure_y = (int(value) for value in fields["ENCLOSURE"][:2])
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"])[:2])
            offset_x, offset_y = (int(value) for value in fields.get("OFFSET", ["0", "0"])[:2])
            origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"])[:2])
        except (KeyError, ValueError):
            fail(f"{where}: unparsed via rule")
        half_x = (columns * cut_x + (columns - 1) * space_x) // 2 + enclosure_x
        half_y = (rows * cut_y + (rows - 1) * space_y) // 2 + enclosure_y
        centre_x = origin_x + offset_x
        centre_y = origin_y + offset_y
        return bottom, top, (centre_x - half_x, centre_y - half_y, centre_x + half_x, centre_y + half_y)

    shapes = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", " ".join(words))
    metals = sorted({layer for layer, *_ in shapes if re.fullmatch(r"M\d+", layer)}, key=lambda name: int(name[1:]))
    if len(metals) != 2:
        fail(f"{where}: via without two metal layers")
    boxes = [tuple(int(value) for value in box) for layer, *box in shapes if layer == metals[0]]
    return metals[0], metals[1], (min(box[0] for box in boxes), min(box[1] for box in boxes),
                                  max(box[2] for box in boxes), max(box[3] for box in boxes))


def read_routed_top(path, macro):
    scale = None
    placements = {}
    vias = {}
    placed_vias = {net: [] for net, _ in RAILS}
    section = None
    statement = []
    net = None
    special = re.compile(r"(?:\+ ROUTED|NEW) (\w+) \d+ (?:\+ SHAPE \w+ )?(?:\+ MASK \d+ )?"
                         r"\( (-?\d+) (-?\d+)(?: -?\d+)? \) (\S+)(?: ;)?$")
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, start=1):
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    scale = 1000 / int(text.split()[3])
                elif text.startswith(("VIAS ", "COMPONENTS ", "SPECIALNETS ")):
                    section = text.split()[0]
                elif text.startswith("NETS "):
                    break
                continue
            if text == f"END {section}":
                section = None
                continue
            if section == "VIAS":
                statement += text.split()
                if text.endswith(";"):
                    name = statement[1]
                    vias[name] = via_bottom_box(statement, f"{path}:{number}")
                    statement = []
            elif section == "COMPONENTS":
                words = text.split()
                if len(words) > 2 and words[0] == "-" and words[2] == macro:
                    match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                    if not match:
                        fail(f"{path}:{number}: {words[1]} is not placed")
                    if match.group(3) not in ORIENTATIONS:
                        fail(f"{path}:{number}: {words[1]} is placed {match.group(3)}, which turns its straps")
                    placements[words[1]] = (int(match.group(1)), int(match.group(2)), match.group(3))
            elif section == "SPECIALNETS":
                if text.startswith("- "):
                    net = text.split()[1]
                    continue
                if net not in placed_vias:
                    continue
                match = special.match(text)
                if match and not match.group(4).startswith("("):
                    placed_vias[net].append((match.group(4), int(match.group(2)), int(match.group(3))))
                elif not re.match(r"(?:\+ ROUTED|NEW) \w+ \d+ .*\( -?\d+ -?\d+ \) \( [-\d*]+ [-\d*]+ \)|\+ USE|;$", text):
                    fail(f"{path}:{number}: unparsed special wiring")
    if scale is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS")
    if not placements:
        fail(f"{path} places no {macro}")
    for net, _ in RAILS:
        if not placed_vias[net]:
            fail(f"{path} has no via on {net}")
    if scale != 1:
        placements = {name: (round(x * scale), round(y * scale), orient) for name, (x, y, orient) in placements.items()}
        vias = {name: (bottom, top, tuple(round(value * scale) for value in box))
                for name, (bottom, top, box) in vias.items()}
        placed_vias = {net: [(name, round(x * scale), round(y * scale)) for name, x, y in entries]
                       for net, entries in placed_vias.items()}
    return placements, vias, placed_vias


def stacks_in(outline, entries, vias, where):
    """Points inside an outline that carry an M5 to M8 via stack."""
    xlo, ylo, xhi, yhi = outline
    levels = defaultdict(set)
    landing = {}
    for name, x, y in entries:
        if not (xlo <= x <= xhi and ylo <= y <= yhi):
            continue
        if name not in vias:
            fail(f"{where}: via {name} at ({x / 1000:.3f}, {y / 1000:.3f}) is not defined in the DEF")
        bottom, top, box = vias[name]
        levels[(x, y)].add((bottom, top))
        if (bottom, top) == STACK[0]:
            landing[(x, y)] = (x + box[0], y + box[1], x + box[2], y + box[3])
    return {point: box for point, box in landing.items() if all(pair in levels[point] for pair in STACK)}


# ======================================================================
# IR run of the top
# ======================================================================

def read_terminals(path, names):
    terminals = {}
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or len(header) < 6 or header[0] != "Instance" or header[5] != "Voltage":
            fail(f"{path} has no Instance,...,Voltage header")
        for number, row in enumerate(reader, start=2):
            if len(row) < 6:
                fail(f"{path}:{number}: unparsed line")
            try:
                volts = float(row[5])
            except ValueError:
                fail(f"{path}:{number}: unparsed line")
            if row[0] in names:
                x = nanometres(row[3], f"{path}:{number}")
                y = nanometres(row[4], f"{path}:{number}")
                terminals[row[0]] = (x, y, volts)
    return terminals


def read_strap_currents(path, outlines):
    segments = {name: {} for name in outlines}
    branches = {name: defaultdict(list) for name in outlines}
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or len(header) != 7 or header[0] != "Node0 Layer" or header[6] != "Current":
            fail(f"{path} has no Node0 Layer,...,Current header")
        for number, row in enumerate(reader, start=2):
            if len(row) != 7:
                fail(f"{path}:{number}: unparsed line")
            try:
                current = float(row[6])
                ends = ((row[0], round(float(row[1]) * 1000), round(float(row[2]) * 1000)),
                        (row[3], round(float(row[4]) * 1000), round(float(row[5]) * 1000)))
            except ValueError:
                fail(f"{path}:{number}: unparsed line")
            if current < 0:
                fail(f"{path}:{number}: negative current")
            if ends[0][0] != "M5" and ends[1][0] != "M5":
                continue
            for name, (xlo, ylo, xhi, yhi) in outlines.items():
                inside = [end for end in ends if end[0] == "M5" and xlo <= end[1] <= xhi and ylo <= end[2] <= yhi]
                if not inside:
                    continue
                if len(inside) == 2:
                    segments[name][frozenset(((ends[0][1], ends[0][2]), (ends[1][1], ends[1][2])))] = current
                else:
                    branches[name][(inside[0][1], inside[0][2])].append(current)
                break
    return segments, branches


# ======================================================================
# Voltage along each strap
# ======================================================================

def outer_flow(flow, outer, vias, where, x, y):
    magnitudes = ([outer] if outer is not None else []) + vias

    # The current file prints four digits, so a node balances to about 0.2%.
    tolerance = 2e-3 * (abs(flow) + sum(magnitudes)) + 1e-12
    best = None
    for signs in itertools.product((1, -1), repeat=len(magnitudes)):
        rest = abs(flow - sum(sign * value for sign, value in zip(signs, magnitudes)))
        if best is None or rest < best[0]:
            best = (rest, signs)
    if best[0] > tolerance:
        fail(f"{where}: currents at ({x / 1000:.3f}, {y / 1000:.3f}) do not balance "
             f"({best[0]:.3g} A left over)")
    return best[1][0] * outer if outer is not None else 0.0


def strap_voltages(strap, draw_y, volts, rail, segments, branches, sheet_ohms, where):
    xlo, ylo, xhi, yhi = strap
    x = (xlo + xhi) // 2
    width_um = (xhi - xlo) / 1000
    nodes = sorted({y for key in segments for (node_x, y) in key if node_x == x and ylo <= y <= yhi})
    if draw_y not in nodes:
        fail(f"{where}: strap at x {x / 1000:.3f} has no node in the terminal row y {draw_y / 1000:.3f}")
    sign = 1 if rail == "power" else -1
    voltages = {(x, draw_y): volts}
    drawn = 0.0
    start = nodes.index(draw_y)
    for walk in (nodes[start + 1:], list(reversed(nodes[:start]))):
        previous = draw_y
        flow = None
        for position, y in enumerate(walk):
            inner = segments.get(frozenset(((x, previous), (x, y))))
            if inner is None:
                fail(f"{where}: strap nodes at x {x / 1000:.3f}, y {previous / 1000:.3f} and "
                     f"{y / 1000:.3f} are not joined")
            # Both segments at the draw node are taken to flow into it. The
            # sum over all straps, held to the slice's current, tests that.
            if flow is None:
                flow = inner
                drawn += inner
            outer = None
            if position + 1 < len(walk):
                outer = segments.get(frozenset(((x, y), (x, walk[position + 1]))))
            ohms = sheet_ohms * abs(y - previous) / 1000 / width_um
            voltages[(x, y)] = voltages[(x, previous)] + sign * flow * ohms
            flow = outer_flow(flow, outer, branches.get((x, y), []), where, x, y)
            previous = y
    return voltages, drawn


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir-dir", required=True, help="the ir folder of the top's sign-off run")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed top that the IR run read")
    parser.add_argument("--slice-lef", required=True, help="the slice's abstract")
    parser.add_argument("--slice-report", required=True, help="report.json of the slice's sign-off run")
    parser.add_argument("--top-limits", required=True, help="limits file with the top's ir_drop_pct")
    parser.add_argument("--slice-limits", required=True, help="limits file with the slice's ir_drop_pct")
    parser.add_argument("--supply", type=float, required=True, help="supply in volts")
    parser.add_argument("--sheet-ohms", type=float, required=True, help="M5 sheet resistance in ohms")
    parser.add_argument("--macro", default="age_slice")
    parser.add_argument("--count", type=int, required=True, help="instances of the slice in the top")
    args = parser.parse_args()

    top_limit = read_limit(args.top_limits)
    total_limit = top_limit + read_limit(args.slice_limits)
    slice_drops, slice_mw = read_slice_run(args.slice_report)
    size, lef_straps = read_abstract(args.slice_lef, args.macro)
    placements, vias, placed_vias = read_routed_top(args.def_path, args.macro)
    if len(placements) != args.count:
        fail(f"{args.def_path} places {len(placements)} {args.macro}, not {args.count}")

    outlines = {name: placed_box((0, 0) + size, (x, y), orientation, size)
                for name, (x, y, orientation) in placements.items()}

    rows = []
    for net, rail in RAILS:
        terminals = read_terminals(f"{args.ir_dir}/{net}.voltage.csv", set(placements))
        segments, branches = read_strap_currents(f"{args.ir_dir}/{net}.current.csv", outlines)
        for name in sorted(placements):
            where = f"{name} {net}"
            if name not in terminals:
                fail(f"{where}: no terminal row in {net}.voltage.csv")
            _, draw_y, volts = terminals[name]
            x, y, orientation = placements[name]
            straps = [placed_box(box, (x, y), orientation, size) for box in lef_straps[net]]

            voltages = {}
            drawn = 0.0
            for strap in straps:
                strap_nodes, strap_drawn = strap_voltages(strap, draw_y, volts, rail, segments[name],
                                                          branches[name], args.sheet_ohms, where)
                voltages.update(strap_nodes)
                drawn += strap_drawn
            expected = slice_mw / 1000 / args.supply
            if abs(drawn - expected) > 5e-3 * expected:
                fail(f"{where}: the straps carry {1000 * drawn:.3f} mA into the terminal row, "
                     f"not the slice's {1000 * expected:.3f} mA")

            stacks = stacks_in(outlines[name], placed_vias[net], vias, where)
            if not stacks:
                fail(f"{where}: no M5 to M8 stack of {net} inside the outline")
            worst = None
            for point, (xlo, ylo, xhi, yhi) in sorted(stacks.items()):
                landed = [node for node in voltages
                          if xlo <= node[0] <= xhi and ylo <= node[1] <= yhi and branches[name].get(node)]
                if not landed:
                    fail(f"{where}: no node of the current file at the stack at "
                         f"({point[0] / 1000:.3f}, {point[1] / 1000:.3f})")
                for node in landed:
                    drop = args.supply - voltages[node] if rail == "power" else voltages[node]
                    if drop < 0 or drop > args.supply:
                        fail(f"{where}: {1000 * drop:.1f} mV at ({node[0] / 1000:.3f}, {node[1] / 1000:.3f}) "
                             f"is outside the supply")
                    if worst is None or drop > worst[0]:
                        worst = (drop, node)

            terminal_drop = args.supply - volts if rail == "power" else volts
            top_pct = 100 * worst[0] / args.supply
            sum_pct = top_pct + slice_drops[net]
            rows.append((name, net, len(stacks), 100 * terminal_drop / args.supply, top_pct, worst[1],
                         slice_drops[net], sum_pct,
                         "PASS" if top_pct <= top_limit else "FAIL",
                         "PASS" if sum_pct <= total_limit else "FAIL"))

    print(f"{'instance':<10} {'rail':<4} {'stacks':>6} {'terminal':>9} {'at stacks':>9} "
          f"{'worst stack (um)':>19} {'slice':>6} {'sum':>6}  top <= {top_limit}%  sum <= {total_limit}%")
    for name, net, count, terminal, top, node, own, total, top_verdict, sum_verdict in rows:
        print(f"{name:<10} {net:<4} {count:>6} {terminal:>8.2f}% {top:>8.2f}% "
              f"{f'({node[0] / 1000:.3f}, {node[1] / 1000:.3f})':>19} {own:>5.2f}% {total:>5.2f}%  "
              f"{top_verdict:<12} {sum_verdict}")

    failed = 0
    for net, _ in RAILS:
        mine = [row for row in rows if row[1] == net]
        top = max(mine, key=lambda row: row[4])
        total = max(mine, key=lambda row: row[7])
        verdict = "PASS" if all(row[8] == row[9] == "PASS" for row in mine) else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} ir-levels {net}: {top[4]:.2f}% at the stacks of {top[0]} (at most {top_limit}%), "
              f"{total[7]:.2f}% with the slice's own drop at {total[0]} (at most {total_limit}%)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
