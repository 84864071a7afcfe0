#!/usr/bin/env python3
"""Cut the I/O budget check's excerpt from a routed run and write the recipes of its planted faults."""

import argparse
import json
import os

ORIGIN = "made by tests/cases/io_budget/make_cases.py from seed 1 of run 7 (runs/pnr-full-size.md, commit 9061263)"
KEEP_TYPES = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "EHXPLLL", "DCCA", "TRELLIS_ECLKBUF", "ECLKSYNCB", "CLKDIVF",
              "ECLKBRIDGECS", "USRMCLK"}
ATTRIBUTES = ("NEXTPNR_BEL", "IO_TYPE", "LOC")
CLOCK_PINS = {"CLK", "ECLK", "CLKI", "CLKFB", "CLKOP", "CLKOS", "CLKO", "ECLKI", "ECLKO", "CDIVX"}
DRIVEN_PINS = {"LOADN", "MOVE", "DIRECTION", "I", "T", "CLKI", "CLKFB", "USRMCLKI"}


def trimmed(cell, pins=None):
    """A cell with its placement, parameters and the named (or every connected) pins only."""
    connections = {pin: bits for pin, bits in cell["connections"].items()
                   if bits and (pins is None or pin in pins)}
    parameters = cell.get("parameters", {})
    if cell["type"] in ("TRELLIS_FF", "TRELLIS_COMB"):
        parameters = {key: value for key, value in parameters.items() if key == "CLKMUX"}
    return {"type": cell["type"],
            "parameters": parameters,
            "attributes": {key: value for key, value in cell.get("attributes", {}).items() if key in ATTRIBUTES},
            "port_directions": {pin: cell["port_directions"][pin] for pin in connections},
            "connections": connections}


def excerpt(design, report):
    module = design["modules"]["top"]
    cells = module["cells"]
    drivers = {}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                for bit in bits:
                    drivers[bit] = (name, pin)

    keep = {name: trimmed(cell) for name, cell in cells.items() if cell["type"] in KEEP_TYPES}
    pads = {name for name, cell in cells.items() if cell["type"] == "TRELLIS_IO"}

    # the registers at the pins that the report times
    nets = [net for net in report["detailed_net_timings"]
            if net["driver"] in pads or any(e["cell"] in pads for e in net["endpoints"])]
    for net in nets:
        if net["driver"] not in keep:
            keep[net["driver"]] = trimmed(cells[net["driver"]], {net["port"], "CLK"})
        for endpoint in net["endpoints"]:
            if endpoint["cell"] not in keep:
                keep[endpoint["cell"]] = trimmed(cells[endpoint["cell"]], {endpoint["port"], "CLK"})

    # whatever drives the delay-line controls, the pads and the clock inputs
    for name in [name for name, cell in keep.items() if cell["type"] in KEEP_TYPES]:
        for pin, bits in keep[name]["connections"].items():
            if pin in DRIVEN_PINS and bits[0] in drivers:
                driver, port = drivers[bits[0]]
                if driver not in keep:
                    keep[driver] = trimmed(cells[driver], {port, "CLK"})

    # names of clock pins, routed pad nets and constants only
    used = {bit for cell in keep.values() for pin, bits in cell["connections"].items() for bit in bits
            if pin in CLOCK_PINS}
    routed_bits = set()
    for name, cell in keep.items():
        if cell["type"] == "EHXPLLL":
            routed_bits.update(cell["connections"].get("CLKFB", []))
        if cell["type"] == "TRELLIS_IO" and "O" in cell["connections"]:
            routed_bits.update(cell["connections"]["O"])
    used |= routed_bits
    netnames = {}
    for name, net in module["netnames"].items():
        bits = [bit for bit in net["bits"] if bit in used or name.startswith("$PACKER_")]
        if bits:
            attributes = {}
            if set(bits) & routed_bits and "ROUTING" in net.get("attributes", {}):
                attributes["ROUTING"] = net["attributes"]["ROUTING"]
            netnames[name] = {"bits": bits, "attributes": attributes}

    routed = {"comment": f"The cells, nets and routes at the pins, {ORIGIN}.",
              "modules": {"top": {"attributes": {"top": "00000000000000000000000000000001"},
                                  "ports": module["ports"], "cells": keep, "netnames": netnames}}}
    timing = {"comment": f"The report's nets into and out of the pads, {ORIGIN}.", "detailed_net_timings": nets}
    return routed, timing


def layout(node, flat, depth=0):
    """JSON with one line per cell, net or report net, so that the excerpt reads and compares well."""
    if depth >= flat or not isinstance(node, (dict, list)) or not node:
        return json.dumps(node, sort_keys=True)
    pad = " " * (depth + 1)
    if isinstance(node, list):
        items = [pad + layout(item, flat, depth + 1) for item in node]
        return "[\n" + ",\n".join(items) + "\n" + " " * depth + "]"
    items = [f"{pad}{json.dumps(key)}: {layout(value, flat, depth + 1)}" for key, value in sorted(node.items())]
    return "{\n" + ",\n".join(items) + "\n" + " " * depth + "}"


def cell_path(name, *rest):
    return ["modules", "top", "cells", name, *rest]


def net_path(name, *rest):
    return ["modules", "top", "netnames", name, *rest]


def timing_path(net, *rest):
    return ["detailed_net_timings", {"where": "net", "is": net}, *rest]


def register(clock, data_pin, data_bit, output_bit=None):
    """A fabric flip-flop as the routed JSON gives it."""
    connections = {"CLK": [clock], data_pin: [data_bit]}
    directions = {"CLK": "input", data_pin: "input"}
    if output_bit is not None:
        connections["Q"] = [output_bit]
        directions["Q"] = "output"
    return {"type": "TRELLIS_FF", "parameters": {"CLKMUX": "CLK"}, "attributes": {"NEXTPNR_BEL": "X20/Y80/SLICEA.FF0"},
            "port_directions": directions, "connections": connections}


def pin_logic(pad, mode, parameters, connections, outputs):
    """The I/O logic cell that nextpnr 0.11.1 packs at a pad's site, as its routed JSON gives it."""
    bel = pad["attributes"]["NEXTPNR_BEL"]
    site, letter = bel.rsplit("/PIO", 1)
    kind = "SIOLOGIC" if site.endswith("/Y0") or site.endswith("/Y95") else "IOLOGIC"
    return {"type": kind, "attributes": {"NEXTPNR_BEL": f"{site}/{kind}{letter}"},
            "parameters": {"MODE": mode, "CLKIMUX": "CLK", "DELAY.DEL_VALUE": "0000000", "DELAY.OUTDEL": "DISABLED",
                           "GSR": "DISABLED", **parameters},
            "port_directions": {pin: "output" if pin in outputs else "input" for pin in connections},
            "connections": connections}


def recipes(routed):
    module = routed["modules"]["top"]
    cells, names = module["cells"], {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            names.setdefault(name, bit)
    ground = next(bit for name, bit in names.items() if name == "$PACKER_GND_NET")
    ethernet = names["$glbnet$clock_ethernet"]
    pll = next(name for name, cell in cells.items()
               if cell["type"] == "EHXPLLL" and cell["connections"]["CLKI"] == [names["crossing_clock$TRELLIS_IO_IN"]])
    feedback = next(name for name, net in module["netnames"].items()
                    if net["bits"] == cells[pll]["connections"]["CLKFB"] and net["attributes"].get("ROUTING"))
    # the pad through the fabric and three vertical wires into the PLL's CLKI
    fabric_reference = ";".join((
        "X0/Y92/JPADDIC_PIO;;1", "X0/Y92/JDIC;X0/Y92/0_0_JPADDIC_PIO->0_0_JDIC;1",
        "X1/Y94/JF5;X0/Y92/0_0_JDIC->1_2_JF5;1", "X1/Y91/V06N0303;X1/Y94/0_0_JF5->0_-3_V06N0303;1",
        "X1/Y85/V06N0003;X1/Y88/0_3_V06N0303->0_-3_V06N0003;1",
        "X1/Y79/V06N0003;X1/Y82/0_3_V06N0003->0_-3_V06N0003;1",
        "X2/Y94/CLKI_PLL;X1/Y79/0_0_V06N0003->1_15_CLKI_PLL;1"))
    long_feedback = module["netnames"][feedback]["attributes"]["ROUTING"] + ";" + ";".join(
        f"X{x}/Y90/V02N0{x % 8}01;X{x}/Y91/0_1_V02N0001->0_-1_V02N0{x % 8}01;1" for x in range(3, 6))

    core = names["$glbnet$clock_core"]
    ethernet_90 = names["$glbnet$clock_ethernet_90"]
    vcc = next(bit for name, bit in names.items() if name == "$PACKER_VCC_NET")

    def pad_in(pin):
        return cells[f"{pin}$tr_io"]["connections"]["O"][0]

    def delete_cell(name):
        return {"file": "routed", "path": cell_path(name), "delete": True}

    def set_cell(name, cell):
        return {"file": "routed", "path": cell_path(name), "set": cell}

    def report_net(driver, port, net, event, endpoints):
        return {"file": "report", "path": ["detailed_net_timings"], "append": {
            "driver": driver, "port": port, "net": net, "event": event, "endpoints": endpoints}}

    # trigger inputs: an IDDRX1F at each pad in place of the fabric register, Q1 to the core
    core_reset = 900020
    pins = []
    for index, pin in enumerate(("accept", "crossing_reset", "event_reset")):
        sample = 900021 + index
        connections = {"PADDI": [pad_in(pin)], "CLK": [core], "RXDATA1": [sample],
                       "LSR": [ground if pin == "accept" else core_reset]}
        pins += [
            delete_cell(f"core.timing.{pin}_fall_TRELLIS_FF_Q"),
            {"file": "report", "path": timing_path(f"{pin}$TRELLIS_IO_IN"), "delete": True},
            set_cell(f"{pin}$tr_io$IOL", pin_logic(cells[f"{pin}$tr_io"], "IDDRX1_ODDRX1",
                                                   {"LSRIMUX": "0" if pin == "accept" else "LSRMUX"},
                                                   connections, {"RXDATA1"})),
            {"file": "routed", "path": net_path(f"core.timing.{pin}_sample"), "set": {"bits": [sample], "attributes": {}}},
        ]

    # the SPI engine: select and data in output registers at their pads, flash_miso in its input register,
    # and USRMCLK from an ethernet register
    miso, mosi, select, clock = 900001, 900002, 900003, 900004
    flash = [
        set_cell("flash_miso$tr_io$IOL", pin_logic(
            cells["flash_miso$tr_io"], "IREG_OREG", {"FF.INREGMODE": "FF", "FF.REGSET": "RESET", "SRMODE": "ASYNC"},
            {"PADDI": [pad_in("flash_miso")], "CLK": [ethernet], "INFF": [miso]}, {"INFF"})),
        set_cell("flash.shift_in_TRELLIS_FF_Q", register(ethernet, "M", miso)),
        set_cell("flash.spi_clock_TRELLIS_FF_Q", register(ethernet, "M", ground, clock)),
        set_cell("flash.clock_pin", {"type": "USRMCLK", "parameters": {}, "attributes": {"NEXTPNR_BEL": "X1/Y95/USRMCLK"},
                                     "port_directions": {"PADDO": "input"}, "connections": {"PADDO": [clock]}}),
        {"file": "routed", "path": net_path("control.flash_miso_sample"), "set": {"bits": [miso], "attributes": {}}},
        {"file": "routed", "path": net_path("flash.spi_clock"), "set": {"bits": [clock], "attributes": {}}},
        report_net("flash_miso$tr_io$IOL", "INFF", "control.flash_miso_sample", "posedge $glbnet$clock_ethernet",
                   [{"cell": "flash.shift_in_TRELLIS_FF_Q", "port": "M", "event": "posedge $glbnet$clock_ethernet",
                     "delay": [3.62, 3.62]}]),
        report_net("flash.spi_clock_TRELLIS_FF_Q", "Q", "flash.spi_clock", "posedge $glbnet$clock_ethernet",
                   [{"cell": "flash.clock_pin", "port": "PADDO", "event": "<async>", "delay": [6.97, 7.051]}]),
    ]
    for pin, engine, bit, pin_bit, level in (("flash_mosi", "data_out", mosi, 900030, "RESET"),
                                             ("flash_cs_n", "select_n", select, 900031, "SET")):
        pad = cells[f"{pin}$tr_io"]
        flash += [
            set_cell(f"flash.{engine}_TRELLIS_FF_Q", register(ethernet, "M", ground, bit)),
            set_cell(f"{pin}$tr_io$IOL", pin_logic(
                pad, "IREG_OREG", {"CLKOMUX": "CLK", "OUTREG.OUTREGMODE": "FF", "OUTREG.REGSET": level,
                                   "SRMODE": "ASYNC"},
                {"CLK": [ethernet], "TXDATA0": [bit], "IOLDO": [pin_bit]}, {"IOLDO"})),
            {"file": "routed", "path": cell_path(f"{pin}$tr_io", "connections"),
             "set": {"B": pad["connections"]["B"], "IOLDO": [pin_bit]}},
            {"file": "routed", "path": cell_path(f"{pin}$tr_io", "port_directions"),
             "set": {"B": "inout", "IOLDO": "input"}},
            {"file": "routed", "path": cell_path(f"{pin}$tr_io", "parameters", "DATAMUX_ODDR"), "set": "IOLDO"},
            {"file": "routed", "path": net_path(f"flash.{engine}"), "set": {"bits": [bit], "attributes": {}}},
        ]

    # the MDIO master at mdc and at the bidirectional mdio buffer, T from the register of the inverted enable
    clock_out, data_out, release, data_in = 900005, 900006, 900007, 900008
    mdio = [
        set_cell("control.master.phy.mdc_TRELLIS_FF_Q", register(ethernet, "M", ground, clock_out)),
        set_cell("control.master.phy.mdio_out_TRELLIS_FF_Q", register(ethernet, "M", ground, data_out)),
        set_cell("control.mdio_release_TRELLIS_FF_Q", register(ethernet, "M", ground, release)),
        set_cell("control.master.phy.mdio_sync.stage_TRELLIS_FF_Q", register(ethernet, "M", data_in)),
        {"file": "routed", "path": cell_path("mdc$tr_io", "connections", "I"), "set": [clock_out]},
        {"file": "routed", "path": cell_path("mdio$tr_io", "parameters", "DIR"), "set": "BIDIR"},
        {"file": "routed", "path": cell_path("mdio$tr_io", "connections"),
         "set": {"B": cells["mdio$tr_io"]["connections"]["B"], "I": [data_out], "T": [release], "O": [data_in]}},
        {"file": "routed", "path": cell_path("mdio$tr_io", "port_directions"),
         "set": {"B": "inout", "I": "input", "T": "input", "O": "output"}},
        {"file": "routed", "path": ["modules", "top", "ports", "mdio", "direction"], "set": "inout"},
        report_net("control.master.phy.mdc_TRELLIS_FF_Q", "Q", "mdc$TRELLIS_IO_OUT", "posedge $glbnet$clock_ethernet",
                   [{"cell": "mdc$tr_io", "port": "I", "event": "<async>", "delay": [2.21, 2.29]}]),
        report_net("control.master.phy.mdio_out_TRELLIS_FF_Q", "Q", "control.mdio_out", "posedge $glbnet$clock_ethernet",
                   [{"cell": "mdio$tr_io", "port": "I", "event": "<async>", "delay": [2.47, 2.55]}]),
        report_net("control.mdio_release_TRELLIS_FF_Q", "Q", "control.mdio_release", "posedge $glbnet$clock_ethernet",
                   [{"cell": "mdio$tr_io", "port": "T", "event": "<async>", "delay": [1.53, 1.61]}]),
        report_net("mdio$tr_io", "O", "control.mdio_in", "<async>",
                   [{"cell": "control.master.phy.mdio_sync.stage_TRELLIS_FF_Q", "port": "M",
                     "event": "posedge $glbnet$clock_ethernet", "delay": [2.83, 2.83]}]),
    ]

    # rgmii transmit: every pin through its output delay, the clock edge-aligned on the Ethernet clock and 72 taps late
    transmit = [{"file": "routed", "path": cell_path("rgmii_tx_clock$tr_io$IOL", "connections", "CLK"), "set": [ethernet]},
                {"file": "routed", "path": cell_path("rgmii_tx_clock$tr_io$IOL", "parameters", "DELAY.DEL_VALUE"),
                 "set": "1001000"}]
    for pin in ("rgmii_tx_clock", "rgmii_tx_ctl", *(f"rgmii_txd[{i}]" for i in range(4))):
        transmit.append({"file": "routed", "path": cell_path(f"{pin}$tr_io$IOL", "parameters", "DELAY.OUTDEL"),
                         "set": "ENABLED"})

    busy_logic = {"type": "TRELLIS_COMB", "parameters": {"MODE": "LOGIC"}, "attributes": {"NEXTPNR_BEL": "X76/Y25/SLICEA"},
                  "port_directions": {"F": "output"}, "connections": {"F": cells["busy$tr_io"]["connections"]["I"]}}

    built = pins + flash + mdio + transmit
    invert_t = {"type": "TRELLIS_COMB", "parameters": {"MODE": "LOGIC"}, "attributes": {"NEXTPNR_BEL": "X51/Y2/SLICEA"},
                "port_directions": {"F": "output"}, "connections": {"F": [release]}}
    clock_logic = {"type": "TRELLIS_COMB", "parameters": {"MODE": "LOGIC"}, "attributes": {"NEXTPNR_BEL": "X20/Y80/SLICEB"},
                   "port_directions": {"F": "output"}, "connections": {"F": [900009]}}

    return {
        "pins_built": (
            "The excerpt with the pin cells of the current design as nextpnr 0.11.1 packs them, which must pass: an "
            "IDDRX1F at each trigger input, the SPI engine with its select and data in output registers and "
            "flash_miso in its input register at the pads and USRMCLK on PADDO, the MDIO master with the mdio "
            "buffer's T from a register, and the transmit pins through their output delays.",
            "pass", {"shows": "event_reset: IDDRX1F in its own I/O cell on clock_core, falling-edge sample on Q1"},
            built),
        "trigger_fabric": (
            "accept sampled by a fabric register on the falling edge, as in run 7, not in its I/O cell.",
            "accept: the pad feeds core.timing.accept_fall_TRELLIS_FF_Q.M, not one I/O logic cell alone", None,
            [delete_cell("accept$tr_io$IOL"),
             set_cell("core.timing.accept_fall_TRELLIS_FF_Q", cells["core.timing.accept_fall_TRELLIS_FF_Q"])]),
        "trigger_rising": (
            "event_reset taken from the IDDRX1F's Q0, the sample of the trigger's own launch edge.",
            "event_reset: event_reset$tr_io$IOL does not pass Q1, the falling-edge sample", None,
            [{"file": "routed", "path": cell_path("event_reset$tr_io$IOL", "connections", "RXDATA0"), "set": [900023]},
             {"file": "routed", "path": cell_path("event_reset$tr_io$IOL", "connections", "RXDATA1"), "delete": True},
             {"file": "routed", "path": cell_path("event_reset$tr_io$IOL", "port_directions", "RXDATA0"),
              "set": "output"}]),
        "trigger_inverted": (
            "accept's IDDRX1F on the inverted core clock, so that Q1 holds the rising-edge sample.",
            "accept: accept$tr_io$IOL takes its clock inverted, so Q1 holds the rising-edge sample", None,
            [{"file": "routed", "path": cell_path("accept$tr_io$IOL", "parameters", "CLKIMUX"), "set": "INV"}]),
        "trigger_fanout": (
            "crossing_reset sampled by a fabric register as well as by its IDDRX1F.",
            "crossing_reset: the pad feeds crossing_reset$tr_io$IOL.PADDI, core.timing.crossing_reset_fall_TRELLIS_FF_Q.M",
            None,
            [set_cell("core.timing.crossing_reset_fall_TRELLIS_FF_Q",
                      cells["core.timing.crossing_reset_fall_TRELLIS_FF_Q"])]),
        "flash_miso_fabric": (
            "flash_miso sampled by the SPI engine's fabric register, as in run 13, not in its I/O cell.",
            "flash_miso: the pad feeds flash.shift_in_TRELLIS_FF_Q.M, not one I/O logic cell alone", None,
            [delete_cell("flash_miso$tr_io$IOL"),
             {"file": "routed", "path": cell_path("flash.shift_in_TRELLIS_FF_Q", "connections", "M"),
              "set": [pad_in("flash_miso")]}]),
        "flash_miso_falling": (
            "flash_miso's input register on the falling Ethernet edge.",
            "flash_miso: flash_miso$tr_io$IOL samples on the falling edge, the budget needs the rising edge", None,
            [{"file": "routed", "path": cell_path("flash_miso$tr_io$IOL", "parameters", "CLKIMUX"), "set": "INV"}]),
        "flash_select_fabric": (
            "flash_cs_n driven by a fabric register, as in run 17, not by an output register in its I/O cell.",
            "flash_cs_n: the pad is driven by flash.select_n_TRELLIS_FF_Q.Q, not by its I/O logic cell", None,
            [delete_cell("flash_cs_n$tr_io$IOL"),
             {"file": "routed", "path": cell_path("flash_cs_n$tr_io", "connections"),
              "set": {"B": cells["flash_cs_n$tr_io"]["connections"]["B"], "I": [select]}},
             {"file": "routed", "path": cell_path("flash_cs_n$tr_io", "port_directions"),
              "set": {"B": "inout", "I": "input"}}]),
        "flash_data_falling": (
            "flash_mosi's output register on the falling Ethernet edge.",
            "flash_mosi: flash_mosi$tr_io$IOL launches on the falling edge, the budget needs the rising edge", None,
            [{"file": "routed", "path": cell_path("flash_mosi$tr_io$IOL", "parameters", "CLKOMUX"), "set": "INV"}]),
        "flash_clock_long": (
            "the flash clock register placed far from USRMCLK, 8.4 ns of route.",
            "flash clock: route 8.400 ns from flash.spi_clock_TRELLIS_FF_Q to USRMCLK, above the limit of 8 ns", None,
            [{"file": "report", "path": timing_path("flash.spi_clock", "endpoints", 0, "delay"), "set": [8.32, 8.4]}]),
        "flash_clock_logic": (
            "USRMCLK's clock input driven by a LUT instead of the SPI engine's clock register.",
            "flash clock: USRMCLK is driven by TRELLIS_COMB, not an ethernet register", None,
            [set_cell("flash.clock_gate_LUT4_Z", clock_logic),
             {"file": "routed", "path": cell_path("flash.clock_pin", "connections", "PADDO"), "set": [900009]}]),
        "mdio_enable_logic": (
            "the mdio buffer's T driven through the inverter that nextpnr adds to a tristate buffer, as in run 13.",
            "mdio enable: driven by TRELLIS_COMB mdio$tr_io$invert_T.F, not straight from a register", None,
            [set_cell("mdio$tr_io$invert_T", invert_t),
             {"file": "routed", "path": cell_path("control.mdio_release_TRELLIS_FF_Q", "connections", "Q"),
              "set": [900010]},
             {"file": "report", "path": timing_path("control.mdio_release", "driver"), "set": "mdio$tr_io$invert_T"},
             {"file": "report", "path": timing_path("control.mdio_release", "port"), "set": "F"}]),
        "busy_logic": (
            "busy driven through a LUT after busy_out instead of straight from the register.",
            "busy: driven by TRELLIS_COMB resets.busy_LUT4_Z.F, not straight from a register", None,
            [{"file": "routed", "path": cell_path("resets.busy_LUT4_Z"), "set": busy_logic},
             {"file": "report", "path": timing_path("busy$TRELLIS_IO_OUT", "driver"), "set": "resets.busy_LUT4_Z"},
             {"file": "report", "path": timing_path("busy$TRELLIS_IO_OUT", "port"), "set": "F"}]),
        "busy_core": (
            "busy launched from a core register, which stops with the crossing clock.",
            "busy: launched by posedge $glbnet$clock_core, the budget needs the monitor clock", None,
            [{"file": "report", "path": timing_path("busy$TRELLIS_IO_OUT", "event"),
              "set": "posedge $glbnet$clock_core"}]),
        "link_register": (
            "link_in[7] taken by a plain input register instead of its IDDRX2F.",
            "link_in[7]: link_in[7]$tr_io$IOL is in mode NONE, not IDDRX2", None,
            [{"file": "routed", "path": cell_path("link_in[7]$tr_io$IOL", "parameters", "IDDRXN.MODE"), "set": "NONE"},
             {"file": "routed", "path": cell_path("link_in[7]$tr_io$IOL", "parameters", "MODE"), "set": "IREG_OREG"}]),
        "link_fixed_delay": (
            "link_in[3] with its delay line tied off, so calibration cannot move it.",
            "link_in[3]: the delay line has LOADN, MOVE, DIRECTION tied off", None,
            [{"file": "routed", "path": cell_path("link_in[3]$tr_io$IOL", "connections", pin), "set": [ground]}
             for pin in ("LOADN", "MOVE", "DIRECTION")]),
        "processor_side": (
            "processor_out[12] on the right side given the left edge clock.",
            "processor_out[12]: ODDRX2 on the right side takes clock_edge_left and clock_word_right", None,
            [{"file": "routed", "path": cell_path("processor_out[12]$tr_io$IOL", "connections", "ECLK"),
              "set": cells["processor_out[0]$tr_io$IOL"]["connections"]["ECLK"]}]),
        "tx_clock_phase": (
            "rgmii_tx_clock on the 90 degree Ethernet clock, as before the output delays.",
            "rgmii_tx_clock: ODDRX1F clocked by clock_ethernet_90, the budget needs the ethernet clock", None,
            [{"file": "routed", "path": cell_path("rgmii_tx_clock$tr_io$IOL", "connections", "CLK"),
              "set": [ethernet_90]}]),
        "tx_clock_taps": (
            "rgmii_tx_clock delayed by 40 taps instead of 72.",
            "rgmii_tx_clock: output delay 40 taps, the budget needs 72", None,
            [{"file": "routed", "path": cell_path("rgmii_tx_clock$tr_io$IOL", "parameters", "DELAY.DEL_VALUE"),
              "set": "0101000"}]),
        "tx_delay_bypassed": (
            "rgmii_txd[2] leaving past its output delay, so that the delay cell's own delay no longer cancels.",
            "rgmii_txd[2]: the output delay cell is bypassed, so its fixed delay does not cancel", None,
            [{"file": "routed", "path": cell_path("rgmii_txd[2]$tr_io$IOL", "parameters", "DELAY.OUTDEL"),
              "set": "DISABLED"}]),
        "rx_delay": (
            "rgmii_rxd[2] with a fixed input delay that the budget does not have.",
            "rgmii_rxd[2]: input delay 0010100 is set, the budget has none", None,
            [{"file": "routed", "path": cell_path("rgmii_rxd[2]$tr_io$IOL", "parameters", "DELAY.DEL_VALUE"),
              "set": "0010100"}]),
        "reference_fabric": (
            "crossing_clock carried to its PLL through general routing.",
            f"crossing_clock: the clock reaches {pll} through 3 general routing wires", None,
            [{"file": "routed", "path": net_path("crossing_clock$TRELLIS_IO_IN", "attributes", "ROUTING"),
              "set": fabric_reference}]),
        "feedback_long": (
            "the crossing PLL's feedback routed through three more general wires.",
            "crossing PLL feedback: CLKOP reaches CLKFB through 6 general routing wires, limit 4", None,
            [{"file": "routed", "path": net_path(feedback, "attributes", "ROUTING"), "set": long_feedback}]),
        "unknown_port": (
            "a top-level output that no budget row covers.",
            "spare_out: no budget row covers this port", None,
            [{"file": "routed", "path": ["modules", "top", "ports", "spare_out"],
              "set": {"direction": "output", "bits": [900011]}},
             {"file": "routed", "path": cell_path("spare_out$tr_io"),
              "set": {"type": "TRELLIS_IO", "parameters": {"DIR": "OUTPUT"},
                      "attributes": {"NEXTPNR_BEL": "X40/Y95/PIOA", "IO_TYPE": "LVCMOS33"},
                      "port_directions": {"B": "inout"}, "connections": {"B": [900011]}}}]),
        "no_detail": (
            "a report written without --detailed-timing-report.",
            "has no detailed net timings", None,
            [{"file": "report", "path": ["detailed_net_timings"], "delete": True}]),
        "unparsed_event": (
            "a clock event that the check does not know.",
            "unparsed clock event 'rising clock_monitor'", None,
            [{"file": "report", "path": timing_path("busy$TRELLIS_IO_OUT", "event"), "set": "rising clock_monitor"}]),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", help="report.json of the routed seed; without it the committed excerpt is kept")
    parser.add_argument("--routed", help="routed.json of the same seed")
    parser.add_argument("--output", required=True, help="tests/cases/io_budget")
    args = parser.parse_args()

    if args.routed and args.report:
        with open(args.routed) as handle:
            design = json.load(handle)
        with open(args.report) as handle:
            report = json.load(handle)
        routed, timing = excerpt(design, report)
        os.makedirs(os.path.join(args.output, "excerpt"), exist_ok=True)
        for name, content, flat in (("routed", routed, 4), ("report", timing, 2)):
            with open(os.path.join(args.output, "excerpt", f"{name}.json"), "w") as handle:
                handle.write(layout(content, flat) + "\n")
    else:
        with open(os.path.join(args.output, "excerpt", "routed.json")) as handle:
            routed = json.load(handle)

    for name, (comment, expect, extra, edits) in recipes(routed).items():
        extra = extra or ({} if name == "pins_built" else {"base": "pins_built"})
        recipe = {"comment": f"{comment} Written by tests/cases/io_budget/make_cases.py for the excerpt of seed 1 "
                             f"of run 7, to which tests/cases/io_budget/plant.py applies the edits.",
                  "expect": expect, **extra, "edits": edits}
        with open(os.path.join(args.output, f"{name}.json"), "w") as handle:
            handle.write(layout(recipe, 2) + "\n")


if __name__ == "__main__":
    main()
