# Lost fragments against their latency rows, and the top-tap window

Runs: `make sim-top-lost` and `make sim-top-calibration` at `LINKS=20` and `LINKS=22` (Verilator 5.046, one build per link count, `TOP_JOBS=2` at 20 and 1 at 22).
The RTL is that of 507a69a in every run.
The lost-fragment group ran at 20 links on the testbench of 82cd6e5 and again on e0c56d2, with the same figures, and at 22 links on 92fb5dd.
The calibration group ran on 82cd6e5 at 20 links and on 92fb5dd at 22.
These testbenches differ only in how many failure lines a scenario prints and how the timeout counts are named in them.

## Latency by row

The lost-fragment scenarios checked every event against the 299.4 ns budget only, so `lost_fragment_three` could sit far above the 327.9 ns that the specification gives for a third event completed by one arrival without any check noticing.
Every event of a lost-fragment scenario is now also checked against its own row of the latency table (specification, Latency), which `bench_pkg` holds as `LATENCY_ROW_NS`.
The watched event of a run has `lost_in_a_row` events ahead of it and every other event completes alone.
The rows are worst-phase figures and the decoders time the pins to the picosecond, so nothing is added to them.
A row check only means something when the case was reached, so the late link's fragment must be the last of its crossing, and `SKEW_TIMEOUTS` and `DELIVERY_TIMEOUTS` must read the same before and after the runs.

The table has no row for four events ahead.
The fourth event is decided by the four-cycle loop four core cycles after the third, so `lost_fragment_four` uses 327.9 + 4 x 12.475 = 377.8 ns.
Its late fragment comes about 3.4 us after the first fragment of the lost crossing, so with the 1 us lateness of the other scenarios the 160-crossing skew timeout would close the first lost crossing first.
The scenario therefore uses queue delays of up to 100 ns and a lateness of 300 ns.

| scenario | row | 20 links | 22 links |
|---|---|---|---|
| `lost_fragment_one` | alone, 253.0 ns | 246.0 ns, 44 events | 246.0 ns, 44 events |
| `lost_fragment_one` | one ahead, 265.5 ns | 257.9 ns, 22 events, passes | 261.4 ns, 22 events, passes |
| `lost_fragment_two` | alone, 253.0 ns | 246.0 ns | 246.0 ns |
| `lost_fragment_two` | two ahead, 278.0 ns | 271.3 ns, passes | 270.0 ns, passes |
| `lost_fragment_three` | alone, 253.0 ns | 245.9 ns | 245.9 ns |
| `lost_fragment_three` | three ahead, 327.9 ns | 363.5 to 396.1 ns, all 22 over, fails | 363.5 to 391.5 ns, all 22 over, fails |
| `lost_fragment_four` | alone, 253.0 ns | 245.9 ns | 245.9 ns |
| `lost_fragment_four` | four ahead, 377.8 ns | 415.6 to 445.0 ns, all 22 over, fails | 417.9 to 445.0 ns, all 22 over, fails |

    MISMATCH lost_fragment_three: processor 15 event 15 crossing 2092 processor 15 (0 empty, 0 either-way): latency 396.1 ns, 68.2 ns over the row of 3 events ahead (327.9 ns)
    MISMATCH lost_fragment_four: processor 0 event 32 crossing 1762 processor 0 (0 empty, 0 either-way): latency 441.5 ns, 63.7 ns over the row of 4 events ahead (377.8 ns)

Every event matched the reference model, and no timeout count rose.
The events behind lost fragments covered 7 or 8 of the 8 eighths of the core, word and output symbol periods in every scenario.
`lost_fragment_three` is the listed miss and fails its row by 35.6 to 68.2 ns as well as the budget.
`lost_fragment_four` lies about 50 ns (four core cycles) above `lost_fragment_three` event for event, as the loop gives, and 38 to 67 ns above its derived row, so the excess of the third event carries over unchanged.
It is not in `tests/known_misses.txt`, so `make sim-top-lost` exits with an error at both link counts (`2 passed, 2 failed`, `known misses among them: 1`).
On 82cd6e5 the testbench printed 40 failure lines a simulation, so `lost_fragment_three` used them up and no line of `lost_fragment_four` showed. Since 92fb5dd each scenario prints its own first 40. At both link counts these are 20 events of `lost_fragment_four` with a budget line and a row line each, and none of the timeout or last-arrival lines.

## Calibration window from the top tap

Since 027c123 link 17 starts the stress window at tap 96, is stepped twice and jumps from tap 104.
`window_worst_case_top` brings the right-side receiver nearest tap 95 there in moves of up to 3 taps, one window each, walks it in three 4-tap steps to tap 107, the highest tap that the walk can leave it at, and then runs the stress window.
It fails unless the walk started at tap 95, took three steps and jumped from tap 107.
In the group it runs after `window_worst_case` and `window_worst_case_next`, and link 13 (tap 87) is the receiver chosen at both link counts.

| figure | 20 links | 22 links |
|---|---|---|
| `window_worst_case`, walk | link 17, tap 96, 2 steps, 104 to 29 | link 17, tap 96, 2 steps, 104 to 29 |
| `window_worst_case`, `WINDOW_LAST` | 703 crossings (limit 80 + 935) | 655 crossings (limit 80 + 984) |
| `window_worst_case_next`, busy high | 12.56 us (bound 20.59) | 11.88 us (bound 21.76) |
| `window_worst_case_top`, walk | link 13, 87 to 95 in 3 windows, 3 steps, 107 to 31 | link 13, 87 to 95 in 3 windows, 3 steps, 107 to 31 |
| `window_worst_case_top`, `WINDOW_LAST` | 708 crossings (limit 80 + 935) | 697 crossings (limit 80 + 984) |
| `window_worst_case_top_next`, busy high | 11.44 us (bound 20.59) | 12.72 us (bound 21.76) |

    window stress: link 13 started at tap 95, took 3 steps and jumped from tap 107 to 31

All four pass at both link counts.
The stress window's busy time is not a measure of the window, since the neighbour held lost keeps busy high, so its length is taken from `WINDOW_LAST`.

## Checks on bad inputs

Each new check was run once on an input that must fail it, at 20 links.

| check | bad input | result |
|---|---|---|
| row | scratch copy of the tree with the row of one event ahead lowered by 13 ns to 252.5 ns, `lost_fragment_one` alone | fails, 5 of 22 events over by 0.2 to 5.4 ns |
| timeouts | `lost_fragment_four` with the 200 ns queue delays and 1 us lateness of the other scenarios, scratch scenario file | fails, `SKEW_TIMEOUTS rose from 0 to 22`; the events behind reached 396.1 ns, within the row of four, because the timer had closed one lost crossing |
| last arrival | `lost_fragment_one` with `late_ns 0`, scratch scenario file | fails, 20 of 22 late fragments not the last of their crossing |
| start and jump taps | the scratch copy above with the moves to the start tap and the shortened last step taken out, `window_worst_case_top` alone | fails, `walk started at tap 96, not at 95` and `jump from tap 108, not from 107` |

    MISMATCH lost_fragment_one: processor 5 event 21 crossing 2226 processor 5 (0 empty, 0 either-way): latency 257.9 ns, 5.4 ns over the row of 1 events ahead (252.5 ns)
    MISMATCH lost_fragment_one_not_last: processor 1 event 1 crossing 2734 processor 1 (0 empty, 0 either-way): the fragment of link 0 was not the last to arrive, so no event was completed behind the lost ones

In the last run the receiver took three steps from tap 96 and jumped from tap 108 to 33 with `WINDOW_LAST` 704, so a jump from above tap 107 is possible when the walk starts higher, and the scenario does not cover it.
The scratch files were not committed.

## Reference board

`make sim-bench` passed its 16 scenarios (the short, lost-fragment and calibration groups without `lost_fragment_four`) with the testbench of 92fb5dd.
The reference board issues the events completed by one arrival two crossings apart and sends each four crossings after its issue, so the event behind four lost fragments would leave it 12 crossings (299.4 ns) after its arrival plus the wait for a symbol boundary, over the budget.
That scenario is therefore left out of `sim-bench`, and it was not run on the board to show the failure.

## Not run

The other top-level groups, `make sim-top`, `make test` and the long runs were not run on these commits.
`sim-bench` was not repeated after e0c56d2, whose testbench change only renames the timeout counts in their failure lines.
