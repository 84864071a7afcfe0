# Four-state run of the top level

Run: `make fourstate` (Icarus Verilog 13.0, `iverilog -g2012`, `vvp -n`) on the working tree above commit 7309d63, with the Ethernet block and the top-level testbench uncommitted and in progress.

## Result on the tree

The target fails, because Icarus cannot elaborate the RTL. Icarus reports only the parse errors of the first files, so the list below was found by rewriting each reported line in a copy of `rtl/` in the build folder and compiling again until the design elaborated. The line numbers are those of the latest tree, on which the same rewrites were checked once more. That copy elaborated but was not run.

    rtl/link/link_decoder.sv:40: syntax error
    rtl/link/link_phase.sv:75: sorry: "inside" expressions not supported yet.
    rtl/link/link_sequencer.sv:270: syntax error
    rtl/output/transmitter.sv:95: sorry: packed array parameters are not supported yet.
    fourstate: Icarus could not elaborate the design
    0 passed, 1 failed

| file and line | construct | Icarus 13 |
|---|---|---|
| `rtl/link/link_decoder.sv:40` | member select on a function result, `four_lookup(~symbol[3:0]).y` | syntax error |
| `rtl/link/link_phase.sv:75`, `rtl/link/link_sequencer.sv:490, 492, 494` | `inside` with a set of enum constants | sorry, not supported |
| `rtl/link/link_phase.sv:80`, `rtl/link/link_sequencer.sv:270, 540` | assignment pattern with member names, `'{kind: ..., tap: ...}` | syntax error |
| `rtl/link/link_sequencer.sv:237, 238, 241, 242, 253, 254, 255, 384, 514`, `rtl/control/frame_receive.sv:224`, `rtl/control/host_engine.sv:247` | `?:` between two enum constants assigned to an enum variable | requires an explicit cast |
| `rtl/output/transmitter.sv:84-95` | packed two-dimensional `localparam COVER`, and loop indices into the two-dimensional result of the constant function `coverage()` | sorry, not supported |
| `rtl/output/transmitter.sv:408` | `partial[i][g] <=` with both loop indices into a packed two-dimensional array | index must be constant |
| `rtl/builder/event_builder.sv:365` | `issued.slot[k] <=`, loop index on a member of a packed structure | assertion in `elab_lval.cc`, abort |
| `rtl/builder/timing_unit.sv:187` | `settings.link_enable[k]`, loop index on a structure member | index must be constant |
| `rtl/control/core_registers.sv:280, 284, 337-339, 342` | `status.link_fill[k]` and five more members of `core_status_t` indexed by a loop variable | index must be constant |
| `rtl/top/driffield_mux.sv:124-125` | genvar `side` as the condition of `?:` in the `clock` and `reset` connections of `link_sequencer` | the genvar-indexed output connections on lines 128-130 are then refused, assertion in `elab_net.cc`, abort |

The last one was reduced to a six-line module: a genvar in a conditional operator on any input connection of an instance makes Icarus treat the genvar as a variable in the other connections of that instance. A `wire` assigned from the same expression inside the generate block elaborates. The named assignment pattern and the loop indices on a structure member and on a packed two-dimensional array fail in small modules of their own as well. The remaining entries were not reduced further.

## Result on a rewritten copy

Each line above was rewritten by hand into an equivalent that Icarus accepts (comparisons spelled out for `inside`, positional patterns, casts, flat vectors, copies of the structure members into plain vectors, and a `wire` for the port condition). The copy, made from the tree of the first check, was run through the same target with its own build folder.

| copy | result |
|---|---|
| rewritten lines only | 26 passed, 0 failed |
| rewritten, and the reset of `sent_stretch` removed from `driffield_mux.sv` | 25 passed, 1 failed |

    resets at 33.558 us: monitor 0, core 0, word 0 0, ethernet 0
    PASS busy: 1 changes after the monitor reset ended at 2.580 us, none unknown
    PASS processor_out[0]: 4953 changes after the word left reset ended at 32.913 us, none unknown
    FAIL led[3]: x at 33.558 us, 2 unknown levels after the core reset ended at 33.558 us

The run simulates 53.6 us (power-up, PLL lock, stable time, release, 20 us at rest) in 7.5 to 9 minutes of wall time on the shared machine, so the target is kept outside CI. The stable time is forced to 500 monitor cycles at the clock monitor's input, because the 10 ms default would take about a day at this speed.

Not checked: any input other than rest, a reset in mid-run, `rgmii_txd`, `rgmii_tx_clock`, `flash_mosi` and `mdio`, and the design with its real stable time.

## After the rewrite

The lines above, and three more sites that the first rewrite had not reached (`concentrator.sv`, where Icarus aborted on an assertion, a loop index on a structure member and a named pattern in `driffield_mux.sv`), were rewritten in the RTL itself.
Yosys equivalence (`equiv_make`, `equiv_simple -seq 5`, `equiv_induct -seq 5`, `equiv_status -assert`) proved nine of the changed modules equal to their form before the rewrite; the check was seen to fail on a copy with one command swapped. It did not finish for `concentrator` (900 s limit) or the top level (stopped at 15 GB), which rest on the simulations.

`make fourstate` on that tree: `26 passed, 0 failed`, every output known after its domain's reset (the core reset ended at 33.558 us), in about 9 minutes.
The run stays outside CI because of its length, so nothing in CI stops a construct that Icarus rejects from coming back.

## Rerun on the tree of 04005aa, every unit in

Run: `make fourstate` on a clone of commit 04005aa with the changes of the other sign-off records, none of which is in the RTL or the four-state testbench. Icarus elaborated the whole design, the spy, counters, flash port and MDIO included, with no construct refused.

    resets at 33.558 us: monitor 0, core 0, word 0 0, ethernet 0
    PASS led[3]: 1 changes after the core reset ended at 33.558 us, none unknown
    PASS busy: 1 changes after the monitor reset ended at 2.580 us, none unknown
    PASS processor_out[0]: 4950 changes after the word left reset ended at 32.913 us, none unknown
    26 passed, 0 failed

| figure | rewritten copy (above) | 04005aa |
|---|---|---|
| verdict | `26 passed, 0 failed` | `26 passed, 0 failed` |
| monitor reset ended | 2.580 us | 2.580 us |
| Ethernet reset ended | | 5.236 us |
| word resets ended | 32.913 us | 32.913 us |
| core reset ended | 33.558 us | 33.558 us |
| changes of `processor_out[0]` | 4,953 | 4,950 |
| wall time | 7.5 to 9 minutes | 8 minutes 25 seconds |

The run simulated 53.6 us.

The check was seen to fail on a copy of this tree's `rtl/` with the reset of `sent_stretch` removed from `driffield_mux.sv`, compiled and run with the target's `iverilog` and `vvp` commands outside make (7.5 minutes):

    FAIL led[3]: x at 33.558 us, 2 unknown levels after the core reset ended at 33.558 us
    25 passed, 1 failed

As before, `rgmii_txd`, `rgmii_tx_clock`, `flash_mosi` and `mdio`, any input other than rest, a reset in mid-run and the 10 ms stable time were not checked.

## Release tree, commit 73a765f

Run: `make fourstate` on a clean clone of commit 73a765f (its RTL is that of the release), while four place-and-route seeds, the CI check and the other sign-off simulations shared the machine.
The `make release` run on ba149f2 could not give this figure: Icarus refused that tree's packed array parameter in `register_master` (the CI check's `make fourstate-short` failed on it the same way), and 73a765f writes the table as a function, which Yosys equivalence proves equal to the module of ba149f2 (`runs/pnr-full-size.md`, Run 13).

    resets at 33.558 us: monitor 0, core 0, word 0 0, ethernet 0
    PASS busy: 1 changes after the monitor reset ended at 2.580 us, none unknown
    PASS processor_out[0]: 4950 changes after the word left reset ended at 32.913 us, none unknown
    26 passed, 0 failed

Wall time 15 minutes 1 second on the shared machine. The same outputs as on 04005aa were left unchecked.
