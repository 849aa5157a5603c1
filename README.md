# Arcturus-TES tessellator slice

`tessellator` is the fixed-function tessellator of one shader engine, hardened as a flat ASAP7 block.
It takes one hull-shader patch a transfer on a 256-bit port, processes its six FP32 factors one per
cycle, walks the domain points of each ring on four lanes, and zips each pair of rings into
triangles, one a cycle. A new patch is accepted while earlier ones are still walked, and every patch
shows its first point 27 cycles after its accept. Points and triangle indices leave on two valid/ready
streams to domain-shader launch. Seven SRAM macros hold the factors, the rings and the point indices.
The block comes in two speed grades from one layout database, with `core_clk` at 943 ps (1.06 GHz)
or at 833 ps (1.2 GHz).

Release 2.0 is **signed off** at 943 ps (commit 6f31e6d, tag `release-2.0`, run `release-2.0`).
Release 3.0 adds the 1.2 GHz grade and is not yet signed off.

![layout by unit](runs/release-2.0/layout.png)

Final placement of run `release-2.0`, each register coloured by its unit. Logic gates, repair, clock
and hold cells are light grey and the seven SRAMs dark grey.

## Targets

Release 2.0's figures come from one `make signoff NUM_CORES=14 RECORD=1` on a clean clone of commit
b111ca1 with an empty build folder and an empty HOME, run `release-2.0`. Its record,
[runs/release-2.0.rst](runs/release-2.0.rst), compares every figure with release 1.4's. No run has
been made at 833 ps yet. The locked limits are
[signoff/tessellator.limits.toml](signoff/tessellator.limits.toml) (943 ps) and
[signoff/tessellator_1g2.limits.toml](signoff/tessellator_1g2.limits.toml) (833 ps), and each
configuration adds its own power goal.

Timing and power are judged in each grade:

| Target | Goal at 1.06 GHz (943 ps) | Release 2.0 at 943 ps (run `release-2.0`, b111ca1) | Goal at 1.2 GHz (833 ps) | Measured at 833 ps |
|---|---|---|---|---|
| `core_clk` setup, routed and extracted | 943 ps at SS and FF, func and shift, 28 ps uncertainty, 5% OCV | +24.4 ps at SS (func; release 1.4 +16.2); met in every mode and corner | 833 ps at SS and FF, func and shift, 28 ps uncertainty, 5% OCV | not yet run |
| Hold, routed and extracted | met at SS and FF with 8 ps uncertainty | +3.5 ps at FF, +9.0 ps at TT, +16.7 ps at SS, func and shift (release 1.4: +6.7, +15.8, +27.9) | met at FF with 8 ps uncertainty | not yet run |
| Port budgets and the `patch_ready` output path | patch inputs 380 ps, outputs and the point and triangle ready inputs 470 ps, APB 4.5 ns; `patch_ready` met at SS | `patch_ready` +123.3 ps at SS (release 1.4 +69.9), from `u_core_reset.rst_n_sync` | the same budgets in picoseconds | not yet run |
| Port registers at the mean clock arrival | within 47.15 ps (5% of 943 ps) | 28.2 ps (release 1.4 29.9) | within 41.65 ps (5% of 833 ps) | not yet run |
| Power on the sustained workload | at most 30.4 mW (5% below release 1.4's 32.0) | 29.625 mW: clock network 3.612 (release 1.4 5.015), sequential 2.379 (3.315), combinational 1.816 (1.854), macros with their budgets 21.817 | at most 32.0 mW | not yet run |
| Macro power | 4 mW for `fakeram_256x128`, 2 mW for the others | at most 1.09 mW (`fakeram7_256x32`), 0.61 mW (`fakeram_256x128`) | the same budgets | not yet run |

Function and layout have the same goals in both grades, and one database gives one value for each:

| Target | Goal | Release 2.0 (run `release-2.0`, b111ca1) |
|---|---|---|
| No transfer at the edge at which a reset acts | `patch_ready` low in the cycle before the `core_clk` edge at which the core reset acts and at every edge in reset; `apb_pready` likewise for the APB reset; a held patch transfers once after release and is counted once | the reset-edge checks (`+test=core_reset`, `+test=apb_reset`, `+test=ports` and the reset-edge monitors in every run) pass on the RTL and both netlists (*Tessellator slice verification*, Reset-edge checks at the ports) |
| Counter snapshot | a culled patch in both PATCHES and CULLED or in neither | 13 timed snapshots at copy offsets -3 to +3 from culled accepts and 2 timed core resets pass (*Tessellator slice verification*, Counter snapshot checks) |
| Quad-64 patch (every factor 64) | <= 8,400 cycles | 8,295 |
| First point after accept | <= 30 cycles, same for every patch | 28, no spread |
| Point rate | 4 points a cycle | 4.000 while walking rings; 0.55 over the whole quad-64 patch, where the walker waits for ring slots because the stitcher takes two cycles per point |
| Triangle rate | one a cycle | one a cycle on the quad-64 patch; small patches in thousandths, each group from its own first accept (the ideal block in brackets, figures only): quads at 2 929 (929), tris at 2 857 (874), quads at 3 958 (967), tris at 3 925 (923), one-word inner rings 882 (910) |
| Ends of the small-patch groups, edges from the stream's first accept | no later than the ideal block: 551, 935, 2,091, 2,939, 3,338 | 551, 935, 2,087, 2,919, 3,319 |
| Patches held in the factor buffer | figure | at most 3 over all bench runs; 1 in the workload run |
| Equivalence, RTL match, crossings | pass | all pass |
| Gate-level simulation | pass | 24 of 24: every bench run on the synthesized and the final netlist |
| Mutants | 85%, 14 of 20 in control logic, by the main bench | 26 of 30 (86.7%), 20 of 20 in control logic |
| Coverage | 90% of lines and branches | 100.0% of lines, 99.7% of branches (655 of 657) |
| Scan chains | 8 chains, every flop but the reset synchronizers | 12,699 scan flops, 8 of 8 shift correctly |
| Placed cells and cell area | about 47,000 planned; no more than release 1.4's 75,147 and 11,098 um2 | 71,577 cells (63,889 logic cells, 1,715 hold cells), 10,816 um2; 68,514 cells and 12,703 flops at synthesis |
| Hold cells | at most 2,200 (half of release 1.4's 4,419) | 1,715 (1,713 HB4xp67, 2 BUFx2): 552 on scan links, 397 at SRAM inputs, 214 on input ports, 142 at port registers, 400 on functional paths, 10 on scan input ports |
| Outline, unchanged since RTL freeze | 27,000 to 27,100 um2, 2:1 | 232.74 x 116.37 um (27,084 um2) |
| SLVT share | <= 28% | 5.00% |
| Flop fanout after placement | <= 24 | 23 |
| Clock slew | <= 60 ps | 46.7 ps at TT, no pin over (release 1.4 48.5) |
| Slew, capacitance, fanout | Liberty and SDC limits | met |
| Routing congestion | no overflow on M1 to M7 | 0 overflow at global route (M2 44.4%, M3 39.7%) |
| Routing, DRC, LVS | clean | no router marker; DRC passes (58 of 288 windows drawn), and at four further seeds (11 to 14), each PASS on its own 58 windows; LVS passes (pins traced, the kit has no device deck) |
| Static IR drop, fed at the M8 crossings | <= 3% per rail | 0.90% on VSS (6.3 mV), 0.70% on VDD |

## Releases

Each release builds from its tag. What each one changed, and how it was signed off, is in the
[release notes](doc/release_notes.rst).

| Release | Tag | Commit | Signed off as | Run |
|---|---|---|---|---|
| 2.0 | `release-2.0` | 6f31e6d | `tessellator` at 943 ps | `release-2.0` |
| 1.4 | `release-1.4` | 95a4afa | `tessellator`, `tessellator_eco1`, `tessellator_eco2` | `release-1.4` |
| 1.3 | `release-1.3` | 07557d0 | `tessellator`, `tessellator_eco1` | `release-1.3` |
| 1.2 | `release-1.2` | 8357c78 | `tessellator` | `release-1.2d` |
| 1.1 | `release-1.1` | 36734c1 | `tessellator` | `release-1.1` |

To build release 2.0, start from an empty `build/` (or make `build/` a link to an empty folder of
your own) and run:

    git clone <this repository> tessellator-2.0
    cd tessellator-2.0
    git checkout release-2.0
    make signoff NUM_CORES=14

The other releases build the same way from their own tags. The hand-off views of releases 1.3 and 1.4
are their ECO's, in `build/tessellator_eco1/handoff/` and `build/tessellator_eco2/handoff/`. Release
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
| `make ci` | the test command: model self-check, four-state reset check, `design_1g2.json` against its generator, `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement with the floorplan, fanout and SLVT checks, then `signoff run --early` and `--only placement` on the placed database in both grades' configurations |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make gds` | the flow stage by stage, databases in `build/tessellator/` |
| `make eco` | the timing ECO on the routed database: threshold swaps, then new cells routed alone against the held wires (`ECO_ROUTE=0` allows the swaps only) |
| `make signoff` | the flow to GDS once, with the timing ECO and the hand-off views, then `signoff run` of `tessellator` and of `tessellator_1g2` on that database, beside the project's own checks; `RECORD=1` renews `runs/signoff.csv` |
| `signoff run signoff/tessellator_1g2.toml --out DIR` | signs off the 1.2 GHz grade alone on the same database |
| `python3 scripts/grade_design.py` | writes `design_1g2.json` from `design.json` with `core_clk` at 0.833 ns (`--check` compares the committed file) |
| `make handoff`, `make check-handoff` | the hand-off views in `build/tessellator/handoff/`, with Liberty and SDC for each grade, and their read-back against each grade's sign-off run |
| `make views` | copies the LEF and each grade's Liberty and SDC into `views/`, which sign-off compares with a fresh build |
| `make integration-tables RUN=NAME` | writes the integration notes' tables from the named run |
| `make spares`, `make picture` | the spare gates near each port; the layout picture by unit |
| `openroad -no_init -exit scripts/report_hold_buffers.tcl`, `python3 scripts/report_power_groups.py` | hold cells by path class (env `DB`, `REPORT`); power by group from sign-off's `power/instances.tsv` |
| `make check-scan`, `make check-xcheck-netlist` | the scan shift through every chain and the four-state reset run, on the final netlist |
| `python3 model/gen_cases.py` | regenerates the bench's expected streams from the model |

The flow closes the one database at 833 ps (`CORE_PERIOD_PS` in the Makefile), and each sign-off
configuration passes its own period to the constraints. Release 2.0's whole build and sign-off, with
one configuration, took 1 h 18 min with a peak of 27.5 GB on 15 cores, half of it in the detailed
route (run `release-2.0`). Each stage runs at a fixed thread count, since placement and routing depend
on it, and `NUM_CORES` sets only the jobs of the sign-off runs. `build/` may be a link to a folder of your own. A stage reruns when the
content of its inputs or its settings changes, not their dates.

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

`signoff/pending` is empty. These are open, or are limits of the design or of its tests that no check
fails on:

- Release 3.0 has no database yet, and no figure of the 1.2 GHz grade has been measured.
- The first `make signoff` of a new revision fails `rebuilt` by construction, since its views can only
  come from that run, and `record` has no rows of `tessellator_1g2` in `runs/signoff.csv` until a run
  with `RECORD=1` writes them.
- In release 2.0 the hold repair's delay-cell pass can take setup below zero into an SRAM's data inputs
  through the slew of a delay cell on a gate of high fanout, which the setup repair after it mends
  (design review R87; seen in two trials, not in run `release-2.0`). The clock-tree stage also put
  delay cells on 203 input port nets, and the global-route stage then added a second buffer in front
  of each (R88). The flow now turns such a delay cell into a buffer and keeps every input port net to
  its own buffer, which no full run has exercised yet.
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
- PATCHES' branch for a cull without an accept cannot be reached behind its clock gate, so branch
  coverage is 655 of 657.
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
