C3 and C4: the flow's SDC without the test-pin artifacts
========================================================

Run C3 added false paths from ``test_mode`` and ``scan_en`` to the flow's
SDC (both are held by case analysis in every sign-off mode). Run C4 also
cut the SPI pins' paths to core_clk, which exist only through the test
clock mux. The sign-off modes' SDC files are unchanged.

==========================  =========  =========  =========
Group (slow, WNS in ns)     C2         C3         C4
==========================  =========  =========  =========
core_clk                    -0.685     +0.12      +1.00
in_clk                      +2.59      +2.57      +2.67
out_clk                     +2.38      +2.39      +2.49
spi_sclk                    +3.85      +2.96      +2.96
asynchronous (recovery)     -0.88      +2.18      +1.78
path delay (crossings)      -37.38     -34.41     +0.34
out_clk_fwd (link outputs)  -0.66      -0.56      -1.00
==========================  =========  =========  =========

What is left is the output link against its forwarded clock:

::

   Startpoint: u_core/u_out_link/out_valid$_DFFE_PN0N_
   Endpoint: out_valid (output port clocked by out_clk_fwd)
     1.009    1.009 ^ .../out_valid$_DFFE_PN0N_/Q (sg13g2_sdfrbpq_1)
     5.231    6.240 ^ u_pad_e05_out_valid/pad (sg13g2_IOPadOut30mA)
    10.000   10.000   clock out_clk_fwd (rise edge)
     0.000   10.000   clock network delay (ideal)
    -4.500    5.240   output external delay
                       -1.000   slack (VIOLATED)

With ideal clocks the forwarded clock arrives at its pin at time zero,
although it passes its own 30 mA pad (about 4.7 ns at 10 pF, like
``out_data``) and the forwarding mux. The data's pad delay is therefore
counted and the clock's is not. This group can only be judged with the
clock tree built and clocks propagated, which the next stage does; we did
not model the forwarded clock's latency by hand. The flop that drives
``out_valid`` also drives its pad with no buffer (1.0 ns clock-to-output
into the pad's input), which repair after the clock tree should size.

C4 is the placement that this stage hands on: every register-to-register
group meets at the slow corner with at least 1.0 ns to spare, TNS is
-2.27 ns over the forwarded-clock outputs, and hold waits for the tree.
