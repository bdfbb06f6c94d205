C14: the chip's fifth pass to GDS
=================================

C14 starts from C12's placement (the flow of commit 37afa94 on the
scripts of C12) and changes the clock plan in two places, each against a
miss of C12's sign-off. The lane is L7's, unchanged. (C13 was the
post-route repair trial on a copy of C12, ``runs/chip_route_4.rst``.)

Cause and fix
-------------

C12 missed clock slew at typical on two pins. The worst,
``u_span_fifo/g_read_sync[8].u_sync/stage1`` at 209 ps against 150, hung
on ``clknet_3_0_0`` of the input domain's tree, a ``buf_16`` that drives
five leaf buffers 280 to 350 um away and, among them, this one register:

.. code-block:: text

   net clknet_3_0_0_u_core/in_domain_clk_regs driver clkbuf_3_0_0 (buf_16) at 671.52 1719.90
      clkbuf_leaf_30/A  836.64 2067.66
      clkbuf_leaf_28/A  840.00 2022.30
      clkbuf_leaf_27/A  851.52 1999.62
      u_core/u_span_fifo/g_read_sync[8].u_sync/stage1/CLK  774.72 1992.06
      clkbuf_leaf_22/A  809.28 2003.40
      clkbuf_leaf_20/A  807.84 2067.66

The tree builder left 22 registers on such branch nets in all (12 on
``core_clk``, the others on ``in_clk``). The clock plan now moves each to
the nearest leaf below its branch that has room for a load and lies within
150 um, before it moves anything else. A first trial without the distance
limit sent one register 333 um away and was stopped at the tree. In C14 15
registers moved (the synchronizer went 71 um to ``clknet_leaf_27``) and 7
stayed, for want of a leaf with room within reach.

C12 also missed hold by 0.033 ns at the fast corner from the early
``bist_done`` register into ``u_regs/spi_read_data[14]``. That register
takes its clock 0.68 ns before the register file, and the flow's estimate
after the tree read the path at +0.256 ns, because the placement estimate
of the long wire from the pad's corner into the core was 0.3 ns slower
than the extracted wire. The hold step's 0.15 ns margin for early
registers therefore never saw it. Each early register on ``core_clk`` now
feeds its other loads through a delay cell (``sg13g2_dlygate4sd3_1``)
ahead of their buffer, since those loads sit on the normal tree and the
register launches the lead's worth early. The pad path keeps its plain
buffers.

Flow
----

The tree took 6 minutes, global routing with its repair 16 and detailed
routing 42 (0 violations after 13 passes on stubborn tiles). Global
routing had no overflow. Its repair inserted 47 buffers for slew and
capacitance and stopped short of its hold margin (``RSZ-0064``) on the
input link's capture paths, which the flow's mixed-corner view reads at
-0.661 ns and sign-off reads positive, as in C12. Antenna repair added 122
diodes. The tree's hold repair put in 136 hold buffers (133 in C12).

The finished chip has 28,644 cells, 482,892 um2 of standard cells and
72.1% of the core with the macros. The flow's final report reads setup
+0.161 ns and hold +0.152 ns at the slow corner, and +1.906 and +0.055 ns
at the fast one. The seal ring and fill passed density, and
``make ingoda_chip-report REPORT_STAGE=6_final`` drew the picture in
``runs/ingoda_chip_final.png``.

Sign-off
--------

``signoff run signoff/ingoda_chip.toml -j 8 --record`` on commit de9e2f7,
every group, in 78 minutes (``runs/signoff_ingoda_chip_c14.txt``).

==========================  ===========  ===========
Item                         C12          C14
==========================  ===========  ===========
setup, worst of all modes    +0.266 ns    +0.145 ns
hold, worst of all modes     -0.033 ns    +0.038 ns
clock slew at typical        209.23 ps    passes
LVS                          25 of 25     25 of 25
DRC                          unfinished   passes
==========================  ===========  ===========

The worst setup is now ``in_afull``'s strobe in ``bist`` at the slow
corner (+0.145 ns), the next the ``spi_miso`` register's D input
(+0.502 ns). The worst hold is +0.038 ns at the fast corner, from the
input link's capture register ``word[8]`` into ``head[8]``.

Own checks
----------

On C14, ``make checks`` passes (starting utilization 55.82%, macro pins,
scan balance with 1,092 to 1,098 flops a chain, the scan shift of four
patterns of 1,130 cycles through all eight chains, supply current), and so
do ``make top-layer`` and ``make lane-in-chip``. ``make flat-timing``,
with C14's and L7's sign-off parasitics, now passes in every session:

=====  ======  =========  ========  ==========  =========  =========
Mode   Corner  Setup WNS  Hold WNS  Lane setup  Lane hold  Lane skew
=====  ======  =========  ========  ==========  =========  =========
func   slow    0.196      0.073     0.954       0.703      0.136
func   fast    3.868      0.020     5.469       0.226      0.071
shift  slow    16.201     0.098     17.905      0.703      -0.159
shift  fast    18.579     0.020     19.059      0.226      -0.064
bist   slow    0.113      0.097     0.788       0.422      -0.159
bist   fast    2.834      0.020     5.469       0.226      -0.064
=====  ======  =========  ========  ==========  =========  =========

C12's flat hold misses (-0.057, -0.007 and -0.023 ns) are gone.

DRC of the lanes inside the chip
--------------------------------

Every deck of C12's DRC finished before that session ended, the slowest
(an extra deck) after 2 h 33 min, but the run itself did not write its
report. The back-end deck found only the kit's bond pads against their
I/O cells, and one extra deck 207 ``M2.d``, 55 ``M3.d`` and 6 ``M4.d``
markers, all in the lanes. C11's complete DRC had found 4,096
``metal1_pin_Offgrid`` markers in the lanes' SRAMs and no area marker.

The two runs differ in what the sign-off knew of the lane. C11 ran in a
checkout of its own with no lane sign-off in its build folder, so the
chip's DRC checked the lane's GDS in full, the kit's SRAM inside it too,
whose pin shapes sit 1 nm off the grid. C12 and C14 ran beside L7's
passing sign-off of the same lane GDS, so the lane is a black box that
the DRC does not check inside. Its copy in ``drc/checked.gds`` keeps the
lane's metal but none of its via cells (no Via1 to Via4 cut lies inside a
lane, while the chip's own logic keeps its 253,286 Via1 cuts), so where
the lane's router drew a short Metal2 patch beside a via, the extra deck
reads the patch alone under 0.144 um2:

.. code-block:: text

   lane GDS, Metal2 near (700.32, 297.7) in the lane
     patch         700.220 297.210  700.420 297.780   (lane's wiring)
     Via1 pad      700.220 297.635  700.420 297.925   (VIA_Via1_YY)
     Via2 pad      700.215 297.635  700.425 297.925   (VIA_Via2_YX)
   checked.gds, the same place in lane 2 (mirrored)
     M2.d marker   1642.455 1380.815 1642.665 1381.105

In C14's complete run the extra deck wrote the same markers (206, 55 and
6, all inside the lanes), and the sign-off did not count them, since they
lie inside the black box. DRC passes, with 0 violations and the 974
``Pad.fR`` notes for the kit's bond pads. The three area rows and the
off-grid row were taken out of ``signoff/pending``. The chip's GDS itself
holds each patch with its pads, and ``make lane-in-chip`` shows its copy of
the lane equal to the lane's own GDS, whose DRC passes.

Outcome
-------

The complete sign-off of C14 ends SIGNOFF OPEN with 29 checks passed. The
only open item is the routing check's top layer, which counts the chip's
50 signal ports, each a bond pad on TopMetal2 (a ``tool:`` row, with
``make top-layer`` standing in). The run wrote its figures to
``runs/signoff.csv``. ``make eco-bad`` ran again on this machine and
still repairs the bad lane to no miss, 32 ps of setup below the clean
lane against its tolerance of 30 ps.

Rebuild from a clean build folder
---------------------------------

``make layout`` ran on commit 9028ec7 in a fresh clone with an empty build
folder. Up to global routing the lane came out exactly as L7's (every
instance of the same master at the same place), but the detailed router
laid some wires differently. The views differ from L7's by up to 0.30 ns,
on the setup and hold constraints of the ``attr_data[25]`` input at the
slow corner, and by 0.13 ns at most at the fast corner.
The rebuilt lane's sign-off gave SIGNOFF PASS again (29 checks), with
setup +0.101 ns and hold +0.069 ns against L7's +0.101 and +0.070 ns.
The chip, built on the rebuilt lane's views, took 70 minutes from
synthesis to GDS (86 for the whole ``make layout``). Its tree moved 19
registers off branch nets and left 5, and the router ended with 0
violations. Its sign-off in every group but DRC and the RTL-level ones
(``signoff run signoff/ingoda_chip.toml -j 8 --only`` with the timing,
layout and power groups) passed timing in every mode and corner with setup
+0.232 ns and hold +0.020 ns, against C14's +0.145 and +0.038 ns, and left
only the top-layer row open. LVS passed 25 of 25. DRC was not run on the
rebuild. C14, built step by step, stays the chip's layout of record.
