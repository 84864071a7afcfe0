# Event builder: events ahead of three and four lost fragments

Runs on commit ca399ff ("before") and 815a4c7 ("after"), with Verilator 5.046, Yosys 0.69 and nextpnr-ecp5 0.11.1.

## Cause

When one link loses the fragments of crossings e, e + 1 and e + 2, the arrival of its fragment of e + 3 completes four events.
The builder decided all four by its four-cycle loop, in t, t + 4, t + 8 and t + 12 (`runs/lost-fragment-trace.md`).
At the decision of e + 1 in t + 4 two conditions kept the events behind it off the faster path.
The crossbar had taken e with its `announce` in t + 1, so `since_crossbar` was 3 and `crossbar_quiet` low, although e + 1 would reach the crossbar in t + 5, when it is free.
And the side copies of the two following accepts were invalid in t + 2, because they took their valid bits from `available` and `second_available`, which stay low in the cycle after a load.
Their comparison was therefore a cycle behind that of the expected accept.

The trace proposed a third change, arming the second following accept from the side fits of the cycle after the decision, because the FIFO of that time presented the second descriptor behind its head a cycle after the first.
The alignment FIFO now presents its head and both descriptors behind it from flip-flops, and after a single pop all three are valid together (`runs/fifo-read-path.md`).
With the first two changes the trace below shows e + 3 decided in t + 6 in every run, so the third change was not made.

## Fix

* `crossbar_quiet` holds for `since_crossbar` of 3 or 4 with no event held. No event is announced in the cycle of a decision, so the decided event is issued with its `announce`, and the waits of the events behind it stay at 3 and 6 cycles.
* The following copies take their valid bits from `output_valid` and `second_valid`. After the prefetched chain of `fetched_entry`, `queue_second` and `queue_output` shifts on a load, `queue_output` and `queue_second` already hold the two accepts behind the new expected one in the next cycle, so no third register or read port was needed. `available` and `second_available` still stay low in that cycle for the loads and the decisions right behind another.

Both terms start at registers and add no LUT level to a decision. The read pointer still drives only the memory address.

## Timing

`make ooc LINKS=22 OOC_UNITS=builder` (seeds 1, 2 and 3, `--placer static`, aim 107 MHz):

| seed | before | after |
|---|---|---|
| 1 | 130.9 MHz, a decision input register to the enable of `expected_valid`, 5 LUT4 | 143.1 MHz, `context_left` through link 3's number compare and `exact_same` to its done flag, 6 LUT4 |
| 2 | 141.6 MHz, `context_right` to a link's discard flag, 6 LUT4 and a wide multiplexer | 140.8 MHz, `context_left` to a link's discard flag, the same depth |
| 3 | 138.7 MHz, the same kind of path | 137.4 MHz, the same kind of path |
| cells | 6,967 `TRELLIS_COMB`, 3,297 FF, 2 `DP16KD` | 6,972 `TRELLIS_COMB`, 3,297 FF, 2 `DP16KD` |

    Info: Max frequency for clock 'clock': 143.10 MHz (PASS at 107.01 MHz)
    Info: Max frequency for clock 'clock': 140.83 MHz (PASS at 107.01 MHz)
    Info: Max frequency for clock 'clock': 137.42 MHz (PASS at 107.01 MHz)

The worst paths are of the kinds seen before the change, and the figures move with placement.

## Latency

`make sim-top-lost` (the four lost-fragment scenarios in one simulation), worst pin latency in each row of the latency table:

| scenario | row | 20 links, before | 20 links, after | 22 links, after |
|---|---|---|---|---|
| `lost_fragment_one` | 1 ahead, 265.5 ns | 257.9 ns | 257.9 ns | 257.9 ns |
| `lost_fragment_two` | 2 ahead, 278.0 ns | 271.3 ns | 271.3 ns | 270.8 ns |
| `lost_fragment_three` | 3 ahead, 327.9 ns | 363.5 to 396.1 ns, fails the row | 291.6 to 318.4 ns | 289.3 to 316.7 ns |
| `lost_fragment_four` | 4 ahead, 377.8 ns | 415.6 to 445.0 ns, fails the row | 349.9 to 370.3 ns | 344.1 to 370.3 ns |
| every scenario | alone, 253.0 ns | | 246.0 ns | 246.0 ns |

The "before" column gives the figures of 507a69a, whose builder decides as that of ca399ff does, from `tests/known_misses.txt` and `runs/fifo-read-path.md`.
Every event now lies within its row, but both scenarios still fail, because their events exceed the 299.4 ns budget (16 of 22 behind three lost fragments at each link count, and all 22 behind four), which the specification gives as outside the budget.

    MISMATCH lost_fragment_three: processor 9 event 9 crossing 1691 processor 9 (0 empty, 0 either-way): latency 318.4 ns over 299.4
    scenario lost_fragment_three: latency row of 3 events ahead (327.9 ns): 22 events, 318.4 ns at most
    scenario lost_fragment_four: latency row of 4 events ahead (377.8 ns): 22 events, 370.3 ns at most

The decision cycles were checked on the testbench of the after tree at 20 links, with `lost_fragment_three` and `lost_fragment_four` run alone and `+dump_events`.
The start of each event on its processor link, taken from those lines, gives the distance between the first event and the measured one in steps of an output symbol (20.8 ns).
Behind three lost fragments the measured event started 62 to 84 ns after the first (6 core cycles are 74.9 ns), and the event after the first 41 to 63 ns after it (4 cycles, 49.9 ns).
Behind four, the measured event started 124 to 125 ns after the first (10 cycles, 124.8 ns) and the third 83 to 104 ns after it (8 cycles, 99.8 ns).
That is t, t + 4, t + 5 and t + 6 behind three and t, t + 4, t + 8, t + 9 and t + 10 behind four.
With four lost fragments, the decision of e + 1 arms nothing, because the late link's head, e + 4, is neither accept behind it, and e + 2 is decided by the loop.
Run alone, the scenarios gave 292.1 to 320.3 ns and 341.0 to 365.4 ns, other arrival phases than in the run of the four.

## Other tests

| test | result on 815a4c7 |
|---|---|
| `make builder-unit` | passed, five testbenches and the compare check |
| `make lint` at 20 and 22 links | passed, the builder's three warnings as before |
| `make sim-top-short LINKS=20` | 2 passed, `backlog` 246.0 ns over 99 events, `faults` 240.6 ns over 62 |
| `make sim-top-losses LINKS=20` | 1 passed, `recovery_loss_clock` 246.0 ns over 48 events (240.6 ns over 45 on 507a69a) |
| `make verify` | 41 passed, 0 failed, built with `-j 1` in place of `-j 2` (`VERIFY_VERILATOR` given on the command line) |

## Not checked

The full-size place and route was not run.
`tb_event_builder` has cases for one and two lost fragments but none for three or four, so the new decision cycles are checked only at the top level.
The short and loss groups were not run at 22 links.
