# Arcturus-TES tessellator slice

`tessellator` is the fixed-function tessellator of one shader engine, hardened as a flat ASAP7 block.
It takes one hull-shader patch a transfer on a 256-bit port, processes its six FP32 factors one per
cycle, walks the domain points of each ring on four lanes, and zips each pair of rings into
triangles, one a cycle. A new patch is accepted while earlier ones are still walked, and every patch
shows its first point 27 cycles after its accept. Points and triangle indices leave on two valid/ready
streams to domain-shader launch. Seven SRAM macros hold the factors, the rings and the point indices.
The block comes in two speed grades from one layout database, with `core_clk` at 943 ps (1.06 GHz,
configuration `tessellator`) or at 833 ps (1.2 GHz, configuration `tessellator_1g2`).

Release 3.1 (tag `release-3.1`) is that database, built by run `release-3.1`. It mends two faults of
release 3.0's RTL that gave wrong triangles on legal input: the index-cache macro after a patch that
ends in a single-point centre (design review R94) and the control word after resets of both domains or
at power-up (R96, R97, R98). Both grades meet every timing, power, routing and function target, and
release 3.1 is **signed off in both grades**: `signoff run --release` on the run's databases gave
SIGNOFF PASS, 30 passed, for `tessellator` at 943 ps and for `tessellator_1g2` at 833 ps. One
target of the requirements is missed, the size: 71,740 placed cells against about 47,000 (see Open
items).

![layout by unit](runs/release-3.1/layout.png)

Final placement of run `release-3.1`, each register coloured by its unit. Logic gates, repair, clock
and hold cells are light grey and the seven SRAMs dark grey.

## Targets

The figures come from run `release-3.1`: `make signoff NUM_CORES=14 RECORD=1` on a clean clone of
commit 0c7123f with an empty build folder and an empty HOME, and `signoff run --release` of both
configurations on its databases at commit bf25d33, which holds the run's views, its rows of
`runs/signoff.csv` and the locked main bench, and again at the tag's commit d592e5d (see [runs/release-3.1.rst](runs/release-3.1.rst), which
also compares every figure with release 3.0's). The locked limits are
[signoff/tessellator.limits.toml](signoff/tessellator.limits.toml) (943 ps) and
[signoff/tessellator_1g2.limits.toml](signoff/tessellator_1g2.limits.toml) (833 ps), and each
configuration adds its own power goal. Figures marked (estimate) rest on the SRAMs' typical-only views.

Timing and power are judged in each grade:

| Target | Goal at 1.06 GHz (943 ps) | Release 3.1 at 943 ps | Goal at 1.2 GHz (833 ps) | Release 3.1 at 833 ps |
|---|---|---|---|---|
| `core_clk` setup, routed and extracted | met at SS and FF, func and shift, 28 ps uncertainty, 5% OCV | +111.8 ps at SS (an SRAM read into the ring setup, estimate), +255.5 ps at FF (func) | the same at 833 ps | +1.84 ps at SS (the same SRAM read, estimate), +145.5 ps at FF (func); met in every mode and corner |
| Hold, routed and extracted | met at SS and FF with 8 ps uncertainty | +2.5 ps at FF, +9.8 ps at TT, +13.9 ps at SS, func and shift | the same | as at 943 ps |
| Port budgets | patch inputs 380 ps, outputs and the point and triangle ready inputs 470 ps, APB 4.5 ns | met; every port path 110 ps above its 833 ps figure | the same budgets in picoseconds | met: `patch_ready` +94.5 ps, patch inputs +24.3 ps, `tri_ready` +20.0 ps, outputs +67.3 ps (`scan_out[2]`) at SS |
| Port registers at the mean clock arrival | within 47.15 ps (5% of 943 ps) | 18.6 ps | within 41.65 ps (5% of 833 ps) | 18.6 ps |
| Power on the sustained workload | at most 30.4 mW | 30.124 mW (estimate): clock network 4.069, sequential 2.386, combinational 1.844, macros with their budgets 21.826 | at most 32.0 mW | 31.541 mW (estimate): clock network 4.593, sequential 2.684, combinational 2.070, macros with their budgets 22.193 |
| Static IR drop, fed at the M8 crossings | <= 3% per rail | 0.90% (estimate) | <= 3% per rail | 0.94% (estimate) |
| Macro power | 4 mW for `fakeram_256x128`, 2 mW for the others | at most 1.04 mW (`fakeram7_256x32`, estimate) | the same budgets | at most 1.15 mW (`fakeram7_256x32`, estimate) |
| Function on the locked bench | every run passes | 16 of 16 runs; gate-level 24 of 24 | every run passes | 16 of 16 runs; gate-level 24 of 24 |

Function and layout have the same goals in both grades, and one database gives one value for each
(the bench figures are those of the 943 ps run; the 833 ps run gives the same):

| Target | Goal | Release 3.1 (run `release-3.1`) |
|---|---|---|
| No transfer at the edge at which a reset acts | `patch_ready` low in the cycle before the `core_clk` edge at which the core reset acts and at every edge in reset; `apb_pready` likewise for the APB reset; a held patch transfers once after release and is counted once | the reset-edge checks (`+test=core_reset`, `+test=apb_reset`, `+test=ports` and the reset-edge monitors in every run) pass on the RTL and both netlists (*Tessellator slice verification*, Reset-edge checks at the ports) |
| Counter snapshot | a culled patch in both PATCHES and CULLED or in neither | 13 timed snapshots at copy offsets -3 to +3 from culled accepts and 2 timed core resets pass (*Tessellator slice verification*, Counter snapshot checks) |
| Control word after resets | the core runs only on CTRL's reset value or a value written after the last APB reset, in any order of the resets; no control output unknown once the core's reset has acted | `tests/tess_ctrl_tb.sv` (both resets at both toggle parities, CTRL writes across short APB reset pulses) and the four-state power-up check from six start states pass at both periods; the main bench does not cover it |
| Quad-64 patch (every factor 64) | <= 8,400 cycles | 8,295 |
| First point after accept | <= 30 cycles, same for every patch | 28, no spread |
| Point rate | 4 points a cycle | 4.000 while walking rings |
| Ends of the small-patch groups, edges from the stream's first accept | no later than the ideal block: 551, 935, 2,091, 2,939, 3,338 | 551, 935, 2,087, 2,919, 3,319 |
| `patch_ready` after a core reset | within 12 `apb_clk` cycles while the APB side is out of reset and CTRL.ENABLE is 1 | 5 or 6 `apb_clk` edges after the reset acts (`+test=core_reset`, seeds 1 and 2, both periods) |
| Equivalence, RTL match, crossings | pass | all pass in both configurations (crossings 11 of 11, with the new synchronizers) |
| Mutants | 85%, 14 of 20 in control logic, by the main bench | 26 of 30 (86.7%) by the main bench alone, 20 of 20 in control logic |
| Coverage | 90% of lines and branches | 100.0% of lines (1,545 of 1,545), 99.7% of branches (657 of 659) |
| Scan chains | 8 chains, every flop but the reset synchronizers | 8 of 8 shift correctly |
| Placed cells | about 47,000 (the requirements' figure) | 71,740 placed (1.53 times the figure) and 68,164 synthesized (1.45 times); missed, see Open items |
| Cell area | compared with release 3.0's 10,915 um2 | 10,886 um2 |
| Hold cells | at most 2,200 | 1,515 (1,489 HB4xp67, 26 BUFx2) |
| Outline, unchanged since RTL freeze | 27,000 to 27,100 um2, 2:1 | 232.74 x 116.37 um (27,084 um2) |
| SLVT share | <= 28% | 5.87% (LVT 26.8%, RVT 67.3%) |
| Flop fanout after placement | <= 24 | 24 |
| Clock slew | <= 60 ps | 57.0 ps at TT |
| Slew, capacitance, fanout | Liberty and SDC limits | met |
| Routing congestion | no overflow on M1 to M7 | 0 overflow at global route |
| Routing, DRC, LVS | clean | no router marker; DRC passes (58 of 288 windows drawn), and at further seeds 11 and 12, each PASS on its own 58 windows; LVS passes (pins traced, the kit has no device deck) |

## Releases

Each release builds from its tag. What each one changed, and how it was signed off, is in the
[release notes](doc/release_notes.rst).

| Release | Tag | Commit | Signed off as | Run |
|---|---|---|---|---|
| 3.1 | `release-3.1` | d592e5d | `tessellator` at 943 ps and `tessellator_1g2` at 833 ps | `release-3.1` |
| 3.0 | `release-3.0` | 1be0477 | `tessellator` at 943 ps; `tessellator_1g2` at 833 ps not signed off (bench fault, S5) | `release-3.0` |
| 2.0 | `release-2.0` | 6f31e6d | `tessellator` at 943 ps | `release-2.0` |
| 1.4 | `release-1.4` | 95a4afa | `tessellator`, `tessellator_eco1`, `tessellator_eco2` | `release-1.4` |
| 1.3 | `release-1.3` | 07557d0 | `tessellator`, `tessellator_eco1` | `release-1.3` |
| 1.2 | `release-1.2` | 8357c78 | `tessellator` | `release-1.2d` |
| 1.1 | `release-1.1` | 36734c1 | `tessellator` | `release-1.1` |

To build release 3.1, start from an empty `build/` (or make `build/` a link to an empty folder of
your own) and run:

    git clone <this repository> tessellator-3.1
    cd tessellator-3.1
    git checkout release-3.1
    make signoff NUM_CORES=14

Then run `signoff run signoff/tessellator.toml --release` and the same for `tessellator_1g2`, each
with an `--out` folder of its own.

The other releases build the same way from their own tags. The hand-off views of releases 1.3 and 1.4
are their ECO's, in `build/tessellator_eco1/handoff/` and `build/tessellator_eco2/handoff/`, and
the scripts, patches and sign-off configurations of those two ECOs are in `eco/` and `signoff/` at
tag `release-1.4` (commit 95a4afa), where they run. Release 3.1 was built in full and needed no ECO
or metal change on release 3.0's database. Release
1.1's clock-tree stage can build another tree than the one of its committed views, so its `rebuilt`
check may fail.

## Tools

The project needs these installed tools: the `signoff` command, OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`, asap7 platform), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and
Python 3. Only the ASAP7 kit is used. `signoff` is the sign-off. A configuration is signed off only
when `signoff run` ends with SIGNOFF PASS, and any other verdict, PARTIAL or OPEN among them, is not
a sign-off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-check, four-state reset check, four-state power-up check, `design_1g2.json` against its generator, `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement with the floorplan, fanout and SLVT checks, then `signoff run --early` and `--only placement` on the placed database in both grades' configurations |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make gds` | the flow stage by stage, databases in `build/tessellator/` |
| `make eco` | the timing ECO on the routed database: threshold swaps, then new cells routed alone against the held wires (`ECO_ROUTE=0` allows the swaps only) |
| `make signoff` | the flow to GDS once, with the timing ECO and the hand-off views, then `signoff run` of `tessellator` and of `tessellator_1g2` on that database, beside the project's own checks; `RECORD=1` renews `runs/signoff.csv` |
| `signoff run signoff/tessellator_1g2.toml --out DIR` | signs off the 1.2 GHz grade alone on the same database |
| `python3 scripts/grade_design.py` | writes `design_1g2.json` from `design.json` with `core_clk` at 0.833 ns (`--check` compares the committed file) |
| `make handoff`, `make check-handoff` | the hand-off views in `build/tessellator/handoff/`, with Liberty and SDC for each grade, and their read-back against each grade's sign-off run |
| `make views` | copies the LEF and each grade's Liberty and SDC into `views/`, which sign-off compares with a fresh build |
| `make integration-tables RUN=NAME` | writes the integration notes' tables from the named run |
| `make spares`, `make picture` | the spare gates near each port; the layout picture by unit |
| `openroad -no_init -exit scripts/report_hold_buffers.tcl`, `openroad -no_init -exit scripts/report_setup_classes.tcl`, `python3 scripts/report_power_groups.py` | hold cells by path class and setup endpoints by path class (env `DB`, `CORE_PERIOD_PS` and the others each script names); power by group from sign-off's `power/instances.tsv` |
| `make check-scan`, `make check-xcheck-netlist` | the scan shift through every chain and the four-state reset run, on the final netlist |
| `python3 model/gen_cases.py` | regenerates the bench's expected streams from the model |
| `scripts/sweep_bench.sh TEST PERIOD_NS FIRST LAST` | runs one bench test over a range of seeds at one period (`JOBS=N` side by side); `python3 scripts/held_offer_table.py BUILD/logs` tabulates a `core_reset` sweep's held offers |
| `scripts/powerup_check.sh [RTL_FOLDER]` | the four-state power-up check from six start states at both periods, in Icarus |

The flow closes the one database at 833 ps (`CORE_PERIOD_PS` in the Makefile), and each sign-off
configuration passes its own period to the constraints. Release 3.1's build and the sign-off of both
configurations took 1 h 29 min on 15 cores with a peak of 27.0 GB, 46% of it in the detailed route
(run `release-3.1`), and each release run took about 17 minutes at `-j 7` beside the other. Each
stage runs at a fixed thread count, since placement and routing depend on it, and `NUM_CORES` sets
only the jobs of the sign-off runs. `build/` may be a link to a folder of your own. A stage reruns
when the content of its inputs or its settings changes, not their dates.

## Documents

- [Tessellator slice specification](doc/specification.rst): the block, its arithmetic, floorplan,
  clocking, speed grades and derived margins
- [Tessellator slice interface](doc/interface.rst): ports, field layouts, registers and what happens
  where requests meet
- [Tessellator slice verification](doc/verification.rst): the model, the bench runs and their figures
- [Tessellator slice integration](doc/integration.rst): outline, pins, supplies, clocks, port budgets
  and the hand-off views
- [Design review record](doc/design_review.rst): the review findings and the test or run that covers
  each
- [Release notes](doc/release_notes.rst): what each release changed and how it was signed off
- [runs/](runs/README.rst): the run table and a record of each run that decided something

## Open items

`tb/pending` lists what fails and is open, and holds nothing now, since a release run lets nothing
stand open. These are open, or are limits of the design or of its tests that no check fails on:

- Size: the requirements ask for about 47,000 placed cells. Release 3.1 places 71,740 (1.53 times
  that) from 68,164 synthesized cells (1.45 times). Trial synthesis put about 15,600 cells in ring
  setup, 13,200 in the stitcher, 8,400 in the factor buffer with its slot array, 7,700 in the
  reciprocal and 9,700 in the four walker lanes (runs/trial-netlist.rst), so meeting the figure needs
  a smaller architecture, which no release has taken on. Sign-off's size check passes, with 63,600
  cells, buffers and ties aside, against its bar of 70,500 (1.5 times the figure).
- Figures that rest on the SRAMs' typical-only views are estimates: every setup slack whose worst
  path starts or ends at a macro (the worst path of both grades is an SRAM read, timed from a TT view
  with a 10% derate), power, macro power and IR drop. The 1.2 GHz grade's setup margin (+1.84 ps) is
  far smaller than the uncertainty of those views.
- In run `release-3.1` the main bench alone catches 20 of 20 control mutants at both periods. At
  release 3.0, seed 1 of `+test=point_stall` missed mutant 107 at 833 ps, and whether that run
  catches it still depends on the seed (design review R95).
- `make ci`'s time on the CI host varies: 1,306 s in the CI run of commit 0c7123f, over its aim of
  20 minutes, and 522 s in that of commit f74444f. A rehearsal on a clean clone of the tag's commit
  d592e5d with an empty HOME took 593 s on the 15 cores of the machine that built run `release-3.1`
  (runs/release-3.1/ci-signed.txt). Its longest part is the flow through detailed placement at
  833 ps, beside the function checks.
- The timing ECO's route of new cells has been run on one change only: two hold buffers and four nets
  on release 1.2's final database with a 15 ps hold target, which routed with no marker and passed the
  routing check (run `eco-11b`). Releases 1.1 to 2.0 needed no new cell, and a change of tens of cells
  spread over the block has not been routed this way.
- A patch that transfers at the first or second `core_clk` edge after `core_rst_n` falls is taken and
  then dropped by the reset, counted in no snapshot, and an APB write that completes at the first or
  second `apb_clk` edge after `apb_rst_n` falls is undone (R76). Keep `patch_valid` low from the fall
  of `core_rst_n` if no patch may be lost.
- In `test_mode` the ready ports follow their reset pins and `test_mode` combinationally, the block's
  only input-to-output paths. The two from `test_mode` are not timed, since it is held in every mode
  (R77). Raising `test_mode` with a patch in flight leaves the core stuck until a core reset, so
  `test_mode` may change only while both resets are asserted (R80).
- The RTL also gates `accept` and the APB write strobe with the reset, but no bench run fails without
  those two gates, since the synchronous reset takes priority at the only edges where they matter
  (R86). The equivalence check holds the database to the RTL with them.
- Two branches are not reached, so branch coverage is 657 of 659: PATCHES' arm for a cull without an
  accept, which its clock gate makes unreachable, and the ring buffer's arm that takes the written
  count when it is below the sent count (*Tessellator slice verification*, Figures).
- The factor buffer keeps the patch ID, domain and mode of each of its 128 slots in a 128 x 20 array of
  flops beside its three SRAMs. With the buffer it came to about 8,400 cells at trial synthesis (run
  `trial-1`). Moving it into a macro needs another macro.
- Mutant survivors 0, 14, 17 and 21 change no reachable state or need `scan_en` and `test_mode` apart,
  which no mode has (*Tessellator slice verification*, Mutants). Survivors 0 and 21 stay unproved,
  since the command's set-aside proofs kept a 20 s CPU limit at a `patience` of 4 and of 16.
- The late-ring groups of `+test=point_stall` fail when they surely missed the state that they judge,
  but a pass does not prove that they reached it, and only the ring bench checks the exact accept
  edge of those tris. `+test=tri_stall` prints the cycle of an isoline's last issue against its rule
  of 18 without comparing it. The timed snapshots in `+test=culls` take fixed patches and a fixed
  gap, so new cases or a new acceptance rule make them stop with a planning message rather than pass.
