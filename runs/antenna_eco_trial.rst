Antenna repair after detailed routing: trial on C16
===================================================

Run C16 (commit ca30b4e) failed sign-off's antenna check on one gate:
``u_core/u_span_fifo/u_ram/u_bist/_308_/D`` (``sg13g2_nor4_1``) on net
``u_core/u_span_fifo/ram_read_data[44]``, Metal2 ratio 220.52 against 200.
The router's own repair had put a diode beside that gate in each of its
five rounds, and each time the router joined the diode to the net through
Metal3, off the Metal2 piece that the gate sees, so the ratio stayed. The
global route had estimated the ratio at 101.9, so a margin on the global
route's repair would not have caught it (``chip_route_6.rst``).

``flow/scripts/antenna_eco.tcl`` runs at the end of the detailed-route
stage (``POST_DETAIL_ROUTE_TCL``, both levels), after the router's diode
rounds. Each round reads ``check_antennas``; every gate still in breach
takes the next drive of its cell (about twice the gate area, so about half
the ratio on the same wire), or a ``sg13g2_buf_4`` beside it where the
cell has no larger drive. Every other cell is locked while the changed
ones are legalized, the nets on the changed cells lose their wires, and an
incremental global route and a detailed route lay them again. The check
then repeats, up to ``ANTENNA_ECO_ROUNDS`` (6). With no violation the
stage changes nothing.

Trial, run on a copy of C16's ``5_2_route.odb`` with the stage's script,
8 threads, 7 min 23 s in all:

.. list-table::
   :header-rows: 1

   * - Round
     - Gate pins in breach
     - Change
     - Nets routed again
     - Router's violations at the end
   * - 1
     - ``u_bist/_308_/D``
     - nor4_1 to nor4_2 (moved 10.4 um)
     - 5
     - 0
   * - 2
     - ``u_bist/_304_/A``, ``u_read_port/_1647_/A``
     - nand2_1 to nand2_2, inv_1 to inv_2
     - 5
     - 0
   * - 3
     - ``u_read_port/_1670_/A``
     - inv_1 to inv_2
     - 2
     - 0

The new breaches of rounds 2 and 3 are on nets that the earlier rounds
routed again. After round 3, ``check_antennas`` found 0 net and 0 pin
violations, and the design was fully routed. The same script on a copy of
the lane's routed database of C16 found no violation and changed nothing.
The trial's database was not carried on to the finish stage or to
sign-off; the next clean run judges the stage.
