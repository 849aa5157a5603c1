# Arcturus-TES tessellator slice

`tessellator` is the fixed-function tessellator of one shader engine, hardened as a flat ASAP7 block
at 943 ps (1.06 GHz). It takes one hull-shader patch a transfer on a 256-bit port, processes its six
FP32 factors one per cycle, walks the domain points of each ring on four lanes, and zips each pair of
rings into triangles, one a cycle. A new patch is accepted while earlier ones are still walked, and
every patch shows its first point 27 cycles after its accept. Points and triangle indices leave on two
valid/ready streams to domain-shader launch. Seven SRAM macros hold the factors, the rings and the
point indices.

The block is **signed off** at release 2.0 (commit 6f31e6d, tag `release-2.0`, run `release-2.0`). Release 2.0 is
the block's next revision after release 1.4, built in full from synthesis at the same outline. Its
RTL holds the two changes that releases 1.3 and 1.4 made as ECOs: a culled patch reaches PATCHES and
CULLED at the same edge, and `patch_ready` and `apb_pready` are gated with their domain's
synchronized reset, so neither port takes a transfer at the edge at which its reset acts or at any
edge in reset. It adds clock gates to four register groups that held their value on the free clock,
and repairs hold with the kit's delay cells at lower margins, so it carries 1,715 hold cells where
release 1.4 carried 4,419 and draws 29.6 mW on the workload where release 1.4 drew 32.0. One `make
signoff` on a clean clone of commit b111ca1 passed every check but `rebuilt`, which compared the
run's views with the previous release's. With the run's views committed (commit 68cb3c9),
`signoff run --release` on that run's databases gave SIGNOFF PASS, 30 checks passed and none open. Releases 1.1 to 1.4 were signed
off before it and build from their tags (see [Release](#release) and [Status](#status)).

![layout by unit](runs/release-2.0/layout.png)

The picture shows the final placement of run `release-2.0`, with each register coloured by its unit.
Flat synthesis leaves the logic gates without a unit name, so they are light grey, as are the repair,
clock and hold cells. The seven SRAMs are dark grey.

## Targets

Figures come from one `make signoff NUM_CORES=14 RECORD=1` on a clean clone of commit b111ca1 with an
empty build folder and an empty HOME, run `release-2.0` in `runs/`; the record is
`runs/release-2.0.rst`, which also compares every figure with release 1.4's.

| Target | Goal | Measured | Run, commit |
|---|---|---|---|
| No transfer at the edge at which a reset acts | `patch_ready` low in the cycle before the `core_clk` edge at which the core reset acts and at every edge in reset; `apb_pready` likewise for the APB reset; a held patch transfers once after release and is counted once | the reset-edge checks (`+test=core_reset`, `+test=apb_reset`, `+test=ports` and the reset-edge monitors in every run) pass on the RTL and both netlists; on release 1.3's RTL they fail at `core_clk` edge 13874 and with `apb_pready` high in reset (*Tessellator slice verification*, Reset-edge checks at the ports) | release-2.0, b111ca1 |
| Counter snapshot | a culled patch in both PATCHES and CULLED or in neither | 13 timed snapshots at copy offsets -3 to +3 from culled accepts and 2 timed core resets pass; the same checks on release 1.2's RTL fail at offset +2 (*Tessellator slice verification*, Counter snapshot checks) | release-2.0, b111ca1 |
| Hold cells | at most 2,200 (half of release 1.4's 4,419) | 1,715 (1,713 HB4xp67, 2 BUFx2): 552 on scan links, 397 at SRAM inputs, 214 on input ports, 142 at port registers, 400 on functional paths, 10 on scan input ports | release-2.0, b111ca1 |
| Power on the sustained workload | at most 30.4 mW (5% below release 1.4's 32.0) | 29.625 mW: clock network 3.612 (5.015), sequential 2.379 (3.315), combinational 1.816 (1.854), macros with their budgets 21.817 | release-2.0, b111ca1 |
| Placed cells and cell area | no more than release 1.4's 75,147 and 11,098 um2 | 71,577 cells, 10,816 um2 | release-2.0, b111ca1 |
| Quad-64 patch (every factor 64) | <= 8,400 cycles | 8,295 | release-2.0, b111ca1 |
| First point after accept | <= 30 cycles, same for every patch | 28, no spread | release-2.0, b111ca1 |
| Point rate | 4 points a cycle | 4.000 while walking rings | release-2.0, b111ca1 |
| Triangle rate | one a cycle | one a cycle on the quad-64 patch; small patches in thousandths, each group from its own first accept (the ideal block in brackets, figures only): quads at 2 929 (929), tris at 2 857 (874), quads at 3 958 (967), tris at 3 925 (923), one-word inner rings 882 (910) | release-2.0, b111ca1 |
| Ends of the small-patch groups, edges from the stream's first accept | no later than the ideal block: 551, 935, 2,091, 2,939, 3,338 | 551, 935, 2,087, 2,919, 3,319 | release-2.0, b111ca1 |
| Patches held in the factor buffer | figure | at most 3 over all bench runs; 1 in the workload run | release-2.0, b111ca1 |
| `core_clk` setup, routed and extracted | 943 ps at SS and FF, func and shift | +24.4 ps at SS (func; release 1.4 +16.2); met in every mode and corner | release-2.0, b111ca1 |
| Hold, routed and extracted | met at SS and FF with 8 ps uncertainty | +3.5 ps at FF, +9.0 ps at TT, +16.7 ps at SS, func and shift (release 1.4: +6.7, +15.8, +27.9) | release-2.0, b111ca1 |
| `patch_ready` output path | 470 ps outside the block, met at SS | +123.3 ps at SS (release 1.4 +69.9), from `u_core_reset.rst_n_sync` | release-2.0, b111ca1 |
| Port registers at the mean clock arrival | within 47 ps (5% of the period) | 28.2 ps (release 1.4 29.9) | release-2.0, b111ca1 |
| Clock slew | <= 60 ps | 46.7 ps at TT, no pin over (release 1.4 48.5) | release-2.0, b111ca1 |
| Slew, capacitance, fanout | Liberty and SDC limits | met | release-2.0, b111ca1 |
| Routing congestion | no overflow on M1 to M7 | 0 overflow at global route (M2 44.4%, M3 39.7%) | release-2.0, b111ca1 |
| Routing, DRC, LVS | clean | no router marker; DRC passes (58 of 288 windows drawn), and at four further seeds (11 to 14), each PASS on its own 58 windows; LVS passes (pins traced, the kit has no device deck) | release-2.0, b111ca1 |
| Equivalence, RTL match, crossings | pass | all pass | release-2.0, b111ca1 |
| Gate-level simulation | pass | 24 of 24: every bench run on the synthesized and the final netlist | release-2.0, b111ca1 |
| Mutants | 85%, 14 of 20 in control logic, by the main bench | 26 of 30 (86.7%), 20 of 20 in control logic | release-2.0, b111ca1 |
| Coverage | 90% of lines and branches | 100.0% of lines, 99.7% of branches (655 of 657) | release-2.0, b111ca1 |
| Static IR drop, fed at the M8 crossings | <= 3% per rail | 0.90% on VSS (6.3 mV), 0.70% on VDD | release-2.0, b111ca1 |
| Macro power | 4 mW for `fakeram_256x128`, 2 mW for the others | at most 1.09 mW (`fakeram7_256x32`), 0.61 mW (`fakeram_256x128`) | release-2.0, b111ca1 |
| Scan chains | 8 chains, every flop but the reset synchronizers | 12,699 scan flops, 8 of 8 shift correctly | release-2.0, b111ca1 |
| Placed cells | about 47,000 | 71,577, of which 1,715 hold cells; 68,514 cells at synthesis | release-2.0, b111ca1 |
| Outline | 27,000 to 27,100 um2, 2:1 | 232.74 x 116.37 um (27,084 um2) | release-2.0, b111ca1 |
| SLVT share | <= 28% | 5.00% | release-2.0, b111ca1 |
| Flop fanout after placement | <= 24 | 23 | release-2.0, b111ca1 |

## Release

**Release 2.0** is commit 6f31e6d, tag `release-2.0`: the sources of commit b111ca1 with the records of run
`release-2.0`, its views in `views/` and its `runs/signoff.csv`. Its `make signoff` builds the
database from the RTL and signs it off as `tessellator`, beside the project's own checks. One `make
signoff NUM_CORES=14 RECORD=1` on a clean clone of b111ca1 with an empty build folder and an empty HOME
passed 28 checks and the project's own checks 10 of 10, and failed only `rebuilt`, since main still
held release 1.2's views (run `release-2.0`, 1 h 18 min, peak 27.5 GB;
`runs/release-2.0/make-signoff.txt`). Commit 68cb3c9 holds that run's views, and `signoff run
--release` in a clone of it on the run's databases gave **SIGNOFF PASS**, 30 checks passed and none open, in 16 min 14 s (`runs/release-2.0/release.txt`).
`make check-handoff` on the same databases read back every view, 9 of 9 checks
(`runs/release-2.0/check-handoff.txt`).

To build release 2.0 from its tag:

    git clone <this repository> tessellator-2.0
    cd tessellator-2.0
    git checkout release-2.0        # or: git checkout 6f31e6d
    make signoff NUM_CORES=14

with an empty `build/` (or `build/` a link to an empty folder of your own).

**Release 1.4** is commit 95a4afa, tag `release-1.4`: the sources of commit 383e6e6 with the records of
its runs, that is ECO 2 (`eco/eco2/`) on release 1.3's routed database, the views of `views/eco2/`
and the rows of `tessellator_eco2` in `runs/signoff.csv`. Release 1.2's RTL, bench, model and flow and
`eco/eco1/` are unchanged in it, so its `make signoff` builds release 1.2's database byte for byte and
signs it off as `tessellator`, applies ECO 1 and signs that off as `tessellator_eco1`, then applies
ECO 2 to a copy in `build/tessellator_eco2/` and signs that off as `tessellator_eco2`. One `make
signoff NUM_CORES=14` on a clean clone of 383e6e6 with an empty build folder and an empty HOME gave
**SIGNOFF PASS** at all three, 30, 31 and 31 checks passed with `lock`, `rebuilt`, `record`, `frozen`
and the goals among them, and the project's own checks 30 of 30 (run `release-1.4`, 3 h 49 min, peak
27.5 GB; `runs/release-1.4/make-signoff.txt`). `signoff run --release` at all three configurations, in a
clone of 95a4afa on that run's databases, gave **SIGNOFF PASS** with none open, 30, 31 and 31 checks
passed (`runs/release-1.4/release.txt`, `release-eco1.txt`, `release-eco2.txt`). Release 1.4's hand-off views are ECO 2's,
in `build/tessellator_eco2/handoff/`.

To build release 1.4 from its tag:

    git clone <this repository> tessellator-1.4
    cd tessellator-1.4
    git checkout release-1.4        # or: git checkout 95a4afa
    make signoff NUM_CORES=14

with an empty `build/` (or `build/` a link to an empty folder of your own). In that tag the ECO alone, on
release 1.3's database in `build/tessellator_eco1/`, is `make eco2`.

**Release 1.3** is commit 07557d0, tag `release-1.3`: the sources of commit 79ea3c8 with the records of its runs and
a hand-off read-back that compares each configuration's views with its own sign-off report, that is
ECO 1 (`eco/eco1/`) on release 1.2's routed database, the views of `views/eco1/` and the rows of
`tessellator_eco1` in `runs/signoff.csv`. Release 1.2's RTL, bench, model and flow are unchanged in
it, so its `make signoff` first builds release 1.2's database byte for byte and signs it off as
`tessellator`, then applies ECO 1 to a copy in `build/tessellator_eco1/` and signs that off as
`tessellator_eco1`. One `make signoff NUM_CORES=14` on a clean clone of 79ea3c8 with an empty build
folder and an empty HOME gave **SIGNOFF PASS** at both (run `release-1.3`, 1 h 25 min), with `lock`,
`rebuilt`, `record`, `frozen` and the goals among the checks passed. `signoff run --release` at both
configurations, in a clone of 07557d0 on that run's databases, gave **SIGNOFF PASS** with none open,
30 and 31 checks passed (`runs/release-1.3/release.txt`, `runs/release-1.3/release-eco1.txt`).
Release 1.3's hand-off views are ECO 1's, in `build/tessellator_eco1/handoff/`, and `make
check-handoff` read back both releases' views, 9 of 9 checks each.

To build release 1.3 from its tag:

    git clone <this repository> tessellator-1.3
    cd tessellator-1.3
    git checkout release-1.3        # or: git checkout 07557d0
    make signoff NUM_CORES=14

with an empty `build/` (or `build/` a link to an empty folder of your own). It took 1 h 25 min on 15
cores with a peak of 27.8 GB. In that tag the ECO alone, on a release 1.2 database in `build/tessellator/`,
is `make eco1`.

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

`make handoff` builds the views from the final database, and `make check-handoff` reads them back.
In release 1.3's tag it read back release 1.2's and ECO 1's views, 9 of 9 checks each, on the
databases of run `release-1.3`. The scripts and views of ECO 1 and ECO 2 (`eco/eco1/`, `eco/eco2/`,
`signoff/tessellator_eco1.toml`, `signoff/tessellator_eco2.toml`, `views/eco1/`, `views/eco2/`) are in
tag `release-1.4`. Main keeps what serves the next ECO: `scripts/eco_copy.py` (a patched copy of the
sources), `scripts/eco_route.py` and `scripts/eco_route.tcl` (the changed nets routed alone against the
held wires) and `scripts/report_spares.py` (the spare gates near each port, `make spares`).

| View | File | Checked by |
|---|---|---|
| GDS with filler cells | `tessellator.gds` | sign-off `drc`, `lvs`; manifest hash |
| Abstract LEF | `tessellator.lef`, also in `views/` | `check-handoff` against the GDS pins; sign-off `rebuilt` |
| Netlist, with and without physical cells | `tessellator_pg.v`, `tessellator.v` | sign-off `equiv`, `gatesim`; scan shift on the final netlist |
| SPEF at SS and FF | `tessellator_slow.spef`, `tessellator_fast.spef` | `check-handoff` timing read-back |
| Liberty at SS and FF, func | `tessellator_slow.lib`, `tessellator_fast.lib`, also in `views/` | `check-handoff` against the GDS pins and flat timing; sign-off `rebuilt` |
| SDC for func and shift | `tessellator_func.sdc`, `tessellator_shift.sdc`, also in `views/` | `check-handoff` in a fresh timing session; sign-off `rebuilt` |
| Latency report | `latency.rpt` | its generator against the bench figure (28 edges) |
| Fanout report | `fanout.rpt` | sign-off `electrical`; the flop fanout after placement and after routing |

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which judges every check),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, asap7 platform), Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout and Python 3. Only the ASAP7 kit is used.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-check, four-state reset check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement with the floorplan, fanout and SLVT checks, then `signoff run --early` and `signoff run --only placement` on the placed database, with each check's start and end in `build/ci/times.txt`. The goals, `power_mw` among them, need a routed database and are judged by `make signoff` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make gds` | the flow stage by stage, databases in `build/tessellator/` |
| `make handoff` | the hand-off views in `build/tessellator/handoff/` with a manifest: GDS, abstract LEF, netlists with and without physical cells, SPEF and Liberty at SS and FF, SDC per mode, the latency and fanout reports |
| `make check-handoff` | reads every view back: LEF and Liberty against the GDS pins, the timing models against flat timing, the SDC in a fresh timing session |
| `make views` | copies the LEF, Liberty and SDC into `views/`, which sign-off compares with a fresh build |
| `make eco` | the timing ECO on the routed database: threshold swaps that keep every wire, then new cells for the endpoints still short, whose nets are routed alone against the other wires held as obstructions (`ECO_ROUTE=0` allows the swaps only) |
| `make signoff` | the flow to GDS with the timing ECO and the hand-off views, then `signoff run signoff/tessellator.toml` with every group beside the project's own checks (`scripts/signoff.sh`), the hold-buffer count among them; `RECORD=1` renews `runs/signoff.csv` |
| `make spares` | lists the spare gates near each port of the final database |
| `make picture` | draws the final placement by unit into `runs/release-2.0/layout.png` |
| `openroad -no_init -exit scripts/report_hold_buffers.tcl`, `python3 scripts/report_power_groups.py` | hold cells by path class with their slack without the cells (env `DB`, `REPORT`); power by group from sign-off's `power/instances.tsv` |
| `make check-scan`, `make check-xcheck-netlist` | the scan shift through every chain and the four-state reset run, on the final netlist |
| `python3 model/gen_cases.py` | regenerates the bench's expected streams from the model |

The whole build and sign-off is `make signoff NUM_CORES=14 RECORD=1` (leave out `RECORD=1` to keep
`runs/signoff.csv`). On a clean clone with an empty build folder and an empty HOME it took 1 h 18 min
with a peak of 27.5 GB on 15 cores, half of it in the detailed route (run `release-2.0`). Each stage runs at a fixed thread count, 8 and 14 for
the detailed route, whatever `NUM_CORES` gives, since placement and routing depend on it;
`NUM_CORES` sets only the jobs of the sign-off runs. Runs `release-1.2b`, `release-1.2c`,
`release-1.2d`, `release-1.3` and `release-1.4` wrote byte for byte the same synthesized netlist, placement, clock
tree and final database of release 1.2, runs of ECO 1 on it wrote the same ECO 1 database, and runs
`eco2-b` and `release-1.4` the same ECO 2 database, each from its tag. Release 1.4's database was built
again from its tag this way for the record of release 2.0 (`6_final.odb` byte for byte that of run
`release-1.4`), and the trials of release 2.0 wrote the same synthesized netlist and placement as run
`release-2.0`.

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

Release 2.0 is the signed-off release (see [Release](#release)). `signoff/pending` is empty. The
items below are limits of the design or of its tests that no check fails on.

- The first `make signoff` of a new revision fails `rebuilt` by construction, since its views can
  only come from that run. Release 2.0's views were committed after run `release-2.0`, and the
  release run judged them.
- The hold repair's delay-cell pass can take setup below zero into an SRAM's data inputs through the
  slew of a delay cell on a gate of high fanout, and the setup repair after it mends this (design
  review R87; seen in two trials, not in run `release-2.0`). The clock-tree stage also puts delay
  cells on 203 input port nets, and the global-route stage then adds a second buffer in front of each
  (R88). No budget is missed; both are left for a later revision.
- Hold at FF is +3.5 ps, against +6.7 ps in release 1.4, because the margins at the clock tree (0 ps)
  and at global route (10 ps) are lower; the timing ECO mended the one endpoint that routing left
  below 1 ps by a threshold swap. PATCHES' branch for a cull without an accept cannot be reached
  behind its clock gate, so branch coverage is 655 of 657.
- The timing ECO's route of new cells has been run on one change only: two hold buffers and four
  nets on release 1.2's final database with a 15 ps hold target, which routed with no marker and
  passed the routing check (run `eco-11b`, `runs/eco-route.rst`). Releases 1.1 to 2.0 needed no new
  cell, and a change of tens of cells spread over the block has not been routed this way.
- A patch that transfers at the first or second `core_clk` edge after `core_rst_n` falls is taken
  and then dropped by the reset, counted in no snapshot, and an APB write that completes at the first
  or second `apb_clk` edge after `apb_rst_n` falls is undone (design review row R76). No transfer
  takes place at the edge at which a reset acts (R73, closed by ECO 2 and held in release 2.0's RTL). The interface tells the
  source to keep `patch_valid` low from the fall of `core_rst_n` if no patch may be lost. Releases
  1.2 and 1.3 also took a transfer at the edge at which the reset acts.
- In `test_mode` the ready ports follow their reset pins and `test_mode` combinationally, the block's
  only input-to-output paths; the two from `test_mode` are not timed, since it is held in every mode
  (R77). Raising `test_mode` with a patch in flight leaves the core stuck until a core reset, so the
  integration notes allow `test_mode` to change only while both resets are asserted (R80).
- The RTL also gates `accept` and the APB write strobe with the reset, but no bench run fails without
  those two gates, since the synchronous reset takes priority at the only edges where they matter
  (R86); the equivalence check holds the database to the RTL with them.
- The factor buffer keeps the patch ID, domain and mode of each of its 128 slots in a 128 x 20 array
  of flops beside its three SRAMs. With the buffer it came to about 8,400 cells at trial synthesis
  (`runs/trial-netlist.rst`); moving it into a macro needs another macro and is not part of release
  2.0.
- The rate of small patches, by both measures, on bench run `+test=quad64` (runs `release-1.2d` to
  `release-2.0`):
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
  comparing it, while judging the patch behind at `L`. The timed snapshots in `+test=culls` take
  fixed patches of the culls cases and a gap measured from `patch_ready` (seven edges after a live
  patch), so new cases or a new acceptance rule make them stop with a planning message rather than
  pass.
- Release 1.1's views do not come back from its tag on every run: its clock-tree stage sorted the port
  registers by the address of their handles, so the balancing could pick other taps from run to run
  (run `repro-1.1`: `rebuilt` failed, every other check passed). Commit c87cd60 sorts them by name.
- The placed cell count is 71,577 (63,889 logic cells, 1,715 hold cells) against the plan's 47,000
  (68,514 cells at synthesis, 12,703 flops).
- The point rate of 4.0 counts the cycles in which each ring is walked. Over the whole quad-64 patch
  the walker waits for ring slots, since the stitcher takes two cycles per point, which gives 0.55.
