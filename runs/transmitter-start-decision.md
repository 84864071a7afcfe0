# Transmitter start decision

The full-size run on a clean clone of the 20-link tree missed the right word clock on seed 4 (119.6 MHz against 120.24 MHz) in processor 15's transmitter.
The path ran from `header_queue.read_gray` through nets named `header_pop`, `flush`, `idle` and `next_symbol` into `symbol_first`, seven levels of logic and 6.8 ns of routing in one word cycle.
The start decision took the queue's empty flag, the take, the frame state and the comma count in the take cycle and then selected among the start, comma and frame symbols.
The `transmitter` unit of `make ooc` did not show the path, because it held the buffer and the transmitter without the header queue and was mapped without the release run's flip-flop settings.

## Fix

Everything in the decision except the queue's empty flag is registered in the cycle before the take (`armed`), and both idle symbols are registered for the current running disparity.
This is exact, because takes are at least two cycles apart and the frame state and comma count change only at takes.
The empty flag compares the Gray pointers alone, since a reset holds both pointers at zero.
No register was added between the header's arrival and the start character, so the latency table is unchanged.
A registered empty flag would have cost a word cycle (8.3 ns) on every start.

The later worst paths were fixed in the same way:

| worst path | fix |
|---|---|
| header index through the 20-way header byte multiplexer | header bytes leave a 160-bit shift register loaded from the queue while the frame is idle |
| byte index and error position into the data byte | the single-error mask is applied as the entry is loaded |
| queue read pointer through two increments into `followed` | the pointer after a pop is kept in registers, in binary and Gray form |
| entry count through its comparisons into the frame state | exit and entry-count decisions registered between takes |

The uncorrectable flag became a register with its valid term (`stage_uncorrectable`), read at a load at least three cycles after the entry's check has settled.
Row l3 of the long table of planted faults (stuck-at 0 on that flag) follows the rewritten line with a score of 0.81, and `make output-unit` catches it in the planted tree:

    %Error: output_tb.sv:558: Assertion failed in output_tb: 0 uncorrectable entries, expected 1

Rows m1 and m2 of the CI table are located as moved.

Assertions (`armed_ahead`, `leave_ahead`, `entries_ahead`, `armed_at_take`) compare each registered decision with its direct form at every take.
With `armed` set after one comma instead of two, `make output-unit` stopped at the first take:

    %Error: transmitter.sv:489: Assertion failed in output_tb.port[0].output_port.transmitter.armed_ahead: transmitter: start armed 1 in mode 0 after 1 commas

## Runs

`make build/timing/ooc/transmitter/result.md` gives seed 1, and seeds 2 and 3 ran its nextpnr command with only `--seed` changed.
The "before" column is commit 626b7cc run in the new unit (the whole port, release flip-flop mapping), the "after" column is commit 6ab2bf0.
`make output-ooc` ran its port half (`build/output/ooc/port20.log`) on both.

| figure | before | after |
|---|---|---|
| `make ooc` word clock, seeds 1, 2, 3 | 180.8, 191.6, 184.4 MHz | 197.0, 198.5, 194.4 MHz |
| `make ooc` core clock, seeds 1, 2, 3 | 217.7, 210.5, 205.7 MHz | 209.4, 193.2, 207.5 MHz |
| `make ooc` packed logic cells, flip-flops | 864, 658 | 946, 707 |
| `make output-ooc` port, word and core clock after routing | 181.2, 210.1 MHz | 170.5, 204.4 MHz |
| `make output-ooc` port, `LUT4`, `PFUMX`, `TRELLIS_COMB` | 592, 78, 874 | 645, 54, 925 |
| issue to K27.7, `make output-unit` seeds 1 to 9 | 54.1 to 78.0 ns | 54.1 to 78.0 ns, equal seed by seed |
| worst pin latency, `make sim-top-short` | 287.1 ns (backlog) | 287.1 ns (backlog) |
| other short scenarios | 235.2 to 246.0 ns | 235.2 to 246.0 ns |

Before, seed 3:

    Info:   clk-to-q  0.46  0.46 Source output_port.header_queue.read_pointer_TRELLIS_FF_Q_1.Q
    Info:      setup  0.00  5.42 Source output_port.transmitter.followed_TRELLIS_FF_Q.M
    Info: 1.87 ns logic, 3.56 ns routing

After, seed 1, where the start decision is the worst word path, from the queue's synchronized write pointer (`write_to_read.stage`, renamed by the mapper) in four logic cells:

    Info: Max frequency for clock 'clock_word': 197.01 MHz (PASS at 160.00 MHz)
    Info:   clk-to-q  0.46  0.46 Source output_port.transmitter.header_pop_LUT4_A_Z_LUT4_Z_D_TRELLIS_FF_Q.Q
    Info:      setup  0.00  5.08 Source output_port.transmitter.symbol_second_TRELLIS_FF_Q_4.M
    Info: 1.31 ns logic, 3.77 ns routing

The port of `make output-ooc` on 6ab2bf0 has its worst word path from the frame state through the end of a flush into the read address, also four logic cells but with more routing:

    Info: Max frequency for clock '$glbnet$clock_word$TRELLIS_IO_IN': 170.50 MHz (PASS at 160.00 MHz)
    Info:      setup  0.00  5.86 Source output_port.transmitter.read_address_TRELLIS_FF_Q_7.DI
    Info: 1.29 ns logic, 4.57 ns routing

On 3cc989b, whose logic differs only in the register of the uncorrectable flag, the same run gave 192.0 MHz with the start decision as its worst path (1.31 ns logic, 3.90 ns routing), so placement alone moves this figure by about 12%.

`make output-unit` (seeds 1 to 9), `make lint` (no new warning) and `make sim-top-short` (9 of 9 scenarios) pass on 6ab2bf0.
At 22 links (`make sim-top-short LINKS=22`) the nine scenarios also pass on 6ab2bf0, with the backlog scenario's worst pin latency at 290.8 ns, the figure recorded for 73a765f, and 233.3 to 246.0 ns in the others.

The port takes 51 more packed logic cells than before, 816 for the 16 ports, mostly in the load multiplexer of the header shift register.
The specification's port table on 626b7cc had recorded 197.5 and 169.9 MHz, which are nextpnr's estimates after placement, not the routed figures.

## Not run

The full-size place and route was not repeated on this RTL, so the seven-level path is shown gone only out of context.
The port was not run at 22 links, and the reset, loss, monitor and flash scenarios of `make sim-top` were not run.
`make mutants` was not run as a whole; rows m1, m2 and l3 were only located, and l3 planted against `make output-unit`.
The figures of the port at 170.5 and 192.0 MHz each come from the one default seed of `make output-ooc`.
