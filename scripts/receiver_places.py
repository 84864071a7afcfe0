#!/usr/bin/env python3
"""Report where each link receiver was placed, against its pad, from a routed nextpnr JSON."""

import argparse
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_report import load, placement  # noqa: E402

PAD = re.compile(r"link_in\[([0-9]+)\]\$tr_io$")
RECEIVER = re.compile(r"link\[([0-9]+)\]\.receiver\.")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="JSON written by nextpnr --write")
    parser.add_argument("--links", type=int, required=True)
    parser.add_argument("--limit", type=int, default=20,
                        help="largest distance in tiles from the pad to the receiver's median cell")
    parser.add_argument("--check", type=int, nargs="*",
                        help="links held to the limit (all when not given); the others are only reported")
    args = parser.parse_args()

    pads, members = {}, {}
    for name, place in placement(load(args.routed)).items():
        pad = PAD.match(name)
        if pad:
            pads[int(pad.group(1))] = place
            continue
        receiver = RECEIVER.search(name)
        if receiver:
            members.setdefault(int(receiver.group(1)), []).append(place)

    checked = set(range(args.links)) if args.check is None else set(args.check)
    if not checked <= set(range(args.links)):
        sys.exit(f"error: links {sorted(checked - set(range(args.links)))} are not in a {args.links}-link image")
    failed = 0
    print("| link | pad tile | cells | median tile | distance | columns | limit |")
    print("|---|---|---|---|---|---|---|")
    for link in range(args.links):
        if link not in pads or link not in members:
            sys.exit(f"error: link {link} has no placed pad or no placed receiver cells")
        xs = [x for x, _ in members[link]]
        ys = [y for _, y in members[link]]
        median = (int(statistics.median(xs)), int(statistics.median(ys)))
        pad = pads[link]
        distance = abs(median[0] - pad[0]) + abs(median[1] - pad[1])
        verdict = "not checked"
        if link in checked:
            verdict = "FAIL" if distance > args.limit else "pass"
            failed += distance > args.limit
        print(f"| {link} | X{pad[0]}/Y{pad[1]} | {len(xs)} | X{median[0]}/Y{median[1]} | {distance} "
              f"| {min(xs)}-{max(xs)} | {verdict} |")
    named = ("every receiver" if args.check is None else
             f"the receivers of links {' '.join(map(str, sorted(checked)))}" if checked else "no receiver checked")
    if failed:
        print(f"error: {failed} of {named}: more than {args.limit} tiles from their pads")
        return 1
    print(f"{named}: within {args.limit} tiles of their pads")
    return 0


if __name__ == "__main__":
    sys.exit(main())
