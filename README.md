# Arcturus-TES tessellator slice

`tessellator` is the fixed-function tessellator of one shader engine, hardened as a flat ASAP7 block
at 943 ps (1.06 GHz). It takes one hull-shader patch a transfer on a 256-bit port, processes its six
FP32 factors one per cycle, walks the domain points of each ring on four lanes, and zips each pair of
rings into triangles, one a cycle. Points and triangle indices leave on two valid/ready streams to
domain-shader launch. Seven SRAM macros hold the factors, the rings and the point indices.

The block is **not signed off**: the sign-off command gives SIGNOFF OPEN, 28 checks passed. The
second full pass (RTL of f8d0382, flow of eff14e8) meets every timing, layout and electrical check;
the one check that stays open is the mutant score, 25 of 30 against 26, listed in `signoff/pending`
with the reason. Small patches also miss the
triangle rate; see [Status](#status).

![layout by unit](runs/second-pass/layout.png)

The picture shows the final placement of the second full pass by unit, with the seven SRAMs in dark
grey and the repair, clock and hold buffers in light grey.

## Targets

Figures come from `make signoff` on commit eff14e8 (RTL of f8d0382), run `second-pass` in `runs/`;
the run record is `runs/second-pass.rst`.

| Target | Goal | Measured | Run, commit |
|---|---|---|---|
| Quad-64 patch (every factor 64) | <= 8,400 cycles | 8,295 | second-pass, eff14e8 |
| First point after accept | <= 30 cycles, same for every patch | 28, no spread | second-pass, eff14e8 |
| Point rate | 4 points a cycle | 4.000 while walking rings | second-pass, eff14e8 |
| Triangle rate | one a cycle | one a cycle on the quad-64 patch; 0.265 for quads and 0.193 for tris with every factor at 2 (missed) | second-pass, eff14e8 |
| `core_clk` setup, routed and extracted | 943 ps at SS and FF, func and shift | +3.7 ps at SS (func); met in every mode and corner | second-pass, eff14e8 |
| Hold, routed and extracted | met at SS and FF | +0.9 ps at FF; met in every mode and corner | second-pass, eff14e8 |
| Port registers at the mean clock arrival | within 47 ps (5% of the period) | 27.2 ps | second-pass, eff14e8 |
| Slew, capacitance, fanout | Liberty and SDC limits | met | second-pass, eff14e8 |
| Routing congestion | no overflow on M1 to M7 | 0 overflow at global route | grt-5, eff14e8 |
| Routing, DRC, LVS | clean | no router marker; DRC passes (58 of 288 windows drawn); LVS passes (pins traced, the kit has no device deck) | second-pass, eff14e8 |
| Equivalence, RTL match, crossings, gate-level simulation | pass | all pass | second-pass, eff14e8 |
| Static IR drop, fed at the M8 crossings | <= 3% per rail | 0.91% (6.3 mV) | second-pass, eff14e8 |
| Macro power | 4 mW for `fakeram_256x128`, 2 mW for the others | at most 1.05 mW (`fakeram7_256x32`), 0.70 mW (`fakeram_256x128`) | second-pass, eff14e8 |
| Scan chains | 8 chains, every flop but the reset synchronizers | 12,552 flops, 8 of 8 shift correctly | second-pass, eff14e8 |
| Placed cells | about 47,000 | 79,622 (62,838 logic cells), of which about 9,800 hold buffers | second-pass, eff14e8 |
| Utilization at the floorplan | 54%, 2:1 | 54.0%, 232.74 x 116.37 um die | second-pass, eff14e8 |
| SLVT share | <= 28% | 4.38% | second-pass, eff14e8 |
| Flop fanout after placement | <= 24 | 23 | second-pass, eff14e8 |

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which judges every check),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, asap7 platform), Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout and Python 3. Only the ASAP7 kit is used.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-check, four-state reset check, `signoff run --only lock,design,coverage,mutants`, the flow through detailed placement with the floorplan, fanout and SLVT checks, then `signoff run --early` and `signoff run --only bench,placement,goals` on the placed database (the goals include the die area), with each check's start and end in `build/ci/times.txt` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make gds` | the flow stage by stage, databases in `build/tessellator/` |
| `make handoff` | the hand-off views: abstract LEF, Liberty at SS and FF, SPEF, netlists, SDC per mode |
| `make signoff` | the flow to GDS, then `signoff run signoff/tessellator.toml` with every group beside the project's own checks (`scripts/signoff.sh`) |
| `make check-scan`, `make check-xcheck-netlist` | the scan shift through every chain and the four-state reset run, on the final netlist |
| `python3 model/gen_cases.py` | regenerates the bench's expected streams from the model |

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

The RTL changed after the first full pass at commit f8d0382: the stitcher now uses a ring word only
once its beat has left the point port, so launch never receives a triangle index before its point
(`doc/design_review.rst`, R32). All twelve bench runs pass on it, and the quad-64 patch takes 8,295
cycles. Open items are listed in `signoff/pending`. In short:

- Small patches miss the triangle rate: 0.265 triangles a cycle for quads with every factor at 2
  and 0.193 for tris, because the acceptance rule takes the next patch only after the last beat of
  the one ahead (R31). The fix is a new acceptance rule and is not built.
- The second pass's first sign-off run ended SIGNOFF FAIL only because four rows of
  `signoff/pending` from the first pass (hold, slew, port skew, the router marker) named misses that
  no longer fail. With the rows removed, the run on the same layout gave SIGNOFF OPEN with 28
  checks passed and only the mutants open (run second-pass, `runs/second-pass.rst`). The fixes were a slew repair at global
  route with `test_mode` free, the port-register balancing measured as the constraints measure the
  mean, and the 0.48 um gap between the index-cache macros (R38).
- The mutant score is 25 of 30 against a bar of 26. Three survivors fall under the sign-off
  command's own set-aside rules (a clock gate's test pin, an SRAM enable while idle), which its
  analysis does not settle on this design, and two are redundant logic that no legal input
  reaches. The pending row gives the reason as a tool limitation; no own check stands in for it.
- The ECO stage (`make eco`, `flow/eco.tcl`) is not part of the signed path: the final stage takes
  the detailed route. Its detailed route covers the whole die and has not run to the end.
- The placed cell count is 79,622 against the plan's 47,000 (67,431 cells at synthesis, 12,556
  flops). About 9,800 are hold buffers, most of them on scan links, because the chains are ordered
  before the tree is built (`doc/design_review.rst`, R23).
- The point rate of 4.0 counts the cycles in which each ring is walked. Over the whole quad-64 patch
  the walker waits for ring slots, since the stitcher takes two cycles per point, which gives 0.55.
- The limits give the scan ports a budget only in shift. The sign-off configuration adds budgets in
  func (470 ps for chains 0 to 6, 4.5 ns for chain 7), so that every port is constrained in both
  modes.
