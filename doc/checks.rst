Netlist and layout checks
=========================

Some targets of the specification are not measured by ``signoff``, so the
project checks them with short scripts of its own. Each one is a make
target in ``mk/checks.mk`` that exits 1 on a miss, and each has a bad case
under ``tests/cases/`` with a ``-bad`` target that passes only when the
check fails on it for every planted fault. ``make checks`` runs them all
and ``make checks-bad`` runs the bad cases.

The netlist checks read each level at ``CHECK_STAGE``, which is
``6_final`` by default, so they judge what is taped out. While the flow
has not reached that stage, an earlier one can be named, for example
``make scan-balance CHECK_STAGE=3_place``. A missing netlist fails the
check. The chip's runs of the scan balance and supply current checks read
figures that the lane's runs write, so make runs the lane first.

Starting utilization
--------------------

``make utilization`` (``scripts/utilization.py``) computes the starting
utilization from the synthesized netlists of both levels. The standard-cell
area is taken from the slow Liberty file. Every flop counts at the area of
its scan twin, since scan replacement swaps them before placement, and
every buffer and delay cell is left out, as the flow's buffer removal does
after synthesis. The lane's cells count once for each lane instance in the
chip netlist, and the SRAMs count at their LEF size. The sum is divided by
the chip's ``CORE_AREA``, and the check fails outside 56% +- 1 point.

The script also prints the outline that gives 56%. The core is made as
near square as whole rows allow (sites of 0.48 um, rows of 3.78 um), with
the width rounded up to a site so that the figure stays at or below 56%.
The die adds a ring margin of 360 um a side (140 um of seal ring and bond
pad, the 180 um pad and 40 um for the core ring) and is rounded up to
3.36 um, so that it lies on both track pitches. The core origin is the
centred position rounded up to a site in x and to a row in y.

=====================================  ==============  ==============
Item                                   Count           Area (um2)
=====================================  ==============  ==============
Chip-level cells                       20,457          377,815
Lane cells                             4 x 9,100       609,789
Attribute SRAMs (1P 512x64)            4               600,410
FIFO SRAMs (2P 512x32)                 4               602,601
Total                                                  2,190,615
=====================================  ==============  ==============

On the netlists of the current RTL this gives 55.82% of the
1981.44 x 1980.72 um core in ``flow/ingoda_chip/config.mk``. The outline
for exactly 56% would be a core of 1979.04 x 1976.94 um (523 rows) on a
2701.44 um die. Note that the placed database holds about 1,000 um2 more
per lane, because the floorplan step gives every tie-cell load a tie cell
of its own.

The bad case ``tests/cases/utilization/chip_bad.mk`` gives a core of
1800 um square, where the figure is 67.6%.

Macro pins
----------

The specification allows no logic on any macro's functional address,
data, enable or read-data pin. ``make macro-pins``
(``scripts/macro_pins.tcl``) holds every SRAM instance of each level to
these rules:

- Each address, data-in and enable pin (``A_ADDR``, ``A_DIN``, ``A_MEN``,
  ``A_WEN``, ``A_REN`` and those of port B) is driven by a flop through
  buffers and delay cells only, or tied off by a tie cell where the port
  does not use it (the write port's read enable, the read port's data in).
- Each read-data pin (``A_DOUT``, ``B_DOUT``) feeds only the D pins of
  flops, again through buffers and delay cells only. A pin with no load is
  allowed, since a port that is never read adds no logic.
- Every byte mask and delay pin (``*_BM``, ``*_BIST_BM``, ``*_DLY``) is
  tied high.
- Each port's ``*_BIST_CLK`` is on the same net as its ``*_CLK``.

The BIST pins themselves are the collar's and are not checked. A flop is a
cell whose Liberty output function is ``IQ`` or ``IQN`` and that has a
``CLK`` pin. A buffer or delay cell is one that Liberty marks as a buffer,
so an inverter pair counts as logic.

=====================================  ==============  ==============
Pins                                   Lane            Chip
=====================================  ==============  ==============
Macros                                 1               4
Inputs from flops                      76              216
Inputs tied off                        0               136
Read-data pins into flops              64              128
Read-data pins unused                  0               128
Mask and delay pins tied high          129             520
=====================================  ==============  ==============

These figures hold for the synthesized netlists of both levels, the routed
lane and the placed chip. After the chip's clock tree (``4_cts``) the check
fails on ``u_core/u_out_fifo/u_ram/u_ram_1``, whose ``A_CLK`` and
``A_BIST_CLK`` are on two different leaf nets of the tree. The bad case ``tests/cases/macro_pins/lane_bad.tcl``
edits the synthesized lane: a NAND gate on ``A_ADDR[0]``, an inverter as a
second load of ``A_DOUT[1]``, ``A_BM[2]`` tied low and ``A_BIST_CLK`` moved
behind a buffer.

Scan chain balance
------------------

``make scan-balance`` (``scripts/scan_balance.tcl``) traces the eight
chains of each level flop by flop, from each flop's Q to the SCD pin of the
next, through buffers and delay cells. In the lane a chain runs from
``scan_in[k]`` to ``scan_out[k]``. At the chip it starts at the input pad
of ``in_data[k]``, crosses each lane from its ``scan_in[k]`` to its
``scan_out[k]``, passes the A1 input of the scan-out mux and ends at the
output pad of ``out_data[k]``. The check fails when:

- a chain is broken, forks, loops, or leaves on another chain's port,
- a flop is in no chain, or is reached from two chains,
- a flop's SCE is not driven from ``scan_en`` through buffers,
- the longest chain is more than 5% longer than the shortest, counted in
  flops,
- a segment ends on the first stage of a synchronizer.

Every chain gets two counts, its length in flops and the number of shift
cycles that a bit takes from the scan input to the scan output. These
differ when a falling-edge flop sits right behind a rising-edge one. The
falling-edge flop takes its predecessor's new bit half a period after the
rising edge, so the pair passes a bit on in one cycle, as a lockup latch
would. Such a flop counts as a flop but adds no cycle. A falling-edge flop
at the head of a chain or behind another falling-edge flop takes a cycle
of its own as usual. The 5% balance is held on the flop counts, which are
the chain lengths that the scan target names. The cycle count of a chain
is lower by one for each falling-edge flop behind a rising-edge one.

The clock edge of every register comes from OpenSTA. The check puts a clock
on ``core_clk`` (``clk`` in the lane), sets ``test_mode`` and ``scan_en``
to 1 as in ``shift`` mode, and takes the registers that
``all_registers -fall_clock`` lists, which are those behind an odd number
of inverters in the clock tree. On C8 there is one,
``u_core/u_spi/spi_miso``, a ``sg13g2_sdfrbpq_1`` whose clock comes from
the ``spi_domain_clk`` tree through ``sg13g2_inv_1``
``u_core/u_spi/_369__11249``. The lane has none.

A lane is not traced again at the chip. Each lane segment takes the length,
the cycles, and the clock edges of the first and last flop that the lane's
own run found for chain k in its netlist, read from
``build/checks/scan_balance/ingoda_lane.chains``. The same figures serve all
four lane instances. A lane segment whose first flop is on the falling
edge takes one cycle less when a rising-edge flop comes before it, and its
last flop's edge is the one that the next flop of the chain sees.

A segment is the part of a chain inside one level between two boundaries,
so a chip-level segment ends where it enters a lane or the scan-out mux.
The flop at its end drives a long wire to the next segment, and a
synchronizer's first stage must keep its output load small, because the
load slows its recovery from metastability. The first stages are the
``stage1`` flops of every ``sync_bit`` and ``reset_sync`` instance
(including those inside ``event_crossing``), whose paths the check reads
from the module names of the level's synthesized netlist. It fails if any
of them is not found in the netlist under check.

Each level's run writes ``build/checks/scan_balance/LEVEL.chains``. Its
comment lines name the netlist, the counting rule, the lane file that the
chip read, and every falling-edge flop that took no cycle. Each chain then
has a line such as::

   chain 0 length 1093 cycles 1092 first rise last rise: u_core/u_lane[0] 160, u_core/u_lane[1] 160, u_core/u_lane[2] 160, u_core/u_lane[3] 160, top 453 in 452 cycles

The chip reads the lane's lines. The scan shift simulation takes its
figures from the chain order file instead (next section).

The figures below are from the routed chip of run C8 with the routed lane
of run L6. The longest chain is 0.55% longer than the shortest.

=====================================  ==============  ==============  ==============
Segment                                Chains 1 to 6   Chain 0         Chain 7
=====================================  ==============  ==============  ==============
Top segment, flops                     452 or 453      453             454
Top segment, cycles                    452 or 453      452             454
Each of the four lanes                 160             160             161
Whole chain, flops                     1,092 or 1,093  1,093           1,098
Whole chain, cycles                    1,092 or 1,093  1,092           1,098
=====================================  ==============  ==============  ==============

There are two bad cases. ``tests/cases/scan_balance/lane_bad.tcl`` edits
the stitched lane: chain 2 is cut after its tenth flop, chain 5 bypasses 20
flops, one flop of chain 6 takes its scan input from chain 3, and one flop
of chain 0 has its SCE on a tie cell. ``tests/cases/scan_balance/chip_bad.tcl``
moves a synchronizer's first stage out of its chain and puts it at the
head of chain 0, right ahead of the first lane, where it forms a top
segment of its own.

The make variables ``SCAN_RESULTS_ingoda_chip``,
``SCAN_RESULTS_ingoda_lane`` and ``SCAN_LANE_ABSTRACT`` point the scan
checks and the chain order at a saved copy of a run, which must hold the stage's netlist and
``1_2_yosys.v``. The C8 figures on this page come from a copy saved under
``build/checks/scan_debug/c8``::

   make scan-balance scan-balance-bad scan-shift scan-shift-bad \
     SCAN_RESULTS_ingoda_chip=build/checks/scan_debug/c8/chip \
     SCAN_RESULTS_ingoda_lane=build/checks/scan_debug/c8/lane \
     SCAN_LANE_ABSTRACT=build/checks/scan_debug/c8/abstract

Scan chain order
----------------

``make scan-order`` (``scripts/scan_order.tcl``) writes the chain order
file for the tester, ``build/handoff/scan/ingoda_chip.order``. It reads
the chip's netlist at ``CHECK_STAGE`` and takes the cells inside each lane
from the lane's own netlist, so it runs on the lane first and writes the
lane's chains to ``build/checks/scan_order/ingoda_lane.order``.

The trace works from connectivity alone and does not assume where a chain
should start. A chain starts at every input pad (an input port in the
lane) whose net reaches an ``SCD`` pin or a lane's ``scan_in`` pin through
buffers. From each flop it follows ``Q`` to the next ``SCD``. It enters a
lane on ``scan_in[j]``, takes the lane's chain from that port, and leaves
on the port where that chain ended. A mux is passed only from its A1 input
and only when its select comes from ``scan_en``, which is how the scan-out
muxes look in shift. The chain then ends at the output pad behind the mux,
or at a ``scan_out`` port in the lane. Flops also drive functional pads
and ports, so other pads and ports are not taken as chain ends. The run
fails when a chain is broken, forks or reaches a flop twice, when a flop's
``SCE`` is not driven from ``scan_en`` through buffers, when a scan flop of
the level is in no chain, or when it finds other than eight chains. Clock
edges come from OpenSTA as in the balance check.

The file begins with comment lines that name both netlists and explain
the fields. Each chain then has one line with its length in flops, its
shift cycles (counted by the rule of the balance check), its scan-in port
and pad, and its scan-out port and pad, followed by its cells from scan-in
to scan-out, one a line with the chain, the position, the clock edge in
shift and the instance. Cells inside a lane are named after the lane
instance, then the cell's name in the lane's netlist. From C14::

   chain 0 length 1093 cycles 1092 in in_data[0] u_pad_w06_in_data0 out out_data[0] u_pad_e06_out_data0
   0 1 rise u_core/u_lane[0]/u_blend/m_term[24]$_DFF_PN0_
   0 2 rise u_core/u_lane[0]/u_blend/m_term[22]$_DFF_PN0_
   ...
   0 640 rise u_core/u_lane[3]/u_blend/stack[66]$_DFFE_PN0P_
   0 641 fall u_core/u_spi/spi_miso$_DFF_NN0_
   0 642 rise u_core/u_in_link/word[0]$_DFF_PN0_

On C14 (the routed lane of L7) the file lists 8,745 flops, 1,281 in
each lane and 3,621 at the chip level, and every chain has the length and
cycles that the balance check reports. The scan shift simulation is the
check of this file, with a bad case that acts on it.

Scan shift simulation
---------------------

``make scan-shift`` (``scripts/scan_shift.sh``) simulates the chip's
netlist with the lane's netlist in Icarus, with the PDK's models of the
cells, pads and SRAMs (``FUNCTIONAL``). The testbench
(``tests/scan/scan_shift_tb.sv``) pulses ``rst_n`` and then holds
``test_mode``, ``scan_en`` and ``rst_n`` high while ``core_clk`` runs at
40 ns. It shifts four patterns through all eight chains at once on
``in_data[7:0]``: all zeros, all ones, 0011 repeated, and a pseudo-random
sequence from a 16-bit LFSR for each chain, each for the longest chain
plus 32 cycles, followed by enough zeros to flush the last one. At every
cycle it compares ``out_data[k]`` with the bit driven into chain k as
many cycles earlier as chain k shifts in. Any mismatch or unknown output
fails the run.

The script counts each chain's flops and shift cycles from the cells that
the chain order file lists, with their clock edges, and hands them to the
testbench. It fails before the simulation when a chain line disagrees with
the cells below it, when the positions are not in order, or when the file
does not hold eight chains. A file that leaves out a cell, lists one too
many or gives a flop the wrong edge, but is otherwise consistent, makes
the simulation fail.

Outputs are read a quarter period after the rising edge and inputs change
a quarter period before it, as a tester would strobe and drive them. A
falling-edge flop at the head or the tail of a chain then still holds a
bit of its own, which is why the balance check counts a cycle for it.

The kit's flop models switch in zero time, so a flop behind a deeper clock
tree would take the new value of the flop before it. The script therefore
simulates a copy of the cell models in which every flop output has a delay
of 100 ps. A stage that the flow keeps only as a database (``3_place``) is
written out as Verilog first. The run takes about five minutes.

The chip's scan stitching puts the falling-edge flop at the head of top
segment 0, and since the top segments follow the last lane, it sits in the
middle of chain 0, right behind the last flop of ``u_core/u_lane[3]``'s
chain 0 (``lane_scan_out[24]``). While the bench was given the flop counts,
chain 0 of C8 came out one cycle short and failed. With the shift cycles
every chain passes.

=============================  ====================  ====================
Run C8, bench given            Flop counts           Shift cycles
=============================  ====================  ====================
Chain 0 delay (cycles)         1,093                 1,092
Chain 0 mismatches             1,136                 0
Chains 1 to 7 mismatches       0                     0
Result                         ``SCAN SHIFT FAIL``   ``SCAN SHIFT PASS``
=============================  ====================  ====================

The first mismatch of the failing run was at edge 2222, where chain 0
showed 1 while the bit driven for it was 0 from pattern 0. That 1 was the
first bit of pattern 1, driven one cycle later.

The bad case runs the same netlists with chain 5 forced to 0 at the input
of ``u_core/u_lane[1]`` (``tests/cases/scan_shift/chain5_stuck.sv``), and
with an order file that ``tests/cases/scan_shift/lengths_bad.awk`` writes
from the real one. In it chain 3 lists its last cell twice, chain 6 lacks
its last cell, and chain 0's falling-edge flop is marked as a rising-edge
one, so that it takes a cycle of its own. The chain lines are rewritten to
match, so the file passes the script's own checks and the testbench meets
chains 3 and 0 one cycle too long and chain 6 one too short. The run must
report mismatches on chains 0, 3, 5 and 6. The awk script stops with an
error if chain 0 has no falling-edge flop behind a rising-edge one, since
the case then no longer tests the rule. On C8 chain 0 failed there exactly
as it did before the fix, with 1,136 mismatches from edge 2222.

On C14 (commands ``make scan-shift CHECK_STAGE=6_final`` and ``make
scan-shift-bad CHECK_STAGE=6_final``) the real order file passes and the
bad one fails on the four chains:

================  =====================  =====================
Chain             Order file             Bad order file
================  =====================  =====================
0                 1,093 in 1,092, 0      1,093 in 1,093, 1,136
1                 1,092 in 1,092, 0      1,092 in 1,092, 0
2                 1,093 in 1,093, 0      1,093 in 1,093, 0
3                 1,092 in 1,092, 0      1,093 in 1,093, 1,110
4                 1,092 in 1,092, 0      1,092 in 1,092, 0
5                 1,093 in 1,093, 0      1,093 in 1,093, 2,256
6                 1,092 in 1,092, 0      1,091 in 1,091, 1,142
7                 1,098 in 1,098, 0      1,098 in 1,098, 0
Result            ``SCAN SHIFT PASS``    ``SCAN SHIFT FAIL``
================  =====================  =====================

Each entry gives the flops, the shift cycles and the mismatches. In the
bad run the step from pattern 0 (all zeros) to pattern 1 (all ones) comes
out one cycle away from where the testbench expects it, at edge 2221 on
chain 6 and at edge 2222 on chains 0 and 3. Chain 5 stays at 0 from edge
2223.

Supply current
--------------

``make supply-current`` (``scripts/supply_current.tcl``) holds the supply
pads and every class of power strap to the DC current limits
(``DCCURRENTDENSITY``) of the technology LEF of the platform:

=====================================  ==============
Layer                                  Limit (mA/um)
=====================================  ==============
Metal1                                 1
Metal2 to Metal5                       2
TopMetal1                              15
TopMetal2                              16
=====================================  ==============

The PDK states no current limit for the supply pads themselves, so a pad
is held to the supply bars that carry its current away through the pad
ring on both sides.

The current comes from OpenSTA's power at the fast corner (1.32 V), which
gives the highest current for a given activity, with the parasitics of the
SPEF where the stage has one and estimated ones otherwise. The activity is
a stated full load: every net but the clocks toggles in half the
``core_clk`` cycles, as random data does at a register output. It is set
on every net rather than carried from the inputs, because OpenSTA's
propagation through the blend multipliers' XOR trees gives single gates
dozens of toggles a cycle. Pads are left out, since their drivers draw on
IOVDD. The lane is run first and writes its current, which the chip
counts for each lane instance.

Each strap is then given the current that it must carry, VDD and VSS
alike:

- A strap of the grid carries every load nearest to it (within one pitch,
  along the strap's own extent), as if fed from one end. A macro or lane
  wider than a pitch is shared by the straps over it.
- A Metal1 rail segment between two TopMetal1 straps splits each cell's
  current between its ends in proportion to the distance. A segment past
  the last strap is fed from one end.
- Each supply pad feeds the loads nearest to it. Its current enters the
  bus of supply bars that runs through every pad cell, and reaches the
  core ring through the straps that join the ring to the pad row. That
  network is solved with the ring at one potential, which gives the
  current of every strap into the ring and of every bus segment.
- The core ring carries at most the current of one pad.

Vias and the ring's own resistance are not modelled, and nothing is taken
from a simulated workload yet. Once the sign-off power run exists, its
activity should replace the stated one.

=============================================  ==============  ==============
Item (VDD)                                     Current (mA)    Limit (mA)
=============================================  ==============  ==============
Lane TopMetal1 straps, 2.2 um                  3.32            33.0
Lane Metal1 rail ends, 0.44 um                 0.16            0.44
Lane SRAM Metal5 straps, 2.0 um                0.54            4.0
Chip TopMetal1 straps, 4 um                    12.25           60.0
Chip TopMetal2 straps, 4 um                    11.33           64.0
Chip Metal1 rail ends, 0.44 um                 0.17            0.44
Chip FIFO Metal5 straps, 2.0 um                0.41            4.0
Busiest pad (``u_pad_n08_vdd``)                92.0            747.2
Pad-row bus                                    48.8            373.6
Straps into the ring                           46.3            213.3
Core ring, TopMetal1, 10 um                    92.0            150.0
=============================================  ==============  ==============

These are the figures of both levels after the clock tree
(``CHECK_STAGE=4_cts``), with 38.9 mA for each lane and 276.7 mA for the
chip, the lanes included. VSS gives figures of the same size. Its highest
is the core ring at 62% of its limit, and its rails reach 0.19 mA.

The bad case ``tests/cases/supply_current/lane_bad.tcl`` takes every VDD
strap on TopMetal1 out of the lane but the westmost, so the Metal1 rails
must carry the lane's current across the block.

Flat timing
-----------

The chip's sign-off times every lane by the lane's abstract Liberty view,
so its slack leaves out the paths inside the lanes and its clock figures
count only the chip's own registers. The lane's tree gives the attribute
SRAM its early clock, and the chip's tree balances each lane's ``clk``
pin against the lane's insertion delay. Whether that balance holds can
only be seen with both levels timed together. ``make flat-timing``
(``mk/flat_timing.mk``, ``scripts/flat_timing.tcl``) does this in
OpenSTA. It links the chip's routed netlist to the lane's, so that each
lane instance is the full lane netlist, sources the chip's SDC for the
mode and propagates the clocks. It then reads the chip's SPEF, and the
lane's SPEF once for every lane instance (``read_spef -path``). The SDC
goes first because OpenSTA times a ``set_load`` given after ``read_spef``
wrongly until the SPEF is read again. Reading a SPEF a second time is no
cure, since two reads with no timing update between them double every
capacitance of the SPEF. The lane's blend path lost 2.1 ns that way in
one trial.

Each mode runs at both corners, and each of the six runs is an ``sta``
session of its own with one corner's Liberty of the cells, SRAMs and pads:

======  ==================================  ===================================
Corner  Liberty                             SPEF in ``build/signoff/<level>/``
======  ==================================  ===================================
slow    cells and SRAMs                     ``parasitics/slow_1p08V_125C.spef``
        ``*_slow_1p08V_125C``, pads
        ``*_slow_1p08V_3p0V_125C``
fast    cells ``*_fast_1p32V_m40C``,        ``parasitics/fast_1p32V_m40C.spef``
        SRAMs ``*_fast_1p32V_m55C``, pads
        ``*_fast_1p32V_3p6V_m40C``
======  ==================================  ===================================

The netlists are the sign-off runs' ``layout/final.v`` of both levels,
and their parasitics are extracted with maximum RC at the slow corner and
minimum RC at the fast one. ``make signoff`` writes both before it runs
this check. ``FLAT_SIGNOFF`` names another output folder for both levels,
and ``FLAT_SIGNOFF_ingoda_chip`` or ``FLAT_SIGNOFF_ingoda_lane`` names it
for one level. ``FLAT_SOURCE=flow`` takes the flow's ``6_final.spef``
instead, which is one nominal extraction used at both corners. Its
netlists are written again from ``6_final.odb`` into
``build/flat_timing/flow/``, because the flow's ``6_final.v`` leaves out
the antenna diodes that the SPEF still names. With that netlist the
boundary nets lost part of their parasitics (98.91% annotated).

In ``func`` and ``bist`` the SDC holds ``scan_en`` at 0, so every scan
flop takes its ``D`` input and its ``SCD`` input cannot change its state.
The cells' ``SCD`` setup arcs carry no condition, so the timer checks them
anyway, and in run C10 the path from ``in_data[6]`` into the first flop of
lane 0's segment missed by 3 ps there. In these two modes the session
first reads the logic value that the timer propagates to every ``SCE``
pin, fails if any of them is not a constant 0, and then sets the setup
check on every ``SCD`` pin false. Their hold checks stay, and ``shift``
keeps every check.

Every session reports the worst slack and the TNS for setup and hold over
all path groups, recovery and removal included. It also reports the worst
paths through the lane pins (all but ``clk``) in each direction, and the
clock arrival at the flops on ``core_clk``. The lane skew is the mean
arrival of one lane's flops less the mean arrival of the chip-level flops,
and the summary gives the lane furthest from zero. The arrival at a pin is
taken from the rising edge at ``core_clk``, which holds while the latency
stays under half a period. SRAM clock pins are listed apart in
``skew.rpt``, since they are clocked about 1.0 ns early on purpose.

The check fails when:

- a setup or hold slack is negative in any session,
- a Liberty file, netlist, SPEF or SDC is missing or does not read,
- in ``func`` or ``bist``, a scan flop's ``SCE`` pin is not at a constant
  0, or the netlist has no scan flop,
- an instance stays unlinked (bond pads, pad corners and pad fillers have
  no Liberty view and are allowed), or no lane instance is found,
- fewer than 99% of the drivers are annotated (``FLAT_ANNOTATION_MIN``).
  A driver misses when ``report_parasitic_annotation`` lists it and its
  net has a load, and the total is every leaf output pin and input port.
  Outputs that drive nothing (the clock tree's dummy loads, unused SRAM
  read data) need no parasitics and are not counted as missing,
- a session stops early, or its figures lack a section.

=====================================  ======================================
File in ``build/flat_timing/``         Contents
=====================================  ======================================
``summary.txt``                        one row per mode and corner, failures
``<mode>_<corner>/figures.txt``        the session's figures, one per line
``<mode>_<corner>/worst_setup.rpt``    worst path of each group, setup
``<mode>_<corner>/worst_hold.rpt``     the same for hold
``<mode>_<corner>/boundary.rpt``       ten worst endpoints and the worst
                                       path, into and out of the lanes
``<mode>_<corner>/skew.rpt``           clock arrival by lane and chip
``<mode>_<corner>/annotation.rpt``     drivers without parasitics
``<mode>_<corner>/sta.log``            the session's log
=====================================  ======================================

While the routed levels are not there, ``make flat-timing-placed`` writes
both netlists from each level's database at ``FLAT_STAGE`` (``3_place``
by default) with ``write_verilog``, and estimates their wires with
``estimate_parasitics -placement`` into a SPEF. At ``3_place`` neither
level has a tree, so the clocks stay ideal and the lane skew reads
``ideal``, because the timer puts the delay of the unbuffered clock net on
the clock pins. From ``4_cts`` on the clocks are propagated. The files go
to ``build/flat_timing/<stage>/``. These runs are for development, and
their figures are estimates.

``make flat-timing-bad`` runs one ``func`` session at the slow corner on
the design at ``FLAT_STAGE`` for each case in ``tests/cases/flat_timing/``,
and passes only when each fails with the lines listed for it in
``expected``:

=====================================  ======================================
Case                                   Expected failure
=====================================  ======================================
``short_period.sdc``                   ``core_clk`` cut to 2 ns, negative
                                       setup slack
``scan_en_free.sdc``                   ``func`` with the case analysis on
                                       ``scan_en`` removed, so the scan
                                       flops' ``SCE`` pins are not held
``absent.spef`` (not present)          the lane SPEF is missing
``lane_partial.spef``                  a lane SPEF with one net, so about
                                       30% of the drivers are annotated
``lane_renamed.v``                     a lane netlist under another module
                                       name, four lanes unlinked
``truncated/``                         a session's figures that stop after
                                       setup, so hold is missing
=====================================  ======================================

Results
~~~~~~~

``make flat-timing`` ran on the routed chip of run C7 and the signed-off
lane of run L5, with the parasitics that signoff extracted for each corner.
The SPEFs annotate 99.93% of the drivers, every instance links, and the
check fails. Slack and skew are in ns.

======  ======  =========  =========  ========  ========  ==========  =========  =========
Mode    Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS  Lane setup  Lane hold  Lane skew
======  ======  =========  =========  ========  ========  ==========  =========  =========
func    slow    -1.678     -44.807    -1.273    -102.789  -1.678      1.170      0.840
func    fast    2.351      0.000      -1.166    -88.176   4.030       0.123      0.723
shift   slow    4.378      0.000      -1.273    -102.796  28.153      1.171      0.676
shift   fast    6.541      0.000      -1.166    -88.179   32.282      0.123      0.639
bist    slow    -1.920     -51.493    -1.332    -116.410  -1.678      1.170      0.676
bist    fast    0.243      0.000      -1.166    -89.512   4.030       0.123      0.639
======  ======  =========  =========  ========  ========  ==========  =========  =========

The lanes' flops are clocked late against the chip-level flops. In
``func`` at the slow corner the chip's flops have a mean arrival of
2.79 ns, and lanes 0 to 3 have 2.89, 3.63, 3.10 and 3.63 ns, so lanes 1
and 3 are 0.84 ns late. At the fast corner they are 0.72 ns late. The
worst setup path leaves lane 1 (``u_attr/u_bist/done``) and ends at
``u_core/u_bist/bist_done`` with -1.678 ns.

Every lane's attribute SRAM misses hold, by 0.27 ns (lane 0) to 1.17 ns
(lane 1) at the fast corner and by up to 1.27 ns at the slow one. The
SRAM's ``A_CLK`` and ``A_BIST_CLK`` sit on the net of the lane's ``clk``
port, so at the chip they hang on the chip's clock buffer that drives the
lane pin, and their slew at the fast corner is 0.84 ns in lane 0 and
1.98 ns in lanes 1 and 3. The lane's own sign-off drives that port from a
``sg13g2_buf_4`` and does not see this. In ``bist`` the worst setup path
runs from ``in_data[0]`` to ``u_core/u_spi/spi_miso`` (-1.920 ns), and the
worst hold path from ``rst_n`` to a reset synchronizer (-1.332 ns). Both
are chip-level tester paths, which the chip's own sign-off judges too.

With the flow's nominal ``6_final.spef`` at both corners
(``FLAT_SOURCE=flow``) the same paths lead, at -1.038 ns setup and
-1.313 ns hold.

On run C10 (with C10's sign-off parasitics and the lane of run L6) the
lanes line up with the chip's flops, lane hold is +0.244 ns at the fast
corner, and the check still fails on two paths. The ``func`` miss
(-0.003 ns) runs from ``in_data[6]`` into the ``SCD`` pin of a lane 0 flop,
which the flop's scan mux takes only while ``scan_en`` is 1; the ``func``
SDC holds ``scan_en`` at 0, but the timer checks ``SCD`` setup whatever
the mux selects. The ``bist`` miss (-0.609 ns) is the ``spi_miso`` strobe,
which sign-off also reports (``runs/chip_route_3.rst``).

======  ======  =========  ========  ==========  =========
Mode    Corner  Setup WNS  Hold WNS  Lane setup  Lane hold
======  ======  =========  ========  ==========  =========
func    slow    -0.003     0.029     -0.003      0.769
func    fast    1.942      0.002     1.942       0.244
shift   slow    17.253     0.125     18.921      0.769
shift   fast    18.501     0.000     19.586      0.245
bist    slow    -0.609     0.125     0.829       0.393
bist    fast    2.756      0.000     3.841       0.244
======  ======  =========  ========  ==========  =========

On run C12 (C12's and L7's sign-off parasitics), with the ``SCD`` setup
checks set false in ``func`` and ``bist`` as described above, setup passes
in every session and the check fails on hold. The ``bist_done`` path that
sign-off reports misses by 0.057 ns at the fast corner, and two paths that
sign-off passes miss by 0.007 ns (fast) and 0.023 ns (slow):

======  ======  =========  ========  ==========  =========
Mode    Corner  Setup WNS  Hold WNS  Lane setup  Lane hold
======  ======  =========  ========  ==========  =========
func    slow    0.196      -0.023    0.970       0.717
func    fast    3.842      -0.057    5.493       0.238
shift   slow    16.183     -0.023    17.942      0.717
shift   fast    18.570     -0.057    19.090      0.238
bist    slow    0.196      -0.023    0.970       0.479
bist    fast    2.825      -0.057    5.493       0.238
======  ======  =========  ========  ==========  =========

Top routing layer
-----------------

Signal routing stays on Metal1 to Metal5, and TopMetal1 and TopMetal2
carry the grid and the ring. The router keeps to that through
``MAX_ROUTING_LAYER``. The routing check of ``signoff`` counts ports too,
and every signal port of the chip is the TopMetal2 of its bond pad, where
``place_bondpad`` puts the pin, since a bond pad must be on the top metal
to be bonded. The chip's limits therefore hold only the top supply layer
in that check, and ``make top-layer`` (``mk/top_layer.mk``,
``scripts/top_layer.tcl``) is the chip's measurement of the signal-layer
rule. The lane's limits keep the top layer at Metal5, which its sign-off
judges.

The check reads the routed database of the chip (``LEVEL`` picks another
level, ``ODB`` another file, and a DEF is read with the LEFs that the
level's flow config lists). It walks every net that is not a supply, with
every segment, via and router patch of its wire and every shape of its
special wires, and a via counts by its upper layer. OpenROAD's Tcl has no
``dbWireShapeItr``, so the wires are decoded opcode by opcode. Every port
pin above Metal5 must lie wholly on a bond pad (``bondpad_70x70``) that
abuts a pad cell whose ``pad`` pin is on the port's net. The check fails
when:

- a wire shape of a signal or clock net lies on TopMetal1 or TopMetal2,
  or a via reaches one of them,
- a port pin above Metal5 is not wholly on a bond pad, or its bond pad
  serves no pad on the port's net,
- the database is missing, or has no routed signal or clock net.

Supply ports are not judged, since the grid and the ring use the top
metals by design. Pins of the pad cells and bond pads are metal drawn in
the cells, not routing, and are not checked either.

``make top-layer`` ran on ``6_final.odb`` of the chip's run C7, and
the check passes. The lane's ``6_final.odb`` of run L5 passes too
(``LEVEL=ingoda_lane``), and the chip's ``6_final.def`` gives the same
figures as its database. The 510,224 wire shapes of the chip agree with a
count of the segments, vias and patches in the ``NETS`` section of its
DEF.

=====================================  ==============  ==============
Item                                   Chip (C7)       Lane (L5)
=====================================  ==============  ==============
Signal and clock nets                  27,079          11,352
Wire shapes                            510,224         161,882
Signal and clock ports                 50              304
Port pins on bond pads                 50              0
Supply ports, not judged               4               2
Shapes and pins above Metal5           0               0
=====================================  ==============  ==============

The bad case ``tests/cases/top_layer/chip_bad.tcl`` adds a 70 um segment
on TopMetal1 to ``bist_done_core``, the net from the core to the
``bist_done`` pad, and moves the ``bist_done`` port pin 35 um towards the
pad cell, so that half of it leaves its bond pad. ``make top-layer-bad``
passes when the check fails on both, with 49 port pins left on bond pads.

The lane inside the chip's GDS
------------------------------

The chip's sign-off takes the lane as a macro that its own sign-off has
proven, and keeps only the lane's metal for spacing and shorts. Whether the
lane in the chip is the GDS that the lane's sign-off judged is therefore
ours to show. ``make lane-in-chip`` (``mk/gds.mk``,
``scripts/lane_in_chip.py``) holds the copy of ``ingoda_lane`` that the
flow's merge put into ``ingoda_chip.gds`` to the lane's ``6_final.gds``.
For every cell below the lane's top cell it compares the merged shapes drawn
in the cell, layer by layer, and the set of child instances with their
transformations. The merge reads a cell of a shared name (a kit cell or a
via) once from each file and keeps both copies, so the shapes are compared
merged and the instances as sets. It fails on any difference and on a
missing file or cell.

On run C14's GDS it compares 199 cells in 5 s and passes. In 650 cell
layers or instance lists the chip's copy holds its shapes twice, which
leaves the geometry as it is. The bad case ``tests/cases/gds/lane_bad.py``
writes a copy of the lane's GDS with one Metal2 shape of the lane's wiring
removed and one cell moved by a site, and ``make lane-in-chip-bad`` passes
when the check names the layer and both instances.

Hand-off Liberty arcs
---------------------

``make handoff`` ends with ``scripts/handoff_liberty.py check`` on the six
Liberty views in ``build/handoff/`` (lane and chip, slow, typical and
fast). It fails on an arc whose related pin is the pin itself, on a
negative ``cell_rise`` or ``cell_fall`` in any arc that is not a
constraint (setup, hold, recovery, removal and the clock tree path
attributes may be negative and are not read), and unless ``out_clk_fwd``
has exactly one arc, combinational and positive-unate from ``out_clk``.
The same script's ``forward`` command writes that arc into each chip model
after its timing session (doc/integration.rst, "Timing models").

Its bad case, ``make handoff-lib-bad`` in ``make ci``, is
``tests/cases/handoff/forward_self.lib``: a small library written by hand
in the pattern that the timing generator gave for run C17 (``out_clk_fwd``
timed from itself, with a negative rise delay after the falling edge), plus
an output with a negative delay and an input with a negative setup value,
which must pass. The check must report the five lines of
``forward_self.expected``. On C17's build, before the hand-off was changed,
the same check read the chip's slow view and the three lane views and
failed on the slow view four times: two arcs from the pin itself, the
negative rise delay (-4.71 ns) and no arc from ``out_clk``. After the
change ``make handoff`` on that build wrote the arc into all three chip
views and the six views passed.


Antennas in the GDS
-------------------

``make antenna`` (``mk/antenna.mk``, ``scripts/antenna_report.py``) runs
the kit's antenna deck on the finished chip GDS, ``ingoda_chip.gds`` in the
chip's results, where the metal and gates inside the lanes and the SRAMs
are present, unlike in the LEF views that the router's check and
sign-off's antenna check read. The deck counts a net as protected as a
whole once any diffusion is joined to it at any layer. The check runs a
stricter copy of it, which the build writes at run time from the kit's deck
with three edits: no net is taken as protected as a whole, and at each
layer a gate's net adds that layer's ratio to the cumulative sum unless a
diode or driver of more than 0.16 um2 is joined to it by then. The limits
are the deck's (200 for the cumulative metal ratio without a diode). The
check prints one line a marker with its rule, its gate's place and its
ratio, then the count of every rule, and fails on any marker. A report
that lacks any of the deck's 31 rules, a deck that stops, or a missing GDS
fails it too. The deck takes over half an hour on the chip
(``ANTENNA_THREADS``, 4 by default). The ECOs' own checks run it on their
GDS (``make eco-checks``).

Its bad case, ``make antenna-bad``, writes a small GDS at run time
(``tests/cases/antenna/bad_gates.py``) with three gates of 0.13 um2 on
200 um2 of Metal1 each: one bare, one with a 4 um2 diode on the same Metal1
plate, and one whose diode joins only through a Metal2 strap. The check
must mark the first and the third from Metal1 (ratio 1538.5) and not the
second, and fail with the lines of ``bad_gates.expected``; the kit's deck
as installed would pass the third.
