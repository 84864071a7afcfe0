#!/usr/bin/env python3
"""Check a constraint file against the design's ports and the frozen pinout."""

import argparse
import csv
import json
import re
import sys

PACKAGE = "CABGA554"
DEVICE = "LFE5U-85F"
BANK_VOLTAGE = {"LVDS": "2.5", "LVCMOS33": "3.3", "LVCMOS25": "2.5"}
DIFFERENTIAL = {"LVDS"}
SIDE_BANKS = {2, 3, 6, 7}


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


def parse_lpf(path):
    """Return locations, buffer settings and frequencies; refuse anything unparsed."""
    with open(path) as handle:
        text = handle.read()
    statements = []
    pending = ""
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].split("//", 1)[0].strip()
        if not line:
            continue
        pending += " " + line
        while ";" in pending:
            statement, pending = pending.split(";", 1)
            statements.append((number, statement.strip()))
    if pending.strip():
        fail(f"{path}: statement without ';' at the end of the file")

    locations, buffers, frequencies = {}, {}, {}
    for number, statement in statements:
        words = statement.split()
        where = f"{path}:{number}"
        if words[0] == "LOCATE":
            match = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([A-Z]+[0-9]+)"', statement)
            if not match:
                fail(f"{where}: unparsed LOCATE statement '{statement}'")
            port, ball = match.groups()
            if port in locations:
                fail(f"{where}: {port} is located twice")
            locations[port] = ball
        elif words[0] == "IOBUF":
            match = re.fullmatch(r'IOBUF PORT "([^"]+)"((?: [A-Z_]+=[A-Z0-9_.]+)+)', statement)
            if not match:
                fail(f"{where}: unparsed IOBUF statement '{statement}'")
            port = match.group(1)
            if port in buffers:
                fail(f"{where}: {port} has two IOBUF statements")
            buffers[port] = dict(item.split("=") for item in match.group(2).split())
        elif words[0] == "FREQUENCY":
            match = re.fullmatch(r'FREQUENCY (?:PORT|NET) "([^"]+)" ([0-9.]+) MHz', statement)
            if not match:
                fail(f"{where}: unparsed FREQUENCY statement '{statement}'")
            frequencies[match.group(1)] = float(match.group(2))
        elif words[0] == "SYSCONFIG":
            continue
        else:
            fail(f"{where}: unparsed statement '{statement}'")
    return locations, buffers, frequencies


def design_ports(path):
    """Port bits of the top module in a yosys JSON netlist, with their directions."""
    with open(path) as handle:
        netlist = json.load(handle)
    tops = [module for module in netlist["modules"].values()
            if str(module.get("attributes", {}).get("top", "0")).strip("0 ") != ""]
    if len(tops) != 1:
        fail(f"{path}: expected one top module, found {len(tops)}")
    ports = {}
    for name, port in tops[0]["ports"].items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        if width == 1 and not port.get("upto") and offset == 0 and "[" not in name:
            ports[name] = port["direction"]
        else:
            for index in range(width):
                ports[f"{name}[{offset + index}]"] = port["direction"]
    if not ports:
        fail(f"{path}: the top module has no ports")
    return ports


def read_frozen(path):
    with open(path, newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    frozen = {row["port"]: row for row in csv.DictReader(lines)}
    if not frozen:
        fail(f"{path} is empty")
    return frozen


def read_balls(trellis_db):
    with open(f"{trellis_db}/ECP5/{DEVICE}/iodb.json") as handle:
        iodb = json.load(handle)
    sites = {(entry["row"], entry["col"], entry["pio"]): entry for entry in iodb["pio_metadata"]}
    balls = {}
    for ball, site in iodb["packages"][PACKAGE].items():
        key = (site["row"], site["col"], site["pio"])
        if key not in sites:
            continue
        balls[ball] = dict(sites[key], ball=ball)
    by_site = {(b["row"], b["col"], b["pio"]): name for name, b in balls.items()}
    return balls, by_site


def read_spares(path):
    """Spare pairs from the table of the reserved and spare pairs section, as (true, complement, bank)."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    try:
        start = lines.index("Reserved and spare pairs")
    except ValueError:
        fail(f"{path} has no section 'Reserved and spare pairs'")
    spares = []
    for number in range(start + 2, len(lines)):
        line = lines[number]
        if number + 1 < len(lines) and re.fullmatch(r"-{3,}", lines[number + 1]):
            break
        match = re.match(r"([A-Z]+[0-9]+)/([A-Z]+[0-9]+)\s+([0-9]+)\s", line)
        if match:
            spares.append((match.group(1), match.group(2), int(match.group(3))))
    if not spares:
        fail(f"{path}: no spare pairs found under 'Reserved and spare pairs'")
    return spares


def link_index(port):
    match = re.fullmatch(r"link_in\[([0-9]+)\]", port)
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="yosys JSON netlist of the top")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--lpf-frozen", required=True, help="frozen pinout table")
    parser.add_argument("--trellis-db", required=True)
    parser.add_argument("--links", type=int, help="link count of the design, for the table of the plan at that count")
    parser.add_argument("--spares", help="pin plan document whose spare pairs must stay free")
    parser.add_argument("--spare-pairs", type=int, help="number of spare pairs the plan must keep")
    args = parser.parse_args()

    locations, buffers, frequencies = parse_lpf(args.lpf)
    ports = design_ports(args.design)
    frozen = read_frozen(args.lpf_frozen)
    balls, by_site = read_balls(args.trellis_db)

    problems = []
    bank_voltage = {}
    used = {}
    placed = {}

    for port, direction in sorted(ports.items()):
        ball = locations.get(port)
        settings = buffers.get(port, {})
        io_type = settings.get("IO_TYPE")
        if ball is None:
            problems.append(f"{port} has no ball")
        if io_type is None:
            problems.append(f"{port} has no IO_TYPE")
        if port not in frozen:
            problems.append(f"{port} is not in the frozen pinout")
        else:
            row = frozen[port]
            if ball is not None and ball != row["ball"]:
                problems.append(f"{port} is on {ball}, frozen on {row['ball']}")
            if io_type is not None and io_type != row["io_type"]:
                problems.append(f"{port} has IO_TYPE {io_type}, frozen as {row['io_type']}")
            if row["frequency_mhz"] and frequencies.get(port) != float(row["frequency_mhz"]):
                problems.append(f"{port} lacks FREQUENCY {row['frequency_mhz']} MHz")
        if ball is None or io_type is None:
            continue
        if ball not in balls:
            problems.append(f"{port}: {ball} is not a user I/O ball of {DEVICE} {PACKAGE}")
            continue
        site = balls[ball]
        bank = site["bank"]
        if port in frozen and str(bank) != frozen[port]["bank"]:
            problems.append(f"{port}: {ball} is in bank {bank}, frozen in bank {frozen[port]['bank']}")
        if io_type not in BANK_VOLTAGE:
            problems.append(f"{port}: IO_TYPE {io_type} is not one this board uses")
            continue
        voltage = BANK_VOLTAGE[io_type]
        if bank_voltage.setdefault(bank, (voltage, port))[0] != voltage:
            other = bank_voltage[bank][1]
            problems.append(f"{port} needs VCCIO {voltage} V in bank {bank}, {other} needs "
                            f"{bank_voltage[bank][0]} V")
        claimed = [ball]
        if io_type in DIFFERENTIAL:
            if site["pio"] not in "AC":
                problems.append(f"{port}: {ball} is PIO {site['pio']}, not the true pin of a pair")
            elif direction == "output" and site["pio"] != "A":
                problems.append(f"{port}: LVDS output on {ball}, a {site['pio']} pin; "
                                f"true LVDS outputs exist only on A/B pairs")
            if direction == "output" and bank not in SIDE_BANKS:
                problems.append(f"{port}: LVDS output in bank {bank}, outside the side banks")
            if "DIFFRESISTOR" in settings and direction != "input":
                problems.append(f"{port}: DIFFRESISTOR on a port that is not an input")
            partner = chr(ord(site["pio"]) + 1)
            complement = by_site.get((site["row"], site["col"], partner))
            if complement is None:
                problems.append(f"{port}: {ball} has no complement ball in {PACKAGE}")
            else:
                claimed.append(complement)
                if port in frozen and frozen[port]["complement"] and complement != frozen[port]["complement"]:
                    problems.append(f"{port}: complement {complement}, frozen as {frozen[port]['complement']}")
        placed[port] = (ball, claimed[1] if len(claimed) > 1 else "", bank, io_type)
        for taken in claimed:
            if taken in used:
                problems.append(f"{port} and {used[taken]} both use {taken}")
            used[taken] = port

    for port in sorted(set(locations) | set(buffers)):
        if port not in ports:
            problems.append(f"{port} is constrained but is not a port of the design")
    for port in sorted(set(frozen) - set(ports)):
        problems.append(f"{port} is in the frozen pinout but not a port of the design")

    if args.spares:
        spares = read_spares(args.spares)
        for true_ball, complement, bank in spares:
            label = f"spare pair {true_ball}/{complement}"
            if true_ball not in balls or complement not in balls:
                problems.append(f"{label}: not a pair of user I/O balls of {DEVICE} {PACKAGE}")
                continue
            first, second = balls[true_ball], balls[complement]
            if (first["row"], first["col"]) != (second["row"], second["col"]) \
                    or first["pio"] + second["pio"] not in ("AB", "CD"):
                problems.append(f"{label}: the balls are not the two pins of one pair")
            if first["bank"] != bank or first["bank"] not in SIDE_BANKS:
                problems.append(f"{label}: in bank {first['bank']}, listed in bank {bank}, side banks "
                                + ", ".join(str(side) for side in sorted(SIDE_BANKS)))
            owners = sorted({used[taken] for taken in (true_ball, complement) if taken in used})
            if owners:
                problems.append(f"{label} is taken by {' and '.join(owners)}")
        if args.spare_pairs is not None and len(spares) != args.spare_pairs:
            problems.append(f"{len(spares)} spare pairs in {args.spares}, the plan keeps {args.spare_pairs}")

    if args.links is not None:
        print(f"pin plan at {args.links} links against the frozen table")
        print(f"{'port':22} {'ball':5} {'comp.':5} {'bank':4} {'io_type':9} {'use':9} frozen")
        for port in sorted(frozen, key=lambda name: (link_index(name) is None, link_index(name) or 0, name)):
            row = frozen[port]
            ball, complement, bank, io_type = placed.get(port, ("-", "", "-", "-"))
            index = link_index(port)
            use = "" if index is None else ("link" if index < args.links else "reserved")
            same = (ball, complement or row["complement"], str(bank), io_type) == \
                (row["ball"], row["complement"], row["bank"], row["io_type"])
            print(f"{port:22} {ball:5} {complement:5} {bank!s:4} {io_type:9} {use:9} "
                  + ("unchanged" if same else f"CHANGED from {row['ball']} {row['complement']} "
                     f"bank {row['bank']} {row['io_type']}"))
        if args.spares:
            for true_ball, complement, bank in spares:
                owner = used.get(true_ball) or used.get(complement)
                print(f"spare pair {true_ball}/{complement} in bank {bank}: "
                      + (f"taken by {owner}" if owner else "free"))

    for problem in problems:
        print(f"FAIL  {problem}")
    if problems:
        sys.exit(1)
    print(f"pinout ok: {len(ports)} ports on frozen balls, banks "
          + ", ".join(f"{bank} at {bank_voltage[bank][0]} V" for bank in sorted(bank_voltage))
          + (f", {len(spares)} spare pairs free" if args.spares else ""))


if __name__ == "__main__":
    main()
