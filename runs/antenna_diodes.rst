Antenna diodes beside the gates: runs L14 to L20, C22, C23 and E8 to E11
========================================================================

The finished GDS of every chip layout broke the kit's antenna rule, read
strictly, on nets that reach gates inside a lane or an SRAM. The router's
check and sign-off's read the LEF views, which hold neither the chip's
wire behind a lane's pins nor all of an SRAM's own wire, so both passed.
This page records the new check that measures it on the GDS (``make
antenna``, Netlist and layout checks, "Antennas in the GDS"), the diode
placement that mends it (floorplan notes, "Antenna diodes beside the
gates") and the builds that led there. All ran on one machine, with a
build folder of their own for the build before the change, the lane's flow
at 6 threads and the chip's at 8.

The check on the layout before the change
-----------------------------------------

L14 and C22 rebuilt commit 1c23d91, the commit of release 1.2's records,
in a build folder of their own. Both equal L13 and C21 byte for byte
(lane ``6_final.odb`` 7bf6dd191a82, ``6_final.v`` 745ef45ada22; chip
``3_place.odb`` 014ce176ec7e, ``4_cts.odb`` 3c9d930b14e9,
``5_2_route.odb`` e1280fd68aca, ``6_final.odb`` 3b4a2a8bd022,
``6_final.v`` 054266ca92ba), so C22 is release 1.0's layout as released.
The strict check on C22's ``ingoda_chip.gds`` (``make antenna`` with
``ANTENNA_GDS`` and ``ANTENNA_DIR`` pointed at that build, 4 threads, 31
minutes) failed with 50 markers in 5 rules: 12 gates, two gate shapes
each to six nets, all inside the lanes near their east edges. The worst
ratios of the six were 716.6, 694.6 and 629.4 from Metal4, 311.9 and 298.6
from Metal4, and 200.3 from Metal3. The first five match, about 0.5%
lower, the five nets listed against release 1.0's layout (719, 697, 633,
314 and 302 on Metal4); the sixth lies within the 220 that sign-off's
notes say may stand, and fails this check all the same.

The bad case of the check (``make antenna-bad``) marks the bare gate and
the gate whose diode joins only through Metal2, at a ratio of 1538.5 from
Metal1 up (14 markers in 7 rules), and not the gate whose diode sits on
its Metal1 plate. The kit's deck as installed marks only the bare gate (7
markers): it takes the third gate's net as protected from Metal1 on.

Lane builds
-----------

Every lane build below starts from the same placed and clock-tree lane as
L14 (``4_cts.odb`` b0066a14e702); only the routing stage and what follows
differ. "Strict check" is the deck of ``make antenna`` run on the lane's
own ``6_final.gds`` (the lane alone, without the chip's wire), which took
about 4.5 minutes at 2 to 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Diodes
     - Strict check, lane alone
     - Lane sign-off
   * - L15
     - before 493f5fe, not kept
     - before global routing, beside each input pin and each gate of an
       input net and each SRAM input (786), placed by the legalizer
     - 8 markers on one net, ``attr_data[56]``: ratio 204.5 from Metal4
       at the delay cell ``hold2980``, which the routing stage's repair
       had put between the pin and the gate; the net's two diodes lay 76
       and 86 um away and were joined through Metal4 and Metal5
     - not run to the end
   * - L16
     - 493f5fe
     - after global routing and its repairs, beside each gate of an input
       net and each SRAM input not driven by a tie cell (406), each in the
       site next to its gate, row neighbours pushed
     - no marker
     - slack fails: setup -0.021 ns, ``snap_objects[114]`` to
       ``u_attr/pin_addr[6]``
   * - L17
     - between 493f5fe and bee7310, not kept
     - before global routing and again after its repairs; the second
       round read every cell into its row twice and left 51 diodes to the
       legalizer
     - stopped in detailed routing
     - not run
   * - L18
     - bee7310
     - before global routing (405) and again after its repairs (65)
     - no marker
     - electrical fails: slew 0.781 ns against 0.595 ns on four BIST data
       pins of the SRAM, driven by a ``sg13g2_buf_1`` that the routing
       stage's repair had added; setup passes
   * - L19
     - 64de088
     - as L18, and a driver of four times the drive for each SRAM input
       over 0.45 ns in the placement estimate (that buffer, to
       ``sg13g2_buf_4``)
     - no marker
     - slack fails: setup -0.003 ns, ``snap_objects[47]`` to
       ``u_attr/pin_addr[2]``; the net from ``_48_`` to the register,
       240 um at the same places as in L14, read 44 fF against 27 fF
   * - L20
     - 21cd54f
     - as L19, with setup repaired again to a margin of 0.3 ns ahead of
       the second round (19 endpoints: 13 buffers, 51 cells upsized)
     - no marker
     - SIGNOFF PASS, 29 checks (``signoff_ingoda_lane_l20.txt``)

L20 is the lane of every chip layout below. Its routing stage put 250
diodes beside gates of input nets and 155 beside SRAM inputs before
global routing (129 SRAM inputs are driven by tie cells and got none), and
76 beside the gates that the repairs added afterwards: 481 in all, at most
6.42 um from their gate, and those of the SRAM 22.8 to 38.9 um from their
pin, below the SRAM's 20 um keep-out. The first round pushed 592 cells
along their rows and the second 446, by at most 1.44 um for each diode.
The router's own rounds added 3 diodes and a jumper. The flow's final
worst slack is 0.26 ns (L14: 0.24 ns), with no slew violation.

L20's sign-off, against L13's: setup +0.103 ns (L13 +0.098 ns), hold
+0.071 ns at the fast corner (+0.069 ns), IR drop 0.047%, 11,617 placed
cells (11,123), 183,735 um2 of cells, 77.1% utilization (76.5%); the
record check against L13's figures passed. The sign-off's own antenna
check passed on every build.

Chip builds
-----------

C23 is release 1.0's chip at commit 21cd54f on L20's views, from an
empty chip folder. Its routing stage put 456 diodes beside the FIFO
SRAMs' inputs after global routing (792 of their inputs are driven by tie
cells and got none), pushed 490 cells along their rows and found no SRAM
input over 0.45 ns. Global routing's own antenna repair put in 98 diodes.
Detailed routing ended with 0 violations; the router's antenna rounds
after it added 26 and then 8 diodes and left none in breach, and the
flow's antenna stage found nothing to do. The finished ``ingoda_chip.gds``
(seal ring and fill, density passed) was written at 04:04. ``make
antenna`` on it (14 threads, 04:05 to 04:26) passed: no marker in the
deck's 31 rules, where C22 had six nets over the limit.

C23 was signed off on 27 December with ``--record``, since its figures
move (``signoff_ingoda_chip_c23.txt``): SIGNOFF PASS, 30 checks, DRC with
the kit's extra rules included (0 violations; the DRC step alone took 2 h
35 min at 7 threads beside two layout runs). Against C20: setup +0.480 ns
(C20 +0.441 ns; worst in ``bist`` mode, ``u_spi/command[7]`` to
``spi_miso``, and +0.593 ns on the ``in_afull`` pin strobe), hold +0.056 ns
at the fast corner (+0.054 ns), IR drop 0.964% on VSS and 0.939% on VDD
(0.930% and 0.915%), power 144.73 mW (144.71 mW), 29,085 placed cells
(28,683) and 485,207 um2 of cells (483,178). Sign-off's own antenna check
passed, as on every build. Every own check of ``make own-checks``'s list
but the strict antenna check, which had passed on the same GDS the day
before, ran on C23 with its bad cases, one make at a time: all passed and
every bad case failed as expected (``own_checks_c23.txt``); flat timing across both levels read
setup +0.250 ns and hold +0.043 ns (fast), and the scan shift simulation
passed 4 patterns on 8 chains of 1,092 to 1,098 flops.

Releases 1.1 and 1.2 on C23
---------------------------

``make eco-layout`` and ``make eco-layout ECO=1.2`` build the two ECOs on
the chip with the diodes, each from the routed database before it, at 8
threads. Their syntheses came out as before (release 1.1's
``1_2_yosys.v`` acfd8dc30bd9, its ``eco_patch.json`` 881ad3c93b3b;
release 1.2's synthesis 1e61915d9799). The lane inside is L20's.

E8 (commit dc8ae11, 05:00 to 06:03) placed release 1.1's patch on C23:
259 gates, 19 registers, 3 far-input buffers, 25 fanout buffers and 19
hold delay cells (325 added), 73 gates swept, no start cell moved. 18 of
its 19 new registers went on leaves of the SPI domain's clock tree
(``clknet_4_*_0_u_core/spi_domain_clk``), whose ``core_clk`` arrival
through the SPI clock mux (2.781 to 2.794 ns) lay within 50 ps of the
register block's mean (2.783 ns). Routing ended with 0 violations; the
router's antenna round put in 137 diodes. The strict check on its GDS
passed (no marker in 31 rules, 06:16 to 06:37). Its sign-off failed
equivalence (18 registers' clocks differ from the synthesised netlist),
crossings (265 unlisted crossings from ``core_clk`` into ``spi_sclk``)
and gate-level simulation (``errors`` and ``band``: ``LINE_TARGET`` read
back wrong, no interrupt at the target); the run was stopped after the
power check (``signoff_ingoda_chip_eco_e8.txt``). E9 (06:03 to 06:51),
release 1.2 on E8, was routed and finished but not checked, since E8 was
wrong.

The ECO placement step now leaves out every leaf and peer register that a
clock other than ``core_clk`` reaches (commit 9d4f1da, doc/eco.rst,
"Clock").

E10 (commit 9d4f1da, 07:17 to 08:05) is release 1.1 on C23 with that
step: 12 leaves qualified, and the 19 registers went on ``core_clk``
leaves between 2.765 and 2.825 ns; 259 gates, 19 registers, 3 far-input
buffers, 25 fanout buffers and 10 hold delay cells (316 added), 73 gates
swept, no start cell moved. The router ended with 0 violations after its
antenna rounds (140 diodes, then 1). The ``[frozen]`` table of release
1.1's configuration was written again from E10's lists (73 removed cells,
19 new sinks). ``make antenna`` on its GDS passed: no marker in 31 rules.
The own checks (``eco_checks_e10.txt``) passed except flat timing, which
read setup -0.010 ns in ``bist`` mode at the slow corner, on the half-cycle
path from ``u_spi/command[7]`` to the falling-edge ``spi_miso`` register;
every bad case failed as expected. Sign-off's own reading of that path is
+0.030 ns. Its net from ``u_spi/_244_`` (an ``sg13g2_nor3_1`` at (1384.8,
1882.4) um) to the first of the four repeaters down to the south pad,
300 um away, read 52.8 fF after the ECO's new route, against 36.4 fF in
C23, where the same path had +0.480 ns in sign-off and +0.250 ns in flat
timing. E10's sign-off (``--record``, 08:05 to 10:50) gave SIGNOFF PASS,
31 checks (``signoff_ingoda_chip_eco_e10.txt``): setup +0.030 ns (that
``spi_miso`` path), hold +0.059 ns at the fast corner, IR drop 0.966%,
DRC with the kit's extra rules 0 (863 rules), goals with 316 cells added
against at most 688 and none moved, 29,469 placed cells, 489,206 um2.

E11 (commit 9d4f1da, 08:05 to 09:21) is release 1.2 on E10: 157 gates,
the ``last_taken`` register, 7 fanout buffers and 1 hold delay cell after
spreading (166 added), 148 gates swept, no start cell moved; one leaf
qualified against the 30 rewired registers' mean of 2.916 ns, and
``last_taken`` went on it at 2.906 ns. Its router ended with 0 violations after its antenna rounds (47
diodes, then 1). The ``[frozen]`` table of release 1.2's configuration was
written again from E11's lists (148 removed cells, 1 new sink). ``make
antenna`` on its GDS passed: no marker in 31 rules. The own checks
(``eco_checks_e11.txt``) passed except flat timing, which read hold
-0.013 ns at the fast corner in ``shift`` and ``bist`` modes, on the scan
path from the output FIFO's ``read_data[47]`` pin register, clocked
through the output domain's tree, into the scan input of the new
``last_taken``, which the step had spliced in after it with no delay cell;
every bad case failed as expected. Sign-off reads that path at +0.030 ns.
E11's sign-off (``--record``, from 09:22) had passed every check but DRC
when this record was written (28 checks, no failure; DRC, levels, goals
and record not yet run to the end), with setup +0.081 ns (the same
``spi_miso`` path in ``bist`` mode) and hold +0.030 ns at the fast corner;
its DRC, the long decks of the kit's extra rules, was still running, so
E11 is not signed off.

Times
-----

From 26 to 27 December 2026; the runs from C23's sign-off on ran on 27
December in one session, on the same machine and build folder.

=====================================================  ==============
Step                                                   UTC
=====================================================  ==============
L14 and C22 at 1c23d91, at lower priority              22:29 to 01:58
L15, and a chip on it stopped in its floorplan         22:32 to 23:20
L16, and a chip on it stopped in placement             23:19 to 00:10
L17, stopped in detailed routing                       00:09 to 00:15
L18, and a chip on it stopped in placement             00:15 to 00:52
L19, and a chip on it stopped in placement             00:52 to 01:35
L20                                                    01:35 to 02:00
C23, from synthesis to the finished GDS                02:00 to 04:04
strict check on C22 (4 threads, at lower priority)     02:10 to 02:41
strict check on C23 (14 threads)                       04:05 to 04:26
lane sign-off, L20 (5 threads)                         02:00 to 02:15
C23 sign-off with ``--record`` (7 threads)             05:00 to 07:35
E8, release 1.1 on C23                                 05:00 to 06:03
E9, release 1.2 on E8                                  06:03 to 06:51
strict check on E8 (4 threads)                         06:16 to 06:37
E8 sign-off (8 threads), stopped                       07:03 to 07:14
E10, release 1.1 on C23                                07:17 to 08:05
own checks on C23 with bad cases                       07:20 to 07:37
E10 sign-off with ``--record`` (6 threads)             08:05 to 10:50
strict check on E10 (3 threads)                        08:05 to 08:34
own checks on E10 with bad cases                       08:10 to 08:36
E11, release 1.2 on E10                                08:05 to 09:21
E11 sign-off with ``--record`` (8 threads)             09:22, not finished
strict check on E11 (3 threads)                        09:22 to 09:44
own checks on E11 with bad cases                       09:26 to 09:47
=====================================================  ==============
