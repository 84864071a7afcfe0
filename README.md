# driffield-mux

A trigger concentrator image for an LFE5U-85F-7 in the CABGA554 package. It
receives one fragment per accepted crossing on each of 22 LVDS input links
(480.96 Mb/s, 8b/10b), aligns the fragments by crossing number, and sends
every accepted crossing as one event to event processor n mod 16 on its own
LVDS link, at 1 MHz sustained and within a fixed 12-crossing latency. A busy
line tells the trigger to stop, and a gigabit Ethernet port carries the
register protocol. The link count is a parameter (`LINKS`, 22 by default
since the later change, 20 in the first release) and the pinout is frozen for
both.

The design is described in `doc/`:

| document | content |
|---|---|
| `doc/interface.rst` | ports, link and event formats, trigger signals, register protocol and map |
| `doc/specification.rst` | units, clocks, resets, matching rules, latency budget, derived sizes, verification |
| `doc/pinout.rst` | pin and bank plan, frozen |
| `doc/clocking.rst` | clock and reset plan |
| `doc/floorplan.rst` | floorplan: memory placement and the placement regions tried |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |

## Layout

| folder | content |
|---|---|
| `rtl/` | SystemVerilog: `common` (package, synchronizers), `link` (receivers), `builder` (FIFOs, event builder, timing unit, resets), `output` (crossbar, buffers, transmitters), `control` (Ethernet and registers), `spy` (spy buffers), `top` |
| `constraints/` | pin constraints, frozen pin table, clock domains and crossings |
| `tb/` | primitive models, reference model, unit, subsystem and top-level testbenches, assertion checkers |
| `model/` | Murphi models of the alignment protocol and the replay rule |
| `flow/`, `mk/`, `scripts/` | synthesis, place and route, checks |
| `tests/cases/` | inputs the project writes: scenarios, bad inputs for the checks, model counterexamples |
| `tests/mutants/` | the table of planted faults that CI requires its checks to catch |
| `runs/` | records of runs that decided something, with report excerpts |

## Running

The test command, which `.ci/run` calls, is

    make test

It runs every target that the files in `mk/` append to `CI_TARGETS`, side by
side (`CI_JOBS`, 12 by default), each one's output printed whole when it ends:
lint (Verilator and slang), document parsing, the package, pulse
synchronizer, link, builder, output, control and spy unit tests, the hand-mapped multiplexer check, the
primitive models and the reference model, the concentrator testbench with the
review-finding cases and the assertion checks, the top-level testbench on the
scenarios in the table below and the port assertions, a short four-state run
in Icarus, the planted faults, the flow check, synthesis of the whole design
with `synth_ecp5` at 20 and at 22 links, the crossing check of the netlist, a
pack for the device at both link counts, the pinout check at both link counts,
the clock skeleton with the crossing and hold cases, the small floorplan
design placed with its memory sites checked (a planted moved memory must
fail), the bad flash images, the interface budget cases and the netlist
comparison cases (`make netlist-compare NETLIST_BEFORE=...` compares a
synthesized netlist with an earlier one, port, cell and net for net). The top-level
simulations, the reference-board run, both syntheses and the concentrator
cases start first, since they are the longest, and the two top-level
testbenches are compiled with four jobs (`TOP_JOBS`, the rest `SIM_JOBS`, 2).
Every line of the output carries the seconds since the start of `make test`
(`scripts/ci_times.py`). Since a target's output is printed when it ends, that
number is the target's end, and the run ends with the total.

### Link count

`LINKS` (22 by default, the image of the later change) sets the link count
of every target that has one, and each link count builds in its own folder,
`build/links20/` or `build/links22/` (synthesis, pack, place and route, the
interface budgets, the flash image, the top-level testbench and the sign-off
runs). The two can therefore be built side by side, and `make release
LINKS=20` runs every release step at 20 links into `build/links20/release/`.
The folders that do not depend on the link count (unit tests, skeleton,
floorplan cases) stay directly under `build/`. `make test` runs at 20 links
(`CI_LINKS`), and its `synth-22`, `pack-22` and `pinout-check-22` run those
steps at 22 links as well.

### Top-level scenarios

Each group runs as one simulation with its own power-up (274.8 us of
simulated time before the first scenario), and the groups run side by side.
CI runs the scenarios marked CI, at least one of each group. `make
sim-top-full`, which `make release` runs, runs every scenario of every group
(`make sim-top-full-short`, `-resets`, `-losses`, `-monitor`, `-flash`,
`make sim-top-lost`, `make sim-top-calibration` and
`make sim-top-power_up_<name>` run one group). Each lost-fragment scenario
checks every event against its own row of the latency table and against
the 299.4 ns budget.

| group | scenario | where |
|---|---|---|
| short | `backlog`, `faults` | CI and release |
| short | `drift`, `event_reset`, `link_enable`, `refused_reads`, `registers`, `smoke`, `spy_registers` | release |
| resets | `recovery_reset_core` | CI and release |
| resets | `recovery_reset_ethernet`, `recovery_reset_power_up`, `recovery_reset_receive`, `recovery_reset_word_left`, `recovery_reset_word_right` | release |
| losses | `recovery_loss_clock` | CI and release |
| losses | `recovery_loss_clock_locked`, `recovery_loss_link_burst`, `recovery_loss_link_hold`, `recovery_loss_link_slip`, `recovery_trigger_in_reset` | release |
| monitor | `replay_delayed_duplicate` | CI and release |
| monitor | `counters`, `spy_capture` | release |
| flash | `configuration_sector` | CI and release |
| flash | `flash_access`, `phy_management` | release |
| lost | `lost_fragment_one`, `lost_fragment_two`, `lost_fragment_three`, `lost_fragment_four` | release (`make sim-top-lost`) |
| calibration | `window_worst_case`, `window_worst_case_next`, `window_worst_case_top`, `window_worst_case_top_next`, in this order | release (`make sim-top-calibration`) |
| power-up | `power_up_bad_crc` | CI and release |
| power-up | `power_up_blank_sector` | release |
| long | `long_clock_stop`, `long_densest_trigger`, `long_phy_management`, `long_rate` | release (`make sim-long`) |
| load | `load_rate`, and the bad inputs `load_rate_800` and `load_no_events`, which must fail | release (`make sim-load-check`) |

`make sim-bench` (in CI) runs the short, lost-fragment and calibration
scenarios on the reference board, but for `lost_fragment_four`, whose event
the reference board sends only at the end of the whole 12-crossing budget.

Outside CI:

| target | what it does |
|---|---|
| `make release` | every release result rebuilt from the checkout: synthesis, then the pinout check, `make pnr`, `make io-budget` and `make flash` in order, beside `make sim-top-full`, `make sim-long`, `make sim-load-check`, `make verify-long`, `make coverage`, `make netlist-smoke` and `make fourstate` (`RELEASE_JOBS`, 6 by default); each step's exit status and log in `build/links22/release/` (`build/links20/release/` with `LINKS=20`), with `summary.md` |
| `make model` | both Murphi models with rumur, each run under five minutes |
| `make pnr` | full-size synthesis and place and route, four seeds side by side |
| `make ooc` | out-of-context timing of every unit at `LINKS` links on seeds 1 to 3 (`OOC_SEEDS`), one summary row per unit and clock against its aim |
| `make router-activity` | one more seed of `make pnr` (`ROUTER_SEED`, 5) with router1's debug output counted by unit and by die region, `scripts/router_activity.py` |
| `make spy-ooc` | the spy buffers alone out of context, two seeds, every spy memory on its floorplan site |
| `make sim-top-full` | every top-level scenario except the long ones |
| `make verify-long` | 10^6 random accepts at 1 MHz through the concentrator, as ten runs of 100,000 side by side, at `LINKS` links |
| `make sim-long` | full-length top-level run |
| `make sim-load-check` | the output link load check on a 1 ms run at 1 MHz, which must pass, and on a run with the trigger at 800 kHz and one without accepts, which must fail |
| `make link-unit-long` | receiver runs over twelve phase offsets and long drift |
| `make mutants-long` | the long table of planted faults |
| `make flash` | the dual-boot flash image, update and golden image packed from the committed seed's routed design of `make pnr` (`FLASH_CONFIG` names another), with its check |
| `make io-budget` | the routed check of the interface timing budgets on the seeds of the last `make pnr` |
| `make fourstate` | the four-state run with the 20 us stable time, about ten minutes |
| `make coverage`, `make netlist-smoke` | line coverage of the RTL; the smoke scenario on the synthesized netlist |
| `make spy-planted`, `make control-planted` | planted faults of the spy and control unit testbenches |

`scripts/unit_resources.py` counts the cells of each unit in the synthesized
netlist for the resource table below.

Tools used where they are installed: Yosys 0.69 with `read_slang`,
nextpnr-ecp5 0.11.1 and ecppack, Verilator 5.046, Icarus Verilog 13, rumur
(Debian package), Python 3 with docutils.

## Status

**The tree of 5bf09b7** mends seven design faults (`runs/design-fault-mends.md`):
the event counter seeded from the links after a core reset, clock presence
judged from the crossing clock pad, the event spy's skew, delivery and slip
flags carried with the event, counter synchronizers that keep their counts
through one-sided resets, a head taken and discarded in one cycle, the UDP
checksum, and the clock plan's start-up sequence; each has a test in `make
test` that fails on 784f46b and passes on this tree. 5bf09b7 also makes the
reference number of an unnumbered accept follow the clean links, so that an
accept whose only clean link goes down is closed with its own index
(`runs/unnumbered-reference.md`), with four concentrator cases that fail on
the tree before it. `make release` ran at both link counts on clean clones
of 5bf09b7 (run 35 of `runs/pnr-full-size.md`,
`runs/pnr-run35-placement.png`):

| step | 22 links | 20 links |
|---|---|---|
| synthesis, pinout check | passed, 64,161 logic cells (76.7%), 178 `DP16KD` | passed, 59,825 logic cells (71.5%), 170 `DP16KD` |
| place and route, four seeds | every clock on seeds 1, 3 and 4 (core 90.3, 87.9 and 84.9 MHz, Ethernet 144.2, 133.8 and 139.4, word 122.7 to 135.5); seed 2 misses the Ethernet clock at 118.1 MHz; hold (0 violations in 107,287 endpoints), the routed crossing check (39 rows) and the bitstream pass on all four | every clock on seeds 1 and 3 (core 83.8 and 88.2 MHz, Ethernet 155.3 and 137.2, word 128.2 to 144.5); seed 2 misses the Ethernet clock at 123.6 MHz and seed 4 the core clock at 74.6 MHz; hold (0 violations in 101,467 endpoints), the routed crossing check (39 rows) and the bitstream pass on all four |
| release criterion | met: the committed seed and two others | met: the committed seed and one other |
| `make io-budget` | every row passes on all four seeds (65, 6 not checked) | every row passes on all four seeds (63, 8 not checked) |
| `make flash` | passed, from seed 1 | passed, from seed 1 |
| `make sim-top-full` | passed: every scenario but the listed lost-fragment ones | passed: the same |
| `make sim-long` | passed: `long_rate` 10,005 events matched at 1 MHz with 83.40% output link load against 83.30 +/- 2.48%, `long_densest_trigger` 2,170, `long_phy_management` 1,978, `long_clock_stop` 116 and 15 cut by its reset; worst pin latency 246.4 ns | passed: `long_rate` 9,924 events matched with 75.50% output link load against 76.02 +/- 2.26%, `long_densest_trigger` 2,252, `long_phy_management` 1,990, `long_clock_stop` 110 and 11 cut by its reset; worst pin latency 248.9 ns |
| `make sim-load-check` | passed: 86.07% on the 1 ms run against 83.30 +/- 7.80%, both bad inputs refused | passed: 79.46% against 76.02 +/- 7.12%, both bad inputs refused |
| `make verify-long`, `make fourstate`, `make netlist-smoke` | passed (67 of 67, 26 of 26, 64 events) | passed (67 of 67, 26 of 26, 52 events) |
| `make coverage` | passed, 96.7% of lines against 90% | passed, 96.8% |

Every release step therefore passes at both link counts, with 12.7% of
core-clock margin on the committed seed at 22 links and 4.5% at 20, and
seeds missing a clock at each count (open item 1). The figures are from
5bf09b7; the commits after it change records and documents, and how the
concentrator bench lists events (daf7792, no check changed).

**Release 2.0 is commit e763c9f** at 22 links. `make release LINKS=22
RELEASE_JOBS=4` on a clean clone of it passed every step (run 31 of
`runs/pnr-full-size.md`): every clock on the committed seed and on seed 2,
hold, the routed crossing check, the interface budgets and the bitstream on
all four seeds, the dual-boot image, and every simulation step. Its RTL is
that of bbe7b54 (run 29); the floorplan anchors the receivers of links 20
and 21 in their bands, and `make receiver-places LINKS=22` finds them 9 to
13 tiles from their pads on all four seeds, against 36 to 47 in run 29. It is
released with the known issues below. Among them, the pin latency behind
three lost fragments in a row is not met (open item 5, a listed miss of
`make sim-top-full`), seeds 3 and 4 of run 31 each miss a clock (open item
6), and the same RTL at 20 links misses on its committed seed (open item 1).
Run 29 on bbe7b54 passed every step too, and met every clock on all four
seeds, with those two receivers far from their pads.

**Release 1.0 is commit 4c4dabf** at 20 links (run 26), and stays the
20-link release.

Release 2.0 writes the crossbar through eight lanes, each serving processors
l and l + 8 one event at a time, in place of a multiplexer pair per port
(`doc/specification.rst`, Crossbar). That took the 22-link image from 72,111
logic cells (86.2%), at which runs 27 and 28 did not finish routing, to
63,441 (75.9%). A design review of the lanes found a fault in the builder's
fast path that stalled the concentrator (`doc/design_review.rst`, finding
39), fixed in the same commit with its case in `make verify`. The commits
from bbe7b54 to e763c9f change documents, records, report scripts, the
floorplan script's anchors and the default link count (make's and the top's
parameter), and no logic; the commits after e763c9f change records and
documents only.

* **Release steps on e763c9f at 22 links (release 2.0, run 31).**

  | step | result |
  |---|---|
  | synthesis, pinout check | passed, 63,441 logic cells (75.9%), 180 `DP16KD` (86.5%) |
  | place and route, four seeds | release criterion met: every clock on seeds 1 and 2 (core 85.0 and 82.4 MHz against 80.16, Ethernet 136.7 and 138.6 against 125, word 125.6 to 138.7 against 120.24); seed 3 misses the Ethernet clock (124.0 MHz) and seed 4 the core clock (67.7 MHz); hold (0 violations in 102,974 endpoints) and the routed crossing check (39 rows) pass and the bitstream packs on all four; 3,694 to 5,011 s a seed |
  | receivers of links 20 and 21 | `make receiver-places LINKS=22` passes on all four seeds: link 20 12 to 13 tiles and link 21 9 to 10 tiles from its pad |
  | `make io-budget` | passed, every row on all four seeds (65, 6 not checked) |
  | `make flash` | passed, dual-boot image from seed 1 |
  | `make sim-top-full` | passed: every scenario but the listed `lost_fragment_three`; pin latency 249.2 ns in the backlog scenario, 271.3 ns behind two lost fragments |
  | `make sim-long` | passed: `long_rate` (10,132 events at 1 MHz, output link load 84.38%), `long_densest_trigger` (2,169), `long_phy_management` (1,984) and `long_clock_stop`, worst pin latency 246.0 ns |
  | `make sim-load-check` | passed: 82.87% on the 1 ms run at 1 MHz against 83.30 +/- 7.80%, both bad inputs refused |
  | `make verify-long` | passed, 10^6 accepts in ten runs, every event matched (27 of 27) |
  | `make coverage` | passed, 96.8% of lines |
  | `make netlist-smoke` | passed |
  | `make fourstate` | passed, 26 of 26 |

* **Release steps on bbe7b54 at 22 links (run 29, the same RTL without the anchors).**

  | step | result |
  |---|---|
  | synthesis, pinout check | passed, 63,441 logic cells (75.9%), 180 `DP16KD` (86.5%) |
  | place and route, four seeds | every clock on every seed (core 80.4 to 83.9 MHz against 80.16, Ethernet 129.1 to 138.1 against 125, word 127.2 to 134.6 against 120.24); hold (0 violations in 102,974 endpoints) and the routed crossing check (39 rows) pass and the bitstream packs on all four; 4,245 to 5,721 s a seed |
  | `make io-budget` | passed, every row on all four seeds (65, 6 not checked) |
  | `make flash` | passed, dual-boot image from seed 1 |
  | `make sim-top-full` | passed: every scenario but the listed `lost_fragment_three`; pin latency 249.2 ns in the backlog scenario, 271.3 ns behind two lost fragments |
  | `make sim-long` | passed: `long_rate` (10,132 events at 1 MHz, output link load 84.38%), `long_densest_trigger` (2,169), `long_phy_management` (1,984) and `long_clock_stop`, worst pin latency 246.0 ns |
  | `make sim-load-check` | passed: 82.87% on the 1 ms run at 1 MHz against 83.30 +/- 7.80%, both bad inputs refused |
  | `make verify-long` | passed, 10^6 accepts in ten runs, every event matched (27 of 27) |
  | `make coverage` | passed, 96.8% of lines |
  | `make netlist-smoke` | passed |
  | `make fourstate` | passed, 26 of 26 |

* **Release steps on 4c4dabf at 20 links (release 1.0).**

  | step | result |
  |---|---|
  | synthesis, pinout check | passed, 68,354 logic cells (81.7%), 156 `DP16KD` |
  | place and route, four seeds | every clock on every seed (core 86.8 to 88.6 MHz against 80.16, Ethernet 130.7 to 138.9 against 125, word 125.8 to 134.8 against 120.24); hold (0 violations in 106,537 endpoints) and the routed crossing check (38 rows) pass and the bitstream packs on all four; 7,141 to 8,878 s a seed |
  | `make io-budget` | passed, every row on all four seeds (63, 8 not checked) |
  | `make flash` | passed, dual-boot image from seed 1 |
  | `make sim-top-full` | passed: every scenario but the listed `lost_fragment_three` |
  | `make sim-long` | passed: `long_rate` (9,936 events at 1 MHz), `long_densest_trigger` (2,253), `long_phy_management` (2,017) and `long_clock_stop`, worst pin latency 246.0 ns |
  | `make verify-long` | passed, 10^6 accepts in ten runs, every event matched |
  | `make coverage` | passed, 96.8% of lines |
  | `make netlist-smoke` | passed |
  | `make fourstate` | passed, 26 of 26 |

* **Timing at 22 links.** Run 14 (9069f13) routed and missed, runs 16, 27 and
  28 (85 to 87% of the logic cells) did not finish routing, and run 29
  (bbe7b54, 75.9%) met every clock on all four seeds, with 0.3 to 4.7% of
  margin on the core clock. Its worst core paths are inside a FIFO, the event
  spy and the builder, none in the crossbar. Run 31 (e763c9f, the same RTL
  with the receivers of links 20 and 21 anchored) met every clock on seeds 1
  and 2, with 1.5 to 6.0% of core-clock margin on the three seeds that met
  the core clock; seed 4 missed the core clock in the builder (67.7 MHz) and
  seed 3 the Ethernet clock in the flash controller (124.0 MHz).
* **Timing at 20 links.** Run 26 (4c4dabf) met every clock on every seed.
  Run 30 put bbe7b54 at 20 links (70.0% of the logic cells): every seed routed
  in 4,080 to 4,603 s and passed hold and the crossing check, seeds 2 and 3
  met every clock, but the committed seed missed the core clock (78.2 MHz, in
  the builder's arming of the events right behind the expected one) and the
  left word clock (115.1 MHz, in a sequencer), and seed 4 the Ethernet clock
  (124.3 MHz) (open item 1).
* **CI**: `.ci/run` passes on a clean clone of 96041ed with an empty home in
  871 s alone on the machine (736 s on 5043aa0, 674 s on 35a4464), and passed
  on 5bf09b7 in 1,076 s beside the release runs of run 35. The commits after
  96041ed change the README and, in daf7792, how the concentrator bench
  lists events, with its CI suite passing 62 of 62.

### Resources

Cells of each unit in the netlist of bbe7b54 at 22 links (`make synth`, in
run 29, `scripts/unit_resources.py`), against the requirements' table, whose
figures are for 20 links. A carry cell counts as two LUTs; the slice
multiplexers (`PFUMX`, `L6MUX21`) take no LUT.

| unit | LUTs | memory blocks | requirements: LUTs | requirements: memory blocks |
|---|---|---|---|---|
| link receivers and sequencers | 10,878 | 0 | 12,000 | 0 |
| alignment FIFOs | 6,746 | 66 | 8,000 | 40 |
| event builder and scheduler | 6,011 | 4 | 3,200 | 2 |
| crossbar | 9,390 | 0 | 8,600 | 0 |
| output buffers and transmitters | 10,532 | 80 | 9,600 | 64 |
| timing, accept and busy | 903 | 0 | 600 | 0 |
| Ethernet port and register bus | 3,927 | 2 | 3,000 | 4 |
| spy buffers and monitoring counters | 5,214 + 3,878 | 24 + 4 | 4,000 | 24 |
| other (top-level status and flags) | 501 | 0 | | |
| total | 57,980 | 180 | 49,000 | 134 |

The whole design synthesizes to 50,032 `LUT4`, 3,974 `CCU2C`, 8,779 `PFUMX`,
2,124 `L6MUX21`, 48,500 flip-flops, 265 `TRELLIS_DPR16X4`, 180 `DP16KD` and
one `USRMCLK`, and packs into 63,441 of 83,640 logic cells (75.9%). At 20
links the same commit packs into 58,549 logic cells (70.0%) and 172 `DP16KD`,
its crossbar taking 8,112 LUTs. Synthesis turns every sync reset of fewer
than 32 flip-flops into D-input logic (`dfflegalize -minsrst 32`), which let
the placer legalise with a third of the added wirelength
(`runs/pnr-full-size.md`, Run 12). At 22 links on 4c4dabf that cost 319
logic cells against `-minsrst 8` and 387 against `-minsrst 2` (`make pack
LINKS=22` with the threshold changed by hand). The builder, the crossbar,
the spy and counter unit, the FIFOs, the output ports, the timing unit and
the Ethernet port are above the table (design review, and
`doc/specification.rst`, Derived sizes and Register bus).

Earlier packs of the whole design: at 20 links 68,354 logic cells (81.7%) for
release 1.0 (4c4dabf), 73,873 (88%) on 3f5678a after the builder's decisions
behind the expected accept; at 22 links 73,704 (88.1%) on 4c4dabf and 72,111
(86.2%) on d8a5af8, whose crossbar had a multiplexer pair per port
(17,876 LUTs at 22 links on d53d6b6).

### Met

| item | result | run |
|---|---|---|
| full-size place and route with the unnumbered-reference mend, 22 and 20 links | every clock on seeds 1, 3 and 4 at 22 links (core 84.9 to 90.3 MHz) and on seeds 1 and 3 at 20 (83.8 and 88.2); hold, the routed crossing check (39 rows), the bitstream and every interface budget row pass on all four seeds at both counts; seed 2 at each count misses the Ethernet clock and seed 4 at 20 the core clock (open item 1) | run 35, 5bf09b7 (`runs/pnr-full-size.md`) |
| release simulation steps with the unnumbered-reference mend, 22 and 20 links | `make sim-top-full` (every scenario but the listed lost-fragment ones), `make sim-long` (all four scenarios; 9,924 events of `long_rate` matched at 1 MHz at 20 links, 10,005 at 22), `make sim-load-check`, `make verify-long` (67 of 67), `make coverage` (96.7 and 96.8% of lines), `make netlist-smoke` and `make fourstate` (26 of 26) pass at both link counts | `make release` on 5bf09b7 (run 35) |
| full-size place and route after the design-fault mends, 22 and 20 links | every clock on seeds 1, 2 and 4 at each link count (core 82.6 to 88.3 MHz at 22 links, 83.1 to 83.9 at 20); hold, the routed crossing check (39 rows) and the bitstream pass on those seeds at 22 links and on all four at 20; seed 3 misses one clock at each count | run 34, 8f8504a (`runs/pnr-full-size.md`) |
| full-size place and route, 22 links, release 2.0 | every clock on seeds 1 and 2 (core 85.0 and 82.4 MHz, Ethernet 136.7 and 138.6, word 125.6 to 138.7); hold (0 violations in 102,974 endpoints), the routed crossing check (39 rows) and the bitstream pass on all four; seeds 3 and 4 each miss one clock (open item 6) | run 31, e763c9f (`runs/pnr-full-size.md`) |
| receivers of links 20 and 21 beside their pads, 22 links | 12 to 13 and 9 to 10 tiles from their pads on all four seeds, against 20 | `make receiver-places LINKS=22` on run 31 |
| full-size place and route, 22 links, same RTL without anchors | every clock on all four seeds (core 80.4 to 83.9 MHz, Ethernet 129.1 to 138.1, word 127.2 to 134.6); hold (0 violations in 102,974 endpoints), the routed crossing check (39 rows) and the bitstream pass on all four | run 29, bbe7b54 (`runs/pnr-full-size.md`) |
| full-size place and route, 20 links, every seed | every seed routes, packs and passes hold (0 violations in 107,937 endpoints) and the routed crossing check (38 rows); the core clock and both word clocks meet on all four seeds, and every clock on seeds 3 and 4 | run 15, b1aa120 (`runs/pnr-full-size.md`) |
| full-size place and route, 20 links, release 1.0 | every clock on all four seeds (core 86.8 to 88.6 MHz, Ethernet 130.7 to 138.9, word 125.8 to 134.8); hold (0 violations in 106,537 endpoints), the routed crossing check (38 rows) and the bitstream pass on all four | run 26, 4c4dabf (`runs/pnr-full-size.md`) |
| full-size place and route, 20 links | every seed routes, packs and passes hold and the crossing check; core and word clocks meet on all four, the Ethernet clock misses on all four on the reset route to the SPI pins | run 24, 849aae2 |
| full-size place and route, 20 links | seeds 1, 2 and 3 of run 17 meet every clock (committed seed: core 91.9, Ethernet 126.3, word 131.7 and 126.7 MHz) and pass hold and the routed crossing check; seed 4 unfinished | run 17, 6610ad8 |
| routed interface budgets | every row passes on all four seeds, 65 rows with 6 not checked at 22 links and 63 with 8 at 20, the flash clock routing 1.379 to 1.529 ns to `USRMCLK` against 8 ns | `make io-budget` in `make release LINKS=22` on e763c9f (run 31) and bbe7b54 (run 29) and in `make release` on 4c4dabf (run 26) (`runs/io-budget.md`) |
| top-level testbench at 22 links, every event compared with the reference model | every scenario of every group passes but the listed `lost_fragment_three`, with the loss scenarios hitting `link_in[20]` and `link_in[21]` | `make sim-top-full` in `make release LINKS=22` on e763c9f and bbe7b54 |
| top-level testbench, every event compared with the reference model | every group at 20 links: 13 short scenarios (with the lost-fragment, worst-window and skew-timeout cases), 6 resets, 5 losses, 5 monitor (with the two-link skew timeout and K27.7 counter cases), 3 flash and 2 power-up, all passing but `window_worst_case_next`; the same at 22 links but for the two reset scenarios listed at 22, with the loss scenarios hitting `link_in[20]` and `link_in[21]` | `make sim-top-full` and `make sim-top-full LINKS=22` on fbf9d48 |
| pin latency at 22 links, last bit on the slowest link to first bit out on an idle processor link | 271.3 ns at most (two lost fragments in a row on the slowest link, arrival phase swept), 259.6 ns behind one, 249.2 ns in the backlog scenario, against 299.4 ns | same run |
| pin latency, last bit on the slowest link to first bit out on an idle processor link | 270.8 ns at most at 20 links and 269.7 ns at 22 (two lost fragments in a row on the slowest link, arrival phase swept), backlog 246.0 and 249.2 ns, against 299.4 ns | same runs |
| output link load at 1 MHz at 22 links, measured at the pins | `long_rate` mean 84.38% against 83.30 +/- 2.48%, every processor link 84.38 to 84.39%, 10,044 frames in 9.9 ms | `make sim-long` in `make release LINKS=22` on e763c9f and bbe7b54 |
| output link load at 1 MHz, measured at the pins | `long_rate` mean 75.50% at 20 links against 76.02 +/- 2.26%, and 84.38% at 22 against 83.30 +/- 2.48%, each processor link within 0.02 points of the mean. The 22-link run drew 1.3% more accepts than the rate gives, and the requirements' near 86% rounds the event to about 600 symbols (specification, Output buffer and transmitter) | `make sim-long-long_rate` and `make sim-long-long_rate LINKS=22` on the RTL of 4c4dabf with the testbench of e11decb (`runs/output-load.md`) |
| load check on bad inputs | fails with the trigger at 800 kHz (62.80% against 76.02 +/- 7.51% at 20 links, 64.73% against 83.30 +/- 8.23% at 22) and on a run without accepts (not measured), and passes the 1 ms run at 1 MHz (81.19% and 82.87%) | `make sim-load-check` and `make sim-load-check LINKS=22` on the RTL of 4c4dabf with the testbench of e11decb |
| full-length top-level runs at 22 links | all four pass: `long_rate` matches 10,132 events at 1 MHz, `long_densest_trigger` 2,169 and `long_phy_management` 1,984, worst pin latency 246.0 ns | `make sim-long` in `make release LINKS=22` on e763c9f and bbe7b54 |
| full-length top-level runs | all four pass: `long_rate` matches 9,936 events at 1 MHz, `long_densest_trigger` 2,253 and `long_phy_management` 2,017, worst pin latency 246.0 ns | `make sim-long` in `make release` on 4c4dabf |
| 10^6 random accepts at 1 MHz through queued upstream links | ten runs of 100,000, every event matched (27 of 27 runs and cases), at 22 and at 20 links | `make verify-long` in `make release LINKS=22` on e763c9f and bbe7b54 and in `make release` on 4c4dabf |
| line coverage | 96.8% against 90%, at 22 and at 20 links | `make coverage` in the same releases |
| smoke test on the synthesized netlist | passed at 22 and at 20 links | `make netlist-smoke` in the same releases |
| four-state run | no control output unknown after its domain's reset, 26 of 26, at 22 and at 20 links | `make fourstate` in the same releases |
| concentrator testbench with the review-finding cases and the assertion checkers | 41 cases pass, among them the full-buffer and full-queue assertions, each seen to fire on its planted case, and `lane_event_reset`, which stalled the concentrator before the fix of finding 39 | `make test` on a8913d7 |
| unit testbenches | package, link (10 runs and the K27.7 dropped-count cases), builder (5), output with the hand-mapped multiplexer packed at every link count and the lane burst (an unguarded lane is seen to fail), control and spy pass | same run |
| crossing check | every crossing of the synthesized netlist matches a row of the table; planted unlisted and hidden crossings are refused | same run |
| 22-link build | synthesis, pack and pinout check at 22 links in CI; every 20-link ball, bank and standard unchanged, `link_in[20]` on N6/N5 (bank 7), `link_in[21]` on N21/N22 (bank 2), three spare pairs left | same run |
| dual-boot flash image | update at 0, golden image at 0x400000, jump at 0xFFFF00, from seed 1; the check refuses the bad images of `make flash-cases` | `make flash` in `make release LINKS=22` on e763c9f and bbe7b54 and in `make release` on 4c4dabf; `.ci/run` |
| model checking | both models pass at their sizes, each under five minutes | `make model`, f61f6da |
| clock skeleton on the frozen pins | packs, routes and meets every clock; hold check passes | `.ci/run` on 750244a |
| planted faults | every CI row caught except m1, shown equivalent | same run |

### Open (known issues)

Each item stays listed until a run shows it fixed.

1. **Every clock on every seed with 5% core margin is not met.** Runs 32
   to 35 missed it. Run 35 (5bf09b7) misses the Ethernet clock on seed 2 at
   each link count (118.1 MHz at 22 links, in the flash controller's
   `plan_step` to `plan_begin` with a 2.95 ns route along the top edge;
   123.6 MHz at 20, the register master's `buffer_window` to the register
   file's `reply_status`) and the core clock on seed 4 at 20 links
   (74.6 MHz, the builder's `skew_expired` through the decision and `load`
   to `queued`, 65 tiles end to end), with 12.7 and 4.5% of core margin on
   the committed seed at 22 and 20 links; at 22 links seeds 4 and 2 again
   show the crossing-reset and `visit_row` paths below. Run 34 (8f8504a)
   missed one clock on seed 3 at each link count (core 79.9 MHz at 22
   links, right word 120.0 MHz at 20) with 3.1 and 3.9% of core margin on
   the committed seed. Run 33 on
   15eda30 missed the core clock on its committed seed
   at both link counts (67.8 MHz at 22 links, 65.8 at 20) and on seed 2 at 22
   and seed 4 at 20, and the Ethernet clock on seed 1 at 20 links. The paths,
   each crossing the die or leaving its unit, and the fixes planned, none
   made yet: the timing unit's crossing-counter reset from its input register
   at the top edge (86 tiles; four runs), to be registered again beside the
   pad; the builder's `decision` into the links' discard flags and its
   `issue_now` through a side's first-fit logic, to be taken from per-side
   registers; the register file's `visit_row` into its `positions` memory
   address (four runs), to be registered before the memory; the host
   engine's client `entry` into its `state` enable. The spy's count into the
   writers failed the routed crossing bound on three seeds at 22 links and
   one at 20 (8.34 to 9.18 ns against 8.32), through a decrement in the
   writers; the count and its last-record flag are now computed in core
   registers that the writers load directly, and run 34 passed the crossing
   check on every finished seed. Run 32 on ca399ff met the
   core clock on all eight runs but missed the left word clock on one seed
   (link 5's gearbox, a LUT4 placed 30 tiles from the rest) and failed the
   crossing check on all eight, which 8bc3cd9 fixed.
2. **Receivers that `make pnr` does not anchor can lie far from their pads.**
   Runs 31 to 33 anchored the receivers of links 20 and 21 only, and those of
   links 0, 7, 9, 10, 17 and 19 lay 21 to 45 tiles from their pads. Run 34
   anchors all eight (`PNR_ANCHOR_LINKS`), and every anchored receiver lies
   within 20 tiles of its pad on every finished seed, but at 20 links on
   seed 1 the receivers of links 1 and 11 lie 44 tiles from theirs
   (`scripts/receiver_places.py`). No routed run has compared the anchors
   on one netlist.
3. **Hold is checked outside nextpnr.** nextpnr 0.11.1 does not analyse hold,
   so `scripts/hold_check.py` compares minimum arrivals with the device
   database's hold times, without the clock skew of the global network, which
   nextpnr does not model either. 108 endpoints at 20 links and 116 at 22
   have no figure and are not checked.
4. **Placement regions could not be used** (`doc/floorplan.rst`): with a
   region per receiver, port and sequencer, nextpnr's strict legalisation did
   not finish in any trial, so `make pnr` places the memories only.
5. **Events behind three or more lost fragments** in a row are outside the
   299.4 ns budget. Since 815a4c7 the builder decides the events completed by
   one arrival at t, t + 4, t + 5 and t + 6 core cycles, so three lost
   fragments give 6 core cycles (327.9 ns by the latency table), four give
   10 (377.8 ns), and each further one four more, 14 (427.7 ns) behind five
   (`doc/specification.rst`, Latency). No scenario runs five or more. `make sim-top-lost`
   measures 291.6 to 318.4 ns behind three at 20 links and 289.3 to 316.7 ns
   at 22, with 16 of the 22 events above the budget, and 349.9 to 370.3 ns
   and 344.1 to 370.3 ns behind four, all above it. Every event lies within
   its row, so `lost_fragment_three` and `lost_fragment_four` fail on the
   budget alone and are listed (`tests/known_misses.txt`). Before 815a4c7 the
   builder decided each event ahead by its four-cycle loop, 363.5 to 396.1 ns
   behind three (`runs/lost-fragment-trace.md` traces the cause). The event
   spy records an event decided right behind another at its crossbar issue
   while its counters follow the decision.
6. **Two seeds of release 2.0 miss a clock.** In run 31 (release 2.0)
   seed 4 misses the core clock at 67.7 MHz in the builder's accept queue
   read pointer, which run 32 no longer shows, and seed 3 the Ethernet clock
   at 124.0 MHz in the flash controller. The release criterion (the committed
   seed and one other) is met.
7. **Receivers aligned on a clipped run** (`doc/specification.rst`,
   Tracking): on fbf9d48 two receivers kept eye widths of 37 and 62 taps from
   runs that reached the end of the line, and `window_worst_case_next` ran
   into `WINDOW_LIMIT` after their jump. The sequencer of 027c123 marks such
   widths as partial, after which no scenario reached the three-step jump
   from tap 107. `window_worst_case_top` reaches it again at 20 and 22 links
   (link 13 from tap 95, a jump from tap 107 to 31). `make
   sim-top-calibration` passes at both link counts on 86125ad, with the RTL
   of run 33: the longest window lasts 710 and 693 crossings against
   `WINDOW_LIMIT` 935 and 984, and busy stays high 11.12 to 12.84 us a
   window against the testbench's bounds of 26.32 and 27.55 us
   (`runs/lost-fragment-scenarios.md` has the figures of 507a69a). A walk
   from tap 96 can jump from tap 108, above 107, and no scenario covers that case.
8. **Resources above the requirements' table** at 22 links on bbe7b54: the
   crossbar (9,390 LUTs against 8,600), the builder (6,011 against 3,200), the
   spy and counters (9,092 against 4,000), the output ports (10,532 against
   9,600), the timing unit, the Ethernet port and the FIFOs' memories
   (Resources). Out of context on fdff86d, 22 receivers and two sequencers
   take 12,460 logic cells against the table's 12,000 for 20 links
   (`doc/specification.rst`, Link receiver).
9. **Out-of-context aim missed**: the control unit's Ethernet clock reaches
    163.5 to 166.4 MHz against 167 in `make ooc LINKS=22` on 774bdde (built
    at 22 links with the static placer), its worst paths inside the register
    master and host engine, 6.0 to 6.1 ns within 9 tiles, and 163.6, 163.6
    and 169.4 MHz with the UDP checksum (d5485d8). `make control-ooc` gives
    152.2 to 174.5 MHz on seeds 1 to 6 with the checksum against 155.8 to
    176.6 without it, the aim met on two seeds of six against four, its worst
    paths outside `frame_receive` on five of the six
    (`runs/design-fault-mends.md`). Every other unit met every aim on seeds 1
    to 3 on 774bdde (`runs/ooc-units.md`); the builder with the seeding and
    pop mends reaches 129.0 to 141.3 MHz against 107, and on 5bf09b7 122.9
    to 141.1 MHz (`runs/unnumbered-reference.md`).
10. **RGMII transmit budget** meets with 1.33 ns each side against 1.2 ns
    only on an assumed `DELAYG` tap of 21.25 to 28.75 ps and an assumed duty
    cycle (`doc/interface.rst`, RGMII). The Ethernet PLL's 90 degree output is
    still generated for the clock skeleton only.
11. **Synthesis**: ABC's `&mfs` step aborts on an assertion in the whole-design
    mapping; Yosys reads back the mapping that ABC wrote before that step.
12. **Assumed figures** that rest on no measurement: the 25 ps DELAYF tap, the
    IDDRX2F sampling window, the `IDDRX1F` falling-edge setup and hold, the
    2 us busy reaction of the trigger, the densest trigger pattern of 16
    accepts in 2 us, the 1 us minimum from an accept to its first fragment
    symbol, the trigger's launch on the crossing-clock edge, the PLL jitter,
    phase and duty-cycle figures, and the delays of `USRMCLK`, the flash pads
    and the flash's output (`doc/interface.rst`, Interface timing budgets).
    Nothing has run on a board.
13. **Not built**: 10/100 Mb/s Ethernet.
14. **CI time**: 856 s on a clean clone of 472736c with an empty home, alone
    on the machine, against 724 s on 127b2b4 before the new concentrator,
    synchronizer and checksum tests; 1,500 s on e3bb873 beside the place and
    route of run 34, 1,634 s on 5568ba8 beside the release simulations of
    12fec49, 808 s alone on 0b6f31c, 674 s alone on 35a4464, 736 s
    alone on 5043aa0, 1,076 s on 5bf09b7 beside the release runs of run 35
    and 871 s alone on 96041ed, with the four new concentrator cases.
15. **A core reset in the middle of a header** sends the rest of that header
    from the queue's first slot, which may hold another event's header; the
    event still ends with the inverted CRC (`doc/specification.rst`,
    Transmitter and Resets).
16. **A crossbar lane holds one event at a time.** An event whose lane-mate,
   the event eight ahead, is still being written waits for it, which needs
   eight or more events completed within about 96 core cycles, a case already
   outside the latency budget (`doc/specification.rst`, Latency).
17. **`tb_fifo_traffic` fails on some simulator seeds.** The FIFO's traffic
    testbench passes on Verilator's default seed, which CI uses, and on seeds
    2 and 3, but fails with `+verilator+seed+1`, 4, 5 and 6, on the FIFO of
    507a69a and on that of 441aa11 alike (`runs/fifo-read-path.md`). The
    cause has not been found.
18. **A frame right after a slot is released may be dropped.** Since the
    control unit's registered boundaries (5b406f5), a request frame that
    starts in the cycle right after the host engine releases a slot can be
    lost, and a write in the cycle after the flash engine or MDIO master goes
    idle is refused as busy (`runs/control-timing.md`). A dropped frame gets
    no reply and the client retries it (`doc/interface.rst`, the table of
    requests that meet).
19. **A synchronizer stage that races in simulation.** The first stage of the
    header queue's pointer synchronizer takes the write pointer on the core
    edge that writes it, because the word clock of the `CLKDIVF` model rises
    a delta after that edge. On the device that phase costs one word cycle
    more, which the 37 ns row of the latency table covers, so the pin
    latencies of the top-level testbench can be up to one word cycle short
    of the device's (`runs/lost-fragment-trace.md`).
20. **Weaknesses left by the mends of the seven design faults**
    (`runs/design-fault-mends.md`):
    * A pulse in the cycle in which a counter source's reset is asserted may
      or may not be counted. The alignment FIFO's dropped count can lose up to
      about four drops in flight at a reset of both its sides.
    * A `SLIP_THRESHOLD` written in an event's decision cycle can make the
      event's spy slip flag differ from its `LINK_SLIPS` count.
    * The uncorrectable field of `PROCESSOR_ECC` is not tested through a
      one-sided reset.
    * No scenario varies the position of a clock stop within the monitor's
      window, so the worst case of the 20.5 us bound is not reached.
    * The power-up reset checker is bound to the core domain's register
      file, spy buffers and timing unit only; the power-up resets of the
      other domains (the Ethernet domain's among them) are not checked by
      it.
    * The simulation starts the reset synchronizers asserted because the
      device's configuration sets every flip-flop to its reset value; no
      board has shown it.
    * Two duplications in the mended RTL, left because they change laid-out
      logic: `reset_control`'s `started` register repeats what `start_step`
      equal to 3 gives, and `frame_receive`'s `udp_byte` repeats its
      `previous` register, adding eight loads on `byte_data`, which lies on
      the worst path of one control-unit seed.
    * `make netlist-compare` lists the attribute keys that differ but does
      not compare attributes, though place and route reads some of them
      (`PULLMODE`, `syn_useioff`, the PLL's settings), so a netlist changed in
      those alone is reported as the same logic; its comparison of 12fec49
      with 8f8504a listed `src` alone.
