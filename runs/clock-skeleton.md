# Clock skeleton on the frozen pins

Run: `make skeleton` (yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1, ecppack), on the tree that froze the pinout.
The skeleton has all 67 top-level ports, a `DELAYF` and an `IDDRX2F` on each of the 22 inputs, an `ODDRX2F` on each of the 16 outputs, both PLLs, one `ECLKSYNCB` and one `CLKDIVF` per side and the `ECLKBRIDGECS`.

## Failures and fixes

The first elaboration stopped at `module clocking`: `clocking` is a SystemVerilog keyword, so the module is named `clocks`.
read_slang then knew none of the device primitives, and `read_verilog -lib` of the cell library lost their parameters (`parameter 'PLLRST_ENA' does not exist in 'EHXPLLL'`).
The flow passes the library to read_slang as a library file instead (`read_slang -v .../ecp5/cells_bb.v`), which keeps them.

Routing then failed on the bridge:

    ERROR: Unable to route edge clock source '$PACKER_GND_NET' to pin 'clocks.bridge.CLK1' using dedicated routing.

Both bridge inputs are routed on edge-clock wires, and a constant has none. `CLK1` is now tied to the PLL output as well, with `SEL` low.

The clock monitor first counted the PLL's `REFCLK` output, which nextpnr could not route to fabric:

    Warning: Failed to find a route for arc 2 of net clock_reference.
    ERROR: Routing design failed.

`clock_reference` is now the crossing clock pad net, which reaches the PLL on its dedicated input and the monitor on a global clock.

A later skeleton run showed the pad net on no global: nextpnr promotes a clock only from five clock loads, and the reference counter has four.
`clocks` now puts a `DCCA` between the pad and `clock_reference`, and nextpnr derives its constraint and gives it a global:

    Info:     Derived frequency constraint of 40.1 MHz for net clock_reference
    Info:     routing clock net clock_reference using global 7

The first planted long route, a chain of 48 exclusive-ORs on one word-to-core bit, was collapsed by synthesis to 5 ns, and the check passed it.
The gate is now a separate Verilog module that synthesis keeps as its own hierarchy (`setattr -mod -set keep_hierarchy 1 planted_gate`), so 32 gates stay 32 LUTs.

## Result

Packing put the edge clocks on dedicated routing with no fabric option:

    Info: Promoted 'clock_edge_left' to bank 6 ECLK0.
    Info: Promoted 'clock_edge_right' to bank 3 ECLK1.
    Info: Promoted 'clock_edge_right' to bank 2 ECLK1.
    Info: Promoted 'clock_edge_left' to bank 7 ECLK0.
    Info: placed PLL 'clocks.crossing_pll' at bel 'X2/Y94/EHXPLL_LL'
    Info: placed PLL 'clocks.ethernet_pll' at bel 'X125/Y4/EHXPLL_UR'

Routed, seed 1:

    Info: Max frequency for clock        '$glbnet$clock_word_right': 227.01 MHz (PASS at 120.25 MHz)
    Info: Max frequency for clock         '$glbnet$clock_word_left': 201.01 MHz (PASS at 120.25 MHz)
    Info: Max frequency for clock              '$glbnet$clock_core': 292.06 MHz (PASS at 80.16 MHz)
    Info: 	             IOLOGIC:      38/    224    16%
    Info: 	             CLKDIVF:       2/      4    50%
    Info: 	     TRELLIS_ECLKBUF:       4/      8    50%
    Info: 	        ECLKBRIDGECS:       1/      2    50%

The bitstream packed, with `PIOC.DIFFRESISTOR 100` on all 23 input pairs, `BANK.VCCIO 2V5` in banks 2, 3, 6 and 7 and `3V3` in banks 0, 1, 4 and 8.
The pinout check passed on the skeleton's ports.
The placement is in `skeleton-placement.png` (links green, processor gearing blue, clock cells yellow, the rest red).

## Planted long route

| run | word-to-core arrival | limit | crossing check |
|---|---|---|---|
| skeleton | 0.99 ns | 12.48 ns | pass |
| 48 exclusive-ORs, flattened | 4.98 ns | 12.48 ns | pass, chain collapsed |
| 32 kept gates | 17.35 ns | 12.48 ns | FAIL |

    FAIL  link parity (word -> core): 2 arcs, delay 17.35 ns, skew 16.55 ns, limit 12.48 ns, worst chain[32] -> left_sync_TRELLIS_FF_Q_2.DI

## Not checked

nextpnr-ecp5 0.11.1 writes no hold analysis, and it does not time the gearing cells against the edge clocks.
The ECLK-to-SCLK start-up sequence is in the skeleton but has not been simulated against the primitive models.
Nothing here has run on hardware.
