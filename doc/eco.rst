Functional ECOs
===============

Releases 1.1 and 1.2 are made as functional ECOs, each on the routed
database of the release before it. Release 1.0's ``rtl/``, ``tb/``,
``constraints/`` and ``flow/`` stay as they are, so ``make`` still builds
release 1.0 exactly. A release's change is a set of patches in ``eco/``,
applied in order to a copy of those sources:

.. list-table::
   :header-rows: 1

   * - Release
     - Change
     - Starts from
     - Module
     - Patches
     - Sign-off configuration
   * - 1.1
     - line-target interrupt (interface specification, "Release 1.1:
       line-target interrupt")
     - release 1.0's routed chip
     - ``regs`` (``u_core/u_regs``)
     - ``rtl.patch``, ``tb.patch``
     - ``signoff/ingoda_chip_eco.toml``
   * - 1.2
     - an output soft reset loses only what the output FIFO held
       (interface specification, "Resets")
     - release 1.1's routed chip
     - ``out_fifo`` (``u_core/u_out_fifo``)
     - ``rtl.patch``, ``out_reset.patch``, ``tb.patch``,
       ``out_reset_tb.patch``
     - ``signoff/ingoda_chip_1_2.toml``

The scripts are shared:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``eco/patch.py``
     - works out the gate-level patch of one module from two syntheses
   * - ``eco/place.tcl``
     - applies it to the routed database: cells, sweep, places, clock,
       scan and hold
   * - ``eco/route.tcl``
     - routes the patched chip with the release's router settings
   * - ``eco/frozen_except.py``
     - writes the ``[frozen]`` table of a release's sign-off configuration

``make eco-layout ECO=1.2`` (``ECO`` is 1.1 unless given) applies the
release's patches to a copy of the sources under ``build/eco_1.2/src``
(``build/eco/src`` for 1.1), synthesizes the patched RTL with release
1.0's settings (``synth``, the ECO's ``files.synth``), and then runs the
layout steps in ``layout``, which has the same result folder as a flow
run. Release 1.2 first builds release 1.1's layout, which it starts from.
The finish is release 1.0's: the flow's final report and stream-out, then
the seal ring and density fill of ``flow/scripts/chip_gds.py``. Each step
is stamped with the content of what it reads. The lane is not built
again. The sections below describe the method with release 1.1's
figures; release 1.2's are in its own section at the end.

Patch
-----

A functional ECO needs a gate-level patch, and no tool here computes one.
``eco/patch.py`` reads the release's synthesis and the patched one and
compares the ``regs`` module of both, register by register. Registers are
matched by name (Yosys's type suffix aside, so ``line_count[0]$_DFFE_PN0P_``
and ``line_count[0]$_DFF_PN0_`` are one register). A register whose
next-state function differs on 4,096 random values of the leaves, and
every new register, is changed. For this change that gives:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Why
   * - ``spi_read_data[15:0]``
     - 16
     - the read multiplexer gains addresses 0x07 and 0x08 and bit 8 of
       ``STATUS`` and ``IRQ_ENABLE``
   * - ``irq``
     - 1
     - ORs nine bits instead of eight
   * - ``line_target[15:0]``, ``target_armed``, ``status[8]``,
       ``irq_enable[8]``
     - 19
     - new

The patch is the patched netlist's fan-in cones of these 36 registers,
down to register outputs and the module's inputs. A net of a cone that the
release's module already has is taken from there instead of being copied.
Random values find such nets, but they miss a difference that needs a rare
input: the first version shared a net that differed from the release's
only when two 16-bit words were equal, and sign-off's equivalence check
failed on ``status[8]``, ``target_armed`` and two bits of
``spi_read_data``. A candidate is now shared only where both nets depend on
at most 16 leaves and agree on every value of them. The module's inputs
are found through the hierarchy at the cell that drives them, because the
resizer swaps like pins of a gate, so a reader's pin does not tell which
signal it carries.

The patch has 259 gates and 19 registers. After the 17 changed registers
take their new next state, 74 gates of the release's register block have no
load left (the old read multiplexer and its buffers) and are swept.

Cell count of the plan
----------------------

The plan's count of added cells, against which sign-off holds the ECO at
no more than twice as many (``cells_added`` at most 688):

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - Gates of the copied cones
     - 259
   * - New registers (``sg13g2_sdfrbpq_1``)
     - 19
   * - Buffers beside far drivers
     - 3
   * - Buffers that keep every net within the fanout limit of 8
     - 25
   * - Delay cells for hold, at most one on each new scan connection
       (into and out of each new register)
     - 38
   * - Total
     - 344

The router's antenna diodes are not in the plan, and sign-off's count of
added cells leaves them out. Run E2 added 313 cells by that count, and
the router placed 100 new diodes (``runs/eco_1.rst``).

Placement
---------

``eco/place.tcl`` finds the register block by name in the routed
database (470 instances around (1335.7, 1828.8) um, with the ``irq``
register at its pad). The fillers are taken out, the new cells start at
the mean of the placed pins on their nets, and the legalizer moves them to
free sites while every start cell is locked. No start cell moves.

Where the release drives a changed register's D pin through buffers (the
``irq`` register at its pad gets its data through a chain), the new logic
feeds the head of the chain, which stays. A gate of the patch that reads a
net whose driver lies more than 200 um from the block reads it through a
buffer beside that driver. Without that buffer the new wire loaded
``bist_fail``'s register, which also drives its pad, and its output path
lost 0.23 ns in the placement estimate.

No net may drive more than 8 loads (antenna diodes aside), the fanout
limit of sign-off. A net that the patch takes past it keeps its old loads, and the new
ones go behind buffers, one for each group of up to seven nearby loads.
Where the net is already full, as the leaves of the reset tree are, the
buffers hang on the first net up the tree with room. The first routed ECO
had no such step and failed sign-off's fanout items on 19 pins (up to 23
loads on one buffer of the register block).

Clock
-----

A new register takes ``core_clk`` from a leaf of the plain tree within
600 um of the block whose rising arrival at the slow corner lies within
50 ps of the mean of the block's registers (2.809 ns) and which drives
fewer than eight sinks, the tree's cluster size. The leaves of the pad
registers (``irq``, ``bist_done``, ``bist_fail``, ``in_afull``) are left
out by name, and every leaf or register that another clock reaches as
well by the clocks at its pin: the flow's SDC leaves ``test_mode`` free,
so ``core_clk`` also reaches the SPI domain's tree through its clock mux,
at arrivals that can lie within the window. On release 1.0's layout with
the antenna diodes (run E10, on C23) 12 leaves qualify against the
block's mean of 2.783 ns, and every new register found room on one
(2.765 to 2.825 ns), so no leaf buffer was added; on the released layout
(run E4, on C20) 24 qualified against 2.809 ns. Each register's leaf and
arrival are listed in the step's report (``5_1_eco_place.txt``).

Scan
----

Each new register is spliced into its chain after the nearest chip-level
scan register whose output feeds another register's scan input: the new
register takes that output on SCD and the old successor takes the new
register's output. SCE comes from its predecessor's net, or the nearest
scan-enable net with room where that one is full, and
RESET_B from the nearest net of ``rst_n``'s buffer tree with room under
the fanout limit (18 nets). The chain order file is written again from
the ECO's netlist.

Hold
----

Every new or rewired input (the copied gates' inputs, the rewired D pins
and the scan inputs on both sides of each splice) is timed after
legalization, on the placement estimate at the slow and fast corners with
the flow's SDC. A pin below the flow's margins (``HOLD_SLACK_MARGIN``,
0.05 ns, and ``SCAN_HOLD_MARGIN``, 0.1 ns, on scan inputs) gets a delay
cell in front of it. Seven did.

Routing
-------

The router cannot route part of a routed database read from disk: it does
not read back its own wires at the SRAM and port pins, which lie off its
grid (DRT-1010), and stops with DRT-0206 when only the changed nets are
taken out (``runs/route_eco_trial.rst``). ``eco/route.tcl`` therefore
takes out every signal wire and routes the chip again with the release's
global-route settings, router settings and antenna rounds. Cells, places
and the clock tree's cells stay. Sign-off's ``nets_rerouted`` counts the
result.

Sign-off
--------

``signoff/ingoda_chip_eco.toml`` includes the same locked chip limits and
the settings that the released chip's configuration shares with it
(``signoff/ingoda_chip.common.toml``). Its ``[frozen]`` table starts from
the released routed database and keeps ports, pins, pin order, outline,
placement and the clock tree. The cells that the sweep removed and the new
clock sinks are listed under ``except``, by name, as
``eco/frozen_except.py`` writes them from the placement step's report. Its
own goals are no start cell moved and at most 688 cells added.

Release 1.2
-----------

Release 1.2 mends the output soft reset. The reset clears the output
FIFO's write side but leaves the formatter running, and the formatter may
still hold a merge into the record that was open at the reset. In release
1.1 every such merge rewrote entry 0 without taking it, so the next
differing record took entry 0 and overwrote the merged one.
``eco/out_reset.patch`` gives ``out_fifo`` one register, ``last_taken``,
which is cleared by the write side's reset and set when an entry is
taken. A merge rewrites the last entry only while ``last_taken`` is 1, and
otherwise takes a new entry, which then holds the whole merged record.
Until the first entry after the reset the FIFO is empty and both of its
write addresses are 0, so the address logic needs no change and the
merge always finds room. The formatter is not touched.

``eco/patch.py`` compares ``out_fifo`` in release 1.1's synthesis and in
the patched one. Release 1.1's ``out_fifo`` is release 1.0's unchanged,
so the cells of release 1.1's routed database carry those names. Of the
FIFO's write-side registers, 30 take a new next state and one is new:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Why
   * - ``write_binary[9:0]``, ``full``, ``publish_gray[9:0]``
     - 21
     - the increment now follows ``last_taken``, and the fill count and
       the published pointer follow the increment
   * - ``last_addr[8:0]``
     - 9
     - loaded on the new entry condition
   * - ``last_taken``
     - 1
     - new

The increment, the fill compare and the Gray code all lie downstream of
the changed entry condition, so the patch copies their cones whole: 157
gates. The sweep then removes 148 gates of release 1.1's cones. The plan
of added cells, against which sign-off holds the ECO at no more than twice
as many (``cells_added`` at most 334):

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - Gates of the copied cones
     - 157
   * - New register (``sg13g2_sdfrbpq_1``)
     - 1
   * - Buffers that keep every net within the fanout limit of 8
     - 7
   * - Delay cells for hold, at most one on each new scan connection
     - 2
   * - Total
     - 167

``u_out_fifo`` also holds the read side on ``out_clk``, the macros and
their pin registers, 1,935 instances between (1470.7, 499.0) and
(2341.0, 2128.1) um, so its mean clock arrival says little about the
write side. The new register's leaf is therefore chosen against the mean
of the 30 rewired registers (``ECO_CLOCK_PEERS = rewired``). On release
1.1's layout as released (run E7, on E5) the mean was 2.923 ns at the slow
corner, ten leaves qualified, and ``last_taken`` went on one at 2.919 ns;
on release 1.1's layout with the antenna diodes (run E11, on E10) the
mean was 2.916 ns, one leaf qualified, and it went on that at 2.906 ns. It is spliced into its scan chain after the nearest chip-level
scan flop, the output FIFO's ``read_data[47]`` pin register, and takes its
reset from the nearest net of ``rst_n``'s tree with room. One delay cell
was added for hold, on the scan input of the flop that now follows it.

The shared step puts each new gate once, at the mean of its neighbours
that are already placed, which suits short cones such as release 1.1's.
Here the cones chain some twenty new gates from the release's
``write_accept`` gate, beside the formatter, to the write-side registers
about 400 um away. In the first routed build (run E6) the chain had
gathered at the ``write_accept`` end, and a far-input buffer on that gate,
which lay more than 200 um from the block's centre, added a stage and a
second long wire. The path from the formatter's ``record_same`` register
to ``full`` missed setup by 0.615 ns at sign-off. Release 1.2's placement
step, ``eco/place_relax.tcl``, therefore runs the shared step and then
takes out far-input buffers whose driver belongs to the patched block
(those guard other blocks' nets), moves every new gate and fanout buffer
to the mean of all its neighbours, new ones included, in ten passes,
legalizes, and checks hold again on the same pins. At the placement
estimate the path's slack rose from 0.170 to 1.369 ns, and one more delay
cell went in for hold.

Routing, the finish and sign-off are as for release 1.1, with
``signoff/ingoda_chip_1_2.toml``, whose ``[frozen]`` table starts from
release 1.1's routed database and lists the 148 removed cells and the new
sink.

In run E7 the patch added 167 cells (157 gates, the register, 7 fanout
buffers and 2 delay cells), removed 148 and moved none, and the router
added 50 antenna diodes. Sign-off passed, with the
path from ``record_same`` to ``full`` at +1.172 ns and the worst setup at
+0.223 ns on a formatter path that the ECO only routes again
(``runs/release_1_2.rst``).
