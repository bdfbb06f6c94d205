Ingoda-RIP specification
========================

Ingoda-RIP flattens span lists for a printer's raster path. The host
streams a band over the input link: first the groups and attributes of up
to 512 objects, then the spans of each scanline sorted by start x. The
chip finds every x at which the set of covering objects changes,
composites the objects of each run in paint order over paper, and sends
48-bit run-length records (length, CMYK, tag) to the print engine over the
output link. It is a full chip in IHP SG13G2 with a 72-pad ring, timed at
117.5 MHz (8.51 ns) at the slow corner (1.08 V, 125 C, 5% OCV, 0.26 ns
setup uncertainty) and checked for hold at the fast corner as well.

Ports, packet formats, registers, resets and the compositing arithmetic
are given in the interface specification (Ingoda-RIP interface). This page
describes how the chip meets them.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Contents
   * - chip
     - ``ingoda_chip``
     - pad ring and ``ingoda_core``
   * - core
     - ``ingoda_core``
     - every unit but the pads (a module, not hardened)
   * - lane
     - ``ingoda_lane``
     - one compositing lane and its attribute SRAM, hardened once and
       placed LANES times

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Work
   * - link receiver
     - ``in_link``
     - ``in_clk``
     - captures words, assembles one packet per 64-bit FIFO word, drives
       ``in_afull``
   * - span FIFO
     - ``span_fifo``
     - ``in_clk`` / ``core_clk``
     - two 512x32 two-port macros side by side, Gray pointers
   * - packet decoder
     - ``decoder``
     - ``core_clk``
     - attribute and group writes, span checks, band barrier
   * - edge engine
     - ``edge_engine``
     - ``core_clk``
     - one edge a cycle; active sets by end x and by paint order
   * - run builder
     - ``run_builder``
     - ``core_clk``
     - runs from 0 to the page width, dispatch to lanes, lengths
   * - group table
     - ``group_table``
     - ``core_clk``
     - 16 x 8-bit opacity table, one read port per lane
   * - lane
     - ``ingoda_lane``
     - ``core_clk``
     - attribute reads, blend of one layer a cycle, group stack
   * - output formatter
     - ``formatter``
     - ``core_clk``
     - run order, record writes, merges within a scanline
   * - output FIFO
     - ``out_fifo``
     - ``core_clk`` / ``out_clk``
     - two 512x32 two-port macros side by side
   * - output link
     - ``out_link``
     - ``out_clk``
     - three words a record, ``out_pause``, forwarded clock
   * - control
     - ``spi_slave``, ``regs``
     - ``spi_sclk`` / ``core_clk``
     - SPI frames, registers, interrupt
   * - memory test
     - ``bist_ctrl``, ``bist_collar``
     - ``core_clk`` and each port's clock
     - March C- of every macro at once
   * - clocks and resets
     - ``clock_reset``
     - all
     - test clock muxes, reset synchronizers with test bypass

Macros, clock gates, clock muxes and synchronizers sit behind wrappers
(``sram_attr``, ``sram_fifo``, ``clock_gate``, ``clock_mux``,
``sync_bit``, ``reset_sync``), so that the flow and the sign-off find them
by name.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
     - Port A
     - Port B
   * - ``u_lane[k].u_attr``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - attribute copy k
     - ``core_clk``
     -
   * - ``u_span_fifo.u_ram[0..1]``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - span FIFO, bits 31:0 and 63:32
     - write, ``in_clk``
     - read, ``core_clk``
   * - ``u_out_fifo.u_ram[0..1]``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - output FIFO, bits 31:0 and 63:32
     - write, ``core_clk``
     - read, ``out_clk``

No logic is added on a macro's functional address, data, enable or
read-data pins: each input is driven by a flip-flop through buffers or
delay cells only, and each read-data pin feeds a flip-flop in the same
way. Byte masks and ``*_DLY`` are tied high. The memory test uses only the
macros' own BIST ports, and each port's ``*_BIST_CLK`` is tied to the
same net as its ``*_CLK``.

Pipeline
--------

Link receiver and span FIFO. The receiver captures each link word in
registers beside the pads and assembles a packet in a 64-bit register,
which it offers to the span FIFO in the cycle after the packet's last word
has been assembled. A start word clears the fields below its own, so the
unused payload bits are always 0. Framing errors and packets that find the
FIFO full are counted in the ``in_clk`` domain and reach ``STATUS``
through a toggle handshake each, which merges events that arrive while one
is in flight. The FIFO's write side counts used entries against the
synchronized Gray read pointer and registers its full and almost-full
flags, so ``in_afull`` comes straight from a flip-flop. The read side
issues reads ahead into a four-word queue, counting the reads still in the
macros, so the decoder sees a first-word-fall-through stream at one word
per cycle although a macro read takes three cycles. The queue holds words
that have already left the macros, so the FIFO holds up to 516 packets and
``in_afull`` counts only the 512 macro entries.

Decoder. The decoder reads one span FIFO word per cycle. Spans are checked
in the order that the interface gives, against the page width that the
decoder samples at the first span or line end of each scanline, and are
passed to the edge engine with the line ends through one item register. A
span that the edge engine later drops as a 17th overlap still counts as
the previous accepted span in the order check of the spans after it,
because the decoder has already passed it on. Attribute packets are
written into every lane's copy at once, with the group expanded into its
path from a 16-entry parent table kept in the decoder. The walk takes two
parents a cycle, so the attribute word reaches the lanes' ports two cycles
after its packet is taken. Group packets write the parent table and, a
cycle later, the group table. A group packet for group 0 writes nothing,
because group 0 means no group, but it still starts a band.

Band barrier. The decoder counts the line ends that it sends. The line end
travels through the edge engine and the run builder to the formatter,
which counts it back once the scanline's last record is in the output
FIFO. At the first attribute or group packet after a span or line end,
the decoder stops until the two counts are equal. All runs of the old band
have then left the lanes, so an attribute write can never meet a lane read
and the group table never changes under a run. A span still entering the
edge engine's sets is covered too, because its line end is behind it.
Both counts are 6 bits wide, more than the line ends that can be in
flight behind 16 outstanding runs and the edge engine's queue.

Edge engine. Two sorted sets of 16 entries: one by end x (with the
object), one by object number (paint order). In each cycle it compares the
pending span's start x with the head of the end set and takes the earlier
edge, ends first at equal x. A start is inserted into both sets and an end
is deleted from both, with the key compared against all 16 entries at
once. The pending start and the head compare are registered a cycle ahead,
so the loop holds one compare, one thermometer code and one mux level. At
a line end, the remaining ends are taken in order and then the line end
itself. Each edge is passed on with its x and a flag that says whether it
is the last edge at this x. For an end the engine knows this from the next
end and the pending start. A start is taken only once the item behind it
(the next span or the line end) has reached the engine's three-item
queue, which tells whether another start follows at the same x. A start
that finds all 16 entries in use is dropped with the status bit
``object_overflow`` and is still passed on as an edge at its x, so the
run at that x keeps its last-edge flag.

Run builder. A run opens at x = 0 at every scanline start and at the x of
every last edge, and closes at the next such x or at the page width. Its
object set is the paint-order set after the last edge at its x. Runs of
zero length are never opened, so a scanline whose first edge is at x = 0
has no paper run ahead of it, and an edge at the page width opens none.
The run builder loads its snapshot registers as soon as the run opens and
hands them to a lane in the same cycle if one is free, or later. It sends
the run's length to the formatter when the run closes, with a flag on the
last run of a scanline. The edge engine waits only while the snapshot
registers hold a run that no lane has taken yet, so its stall comes from
registers and not from the lane choice. When the first edge of a scanline
lies above 0 and is also the last at its x, the paper run and the edge's
own run take one cycle each. Sequence numbers are 4 bits, and at most 16
runs are outstanding between the snapshot load and the formatter's write,
so a lane never waits to hand over a result. Lanes are chosen in a fixed
round-robin order among those with a free buffer. A lane that was sent a
run in either of the two previous cycles is not offered another, so
``snap_ready`` may lag a hand-over by up to two cycles.

Lane. The lane holds two snapshot buffers, so the next run is loaded
while the current one blends, and a buffer is freed as soon as its last
object has been read. A run that reaches an idle lane is read straight
from the snapshot bus in its hand-over cycle. The lane issues one
attribute read a cycle and registers the read data at the macro's pins.
Read layers wait in a three-entry queue while the blend stage is busy with
closes, and a read is issued only if everything in flight fits in that
queue. A sequencer compares each layer's group path with the open groups
and requests the opacity of each newly opened group from the group table,
innermost group first and one request a cycle. A layer is blended only
after its own last request has left, so a layer that opens m groups and
closes k waits max(0, m - 1 - 2k) cycles. The multiply ``a * s`` is
registered a stage ahead of the blend, so the loop holds one 8 x 8
multiply, the add and the rounding in one compressor tree:
``((255 - w) * acc + t + 255) >> 8``. A group close scales the closed
level by its opacity in one cycle and blends it into the enclosing level
in the next, so a run of n layers with k closes takes n + 2k cycles. The
opacity of a group is requested when its first member is read and is
registered before its close is due, which an assertion in the lane checks.
Each level has two opacity registers, because a group's opacity can arrive
while the previous group at the same level still waits for its close. An
eight-layer run without groups gives ``res_valid`` 13 cycles after its
``snap_valid``.

A close can round a channel up to 256, so the lane clamps every blend
result at 255. For example, an opaque object with C = 255, then an object
in group 1 (opacity 240) with alpha 240 and C = 254, then an object in
group 2 (opacity 224, inside group 1) with alpha 250 and C = 255 give
C = 256 in exact arithmetic and 255 from the lane.

Formatter. Results from the lanes enter a 16-entry buffer indexed by
sequence number, and each length enters it under the sequence number that
the run builder sends with it. When the oldest run has both, it passes a
candidate register and a write stage, and its record is written into the
output FIFO at once. If it equals the previous record of the same
scanline in CMYK and tag, the unpublished entry is rewritten with the
summed length instead. The write pointer is published to the ``out_clk``
side only when a record differs from the one before it or the scanline
ends. When a differing record enters the write stage, the formatter
publishes what has been written so far, which may include the previous
record's write in that cycle, so the new entry stays unpublished and open
to a merge. A merge therefore never changes a record that the output link
may read. The formatter counts the line ends back as their records are
written, for the band barrier and for ``LINE_COUNT``.

Output FIFO and link. A record write takes a new entry, or with
``record_same`` rewrites the entry written last at its own address. Only
the published pointer crosses to ``out_clk``, and ``record_full`` counts
unpublished entries as used. The read side works like the span FIFO's with
a queue of two records, which is enough for one record every three
``out_clk`` cycles. The output link takes a record from the queue only
between records, keeps its low 32 bits, and drives the three words from
the registers at the pads in consecutive cycles. ``out_clk_fwd`` is driven
by a mux cell whose select is the output registers' clock and whose data
pins are tied, so the forwarded clock leaves through a clock-to-output arc
like the data does.

Control. The SPI slave counts the rising edges of a frame. After the
command, a read raises a request that ``regs`` synchronizes. ``regs``
loads the addressed register into a holding register and raises its
acknowledge in the same cycle, and the slave loads that word into its
shift register at the 16th rising edge, and only if it has seen the
synchronized acknowledge. The handshake takes at most 3 ``core_clk``
cycles and 2 ``spi_sclk`` edges of the 8 turnaround bits, but
``core_clk`` must run during frames. A complete write frame toggles a
request at the 32nd rising edge, with the address and data in registers
that only ``rst_n`` clears, so ``spi_cs_n`` may rise right after the last edge. ``regs``
captures them at the synchronized toggle and writes in the next cycle.
``PAGE_WIDTH`` checks the whole 16-bit value, so a write of 0x4005 is
ignored rather than taken as 5.

Budgets
-------

Throughput. Sixteen overlapping objects cost sixteen blend cycles in one
lane, so four lanes give one run every four cycles, provided that a lane
starts its next run in the cycle after the last blend of the current one.
Each run of this case also needs one new span (two edges), and a span
packet of three link words takes 30 ns, 3.5 core cycles. The output link
carries a record every 30 ns. We read the target of one run every four
cycles as sixteen ungrouped objects. A run of sixteen layers with k group
closes takes (16 + 2k + w) / LANES cycles, where w is the wait of the
layers that open several groups (Lane), so two nested groups give
(16 + 4 + 1) / 4 = 5.25. The grouped throughput run reports its own
figure.

Edge latency. From the cycle in which the edge engine takes an edge to the
cycle in which the record of the eight-layer run that opens at that edge
is first written into the output FIFO, with a free lane:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - edge engine take and last-edge flag
     - 1
   * - run builder dispatch
     - 1
   * - lane snapshot register, attribute address, read, read register
     - 3
   * - multiply stage, eight blends, result register
     - 10
   * - lane result register to formatter buffer, record write
     - 3
   * - total (target at most 21)
     - 18

The edge engine takes the edge in cycle T and registers it with its
last-edge flag, the run builder loads the snapshot in cycle T + 1, and the
lane sees ``snap_valid`` in cycle T + 2. A result whose ``res_valid`` is
high in cycle R enters the formatter's buffer at the end of R, reaches the
candidate register in R + 1 and the write stage in R + 2, and is written
in R + 3 if the output FIFO has room.

The testbench cannot see inside the chip, so it measures this in ``bist``
mode, where every domain runs on ``core_clk`` and every crossing has a
fixed latency. It subtracts the front latency F (from the core clock edge
that samples the last link word of the packet behind the span to the edge
engine's take, because a start waits for that packet) and the back
latency B (from the record write to the edge that drives the record's
first word onto ``out_data``) from the time between the two pins. F is
10 and B is 8, both measured on internal signals by ``make latency``. The
bench reports 21 cycles for the latency case, three more than the
pipeline's 18, because the record before the measured one is published
only when the measured record differs from it, and its three words are
still on the output link when the measured record's B would start. The
figure is therefore an upper bound, and ``make latency`` gives the
pipeline's own 18 cycles (take at T, ``snap_valid`` at T + 2, the record
written at T + 18).

Link latency. In ``bist`` mode the span FIFO raises ``packet_valid`` with
the eighth edge after the one that samples a packet's last link word: one
edge each for assembly, the macro's write registers, the read request, the
macro read, the read data register and the read queue, and two for the
pointer synchronizer. The decoder can take the packet at the ninth edge,
and its own cycles complete F. The decoder registers the packet as an
item in the cycle that it takes it, and the edge engine takes a start two
cycles after the decoder has taken the packet behind it. B is 8 cycles,
so a record that is written and published in cycle n has its first word
on ``out_data`` from the edge at the end of cycle n + 7 (the published pointer's register, two
synchronizer stages, the read request, the macro read, the read data
register, the read queue and the link's output register). A record
published later than it was written counts from its publish.

Memory read. The macros' clock-to-output is 6.5 ns at the slow corner,
which leaves about 1.2 ns of the period after uncertainty and derate.
Every read-data pin therefore feeds a flip-flop placed beside it, and
every macro clock pin, link-side ports included, is clocked about 1.0 ns
ahead of the registers around it. The same lead covers most of the hold
requirement of up to 1.05 ns on the macros' data pins at the slow corner.
Hold repair covers the rest with buffers and delay cells.

Memory test. March C- is ten operations per word: (w0), up (r0, w1), up
(r1, w0), down (r0, w1), down (r1, w0), (r0). With one operation a cycle
over 512 words that is 5,120 cycles. A collar takes 5,126 cycles from its
run input to its done flag, with one cycle to switch the macro to its BIST
pins and the drain of the last compare. The controller starts the collars
4 cycles after ``rst_n`` rises and registers the result one cycle after the
last collar is done, against the limit of 12,000.

Span FIFO threshold. ``in_afull`` rises with 16 entries free. The host
may start packets for 8 ``in_clk`` cycles after it rises, its own
synchronizer included, and with at least one word per packet that is at
most 8 packets, plus one that completes from words already on the link.
The write side sees the read pointer late, so it never undercounts the
free space, and the 16 entries leave room for the pointer crossing too.

Output pause. ``out_pause`` passes a two-flop synchronizer on ``out_clk``
and is read only between records, so after it rises the chip may finish
the record in progress and begin one more. The print engine must accept 6
words after raising ``out_pause``.

Resets. ``rst_n`` is asserted asynchronously in every domain and released
through a two-flop synchronizer per domain. The reset of a domain also
clears the synchronizers that it shares with the other side of each FIFO,
so no stale pointer survives. 40 ns is four cycles of the slowest clock
that ``rst_n`` clears (``in_clk`` and ``out_clk`` at 10 ns), enough for
the input receiver and the output link to see the reset even if they
sample it only on a clock edge. The SPI shift logic is reset by
``rst_n`` and by ``spi_cs_n`` high, so that the first frame after a reset
loses no bit.

Soft resets. ``regs`` loads one register for each side with ``CONTROL``
(input side, core, output side), so that no reset request is an OR of
bits that could glitch. ``test_mode`` holds them off, and each is asserted
asynchronously into the reset synchronizers of its domains. The input side
and the core take their resets at once. The output side waits for a record
boundary. Its request passes a two-flop synchronizer on ``out_clk`` and
stops the link from starting another record, and the ``out_clk`` side
(link and FIFO read side) enters reset only in the cycle after the link
has driven ``out_valid`` low. The FIFO's write side follows once that has
been synchronized back to ``core_clk``, and ``record_full`` is high in the
meantime, so neither side ever sees the other's pointer jump to 0 while it
runs. When the bit is cleared, the write side is released 2 ``core_clk``
cycles later and the ``out_clk`` side within 4 ``out_clk`` cycles.

Size and lane count
-------------------

``LANES`` (``ingoda_pkg``) sets the number of lane copies and of attribute
macros. It may be 3 to 5, and the plan was to choose the value that brings
the chip nearest 30,000 standard cells. The first synthesis of the full RTL
(the flow's Yosys, ABC in area mode, every flop with its reset; buffers,
tie cells, macros and pads aside, counted by ``scripts/count_cells.py``)
gave these counts (RTL of commit aac7c90):

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
   * - ``ingoda_lane``, one copy
     - 9,098
   * - ``ingoda_chip`` without the lanes
     - 20,438
   * - total at LANES = 3
     - 47,732
   * - total at LANES = 4
     - 56,830
   * - total at LANES = 5
     - 65,928

No lane count reaches 30,000, and three lanes would come nearest. Three
lanes, however, give one run every 16 / 3 = 5.3 cycles for sixteen
ungrouped objects, against the required one run every four cycles. We
therefore keep ``LANES = 4``, the smallest count that meets the
throughput, and the chip is about 1.9 times the planned size. The lane
(9,098 cells against an estimate of 4,300) owes most of its size to the
blend stage's eleven 8 x 8 multipliers and five stack levels, and the chip
level (20,438 against 13,000) to the edge engine's two 16-entry sets and
the formatter's 16-entry buffer, which every lane can write in the same
cycle.

RTL freeze and outline
----------------------

The RTL is frozen at commit aac7c90, the last change to ``rtl/``. The
chip's outline follows from it at 56% starting utilization: 2,198,581 um2
of standard cells with scan and of SRAM over a core of 1981.44 um by
1980.72 um, on a die of 2704.80 um square. The floorplan description
(Ingoda-RIP floorplan, section "Chip outline") gives the table and the
rounding. From now on an RTL change needs a reason from a report, a
review or a failing test, and the README names it with its commit.

Routing layers
--------------

Signal and clock wires use Metal1 to Metal5 at both levels; TopMetal1 and
TopMetal2 carry the supply grid and the pad ring. The lane's sign-off
judges that rule with its routing check (top layer Metal5). At the chip,
every signal port is the bond pad of its pad cell on TopMetal2, which
bonding needs, and the routing check counts ports, so the chip's limits
hold only the top supply layer there, and ``make top-layer`` is the chip's
measurement of the signal-layer rule: no signal or clock wire above
Metal5, and every port pin above it wholly on its own bond pad (Ingoda-RIP
own checks, section "Top routing layer"). The chip's die area is a goal of
at most 7,316,000 um2, the 2704.80 um square die above.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Source port
     - Period
     - Contents
   * - ``core_clk``
     - ``core_clk``
     - 8.51 ns (40 ns in ``shift``)
     - core units, lanes, FIFO core-side ports, memory test
   * - ``in_clk``
     - ``in_clk``
     - 10 ns
     - receiver, span FIFO write port
   * - ``out_clk``
     - ``out_clk``
     - 10 ns
     - transmitter, output FIFO read port
   * - ``out_clk_fwd``
     - generated on port ``out_clk_fwd``
     - 10 ns
     - forwarded clock, reference of the output budget
   * - ``spi_sclk``
     - ``spi_sclk``
     - 100 ns
     - SPI shift register only

The four source clocks are asynchronous. Crossings use two-flop
synchronizers, Gray pointers in the FIFOs, and a request and acknowledge
handshake between ``spi_slave`` and ``regs``. Every crossing is bounded
with ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``.
In test mode each of ``in_clk``, ``out_clk`` and ``spi_sclk`` is replaced
by ``core_clk`` through a clock mux at the root of its domain, selected by
``test_mode``.

Test
----

Eight scan chains run from ``in_data[7:0]`` to ``out_data[7:0]``, with a
test mux in front of each scan-out pad. The muxes select on ``scan_en``,
so the pads carry the chains only in ``shift``, and the output link keeps
whole words in ``bist`` mode, where the latency is measured. Each lane carries eight
segments, one per chain, so every chain passes through every lane and the
balance holds at any lane count. Top segments are sized so that all eight
chains are within 5% of each other. Clock gates are ``sg13g2_slgcp_1``
behind the ``clock_gate`` wrapper. Their test enable is ``test_mode``
and ``scan_en`` together, so every gated register is clocked while the
chains shift, and the gates keep their function in ``bist`` mode, where the
chip still composites (with ``test_mode`` alone the lane's snapshot
buffers would reload on every cycle there). In test mode the domain resets bypass their synchronizers and the
soft resets are held off, so a bit shifting through a synchronizer or a
control register never clears a chain. The tester holds ``rst_n`` high
while it shifts, and in both test modes it changes ``rst_n`` only while
``core_clk`` is stopped: the domain resets come straight from ``rst_n``
there, and a release that met a clock edge could leave the registers of one
domain a cycle apart. The test constraints therefore bound ``rst_n`` to one
period and keep no removal check on it, as in ``func``.

The memory test runs one collar per wrapper on the clock of its read
port, which is ``core_clk`` in ``bist`` mode. The span and output FIFO
collars drive both of their macros and keep one fail flag for each. A two-port macro is written through its
write port and read through its read port. The controller starts the
collars from a two-flop synchronized copy of ``rst_n``, so every memory
test register leaves reset on the same edge, and before that edge every
one of them holds its reset value. The controller's run level falls when
``test_mode`` falls after the test, so a soft reset during the read-out
never starts a collar again.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Release
     - Change
     - Made as
   * - 1.0
     - First release
     - the full flow from ``rtl/`` (``make layout``)
   * - 1.1
     - Line-target interrupt: ``LINE_TARGET`` (0x07), ``REVISION``
       (0x08, reads 1), ``STATUS`` and ``IRQ_ENABLE`` bit 8 (interface
       specification, "Release 1.1: line-target interrupt")
     - a functional ECO on release 1.0's routed chip, with the sources
       frozen and the change in ``eco/`` (``doc/eco.rst``)
   * - 1.2
     - An output soft reset loses only what the output FIFO held: a
       merge that continues the record open at the reset takes a new
       entry (interface specification, "Resets")
     - a functional ECO on release 1.1's routed chip (``doc/eco.rst``)

A 1.1 part reads 1 at ``REVISION`` and a 1.0 part 0, as at every unused
address. Everything else that release 1.0's firmware can see is the same
on both, unless it writes 1 to ``IRQ_ENABLE`` bit 8. A 1.2 part also
reads 1 at ``REVISION``, so firmware cannot tell it from a 1.1 part.
