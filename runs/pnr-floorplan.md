# Placement regions for the edge units

Runs: nextpnr-ecp5 0.11.1 `--85k --package CABGA554 --speed 7 --placer static --threads 1 --seed 1 --no-route`, on the netlist of run 7 of `runs/pnr-full-size.md` (commit 9061263, synthesized by `make pnr`), with `constraints/driffield_mux.lpf` of this tree and `--pre-place flow/pnr/floorplan.py`, the script of this tree unless a row says otherwise.
Only placement was run. No seed was routed, because no placement with regions finished.

## Without regions

The floorplan with `FLOORPLAN_REGIONS` unset fixes the same 124 memories on the same sites as the floorplan of commit 4d89424, and nextpnr gives the placement of run 7 seed 1 again, cell for cell (98,312 cells).
So `make pnr` is unchanged by this record.
That run took 987 s: the analytic placement until 551 s, the strict legalisation of 60,962 cells in under 20 s, and the annealing refinement from 571 s.

| clock | target MHz | after placement | run 7 seed 1, routed |
|---|---|---|---|
| core | 80.16 | 54.30 | 79.1 |
| word, left | 120.24 | 91.21 | 119.1 |
| word, right | 120.24 | 81.32 | 120.8 |
| Ethernet | 125 | 114.98 | 142.0 |

## With regions

Every run with regions got through packing, the floorplan and the analytic part of the static placer in about ten minutes, as without regions, and then stayed in the strict legalisation until it was stopped.
The analytic placer (`--placer heap`) stopped with an error instead.
The first rows used earlier versions of the script, which differ in the layout, the fill and the cells they leave free, as the first two columns say.

| layout, fill | cells in regions | placer | result |
|---|---|---|---|
| one column per side, receivers and ports alternating (28 x 4 to 28 x 6), 0.7 | 38,720 | static | stopped after 63 min, at least 25 of them in legalisation |
| same | 38,720 | heap | `Unable to find legal placement for cell 'link[9].receiver.phase.past_half_LUT4_C_Z_LUT4_D_2_Z_LUT4_A_Z_LUT4_Z_5'` after 134,414,345 attempts |
| receivers at the edge, ports inside (22 x 7, 17 x 10), 0.5 | 38,720 | static | stopped after 45 min, at least 30 in legalisation |
| same | 38,720 | heap | the same error on the same cell |
| same, cells that drive another unit left free | 38,158 | static | stopped after 42 min, 32 in legalisation |
| same | 38,158 | heap | the same error on `core.processor[3].port.transmitter.core_reset_sync.stage_TRELLIS_FF_Q` |
| same, registers only | 15,759 | static | stopped after 36 min, at least 19 in legalisation |
| receivers at the edge, ports inside (16 x 7, 12 x 10), 0.7, cells that drive another unit left free: this tree with `FLOORPLAN_REGIONS=1` | 38,158 | static | stopped after 40 min, 29.5 in legalisation |
| same, with 32,030 single cells bound inside their regions by the script before placement | 38,158 | static | stopped after 31 min, at least 21 in legalisation of the other 38,798 cells |
| same, clusters (carry chains, wide multiplexers, distributed memory) left free | 32,030 | static | stopped after 30 min, at least 21 in legalisation |
| this tree, with every other single logic cell (44,833) kept out of the unit regions | 38,158 | static | stopped after 38 min, 28 in legalisation |
| same, with the single cells of the regions bound inside them before placement | 38,158 | static | stopped after 22 min, 14 in legalisation of the other 38,798 cells |

### Cause

The legaliser prints nothing while it works, so the cause below is read from the placers' source (nextpnr `common/place/placer_static.cc` and `placer_heap.cc`) and was not measured.

The static placer spreads the cells by wirelength and density alone, so a region's cells start wherever the spreading left them, and only the strict legalisation moves them in.
It searches for a site in a square that grows around the spread position by one tile every ten tries per tile of radius, so a cell left tens of tiles from its region costs thousands of tries, and beyond a small radius it takes an occupied site and sends the cell on it back to the queue.
Free cells spread into a region and the region's own cells can then evict each other in turn, and the radius beyond which the legaliser evicts doubles after each pass over all cells, after which a region's cells wait for a one-in-2,000 chance to evict.
Binding cells inside their regions before placement did not help, because the legaliser evicts any cell outside a cluster whatever its placement strength.
Keeping every other single cell out of the regions, so that no free cell evicts a region's cell, did not help either, which leaves the search itself as the likelier cost.
No cluster of the packed netlist (carry chain, wide multiplexer or distributed memory, followed through their dedicated pins) has cells in two regions, so no cluster is impossible to place.

The analytic placer clamps a region's cells into the region while it solves, but its legaliser searches at most half the region's width around the spread position, so a cell spread further out is never placed.
Both cells it stopped on are pulled out of their regions by loads elsewhere: the first is named after link 9 and drives a register of link 2, the second is a core-reset synchronizer of a transmitter.

The small case of `tests/cases/floorplan`, which places in under a minute without regions, shows the same stall: with regions of 2 x 4 tiles (fill 0.7) its legalisation did not finish in 30 minutes, with 3 x 4 tiles (fill 0.5) it placed in 84 s and with 12 x 4 tiles (fill 0.1) in 65 s, all with the first layout of the table.

### Fix

None was found with nextpnr 0.11.1.
`flow/pnr/floorplan.py` plans the regions for every netlist, checks them and prints them, but hands them to nextpnr only with `FLOORPLAN_REGIONS=1`, and places the memories as before unless it does.
Its plan for this netlist:

    floorplan: 20 receiver regions of 16x7, 16x8 tiles, 18488 cells; the largest receiver has 593 LUT4, 421 FF and 0 RAM write ports, 106 tiles at 0.7 fill; 490 cells driving other units left free; room kept for link 20 and link 21
    floorplan: 16 port regions of 12x10, 12x11 tiles, 17528 cells; the largest port has 666 LUT4, 434 FF and 0 RAM write ports, 119 tiles at 0.7 fill; 0 cells driving other units left free
    floorplan: 2 sequencer regions of 12x11 tiles, 2142 cells; the largest sequencer has 732 LUT4, 327 FF and 13 RAM write ports, 131 tiles at 0.7 fill; 72 cells driving other units left free
    floorplan: 124 memories of 36 units placed beside their pads
    floorplan: regions planned but not set, FLOORPLAN_REGIONS is not 1

## 22 links

The RTL of commit 9061263, synthesized with the command of `make synth` and `-G LINKS=22` and packed by nextpnr, was given to the floorplan with `FLOORPLAN_REGIONS=1` up to the point where it hands the regions to the placer.
Links 20 and 21 get the bands kept for them, (2, 41)-(17, 48) and (109, 41)-(124, 48), and every other receiver region stays where it is.
The ports grow from 666 to 677 `LUT4`, so their column widens by one tile and the sequencers move one column inwards.
All 130 memories of 38 units find sites.

## Checks

`tests/cases/floorplan/floorplan_case.sv`, synthesized with yosys 0.69 and placed with the options above and its own constraint file, was accepted, and nextpnr placed it in 48 s.
Each of its variants in `tests/cases/floorplan/broken.csv` was refused, nextpnr exiting with status 125:

    FloorplanError: floorplan: receiver 0 has no cells matching core\.link\[([0-9]+)\]\.fifo\.
    FloorplanError: floorplan: port 3 has a pad but no cells

`scripts/floorplan_report.py` fails on `tests/cases/floorplan/outside_placed.json`:

    FAIL  link[3].receiver.decoder.rd_known_TRELLIS_FF_Q of receiver 3 at (40, 10) is outside (2, 8, 23, 15)
    FAIL  1 cells outside their regions

It passed on the placement of the small case with regions of 12 x 4 tiles, where every constrained cell lay inside its region.

## Not done

* No placement with regions finished, so there is no comparison of estimates or placement with and without regions, no routed seed and no placement picture.
* The small case and the report are not part of any make target yet.

## Anchors at 22 links (placement only)

Runs: nextpnr-ecp5 0.11.1 `--85k --package CABGA554 --speed 7 --placer static --no-route`, on the 22-link netlist of run 29 of `runs/pnr-full-size.md` (commit bbe7b54, synthesized by `make release LINKS=22`), with `constraints/driffield_mux.lpf` and `--pre-place` copies of `flow/pnr/floorplan.py` that differ only in which units get anchors and how many.
Only placement was run; none of these placements was routed.
The distances are those of `scripts/receiver_places.py` (tiles from the pad to the median tile of the receiver's cells) on the placed netlist, and the clock figures are nextpnr's estimates after placement, which are lower than the routed figures (run 29, seed 1: core 67.38 after placement, 81.07 routed).
Run 29's own placements are the baseline: the annealing placement is not changed by routing.

| placement | anchored registers | seed | link 20 | link 21 | farthest receiver | receivers over 20 tiles | core MHz | word left | word right | Ethernet |
|---|---|---|---|---|---|---|---|---|---|---|
| run 29, no anchors | 0 | 1 | 40 | 36 | 42 | 7 | 67.38 | 98.84 | 101.14 | 96.14 |
| run 29, no anchors | 0 | 2 | 39 | 37 | 42 | 7 | 62.95 | 92.36 | 97.48 | 96.14 |
| run 29, no anchors | 0 | 3 | 47 | 39 | 47 | 7 | 64.21 | 97.48 | 95.49 | 97.48 |
| run 29, no anchors | 0 | 4 | 42 | 38 | 43 | 7 | 61.06 | 99.54 | 94.22 | 88.87 |
| every receiver 2 a stage, each sequencer 16 | 208 | 1 | 28 | 27 | 34 | 6 | 57.88 | 88.40 | 83.66 | 90.00 |
| same | 208 | 2 | 32 | 27 | 33 | 7 | 56.82 | 98.27 | 86.22 | 86.68 |
| each sequencer 16 only | 32 | 1 | 37 | 31 | 40 | 8 | 57.85 | 96.14 | 96.14 | 83.10 |
| every receiver 6 a stage | 528 | 1 | 13 | 12 | 20 | 0 | 54.01 | 99.01 | 98.15 | 92.50 |
| every receiver 12 a stage | 1,056 | 1 | 12 | 13 | 17 | 0 | 57.03 | 87.31 | 86.15 | 98.15 |
| every receiver 12 a stage, each sequencer 16 | 1,088 | 1 | 12 | 11 | 17 | 0 | 51.41 | 85.60 | 67.28 | 93.59 |
| same | 1,088 | 2 | 11 | 10 | 17 | 0 | 53.25 | 87.73 | 71.73 | 85.62 |
| same, and each port 9 | 1,232 | 1 | 11 | 8 | 16 | 0 | 47.59 | 85.57 | 73.61 | 84.78 |
| receivers 20 and 21, 12 a stage (commit 2e8449c) | 96 | 1 | 13 | 9 | 44 | 7 | 66.96 | 101.14 | 99.63 | 91.17 |
| same | 96 | 2 | 13 | 10 | 38 | 6 | 64.38 | 100.25 | 93.59 | 100.97 |

The first four placements with anchors (every receiver 2 or 4 a stage with each sequencer 16, seed 1 and 2, and each sequencer 16 alone) took their anchors from any register of the stage.
Each stopped at the first iteration of the annealing refinement on `Assertion failure: slot == nullptr (/.in/nextpnr/ecp5/arch.h:585)`, nextpnr exiting with status 134.
The packer pairs a register whose DI a LUT drives with that LUT; a register loaded through M has no such partner.
With anchors taken only from registers loaded through M the same placements finished (the rows above), and with the sequencers' anchors taken only from registers loaded through DI the placement stopped on the same assertion again.

Anchors hold a receiver only in number: with two registers a stage, on seed 1, the medians of link 20's four stages lay at rows 31 to 33, ten to fifteen rows above their anchors at rows 43 to 47, drawn up like the unanchored receivers; with six or twelve a stage every receiver lies within 20 tiles of its pad.
Holding every receiver at the edge cost the core clock's estimate 10 to 20% against run 29 on the same seed, and anchoring the sequencers or ports as well cost more, both the core clock and the right word clock.
In the placement of every receiver at 12 a stage the receivers fill both edges from top to bottom, the output ports are pushed inwards, and each sequencer is spread along the top edge of the die.
Anchoring the receivers of links 20 and 21 alone brings those two within 9 to 13 tiles of their pads and leaves every estimate within or above the spread of run 29's four seeds, but for the right word clock's 93.59 on seed 2, 0.6 MHz under run 29's lowest. The receivers of links 0, 7, 9, 10, 17 and 19 lie 24 to 44 tiles from their pads, and link 2's 22 on seed 1; in run 29 links 0, 9, 10, 17 and 19 were 22 to 42 tiles away.
That is what `make pnr` does from commit 2e8449c (`PNR_ANCHOR_LINKS`, default `20 21`).

## Middle-row anchors on the netlist of run 33 (placement only)

Runs: nextpnr-ecp5 0.11.1 `--85k --package CABGA554 --speed 7 --placer static --pre-place flow/pnr/floorplan.py --no-route` on the 22-link netlist of run 33 of `runs/pnr-full-size.md` (15eda30, synthesized by its `make pnr LINKS=22`), seeds 1 and 2, with `FLOORPLAN_ANCHOR_LINKS` set to `20 21` (as in runs 31 to 33) or to the eight receivers whose pads lie in the middle rows, `0 7 9 10 17 19 20 21`, 12 registers a stage each.
Only placement was run, beside the routing of run 33; neither placement was routed. The `20 21` placement of seed 1 gives the same core estimate as run 33's seed 1 (50.56 MHz), so the trial repeats its placement.

| anchored receivers | seed | core MHz | word left | word right | Ethernet | links 0, 7, 9, 10, 17, 19: tiles from pad | links 20, 21 |
|---|---|---|---|---|---|---|---|
| 20 21 | 1 | 50.56 | 97.48 | 92.36 | 92.36 | 38, 25, 27, 40, 21, 22 | 13, 11 |
| 20 21 | 2 | 54.75 | 98.20 | 90.00 | 92.97 | 45, 30, 27, 39, 22, 21 | 14, 11 |
| all eight | 1 | 66.02 | 94.41 | 73.58 | 97.48 | 11, 10, 17, 7, 11, 14 | 16, 13 |
| all eight | 2 | 68.61 | 97.52 | 96.26 | 102.44 | 8, 11, 16, 9, 12, 15 | 16, 15 |

(estimates after placement; `scripts/receiver_places.py` on the placed netlists.)
On this netlist anchoring all eight raised the core estimate by 25 to 31% and the Ethernet estimate by 5 to 10%, where on run 29's netlist anchoring every receiver lowered the core estimate by 10 to 20%; every anchored receiver lies within 17 tiles of its pad.
The right word clock's estimate fell from 92.36 to 73.58 MHz on seed 1 and rose from 90.00 to 96.26 on seed 2, and the left word clock's fell by 1 to 3%. The log of a placement without routing has no critical-path report, so the cause of seed 1's right word estimate was not read.
From the next routed run `make pnr` anchors all eight (`PNR_ANCHOR_LINKS`), and that run must show whether the right word clock keeps its margin.
