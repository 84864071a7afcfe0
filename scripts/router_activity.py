#!/usr/bin/env python3
"""Where router1 spends its effort, from nextpnr-ecp5 --debug-router output on stdin."""

import argparse
import re
import sys
from collections import Counter

ARC = re.compile(r"^Routing arc [0-9]+ on net (\S+) ")
RIPUP = re.compile(r"^\s+ripup (?:wire|pip) X([0-9]+)/Y([0-9]+)/")
RIPUP_NET = re.compile(r"^\s+ripup net (\S+)")
PROGRESS = re.compile(r"^Info:\s+([0-9]+) \|\s+([0-9]+)\s+([0-9]+) \|\s+([0-9]+)\s+([0-9]+) \|\s+([0-9]+)\|\s+([0-9.]+)\s+([0-9.]+)\|")
UNITS = [
    ("crossbar", re.compile(r"^core\.(switch|crossbar)\.")),
    ("output ports", re.compile(r"^core\.processor\[[0-9]+\]\.")),
    ("alignment FIFOs", re.compile(r"^core\.link\[[0-9]+\]\.")),
    ("receivers", re.compile(r"^link\[[0-9]+\]\.")),
    ("sequencers", re.compile(r"^sequencing\[[0-9]+\]\.")),
    ("spy and counters", re.compile(r"^core\.(spy|registers|counters)\.")),
    ("event builder", re.compile(r"^core\.builder\.")),
    ("Ethernet", re.compile(r"^control\.")),
]


def unit_of(net):
    for name, pattern in UNITS:
        if pattern.match(net):
            return name
    return "other"


def band(x, y, size):
    return (x // size * size, y // size * size)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--band", type=int, default=16, help="tiles a side of each region")
    parser.add_argument("--top", type=int, default=12)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    arcs, unbinds, ripped = Counter(), Counter(), Counter()
    progress = []
    seen_router = False
    for line in sys.stdin:
        match = ARC.match(line)
        if match:
            seen_router = True
            arcs[unit_of(match.group(1))] += 1
            continue
        match = RIPUP.match(line)
        if match:
            unbinds[band(int(match.group(1)), int(match.group(2)), args.band)] += 1
            continue
        match = RIPUP_NET.match(line)
        if match:
            ripped[unit_of(match.group(1))] += 1
            continue
        match = PROGRESS.match(line)
        if match:
            progress.append((int(match.group(1)), int(match.group(6)), float(match.group(8))))

    if not seen_router or not progress:
        print("error: no router1 debug lines or progress lines in the input", file=sys.stderr)
        return 1

    total_arcs = sum(arcs.values())
    total_unbinds = sum(unbinds.values())
    with open(args.output, "w") as out:
        out.write("| unit | arcs routed | share | nets ripped up |\n|---|---|---|---|\n")
        for unit, count in arcs.most_common():
            out.write(f"| {unit} | {count} | {100.0 * count / total_arcs:.1f}% | {ripped[unit]} |\n")
        out.write(f"\nWires and pips ripped up, by region of {args.band} x {args.band} tiles ({total_unbinds} in all):\n\n")
        out.write("| X from | Y from | ripped up | share |\n|---|---|---|---|\n")
        for (x, y), count in unbinds.most_common(args.top):
            out.write(f"| {x} | {y} | {count} | {100.0 * count / max(total_unbinds, 1):.1f}% |\n")
        out.write("\n| iterations | arcs left | seconds |\n|---|---|---|\n")
        step = max(1, len(progress) // 12)
        for iteration, left, seconds in progress[::step] + [progress[-1]]:
            out.write(f"| {iteration} | {left} | {seconds:.0f} |\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
