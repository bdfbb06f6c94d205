# Ingoda-RIP

Ingoda-RIP is a printer raster controller's span-list transparency
flattener: the host streams the objects and spans of each band over a
16-bit input link, and the chip composites every run of overlapping
objects in paint order (source-over on 8-bit CMYK and alpha, with nested
transparency groups) and sends 48-bit run-length records to the print
engine. It is a full chip in IHP SG13G2 at 117.5 MHz: a 72-pad ring, four
compositing lanes hardened as one partition (`ingoda_lane`), eight SRAMs,
SPI control, scan and memory BIST.

![Chip after routing (run C12)](runs/ingoda_chip_final.png)

The design is **not signed off**. The RTL is frozen at commit aac7c90
(doc/spec.rst, "RTL freeze and outline"). The compositing lane is **signed
off**: `signoff run signoff/ingoda_lane.toml` gave SIGNOFF PASS on commit
d155887 with the layout of run L7, rebuilt from the scripts of L5 and L6
with the same figures (`runs/signoff_ingoda_lane.txt`). The chip's fourth
pass, run C12 (flow of commit 03de2fb, `runs/chip_route_4.rst`, the layout
in `build/` and in the picture above), reached GDS with seal ring and fill.
Its sign-off without DRC (`runs/signoff_ingoda_chip_c12.txt`) passes setup
in every mode and corner (+0.266 ns), with the `spi_miso` strobe that C9
and C10 missed, and passes LVS, electrical, equivalence, the RTL
comparison, crossings, gate-level simulation, IR drop, power, bench,
coverage and mutants. It misses hold by 0.033 ns on two paths from the
early `bist_done` register at the fast corner and clock slew at typical on
two pins (209 ps), and its record check still holds C9's figures. C12's DRC had not finished
when these figures were written. The DRC of run C11, the same flow but
for the clock plan, passed the fill rules that C9 failed and failed on
4,096 off-grid pin markers inside the lanes' attribute SRAMs
(`runs/signoff_ingoda_chip_c11_drc.txt`).

## Targets

Figures from commit 03de2fb (run C12) unless the row names another run.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, slow corner | 8.51 ns | lane +0.101 ns (all modes); chip +0.266 ns in every mode, test-mode pin strobes included | sign-off, runs L7 and C12 |
| Hold at slow and fast | 0 | lane +0.070 ns (fast); chip -0.033 ns at the fast corner on two paths from the early `bist_done` register, every other hold item passes | sign-off, runs L7 and C12 |
| Cycles per run, 16 objects | 4.0 | 4.000 | bench `workload` |
| Grouped runs | reported | 7.593 cycles per run | bench `grouped` |
| Edge latency | 21 cycles | 21 at the pins, an upper bound that holds 3 cycles of output-link wait; 18 in the pipeline (`make latency`) | bench `latency` |
| Memory test cycles | 12,000 | 5,130 | bench `bist` |
| Mutants | 85% and 70% | chip 26 of 30 (86.7%), 20 of 20; lane 27 of 30, 16 of 20 | sign-off, runs C12 and L7 |
| Coverage, lines and branches | 90% | chip 99.8% and 99.8%; lane 99.6% and 99.4% | sign-off, runs C12 and L7 |
| Starting utilization | 56% | 56.02% (floorplan check) and 55.82% (`make utilization`, which counts tie cells as synthesized) | doc/floorplan.rst |
| Standard cells | about 30,000 | 56,830 at LANES = 4 (20,438 chip level, 9,098 per lane, synthesized); 28,600 at the chip level once routed | doc/spec.rst, `scripts/count_cells.py`, run C12 |
| Static IR drop | 1% lane, 2% chip | lane 0.047% (VDD), 0.045% (VSS); chip 0.91% (VDD), 0.93% (VSS) | sign-off, runs L7 and C12 |
| Scan chains within 5% | 5% | 1,092 to 1,098 flops, 0.55% | `make scan-balance`, run C12 |
| DRC, LVS, antennas | clean | lane clean; chip antennas pass, routing 0 violations, LVS 25 of 25 (C12); chip DRC (C11) passes the fill rules and fails on 4,096 off-grid pin markers inside the lanes' SRAMs, and C12's unfinished DRC shows 268 metal-area markers inside the lanes | runs L7, C11 and C12 |
| Gate-level simulation | passes | lane and chip pass (24 of 24 items) | sign-off, runs L7 and C12 |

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
- The chip to GDS with seal ring and fill, from a clean build directory
  with `make layout` (run C12, every chip stage on 8 threads and every lane
  stage on 6, pinned in the Makefile). Its clock plan puts the SPI test
  clock mux beside the clock pads and the early pad registers beside
  their pads, which closed the test-mode pin strobes (`spi_miso` from
  -0.587 ns in C10 to a pass) and C10's signal slew and `bist_done` clock
  slew misses.
- Own checks, each seen failing on its bad input: floorplan, starting
  utilization, macro pins, scan balance, scan shift, supply current,
  four-state reset simulation, internal latency, flat timing, the chip's
  density fill and the top-layer check (`doc/checks.rst`). On C12 macro
  pins, scan balance, scan shift, top layer, supply current and
  utilization pass; flat timing fails on hold (below).

Open (see `signoff/pending`, `runs/` and the verification plan):
- The chip's sign-off (run C12): hold at the fast corner, -0.033 ns from
  the early `bist_done` register into `u_regs/spi_read_data[14]` and one
  more endpoint; clock slew of 209 ps at typical on a span FIFO
  synchronizer that the tree builder hung on a mid-level net of the input
  domain's tree, and on one more pin; the bond pads above Metal5 (a
  `tool:` row, with `make top-layer` standing in, which passes); the
  record check, whose figures are still C9's until a complete run with
  `--record` is made on the final layout.
- Chip DRC: C11's complete run fails only on `metal1_pin_Offgrid`, all
  markers on the kit's SRAM pin shapes inside the lanes, which the chip's
  DRC checks through the lane's GDS; C12's run was not complete, and its
  finished decks show `M2.d`, `M3.d` and `M4.d` markers inside the lanes
  instead. The lane's own DRC passes. The cause of both is not yet known
  (the flow's GDS merge, which holds cells of shared names twice, is the
  first suspect). Pending rows in `signoff/pending`.
- `make flat-timing` on C12 passes setup in every session (func slow
  +0.196 ns) and fails on hold: the same `bist_done` path (-0.057 ns at the
  fast corner), `u_in_link/word[8]` into `head[8]` (-0.007 ns, fast) and an
  output FIFO write-data pin (-0.023 ns, slow). Sign-off passes the last
  two.
- The post-route repair (`make ingoda_chip-eco`, `flow/scripts/route_eco.tcl`)
  repairs a bad copy of the lane, but `make eco-bad` fails its 30 ps slack
  tolerance (32 ps), and the stage is not chained into the chip's flow.
  A trial on C12 (run C13) mended the hold miss in the flow's own view in
  its first round (+0.002 ns), but a second round that changed nothing
  rerouted every wire and left -0.002 ns, and the trial has had no
  sign-off. `make signoff` runs `make eco-bad` among the bad cases, so it
  fails there too.
- The chip is 1.9 times the planned 30,000 cells (doc/spec.rst, "Size and
  lane count"); LANES stays at 4 because three lanes miss the throughput.
- Four surviving chip mutants without a test (listed in the verification
  plan).
- The output FIFO's read-port clock pins lag the out_clk registers and the
  span FIFO's write-port pins sit at the in_clk mean: no tree net reaches
  them earlier (runs C8 to C12).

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
