L12, C20 and E4: release 1.1 from a fresh clone
================================================

L12 (lane), C20 (released chip) and E4 (the ECO chip of release 1.1) were
built from an empty build folder with ``make signoff`` in a fresh clone of
commit bf21b70 on a newly set-up machine: release 1.0's two levels to GDS,
then, side by side, the sign-off of the lane and of the released chip with
the own checks on its layout, and the ECO's layout (``make eco-layout``)
with its sign-off and the own checks on the ECO's layout (3 h 42 min,
05:40 to 09:23 UTC). Against 679c3ee, the commit that brought release 1.1
in, bf21b70 adds the ECO's figures to ``runs/signoff.csv`` (written by
E2's ``--record`` run, which the record check reads), the results
generator's 1.1 options, documents and records, and the Makefile's
``signoff`` target in two lines of work with the same steps. The flow's,
the ECO's and the sign-off configurations' inputs are those of 679c3ee.
Sign-off ran at 6 threads, the lane's flow at 6 and the chip's and the
ECO's at 8. A CI run shared the machine for the build's first 12 minutes,
and the release-bar runs below for its last 80.

=====================================  ==============
Step                                   UTC
=====================================  ==============
release 1.0 to GDS (``make layout``)   05:40 to 07:14
lane sign-off, L12                     07:14 to 07:20
released chip sign-off, C20            07:20 to 08:50
own checks on C20 with bad cases       08:50 to 09:12
ECO layout, E4 (``make eco-layout``)   07:14 to 07:51
ECO chip sign-off, E4                  07:51 to 09:11
own checks on E4 with bad cases        09:12 to 09:23
=====================================  ==============

Repeatability
-------------

Release 1.0's databases and netlists are byte-identical to those of C17,
C18 and C19 (``chip_route_8.rst``), so the release built the same on this
machine:

======================  ==============  ==============
File (SHA-1, first 12)  C19             C20
======================  ==============  ==============
``3_place.odb``         014ce176ec7e    014ce176ec7e
``4_cts.odb``           3c9d930b14e9    3c9d930b14e9
``5_2_route.odb``       e1280fd68aca    e1280fd68aca
``6_final.odb``         3b4a2a8bd022    3b4a2a8bd022
``6_final.v``           054266ca92ba    054266ca92ba
lane ``6_final.odb``    7bf6dd191a82    7bf6dd191a82
lane ``6_final.v``      745ef45ada22    745ef45ada22
======================  ==============  ==============

The ECO's files of E2 and E3 were not hashed, and their build folder is
gone with the old machine, so E4 is compared with E2 by its figures: the
patch added the same 313 cells (259 gates, 19 registers, 3 far-input
buffers, 25 fanout buffers, 7 delay cells), removed the same 74 and moved
none, and every sign-off figure below equals E2's. E4's hashes, for the
next build to compare with:

=================================  ==============
File (SHA-1, first 12)             E4
=================================  ==============
patched synthesis ``1_2_yosys.v``  acfd8dc30bd9
``eco_patch.json``                 881ad3c93b3b
``5_1_eco_place.odb``              c0a0352d9b02
``5_route.odb``, ``6_final.odb``   5f34759bab1f
``6_final.v``                      005dc75d2904
=================================  ==============

Sign-off
--------

Plain runs made by ``make signoff`` (``signoff_ingoda_lane.txt``,
``signoff_ingoda_chip_c20.txt``, ``signoff_ingoda_chip_eco_e4.txt``):

- L12: SIGNOFF PASS, 29 checks, record included.
- C20: SIGNOFF PASS, 31 checks, record included; DRC with the kit's extra
  rules (863 rules, 0 violations, 90 minutes of the run).
- E4: SIGNOFF PASS, 32 checks, frozen, goals and record included; DRC
  with the kit's extra rules (863 rules, 0 violations, 80 minutes of the
  run). Frozen: 313 cells added, 74 removed, 0 resized, 0 moved.

================================  ==========================  ==========================
Figure (sign-off)                 C20 (release 1.0)           E4 (release 1.1)
================================  ==========================  ==========================
Worst setup, slow                 +0.441 (registers +0.497)   +0.348
Worst hold, slow                  +0.136                      +0.125
Worst hold, fast                  +0.054                      +0.060
IR drop, VSS                      0.930%                      0.934%
Lane setup and hold               +0.098 and +0.069           the lane of L12
Power (typical, workload)         144.78 mW                   145.04 mW
Wire length, chip                 1,999,578 um                2,033,794 um
Endpoints under an exception      15,380                      15,456
================================  ==========================  ==========================

Own checks. On C20 every own check passed and every bad case failed as
expected: floorplan, utilization and macro pins, scan balance (8 complete
chains at each level), the scan shift simulation (4 patterns of 1,130
cycles through the eight chains), supply current, flat timing across both
levels (setup +0.198 ns, hold +0.037 ns), lane in chip, the latency check,
four-state, top layer and the unit testbench of ``regs`` (21 checks; 17
fail on release 1.0's ``regs``). On E4 ``make eco-checks eco-checks-bad``
passed every check (scan balance, scan order, the new registers in the
chains, the scan shift simulation through them, four-state, top layer,
flat timing with setup +0.198 ns and hold +0.051 ns, lane in chip,
density, supply current) and every bad case failed as expected.

Release bars. ``signoff run --release`` on the same build, each in its own
``--out`` folder:

- lane, ``build/signoff_release/ingoda_lane``: SIGNOFF PASS, 29 checks
  (``signoff_ingoda_lane_release.txt``);
- ECO chip, ``build/signoff_release_1.1/ingoda_chip``: SIGNOFF PASS, 32
  checks, frozen, goals and record included
  (``signoff_ingoda_chip_eco_release.txt``); its DRC ran without the kit's
  extra rules, which sign-off leaves out at the release bars for a design
  of over 10,000 cells;
- released chip, ``build/signoff_release/ingoda_chip``: SIGNOFF PASS, 31
  checks, record included (``signoff_ingoda_chip_release.txt``).

Both chips' release-bar DRC ran 591 rules and the plain runs 863, all
with 0 violations.

Hand-off. In the same clone after ``make signoff``, ``make handoff`` wrote
the 1.1 views from E4 and its sign-off into ``build/handoff_1.1`` (87
files, 368.8 MB, 2 minutes), and ``make handoff-1.0`` the release 1.0
views from C20 into ``build/handoff`` (87 files, 367.5 MB); each read
back its six Liberty views and found four lane instances in the chip's
netlist. ``doc/results_1.1.rst`` is written from E4's release-bar run
and the lane's (``make eco-results-doc``), and ``doc/results.rst`` from the
release-bar runs of C20 and L12 (``make results-doc``). The picture
``eco_area.png`` is E4's (``make eco-picture``).

Not run or not checked
----------------------

- E4's GDS was not compared with E2's, whose build is gone; the figures
  that sign-off reads from both layouts are equal.
- The release-bar runs shared the machine with ``make signoff``, at 4
  threads each.
