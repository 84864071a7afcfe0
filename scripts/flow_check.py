#!/usr/bin/env python3
"""Check the place-and-route and synthesis commands of the product flow.

Reads the commands that make would run for the given targets (or a saved
command listing) and fails on a wrong device, package, speed or constraint
file, on any option that lets timing or constraints fail, and on a command
that reads or writes the build folder of another link count.
"""
import argparse
import os
import re
import shlex
import subprocess
import sys

DEVICE = ["--85k", "--package", "CABGA554", "--speed", "7"]
LPF = "constraints/driffield_mux.lpf"
FORBIDDEN = {
    "--timing-allow-fail": "lets a failing clock pass",
    "--lpf-allow-unconstrained": "lets a port go without a pin",
    "--freq": "overrides the clock constraints",
    "--out-of-context": "drops the pins",
    "--ignore-loops": "hides combinational loops from timing",
}


def command_lines(text):
    joined = re.sub(r"\\\n", " ", text)
    return [line.strip() for line in joined.splitlines() if line.strip()]


def split(line):
    try:
        return shlex.split(line, comments=False)
    except ValueError:
        return line.split()


def check_nextpnr(words, where):
    errors = []
    start = words.index("nextpnr-ecp5")
    arguments = words[start + 1:]
    text = " ".join(arguments)
    if " ".join(DEVICE) not in text:
        errors.append(f"{where}: device is not '{' '.join(DEVICE)}'")
    if "--lpf" not in arguments or arguments[arguments.index("--lpf") + 1] != LPF:
        errors.append(f"{where}: constraint file is not {LPF}")
    for option, reason in FORBIDDEN.items():
        if any(word == option or word.startswith(option + "=") for word in arguments):
            errors.append(f"{where}: {option} {reason}")
    return errors


def check_yosys(line, where):
    if "synth_ecp5" in line and not re.search(r"synth_ecp5\s+(\S+\s+)*-top\s+\S+", line):
        return [f"{where}: synth_ecp5 without -top"]
    return []


def check_link_folders(line, where):
    """A command of the whole design stays in the build folder of its own link count."""
    folders = sorted(set(re.findall(r"\blinks([0-9]+)/", line)))
    if len(folders) > 1:
        return [f"{where}: uses the folders of {' and '.join(folders)} links in one command"]
    counts = sorted(set(re.findall(r"-G\s*LINKS=([0-9]+)", line)))
    if "synth_ecp5 -top driffield_mux" in line and counts:
        if not folders:
            return [f"{where}: synthesis at {counts[0]} links writes outside a link-count folder"]
        if folders != counts:
            return [f"{where}: synthesis at {counts[0]} links writes into the folder of {folders[0]} links"]
    return []


def check(text):
    errors = []
    nextpnr_runs = 0
    for number, line in enumerate(command_lines(text), 1):
        where = f"command {number}"
        words = split(line)
        if "nextpnr-ecp5" in words:
            nextpnr_runs += 1
            errors += check_nextpnr(words, where)
        if "yosys" in line:
            errors += check_yosys(line, where)
        if "nextpnr-ecp5" in words or "yosys" in line:
            errors += check_link_folders(line, where)
    if nextpnr_runs == 0:
        errors.append("no nextpnr-ecp5 command found")
    return nextpnr_runs, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commands", help="saved command listing instead of make -n")
    parser.add_argument("--makefiles", nargs="*", default=[], help="flow files that must exist")
    parser.add_argument("targets", nargs="*", default=["skeleton", "pack", "pnr"])
    args = parser.parse_args()

    for makefile in args.makefiles:
        if not os.path.isfile(makefile):
            print(f"error: {makefile} does not exist")
            return 1

    if args.commands:
        with open(args.commands) as listing:
            text = listing.read()
    else:
        environment = dict(os.environ)
        environment.pop("MAKEFLAGS", None)
        environment.pop("MAKELEVEL", None)
        result = subprocess.run(["make", "-n", "-B", "--no-print-directory"] + args.targets,
                                capture_output=True, text=True, env=environment)
        if result.returncode != 0:
            print(result.stderr, file=sys.stderr)
            print("error: make -n failed", file=sys.stderr)
            return 1
        text = result.stdout

    runs, errors = check(text)
    for error in errors:
        print("error:", error)
    print(f"flow check: {runs} nextpnr commands, {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
