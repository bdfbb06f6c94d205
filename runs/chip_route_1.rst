C7: the chip to GDS, and its first sign-off
===========================================

After its clock tree (run C6 and C7, in ``chip_cts_1.rst``) the chip went
on to GDS on 10 threads. Before global routing, 2,833 antenna diodes were
placed at the lane boundary (``lane_diodes.tcl``; the first attempt
stopped at ``can't read "block"``, since ORFS sources a hook inside a
procedure). Global routing had no overflow (Metal2 23%, Metal3 22% used),
but its repair took long: repair_design 1,012 s for 114 slew and 21
capacitance violations, then hold repair, 3,694 s in all. The detailed
router fell from 11,793 violations to 41 in four passes, all on Metal2 at
(1432, 852) where the core_clk root net crosses the formatter among lane
diodes, stayed there for several passes and then reached 0 (2,504 s).
Antennas were clean. The flow's final report (6_final, with its SPEF) read
setup -0.545 ns (TNS -4.24) at the slow corner and hold -0.073 ns at the
fast corner; 30,017 cells, 488,749 um2, 72.2% with the macros. The
finished GDS with the kit's seal ring and fill passed the own density
report.

Sign-off ran in three parts, each with its own --out, for time: the
layout, logic and timing checks (SIGNOFF FAIL, 14 passed), gatesim (24 of
24 items pass) and drc with lvs (not finished when this record was
written). Passed: size, structure, placement, antenna, parasitics,
corners, grid, macros, exceptions, constrained, sdc, power, ir and
levels. Failed, every item now in ``signoff/pending``:

- equiv, rtl: ``8 of 2252 macro inputs differ``, the lane scan_in pins
  that the top scan segments now drive.
- crossings: ``u_core.u_out_fifo.u_read_port.entry[34] (out_clk) to
  u_core.u_lane[0].scan_in[0] (core_clk)``: a top segment ends on an out_clk
  flop.
- routing: ``50 nets above Metal5``, the pad terminals on TopMetal2.
- slack: setup -1.067 ns from u_lane[0]/res_seq into the formatter (the
  lanes' clk pins are not balanced to the chip's registers); bist mode
  removal -1.29 ns on the reset synchronizers and setup -1.88 ns from
  in_data into chain heads; hold -0.072 ns after the early irq register.
- clocks: ``port_skew ... bist_fail$_DFFE_PN0P_/CLK at 0.8377, mean
  2.769``, and the link registers 0.58 to 0.94 ns from their trees' mean.
  The early clocks that the flow gave these registers are what the port
  budgets forbid, so that fix was wrong: the strobed outputs need another
  remedy (a stronger pad or a shorter tree).
- electrical: 50 slew, 33 capacitance and 10 fanout violations, the last
  on the tree buffer that took the 17 link registers.

What to do next follows from these rows: undo the early and root clocks
and balance the lanes' clk pins by their own latency; end every top scan
segment on a core_clk flop and name the lane scan inputs as inserted;
repair the remaining electrical violations by ECO on the routed database.
