C9 and C10: the chip's third pass to GDS
========================================

Run C9 took the chip from synthesis to GDS with the fixes that the
sign-off of C8 called for, on the same lane views (run L6). Run C10 starts
from C9's placed database and changes only the clock-tree stage.

Sign-off of C8, read to its end
-------------------------------

The sign-off of C8 was started again with the crossing entry for the chain
heads (``in_data`` into lane 0's ``scan_in``), which then passed. Every
group but DRC finished. Two of DRC's decks were still running after two
hours (``extra0``, the front-end rules with the Activ fill rules, and
``extra4``, the latch-up rules ``LU.c``), so the run was stopped and has no
report. The decks that finished wrote these counts into their report
databases:

==============================  =======  ==========================================
Rule                             Count    Where
==============================  =======  ==========================================
``Pad.fR_M2`` (recommended)      581      metal leaving the bond pads
``Pad.fR`` on M3 to TopMetal2    393      the same, 72 to 105 a layer
``M2.d``, ``M3.d``, ``M4.d``     268      0.143 um2 wire ends inside the lanes
``M2Fil.b`` to ``M5Fil.b``       160      fill shapes 0.415 um apart
==============================  =======  ==========================================

The metal-area spots lie inside the lanes, near their pin edge, on lane
wiring whose via makes the area up to 0.146 um2. The lane's own DRC and a
clip of the chip's unfilled GDS show no violation there. The cause is not
yet known. The flow's GDS merge also holds every cell that two input GDS
files share (standard cells, SRAM sub-cells, via cells) with each shape
twice. The same slow decks apply to C9's GDS.

Changes in C9
-------------

- Clock drivers. The pins of one SRAM port (``A_CLK`` with ``A_BIST_CLK``)
  now share one driver whatever leaf nets the tree gave them, so that the
  macro's test mux sees one clock.
- Capture registers. The 17 input capture registers of ``in_clk`` hang on
  the root of their domain in groups of at most 8 within 250 um, each with
  a buffer at its centre (7 groups). In C8 they were split in three by
  count alone and saw 158.86 ps of clock slew at typical.
- SPI test clock. Delay cells between the SPI domain's clock mux and its
  tree bring the SPI registers to the core's mean arrival in the test
  modes (the flow's reading went from 0.535 ns ahead to 0.032 ns behind).
- Hold. Scan inputs get a delay cell within 0.1 ns of a hold miss (37
  cells), and the fan-out of the early pad registers within 0.15 ns.
- Capacitance margin 40% (20% in C8).

The first global route ended on ``[ERROR GRT-0116] Global routing finished
with congestion`` in the incremental route after repair_design, which had
added 99 buffers at the new margin (13% of the tracks in use). With the
Metal2 and Metal3 reserve at 0.45 and 0.3 (0.55 and 0.4 before) the second
attempt routed: repair_design found 29 slew, 26 capacitance and 1 fanout
violations and added 49 buffers, hold repair stopped at -0.602 ns on the
input capture registers in the flow's mixed-corner view (37 hold buffers),
and the detailed router went from 13,248 violations to 0 with no antenna
violation, in 45 minutes on 10 threads. Both attempts ran on the ORFS
targets from C9's clock-tree database, so ``make`` will run every chip
stage again.

The lanes' ``clk`` pins arrived at 1.62 to 1.75 ns against targets of 1.67
to 1.69 ns. The output FIFO's read ports (2.35 ns against a target of 0.64
ns) and the span FIFO's write ports stayed on their tree nets, since no
feed brought them nearer.

==========================  =========  ==================
Standard cells (C9)          Count      Area (um2)
==========================  =========  ==================
Flops                        3,621      229,957
Logic                        15,992     143,104
Inverters, buffers           1,874      15,982
Clock buffers, inverters     1,338      49,074
Repair buffers               4,441      37,451
Antenna diodes               1,349      7,343
Total                        28,615     482,911
==========================  =========  ==================

Sign-off of C9
--------------

``signoff run signoff/ingoda_chip.toml --record`` on C9's finished GDS (8
threads). Passed: lock, design, size, structure, equiv, bench, crossings,
coverage, placement, antenna, parasitics, corners, grid, constrained,
exceptions, sdc, macros, power, gatesim, rtl, ir, mutants, lvs (25 of 25)
and clocks. The capacitance, clock slew, fast-corner hold and SPI port
skew misses of C8 are gone, and their pending rows were removed. Still
failing:

- slack, ``output_setup/bist/slow_1p08V_125C``: -2.047 ns from
  ``u_spi/spi_miso`` to ``spi_miso``. The tester strobes it on the next
  falling edge of ``core_clk``, and the path spends 3.10 ns in the clock
  tree (1.09 ns of it in the clock pad on the falling edge), 1.21 ns from
  the register into its own 210 fF, 1.52 ns in two buffers and 4.49 ns in
  the pad's 10 pF. C8 read -2.066 ns here, which its log listed but which
  was missed when C8's pending list was written.
- slack, ``hold/bist/slow_1p08V_125C``: -0.299 ns from ``out_pause`` into
  its synchronizer, new in C9. The tester drives the pin 0.2 of a period
  after ``core_clk``, and the function cuts hold from the pin, so the
  flow's repair never sees the path.
- routing, ``top_layer``: the 50 bond pads on TopMetal2, a ``tool:`` row,
  tried again and failing alike.

The run ended after 9,601 s with ``SIGNOFF FAIL ingoda_chip (not signed
off): 25 passed; failed: drc, slack, clocks, electrical; open: routing``.
Clocks and electrical failed only on C8's rows. DRC (2 h 40 min, most of
it in the front-end and latch-up decks) failed on fill spacing alone:
``M2Fil.b`` 49, ``M3Fil.b`` 86, ``M4Fil.b`` 12 and ``M5Fil.b`` 2. The lanes
are checked as black boxes, having passed their own run, so the metal-area
markers that the C8 decks wrote inside them are not counted, and neither
are the 974 ``Pad.fR`` markers where a bond pad meets its I/O cell. The
fill spacing comes from our fill step. KLayout's fill gives each part of a
free polygon cut at a neck its own grid, so facing parts got shapes down
to 0.015 um apart. Since commit 99b5c0d the script drops one shape of each
pair closer than the pass's gap (on clips of 19 such pairs the deck's rule
fires on C9's GDS and on none after, and density moves by 0.02 points at
most). C10's GDS has that fix, but no DRC deck has run on it, so the four
rules are pending rows.

Own checks on C9: ``make scan-balance`` passes (1,092 to 1,098 flops, one
falling-edge flop in chain 0, shifted in 1,092 to 1,098 cycles), ``make
scan-shift`` passes (4 patterns of 1,130 cycles on 8 chains), ``make
top-layer``, ``make supply-current`` and ``make utilization`` pass, and
``make macro-pins`` fails: ``u_out_fifo/u_ram/u_ram_0/B_BIST_CLK is not on
the net of B_CLK``, because the port kept its tree net and the clock-net
split that followed put its two pins on different buffers.

``make flat-timing`` (both netlists with sign-off's parasitics) fails:

=====  ======  =========  ========  ==========  =========
Mode   Corner  Setup WNS  Hold WNS  Lane setup  Lane hold
=====  ======  =========  ========  ==========  =========
func   slow    -0.292     0.029     -0.292      0.776
func   fast    1.827      0.012     1.827       0.249
shift  slow    17.372     0.125     18.495      0.776
shift  fast    18.500     0.012     19.388      0.249
bist   slow    -2.079     -0.336    0.710       0.329
bist   fast    2.755      0.012     3.643       0.249
=====  ======  =========  ========  ==========  =========

The ``bist`` misses are the two above. The ``func`` miss is
``in_data[6]`` into the ``SCD`` pin of a lane 0 flop, against the 8.51 ns
bound between ``in_clk`` and ``core_clk``. The flop's scan mux takes that
pin only while ``scan_en`` is 1, which the ``func`` SDC holds at 0, but
the timer checks ``SCD`` setup whatever the mux selects. Sign-off sees the
lane through its views, where the pin is ``scan_in``, and passes it.

Changes in C10
--------------

- The ``spi_miso`` register, the two buffers between it and its pad and
  the inverter on its clock move to the core's edge beside the pad. The
  inverter takes its clock from a chain of buffers off the SPI clock mux,
  ahead of the test-clock delay, and the register's scan load goes behind
  a buffer of its own. On C8's tree, in a probe, this took the register's
  clock insertion from 3.1 ns to about 1.5 ns past the mux and the path
  from Q to the pad's input from 2.7 to 0.6 ns, which still leaves the
  strobe short by about half a nanosecond.
- Clock-net splits keep the clock pins of one macro in one part.
- A delay cell behind the ``out_pause`` pad.

C10 ran the clock-tree stage on 6 threads (C9's on 8), so its tree and
everything after it differ from C9's beyond these changes. Global routing
had no overflow; repair added 49 buffers and 32 hold buffers and stopped at
the same -0.602 ns in the flow's view; the detailed router reached 0
violations, repaired 6 antenna violations and routed clean again, in 60
minutes on 6 threads. The finished GDS was made with the fill fix of
commit 99b5c0d (density passes). C10 has 28,611 standard cells, 483,040
um2.

Sign-off of C10
---------------

``signoff run signoff/ingoda_chip.toml --only`` with every group but drc,
bench, coverage and mutants (the RTL and bench are those of C9, whose
sign-off passed them), in its own output folder. It ended ``SIGNOFF FAIL ingoda_chip (not signed off): 20 passed;
failed: slack, clocks, electrical; open: routing``, because the pending
list it started with was C9's. LVS passed (25 of 25), and the run's
figures were setup slack -0.587 ns (the ``spi_miso`` output) and hold
slack +0.017 ns. The ``out_pause`` hold and ``make macro-pins`` now pass, and the
``spi_miso`` strobe misses by 0.587 ns instead of 2.047. Two misses are
new, and both come from the rebuilt tree and repair rather than from the
changes:

- clocks, ``slew/*/typ_1p20V_25C``: 183.99 ps at the early ``bist_done``
  register's clock pin and one more pin, against 150 ps.
- electrical, ``slew/*/slow_1p08V_125C``: seven pins on the input net of
  placement buffer ``u_formatter/place8295`` at 2.584 ns against Liberty's
  2.507 ns.

==========================  ===========  ===========
Item                         C9           C10
==========================  ===========  ===========
output_setup/bist/slow       -2.047 ns    -0.587 ns
hold/bist/slow               -0.299 ns    passes
clock slew at typical        passes       183.99 ps
signal slew at slow          passes       2.584 ns
make macro-pins              fails        passes
==========================  ===========  ===========

Own checks on C10: ``make macro-pins``, ``make scan-balance``, ``make
scan-shift``, ``make top-layer`` and ``make supply-current`` pass. ``make
flat-timing`` (with C10's sign-off parasitics) fails on the same two
paths as sign-off and on the ``SCD`` input of lane 0 described above:

=====  ======  =========  ========  ==========  =========
Mode   Corner  Setup WNS  Hold WNS  Lane setup  Lane hold
=====  ======  =========  ========  ==========  =========
func   slow    -0.003     0.029     -0.003      0.769
func   fast    1.942      0.002     1.942       0.244
shift  slow    17.253     0.125     18.921      0.769
shift  fast    18.501     0.000     19.586      0.245
bist   slow    -0.609     0.125     0.829       0.393
bist   fast    2.756      0.000     3.841       0.244
=====  ======  =========  ========  ==========  =========

Not done: DRC of C10, and an ECO on the routed database for the two new
slew misses. The next pass should build the tree at a fixed thread count
and keep the early registers' root net within the clock slew limit.
