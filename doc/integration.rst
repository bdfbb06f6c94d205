Ingoda-RIP integration notes
============================

Ingoda-RIP takes span lists from a host over a 16-bit input link clocked by
the host's ``in_clk``, composites them on ``core_clk`` and sends run-length
records to the print engine over a 16-bit output link clocked by the
engine's ``out_clk``, which the chip returns as ``out_clk_fwd`` beside the
data. A host controller reads and writes the registers over SPI. The die is
2704.80 um square with 72 pads, and it goes into a 72-lead QFN. This page
collects what the package, the tester and the board have to match.

Timing figures are those of the chip's constraints, which sign-off checks at
three corners: slow (1.08 V core, 3.0 V I/O, 125 C), typical (1.20 V,
3.3 V, 25 C) and fast (1.32 V, 3.6 V, -40 C). Where another document
disagrees on a timing figure, the constraints hold. The bond pad positions
and the power figures were read from the finished build of run C19 with
``scripts/integration_figures.py``, which prints both
(``python3 scripts/integration_figures.py --build build``).

Package and bonding
-------------------

The package has 18 leads a side, numbered counter-clockwise as seen from
the top. Lead 1 is the top lead of the west side, the first one past the
north-west corner. Leads 1 to 18 run down the west side, 19 to 36 along the
south side from west to east, 37 to 54 up the east side and 55 to 72 along
the north side from east to west.

The die has 18 pads on the west and east sides, 19 on the north and 17 on
the south, so two bond wires cross a corner of the die. Lead 1 bonds to the
first north pad (``u_pad_n00_in_data11``), and lead 19, the first south lead,
bonds to the lowest west pad (``u_pad_w00_vss``). Every other lead bonds to
a pad on its own side.

Pad instances are named ``u_pad_<side><position>_<signal>``. Positions
count from west to east on the north and south sides and from south to
north on the west and east sides. Each pad cell (80 x 180 um) has a
70 x 70 um bond pad (``bondpad_70x70``) outside it, on TopMetal2. The
coordinates below are the bond pad centres in um from the die's lower left
corner, as placed in the routed layout. The bond pad pitch is 112 um on the
west and east sides, 119 um on the south side and 107 um on the north side.
The seal ring's passivation ring starts 25 um in from the die edge and its
metal ends 36.4 um in, clear of the bond pads, which start 70 um in.

The table agrees pad for pad with the pad list of Ingoda-RIP floorplan,
section Pad ring, and with the pad instances of ``rtl/ingoda_chip.sv``.
Cells are the kit's ``sg13g2_`` I/O cells.

====  ========================  ===================  =============  ========  ========
Lead  Pad instance              Cell                 Signal         x (um)    y (um)
====  ========================  ===================  =============  ========  ========
1     u_pad_n00_in_data11       IOPadIn              in_data[11]    387.00    2599.00
2     u_pad_w17_in_data10       IOPadIn              in_data[10]    105.00    2296.00
3     u_pad_w16_in_data9        IOPadIn              in_data[9]     105.00    2184.00
4     u_pad_w15_in_data8        IOPadIn              in_data[8]     105.00    2072.00
5     u_pad_w14_in_data7        IOPadIn              in_data[7]     105.00    1960.00
6     u_pad_w13_in_data6        IOPadIn              in_data[6]     105.00    1848.00
7     u_pad_w12_in_data5        IOPadIn              in_data[5]     105.00    1736.00
8     u_pad_w11_in_clk          IOPadIn              in_clk         105.00    1624.00
9     u_pad_w10_in_data4        IOPadIn              in_data[4]     105.00    1512.00
10    u_pad_w09_in_data3        IOPadIn              in_data[3]     105.00    1400.00
11    u_pad_w08_in_data2        IOPadIn              in_data[2]     105.00    1288.00
12    u_pad_w07_in_data1        IOPadIn              in_data[1]     105.00    1176.00
13    u_pad_w06_in_data0        IOPadIn              in_data[0]     105.00    1064.00
14    u_pad_w05_in_valid        IOPadIn              in_valid       105.00    952.00
15    u_pad_w04_iovdd           IOPadIOVdd           IOVDD          105.00    840.00
16    u_pad_w03_iovss           IOPadIOVss           IOVSS          105.00    728.00
17    u_pad_w02_in_afull        IOPadOut16mA         in_afull       105.00    616.00
18    u_pad_w01_vdd             IOPadVdd             VDD            105.00    504.00
19    u_pad_w00_vss             IOPadVss             VSS            105.00    392.00
20    u_pad_s00_vss             IOPadVss             VSS            399.00    105.00
21    u_pad_s01_vdd             IOPadVdd             VDD            518.00    105.00
22    u_pad_s02_test_mode       IOPadIn              test_mode      637.00    105.00
23    u_pad_s03_scan_en         IOPadIn              scan_en        756.00    105.00
24    u_pad_s04_rst_n           IOPadIn              rst_n          875.00    105.00
25    u_pad_s05_spi_cs_n        IOPadIn              spi_cs_n       994.00    105.00
26    u_pad_s06_spi_sclk        IOPadIn              spi_sclk       1113.00   105.00
27    u_pad_s07_spi_mosi        IOPadIn              spi_mosi       1232.00   105.00
28    u_pad_s08_core_clk        IOPadIn              core_clk       1351.00   105.00
29    u_pad_s09_spi_miso        IOPadOut16mA         spi_miso       1470.00   105.00
30    u_pad_s10_iovss           IOPadIOVss           IOVSS          1589.00   105.00
31    u_pad_s11_iovdd           IOPadIOVdd           IOVDD          1708.00   105.00
32    u_pad_s12_irq             IOPadOut16mA         irq            1827.00   105.00
33    u_pad_s13_bist_done       IOPadOut16mA         bist_done      1946.00   105.00
34    u_pad_s14_bist_fail       IOPadOut16mA         bist_fail      2065.00   105.00
35    u_pad_s15_vdd             IOPadVdd             VDD            2184.00   105.00
36    u_pad_s16_vss             IOPadVss             VSS            2303.00   105.00
37    u_pad_e00_vss             IOPadVss             VSS            2599.00   392.00
38    u_pad_e01_vdd             IOPadVdd             VDD            2599.00   504.00
39    u_pad_e02_out_pause       IOPadIn              out_pause      2599.00   616.00
40    u_pad_e03_iovss           IOPadIOVss           IOVSS          2599.00   728.00
41    u_pad_e04_iovdd           IOPadIOVdd           IOVDD          2599.00   840.00
42    u_pad_e05_out_valid       IOPadOut30mA         out_valid      2599.00   952.00
43    u_pad_e06_out_data0       IOPadOut30mA         out_data[0]    2599.00   1064.00
44    u_pad_e07_out_data1       IOPadOut30mA         out_data[1]    2599.00   1176.00
45    u_pad_e08_out_data2       IOPadOut30mA         out_data[2]    2599.00   1288.00
46    u_pad_e09_out_data3       IOPadOut30mA         out_data[3]    2599.00   1400.00
47    u_pad_e10_out_clk_fwd     IOPadOut30mA         out_clk_fwd    2599.00   1512.00
48    u_pad_e11_out_clk         IOPadIn              out_clk        2599.00   1624.00
49    u_pad_e12_out_data4       IOPadOut30mA         out_data[4]    2599.00   1736.00
50    u_pad_e13_out_data5       IOPadOut30mA         out_data[5]    2599.00   1848.00
51    u_pad_e14_out_data6       IOPadOut30mA         out_data[6]    2599.00   1960.00
52    u_pad_e15_out_data7       IOPadOut30mA         out_data[7]    2599.00   2072.00
53    u_pad_e16_iovdd           IOPadIOVdd           IOVDD          2599.00   2184.00
54    u_pad_e17_iovss           IOPadIOVss           IOVSS          2599.00   2296.00
55    u_pad_n18_out_data8       IOPadOut30mA         out_data[8]    2313.00   2599.00
56    u_pad_n17_out_data9       IOPadOut30mA         out_data[9]    2206.00   2599.00
57    u_pad_n16_out_data10      IOPadOut30mA         out_data[10]   2099.00   2599.00
58    u_pad_n15_out_data11      IOPadOut30mA         out_data[11]   1992.00   2599.00
59    u_pad_n14_out_data12      IOPadOut30mA         out_data[12]   1885.00   2599.00
60    u_pad_n13_out_data13      IOPadOut30mA         out_data[13]   1778.00   2599.00
61    u_pad_n12_out_data14      IOPadOut30mA         out_data[14]   1671.00   2599.00
62    u_pad_n11_out_data15      IOPadOut30mA         out_data[15]   1564.00   2599.00
63    u_pad_n10_iovss           IOPadIOVss           IOVSS          1457.00   2599.00
64    u_pad_n09_iovdd           IOPadIOVdd           IOVDD          1350.00   2599.00
65    u_pad_n08_vdd             IOPadVdd             VDD            1243.00   2599.00
66    u_pad_n07_vss             IOPadVss             VSS            1136.00   2599.00
67    u_pad_n06_iovdd           IOPadIOVdd           IOVDD          1029.00   2599.00
68    u_pad_n05_iovss           IOPadIOVss           IOVSS          922.00    2599.00
69    u_pad_n04_in_data15       IOPadIn              in_data[15]    815.00    2599.00
70    u_pad_n03_in_data14       IOPadIn              in_data[14]    708.00    2599.00
71    u_pad_n02_in_data13       IOPadIn              in_data[13]    601.00    2599.00
72    u_pad_n01_in_data12       IOPadIn              in_data[12]    494.00    2599.00
====  ========================  ===================  =============  ========  ========

Supplies
--------

The core runs on VDD at 1.2 V and the I/O cells on IOVDD at 3.3 V. Five
VDD and VSS pad pairs feed the core ring, from which the power grid
reaches the core, the lanes and the macros. IOVDD and IOVSS need no ring
of their own, because they run through the pad cells and are joined by
abutment through the corner and filler cells (Ingoda-RIP floorplan,
section Power grid). The grid's current check lets each supply pad feed the
loads nearest to it, so every supply pad must be bonded.

.. list-table::
   :header-rows: 1

   * - Net
     - Nominal
     - Cell
     - Pad instances
     - Leads
   * - VDD
     - 1.2 V
     - IOPadVdd
     - ``u_pad_w01_vdd``, ``u_pad_s01_vdd``, ``u_pad_s15_vdd``,
       ``u_pad_e01_vdd``, ``u_pad_n08_vdd``
     - 18, 21, 35, 38, 65
   * - VSS
     - 0 V
     - IOPadVss
     - ``u_pad_w00_vss``, ``u_pad_s00_vss``, ``u_pad_s16_vss``,
       ``u_pad_e00_vss``, ``u_pad_n07_vss``
     - 19, 20, 36, 37, 66
   * - IOVDD
     - 3.3 V
     - IOPadIOVdd
     - ``u_pad_w04_iovdd``, ``u_pad_s11_iovdd``, ``u_pad_e04_iovdd``,
       ``u_pad_e16_iovdd``, ``u_pad_n09_iovdd``, ``u_pad_n06_iovdd``
     - 15, 31, 41, 53, 64, 67
   * - IOVSS
     - 0 V
     - IOPadIOVss
     - ``u_pad_w03_iovss``, ``u_pad_s10_iovss``, ``u_pad_e03_iovss``,
       ``u_pad_e17_iovss``, ``u_pad_n10_iovss``, ``u_pad_n05_iovss``
     - 16, 30, 40, 54, 63, 68

Current and power
~~~~~~~~~~~~~~~~~

We have two figures for the core supply, and neither is a measured
worst case. The supply current check (Netlist and layout checks, section
Supply current) sizes the grid for a stated full load at the fast corner
(1.32 V), in which every net but the clocks toggles in half the
``core_clk`` cycles. It leaves the pads out. On the chip after its clock
tree it gives these VDD currents, and VSS is of the same size:

=====================================  ==============  ==============
Item                                   Current (mA)    Limit (mA)
=====================================  ==============  ==============
Whole chip, four lanes included        276.7
Each lane                              38.9
Busiest pad (``u_pad_n08_vdd``)        92.0            747.2
Core ring, TopMetal1                   92.0            150.0
=====================================  ==============  ==============

Sign-off's power analysis of run C19 takes its activity from the
testbench's ``workload`` run in ``func`` mode, over the window from
174.5 ns to 54,854.5 ns, and uses the typical views of every cell, pad,
SRAM and lane (1.20 V core, 3.3 V I/O, 25 C):

=====================================  ==============
Group                                  Power (mW)
=====================================  ==============
Output pads                            51.58
Lanes and FIFO SRAMs                   49.12
Clock tree                             25.51
Registers                              16.22
Combinational logic                    2.35
Leakage                                0.01
Total                                  144.78
=====================================  ==============

The 18 link output pads (``IOPadOut30mA``) account for 51.44 mW of the
pads' share. The lanes' abstract carries no power, so sign-off counts each
lane at the 11.84 mW of the lane's own sign-off, and the four FIFO SRAMs
add 1.75 mW. The analysis gives the pads one figure and does not split it
between VDD and IOVDD, and no project document gives an IOVDD current.
Static IR drop at sign-off is 0.92% on VDD and 0.93% on VSS against the
chip's 2% share of the drop budget (project README, section Targets).

Release 1.1 (runs E2 and E4, the ECO on C19's and C20's equal layouts)
draws 145.04 mW over the same window, 0.26 mW more, and its static IR drop
is 0.92% on VDD and 0.93% on VSS. Its pads, bond positions and outline are
release 1.0's (sign-off's frozen check), so the tables on this page hold
for both. Firmware tells the two apart by ``REVISION`` (0x08), which reads
1 on a 1.1 part and 0 on a 1.0 part.

Release 1.2 (run E7, the ECO on release 1.1's layout) draws 145.01 mW
over the same window, and its static IR drop is 0.92% on VDD and
0.93% on VSS. Its pads, bond positions and outline are release
1.1's as well. ``REVISION`` still reads 1, so firmware cannot tell a 1.2
part from a 1.1 part.

Pads and board loads
--------------------

Every signal pad is a 3.3 V cell of the kit's I/O library:

=====================  =====  ================================================
Cell                   Count  Signals
=====================  =====  ================================================
``IOPadOut30mA``       18     ``out_data[15:0]``, ``out_valid``, ``out_clk_fwd``
``IOPadOut16mA``       5      ``in_afull``, ``spi_miso``, ``irq``,
                              ``bist_done``, ``bist_fail``
``IOPadIn``            27     every input
=====================  =====  ================================================

The constraints put 10 pF on every output and a 0.5 ns edge on every input.
The link outputs switch at 100 MHz and take the 30 mA driver, because the
16 mA driver's edge into 10 pF would use three quarters of each half
period. At the slow corner the kit's Liberty gives these figures into
10 pF:

=====================  ==============  ==============  ==============
Cell                   Delay (ns)      Slew (ns)       Max load (pF)
=====================  ==============  ==============  ==============
``IOPadOut16mA``       4.35            3.75            2.10
``IOPadOut30mA``       4.19            2.44            2.63
=====================  ==============  ==============  ==============

Note that 10 pF lies above both cells' ``max_capacitance`` but inside
their delay tables, which reach 15 pF (16 mA) and 30 pF (30 mA). Sign-off
does not hold these pad pins to the Liberty limit, and the pin timing below
holds for the 10 pF that was timed.

Clocks
------

The four source clocks are asynchronous to each other. Every crossing
inside the chip passes a two-flop synchronizer, a Gray-coded FIFO pointer
or the SPI handshake, so their phases may drift freely against each
other. Each clock was timed at the period below. In ``func`` mode
``core_clk``, ``in_clk`` and ``out_clk`` must run without pause once
``rst_n`` has risen, and no cycle may be shorter than that period or
longer than 1.5 times it (interface specification, "Chip ports").

=================  ====  ===================================  =======================================
Clock              Lead  Period                               Driven by
=================  ====  ===================================  =======================================
``core_clk``       28    8.51 ns (117.5 MHz), 40 ns in shift  the board
``in_clk``         8     10 ns                                the host, with ``in_data``
``out_clk``        48    10 ns                                the print engine
``out_clk_fwd``    47    10 ns                                the chip, ``out_clk`` returned
``spi_sclk``       26    100 ns (10 MHz)                      the host, only inside SPI frames
=================  ====  ===================================  =======================================

Every clock carries 0.26 ns of setup and 0.05 ns of hold uncertainty, and
cell and wire delays are derated by 5% either way for on-chip variation.
The constraints give no frequency tolerance and no jitter figure beyond
that uncertainty. They assume the default waveform, high for the first
half of the period, which matters where a falling edge is used
(``spi_miso`` on ``spi_sclk``, and on ``core_clk`` in the test modes).

``out_clk_fwd`` is ``out_clk`` after the input pad, the output domain's
clock mux and a mux cell that the output registers' clock selects between
tied inputs, so it leaves through a 30 mA pad like the data and is in
phase with ``out_clk``. The output registers hang at the root of the
output domain's tree, where the forwarded clock also leaves. The delay from ``out_clk`` to ``out_clk_fwd`` depends on
the corner, so the print engine must time the data against
``out_clk_fwd`` only. In the test modes ``core_clk`` replaces ``in_clk``,
``out_clk`` and ``spi_sclk`` at the roots of their domains, and
``out_clk_fwd`` then follows ``core_clk``.

Reset and power-up
------------------

``rst_n`` (lead 24) is active low and asserted asynchronously in every
domain. Each domain leaves reset on the second edge of its own clock after
``rst_n`` rises, through a two-flop synchronizer, so a link whose clock
starts late simply stays in reset until it runs. The SPI logic takes
``rst_n`` directly, and ``spi_cs_n`` high also resets it.

===========================================  ============================================
Rule                                         Value
===========================================  ============================================
``rst_n`` low, at least                      40 ns (four cycles of the 10 ns link clocks)
Clocks while ``rst_n`` is low                not needed
``in_afull`` during reset                    high
``out_valid`` and ``spi_miso`` during reset  low
First packet                                 after ``in_afull`` has fallen
First SPI frame                              any time after ``rst_n`` has risen
===========================================  ============================================

No project document sets an order for VDD and IOVDD. We bring the chip up
as follows:

#. Hold ``rst_n`` low, and ``test_mode`` and ``scan_en`` at 0, while both
   supplies ramp. The mode pins may change only while ``rst_n`` is low.
#. Start ``core_clk``, ``in_clk`` and ``out_clk``, and keep the SPI port
   idle (``spi_sclk`` low, ``spi_cs_n`` high).
#. Release ``rst_n`` at least 40 ns after the supplies are stable.
#. Configure the chip over SPI (``PAGE_WIDTH`` and ``IRQ_ENABLE``, which
   reset to 8192 and 0), and start the input link once ``in_afull`` is low.

A reset by ``rst_n`` can cut a record on the output link, and the print
engine must discard a record whose ``out_valid`` falls before its third
word. The soft resets in ``CONTROL`` never cut a record (Ingoda-RIP
interface, section Resets).

In the test modes every domain reset comes straight from ``rst_n``,
bypassing the synchronizers. The tester must then change ``rst_n`` only
while ``core_clk`` is stopped, because a release that met a clock edge
could leave the registers of one domain a cycle apart. The test
constraints therefore bound ``rst_n`` to one period with no removal check,
as the functional ones do.

Pin timing
----------

All figures are at the chip's pins and come from the chip's constraints.

Timing models
~~~~~~~~~~~~~

The hand-off's Liberty models of the chip (``make handoff``, one per
corner, each written in a timing session of its own in the functional
mode) give each output its delay from its clock pin and each input its
setup and hold, at the board's input transition (0.5 ns), with a table over
the output load. Their delays are nominal: sign-off adds 5% either way for
on-chip variation, and a board analysis that reads the models should do
the same (at the slow corner, ``out_clk`` to ``out_clk_fwd`` at 10 pF is
5.71 ns in the model and 6.00 ns in sign-off's timing of run C17, whose layout C19 repeats).
``out_clk_fwd`` is modelled as one combinational, positive-unate arc from
``out_clk``, rise from the rising edge and fall from the falling edge; a
board analysis creates its generated clock on ``out_clk_fwd`` from
``out_clk``. The timing generator on its own times that pin from itself
and gives it a negative rise delay after the falling edge, so the
hand-off writes the model without that generated clock and rewrites the
pin's arcs (``scripts/handoff_liberty.py``), whose check then reads all
six views.

Input link
~~~~~~~~~~

The host sends ``in_clk`` with its words. ``in_data`` and ``in_valid`` are
captured on the rising edge of ``in_clk`` at the pin, and the host must
hold them stable in this window around every rising edge:

===================================  ==============================  ========================
Signals                              Requirement at the pins          Constraint
===================================  ==============================  ========================
``in_data[15:0]`` and ``in_valid``   setup 5.0 ns before the edge    input delay max 5.0 ns
``in_data[15:0]`` and ``in_valid``   hold 0.5 ns after the edge      input delay min 0.5 ns
===================================  ==============================  ========================

Note that the setup side of this window begins at the falling edge of
``in_clk``. A host that changes its words on the falling edge, as the
testbench's host does, meets it only if its data reach the pins no later
than its clock does.

``in_afull`` (lead 17) leaves a register on ``in_clk`` and settles within
the ``in_clk`` cycle in which it changes (output delay 0). The host must
synchronize it and must start no packet later than 8 ``in_clk`` cycles
after it rises. It rises with 16 span FIFO entries free.

Output link
~~~~~~~~~~~

``out_data`` and ``out_valid`` change after the rising edge of ``out_clk``
and are timed against ``out_clk_fwd`` at its pin, with output delays of
4.5 ns (max) and 1.0 ns (min). At the 10 ns period this guarantees each
word on the pins from 5.5 ns to 9.0 ns after the rising edge of
``out_clk_fwd`` that launched it:

=============================  =====================================================
Edge of ``out_clk_fwd``        What the print engine can rely on
=============================  =====================================================
Launching rising edge          the new word is stable 5.5 ns later at the latest
Next rising edge               the word stays until 1.0 ns before it at the earliest
=============================  =====================================================

The print engine's capture point, with its own setup and hold and the
board's skew between ``out_clk_fwd`` and the data, must lie in that window.
A receiver that clocks on the rising edge of ``out_clk_fwd`` needs a delay
on its clock, because at the undelayed edge the next word may already be on
the pins.

``out_pause`` (lead 39) is asynchronous and passes a two-flop synchronizer
on ``out_clk``, so it has no setup or hold requirement. The chip starts no
record more than 3 ``out_clk`` cycles after ``out_pause`` rises, so the
print engine must accept the record in progress and one more (six words).

SPI and status pins
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signals
     - Requirement
   * - ``spi_mosi``, ``spi_cs_n``
     - valid within 40 ns after a rising edge of ``spi_sclk`` and held
       until the next one (input delay max 40 ns, min 0 ns)
   * - ``spi_miso``
     - changes after the falling edge of ``spi_sclk`` and is valid 40 ns
       before the next rising edge (output delay max 40 ns, min 0 ns)
   * - ``irq``, ``bist_done``, ``bist_fail``
     - settle within the ``core_clk`` cycle in which they change (output
       delay 0)
   * - ``test_mode``, ``scan_en``
     - static in function, changed only while ``rst_n`` is low

The SPI budget assumes the host drives ``spi_mosi`` and ``spi_cs_n`` within
40 ns of the rising edge. A mode 0 host that changes them on the falling
edge does so 50 ns after the rising edge at 10 MHz, which the constraints
do not cover. ``irq`` is a level, and the host reads it at its own pace.

Register access over SPI
------------------------

SPI runs in mode 0 at up to 10 MHz, most significant bit first. The chip
samples ``spi_mosi`` on the rising edge of ``spi_sclk`` and changes
``spi_miso`` on the falling edge. Each frame is 32 bits:

==========  ========================================================
Bits, sent  Contents
==========  ========================================================
1           1 for a read, 0 for a write
2 to 8      register address
9 to 16     turnaround, ``spi_miso`` low
17 to 32    data, from the host on a write and from the chip on a read
==========  ========================================================

A write takes effect after the 32nd rising edge, and a frame cut short by
``spi_cs_n`` rising has no effect. ``spi_miso`` is low outside frames and
during the command and turnaround. ``core_clk`` must run during every
frame, because the registers take every read and write in the
``core_clk`` domain. A read is handed back within the turnaround, in at
most 3 ``core_clk`` cycles and 2 ``spi_sclk`` edges.

=======  ================  ======  ==============  ===================================================
Address  Register          Access  Reset           Contents
=======  ================  ======  ==============  ===================================================
0x00     ``ID``            RO      0x1D04          chip identifier, lane count in bits 3:0
0x01     ``CONTROL``       RW      0               soft resets of input side, core, output (bits 0 to 2)
0x02     ``PAGE_WIDTH``    RW      8192            page width in pixels, 1 to 8192
0x03     ``STATUS``        RW1C    0               sticky error bits
0x04     ``IRQ_ENABLE``    RW      0               one enable per ``STATUS`` bit
0x05     ``BIST_STATUS``   RO      0               fail per macro (bits 7:0), done (14), any fail (15)
0x06     ``LINE_COUNT``    RO      0               scanlines written, modulo 65536
=======  ================  ======  ==============  ===================================================

Other addresses read 0 and ignore writes. The bit fields, the ``STATUS``
events and the order of the macros in ``BIST_STATUS`` are given in
Ingoda-RIP interface, section SPI and registers.

Test
----

=========  ==============  ============  ============  ===========================================
Mode       ``test_mode``   ``scan_en``   ``core_clk``  Use
=========  ==============  ============  ============  ===========================================
func       0               0             8.51 ns       normal operation, all four clocks
shift      1               1             40 ns         scan shift
bist       1               0             8.51 ns       memory test and scan capture
=========  ==============  ============  ============  ===========================================

In both test modes every domain runs on ``core_clk``. The tester drives
inputs between 20% and 30% of the ``core_clk`` period after its rising
edge and strobes outputs at the next rising edge, and ``spi_miso`` at the
next falling edge. ``out_data`` and ``out_valid`` keep the output link's
budget against ``out_clk_fwd``. ``rst_n`` stays high while the chains
shift.

Eight scan chains run from ``in_data[k]`` to ``out_data[k]``, with 1,092
to 1,098 flops each. Chain 0 has one falling-edge flop right behind a
rising-edge one, so its 1,093 flops shift in 1,092 cycles (Netlist and
layout checks, section Scan chain balance).

The memory test runs March C- on all eight SRAMs at once. It starts 4
``core_clk`` cycles after ``rst_n`` rises in ``bist`` mode, and the
testbench sees ``bist_done`` 5,130 cycles after the release. ``bist_fail``
is the OR of the per-macro results, and both pins hold their value until
the next reset. After the test, ``test_mode`` may fall with ``rst_n`` high,
and the per-macro results can then be read from ``BIST_STATUS``.

Estimates and open items
------------------------

- Both levels were built from an empty build folder with ``make
  signoff`` at the release commit 0c85620 (runs L11 and C19), and both
  gave SIGNOFF PASS in the plain run and with the release bars. The
  project's README names the runs and the commit.
- The workload power is at the typical corner, over one testbench run,
  and so is the static IR drop that sign-off derives from it. Neither is a
  worst case.
- The supply current figures use a stated activity instead of a workload,
  come from the layout after the clock tree and leave out vias, the ring's
  resistance and the pads.
- The 10 pF board load lies beyond the output pads' Liberty load limit, as
  described under Pads and board loads.
- The kit's fast SRAM views are characterized at -55 C, while the cells
  and pads are at -40 C. Sign-off times the SRAMs with the kit's views at
  each corner and derates them by 5% like every other cell. Power and IR
  drop use their typical views only.
- The DRC of the chip reports 974 ``Pad.fR`` markers where the kit's bond
  pad meets its I/O cell. This is a recommended rule, and sign-off notes
  these markers without counting them (Ingoda-RIP floorplan, section
  Sign-off DRC).
- The test-mode pin timing rests on the tester budgets above, which are
  assumptions of the constraints.
