The flow's corners and the cuts in its SDC
==========================================

The flow holds the slow and the fast corner in one OpenROAD session, while
sign-off times one corner a session. The flow stopped its hold repair at
global routing with RSZ-0064 on the input link's capture paths (-0.661 ns
in run C14), which sign-off reads positive, and the chip's flow SDC cut
every path to ``out_clk_fwd`` and the setup of every scan input. We timed
C14 both ways to see which of these follow from the mixed session.

Method
------

All runs read C14's routed database and sign-off's extracted SPEF of each
corner, with the flow's SDC (``constraints/ingoda_chip/flow.sdc``, so
``test_mode`` and ``scan_en`` free) and propagated clocks. The mixed
session defines both corners and reads each corner's Liberty and SPEF, as
the flow does. Each single-corner session loads one corner only, as
sign-off does. The probe scripts were run by hand and are not kept.

With the flow's cuts
--------------------

Worst hold slack per path group, in ns:

===========================  ==============  ==============  ==============  ==============
Group                        Slow, mixed     Slow alone      Fast, mixed     Fast alone
===========================  ==============  ==============  ==============  ==============
asynchronous                 +0.656          +0.656          +0.233          +0.233
core_clk                     +0.067          +0.067          -0.007          -0.007
in_clk                       +0.067          +0.067          +0.038          +0.038
out_clk                      +0.173          +0.173          +0.035          +0.035
spi_sclk                     +0.474          +0.474          +0.166          +0.166
===========================  ==============  ==============  ==============  ==============

Both ways give the same slack to the picosecond. The one fast miss,
``u_out_fifo/u_read_port/read_gray[7]`` into its synchronizer, exists only
with ``test_mode`` free, where the output domain's clock mux passes both
clocks. Sign-off times that path in ``bist`` and ``shift`` at +0.091 ns.

The global-route hold misses are not from the mixed session either. At
global routing the flow's estimate put the in_clk capture clock of
``u_in_link/word[15]`` at 2.882 ns (slow), with 1.306 ns of slew after the
domain clock mux, and read hold -0.661 ns. After extraction the same clock
arrives at 0.772 ns at the fast corner, and sign-off reads +0.332 ns. The
estimate of the mux's output net, not the corner handling, sets the
figure that RSZ-0064 reports.

Without the cuts
----------------

The same sessions with both cuts taken out of the flow SDC:

======================================  ============  ============  ============  ============
Check                                   Slow, mixed   Slow alone    Fast, mixed   Fast alone
======================================  ============  ============  ============  ============
Hold, out_data[14] to out_clk_fwd       +0.088        +0.165        -3.217        +0.370
Setup, worst into an SCD pin            +7.705        +7.705        +9.056        +9.056
======================================  ============  ============  ============  ============

The forwarded clock is a generated clock, and in the mixed session its
source latency at the fast corner takes the slow corner's delays while the
data takes the fast ones. Its pad alone then reads 4.574 ns instead of
1.994 ns (the forwarded clock reaches its pin at 6.168 ns instead of
2.610 ns), and the hold check reads 3.6 ns worse than the fast corner
alone, as in run C6, where the flow asked for hundreds of delay buffers.
That cut stays. The scan inputs' setup, on the other hand, reads the same
both ways and passes with 7.7 ns to spare, so the cut gained nothing and
was removed from the flow SDC. Paths from ``core_clk`` registers through
the output domain's clock mux to ``out_clk_fwd`` (for example
``u_edge_engine/slot_end[15]`` to ``out_data[4]``, -9.8 ns at the slow
corner alone) exist only with ``test_mode`` free, so the cut on
``out_clk_fwd`` also keeps those out of the flow.

The flow keeps one session for both corners. Timing them apart would mean
repairing setup and hold in separate sessions, each blind to the other
corner's slack, and the table shows no path outside the forwarded clock
where that would change a slack.
