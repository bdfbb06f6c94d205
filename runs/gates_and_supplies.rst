L3 and C5: clock gates for bist mode, supplies of repair buffers
================================================================

Two changes between C4 and these runs. The lane's clock gates took
``test_mode`` on their test enable, so in ``bist`` mode they were always
open and the snapshot banks reloaded on every cycle. The chip bench showed
it: in ``bist`` mode runs of four or more layers never finished
("output stalled with 499 records outstanding" in the workload). The
gates now open on ``test_mode`` and ``scan_en`` together (commit aac7c90),
and every bench run passes. The lane's synthesized count rose by 220
cells (9,098 against 8,878); we have not traced where they went.

The floorplan check then learned to hold every supply pin to its net, and
on the placed lane it failed at once:

::

   FAIL supply pin u_blend/place2268/VDD is not on a POWER net
   FAIL 2085 more supply pins unconnected

These are the buffers that repair adds during placement, after the grid
and its global connections were made. Both levels now run
``global_connect`` before detailed placement (commit 2b0b150), and the
check passes at both levels. Placement itself did not change: the lane's
figures equal those of the run before the fix, cell for cell.

==========================  =========  =========
Group (chip, slow, WNS ns)  C4         C5
==========================  =========  =========
core_clk                    +1.00      +0.99
in_clk                      +2.67      +2.83
out_clk                     +2.49      +2.48
spi_sclk                    +2.96      +3.01
asynchronous (recovery)     +1.78      +2.83
path delay (crossings)      +0.34      +1.25
out_clk_fwd (link outputs)  -1.00      -0.72
==========================  =========  =========

The chip's worst core_clk path is now the output FIFO's macro read into
its read-data register (6.92 ns of 7.91 ns), which the planned macro
clock lead will shorten. The forwarded-clock outputs remain the only
negative group, for the reason given in run C4: with ideal clocks the
forwarded clock's own pad is not counted. To size that, the
forwarded clock's own arcs on this database at the slow corner were read
(``report_dcalc``): the forwarding mux, S to X, 1.18 ns into the pad's
input, and the 30 mA pad, c2p to pad, 4.24 ns at 10 pF. With that 5.42 ns
given to ``out_clk_fwd`` as its source latency in a scratch session (not
in the flow), the link outputs meet setup with 4.70 ns to spare:

::

   out_data[11] (output)                  10.66    5.96    4.70 (MET)
   out_valid (output)                     10.66    5.77    4.89 (MET)

This is an estimate with ideal clocks on both sides. Hold against the
forwarded clock at the fast corner was not estimated; it is judged after
the clock tree. The floorplan check reads the
starting utilization of this netlist as 54.8% on the outline of run C1.
