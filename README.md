# Ingoda-RIP

Ingoda-RIP is a printer raster controller's span-list transparency
flattener: the host streams the objects and spans of each band over a
16-bit input link, and the chip composites every run of overlapping
objects in paint order (source-over on 8-bit CMYK and alpha, with nested
transparency groups) and sends 48-bit run-length records to the print
engine. It is a full chip in IHP SG13G2 at 117.5 MHz: a 72-pad ring, four
compositing lanes hardened as one partition (`ingoda_lane`), eight SRAMs,
SPI control, scan and memory BIST.

![Chip after placement (run C5)](runs/ingoda_chip_placed.png)

The design is **not signed off**. It has been synthesized and placed at
both levels, and its testbench passes; clock trees, scan stitching,
routing, GDS and the sign-off runs come next. Placement figures are from
commit 2b0b150 (runs L3 and C5 in `runs/runs.rst`); the bench and mutant
figures are from commit 13850ea (`doc/verification.rst`), whose RTL and
flow are those of 2b0b150.

## Targets

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, slow corner | 8.51 ns | placed, ideal clocks: lane WNS +0.321 ns; chip core_clk +0.99 ns, link outputs -0.72 ns, +4.70 ns once the forwarded clock's own 5.42 ns of mux and pad are counted (an estimate; run C5) | runs L3, C5 (placement, not sign-off) |
| Hold at slow and fast | 0 | not repaired yet (no clock tree) | |
| Cycles per run, 16 objects | 4.0 | 4.000 | bench `workload` |
| Grouped runs | reported | 7.593 cycles per run | bench `grouped` |
| Edge latency | 21 cycles | 20 at the pins (an upper bound; 18 in the pipeline) | bench `latency` |
| Memory test cycles | 12,000 | 5,130 | bench `bist` |
| Mutants | 85% and 70% | 26 of 30, 20 of 20 | `signoff run --only mutants` |
| Starting utilization | 56% | 55.96% on the first netlist; 54.8% for the current one on that outline | doc/floorplan.rst, `make check-floorplan` |
| Standard cells | about 30,000 | 56,830 at LANES = 4 (20,438 chip level, 9,098 per lane) | doc/spec.rst, `scripts/count_cells.py` |
| Static IR drop | 3% (1% lane, 2% chip) | not run | |
| Scan chains within 5% | 5% | chains not stitched yet | |
| Coverage | 90% | not measured | |
| DRC, LVS, antennas | clean | not run | |

## Closed and open

Closed:
- Specification (`doc/spec.rst`), interface (`doc/interface.rst`),
  floorplan (`doc/floorplan.rst`), verification plan
  (`doc/verification.rst`) and the design review table
  (`doc/design_review.rst`), with every case of both reviews fixed and
  its bench run passing.
- Full RTL of every unit at full size, the reference model and the
  self-checking chip testbench: all twelve runs pass, and the mutant
  check passes; both run in CI.
- Constraints for both levels in `func`, `shift` and `bist`;
  `signoff run --early` passes its checks at both levels.
- Both levels placed on the designed floorplan, which the floorplan check
  holds to its targets (layers, keep-outs, macro legality and
  orientation, supplies, pins, pad order, starting utilization).

Open (see `signoff/pending`, `runs/` and the verification plan):
- The chip is 1.9 times the planned 30,000 cells (doc/spec.rst, "Size and
  lane count"); LANES stays at 4 because three lanes miss the throughput.
- Four surviving mutants without a test (listed in the verification
  plan), coverage and gate-level simulation.
- Scan stitching, clock trees with the macro clock lead, routing, GDS,
  and every sign-off check that needs a layout: timing with parasitics,
  power, IR drop, DRC and LVS. The outline is redrawn at RTL freeze.
- The project's own scripts for scan shift, the four-state reset
  simulation, flat timing, internal latencies, supply current and macro
  pins.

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
