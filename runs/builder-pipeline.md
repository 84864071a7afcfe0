# Event builder: registered accept queue output

Runs on `rtl/builder/event_builder.sv` of commit 507a69a ("before") and 23322d5 ("after"), with Yosys 0.69 and nextpnr-ecp5 0.11.1.
The builder alone at 22 links was synthesized as the builder unit of `flow/ooc/units.mk` does it, with `-G LINKS=22` and only `dmx_pkg.sv`, `ecp5_cells.sv`, `equal_groups.sv` and the builder read, then placed and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --pre-pack flow/ooc/clocks.py --placer static --seed N --timing-allow-fail`, `OOC_CLOCKS="clock=107"`, for seeds 1, 2 and 3.
`make builder-timing` was run as it stands (20 links, seed 1, default placer).

## Cause

Three full-size runs missed or nearly missed the core clock in the builder (`runs/pnr-full-size.md`).
Run 31 seed 4 ran from the accept queue's `read_pointer` to the enable of the current-event register (14.77 ns, 12.41 ns of it routing, over 28 tiles, 67.7 MHz), run 30 seed 1 from the same pointer through the arming of the events right behind another to the enable of `expected` (12.78 ns, nine LUT4), and run 29 seed 3 from a FIFO's descriptor memory into the comparison of the following accepts (11.92 ns).

The queue memory was read at `read_pointer` and `read_pointer + 1` into two output registers that changed every cycle, and `available` and `second_available` were compared from the pointers in the same cycle as their use.
The pointer therefore led through `available`, `load` and the fast decisions into the enables of `expected`, `decided` and the arming registers, and the second read port took two more `DP16KD`.
Out of context the same two kinds of path were the worst:

    Info:   clk-to-q  0.46  0.46 Source read_pointer_TRELLIS_FF_Q_4.Q
    Info:      setup  0.36  8.84 Source decided_TRELLIS_FF_Q_174.LSR
    Info: 1.87 ns logic, 6.97 ns routing

    Info:   clk-to-q  4.85  4.85 Source queue_memory.0.0.DOA16
    Info:      setup  0.00  8.26 Source second_base_LUT4_D_Z_TRELLIS_FF_DI.DI

## Fix

* The queue memory is read through a prefetched stage: the memory output (`fetched_entry`), `queue_second` and `queue_output`, with `available` and `second_available` as registers that stay low in the cycle after a load, as before. `read_pointer` drives only the memory address. A read starts when an entry is unread and the memory output can move on in the next cycle without a load, so the decision does not reach the memory's enable.
* `queue_level` is a count of queued accepts plus the expected one, and `queue_full` is taken from the count's bits without an adder.
* The choice between the two sides' lowest clean links is registered beside their event numbers, from the same one-hot links, in place of a compare of their indices in front of the number compare. The reference number register is written on every change, as its value counts only while `reference_found` is set, which takes the decision off its enable.
* Each link's exact match (crossing, number and `known`) and its window test are kept as nets of their own. Without them the mapper built the discard flag from the ready and done logic, seven LUT4 and two wide multiplexers deep.

No cycle is added on an event's path. An accept queued into an empty queue can be loaded three cycles after its write instead of two, which lies between an accept and its fragments. The decisions, pops, headers and the queue level keep their cycles.

## Results

Builder alone, 22 links, `--placer static`:

| seed | before | after |
|---|---|---|
| 1 | 113.1 MHz, `read_pointer` to `decided` (reset input), 4 LUT4 and 1 wide multiplexer, 8.84 ns | 130.9 MHz, a decision input register through `decision`, `issue_now` and `load` to the enable of `expected_valid`, 5 LUT4, 7.64 ns |
| 2 | 121.0 MHz, queue memory output to the arming register `second_base`, 3 LUT4, 8.26 ns (4.85 ns of it the `DP16KD` output) | 141.6 MHz, `context_right` through a link's window test to its discard flag, 6 LUT4 and 1 wide multiplexer, 7.06 ns |
| 3 | 116.3 MHz, `read_pointer` through `available` and `seed_now` to `decided`, 5 LUT4 and 1 wide multiplexer, 8.60 ns | 138.7 MHz, `context_right` to a link's discard flag, 6 LUT4 and 1 wide multiplexer, 7.21 ns |
| cells | 7,003 `TRELLIS_COMB`, 3,183 FF, 4 `DP16KD` | 6,967 `TRELLIS_COMB`, 3,297 FF, 2 `DP16KD` |

`make builder-timing` (20 links, seed 1):

| figure | before | after |
|---|---|---|
| core clock | 113.24 MHz | 121.52 MHz |
| worst path | queue memory output to `fast_allowed`, 8.83 ns (5.62 logic) | `context_right` to a link's discard flag, 8.23 ns (2.63 logic) |
| cells | 6,491 `TRELLIS_COMB`, 2,957 FF, 4 `DP16KD` | 6,525 `TRELLIS_COMB`, 3,072 FF, 2 `DP16KD` |

The intermediate versions, each on the two or three seeds named:

| version | seed 1 | seed 2 | seed 3 | worst path |
|---|---|---|---|---|
| prefetched queue only | 110.7 | 120.1 | 125.5 | side's lowest link index through the side choice and the number compare to the reference register's enable (seed 1) |
| and the side choice registered | 115.1 | 123.5 | 121.4 | `context_left` to a link's discard flag, 7 LUT4 deep |
| and the match and window kept | 138.1 | 134.9 | | `expected_valid` through the `queue_level` adder and `queue_full` to the queue counters (seed 2) |
| and `queue_full` from the count (23322d5) | 130.9 | 141.6 | 138.7 | as in the table above |

The last change does not touch the path of seed 1, which moved from 138.1 to 130.9 MHz, so about 7 MHz between versions is placement and not logic.
After the fix no flip-flop input lies more than six LUT4 from a register inside the builder, counted on the synthesized netlist with carry chains as one level and the wide multiplexers as none. The discard flags are six LUT4 from the head, which is a port here and is not timed out of context.

## Checks

`make builder-unit` passes its five testbenches and the hand-mapped compare check.
`make verify` passes 41 of 41 cases on both versions, the checker cases included.
Two cases ran differently with the same verdict. In `buffer_watermark_22`, where every link is disabled and each event is decided as soon as its accept is expected, the extra queue cycle shifts the events, and so the busy rises, by a core cycle, and the run took 265 accepts instead of 258 (all matched). `buffer_watermark_high_22`, which must fail on `issue_on_full_buffer`, failed 64 times instead of 65, the first at 36,571.9 us instead of 36,522.0 us.
The other 39 logs are the same but for the simulator's own times.
The builder compiles in Icarus (`iverilog -g2012 -DSYNTHESIS`) with the same 369 lines of notes as before.
`make lint` passes at 20 and 22 links with 248 Verilator warnings at 22 links on both versions, and the builder's three warnings unchanged.

`make sim-top-losses sim-top-short` was run at 20 and 22 links on 23322d5 and on a copy of 507a69a with its own build folder.
Every scenario passed on both, and every `scenario` line of the logs (accepts, events matched, links flagged, latency, phases covered, end time) is the same on both versions:

| scenario | 20 links | 22 links |
|---|---|---|
| `backlog` | 99 events, 246.0 ns | 77 events, 249.2 ns |
| `faults` | 62 events, 240.6 ns | 57 events, 242.2 ns |
| `recovery_loss_clock` | 45 events, 240.6 ns | 50 events, 245.5 ns |

(events measured and worst latency at the pins, against 299.4 ns.)

`lost_fragment_one` and `lost_fragment_two` were also run at 20 links on both builds. Both pass with the same lines, 257.9 and 271.3 ns behind one and two lost fragments.

## Not checked

The full-size place and route was not run, so the effect on runs 29 to 31's missed paths is known only out of context.
The path of run 29 seed 3, from a FIFO's descriptor memory into the comparison of the following accepts, starts at the builder's `behind` port and cannot be seen out of context. Its logic after the memory is four LUT4 (pair, group, AND of the groups, AND with the flags) and was not changed, because a register in front of it would put the following accepts' flags a cycle behind the head's.
The third event completed by one arrival (three lost fragments in a row) is still decided by the four-cycle loop. To decide it in the cycle after the second, the builder would need the third descriptor behind the head of every link that is ready in all four events, and `alignment_fifo` presents two, so this was not tried and no timing figure was taken for it.
