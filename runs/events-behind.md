# Events right behind another: decisions in consecutive cycles

Runs on commits 9830b5c (FIFO) and 9ae007c (builder), against a43a2d9.
Tools: Verilator 5.046, Yosys 0.69 and nextpnr-ecp5 0.11.1.

## Cause

When the slowest link loses its fragment of crossing e, the arrival of its fragment of e + 1 closes e with the link empty and completes e + 1.
The builder decided one event every four core cycles, the time a pop takes to show the next head, so e + 1 left 4 core cycles after e (302.9 ns at worst phase) and e + 2, behind two lost fragments, 8 cycles after it (352.8 ns), against 299.4 ns.
`lost_fragment_two` failed at both link counts with every measured event over the budget.

## Fix

The alignment FIFO presents the two descriptors behind its head and takes pops in consecutive cycles.
The builder compares every link with the two accepts behind the expected one, and when every up link fits, decides them in the two cycles after the expected one.
Each header goes to its port at the decision, and the crossbar still takes the events four cycles apart, the second one 6 cycles after its header.
The specification derives the limit of 7 cycles from the transmitter's first read of link 0 (Issue) and gives the new latency rows (Latency).

A first FIFO window held the second descriptor behind the head in a register and took 464 logic cells against the FIFO's 400, so that descriptor is offered straight from the memory output register (389 cells).

    alignment_fifo: 464 logic cells against 400

## Pin latency, top-level short scenarios

`make sim-top-short`, one build per link count.
At 20 links 12 passed and `window_worst_case_next` failed as its known miss. At 22 links 12 passed and `window_worst_case_next` failed, counted as its known miss, with a window of 26.56 us against 21.76 us.
That scenario passed at 22 links in the record of 626b7cc (18.60 us), and whether the builder change plays a part has not been checked.

    MISMATCH window_worst_case_next: calibration window 1: busy high for 26.56 us, more than 21.76 us

| scenario | 20 links, before | 20 links, 9ae007c | 22 links, before | 22 links, 9ae007c |
|---|---|---|---|---|
| `lost_fragment_one` | 290.4, 295.7 ns | 256.0 ns | 295.5 ns | 259.6 ns |
| `lost_fragment_two` | fails, 346.2 ns | passes, 270.8 ns | fails, 341.0 ns | passes, 269.7 ns |
| `backlog` | 287.1 ns | 246.0 ns | 290.8 ns | 249.2 ns |
| other short scenarios | 233.3 to 246.0 ns | 233.3 to 246.0 ns | 233.3 to 246.0 ns | 228.4 to 246.0 ns |

The columns before are the figures recorded on 626b7cc for the lost-fragment scenarios (specification, Scenarios at the limits) and on e554208 and 73a765f for the others (`runs/builder-limits.md`).

    scenario lost_fragment_two: 22 of 22 events behind lost fragments measured, latency at the pins 270.8 ns maximum
    scenario lost_fragment_two: arrival phase eighths covered: core 8, word 8, output symbol 7

The events behind lost fragments covered 7 or 8 of the 8 eighths of each period at both link counts.
The backlog scenario also has events right behind others and fell by 41 ns at both link counts.

## Out of context

| unit | version | seed 1 | seed 2 | `TRELLIS_COMB` | FF | DP16KD |
|---|---|---|---|---|---|---|
| `alignment_fifo` (`make builder-fifo-timing`) | a43a2d9 | core 150.1, word 228.7 MHz | | 316 | 421 | 3 |
| `alignment_fifo` | 9830b5c | core 135.6, word 247.0 MHz | | 389 | 460 | 3 |
| builder unit of `make ooc` | e554208 (earlier record) | 127.6 MHz | 130.7 MHz | 3,298 | 1,934 | 2 |
| builder unit of `make ooc` | 9ae007c | 108.2 MHz | 111.3 MHz | 8,248 | 3,080 | 4 |
| builder unit of `make ooc` | following accepts registered (not kept) | 116.5 MHz | 108.8 MHz | 8,013 | 3,090 | 4 |

Seed 2 ran the unit's nextpnr command with only the seed changed.
The worst path of 9ae007c on seed 1 ran from the accept queue's memory output, which has no register, through the processor comparison into the arming register.
Taking the following accepts from a register of their own moved the worst path of seed 1 to the queue's read address, but seed 2 fell to 108.8 MHz, so that version was not kept.
The builder is 5,048 cells above the resource table's 3,200 LUTs.

## Unit and concentrator runs

`make builder-unit` passes its five testbenches.
The new checks of `tb_fifo_traffic` were seen to fail with a FIFO that offers the memory output as the second descriptor for the wrong entry (`descriptor 2 behind the head valid with 2 queued`).
The new cases of `tb_event_builder` were seen to fail with the decisions behind the expected one turned off:

    FAIL 21409000: one lost: announced 4 cycles apart
    FAIL 23380000: two lost: last announced 8 cycles after the first

`make verify`: 39 passed, 0 failed, with the builder checker taking the headers at the decision and the crossbar issues in their order.
`make lint` passes at 20 and 22 links with the same 209 Verilator warnings as a43a2d9.

## Not run

The top-level groups other than the short scenarios, the long runs and full-size place and route.
No scenario drives three lost fragments in a row, which the builder decides by the four-cycle loop (327.9 ns).
