# Ethernet clock of the control unit

The full-size image missed the 125 MHz Ethernet clock in the control unit on two seeds: run 31 seed 3 in the flash engine (8.06 ns across 57 tiles, 124.0 MHz) and run 30 seed 4 from the host engine into the register master's `CONTROL` logic (8.05 ns across 54 tiles, 124.3 MHz).
Both paths crossed from one part of the unit to another with logic at both ends, so their length depended on how far apart the placer put the two parts.
Out of context the unit reached 130.5 to 151.1 MHz against its aim of 167 MHz.

## Before

Tree: commit 507a69a, `make control-ooc CONTROL_OOC_SEED=N` for N = 1, 2, 3.

    seed 1  ERROR: Max frequency for clock 'clock_ethernet': 130.46 MHz (FAIL at 167.00 MHz)
            routing   2.55  3.01 Net port.rx_first (41,21) -> (60,6)
            ... four LUT4 ...
            routing   1.45  7.66 Net ... (44,3) -> (62,3)
            Sink port.frames.info_TRELLIS_FF_Q_3.CE
    seed 2  ERROR: Max frequency for clock 'clock_ethernet': 149.86 MHz (FAIL at 167.00 MHz)
            clk-to-q  5.05 port.frames.frame_memory.0.0 (69,22)
            routing   1.63 -> port.engine.buffer_byte (57,12)

On seeds 1 and 3 the worst path ran from the receiver's frame-start flag across the die into four `LUT4` that enable the header field registers of `frame_receive` (7.67 and 6.62 ns).
On seed 2 it was the frame memory's own 5.05 ns from clock to data followed by the route to the engine's memory register.

## Fix

Every signal that passes between the parts of the unit (receiver, `frame_receive`, `host_engine`, transmitter, `register_master`, `flash_spi`, `flash_config`, `mdio_master`) now leaves a register, and where the receiving side had more than a level or two of logic behind it the signal is registered again on arrival.
`frame_receive` registers the bytes, the markers and the addresses in use as they enter, and the engine keeps its own copy of the addresses.
The engine's slot address, the transmitter's busy flag and the master's page-buffer write enable became registers with the same timing as the logic they replace, except the buffer write, which lands a cycle later.
The frame memory and the reply memory read through the output register of their `DP16KD`, which takes the place of the fabric memory register, so the byte pipeline keeps its four stages.

Inside the parts the Ethernet-clock logic was cut to about five `LUT4`.
`frame_receive` takes each header field on a one-hot flag of its byte's place instead of compares of a byte count, and forms its length sums a cycle ahead of the checks.
The flash engine plans each step after the first in the cycle before the line goes idle, and takes the start-up read on an input of its own instead of through multiplexers in the master.
The master registers the write data, the unlock key compare and the writability of each register in the first cycle of an access.
The MDIO master flags its `mdc` edges and the end of the poll interval a cycle ahead and its bit places a cycle behind.
The transmitter flags the 60-byte minimum instead of comparing the count.
In the engine the client compare takes one more cycle, the reply lengths are added in the step after the entry's count is read, and the last byte of a reply is flagged from the position before it.
After each change the worst path was read from the report of seed 1, 2 or 3 and cut, on trees that were not committed.

The added cycles of internal latency are the input register of `frame_receive` (a frame is now accepted four cycles after its end marker enters the module), the client compare of the engine and the buffer write.
No figure of the interface manual depends on them, and the specification now states them (Register bus).
The planted faults in the engine's distance test and the unlock keep their text, so the planted-fault table is unchanged.

## After

Tree: commit 5b406f5, the same commands.

| clock | aim MHz | seed 1 before | seed 2 before | seed 3 before | seed 1 after | seed 2 after | seed 3 after |
|---|---|---|---|---|---|---|---|
| Ethernet | 167 | 130.46 MISSED | 149.86 MISSED | 151.06 MISSED | 174.13 | 170.68 | 174.61 |
| RGMII receive | 167 | 234.41 | 223.71 | 230.89 | 223.61 | 214.41 | 216.45 |
| core | 107 | 121.27 | 116.47 | 119.36 | 129.43 | 127.94 | 118.93 |
| monitor | 34 | 496.52 | 509.68 | 497.27 | 386.85 | 512.30 | 416.32 |

| resource | before | after |
|---|---|---|
| `TRELLIS_COMB` | 7,854 | 7,686 |
| `TRELLIS_FF` | 7,178 | 7,441 |
| `DP16KD` | 6 | 6 |
| `TRELLIS_RAMW` | 43 | 43 |

The worst Ethernet paths left lie inside the engine on seeds 1 and 2, from the chosen client entry through the age update into the state logic (5.74 ns with five `LUT4`, 5.86 ns with six), and on seed 3 inside the stable-time handshake (5.73 ns).

## Tests

On 5b406f5, `make control-unit` passes (`core reset sweep: 14 done, 10 abandoned (5 after the fifo advanced)`), `make control-planted` catches all 12 planted faults, and `make lint` passes at 20 and at 22 links.
`make flash-cases` refuses all 11 bad images; it does not depend on this RTL.

| top-level run | 20 links | 22 links |
|---|---|---|
| `make sim-top-flash` (`configuration_sector`) | pass, latency 246.0 ns | pass, latency 242.2 ns |
| `make sim-top-full-flash` (`configuration_sector`, `flash_access`, `phy_management`) | 3 of 3 pass | not run |
| `make sim-top-monitor` (`replay_delayed_duplicate`) | pass | not run |

The other top-level groups, `make verify` and the netlist smoke test were not run.

## Not checked

The full-size image has not been placed and routed on this RTL, so whether the two missed paths of runs 30 and 31 are gone at full size is not known.
`make flash` fails, because it needs the routed design of a full-size run (`build/links22/timing/pnr/seed1/design.config`), which this tree has not had.
The hand-placed memories (the 9-bit form of `DP16KD` with `REGMODE_B` `"OUTREG"` for the frames, the 512 x 36 form of `buffer_memory` for the replies) are simulated in their behavioural form by `make control-unit`.
They were run once by hand in their placed form: the unit testbench built by Verilator with `-DSYNTHESIS`, the cell models `tb/models/dp16kd.sv` and `tb/models/logic_cells.sv` in place of `rtl/output/ecp5_cells.sv`, and without `rtl/control/io_cells.sv`, printed `PASS tb_control`. No make target runs that form.
