# Ingoda-RIP

Ingoda-RIP is a printer raster controller's span-list transparency
flattener: the host streams the objects and spans of each band over a
16-bit input link, and the chip composites every run of overlapping
objects in paint order (source-over on 8-bit CMYK and alpha, with nested
transparency groups) and sends 48-bit run-length records to the print
engine. It is a full chip in IHP SG13G2 at 117.5 MHz: a 72-pad ring, four
compositing lanes hardened as one partition (`ingoda_lane`), eight SRAMs,
SPI control, scan and memory BIST.

![Chip after routing (run C16)](runs/ingoda_chip_final.png)

The design is **not signed off**. The RTL is frozen at commit aac7c90
(doc/spec.rst, "RTL freeze and outline"). Both levels were built from an
empty build folder with `make signoff` on commit ca30b4e (runs L8 and C16,
`runs/chip_route_6.rst`). The compositing lane is **signed off**:
`signoff run signoff/ingoda_lane.toml` gave SIGNOFF PASS on its layout
(run L8, `runs/signoff_ingoda_lane.txt`), and three builds of the lane
(C15, C16 and one beside them) came out byte for byte the same. The chip,
run C16 (`runs/signoff_ingoda_chip_c16.txt`), passes every timing item in
every mode and corner (setup +0.440 ns, hold +0.027 ns), DRC, LVS, IR
drop, power, equivalence, the RTL comparison, crossings, gate-level
simulation, bench, coverage and mutants, 29 checks in all, and ends
SIGNOFF FAIL on two: one antenna net, whose Metal2 piece at a memory-test
gate has an area ratio of 220.5 against 200 after the flow's five rounds
of diode repair, and the record check, since C16's figures moved from
C14's. The own flat timing across both levels misses hold by 0.017 ns at
the fast corner in the test modes. C16's layout is in the build cache and in the
picture above.

## Targets

Figures from commit ca30b4e (runs L8 and C16) unless the row names another
run.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, slow corner | 8.51 ns | lane +0.098 ns (all modes); chip +0.440 ns in every mode, test-mode pin strobes included (worst: `in_afull` in `bist`; registers +0.472 ns) | sign-off, runs L8 and C16 |
| Hold at slow and fast | 0 | lane +0.069 ns (fast); chip +0.108 ns (slow) and +0.027 ns (fast) | sign-off, runs L8 and C16 |
| Cycles per run, 16 objects | 4.0 | 4.000 | bench `workload` |
| Grouped runs | reported | 7.593 cycles per run | bench `grouped` |
| Edge latency | 21 cycles | 21 at the pins, an upper bound that holds 3 cycles of output-link wait; 18 in the pipeline (`make latency`) | bench `latency` |
| Memory test cycles | 12,000 | 5,130 | bench `bist` |
| Mutants | 85% and 70% | chip 27 of 30 (90%), 20 of 20; lane 27 of 30, 16 of 20 | sign-off, runs C16 and L8 |
| Coverage, lines and branches | 90% | chip 99.8% and 99.8%; lane 99.6% and 99.4% | sign-off, runs C16 and L8 |
| Starting utilization | 56% | 56.02% (floorplan check) and 55.82% (`make utilization`, which counts tie cells as synthesized) | doc/floorplan.rst |
| Standard cells | about 30,000 | 56,830 at LANES = 4 (20,438 chip level, 9,098 per lane, synthesized); 28,665 at the chip level once routed | doc/spec.rst, `scripts/count_cells.py`, run C16 |
| Die area | at most 7,316,000 um2 | 7,315,943 um2 (2704.80 um square) | sign-off goals, run C16 |
| Static IR drop | 1% lane, 2% chip | lane 0.047% (VDD), 0.045% (VSS); chip 0.915% (VDD), 0.930% (VSS) | sign-off, runs L8 and C16 |
| Scan chains within 5% | 5% | 1,092 to 1,098 flops, 0.55% | `make scan-balance`, run C16 |
| DRC, LVS, antennas | clean | lane clean; chip DRC 0 (the lanes as black boxes, `make lane-in-chip` holding their copy to the lane's GDS), LVS 25 of 25, antennas 1 net over (220.5 against 200) | runs L8 and C16 |
| Signal routing on Metal1 to Metal5 | no signal wire above Metal5 | chip: 27,362 nets, none above Metal5, 50 port pins on bond pads; lane: sign-off routing passes | `make top-layer` (chip), sign-off routing (lane) |
| Gate-level simulation | passes | lane 8 of 8 and chip 24 of 24 items | sign-off, runs L8 and C16 |

## Closed and open

Closed:
- Specification, interface, floorplan, verification plan, test and
  integration notes and the design review table in `doc/`, with every
  review case answered by its test or run.
- Full RTL of every unit at full size, the reference model and the
  self-checking chip testbench; all twelve runs pass, and coverage and
  mutants pass, all in CI.
- RTL freeze, and the chip outline derived from the frozen netlist at 56%.
- The lane: routing, GDS and sign-off in `func`, `shift` and `bist` at the
  slow, typical and fast corners, every check passing (run L8).
- Repeatable builds: at its pinned thread count the lane builds byte for
  byte the same through detailed routing, once the scan stitch's tie
  cells leave in name order (`runs/route_repeat.rst`).
- The chip to GDS with seal ring and fill from an empty build folder, with
  the clock plan in the floorplan's clock notes. Each link domain's clock
  mux now drives its root through a buffer, which closed the input
  capture's hold (C15 missed it by 0.10 ns) and the flow's hold repair at
  global routing.
- The flow times both corners in one session; that reads every slack as
  sign-off does except the forwarded clock's, which the flow therefore
  leaves out (`runs/flow_corners.rst`). The scan inputs' setup is timed in
  the flow again.
- Hand-off views (`make handoff`), the scan chain order file, the test
  description, the integration notes and the results document's
  generator.

Open (see `runs/` and the verification plan):
- The chip's antenna item: one net (`u_core/u_span_fifo/ram_read_data[44]`)
  breaks the Metal2 ratio at one gate, and the diodes that the flow put
  beside it do not reach that Metal2 piece. The chip is therefore not
  signed off, and the clean `make signoff` must run again with a fix.
- The record check compared with C14's figures, and C16's worst setup
  (+0.440 against +0.145 ns) and its count of excepted endpoints moved
  beyond their tolerance. `runs/signoff.csv` now holds C16's timing and
  exception figures, recorded with `--record` on the slack, exceptions and
  record checks; its other figures are C14's, which C16 matched within
  2%. A record check that passes needs the next full run.
- Flat timing across both levels (`make flat-timing`) misses hold by
  0.017 ns at the fast corner in `shift` and `bist`, on the output FIFO's
  read pointer into its first synchronizer stage, where the chip's
  sign-off reads +0.027 ns; the 44 ps between the two views is not traced.
  With the domain mux buffered, the output domain's registers take
  `core_clk` earlier in the test modes (1.160 against 1.398 ns there).
- The post-route repair (`make ingoda_chip-eco`, `flow/scripts/route_eco.tcl`)
  is not part of `make layout`; its trial on a bad copy of the lane is in
  `runs/route_eco_trial.rst`.
- The chip is 1.9 times the planned 30,000 cells (doc/spec.rst, "Size and
  lane count"); LANES stays at 4 because three lanes miss the throughput.
- Three surviving chip mutants without a test (listed with their reasons
  in the verification plan).
- The clock script reads a FIFO port's arrival as the latest clock at the
  pin, so its log reports a lag at the link-side ports that sign-off does
  not see (floorplan clock notes).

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
every own check with its bad case. On commit ca30b4e it ran in 189
minutes from an empty build folder and ended in failure, on the chip's
antenna and record items and on flat timing; every other check and every
bad case gave the expected result (runs L8 and C16). Each flow stage (`make
ingoda_lane-place`, `make ingoda_chip-route` and so on) keeps a stamp of
its inputs' content and is cleaned and run again when that changes. Other
targets: `make abstract` (the lane's LEF and Liberty, one corner a
session), `make check-floorplan`, `make ingoda_lane-report
REPORT_STAGE=6_final` for a stage's figures and picture, and the own
checks in `mk/`. Results go to `build/`, which may be a link to a cache
folder.

## Hand-off views

`make handoff` writes, from the finished build and its sign-off output,
into `build/handoff/` with a `MANIFEST.txt` of sizes and SHA-256 sums:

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
included. The chip's Liberty model carries no arc from `out_clk` to
`out_clk_fwd`, and its LEF covers every used layer with obstruction. On
C16 the target ran in under three minutes and wrote 87 files (367 MB).
`doc/results.rst` is written by `make results-doc` from one build's
sign-off and own-check outputs; it now holds runs L8 and C16.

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
