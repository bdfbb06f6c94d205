# Ingoda-RIP

Ingoda-RIP is a printer raster controller's span-list transparency
flattener: the host streams the objects and spans of each band over a
16-bit input link, and the chip composites every run of overlapping
objects in paint order (source-over on 8-bit CMYK and alpha, with nested
transparency groups) and sends 48-bit run-length records to the print
engine. It is a full chip in IHP SG13G2 at 117.5 MHz: a 72-pad ring, four
compositing lanes hardened as one partition (`ingoda_lane`), eight SRAMs,
SPI control, scan and memory BIST.

![Chip after routing (run C10)](runs/ingoda_chip_final.png)

The design is **not signed off**. The RTL is frozen at commit aac7c90
(doc/spec.rst, "RTL freeze and outline"). The compositing lane is **signed off**:
`signoff run signoff/ingoda_lane.toml` gave SIGNOFF PASS on commit 83e22bc
with the layout of run L6, whose views are byte-identical to run L5's
(`runs/signoff_ingoda_lane.txt`). The chip's third pass, run C9 (flow of
commit 3cec672, `runs/chip_route_3.rst`), reached GDS with seal ring and
fill. Its sign-off (`signoff run signoff/ingoda_chip.toml --record`,
`runs/signoff_ingoda_chip_c9.txt`) passed every group but slack (two
test-mode misses), routing (the bond pads, a `tool:` row) and DRC, which
failed on fill spacing alone (149 pairs of fill shapes under 0.42 um,
from our fill script, fixed since on clips but not yet judged by a DRC
run); electrical and clocks failed only on C8's pending rows, under which
nothing failed any more, and those rows were removed. Run C10 (flow of commit fdb03fc, the
layout now in `build/`, picture above) changes only the clock-tree stage.
Its sign-off without DRC, bench, coverage and mutants (SIGNOFF FAIL, as
it started with C9's pending list; `runs/signoff_ingoda_chip_c10.txt`)
fixed C9's `out_pause` hold and the macro-pin check and brought the
`spi_miso` miss from 2.05 to 0.59 ns, and showed two new slew misses. Bench, coverage and mutant figures
are from commit 76f7fa5, whose RTL is that of aac7c90, and the bench,
coverage and mutants passed again in run C9's sign-off.

## Targets

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, slow corner | 8.51 ns | lane +0.101 ns (all modes); chip: every register-to-register setup item passes in every mode and corner; the `spi_miso` output misses the tester strobe in `bist` by 0.587 ns | sign-off, runs L6 and C10 |
| Hold at slow and fast | 0 | lane +0.070 ns (fast); chip: every hold item passes | sign-off, runs L6 and C10 |
| Cycles per run, 16 objects | 4.0 | 4.000 | bench `workload` |
| Grouped runs | reported | 7.593 cycles per run | bench `grouped` |
| Edge latency | 21 cycles | 21 at the pins, an upper bound that holds 3 cycles of output-link wait; 18 in the pipeline (`make latency`) | bench `latency` |
| Memory test cycles | 12,000 | 5,130 | bench `bist` |
| Mutants | 85% and 70% | chip 26 of 30, 20 of 20; lane 27 of 30, 16 of 20 | `signoff run --only mutants`, run L5 |
| Coverage, lines and branches | 90% | chip 99.8% and 99.8%; lane 99.6% and 99.4% | `signoff run --only coverage`, run L5 |
| Starting utilization | 56% | 56.02% (floorplan check) and 55.82% (`make utilization`, which counts tie cells as synthesized) | doc/floorplan.rst |
| Standard cells | about 30,000 | 56,830 at LANES = 4 (20,438 chip level, 9,098 per lane) | doc/spec.rst, `scripts/count_cells.py` |
| Static IR drop | 1% lane, 2% chip | lane 0.047% (VDD), 0.045% (VSS); chip passes its 2% | sign-off, runs L5 and C10 |
| Scan chains within 5% | 5% | 1,092 to 1,098 flops, 0.55% | `make scan-balance`, run C10 |
| DRC, LVS, antennas | clean | lane clean; chip antennas pass and routing has 0 violations (C10), LVS passes (C9 and C10, 25 of 25); chip DRC fails only on fill spacing, 149 pairs (C9; the fix is in C10's GDS, which no DRC has judged) | runs L6, C9 and C10 |
| Gate-level simulation | passes | lane and chip pass (24 of 24 items) | sign-off, runs L6 and C10 |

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
  typical and fast corners: timing, electrical, clocks, DRC, LVS,
  antennas, IR drop, power, equivalence and the RTL comparison pass.
- The chip to GDS with seal ring and fill (runs C9 and C10), and its
  sign-off in every mode and corner on C9 for every group but DRC, with
  LVS, equivalence, the RTL comparison, crossings, gate-level simulation,
  IR drop, power, capacitance and the clock tree's slew and port skew
  passing there.
- Own checks, each seen failing on its bad input: floorplan, starting
  utilization, macro pins, scan balance, scan shift, supply current,
  four-state reset simulation, internal latency, flat timing, the chip's
  density fill and the top-layer check (`doc/checks.rst`). On C10 macro
  pins, scan balance, scan shift (counting shift cycles, so that the
  falling-edge `spi_miso` flop in chain 0 takes none), top layer, supply
  current and utilization pass; flat timing fails (see below).

Open (see `signoff/pending`, `runs/` and the verification plan):
- The chip's sign-off (run C10): the `spi_miso` strobe in `bist` (-0.587
  ns: the falling-edge clock pad, the core tree up to the SPI clock mux and
  4.5 ns in the pad's 10 pF leave no room in one period); clock slew of
  184 ps at typical on the early `bist_done` register and one more pin;
  signal slew of 2.584 ns against 2.507 on seven pins in the formatter; the
  bond pads above Metal5 (a `tool:` row, with `make top-layer` standing
  in, which passes). The two slew misses are new in C10, whose tree was
  built on 6 threads against C9's 8; C9 passed both.
- Chip DRC: C9's run (2 h 40 min) failed on fill spacing only (49, 86,
  12 and 2 pairs on Metal2 to Metal5). The fill script drops such pairs
  since commit 99b5c0d, shown on clips; C10's GDS has the fix but has not
  been through DRC, so the four rules are pending rows.
- `make flat-timing` fails on C10: the `spi_miso` strobe as above, and
  -0.003 ns from `in_data[6]` into a lane 0 flop's scan input, which the
  timer checks although `func` holds `scan_en` at 0.
- The post-route ECO (`make ingoda_chip-eco`) is a trial beside the flow:
  on C7 it made the electrical misses worse (`runs/chip_route_2.rst`), so
  the last misses are not yet repaired on the routed database.
- The chip's stage stamps are older than its settings, since C9's global
  route and C10 ran on the ORFS targets directly, so `make` will run every
  chip stage again.
- The chip is 1.9 times the planned 30,000 cells (doc/spec.rst, "Size and
  lane count"); LANES stays at 4 because three lanes miss the throughput.
- Four surviving chip mutants without a test (listed in the verification
  plan).
- The output FIFO's read-port clock pins lag the out_clk registers (2.35
  ns against a target of 0.64 ns) and the span FIFO's write-port pins sit
  at the in_clk mean: no tree net reaches them earlier (runs C8 to C10).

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
