# Alignment FIFO read side: the builder sees flip-flops only

Runs on commit 6b21ad7 (after) and 507a69a (before, whose FIFO is that of 9830b5c).
Tools: Verilator 5.046, Yosys 0.69 and nextpnr-ecp5 0.11.1.

## Cause

In run 29 (`make release LINKS=22` on bbe7b54, `runs/pnr-full-size.md`) the core clock kept 0.3 to 4.7% of margin, and two of its four worst paths ran through an alignment FIFO's read side: inside link 10's FIFO from the synchronized write count to the output index (seed 1, 12.33 ns over 29 steps within 3 tiles, 81.1 MHz), and from a FIFO's descriptor memory into the builder's comparison of the following accepts (seed 3, 11.92 ns, 83.9 MHz).
Run 5 had missed on the free-slot logic feeding `head_valid` and the descriptor memory address.

The valid flags were set from the Gray decode of the synchronized count, a subtraction of the pop count and a comparison, all in one cycle.
The second descriptor behind the head was the descriptor memory's own output, 5.05 ns of clock to output before the route across half the die, and `head_valid` and both `behind_valid` were gates.
Out of context, with the static placer, the worst core path of every seed was the decode chain:

    Info:   clk-to-q  0.46  0.46 Source published_to_core.stage_TRELLIS_FF_Q.Q
    Info:      logic  0.21  1.50 Source published_next_LUT4_Z_1.F
    Info:      logic  0.38  5.74 Source $nextpnr_CCU2C_17$CCU2_COMB0.F
    Info:      setup  0.00  7.03 Source pop_LUT4_C_Z_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.M
    Info: 2.88 ns logic, 4.14 ns routing

## Fix

The window now has three registers: the head and both descriptors behind it.
The memory reads the first slot of the window that is not loaded, or the slot after the window once all three are loaded, so a pop shifts every register and loads the memory output into the last one.
`head`, `head_valid`, `behind` and `behind_valid` come straight from flip-flops.
A memory output that is taken is not read again, and the read moves on to the slot after it, so the window refills one register a cycle.

Every slot ahead of the one read is loaded, so the synchronized count is at or past the read slot, and the read slot is committed when the count differs from it.
The Gray code of the read slot is registered with the read and compared with the synchronized Gray code, and the valid flags start at registers with no decode in front of them.
A register on the decode in front of the valid flags would also have started that logic at a register, but `head_valid` would then rise a core cycle later, which is a cycle on every event's path (253 to 265.5 ns in the latency table).
The Gray comparison avoids that cycle, so the latency table keeps its cycles.
The registered decode now serves `fill` only.

Structure of the synthesized FIFO (Yosys, the cell that drives each output bit):

| output | before | after |
|---|---|---|
| `head` (41 bits) | 41 `TRELLIS_FF` | 41 `TRELLIS_FF` |
| `head_valid` | `LUT4` | `TRELLIS_FF` |
| `behind` (68 bits) | 34 `TRELLIS_FF`, 34 `DP16KD` | 68 `TRELLIS_FF` |
| `behind_valid` (2 bits) | 2 `LUT4` | 2 `TRELLIS_FF` |

## Port behaviour

A copy of `tb_fifo_traffic` with the FIFO of 507a69a beside the new one on the same inputs (not committed) compared the ports in every core cycle.
`head_valid`, `head` while valid, `full`, `fill`, `dropped_seen` and `read_data` were identical over 27,615, 27,321 and 27,698 core cycles (Verilator's default seed and seeds 2 and 3), and each `behind_valid` was never low where the old one was high and was high earlier in 345 to 377 cycles.
The timing of `head_valid` after a commit is therefore unchanged.

A directed run with 100 fragments committed and runs of n pops in consecutive cycles, each FIFO popped only while its `head_valid` was high, gave these flags (`head_valid`, `behind_valid[0]`, `behind_valid[1]`) in the cycles after the last pop:

| pops in a row | 507a69a | 6b21ad7 |
|---|---|---|
| 1 | 110 111 | 111 |
| 2 | 100 110 111 | 110 111 |
| 3 | 100 100 110 111 | 110 111 |
| 4 | 000 100 100 110 111 | 110 111 |
| 5 to 12 | head lost for a cycle within the run | 111 after the run (head valid through it) |

## Out of context

nextpnr-ecp5 `--85k --package CABGA554 --speed 7 --out-of-context --pre-pack flow/ooc/clocks.py` with `OOC_CLOCKS="clock_word=160 clock_core=107"`, `--placer static --threads 1` on seeds 1 to 3, and `make builder-fifo-timing` (seed 1, default placer, two threads).

| run | word, before | word, after | core, before | core, after |
|---|---|---|---|---|
| static, seed 1 | 208.7 MHz | 215.6 MHz | 142.3 MHz | 151.8 MHz |
| static, seed 2 | 236.7 MHz | 230.7 MHz | 137.6 MHz | 155.1 MHz |
| static, seed 3 | 237.0 MHz | 210.1 MHz | 142.7 MHz | 152.9 MHz |
| `make builder-fifo-timing` | 247.0 MHz | 224.0 MHz | 135.6 MHz | 134.0 MHz |

Every run has 3 `DP16KD`, and 389 `TRELLIS_COMB` before and after (400 allowed), with 460 flip-flops before and 502 after.
The word side is unchanged, and its figures move with placement and stay above the 160 MHz aim.

| run | worst core path, before | worst core path, after |
|---|---|---|
| static, seed 1 | count synchronizer through the decode and subtraction to the landing flag, 7.03 ns, 21 steps | count synchronizer through the Gray comparison and the read address carry to the read slot's Gray register, 6.59 ns, 19 steps |
| static, seed 2 | the same, 7.27 ns, 25 steps | descriptor memory output to a window register, 6.45 ns, one `LUT4` |
| static, seed 3 | the same, 7.01 ns, 21 steps | descriptor memory output to a window register, 6.54 ns, one `LUT4` |
| `make builder-fifo-timing` | descriptor memory output to a window register, 7.37 ns | the same, 7.47 ns |

    Info:   clk-to-q  5.05  5.05 Source descriptor_memory.0.0.DOB3
    Info:    routing  2.09  7.14 Net descriptor_output[21] (55,22) -> (54,3)
    Info:      logic  0.21  7.34 Source behind_valid_LUT4_C_1_Z_LUT4_D_Z_LUT4_Z_7.F
    Info:      setup  0.00  7.47 Source window_TRELLIS_FF_Q_83.DI

On the default placer the worst path is the memory's clock to output and one route to a window register before and after, 19 tiles long after, so that target moved by placement alone.
The memory's output register was not used, because it would add a read cycle in front of the head.
Out of context the ports are unregistered and not timed, so the paths into the builder do not appear in these figures; the table of output drivers above is what shows them removed.

## Tests

Each test was run on both trees, 507a69a from a `git archive` of that commit. `make verify` and `make lint` ran on b5d9ce7, whose logic is that of 6b21ad7.

| test | 507a69a | 6b21ad7 |
|---|---|---|
| `make builder-unit` | passed, five testbenches | passed, five testbenches |
| `make verify` (the concentrator cases of `tb/core`) | 41 passed, 0 failed | 41 passed, 0 failed |
| `make lint` | passed, 248 warnings | passed, the same 248 warnings |
| `make sim-top-losses sim-top-short` at 20 links | 3 passed | 3 passed |
| `make sim-top-losses sim-top-short LINKS=22` | 3 passed | 3 passed |
| `lost_fragment_one`, `_two`, `_three` at 20 and 22 links (`Vtop_tb` of the two runs above) | 2 passed, `lost_fragment_three` fails (listed) | the same |

The latencies at the pins were the same on both trees in every scenario:

| scenario | 20 links | 22 links |
|---|---|---|
| `recovery_loss_clock` | 240.6 ns | 245.5 ns |
| `backlog` | 246.0 ns | 249.2 ns |
| `faults` | 240.6 ns | 242.2 ns |
| `lost_fragment_one` | 257.9 ns | 254.1 ns |
| `lost_fragment_two` | 271.3 ns | 270.8 ns |
| `lost_fragment_three` (listed miss) | 391.1 ns | 393.2 ns |

## Not checked

The full-size place and route was not run on this RTL, so run 29's two paths are not measured again.
`tb_fifo_traffic` fails under Verilator seeds 1, 4, 5 and 6 (`+verilator+seed+N`) on both trees with the same messages (for example `no head three core cycles after slot 7 was published`), and passes under the default seed and seeds 2 and 3; the comparison above saw identical ports up to each failure.
