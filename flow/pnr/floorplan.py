# regions of the edge units and sites of their memories, set by nextpnr before placement (--pre-place)

import json
import math
import os
import re

HALF = 64
FILL = 0.7

# Regions are set only with FLOORPLAN_REGIONS=1. With them the strict legalisation
# of nextpnr 0.11.1's static placer did not finish on the full-size netlist, and
# its analytic placer stopped on a cell it could not bring into its region.
REGIONS = os.environ.get("FLOORPLAN_REGIONS") == "1"
CELLS_PER_TILE = 8
LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")

# pad locations come from the Trellis database that nextpnr itself was built from
database = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
with open(os.path.join(database, "ECP5", "LFE5U-85F", "iodb.json")) as handle:
    balls = json.load(handle)["packages"]["CABGA554"]

# unit patterns, with the clock-domain filter of mixed-clock units
RECEIVER, PORT, SEQUENCER = "receiver", "port", "sequencer"
PATTERNS = [
    (re.compile(r"link\[([0-9]+)\]\."), RECEIVER, False),
    (re.compile(r"core\.link\[([0-9]+)\]\.fifo\."), RECEIVER, True),
    (re.compile(r"core\.processor\[([0-9]+)\]\.port\."), PORT, True),
    (re.compile(r"sequencing\[([0-9]+)\]\."), SEQUENCER, False),
]
PADS = {"link_in": RECEIVER, "processor_out": PORT}
COLUMNS = ((RECEIVER,), (PORT,))
MEMORIES = [
    (re.compile(r"core\.link\[([0-9]+)\]\.fifo\."), RECEIVER),
    (re.compile(r"core\.spy\.link\[([0-9]+)\]\.writer\."), RECEIVER),
    (re.compile(r"core\.processor\[([0-9]+)\]\.port\.buffer\."), PORT),
]
WORD_CLOCK = re.compile(r"(\$glbnet\$)?clock_word_(left|right)$")
RAM_WRITE_PINS = ("WCK", "WRE", "WD", "WAD0", "WAD1", "WAD2", "WAD3")
MEMORY_PIN = re.compile(r"(AD|DI|CE|OCE|WE|RST|CS)([AB])[0-9]*$")


class FloorplanError(Exception):
    pass


def location(bel):
    x, y = re.match(r"X([0-9]+)/Y([0-9]+)/", str(bel)).groups()
    return int(x), int(y)


def each(vector):
    # the iterator of a bound vector is not iterable itself, so a for loop over it fails
    iterator = iter(vector)
    while True:
        try:
            yield next(iterator)
        except StopIteration:
            return


def net_name(cell, port):
    if port not in cell.ports or cell.ports[port].net is None:
        return None
    return cell.ports[port].net.name


def sink_clock(cell, port):
    kind = str(cell.type)
    if kind == "TRELLIS_FF":
        return net_name(cell, "CLK")
    if kind == "TRELLIS_COMB" and port in RAM_WRITE_PINS:
        return net_name(cell, "WCK")
    if kind == "DP16KD":
        match = MEMORY_PIN.match(port)
        return net_name(cell, "CLK" + match.group(2)) if match else None
    if kind in ("IOLOGIC", "SIOLOGIC"):
        return net_name(cell, "CLK")
    return None


# clock nets of the registers and memories that a cell's outputs reach through logic
reached = {}


def domains(cell):
    name = cell.name
    if name in reached:
        return reached[name]
    reached[name] = frozenset()
    found = set()
    for port, info in cell.ports:
        if info.net is None or str(info.type) != "PortType.PORT_OUT":
            continue
        for user in each(info.net.users):
            if user.cell is None:
                continue
            clock = sink_clock(user.cell, user.port)
            if clock is not None:
                found.add(clock)
            elif str(user.cell.type) in ("TRELLIS_COMB", "TRELLIS_RAMW"):
                found |= domains(user.cell)
    reached[name] = frozenset(found)
    return reached[name]


def word_side(cell):
    # returns left, right or None
    if str(cell.type) == "TRELLIS_FF":
        clocks = {net_name(cell, "CLK")}
    else:
        clocks = domains(cell)
    sides = {WORD_CLOCK.match(clock).group(2) if clock and WORD_CLOCK.match(clock) else None for clock in clocks}
    return sides.pop() if len(sides) == 1 else None


# device: logic tiles by row and free memory sites by side and row
logic_rows = {}
free = {}
registers = []
flash_clock_site = None
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    if kind == "TRELLIS_COMB":
        x, y = location(bel)
        logic_rows.setdefault(y, set()).add(x)
    elif kind == "TRELLIS_FF" and ctx.checkBelAvail(bel):
        registers.append((location(bel), str(bel)))
    elif kind == "USRMCLK":
        flash_clock_site = location(bel)
    elif kind == "DP16KD" and ctx.checkBelAvail(bel):
        x, y = location(bel)
        free.setdefault((x >= HALF, y), []).append((x, str(bel)))
top, bottom = min(logic_rows), max(logic_rows)
first_column = min(min(columns) for columns in logic_rows.values())
last_column = max(max(columns) for columns in logic_rows.values())


def tiles(x0, y0, x1, y1):
    return sum(sum(1 for x in logic_rows.get(y, ()) if x0 <= x <= x1) for y in range(y0, y1 + 1))


def owner(name):
    for number, (pattern, unit, word_only) in enumerate(PATTERNS):
        match = pattern.match(name)
        if match:
            return number, (unit, int(match.group(1)))
    return None, None


def shared(cell, key):
    # A cell named after one unit can drive another (synthesis names a merged or
    # remapped cell after one of its nets), so such a cell is left to the placer
    # rather than held away from half of its loads.
    for port, info in cell.ports:
        if info.net is None or str(info.type) != "PortType.PORT_OUT":
            continue
        for user in each(info.net.users):
            if user.cell is not None and owner(user.cell.name)[1] not in (None, key):
                return True
    return False


# pads, unit cells and memories
pads = {}
units = {}
sides = {}
parts = set()
memories = {}
left_free = {}
for name, cell in ctx.cells:
    match = re.match(r"(link_in|processor_out)\[([0-9]+)\]\$tr_io$", name)
    if match:
        ball = balls[cell.attrs["LOC"]]
        pads[(PADS[match.group(1)], int(match.group(2)))] = (ball["col"], ball["row"])
    kind = str(cell.type)
    if kind == "DP16KD":
        for pattern, unit in MEMORIES:
            match = pattern.match(name)
            if match:
                memories.setdefault((unit, int(match.group(1))), []).append(name)
    if kind not in LOGIC or cell.bel:
        continue
    number, key = owner(name)
    if key is None:
        continue
    side = word_side(cell)
    if PATTERNS[number][2] and side is None:
        continue
    parts.add((number, key))
    if shared(cell, key):
        left_free[key[0]] = left_free.get(key[0], 0) + 1
        continue
    units.setdefault(key, []).append(name)
    if side is not None:
        sides.setdefault(key, set()).add(side)

# every kind, every pattern of a unit and every unit's pad must be found
for unit in (RECEIVER, PORT, SEQUENCER):
    if not any(key[0] == unit for key in units):
        raise FloorplanError(f"floorplan: no {unit} cells found")
for number, (pattern, unit, word_only) in enumerate(PATTERNS):
    for key in sorted(units):
        if key[0] == unit and (number, key) not in parts:
            raise FloorplanError(f"floorplan: {unit} {key[1]} has no cells matching {pattern.pattern}")
for key in sorted(units):
    if key[0] != SEQUENCER and key not in pads:
        raise FloorplanError(f"floorplan: {key[0]} {key[1]} has no pad")
    if len(sides.get(key, ())) != 1:
        raise FloorplanError(f"floorplan: {key[0]} {key[1]} has no single word clock ({sorted(sides.get(key, ()))})")
    if key in pads and sides[key] != {"right" if pads[key][0] >= HALF else "left"}:
        raise FloorplanError(f"floorplan: {key[0]} {key[1]} is clocked from the other side of its pad")
for key in sorted(pads):
    if key[0] == PORT and key not in units:
        raise FloorplanError(f"floorplan: port {key[1]} has a pad but no cells")

def chain(cell):
    # carry chains run along a row, eight cells to a tile, so they set the least width of a region
    while "FCI" in cell.ports and cell.ports["FCI"].net is not None and str(cell.ports["FCI"].net.driver.port) == "FCO":
        cell = cell.ports["FCI"].net.driver.cell
    length = 1
    while "FCO" in cell.ports and cell.ports["FCO"].net is not None:
        following = [user.cell for user in each(cell.ports["FCO"].net.users) if user.port == "FCI"]
        if not following:
            break
        cell = following[0]
        length += 1
    return length


# region size of a kind, from its largest unit
counts = {}
for key, names in units.items():
    count = {kind: 0 for kind in LOGIC}
    for name in names:
        count[str(ctx.cells[name].type)] += 1
    counts[key] = count

need = {}
largest = {}
breadth = {}
for key, names in units.items():
    for name in names:
        cell = ctx.cells[name]
        if "FCO" in cell.ports and cell.ports["FCO"].net is not None:
            breadth[key[0]] = max(breadth.get(key[0], 1), math.ceil(chain(cell) / CELLS_PER_TILE))
for unit in (RECEIVER, PORT, SEQUENCER):
    largest[unit] = max((counts[key] for key in counts if key[0] == unit),
                        key=lambda count: max(count["TRELLIS_COMB"], count["TRELLIS_FF"]))
    count = largest[unit]
    demand = max(count["TRELLIS_COMB"] / CELLS_PER_TILE, count["TRELLIS_FF"] / CELLS_PER_TILE, count["TRELLIS_RAMW"])
    need[unit] = math.ceil(demand / FILL)


def grow(x0, x1, start, step, amount):
    # rows from start, downwards (step 1) or upwards (-1), until amount logic tiles are covered
    end = start
    while tiles(x0, min(start, end), x1, max(start, end)) < amount:
        end += step
        if end < top or end > bottom:
            return None
    return end


def stack(items, x0, x1):
    # bands in pad order, each centred on its pad row where the bands above allow,
    # then pushed up from the bottom edge if the last ones run over it
    bands = []
    cursor = top
    for row, amount, key in items:
        height = math.ceil(amount / (x1 - x0 + 1))
        start = max(cursor, row - height // 2)
        end = grow(x0, x1, start, 1, amount)
        if end is None:
            end = bottom + 1
        bands.append([start, end, amount, key])
        cursor = end + 1
    limit = bottom
    for band in reversed(bands):
        if band[1] <= limit:
            break
        band[1] = limit
        band[0] = grow(x0, x1, limit, -1, band[2])
        if band[0] is None:
            return None
        limit = band[0] - 1
    return bands


# bands along each edge in columns of unit kinds, the first column at the edge,
# each column the narrowest that holds its units
regions = {}
reserved = []
for right in (False, True):
    edge = last_column if right else first_column
    for kinds in COLUMNS:
        items = []
        for key, (x, y) in pads.items():
            if (x >= HALF) != right or key[0] not in kinds:
                continue
            if key not in units:
                reserved.append(key)
            items.append((y, need[key[0]], key))
        items.sort()
        width = max([math.ceil(sum(amount for _, amount, _ in items) / len(logic_rows))]
                    + [breadth.get(kind, 1) for kind in kinds])
        while True:
            x0, x1 = (edge - width + 1, edge) if right else (edge, edge + width - 1)
            bands = stack(items, x0, x1)
            if bands:
                break
            width += 1
            if width > HALF // 2:
                raise FloorplanError(f"floorplan: the {' and '.join(kinds)} units of the "
                                     f"{'right' if right else 'left'} side do not fit")
        for start, end, amount, key in bands:
            regions[key] = (x0, start, x1, end)
        edge = x0 - 1 if right else x1 + 1

    # the sequencer stands inwards of the bands, level with the middle of the side's links
    for key in units:
        if key[0] != SEQUENCER or sides[key] != {"right" if right else "left"}:
            continue
        rows = [y for (unit, _), (x, y) in pads.items() if unit == RECEIVER and (x >= HALF) == right]
        middle = round(sum(rows) / len(rows))
        across = max(math.ceil(math.sqrt(need[SEQUENCER])), breadth.get(SEQUENCER, 1))
        inner = (edge - across + 1, edge) if right else (edge, edge + across - 1)
        start = middle
        end = middle
        while tiles(inner[0], start, inner[1], end) < need[SEQUENCER]:
            if start == top and end == bottom:
                raise FloorplanError(f"floorplan: sequencer {key[1]} does not fit")
            start, end = max(top, start - 1), min(bottom, end + 1)
        regions[key] = (inner[0], start, inner[1], end)

# no two regions share a tile
boxes = sorted(regions.items())
for index, (first, a) in enumerate(boxes):
    for second, b in boxes[index + 1:]:
        if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
            raise FloorplanError(f"floorplan: regions of {first} and {second} overlap")

# regions and their cells
if REGIONS:
    for key, names in units.items():
        name = f"{key[0]}_{key[1]}"
        x0, y0, x1, y1 = regions[key]
        ctx.createRectangularRegion(name, x0, y0, x1, y1)
        for cell in names:
            ctx.constrainCellToRegion(cell, name)
            ctx.cells[cell].setAttr("FLOORPLAN_REGION", f"{name} {x0} {y0} {x1} {y1}")

for unit in (RECEIVER, PORT, SEQUENCER):
    keys = [key for key in units if key[0] == unit]
    shapes = sorted({(regions[key][2] - regions[key][0] + 1, regions[key][3] - regions[key][1] + 1) for key in keys})
    count = largest[unit]
    room = ""
    if unit == RECEIVER and reserved:
        room = "; room kept for " + " and ".join(f"link {index}" for _, index in sorted(reserved))
    print(f"floorplan: {len(keys)} {unit} regions of {', '.join(f'{w}x{h}' for w, h in shapes)} tiles, "
          f"{sum(len(units[key]) for key in keys)} cells; the largest {unit} has {count['TRELLIS_COMB']} LUT4, "
          f"{count['TRELLIS_FF']} FF and {count['TRELLIS_RAMW']} RAM write ports, {need[unit]} tiles at "
          f"{FILL} fill; {left_free.get(unit, 0)} cells driving other units left free{room}")

# Anchors. Without regions nothing holds a receiver at its pad. In run 29 the
# receivers of the middle rows, whose pads lie closest together, were placed 22
# to 47 tiles from them. The receivers of the links named in
# FLOORPLAN_ANCHOR_LINKS get anchors: registers of each of their four stages,
# fixed in a strip of the receiver's band, the phase stage at the pad and the
# framer innermost, as many a stage as the band has eight tiles, up to twelve,
# one to a tile, so that no two anchors need one slice's clock, set or
# enable. Anchors are taken only from registers loaded through M: the packer
# pairs a register whose DI a LUT drives with that LUT, and with such a
# register fixed nextpnr 0.11.1 stopped on an assertion at the start of its
# annealing refinement. Anchoring every receiver was tried and put every one
# within 20 tiles of its pad, but cost the core clock's placement estimate
# 10 to 20% (doc/floorplan.rst, Anchors).
STAGES = ("phase", "gearbox", "decoder", "framer")
PER_STAGE = 12
TILES_PER_ANCHOR = 8
anchor_links = sorted({int(word) for word in os.environ.get("FLOORPLAN_ANCHOR_LINKS", "").split()})
anchor_bels = set()
if anchor_links and not REGIONS:
    register_sites = {}
    for place, bel in registers:
        register_sites.setdefault(place, []).append(bel)
    for place in register_sites:
        register_sites[place].sort()

    def anchor_site(x, y, region):
        # the free register tile of the region nearest (x, y)
        x0, y0, x1, y1 = region
        options = [(abs(px - x) + abs(py - y), px, py) for (px, py) in register_sites
                   if x0 <= px <= x1 and y0 <= py <= y1 and register_sites[(px, py)]]
        if not options:
            raise FloorplanError(f"floorplan: no free register tile in region {region}")
        _, px, py = min(options)
        bel = register_sites[(px, py)][0]
        del register_sites[(px, py)]
        anchor_bels.add(bel)
        return bel

    absent = []
    for link in anchor_links:
        key = (RECEIVER, link)
        if key not in units:
            absent.append(link)
            continue
        region = regions[key]
        x0, y0, x1, y1 = region
        right = next(iter(sides[key])) == "right"
        per_stage = min(PER_STAGE, tiles(*region) // TILES_PER_ANCHOR)
        loaded = sorted(name for name in units[key] if str(ctx.cells[name].type) == "TRELLIS_FF"
                        and net_name(ctx.cells[name], "DI") is None)
        for column, stage in enumerate(STAGES):
            prefix = f"link[{link}].receiver.{stage}."
            names = [name for name in loaded if name.startswith(prefix)]
            if len(names) < per_stage or per_stage == 0:
                raise FloorplanError(f"floorplan: receiver {link} has {len(names)} registers loaded through M "
                                     f"under {prefix}, fewer than the {max(per_stage, 1)} anchors of a stage")
            across = (column + 0.5) * (x1 - x0 + 1) / len(STAGES)
            x = round(x1 - across) if right else round(x0 + across)
            for row in range(per_stage):
                name = names[(2 * row + 1) * len(names) // (2 * per_stage)]
                bel = anchor_site(x, round(y0 + (row + 0.5) * (y1 - y0 + 1) / per_stage), region)
                ctx.cells[name].setAttr("BEL", bel)
                ctx.cells[name].setAttr("FLOORPLAN_ANCHOR", f"{RECEIVER}_{link} {x0} {y0} {x1} {y1}")
    absence = f"; no receiver for link {' and link '.join(map(str, absent))}" if absent else ""
    print(f"floorplan: {len(anchor_bels)} registers anchored in the bands of "
          f"{len(anchor_links) - len(absent)} receivers{absence}")

# Memories go on one row, the row and its sites nearest the edge chosen for the
# least distance beyond the unit's region, counted in rows and columns. Without
# regions the target is the pad's row across the whole side, which gives the row
# nearest the pad.
for unit in sorted(memories):
    if unit not in units:
        raise FloorplanError(f"floorplan: memories of {unit[0]} {unit[1]} have no unit")
targets = {}
for unit in memories:
    x, y = pads[unit]
    targets[unit] = regions[unit] if REGIONS else (HALF, y, last_column, y) if x >= HALF else (first_column, y, HALF - 1, y)
placed = 0
for unit in sorted(memories, key=lambda unit: targets[unit][1] + targets[unit][3]):
    x0, y0, x1, y1 = targets[unit]
    right = x0 >= HALF
    choices = []
    for (side, row), sites in free.items():
        if side != right or len(sites) < len(memories[unit]):
            continue
        sites = sorted(sites, reverse=right)[:len(memories[unit])]
        across = max(x0 - x for x, _ in sites) if right else max(x - x1 for x, _ in sites)
        choices.append((max(y0 - row, row - y1, 0) + max(across, 0), abs(2 * row - y0 - y1), row, sites))
    if not choices:
        raise FloorplanError(f"floorplan: no memory row has room for {unit[0]} {unit[1]}")
    distance, _, row, sites = min(choices)
    for name, (x, bel) in zip(sorted(memories[unit]), sites):
        ctx.cells[name].setAttr("BEL", bel)
        free[(right, row)].remove((x, bel))
        placed += 1

print(f"floorplan: {placed} memories of {len(memories)} units placed beside their "
      f"{'regions' if REGIONS else 'pads'}")
if not REGIONS:
    print("floorplan: regions planned but not set, FLOORPLAN_REGIONS is not 1")

# The register that drives USRMCLK goes on the register site nearest it. Its
# route to USRMCLK ends at no register, so nextpnr does not time it and the
# placer left it up to 8.3 ns long (run 24); the interface budget of the flash
# clock limits it.
drivers = []
for name, cell in ctx.cells:
    if str(cell.type) == "USRMCLK":
        # the packer renames USRMCLKI to PADDO
        port = next((key for key in ("PADDO", "USRMCLKI") if key in cell.ports), None)
        net = cell.ports[port].net if port is not None else None
        driver = net.driver.cell if net is not None else None
        if driver is None or str(driver.type) != "TRELLIS_FF":
            raise FloorplanError(f"floorplan: USRMCLK {name} is not driven by a register")
        drivers.append(driver)
if drivers:
    if flash_clock_site is None:
        raise FloorplanError("floorplan: the device has no USRMCLK site")
    x0, y0 = flash_clock_site
    (x, y), bel = min((item for item in registers if item[1] not in anchor_bels),
                      key=lambda item: (abs(item[0][0] - x0) + abs(item[0][1] - y0), item[1]))
    drivers[0].setAttr("BEL", bel)
    print(f"floorplan: flash clock register {drivers[0].name} on {bel}, "
          f"{abs(x - x0) + abs(y - y0)} tiles from USRMCLK at X{x0}/Y{y0}")
