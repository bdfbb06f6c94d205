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
check.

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

These figures hold for the synthesized netlists of both levels and for the
lane's placed database. The bad case ``tests/cases/macro_pins/lane_bad.tcl``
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
``scan_out[k]`` with the length that the lane's own run found, passes the
A1 input of the scan-out mux and ends at the output pad of
``out_data[k]``. The check fails when:

- a chain is broken, forks, loops, or leaves on another chain's port,
- a flop is in no chain, or is reached from two chains,
- a flop's SCE is not driven from ``scan_en`` through buffers,
- the longest chain is more than 5% longer than the shortest,
- a segment ends on the first stage of a synchronizer.

A segment is the part of a chain inside one level between two boundaries,
so a chip-level segment ends where it enters a lane or the scan-out mux.
The flop at its end drives a long wire to the next segment, and a
synchronizer's first stage must keep its output load small, because the
load slows its recovery from metastability. The first stages are the
``stage1`` flops of every ``sync_bit`` and ``reset_sync`` instance
(including those inside ``event_crossing``), whose paths the check reads
from the module names of the level's synthesized netlist. It fails if any
of them is not found in the netlist under check.

The lengths of each chain and segment are printed, and the chip's run
writes them to ``build/checks/scan_balance/ingoda_chip.chains`` for the
scan shift simulation. On the placed lane the eight lane segments hold
160 flops each, one of them 161.

The bad case ``tests/cases/scan_balance/lane_bad.tcl`` edits the stitched
lane: chain 2 is cut after its tenth flop, chain 5 bypasses 20 flops, one
flop of chain 6 takes its scan input from chain 3, and one flop of chain 0
has its SCE on a tie cell.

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
lane instance is the full lane netlist, and reads the chip's SPEF and then
the lane's SPEF once for every lane instance (``read_spef -path``). It
then sources the chip's SDC for the mode and propagates the clocks. We
read the SPEFs a second time after the SDC, because OpenSTA times the
SDC's ``set_load`` on the ports wrongly until they are read again.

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
this check. ``FLAT_SIGNOFF`` names another output folder, and
``FLAT_SOURCE=flow`` takes the flow's ``6_final.v`` and ``6_final.spef``
instead, which is one nominal extraction used at both corners.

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

While the levels are only placed, ``make flat-timing-placed`` writes both
netlists from ``3_place.odb`` with ``write_verilog``, estimates their wires
with ``estimate_parasitics -placement`` into a SPEF, and times them with
ideal clocks, since neither level has a tree yet. Its table goes to
``build/flat_timing/placed/summary.txt``, and its lane skew reads
``ideal``, because the timer puts the delay of the unbuffered clock net on
the clock pins. These runs are for development, and their figures are
estimates.

``make flat-timing-bad`` runs one ``func`` session at the slow corner on
the placed design for each case in ``tests/cases/flat_timing/``, and
passes only when each fails with the lines listed for it in ``expected``:

=====================================  ======================================
Case                                   Expected failure
=====================================  ======================================
``short_period.sdc``                   ``core_clk`` cut to 2 ns, negative
                                       setup slack
``absent.spef`` (not present)          the lane SPEF is missing
``lane_partial.spef``                  a lane SPEF with one net, so about
                                       30% of the drivers are annotated
``lane_renamed.v``                     a lane netlist under another module
                                       name, four lanes unlinked
``truncated/``                         a session's figures that stop after
                                       setup, so hold is missing
=====================================  ======================================
