C8: the chip's second pass to GDS
=================================

Run C8 took the chip from synthesis to GDS again with the fixes that the
sign-off of run C7 called for. The lane was rebuilt first as run L6 from
the split flow scripts; its views are byte-identical to L5's, so the chip
was synthesized on the same lane.

Changes from C7
---------------

Scan order. In C7 the top segments ran ahead of the first lane, so the
lane's ``scan_in`` pins took the top segments' tails (``8 of 2252 macro
inputs differ`` in equiv and rtl) and segment 0 ended on an out_clk flop
feeding a core_clk lane (crossings). Now ``in_data[k]`` enters lane 0 as in
the RTL, the lanes follow one another, and top segment k runs from lane 3's
``scan_out[k]`` to the scan-out mux of ``out_data[k]``. Each top segment
takes an eighth of the link-domain flops and then an eighth of the
core_clk flops, so it changes domain in one direction only and ends on a
core_clk flop. The falling-edge ``spi_miso`` flop still heads segment 0.

Lane outputs. The setup miss of C7 (-1.067 ns, ``u_lane[0]/res_seq[2]``
into the formatter) was mostly the lane's output pin itself: 2.68 ns from
``clk`` into 347 fF with a 1.79 ns edge, then 4.02 ns of slew after the
formatter's first gate. The lane's views give its output pins 1.37 ns at
1 fF and 2.67 ns at 300 fF. Every lane output whose loads lie more than
100 um away now gets an ``sg13g2_buf_8`` at the pin right after global
placement (205 buffers).

Lane clock pins. In C7 the clock script moved each lane's ``clk`` pin up
its own branch onto one trunk net, so the four pins hung on a 1.2 pF net
with a 0.77 ns edge and arrived 1.52 to 2.52 ns against a target of 1.68
ns (the chip's mean of 2.77 ns less the lane's 1.088 ns). The slow edge
also reached the lane's SRAM clock pins, which the lane hangs on its
``clk`` net, and flat timing read -1.27 ns of hold there. Now every macro
clock port gets an ``sg13g2_buf_8`` (lanes) or ``sg13g2_buf_4`` (FIFO
ports) beside it, fed from the tree net that puts the pin at its target,
through a chain of buffers every 400 um where the feed is far. The delay of
a feed is estimated from its arrival and distance, corrected after each
trial, and the best of three trials stays. A port that no feed brings
nearer its target keeps its place.

Pad registers. The early clocks of ``bist_done``, ``bist_fail``, ``irq``
(now also ``in_afull``) and the link registers at the root of their trees
stay, because the pins are timed against the clock at the pin, and the
sign-off configuration now lists these registers as clocked apart for pin
timing. The 17 link registers on one buffer broke the fanout limit of 8,
so every clock net over 8 loads, and every leaf net spread over 250 um
(the span FIFO's write registers saw a 250 ps edge at typical), is split
among new buffers. Output pads whose driver sits over 150 um away get a
buffer beside them (``out_data[1]`` had a 3.6 ns edge at its pad).

Test modes. ``rst_n`` was timed against ``core_clk`` in ``shift`` and
``bist``, which made every register a port register (286 of 3,621 over the
0.5 ns port skew in ``bist``) and gave a removal miss of -1.29 ns. The
tester changes ``rst_n`` only with ``core_clk`` stopped, as the
specification now says, so the test SDC bounds it to one period with no
hold or removal check, as in ``func``.

Repair. ``SLEW_MARGIN`` 30 and ``CAP_MARGIN`` 20 at the chip (none in C7),
and delay cells in front of scan inputs that repair leaves with a hold
miss (the early ``irq`` register into ``grp_opacity[25]``).

Global routing
--------------

The first attempt stopped in global routing after the repair:
``[ERROR GRT-0116] Global routing finished with congestion``, with an
overflow of one track in 18 gcells around the formatter (x 1180 to 1540
um, y 780 to 860 um), where the lanes' result buses meet, while 14% of the
tracks were in use over the core. The reserve on Metal2 and Metal3 went
from 0.65 and 0.5 to 0.55 and 0.4. A second attempt still stopped alike,
because ``FASTROUTE_TCL`` is read at the floorplan and kept in the
database; the capacity is now set again in the chip's pre-route hook.
The second and third attempts were run on the ORFS targets directly, from
the clock-tree database of C8, so the stamps that ``make`` wrote for
synthesis to the clock tree are older than the chip's settings, and
``make`` will run every chip stage again.

The third attempt routed: global routing had no overflow (Metal2 21%,
Metal3 17% of the reserved capacity in use), its repair found 28 slew and
2 capacitance violations (9 s) and no setup miss, and hold repair ran 840 s
and stopped at -0.555 ns on the input capture registers in the flow's
mixed-corner view. The detailed router went from 3,084 violations to 0,
then 10 antenna violations were repaired and routed clean. The clock
script put the lanes' clk pins at 1.69 to 1.76 ns against targets of 1.67
to 1.70 ns; the output FIFO's read ports (2.36 ns against a mean of 1.63)
and the span FIFO's write ports stayed where the tree put them, since no
feed was nearer their targets.

Post-route repair trial
-----------------------

``flow/scripts/route_eco.tcl`` (``make ingoda_chip-eco``) was tried on
C7's routed database: extraction, repair_design and hold repair, then every
signal wire destroyed and the design routed again on its guides. An
incremental route that kept the other wires stopped on wires that the
router cannot read back (``DRT-1010 Unsupported non-orthogonal wire``, at
SRAM, lane and pad pins), and with those nets added it met 213,159
violations in its first pass. The full reroute reached 0 violations, but
the repair had sized its new buffers on wire-load models (``EST-0027``),
and the result was worse than the input:

=================================  ===========  ===========
Figure (flow extraction)            before       after
=================================  ===========  ===========
Slew misses                         38           153
Capacitance misses                  39           69
Fanout misses                       17           11
Setup, worst                        -0.55 ns     -2.58 ns
Hold, worst                         -0.07 ns     +0.06 ns
=================================  ===========  ===========

So the trial writes ``5_4_eco.odb`` beside the flow, and the finish stage
does not read it (log lines in ``runs/logs/eco_trial_c7.txt``).

Sign-off of C8
--------------

``signoff run signoff/ingoda_chip.toml --record`` started on the finished
GDS of C8 (8 threads). When this record was written it had reached LVS,
which passed (25 of 25 items), and DRC was still running. Passed: lock,
design, size, structure, placement, bench, grid, coverage, parasitics,
corners, antenna, power, macros, constrained, exceptions, gatesim, sdc,
ir, mutants and lvs. Failed:

- equiv and rtl: only the pending rows of C7 that nothing fails under any
  more; the lanes' scan pins now match the RTL.
- crossings: ``8 crossings with no [[crossing]] entry: in_data[7] (in_clk)
  to u_core.u_lane[0].scan_in[7] (core_clk)``, the chain heads in lane 0.
- slack: every setup item passes in every mode and corner (C7: -1.067 ns);
  hold misses by 0.061 ns at the fast corner from the early ``bist_done``
  register into ``u_bist/result[3]``, on its D pin, which the flow's
  scan-input delay cells do not cover.
- clocks: the port skew of C7 is gone but for the SPI registers in
  ``bist`` (not yet read on C8); the input capture registers see 158.86 ps
  of clock slew at typical, against 150.
- electrical: slew and fanout pass; capacitance is 302 to 338 fF against
  300 fF on a few placement buffers and one decoder register at the slow
  and typical corners.
- routing: the 50 bond pads on TopMetal2, a ``tool:`` row; ``make
  top-layer`` passes on C8 (27,133 nets, 483,894 wire shapes, nothing above
  Metal5).

Own checks on C8: ``make scan-balance`` passes (1,092 to 1,098 flops a
chain), ``make utilization`` passes, ``make scan-shift`` fails with 1,136
mismatches (chain 0 wrong from its first patterns, not diagnosed), and
``make macro-pins`` fails because the clock script gave
``u_out_fifo/u_ram/u_ram_1``'s ``A_CLK`` and ``A_BIST_CLK`` drivers of
their own; the script groups a macro's pins by their net, and should group
them by port. Flat timing was not run on C8.
