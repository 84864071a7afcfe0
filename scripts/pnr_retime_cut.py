#!/usr/bin/env python3
"""Cut connections out of a routed design, so that nextpnr can time it again
and report the path behind the ones cut.

nextpnr reports one worst path per clock pair. To see the next one on the same
placement and routes, the inputs named here are disconnected in the JSON that
`nextpnr --write` gave, and the routes of the global clock nets are dropped,
since nextpnr cannot bind a global route it has already made. The result is
timed again with

    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json OUT --lpf LPF \
        --no-pack --no-place --report REPORT

which routes the clocks again and nothing else, the other routes being bound
from the JSON. A cut input no longer starts or ends a timed path; the rest of
the design keeps its placement and routes.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("routed", help="JSON written by nextpnr --write")
    parser.add_argument("out", help="JSON to write")
    parser.add_argument("--cut", action="append", default=[], metavar="CELL.PORT",
                        help="an input to disconnect; PORT '*' disconnects every input of the cell")
    parser.add_argument("--cut-path", action="append", default=[], metavar="REPORT:FROM:TO",
                        help="disconnect every input of the carry cells on the critical path between "
                             "two clocks of a report written by nextpnr --report")
    args = parser.parse_args()

    with open(args.routed) as handle:
        design = json.load(handle)
    tops = [module for module in design["modules"].values() if module.get("cells")]
    if len(tops) != 1:
        sys.exit(f"error: {args.routed} has {len(tops)} modules with cells, expected 1")
    cells = tops[0]["cells"]

    cuts = []
    for item in args.cut:
        name, _, port = item.rpartition(".")
        if name not in cells:
            sys.exit(f"error: no cell {name}")
        cuts.append((name, port))
    for item in args.cut_path:
        report_name, source, sink = item.split(":")
        with open(report_name) as handle:
            report = json.load(handle)
        found = False
        for path in report.get("critical_paths", []):
            if source in path["from"] and sink in path["to"]:
                found = True
                for step in path["path"]:
                    name = step["to"]["cell"]
                    if "arith_map" in cells[name]["attributes"].get("src", ""):
                        cuts.append((name, "*"))
        if not found:
            sys.exit(f"error: {report_name} has no path from {source} to {sink}")
    if not cuts:
        sys.exit("error: nothing to cut")

    count = 0
    for name, port in cuts:
        cell = cells[name]
        ports = [key for key, direction in cell["port_directions"].items()
                 if direction == "input" and (port == "*" or key == port)]
        if not ports:
            sys.exit(f"error: {name} has no input {port}")
        for key in ports:
            if cell["connections"].get(key):
                cell["connections"][key] = []
                count += 1

    dropped = 0
    for name, net in tops[0]["netnames"].items():
        if name.startswith("$glbnet$") and "ROUTING" in net.get("attributes", {}):
            del net["attributes"]["ROUTING"]
            dropped += 1

    with open(args.out, "w") as handle:
        json.dump(design, handle)
    print(f"{count} inputs cut on {len(set(name for name, _ in cuts))} cells, routes of {dropped} global nets dropped")


if __name__ == "__main__":
    main()
