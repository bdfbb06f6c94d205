Ingoda-RIP floorplan
====================

The chip is a square die with a 72-pad ring around a core that holds four
hard blocks of the compositing lane, the four FIFO macros and the rest of
the logic. Data enters on the west and north-west pads, passes the span
FIFO in the north-west corner, runs through the centre into the lanes,
comes back up the spine and leaves through the output FIFO in the
north-east corner to the east and north-east pads. Everything below is
what the flow in ``flow/`` builds, and ``scripts/check_floorplan.tcl``
holds a placed database to it.

Lane
----

The lane (``ingoda_lane``) is hardened once. Its attribute SRAM
(RM_IHPSG13_1P_512x64_c2_bm_bist, 784.48 x 191.34 um) stands in the
north-west corner of the block in R0, so that its pin edge, the bottom
one, faces the logic strip below it. The block edge needs no keep-out, and
the 20 um keep-out falls on the SRAM's south and east sides, where the
rows are cut back. Every signal pin is on the east edge, on Metal3 and
Metal5, because that side faces the spine in the west column and, once
mirrored, in the east column too.

The width is the SRAM plus its keep-out on the 0.48 um site grid, 806.4 um.
The height follows from the cells. The first synthesis of the lane gave
160,527 um2 of standard cells once the scan flops were in and ABC's
buffers out (10,211 cells, 1,281 of them flops and 1,245 tie cells for the
reset pins of flops that have no reset). At 61% of the strip that needs
86 rows, so the block is 143 rows (540.54 um) tall:

=====================================  ==============
Lane                                   Value
=====================================  ==============
Outline                                806.4 x 540.54 um
SRAM origin and orientation            (0, 349.20), R0
Logic strip                            86 rows, 262,145 um2
Cells after synthesis and scan         160,527 um2
Cells after placement                  166,901 um2 (63.7% of the rows)
Signal pins                            304, east edge, Metal3 and Metal5
=====================================  ==============

The lane's grid has Metal1 rails on every row and TopMetal1 straps (2.2 um
wide, a pair every 50.4 um, VDD and VSS 8 um apart) that cross the whole
block and are its only supply pins. The SRAM's VDD!, VDDARRAY! and VSS!
pins run upright on Metal4, so a macro grid of Metal5 straps (2.0 um, a
pair every 10 um) crosses them and is picked up by the TopMetal1 straps
above. Rail and strap ends that reach the block edge are removed from the
pins after the grid is built, so that the abstract offers TopMetal1 alone.

Chip outline
------------

The outline is fixed by the starting utilization of 56%: the standard-cell
area of both levels as synthesized, with scan flops and without ABC's
buffers, for every lane copy, plus the SRAM area, over the core area. It
was computed from the frozen RTL. The chip level's figure comes from its
own synthesis with the lanes as black boxes, read after scan replacement
in the floorplan database (21,187 cells, 3,621 of them flops and 844 tie
cells); the lane's likewise (9,234 cells, 1,281 flops).

=====================================  ==============  ==============
Item                                   Count           Area (um2)
=====================================  ==============  ==============
Chip-level cells                       21,187          381,875
Lane cells                             4 x 9,234       613,695
Attribute SRAMs (1P 512x64)            4               600,410
FIFO SRAMs (2P 512x32)                 4               602,601
Total                                                  2,198,581
Core at 56%                                            3,926,038
=====================================  ==============  ==============

We round the core to 1981.44 um (4,128 sites) by 524 rows (1980.72 um),
which gives 56.02% (`make check-floorplan-ingoda_chip` prints it). Around
it we need the seal ring and bond pads (140 um), the pads (180 um) and the
core ring, so the core starts 361.44 um in from the die's west edge and
362.88 um (a row boundary) from the south edge. The die is 2704.80 um
square, a multiple of both the 0.48 um and the 0.42 um track pitch, which
leaves 361.92 um on the east and 361.20 um on the north side. The north
side's 19 pads need 1520 um of the 2065 um that the pad row offers, so the
die is set by the core, not by the pads.

The first outline (a 2002.56 um core and a 2724.96 um die) came from the
trial netlist, before every flop got its reset and the FIFO read port was
rebuilt; on it the frozen netlist reads 54.8%.

Chip floorplan
--------------

The FIFO macros (RM_IHPSG13_2P_512x32_c2_bm_bist, 685.49 x 219.77 um) form
two sandwiches flush with the top corners of the core. In each, the upper
macro is in R0 and the lower one in MX, so that both pin edges face a
160 um channel that opens to the link pads on the outside and to the
centre on the inside. The channel holds the link logic, the FIFO registers
and the collars.

The lanes stand in two columns below a 120 um bus band, flush with the
west and east core edges, with 20 um between the two lanes of a column.
The west column takes the first half of the lanes by name (the extra one
at an odd count), and the east copies are mirrored (MY), so every lane's
pins face the spine. Lane corners are snapped down to the 0.42 um track
pitch, so that the lanes' pins stay on the chip's tracks.

=====================================  ==============
Region                                 Size (um)
=====================================  ==============
FIFO sandwich                          685.49 x 599.54
Centre between the sandwiches          631.58 wide
Bus band                               120 tall
Lane column                            806.4 x 1101.08
Spine                                  389.76 wide
South band                             about 182 tall
=====================================  ==============

Keep-outs of 20 um go round every macro and lane except along the core
edge. They are cut into the rows, so a channel narrower than 40 um between
two macros has no rows at all and needs no further blockage. The south
band holds SPI, the registers, the memory test controller and the clock
and reset logic next to their pads.

Pad ring
--------

Pads are 80 x 180 um cells of the PDK's I/O library, placed 140 um in from
the die edge with a 70 um bond pad outside each. Each side is spread
evenly, and I/O fillers fill every gap, which also keeps supply pads from
abutting. Corner cells close the ring.

Each pad instance is named ``u_pad_<side><position>_<signal>``. Positions
count left to right on the north and south sides and bottom to top on the
west and east sides, so the floorplan script sorts the names of a side
and places them in that order. The input link runs up the west side with
``in_clk`` in the middle of its data pads and continues on the north
side. The output link mirrors it on the east side with ``out_clk`` and
``out_clk_fwd`` next to each other, and continues on the north side from
the east corner. ``core_clk`` is the middle pad of the south side, right
below the spine.

Output pads drive a 10 pF board load. At the slow corner the PDK's pads
give these rise times into 10 pF:

=====================  ==============  ==============  ==============
Pad                    Delay (ns)      Slew (ns)       Max load (pF)
=====================  ==============  ==============  ==============
sg13g2_IOPadOut4mA     8.72            14.17           0.66
sg13g2_IOPadOut16mA    4.35            3.75            2.10
sg13g2_IOPadOut30mA    4.19            2.44            2.63
=====================  ==============  ==============  ==============

The link outputs (``out_data``, ``out_valid``, ``out_clk_fwd``) toggle at
100 MHz. The 16 mA pad's slew would take three quarters of each 5 ns half
period and the 30 mA pad's takes half, so they use the 30 mA pad. The slow outputs (``spi_miso``, ``in_afull``, ``irq``,
``bist_done``, ``bist_fail``) use the 16 mA pad. Note that every pad's
Liberty load limit lies below 10 pF, although its tables reach it.

The package is a 72-lead QFN with 18 leads a side, numbered counter-clockwise
from the top of the west side. The north side has one pad more than its
leads and the south side one fewer, so the first north pad
(``in_data[11]``) bonds to lead 1, the first lead past the north-west
corner, and the lowest west pad to lead 19, the first lead past the
south-west corner.

====  =====  =====================  ============  ============
Lead  Side   Pad instance           Cell          Signal
====  =====  =====================  ============  ============
1     west   u_pad_n00_in_data11    IOPadIn       in_data[11]
2     west   u_pad_w17_in_data10    IOPadIn       in_data[10]
3     west   u_pad_w16_in_data9     IOPadIn       in_data[9]
4     west   u_pad_w15_in_data8     IOPadIn       in_data[8]
5     west   u_pad_w14_in_data7     IOPadIn       in_data[7]
6     west   u_pad_w13_in_data6     IOPadIn       in_data[6]
7     west   u_pad_w12_in_data5     IOPadIn       in_data[5]
8     west   u_pad_w11_in_clk       IOPadIn       in_clk
9     west   u_pad_w10_in_data4     IOPadIn       in_data[4]
10    west   u_pad_w09_in_data3     IOPadIn       in_data[3]
11    west   u_pad_w08_in_data2     IOPadIn       in_data[2]
12    west   u_pad_w07_in_data1     IOPadIn       in_data[1]
13    west   u_pad_w06_in_data0     IOPadIn       in_data[0]
14    west   u_pad_w05_in_valid     IOPadIn       in_valid
15    west   u_pad_w04_iovdd        IOPadIOVdd    iovdd
16    west   u_pad_w03_iovss        IOPadIOVss    iovss
17    west   u_pad_w02_in_afull     IOPadOut16mA  in_afull
18    west   u_pad_w01_vdd          IOPadVdd      vdd
19    south  u_pad_w00_vss          IOPadVss      vss
20    south  u_pad_s00_vss          IOPadVss      vss
21    south  u_pad_s01_vdd          IOPadVdd      vdd
22    south  u_pad_s02_test_mode    IOPadIn       test_mode
23    south  u_pad_s03_scan_en      IOPadIn       scan_en
24    south  u_pad_s04_rst_n        IOPadIn       rst_n
25    south  u_pad_s05_spi_cs_n     IOPadIn       spi_cs_n
26    south  u_pad_s06_spi_sclk     IOPadIn       spi_sclk
27    south  u_pad_s07_spi_mosi     IOPadIn       spi_mosi
28    south  u_pad_s08_core_clk     IOPadIn       core_clk
29    south  u_pad_s09_spi_miso     IOPadOut16mA  spi_miso
30    south  u_pad_s10_iovss        IOPadIOVss    iovss
31    south  u_pad_s11_iovdd        IOPadIOVdd    iovdd
32    south  u_pad_s12_irq          IOPadOut16mA  irq
33    south  u_pad_s13_bist_done    IOPadOut16mA  bist_done
34    south  u_pad_s14_bist_fail    IOPadOut16mA  bist_fail
35    south  u_pad_s15_vdd          IOPadVdd      vdd
36    south  u_pad_s16_vss          IOPadVss      vss
37    east   u_pad_e00_vss          IOPadVss      vss
38    east   u_pad_e01_vdd          IOPadVdd      vdd
39    east   u_pad_e02_out_pause    IOPadIn       out_pause
40    east   u_pad_e03_iovss        IOPadIOVss    iovss
41    east   u_pad_e04_iovdd        IOPadIOVdd    iovdd
42    east   u_pad_e05_out_valid    IOPadOut30mA  out_valid
43    east   u_pad_e06_out_data0    IOPadOut30mA  out_data[0]
44    east   u_pad_e07_out_data1    IOPadOut30mA  out_data[1]
45    east   u_pad_e08_out_data2    IOPadOut30mA  out_data[2]
46    east   u_pad_e09_out_data3    IOPadOut30mA  out_data[3]
47    east   u_pad_e10_out_clk_fwd  IOPadOut30mA  out_clk_fwd
48    east   u_pad_e11_out_clk      IOPadIn       out_clk
49    east   u_pad_e12_out_data4    IOPadOut30mA  out_data[4]
50    east   u_pad_e13_out_data5    IOPadOut30mA  out_data[5]
51    east   u_pad_e14_out_data6    IOPadOut30mA  out_data[6]
52    east   u_pad_e15_out_data7    IOPadOut30mA  out_data[7]
53    east   u_pad_e16_iovdd        IOPadIOVdd    iovdd
54    east   u_pad_e17_iovss        IOPadIOVss    iovss
55    north  u_pad_n18_out_data8    IOPadOut30mA  out_data[8]
56    north  u_pad_n17_out_data9    IOPadOut30mA  out_data[9]
57    north  u_pad_n16_out_data10   IOPadOut30mA  out_data[10]
58    north  u_pad_n15_out_data11   IOPadOut30mA  out_data[11]
59    north  u_pad_n14_out_data12   IOPadOut30mA  out_data[12]
60    north  u_pad_n13_out_data13   IOPadOut30mA  out_data[13]
61    north  u_pad_n12_out_data14   IOPadOut30mA  out_data[14]
62    north  u_pad_n11_out_data15   IOPadOut30mA  out_data[15]
63    north  u_pad_n10_iovss        IOPadIOVss    iovss
64    north  u_pad_n09_iovdd        IOPadIOVdd    iovdd
65    north  u_pad_n08_vdd          IOPadVdd      vdd
66    north  u_pad_n07_vss          IOPadVss      vss
67    north  u_pad_n06_iovdd        IOPadIOVdd    iovdd
68    north  u_pad_n05_iovss        IOPadIOVss    iovss
69    north  u_pad_n04_in_data15    IOPadIn       in_data[15]
70    north  u_pad_n03_in_data14    IOPadIn       in_data[14]
71    north  u_pad_n02_in_data13    IOPadIn       in_data[13]
72    north  u_pad_n01_in_data12    IOPadIn       in_data[12]
====  =====  =====================  ============  ============

Power grid
----------

The core ring lies on TopMetal1 and TopMetal2 (10 um wide, 3 um apart,
4.5 um outside the core) and takes its supply from the five core pad
pairs. TopMetal1 and TopMetal2 straps (4 um, a pair every 60.48 um, VDD and
VSS 6 um apart) cross the core and feed the Metal1 rails. The FIFO macros
get a Metal5 macro grid over their Metal4 supply pins, as in the lane. The
lanes' TopMetal1 straps are their supply pins. The chip's TopMetal1 straps
stop at a lane's edge, and a macro grid with only a TopMetal1 to TopMetal2
connection puts vias wherever a TopMetal2 strap crosses a lane strap. The
I/O supplies (IOVDD, IOVSS) run in the pads themselves, joined by
abutment through the fillers and corners.

The 3% drop limit is shared, 1% inside a lane and 2% at the chip.

Clocks as built
---------------

``core_clk`` enters at the middle of the south side, below the spine,
which carries it up to the lanes, the FIFO core ports and the bus band.
The link clocks enter beside their data pads and stay in the channels of
their sandwiches. The tree builder makes clusters of at most 8 sinks (the
library's fanout limit) with a buffer every 100 um. Once the tree stands,
``flow/scripts/chip_clocks.tcl`` reworks it in this order, and timing is
repaired only afterwards:

- A register that the tree builder hung on a branch, a net that also
  drives the next level's buffers, moves to the nearest leaf below that
  net that has room for a load and lies within 150 um. In run C12 the
  span FIFO's ``g_read_sync[8]`` first stage sat so, 330 um from its
  ``buf_16`` among five leaf buffers, and saw 209 ps of clock slew at
  typical against the limit of 150. In run C14 15 of 22 such registers
  moved; the other 7 had no leaf with room within reach.
- Every macro clock port gets a buffer of its own beside it, fed from the
  tree net whose arrival brings the port to its target at the slow corner:
  1.0 ns ahead of the mean of the registers on its clock for a FIFO port,
  and the lane's own insertion delay for a lane's ``clk`` pin. An SRAM
  port's ``CLK`` and ``BIST_CLK`` pins share that buffer, because the
  macro's test mux must see one clock on both. A far feed runs through a
  chain of buffers, one every 400 um.
  The script reads a pin's arrival as the latest of the clocks that reach
  it in the flow, where ``test_mode`` is free. A link-side FIFO port is
  reached by its link clock and, through its domain's clock mux, by
  ``core_clk``, so there the script compares ``core_clk``'s arrival with
  the link clock's target. Its log therefore reports the output FIFO's
  read port at 2.35 ns against 0.65 ns and the span FIFO's write port at
  2.41 ns against 1.37 ns, and it keeps those pins on their domain's tree.
  Timed one clock at a time, as sign-off does, the ports lead their
  registers as the plan asks (run C16, slow corner):

  ====================================  =========  =========  =========
  Port (clock)                          Mode       Pin (ns)   Lead (ns)
  ====================================  =========  =========  =========
  Output FIFO read, ``B_CLK``           func       0.992      0.64
  Output FIFO read, ``B_CLK``           bist       2.098      0.76
  Span FIFO write, ``A_CLK``            func       1.273      0.93
  Span FIFO write, ``A_CLK``            bist       2.201      1.03
  Output FIFO write, ``A_CLK``          both       1.617      1.37
  Span FIFO read, ``B_CLK``             both       1.664      1.20
  ====================================  =========  =========  =========

  The lead is measured against the register that drives the port's
  address. Sign-off's worst slacks through the two link-side ports in
  C16, slow and fast corner:

  ===================================  ==============  ==============
  Path                                 func            bist
  ===================================  ==============  ==============
  Read data out of ``B_DOUT``, setup   +3.008, +7.323  +1.518, +5.833
  Into the read port, hold             +0.156, +0.053  +0.156, +0.053
  Into the write port, setup           +6.172, +7.543  +5.268, +6.943
  Into the write port, hold            +0.156, +0.135  +0.156, +0.135
  ===================================  ==============  ==============

- The registers that drive ``bist_done``, ``bist_fail``, ``irq`` and
  ``in_afull`` take their clock about 2.0 ns ahead of the mean, since the
  tester and the host strobe these pins at the next edge and the pad's
  10 pF load takes most of the period. The three on ``core_clk`` move to
  the core's edge beside their pads with the buffers between them and the
  pad. Their other loads go behind a delay cell and a buffer of their own
  there, so that those loads, on the normal tree, do not race the early
  launch, and their D inputs come through repeaters. With a buffer alone,
  ``bist_done`` missed hold into the register file by 0.033 ns at the fast
  corner in run C12's sign-off, where the flow's estimate after the tree
  had read +0.256 ns. Each takes its clock from a buffer beside it, fed
  like a macro port, which brings them within 0.8 ns of that target (run
  C12).
  ``in_afull``'s register, on the input link's clock, stays where it is,
  because its domain's tree is local and a feed to the pad would cost more
  than the wire saves, and the cells on its way to the pad are sized up.
- Each link domain's clock mux is the single-drive cell of the RTL's
  ``clock_mux`` wrapper, which the placer leaves among the domain's logic,
  several hundred um from the domain's root buffers. It takes the
  double-drive cell (``sg13g2_mux2_2``) and a ``buf_16`` beside it that
  drives those buffers. Driving them itself, the input domain's mux took
  0.96 ns with 0.98 ns of slew at the slow corner, and C15 missed hold on
  the input capture by 0.10 ns; with the buffer (C16) it takes 0.33 ns
  (``runs/chip_route_6.rst``).
- The input capture registers and the output registers of each link hang
  at the root of their domain, right behind its test clock mux, where the
  forwarded clock also leaves. The capture registers sit along the die's
  edge beside their pads, so they are grouped, at most 8 within 250 um, and
  each group gets a buffer at its centre. Split in three by count alone,
  the same registers saw a 159 ps clock edge at typical in run C8.
- Any clock net with more than 8 loads, or a leaf net spread over more than
  250 um, is split among new buffers. The clock pins of one macro stay
  together in such a split.
- The SPI logic lies in the north, but its pads are in the south. The
  SPI clock mux moves to the core's edge between the ``core_clk`` and
  ``spi_sclk`` pads and takes ``core_clk`` straight from its pad, and a
  chain of buffers carries the domain's clock from there to the domain's
  tree.
- The ``spi_miso`` register leaves on the falling edge, and in the test
  modes the tester strobes the pin on the next one. The pad alone takes
  4.5 ns into 10 pF at the slow corner, so the register, the buffers
  between it and its pad and the inverter on its clock sit at the core's
  edge beside the pad. The inverter takes its clock from a buffer off the
  mux, next to it, through one delay cell, and the register's D input
  comes through repeaters from the shift logic. The delay cell shares the
  slack between the strobe and the half period from the shift register.
- In the test modes ``core_clk`` also reaches the SPI registers, and
  straight from the pad it arrives about 0.7 ns ahead of the core's mean.
  Delay cells between the mux and the chain bring the SPI registers to
  the core's mean. In function the SPI timing counts from its own
  registers' mean, so the delay costs nothing there.

After the repair, ``flow/scripts/chip_scan_hold.tcl`` puts a delay cell in
front of any scan input still within 0.1 ns of a hold miss and in front of
any pin, data or scan, that an early register reaches within 0.15 ns.
Those paths start almost a nanosecond before their registers' clock, and
routing took another 0.06 ns from one of them in run C8. A delay cell also
goes behind the ``out_pause`` pad. In the test modes the tester drives that
pin 0.2 of a period after ``core_clk``, and its synchronizer takes
``core_clk`` through the output domain's tree, while the function cuts
hold from the pin, so repair never sees that path.

The same script keeps 0.15 ns of hold on the D pin of every synchronizer's
first stage (instances matching ``*_sync*/stage1*``). Those paths are timed
for hold only in the test modes, where the source register's domain takes
``core_clk`` through its clock mux and a tree of its own: in run C16 the
output FIFO's read pointer left at 1.16 ns and its synchronizers in the
core took the edge at 1.40 ns (fast corner). The placement estimate after
the tree read the worst of them at +0.056 ns, sign-off at +0.027 ns and the
flat timing at -0.017 ns. The two routed views differ by about 20 ps on
each of the launch and capture trees; the cause of that was not traced.
Setup across a crossing is bounded by the core period, so the delay cell
costs nothing there.

Antenna diodes beside the gates
-------------------------------

The router's antenna check and sign-off's read the cells' LEF views. The
lane's abstract has no antenna areas, so neither level sees the whole of a
net that crosses the lane's edge: the lane's router never sees the chip's
wire on a lane input, and the chip's router never sees the gates behind
it. The SRAMs' LEFs give a gate area but only part of the SRAMs' own wire
behind each input pin. The kit's rule counts a diode, or a driver's
diffusion, only from the layer whose metal joins it to the gate, so a
diode elsewhere on the net is not enough: it has to sit beside the gate and
be joined by the lowest metal. A diode that the legalizer puts tens of um
away is joined through upper metal, and its own wire then adds to the
gate's ratio before it is joined. The chip therefore gets these diodes
(``sg13g2_antennanp``):

- before global routing, beside each lane input and each chip gate that a
  lane output drives (``flow/scripts/lane_diodes.tcl``, from the chip's
  pre-route step);
- in the lane, beside each gate that an input port's net drives and beside
  each signal input of the attribute SRAM: before global routing, so that
  the routing stage's repairs see the diodes' load and the cells that they
  pushed (``flow/scripts/lane_route_diodes.tcl``), and again after those
  repairs, for the gates that the repairs put on the input nets, hold cells
  for the most part (``flow/scripts/lane_repair_diodes.tcl``). Ahead of that
  second round the lane's setup is repaired once more on the global-route
  estimate, to a margin of 0.3 ns instead of the stage's 0.15 ns: with the
  diodes, sign-off read the lane's input paths up to 0.17 ns below the
  flow's final report, and a first build missed by 0.003 ns;
- in the chip, after global routing and its repairs, beside each signal
  input of the FIFO SRAMs (``flow/scripts/chip_route_diodes.tcl``).

An SRAM input that a tie cell drives gets none, since the tie cell's own
diffusion sits beside the pin.

The lane's and the FIFO SRAMs' diodes (``flow/scripts/input_diodes.tcl``) take the
site next to their gate, in the gate's row or the row above or below, and
for an SRAM pin the nearest place in the rows within 45 um of the pin,
below the macro's 20 um keep-out. Where that site is taken, the cells
between it and the nearest free space in the row are pushed along the row
by the diode's width (1.44 um), so that no cell moves further for one
diode, and the place with the least distance and push is taken. A diode
that finds no room is left to detailed placement and counted in the log.
The diodes' load and their wire to the SRAM pins can take an SRAM input's
slew near its limit of 0.595 ns, and the routing estimate does not always
show it: in a first build a ``sg13g2_buf_1`` on four of the lane SRAM's
BIST data pins read 0.78 ns at sign-off, 0.62 ns in the placement estimate
and nothing in the routing stage's report. After the diodes, each level
therefore reads the placement estimate, and the driver of each SRAM input
over 0.45 ns takes the smallest drive of its cell of at least four times
its own. A step after global routing runs between ``global_route
-start_incremental`` and ``-end_incremental`` and writes the guides again.
Each level lists its diodes, their distance from their gates and the cells
pushed in the routing stage's reports folder (``input_diodes.txt``). The
hooks are named in the Makefile, with each level's ORFS call.

``make antenna`` (``mk/antenna.mk``) measures the result on the finished
chip GDS, with the metal and gates inside the lanes and the SRAMs, by the
kit's antenna deck in a stricter copy that the build writes from the kit's
deck: at each layer a gate's net adds its metal to the sum unless a diode
is joined to it by that layer. Every marker fails the check
(Netlist and layout checks, "Antennas in the GDS").

Antenna repair after routing
----------------------------

At the end of the detailed-route stage, after the router's own diode
rounds, ``flow/scripts/antenna_eco.tcl`` reads ``check_antennas`` again.
Each gate still in breach takes the next drive of its cell, about twice the
gate area, or a ``sg13g2_buf_4`` beside it where the cell has no larger
drive. Every other cell stays locked while the changed ones are legalized,
the nets on them are routed again, and the check repeats, up to six rounds.
A diode does not serve there: the router may join it to the net through a
higher metal, off the piece that the gate sees while that metal is etched,
as on the one net of run C16 (``runs/antenna_eco_trial.rst``).

Seal ring and fill
------------------

``make ingoda_chip-gds`` brings the chip's flow up to date and turns its
``6_final.gds`` into the finished ``ingoda_chip.gds`` in the same results
folder. It adds the PDK's seal ring and density fill as plain shapes in the
top cell ``ingoda_chip``, so no cell is added, moved or changed, and no device
layer lies over a cell. ``flow/scripts/chip_gds.py`` draws both, and
``flow/scripts/gds_density.py`` then measures the density. The GDS is copied
into the results only when that report passes, and the target prints the
report.

The seal ring is the PDK's own, from its ``sealring.py``, made for the die
area that the GDS carries on layer 189/4. Its boundary (EdgeSeal 39/4) covers
the whole die, which is also the area the density rules divide by. Its
passivation ring starts 25 um in from the die edge and its metal ends 36.4 um
in, well clear of the bond pads at 70 um. The ring is flattened into the top
cell without its two text labels. Note that the script hands its width to the
PCell's y extent, so for a die that is not square the die's height goes in as
the width.

Fill goes everywhere inside the ring and at least 5 um away from it (Seal.b
asks 4.9 um of drawn Activ), except in the I/O ring's pad, corner and filler
cells and in the bond pads. The die is cut into 100 um tiles, which four
processes fill row by row.

Metal fill keeps 0.42 um from every drawn shape and pin of its layer
(MFil.c), at any depth of the hierarchy, and 3.05 um on the top metals
(TM1Fil.c). It also goes over the standard cells, the lanes and, on Metal5 and
above, the SRAMs, because only device layers must stay off a cell. On the
layers they draw (Metal1 to Metal4) the SRAMs count as solid, which spares us
flattening their arrays, whose density is already 37 to 47%. Each layer gets
up to three passes:

==========  ===========================  ===============================
Layer       First pass, one grid          Later passes, grid per gap
==========  ===========================  ===============================
Metal1      4.58 um squares, 0.42 apart   4.9 x 1.0 um, then 1.0 x 1.0 um
Metal2      4.58 um squares, 0.42 apart   1.0 x 4.9 um, then 1.0 x 1.0 um
Metal3      3.6 um squares, 1.4 apart     4.9 x 1.0 um, then 1.0 x 1.0 um
Metal4      3.6 um squares, 1.4 apart     1.0 x 4.9 um, then 1.0 x 1.0 um
Metal5      3.6 um squares, 1.4 apart     4.9 x 1.0 um, then 1.0 x 1.0 um
TopMetal1   6.95 um squares, 3.05 apart   5.0 um squares, 3.05 apart
TopMetal2   6.95 um squares, 3.05 apart   5.0 um squares, 3.05 apart
==========  ===========================  ===============================

The first pass fills open ground. The later ones lay rectangles along the
routing direction into the gaps between wires, 0.42 um apart, and pick their
grid for each free polygon, because squares on one grid miss most of those
gaps. The pad ring and the bond pads cover more than a quarter of the die at
81% to 100% on Metal3 to TopMetal1, so the first pass on those layers is kept
at 52% to stay under the global 60%. The pads hold far less Metal1 and
Metal2, so those two need the dense first pass (84%) to reach 35%.

Note that KLayout's fill tool cuts a free polygon at every neck narrower than
one fill shape and then picks a grid for each part on its own. Two parts that
face each other across such a neck can get shapes closer than the gap, down
to 0.015 um in run C9, which the PDK's extra rules flag as MnFil.b (0.42 um
between fill shapes). After every pass we drop one shape of each pair that is
closer than the pass's gap, and the next pass keeps its gap from the shapes
that stay. On run C9 this took out 149 pairs (49 on Metal2, 86 on Metal3, 12
on Metal4 and 2 on Metal5) and moved no density figure by more than 0.02
points.

Activ and GatPoly fill come as one tile on a 5 um grid: a 3.4 um Activ
square under a 4.0 x 3.8 um GatPoly square, which overlaps it by at least
0.2 um (GFil.j asks 0.18 um). The PDK's own filler also lays GatPoly fill
across Activ fill, and Magic's technology file puts the two fill layers on
separate planes, where they form no device. We cover the whole square because the cells hold GatPoly
at only 10% of the die against the 15% it needs. The tile keeps 1.1 um
from every cell outline and from every device shape of the top cell (AFil.c,
AFil.d, GFil.d, GFil.e), so it lands only where there is no cell at all: the
macro keep-outs, the band between the core and the pads, the gaps between
bond pads and the band inside the seal ring.

Density rules
~~~~~~~~~~~~~

The report reads the limits from the PDK's rule values
(``sg13g2_tech_default.json``) each time it runs:

==============  ===============  ====================
Layer           Die              800 um windows
==============  ===============  ====================
Activ           35 to 55%        25 to 65%
GatPoly         at least 15%
Metal1 to 5     35 to 60%        25 to 75%
TopMetal1, 2    25 to 70%
==============  ===============  ====================

Drawn shapes, fill and (for Activ) the mask datatype count, and slits are
taken out, as in the PDK deck. The area is the prBoundary if there is one,
else the seal ring's boundary, else the layout's extent. Windows are stepped
by 400 um from the lower left corner, with one more row and column that end
on the top and right edges where the steps fall short of them, as the PDK
deck places them. On this die that makes 36 windows. The report sums merged
areas over 100 um tiles, which both kinds of windows are made of.

``make ingoda_chip-gds-bad`` writes a 1.9 mm die from
``tests/cases/gds/density_bad.py`` whose Activ, GatPoly, Metal2, Metal3 and
TopMetal2 break the global or the window limits, and passes only when the
report fails with every line of ``density_bad.expected``.

Result
~~~~~~

On run C9 the ring and the fill took 95 s on three processes and the report
another 200 s, while other jobs shared the machine. The step adds 1.34
million fill shapes. Every layer below TopMetal1 starts under its minimum,
and every layer ends inside its limits:

==========  ============  ============  =====================
Layer       Before (%)    After (%)     After, windows (%)
==========  ============  ============  =====================
Activ       30.26         36.71         29.53 to 42.28
GatPoly     10.05         17.73
Metal1      28.12         49.35         44.59 to 53.48
Metal2      17.27         39.85         29.95 to 54.13
Metal3      34.14         50.14         32.87 to 56.13
Metal4      32.38         52.93         37.80 to 57.27
Metal5      30.95         55.81         43.30 to 60.03
TopMetal1   29.85         50.01
TopMetal2   26.10         45.79
==========  ============  ============  =====================

On an earlier run the PDK's own density deck (``rule_decks/density.drc``, 11
minutes on four threads) gave the same global figures and no marker. Its main
deck with only the fill, seal ring and grid tables (``-rd no_feol=true -rd
no_beol=true`` and ``tables`` set to ``activfiller gatpolyfiller metalnfiller
topmetal1filler topmetal2filler sealring offgrid``, 31 minutes) found no
marker on the fill or the ring. Its 32 off-grid markers lay on Metal1 pins
inside the PDK's own clamp and SRAM cells. The widths of the fill shapes and
GFil.j hold by the sizes above. Only the extra rules (``sg13g2_maximal.drc``)
check the space between fill shapes, as described below.

Metal2 has the least margin, 4.9 points over its global minimum, because
routed areas leave few gaps wide enough for fill. GatPoly comes next with 2.7
points, and seven eighths of its fill lies outside the core.

Sign-off DRC
~~~~~~~~~~~~

The sign-off's DRC of run C8 was stopped after two hours with two decks
unfinished. The decks that finished found three kinds of marker, and only
the first one came from this step:

==========================  ======================  ==================================
Rules                       Run C8 markers          Cause
==========================  ======================  ==================================
M2Fil.b to M5Fil.b          55, 88, 15 and 2        fill parts on grids of their own
M2.d, M3.d, M4.d            206, 56 and 6           the sign-off's copy of the lanes
Pad.fR, Metal2 to TM2       581, 72 on each of      the kit's bond pad against its
                            Metal3 to TM1, 105      I/O cell
==========================  ======================  ==================================

The fill markers are gone with the change described above. The
extra rules ran on 16 um clips around 19 of run C9's pairs. They flag every
place in the old ``ingoda_chip.gds`` and none in the new one, nor in
``6_final.gds``.

All 268 area markers lie in the lanes' logic, below their SRAMs. In the
chip's GDS, with fill or without, each of those wires joins a via's pad and
passes. For example the Metal3 wire at (1163.91, 1394.72) in lane 0 makes
0.146 um2 with its pad. The sign-off checks its own copy of the GDS, in which
the lanes lack their via cuts and some of their via pads and wires, and the
stubs left there break the 0.144 um2 minimum. On clips of that copy from run
C9 the area rules flag all 18 of run C8's places that were tried, and on clips of
``ingoda_chip.gds`` none. Fill cannot cause them, because it sits on
datatype 22 and the area rules read datatype 0. Note that the GDS merge holds
the shapes of the standard cells and via cells twice (5,861 duplicates in
all). The merged geometry is the same either way, and the copy drops single
lane wires as well as doubled pads, so we leave the duplicates in place.

Pad.fR is a recommended rule and asks for 7 um of metal from the bond pad's
dfpad square into the I/O cell. The kit's I/O cells bring their pad pin out as
a 70 x 3 um band on Metal2 to TopMetal2, and their next metal, 4 um or more
further in, belongs to the supply rails. So every pad leaves one 70 x 4 um
marker on Metal3 to TopMetal1, and several more on Metal2 and TopMetal2, where
the cell's own metal splits the band. The sign-off notes these markers for the
kit's bond pad against its I/O cell and does not count them. The pads could
meet the rule if ``flow/scripts/chip_pads.tcl`` placed the bond pads at least
4 um further out (``-offset`` of -74 um or less) and a 70 um wide strip on
each metal joined every bond pad to its pin. The band outside the pads has
room for it, but we keep the platform's placement.

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on each
level's placed database and flow settings. It fails when any of these
differs from the target:

- routing layers Metal2 to Metal5 in the settings, lane pins on them and
  lane supply pins on TopMetal1 only,
- a keep-out of 20 um in the settings, and no standard cell within 20 um of
  a macro or lane,
- the lane's SRAM in R0 in the north-west corner and every lane signal pin
  on the east edge,
- the FIFO sandwiches (R0 above MX, in the top corners) and the lane
  columns (R0 on the west edge, MY on the east edge),
- the lane's cells at most the placement density of its rows, and the
  chip's starting utilization within 1.5 points of 56%,
- a square die, and 17, 18, 19 and 18 pads on the south, west, north and
  east sides with the pad table's signals and supply pairs, in the order
  of their names.

``make check-floorplan-bad`` runs it on a placed lane edited by
``tests/cases/floorplan/lane_bad.tcl`` with the settings in
``tests/cases/floorplan/lane_bad.mk``, and passes only when the check fails
for each fault listed in ``lane_bad.expected``.
