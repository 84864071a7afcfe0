# Top-level testbench on the full-width design

Run: `make sim-top` (Verilator 5.046, `tb/top/top_tb.sv`, the five CI scenarios of `tests/cases/top/` in one simulation, `LINKS=20`, `CLOCK_STABLE_TIME` shortened to 250 monitor cycles by the testbench's parameter), on a copy of the working tree.
The copy held commit ff5364c and the uncommitted crossbar, sequencer and synchronizer edits that were committed later in 1cfe2c4.

## First runs: busy never fell

With the image's 10 ms `CLOCK_STABLE_TIME` the word and core domains stay in reset for 10 ms after the PLL locks, which costs 20 to 30 minutes of simulation at about 5 us a second.
The testbench tried to shorten it by writing the register through RGMII, and got no reply.
Two causes were found:

* The testbench's request set flag bit 0, the new-sequence flag that the replay model had removed from the protocol, and the board drops a request whose flags are not zero. The request now carries zero flags, and the testbench reads `ID` through RGMII at 21.7 us with status 0 and value 0x444D5558.
* `CLOCK_STABLE_TIME` lives in the core domain, which is itself held in reset until that time has passed, so no write can shorten it. The register's reset value is now a top-level parameter that only simulations change. The register's domain is listed as open (design review finding 22).

## Second run: accepts lost under drift

The smoke scenario alone passed (55 events, 237.8 ns), but in the run of all five the drift scenario and the smoke scenario after it failed (`3 passed, 2 failed`): events carried the crossing number of another accept, and some were missing.

    MISMATCH drift: processor 5 event 53 crossing 11 processor 5 (0 empty, 0 either-way): H0 crossing 10, expected 11
    MISMATCH drift: processor 6 event 54 crossing 43 processor 6 (0 empty, 0 either-way): H0 crossing 11, expected 43

The trigger launches `accept` and the two resets on the crossing clock, and the PLL aligns rising core edges with that clock's rising edges.
The timing unit sampled the pins on the rising core edge, so it sampled at the launch edge, and under the drift scenario's 100 ppm wander some accepts were seen a core cycle early or late.
The pins are now taken on the falling core edge, a quarter crossing from any launch edge, and retimed (commit 14a4baf).

| scenario | events before the fix | after the fix | latency at the pins, after |
|---|---|---|---|
| backlog | 123 of 123 matched | 123 of 123 | 274.5 ns |
| drift | mismatches from event 53 | 86 of 86 | 236.2 ns |
| event_reset | passed | 50 of 50 | 236.1 ns |
| faults | passed | 76 of 76 | 237.7 ns |
| smoke | 7 of 60 matched | 60 of 60 | 237.0 ns |

After the fix: `5 passed, 0 failed`, in 6 minutes including the build.
The maximum over all idle-link events, 274.5 ns, is within the 299.4 ns budget; it comes from the backlog scenario, where several crossings complete together and issue four core cycles apart.
Arrival phases covered 8 of 8 eighths of the core period in four scenarios and 5 to 8 of the word and output-symbol periods.

The same five scenarios gave the same event counts and latency figures in a clean clone of commit 80a02bc, where every edit of that working tree had been committed.

Not run: `make sim-long`, and any scenario at 22 links.

## Release tree: every group at 20 links, and the short scenarios at 22

Run: `.ci/run` on a clean clone of commit 73a765f with an empty home, which runs every top-level group at 20 links (`RESULT` lines and latencies below from its logs), and `make sim-top-short LINKS=22` on a second clean clone of the same commit.

| group | scenarios at 20 links | at 22 links |
|---|---|---|
| short | 9 of 9 pass | 9 of 9 pass |
| resets | 6 of 6 pass | not run |
| losses | 5 of 5 pass | not run |
| monitor (counters, spy capture, replay) | 3 of 3 pass | not run |
| flash (flash access, configuration sector, PHY management) | 3 of 3 pass | not run |
| power-up with a blank sector, with a bad CRC | 1 of 1 each | not run |

Latency at the pins, worst idle-link event of each scenario, against 299.4 ns:

| scenario | 20 links | 22 links |
|---|---|---|
| backlog | 287.1 ns | 290.8 ns |
| other short scenarios | 235.2 to 246.0 ns | 233.3 to 246.0 ns |
| every reset, loss, monitor and flash scenario | 240.6 to 246.4 ns | not run |

At 22 links the calibration windows of the drift and registers scenarios held busy for 9.92 to 13.88 us against the derived 21.76 us, and the window that `WINDOW_LIMIT` ends for 2.48 us against 3.50 us.
The 22-link run took 26 minutes 47 seconds including its build, and the CI check 41 minutes 2 seconds, both while four place-and-route seeds and the release simulations shared the machine.

## Full-length runs on the release RTL

Run: `make sim-long` inside `make release` on a clean clone of ba149f2 (20 links), 30 ms simulated in 9,223 s while the other release steps shared the machine.

    RESULT long_clock_stop PASS
    RESULT long_phy_management PASS
    scenario long_rate: 10217 accepts, 10217 events matched, 0 mismatched, 0 missing, 0 unexpected, 0 optional skipped, 0 cut by a reset
    scenario long_rate: latency at the pins 246.1 ns maximum over 7940 events (budget 299.4 ns)
    RESULT long_rate PASS
    3 passed, 0 failed

`long_clock_stop` matched 126 events with busy low again at 1639.6 us after the 1 ms stop, and `long_phy_management` 1,794 events, its worst pin latency 245.9 ns.

## Every group at 20 and 22 links after the faults at limits

`make sim-top-full` and `make sim-top-full LINKS=22` on clean clones of fbf9d48, whose RTL has the decisions right behind the expected accept, the derived buffer, queue and window limits, the link-counted `SKEW_TIMEOUTS` and the word-domain `LINK_DROPPED`. Commit 750244a rewrites one comparison loop of the builder as a generate loop for Icarus and was not run here.

| group | 20 links | 22 links |
|---|---|---|
| short (13) | 12 pass, `window_worst_case_next` fails | 12 pass, `window_worst_case_next` fails |
| resets (6) | 6 pass | 4 pass, `recovery_reset_ethernet` and `recovery_reset_word_left` fail (listed at 22) |
| losses (5) | 5 pass | 5 pass, with `link_in[20]` and `link_in[21]` hit |
| monitor (5) | 5 pass | 5 pass |
| flash (3) | 3 pass | 3 pass |
| power-up (2) | 2 pass | 2 pass |

    scenario lost_fragment_two: latency at the pins 270.8 ns maximum over 66 events (budget 299.4 ns)
    scenario backlog: latency at the pins 246.0 ns maximum over 99 events (budget 299.4 ns)
    MISMATCH window_worst_case_next: calibration window 1: busy high for 25.32 us, more than 20.59 us

At 22 links the worst latencies are 269.7 ns (`lost_fragment_two`) and 249.2 ns (backlog), and the window after the worst window keeps busy high for 26.56 us against 21.76 us. `window_worst_case_next` passed (17.76 and 18.20 us) on the tree with the new phase sequencer rule before the builder's change was merged, and failed on the builder's own tree at 22 links (26.56 us) without that rule; which change lengthens the window has not been found.
