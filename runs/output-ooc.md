# Output port out of context

Run: `make build/output/ooc/port20.log`, the port half of `make output-ooc` (yosys 0.69 `synth_ecp5`, nextpnr-ecp5 0.11.1 `--85k --package CABGA554 --speed 7 --threads 2`, default seed), one `output_port` at 20 links in the wrapper `tb/unit/output/output_port_ooc.sv`, with the pad on ball K2 and the clocks aimed at 107 MHz (core) and 160 MHz (word) by `tb/unit/output/ooc_clocks.py`.
The "before" column is the tree of commit 7aab8b4, whose output unit is the one first committed, run through the same target in a copy of the tree.
For the same unit the specification had recorded 981 `LUT4` and 142.1 MHz, from a run before a later change to `dmx_pkg`.
The "after" column is the tree that adds this record.

| figure | before | after |
|---|---|---|
| `LUT4` | 955 | 553 |
| `PFUMX` | 99 | 59 |
| `L6MUX21` | 11 | 0 |
| `CCU2C` | 43 | 36 |
| `TRELLIS_DPR16X4` | 27 | 27 |
| `TRELLIS_COMB` (packed) | 1,257 | 835 |
| `TRELLIS_FF` | 1,331 | 849 |
| word clock | 158.2 MHz, missed | 186.2 MHz |
| core clock | 155.6 MHz | 213.2 MHz |
| issue to K27.7, seeds 1 to 9 of `make output-unit` | up to 86.3 ns (as recorded for the first version) | 54.1 to 78.0 ns |

Before:

    ERROR: Max frequency for clock '$glbnet$clock_word$TRELLIS_IO_IN': 158.23 MHz (FAIL at 160.00 MHz)
    Info:   clk-to-q  0.46  0.46 Source output_port.transmitter.queue_skip_TRELLIS_FF_Q_1.Q
    Info: 	        TRELLIS_COMB:    1257/  83640     1%

After:

    Info: Max frequency for clock '$glbnet$clock_core$TRELLIS_IO_IN': 213.22 MHz (PASS at 107.01 MHz)
    Info: Max frequency for clock '$glbnet$clock_word$TRELLIS_IO_IN': 186.19 MHz (PASS at 160.00 MHz)
    Info: 	        TRELLIS_COMB:     835/  83640     0%

The first transmitter held the header in 242 flip-flops with a shift register, kept four corrected 64-bit entries in a queue and chose a 32-bit word from it for a byte shift register, and corrected all 64 bits of every entry at once.
That word select was the slow path, and the shift and select multiplexers took most of the logic.
The transmitter now works a byte at a time.
Header bytes are selected from a registered copy of the queue entry, data bytes from one 64-bit entry register that is loaded from the memory output, and a single error is flipped in its byte as the byte is selected.
The next entry is read as soon as the entry register is loaded, and waits at the memory's output register (`DP16KD` with `REGMODE_B` `"OUTREG"`, instantiated in `buffer_memory.sv`) while its check bits are worked out.

The byte-wide version first reached 122.0 MHz.
Its worst path ran from the header queue's synchronized write pointer through the subtraction that `async_fifo` uses for its empty flag into the start decision.
The header queue is now `rtl/output/header_queue.sv`, which compares the Gray pointers for empty and full, and the start decision selects only between the two idle symbols.
Registering the start flag instead would have added a word cycle to the latency.

Each later run moved the worst path, at 139.6 to 164.7 MHz, through one of these, and each was fixed without adding latency:

| worst path | fix |
|---|---|
| syndrome to the table of error positions, 6.86 ns | position in its own register stage, then computed as syndrome - k - 2 for a syndrome between 2^k and 2^(k+1), which also saved about 60 `LUT4` |
| header index to the load decision and the entry register, 6.58 ns | load, last-header and first-read decisions registered between takes |
| queue RAM through the header byte multiplexer, 6.22 ns | header bytes from a registered copy of the queue entry |
| memory output through the 72-bit parity tree, 6.67 ns | syndrome and parity summed over 16-bit slices in a first stage |

The memory's own output register replaces the fabric register that stood behind the inferred memory, and its data leave 0.84 ns after the clock:

    Info:   clk-to-q  0.84  0.84 Source output_port.buffer.ram[3].memory.DOB9

The last worst path, 5.37 ns, runs from the header byte index through the header byte multiplexer into its register.
The run before it, with the same logic and two signals not yet renamed, gave 176.2 MHz on the same path (5.67 ns).

    Info:   clk-to-q  0.46  0.46 Source output_port.transmitter.header_index_TRELLIS_FF_Q_2.Q
    Info:      setup  0.00  5.37 Source output_port.transmitter.header_next_TRELLIS_FF_Q_1.DI
    Info: 1.50 ns logic, 3.87 ns routing

The idle latency fell because the transmitter now starts an event at the first take after the queue's empty flag falls, without the registered ready flag of the first version.
The testbench now fails a run whose latency exceeds the 83.2 ns of the three transmitter rows of the latency table.
Run with the first transmitter and the new testbench, seed 1 gave 83.3 ns and failed that check, and it also failed the new core-reset case, because that event left with a correct CRC over stale data.

    %Error: output_tb.sv:309: ... processor 9 event 49: crc f2f7db39, computed f2f7db39, poisoned 0
    %Error: output_tb.sv:498: ... latency 83317 above the 83200 of the latency table

The error-position check at time zero was seen to fail with the offset changed from k + 2 to k + 1 (`syndrome 3 gives 1000001, expected 1000000`).

Not covered: every figure comes from one placement seed, and small changes of the netlist moved the worst word path among the four above, so the 16% margin rests on one placement.
The crossbar half of `make output-ooc` was not run again, because the crossbar did not change, and the port was not run at 22 links.
Out of context the memory is placed next to the transmitter, so the route from a buffer in the middle of the die to the edge (review finding 10) is not in these figures, and the port has not been placed in the full design.
The packed count of 835 per port is above the share of 600 LUTs that the requirements give each output buffer and transmitter, mainly because of the 108 logic cells of the header queue's distributed RAM.

## Crossbar split by side

Run: `make output-ooc` on the tree of commit 7ef0592, in which each port's multiplexer is split into a near and a far half, each registered, joined by an OR (specification, Crossbar).
Same tools and options as above; the wrapper `tb/unit/output/crossbar_ooc.sv` registers every port, so its flip-flops are in the counts.

| figure | 20 links, before | 20 links, split | 22 links, before | 22 links, split |
|---|---|---|---|---|
| `LUT4` | 14,699 | 15,876 | 16,818 | 18,271 |
| `PFUMX` | 5,991 | 4,776 | 6,991 | 7,128 |
| `L6MUX21` | 2,464 | 2,365 | 3,494 | 2,397 |
| `TRELLIS_FF` | 9,617 | 12,257 | 10,341 | 12,981 |
| core clock, aim 107 MHz | 127.4 MHz | 146.6 MHz | not routed | 160.9 MHz |

The split adds the OR and a second output register for each of the 1,152 output bits, and a last group of two links now takes one `LUT4` where it took two and a `PFUMX`.
Out of context the halves are placed anywhere, so this run says nothing about the die crossing that the split was made for; `runs/pnr-full-size.md`, run 4, does.
The output port was run again in the same target and gave 194.9 MHz (word) and 199.4 MHz (core), against 186.2 and 213.2 MHz in the run above, on an earlier tree.

## Header byte multiplexer and byte correction

Runs: `make build/output/ooc/port20.log` as above, the same nextpnr command with `--threads 1` on seeds 1 to 3, and `make synth`, `make pack` and `python3 scripts/unit_resources.py` on the synthesized netlist at 20 links and with `LINKS=22`.
The "before" column is commit 9d51c5d, the 22-link figures of which were made in a copy of that tree with the same targets.
Commit 8786fcc corrects a single error only in the byte being sent and selects the header bytes from a copy of the queue entry through one 16-way byte multiplexer.
Commit dea9d3e drops the copy and selects the header bytes straight from the queue entry.

The port had corrected every entry at the load, which took a LUT4 for each of the 64 data bits.
The load now keeps the error's byte number and bit mask beside the entry register, and only the byte whose number matches is inverted as it is selected.
The header had left a 160-bit shift register with a load multiplexer on every bit.
Four of its 20 bytes are always zero, so the other 16 go through `rtl/output/header_multiplexer.sv`, mapped by hand like `link_multiplexer` with its clear in the last LUT4, on a slot counter.
Written in plain SystemVerilog, the same multiplexer took about 14 `LUT4` a bit instead of 9.
Synthesized with the flip-flop mapping of the full-size run (`dfflegalize -minsrst 32`), one port took 664 `LUT4` on 9d51c5d, 600 with the byte correction alone, 571 on 8786fcc and 562 on dea9d3e.

| figure, one port out of context | 9d51c5d | 8786fcc | dea9d3e |
|---|---|---|---|
| `LUT4` | 645 | 570 | 547 |
| `PFUMX` | 54 | 96 | 78 |
| `L6MUX21` | 0 | 19 | 17 |
| `CCU2C` | 36 | 36 | 36 |
| `TRELLIS_DPR16X4` | 27 | 27 | 27 |
| `TRELLIS_COMB` (packed) | 925 | 852 | 827 |
| `TRELLIS_FF` | 905 | 877 | 769 |
| word clock, make target | 170.5 MHz | 178.3 MHz | 176.0 MHz |
| core clock, make target | 204.4 MHz | 201.1 MHz | 226.8 MHz |
| word clock, seeds 1 to 3 | 186.5 to 189.8 MHz | 178.0 to 181.6 MHz | 180.1 to 194.6 MHz |
| core clock, seeds 1 to 3 | 198.5 to 212.8 MHz | 196.0 to 211.1 MHz | 205.3 to 216.9 MHz |

The seed runs of dea9d3e used a tree with the same logic and older comments.
The word clock keeps its aim of 160 MHz on every run, 46% above its 120.24 MHz at the lowest.
Its worst path runs from the memory output into a parity slice on dea9d3e, and from the frame state through the end of a flush into the read address on seed 1 of 8786fcc, as on earlier trees:

    Info: Max frequency for clock '$glbnet$clock_word$TRELLIS_IO_IN': 176.03 MHz (PASS at 160.00 MHz)
    Info:   clk-to-q  0.84  0.84 Source output_port.buffer.ram[2].memory.DOB6
    Info:      setup  0.00  5.68 Source output_port.transmitter.partial_TRELLIS_FF_Q_31.M
    Info: 1.69 ns logic, 3.99 ns routing

| figure, whole image | 9d51c5d | 8786fcc | dea9d3e |
|---|---|---|---|
| output ports, LUTs, 20 links | 11,670 | 10,219 | 10,091 |
| output ports, `LUT4`, 20 links | 10,518 | 9,067 | 8,939 |
| output ports, flip-flops, 20 links | 13,057 | 12,609 | 10,881 |
| `TRELLIS_COMB`, 20 links | 69,853 (83.5%) | 68,316 (81.7%) | 68,162 (81.5%) |
| output ports, LUTs, 22 links | 11,924 | 10,364 | 10,262 |
| `TRELLIS_COMB`, 22 links | 75,326 (90.1%) | 73,774 (88.2%) | 73,647 (88.1%) |

LUTs are `LUT4` and twice the `CCU2C`, as in the README.
The other units of the same netlists moved by up to 336 LUTs between these commits without any change of their RTL, so only the ports' rows measure the change.
The ports stay above the 9,600 LUTs of the requirements' table.

The testbench of `make output-unit` now plants single errors in five data bytes, a check bit and the skipped header word of a link's first entry, and expects seven corrected entries.
It failed with the correction left out, with the byte compare inverted, and with the first zero byte of the header moved by one, and passed on 9d51c5d.
The new multiplexer check failed with the planted `PFUMX` model and with the clear left out of the last `LUT4`.
`make lint`, `make output-unit` and `make sim-top-short` passed on both commits, and `make sim-top-resets`, `make fourstate-short` (26 of 26) and `make sim-top-short LINKS=22` on dea9d3e.
At 22 links the pins saw at most 249.2 ns (backlog) and 242.2 ns (faults) against 299.4 ns.

The crossing check (`scripts/crossings_check.py` on the 20-link netlist, as `make crossing-check` runs it) matches the header queue's memory row on dea9d3e, now ending at the header byte register, and fails on 20 rows, every one the read reset of a spy writer's memory (`read_cleared` into `RSTB`); the 22-link netlist of 9d51c5d fails on the same rows.
The spy change that added those crossings was taken out afterwards (`runs/pnr-full-size.md`, Spy buffers and monitoring counters).

Not run: the crossbar half of `make output-ooc`, the `transmitter` unit of `make ooc`, the port out of context at 22 links, the other top-level groups and place and route of the whole image, so the fill's effect on routing is not measured.
