L1: first lane placement
========================

The lane's first synthesis gave 10,211 cells and 160,527 um2 after scan
replacement, 1,281 flops and 1,245 of them tie cells for the reset pins of
flops written without a reset. That does not fit the planned 390 um block:
its logic strip under the SRAM would have been above 100% full. We kept the
width (the SRAM and its keep-out, 806.4 um) and sized the height for 61%
of the strip, 143 rows or 540.54 um.

Placement at 8.51 ns, 6 threads, about 3 minutes:

==========================  =========
Figure                      Value
==========================  =========
Setup WNS / TNS, slow       +0.497 / 0
Setup WNS, fast             +1.817
Hold WNS, slow / fast       -0.720 / -0.301 (no clock tree)
Cells, area                 11,071, 166,901 um2
Utilization                 63.7% of the rows, 73.2% with the SRAM
==========================  =========

The floorplan check passed on the placed lane and failed, as it should, on
the bad lane in tests/cases/floorplan (all five planted faults reported).
``signoff run signoff/ingoda_lane.toml --early`` on 3_place.odb gave
SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passing. The
hold figures wait for the clock tree and the macro clock lead, and were not
judged.
