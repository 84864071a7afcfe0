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

`LINKS` (20 by default) sets the link count of every target that has one, and
each link count builds in its own folder, `build/links20/` or
`build/links22/` (synthesis, pack, place and route, the interface budgets,
the flash image, the top-level testbench and the sign-off runs). The two can
therefore be built side by side, and `make release LINKS=22` runs every
release step at 22 links into `build/links22/release/`. The folders that do
not depend on the link count (unit tests, skeleton, floorplan cases) stay
directly under `build/`. `make synth-22`, `make pack-22` and
`make pinout-check-22` run those steps at 22 links from a 20-link make, as CI
does.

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
| long | `long_clock_stop`, `long_phy_management`, `long_rate` | release (`make sim-long`) |

`make sim-bench` (in CI) runs every short scenario on the reference board.

Outside CI:

| target | what it does |
|---|---|
| `make release` | every release result rebuilt from the checkout: synthesis, then the pinout check, `make pnr`, `make io-budget` and `make flash` in order, beside `make sim-top-full`, `make sim-long`, `make verify-long`, `make coverage`, `make netlist-smoke` and `make fourstate` (`RELEASE_JOBS`, 3 by default); each step's exit status and log in `build/links20/release/` (`build/links22/release/` with `LINKS=22`), with `summary.md` |
| `make model` | both Murphi models with rumur, each run under five minutes |
| `make pnr` | full-size synthesis and place and route, four seeds side by side |
| `make ooc` | out-of-context timing of the units |
| `make router-activity` | one more seed of `make pnr` (`ROUTER_SEED`, 5) with router1's debug output counted by unit and by die region, `scripts/router_activity.py` |
| `make spy-ooc` | the spy buffers alone out of context, two seeds, every spy memory on its floorplan site |
| `make sim-top-full` | every top-level scenario except the long ones |
| `make verify-long` | 10^6 random accepts at 1 MHz through the concentrator, as ten runs of 100,000 side by side, at `LINKS` links |
| `make sim-long` | full-length top-level run |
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

This is a release candidate, not a release: the core and Ethernet clocks miss
on every seed of run 13, and each of their worst paths has a fix that no run
has tried. Its RTL is that of commit 73a765f; the commits after it change
documents, run records and two check scripts only. No place-and-route run of
73a765f itself is recorded, and the placement figures below are those of
ba149f2. The figures below
come from:

* `make release` on a clean clone of ba149f2: synthesis, place and route
  (run 13), the interface budgets, the flash image, coverage, the netlist smoke
  test, the 10^6-accept run and `make sim-long`. 73a765f differs from ba149f2
  only in writing one constant table of `register_master` as a function, which
  Icarus needs; Yosys equivalence proves the two modules equal
  (`runs/pnr-full-size.md`, Run 13).
* clean clones of 73a765f: `.ci/run` with an empty home, `make fourstate`, and
  the short top-level scenarios at 22 links.

In that `make release`, `pnr` failed (the timing criterion is not met),
`io-budget` failed (item 2 under Open, and a fault of the check itself, since
fixed), and `fourstate` failed because Icarus refused ba149f2's packed array
parameter; the run was repeated on 73a765f and passed.

### Resources

Cells of each unit in the netlist of ba149f2 (`synth_ecp5`, 20 links,
`scripts/unit_resources.py`), against the requirements' table. A carry cell
counts as two LUTs; the slice multiplexers (`PFUMX`, `L6MUX21`) take no LUT.

| unit | LUTs | memory blocks | requirements: LUTs | requirements: memory blocks |
|---|---|---|---|---|
| link receivers and sequencers | 9,847 | 0 | 12,000 | 0 |
| alignment FIFOs | 3,652 | 60 | 8,000 | 40 |
| event builder and scheduler | 2,966 | 2 | 3,200 | 2 |
| crossbar | 18,652 | 0 | 8,600 | 0 |
| output buffers and transmitters | 10,270 | 64 | 9,600 | 64 |
| timing, accept and busy | 779 | 0 | 600 | 0 |
| Ethernet port and register bus | 3,930 | 2 | 3,000 | 4 |
| spy buffers and monitoring counters | 5,262 + 3,487 | 22 + 4 | 4,000 | 24 |
| other (top-level status and flags) | 307 | 0 | | |
| total | 59,152 | 154 | 49,000 | 134 |

The whole design synthesizes to 52,822 `LUT4`, 3,165 `CCU2C`, 9,084 `PFUMX`,
2,914 `L6MUX21`, 47,675 flip-flops, 154 `DP16KD` and one `USRMCLK`, and packs
into 65,204 of 83,640 logic cells (78%). Synthesis turns every sync reset of
fewer than 32 flip-flops into D-input logic (`dfflegalize -minsrst 32`), which
costs about 3,100 LUTs, most in the crossbar, and let the placer legalise with
a third of the added wirelength (`runs/pnr-full-size.md`, Run 12). The
crossbar, the spy and counter unit, the FIFOs' memories and the Ethernet port
are above the table (design review, and `doc/specification.rst`, Derived sizes
and Register bus).

### Met

| item | result | run |
|---|---|---|
| full-size place and route with every unit | all four seeds route and pack; both word clocks meet on all four (left 123.7 to 131.9, right 121.9 to 129.7 MHz, against 120.24), and the RGMII receive and monitor clocks; hold: no violation in 100,740 endpoints; the routed crossing check passes with 37 rows | run 13, ba149f2 (`runs/pnr-full-size.md`) |
| top-level testbench, full width, every event compared with the reference model | every group passes at 20 links: 9 short scenarios, 6 resets (each domain alone in mid-traffic), 5 losses (crossing clock, three link faults, trigger in reset), 3 monitor (counters, spy capture, replay), 3 flash (flash access and update, configuration sector, PHY management) and 2 power-up sector cases; the 9 short scenarios also pass at 22 links | `.ci/run` on 73a765f; `make sim-top-short LINKS=22` on 73a765f (`runs/top-level-testbench.md`) |
| full-length top-level runs | 3 of 3 pass: `long_clock_stop` (a 1 ms crossing-clock stop; 126 events matched, busy low again at 1639.6 us), `long_phy_management` (1,794 events matched across PHY reset and link polls) and `long_rate` (10 ms at 1 MHz sustained with drift, queued links and every fault kind: 10,217 accepts, 10,217 events matched); 30 ms simulated in 9,223 s | `make sim-long` in the release run, ba149f2 |
| pin latency, last bit on the slowest link to first bit out on an idle processor link | 287.1 ns at most (backlog scenario) and 235.2 to 246.4 ns in every other scenario at 20 links, 246.1 ns in the 10 ms run; 290.8 ns in the backlog scenario at 22 links; 245.5 ns on the synthesized netlist; against 299.4 ns | same runs |
| 10^6 random accepts at 1 MHz through queued upstream links | ten runs of 100,000, every event matched, with the sixteen checker cases: 26 passed | `make verify-long` in the release run, ba149f2 (`runs/signoff-netlist.md`) |
| line coverage | 96.9% over the concentrator and every top-level group, 98.3% with the control, spy and link unit testbenches, against 90% | `make coverage` in the release run, ba149f2 (`runs/signoff-coverage.md`) |
| smoke test on the synthesized netlist | 58 of 58 events matched | `make netlist-smoke` in the release run, ba149f2 |
| four-state run | no control output unknown after its domain's reset, 26 of 26; a short run of it in CI, where a construct Icarus rejects is refused | `make fourstate` on 73a765f (`runs/signoff-fourstate.md`) |
| concentrator testbench with the review-finding cases and the assertion checkers | 34 cases pass | `.ci/run` on 73a765f |
| unit testbenches | package, link (10 runs), builder (5), output with the hand-mapped multiplexer check, control (with an SPI NOR model and a PHY model, the counter snapshot and the flash window) and spy pass | same run |
| crossing check | every crossing of the synthesized netlist is identified by the synchronizer, memory or held register it enters and matches a row of the table; planted unlisted and hidden crossings are refused | same run |
| dual-boot flash image | update at 0, golden image at 0x400000 and the jump at 0xFFFF00, from seed 1 of run 13; the check refuses the bad images of `make flash-cases` | `make flash` in the release run; `.ci/run` |
| model checking | both models pass at their sizes, each under five minutes | `make model`, f61f6da |
| pin and bank plan | frozen; every port has a ball and an I/O standard | `make pinout-check` in the release run |
| clock skeleton on the frozen pins | packs, routes and meets every clock; hold check passes | `.ci/run` on 73a765f |
| planted faults | every CI row caught except m1, shown equivalent | same run |

### Open (known issues)

Each item stays listed until a run shows it fixed.

1. **The release criterion for timing is not met** (run 13 of
   `runs/pnr-full-size.md`). Only run 13 reached a routed figure for the
   core and Ethernet clocks (runs 10 and 11 did not finish routing and run 12
   was stopped), so it is the first routed attempt at these two paths, not
   the third. The best figures, from
   run 13: core 78.2 MHz (seed 4) against 80.16, on every seed 2.4 to 4.7%
   short, and Ethernet 111.9 MHz (seed 1) against 125, 10.5 to 18.9% short.
   The core clock's worst path on every seed is the read of link 3's input
   spy memory, fixed at the die's edge beside its FIFO, through the spy's
   20-link read multiplexer into a register at mid-die; the memory's output
   is not registered. The Ethernet clock's is the SPI engine's page-buffer
   read into its next-byte register, from either the engine's index or the
   host's address. The spy memories are now read through their output
   registers and each side's words are registered before the side is chosen,
   which takes the core clock of the spy alone, with its memories on their
   sites, from 76.5 and 77.3 MHz to 129.9 and 134.6 MHz out of context on two
   seeds (`doc/specification.rst`, Spy buffers, Timing). The page-buffer read
   address is taken from a register since commit `d366681`; out of context on
   that commit (seeds 1 to 3) the Ethernet clock reaches 136.3 to 139.2 MHz
   against its aim of 167, and the core clock of the control unit 122.2 to
   125.5 MHz against 107. No full-size run has been made on either change
   (`doc/specification.rst`, Register bus).
2. **The routed interface check fails** on run 13 (`runs/io-budget.md`): the
   `mdio` enable passed through an inverter on every seed, and the fabric
   sampling registers of `event_reset` and `flash_miso` missed their route
   limits on seeds 2 and 4. The pins have since been rebuilt with the
   registers in the I/O cells and the enable straight from a register, and
   the packed netlist shows them there, but no full-size `make pnr` and
   `make io-budget` has run on them yet.
3. **Hold is checked outside nextpnr.** nextpnr 0.11.1 does not analyse hold,
   so `scripts/hold_check.py` compares minimum arrivals with the device
   database's hold times, without the clock skew of the global network, which
   nextpnr does not model either. 106 endpoints have no figure and are not
   checked.
4. **Placement regions could not be used** (`doc/floorplan.rst`): with a
   region per receiver, port and sequencer, nextpnr's strict legalisation did
   not finish in any trial, so `make pnr` places the memories only.
5. **The calibration window limit is not reached at the top level.** The
   default of `WINDOW_LIMIT` is derived from `LINKS` for a window with a jump,
   an acquiring neighbour, a late entrant and edges four taps from their first
   probes (`doc/specification.rst`, Window duration: 935 crossings at 20 links,
   984 at 22). No top-level scenario yet drives a window near that bound.
6. **Not built**: 10/100 Mb/s Ethernet.
7. **RGMII transmit budget** is met with 1.33 ns each side against the 1.2 ns
   of RGMII v2.0 since the transmit clock is delayed 72 taps in its output
   cell, but only on an assumed tap of 21.25 to 28.75 ps and an assumed duty
   cycle (`doc/interface.rst`, RGMII). The Ethernet PLL's 90 degree output
   is no longer used by the design and is still generated, for the clock
   skeleton only.
8. **Resources above the requirements' table**, as the table above gives.
9. **Synthesis**: ABC's `&mfs` step aborts on an assertion in the whole-design
   mapping; Yosys reads back the mapping that ABC wrote before that step, so
   synthesis completes without that area recovery.
10. **Assumed figures** that rest on no measurement: the 25 ps DELAYF tap,
    its 15 % range for the RGMII transmit delay, the IDDRX2F sampling window,
    the 2 us busy reaction of the trigger, the
    densest trigger pattern of 16 accepts in 2 us, the 1 us minimum from an
    accept to its first fragment symbol, the trigger's launch on the
    crossing-clock edge that the falling-edge sampling relies on, the PLL
    jitter, phase and duty-cycle figures, and the delays of `USRMCLK`, the
    flash pads and the flash's output (`doc/interface.rst`, Interface timing
    budgets). Nothing has run on a board, so the dual boot, the reload
    through `PROGRAMN` and every pin timing rest on the documents and models.
11. **Not run on the release RTL**: the reset, loss, monitor, flash and
    power-up scenarios at 22 links, the long table of planted faults, a
    simulation with routed delays, and the port assertions on the netlist.
12. **CI time**: `.ci/run` on a clean clone of 341f485 with an empty
    home took 29 minutes 35 seconds while one release simulation shared the
    machine, and 41 minutes on 73a765f beside four place-and-route seeds,
    against the twenty-minute aim. The top-level simulations are the longest
    targets.
13. **Pin latency margin**: the backlog scenario's worst pin latency is
    287.1 ns at 20 links and 290.8 ns at 22 against 299.4 ns, up from
    270.4 ns on 4d89424, while the other scenarios stay at 233.3 to 246.4 ns.
    4.1 ns came with the register stages between the sequencers and the
    receivers (c22d87a) and 12.6 ns with the testbench's new phase wander
    (04005aa), which draws other arrival phases: the backlog scenario has
    events right behind others, the case of item 15.
14. **Spy word clocks out of context**: `make spy-ooc` meets the core aim
    (129.9 and 134.6 MHz against 107) but misses the 160 MHz word aim on both
    seeds (145.1 to 162.3 MHz, the same range as before the read path was
    registered). The worst word path runs through six `LUT4` of one
    writer's state logic to the enable of its counters.
15. **An event behind three lost fragments in a row misses the latency
    budget.** The builder decides the two accepts behind the expected one in
    the two cycles after it, which keeps the events behind one and two lost
    fragments on the slowest link at 265.5 and 278.0 ns at worst phase
    against 299.4 ns (`doc/specification.rst`, Latency). A third event
    completed by the same arrival, and an event whose port is not ready at
    its turn, go through the four-cycle decision loop (327.9 ns behind three
    lost fragments). No scenario drives three lost fragments in a row.
