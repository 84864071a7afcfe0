Clock and reset plan
====================

Two PLLs make every clock of the image. The crossing PLL locks to the 40.08 MHz
crossing clock and gives the edge clocks, the word clocks and the core clock,
so all of them keep a fixed frequency ratio to the upstream modules. The
Ethernet PLL runs from the 25 MHz board oscillator, which also clocks the
monitor domain directly, so the monitor keeps running when the crossing clock
is lost. All clock primitives are instantiated in ``rtl/top/clocking.sv``.

Clocks
------

==================  ==========  =============================================  ==========
Clock               Frequency   Source                                         Side
==================  ==========  =============================================  ==========
crossing clock      40.08 MHz   LVDS input W2/W3 (LLC_GPLL0)                   left
edge, left          240.48 MHz  crossing PLL ``CLKOP``, ``ECLKSYNCB``          banks 6, 7
edge, right         240.48 MHz  ``CLKOP`` through ``ECLKBRIDGECS``,            banks 2, 3
                                ``ECLKSYNCB``
word, left          120.24 MHz  ``CLKDIVF`` / 2 of the left edge clock         left
word, right         120.24 MHz  ``CLKDIVF`` / 2 of the right edge clock        right
core                80.16 MHz   crossing PLL ``CLKOS``                         global
Ethernet            125 MHz     Ethernet PLL ``CLKOP``                         global
Ethernet, 90        125 MHz     Ethernet PLL ``CLKOS``, 2 ns after ``CLKOP``   global
RGMII receive       125 MHz     PHY, PCLK input A12                            global
monitor             25 MHz      oscillator, PCLK input D13                     global
==================  ==========  =============================================  ==========

The edge clocks drive only the ``IDDRX2F`` and ``ODDRX2F`` gearing cells. Each
word clock is the fabric clock of its side's receivers and transmitters and
the ``SCLK`` of its side's gearing cells. The two word clocks have one
frequency but are separate domains, since their dividers are not aligned to
each other.

PLL settings
------------

===============  ====================  ====================
Setting          Crossing PLL          Ethernet PLL
===============  ====================  ====================
reference        40.08 MHz             25 MHz
``CLKI_DIV``     1                     1
feedback         ``CLKOP``, divide 6   ``CLKOP``, divide 5
VCO              480.96 MHz            625 MHz
``CLKOP_DIV``    2 (240.48 MHz)        5 (125 MHz)
``CLKOS_DIV``    6 (80.16 MHz)         5 (125 MHz)
``CLKOS`` phase  0                     ``CPHASE`` 5, ``FPHASE`` 2
placement        ``EHXPLL_LL``         ``EHXPLL_UR``
===============  ====================  ====================

Each ``CPHASE`` is its divider less one, the zero-phase setting, except on the
Ethernet ``CLKOS``. There one more VCO cycle and two eighths (2 ns in all) set
it 90 degrees after ``CLKOP``. The design leaves that output unused, because the
RGMII transmit clock is delayed in its output cell instead, and only the clock
skeleton still takes it. Both VCOs lie
within the 400 to 800 MHz range that nextpnr checks. The loop settings
(``ICP_CURRENT``, ``LPF_RESISTOR`` and the two ``MFG`` values) are those that
``ecppll`` writes for these frequencies. nextpnr places each PLL next to its
reference pin.

Edge clocks and dividers
------------------------

The device has two ``CLKDIVF`` per side, each tied to one edge-clock index,
and nextpnr places the first edge clock of each bank on index 0. Per-bank word
clocks would therefore need four dividers on two indices and do not pack. Each
side has one ``ECLKSYNCB`` and one ``CLKDIVF`` instead, and the edge clock of a
side reaches both of its banks through the neighbour edge-clock path. The
right side gets the crossing PLL output through ``ECLKBRIDGECS``, so one PLL
serves both sides.

The skeleton run (``make skeleton``) gave the following placement. nextpnr
puts the bridge on the left edge and gives the right side edge-clock index 1,
because its packer hints the bridged clock onto that index.

=====================  ========================  =============================
Cell                   Bel                       Drives
=====================  ========================  =============================
left ``ECLKSYNCB``     ``X0/Y47/ECLKSYNC0_BK6``  bank 6 ECLK0, bank 7 ECLK0
left ``CLKDIVF``       ``X0/Y46/CLKDIV0``        left word clock
``ECLKBRIDGECS``       ``X0/Y46/ECLKBRIDGECS1``  right ``ECLKSYNCB``
right ``ECLKSYNCB``    ``X0/Y46/BRGECLKSYNC1``   bank 3 ECLK1, bank 2 ECLK1
right ``CLKDIVF``      ``X126/Y46/CLKDIV1``      right word clock
=====================  ========================  =============================

No ``DDRDLLA`` is used. Its delay code serves only the DQS strobe delays of
``DQSBUFM``. The gearing cells here take the edge clock directly, and each
input's ``DELAYF`` runs in user-defined mode under the receiver's control.

``ECLKBRIDGECS`` has both clock inputs tied to the PLL output and its select
low. A constant on the unused input fails, because nextpnr routes both bridge
inputs on dedicated edge-clock wires and a constant has none.

Module ports
------------

The module is named ``clocks``, because ``clocking`` is a SystemVerilog
keyword. Every output clock net in the top level must carry the port's name
(``clock_core`` and so on), because the timing scripts find each domain by its
net name in ``constraints/clock_domains.csv``.

==========================  ====  =============================================================
Port                        Dir   Function
==========================  ====  =============================================================
``crossing_clock``          in    crossing clock pad
``osc_25mhz``               in    oscillator pad
``crossing_pll_reset``      in    crossing PLL reset, monitor domain
``ethernet_pll_reset``      in    Ethernet PLL reset, monitor domain
``edge_stop``               in    stops both ``ECLKSYNCB``, monitor domain
``divider_reset``           in    resets both ``CLKDIVF``, monitor domain
``clock_reference``         out   the crossing clock pad on a global clock, for the clock monitor
``clock_edge_left``         out   left edge clock, ``ECLK`` of banks 6 and 7
``clock_edge_right``        out   right edge clock, ``ECLK`` of banks 2 and 3
``clock_word_left``         out   left word clock
``clock_word_right``        out   right word clock
``clock_core``              out   core clock
``crossing_locked``         out   crossing PLL lock, asynchronous
``clock_ethernet``          out   Ethernet clock
``clock_ethernet_90``       out   Ethernet clock, 90 degrees later
``ethernet_locked``         out   Ethernet PLL lock, asynchronous
``clock_monitor``           out   the oscillator pad
==========================  ====  =============================================================

``clock_reference`` is the pad net through a ``DCCA``. The PLL's ``REFCLK``
output cannot be used, because nextpnr finds no route from it to a fabric
flip-flop. The pad drives the PLL input on its dedicated path and the monitor's
edge counter on a global clock. The ``DCCA`` is instantiated because nextpnr
promotes a clock net to a global only when it has at least five clock loads,
and the counter has four. Without it the pad reached the counter on general
routing, whose clock delay nextpnr does not time.

Start-up and resets
-------------------

The gearing cells of a side need their word clock to start in a known phase
against the edge clock. The reset controller (``reset_control``) holds
``crossing_pll_reset`` high from configuration until the power-up count of the
monitor domain ends, and then runs this sequence from monitor-domain
registers:

#. hold ``edge_stop``, ``divider_reset`` and both word-domain resets until the
   crossing clock is good, which is lock and presence held for
   ``CLOCK_STABLE_TIME`` as the clock monitor judges them
#. release ``divider_reset`` while ``edge_stop`` stays high
#. release ``edge_stop``
#. release the word-domain resets, and with them the ``RST`` of every
   ``IDDRX2F`` and ``ODDRX2F``, through their synchronizers

Each step lasts at least two monitor cycles. Counted from the first monitor
cycle in which the clock is good, the controller's registers change as
follows:

==================================  ==============
Register                            Monitor cycle
==================================  ==============
``divider_reset`` low               2
``edge_stop`` low                   4
word-domain holds low               7
core-domain hold low                23
==================================  ==============

Whenever the clock stops being good (lock lost or clock not present) the
sequence returns at once to its first step, and ``edge_stop``,
``divider_reset`` and the word-domain resets are asserted in the same monitor
cycle. The core domain is held with them. ``crossing_pll_reset`` is not
asserted again after power-up, so the PLL relocks on its own when its
reference returns. ``CONTROL`` bit 1 holds the word domains without restarting
the sequence. The clock skeleton runs the same order from a counter, 64
monitor cycles a step.

Note that the word clocks stop while ``edge_stop`` or ``divider_reset`` is
high. The word-domain reset synchronizers therefore cannot clock at the start
of the sequence. Their resets are asserted asynchronously and are released on
the word clock only after the third step.

Each domain's reset is asserted asynchronously and released on its own clock,
as the specification gives. The reset synchronizers start asserted, as the
device's configuration leaves every flip-flop at its reset value, so the core
domain, whose clock starts only after the power-up count has released
``crossing_pll_reset``, still takes the power-up reset at its first clock
edges. The monitor domain has no PLL and comes out of reset first. The
Ethernet domain follows ``ethernet_locked`` and does not wait for the crossing
clock.

Timing constraints
------------------

The constraint file declares the three input clocks with ``FREQUENCY``.
nextpnr derives the PLL outputs from the PLL settings and carries them through
``ECLKSYNCB``, ``ECLKBRIDGECS`` and ``CLKDIVF``. It times no path between two
unrelated clocks, so every such path is listed in the specification's clock
crossing table and checked after routing by ``scripts/crossings_check.py``.

The script finds the crossings in the synthesized netlist, by following every
input of a clocked cell back through the logic to the registers and memories
that launch it. A block memory is launched in its read clock at its outputs and
sampled in its write clock at its inputs, and a memory 36 bits wide is in
pseudo dual-port mode, where nextpnr times the read pins on ``CLKB`` and the
rest on ``CLKA``. A distributed memory is launched in its write clock and passes
its read address on. A pin that is driven and read back is taken as a pad
input, which nextpnr does not time either, and a kept submodule of logic only
is followed through. Any other cell type, or a clock that is not in
``constraints/clock_domains.csv``, stops the script with an error. Each
crossing is then matched to a row of ``constraints/crossings.csv`` by the
synchronizer, memory or register that it passes, as the specification's clock
crossing table describes, and the rows must list exactly the specification's
rows. Without a report this checks the table before any routing
(``make crossing-check``, which CI runs).

With ``--report`` the script also bounds every listed crossing by its routed
arrival from nextpnr's detailed report, which must come from the same netlist.
nextpnr reports one arrival per launching clock at an endpoint, but labels the
whole net with the launching clock of its first arrival. The labels are
therefore not used to find crossings: a net that carries a word-domain reset
and a core-domain reset through one gate, as the output port's ``core_hold``
input does, is labelled with one clock, and a crossing on it would be hidden
under the other. Where an endpoint has several arrivals the largest is taken,
which may be the endpoint's own clock. A crossing in the report that the
netlist does not show, or a listed crossing without a routed arrival, fails
the check.

Hold check
----------

nextpnr-ecp5 0.11.1 prints no hold analysis, but its detailed report gives
the minimum and maximum arrival at every endpoint. ``scripts/hold_check.py``
takes each endpoint whose launching and capturing clock are the same and
compares its minimum arrival with the hold time of the pin in the Trellis
timing database of speed grade 7 (``ECP5/timing/speed_7/cells.json``). The
pins map onto the database cells as nextpnr's own timing model maps them:

=================================  ===========================================
nextpnr cell and pin               Database cell and pin
=================================  ===========================================
``TRELLIS_FF`` ``DI``, ``M``       ``SLOGICB`` ``DI0`` or ``DI1``, ``M0`` or
                                   ``M1``
``TRELLIS_FF`` ``CE``, ``LSR``     ``SLOGICB`` ``CE``, ``LSR``
``TRELLIS_COMB`` ``WD``, ``WAD``,  ``SDPRAME`` ``WD0`` or ``WD1``, ``WAD0``
``WRE``                            to ``WAD3``, ``WRE``, clock ``WCK``
``DP16KD`` pin of port A or B      ``DP16KD`` of the cell's ``REGMODE_A`` and
                                   ``REGMODE_B``, clock ``CLKA`` or ``CLKB``
``IOLOGIC``, ``SIOLOGIC``          ``IOLOGIC`` of the cell's mode
                                   (``IDDRX1F``, ``IDDRX2F``, ``ODDRX1F``,
                                   ``ODDRX2F``, ``IREG``, ``OREG``, ``TSREG``)
=================================  ===========================================

Where two database pins stand for one nextpnr pin, or a database entry gives
a range, the largest hold time is used. A launch on the opposite clock edge
gains half a period. An endpoint whose pin has no hold figure in the database
(the ``LSR`` of a gearing cell and the ``LOADN`` and ``MOVE`` inputs of its
delay line) is listed with its minimum arrival and is not counted as checked.
The data pin of an input gearing cell is left out, because nextpnr models its
delay line as a register feeding it, while the data come from the pad and are
sampled on the edge clock, which the link budget covers. An unparsed report,
a clock missing from ``constraints/clock_domains.csv`` or a cell type without
a hold model stops the check with an error.

nextpnr takes every clock route as zero delay, and the Trellis database has
no delays for the global clock network, so the check charges no clock skew
unless ``--skew`` gives one. The worst slack of a domain is therefore also the
largest skew between launching and capturing register that the domain
tolerates, and it is reported as that limit. ``make skeleton`` runs the check
on the skeleton and on the bad reports in ``tests/cases/hold``, each of which
must fail for the reason it names.

Full-size place and route
-------------------------

``make pnr`` synthesizes the whole top from the tree, places and routes it on
the frozen pins with nextpnr-ecp5 (``--85k --package CABGA554 --speed 7
--placer static``) for seeds 1 to 4 side by side, seed 1 being the committed
seed, and packs each routed seed with ecppack. No ``allow`` option is used, so
nextpnr exits with an error when a clock misses. It still writes its report,
and the exit status is kept for the summary. A stage runs again when its input
files, its command line or the tool version change. The results are in
``build/links20/timing/pnr`` (``build/links22/timing/pnr`` with ``LINKS=22``):

=========================  =====================================================
File                       Content
=========================  =====================================================
``seedN/``                 nextpnr log, report, routed netlist, bitstream and
                           exit status of seed N
``seedN/hold.md``          hold check of the seed
``seedN/crossings.txt``    crossing check of the seed
``summary.md``             every clock against its target, hold, crossings,
                           bitstream, run time, utilization and cross-domain
                           delays for all seeds
``placement.png``          placement of seed 1, one colour per unit
=========================  =====================================================

Before placement nextpnr runs ``flow/pnr/floorplan.py``, which fixes the
memories of every alignment FIFO and output buffer on its own side of the die,
on the memory row nearest its pad and in the columns nearest the edge. The
word-clock paths to the receivers and transmitters then stay short, and the
core-clock paths cross the die through the FIFO read register, the crossbar
input register and the buffer write stages. The script reads the pad
locations from the Trellis database (``TRELLIS_DB``). Every other memory is
placed freely.

The target fails unless seed 1 and at least one other seed meet every clock,
pass the hold and crossing checks and pack. A seed that stops without a report
is listed as failed with the estimates from its log, marked as placement
figures. ``scripts/pnr_paths.py`` prints the critical paths of a report with
the bounding box of every unit. The runs and their figures are recorded in
``runs/pnr-full-size.md``.

Clock skeleton
--------------

``flow/skeleton/skeleton.sv`` has the real top-level ports and every pair on
its frozen ball. It puts a ``DELAYF`` and an ``IDDRX2F`` on each of the 22
inputs and an ``ODDRX2F`` on each of the 16 outputs, with enough logic behind
them to keep them. ``make skeleton`` synthesizes it, places and routes it with
nextpnr-ecp5 (``--85k --package CABGA554 --speed 7``, no ``allow`` options),
packs the bitstream, checks the pinout and the crossings, and then routes a
copy with a 32-gate chain planted on one word-to-core bit, which the crossing
check must fail. The skeleton has no synchronizer modules, so its table
(``flow/skeleton/crossings.csv``) names the registers that its crossings enter.
The same target runs the crossing check on the cases in
``tests/cases/crossings``, each a netlist excerpt and a report excerpt of one
output port of run 7 (``make crossing-cases``). The check must pass the
unchanged excerpt and the one with every cell and net renamed, and must refuse
a crossing planted past the ``accepting`` synchronizer and a core reset
planted on a word register through the gate that the report labels with the
word clock. The record is ``runs/clock-skeleton.md``.
