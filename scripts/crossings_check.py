#!/usr/bin/env python3
"""Check every clock crossing of a design against the crossing table."""

import argparse
import collections
import csv
import json
import re
import sys

KINDS = ("synchronizer", "reset_synchronizer", "pulse_synchronizer", "handshake_synchronizer",
         "memory", "register")
MARK = "clock_crossing"


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


def read_domains(path):
    domains = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            domains[row["clock_net"]] = (row["domain"], float(row["frequency_mhz"]))
    if not domains:
        fail(f"{path} lists no clock domains")
    return domains


def instance_pattern(text):
    # an index written [*] stands for any generate index, everything else is literal
    return re.compile(re.escape(text).replace(r"\[\*\]", r"\[[0-9]+\]"))


def read_table(path):
    rows = []
    with open(path, newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    for number, row in enumerate(csv.DictReader(lines), start=1):
        missing = [key for key in ("signal", "kind", "instance", "from", "to", "bound") if not row.get(key)]
        if missing:
            fail(f"{path}: row {number} has no {', '.join(missing)}")
        if row["kind"] not in KINDS:
            fail(f"{path}: row {number} has the unknown kind '{row['kind']}'")
        if row["bound"] != "period":
            try:
                row["bound"] = float(row["bound"])
            except ValueError:
                fail(f"{path}: row {number} has the bound '{row['bound']}', neither 'period' nor ns")
        row["instances"] = row["instance"].split()
        row["patterns"] = [instance_pattern(text) for text in row["instances"]]
        row["from"] = row["from"].split()
        row["to"] = row["to"].split()
        row["label"] = f"{row['signal']} ({row['kind']} {row['instance']}, " \
                       f"{' '.join(row['from'])} -> {' '.join(row['to'])})"
        rows.append(row)
    if not rows:
        fail(f"{path} lists no crossings")
    return rows


def specification_signals(path):
    """Signal names of the simple table under the 'Clock crossings' heading."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    try:
        start = lines.index("Clock crossings")
    except ValueError:
        fail(f"{path} has no 'Clock crossings' section")
    borders = [i for i in range(start, len(lines)) if re.match(r"^=+( +=+)+$", lines[i])]
    if len(borders) < 3:
        fail(f"{path}: the clock crossing table could not be parsed")
    width = len(lines[borders[0]].split()[0])
    signals = []
    for line in lines[borders[1] + 1:borders[2]]:
        name = line[:width].strip()
        if name:
            signals.append(name)
    return signals


def in_group(domain, names):
    return any(name in ("all", domain) or domain.startswith(name + "_") for name in names)


# clocked cells of a synthesized netlist: clock pin and the pins it samples
CLOCKED = {
    "TRELLIS_FF": ("CLK", ("DI", "CE", "LSR")),
    "IDDRX1F": ("SCLK", ("RST",)),
    "IDDRX2F": ("SCLK", ("RST", "ALIGNWD")),
    "ODDRX1F": ("SCLK", ("D0", "D1", "RST")),
    "ODDRX2F": ("SCLK", ("D0", "D1", "D2", "D3", "RST")),
}
COMBINATIONAL = {"LUT4", "PFUMX", "L6MUX21", "CCU2C", "$_TBUF_"}
MEMORIES = {"DP16KD", "TRELLIS_DPR16X4"}
# cells that pass no data from one register to another; a delay line passes its pad only,
# USRMCLK drives the configuration clock pin, and an I/O buffer's output is read from the pad
CLOCK_CELLS = {"EHXPLLL", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS", "DCCA", "DCSC", "OSCG", "USRMCLK",
               "DELAYG", "TRELLIS_IO", "$scopeinfo"}


def memory_path(name, cell):
    # an inferred memory is split into cells named <memory>.<row>.<column>
    hdlname = cell["attributes"].get("hdlname")
    if hdlname:
        return ".".join(hdlname.split())
    return re.sub(r"\.[0-9]+\.[0-9]+$", "", name)


class Netlist:
    """Crossings of a synthesized netlist, found from the clocks of the cells that launch and sample."""

    def __init__(self, path, domains):
        with open(path) as handle:
            design = json.load(handle)
        module = next((m for m in design.get("modules", {}).values() if m.get("attributes", {}).get("top")),
                      None)
        if module is None:
            fail(f"{path} has no top module")
        self.path = path
        self.cells = module["cells"]
        self.domains = domains

        # a pin that is driven from inside and read back passes through the pad, which is not timed
        self.pad_bits = {bit for port in module.get("ports", {}).values() if port["direction"] == "inout"
                         for bit in port["bits"]}

        # a kept submodule of logic only passes its inputs on; anything else cannot be followed
        modules = design["modules"]
        self.logic_modules = set()
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in CLOCKED or kind in MEMORIES or kind in COMBINATIONAL or kind in CLOCK_CELLS \
                    or kind == "DELAYF" or kind in self.logic_modules:
                continue
            inner = modules.get(kind, {}).get("cells")
            if inner is None or modules[kind].get("attributes", {}).get("blackbox"):
                fail(f"{path}: cell {name} is of type {kind}, which the check cannot follow")
            if any(other["type"] not in COMBINATIONAL for other in inner.values()):
                fail(f"{path}: cell {name} is a kept {kind} with more than logic in it")
            self.logic_modules.add(kind)
        self.names = collections.defaultdict(list)
        made_up = re.compile(r"\$|_LUT4_|_TRELLIS_|_PFUMX_|_L6MUX21_|_CCU2C_")
        for name, net in sorted(module["netnames"].items(),
                                key=lambda item: (bool(made_up.search(item[0])), item[0].count("."), item[0])):
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names[bit].append(name)
        self.drivers = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.drivers[bit] = (name, port)
        self.read_marks(module["netnames"])
        self.memo = {}
        self.origin_memo = {}

    def read_marks(self, netnames):
        """Instances of the synchronizer modules, from the registers they mark."""
        self.marked_bits = collections.defaultdict(set)
        self.instance_kind = {}
        for name, net in netnames.items():
            kind = net.get("attributes", {}).get(MARK)
            if not kind:
                continue
            if kind not in KINDS:
                fail(f"{self.path}: register {name} is marked with the unknown kind '{kind}'")
            hdlname = net["attributes"].get("hdlname")
            path = hdlname.split() if hdlname else name.split(".")
            instance = ".".join(path[:-1])
            if self.instance_kind.setdefault(instance, kind) != kind:
                fail(f"{self.path}: instance {instance} is marked both {self.instance_kind[instance]} and {kind}")
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.marked_bits[(kind, instance)].add(bit)
        self.bit_owners = collections.defaultdict(list)
        for owner, bits in self.marked_bits.items():
            for bit in bits:
                self.bit_owners[bit].append(owner)

        # synthesis can leave a marked net on a bit that no longer leaves the register, so a marked
        # register whose output no marked net holds belongs to the marked instance its name begins with
        for name, cell in self.cells.items():
            kind = cell["attributes"].get(MARK)
            if not kind or cell["type"] != "TRELLIS_FF":
                continue
            q = cell["connections"]["Q"][0]
            if any(owner[0] == kind for owner in self.bit_owners.get(q, [])):
                continue
            prefixes = [instance for instance, marked in self.instance_kind.items()
                        if marked == kind and name.startswith(instance + ".")]
            if prefixes:
                owner = (kind, max(prefixes, key=len))
                self.marked_bits[owner].add(q)
                self.bit_owners[q].append(owner)

    def domain_of(self, bit):
        for name in self.names.get(bit, []):
            if name in self.domains:
                return self.domains[name][0]
        return None

    def clock_domain(self, cell, port):
        bits = cell["connections"].get(port, [])
        return self.domain_of(bits[0]) if bits and isinstance(bits[0], int) else None

    def memory_clock(self, cell, pin):
        # a memory 36 bits wide is in pseudo dual-port mode, where nextpnr times the read
        # pins (outputs, OCEB, CEB and ADB5 up) on CLKB and every other pin on CLKA
        width = str(cell["parameters"].get("DATA_WIDTH_A", "0"))
        width = int(width, 2) if set(width) <= {"0", "1"} and len(width) > 8 else int(width)
        if width == 36:
            read = cell["port_directions"][pin] == "output" or pin in ("OCEB", "CEB") or \
                (pin.startswith("ADB") and int(pin[3:]) >= 5)
            return self.clock_domain(cell, "CLKB" if read else "CLKA")
        return self.clock_domain(cell, "CLKA" if pin.rstrip("0123456789").endswith("A") else "CLKB")

    def launch(self, bit):
        """Domain and cell that launch a net bit, or None for logic and ports."""
        if bit not in self.drivers or bit in self.pad_bits:
            return None
        name, port = self.drivers[bit]
        cell = self.cells[name]
        kind = cell["type"]
        if kind in CLOCKED:
            return self.clock_domain(cell, CLOCKED[kind][0]), name
        if kind == "DP16KD":
            return self.memory_clock(cell, port), name
        if kind == "TRELLIS_DPR16X4":
            return self.clock_domain(cell, "WCK"), name
        return None

    def inputs(self, bit):
        """Net bits that a combinational driver passes on, and the read address of a distributed memory."""
        if bit not in self.drivers or bit in self.pad_bits:
            return []
        name, _ = self.drivers[bit]
        cell = self.cells[name]
        if cell["type"] == "TRELLIS_DPR16X4":
            return [other for other in cell["connections"]["RAD"] if isinstance(other, int)]
        if cell["type"] == "DELAYF":
            return [other for other in cell["connections"]["A"] if isinstance(other, int)]
        if cell["type"] in COMBINATIONAL or cell["type"] in self.logic_modules:
            return [other for pin, bits in cell["connections"].items()
                    if cell["port_directions"].get(pin) == "input" for other in bits if isinstance(other, int)]
        return []

    def sources(self, bit):
        """Domains of the registers and memories in the fan-in of a net bit."""
        if bit in self.memo:
            return self.memo[bit]
        self.memo[bit] = set()
        found = set()
        launched = self.launch(bit)
        if launched:
            found.add(launched[0])
        for other in self.inputs(bit):
            found |= self.sources(other)
        found.discard(None)
        self.memo[bit] = found
        return found

    def origins(self, bit, domain):
        """Cells of one domain that launch into a net bit."""
        key = (bit, domain)
        if key in self.origin_memo:
            return self.origin_memo[key]
        self.origin_memo[key] = set()
        found = set()
        launched = self.launch(bit)
        if launched and launched[0] == domain:
            found.add(launched[1])
        for other in self.inputs(bit):
            if domain in self.sources(other):
                found |= self.origins(other, domain)
        self.origin_memo[key] = found
        return found

    def endpoints(self):
        """Every sampled pin with its capturing domain."""
        # DELAYF controls are sampled in the clock of the gearing cell behind the delay line
        delay_clock = {}
        for name, cell in self.cells.items():
            if cell["type"] == "IDDRX2F":
                bit = cell["connections"]["D"][0]
                if bit in self.drivers and self.cells[self.drivers[bit][0]]["type"] == "DELAYF":
                    delay_clock[self.drivers[bit][0]] = self.clock_domain(cell, "SCLK")
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in CLOCKED:
                clock, pins = CLOCKED[kind]
                destination = self.clock_domain(cell, clock)
                for pin in pins:
                    yield name, pin, destination
            elif kind == "DP16KD":
                for pin in cell["connections"]:
                    if cell["port_directions"][pin] == "input" and not pin.startswith("CLK"):
                        yield name, pin, self.memory_clock(cell, pin)
            elif kind == "TRELLIS_DPR16X4":
                for pin in ("DI", "WAD", "WRE"):
                    yield name, pin, self.clock_domain(cell, "WCK")
            elif kind == "DELAYF" and name in delay_clock:
                for pin in ("LOADN", "MOVE", "DIRECTION"):
                    yield name, pin, delay_clock[name]

    def arcs(self):
        """(cell, pin, origin, source domain, destination domain) of every crossing into a sampled pin."""
        found = []
        for name, pin, destination in self.endpoints():
            if destination is None:
                fail(f"{self.path}: {name}.{pin} is sampled on a clock that is not in the clock domain table")
            for bit in self.cells[name]["connections"].get(pin, []):
                if not isinstance(bit, int):
                    continue
                for source in sorted(self.sources(bit) - {destination}):
                    for origin in sorted(self.origins(bit, source)):
                        found.append((name, pin, origin, source, destination))
        return found

    def dual_clock_memories(self):
        """Block memories written in one domain and read in another, which cross with no fabric arc."""
        found = []
        for name, cell in self.cells.items():
            if cell["type"] != "DP16KD":
                continue
            clock_a, clock_b = self.clock_domain(cell, "CLKA"), self.clock_domain(cell, "CLKB")
            if clock_a is None or clock_b is None or clock_a == clock_b:
                continue
            writes = [port for port in ("A", "B")
                      if any(bit not in ("0", 0) for bit in cell["connections"].get(f"WE{port}", ["0"]))]
            width = str(cell["parameters"].get("DATA_WIDTH_A", "0"))
            if width.strip("01") == "" and len(width) > 8 and int(width, 2) == 36:
                writes = ["A"]
            for port in writes:
                source, destination = (clock_a, clock_b) if port == "A" else (clock_b, clock_a)
                found.append((name, source, destination))
        return found

    def owners(self, name, pin, origin):
        """Synchronizers whose input a pin is, as (kind, instance, own instance), and a complaint if misplaced.

        A synchronizer inside a pulse or handshake synchronizer is taken as part of it, and the
        held value of a handshake synchronizer is known by the marked register that launches it.
        """
        cell = self.cells[name]
        kind = cell["attributes"].get(MARK)
        if not kind or cell["type"] != "TRELLIS_FF":
            return [], None
        if kind == "handshake_synchronizer":
            launched = self.cells[origin]["connections"].get("Q", [None])[0]
            owners = [owner for owner in self.bit_owners.get(launched, []) if owner[0] == kind]
            if pin != "DI" or not owners:
                return [], f"{name}.{pin}, which takes no held value of a {kind}"
            return [(kind, owner[1], None) for owner in owners], None
        q = cell["connections"]["Q"][0]
        owners = [owner for owner in self.bit_owners.get(q, []) if owner[0] == kind]
        if not owners:
            return [], f"{kind} register {name}, which has no marked register in the netlist"
        found = []
        for owner in owners:
            if kind == "synchronizer":
                valid = pin == "DI" and cell["connections"]["DI"][0] not in self.marked_bits[owner]
            elif kind == "reset_synchronizer":
                valid = pin == "LSR"
            else:
                valid = False
            if not valid:
                return [], f"{name}.{pin}, which is not an input of {kind} {owner[1]}"
            parent = owner[1].rsplit(".", 1)[0] if "." in owner[1] else ""
            if kind == "synchronizer" and self.instance_kind.get(parent) in ("pulse_synchronizer",
                                                                             "handshake_synchronizer"):
                found.append((self.instance_kind[parent], parent, owner[1]))
            else:
                found.append((kind, owner[1], owner[1]))
        return found, None

    def register_names(self, name):
        cell = self.cells[name]
        if cell["type"] != "TRELLIS_FF":
            return []
        return self.names.get(cell["connections"]["Q"][0], [])


def clock_of(event, domains):
    # nextpnr names a clock after its global buffer or input buffer net
    if event is None or event == "<async>":
        return None
    clock = event.split(" ", 1)[1] if " " in event else event
    clock = clock.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    if clock not in domains:
        fail(f"clock '{clock}' is not in the clock domain table")
    return domains[clock][0]


def read_report(path, domains):
    """Routed arrivals by endpoint pin and capturing domain.

    nextpnr gives an endpoint one arrival per launching clock but labels the whole net
    with the launching clock of its first arrival, so a net with several launching clocks
    cannot be split by clock. Such a pin keeps every arrival and the largest one is used.
    """
    with open(path) as handle:
        report = json.load(handle)
    if not report.get("detailed_net_timings"):
        fail(f"{path} has no detailed net timings (run nextpnr with --detailed-timing-report)")
    arrivals = collections.defaultdict(list)
    labelled = []
    for net in report["detailed_net_timings"]:
        source = clock_of(net.get("event"), domains)
        for endpoint in net["endpoints"]:
            destination = clock_of(endpoint.get("event"), domains)
            if destination is None:
                continue
            port = "DI" if endpoint["port"] == "M" else endpoint["port"]
            key = (endpoint["cell"], port, destination)
            arrivals[key].append((endpoint["delay"][0], endpoint["delay"][1], net["net"]))
            if source is not None and source != destination:
                labelled.append((net["net"], endpoint["cell"], port, source, destination, endpoint["delay"][1]))
    return arrivals, labelled


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="synthesized JSON netlist of the routed design")
    parser.add_argument("--report", help="nextpnr report with --detailed-timing-report")
    parser.add_argument("--table", required=True)
    parser.add_argument("--domains", required=True)
    parser.add_argument("--specification")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    domains = read_domains(args.domains)
    periods = {domain: 1000.0 / frequency for domain, frequency in domains.values()}
    table = read_table(args.table)

    failed = False

    def complain(message):
        nonlocal failed
        print(f"FAIL  {message}")
        failed = True

    if args.specification:
        listed = {row["signal"] for row in table}
        documented = set(specification_signals(args.specification))
        for name in sorted(documented - listed):
            complain(f"'{name}' is in the specification but not in {args.table}")
        for name in sorted(listed - documented):
            complain(f"'{name}' is in {args.table} but not in the specification")

    netlist = Netlist(args.netlist, domains)
    arcs = netlist.arcs()
    memories = netlist.dual_clock_memories()
    if not arcs and not memories:
        fail(f"{args.netlist} shows no clock crossing")

    # each crossing is claimed by what it enters, or by the memory it is read from
    taken = {id(row): [] for row in table}
    used = {(id(row), index): 0 for row in table for index in range(len(row["patterns"]))}
    unlisted = []
    for name, pin, origin, source, destination in arcs:
        found, complaint = netlist.owners(name, pin, origin)
        if complaint:
            complain(f"crossing {source} -> {destination} from {origin} enters {complaint}")
            continue
        claims = list(found)
        if netlist.cells[origin]["type"] in MEMORIES:
            path = memory_path(origin, netlist.cells[origin])
            claims.append(("memory", path, None))
        claims += [("register", register, None)
                   for register in netlist.register_names(name) + netlist.register_names(origin)]
        rows = {}
        for row in table:
            if not (in_group(source, row["from"]) and in_group(destination, row["to"])):
                continue
            for kind, instance, own in claims:
                if kind != row["kind"]:
                    continue
                for index, pattern in enumerate(row["patterns"]):
                    if pattern.fullmatch(instance):
                        rows[id(row)] = (row, instance, own)
                        used[(id(row), index)] += 1
        if not rows:
            unlisted.append((name, pin, origin, source, destination))
            continue
        if len(rows) > 1:
            complain(f"crossing {origin} -> {name}.{pin} is taken by several rows: "
                     + "; ".join(row["signal"] for row, _, _ in rows.values()))
            continue
        row, instance, own = next(iter(rows.values()))
        taken[id(row)].append({"instance": instance, "group": own, "cell": name, "pin": pin,
                               "origin": origin, "source": source, "destination": destination})

    for name, source, destination in memories:
        path = memory_path(name, netlist.cells[name])
        rows = [row for row in table if row["kind"] == "memory" and in_group(source, row["from"])
                and in_group(destination, row["to"]) and any(p.fullmatch(path) for p in row["patterns"])]
        if not rows:
            complain(f"unlisted dual-clock memory {source} -> {destination}: {name}")
            continue
        if len(rows) > 1:
            complain(f"dual-clock memory {name} is taken by several rows: "
                     + "; ".join(row["signal"] for row in rows))
            continue
        for index, pattern in enumerate(rows[0]["patterns"]):
            if pattern.fullmatch(path):
                used[(id(rows[0]), index)] += 1
        taken[id(rows[0])].append({"instance": path, "group": None, "cell": name, "pin": None,
                                   "origin": name, "source": source, "destination": destination})

    arrivals, labelled = read_report(args.report, domains) if args.report else ({}, [])

    for row in table:
        items = taken[id(row)]
        for index, text in enumerate(row["instances"]):
            if not used[(id(row), index)]:
                complain(f"{row['label']}: no {row['kind']} {text} takes a crossing in the design")
        if not items:
            continue
        fabric = [item for item in items if item["pin"] is not None]
        count = f"{len(fabric)} arcs into {len({item['instance'] for item in fabric})} instances" if fabric \
            else f"{len(items)} memories, no fabric arc"
        if not args.report:
            example = fabric[0] if fabric else items[0]
            where = f"{example['origin']} -> {example['cell']}.{example['pin']}" if fabric else example["cell"]
            print(f"match {row['label']}: {count}, not routed, e.g. {where}")
            continue
        if not fabric:
            print(f"pass  {row['label']}: {count}")
            continue

        # arrival of each arc against its bound, and skew across the inputs of one synchronizer
        worst, verdict, spread = None, "pass", collections.defaultdict(list)
        for item in fabric:
            destination = item["destination"]
            entries = arrivals.get((item["cell"], item["pin"], destination))
            if not entries:
                complain(f"{row['label']}: no routed delay for {item['cell']}.{item['pin']} in {args.report}")
                verdict = "FAIL"
                continue
            limit = periods[destination] if row["bound"] == "period" else row["bound"]
            delay = max(entry[1] for entry in entries)
            if item["group"]:
                spread[(item["group"], destination)].extend(entries)
            if worst is None or delay - limit > worst[0] - worst[1]:
                worst = (delay, limit, item, len(entries))
            if delay > limit:
                verdict = "FAIL"
        if worst is None:
            continue
        skew, skewed = None, None
        for (group, destination), entries in spread.items():
            value = max(entry[1] for entry in entries) - min(entry[0] for entry in entries)
            if skew is None or value - periods[destination] > skew - periods[skewed[1]]:
                skew, skewed = value, (group, destination)
        if skewed and skew > periods[skewed[1]]:
            verdict = "FAIL"
        delay, limit, item, launches = worst
        mixed = f" (largest of {launches} launching clocks)" if launches > 1 else ""
        skew_text = f", skew {skew:.2f} ns in {skewed[0]} against {periods[skewed[1]]:.2f} ns" if skewed else ""
        print(f"{verdict:5} {row['label']}: {count}, delay {delay:.2f} ns{mixed}, limit {limit:.2f} ns"
              f"{skew_text}, worst {item['origin']} -> {item['cell']}.{item['pin']}")
        failed |= verdict == "FAIL"

    for name, pin, origin, source, destination in unlisted:
        entries = arrivals.get((name, pin, destination))
        routed = f" ({max(entry[1] for entry in entries):.2f} ns)" if entries else ""
        complain(f"unlisted crossing {source} -> {destination}: {origin} -> {name}.{pin}{routed}")

    # a crossing in the report that the netlist does not show means the two do not belong together
    crossing_pins = {(name, pin) for name, pin, _, _, _ in arcs}
    for net, cell, port, source, destination, delay in labelled:
        if cell not in netlist.cells:
            complain(f"report crossing {source} -> {destination}: {net} -> {cell}.{port} ({delay:.2f} ns) "
                     f"enters a cell that {args.netlist} does not have")
        elif (cell, port) not in crossing_pins:
            complain(f"report crossing {source} -> {destination}: {net} -> {cell}.{port} ({delay:.2f} ns) "
                     f"is no crossing in {args.netlist}")

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
