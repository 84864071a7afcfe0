# Full-size place and route

Run: `make pnr` (yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1 `--85k --package CABGA554 --speed 7 --placer static --threads 1`, seeds 1 to 4 side by side, no allow option), on the frozen pins.

## Run 1

Tree: commit b1b3b6c with the control block's seven files in `rtl/control/` not yet committed.
The netlist came from one synthesis of that tree with the command of `make synth`.

Synthesis gave 39,153 `LUT4`, 8,660 `PFUMX`, 2,719 `L6MUX21`, 2,640 `CCU2C`, 461 `TRELLIS_DPR16X4`, 32,755 `TRELLIS_FF` and 128 `DP16KD`.
Packed, that is 59% of the logic cells, against 89% for the first netlist of the image:

    Info: 	          TRELLIS_FF:   32755/  83640    39%
    Info: 	        TRELLIS_COMB:   49752/  83640    59%
    Info: 	              DP16KD:     128/    208    61%

Placement took 5 to 6 minutes a seed.
No seed finished routing.
router1 was still in its first pass after 44 to 64 minutes, ripping up about a third of the arcs it routed, and the seeds were stopped:

    Info:    IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec)|
    Info:     475000 |   119815     350936 |  342   655 |     94316|      12.82    3003.32|

So every figure below is nextpnr's estimate after placement, and no hold, crossing or bitstream result exists for this run.

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core | 80.16 | 62.6 | 61.8 | 65.0 | 63.8 |
| word, left | 120.24 | 63.6 | 60.9 | 59.9 | 57.7 |
| word, right | 120.24 | 76.0 | 73.2 | 70.0 | 74.8 |
| Ethernet | 125 | 104.0 | 109.0 | 123.8 | 114.2 |
| RGMII receive | 125 | 281.4 | 281.4 | 293.1 | 305.8 |
| monitor | 25 | 225.5 | 228.7 | 240.9 | 232.9 |
| routing stopped after (s) | | 3699 | 3853 | 2657 | 2657 |

Largest cross-domain delays after placement (ns), which nextpnr does not time:

| from | to | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| word, left | core | 10.47 | 10.11 | 11.74 | 10.96 |
| core | word, left | 11.18 | 10.69 | 11.74 | 10.89 |
| word, right | core | 8.69 | 3.51 | 8.76 | 2.94 |
| core | word, right | 8.55 | 6.00 | 7.49 | 8.70 |
| monitor | Ethernet | 2.59 | 3.02 | 3.02 | 2.80 |
| Ethernet | RGMII receive | 3.30 | 3.30 | 2.24 | 2.73 |

### Cause

nextpnr prints no critical path before routing, so the placement of seed 1 was read from a separate `--no-route` run with the same options (`scripts/pnr_paths.py` gives each unit's box, and the longest driver-to-sink distances were taken from the placed netlist).

The crossbar fills the middle of the die, and the 16 output ports, each with its buffer, header queue and transmitter, were pushed into bands along the top and bottom edges, although their pads are on the left and right.
Each port spans 40 to 70 tiles.
The longest connections after placement were these:

| net | from | to | tiles | fanout |
|---|---|---|---|---|
| `core.issued` header fields | event builder (99, 21) | header queue of processor 1 (22, 83) | 139 | 16 |
| left sequencer `request_sync` output | (101, 30), beside the timing unit | receiver of link 1 (12, 44) | 103 | 22 |
| `core.switch.port[9].select_link[2]` | (90, 83) | multiplexer cells at (36, 38) | 99 | 145 |
| `core.processor[10].port.transmitter.core_reset_seen` | (84, 86) | transmitter of processor 14 (62, 20) | 88 | 34 |
| transmitter `serial_word` of processor 10 | (70, 91) | `ODDRX2F` at (126, 74) | 73 | 1 |
| receiver `word_data` of link 3 | (18, 52) | FIFO write logic (67, 24) | 77 | 6 |

Three of them are structural and not a matter of placement:

* Every select bit of a crossbar port drove the multiplexer cells of all 72 bits, up to 720 cells for `select_link[0]`, spread over the die with the bits.
* Synthesis merged identical synchronizers of different units into one register: the core-reset synchronizers of the eight transmitters of a side became one, which then drove all eight.
* The left sequencer's request synchronizer settled beside its core-clock source on the right, because the crossing net into it is not timed, and its output crossed the die to the receivers in the word clock.

### Fix for run 2

* The crossbar keeps eight copies of each port's select registers, one per 9-bit slice of the entry, marked `keep` so that synthesis does not merge them. Each select bit now drives at most 90 cells. The write timing is unchanged.
* `synchronizer` and `reset_synchronizer` mark their registers `keep`, so each instance keeps its own.
* The sequencer passes the synchronized calibration request and abort through one more word-clock register before the receivers. An abort takes one word cycle longer, 97 of the 104 that the receiver testbench allows.
* Each output port takes the issue and the header through a register of its own, marked `keep`, in `rtl/top/concentrator.sv`. This adds one core cycle on the latency path, entered in the specification's latency table (227 ns to 240 ns of the 299.4 ns budget). The port's ready flag falls one cycle later, which the four-cycle spacing of issues covers.

The transmitters' distance from their pads and the FIFO write paths were left for a later run, because both need a register on the latency path or a placement constraint.
The congestion itself, which stopped routing, comes mainly from the 1,440 `arrived` bits of the crossbar, each feeding all 16 ports across the die, and no fix for it was tried here.

## Run 2

Tree: commit 7309d63 with the four fixes above in `rtl/`, the specification's latency table at 240 ns, and the control block still uncommitted.
`make builder-unit` was not rerun, since no file of `rtl/builder/` changed, while `make lint`, `make output-unit`, `make link-unit` and `make verify` passed on this tree.
`make verify` gave a worst idle-link latency of 207.8 ns against its limit of 237.4 ns (the budget less the receiver stages it leaves out), and its only miss is the replay case listed as not built.
The longest abort in `make link-unit` grew from 701 ns to 707 ns.

Synthesis gave 38,781 `LUT4` and 35,336 `TRELLIS_FF` (2,581 more than run 1, mostly the port header registers).
Placement took 7 to 10 minutes a seed, and routing was again far from finished when the seeds were stopped, so these too are estimates after placement:

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core | 80.16 | 59.1 | 71.0 | 63.9 | 60.9 |
| word, left | 120.24 | 59.6 | 65.1 | 58.4 | 59.6 |
| word, right | 120.24 | 81.7 | 81.2 | 85.7 | 64.2 |
| Ethernet | 125 | 128.7 | 122.1 | 113.2 | 124.6 |

| figure, seed 1 | run 1 | run 2 |
|---|---|---|
| core, after placement | 62.6 MHz | 59.1 MHz |
| word, left, after placement | 63.6 MHz | 59.6 MHz |
| word, right, after placement | 76.0 MHz | 81.7 MHz |
| longest select net of a crossbar port | 99 tiles, fanout 145 (720 for bit 0) | 76 tiles, fanout at most 90 |
| transmitter core-reset synchronizer | one per side, 88 tiles, fanout 34 | one per transmitter, 8 tiles, fanout 5 |
| header fields to the farthest port | 139 tiles into the queue memory | 137 tiles into the port's own register |
| calibration request to the farthest receiver | 103 tiles | 102 tiles |

The estimates did not move beyond the spread between seeds.
The fixes removed the high-fanout nets, but the placement of seed 1 shows what dominates instead: the memories of a FIFO were put wherever the memory rows had room, so right-side links had their FIFO memories at the left edge (link 16 at X10/Y46, link 12 at X4/Y46), and the word-clock write path of such a FIFO runs about 100 tiles.
The new request register of the left sequencer sat at (77, 27), far from the receivers it drives, because nothing in its placement pulls it towards them.

### Crossings

No routed report exists, so the routed delays of the crossings are unchecked.
`scripts/crossings_check.py` now also reads a synthesized netlist (`make crossing-check`).
On the netlist of run 2 it found four kinds of crossing that the specification's table did not list (transmitter accepting, core clock check, received bytes, and the resets of one side of a dual-clock unit into the other).
The netlist of run 3, after the register block had been wired into the top level, added the event-count toggles, the link status fields, the status flags and core reset towards the Ethernet clock, and the reset requests to the monitor.
The table now has 20 rows, and `constraints/crossings.csv` takes every crossing of that netlist but one group:

| row | crossing nets, run 3 netlist |
|---|---|
| descriptor queue | 160 |
| FIFO free pointer | 160 |
| header queue (both pointers and the memory read) | 1,888 |
| buffer free pointer | 80 |
| transmitter accepting | 16 |
| calibration request and abort | 4 |
| calibration done, link status | 380 |
| event counts | 93 |
| busy sources, clock-loss flag, core clock check | 1 each |
| received bytes | 16 |
| status flags | 8 |
| core reset | 3 |
| reset requests | 2 |
| domain resets | 10 |
| neighbour resets | 210 |
| register requests | 89 |

The group left over, 61 nets from `reserved.level_sync` into the Ethernet and monitor logic, came from marking every `synchronizer` `keep`: the synchronizer of the two reserved links has a constant input, and once kept its registers took the place of that constant in logic of other domains.
The mark was removed again from `synchronizer` (it stays on `reset_synchronizer`), and `make crossing-check` was run on a fresh synthesis of the tree to confirm it.
A table without the transmitter accepting row fails with 16 unlisted crossings (`FAIL  unlisted crossing word_left -> core: core.processor[0].port.accepting -> ...`).

### Hold

No hold result exists for either run, because no seed was routed.
`scripts/hold_check.py` passes on the routed clock skeleton (worst slack 0.471 ns, in the right word clock, on an `M` input), and fails each of the four bad reports in `tests/cases/hold` for its stated reason (`make hold-cases`).

## Run 3

The placement of run 2 put each FIFO's memories wherever a memory row had room, so `flow/pnr/floorplan.py` now fixes every FIFO and output-buffer memory before placement: on its own side, on the memory row nearest its pad, in the columns nearest the edge.
The other four memories stay free.

A placement-only run of the run 2 netlist, seed 1, with and without the floorplan (`--no-route`, otherwise the options of `make pnr`) isolates its effect:

| clock, after placement | run 2, seed 1 | with the floorplan |
|---|---|---|
| core | 59.1 MHz | 61.4 MHz |
| word, left | 59.6 MHz | 72.5 MHz |
| word, right | 81.7 MHz | 89.5 MHz |
| Ethernet | 128.7 MHz | 142.2 MHz |

    floorplan: 124 memories of 36 units placed beside their pads

`pnr-placement.png` is that placement (output ports red, crossbar green, receivers yellow, alignment FIFOs blue, event builder orange, control cyan, sequencers magenta).
The output ports, FIFOs and receivers now hold the left and right edges and the crossbar the middle.
The longest nets are now the crossbar's `arrived` registers, which sit beside their FIFOs at the edges and reach all 16 ports across the die (up to 124 tiles), and the header registers of the ports (116 tiles).

`make pnr` with the floorplan then ran on commit ad0d412, in which the register block is wired into the top level and the event counters are added, with this record's RTL changes on top and `keep` still on `synchronizer` (55,197 logic cells, 65%, and 38,458 registers).
Placement took 8 to 9 minutes a seed, and the seeds were stopped during routing after 20 minutes in all:

| clock, after placement | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core | 80.16 | 57.4 | 61.9 | 61.3 | 49.3 |
| word, left | 120.24 | 78.6 | 71.8 | 76.4 | 74.4 |
| word, right | 120.24 | 67.3 | 70.0 | 74.0 | 77.7 |
| Ethernet | 125 | 112.3 | 115.1 | 114.2 | 118.9 |

The left word clock gained in every seed against runs 1 and 2, while the netlist grew by a tenth, so run 3 is no clean comparison for the other clocks.

## Run 4

The run 3 placement left each `arrived` bit of the crossbar feeding all 16 ports across the die.
Each port's multiplexer is now split by side (specification, Crossbar): a near half over the links of the port's own side and a far half over the other side's links, each registered, joined by an OR in the first output stage, so the write timing is unchanged.
Every `arrived` net now stays on its own side, and the only crossbar data that crosses the die is the far halves' registered outputs, 72 bits a port.

Tree: commit 7ef0592, with the RTL of the control block as in 29e5fcd.
Synthesis gave 45,545 `LUT4`, 7,996 `PFUMX`, 2,738 `L6MUX21`, 2,792 `CCU2C`, 40,346 `TRELLIS_FF` and 129 `DP16KD` (the same tree without the split: 44,113 `LUT4` and 38,378 `TRELLIS_FF`).
A run of the tree before the fix of the crossbar's last-offset write (one extra write per event, caught by `make verify`) was stopped once this one was under way.

Every seed routed, for the first time, in 2,408 to 3,433 s of router1 after about 1,150 s of placement.
The summary of `make pnr` (`build/timing/pnr/summary.md`):

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core | 80.16 | 80.6 | 86.7 | 76.9 MISSED | 90.9 |
| word, left | 120.24 | 106.2 MISSED | 100.9 MISSED | 107.6 MISSED | 96.8 MISSED |
| word, right | 120.24 | 102.7 MISSED | 101.2 MISSED | 105.8 MISSED | 99.7 MISSED |
| Ethernet | 125 | 130.2 | 144.3 | 134.4 | 134.4 |
| RGMII receive | 125 | 248.9 | 254.6 | 245.6 | 206.1 |
| monitor | 25 | 211.0 | 219.1 | 212.2 | 176.2 |
| hold (`scripts/hold_check.py`) | | 0 of 88,678 | 0 of 88,678 | 0 of 88,678 | 0 of 88,678 |
| bitstream | | packs | packs | packs | packs |
| run time, s | | 4,639 | 4,122 | 3,864 | 3,531 |

The hold check leaves 106 endpoints without a figure in the database unchecked.
Utilization is the same for every seed: 57,375 of 83,640 logic cells (68%), 40,346 registers (48%), 129 of 208 `DP16KD`, 461 distributed-memory write ports, 67 of 365 I/O, 36 `IOLOGIC` and 11 `SIOLOGIC`, 2 of 4 PLLs, 7 global clocks, 2 `CLKDIVF` and 2 `ECLKSYNCB`.

Largest routed cross-domain delays (ns), which nextpnr does not time and the crossing check bounds by the destination period:

| from | to | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core | word, left | 7.58 | 8.14 | 7.32 | 7.65 |
| core | word, right | 7.03 | 6.80 | 6.55 | 7.59 |
| word, left | core | 6.93 | 7.19 | 7.07 | 7.43 |
| word, right | core | 6.87 | 6.94 | 6.64 | 7.43 |
| core | Ethernet | 5.31 | 4.95 | 4.90 | 4.77 |
| word, left | Ethernet | 4.58 | 5.29 | 4.90 | 6.02 |

`pnr-run4-placement.png` is seed 1 of this run (crossbar red, output ports green, receivers yellow, alignment FIFOs blue, register file orange, event builder purple, timing unit magenta, phase sequencers light green, Ethernet pink).

### What limits each clock

The word clocks miss in every seed on the same kind of path.
The word reset of each side is one register, placed near the reset control in the middle of the die, that drives 2,760 loads: every register of the side's ten receivers and eight transmitters.
Seed 1, left side:

    Info:   clk-to-q  0.46  0.46 Source core.link[0].fifo.reset_word_TRELLIS_FF_Q.Q
    Info:    routing  6.16  6.61 Net reset_word_left (62,25) -> (5,87)
    Info:                          Sink core.processor[3].port.transmitter.load_due_LUT4_C_D_LUT4_Z.C
    Info: 1.08 ns logic, 8.33 ns routing

The core clock is limited by the event builder's comparator loop, whose per-link comparisons sit beside the FIFOs at both edges and whose decision sits between them.
Seed 3, the one that misses:

    Info:    routing  5.16  9.62 Net core.builder.next_empty_LUT4_Z_10_D_LUT4_Z_D[2] (106,47) -> (30,69)
    Info:                          Sink core.builder.next_empty_LUT4_Z_6_D_LUT4_Z.C
    Info: 2.14 ns logic, 10.86 ns routing

In seed 4 the worst core path was a clear of the crossbar's read schedule, in which the core reset and a stage's load condition are combined in one LUT that was placed mid-die.

### Crossings

The routed crossing check fails on this run with the table of its own tree: its rows for the link status and the header-queue pointers did not match the names in the routed netlist (the status synchronizers had been renamed in 29e5fcd, and the header queue's pointer registers carry a name taken from other logic), and the register block's crossings were not yet listed.
Checked against the table of ef23e1b, whose register block differs from this tree's, the reports still show the link status synchronizers, the counter toggles and the header-queue pointer synchronizers as unlisted: their names in the routed report match no row, while `make crossing-check` matches them on the synthesized netlist.
The largest delays are within the destination periods (above).

## Run 5

Each receiver, phase sequencer and output port now takes its side's word reset through a `reset_synchronizer` of its own (specification, Resets), so the side's reset drives a few registers per unit and the units are released two word cycles later, as the alignment FIFOs already were.

Tree: commit c00e96f, which also holds the register-block changes of ef23e1b (`CLOCK_STABLE_TIME` in the Ethernet domain, the enabled-link status flag).
Synthesis gave 45,663 `LUT4`, 8,026 `PFUMX`, 2,730 `L6MUX21`, 2,791 `CCU2C`, 40,594 `TRELLIS_FF` and 129 `DP16KD`.
Every seed routed, in 2,429 to 3,033 s in all against 3,531 to 4,639 s in run 4.

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core | 80.16 | 84.3 | 80.9 | 74.9 MISSED | 69.3 MISSED |
| word, left | 120.24 | 127.1 | 123.5 | 112.2 MISSED | 125.4 |
| word, right | 120.24 | 111.8 MISSED | 122.4 | 122.9 | 128.5 |
| Ethernet | 125 | 135.4 | 132.7 | 137.9 | 113.1 MISSED |
| RGMII receive | 125 | 227.2 | 256.7 | 238.7 | 214.5 |
| monitor | 25 | 198.7 | 225.2 | 194.7 | 162.3 |
| hold (`scripts/hold_check.py`) | | 0 of 89,107 | 0 of 89,107 | 0 of 89,107 | 0 of 89,107 |
| bitstream | | packs | packs | packs | packs |

Seed 2 meets every clock, and its hold check passes; nextpnr exited with status 0 on it alone.
The committed seed, seed 1, misses the right word clock, so the release criterion (the committed seed and one other) is not met.

| figure | run 4 | run 5 |
|---|---|---|
| word clocks, worst of the four seeds | 96.8 MHz | 111.8 MHz |
| seeds meeting both word clocks | 0 of 4 | 2 of 4 |
| seeds meeting the core clock | 3 of 4 | 2 of 4 |
| seeds meeting every clock | 0 of 4 | 1 of 4 |
| routing time, slowest seed | 3,433 s | about 1,940 s |

`pnr-run5-placement.png` is seed 1 of this run, in the colours of run 4.

### What limits each clock now

No word-clock path runs from a reset any more.
The three word-clock misses are each inside one receiver, on a register that the placer put far from the logic that feeds it:

* seed 3, left: the phase logic of link 2 at (13, 35) enables its `window` register at (58, 26), drawn towards the register file by the status synchronizer it feeds (1.50 ns logic, 7.41 ns routing)
* seed 1, right: the decoder of link 13 at (123, 76) enables its `rd_known` register at (123, 8) (1.89 ns logic, 7.05 ns routing)

The core clock misses on seeds 3 and 4 in the read side of an alignment FIFO (seed 3, link 17: free-slot logic spread between (79, 43) and (111, 11) feeds `head_valid` and the descriptor memory address, 2.43 ns logic, 10.92 ns routing).
The Ethernet miss of seed 4 is its only one in runs 4 and 5.

### Crossings

The routed crossing check of this tree's own table failed on names, as in run 4.
With the table of commit e856015, which accepts bit indices and the header queue's synchronizer instances, it passes on all four seeds: every crossing matches a row, and every row's largest delay and skew are within the destination period (largest 7.31 ns, a neighbour reset into a header queue, against 8.32 ns).
The header queue row takes that reset arc, because its pattern now also matches the queue's synchronizer instances and rows are tried in order.

## Run 6

The status synchronizer now reads word-domain copies of each receiver's tap, window and lost flag, so the receiver's own registers carry no crossing load.

Tree: commit 765d440.
Synthesis gave 45,823 `LUT4`, 8,103 `PFUMX`, 2,777 `L6MUX21`, 2,792 `CCU2C`, 40,894 `TRELLIS_FF` and 129 `DP16KD`, packed into 56,870 logic cells (67%).
Every seed routed, in 2,239 to 2,629 s in all.

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core | 80.16 | 86.1 | 87.4 | 81.3 | 86.4 |
| word, left | 120.24 | 119.3 MISSED | 129.0 | 120.0 MISSED | 123.8 |
| word, right | 120.24 | 122.5 | 115.8 MISSED | 126.5 | 122.2 |
| Ethernet | 125 | 133.9 | 138.6 | 139.7 | 134.2 |
| RGMII receive | 125 | 230.8 | 217.1 | 219.5 | 249.4 |
| monitor | 25 | 202.1 | 194.3 | 203.5 | 197.4 |
| hold (`scripts/hold_check.py`) | | 0 of 89,407 | 0 of 89,407 | 0 of 89,407 | 0 of 89,407 |
| routed crossings, this tree's table | | pass, 21 rows | pass, 21 rows | pass, 21 rows | pass, 21 rows |
| bitstream | | packs | packs | packs | packs |

Seed 4 meets every clock and the hold and crossing checks.
The core clock now meets on all four seeds, and the Ethernet clock too.
The committed seed 1 misses the left word clock by 0.9 MHz, so the release criterion is still not met.
The largest crossing delay is 7.86 ns against the 8.00 ns limit of its row (a neighbour reset into a header queue), the smallest margin in the table.

| figure | run 5 | run 6 |
|---|---|---|
| seeds meeting every clock | 1 of 4 | 1 of 4 |
| seeds meeting the core clock | 2 of 4 | 4 of 4 |
| word clocks, worst of the four seeds | 111.8 MHz | 115.8 MHz |
| committed seed, worst clock against its target | right word, 111.8 / 120.24 | left word, 119.3 / 120.24 |

`pnr-run6-placement.png` is seed 1 of this run.

The three word misses are now of two kinds.
On seeds 1 and 3 the left sequencer's `probe_active` register drives the control net of all ten receivers, and the gearbox of link 5 takes it into an adder at (22, 45) whose result goes on to the rest of the gearbox at (22, 87) (1.66 ns logic, 6.72 ns routing on seed 1).
On seed 2 it is again the decoder's `rd_known` register, placed about 60 tiles from the decoder logic that enables it (1.89 ns logic, 6.75 ns routing), as on seed 1 of run 5; nothing in the netlist draws it there that was found.
A register for the sequencer's control at each receiver would shorten the first kind, but it delays every command and control bit by a word cycle against the sequencer's reading of the reports, and it was not tried.

## Run 7

Each alignment FIFO now registers the Gray decode of its synchronized count (specification, Alignment FIFO), which takes the decode out of the path from the count through `head_valid` and the head slot increment to the descriptor memory address, the worst core path of seeds 3 and 4 in run 5.
Out of context the FIFO's core clock went from 135.2 to 143.0 MHz (`make builder-fifo-timing`), and the latency table grew by one core cycle to 253 ns.

Tree: commit 9061263.
Synthesis gave 45,505 `LUT4`, 7,967 `PFUMX`, 2,653 `L6MUX21`, 2,791 `CCU2C`, 41,054 `TRELLIS_FF` and 129 `DP16KD`, packed into 56,536 logic cells (67%).
Every seed routed, in 2,495 to 2,733 s in all.

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core | 80.16 | 79.1 MISSED | 86.3 | 78.0 MISSED | 88.9 |
| word, left | 120.24 | 119.1 MISSED | 128.4 | 121.7 | 122.1 |
| word, right | 120.24 | 120.8 | 119.8 MISSED | 111.2 MISSED | 114.5 MISSED |
| Ethernet | 125 | 142.0 | 135.2 | 126.6 | 135.9 |
| RGMII receive | 125 | 255.2 | 216.6 | 240.5 | 224.4 |
| monitor | 25 | 214.6 | 203.0 | 216.3 | 202.4 |
| hold (`scripts/hold_check.py`) | | 0 of 89,727 | 0 of 89,727 | 0 of 89,727 | 0 of 89,727 |
| routed crossings | | pass | FAIL, 1 | pass | pass |
| bitstream | | packs | packs | packs | packs |

No seed meets every clock, against one in run 6.
No FIFO path is among the worst any more: the core misses of seeds 1 and 3 are in the event builder, from `expected` through a link's comparison to `next_discard` (seed 1, 2.09 ns logic, 10.55 ns routing), and from a discard flag through a port's ready flag to the issue decision (seed 3).
The word misses are inside receivers, in the decoders and gearboxes of links 1, 5, 11 and 14 and the phase logic of link 14.
The crossing failure of seed 2 is the neighbour reset into a header queue's core-side synchronizer, 8.01 ns against its 8.00 ns limit, the arc that had the least margin in run 6.

| figure | run 6 | run 7 |
|---|---|---|
| seeds meeting every clock | 1 of 4 | 0 of 4 |
| seeds meeting the core clock | 4 of 4 | 2 of 4 |
| seeds meeting both word clocks | 1 of 4 | 1 of 4 |
| worst word clock of the four seeds | 115.8 MHz | 111.2 MHz |

The change between runs 6 and 7 is within the spread that the seeds show, so runs 5 to 7 say more about the placement's variance than about each fix.
The remaining misses are a few percent on paths spread over 40 to 60 tiles inside one unit, which a placement region per receiver and per port, or more pipelining in the event builder's decision, would address; neither was tried.
`pnr-run7-placement.png` is seed 1 of this run.

## Run 8

The sequencer's control is registered at each receiver and the receivers' reports at the sequencer, and the decoder finds the comma in its first stage, so that `rd_known` is enabled from a register (`runs/link-register-stages.md`).
The event builder compares each side's links with its own copy of the expected accept and registers each side's reduction before the decision (`runs/builder-decision-ooc.md`).
Out of context the receiver went from 162.7 to 210.7 MHz, the sequencer from 150.9 to 167.4 MHz (word, aim 160) and the builder from 114.6 to 126.0 MHz (core, aim 107).

Tree: the RTL of commit deaabf9 with the `rtl/link` of c22d87a, and the memory placement only; seeds 1 and 2 alone, because the run was made to judge the register stages.
Synthesis packed into 56,556 logic cells and 129 `DP16KD`, as run 7.

| clock | target MHz | seed 1 | seed 2 |
|---|---|---|---|
| core | 80.16 | 85.6 | 91.1 |
| word, left | 120.24 | 131.6 | 131.9 |
| word, right | 120.24 | 118.9 MISSED | 121.0 |
| Ethernet | 125 | 137.7 | 136.7 |
| RGMII receive | 125 | 189.3 | 220.8 |
| monitor | 25 | 220.0 | 205.8 |
| hold (`scripts/hold_check.py`) | | 0 of 91,037 | 0 of 91,037 |
| routed crossings | | pass | pass |
| bitstream | | packs | packs |
| run time | | 3,037 s | 3,133 s |

Seed 2 meets every clock, and the core clock meets on both seeds with 7 to 14% to spare, against 78.0 to 88.9 MHz in run 7.
The left word clock rose from 119.1 and 128.4 MHz to 131.6 and 131.9.
The right word miss of seed 1 lies inside receiver 14, whose `returning` register is placed at row 91 beside the gearbox while its five loads are at rows 29 to 37: the receiver's command and report logic is drawn towards the sequencer and the receiver splits in two, which the register stages do not prevent.
`pnr-run8-placement.png` is seed 1 of this run.

| figure | run 7 | run 8 |
|---|---|---|
| seeds meeting every clock | 0 of 4 | 1 of 2 |
| seeds meeting the core clock | 2 of 4 | 2 of 2 |
| worst word clock of the seeds | 111.2 MHz | 118.9 MHz |

## Run 9

The first full-size run with every unit: the spy buffers, the monitoring counters with their snapshot, the flash engine, the configuration sector reader and the MDIO master, on top of run 8.
Tree: commit b4bf376, four seeds, memory placement only.

A run before it, on commit c22d87a with a placement region per receiver, output port and sequencer (`doc/floorplan.rst`), was stopped after 13 minutes in nextpnr's strict legalisation on all four seeds, which takes seconds without regions; the same had happened in five trials on the netlist of run 7.
`make pnr` has placed the memories only since b4bf376; the floorplan script now plans and checks the regions and hands them to nextpnr only with `FLOORPLAN_REGIONS=1` (`runs/pnr-floorplan.md`).

Synthesis gave 49,965 `LUT4`, 3,171 `CCU2C`, 8,975 `PFUMX`, 2,986 `L6MUX21` and 154 `DP16KD` (`scripts/unit_resources.py` gives each unit's share in the README), packed into 62,379 of 83,640 logic cells (74%) and 47,136 registers.
The placer's estimates after placement fell well below run 7's, the Ethernet clock most:

| clock, estimate after placement | run 7, seeds 1 and 2 | run 9, seeds 1 to 4 |
|---|---|---|
| core | 54.3, 60.1 MHz | 50.4, 63.3, 62.2, 46.7 MHz |
| word, left | 91.2, 98.8 MHz | 74.4, 65.1, 69.6, 60.1 MHz |
| word, right | 81.3, 91.8 MHz | 64.8, 75.6, 92.4, 71.0 MHz |
| Ethernet | 115.0, 121.1 MHz | 82.1, 79.0, 79.0, 76.9 MHz |

Routing did not finish.
Router1 started with about 297,600 arcs on each seed against 266,267 in run 7, and when the run was stopped after 1,258 to 1,469 s of routing, 212,663 to 254,122 remained, each batch of 1,000 iterations taking 7 to 12 s against 1.3 s in run 7, while the machine also ran CI.
This run therefore has no routed figure, no hold or crossing result and no bitstream.

    run 7 seed 1     Info:      25000 |     2847      22152 |  117   883 |    248396|       1.20      44.59|
    run 9 seed 1     Info:     146000 |    29061     116938 |  265   735 |    242696|       7.31    1405.52|

The units added since run 8 take about 5,800 LUTs, 25 memory blocks and 5,000 registers, and the spy's 20 word-clock writers and memories sit beside the receivers at the die edges, where runs 4 to 8 already had their worst paths.
A spy memory fixed beside its link's FIFO memories by the floorplan, a smaller spy (the requirements' table gives 4,000 LUTs for spy and counters together), and router2 on this netlist had not been tried; run 10 tried router2.

## Run 10

Router2 on the unchanged netlist of run 9, as the first of three attempts at the release criterion with every unit in.
Tree: commit 8769814 (the RTL of b4bf376), `make pnr PNR_ROUTER=router2`, four seeds, memory placement only; the synthesized netlist of run 9 was reused, since no RTL file had changed.
Router1 had left 212,663 to 254,122 arcs after 21 to 24 minutes in run 9, so its run time was the limit, and router2 negotiates congestion over the whole design at once.

The placement was the same as in run 9, seed for seed: the static placer's strict legalisation of 68,989 cells raised the wirelength from about 510,000 to 990,507 to 1,051,020, against 443,000 to 589,000 in run 7, and its refinement ended at 762,723 to 792,194.

    seed 1   Info: HPWL after legalise: 1032213.000000 (delta: 514119.031250)
    run 7    Info: HPWL after legalise: 588764.000000 (delta: 145349.750000)

Router2 did not converge.
Overused wires fell from about 110,000 in the first iteration to 43,700 to 49,700 in the fifth and then rose again, to 55,380 to 60,734 in the ninth and tenth, about 48 minutes into routing, when the run was stopped.

| seed | overused wires, iteration 1 | iteration 5 | last iteration |
|---|---|---|---|
| 1 | 110,508 | 49,002 | 59,230 (9) |
| 2 | 110,851 | 49,660 | 60,734 (9) |
| 3 | 109,473 | 44,415 | 57,490 (10) |
| 4 | 108,003 | 43,744 | 55,380 (10) |

The router is therefore not what limits this netlist: the placement it is given is about half again as long in wire as run 7's.
The legaliser places the cells that the analytic placer left overlapping (it stops at 10% overlap) one at a time, by random search around their positions.
Each logic tile's eight flip-flops share one clock and one LSR net, which the analytic placer's density model does not see, and the netlist of b4bf376 has 993 LSR nets, 523 of them sync resets of one to eight flip-flops, so a flip-flop of a small group must find a tile whose flip-flop sites are empty or hold its own group.
The analytic placer (`--placer heap`) stopped on this netlist with `Unable to find legal placement for cell 'core.switch.arrived_TRELLIS_FF_Q_284'`, once with the default and once with `--placer-heap-cell-placement-timeout 8`, both with `--no-route`.

## Run 11

The second attempt: every sync reset of fewer than eight flip-flops unmapped into D logic in synthesis (`dfflegalize -minsrst 8` between the coarse and flip-flop steps of `synth_ecp5`), and each link's input spy memory fixed on its FIFO's memory row by the floorplan.
Tree: commit a96e240 (the RTL of b4bf376), `make pnr`, router1, four seeds.

Run 10's cause was the legalisation, so this run goes at what the legaliser cannot see.
nextpnr lets the eight flip-flops of a logic tile share one clock and one LSR net, and the netlist of run 9 had 993 LSR nets, 523 of them sync resets of one to eight flip-flops, about a dozen in each receiver and output port, each keeping a tile's other flip-flop sites from any other logic.
The spy memories had been placed freely, and in the small floorplan design they went to the middle row, half of them on the far side of the die, so every spy record crossed the die on the word clock (`doc/floorplan.rst`, Memories).

Synthesis gave 49,677 `LUT4` (49,965 in run 9) and 534 LSR nets; the flip-flops need 6,352 tiles by their control sets, against 6,701.
The legalisation added 334,059 to 342,669 to the wirelength, against 479,543 to 546,430 in runs 9 and 10, and the refinement ended at 642,839 to 658,523.
The estimates after placement rose on the word clocks and the core clock, and not on the Ethernet clock:

| clock, estimate after placement | run 10, seeds 1 to 4 | run 11, seeds 1 to 4 |
|---|---|---|
| core | 50.4, 63.3, 62.2, 46.7 MHz | 60.8, 60.5, 60.9, 61.0 MHz |
| word, left | 74.4, 65.1, 69.6, 60.1 MHz | 96.9, 96.1, 76.0, 76.0 MHz |
| word, right | 64.8, 75.6, 92.4, 71.0 MHz | 94.4, 101.1, 93.6, 93.0 MHz |
| Ethernet | 82.1, 79.0, 79.0, 76.9 MHz | 80.9, 79.4, 77.6, 73.9 MHz |

Router1 routed, but slowly: after 28 to 74 minutes, 113,651 to 218,227 of about 296,900 arcs remained, each 1,000 iterations taking 4 to 23 s, and the run was stopped so that the third attempt could have the machine.

    run 11 seed 4   Info:     685000 |   194530     485480 |  273   716 |    113651|       4.38    4422.06|

The Ethernet estimate is explained by `make control-ooc`, which had stopped at the unknown `USRMCLK` since the flash engine was added and, with a stand-in, gave 97.9 MHz on the Ethernet clock, its worst path the page-buffer read of the SPI engine (`doc/specification.rst`, Register bus, Resources and timing).

## Run 12

A look at the netlist with every sync reset of fewer than 32 flip-flops unmapped (`dfflegalize -minsrst 32`, commit 16c3d2e), on two seeds, while the Ethernet clock's read path was being changed.
It is not counted among the three attempts of the timing item, because its Ethernet clock was already known to miss: `make control-ooc` gave 100.2 MHz on that RTL.
Tree: commit 64d9d7d (the RTL of 16c3d2e), `make pnr PNR_SEEDS="1 2"`, router1.

Synthesis gave 52,780 `LUT4` (49,677 in run 11), 3,309 `CCU2C` and 47,184 flip-flops, packed into 65,608 of 83,640 logic cells (78%).
Unmapping the sync resets of up to 32 flip-flops costs about 3,100 LUTs, most of them in the crossbar, and left the legaliser far less to move:

| | run 11, seeds 1 to 4 | run 12, seeds 1 and 2 |
|---|---|---|
| wirelength added by the legalisation | 334,059 to 342,669 | 120,047 and 118,743 |
| wirelength after refinement | 642,839 to 658,523 | 554,375 and 549,838 |
| core, estimate after placement | 60.5 to 61.0 MHz | 60.8, 59.5 MHz |
| word left, estimate | 76.0 to 96.9 MHz | 95.0, 98.8 MHz |
| word right, estimate | 93.0 to 101.1 MHz | 93.7, 100.4 MHz |
| Ethernet, estimate | 73.9 to 80.9 MHz | 76.8, 80.8 MHz |

Router1 started with 302,617 and 302,705 arcs.
After 2,937 and 3,037 s of routing, 38,860 and 39,482 remained, each batch of 1,000 iterations taking 7 to 12 s, while the machine also ran two CI checks, the release synthesis and simulations; the run was stopped to leave the machine to run 13.

    run 12 seed 1   Info:     614000 |   165489     437110 |  497   503 |     38860|      12.36    2936.59|
    run 12 seed 2   Info:     575000 |   150039     413560 |  218   747 |     39482|       6.87    3036.53|

## Run 13

The first routed attempt at the core and Ethernet clocks, run as the release run: the netlist of run 12 (sync resets of fewer than 32 flip-flops unmapped, spy memories on their FIFO rows), with the Ethernet clock's local register accesses taking three cycles, the flash command checks and the page-buffer word registered, the SPI engine's page-buffer index held in a register and the frame header sent from a shift register (`doc/specification.rst`, Register bus), which took `make control-ooc` from 100.2 to 130.8 MHz on the Ethernet clock.
Tree: commit ba149f2, `make release` on a clean clone (`make pnr`, four seeds, router1, memory placement only), while the release simulations and two CI checks shared the machine.
Commit 73a765f, whose RTL is that of the release, rewrites the local address table of `register_master` as a function for Icarus; Yosys (`equiv_make`, `equiv_simple -seq 2`, `equiv_induct`, `equiv_status -assert`, with `memory -nomap; memory_map` and `async2sync`) proved the module equal to that of ba149f2 (4,231 of 4,231 `$equiv` cells), and the same commands were seen to fail on a copy with the `MAC_LOW` address swapped for `MAC_HIGH`.

Synthesis gave 52,822 `LUT4`, 3,165 `CCU2C`, 9,084 `PFUMX`, 2,914 `L6MUX21`, 47,675 flip-flops and 154 `DP16KD`, packed into 65,204 of 83,640 logic cells (78%).
Every seed routed: the legalisation added 119,134 to 121,086 to the wirelength, the simulated annealing took about 1,050 s, and router1 routed about 303,100 arcs in 3,593 to 4,287 s.
Total run time 5,592 to 5,841 s a seed.

| clock | target MHz | run 8, seeds 1 and 2 | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|
| core | 80.16 | 85.6, 91.1 | 76.4 MISSED | 77.9 MISSED | 76.4 MISSED | 78.2 MISSED |
| word, left | 120.24 | 131.6, 131.9 | 123.7 | 130.5 | 129.0 | 131.9 |
| word, right | 120.24 | 118.9 MISSED, 121.0 | 125.8 | 129.7 | 121.9 | 129.1 |
| Ethernet | 125 | 137.7, 136.7 | 111.9 MISSED | 108.4 MISSED | 101.4 MISSED | 111.7 MISSED |
| RGMII receive | 125 | 189.3, 220.8 | 217.6 | 210.5 | 207.9 | 193.5 |
| monitor | 25 | 220.0, 205.8 | 197.0 | 200.7 | 197.2 | 199.3 |

Run 8 had neither the spy, the counters, the flash engine nor the MDIO master.
Hold (`scripts/hold_check.py`): 0 violations in 100,740 endpoints on every seed, 106 endpoints without a figure not checked.
The routed crossing check passes on every seed with 37 rows, and every seed packs.

    Committed seed met: no. Other seeds met: 0 of 3. Release criterion: NOT MET.

Both word clocks meet on all four seeds, for the first time with every unit in.
The two clocks that miss have one worst path each, the same on every seed:

* **Core**, 2.4 to 4.7% short: the read port of link 3's input spy memory, which the floorplan fixes on that link's FIFO row at the die's edge (X10/Y82), through the 20-link read multiplexer of `spy_buffers` into its `selected` register at X75 to X79, Y43 to Y45. The memory's output is not registered, so the path is 5.05 ns of clock to output, 5 levels of logic and 6.8 ns of routing, 12.78 to 13.09 ns against 12.48 ns. The spy's read path had not been timed out of context with the memories on their rows.
* **Ethernet**, 10.5 to 18.9% short: from the SPI engine's position counter, its held page-buffer index or the register engine's access address, through the page-buffer read multiplexer (`busy ? index : host address`), the distributed memory's read and the lane and next-byte multiplexers, into `next_byte_held`: 8 levels, 8.94 to 9.86 ns against 8.00 ns. Out of context this path was not the worst, and the full device spread the Ethernet logic over about 20 columns near the configuration pins (X41 to X62).

The three-attempt rule does not apply to this run alone, since runs 10 and 11 did not route (see Open). Fixes that the reports justify and that no run has tried: a register on each spy memory's read output (the block's output register, one more cycle on the spy's register read), and the page-buffer read address taken from a register, so that the host's address and the engine's index meet before a register rather than before the memory.

![placement of seed 1](pnr-run13-placement.png)

`runs/pnr-run13-placement.png` is written by `scripts/pnr_placement_png.py` from seed 1's routed design: the crossbar (27,939 cells) and the output ports (25,636) fill the middle and the sides, the receivers (13,526) and FIFOs (10,782) lie at the edges beside their pads.

## Run 14

The first full-size run at 22 links, to learn whether the larger image packs and routes before any of the fixes of run 13 are in.
Tree: commit 9069f13 (the RTL of 73a765f with the link multiplexer's short last group joined in a LUT4), `make pnr LINKS=22 PNR_SEEDS="1 2"`, router1, memory placement only, while eight unit simulations and out-of-context runs shared the machine.
Before that fix the 22-link netlist did not pack: the packer refused the spy's 22-link multiplexer, whose last pair fed an `L6MUX21` from a `LUT4`, and `make multiplexer-check` now packs the multiplexer at every link count it is used at.

The design packed into 70,299 of 83,640 logic cells (84%), 50,298 registers and 162 of 208 `DP16KD`.
Both seeds routed: legalisation added 190,038 and 199,540 to the wirelength (against about 120,000 at 20 links), router1 routed about 325,700 arcs in 5,049 and 5,370 s, and a seed took 6,572 and 6,724 s in all.

| clock | target MHz | run 13 best (20 links) | seed 1 | seed 2 |
|---|---|---|---|---|
| core | 80.16 | 78.2 | 74.9 MISSED | 74.2 MISSED |
| word, left | 120.24 | 131.9 | 117.1 MISSED | 114.6 MISSED |
| word, right | 120.24 | 129.7 | 121.0 | 118.6 MISSED |
| Ethernet | 125 | 111.9 | 109.5 MISSED | 105.7 MISSED |
| RGMII receive | 125 | 217.6 | 228.0 | 217.4 |
| monitor | 25 | 200.7 | 197.2 | 209.1 |

Hold: 0 violations in 106,577 endpoints on both seeds, 114 endpoints without a figure not checked. The routed crossing check passes with 37 rows, and both seeds pack.

The worst paths are those of run 13 and of the right word clock's miss on a clean clone of 626b7cc (`scripts/pnr_paths.py`):

* **Core**, 13.36 and 13.49 ns: link 6's input spy memory at X10/Y22 through the spy's read multiplexer into `selected` at mid-die.
* **Word, both sides**, 8.26 to 8.72 ns: an output port's header queue pointer or `header_pop` through the transmitter's start decision into `symbol_first`, seven levels. Seed 2's right word clock also has a spy writer's write-enable logic at 8.43 ns.
* **Ethernet**, 9.13 and 9.46 ns: the flash engine's length check and page-buffer read into `next_byte_held`.

Each of these three has its fix on main since this run: the spy memories' output registers and a registered side selection, the transmitter's start decision armed a cycle ahead, and the page-buffer read address from a register. The spy writer's word-clock logic is not changed.

![placement of seed 1](pnr-run14-placement.png)

`runs/pnr-run14-placement.png` is written by `scripts/pnr_placement_png.py` from seed 1: the crossbar (30,923 cells) and the output ports (26,253) fill the middle and the sides, the receivers (14,790) and FIFOs (11,907) lie at the edges.

## Run 15

The second routed attempt at the core and Ethernet clocks, with every fix that the reports of runs 13 and 14 justified: the spy memories read through their output registers and each side's words registered before the side is chosen, the flash page-buffer read address and word from registers and the control unit pipelined (out of context 136.3 to 139.2 MHz on the Ethernet clock), the transmitter's start decision armed a cycle ahead of the take, each FIFO and buffer fill compared into a flag of its own before the busy OR, the trigger inputs and `flash_miso` sampled in their I/O cells, and the `mdio` enable straight from a register.
Tree: commit b1aa120, `make pnr` on a clean clone (four seeds, router1, memory placement only), while a 22-link run, the long simulation and two top-level simulations shared the machine.

The design packed into 67,629 of 83,640 logic cells (81%), 49,975 registers and 154 `DP16KD`.
Every seed routed: legalisation added 182,435 to 201,280 to the wirelength, router1 routed about 313,900 arcs in 1,832 to 3,002 s against 3,593 to 4,287 s in run 13, and a seed took 2,863 to 4,098 s in all.

| clock | target MHz | run 13 best | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|
| core | 80.16 | 78.2 | 89.5 | 88.1 | 87.5 | 83.2 |
| word, left | 120.24 | 131.9 | 135.7 | 127.8 | 132.9 | 131.1 |
| word, right | 120.24 | 129.7 | 134.0 | 129.3 | 134.0 | 138.8 |
| Ethernet | 125 | 111.9 | 122.4 MISSED | 123.1 MISSED | 125.4 | 126.6 |
| RGMII receive | 125 | 217.6 | 236.1 | 233.4 | 259.3 | 223.6 |
| monitor | 25 | 200.7 | 210.5 | 208.0 | 191.8 | 196.6 |

Hold: 0 violations in 107,937 endpoints on every seed, 108 endpoints without a figure not checked. The routed crossing check passes with 38 rows, and every seed packs.

    Committed seed met: no. Other seeds met: 2 of 3. Release criterion: NOT MET.

The core clock now meets on every seed. Its worst path has moved from the spy read to the event builder's side reduction (`side_lowest` of one side into the enable of `current`, 27 to 53 tiles, 11.18 to 12.03 ns). Seeds 3 and 4 meet every clock.
The Ethernet clock misses by 2.1% on seed 1 and 1.5% on seed 2, on one path on every seed (`scripts/pnr_paths.py`): from the SPI engine's operation logic at X47 through seven `LUT4` into the register that drives `flash_mosi`, which the placer puts near the configuration pins at X95 to X100 on the top rows, 8.12 to 8.17 ns against 8.00. The same registers fail the routed interface check on three seeds, because they sit between the engine and the pads: `flash_cs_n` and `flash_mosi` route 8.07 to 8.60 ns to their pads against 8 ns (`runs/io-budget.md`). The fix that both reports justify, not yet run: the SPI outputs (select, data and the clock to `USRMCLK`) taken from registers in their I/O cells, each fed from a register beside the engine, with the three moved together so that their relative timing and the `flash_miso` sampling point stay as the interface budget derives them.

Where router1 spends its time (`make router-activity` on the same netlist, seed 5, with the router's debug output counted as it was written): 882,985 arc routings for 313,900 arcs, and 321,549 wires and pips ripped up. The rip-ups lie in the middle rows of the die, Y 32 to 79, mostly in the two bands either side of the centre (X 16 to 47 and X 80 to 111, up to 7.5% of all rip-ups in one 16 by 16 tile region) rather than at the centre itself (X 48 to 79, about 3% a region), where the crossbar's side halves meet the output ports and the FIFOs. No whole net was ripped up. The script's unit patterns missed the crossbar's instance name (`core.switch`), so its arcs were counted under "other" (50.4% of the routings, with the top-level logic); the pattern has since been corrected. The remaining counts by unit: output ports 15.2%, spy and counters 8.2%, Ethernet 7.9%, FIFOs 6.3%, receivers 6.2%, builder 4.8%, sequencers 1.0%.

| router1 iterations | arcs left | seconds |
|---|---|---|
| 1,000 | 313,414 | 8 |
| 220,000 | 193,298 | 424 |
| 439,000 | 100,454 | 1,055 |
| 658,000 | 44,783 | 1,839 |
| 882,985 | 0 | 3,197 |

![placement of seed 1](pnr-run15-placement.png)

`runs/pnr-run15-placement.png` is written by `scripts/pnr_placement_png.py` from seed 1: the crossbar (27,956 cells) and the output ports (27,774) fill the middle and the sides, the receivers (13,289) and FIFOs (12,943) lie at the edges.

## Run 16

The 22-link image of run 15's RTL (b1aa120), `make pnr LINKS=22 PNR_SEEDS="1 2"`, router1, memory placement only, started beside run 15.
It packed into 72,949 of 83,640 logic cells (87%) and 162 `DP16KD`, against 70,299 (84%) in run 14.
Legalisation added 425,599 and 344,596 to the wirelength, twice the 190,038 and 199,540 of run 14, and the placer's estimates after placement were core 66.0 and 64.2, Ethernet 79.9 and 92.0 and word 78.9 to 102.6 MHz.
Router1 had routed 337,500 arcs down to 70,015 and 45,284 left after 6,901 and 5,706 s and was still routing when the session's runs were stopped, so no routed figure exists:

| seed | router1 iterations | arcs left | seconds |
|---|---|---|---|
| 1 | 1,000,000 | 108,348 | 3,578 |
| 1 | 1,400,000 | 70,015 | 6,901 |
| 2 | 1,000,000 | 64,692 | 3,689 |
| 2 | 1,200,000 | 45,284 | 5,706 |

At 87% the 22-link image legalises with twice the added wirelength of run 14 and routes far slower than run 15 at 81%. The builder change after run 15 adds about 5,000 cells out of context, which would take the 22-link image near 93%. The fill, not a single path, is the first thing to reduce at 22 links.

## Run 17

The third routed attempt at the Ethernet clock, on run 15's RTL with the SPI engine's select, data and clock each leaving through one more register (`doc/interface.rst`, SPI flash: the three move together, and `flash_miso` is sampled one Ethernet cycle earlier against the clock, 23.1 ns of setup).
Tree: commit 6610ad8, `make pnr` on a clean clone (four seeds, router1, memory placement only), while the top-level simulations, the long simulation, run 16 and the CI check shared the machine.

Seeds 1, 2 and 3 met every clock; seed 4 had not finished routing when the session's runs were stopped (49,195 arcs left), so it is not reported and the criterion's "all four reported" is not shown.

| clock | target MHz | run 15, seed 1 | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|
| core | 80.16 | 89.5 | 91.9 | 91.1 | 95.2 | not finished |
| word, left | 120.24 | 135.7 | 131.7 | 135.1 | 138.5 | not finished |
| word, right | 120.24 | 134.0 | 126.7 | 136.8 | 128.5 | not finished |
| Ethernet | 125 | 122.4 MISSED | 126.3 | 133.6 | 129.9 | not finished |
| RGMII receive | 125 | 236.1 | 228.8 | 225.6 | 250.5 | not finished |
| monitor | 25 | 210.5 | 183.5 | 219.5 | 200.2 | not finished |

Seeds 1 to 3 took 3,639, 4,583 and 4,624 s. On each of them the hold check passes (worst slack 0.237 ns on seed 1, in the core domain), the routed crossing check passes and the bitstream packs. `make io-budget` passes every row (63) on seeds 1 and 3; on seed 2 `flash_cs_n` routes 8.203 ns against 8 ns. `make flash` packs the dual-boot image from seed 1 and its check passes.

    Committed seed met: yes. Other seeds met: 2 of 2 finished (seed 4 not finished). Release criterion: not shown, since seed 4 is not reported.

On seed 1 the Ethernet clock keeps 1% of margin: its worst path still runs from the engine's logic at X47 into a register of the output chain that the placer puts at X98 near the configuration pins, 7.92 ns. The core clock's worst path is the builder's side reduction (10.88 ns).

![placement of seed 1](pnr-run17-placement.png)

`runs/pnr-run17-placement.png` is written by `scripts/pnr_placement_png.py` from seed 1's routed design: the crossbar (27,953 cells) and the output ports (27,763) fill the middle and the sides, the receivers (13,302) and FIFOs (12,960) lie at the edges.

## Run 18

`make release` on a clean clone of 3f5678a, whose RTL (750244a) adds to run 17's the builder's decisions behind the expected accept, the accept-queue watermark of 40 and the phase sequencer rule.
The image packed into 73,873 of 83,640 logic cells (88%) against 67,629 (81%) in run 17: the builder change added about 6,200 cells in the full image.
The placer's estimates after placement fell well below run 17's on every seed:

| seed | core | Ethernet | word, left | word, right | wirelength after placement |
|---|---|---|---|---|---|
| run 17, seed 1 | 69.3 | 106.3 | 93.0 | 89.4 | 712,889 at the first iteration |
| 1 | 59.8 | 79.5 | 94.2 | 88.4 | 669,928 |
| 2 | 70.3 | 89.6 | 79.0 | 76.0 | 730,152 |
| 3 | 69.7 | 101.3 | 86.8 | 89.5 | 670,806 |
| 4 | 63.6 | 83.8 | 97.5 | 100.3 | 677,848 |

Router1 had 103,210 to 142,548 of 337,078 arcs left after 2,385 to 2,847 s, about twice as many as run 15 at the same time, when the four seeds were stopped to make room for the run of the reduced image; no routed figure exists.
The release's other steps ran to the end on the same commit: `make fourstate` (26 of 26), `make verify-long` (27 of 27), `make coverage` (96.7% of lines), `make sim-top-full` (every scenario passes but the listed `window_worst_case_next`) and `make pinout-check` pass.
`make netlist-smoke` failed to build, because Verilator refuses the library's `TRELLIS_IO` model on the `mdio` pad, which the netlist has held since the MDIO buffer became a `BB`; 1a76cef gives the netlist's pad cells a model of the testbench's own, and the smoke scenario then passes on the netlist (58 events matched).

The cause of the slow placement is the fill. The event builder's compares and the crossbar's far half were then mapped by hand (543ae8c, 58ffa0d), which takes the 20-link image to 69,541 cells (83%) and the 22-link image to 76,078 (90%) on 4931c87.

## Run 19

`make release` on a clean clone of 4931c87: the image of run 18 with the crossbar halves and the builder compares mapped by hand (69,788 logic cells, 83%), the phase sequencer fix for clipped eye widths, and the SPI select and data in the output registers of their I/O cells, fed straight from the engine's registers (b03dd0d).
The placer's Ethernet estimates fell to 75.8 to 79.2 MHz on all four seeds, against 88.3 to 110.0 in run 17, while the core (67.3 to 70.7) and word estimates stayed near run 17's.
The I/O-cell registers had taken away the free register that run 17 had put between the engine and the configuration pins, so 0c5a78c puts a fabric register back in front of each I/O cell register (and one more on the clock, so that the three still move together).
Seeds 2 to 4 and the release's simulations were stopped to make room for run 20; seed 1 kept routing and had 35,082 arcs left after 8,931 s of router1, so no routed figure exists.

## Run 20

`make release` on a clean clone of e42e5a5: run 19's RTL with the fabric register in front of the SPI pins' I/O cells and the builder's arming terms kept apart from the queue memory output (75ca343, builder out of context 110.7 and 114.5 MHz against 107).
The image packed into 69,765 logic cells (83%).
The placer's Ethernet estimates stayed at 73.8 to 77.4 MHz with the fabric register back, so the SPI pins were not the cause of the drop; run 18, without the SPI change, had already fallen to 79.5 to 101.3 MHz.

Router1 made slow progress on every seed and had not finished when the session's runs had to stop, so no seed has a routed figure and the interface budgets and the flash image were not run:

| seed | arcs left | router1 seconds |
|---|---|---|
| 1 | 53,187 | 5,240 |
| 2 | 62,539 | 5,182 |
| 3 | 57,783 | 5,156 |
| 4 | 51,439 | 5,031 |

Seed 1 had 54,657 arcs left nine minutes earlier, so the router was close to stalled. Run 15, at 81%, routed in 3,197 s. Where router1 spends its time on this RTL (`make router-activity`) has not been counted, and the post-placement Ethernet path has not been read, because nextpnr writes an empty report with `--no-route`.

The release's simulations on the same commit: `make sim-top-full` passed (every scenario but the listed `lost_fragment_three`), `make sim-long` passed (four scenarios, 2,253, 2,017 and 9,936 events matched in the densest, PHY-management and rate runs, worst pin latency 246.0 ns), `make verify-long`, `make fourstate` and `make netlist-smoke` passed. `make coverage` measured 96.7% of lines but failed, because its script took the hand-mapped compare, structural in simulation, for an unsimulated file; 16b4e63 fixes the script, which passes on the same data.

## Run 21

`make release` on a clean clone of bae49c8: the RTL of run 20 (with 3e27e47's builder queue without a bypass) and router2 as the router, since router1 had stalled on every seed of run 20.
Router2 did not converge, so the four release seeds were stopped after placement and a few iterations, and the release's place and route, interface budgets and flash image failed.
Every simulation step of the release passed on the same commit: `make sim-top-full` (every scenario but the two listed misses), `make sim-long` (2,253, 9,936 and the clock-stop events matched, worst pin latency 246.0 ns), `make verify-long` (27 of 27), `make coverage` (96.7% of lines), `make netlist-smoke`, `make fourstate` (26 of 26) and `make pinout-check`.

The cause was measured with router2's congestion heatmaps (`--router2-heatmap`, seed 6), on this netlist and on run 17's (6610ad8), which router1 had routed:

| router2 iteration | overused wires, run 17's RTL | overused wires, bae49c8 |
|---|---|---|
| 1 | 104,238 | 117,576 |
| 2 | 64,204 | 80,331 |
| 5 | 24,893 | 49,213 |
| 7 | 19,094 | 49,181 |
| 10 | 17,207 | not run |

The legalisation added 199,600 to the wirelength of run 17's netlist against 283,321 on bae49c8 (seed 6), and the placer's Ethernet estimate was 102.0 MHz on run 17's netlist and 77.9 MHz on bae49c8, whose Ethernet logic is that of run 17 but for the SPI output registers.
Router2 stops improving on both netlists, at about 17,000 overused wires on run 17's and 49,000 on bae49c8, so it is not a better router than router1 for this design, and router1 is the default again.
Summed by net, the congestion of iteration 5 was 51,582 on run 17's netlist and 105,666 on bae49c8. The crossbar's share grew most:

| net group, iteration 5 | run 17's RTL | bae49c8 |
|---|---|---|
| crossbar port logic (`core.switch.port[*]`, select copies and halves) | 6,230 | 20,412 |
| FIFO outputs (`core.fifo_read_data`) | 981 | 11,412 |
| arrival registers (`core.switch.arrived`) | 8,240 | 4,675 |
| output ports | 6,818 | 11,296 |
| builder inputs and copies (`head`, `behind`, `following_*`, `context_*`, announced header) | 2,209 | 13,914 |
| monitoring counters | 2,265 | 5,805 |

The crossbar's far half reads the FIFO outputs since 543ae8c, so each FIFO output bit drives the nine multiplexer cells of the far halves straight from the block RAM, and the select copies of the far halves (`select_index`) took twice their congestion of run 17 already in iteration 2 (14,863 against 7,051).
The builder's comparisons with the two accepts behind the expected one (design review finding C1) take every link's head and the two descriptors behind it into the middle of the die.

Where router1 spends its time on this RTL (`make router-activity`, seed 5, stopped after 4,667 s with 110,296 arcs left, its debug output slowing it): the event builder's nets take 14.1% of the arc routings against 4.8% in run 15, the crossbar's 17.7%, and the rip-ups lie in the middle rows, most in X 80 to 111, Y 48 to 63 (16.7%).

The crossbar's far half was put back on the arrival registers, with the clear kept in the last LUT4 of each half and the halves joined by an OR in the first output stage (1,158 `LUT4` more than 543ae8c, 16,212 in the crossbar).
On the same seed the legalisation then added 251,786 to the wirelength, and router2's congestion fell:

| router2 iteration | overused wires, bae49c8 | far half on the arrival registers |
|---|---|---|
| 2 | 80,331 | 77,173 |
| 5 | 49,213 | 43,681 |

Summed by net, iteration 5 left 93,286 against 105,666: the FIFO outputs 1,969 against 11,412 and the crossbar's port logic 13,354 against 20,412, while the arrival registers rose to 15,706 against 4,675, and the other groups moved little (the builder's inputs and copies 13,419 against 13,914).
This is still far from run 17's 51,582, so the builder's comparisons and the fill carry the rest.

`--placer heap` on the same netlist (seed 1) was still in its first strict legalisation after 25 minutes and was stopped.
`make router-congestion` (scripts/router_congestion.py) now runs the heatmap measurement to a given router2 iteration and sums it by net group.

## Run 22

`make pnr PNR_SEEDS="1 2"` on 8a8c119, the crossbar of Run 21 with its far half on the arrival registers, beside `make release` on a clean clone of the same commit (seeds 3 and 4 and the simulations).
The machine was replaced while the runs were routing, so every run ended and no log was kept; the figures below are those read from the logs while the seeds ran.

| seed | router1 iterations | arcs left | seconds |
|---|---|---|---|
| 1 | 601,000 | 114,550 | 3,229 |
| 2 | 626,000 | 96,521 | 3,108 |
| run 20, every seed | 600,000 | 119,000 to 128,000 | |
| run 15, seed 1 | 658,000 | 44,783 | 1,839 |

Router1 was ahead of run 20 by 10 to 20% at the same count of iterations, and far behind run 15. No routed figure exists, and the release's simulations on 8a8c119 did not finish.

## Run 23

`make release RELEASE_JOBS=4` on a clean clone of 9d51c5d: the crossbar of run 22, the smaller spy and the acquisition probe of the link receiver.
The image packed into 69,853 logic cells (83.5%) and 156 `DP16KD`; legalisation added 228,359 to 258,962 to the wirelength.
Router1 was slower than in run 20 at the same count of iterations, and seeds 1, 2 and 4 were stopped after about 4,500 s, when the crossing check was found to fail on this commit (below), to make room for run 24.
Seed 3 ran into the three-hour limit:

| seed | router1 iterations | arcs left | seconds |
|---|---|---|---|
| 1 | 807,000 | 84,115 | 4,560 |
| 2 | 815,000 | 86,597 | 4,603 |
| 3 | 1,236,000 | 44,876 | 9,249 |
| 4 | 817,000 | 101,245 | 4,469 |

`make crossing-check` fails on 9d51c5d with 20 unlisted core to word crossings, each the read reset (`RSTB`) of a spy writer's memory, which nextpnr times on the write clock in the 36-bit form (Spy buffers and monitoring counters, at the end of this file).
The release's simulations on the same commit: `make sim-top-full` passed but for the listed `lost_fragment_three` (376.3 to 394.4 ns), `make verify-long` 27 of 27, `make coverage` 96.8% of lines, `make netlist-smoke` (245.5 ns), `make fourstate` 26 of 26 and `make pinout-check` passed; `make sim-long` passed `long_clock_stop` and `long_densest_trigger` and was stopped in the other two.

`make router-congestion` (seed 6) on the same netlist left 44,434 overused wires at router2's fifth iteration (X1 on 8a8c119: 43,681). Summed by net, the crossbar took 34% of the congestion, most of it on the arrival registers (15,857 over 1,439 nets) and the select copies of the halves (5,786), then the builder with its input buses (18,853 with `head`, `behind` and the announced header), the output ports (10,479) and the spy (7,384).
The congestion is spread over every unit of the middle, so the fill was reduced before the next run rather than one unit restructured.

## Run 24

`make release RELEASE_JOBS=4` on a clean clone of 849aae2: run 23's RTL with the output ports' byte correction and header byte multiplexer (1,585 LUTs fewer in the ports) and the spy's read reset taken out again.
The image packed into 68,438 logic cells (81.8%), 49,432 registers and 156 `DP16KD`. Every seed routed, the first routed image since run 17:

| clock | target MHz | run 17, seed 1 | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|
| core | 80.16 | 91.9 | 87.0 | 85.0 | 83.5 | 80.4 |
| word, left | 120.24 | 131.7 | 122.3 | 127.1 | 133.1 | 123.5 |
| word, right | 120.24 | 126.7 | 128.6 | 131.3 | 132.5 | 124.8 |
| Ethernet | 125 | 126.3 | 107.8 MISSED | 106.5 MISSED | 102.9 MISSED | 108.0 MISSED |
| RGMII receive | 125 | 228.8 | 223.9 | 276.5 | 241.5 | 236.8 |
| monitor | 25 | 183.5 | 187.7 | 216.2 | 179.1 | 196.3 |

Hold passes on every seed (0 violations in 106,081 endpoints, 108 without a figure not checked), the routed crossing check passes with 38 rows, and every seed packs. A seed took 6,224 to 10,318 s.

    Committed seed met: no. Other seeds met: 0 of 3. Release criterion: NOT MET.

The Ethernet clock misses on one path on every seed: the Ethernet reset register `control.engine.reset`, placed at X101 to X108 near the top edge, drives the set of the output registers in the I/O cells of `flash_cs_n` and `flash_mosi` at X11 to X15, Y95, across the die:

    Info:   clk-to-q  0.46  0.46 Source control.engine.reset_TRELLIS_FF_Q.Q
    Info:    routing  8.72  9.18 Net reset_ethernet (102,3) -> (15,95)
    Info:      setup  0.10  9.27 Source flash_cs_n$tr_io$IOL.LSR

The route is 8.70 to 9.16 ns against the 8 ns period. The fix that the report justifies, not yet run: a copy of the reset registered beside the SPI pins for their I/O cells, or I/O-cell registers without a reset behind fabric registers that hold the reset value. nextpnr reports one path per clock, so the next Ethernet path behind this one is not known.
`make io-budget` passes every row on seeds 3 and 4; on seeds 1 and 2 the flash clock routes 8.282 and 8.274 ns from its register to `USRMCLK` against 8 ns (`runs/io-budget.md`). `make flash` packs the dual-boot image from seed 1 and its check passes.

The release's simulations on the same commit: `make sim-top-full` passed but for the listed `lost_fragment_three`, `make sim-long` passed all four (`long_rate` 9,936 events matched at 1 MHz, `long_densest_trigger` 2,253, `long_phy_management` 2,017, `long_clock_stop`; worst pin latency 246.0 ns), `make verify-long` 27 of 27, `make coverage` 96.7% of lines, `make netlist-smoke` and `make pinout-check` passed. `make fourstate` failed to elaborate in Icarus, which refuses the part-select of a variably indexed word written when the spy's read reset was taken out; 8bedefd gives the word a wire of its own and the four-state run passes 26 of 26 at 20 links. 8bedefd synthesizes to a netlist that is not identical to 849aae2's and has not been placed and routed.

![placement of seed 1](pnr-run24-placement.png)

`runs/pnr-run24-placement.png` is written by `scripts/pnr_placement_png.py` from seed 1: the crossbar (25,914 cells) and the output ports (24,054) fill the middle and the sides, the FIFOs (15,154) and receivers (13,401) lie at the edges.

### Run 24 timed again behind its worst Ethernet path

nextpnr reports one path per clock, so the Ethernet paths behind the reset route were found on seed 3's routed design by cutting the inputs of the paths already known and timing the rest again on the same placement and routes (`scripts/pnr_retime_cut.py`, then `nextpnr-ecp5 --no-pack --no-place --report`, which routes the six global clock nets again and binds every other route from the JSON):

| inputs cut | Ethernet MHz | worst Ethernet path left |
|---|---|---|
| none (seed 3 as routed) | 102.9 | `reset_ethernet` to the set of the `flash_cs_n` I/O-cell register, 9.62 ns of route |
| the reset of the two I/O-cell registers | 121.2 | `reset_ethernet` to the reset of `data_late`, the register before `flash_mosi`'s, 7.43 ns of route (8.25 ns) |
| also the reset of the registers before them and of the flash clock register | 122.8 | `host_engine`'s reply checksum: the step choosing the adder's operands, a 20-bit carry chain and the result choice into `sum` (2.73 ns logic, 5.42 ns route, 8.14 ns) |
| also the inputs of that carry chain | 131.5 | `register_master`'s registers through four `LUT4` into a register of the same unit (7.60 ns) |

The flash clock's route from its register to `USRMCLK` is 7.53 ns on this seed: the register sat at X33, Y12 and `USRMCLK` is at X0, Y95. The route ends at no register, so the placer does not time it.
f4c9780 takes the resets off the two registers of each SPI output, feeds the checksum adder from operand registers and forms the echo checksum in two registered adds, and has the floorplan script put the flash clock register on the site nearest `USRMCLK` (X2, Y93). Run 25 is its release run.

## Run 25

`make release RELEASE_JOBS=4` on a clean clone of f4c9780: run 24's RTL with the SPI output registers taken off the Ethernet reset, the reply checksum's adder fed from operand registers, the echo checksum in two registered adds, and the flash clock register on the site nearest `USRMCLK` (Run 24 timed again, above).
The image packed into 68,336 logic cells (81.7%), 49,486 registers and 156 `DP16KD`. Seeds 1 to 3 routed; seed 4 was stopped by the flow's three-hour limit (`PNR_TIMEOUT`) in router1, 26,016 arcs left at 9,641 s of its log:

| clock | target MHz | run 24, seed 1 | seed 1 | seed 2 | seed 3 | seed 4 (placed) |
|---|---|---|---|---|---|---|
| core | 80.16 | 87.0 | 89.7 | 86.5 | 88.6 | 68.3 |
| word, left | 120.24 | 122.3 | 135.4 | 129.5 | 136.6 | 95.5 |
| word, right | 120.24 | 128.6 | 126.0 | 126.6 | 114.3 MISSED | 87.8 |
| Ethernet | 125 | 107.8 MISSED | 132.5 | 151.2 | 125.3 | 107.5 |
| RGMII receive | 125 | 223.9 | 209.8 | 251.4 | 201.1 | 251.3 |
| monitor | 25 | 187.7 | 201.7 | 198.8 | 194.7 | 154.2 |

The seed 4 column is nextpnr's estimate after placement, not a routed figure; run 24's seeds gave estimates of the same order (core 61.0 to 67.3 MHz) and routed to 80.4 to 87.0.
Hold passes on seeds 1 to 3 (0 violations in 106,217 endpoints, 108 without a figure not checked), the routed crossing check passes with 38 rows, and the three pack. Seeds 1 to 3 took 10,616, 6,236 and 6,299 s.

    Committed seed met: yes. Other seeds met: 1 of 3. Release criterion: met.

The Ethernet clock meets on every routed seed. Its worst path on seed 1 now runs inside the SPI engine (7.55 ns, 2.12 ns of logic over 9 tiles); no path of the reset reaches the pins.
Seed 3 misses the right word clock on receiver 14: the phase unit's `window` register sat at X70, Y53, beside the register file's side of the die, while its logic stayed at X119, and the clock enable formed by four `LUT4` from the phase state crossed 3.82 ns to it (8.75 ns). The register reaches the register file through two more word-clock copies and a crossing, and the placer spread that chain towards the middle of the die. The fix, committed after run 25 and not yet placed and routed: the enable and the width registered beside the phase logic, so that only a register-to-register route crosses.

`make io-budget` passes all 63 rows on seeds 1 to 3 (8 rows not checked, as before) and fails the target because seed 4 has no routed design. The flash clock route passes on every routed seed. `make flash` packs the dual-boot image from seed 1 and its check passes.

The release's simulations on the same commit: `make sim-top-full` passed but for the listed `lost_fragment_three`, `make sim-long` passed all four (`long_rate` 9,936 events matched at 1 MHz, `long_densest_trigger` 2,253, `long_phy_management` 2,017, `long_clock_stop`; worst pin latency 246.0 ns), `make verify-long` 27 of 27, `make coverage` 96.8% of lines, `make netlist-smoke`, `make fourstate` (26 of 26) and `make pinout-check` passed.

![placement of seed 1](pnr-run25-placement.png)

`runs/pnr-run25-placement.png` is written by `scripts/pnr_placement_png.py` from seed 1: the crossbar (25,900 cells) and the output ports (24,074) fill the middle and the sides, the FIFOs (15,072) and receivers (13,390) lie at the edges.

## Run 26

`make release RELEASE_JOBS=4` on a clean clone of 4c4dabf: run 25's RTL with receiver phase units whose window width loads a cycle after its command from registers beside the phase logic (b7bfead), and the flow's place-and-route limit raised from three to five hours.
The image packed into 68,354 logic cells (81.7%), 49,646 registers and 156 `DP16KD`. Every seed routed:

| clock | target MHz | run 25, seed 1 | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|
| core | 80.16 | 89.7 | 87.8 | 88.0 | 86.8 | 88.6 |
| word, left | 120.24 | 135.4 | 134.6 | 128.7 | 134.8 | 125.8 |
| word, right | 120.24 | 126.0 | 132.3 | 131.5 | 128.2 | 133.3 |
| Ethernet | 125 | 132.5 | 130.7 | 138.9 | 137.9 | 134.4 |
| RGMII receive | 125 | 209.8 | 183.4 | 215.7 | 220.6 | 204.8 |
| monitor | 25 | 201.7 | 201.8 | 204.0 | 197.2 | 189.8 |

Hold passes on every seed (0 violations in 106,537 endpoints, 108 without a figure not checked), the routed crossing check passes with 38 rows, and all four pack. The seeds took 8,878, 7,141, 8,031 and 8,481 s, four side by side with the release simulations for the first two hours.

    Committed seed met: yes. Other seeds met: 3 of 3. Release criterion: met.

The right word clock that seed 3 of run 25 missed (114.3 MHz) meets on all four seeds, 128.2 to 133.3 MHz, and no worst path runs through a phase unit's width register. The worst word-clock paths now run from a framer's word register into its FIFO's entry logic (seeds 1, 3 and 4, 7.42 to 7.95 ns, 2 to 15 tiles), through a sequencer's action logic (seeds 2 and 3), and on seed 2 along the right side's word reset to a counter synchronizer's `LSR` (7.61 ns, 6.79 ns of it one route across 129 tiles), with 0.7 to 0.9 ns of slack each.

`make io-budget` passes all 63 rows on the four seeds (8 not checked, as before) and `make flash` packs the dual-boot image from seed 1, whose check passes. Every step of `make release` passed:

    | pnr | passed | build/links20/release/pnr.log |
    | io-budget | passed | build/links20/release/io-budget.log |
    | flash | passed | build/links20/release/flash.log |

The release's simulations on the same commit: `make sim-top-full` passed but for the listed `lost_fragment_three`, `make sim-long` passed all four (`long_rate` 9,936 events matched at 1 MHz, `long_densest_trigger` 2,253, `long_phy_management` 2,017, `long_clock_stop` 126 and 16 cut by its reset; worst pin latency 246.0 ns), `make verify-long` 27 of 27, `make coverage` 96.8% of lines, `make netlist-smoke`, `make fourstate` (26 of 26) and `make pinout-check` passed.

![placement of seed 1](pnr-run26-placement.png)

`runs/pnr-run26-placement.png` is written by `scripts/pnr_placement_png.py` from seed 1: the crossbar (25,939 cells) and the output ports (24,084) fill the middle and the sides, the FIFOs (15,094) and receivers (13,569) lie at the edges.

## Runs 27 and 28, 22 links

`make pnr LINKS=22 PNR_SEEDS="1 2" PNR_TIMEOUT=19800` on clean clones of 78c2cd6 (run 27) and d8a5af8 (run 28), beside run 26. A first start of run 27 with `PNR_TIMEOUT=5h30m` ended at once, because `timeout` takes no compound duration (status 125), and was started again in seconds.
Run 27 packed into 72,309 logic cells (86%) and run 28 into 71,445 (85%), both with 180 `DP16KD`. Neither finished routing before these records were written; the figures below are router1's at that time, the last that this machine saw before its runs were stopped.

| | run 26, 20 links, seed 2 | run 27, seed 1 | run 27, seed 2 | run 28, seed 1 | run 28, seed 2 |
|---|---|---|---|---|---|
| HPWL after the last legalisation | 656,916 | 867,456 | 866,498 | 827,861 | 849,465 |
| wirelength added by that legalisation | 137,038 | 289,742 | 270,736 | 247,860 | 268,902 |
| core clock estimate after placement, MHz | 67.0 | 55.4 | 50.9 | 63.5 | 47.0 |
| router1 overused wires at about 5,500 s | 16,822 (0 at 6,026 s) | 82,701 | 75,323 | 52,559 (5,906 s) | 61,748 (5,966 s) |
| router1 overused wires, last seen | | 46,015 at 10,867 s | 39,039 at 10,804 s | 40,495 at 7,111 s | 54,313 at 7,152 s |

As in run 16, the legalisation at 22 links adds about twice the wirelength that it adds at 20 links, and router1 clears the overuse at less than half the 20-link rate (about 10 against 25 wires a second), so at 85 to 86% of the logic cells no seed is expected to finish within the five-hour limit.
Router2's congestion on the same netlist (below, end of Fill at 22 links) puts the crossbar first, then the builder with its input buses, the output ports and the receivers.
No routed figure, hold check, crossing check or placement picture exists for these runs.

## Run 29, 22 links, release 2.0

`make release LINKS=22 RELEASE_JOBS=4` on a clean clone of bbe7b54, the crossbar with eight lanes (run 30 has the same commit at 20 links).
The image packed into 63,441 logic cells (75.9%), 48,497 registers and 180 `DP16KD` (86.5%), against 72,111 cells for d8a5af8 in run 28. Legalisation added 136,920 to 150,668 to the wirelength, about what it adds at 20 links, against 247,860 to 289,742 in runs 27 and 28. Every seed routed, in 4,245 to 5,721 s:

| clock | target MHz | run 28, seed 1 | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|
| core | 80.16 | not routed | 81.1 | 80.4 | 83.9 | 81.7 |
| word, left | 120.24 | | 133.1 | 132.5 | 133.3 | 127.2 |
| word, right | 120.24 | | 128.9 | 134.6 | 132.0 | 133.4 |
| Ethernet | 125 | | 129.1 | 135.5 | 138.1 | 131.1 |
| RGMII receive | 125 | | 199.5 | 198.3 | 226.3 | 204.9 |
| monitor | 25 | | 204.9 | 190.2 | 204.9 | 194.3 |

Hold passes on every seed (0 violations in 102,974 endpoints, 116 without a figure not checked), the routed crossing check passes with 39 rows, and all four pack.

    Committed seed met: yes. Other seeds met: 3 of 3. Release criterion: met.

The core clock has 0.3 to 4.7% of margin. Its worst paths lie outside the crossbar: inside link 10's FIFO from the synchronized write count to the output index (seed 1, 12.33 ns, 29 steps within 3 tiles), the event spy's run and stop logic (seed 2), a FIFO's descriptor memory into the builder's comparison of the following accepts (seed 3, 11.92 ns) and the builder's accept-queue read pointer to the expected register's enable (seed 4). Seed 4's router1 kept about 16,000 arcs in its queue for about 15 minutes before it cleared them.

`make io-budget` passes 65 rows on all four seeds, 6 not checked (63 and 8 at 20 links, the two added links' rows now checked), and `make flash` packs the dual-boot image from seed 1, with 180 RAM blocks, whose check passes.
Every step of `make release LINKS=22` passed (`build/links22/release/summary.md`):

    | pnr | passed | build/links22/release/pnr.log |
    | io-budget | passed | build/links22/release/io-budget.log |
    | flash | passed | build/links22/release/flash.log |
    | sim-long | passed | build/links22/release/sim-long.log |

The release's simulations at 22 links on the same commit: `make sim-long` passed all four (`long_rate` 10,132 events matched at 1 MHz with 84.38% output link load, `long_densest_trigger` 2,169, `long_phy_management` 1,984, `long_clock_stop` 121 and 16 cut by its reset; worst pin latency 246.0 ns), `make sim-top-full` passed but for the listed `lost_fragment_three` (pin latency 249.2 ns in the backlog scenario, 259.6 and 271.3 ns behind one and two lost fragments, 395.6 ns behind three, as before the lanes), `make sim-load-check` passed (82.87% on the 1 ms run, expected 83.30 +/- 7.80%, and both bad inputs refused), `make verify-long` 27 of 27, `make coverage` 96.8% of lines, `make netlist-smoke`, `make fourstate` (26 of 26) and `make pinout-check` passed.

The receivers of links 20 and 21 are not beside their pads (`scripts/receiver_places.py`): the median tile of link 20's 698 cells is X17/Y21 on seed 1, 40 tiles from its pad at X0/Y44, and link 21's is X106/Y28, 36 tiles from X126/Y44, with 37 to 47 tiles on the other seeds. The receivers of links 0, 9 and 19, whose pads are also in the middle rows, lie 31 to 42 tiles away on seed 1, while the others are 5 to 25 tiles away. The word clocks meet with 5.8 to 11.9% of margin all the same.

![placement of seed 1](pnr-run29-placement.png)

`runs/pnr-run29-placement.png` is seed 1, drawn by `scripts/pnr_placement_png.py`: the output ports (20,741 cells) fill the corners, the crossbar (17,368) the middle, the FIFOs (16,690) and receivers (14,964) the sides.

## Run 30, 20 links

`make pnr` (then at 20 links by default) on a clean clone of bbe7b54, whose crossbar writes through eight lanes, each serving processors l and l + 8, in place of a multiplexer pair per port (`doc/specification.rst`, Crossbar), beside run 29.
The image packed into 58,549 logic cells (70.0%), against 68,354 (81.7%) in run 26, with 172 `DP16KD`. Every seed routed, in 4,080 to 4,603 s against run 26's 7,141 to 8,878 s:

| clock | target MHz | run 26, seed 1 | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|
| core | 80.16 | 87.8 | 78.2 MISSED | 84.7 | 86.8 | 82.5 |
| word, left | 120.24 | 134.6 | 115.1 MISSED | 125.4 | 126.7 | 136.7 |
| word, right | 120.24 | 132.3 | 130.2 | 135.1 | 125.9 | 130.6 |
| Ethernet | 125 | 130.7 | 125.9 | 133.2 | 132.3 | 124.3 MISSED |
| RGMII receive | 125 | 183.4 | 183.5 | 226.0 | 262.3 | 244.0 |
| monitor | 25 | 201.8 | 163.9 | 185.7 | 179.8 | 187.6 |

Hold passes on every seed (0 violations in 97,399 endpoints, 108 without a figure not checked), the routed crossing check passes with 39 rows and all four pack.

    Committed seed met: no. Other seeds met: 2 of 3. Release criterion: NOT MET.

No worst path runs through the crossbar. On seed 1 the core clock misses in the builder, from the accept queue's read pointer through the arming of the events right behind the expected one to the enable of the expected register (12.78 ns, nine `LUT4`, spread over 28 tiles), and the left word clock misses in sequencer 0's action logic (8.69 ns). Seed 4 misses the Ethernet clock from the engine's sending state to the register master's word-reset logic (8.05 ns across 54 tiles). On seeds 2 and 3 the worst core path is the event spy's stop logic (11.5 to 11.8 ns within four tiles, three quarters of it routing). The lanes took 9,800 logic cells out of the 20-link image, and its core-clock margin went from 8.3 to 10.5% in run 26 to between -2.4 and 8.3%, so the place-and-route time came down but the paths outside the crossbar did not get faster.

![placement of seed 1](pnr-run30-placement.png)

`runs/pnr-run30-placement.png` is seed 1, drawn by `scripts/pnr_placement_png.py`: the output ports (20,438 cells) and the FIFOs (15,049) fill the sides, the crossbar (15,402) the middle.

## Run 31, 22 links, release 2.0 with the receivers of links 20 and 21 anchored

`make release LINKS=22 RELEASE_JOBS=4` on a clean clone of e763c9f: the RTL of bbe7b54 (run 29), with the floorplan anchoring the receivers of links 20 and 21 in their bands beside their pads (`PNR_ANCHOR_LINKS` 20 21, `doc/floorplan.rst`, Anchors). This is the second routed attempt at placing those two receivers beside their pads; run 29 was the first.
The image packed as in run 29, into 63,441 logic cells (75.9%), 48,497 registers and 180 `DP16KD` (86.5%). Every seed routed, in 3,694 to 5,011 s:

| clock | target MHz | run 29, seed 1 | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|
| core | 80.16 | 81.1 | 85.0 | 82.4 | 81.4 | 67.7 MISSED |
| word, left | 120.24 | 133.1 | 138.7 | 125.6 | 134.6 | 136.7 |
| word, right | 120.24 | 128.9 | 132.2 | 135.8 | 130.9 | 128.7 |
| Ethernet | 125 | 129.1 | 136.7 | 138.6 | 124.0 MISSED | 132.5 |
| RGMII receive | 125 | 199.5 | 206.5 | 194.9 | 193.1 | 216.2 |
| monitor | 25 | 204.9 | 204.4 | 195.0 | 180.2 | 191.8 |

Hold passes on every seed (0 violations in 102,974 endpoints, 116 without a figure not checked), the routed crossing check passes with 39 rows, and all four pack.

    Committed seed met: yes. Other seeds met: 1 of 3. Release criterion: met.

Seeds 1 and 2 meet every clock. Seed 4 misses the core clock in the builder, from the accept queue's read pointer to the enable of the current-event register (14.77 ns, 12.41 ns of it routing, over 28 tiles), from the read pointer where seed 1 of run 30's missed path starts at 20 links (that path ended at the expected register); its core estimate after placement was 50.97 MHz, against 60.57 to 66.96 on the other seeds. Seed 3 misses the Ethernet clock by 0.8% in the flash controller, from its byte source to its end result (8.06 ns across 57 tiles). Seed 1's worst core path is the event spy's address into its read logic (11.76 ns across 57 tiles). Run 29 met every clock on all four seeds; this run meets every clock on two.

The receivers of links 20 and 21 lie 12 to 13 and 9 to 10 tiles from their pads on the four seeds (`make receiver-places LINKS=22`, which passes on every seed), against 36 to 47 in run 29:

| link | pad tile | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| 20 | X0/Y44 | X8/Y39, 13 | X9/Y40, 13 | X8/Y40, 12 | X8/Y40, 12 |
| 21 | X126/Y44 | X120/Y41, 9 | X119/Y41, 10 | X119/Y41, 10 | X119/Y41, 10 |

(median tile of the receiver's cells, distance in tiles.) The other middle-row receivers, which are not anchored, stay 24 to 44 tiles from their pads (links 0, 7, 9, 10, 17 and 19 on the four seeds). Link 20's worst word-clock path on seed 1 now runs from its framer at X14/Y47 to its FIFO's entry register at X32/Y44 (7.21 ns, 138.7 MHz).

`make io-budget` passes 65 rows on all four seeds, 6 not checked, and `make flash` packs the dual-boot image from seed 1, whose check passes.
Every step of `make release LINKS=22` passed (`build/links22/release/summary.md`):

    | pnr | passed | build/links22/release/pnr.log |
    | io-budget | passed | build/links22/release/io-budget.log |
    | flash | passed | build/links22/release/flash.log |
    | sim-long | passed | build/links22/release/sim-long.log |

The release's simulations gave run 29's figures, the RTL being the same: `make sim-long` passed all four (`long_rate` 10,132 events matched with 84.38% output link load, `long_densest_trigger` 2,169, `long_phy_management` 1,984, `long_clock_stop` 121 and 16 cut by its reset; worst pin latency 246.0 ns), `make sim-top-full` passed but for the listed `lost_fragment_three` (249.2 ns in the backlog scenario, 259.6 and 271.3 ns behind one and two lost fragments, 395.6 ns behind three), `make sim-load-check` passed (82.87% against 83.30 +/- 7.80%, both bad inputs refused), `make verify-long` 27 of 27, `make coverage` 96.8% of lines, `make netlist-smoke`, `make fourstate` (26 of 26) and `make pinout-check` passed.

![placement of seed 1](pnr-run31-placement.png)

`runs/pnr-run31-placement.png` is seed 1, drawn by `scripts/pnr_placement_png.py`.

## Run 32, 22 and 20 links, the pipelined builder, FIFO, spy, control unit and sequencer

`make pnr LINKS=22` and `make pnr LINKS=20` side by side on a clean clone of ca399ff, four seeds each, eight nextpnr runs at once with unit runs and simulations beside them.
The tree registers the accept queue's output in the builder (`runs/builder-pipeline.md`), every FIFO output to the builder (`runs/fifo-read-path.md`), both ends of the paths between the spy's parts (`runs/spy-timing.md`) and between the control unit's parts (`runs/control-timing.md`), and adds a stage to the sequencer's pass (`runs/sequencer-timing.md`).
The 22-link image packed into 63,490 logic cells (75.9%), 51,119 registers and 178 `DP16KD`, the 20-link image into 59,217 (70.8%), 48,127 and 170.
This is the first routed attempt at every clock on every seed at both link counts.

| clock | target MHz | run 31, 22 links | 22: seed 1 | seed 2 | seed 3 | seed 4 | run 30, 20 links | 20: seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|---|---|---|---|---|
| core | 80.16 | 67.7 to 85.0 | 93.0 | 95.4 | 84.1 | 93.1 | 78.2 to 86.8 | 84.5 | 80.8 | 80.8 | 80.8 |
| word, left | 120.24 | 125.6 to 138.7 | 134.9 | 118.6 MISSED | 122.7 | 126.4 | 115.1 to 136.7 | 127.4 | 130.4 | 127.5 | 127.3 |
| word, right | 120.24 | 128.7 to 135.8 | 132.6 | 128.6 | 140.8 | 135.5 | 125.9 to 135.1 | 132.7 | 131.6 | 131.4 | 138.2 |
| Ethernet | 125 | 124.0 to 138.6 | 138.5 | 133.1 | 147.7 | 135.2 | 124.3 to 133.2 | 144.0 | 140.2 | 145.2 | 145.5 |
| RGMII receive | 125 | | 192.9 | 197.4 | 218.7 | 227.6 | | 221.7 | 202.6 | 261.0 | 245.6 |
| monitor | 25 | | 200.6 | 213.6 | 191.0 | 211.9 | | 192.5 | 199.9 | 202.5 | 205.2 |

Hold passes on all eight runs (0 violations in 107,222 endpoints at 22 links and 101,616 at 20, 116 and 108 without a figure not checked) and all eight pack.
The routed crossing check fails on all eight, with 639 and 581 unlisted arcs, so the release criterion is not met at either link count:

    FAIL  unlisted crossing core -> word_left: core.spy.link[1].writer.command_sync.stage_TRELLIS_FF_DI_1_Q_LUT4_Z_B_... -> core.spy.link[0].writer...
    FAIL  spy commands (register core.spy.after_limit core.spy.error_freeze, core -> word): no register core.spy.after_limit takes a crossing in the design

The spy change made each writer load its count of records after the freeze through a decrement of `after_limit`, and synthesis then dropped the register's name, so the arcs from it into the writers matched no row. `after_limit` is kept as a named register in 8bc3cd9, on whose netlist `make crossing-check` at 22 links passes.

The core clock met on all eight runs, with 4.9 to 19.1% of margin at 22 links and 0.8 to 5.4% at 20. At 20 links three seeds stop at 80.8 MHz, on three different paths: the crossing-counter reset from its input register at the top edge through the timing unit to `resync_now` (seeds 1 and 3, 83 and 96 tiles end to end), the register file's `visit_row` into the address of its `positions` memory (seed 2, with a route through X48/Y88), and a carry chain of the skew counters (seed 4). At 22 links the worst core paths are the same register-file path (seeds 1 and 4, 10.75 ns), the builder from `expected_valid` to `queued` (seed 2, 10.48 ns) and the timing unit's crossing-counter reset (seed 3, 11.90 ns over 49 steps).
The Ethernet clock met with 6 to 18% of margin, its worst paths now inside the host engine, the flash engine and the stable-time handshake. The estimates after placement were 61.7 to 67.3 MHz for the core clock at 22 links and 58.9 to 60.9 at 20, against 50.97 to 66.96 in run 31.

Seed 2 at 22 links misses the left word clock by 1.4% in link 5's gearbox, from `comma_offset` to `pending` (8.43 ns), because one LUT4 of the path sits 30 tiles from the rest of the gearbox (X9/Y57 against X9/Y88). The receiver's RTL did not change in this tree.

Run time was 3,442 to 5,090 s a seed at 22 links and 2,339 to 2,994 s at 20.

![placement of seed 1 at 22 links](pnr-run32-placement.png)

`runs/pnr-run32-placement.png` is seed 1 at 22 links, drawn by `scripts/pnr_placement_png.py`.

## Run 33, 22 and 20 links, the third event and the spy's named count

`make pnr LINKS=22` and `make pnr LINKS=20` side by side on a clean clone of 15eda30, four seeds each.
The tree is run 32's with two changes: `after_limit` kept as a named register (8bc3cd9), so that the crossing check finds the spy's count crossing, and the builder's third-event change (815a4c7, `runs/builder-third-event.md`), which arms the accepts behind a decision made four cycles after a load.
The 22-link image packed into 63,474 logic cells (75.9%), 51,119 registers and 178 `DP16KD`, the 20-link image into 59,236 (70.8%), 48,127 and 170.
This is the second routed attempt at every clock on every seed at both link counts.

| clock | target MHz | 22: seed 1 | seed 2 | seed 3 | seed 4 | 20: seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|---|---|---|
| core | 80.16 | 67.8 MISSED | 79.4 MISSED | 88.3 | not routed | 65.8 MISSED | 83.4 | 89.2 | 78.8 MISSED |
| word, left | 120.24 | 137.2 | 129.7 | 128.5 | | 134.3 | 128.6 | 136.6 | 137.6 |
| word, right | 120.24 | 135.2 | 130.6 | 120.8 | | 136.9 | 136.0 | 137.2 | 133.7 |
| Ethernet | 125 | 142.5 | 138.5 | 147.4 | | 121.8 MISSED | 147.6 | 144.2 | 130.4 |
| RGMII receive | 125 | 234.5 | 214.3 | 202.1 | | 211.3 | 244.4 | 224.4 | 229.0 |
| monitor | 25 | 210.8 | 186.6 | 197.4 | | 201.1 | 209.8 | 205.7 | 205.3 |

At 20 links hold passes on all four seeds (0 violations in 101,616 endpoints, 108 without a figure not checked) and all four pack. The routed crossing check passes with 39 rows on seeds 1, 2 and 4, and fails on seed 3 on the spy's count:

    FAIL  spy commands (register core.spy.after_limit core.spy.error_freeze, core -> word): 600 arcs into 2 instances, delay 8.54 ns (largest of 2 launching clocks), limit 8.32 ns

Since the spy change each writer loads its count through a decrement and a compare of `after_limit`, so the crossing carries a carry chain between the core register and the writer's register, and on seed 3 it takes 0.22 ns more than the word period that the table allows it. The count is now computed with its last-record flag in two core registers, `after_start` and `after_single`, which each writer loads through no more than its load multiplexer (the commit after this record); no routed run has been made with it.

    Committed seed met: no. Other seeds met: 1 of 3. Release criterion: NOT MET.

At 22 links seed 4 had not finished routing when this record was written (44,360 overused wires after 3,929 s of routing, against 1,427 for seed 3 at a similar point) and was stopped, so it has no figures. Seeds 1 to 3 pass hold (0 violations in 107,222 endpoints, 116 without a figure not checked) and pack, and the routed crossing check fails on all three on the same row as seed 3 at 20 links (9.18, 8.86 and 8.34 ns against 8.32). Seed 3 meets every clock, the right word clock by 0.4%.

The core clock misses on four of the seven runs that finished, on paths that the out-of-context runs cannot see because they cross the die or leave a unit:

| run | ns | path |
|---|---|---|
| 22, seed 1 | 14.76 | the crossing-counter reset from its input register at the top edge (X78/Y0) through the timing unit's crossing and event logic to `resync_now` (X66/Y74), 55 steps over 86 tiles; seeds 1 and 3 of run 32 at 20 links and seed 3 at 22 had the same path |
| 22, seed 2 | 12.60 | the builder's `decision` into a link's discard flag, one route of 5.83 ns from X72/Y31 to X11/Y83 |
| 20, seed 1 | 15.19 | the builder from `expected_valid` through `fast_allowed`, a LUT4 of the side's first-fit logic placed 49 tiles away at X33/Y33, `issue_now` and `load` into the enables of the skew registers |
| 20, seed 4 | 12.68 | the register file's `visit_row` into the address of its `positions` memory through `chosen_copy`, routed by way of X52/Y88 (run 32 had it on three runs) |

The Ethernet clock misses on seed 1 at 20 links in the host engine, from its client `entry` to the enable of its `state`, through a LUT4 28 tiles from the rest (8.21 ns). Elsewhere its worst path is the reset of the Ethernet domain, one net across the die (7.02 to 7.22 ns).
Against run 32 this run is worse on the core clock at both link counts: the estimates after placement were 50.56 to 62.46 MHz at 22 links and 45.73 to 63.92 at 20, against 61.7 to 67.3 and 58.9 to 60.9. Which of the two changes, or the seed, costs this was not separated.

Run time was 3,949 to 4,581 s a seed at 22 links (seeds 1 to 3) and 2,233 to 4,211 s at 20.
The placement picture of run 32 stands for this run, whose 22-link seed 1 was not drawn.

## Open

* Run 31 (e763c9f, 22 links, the RTL of bbe7b54 with links 20 and 21 anchored) meets every clock on seeds 1 and 2, with the receivers of links 20 and 21 9 to 13 tiles from their pads; seed 4 misses the core clock (67.7 MHz) and seed 3 the Ethernet clock (124.0 MHz). Run 29 (bbe7b54) met every clock on all four seeds with those receivers 36 to 47 tiles away. The core clock has 1.5 to 6.0% of margin on the seeds that meet it.
* Run 26 (4c4dabf) meets the release criterion at 20 links on all four seeds. Run 30 puts bbe7b54 at 20 links, and its committed seed misses the core and left word clocks, so the 20-link image of that commit does not meet the release criterion.
* Placement regions could not be legalised by nextpnr 0.11.1 on the full design.
* The clock skew of the global network is not modelled by nextpnr and not charged by the hold check.

## Fill at 22 links

Packing only, no place and route: `make pack` and `make pack LINKS=22` (Yosys 0.69 with the image's flip-flop mapping, nextpnr-ecp5 0.11.1 `--pack-only` on the frozen pins) on 3f5678a, 75ca343 and 3e27e47.
The unit counts come from `scripts/unit_resources.py` on the synthesized netlists.

### Cause

At 3f5678a the 22-link image packed into 79,698 logic cells (95%), 9,441 above the 70,257 (84%) at which run 14 routed, and the 20-link image into 73,873 (88%):

    Info: 	        TRELLIS_COMB:   73873/  83640    88%
    Info: 	        TRELLIS_COMB:   79698/  83640    95%

From 20 to 22 links the crossbar grew by 2,340 cells, the receivers by 863, the FIFOs by 696, the builder by 612, the spy by 468, the counters by 316 and the output ports by 259.
The decisions right behind the expected accept (design review 29) grew the builder alone from 3,016 to 7,580 cells (`synth_ecp5` with the image's flip-flop mapping on the unit at 20 links, deaabf9 against 3f5678a, a carry cell counted twice), 3,184 `LUT4` of it in the compares of every head and the two descriptors behind it with the two following accepts, about 160 a link for 128 compared bits.
The same change grew each FIFO from 316 to 389 logic cells (`runs/events-behind.md`).

Two kinds of LUT4 in the crossbar did no multiplexing: 2,304 two-input LUT4 cleared the half registers, because synthesis turns a synchronous reset of fewer than 32 flip-flops (here nine, one select copy's slice) into logic, and 1,152 joined the halves with an OR.

### Fix

The crossbar's far half reads the FIFO outputs, a cycle before the near half reads the arrival registers, and its register is ORed into the near half in the spare input of the near half's last LUT4, where select 11 gives zero for an entry of the far half or an empty link (543ae8c).
The far half's clear takes the spare input of its own last LUT4.
The write timing is unchanged (`make output-unit`), and with the far copies fed from the near half's select the unit testbench fails at processor 0, event 0, word 75.
Out of context with the image's flip-flop mapping, the crossbar went from 18,266 to 14,812 `LUT4` at 20 links and from 20,610 to 17,266 at 22, 64 carry cells more.

The builder's compares are mapped by hand in `equal_groups` (58ffa0d), which took the builder unit from 6,534 to 5,107 `LUT4` at 20 links.
Seed 2 of that version fell to 105.9 MHz against 107 on a path from the accept queue's memory output into an arming register, so the arming terms read from that output are kept apart from the register terms (75ca343).
Seed 1 of 9c963eb, which only rewires the expected-accept compares for Icarus, then fell to 106.5 MHz on a path that started with the read-during-write bypass that synthesis puts behind the memory output.
No read of an entry in the cycle of its write is used, so the memory is marked `no_rw_check` and an assertion checks the claim (3e27e47); it fires in `tb_event_builder` when `available` is taken from the write pointer instead of its delayed copy.
That removed 115 `LUT4` and 123 flip-flops of the unit.

| unit (LUT4 + 2 carry cells) | 20 links, 3f5678a | 20 links, 3e27e47 | 22 links, 3f5678a | 22 links, 3e27e47 |
|---|---|---|---|---|
| link receivers and sequencers | 9,721 | 9,713 | 10,584 | 10,656 |
| alignment FIFOs | 6,549 | 6,009 | 7,245 | 6,777 |
| event builder | 6,237 | 5,404 | 6,849 | 6,153 |
| crossbar | 18,931 | 15,652 | 21,271 | 18,135 |
| output buffers and transmitters | 11,651 | 11,642 | 11,910 | 12,020 |
| timing, accept and busy | 891 | 935 | 856 | 865 |
| Ethernet port and register bus | 3,928 | 3,912 | 2,903 | 3,774 |
| spy buffers | 5,267 | 5,481 | 5,735 | 5,795 |
| monitoring counters | 3,584 | 3,474 | 3,900 | 3,974 |
| other | 469 | 549 | 1,396 | 491 |
| sum | 67,228 | 62,771 | 72,649 | 68,640 |
| packed `TRELLIS_COMB` | 73,873 (88%) | 69,482 (83%) | 79,698 (95%) | 75,945 (91%) |

The script counts a cell in the unit whose name its output net carries, and nets named after a port of another unit move cells between rows: at 22 links on 3f5678a about 1,000 cells of the Ethernet port were counted as other, and part of the builder's compares was counted in the FIFOs before they were mapped by hand.
The whole-image synthesis also moves by several hundred cells from one commit to the next: 75ca343 packed 69,625 and 75,227 logic cells, and 3e27e47, which changes only the builder's queue memory, 69,482 and 75,945, the difference at 22 links lying in units it does not touch (output ports, crossbar carry cells, receivers).

    Info: 	        TRELLIS_COMB:   69482/  83640    83%
    Info: 	        TRELLIS_COMB:   75945/  83640    90%

Tried and not kept: `synth_ecp5 -nowidelut` for the whole image packed 79,911 cells at 22 links on 3f5678a, 213 more; ABC with a delay target of 9,300 ps saved 204 `LUT4` of the builder unit, too little to change the flow of the whole image for; a far clear formed once per port instead of in each select copy left the crossbar at 17,277 `LUT4` against 17,266.
Not built: one shared compare per link of a descriptor chosen by the head's match with the expected accept, since the choice would stand on that match in the same cycle in front of the compare; and a single multiplexer per port, which saves one `LUT4` a bit at 22 links but takes every arrival net across the die again.

### Out of context

`make ooc` units (`--placer static`, every port unregistered), seed 2 with the same command and only the seed changed:

| unit | commit | seed 1 | seed 2 | `TRELLIS_COMB` | FF | aim |
|---|---|---|---|---|---|---|
| crossbar, 20 links | 543ae8c | 169.7 MHz | 170.3 MHz | 15,343 | 9,087 | 107 MHz |
| crossbar, 22 links | 543ae8c | 159.7 MHz | 163.1 MHz | 17,703 | 9,629 | 107 MHz |
| builder, 20 links | 58ffa0d | 108.0 MHz | 105.9 MHz, missed | 6,550 | 3,080 | 107 MHz |
| builder, 20 links | 75ca343 | 110.7 MHz | 114.5 MHz | 6,590 | 3,080 | 107 MHz |
| builder, 20 links | 9c963eb | 106.5 MHz, missed | 110.6 MHz | 6,525 | 3,080 | 107 MHz |
| builder, 20 links | 3e27e47 | 115.1 MHz | 118.5 MHz | 6,513 | 2,957 | 107 MHz |

The crossbar is unchanged from 543ae8c to 3e27e47.
The builder's worst path of 9c963eb on seed 1, before the bypass went:

    Info:   clk-to-q  5.05  5.05 Source queue_memory.1.0.DOB1
    Info: 6.04 ns logic, 3.35 ns routing

### Checks

On 3e27e47: `make lint` at 20 and 22 links passes with 213 Verilator warnings against 210 on 3f5678a (the timescale warning of each new module, and the unused event number of the per-link context copy); `make builder-unit` passes its five testbenches and `make equal-check`, whose swapped LUT4 model fails 1,870 of 2,000 vectors; `make verify` passes 40 of 40 concentrator cases.
On 543ae8c: `make output-unit` passes, and `make multiplexer-check` passes every half of 9, 10 and 11 links in both uses, fails the swapped `PFUMX` model on 360 of 768 vectors and packs every size.
On 9c963eb and again on 3e27e47: `make fourstate-short` passes 26 of 26. On 9c963eb: `make sim-top-full-short LINKS=22` passes 12 of 13 with `window_worst_case_next` as its known miss (26.56 us), and the worst pin latencies equal the record of 9ae007c (`lost_fragment_two` 269.7 ns, `lost_fragment_one` 259.6 ns, `backlog` 249.2 ns).
On 75ca343: `make sim-top-full-short` at 20 links passes 12 of 13 with the same known miss (25.32 us) and the same latencies as 9ae007c (270.8, 256.0 and 246.0 ns).
On 3e27e47: `make sim-top-short` passes both of its scenarios at 20 and 22 links with no assertion report (`backlog` 246.0 and 249.2 ns, `faults` 245.6 ns at the pins).

### Open

The 22-link image is 5,688 logic cells above 84% on 3e27e47 (4,970 on 75ca343), so the fill is not met at 22 links, and it has not been placed and routed.
The crossbar's halves now take n/2 + 1 `LUT4` a bit for n links, rounded up, one above the n/2 that the data inputs alone need.
Most of the rest lies in units this change left alone: the receivers, the output ports and transmitters, the spy and the FIFOs.
The full short group and the other top-level groups were not run on 3e27e47 itself, nor the long runs, the netlist smoke test, the planted-fault table, `make builder-timing`, `make output-ooc` or full-size place and route.

### Spy buffers and monitoring counters

At bae49c8 the spy took 5,716 cells and the counters 3,730 when each unit was synthesized alone at 22 links with the image's flip-flop mapping, a carry cell counted twice (`spy_buffers` and `core_registers` with `-G LINKS=22`).
Each cell below is given to the registers that its logic cone feeds, shared equally where cones meet, so a row moves by some tens of cells with the names that synthesis keeps:

| spy function, 22 links | bae49c8 | 7e7ef25 |
|---|---|---|
| 22 writers: state, counters, memory write data and address | 3,185 | 2,605 |
| read path: link selection, side choice, name or place registers | 561 | 327 |
| event spy port selection, 65 bits of 16 | 604 | 590 |
| rest of the event spy, input spy control, bus sequence, settings, crossing count | 1,366 | 1,251 |
| sum | 5,716 | 4,773 |

| counter function, 22 links, bae49c8 | cells |
|---|---|
| choice of the pending count and of its copy within each row (2,752 flip-flops) | 1,690 |
| answer and reply registers, host count | 416 |
| fill maxima and link status ring | 289 |
| pending-count feedback, one `LUT4` a counter | 271 |
| step table, counter memory and sums of a visit | 256 |
| sweep and host visit | 198 |
| settings and their copy | 189 |
| address decode and request | 55 |
| other | 365 |

A writer took 151 cells, 66 of them for the memory's write data and address.
Every bit of the status and the summary passed a multiplexer with the word, the bits above them were cleared, and the status address was formed with a carry chain.
The event spy's memory had a bypass for a read of the row being written (139 flip-flops), and the read path chose each side's word with `link_multiplexer`, seven `LUT4` a bit for 11 links.

The spy changes, each measured on `spy_buffers` alone:

| commit | change | 20 links | 22 links |
|---|---|---|---|
| bae49c8 | start | 5,151 | 5,716 |
| 6f0b4b9 | event spy memory without the bypass, since no row is written after the capture ends (asserted) and a stop in the cycle of a take waits for that copy | 5,180 | 5,598 |
| fcca282 | every writer memory but the named link's held in reset through `RSTB`, and the words ORed | 4,923 | 5,342 |
| e289556 | status and summary leave the bits above their fields to the word, and the status address is an OR | 4,719 | 5,144 |
| a18c583 | one search for the lowest source of a freeze condition | 4,721 | 5,072 |
| 7294a71 | no count of the records before the freeze, which `spy_buffers` forms from the summary's slot, records after and a wrap flag | 4,395 | 4,680 |
| 7e7ef25 | the five searches of a18c583 back | 4,418 | 4,773 |

The single search of a18c583 put the side reset, the lost flags and a 22-bit search in series, and the unit's core clock fell to 109.3 MHz out of context (f3b48aa, seed 1, aim 107 MHz), so 7e7ef25 undid it.
Four summary flags moved into the memory bits 35-32, which no word uses, took 25 to 36 cells more and were not kept.
The counters are not changed.
The choice within a row takes about 0.6 `LUT4` a flip-flop, near the half that a slice's multiplexers allow, the pending counts have the widths of the specification's table, and every count needs its copy for a snapshot at one edge.

Whole image, `scripts/unit_resources.py` on the synthesized netlists and `make pack`:

| unit | 20 links, bae49c8 | 20 links, 7e7ef25 | 22 links, bae49c8 | 22 links, 7e7ef25 |
|---|---|---|---|---|
| spy buffers | 5,234 | 4,706 | 5,880 | 4,954 |
| monitoring counters | 3,539 | 3,493 | 3,810 | 3,761 |
| packed `TRELLIS_COMB` | 69,629 (83.2%) | 68,832 (82.3%) | 76,149 (91.0%) | 74,396 (88.9%) |

    Info: 	        TRELLIS_COMB:   68832/  83640    82%
    Info: 	        TRELLIS_COMB:   74396/  83640    88%

The counters' RTL is the same in both commits, so their rows, like the other units, move by synthesis alone.
ABC's last step (`&mfs`) stopped on an assertion in the 22-link synthesis of bae49c8 and in the 22-link unit runs of bae49c8 and 6f0b4b9, so those netlists are ABC's mapping before that step, and Yosys goes on without an error:

    ABC: yosys-abc: /.in/yosys/abc/src/misc/util/abc_global.h:312: int abc::Abc_LitIsCompl(int): Assertion `Lit >= 0' failed.

On the spy alone at 22 links the step is worth 19 cells (7e7ef25 with it 4,773, without it 4,792, and bae49c8 5,716 either way), but on the whole image it is worth 798.
With the same synthesis and the ABC script less `&mfs` (`scratchpad -set abc9.script`, outside the make files), 7e7ef25 packs into 75,194 logic cells at 22 links, with the spy at 5,033 and the counters at 3,991.
Against the 76,149 of bae49c8 the like-for-like saving at 22 links is therefore 955 cells, and the other 798 of the 1,753 come from the step, which runs on 7e7ef25 and may stop again on another netlist.
The 22-link image of 7e7ef25 is 4,139 cells above 84% (4,937 without `&mfs`), so the fill is still not met.
7294a71, which still had the single search, packed 74,353 cells at 22 links.

`make spy-ooc` on 7e7ef25 (20 links, seeds 1 and 2) gave the core clock 126.8 and 125.0 MHz against its aim of 107 MHz, the left word clock 162.3 and 159.1 MHz and the right one 156.0 and 148.6 MHz against 160 MHz, with 4,659 logic cells and 1,841 flip-flops.
At 22 links (`make spy-ooc LINKS=22`) b0aad44 gave the core clock 127.0 and 136.8 MHz and the word clocks 154.9 and 154.3 MHz on seed 1 and 167.7 and 170.1 MHz on seed 2, with 5,003 logic cells, against 121.8 and 133.6 MHz, 154.4 and 154.8 MHz, and 156.9 and 162.2 MHz with 5,930 cells on bae49c8.
The word clocks missed the aim on three of four clocks at 20 links before the change too (145.1 to 162.3 MHz on 54ca75e), on a path inside one writer from its state to the enable of its counters:

    Info: 1.71 ns logic, 5.02 ns routing

On 7e7ef25: `make spy-unit` and `make spy-cells` pass (105,148 checks each), and `make spy-planted` catches all 12 planted faults there and on b0aad44, among them the new ones: the writes after the end of a capture (caught by the new assertion), the wrap of the records before the freeze, and a name decoded for a whole group of four links.
`make lint` passes at 20 and 22 links with 213 Verilator warnings, as on bae49c8 (on f3b48aa and on b0aad44, which only lays out 7e7ef25's code).
`make sim-top-short` passes both scenarios at 20 and 22 links (`backlog` 246.0 and 249.2 ns at the pins, `faults` 240.6 and 242.2 ns) and `make sim-top-full-monitor` passes its five scenarios at 20 and 22 links.
`make fourstate-short` passes 26 of 26 at 20 links on 7e7ef25 and at 22 links on b0aad44.
`make sim-top-short` on bae49c8 at 20 links gives the same two latencies, 246.0 and 240.6 ns.
`make sim-top`, the CI scenarios of every group and `power_up_bad_crc`, passes all seven at 20 and at 22 links on b0aad44.
Not run: the other top-level groups, the long runs, `make verify`, the netlist smoke test, `make control-unit` and `make control-ooc` (the counters are unchanged), and place and route of the image.
That `RSTB` clears the read registers of a `DP16KD` in its 36-bit form with `REGMODE` `OUTREG` is taken from the cell model of `tb/models` and from Yosys's memory library, which maps a synchronous read reset of the 36-bit form to `RSTB` but only without the output register, and has not been seen on a device.

The read reset of fcca282 was taken out again on top of dea9d3e.
`make crossing-check` failed on 9d51c5d with 20 unlisted core to word crossings, each a spy writer's `read_cleared` into `RSTB`, because nextpnr times every pin of the 36-bit form on `CLKA` (the word clock) except the outputs, `OCEB`, `CEB` and the upper read address.
Each side selects its named link's word with `link_multiplexer` again.

### Crossbar OR in the near half and the masks in block RAM (d63a2cd, 78c2cd6, d8a5af8)

`make pack LINKS=22` on 4c4dabf gave 73,704 logic cells (88.1%), and the write ports of the distributed RAM block 1,074 more LUT sites, which the count leaves out:

    Info:          RAMW LUTs:   1074/20910     5%
    Info: 	        TRELLIS_COMB:   73704/  83640    88%

464 of the 537 `TRELLIS_DPR16X4` were the output ports' header queues, 29 a port for a 114-bit header, each taking four logic cells and two blocked sites.
Synthesis turned fewer sync resets into logic than before: with `-minsrst 8` and `-minsrst 2` in place of 32 (by hand, outside the make files) the same commit packed 73,385 and 73,317 cells, so that setting now costs 319 to 387 cells, not the 3,100 LUTs of run 12.

d63a2cd feeds the near half of each port's multiplexer from a second arrival register, a cycle after the far half, and ORs the far half's register into the near half's last LUT4, as 543ae8c did with the far half on the FIFO outputs (Fix, above). Each block RAM output now drives one register, and each arrival register only the far halves and the second register.
`make output-unit` passes, and with the near half's select copies loaded a cycle early, from the far half's select, it fails at processor 0, event 0, word 17. `make sim-top` at 20 links passed all seven scenarios.

    Info: 	        TRELLIS_COMB:   72637/  83640    86%

78c2cd6 moves the three masks (header slots 8 to 0) out of each header queue into a tail memory beside it, one `DP16KD` a port, written from a tail bus a side in the three core cycles after the crossbar's issue. The queue keeps 48 bits in 12 `TRELLIS_DPR16X4`.
A first form, with every field after the crossing and event numbers on a bus driven by the decision, failed `make sim-top`: decisions come in consecutive cycles, faster than the three words of a tail, and the bus assertion fired in `backlog`. The crossbar's issues are four cycles apart or more.

    Info:          RAMW LUTs:    530/20910     2%
    Info: 	              DP16KD:     180/    208    86%
    Info: 	        TRELLIS_COMB:   72111/  83640    86%

A review of the change found that the 512 x 36 block left port A without its output register, which nextpnr times on the low half of the read: out of context the port's word clock fell from 203.2 MHz (d63a2cd) to 136.6 MHz against 160, on `DOA` at 4.85 ns into the header byte register. d8a5af8 sets it, and the transmitter unit of `make ooc` then gives 210.0 MHz for the word clock and 201.1 MHz for the core clock; the 22-link crossbar unit gives 173.0 MHz against 107 with 17,617 `LUT4`.

| unit (LUT4 + 2 carry cells), 22 links | 4c4dabf | 78c2cd6 |
|---|---|---|
| link receivers and sequencers | 10,760 | 10,899 |
| alignment FIFOs | 6,669 | 6,725 |
| event builder | 6,036 | 6,071 |
| crossbar | 18,975 | 18,038 |
| output buffers and transmitters (`TRELLIS_DPR16X4`) | 10,238 (464) | 10,482 (192) |
| timing, accept and busy | 1,014 | 952 |
| Ethernet port and register bus | 3,851 | 3,700 |
| spy buffers | 4,967 | 5,209 |
| monitoring counters | 3,745 | 4,015 |
| packed `TRELLIS_COMB` | 73,704 (88.1%) | 72,111 (86.2%) |

The ports' `LUT4` grew by 244 for the tail logic while their 272 fewer `TRELLIS_DPR16X4` freed 1,088 logic cells and 544 blocked sites; the spy and counter rows moved by synthesis alone.
The image is still 1,854 cells above 84%.

`make router-congestion LINKS=22` (seed 6, router2, five iterations) on eba74eb, whose output ports are d8a5af8's, left 46,751 overused wires at the fifth iteration, against 44,434 for the 20-link netlist of run 23 (9d51c5d, 83.5%), which router1 did not finish, and the 20-link images of runs 24 to 26 (81.7 to 81.8%), which it did:

| router2 iteration | overused wires, 22 links, eba74eb |
|---|---|
| 1 | 120,286 |
| 2 | 81,321 |
| 3 | 60,522 |
| 4 | 50,690 |
| 5 | 46,751 |

Summed by net, the crossbar took 27.5% of the congestion (27,390 over 7,688 nets), the builder 12.7% and its `head` and `behind` buses another 5.9%, the output ports 11.1%, the receivers and sequencers 8.2%, the spy 8.1%, the FIFOs 7.3% and the counters 6.4%; the FIFO outputs took 1.8%.

## Run 34, 22 and 20 links, after the seven design-fault mends

`make release LINKS=22 RELEASE_JOBS=3` and `make release LINKS=20 RELEASE_JOBS=3` side by side, each on its own clean clone of 8f8504a, the tree with the mends of `runs/design-fault-mends.md` and with `make pnr` anchoring the receivers of links 0, 7, 9, 10, 17, 19, 20 and 21 (b08b98c). The crossing clock pad now also reaches the clock monitor through a `DCCA`, a seventh global clock and a new timing domain (`reference`, 40.08 MHz).
The 22-link image packed into 64,175 logic cells (76.7%), 51,205 registers and 178 `DP16KD`, the 20-link image into 59,801 (71.5%), 48,211 and 170.
The simulation steps ran at nice 15 beside the eight place-and-route runs.

| clock | target MHz | 22: seed 1 | seed 2 | seed 3 | seed 4 | 20: seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|---|---|---|
| core | 80.16 | 82.6 | 88.3 | 79.9 MISSED | 85.1 | 83.3 | 83.9 | 85.6 | 83.1 |
| word, left | 120.24 | 123.3 | 134.8 | 124.5 | 126.2 | 134.6 | 134.7 | 142.3 | 130.9 |
| word, right | 120.24 | 129.0 | 128.4 | 125.5 | 124.4 | 130.8 | 131.3 | 120.0 MISSED | 136.2 |
| Ethernet | 125 | 151.9 | 134.7 | 142.3 | 126.5 | 147.9 | 143.6 | 139.7 | 134.2 |
| RGMII receive | 125 | 234.3 | 207.5 | 224.6 | 203.1 | 228.9 | 247.2 | 228.9 | 231.5 |
| monitor | 25 | 191.3 | 203.4 | 195.5 | 194.1 | 152.8 | 154.6 | 177.5 | 147.6 |
| reference | 40.08 | 642.7 | 624.6 | 616.9 | 616.9 | 616.9 | 641.0 | 616.9 | 610.9 |

At 20 links every seed passes hold (0 violations in 101,468 endpoints, 108 without a figure not checked), the routed crossing check (39 rows) and packs. The committed seed and seeds 2 and 4 meet every clock, and seed 3 misses the right word clock by 0.02 ns in link 18's FIFO write path (`word_data` to `entry`, nine LUT levels within five tiles, which no mend touched):

    Committed seed met: yes. Other seeds met: 2 of 3. Release criterion: met.

At 22 links seeds 1 and 4 finished routing in 8,233 and 8,170 s and meet every clock. Both pass hold (0 violations in 107,288 endpoints, 116 without a figure not checked) and the routed crossing check (39 rows), and pack. The committed seed's core margin is 3.1%, its worst path from the builder's `expected_valid` to the enables of its skew registers within seven tiles; seed 4's runs from the crossing-reset input register at the top edge to the timing unit's `unnumbered_now`, 82 tiles (the path named for the next timing attempt). Seed 2 finished routing after about 10,500 s and meets every clock; its hold check (0 violations in 107,288 endpoints), crossing check (39 rows) and bitstream were made by hand from its routed design. Seed 3 finished routing and missed the core clock at 79.90 MHz; a later `make` of its hold check found no status file, started its place and route again and deleted the routed design, so its figures come from its log alone and it has no hold, crossing or bitstream check. At 22 links the release criterion is met: the committed seed and seeds 2 and 4.

Run time was 3,903 to 5,648 s a seed at 20 links. The 22-link seeds took longer than in earlier runs (run 33: 3,949 to 4,581 s); the first half hour of all eight ran at about 57% of a core each, while the release's simulations ran at normal priority, until those were given nice 15.

Every receiver that `make pnr` anchors lies within 20 tiles of its pad on every finished seed (`scripts/receiver_places.py`); at 20 links on seed 1 the receivers of links 1 and 11, not anchored, lie 44 tiles from theirs.

The interface budget check failed its crossing-clock row on every seed of both link counts, because the pad now also feeds the monitor's `DCCA`, which the check did not allow (`FAIL crossing_clock: the pad feeds clock_generation.reference_buffer.CLKI`). 7a2343d lets the pad feed that `DCCA` through the fabric and requires only its route to the PLL's `CLKI` to be dedicated, traced wire by wire; with it `make io-budget` passes every row on the routed designs of this run (63 pass and 8 not checked at 20 links on seeds 1 to 4, 65 and 6 at 22 links on seeds 1, 2 and 4). The flash image packs and checks at both link counts from seed 1.

The release's simulation steps: `make verify-long`, `make fourstate` and `make netlist-smoke` passed at both link counts inside `make release`. The two release makes were then stopped by a mistaken signal to their process group, which also stopped the sequential `make sim-long` in its first scenario and the running `make sim-top-full` and `make coverage`. Those, with `make sim-load-check`, were run again by hand in the same clones, side by side: `make sim-load-check` passed at both link counts (86.07% on the 1 ms run at 22 links against 83.30 +/- 7.80%, 79.46% at 20 against 76.02 +/- 7.12%, both bad inputs refused); `make sim-top-full` failed at both on the monitor group, `spy_capture` reading `SPY_EVENT_SETUP` and `SPY_INPUT_SETUP` as 0 where it expects their defaults, and at 22 links also `counters` (`ACCEPTS did not move across the snapshot in traffic`), every other scenario passing but the listed lost-fragment ones; `make sim-long` passed `long_clock_stop` at both link counts and `long_densest_trigger` at 20, and was stopped with `long_phy_management` and `long_rate` unfinished, as was `make coverage`, so that CI could be timed alone on the machine. Seeds 2 and 3 at 22 links went on routing, outside make, so their bitstreams were packed and their hold and crossing checks made by hand.

## Release simulation steps on 12fec49, with the layout of run 34

12fec49 makes the core domain's power-up reset reach its registers in
simulation, which run 34's `make sim-top-full` failures came from
(`runs/design-fault-mends.md`). Its only RTL change is the initial value of
the reset synchronizer's stages; `make netlist-compare` finds its synthesized
netlists equal to 8f8504a's at 22 and at 20 links, every port, cell,
connection and named net, with only `src` attributes differing, so the
place and route, interface budgets and flash image of run 34 stand for it.

Every simulation step of `make release` ran again, with synthesis and the
pinout check, at each link count on its own clean clone of 12fec49, the two
side by side with eight jobs each (`make -k -j8` of the release's step
status files, outside `make release`, which would also have placed and
routed again):

| step | 22 links | 20 links |
|---|---|---|
| synthesis, pinout check | passed | passed |
| `make sim-top-full` | passed: every scenario but the listed `lost_fragment_three` (321.2 ns) and `lost_fragment_four` (368.2 ns); worst pin latency in the other groups 246.5 ns | passed: the same two listed (319.1 and 369.8 ns); 247.1 ns |
| `make sim-long` | passed: `long_rate` 10,005 events matched at 1 MHz with 83.40% output link load against 83.30 +/- 2.48%, `long_densest_trigger` 2,170, `long_phy_management` 1,978, `long_clock_stop` 116 and 15 cut by its reset; worst pin latency 246.4 ns | passed: `long_rate` 9,924 events matched with 75.50% against 76.02 +/- 2.26%, `long_densest_trigger` 2,252, `long_phy_management` 1,990, `long_clock_stop` 110 and 11 cut by its reset; worst pin latency 248.9 ns |
| `make sim-load-check` | passed: 86.07% on the 1 ms run against 83.30 +/- 7.80%, both bad inputs refused | passed: 79.46% against 76.02 +/- 7.12%, both bad inputs refused |
| `make verify-long` | passed, 67 of 67 | passed, 67 of 67 |
| `make coverage` | passed, 96.7% of lines against 90% | passed, 96.8% |
| `make netlist-smoke` | passed, 64 events matched | passed, 52 events matched |
| `make fourstate` | passed, 26 of 26 | passed, 26 of 26 |

The monitor group, which failed in run 34, passes at both link counts, and every step passes at both.
`long_rate` flags about four links of each event as mismatched (39,957
flags in 10,005 events at 22 links, 39,634 in 9,924 at 20); its skipped and
extra upstream accepts leave links whose event numbers differ from the
others, and every event matched the reference model's, flags included.


## Run 35, 22 and 20 links, the reference of an unnumbered accept follows the clean links

`make release LINKS=22 RELEASE_JOBS=3` and `make release LINKS=20 RELEASE_JOBS=3` side by side, each on its own clean clone of 5bf09b7, whose only logic change since run 34 is the builder's `reference_found`, which now follows `side_found` (`runs/unnumbered-reference.md`).
Each `make release` ran at nice 15, its place-and-route processes put back to nice 0 once started.
The 22-link image packed into 64,161 logic cells (76.7%), 51,205 registers and 178 `DP16KD`, the 20-link image into 59,825 (71.5%), 48,211 and 170.

| clock | target MHz | 22: seed 1 | seed 2 | seed 3 | seed 4 | 20: seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|---|---|---|
| core | 80.16 | 90.3 | 84.9 | 87.9 | 84.9 | 83.8 | 88.0 | 88.2 | 74.6 MISSED |
| word, left | 120.24 | 135.5 | 141.5 | 132.5 | 131.7 | 144.5 | 142.9 | 140.5 | 138.5 |
| word, right | 120.24 | 130.3 | 120.7 | 128.9 | 122.7 | 137.1 | 138.1 | 128.2 | 143.5 |
| Ethernet | 125 | 144.2 | 118.1 MISSED | 133.8 | 139.4 | 155.3 | 123.6 MISSED | 137.2 | 136.6 |
| RGMII receive | 125 | 230.6 | 235.6 | 235.5 | 236.7 | 217.8 | 204.8 | 225.4 | 239.9 |
| monitor | 25 | 192.1 | 197.8 | 204.2 | 197.9 | 142.7 | 192.2 | 141.2 | 166.5 |
| reference | 40.08 | 575.4 | 638.2 | 610.9 | 617.3 | 607.2 | 654.9 | 583.4 | 610.9 |

Every seed of both link counts passes hold (0 violations in 107,287 endpoints at 22 links, 116 without a figure not checked; 101,467 and 108 at 20) and the routed crossing check (39 rows), and packs. `make receiver-places` finds every anchored receiver within 20 tiles of its pad on every seed at both counts.

    22 links: Committed seed met: yes. Other seeds met: 2 of 3. Release criterion: met.
    20 links: Committed seed met: yes. Other seeds met: 1 of 3. Release criterion: met.

The committed seed has 12.7% of core-clock margin at 22 links and 4.5% at 20. The misses, read with `scripts/pnr_paths.py`:

* 22 links, seed 2, Ethernet 118.1 MHz: in the register master's flash controller, `plan_step` to `plan_begin`, 8.47 ns of which 7.18 ns routing, one route of 2.95 ns running from column 40 to 87 along the top edge. Seed 1's worst Ethernet path is the same one, 6.93 ns.
* 20 links, seed 2, Ethernet 123.6 MHz: from the register master's `buffer_window` to the register file's `reply_status`, 8.09 ns within 6 tiles.
* 20 links, seed 4, core 74.6 MHz: from the builder's `skew_expired` through the decision and `load` to `queued`, 13.40 ns, 65 tiles end to end (29 steps); the same path is the builder's worst out of context on 5bf09b7's seed 2 and seed 1's worst core path at 22 links (11.07 ns, 34 tiles).

None of these paths runs through `reference_found`. At 22 links seed 4's worst core path is again the crossing-counter reset from its input register at the top edge to the timing unit's `unnumbered_now` (102 tiles), and seed 2's the register file's `visit_row` into its `positions` memory, two of the paths named for the next timing attempt (README open item 1).

Run time was 3,279 to 4,586 s a seed at 20 links and 5,313 to 9,993 s at 22.

`make io-budget` passes every row on all four seeds at both counts (65 pass and 6 not checked at 22 links, 63 and 8 at 20), and `make flash` packs and checks the image from seed 1 at both.

The release's simulation steps, in the same `make release`:

| step | 22 links | 20 links |
|---|---|---|
| synthesis, pinout check | passed | passed |
| `make sim-top-full` | passed: every scenario but the listed `lost_fragment_three` (321.2 ns) and `lost_fragment_four` (368.2 ns); worst pin latency in the other scenarios 246.5 ns | passed: the same two listed (319.1 and 369.8 ns); 247.1 ns |
| `make sim-long` | passed: `long_rate` 10,005 events matched at 1 MHz with 83.40% output link load against 83.30 +/- 2.48%, `long_densest_trigger` 2,170, `long_phy_management` 1,978, `long_clock_stop` 116 and 15 cut by its reset; worst pin latency 246.4 ns | passed: `long_rate` 9,924 events matched with 75.50% output link load against 76.02 +/- 2.26%, `long_densest_trigger` 2,252, `long_phy_management` 1,990, `long_clock_stop` 110 and 11 cut by its reset; worst pin latency 248.9 ns |
| `make sim-load-check` | passed: 86.07% on the 1 ms run against 83.30 +/- 7.80%, both bad inputs refused | passed: 79.46% against 76.02 +/- 7.12%, both bad inputs refused |
| `make verify-long` | passed, 67 of 67 | passed, 67 of 67 |
| `make coverage` | passed, 96.7% of lines against 90% | passed, 96.8% |
| `make netlist-smoke` | passed, 64 events matched, worst pin latency 245.8 ns | passed, 52 events matched, 246.4 ns |
| `make fourstate` | passed, 26 of 26 | passed, 26 of 26 |

The pin latencies of `make sim-top-full` equal those measured on 12fec49 to the tenth of a nanosecond, at both link counts.
The placement of 22-link seed 1 is `runs/pnr-run35-placement.png`.
