Tessellator slice release notes
===============================

Every release of ``tessellator`` is one flat block in the outline frozen at RTL freeze, at 943 ps
(1.06 GHz) and, from release 3.0 on, also at 833 ps (1.2 GHz). Releases 1.1, 1.2, 2.0, 3.0 and 3.1
were built in full from synthesis, while releases 1.3 and 1.4 were metal-only ECOs on the routed
database of the release before them. A release is a commit with a
tag. You build it from that tag with ``make signoff`` in an empty build folder, and it counts as
signed off only when ``signoff run --release`` on the databases of that build gives SIGNOFF PASS with
nothing open. The run table under ``runs/`` lists every run named here.

Release 3.1
-----------

Tag ``release-3.1``: the sources of commit ``0c7123f`` with the records of run ``release-3.1``, both
grades' views in ``views/``, both configurations' rows in ``runs/signoff.csv`` and the locked main
bench that times ``patch_ready`` after ``apb_rst_n`` rises. The other later change is a fix of
``scripts/report_setup_classes.tcl``, a report that the build does not run. Both grades are signed
off.

Release 3.1 mends two faults of release 3.0 that gave wrong triangles on legal input. The stitcher
takes the index-cache macro from its count of inner rings rather than from the ring slot, so a patch
that ends in a single-point centre no longer shares a macro with the next patch's ring 1 (design
review R94). The held control word is reset with the APB side, and the core holds CTRL's reset value
while it sees the APB side in reset and, after a core reset, listens to the APB side only once
``apb_rst_n`` reads high, through a synchronizer of four flops (R96 to R98). The locked bench now
holds the held-offer change (design review S5), and the project's benches gained the ring bench's
``centre_cache``, the control-word bench ``tests/tess_ctrl_tb.sv`` and the four-state power-up check.
The flow, the constraints and the outline are release 3.0's.

``make signoff NUM_CORES=14 RECORD=1`` on a clean clone of ``0c7123f`` with an empty build folder and
an empty HOME (run ``release-3.1``, 1 h 29 min) built the database in one pass. The timing ECO found
nothing to mend. Setup is met by 1.84 ps at 833 ps and by 111.8 ps at 943 ps, hold by 2.46 ps at FF,
and power is 30.124 mW at 1.06 GHz and 31.541 mW at 1.2 GHz, each under its goal.

With the run's views and rows and the locked main bench committed (``bf25d33``), ``signoff run
--release`` on the run's databases gave::

    SIGNOFF PASS tessellator: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS tessellator_1g2: 30 passed; not applicable: frozen, antenna, levels, faults

The main bench alone catches 26 of 30 mutants (86.7%, bar 85%) and 20 of 20 in control logic at
both grades. It fails a run unless ``patch_ready`` rises at the sixth or seventh ``core_clk`` edge
after ``apb_rst_n`` first rises, which catches mutant 20, the core's synchronizer of ``apb_rst_n`` cut
from four flops to two (design review R99). The size stays missed: 71,740 placed cells against the
requirements' about 47,000.

Release 3.0
-----------

Tag ``release-3.0``: the sources of commit ``68a3f8d`` with the records of run
``release-3.0``, both grades' views in ``views/`` and both configurations' rows in
``runs/signoff.csv``.

Release 3.0 adds the 1.2 GHz speed grade. The RTL is release 2.0's, and one layout database closes
``core_clk`` at 833 ps and serves both grades: configuration ``tessellator`` signs it off at 943 ps and
``tessellator_1g2`` at 833 ps, each with its own design description and its own period passed to the
constraints. The flow gives every clock gate the SLVT threshold and splits every gate of more than 64
flops into copies of at most 48, since the point port's gate enables missed by 39 ps at 833 ps. The
hold repair keeps every input port on its own buffer and turns back any delay cell that breaks
setup (design review R87 and R88), and the timing ECO also repairs slew. The hand-off has one GDS,
LEF, netlist and SPEF set and Liberty and SDC for each grade.

At 943 ps, ``signoff run --release`` on run ``release-3.0``'s databases gave SIGNOFF PASS, 30 passed, none open. At 833 ps
setup is met by 0.04 ps and power is 31.631 mW against 32.0 mW, and every check passes but four: the
locked bench's ``+test=core_reset`` fails at seeds 1 and 2 from a fault of the bench (its held offer
is never made when the drawn reset is shorter than its lead), and coverage, the mutant run and
gate-level simulation fail from the same two runs. The release run at 833 ps gave SIGNOFF FAIL, 26
passed, failed bench, coverage, mutants and gatesim, so the 1.2 GHz grade is not signed off until the
locked bench is mended (design review S5).

Release 2.0
-----------

Tag ``release-2.0``, commit ``6f31e6d``: the sources of commit ``b111ca1`` with the records of run
``release-2.0``, its views in ``views/`` and its rows in ``runs/signoff.csv``.

Release 2.0 is the next revision after release 1.4, built in full from synthesis at the same
outline. Its RTL holds the two changes that releases 1.3 and 1.4 made as ECOs. A culled patch reaches
PATCHES and CULLED at the same edge, and ``patch_ready`` and ``apb_pready`` are gated with their
domain's synchronized reset, so neither port takes a transfer at the edge at which its reset acts or
at any edge in reset (design review R73). The ready registers are named ``ready_register``, and the
ECO-only names ``port_ready`` and ``port_pready`` and the ``culled_event`` flop are gone. The bench
is release 1.2's with the bench patches of both ECOs applied. On release 1.3's RTL the reset-edge
checks fail at ``core_clk`` edge 13874 and with ``apb_pready`` high in reset, and on release 1.2's
RTL the timed snapshots fail at copy offset +2.

Release 2.0 also clocks four register groups through clock gates of their own (the snapshot word,
the PATCHES and CULLED counters, the ring buffer's slot counts and its write holding registers). It
repairs hold with the kit's delay cells where 100 ps of setup slack remains, to a margin of 0 ps at
the clock tree and 10 ps at global route, and builds the tree with no dummy clock loads. Hold at FF is
therefore +3.5 ps, against +6.7 ps in release 1.4, and the timing ECO mended the one endpoint that
routing left below 1 ps by a threshold swap. The sign-off configuration gained a power goal of 30.4
mW, and ``make signoff`` a count of hold cells (at most 2,200). The patches, configurations and views
of the two ECOs stay in tag ``release-1.4``.

``make signoff NUM_CORES=14 RECORD=1`` on a clean clone of ``b111ca1`` with an empty build folder and
an empty HOME (run ``release-2.0``, 1 h 18 min, peak 27.5 GB) passed 28 checks and the project's own
checks 10 of 10. It failed only ``rebuilt``, since main still held release 1.2's views. Commit
``68cb3c9`` holds that run's views, and ``signoff run --release`` in a clone of it on the run's
databases gave SIGNOFF PASS, 30 checks passed and none open, in 16 min 14 s. ``make check-handoff``
on the same databases read back every view, 9 of 9 checks. DRC at four further seeds (11 to 14)
passed at each, and ``.ci/run`` on a clean clone of ``469a13e`` passed 8 of 8 in 480 s. Release 1.4's
database was built again from its tag for the comparison (``6_final.odb`` byte for byte that of run
``release-1.4``), and the trials of release 2.0 wrote the same synthesized netlist and placement as
run ``release-2.0``. The run record *Release 2.0* has the trials behind the hold repair and the clock
gates, and the hold cells by class and the power by group of both releases.

Two faults found in review stay open: the delay-cell pass can take setup below zero into an SRAM's
data inputs (R87, seen in trials ``gate`` and ``gm10`` at -21.1 and -22.7 ps before the setup repair
that follows), and the clock-tree stage put delay cells on 203 input port nets, in front of which the
global-route stage added a second buffer (R88).

Release 1.4
-----------

Tag ``release-1.4``, commit ``95a4afa``: the sources of commit ``383e6e6`` with the records of its
runs, ECO 2 (``eco/eco2/``) on release 1.3's routed database, the views of ``views/eco2/`` and the
rows of ``tessellator_eco2`` in ``runs/signoff.csv``.

In releases 1.2 and 1.3 both ready ports were plain registers, so they were still high in the cycle
before the edge at which their domain's reset takes effect. A patch offered there transferred and was
dropped, counted in neither PATCHES nor CULLED, and an APB write that completed there was lost (design
review R73). ECO 2 gates each ready port with its domain's synchronized reset, using the placed spare
AO21 nearest each port (21 um from ``patch_ready``, 28 um from ``apb_pready``). It added, removed and
moved no cell and rerouted 8 nets. The ``patch_ready`` setup slack at SS went from +298.0 ps to
+69.9 ps (run ``eco2-c``). ``make eco2`` applies the ECO alone to release 1.3's database in
``build/tessellator_eco1/``.

Release 1.2's RTL, bench, model and flow and ``eco/eco1/`` are unchanged in this tag, so its ``make
signoff`` builds release 1.2's database byte for byte and signs it off as ``tessellator``, applies
ECO 1 and signs that off as ``tessellator_eco1``, then applies ECO 2 to a copy in
``build/tessellator_eco2/`` and signs that off as ``tessellator_eco2``. One ``make signoff
NUM_CORES=14`` on a clean clone of ``383e6e6`` with an empty build folder and an empty HOME (run
``release-1.4``, 3 h 49 min, peak 27.5 GB) gave SIGNOFF PASS at all three, 30, 31 and 31 checks
passed, and the project's own checks 30 of 30. The three databases were byte for byte those of runs
``release-1.2d``, ``eco1-c`` and ``eco2-b``. ``signoff run --release`` at all three configurations, in
a clone of ``95a4afa`` on that run's databases, gave SIGNOFF PASS with none open. ``.ci/run`` on a
clean clone of ``562404b`` passed 10 of 10 in 482 s. The hand-off views of release 1.4 are ECO 2's,
in ``build/tessellator_eco2/handoff/``.

Release 1.3
-----------

Tag ``release-1.3``, commit ``07557d0``: the sources of commit ``79ea3c8`` with the records of its
runs and a hand-off read-back that compares each configuration's views with its own sign-off report,
ECO 1 (``eco/eco1/``) on release 1.2's routed database, the views of ``views/eco1/`` and the rows of
``tessellator_eco1`` in ``runs/signoff.csv``.

Release 1.2 counted an accept into PATCHES two edges after it and the cull of that patch into CULLED
three edges after it, so a snapshot could hold a culled patch in PATCHES and not yet in CULLED. ECO 1
counts CULLED from ``patch_culled``, which is already one edge behind the accept. It moves four pins
from the net of ``culled_event`` to that of ``patch_culled``, adds no cell and reroutes 2 nets, and
``culled_event`` stays in its place and in its scan chain. Setup (+16.2 ps at SS), hold at FF
(+6.7 ps), port-register skew (29.9 ps), clock slew (48.5 ps) and IR drop (0.94%) equal release
1.2's. ``make eco1`` applies the ECO alone to a release 1.2 database in ``build/tessellator/``.

Its ``make signoff`` first builds release 1.2's database byte for byte and signs it off as
``tessellator``, then applies ECO 1 to a copy in ``build/tessellator_eco1/`` and signs that off as
``tessellator_eco1``. One ``make signoff NUM_CORES=14`` on a clean clone of ``79ea3c8`` with an empty
build folder and an empty HOME (run ``release-1.3``, 1 h 25 min, peak 27.8 GB) gave SIGNOFF PASS at
both, with ``lock``, ``rebuilt``, ``record``, ``frozen`` and the goals among the checks passed.
``signoff run --release`` at both configurations, in a clone of ``07557d0`` on that run's databases,
gave SIGNOFF PASS with none open, 30 and 31 checks passed, and ``make check-handoff`` read back both
releases' views, 9 of 9 checks each. ``.ci/run`` on clean clones of ``79ea3c8`` and ``aa2964f``
passed 9 of 9 each. The hand-off views of release 1.3 are ECO 1's, in
``build/tessellator_eco1/handoff/``.

Release 1.2
-----------

Tag ``release-1.2``, commit ``8357c78``: the sources, views and ``runs/signoff.csv`` of commit
``b6c800f`` with the records of its runs.

Release 1.2 reopened the RTL for the triangle rate of small patches. The ring buffer's 512 words
became one circular space in which a small patch holds one ring slot, the bounds of a patch are ready
in time for the next small patch to be accepted six cycles after it, and the block frees a ring's slot
once the stitcher has read it. Quads with every factor at 2 went from 802 to 929 triangles a thousand
cycles and tris from 611 to 857 (runs ``release-1.1`` and ``release-1.2d``). The rate goals moved from
each group's rate to the edge at which the group ends, counted from the stream's first accept. Every
group now ends no later than the ideal block (551, 935, 2,087, 2,919 and 3,319 edges against 551, 935,
2,091, 2,939 and 3,338). Counted from each group's own first accept, three groups are slower than the
ideal block, because the block accepts a group's first patch earlier, behind more triangles of the
group ahead. The run record *Rate of small patches* gives the three design changes and the measure.

The flow changed in three places. The clock-tree stage sorts the port registers by name, since
sorting them by the address of their handles built another tree from run to run (commit
``c87cd60``). The write holding registers of the ring buffer load by enable on the free clock, which
brought the clock slew at TT from 77.6 ps to 48.5 ps (``45d6712``). The hand-off SDC lists the
macros' derates sorted, since ``write_sdc`` ordered them by address (``b6c800f``).

Four ``make signoff`` runs on clean clones led to the release. ``release-1.2`` missed the clock slew,
and its release run failed, so no tag was made. ``release-1.2b`` stopped on the bench of release 1.1's
slot rule and on the per-group rate goals, and ``release-1.2c`` failed only ``rebuilt``, on the order
of lines in the hand-off SDC. ``release-1.2d``, on a clean clone of ``b6c800f`` with an empty build
folder and an empty HOME, built the database and gave SIGNOFF PASS with 30 checks passed, among them
``rebuilt``, ``record`` and the goals, and the project's own checks 10 of 10 (1 h 11 min, peak
28.2 GB in the detailed route). It was the first release to pass from the one command. ``signoff run
signoff/tessellator.toml --release`` on that database, in a clone of ``8357c78``, gave SIGNOFF PASS,
30 checks passed and none open. ``make check-handoff`` passed 9 of 9, and ``.ci/run`` on a clean clone
of the same commit passed 8 of 8. Runs ``release-1.2b``, ``release-1.2c`` and ``release-1.2d``, and
later ``release-1.3`` and ``release-1.4``, built byte for byte the same synthesized netlist,
placement, clock tree and final database. The run record *Release 1.2 candidate* has every run.

Release 1.1
-----------

Tag ``release-1.1``, commit ``36734c1``: the flow of commit ``f43ce41``, whose one ``make signoff`` on
a clean clone built the database (run ``release-1.1``), with the views and ``runs/signoff.csv`` of
that run.

Release 1.0's release run, on the database of run ``third-pass``, failed on one hold endpoint,
``scan_in[0]`` to a factor-buffer slot flop at -0.35 ps at FF. Release 1.1 closes hold at its cause in
the main flow. Hold drift from global route to sign-off was measured by path class, and the hold
margins were set from it: 15 ps at global route, with extra margin on the SRAM clock pins and the
scan inputs. The constraints are read again after each global-route estimate, setup is repaired once
more after the hold buffers, and the scan chains' first flops are balanced as port registers. Every
stage also runs at a pinned thread count. The RTL did not change. The bench gained the phase
``+test=tri_stall`` (design review R41).

``make signoff NUM_CORES=14 RECORD=1`` on a clean clone of ``f43ce41`` with an empty build folder and
an empty HOME (1 h 53 min, peak 27.6 GB) failed only on the checkout: ``slack`` on a pending row of
the old hold miss, under which nothing failed any more, and ``rebuilt`` against release 1.0's views.
With the row removed and the run's views committed (``36734c1``), ``signoff run
signoff/tessellator.toml --release`` on that database gave SIGNOFF PASS, 30 checks passed and none
open. ``make check-handoff`` passed 9 of 9.

Release 1.1's views do not come back from its tag on every run. Its clock-tree stage sorted the port
registers by the address of their handles, so the balancing could pick other taps from run to run.
Run ``repro-1.1``, one ``make signoff`` on a clean clone of ``9f765ab`` (the same flow and RTL),
passed 28 checks and failed only ``rebuilt``, with setup +20.9 ps and hold +8.4 ps against +15.2 and
+3.2 in run ``release-1.1``. Its timing, layout and function met every target. Building release 1.1
from its tag takes about two hours on 15 cores and 28 GB.

Figures by release
------------------

These are sign-off's figures of each release's run at 943 ps, with port-register skew at SS.
Releases 1.3 and 1.4 are their ECO configurations, ``tessellator_eco1`` and ``tessellator_eco2``.

================== =========== ============ =========== =========== ===========
Figure             1.1         1.2          1.3         1.4         2.0
================== =========== ============ =========== =========== ===========
Run                release-1.1 release-1.2d release-1.3 release-1.4 release-2.0
Setup at SS        +15.2 ps    +16.2 ps     +16.2 ps    +16.2 ps    +24.4 ps
Hold at FF         +3.2 ps     +6.7 ps      +6.7 ps     +6.7 ps     +3.5 ps
Port-register skew 40.4 ps     29.9 ps      29.9 ps     29.9 ps     28.2 ps
Hold cells         2,727       4,419        4,419       4,419       1,715
Placed cells       74,379      75,147       75,147      75,147      71,577
Cell area          11,041 um2  11,098 um2   11,098 um2  11,098 um2  10,816 um2
Power, workload    31.2 mW     32.0 mW      32.0 mW     32.0 mW     29.6 mW
IR drop            0.91%       0.94%        0.94%       0.94%       0.90%
================== =========== ============ =========== =========== ===========

Release 1.1's hold cells are the count of its log. Releases 1.3 and 1.4 keep release 1.2's cells.
