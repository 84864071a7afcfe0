# spy memories of spy_buffers alone on the sites that flow/pnr/floorplan.py gives them in the image

import json
import os
import re

HALF = 64
PROCESSORS = 16

# memories of each unit in the image, which take their sites in the order of the units' pad rows
FIFO_MEMORIES = 3
SPY_MEMORIES = 1
BUFFER_MEMORIES = 4

database = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
with open(os.path.join(database, "ECP5", "LFE5U-85F", "iodb.json")) as handle:
    balls = json.load(handle)["packages"]["CABGA554"]

sites = {}
with open(os.environ.get("SPY_LPF", "constraints/driffield_mux.lpf")) as handle:
    for line in handle:
        match = re.match(r'\s*LOCATE COMP "(link_in|processor_out)\[([0-9]+)\]" SITE "([A-Z0-9]+)"', line)
        if match:
            sites[(match.group(1), int(match.group(2)))] = balls[match.group(3)]

memories = {}
for name, cell in ctx.cells:
    match = re.match(r"link\[([0-9]+)\]\.writer\.", name)
    if str(cell.type) == "DP16KD" and match:
        memories.setdefault(int(match.group(1)), []).append(name)
links = len(memories)
if links == 0 or sorted(memories) != list(range(links)):
    raise RuntimeError(f"spy sites: writer memories found for links {sorted(memories)}")

# units with their pad, memory count and the spy memory's place among them
units = []
for link in range(links):
    units.append((sites[("link_in", link)], FIFO_MEMORIES + SPY_MEMORIES, link))
for processor in range(PROCESSORS):
    units.append((sites[("processor_out", processor)], BUFFER_MEMORIES, None))

free = {}
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "DP16KD":
        x, y = map(int, re.match(r"X([0-9]+)/Y([0-9]+)/", str(bel)).groups())
        free.setdefault((x >= HALF, y), []).append((x, str(bel)))

# each unit takes the row nearest its pad that has room, at the sites nearest the edge
for pad, count, link in sorted(units, key=lambda unit: unit[0]["row"]):
    right = pad["col"] >= HALF
    choices = []
    for (side, row), row_sites in free.items():
        if side == right and len(row_sites) >= count:
            chosen = sorted(row_sites, reverse=right)[:count]
            choices.append((abs(row - pad["row"]), row, chosen))
    if not choices:
        raise RuntimeError(f"spy sites: no memory row has room for a unit at pad row {pad['row']}")
    _, row, chosen = min(choices)
    for site in chosen:
        free[(right, row)].remove(site)
    if link is not None:
        bel = chosen[FIFO_MEMORIES][1]
        for name in memories[link]:
            ctx.cells[name].setAttr("BEL", bel)
        print(f"spy sites: link {link} memory at {bel}")
