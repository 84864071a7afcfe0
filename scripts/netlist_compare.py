#!/usr/bin/env python3
"""Compare two Yosys JSON netlists of the design, cell for cell.

Two netlists are taken as the same logic when their top modules have the same
ports (direction and bits), the same cells (name, type, parameters, port
directions and connected bits) and the same named nets (name and bits).
Attributes are left out of the comparison; the attribute keys that differ are
listed, so that a netlist changed only in its source-line attributes ('src')
is told apart from one whose logic or naming changed.

Prints one line per difference (at most --limit), then a last line that
starts with 'same logic' or 'DIFFERENT'. Exit 0 for the same logic, 1 for a
difference, 2 when a file cannot be read or has no such top module.
"""

import argparse
import collections
import json
import sys


def load(path, top):
    try:
        with open(path) as handle:
            modules = json.load(handle)["modules"]
    except (OSError, ValueError, KeyError) as error:
        print(f"error: {path}: {error}")
        sys.exit(2)
    if top not in modules:
        print(f"error: {path}: no module {top}")
        sys.exit(2)
    return modules[top]


def cell_record(cell):
    return (
        cell.get("type"),
        tuple(sorted((key, str(value)) for key, value in cell.get("parameters", {}).items())),
        tuple(sorted(cell.get("port_directions", {}).items())),
        tuple(sorted((key, tuple(bits)) for key, bits in cell.get("connections", {}).items())),
    )


# what is compared of each kind of entry, and how a difference is told
RECORDS = {
    "ports": (lambda port: (port.get("direction"), port.get("bits")), "differs"),
    "cells": (cell_record, "differs in type, parameters or connections"),
    "netnames": (lambda net: net.get("bits"), "differs in bits"),
}


def compare(first, second, limit):
    differences = []
    attribute_keys = collections.Counter()

    for kind, (record, difference) in RECORDS.items():
        a = first.get(kind, {})
        b = second.get(kind, {})
        for name in sorted(set(a) - set(b)):
            differences.append(f"{kind}: {name} only in the first")
        for name in sorted(set(b) - set(a)):
            differences.append(f"{kind}: {name} only in the second")
        for name in sorted(set(a) & set(b)):
            if record(a[name]) != record(b[name]):
                differences.append(f"{kind}: {name} {difference}")
            attributes_a = a[name].get("attributes", {})
            attributes_b = b[name].get("attributes", {})
            for key in set(attributes_a) | set(attributes_b):
                if attributes_a.get(key) != attributes_b.get(key):
                    attribute_keys[key] += 1

    for text in differences[:limit]:
        print(text)
    if len(differences) > limit:
        print(f"... {len(differences) - limit} more differences")
    cells = len(first.get("cells", {}))
    attributes = ", ".join(f"{key} on {count}" for key, count in sorted(attribute_keys.items())) or "none"
    if differences:
        print(f"DIFFERENT: {len(differences)} differences in ports, cells or nets; attributes differing: {attributes}")
        return 1
    print(f"same logic: {cells} cells, every port, cell and named net equal; attributes differing: {attributes}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--top", default="driffield_mux")
    parser.add_argument("--limit", type=int, default=20)
    arguments = parser.parse_args()
    first = load(arguments.first, arguments.top)
    second = load(arguments.second, arguments.top)
    sys.exit(compare(first, second, arguments.limit))


if __name__ == "__main__":
    main()
