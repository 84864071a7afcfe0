# Spy timing

Runs: `make spy-ooc` (yosys 0.69, nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 7 --out-of-context --placer static`, core clock aimed at 107 MHz and both word clocks at 160 MHz by `flow/ooc/clocks.py`, writer memories on their image sites by `flow/ooc/spy_sites.py`), at the Makefile's 22 links on seeds 1 and 2 and, with `SPY_OOC_SEEDS="3 4"`, on seeds 3 and 4, and with `LINKS=20` on seeds 1 and 2.
"Before" is commit 507a69a, run in a copy of the tree made by `git archive`. "After" is commit 9b4cda6.

| links | seed | version | core | word, left | word, right | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|---|---|
| 22 | 1 | before | 132.5 MHz | 163.5 MHz | 154.4 MHz, MISSED | 5,217 | 1,923 |
| 22 | 2 | before | 123.7 MHz | 157.8 MHz, MISSED | 161.9 MHz | 5,217 | 1,923 |
| 22 | 3 | before | 128.8 MHz | 156.2 MHz, MISSED | 166.0 MHz | 5,217 | 1,923 |
| 22 | 4 | before | 132.9 MHz | 153.4 MHz, MISSED | 169.7 MHz | 5,217 | 1,923 |
| 20 | 1 | before | 133.4 MHz | 160.2 MHz | 154.4 MHz, MISSED | 4,812 | 1,821 |
| 20 | 2 | before | 129.2 MHz | 147.7 MHz, MISSED | 156.1 MHz, MISSED | 4,812 | 1,821 |
| 22 | 1 | after | 150.8 MHz | 197.8 MHz | 197.0 MHz | 5,507 | 2,739 |
| 22 | 2 | after | 150.2 MHz | 176.5 MHz | 176.1 MHz | 5,507 | 2,739 |
| 22 | 3 | after | 148.2 MHz | 180.7 MHz | 186.6 MHz | 5,507 | 2,739 |
| 22 | 4 | after | 149.2 MHz | 191.2 MHz | 191.8 MHz | 5,507 | 2,739 |
| 20 | 1 | after | 150.8 MHz | 183.2 MHz | 197.8 MHz | 5,126 | 2,589 |
| 20 | 2 | after | 150.0 MHz | 178.4 MHz | 185.5 MHz | 5,126 | 2,589 |

Every run places 24 `DP16KD` at 22 links and 22 at 20 links. Seed 2 at 22 links, before and after:

    Warning: Max frequency for clock  'clock_word_left': 157.83 MHz (FAIL at 160.00 MHz)
    Info: Max frequency for clock       'clock_core': 123.67 MHz (PASS at 107.01 MHz)

    Info: Max frequency for clock 'clock_word_right': 176.09 MHz (PASS at 160.00 MHz)
    Info: Max frequency for clock  'clock_word_left': 176.52 MHz (PASS at 160.00 MHz)
    Info: Max frequency for clock       'clock_core': 150.24 MHz (PASS at 107.01 MHz)

## Cause

Before the change the worst core path of every run started at the access's held `address` and ran through the record decode and two carry chains of the record arithmetic into the bus sequence (7.55 and 8.09 ns at 22 links, 7.50 and 7.74 ns at 20 links into the enable of `link_read_address`), the path that run 31 missed on its seed 1 across 57 tiles.
Several paths between the spy's parts had logic at the far end: the event spy's combinational status into the read multiplexer of the bus, the issue and its condition flags through the take into the event spy's freeze, stop and run logic, and the writers' synchronized state through the 22-input reductions and the priority chain of the lowest link into the input spy's decisions.
Counted on the synthesized netlist (`LUT4`, `PFUMX`, `L6MUX21` and the entry into a `CCU2C` chain one level each), the deepest core-clock logic was 11 levels in `spy_buffers` (a writer's own error through the priority chain into `input_source`) and 10 in the event spy (the condition flags of an issue through the take into the port selection's enables, the readout and the run and stop logic).
This is the stop logic that runs 29 and 30 reported within four tiles, with three quarters of it routing.

The word clocks missed 160 MHz in a writer's state logic: from its state registers through six `LUT4` to the enable of its counters (6.12 to 6.77 ns, 1.71 to 1.73 ns of it logic), with the last record after the freeze compared from an adder into a comparison.

## Fix

Every input of the event spy is registered on arrival, with no more than one comparison, OR or multiplexer in front: the commands, `SPY_SELECT`, the issue with its match to the selected processor, its header and flags, the crossing time and the uncorrectable flag of the selected processor.
The selected port's write takes a register more, so the entries keep their cycle to the issue. Its valid bit is gated by `copying` at both registers, because the first attempt counted a stale entry of the previously selected port in the cycle after a take (`entry 18 written out of order`).
The end of a copy and the last event after the freeze are found a cycle ahead, a take is left out of the freeze that a completing copy sees (the two never meet), the status word is registered, and the oldest event is registered before the first row of the readout, one state more after a capture.

In `spy_buffers` the access is decoded into flag registers a cycle after it is taken, the plain registers are ORed under those exclusive flags, the summary's arithmetic runs one adder or comparison a cycle, and a record's word count is compared a cycle after its status arrives.
The writers' `active`, `done` and own error and the core's condition flags are registered on arrival, the conditions, their lowest links and the reductions once more, and the lowest flag is found with a carry chain instead of a priority chain.

In each writer the last slot is flagged a record ahead, and the last record after the freeze comes from a down-counter compared with one. The counter's first value and its last-record flag were at first computed in each writer from `after_limit`; run 33 routed that crossing 0.02 to 0.86 ns over its word-period bound, and since a472e71 both come from core registers (`after_start`, `after_single`) that the writers load directly.
The crossing count's Gray decode goes by nibbles beside the side's synchronizer and ends in each writer, whose copy of the nibbles is marked `keep`. Without it synthesis merged the 22 copies into one register a side, 52 to 62 tiles from some of the memories, and a shared three-`LUT4` decode behind them missed 160 MHz at 146.9 MHz (right, seed 1) and 142.0 MHz (left, seed 2) on commit 7e84ece.
The arrival stamp keeps its latency.

After the change the deepest core-clock logic is six levels and the deepest word-clock logic five from a register, six from a receiver input.
The worst core path of every run is the event spy's memory read into its word register, 5.06 to 5.25 ns from clock to output and one `LUT4` (6.63 to 6.67 ns), and the worst word paths lie inside a writer (5.06 to 5.68 ns).

The event spy alone (`event_spy` synthesized with `-G LINKS=22` and placed out of context on seeds 1 and 2 at 107 MHz, with the same nextpnr options) reached 153.9 and 153.0 MHz before and 154.6 and 154.2 MHz after, limited by the same memory read in both versions (6.47 to 6.54 ns), so its logic paths do not appear in that report. Its cells went from 1,116 `TRELLIS_COMB` and 322 `TRELLIS_FF` to 1,088 and 564.

## Access times

| access | before | after |
|---|---|---|
| plain register | 3 core cycles | 4 |
| `SPY_EVENT` | 6 | 8 |
| input spy record or word | 25 | 29 |
| latest freeze after its cause | 80.9 ns | 105.8 ns |
| latest start after an arm | 111.7 ns | 149.0 ns |

These are the maxima that `make spy-unit` prints. The register file's timeout is 128 core cycles, and the spy bus allows 64.

## Tests

On commit 9b4cda6 (the top-level runs on 84699fe and 0a6770c, whose RTL differs from it in comments only), at the targets' own link counts:

| target | result |
|---|---|
| `make spy-unit` (20 links) | passed, 105,120 checks |
| `make spy-cells` | passed |
| `make spy-planted` | all 12 planted faults caught |
| `make lint` (22 links) | passed, with no spy warning that commit 507a69a does not also give |
| `make doc-check` | passed |
| `make sim-top-full-monitor LINKS=20 TOP_JOBS=2` | 5 passed, 0 failed (`counters`, `spy_capture`, `replay_delayed_duplicate`, which is the group's scenario in `make sim-top-monitor`, `skew_timeout_pair`, `start_run`) |
| `make sim-top-full-monitor LINKS=22 TOP_JOBS=1` | 5 passed, 0 failed, the same five scenarios |

In `spy_capture` at 20 links the input spy kept 20 records of link 7 after a stop and froze link 7 on event 197, the event spy kept three events of processor 5 at position 2, each compared word for word, and 442 events matched with a worst pin latency of 246.0 ns. At 22 links the input spy kept 25 records of link 7 and froze it on event 244, the event spy kept the same three events, and every scenario's worst pin latency was at most 246.0 ns.

The unit testbench needed two changes. The check that an uncorrectable error in the cycle in which a copy ends puts that event after the freeze now reads `after_count` a core cycle later, because the count is written a cycle later. The CRC error test took the fragment count before setting its plant, so a fragment already under way when the plant was set was taken for the planted one and the test waited for ever. It now takes the count once the driver has taken the plant. The planted-fault table is unchanged, and every row's text is still found once.

## Not run

The spy was not placed and routed in the image, so the core-clock figures of runs 30 and 31 (84.7 to 86.8 MHz) have no after figure, and the worst event spy paths of the image are not known after the change.
