#!/usr/bin/env python3
"""Check that every cell of a placement region, or every anchored register, lies inside its region, and
measure the spread of each unit."""

import argparse
import json
import re
import statistics
import sys

REGION = re.compile(r"([a-z]+)_([0-9]+) ([0-9]+) ([0-9]+) ([0-9]+) ([0-9]+)$")
BEL = re.compile(r"X([0-9]+)/Y([0-9]+)/")


def load(path):
    with open(path) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        sys.exit(f"error: {path} holds {len(modules)} modules, expected one placed top")
    return next(iter(modules.values()))["cells"]


def placement(cells):
    places = {}
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel:
            match = BEL.match(bel)
            if not match:
                sys.exit(f"error: unparsed bel {bel} of {name}")
            places[name] = (int(match.group(1)), int(match.group(2)))
    return places


def connections(cells, members):
    # driver and sink cell of every connection inside one unit
    drivers, sinks = {}, {}
    for name in members:
        cell = cells[name]
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(port) == "output":
                    drivers[bit] = name
                else:
                    sinks.setdefault(bit, []).append(name)
    return [(drivers[bit], sink) for bit in drivers for sink in sinks.get(bit, [])]


def spread(places, members, links):
    spots = [places[name] for name in members if name in places]
    if len(spots) < len(members):
        return None
    xs, ys = [x for x, _ in spots], [y for _, y in spots]
    longest = max((abs(places[a][0] - places[b][0]) + abs(places[a][1] - places[b][1]) for a, b in links), default=0)
    return max(xs) - min(xs) + max(ys) - min(ys), longest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="JSON written by nextpnr --write with the floorplan's regions or anchors")
    parser.add_argument("--anchors", action="store_true",
                        help="check the registers that FLOORPLAN_ANCHORS=1 fixed instead of the region cells")
    parser.add_argument("--baseline", help="another placement of the same netlist, measured on the same cells")
    parser.add_argument("--output", help="markdown table to write")
    args = parser.parse_args()

    attribute = "FLOORPLAN_ANCHOR" if args.anchors else "FLOORPLAN_REGION"
    cells = load(args.placed)
    places = placement(cells)
    units, boxes = {}, {}
    for name, cell in cells.items():
        value = cell.get("attributes", {}).get(attribute)
        if value is None:
            continue
        match = REGION.match(value)
        if not match:
            sys.exit(f"error: unparsed region '{value}' of {name}")
        unit = (match.group(1), int(match.group(2)))
        units.setdefault(unit, []).append(name)
        boxes[unit] = tuple(int(match.group(n)) for n in range(3, 7))
    if not units:
        sys.exit(f"error: no cell of {args.placed} carries a {attribute} attribute")

    outside = []
    for unit, members in units.items():
        x0, y0, x1, y1 = boxes[unit]
        for name in members:
            if name not in places:
                outside.append((unit, f"{name} of {unit[0]} {unit[1]} is not placed"))
            elif not (x0 <= places[name][0] <= x1 and y0 <= places[name][1] <= y1):
                outside.append((unit, f"{name} of {unit[0]} {unit[1]} at {places[name]} is outside {boxes[unit]}"))

    baseline = None
    if args.baseline:
        baseline_cells = load(args.baseline)
        baseline = placement(baseline_cells)

    rows = []
    for kind in sorted({unit[0] for unit in units}):
        keys = sorted(unit for unit in units if unit[0] == kind)
        measured = {"regions": [], "baseline": []}
        for unit in keys:
            links = connections(cells, units[unit])
            measured["regions"].append(spread(places, units[unit], links))
            if baseline is not None:
                measured["baseline"].append(spread(baseline, units[unit], links))
        row = [kind, str(len(keys)), str(sum(len(units[unit]) for unit in keys)),
               str(sum(1 for unit, _ in outside if unit[0] == kind))]
        for source, figures in ((args.placed, measured["regions"]), (args.baseline, measured["baseline"])):
            if source is None:
                continue
            if any(figure is None for figure in figures):
                sys.exit(f"error: a {kind} cell is not placed in {source}")
            spans = [span for span, _ in figures]
            row += [f"{statistics.median(spans):.0f} / {max(spans)}", str(max(longest for _, longest in figures))]
        rows.append(row)

    header = ["region", "units", "cells", "outside", "span, median / max", "longest connection"]
    if baseline is not None:
        header += ["baseline span, median / max", "baseline longest connection"]
    lines = ["| " + " | ".join(header) + " |", "|" + "---|" * len(header)]
    lines += ["| " + " | ".join(row) + " |" for row in rows]
    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    print(text, end="")
    for _, line in outside[:10]:
        print(f"FAIL  {line}")
    if outside:
        print(f"FAIL  {len(outside)} cells outside their regions")
        return 1
    print(f"pass: every {'anchor' if args.anchors else 'cell'} of a region is placed inside it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
