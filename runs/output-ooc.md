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
