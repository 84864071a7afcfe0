# Reset scenarios at 22 links

Runs of `make sim-top-full-resets` on 3f5678a (before) and a0f7a62 (after), at 20 and 22 links.
Tools: Verilator 5.046 and Icarus 13.

## recovery_reset_ethernet

The retry must straddle the release of the RGMII receive domain, which at 22 links came 2 ns after the start of its start-of-frame delimiter.

    frame start 571.308 us, receive domain released 571.366 us, start-of-frame delimiter 571.364 us
    MISMATCH recovery_reset_ethernet: the retry did not straddle the release of the receive domain

A build of 3f5678a with displays added showed that the testbench let go of its force on the Ethernet reset synchronizer's input at 571.308 us, and `reset_ethernet` fell at 571.356 us, 48 ns later instead of the two Ethernet cycles of the synchronizer.
Verilator keeps a released net at its forced value until the net's driver is next assigned, while Icarus restores the driver at once.
A two-module case with a 25 MHz driver, not kept in the tree, showed this in both simulators: the release at 1,212 ns took effect at 1,220 ns in Verilator, at the next driver edge, and at 1,212 ns in Icarus.
The reset controller assigns the synchronizer input on the 25 MHz monitor clock, so the hold ended up to 40 ns late.
The delay depends on the phase of the monitor clock when the hold ends, and that phase follows from the traffic and requests before it, so the scenario passed at 20 links and failed at 22 after `recovery_reset_core`.

The fix is in the testbench, because the RTL meets the Resets table of the specification.
A hold now ends by forcing the input low and releasing it two monitor cycles later, when the driver has been assigned.
The Ethernet hold ends 8 ns after the retry's `rgmii_rx_ctl` rises instead of at an edge of the testbench's data clock, which the host process could take one cycle later.
With the fix the receive domain is released 26 ns after the frame starts at both link counts, 30 ns before the delimiter.

## recovery_reset_word_left

An event on processor 7, which is placed on the left side, started 13.21 us before the left word reset and was cut one word short (158 of 159 words).

    MISMATCH recovery_reset_word_left: processor 7 event at 1320.764 us:        cut short

The testbench allowed an event that started up to 13 us before a word reset to end short.
An event takes 641 symbols (13.33 us) at 22 links against 585 (12.16 us) at 20, so at 22 links an event can be cut after 13 us.
No counter or flag of the design records a cut event, and neither the interface manual (Output events) nor the specification (Output buffer and transmitter, Resets) gives one, so the RTL was right.
The testbench now uses the length of one event for the link count of the build.
The same window serves the clock loss and the power-up reset.

## Results

| scenario | 3f5678a, 22 links | a0f7a62, 22 links | a0f7a62, 20 links |
|---|---|---|---|
| `recovery_reset_core` | pass | pass | pass |
| `recovery_reset_ethernet` | fail, release 2 ns after the delimiter | pass, release 30 ns before it | pass, release 30 ns before it |
| `recovery_reset_power_up` | pass | pass | pass |
| `recovery_reset_receive` | pass | pass | pass |
| `recovery_reset_word_left` | fail, one event cut short | pass, 77 matched, 8 cut | pass, 82 matched, 4 cut |
| `recovery_reset_word_right` | pass | pass, 61 matched, 6 cut | pass, 90 matched, 5 cut |

    frame start 571.308 us, receive domain released 571.334 us, start-of-frame delimiter 571.364 us
    6 passed, 0 failed

`recovery_reset_ethernet`, `recovery_reset_receive` and `recovery_reset_word_left` also pass as one simulation of their own on a0f7a62 at both link counts, where the Ethernet scenario first requests a calibration window and so reaches its reset at another phase.
The receive domain was again released 26 ns after the frame started.

The group was not run on 3f5678a at 20 links.
The RTL did not change, so `make lint` and `make verify` were not run.
