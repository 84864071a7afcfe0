Interface
=========

The concentrator receives one fragment per accepted crossing on each of its
input links, aligns the fragments by crossing number and sends every accepted
crossing as one event to event processor n mod 16, where n is the event
number. This manual gives what is seen at the device pins: the link and event
formats, the trigger signals, the register protocol and the register map.
Balls and I/O standards are in the pin and bank plan (``doc/pinout.rst``).

The link count ``LINKS`` is a parameter of the image, 20 in this release and 22
after the planned change. Field widths below are fixed for 22 links, so the
formats do not change with the parameter.

Top-level ports
---------------

========================  =====  =========  ===================================================
Port                      Dir    Standard   Function
========================  =====  =========  ===================================================
``crossing_clock``        in     LVDS       40.08 MHz crossing clock, reference of the crossing PLL
``link_in[21:0]``         in     LVDS       input links; ``link_in[k]`` for k >= ``LINKS`` is a
                                            reserved pair whose level is readable in ``RESERVED``
``processor_out[15:0]``   out    LVDS       event links to processors 0 to 15
``osc_25mhz``             in     LVCMOS33   board oscillator, monitor clock and Ethernet PLL reference
``accept``                in     LVCMOS33   trigger accept, one crossing wide per accepted crossing
``crossing_reset``        in     LVCMOS33   crossing-counter reset, one crossing wide
``event_reset``           in     LVCMOS33   event-counter reset, one crossing wide
``busy``                  out    LVCMOS33   busy to the trigger, high while set
``rgmii_rx_clock``        in     LVCMOS33   125 MHz receive clock from the PHY
``rgmii_rxd[3:0]``        in     LVCMOS33   receive data, both edges
``rgmii_rx_ctl``          in     LVCMOS33   receive control, both edges
``rgmii_tx_clock``        out    LVCMOS33   125 MHz transmit clock, delayed about 1.8 ns against the data
``rgmii_txd[3:0]``        out    LVCMOS33   transmit data, both edges
``rgmii_tx_ctl``          out    LVCMOS33   transmit control, both edges
``mdc``                   out    LVCMOS33   PHY management clock, 2.5 MHz
``mdio``                  inout  LVCMOS33   PHY management data
``phy_reset_n``           out    LVCMOS33   PHY reset, low for 10 ms after each Ethernet reset
``flash_cs_n``            out    LVCMOS33   SPI flash select (flash clock through ``USRMCLK``)
``flash_mosi``            out    LVCMOS33   SPI flash data to the flash
``flash_miso``            in     LVCMOS33   SPI flash data from the flash
``programn_n``            out    LVCMOS33   open drain to the ``PROGRAMN`` pin, low to reload the image
``led[3:0]``              out    LVCMOS33   status: crossing clock locked, all links up, busy, event
                                             sent (lit for 2^22 core cycles, 52 ms, after each event)
========================  =====  =========  ===================================================

Every LVDS pair is given by its true ball. The trigger signals are launched by
the upstream trigger on the rising edge of the crossing clock and are sampled
on the core clock, so they must be stable for one whole crossing.

Input links
-----------

Each link runs at 480.96 Mb/s, twelve times the crossing rate, and is coded in
8b/10b (IEEE 802.3 clause 36). Bit ``a`` of each 10-bit code group is sent
first, and running disparity starts negative after reset of the sender. The
link is mesochronous with the crossing clock: its frequency is the same, its
phase is unknown and drifts.

Between fragments the link sends the K28.5 comma. A fragment begins with K27.7
and has a fixed length of 37 symbols:

=======  ======  ==============================================================
Symbol   Count   Content
=======  ======  ==============================================================
0        1       K27.7, start of fragment
1-4      4       header word: bits 31-20 crossing number, bits 19-0 event number
5-32     28      seven data words, opaque to the concentrator
33-36    4       CRC-32, least significant byte first
=======  ======  ==============================================================

Words are sent most significant byte first. The CRC is the CRC-32 of IEEE 802.3
over symbols 1 to 32: polynomial 0x04C11DB7 in reflected form, register preset
to 0xFFFFFFFF, input and output reflected, result complemented (the value that
``zlib.crc32`` returns). The CRC of symbols 1 to 36 is then the constant residue
0x2144DF1C. A fragment with a wrong CRC, a code or disparity error, or a K
character inside it is received with its error flag set. A K27.7 inside a
fragment ends it with the error flag and starts a new one.

The crossing number counts crossings modulo 3564 from the last crossing-counter
reset, which sets it to zero on the crossing that carries the reset. The event
number counts accepts modulo 2^20 from the last event-counter reset, so the
first accept after the reset carries event number 0. An upstream module sends
the fragments of its accepts in accept order. It may hold them in its queue,
but the last symbol of each fragment must arrive within 3500 crossings
(87.3 us) of its accept. The first symbol must not arrive earlier than 1 us
after the accept (an assumed figure that bounds the return of the sampling
point from a calibration window).

Output events
-------------

Each processor link has the same line coding and rate. An event begins with
K27.7, carries a header of five words, seven data words from every link in link
order, and a CRC-32 of the same definition over the header and data bytes.
Between events the link sends at least two K28.5 commas.

======  =========================================================================
Word    Content
======  =========================================================================
H0      bits 31-20 crossing number, bits 19-0 event number
H1      bits 31-24 event-counter-reset count, bits 23-16 resynchronization count,
        bits 15-8 link count, bits 7-0 zero
H2      bits 21-0 link-empty mask, bit k for link k
H3      bits 21-0 event-number-mismatch mask
H4      bits 21-0 error mask: CRC or code error in the link's fragment
======  =========================================================================

Unused mask bits are zero. The data words of an empty link are zero. A
memory error that SECDED can not correct is found only when the data are read
for transmission, after the header has left. Such an event, and an event whose
header is cleared by a core reset while it is being sent, is sent to its end
with the complement of its correct CRC-32, and the first kind is counted in
``PROCESSOR_ECC``. The processor must discard an event whose CRC does not
match. An event
is 1 + 20 + 28 ``LINKS`` + 4 symbols long: 585 symbols (12.16 us) with 20 links
and 641 symbols (13.33 us) with 22. The event-counter-reset count is the number
of event-counter resets seen since power-up, modulo 256, so H1 bits 31-24 and
H0 bits 19-0 together give a 28-bit extended event number. The
resynchronization count is the number of times the event counter has been
re-seeded after a loss of the crossing clock, modulo 256.

Event n is sent on ``processor_out[n mod 16]``. Events on one processor link
leave in event-number order. An event's first symbol leaves no later than
299.4 ns (12 crossings) after the last bit of the last fragment of its crossing
has arrived, when its processor link is idle.

Trigger signals
---------------

The trigger raises ``accept`` for one crossing per accepted crossing and may
accept consecutive crossings. ``crossing_reset`` and ``event_reset`` act on
the crossing in which they are high. An accept in the same crossing as an
event-counter reset gets event number 0. An event-counter reset sent while the
core domain is in reset is ignored, so it is not counted in H1, and the event
counter is seeded again from the links as after any core reset.

``busy`` is raised when any of these is true, each source maskable in
``BUSY_MASK``:

* a link FIFO holds at least ``FIFO_WATERMARK`` fragments
* an output buffer holds at least ``BUFFER_WATERMARK`` events
* the accept queue holds at least ``QUEUE_WATERMARK`` accepts
* the crossing clock is missing or the crossing PLL is unlocked
* an enabled link has lost alignment
* the crossing counter has not been aligned by a crossing-counter reset since
  the crossing clock returned
* a calibration window is in progress

``busy`` is driven from the 25 MHz monitor clock, so it stays valid while the
crossing clock is missing. The trigger must stop sending accepts within
2 us of the rising edge of ``busy`` (an assumed figure that sizes the
watermarks in the specification).

Register protocol
-----------------

The board answers UDP requests to port 50100 on its IPv4 address. It also
answers ARP requests for that address and ICMP echo requests. The port runs
at 1000 Mb/s only, and the PHY must delay its receive clock (RGMII-ID). All
fields are big-endian.

==================  ==================  ==============================================
Item                Default             Note
==================  ==================  ==============================================
IPv4 address        192.168.10.2        parameter ``IP_ADDRESS`` of the image, unless
                                        the configuration sector gives another
MAC address         02:44:4D:55:58:00   parameter ``MAC_ADDRESS`` of the image, unless
                                        the configuration sector gives another
echo data           at most 978 bytes   larger echo requests get no reply
==================  ==================  ==============================================

The addresses in use are read from the configuration sector of the flash
after power-up, and the defaults are used when the sector holds no valid
record (see Flash access).

Request:

======  ======  =================================================================
Offset  Bytes   Field
======  ======  =================================================================
0       2       magic 0x444D ("DM")
2       1       version, 1
3       1       flags, zero in a request
4       2       sequence number
6       2       operation count, 1 to 64
8       8 each  operations
======  ======  =================================================================

An operation is one byte of opcode (1 read, 2 write), one reserved byte, a
16-bit register address and a 32-bit value (ignored for a read). A reply
repeats the request header with flags bit 7 set and each operation with its
value replaced by the read value, or for a write the value sent, and its reserved byte
replaced by a status: 0 done, 1 no such register, 2 timeout or domain in
reset, 3 not executed because an earlier operation failed. Operations run in
order and stop at the first failure. An unknown opcode and a write to a
read-only register fail with status 1 and change nothing. A failed or skipped
operation returns its value as it was sent. A request whose flags are not zero,
whose operation count is outside 1 to 64 or whose UDP length does not hold its
operations is dropped without a reply. So is a request whose UDP checksum is
not zero and does not match the datagram with its pseudo-header, and none of
its operations is executed (Requirements for Internet Hosts, Communication
Layers, section 4.1.3.4). A checksum of zero means that the client computed
none, and such a request is not checked.

The board keeps a table of four clients, told apart by source address and
port. Each entry holds a valid bit, the last sequence number and the last
reply. Every reset of the Ethernet domain clears the valid bits. A request is
handled by comparing its sequence number s with the entry's last number l,
modulo 2^16, in the order of the table:

================================  ===============================================
Case                              Outcome
================================  ===============================================
no valid entry for the client     executed, entry created (least recently used
                                  entry replaced when the table is full, a
                                  replay being a use of its entry)
s = l                             stored reply sent again, nothing executed
(s - l) mod 2^16 in 1 to 32767    executed, entry updated
(s - l) mod 2^16 in 32768 to      dropped without a reply
65535
================================  ===============================================

A client increases its sequence number by one for every new request and
repeats it for a retry. A delayed duplicate of an older request is dropped, so
every write and every read of a FIFO register takes effect once. A client
that restarts without its last sequence number starts a new sequence from a
new source port, which the board treats as a new client.

The guarantee holds under three conditions. At most four clients use the
board at once, since a fifth evicts an entry and a retry to the evicted client
executes again. The Ethernet domain is not reset between a request and its
retry, since the reset clears the table. No copy of a request arrives after its
client has completed 32,768 newer requests. The replay model (specification,
Model checking) shows each condition necessary.

Register map
------------

Registers are 32 bits wide with 16-bit word addresses. Unused bits read zero,
and an address that the table does not list, or a link register for k at or
above ``LINKS``, is no such register. The link registers therefore end at
0x023A with 20 links and at 0x025A with 22. Counters saturate at 2^32 - 1, the two
fields of ``PROCESSOR_ECC`` at 2^16 - 1, and are cleared by writing any value.
``ID``, ``BUILD``, ``STATUS``, ``CONTROL``, ``CLOCK_STABLE_TIME``, the PHY
management registers and the ``FLASH`` window are held
in the Ethernet clock domain, so they can be read and written while the core
domain is in reset or its clock is absent. Every other register lives in the
core domain. The RW
registers of the core domain, ``CLOCK_STABLE_TIME`` and the counters keep
their values through a reset of the core domain and return to their defaults
only at power-up.

==============  ====  =========================  ================================================
Address         Mode  Name                       Content
==============  ====  =========================  ================================================
0x0000          R     ``ID``                     0x444D5558 ("DMUX")
0x0001          R     ``BUILD``                  bits 31-24 link count, bits 23-16 processors:
                                                 0x1410_0000 (20 links), 0x1610_0000 (22)
0x0002          R     ``STATUS``                 bit 0 crossing clock present, 1 PLL locked,
                                                 2 crossing counter aligned, 3 event counter
                                                 seeded, 4 busy, 5 calibration window,
                                                 6 any enabled link down, 7 a slip flagged
                                                 since the core domain left reset
0x0003          RW    ``CONTROL``                bit 0 hold core domain in reset, 1 hold word
                                                 domains in reset, 2 request calibration window
                                                 (reads 0), 3 reload image
0x0004          RW    ``LINK_ENABLE``            bit k enables link k, bits 19-0 (20 links) or
                                                 21-0 (22), default every link: 0x000F_FFFF
                                                 (20 links), 0x003F_FFFF (22)
0x0005          RW    ``BUSY_MASK``              bits 6-0 busy sources in the order listed above
0x0006          RW    ``SKEW_TIMEOUT``           crossings, bits 15-0, default 160
0x0007          RW    ``DELIVERY_TIMEOUT``       crossings, bits 15-0, default 1600
0x0008          RW    ``AGE_LIMIT``              crossings, default 3000, a larger value is
                                                 stored as 3500
0x0009          RW    ``CROSSING_OFFSET``        value loaded by a crossing-counter reset,
                                                 bits 11-0, default 0. A value of 3564 to
                                                 4095 numbers crossings beyond the orbit and
                                                 must not be written
0x000A          RW    ``QUIET_TIME``             crossings, bits 15-0, default 80
0x000B          RW    ``CALIBRATION_INTERVAL``   crossings, bits 31-0, default 40,080,000 (1 s),
                                                 0 off
0x000C          RW    ``WINDOW_LIMIT``           crossings, bits 15-0, default 935 at 20 links,
                                                 984 at 22
0x000D          RW    ``FIFO_WATERMARK``         fragments, bits 7-0, default 96
0x000E          RW    ``QUEUE_WATERMARK``        accepts, bits 6-0, default 40
0x000F          RW    ``BUFFER_WATERMARK``       events, bits 3-0, default 9 (20 links), 8 (22)
0x0010          RW    ``SLIP_THRESHOLD``         consecutive mismatches, bits 3-0, default 4
0x0011          RW    ``CLOCK_STABLE_TIME``      monitor cycles, bits 23-0, default 250,000
                                                 (10 ms)
0x0012          R     ``RESERVED``               bit k the level of reserved pair ``link_in[k]``:
                                                 bits 21-20 (20 links), always 0 (22)
0x0013          RW    ``COUNTER_SNAPSHOT``       a write copies every counter, a read gives the
                                                 number of copies taken, see Monitoring counters
0x0020          R     ``ACCEPTS``                accepts received
0x0021          R     ``EVENTS``                 events issued
0x0022          R     ``SKEW_TIMEOUTS``          links flagged empty by the skew timeout
0x0023          R     ``DELIVERY_TIMEOUTS``      accepts closed by the delivery timeout or age
0x0024          R     ``CLOCK_LOSSES``           crossing clock losses
0x0025          R     ``CALIBRATIONS``           calibration windows completed
0x0026          R     ``ABORTED_WINDOWS``        calibration windows aborted by an accept
0x0027          R     ``LATENCY_MAX``            core cycles from the last descriptor to issue,
                                                 the largest since power-up, kept through a
                                                 reset of the core domain
0x0028          R     ``BUSY_CROSSINGS``         crossings with busy raised by the core domain
0x0029          R     ``RESYNCHRONIZATIONS``     event counter re-seeds after a clock loss
0x002A          R     ``WINDOW_LAST``            crossings of the last completed calibration window
0x002B          R     ``WINDOW_LONGEST``         crossings of the longest completed window
0x0100 + 16k    R     ``LINK_STATUS[k]``         bit 0 aligned, 1 lost, bits 15-8 tap, 23-16 window
0x0101 + 16k    R     ``LINK_FRAGMENTS[k]``      fragments received
0x0102 + 16k    R     ``LINK_CRC_ERRORS[k]``     fragments with CRC or code errors
0x0103 + 16k    R     ``LINK_DISCARDS[k]``       heads discarded
0x0104 + 16k    R     ``LINK_MISMATCHES[k]``     event-number mismatches
0x0105 + 16k    R     ``LINK_SLIPS[k]``          slips flagged
0x0106 + 16k    R     ``LINK_EMPTY[k]``          events in which the link was empty
0x0107 + 16k    R     ``LINK_DROPPED[k]``        fragments dropped, see Monitoring counters
0x0108 + 16k    R     ``LINK_FILL[k]``           FIFO fill in fragments, bits 23-16 maximum
0x0109 + 16k    R     ``LINK_LOSSES[k]``         losses of alignment
0x010A + 16k    R     ``LINK_REACQUIRED[k]``     alignments regained after a loss
0x0400 + 16p    R     ``PROCESSOR_EVENTS[p]``    events sent on processor link p
0x0401 + 16p    R     ``PROCESSOR_FILL[p]``      buffer fill in events, bits 23-16 maximum
0x0402 + 16p    R     ``PROCESSOR_ECC[p]``       bits 15-0 corrected, bits 31-16 uncorrectable
0x0403 + 16p    R     ``PROCESSOR_BUSY[p]``      crossings with the buffer at its watermark
0x0030-0x003F   RW    PHY management             see PHY management
0x0800          R     ``SPY_EVENT``              event spy FIFO, one word per read
0x0801          R     ``SPY_LEVEL``              words in the event spy FIFO
0x0802          RW    ``SPY_SELECT``             bits 3-0 processor whose events are copied to
                                                 the spy, default 0
0x0808          RW    ``SPY_EVENT_COMMAND``      event spy: bit 0 arm, 1 freeze, 2 stop (reads 0)
0x0809          RW    ``SPY_EVENT_SETUP``        event spy: bits 4-0 freeze mask, bits 10-8
                                                 depth, default 0x0000_0200
0x080A          R     ``SPY_EVENT_STATUS``       event spy state, cause and freeze position
0x0810          RW    ``SPY_INPUT_COMMAND``      input spy: bit 0 arm, 1 freeze, 2 stop (reads 0)
0x0811          RW    ``SPY_INPUT_SETUP``        input spy: bits 4-0 freeze mask, bits 13-8
                                                 depth, default 0x0000_1B00
0x0812          R     ``SPY_INPUT_STATUS``       input spy state and cause
0x0813          RW    ``SPY_LINK``               bits 4-0 link whose records are read, default 0
0x0814          R     ``SPY_LINK_STATUS``        records kept for that link and its freeze position
0x0900 + r      R     ``SPY_RECORD[r]``          status of record r of that link, r < 55
0x0A00 + 8r+i   R     ``SPY_FRAGMENT[r][i]``     word i of record r of that link, i < 8
0x1000-0x1FFF   RW    ``FLASH``                  flash access window, see Flash access
0x2000-0x2FFF   R     counter copies             copy of the counter at the address less
                                                 0x2000, see Monitoring counters
==============  ====  =========================  ================================================

Bits 0 and 1 of ``CONTROL`` hold their domains in reset until they are written
with 0. ``CONTROL`` returns to 0 at every Ethernet reset, like the PHY
management registers and the ``FLASH`` window's registers, so an Ethernet reset
releases both holds and cancels a reload whose ``PROGRAMN`` pulse has not yet
begun. A new ``CLOCK_STABLE_TIME`` reaches the clock monitor within 2 us of its
reply, and a stable period that is already counting is judged against the new
value. Bit 6 of ``STATUS`` is set while any link whose ``LINK_ENABLE`` bit is
set is not aligned, so a disabled link never sets it. Writing 1 to bit 2 requests one calibration window. Bit 3 pulls
``PROGRAMN`` low 0.52 ms after the write, so that the reply to the write
leaves first. The maximum in ``LINK_FILL`` and ``PROCESSOR_FILL`` is sampled
once every ``LINKS`` core cycles, and a write to either register restarts it
from the present fill.

Monitoring counters
-------------------

A counter holds the number of events of its kind since power-up or since it
was last cleared, as the core domain sees them. The counters that the register
map describes only briefly count these events:

=========================  ======================================================
Register                   Event counted
=========================  ======================================================
``BUSY_CROSSINGS``         a crossing in which the core domain raises ``busy``
                           from a source that ``BUSY_MASK`` does not mask
``RESYNCHRONIZATIONS``     a re-seed of the event counter after a loss of the
                           crossing clock, the event that H1 bits 23-16 count
                           modulo 256
``LINK_LOSSES[k]``         a rise of ``LINK_STATUS[k]`` bit 1, when an aligned
                           link loses its alignment
``LINK_REACQUIRED[k]``     a rise of ``LINK_STATUS[k]`` bit 0 while bit 1 is set,
                           when a lost link is aligned again
``LINK_FRAGMENTS[k]``      a fragment stored in the FIFO
``LINK_CRC_ERRORS[k]``     a whole fragment with a CRC or code error. A fragment
                           cut short counts only in ``LINK_DROPPED[k]``
``LINK_DROPPED[k]``        a fragment that is not stored: one cut short by a K27.7
                           inside it or by a loss of alignment, one that misses a
                           word, and one that finds the FIFO full. N K27.7 sent in
                           a row after a comma count N - 1, since the fragment
                           that the last one starts is judged only when it ends.
                           Drops are counted at up to one per symbol, and a drop
                           is seen by a read that starts 1 us after the symbol
                           that ended the fragment
``PROCESSOR_BUSY[p]``      a crossing in which the buffer of processor p holds at
                           least ``BUFFER_WATERMARK`` events, whether or not
                           ``BUSY_MASK`` bit 1 masks that source
``SKEW_TIMEOUTS``          a link flagged empty by the skew timeout, so an
                           event closed by it with two links waiting adds 2
=========================  ======================================================

The links of one skew timeout are counted one every two core cycles and are
all in ``SKEW_TIMEOUTS`` within 0.6 us of the event's issue, so a read or
snapshot in that time can hold only part of them.

A crossing is counted in its first core cycle. ``BUSY_CROSSINGS`` does not
count while the core domain is in reset or its clock is absent, although
``busy`` is then high. A reset of the word domains clears both status bits of a link without a count,
and the first alignment after it is not counted in ``LINK_REACQUIRED``, like the
first one after power-up. The CRC and code errors of the links and the corrected and
uncorrectable errors of the buffers are counted also while only the core domain
is in reset. Each counter keeps every event while its events
come no faster than the rates given in the specification (Register file),
which the sources of the image never exceed.

``WINDOW_LAST`` and ``WINDOW_LONGEST`` are not counters. They give the length
of the last completed calibration window and of the longest one since
power-up, as the number of crossings that begin while ``STATUS`` bit 5 is set.
That bit is set from the request, so the length includes the wait of at
least ``QUIET_TIME`` crossings before the receivers start.
An aborted window is not measured. Both saturate at 65,535, are read-only and
keep their values through a reset of the core domain.

A write of any value to ``COUNTER_SNAPSHOT`` copies every counter at one core
clock edge. The copy of the counter at address A is read at A + 0x2000, so the
copy of ``ACCEPTS`` is at 0x2020 and that of ``PROCESSOR_ECC[5]`` at 0x2452.
The counters are those at 0x0020 to 0x0026, 0x0028 and 0x0029, at 0x0101 to
0x0107, 0x0109 and 0x010A plus 16k for k below ``LINKS``, and at 0x0400, 0x0402
and 0x0403 plus 16p, 9 ``LINKS`` + 57 registers (237 with 20 links, 255 with
22). Every other address from 0x2000 to 0x2FFF is no such
register, since the status, fill, ``LATENCY_MAX`` and window registers hold
levels and have no copy. A write to a copy is refused like a write to any
read-only register.

A copy holds every count made before the snapshot edge and none made at that
edge or later. Counters go on counting through a snapshot, so a read at A
gives the live count, and a clear changes the live counter only. A read of
``COUNTER_SNAPSHOT`` returns the number of snapshots taken since power-up,
modulo 2^32. Every copy reads zero until the first snapshot. The copies and
the number keep their values through a reset of the core domain.

Copies from one snapshot are read in one request: a write to
``COUNTER_SNAPSHOT``, a read of it, the reads of the copies and a second read
of it. Equal numbers show that no other client took a snapshot between the two
reads, and the copies then all belong to the snapshot with that number.

Flash access
------------

The configuration flash is read and written through an SPI engine in the
Ethernet clock domain, behind the ``FLASH`` window. The flash must be a 3.3 V
SPI NOR part of 128 Mbit with 3-byte addresses, 256-byte pages, 4 KB and
64 KB erase sectors and the commands below, used in SPI mode 0. Its clock runs
at 15.625 MHz (the Ethernet clock divided by 8) through ``USRMCLK``, and
``flash_cs_n`` is high between commands. A smaller part would repeat the
protected region at lower addresses, where the protection below does not
reach, so it must not be fitted.

=====================  ===================================================
Flash addresses        Content
=====================  ===================================================
0x000000-0x3EFFFF      update image
0x3F0000-0x3FFFFF      configuration sector
0x400000-0x7FFFFF      golden image
0x800000-0xFEFFFF      free
0xFF0000-0xFFFFFF      boot sector, with the jump to the golden image
=====================  ===================================================

The device loads the image at address 0 at power-up and on a reload, and
follows the jump in the last 256 bytes to the golden image when that load
fails (specification, Flash layout). An uncompressed LFE5U-85F bitstream from
``ecppack`` takes 1,927,725 bytes plus 2,318 bytes for each block RAM that the
image initializes, so at most 2,409,869 bytes with all 208 block RAMs. The
clock skeleton initializes none and packs to 1,927,725 bytes, and the image
of run 7 of the full-size place and route initializes 129 and packs to
2,226,747 bytes. The update region (4,128,768 bytes) and the golden region
(4,194,304 bytes) each hold the largest bitstream with at least 1.7 MB to
spare.

The protected base is 0x3F0000. A page program or an erase at an address at
or above it is refused unless the unlock is written just before it, so the
configuration sector, the golden image and the boot sector can be changed
only on purpose, and an update is written below it.

Registers
^^^^^^^^^

==============  ====  ======================  ===================================================
Address         Mode  Name                    Content
==============  ====  ======================  ===================================================
0x1000          R     ``FLASH_STATUS``        bit 0 busy, bits 7-4 result, bits 15-8 the last
                                              status byte read from the flash
0x1001          RW    ``FLASH_COMMAND``       bits 2-0 operation; a write starts it, a read
                                              returns the last operation started
0x1002          RW    ``FLASH_ADDRESS``       bits 23-0 byte address in the flash, default 0
0x1003          RW    ``FLASH_LENGTH``        bits 8-0 bytes to read or program, default 256
0x1004          RW    ``FLASH_UNLOCK``        0x554E4C4B arms the unlock; reads 0
0x1005          R     ``FLASH_ID``            bits 23-0 the three bytes of the last
                                              identification, first byte in bits 23-16
0x1008          R     ``CONFIG_STATUS``       bits 1-0 the configuration sector: 0 not yet
                                              read, 1 record used, 2 no record, 3 bad CRC
0x1009          R     ``MAC_HIGH``            bits 15-0 the first two bytes of the MAC
                                              address in use
0x100A          R     ``MAC_LOW``             the last four bytes of the MAC address in use
0x100B          R     ``IP_ADDRESS``          the IPv4 address in use
0x1100-0x113F   RW    ``FLASH_BUFFER``        page buffer of 256 bytes; byte 4i + j is in
                                              word i, bits 31 - 8j to 24 - 8j
==============  ====  ======================  ===================================================

Every other address of the window is no such register. ``FLASH_STATUS``,
``FLASH_COMMAND``, ``FLASH_ADDRESS`` and ``FLASH_ID`` return to 0 and
``FLASH_LENGTH`` to 256 at every Ethernet reset. The page buffer has no reset
and keeps its contents. The addresses in use and ``CONFIG_STATUS`` return to
the defaults only at power-up.

Operations
^^^^^^^^^^

A write to ``FLASH_COMMAND`` starts an operation, and busy (``FLASH_STATUS``
bit 0) is set from the reply to the write until the operation has ended. The
host polls ``FLASH_STATUS`` and reads the result when busy is clear.

====  ===============  =======================================  ==========================================
Code  Operation        Flash commands                           Effect
====  ===============  =======================================  ==========================================
1     identification   0x9F, three bytes in                     ``FLASH_ID``
2     read             0x03, address, ``FLASH_LENGTH`` bytes    buffer bytes 0 to ``FLASH_LENGTH`` - 1,
                       in                                       from ``FLASH_ADDRESS`` on
3     page program     0x06, 0x05, 0x02, address,               buffer bytes 0 to ``FLASH_LENGTH`` - 1
                       ``FLASH_LENGTH`` bytes out, 0x05 until   written from ``FLASH_ADDRESS`` on
                       done
4     sector erase     0x06, 0x05, 0xD8, address, 0x05 until    the 64 KB sector that holds
                       done                                     ``FLASH_ADDRESS``
5     subsector erase  0x06, 0x05, 0x20, address, 0x05 until    the 4 KB sector that holds
                       done                                     ``FLASH_ADDRESS``
6     status           0x05, one byte in                        ``FLASH_STATUS`` bits 15-8
====  ===============  =======================================  ==========================================

The address is sent as three bytes, most significant first. Before a program
or erase the engine sends write enable (0x06) and reads the status byte
(0x05). It goes on only if the write enable latch (bit 1) is set and write in
progress (bit 0) is clear. After the program or erase command it reads the
status byte until bit 0 clears. Bytes beyond ``FLASH_LENGTH`` in the buffer
are left as they were by a read and are not sent by a program.

======  ==========================================================================
Result  Meaning
======  ==========================================================================
0       no operation since the Ethernet reset, or one in progress
1       done
2       refused: program or erase at or above the protected base without the unlock
3       refused: operation 0 or 7, ``FLASH_LENGTH`` of 0 or above 256 for a read
        or program, or a program that runs past the end of its 256-byte page
        (result 3 is given when result 2 applies as well)
4       not written: the status byte after write enable had bit 1 clear or bit 0
        set (the flash is busy, write-protected or absent)
5       time limit: bit 0 of the flash status was still set 8.59 s (2^30
        Ethernet cycles) after the program or erase command
======  ==========================================================================

A refused command (results 2 and 3) fails with status 1 in the reply, sends
nothing to the flash, and leaves ``FLASH_COMMAND`` as it was. It sets the
result field, which is the one change that a failed write makes.

A flash command of n bytes takes 0.512 n + 0.168 us. An identification takes
2.2 us and a read of 256 bytes 133 us. A program or erase takes the transfer
of its own bytes, 1.9 us for write enable and its check, and then status reads
of 1.2 us each until the flash reports that it is done.

Unlock
^^^^^^

Writing 0x554E4C4B to ``FLASH_UNLOCK`` arms the unlock for the next access on
the register bus, whichever register and client it is for. If that access is
a write to ``FLASH_COMMAND`` that starts a program or erase, the operation may
be at or above the protected base. Any access disarms the unlock, so it serves exactly
one command, and writing any other value to ``FLASH_UNLOCK`` disarms it too.
The host sends the unlock and its command as consecutive operations of one
request, because an unlock that ends a request applies to the first operation
of the next request executed, which may come from another client.

Configuration sector
^^^^^^^^^^^^^^^^^^^^

The configuration sector holds one record at its first byte (flash address
0x3F0000):

======  =====  ======================================================================
Offset  Bytes  Field
======  =====  ======================================================================
0       4      magic 0x444D4346 ("DMCF")
4       6      MAC address, in the order of the bytes on the wire
10      2      reserved, written as zero and not checked
12      4      IPv4 address, in the order of the bytes on the wire (10.0.0.7 as
               0A 00 00 07)
16      4      CRC-32 of bytes 0 to 15, least significant byte first
======  =====  ======================================================================

The CRC-32 is that of the input links (the value that ``zlib.crc32``
returns), so the CRC of all 20 bytes is the residue 0x2144DF1C. The image
reads the 20 bytes once after power-up, when the Ethernet reset is first
released. Busy is set during the read, which takes about 13 us. The read
passes through the page buffer, so its first 20 bytes then hold the record.

=========================  ================================  ===================
Record                     Addresses in use                  ``CONFIG_STATUS``
=========================  ================================  ===================
magic wrong (blank         the defaults                      2
sector reads 0xFF)
magic right, CRC wrong     the defaults                      3
magic and CRC right        the record's                      1
=========================  ================================  ===================

The addresses are used as they are, without a check of their values. A new
record takes effect at the next power-up or reload. An Ethernet reset during
the read restarts it when the reset ends, and a later Ethernet reset does not
read the sector again. The read ends long before the 10 ms PHY reset pulse,
so no frame is answered from the defaults when a valid record is present.

Update and reload
^^^^^^^^^^^^^^^^^

An update is written in this order:

#. Each 64 KB sector of the update region is erased (operation 4, then poll
   until busy is clear and check result 1).
#. Each page is written: 64 ``FLASH_BUFFER`` words, ``FLASH_ADDRESS``,
   ``FLASH_LENGTH`` and operation 3, then the poll.
#. Each page is read back (operation 2) and compared.
#. ``CONTROL`` bit 3 is written with 1.

A request holds at most 64 operations, so the buffer words of one page fill a
request. ``CONTROL`` bit 3 pulls ``programn_n`` low 65,536 Ethernet cycles
(0.52 ms) after the write, so that the reply leaves first. Writing the bit
with 0 before then cancels the reload. The device then loads an image from
the flash. It loads the update image at address 0 and falls back to the
golden image when that load fails, as the flash layout of the specification
arranges; this cannot be exercised without a board.

Requests that meet at the flash
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

====================================================  ===================================================
Case                                                  Outcome
====================================================  ===================================================
command written while busy, the start-up read         the write fails with status 1 and changes nothing;
of the configuration sector included                  the operation in progress goes on
any other write to the window while busy              fails with status 1 and changes nothing
read of ``FLASH_BUFFER`` while busy                   fails with status 1, value returned as sent
read of any other register of the window while busy   done; ``FLASH_STATUS`` shows busy and result 0
Ethernet reset during an operation                    ``flash_cs_n`` rises at the second Ethernet clock
                                                      edge of the reset and the operation
                                                      ends with no result. A program cut inside its data
                                                      bytes leaves the page unchanged, or programmed up
                                                      to the last whole byte, as the flash decides. A
                                                      program or erase cut in its poll completes inside
                                                      the flash, and until it has, a new program or erase
                                                      ends with result 4. The addresses in use are kept
unlock followed by any access other than a command    the unlock is disarmed; a later program or erase
write                                                 at or above the protected base is refused with
                                                      result 2
unlock followed by a command that is not a program    the command runs and uses up the unlock
or erase
unlock followed by a command refused for length or    the command fails with status 1 and uses up the
while busy                                            unlock
unlock followed by a program or erase at or above     the command runs and uses up the unlock
the base
====================================================  ===================================================

PHY management
--------------

An MDIO master in the Ethernet clock domain reaches the PHY registers with
IEEE 802.3 clause 22 frames of 64 bits (32 preamble bits included). ``mdc``
runs at 2.5 MHz (the Ethernet clock divided by 50) during a frame and is low
between frames, so a frame takes 25.6 us. The master drives ``mdio`` from
each falling edge of ``mdc`` and samples the PHY's data at each rising edge,
which allows the PHY the 300 ns from the previous rising edge that the
standard gives it. An address at which no PHY answers reads 0xFFFF, because
of the board's pull-up on ``mdio``.

==============  ====  ======================  ===================================================
Address         Mode  Name                    Content
==============  ====  ======================  ===================================================
0x0030          RW    ``PHY_ACCESS``          a write starts one frame: bits 15-0 data of a
                                              write, bits 20-16 register, bits 25-21 PHY
                                              address, bit 26 write (1) or read (0); reads the
                                              value last written, bits 26-0
0x0031          R     ``PHY_DATA``            bit 31 the host's frame is waiting or in
                                              progress, bits 15-0 data of the last read frame
0x0032          RW    ``PHY_CONTROL``         bit 0 hold the PHY in reset, bit 1 stop the link
                                              poll, bits 12-8 PHY address of the link poll;
                                              default 0
0x0033          R     ``PHY_LINK``            bits 15-0 register 1 as read by the last poll,
                                              bit 16 a poll has ended since the Ethernet reset,
                                              bits 31-24 polls ended, modulo 256
==============  ====  ======================  ===================================================

Addresses 0x0034 to 0x003F are no such register. Every register returns to
its default at an Ethernet reset.

``phy_reset_n`` is low for 10 ms after every Ethernet reset and while
``PHY_CONTROL`` bit 0 is set. While it is high and ``PHY_CONTROL`` bit 1 is
clear, the master reads register 1 (basic status) of the PHY at the poll
address every 10 ms, the first time 10 ms after ``phy_reset_n`` rises or
bit 1 is cleared.
Register 1 bit 2 is the link status, which the PHY holds low from a link
failure until it is read, so a poll that reads it low means that the link
failed at some time since the previous read.

The port runs at 1000 Mb/s only, because the MAC has no 10 or 100 Mb/s mode.
The master does not write the PHY by itself, so the PHY runs from its strap
settings until the host writes it. A host that writes the speed or
autonegotiation registers must keep 1000BASE-T full duplex.

==============================================  ===================================================
Case                                            Outcome
==============================================  ===================================================
``PHY_ACCESS`` written while the host's frame   the write fails with status 1 and changes nothing
waits or is in progress
``PHY_ACCESS`` written during a poll frame      the host's frame starts when the poll frame ends,
                                                and ``PHY_DATA`` bit 31 is set from the reply
poll due while the host's frame waits or is in  the poll frame follows the host's frame
progress
``PHY_CONTROL`` bit 0 set during a frame        the frame runs to its end; the PHY in reset
                                                does not answer, so a read returns 0xFFFF
``PHY_CONTROL`` bit 1 set during a poll frame   the frame ends and updates ``PHY_LINK``; no poll
                                                follows until the bit is cleared
Ethernet reset during a frame                   the frame is cut at once, ``mdc`` low and ``mdio``
                                                released; the registers return to their defaults
                                                and the 10 ms PHY reset pulse starts again
==============================================  ===================================================

Spy buffers
-----------

Two spies copy traffic into memories of their own, so that reading them never
disturbs the data path. The input spy keeps the fragments of every link as the
receiver delivered them, with their error flags and arrival time. The event
spy keeps the events built for the processor that ``SPY_SELECT`` names, as they
are written to that processor's buffer.

An arm command starts a capture. The spy then copies without pause into a
ring, overwriting its oldest entries, until it freezes on a command or on a
condition that its mask enables. After the freeze it goes on copying until it
holds at most *depth* entries from before the freeze and the rest of its
capacity from after it, and the capture is then complete. A spy can be read
only when its capture is complete, and it keeps its contents until the next
arm or a reset of the core domain. The mask and the depth are taken from the
setup register at the arm, so a setup written during a capture applies to the
next one.

=====================  ==========================  ====================================
Figure                 Input spy                   Event spy
=====================  ==========================  ====================================
entry                  record of one fragment      block of one event
capacity               55 records for each link    6 events (20 links), 5 (22 links)
depth                  0 to 54                     0 to capacity - 1
kept after the freeze  55 - depth records a link   capacity - depth events
=====================  ==========================  ====================================

A depth above the largest is stored as the largest.

Commands
^^^^^^^^

``SPY_INPUT_COMMAND`` and ``SPY_EVENT_COMMAND`` take these bits, one at a time,
and read 0.

=====  =======  ==================================================================
Bit    Command  Effect
=====  =======  ==================================================================
0      arm      the spy drops what it holds, takes its setup register and starts
                a new capture
1      freeze   a capture that has not frozen yet freezes now, with cause 1
2      stop     a running capture ends, frozen or not (the event spy ends after
                the event it is copying)
=====  =======  ==================================================================

A write with more than one of bits 2-0 set is refused with status 1 and changes
nothing. The other bits are ignored, and a write of 0 does nothing. A freeze or
a stop while no capture runs does nothing. The event spy copies from the
first issue after the arm, and the input spy starts on every link within 16
core cycles (200 ns) of the arm.

Freeze conditions
^^^^^^^^^^^^^^^^^

Bits 4-0 of each setup register enable these conditions. The command freezes
whatever the mask.

====  ===========================  =====  ===============================================
Bit   Condition                    Cause  Judged by the event spy on
====  ===========================  =====  ===============================================
\-    freeze command               1
0     CRC or code error            2      a copied event with a bit of H4 set
1     event-number mismatch        3      a copied event with a bit of H3 set
2     skew timeout                 4      a copied event closed by the skew timeout
3     slip                         5      a copied event with which a slip was flagged
4     uncorrectable SECDED error   6      the link of the processor that ``SPY_SELECT``
                                          names
====  ===========================  =====  ===============================================

The input spy judges bit 0 on each link's own fragments, a fragment cut short
included, and bits 1 to 4 on every link and every processor, the events that
``LINK_MISMATCHES``, ``SKEW_TIMEOUTS``, ``LINK_SLIPS`` and the uncorrectable
field of ``PROCESSOR_ECC`` count. The first condition to reach a spy sets its
cause. Of conditions that reach it in the same core cycle, the lowest cause
from 2 up is taken. A spy that has frozen ignores every further condition and
command but the arm and the stop.

A record of the input spy comes after the freeze when its fragment ends after
the freeze has reached its link. A fragment with a CRC or code error that
freezes the spy is the first record after the freeze on its own link. Any
freeze reaches every other link within 16 core cycles (200 ns) of its cause.
For the event spy, an event that meets conditions 0 to 3 is the first event
after the freeze. A command or condition 4 freezes it at once, and the event
it is copying, if any, comes after the freeze.

Status
^^^^^^

``SPY_INPUT_STATUS`` and ``SPY_EVENT_STATUS`` share their low bits. All fields
read 0 after a reset of the core domain.

=====  ===========  ===============================================================
Bits   Field        Content
=====  ===========  ===============================================================
0      armed        a capture runs, from the arm until it is complete
1      frozen       the capture has frozen, kept after it is complete
2      complete     the capture has ended and can be read
3      stopped      the capture was ended by a stop
7-4    cause        0 none, 1 command, 2 to 6 the conditions above
12-8   source       input spy: the link of causes 2 to 5 (the lowest link in its
                    cycle) or the processor of cause 6, otherwise 0
11-8   source       event spy: the processor of the event that froze the spy, the
                    processor named by ``SPY_SELECT`` for cause 6, otherwise 0
16     lost         input spy: a link was lost (see below)
18-16  kept         event spy: events kept, valid when complete
22-20  position     event spy: events kept from before the freeze, which is the
                    index of the first event after it (equal to kept when the spy
                    did not freeze)
=====  ===========  ===============================================================

Input spy
^^^^^^^^^

Each link has its own memory, written on the link's word clock. Every fragment
that the receiver delivers while a capture runs becomes a record, provided its
first word came while the capture ran, or its end if it delivered no word. A
record holds the words delivered (the header word and the seven data words, or
fewer when the fragment was cut short) and a status word. A link completes
when 55 - depth records have been written after the freeze reached it, or at a
stop. The capture is complete when every link has completed or been lost. A
link that delivers no more fragments therefore holds the capture open until a
stop.

The registers below read the link that ``SPY_LINK`` names. Records are
numbered from the oldest kept, record 0.

``SPY_LINK_STATUS``:

=====  ===========  ===============================================================
Bits   Field        Content
=====  ===========  ===============================================================
5-0    kept         records kept, 0 to 55
13-8   position     records kept from before the freeze, which is the number of
                    the first record after it (equal to kept when the link did not
                    freeze)
16     frozen       the freeze reached the link before it completed
17     own error    the link froze on a CRC or code error of its own fragment
18     lost         the word domain of the link's side was reset during the
                    capture, and no record is kept
19     stopped      the link was ended by a stop
=====  ===========  ===============================================================

``SPY_RECORD[r]``:

=====  ===========  ===============================================================
Bits   Field        Content
=====  ===========  ===============================================================
15-0   arrival      crossing count when the fragment ended (see below)
19-16  words        words delivered, 0 to 8
20     CRC error    ``crc_error`` of the fragment
21     code error   code, disparity or K character error, or a fragment cut short
22     good         the fragment was whole, committed if the FIFO had room
=====  ===========  ===============================================================

``SPY_FRAGMENT[r][i]`` is word i of the record as received, word 0 being the
header word. A word at or beyond the count of words delivered reads 0.

The crossing count is a 16-bit count of crossings that starts at zero when the
core domain leaves reset and advances once every crossing. It reaches the word
domains through a synchronizer, so the arrival of a record is the count at the
end of its fragment less 0 to 2. Word 5 of an event block carries the count at
the issue, on the same scale.

Reads of ``SPY_LINK_STATUS``, ``SPY_RECORD`` and ``SPY_FRAGMENT`` are refused
with status 1 while the input spy is not complete. A record at or beyond the
kept count is refused too, and so is every record of a lost link. A write of a
link number at or above ``LINKS`` to ``SPY_LINK`` is refused and changes
nothing.

Event spy
^^^^^^^^^

The event spy copies every event issued to the processor that ``SPY_SELECT``
names while a capture runs and no earlier copy is still being written. An
event becomes a block of 6 + 8 ``LINKS`` words, 166 with 20 links and 182 with
22. The capacity is 512 / (3 + 4 ``LINKS``) rounded down, because the memory
holds 512 rows of two words and a block takes 3 + 4 ``LINKS`` of them.

===========  ==================================================================
Word         Content
===========  ==================================================================
0-4          header words H0 to H4 as sent on the processor link
5            bits 3-0 processor, bit 4 closed by the skew timeout, 5 closed by
             the delivery timeout or the age limit, 6 a slip flagged with the
             event, bits 31-16 crossing count at the issue
6 + 8k + j   word j of link k as written to the buffer, j = 0 being the
             fragment's header word, and all eight zero for an empty link
===========  ==================================================================

``SPY_LEVEL`` is 0 until the capture is complete. It then starts at the events
kept times the block length and falls by one with every read of ``SPY_EVENT``,
which returns the next word, oldest event first and word 0 first. A read of
``SPY_EVENT`` while ``SPY_LEVEL`` is 0 returns 0 and changes nothing. The
replay rule of the register protocol makes each read take effect once. The
first word after the freeze is the position in ``SPY_EVENT_STATUS`` times the
block length. Only bits 3-0 of ``SPY_SELECT`` are stored.

Requests that meet
------------------

================================================  =================================================
Case                                              Outcome
================================================  =================================================
accept during a calibration window                window aborted, every receiver back at its
                                                  centre before the accept's fragments can arrive;
                                                  the accept is queued as usual. The window is not
                                                  run again: the next one opens after
                                                  ``CALIBRATION_INTERVAL`` crossings or on a new
                                                  request
accept in the crossing of an event-counter reset  the accept gets event number 0
accept in the crossing of a crossing-counter      the accept gets the crossing number
reset                                             ``CROSSING_OFFSET``
events n and n + 16 on one buffer port            event n + 16 is not issued until event n has been
                                                  written and the buffer has room; it waits in the
                                                  accept queue and its busy watermark applies
two events issued close together                  issues are at least four core cycles apart, so
                                                  no link FIFO is read for two events at once
fragment discarded while an issued event still    the issued event reads its own slot; the FIFO
reads the same FIFO                               frees slots in order after the reads end
link disabled in ``LINK_ENABLE``, or lost, as     the head is read for that event, the link is
the builder decides an event that takes its head  ready in its header and the head is not counted
                                                  in ``LINK_DISCARDS``; the link's later heads are
                                                  discarded and it is empty in later events
register access against a domain reset            status 2 in the reply; the access is abandoned
                                                  and never repeated when the reset ends. An
                                                  access that reached the register file before
                                                  the reset may have taken effect, so a FIFO read
                                                  with status 2 has advanced the FIFO at most once
register access while the core clock is absent    status 2 within 255 Ethernet cycles (2.04 us),
                                                  since the core domain is then also in reset
frame arriving while two frames wait              dropped without a reply, and the client retries
frame starting in the Ethernet cycle after a      may be dropped without a reply, and the client
slot is released                                  retries
two clients replaying                             each client is judged only against its own entry;
                                                  the order between clients is free
write and read of one register in one request     operations run in order, so the read returns the
                                                  written value
counter clear and counter increment at one core   the increment counts after the clear, so the
edge                                              counter reads one
counter increment at the snapshot edge            the increment is in the live counter, not in
                                                  the copy
counter clear and snapshot                        a clear never changes a copy; a snapshot after a
                                                  clear copies the count since the clear
read of a copy while the copies are being made    the reply is exact and does not wait: a copy not
                                                  yet made is formed for the read
snapshots from two clients                        the later one replaces every copy, and
                                                  ``COUNTER_SNAPSHOT`` shows that it came between
read of a spy while it captures                   the input spy's ``SPY_LINK_STATUS``, records and
                                                  words are refused with status 1, and
                                                  ``SPY_EVENT`` returns 0 and removes nothing, so
                                                  no read sees a spy memory being written
freeze during a read of a spy                     a read is judged on the state of the spy when it
                                                  arrives; a complete spy ignores every freeze,
                                                  so its contents never change under a read
arm during a freeze, or of a complete spy         the capture and any unread ``SPY_EVENT`` words
                                                  are dropped, and a new capture starts
freeze of a spy that has frozen                   no effect, the first cause is kept
freeze conditions in one core cycle               the lowest cause from 2 up is taken
stop before a freeze                              the input spy keeps every record it holds, up to
                                                  55 a link, the event spy every block up to its
                                                  capacity; cause 0, bit 1 of the status clear
core reset in mid-capture                         both spies return to idle and drop what they
                                                  hold, status and ``SPY_LEVEL`` read 0; the setup
                                                  registers, ``SPY_SELECT`` and ``SPY_LINK`` keep
                                                  their values
word-domain reset in mid-capture                  the links of that side are lost and keep no
                                                  record; the other links and the event spy go on
``SPY_SELECT`` change in mid-event                the event being copied is finished from its own
                                                  processor; the new value applies to events
                                                  issued after the write, and to condition 4 at
                                                  once; an event issued to the new processor
                                                  before the copy ends is not copied
setup write during a capture                      stored, and used from the next arm
================================================  =================================================

Interface timing budgets
------------------------

Each external interface is budgeted below from the speed grade 7 figures of
the Trellis device database (``ECP5/timing/speed_7``), from public documents
cited by title and section, and from the routed design of run 7 of the
full-size place and route (commit 9061263, seed 1 unless a row names the four
seeds). nextpnr times no path from or to a pad, takes every clock route as zero
delay and does not model the phase of PLL outputs, and the database has no
delays for the global clock network, the ``DELAYF`` taps or ``USRMCLK``. These
terms are therefore worked out here by hand. The ECP5 and ECP5-5G Family Data
Sheet was not at hand, so every figure taken from its tables is marked assumed
until it is checked there. Times are in ns unless a row gives a unit.

Link inputs
^^^^^^^^^^^

A link is sampled once per bit by its ``IDDRX2F`` behind a ``DELAYF``, and the
receiver sets the delay to the middle of the clean window that its probes find
(specification, Link receiver). The phase of a link is unknown, so the delay
from the pad to the sampler does not enter the budget. The eye, the sampler's
window, the edge clock's jitter and the tap size do.

=======================================  =======  ===============================================
Figure                                   ps       Source
=======================================  =======  ===============================================
unit interval at 480.96 Mb/s             2079     this manual, Input links
eye at the pin                           1248     assumed, 0.6 UI, because the upstream sender
                                                  and cable are not specified
``IDDRX2F`` setup and hold at ``ECLK``   365, 55  device database, ``IOLOGIC`` ``IDDRX2F``
edge clock jitter, peak to peak          100      assumed, data sheet, sysCLOCK PLL Timing
clean window seen by the probes          728      eye less the sampler's window and the jitter,
                                                  29 taps
``DELAYF`` tap                           25       assumed in the specification, not in the
                                                  device database
centre error, one tap at each edge       25       one tap
margin on each side of the centre        339      half the clean window less the centre error
=======================================  =======  ===============================================

Three requirements follow from the table:

* Acquisition needs a clean run of 16 taps (400 ps), so the eye at the pin
  must be at least 920 ps (0.44 UI).
* The 128 taps must span a unit interval and a clean window (2807 ps), so a
  tap must be at least 21.9 ps. A jump of 83 taps lands within the margin of
  the new centre only if the tap lies between 21.0 and 29.1 ps. The delay line
  therefore works for a real tap of 21.9 to 29.1 ps.
* The eye may drift by at most 339 ps between two calibration windows, which
  is 0.34 ns/s at the default ``CALIBRATION_INTERVAL`` of 1 s. The
  specification gives no drift rate. The receiver unit runs move the eye by
  58 ps between windows, 2.3 ns in all (4.5 ns in the long runs). A link whose
  errors rise does not request a window of its own, so a faster drift needs a
  shorter interval.

In run 7 every input is an ``IDDRX2F`` in its own I/O cell, with its delay line
under the receiver's control, on its side's edge and word clocks. The pad
reaches the cell on its dedicated wire. nextpnr models the delay line as a
register 0.60 before the sampler's ``DI``, which is no delay of the pad, so
that figure is not used. The routes from the sampler to the first register
take 1.07 to 4.43, and nextpnr times them in the word domain.

Processor outputs
^^^^^^^^^^^^^^^^^

Each processor link leaves through an ``ODDRX2F`` on its side's edge clock. Its
phase at the processor is unrelated to the processor's crossing clock and to
the other links, so the processor must recover every link on its own.

==========================================  =========  =============================================
Figure                                      Value      Source
==========================================  =========  =============================================
bit time                                    2079 ps    this manual, Output events
``ODDRX2F`` from ``ECLK`` to ``IOLDO``      1.13-1.14  device database, ``IOLOGIC`` ``ODDRX2F``
LVDS output buffer                          1.01       device database, ``PIO`` LVDS
data invalid before and after each bit      160 ps     ECP5 and ECP5-5G High-Speed I/O Interface,
(tDIA, tDIB)                                each       transmit aligned interfaces (at 400 MHz)
edge clock jitter, peak to peak             100 ps     assumed, data sheet, sysCLOCK PLL Timing
eye at the board's pins                     1659 ps    bit time less both invalid times and the
                                                       jitter, 0.80 UI
transmitter to ``ODDRX2F`` routes           0.60-5.17  routed run 7, timed by nextpnr in the word
                                                       domain against 8.32
==========================================  =========  =============================================

The processor's receiver must accept a rate of exactly 12 times the crossing
clock with an unknown and slowly drifting phase, an eye of 1.66 ns at the
board's pins less what its cable closes, runs of at most five equal bits, and
two K28.5 commas between events for its alignment. No skew between processor
links is promised.

Crossing clock and crossing PLL
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

==============================================  =============  ===========================================
Figure                                          Value          Source
==============================================  =============  ===========================================
crossing clock                                  40.08 MHz      specification, Units and clocks
path from W2 to the PLL's ``CLKI``              dedicated      routed run 7, no general routing wire
LVDS input buffer                               0.47           device database, ``PIO`` LVDS
input period jitter that the PLL accepts        1000 ps p-p    assumed, data sheet, sysCLOCK PLL Timing
                                                               (phase detector at 40.08 MHz)
lock time                                       15 ms          assumed, data sheet, sysCLOCK PLL Timing
output period jitter, edge and word clocks      100 ps p-p     assumed, data sheet, sysCLOCK PLL Timing
output period jitter, core clock                312 ps p-p     assumed, data sheet, sysCLOCK PLL Timing
                                                               (0.025 UI below 100 MHz)
feedback route from ``CLKOP`` to ``CLKFB``      3 wires        routed run 7, general routing next to the
                                                               PLL, delay not reported
phase of the core clock at a register against   0 to 4         assumed, because the delay of the global
``crossing_clock`` at W2 (phi)                                 network is in neither nextpnr nor the
                                                               database
``ECLK`` to ``SCLK`` at the gearing cells       0 setup,       device database, ``IDDRX2F`` and
                                                0 hold         ``ODDRX2F``
==============================================  =============  ===========================================

The phase phi is the path from the pad to the PLL's reference, less the
feedback route, plus the global network from ``CLKOS`` to the register and the
PLL's static phase offset. Its range takes the core clock's rising edges to
fall on rising edges of the crossing clock, because ``CLKOS`` is at zero phase
against ``CLKOP`` (``CPHASE`` one less than its divider), the feedback aligns
``CLKOP`` with the reference, and the PLL's dividers are assumed to leave reset
together.

Only two paths depend on the phase between the PLL's outputs. The gearing
cells take ``SCLK`` from the ``CLKDIVF`` of their own edge clock, which the
database times as a setup and hold of zero, and the start-up sequence of the
clock plan starts each divider in a known phase. The trigger inputs depend on
phi, as worked out below. Every other transfer between the core, word and
edge clocks passes a synchronizer or a dual-clock FIFO (specification, Clock
crossings), so no phase error between them enters another budget.

After the crossing clock returns, the PLL locks within 15 ms (assumed), the
clock monitor waits ``CLOCK_STABLE_TIME`` (10 ms by default) and the
receivers acquire in 249 us, so busy stays high for at most 25.3 ms. A
stopped clock is seen by the monitor within 20.5 us whatever the lock output
says (specification, Resets).

Trigger inputs and busy
^^^^^^^^^^^^^^^^^^^^^^^

``accept``, ``crossing_reset`` and ``event_reset`` are sampled on the falling
edge of the core clock, a quarter crossing after the rising edge on which the
trigger launches them. Each pin enters an ``IDDRX1F`` in its own I/O cell on
the core clock, and only its ``Q1`` output is used, which holds the
falling-edge sample from the next rising edge on. The pad reaches the cell on
its dedicated wire, so no route of the placement enters this budget. The
sampling phase and the retiming to the rising edge are those of the fabric
registers that sampled these pins before, so the latency from a trigger input
to its accept is unchanged.

=============================================  ===============  ==========================================
Figure                                         Value            Source
=============================================  ===============  ==========================================
quarter crossing, rising to falling core edge  6.238            specification, Units and clocks
duty-cycle error of the core clock             0.624            assumed, data sheet, sysCLOCK PLL Timing
                                                                (45 to 55 %)
phase of the core clock (phi)                  0 to 4           assumed, see the crossing PLL
half the core clock's jitter                   0.156            assumed, see the crossing PLL
LVCMOS33 input buffer                          0.956-1.055      device database, ``PIO`` LVCMOS33
pad to ``IDDRX1F``                             dedicated wire   the cell is at the pad's own site
``IDDRX1F`` setup and hold                     0.353, 0.215     device database, ``IOLOGIC`` ``IDDRX1F``;
                                                                given for the rising edge and assumed
                                                                alike for the falling edge
=============================================  ===============  ==========================================

The trigger may change its outputs at the board's pins between an earliest and
a latest time around the rising edge of ``crossing_clock`` at W2:

* latest = 6.238 - 0.624 + phi(min) - 0.156 - 1.055 - 0.353 = +4.05
* earliest = phi(max) + 0.156 + 0.624 + 0.215 - 6.238 - 0.956 = -2.20

Against a launch exactly on the edge, the setup margin is therefore 4.05 and
the hold margin 2.20, and neither depends on the seed. The trigger's clock to
output and the skew between its cables and the crossing clock's cable must fit
in these margins. That the trigger launches within them is the assumption that
the falling-edge sampling relies on. The budget of run 7, with fabric registers
14 to 40 rows from the pads, allowed +1.53 at the 3.5 route limit and left out
the duty-cycle error.

nextpnr times ``Q1`` to the timing unit as a path of the core clock from its
rising edge, which it is. The falling-edge half of the ``IDDRX1F`` lies inside
the I/O cell and has no route.

``busy`` is driven straight from ``busy_out`` in the monitor domain, so it
does not glitch, and it is unrelated to the crossing clock, so the trigger
must synchronize it.

===============================================  =============  =========================================
Figure                                           Value          Source
===============================================  =============  =========================================
fill compare, source and busy registers in the   3 core cycles  RTL, ``timing_unit``
timing unit                                      (37.4)
two-stage synchronizer and ``busy_out``          3 monitor      RTL, ``reset_control``
                                                 cycles (120)
clock to output of ``busy_out``                  0.379-0.460    device database, ``SLOGICB``
route to the pad                                 2.350-2.431    routed run 7 (2.31 to 2.77 over the four
                                                                seeds)
route limit                                      10             this budget, see Routed check
LVCMOS33 output buffer                           1.903-2.433    device database, ``PIO`` LVCMOS33
from a fill at its watermark to the pin          0.17 us        sum, at most
reaction of the trigger                          2 us           assumed in this manual, Trigger signals
===============================================  =============  =========================================

At the densest trigger pattern (16 accepts in 2 us, assumed) accepts can fall
on consecutive crossings, so the board's own delay admits one more accept for
every crossing in it. An accept reaches the accept queue three core cycles
after its launch, which brings the queue's own figure to 0.20 us. The
watermarks allow for this (specification, Derived sizes).

RGMII
^^^^^

The PHY delays its receive clock (RGMII-ID), and the image delays its transmit
clock in its output cell, so the PHY must not add a transmit delay. Each receive pin
enters an ``IDDRX1F`` in its own I/O cell with no input delay. The receive
clock enters on the PCLK input A12 and reaches the cells through a ``DCCA`` and
the global network, whose delay (tg) is in neither nextpnr nor the database.

=========================================  ===========  ================================================
Receive                                    Value        Source
=========================================  ===========  ================================================
setup and hold at the pins, TsetupR and    1.0 each     Reduced Gigabit Media Independent Interface
TholdR                                                  (RGMII) Version 2.0, timing table, integrated
                                                        delay
``IDDRX1F`` setup and hold at ``CLK``      0.353,       device database, ``IOLOGIC`` ``IDDRX1F``
                                           0.215
pad to ``IDDRX1F``, data                   0.96-1.06    device database, ``PIO`` LVCMOS33, and a
                                                        dedicated wire in routed run 7
pad to ``IDDRX1F``, clock                  0.96-1.06    the same buffer, then the global network
                                           + tg
setup margin                               0.65 + tg    1.0 - 0.353 + tg
hold margin                                0.79 - tg    1.0 - 0.215 - tg
=========================================  ===========  ================================================

The hold margin holds only while the global network adds less than 0.79 to the
clock's path, which no tool here reports. With the data sheet's setup and hold
of 0.52 for a centred generic DDR input clocked from a PCLK pin (assumed, data
sheet, External Switching Characteristics), which include the network, both
margins are 0.48.

Every transmit pin, ``rgmii_tx_clock`` included, is driven by an ``ODDRX1F`` on
the Ethernet clock and then passes the output delay of its own I/O cell
(``DELAYG``). The clock's ``ODDRX1F`` sends 1 on the rising and 0 on the
falling edge, so it leaves edge-aligned with the data, and its delay is set to
72 taps while the data and ``rgmii_tx_ctl`` pass theirs at tap 0. The delay
cells' fixed part and the clock network are then common to clock and data,
and the taps alone set the clock's lead of setup over the data. The PLL's
phase error between outputs no longer enters, and a duty-cycle error moves a
falling data edge and the falling clock edge together.

=========================================  ===========  ================================================
Transmit                                   Value        Source
=========================================  ===========  ================================================
setup and hold at the pins, TsetupT and    1.2 each     RGMII Version 2.0, timing table, integrated
TholdT                                                  delay
``DELAYG`` tap                             21.25-28.75  assumed, 25 ps nominal (specification) within
                                           ps           15 %, not in the device database
clock delay, 72 taps                       1.53-2.07    the tap range
shorter half period of the Ethernet clock  3.6          assumed, data sheet, sysCLOCK PLL Timing
                                                        (45 to 55 %)
skew of the six output cells and buffers,  0.2          assumed, one bank, same cells, one clock net
with jitter
setup at the pins                          1.33         1.53 - 0.2
hold at the pins                           1.33         3.6 - 2.07 - 0.2
=========================================  ===========  ================================================

The transmit budget is met with 0.13 on each side. It holds for any real tap
from 19.5 to 30.5 ps, a range that contains the 21.9 to 29.1 ps for which the
link delay lines work (Link inputs). The tap and the duty cycle are assumed
figures, to be checked in the data sheet or measured on the board. Run 7
sent the clock from the 90 degree ``CLKOS`` and kept 1.0 against 1.2 after the
PLL's phase and duty-cycle errors. That output of the Ethernet PLL is no
longer used by the design.

The 25 MHz oscillator must hold 125 MHz within 100 ppm at the PLL output
(specification, Register bus).

SPI flash
^^^^^^^^^

The engine runs on the Ethernet clock. ``USRMCLK`` is high for four
Ethernet cycles and low for four (15.625 MHz), and ``flash_mosi`` changes on
the cycle that drops the clock. The select, the data and the clock leave
through two registers each, two Ethernet cycles behind the engine. The last
select and data registers are the output registers of their own I/O cells, so
no route follows them. The last clock register drives ``USRMCLK`` through a
route of the fabric. ``flash_miso``
is sampled by an input register in its own I/O cell three cycles before the
clock falls at the pin, 40 ns after the flash shifted the bit out, and the
engine shifts that sample in on the next cycle.
``flash_cs_n`` falls
four cycles before the first rising clock and rises four cycles after the last
falling clock.

==========================================  ============  ===============================================
Figure                                      Value         Source
==========================================  ============  ===============================================
register to ``flash_mosi`` and              3.01-3.54     device database (``OREG`` clock to output,
``flash_cs_n`` pads                                       LVCMOS33 buffer)
register to the configuration clock pin     0.38-13.46    clock to output and buffer as above, a route
                                                          of at most 8 to ``USRMCLK``, and ``USRMCLK``
                                                          0 to 5, assumed, not in the database
``flash_miso`` pad to its input register    0.96-1.06     device database, dedicated wire
input register setup and hold               0.378, 0.285  device database, ``IOLOGIC`` ``IREG``
board trace, each way                       0 to 1        assumed
read clock (command 0x03)                   50 MHz        assumed, 3.3 V 128 Mbit SPI NOR flash
data setup and hold at the flash            2, 5          assumed, 3.3 V 128 Mbit SPI NOR flash
clock low to output valid, output hold      8, 0          assumed, 3.3 V 128 Mbit SPI NOR flash
select setup, select hold, select high      5, 5, 50      assumed, 3.3 V 128 Mbit SPI NOR flash
==========================================  ============  ===============================================

==========================================  ======================================  =========
Check                                       Arithmetic                              Margin
==========================================  ======================================  =========
``flash_mosi`` setup at the flash           32 + 0.38 - 3.54 - 1 - 2                25.8
``flash_mosi`` hold at the flash            32 + 3.01 - 13.46 - 1 - 5               15.6
select setup before the first clock         32 + 0.38 - 3.54 - 1 - 5                22.8
select hold after the last clock            64 + 3.01 - 13.46 - 1 - 5               47.6
select high between commands                17 cycles (136) - 50                    86
``flash_miso`` setup at the register        40 - 13.46 - 1 - 8 - 1 - 1.06 - 0.38    15.1
``flash_miso`` hold at the register         24 + 0.38 + 0 + 0.96 - 0.285            25.1
clock rate                                  50 - 15.625 MHz                         34 MHz
==========================================  ======================================  =========

The hold of ``flash_miso`` rests on the three Ethernet cycles between the sample
and the clock edge that shifts the next bit out, and on the positive delays of the
clock's and the data's paths, so ``USRMCLK`` needs no known delay.

MDIO
^^^^

The MDIO master of PHY management is not in the routed design of run 7 either,
and its routes are bounded by the Routed check limit. ``mdc`` is high and low
for 200 each (25 Ethernet cycles), ``mdio`` is driven from the falling edge of
``mdc``, and the PHY's data pass a two-stage synchronizer whose output is
taken on the cycle that raises ``mdc``. The pin is therefore sampled two
Ethernet cycles (16) before ``mdc`` rises.
The buffer's enable (``T``, low to drive) comes from a register of its own
that holds the inverted enable one Ethernet cycle after the master's, so no
gate lies between a register and the pad. The late enable only widens the
time that the master drives its last bit, by 8, and a read's turnaround still
releases the pin about 190 before the PHY may drive it.

========================================  =============  ===============================================
Figure                                    Value          Source
========================================  =============  ===============================================
``mdc`` period, high and low time         400 min, 160   IEEE 802.3, clause 22.2.2.11
                                          min
setup and hold at the PHY                 10, 10         IEEE 802.3, clause 22.3.4
PHY output delay after ``mdc`` rises      0 to 300       IEEE 802.3, clause 22.3.4
register to ``mdc`` and ``mdio`` pads     2.28-10.89     device database and a route of at most 8
``mdio`` pad to its first register        0.96-9.06      device database and a route of at most 8
board trace, each way                     0 to 1         assumed
========================================  =============  ===============================================

==========================================  ======================================  =========
Check                                       Arithmetic                              Margin
==========================================  ======================================  =========
``mdc`` period, high and low time           400, 200, 200                           0, 40, 40
``mdio`` setup at the PHY                   200 - (10.89 - 2.28) - 1 - 10           180.4
``mdio`` hold at the PHY                    200 - (10.89 - 2.28) - 1 - 10           180.4
PHY data at the first register, setup       400 - 16 - 10.89 - 1 - 300 - 1 - 9.06   62.0
PHY data at the first register, hold        16 + 2.28 + 0.96 - 0.269                19.0
==========================================  ======================================  =========

Static signals
^^^^^^^^^^^^^^

``led``, ``phy_reset_n`` and ``programn_n`` carry levels that change at most
once in many microseconds, so they have no timing budget. ``phy_reset_n`` is
low for 10 ms, and ``programn_n`` stays low from 0.52 ms after its write until
the device reloads. The reserved pairs ``link_in[20]`` and ``link_in[21]`` are
only read as levels while ``LINKS`` is 20.

Routed check
^^^^^^^^^^^^

``scripts/io_budget_check.py`` compares a routed design with these budgets
where nextpnr gives the figure. It reads nextpnr's routed JSON and detailed
report and takes its limits from the table below. Every top-level port must
match one of its rules. The check fails on a port that no rule covers, on a
missing or unparsed report, and on any rule below that is broken:

* every link input below ``LINKS`` feeds its ``IDDRX2F`` alone, in its own
  I/O cell, with the delay line's ``LOADN``, ``MOVE`` and ``DIRECTION``
  driven, on the edge and word clocks of its side
* every processor output is driven by an ``ODDRX2F`` in its own I/O cell on
  the edge and word clocks of its side
* ``crossing_clock`` reaches the PLL's ``CLKI`` through no general routing
  wire, and otherwise only the clock monitor's ``DCCA``, which it may reach
  through the fabric
* ``osc_25mhz`` and ``rgmii_rx_clock`` reach only ``DCCA`` and PLL inputs,
  through no general routing wire
* every RGMII receive pin feeds an ``IDDRX1F`` alone, with no input delay, on
  the receive clock, and every transmit pin is driven by an ``ODDRX1F`` on
  the Ethernet clock through its output delay, at tap 0 for the data and
  ``rgmii_tx_ctl`` and at the tap of the table below for ``rgmii_tx_clock``
* each trigger input feeds an ``IDDRX1F`` alone, in its own I/O cell, on the
  core clock and not inverted, with ``Q1`` used and ``Q0`` not, and no input
  delay
* ``busy`` is driven straight from a register of the monitor domain
* once they are built, ``flash_cs_n`` and ``flash_mosi`` are driven by
  rising-edge output registers of the Ethernet domain in their own I/O cells,
  the MDIO outputs and the ``mdio`` buffer's enable are registers of that
  domain, ``USRMCLK`` is driven by one, ``mdio`` feeds a register of that
  domain and ``flash_miso`` feeds a rising-edge input register of that domain
  in its own I/O cell

===========================  ============================================  ========
Row                          Figure checked                                Limit
===========================  ============================================  ========
busy                         route from ``busy_out`` to the output buffer  10 ns
flash clock                  route from the flash clock register to        8 ns
                             ``USRMCLK``
MDIO pins                    route between an MDIO pin's buffer and its    8 ns
                             register
crossing PLL feedback        general routing wires from ``CLKOP`` to       4 wires
                             ``CLKFB``
RGMII transmit clock delay   output delay of ``rgmii_tx_clock``, exactly   72 taps
===========================  ============================================  ========

A pin that is tied to a constant, as the flash and MDIO pins are in run 7, is
listed as not checked with its reason and does not count as a pass. The
static signals and the reserved pairs are listed the same way.

``make io-budget`` runs the check on the four seeds of the last ``make pnr``.
On every seed of run 7, 55 rows passed, none failed and 14 were not checked.
On run 13 (``runs/io-budget.md``) the ``mdio`` enable failed on every seed
through the inverter of a tristate buffer, and the fabric registers of
``event_reset`` and ``flash_miso`` missed the route limits that this table
then had on two seeds. The pin cells described above replace those rows and
limits. They have been packed but not yet placed and routed at full size.

``make io-budget-cases``, which CI runs, feeds the check an excerpt of run 7
seed 1 in which the pin cells of the current design are written as nextpnr
0.11.1 packs them (``pins_built``), and copies of that with one fault planted
each (``tests/cases/io_budget``). The first must pass with every rule and
each copy must be refused for the reason it names and for no other.
