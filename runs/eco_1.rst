E1 and E2: release 1.1's ECO on the released chip
=================================================

Both runs start from C19's routed chip (``6_final.odb`` of the release
build, commit 0c85620) and apply the line-target patch with
``make eco-layout`` (doc/eco.rst). The lane is L11's in both. They ran in
the release build's folder on this machine, not in a fresh clone.

Placement first
---------------

Before any routing the patch was judged on the placed database with
``signoff run signoff/ingoda_chip_eco.toml --only equiv,frozen -D
stage=5_1_eco_place`` and with the flow's placement estimate of the new
paths. Three rounds were needed:

- The first patch shared nets with the release that random values could
  not tell apart from the patched ones, and ``equiv`` failed on
  ``status[8]``, ``target_armed`` and ``spi_read_data[13:14]``. Shared nets
  are now proved over all values of their leaves, and the module's inputs
  are taken from their drivers, since the resizer swaps like pins of the
  gates that read them. ``equiv`` then passed.
- The patch's new loads on the ``bist_fail`` register, which also drives
  its pad, took 0.23 ns off that pin's output path in the estimate
  (+0.241 to +0.008 ns). Reads of drivers more than 200 um away now go
  through a buffer beside the driver, and the worst slack came back to
  +0.241 ns.
- With the clock leaves and scan links chosen, every new path had at least
  1.8 ns of setup and 0.10 ns of hold at the placement estimate, so
  routing started.

E1
--

E1 routed that placement (30 minutes of routing, 0 violations, 0
antenna violations) and signed off with everything but one item
passing: ``electrical`` failed on fanout.

::

    FAIL  electrical   19 of 28 items passed
        fail fanout/func/slow_1p08V_125C: 19 pins over; worst
          u_core/u_regs/place9100/X 23 (at most 8), u_core/u_regs/place9285/X 14 (at most 8)

The patch had hung its cones' inputs, resets and scan enables on nets
that were already near the limit of 8. The run was stopped during DRC.
For E2 ``eco/place.tcl`` keeps every net within the limit: new loads go
behind buffers where a net would pass it, and resets and scan enables come
from the nearest net with room. The same change showed a fault in the
script: a loop index had overwritten the table of start places, so the
legalizer moved 241 start cells and the script's own count of moved cells
read 0. Sign-off's ``frozen`` check caught it on the placed database, and
E2 was placed again with the table intact.

E2
--

E2 is release 1.1's layout. The placement added 313 cells (259 gates, 19
registers, 3 far-input buffers, 25 fanout buffers and 7 delay cells for
hold), removed 74 and moved none. The 19 new registers sit on 17 leaves of
the plain ``core_clk`` tree whose arrivals (2.797 to 2.852 ns, on the
placement estimate) lie 12 ps below to 43 ps above the block's mean of
2.809 ns at the slow corner. The route took out all
27,247 signal wires and routed again: 13,715 violations after the first
pass, 0 after the twelfth, then 99 diodes and one more in the antenna
rounds, and 0 antenna violations at the end.

Sign-off of E2 at the release bars (``signoff_ingoda_chip_eco_release.txt``)
gave SIGNOFF PASS, 32 checks, the frozen table and the record included:

::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        57 of 57 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS ingoda_chip_eco: 32 passed; not applicable: rebuilt, faults

================================  ==============  ==============
Figure (sign-off)                 C19 (1.0)       E2 (1.1)
================================  ==============  ==============
Worst setup, slow                 +0.441          +0.348
Worst setup between registers     +0.497          +0.348
Worst hold, slow                  +0.136          +0.125
Worst hold, fast                  +0.054          +0.060
Cells (placed)                    28,683          29,022
Standard-cell area (um2)          483,178         486,898
Wire length (um)                  1,999,578       2,033,794
Workload power (mW)               144.78          145.04
IR drop VDD / VSS                 0.915% / 0.930% 0.920% / 0.934%
Cells added / removed / moved                     313 / 74 / 0
Nets routed anew                                  16,452
================================  ==============  ==============

The own checks on E2's layout (``make eco-checks``, logs in
``build/eco/checks``) all passed, and their bad cases failed as expected:
scan balance (1,092 to 1,110 flops a chain, 1.6%), the check that every
new register is a scan flop in exactly one chain (18 in chain 6, one in
chain 5), the scan shift simulation through the new flops, the four-state
simulation of the patched RTL, the top layer, flat timing across both
levels (worst setup +0.198 ns, hold +0.051 ns), the lane in the chip,
density and supply current.

The plain run of E2 (``signoff_ingoda_chip_eco_e2.txt``), made with
``--record`` to write the ECO's figures into ``runs/signoff.csv``, gave
SIGNOFF PASS, 31 checks, with DRC on the kit's extra rules as well (863
rules, 0 violations, 88 minutes); its record check is not applicable in a
recording run. ``make eco-handoff`` wrote every 1.1 view from E2 (87
files, 368.8 MB).

Repeat from a fresh clone
-------------------------

E3 repeated the ECO part from committed files: a fresh clone of commit
b4407f9, with a build folder that held only copies of C19's platform,
lane and chip results, ran ``make eco-layout`` (55 minutes beside a CI
run). Its patched synthesis, ``eco_patch.json``, list of removed cells,
``5_1_eco_place.odb``, ``5_route.odb``, ``6_final.odb`` and ``6_final.v``
are byte-identical to E2's, and its finished GDS is identical to E2's by
KLayout's layout comparison (397 cells). Sign-off was not run on E3.

Not run or not checked
----------------------

- E1's DRC, levels and goals did not run, because the run was stopped.
- E2 was built in the release build's folder. After the stamp inputs of
  the ECO's steps were reorganised, the stamps of its synthesis, placement
  and route were written for the outputs at hand, which had been built
  from those inputs; E3, which rebuilt them from the committed files,
  gave the same databases.
- No fresh clone had run the whole ``make signoff`` with release 1.1 in
  it when E2 was recorded; run E4 did so later (``release_1_1.rst``).
- The full reroute moves paths that the ECO does not touch. E2's worst
  setup path runs inside the formatter (``head[0]`` to ``length_ok[11]``),
  whose wires the router laid again.
