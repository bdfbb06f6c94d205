Design review
=============

The plan was reviewed before design work began by reading it against the
requirements, and a second set of cases came from a later reading of the
plan. Each row gives the failing case in short, its severity, the fix that
the specification now carries, and the test or run that shows it holds.
Bench runs are named by their ``+test=`` argument (see the verification
plan); every bench run named here passes on the RTL of the commit that
the README names. A run that has not been made yet is marked as planned.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The last run of a band is dispatched two cycles after its span's
       end, so the next band's attribute write for the same object lands
       while the lanes look idle and the run reads the new colour. Group
       table writes had no hold at all.
     - serious
     - Band barrier in the decoder: attribute and group packets after
       spans wait until every line end sent has been counted back by the
       formatter.
     - bench ``band``
   * - R2
     - Merging equal neighbours delays an eight-layer run's record to
       cycle 22 and strands the last record of a band.
     - serious
     - Snapshot dispatched when the run opens, length sent when it closes,
       record written at once and published on a difference or a line
       end; no merge across a line end.
     - bench ``latency`` (``edge_latency``), ``limits`` (line-end flush)
   * - R3
     - A one-member group's opacity arrives after its close is due, so a
       grouped run of sixteen loses four cycles.
     - serious
     - Opacity requested at the group's first member and registered before
       its close; throughput target read as sixteen ungrouped objects; a
       close costs two cycles (scale, then blend) and the grouped run
       reports its own figure.
     - bench ``workload`` and ``grouped``; lane assertion that a close
       never waits for its opacity
   * - R4
     - Two lane columns, keep-outs and a 200 um logic spine did not fit a
       1.81 mm core.
     - serious
     - Lanes flush with the west and east core edges, centre logic between
       the FIFO sandwiches and in a bus band, spine for buses only.
     - chip floorplan and placement with the floorplan check script
   * - R5
     - A 0.7 ns early macro clock leaves hold on the SRAM data pins
       negative, and link-side FIFO ports had no lead at all.
     - serious
     - About 1.0 ns lead on every macro clock pin, link-side ports
       included; the rest by hold buffers.
     - lane sign-off, runs L5 and L6 (SRAM clock pins 0.97 ns ahead, hold
       +0.070 ns at the fast corner); chip clock tree, runs C8 and C9, where
       the core-side FIFO ports lead by about 1.0 ns and the link-side ports
       do not lead, since no tree net reaches them earlier (open); chip
       hold passes at the fast corner in every mode in run C9, and in run
       C12 every hold item passes but two paths from the early
       ``bist_done`` register (-0.033 ns); run C14, with a delay cell ahead
       of that register's other loads, passes every hold item (+0.038 ns at
       the fast corner)
   * - R6
     - ``acc + alpha * (src - acc)`` puts a subtract, a 9 x 8 multiply and
       an add in the loop, about 9 to 10 ns.
     - serious
     - ``((255 - w) * acc + t + 255) >> 8`` with the product ``a * s``
       registered a stage early; the loop synthesized alone first.
     - standalone synthesis of the blend loop, lane placement
   * - R7
     - A soft reset of a link side mid-packet or mid-record misaligns all
       later words.
     - serious
     - Packet-start bit in every input word; output soft resets wait for a
       record boundary.
     - bench ``resets`` and ``soft_resets``
   * - R8
     - The SPI reset synchronizer eats the first two bits of the first
       frame after every reset.
     - serious
     - SPI shift logic reset asynchronously by ``rst_n`` and ``spi_cs_n``,
       read frames with turnaround bits.
     - bench ``resets`` (first SPI access after each reset)
   * - R9
     - A zero shifting through a reset synchronizer or a soft-reset bit
       clears the scan chains.
     - serious
     - Test-mode reset bypass, soft resets held off by ``test_mode``,
       ``rst_n`` held high while shifting.
     - ``make scan-shift``: four patterns through all eight chains of the
       chip's routed netlist, passing on runs C8 (once the check counted
       the falling-edge ``spi_miso`` flop as taking no cycle) and C9
   * - R10
     - Four-word span packets cap throughput at one run every 4.7 cycles.
     - serious
     - Span packets of three words.
     - bench ``workload``
   * - R11
     - A start taken before an end at the same x makes a false 17th
       object.
     - minor
     - Ends before starts at equal x.
     - bench ``errors`` (sixteen objects handing over at one x)
   * - R12
     - Results can pile up at the formatter with no way to stall the
       lanes.
     - minor
     - At most 16 sequence numbers outstanding.
     - bench ``limits`` (a sixteen-layer run then sixteen one-layer runs)
   * - R13
     - SPI's 40 ns budget cannot be met against an 8.51 ns clock in
       ``bist``, and link ports refer to clocks that clock nothing there.
     - minor
     - Link and SPI budgets bind in ``func`` only; test-mode pins are timed
       against ``core_clk``.
     - ``signoff run --early`` in every mode; at the routed chip the
       ``spi_miso`` strobe in ``bist`` missed by 2.05 ns (run C9) and 0.59
       ns (C10, register at its pad), and passes in run C12 with the SPI
       clock mux beside the clock pads; every test-mode pin strobe passes
       there and in run C14 (worst ``in_afull`` in ``bist``, +0.145 ns)
   * - R14
     - The early macro clock cannot come from the chip's tree through the
       lane's single clock port.
     - minor
     - The lane's own tree builds the lead; the chip balances the lane's
       clock pin.
     - lane sign-off, runs L5 and L6; chip runs C8 and C9, where each
       lane's clk pin has a buffer of its own and arrives within 0.07 ns of
       its target and every setup item of the chip's sign-off passes;
       ``make flat-timing`` on C9: lane hold +0.249 ns at the fast corner,
       lane setup -0.292 ns on a scan input that ``func`` does not select;
       on C12, whose flat timing sets that input's setup false once every
       ``SCE`` pin reads 0: lane setup +0.970 ns, lane hold +0.238 ns, lane
       skew within 0.15 ns (``runs/chip_route_4.rst``); on C14 lane setup
       +0.788 ns, lane hold +0.226 ns and every session of flat timing
       passes (``runs/chip_route_5.rst``)
   * - R15
     - Two segments per lane cannot balance eight chains at five lanes.
     - minor
     - Eight segments per lane.
     - ``make scan-balance``: 1,092 to 1,098 flops a chain, runs C8, C9,
       C12 and C14
   * - R16
     - At five lanes the output link caps throughput below the lane rate.
     - minor
     - Stated in the budgets.
     - none beyond the workload figure

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The barrier can open while a band's last span is still being
       inserted into the edge engine's sets, so a lane later reads the
       next band's colour.
     - serious
     - The barrier counts line ends through the edge engine and run
       builder back from the formatter, so a span ahead of its line end is
       always covered.
     - bench ``band`` (one-span last line, attribute of the same object)
   * - S2
     - In ``bist`` mode the memory test starts on the unsynchronized
       release of ``rst_n``, so its registers can leave reset on different
       edges.
     - serious
     - The controller starts the collars from a two-flop synchronized copy
       of ``rst_n``; until then every memory test register holds its
       reset value.
     - bench ``bist`` and ``bist_fail``; ``make fourstate`` (no unknown
       on any output after reset, in func and bist)
   * - S3
     - Nothing tells a lane which group contains which, so nested group
       opacities cannot be applied.
     - serious
     - Group packets carry the parent; the decoder expands an attribute's
       group into a path of four levels in the attribute word.
     - bench ``grouped`` (25% nested, 50% sibling)
   * - S4
     - Left margins and blank scanlines give no record, so the print
       engine loses position.
     - serious
     - Every scanline is covered from 0 to the page width, paper where
       empty, one full-width record for a blank line.
     - bench ``limits``
   * - S5
     - A reset in the middle of an output record misaligns the print
       engine.
     - serious
     - Three words in consecutive cycles, pause and soft resets only
       between records; the engine discards a record cut by ``rst_n``.
     - bench ``resets`` and ``soft_resets``

Layout review
-------------

A reading of the routed chip (runs C12 and C14) and of the flow scripts
gave a third set of cases, answered by runs C14 to C16.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - The link-side FIFO macros' clock pins lag their registers (output
       FIFO read port 2.35 ns against a 0.65 ns target, span FIFO write
       port 2.42 ns against 1.39 ns), though the plan has every macro
       clock pin about 1.0 ns ahead.
     - minor
     - None needed. The lag was the clock script's reading, which takes
       the latest clock at a pin, and for these ports that is
       ``core_clk`` through the domain's clock mux. Timed one clock at a
       time, the read port leads its registers by 0.64 ns (func) and
       0.76 ns (bist), the write port by 0.93 and 1.03 ns.
     - C16's sign-off: the ports' paths pass at both corners, the
       weakest being hold into the read port (+0.053 ns, fast); table in
       the floorplan's clock notes
   * - P2
     - The flow times the slow and fast corners in one session, its hold
       repair stops on paths that sign-off reads positive (RSZ-0064), and
       the chip's flow SDC cuts every path to ``out_clk_fwd`` and the
       scan inputs' setup.
     - minor
     - The scan inputs' setup is timed in the flow again. The cut to
       ``out_clk_fwd`` stays, because the mixed session reads that
       generated clock's fast hold 3.6 ns worse than the fast corner
       alone. Every other group reads the same both ways, and the
       global-route misses come from the estimate of the in_clk mux's
       output net.
     - C14 timed with the flow SDC in one session and in one session a
       corner (``runs/flow_corners.rst``)
   * - P3
     - The chip's worst setup fell from +0.266 ns (C12) to +0.145 ns (C14)
       at ``in_afull``'s strobe in ``bist`` with no recorded cause.
     - minor
     - The input domain's clock mux, a single-drive cell, drove the
       domain's root buffers with 1.0 ns of slew. Each link domain's mux
       now takes the double-drive cell and a buffer beside it.
     - C16's sign-off: ``in_afull`` in ``bist`` +0.440 ns, worst setup
       +0.472 ns; C15 without the buffer missed hold on the input capture
       by 0.10 ns (``runs/chip_route_6.rst``)
   * - P4
     - Scripts carried run history in their comments.
     - minor
     - Comments give the action and its reason; the history moved to the
       run records.
     - ``runs/flow_history.rst``

Release 1.1 review
------------------

The plan of the line-target ECO was read against the released interface,
the register RTL, the floorplan and the test notes. The runs named here
are the ECO's (``doc/eco.rst``) and the bench runs of the 1.1 bench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - A new register's clock leaf chosen by distance and free fanout
       alone lands on the early pad-register leaves (about 2 ns ahead of
       the block's mean) or the inverted SPI leaf; ``LINE_TARGET[3]`` on
       the ``irq`` leaf would reach ``spi_read_data[3]`` about 1.1 ns
       before its capture edge.
     - serious
     - Leaves of the plain ``core_clk`` tree within 50 ps of the block's
       mean arrival, never the early or SPI leaves; a new leaf buffer
       only where none has room, listed under ``except``.
     - ECO run: every new register's leaf and arrival in the placement
       report (2.797 to 2.852 ns against a mean of 2.809 ns), no leaf
       buffer; sign-off's hold in every mode at the fast corner and the
       frozen clock-tree item
   * - E2
     - New registers stitched at the chain ends, by the scan-out muxes at
       the east pads, would need some ten wires of 2.3 mm or more.
     - serious
     - Each new register is spliced after the nearest chip-level scan
       register with room; the chain order file is written again.
     - ``eco-checks``: scan balance, ``eco-scan-flops`` and the scan shift
       simulation on the ECO netlist; sign-off's electrical items
   * - E3
     - Release 1.0 firmware breaks on 1.1: a changed ``ID`` fails a mask
       test, and a reset target of 0 sets ``STATUS`` bit 8 after 65,536
       lines.
     - serious
     - ``ID`` unchanged, ``REVISION`` at 0x08 reads 1, the compare starts
       disarmed and is armed by a write of ``LINE_TARGET``.
     - bench ``errors`` (``ID``, ``REVISION``, ``STATUS`` after traffic
       with the target never written); ``regs-unit`` (65,536 increments
       unarmed)
   * - E4
     - A target written at, or just behind, the count is missed until the
       wrap; a write in the cycle of the increment compares with the old
       target.
     - minor
     - A write whose target equals the count at the end of its cycle sets
       the bit at once; a passed target waits for the wrap, and firmware
       reads ``LINE_COUNT`` back.
     - ``regs-unit``: write in the cycle of the increment, at the count,
       one behind it, the wrap; bench ``band`` (write at the count,
       same-cycle sweeps)
   * - E5
     - The register block's site taken from the first floorplan, not the
       as-built layout.
     - minor
     - ``eco/place.tcl`` finds ``u_regs`` in the released database by
       name.
     - ECO run: the block's centre and box in the placement report and
       the picture of the changed area (``runs/eco_area.png``)

Release 1.2 review
------------------

The plan of the output soft reset mend was read against the output FIFO
and formatter RTL, the reset sequence of ``clock_reset`` and the ECO
scripts. The runs named here are release 1.2's ECO and the bench runs of
the 1.2 bench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - Resetting the formatter's merge state with the output FIFO's write
       side would feed a reset synchronizer's output into the core's data
       logic and change most of the formatter's registers in the ECO.
     - serious
     - The mend stays in ``out_fifo``: a merge rewrites the last entry
       only once the write side has taken an entry since its reset, and
       otherwise takes a new entry with the whole merged record.
     - bench ``soft_resets`` (open record across ``out_reset``); the
       patch's 30 changed registers and one new register in the
       placement report
   * - F2
     - A merge that takes a new entry does not wait for room, and in the
       first cycle after the reset ``full`` still holds its reset value.
     - minor
     - Before the first entry since the reset the FIFO is empty, so a
       new entry always finds room, and both addresses are 0, so the
       write address needs no change.
     - bench ``soft_resets``; sign-off's equivalence of the layout with
       the patched RTL
   * - F3
     - The new register's clock leaf chosen against the mean of the whole
       ``u_out_fifo`` block mixes in the read side and the macros' pin
       registers, and the first trial stopped on a sequential cell
       without a ``CLK`` pin.
     - serious
     - The mean is taken over the 30 rewired write-side registers
       (``ECO_CLOCK_PEERS = rewired``), and cells without ``CLK`` are
       left out.
     - ECO run: the leaf and arrival in the placement report; sign-off's
       hold in every mode at the fast corner
   * - F4
     - The shared placement step puts each new gate once, at the mean of
       its neighbours already placed, so a chain of twenty new gates
       gathers at its first placed end. With a far-input buffer on the
       block's own ``write_accept`` gate, the first routed release 1.2
       missed setup by 0.615 ns from the formatter's ``record_same`` to
       ``full``.
     - serious
     - Release 1.2's placement step (``eco/place_relax.tcl``) takes out
       far-input buffers on the block's own gates and spreads the new
       gates over ten passes of all their neighbours before legalizing
       and checking hold again.
     - ECO runs E6 (the miss) and E7; sign-off's setup in every mode at
       the slow corner
