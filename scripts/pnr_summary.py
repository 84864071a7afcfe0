#!/usr/bin/env python3
"""Summarize full-size place-and-route seeds as a markdown record."""

import argparse
import csv
import json
import os
import re
import sys

USAGE = [("TRELLIS_COMB", "logic cells (LUT4)"), ("TRELLIS_FF", "registers"),
         ("TRELLIS_RAMW", "distributed RAM write ports"), ("DP16KD", "EBR"),
         ("TRELLIS_IO", "I/O"), ("IOLOGIC", "IOLOGIC"), ("SIOLOGIC", "SIOLOGIC"),
         ("EHXPLLL", "PLLs"), ("DCCA", "global clocks"), ("CLKDIVF", "CLKDIVF"),
         ("ECLKSYNCB", "ECLKSYNCB")]


def clock_name(name):
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def read_text(directory, name, default=None):
    path = os.path.join(directory, name)
    if not os.path.exists(path):
        return default
    with open(path) as handle:
        return handle.read().strip()


def read_log_estimates(seed, log, domains):
    """Figures of a run that wrote no report: the last timing estimate and the packed utilization."""
    seed["estimate"] = True
    for line in log.splitlines():
        match = re.match(r"Info: Max frequency for clock +'(.+?)': ([0-9.]+) MHz", line)
        if match and clock_name(match.group(1)) in domains:
            domain, frequency = domains[clock_name(match.group(1))]
            seed["clocks"][domain] = (float(match.group(2)), frequency)
        match = re.match(r"Info: \s+([A-Z0-9_]+):\s+([0-9]+)/\s*([0-9]+)", line)
        if match and match.group(1) in dict(USAGE):
            seed["usage"][match.group(1)] = (int(match.group(2)), int(match.group(3)))
        match = re.match(r"Info: Max delay (.+?)\s+-> (.+?)\s*: ([0-9.]+) ns", line)
        if match and "<async>" not in line:
            pair = (clock_name(match.group(1).split()[-1]), clock_name(match.group(2).split()[-1]))
            pair = tuple(domains[net][0] if net in domains else net for net in pair)
            seed["crossings"][pair] = float(match.group(3))


def read_seed(directory, domains):
    seed = {"name": os.path.basename(directory), "clocks": {}, "usage": {}, "crossings": {},
            "hold": "not checked", "hold_ok": False, "crossing": "not checked", "crossing_ok": False}
    status = read_text(directory, "status")
    seed["status"] = int(status) if status and status.isdigit() else None
    seed["seconds"] = read_text(directory, "seconds", "-")
    seed["pack"] = read_text(directory, "pack.status", "not run")
    log = read_text(directory, "nextpnr.log", "")
    errors = [line for line in log.splitlines() if line.startswith("ERROR")]
    other_errors = [line for line in errors if not line.startswith("ERROR: Max frequency")]
    if seed["status"] is None:
        seed["error"] = "no exit status"
    elif seed["status"] == 124:
        seed["error"] = "timed out"
    elif seed["status"] != 0 and (other_errors or not errors):
        seed["error"] = other_errors[-1] if other_errors else f"exit status {seed['status']}"

    if seed["status"] in (124, 143):
        seed["error"] = "timed out" if seed["status"] == 124 else "stopped before routing finished"
    report_path = os.path.join(directory, "report.json")
    if not os.path.exists(report_path):
        seed.setdefault("error", "no report")
        read_log_estimates(seed, log, domains)
        return seed
    with open(report_path) as handle:
        report = json.load(handle)
    for name, value in report["fmax"].items():
        net = clock_name(name)
        if net not in domains:
            seed.setdefault("unknown", []).append(net)
            continue
        domain, frequency = domains[net]
        if abs(value["constraint"] - frequency) > 0.005 * frequency:
            seed["error"] = f"{domain} constrained at {value['constraint']:.2f} MHz, not {frequency:g} MHz"
        seed["clocks"][domain] = (value["achieved"], frequency)
    for name, _ in USAGE:
        if name in report["utilization"]:
            value = report["utilization"][name]
            seed["usage"][name] = (value["used"], value["available"])

    # the log holds an estimate after placement and the routed figure after it, so the last wins
    for line in log.splitlines():
        match = re.match(r"Info: Max delay (.+?)\s+-> (.+?)\s*: ([0-9.]+) ns", line)
        if match and "<async>" not in line:
            pair = (clock_name(match.group(1).split()[-1]), clock_name(match.group(2).split()[-1]))
            pair = tuple(domains[net][0] if net in domains else net for net in pair)
            seed["crossings"][pair] = float(match.group(3))

    hold_status = read_text(directory, "hold.status")
    hold = read_text(directory, "hold.md", "")
    verdict = [line for line in hold.splitlines() if line.startswith("hold ")]
    seed["hold"] = verdict[-1] if verdict and hold_status == "0" else \
        (verdict[-1] if verdict else "not checked")
    seed["hold_ok"] = hold_status == "0" and bool(verdict)
    crossing_status = read_text(directory, "crossings.status")
    crossings = read_text(directory, "crossings.txt", "")
    failures = [line for line in crossings.splitlines() if line.startswith("FAIL")]
    passes = [line for line in crossings.splitlines() if line.startswith("pass")]
    seed["crossing_ok"] = crossing_status == "0"
    if crossing_status is None:
        seed["crossing"] = "not checked"
    elif crossing_status == "0":
        seed["crossing"] = f"pass, {len(passes)} rows"
    else:
        seed["crossing"] = f"FAIL, {len(failures)} failures, {len(passes)} rows pass" if failures or passes \
            else "FAIL, " + (crossings.splitlines() or ["no output"])[-1]
    return seed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--domains", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("seeds", nargs="+", help="seed directories, the committed seed first")
    args = parser.parse_args()

    with open(args.domains, newline="") as handle:
        domains = {row["clock_net"]: (row["domain"], float(row["frequency_mhz"]))
                   for row in csv.DictReader(handle)}
    seeds = [read_seed(directory, domains) for directory in args.seeds]

    lines = ["| clock | target MHz | " + " | ".join(seed["name"] for seed in seeds) + " |",
             "|---|---|" + "---|" * len(seeds)]
    clocks = sorted({clock for seed in seeds for clock in seed["clocks"]})
    for clock in clocks:
        target = next(seed["clocks"][clock][1] for seed in seeds if clock in seed["clocks"])
        cells = []
        for seed in seeds:
            if clock not in seed["clocks"]:
                cells.append("-")
                continue
            achieved = seed["clocks"][clock][0]
            cells.append(f"{achieved:.1f}" + ("" if achieved >= target else " MISSED")
                         + (" (placed)" if seed.get("estimate") else ""))
        lines.append(f"| {clock} | {target:g} | " + " | ".join(cells) + " |")

    met = []
    for seed in seeds:
        timing = "error" not in seed and not seed.get("unknown") and bool(seed["clocks"]) and \
            all(achieved >= target for achieved, target in seed["clocks"].values())
        met.append(timing and seed["hold_ok"] and seed["crossing_ok"] and seed["pack"] == "0")
    lines.append("| hold | | " + " | ".join(seed["hold"] for seed in seeds) + " |")
    lines.append("| crossings | | " + " | ".join(seed["crossing"] for seed in seeds) + " |")
    lines.append("| bitstream | | " + " | ".join("packs" if seed["pack"] == "0" else f"FAIL ({seed['pack']})"
                                                for seed in seeds) + " |")
    lines.append("| run time s | | " + " | ".join(seed["seconds"] for seed in seeds) + " |")
    if any(seed.get("estimate") for seed in seeds):
        lines.append("\n(placed) marks nextpnr's estimate after placement, from the log of a seed "
                     "that wrote no report.")
    for seed in seeds:
        if "error" in seed:
            lines.append(f"\n{seed['name']} failed: {seed['error']}")
        if seed.get("unknown"):
            lines.append(f"\n{seed['name']}: clocks with no domain: {', '.join(seed['unknown'])}")

    lines.append("\nUtilization:\n")
    lines.append("| resource | available | " + " | ".join(seed["name"] for seed in seeds) + " |")
    lines.append("|---|---|" + "---|" * len(seeds))
    for name, label in USAGE:
        available = next((seed["usage"][name][1] for seed in seeds if name in seed["usage"]), None)
        if available is None:
            continue
        used = [str(seed["usage"][name][0]) if name in seed["usage"] else "-" for seed in seeds]
        lines.append(f"| {label} | {available} | " + " | ".join(used) + " |")

    lines.append("\nCross-domain maximum delays in ns, untimed by nextpnr:\n")
    lines.append("| from | to | " + " | ".join(seed["name"] for seed in seeds) + " |")
    lines.append("|---|---|" + "---|" * len(seeds))
    pairs = sorted({pair for seed in seeds for pair in seed["crossings"]})
    for pair in pairs:
        cells = [f"{seed['crossings'][pair]:.2f}" if pair in seed["crossings"] else "-" for seed in seeds]
        lines.append(f"| {pair[0]} | {pair[1]} | " + " | ".join(cells) + " |")

    verdict = met[0] and any(met[1:])
    lines.append(f"\nCommitted seed met: {'yes' if met[0] else 'no'}. "
                 f"Other seeds met: {sum(met[1:])} of {len(met) - 1}. "
                 f"Release criterion: {'met' if verdict else 'NOT MET'}.")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    # 3 for a summary written with the criterion not met, so that the make
    # recipe can tell it from a crash, which exits with 1
    sys.exit(0 if verdict else 3)


if __name__ == "__main__":
    main()
