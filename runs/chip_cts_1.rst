C6 and C7: the chip's clock tree
================================

C6 took the chip from placement through its clock tree on the lane's
routed views (run L4), on 6 threads. The tree builder gave the core
registers a mean arrival of 2.80 ns at the slow corner (the core_clk pad,
then up to 16 levels of sg13g2_buf_16 across the 2 mm core). Timing repair
after the tree stopped at:

::

    final |  1 |  29 |  28 |  0 |  0 | +0.0% | -1.507 | -5.1 | -5.1 | 12 | bist_fail
    final |  0 | 274 |   0 | +0.2% | -3.328 | -53.790 | out_data[10]
    [INFO RSZ-0032] Inserted 274 hold buffers.

Two causes. The hold check on out_data set the fast data path (2.77 ns)
against the forwarded clock's slow path (0.18 ns pad, 1.11 ns clock mux,
4.60 ns output pad), because the flow holds both corners in one session
and mixes them in a generated clock's latency. The 274 hold buffers chased
that artifact and cost the same outputs 0.43 ns of setup. And bist_fail
(like bist_done and irq) leaves a register at the end of the 2.96 ns tree
into a pad that needs 6.18 ns for the board's 10 pF, against an output
budget of zero at the next edge.

Fixes in C7: the flow SDC leaves every path to out_clk_fwd to sign-off,
which times each corner alone; scan inputs keep only their hold in the
flow (shift runs at 40 ns); the registers of bist_done, bist_fail and irq
move up their tree to 0.93 to 1.00 ns; the input capture registers, the
output registers and the forwarded clock's mux hang on the output of the
first buffer of their domain's tree. A first try put them on the clock
mux's own output, whose slew (4.4 ns) made the output FIFO's read take
9.0 ns; the script now stops one buffer below any mux. Falling-edge flops
(spi_miso) head a top scan segment, which the scan shift simulation had
asked for. C7 then ran from synthesis on the lane's L5 views, 8 threads.

==============================  ============  ============
Figure (flow, after the tree)   C6            C7
==============================  ============  ============
Setup WNS, slow                 -1.507        +0.011
Hold WNS                        -3.328        +0.050
Hold buffers                    274           503
Core register mean arrival      2.80 ns       2.77 ns
==============================  ============  ============

The clock pins of the FIFO macros and lanes after C7's tree, at the slow
corner, against the mean of the registers of their clock:

==========================================  =======  ===============
Pins                                        Arrival  Registers' mean
==========================================  =======  ===============
span FIFO core side (B), core_clk           1.64     2.77
span FIFO link side (A), in_clk             2.39     2.37
output FIFO core side (A), core_clk         1.57     2.77
output FIFO link side (B), out_clk          2.26     1.63
lane clk pins (insertion 1.09 inside)       1.52 to 2.52  2.77
==========================================  =======  ===============

The core-side ports lead by about 1.1 to 1.2 ns as planned. The link-side
ports don't: their registers' trees are short, and the macro tree the
builder gave the SRAMs is slower, so the output FIFO's read port lags its
registers by 0.6 ns. Timing is met in the flow, and sign-off has the last
word. The lanes' clk pins should arrive at 2.77 - 1.09 = 1.68 ns; the
script only moves a pin up its own branch, which left two lanes late by up
to 0.84 ns. Both are open.
