# Ingoda-RIP

Ingoda-RIP is a printer raster controller's span-list transparency
flattener: the host streams the objects and spans of each band over a
16-bit input link, and the chip composites every run of overlapping
objects in paint order (source-over on 8-bit CMYK and alpha, with nested
transparency groups) and sends 48-bit run-length records to the print
engine. It is a full chip in IHP SG13G2 at 117.5 MHz: a 72-pad ring, four
compositing lanes hardened as one partition (`ingoda_lane`), eight SRAMs,
SPI control, scan and memory BIST.

![Chip after placement (run C4)](runs/ingoda_chip_placed.png)

The design is **not signed off**. It has been synthesized and placed at
both levels; clock trees, routing, GDS and the sign-off runs come next.
Figures below are from commit e98af88 (RTL 7d805c1) unless the table says
otherwise.

## Targets

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, slow corner | 8.51 ns | lane placed WNS +0.249 ns; chip placed core_clk +1.00 ns, link outputs -1.00 ns with ideal clocks | runs L2, C4 (placement, not sign-off) |
| Hold at slow and fast | 0 | not repaired yet (no clock tree) | |
| Cycles per run, 16 objects | 4.0 | open: the workload run fails on the RTL | bench `workload` |
| Memory test cycles | 12,000 | 5,130 | bench `bist` |
| Edge latency | 21 cycles | 18 by the pipeline's stage count; bench figure open | doc/spec.rst, bench `latency` |
| Starting utilization | 56% | 55.96% on the first netlist, 54.6% on the current one | doc/floorplan.rst, `make check-floorplan` |
| Standard cells | about 30,000 | 55,950 at LANES = 4 (20,438 chip level, 8,878 per lane) | doc/spec.rst, `scripts/count_cells.py` |
| Static IR drop | 3% (1% lane, 2% chip) | not run | |
| Scan chains within 5% | 5% | chains not stitched yet | |
| DRC, LVS, antennas | clean | not run | |

## Closed and open

Closed:
- Specification (`doc/spec.rst`), interface (`doc/interface.rst`),
  floorplan (`doc/floorplan.rst`), verification plan
  (`doc/verification.rst`) and the design review table
  (`doc/design_review.rst`).
- Full RTL of every unit at full size, a reference model and a
  self-checking chip testbench with eleven runs.
- Constraints for both levels in `func`, `shift` and `bist`;
  `signoff run --early` passes its checks at both levels.
- Both levels placed on the designed floorplan, which the floorplan check
  holds to its targets.

Open (see `signoff/pending`, `tb/pending` and `runs/`):
- Testbench runs that fail on the RTL (listed in `tb/pending`), and
  mutants and coverage, which follow a passing bench.
- The chip is 1.9 times the planned 30,000 cells (doc/spec.rst, "Size and
  lane count").
- Scan stitching, clock trees, routing, GDS, and every sign-off check that
  needs a layout: timing with parasitics, power, IR drop, DRC and LVS.
- The project's own scripts for scan shift, the four-state reset
  simulation, flat timing, supply current and macro pins.

## Build and test

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS
is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator,
KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the specification checks and the testbench through
`signoff run signoff/ingoda_chip.toml --only lock,design,bench,mutants`, the
lane's flow through placement with its floorplan check, the chip's
synthesis on the lane's views, and `signoff run --early` on both levels.

Other targets: `make lane` and `make chip` (through placement),
`make abstract` (the lane's LEF and Liberty, one corner a session),
`make check-floorplan`, and `make ingoda_lane-report` or
`make ingoda_chip-report` for the placed figures and pictures. Results go
to `build/`, which may be a link to a cache folder.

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
