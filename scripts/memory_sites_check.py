#!/usr/bin/env python3
"""Check that each link's alignment FIFO and input spy memories share one memory row on one side."""

import argparse
import json
import re
import sys

HALF = 64
UNITS = [
    ("fifo", re.compile(r"core\.link\[([0-9]+)\]\.fifo\.")),
    ("spy", re.compile(r"core\.spy\.link\[([0-9]+)\]\.writer\.")),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="JSON written by nextpnr --write")
    arguments = parser.parse_args()

    with open(arguments.placed) as handle:
        modules = json.load(handle)["modules"]
    if len(modules) != 1:
        sys.exit(f"error: {arguments.placed} holds {len(modules)} modules, expected the placed top only")
    cells = next(iter(modules.values()))["cells"]

    sites = {}
    for name, cell in cells.items():
        if cell["type"] != "DP16KD":
            continue
        for kind, pattern in UNITS:
            match = pattern.match(name)
            if not match:
                continue
            bel = cell["attributes"].get("NEXTPNR_BEL")
            if bel is None:
                sys.exit(f"error: memory {name} is not placed")
            x, y = (int(value) for value in re.match(r"X([0-9]+)/Y([0-9]+)/", bel).groups())
            sites.setdefault(int(match.group(1)), {}).setdefault(kind, []).append((name, x, y))

    if not sites:
        sys.exit("error: no alignment FIFO memories found")
    failures = 0
    for link in sorted(sites):
        found = sites[link]
        for kind, _ in UNITS:
            if kind not in found:
                print(f"FAIL  link {link} has no {kind} memory")
                failures += 1
        places = [place for kind in found for place in found[kind]]
        rows = {y for _, _, y in places}
        halves = {x >= HALF for _, x, _ in places}
        if len(rows) != 1 or len(halves) != 1:
            spread = ", ".join(f"{name} at ({x}, {y})" for name, x, y in sorted(places))
            print(f"FAIL  link {link}: memories on rows {sorted(rows)}: {spread}")
            failures += 1
        else:
            print(f"ok    link {link}: {len(places)} memories on row {rows.pop()}, "
                  f"{'right' if halves.pop() else 'left'} side")
    if failures:
        print(f"FAIL  {failures} links with memories apart")
        return 1
    print(f"memory sites: {len(sites)} links, every link's memories on one row of its side")
    return 0


if __name__ == "__main__":
    sys.exit(main())
