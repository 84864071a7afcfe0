# Smoke scenario on the synthesized netlist

Run: `make netlist-smoke` on the working tree above commit 7309d63, with the Ethernet block and the top-level testbench uncommitted and in progress. The netlist is the one that `make synth` wrote for that tree (Yosys 0.69 `read_slang` and `synth_ecp5`, 20 links), converted by `read_json` and `write_verilog` and simulated in Verilator 5.046 with the Yosys ECP5 library and `tb/models`. The target was called with `-o` on the netlist and the binary, so that later changes to the tree did not start another synthesis during the run.

## Result

The scenario fails. The netlist leaves reset, every link aligns and busy falls, but no event arrives whole and right.

    busy low at 10261.3 us
    scenario smoke (tests/cases/top/smoke.txt) at 10261.3 us
    MISMATCH smoke: processor 0 event 0 crossing 1430 processor 0 (0 empty, 0 either-way): H0 crossing 1520, expected 1430
    MISMATCH smoke: processor 0 event 16 crossing 2093 processor 0 (0 empty, 0 either-way): H0 crossing 0, expected 2093
    MISMATCH smoke: processor 1: missing event 1 crossing 1520 processor 1 (0 empty, 0 either-way)
    scenario smoke: 52 accepts, 0 events matched, 4 mismatched, 48 missing, 4 unexpected, 0 optional skipped
    RESULT smoke FAIL
    0 passed, 1 failed

| figure | value |
|---|---|
| cells in the netlist | 38,700 `LUT4`, 32,754 `TRELLIS_FF`, 8,458 `PFUMX`, 2,634 `CCU2C`, 2,591 `L6MUX21`, 461 `TRELLIS_DPR16X4`, 128 `DP16KD` |
| cells from `tb/models` | 2 `EHXPLLL`, 2 `ECLKSYNCB`, 1 `ECLKBRIDGECS`, 2 `CLKDIVF`, 20 `DELAYF`, 20 `IDDRX2F`, 16 `ODDRX2F`, 5 `IDDRX1F`, 6 `ODDRX1F` |
| other cells | one `$_TBUF_` on `programn_n`, modelled in `tb/netlist/tristate.sv` |
| Verilator build | 9.5 minutes on two threads |
| run | 18.5 minutes, of which the 10 ms of power-up take about 17 |

Only processor 0 sent events, eight of them, the first with the crossing number of event 1 and the rest with zero in H0. Every other processor link stayed idle. The cause is not found yet.

The RTL fails the same testbench too, on a tree about an hour later. The top-level run of `make coverage` (binary built at 09:18) left reset at the same 10.26 ms and failed all five short scenarios, smoke among them, with every event on its own processor but with another crossing number in H0:

    MISMATCH backlog: processor 1 event 1 crossing 1623 processor 1 (0 empty, 0 either-way): H0 crossing 1659, expected 1623
    scenario smoke: 60 accepts, 0 events matched, 60 mismatched, 0 missing, 0 unexpected, 0 optional skipped, 0 cut by a reset

So the netlist and the RTL differ as well as both failing. Three explanations of the difference were not separated:

* The trees differ. The netlist was synthesized at 08:25, before the changes to the concentrator and the control port that the RTL run contains.
* The register file's `settings` differ. In the netlist's tree `driffield_mux.sv` leaves the `clock_core`, `reset_core` and `reset_power_core` inputs of `control_port` unconnected, so the RTL registers are never reset, while synthesis folded them to their reset values (the netlist holds `\monitor.stable_time` at the constant 250,000). The later tree connects them.
* A race of the zero-delay gate-level simulation between the clock network of `tb/models` and the `TRELLIS_FF` of the library.

## Build problems found and fixed

| problem | fix |
|---|---|
| `cells_sim.v` and the `common_sim.vh` that it includes both include `cells_ff.vh` and `cells_io.vh`, so every flip-flop and I/O cell is declared twice | `NO_INCLUDES` defined and the two files read once on their own |
| Verilator: `Can't resolve module reference: '$_TBUF_'` | a model of the generic tristate in `tb/netlist/tristate.sv` |
| the netlist has no `LINKS` parameter, which `top_tb` sets | the netlist's top renamed to `driffield_mux_netlist`, and a shell `tb/netlist/driffield_mux.sv` with the parameter |

Not checked: any scenario other than smoke, the netlist in Icarus, and the routed netlist.

## Rerun on the netlist of 9061263

Run: `make netlist-smoke` in a clone of the tree of commit 9061263, on the netlist of its `make synth` (the one placed and routed as run 7 of `runs/pnr-full-size.md`).
The top-level testbench now builds the design with the 10 ms default of `CLOCK_STABLE_TIME` and writes 250 over the register port at 20 us.

The scenario fails earlier than before. Every register reply comes back with status 0 and value 0, where the RTL answers status 2 while the core domain is in reset and then the value written:

    MISMATCH power-up: SKEW_TIMEOUT before the write: reply status 0, expected 2 (core domain in reset)
    MISMATCH power-up: CLOCK_STABLE_TIME write: value 0, expected 250
    MISMATCH power-up: CLOCK_STABLE_TIME read: value 0, expected 250
    4000 us: 0 accepts, busy 1, led 0101, STATUS 00000000 (reply status -2)

Busy stayed high and the run was stopped at about 4 ms of simulated time.
The cause has not been found, so it is not known whether the synthesized register block differs from the RTL or the simulation models of the cells do.

## With a DP16KD model

The cause of both failures above was in the simulation, not the design: the Yosys library's `cells_sim.v` declares `DP16KD` as an empty black box, Verilator left its outputs undriven, and `-Wno-lint` hid the warning, so every block RAM of the netlist read zero (frame and reply memories of the host port, counter memory, link FIFOs, header queues, output buffers).
`make netlist-smoke` now reads `common_sim.vh`, `ccu2c_sim.vh`, `cells_ff.vh` and `cells_io.vh` instead, with a behavioural model `tb/models/dp16kd.sv` for the port widths of 9, 18 and 36 bits that the design uses; `make sim-models` checks the model, and two broken copies of it (byte enable ignored, lane select ignored) fail those checks.

On the netlist of 9061263 (the one placed and routed as run 7 of `runs/pnr-full-size.md`) the smoke scenario passes:

    RESULT smoke PASS
    1 passed, 0 failed

All 55 events matched, with none mismatched or missing; the core domain was seen out of reset at 26.7 us, busy fell at 271.3 us, and the pin latency was 240.9 ns at most against 299.4 ns.
The build took about 26 minutes and the run about 4.
The older netlist above has not been run again with the model.

## Rerun on the tree of 04005aa, every unit in

Run: `make synth` and `make netlist-smoke` on a clone of commit 04005aa with the changes described here (`tb/netlist/board_access.sv`, and `NETLIST_TB` in `mk/signoff.mk`). The coverage flow of the same file changed too but takes no part in this run.

The netlist build stopped working when the top-level testbench began to reach into the design through `tb/top/board_access.sv`. `NETLIST_TB` did not list that module, and the module in `tb/top` names RTL hierarchy (`top_tb.dut.resets.core_hold`, `top_tb.dut.control.receive.reset_rx` and the reset synchronizers) that the flattened netlist does not have. This was found from the sources, and the failing build was not run.

The netlist build now reads `tb/netlist/board_access.sv` in its place. Like the reference board's stub, it sets `available` to 0 and keeps the watched reset nets at rest, so the testbench refuses any reset or link-fault scenario before it starts, and a hold called anyway stops the run with `$fatal`. The port assertions are bound to RTL modules, so none exists in the netlist. The module returns no failures for them and writes one line that says they were not checked, which the target prints with its verdict. The smoke scenario uses none of the holds or watched nets.

    busy low at 274.5 us
    not checked on the netlist: port assertions (bound to RTL modules only)
    scenario smoke: 58 accepts, 58 events matched, 0 mismatched, 0 missing, 0 unexpected, 0 optional skipped, 0 cut by a reset
    scenario smoke: latency at the pins 245.5 ns maximum over 50 events (budget 299.4 ns)
    RESULT smoke PASS
    1 passed, 0 failed

| figure | netlist of 9061263 | netlist of 04005aa |
|---|---|---|
| `make synth` | | 11 minutes (659 s) |
| conversion to Verilog | | 14 s |
| Verilator build (two threads) | about 26 minutes | 29.5 minutes, and no build without a `board_access` of its own |
| run | about 4 minutes | 4.0 minutes, 426 us simulated |
| verdict | `1 passed, 0 failed` | `1 passed, 0 failed` |
| events matched | 55 of 55 | 58 of 58 |
| core domain out of reset | 26.7 us | 26.7 us |
| busy low | 271.3 us | 274.5 us |
| pin latency, maximum | 240.9 ns | 245.5 ns over 50 events, against 299.4 ns |

The netlist holds 49,976 `LUT4`, 47,169 `TRELLIS_FF`, 8,997 `PFUMX`, 3,159 `CCU2C`, 2,958 `L6MUX21`, 501 `TRELLIS_DPR16X4` and 154 `DP16KD`, with one `USRMCLK` (modelled in `tb/models/clock_buffers.sv`) and two `$_TBUF_`, on `programn_n` and `mdio`.

The refusal was checked on the same binary with `recovery_reset_core` and `recovery_loss_link_hold`, and both fail before they start:

    MISMATCH recovery_reset_core: resets and link faults need the design and its register port
    MISMATCH recovery_loss_link_hold: resets and link faults need the design and its register port
    0 passed, 2 failed

Not checked on the netlist: the port assertions, every scenario other than smoke, the netlist in Icarus and the routed netlist. The build and run times were taken while other simulations and syntheses shared the machine.

## Release run, commit ba149f2

Run: `make netlist-smoke` inside `make release` on a clean clone of commit ba149f2, on the netlist that `make pnr` of the same run placed and routed (run 13 of `runs/pnr-full-size.md`): 52,822 `LUT4`, 47,675 `TRELLIS_FF`, 9,084 `PFUMX`, 3,165 `CCU2C`, 2,914 `L6MUX21` and 154 `DP16KD`.

    busy low at 274.5 us
    not checked on the netlist: port assertions (bound to RTL modules only)
    scenario smoke: 58 accepts, 58 events matched, 0 mismatched, 0 missing, 0 unexpected, 0 optional skipped, 0 cut by a reset
    scenario smoke: latency at the pins 245.5 ns maximum over 50 events (budget 299.4 ns)
    RESULT smoke PASS
    1 passed, 0 failed

The step took 29 minutes, build included, beside the other release simulations and four place-and-route seeds. Not checked, as before: the port assertions, every other scenario, and the routed netlist.

## The 10^6-accept run on the release RTL

Run: `make verify-long` inside the same `make release` (ten runs of 100,000 random accepts at 1 MHz through the concentrator, seeds 1 to 10, with the assertion checkers, side by side), 54 minutes on the shared machine:

    PASS random_1mhz_full_seed1
    ...
    PASS random_1mhz_full_seed9
    26 passed, 0 failed

The 26 are the ten long runs and the sixteen `checker_*` cases of the assertion checkers.
