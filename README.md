# Arcturus-TES tessellator slice

`tessellator` is the fixed-function tessellator of one shader engine, hardened as a flat ASAP7 block
at 943 ps (1.06 GHz). It takes one hull-shader patch a transfer on a 256-bit port, processes its six
FP32 factors one per cycle, walks the domain points of each ring on four lanes, and zips each pair of
rings into triangles, one a cycle. A new patch is accepted while earlier ones are still walked, and
every patch shows its first point 27 cycles after its accept. Points and triangle indices leave on two
valid/ready streams to domain-shader launch. Seven SRAM macros hold the factors, the rings and the
point indices.

The block is **signed off** at release 1.2 (commit 8357c78, tag `release-1.2`, run
`release-1.2d`): one `make signoff` on a clean clone gave SIGNOFF PASS with 30 checks passed, and
`signoff run --release` on its database gave SIGNOFF PASS with 30 checks passed and none open.
Release 1.2 raises the triangle rate of small patches at factor 2 from 0.802 to 0.929 for quads and
from 0.611 to 0.857 for tris, and ends every group of small patches in the rate test no later than an
ideal block. Release 1.1 (commit 36734c1, tag `release-1.1`) was signed off before it. See [Release](#release) and
[Status](#status).

![layout by unit](runs/release-1.2/layout.png)

The picture shows the final placement of run `release-1.2b`, whose database runs `release-1.2c` and
`release-1.2d` built again byte for byte, with each register coloured by its unit.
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

Figures come from one `make signoff NUM_CORES=14` on a clean clone of commit b6c800f with an empty
build folder and an empty HOME, run `release-1.2d` in `runs/`, which gave SIGNOFF PASS; the run record is
`runs/release-1.2.rst`. The database of that run is byte for byte that of runs `release-1.2b` and
`release-1.2c`, whose RTL, flow and constraints are the same. Release 1.1's figures are in that
record's before-and-after table and in `runs/release-1.1.rst`.

| Target | Goal | Measured | Run, commit |
|---|---|---|---|
| Quad-64 patch (every factor 64) | <= 8,400 cycles | 8,295 | release-1.2d, b6c800f |
| First point after accept | <= 30 cycles, same for every patch | 28, no spread | release-1.2d, b6c800f |
| Point rate | 4 points a cycle | 4.000 while walking rings | release-1.2d, b6c800f |
| Triangle rate | one a cycle | one a cycle on the quad-64 patch; small patches in thousandths, each group from its own first accept (the ideal block in brackets, figures only): quads at 2 929 (929), tris at 2 857 (874), quads at 3 958 (967), tris at 3 925 (923), one-word inner rings 882 (910) | release-1.2d, b6c800f |
| Ends of the small-patch groups, edges from the stream's first accept | no later than the ideal block: 551, 935, 2,091, 2,939, 3,338 | 551, 935, 2,087, 2,919, 3,319 | release-1.2d, b6c800f |
| Patches held in the factor buffer | figure | at most 3 over all bench runs (`bench_max_factor_buffer_patches_max`); 1 in the workload run (`bench_factor_buffer_patches_max`, the figure in `runs/signoff.csv`) | release-1.2d, b6c800f |
| `core_clk` setup, routed and extracted | 943 ps at SS and FF, func and shift | +16.2 ps at SS (func); met in every mode and corner | release-1.2d, b6c800f |
| Hold, routed and extracted | met at SS and FF | +6.7 ps at FF, +16.0 ps at TT, +27.9 ps at SS, func and shift | release-1.2d, b6c800f |
| Port registers at the mean clock arrival | within 47 ps (5% of the period) | 29.9 ps | release-1.2d, b6c800f |
| Clock slew | <= 60 ps | 48.5 ps at TT, no pin over | release-1.2d, b6c800f |
| Slew, capacitance, fanout | Liberty and SDC limits | met | release-1.2d, b6c800f |
| Routing congestion | no overflow on M1 to M7 | 0 overflow at global route (M2 45.5%, M3 40.3%) | grt-10, 45d6712 (repeated in release-1.2c and release-1.2d) |
| Routing, DRC, LVS | clean | no router marker; DRC passes (58 of 288 windows drawn); LVS passes (pins traced, the kit has no device deck) | release-1.2d, b6c800f |
| Equivalence, RTL match, crossings | pass | all pass | release-1.2d, b6c800f |
| Gate-level simulation | pass | 24 of 24: every bench run on the synthesized and the final netlist | release-1.2d, b6c800f |
| Mutants | 26 of 30, 14 of 20 in control logic, by the main bench | 26 of 30 (86.7%) and 20 of 20 by the main bench alone | release-1.2d, b6c800f |
| Coverage | 90% of lines and branches | 100.0% of lines, 99.8% of branches | release-1.2d, b6c800f |
| Static IR drop, fed at the M8 crossings | <= 3% per rail | 0.94% (6.6 mV) | release-1.2d, b6c800f |
| Macro power | 4 mW for `fakeram_256x128`, 2 mW for the others | at most 1.09 mW (`fakeram7_256x32`), 0.61 mW (`fakeram_256x128`) | release-1.2d, b6c800f |
| Scan chains | 8 chains, every flop but the reset synchronizers | 12,700 scan flops in chains of 1,788 to 1,791 (core) and 180 (APB), 8 of 8 shift correctly | release-1.2d, b6c800f |
| Placed cells | about 47,000 | 75,147 (63,792 logic cells), of which 4,419 hold buffers | release-1.2d, b6c800f |
| Outline | 27,000 to 27,100 um2, 2:1 | 232.74 x 116.37 um (27,084 um2), 54.3% of the core at the floorplan | release-1.2d, b6c800f |
| SLVT share | <= 28% | 4.36% | release-1.2d, b6c800f |
| Flop fanout after placement | <= 24 | 24 | release-1.2d, b6c800f |
| Power on the sustained workload | figure | 32.0 mW | release-1.2d, b6c800f |

## Release

**Release 1.2** is commit 8357c78, tag `release-1.2`: the sources, views and `runs/signoff.csv` of
commit b6c800f with the records of its runs. One `make signoff NUM_CORES=14` on a clean clone of
b6c800f with an empty build folder and an empty HOME built the database and gave **SIGNOFF PASS**
with 30 checks passed, among them `rebuilt`, `record` and the goals (run `release-1.2d`, 1 h 11 min).
`signoff run signoff/tessellator.toml --release` on that database, in a clone of 8357c78, gave
**SIGNOFF PASS**, 30 checks passed and none open (`runs/release-1.2/release-d.txt`).
The earlier runs of the candidate are in `runs/release-1.2.rst`: `release-1.2` missed the
clock slew, `release-1.2b` stopped on the bench of release 1.1's slot rule and on the per-group
rate goals, and `release-1.2c` failed only `rebuilt`, on the order of lines in the hand-off SDC.

To build release 1.2 from its tag:

    git clone <this repository> tessellator-1.2
    cd tessellator-1.2
    git checkout release-1.2        # or: git checkout 8357c78
    make signoff NUM_CORES=14

with an empty `build/` (or `build/` a link to an empty folder of your own). It took 1 h 11 min on 15
cores, with a peak of 28.2 GB in the detailed route. Runs `release-1.2b`,
`release-1.2c` and `release-1.2d` built byte for byte the same database from the same RTL, flow and
constraints.

**Release 1.1** is commit 36734c1, tag `release-1.1`: the flow of commit f43ce41, whose one
`make signoff` on a clean clone built the database (run `release-1.1`), with the views and
`runs/signoff.csv` of that run. `signoff run signoff/tessellator.toml --release` on that database gave
**SIGNOFF PASS**, 30 checks passed and none open (`runs/release-1.1.rst`).

To build release 1.1 from its tag:

    git clone <this repository> tessellator-1.1
    cd tessellator-1.1
    git checkout release-1.1        # or: git checkout 36734c1
    make signoff NUM_CORES=14

with an empty `build/` (or `build/` a link to an empty folder of your own). It takes about two hours
on 15 cores and 28 GB. Run `repro-1.1` did this on a clean clone of 9f765ab (the same flow and RTL):
28 checks passed, and only `rebuilt` failed, because the clock-tree stage of that flow sorted the port
registers by the address of their handles and so built a different tree from run to run (setup +20.9
ps, hold +8.4 ps, against +15.2 and +3.2 in run `release-1.1`). Its timing, layout and function met
every target; its views differ from the committed ones. Commit c87cd60 sorts by name
(`runs/release-1.2.rst`). Its hand-off SDC also lists the macros' derates in an order that can change
from run to run, which commit b6c800f mended for release 1.2.

`make handoff` builds the views from the final database, and `make check-handoff` reads them back
(9 of 9 checks passed on the database of run `release-1.2d`, in 1 min 56 s).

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
| `make ci` | the test command: model self-check, four-state reset check, `signoff run --only lock,design,coverage,mutants`, `signoff run signoff/tessellator_eco1.toml --only lock,design,bench` on ECO 1's patched copy, the flow through detailed placement with the floorplan, fanout and SLVT checks, then `signoff run --early` and `signoff run --only bench,placement,goals` on the placed database (the goals include the die area), with each check's start and end in `build/ci/times.txt` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make gds` | the flow stage by stage, databases in `build/tessellator/` |
| `make handoff` | the hand-off views in `build/tessellator/handoff/` with a manifest: GDS, abstract LEF, netlists with and without physical cells, SPEF and Liberty at SS and FF, SDC per mode, the latency and fanout reports |
| `make check-handoff` | reads every view back, of release 1.2 and of ECO 1: LEF and Liberty against the GDS pins, the timing models against flat timing, the SDC in a fresh timing session |
| `make views` | copies the LEF, Liberty and SDC into `views/`, which sign-off compares with a fresh build |
| `make eco` | the timing ECO on the routed database: threshold swaps that keep every wire, and new cells routed in place only with `ECO_ROUTE=1` |
| `make eco1` | ECO 1 on release 1.2's final database: patches a copy of the RTL and bench with `eco/eco1/*.patch` into `build/tessellator_eco1/src`, synthesizes it for equivalence, rewires the database and routes the two changed nets, then runs the final, stream and hand-off stages in `build/tessellator_eco1/` |
| `make eco1-views`, `make eco1-picture` | copies ECO 1's LEF, Liberty and SDC into `views/eco1/`; draws the two rewired nets before and after into `runs/release-1.3/eco1-nets.png` |
| `make signoff` | the flow to GDS with the timing ECO and the hand-off views, ECO 1 on that database, then `signoff run signoff/tessellator.toml` and `signoff run signoff/tessellator_eco1.toml`, each with every group beside the project's own checks on its own database (`scripts/signoff.sh`); `RECORD=1` renews `runs/signoff.csv` |
| `make check-scan`, `make check-xcheck-netlist` | the scan shift through every chain and the four-state reset run, on the final netlist |
| `python3 model/gen_cases.py` | regenerates the bench's expected streams from the model |

The whole build and sign-off is `make signoff NUM_CORES=14 RECORD=1` (leave out `RECORD=1` to keep
`runs/signoff.csv`). On a clean clone with an empty build folder and an empty HOME it took 1 h 11 min
with a peak of 28.2 GB, in the detailed route, on 15 cores (run `release-1.2d`); run `release-1.2b`
took 2 h 9 min with other work beside it. Each stage runs at a fixed thread count, 8 and 14 for the
detailed route, whatever `NUM_CORES` gives, since placement and routing depend on it; `NUM_CORES`
sets only the jobs of the sign-off run. Runs `release-1.2b`, `release-1.2c` and `release-1.2d` wrote
byte for byte the same synthesized netlist, placement, clock tree and final database.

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

Release 1.2 is the signed-off release (see [Release](#release)). The one open item in
`signoff/pending` is the ECO route of new cells; the rest below are limits of the design or of its
tests that no check fails on.

- The ECO stage routes new cells only with `ECO_ROUTE=1`, because no route of new cells has yet
  finished clean on this block (three attempts, `runs/release-1.1.rst`). Release 1.2 needed no ECO:
  the routed database had +16.3 ps of setup and +6.7 ps of hold, and the ECO stage changed nothing.
- The factor buffer keeps the patch ID, domain and mode of each of its 128 slots in a 128 x 20 array
  of flops beside its three SRAMs. With the buffer it came to about 8,400 cells at trial synthesis
  (`runs/trial-netlist.rst`); moving it into a macro is not part of release 1.2.
- The rate of small patches, by both measures, on bench run `+test=quad64` (run `release-1.2d`):
  every group ends no later than the ideal block (551, 935, 2,087, 2,919 and 3,319 edges from the
  stream's first accept, against 551, 935, 2,091, 2,939 and 3,338), which the goals judge. Counted
  from each group's own first accept, the rates are 929, 857, 958, 925 and 882 thousandths against
  the ideal block's 929, 874, 967, 923 and 910. Three are lower by that measure because the block
  frees a ring's slot once the stitcher has read it and so accepts a group's first patch earlier,
  behind more triangles of the group ahead. These are figures without goals
  (`runs/rate-attempts.rst`, Group ends).
- Mutant survivors 0, 14, 17 and 21 change no reachable state or need `scan_en` and `test_mode`
  apart, which no mode has (`doc/verification.rst`, Mutants). A higher `patience` does not lengthen
  the command's set-aside proofs, which kept a 20 s CPU limit at 4 and at 16, so survivors 0 and 21
  stay unproved.
- Known weaknesses of the bench: the late-ring groups of `+test=point_stall` fail when they surely
  missed the state that they judge, but a pass does not prove that they reached it; the main bench
  does not check the exact accept edge of those tris, which only the ring bench does; and
  `+test=tri_stall` prints the cycle of an isoline's last issue against its rule of 18 without
  comparing it, while judging the patch behind at `L`.
- Release 1.1's views do not come back from its tag on every run: its clock-tree stage sorted the port
  registers by the address of their handles, so the balancing could pick other taps from run to run
  (run `repro-1.1`: `rebuilt` failed, every other check passed). Commit c87cd60 sorts them by name.
- The placed cell count is 75,147 (63,792 logic cells, 4,419 hold buffers) against the plan's 47,000
  (68,447 cells at synthesis, 12,704 flops).
- The point rate of 4.0 counts the cycles in which each ring is walked. Over the whole quad-64 patch
  the walker waits for ring slots, since the stitcher takes two cycles per point, which gives 0.55.
