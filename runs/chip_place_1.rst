C1: first chip placement
========================

The chip level synthesized to 23,650 cells and 399,946 um2 with the lanes
as black boxes. With four lanes and eight SRAMs that is 2,245,065 um2, so
56% starting utilization needs a core of 4,009,045 um2. We rounded it to
2002.56 x 2003.40 um (55.96%) on a 2724.96 um square die (doc/floorplan.rst).
The floorplan check passed: sandwiches R0 over MX, lanes R0 in the west
column and MY in the east, no cell in a keep-out, 72 pads on their sides in
order.

Placement at 8.51 ns gave WNS -37.26 ns and TNS -1985.6 ns at the slow
corner. Reading the paths showed that nearly all of it came from the flow's
SDC, which leaves ``test_mode`` and ``scan_en`` free so that the flow sees
the test clocks:

::

   Endpoint: spi_miso (output port clocked by spi_sclk)
     8.510    8.510   max_delay
   -40.000  -31.490   output external delay
                      -37.379   slack (VIOLATED)

   Startpoint: test_mode (input port clocked by core_clk)
   Endpoint: u_core/u_out_fifo/full$_DFF_PN1_
     2.553    2.553 v input external delay
                      -0.685   slack (VIOLATED)

With ``test_mode`` free, core_clk also clocks the SPI output flop through
the domain clock mux, so the crossing bound of 8.51 ns met the host's 40 ns
output delay. The tester's input budget on ``test_mode`` ate a third of
the cycle on its way through the reset and clock logic. Neither path exists
in any sign-off mode, where both pins are held by case analysis. The
worst register-to-register path was -0.03 ns (``formatter/last_cmyk``).
The fix went into the flow's SDC (runs C3 and C4).
