# Ingoda-RIP

Ingoda-RIP is a printer raster controller's span-list transparency
flattener: the host streams the objects and spans of each band over a
16-bit input link, and the chip composites every run of overlapping
objects in paint order (source-over on 8-bit CMYK and alpha, with nested
transparency groups) and sends 48-bit run-length records to the print
engine. It is a full chip in IHP SG13G2 at 117.5 MHz: a 72-pad ring, four
compositing lanes hardened as one partition (`ingoda_lane`), eight SRAMs,
SPI control, scan and memory BIST.

![Release 1.0's chip with the antenna diodes, after routing (run C23)](runs/ingoda_chip_c23.png)

![Release 1.1's cells in the register block, highlighted (run E4)](runs/eco_area.png)

![Release 1.2's cells in the output FIFO's write side, highlighted (run E7)](runs/eco_area_1_2.png)

## Antennas in the GDS

Release 1.0's released layout (C20 in the table below) breaks the kit's
antenna rule, read strictly, on nets into gates inside the lanes, which
neither the router's antenna check nor sign-off's can see, since both read
the LEF views; releases 1.1 and 1.2 as released (E4, E7), routed again on
it, were not measured here. `make antenna` (`mk/antenna.mk`) measures it: it runs the
kit's antenna deck on the finished GDS in a stricter copy, written at run
time, that counts a diode only from the layer whose metal joins it to the
gate, and fails on any marker. On release 1.0's layout as released (run
C22, byte-identical to C20 and C21) it failed with six nets, ratios
716.6, 694.6, 629.4, 311.9, 298.6 (from Metal4) and 200.3 (from Metal3)
against the limit of 200 (`runs/antenna_diodes.rst`). Its bad case
(`make antenna-bad`, in `make ci`) must mark a bare gate and a gate whose
diode joins only through Metal2, and not a gate with its diode on its
Metal1 plate; the kit's deck as installed passes the second of these.

The flow now puts an antenna diode in the site beside each gate of a lane
input inside the lane, and beside each SRAM input that no tie cell drives,
at both levels (floorplan notes, "Antenna diodes beside the gates").
`make layout` and `make eco-layout` build every release's layout with
them. State of those layouts (figures from the runs named, at the commits
given in `runs/antenna_diodes.rst`):

| Layout | Release | Strict antenna check | Sign-off | Own checks |
|---|---|---|---|---|
| L20 (lane) | all | no marker (lane alone) | SIGNOFF PASS, 29 checks: setup +0.103 ns, hold +0.071 ns, IR 0.047% (`runs/signoff_ingoda_lane_l20.txt`) | lane side of the chip's checks, all pass |
| C23 (chip) | 1.0 | no marker | SIGNOFF PASS, 30 checks: setup +0.480 ns, hold +0.056 ns, IR 0.964%, DRC 0 with the kit's extra rules (`runs/signoff_ingoda_chip_c23.txt`) | all pass, every bad case fails as expected (`runs/own_checks_c23.txt`) |
| E10 (chip, ECO on C23) | 1.1 | no marker | SIGNOFF PASS, 31 checks: setup +0.030 ns, hold +0.059 ns, IR 0.966%, DRC 0 with the kit's extra rules, 316 cells added, none moved (`runs/signoff_ingoda_chip_eco_e10.txt`) | all pass but flat timing (setup -0.010 ns); every bad case fails as expected (`runs/eco_checks_e10.txt`) |
| E11 (chip, ECO on E10) | 1.2 | no marker | not finished: 28 checks passed, none failed, setup +0.081 ns, hold +0.030 ns; DRC and the checks after it were still running when these figures were written | all pass but flat timing (hold -0.013 ns); every bad case fails as expected (`runs/eco_checks_e11.txt`) |

E8 and E9, the first builds of releases 1.1 and 1.2 on C23, were built
with an ECO placement step that could take a clock leaf of the SPI
domain; E8's sign-off failed on it (`runs/antenna_diodes.rst`). E10 and
E11 were built with the step as it is now (doc/eco.rst, "Clock").

## Releases

| Release | Commit | Change | Runs | State |
|---|---|---|---|---|
| 1.0 | 0c85620 | First release: both levels from `rtl/` to GDS with `make layout` | L11 (lane), C19 (chip); rebuilt equal as L12 and C20; with the antenna diodes L20 and C23 (commit 21cd54f) | C20 signed off, breaks the strict antenna reading (six nets); C23 signed off, no marker (above) |
| 1.1 | bf21b70 | Line-target interrupt (`LINE_TARGET`, `REVISION`, `STATUS` and `IRQ_ENABLE` bit 8), made as a functional ECO on release 1.0's routed chip (doc/eco.rst); the design's inputs are those of 679c3ee | E4 (chip), with L12's lane; rebuilt equal as E5; with the antenna diodes E10 on C23 | E4 signed off, not measured by the strict antenna reading; E10: signed off, no antenna marker, flat timing misses setup by 0.010 ns |
| 1.2 | 1b86e65 | An output soft reset loses only what the output FIFO held (`out_fifo`), made as a functional ECO on release 1.1's routed chip (doc/eco.rst, "Release 1.2") | E7 (chip), with L13's lane; with the antenna diodes E11 on E10 | E7 signed off, not measured by the strict antenna reading; E11: built, no antenna marker, not signed off (DRC not finished), flat timing misses hold by 0.013 ns |

Release 1.2 is **signed off** (SIGNOFF PASS in the plain run, run E7,
`runs/release_1_2.rst`). It mends the output soft reset, which in
releases 1.0 and 1.1 could lose the record open at the reset and every
run that merged into it afterwards (interface specification, "Resets").
The RTL change is `eco/out_reset.patch` to `out_fifo`, its bench case is
`eco/out_reset_tb.patch` in the `soft_resets` run, and the layout is a
scripted ECO on release 1.1's routed database (`make eco-layout ECO=1.2`,
doc/eco.rst, "Release 1.2"). Its figures come from one build on a newly
set-up machine, from an empty build folder: release 1.0 (L13, C21, built
at 1c09f50) and release 1.1 (E5) rebuilt byte-identical to L12, C20 and
E4, and release 1.2's layout E7 was built on E5 at commit 1b86e65. The
sign-off and own-check commands were those of `make signoff`'s steps,
started one at a time.

- The patch added 157 gates, the `last_taken` scan register, 7 fanout
  buffers and 2 hold delay cells (167 cells, at most 334 by the plan),
  swept 148 gates of release 1.1's write-pointer logic and moved no start
  cell. The chip was routed again (0 violations, 0 antenna violations)
  and finished as in release 1.0. The first build, E6, missed setup by
  0.615 ns on the path from the formatter's `record_same` to the FIFO's
  `full`, because the new gates had gathered at one end of that path;
  release 1.2's placement step now spreads them along it (+1.172 ns).
- The plain run of E7 gave SIGNOFF PASS, 31 checks
  (`runs/signoff_ingoda_chip_1_2_e7.txt`): frozen (ports, pins, pin
  order, outline, placement and clock tree against E5, with the 148
  removed cells and the new sink listed), goals, equivalence with the
  patched synthesis, the RTL comparison, bench (the new case included),
  gate-level simulation, coverage, mutants, timing in all three modes at
  every corner (setup +0.223 ns, hold +0.051 ns), DRC with the kit's
  extra rules (863 rules, 0 violations), LVS, antenna, IR drop (0.93%)
  and power (145.01 mW). It wrote release 1.2's figures into
  `runs/signoff.csv` (`--record`).
- `signoff run signoff/ingoda_chip_1_2.toml --release` gave SIGNOFF
  PASS, 32 checks, record included
  (`runs/signoff_ingoda_chip_1_2_release.txt`); its DRC ran 591 rules,
  since sign-off leaves out the kit's extra rules at the release bars
  above 10,000 cells. A first release-bar run, started before the plain
  run had written the record, failed only its record check
  (`runs/signoff_ingoda_chip_1_2_release_first.txt`). The lane's
  release-bar run in the same build (L13) gave SIGNOFF PASS, 29 checks.
- Every own check passed on E7 and every bad case failed as expected
  (`make eco-checks eco-checks-bad ECO=1.2`): scan balance, the new
  register in chain 3 (1,093 flops), the scan shift simulation, four-state,
  top layer, flat timing (setup +0.113 ns, hold +0.031 ns), lane in chip,
  density and supply current.
- `make handoff` wrote every 1.2 view from E7 and its sign-off into
  `build/handoff_1.2/` (87 files, 369.8 MB). `doc/results_1.2.rst` is
  written from E7's and L13's release-bar runs (`make eco-results-doc
  ECO=1.2`).
- In the same build C21 and L13 gave SIGNOFF PASS again (31 and 29
  checks, `runs/signoff_ingoda_chip_c21.txt`,
  `runs/signoff_ingoda_lane_l13.txt`) with C20's and L12's figures. E5
  was not signed off again; it equals E4 byte for byte.

Releases 1.0 and 1.1 are **signed off**: SIGNOFF PASS in the plain runs
and with the release bars. Their figures below are those of one run: a
fresh clone of commit bf21b70 with an empty build folder, on a newly
set-up machine, ran `make signoff` to the end in 3 h 42 min (runs L12,
C20 and E4, `runs/release_1_1.rst`). Against 679c3ee, the commit that brought
release 1.1 in, bf21b70 adds the ECO's recorded figures, documents and
records, and runs the Makefile's `signoff` steps in two lines side by
side; the design's, flow's and sign-off configurations' inputs are
679c3ee's.

Release 1.0. The RTL is frozen at commit aac7c90 (doc/spec.rst, "RTL
freeze and outline"), and the release commit is 0c85620, whose clean
build C19/L11 (`runs/chip_route_8.rst`) signed off in the same way.

- C20 and L12 are byte-identical to C19 and L11 in every stage database
  and netlist, so the release repeats on a new machine.
- The lane (run L12) gave SIGNOFF PASS, 29 checks
  (`runs/signoff_ingoda_lane.txt`), and the chip (run C20) SIGNOFF PASS,
  31 checks, the record check included (`runs/signoff_ingoda_chip_c20.txt`):
  every timing item in every mode and corner (setup +0.441 ns, hold
  +0.054 ns), antenna, DRC (863 rules, 0 violations), LVS, IR drop,
  power, equivalence, the RTL comparison, crossings, gate-level
  simulation, bench, coverage, mutants, goals, levels and record.
- Every own check passed and every bad case failed as expected, flat
  timing across both levels included (worst hold +0.037 ns).
- `signoff run --release` on the same build gave SIGNOFF PASS on both
  levels (`runs/signoff_ingoda_lane_release.txt`,
  `runs/signoff_ingoda_chip_release.txt`). At the release bars sign-off
  leaves out the kit's extra DRC rules on a design of over 10,000 cells,
  so the release runs' chip DRC ran 591 rules; the plain runs ran 863,
  with 0 violations as well. `doc/results.rst` is written from C20's
  release run; every figure in it equals C19's.
- `make handoff-1.0` then built every release 1.0 view (87 files, 367.5 MB).

Release 1.1 leaves `rtl/`, `tb/`, `constraints/` and `flow/` as release
1.0 has them. Since the antenna diodes (commit 493f5fe and after), `make
layout` builds release 1.0's design with them (runs L20 and C23), and no
longer the released layout C20, and `make eco-layout` builds release 1.1
on C23 (run E10), not on C20. Its RTL and
bench changes are patches in `eco/`, applied to a copy under
`build/eco/src`, and its layout is a scripted ECO on release 1.0's routed
database (`make eco-layout`, doc/eco.rst, `runs/eco_1.rst`):

- Run E4 added the patch's 259 gates and 19 scan registers, 3 buffers
  beside far drivers, 25 fanout buffers and 7 hold delay cells (313
  cells), swept 74 gates of the old read multiplexer, and moved no start
  cell. The chip was then routed again (0 violations, 0 antenna
  violations) and finished as in the release. Run E2, the first build of
  the same ECO on C19, gave the same cells and the same figures.
- The plain run of E4 in `make signoff` gave SIGNOFF PASS, 32 checks
  (`runs/signoff_ingoda_chip_eco_e4.txt`), DRC with the kit's extra rules
  (863 rules, 0 violations) and the record check against the figures
  that E2 wrote into `runs/signoff.csv` included.
- `signoff run signoff/ingoda_chip_eco.toml --release` gave SIGNOFF PASS,
  32 checks (`runs/signoff_ingoda_chip_eco_release.txt`): the frozen
  table (ports, pins, pin order, outline, placement and clock tree, with
  the 74 removed cells and the 19 new sinks listed), goals (no cell
  moved, 313 cells added against at most 688), equivalence with the
  patched synthesis, the RTL comparison, bench, gate-level simulation,
  coverage, mutants, timing in all three modes at every corner (setup
  +0.348 ns, hold +0.060 ns), DRC at the release bars, LVS, antenna, IR
  drop and record.
- Every own check passed on the ECO's layout and every bad case failed as
  expected (`make eco-checks eco-checks-bad`): scan balance (1,092 to
  1,110 flops a chain), the new registers in the chains, the scan shift
  simulation, four-state, top layer, flat timing (setup +0.198 ns, hold
  +0.051 ns), lane in chip, density and supply current. The unit
  testbench of `regs` passes 21 checks and fails 17 on release 1.0's
  `regs`. `doc/results_1.1.rst` is written from E4's release-bar run.
- `make handoff` then wrote every 1.1 view from E4 and its sign-off into
  `build/handoff_1.1/` (87
  files, 368.8 MB), with the chain order file from the ECO's
  netlist.

## Targets

Figures of release 1.0 from runs L12 and C20 (commit bf21b70), which
equal L11 and C19 of the release commit 0c85620, unless the row names
another run. Release 1.1's are in `runs/release_1_1.rst` and
`doc/results_1.1.rst` (run E4), and release 1.2's in
`runs/release_1_2.rst` and `doc/results_1.2.rst` (run E7). The layouts
with the antenna diodes are summed up in "Antennas in the GDS" above;
against C20, C23 reads setup +0.480 ns, hold +0.056 ns (fast), IR drop
0.964% and 29,085 placed cells (`runs/signoff_ingoda_chip_c23.txt`).

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, slow corner | 8.51 ns | lane +0.098 ns (all modes); chip +0.441 ns in every mode, test-mode pin strobes included (worst: `in_afull` in `bist`; registers +0.497 ns) | sign-off, runs L12 and C20 |
| Hold at slow and fast | 0 | lane +0.069 ns (fast); chip +0.136 ns (slow) and +0.054 ns (fast) | sign-off, runs L12 and C20 |
| Cycles per run, 16 objects | 4.0 | 4.000 | bench `workload` |
| Grouped runs | reported | 7.593 cycles per run | bench `grouped` |
| Edge latency | 21 cycles | 21 at the pins, an upper bound that holds 3 cycles of output-link wait; 18 in the pipeline (`make latency`) | bench `latency` |
| Memory test cycles | 12,000 | 5,130 | bench `bist` |
| Mutants | 85% and 70% | chip 27 of 30 (90%), 20 of 20 (100%); lane 27 of 30 (90%), 16 of 20 (80%) | sign-off, runs C20 and L12 |
| Coverage, lines and branches | 90% | chip 99.8% and 99.8%; lane 99.6% and 99.4% | sign-off, runs C20 and L12 |
| Starting utilization | 56% | 56.02% (floorplan check) and 55.82% (`make utilization`, which counts tie cells as synthesized) | doc/floorplan.rst |
| Standard cells | about 30,000 | 56,825 at LANES = 4 over both levels (sign-off's count); 28,683 at the chip level once routed | doc/spec.rst, run C20 |
| Die area | at most 7,316,000 um2 | 7,315,943 um2 (2704.80 um square) | sign-off goals, run C20 |
| Static IR drop | 1% lane, 2% chip | lane 0.047% (VDD), 0.045% (VSS); chip 0.915% (VDD), 0.930% (VSS) | sign-off, runs L12 and C20 |
| Scan chains within 5% | 5% | 1,092 to 1,098 flops, 0.55% | `make scan-balance`, run C20 |
| DRC, LVS, antennas | clean | lane clean; chip DRC 0 (the lanes as black boxes, `make lane-in-chip` holding their copy to the lane's GDS), LVS, antennas 0 nets in sign-off; antennas in the GDS read strictly (`make antenna`): 6 nets over the limit on the released layout (C22, equal to C20), none on the layout with the diodes (C23, which signs off with DRC, LVS and antennas clean) | runs L12 and C20; C22 and C23 |
| Signal routing on Metal1 to Metal5 | no signal wire above Metal5 | chip: 27,372 nets, none above Metal5, 50 port pins on bond pads; lane: sign-off routing passes | `make top-layer` (chip), sign-off routing (lane) |
| Gate-level simulation | passes | lane and chip, every item | sign-off, runs L12 and C20 |

## Closed and open

Closed:
- Specification, interface, floorplan, verification plan, test and
  integration notes and the design review table in `doc/`, with every
  review case answered by its test or run.
- Full RTL of every unit at full size, the reference model and the
  self-checking chip testbench; all twelve runs pass, and coverage and
  mutants pass, all in CI.
- RTL freeze, and the chip outline derived from the frozen netlist at 56%.
- Both levels to GDS from an empty build folder with one `make signoff`,
  SIGNOFF PASS at both levels and every own check passing: at the
  release commit (runs L11 and C19) and again with release 1.1 at
  bf21b70 (runs L12 and C20), and `make handoff-1.0` after it.
- Antennas: after the router's diode rounds, a flow stage gives each gate
  still in breach a stronger drive and routes its nets again; on C17 two
  rounds left none (`runs/antenna_eco_trial.rst`, `runs/chip_route_7.rst`).
- Hold on the synchronizers' first stages in the test modes, which the
  flat timing of C16 missed by 0.017 ns, now keeps a 0.15 ns margin in the
  flow (floorplan clock notes).
- Repeatable builds: at their pinned thread counts both levels build byte
  for byte the same (`runs/route_repeat.rst`; L9 equals L8, and C17, C18
  and C19 are equal, `runs/chip_route_8.rst`), and C20 and L12, built on
  a new machine, equal them (`runs/release_1_1.rst`), as do C21, L13 and
  release 1.1's E5 on another (`runs/release_1_2.rst`).
- The flow times both corners in one session; that reads every slack as
  sign-off does except the forwarded clock's, which the flow therefore
  leaves out (`runs/flow_corners.rst`).
- Hand-off views (`make handoff`), the scan chain order file, the test
  description, the integration notes and the results document
  (`doc/results.rst`, runs L12 and C20). The chip's Liberty models time
  the forwarded clock from `out_clk` (doc/integration.rst, "Timing
  models").

- Release 1.1 as a functional ECO: the interface specification and
  model first, the RTL and bench patches in `eco/` over the frozen
  sources, the unit testbench of `regs` (in CI, with its bad case), the
  scripted ECO stage, the ECO's own sign-off configuration with its
  `[frozen]` table and goals, the own checks on its layout, the review
  rows E1 to E5 and their tests (doc/design_review.rst), and the run
  records `runs/eco_1.rst` and `runs/release_1_1.rst`.
- Release 1.1 signed off from a fresh clone with an empty build folder:
  `make signoff` at bf21b70 gave SIGNOFF PASS on the lane, the released
  chip and the ECO chip, every own check passing on both chip layouts
  and failing on its bad case; `signoff run --release` passed on the
  ECO's configuration; `make handoff` built every 1.1 view (runs L12, C20
  and E4).
- Release 1.2 as a functional ECO on release 1.1's chip: the mend of the
  output soft reset in `eco/out_reset.patch`, its bench case in
  `eco/out_reset_tb.patch` (fails on release 1.1's RTL), the ECO flow
  for either release (`ECO=1.1` or `ECO=1.2`), release 1.2's placement
  step, its own sign-off configuration with its `[frozen]` table and
  goals, the own checks on its layout, the review rows F1 to F4 and the
  run record `runs/release_1_2.rst` (runs E6 and E7).
- The interface specification and the integration notes state the
  clocks' cycle limits in `func` mode, what the resets leave, the unused
  register bits, group packets for group 0 and SPI in test mode, and the
  specification's grouped budget counts the wait of layers that open
  several groups.

- The strict antenna check on the finished GDS (`make antenna`, in the
  own checks of every chip layout) with its bad case in CI, and the
  flow's antenna diodes beside the lanes' input gates and the SRAMs'
  inputs. Release 1.0 with them signs off free of the faults: the lane
  (L20) gives SIGNOFF PASS, 29 checks, and the chip (C23) SIGNOFF PASS,
  30 checks, with no marker in the strict check and every own check
  passing (`runs/antenna_diodes.rst`).

Open (see `runs/` and the verification plan):
- Antennas in the GDS, releases 1.1 and 1.2: built with the diodes as E10
  and E11, both free of markers in the strict check. E10 signs off
  (SIGNOFF PASS, 31 checks); E11's sign-off had passed 28 checks with no
  failure when these figures were written, and its DRC and the checks
  after it had not finished. Neither passes every own check
  (`runs/antenna_diodes.rst`). Flat
  timing across both levels misses by 0.010 ns of setup on E10 (the
  half-cycle path from `u_spi/command[7]` to the falling-edge `spi_miso`
  register in `bist` mode, +0.030 ns in sign-off, +0.480 ns on C23, where
  the ECO's new route lengthened the weak `sg13g2_nor3_1` driver's 300 um
  net from 36 to 53 fF) and by 0.013 ns of hold on E11 (the scan path
  from the output FIFO's `read_data[47]` into the new `last_taken`, +0.030
  ns in sign-off). Releases 1.1 and 1.2 stand as signed off with their
  released layouts (E4, E7), which were routed again on C20 and E5 by
  their ECOs and were not measured by the strict check here.
- Release 1.2's steps of `make signoff` have not run as one target: its
  runs were made with the same commands one step at a time
  (`runs/release_1_2.rst`). Release 1.1's layout rebuilt byte-identical
  to E4 (E5) but was not signed off again in that build, and the own
  checks ran on release 1.2's layout only.
- `REVISION` reads 1 on a 1.2 part as on a 1.1 part, so firmware cannot
  tell them apart (doc/spec.rst, "Revisions").
- Release 1.2's patch copies the whole write-pointer, fill and Gray
  logic below the changed entry condition (157 gates for a change that
  adds some ten gates to the synthesized block), because `eco/patch.py`
  compares registers and shares a net only where its function is
  unchanged.
- The chip bench's model has no output soft reset, so the bench checks
  the records around an output reset by hand in the cases that need it.
- Each ECO routes the whole chip again, because the router cannot route
  part of a routed database read from disk (doc/eco.rst, "Routing"), so
  every wire may move and paths that the ECO does not touch shift (worst
  setup +0.441 ns in C20, +0.348 ns in E4 and +0.223 ns in E7, where the
  formatter's `head` to `length_ok` path beside the new cells fell from
  +0.497 ns). A route of the changed nets alone, with the others held,
  is not built.
- A mutant draw with seed 4 on the 1.1 configuration catches 23 of 30,
  below the bar; its survivors are in release 1.0's modules
  (verification plan, "Release 1.1"). The sign-off's own draw passes.
- The post-route repair of slew, capacitance and hold
  (`make ingoda_chip-eco`, `flow/scripts/route_eco.tcl`) is not part of
  `make layout`; its trial on a bad copy of the lane is in
  `runs/route_eco_trial.rst`.
- The chip is 1.9 times the planned 30,000 cells (doc/spec.rst, "Size and
  lane count"); LANES stays at 4 because three lanes miss the throughput.
- Three surviving chip mutants without a test (listed with their reasons
  in the verification plan).
- The model's release 1.0 form (revision 0) keeps all 16 bits of
  `IRQ_ENABLE`, where release 1.0's `regs` keeps 8; no bench run writes
  the upper bits (verification plan, "Release 1.1").
- The clock script reads a FIFO port's arrival as the latest clock at the
  pin, so its log reports a lag at the link-side ports that sign-off does
  not see (floorplan clock notes).
- Flat timing and the chip's sign-off read the synchronizer paths of C16
  about 20 ps apart on each clock tree; the cause is not traced.

## Build and test

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS
is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator,
KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the specification checks, the testbench, coverage and mutants
through `signoff run signoff/ingoda_chip.toml --only
lock,design,bench,coverage,mutants`, the lane's flow through placement
with its floorplan check, the chip's synthesis on the lane's views,
`signoff run --early` on both levels, and the own checks that need no
layout (utilization, macro pins, scan balance of the placed lane, the
four-state simulation and the latency check, each with its bad case,
and the bad cases of the hand-off's Liberty arc check and of the strict
antenna check). For release 1.1 it
applies the patches in `eco/`, runs the unit testbench of `regs` on the
patched copy and on release 1.0's `regs` (which must fail), and runs
`signoff run signoff/ingoda_chip_eco.toml --only
lock,design,bench,coverage,mutants`, and the same for release 1.2 with
`signoff/ingoda_chip_1_2.toml`. On commit 1b86e65 it passed in 16
minutes, and on a0634bd in 28 minutes beside layout runs.

`make signoff` builds both levels from a clean checkout to GDS (`make
layout`: the lane, its views from the routed lane, the chip, and the
chip's seal ring and fill). Then two steps run at a time: the sign-off
of the lane and of the released chip, and every own check with its bad
case on the released layout; release 1.1's ECO layout (`make
eco-layout`), its sign-off and the own checks with their bad cases on its
layout (`make eco-checks eco-checks-bad`); and the same for release 1.2
(`ECO=1.2`) once release 1.1's layout is built. Every step runs whatever
the others gave, and the target fails at the end if any step did. From
an empty build folder it ran in 3 h 42 min at commit bf21b70 (runs L12,
C20 and E4, before release 1.2) and passed every step. Release 1.2's
runs were made with the same commands one step at a time
(`runs/release_1_2.rst`); the target has not yet run to its end with
release 1.2's steps in it. Before release 1.1, without
the ECO part, it took 176 minutes alone (commit 15b6b76, runs L9 and
C17). Each flow stage (`make
ingoda_lane-place`, `make ingoda_chip-route` and so on) keeps a stamp of
its inputs' content and is cleaned and run again when that changes. Other
targets: `make abstract` (the lane's LEF and Liberty, one corner a
session), `make check-floorplan`, `make ingoda_lane-report
REPORT_STAGE=6_final` for a stage's figures and picture, and the own
checks in `mk/`. Results go to `build/`, which may be a link to a cache
folder.

## Hand-off views

`make handoff` writes release 1.2's views, from its ECO layout and its
sign-off output (`build/signoff_1.2`), into `build/handoff_1.2/`, `make
handoff-1.1` release 1.1's into `build/handoff_1.1/`, and `make
handoff-1.0` release 1.0's into `build/handoff/`, each with a
`MANIFEST.txt` of sizes and SHA-256 sums. The lane's views are release
1.0's in all three:

| View | `ingoda_chip` | `ingoda_lane` |
|---|---|---|
| GDS | with seal ring and fill | `6_final.gds` |
| LEF | outline and bond pads (`write_abstract_lef`) | the partition's abstract |
| Liberty, slow, typical and fast | written at the chip's pins, one corner a session | the partition's views |
| Verilog | the final netlist, lanes as instances | the final netlist |
| SPEF | each extraction corner of sign-off | each extraction corner of sign-off |
| SDC | `func`, `shift` and `bist` as sign-off reads them, flattened, and the project's files | the same |
| Scan | chain order file (`make scan-order`) | |

The netlists are those that the SPEF annotates in full, antenna diodes
included. The chip's Liberty models time `out_clk_fwd` by one
combinational arc from `out_clk`, hold nominal delays (sign-off adds its 5%
on-chip variation on top; doc/integration.rst, "Timing models"), and
`make handoff` checks every view's arcs, with a bad case in `make ci`. The
chip's LEF covers every used layer with obstruction. On E7 `make
handoff` ran in 3 minutes and wrote 87 files (369.8 MB); on E4 the 1.1
views were 87 files (368.8 MB), and on C20 `make handoff-1.0` wrote 87
files (367.5 MB). `doc/results.rst` is written by `make results-doc` from
one build's sign-off and own-check outputs (`RESULTS_SIGNOFF` names a
`--release` run's folder); it holds runs L12 and C20. `make
eco-results-doc` writes `doc/results_1.1.rst` (runs L12 and E4), and with
`ECO=1.2` `doc/results_1.2.rst` (runs L13 and E7).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model and chip testbench |
| `constraints/` | SDC per level and mode |
| `flow/` | ORFS configurations and hook scripts |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `scripts/`, `tests/` | own checks and their bad inputs |
| `doc/` | specification and integration notes |
| `runs/` | run table, run records and pictures |
