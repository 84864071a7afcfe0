#!/usr/bin/env python3
"""Markdown table rows of an out-of-context unit, one for each clock, across seeds."""

import argparse
import json
import os
import sys


def header(seeds):
    columns = ["unit", "LUT4", "FF", "EBR", "clock", "aim, MHz"] + [f"seed {seed}" for seed in seeds]
    columns.append("longest seed, min")
    print("| " + " | ".join(columns) + " |")
    print("|" + "---|" * len(columns))


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
        used = {name: value["used"] for name, value in report["utilization"].items()}
        achieved = {name.replace("$glbnet$", ""): value["achieved"] for name, value in report["fmax"].items()}
    except (OSError, ValueError, KeyError, TypeError):
        return None
    return used, achieved


def single_row(unit, aims, path):
    report = read_report(path)
    if report is None:
        print(f"| {unit} | no report | | | |")
        return False
    used, achieved = report
    verdicts = []
    passed = True
    for name, aim in aims:
        if name not in achieved:
            verdicts.append(f"{name} not reported")
            passed = False
            continue
        met = achieved[name] >= aim
        passed &= met
        verdicts.append(f"{name} {achieved[name]:.1f} / {aim:.0f} MHz {'met' if met else 'MISSED'}")
    print(f"| {unit} | {used.get('TRELLIS_COMB', 0)} | {used.get('TRELLIS_FF', 0)} | "
          f"{used.get('DP16KD', 0)} | {', '.join(verdicts)} |")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--unit")
    parser.add_argument("--clocks", default="", help="net=MHz pairs, space separated")
    parser.add_argument("--seeds", default="", help="seed numbers, space separated")
    parser.add_argument("--report", help="one report, judged alone in a single row")
    parser.add_argument("--directory", help="unit folder with unit.json and seedN/report.json")
    parser.add_argument("--header", action="store_true", help="print the table head only")
    args = parser.parse_args()

    seeds = args.seeds.split()
    if args.header:
        header(seeds)
        return
    if not args.unit or not (args.report or (args.directory and seeds)):
        sys.exit("error: --unit with --report, or with --directory and --seeds, is needed")

    aims = []
    for item in args.clocks.split():
        name, _, aim = item.partition("=")
        try:
            aims.append((name, float(aim)))
        except ValueError:
            sys.exit(f"error: clock {item!r} is not net=MHz")
    if not aims and not args.report:
        row = [args.unit] + ["no clock"] * (5 + len(seeds)) + ["none"]
        print("| " + " | ".join(row) + " |")
        sys.exit(1)
    if not aims:
        sys.exit(f"error: {args.unit} has no clocks to judge")
    if args.report:
        sys.exit(0 if single_row(args.unit, aims, args.report) else 1)

    # A unit without a netlist, a seed without a report and a clock without a
    # figure each fail, so that no cell of the table is left blank.
    built = os.path.isfile(os.path.join(args.directory, "unit.json"))
    reports = {seed: read_report(os.path.join(args.directory, f"seed{seed}", "report.json")) for seed in seeds}
    failed = not built

    used = next((report[0] for report in reports.values() if report), None)
    if not built:
        resources = ["not built"] * 3
    elif used is None:
        resources = ["no report"] * 3
    else:
        resources = [str(used.get(cell, 0)) for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD")]

    minutes = []
    for seed in seeds:
        try:
            with open(os.path.join(args.directory, f"seed{seed}", "seconds")) as handle:
                minutes.append(int(handle.read()) / 60)
        except (OSError, ValueError):
            pass
    longest = f"{max(minutes):.1f}" if minutes else "none"

    for name, aim in aims:
        cells = []
        for seed in seeds:
            if not built:
                cells.append("not built")
                failed = True
            elif reports[seed] is None:
                cells.append("no report")
                failed = True
            elif name not in reports[seed][1]:
                cells.append("not reported")
                failed = True
            else:
                achieved = reports[seed][1][name]
                met = achieved >= aim
                failed |= not met
                cells.append(f"{achieved:.1f} {'met' if met else 'MISSED'}")
        row = [args.unit] + resources + [name, f"{aim:g}"] + cells + [longest]
        print("| " + " | ".join(row) + " |")

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
