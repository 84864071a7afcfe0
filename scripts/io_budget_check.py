#!/usr/bin/env python3
"""Pin paths of a routed design against the interface timing budgets."""

import argparse
import csv
import json
import re
import sys

import docutils.core
import docutils.nodes

# span wires of the general routing, as the Trellis database names them (H01W0000, V06S0103 and so on)
GENERAL_WIRE = re.compile(r"^[HV]0\d")


def general(wires):
    return [wire for wire in wires if GENERAL_WIRE.match(wire.split("/")[-1])]


LIMIT_ROWS = ("busy", "flash clock", "MDIO pins", "crossing PLL feedback", "RGMII transmit clock delay")
STATIC_PORTS = ("led", "phy_reset_n", "programn_n")
TRIGGER_PORTS = ("accept", "crossing_reset", "event_reset")


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


def read_limits(path):
    """Limit of every row of the Routed check table in the interface manual."""
    with open(path) as handle:
        tree = docutils.core.publish_doctree(handle.read(), source_path=path,
                                             settings_overrides={"report_level": 5})
    budgets = [section for section in tree.findall(docutils.nodes.section)
               if section.next_node(docutils.nodes.title).astext() == "Interface timing budgets"]
    if not budgets:
        fail(f"{path} has no section 'Interface timing budgets'")
    checks = [section for section in budgets[0].findall(docutils.nodes.section)
              if section.next_node(docutils.nodes.title).astext() == "Routed check"]
    if not checks:
        fail(f"{path} has no subsection 'Routed check' under 'Interface timing budgets'")
    table = checks[0].next_node(docutils.nodes.table)
    if table is None:
        fail(f"the Routed check subsection of {path} has no table")
    limits = {}
    for row in table.findall(docutils.nodes.row):
        if isinstance(row.parent, docutils.nodes.thead):
            continue
        cells = [entry.astext().strip() for entry in row.findall(docutils.nodes.entry)]
        match = re.fullmatch(r"([0-9.]+) (ns|wires|taps)", cells[-1])
        if not match:
            fail(f"unparsed limit '{cells[-1]}' in the Routed check table of {path}")
        limits[" ".join(cells[0].split())] = float(match.group(1))
    missing = [name for name in LIMIT_ROWS if name not in limits]
    if missing:
        fail(f"the Routed check table of {path} has no row for {', '.join(missing)}")
    return limits


def read_domains(path):
    with open(path, newline="") as handle:
        domains = {row["clock_net"]: row["domain"] for row in csv.DictReader(handle)}
    if not domains:
        fail(f"{path} lists no clock domains")
    return domains


def clock_name(name):
    """The clock net behind a global, edge-clock or pad name: $glbnet$osc_25mhz$TRELLIS_IO_IN is osc_25mhz."""
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    return name.split("$")[0]


class Routed:
    """Cells, ports and nets of nextpnr's routed JSON."""

    def __init__(self, path, domains):
        with open(path) as handle:
            design = json.load(handle)
        modules = design.get("modules", {})
        tops = [m for m in modules.values() if m.get("attributes", {}).get("top")] or list(modules.values())
        if len(tops) != 1:
            fail(f"{path} has no single top module")
        module = tops[0]
        for key in ("ports", "cells", "netnames"):
            if key not in module:
                fail(f"{path} has no '{key}'")
        self.domains = domains
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.names = {}
        self.routing = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                self.names.setdefault(bit, []).append(name)
                route = net.get("attributes", {}).get("ROUTING")
                if route is not None:
                    self.routing[bit] = route
        self.pads = {cell["connections"]["B"][0]: name for name, cell in self.cells.items()
                     if cell["type"] == "TRELLIS_IO" and cell.get("connections", {}).get("B")}
        self.logic = {cell.get("attributes", {}).get("NEXTPNR_BEL"): name for name, cell in self.cells.items()
                      if cell["type"] in ("IOLOGIC", "SIOLOGIC")}
        self.drivers = {}
        self.sinks = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell.get("connections", {}).items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(pin) == "output":
                        self.drivers[bit] = (name, pin)
                    elif directions.get(pin) == "input":
                        self.sinks.setdefault(bit, []).append((name, pin))

    def bit(self, cell, pin):
        bits = self.cells[cell].get("connections", {}).get(pin, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def pad(self, port, index):
        return self.pads.get(self.ports[port]["bits"][index])

    def constant(self, bit):
        """True for an unconnected pin and for the packer's constant drivers."""
        if bit is None or bit not in self.drivers:
            return True
        return self.drivers[bit][0].startswith("$PACKER_")

    def clock(self, cell, pin="CLK"):
        """Normalized clock net and its domain at a cell's clock pin."""
        bit = self.bit(cell, pin)
        for name in self.names.get(bit, []):
            net = clock_name(name)
            if net in self.domains:
                return net, self.domains[net]
        return (clock_name(self.names[bit][0]) if self.names.get(bit) else "nothing"), None

    def route_drivers(self, bit):
        """Each wire in the route of a net with the pip that drives it, empty at the source."""
        parts = self.routing.get(bit, "").split(";")
        return {parts[i]: parts[i + 1] for i in range(0, len(parts) - 2, 3) if parts[i].strip()}

    def general_wires(self, bit):
        """General routing wires in the route of a net, or None when it has no routing."""
        wires = list(self.route_drivers(bit))
        return general(wires) if wires else None

    def route_to(self, bit, sink_suffix):
        """Wires from the sink wire ending in sink_suffix back to the source of a net, or None."""
        driver = self.route_drivers(bit)
        sinks = [wire for wire in driver if wire.endswith("/" + sink_suffix)]
        if len(sinks) != 1:
            return None
        path, wire = [], sinks[0]
        while wire not in path:
            path.append(wire)
            pip = driver.get(wire, "")
            if not pip:
                return path
            # a pip is written X/Y/dx_dy_from->dx_dy_to, with the source wire at X+dx, Y+dy
            match = re.fullmatch(r"X(\d+)/Y(\d+)/(-?\d+)_(-?\d+)_(.+)->.*", pip)
            if not match:
                fail(f"unparsed pip '{pip}'")
            x, y, dx, dy, name = match.groups()
            wire = f"X{int(x) + int(dx)}/Y{int(y) + int(dy)}/{name}"
            if wire not in driver:
                fail(f"the route of pip '{pip}' leaves the net")
        return None

    def site_logic(self, pad):
        """The IOLOGIC or SIOLOGIC cell placed at a pad's site (X0/Y50/PIOA and X0/Y50/IOLOGICA)."""
        bel = self.cells[pad].get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.fullmatch(r"(X\d+/Y\d+)/PIO([A-D])", bel)
        if not match:
            return None
        site, letter = match.groups()
        return self.logic.get(f"{site}/IOLOGIC{letter}") or self.logic.get(f"{site}/SIOLOGIC{letter}")

    def side(self, cell):
        bel = self.cells[cell].get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/", bel)
        if not match:
            return None
        return "left" if int(match.group(1)) == 0 else "right"


class Report:
    """Net delays from nextpnr's detailed timing report."""

    def __init__(self, path, domains):
        with open(path) as handle:
            try:
                report = json.load(handle)
            except json.JSONDecodeError as error:
                fail(f"unparsed report {path}: {error}")
        nets = report.get("detailed_net_timings") if isinstance(report, dict) else None
        if not nets:
            fail(f"{path} has no detailed net timings; run nextpnr with --detailed-timing-report")
        self.domains = domains
        self.by_driver = {}
        self.by_endpoint = {}
        for net in nets:
            try:
                driver = (net["driver"], net["port"])
                endpoints = [(e["cell"], e["port"], e["event"], float(max(e["delay"]))) for e in net["endpoints"]]
            except (KeyError, TypeError, ValueError) as error:
                fail(f"unparsed net {net.get('net', '?')} in {path}: {error}")
            self.by_driver[driver] = (net, endpoints)
            for cell, port, event, delay in endpoints:
                self.by_endpoint[(cell, port)] = (net, event, delay)

    def edge(self, event):
        """(edge, domain) of a report event, with None for an asynchronous one."""
        if event == "<async>":
            return None, None
        match = re.fullmatch(r"(posedge|negedge) (\S+)", event)
        if not match:
            fail(f"unparsed clock event '{event}'")
        return match.group(1), self.domains.get(clock_name(match.group(2)))


def delay_taps(parameters):
    """DELAY.DEL_VALUE of an I/O logic cell as a number of taps; nextpnr writes it as a bit string."""
    value = parameters.get("DELAY.DEL_VALUE", "0")
    if isinstance(value, int):
        return value
    if not re.fullmatch(r"[01]+", value.strip()):
        fail(f"unparsed delay value '{value}'")
    return int(value, 2)


class Check:
    def __init__(self, routed, report, limits, links):
        self.routed = routed
        self.report = report
        self.limits = limits
        self.links = links
        self.rows = []

    def result(self, status, pin, text):
        self.rows.append(status)
        print(f"{status:12s} {pin}: {text}")

    # gearing and DDR cells

    def input_cell(self, pin, pad):
        """The I/O logic cell that the pad feeds, or a failure."""
        bit = self.routed.bit(pad, "O")
        sinks = self.routed.sinks.get(bit, [])
        cells = [cell for cell, port in sinks if port == "PADDI"]
        if len(sinks) != 1 or len(cells) != 1:
            names = ", ".join(f"{cell}.{port}" for cell, port in sinks) or "nothing"
            self.result("FAIL", pin, f"the pad feeds {names}, not one I/O logic cell alone")
            return None
        return cells[0]

    def output_cell(self, pin, pad):
        """The I/O logic cell at the pad's site that drives it; the packer leaves the pad's I unconnected."""
        cell = self.routed.site_logic(pad)
        if cell is None or self.routed.bit(cell, "IOLDO") is None:
            driver = self.routed.drivers.get(self.routed.bit(pad, "I"))
            name = f"{driver[0]}.{driver[1]}" if driver else "nothing"
            self.result("FAIL", pin, f"the pad is driven by {name}, not by its I/O logic cell")
            return None
        return cell

    def gearing(self, pin, cell, mode, kind):
        parameters = self.routed.cells[cell].get("parameters", {})
        if parameters.get("MODE") != f"{kind}XN" or parameters.get(f"{kind}XN.MODE") != mode:
            found = parameters.get(f"{kind}XN.MODE", parameters.get("MODE", "none"))
            self.result("FAIL", pin, f"{cell} is in mode {found}, not {mode}")
            return False
        side = self.routed.side(cell)
        edge, _ = self.routed.clock(cell, "ECLK")
        word, _ = self.routed.clock(cell, "CLK")
        if side is None or edge != f"clock_edge_{side}" or word != f"clock_word_{side}":
            self.result("FAIL", pin, f"{mode} on the {side} side takes {edge} and {word}")
            return False
        if kind == "IDDR":
            loose = [port for port in ("LOADN", "MOVE", "DIRECTION")
                     if self.routed.constant(self.routed.bit(cell, port))]
            if loose:
                self.result("FAIL", pin, f"the delay line has {', '.join(loose)} tied off, so no calibration")
                return False
        self.result("pass", pin, f"{mode} in its own I/O cell on {edge} and {word}")
        return True

    def link_input(self, pin, pad):
        cell = self.input_cell(pin, pad)
        if cell:
            self.gearing(pin, cell, "IDDRX2", "IDDR")

    def processor_output(self, pin, pad):
        cell = self.output_cell(pin, pad)
        if cell:
            self.gearing(pin, cell, "ODDRX2", "ODDR")

    def rgmii_input(self, pin, pad):
        cell = self.input_cell(pin, pad)
        if not cell:
            return
        parameters = self.routed.cells[cell].get("parameters", {})
        net, domain = self.routed.clock(cell)
        if parameters.get("MODE") != "IDDRX1_ODDRX1" or self.routed.bit(cell, "RXDATA0") is None:
            self.result("FAIL", pin, f"{cell} is not an IDDRX1F (mode {parameters.get('MODE')})")
        elif delay_taps(parameters):
            self.result("FAIL", pin, f"input delay {parameters['DELAY.DEL_VALUE']} is set, the budget has none")
        elif domain != "receive":
            self.result("FAIL", pin, f"IDDRX1F clocked by {net}, not by the RGMII receive clock")
        else:
            self.result("pass", pin, f"IDDRX1F in its own I/O cell on {net}, no input delay")

    def rgmii_output(self, pin, pad, taps):
        cell = self.output_cell(pin, pad)
        if not cell:
            return
        parameters = self.routed.cells[cell].get("parameters", {})
        net, domain = self.routed.clock(cell)
        if parameters.get("MODE") != "IDDRX1_ODDRX1" or self.routed.bit(cell, "TXDATA0") is None:
            self.result("FAIL", pin, f"{cell} is not an ODDRX1F (mode {parameters.get('MODE')})")
        elif domain != "ethernet":
            self.result("FAIL", pin, f"ODDRX1F clocked by {net}, the budget needs the ethernet clock")
        elif parameters.get("DELAY.OUTDEL") != "ENABLED":
            self.result("FAIL", pin, "the output delay cell is bypassed, so its fixed delay does not cancel")
        elif delay_taps(parameters) != taps:
            self.result("FAIL", pin, f"output delay {delay_taps(parameters)} taps, the budget needs {taps:g}")
        else:
            self.result("pass", pin, f"ODDRX1F in its own I/O cell on {net}, output delay {taps:g} taps")

    # single-rate input registers in the I/O cell

    def trigger_input(self, pin, pad):
        cell = self.input_cell(pin, pad)
        if not cell:
            return
        parameters = self.routed.cells[cell].get("parameters", {})
        net, domain = self.routed.clock(cell)
        if parameters.get("MODE") != "IDDRX1_ODDRX1":
            self.result("FAIL", pin, f"{cell} is not an IDDRX1F (mode {parameters.get('MODE')})")
        elif self.routed.bit(cell, "RXDATA1") is None:
            self.result("FAIL", pin, f"{cell} does not pass Q1, the falling-edge sample")
        elif self.routed.bit(cell, "RXDATA0") is not None:
            self.result("FAIL", pin, f"{cell} passes Q0, the rising-edge sample, as well")
        elif parameters.get("CLKIMUX", "CLK") != "CLK":
            self.result("FAIL", pin, f"{cell} takes its clock inverted, so Q1 holds the rising-edge sample")
        elif delay_taps(parameters):
            self.result("FAIL", pin, f"input delay {parameters['DELAY.DEL_VALUE']} is set, the budget has none")
        elif domain != "core":
            self.result("FAIL", pin, f"IDDRX1F clocked by {net}, the budget needs the core clock")
        else:
            self.result("pass", pin, f"IDDRX1F in its own I/O cell on {net}, falling-edge sample on Q1")

    def input_register(self, pin, pad, wanted, optional=False):
        if optional and not self.routed.sinks.get(self.routed.bit(pad, "O")):
            self.result("not checked", pin, "the pad feeds nothing: the logic behind it is not built")
            return
        cell = self.input_cell(pin, pad)
        if not cell:
            return
        parameters = self.routed.cells[cell].get("parameters", {})
        net, domain = self.routed.clock(cell)
        if parameters.get("MODE") != "IREG_OREG" or parameters.get("FF.INREGMODE") != "FF" \
                or self.routed.bit(cell, "INFF") is None:
            self.result("FAIL", pin, f"{cell} holds no input register (mode {parameters.get('MODE')})")
        elif parameters.get("CLKIMUX", "CLK") != "CLK":
            self.result("FAIL", pin, f"{cell} samples on the falling edge, the budget needs the rising edge")
        elif delay_taps(parameters):
            self.result("FAIL", pin, f"input delay {parameters['DELAY.DEL_VALUE']} is set, the budget has none")
        elif domain != wanted:
            self.result("FAIL", pin, f"input register clocked by {net}, the budget needs the {wanted} clock")
        else:
            self.result("pass", pin, f"input register in its own I/O cell on {net}")

    def output_register(self, pin, pad, wanted, optional=False):
        if optional and self.routed.site_logic(pad) is None and self.routed.constant(self.routed.bit(pad, "I")):
            self.result("not checked", pin, "tied to a constant: the logic behind it is not built")
            return
        cell = self.output_cell(pin, pad)
        if not cell:
            return
        parameters = self.routed.cells[cell].get("parameters", {})
        net, domain = self.routed.clock(cell)
        if parameters.get("MODE") != "IREG_OREG" or parameters.get("OUTREG.OUTREGMODE") != "FF" \
                or self.routed.constant(self.routed.bit(cell, "TXDATA0")):
            self.result("FAIL", pin, f"{cell} holds no output register (mode {parameters.get('MODE')})")
        elif parameters.get("CLKOMUX", "CLK") != "CLK":
            self.result("FAIL", pin, f"{cell} launches on the falling edge, the budget needs the rising edge")
        elif delay_taps(parameters) or parameters.get("DELAY.OUTDEL", "DISABLED") != "DISABLED":
            self.result("FAIL", pin, f"output delay {parameters.get('DELAY.DEL_VALUE')} is set, the budget has none")
        elif domain != wanted:
            self.result("FAIL", pin, f"output register clocked by {net}, the budget needs the {wanted} clock")
        else:
            self.result("pass", pin, f"output register in its own I/O cell on {net}")

    # clock inputs

    def clock_input(self, pin, pad, allowed, dedicated_to=None):
        bit = self.routed.bit(pad, "O")
        sinks = self.routed.sinks.get(bit, [])
        wrong = [f"{cell}.{port}" for cell, port in sinks
                 if (self.routed.cells[cell]["type"], port) not in allowed]
        wires = self.routed.general_wires(bit)
        if dedicated_to and wires is not None:
            # only the route to that sink must be dedicated; the others may leave through the fabric
            path = self.routed.route_to(bit, dedicated_to)
            if path is None:
                self.result("FAIL", pin, f"the pad net has no single route to {dedicated_to}")
                return []
            wires = general(path)
        if not sinks or wrong:
            self.result("FAIL", pin, f"the pad feeds {', '.join(wrong) or 'nothing'}")
        elif wires is None:
            self.result("FAIL", pin, "the pad net has no routing in the routed design")
        elif wires:
            self.result("FAIL", pin, f"the clock reaches {sinks[0][0]} through {len(wires)} general routing "
                                     f"wires ({', '.join(wires[:3])})")
        else:
            targets = ", ".join(sorted({self.routed.cells[cell]["type"] for cell, _ in sinks}))
            if dedicated_to:
                self.result("pass", pin, f"dedicated route from the pad to {dedicated_to}, sinks {targets}")
            else:
                self.result("pass", pin, f"dedicated route from the pad to {targets}")
        return [cell for cell, port in sinks if port == "CLKI" and self.routed.cells[cell]["type"] == "EHXPLLL"]

    def crossing_clock(self, pin, pad):
        # the pad also reaches the clock monitor's global buffer, through the fabric
        plls = self.clock_input(pin, pad, {("EHXPLLL", "CLKI"), ("DCCA", "CLKI")}, dedicated_to="CLKI_PLL")
        for pll in plls:
            wires = self.routed.general_wires(self.routed.bit(pll, "CLKFB"))
            limit = self.limits["crossing PLL feedback"]
            if wires is None:
                self.result("FAIL", "crossing PLL feedback", "the feedback net has no routing")
            elif len(wires) > limit:
                self.result("FAIL", "crossing PLL feedback",
                            f"CLKOP reaches CLKFB through {len(wires)} general routing wires, limit {limit:g}")
            else:
                self.result("pass", "crossing PLL feedback",
                            f"{len(wires)} general routing wires from CLKOP to CLKFB, limit {limit:g}")

    # registers at the pins, from the report

    def register_output(self, pin, pad, domain, limit_row, optional=False, port="I"):
        bit = self.routed.bit(pad, port)
        if optional and self.routed.constant(bit):
            self.result("not checked", pin, "tied to a constant: the logic behind it is not built")
            return
        timing = self.report.by_endpoint.get((pad, port))
        if timing is None:
            self.result("FAIL", pin, f"the report has no net into the pad's {port}")
            return
        net, _, delay = timing
        driver = net["driver"]
        kind = self.routed.cells.get(driver, {}).get("type", "an unknown cell")
        edge, source = self.report.edge(net["event"])
        limit = self.limits[limit_row]
        if kind != "TRELLIS_FF" or net["port"] != "Q":
            self.result("FAIL", pin, f"driven by {kind} {driver}.{net['port']}, not straight from a register")
        elif source != domain:
            self.result("FAIL", pin, f"launched by {net['event']}, the budget needs the {domain} clock")
        elif delay > limit:
            self.result("FAIL", pin, f"route {delay:.3f} ns from its register, above the limit of {limit:g} ns")
        else:
            self.result("pass", pin, f"register in the {domain} domain, route {delay:.3f} ns, limit {limit:g} ns")

    def register_input(self, pin, pad, domain, limit_row):
        timing = self.report.by_driver.get((pad, "O"))
        if timing is None:
            self.result("FAIL", pin, "the report has no net from the pad")
            return
        _, endpoints = timing
        limit = self.limits[limit_row]
        if not endpoints:
            self.result("FAIL", pin, "the report's net from the pad has no endpoint")
            return
        for cell, port, event, delay in endpoints:
            kind = self.routed.cells.get(cell, {}).get("type", "an unknown cell")
            found, source = self.report.edge(event)
            if kind != "TRELLIS_FF" or port not in ("M", "DI"):
                self.result("FAIL", pin, f"the pad feeds {kind} {cell}.{port}, not a register's data input")
            elif source != domain:
                self.result("FAIL", pin, f"{cell} samples on {event}, the budget needs the {domain} clock")
            elif found != "posedge":
                self.result("FAIL", pin, f"{cell} samples on the falling edge, the budget needs the rising edge")
            elif delay > limit:
                self.result("FAIL", pin, f"route {delay:.3f} ns to {cell}, above the limit of {limit:g} ns")
            else:
                self.result("pass", pin, f"posedge {domain} register, route {delay:.3f} ns, limit {limit:g} ns")

    def flash_clock(self):
        clocks = [name for name, cell in self.routed.cells.items() if cell["type"] == "USRMCLK"]
        if not clocks:
            self.result("not checked", "flash clock", "no USRMCLK: the SPI engine is not built")
            return
        for name in clocks:
            # nextpnr's packer renames the clock input USRMCLKI to PADDO
            port = "PADDO" if "PADDO" in self.routed.cells[name]["connections"] else "USRMCLKI"
            driver = self.routed.drivers.get(self.routed.bit(name, port))
            kind = self.routed.cells[driver[0]]["type"] if driver else "nothing"
            _, domain = self.routed.clock(driver[0]) if kind == "TRELLIS_FF" else (None, None)
            timing = self.report.by_endpoint.get((name, port))
            limit = self.limits["flash clock"]
            if kind != "TRELLIS_FF" or domain != "ethernet":
                self.result("FAIL", "flash clock", f"USRMCLK is driven by {kind}, not an ethernet register")
            elif timing is None:
                self.result("FAIL", "flash clock", f"the report has no net into {name}.{port}")
            elif timing[2] > limit:
                self.result("FAIL", "flash clock", f"route {timing[2]:.3f} ns from {driver[0]} to USRMCLK, "
                                                   f"above the limit of {limit:g} ns")
            else:
                self.result("pass", "flash clock", f"USRMCLK driven by the ethernet register {driver[0]}, "
                                                   f"route {timing[2]:.3f} ns, limit {limit:g} ns")

    def mdio(self, pin, pad):
        if (self.routed.constant(self.routed.bit(pad, "I")) and self.routed.constant(self.routed.bit(pad, "T"))
                and not self.routed.sinks.get(self.routed.bit(pad, "O"))):
            self.result("not checked", pin, "no data, enable or input connected: the MDIO master is not built")
            return
        self.register_output(f"{pin} data", pad, "ethernet", "MDIO pins")
        self.register_output(f"{pin} enable", pad, "ethernet", "MDIO pins", port="T")
        self.register_input(f"{pin} input", pad, "ethernet", "MDIO pins")

    # every port

    def run(self):
        for port in sorted(self.routed.ports):
            width = len(self.routed.ports[port]["bits"])
            for index in range(width):
                pin = f"{port}[{index}]" if width > 1 or port in ("link_in", "processor_out") else port
                pad = self.routed.pad(port, index)
                if pad is None:
                    self.result("FAIL", pin, "no pad cell in the routed design")
                    continue
                self.port(port, index, pin, pad)
        self.flash_clock()

    def port(self, port, index, pin, pad):
        if port == "link_in":
            if index < self.links:
                self.link_input(pin, pad)
            else:
                self.result("not checked", pin, "reserved pair, its level is only read")
        elif port == "processor_out":
            self.processor_output(pin, pad)
        elif port == "crossing_clock":
            self.crossing_clock(pin, pad)
        elif port == "osc_25mhz":
            self.clock_input(pin, pad, {("DCCA", "CLKI"), ("EHXPLLL", "CLKI")})
        elif port == "rgmii_rx_clock":
            self.clock_input(pin, pad, {("DCCA", "CLKI")})
        elif port in TRIGGER_PORTS:
            self.trigger_input(pin, pad)
        elif port == "busy":
            self.register_output(pin, pad, "monitor", "busy")
        elif port in ("rgmii_rxd", "rgmii_rx_ctl"):
            self.rgmii_input(pin, pad)
        elif port in ("rgmii_txd", "rgmii_tx_ctl"):
            self.rgmii_output(pin, pad, 0)
        elif port == "rgmii_tx_clock":
            self.rgmii_output(pin, pad, self.limits["RGMII transmit clock delay"])
        elif port in ("flash_cs_n", "flash_mosi"):
            self.output_register(pin, pad, "ethernet", optional=True)
        elif port == "flash_miso":
            self.input_register(pin, pad, "ethernet", optional=True)
        elif port == "mdc":
            self.register_output(pin, pad, "ethernet", "MDIO pins", optional=True)
        elif port == "mdio":
            self.mdio(pin, pad)
        elif port in STATIC_PORTS:
            self.result("not checked", pin, "static level, no timing budget")
        else:
            self.result("FAIL", pin, "no budget row covers this port")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="nextpnr report with --detailed-timing-report")
    parser.add_argument("--routed", required=True, help="nextpnr routed JSON of the same run")
    parser.add_argument("--interface", required=True, help="interface manual with the Routed check table")
    parser.add_argument("--domains", required=True, help="clock domain table")
    parser.add_argument("--links", type=int, required=True, help="LINKS of the routed image")
    args = parser.parse_args()

    limits = read_limits(args.interface)
    domains = read_domains(args.domains)
    routed = Routed(args.routed, domains)
    report = Report(args.report, domains)
    check = Check(routed, report, limits, args.links)
    check.run()

    passed = check.rows.count("pass")
    failed = check.rows.count("FAIL")
    skipped = check.rows.count("not checked")
    print(f"io budget: {passed} pass, {failed} FAIL, {skipped} not checked")
    if failed or not passed:
        sys.exit(1)


if __name__ == "__main__":
    main()
