# driffield-mux

A trigger concentrator image for an LFE5U-85F-7 in the CABGA554 package. It
receives one fragment per accepted crossing on each of 20 LVDS input links
(480.96 Mb/s, 8b/10b), aligns the fragments by crossing number, and sends
every accepted crossing as one event to event processor n mod 16 on its own
LVDS link, at 1 MHz sustained and within a fixed 12-crossing latency. A busy
line tells the trigger to stop, and a gigabit Ethernet port carries the
register protocol. The link count is a parameter (`LINKS`, 20 now, 22 after
the planned change) and the pinout is frozen for both.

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
lint (Verilator and slang), document parsing, the package, link, builder,
output, control and spy unit tests, the hand-mapped multiplexer check, the
primitive models and the reference model, the concentrator testbench with the
review-finding cases and the assertion checks, the top-level testbench on the
scenarios in the table below and the port assertions, a short four-state run
in Icarus, the planted faults, the flow check, synthesis of the whole design
with `synth_ecp5` at 20 and at 22 links, the crossing check of the netlist, a
pack for the device at both link counts, the pinout check at both link counts,
the clock skeleton with the crossing and hold cases, the small floorplan
design placed with its memory sites checked (a planted moved memory must
fail), the bad flash images and the interface budget cases. The top-level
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

Each group runs as one simulation with its own power-up (274.5 us of
simulated time before the first scenario), and the groups run side by side.
CI runs the scenarios marked CI, at least one of each group. `make
sim-top-full`, which `make release` runs, runs every scenario of every group
(`make sim-top-full-short`, `-resets`, `-losses`, `-monitor`, `-flash` and
`make sim-top-power_up_<name>` run one group).

| group | scenario | where |
|---|---|---|
| short | `backlog`, `faults` | CI and release |
| short | `drift`, `event_reset`, `link_enable`, `refused_reads`, `registers`, `smoke`, `spy_registers` | release |
| resets | `recovery_reset_core` | CI and release |
| resets | `recovery_reset_ethernet`, `recovery_reset_power_up`, `recovery_reset_receive`, `recovery_reset_word_left`, `recovery_reset_word_right` | release |
| losses | `recovery_loss_clock` | CI and release |
| losses | `recovery_loss_link_burst`, `recovery_loss_link_hold`, `recovery_loss_link_slip`, `recovery_trigger_in_reset` | release |
| monitor | `replay_delayed_duplicate` | CI and release |
| monitor | `counters`, `spy_capture` | release |
| flash | `configuration_sector` | CI and release |
| flash | `flash_access`, `phy_management` | release |
| power-up | `power_up_bad_crc` | CI and release |
| power-up | `power_up_blank_sector` | release |
| long | `long_clock_stop`, `long_densest_trigger`, `long_phy_management`, `long_rate` | release (`make sim-long`) |
| load | `load_rate`, and the bad inputs `load_rate_800` and `load_no_events`, which must fail | release (`make sim-load-check`) |

`make sim-bench` (in CI) runs every short scenario on the reference board.

Outside CI:

| target | what it does |
|---|---|
| `make release` | every release result rebuilt from the checkout: synthesis, then the pinout check, `make pnr`, `make io-budget` and `make flash` in order, beside `make sim-top-full`, `make sim-long`, `make sim-load-check`, `make verify-long`, `make coverage`, `make netlist-smoke` and `make fourstate` (`RELEASE_JOBS`, 6 by default); each step's exit status and log in `build/links22/release/` (`build/links20/release/` with `LINKS=20`), with `summary.md` |
| `make model` | both Murphi models with rumur, each run under five minutes |
| `make pnr` | full-size synthesis and place and route, four seeds side by side |
| `make ooc` | out-of-context timing of the units |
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

**Release 1.0 is commit 4c4dabf** at 20 links. `make release` on a clean
clone of it passed every step (run 26 of `runs/pnr-full-size.md`): every
clock, hold, the routed crossing check, the interface budgets and the
bitstream on all four seeds, and every simulation step. It is released with
the known issues below. Among them, the pin latency behind three lost
fragments in a row is not met (open item 7, a listed miss of
`make sim-top-full`), and the 22-link image of the later change has not
closed (open items 2 and 6).

The commits after 4c4dabf work towards the 22-link image. The crossbar's near
half takes the OR of the two halves into its last LUT4 (d63a2cd), and each
output port keeps the event masks in a block RAM beside its header queue
instead of distributed RAM (78c2cd6, d8a5af8). They take 20-link and 22-link
logic out of both images, pass the output unit tests and the CI top-level
scenarios at 20 links, and have not been placed and routed at 20 links. The
output link load check (e11decb) ran on the RTL of 4c4dabf, not in a
`make release`.

* **Release steps on 4c4dabf at 20 links.**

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

* **Timing at 20 links.** Runs 18 to 23 did not finish routing: the builder's
  decisions behind the expected accept and the fill (83 to 88% of the logic
  cells) slowed router1 until it stalled. At 81.8% (849aae2, run 24) every
  seed routed again and only the Ethernet clock missed, on the reset's route
  to the SPI pins. Run 25 (f4c9780) fixed those paths and met the release
  criterion, with seed 3 missing the right word clock on one receiver's phase
  register and seed 4 stopped by the three-hour limit. Run 26 (4c4dabf) has
  the phase register fix and a five-hour limit, and met every clock on every
  seed.
* **Timing at 22 links.** Run 14 (9069f13, before the fixes of run 15) routed
  and missed; run 16 (b1aa120, 87%) did not finish routing. After d63a2cd and
  78c2cd6 the 22-link image packs into 72,111 logic cells (86.2%) and 180
  `DP16KD` (`runs/pnr-full-size.md`, Fill at 22 links), against 73,704 before,
  and runs 27 and 28 on it had not finished routing when they were stopped
  (open item 2).
* **Simulation at 22 links.** On a clean clone of f4c9780 with `LINKS=22`:
  `make sim-top-full` passed every group but the listed `lost_fragment_three`
  (worst pin latency 271.3 ns behind two lost fragments, 395.6 ns behind
  three), `make sim-long` passed all four (`long_rate` 10,132 events matched
  at 1 MHz, `long_densest_trigger` 2,169, `long_phy_management` 1,984,
  `long_clock_stop`; worst pin latency 246.0 ns), and `make verify-long` (27
  of 27), `make coverage` (96.8% of lines), `make netlist-smoke` and
  `make fourstate` (26 of 26) passed. The output link load of `long_rate` at
  22 links is 84.38% (Met). With the masks' block RAM (78c2cd6),
  `make sim-top-full LINKS=22` again passed every group but the listed
  `lost_fragment_three`, with the same pin latencies (backlog 249.2 ns, two
  lost fragments 271.3 ns, three 395.6 ns).
* **CI**: `.ci/run` passes on a clean clone of c89e8ce with an empty home in
  731 s, with four 22-link place and route seeds sharing the machine (843 s
  on eba74eb, the last commit with RTL changes, beside more runs).

### Resources

Cells of each unit in the netlist of 849aae2 (`make synth`, 20 links,
`scripts/unit_resources.py`), against the requirements' table. A carry cell
counts as two LUTs; the slice multiplexers (`PFUMX`, `L6MUX21`) take no LUT.

| unit | LUTs | memory blocks | requirements: LUTs | requirements: memory blocks |
|---|---|---|---|---|
| link receivers and sequencers | 9,955 | 0 | 12,000 | 0 |
| alignment FIFOs | 6,080 | 60 | 8,000 | 40 |
| event builder and scheduler | 5,311 | 4 | 3,200 | 2 |
| crossbar | 16,608 | 0 | 8,600 | 0 |
| output buffers and transmitters | 10,085 | 64 | 9,600 | 64 |
| timing, accept and busy | 986 | 0 | 600 | 0 |
| Ethernet port and register bus | 3,893 | 2 | 3,000 | 4 |
| spy buffers and monitoring counters | 4,856 + 3,521 | 22 + 4 | 4,000 | 24 |
| other (top-level status and flags) | 538 | 0 | | |
| total | 61,833 | 156 | 49,000 | 134 |

The whole design synthesizes to 54,453 `LUT4`, 3,690 `CCU2C`, 9,653 `PFUMX`,
3,234 `L6MUX21`, 49,435 flip-flops, 156 `DP16KD` and one `USRMCLK`, and packs
into 68,438 of 83,640 logic cells (81.8%) (`make pack` on 849aae2). Synthesis
turns every sync reset of fewer than 32 flip-flops into D-input logic
(`dfflegalize -minsrst 32`), which let the placer legalise with a third of
the added wirelength (`runs/pnr-full-size.md`, Run 12). At 22 links on
4c4dabf that costs 319 logic cells against `-minsrst 8` and 387 against
`-minsrst 2` (`make pack LINKS=22` with the threshold changed by hand), far
less than the 3,100 LUTs it cost when the crossbar's halves still cleared
their registers with logic. The builder, the crossbar, the spy and
counter unit, the FIFOs, the output ports, the timing unit and the Ethernet
port are above the table (design review, and `doc/specification.rst`,
Derived sizes and Register bus).

Earlier packs of the whole design at 20 links: 67,629 logic cells (81%) in
run 15 (b1aa120), which routed, 73,873 (88%) on 3f5678a after the builder's
decisions behind the expected accept, 69,853 (83.5%) on 9d51c5d. The output
ports' byte correction and header byte multiplexer (dea9d3e) took 1,585 LUTs
out of the ports (`runs/output-ooc.md`), and the spy's read reset, taken out
again in 849aae2, had saved about 257.
At 22 links 4c4dabf packs into 73,704 logic cells (88.1%) and 164 `DP16KD`
(`make pack LINKS=22`), and the distributed RAM's write ports block 1,074 more
LUT sites that the count leaves out. The crossbar's OR in the near half
(d63a2cd) took that to 72,637 cells, and the masks in a block RAM beside each
header queue (78c2cd6) to 72,111 cells (86.2%), 530 blocked sites and 180
`DP16KD`, still 1,854 above the 70,257 (84%) at which run 14 routed. The
crossbar takes 18,038 LUTs there and the builder 6,071.

### Met

| item | result | run |
|---|---|---|
| full-size place and route, 20 links, every seed | every seed routes, packs and passes hold (0 violations in 107,937 endpoints) and the routed crossing check (38 rows); the core clock and both word clocks meet on all four seeds, and every clock on seeds 3 and 4 | run 15, b1aa120 (`runs/pnr-full-size.md`) |
| full-size place and route, 20 links, release 1.0 | every clock on all four seeds (core 86.8 to 88.6 MHz, Ethernet 130.7 to 138.9, word 125.8 to 134.8); hold (0 violations in 106,537 endpoints), the routed crossing check (38 rows) and the bitstream pass on all four | run 26, 4c4dabf (`runs/pnr-full-size.md`) |
| full-size place and route, 20 links | every seed routes, packs and passes hold and the crossing check; core and word clocks meet on all four, the Ethernet clock misses on all four on the reset route to the SPI pins | run 24, 849aae2 |
| full-size place and route, 20 links | seeds 1, 2 and 3 of run 17 meet every clock (committed seed: core 91.9, Ethernet 126.3, word 131.7 and 126.7 MHz) and pass hold and the routed crossing check; seed 4 unfinished | run 17, 6610ad8 |
| routed interface budgets | every row passes on all four seeds (63 rows, 8 not checked), the flash clock routing 1.379 ns to `USRMCLK` against 8 ns | `make io-budget` in `make release` on 4c4dabf, run 26 (`runs/io-budget.md`) |
| top-level testbench, every event compared with the reference model | every group at 20 links: 13 short scenarios (with the lost-fragment, worst-window and skew-timeout cases), 6 resets, 5 losses, 5 monitor (with the two-link skew timeout and K27.7 counter cases), 3 flash and 2 power-up, all passing but `window_worst_case_next`; the same at 22 links but for the two reset scenarios listed at 22, with the loss scenarios hitting `link_in[20]` and `link_in[21]` | `make sim-top-full` and `make sim-top-full LINKS=22` on fbf9d48 |
| pin latency, last bit on the slowest link to first bit out on an idle processor link | 270.8 ns at most at 20 links and 269.7 ns at 22 (two lost fragments in a row on the slowest link, arrival phase swept), backlog 246.0 and 249.2 ns, against 299.4 ns | same runs |
| output link load at 1 MHz, measured at the pins | `long_rate` mean 75.50% at 20 links against 76.02 +/- 2.26%, and 84.38% at 22 against 83.30 +/- 2.48%, each processor link within 0.02 points of the mean. The 22-link run drew 1.3% more accepts than the rate gives, and the requirements' near 86% rounds the event to about 600 symbols (specification, Output buffer and transmitter) | `make sim-long-long_rate` and `make sim-long-long_rate LINKS=22` on the RTL of 4c4dabf with the testbench of e11decb (`runs/output-load.md`) |
| load check on bad inputs | fails with the trigger at 800 kHz (62.80% against 76.02 +/- 7.51% at 20 links, 64.73% against 83.30 +/- 8.23% at 22) and on a run without accepts (not measured), and passes the 1 ms run at 1 MHz (81.19% and 82.87%) | `make sim-load-check` and `make sim-load-check LINKS=22` on the RTL of 4c4dabf with the testbench of e11decb |
| full-length top-level runs | all four pass: `long_rate` matches 9,936 events at 1 MHz, `long_densest_trigger` 2,253 and `long_phy_management` 2,017, worst pin latency 246.0 ns | `make sim-long` in `make release` on 4c4dabf |
| 10^6 random accepts at 1 MHz through queued upstream links | ten runs of 100,000, every event matched (27 of 27 runs and cases) | `make verify-long` in `make release` on 4c4dabf |
| line coverage | 96.8% against 90% | `make coverage` in `make release` on 4c4dabf |
| smoke test on the synthesized netlist | passed | `make netlist-smoke` in `make release` on 4c4dabf |
| four-state run | no control output unknown after its domain's reset, 26 of 26 | `make fourstate` in `make release` on 4c4dabf |
| concentrator testbench with the review-finding cases and the assertion checkers | 40 cases pass, among them the full-buffer and full-queue assertions, each seen to fire on its planted case | `.ci/run` on 750244a |
| unit testbenches | package, link (10 runs and the K27.7 dropped-count cases), builder (5), output with the hand-mapped multiplexer packed at every link count, control and spy pass | same run |
| crossing check | every crossing of the synthesized netlist matches a row of the table; planted unlisted and hidden crossings are refused | same run |
| 22-link build | synthesis, pack and pinout check at 22 links in CI; every 20-link ball, bank and standard unchanged, `link_in[20]` on N6/N5 (bank 7), `link_in[21]` on N21/N22 (bank 2), three spare pairs left | same run |
| dual-boot flash image | update at 0, golden image at 0x400000, jump at 0xFFFF00, from seed 1; the check refuses the bad images of `make flash-cases` | `make flash` in `make release` on 4c4dabf; `.ci/run` |
| model checking | both models pass at their sizes, each under five minutes | `make model`, f61f6da |
| clock skeleton on the frozen pins | packs, routes and meets every clock; hold check passes | `.ci/run` on 750244a |
| planted faults | every CI row caught except m1, shown equivalent | same run |

### Open (known issues)

Each item stays listed until a run shows it fixed.

1. **The commits after release 1.0 are not placed and routed at 20 links.**
   The crossbar's OR in the near half (d63a2cd) and the masks' block RAM in
   each output port (78c2cd6, d8a5af8) change the 20-link image as well. They
   pass `make output-unit` and `make sim-top` at 20 links (on 78c2cd6), and
   the out-of-context runs of the port (word clock 210.0 MHz against its aim
   of 160) and of the 22-link crossbar (173.0 MHz against 107) on d8a5af8,
   but no full-size 20-link run has taken them.
2. **22 links not closed.** The 22-link image packs into 72,111 logic cells
   (86.2%) after d63a2cd and 78c2cd6, 1,854 above the 84% at which run 14
   routed. Runs 27 (78c2cd6) and 28 (d8a5af8), two seeds each, legalised with
   about twice the added wirelength of run 26 at 20 links and had not
   finished routing when they were stopped, with 39,039 to 54,313 overused
   wires left after 2 to 3 hours of router1 (`runs/pnr-full-size.md`, Runs
   27 and 28). Router2's congestion on the same netlist puts the crossbar
   first (27.5%), then the builder with its input buses (18.6%), the output
   ports, the receivers, the spy and the FIFOs, so the cells must come down
   across the middle of the die.
3. **Hold is checked outside nextpnr.** nextpnr 0.11.1 does not analyse hold,
   so `scripts/hold_check.py` compares minimum arrivals with the device
   database's hold times, without the clock skew of the global network, which
   nextpnr does not model either. 108 endpoints have no figure and are not
   checked.
4. **Placement regions could not be used** (`doc/floorplan.rst`): with a
   region per receiver, port and sequencer, nextpnr's strict legalisation did
   not finish in any trial, so `make pnr` places the memories only.
5. **Receivers aligned on a clipped run** (`doc/specification.rst`,
   Tracking): on fbf9d48 two receivers kept eye widths of 37 and 62 taps from
   runs that reached the end of the line, and `window_worst_case_next` ran
   into `WINDOW_LIMIT` after their jump (25.32 and 26.56 us of busy). The
   sequencer of 027c123 marks such widths as partial and the scenario passes
   at 20 and 22 links, but with the fix the group no longer reaches the
   three-step jump from tap 107. The changed sequencer is in release 1.0 and
   met timing in run 26.
6. **Sign-off at 22 links** is simulation only: every simulation step of
   `make release` passed at 22 links on f4c9780 (Status), but the 22-link
   image has not been placed and routed, so its timing, interface budgets and
   bitstream are open (item 2).
7. **An event behind three lost fragments** in a row still waits four core
   cycles for each decision, 327.9 ns by the latency table against 299.4 ns
   (`doc/specification.rst`, Latency). The scenario `lost_fragment_three`
   measures 372.4 to 396.1 ns at the pins for all 22 such events at 20 links
   on b03dd0d and at most 396.1 ns at 22 links on 19df498 (every event
   matched), so it fails and is listed; the gap to the
   table's figure is not explained. The event spy
   records an event decided right behind another at its crossbar issue while
   its counters follow the decision.
8. **Resources above the requirements' table**: the crossbar (16,608 LUTs
   against 8,600), the builder (5,311 against 3,200), the spy and counters
   (8,377 against 4,000), the output ports (10,085 against 9,600), the timing
   unit, the Ethernet port and the FIFOs' memories (Resources, 849aae2).
9. **Out-of-context aims missed**: the Ethernet clock of the control unit
    reaches 130.5 MHz against its aim of 167 (`make control-ooc`, seed 1, on
    the RTL of f4c9780; its worst path runs from the receiver's frame-start
    flag through four `LUT4` to a clock enable of `frame_receive`),
    and the spy's word clocks 148.6 to 162.3 MHz against 160 on 7e7ef25
    (`make spy-ooc`, six `LUT4` of a writer's state logic).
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
14. **CI time**: 731 s on a clean clone of c89e8ce with an empty home, with
    place and route sharing the machine; no run alone on the machine is
    recorded.
15. **A core reset in the middle of a header** sends the rest of that header
    from the queue's first slot, which may hold another event's header; the
    event still ends with the inverted CRC (`doc/specification.rst`,
    Transmitter and Resets).
