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
after the rising edge of ``out_clk_fwd`` that drove it. In ``bist`` mode the
host runs on ``core_clk``, as the chip's input domain does.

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
latency F = 11 (last word sampled to the edge engine's take) and the back
latency B = 8 (record write to the first word on ``out_data``), which the
RTL fixes. They are ``FRONT_LATENCY`` and ``BACK_LATENCY`` in
``tb/ingoda_tb.sv``. The bench gives 20 cycles where the pipeline takes 18,
because the record before the measured one still occupies the output link
(see the specification's budgets), so the figure is an upper bound. No
script in the repository checks F and B on internal events yet.

Results
-------

``signoff run signoff/ingoda_chip.toml --only lock,design,bench,mutants``
on the commit that the README names:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - bench
     - all twelve runs pass (18 of 18 items)
   * - ``cycles_per_run``
     - 4.000 (``func_cycles_per_run`` 4.001)
   * - ``grouped_cycles_per_run``
     - 7.593
   * - ``edge_latency``
     - 20
   * - ``bist_cycles``
     - 5,130
   * - mutants
     - 26 of 30 caught over all modules, 20 of 20 in control logic

The bench fails the workload when the rate exceeds four cycles a run, and
whenever ``out_clk_fwd`` leaves the phase of ``out_clk`` in ``func`` mode.
The grouped run also fills all fifteen group entries in chains of four,
with attribute words whose bits under a group packet's parent field are
all ones. These checks came from mutants that had survived (a lane whose
``snap_ready`` stuck at 0, an inverted forwarding mux, and a parent entry
written on every decoder cycle). Four mutants still survive and have no
test yet:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run sees it
   * - ``formatter.result_tag`` never reset
     - The register is written before any record reads it.
   * - one address bit of a lane's memory test collar inverted
     - The march still visits every word, in another order, and the
       stuck-at faults of the macro models are found in any order.
   * - the clock of one snapshot bank's gate inverted
     - In zero-delay simulation the bank still loads the stable
       snapshot, half a cycle off.
   * - one bit of a lane's attribute address inverted
     - Reads and writes of that lane move together, so the copy stays
       consistent.

Coverage has not been measured yet.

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
