E6 and E7: release 1.2, the output soft reset mend
====================================================

Release 1.2 makes the output soft reset lose only what the output FIFO
held (doc/eco.rst, "Release 1.2"). It was built on a newly set-up machine
in an empty build folder. ``make layout`` built release 1.0 (L13, C21) at
commit 1c09f50, whose release 1.0 inputs are those of bf21b70. ``make
eco-layout ECO=1.2`` then built release 1.1's layout first (E5) and
release 1.2's (E6) with the scripts of commit 5b2f37f, and again (E7) at
commit 1b86e65, which adds release 1.2's own placement step. The sign-off and own-check commands
were those of ``make signoff``'s steps, started one by one as the layouts
came out, not ``make signoff`` itself. Sign-off ran at 5 to 8 threads,
the lane's flow at 6 and the chip's and the ECOs' at 8.

=====================================================  ==============
Step                                                   UTC
=====================================================  ==============
release 1.0 to GDS (``make layout``), L13 and C21      17:00 to 18:22
lane sign-off, L13                                     17:17 to 17:22
released chip sign-off, C21                            18:27 to 19:50
release 1.1's layout, E5                               18:27 to 18:50
release 1.2's layout, E6                               18:50 to 19:16
E6 sign-off, stopped once its slack check failed       19:19 to 19:27
release 1.2's layout, E7                               19:30 to 19:59
E7 sign-off with ``--record``                          20:01 to 21:33
own checks on E7 with bad cases                        20:08 to 20:26
E7 at the release bars, first run (record failed)      20:51 to 21:21
E7 at the release bars                                 21:34 to 22:02
lane at the release bars, L13                          21:38 to 21:46
=====================================================  ==============

Repeatability
-------------

Release 1.0 and release 1.1 built byte for byte as before, so their
sign-off by runs C20 and E4 (``release_1_1.rst``) holds for C21 and E5:

=================================  ==============  ==============
File (SHA-1, first 12)             before          this build
=================================  ==============  ==============
C ``3_place.odb``                  014ce176ec7e    014ce176ec7e
C ``4_cts.odb``                    3c9d930b14e9    3c9d930b14e9
C ``5_2_route.odb``                e1280fd68aca    e1280fd68aca
C ``6_final.odb``                  3b4a2a8bd022    3b4a2a8bd022
C ``6_final.v``                    054266ca92ba    054266ca92ba
L ``6_final.odb``                  7bf6dd191a82    7bf6dd191a82
L ``6_final.v``                    745ef45ada22    745ef45ada22
E synthesis ``1_2_yosys.v``        acfd8dc30bd9    acfd8dc30bd9
E ``eco_patch.json``               881ad3c93b3b    881ad3c93b3b
E ``5_1_eco_place.odb``            c0a0352d9b02    c0a0352d9b02
E ``5_route.odb``, ``6_final``     5f34759bab1f    5f34759bab1f
E ``6_final.v``                    005dc75d2904    005dc75d2904
=================================  ==============  ==============

C is the released chip (C20 against C21), L the lane (L12 against L13)
and E release 1.1 (E4 against E5). E5 was placed with the ECO placement
script of this commit, which gained the clock-peer setting and the check
for a ``CLK`` pin, and came out the same. L13 and C21 were signed off
again: SIGNOFF PASS, 29 and 31 checks, with the figures of L12 and C20
(setup +0.441 ns, hold +0.054 ns on the chip). E5 was not signed off
again, and the own checks ran on none of the three, except the chain
order file of E5, which release 1.2's bad scan case reads.

E6: the first routed build
--------------------------

E6 placed the patch with the shared step alone. Its sign-off passed the
lock, design, size, structure, equivalence, crossings, frozen, antenna,
grid, parasitics, electrical, corners, placement, routing and bench
checks, and failed ``slack``::

    fail setup/func/slow_1p08V_125C: -0.61526 ns (at least 0),
      u_core/u_formatter/record_same$_DFFE_PN0P_/Q to u_core/u_out_fifo/full$_DFF_PN1_/D
    fail setup/bist/slow_1p08V_125C: -0.61526 ns (at least 0), the same path

The run was stopped there. On the path the formatter's ``write_accept``
gate at (1632.5, 1863.5) um drove a far-input buffer placed 289 um away
(Manhattan) at (1792.8, 1992.1), whose output came back to the first new gate,
``eco_211``, beside ``write_accept``, and that gate drove 124 fF towards
the write-side registers at about (1815 to 2000, 1990 to 2015) um::

    u_core/u_out_fifo/_199_/Y (sg13g2_nor2b_2)              0.7371    6.4125
    u_core/u_out_fifo/eco_isolate_0/X (sg13g2_buf_2)       0.5105    6.9230
    u_core/u_out_fifo/eco_211/Y (sg13g2_nand2_2)           0.6488    7.5718
    u_core/u_out_fifo/eco_fanout_1/X (sg13g2_buf_2)        0.4052    7.9770

The same path had +1.269 ns in C21. The placement estimate of the ECO
step read +0.170 ns on it.

E7: release 1.2
---------------

E7 adds ``eco/place_relax.tcl`` after the shared step: the far-input
buffer on ``write_accept`` is taken out, the 164 new gates and fanout
buffers are spread over ten passes, and hold is checked again. The
placement estimate of the path rose to +1.369 ns, and one more delay cell
went in for hold. The patch added 157 gates, ``last_taken``, 7 fanout
buffers and 2 delay cells (167 cells), swept 148 gates and moved no start
cell. Detailed routing ended with no violation, and the first antenna
round found none. At sign-off the path
from ``record_same`` to ``full`` has +1.172 ns.

Sign-off. The plain run (``signoff_ingoda_chip_1_2_e7.txt``), with
``--record``, gave SIGNOFF PASS, 31 checks, and wrote release 1.2's
figures into ``signoff.csv``; its record check had nothing to compare
with. DRC ran the kit's extra rules (863 rules, 0 violations, 91 minutes
of the run). Frozen: 167 cells added, 148 removed, 0 resized, 0 moved, and
15,874 nets routed again.

================================  ==========================  ==========================
Figure (sign-off)                 E4 (release 1.1)            E7 (release 1.2)
================================  ==========================  ==========================
Worst setup, slow                 +0.348                      +0.223
Worst hold, slow                  +0.125                      +0.083
Worst hold, fast                  +0.060                      +0.051
``record_same`` to ``full``       not kept (C21: +1.269)      +1.172
IR drop, VDD and VSS              0.92% and 0.934%            0.917% and 0.934%
Power (typical, workload)         145.04 mW                   145.01 mW
Wire length, chip                 2,033,794 um                2,037,142 um
Placed cells, chip level          29,022                      29,091
Endpoints under an exception      15,456                      15,468
================================  ==========================  ==========================

E7's worst setup path runs inside the formatter, from ``head[0]`` to
``length_ok[11]``, the same path as C21's worst in ``func`` (+0.497 ns
there, from ``head[1]``). The ECO does not change that logic, but it
routes the whole chip again, and the formatter sits beside the output
FIFO's write side, where the new cells went. The worst fast-corner hold
is on an SRAM address pin of the output FIFO, as in C21 (+0.054 ns
there).

Release bars. ``signoff run --release`` on the same build, each in its
own ``--out`` folder:

- E7, ``build/signoff_release_1.2/ingoda_chip``: a first run, started
  beside the plain run before its ``--record`` had written release 1.2's
  figures, passed 31 checks and failed the record check
  (``signoff_ingoda_chip_1_2_release_first.txt``). Run again once the
  figures were written: SIGNOFF PASS, 32 checks, record included
  (``signoff_ingoda_chip_1_2_release.txt``). Its DRC ran 591 rules, since
  sign-off leaves out the kit's extra rules at the release bars for a
  design of over 10,000 cells.
- lane, ``build/signoff_release/ingoda_lane`` (L13): SIGNOFF PASS, 29
  checks (``signoff_ingoda_lane_l13_release.txt``).

Hand-off. ``make handoff`` wrote the 1.2 views from E7 and its plain
sign-off into ``build/handoff_1.2`` (87 files, 369.8 MB, 3 minutes), and
``doc/results_1.2.rst`` is written from the two release-bar runs (``make
eco-results-doc ECO=1.2``).

Own checks. ``make eco-checks eco-checks-bad ECO=1.2`` passed every check
and every bad case failed as expected:

==================  ======  ====================================  ======
Check               Result  Bad case                              Result
==================  ======  ====================================  ======
``scan-balance``    pass    ``scan-balance-bad-chip``             fails
``scan-order``      pass
``eco-scan-flops``  pass    ``eco-scan-flops-bad`` (E5's chains)  fails
``scan-shift``      pass    ``scan-shift-bad``                    fails
``fourstate``       pass    ``fourstate-bad``                     fails
``top-layer``       pass    ``top-layer-bad``                     fails
``flat-timing``     pass    ``flat-timing-bad``                   fails
``lane-in-chip``    pass    ``lane-in-chip-bad``                  fails
``gds-density``     pass
``supply-current``  pass
==================  ======  ====================================  ======

The scan chains are as in E5 except chain 3, which holds ``last_taken``
and grows from 1,092 to 1,093 flops. Flat timing across both levels on
E7's sign-off extraction:

======  ======  =========  ========  ==========  =========
Mode    Corner  Setup WNS  Hold WNS  Lane setup  Lane hold
======  ======  =========  ========  ==========  =========
func    slow    +0.113     +0.072    +1.134      +0.603
func    fast    +3.872     +0.041    +5.541      +0.147
shift   slow    +16.186    +0.032    +17.995     +0.603
shift   fast    +18.552    +0.041    +19.079     +0.147
bist    slow    +0.113     +0.031    +1.134      +0.476
bist    fast    +2.802     +0.041    +5.541      +0.147
======  ======  =========  ========  ==========  =========

TNS is 0 in every session.

The worst flat setup path, +0.113 ns, runs inside the formatter (``head``
to ``length_ok``), which the ECO does not change but routes again.

Files of E7, for the next build to compare with:

=================================  ==============
File (SHA-1, first 12)             E7
=================================  ==============
patched synthesis ``1_2_yosys.v``  1e61915d9799
``eco_patch.json``                 016e1065e1cf
``5_1_eco_place.odb``              9224fe32e93e
``5_route.odb``, ``6_final.odb``   6fc04e99733a
``6_final.v``                      4cafbe473f80
``ingoda_chip.gds``                99b5e0fee862
=================================  ==============

The picture ``eco_area_1_2.png`` is E7's (``make eco-picture ECO=1.2``):
217 new cells, the 167 of the patch and the router's 50 antenna diodes.

Not run or not checked
----------------------

- ``make signoff`` did not run as one target with release 1.2's steps in
  it; its steps were run by hand, in the order that the target gives
  them, apart from the own checks of C21 and E5, which did not run.
- E5 was not signed off again. It equals E4 byte for byte in every file
  hashed above, and E4's sign-off (``release_1_1.rst``) stands for it.
- E6's sign-off was stopped after its slack check failed, so its DRC,
  LVS, IR drop and later checks did not run, and its record was not
  written.
- The first release-bar run of E7 ran beside the plain run, whose
  ``--record`` had not yet written release 1.2's figures, and failed
  only its record check (``runs/signoff.csv has no row for
  ingoda_chip_1_2``); every other check passed (31). It was run again
  once the figures were written (above).
- E7's GDS was not compared with another build's; its hash is above.
