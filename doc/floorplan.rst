Floorplan
=========

The units that talk to the LVDS pairs sit at the left and right edges of the
die, beside their pads. The memories of every alignment FIFO and output buffer
are fixed before placement on the memory row nearest their unit, on its own
side. Every link receiver, with the write side of its alignment FIFO, every
output port's word-clock side and each side's phase sequencer has a
rectangular placement region planned for it at that edge. The crossbar, the
event builder, the control block and the core-clock sides of the FIFOs and
ports are left to the placer, which puts them in the middle of the die between
the two edges.

``flow/pnr/floorplan.py`` fixes the memories and plans the regions. nextpnr
runs it after packing and before placement (``--pre-place``), so it sees the
packed cells (``TRELLIS_COMB``, ``TRELLIS_FF``, ``TRELLIS_RAMW``, ``DP16KD``)
and their nets. Pad positions come from the Trellis database that nextpnr was
built from (``ECP5/LFE5U-85F/iodb.json`` under ``TRELLIS_DB``).

The regions are handed to nextpnr only when the environment sets
``FLOORPLAN_REGIONS=1``. With nextpnr-ecp5 0.11.1 no placement of the
full-size netlist with regions finished. In every variant tried, the static
placer's strict legalisation was still running after 14 to 32 minutes, where
it takes 20 seconds without regions, and the analytic placer stopped on a cell
that it could not bring into its region (``runs/pnr-floorplan.md``).
``make pnr`` therefore runs without regions, and the script still finds every
unit, plans and checks its region and prints the plan.

Device
------

The LFE5U-85F has 10,455 logic tiles in columns 2 to 124 and rows 2 to 93.
Rows 10, 34 and 58 hold the multipliers and rows 22, 46, 70 and 82 the
``DP16KD`` memories, 28 sites a row left of column 64 and 24 to the right of
it. A logic tile holds eight ``LUT4``, eight registers and one write port of
distributed memory. The pads of the links and processors are in the PIC
columns 0 and 126, on the rows given in the pin and bank plan.

Memories
--------

The three ``DP16KD`` of each alignment FIFO, with the input spy memory of the
same link, and the four of each output buffer are fixed on one memory row of
their side, at the free sites nearest the edge. The units are taken in the
order of their pad rows, and each takes the row nearest its pad that still has
room. The ten other memories (two of the builder's accept queue, the Ethernet
frame and reply memories, four of the register file and two of the event spy)
are placed freely.

The input spy memory is written on its link's word clock by the spy writer
beside the receiver, like the FIFO's write side. Placed freely, it went to the
middle row of the die and in half the links of the small design below to the
other side, so every spy record crossed the die on the word clock.

The word-clock side of each FIFO and buffer then stays at the edge with its
receiver or transmitter, and the core-clock side crosses the die, where the
FIFO read register, the crossbar input register and the buffer write stages
share the distance.

The spy memory's read port is on the core clock. In run 13 of
``runs/pnr-full-size.md`` (commit ba149f2) its output was not registered, and
the read of link 3's spy memory, at the die's edge, through the spy's 20-link
read multiplexer into a register at mid-die was the worst core-clock path on
all four seeds, 2.4 to 4.7% over the period: keeping the spy memory beside the
writer had moved the long path from the word clock to the core clock. The
memory now reads through its own output register, and the links of each side
are selected into a register before the side is chosen in the middle
(specification, Spy buffers, Read path). ``make spy-ooc`` times the spy alone
with every spy memory on the site that this floorplan gives it. No full-size
run has been made since.

``runs/pnr-run13-placement.png`` shows seed 1 of that run, placed with the
memories fixed and no regions: the crossbar fills the middle of the die, the
receivers and the FIFOs' write sides lie along the left and right edges beside
their pads, and the output ports fill the corners.

With regions set, each unit's memories go instead to the row and edge sites
that lie nearest its region, counting the rows from the region and the columns
past its inner edge, and the units are taken in the order of their regions'
middle rows.

Cells of a region
-----------------

A cell belongs to a unit by its hierarchical name. The patterns name the
generate blocks and instances of the top level, not registers, so that they
hold while the units change inside.

================  ===================================  ==========================
Region            Cells                                Domain filter
================  ===================================  ==========================
receiver k        ``link[k].*``                        none
                  ``core.link[k].fifo.*``              the side's word clock
port p            ``core.processor[p].port.*``         the side's word clock
sequencer s       ``sequencing[s].*``                  none
================  ===================================  ==========================

Only logic cells belong to a region. Cells that nextpnr has already placed
(pads, gearing and delay cells, clock cells) and the memories do not.

The domain filter separates the word-clock side of the FIFOs and ports from
their core-clock side, which the names do not show. A register is in the
domain of its clock net. A ``LUT4`` or distributed-memory cell is in the
domain of the registers, memory ports and distributed-memory write ports that
its outputs reach through other logic. A cell whose loads are in more than one
domain, or in none, stays free.

A cell that drives a cell of another unit also stays free, because synthesis
names a merged or remapped cell after one of its nets, so that its name need
not tell where it belongs. In the netlist of commit 9061263 there are 490 such
cells under the receivers' names, for example a ``LUT4`` named after link 9
that feeds a register of link 2, and 72 sequencer registers that drive the
receivers directly.

Sizes
-----

A region holds its unit at a fill of 0.7, the density to which nextpnr's
static placer spreads the cells and close to the 0.68 of the whole die, so a
region is neither denser nor emptier than its surroundings. The demand of a
unit in tiles is the largest of its ``LUT4`` count divided by eight, its
register count divided by eight and its count of distributed-memory write
ports, and its region needs that demand divided by 0.7 in logic tiles. All
regions of a kind are sized for the largest unit of the kind, and none is
narrower than the longest carry chain of its kind, which runs along a row at
eight cells a tile.

Layout
------

On each side the regions form two columns beside the edge: the receivers at
the edge and the ports inside them. A column is cut into bands, one per pad of
its kind, in the order of the pad rows. Each band is centred on its pad row
where the bands above leave room, and the bands that would run past row 93 are
pushed up. The column is the narrowest whose bands fit between rows 2 and 93.
The sequencer is nearly square and stands inside the port column, centred on
the mean pad row of the side's links, because it drives every receiver of its
side.

No two regions share a tile, since the bands of a column follow each other and
the columns and sequencers stand side by side. The script checks this before
it creates the regions.

The netlist of commit 9061263 gives these regions:

==========  =====  ==========  ==========  =======  ==========  =============
Region      Count  Largest     Largest     Tiles    Shape,      Columns,
                   unit,       unit,       needed   tiles       left / right
                   ``LUT4``    registers
==========  =====  ==========  ==========  =======  ==========  =============
receiver    20     593         421         106      16 x 7,     2-17 /
                                                    16 x 8      109-124
port        16     666         434         119      12 x 10,    18-29 /
                                                    12 x 11     97-108
sequencer   2      732         327         131      12 x 11     30-41 /
                                                                85-96
==========  =====  ==========  ==========  =======  ==========  =============

Each sequencer also holds 13 distributed-memory write ports, and both cover
rows 47 to 57.

Reserved links
--------------

The pads of the reserved links 20 (left, row 44) and 21 (right, row 44) get a
band of the receiver size in the receiver column, as every other link pad
does, (2, 41)-(17, 48) on the left and (109, 41)-(124, 48) on the right. While
``LINKS`` is 20 no cell belongs to them and the band stays free of regions.
On the netlist of commit 9061263 synthesized with ``-G LINKS=22`` the two
links get their regions in these bands and every other receiver region stays
where it is. The ports grow by 11 ``LUT4``, so their column widens by one
tile and the sequencers move one column inwards, and all 130 memories of 38
units find sites.

Placement at 22 links
---------------------

Run 29 of ``runs/pnr-full-size.md`` placed the 22-link image of commit
``bbe7b54`` with the memories fixed and no regions, and met every clock on
all four seeds. ``runs/pnr-run29-placement.png`` shows seed 1. The output
ports fill the corners, the crossbar's lanes the middle of the die, and the
FIFOs and receivers the left and right sides.

The receivers of links 20 and 21 are not beside their pads. On seed 1 the
median tile of link 20's receiver is X17/Y21, 40 tiles from its pad at
X0/Y44, and link 21's is X106/Y28, 36 tiles from X126/Y44, and the other
seeds place them 37 to 47 tiles away (``scripts/receiver_places.py`` on the
routed netlists). The receivers of links 0, 9 and 19, whose pads are also in
the middle rows, are 31 to 42 tiles away on seed 1, and every other receiver
5 to 25. Without regions nothing holds a receiver at its pad. On seed 1 link
20's receiver is stretched between three anchors: its sampling registers run
along column 2 from row 43 to row 23, its FIFO memories are at X31 to X35 on
memory row 46 (the sites nearer the edge on that row hold the memories of
links taken before it), and the left sequencer, which commands every
receiver of the side, was placed in the top corner (median X13/Y7, the right
one X120/Y9). The gearbox and decoder lie near X3 to X9 and rows 17 to 19,
the phase unit at X19/Y21, toward the sequencer, and the framer at X32/Y28,
toward the FIFO. The word clocks still meet with 5.8 to 11.9 % of margin.

Run 31 placed the same RTL (commit ``e763c9f``) with the receivers of links
20 and 21 anchored (Anchors, below). ``runs/pnr-run31-placement.png`` shows
its seed 1, the 22-link placement of release 2.0. Link 20's receiver lies at
X8/Y39 on seed 1, 13 tiles from its pad, and link 21's at X120/Y41, 9 tiles
from its pad, and 12 to 13 and 10 tiles away on the other seeds. Seeds 1 and
2 meet every clock; seed 4 misses the core clock and seed 3 the Ethernet
clock (``runs/pnr-full-size.md``, Run 31).

Two other memory placements were tried on the netlist of run 29 up to the
memory placement only, and not routed. Each unit's cost on a row is counted
as the rows from its pad plus the columns from the edge to its farthest site.
Taking the units in pad order with that cost let the ports and links taken
first fill the edge sites of row 46, left link 20 at X31 to X37 and sent link
9's memories to row 70, 29 rows from its pad. Giving every unit of a side its
slot at once, with the least total cost, put link 20 at X13 to X19 but link 9
at X40 to X46, and its total, 1,218, is hardly below the 1,232 of run 29's
placement. A side has 19 units of four memories and four rows of seven slots
on the left or six on the right, so only four units a side can have an edge
slot, and a better place for one middle-row link is a worse one for another.
Both placements were dropped.

Anchors
-------

Without regions nothing holds a receiver at its pad, and the receivers whose
pads lie in the crowded middle rows of each edge (eight pads of links and
ports between rows 35 and 56 on the left) were placed 22 to 47 tiles away in
run 29. ``make pnr`` therefore anchors the receivers of the links in
``PNR_ANCHOR_LINKS``, by default the eight links whose pads lie in the middle
rows (0, 7, 9, 10, 17, 19, 20 and 21). Runs 31 to 33 anchored links 20 and
21 only, the two links on the pairs kept free at 20 links. The script reads the list from
``FLOORPLAN_ANCHOR_LINKS`` and, for each of these receivers, fixes registers
of its four stages (``phase``, ``gearbox``, ``decoder``, ``framer``) in four
strips of the receiver's band, the phase stage at the pad and the framer
innermost: as many registers a stage as the band has eight logic tiles, up to
twelve, spread through the stage's registers in name order and one to a tile,
so that no two anchors share a slice. The placer draws the rest of each stage
to its anchors. A link that the image does not have (links 20 and 21 at 20
links) is named in the script's line and gets no anchors.

Anchors are taken only from registers loaded through the slice's M input.
The packer pairs a register whose DI is driven by a LUT with that LUT, and
with such a register fixed nextpnr 0.11.1 stopped on an assertion
(``slot == nullptr``) at the start of its annealing refinement. A stage with
fewer registers loaded through M than it needs anchors stops the script.

``runs/pnr-floorplan.md`` (Anchors at 22 links) lists the placements tried on
run 29's netlist before the choice; none of them was routed. With two anchors
a stage the receivers stayed drawn away from their pads; with six or twelve a
stage on every receiver every receiver lay within 20 tiles of its pad, but
the core clock's estimate after placement fell 10 to 20% against run 29 on
the same seed, and anchoring the sequencers or ports too cost more. Anchoring
links 20 and 21 alone put those two receivers 9 to 13 tiles from their pads,
against 36 to 47 in run 29, with the estimates of run 29; the other
middle-row receivers stay where the placer puts them, 22 to 44 tiles away.
Only seeds 1 and 2 were placed in that trial. Routed in run 31, seeds 3 and
4 each missed a clock that run 29 met on the same seed, and seed 4's
core-clock estimate after placement was 50.97 MHz against 61.06 in run 29, so
on that seed the anchors cost core-clock margin.

On the netlist of run 33, whose builder, FIFOs, spy and control unit register
the paths between their parts, the trial was repeated for the eight
middle-row receivers, up to placement on seeds 1 and 2. Anchoring all eight
put each of them within 17 tiles of its pad and raised the core clock's
estimate from 50.56 and 54.75 MHz to 66.02 and 68.61 MHz and the Ethernet
clock's by 5 to 10%, while the right word clock's estimate fell from 92.36
to 73.58 MHz on seed 1 and rose on seed 2 (``runs/pnr-floorplan.md``). The
default therefore anchors all eight from the run after run 33, which has not
been made.

``make receiver-places`` runs ``scripts/receiver_places.py`` on every routed
seed of ``make pnr``. It gives each receiver's distance in tiles from its pad
to the median tile of its cells, and fails when an anchored receiver of the
image lies more than 20 tiles away; the other receivers are reported and not
checked. On run 29's four seeds it fails for links 20 and 21, and on run
31's four seeds it passes. In
``make floorplan-cases`` it must pass on the small case, where every receiver
is anchored, and fail on a copy with link 3's receiver moved to the middle of
the die.

Checks
------

The script stops nextpnr with an error, naming the unit, when

* no cell of a region kind is found,
* a receiver has no cells under one of its two patterns,
* a receiver or port has no pad, or a port pad has no port cells,
* a unit is clocked from more than one word clock, or from the word clock of
  the other side of its pad,
* the units of a side or a sequencer do not fit, or two regions overlap,
* a unit's memories have no unit, or no memory row has room for them,
* an anchored receiver's stage has too few registers loaded through M.

These checks run whether the regions are set or not. The script prints one
line for each kind of region and one for the memories, for example::

    floorplan: 20 receiver regions of 16x7, 16x8 tiles, 18488 cells; the largest
    receiver has 593 LUT4, 421 FF and 0 RAM write ports, 106 tiles at 0.7 fill;
    490 cells driving other units left free; room kept for link 20 and link 21

nextpnr sends the lines of the script to its standard output, not to its log.

With regions set, every constrained cell carries the attribute
``FLOORPLAN_REGION`` with its region's name and corners, which nextpnr writes
into its output netlist. ``scripts/floorplan_report.py`` reads a placed or
routed netlist, fails if a constrained cell lies outside its region, and gives
for each kind of region the spread of its units and their longest internal
connection, also against a second placement of the same netlist
(``--baseline``).

The small design ``tests/cases/floorplan/floorplan_case.sv`` has the image's
unit hierarchy and pads, and ``floorplan_case.lpf`` beside it puts the pads on
their frozen balls. The floorplan must accept it, and each of its ``BROKEN_*``
variants must be refused with the message listed in
``tests/cases/floorplan/broken.csv``. The placement in
``tests/cases/floorplan/outside_placed.json`` must fail the report.
The small case is placed with every one of its receivers anchored, and
``scripts/floorplan_report.py --anchors`` must find every anchor inside its
band, and must fail on a copy with one anchor of link 3 moved to the middle
of the die. ``scripts/memory_sites_check.py`` reads a placement and fails
unless the FIFO and spy memories of every link share one row of one side. ``make
floorplan-cases`` (in ``make test``) places the small design without regions,
runs that check on it and on a copy with one spy memory moved to another row,
which must fail, and runs the broken variants and the report case.
