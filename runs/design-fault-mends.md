# Seven design faults and their mends

Seven faults were found in the RTL of 784f46b by reading it against the
specification, the interface manual and the clock plan. Each is mended at its
cause, and each has a test in the project's own testbenches that fails on
784f46b and passes on the mended tree. The image was then laid out again at
both link counts (run 34 of `runs/pnr-full-size.md`).

| fault | cause | mend | test, on 784f46b | on the mended tree |
|---|---|---|---|---|
| the event counter is never seeded after a core reset when every head arrives in one core cycle, and a lower link ready in the decision cycle loses its number | the reference path of the builder is a stage longer than the path of `side_done`, so the decision fires with `reference_found` low and `reference_ok` left from a cycle with no clean link | an unnumbered accept is decided only once the reference covers the lowest clean links of the decision cycle (`side_steady`), and its links are compared with the lowest clean number straight from the side registers (c40c22d, e81cfb1) | `resync_common_head_20/22`: events 0, 1, 2 on processors 0 to 2, H3 every link, no seed; `resync_lowest_link_20/22`: link 1's number taken | events 5000 to 5002 on processors 8 to 10, H3 zero, H1 and `RESYNCHRONIZATIONS` one higher; link 0's number taken |
| `STATUS` bit 0 stays set after the crossing clock stops | the monitor counted a divider on the PLL's core output, which the PLL model keeps running | the monitor counts a 4-bit divider on the pad, brought to a global clock through a `DCCA` (562c7c3, 74e2e0b) | `recovery_loss_clock`: bit 0 set in every read within 20.5 us of the stop | bit 0 clear at the first read, 5 us after the stop |
| the event spy never sets word 5 bits 4 to 6 and never freezes on conditions 2 and 3 | the spy took the counter pulses at the crossbar issue, but the builder raises them in the cycle after `announce` | each event carries its skew, delivery and slip flags through the held queue to its issue (91d3cea, 80242aa) | `spy_flags_20/22`, `spy_flags_waiting_20/22`, `spy_flags_age`: bits clear, spy still armed | flags in the event's own block, freezes with causes 4 and 5 |
| a reset of one side of a counter pulse synchronizer adds a count when the count so far is odd | the source toggle took the word reset and the destination stages the core reset | the toggle has no reset and the destination stages take the power-up reset only (bf3a5b0) | `make synchronizer-unit`: 21, 22, 43, 44; `counter_reset_core_20/22`, `counter_reset_word_20/22`: `LINK_FRAGMENTS` 22 after 21 | 21, 21, 42, 42; every count kept |
| a head popped for an event and discarded in the same cycle | the decision popped `ready`, a cycle older than the comparison that made `discard`, and `pop_read` left out the discarded links | a head that a decision takes is read for the event and not counted as discarded, the events right behind drop links discarded before them, and two assertions that can fail replace one that could not (33d3057) | `link_enable_churn_20` (seeds 9, 10), `_22` (seeds 3, 4): the FIFO's read assertion fires | no assertion; every fragment read for an event or counted in `LINK_DISCARDS`, `LINK_EMPTY` equal to the events sent |
| a request with a wrong UDP checksum is executed | `frame_receive` checked the IPv4 header checksum only | the UDP checksum, with its pseudo-header, is summed as the frame arrives and a wrong nonzero sum drops the request (d5485d8) | `tb_control` checksum cases: the write of 99 to `QUIET_TIME` answered and taken | no reply and `QUIET_TIME` unchanged; zero, correct and 0xFFFF checksums executed |
| the clock plan's gearing start sequence is not in the design | the top level tied `crossing_pll_reset`, `edge_stop` and `divider_reset` to 0 | the reset controller runs the sequence at power-up and after every fall of the clock's good state (678cf18, 8f8504a) | the start-up checker of `recovery_loss_clock`: straight from the PLL reset to released word domains, no sequence after the stop | a full sequence at power-up and after the stop, each step at least two monitor cycles |

The tests run in `make test`: the concentrator cases in `make verify`, the
synchronizer in `make synchronizer-unit`, the checksum cases in `make
control-unit` and the clock cases in `make sim-top` (`recovery_loss_clock`).
`recovery_loss_clock_locked`, in which the PLL also keeps its lock flag while
the clock is stopped, runs in `make sim-top-full` only, since it takes 131 s.

## The core domain's power-up reset in simulation

On 8f8504a `make sim-top-full` failed `spy_capture` at both link counts
(`SPY_EVENT_SETUP` and `SPY_INPUT_SETUP` read 0 against their defaults 0x200
and 0x1B00) and `counters` at 22 links (`ACCEPTS did not move across the
snapshot in traffic`), though each had passed on the spy-flag and
synchronizer mends alone. Traced on 8f8504a at 22 links with prints added to
a scratch copy of the RTL:

- No write reached the spy settings before the check, and `reset_power_core`
  was low at the first five core clock edges (2.658 to 2.707 us) and never
  rose. Since 8f8504a the crossing PLL is held in reset until the power-up
  count ends, so the core clock starts only after `reset_monitor` has
  fallen. The core domain's reset synchronizer asserts on the rise of its
  input or at a clock edge with its input high; it saw neither, so in
  simulation its stages kept the simulator's initial zeros and no register
  reset only at power-up took its reset value. The spy settings, which have
  no initial value, stayed 0; the register file's settings have one and
  were unaffected. On the device the configuration leaves every flip-flop at
  its reset value, so the synchronizer starts asserted there.
- `counters`: between the first and the last read of `ACCEPTS` in the
  request around the snapshot (host visits of the counter at 911.6 and
  915.8 us) no accept arrived: the accepts came at 910.95, 911.50 and then
  916.22 us. The counter counted each of them. The check rested on random
  accepts at 1 MHz falling into a window of about 4 us.

12fec49 gives the synchronizer's stages the initial value 2'b11, the state
the device's configuration gives them, and binds a checker to the core
register file, the spy buffers and the timing unit that requires the
power-up reset to be high at each one's first clock edge (its planted case,
a reset released before its clock starts, is refused in `make
sim-reset-checkers`). The snapshot in traffic now sends an accept every
microsecond while its request is in flight and busy is low. With both,
the monitor group passes at 20 and 22 links. `make netlist-compare` finds
the synthesized netlists of 12fec49 equal to those of 8f8504a at both link
counts, every port, cell, connection and named net, with only `src`
attributes differing (364 at 22 links, 348 at 20), so run 34's place and
route is that of 12fec49.

## Out-of-context timing

Each mend was timed on its unit alone at 22 links, seeds 1 to 3
(`make ooc LINKS=22 OOC_UNITS=...`), against the unit's aim. The builder was
measured once with each of its two mends, not with both together.

| unit, clock (aim MHz) | 784f46b | mended | change measured |
|---|---|---|---|
| builder, core (107) | 143.1 / 140.8 / 137.4 | 141.3 / 129.0 / 136.6 | seeding and pop mends |
| builder, core (107) | 143.1 / 140.8 / 137.4 | 141.0 / 132.2 / 144.8 | flags carried with the event |
| spy, core (107) | 143.7 / 148.6 / 149.3 | 152.5 / 148.7 / 145.7 | flags carried with the event |
| control, Ethernet (167) | 164.7 / 163.5 / 166.4 | 163.6 / 163.6 / 169.4 | UDP checksum |

`make control-ooc` on seeds 1 to 6 gave 171.4, 169.2, 170.1, 165.7, 176.6 and
155.8 MHz before the checksum and 162.6, 159.4, 174.5, 167.7, 152.2 and
164.5 after. Its worst path on seed 5 runs from `byte_data`, to which the
checksum adds eight loads; on the other seeds it lies outside `frame_receive`.

The builder grew from 6,972 to 7,463 LUT4 with the seeding and pop mends and
to 7,185 with the flags alone; the control unit from 7,974 to 8,073. The
pulse synchronizers' data paths are unchanged, and about 228 destination
flip-flops moved from the core reset to the power-up reset.

## Left as they are

- An unnumbered accept whose only clean link goes down after the reference
  is found keeps that link's number instead of taking its own index.
- A pulse in the cycle in which the source side's reset is asserted may or
  may not be counted, and the alignment FIFO's dropped count can lose up to
  about four drops in flight when both of its sides are reset.
- If `SLIP_THRESHOLD` is written in an event's decision cycle, the event's
  slip flag can differ from its `LINK_SLIPS` pulse.
- The first event after a core reset or a clock loss can be decided three
  core cycles later than a numbered one (290.4 ns by the latency table).
- The uncorrectable field of `PROCESSOR_ECC` is not tested through a one-sided
  reset, since a double error inverts the event's CRC, which the concentrator
  bench reports as a failure. It shares its synchronizer with the corrected
  field, which is tested.
- The position of the clock stop within the monitor's 256-cycle window is not
  varied, so the worst case of the 20.5 us bound is not reached.
