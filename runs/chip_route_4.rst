C11 and C12: the chip's fourth pass to GDS
=========================================

Both runs were made on a new machine (15 cores) from the committed scripts,
with the lane rebuilt first as run L7. Every chip stage now runs on 8
threads and every lane stage on 6, pinned in the Makefile, because the
placer, the tree builder and the router give other results at another
thread count (C10's tree was built on 6 threads and C9's on 8). The chip's
stages are stamped on the hook scripts they source, so that a change to the
clock plan reruns the chip from its tree and no earlier.

Run L7
------

The lane went from synthesis to its views in 17 minutes. ``signoff run
signoff/ingoda_lane.toml`` gave SIGNOFF PASS again (29 checks passed),
with setup +0.101 ns and hold +0.070 ns, the figures of L5 and L6
(``runs/signoff_ingoda_lane.txt``). The views of L7:

==========================  ================================================================
View                         SHA-256
==========================  ================================================================
``ingoda_lane.lef``          0a5726f8f612a598e41155ce40282994bf68356559b9102dcea56c9a529bb659
``ingoda_lane_fast.lib``     7fc53dec3fcbcdd2be2ea17c86d42156dbac14d43466b3dace8186006c2964ec
``ingoda_lane_typ.lib``      1165e912d2624853b09888b2ddf79d3f511c49e6500c9ba086d84c25c9d74fa1
``ingoda_lane_slow.lib``     d564dacf32407602b652d889d9e676a8d309029fbcb8c025e1eff58d0d37a8fc
``6_final.gds``              63370a0b5a17ac73bc8d6f253e4855b45774b4151cf0edc79b25dd7372defea6
==========================  ================================================================

Run C11
-------

C11 (commit d155887) changed three things against C10:

- Each early pad register (``bist_done``, ``bist_fail``, ``irq``,
  ``in_afull``) takes its clock from a buffer of its own beside it, fed by
  a chain from the tree net nearest its target, as the macro clock pins
  do. In C10 ``bist_done``'s clock pin hung on a net near the root at the
  end of a long branch and saw 184 ps of clock slew at typical.
- The SPI clock mux takes ``core_clk`` from the clock pad through a buffer
  beside it, and the domain's delay cells may now number eight.
- A slew margin of 40% (C10 left seven formatter pins at 2.584 ns against
  2.507).

The run took 19 minutes from synthesis to placement, 8 to the tree, 10 to
global routing and 23 for detailed routing, which ended with 0 violations
after antenna repair (94 diodes). Timed on its tree with the ``bist``
constraints and placement parasitics, ``spi_miso`` still missed its
strobe:

.. code-block:: text

   1.098    5.353 v u_pad_s08_core_clk/p2c (sg13g2_IOPadIn)
   0.490    5.843 v clock_driver_test_feed_u_core_spi_domain_clk_chain_1/X (sg13g2_buf_8)
   ...
   0.417    6.843 v u_core/u_clock_reset/u_spi_clock_mux/u_cell/X (sg13g2_mux2_1)
   0.288    7.130 v clock_driver_pad_spi_miso_chain_1/X (sg13g2_buf_8)
   ...
   0.057    7.879 ^ u_core/u_spi/_369__11367/Y (sg13g2_inv_1)
   4.479   12.993 ^ u_pad_s09_spi_miso/pad (sg13g2_IOPadOut16mA)
          -0.488   slack (VIOLATED)

The mux stood in the middle of the die, 1,500 um from the pads, beside no
register of its domain (the SPI logic sits in the north), so its clock ran
1.5 ns up to the mux and 1.0 ns back to the pad. C11's GDS was made, but
its tree was replaced by C12's before any sign-off but DRC had run on it.

Run C12
-------

C12 starts from C11's placement and changes the clock plan only:

- The SPI clock mux moves to the core's edge between the ``core_clk`` and
  ``spi_sclk`` pads and takes ``core_clk`` from the pad. A chain carries
  the domain's clock from there to where the mux stood, so the domain's
  tree is unchanged, and the delay cells bring its registers back to the
  core's mean (-0.03 ns after, 0.67 ns ahead before).
- ``spi_miso``'s register takes its D input through repeaters (1,600 um
  from the shift logic) and a delay cell on its clock, so that the half
  period from the shift register and the strobe share the slack.
- The early pad registers on ``core_clk`` move beside their pads, with
  their other loads behind a buffer beside them, and take their clock
  there as before. ``in_afull``, on the input link's clock, stays where it
  is, since its domain's tree is local, and its path to the pad is sized up.

The plan was tried on the tree five times, each from C11's placement, and
judged at the tree with the ``bist`` constraints and placement parasitics:

======================================  ========  =========  =========  ======  ========  ==========
Tree                                     spi_miso  miso D     bist_fail  irq     bist_done  in_afull
======================================  ========  =========  =========  ======  ========  ==========
C11, mux fed from the pad                -0.488    +0.273     +0.610     ---     ---       -0.537
1, mux beside the pads                   +1.152    -1.047     -0.619     ---     ---       -0.543
2, D repeaters, pad branch split off     +1.152    +0.038     +0.599     ---     ---       -0.543
3, early registers moved, delay cell     +0.491    +0.313     +1.214     +1.360  +0.983    -2.123
4, in_afull left in place and sized      +0.491    +0.313     +1.201     +1.616  +1.559    -0.253
5, repeaters on in_afull's net           +0.491    +0.313     +1.201     +1.616  +1.559    -0.670
======================================  ========  =========  =========  ======  ========  ==========

In tree 1 hold repair put two delay cells on ``bist_fail``'s Q ahead of its
pad. In tree 3 the buffer for the moved ``in_afull`` register's other
loads stood where the register had been, so its Q drove 0.3 pF, and its
clock came 1.1 ns late over a chain from its domain's root. In tree 5 the
legalizer moved the repeaters off their straight line across the macros.
C12 keeps tree 4.

The run went from the tree to GDS in 70 minutes on 8 threads. Global
routing had no overflow, and its repair added 47 buffers and 35 hold
buffers (``RSZ-0064``: not every hold check within the margin in the
flow's mixed-corner view). The detailed router reached 0 violations in 35
minutes, the GDS took seal ring and fill, and density passed. C12 has
28,600 standard cells, 482,687 um2, 72.1% of the core with the macros.

Sign-off of C12
---------------

``signoff run signoff/ingoda_chip.toml --only`` with every group but DRC,
in 11 minutes on 6 cores, with C10's pending list
(``runs/signoff_ingoda_chip_c12.txt``). 25 groups passed. Setup slack is
+0.266 ns over every mode and corner, the test-mode pin strobes included,
and LVS passes 25 of 25. What failed:

- slack, ``hold/*/fast``: -0.033 ns from the early ``bist_done`` register
  into ``u_regs/spi_read_data[14]``, two endpoints and 0.057 ns in all.
  The register's clock leaves the tree 0.68 ns before the capture
  register's at the fast corner, and the data path through the buffer for
  its other loads takes 0.57 ns. The early-register hold margin of 0.15 ns,
  judged at placement, did not hold once routed.
- clocks, ``slew/*/typ``: 209.23 ps at
  ``u_span_fifo/g_read_sync[8].u_sync/stage1`` and one more pin. The tree
  builder hung that register on a mid-level net of the input domain's
  tree, a ``buf_16`` that drives six clock buffers and the register over
  350 um. ``bist_done``'s pin, C10's worst, passes.
- The pending rows for the ``spi_miso`` strobe and for signal slew, under
  which nothing fails any more, and the record check, which compares with
  C9's figures.

==========================  ===========  ===========  ===========
Item                         C9           C10          C12
==========================  ===========  ===========  ===========
output_setup/bist/slow       -2.047 ns    -0.587 ns    passes
setup, worst of all modes    -2.047 ns    -0.587 ns    +0.266 ns
hold, worst of all modes     -0.299 ns    +0.017 ns    -0.033 ns
clock slew at typical        passes       183.99 ps    209.23 ps
signal slew at slow          passes       2.584 ns     passes
LVS                          25 of 25     25 of 25     25 of 25
==========================  ===========  ===========  ===========

Own checks on C12: ``make checks`` (utilization 55.82%, macro pins, scan
balance with 1,092 to 1,098 flops a chain, the scan shift of four patterns
through all eight chains with no mismatch, supply current) and ``make
top-layer`` pass. ``make flat-timing`` with C12's and L7's sign-off
parasitics passes setup in every session and fails on hold:

=====  ======  =========  ========  ==========  =========  =========
Mode   Corner  Setup WNS  Hold WNS  Lane setup  Lane hold  Lane skew
=====  ======  =========  ========  ==========  =========  =========
func   slow    0.196      -0.023    0.970       0.717      0.144
func   fast    3.842      -0.057    5.493       0.238      0.065
shift  slow    16.183     -0.023    17.942      0.717      -0.147
shift  fast    18.570     -0.057    19.090      0.238      -0.058
bist   slow    0.196      -0.023    0.970       0.479      -0.147
bist   fast    2.825      -0.057    5.493       0.238      -0.058
=====  ======  =========  ========  ==========  =========  =========

The fast-corner misses are the ``bist_done`` path (-0.057 ns) and
``u_in_link/word[8]`` into ``head[8]`` (-0.007 ns). At the slow corner an
output FIFO write-data pin misses by 0.023 ns. Sign-off, which applies its
own derate and the macros' views, passes the last two.

Post-route repair trial on C12 (C13)
------------------------------------

``flow/scripts/route_eco.tcl`` ran on a copy of C12's routed database, on
8 threads, beside the flow. In the flow's own extraction and constraints
it found 23 slew, 23 capacitance and 1 fanout violators and 1 hold miss.
All but two of the electrical ones are board-facing pad nets (``out_data``,
``out_valid``, ``out_clk_fwd``, ``spi_miso``, ``irq``, ``bist_done``,
``bist_fail``, ``in_afull``), which the stage leaves alone and which
sign-off does not judge. It put five buffers on ``u_core/core_rst_n`` and
a delay cell in front of ``u_regs/spi_read_data[14]``'s D pin, and the
router took every signal wire again to 0 violations:

.. code-block:: text

   route eco: before repair: slew 23, capacitance 23, fanout 1, hold 1
   route eco: u_core/u_regs/spi_read_data[14]$_DFFE_PN0P_/D hold 0.074 ns, setup 4.897 ns
   route eco: round 1, 6 new or resized cells, 8 nets changed, 27273 wires removed
   worst slack max 0.118
   worst slack min 0.002
   route eco: after round 1: slew 23, capacitance 23, fanout 0, hold 0

Because the pad nets still counted as misses, the stage ran a second round
that changed nothing and rerouted every wire again, and that reroute alone
took the flow's hold figure back to -0.002 ns (``after round 2: slew 23,
capacitance 23, fanout 0, hold 1``), after 3,900 s in all. A round that
changes no cell now ends without routing, which has not run yet. A full
reroute moves hold by a few ps either way, so the stage cannot close hold
misses this small until it can keep the wires of untouched nets. The trial's
database has had no sign-off, and the finish stage does not read it, so
C12 stays the chip's layout.

DRC
---

C11's GDS went through ``signoff run --only drc`` in a checkout of its
own (``runs/signoff_ingoda_chip_c11_drc.txt``), in 2 h 27 min. The fill
rules that failed on C9 (``M2Fil.b`` to ``M5Fil.b``, 149 pairs) pass, so
the fill script's fix of commit 99b5c0d holds. The check fails on one
rule, ``metal1_pin_Offgrid``, with 4,096 markers, the deck's cap. Set
against the chip's GDS, every marker lies inside the four
lanes' attribute SRAMs, on pin shapes of the kit's ``RM_IHPSG13_1P_BLDRV``
that sit 1 nm off the grid. The chip's DRC takes the kit's cells as black
boxes at the top, but it checks inside the lane's GDS, and the lane's own
DRC takes the same SRAM as a black box and passes.

C12's DRC started at the same time as its other sign-off and had not
finished when this record was written. Of its finished decks, the
back-end deck shows no off-grid marker and no fill-spacing marker, and one
extra deck shows 207 ``M2.d``, 55 ``M3.d`` and 6 ``M4.d`` metal-area
markers, every one inside the lanes, as C8's decks did. C11 showed none of
those. The two runs place the same lane GDS, so the difference must come
from how each chip GDS holds the lane's cells. The flow's GDS merge keeps
cells of shared names twice, and it is the first suspect. Not checked yet.
