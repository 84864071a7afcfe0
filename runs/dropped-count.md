# Dropped fragments under a K27.7 stream

Runs: the two cases of `make link-dropped` (`tb/unit/link/dropped_count_tb.sv`, Verilator 5.046), once on the RTL of 626b7cc, once with only the Gray count of 0664a2b, once with only its 8-bit pending count, and on 0664a2b itself.
The two mixed versions were built from copies outside the tree and were not committed.
On the tree that adds this record, whose RTL is that of 0664a2b with the `WINDOW_LIMIT` default of 41d2d1d, these passed: `make link-unit` (decoder, ten receiver runs and both dropped-count cases), `make lint`, `make doc-check`, `make package-unit`, `make crossing-check` after `make synth`, `make builder-unit`, `make control-unit`, `make verify` (34 of 34), `make sim-top-short` (9 of 9, `registers` reading the new default of 935) and `make sim-top-monitor` (3 of 3).

An upstream module that repeats K27.7 with no comma between them stays aligned, since every symbol decodes without error, and the framer cuts a fragment at every symbol.
The testbench feeds such a stream to the framers of links 0 and 10, behind them the concentrator and the register file, and reads `LINK_DROPPED` of both links 10 us after the stream, three sweeps later.

| case, fragments cut | 626b7cc | Gray count only | 8-bit pending count only | 0664a2b |
|---|---|---|---|---|
| `paced`, symbols two and three word cycles apart, 1,999 | 67, 67 | 67, 60 | 1,999, 1,999 | 1,999, 1,999 |
| `fast`, symbols two word cycles apart, 2,999 | 17, 17 | 17, 17 | 2,999, 2,999 | 2,999, 2,999 |

    link 0: 2000 symbols, 1999 fragments cut, LINK_DROPPED 67
    FAIL link 0: LINK_DROPPED 67, fragments cut 1999

The count was lost in the register file.
The pending count of `LINK_DROPPED` was 3 bits wide (period 7), sized for one drop per fragment, and a stream drops 150 to 190 fragments between two visits of the sweep at 20 links, so whole periods were lost.
Its row is now 8 bits wide, like `LINK_DISCARDS`, which holds the 207 drops that can fall between two visits (specification, Register file).

The pulse synchronizer lost no pulse in these runs once the pending count was wide enough.
Cuts in a stream without commas are at least two word cycles (16.6 ns) apart, longer than a core cycle (12.5 ns), and the simulation has no metastability.
They still break the synchronizer's own rule of three core cycles (37.4 ns) between pulses, and a loss of alignment can cut a second fragment in the word cycle after a K27.7.
The FIFO therefore counts drops in the word domain and crosses the count as a Gray code, as it does for the committed count, and its core side gives one pulse per core cycle until it has caught up.

The crossing check finds the new synchronizers, and fails without their row in `constraints/crossings.csv`:

    match dropped count (synchronizer core.link[*].fifo.dropped_to_core, word -> core): 160 arcs into 20 instances, not routed
    FAIL  unlisted crossing word_left -> core: core.link[0].fifo.dropped_gray_TRELLIS_FF_Q_1 -> core.link[0].fifo.dropped_to_core.stage_TRELLIS_FF_Q.DI

Not run: place and route, so the 8.31 ns bound of the dropped count is not checked on routed delays, and any top-level scenario with a K27.7 stream or at 22 links.
