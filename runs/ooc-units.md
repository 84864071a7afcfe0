# Out-of-context unit runs

Run: `make ooc` (yosys 0.69, nextpnr-ecp5 0.11.1 `--out-of-context --placer static --seed 1`), on the tree in which the crossbar, event builder, link receiver and transmitter first appeared, two at a time, 6.5 minutes in all.
Each unit is aimed about a third above its clock: 107 MHz for the core clock (80.16 MHz) and 160 MHz for the word clock (120.24 MHz).
The gearing and delay cells need pins, so the flow cuts them out after synthesis and their fabric nets become unit ports.
The transmitter is run with its buffer memory (`flow/ooc/transmit_path.sv`), so the read path from the EBR to the check bits is inside the unit.
nextpnr runs with `--timing-allow-fail` here only so that a unit that misses still writes its report, and `scripts/ooc_result.py` judges the aim.

| unit | LUT4 | FF | EBR | clocks, achieved / aim |
|---|---|---|---|---|
| crossbar, 20 links | 15073 | 6511 | 0 | core 130.9 / 107 MHz, met |
| crossbar, 22 links | 17211 | 7053 | 0 | core 115.7 / 107 MHz, met |
| event builder | 3677 | 1846 | 2 | core 80.7 / 107 MHz, MISSED |
| link receiver | 1656 | 341 | 0 | word 99.1 / 160 MHz, MISSED |
| buffer and transmitter | 1023 | 912 | 4 | word 146.7 / 160 MHz, MISSED; core has no register-to-register path |

## Crossbar against the resource table

| figure | LUTs |
|---|---|
| requirements, resource table | 8,600 |
| design review, recounted (finding 11) | 13,800 |
| measured, 20 links | 15,073 |
| measured, 22 links | 17,211 |

The measured crossbar is 75% above the requirement's figure and 9% above the recount, so the image estimate of about 54,000 LUTs grows by about 1,300 at 20 links.
Synthesis used 2,458 `L6MUX21` and 5,986 `PFUMX` at 20 links (3,496 and 6,992 at 22), so most of the multiplexer tree sits in the wide-function muxes.

## Misses

The event builder's worst path ends on the clock enable of the event number register, with 2.92 ns of logic and 9.47 ns of routing (12.4 ns, 80.7 MHz).
That meets the core clock itself by 0.7% and misses the aim by 25%.

    Info: 2.92 ns logic, 9.47 ns routing
    Sink event_number_LUT4_Z_8_B_LUT4_A_1_Z_PFUMX_ALUT_Z_L6MUX21_D1_Z_TRELLIS_FF_Q_1.CE

The link receiver's worst path runs through the carry chains of the phase tracker into `phase.target`, 3.76 ns of logic and 6.33 ns of routing (10.1 ns, 99.1 MHz).
That misses the word clock itself (8.32 ns), not just the aim.

    Info: 3.76 ns logic, 6.33 ns routing
    Sink phase.target_TRELLIS_FF_Q_5.M

The transmitter's worst word path is from `transmitter.phase` to the reset of `header_words` (6.8 ns, 146.7 MHz), not the EBR read path of finding 10, which is therefore faster.
Its core side is only the memory's write port, so nextpnr reports no core path and the script counts the core clock as not reported.

## Not run

Each unit ran on one seed.
The word-clock units were timed without their gearing cells, so the paths from `IDDRX2F` and into `ODDRX2F` are not in these figures.

## Every unit at 22 links on seeds 1 to 3, before

Run: `make ooc LINKS=22` on 507a69a, the logic of release 2.0, with the flow of 221241c (yosys 0.69, nextpnr-ecp5 0.11.1 `--out-of-context --placer static`, seeds 1, 2 and 3).
The 27 place-and-route runs went two at a time after nine syntheses and took 541 s in all. The longest single seed was the crossbar's at 1.7 minutes, so no unit comes near 20 minutes a seed.
The target was run again after the flow's later commits, which change only its error checks and the name of the output port's unit, and every report was up to date and gave the same table.

Each unit runs alone with its clocks a third above their targets, and the sequencer takes the 11 links of one side.
The spy memories are pre-placed on their floorplan sites as in `make spy-ooc`, and the control unit is built as in `make control-ooc` but with `LINKS=22` (`tb/unit/control/control_port_ooc.sv`), the static placer and one thread.
The `transmitter` unit is the whole output port in `flow/ooc/transmit_path.sv`, with its buffer memory, header queue and transmitter.
LUT4 is nextpnr's logic-cell count (`TRELLIS_COMB`), in which a carry cell counts twice and distributed RAM is included.

| unit | LUT4 | FF | EBR | clock | aim, MHz | seed 1 | seed 2 | seed 3 | longest seed, min |
|---|---|---|---|---|---|---|---|---|---|
| crossbar | 8839 | 7789 | 0 | clock_core | 107 | 175.2 met | 188.3 met | 180.3 met | 1.7 |
| spy | 5217 | 1923 | 24 | clock_core | 107 | 132.5 met | 123.7 met | 128.8 met | 0.6 |
| spy | 5217 | 1923 | 24 | clock_word_left | 160 | 163.5 met | 157.8 MISSED | 156.2 MISSED | 0.6 |
| spy | 5217 | 1923 | 24 | clock_word_right | 160 | 154.4 MISSED | 161.9 met | 166.0 met | 0.6 |
| builder | 7003 | 3183 | 4 | clock | 107 | 113.1 met | 121.0 met | 116.3 met | 0.8 |
| transmitter | 785 | 575 | 5 | clock_core | 107 | 240.4 met | 234.0 met | 227.7 met | 0.2 |
| transmitter | 785 | 575 | 5 | clock_word | 160 | 217.3 met | 200.5 met | 207.9 met | 0.2 |
| control | 8132 | 7370 | 6 | clock_ethernet | 167 | 141.6 MISSED | 132.6 MISSED | 149.2 MISSED | 1.6 |
| control | 8132 | 7370 | 6 | rgmii_rx_clock | 167 | 225.8 met | 262.1 met | 223.1 met | 1.6 |
| control | 8132 | 7370 | 6 | clock_core | 107 | 123.8 met | 118.0 met | 126.5 met | 1.6 |
| control | 8132 | 7370 | 6 | clock_monitor | 34 | 455.6 met | 359.2 met | 377.2 met | 1.6 |
| timing | 1010 | 448 | 0 | clock | 107 | 162.3 met | 164.9 met | 174.3 met | 0.2 |
| fifo | 389 | 460 | 3 | clock_word | 160 | 208.7 met | 236.7 met | 237.0 met | 0.2 |
| fifo | 389 | 460 | 3 | clock_core | 107 | 142.3 met | 137.6 met | 142.7 met | 0.2 |
| receiver | 462 | 284 | 0 | clock_word | 160 | 196.0 met | 196.3 met | 207.7 met | 0.2 |
| sequencer | 1157 | 600 | 0 | clock | 160 | 168.3 met | 173.2 met | 165.2 met | 0.2 |

Seven of the nine units meet every aim on all three seeds, and the target fails on the two below.
The builder, the receiver and the output port's core side now meet, which on the 20-link tree of the section above they did not.

### Missed paths

The worst paths below were read from each seed's report JSON (`critical_paths`) with `scripts/pnr_paths.py`.
Flip-flops carry the names that synthesis gave them, shortened here.

| unit, clock | seed | start | end | ns | logic | routing |
|---|---|---|---|---|---|---|
| spy, right word | 1 | `link[13].writer.memory.write_data_PFUMX_Z_4_…_TRELLIS_FF_DI` | the same flip-flop, `CE` | 6.48 | 1.73 | 4.75 |
| spy, left word | 2 | `link[0].writer.memory.write_data_PFUMX_Z_3_…_TRELLIS_FF_Q_1` | `link[0].writer.memory.write_data_PFUMX_Z_3_BLUT_LUT4_Z_B_TRELLIS_FF_Q`, `CE` | 6.34 | 1.71 | 4.63 |
| spy, left word | 3 | `link[20].writer.memory.write_data_PFUMX_Z_9_…_TRELLIS_FF_Q` | `link[20].writer.memory.write_data_PFUMX_Z_9_…_TRELLIS_FF_Q_1`, `CE` | 6.40 | 1.73 | 4.68 |
| control, Ethernet | 1 | `port.master.local_value_LUT4_Z_15_…_TRELLIS_FF_CE` | `port.master.flash.end_result_…_TRELLIS_FF_Q`, `DI` | 7.06 | 1.71 | 5.35 |
| control, Ethernet | 2 | `port.engine.entry_…_TRELLIS_FF_Q_1` | `port.engine.state_TRELLIS_FF_Q_2_…_TRELLIS_FF_DI`, `DI` | 7.54 | 1.85 | 5.69 |
| control, Ethernet | 3 | `port.engine.entry_…_TRELLIS_FF_Q_1` | `port.master.local_value_LUT4_Z_15_…_TRELLIS_FF_Q`, `CE` | 6.70 | 1.52 | 5.19 |

The spy misses are of the kind recorded for `make spy-ooc`. Each path stays inside one writer and runs through six LUT4 of the command synchronizer's output, the memory's write enable and `run_seen` back to a clock enable of the writer's own registers.
About three quarters of each path is routing within a few tiles, and the side that misses changes from seed to seed.

    routing  0.55 link[13].writer.command_sync.stage_TRELLIS_FF_DI_1_Q[2]
    routing  0.64 link[13].writer.memory.write_enable_LUT4_Z_D_LUT4_D_1_Z_TRELLIS_FF_CE_Q_LUT4_C_Z[1]
    routing  0.84 link[13].writer.own_word_TRELLIS_FF_Q_DI_LUT4_Z_C[4]

The Ethernet clock misses on every seed by 11 to 21%. On seed 1 the path runs from the register master's local value through the flash engine's step and end logic, and on seeds 2 and 3 it starts at the host engine's `entry` and ends in its `state` or in the master's local value.
Routing is 75 to 78% of each, and its longest hops are 1.0 to 1.7 ns.

    routing  1.27 port.master.flash.begin_step_LUT4_Z_D_LUT4_D_B[1]
    routing  1.68 port.engine.state_TRELLIS_FF_Q_2_DI_LUT4_Z_D_LUT4_Z_D[3]

### Against the resource table

The crossbar (8,839 against 8,600), the builder (7,003 against 3,200) and the output ports (16 x 785 = 12,560 against 9,600) are above the requirements' figures at 22 links.
The timing unit is 1,010 against 600.
The monitoring counters are in the register file, so they are counted and timed with the control unit (8,132 against 3,000 for the Ethernet port) rather than with the spy (5,217 against 4,000 for spy and counters).
A link's receiver (462) and FIFO (389) are within their 600 and 400.

### Not run or not checked

The summary judges each clock's own paths, and neither hold nor the paths between clocks, which go through synchronizers.
The gearing, delay and DDR cells are cut out, so the paths at the pins are not in these figures.
`flow/ooc/transmit_path.sv` does not connect the port's `lane_busy` and `write_busy`. Synthesis warns of the undriven input, which becomes a unit port, and `write_busy` is the port's own `busy` register, which is kept for `ready`, so no logic is lost.
The judge was checked on bad input with `make ooc-cases` (`tests/cases/ooc/`), in which a second seed without the core clock, a word clock at 146.7 MHz, a missing seed and a missing netlist each fail, and on a copy of the sequencer's reports with seed 2's clocks removed, which gave `not reported` and exit status 1.

## Every unit at 22 links on seeds 1 to 3, after

Run: `make ooc LINKS=22` on 774bdde, whose RTL is that of run 33 (`runs/pnr-full-size.md`): the builder's prefetched queue output and third-event change, the FIFO's registered outputs, the spy's registered paths, the control unit's registered boundaries and the sequencer's third stage.
It ran two nextpnr jobs at a time beside the eight seeds of run 33.

| unit | LUT4 | FF | EBR | clock | aim, MHz | before, seeds 1 / 2 / 3 | after, seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|---|---|---|---|
| crossbar | 8839 | 7789 | 0 | core | 107 | 175.2 / 188.3 / 180.3 | 175.2 | 188.3 | 180.3 |
| spy | 5512 | 2739 | 24 | core | 107 | 132.5 / 123.7 / 128.8 | 152.4 | 150.2 | 150.2 |
| spy | 5512 | 2739 | 24 | word, left | 160 | 163.5 / 157.8 / 156.2 | 190.0 | 196.2 | 193.5 |
| spy | 5512 | 2739 | 24 | word, right | 160 | 154.4 / 161.9 / 166.0 | 183.6 | 199.2 | 201.9 |
| builder | 6972 | 3297 | 2 | core | 107 | 113.1 / 121.0 / 116.3 | 143.1 | 140.8 | 137.4 |
| transmitter | 785 | 575 | 5 | core | 107 | 240.4 / 234.0 / 227.7 | 240.4 | 234.0 | 227.7 |
| transmitter | 785 | 575 | 5 | word | 160 | 217.3 / 200.5 / 207.9 | 217.3 | 200.5 | 207.9 |
| control | 7974 | 7633 | 6 | Ethernet | 167 | 141.6 / 132.6 / 149.2 | 164.7 MISSED | 163.5 MISSED | 166.4 MISSED |
| control | 7974 | 7633 | 6 | RGMII receive | 167 | 225.8 / 262.1 / 223.1 | 218.6 | 244.5 | 223.1 |
| control | 7974 | 7633 | 6 | core | 107 | 123.8 / 118.0 / 126.5 | 121.2 | 123.7 | 124.1 |
| control | 7974 | 7633 | 6 | monitor | 34 | 455.6 / 359.2 / 377.2 | 401.9 | 331.8 | 451.1 |
| timing | 1010 | 448 | 0 | core | 107 | 162.3 / 164.9 / 174.3 | 162.3 | 164.9 | 174.3 |
| fifo | 389 | 502 | 3 | word | 160 | 208.7 / 236.7 / 237.0 | 215.6 | 230.7 | 210.1 |
| fifo | 389 | 502 | 3 | core | 107 | 142.3 / 137.6 / 142.7 | 151.8 | 155.1 | 152.9 |
| receiver | 462 | 284 | 0 | word | 160 | 196.0 / 196.3 / 207.7 | 196.0 | 196.3 | 207.7 |
| sequencer | 1148 | 852 | 0 | word | 160 | 168.3 / 173.2 / 165.2 | 210.3 | 207.3 | 218.3 |

(LUT4, FF and EBR are the after figures.) Every unit meets every aim on all three seeds but the control unit's Ethernet clock, which rose from 132.6 to 149.2 MHz to 163.5 to 166.4 MHz and still misses its aim of 167 MHz by 0.4 to 2.1%.
`make control-ooc`, which builds the control unit at its own parameters with nextpnr's default placer and two threads, reached 170.7 to 174.6 MHz on the same logic (`runs/control-timing.md`), so the miss is of this build of the unit.
Its worst paths now run inside the register master and the host engine, within 4 to 9 tiles, from the engine's access address or the master's request tag or core-reset logic into the master's word-reset, reply status or buffer window logic (6.01 to 6.12 ns, 1.52 to 1.73 ns of it logic).
The crossbar, output port, timing unit and receiver, whose RTL did not change, give the same figures as before.
