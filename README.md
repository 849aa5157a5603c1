# Arcturus-TES tessellator slice

`tessellator` is the fixed-function tessellator of one shader engine, hardened as a flat ASAP7 block
at 943 ps (1.06 GHz). It takes one hull-shader patch a transfer on a 256-bit port, processes its six
FP32 factors one per cycle, walks the domain points of each ring on four lanes, and zips each pair of
rings into triangles, one a cycle. Points and triangle indices leave on two valid/ready streams to
domain-shader launch. Seven SRAM macros hold the factors, the rings and the point indices.

The block is **not signed off**. The second pass takes the RTL of commit f8d0382, in which no
triangle leaves before the points that it names, through the flow and the whole sign-off; the
figures below are still those of the first full pass (RTL of a51a5a7) where the table says so. What
failed is listed in `signoff/pending` and under [Status](#status).

![layout by unit](runs/first-pass/layout.png)

The picture shows the final placement of the first full pass by unit, with the seven SRAMs in dark
grey and the repair, clock and hold buffers in light grey.

## Targets

Figures of the first full pass come from `make signoff` on commit 15d8a04 (RTL of a51a5a7), run
`first-pass` in `runs/`; the run record is `runs/first-pass.rst`.

| Target | Goal | Measured | Run, commit |
|---|---|---|---|
| Quad-64 patch (every factor 64) | <= 8,400 cycles | 8,292 | first-pass, 15d8a04 |
| First point after accept | <= 30 cycles, same for every patch | 28, no spread | first-pass, 15d8a04 |
| Point rate | 4 points a cycle | 4.000 while walking rings | first-pass, 15d8a04 |
| `core_clk` setup, routed and extracted | 943 ps at SS and FF, func and shift | +16.8 ps at SS (func); met in every mode and corner | first-pass, 15d8a04 |
| Hold, routed and extracted | met at SS and FF | one endpoint misses by 2.4 ps at FF (`scan_in[1]` to its first flop), func and shift | first-pass, 15d8a04 |
| Port registers at the mean clock arrival | within 47 ps (5% of the period) | 47.4 ps, 4 of 467 registers over (func, SS) | first-pass, 15d8a04 |
| Slew, capacitance, fanout | Liberty and SDC limits | 17 pins over the 320 ps slew limit, up to 798 ps, all behind the `test_mode` buffer | first-pass, 15d8a04 |
| Routing congestion | no overflow on M1 to M7 | 0 overflow at global route | grt-2, 2ba9db9 |
| Routing, DRC, LVS | clean | one router marker (M4 spacing at an index-cache pin); DRC passes (58 of 288 windows drawn); LVS passes (pins traced, the kit has no device deck) | first-pass, 15d8a04 |
| Equivalence, RTL match, crossings, gate-level simulation | pass | all pass | first-pass, 15d8a04 |
| Static IR drop, fed at the M8 crossings | <= 3% per rail | 0.93% (6.5 mV) | first-pass, 15d8a04 |
| Macro power | 4 mW for `fakeram_256x128`, 2 mW for the others | at most 1.05 mW (`fakeram7_256x32`), 0.70 mW (`fakeram_256x128`) | first-pass, 15d8a04 |
| Scan chains | 8 chains, every flop but the reset synchronizers | 12,331 flops, 8 of 8 shift correctly | first-pass, 15d8a04 |
| Placed cells | about 47,000 | 77,311 (62,023 logic cells), of which about 8,400 hold buffers | first-pass, 15d8a04 |
| Utilization at the floorplan | 54%, 2:1 | 54.0%, 231.66 x 115.83 um die | first-pass, 15d8a04 |
| SLVT share | <= 28% | 5.43% | first-pass, 15d8a04 |
| Flop fanout after placement | <= 24 | 20 | first-pass, 15d8a04 |

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which judges every check),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, asap7 platform), Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout and Python 3. Only the ASAP7 kit is used.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-check, four-state reset check, `signoff run --only lock,design,bench,goals,coverage,mutants`, the flow through detailed placement with the floorplan, fanout and SLVT checks, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make gds` | the flow stage by stage, databases in `build/tessellator/` |
| `make handoff` | the hand-off views: abstract LEF, Liberty at SS and FF, SPEF, netlists, SDC per mode |
| `make signoff` | the flow to GDS, then `signoff run signoff/tessellator.toml` with every group beside the project's own checks (`scripts/signoff.sh`) |
| `make check-scan`, `make check-xcheck-netlist` | the scan shift through every chain and the four-state reset run, on the final netlist |
| `python3 model/gen_cases.py` | regenerates the bench's expected streams from the model |

`build/` may be a link to a folder of your own; every stage rebuilds from the committed files.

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
- On the routed layout of the second pass's first floorplan (run droute-3), setup, hold and the slew
  limits are met, but port registers sit up to 57 ps ahead of the mean clock arrival against 47 ps,
  because the clock-tree step balanced them by their late arrival while the constraints take the
  midpoint of early and late. The clock-tree step now measures them the same way (eff14e8); the
  detailed route of that tree was running at this commit.
- The two index-cache macros now stand 0.48 um apart: abutted, the upper one's first read pin sat
  closer than the wide-metal spacing to the lower one's obstruction, and the router left a marker
  there that no route removes (R38).
- The placed cell count is 77,271 against the plan's 47,000 (66,518 cells at synthesis, 12,335
  flops). About 8,400 are hold buffers, most of them on scan links, because the chains are ordered
  before the tree is built (`doc/design_review.rst`, R23).
- The mutant score is 25 of 30 against a bar of 26; the five survivors change no output that a legal
  test can reach.
- The point rate of 4.0 counts the cycles in which each ring is walked. Over the whole quad-64 patch
  the walker waits for ring slots, since the stitcher takes two cycles per point, which gives 0.55.
- The limits give the scan ports a budget only in shift. The sign-off configuration adds budgets in
  func (470 ps for chains 0 to 6, 4.5 ns for chain 7), so that every port is constrained in both
  modes.
