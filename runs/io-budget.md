# Interface budget check on run 7

Run: `make io-budget` (Python 3 with docutils) on the routed JSON and detailed reports of the four seeds of run 7 of `runs/pnr-full-size.md` (commit 9061263, `LINKS` 20), on the tree that adds the interface timing budgets, and `make io-budget-cases` on the same tree.
The budgets themselves are in the interface manual, Interface timing budgets.

## Failure and fix

The first run refused every pin driven by a gearing or DDR output cell, 22 failures on seed 1:

    FAIL         processor_out[0]: the pad is driven by nothing, not by its I/O logic cell
    FAIL         rgmii_tx_clock: the pad is driven by nothing, not by its I/O logic cell
    io budget: 33 pass, 22 FAIL, 14 not checked

nextpnr's packer joins an `ODDRX2F` or `ODDRX1F` to its pad inside the I/O site and leaves the pad's `I` unconnected in the routed JSON.
The check now takes the `IOLOGIC` or `SIOLOGIC` cell placed at the pad's own site (`X0/Y50/PIOA` and `X0/Y50/IOLOGICA`) and requires its `IOLDO` to be used.

## Result

| figure | seed 1 | seed 2 | seed 3 | seed 4 | limit |
|---|---|---|---|---|---|
| route `accept` to its register, ns | 2.642 | 2.384 | 2.432 | 2.426 | 3.5 |
| route `crossing_reset`, ns | 2.733 | 1.536 | 2.104 | 2.634 | 3.5 |
| route `event_reset`, ns | 3.169 | 3.479 | 2.204 | 2.601 | 3.5 |
| route `busy_out` to `busy`, ns | 2.431 | 2.386 | 2.768 | 2.621 | 10 |
| general routing wires, crossing PLL feedback | 3 | 3 | 3 | 3 | 4 |
| rows pass, fail, not checked | 55, 0, 14 | 55, 0, 14 | 55, 0, 14 | 55, 0, 14 | |

    pass         event_reset: negedge core register, route 3.479 ns, limit 3.5 ns
    pass         crossing_clock: dedicated route from the pad to EHXPLLL
    pass         link_in[10]: IDDRX2 in its own I/O cell on clock_edge_right and clock_word_right
    pass         rgmii_tx_clock: ODDRX1F in its own I/O cell on clock_ethernet_90
    not checked  flash_miso: the pad feeds nothing: the logic behind it is not built

`event_reset` in seed 2 passes its limit by 21 ps, and the trigger inputs' sampling registers are fabric flip-flops 14 to 40 rows from their pads (31 to 40 in seed 1).
The four seeds took 51 s together.

`make io-budget-cases` passed: the excerpt of seed 1 and the excerpt with the SPI engine's registers and `USRMCLK` added both passed, and each of the 16 planted faults was refused for its own reason only.
With the trigger limit raised to 4.0 ns in the manual's table, `trigger_late` (3.9 ns) was accepted and the target failed, so the cases read their limits from the manual.

## Run 13, the release run

Run: `make io-budget` inside `make release` on a clean clone of ba149f2, on the four routed seeds of run 13 (`runs/pnr-full-size.md`), the first with the flash engine and the MDIO master built, so that their rows are checked.
The target failed on every seed, and one of its failures was the check's own: nextpnr's packer renames `USRMCLK`'s clock input `USRMCLKI` to `PADDO`, and the check looked for `USRMCLKI` only, so it reported `USRMCLK is driven by nothing` although `PADDO` is driven by the SPI engine's `spi_clock` register.
The case `flash_built.json` had been written with the port's name before packing, so it could not show this.
The check now reads `PADDO` (f7e1908), `flash_built.json` uses that name, and a new case, `flash_clock_logic.json`, with `PADDO` driven by a LUT, is refused.
The check of f7e1908, run by hand on the same four routed seeds:

    seed 1: io budget: 62 pass, 1 FAIL, 8 not checked
    seed 2: io budget: 60 pass, 3 FAIL, 8 not checked
    seed 3: io budget: 62 pass, 1 FAIL, 8 not checked
    seed 4: io budget: 61 pass, 2 FAIL, 8 not checked

| row | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| `mdio` enable: driven by the tristate inverter `mdio$tr_io$invert_T`, a LUT, not straight from a register | FAIL | FAIL | FAIL | FAIL |
| `event_reset`: route to its sampling register, limit 3.5 ns | pass | 3.959 ns, FAIL | pass | 3.582 ns, FAIL |
| `flash_miso`: route to its register, limit 8 ns | pass | 8.243 ns, FAIL | pass | pass |
| flash clock: `USRMCLK` from an Ethernet register | pass | pass | pass | pass |

The `mdio` enable fails because the RTL drives the pad's enable high for drive and the I/O buffer's `T` is low for drive, so synthesis puts an inverter between the register and the pad on every seed. The MDIO budget keeps 180 ns of margin at the PHY, so the inverter's delay costs no margin there, but the rule that the pin be a register's output is not met; a register that holds the active-low enable, connected to the buffer without inversion, would meet it and has not been built.
The trigger input and `flash_miso` misses are routes from a pad to a fabric register placed rows away, as in run 7.

## Pin cells in the I/O logic

The run 13 failures came from the structure at the pins rather than from one placement, so the pins were rebuilt (4fd3752, 10d58c6, 84ec1b7) and the check was rewritten for the new cells (a37e9a8).
The `mdio` buffer is now an explicit `BB` whose `T` comes from `mdio_release`, a register holding the inverted enable, instead of a tristate assignment whose enable nextpnr inverts with a LUT.
Each trigger input enters an `IDDRX1F` at its pad on the core clock, and only `Q1`, the falling-edge sample presented on the next rising edge, goes to the timing unit; this is the phase and retiming of the fabric registers it replaces.
`flash_miso` is sampled by an input register in its I/O cell (`syn_useioff`), one Ethernet cycle before the SPI engine shifts it in.
For the RGMII transmit budget, the clock now leaves on the Ethernet clock with the data and is delayed 72 taps by a `DELAYG`, and every data pin passes a `DELAYG` at tap 0.

nextpnr 0.11.1 packs a flip-flop into the I/O logic when it carries `syn_useioff` and its `DI` is a pad's only load (`pack_iologic` in `ecp5/pack.cc`), in the `IREG_OREG` mode that the top and bottom `SIOLOGIC` sites accept.
A falling-edge flip-flop is packed too, with `CLKIMUX` set to `INV`, but nextpnr then reports its `INFF` output as launched on the rising edge, so the half-cycle path to the retiming register would be timed as a whole cycle.
The `IDDRX1F` keeps that half cycle inside the cell, and its `Q1` is timed correctly as a rising-edge path, so it was used for the triggers.
`make pack` on the synthesized design of 84ec1b7 (`LINKS` 20), written out with `--write`, shows:

    Info: IOLOGIC component core.timing.event_reset_cell connected to PIO Bel X76/Y0/PIOA
    Info: IOLOGIC component control.flash_miso_sample_TRELLIS_FF_Q connected to PIO Bel X11/Y95/PIOA
    Info: mdio feeds TRELLIS_IO control.mdio_buffer, removing $nextpnr_iobuf mdio.
    Info: IOLOGIC component control.transmit.clock_delay connected to PIO Bel X58/Y0/PIOA
    Info:             SIOLOGIC:      15/    141    10%

    accept$tr_io$IOL          X78/Y0/SIOLOGICA  IDDRX1_ODDRX1, CLKIMUX CLK, RXDATA1 only, CLK $gbuf$clock_core
    crossing_reset$tr_io$IOL  X78/Y0/SIOLOGICB  the same, LSR from the core reset
    event_reset$tr_io$IOL     X76/Y0/SIOLOGICA  the same, LSR from the core reset
    flash_miso$tr_io$IOL      X11/Y95/SIOLOGICA IREG_OREG, FF.INREGMODE FF, CLKIMUX CLK, CLK $gbuf$clock_ethernet
    rgmii_tx_clock$tr_io$IOL  X58/Y0/SIOLOGICA  ODDRX1F on $gbuf$clock_ethernet, DELAY.OUTDEL ENABLED, DEL_VALUE 72
    control.mdio_buffer       X51/Y0/PIOB       T from control.mdio_release_TRELLIS_FF_Q.Q, PULLMODE UP

Synthesis gives 8 `IDDRX1F`, 6 `ODDRX1F`, 6 `DELAYG`, one `TRELLIS_IO` and 47,671 flip-flops, four fewer than the release netlist.
The crossing check stopped on `control.mdio_buffer`, a cell type that it could not follow, and now passes over `TRELLIS_IO` and `DELAYG` (9a9c3ae).

| row | run 13 | pin cells of 84ec1b7 |
|---|---|---|
| `mdio` enable | FAIL on every seed, LUT `mdio$tr_io$invert_T` before `T` | `T` straight from `mdio_release` (packed) |
| trigger inputs | fabric registers, routes up to 3.959 ns against 3.5 ns | `IDDRX1F` at the pad, no route; budget +4.05 and -2.20 ns on every seed |
| `flash_miso` | fabric register, route up to 8.243 ns against 8 ns | input register at the pad, no route; setup margin 31.1 ns |
| RGMII transmit | 1.0 ns against 1.2 ns | 1.33 ns each side for an assumed tap of 21.25 to 28.75 ps |

`make io-budget-cases` passes: `pins_built`, the excerpt of run 7 with the new cells written in as the packed netlist above has them, passes with 63 rows and 8 not checked, and each of the 22 planted faults is refused for its own reason only.
Among them are a trigger sampled by a fabric register (`trigger_fabric`), `flash_miso` sampled in the fabric (`flash_miso_fabric`) and the run 13 inverter on `T` (`mdio_enable_logic`).

The new cells have not been placed and routed at full size, so `make io-budget` has not run on them; the next `make pnr` must confirm every row.
The short top-level scenarios keep the pin latencies of the release (287.1 ns in the backlog scenario, 235.2 to 246.0 ns in the rest), so the trigger-to-accept timing did not change.
On 84ec1b7 at 20 links every top-level scenario passes: the 9 short ones through `make sim-top-short`, and the 19 reset, loss, monitor, flash and power-up scenarios (`recovery_trigger_in_reset`, `recovery_reset_ethernet` and `phy_management` among them) run one by one on the same testbench binary.

## Run 15

`make io-budget` on the four seeds of run 15 (b1aa120, `runs/pnr-full-size.md`), the first full-size run with the pin cells above:

| seed | pass | FAIL | not checked |
|---|---|---|---|
| 1 | 61 | 2 | 8 |
| 2 | 61 | 2 | 8 |
| 3 | 63 | 0 | 8 |
| 4 | 62 | 1 | 8 |

    FAIL         flash_cs_n: route 8.089 ns from its register, above the limit of 8 ns
    FAIL         flash_mosi: route 8.065 ns from its register, above the limit of 8 ns

The `mdio` enable, the trigger inputs and `flash_miso` pass on every seed. The new failures are the SPI select and data outputs: their registers are placed between the engine and the configuration pins, 8.07 to 8.60 ns of route from the pads, on seeds 1, 2 and 4. The same registers end the Ethernet clock's worst path. Their fix, registers in the I/O cells for the select, the data and the clock to `USRMCLK`, moved together, has not been run.
`make flash` packs the dual-boot image from seed 1 of run 15 and its check passes.

## Run 17

`make io-budget` on seeds 1 to 3 of run 17 (6610ad8), where the SPI select, data and clock leave through one more register each. Seed 4 had not finished routing and was not checked.

| seed | pass | FAIL | not checked |
|---|---|---|---|
| 1 | 63 | 0 | 8 |
| 2 | 62 | 1 | 8 |
| 3 | 63 | 0 | 8 |

    FAIL         flash_cs_n: route 8.203 ns from its register, above the limit of 8 ns

`flash_mosi` passes on every checked seed; `flash_cs_n` still misses by 0.2 ns on seed 2, where its last register is not in the I/O cell.

## Not checked

The flash and MDIO pins are tied off in run 7, so their rows report not checked, and their budgets rest on the limits of the routed check.
No figure was measured on a board, and the figures marked as taken from the ECP5 and ECP5-5G Family Data Sheet were not checked against it.

## Run 24

`make io-budget` on the four routed seeds of run 24 (849aae2): 63 rows pass on seeds 3 and 4 (8 not checked); on seeds 1 and 2 one row fails.

    FAIL         flash clock: route 8.282 ns from control.master.flash.spi_clock_TRELLIS_FF_Q to USRMCLK, above the limit of 8 ns
    seed 1: io budget: 62 pass, 1 FAIL, 8 not checked
    seed 2: io budget: 62 pass, 1 FAIL, 8 not checked (8.274 ns)

## Run 25

`make io-budget` in `make release` on a clean clone of f4c9780 (run 25): every row passes on seeds 1 to 3 (63 pass, 8 not checked, as before), and the target fails because seed 4 was stopped by the three-hour limit before routing and has no routed design.

    seed 1: io budget: 63 pass, 0 FAIL, 8 not checked
    seed 2: io budget: 63 pass, 0 FAIL, 8 not checked
    seed 3: io budget: 63 pass, 0 FAIL, 8 not checked
    error: build/links20/timing/pnr/seed4 has no report.json and routed.json; make pnr writes them in a full-size run

The flash clock register, now placed by the floorplan script on X2/Y93 beside `USRMCLK`, routes 1.529, 1.529 and 1.379 ns to it against 8 ns (8.282 and 8.274 ns on seeds 1 and 2 of run 24). The select and data leave from the output registers of their I/O cells on every seed.

## Run 26

`make io-budget` in `make release` on a clean clone of 4c4dabf (run 26): every row passes on all four seeds (63 pass, 8 not checked, as before), and the target passes.

    seed 1: io budget: 63 pass, 0 FAIL, 8 not checked
    seed 2: io budget: 63 pass, 0 FAIL, 8 not checked
    seed 3: io budget: 63 pass, 0 FAIL, 8 not checked
    seed 4: io budget: 63 pass, 0 FAIL, 8 not checked

The flash clock register routes 1.379 ns to `USRMCLK` on every seed against 8 ns.

## Run 29, 22 links

`make io-budget` in `make release LINKS=22` on a clean clone of bbe7b54 (run 29): every row passes on all four seeds, and the target passes. The two rows that are not checked at 20 links for the reserved pairs are checked here, so 65 rows pass and 6 static outputs are not checked.

    seed 1: io budget: 65 pass, 0 FAIL, 6 not checked
    seed 2: io budget: 65 pass, 0 FAIL, 6 not checked
    seed 3: io budget: 65 pass, 0 FAIL, 6 not checked
    seed 4: io budget: 65 pass, 0 FAIL, 6 not checked

The flash clock register routes 1.379 to 1.529 ns to `USRMCLK` against 8 ns.

## Run 31, 22 links

`make io-budget` in `make release LINKS=22` on a clean clone of e763c9f (run 31, the receivers of links 20 and 21 anchored beside their pads): every row passes on all four seeds, and the target passes.

    seed 1: io budget: 65 pass, 0 FAIL, 6 not checked
    seed 2: io budget: 65 pass, 0 FAIL, 6 not checked
    seed 3: io budget: 65 pass, 0 FAIL, 6 not checked
    seed 4: io budget: 65 pass, 0 FAIL, 6 not checked

The flash clock register routes 1.379 ns to `USRMCLK` on every seed against 8 ns.
