Flow settings and their runs
============================

The comments in the flow's settings and scripts give each unusual setting
with its reason. This page keeps the runs that showed the reason, with
their figures. Run names and records are those of ``runs/runs.rst``, and
timing is in ns.

Threads (``Makefile``)
----------------------

Each level runs at a pinned thread count, the lane on 6 threads as in L5
and L6, and the chip on 8 from C11 on. C9 built its clock tree on 8
threads and C10 on 6, and C10's tree and everything after it came out
different from C9's beyond the changes made (``chip_route_3.rst``,
``chip_route_4.rst``). The rebuild of both levels from a clean build
folder on commit 9028ec7 repeated the lane exactly up to global routing,
but the detailed router laid some wires differently. The lane's views then
moved by up to 0.30 ns on a port, on the ``attr_data[25]`` input at the
slow corner (``chip_route_5.rst``).

Lane settings (``flow/ingoda_lane/config.mk``)
----------------------------------------------

- Setup, slew and capacitance margins. L4's sign-off extraction read the
  slowest input path 0.12 ns slower than the flow, and scan_en's tree 13%
  over the slew limit. L5 took a setup margin of 0.15 ns and slew and
  capacitance margins of 20% (``lane_route_1.rst``, ``lane_route_2.rst``).

Chip settings (``flow/ingoda_chip/config.mk``)
----------------------------------------------

- Repair margins. C7 ran with no margin and its sign-off found 50 slew and
  33 capacitance violations on long nets (``chip_route_1.rst``). C8 ran at
  30% on slew and 20% on capacitance and still left a few single-drive
  cells (0.3 pF in Liberty) at 302 to 338 fF once routed and extracted
  (``chip_route_2.rst``), so C9 went to 40% on capacitance. C10 left seven
  pins of one formatter net at 2.584 ns against Liberty's 2.507 ns, so C11
  went to 40% on slew too (``chip_route_3.rst``, ``chip_route_4.rst``).

Chip SDC for the flow (``constraints/ingoda_chip/flow.sdc``)
------------------------------------------------------------

- Forwarded clock left to sign-off. In C6 the flow's mixed-corner hold
  check on out_data set the fast data path against the slow path of the
  forwarded clock and read -3.328 ns, and repair put in 274 hold buffers
  that cost the same outputs 0.43 ns of setup. C7 left every path to
  ``out_clk_fwd`` to sign-off (``chip_cts_1.rst``).

Global placement (``flow/scripts/chip_global_place.tcl``)
---------------------------------------------------------

- Lane output buffers. C7's setup miss (-1.067 ns into the formatter) was
  mostly a lane output pin itself, 2.68 ns from ``clk`` into 347 fF. The
  lane's views give its outputs 2.67 ns at 300 fF. C8 put a buffer at each
  lane output whose loads lie more than 100 um away, 205 in all
  (``chip_route_2.rst``).

Global routing capacity (``flow/scripts/chip_fastroute.tcl``)
-------------------------------------------------------------

- Metal2 and Metal3 reserve. C8's first attempt, at 0.65 and 0.5, stopped
  after repair with an overflow of one track in 18 gcells around the
  formatter, where the lanes' result buses meet, with 14% of the tracks in
  use over the core (``chip_route_2.rst``). At 0.55 and 0.4 C9's first
  attempt stopped alike, after repair had added 99 buffers at the new 40%
  capacitance margin (13% of the tracks in use). At 0.45 and 0.3 the
  second attempt routed (``chip_route_3.rst``).

Hold after repair (``flow/scripts/chip_scan_hold.tcl``)
-------------------------------------------------------

- Early registers' fan-out. In C8 sign-off read a hold miss of 0.061 ns at
  the fast corner from the early ``bist_done`` register into
  ``u_bist/result[3]`` on its D pin, which routing had taken about 0.06 ns
  further than the placement estimate. C9 added ``EARLY_HOLD_MARGIN``
  (``chip_route_2.rst``, ``chip_route_3.rst``).
- Delay cell behind ``out_pause``. C9 missed that hold by 0.299 ns in
  ``bist`` at the slow corner. C10 put a delay cell behind the pad, and the
  hold passed (``chip_route_3.rst``).

Clock plan (``flow/scripts/chip_clocks.tcl``)
---------------------------------------------

- Registers on a branch. C12's sign-off read 209.23 ps of clock slew at
  typical (against 150) on the span FIFO's ``g_read_sync[8]`` first stage,
  at the far end of a ``buf_16`` net about 330 um from its driver among
  five leaf buffers. The tree builder had left 22 registers on such nets.
  A first trial of the move, without a distance limit, sent one register
  333 um away. In C14 15 registers moved to a leaf within reach and 7
  stayed, and the clock slew passed (``chip_route_4.rst``,
  ``chip_route_5.rst``).
- Early pad registers beside their pads. In C12's first tree ``in_afull``'s
  register, left in the core, missed its strobe by 0.543 ns at placement,
  on 1.3 ns of wire to its pad (``chip_route_4.rst``).
- Own driver for an early register's clock pin. In C10 ``bist_done``'s
  clock pin hung on a net near the root, at the end of a long branch, and
  saw 183.99 ps of clock slew at typical. C11 gave each early register a
  buffer and chain of its own (``chip_route_3.rst``, ``chip_route_4.rst``).
- ``spi_miso``'s register at its pad. In C8 the register sat 1.5 ns of wire
  and buffers away from its pad and took its clock 0.6 ns down the SPI
  tree, and the strobe missed by about 2 ns (C9's sign-off read -2.047 ns
  in ``bist`` at the slow corner). C10 moved the register, its buffers and
  its clock inverter to the core's edge beside the pad
  (``chip_route_3.rst``).
- ``spi_miso``'s D input through a chain. In C12's first tree its D net ran
  1,500 um from one gate and took 2.4 ns, more than the half period from
  the shift register with the early clock (D slack -1.047 at placement).
  With repeaters in the second tree it had +0.038 (``chip_route_4.rst``).
- Delay cell on ``spi_miso``'s clock. Without it, C12's second tree had
  +1.152 on the strobe and +0.038 on the D input at placement, and with it
  the third tree had +0.491 and +0.313 (``chip_route_4.rst``).
- Delay cell ahead of an early register's other loads. In C12
  ``bist_done``'s register took its clock 0.68 ns before
  ``u_regs/spi_read_data[14]``'s at the fast corner, and sign-off read that
  hold at -0.033 ns, where the flow's estimate after the tree had read
  +0.256 ns, because the placement estimate of its long wire was 0.3 ns
  slower than the extracted wire. C14 added the delay cell, and hold passed
  in every mode with +0.038 at worst (``chip_route_5.rst``).
- Output pad buffers. In C7 ``out_data[1]`` had a 3.6 ns edge at its pad.
  C8 gave every output pad whose driver sits more than 150 um away a buffer
  beside it (``chip_route_2.rst``).
- Link registers left in place. In C12's third tree ``in_afull``'s register,
  moved to its pad, took its clock 1.1 ns late over a chain from its
  domain's root, and the strobe missed by 2.123. Left in
  place and sized up (fourth tree) it missed by 0.253 at placement, and
  repeaters on its 1,700 um net (fifth tree) made that 0.670, because the
  legalizer moved them off their straight line across the macros. C12 kept
  the fourth tree (``chip_route_4.rst``).
- Capture registers grouped on their root. In C8 the 17 input capture
  registers were split in three by count alone and saw 158.86 ps of clock
  slew at typical. C9 hung them in groups of at most 8 within 250 um
  (``chip_route_3.rst``).
- Clock net splits. In C7 the span FIFO's write registers saw a 250 ps edge
  at typical, and 17 link registers on one buffer broke the fanout limit
  of 8. C8 split such nets (``chip_route_2.rst``).
- One part for a macro's clock pins. In C9 a split gave an SRAM port's
  ``CLK`` and ``BIST_CLK`` different buffers, and ``make macro-pins``
  failed. C10 kept a macro's pins in one part, and the check passed
  (``chip_route_3.rst``).
- Test clock mux beside the clock pads. In C10 the ``spi_miso`` register
  took its clock about 4 ns after the edge at the pin and missed the strobe
  by 0.587 ns. In C11, with the mux fed from the pad where it stood, 1.5 ns
  of chain up to the mux and 1.0 ns back to the pad were left, and the
  strobe missed by 0.488 at the tree. C12 moved the mux to the core's edge
  between the clock pads (``chip_route_3.rst``, ``chip_route_4.rst``).
- Test clock delay of small domains. In C8 the SPI domain took
  ``core_clk`` about 0.8 ns ahead of the core's mean at the slow corner,
  which sign-off read as port skew in ``bist``. C9 added delay cells
  between the mux and the domain's tree, and the flow's reading went from
  0.535 ns ahead to 0.032 ns behind (``chip_route_3.rst``).

Post-route repair (``flow/scripts/route_eco.tcl``)
--------------------------------------------------

- Full reroute on the kept guides. In the trial on the lane, a reroute of
  the changed nets and of the nets the router can't read back met 62,218
  violations in its first pass and stopped with ``DRT-0206`` in its fourth.
  With the kept nets' guides cleared as well, the router stalled at 25 to
  82 violations. The stage now removes every signal wire and keeps every
  guide, and on the lane it routed clean (``route_eco_trial.rst``).

Flat timing (``scripts/flat_timing.tcl``)
-----------------------------------------

- Scan data inputs in the capture modes. On C10, flat timing read ``func``
  setup at -0.003 ns, from ``in_data`` into the ``SCD`` pin of the first
  flop of a lane segment, a check that the scan mux never selects with
  ``scan_en`` held at 0 (``chip_route_3.rst``).
