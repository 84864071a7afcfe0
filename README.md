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
side (`CI_JOBS`, 8 by default), each one's output printed whole when it ends:
lint (Verilator and slang), document parsing, the package, link, builder,
output, control and spy unit tests, the hand-mapped multiplexer check, the
primitive models and the reference model, the concentrator testbench with the
review-finding cases and the assertion checks, the top-level testbench with
its reset and loss scenarios and the port assertions, a short four-state run
in Icarus, the planted faults, the flow check, synthesis of the whole design
with `synth_ecp5`, the crossing check of the netlist, a pack for the device,
the pinout check, the clock skeleton with the crossing and hold cases, the
small floorplan design placed with its memory sites checked (a planted moved
memory must fail), the bad flash images and the interface budget cases.

Outside CI:

| target | what it does |
|---|---|
| `make release` | every release result rebuilt from the checkout: synthesis, then the pinout check, `make pnr`, `make io-budget` and `make flash` in order, beside `make sim-long`, `make verify-long`, `make coverage`, `make netlist-smoke` and `make fourstate` (`RELEASE_JOBS`, 3 by default); each step's exit status and log in `build/release/`, with `summary.md` |
| `make model` | both Murphi models with rumur, each run under five minutes |
| `make pnr` | full-size synthesis and place and route, four seeds side by side |
| `make ooc` | out-of-context timing of the units |
| `make verify-long` | 10^6 random accepts at 1 MHz through the concentrator, as ten runs of 100,000 side by side |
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

Figures below come from the runs named with them. The RTL of every figure
marked b4bf376 is that of the current tree except for the reset and reload
fixes of item 4 under Open, which came later and have only the runs named
there. The other commits after it change testbenches and documents only.
Commit 14a4baf is the first with the trigger inputs taken on the falling core
edge, which every top-level figure needs.

### Resources

Cells of each unit in the netlist of b4bf376 (`synth_ecp5`, 20 links,
`scripts/unit_resources.py`), against the requirements' table. A carry cell
counts as two LUTs; the slice multiplexers (`PFUMX`, `L6MUX21`) take no LUT.

| unit | LUTs | memory blocks | requirements: LUTs | requirements: memory blocks |
|---|---|---|---|---|
| link receivers and sequencers | 9,872 | 0 | 12,000 | 0 |
| alignment FIFOs | 3,950 | 60 | 8,000 | 40 |
| event builder and scheduler | 2,843 | 2 | 3,200 | 2 |
| crossbar | 16,084 | 0 | 8,600 | 0 |
| output buffers and transmitters | 9,960 | 64 | 9,600 | 64 |
| timing, accept and busy | 671 | 0 | 600 | 0 |
| Ethernet port and register bus | 3,801 | 2 | 3,000 | 4 |
| spy buffers and monitoring counters | 5,113 + 3,567 | 22 + 4 | 4,000 | 24 |
| other (top-level status and flags) | 446 | 0 | | |
| total | 56,307 | 154 | 49,000 | 134 |

The whole design synthesizes to 49,965 `LUT4`, 3,171 `CCU2C`, 8,975 `PFUMX`,
2,986 `L6MUX21`, 154 `DP16KD` and one `USRMCLK`. The crossbar, the spy and
counter unit, the FIFOs' memories and the Ethernet port are above the table
(design review, and `doc/specification.rst`, Derived sizes and Register bus).

### Met

| item | result | run |
|---|---|---|
| full-size place and route of the register stages and the split builder | on the RTL of deaabf9 with the link register stages, seed 2 meets every clock (core 91.1, word 131.9 and 121.0, Ethernet 136.7 MHz), hold and the routed crossing check pass on both seeds and both pack | run 8, seeds 1 and 2 (`runs/pnr-full-size.md`) |
| top-level testbench, full width, every event compared with the reference model | 9 of 9 short scenarios pass (every register written and read back, refused reads, the event spy registers, drift with two calibration windows timed against their derived bound); 8 of 11 reset and loss scenarios pass: each word side's reset alone, the core and Ethernet resets with an access at the release, crossing-clock loss and return with the trigger keeping to busy and no event-counter reset, and loss of signal, comma slip and an error burst on one link of each side, each recovering with no host action | `.ci/run` on a clean clone of 1d985ab, with an empty home |
| pin latency, last bit on the slowest link to first bit out on an idle processor link | 287.1 ns at most (backlog scenario) and 229.7 to 246.4 ns in the others, against 299.4 ns | same run |
| concentrator testbench with the review-finding cases and the assertion checkers | 34 cases pass, 1 listed miss | same run |
| unit testbenches | package, link (10 runs), builder (5), output with the hand-mapped multiplexer check, control (with an SPI NOR model and a PHY model, the counter snapshot and the flash window) and spy (105,222 checks, a planted CRC error frozen and its fragment compared word for word) pass | same run |
| crossing check | every crossing of the synthesized netlist is identified by the synchronizer, memory or held register it enters and matches a row of the table; planted unlisted and hidden crossings are refused | same run |
| four-state run | no control output unknown after its domain's reset, 26 of 26, with a 2 us stable time, in CI; a construct Icarus rejects is refused | same run |
| 10^6 random accepts at 1 MHz through queued upstream links | ten runs of 100,000, every event matched, no all-empty event, no stale discard | `make verify-long` on the tree of 9061263 (the builder has changed since) |
| dual-boot flash image | update at 0, golden image at 0x400000 and the jump in the last 256 bytes; the check refuses eleven bad images | `make flash` on the routed design of run 7, `make flash-cases` in CI |
| interface timing budgets | every external interface budgeted in `doc/interface.rst` with assumed figures marked; the routed check passes on the four seeds of run 7 (55 rows, 14 not checked with their reasons) | `make io-budget` (`runs/io-budget.md`) |
| model checking | both models pass at their sizes, each under five minutes | `make model`, f61f6da |
| pin and bank plan | frozen; every port has a ball and an I/O standard | `make pinout-check` |
| clock skeleton on the frozen pins | packs, routes and meets every clock; hold check passes | `make skeleton` |
| planted faults | every CI row caught except m1, shown equivalent | same run |

### Open (known issues)

Each item stays listed until a run shows it fixed.

1. **The release criterion for timing is not met.** Run 8 (the RTL of
   deaabf9 with the link register stages, before the spy, counters, flash
   and MDIO were added) meets every clock on seed 2, while the committed seed
   1 misses the right word clock (118.9 MHz against 120.24) inside one
   receiver that the placer splits. Run 9, on the current RTL (b4bf376) with
   every unit in, did not finish routing: when it was stopped after 21 to 24
   minutes of routing, 212,663 to 254,122 of about 297,600 arcs remained,
   and the placer's estimates fell from run 7's (Ethernet 77 to 82 MHz
   against 115 to 121). So no routed result exists for the current tree
   (`runs/pnr-full-size.md`, runs 8 and 9). Router2, a smaller spy and
   fixed sites for the spy memories have not been tried.
2. **Hold is checked outside nextpnr.** nextpnr 0.11.1 does not analyse hold,
   so `scripts/hold_check.py` compares minimum arrivals with the device
   database's hold times, without the clock skew of the global network, which
   nextpnr does not model either. 106 endpoints have no figure and are not
   checked.
3. **Placement regions could not be used** (`doc/floorplan.rst`): with a
   region per receiver, port and sequencer, nextpnr's strict legalisation did
   not finish in any trial, so `make pnr` places the memories only.
4. **A calibration window with a jump can reach its limit** in the count of
   `doc/specification.rst` (Window duration): 20.13 us at 20 links and
   21.32 us at 22 with a jump and edges three taps from their first probes,
   against the 20.01 us of `WINDOW_LIMIT`, since the register stages added a
   report delay to every probe round. Without a jump the count is 17.60 us
   at 20 links, which `make sim-top` checks. Top-level windows that ran to the
   limit before came from the testbench's link wander of up to 48 ps per
   microsecond, now 0.002 to 0.02, so short top-level runs no longer move a
   link's phase by more than about 40 ps.
5. **Not built**: 10/100 Mb/s Ethernet. The replay plan of the concentrator's
   case runs at the top level (`replay_delayed_duplicate`), since the
   concentrator testbench has no Ethernet port.
6. **RGMII transmit budget** keeps 1.0 ns against the 1.2 ns of RGMII v2.0 on
   assumed PLL phase and duty-cycle figures, and the trigger inputs' sampling
   registers lie in the fabric 14 to 40 rows from their pads, not in the I/O
   cells as the specification says (`runs/io-budget.md`).
7. **Resources above the requirements' table**, as the table above gives. The
   design packs into 74% of the logic cells (62,379 of 83,640, run 9).
8. **Synthesis**: ABC's `&mfs` step aborts on an assertion in the whole-design
   mapping; Yosys reads back the mapping that ABC wrote before that step, so
   synthesis completes without that area recovery.
9. **Assumed figures** that rest on no measurement: the 25 ps DELAYF tap,
    the IDDRX2F sampling window, the 2 us busy reaction of the trigger, the
    densest trigger pattern of 16 accepts in 2 us, the 1 us minimum from an
    accept to its first fragment symbol, the trigger's launch on the
    crossing-clock edge that the falling-edge sampling relies on, the PLL
    jitter, phase and duty-cycle figures, and the delays of `USRMCLK`, the
    flash pads and the flash's output (`doc/interface.rst`, Interface timing
    budgets).
10. **Not run on the current RTL**: line coverage (97.3% on 4d89424, before
    the spy, counters, flash and MDIO), the netlist smoke test, the
    10^6-accept run, the full-length top-level run (`make sim-long`), any
    top-level scenario at 22 links, the long table of planted faults, and
    the top-level PHY reset pulse and link poll (`long_phy_management`, in
    `make sim-long`). A release needs the first five from a clean checkout.
11. **CI time** is above its twenty-minute aim: 25 minutes 13 seconds for
    `.ci/run` on a clean clone of 1d985ab with an empty home, while a
    four-seed place and route shared the machine. The three top-level
    simulations (short scenarios, resets, losses) are the longest targets.
12. **Pin latency margin**: the backlog scenario's worst pin latency rose from
    270.4 ns (4d89424) to 287.1 ns against 299.4 ns on 1d985ab, while the
    other scenarios stayed at 229.7 to 246.4 ns; which change added the
    16.7 ns has not been found.
