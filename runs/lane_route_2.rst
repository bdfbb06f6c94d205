L5: the lane with margins, signed off but for one gate-level run
================================================================

Run L5 took the fixes of L4 (a setup margin of 0.15 ns, slew and
capacitance margins of 20%, a buffer behind each scan_in port, no setup
from test_mode and scan_en in the flow, the grouped and random runs in the
lane's bench list, the bench's rate in whole cycles) on commit 25c26cc. It
ran from synthesis to GDS on 6 threads in 15 minutes (detailed route 544 s,
0 violations). The clock tree left the SRAM's clock pins on the root again
(0.11 ns against the registers' mean of 1.088 ns).

``signoff run signoff/ingoda_lane.toml`` gave SIGNOFF FAIL with 27 checks
passing and two failing:

- gatesim: ``final/test=random: fails from seed3: BENCH FAIL, after: ERROR
  at 16314.5 ns, core cycle 1917: irq 0, expected 1``, and the same for
  the second random seed and the synthesized netlist. The other random
  starts and the all-ones start pass, and so does the RTL. The cause is
  not found yet.
- record: runs/signoff.csv has no row for the lane yet.

========================================  ==========  ==========
Figure (sign-off)                          L4          L5
========================================  ==========  ==========
Setup WNS, func, slow                      -0.112      +0.101
Hold WNS, func, fast                       +0.040      +0.070
Slew over the limit (pins)                 145         0
Ports without a buffer                     1           0
Lines / branches covered                   87.8/80.6%  99.6/99.4%
Mutants caught, all / control              10/30, 13/20  27/30, 16/20
Port skew at the slow corner                           0.174 ns
Static IR drop, VDD / VSS                              0.047 / 0.045%
Power, workload                            11.8 mW     11.8 mW
Cell area                                  178,423 um2  180,879 um2
========================================  ==========  ==========

DRC (862 KLayout rules), LVS (35,025 instances, 11,417 nets, 306 ports),
antennas, routing, equivalence and the RTL comparison all passed. The
chip's views were written from this run one corner a session.

The gate-level failure came from the bench, not the lane. The SPI frame
logic is reset while ``spi_cs_n`` is high, and the bench held ``spi_cs_n``
high from time 0, so the reset never had a falling edge in simulation and
a random start (seed3) left the frame counter at 45; the first register
write was lost and ``irq`` stayed low. With the same seed the all-RTL
bench failed alike. The bench now holds ``spi_cs_n`` low until ``rst_n``
has fallen (commit 0ab26fa). ``signoff run signoff/ingoda_lane.toml
--record`` on that commit, with the layout of L5, then gave SIGNOFF PASS:
28 checks passed, and frozen, rebuilt, levels, goals, faults and record
(whose figures it wrote to runs/signoff.csv) had nothing to judge. The
verdict lines are in runs/signoff_ingoda_lane.txt.

Run L6 rebuilt the lane from commit 83e22bc, after the flow scripts were
split so that the chip's clock and scan steps live in files of their own.
The lane's code path was unchanged, and the run at six threads gave the
same figures as L5: its LEF and its three Liberty views are byte-identical
to L5's. ``signoff run signoff/ingoda_lane.toml`` on that layout gave
SIGNOFF PASS again (29 checks passed; frozen, rebuilt, levels, goals and
faults had nothing to judge), setup +0.101 ns and hold +0.070 ns. The
verdict lines in runs/signoff_ingoda_lane.txt are from this run.
