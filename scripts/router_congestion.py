#!/usr/bin/env python3
"""Overused routing by net group after a few router2 iterations.

Runs the nextpnr command given after --, with --router2-heatmap, stops it once
the router has finished the requested iteration, and reads that iteration's
heatmap files. The overuse count of router2's early iterations is used to
compare netlists and placements without routing them to the end.
"""

import argparse
import collections
import csv
import re
import signal
import subprocess
import sys
import time

ITERATION = re.compile(r"^Info:\s+iter=([0-9]+) wires=([0-9]+) overused=([0-9]+) overuse=([0-9]+)")

# net groups: the unit, or the bus between units, that a net belongs to
UNIT_BUSES = re.compile(r"^core\.(fifo_read_data|head|behind|announced_header|issued|buffer_write_data)\[")
UNITS = [
    ("crossbar", re.compile(r"^core\.switch\.")),
    ("output ports", re.compile(r"^core\.processor\[")),
    ("alignment FIFOs", re.compile(r"^core\.link\[")),
    ("receivers and sequencers", re.compile(r"^(link|sequencing|word_data|word_index|link_tap)\[")),
    ("event builder", re.compile(r"^core\.builder\.")),
    ("spy buffers", re.compile(r"^core\.spy\.")),
    ("monitoring counters", re.compile(r"^control\.registers\.")),
    ("Ethernet port", re.compile(r"^control\.")),
]


def group_of(net):
    match = UNIT_BUSES.match(net)
    if match:
        return "bus " + match.group(1)
    for name, pattern in UNITS:
        if pattern.match(net):
            return name
    return "other"


def run(command, log, iterations, timeout):
    iterations_seen = []
    process = subprocess.Popen(command + ["--log", log], stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    start = time.time()
    try:
        while True:
            time.sleep(5)
            iterations_seen = []
            try:
                with open(log) as handle:
                    for line in handle:
                        match = ITERATION.match(line)
                        if match:
                            iterations_seen.append(tuple(int(value) for value in match.groups()))
            except FileNotFoundError:
                pass
            if len(iterations_seen) >= iterations:
                return iterations_seen, None
            if process.poll() is not None:
                return iterations_seen, f"nextpnr exited with status {process.returncode} after {len(iterations_seen)} iterations"
            if time.time() - start > timeout:
                return iterations_seen, f"timed out after {timeout} s and {len(iterations_seen)} iterations"
    finally:
        if process.poll() is None:
            process.send_signal(signal.SIGTERM)
            process.wait()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--iterations", type=int, default=5)
    parser.add_argument("--heatmap", required=True, help="prefix given to --router2-heatmap")
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds")
    parser.add_argument("--output", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        print("error: no nextpnr command after --", file=sys.stderr)
        return 1

    seen, problem = run(command, args.log, args.iterations, args.timeout)
    if problem:
        print(f"error: {problem}", file=sys.stderr)
        return 1

    groups, nets = collections.Counter(), collections.Counter()
    path = f"{args.heatmap}_congestion_by_net_{args.iterations}.csv"
    try:
        with open(path) as handle:
            for row in csv.reader(handle):
                if len(row) != 2 or not row[1].isdigit():
                    print(f"error: unparsed line in {path}: {row}", file=sys.stderr)
                    return 1
                group = group_of(row[0])
                groups[group] += int(row[1])
                nets[group] += 1
    except FileNotFoundError:
        print(f"error: no heatmap {path}", file=sys.stderr)
        return 1
    if not groups:
        print(f"error: {path} is empty", file=sys.stderr)
        return 1

    total = sum(groups.values())
    with open(args.output, "w") as out:
        out.write("| router2 iteration | wires | overused wires | overuse |\n|---|---|---|---|\n")
        for iteration, wires, overused, overuse in seen[:args.iterations]:
            out.write(f"| {iteration} | {wires:,} | {overused:,} | {overuse:,} |\n")
        out.write(f"\nCongestion of iteration {args.iterations} by net group:\n\n")
        out.write("| net group | congestion | share | nets |\n|---|---|---|---|\n")
        for group, count in groups.most_common():
            out.write(f"| {group} | {count:,} | {100.0 * count / total:.1f}% | {nets[group]:,} |\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
