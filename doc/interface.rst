Ingoda-RIP interface
====================

This page gives everything that is seen at the chip's pads, at the lane
partition's ports and in the control registers. It is written to verify
from: every field, every latency that a test relies on, and the outcome
wherever two requests can meet on one resource.

Chip ports
----------

All signal pads are 3.3 V I/O cells of the kit. Outputs drive a 10 pF
board load. Every input is sampled on the rising edge of the clock named
in the table.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Side
     - Function
   * - ``core_clk``
     - in
     -
     - south
     - Core clock, 117.5 MHz (8.51 ns); 25 MHz (40 ns) in scan shift
   * - ``rst_n``
     - in
     - async
     - south
     - Chip reset, active low, asserted asynchronously
   * - ``in_clk``
     - in
     -
     - west
     - Input link clock, 100 MHz, forwarded by the host
   * - ``in_valid``
     - in
     - ``in_clk``
     - west
     - Input link word valid
   * - ``in_data[15:0]``
     - in
     - ``in_clk``
     - west, north
     - Input link word; bits 7:0 are also the scan inputs
   * - ``in_afull``
     - out
     - ``in_clk``
     - west
     - Span FIFO almost full; the host stops starting packets
   * - ``out_clk``
     - in
     -
     - east
     - Output link clock from the print engine, 100 MHz
   * - ``out_clk_fwd``
     - out
     - ``out_clk``
     - east
     - ``out_clk`` forwarded back with the data
   * - ``out_valid``
     - out
     - ``out_clk_fwd``
     - east
     - Output link word valid
   * - ``out_data[15:0]``
     - out
     - ``out_clk_fwd``
     - east, north
     - Output link word; bits 7:0 are also the scan outputs
   * - ``out_pause``
     - in
     - async
     - east
     - Print engine asks for a pause between records
   * - ``spi_sclk``
     - in
     -
     - south
     - SPI clock, 10 MHz, runs only inside frames
   * - ``spi_cs_n``
     - in
     - ``spi_sclk``
     - south
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - ``spi_sclk``
     - south
     - SPI data in
   * - ``spi_miso``
     - out
     - ``spi_sclk``
     - south
     - SPI data out, driven low outside frames
   * - ``test_mode``
     - in
     - static
     - south
     - Test mode: all clock domains on ``core_clk``
   * - ``scan_en``
     - in
     - static
     - south
     - Scan shift enable
   * - ``bist_done``
     - out
     - ``core_clk``
     - south
     - Memory test finished
   * - ``bist_fail``
     - out
     - ``core_clk``
     - south
     - Memory test found a fault in any macro
   * - ``irq``
     - out
     - ``core_clk``
     - south
     - Interrupt, active high, level

``ingoda_core`` has exactly these ports with the same names and
directions. ``ingoda_chip`` holds only the pads and one ``ingoda_core``.

In ``func`` mode ``core_clk``, ``in_clk`` and ``out_clk`` must run without
pause from their first edge after ``rst_n`` rises, and no cycle may be
shorter than the timed period or longer than 1.5 times it. Each FIFO
passes a pointer to the other side one cycle of its own clock before the
macro access that it covers, so a longer cycle can deliver a stale word or
overwrite an unread one.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``core_clk``
     - Operation
   * - ``func``
     - 0
     - 0
     - 8.51 ns
     - Normal operation with all four clocks
   * - ``shift``
     - 1
     - 1
     - 40 ns
     - Eight scan chains from ``in_data[7:0]`` to ``out_data[7:0]``
   * - ``bist``
     - 1
     - 0
     - 8.51 ns
     - Memory test; also the scan capture state

In test mode ``in_clk``, ``out_clk`` and ``spi_sclk`` are replaced by
``core_clk`` at the root of their domains, every domain reset comes
straight from ``rst_n``, and the soft resets of the control register have
no effect. ``test_mode`` may change only while ``rst_n`` is low, with one
exception: after a memory test, ``test_mode`` may fall with ``rst_n`` high
so that the results can be read over SPI. SPI takes no frames while
``test_mode`` is high. ``scan_en`` changes between shift and capture with
``rst_n`` high and ``core_clk`` stopped, because neither test mode times
an edge of it.

Input link
----------

The host sends 16-bit words on ``in_data`` with ``in_valid`` high, one
word per ``in_clk`` cycle at most. Bit 15 of every word is the
packet-start bit. It is 1 in the first word of a packet and 0 in the
others. The first word carries the packet type in bits 14:12. Every word
carries payload in the bits below.

.. list-table:: Packet types
   :header-rows: 1

   * - Type
     - Packet
     - Words
   * - 0
     - Line end
     - 1
   * - 1
     - Span
     - 3
   * - 2
     - Attribute
     - 4
   * - 3
     - Group
     - 2
   * - 4 to 7
     - Reserved: dropped, status bit ``packet_type``
     - 1

The payload of a packet is the bit string P formed by the low 12 bits of
the first word followed by the low 15 bits of each further word, most
significant bit first. A packet of n words therefore has 15n - 3 payload
bits. Unused payload bits are sent as 0 and ignored.

.. list-table:: Payload fields
   :header-rows: 1

   * - Packet
     - Field
     - Bits of P
   * - Line end
     - none
     - P[11:0] unused
   * - Span
     - object
     - P[41:33]
   * -
     - start x
     - P[32:20]
   * -
     - end x (exclusive)
     - P[19:6]
   * - Attribute
     - tag
     - P[56:54]
   * -
     - object
     - P[53:45]
   * -
     - group
     - P[44:41]
   * -
     - alpha
     - P[40:33]
   * -
     - C, M, Y, K
     - P[32:25], P[24:17], P[16:9], P[8:1]
   * - Group
     - group index (1 to 15)
     - P[26:23]
   * -
     - parent (0 for none)
     - P[22:19]
   * -
     - opacity
     - P[18:11]

For example, a span of object 5 from x = 100 to x = 200 is P =
``{9'd5, 13'd100, 14'd200, 6'd0}``, sent as the words ``0x9028``,
``0x0C80``, ``0x3200`` (first word: start bit, type 1, P[41:30]; then
P[29:15] and P[14:0]).

The receiver assembles one packet into one 64-bit span FIFO word, with
the type in bits 63:61 and P left-aligned from bit 60 down, zeros below.
A word with the start bit set while a packet is incomplete drops the
incomplete packet and starts a new one. A word without the start bit and
no packet in progress is dropped. Both set the status bit ``framing``.
After any reset of the input side the receiver therefore drops words until
the next packet starts.

``in_afull`` is high when 16 or fewer span FIFO entries are free, and
during every reset of the input side. The host must start no packet later
than 8 ``in_clk`` cycles after ``in_afull`` rises. A packet that completes
while the FIFO is full is dropped and sets the status bit
``fifo_overflow``.

Band and scanline order
-----------------------

A band is a sequence of group packets, then attribute packets, then the
spans of each scanline in order, each scanline ending with a line end
packet. A scanline with no spans is a single line end packet.

Objects are numbered 0 to 511 in paint order: a higher number is painted
over a lower one. Within a scanline, spans are sent in non-decreasing
start x. A span covers the pixels from start x up to end x - 1.

.. list-table:: Span errors (the span is dropped and the bit is set)
   :header-rows: 1

   * - Status bit
     - Condition, checked in this order
   * - ``span_empty``
     - end x is not greater than start x
   * - ``span_width``
     - end x is greater than the page width
   * - ``span_order``
     - start x is less than the start x of the previous span of the
       same scanline that passed the checks above (a span dropped for
       ``object_overflow`` still counts)
   * - ``object_overflow``
     - sixteen spans already cover start x once every span ending at or
       before start x has been removed

Two spans of the same object that overlap count as two layers.

The first attribute or group packet after a span or line end starts a new
band. The decoder holds it until every run of the old band has been
written into the output FIFO, so no attribute or group write is ever seen
by a run of the old band. If a span was accepted since the last line end,
the decoder first ends that scanline as a line end packet would, and sets
the status bit ``framing``.

An attribute packet writes object n's colour, alpha, tag and group into
every lane's attribute copy. A group packet writes the group's opacity and
parent. A group packet for group 0 writes nothing but still starts a band.
The decoder expands an attribute's group into the path of its
enclosing groups, from the outermost down, using the parents known at that
time, so group packets must precede the attribute packets that name them.
A path deeper than four groups keeps the innermost four and sets the
status bit ``group_depth``. Groups form a tree: a group's members and its
nested groups are contiguous in paint order. Group 0 means no group. The
colour of an object whose attribute was never written is undefined.

Compositing
-----------

Each run is composited over paper (C = M = Y = K = 0). Layers are taken in
paint order. Colour channels and alpha are 8-bit, 255 meaning full. All
arithmetic below is exact integer arithmetic. The blend of an accumulator
``acc`` with weight ``w`` and term ``t`` is

::

   blend(acc, w, t) = min(255, ((255 - w) * acc + t + 255) >> 8)

The limit at 255 matters only in rare nested cases, where the rounding of
the levels below adds up to one step above full (an opaque C = 255, then a
layer of alpha 240 and C = 254 in group 1 of opacity 240, then a layer of
alpha 250 and C = 255 in group 2 of opacity 224 inside group 1, would
give 256).

The group stack has levels 0 to 4. Level 0 holds the paper's CMYK and
needs no alpha. Levels 1 to 4 each hold a premultiplied CMYK and an alpha.
Before each layer, the stack is brought to the layer's path: levels deeper
than the common prefix of the layer's path and the open groups are closed
innermost first, and the layer's remaining groups are opened (a new level
starts at C = M = Y = K = alpha = 0). The layer is then blended into the
deepest open level L, for each colour channel c:

::

   level[L].c     = blend(level[L].c, a, a * s.c)
   level[L].alpha = blend(level[L].alpha, a, a * 255)     (L >= 1)

where s is the layer's CMYK and a its alpha. Closing level L, whose group
has opacity g, into level L - 1:

::

   x                = (g * level[L].alpha + 255) >> 8
   level[L-1].c     = blend(level[L-1].c, x, g * level[L].c)
   level[L-1].alpha = blend(level[L-1].alpha, x, x * 255)   (L - 1 >= 1)

At the end of the run every open level is closed, and level 0 is the
run's CMYK. The run's tag is the tag of its last layer, and 0 for a run
with no layer. A run with no layer is paper. For example, an opaque object
(a = 255) in group 2 (opacity 128) inside group 1 (opacity 128) with C =
200 gives C = 200 at level 2, 100 at level 1 and 50 at level 0.

Output link
-----------

Each run gives one 48-bit record:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47:35
     - length - 1 (length 1 to 8192 pixels)
   * - 34:32
     - tag
   * - 31:24, 23:16, 15:8, 7:0
     - C, M, Y, K

Records of one scanline are in x order, and their lengths add up to the
page width exactly. A run from x = 0 to the first edge and a run from the
last edge to the page width are always sent, as paper where no object
covers them, so a blank scanline gives one paper record of the full
width. Neighbouring records of one scanline with equal CMYK and tag are
merged into one. Records never merge across a scanline end.

A record is sent as three words in three consecutive ``out_clk`` cycles
with ``out_valid`` high: bits 47:32, then 31:16, then 15:0. Words change
after the rising edge of ``out_clk`` and are sampled by the print engine
on the next rising edge of ``out_clk_fwd``. At the pins a word is valid
from 5.5 ns to 9.0 ns after the rising edge of ``out_clk_fwd`` that
launched it (output delays of 4.5 ns max and 1.0 ns min), so the print
engine's receiver must have a setup time of at most 4.5 ns and a hold
time of -1.0 ns or less at its pins. ``out_pause`` is honoured only
between records. The chip starts no record later than 3 ``out_clk``
cycles after ``out_pause`` rises, so the print engine must accept the
record in progress and at most one more. ``out_valid`` is low during every
reset of the output side. A reset by ``rst_n`` can cut a record, and the
print engine discards a partial record when ``out_valid`` falls before its
third word. Soft resets never cut a record.

SPI and registers
-----------------

SPI runs in mode 0 (``spi_mosi`` sampled on the rising edge of
``spi_sclk``, ``spi_miso`` changed on the falling edge), most significant
bit first, at up to 10 MHz. A frame is 32 bits long: an 8-bit command
(bit 7: 1 for read, 0 for write; bits 6:0 the register address), 8
turnaround bits, and 16 data bits. A write takes effect after the 32nd
rising edge. In a read frame ``spi_miso`` is 0 during the command and the
turnaround, and carries the register in the last 16 bits. A frame cut
short by ``spi_cs_n`` rising has no effect. The shift logic is reset by
``rst_n`` and by ``spi_cs_n`` high, so a frame may start at any time
after ``rst_n`` rises. ``core_clk`` must run during frames.

.. list-table:: Registers (16 bits)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0x1D00 + LANES
     - Chip identifier and lane count in bits 3:0
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - Bit 0 ``in_reset``, bit 1 ``core_reset``, bit 2 ``out_reset``;
       bits 15:3 read 0
   * - 0x02
     - ``PAGE_WIDTH``
     - RW
     - 8192
     - Page width in pixels, bits 13:0
   * - 0x03
     - ``STATUS``
     - RW1C
     - 0
     - Sticky error bits, below; bits 15:8 read 0
   * - 0x04
     - ``IRQ_ENABLE``
     - RW
     - 0
     - One enable per ``STATUS`` bit; bits 15:8 read 0
   * - 0x05
     - ``BIST_STATUS``
     - RO
     - 0
     - Bits 7:0 per-macro fail, bits 13:8 read 0, bit 14 done, bit 15 any fail
   * - 0x06
     - ``LINE_COUNT``
     - RO
     - 0
     - Scanlines written into the output FIFO, modulo 65536

Other addresses read 0 and ignore writes. A write of ``PAGE_WIDTH``
outside 1 to 8192 is ignored. A new page width takes effect at the next
scanline start. ``irq`` is high while any ``STATUS`` bit and its enable
are both 1.

.. list-table:: ``STATUS`` bits
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``object_overflow``
     - a 17th span would overlap
   * - 1
     - ``span_order``
     - a span starts left of the previous one
   * - 2
     - ``span_empty``
     - a span has end x not above start x
   * - 3
     - ``span_width``
     - a span ends beyond the page width
   * - 4
     - ``fifo_overflow``
     - a packet arrives while the span FIFO is full
   * - 5
     - ``framing``
     - a packet is cut, a stray word arrives, or spans end without a
       line end
   * - 6
     - ``group_depth``
     - a group path is deeper than four
   * - 7
     - ``packet_type``
     - a reserved packet type arrives

Writing 1 clears a ``STATUS`` bit. A bit that is set by an event in the
same cycle as its clear stays set.

``BIST_STATUS`` bit k is macro k: the lanes' attribute macros first
(lane 0 to LANES - 1), then the span FIFO's macros 0 and 1, then the
output FIFO's macros 0 and 1.

Release 1.1: line-target interrupt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tables above are release 1.0. Release 1.1 adds a compare register, so
that ``irq`` can tell firmware that a chosen scanline has been written into
the output FIFO. Everything not named here, the SPI frame, ``ID`` and the
other registers included, is unchanged, and firmware written for release
1.0 sees no difference unless it writes 1 to ``IRQ_ENABLE`` bit 8, which a
1.1 part keeps and a 1.0 part reads as 0. ``ID`` still reads
0x1D00 + LANES, and the compare starts disarmed, so ``STATUS`` bit 8 stays
0 unless ``LINE_TARGET`` is written.

.. list-table:: Registers new or changed in release 1.1
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x03
     - ``STATUS``
     - RW1C
     - 0
     - Bits 7:0 as in release 1.0; bit 8 ``line_target``; bits 15:9 read 0
   * - 0x04
     - ``IRQ_ENABLE``
     - RW
     - 0
     - Bits 7:0 as in release 1.0; bit 8 enables ``line_target``; bits
       15:9 read 0
   * - 0x07
     - ``LINE_TARGET``
     - RW
     - 0
     - Scanline to signal, 16 bits; a write arms the compare
   * - 0x08
     - ``REVISION``
     - RO
     - 1
     - Design revision (release 1.0 reads 0 here, as at every unused
       address)

``LINE_TARGET`` and the compare's arming are cleared by ``rst_n`` only;
``CONTROL.core_reset`` leaves both as they are. The compare works on
``core_clk`` and, in each cycle, looks at the count as it stands at the
end of that cycle, that is ``LINE_COUNT`` after any increment in the same
cycle. While the core reset is held the count is 0, and the formatter's
line-done strobe, which is cleared by the same reset, never increments it.

- A write of ``LINE_TARGET`` stores the target and arms the compare. If the
  new target equals the count at the end of the write's cycle, the write
  sets ``STATUS.line_target`` at once and the compare is disarmed again.
- While the compare is armed, the first increment of ``LINE_COUNT`` that
  makes the count equal to ``LINE_TARGET`` sets ``STATUS.line_target`` and
  disarms the compare. Later increments do not set the bit again until
  ``LINE_TARGET`` is written again.
- A target that the count has already passed is reached only after the
  count wraps from 65535 to 0. Firmware that cannot wait for the wrap
  reads ``LINE_COUNT`` back after writing ``LINE_TARGET``.
- A core reset clears the count and never sets the bit by its clear; the
  target and the arming stay. With a target of 0 still armed, the next
  increments run 1, 2, ..., so the bit is set after the count wraps.
- ``irq`` is high while any of ``STATUS`` bits 8:0 and its enable are both
  1, as for the other bits.

Outcome of every same-cycle case:

.. list-table:: Same-cycle cases of the line-target compare
   :header-rows: 1

   * - In one cycle
     - Outcome
   * - ``LINE_TARGET`` write and an increment
     - The new target is compared with the count after the increment:
       equal sets the bit and leaves the compare disarmed; otherwise the
       compare is armed with the new target. The old target is not
       compared in that cycle.
   * - ``LINE_TARGET`` write equal to the count, no increment
     - Sets the bit at once; the compare ends disarmed.
   * - ``LINE_TARGET`` write one behind the count
     - Armed; the bit is set by the 65,535th increment after the write,
       when the count wraps round to the target.
   * - ``LINE_TARGET`` write while armed
     - The new target replaces the old one (and may set at once, as
       above).
   * - Increment reaching the target and a ``STATUS`` write of 1 to bit 8
     - The bit stays set (an event wins over its clear, as for bits 7:0);
       the compare is disarmed.
   * - Increment and the start of a core reset
     - The increment is taken at the clock edge (and may set the bit), and
       the reset clears the count after it.
   * - ``LINE_TARGET`` write while a core reset holds the count
     - Compared with 0: a target of 0 sets the bit at once, any other
       target arms the compare.
   * - ``LINE_TARGET`` write and a ``CONTROL`` write
     - Cannot happen: the registers take one SPI write at a time.
   * - ``rst_n`` low
     - Target 0, compare disarmed, bit 0, enable 0.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Port held off meanwhile
     - Minimum length
   * - ``rst_n`` low
     - everything but the lanes' attribute copies, including the registers
       and the memory test results
     - ``in_afull`` high, ``out_valid`` low, ``spi_miso`` low
     - 40 ns
   * - ``CONTROL.in_reset``
     - input link receiver and the span FIFO (both sides)
     - ``in_afull`` high
     - held until cleared by a later write
   * - ``CONTROL.core_reset``
     - decoder, edge engine, run builder, group table, lanes, formatter,
       ``LINE_COUNT``, both FIFOs (both sides) and the input receiver
     - ``in_afull`` high, ``out_valid`` low
     - held until cleared by a later write
   * - ``CONTROL.out_reset``
     - output link and the output FIFO (both sides)
     - ``out_valid`` low
     - held until cleared by a later write

A FIFO is cleared from both sides whenever either side is reset, and what
it held is lost. A soft reset of the output side waits for the record in
progress to end before it takes hold. It loses only what the output FIFO
held: the formatter keeps working, and every run that it writes after the
output side is released reaches the output link, a run that continues the
record open at the reset in a new record that holds the whole of it.
Releases 1.0 and 1.1 can lose that open record and every run that merges
into it after the reset. The soft resets are held as long as
their bit is 1. Because two SPI frames are at least 3.2 us apart, every
soft reset lasts longer than every handshake and synchronizer that it
clears. The span FIFO's read side, the output FIFO's write side and the
core are released within 4 ``core_clk`` cycles of the reset ending, and
the link sides within 4 cycles of their own clock. ``rst_n`` must be low
for at least 40 ns, which is four cycles of the slowest clock that it
clears. Clocks need not run during ``rst_n``.

No reset clears the lanes' attribute copies. ``rst_n`` and
``CONTROL.core_reset`` clear the group and parent tables (every opacity 0,
no parent), so the host sends a band's group and attribute packets again
after either. Each side leaves ``rst_n`` on its own clock, so the input
side can take packets before ``core_clk`` starts, and they wait in the
span FIFO. Records carry no scanline mark, so after a soft reset that cuts a
scanline the print engine finds the next scanline start only after
``CONTROL.core_reset``, whose first record starts a scanline.

Memory test
-----------

In ``bist`` mode the memory test starts 4 ``core_clk`` cycles after
``rst_n`` rises, from a synchronized copy of ``rst_n``. It runs March C-
on every macro at once, raises ``bist_done`` and drives ``bist_fail`` as
the OR of the per-macro results. Both stay until the next reset.
``bist_done`` and ``bist_fail`` are 0 in ``func`` mode unless a test has
run since the last reset. The per-macro results can be read from
``BIST_STATUS`` after ``test_mode`` falls.

Lane partition ports
--------------------

All lane ports are on ``clk`` (the core clock). Every input is registered
inside the lane and every output leaves from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``, ``test_mode``
     - in
     - Core clock, core pipeline reset (synchronized), test mode
   * - ``snap_valid``
     - in
     - A run is handed to this lane this cycle
   * - ``snap_objects[143:0]``
     - in
     - Object numbers in paint order, entry i in bits 9i+8:9i
   * - ``snap_count[4:0]``
     - in
     - Number of valid entries, 0 to 16
   * - ``snap_seq[3:0]``
     - in
     - Sequence number of the run
   * - ``snap_ready``
     - out
     - The lane has a free snapshot buffer
   * - ``attr_write``, ``attr_addr[8:0]``, ``attr_data[63:0]``
     - in
     - Write of one attribute word into the lane's copy
   * - ``grp_index[3:0]``
     - out
     - Group whose opacity the lane requests (0: none)
   * - ``grp_opacity[7:0]``
     - in
     - Opacity of ``grp_index`` from the previous cycle
   * - ``res_valid``, ``res_seq[3:0]``, ``res_cmyk[31:0]``, ``res_tag[2:0]``
     - out
     - Result of one run
   * - ``bist_run``
     - in
     - Start the memory test of the lane's macro (level)
   * - ``bist_done``, ``bist_fail``
     - out
     - Memory test finished, fault found
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - Scan segments, one per chain; stitched after synthesis

The attribute word is C in bits 31:24, M 23:16, Y 15:8, K 7:0, alpha
39:32, the group path 55:40 (left-aligned: the outermost group in 55:52, the
next in 51:48 and so on, unused levels below the innermost group 0) and the tag 58:56. Bits 63:59 are 0.

``snap_ready`` falls in the cycle after a ``snap_valid`` that fills the
lane's second buffer, so the run builder counts its own hand-overs and
never sends a run to a lane without a free buffer. The decoder never
writes the attribute copy while any lane holds a run. If it did, the
write would take the macro's port and the lane's read in that cycle would
return the written word.
