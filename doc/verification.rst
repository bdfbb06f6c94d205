Verification plan
=================

We verify Ingoda-RIP at its pins. One SystemVerilog testbench drives the
input link, the SPI port, the resets and the mode pins of ``ingoda_chip``,
plays the print engine on the output link, and checks every record, every
register read and the status pins against a reference model. Both were
written from the interface specification alone, without the RTL. The bench
runs under Verilator (``--binary --timing``) from the project root, once per
``+test=NAME`` entry of the design description, and a run passes when its
last line is ``BENCH PASS``.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/ingoda_model_pkg.sv``
     - Reference model: packet encoders, receiver framing, decoder checks,
       group paths, runs, compositing, merges, registers and resets
   * - ``tb/ingoda_tb.sv``
     - Clocks, the chip, scoreboard, pin checks, register access and the
       runs below
   * - ``tb/link_host.sv``
     - Input link host: word queue, gaps, ``in_afull`` handling
   * - ``tb/print_engine.sv``
     - Output link receiver: record assembly, cut records, ``out_pause``
   * - ``tb/spi_master.sv``
     - SPI master in mode 0 at 10 MHz
   * - ``tb/models/sram_1p_512x64.sv``, ``tb/models/sram_2p_512x32.sv``
     - Models of the two macros with the kit's pins and behaviour, and a
       stuck-at fault when ``+sram_fault`` names the instance

The model is fed the same words as the host, in the same order, at the
moment they are queued. It keeps the tables that the decoder keeps and, at
each line end (or at the implicit line end before a new band), cuts the
scanline at every span start and end, composites the objects of each run
in paint order with the group stack of the interface, and merges equal
neighbours into records. Each expected record also carries its x, its
scanline and the number of runs merged into it, which the throughput
figures use. The scoreboard compares every record that the print engine
assembles with the next expected one, bit for bit. Note that a record can
leave the chip before its line end has been queued, because the formatter
publishes a run as soon as a differing run follows it. Such records wait in
the scoreboard until the model has produced the line, and any that are
still waiting at the end of a run fail it. Registers are read over
SPI and compared with the model only when the chip is idle, so a status bit
is never judged while its event may still be in flight.

The bench also checks these rules at all times: ``in_afull`` is high and
``out_valid`` and ``spi_miso`` are low while ``rst_n`` is low,
``spi_miso`` is low outside frames and during the command and turnaround
of a read, no record is cut unless ``rst_n`` fell during it, and no record
starts more than three ``out_clk`` cycles after ``out_pause`` rises. A
watchdog ends a run that hangs, and every wait in the bench has its own
time limit.

Clocks follow the interface. ``core_clk`` takes its period from
``+period_ns`` (8.51 ns), ``in_clk`` runs at 10.000 ns and ``out_clk`` at
10.013 ns, so the phases of the three clocks drift against each other, and
``spi_sclk`` runs at 100 ns inside frames only. The host drives words on the
falling edge of its clock. The print engine samples each word half a cycle
after the rising edge of ``out_clk_fwd`` that drove it. That is 0.5 ns
before the window in which the interface guarantees a word at the pins
(5.5 ns to 9.0 ns after that edge), which the RTL and the netlists without
delays cannot show; a simulation with layout delays would have to sample
inside the window. In ``bist`` mode the
host runs on ``core_clk``, as the chip's input domain does. The bench
changes ``rst_n`` with ``core_clk`` running, in ``bist`` mode at random
times, and the scan shift bench releases it on a falling edge, although a
tester changes it only with the clock stopped; the benches therefore try a
harder case than the test procedure allows, but not the allowed one.

The host starts a packet only while ``in_afull`` has been high for at most
``afull_lag`` cycles. The default of 8 is the latest that the interface
allows, and the random run draws it from 0 to 8. A run that expects no
``fifo_overflow`` therefore also checks the span FIFO threshold against
the worst host. After a reset the host waits until it sees ``in_afull``
low, because the lag covers a full FIFO and not a reset, and then starts
its first packet at once.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 8 56 22

   * - Run
     - Mode
     - What it checks
     - Findings
   * - ``workload``
     - func, bist
     - Sixteen ungrouped objects overlapping, one new span and one new
       object per run, 496 spans a scanline. Every record is checked. Two
       scanlines in ``func`` mark the power window, then one in ``bist``
       gives ``cycles_per_run``.
     - R3, R10, R16
   * - ``grouped``
     - func, bist
     - An opaque object (C = 200) in a 50% group inside a 50% group gives
       C = 50, and in a sibling 50% group gives C = 100. All fifteen groups
       in chains of four, each with a member. Random group trees up to five
       deep, with ``group_depth``. Then sixteen objects in
       groups of four inside groups of sixteen in ``bist``, with
       ``grouped_cycles_per_run``.
     - R3, S3
   * - ``latency``
     - bist
     - Seven spans in place, then the eighth span and a line end back to
       back, three times at different x. Gives ``edge_latency``, the
       worst of the three.
     - R2
   * - ``bist``
     - func, bist
     - No memory test in ``func``. A memory test cut by a 40 ns ``rst_n``,
       then a full one, gives ``bist_cycles``. ``bist_done`` and
       ``bist_fail`` stay when ``test_mode`` falls, ``BIST_STATUS`` reads
       0x4000, a reset clears all three, and traffic works afterwards.
     - S2
   * - ``bist_fail``
     - func, bist
     - As ``bist``, with ``+sram_fault`` naming one macro (for example
       ``+sram_fault=u_span_fifo.u_ram.u_ram_1``). ``bist_fail`` rises and
       ``BIST_STATUS`` shows that macro's bit and bit 15.
     - S2
   * - ``errors``
     - func
     - Reset values, unused addresses, read-only registers, page widths 0,
       1, 8193 and 0xFFFF. Each span error alone and each where an earlier
       check hides a later one, the 17th object, sixteen objects handing
       over at one x, reserved types, a cut packet, a stray word, spans
       that end without a line end, a path six groups deep. Every
       ``IRQ_ENABLE`` bit with its own event and another one, W1C of one
       bit, and a clear that meets a stream of new events.
     - R11
   * - ``limits``
     - func
     - Left margin, blank lines, spans of the full 8,192 pixels, merges
       within a scanline and none across a line end. A sixteen-layer run
       followed by sixteen one-layer runs. Gaps between words and between
       packets, so the span FIFO runs empty. Dense traffic with random
       ``out_pause`` pulses. The span FIFO filled with ``out_pause`` held:
       16 packets after ``in_afull`` rises are kept, 4 more are dropped
       with ``fifo_overflow``, and every kept line comes out afterwards.
     - R2, R12, S4
   * - ``band``
     - func
     - The last line of a band holds one span of object 5 (or of a member
       of group 3), and the next band's attribute of object 5 (or group
       packet of group 3) follows 0 to 11 cycles later. The same boundary
       without a line end, which adds ``framing``.
     - R1, S1
   * - ``resets``
     - func
     - ``rst_n`` of 40 ns in each word of each packet type, followed at
       once by the packet's remaining words and by an SPI read or write as
       the first transfer. ``rst_n`` in each word of a record. ``rst_n``
       swept in steps of two core cycles over a line end's way through
       the chip, at random points of busy traffic, with the link clocks
       and the core clock stopped, and while every soft reset is held.
     - R7, R8, S5
   * - ``soft_resets``
     - func
     - ``CONTROL.in_reset`` and ``CONTROL.core_reset`` between each pair of
       words of each packet type, with the rest of the packet and a line
       end as the first link words after the reset. Each soft reset alone
       and all three together in busy traffic, requested at different
       points of a record. Each combination at its shortest, set and
       cleared by consecutive frames.
     - R7, S5
   * - ``random``
     - func
     - Fourteen random bands with group trees, equal colours that merge,
       dense lines that overflow, span errors, bands without their last
       line end, random page widths, link gaps, host lag and ``out_pause``
       pulses. Add ``+seed=N`` for another sequence.
     -

After every reset the bench drops what it cannot predict. Records in flight
are counted but not compared, the host's queue is emptied, and the bench
waits until the output link is quiet. It then reads ``STATUS`` and
``LINE_COUNT`` back into the model where a reset leaves them unknown, sends
a new band with every attribute and group that it uses, and compares that
band record by record.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Method
   * - ``cycles_per_run``
     - ``workload``
     - Core cycles between the first words of two records, over the number
       of runs between them, in ``bist`` mode
   * - ``func_cycles_per_run``
     - ``workload``
     - The same in ``func`` mode, for reference
   * - ``grouped_cycles_per_run``
     - ``grouped``
     - As ``cycles_per_run``
   * - ``edge_latency``
     - ``latency``
     - Core cycles between the pins, less F and B
   * - ``bist_cycles``
     - ``bist``, ``bist_fail``
     - Core cycles from the release of ``rst_n`` to ``bist_done``
   * - ``power_start_ns``, ``power_end_ns``
     - ``workload``
     - Bounds of the ``func`` traffic for the power analysis

Throughput is measured in ``bist`` mode, where every domain runs on
``core_clk``. A span packet then takes three core cycles and a record three,
so neither link limits a core that needs four cycles a run. In ``func``
mode both links need about 3.5 core cycles, and the phase of each record
start against ``core_clk`` jitters by up to an ``out_clk`` cycle. The
window starts at the record of x = 512 and ends at the record of x = 7,424,
leaving out the first and last 32 runs of the scanline, which have fewer
layers. Because every expected record carries the number of runs merged
into it, we count runs before merging, and the figure stays right even
where neighbours merge (as they do in the grouped run, whose objects
repeat every 32 spans).

The edge latency is counted in ``bist`` mode from the core clock edge that
samples the last word of the line end behind the eighth span (a start
waits for the packet behind it) to the ``out_clk_fwd`` edge that drives
the first word of the span's record. The eight-layer run is the last run of
its scanline, so its record is published as soon as it is written and the
back latency does not depend on a neighbour. The bench subtracts the front
latency F = 10 (last word sampled to the edge engine's take) and the back
latency B = 8 (record write to the first word on ``out_data``), which the
RTL fixes. They are ``FRONT_LATENCY`` and ``BACK_LATENCY`` in
``tb/ingoda_tb.sv``. Monitors on internal signals find F = 10 in this
case and a wait of 3 cycles for the output link, so the figure of 21 is
the pipeline's 18 cycles plus that wait (see "Latency on internal events"
below). The bench first assumed F = 11 and reported 20, until ``make
latency`` showed the difference.

Results
-------

``signoff run signoff/ingoda_chip.toml --only
lock,design,bench,coverage,mutants`` on commit 9ec7be6:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - bench
     - all twelve runs pass (18 of 18 items)
   * - ``cycles_per_run``
     - 4.000 (``func_cycles_per_run`` 4.002)
   * - ``grouped_cycles_per_run``
     - 7.593
   * - ``edge_latency``
     - 21
   * - ``bist_cycles``
     - 5,130
   * - coverage
     - 1,208 of 1,210 lines (99.8%), 481 of 482 branches (99.8%)
   * - mutants
     - 27 of 30 caught over all modules, 20 of 20 in control logic

The bench fails the workload when the rate exceeds four cycles a run, and
whenever ``out_clk_fwd`` leaves the phase of ``out_clk`` in ``func`` mode.
The grouped run also fills all fifteen group entries in chains of four,
with attribute words whose bits under a group packet's parent field are
all ones. These checks came from mutants that had survived (a lane whose
``snap_ready`` stuck at 0, an inverted forwarding mux, and a parent entry
written on every decoder cycle).

The macro models also check the memory test at their BIST pins, in every
run that has one. The writes must follow the elements (w0), up w1, up w0,
down w1 and down w0, and the reads up, up, down, down and (r0). An up
element visits the words from 0 to 511 and a down element from 511 to 0,
(w0) and (r0) visit every word once, and each write carries its element's
data. The check starts again while ``*_BIST_EN`` is low, so a test cut
short by ``rst_n`` is not judged. It came from a surviving mutant that
inverts bit 4 of lane 2's memory test address
(``u_lane[2].u_attr.u_bist.bist_addr[4]``). That march still finds every
fault of the models in the same 5,130 cycles, but the ``bist`` run now
stops at its first read of element 1, at address 0x010 where 0x000 was
due.

Three mutants survive, and no check at the pins can see them within what
the interface defines:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run sees it
   * - ``formatter.result_tag`` never reset
     - An entry's tag is written in the cycle in which its result bit is
       set, and read only while that bit is set. A reset of the core clears
       the bit, so the reset value of the tag never reaches a record. The
       mutant is equivalent, but the sign-off's proof stops undecided at
       its limit of eight frames.
   * - the clock pin of lane 3's second snapshot bank gate inverted
     - The bank loads at the falling edge inside the hand-over cycle
       instead of the next rising edge. Its inputs are stable for the whole
       cycle and a bank is never read in the cycle that loads it, so in
       zero-delay simulation nothing changes. Timing would see the
       half-cycle paths. A monitor on the bank's gated clock would have to
       reach inside the lane, which the bench may not do.
   * - bit 5 of lane 2's attribute address inverted
       (``u_lane[2].u_attr.addr[5]``)
     - Writes and reads pass the same address mux, so lane 2 keeps every
       object in another word and reads it back from there. The interface
       does not say which macro word holds which object, so a fault
       planted in one word cannot be tied to an object either.

Only the memory test's own port reaches the macro past the mutated address
bit of the last mutant. A run that cuts a memory test short and then reads
objects that were never written would see it, because the words left by
the test differ, but the interface leaves the colour of such an object
undefined, so the bench makes no such check.

Coverage
--------

Coverage is measured by the sign-off command (``signoff run
signoff/ingoda_chip.toml --only coverage``, also part of ``make ci``),
over the twelve runs of the design description. On commit 6cde142 it gave
1,208 of 1,210 lines (99.8%) and 481 of 482 branches (99.8%), where a
branch is either arm of an ``if`` or ``?:`` and each case item. It leaves
four points in constant functions out. The lane's own sign-off counts
``ingoda_lane`` alone, over the lane's bench list.

The items that no run reaches are in ``rtl/lane_reader.sv``:

.. list-table::
   :header-rows: 1

   * - Lines
     - Item
     - Reason
   * - 210 to 211
     - the clamp of ``common`` to ``layer_depth``
     - Not reachable. A group level matches only where the layer's own
       path has a group, and paths are left-aligned, so ``common`` never
       exceeds ``layer_depth``. An empty run's only token is its first,
       which matches nothing.

Four-state reset simulation
---------------------------

``make fourstate`` simulates the chip in Icarus Verilog 13 (``-g2012``)
with the kit's models of the pads, of the two SRAM macros (``FUNCTIONAL``)
and of the two standard cells that the RTL instantiates. They are read as
libraries, so nothing else is elaborated, and every flop starts at X.
``tests/fourstate/fourstate_tb.sv`` runs all clocks, holds ``rst_n`` low
for its minimum of 40 ns, and from the end of that pulse checks every
output of ``ingoda_chip`` (``in_afull``, ``out_clk_fwd``, ``out_valid``,
``out_data``, ``spi_miso``, ``bist_done``, ``bist_fail`` and ``irq``) for
X or Z at each edge of every clock and at each change of an output.

.. list-table::
   :header-rows: 1

   * - Mode
     - After the reset
     - Checks
     - Unknown
   * - ``func``
     - an SPI read of ``ID``, then one attribute, one span and a line end,
       which give three records
     - 4,438
     - none
   * - ``bist``
     - the whole memory test, which ends with ``bist_fail`` low, and 200
       cycles more
     - 30,392
     - none

The kit declares the pad pin of every pad cell ``inout``. Icarus cannot
drive such a port from the chip's output ports, which are variables
(``output logic``), and stops at ``rtl/ingoda_chip.sv`` line 65 with
"Variable 'spi_miso' cannot be driven by a primitive or continuous
assignment with non-default strength", and likewise at every output pad.
The target therefore reads a copy of the kit's pad model, made under
``build/``, in which the signal pads' pad pin is an input or an output.
The function of each cell is the kit's. ``make fourstate-bad`` replaces
``rtl/bist_ctrl.sv`` with ``tests/cases/fourstate/bist_ctrl.sv``, which
leaves ``bist_done`` out of its reset, and passes only when the
simulation reports ``bist_done`` at X at the end of ``rst_n``.

Latency on internal events
--------------------------

``make latency`` runs the bench's latency case in Icarus with monitors on
internal signals (``tests/latency/latency_tb.sv``), in ``bist`` mode and
with the kit's models: seven spans in place, then the eighth span and a
line end back to back, at x = 100, 1,100 and 2,100. Cycle k is the one
that follows rising edge k of ``core_clk``, and each event is placed in the
cycle in which it is seen: the line end's word in the receiver's capture
register (s), the edge engine's take of the eighth span (T), the record's
write into the output FIFO (W) and its first word on ``out_data`` (d). The
back latency is taken from the first record of each attempt, which finds
the output link idle, from its publish to its first word.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Measured
     - Bench
   * - front latency F, s to T
     - 10
     - 11
   * - ``snap_valid``, ``res_valid``, record written
     - T + 2, T + 15, T + 18
     -
   * - edge latency, T to W
     - 18
     -
   * - back latency B, publish to first word
     - 8
     - 8
   * - wait for the output link
     - 3
     -
   * - cycles between the pins, s to d
     - 39
     - 39

All three attempts give the same figures, and they add up: 10 + 18 + 8 + 3
= 39, the count that the bench also sees between its pins. The measured
record waits behind two others, which are published at T + 15 and
T + 17, and its first word comes 3 cycles after it could. The bench's
``edge_latency`` of 39 - 11 - 8 = 20 is therefore one cycle below the
edge latency and the wait together (21), because its F is one cycle too
high.

``scripts/latency_check.py`` reads ``FRONT_LATENCY`` and ``BACK_LATENCY``
from ``tb/ingoda_tb.sv``. It fails when the measured F or B differs from
them, when the edge latency differs from the specification's 18 or
exceeds 21, or when the pieces do not add up to the cycles between the
pins. It fails on the bench as it stands, on F. ``make latency-bad`` runs
it against ``tests/cases/latency/bench_values.sv`` (F = 10, B = 7), and
passes only when the check fails on B.

Review findings
---------------

Every review finding that a bench run can show is covered as listed in the
runs table. R4, R5, R6, R9, R13, R14 and R15 concern the floorplan, timing,
scan and the flow, and are covered by those checks rather than by the
bench. The assertion that a lane close never waits for its opacity (R3)
belongs to the lane's RTL.

What the bench cannot show
--------------------------

A soft reset takes hold after an SPI frame and two crossings, so the bench
cannot aim it at one word. It places in-reset and core-reset between the
words of a packet by pausing the host, and spreads the output resets over
a record by shifting the frame start. Only ``rst_n`` is aimed at single
words and cycles. A ``STATUS`` clear that meets a new event in the same
cycle is tried with a stream of events, but the bench cannot tell which
cycle each event reached the register. A reset in the middle of traffic
leaves records and status bits that the model cannot predict, so those are
checked for form (no cut record, lengths within the page) rather than for
content.

The failing memory test needs the macro models of this bench, and the
gate-level runs must use the same models for the fault to appear. The
fault goes into every macro whose instance path contains the
``+sram_fault`` text, and the bench takes the expected ``BIST_STATUS`` bit
from the last digit of that text: ``u_lane[2].u_attr`` is bit 2,
``u_span_fifo.u_ram.u_ram_1`` is bit LANES + 1 and
``u_out_fifo.u_ram.u_ram_0`` is bit LANES + 2. The faulty word is at
address 0x0A5, with one data bit stuck at 1.

Release 1.1
-----------

Release 1.1's line-target compare is checked at two levels. The chip
bench keeps its twelve runs, the most it may have, and the patch
``eco/tb.patch`` adds the new checks to two of them. The model takes a
revision (``new(lanes, revision)``); with the default of 0 it is release
1.0's model, and the release bench gives the same twelve results with it.
One difference remains in that form: at revision 0 the model keeps all
16 bits of ``IRQ_ENABLE`` and reads them back, where release 1.0's
``regs`` keeps bits 7:0 and reads bits 15:8 as 0. No run of the release
bench writes the upper bits, so no result shows it, but the revision-0
model is no reference for those bits.

.. list-table::
   :header-rows: 1

   * - Run
     - New checks
   * - ``errors``
     - ``ID`` still 0x1D04, ``REVISION`` reads 1 and ignores writes,
       ``LINE_TARGET`` reads back, ``IRQ_ENABLE`` bits 15:9 read 0, and,
       with every enable set and the target never written, ``STATUS``
       reads 0 after traffic and a core reset and ``irq`` never rises
   * - ``band``
     - a target reached mid-band with and without its enable, cleared by
       RW1C and not set again, a write at the count, a core reset
       mid-band that keeps the target, and two sweeps of a write and of a
       clear across the cycle of an increment

The chip bench cannot reach the count's wrap (65,536 lines) in its time
budget, nor aim a write at one cycle. ``tests/regs/regs_tb.sv`` drives
``regs`` alone and covers the write in the cycle of an increment, a write
at the count and one behind it, 65,536 increments unarmed, the wrap, the
core reset and ``rst_n``, 21 checks in all (``make regs-unit``). On
release 1.0's ``regs`` 17 of them fail (``make regs-unit-bad``, an own
test in ``make ci``). A first form of the unit bench also drove
``line_done`` while ``core_rst_n`` held the count; there the RTL compares
a target of 0 with 1 and only arms. The chip cannot do that, because the
formatter's ``line_done`` register is cleared by the same reset, and the
interface specification now says so, so that case is not in the bench.

On the patched RTL the sign-off command's coverage is 99.84% of lines and
99.80% of branches, and its mutants are caught 27 of 30 and 20 of 20. The
three survivors are release 1.0's, in ``formatter``, ``clock_gate`` and
``ingoda_lane``, argued above. Every mutant of ``regs`` drawn was caught,
with the sign-off seed and with seeds 2, 3 and 4 run as well. Seeds 2 and
3 pass the bars; seed 4 catches 23 of 30, below the 85% bar, and all of
its survivors lie in release 1.0's modules (decoder, lanes, memory test). The new
checks were also seen to fail on release 1.0's RTL: ``errors`` and
``band`` fail there and the other ten runs pass.

Release 1.2
-----------

Release 1.2 mends the output soft reset (interface specification,
"Resets"). The patch ``eco/out_reset_tb.patch`` adds one case to the end
of the ``soft_resets`` run. It writes object 9 (tag 3, CMYK 0xC8643219),
sends its spans from x = 8 to 1000 with no line end, so that the
formatter holds them as one open record, and then asserts
``CONTROL.out_reset`` for 2 us between two SPI frames. After the release
it sends the spans from x = 1000 to 8000 and a line end. The model has no
output soft reset, so this traffic bypasses it, and the case checks the
records that come after the reset itself: exactly a record of object 9
of length 7,992 (x = 8 to 8000, the open record written again whole) and
the paper record of length 192.

On release 1.1's RTL the case fails, and with it the run::

    ERROR at 602606.9 ns, core cycle 70812: after out_reset: expected object 9
    (tag 3 cmyk c8643219) from x 8 to x 8000, then paper of len 192, seen len
    192 tag 0 cmyk 00000000

On the mended RTL all twelve runs pass. The sign-off command's coverage
there is 99.84% of lines and 99.80% of branches, and its mutants are
caught 27 of 30 and 20 of 20, with the three survivors of release 1.1. The
draw holds no mutant of the new ``last_taken`` register, so both of its
stuck-at forms were run by hand. Stuck at 1 it is release 1.1's logic,
which the new case fails as shown above. Stuck at 0, every merge takes a
new entry, and ``workload`` and ``soft_resets`` both fail (11 and 10
mismatches against the model).
