# Sequencer pipeline for the word clock

Runs: the `sequencer` and `receiver` units of `flow/ooc/units.mk` (their synthesis from `make ooc`, then `nextpnr-ecp5 --out-of-context --pre-pack flow/ooc/clocks.py --placer static --detailed-timing-report` by hand with `OOC_CLOCKS="clock=160"` and `OOC_CLOCKS="clock_word=160"`, seeds 1, 2 and 3), `make link-ooc`, `make lint`, `make link-unit`, and `make sim-top-full-short` at `LINKS=20` and `LINKS=22`, with yosys 0.69, nextpnr-ecp5 0.11.1 and Verilator 5.046.
The "before" column is 507a69a, run through the same steps in a folder of its own, and the "after" column is fdff86d, whose RTL the tree that adds this record carries unchanged.

On seed 1 of run 30 (`runs/pnr-full-size.md`) the left word clock missed in sequencer 0's action logic, 8.69 ns (115.1 MHz against 120.24).
In the sequencer of 507a69a a pass read the state and report of one receiver, formed its sums and chose its action in the next cycle, and in the cycle after that the action selected every field of the next entry and the command.
Several of those selections still held a limit, a comparison or a carry chain behind the registered sums (the filled edges, the measured width, the expected drift, the first tap of a side), and the probe and pass requests were decoded from the mode of the entry so formed.
Out of context the unit met its aim, but after placement nextpnr estimated it below 160 MHz on all three seeds, and its worst routed paths ran from the entry just read through a sum and a limit to the sums' register.

The pass now has one more stage.
The first cycle after the read forms the sums, one carry chain each, and the comparisons with constants.
The second chooses the action from registered comparisons and the report, and beside it forms the value of every field for every action that could follow, with its limits and comparisons.
The third selects among those registers by the action, registers the next entry, the command and the select, and the fourth writes the entry back and takes the probe and pass requests from its mode.
The comparison of a filled edge with the last clean probe is made on the value before its limit, so that the carry chain does not wait for the limit.
The command and select leave one word cycle later than before, while the reports are read and the settling and probe times are sent at the same cycles as before.
The requests of the last receiver of a pass are set four cycles before the wait after the pass ends, and its entry is written back before the next pass reads it.

A one-tap move that changes direction, or a two-tap move that does not, is now at rest in the cycle in which the settling time starts at the receiver, with no cycle to spare, so it still counts for the next probe (it had one cycle to spare before).
Probes bound into `link_phase` in a copy of the `drift-up` run (not committed) showed this for the first case: a one-tap move was at rest 4 cycles after the receiver took it, or 6 with a change of direction, and the settling time started 7 cycles after the last receiver of a pass took its command before the change and 6 after it.
Link 10, the last of the pass, made such a turning move in the run after the change.
No two-tap move occurred there, so the second case is counted from the RTL only.
The specification's window count (Link receiver, Window duration) gains one word cycle in the finishing step, n + 12 in place of n + 11, and the move cost becomes (2d - 3) / (n + 66) probe rounds, which rounds to the same counts for every move of the table.
The windows become 2,117 and 2,257 cycles (17.61 and 18.77 us) for 10 and 11 receivers a side, 2,421 and 2,565 with a jump, and the bound 2,802 and 2,949 cycles (23.30 and 24.53 us).
The `WINDOW_LIMIT` defaults stay 935 and 984 crossings.
`dmx_pkg::default_window_limit` still adds n + 16 cycles, which gives the same defaults at 20 and 22 links.

The old and new sequencers were run side by side on random reports, `calibrate` and `abort` in a Verilator testbench that is not committed: 6,000,000 cycles each on three seeds, with 405,251 to 441,650 commands (17 to 32 of them aligned, 545 to 800 done).
The new command and select equalled the old ones one cycle later, and the control lines equalled the old ones in every cycle.
The same testbench failed on a copy with one condition of the filled edge removed.

## Out of context

    before 1  Info: Max frequency for clock 'clock': 168.32 MHz (PASS at 160.00 MHz)
    before 1  Info:   clk-to-q  0.46  0.46 Source fetched_TRELLIS_FF_Q_34.Q
    before 1  Info:      setup  0.36  5.94 Source terms_TRELLIS_FF_Q_56.LSR
    after 1   Info: Max frequency for clock 'clock': 210.35 MHz (PASS at 160.00 MHz)
    after 1   Info:   clk-to-q  0.46  0.46 Source action_TRELLIS_FF_Q_2.Q
    after 1   Info:      setup  0.00  4.75 Source written_TRELLIS_FF_Q_56.DI

| sequencer, 11 links | before | after |
|---|---|---|
| `TRELLIS_COMB` | 1,157 | 1,148 |
| `TRELLIS_FF` | 600 | 852 |
| seed 1, after placement / routed | 152.4 / 168.3 MHz | 184.0 / 210.3 MHz |
| seed 2, after placement / routed | 152.1 / 173.2 MHz | 209.2 / 207.3 MHz |
| seed 3, after placement / routed | 143.1 / 165.2 MHz | 197.8 / 218.3 MHz |
| seed 1, worst path, logic and routing | 2.43 + 3.51 ns, 6 cells | 1.29 + 3.46 ns, 4 cells |
| seed 2, worst path, logic and routing | 2.40 + 3.38 ns, 6 cells | 1.29 + 3.53 ns, 4 cells |
| seed 3, worst path, logic and routing | 2.40 + 3.66 ns, 6 cells | 1.29 + 3.29 ns, 4 cells |

Before, the worst path of every seed ran from `fetched` through the carry chain of a sum and a limit to the reset input of a `terms` register.
After, it runs on every seed from `action` through three `LUT4` of the next entry to `written`, and most of its delay is the fan-out of the action register.

The receiver's netlist is the same before and after (the unit holds no sequencer), so its figures are those of both trees: 462 `TRELLIS_COMB`, 284 `TRELLIS_FF`, and 196.0, 196.3 and 207.7 MHz on seeds 1, 2 and 3 (worst paths in the phase unit's target and tap registers and in the gearbox, 4.81 to 5.10 ns).
`make link-ooc` passes with the receiver at 196.0 MHz and the sequencer at 210.3 MHz, and 20 receivers with two sequencers take 11,536 logic cells against 12,000 (11,554 before).

## Unit testbench

| figure in `make link-unit` | before | after |
|---|---|---|
| acquisition, all 11 links of a side | 252.4 us | 252.4 us |
| complete calibration windows | 40, 9.14 to 17.09 us, mean 10.27 us | 40, 8.90 to 16.94 us, mean 10.12 us |
| longest abort | 718 ns | 731 ns |
| runs passed | 10 of 10 | 10 of 10 |

Every receiver aligns one word cycle later (252,600,579 ps against 252,592,263 ps for link 0).
The windows and the filler traffic of the neighbours differ from run to run because the testbench's random draws fall at other cycles.

## Top level

`make sim-top-full-short` runs the 13 short scenarios, among them `drift`, `registers`, `window_worst_case` and `window_worst_case_next`, in one simulation.
At 20 and at 22 links both trees pass 12 of 13 and fail `lost_fragment_three`, its listed known miss, so the target passes.
The windows, of which the drift and `registers` windows at 20 links are the only ones that did not change:

| window at 20 links (busy high, limit) | before | after |
|---|---|---|
| `drift`, windows 1 and 2 (20.59 us) | 10.20, 10.80 us | 10.20, 10.80 us |
| `registers`, completed window and window of the interval (20.59 us) | 14.56, 10.76 us | 14.56, 10.76 us |
| `registers`, window ended by `WINDOW_LIMIT` (3.50 us) | 2.48 us | 2.48 us |
| `window_worst_case`, steps 1 to 3 (26.32 us) | 12.04, 12.32, 11.88 us | 12.08, 11.32, 12.16 us |
| `window_worst_case`, `WINDOW_LAST` (935) | 729 crossings | 647 crossings |
| `window_worst_case_next` (20.59 us) | 12.04 us | 12.52 us |


| window at 22 links (busy high, limit) | before | after |
|---|---|---|
| `drift`, windows 1 and 2 (21.76 us) | 10.32, 12.12 us | 10.36, 12.64 us |
| `registers`, completed window and window of the interval (21.76 us) | 14.48, 12.32 us | 14.32, 11.08 us |
| `registers`, window ended by `WINDOW_LIMIT` (3.50 us) | 2.48 us | 2.48 us |
| `window_worst_case`, steps 1 to 3 (27.55 us) | 12.08, 12.48, 11.52 us | 12.40, 11.60, 12.48 us |
| `window_worst_case`, `WINDOW_LAST` (984) | 730 crossings | 725 crossings |
| `window_worst_case_next` (21.76 us) | 12.68 us | 13.00 us |

The busy times move by up to 1.24 us either way, about two probe rounds, with no trend, and every completed window stays at least 6.03 us inside its limit.
The worst latencies at the pins are the same on both trees, 269.7 ns (`lost_fragment_two`) and 257.9 ns (`lost_fragment_one`) at 20 links and 271.3 and 259.6 ns at 22, with 395.6 ns at both counts in the failing `lost_fragment_three`.

## Not run, and open

The full-size image was not placed and routed, so whether the left word clock of seed 1 of run 30 now meets is not known.
`make link-unit-long`, `make sim-top-full` beyond the short group and `make test` were not run.
The top-level testbench's window bound (`window_bound_us` in `tb/top/top_tb.sv`) and `dmx_pkg::default_window_limit` still add n + 16 cycles where the specification now counts n + 17.
The defaults are unchanged by it, and the testbench's limit is one word cycle tighter than the specification's.
The specification's out-of-context table (Link receiver, Verification and resources) still gives 985 logic cells and 167.4 MHz for the sequencer and 439 and 210.7 MHz for the receiver, while `make link-ooc` on this tree gives 1,148 and 210.3 MHz and 462 and 196.0 MHz.
