# Builder at its limits: buffer watermark, SKEW_TIMEOUTS and events behind another

Runs on commit e554208 (RTL) against 626b7cc, the release tree before these changes.
Tools: Verilator 5.046, Yosys 0.69 and nextpnr-ecp5 0.11.1.

## Buffer watermark

At 22 links a buffer holds 1024 / 88 = 11 events, and the fixed watermark of 9 left room for one event fewer than the derivation needs (9 + 1 in the busy reaction time + 2 in flight = 12).
The default is now `default_buffer_watermark(LINKS)` in `dmx_pkg`, the capacity less 3: 9 at 20 links and 8 at 22.

`issue_on_full_buffer` (`tb/assertions/buffer_checker.sv`) is bound into the concentrator in the concentrator and top-level testbenches.
The cases send 16 accepts on consecutive crossings in every 81, with every link disabled, and the trigger stops 2 us after busy rises.

| case | watermark | accepts sent | result |
|---|---|---|---|
| `buffer_watermark_20` | 9 (default) | 299 | pass |
| `buffer_watermark_22` | 8 (default) | 283 | pass |
| `buffer_watermark_high_22` | 11 (the capacity) | | fails on the assertion, as it must |
| same pattern, run by hand | 9 and 10 at 22 links | | pass, no assertion |

    27190352000 ASSERTION issue_on_full_buffer: complete event for processor 0 waits on a buffer holding 11 of 11 events

A watermark one or two above the default does not fail here, because in this pattern no event is in flight when busy rises.
The two in-flight events of the derivation are therefore not exercised by any case.
A first version of the pattern, with every link enabled and bursts 80 crossings apart, overran the accept queue (`queue_depth: 65 accepts outstanding`).
Bursts 80 crossings apart put 17 accepts into some closed 2 us windows, one more than the densest pattern, so the period is now 81 crossings; that version was not run again with the links enabled.
With the links disabled the builder never holds events back, so only the buffers do.

## SKEW_TIMEOUTS

The register counted one for each skew closure (`|skew_timed_out` in `rtl/top/concentrator.sv`), while the interface manual and the concentrator testbench's monitor count the links flagged.
The concentrator now adds the set bits to an owed count and pays them out to the counter one in every second core cycle, so the register file's one-pulse-per-crossing rate holds.

A first version kept the owed count in the event builder.
Its out-of-context figures fell from 127.6 and 130.7 MHz to 102.3 and 112.3 MHz (seeds 1 and 2, aim 107 MHz) with the same worst path as before, from the sides' lowest links through the reference choice, because the mapping of the whole builder changed.
In the concentrator the builder's netlist is the one of 626b7cc again.

`skew_two_links` and `skew_two_links_22` drop the fragment of one accept on links 2 and `LINKS` - 3 and compare the counter's pulses with the monitor's count of flagged links: 2 and 2 at both sizes.
With the old OR put back in a copy of the concentrator, the 20-link case fails:

    182785614000 FAIL SKEW_TIMEOUTS counted 1 for 2 links

## Events behind another

Not fixed.
The decision loop (pop register, FIFO head, comparison, side reduction) is four core cycles, so an event completed by the same arrival as the one ahead of it leaves four cycles later, 302.9 ns at worst phase, and two ahead give 352.8 ns.
The builder sees only the head descriptor of each FIFO, so it cannot decide the event behind sooner on its own (specification, Latency, and the README's Open list).

## Out of context, builder unit

`make ooc`'s builder unit (`--placer static`, `LINKS` 20, aim 107 MHz), run by hand with seeds 1 and 2.

| tree | seed 1 | seed 2 | `TRELLIS_COMB` | FF | DP16KD |
|---|---|---|---|---|---|
| 626b7cc | 127.6 MHz | 130.7 MHz | 3,298 | 1,934 | 2 |
| e554208 | 127.6 MHz | 130.7 MHz | 3,298 | 1,934 | 2 |
| owed count in the builder (discarded) | 102.3 MHz, missed | 112.3 MHz | 3,231 | 1,952 | 2 |

## Top-level short scenarios, 20 links

`make sim-top-short`: 9 passed, 0 failed on both trees, with no assertion report.
Worst latency at the pins, against 299.4 ns:

| scenario | 626b7cc | e554208 |
|---|---|---|
| backlog | 287.1 ns | 287.1 ns |
| drift | 246.0 ns | 246.0 ns |
| event_reset | 246.0 ns | 246.0 ns |
| faults | 240.6 ns | 240.6 ns |
| link_enable | 245.9 ns | 245.9 ns |
| refused_reads | 235.2 ns | 235.2 ns |
| registers | 245.9 ns | 245.9 ns |
| smoke | 245.9 ns | 245.9 ns |
| spy_registers | 245.6 ns | 245.6 ns |

The latency path did not change, so the figures are equal.

The other groups at 20 links pass with the new assertion bound and no report from it: resets 6 of 6, losses 5 of 5, monitor 3 of 3, flash 3 of 3 and both power-up scenarios, with worst pin latencies of 240.6 to 246.4 ns as on the release tree.

## Top-level short scenarios, 22 links

`make sim-top-short LINKS=22` first gave 8 passed, 1 failed:

    MISMATCH registers: register map: BUFFER_WATERMARK at 000f reads 00000008, expected 00000009 in bits ffffffff

The testbench's register map held the old default. It now expects 8 at 22 links and 9 at 20, and the counters scenario restores the same value after its buffer-watermark step.
The run again gave 9 passed, 0 failed, with no assertion report.

| scenario | 73a765f (release record) | after |
|---|---|---|
| backlog | 290.8 ns | 290.8 ns |
| drift | | 242.2 ns |
| event_reset | | 242.2 ns |
| faults | | 246.0 ns |
| link_enable | | 240.9 ns |
| refused_reads | | 233.3 ns |
| registers | | 245.9 ns |
| smoke | | 245.6 ns |
| spy_registers | | 245.9 ns |

The release record gives only the range of the other eight, 233.3 to 246.0 ns, which the new figures match.
After the testbench change the registers scenario was run alone again at 20 links and passes (246.0 ns over 21 events).

## Other runs

`make builder-unit` passes its five testbenches, `tb_event_builder` with the case of one skew timeout flagging two links.
`make verify`: 39 passed, 0 failed, the 34 cases before and the five above.
`make lint` passes at 20 and 22 links with no new warning.

Not run: the top-level groups other than the short scenarios at 22 links, the long runs, and full-size place and route.
