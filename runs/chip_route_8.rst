C19 and L11: release build, and C18 and L10 as its repeat
=========================================================

C19 (chip) and L11 (lane) were built from an empty build folder with
``make signoff`` in a fresh clone of commit 0c85620, the release commit:
both levels to GDS, the sign-off of each level, and every own check with
its bad case. The run took 218 minutes (16:18 to 19:56), beside a second
clean build, C18 and L10, of commit 1b6d226 in another clone and build
folder (214 minutes, 16:01 to 19:35). Both builds ran at the pinned thread
counts (lane 6, chip 8, sign-off 6), so each was slowed by the other and
neither time is that of a machine of its own (C17 took 176 minutes alone).

The flow's inputs are those of C17 (commit 15b6b76) in both. Commit
1b6d226 adds only documents and records to 15b6b76, with the renewed
``runs/signoff.csv``. Commit 0c85620 also changes the hand-off, which
``make signoff`` does not run: the chip's Liberty models now time
``out_clk_fwd`` from ``out_clk`` (doc/integration.rst, "Timing models";
doc/checks.rst, "Hand-off Liberty arcs"), and ``make ci`` gained that
check's bad case.

Repeatability
-------------

The three chip builds C17, C18 and C19 wrote the same databases:

======================  ==============  ==============  ==============
File (SHA-1, first 12)  C17             C18             C19
======================  ==============  ==============  ==============
``3_place.odb``         014ce176ec7e    014ce176ec7e    014ce176ec7e
``4_cts.odb``           3c9d930b14e9    3c9d930b14e9    3c9d930b14e9
``5_2_route.odb``       e1280fd68aca    e1280fd68aca    e1280fd68aca
``6_final.odb``         3b4a2a8bd022    3b4a2a8bd022    3b4a2a8bd022
``6_final.v``           054266ca92ba    054266ca92ba    054266ca92ba
lane ``6_final.odb``    7bf6dd191a82    7bf6dd191a82    7bf6dd191a82
lane ``6_final.v``      745ef45ada22    745ef45ada22    745ef45ada22
======================  ==============  ==============  ==============

The chip's GDS files (seal ring and fill included) differ as files, and
KLayout's layout comparison (``LayoutDiff``) finds C18's and C19's
identical to C17's, 397 cells each; the lane's GDS of L11 is identical to
L9's in the same way (199 cells). Sign-off's figures of C17, C18 and C19 are the
same at both levels but for the RTL simulation's run time. The hand-off
views of C19 equal those written from C17's build after the hand-off
change, file for file, but for the GDS and SPEF files, whose headers carry
a date, and the scan chain order file, whose header names the build.

Sign-off
--------

C19's plain run (``signoff_ingoda_chip_c19.txt``, and
``signoff_ingoda_lane.txt`` for L11): lane SIGNOFF PASS, 29 checks; chip
SIGNOFF PASS, 31 checks, the record check against ``runs/signoff.csv``
included, and DRC with the kit's extra rules (863 rules, 0 violations).
C18's plain run gave the same two verdicts with the same figures.

================================  ==============================
Figure (sign-off, C19)            Value
================================  ==============================
Worst setup, slow                 +0.441 (``in_afull`` strobe, ``bist``)
Worst setup between registers     +0.497
Worst hold, slow                  +0.136
Worst hold, fast                  +0.054
Lane setup and hold               +0.098 and +0.069
Antenna, DRC, router              0 nets, 0 violations, 0
IR drop, VDD and VSS              0.915% and 0.930%
Power (typical, workload)         144.78 mW
Cells placed, chip                28,683
Wire length, chip                 1,999,578 um
Endpoints under an exception      15,380 (recorded 15,380)
================================  ==============================

Own checks. Every one passes, and every bad case fails as expected, in
both runs. Flat timing across both levels: worst setup +0.198 ns (``func``
and ``bist``, slow), worst hold +0.037 ns (``shift`` and ``bist``, fast).
The scan shift simulation passes four patterns of 1,130 cycles through
the eight chains.

Release bars. ``signoff run --release`` on C19's build with the project at
0c85620 (``--out build/signoff_release/<level>``): lane SIGNOFF PASS, 29
checks (``signoff_ingoda_lane_release.txt``); chip SIGNOFF PASS, 31 checks, the record check included
(``signoff_ingoda_chip_release.txt``). At the release bars sign-off leaves
the kit's extra DRC rules out for a design of over 10,000 cells, so that
DRC ran 591 rules where the plain run ran 863.

Hand-off. ``make handoff`` on C19's build wrote 87 files (367.5 MB),
read back all six Liberty views, and found four lane instances in the
chip's netlist. ``doc/results.rst`` is written from the release run's
folder (``make results-doc``).
