# Ingoda-RIP

Ingoda-RIP is a printer raster controller's span-list transparency
flattener: the host streams the objects and spans of each band over a
16-bit input link, and the chip composites every run of overlapping
objects in paint order (source-over on 8-bit CMYK and alpha, with nested
transparency groups) and sends 48-bit run-length records to the print
engine. It is a full chip in IHP SG13G2 at 117.5 MHz: a 72-pad ring, four
compositing lanes hardened as one partition (`ingoda_lane`), eight SRAMs,
SPI control, scan and memory BIST.

![Chip after routing (run C14)](runs/ingoda_chip_final.png)

The design is **not signed off**. The RTL is frozen at commit aac7c90
(doc/spec.rst, "RTL freeze and outline"). The compositing lane is **signed
off**: `signoff run signoff/ingoda_lane.toml` gave SIGNOFF PASS on commit
df21dac with the layout of run L7 (`runs/signoff_ingoda_lane.txt`). The
chip's fifth pass, run C14 (flow of commit 37afa94, `runs/chip_route_5.rst`,
the layout in `build/` and in the picture above), reached GDS with seal
ring and fill. Its complete sign-off on commit de9e2f7
(`runs/signoff_ingoda_chip_c14.txt`) passes every timing item in every
mode and corner (setup +0.145 ns, hold +0.038 ns), clock slew, LVS,
electrical, equivalence, the RTL comparison, crossings, gate-level
simulation, IR drop, power, bench, coverage and mutants, and DRC, with
each lane a black box proven by the lane's own sign-off. It ended SIGNOFF
OPEN with 29 checks passed: the one item left open then was the routing
check's top layer, which counted the chip's 50 signal ports, each a bond
pad on TopMetal2. The chip's limits now hold only the top supply layer in
that check, and `make top-layer` is the chip's measurement of the
signal-layer rule (no signal or clock wire above Metal5; it passes on
C14). The pending list is empty.

## Targets

Figures from commit de9e2f7 (run C14) unless the row names another run.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, slow corner | 8.51 ns | lane +0.101 ns (all modes); chip +0.145 ns in every mode, test-mode pin strobes included (worst: `in_afull` in `bist`) | sign-off, runs L7 and C14 |
| Hold at slow and fast | 0 | lane +0.070 ns (fast); chip +0.093 ns (slow) and +0.038 ns (fast) | sign-off, runs L7 and C14 |
| Cycles per run, 16 objects | 4.0 | 4.000 | bench `workload` |
| Grouped runs | reported | 7.593 cycles per run | bench `grouped` |
| Edge latency | 21 cycles | 21 at the pins, an upper bound that holds 3 cycles of output-link wait; 18 in the pipeline (`make latency`) | bench `latency` |
| Memory test cycles | 12,000 | 5,130 | bench `bist` |
| Mutants | 85% and 70% | chip 27 of 30 (90%), 20 of 20; lane 27 of 30, 16 of 20 | sign-off, runs C14 and L7 |
| Coverage, lines and branches | 90% | chip 99.8% and 99.8%; lane 99.6% and 99.4% | sign-off, runs C14 and L7 |
| Starting utilization | 56% | 56.02% (floorplan check) and 55.82% (`make utilization`, which counts tie cells as synthesized) | doc/floorplan.rst |
| Standard cells | about 30,000 | 56,830 at LANES = 4 (20,438 chip level, 9,098 per lane, synthesized); 28,644 at the chip level once routed | doc/spec.rst, `scripts/count_cells.py`, run C14 |
| Static IR drop | 1% lane, 2% chip | lane 0.047% (VDD), 0.045% (VSS); chip 0.92% (VDD), 0.94% (VSS) | sign-off, runs L7 and C14 |
| Scan chains within 5% | 5% | 1,092 to 1,098 flops, 0.55% | `make scan-balance`, run C14 |
| DRC, LVS, antennas | clean | lane clean; chip antennas pass, routing 0 violations, LVS 25 of 25, DRC passes (the lanes as black boxes, `make lane-in-chip` holding their copy to the lane's GDS) | runs L7 and C14 |
| Gate-level simulation | passes | lane and chip pass (24 of 24 items) | sign-off, runs L7 and C14 |

## Closed and open

Closed:
- Specification, interface, floorplan, verification plan and design
  review table in `doc/`, with every review case fixed and its bench run
  passing.
- Full RTL of every unit at full size, the reference model and the
  self-checking chip testbench; all twelve runs pass, and coverage and
  mutants pass, all in CI.
- RTL freeze, and the chip outline derived from the frozen netlist at 56%.
- Scan stitching by location (eight chains, eight segments in each lane),
  the clock trees with the SRAM clock lead in the lane, routing and GDS of
  the lane, and its sign-off in `func`, `shift` and `bist` at the slow,
  typical and fast corners, which passes every check.
- The chip to GDS with seal ring and fill (run C14, every chip stage on 8
  threads and every lane stage on 6, pinned in the Makefile; `make layout`
  builds it from a clean build directory). Its clock plan puts the SPI test
  clock mux beside the clock pads and the early pad registers beside their
  pads, moves the registers that the tree builder hung on branch nets to
  leaves, and feeds the early registers' other loads through a delay cell.
  That closed C12's hold miss from `bist_done` (-0.033 ns) and its clock
  slew miss (209 ps at typical).
- A rebuild of both levels with `make layout` from a clean build folder
  (commit 9028ec7, 86 minutes) repeats the lane exactly up to global
  routing. The detailed router lays some wires differently, yet the
  rebuilt lane signs off again and the rebuilt chip passes every timing,
  LVS and layout check but DRC, which was not run on it
  (`runs/chip_route_5.rst`).
- The chip's sign-off in `func`, `shift` and `bist` at all three corners
  (run C14): setup, hold, clocks, electrical, the pin strobes, DRC, LVS,
  antennas, IR drop, power, equivalence, crossings and gate-level
  simulation, recorded in `runs/signoff.csv`. C12's DRC markers inside the
  lanes came from the sign-off's copy of a lane, which it does not count
  once the lane's own sign-off has passed (`runs/chip_route_5.rst`).
- Own checks, each seen failing on its bad input: floorplan, starting
  utilization, macro pins, scan balance, scan shift, supply current,
  four-state reset simulation, internal latency, flat timing, the chip's
  density fill, the top-layer check and the lane inside the chip's GDS
  (`doc/checks.rst`). On C14 utilization, macro pins, scan balance, scan
  shift, supply current, top layer, density, the lane in the chip's GDS
  and flat timing pass (flat setup +0.113 ns and hold +0.020 ns over both
  levels).

Open (see `runs/` and the verification plan):
- A complete sign-off of both levels from one clean `make signoff` has
  not run yet; C14's sign-off predates the chip's revised routing limits.
- The post-route repair (`make ingoda_chip-eco`, `flow/scripts/route_eco.tcl`)
  is not part of `make layout`, which C14 did not need; its trial on a bad
  copy of the lane is in `runs/route_eco_trial.rst`.
- The chip is 1.9 times the planned 30,000 cells (doc/spec.rst, "Size and
  lane count"); LANES stays at 4 because three lanes miss the throughput.
- Three surviving chip mutants without a test (listed with their reasons
  in the verification plan); the memory test's address-order mutant is
  now caught by a March C- order check in the macro models.
- The output FIFO's read-port clock pins lag the out_clk registers and the
  span FIFO's write-port pins sit at the in_clk mean: no tree net reaches
  them earlier (runs C8 to C14).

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
four-state simulation and the latency check, each with its bad case).

`make signoff` builds both levels from a clean checkout to GDS (`make
layout`: the lane, its views from the routed lane, the chip, and the
chip's seal ring and fill), then runs `signoff run` on each level and
every own check with its bad case. Each flow stage (`make
ingoda_lane-place`, `make ingoda_chip-route` and so on) keeps a stamp of
its inputs' content and is cleaned and run again when that changes. Other
targets: `make abstract` (the lane's LEF and Liberty, one corner a
session), `make check-floorplan`, `make ingoda_lane-report
REPORT_STAGE=6_final` for a stage's figures and picture, and the own
checks in `mk/`. Results go to `build/`, which may be a link to a cache
folder.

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
