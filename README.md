# Ingoda-RIP

Ingoda-RIP is a printer raster controller's span-list transparency
flattener: the host streams the objects and spans of each band over a
16-bit input link, and the chip composites every run of overlapping
objects in paint order (source-over on 8-bit CMYK and alpha, with nested
transparency groups) and sends 48-bit run-length records to the print
engine. It is a full chip in IHP SG13G2 at 117.5 MHz: a 72-pad ring, four
compositing lanes hardened as one partition (`ingoda_lane`), eight SRAMs,
SPI control, scan and memory BIST.

![Chip after routing (run C7)](runs/ingoda_chip_final.png)

The design is **not signed off**. The RTL is frozen at commit aac7c90
(doc/spec.rst, "RTL freeze and outline"). The compositing lane is **signed off**:
`signoff run signoff/ingoda_lane.toml` gave SIGNOFF PASS on commit 0ab26fa
with the layout of run L5 (`runs/signoff_ingoda_lane.txt`). The chip has reached GDS with seal ring and fill on the
outline derived at freeze (run C7, commit e6d6421 with the diode fix of
5419f7a), and its first sign-off fails with every miss listed in
`signoff/pending` (`runs/chip_route_1.rst`); its DRC and LVS were still
running when these figures were written and are not judged here.
Bench, coverage and mutant figures are from commit 76f7fa5, whose RTL is
that of aac7c90.

## Targets

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, slow corner | 8.51 ns | lane +0.101 ns (all modes); chip -1.067 ns (func, 39 endpoints, lane outputs into the formatter) | sign-off, runs L5 and C7 |
| Hold at slow and fast | 0 | lane +0.070 ns (fast); chip -0.072 ns (fast, 5 endpoints) | sign-off, runs L5 and C7 |
| Cycles per run, 16 objects | 4.0 | 4.000 | bench `workload` |
| Grouped runs | reported | 7.593 cycles per run | bench `grouped` |
| Edge latency | 21 cycles | 21 at the pins, an upper bound that holds 3 cycles of output-link wait; 18 in the pipeline (`make latency`) | bench `latency` |
| Memory test cycles | 12,000 | 5,130 | bench `bist` |
| Mutants | 85% and 70% | chip 26 of 30, 20 of 20; lane 27 of 30, 16 of 20 | `signoff run --only mutants`, run L5 |
| Coverage, lines and branches | 90% | chip 99.8% and 99.8%; lane 99.6% and 99.4% | `signoff run --only coverage`, run L5 |
| Starting utilization | 56% | 56.02% (floorplan check) and 55.82% (`make utilization`, which counts tie cells as synthesized) | doc/floorplan.rst |
| Standard cells | about 30,000 | 56,830 at LANES = 4 (20,438 chip level, 9,098 per lane) | doc/spec.rst, `scripts/count_cells.py` |
| Static IR drop | 1% lane, 2% chip | lane 0.047% (VDD), 0.045% (VSS); chip passes its 2% | sign-off, runs L5 and C7 |
| Scan chains within 5% | 5% | 1,092 to 1,097 flops, 0.46% | `make scan-balance` |
| DRC, LVS, antennas | clean | lane clean; chip antennas clean, routing 0 violations, DRC and LVS not finished | runs L5 and C7 |
| Gate-level simulation | passes | lane and chip pass from every start | sign-off, runs L5 and C7 |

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
- Own checks, each seen failing on its bad input: floorplan, starting
  utilization, macro pins, scan balance, scan shift, supply current,
  four-state reset simulation, internal latency, flat timing and the
  chip's density fill (`doc/checks.rst`).

Open (see `signoff/pending`, `runs/` and the verification plan):
- The chip's sign-off (run C7): setup and hold, clock port skew,
  electrical limits, the scan crossing at the first lane, the lane scan
  inputs in equivalence and the RTL comparison, and the pad terminals
  above Metal5. The early and root clocks that the flow gave the strobed
  outputs and the link registers break the port budgets, and must be
  replaced. DRC and LVS of the chip have not run to the end.
- The chip is 1.9 times the planned 30,000 cells (doc/spec.rst, "Size and
  lane count"); LANES stays at 4 because three lanes miss the throughput.
- Four surviving chip mutants without a test (listed in the verification
  plan).
- The FIFO macros' link-side clock pins do not lead their registers: the
  output FIFO's read port lags the out_clk registers by about 0.6 ns and
  the span FIFO's write port is level with the in_clk registers (run C7).
- In the chip the lanes' clk pins arrive up to 0.84 ns later than they
  should; flat timing at the clock-tree stage read a snapshot hold miss of
  -0.40 ns at the fast corner. Flat timing of the routed chip (run C7 with
  lane L5, sign-off parasitics) fails: setup -1.678 ns from lane 1 to the
  BIST controller, hold -1.27 ns at SRAM clock pins, lanes 1 and 3
  clocked 0.84 ns after the chip's flops (`doc/checks.rst`).
- `in_afull` leaves through one NAND gate after its flop, not straight
  from the flop as the specification says.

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
