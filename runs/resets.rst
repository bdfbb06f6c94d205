L2 and C2: every flop with its reset
====================================

Run L1 showed 1,245 tie cells in one lane and C1 3,214 at the chip level,
one for each flop whose reset pin was tied high because the RTL wrote the
register without a reset. Every such register now takes its domain's
asynchronous reset (commit 7d805c1). Each changed unit was proved equal to
the old one with the reset released (yosys equiv_make, equiv_simple -seq 2,
equiv_induct; two deliberately broken copies failed as they should).

==========================  ==============  ==============
Figure                      Before          After
==========================  ==============  ==============
Lane tie cells (mapped)     1,245           129
Lane area (mapped)          133,967 um2     125,553 um2
Core tie cells (mapped)     2,881           531
Core area (mapped)          333,263 um2     315,106 um2
Lane placed cells, area     11,071, 166,901 10,124, 160,819
Lane WNS, slow              +0.497          +0.249
Chip placed cells, area     26,510, 423,169 24,466, 408,527
==========================  ==============  ==============

The lane lost a little setup slack because its reset net now reaches every
flop through a buffer tree. The chip's placed figures (WNS -37.38 ns) still
carried the SDC artifacts of run C1, whose fix followed. The outline was
not redrawn: the floorplan check reads the starting utilization of this
netlist as 54.6% on the old outline, and the outline is fixed once, at RTL
freeze.
