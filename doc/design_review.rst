Design review
=============

The plan was reviewed before any design work by working concrete cases
through it: rates, buffer depths, clock crossings, resources and pins. Each
finding below has its failing case, its severity, the fix taken into the
specification and the test or run that must show the fix. A second review of
the plan added findings 13 to 18, the model checking added 19 and 20, and
integration added 21 to 23, the top-level recovery scenarios added 24
to 28, a review of the 22-link change added 29 to 33, which hold at
20 links too, and a review of the output ports' mask memory and the
crossbar's joined halves (commits ``78c2cd6`` and ``d63a2cd``) added 34 to
38, and a review of the crossbar's eight lanes added 39 to 41. The last column names the test or run and says
whether it passed on the design as it stands (commit 14a4baf or later);
"open" means it has not yet been run.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Four word clocks, one per bank, need four ``CLKDIVF``. The device has
       two per side, each tied to one edge-clock index, and nextpnr puts the
       first edge clock of every bank on index 0, so two banks of one side
       claim the same divider and packing stops.
     - high
     - One ``ECLKSYNCB`` and one ``CLKDIVF`` per side, the second bank of a
       side fed through the neighbouring edge-clock path, and one crossing PLL
       reaching the right side through ``ECLKBRIDGECS``. Two word-clock
       domains.
     - Clock skeleton packed and routed on the frozen pins with every
       gearing cell (``make skeleton``, passed, ``runs/clock-skeleton.md``).
       Every seed of the full-size runs 4 to 8 routed and packed with one
       divider per side (``runs/pnr-full-size.md``), and so did every seed
       of run 13, the release run with every unit (ba149f2). Passed.
   * - 2
     - An event holds its buffer port for 21 slots, and issue was allowed
       every slot. After a 20 us timeout at 1 MHz about 20 crossings are
       complete, events n and n + 16 issue 16 slots apart, and five entries
       of one of them are overwritten with a good CRC. An event-counter reset
       right after an event for processor 0 does the same.
     - high
     - A write-busy flag per buffer port for the whole write time, and no
       issue to a busy port.
     - ``backlog_release``, ``backlog_release_timeout`` and
       ``event_reset_after_processor0`` in ``make verify``, with the
       port-claim assertion of ``tb/assertions``. Passed.
   * - 3
     - The latency table left out the wait for a slot boundary, the header
       write and read through a mid-die memory and the pipeline registers
       that placement adds. The worst case came to 283 to 333 ns against
       299.4 ns.
     - high
     - Issue in any core cycle with the slot counted from issue, header
       fields to the transmitter beside the buffer, and a budget in whole
       cycles at worst phase with every added register entered.
     - Pin latency in the ``make sim-top`` scenarios with arrival phases
       swept: 287.1 ns at most against 299.4 ns on 1d985ab (270.4 ns on
       4d89424), and 240.9 ns in the smoke scenario on the synthesized
       netlist of 9061263. On the release RTL (73a765f) 287.1 ns in the
       backlog scenario and 235.2 to 246.4 ns in every other top-level
       scenario at 20 links, 290.8 ns in the backlog scenario at 22 links,
       and 245.5 ns in the smoke scenario on the synthesized netlist of
       ba149f2. Passed on RTL and netlist. No simulation with routed delays
       has been made.
   * - 4
     - A bit error in an event number left a head that never became stale,
       so its link blocked, its FIFO filled in 128 events and busy never
       fell. A late fragment held across an event-counter reset did the same
       under modular comparison.
     - high
     - Alignment by crossing number within the window of outstanding
       accepts, discard of any head outside it, and an errored fragment kept
       only when both its numbers are the expected ones.
     - ``flipped_event_bit`` and ``late_fragment_event_reset`` in
       ``make verify``. Passed.
   * - 5
     - After a crossing-clock loss the local counters restart at zero while
       upstream keeps counting, so every later event was built with every
       link empty.
     - high
     - Busy and discard until a crossing-counter reset has aligned the
       crossing counter, then re-seeding of the event counter (amended by
       finding 13).
     - ``clock_stop`` (1 ms) in ``make verify``, and ``tb_recovery`` in
       ``make builder-unit``. Passed.
   * - 6
     - An upstream module that misses one accept numbers its next fragment
       with the missed event number, and matching by event number put its
       data from the following crossing into every later event.
     - high
     - Crossing number as the alignment key, with repeated mismatches
       counted as a slip.
     - ``upstream_slip`` in ``make verify``, and the faults scenario of
       ``make sim-top``. Passed.
   * - 7
     - One timeout can not serve both link skew and upstream queueing. At
       1 MHz random accepts leave every fragment of some crossings 10 to
       22 us late together.
     - medium
     - An empty flag at once for a head of a later accept, a skew timeout
       from the first fragment of the crossing, and a much longer delivery
       timeout from when the accept became the oldest.
     - ``random_1mhz`` (3,000 accepts) in ``make verify`` and the faults
       scenario of ``make sim-top``, which drops start characters. Passed. The
       10^6 accepts of ``make verify-long`` are ten runs of 100,000 with seeds
       1 to 10, side by side, because one run of 10^6 had not finished after
       three hours; its result is in the README.
   * - 8
     - A register access into a domain in reset or without its clock waited
       forever and blocked every later request. A reset between acknowledge
       and its synchronization replayed a FIFO read.
     - medium
     - A timeout with an error status, abandonment when the far reset is
       seen, and a far side that accepts no request until it has seen the
       request line low after its reset.
     - ``tb_control`` in ``make control-unit``: an access during a core
       reset returns status 2, and a core reset at every cycle offset of a
       FIFO-register read advances it at most once. Passed. At the top level
       ``recovery_reset_core`` ends a core-domain write and read with status 2
       during the reset, and ``recovery_loss_clock`` stops the crossing clock
       with accesses before and after. Passed.
   * - 9
     - Replay suppression kept one sequence number for all clients, so a
       retry could execute twice after another client's request, and the
       stored reply was assumed valid after a reset.
     - medium
     - The last sequence number and reply per client, each with a valid bit
       cleared by reset.
     - ``make model`` (replay model, passed) and ``tb_control``: two
       interleaved clients with a lost reply and a retry, and the first
       request after an Ethernet reset. Passed.
   * - 10
     - The transmitter read path from a mid-die memory to the edge is about
       4.8 ns of clock to output plus 4 to 5 ns of route, over the 8.32 ns
       word period.
     - medium
     - Memory output register and pipeline registers on the read path, with
       the first symbols taken from the header queue.
     - Out-of-context run of one output port with the buffer memory
       (``runs/output-ooc.md``): word clock 186.2 MHz against the 160 MHz
       aim. Passed. In the full-size runs the worst word-clock paths lie in
       the receivers, not on this read path, and in run 13, with every unit,
       both word clocks meet on all four seeds (123.7 to 131.9 MHz against
       120.24, ``runs/pnr-full-size.md``). Passed.
   * - 11
     - The crossbar as specified needs about 12 LUT4 per output, some 13,800
       LUTs rather than 8,600, so the image is about 54,000 LUTs.
     - low
     - Built as specified, with the recounted figure carried. Each port's
       multiplexer was later split by side of the die so that the full
       design could be routed, which adds an OR and a register a bit.
     - Out-of-context crossbar: 14,699 LUT4 at 20 links and 16,818 at 22
       before the split, 15,876 and 18,271 after it (``runs/output-ooc.md``,
       ``runs/ooc-units.md``). Run; the figure is above both the table and
       the recount.
   * - 12
     - nextpnr times no path between two PLL outputs or between a PLL and a
       ``CLKDIVF`` output, so no pointer crossing is ever checked.
     - low
     - Synchronizers on every crossing, a crossing table, and a script that
       fails any listed crossing whose routed delay or skew exceeds one
       destination period.
     - ``scripts/crossings_check.py`` catches a planted 17 ns route in the
       skeleton and planted unlisted and hidden crossings in routed
       excerpts, and identifies each crossing by the synchronizer or memory
       it enters. Every routed crossing of runs 6 and 7 is within its bound
       (``runs/crossing-check.md``), and so is every one of run 8 and of
       the four seeds of run 13, the release run with every unit (37 rows
       each, ba149f2). Passed.
   * - 13
     - After a crossing-clock loss busy stays up until the event counter is
       re-seeded, but re-seeding without an event-counter reset needs an
       accepted crossing, and the trigger sends no accepts while busy is
       high. The board waits for host action.
     - high
     - Busy falls once the clock, the links and the crossing counter are
       good. Accepts that arrive before the event counter is seeded are
       queued unnumbered and numbered from the first crossing that every link
       delivers with one event number.
     - ``busy_release_unseeded`` in ``make verify`` and ``tb_recovery``
       in ``make builder-unit``. Passed.
   * - 14
     - One header register per transmitter is overwritten when two events
       wait for one busy processor link (events 32, 0 after an event-counter
       reset, then 16, with 22 links), so one event leaves under another's
       header with a good CRC.
     - high
     - A header queue per transmitter as deep as the buffer's event
       capacity, with a bypass when the link is idle.
     - ``header_queue_reset_20`` and ``header_queue_reset_22`` in
       ``make verify``, the header-queue assertion, and three waiting headers
       in ``make output-unit``. Passed.
   * - 15
     - Discarding a corrupt fragment could advance the FIFO read pointer over
       entries that an issued event had not yet read, so the event got the
       corrupt data under a good CRC.
     - high
     - The slot travels in the descriptor and the event record, and the FIFO
       frees slots in order, after earlier issued reads have finished.
     - ``discard_during_read`` in ``make verify`` with the slot-free
       assertion, ``tb_fifo_traffic`` in ``make builder-unit``, and the
       planted fault of the alignment model. Passed.
   * - 16
     - Two events issued fewer than four cycles apart read one link FIFO in
       the same cycle.
     - high
     - At least four core cycles between any two issues.
     - ``close_issues`` in ``make verify`` with the issue-spacing
       assertion. Passed.
   * - 17
     - A queue-depth limit does not bound the age of an outstanding accept.
       An accept one orbit after another at the same crossing matched the
       older one's fragments.
     - high
     - An age limit from arrival, below one orbit, closes an accept however
       long it has been the oldest.
     - ``age_limit_orbit`` in ``make verify``. Passed.
   * - 18
     - A delayed duplicate of an older request was executed again after a
       newer one, because it was compared only for equality.
     - medium
     - Sequence numbers compared modulo 2^16: newer executed, equal answered
       from the stored reply, older dropped. A new-sequence flag starts a new
       sequence.
     - ``make model`` (replay and replay-lag, passed) and the delayed
       original of request 5 in ``tb_control``. Passed.
   * - 19
     - The alignment model found that a comparison registered in the cycle
       of a pop still holds the popped head, so the next fragment was
       discarded unread, and that a late fragment arriving while no accept is
       outstanding was never compared and matched an accept one orbit later.
     - high
     - A popped link's comparison is ignored for two cycles and its part in
       the decision for three, and a head that arrives with no accept
       outstanding is discarded.
     - Model runs ``alignment-pop`` and ``alignment-empty-queue`` keep the
       counterexamples; ``discard_then_compare`` and
       ``stale_head_empty_queue`` in ``make verify``. Passed.
   * - 20
     - The replay model found that a new-sequence flag checked before the
       sequence number let the retry of every first request execute twice, and
       that a delayed flagged copy rewound the entry. It also showed that
       upstream modules holding fragments for a whole orbit break alignment by
       crossing number whatever the age limit.
     - high
     - The flag is removed, equality is checked first and a restarted client
       uses a new source port. Upstream hold time is bounded at 3500
       crossings in the interface.
     - ``make model`` (replay-flag-retry, replay-flag-duplicate and
       alignment-collisions); ``tb_control``. Passed.
   * - 21
     - The trigger inputs were sampled on the rising core edge, which the PLL
       aligns with the crossing-clock edge on which the trigger launches them.
       Under crossing-clock drift the top-level testbench saw accepts lost and
       later events carry an earlier crossing.
     - high
     - Trigger inputs are taken on the falling core edge, a quarter crossing
       from any launch edge, and retimed.
     - Drift scenario of ``make sim-top-full``, which failed before the fix and
       passes after it.
   * - 22
     - ``CLOCK_STABLE_TIME`` is held in the core domain, which stays in reset
       until that time has run out, so it can not be written when it matters.
       A write before the first release returns status 2.
     - medium
     - The register is held in the Ethernet domain beside ``CONTROL`` and
       reset only at power-up. A handshake synchronizer carries it to the
       clock monitor (specification, Register bus).
     - Top-level testbench, built with the 10 ms default, writes 250 before
       the first release, reads it back and sees the core released between
       23.4 and 38.7 us (``make sim-top``). It failed with status 2 before
       the fix and passes after it.
   * - 23
     - The descriptor store of each alignment FIFO in distributed memory made
       the FIFOs 19,000 LUTs against 8,000.
     - medium
     - One more memory block per link holds the descriptors, with a prefetch
       register, so the FIFOs take 60 memory blocks against 40 in the
       resource table.
     - ``tb_fifo_traffic`` in ``make builder-unit`` and the out-of-context
       FIFO run (``runs/builder-ooc.md``, 288 logic cells a link). Passed.
   * - 24
     - After a core reset, and after an Ethernet reset, a calibration window
       opened that no one requested whenever the level toggled by
       ``CONTROL`` bit 2 was set: the Ethernet reset cleared the level, and
       the core side's synchronizer left its reset value only after the
       comparison had started.
     - medium
     - The level is cleared only at power-up, and the core side compares it
       only from the third cycle after its reset.
     - ``recovery_reset_ethernet`` and ``recovery_reset_core`` in ``make
       sim-top-full``, which showed the window before the fix and pass after it.
   * - 25
     - An event already on the wire when a core reset cuts the crossbar's
       write into its buffer is sent to its end with the stale entries and a
       good CRC, so the processor can not tell it from a good event.
     - high
     - The write side holds a level (``writing``) from the first entry of
       an event to the memory write of its last, and a core reset holds it
       until the reset ends. The transmitter inverts the CRC of the event in
       progress if it sees the level when the reset arrives and no header is
       queued behind the event. A reset in the five core cycles after the
       last write can give either CRC (specification, Output buffer and
       transmitter).
     - Seen in ``recovery_reset_core`` and ``recovery_trigger_in_reset`` of
       ``make sim-top-full``. ``make output-unit`` resets the core domain while
       an event already on the wire is still being written, on one processor
       of each side, and 1.6 us after the last write of another event still
       on the wire. The cut events must arrive with the inverted CRC and the
       other with its own. The two cut cases fail on the design without the
       fix. Passed.
   * - 26
     - An event-counter reset sent while the core domain is held in reset is
       counted in the H1 count once for each core cycle of its pulse.
     - medium
     - The register that retimes ``event_reset`` is reset with the core
       domain, so an event-counter reset that arrives while the core domain
       is in reset is neither counted nor acted on (specification, Resets).
     - ``recovery_trigger_in_reset`` in ``make sim-top-full``. Before the fix the
       port assertion saw the count step from 5 to 7 in reset and every
       later event carried a count two above the model's. After it the 35
       events after the return carry count 5, as the model expects. Passed.
   * - 27
     - The specification gives no outcome for a reset of the RGMII receive
       domain alone. Held alone, it lets the Ethernet side read 5 to 13 stale
       words from the receive crossing memory while the write side is in
       reset.
     - low
     - The receive reset is synchronized back to the Ethernet clock, and the
       read side holds its pointers at zero while it is asserted, as every
       dual-clock FIFO does. The specification's Resets table has a row for
       the RGMII receive domain.
     - ``recovery_reset_receive`` in ``make sim-top-full``. The port assertion on
       the receive words reported 12 stale words before the fix and none
       after it, and the retry straddling the release is answered from the
       client table. Passed.
   * - 28
     - The fix of finding 26 held only the event-counter reset's sample in a
       core reset. A crossing-counter reset and an event-counter reset
       launched together on the crossing edge 12 ns before the core
       domain's release were both still high at the first falling edge after
       it, but the crossing-counter reset was also taken on the releasing
       edge: the crossing was numbered there, while the event-counter reset
       in the same crossing was dropped. H1 then counted one event-counter
       reset fewer and one resynchronization more than the model.
     - medium
     - Both samples, and the previous crossing-counter sample that finds its
       first cycle, are held low in a core reset, so that pulses launched
       together are taken in the same crossing (specification, Resets).
     - ``recovery_reset_core`` in ``make sim-top``, whose second release has
       the pulses launched 12 ns before it. Before the fix every event after
       that release carried H1 count 2 and resynchronization count 1 against
       the model's 3 and 0, and the Ethernet and power-up scenarios that
       follow it in the same simulation inherited the wrong count. On
       ba149f2 both releases pass.
   * - 29
     - A lost fragment on the slowest link delays the next event past the
       budget. The link misses crossing e, and when its fragment for e + 1
       arrives, e is decided with that link empty and e + 1 is issued four
       core cycles later: 253 + 49.9 = 302.9 ns at worst phase against
       299.4 ns. Two lost crossings in a row give 352.8 ns.
     - high
     - Consecutive events are decided in consecutive core cycles, while the
       crossbar's read slots keep their four-cycle spacing. The latency
       table has a row for an event right behind another.
     - ``lost_fragment_one`` and ``lost_fragment_two`` in ``make sim-top-full``
       at 20 and 22 links, with the arrival phase swept. On bd0e397 two lost
       fragments in a row reached 344.9 ns. With the FIFO presenting two
       descriptors behind its head and the builder deciding the next two
       accepts in the following cycles (fbf9d48) the worst is 270.8 ns at 20
       links and 269.7 ns at 22, and the backlog scenario 246.0 ns. Passed.
       Three lost fragments in a row still take four cycles each (327.9 ns by
       the latency table), and ``lost_fragment_three`` measures 372.4 to
       396.1 ns at 20 links on b03dd0d, a listed miss. In ``make release
       LINKS=22`` on bbe7b54 (run 29) the worst is 259.6 ns behind one lost
       fragment and 271.3 ns behind two, and ``lost_fragment_three`` 395.6 ns.
   * - 30
     - ``WINDOW_LIMIT`` (802 crossings, 20.01 us) is below the window's own
       bound with a jump (20.13 us at 20 links). At 22 links a neighbour
       still acquiring (20.51 us) or one more tap of drift per side (2,410
       word cycles against 2,406) also passes it. A cut window sends walking
       receivers back to their old centres.
     - medium
     - The default limit is derived from ``LINKS`` with margin for a jump,
       an acquiring neighbour and edges four taps from their first probes.
     - The default is ``default_window_limit(LINKS)``, 935 crossings at 20
       links and 984 at 22. ``window_worst_case`` (a jump from its first probes
       with edges four taps out) passes at 20 and 22 links in ``make
       sim-top-full`` on fbf9d48 and fails with the limit planted at 300. The
       next window after it keeps busy high for 25.32 us at 20 links and
       26.56 us at 22 against the count of 20.59 and 21.76 us on fbf9d48,
       because two receivers kept eye widths from acquisition runs clipped at
       the end of the delay line. With such widths marked partial (027c123,
       specification, Tracking) ``window_worst_case_next`` takes 11.12 us at
       20 links and 14.44 us at 22. Both pass again at 22 links in ``make
       release LINKS=22`` on bbe7b54 (run 29). Passed.
   * - 31
     - A buffer watermark of 9 events does not fit the buffer at 22 links.
       The buffer holds 11 events, and the watermark needs one more event in
       the busy reaction time and two in flight, 12 in all. The twelfth event
       finds its port not ready and every later event waits behind it.
     - medium
     - The default watermark is ``buffer_capacity(LINKS)`` less 3, with an
       assertion that no issue waits on a full buffer.
     - The concentrator cases at 22 links and ``buffer_watermark_high_22``,
       which must fire the ``issue_on_full_buffer`` assertion, in ``make
       verify``: passed. ``long_densest_trigger`` at 22 links first lost an
       event to a full accept queue. With the queue watermark derived as 40
       and the ``accept_on_full_queue`` assertion it passed (2,125 events
       matched) on the tree before the builder change, and passed again in
       the ``make sim-long`` of ``make release LINKS=22`` on bbe7b54 (run 29).
       Passed.
   * - 32
     - ``SKEW_TIMEOUTS`` adds 1 when one skew timeout flags two links empty,
       while the interface manual and the concentrator testbench's monitor
       add 2.
     - medium
     - The register and the manual must agree.
     - The count adds one per link flagged empty. ``skew_two_links`` in ``make
       verify`` (failed with the old rule) and ``skew_timeout_pair`` in ``make
       sim-top-full`` at 20 and 22 links, which reads the register back, on
       bd0e397, and at 22 links in ``make release LINKS=22`` on bbe7b54 (run
       29): passed.
   * - 33
     - An upstream that repeats K27.7 without commas is never declared lost,
       the framer cuts a fragment every symbol and ``dropped`` pulses every
       20.8 ns, faster than the pulse synchronizer's three core cycles, so
       ``LINK_DROPPED`` counts too few exactly when the link misbehaves.
     - low
     - Dropped fragments are counted in the word domain and the count
       crosses Gray-coded, as the FIFO's committed count does.
     - ``make link-dropped``, K27.7 through two framers, the concentrator and
       the register file: 1,999 and 2,999 counted, against 67 and 17 on the
       old path, where the register file's 3-bit pending count lost them.
       ``start_run`` in ``make sim-top-full`` at 20 and 22 links on bd0e397,
       and at 22 links in ``make release LINKS=22`` on bbe7b54 (run 29):
       passed.
   * - 34
     - The tail memory's 512 x 36 block set ``REGMODE_A`` to ``NOREG``. The
       low half of the read leaves on ``DOA``, which nextpnr times with port
       A's setting, 4.85 ns from the clock, and the port's word clock out of
       context fell from 203.2 to 136.6 MHz against its aim of 160 on that
       path. If the block follows port A's setting, the low half arrives a
       word cycle early and one mask byte of every event is sent from the
       next tail word, with a CRC over the wrong byte.
     - high
     - ``OUTREG`` on both ports of the 36-bit form, and the cell model
       refuses the form with two settings (``d8a5af8``).
     - The transmitter unit of ``make ooc`` on ``d8a5af8``: word clock 210.0
       MHz against 160, passed. What the block does with two settings has
       not been seen on a device.
   * - 35
     - A word reset whose hold refuses a port's issue, or clears its pending
       tail, leaves the tail words of that event on the bus with nothing
       waiting for them, and the ``tail_expected`` assertion fires. Nothing
       is written and no data is wrong.
     - low
     - The assertion is not checked for a tail refused or cut by the hold.
     - ``tail_tb`` in ``make output-unit`` (two ports on one tail bus, the
       crossbar's issue 0 to 6 cycles after the decision, word resets of 2
       to 12 word cycles from A - 2 to A + 9 and core resets from A - 1 to
       A + 9), which fails on the assertion without the exemption: passed.
   * - 36
     - The idle read of word 0 at the oldest entry's number can meet the
       write of word 0 of a new entry into an empty queue, across the two
       clocks. The data is never used, but the block's behaviour in such a
       collision is not documented.
     - low
     - Outside a header the transmitter reads word 3, which is never
       written (``d8a5af8``).
     - ``make output-unit`` and the ``tail_written_first`` assertion, which
       ``make output-unit`` sees fail with the tail bus sixteen core cycles
       late, on ``d8a5af8``: passed.
   * - 37
     - The builder decides on a registered copy of a port's ``ready``, so a
       word reset that begins in the cycle before the decision meets the
       port's issue after the hold has dropped ``ready``. The hold refuses
       the issue as it should, but the ``issue_ready`` assertion fired.
     - low
     - The assertion is not checked while the port is held.
     - ``tail_tb`` ``word_reset`` in ``make output-unit``: passed.
   * - 38
     - ``make output-unit`` ran its testbenches with Verilator's error limit
       raised and judged them by the testbench's own pass line and exit
       status, which stay clean when an RTL assertion fails, so a failed
       assertion in the ports passed unseen.
     - medium
     - Every unit run of the output testbenches fails on any ``%Error`` in
       its log.
     - ``make output-unit`` fails with the ``tail_expected`` exemption of
       finding 35 taken out: seen.
   * - 39
     - Two lane-mates decided one cycle apart by the builder's fast path.
       Link 7 loses its fragment of event 8 and an event-counter reset makes
       the next accept event 0, so both complete on one arrival. The fast
       path compared whole processor numbers and read port 0's ready from
       before event 8's claim. The lane switched to port 0 in the middle of
       event 8, which left with no data, and port 8 stayed write-busy until
       a core reset, holding off both ports.
     - high
     - The fast path compares the three low bits of the event numbers, so
       lane-mates always take the slower path (Events right behind another).
     - Concentrator case ``lane_event_reset`` in ``make verify``, which
       failed on the lanes without the fix (17 events for 30 accepts):
       passed.
   * - 40
     - The lanes' burst in ``output_tb`` gave processors 5 and 6 one more
       event, so the planted memory errors of the next step landed on an
       event already sent and the unit run failed.
     - medium
     - The burst runs after the planted errors are counted, with a drain
       behind it.
     - ``make output-unit``: passed.
   * - 41
     - Synthesis merges the ``entry`` and ``memory_data`` registers of the
       two ports of a lane, since they register the same data, so one
       register drives buffer memories at both edges of the die.
     - low
     - None. The path is register to register with no logic, and the two
       merged stages let placement split the crossing. Timing is judged by
       the full-size runs.
     - Run 29 (``make release LINKS=22`` on bbe7b54) meets every clock on
       all four seeds. Run 30 (bbe7b54 at 20 links) misses the core clock on
       seed 1 and the Ethernet clock on seed 4. The worst path of no clock on
       any seed of the two runs goes through the merged registers. Passed at
       22 links.
