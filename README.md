# Arcturus-TES tessellator slice

`tessellator` is the fixed-function tessellator of one shader engine, hardened as a flat ASAP7 block
at 943 ps (1.06 GHz). It takes one hull-shader patch a transfer on a 256-bit port, processes its six
FP32 factors one per cycle, walks the domain points of each ring on four lanes, and zips each pair of
rings into triangles, one a cycle. A new patch is accepted while earlier ones are still walked, and
every patch shows its first point 27 cycles after its accept. Points and triangle indices leave on two
valid/ready streams to domain-shader launch. Seven SRAM macros hold the factors, the rings and the
point indices.

The block is **signed off**: release 1.1 (commit 36734c1, run `release-1.1`) gives SIGNOFF PASS with
30 checks passed. Small patches still miss one triangle a cycle at factor 2, a figure that sign-off
does not judge, listed in `signoff/pending`; see [Status](#status).

![layout by unit](runs/release-1.1/layout.png)

The picture shows the final placement of run `release-1.1`, with each register coloured by its unit.
Flat synthesis leaves the logic gates without a unit name, so they are light grey, as are the repair,
clock and hold buffers. The seven SRAMs are dark grey.

| Unit | Colour | Unit | Colour |
|---|---|---|---|
| patch input | dark blue | walker | orange |
| factor processing | cyan | point output | light orange |
| reciprocal | pale cyan | ring buffer | red |
| factor buffer | green | stitcher | purple |
| ring setup | light green | index cache | lilac |
| triangle output | brown | APB registers | pink |
| core registers | light pink | SRAM macros | dark grey |

## Targets

Figures come from one `make signoff NUM_CORES=14 RECORD=1` on a clean clone of commit f43ce41 with
an empty build folder, run `release-1.1` in `runs/`; the run record is `runs/release-1.1.rst`.

| Target | Goal | Measured | Run, commit |
|---|---|---|---|
| Quad-64 patch (every factor 64) | <= 8,400 cycles | 8,295 | release-1.1, f43ce41 |
| First point after accept | <= 30 cycles, same for every patch | 28, no spread | release-1.1, f43ce41 |
| Point rate | 4 points a cycle | 4.000 while walking rings | release-1.1, f43ce41 |
| Triangle rate | one a cycle | one a cycle on the quad-64 patch; 0.963 for quads and 0.927 for tris with every factor at 3; 0.802 and 0.611 at factor 2 (missed) | release-1.1, f43ce41 |
| Patches held in the factor buffer | figure | at most 3 over all bench runs (`bench_max_factor_buffer_patches_max`); 1 in the workload run (`bench_factor_buffer_patches_max`, the figure in `runs/signoff.csv`) | release-1.1, f43ce41 |
| `core_clk` setup, routed and extracted | 943 ps at SS and FF, func and shift | +15.2 ps at SS (func); met in every mode and corner | release-1.1, f43ce41 |
| Hold, routed and extracted | met at SS and FF | +3.2 ps at FF, +11.7 ps at TT, +21.7 ps at SS, func and shift | release-1.1, f43ce41 |
| Port registers at the mean clock arrival | within 47 ps (5% of the period) | 40.4 ps | release-1.1, f43ce41 |
| Slew, capacitance, fanout | Liberty and SDC limits | met | release-1.1, f43ce41 |
| Routing congestion | no overflow on M1 to M7 | 0 overflow at global route | grt-8, f43ce41 |
| Routing, DRC, LVS | clean | no router marker; DRC passes (58 of 288 windows drawn); LVS passes (pins traced, the kit has no device deck) | release-1.1, f43ce41 |
| Equivalence, RTL match, crossings, gate-level simulation | pass | all pass | release-1.1, f43ce41 |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 20 of 20 | release-1.1, f43ce41 |
| Static IR drop, fed at the M8 crossings | <= 3% per rail | 0.91% (6.4 mV) | release-1.1, f43ce41 |
| Macro power | 4 mW for `fakeram_256x128`, 2 mW for the others | at most 1.05 mW (`fakeram7_256x32`), 0.70 mW (`fakeram_256x128`) | release-1.1, f43ce41 |
| Scan chains | 8 chains, every flop but the reset synchronizers | 12,655 scan flops in chains of 1,781 to 1,784 (core) and 180 (APB), 8 of 8 shift correctly | release-1.1, f43ce41 |
| Placed cells | about 47,000 | 74,379 (63,435 logic cells), of which 2,727 hold buffers | release-1.1, f43ce41 |
| Outline | 27,000 to 27,100 um2, 2:1 | 232.74 x 116.37 um (27,084 um2), 54.3% of the core at the floorplan | release-1.1, f43ce41 |
| SLVT share | <= 28% | 4.67% | release-1.1, f43ce41 |
| Flop fanout after placement | <= 24 | 24 | release-1.1, f43ce41 |
| Power on the sustained workload | figure | 31.2 mW | release-1.1, f43ce41 |

## Release

Release 1.1 is commit 36734c1: the flow of commit f43ce41, whose one `make signoff` on a clean clone
built the database (run `release-1.1`), with the views and `runs/signoff.csv` of that run.
`signoff run signoff/tessellator.toml --release` on that database gave **SIGNOFF PASS**, 30 checks
passed and none open (`runs/release-1.1.rst`). The `make signoff` run itself ended in SIGNOFF FAIL,
27 passed, because its checkout still held release 1.0's views and the pending row of the hold miss
that the run had closed; both were brought up to date in 36734c1 before the release run. Known
limits that sign-off does not judge:

- the triangle rate of small patches at factor 2 (0.802 for quads, 0.611 for tris), listed in
  `signoff/pending`;
- the ring-buffer write-queue case of R41, shown to hold the walker one cycle at a time and on time
  in 96 bench cases, but not bounded by an argument;
- new cells in the ECO are routed only on request, since no such route has finished clean (listed
  in `signoff/pending`; the row was added after the release run and is no sign-off item).

`make handoff` builds the views from the final database, and `make check-handoff` reads them back
(9 of 9 checks passed on run `release-1.1`).

| View | File | Checked by |
|---|---|---|
| GDS with filler cells | `tessellator.gds` | sign-off `drc`, `lvs`; manifest hash |
| Abstract LEF | `tessellator.lef`, also in `views/` | `check-handoff` against the GDS pins; sign-off `rebuilt` |
| Netlist, with and without physical cells | `tessellator_pg.v`, `tessellator.v` | sign-off `equiv`, `gatesim`; scan shift on the final netlist |
| SPEF at SS and FF | `tessellator_slow.spef`, `tessellator_fast.spef` | `check-handoff` timing read-back |
| Liberty at SS and FF, func | `tessellator_slow.lib`, `tessellator_fast.lib`, also in `views/` | `check-handoff` against the GDS pins and flat timing; sign-off `rebuilt` |
| SDC for func and shift | `tessellator_func.sdc`, `tessellator_shift.sdc`, also in `views/` | `check-handoff` in a fresh timing session; sign-off `rebuilt` |
| Latency report | `latency.rpt` | its generator against the bench figure (28 edges) |
| Fanout report | `fanout.rpt` | sign-off `electrical`; 24 after placement and after routing |

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which judges every check),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, asap7 platform), Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout and Python 3. Only the ASAP7 kit is used.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-check, four-state reset check, `signoff run --only lock,design,coverage,mutants`, the flow through detailed placement with the floorplan, fanout and SLVT checks, then `signoff run --early` and `signoff run --only bench,placement,goals` on the placed database (the goals include the die area), with each check's start and end in `build/ci/times.txt` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make gds` | the flow stage by stage, databases in `build/tessellator/` |
| `make handoff` | the hand-off views in `build/tessellator/handoff/` with a manifest: GDS, abstract LEF, netlists with and without physical cells, SPEF and Liberty at SS and FF, SDC per mode, the latency and fanout reports |
| `make check-handoff` | reads every view back: LEF and Liberty against the GDS pins, the timing models against flat timing, the SDC in a fresh timing session |
| `make views` | copies the LEF, Liberty and SDC into `views/`, which sign-off compares with a fresh build |
| `make eco` | the timing ECO on the routed database: threshold swaps that keep every wire, and new cells routed in place only with `ECO_ROUTE=1` |
| `make signoff` | the flow to GDS with the ECO and the hand-off views, then `signoff run signoff/tessellator.toml` with every group beside the project's own checks (`scripts/signoff.sh`); `RECORD=1` renews `runs/signoff.csv` |
| `make check-scan`, `make check-xcheck-netlist` | the scan shift through every chain and the four-state reset run, on the final netlist |
| `python3 model/gen_cases.py` | regenerates the bench's expected streams from the model |

The whole build and sign-off is `make signoff NUM_CORES=14 RECORD=1` (leave out `RECORD=1` to keep
`runs/signoff.csv`). On a clean clone with an empty build folder and an empty HOME it took 1 h 53 min
with a peak of 27.6 GB, in the detailed route, on 15 cores (run `release-1.1`). Each stage runs at a
fixed thread count, 8 and 14 for the detailed route, whatever `NUM_CORES` gives, since placement and
routing depend on it; `NUM_CORES` sets only the jobs of the sign-off run. Synthesis and placement of
that run were byte for byte those of the third pass, built in another folder the day before.

`build/` may be a link to a folder of your own; every stage rebuilds from the committed files. A stage
reruns when the content of its inputs or its settings changes, not their dates, so a new checkout over
an existing build folder rebuilds only what changed.

## Documents

- `doc/specification.rst`: the block, its arithmetic, floorplan, clocking and derived margins
- `doc/interface.rst`: ports, field layouts, registers and what happens where requests meet
- `doc/verification.rst`: the model, the bench runs and their figures
- `doc/integration.rst`: outline, pins, supplies and the M8 feed points, clock latency, port budgets
  and the hand-off views
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `runs/`: the run table and a record of each run that decided something

## Status

Release 1.1 builds the block with one `make signoff` on a clean checkout and meets hold without an
ECO. The RTL is the third pass's, unchanged. Hold is repaired at the clock tree and at global route
to margins set from the drift that was measured between the global-route estimate and the routed
extraction, by path class, and the scan chains' first flops are balanced with the other port
registers (`runs/release-1.1.rst`). Open items are listed in `signoff/pending`. In short:

- Small patches miss the triangle rate: 0.802 triangles a cycle for quads with every factor at 2
  and 0.611 for tris (0.963 and 0.927 at factor 3). The rule may accept only while the free ring
  slots cover every ring not yet started plus one, and each ring holds its slot from its patch's
  decode until the stitcher frees it, so the eight slots bind (R44). Two design changes would lift
  it and were not tried: a single-point centre ring carried in the ring record instead of a slot,
  and a ring buffer allocated by words.
- The ECO stage routes new cells only with `ECO_ROUTE=1`, because no route of new cells has yet
  finished clean on this block. Three attempts on the third pass's route ended with 578, 13 and 1
  markers; `runs/release-1.1.rst` gives each cause, and the cause of the last short is not known.
  Release 1.1 needed no ECO: hold was +3.2 ps at FF after detailed route.
- A ring-buffer write queue can fill between an accept and the patch's first beat and hold the
  walker for one cycle, which the rule's count absorbs (`+test=tri_stall` drives it 96 times, every
  judged first beat on time). Nothing yet limits the held cycles in that window to one (R41).
- The placed cell count is 74,379 (63,435 logic cells) against the plan's 47,000 (68,114 cells at
  synthesis, 12,659 flops).
- The point rate of 4.0 counts the cycles in which each ring is walked. Over the whole quad-64 patch
  the walker waits for ring slots, since the stitcher takes two cycles per point, which gives 0.55.
- Mutant survivors 1 and 2 were reached by no stimulus that was tried, 14 changes only reads whose
  data nothing registers, and 17 needs `scan_en` high with `test_mode` low, which no mode has.
  A higher `patience` does not lengthen the command's set-aside proofs, which kept a 20 s CPU limit
  at 4 and at 16.
