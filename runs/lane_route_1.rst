L4: the lane to GDS, and its first sign-off
===========================================

The lane went from placement to GDS on the flow of commit 718772d, on 8
and then 6 threads, in about 13 minutes from placement (placement 72 s,
clock tree 36 s, global route with repair 150 s, detailed route 422 s,
final report 47 s). The scan
stitch after global placement gave eight segments of 160 and 161 flops.
After the tree the SDC was read again and the SRAM's clock pins were moved
to the root:

::

    clock lead: u_attr/u_macro/A_CLK on clk, 1.016 ns before, 0.112 ns after, mean of registers 1.079 ns
    clock lead: u_attr/u_macro/A_BIST_CLK on clk, 1.068 ns before, 0.117 ns after, mean of registers 1.085 ns

so the SRAM leads its registers by 0.97 ns at the slow corner. Timing
repair then met setup and hold with 5 resized cells, 2 clones and 14 hold
buffers. Global routing had no overflow (Metal2 62%, Metal3 58% used), and
its repair took the 788 endpoints that the wires broke (-2.11 ns, mostly
scan_en to SCE at the functional period) back to +0.003 ns. The detailed
router reached 0 violations in five passes.

==============================  =====================  =====================
Figure                          Flow (6_final, SPEF)   Sign-off
==============================  =====================  =====================
Setup WNS, slow                 +0.006                 -0.112 (3 endpoints)
Hold WNS, fast                  +0.014                 +0.040
Cells, area                     10,930, 178,423 um2    9,590 synthesized
Utilization                     75.9% with the SRAM
Power, workload                                        11.8 mW
==============================  =====================  =====================

``signoff run signoff/ingoda_lane.toml`` (SIGNOFF FAIL) passed lock,
design, size, structure, bench, equiv, rtl, placement, routing, antenna,
crossings, lvs, drc, grid, ir, macros, parasitics, corners, clocks,
constrained, exceptions, sdc and power, and failed these:

- slack: ``setup/func/slow_1p08V_125C: -0.11151 ns, snap_objects[7] to
  u_attr/pin_addr[7]$_DFF_PN0_/D; 3 of 2719 endpoints miss``. The input
  path spends 65% of the period outside, and sign-off's extraction (the
  maximum RC corner) reads it 0.12 ns slower than the flow.
- electrical: ``145 pins over; worst u_reader/opacity[40]$_DFFE_PN0P_/SCE
  2.838 ns (at most 2.507)``, the scan enable tree, and
  ``port_buffers: scan_in[6]``, a scan input that reached its first flop
  without a buffer.
- coverage (87.8% of lines, 80.6% of branches) and mutants (10 of 30,
  13 of 20): the lane's bench list held only the workload run, which
  opens no group.
- gatesim: ``sustained rate 4.000 cycles a run, above one run every four
  cycles`` from the seed2 and all-ones starts. The bench divided the
  window's time by 8.51 ns, and the floating-point result came out a
  hair above 4; the window is a whole number of cycles in bist mode.
- record: no row in runs/signoff.csv yet.

Fixes for L5: a setup margin of 0.15 ns, slew and capacitance margins of
20%, a buffer behind each scan_in port, no setup from test_mode and
scan_en in the flow SDC (both are constants in func and bist, and shift
gives them 26 ns), the grouped and two random runs in the lane's bench
list, and the bench's rate rounded to whole cycles.
