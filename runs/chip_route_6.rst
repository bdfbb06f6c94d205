C15 and C16: clean builds of both levels and their sign-off
===========================================================

C15 and C16 were each built from an empty build folder with ``make
signoff`` in a fresh clone: both levels to GDS, the sign-off of each
level, and every own check with its bad case. C15 is the flow of commit
c23edfd (C14's flow with the scan inputs' setup timed again and the lane's
tie cells removed in name order). C16, commit ca30b4e, adds one change to
the chip's clock plan, which a trial on C14's placement had shown first.

The link domains' clock muxes
-----------------------------

C14's worst setup item was ``in_afull``'s strobe in ``bist`` (+0.145 ns,
slow corner). Its register is on the input domain's tree, and in ``bist``
that tree takes ``core_clk`` through the domain's clock mux:

::

   clkbuf_1_0_2_core_clk_core/X (sg13g2_buf_16)      0.1336    1.1491
   u_in_clock_mux/u_cell/X (sg13g2_mux2_1)     slew 1.0046  0.9346    2.0837
   clkbuf_0_u_core/in_domain_clk/X (sg13g2_buf_16)    0.3855    2.4691
   u_span_fifo/in_afull$_DFF_PN1_/CLK                            2.6136
   ...
   u_pad_w02_in_afull/pad (sg13g2_IOPadOut16mA)       4.4823    8.1051
                                                      slack      0.1449

The mux is the single-drive cell of the RTL's ``clock_mux`` wrapper. The
placer left it among the input domain's logic at (775, 1985) um, and it
drove the domain's two root buffers, 383 um and 60 um away, with 159 fF.
The same net set the flow's hold view at global routing: its estimate put
the in_clk capture clock of ``u_in_link/word[15]`` at 2.88 ns with 1.31 ns
of slew after the mux, and the hold repair stopped with RSZ-0064 at
-0.661 ns (``runs/flow_corners.rst``). The output domain's mux stood the
same way, 630 um from the ``out_clk`` pad.

The clock plan now gives each link domain's mux the double-drive cell and
a ``buf_16`` beside it, which drives the mux's loads. A trial from C14's
placement through the tree and global routing, with the flow of commit
ca30b4e, gave:

=====================================================  ==========  ==========
Flow's view at global routing (slow corner)            C14         trial
=====================================================  ==========  ==========
Input domain mux delay                                 1.287       0.496
Hold endpoints repaired, result                        40, RSZ-0064  20, all
Worst hold, in_clk group, slow / fast                  -0.661 / -0.275  +0.132 / +0.057
Setup, ``in_afull`` against in_clk                     +1.623      +2.809
Setup, crossings' max delay group                      -0.020      +0.345
Setup, core_clk group                                  +0.385      +0.500
=====================================================  ==========  ==========

C15 ran the flow without the change and C16 with it, side by side.

C15
---

C15's lane (L8) is new, because the tie cells of its scan stitching now
leave in name order, and it signed off with SIGNOFF PASS, 29 checks. The
chip's sign-off failed one item, hold in ``func`` at the slow corner, on
the path that the flow's repair had left at global routing (RSZ-0064, 70
endpoints found):

::

   in_data[15] external delay                                     0.5000
   u_pad_n04_in_data15/p2c (sg13g2_IOPadIn)              0.2053    0.7053
   hold11503, hold11392 (sg13g2_dlygate4sd3_1)                     1.8910  D
   u_pad_w11_in_clk/p2c (sg13g2_IOPadIn)                 0.2305    0.2305
   u_in_clock_mux/u_cell/X (sg13g2_mux2_1), 156 fF  slew 0.9832  0.9648  1.1954
   clkbuf_regs_2_core_clk/X (sg13g2_buf_16)              0.4007    1.5961
   capture_clock_1_3/X (sg13g2_buf_8)                    0.3108    2.1904
   u_in_link/word[15]$_DFF_PN0_/CLK                                2.1915
   library hold time                                    -0.2497    1.9918
                                                       slack     -0.1008

The input domain's mux again takes nearly a nanosecond, and the capture
clock comes 0.3 ns after the data. C15's chip sign-off was stopped there,
during DRC, since C16 ran beside it with the mux buffered.

C16
---

C16's lane is byte-identical to C15's (the same commit's lane inputs),
and signed off again with SIGNOFF PASS (setup +0.098 ns, hold +0.069 ns).
At the chip, the flow's hold repair at global routing now finished (75
endpoints found, 52 buffers, no RSZ-0064), and every timing item of the
chip's sign-off passes in every mode and corner:

======  ============================  ==========================
Mode    Setup, slow / typ / fast      Hold, slow / typ / fast
======  ============================  ==========================
func    +0.472 / +1.810 / +2.289      +0.156 / +0.092 / +0.053
shift   +16.355 / +17.809 / +18.614   +0.108 / +0.092 / +0.027
bist    +0.472 / +2.064 / +2.869      +0.108 / +0.092 / +0.027
======  ============================  ==========================

These are register and macro pins; the pin strobes are given below.
DRC passes (0 violations, the lanes as black boxes proven by L8), LVS
passes 25 of 25, IR drop is 0.915% (VDD) and 0.930% (VSS), and power is
144.76 mW on the bench workload. The whole sign-off is in
``runs/signoff_ingoda_chip_c16.txt``: 29 checks pass, and antenna and
record fail.

``in_afull``'s strobe in ``bist`` reads +0.145 ns in C14, +0.271 ns in
C15 and +0.440 ns in C16. In C15 the mux still took 0.91 ns with 0.98 ns
of slew and the register's clock came at 2.53 ns; in C16 the mux takes
0.33 ns and its buffer 0.17 ns, and the clock comes at 2.37 ns. C15's
worst register-to-register setup was +0.483 ns and C16's +0.472 ns,
both in the formatter (``u_formatter/head[1]`` to ``length_ok[11]`` in
C16). ``in_afull``'s strobe is still C16's worst setup item, at +0.440 ns,
which the record check reads as a move of 0.295 ns from C14's +0.145 ns,
over its 2% of the period (0.17 ns).
C14's fall from C12's +0.266 ns to +0.145 ns on that strobe was the same
mux driving the domain's root; C12's path reports were not kept, so the
two runs' mux delays cannot be compared.

One item failed: the antenna check found one net,
``u_core/u_span_fifo/ram_read_data[44]``, whose Metal2 piece at
``u_span_fifo/u_ram/u_bist/_308_/D`` (a ``nor4_1``) has an area ratio of
220.52 against 200. The net runs 476 um from its register at (577, 1988)
um to the memory test's compare logic at (1053, 1985) um. The flow's
repair after detailed routing had found it and put a diode beside the
gate in each of its five rounds (``ANTENNA_125`` and ``ANTENNA_136`` to
``139``). The ratio stayed at 220.52 and its limit at 200, the limit for
a piece with no diffusion (a diode's 2.0 um2 would raise it above 3,200),
so the checker finds none of the diodes on the gate's Metal2 piece. We
take it that the router reached them through a higher layer; the wires
were not traced. After global routing the checker reads that gate's Metal2 ratio at
101.9, less than half of what the detailed router laid. A repair with a
20% margin after global routing, tried from C16's tree, therefore found no
violation, and it was stopped before detailed routing; a margin that
catches this net would have to exceed 100%. The
net still needs a fix that the sign-off run confirms; it is the only
failing item of C16.

Own checks on C16
-----------------

``make signoff`` ran every own check on C16 and each bad case. All passed,
and every bad case failed as it must, except flat timing across both
levels, which misses hold at the fast corner in ``shift`` and ``bist``:

=====  ======  =========  =========  =========  =========
Mode   Corner  Setup WNS  Hold WNS   Hold TNS   Lane skew
=====  ======  =========  =========  =========  =========
func   slow    0.198      0.124      0.000      0.048
func   fast    3.829      0.044      0.000      0.026
shift  slow    16.310     0.050      0.000      -0.194
shift  fast    18.592     -0.017     -0.077     -0.094
bist   slow    0.198      0.050      0.000      -0.194
bist   fast    2.847      -0.017     -0.077     -0.094
=====  ======  =========  =========  =========  =========

The worst path runs from ``u_out_fifo/u_read_port/read_gray[7]`` into
``g_read_sync[7].u_sync/stage1``, which is a crossing in ``func`` and a
``core_clk`` path in the test modes. The launching register takes
``core_clk`` through the output domain's mux, now buffered, at 1.160 ns,
and the capturing one at 1.398 ns. The chip's sign-off times the same
path at +0.027 ns. The 44 ps between the two views were not traced.

Not done
--------

- The antenna net needs a fix in the flow, and then a clean ``make
  signoff`` again; until then the chip is not signed off.
- The flat hold miss needs a cause, and a delay on that path or a later
  clock for the output domain in the test modes.
- A second build of the chip at one commit, to show that the chip repeats
  as the lane does, was started beside C15 and stopped to make room for
  C16.
