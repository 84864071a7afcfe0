Specification
=============

Every input link delivers one fragment per accepted crossing. A link receiver
samples the line, decodes it and writes each fragment into the link's
alignment FIFO, with a descriptor of the fragment in a small queue beside it.
The event builder keeps a queue of the accepts received from the trigger and
compares the oldest outstanding accept with the head descriptor of every link.
When every enabled link is ready or flagged empty, the builder issues the
event to the output buffer of processor n mod 16. The crossbar then copies the
link FIFO entries of the event into that buffer, and the processor's
transmitter sends the event on its link. Formats and registers are given in
the interface manual (``doc/interface.rst``).

Units and clocks
----------------

=================  ===========  ========================================  =====================
Clock              Frequency    Source                                    Logic
=================  ===========  ========================================  =====================
crossing clock     40.08 MHz    LVDS input, LLC PLL reference             clock monitor divider
edge clock         240.48 MHz   crossing PLL, VCO 480.96 MHz / 2          IDDRX2F, ODDRX2F
word clock, left   120.24 MHz   CLKDIVF / 2 of the left edge clock        links 0-9, 20; processors 0-7
word clock, right  120.24 MHz   CLKDIVF / 2 of the right edge clock       links 10-19, 21; processors 8-15
core clock         80.16 MHz    crossing PLL, VCO / 6                     FIFO read sides, event builder,
                                                                          crossbar, buffer write sides,
                                                                          timing unit, counters
Ethernet clock     125 MHz      Ethernet PLL from the 25 MHz oscillator   MAC transmit, UDP, register bus
RGMII receive      125 MHz      PHY, PCLK input                           MAC receive front end
monitor clock      25 MHz       oscillator, no PLL                        power-up reset, clock monitor,
                                                                          busy output
=================  ===========  ========================================  =====================

The right edge clock is the left one carried across the die by ``ECLKBRIDGECS``,
so one crossing PLL serves both sides. The two word clocks share a frequency
but are separate domains. nextpnr times no path between two PLL outputs, or
between a PLL output and a ``CLKDIVF`` output, so every transfer between
domains goes through a synchronizer or a dual-clock FIFO and is listed in
the clock crossing table below.

A crossing lasts two core cycles. The timing unit keeps a crossing phase,
which a crossing-counter reset sets so that the first core cycle of each
crossing is phase 0. Trigger inputs are sampled in I/O registers on every core
cycle and acted on in phase 0. Until the first crossing-counter reset after a
reset of the core domain, the phase and the crossing number are not aligned,
and busy is raised.

Resets
------

Each domain has its own reset, asserted asynchronously and released on its own
clock after two synchronizer stages (``reset_synchronizer``). In the word
domains every receiver, phase sequencer and output port passes the side's
reset through a synchronizer of its own and is released two word cycles after
it, because a single register cannot drive the 2,760 word-domain loads of a
side in a word cycle. The alignment FIFOs already release their word sides the
same two cycles later. The reset controller and the clock monitor run on the
25 MHz monitor clock, which has no PLL, so they keep working while the crossing
clock is missing. A port never accepts a transfer while the logic behind it is
in reset.

The counts that cross into the core domain as toggles (``LINK_FRAGMENTS``,
``LINK_CRC_ERRORS``, both fields of ``PROCESSOR_ECC`` and ``CLOCK_LOSSES``)
take no domain reset. The source toggle of each ``pulse_synchronizer`` starts
at zero from configuration and is never cleared, and its destination stages are
cleared only by the power-up reset. A reset of the source or the destination
alone therefore neither adds nor removes a count. The source makes no pulse
while it is in reset, and a pulse made while only the core domain is in reset
is counted, because the pending counts of the register file have no reset.

The crossing clock is judged at its pad, which drives a global clock as well
as the PLL's reference. A 4-bit divider on the pad clock, which has no reset,
toggles its top bit every 8 crossing periods. The monitor domain synchronizes
that bit and counts its changes in windows of 256 monitor cycles (10.24 us,
51.3 changes nominal). The clock is present when a window holds 46 to 57
changes, so a stopped clock, or one far from its frequency, is seen within two
windows even if the PLL still reports lock or its outputs run on. The clock is
good when it is present, the PLL reports lock, and both have held for
``CLOCK_STABLE_TIME`` monitor cycles. A good clock that stops being present or
locked is counted as a loss (``CLOCK_LOSSES``).

==========  ===============================================  ==========================================
Domain      Held in reset while                              Seen by its neighbours
==========  ===============================================  ==========================================
monitor     the power-up counter runs (64 cycles)            nothing: every other reset follows it
word left,  monitor reset, crossing clock not good,          the FIFO read side sees empty descriptor
word right  start sequence not at its last step,             queues; the header queues stop; the builder
            ``CONTROL`` bit 1                                flags the side's links empty until they
                                                             have acquired again
core        monitor reset, crossing clock not good and the   receivers keep acquiring; FIFO write sides
            16 monitor cycles after the start sequence       stop writing and drop the fragment in
            releases the word domains, ``CONTROL`` bit 0     progress; transmitters finish the event in
                                                             progress from the buffer and then send idle
Ethernet    monitor reset, Ethernet PLL unlocked             a register access in flight is abandoned;
                                                             client table valid bits cleared
RGMII       Ethernet reset, and two receive cycles after it  the Ethernet side of the 16-word receive
receive                                                      memory holds its pointers at zero and
                                                             reads no word. A frame cut by the reset
                                                             gets no end marker and is dropped when
                                                             the next frame starts
==========  ===============================================  ==========================================

When the crossing clock is good, at power-up or after a loss, the reset
controller runs the start-up sequence of the clock plan (Clock and reset plan,
Start-up and resets). Its last step releases the word domains, so that the
receivers start to acquire, and the core domain follows 16 monitor cycles
later. The crossing PLL is held in reset only during the power-up count.

The ``busy`` pin is driven by a register in the monitor domain. It is high
during the monitor reset, while the core domain is held in reset, and while the
timing unit's busy output, synchronized by two stages, is high. The timing
unit's busy register resets high, so busy rises as soon as the core reset is
asserted and stays high for as long as the crossing clock is missing. After the
clock returns, busy falls once every enabled link is aligned, a
crossing-counter reset has aligned the crossing counter and no other source is
set. It does not wait for the event counter to be seeded, because the trigger
sends no accepts while busy is high and no event could then seed the counter.
Bit 3 of ``BUSY_MASK`` masks only the core domain's copy of the clock fault, so
busy stays high while the core domain is in reset whatever the mask.

The event-counter-reset count and the resynchronization count of H1 are kept
in core-clock registers that only the monitor reset clears, so they survive a
reset of the core domain. An event-counter reset that arrives while the core
domain is in reset is ignored. It is not counted in H1 and seeds nothing,
because the register that retimes the pin is held low by the core reset. The
register that retimes ``crossing_reset``, and the one behind it that finds a
pulse's first cycle, are held low alike, so that the two pulses, launched
together, are both taken from their first sample after the release: a
crossing-counter reset taken on the releasing edge alone would number its
crossing while that crossing's event-counter reset was dropped. The pins are
acted on from their first sample after the release, so an event-counter reset
in the first core cycle after the release is counted once.

A dual-clock FIFO is reset as a whole when either side is reset: each side
holds its own pointers at zero while its own reset or the synchronized reset
of the other side is asserted, and accepts no write or read until both have
been released. The 16-word receive memory of the Ethernet port follows the same
rule.

A reset of one side of a counter's pulse synchronizer must not change the
count. ``make synchronizer-unit`` drives ``pulse_synchronizer`` alone from
120.24 MHz into 80.16 MHz. After 21 pulses, a reset of the source alone, 21
more pulses and a reset of the destination alone, the destination must have
counted 21, 21, 42 and 42. Random rounds with either reset follow, and resets
in mid-traffic, in which a pulse in flight at a destination reset may be lost
but none may be added. The concentrator cases ``counter_reset_core`` and
``counter_reset_word`` send 21 fragments on every link, with one CRC error on
link 5 and one corrected buffer error on processor 2, and then reset the core
domain alone or both word domains alone. ``LINK_FRAGMENTS``,
``LINK_CRC_ERRORS`` and ``PROCESSOR_ECC`` must read the same afterwards.

Link receiver
-------------

Each input passes through a ``DELAYF`` in user-defined mode to an
``IDDRX2F``, which delivers four bits per word-clock cycle, ``Q0`` first. A
gearbox assembles 10-bit code groups, two every five word cycles, an 8b/10b
decoder checks code and running disparity in two register stages, and a
framer cuts fragments and checks their CRC. Each receiver also holds its own
delay-line position, the error flags of the current probe and its loss
counters. The search for the sampling point is done by one phase sequencer
per side (``link_sequencer``), which serves the receivers of its side in
turn and keeps their search state in distributed memory. The decoder tables
are written by ``rtl/link/make_code_tables.py``, which checks the split
decoder against an encoder built from the tables of IEEE 802.3 clause 36
before it writes them.

The delay tap is taken as 25 ps, so 128 taps cover 3.2 ns and one unit
interval is 83 taps. This figure is assumed: it is not in the device database.

==================  ===========  ================================================
Figure              Value        Use
==================  ===========  ================================================
unit interval       83 taps      jump of the centre, with a one-bit slip
guards              16, 111      a centre outside them jumps by one interval
excursion           44 taps      farthest a window walk goes from the centre
settling time       8 cycles     after the last move, before a probe
long probe          200 cycles   80 symbols, acquisition
short probe         44 cycles    17.6 symbols, calibration windows
report delay        3 cycles     after a probe, before the pass reads it
smallest eye        16 taps      a narrower clean window is a failure
error burst         16           code or disparity errors in 1024 symbols
misaligned commas   4            commas off the symbol boundary in a row
==================  ===========  ================================================

Sequencer
^^^^^^^^^

The sequencer works in passes. A pass reads the state of one receiver per
cycle from a 16-entry memory together with the receiver's report and forms
the sums it may need. In the next cycle it chooses the next step, and beside
the choice it limits and compares the sums for every step that could follow.
In the third cycle it acts on the choice, writes the state back and sends the
receiver at most one command (move to a tap, set a new centre, aligned,
window done, restart). A pass over 11 receivers takes 14 cycles. It
is followed by a probe round when some receiver needs one: 8 cycles of
settling, then a long or a short probe for every receiver that takes part,
then the report delay. A receiver whose delay line moved after the settling
time began reports no result and keeps its step for the next round. A step
that needs no probe (a centre computed, a side started) gets another pass at
once.

The command, select and control lines of a sequencer run to every receiver of
its side, and the reports of all of them come back to it, so both ends of
these nets are registers. A receiver registers the lines it takes and sends
its report from a register of its own, and the sequencer registers every
report again ahead of its report multiplexer. A command or control bit
therefore acts one word cycle after the sequencer sends it, and a report
reaches the pass two cycles after the receiver changes it. The settling time
and the probe are counted at the sequencer and reach every receiver one cycle
late, together with the commands, so they keep their lengths at the
receiver. The sequencer lowers ``probe_active`` three cycles before the probe
round ends, so that the pass reads reports that cover the whole probe. The
state of a receiver is written back one cycle after its decision, which is
safe because a pass reads each receiver once and the next pass starts at
least 9 cycles after the last read. The command of the last receiver of a
pass leaves the sequencer three cycles after its read, and a move of one tap,
with a change of direction, or of two taps without one, comes to rest at the
receiver in the cycle in which the settling time starts there, so it still
counts for the next probe.

A probe is clean when a K28.5 is decoded on the symbol boundary during the
probe and no code, disparity or alignment error follows it. The decoder
learns the running disparity again at the start of every probe.

Acquisition
^^^^^^^^^^^

After reset or a loss the receiver loads tap 0 with ``LOADN`` and the
sequencer sweeps it through all 128 taps with one long probe per tap. A
probe that decodes no symbol without a code or disparity error has found no
signal and does not count, so the sweep waits at its tap until the link
returns. Otherwise a link that returned in the middle of a sweep would start
its best run at the tap of its return instead of at an edge, and the
receiver would align off the centre of its eye with too small a width. During
an acquisition probe the gearbox aligns to the first comma it finds. The
receiver then moves to the centre of the widest run of clean taps, one
interval closer to the middle if the centre lies outside the guards, and is
aligned when one more long probe there is clean. A run narrower than 16 taps,
or a failed last probe, starts the sweep again. Acquisition takes 252.4 us
when all 11 receivers of a side start together (``make link-unit``). A comma
is needed within every 48 symbols, so the upstream module must send at least
one comma between fragments.

Tracking
^^^^^^^^

Between calibration windows the delay stays where it is and the receiver only
counts errors. The link is declared lost, ``lost`` is raised and acquisition
starts again when 16 code or disparity errors fall in one block of 1024
symbols (the sequencer marks the blocks for the whole side), or when four
commas in a row are found off the symbol boundary. A link with a high error
rate does not request a window by itself, because the unit ports carry no
such request.

A window starts for a receiver when ``calibrate`` is high, the window of this
request has not been served, and no fragment is being received. The framer is
held idle until the window ends. Each side of the eye is found in turn with
short probes. The first probe of a side is one tap inside the edge that the
last window found, moved by the expected drift. The drift is expected only
when the centre shifted the same way in each of the last two windows, and
then by the smaller of the two shifts, so a steady drift costs no extra
probes. From a clean tap the walk steps outward
until a probe fails, and from a failing tap it steps inward until one is
clean. An edge that lies beyond the excursion limit or the end of the delay
line is placed one eye width from the other edge, but never inside the last
clean probe of its walk, so such an edge can widen the eye and never narrows
it. The delay then moves to the centre between the two edges and
``calibration_done`` is raised.

The phase unit keeps the width of the last centring command for the register
file. It takes the width one word cycle after the command, from a load flag and
a width register formed beside its logic, so that the register that the
register file's copies draw away only receives register outputs (run 25,
seed 3, where the enable formed from the command missed the right word clock).

When the best run of an acquisition reaches an end of the line, its length is
only a lower bound of the eye width and the receiver sits off the centre of
its eye. The width stays marked as partial until a window finds both edges,
and while it is partial the first probe on the side of the hidden edge is
placed at the excursion limit. Starting from the half of the partial width
instead would cost one probe round for every tap that the run was cut short.

When the new centre lies outside the guards, the delay moves 83 taps towards
the middle of the line and one more short probe must be clean. A move down
one interval drops one bit from the sampled stream, so the gearbox counts one
bit more once (and one bit less for a move up), and the symbol boundary is
kept. The comma alignment is not searched again, so a wrong slip shows up as a
failed last probe and a loss.

``calibration_done`` is raised once per rising ``calibrate``. A link that is
not aligned raises it at once, so a dead link or one that is acquiring never
holds a window open. A window for the other receivers of the side goes on
while one of them acquires, and the acquisition waits for the window.

Window duration
^^^^^^^^^^^^^^^

A window is paced by the rounds of the sequencer, which serves the n
receivers of its side in turn. A pass round reads and decides every receiver
once and lets the commands take effect, n + 9 word cycles. A probe round adds
the settling time, a short probe and the report delay, n + 66 word cycles in
all (632 ns for 10 receivers, 640 ns for 11). The receivers of a side probe together, and a round
is a pass round when any of them has a step that needs no probe. A probe
counts only when the delay stood still from the start of its settling time,
and the delay moves one tap every two cycles, so a move of d taps costs
(2d - 3) / (n + 66) probe rounds, rounded up.

The count below takes every edge within m taps of the tap where the first
probe of its side expects it. Each side then takes at most m + 2 probes: one
clean probe inside the edge and one failing probe beyond it, and one more for
each tap that the edge has moved.

==========================================================  ============  ===========  ===========
Step of the slowest receiver                                Probe rounds  Pass rounds  Word cycles
==========================================================  ============  ===========  ===========
request through the synchronizer, round in progress                       1            5
window opened                                                             1
move to the first probe, up to 43 taps                      2
first side                                                  m + 2
edge recorded, second side started                                        1
move across the eye, up to 87 taps                          3
second side                                                 m + 2
edge recorded, eye filled and measured                                    3
move to the centre, up to 47 taps                           2
finishing pass, done through the core synchronizer                                     n + 12
steps of each other receiver that need no probe                           4
total                                                       2m + 11       4n + 2       n + 17
==========================================================  ============  ===========  ===========

The four pass rounds of another receiver are the record of its first side, the
record of its second side and the fill and width steps after it. They delay
the slowest receiver only when they fall in other rounds than its own, so the
count takes them all. A receiver that entered the window late, because a
fragment was being received, adds one more. A jump adds four probe rounds (the
83-tap move and the last probe). If a receiver of the side is acquiring when
the window starts, the round in progress can be a long probe round of n + 219
cycles, and the rounds after it are short.

The edges are taken within three taps (m = 3). An edge is read afresh in
every window, and with the phase standing still and 30 to 60 ps of jitter the
first probes of the top-level runs below missed it by up to three taps. A
phase whose drift differs from the expected drift adds the difference to m,
and every further tap on a side costs one probe round more. A step of a
phase that stood still therefore costs its size in the window that sees it
and nothing in the next, because a single shift is not expected to repeat. A
drift that stops costs at most the smaller of its last two shifts.
The count is an upper bound, since it takes every step of the other
receivers in a round of its own. With m = 3 it gives:

===================  ==========================  ==========================
Receivers per side   Window                      With a jump
===================  ==========================  ==========================
10 (20 links)        17.61 us (2,117 cycles)     20.14 us (2,421 cycles)
11 (22 links)        18.77 us (2,257 cycles)     21.33 us (2,565 cycles)
===================  ==========================  ==========================

``WINDOW_LIMIT`` ends a window that has not completed, and the receivers
still walking then return to their centres. Its default must not cut a
window that is only slow, so it is derived from ``LINKS``
(``dmx_pkg::default_window_limit``) for the worst case that can occur without
a fault: a jump, a neighbour acquiring when the window starts, a receiver that
entered late and one more tap of drift on each side (m = 4). That gives 2m +
15 = 23 probe rounds, the long round in place of the first pass round, and
4n + 2 pass rounds with the late entrant's, so the bound is 23 (n + 66) +
(n + 219) + (4n + 2)(n + 9) + n + 17 word cycles.

The count of ``WINDOW_LIMIT`` is cleared when ``calibrate`` rises and steps
at the start of every crossing, so it ends the window no earlier than one
crossing less than its value. The default is the bound in crossings of three
word cycles, rounded up, plus one:

===================  ==========================  ==========================
Receivers per side   Bound                       ``WINDOW_LIMIT`` default
===================  ==========================  ==========================
10 (20 links)        23.30 us (2,802 cycles)     935 crossings (23.33 us)
11 (22 links)        24.53 us (2,949 cycles)     984 crossings (24.55 us)
===================  ==========================  ==========================

The jump, the acquiring neighbour and the fourth tap each take a window at
22 links past the earlier fixed default of 802 crossings (2,406 cycles,
20.01 us), with 2,565, 2,467 and 2,411 cycles, and the jump does so at 20
links as well (2,421 cycles). A window that reaches the new limit has met a
fault, such as a receiver whose edges moved by more than four taps since its
last window.

In ``make link-unit`` a window over 11 receivers takes 8.5 to 12.2 us. The
top-level testbench checks the bound for 10 receivers in the ``registers`` and
``drift`` scenarios (Verification), where busy stays high for 9.4 to 12.9 us a
window, 2 us of it the quiet time. Both runs are recorded in
``runs/calibration-windows.md``.

The first window after an acquisition starts from the edges of the sweep's
best run, so the count holds for it only because a sweep counts no probe
without a signal (Acquisition). Before that rule, ``link_enable`` gave links 4
and 15 their signal back at tap 27 of a sweep in the short group, and they
aligned at tap 54 on runs of 55 and 56 taps. With the rule they wait at tap 0
and align at taps 43 and 44 with widths of 77 and 76. In the first window of
``registers`` the low side of link 4 started 26 taps below the centre and
stepped out to the excursion limit, 19 probes where the count allows m + 2,
while its high side took 3. With m = 17 on one side and m = 1 on the other the
count gives 29 probe rounds and 3,028 cycles (25.18 us), a case that the
bound does not cover. Before the rule the window ran over its bound at both
link counts, and with it the window ends well within it:

====================================================  =============  =============
Figure (``make sim-top-full-short``)                  bae49c8        6b367ae
====================================================  =============  =============
20 links, first window of ``registers``, busy high    23.48 us       14.56 us
20 links, window of the interval, busy high           11.88 us       10.72 us
20 links, ``WINDOW_LONGEST`` after the stress window  941 crossings  663 crossings
22 links, first window of ``registers``, busy high    24.24 us       15.04 us
22 links, window of the interval, busy high           14.16 us       11.12 us
====================================================  =============  =============

The limits are 20.59 us at 20 links and 21.76 us at 22. At 22 links bae49c8
ran the group only as far as ``registers``. The links and their taps were
traced at 20 links with a bind file of ``$display`` probes on ``link_phase``,
which was not committed. On 6b367ae link 6 finished last in that window, 12.46
us after ``calibrate``. No receiver took more than 9 probes over both sides,
within the 2m + 4 = 10 of the count, but single sides took up to 7 (m = 5 on
the low side of link 8 and the high side of link 10, with 2 on the other).
Their centres had moved by up to 3 taps in the 3.2 ms since the windows of
``drift``, and their eyes had widened from 74 to 76 taps without the 60 ps of
jitter of that scenario. The rule does not catch a link that returns with
errored symbols before its data is clean, and such a link can still align on a
cut run.

On 6b367ae ``make link-unit`` passes its ten receiver runs, with acquisition
still taking 252.4 us, and ``make sim-top-full-losses`` passes at 20 and 22
links. ``make link-ooc`` gives the receiver 451 logic cells and 216.1 MHz
(439 and 210.7 MHz on bae49c8), so 20 receivers and two sequencers take
11,334 cells against 12,000. The change has not been placed and routed in
the whole image.

Abort
^^^^^

When ``abort`` rises, or ``calibrate`` falls, during a window, the receiver
itself stops the walk and moves straight back to its centre, ignoring further
commands until it arrives. A jump that has passed its midpoint (42 taps)
completes with its slip instead. A walk never goes more than 44 taps from the
centre, so the return takes at most:

=====================================  =============
Step                                   Word cycles
=====================================  =============
two-stage synchronizer, with phase     3
register at the receiver               1
new target and direction change        2
44 moves of two cycles                 88
arrival, served, ``calibration_done``  3
total                                  97 (807 ns)
=====================================  =============

The testbench fails any abort that takes more than 104 word cycles (865 ns).
The first symbol of an accepted crossing's fragment is assumed to arrive no
earlier than 1 us after the accept (an assumed figure, to be confirmed with
the upstream modules), so the delay is back at the centre before it. The
decoder relearns the running disparity from the next comma.

Outputs
^^^^^^^

A fragment starts at a K27.7 that decodes without error and lasts 36 more
symbols. ``word_valid`` is raised for one cycle after symbols 4, 8, and so on
to 32, and ``word_data`` then holds the four bytes, the first received in bits
31-24.

====================================  =================  =============  ==============
Case                                  ``fragment_good``  ``crc_error``  ``code_error``
====================================  =================  =============  ==============
37 symbols, CRC residue correct       1                  0              0
37 symbols, CRC residue wrong         1                  1              0
code, disparity or K error inside     1                  as computed    1
K27.7 inside (a new fragment starts)  0                  0              1
link lost or window while receiving   0                  0              1
====================================  =================  =============  ==============

The CRC check runs the register of ``dmx_pkg::crc32_byte`` over symbols 1 to
36 and compares it with 0xDEBB20E3, the complement of the residue 0x2144DF1C.
The outputs are registered, so one from the cycle before a reset can still be
seen at the first word edge with ``reset_word`` high. From the next edge on
nothing is written while ``reset_word`` is high, and the framer starts only
after acquisition.

From the last bit of symbol 36 at the pad to ``fragment_end`` the path holds
the ``IDDRX2F`` and its output register (2 cycles and the delay line), the
gearbox (2 cycles), the two decoder stages, the CRC register and the commit
register (4 cycles). That is one word cycle more than the latency table's
3 cycles for decoding, CRC and commit, because the decoder tables now have a
register stage of their own. This count is taken from the RTL; no testbench
measures it yet.

Verification and resources
^^^^^^^^^^^^^^^^^^^^^^^^^^

``make link-unit`` checks the committed decoder tables against the script,
runs every code group in both disparities through the decoder, and runs a
whole side (one sequencer and 11 receivers) through the delay and sampler
models of ``tb/models`` at 480.96 Mb/s with 30 ps of jitter. Receiver 0 is
checked fragment by fragment. The other ten carry filler fragments at random
phases, and every one of their fragments must be whole and good and none of
them may be lost. The runs cover acquisition at four phase offsets, drift of
2.3 ns up and down across calibration windows with one jump each, CRC, code,
K and K27.7 errors, six aborts, a dropped bit and an error burst with a window
for the other receivers during the new acquisition, and a reset in mid-traffic
followed by the first fragment. Every window must end within 20 us and every
abort within 865 ns on all 11 receivers. ``make link-unit-long`` adds twelve
phase offsets and a drift of 4.5 ns with 50 ps of jitter.

``make link-unit`` also sends K27.7 without commas through two framers (links
0 and 10), the concentrator and the register file: 2,000 symbols at two and
three word cycles apart, as the gearbox gives them out, and 3,000 at every
second word cycle. ``LINK_DROPPED`` of both links must equal the fragments
cut, 1,999 and 2,999.

``make link-ooc`` places and routes one receiver (with the delay and sampler
cut out) and the sequencer of an 11-link side out of context
(``nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context``,
seed 1). It fails unless both reach 160 MHz and 20 receivers with two
sequencers fit in the 12,000 LUTs of the resource table. ``make ooc`` runs
the same two units among the others. On fdff86d, which added the sequencer's
third pass stage, ``make link-ooc`` gave:

============================  ================  ===========  ===========
Figure                        Budget            Receiver     Sequencer
============================  ================  ===========  ===========
logic cells (TRELLIS_COMB)    12,000 for 20     462          1,148
flip-flops (TRELLIS_FF)                         284          852
``clock_word`` maximum        160 MHz           196.0 MHz    210.3 MHz
============================  ================  ===========  ===========

20 receivers and two sequencers take 11,536 logic cells, about 577 a link,
and 22 receivers with two sequencers take 12,460, about 566 a link, which is
above the 12,000 that the resource table gives for 20 links.
The run records are ``runs/link-receiver-ooc.md`` and
``runs/link-register-stages.md``.

Alignment FIFO
--------------

A fragment occupies eight 36-bit words (the header word and seven data words),
written pairwise into two 512 x 36 memories, so the read side sees four 72-bit
entries per fragment. A FIFO therefore holds 128 fragments, and a fragment's
slot number (0 to 127) gives its four entries. Each entry carries SECDED check
bits over its 64 data bits, computed by the write side and checked by the
transmitter, so a memory error anywhere between link and processor is
corrected or flagged.

The write side takes a slot when the header word of a fragment arrives. The
check bits are linear in the data, so the share of an even-numbered word is
encoded as the word arrives and held with it. When the following odd word
arrives, its share is added and the entry is registered, and the entry is
written in the next word cycle at address 4 x slot + word / 2 of both memories
(``make_entry``: the first word and check bits 7 to 4 in the even memory, the
second word and check bits 3 to 0 in the odd memory). ``fragment_end`` must
follow the last word by at least one cycle. The fragment is committed when
``fragment_good`` is set, all eight words have arrived and a slot was free at
its header word. Otherwise it is dropped, and the next fragment takes the same
slot. The write side pulses ``committed`` or ``dropped`` in the word domain
once for every ``fragment_end``.

Dropped fragments are counted in the word domain, and the 8-bit count crosses
to the core clock as a Gray code through a two-stage synchronizer. The core
side decodes it into a register and pulses ``dropped_seen`` once per core
cycle until its own count has caught up, so every drop reaches
``LINK_DROPPED`` as one pulse. A pulse synchronizer is not used, because an
upstream module that repeats K27.7 without commas is never declared lost,
and the framer then cuts a fragment at every symbol, 20.8 ns apart, while a
pulse synchronizer needs three core cycles (37.4 ns) between pulses. Drops
come at most once per symbol (48.1 M/s against 80.2 M pulses/s), so the core
side keeps up. It is at most four drops behind, with a latency of at most
66.6 ns from ``dropped`` (two word cycles, the wait for a core edge into the
first synchronizer stage, the second stage, the decode and the pulse
register). The count is reset with the rest of the FIFO.

The descriptor of a fragment (crossing number, event number, CRC and code error
flags, 34 bits) is stored by slot in a third memory, a ``DP16KD`` of which 128
words are used. It is written at ``fragment_end`` for every fragment that holds
a slot, and a dropped fragment's descriptor is later overwritten. The count of
committed fragments is updated in the same cycle and published to the core
clock one word cycle later, as a Gray code through a two-stage synchronizer. A
slot is written again only after it has been freed, so the descriptor memory
needs no full check of its own. An ``async_fifo`` for the descriptors was not
used, because its full check on the memory write enable limited the word clock
to 109.5 MHz.

The head is the descriptor of the oldest slot not yet popped, and its slot is
the count of pops modulo 128. The FIFO also presents the two descriptors
behind the head (``behind``, without their slots, which follow from the
head's). The head and both descriptors behind it are held in fabric
registers, and ``head``, ``head_valid``, ``behind`` and ``behind_valid`` are
taken straight from flip-flops, because each FIFO lies at the edge of the die
beside its link and the builder compares them in the middle. In every core
cycle the memory reads the first of the three slots that is not loaded, or
the slot after them once all three are loaded.

=====================================  ======================  =====================================
Registers loaded                       Memory reads            A pop at the edge
=====================================  ======================  =====================================
none                                   head slot               is ignored (``head_valid`` is low)
head                                   first slot behind the   makes the head load the memory
                                       head                    output
head and first behind it               second slot behind      moves the first behind into the
                                       the head                head, and the first behind loads
                                                               the memory output
all three                              third slot behind the   moves each register into the one
                                       head                    ahead of it, and the second behind
                                                               loads the memory output
=====================================  ======================  =====================================

A register that is not loaded takes the memory output at every edge, and it
is valid in the next cycle if its slot is committed in that cycle. Every slot
ahead of the one read was loaded, so the synchronized count is at or past the
read slot, and the slot is committed if the count differs from it, and only
then. The Gray code of the read slot is registered with the read and compared
with the synchronized Gray code, so the logic that sets the valid flags starts
at registers and has no decode in its path. ``head_valid`` therefore rises in
the first cycle in which the head's slot is committed, at the third core edge
after the count is published, which is one word cycle after the
``committed`` pulse, and the head is current in that cycle and in the cycle
after a pop, as an asynchronous read would be. A read of a slot whose count
has not crossed yet may meet its write, but its result is used only if the
slot is committed in the next cycle. The first synchronizer stage had then
already seen the count, which follows the descriptor write by one word cycle
(8.3 ns), so no read that is used can overlap a write. A memory output that
is taken in a cycle is not read again: the read moves on to the slot after
it, so the registers refill one a cycle. The decode of the synchronized count
has a register of its own and serves ``fill`` only.

``pop`` may be set in any cycle with ``head_valid``, also in consecutive
cycles. While their slots are committed, the head and the first descriptor
behind it stay valid through a run of pops, and a pop in a cycle of its own
leaves the second descriptor behind the head valid too. After two or more
pops in consecutive cycles the second descriptor is missing for one cycle
while its slot is read, and ``behind_valid[1]`` is low meanwhile.

The read side reads both memories at ``read_address`` when ``read_enable`` is
set. The data passes the memory output register and one fabric register, so
``read_data`` follows the address by ``FIFO_READ_LATENCY`` (2) cycles.

The read side frees slots strictly in order. A popped descriptor that was
issued frees its slot only when the crossbar has read its four entries. A
discarded descriptor frees its slot only after every earlier issued slot has
been read. The data of an issued event can therefore never be overwritten or
confused with a later fragment. The core side counts pops and the popped slots
that await a read, and moves a free pointer as follows.

==============================================  ===============================
Cycle                                           Free pointer becomes
==============================================  ===============================
``read_enable`` and ``read_last``, a read is    the slot after the one read
awaited
no read awaited                                 the pop count
otherwise                                       unchanged
==============================================  ===============================

This relies on the crossbar reading slots in the order they were popped, which
issue order gives. Simulation asserts that every ``read_last`` names a slot
that awaits a read and that no earlier slot still awaits one. The free pointer
crosses to the word side as a Gray code through a two-stage synchronizer.
``full`` is high while 128 slots are held as seen there, and while either side
is in reset. ``fill`` (core domain) counts the slots from the free pointer to
the committed count, so it includes popped slots still to be read.

Out of context (``make builder-timing``, nextpnr-ecp5 ``--85k --package CABGA554
--speed 7 --out-of-context --threads 2 --seed 1`` with the word clock aimed at
160 MHz and the core clock at 107 MHz by ``flow/ooc/clocks.py``, every port
left unregistered) one FIFO gave the figures below. The target fails when
either clock misses its aim or the FIFO takes more than 400 ``TRELLIS_COMB``
cells, which is its share of the 8,000 LUTs of the resource table.

==================================  ==========  ==========  =====  ===  ======
Version                             Word clock  Core clock  LUT    FF   DP16KD
==================================  ==========  ==========  =====  ===  ======
distributed descriptor store        158.2 MHz   158.2 MHz   947    405  2
descriptor memory, split encoder    239.2 MHz   135.2 MHz   288    364  3
Gray decode registered              219.6 MHz   143.0 MHz   261    372  3
dropped count Gray-coded            228.7 MHz   150.1 MHz   316    421  3
two descriptors behind the head     247.0 MHz   135.6 MHz   389    460  3
window of three registers           224.0 MHz   134.0 MHz   389    502  3
==================================  ==========  ==========  =====  ===  ======

The first row is the version with a 128 x 34 distributed descriptor store
(72 ``TRELLIS_DPR16X4``), run with the same commands. The second is the
version whose worst core path ran from the published count through
``head_valid`` to the address of the descriptor memory. The fourth is the
FIFO of commit ``a43a2d9``, the fifth that of commit ``9830b5c``, which
offered the second descriptor behind the head straight from the memory
output, and the last comes from the sources that carry this text. A first
version of that window held the second descriptor in a register of its own
and took 464 cells. The present window also holds it in a register and takes
389, with the Gray comparison in place of the decode, subtraction and
comparisons in front of the valid flags. Its worst core path runs from the
memory output to a window register (5.05 ns clock to output, one ``LUT4``).
With the static placer on seeds 1 to 3 the core clock gives 151.8 to
155.1 MHz against 137.6 to 142.7 MHz for the fifth row
(``runs/fifo-read-path.md``). Twenty FIFOs take about 7,800 LUTs against the
8,000 of the resource table and 60 ``DP16KD`` (66 with 22 links) against its
40.

Accept queue and matching
-------------------------

Every accept sampled by the timing unit enters the accept queue with its
crossing number, its event number and its arrival time, counted in crossings.
The queue holds 64 accepts including the expected one (``queue_level``). An
accept that finds it full is lost and pulses ``accept_lost``. The builder
compares the oldest outstanding accept (the expected accept) with the head
descriptor of every enabled link.

The queue memory (two ``DP16KD``) is read into a prefetched stage of three
registers, and its read pointer drives only the memory address. The head
accept, the accept behind it and their flags are registers, so the loads of
the expected register and the arming of the events right behind another start
at registers inside the builder.

====================  ==============================================================
Register              Content
====================  ==============================================================
``fetched_entry``     memory output, valid with ``fetched``
``queue_output``      head accept, valid with ``output_valid``
``queue_second``      accept behind the head, valid with ``second_valid``
``available``         ``output_valid``, low in the cycle after a load
``second_available``  ``second_valid``, low in the cycle after a load
``queued_count``      accepts queued and not yet loaded into the expected register
``unread_count``      accepts written to the memory and not yet read
====================  ==============================================================

``queue_level`` is ``queued_count`` plus one while an accept is expected. A
read starts when an entry is unread and the memory output can move on to a
register in the next cycle whether or not a load comes, so the decision does
not reach the memory's enable. An entry is never read in the cycle of its
write, which the testbench asserts, and the memory is marked ``no_rw_check``
so that synthesis adds no bypass. An accept queued in cycle w into an empty
queue can be loaded from cycle w + 3. This cycle lies between an accept and
its fragments, which take at least 37 symbols (769 ns) to arrive, and not on
an event's path. An event with every link disabled, which is decided as soon
as its accept is expected, leaves one core cycle later than it would from the
memory output itself.

Let d be the distance (head crossing - expected crossing) mod 3564 and s the
span (newest accept's crossing - expected crossing) mod 3564. The accept age
limit keeps every outstanding accept younger than one orbit, so crossing
numbers are unique within the queue and d <= s means that the head belongs
to an outstanding accept or to a crossing between two of them.

==========================================  ================================================
Head descriptor                             Action
==========================================  ================================================
d = 0, expected event number, no error      ready
d = 0, other event number, no error         ready, mismatch flagged in H3 and counted
d = 0, error, expected event number         ready, error flagged in H4
d = 0, error, other event number            discarded and counted
d in 1 to s, no error                       link flagged empty for this event, head kept
d in 1 to s, error                          discarded and counted
d > s                                       discarded and counted
none                                        waiting
==========================================  ================================================

A head with d in 1 to s that belongs to no accept stays until the expected
accept has moved past it and is then discarded as d > s. Accept epochs are
not needed: a fragment left from before an event-counter reset lies behind the
expected accept and falls in the d > s row. The comparison needs no modulo
subtraction. With e the expected and n the newest crossing number, a head h
has d <= s when e <= h <= n, or, if the window wraps (n < e), when h >= e or
h <= n.

A head that arrives while no accept is outstanding is discarded and counted.
Its accept cannot still be on the way, because the timing unit queues an accept
within a few core cycles and a fragment takes at least 37 symbols (769 ns) to
arrive. Keeping such heads could fill a FIFO past its watermark with no accept
left to clear it. A link whose ``link_up`` is low (not aligned, or disabled by
``LINK_ENABLE``) is empty in every event and its heads are discarded.

The decision takes its ready links from the reduction, one cycle behind the
discard flags, so a link whose ``link_up`` falls just before a decision can be
ready in the event and discarded in the same cycle. Its head is then read for
the event and is not counted as discarded. A head that is discarded before an
event right behind another would take it is not taken, and the link is empty
in that event. Every head is therefore either read for one event or discarded
and counted once.

The comparison is a pipeline of three registers, split by side of the die.
The links of each side (``link_side`` in ``dmx_pkg``: links 0 to 9 and 20 on
the left, 10 to 19 and 21 on the right) are compared and reduced among
themselves, and only the two sides' reductions meet in the decision.

=====  ===========  ==================================================================
Step   Register     Content
=====  ===========  ==================================================================
1      comparison   per link: ready, empty, discard, done, mismatch, error, the link's
                    ``link_up``, and the slot and event number of its head
2      reduction    per side: every link done, any link ready, any link clean, every
                    up link clean with the expected number, any link up, the lowest
                    clean link; per link: ready, waiting, mismatch, error, slot
3      decision     ``issue``, ``issued``, ``pop``, ``pop_read``
=====  ===========  ==================================================================

The head is compared as it leaves the FIFO's head register, with no register
of its own in the builder. Each side compares it with its own copy of the
expected accept's crossing and event number, the newest crossing and the
reference number. The copies are registered from the central values, so they
follow them by one cycle, except that an accept is taken into them in the
cycle in which it is queued. A head that follows its accept by one cycle is
therefore judged against it.

A pop set in the decision register in cycle t reaches the FIFO in t + 1, the
new head appears in t + 2 and the comparison register holds its result in
t + 3. The comparison of a popped link is therefore ignored for the two cycles
after its pop, during which the link counts as waiting. The next accept is
loaded from ``queue_output`` in the cycle of the decision, the side copies
hold it in t + 2, the comparison in t + 3 and the reduction in t + 4. The
copies of the two accepts behind it are in step with it. ``queue_output`` and
``queue_second`` hold them from t + 1, and the copies take their valid bits
from ``output_valid`` and ``second_valid``, which stay set in the cycle after
a load while ``available`` and ``second_available`` do not. Every
decision therefore holds all links for three cycles, and the next decision
by this path comes four cycles after the last one at the earliest. Events
right behind another are decided sooner, as described below. An accept loaded while
no other was expected, and an unnumbered accept numbered from a new seed,
hold all links for the same three cycles.

For an unnumbered expected accept (see below) the reference number is the
event number of the lowest link whose head has d = 0 and no error (the lowest
clean link). Each side registers its lowest such link, then that link's event
number. Beside the event numbers a register notes whether the left side's link
is the lower one, taken from the same two registered links, and that side's
number gives the reference. In the next cycle every link compares its head's
event number with that number, and while the accept is unnumbered the result
takes the place of the mismatch flag of the comparison step. The reduction
therefore reflects a change of the lowest clean links three cycles later. A
decision on an unnumbered accept waits until no change of the reference is
pending and neither side's lowest clean link has moved in the decision cycle
or the two before. Each side registers whether its lowest clean link has moved
(``side_steady``) beside its links, because the decision cannot wait a cycle
for it and a central register would take every link's comparison across the
die. When the lowest clean link arrives with the last head, the decision comes
three cycles after the reduction shows every link done (see Latency). Numbered
accepts do not wait. The side copies also take the reference, one cycle after
it changes, and errored heads with d = 0 are judged against it as against an
expected event number. The reference follows the clean links: it is dropped
a cycle after the sides find none, as when the only clean link goes down or
loses its alignment, and the steady flags hold the decision over that cycle.
An unnumbered accept closed with no clean head takes its own index as its
event number.

Each link keeps a count of consecutive event-number mismatches. When it reaches
``SLIP_THRESHOLD`` the link's slip flag is raised and counted. A ready head
with the expected number clears the count, and a threshold of 0 turns slip
detection off. Alignment stays by crossing number, so a slipped link's data
stays on its own crossing.

Events right behind another
^^^^^^^^^^^^^^^^^^^^^^^^^^^

When the slowest link loses its fragment of crossing e, e waits until that
link's fragment of e + 1 arrives, and this arrival closes e with the link
empty and completes e + 1. The four-cycle loop above would issue e + 1 four
core cycles after e and e + 2 eight cycles after it, beyond the latency budget
(see Latency). The builder therefore also compares every link with the two
accepts behind the expected one (the first and the second following accept),
which the queue holds in ``queue_output`` and ``queue_second``, and decides
them in the two cycles after the decision of the expected accept.

Each side keeps a copy of the two following accepts beside its links, as it
does for the expected one, and the comparison stage registers five flags per
link: the head or the first descriptor behind it matches the first following
accept, the head belongs to the second following accept, and the head or the
second descriptor behind it matches that one. A match is a clean descriptor
(no CRC or code error) with the accept's crossing and event number. The side
reduction then works out, per link, which descriptor would be the head after
each decision.

=========================================  ===================================  ===============================
Link in the expected event                 Fits the first following event       Fits the second following event
=========================================  ===================================  ===============================
ready (popped)                             first descriptor behind the head     second descriptor behind the
                                           matches, ready                       head matches, ready
empty (not popped)                         head matches (ready) or belongs to   head matches, ready, if the
                                           the second following accept (empty)  link was empty in the first
down or disabled                           empty                                empty
=========================================  ===================================  ===============================

A link that is ready in exactly one of the two earlier events, or empty in
both, does not fit the second following event. Every event decided this way
is one that the matching table would complete with the same links ready and
no mismatch or error, so its header is the same as that of the slower path.
Heads that the table would discard never fit, and a link whose comparison is
being ignored after a pop does not fit either.

A decision of the expected accept in cycle t arms the first following accept
when every up link fits it, the expected event is complete (not closed by a
limit) and numbered, the following accept is numbered for another crossbar
lane (its event number differs in the three low bits), and the crossbar takes
the expected event at once. That is the case when no event waits for the
crossbar and its last issue was at least three cycles before the decision,
because the expected event reaches the crossbar with its ``announce`` a cycle
later. It arms the second following accept too when every
up link also fits it and its lane differs from both. A port sees the claim of
its lane-mate two cycles late, because the builder reads a registered
``port_ready`` (Issue), so lane-mates must not be decided on this path.
Consecutive numbers are never lane-mates, so only a break in the numbering
(an event-counter reset, for example) sends such a pair down the slower path.
The first following accept, loaded into the expected register by the
decision, is decided in t + 1 if its port is ready, and the second in t + 2
if the first was decided and its port is ready. Each of these decisions pops
its ready links, so a link can be popped in three consecutive cycles, and
counts as a change of the expected accept, which holds the slower path for its
three cycles. The second following accept is passed over in the queue without
becoming the expected accept. If an armed accept's port is not ready, the
accept is decided by the slower path.

Timeouts
--------

Three limits close an accept with its waiting links flagged empty.

* The skew timeout (``SKEW_TIMEOUT``) runs from the first crossing in which any
  link's head matched the expected accept.
* The delivery timeout (``DELIVERY_TIMEOUT``) runs from the crossing in which
  the accept became the expected accept, and applies while no link has matched
  it.
* The age limit (``AGE_LIMIT``) runs from the accept's arrival and closes it
  however long it has been the expected accept.

Two conditions keep a crossing number unique among the outstanding accepts.
The age limit must be below one orbit (3564 crossings), and the time from an
accept to the last symbol of its slowest fragment, plus the comparison, must
also stay below one orbit. The interface manual therefore bounds the
upstream hold time at 3500 crossings. The alignment model showed both
conditions necessary and sufficient at its size (see Model checking).

The limits are measured on ``crossing_time``, the timing unit's 16-bit count of
crossings, and compared in a register, so an accept closes within two core
cycles of its limit. An accept whose links are all ready or empty when it is
issued counts as complete even if a limit has expired. The builder reports
each outcome with a one-cycle pulse. The pulses that belong to an issued event
(all but ``discarded`` and ``accept_lost``) are taken from the decided event's
register and follow the ``announce`` pulse by one cycle, which keeps them off
the decision's fan-out.

The event carries three of these outcomes with it to the crossbar as
``issued_skew_timed_out``, ``issued_delivery_timed_out`` and
``issued_slipped``, which are valid with ``issue`` whether the event goes to
the crossbar at once or waits for it. The builder registers them beside the
decided event, from the terms of the pulses a cycle earlier, and holds them in
the crossbar wait register with the event. A decision never falls in the cycle
of an ``announce``, so the slip flag reads the same mismatch count as the
pulse. A write of ``SLIP_THRESHOLD`` that takes effect in the decision cycle
reaches the pulse and not the flag. Simulation asserts that the flags of every
event equal the pulses that follow its ``announce`` while the threshold holds.

``SKEW_TIMEOUTS`` counts links, so an accept closed with two links waiting
adds 2. The register file takes one pulse per counter and cycle, and its
pending counts are sized for one pulse per crossing (Register file), so the
concentrator adds the number of set bits of ``skew_timed_out`` to a 16-bit
owed count and pays it out to the counter as ``skew_timeout_link``, one pulse
in every second core cycle. The links of one closure are counted within
2 ``LINKS`` + 4 core cycles of the issue, 0.55 us at 20 links and 0.6 us
at 22. Only the power-up reset clears the owed count. It saturates at 65,535, which skew
closures reach only if they come more often than one in ``LINKS`` crossings
for a long time, far more often than the 160-crossing default of
``SKEW_TIMEOUT`` allows.

==========================  =====================================================  =====================
Pulse                       Meaning                                                Register
==========================  =====================================================  =====================
``skew_timed_out[k]``       link k flagged empty when the skew timeout closed      ``SKEW_TIMEOUTS``
                            the accept
``delivery_timed_out``      accept closed by the delivery timeout or the age       ``DELIVERY_TIMEOUTS``
                            limit, the skew timeout not having expired
``discarded[k]``            head of link k discarded                               ``LINK_DISCARDS[k]``
``mismatched[k]``           link k ready with another event number                 ``LINK_MISMATCHES[k]``
``slipped[k]``              slip of link k flagged                                 ``LINK_SLIPS[k]``
``emptied[k]``              link k empty in an issued event                        ``LINK_EMPTY[k]``
``accept_lost``             accept lost on a full queue                            none
==========================  =====================================================  =====================

Issue
-----

When every enabled link is ready or empty, the builder issues the event to
processor n mod 16 if that port is ready, and pops the descriptors it used.
A port is ready when it is not write-busy, the other port of its crossbar
lane (processor n + 8 mod 16) is neither write-busy nor taking an event (the
port's registered copy of ``announce``), its buffer has room for one more
event and its header queue has room for one more header. An event waits in
the queue until its port is ready, and events behind it wait too, so events
leave in accept order. A disabled link is always empty.

The decision registers the event and pulses ``announce``, and the event's
header and processor go to the output ports at once (``announced_processor``,
``announced_header``), so the port claims the event and starts sending its
header. The crossbar takes the event with ``issue`` and ``issued``. Two
crossbar issues are always at least four core cycles apart, whatever their
ports, and simulation asserts it. An event decided less than four cycles after
the one before it waits for the crossbar in a register of the builder, which
holds up to two events. Events are issued in the order of their decisions.

The transmitter reads link 0 of an event at least 1 core + 33 word cycles
(287 ns) after its header reaches the port, and the crossbar has written link
0 into the buffer 15 core cycles (187 ns) after the issue (Output buffer and
transmitter). An event may therefore wait at most 7 core cycles for the
crossbar. The events right behind another are armed only when the crossbar
takes the expected event at once, so the first waits 3 cycles and the second
6, and an event decided by the slower path behind them waits at most 6. This
leaves 25 ns between the write of link 0 and its earliest read. Simulation
asserts that no event waits more than 6 cycles and that no third event waits.

The builder registers ``port_ready`` of the expected event's processor, so a
port must drop ``ready`` no later than two cycles after the ``announce``
pulse. Ready links are popped with ``pop_read`` set and discarded heads with
it clear. Empty links are not popped. Simulation asserts that ``pop_read``
marks exactly the ready links of the event announced in the same cycle, and
that no event takes a head discarded in the cycle before.

==============================  ============================================================
Field of ``issued``             Content
==============================  ============================================================
``processor``                   event number mod 16
``header.crossing``             crossing number of the expected accept
``header.event_number``         its event number, or the reference number if unnumbered
``header.event_reset_count``    event-counter resets seen when the accept was sampled
``header.resync_count``         the timing unit's count, plus one for the event that seeds
``header.empty_mask``           every link not ready, including disabled and down links
``header.mismatch_mask``        ready links with another event number
``header.error_mask``           ready links with a CRC or code error
``slot[k]``                     slot of link k's head, meaningful for ready links
==============================  ============================================================

A head at a FIFO output reaches the ``announce`` pulse in three core cycles,
the figure of the latency budget. With every ``announce``, ``issue_latency``
gives the core cycles from the last head of the event to the decision, for
``LATENCY_MAX``. It is 0 for an event closed by a limit, and one more than
that of the event before for an event decided right behind it.

Out of context (``make builder-timing``: Yosys ``synth_ecp5`` and nextpnr-ecp5
``--85k --package CABGA554 --speed 7 --out-of-context --threads 2 --seed 1``
on the unit alone, every port left unregistered), the builder gave these
figures. Its aim is a third above the core clock, and it is placed with
``--freq 107``. The FIFO's figures are given with the FIFO.

=========================  =====  ==========  =====  =====  ======
Version                    Links  Core clock  LUT    FF     DP16KD
=========================  =====  ==========  =====  =====  ======
one all-links reduction    20     114.6 MHz   3,148  1,868  2
one all-links reduction    22     111.4 MHz   3,332  2,018  2
reduction split by side    20     126.0 MHz   3,298  1,934  2
reduction split by side    22     129.2 MHz   3,791  2,077  2
=========================  =====  ==========  =====  =====  ======

The first two rows are the builder of commit ``4d89424`` and the last two come
from the sources that carry this text, all run with the same commands. The
rows for 22 links add ``read_slang -G LINKS=22``. The LUT column counts
``TRELLIS_COMB`` cells. The split adds 150 cells at 20 links and 459 at 22,
which takes the builder 98 and 591 cells above the 3,200 LUTs of the resource
table.

Before the split, the worst path ran from the expected accept through one
link's comparison to its discard flag. With the static placer of ``make ooc``
it ran from a register of one link through the all-links reduction and the
decision to the load of the next accept. In the full-size runs both kinds of
path crossed the die, because the comparisons sit beside the FIFOs at both
edges, and two seeds of run 7 missed the core clock on them
(``runs/pnr-full-size.md``). The decision is now formed from a few registers,
and the worst path runs from the sides' lowest clean links through the choice
of the reference number to the reference register. A first version of the
builder reached 79.5 MHz, because the load of the next accept and the number
of an unnumbered accept were decided in the cycle of the issue, behind the
all-links reduction. The number is still given a cycle after the load.

The comparison with the two following accepts, the decided event's register
and the register of events waiting for the crossbar take the builder from
3,298 to 8,248 ``TRELLIS_COMB`` cells, 3,080 flip-flops and 4 ``DP16KD`` (the
accept queue's second read port) in the builder unit of ``make ooc`` at 20
links, which is 5,048 cells above the 3,200 LUTs of the resource table. Its
core clock reaches 108.2 MHz on seed 1 and 111.3 MHz on seed 2 against the
aim of 107 MHz. The worst path of seed 1 runs from the accept queue's memory
output, which has no register, through the comparison of the following
accept's processor into the arming register. A version that took the
following accepts from a register of their own reached 116.5 and 108.8 MHz
with 8,013 cells, no better at its worst seed, and was not kept.

The compares of every head and of the descriptors behind it are now mapped by
hand (``equal_groups``, one LUT4 for two bits and one for four such pairs, the
flags and groups then joined by the LUT mapper), because the mapper took about
forty LUT4 for each 32-bit compare. ``make equal-check`` simulates the mapped
form against cell models and fails with a LUT4 model whose inputs are swapped.
The terms of the arming registers that are read from the queue memory's
output are kept apart from the rest, so that they enter in the last LUT4. An
entry read in the cycle of its own write is never used, because ``available``
and ``second_available`` follow the write pointer a cycle late, so the memory
is marked ``no_rw_check`` and synthesis puts no bypass multiplexer behind its
output. Simulation asserts that no such read is used, and the assertion fires
in ``tb_event_builder`` when ``available`` is taken from the write pointer
itself. The builder unit of ``make ooc`` at commit ``3e27e47`` takes 6,513
cells and reaches 115.1 MHz on seed 1 and 118.5 MHz on seed 2 against
107 MHz. With the bypass still in place, seed 2 of ``58ffa0d`` and seed 1 of
``9c963eb`` reached only 105.9 and 106.5 MHz, each on a path from the memory
output into an arming register (``runs/pnr-full-size.md``, Fill at 22 links).

Event counter and resynchronization
-----------------------------------

The timing unit numbers accepts with its event counter, which an event-counter
reset sets to zero. After a reset of the core domain the event counter is not
seeded. Busy is released as soon as the crossing clock is stable, every enabled
link is aligned and a crossing-counter reset has aligned the crossing counter.
Accepts that arrive while the counter is not seeded enter the queue
unnumbered, carrying their index since the reset instead of an event number.
When the builder finds every enabled link ready for an unnumbered expected
accept with one common event number E and no errors, it seeds the counter
with E minus the accept's index, numbers every queued unnumbered accept from
it, and increments the resynchronization count. Until then each unnumbered
accept is issued, when it completes or times out, with the event number of its
lowest-numbered ready link and every disagreeing link flagged as a mismatch. An
event-counter reset seeds the counter too.

Each of the three trigger inputs is sampled on the falling core edge by an
``IDDRX1F`` in its own I/O cell, whose ``Q1`` passes that sample to the core on
the next rising edge. The
first core cycle that sees ``crossing_reset`` high is phase 0 of the crossing
that carries it, and that crossing takes the number ``CROSSING_OFFSET`` (0 to
3563). In every phase 0 the crossing number advances modulo 3564,
``crossing_time`` advances by one, and the inputs are acted on. An accept that
arrives before the first crossing-counter reset after a core reset is counted
as seen (``accept_seen``, for ``ACCEPTS``) but not queued, because its crossing
number would be meaningless.

=========================================  ======================  =======================
Phase 0 with                               Accept queued as        Counter afterwards
=========================================  ======================  =======================
event-counter reset and accept             0, numbered             1
event-counter reset alone                  none                    0
accept, counter seeded                     counter, numbered       counter + 1
accept, counter not seeded                 index, unnumbered       not seeded, index + 1
=========================================  ======================  =======================

The builder's ``seed`` pulse carries ``seed_value``, the number belonging to
the unnumbered accept of index 0. The timing unit then loads its counter with
``seed_value`` plus the count of unnumbered accepts so far, including one
sampled in the same cycle, and increments the resynchronization count. An
event-counter reset in the same cycle takes precedence. Once the counter is
seeded by an event-counter reset (``counter_seeded``) the builder seeds no
more, and unnumbered accepts still queued keep the rule of the lowest link.

The busy sources are registered in the timing unit and ``busy`` is the OR of
those not masked in ``BUSY_MASK`` (a set bit masks the source).

====  ==========================================================================
Bit   Source
====  ==========================================================================
0     an enabled link's FIFO holds at least ``FIFO_WATERMARK`` fragments
1     a buffer holds at least ``BUFFER_WATERMARK`` events
2     the accept queue holds at least ``QUEUE_WATERMARK`` accepts
3     the crossing clock is not good, as seen from the monitor domain
4     an enabled link is not aligned
5     the crossing counter has not been aligned since the core reset
6     a calibration window is in progress
====  ==========================================================================

The timing unit opens a calibration window when ``CALIBRATION_INTERVAL``
crossings have passed since the last window ended (0 turns the interval off)
or on request (``CONTROL`` bit 2). It raises busy and waits until the accept
queue is empty, no accept has arrived for ``QUIET_TIME`` crossings and no
receiver still reports ``calibration_done``. It then raises ``calibrate``. The
window is completed when every up link reports done or after ``WINDOW_LIMIT``
crossings. An accept while ``calibrate`` is high aborts the window. ``abort``
rises and ``calibrate`` stays high until every up link reports done or the
limit passes, so that each receiver is back at its centre before the window
ends. Completed and aborted windows are pulsed for ``CALIBRATIONS`` and
``ABORTED_WINDOWS``.

The timing unit also gives the pulses of the monitoring counters that
belong to it, each registered: ``busy_crossing`` in the first cycle of a
crossing with ``busy`` high, ``buffer_held[p]`` in the first cycle of a
crossing with buffer p at or above ``BUFFER_WATERMARK``, and ``resynchronized``
with each step of the resynchronization count. It counts the crossings that
begin while ``calibration_window`` is high, saturating at 65,535, and when a
window completes keeps that count as ``window_last`` and the largest so far as
``window_longest``, both cleared only by the monitor reset. The losses and
reacquisitions of the links are counted at the top level from the link status
after its synchronizer, which the monitor reset alone clears, so that a core
reset makes no edge.

Builder unit tests
^^^^^^^^^^^^^^^^^^

``make builder-unit`` (in ``make test``) runs five testbenches under
``tb/unit/builder/`` in Verilator with assertions on. Each drives its unit's
ports directly and stops with an error at the first run that has a failed
check.

========================  =================================================================
Testbench                 Cases
========================  =================================================================
``tb_event_builder``      every row of the matching table, a window across the end of the
                          orbit, skew and delivery timeouts, one skew timeout flagging two
                          links, the age limit with two empty
                          events issued four cycles apart, issue every four cycles, a
                          blocked port, events n and n + 16, slip, link down, queue
                          overflow, seeding from the links and an unnumbered timeout,
                          one and two lost fragments decided in consecutive cycles
                          with the crossbar four cycles apart, and a busy port that
                          sends the event behind to the slower path; every header
                          against its pops and slots, and every crossbar issue
                          against the headers in order
``tb_alignment_fifo``     data and check bits of every entry, a cut fragment, a CRC error,
                          a discarded slot behind an unread issued slot, 128 fragments held
                          and one dropped, word reset alone and core reset alone
``tb_fifo_traffic``       head, ``head_valid`` and read data against a model in every core
                          cycle, with the head due at the second core edge after its count
                          is published, pops at the earliest allowed cycle from an empty
                          and a refilled queue, a commit at ten offsets around a pop, an
                          issued slot ahead of 127 discards with the FIFO full, random
                          traffic with cut and errored fragments, a flood that fills the
                          FIFO until fragments are dropped, and ``fill`` and ``full``
                          after each phase; the two descriptors behind the head against
                          the model in every cycle, and present four cycles after a pop,
                          three pops in consecutive cycles and random traffic with them
``tb_timing_unit``        accepts before alignment, crossing numbers from
                          ``CROSSING_OFFSET`` and across the end of the orbit, numbering,
                          seeding, event-counter resets, every busy source and the mask,
                          completed, aborted and time-limited windows, core reset
``tb_recovery``           power-up, crossing clock stopped for 1 ms, once with the PLL
                          unlocked and once still locked: busy held throughout, word
                          domains released before the core, busy falling on the
                          crossing-counter reset with the counter not seeded
========================  =================================================================

Crossbar
--------

The crossbar is driven by a systolic schedule. An event issued in core cycle t
reads link k in the four cycles from t + 4(k + 1), entry j at FIFO address
{slot, j} in cycle t + 4(k + 1) + j, with ``fifo_read_last`` on entry 3. An
empty link is not read at all and gives no ``fifo_read_last``, so its slot is
freed by the builder's pop with ``pop_read`` low. Its four entries are written
as zeros. Because issues are at least four cycles apart, each link FIFO is read
for at most one event in any cycle. The schedule is a chain of one stage per
link. Stage k holds the event during the four cycles of link k and passes it,
with the slots of the later links, to stage k + 1 on the last of them.

The writes go through eight lanes. Lane l serves processor l, on the left,
and processor l + 8, on the right, so the two ports of a lane are eight events
apart in the round-robin order. A lane's write sequence is started by the
issue of an event for either of its processors and writes the event into that
processor's buffer. Its output register drives the write data of both ports,
and the write enable goes to the port of the event. The two ports of a lane
hold each other off (Issue), so a lane writes one event at a time, and
simulation asserts that no event is issued to a lane that still reads one.

The read data is registered on arrival and again a cycle later. A lane's
multiplexer is split by side of the die into a far half, over the arrival
registers of the links on the other side, and a near half, over the second
registers of the links on the lane's own side, each with an output register.
The odd lanes join their halves on the right side and the even lanes on the
left. Every arrival register therefore feeds cells on its own side only, and
the data that crosses the die is the far half's output register and the
lane's output register on its way to the port on the other side, 72 bits each.
For offset o = 4k + j the far half selects link k a cycle before the near
half. If link k is on the near side, or empty, the far half's register is
cleared. The near half's last LUT4 ORs the far half's register into its own
selection, and selects zero (select 11) when link k is on the far side or
empty, so the near half's register holds the joined entry. The select is
registered in the lane and then copied beside each half, the near half's copy
a cycle later. The near half's register is the first of ``OUTPUT_STAGES``
registers (one by default, and at least one) before the buffer ports. The
offsets of an event are written in order, one per cycle.

Before the lanes, each of the 16 ports had its own multiplexer pair, which
took 17,876 LUTs at 22 links (``scripts/unit_resources.py`` on the synthesis
of commit ``d53d6b6``) and left the 22-link image at 72,111 logic cells after
packing. Sixteen pairs allow sixteen events in the crossbar at once, but an
event occupies the crossbar for 96 core cycles at 22 links and events
complete about 61 core cycles apart (the 37 symbols of a fragment on the
slowest link), so more than two are in flight only when several events are
completed by one arrival (Latency), and eight lanes leave every event within
the latency budget untouched.

The far half read the FIFO outputs directly for a while (commit ``543ae8c``),
a cycle before the near half, so that its register could be ORed into the
near half's last LUT4. That saved the OR, but each FIFO output bit then drove
the far halves' cells straight from its block RAM. With the far half on the
arrival registers again, router2's fifth iteration on the full image left
43,681 overused wires against 49,213 (``runs/pnr-full-size.md``, Run 21).
The second arrival register gives the same one-cycle lead with every block RAM
output on one register, and each arrival register feeds only the far halves
and the second register, where before it fed both halves of every port.

========================================  ===================================
Step for offset o = 4k + j                Core cycle
========================================  ===================================
FIFO read                                 t + 4 + o
``fifo_read_data`` (latency 2)            t + 6 + o
``buffer_write_enable`` and data          t + 8 + ``OUTPUT_STAGES`` + o
last write (o = 4 ``LINKS`` - 1)          t + 4 ``LINKS`` + 8, with one stage
========================================  ===================================

The pipeline registers shift the write timing only. An event is read in
4(``LINKS`` + 1) core cycles, 84 with 20 links and 92 with 22, and its port is
write-busy until its last write, 88 and 96 cycles after the issue. Simulation
asserts that issues are at least four cycles apart and that no event is issued
to a lane whose last event is still being read.

Each half (``half_multiplexer``) is mapped by hand onto ECP5 cells, because
the generic LUT mapper builds a 20-input multiplexer bit from about 18 LUT4.
Every group of four links takes two LUT4 and a ``PFUMX``, a last group of two
links one LUT4, the first two groups share an ``L6MUX21``, and one LUT4
selects between that pair and the last group. A half of 10 links takes 6
LUT4 a bit and one of 11 links 7. The far half takes its clear in the spare input of the last LUT4, and the
near half ORs the far half's register in there instead (select 11 then gives
zero), so a lane takes 12 LUT4 a bit with 20 links and 14 with 22. A clear on
the register itself would cost a LUT4 a bit, because synthesis turns a
synchronous reset of fewer than 32 flip-flops into logic.
The cells are declared for synthesis in ``rtl/output/ecp5_cells.sv``, and
simulation uses the behavioural forms of ``link_multiplexer`` and
``half_multiplexer``. ``make multiplexer-check`` simulates the mapped forms
against cell models, ``link_multiplexer`` at 9, 10, 11, 20 and 22 links and
``half_multiplexer`` at 9, 10 and 11 links in both uses, and fails with a
``PFUMX`` model whose inputs are swapped.

Out of context (``make output-ooc``, Yosys ``synth_ecp5`` and nextpnr-ecp5
``--85k --package CABGA554 --speed 7 --out-of-context --freq 107``, every port
registered by the wrapper ``tb/unit/output/crossbar_ooc.sv``), the crossbar
with its lanes gave these figures on commit ``bbe7b54``. The flip-flops
include the wrapper's registers, in which synthesis merges the identical
write data of a lane's two ports.

======  ======  =====  =======  ======  =============================
Links   LUT4    PFUMX  L6MUX21  FF      core clock, achieved / aim
======  ======  =====  =======  ======  =============================
20      7,461   2,395  1,185    9,593   167.5 MHz / 107 MHz
22      8,644   3,546  1,183    10,445  168.4 MHz / 107 MHz
======  ======  =====  =======  ======  =============================

With a multiplexer pair per port (commit ``543ae8c`` and earlier) the
crossbar took 15,876 LUT4 at 20 links and 18,271 at 22 out of context, above
the 8,600 LUTs of the requirements. The lanes bring it to 7,461 and 8,644,
because the multiplexers are the bulk of the crossbar and eight lanes carry
half of the sixteen pairs.

Output buffer and transmitter
-----------------------------

Each processor has a buffer of 1K x 72 entries written by the crossbar in the
core clock and read by the transmitter in its side's word clock. An event
takes 4 ``LINKS`` consecutive entries from the buffer's write pointer, modulo
1024, so the buffer holds 12 events with 20 links and 11 with 22. The write
side registers each entry, adds the event's base address to its offset in a
second register stage and writes the memory. The memory is four ``DP16KD`` of
1K x 18, placed by ``rtl/output/buffer_memory.sv`` with the output register of
the read port enabled (``REGMODE_B`` ``"OUTREG"``), because Yosys does not
infer that register. Simulation uses the behavioural form in the same file.

The port is ready for an issue when all of the following hold:

* no event is being written (the port is write-busy from the issue until the
  write of offset 4 ``LINKS`` - 1 arrives, at least 4(``LINKS`` + 1) cycles)
* the buffer holds fewer events than it can take
* the header queue is not full
* the transmitter side has signalled that it accepts events (see Resets below)

``ready`` and ``fill`` are registered, and ``ready`` falls in the cycle after
an issue. ``fill`` counts the events written and not yet read from the buffer.
It is computed from the transmitter's count of events released, which crosses
to the core clock as a 5-bit Gray code through a two-stage synchronizer.

At issue the header fields but the masks (header slots 15 to 10 below, 48
bits) enter the header queue, 16 entries in distributed RAM, so no header is
lost while the link is busy and the queue holds a header for every event the
buffer can hold. The masks (slots 8 to 0) go to the port's tail memory, one
``DP16KD`` in the 512 x 36 form, three words at the queue entry's number. Both
ports of that form take ``REGMODE`` ``"OUTREG"``, because the low half of the
read leaves on ``DOA``, which nextpnr times with port A's setting (4.85 ns
from the clock without the register, 0.81 ns with it), and the cell model
refuses the 36-bit form with two different settings.
They arrive on a tail bus, one for each side of the die
(``rtl/output/header_tail.sv``), that carries words 0 to 2 of the event and
its processor number in the three core cycles after the crossbar's issue,
which comes at most six core cycles after the decision (Issue). The port writes them at
the entry number that it took at its issue. Mask bits at and above ``LINKS``
are cleared on the bus. Kept in the queue, the masks took 17 more
``TRELLIS_DPR16X4`` a port, each of which takes four logic cells and the two
of its write port. The queue (``rtl/output/header_queue.sv``) behaves as
``async_fifo``, but its empty and full flags compare the Gray pointers
directly, because the transmitter acts on empty in the cycle in which it
falls. A registered empty flag would delay every start by a word cycle. The
read side keeps the pointer that follows a pop in registers, in binary and
Gray form, so the flag for a second entry (``more``) is a plain comparison.
The oldest entry is presented without a read and stays in place until the
last header byte has been taken.

The transmitter sends four bits per word cycle, so two 10-bit symbols fill
five words. A symbol is taken at the end of word phases 4 and 1, and the
gearbox sends bits 0 to 9 (bit a first) over the next three phases. The
gearbox word drives ``D0`` to ``D3`` of the ``ODDRX2F``, which sends ``D0``
first. The frame is built one byte at a time. After each take the next byte
is selected into a register, and the following take moves it to the source
register. In the cycle after that it is prepared for 8b/10b, independent of
the running disparity, and enters the CRC, and at the next take it is
finished with the running disparity and goes to the gearbox. Commas and the
start character are selected at the take itself. Everything in the start
decision except the queue's empty flag (the take, an idle frame state and two
commas sent) is registered in the cycle before the take, as are both idle
symbols for the current running disparity, so the comparison of the Gray
pointers is the only logic in front of the symbol selection. The other frame
decisions (the last header byte, the end of the data, the last check byte and
the entry counts) are also registered between takes, and assertions check
each of them against its direct form at every take. The code tables are written
by ``rtl/output/make_line_code.py``, which checks every code group for
disparity, run length, uniqueness, comma position and a set of published code
groups before it writes ``line_code_pkg.sv``.

An event is sent as K27.7, the header words H0 to H4, seven data words of each
link in link order (the header word of each link's first entry is skipped),
and the CRC-32 of the header and data bytes, least significant byte first.
Between events at least two K28.5 commas are sent, counted as taken by the
gearbox. After a reset the transmitter sends commas, with the running
disparity negative.

An event is 25 + 28 ``LINKS`` symbols long (``event_symbols`` in
``dmx_pkg``) and is followed by at least two commas, at 20.79 ns a symbol.
The 16 processors take events in turn, so at the sustained 1 MHz each
processor link has 16 us for an event, and its load is the time of one event
and its commas over 16 us. Without the commas it is the load of the event
alone, which the top-level testbench measures at the pins (Checks).

=====  =======  ========  ======  ===========
Links  Symbols  Time      Load    Event alone
=====  =======  ========  ======  ===========
20     585 + 2  12.20 us  76.3 %  76.0 %
22     641 + 2  13.37 us  83.6 %  83.3 %
=====  =======  ========  ======  ===========

The requirements round the event to about 600 symbols (12.5 of every 16 us)
at 20 links and give a load near 86 % at 22, which the same rounding gives
(about 656 symbols, 85.2 %). The figures above follow from the event format
of the interface manual.

An idle transmitter starts an event at the first take after the header queue
becomes non-empty. The header bytes are read from the oldest queue entry,
which stays in place until the last header byte has been taken, and from the
tail memory at that entry's number. Four of the
20 bytes are always zero (the last byte of H1 and the top byte of each mask),
so the other 16 go through one hand-mapped 16-way byte multiplexer
(``rtl/output/header_multiplexer.sv``) into a register. Its select is a slot
counter that moves at each header take unless the byte just taken was zero,
and its clear input gives the zero bytes. While the frame state is idle the
slot names the first header byte, which is therefore in the register at the
start, so the first symbols never wait for the buffer. The register is good
one word cycle after the entry is written, and the queue's empty flag falls a
cycle later at the earliest. Slots 15 to 10 come from the queue entry, slot 9
is the link count, and slots 8 to 0 come from the tail memory's output (slots
8 to 5 in word 0, 4 to 1 in word 1, slot 0 in the top byte of word 2). The
tail memory is read in every word cycle, with its output register, at the word
of the slot that the next take moves to, so its output holds a slot's word in
the two cycles after the take that moves to the slot, and the byte register
takes the byte in one of them. Outside a header the memory reads word 3,
which is never written, so no read meets the write of a new entry's word 0 at
the same address. Slot 8 is first addressed five takes after the
start (at least 12 word cycles), and the start comes at least two word cycles
after the queue entry's write, so the first tail read is 116 ns or more after
that write. Word 0 is written at most six core cycles (75 ns) after it.
Simulation asserts, at every read whose word can reach the byte register,
that the word was written for the header in the queue entry and at least a
word period before the read, and ``make output-unit`` runs the unit testbench
once more with the tail bus sixteen core cycles late, which that assertion
must refuse. Entries are read in
order, one ahead of a 64-bit entry register from which the data bytes are
selected. The first
entry of an event is read at the take of header byte 12 (the first byte of
H3) and every later entry when the one before it is loaded into the entry
register. A read passes through the address register and the output register
of the memory, two stages that form the syndrome and two that find the
position of a single error, 6 word cycles from the take that orders it, and
the entry then waits at the memory output. An entry is loaded at least 10
word cycles after that take (four bytes of a first entry). The earliest read
of link 0 comes at least 1 core + 33 word cycles (287 ns) after the header
reaches the port, against 15 core cycles (187 ns) from the crossbar's issue
to the write of the last entry of link 0 into the memory. Later links are read
after further 28-symbol intervals (582 ns) and written 4 core cycles (50 ns)
apart. The first symbols come from the header, so no stage of the latency
table depends on ``LINKS``, and the table holds at 20 and 22 links.

Every entry read is checked with the SECDED code of ``dmx_pkg``. A single
error is corrected in the byte that carries it. The load keeps the number of
that byte and the mask of the bit that the syndrome names beside the entry
register, and the data byte whose number matches is selected with that bit
inverted. ``corrected`` pulses at the load, also for an error in a check bit
or in the header word that is skipped in the first entry of a link. A double
error pulses ``uncorrectable``. By then the header and possibly part of the
data have left, so the event is sent to its end and its CRC is sent inverted
(the complement of the correct CRC), which makes the processor discard it.
The same inverted CRC marks an entry loaded before its read has returned,
which the read timing above excludes and simulation flags as an error, and an
event whose header queue entry is cleared by a core reset before the whole
header has been sent. The header bytes sent after such a reset are read from
the first slot of the cleared queue, which need not hold the event's header. It also marks an event whose write a core reset cut
before the crossbar had written its last entry, because the rest of that event
is read from stale entries.

The write side tells the transmitter that an event is being written with a
level (``writing``), which rises with the first entry and falls with the memory
write of the last. A core reset holds the level and clears it only when the
reset ends. The transmitter sees the reset within the neighbour reset bound,
before the level can fall, and takes the level from its synchronizer at that
time. The level may belong to the next event, which is written while the one
before it is still being sent. The transmitter therefore disregards it once a
header is queued behind the event in progress, because the port is not ready
for an issue until the event before it has been written.

The outcome for an event whose header has been sent depends on the core cycle
in which the port first samples the reset, counted from the cycle w in which it
samples the last write (``buffer_write_enable`` with offset 4 ``LINKS`` - 1).

==============================  ===========
Reset first sampled in cycle    CRC sent
==============================  ===========
w or earlier                    inverted
w + 1 to w + 5                  either
w + 6 or later                  correct
==============================  ===========

The level falls one cycle after the last write and takes up to three word
cycles (two core cycles) through the synchronizer, and the reset can reach the
transmitter up to one core cycle before the write side samples it. The fifth
cycle of the band is kept for register timing.

Resets
^^^^^^

================  =======================================================
Reset             Effect on the port
================  =======================================================
core alone        The write side and the header queue are cleared. The
                  transmitter finishes the event in progress from the
                  buffer. It sends that event with the inverted CRC if
                  its header was still being sent (the rest of that
                  header then comes from the queue's first slot), or if
                  the reset came before the crossbar had written the
                  event's last entry. Otherwise the event keeps its correct CRC. The
                  transmitter then clears its read pointer and release
                  count and signals again that it accepts events. Only
                  then can ``ready`` rise.
word alone        The transmitter, the header queue and the read side are
                  cleared and the buffer contents are dropped. The write
                  side clears its pointers, stays write-busy until the
                  event being written is complete, and is not ready until
                  the transmitter accepts events again.
================  =======================================================

Verification
^^^^^^^^^^^^

``make output-unit`` runs ``tb/unit/output/output_tb.sv`` in Verilator with
the crossbar and 16 ports at 20 links. A receiver on every pad aligns on the
comma, decodes the symbols with the running disparity and checks the commas
between events, the format, every word and the CRC of each event in issue
order. The run covers every processor from idle and with a second event
behind it, 15 events to one processor (three headers waiting with the buffer
full, which the test must see), planted single-bit errors in five data
bytes, a check bit and a skipped header word (seven entries corrected) and a
planted double error (inverted CRC), and checks that ``ready`` stays low for
4(``LINKS`` + 1) - 1 cycles after each issue and while the buffer is full.
It then resets the core domain while a header is being sent, checks that
this event arrives with the inverted CRC, and issues to an idle port and to
the port that was reset as soon as each is ready. Three more core resets come
while an event is on the wire: two before its last entry is written, on
processors 2 and 13, whose events must arrive with the inverted CRC and the
words of the links written at least four entries before the reset, and one
1.6 us after the last write, on processor 7, whose event must keep its CRC.
Each case checks that it lies clear of the band above. At time zero every
transmitter checks its error-position logic against the table of data bit
positions for all 128 syndromes.

The time from the core clock edge that presents ``issue`` to the first bit of
K27.7 at the pad of an idle link (``ODDRX2F`` model of ``tb/models``) is
measured in every run, and the run fails if it exceeds the 83.2 ns of the
three transmitter rows of the latency table (1 core + 3 word, 2.5 word and 3
word). Seeds 1 to 9 of ``make output-unit`` (each with its own core-clock
phase) gave these figures on commit ``6ab2bf0``, the same extremes as before
the start decision was armed ahead of the take.

===========================  ===========  ===========
Figure                       Minimum      Maximum
===========================  ===========  ===========
measured, 180 events         54.1 ns      78.0 ns
latency table, three rows                 83.2 ns
===========================  ===========  ===========

Out of context (``make output-ooc``, nextpnr-ecp5 0.11.1 ``--85k --package
CABGA554 --speed 7`` with the pad on ball K2, the other ports unplaced and
the edge clock on fabric routing, targets 107 MHz core and 160 MHz word) one
port at 20 links gave the figures below after routing. The first column is
commit ``626b7cc``, in which the start decision still combined the queue's
empty flag with the take and the frame state in the take cycle, the second
is commit ``6ab2bf0``, and the third is commit ``dea9d3e`` with the header
multiplexer and the byte correction. The flip-flops include about 200 of the wrapper
``tb/unit/output/output_port_ooc.sv``. ``TRELLIS_COMB`` is the count of
logic cells after packing, which includes the cells of the distributed RAM
and of the carry chains.

=====================  ===========  ===========  ===========  =================
Figure                 ``626b7cc``  ``6ab2bf0``  ``dea9d3e``  16 ports, 6ab2bf0
=====================  ===========  ===========  ===========  =================
``LUT4``               592          645          547
``PFUMX``              78           54           78
``L6MUX21``            8            0            17
``CCU2C``              36           36           36
``TRELLIS_DPR16X4``    27           27           27
``TRELLIS_COMB``       874          925          827          14,800
``TRELLIS_FF``         856          905          769
``DP16KD``             4            4            4            64
core clock             210.1 MHz    204.4 MHz    226.8 MHz
word clock             181.2 MHz    170.5 MHz    176.0 MHz
=====================  ===========  ===========  ===========  =================

The table of ``626b7cc`` gave 197.5 and 169.9 MHz, the estimates that
nextpnr prints after placement. The word clock needs 120.24 MHz and meets
its aim of 160 MHz with a margin of 6.6%. Its worst path runs from the frame
state through the end of a flush into the read address, four LUT levels with
1.29 ns of logic and 4.57 ns of routing. Commit ``3cc989b``, whose logic
differs only in the register of the uncorrectable flag, gave 192.0 MHz with
the start decision as the worst path (four LUT levels, 1.31 ns of logic and
3.90 ns of routing), so placement alone moves this figure by about 12%. The
``LUT4`` and ``PFUMX`` cells together come to 699 a port and 11,184 for 16
ports, 17% above the 9,600 LUTs of the requirements, and the packed count to
about 14,800. Most of the increase over ``626b7cc`` was the load multiplexer
of the 160-bit header shift register, which the byte multiplexer replaces.
On ``dea9d3e`` the worst word path runs from the memory output into a parity
slice (1.69 ns of logic, 3.99 ns of routing). Seeds 1 to 3 of the same
nextpnr command on one thread gave 180.1 to 194.6 MHz on the word clock and
205.3 to 216.9 MHz on the core clock, against 186.5 to 189.8 and 198.5 to
212.8 MHz on commit ``9d51c5d``, which gives the figures of ``6ab2bf0`` in
the table.

The ``transmitter`` unit of ``make ooc`` holds the same port, header queue
included, without the pad and without a wrapper (``flow/ooc/transmit_path.sv``).
It is synthesized with the flip-flop mapping of the full-size run, in which a
sync reset shared by fewer than 32 flip-flops becomes logic, and placed with
``--placer static``. Seed 1 is the make target, and seeds 2 and 3 ran the same
nextpnr command with only the seed changed. The ``626b7cc`` columns ran that
commit's RTL in the same unit.

=====  ===========  ===========  ===========  ===========
Seed   Word clock,  Word clock,  Core clock,  Core clock,
       626b7cc      6ab2bf0      626b7cc      6ab2bf0
=====  ===========  ===========  ===========  ===========
1      180.8 MHz    197.0 MHz    217.7 MHz    209.4 MHz
2      191.6 MHz    198.5 MHz    210.5 MHz    193.2 MHz
3      184.4 MHz    194.4 MHz    205.7 MHz    207.5 MHz
=====  ===========  ===========  ===========  ===========

On ``6ab2bf0`` the worst word path on seeds 1 and 3 is the start decision,
from the queue's synchronized write pointer into a symbol register or the
header index enable (four logic cells, 5.08 and 5.14 ns). On seed 2 it runs
from the frame state into the flag of a header queued behind the event (five
logic cells, 5.04 ns). The full-size place and route, in which the start
decision missed the word clock with seven levels of logic, has not been
repeated on this RTL.

Latency
-------

The budget is 12 crossings, 299.4 ns, from the last bit of a crossing on the
slowest link to the first bit of its event on an idle processor link. Each
stage is counted in whole cycles at its worst phase.

======================================================  ===============  ==========
Stage                                                   Cycles           Worst (ns)
======================================================  ===============  ==========
DELAYF, IDDRX2F and output register                     2 word + 3.2 ns  20
gearbox to a complete symbol                            2 word           17
8b/10b decode (registered table), CRC compare, commit   4 word           33
descriptor synchronizer and head register, with phase   4 core           50
comparison, side reduction and issue                    3 core           37
header register at the output port                      1 core           13
header into the transmitter's word clock, with phase    1 core + 3 word  37
wait for the next output symbol boundary                2.5 word         21
start character through gearbox and ODDRX2F             3 word           25
total                                                                    253
======================================================  ===============  ==========

Each pipeline register added on this path costs 8.3 ns (word) or 12.5 ns
(core) and is entered here. The builder's side reduction added no cycle,
because the head is now compared as it leaves the FIFO and the builder's
descriptor register was removed. The builder row keeps three core cycles and
the total keeps 46 ns of margin. The transmitter's start decision is armed in
the cycle before each take, so it adds no register after the header queue and
its rows are unchanged. The accept queue's output registers add no cycle
either, because they lie between an accept and its fragments (Accept queue
and matching).

The table holds for an event whose crossing completes alone. An event can
also complete in the same cycle as the events ahead of it. When the slowest
link loses its fragment of crossing e, e waits until that link's fragment of
e + 1 arrives, and this arrival closes e with the link empty and completes
e + 1. By the four-cycle loop of the decision (Accept queue and matching)
each event ahead would add four core cycles, 302.9 ns behind one lost
fragment and 352.8 ns behind two, so every event completed by one arrival
must be decided within 3 core cycles of the first (290.4 ns). The builder
decides the first and second following accepts in the two cycles after the
expected one (Events right behind another), and each header leaves for its
port at its decision, so an event ahead adds one core cycle.

When three fragments in a row are lost, the arrival completes e to e + 3.
The late link's head is then the fragment of e + 3, which is neither of the
two accepts behind e, so the decision of e in cycle t arms nothing and e + 1
is decided by the loop in t + 4. There the head belongs to the second
following accept, so e + 1 arms e + 2 and e + 3, which are decided in t + 5
and t + 6. With four lost fragments the decision of e + 1 arms nothing
either, e + 2 is decided by the loop in t + 8 and arms e + 3 and e + 4, which
are decided in t + 9 and t + 10.

==========================================================  ============  ==========
Event                                                       Added         Worst (ns)
==========================================================  ============  ==========
crossing completes alone                                                  253
one event ahead, closed by the same arrival (one lost       1 core        265.5
fragment on the slowest link)
two events ahead (two lost fragments in a row)              2 core        278.0
three events ahead (three lost fragments in a row)          6 core        327.9
four events ahead (four lost fragments in a row)            10 core       377.8
unnumbered accept, lowest clean link among the last heads   3 core        290.4
==========================================================  ============  ==========

A row's figure bounds every event completed by the same arrival, not only the
last. Each further lost fragment adds four core cycles, so five lost fragments
in a row give 14 core cycles (427.7 ns), and n lost fragments, for n of three
or more, give 4n - 6.

The crossbar keeps its four-cycle spacing, so the event behind one waits 3
core cycles for it and the event behind two waits 6 (Issue). This shifts only
the writes into the buffer, which precede the transmitter's first read of
link 0 by at least 25 ns. The crossbar takes e in t + 1 and e + 1 with its
``announce`` in t + 5, so the decision in t + 4 still finds the crossbar
free for the events behind it.

The rows of three and four events ahead are outside the budget, and so is an
event whose port is not ready at its turn or whose expected event still
waits for the crossbar. A port is also not ready while the event eight
ahead, on the other port of its crossbar lane, is being written, which takes
eight or more events completed within 96 core cycles. To decide e + 1 to
e + 3 in the three cycles after e, the builder would need a copy of the third
accept behind the expected one and, for every link ready in all four events,
the third descriptor behind its head, which the alignment FIFO does not
present.

Accepts are unnumbered only between a core reset and the seed of the event
counter, which is normally taken from the first event after the reset. Such
an event waits for its links to be compared with its reference number (Accept
queue and matching). With mesochronous links the lowest clean link usually
arrives with the last head, so this adds three core cycles to the first event
after a core reset or a loss of the crossing clock.

With ``make sim-top-lost`` on commit ``815a4c7`` the 22 events behind three
lost fragments measured 291.6 to 318.4 ns at the pins at 20 links and 289.3
to 316.7 ns at 22, and those behind four 349.9 to 370.3 ns and 344.1 to
370.3 ns. Every one is within its row, and all but six of the first group
at each link count exceed the budget. On commit ``507a69a``, whose builder
decided every event ahead of them by the loop, they measured 363.5 to
396.1 ns and 415.6 to 445.0 ns.

The top-level testbench measures the latency at the pins for every event whose
links were all ready and whose processor link was idle. In its nine short
scenarios at 20 links (``make sim-top-short`` on commits ``626b7cc`` and
``6ab2bf0``, with the same figures) the maximum was 287.1 ns, in the backlog
scenario, and 235.2 to 246.0 ns in the other eight. The backlog scenario has
events behind others, so its figure rests on the arrival phases that it
happened to draw. Its rise from 270.4 ns on ``4d89424`` came in two steps,
found by running the backlog scenario alone on each commit: 4.1 ns at
``c22d87a``, which added register stages between the sequencers and the
receivers, and 12.6 ns at ``04005aa``, whose testbench changed the links'
phase wander. The testbench of ``04005aa`` with the output port RTL of the
commit before it gives the same 287.1 ns, so the second step comes from the
arrival phases drawn and not from the RTL. On commit ``9ae007c``, which decides
the events right behind another in consecutive cycles, the backlog scenario's
maximum is 246.0 ns at 20 links and 249.2 ns at 22, the lost-fragment
scenarios reach 270.8 ns at most, and the other short scenarios stay at
228.4 to 246.0 ns.

Derived sizes
-------------

==========================  =================================  ===========================================
Size                        Value                              Derivation
==========================  =================================  ===========================================
link FIFO                   128 fragments                      1K x 36 words, 8 words a fragment
link FIFO memories          3 ``DP16KD`` a link, 60 (20        two 512 x 36 for the words and one for
                            links), 66 (22)                    the 128 descriptors of 34 bits, against
                                                               2 a link (40) in the resource table
FIFO watermark              96 fragments                       128 less the accepts possible during the
                                                               assumed 2 us busy reaction at the densest
                                                               trigger pattern (16), less 16 margin
accept queue                64 accepts                         delivery timeout 40 us at 1 MHz
queue watermark             40                                 64 less 15 accepts in the busy reaction
                                                               and 9 in the board's own delay, see below
output buffer               12 events (20 links), 11 (22)      1024 / (4 LINKS)
buffer watermark            9 events (20 links), 8 (22)        buffer capacity less 3, see below
header queue and tail        16 headers                         at least the buffer's event capacity
==========================  =================================  ===========================================

The 2 us busy reaction time and the densest trigger pattern of 16 accepts in
2 us are assumed figures and must be confirmed with the trigger.

The queue watermark W must hold every accept that can still arrive once the
queue reaches it, with the builder assumed to issue nothing meanwhile. The
accept that brings the queue to W reaches ``queue_level`` three core cycles
after its launch, and busy is at the pin three core cycles and three monitor
cycles later, 0.20 us in all with the output (interface manual, Trigger
signals). The trigger stops 2 us after that. The densest pattern allows 15
more accepts within 2 us of that accept, and the 0.20 us after them span at
most 9 crossings, each of which can carry an accept. The queue then holds at most
W + 24 = 64 accepts, so no accept meets a full queue.

The top-level testbench asserts this (``accept_on_full_queue`` in
``tb/assertions/queue_checker.sv``, bound into the builder in the top-level
and concentrator testbenches). It fails when ``accept_valid`` meets a queue
holding 64 accepts. On commit ec2697e, with the earlier watermark of 48,
``long_densest_trigger`` at 22 links failed on it 18 us into the pattern
(accept of crossing 1077, event 70, with the queue holding 64 of 64) and
every 15 us after that. The links deliver a fragment per 37 symbols while the
pattern queues 8 accepts a microsecond, so the queue reaches its watermark
long before any buffer does. With the watermark of 40 (commit 9260219, run
with the sequencer change of 63c6a44) the scenario passes: 2,125 events
matched with none missing, busy rose 76 times, the buffer fill peaked at the
watermark of 8, and the assertion never fired. The
checker case ``accept_on_full_queue`` of ``make verify`` feeds it an accept
into a full queue and must fail.

The buffer watermark W is the capacity C less three events. Busy rises when a
buffer holds W events. Counted with the board's own 0.20 us before busy
reaches the pin, as for the queue, at most 16 + 9 = 25 accepts arrive before
the trigger stops. Events go to the processors in turn, so the processor
whose buffer reached W takes at most one of them (its next turns are 16 and
32 accepts later), and a buffer that held W - 1 takes at most two. Two more
may already be in flight, issued and not yet counted in ``fill`` or complete
in the builder. A buffer therefore holds at most W + 3 = C events and no
complete event waits on a full buffer. ``default_buffer_watermark`` in ``dmx_pkg`` gives W from
``LINKS`` and sets the reset value of ``BUFFER_WATERMARK``.

=====  ========  =========
Links  Capacity  Watermark
=====  ========  =========
20     12        9
22     11        8
=====  ========  =========

The concentrator testbench asserts this (``issue_on_full_buffer`` in
``tb/assertions/buffer_checker.sv``, bound into the concentrator there and in
the top-level testbench). It fails when the builder's expected event is
complete and waits only for a port whose buffer holds C events. The cases
``buffer_watermark_20`` and ``buffer_watermark_22`` send the densest pattern,
16 accepts on consecutive crossings in every 81, with every link disabled so
that events are built at once, and the trigger stops 2 us after busy rises.
Both pass. The bad case ``buffer_watermark_high_22`` sets the watermark to the
capacity and must fail on the assertion. A watermark one or two above the
default does not fail in that pattern, because no event is in flight there
when busy rises, so the two in-flight events of the margin are not exercised.

Resources
---------

Every block memory belongs to a unit whose count is fixed by the RTL, so the
image takes 4 ``LINKS`` + 92 ``DP16KD``:

================================================  ========  ========
Unit                                              20 links  22 links
================================================  ========  ========
alignment FIFOs, three a link                     60        66
input spy, one a link                             20        22
output buffers, four a processor                  64        64
header tails, one a processor                     16        16
accept queue, two read ports                      4         4
event spy                                         2         2
Ethernet port (frame slots, replies)              2         2
register file (counters, step table)              4         4
total, of 208                                     172       180
================================================  ========  ========

Logic cells are a result of synthesis and packing. ``make pack`` (Yosys 0.69,
then nextpnr-ecp5 0.11.1 ``--pack-only`` on the frozen pins) gave these
figures on commit ``3f5678a`` and on commit ``3e27e47``, whose crossbar halves
take the clear and the OR into their last LUT4 and whose builder compares are
mapped by hand (Crossbar, Issue):

==================  ===============  ===============  ===============  ===============
Cells               20 links,        22 links,        20 links,        22 links,
                    ``3f5678a``      ``3f5678a``      ``3e27e47``      ``3e27e47``
==================  ===============  ===============  ===============  ===============
``TRELLIS_COMB``    73,873 (88.3 %)  79,698 (95.3 %)  69,482 (83.1 %)  75,945 (90.8 %)
``TRELLIS_FF``      51,937           54,740           51,750           54,553
``TRELLIS_RAMW``    503              535              503              535
``DP16KD``          156 (75.0 %)     164 (78.8 %)     156 (75.0 %)     164 (78.8 %)
==================  ===============  ===============  ===============  ===============

Commit ``dea9d3e``, in which each output port corrects a single error only in
the byte being sent and selects its header bytes through one byte multiplexer
(Output buffer and transmitter), packs into 68,162 logic cells (81.5 %) at 20
links and 73,647 (88.1 %) at 22, against 69,853 (83.5 %) and 75,326 (90.1 %)
on commit ``9d51c5d``. Its output ports take 10,091 and 10,262 LUTs (``LUT4``
and twice the ``CCU2C``, ``scripts/unit_resources.py``) against 11,670 and
11,924. The 22-link image is still 3,390 cells above the aim below.

The aim for the fill is the 84 % (70,257 logic cells) at which the 22-link
image of run 14 routed. Commit ``d8a5af8``, with the masks in block RAM,
packed 72,111 cells (86.2 %) at 22 links, and its place and route did not
finish (``runs/pnr-full-size.md``, Runs 27 and 28). The crossbar's lanes
(Crossbar) bring the image within the aim at both link counts. The
whole-image synthesis moves by several hundred cells between commits whose
changes are far smaller, and earlier packs gave 65,204 logic cells at 20
links (commit ``ba149f2``, run 13) and 72,949 at 22 links (commit
``a43a2d9``).

==================  ===============  ===============
Cells, ``bbe7b54``  20 links         22 links
==================  ===============  ===============
``TRELLIS_COMB``    58,549 (70.0 %)  63,441 (75.9 %)
``TRELLIS_FF``      45,642           48,497
``TRELLIS_RAMW``    265              265
``DP16KD``          172 (82.7 %)     180 (86.5 %)
==================  ===============  ===============

The crossbar takes 8,112 LUTs at 20 links and 9,390 at 22 on this commit
(``scripts/unit_resources.py``), against 17,876 at 22 links with a
multiplexer pair per port. The two links add about 2,450 logic cells a link,
about 640 of them in the crossbar.

Clock crossings
---------------

Every transfer between clock domains is listed here, and each row names its
method. A pointer or level is launched from a register and enters a two-stage
synchronizer with nothing between them. Fields that travel with a synchronized
level or toggle (the register request and reply, the stable time) are written
no later than that qualifier and held until it is answered. They enter their
first register in the other domain with nothing between, and that register is
enabled only by the synchronized qualifier. The neighbour resets are the reset
of one side of a dual-clock unit, synchronized into the other side, so that no
port accepts a transfer while the logic behind it is in reset.

==================================  =======================  ========================================
Signal                              From, to                 Method
==================================  =======================  ========================================
fragment data                       word, core               dual-clock memory, pointers by
                                                             descriptor queue
descriptor queue                    word, core               dual-clock memory written one word
                                                             cycle before its Gray count, two-stage
                                                             synchronizer
FIFO free pointer                   core, word               Gray pointer, two-stage synchronizer
dropped count                       word, core               Gray count, two-stage synchronizer,
                                                             within one word period
buffer data                         core, word               dual-clock memory
header queue                        core, word               dual-clock FIFO, Gray pointers in
                                                             both directions
header tail                         core, word               dual-clock memory, written within
                                                             eight core cycles of the queue entry,
                                                             first read 116 ns or more after it
buffer free pointer                 word, core               Gray pointer, two-stage synchronizer
transmitter accepting               word, core               level, two-stage synchronizer
event being written                 core, word               level, two-stage synchronizer, held
                                                             through a core reset
calibration request and abort       core, word               levels, two-stage synchronizer
calibration done, link status       word, core               levels and tap fields, two-stage
                                                             synchronizer
event counts                        word, monitor, core      toggles cleared only at power-up,
                                                             two-stage synchronizer
busy sources                        core, word, monitor      levels, two-stage synchronizer
clock-loss flag                     monitor, core            level, two-stage synchronizer
crossing clock check                crossing, monitor        pad clock divided by 16, two-stage
                                                             synchronizer
received bytes                      RGMII receive, Ethernet  dual-clock FIFO in distributed
                                                             memory, Gray write pointer
status flags                        any, Ethernet            levels, two-stage synchronizer
core reset                          core, Ethernet           level, two-stage synchronizer
reset requests                      Ethernet, monitor        levels, two-stage synchronizer
stable time                         Ethernet, monitor        held value and request toggle, two-stage
                                                             synchronizer each way
domain resets                       monitor, all             asynchronous assert, synchronized
                                                             release
neighbour resets                    core, word, Ethernet,    asynchronous assert within 19.20 ns,
                                    RGMII receive            which clears the far side before the
                                                             near side samples it again, and release
                                                             synchronized in the other domain
register reply                      core, Ethernet           fields taken while the acknowledge is
                                                             seen through its synchronizer
calibration request                 Ethernet, core           toggle, two-stage synchronizer
register requests                   Ethernet, core           request level, two-stage synchronizer,
                                                             fields taken while it is seen
spy records                         word, core               dual-clock memory, read only after the
                                                             writer's done level is seen
spy commands                        core, word               levels, two-stage synchronizer, with
                                                             the fields taken on the rising run level
spy writer state                    word, core               levels, two-stage synchronizer
crossing count                      core, word               Gray count, two-stage synchronizer
==================================  =======================  ========================================

Crossings are identified by what they enter, never by the names of their
nets. The synchronizer modules mark their registers with the attribute
``clock_crossing``, which synthesis keeps on the flip-flops and on the
register's wire, and the wire's ``hdlname`` gives the instance. A crossing is
taken by a row if it enters:

* the first stage of a ``synchronizer``
* the clear of either stage of a ``reset_synchronizer``
* the synchronizers of a ``pulse_synchronizer`` or ``handshake_synchronizer``,
  or the held value of the latter, which count as that instance
* a register named in the row, which launches or takes the crossing, for the
  bundled fields of the register request and reply

or if it is read from a memory named in the row. A block memory whose ports
are clocked from two domains is a crossing of its own. ``constraints/crossings.csv``
gives each row's kind and instances, and ``scripts/crossings_check.py`` fails a
crossing that no row takes, one that two rows take, a crossing into any other
pin of a synchronizer, and an instance of a row that takes no crossing. It
does not check that a synchronizer is fed straight from a register, and two
are not: the slip flag among the status flags is an OR of the links' slip
flags, and the clock-loss flag is ``clock_lost || core_held``.

A routed crossing must arrive within one period of its destination clock, and
the inputs of one synchronizer, or the two stages of one reset synchronizer,
within one destination period of each other. The neighbour resets have their
own bound.

Neighbour reset bound
^^^^^^^^^^^^^^^^^^^^^

A neighbour reset sets both stages of a reset synchronizer on the far side at
once, and those stages release it two far-side cycles after it falls, so the
release needs only the skew bound above. The assertion is not sampled and has
no period to meet. What the design relies on is the order of events around a
short reset. The near side, once released, samples the far side's pointers and
levels through synchronizers of its own, and a pointer that the far side has
not yet cleared would then be taken for entries that are not there. The far
side must therefore be cleared, and its cleared pointers must have reached the
near side, before the near side is released. A header queue reset from the
word side shows the case: if the core side's write pointer were cleared only
after the word side's ``write_to_read`` synchronizer had sampled it, the
transmitter would pop a stale header of an event that the reset had dropped.

Every domain reset is set from a register of the reset controller in the
monitor domain and is held for at least one monitor period, 40.00 ns. A
neighbour reset is a domain reset or a synchronized copy of one, so it lasts as
long.
The near side is released no earlier than the end of that period. One far-side
period is kept for the far side to clear its pointer registers, a path timed
within its own clock, and one near-side period for the cleared pointer to reach
the near side's synchronizer, the bound of that pointer's own row. For the
core and word clocks this leaves

    40.00 - 12.48 - 8.32 = 19.20 ns

for the arrival of the neighbour reset. The Ethernet and RGMII receive pair
would allow 24.00 ns, and the check uses 19.20 ns for every neighbour reset.

The units with a neighbour reset also hold their synchronizers through reset
synchronizers of their own (``write_hold`` and ``read_hold`` in the header
queue, ``word_hold`` and ``core_hold`` in the alignment FIFO and the output
port), which adds two near-side cycles that the bound does not count. The
transmitter is the one far side that takes longer than a period to act, since
it lowers ``accepting`` two word cycles after the core reset reaches
``core_reset_sync``. The port samples ``accepting`` only once ``core_hold`` has
released it, and those two core cycles cover the extra word cycle.

Unit ports
----------

Units meet at the ports below. Types are those of ``dmx_pkg``. Signals are
active high and synchronous to the clock named in the unit's row. Resets are
synchronous to their clock, since the reset controller has already released
them on it.

``link_sequencer`` (word clock of its side, one per side)

========================  ====  ==============================================================
Port                      Dir   Function
========================  ====  ==============================================================
``clock``, ``reset``      in    word clock and word-domain reset of the side
``calibrate``             in    core-domain level: walk to both edges and re-centre
``abort``                 in    core-domain level: return to the centre now
``control``               out   ``link_pkg::link_control_t`` to every receiver of the side:
                                synchronized ``calibrate`` and ``abort``, probe timing and
                                error-block boundaries
``command``               out   ``link_pkg::link_command_t`` to every receiver of the side
``select``                out   one bit per receiver: ``command`` is for this one
``report``                in    ``link_pkg::link_report_t`` from each receiver
========================  ====  ==============================================================

The parameter ``LINKS`` is the number of receivers on the side. The receivers
of a side are numbered in the order of their link numbers
(``link_pkg::side_position``), so the left sequencer serves links 0 to 9 and
20.

``link_receiver`` (word clock of its side, one per link)

========================  ====  ==============================================================
Port                      Dir   Function
========================  ====  ==============================================================
``clock_edge``            in    edge clock of the side, for ``IDDRX2F``
``clock_word``            in    word clock of the side
``reset_word``            in    word-domain reset
``pad``                   in    the link's top-level port, to ``DELAYF``
``control``               in    from the sequencer of the side
``command``, ``select``   in    from the sequencer of the side, ``select`` one bit of its vector
``report``                out   to the sequencer of the side, one element of its vector
``calibration_done``      out   level: window work finished (or abandoned) while
                                ``calibrate`` is high
``aligned``, ``lost``     out   link status levels
``tap``, ``window``       out   current delay tap and width of the clean window, 8 bits each
``word_valid``            out   one fragment word, at most one every two cycles
``word_index``            out   0 for the header word, 1 to 7 for data words
``word_data``             out   32 bits
``fragment_end``          out   one pulse after the last word or when the fragment is cut short
``fragment_good``         out   with ``fragment_end``: 1 commit, 0 drop the words written
``crc_error``             out   with ``fragment_end``: CRC wrong
``code_error``            out   with ``fragment_end``: code, disparity or K character error
========================  ====  ==============================================================

``alignment_fifo`` (write side on the word clock of its side, read side on
the core clock)

========================  ====  ==============================================================
Port                      Dir   Function
========================  ====  ==============================================================
word-side inputs          in    the receiver's ``word_*`` and ``fragment_*`` outputs, with the
                                error flags
``full``                  out   word domain: no free slot for the next fragment
``committed``             out   word domain: one pulse when a fragment is committed
``dropped``               out   word domain: one pulse when a fragment is dropped
``dropped_seen``          out   core domain: one pulse per dropped fragment, from the Gray count
``head``, ``head_valid``  out   oldest descriptor (``descriptor_t``), from a register
``pop``                   in    remove the head, not in the cycle in which ``head_valid``
                                rises or in the cycle after a pop
``pop_read``              in    with ``pop``: 1 when the slot will be read by the crossbar
``read_enable``           in    read one entry
``read_address``          in    slot and entry, 9 bits
``read_last``             in    with ``read_enable``: fourth entry of the slot, frees it in order
``read_data``             out   72-bit entry, ``FIFO_READ_LATENCY`` cycles after the address
``fill``                  out   fragments held, 8 bits
========================  ====  ==============================================================

``event_builder`` (core clock)

=============================  ====  ==============================================================
Port                           Dir   Function
=============================  ====  ==============================================================
``settings``                   in    ``config_t``
``accept_valid``               in    one accept entering the queue
``accept``                     in    ``accept_t``
``head``, ``head_valid``       in    one per link
``link_up``                    in    per link: aligned and enabled
``pop``, ``pop_read``          out   per link
``port_ready``                 in    per processor
``issue``                      out   one-cycle pulse, at least four cycles apart
``issued``                     out   ``event_t`` with ``issue``
``issued_skew_timed_out``      out   with ``issue``, the event was closed by the skew timeout
``issued_delivery_timed_out``  out   with ``issue``, the event was closed by the delivery timeout
                                     or the age limit
``issued_slipped``             out   with ``issue``, a slip was flagged with the event
``seed``, ``seed_value``       out   event counter seeded from the links
``queue_level``                out   accepts held
=============================  ====  ==============================================================

``crossbar`` (core clock)

===========================  ====  ===========================================================
Port                         Dir   Function
===========================  ====  ===========================================================
``issue``, ``issued``        in    from the builder
``fifo_read_enable``         out   per link
``fifo_read_address``        out   per link, slot and entry
``fifo_read_last``           out   per link, fourth entry
``fifo_read_data``           in    per link, ``FIFO_READ_LATENCY`` cycles later
``buffer_write_enable``      out   per processor
``buffer_write_offset``      out   per processor, entry within the event, 4k + j
``buffer_write_data``        out   per processor, 72 bits, zero for an empty link
===========================  ====  ===========================================================

``output_port`` (buffer write side on the core clock, transmitter on the word
clock of its side, one per processor)

===========================  ====  ===========================================================
Port                         Dir   Function
===========================  ====  ===========================================================
``issue``                    in    core: an event for this processor, with ``header``
``header``                   in    ``event_header_t``
``write_enable``             in    core: from the crossbar
``write_offset``             in    core: entry within the event
``write_data``               in    core: 72-bit entry
``ready``                    out   core: not write-busy, room for an event and a header
``fill``                     out   core: events held, 4 bits
``clock_edge``                in    edge clock of the transmitter's side
``clock_word``                in    word clock of the transmitter's side
``reset_word``                in    word-domain reset
``pad``                      out   the processor's top-level port, from ``ODDRX2F``
``corrected``                out   word: one pulse per corrected buffer read
``uncorrectable``            out   word: one pulse per uncorrectable buffer read
===========================  ====  ===========================================================

Verification
------------

The top-level testbench (``tb/top/top_tb.sv``) drives every input port of
``driffield_mux`` as the board sees it and checks every processor link against
a transaction-level reference model of the concentrator
(``tb/ref/dmx_ref_pkg.sv``). The ECP5 primitives that the design instantiates
are replaced by behavioural models (``tb/models``), so the pins carry serial
data at the line rate and the receivers must acquire and track real edges.

Stimulus
^^^^^^^^

The crossing clock runs at 40.08 MHz with a slow sinusoidal frequency error
(``drift_ppm`` over ``drift_period_us``). The board's copy of it can be
stopped for a set time while the trigger and the upstream modules keep their
own clock.

The trigger raises ``accept`` at random crossings at the scenario's rate and
``crossing_reset`` once per orbit. It stops accepting ``busy_reaction_ns``
after ``busy`` rises (500 ns unless set). Each signal is launched on a rising
edge of the crossing clock and held for one crossing. One simulation powers
the board up once and then runs the scenarios in turn. Each scenario begins
with an event-counter reset, which also realigns the upstream counters after
the slips of the previous one. With ``event_reset_us`` set, a second
event-counter reset follows the first event for processor 0 after that time,
so that two events for processor 0 are issued within one write time. With
``lost_crossing_us`` set, one crossing is lost on every link, so its accept
waits for the delivery timeout while later crossings complete behind it. Each
``silent_link`` line names a link that is disabled in ``LINK_ENABLE`` and then
held low through the scenario's traffic. The reference model treats it as
disabled. After the traffic the link is enabled again while still silent, and
then released, and busy must fall within 1 ms while it acquires.

Each of the ``LINKS`` upstream link models keeps its own crossing and event counters,
sampled from the trigger signals on the crossing clock, and queues one
fragment per accept. A fragment starts no earlier than 1 us after its accept,
plus a random delay of up to ``queue_delay_ns``. Its
sender codes the fragment in 8b/10b at 12 bits per crossing, with a random
phase, a slow wander and uniform jitter of ``jitter_ps``. The wander moves
0.002 to 0.02 ps per microsecond, drawn per link in either direction, and
turns at plus or minus ``wander_ps``, so it moves a link by less than one
tap (25 ps) in the millisecond between the first and the last calibration
window of ``make sim-top``. A faster wander would be a frequency offset, which
the mesochronous links of the interface manual (Input links) do not have, and
the window bound (Window duration) does not allow for it. The scenario can
inject these faults, each on a random link:

================  ============================================================
Fault             Effect at the link
================  ============================================================
CRC error         one CRC bit inverted
dropped start     K28.5 sent in place of K27.7, so the fragment is lost
skipped accept    one accept ignored: no fragment, event counter not advanced
extra accept      a fragment for a crossing without an accept, counter advanced
flipped bit       one event-number bit of one header inverted
stall             only commas for ``stall_ns``, so queued fragments are late
================  ============================================================

Checks
^^^^^^

Each processor link has its own decoder. It recovers bits from the intervals
between transitions, aligns on K28.5, decodes 8b/10b with disparity, frames
events that begin with K27.7 and checks their CRC. A received event must have
a good CRC and equal the model's next expected event for that processor,
header and data. Events leave each processor link in order, so the comparison
is in order per link. An event whose CRC is the complement of the correct one
is counted as discarded when it starts within 13 us before a core reset or
before busy falls after it, and is a failure anywhere else. A run fails on any difference, on an expected event that
never arrives, on an event the model did not expect, on an unknown level on
``processor_out``, ``busy`` or ``led`` from 20 us after power-up, and on a
latency above the budget.

Latency is measured at the pins for every event whose links were all ready
(none timed out) and whose processor link was idle: its last event had ended
at least two symbols before the crossing's last fragment arrived. It runs from
the end of the last bit of the crossing's last fragment to the start of the
first bit of the event's K27.7. The largest value is reported and compared
with 299.4 ns. Arrival phase against the core, word and output symbol clocks
is swept by the random link phases, queue delays and accept times.

The load of each processor link is measured at the pins in the scenarios that
set ``load_check``. Every frame that its decoder finds, from the first bit of
its K27.7 to the last bit of its last CRC symbol, is busy line time, and the
commas between frames are not. The window opens 100 us after the trigger
starts, when the links and queues carry the traffic at their steady delay, and
closes when the trigger stops. Frames are clipped to it. A link's load is its
busy time over the window. The mean of the 16 links must equal the load of the
event alone at the sustained 1 MHz (Output buffer and transmitter) within
three standard deviations of the accept count.

The trigger accepts each crossing on its own with probability p = 1 MHz x
24.95 ns = 0.02495, so a window holding N accepts on average has a standard
deviation of sqrt(N (1 - p)) accepts. Events go to the processors in turn, so
the mean load deviates in the same proportion, sqrt((1 - p) / N). In the 9.9 ms
window of ``long_rate`` that is 0.99 %, and the tolerance is 2.26 points at 20
links and 2.48 at 22. The events in flight at the two ends of the window, a few
tens, move the figure by a few tenths of a percent of itself, which is small
beside the tolerance. The run fails when the window is empty, when a processor
link sends no frame in it, and when a scenario without traffic sets
``load_check``.

On the RTL of ``4c4dabf`` with the testbench of ``e11decb`` (``make sim-long-long_rate`` at each link count,
``runs/output-load.md``) ``long_rate`` measured a mean load of 75.50 % at 20
links and 84.38 % at 22, each within its tolerance, and every link within 0.02
points of the mean. Each follows the accepts drawn: 9,936 in 10 ms at 20 links
and 10,132 at 22, 0.6 % below and 1.3 % above the rate.

Reference model
^^^^^^^^^^^^^^^

The model takes accepts with the event number that the board gives them,
fragments at the time their last bit reaches the pins, event-counter resets
and core resets. It applies the matching table, the three timeouts, the issue
rules, the 64-accept queue limit, the discard of heads that arrive with no
accept outstanding and the seeding of the event counter given above, and it keeps each
port's write-busy time and buffer occupancy so that its issue times follow the
design's. Times are in crossings.

A fragment that reaches the pins within 8 crossings (200 ns) of the timeout
deciding its link gives that link an either-way outcome: it may be empty or
carry exactly that fragment. The tolerance covers the pin-to-builder part of
the latency budget (under 6 crossings), one crossing of timer granularity and
one of inclusive or exclusive comparison. When the first fragment of a
crossing falls within the tolerance of the delivery timeout, every link of
that event is either-way. A core reset makes every event not yet sent
optional, because the transmitters may finish or drop it.

Where this specification leaves a choice open, the model takes the one below.

=========================================  ==================================================
Open point                                 Choice in the model
=========================================  ==================================================
errored fragment for an unnumbered accept  discarded, since no event number is expected
unnumbered accept with no ready link       event number not compared
=========================================  ==================================================

Primitive models
^^^^^^^^^^^^^^^^

The models follow the port and parameter names of the Yosys ECP5 cell library
and the behaviour in Lattice TN1265 (ECP5 and ECP5-5G High-Speed I/O
Interface) and TN1263 (ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage
Guide). Figures marked assumed are not in the device database and can be
changed at run time.

================  ==============================================================================
Model             Behaviour
================  ==============================================================================
``EHXPLLL``       Measures every reference period and re-anchors its outputs on each phase
                  detector edge, so it follows drift. Output phase is (CPHASE - DIV + 1 +
                  FPHASE / 8) VCO cycles against the feedback output. Lock after 128 stable
                  reference cycles (assumed, ``+pll_lock_cycles``). Lock is lost when a period
                  moves by more than 1 % or the reference stops for 1.5 periods. The outputs
                  keep running at the last frequency (``+pll_stop_on_loss`` stops them).
                  Dynamic phase shift and standby are not modelled.
``DELAYF``        128 taps of 25 ps (assumed, ``+delayf_tap_ps``), transport delay. ``LOADN``
                  low returns to ``DEL_VALUE``. ``DIRECTION`` (0 up, 1 down) is taken at the
                  falling edge of ``MOVE``. ``CFLAG`` is high at tap 127 with ``DIRECTION`` 0
                  and at tap 0 with ``DIRECTION`` 1, and a move past either end is ignored.
``IDDRX2F``       Samples on both ``ECLK`` edges. A sample whose last data transition lies
                  within 60 ps before or 60 ps after the edge (assumed, ``+iddr_setup_ps``,
                  ``+iddr_hold_ps``) is a random bit. Q0 is the earliest bit. Each rising
                  ``ALIGNWD`` moves the word boundary by one bit.
``ODDRX2F``       D0 to D3 taken on ``SCLK``, sent D0 first from the ``ECLK`` rise that
                  coincides with the next ``SCLK`` rise.
``CLKDIVF``       ``DIV`` "2.0" only. ``RST`` holds the output low. A rising ``ALIGNWD`` holds
                  the divider for one input cycle.
``ECLKSYNCB``     ``STOP`` is resynchronized and applied while the clock is low.
``ECLKBRIDGECS``  Multiplexer on ``SEL``.
================  ==============================================================================

Runs
^^^^

========================  =====================================================================
Target                    Content
========================  =====================================================================
``sim-models``            self-check of the primitive models in Verilator and Icarus
``sim-ref``               reference model against hand-worked cases
``sim-loopback``          link senders against the decoders, without the design
``sim-bench``             the top-level testbench against its reference board on the short,
                          lost-fragment and calibration scenarios, once clean and once with a
                          planted data error that must be reported
``sim-top-full``          every scenario in ``tests/cases/top`` except ``long_*``, in
                          simulations side by side: the ``recovery_reset_*`` scenarios, the
                          ``recovery_loss_*`` scenarios followed by ``recovery_trigger_*``,
                          the monitoring scenarios (``sim-top-full-monitor``), the flash and
                          PHY scenarios (``sim-top-full-flash``), the lost-fragment and
                          calibration scenarios (``sim-top-full-lost``,
                          ``sim-top-full-calibration``), each ``power_up_*`` scenario
                          alone, and the rest, outside CI
``sim-top``               the same simulations with the scenarios that the README lists for
                          CI, at least one of each group
``sim-top-lost``          the ``lost_fragment_*`` scenarios in one simulation, outside CI and
                          in ``sim-top-full``
``sim-top-calibration``   ``window_worst_case`` and ``window_worst_case_top``, each followed
                          by its ``_next`` scenario, in one simulation, outside CI and in
                          ``sim-top-full``
``sim-reset-checkers``    the port assertions of Resets and losses, each on clean traffic and
                          on a planted violation that it must report
``sim-long``              the ``long_*`` scenarios in one run, outside CI
``sim-load-check``        the load check in one simulation, outside CI: ``load_rate`` (1 MHz,
                          1 ms window) must pass it, and two bad inputs must fail on it,
                          ``load_rate_800`` (the trigger at 800 kHz) and ``load_no_events``
                          (no accepts, so no frame to measure)
========================  =====================================================================

The reference board (``tb/top/reference_board.sv``) takes the place of
``driffield_mux`` in ``sim-bench``. It decodes the links at the pins, runs its
own copy of the reference model with no tolerance and no lag, and sends each
event four crossings after the model issues it. It checks the testbench's
decoders, comparison and latency measurement without the design. It has no
register port, so ``sim-bench`` runs with ``+no_register_port``, which skips
every register access, and the board takes the disabled links from the
testbench. It has no domain resets and no receivers either, so the
``recovery_*`` scenarios are not run on it.

Every target except ``sim-top-full``, ``sim-long`` and ``sim-load-check``
runs in CI. ``sim-top`` prints a result line per scenario and a final ``N
passed, M failed``. A scenario without its own result line (the run stopped,
crashed or timed out first) counts as failed. A failed scenario that
``tests/known_misses.txt`` lists is reported as a known miss and does not fail
the target. A listed scenario that passes fails it, so its line must be
removed.

The design is built with its own defaults, so ``CLOCK_STABLE_TIME`` starts at
10 ms, which would cost about half an hour of simulation before the first
event. At 20 us the testbench acts as a host on the RGMII port, sends UDP
requests to the image's fixed address and checks the replies below.

=============================  ========================================  =========================
When                           Access                                    Expected reply
=============================  ========================================  =========================
power-up, at 20 us             read ``SKEW_TIMEOUT``                     status 2 (core in reset)
then                           write ``CLOCK_STABLE_TIME`` = 250         status 0, value 250
then                           read ``CLOCK_STABLE_TIME``                status 0, value 250
then, repeated                 read ``SKEW_TIMEOUT``                     status 0 within the bounds
                                                                         below
``silent_link`` scenario,      write ``LINK_ENABLE`` without the         status 0
before the traffic             silent links
then, for each silent link     read ``LINK_STATUS[k]``, repeated         bit 0 low within 100 us
then                           read ``STATUS``                           bit 6 low, and busy low
after the traffic              write ``LINK_ENABLE`` as it was           status 0
then                           read ``STATUS``, repeated                 bit 6 high within 20 us
links released, busy low       read ``STATUS``                           bit 6 low
=============================  ========================================  =========================

The first read of ``SKEW_TIMEOUT`` that is not refused bounds the release of
the core domain. The bounds are counted in monitor cycles from power-up.

===================================  ===============
Step                                 Monitor cycles
===================================  ===============
power-up count                       64
windows before the clock is present  256 to 512
stable time                          250
start sequence                       6
core domain after the word domains   16
total                                592 to 848
===================================  ===============

The reply must therefore come after 23.7 us and by the later of 33.9 us and
2.88 us after the reply to the write, plus 5 us for synchronizers and one
polling round trip, which is 38.9 us unless the reply comes after 31 us. A
value still at its default misses this by 10 ms. When the core domain is not
out of reset by then, every scenario fails and the run stops. Any other
failure at power-up also fails every scenario. ``+default_stable_time`` skips
the write and checks the release against 250,000 cycles instead, with reads
20 us apart and 20 us more allowed. ``+read_status`` reads ``STATUS`` once
every 100 us while busy is high and prints it with the progress line.
``+dump_events`` prints every event received and every expected event that it
is compared with.

With the trigger quiet, the ``registers`` scenario (``register_checks``) reads
every register that has a documented value or default, writes, reads back and
restores each RW register, and checks refused and skipped operations, a retry,
an older sequence number, counter clears and four calibration windows
(completed, ended by ``WINDOW_LIMIT``, aborted by an accept with busy masked,
and opened by ``CALIBRATION_INTERVAL``). After its traffic the counters must
agree with the accepts and events sent. The ``refused_reads`` scenario requires
a read of no such register to return its value as sent.

Resets and losses
^^^^^^^^^^^^^^^^^

The ``recovery_*`` scenarios reset one clock domain, stop the crossing clock
or break one link on each side while accepts arrive at 1 MHz. Their trigger
keeps to ``busy``: it sends no accept from 2 us after ``busy`` rises
(``busy_reaction_ns`` 2000) until the first crossing that sees it low again.
An accept that the board takes while its core domain is in reset is lost. The
upstream modules count it, and the model does not see it. Frames from the
board are taken as replies only with a good FCS, so a reply cut by a reset is
never read as one.

A reset that no pin or register can cause is forced at the input of the
domain's reset synchronizer by ``tb/top/board_access.sv``. That module is the
testbench's only reach into the design. It also watches the reset nets, to
place a transfer at a release, and counts the port assertions. The reference
board has a stub of it. A hold ends by forcing the input low and releasing it
two monitor cycles later, because Verilator keeps a released net at its forced
value until its driver is next assigned. The reset controller assigns the word
and Ethernet inputs on the monitor clock, so a plain release would end those
holds up to 40 ns late, by an amount that shifts with the traffic before it.

==============  ============================================  ================================================
Domain          Caused by                                     Transfer at the release
==============  ============================================  ================================================
core            ``CONTROL`` bit 0, held 10 us                 crossing-counter and event-counter resets, high
                                                              in the first core cycle after the release, and a
                                                              read of ``SKEW_TIMEOUT`` behind the releasing
                                                              write
word, left and  the side's synchronizer in the reset          events queued for the side's processors, issued
right           controller, held 2 us, since ``CONTROL``      as soon as the ports are ready again
                bit 1 holds both sides
Ethernet        its synchronizer in the reset controller,     a request whose preamble starts in the reset and
                held 4 us (no pin unlocks the Ethernet PLL)   whose start-of-frame delimiter follows the
                                                              release of the receive domain. The hold ends
                                                              8 ns after ``rgmii_rx_ctl`` rises for it.
RGMII receive   its synchronizer in ``rgmii_receive``, held   as for Ethernet
                4 us
monitor         the register behind the power-up count, held  the first request after the Ethernet domain is
                for its 64 cycles                             released, which writes ``CLOCK_STABLE_TIME``
==============  ============================================  ================================================

Each scenario checks what the Resets table gives for the neighbours of the
domain, besides comparing the events with the model.

==============  ===========================================================================
Reset           Checked
==============  ===========================================================================
core            Busy is high while the domain is held. A core-domain write and read end
                with status 2, and the write has no effect. ``STATUS`` bit 6 stays low
                and busy falls within 20 us of the release, so the receivers kept their
                alignment. The settings, ``CONTROL``, ``CALIBRATIONS`` and every
                ``LINK_STATUS`` are as before, and no calibration window opens. H1
                counts one more event-counter reset and no resynchronization. The reset
                runs twice with one requested window between them, so that the level
                that ``CONTROL`` bit 2 toggles differs.
word            Busy, ``STATUS`` bit 6 and bit 0 of the side's ``LINK_STATUS`` show the
                loss while the other side stays aligned. The side acquires again and
                busy falls with no host action, and the other side's events all arrive.
Ethernet        A request cut by the reset and one sent inside it get no reply. The
                retry of a request executed before the reset runs again, since the
                client table is cleared. ``CLOCK_STABLE_TIME`` keeps its value,
                ``CONTROL`` reads 0, and busy does not rise. The level of ``CONTROL``
                bit 2 is set before the reset, and no calibration window may follow.
RGMII receive   As for Ethernet, except that the retry is answered from the client
                table, which this reset leaves alone. No frame is taken in reset and
                the next one is taken, as the domain's row of the Resets table gives.
monitor         Busy is high. The first request reads ``CLOCK_STABLE_TIME`` at its
                default and writes 250, and the core domain is released within the
                power-up bounds, counted from the start of the reset. The settings,
                read back from their copy, and ``LATENCY_MAX`` are at their defaults.
                The counters are not compared, because configuration clears their
                memory and this reset is forced without one. Both H1 counts start
                again from zero, and the first event carries one resynchronization.
==============  ===========================================================================

``recovery_loss_clock`` stops the board's crossing clock for 30 us while the
upstream modules keep counting, and sends no event-counter reset afterwards
(design review finding 13). Every event after the return must match the model,
which re-seeds its counter from the first consistent crossing, and carry one
more resynchronization in H1. The 1 ms stop of ``long_clock_stop`` stays
outside CI. Run alone on the same tree with the same binary, it passed in
327 s: 94 events matched, 8 cut by the loss, and the 26 events after the
return carry one resynchronization.

While the clock is stopped the host reads ``STATUS`` every 5 us. Bit 0 must
clear in a read sent within 20.5 us of the stop and stay clear until the clock
returns. The PLL model runs on without its reference, so only the monitor's
own count can show the loss. ``recovery_loss_clock_locked`` (release only)
stops the clock for 40 us with the model's lock flag forced high. The trigger
sends no accepts for 30 us before that stop, because the image runs on until
the monitor misses the clock. Bit 1 must stay set during the stop, busy must
fall with no host action, and bits 0 and 1 must read set afterwards. Both
scenarios send their requests with a UDP checksum.

Every run on the design samples ``crossing_pll_reset``, ``edge_stop`` and
``divider_reset`` at the ``clocks`` instance and the word and core resets in
the middle of each monitor cycle. A scenario with ``start_up_check`` (both
clock-loss scenarios) fails on any departure since power-up from the start-up
sequence of the clock plan, and on a clock stop that is not followed by a
whole sequence. The rules, in monitor cycles:

* ``crossing_pll_reset`` is high through the power-up count, released after
  it and never asserted again.
* ``edge_stop`` and ``divider_reset`` are high when the PLL reset is released,
  and rise together with both word resets within two cycles of every fall of
  ``clock_good``.
* ``divider_reset`` falls while the clock is good, at least two cycles into
  step 1 and at least 250 cycles (the stable time that the testbench writes)
  after the lock and after the clock's return.
* ``edge_stop`` falls at least two cycles after ``divider_reset``, each word
  reset at least two cycles after ``edge_stop``, and the core reset at least
  15 cycles after the word resets.
* No word or core reset is released before step 4.

Releases are checked rather than levels, because a reset synchronizer starts
asserted and keeps that level until its clock runs, whatever its input.

The link faults are made by the sender between fragments, on one link of each
side, which stays enabled.

============================  =================  ============================================
Scenario                      Links              Fault
============================  =================  ============================================
``recovery_loss_link_hold``   9 (20) and 14      pair held low for 60 us, loss of signal
``recovery_loss_link_slip``   6 and 17           one bit of a comma left out, loss of
                                                 alignment
``recovery_loss_link_burst``  9 and 19 (21)      40 groups of all ones and all zeros, none
                                                 of them a code group
============================  =================  ============================================

The scenario line ``last_fault_link left`` (or ``right``) picks the
highest-numbered link of that side for the link count of the build. Link 20
is on the left side and link 21 on the right, so at 22 links the hold
scenario breaks link 20 and the burst scenario link 21, the two new pairs.

Each fault must set ``STATUS`` bit 6 within 100 us, clear bit 0 and set bit 1
of the link's ``LINK_STATUS`` and raise busy, while one link of each side
without a fault stays aligned. With only reads from the host, busy must then
fall within 1 ms, with every link aligned again.

Events that a reset may drop are handled as the reference model gives for a
core reset, a clock loss and a power-up reset. After a power-up reset a new
model takes over, since both H1 counts start again. A word-domain reset makes
optional the events of its side's processors that end after the reset and
were issued up to 1 us after the release, and accepts any of them that
started less than one event length (12.16 us at 20 links, 13.33 us at 22)
before the reset and end short or with a wrong CRC. The
links of a reset side or of a link fault are either way in events issued from
2 us before the reset or fault until busy falls, and an errored fragment from
them is taken with its flags and data. An event left optional that arrives
with a good CRC must still equal the model's event.

An assertion at every port, bound into the design by
``tb/assertions/reset_bind.sv``, fails the scenario in which a transfer is
accepted while the logic behind the port is in reset. A reset is asserted at
once and seen by registers at the next edge, so a transfer launched in the
cycle in which the reset rose is not held against the port.

=============================  ======================  ====================================================
Port                           Bound to                Assertion
=============================  ======================  ====================================================
trigger inputs                 ``timing_unit``         an accept queued, the crossing counter aligned and
                                                       the event-counter-reset count advanced only on a pin
                                                       sample taken out of reset in the last four falling
                                                       core edges
link receiver outputs          ``link_receiver``       no word or fragment end while the receiver is held
                                                       in reset
fragments into the FIFOs       ``alignment_fifo``      a fragment committed only when it started out of
                                                       reset and no reset of either side came before its
                                                       commit
processor outputs              ``output_port``         no header taken into the queue while either side is
                                                       in reset, none taken by the transmitter while its
                                                       side is
register bus into the core     ``core_registers``      a request answered only when the request line has
domain                                                 been seen low since the reset and the last answer
Ethernet receive path          ``rgmii_receive``,      no word read while the write side is in reset or
                               ``frame_receive``       that was not written since the last reset of both
                                                       sides, and a frame stored only when it started out
                                                       of reset
core power-up reset            ``core_registers``,     the power-up reset high at the unit's first core
                               ``spy_buffers``,        clock edge
                               ``timing_unit``
=============================  ======================  ====================================================

``make sim-reset-checkers`` runs every checker on clean traffic, on a transfer
launched just before a reset rose, and on one planted violation of each kind:
a transfer in reset, a pin sampled only in reset and acted on after it, a
count advanced in reset, a frame committed across a reset, a word read while
its write side is in reset and one that it never wrote, a request held
through a reset and answered, and a power-up reset released before its
domain's clock starts. It fails unless each planted case is reported and the
clean ones are not.

The scenarios gave the results below in ``make sim-top-resets`` and ``make
sim-top-losses`` on the tree that fixes findings 26 and 27 and the register
file's copy of the settings, which also holds the spy buffers, the monitoring
counters, the flash engine, the register stages of the receivers and the
slower link wander (Verilator 5.046, 20 links). On the tree that added them alone, the resets ran in one
simulation of 504 s and the losses with the trigger case in another of 476 s,
both at about 4.5 us a second, beside the other scenarios (429 s); each
simulation spends about 60 s on its power-up, and the build took 6 minutes.

=================================  ======  =======  ===================================  =========
Scenario                           Result  Matched  Other events                         Simulated
                                                                                         time (us)
=================================  ======  =======  ===================================  =========
``recovery_reset_core``            pass    119                                           547
``recovery_reset_ethernet``        pass    47                                            146
``recovery_reset_power_up``        pass    53       16 cut                               433
``recovery_reset_receive``         pass    48                                            162
``recovery_reset_word_left``       pass    70       5 cut                                421
``recovery_reset_word_right``      pass    74       8 cut                                421
``recovery_loss_clock``            pass    45       11 cut                               726
``recovery_loss_link_burst``       pass    62                                            403
``recovery_loss_link_hold``        pass    63                                            410
``recovery_loss_link_slip``        pass    59                                            407
``recovery_trigger_in_reset``      pass    70       1 cut                                185
=================================  ======  =======  ===================================  =========

Before those fixes the same runs had three misses. An event-counter reset
sent while the core domain was held in reset was counted in H1 once for each
core cycle of the pulse, so the 35 events after the return carried a count
two above the model's (design review, finding 26). With the RGMII receive
reset held alone, the Ethernet side read 12 stale words of the crossing
memory while the write side was in reset (finding 27). The forced monitor
reset, which the board never asserts without a reconfiguration, left the
register file's distributed-memory copy of the settings as it was, so
``QUIET_TIME`` read 90 while 80 was in use. On the tree that added the
scenarios, a core reset also released a calibration window that nobody
requested and an event already on the wire when a core reset cut the
crossbar's write of its entries was sent with stale entries and a good CRC.
The first is fixed (finding 24). The second is open (finding 25) and did not
occur in the runs above, before or after the fixes.

The completed window and the window of the interval must each end within the
bound of Window duration for 10 receivers a side. Busy shows it, because it
rises when the window is requested and falls once every link that is up has
reported done. It must therefore be high for no more than ``QUIET_TIME``
crossings, the bound and 1 us for the synchronizers (20.59 us), and every link
must read aligned in ``LINK_STATUS`` before and after the window. The bound
takes a jump when a tap has moved by more than 60. A scenario with
``calibration_windows`` set requests that many windows in the same way before
its traffic, with the trigger quiet. The ``drift`` scenario has two.

Monitoring and spy scenarios
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With the trigger quiet, the ``counters`` scenario (``counter_checks``) causes
each event that the monitoring counters count and compares the counts with
what it caused (interface manual, Monitoring counters and Requests that meet).
It clears ``BUSY_CROSSINGS`` and every ``PROCESSOR_BUSY``, ``LINK_LOSSES`` and
``LINK_REACQUIRED`` counter first.

==================  ====================================================  ==============================================
Step                Cause                                                 Expected
==================  ====================================================  ==============================================
windows             one requested window, then one with ``WINDOW_LIMIT``  ``WINDOW_LAST`` and ``BUSY_CROSSINGS`` equal to
                    20                                                    the time busy is high at the pin,
                                                                          ``WINDOW_LONGEST`` the larger of its earlier
                                                                          value and the first window
link loss           links 4 and 15 held low until ``LINK_STATUS`` bit 1   ``LINK_LOSSES``, and after busy falls
                    rises, then commas without fragments                  ``LINK_REACQUIRED``, 1 on each and 0 elsewhere
buffer held         ``BUFFER_WATERMARK`` 3 and four accepts 2 us apart,   ``PROCESSOR_BUSY[0]`` equal to
                    each with an event-counter reset, so that every       ``BUSY_CROSSINGS`` and to busy at the pin,
                    event goes to processor 0                             every other ``PROCESSOR_BUSY`` 0
buffer held, busy   the same with ``BUSY_MASK`` bit 1 set                 busy low, ``PROCESSOR_BUSY[0]`` equal to the
masked                                                                    fill judged at the pins
clock loss          the board's crossing clock stopped for 5 us           ``CLOCK_LOSSES`` one more, ``BUSY_CROSSINGS``
                                                                          counting from the release of the core domain
                                                                          to the fall of busy
resynchronization   the unnumbered accepts of the traffic after the       ``RESYNCHRONIZATIONS`` one more, and equal
                    clock loss                                            modulo 256 to H1 bits 23-16 of the last event
==================  ====================================================  ==============================================

A count taken from busy at the pin must agree within 3 crossings for each busy
period, because the monitor domain's synchronizer moves each edge by up to one
monitor cycle (1.6 crossings) and a count starts on a crossing boundary.
``PROCESSOR_BUSY[0]`` and ``BUSY_CROSSINGS`` must agree within 2 crossings for
each busy period. With busy masked, an event is taken to enter the buffer
250 ns after the last fragment of its crossing reaches the pins and to leave
when its last symbol has been sent, and ``PROCESSOR_BUSY[0]`` must lie within
40 crossings of that figure for each time the fill crosses the watermark.
After the clock loss the count must lie between the crossings from the last
access refused with status 2, and from the first one answered, to the fall of
busy at the pin, less 5 for busy's path to the pin and with 3 more allowed at
each end.

A copy taken by ``COUNTER_SNAPSHOT`` must lie between live reads of its
counter before and after it while the counter moves, and equal the counter
while it stands still. All 237 copies (20 links) are compared in this way,
four requests each between two reads of the snapshot number. A clear must
leave the copies alone, and the copies and the number must keep their values
through the core reset of the clock loss. A snapshot from a second client on
another source port, whose request arrives first, must replace the first
client's copies and number. Writes to ``WINDOW_LAST``, ``WINDOW_LONGEST`` and
six copies, and reads of ten addresses from 0x2000 to 0x2FFF that have no
copy, must be refused with status 1.

The ``spy_capture`` scenario first reads every spy register at its default,
writes each setup field with all ones and reads back what is stored, and tries
every refusal of the map, with the trigger quiet. Both spies then capture at
1 MHz on ``spy_link`` 7, ``spy_processor`` 5 and ``spy_depth`` 8. They are
armed, and armed again during the capture. The input spy is stopped and its
records are compared word for word with the fragments sent since the second
arm, and the event spy is frozen by a command and each of its blocks compared
with the next event received on the processor. The input spy is then armed
with the CRC freeze and the depth, and a CRC error is planted on the link.
Every link must then hold 55 records with the depth before the freeze. The
records of the link in error, and those around the freeze on the link
``LINKS`` / 2 away, are compared word for word. A record's status must show
eight words, the CRC flag of its fragment, no code error and the good bit, and
its arrival must differ from that of the record before it by the crossings
between the ends of the two fragments at the pins, within 3.

The ``replay_delayed_duplicate`` scenario (``spy_replay``) runs the replay plan
of design review finding 18 on the event spy FIFO, which the concentrator
testbench cannot run because it has no Ethernet port. A capture of processor 9
ended by a stop is read through ``SPY_EVENT`` by two clients besides the host
(192.168.10.3 and 192.168.10.4, port 4000). A lost reply is retried and
answered from the stored reply, a delayed duplicate of an older request gets
no reply, and after an Ethernet reset a request with the last sequence number
runs again. The words that the clients read, followed by the host's, must
equal the events received block for block, so a read run twice or not at all
would shift every later word, and ``SPY_LEVEL`` must fall by exactly the reads
executed. The Ethernet reset is made by holding ``osc_25mhz`` for three
periods (120 ns). The Ethernet PLL model takes the gap as a loss of its
reference and locks again 128 periods later, while the monitor domain only
loses those cycles.

Flash and PHY scenarios
^^^^^^^^^^^^^^^^^^^^^^^

The flash and PHY pins carry board models written from the interface manual
(Flash access, PHY management). The flash model (``tb/top/spi_flash.sv``)
holds 16 MB, answers 0x9F, 0x03, 0x05, 0x06, 0x02, 0x20 and 0xD8 in mode 0,
programs a page only when the select rises on a byte boundary and ignores
every command but 0x05 while it is busy. It counts every command, and counts
as a violation a select edge with the clock high, a select high for less than
50 ns, a clock period below 20 ns, and MOSI changing within 2 ns before or
5 ns after a rising clock. Its page program (20 us), 4 KB erase (30 us) and
64 KB erase (60 us) are far shorter than those of a real part. The clock pin
is taken from ``USRMCLK`` by a probe that the testbench binds into it. The PHY
model (``tb/top/mdio_phy.sv``) answers clause 22 frames at address 1 while
``phy_reset_n`` is high, 295 ns after each rising ``mdc`` edge, and holds
register 1 bit 2 low from a link failure or a reset until register 1 is read.
It logs every frame on the pins and counts as a violation a preamble below
32 bits, ``mdc`` high or low for less than 160 ns, a period below 400 ns, or
less than 10 ns of setup or hold on the master's bits.

The board powers up with the configuration sector that the first scenario of
the run names (``configuration_sector``: 1 a valid record, 2 blank, 3 a record
whose CRC is wrong in one byte), and blank when it names none. A later
scenario that names a sector must name the same one. The record gives MAC
address 0A:12:34:56:78:9A and IPv4 address 192.168.10.77, and the host sends
every request to the addresses in use. The other groups keep a blank sector
because the forced power-up reset of ``recovery_reset_power_up`` reads the
sector again, and its first request, sent during that read, would otherwise go
to addresses that are not yet in use. A ``power_up_*`` scenario sets
``traffic 0``, so it runs only its register checks from the release of the core
domain on, in a simulation of its own. In the other scenarios the checks run
during the traffic, which goes on until they end.

=============================  ==============================================================
Scenario                       Checks
=============================  ==============================================================
``configuration_sector``,      ``CONFIG_STATUS``, ``MAC_HIGH``, ``MAC_LOW`` and
``power_up_blank_sector``,     ``IP_ADDRESS``, the source of the replies, the first 20 bytes
``power_up_bad_crc``           of the page buffer, an ARP reply for the address in use and
                               none for the other one, and a write sent to the other
                               addresses that gets no reply and does not take effect
``flash_access``               defaults and writes of the window registers, refusals,
                               result 3 for operations 0 and 7, lengths 0 and 257 and a
                               program past its page end, identification, status, a read of
                               20 bytes with a buffer read refused while busy, an update of
                               one 256-byte page at 0 (erase, program, read-back compared in
                               the buffer and in the flash) and the reload. While the reload
                               delay runs, seven program and erase commands at or above the
                               protected base are refused with result 2 and send nothing to
                               the flash, an unlock followed by a read is disarmed, and an
                               erase and a program of the golden image and of the
                               configuration sector are accepted with the unlock and read
                               back
``phy_management``             defaults and writes of the four registers, refusals, a write
                               frame and a read frame with a second ``PHY_ACCESS`` refused
                               while each is pending, the frames decoded at the pins and
                               timed (12.4 us from the start bit to the last data bit), and
                               0xFFFF read from the PHY, which is still in its power-up reset
``long_phy_management``        the rise of ``phy_reset_n`` 10 ms after power-up, frames
                               answered by the PHY, an absent address, the pin held low by
                               ``PHY_CONTROL`` bit 0, a link failure, and the first poll 10 to
                               10.04 ms after the pin rose, in ``sim-long``
=============================  ==============================================================

``programn_n`` must fall no earlier than 65,536 Ethernet cycles after the
request that sets ``CONTROL`` bit 3 was sent, and no later than 1 us after that
delay from its reply. The bit is then cleared, and the pin must stay low until
the device reloads (interface manual, Static signals).

Scenarios at the limits
^^^^^^^^^^^^^^^^^^^^^^^

These scenarios take the findings of the design review of the 22-link change
(design review 29 to 33) to the pins and the register port. Where a case needs a fixed
order of arrivals, the scenario sends its own accepts with the trigger
otherwise quiet. Each runs at 20 and at 22 links.

==============================  =============================================  ================================================
Scenario                        Cause                                          Checked
==============================  =============================================  ================================================
``lost_fragment_one``           22 runs of four accepts 32 to 35 crossings     every event behind a lost fragment measured,
                                apart. One link loses the first fragment of    latency at the pins within 299.4 ns like every
                                the run and sends its next one 1 us late, so   other idle-link event, and every event within
                                that it arrives last and decides the lost      its row of the latency table (Latency), the
                                crossing                                       events ahead of it counted from the run. The
                                                                               late fragment must be the last of its
                                                                               crossing, and ``SKEW_TIMEOUTS`` and
                                                                               ``DELIVERY_TIMEOUTS`` must not rise
``lost_fragment_two``           the same with two fragments lost in a row      the same
``lost_fragment_three``         the same with three fragments lost in a row    the same
``lost_fragment_four``          the same with four fragments lost in a row,    the same, with 377.8 ns for four events ahead:
                                queue delays of up to 100 ns and the late      the 327.9 ns of the third and the four core
                                fragment 300 ns late, so that it comes         cycles of the decision loop (4 x 12.475 ns)
                                before the skew timeout
``window_worst_case``           a right-side receiver walked in 4-tap steps,   ``STATUS`` bit 5 low, ``CALIBRATIONS`` one more,
                                one window each, to within 8 taps of a         ``WINDOW_LAST`` below ``QUIET_TIME`` plus
                                guard, then a window in which it moves         ``WINDOW_LIMIT`` as read from the board,
                                8 taps, every other receiver of the side 4,    ``WINDOW_LONGEST`` not below ``WINDOW_LAST``,
                                and a neighbour is held lost so that it        and a tap moved by more than 60 once the
                                acquires through the window                    neighbour has acquired again
``window_worst_case_next``      one requested window right after               the window within the bound of a window without
                                ``window_worst_case``, in the same simulation  a jump, as in ``drift``
``window_worst_case_top``       the right-side receiver nearest tap 95         the checks of ``window_worst_case``, and the
                                (``window_start_tap``) brought there in moves  walk started at tap 95, three steps and the
                                of up to 3 taps, one window each, then walked  jump from tap 107
                                in three 4-tap steps to tap 107
                                (``window_jump_tap``), the highest tap that
                                the walk can leave it at, and the window of
                                ``window_worst_case``
``window_worst_case_top_next``  one requested window right after               the same as ``window_worst_case_next``
                                ``window_worst_case_top``
``skew_timeout_pair``           the last link of each side sends one           ``SKEW_TIMEOUTS`` two more
                                crossing 6 us late
``start_run``                   192 K27.7 in a row on link 13 (3.99 us)        ``LINK_DROPPED[13]`` 191 more
``long_densest_trigger``        16 accepts in any 2 us for 1.7 ms, none from   every event whole and equal to the model,
                                2 us after busy rises until it falls           idle-link latency, busy risen and fallen, and
                                                                               the peak of ``PROCESSOR_FILL`` at least
                                                                               ``BUFFER_WATERMARK`` where the run can reach it
==============================  =============================================  ================================================

The link of a lost-fragment run moves on by seven, so the 22 runs visit every
link at 22 links, each with its own random phase, and the last arrival falls
at different phases of the core, word and output symbol clocks. Every event
behind lost fragments is printed with its latency and the eighth of each
period in which its last fragment ended, and the scenario counts the eighths
covered. The late link delivers the next crossing 1.8 to 2.6 us after the
first fragment of the lost one, well inside the skew timeout, so the lost
crossing is decided by the head of the later crossing and not by a timer.

A K27.7 inside a fragment ends it with the error flag and starts a new one
(interface manual, Input links), and the write side drops every fragment that
ends without ``fragment_good`` (Alignment FIFO). A run of n K27.7 therefore
drops n - 1 fragments. The last one starts a fragment that takes the commas
after it as its 36 symbols and is written with its error flag, and the
builder then discards it as a head with no accept.

With the links saturated, a port receives an event every 16 x 37 symbols
(12.31 us) and sends one in ``event_symbols`` + 2 symbols, 12.20 us at
20 links and 13.37 us at 22. At 22 links a buffer gains one event in about
155 us and reaches ``BUFFER_WATERMARK`` (8) after about 1.2 ms, while at
20 links it never fills. ``long_densest_trigger`` is therefore too long for CI
and runs in ``sim-long``, and it is meaningful at 22 links only.

Scenario lines of these cases: ``lost_runs``, ``lost_in_a_row`` and
``late_ns`` (lost and late fragments), ``window_stress`` and ``window_limit``
(the window above, with ``WINDOW_LIMIT`` written for it when set),
``skew_pair``, ``start_run_link`` and ``start_run_symbols``, and
``burst_accepts`` with ``burst_us`` (the densest pattern).

On the RTL of commit 626b7cc, with the testbench of 44ce85a and the scenario
files committed with this text (Verilator 5.046, one build per link count),
the scenarios gave the results below. Every one that fails is listed in
``tests/known_misses.txt``.

============================  ===========================================  ===========================================
Scenario                      20 links                                     22 links
============================  ===========================================  ===========================================
``lost_fragment_one``         passes, 290.4 and 295.7 ns at most in two    passes, 295.5 ns at most
                              runs
``lost_fragment_two``         fails, all 22 events over, 346.2 ns at most  fails, all 22 events over, 341.0 ns at most
``window_worst_case``         passes, ``WINDOW_LAST`` 646 crossings,       passes, ``WINDOW_LAST`` 663 and 680
                              link 17 from tap 107 to 32                   crossings in two runs, link 17 from tap
                                                                           104 to 29
``window_worst_case_next``    fails, 22.00 us against 20.59 us, the        passes, 18.60 us against 21.76 us
                              window cut by ``WINDOW_LIMIT``
``skew_timeout_pair``         fails, one more instead of two               fails, one more instead of two
``start_run``                 fails, 2 more instead of 191                 fails, 2 more instead of 191
``long_densest_trigger``      not run                                      fails, event 544 of processor 0 missing
                                                                           and 1,409 events compared one behind
============================  ===========================================  ===========================================

The events behind lost fragments covered 7 or 8 of the 8 eighths of the
core, word and output symbol periods at both link counts. The worst phase
of one lost fragment on that RTL, 302.9 ns by the design review's count, was
not met by the sweep, so ``lost_fragment_one`` passed with 3.9 ns to spare.
Its check is the one that failed ``lost_fragment_two``.

Since the builder decides the events right behind another in consecutive
cycles (commit ``9ae007c``), both scenarios pass at both link counts, with
the events behind lost fragments again covering 7 or 8 of the 8 eighths.

=====================  ======================  ======================
Scenario               20 links                22 links
=====================  ======================  ======================
``lost_fragment_one``  passes, 256.0 ns at     passes, 259.6 ns at
                       most                    most
``lost_fragment_two``  passes, 270.8 ns at     passes, 269.7 ns at
                       most                    most
=====================  ======================  ======================

Each new check was also seen to fail on a planted input, at 20 links. With
``window_limit`` 300 the window read ``WINDOW_LAST`` 380 and failed, and
the densest pattern with a trigger that ignores busy for 200 us flagged 670
links empty in matched events and failed with 15 events mismatched.

The windows after ``window_worst_case`` are longer than those before it. At
20 links the next window ran into ``WINDOW_LIMIT``. At 22 links it took
18.60 us, but in a run where ``drift`` and ``registers`` followed the
scenario their windows ran into the limit (22.04 us of busy against
21.76 us), where they had taken 9.92 to 13.88 us before. The scenario
therefore runs last in its group, followed only by
``window_worst_case_next``, which checks the next window against the bound.

The bound of that check is the count above with m = 3 and no jump, which the
new ``WINDOW_LIMIT`` default leaves unchanged (20.59 us of busy at 20 links,
21.76 us at 22, with the quiet time and 1 us). The 22.00 us of the failing
run is the quiet time and the earlier fixed limit of 802 crossings, so that
window was cut by the limit.

The cause lay in the receivers' state after the walk. The sequencer started
each side at the last edge moved by the last shift of the centre. After the
stress window every receiver of the right side had a shift of 4 taps and the
jumping receiver one of 8, while the phases then stood still, so the first
probes of the next window fell 4 to 8 taps from the edges. Probes on
``link_sequencer`` (a bind file of ``$display`` lines, not committed) showed
it on commit ec2697e at 20 links: the right side started with shifts of 4
(link 17 with 8) and measured offsets of 0, and its receivers finished 3 to
6 us after those of the left side. Link 17 finished last, 15 us after the
window opened, because after the jump its right side walked out to the
excursion limit.

The sequencer now expects a drift only when the last two shifts went the same
way, and then the smaller of them (Tracking). The pair of scenarios gave, in
one build per link count:

==============================================  ================  ================
Figure                                          ec2697e           63c6a44
==============================================  ================  ================
20 links, stress window ``WINDOW_LAST``         660 crossings     691 crossings
20 links, next window, busy high                18.12 us          17.76 us
22 links, stress window ``WINDOW_LAST``         not run           702 crossings
22 links, next window, busy high                not run           18.20 us
==============================================  ================  ================

Both pass at both link counts against 20.59 and 21.76 us. The gain is small
because link 17 sets the length, and its walk to the excursion limit was not
changed. The probes were not run on 63c6a44, and ``drift`` and
``registers`` were not run after the stress window with this change.

In ``make link-unit`` on 63c6a44 the ten receiver runs pass. The windows of
the ``drift-up`` run (29 ps of drift a window) took 8.8 to 15.8 us against 8.8
to 13.3 us with the sequencer of ec2697e, and 10.2 against 10.0 us on
average, because a drift that does not repeat exactly is now expected at the
smaller of its last two shifts. Both stay below the 18.76 us of the count for
11 receivers. ``link-dropped`` did not build, because ``IDDRX1F``, which the
timing unit instantiates, is missing from its model list, and this change
does not touch it.

The 63c6a44 figures come from the two scenarios run alone after power-up,
where link 17 starts at tap 96 and is stepped twice. In the whole short group
(``make sim-top-full-short``) link 17 starts at tap 95 and is stepped three
times, and there the next window ran into ``WINDOW_LIMIT`` with the sequencer
of 63c6a44 as well: 25.32 us of busy at 20 links on 70277b2, the same as on
fbf9d48. The pair alone on fbf9d48 took 17.76 us, as on 63c6a44, so the
builder's decisions behind the expected accept do not change the window.

Probes on the sequencer (display lines in a copy of the testbench, not
committed) showed the cause on fbf9d48 at 20 links. Link 15 never reported
done, and link 17 did so 17.0 us into the window. Both had been aligned on a
best run that reached tap 127, link 17 at power-up (taps 66 to 127) and
link 15 when it acquired again in ``link_enable``, with taps 0 to 72 failing
in its sweep (taps 91 to 127). Their eye widths were therefore
62 and 37 taps, where the receivers with both edges found measure 76 and 77,
and every later window kept them, because it placed the hidden edge one
stored width from the other. The stress window took both past the high
guard. After the jump their hidden edges lay inside the line, and the right
side of link 15 walked 26 taps, one probe round each, from the half of 37 to
the excursion limit, so the limit cut its window.

The sequencer now marks such a width as partial and starts the hidden side
at the excursion limit, and a placed edge never lies inside the last clean
probe of its walk (Tracking). In the short group the next window then gave:

===========================================  ===============  ===============
Figure                                       fbf9d48          027c123
===========================================  ===============  ===============
20 links, next window, busy high             25.32 us         11.12 us
22 links, next window, busy high             26.56 us         14.44 us
20 links, stress window ``WINDOW_LAST``      643 crossings    669 crossings
22 links, stress window ``WINDOW_LAST``      710 crossings    644 crossings
===========================================  ===============  ===============

With the fix link 17 starts the stress scenario at tap 96 at both link
counts, so it is stepped twice and jumps from tap 104 to 29, and the case of
three steps and a jump from tap 107 is no longer reached by the group.

The other twelve short scenarios pass on 027c123 at both link counts as
well. In ``make link-unit`` and ``make link-unit-long`` on the same commit
the 10 and 19 receiver runs pass. The longest window of the ``drift-up`` run
grew from 15.8 us on 63c6a44 to 17.1 us, and that of ``drift-up-long`` was
16.4 us, both below the 18.76 us of the count for 11 receivers. The cause of
that growth was not traced. ``make link-ooc`` gives the sequencer 168.3 MHz
against its 160 MHz aim and 1,157 logic cells, 11,094 for 20 receivers and
two sequencers against 12,000. The changed sequencer has not been placed and
routed in the whole image.

Build and results
^^^^^^^^^^^^^^^^^

The three sets of scenarios above first made the build of the top-level
testbench several times longer. Verilator copies a task that waits into each
place that calls it, and every register access went through such a chain
(``check_requests``, ``host_exchange``, ``register_request``, ``send_frame``).
On commit ``433077a`` the flash and PHY checks alone raised the copies of
``host_exchange`` from 72 to 262 and the generated C++ from 36.6 to 52.4 MB,
partly because the checks were called from two places of ``run_scenario``.
With all three sets merged, the copies rose to 425, and the main initial
process became one C++ function of 263,483 lines. So every frame of the host
is now sent, and every reply awaited, by one process of the testbench, which
the callers hand their job to. A second process sends and checks each request
of ``check_requests``, and a third runs the flash and PHY checks.

=============================  ==============  ==========  =================  ==============================
Tree                           Generated C++   Initial     Verilator step     Build (``make``, ``SIM_JOBS``)
                                               process
=============================  ==============  ==========  =================  ==============================
``8769814``, before merging    45.6 MB         95,418      33 s               675 s (2)
merged, tasks copied           77.5 MB         263,483     305 s              stopped unfinished at 52 min (3)
merged, one host process       44.9 MB         68,376      35 s               424 s (2), 367 s (3)
=============================  ==============  ==========  =================  ==============================

The initial process is given in lines of C++. The builds ran on a shared
machine with a load of 7 to 11, so their times vary by a few minutes from run
to run. The unfinished build spent 46 minutes on the file of the initial
process alone.

The ``sim-top`` simulations of the tree that holds this text gave the results
below, each beside two others (Verilator 5.046, 20 links). Each simulation
with traffic spends 274.8 us of simulated time on its power-up.

====================  ===========================================  =============  ======
Simulation            Result                                       Simulated      Time
====================  ===========================================  =============  ======
``sim-top-short``     9 passed                                     2,093 us       595 s
``sim-top-resets``    3 passed, 3 listed misses                    2,132 us       633 s
``sim-top-losses``    4 passed, 1 listed miss                      2,128 us       606 s
``sim-top-monitor``   3 passed                                     1,855 us       580 s
``sim-top-flash``     2 passed, 1 listed miss (``flash_access``)   1,747 us       523 s
``power_up_*``        1 passed each                                98 us each     27 s, 30 s
====================  ===========================================  =============  ======

The new scenarios took 714.5 us (``counters``), 602.9 us (``spy_capture``),
262.9 us (``replay_delayed_duplicate``), 162.5 us (``configuration_sector``),
1,129.1 us (``flash_access``) and 180.6 us (``phy_management``) of simulated
time. In ``counters`` the first window read 474 crossings against 474.5 at
the pin, the busy count after the clock loss 10,054 against 10,005.9 to
10,151.6, and the copy of ``BUSY_CROSSINGS`` 963 between live reads of 953 and
993. ``spy_capture`` kept 15 records after the stop and froze link 7 on event
131, and the replay read one event of 166 words through three clients.
``programn_n`` fell 525.09 us after the reload request, and clearing
``CONTROL`` bit 3 then released it, so ``flash_access`` is a listed miss with
every other check passed. ``recovery_reset_core`` is a new listed miss (design
review, finding 25). The requests of the testbench now leave from the host
process and may start one RGMII cycle later, which moved its second core reset
by 0.16 us, and an event on the wire then met the case of that finding. Built
on the same machine, the tree before the merge passed the scenario with 136
accepts. ``sim-bench`` passed its nine scenarios and reported its planted
error. ``long_phy_management`` and ``sim-long`` were not run, nor was
``make sim-top`` as one command: its groups were run as separate targets,
three at a time.

Not covered: the image reload itself and the fallback to the golden image,
``CONTROL`` bit 1 (both word sides at once), and the 10^6-accept run of the
design review, which is far beyond simulation speed. Of the spy buffers, the
freeze conditions other than a CRC error and a command, resets in mid-capture
and a ``SPY_SELECT`` change during a copy run only in ``make spy-unit``. No
top-level scenario cuts a flash operation or an MDIO frame with a reset, and
results 4 and 5 of the flash window are left to the control unit testbench.

Planted faults
--------------

CI plants faults in copies of the tree and fails unless its own checks catch
each of them. ``scripts/mutants.py`` draws the faulty lines at random, from a
recorded seed, and picks each line's fault from a fixed list of operators.
The rows are kept in ``tests/mutants/table.csv``, which ``make mutants``
runs in CI, and ``tests/mutants/table_long.csv``, which ``make mutants-long``
runs outside CI. Every draw appends its seed, its scope and the rows it added
to ``tests/mutants/draws.log``.

Operators
^^^^^^^^^

==================  ==============  ====================================================
Operator            Source          Fault
==================  ==============  ====================================================
negate-condition    RTL             the condition of an ``if`` is inverted
eq-ne               RTL             ``==`` and ``!=`` are exchanged
lt-le               RTL             ``<`` and ``<=``, or ``>`` and ``>=``, are exchanged
and-or              RTL             ``&&`` and ``||``, or binary ``&`` and ``|``
plus-minus          RTL             binary ``+`` and ``-`` are exchanged
constant            RTL             a literal is moved by one
stuck-0, stuck-1    RTL             the right side of an assignment becomes ``'0`` or
                                    ``'1``
drop-reset          RTL             a constant assignment in a reset branch is deleted,
                                    or a reset term is removed from an OR
swap-ball           constraints     two ports exchange their balls
io-type             constraints     ``IO_TYPE`` changes (LVDS to LVCMOS25, LVCMOS33 to
                                    LVCMOS25 and back)
drive               constraints     ``DRIVE`` moves one step
drop-setting        constraints     one ``IOBUF`` setting other than ``IO_TYPE`` is
                                    removed
frequency           constraints,    a ``FREQUENCY`` constraint, ``--freq`` or an
                    flow            out-of-context clock is halved
device-size         flow            ``--85k`` becomes ``--45k``
device-package      flow            ``--package`` becomes CABGA381
device-speed        flow            ``--speed 7`` becomes ``--speed 6``
allow-fail          flow            ``--timing-allow-fail`` is added to nextpnr
drop-lpf            flow            ``--lpf`` is removed from nextpnr
==================  ==============  ====================================================

RTL operators apply only to expressions: the condition of an ``if``, the
right side of an assignment and the value of a parameter. A literal inside a
bit select or a cast width is never changed. Stuck-at faults are not drawn
where the right side is an upper-case name, because ``'1`` does not convert
to an enum. Design lines come from ``rtl/**/*.sv``. Constraint and flow lines
come from ``constraints/*.lpf``, ``mk/*.mk`` and ``flow/``, except
``mk/mutants.mk``.

Rows
^^^^

A row records the file, the line number and scope at the draw, the operator
with its parameter (the swap partner or the sign of a constant change), the
place on the line (the token and 24 characters either side), the line
normalized without comments or spacing, two significant lines above and below
it, and the mutated line.

A fault follows its line. A line is found again by its text (weight 0.8) and
its context (weight 0.2) among the lines where the operator still applies. A
line that still contains the recorded text scores at least 0.9 on its text.
The best score must reach 0.75. Ties go to the same scope and then to the
nearest line. If the file is gone, every source of the same type is
searched, so a renamed file keeps its faults. Every run reports each row as
exact, moved or rewritten (with its score). A row whose line cannot be found
is reported as logic deleted and fails the run.

The table is only appended to, and a draw checks that the earlier content is
unchanged. A row that does not build (lint fails on the mutant and passes on
the unchanged tree) is removed, and the removal is recorded in ``draws.log``
with its reason. A row whose fault is shown to be equivalent, or whose logic
is deleted, stays listed and is entered in ``tests/mutants/verdicts.csv``
(columns ``id``, ``verdict`` as ``equivalent`` or ``deleted``, and
``reason``). Such a row is printed but not run, and a new draw replaces it.

Checks
^^^^^^

``make mutants`` first runs ``mutants-cases``, which locates six rows in
edited copies of a small design (``tests/cases/mutants``: lines moved,
rewritten, renamed into another file and deleted) and compares each outcome
with ``expect.csv``.

For each row the tree is copied to ``$(BUILD)/mutants/<id>/tree`` and the
fault is planted. The checks of a row are the CI targets that read its line:
a target whose ``make -n -B`` commands name the file, or whose commands change
when the fault is planted (for flow settings). No list of checks is kept by
hand, so a target added to ``CI_TARGETS`` is used at once. The checks run
cheapest first, and the first one that fails catches the fault. A full
synthesis is counted in a check's cost only when the fault lies in one of its
inputs.

Each check is first run on an unchanged copy of the tree with the normal build
folder, so CI does that work only once. A check that fails there is not used
for any row. The row's own build folder is then seeded with the products that
the check needs from the normal build, and the planted file is dated after
them, so make rebuilds exactly what the fault can reach. A synthesized netlist
is therefore reused for a constraint fault. A fault in a make file changes a
recipe, which is no prerequisite of its products, so its check starts from an
empty build folder.

===================  ========================================================
Outcome              Counted as
===================  ========================================================
caught               passed
survived             failed, unless the row is marked equivalent
does not build       failed until the row is removed
logic deleted        failed until the row is marked deleted
check could not run  failed (every check fails on the unchanged tree, or
                     times out)
===================  ========================================================

The run also fails when the CI table has fewer than three active rows or none
in constraints or flow settings. The last line of ``make mutants`` is ``N
passed, M failed``.

First run
^^^^^^^^^

The CI table was drawn and then run by ``scripts/mutants.py run`` on the
working tree above commit ``af08c3e``, with uncommitted RTL in progress. On
that tree ``lint``, ``synth``, ``pinout-check`` and ``pack`` failed on the
unchanged copy (the top did not elaborate), so they were used for no row.
Row m1 was stopped before ``sim-top`` ended, and row m5 was run again after a
fix to the script described below.

=====  =============================  ================  ======================================
Row    Fault                          Outcome           Check
=====  =============================  ================  ======================================
m1     transmitter ``poison`` reset   survived          ``output-unit`` passes, ``sim-top``
       assignment deleted             output-unit       not finished
m2     transmitter ``if               caught            ``output-unit`` (``FAIL: 2 errors``)
       (reset_word)`` inverted
m3     event builder ``if             caught            ``builder-unit`` (``FAIL ... seed:
       (seed_now)`` inverted                            event``)
m4     ``link_in[11]`` and            caught            ``skeleton`` (pinout check of the
       ``rgmii_rx_ctl`` balls                           skeleton netlist)
       swapped
m5     ``--timing-allow-fail`` added  survived          ``skeleton`` passes in 32 s
       to the skeleton's nextpnr
=====  =============================  ================  ======================================

Row m5 is a real survivor. No CI check reads the nextpnr options, and the
skeleton meets timing without the option. Its first run reported the same
result for the wrong reason, because the seeded products were reused and the
changed recipe never ran. A fault in a make file now starts its check from an
empty build folder.

Model checking
--------------

Two Murphi models in ``model/`` check the alignment protocol and the replay
rule of the register protocol. ``make model`` runs them with rumur outside CI.
Each run translates the model with ``rumur --deadlock-detection stuttering
--pack-state off``, compiles the verifier with ``cc -O2 -mcx16`` and must reach
a verdict within 300 s on two threads. A run that times out, cannot be built or
names a constant the model lacks fails ``make model``. Runs that are meant to
fail use one thread, so their trace is the same every time, and pass only when
they stop on the named error. The figures below come from ``make model`` on the
tree that holds this text.

Alignment model
^^^^^^^^^^^^^^^

``model/alignment.m`` holds the accept queue, the link FIFOs with their slot
states and in-order free pointer, the comparison of the section on matching,
issue with write-busy ports and the issue spacing, the crossbar reads, the
event counter with its seeding, and the upstream links. One rule is one core
cycle of the builder. The comparison of cycle t is registered and acted on in
cycle t + 1, and a pop takes effect on the head in the cycle after it. The
reduction register of the real pipeline is merged into the comparison
register, so the model has one stale cycle after a pop where the design's
decision has three. The crossbar
reads link k at 4(k + 1) and 4(k + 1) + 3 cycles after issue, and the last read
releases the slot.

Everything else is the environment. A crossing lasts two or more core cycles,
at most one accept arrives in a crossing, and stored crossing numbers are kept
relative to the current crossing. Each upstream link sends the fragments of its
accepts in accept order within ``MAX_DELAY`` crossings of the accept. The skew
and delivery timeouts close the expected accept at any moment when a link is
waiting, the first only after a link has matched and the second only before.
The age limit closes the accept when it reaches ``AGE_LIMIT`` crossings, and
time does not pass an accept of that age until it has been issued. The
transmitter frees a buffer event at any time after its write.

==========================  =========================================================
Size                        Value
==========================  =========================================================
links, processor ports      2 and 2, so events n and n + 2 share a port
accept queue                3 accepts
link FIFO                   3 slots
orbit                       8 crossings
event numbers               modulo 4
write-busy time             12 cycles, 4(``LINKS`` + 1)
issue spacing               4 cycles
buffer                      1 event per port
``AGE_LIMIT``, delay        5 and 3 crossings unless a run says otherwise
==========================  =========================================================

The faults are placed on link 0, the link whose event number an unnumbered
event takes. They are a lost fragment, a fragment sent twice, another event
number with a good CRC, another crossing number with a good CRC, and a CRC
error with any crossing number and the true or the next event number.

Properties, each checked at the cycle where it can first be broken:

* A ready link's fragment belongs to the expected accept, unless it carries an
  error flag or its upstream wrote a wrong crossing number with a good CRC,
  which the concentrator cannot detect.
* An issued or discarded descriptor is the head that was compared, so no
  fragment lands in two events or is dropped unread.
* Events are issued in accept order.
* A numbered event carries the true event number, including every number that
  a seed has set.
* A port is never claimed while it is write-busy.
* A crossbar read finds its slot issued and holding the fragment of its event,
  so no slot is freed or rewritten before its read.
* Every reachable state can reach one with an empty queue, idle ports and every
  fragment sent (the liveness property ``queue drains``), and no state only
  stutters.

Replay model
^^^^^^^^^^^^

``model/replay.m`` holds clients, a network and the board's client table. A
client sends requests with consecutive sequence numbers, the first with the
new-sequence flag, and retries the same datagram at any time while it waits.
The network holds up to four datagrams as an unordered set and can lose,
duplicate and deliver any of them. A request copy leaves the network once its
client has moved ``LAG`` requests past it. The board executes, replays or drops
a request by the table of the interface manual, with sequence numbers of
3 bits, so that (s - l) mod 8 in 1 to 3 is newer and 4 to 7 older. A reset of
the Ethernet domain clears every valid bit. One count per request stands for
both of its effects, a register write and a FIFO read.

The properties are that no request executes twice, that a reply accepted by a
client answers its current request and follows exactly one execution of it,
and that a reply never arrives for a request not yet sent. Every client must
be able to finish all its requests.

Runs
^^^^

=========================  ====================================================  ==========  ======  ========
Run                        Settings                                              States      Time    Result
=========================  ====================================================  ==========  ======  ========
alignment-faults           2 accepts, one fault, no drain check                  7,202,732   67 s    passed
alignment-resets           2 accepts, one core reset, one event-counter reset    2,382,667   74 s    passed
alignment-collisions       3 accepts, ``MAX_DELAY`` 6, ``AGE_LIMIT`` 7,          15,193,732  141 s   passed
                           no drain check
replay                     2 clients, 2 entries, 4 requests each                 290,710     26 s    passed
replay-lag                 1 client, 1 entry, 6 requests, ``LAG`` 4              7,143       1 s     passed
=========================  ====================================================  ==========  ======  ========

Time is the verifier's wall time on two threads of a shared machine, without
translation and compilation. The drain check of the liveness pass ran for more than five minutes on the
larger runs, so it is made only in alignment-resets and in the replay runs.

Not covered:

* two faults in one run, and faults on link 1
* three accepts together with faults or resets
* link loss, disabled links, calibration windows and crossing-counter resets
* the timing unit's own pipeline, so an accept sampled in the cycle of a seed
  is not modelled
* slip counting, watermarks and busy, and the header queue as a separate store
* ``FIFO_READ_LATENCY``: the model checks a slot when its read is addressed
* more than 4 requests per client with two clients, and operations that fail

Findings
^^^^^^^^

Each finding is kept as a run that must fail with the named error, and as a
directed test in ``tests/cases/model/``.

===========================  ================================  ===================================================
Run                          Stops on                          Case
===========================  ================================  ===================================================
alignment-pop                discarded slot is not the one     a comparison registered in the cycle of a pop
                             compared                          still holds the popped head, so the next cycle
                                                               discards the following fragment unread
alignment-empty-queue        event holds a fragment of         a fragment that arrives late while no accept is
                             another crossing                  outstanding is never compared, and is built into
                                                               the next accept of its crossing number one orbit
                                                               later
alignment-late-fragment      event holds a fragment of         a fragment 7 crossings late (one orbit less one)
                             another crossing                  is compared after a new accept of its crossing
                                                               number has arrived
replay-flag-retry            request executed at most once     the retry of a first request carries the flag,
                                                               which was tested before s = l
replay-flag-duplicate        request executed at most once     a delayed copy of a flagged request restarts the
                                                               entry after the client has moved on
replay-eviction              request executed at most once     a retry after the client's entry was replaced
replay-reset                 request executed at most once     a retry after a reset of the Ethernet domain
replay-lag-bound             request executed at most once     a copy delivered five requests late
alignment-broken             slot freed before its read        planted: the free pointer passes issued slots
replay-broken                request executed at most once     planted: s = l executes again
===========================  ================================  ===================================================

The first two alignment findings are closed by rules that the section on
matching now states: a head that arrives while no accept is
outstanding is discarded, and the comparison result of a popped link is
ignored until the new head has been registered. The model holds the second
rule as ``POP_KILL`` and the first as ``EMPTY_QUEUE_DISCARD``.

The late fragment shows what the age limit and the upstream delay must satisfy.
With an orbit of 8, a delay of 6 and an age limit of 7 pass, while a delay of 7
fails whatever the age limit. Crossing numbers stay unique in the queue while
``AGE_LIMIT`` is below one orbit, and a late fragment is discarded safely while
the accept-to-fragment time plus the few cycles of the comparison is below one
orbit. The rule under Timeouts, which subtracts the largest accept-to-fragment
time from the orbit, is therefore stronger than needed. The interface manual
allows an upstream module to hold fragments for up to one orbit, which breaks
the second condition, so the upstream hold time must be limited to less than
one orbit less the comparison time.

For the replay rule the model shows four things.

* A valid entry with s = l must be answered from the stored reply even when
  the new-sequence flag is set, or the retry of every first request executes
  twice.
* A flagged request that is older than the entry must be dropped like any
  other, or a delayed copy of a first request rewinds the entry. With both
  changes the flag no longer alters the outcome for a valid entry. A client
  that restarts and has lost its numbering must then use a new source port.
* The rule is sound while no copy of a request is delivered after its client
  has completed half the sequence range of newer requests, 4 in the model and
  32768 with 16-bit numbers. One more and the copy falls in the newer half and
  executes.
* A request executes again when its client's entry is replaced by a fifth
  client, or cleared by a reset of the Ethernet domain, before the last copy
  of the request has arrived. The board guarantees that a request takes effect
  at most once only while at most four clients use it and the Ethernet domain
  is not reset. Across such a reset a retried request may take effect twice,
  so a client must check the state of the board before it retries a
  non-idempotent request after a reset.

Register bus
------------

The Ethernet port takes frames from the PHY over RGMII, answers ARP and ICMP
echo requests, and executes register requests on a 32-bit register bus in the
Ethernet clock domain. The registers of the core domain sit in
``core_registers``, which the bus master reaches through a request and
acknowledge handshake. The flash engine, the reader of the configuration
sector and the MDIO master sit beside the bus master in the Ethernet domain,
so the flash and the PHY can be reached while the core domain is in reset.
The protocol, the register map, the flash operations and the PHY management
registers are given in the interface manual.

========================  ================  ================================================
Module                    Clock             Function
========================  ================  ================================================
``rgmii_receive``         RGMII receive,    ``IDDRX1F`` capture, start-of-frame search,
                          Ethernet          16-word crossing to the Ethernet clock
``frame_receive``         Ethernet          header and FCS checks, two 1024-byte frame slots
``host_engine``           Ethernet          ARP and echo replies, client table, operation
                                            loop, reply memory, reply bytes
``rgmii_transmit``        Ethernet          preamble, padding, FCS, gap, ``ODDRX1F`` outputs
``register_master``       Ethernet          ``ID``, ``BUILD``, ``STATUS``, ``CONTROL``,
                                            ``CLOCK_STABLE_TIME``, the ``FLASH`` window and
                                            PHY management registers, unlock, bus master
``flash_spi``             Ethernet          SPI engine through ``USRMCLK``, page buffer,
                                            write enable check and status poll
``flash_config``          Ethernet          start-up read of the configuration sector,
                                            addresses in use
``mdio_master``           Ethernet          clause 22 frames, link poll
``core_registers``        core              RW registers, counters, status registers
========================  ================  ================================================

Ports
^^^^^

``control_port`` keeps the pins of the interface manual and adds the ports
below. ``settings`` is driven from the core domain.

========================  ====  ===========  ================================================
Port                      Dir   Clock        Function
========================  ====  ===========  ================================================
``status_flags``          in    any          ``status_flags_t``, the eight ``STATUS`` levels,
                                             synchronized inside
``control_reset_core``    out   Ethernet     ``CONTROL`` bit 0, to the reset controller
``control_reset_word``    out   Ethernet     ``CONTROL`` bit 1, to the reset controller
``clock_monitor``,        in    monitor      monitor clock and the power-up reset
``reset_monitor``
``clock_stable_time``     out   monitor      ``CLOCK_STABLE_TIME``, to the clock monitor
``clock_core``,           in    core         core clock, core reset, and the power-up reset
``reset_core``,                              of the core domain
``reset_power_core``
``core_status``           in    core         ``core_status_t``: counter pulses, link status,
                                             fill levels, ``LATENCY_MAX`` and the window
                                             lengths
``settings``              out   core         ``config_t``
``busy_mask``             out   core         ``BUSY_MASK``
``calibration_request``   out   core         one pulse per write of 1 to ``CONTROL`` bit 2
``spy_access`` and the    both  core         spy bus, see Register file
other ``spy_`` ports
========================  ====  ===========  ================================================

Every pulse in ``core_status_t`` counts one. The types are in
``rtl/control/register_pkg.sv``.

Receive
^^^^^^^

Each receive pin is captured by an ``IDDRX1F`` on the receive clock. The
rising-edge sample gives the low nibble and ``RX_DV``, the falling-edge sample
the high nibble and ``RX_DV`` xor ``RX_ER``. The PHY must delay its clock to
the middle of the data (RGMII-ID). Any number of 0x55 bytes and then 0xD5
start a frame. Every byte after them is written, with an end marker when
``RX_DV`` falls, into a 16-word memory whose Gray pointers cross to the
Ethernet clock. The reader takes a word in every cycle in which one is
present. Both clocks are 125 MHz within 100 ppm, so over a 1522-byte frame the
writer gains at most 0.3 words, and it does not test for room. The write side
is reset by the Ethernet reset through a ``reset_synchronizer`` on the receive
clock, and that reset returns to the Ethernet clock through a second one
(``rx_hold``), which holds the read pointer and the write pointer's
synchronizer at zero. A reset of either side therefore empties the memory, and
no word written before it is read.

The frame memory (one ``DP16KD``, 2048 x 8) holds two slots of 1024 bytes. It
is placed by hand with the output register of its read port
(``REGMODE_B`` ``"OUTREG"``), because Yosys does not infer that register, so a
byte reaches the engine two cycles after its address. ``frame_receive``
registers the bytes, the markers and the addresses in use as they enter. A
frame is written into the free slot as it arrives while its header fields are
checked. Each field is taken on a registered flag of its byte's place, from a
one-hot vector that moves by one with every byte, and the length sums that the
checks compare against are formed a cycle ahead of the compare. Four cycles
after the end marker enters ``frame_receive`` the frame is accepted if its FCS
is good, it fits the slot, and it is one of these:

* an ARP request for the board's address, sent to the board or to all
* an ICMP echo request to the board, IPv4 without options or fragments, with a
  good header checksum
* a UDP request to port 50100 under the same IPv4 rules, with magic, version,
  zero flags, 1 to 64 operations, a UDP length that holds them and a UDP
  checksum that is zero or correct

The UDP checksum is summed as the bytes arrive, one term per byte, each byte
placed in the high or the low half of its word by the parity of its place. An
odd datagram therefore gets its zero pad without a test. The pseudo-header is
formed from the two addresses (bytes 26 to 33), the IPv4 total length (bytes
16 and 17) and a start value of 0xFFFC, which is the protocol (17) less 20 in
ones' complement. The sum runs on to the end of the datagram as the total
length gives it, which leaves Ethernet padding and the FCS out. The
substitution and this end both hold because the length check requires the UDP
length to equal the total length less 20. The carry out of the 17-bit sum is
added back with the next term, which keeps the sum below 0x1FF00, so the
checksum is correct exactly when the sum reads 0x0FFFF and no fold is needed.
The result is registered three cycles after the last byte of the datagram. The
four FCS bytes keep the end marker at least five cycles behind that byte, and
the acceptance therefore keeps its four cycles.

An accepted slot stays full until the engine releases it, and slots are served
in arrival order. A frame that finds both slots full is not stored.

Engine
^^^^^^

The engine takes the oldest full slot. An ARP reply is built from the stored
fields. An echo reply copies the slot from byte 38 on, with type 0 and the
checksum corrected by the incremental rule of RFC 1624 (HC' = ~(~HC + ~0x0800)).
For a register request the engine looks the client up in the table, computes
(s - l) mod 2^16 and applies the table of the interface manual. The lookup
takes three cycles: the address and port are compared with every entry in
16-bit pieces, the pieces are combined with the valid bits, and the entry is
chosen. An executed request updates its entry before the first operation.

Each operation is read from the slot in ten cycles, executed through the bus
master, and written into the reply memory as two words: opcode, status and
address, then the value. The reply memory (the 512 x 36 form of
``buffer_memory``, one ``DP16KD``) holds 64 operations for each of the four
entries. A reply is always sent from this
memory, so a retry sends the same words again. The header of a reply and its
IPv4 header checksum are formed from registers in eleven cycles before the
first byte. The reply's lengths are added in the step after the entry's
operation count is read. The checksum's one adder takes both operands from
registers that the step before it loads (the address terms and the protocol, then the total
length, then the source address terms, then two folds of the carries), and
the echo reply's checksum is formed in two registered adds, since in run 24,
timed again with the SPI pins' reset taken out, the operand choice, a 20-bit
carry chain and the result choice of the one-step form were the Ethernet
clock's next path (8.14 ns on seed 3).

Each entry carries an age from 0 (most recently used) to 3. A used entry takes
age 0 and every entry younger than it ages by one. A new client takes the
first invalid entry, or else the entry of age 3. A dropped request leaves the
ages alone. A reset of the Ethernet domain clears the valid bits and sets the
ages to 0, 1, 2 and 3.

The reply bytes pass through four stages: address, memory, memory register and
output. The memory register of both memories is the output register of the
``DP16KD``, because a ``DP16KD`` takes 5.05 ns from clock to data at grade 7,
which leaves no room in a 6 ns cycle for the route to the engine. The slot
address is a register of the engine, loaded with the next cycle's address, and
the transmitter's busy flag is a register beside its state, so both cross
between the two modules with no logic behind them. The last byte of a reply is
flagged a cycle ahead from the position before it. The transmitter delays the bytes by eight cycles while it sends the preamble,
pads a frame to 60 bytes, appends the FCS and keeps a gap of 13 bytes. Each
transmit pin is driven by an ``ODDRX1F`` with the low nibble on the rising
edge, and ``rgmii_tx_clock`` by an ``ODDRX1F`` on the same clock. Each pin then
passes the output delay of its I/O cell, the clock at 72 taps (about 1.8 ns)
and the rest at tap 0, so the clock edges fall inside the data.

Bus handshake
^^^^^^^^^^^^^

``register_master`` answers ``ID``, ``BUILD``, ``STATUS``, ``CONTROL``,
``CLOCK_STABLE_TIME``, the PHY management registers and the ``FLASH`` window
itself in three cycles: the first compares the address with each local
register and registers the result, together with the write data, its compare
with the unlock key and whether each register takes a write (the flash engine
and the MDIO master idle), the second judges the access from those flags (its
status, and for ``FLASH_COMMAND`` the protection, since that cycle also
disarms the unlock), performs a write and registers the register's value, and
the third chooses between that value and the write data and raises ``done``.
A write that arrives in the cycle after the flash engine or the MDIO master
has gone idle is therefore still refused as busy. The page buffer registers the read address in the first cycle and
the word in the second, and the word is answered only if the flash engine,
which reads the buffer at its own index while it runs, was idle in both
cycles. The register engine holds the address and the write
data until ``done``. Every other address goes to ``core_registers`` with a
four-phase handshake. It is told apart from the registered flags, so its
request fields are set in the second cycle, and it disarms the unlock in that
cycle.

========================  ========  =================================================
Signal                    From      Rule
========================  ========  =================================================
``request``               Ethernet  high from the start of an access to its end
``request_write``,        Ethernet  set one cycle before ``request`` rises, held until
``request_address``,                it falls
``request_data``,
``request_tag``
``acknowledge``           core      high from the answer until ``request`` is seen low
``reply_data``,           core      written with the answer and held until the next
``reply_status``,                   answer, with no reset
``reply_tag``
========================  ========  =================================================

The master raises ``request`` only while it sees ``acknowledge`` low. The
register file sees ``request`` through a two-stage synchronizer and takes the
request fields into its own registers. It decodes the link and processor
selects from them in the next cycle, answers a plain register in two cycles, a
counter in ten to thirteen (thirteen to sixteen for ``PROCESSOR_ECC``), a status or
fill register of a link or processor in two to ``LINKS`` + 1 and a spy
register when the spy unit answers, and raises ``acknowledge``.
The master copies the reply registers while it sees ``acknowledge`` through its
own synchronizer. One cycle later it takes the copy if it carries the tag of
the access, and drops ``request``.

The master ends an access with status 2 when it sees the core reset, through
a synchronizer that resets high, or after 255 Ethernet cycles (2.04 us)
without an answer. While the core reset is seen, an access ends in its second
cycle with status 2. The register file takes no request until it has seen ``request`` low
after its own reset, because its request synchronizer also resets high. An
access can therefore never run again when the reset ends. Its reply registers
have no reset, so a reset that lands between the answer and the master's
sample cannot change the reply. The master toggles the tag for every access,
so a late acknowledge of an abandoned access is never taken as the answer to
the next one.

``CONTROL`` sits in the Ethernet domain because bits 0 and 1 hold the core
and word domains in reset and must stay set through that reset, and because a
reload must work while the crossing clock is absent. Bit 2 toggles a level
that the register file turns into one ``calibration_request`` pulse. Bit 3
drives ``programn_n`` low 65,536 Ethernet cycles after the write and leaves it
released otherwise. A write of 0 before then cancels the reload. Once the pin
has fallen it stays low until the device reloads, whatever is written to the
bit and through an Ethernet reset, because only the power-up reset clears the
count.

``CLOCK_STABLE_TIME`` sits beside ``CONTROL`` because the core domain is held
in reset until the stable time has passed, so the host must be able to set it
before the first release. Its reset value is the top-level parameter
``CLOCK_STABLE_TIME`` (250,000 in the image). It is reset only by the power-up
reset, which its own ``reset_synchronizer`` releases on the Ethernet clock, so
it keeps its value through a reset of the Ethernet domain. A
``handshake_synchronizer`` carries it to the clock monitor:

#. When the register differs from the held copy and the last request has been
   acknowledged, the Ethernet side loads the copy and toggles ``request``.
#. The monitor side sees the toggle through two stages, takes the copy into
   its output register and toggles ``acknowledge``.
#. The Ethernet side sees ``acknowledge`` through two stages and may load the
   next value.

The copy changes only while no request is outstanding, so the monitor never
takes it while it changes. A write reaches the monitor within one Ethernet and
three monitor cycles (128 ns), or 0.3 us when it waits for a transfer in
progress. Both sides are reset by the power-up reset only, so they cannot
disagree after a reset. The clock monitor compares its count with the value in
every cycle, so a stable period that is already counting is judged against
the new value.

Bit 6 of ``STATUS`` is formed at the top level in the Ethernet domain. Each
link's ``aligned`` level and its ``LINK_ENABLE`` bit pass a two-stage
synchronizer, and a register is set while any enabled link is not aligned.

Flash engine
^^^^^^^^^^^^

``flash_spi`` drives the flash clock into ``USRMCLK`` with ``USRMCLKTS`` tied
low, which carries it to the configuration clock pin. A bit takes eight
Ethernet cycles (15.625 MHz). MOSI changes with the falling clock, the clock
rises four cycles later and falls four cycles after that. ``flash_cs_n`` falls
four cycles before the first rising edge, rises four cycles after the last
falling edge and stays high for 17 cycles (136 ns) before the next command, so
a command of n bytes takes 64 n + 21 cycles.

The select, data and clock each leave the engine's registers through two
more, neither of which has a reset. The first may sit anywhere between the
engine and the pins; the second is the output register of the pin's I/O cell
(select and data) or the register that drives ``USRMCLK`` (clock), which the
floorplan script puts on the register site nearest ``USRMCLK``. Both start at
the engine's reset values at configuration and follow the engine, so an
Ethernet reset takes the select high and the data and clock low at the second
Ethernet clock edge after it begins. The reset net does not reach the pins:
in run 24 its route from the Ethernet reset register to the two I/O cells
took 8.70 to 9.16 ns, above the 8 ns of an Ethernet cycle, and with those two
taken out its route to the first of the two registers (8.25 ns on seed 3) was
next. Should the Ethernet clock stop while its PLL is out of lock, the pins
keep their levels until it returns, and a program cut there is one cut inside
its data bytes (Requests that meet at the flash, in the interface manual).

MISO is sampled without a synchronizer by an input register in its I/O cell on
the cycle before the one that drops the clock, and the engine shifts that sample
in when it drops the clock. The flash launches the bit after the falling edge
that began it and can change it only after the next falling edge reaches its
pin, so the sample is taken 56 ns after the launch from the register, and hold
is met by the cycle between the sample and that edge. The round trip from the
clock register through ``USRMCLK``, the pad, the flash's clock-to-output time
and the MISO pad must stay below 54.5 ns. The ``USRMCLK`` and pad delays are
not in the timing database, so this budget rests on assumed figures (about
10 ns each way, and 8 ns for the flash).

A program or erase is preceded by write enable (0x06) and a status read, and
followed by status reads (0x05), each a separate command, until bit 0 clears
or ``POLL_LIMIT`` Ethernet cycles (2^30, 8.59 s) have passed since the end of
the program or erase command. The limit covers the longest 64 KB erase of the
usual 128 Mbit parts (2 to 3 s).

The page buffer is four byte-wide memories of 64 words in distributed memory,
with one write port and one asynchronous read port. While the engine is idle
the host's address uses both. While it is busy the write port takes the bytes
of a read and the read port gives the next byte of a program. The window
refuses every buffer access while the engine is busy, so the two sides never
meet. The read address and the word read are registered, and so are the
write enables, address and data. The host's write enable leaves
``register_master`` from a register, so a host write lands two cycles after
the access is judged, long before the next access can read. The engine
takes its next byte from the word register and holds it in a register of its
own, three cycles after its position moves and long before the 64 cycles of
the byte end.

``register_master`` judges a command against the ``FLASH_ADDRESS`` and
``FLASH_LENGTH`` already written, and starts the engine one cycle after the
write. The start-up read of the configuration sector has an input of its own,
so the engine takes its command inputs straight from the registers of
``register_master``. Each step after the first is planned in the cycle before
it can begin, from the step, the job and the status byte, which hold still
through the gap, so that only the idle line and the planned flags stand before
the step registers. The unlock is one register that every access of the master loads, set
only by an accepted write of the key to ``FLASH_UNLOCK``. ``FLASH_STATUS``
shows busy from the write of a command, through the start-up read, until the
engine has finished. Its result field is loaded at the end of a host command
only, so the start-up read leaves it at 0.

Configuration sector
^^^^^^^^^^^^^^^^^^^^

``flash_config`` holds a flag, reset only by the power-up reset, that is set
when the sector has been read. While it is clear, the first cycle after the
Ethernet reset requests a read of 20 bytes at 0x3F0000 from the engine, whose
bytes are shifted into a 128-bit record register (bytes 0 to 15) and a CRC
register (all 20). The CRC register is preset to all ones and not complemented,
so a good record leaves 0xDEBB20E3. When the engine has gone idle the flag is
set, and the record's addresses are loaded if the magic and the CRC are right.
The read is one command of 24 bytes (12.5 us).

``frame_receive`` and ``host_engine`` take the addresses in use as inputs
instead of parameters. The addresses change at most once after power-up,
before the first frame can arrive, because the PHY is held in reset for 10 ms
from the end of the Ethernet reset.

MDIO master
^^^^^^^^^^^

``mdio_master`` divides the Ethernet clock by 50 for ``mdc`` (200 ns high and
200 ns low) and sends each frame from a 64-bit shift register. ``mdio`` changes
on the falling edge of ``mdc``, which gives the PHY 200 ns of setup and hold
against the 10 ns that clause 22 asks. The master releases ``mdio`` for the
turnaround and data of a read, and samples it through a two-stage synchronizer
on the cycle that raises ``mdc``. The PHY may drive a bit up to 300 ns after
the previous rising edge, which leaves 100 ns before the sample, of which the
synchronizer takes 16 ns.

A host frame is held in a register with a pending flag from the write of
``PHY_ACCESS`` until the frame ends, and goes first when a frame is chosen. The
poll timer counts ``POLL_INTERVAL`` Ethernet cycles (1,250,000, 10 ms) while
``phy_reset_n`` is high and the poll is on, and restarts when either ends. A
poll that falls due is sent when the master is next idle. ``phy_reset_n`` is a
register that is low while the 10 ms count after the Ethernet reset runs and
while ``PHY_CONTROL`` bit 0 is set.

``control_port`` takes ``PHY_RESET_CYCLES``, ``POLL_INTERVAL`` and
``POLL_LIMIT`` as parameters, which only the control unit testbench shortens.
``POLL_INTERVAL`` must be at least 2, because the end of the interval is
flagged by a register a cycle ahead, as are the ``mdc`` edges.

Register file
^^^^^^^^^^^^^

The RW registers and the fill maxima are reset by ``reset_power_core`` only,
so a reset of the core domain, a clock loss included, keeps the host's
settings. The RW registers also start at their defaults from configuration,
so ``settings`` is valid before the core clock has run. ``CROSSING_OFFSET`` and
the other settings are stored as written, within their field width, and
``AGE_LIMIT`` is limited to 3500. Each value is also written into a 16-word
copy in distributed memory, which starts with the defaults from configuration
and from which the settings are read back, so that no multiplexer over the
setting registers is needed. The memory has no reset, so the defaults are
written into the copy again, one word a cycle, in the 16 core cycles after
``reset_power_core`` is released. The core domain is held in reset for at
least 256 monitor cycles longer, so no host write meets them, and a read after
the power-up reset returns the setting in use.

Counters are kept in a memory of three ``DP16KD``, one 88-bit word for each
counter:

=======  ==================================================================
Bits     Content
=======  ==================================================================
31-0     count
39-32    step number of the pending count at the last visit
71-40    copy of the count at the last snapshot
87-72    low bits of the snapshot number at the last visit
=======  ==================================================================

The words form 14 rows, one for each kind of counter, with a column for each
link, processor or global counter, and the address is {row, column}. Rows 0 to
8 hold the link counters in the order of their registers, rows 9 to 12 the
processor counters (events, corrected, uncorrectable, busy) and row 13 the
nine global counters in the order of ``register_pkg``. With N = 9 ``LINKS`` +
73 there are 253 counters at 20 links and 271 at 22.

Each source has a pending count, a maximal-length shift register with XNOR
feedback that takes one step per pulse and is never cleared. It costs one
LUT4 whatever its width, where a binary count costs one a bit. A table in a
fourth ``DP16KD``, read on both ports and filled at configuration, gives the
step number of each state, and the pulses since the last visit are the
difference of two step numbers modulo the period of the register. Every
pending count has a second register of its own, which takes its state at the
edge of a snapshot through the flip-flops' clock enable, so it needs no LUT.

A sweep visits one counter per core cycle, row by row. A visit passes five
stages:

=====  ====================================================================
Stage  Work
=====  ====================================================================
0      row and column registered; in every row the pending count and its
       copy of that column are chosen and registered
1      row chosen; the table and the counter memory addressed
2      step numbers and memory word registered
3      steps since the last visit, for the count and for the copy; the copy
       is due when the word's snapshot number differs from the current one
4      count plus steps, and if due the copy, written back with saturation
=====  ====================================================================

A visit takes the pending count at the edge that ends stage 0, so a pulse
registered at that edge counts at the next visit. The choice within a row is
mapped by hand with ``link_multiplexer``, at about 0.6 LUT4 for each bit of
each counter against 0.9 from Yosys's own mapping. The memory is read at the
end of stage 1 and written at the end of stage 4, so two visits of one counter
must be at least four cycles apart.

Without host accesses two visits of one counter are N core cycles apart
(3.16 us at 20 links, 3.38 us at 22). A host access takes one sweep cycle for
each counter it visits, two for ``PROCESSOR_ECC``, and lasts at least ten
core cycles, so two visits are never more than 1.25 N cycles apart, 317 cycles
(3.95 us) at 20 links and 339 cycles (4.23 us) at 22. A source that gives more
pulses between two visits than its register's period less one loses whole
periods, so each width is set by the fastest rate of its source over 4.23 us,
and the same widths serve both link counts:

==========================================  =====  ======  ================================================
Sources                                     Width  Limit   Most pulses in 4.23 us
==========================================  =====  ======  ================================================
``LINK_FRAGMENTS``, ``LINK_CRC_ERRORS``     3      6       one per fragment, at least 769 ns apart: 6
``PROCESSOR_EVENTS``                        3      6       one event per port in 88 cycles (96 at 22
                                                           links): 4
``LINK_DISCARDS``                           8      254     at most one pop in two cycles: 170
``LINK_DROPPED``                            8      254     one per symbol of a K27.7 stream without
                                                           commas, 20.8 ns apart, over 4.23 us and the
                                                           66.6 ns of the FIFO's count crossing: 207
``LINK_MISMATCHES``, ``LINK_EMPTY``         7      126     one per event, each port taking one event in
                                                           4 ``LINKS`` + 8 cycles: 64
``LINK_SLIPS``                              6      62      one per run of mismatches, which a matched
                                                           fragment ends: 32
``LINK_LOSSES``, ``LINK_REACQUIRED``        1      1       an acquisition takes 128 long probes, 213 us: 1
corrected, uncorrectable                    5      30      one per entry read, 80 entries in 12.16 us
                                                           (88 in 13.33 us at 22 links): 29
``PROCESSOR_BUSY``, global counters         8      254     at most one per crossing: 170
==========================================  =====  ======  ================================================

A width of 1 is a toggle with a period of 2. The limit of the discards is
needed when a link goes down or is disabled with its FIFO full, since its
heads are then discarded as fast as they can be popped. No counter relies on
an assumed trigger pattern.

A host read, clear or read of a copy asks for a visit of its counter (two for
``PROCESSOR_ECC``). When the sweep will reach the counter within two cycles,
its own visit serves the host. When the counter is at least three places ahead
of the sweep and at least four behind it, the host's visit takes the next
stage 0 and the sweep waits one cycle. Otherwise the host waits, at most three
cycles. The distance is judged a cycle ahead, from registers, so that its
arithmetic stays off the stage 0 multiplexer. The counter's place in the sweep
order is summed from its row and column a cycle after decode, to keep that sum
off the decode, so the host waits two cycles more after it names each counter.
A read returns the count written in stage 4, registered once more before the
answer, and a clear writes zero,
so a pulse registered at the edge that ends the clear's stage 0 counts after
the clear.

A write to ``COUNTER_SNAPSHOT`` is answered in two cycles. At the edge of the
answer every pending count is copied into its second register and the
snapshot number steps. The first visit of a counter after that edge finds an
older snapshot number in its word and forms the copy from the count and the
steps from its stored step number to the copied state. Until that visit the
stored step number comes from a visit before the snapshot edge and the count
holds every pulse up to it, so the copy is exact. Any visit forms the copy,
the sweep's or a host's, so a read of a copy is exact at once, and a clear
forms the copy from the count before it clears the count. Two visits of one
counter are at most 339 cycles apart and an access takes at least ten, so at
most 34 snapshots fall between them and the 16-bit number in the word never
wraps to the current one. The live counters, the fill maxima and the status
registers are not copied.

The fill maxima circulate in a shift register of ``LINKS`` words, and one of
16 for the processors, that moves one place per core cycle. Each cycle one
link's fill, tap, window and status bits, and one processor's fill, are
chosen with ``link_multiplexer`` and registered, and compared with the
maximum at the head of the ring, which belongs to the same link. A fill that
lasts less than ``LINKS`` core cycles may be missed. A read or a write of
``LINK_STATUS``, ``LINK_FILL`` or ``PROCESSOR_FILL`` waits until its link or
processor is at the head, at most ``LINKS`` cycles, and a write restarts the
maximum from the fill registered there.

Every access from 0x0800 to 0x0FFF is passed to the spy unit on the spy bus,
in the core domain, and nothing else is decoded in that range:

===================  ====  ========================================================
Signal               Dir   Function
===================  ====  ========================================================
``spy_access``       out   one-cycle pulse per access
``spy_write``        out   with ``spy_access`` and held: 1 for a write
``spy_address``      out   register address less 0x0800, 12 bits, held
``spy_data``         out   value sent, held
``spy_done``         in    one-cycle pulse at most 64 core cycles after ``spy_access``
``spy_read_data``    in    with ``spy_done``: the value read
``spy_known``        in    with ``spy_done``: 1 if the address is a spy register and
                           the access is allowed
===================  ====  ========================================================

The reply carries ``spy_read_data`` for a read with ``spy_known`` set and the
value sent otherwise, and status 1 when ``spy_known`` is clear. An access that
gets no ``spy_done`` within 128 core cycles ends with status 2, so that a
faulty spy unit cannot hold the register file.

Resets
^^^^^^

========================  ==========================================================
Reset                     Effect
========================  ==========================================================
Ethernet alone            Frames in the slots, the client table, ``CONTROL`` and an
                          access in flight are dropped. A frame on the wire is cut.
                          The register file finishes or drops the access when it sees
                          ``request`` low. ``CLOCK_STABLE_TIME`` keeps its value.
                          The flash engine stops with ``flash_cs_n`` high and an MDIO
                          frame is cut. Their registers and the unlock return to their
                          defaults, the page buffer and the addresses in use are kept,
                          and the sector is read again only if its first read had not
                          ended. ``phy_reset_n`` falls for 10 ms.
core alone                The register file drops its access and waits for
                          ``request`` low. A visit already in the pipeline
                          completes. Settings, counters, their copies, the
                          snapshot number and the fill maxima keep their values.
                          The master answers status 2 until it sees the reset end.
RGMII receive alone       A frame on the wire is cut and the receive memory is
                          emptied on both sides. The frame slots, the client table
                          and every register keep their values.
========================  ==========================================================

Clock crossings
^^^^^^^^^^^^^^^

========================  ======================  ===============================================
Signal                    From, to                Method
========================  ======================  ===============================================
received bytes            RGMII receive,          16-word memory, 4-bit Gray pointer, two-stage
                          Ethernet                synchronizer
Ethernet reset            Ethernet, RGMII         asynchronous assert, synchronized release
                          receive
receive reset             RGMII receive,          asynchronous assert, synchronized release
                          Ethernet
register request          Ethernet, core          level and bundled fields, two-stage
                                                  synchronizer
register reply            core, Ethernet          level and bundled fields, two-stage
                                                  synchronizer
core reset                core, Ethernet          level, two-stage synchronizer, resets high
calibration request       Ethernet, core          toggle, two-stage synchronizer
status flags              any, Ethernet           levels, two-stage synchronizer
stable time               Ethernet, monitor       held copy and request toggle, two-stage
                                                  synchronizer each way
power-up reset            monitor, Ethernet       asynchronous assert, synchronized release
``mdio`` data             PHY pin, Ethernet       two-stage synchronizer, sampled 100 ns after
                                                  the PHY's latest change
``flash_miso``            flash pin, Ethernet     first register, sampled a whole flash clock
                                                  period after the flash's launch
========================  ======================  ===============================================

Resources and timing
^^^^^^^^^^^^^^^^^^^^

``make control-ooc`` synthesizes ``control_port`` in the wrapper
``tb/unit/control/control_ooc.sv`` and places and routes it with
nextpnr-ecp5 ``--85k --package CABGA554 --speed 7 --out-of-context`` on the
seed given by ``CONTROL_OOC_SEED`` (1 unless set),
each clock a third above its frequency. The wrapper replaces ``IDDRX1F`` and
``ODDRX1F`` by fabric flip-flops, because these cells cannot be placed without
a pad, and ``USRMCLK`` by an empty module, so the pin paths are not in these
figures. The monitor clock, on which the stable time leaves the port, is set
to 34 MHz. The runs on commit ``5b406f5`` gave:

==================  ==========  ==========  ==========  ==========  ==========
Clock               Needed      Aim         Seed 1      Seed 2      Seed 3
==================  ==========  ==========  ==========  ==========  ==========
Ethernet            125 MHz     167 MHz     174.1 MHz   170.7 MHz   174.6 MHz
RGMII receive       125 MHz     167 MHz     223.6 MHz   214.4 MHz   216.5 MHz
core                80.16 MHz   107 MHz     129.4 MHz   127.9 MHz   118.9 MHz
==================  ==========  ==========  ==========  ==========  ==========

The Ethernet clock meets its aim on all three seeds. On commit ``507a69a`` it
reached 130.5, 149.9 and 151.1 MHz, its worst paths running from the
receiver's frame-start flag across the die into the field enables of
``frame_receive`` and from the frame memory's clock-to-data time into the
engine's memory register. Every signal between the parts of the port now
leaves a register, and is registered again on arrival where logic follows it,
and the logic of each part is cut to about five ``LUT4`` (Receive, Engine, Bus
handshake, Flash engine and MDIO master above). The worst paths left run in
``host_engine`` from the chosen client entry into its state logic (5.74 and
5.86 ns, seeds 1 and 2) and in the stable-time handshake (5.73 ns, seed 3).
The runs used 7,686 ``TRELLIS_COMB``, 7,441 flip-flops, 6 ``DP16KD`` and 43
``TRELLIS_RAMW``, against 7,854 and 7,178 on ``507a69a``.

The core clock's worst path depended on where the placer put the settings
copy. Its distributed memory was read into the answer multiplexer beside the
counter sums, so the sums' route to the reply register grew with the copy's
distance. The plain value is now registered at decode, the host's place in
the sweep order is summed a cycle after decode instead of from the pair and
column selection, and the host's count is registered after the sums.
Synthesized alone with Yosys ``synth_ecp5`` on the earlier trees, the modules
take:

====================  ======  =====  =====  ===  ======
Module                LUT4    CCU2C  FF     EBR  DPR16
====================  ======  =====  =====  ===  ======
``rgmii_receive``     42      0      55     0    0
``rgmii_transmit``    242     11     127    0    0
``frame_receive``     488     102    623    1    0
``host_engine``       1,469   137    873    1    0
``register_master``   1,262   79     879    0    32
``flash_spi``         512     35     180    0    32
``flash_config``      84      3      250    0    0
``mdio_master``       190     24     190    0    0
``core_registers``    2,968   150    3,558  4    8
====================  ======  =====  =====  ===  ======

DPR16 counts ``TRELLIS_DPR16X4`` cells. ``register_master`` holds
``flash_spi``, ``flash_config`` and ``mdio_master``, and its row counts them.
The rows of ``frame_receive``, ``host_engine``, the four control modules and
``core_registers`` were synthesized on the trees that added the flash engine
and the monitoring counters, and the others are those of the earlier runs.
Taking the addresses in use from registers instead of parameters cost 127
LUT4 in ``frame_receive`` and 230 in ``host_engine``, and the flash engine,
the sector reader and the MDIO master 937 LUT4 in ``register_master``. The
Ethernet port and bus master come to 3,503 LUT4 and 329 ``CCU2C``, about
4,160 LUTs with two per carry cell, and 2 EBR, against the 3,000 LUTs and 4
EBR of the requirements. The page buffer is held in distributed memory, so
that its word is read in the access's second cycle.

``core_registers`` holds the monitoring counters of the requirements' spy and
counter unit. Its row comes from Yosys ``read_slang`` and ``synth_ecp5`` on
the module alone with ``link_multiplexer``, 20 links. Before the monitoring
counters and the snapshot were added, the same commands gave 4,623 LUT4, 62
``CCU2C``, 1,421 flip-flops and 1 EBR for 195 counters without copies. It now
takes about 3,300 LUTs with two per carry cell, against the 4,000 LUTs and 24
EBR of the whole unit, which leaves about 700 LUTs and 20 EBR for the spy
buffers. Setting parts of the logic to zero one at a time gives about 1,200
LUT4 for the pending counts and their choice within the rows, 580 for the
choice of their copies, 410 for the status and fill rings and 790 for the
rest. The flip-flops outnumber the LUTs, because each bit of pending count
has a copy. The tree of that row had 1,188 such bits at 20 links. With
``LINK_DROPPED`` at 8 bits there are 44 ``LINKS`` + 408, which is 1,288 at
20 links and 1,376 at 22.

Verification
^^^^^^^^^^^^

``make control-unit`` elaborates the unit with Yosys and runs
``tb/unit/control/tb_control.sv`` in Verilator. A PHY model drives the
receive pins at 100 ppm above the Ethernet clock, with the data in the middle
of the clock, and decodes the transmit pins, checking the preamble and FCS of
every frame. The testbench plays these cases and checks every reply field:

* ARP for the board and for another address, echo with 0, 56 and 978 data
  bytes and with 979 (no reply), and a frame with a bad FCS
* the defaults, writes read back in the same request, a failure with the
  following operations skipped, unknown registers, a read-only write, an
  unknown opcode, an unlisted address of the flash window, 64 operations,
  and 65 (dropped)
* link status, reserved pairs, ``LATENCY_MAX`` and the fill maxima with their
  clears
* counters at their rate limits, clears, and saturation of a counter and of
  an ECC field
* snapshots with nine counters from eight rows pulsed at random up to their rate
  limits: copies read in the request that takes the snapshot, before the sweep
  reaches most of them, and again after the sweep, after clears and after a
  second and third snapshot, and the live counters at the end. The
  testbench counts the pulses that each counter registers, takes that count
  at the snapshot edge and at each clear (from the register file's own
  strobes), and requires every copy and every live value to match it exactly
* two interleaved clients with retries, a lost reply and a retry across
  another client, a delayed duplicate of request 5 after request 6, half a
  range back (dropped) and 32767 ahead (executed)
* a request with flags set, a restarted client on a new port with its retry,
  and a delayed copy of its first request
* a write of ``QUIET_TIME`` with a wrong nonzero UDP checksum (no reply, value
  unchanged), and writes with a zero checksum, the correct checksum and one
  whose sum comes out zero and is sent as 0xFFFF (all executed)
* a full table: a fifth client evicts the least recently used one and the
  evicted client's retry executes again
* an Ethernet reset clearing the table, and one that cuts a reply on the wire
* accesses with the core in reset and with the core clock stopped, a core
  reset at each of 24 core cycle offsets from the rising edge of ``request``
  and six resets of one core cycle at that edge, a request line held high
  through a core reset, an access that starts around the end of a core reset
  (40 steps of 4 ns), and the ``CONTROL`` bits, with a reload cancelled
  before its delay has run out

A stand-in for the spy unit answers the spy bus 2 to 9 core cycles after each
access and knows only ``SPY_EVENT``, a FIFO-like register whose read pops a
word. In the sweep a read of it must advance it at most once, exactly once
when the reply says done, never after the reset has ended, and its retry must
be answered from the table. The stand-in pops when the access reaches it,
before the answer, so an access abandoned by the reset may have advanced it.

A flash model (``tb/unit/control/spi_flash_model.sv``) hangs on the flash pins
and on the clock of the ``USRMCLK`` model. It answers 0x9F, 0x03, 0x05, 0x06,
0x02, 0x20 and 0xD8 in mode 0, keeps the write enable latch, programs a page
only when the select rises on a byte boundary, and reports write in progress
for 0.7 ms after a page program. Its erase times are shortened to 1 ms (4 KB)
and 2.5 ms (64 KB) from the 45 ms and 150 ms of the usual parts, and
``POLL_LIMIT`` to 2^19 cycles (4.19 ms). It fails the run when the select
moves with the clock high, stays high for less than 50 ns, or the clock period
is below 20 ns. A PHY model (``tb/unit/control/mdio_phy_model.sv``) at address
1 answers clause 22 frames 290 ns after each rising ``mdc`` edge, drops a
frame in progress when its reset falls, as an Ethernet reset makes it, and fails
the run on a preamble shorter than 32 bits, ``mdc`` high or low for less than
160 ns, a period below 400 ns, or less than 10 ns of ``mdio`` setup or hold.
``PHY_RESET_CYCLES`` and ``POLL_INTERVAL`` are shortened to 20 us and 100 us.
The testbench checks:

* the blank sector at power-up (``CONFIG_STATUS`` 2, the defaults, one read)
* identification, status, a read of 16 bytes, a page program of 256 bytes
  read back, and a program of 8 bytes inside a page
* refusals with result 3 (past the page end, lengths 0 and 257, operations
  0 and 7) and result 2 (program in the golden image, erase of the configuration
  sector, erase at 0x3FFFFF), each with no command sent to the flash
* an unlock disarmed by a read, used up by an identification, a wrong key,
  and a program in the golden image after the unlock
* a subsector erase with every kind of window access while it runs, and a
  sector erase
* result 4 from a flash that does not set its latch, and result 5 from one
  that stays busy
* an Ethernet reset in the data bytes of a program (select high after the second
  Ethernet clock edge, page
  unchanged, registers at their defaults, sector not read again) and one in
  its poll (the flash finishes, and a program meanwhile ends with result 4)
* MDIO: the poll at the default address (0xFFFF) and at the PHY, reads,
  a write, an absent address, a second frame while one is pending, a host
  frame during a poll frame, the poll stopped, and the PHY held in reset
* an update of two pages read back, then the reload: ``programn_n`` falls
  after the reply and within 0.524 ms of it
* a power-up with a bad CRC (state 3, defaults), one with a good record and an
  Ethernet reset during its read (read twice, state 1, the record's
  addresses, ARP answered from them, the default address ignored), and an
  Ethernet reset afterwards that does not read the sector again

``make control-planted`` copies one source at a time with a fault from
``tb/unit/control/planted_faults.txt`` and requires ``control-unit`` to fail.

On the tree that merges the monitoring counters and the flash engine, ``make
control-unit`` passed after the merge (the figures below come from the two
trees before it). With the counters alone, 754 us were simulated in 1.7 s,
the core reset sweep gave 14 accesses done and 10 abandoned, 5 of them after
the stand-in spy had popped, and the accesses around the end of a reset gave
27 done and 13 refused. With the flash engine alone, 19 ms were simulated in
73 s, a page program of 256 bytes was seen done 839 us after its request,
result 5 came 4,211 us after its request, and ``programn_n`` fell 523.6 us
after the reply to the reload. Verilator copies a task with delays into
every place that calls it, so the flash and PHY cases send their requests
through one process, which keeps the conversion of the testbench at about
60 s instead of 250 s.

On commit ``d366681`` ``make control-unit`` passed. The core reset sweep gave
14 accesses done and 10 abandoned (5 after the stand-in had popped), the
accesses around the end of a reset 28 done and 12 refused, a page program of
256 bytes was seen done 839.7 us after its request, result 5 came after
4,208.9 us, and ``programn_n`` fell 523.6 us after the reply. The first run of
that tree failed in the PHY model, because an Ethernet reset at 663.5 us fell
inside a link poll frame and the model went on decoding the next frame from
the middle. The model now drops a frame when its reset falls. On the same commit
``make sim-top-flash`` passed its three scenarios (1,753 us simulated in
367 s), and ``make control-planted`` caught all twelve faults below. The
sector CRC fault now follows the check into the registered flag of the
sector reader.

========================================  ==================================================
Planted fault                             First failing check
========================================  ==================================================
request synchronizer resets low           request held through a core reset was taken
an older sequence number executes         delayed original of request 5 answered
s = l executes again                      retry advanced the FIFO
FCS not checked                           echo with a bad FCS answered
counter sum wraps                         counter saturation
a new client always takes entry 0         retry advanced the FIFO
copy formed from the live pending count   copy read in the request that takes the snapshot
protected base not compared               program in the golden image: status 0, expected 1
unlock not disarmed by other accesses     unlock disarmed by a read: status 0, expected 1
sector CRC not checked                    bad crc: no reply (the record was used)
write enable latch not checked            write enable not set: result 1, expected 4
link poll reads register 2                link poll: ``PHY_LINK`` 0x08010022
========================================  ==================================================

The first fault shows at the ports only when the master is slower to see the
reset than the register file is to leave it, which the tree's own timing never
gives. The testbench therefore holds ``request`` high on the register file's
input through a core reset. Not run: line coverage, a model check of the
visit pipeline and the snapshot rule, and any exchange with a real PHY or
flash.

Not built
^^^^^^^^^

The port runs at 1000 Mb/s only. The flash pin timing rests on the assumed
delays given under Flash engine.

Spy buffers
-----------

``spy_buffers`` sits in the concentrator on the core clock and answers the
register file on the spy bus. It holds the spy registers, controls the input
spy and carries the crossing count into the word domains. Each link has a
``spy_writer`` beside its receiver, and the event spy is ``event_spy``. The
registers, the freeze rules and the outcome of requests that meet are given in
the interface manual (Spy buffers).

================  =====================  ==============================================
Module            Clock                  Function
================  =====================  ==============================================
``spy_buffers``   core                   spy bus, settings, input spy control, crossing
                                         count
``spy_writer``    word of its side,      records of one link in one ``DP16KD``, read
                  core                   port on the core clock
``event_spy``     core                   copy of the selected port's buffer writes in
                                         two ``DP16KD``, readout as a FIFO
================  =====================  ==============================================

Spy bus
^^^^^^^

The register file forwards every access to 0x0800-0x0FFF as a one-cycle
``spy_access`` with ``spy_write``, ``spy_address`` (the address less 0x0800)
and ``spy_data``. The spy answers with a one-cycle ``spy_done``, together with
``spy_read_data`` and ``spy_known``, which is 0 for an address that is not a
spy register and for an access that the interface manual refuses. Only one
access is in flight at a time. The access is taken into registers, and in the
next cycle each address is decoded into a flag register of its own, so the bus
sequence starts from flags alone. In ``make spy-unit`` a plain register was answered
four core cycles after ``spy_access``, a read of ``SPY_EVENT`` eight cycles
after it, and a read of the input spy's records 29 cycles after it at most,
against the 64 cycles that the register file allows.

Input spy
^^^^^^^^^

A writer keeps 56 record slots in its memory, so that 55 records are kept and
the slot being written never holds one of them. Words are written as they
arrive, the status word when the fragment ends, and the summary once when the
link is done.

===========  ==================================================================
Address      Content
===========  ==================================================================
8s + i       word i of slot s (s < 56), bits 31-0
448 + s      status of slot s, bits 22-0 in the format of ``SPY_RECORD``
504          summary: bits 5-0 next slot, 11-6 records after the freeze, 12
             the slot wrapped before the freeze, 13 frozen, 14 own error, 15
             stopped
===========  ==================================================================

The bits of a status word above bit 22, and of the summary above bit 15, take
the link's word input of that cycle, because no read uses them, so only the
bits that two or three sources share pass a multiplexer.

The writer is idle until it sees ``run`` rise. It then captures into the ring,
counting records before the freeze, until it sees ``freeze`` or a fragment with
a CRC or code error ends while error freezes are enabled. From then on it
counts records after the freeze and ends when their count reaches the after
limit, 55 less the depth, or when it sees ``stop``. The last slot and the last
record after the freeze are found a record ahead, the latter from a count of
the records still to come, so no adder feeds a comparison on the word clock.
It writes the summary in
the next cycle and raises ``done`` one word cycle after that. The core reads a
link's records only once it has seen ``done`` through its synchronizer, so a
read never meets a write. A fragment in progress at a stop is not recorded.
``spy_buffers`` then finds the records kept from the summary: with f records
before the freeze, a after it and depth d, it keeps min(f, d) + a records of a
frozen link and min(f, 55) of one that did not freeze, the oldest in the slot
that number of slots before the next slot. The writer keeps no count of the
records before the freeze. f is the next slot less a, modulo 56, until the
slot wraps before the freeze, and at least 56 after that. ``spy_buffers`` forms
f from the summary in ``selected``, in a register of its own, and then the
records kept, the oldest slot, the sum of the oldest slot and the record, and
the record's slot, one adder or comparison a cycle.

==================  =========  ====================================================
Signal              Direction  Use
==================  =========  ====================================================
``run``             to word    high from the start of a capture until the next arm
``freeze``          to word    high once the capture has frozen
``stop``            to word    high once a stop has been given
after limit,        to word    held from the arm, taken by the writer on the
error enable                   rising ``run``
``active``          to core    the writer is not idle
``done``            to core    the writer has written its summary
own error           to core    the writer froze on its own fragment
==================  =========  ====================================================

An arm drops ``run``, ``freeze`` and ``stop`` and raises ``run`` again only when
every writer reports idle and at least four core cycles have passed. Four core
cycles are six word cycles, more than the three a writer needs to see the low
level. The ``run`` synchronizer of a writer resets high, so that a writer
released from a word reset while ``run`` is high waits for the next arm and
does not start on a level that it never saw rise. ``spy_buffers`` sees each
side's word reset through a reset synchronizer, and a link whose side is in
reset at any time between the arm and the end of the capture is lost. The
capture is complete when every link is done or lost.

A freeze from a condition of the core domain, a command or the own error of one
link is sent to every writer on ``freeze``. The writers' ``active``, ``done``
and own error and the core's condition flags are registered where they arrive.
The conditions, the lowest link or processor of each, and the reductions over
the links are registered once more before the decisions of the input spy. The
testbench measures the arrival of a freeze at every writer, and the start of
every writer after an arm, against the 200 ns of the interface manual. In
``make spy-unit`` the latest freeze came 105.8 ns after its cause and the
latest start 149.0 ns after the arm.

The crossing count is the timing unit's ``crossing_time``. It is registered as
a Gray code, synchronized into each word domain by one synchronizer a side,
decoded and shared by the writers of the side. It changes every second core
cycle, three word cycles, so a single bit changes between samples. The decode
takes two registers. Each nibble is decoded alone beside the synchronizer,
and each writer copies the nibbles into registers of its own, marked ``keep``
so that synthesis shares neither them nor the logic behind them across the
side. The writer then inverts each bit by the parity of the nibbles above its
own as the record is written. Decoded in one register, the 16-bit chain ran six
``LUT4`` deep and was the worst word-clock path of the unit out of context, and
a byte decoded alone still ran six deep. A record's arrival trails the core's
count by one core register, two synchronizer stages and the two decode
registers, 46 ns at most, so it is at most two crossings behind.

Read path
^^^^^^^^^

The writers' memories are fixed at the two edges of the die beside their
links' FIFOs (floorplan, Memories), and the link selection and the bus side of
the spy sit near the middle. A read of the input spy therefore passes five
core-clock registers, so that each long route has at most one level of logic
or one multiplexer behind it.

=======================  =======================  ===================================
Register                 Placed                   Logic before it
=======================  =======================  ===================================
read request             beside the memory        none
memory register          in the ``DP16KD``        memory read
output register          in the ``DP16KD``        none (``REGMODE`` ``OUTREG``)
side word                among the side's links   ``link_multiplexer`` over the 10
                                                  links of the side (11 at 22 links)
``selected``             middle                   choice of side
=======================  =======================  ===================================

The word of a read is in ``selected`` five core cycles after
``link_read_enable``, three cycles later than with the memory's register
alone. ``SPY_LINK`` is copied into a side register and into a place register
for each side, which the multiplexers read. The copies follow ``SPY_LINK`` one
cycle after a write, long before the next access can arrive. The register file
and the register protocol are unchanged, because a read of a fragment word
still ends within 29 of the 64 cycles that the spy bus allows. The word count
of a record is compared with the word asked for in the cycle after the record's
status reaches ``selected``.

The memories' read reset is not used to clear the words of the links not
named. In the 512 x 36 form nextpnr times ``RSTB`` against the write clock
(``CLKA``), so a reset from the core clock would be an unconstrained crossing
into the word domain, and the clearing of the output register by ``RSTB`` in
that form is described by no model that the project has.

Yosys leaves a memory's output register in the fabric, so ``spy_writer``
takes the 512 x 36 form of ``buffer_memory``, a ``DP16KD`` placed by hand with
``REGMODE`` ``OUTREG`` on both ports, the form of the output ports' tail
memories. Port A writes on the word clock with
all four byte enables set, and port B reads all 36 bits on the core clock.
Simulation uses the inferred memory with two registers, and ``make spy-cells``
runs the unit testbench on the hand-placed form with the cell models of
``tb/models``.

Event spy
^^^^^^^^^

The memory holds 512 rows of two words. A copied event takes 3 + 4 ``LINKS``
rows: the header rows H0 and H1, H2 and H3, H4 and word 5, then one row for
each buffer entry with its two data words and without its check bits. The
header rows are written in the three cycles after the spy takes the issue,
from registers loaded then. The builder, the crossbar and the bus lie far
from the event spy, so each of its inputs passes at most one comparison, OR or
multiplexer before a register. The issue, its flags and the uncorrectable flag
of the selected processor take one register, and the selected port's write
one more than before, so they keep the cycles that they had to one another.
The flags of word 5 and of freeze conditions 2 and 3 are the builder's
``issued_`` flags, which arrive with the issue. The counter pulses of the same
outcomes follow the ``announce`` by one cycle, not the issue.
The crossbar writes the first entry of an event nine core cycles after the
issue, so the header rows and the entries never meet. The entries of one event
arrive in offset order, one a cycle, so the offset is counted rather than
selected. Simulation asserts both rules.

Rows are written only while the capture runs and read only once it is
complete, so the memory is marked ``no_rw_check`` and has no bypass for a read
of the row being written. A stop in the cycle of an issue that the spy takes
waits for that copy to end, like a stop during a copy, and simulation asserts
that no row is written after the capture has ended. Without the bypass the
event spy alone takes 139 fewer flip-flops and 96 fewer ``LUT4`` at 20 links
(73 at 22).

The selected port's write enable and 64 data bits pass a 16-input
``link_multiplexer``, placed by hand like the crossbar's, at nine ``LUT4`` a
bit. A copy ends three cycles after the last entry of its event is written.
The end of a copy and the last event after the freeze are found a cycle ahead,
so that the stop and run logic reads only flags. A
port takes its next issue no sooner than four cycles after its last write,
because ``busy`` clears on that write, ``ready`` is registered, and the
builder registers ``port_ready`` again. An issue to the processor being copied
therefore never arrives during a copy, and simulation asserts it.

When the capture ends, the spy computes the events kept and their position in
one cycle, the oldest event kept and ``SPY_LEVEL`` in the next, and the first
row in the third. A read of
``SPY_EVENT`` reaches the spy a cycle after the pop, reads the row of the next
word and returns the word two cycles later. The event spy's status word is
registered.

Resources
^^^^^^^^^

``make spy-synth`` synthesizes ``spy_buffers`` alone with Yosys ``synth_ecp5``
at 20 links. On commit ``7e7ef25`` it gave the figures below. The writer row
is one ``spy_writer`` synthesized alone with the same commands.
Neither uses a multiplier block.

==================  ======  =====  =======  =====  =====  ======
Unit                LUT4    PFUMX  L6MUX21  CCU2C  FF     DP16KD
==================  ======  =====  =======  =====  =====  ======
``spy_buffers``     4,045   822    181      190    1,841  22
``spy_writer``      108     20     1        6      61     1
==================  ======  =====  =======  =====  =====  ======

The writers take 2,160 ``LUT4`` (2,376 with 22 links), 108 a link, of which
about 50 drive the memory's address and write data. The port selection of the
event spy takes 585 (65 bits of nine) and the read path about 260, the ORs of
each side and of the two sides and the name registers, or 330 with 22 links.
Before commit ``7e7ef25`` the unit took 4,682 ``LUT4`` and 244 ``CCU2C``
(``runs/pnr-full-size.md``, Spy buffers and monitoring counters). The
requirements' table gives 4,000 LUTs and 24 block RAMs to the spy buffers and
the monitoring counters together, and the counters of ``core_registers`` alone
take about 4,750 (Register bus, Resources and timing), so the unit comes to
about 8,800 ``LUT4``. The spy memories come to 22 ``DP16KD`` with 20 links and 24 with
22, so with the four of the counters (Register file) the unit takes 26 and 28
against the 24 of the table.

Timing
^^^^^^

``make spy-ooc`` synthesizes ``spy_buffers`` at 20 links and places and routes
it alone with nextpnr-ecp5 ``--85k --package CABGA554 --speed 7
--out-of-context --placer static`` on seeds 1 and 2, every port left
unregistered. The core clock is aimed at 107 MHz and both word clocks at
160 MHz by ``flow/ooc/clocks.py``. ``flow/ooc/spy_sites.py`` fixes every
writer's memory on the site that ``flow/pnr/floorplan.py`` gives it in the
image, found from the pin plan by the same rule, so link 3's memory is at
X10/Y82 as in run 13 and the memories of the two sides are 104 columns apart.
The target fails when a clock misses its aim or when a writer's memory is
synthesized without its output register.

=========================  ====  ==========  ===========  ===========  =====  =====
Version                    Seed  Core clock  Word, left   Word, right  LUT    FF
=========================  ====  ==========  ===========  ===========  =====  =====
read not registered        1     76.5 MHz    154.2 MHz    143.8 MHz    5,402  1,936
read not registered        2     77.3 MHz    149.6 MHz    154.9 MHz    5,402  1,936
read path registered       1     129.9 MHz   145.1 MHz    162.3 MHz    5,476  2,054
read path registered       2     134.6 MHz   156.7 MHz    152.8 MHz    5,476  2,054
read ORed, writers cut     1     126.8 MHz   162.3 MHz    156.0 MHz    4,659  1,841
read ORed, writers cut     2     125.0 MHz   159.1 MHz    148.6 MHz    4,659  1,841
every part registered      1     150.8 MHz   183.2 MHz    197.8 MHz    5,126  2,589
every part registered      2     150.0 MHz   178.4 MHz    185.5 MHz    5,126  2,589
=========================  ====  ==========  ===========  ===========  =====  =====

The first two rows are the spy of commit ``626b7cc``, run with the same
commands and site script, the next two are commit ``54ca75e`` and the last two
commit ``7e7ef25``, and the rows "every part registered" commit ``9b4cda6``
(``runs/spy-timing.md``). The LUT column counts
``TRELLIS_COMB`` cells. Before the change the worst core path was the one of
run 13: link 5's memory at X46/Y82, 5.05 ns from clock to output, through the
20-input multiplexer into ``selected`` at X77/Y47, 13.08 ns with 7.05 ns of
routing. After it the read path is no longer the worst core path. The worst
are the record arithmetic of the bus sequence, from the held address to the
enable of ``link_read_address`` (7.70 ns, seed 1), and the event spy's memory
read into its word register, 5.05 ns from clock to output and two ``LUT4``
(7.43 ns, seed 2). On commit ``7e7ef25`` the worst core paths are of the same
two kinds, from the held address to ``link_read_enable`` (7.89 ns, seed 1) and
into the event spy's read (8.00 ns, seed 2).

Up to commit ``7e7ef25`` the word clocks met their own period (8.32 ns) on
every run but the aim of 160 MHz on both sides of none. The worst word path ran
inside one writer, from its state registers through six ``LUT4`` to the enable
of its counters, with about 5 ns of routing (6.73 ns, 1.71 ns of logic, on
seed 2 of ``7e7ef25``).

On commit ``9b4cda6`` every path between the spy's parts starts and ends in a
register, and no core-clock logic of the unit is deeper than six cells. Both
word clocks meet 160 MHz on seeds 1 and 2 at 20 links and on seeds 1 to 4 at 22
links (176.1 to 197.8 MHz), and the core clock reaches 148.2 to 150.8 MHz. The
worst core path is the event spy's memory read into its word register, 5.06 to
5.25 ns from clock to output and one ``LUT4`` (6.63 to 6.67 ns). The worst word
paths stay inside one writer, 5.06 to 5.68 ns. The read of a plain register
takes one core cycle more, a read of ``SPY_EVENT`` two and a record or word of
the input spy four, against the 64 cycles that the spy bus allows.

The spy was not placed and routed in the image after either change.

Verification
^^^^^^^^^^^^

``make spy-unit`` (in ``make test``) runs ``tb/unit/spy/tb_spy.sv`` in
Verilator. It drives ``spy_buffers`` at 20 links through the spy bus, with a
fragment source on every link at random gaps on its side's word clock and a
crossbar model that writes each event to its port from nine cycles after the
issue. Every access must be answered within 64 core cycles. The cases are:

* defaults, every refusal of the interface manual, and the stored fields of
  the setup registers, ``SPY_SELECT`` and ``SPY_LINK``
* a CRC error planted on link 7 after the ring has wrapped, with every record
  of every link compared word for word with the fragments sent, status and
  arrival included, while the traffic goes on
* a command freeze with cut fragments and an end with no word, a stop before
  any freeze, and a stop that ends a capture held open by a silent link
* a reset of the right word domain in mid-capture, and the next capture
* conditions of the core domain in one cycle, and an uncorrectable error
* a core reset in mid-capture with an access in the first cycle after it
* the event spy frozen by an event with an error, by a command during a copy,
  by an event with a mismatch and a skew timeout, and by an uncorrectable error
  in the cycle in which a copy ends, with every word of every kept event
  compared and ``SPY_LEVEL`` followed
* a ``SPY_SELECT`` change during a copy, a stop during a copy, an arm during a
  freeze, and an arm of a complete spy with unread words

``make spy-planted`` copies one source at a time with a fault from
``tb/unit/spy/planted_faults.txt`` and requires ``spy-unit`` to fail.

``make spy-cells`` runs the same testbench on the sources as synthesis reads
them, with ``tb/models/dp16kd.sv`` and ``tb/models/logic_cells.sv`` in place of
the hand-placed cells. It was seen to fail (330 failed checks) on a copy of
``spy_writer`` that writes only the two lower byte lanes. A copy without the
output register passes, because the memory register holds the word until the
next read, so the output register is checked on the netlist by ``make
spy-ooc`` instead.

On the tree that holds this text ``make spy-unit`` and ``make spy-cells`` each
passed 105,148 checks, and ``make spy-planted`` caught all ten faults.

==========================================  ==================================================
Planted fault                               First failing check
==========================================  ==================================================
an own error record counted before the      the record after the freeze on link 7 is the
freeze                                      fragment after the one with the error
CRC and code error flags swapped in the     status of the record with the CRC error
record status
oldest slot computed modulo 55              a fragment that ended before the cause is after
                                            the freeze
a word reset never marks a link lost        the capture never completes with the right side
                                            lost
two commands in one write accepted          two event spy commands at once accepted
slot base advanced by one row too few       first word of an error-freeze event
mismatch and skew timeout causes swapped    cause 3 from an event with both
a copy ending in the cycle of a freeze      an uncorrectable error in the cycle a copy ends
counted before it
read path one cycle shorter than its        a fragment word read is refused
registers
right side's words never chosen             arrival of link 10's first record after a CRC
                                            error freeze
==========================================  ==================================================

The concentrator testbench reaches the spy through the register file and the
spy bus. Its case ``spy_flags`` runs with ``SKEW_TIMEOUT`` 40,
``DELIVERY_TIMEOUT`` 60, ``SLIP_THRESHOLD`` 1 and ``SPY_SELECT`` 3, and arms
the event spy before each of three events for processor 3: one whose link 7
fragment comes 5 us late, one with no fragment on any link, and one whose
link 9 fragment carries an event number 256 too high. Each must be the first
block after its arm with bit 4, 5 or 6 of word 5 set, and the first and third
must freeze the spy with causes 4 and 5 under mask bits 2 and 3. In
``spy_flags_age`` the age limit closes an event with no fragment, and in
``spy_flags_waiting`` the slip comes with an event whose crossbar issue waits
two core cycles, because the arrival that completes it also decides the three
events ahead of it. An event closed
by a timeout has been the expected accept for the whole timeout, so no
decision comes close enough before it to make its issue wait.

The top-level scenarios
``spy_capture`` and ``replay_delayed_duplicate`` run the spy with the real
receivers, builder and crossbar (top-level Verification, Monitoring and spy
scenarios), and with them the simulation checks on the crossbar's timing
against the event spy. The four-state run, line coverage and the full-size
place and route were not run again on this version of the spy. Icarus 13
(``iverilog -g2012``) elaborates ``spy_buffers`` with its modules alone.

Sign-off simulations
--------------------

Three simulations are made for a release and are not part of CI, because each
takes from ten minutes to an hour: a four-state run of the top level in Icarus,
the smoke scenario of the top-level testbench on the synthesized netlist, and
the line coverage of the testbenches. Each target ends with a line ``N passed,
M failed`` and fails when a check cannot run.

Four-state run
^^^^^^^^^^^^^^

``make fourstate`` elaborates ``driffield_mux`` with the primitive models of
``tb/models`` in Icarus Verilog (``iverilog -g2012``) under
``tb/fourstate/fourstate_tb.sv``. The crossing clock and the 25 MHz oscillator
run, and every other input is at rest: the links, the trigger inputs and the
RGMII receive side are low and ``flash_miso`` is high. The board's pull-up on
the open-drain ``programn_n`` is modelled, so the released pin reads high. The
run passes power-up, the lock of both PLLs and the release of every domain
reset, and ends 20 us after the last release.

================================  ========  ========================================
Output                            Domain    Checked from
================================  ========  ========================================
``busy``, ``led[0]``, ``led[2]``  monitor   the end of the power-up reset
``led[1]``, ``led[3]``            core      the release of the core reset
``phy_reset_n``, ``programn_n``   Ethernet  the release of the Ethernet reset
``flash_cs_n``, ``mdc``           Ethernet  the release of the Ethernet reset
``rgmii_tx_ctl``                  Ethernet  the release of the Ethernet reset
``processor_out[7:0]``            word      the release of the left word reset
``processor_out[15:8]``           word      the release of the right word reset
================================  ========  ========================================

An output fails when it carries X or Z at any change of its level or of its
domain's reset after that reset has first fallen, or at the end of the run. Every
output of a domain whose reset has not ended 2 ms after power-up fails. A
design that Icarus cannot elaborate fails the target.

The run forces the stable time of the crossing clock to 500 monitor cycles
(20 us) at the input of ``clock_monitor``. With the default of 10 ms the run
would take about a day, because Icarus simulates the whole top at about 7 us
of board time per minute. Nothing else is forced.

Icarus 13 does not elaborate these constructs, and the RTL must avoid them.

====================================  ==================================================
Construct                             Icarus 13
====================================  ==================================================
``inside``                            not supported
assignment pattern with member names  syntax error (``'{kind: ..., tap: ...}``)
member select on a function result    syntax error (``four_lookup(x).y``)
``?:`` of enum constants              requires a cast to the enum type
packed two-dimensional parameter      not supported
loop index on a structure member      constant index required, or an abort
                                      (``settings.link_enable[k]``)
loop index on a packed 2-D array      constant index required (``partial[i][g]``)
genvar in ``?:`` on a port            the genvar is refused in the other connections
                                      of the instance, then an abort
====================================  ==================================================

The tree that holds this text uses every construct of the table (33 lines in
10 files), so ``make fourstate`` stops at elaboration. In a copy of ``rtl/``
with those lines rewritten by hand, all 26 outputs pass, and with the reset of
``sent_stretch`` also removed from ``driffield_mux.sv``, ``led[3]`` fails as
unknown from the release of the core reset. The run simulates 53.6 us in
about 8 minutes. The rewritten lines and the runs are in
``runs/signoff-fourstate.md``.

Netlist smoke test
^^^^^^^^^^^^^^^^^^

``make netlist-smoke`` writes the netlist of ``make synth`` as Verilog with
Yosys (``read_json``, ``write_verilog``), renames its top to
``driffield_mux_netlist`` and runs the top-level testbench
(``tb/top/top_tb.sv``) with the scenario ``tests/cases/top/smoke.txt`` on it in
Verilator. The shell ``tb/netlist/driffield_mux.sv`` takes the place of the RTL
top, carries the ``LINKS`` parameter and refuses a value other than the one
the netlist was synthesized for. The testbench, its reference model and its
checks are those of the RTL runs.

===============================================  ============================
Cells of the netlist                             Simulation model
===============================================  ============================
``LUT4``, ``PFUMX``, ``L6MUX21``, ``CCU2C``      Yosys ECP5 library
``TRELLIS_FF``, ``TRELLIS_DPR16X4``              Yosys ECP5 library
``DP16KD``                                       ``tb/models``
``EHXPLLL``, ``ECLKSYNCB``, ``ECLKBRIDGECS``     ``tb/models``
``CLKDIVF``, ``DELAYF``                          ``tb/models``
``IDDRX2F``, ``ODDRX2F``, ``IDDRX1F``            ``tb/models``
``ODDRX1F``                                      ``tb/models``
``$_TBUF_`` (on ``programn_n``)                  ``tb/netlist/tristate.sv``
===============================================  ============================

The Yosys library files are read from the folder that ``yosys-config
--datdir`` names: ``common_sim.vh`` and ``ccu2c_sim.vh`` for the logic cells,
``cells_ff.vh`` and ``cells_io.vh`` for the flip-flops and I/O cells. The
library has no behaviour for the clocking, delay and gearing cells, so those
come from ``tb/models``. ``cells_sim.v`` is not read, because its ``DP16KD``
is an empty black box. Verilator leaves the outputs of such a cell undriven,
and with ``-Wno-lint`` it says nothing, so every block RAM of the netlist
reads zero. The model ``tb/models/dp16kd.sv`` covers equal port widths of 9,
18 and 36 bits, the forms that ``synth_ecp5`` and ``buffer_memory`` use, and
stops the run at time zero for any other form. ``make sim-models`` checks it
in each of the three forms. ``common_sim.vh`` includes the flip-flop and I/O
files, so the build sets ``NO_INCLUDES``.

The runs before the model was added did not simulate the block RAMs. The
first run left reset after 10.26 ms, but of 52 accepted crossings only eight
events left, all on processor 0 and with wrong headers
(``runs/signoff-netlist.md``). Link FIFOs, a header queue and output buffers
that read zero would give such events, but that tree has not been run again
with the model. The run of the netlist of the tree with the
testbench's write of ``CLOCK_STABLE_TIME`` (Verification, Runs) failed at
power-up: every register access came back with status 0 and value 0, because
the frame memory and the reply memory of the host port read zero, so the
write never landed and the core domain stayed in reset for the 10 ms
default. The device's block RAMs are not black boxes, so the second failure is
not a fault of the design, and the first is likely the same but has not been
confirmed.

The control port alone (the sources of ``make control-unit``, synthesized with
``synth_ecp5`` and written with ``write_verilog``) was run in ``tb_control``
with the model in place of the RTL. It passes every check but the two counter
saturation checks, which preset the counter memory through a hierarchical
name that the netlist does not have. Without the model it fails 393 checks,
from the first echo reply on.

With the model, the netlist of the whole design passes the smoke scenario.
The core domain is seen out of reset at 26.7 us, busy falls at 271.3 us, and
all 55 events match with 0 mismatched and 0 missing. The latency at the pins
is 240.9 ns at most, against the budget of 299.4 ns. The run simulates 423 us
in about 4 minutes, after a build of about 26 minutes.

Line coverage
^^^^^^^^^^^^^

``make coverage`` builds the concentrator testbench at 20 and 22 links and the
top-level testbench with Verilator ``--coverage-line``, runs the CI cases of
``tb/core`` through ``tb/core/run_cases.py`` and the short scenarios of
``tests/cases/top`` in one top-level run, and merges the data with
``verilator_coverage --write-info``. ``scripts/coverage_report.py`` gives the
lines and hits of every file under ``rtl/`` and the total. A line counts when
Verilator placed a coverage point on it, which it does for statements in
``always`` and ``initial`` blocks but not for function bodies or continuous
assignments. The target fails when the total is below 90 % or when a file that
holds an ``always`` or ``initial`` block has no data, which means that no run
simulated it. A file without such a block (a package, or a module of instances
and assignments) is listed as having no lines.

A run of ``make coverage`` on the tree of commit 9061263 covers 2,137 of
2,409 lines (88.7 %) and fails. With the ``registers`` and ``refused_reads``
scenarios added, the same target covers 2,345 lines (97.3 %) and passes; the
lowest files are then ``control_port.sv`` (75.0 %) and
``register_master.sv`` (88.2 %). The figures below are those of the first run. The concentrator cases and all six short
top-level scenarios passed and wrote their data. The files below 90 % are
listed here and every file in ``runs/signoff-coverage.md``.

==================================  =====  =====  =======
File                                Lines  Hit    Cover
==================================  =====  =====  =======
``rtl/builder/timing_unit.sv``      143    109    76.2 %
``rtl/control/control_port.sv``     16     12     75.0 %
``rtl/control/core_registers.sv``   296    215    72.6 %
``rtl/control/register_master.sv``  93     76     81.7 %
``rtl/link/link_sequencer.sv``      297    216    72.7 %
total                               2,409  2,137  88.7 %
==================================  =====  =====  =======

Flash layout
------------

The configuration flash holds two bitstreams of the design. The update is
placed at address 0, where the device starts reading in master SPI mode, and
the golden image at 0x400000. When the update fails to load, the device reads
the last 256 bytes of the flash, which hold a jump command to the golden
image, and loads the golden image instead. This is the dual boot of the
Lattice technical note "LatticeECP3, LatticeECP2/M, ECP5 and ECP5-5G Dual Boot
and Multiple Boot Feature" (its ECP5 sections), in the form that ``ecpmulti``
writes it.

=====================  ==================================================================
Flash addresses        Content
=====================  ==================================================================
0x000000-0x3EFFFF      update image
0x3F0000-0x3FFFFF      configuration sector (MAC and IP addresses)
0x400000-0x7FFFFF      golden image
0x800000-0xFEFFFF      free
0xFF0000-0xFFFFFF      boot sector, with the jump to the golden image at 0xFFFF00
=====================  ==================================================================

======  ========  ==========  ========
Image   Address   USERCODE    BOOTADDR
======  ========  ==========  ========
update  0x000000  0x444D5855  0x000000
golden  0x400000  0x444D5847  0x000000
======  ========  ==========  ========

Both images are packed by ``ecppack`` from one routed design, the
``design.config`` of the committed seed of the full-size place and route, and
differ only in the USERCODE ("DMXU" and "DMXG"). A separate golden design is
not built in this release. The golden image is therefore the design itself,
and only the USERCODE, read over JTAG, tells which image is running. Both are
packed with multiboot on and the update base as BOOTADDR, so a reload through
``PROGRAMN`` (``CONTROL`` bit 3) starts at the update whichever image is
running, and falls back to the golden image in the same way.

Each image region starts with 256 bytes of 0xFF and then the bitstream file as
``ecppack`` writes it, uncompressed, which is where ``ecpmulti`` places an
image. The largest bitstream of the LFE5U-85F, with
all 208 block RAMs initialized, takes 2,409,869 bytes, so either region holds
it with more than 1.7 MB to spare. Every other byte of the image is 0xFF. The
record in the configuration sector belongs to one board and is written through
the ``FLASH`` window (interface manual, Flash access), so writing the whole
image to a board erases that board's record. On a board that has a record,
only the two image regions and the boot sector are written.

In the field the host writes a new update into 0x000000-0x3EFFFF alone and
then reloads. When the write is cut off or the new image is bad, its load
fails on a CRC or finds no preamble, and the golden image runs.

``ecpmulti`` (Project Trellis 1.4-12) does not write this layout, and the
image is written with ``head``, ``tr`` and ``dd`` instead. Tried on the
skeleton's bitstreams, it places its first input at 0, the golden image at
``--goldenaddr`` and further inputs at their ``--address``, each behind
256 bytes of 0xFF, and writes the jump to the golden image in the last
256 bytes. It takes a golden image only together with two other inputs, and
it rewrites the BOOTADDR of every image into a ring: the first input points to
the golden image, the golden image to the next input, and the last input back
to 0. A reload from the update would then load the golden image. Its jump
block is the one written here, byte for byte.

Image check
^^^^^^^^^^^

``make flash`` packs both images from ``FLASH_CONFIG`` (by default
``timing/pnr/seed1/design.config`` in the build folder, written by
``make pnr`` and not remade by this target), writes ``flash/design/flash.bin``
and checks it with ``scripts/flash_image_check.py``. It is not part of CI
because it needs the full-size run. ``make flash-cases``, in CI, builds the
same image from the routed clock skeleton, checks it, compares its jump block
with the one that ``ecpmulti`` writes, and runs the bad images below.

The check takes the two tables above from this document and the BOOTADDR bits
and frame sizes from the Project Trellis database. For each image it finds the
preamble 0xFFFFBDB3 within 1,024 bytes of the image address and reads the
command stream up to the DONE command: the IDCODE, control register 0, every
frame with its CRC-16, the USERCODE and the block RAM data with their CRCs. It
reads BOOTADDR back from the frames. The image passes when the IDCODE is that
of the LFE5U-85F, the frame count is that of the device, the multiboot bit
(bit 20 of control register 0) is set, USERCODE and BOOTADDR match the table,
and the bitstream ends inside its region. The last 256 bytes must hold the
preamble, control register 0 and one jump command (0x7E) that reads with SPI
command 0x03 from the golden image address, and nothing else. Every byte
outside the two bitstreams and the jump must be 0xFF. An unknown command,
compressed frames or data that ends inside a command fail the image.

Every case in ``tests/cases/flash`` is a short shell recipe that makes a bad
image from the good skeleton image, and must be refused with the finding that
it names.

=========================  ====================================================  ==========================================
Case                       Bad image                                             Finding
=========================  ====================================================  ==========================================
``golden_missing``         golden image erased                                   golden image: no preamble
``update_wrong_base``      update written 64 KB above the update base            update image: no preamble
``images_exchanged``       golden image at the update base and the update at     update image: USERCODE
                           the golden base
``ecpmulti_ring``          the image that ``ecpmulti`` writes                    update image: BOOTADDR 0x400000
``multiboot_off``          update packed without ``--bootaddr``                  update image: multiboot is off
``wrong_device``           update packed with the IDCODE of the LFE5U-45F        update image: IDCODE
``frame_corrupt``          one byte of the update's frames inverted              update image: CRC error
``jump_to_update``         jump address changed to 0x000000                      jump: to 0x000000
``jump_missing``           last 256 bytes erased                                 jump: no preamble
``config_record``          a record in the configuration sector                  configuration sector: data
``truncated``              image cut 1 MB into the golden image                  golden image: the data ends at 0x500000
=========================  ====================================================  ==========================================

On the working tree that adds this section, ``make flash`` on the routed
design of run 7 of the full-size place and route (commit 9061263) packs two
bitstreams of 2,226,747 bytes with 129 block RAMs initialized, and the check
passes. The bitstreams lie at 0x00011D-0x21FB36 and 0x40011D-0x61FB36, both
with BOOTADDR 0x000000, and the jump at 0xFFFF00 leads to 0x400000. The target
took 13 seconds. ``make flash-cases`` passes the skeleton image (bitstreams of
1,927,725 bytes), finds the jump equal to that of ``ecpmulti`` and refuses all
eleven cases, in 31 seconds once the skeleton is routed.

Nothing in this section has run on a board. The fallback itself, the reload
through ``PROGRAMN``, the device's use of BOOTADDR and of the jump, and
whether the multiboot bit changes the fallback rest on the layout that
``ecpmulti`` writes for the technical note, and have not been checked line by
line against the ECP5 sections of the note. No image has been written to a flash, and no
case covers a bitstream too large for its region.
