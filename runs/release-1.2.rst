Release 1.2 candidate
=====================

Release 1.2 reopens the RTL of release 1.1 for the triangle rate of small patches. The three design
changes and their bench figures are in ``rate-attempts.rst``. This record holds the reproduction of
release 1.1 on a clean clone, the timing of the new RTL at placement and the RTL changes made there,
the three ``make signoff`` runs of the candidate on a clean clone (the second after the fix of a
clock slew miss, the third with the bench brought up to the new slot rule and the rate goals judged
over the stream), their release runs, and the coverage and mutant figures measured beside sign-off
while the bench's run ``+test=tri_stall`` still judged the slot rule of release 1.1.
``release-1.2/`` holds the tool's own lines of each run and the layout picture.

Release 1.1 reproduced on a clean clone
---------------------------------------

``make signoff NUM_CORES=14 RECORD=1`` ran on a clean clone of commit ``9f765ab`` (the flow and RTL of
release 1.1's ``36734c1``) with an empty build folder and an empty HOME, run ``repro-1.1``. It took
2 h 01 min 09 s of wall time with a peak resident set of 27,703,732 kB (the detailed route), on 15
cores; for most of its first hour trial placements of the new RTL ran beside it at seven threads.
Its last lines (``release-1.2/repro-1.1.txt``)::

    SIGNOFF FAIL tessellator (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record
    signoff: signoff run FAILED (exit 1)
    signoff: running macro-power
    signoff: macro-power passed
    9 passed, 1 failed

Every timing, layout and function check passed. ``rebuilt`` failed: the LEF was equal, but 719 and
764 entries of the fast and slow Liberty and both SDC files differed from the committed views of
release 1.1. ``record`` is not applicable in a run that writes ``runs/signoff.csv``
(``26 figures were written to runs/signoff.csv, not compared``), so no ``RECORD=1`` run can show it
passing; against the committed file the run's figures were setup +20.9 ps against +15.2, hold +8.4 ps
against +3.2, power 31.153 mW against 31.157 and wire 374,357 um against 373,930.

Synthesis and placement gave release 1.1's figures (+33.98 ps at placement, 10,286 um2). The clock
tree stage did not: +0.58 ps and 2,546 hold buffers against -3.85 ps and 2,554 in run ``release-1.1``,
and after it 675 hold buffers at global route against 173. The same stage, run again by hand on the
reproduction's own placement (``openroad -threads 8 flow/cts.tcl`` into a copy of its build folder),
gave -3.85 ps, +9.47 ps and 2,554 hold buffers, release 1.1's figures, so the stage does not repeat
from run to run. The two logs first differ at the flow's port-register balancing (``Port registers,
round 0: 30 delay buffers added`` against 31). That step sorted the port registers with
``lsort -unique`` on their odb handles, which are addresses, and the order of the groups decides which
tap each late register takes and where the delay buffers go. Commit ``c87cd60`` sorts them by name.
With that change the stage repeated: run by hand on the candidate's placement and inside the
candidate's ``make signoff`` below, it wrote the same ``4_cts.odb`` byte for byte (md5
``26268393262e1c64653711c55c946363``; -0.20 ps, +7.12 ps and 1,343 hold buffers both times, the
same delay buffers round by round). Before the change, the candidate's first ``make signoff`` (on
``0d06caf``, stopped at detailed routing for it) had given -0.20 ps, +7.02 ps and 1,342 hold
buffers on the same placement. The placement files of the two candidate runs were equal too
(md5 of ``3_place.odb``).

Release 1.1's views were not built again with the corrected stage: its clock tree is now a different
one, so they cannot be, and the tag of release 1.1 keeps the old stage. Built from its tag, release
1.1 gives one of the trees that the address order allows, and ``rebuilt`` passes only when that is
the tree of run ``release-1.1``.

Timing at placement
-------------------

The acceptance, ring-setup, walker and stitcher paths carry the new logic. Each placement below ran on
the frozen outline and floorplan with the flow of release 1.1, and its figures are the flow's own
report at the end of detailed placement: setup at SS in func with scan flops swapped in, the clock
gates, 5% derates and 28 ps of uncertainty, with ideal clocks. Runs ``place-9a`` and ``place-9`` used
the pinned eight threads, the trials seven (``make place STAGE_THREADS=7`` in a folder of their own,
beside other runs), on the RTL with the fixes of the rows above them, before it was committed. At
seven and at eight threads the RTL of ``3ba3a73`` gave the same worst paths and
the same figures (-2.76 ps, TNS -7.25 ps).

========== ======== ========= ============================================================================
Run        RTL      Setup     Worst core_clk path and what was changed
========== ======== ========= ============================================================================
place-8    f43ce41  +34.0 ps  release 1.1 (``point_ready`` to ``u_point_out.count[1]``); the reproduction
                              below gave +33.98 ps
place-9a   c22d50c  -9.44 ps  ``u_ring_setup.head_info[65]`` (the domain) through the walker's compare
                              of the point count with 1, its issue and ``head_pop``, to the enable of
                              the descriptor queue's tail (``g_queue[1].stored``), which selects
                              every bit of its 434-bit entry through a fanout tree. Fix: ring setup
                              flags a single-point centre in the descriptor as it forms it, the
                              tail is clocked only for a new descriptor, and the head entry's select
                              takes ``head_pop`` only at its last gate
trial-9b   working  +7.40 ps  ``u_ring_buffer.record_slot[1]`` through a chain of eight BUFx2 to
                              ``u_stitcher.held_patch_id[13]``: the take pointer selects the record
                              multiplexer's 83 bits. Fix: four clones of the take pointer, each for a
                              quarter of the bits, each counting from its own output
trial-9c   working  +21.65 ps ``u_walker.skid_full`` through a chain of six buffers to the ring buffer's
                              ``wd_in``: synthesis had merged the lanes' copies of ``skid_full`` and
                              ``advance`` into one register. Fix: each copy computes its next value
                              from its own output
place-9    3ba3a73  -2.76 ps  ``u_stitcher.rb_read_valid[0]`` through the read grant and ``plan_fire``
                              to ``u_stitcher.reader[1].count_left[8]``, with an INVx1 driving 17 loads;
                              left to the repair after the clock tree. TNS -7.25 ps over three endpoints
========== ======== ========= ============================================================================

The worst path of ``3ba3a73`` lies within 5% of the period (47.15 ps), the target at placement. The
new copies are checked by assertions, ``take_clone[c] == take_pointer`` in the ring buffer and the
lanes' copies against ``skid_full`` and ``advance`` in the walker, and each failed the bench on a
scratch copy of the RTL with one copy counting wrong (``+test=domains`` and on for the first,
``+test=point_stall`` and ``+test=ports`` for the second). The bench figures did not change.

Cells and flops
---------------

Synthesis figures are Yosys's statistics; placed figures count the instances of ``3_place.odb``
without taps and fillers (``instances`` less macros and taps).

=========================== ================ ================
Figure                      release 1.1      3ba3a73
                            (reproduction)   (place-9)
=========================== ================ ================
cells at synthesis          68,121           68,085
cell area at synthesis      13,768 um2       13,772 um2
placed cells                67,331           67,218
flops                       12,659           12,704
clock gates                 252              250
placed cell area            10,176 um2       10,174 um2
setup at placement          +33.98 ps        -2.76 ps
hold at placement (SS)      +16.32 ps        +16.19 ps
=========================== ================ ================

The cell count stays under the locked ceiling of 1.5 times the plan's 47,000 (70,500), which the
sign-off check ``size`` judges on the synthesized netlist. The attempts and the timing changes added
registers (the start address and centre flag in each ring record, the clones and copies, the queued
single-point flag) and replaced the write queues by one holding register per macro; the net change
is 45 flops.

The make signoff run of the candidate
-------------------------------------

``make signoff NUM_CORES=14 RECORD=1`` ran on a clean clone of commit ``c87cd60`` (RTL of ``3ba3a73``)
with an empty build folder and an empty HOME, run ``release-1.2``. It took 1 h 54 min 16 s of wall
time, 772% of a core on average, with a peak resident set of 27,756,388 kB (the detailed route). Each
stage ran at its pinned thread count, 8 and 14 for the detailed route; for its first half hour a
hand-run clock-tree stage and the CI rehearsal ran beside it.

Setup is at SS and hold at FF, with the flow's own timing.

========= ========= ========= ==================================================================
Stage     Setup     Hold      Worst core_clk path and what was done
========= ========= ========= ==================================================================
place-9   -2.76 ps  +16.19 ps ``u_stitcher.rb_read_valid[0]`` to ``reader[1].count_left[8]`` (see
                              above); 67,218 cells
cts-9     -0.20 ps  +7.12 ps  ``u_walker.beat_count[3]`` to a walker lane's ``operand_base_v[22]``
                              after setup repair; 1,343 hold buffers by the log (3,123 in the
                              database), 161 port-clock delay buffers in eight rounds
grt-9     +0.12 ps  +14.62 ps ``u_ring_setup.ring_first`` to a descriptor register
                              (``head_base_v[34]``) after the second setup repair; 948 more hold
                              buffers by the log (1,527 in the database), no overflow (M2 45.2%,
                              M3 40.6%, M4 20.3%)
droute-9  +6.85 ps  +7.21 ps  route extracted; ``u_factor_buffer.g_macro[2].macro.macro`` to
                              ``u_ring_setup.g_span[4].near_stored[23]``. 51 min at 14 threads,
                              markers 16,963, 1,841, 1,001, 18, 1, 1, then none
eco-9     +6.9 ps   +7.2 ps   nothing below the 1 ps margin, nothing changed
========= ========= ========= ==================================================================

The ECO stage's own lines::

    ECO: worst setup slack 6.9 ps, worst hold slack 7.2 ps
    ECO: 0 setup endpoints below 0 ps, 0 hold endpoints below 1 ps
    ECO: no setup violation and no hold slack below 1 ps after routing, nothing changed, the final stage takes 5_2_route.odb

The run's last lines (``release-1.2/make-signoff.txt``)::

    SIGNOFF FAIL tessellator (not signed off): 22 passed; failed: clocks, rebuilt; open: bench, coverage, mutants, gatesim, goals; not applicable: frozen, antenna, levels, faults, record
    signoff: signoff run FAILED (exit 1)
    signoff: running macro-power
    signoff: macro-power passed
    9 passed, 1 failed

``rebuilt`` compared the views of release 1.1 in the checkout with the new ones, as in run
``release-1.1``; the views and ``runs/signoff.csv`` that the run wrote were committed (``9b8128f``).
``bench``, ``coverage``, ``mutants`` and ``gatesim`` stop at the locked ``+test=tri_stall`` and
``goals`` misses three rate goals, all rows of ``signoff/pending``. ``clocks`` failed on the clock
slew at TT:

    fail slew/func/TT: 77.595 ps (at most 60), u_ring_buffer.macro[0].parked_data[107]$_DFF_P_/CLK; 32 of 12704 pins over

The 32 pins are flops of the holding register of ring-buffer macro 0, which has its own clock gate
(139 flops). Most of them lie right of the macro, at x 149 to 202 um, and the rest in a column at the
macro's pin edge on its left, at x 108 to 110 um. The tree builder gave the gate 16 BUFx12 leaves;
four of them stand at x 149 um and y 44 to 56 um and each drives 7 to 12 flops of both groups, up to
64 um away across the macro (``clkbuf_4_4`` to ``clkbuf_4_7`` of ``park_clk``, read from the final
database). The miss is a row
of ``signoff/pending``. It needs the clock tree built again; after routing it would need moved or
new cells routed, which the ECO stage does not do by default.

Every other check passed: slack in every mode and corner (setup +6.9 ps at SS, hold +7.2 ps at FF),
port-register skew 29.7 ps against 47.15, routing, DRC on the 58 windows drawn, LVS by traced pins,
IR drop 0.93%, equivalence, the RTL match and crossings. The project's own checks passed 9 of 9 (the
tenth line of the count is the sign-off run): floorplan, fanout (24), SLVT share (4.91%), the
four-state runs on the RTL and the final netlist, the scan shift through 8 of 8 chains (389 s), the
hand-off latency reports at both corners and the macro power (at most 1.09 mW against 2 mW). ``make
check-handoff`` in the clone passed 9 of 9 in 3 min 5 s.

Release run
-----------

``signoff run signoff/tessellator.toml --release -j 8`` ran in the clone at commit ``901833e`` (the
views and ``runs/signoff.csv`` of the run, and the pending row of the clock slew) on the database of
the make signoff run. It took 17 min 5 s, beside ``make check-handoff``
(``release-1.2/release.txt``)::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  slack        36 of 36 items passed, 456 s
    FAIL  clocks       14 of 16 items passed, 1011 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF FAIL tessellator (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, clocks, goals; not applicable: frozen, antenna, levels, faults

Release bars admit no open item, so the rows of ``signoff/pending`` count as failures here: the
locked ``+test=tri_stall`` (``bench``; ``coverage`` and ``mutants`` stop at it with an error, and
``gatesim`` fails it on both netlists), the clock slew, and three rate goals. ``rebuilt`` found the
committed LEF, Liberty and SDC views equal to the ones the run built, and ``record`` found the run's
28 figures within 2% of ``runs/signoff.csv``. Release 1.2 is therefore not released, and no tag was
made.

Clock slew trials
-----------------

Two clock-tree trials ran after the release run, each in a folder of its own at eight threads, to
find a fix for the slew miss. Their figure is the worst clock-pin slew at SS with placement
parasitics on the clock-tree database (a script outside the repository, ``set_propagated_clock``,
``estimate_parasitics -placement``); on the candidate's own clock tree it gives 125.4 ps at
``u_ring_buffer.macro[0].parked_data[123]`` and 32 pins above 60 ps, the pins that sign-off found at
TT.

- ``-sink_clustering_max_diameter 30`` added to ``clock_tree_synthesis`` (``-obstruction_aware``,
  also tried, is obsolete in this OpenROAD and only warns), on the candidate's placement: the gate's
  tree came out the same (125.4 ps, 32 pins), while the register tree changed from 157 to 53 buffers
  and took 2,847 hold buffers. Rejected.
- The holding registers loading by enable on the ungated clock instead of through their own clock
  gates (an RTL change in ``tess_ring_buffer.sv``, in a scratch clone of ``4a4c3b4``; the locked
  bench gave the same figures with the same one failing run, and the ring bench passed 14 of 14),
  synthesis, placement and clock tree: worst clock-pin slew 67.7 ps at a walker lane's flop, 9 pins
  above 60 ps at SS and none of the ring buffer's. Setup was +5.60 ps at placement and -2.91 ps after
  the clock tree, hold +3.06 ps with 2,796 hold buffers.

The second was then taken on through global route (+0.28 ps, +14.87 ps, no overflow), detailed route
(markers 1,077, 23, then none) and the final stage in the same scratch folder (``make final``), and
``signoff run signoff/tessellator.toml --only clocks,slack -j 12`` on it gave::

    PASS  slack        36 of 36 items passed, 163 s
    FAIL  clocks       16 of 17 items passed, 566 s
            fail pending/slew/*/TT: nothing fails under the pending row tessellator:clocks:slew/*/TT: remove the row

Clock slew at TT was 48.5 ps (at most 60, 0 of 12,704 pins over), setup +16.2 ps at SS, hold +6.7 ps
at FF, +16.0 ps at TT and +27.9 ps at SS, and port-register skew 29.9 ps; the only failure is the
pending row of the candidate's miss, under which nothing failed on this database. No other check
and no hand-off ran on it. The change went to main as commit ``45d6712``, which also removes the row,
and the second ``make signoff`` below is its whole run.

The second make signoff run
---------------------------

``make signoff NUM_CORES=14 RECORD=1`` ran on a clean clone of commit ``45d6712`` (the flow of
``c87cd60`` and the enable-loaded holding registers) with an empty build folder and an empty HOME,
run ``release-1.2b``. It took 2 h 09 min 05 s of wall time, 765% of a core on average, with a peak
resident set of 27,898,736 kB (the detailed route). For its first 25 minutes sign-off's coverage and
mutant checks ran beside it at two jobs on a scratch copy (see Coverage and mutants), and a ring-bench
run was written and tried at up to four threads. Before it started, the locked bench on the new RTL
gave the same figures and the same one failing run as on ``3ba3a73``
(``signoff run --only design,bench``), and the ring bench passed 14 of 14.

Setup is at SS and hold at FF, with the flow's own timing. Synthesis, placement and the clock tree
gave the figures of the routed trial above, so the stages repeated on the same RTL.

========== ========= ========= ==================================================================
Stage      Setup     Hold      Worst core_clk path and what was done
========== ========= ========= ==================================================================
place-10   +5.60 ps  +21.72 ps ``u_walker.beat_count[3]`` to ``u_walker.write_address[7]``;
                               67,585 placed cells, 12,704 flops, 248 clock gates, 10,197 um2
                               (68,454 cells at synthesis)
cts-10     -2.91 ps  +3.06 ps  ``u_ring_buffer.macro[1].waiting`` to the ring-buffer macro's
                               write inputs, through the holding register's select, after setup
                               repair; 2,796 hold buffers, 157 port-clock delay buffers in eight
                               rounds
grt-10     +0.28 ps  +14.87 ps ``u_stitcher.reader[0].arrived[46]`` to ``reader[0].entries[66]``
                               after the second setup repair; 1,623 more hold buffers, no overflow
                               (M2 45.5%, M3 40.3%, M4 19.5%)
droute-10  +16.31 ps +5.45 ps  route extracted. 58 min at 14 threads, markers 17,458, 1,885, 1,077,
                               23, then none
eco-10     +16.3 ps  +6.7 ps   nothing below the 1 ps margin, nothing changed
========== ========= ========= ==================================================================

The final database holds 4,419 hold buffers (instances named ``hold``, all ``BUFx2``), 2,796 from
the tree stage and 1,623 from global route, as the log says. The log of run ``release-1.2`` counted
1,343 and 948, but its databases hold 3,123 after the tree and 4,650 in the end (read by an odb
script outside the repository), so its count in the log left some out. By the databases the new run
has 231 fewer hold buffers. The placed cells rose by 178 and the cell area by 18 um2.

The run's last lines (``release-1.2/make-signoff-b.txt``)::

    PASS  clocks       16 of 16 items passed, 868 s
    SIGNOFF FAIL tessellator (not signed off): 22 passed; failed: rebuilt; open: bench, coverage, mutants, gatesim, goals; not applicable: lock, frozen, antenna, levels, faults, record
    9 passed, 1 failed

``clocks`` passed, with the clock slew at TT 48.5 ps at ``u_ring_setup.g_queue[1].stored[65]`` and no
pin over 60 ps, and port-register skew 29.9 ps at SS. ``rebuilt`` compared the views of run
``release-1.2`` in the checkout with the new ones and failed, as expected. The views,
``runs/signoff.csv`` and the integration tables of this run were committed (``1e00450``). ``lock``
was not applicable in the clone, which lies outside the project's folder and has no locked copy
beside it; the release run below, in a clone beside the project, passed it. ``bench``, ``coverage``,
``mutants``, ``gatesim`` and ``goals`` are open on the rows of ``signoff/pending``, as in run
``release-1.2``. The project's own checks passed 9 of 9.

Every other check passed: setup +16.2 ps at SS (``patch_data[209]`` into the patch input's cull
logic), hold +6.7 ps at FF, +16.0 ps at TT and +27.9 ps at SS, routing with no marker, DRC on the 58
windows drawn, LVS by traced pins, IR drop 0.94% (6.6 mV on VSS), equivalence, the RTL match and
crossings. ``make check-handoff`` in the release clone passed 9 of 9 in 3 min 22 s. ``.ci/run`` on a
clean clone of the records' commit ``1895735``, with an empty HOME and build folder, passed 8 of 8 in
12 min 30 s (``release-1.2/ci-b.txt``).

Second release run
------------------

``signoff run signoff/tessellator.toml --release -j 8`` ran in a clone of commit ``1e00450`` (the
views and ``runs/signoff.csv`` of run ``release-1.2b``) on the database of that run, with the build
folder linked to it. It took 18 min 33 s, beside ``make check-handoff``
(``release-1.2/release-b.txt``)::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    FAIL  bench        15 of 16 items passed, 256 s
    PASS  clocks       16 of 16 items passed, 982 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF FAIL tessellator (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, goals; not applicable: frozen, antenna, levels, faults

Every failure is a row of ``signoff/pending``: the locked ``+test=tri_stall`` (``bench``, and
``coverage``, ``mutants`` and ``gatesim``, which stop at it or fail it on both netlists) and three
rate goals. Release 1.2 is therefore not released, and no tag was made.


Coverage and mutants
--------------------

Sign-off's ``coverage`` and ``mutants`` run every bench run before they measure, and stop on the
locked ``+test=tri_stall`` (rows of ``signoff/pending``). They were run on a scratch copy of commit
``a9b7fba`` whose bench list in ``design.json`` leaves out that run, with the ring bench as the extra
bench, ``signoff run signoff/tessellator.toml --only coverage,mutants -j 2`` (9 min 39 s)::

    PASS  coverage     3 of 3 items passed, 320 s
            note: lines: 100.0% by the design's own bench alone, which is what binds at a release
            note: branches: 99.8% by the design's own bench alone, which is what binds at a release
    FAIL  mutants      1 of 3 items passed, 578 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: all: 80.0% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

(The two lines that ask to remove the pending rows are of the scratch copy, in which nothing failed
under them.) The same measure on commit ``3ba3a73``, before the ring bench's lead check, caught 24 of
30 and 19 of 20: mutants 8 and 106 on the lead limit of a small patch survived, and the check now
catches both (*Tessellator slice verification*, Ring bench). Of the five survivors left, 2, 14, 17 and
21 are those of release 1.1. Survivor 0 holds ``held_domain[1]`` at 0 in the cycle that takes a
carried single-point centre; only a tri or quad ring carries one, and both have that bit at 0, so no
reachable state changes. Survivor 21 holds bit 1 of ``word_span`` at 1 where a forward run takes the
rest of a word; a forward run starts at position 1 and then only at multiples of 4, where the bit is 1.
The command proved neither equivalent.

The same measure ran again on a scratch copy of commit ``45d6712`` (the enable-loaded holding
registers), beside the run ``release-1.2b``, 9 min 45 s. It drew the same 30 and 20 mutants and gave
the same figures: 100.0% of lines and 99.8% of branches, 25 of 30 and 20 of 20, 24 and 19 by the
locked bench alone, with survivors 0, 2, 14, 17 and 21.

The ring bench's run ``+test=late_ring`` (commit ``556ab3e``) then took survivor 2. It holds the
walker with an isoline's last two lines in the descriptor queue until ring setup has formed a tri's
ring-1 values, so the tri's ring 0 is queued after them, and it failed at its first tri on a scratch
copy of the RTL with that mutant (*Tessellator slice verification*, Ring bench and Mutants).
``signoff run signoff/tessellator.toml --only mutants -j 4`` on a scratch copy with that run, whose
bench list again leaves out ``+test=tri_stall``, caught 26 of 30 (86.7%, the bar is 85%) and 20 of 20,
mutant 2 by ``late_ring``. The locked bench alone, which is what counts at a release, still catches
24 of 30 (80.0%). On a like scratch copy of commit ``1e00450``, the sources of run ``release-1.2b``
with ``late_ring``, ``--only coverage,mutants -j 6`` (3 min 29 s) gave the same: 100.0% of lines,
99.8% of branches, 26 of 30 and 20 of 20, 24 and 19 by the locked bench alone.

The bench at the new slot rule
------------------------------

The bench and its cases left the lock so that they could follow the ring-slot rule of release 1.2.
Three changes came first (commits ``56d2f57``, ``58b0ea2`` and ``a26bd90``), and a review of the
bench diff against the bench of release 1.1 then brought three more (``737f945``). The review read
only the specification and *Tessellator slice interface* beside the diff, and its findings are rows
R63 to R66 of *Design review record*. The bench of ``05863a7`` equals that of release 1.1,
so the table below lists each check against both. The bench keeps its twelve runs, and the cases
that no change touched regenerate byte for byte.

=============================================== ======== ================================================
Check                                           State    Reason or what it catches
=============================================== ======== ================================================
slot wait of ``+test=tri_stall``: the patch     changed  Its group took four slots under the present
behind a group that holds eight slots waits for          rule, since a single-point centre takes none,
its accept while ``tri_ready`` is low                    so the fifth patch was accepted as the rule
                                                         allows. The group is now a quad at inside 3,
                                                         two tris at 3 and two tris at 2 (2, 2, 2, 1
                                                         and 1 slots), and the last centre is walked
                                                         with all eight slots in use (review row R63).
                                                         The generator stops unless the group holds
                                                         eight slots and the two centres
every beat ahead of the waiting patch taken     added    A walker that makes a single-point centre wait
within 100 cycles plus those beats after the             for a slot (R63); the watchdog caught it
group's last accept                                      before, without a message of its own
R41's 96 isolines (``queue_fill``)              kept     Reached again, after the slot-wait phase of
                                                         the same run
walker bound ``W``, judged for patches whose    changed  The sum counted rings, so a patch with a
rings all find a slot                                    single-point centre counted one slot too many
                                                         and fewer patches were judged (R64): 435 now
lead of a small patch: at the first accept      added    Mutants 8 (``setup_free``) and 106
after a live patch of at most two rings, 21              (``setup_watch``), which only the ring bench
less the cycles not held is at most 16                   caught
110 late-ring groups in ``+test=point_stall``   added    Mutant 2 (ring setup's ``ring_carry``), which
(an isoline of five- or nine-beat lines, a tri           only the ring bench caught
of three rings or more, ``point_ready`` low
after the tri's accept)
a late-ring group fails when the isoline's last added    A change of timing that would let the groups
beat comes before edge 28 plus its line beats            miss the state that they judge (R65). A miss
after the tri's accept, and when a window has            proves the state was missed; a pass does not
no group                                                 prove that it was reached
five group ends in ``+test=quad64``             added    Printed as figures for the rate goals (below)
every other check                               kept
=============================================== ======== ================================================

Each changed or added check failed once on a scratch copy. The bench runs were built by Verilator
as sign-off builds them and run from the project's root:

================================================= ================= =============================================
Scratch copy                                      Run               Failing line
================================================= ================= =============================================
acceptance admits a ninth ring slot               ``tri_stall``,    "BENCH FAIL patch 90 accepted while the
                                                  from its          eight ring slots were held with tri_ready
                                                  slot-wait phase   low"
mutant 8, ``setup_free`` held at 1                ``point_stall``   "BENCH FAIL patch 110 accepted 8 edges after
                                                                    the small patch 109, whose lead was 18 or
                                                                    more"
mutant 106, ``setup_watch`` held at 0             ``point_stall``   the same line
mutant 2, ``ring_carry`` inverted                 ``point_stall``   "BENCH FAIL patch 230 (id c4f6) beat 7 of
                                                                    10", two coordinates one unit low
walker makes a single-point centre wait for a     ``tri_stall``     "BENCH FAIL slot wait: 2 of 3 beats of patch
slot                                                                90 taken 178 cycles after the accept of
                                                                    patch 90"
the same walker                                   ``registers``     "BENCH FAIL patch 25 (id 7429): 413 cycles
                                                                    from its first beat to its last, walker
                                                                    bound W = 160 allows at most 159"
bench with the ``point_ready`` windows of the     ``point_stall``   "BENCH FAIL late ring: isoline 229 took its
late-ring groups 60 edges later                                     last beat 23 edges after the accept of tri
                                                                    230 (window 0)"
================================================= ================= =============================================

The ninth-slot copy fails eleven of the twelve runs at an earlier check (a first point 61 cycles
after its accept), so the slot-wait line was drawn from a scratch bench that starts ``tri_stall`` at
that phase; the same bench passes on the RTL. The first guard of the late-ring groups allowed twice
the line beats and failed on the RTL (36 edges against 38), since the ring being walked keeps its
descriptor entry; the bound was set from the specification's handover text. The review also noted
that ``queue_fill`` prints the cycle of an isoline's last issue against the rule of 18 without
comparing it, as in release 1.1; the patch behind the isoline is judged at ``L``, which a late issue
would break.

On commit ``737f945``, ``signoff run signoff/tessellator.toml --only bench,coverage,mutants -j 6``
passed every run, with 3.8 s of simulation for all twelve, 100.0% of lines (1,539 of 1,539) and
99.8% of branches (658 of 659), and 26 of 30 mutants (86.7%) and 20 of 20 in control logic. A
scratch copy of the configuration without the ring bench gave the same verdict for every mutant, and
the check's own figures by the main bench alone equal its totals. Survivors 0, 14, 17 and 21 are
those of *Tessellator slice verification*, Mutants. On the database of run ``release-1.2b``, every
bench run of commit ``10cf93d`` passed on the synthesized and the final netlist (``gatesim``, 24 of
24), and those of ``7eafd4c`` passed ``bench`` again.

The rate goals over the stream
------------------------------

The five rate goals counted each small-patch group from its own first accept, which marks down a
block that accepts a group's first patch early. They now hold the edge of each group's last triangle,
counted from the first accept of the factor-2 quad group, to the ideal block's (*Tessellator slice
specification*, Rate goals). ``rate-attempts.rst``, Group ends, gives the figures, among them those of
release 1.1's RTL under the new bench, which misses all five:

============================= ====== ============= ============
Group end, edges              Goal   release 1.1   candidate
============================= ====== ============= ============
``small_quad_end_cycles``     551    638           551
``small_tri_end_cycles``      935    1,229         935
``small_quad3_end_cycles``    2,091  2,389         2,087
``small_tri3_end_cycles``     2,939  3,221         2,919
``one_word_inner_end_cycles`` 3,338  3,628         3,319
============================= ====== ============= ============


The third make signoff run
--------------------------

``make signoff NUM_CORES=14 RECORD=1`` ran on a clean clone of commit ``7eafd4c`` (the sources of
``45d6712`` with the bench and rate goals above) with an empty build folder and an empty HOME, run
``release-1.2c``. It took 1 h 14 min 28 s of wall time with a peak resident set of 28,049,356 kB,
35 minutes of it in the detailed route, with nothing else running beside it for most of the route.
A first start on commit ``cbd0d56``, before the review fixes of the bench, was stopped in its
detailed route and decided nothing.

Synthesis, placement, the clock tree, both routes and the final stage repeated run
``release-1.2b``: ``1_synth.v``, ``3_place.odb``, ``4_cts.odb``, ``6_final.def`` and ``6_final.odb``
are byte for byte those of that run, and its log differs only in times and in the order of
parallel jobs. The stage figures are therefore those of ``place-10`` to ``eco-10``. The run's last
lines (``release-1.2/make-signoff-c.txt``)::

    PASS  gatesim      24 of 24 items passed, 432 s
    PASS  mutants      2 of 2 items passed, 539 s
    PASS  goals        11 of 11 items passed, 0 s
    N/A   record       31 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL tessellator (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record
    9 passed, 1 failed

Every bench run passed on the RTL and on both netlists, coverage and mutants passed (100.0% and
99.8%, 26 of 30 and 20 of 20 by the main bench alone), and the five group-end goals passed. The lock
passed in this clone. ``rebuilt`` failed on the two hand-off SDC files, whose LEF and Liberty were
equal to the committed ones::

    FAIL  rebuilt/views/tessellator_func.sdc: differs from build/tessellator/handoff/tessellator_func.sdc
    FAIL  rebuilt/views/tessellator_shift.sdc: differs from build/tessellator/handoff/tessellator_shift.sdc

The files held the same lines in another order. ``write_sdc`` writes the timing derates of the three
macro cells once for each corner's library, and orders them by the cells' addresses in memory, which
change from run to run. Commit ``b6c800f`` makes the SDC generator sort those lines and drop the
copies, since each pair set the same derate on the same name. The new generator, run twice on the
database of this run, wrote equal files, and they replace the committed views. That commit also holds
``runs/signoff.csv`` as this run wrote it: every figure as in run ``release-1.2b``, and the five group
ends added.

Release run on the database of run release-1.2c
-----------------------------------------------

``signoff run signoff/tessellator.toml --release -j 6`` then ran in the clone of run
``release-1.2c``, moved to commit ``b6c800f``, on that run's database, with the hand-off SDC written
again by the new generator. It took 16 min 27 s, beside the first half hour of the next run
(``release-1.2/release-c.txt``)::

    PASS  bench        16 of 16 items passed, 512 s
    PASS  gatesim      24 of 24 items passed, 810 s
    PASS  mutants      2 of 2 items passed, 978 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS tessellator: 30 passed; not applicable: frozen, antenna, levels, faults

``rebuilt`` found the committed views equal to the run's, and ``record`` found every figure equal
to ``runs/signoff.csv``. ``make check-handoff`` in the same clone passed 9 of 9 in 2 min 4 s.

The fourth make signoff run
---------------------------

``make signoff NUM_CORES=14`` ran on a clean clone of commit ``b6c800f`` with an empty build folder
and an empty HOME, run ``release-1.2d``. It took 1 h 11 min 14 s with a peak resident set of
28,177,036 kB; the release run above and ``make check-handoff`` ran beside its first twenty minutes. It
ran without ``RECORD=1``: a run that writes ``runs/signoff.csv`` leaves ``record`` not applicable, as
run ``release-1.2c`` showed, and with the file of that run committed this one compares with it.
Synthesis, placement, the clock tree and the final database are byte for byte those of runs
``release-1.2b`` and ``release-1.2c``. Its last lines (``release-1.2/make-signoff-d.txt``)::

    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS tessellator: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: signoff run exited 0
    signoff: running macro-power
    signoff: macro-power passed
    10 passed, 0 failed

Every check passed, among them ``lock``, ``rebuilt`` (the views of commit ``b6c800f``), ``record``
(all 31 figures equal to ``runs/signoff.csv``), ``bench``, ``gatesim`` (24 of 24), ``coverage``,
``mutants`` (26 of 30 and 20 of 20 by the main bench alone) and the eleven goals, and so did the
project's own checks, 10 of 10 with the sign-off run. No release so far had passed from the one
command. The figures equal those of run ``release-1.2b``: setup +16.2 ps at SS, hold +6.7 ps at FF,
75,147 placed cells, 11,098 um2 of cells, 32.0 mW on the sustained workload, and the group ends 551,
935, 2,087, 2,919 and 3,319 edges.

Release run
-----------

``signoff run signoff/tessellator.toml --release -j 8`` ran in the clone of run ``release-1.2d``,
moved to commit ``8357c78`` (the records of that run), on that run's database. It took 12 min 35 s
(``release-1.2/release-d.txt``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  bench        16 of 16 items passed, 222 s
    PASS  gatesim      24 of 24 items passed, 616 s
    PASS  mutants      2 of 2 items passed, 746 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS tessellator: 30 passed; not applicable: frozen, antenna, levels, faults

Commit ``8357c78`` is release 1.2, tag ``release-1.2``; no view and no figure of
``runs/signoff.csv`` changed. ``make check-handoff`` beside it passed 9 of 9 in 1 min 56 s, with setup
+16.3 ps and hold +27.9 ps read back at SS in func and hold +6.7 ps at FF. ``.ci/run`` on a clean
clone of the same commit, with an empty HOME and build folder, passed 8 of 8 in 7 min 51 s
(``release-1.2/ci-d.txt``).

Before and after
----------------

Release 1.1 is run ``release-1.1`` (``runs/release-1.1.rst``), release 1.2's candidates are runs
``release-1.2`` and ``release-1.2b``, and release 1.2 is run ``release-1.2d``; sign-off's figures
unless named otherwise. The clock gates are
counted at placement.

=============================== ================ ================ ================ ================
Figure                          release-1.1      release-1.2      release-1.2b     release-1.2d
=============================== ================ ================ ================ ================
``small_quad_rate_x1000``       802              929              929              929
``small_tri_rate_x1000``        611              857              857              857
``small_quad3_rate_x1000``      963              958              958              958
``small_tri3_rate_x1000``       927              925              925              925
``one_word_inner_rate_x1000``   869              882              882              882
quad-64 cycles                  8,295            8,295            8,295            8,295
first point latency             28, no spread    28, no spread    28, no spread    28, no spread
patches in the factor buffer    3 (1 workload)   3 (1 workload)   3 (1 workload)   3 (1 workload)
setup WNS, SS func              +15.2 ps         +6.9 ps          +16.2 ps         +16.2 ps
hold WNS, FF                    +3.2 ps          +7.2 ps          +6.7 ps          +6.7 ps
hold WNS, TT                    +11.7 ps         +14.6 ps         +16.0 ps         +16.0 ps
hold WNS, SS                    +21.7 ps         +21.6 ps         +27.9 ps         +27.9 ps
port-register skew              40.4 ps          29.7 ps          29.9 ps          29.9 ps
clock slew, TT (limit 60)       met              77.6 ps, missed  48.5 ps          48.5 ps
setup at placement              +34.0 ps         -2.76 ps         +5.60 ps         +5.60 ps
hold buffers                    2,727 (log)      4,650            4,419            4,419
cells at synthesis              68,114           68,078           68,447           68,447
placed cells                    74,379           74,969           75,147           75,147
logic cells                     63,435           63,438           63,792           63,792
flops                           12,659           12,704           12,704           12,704
clock gates                     252              250              248              248
cell area                       11,041 um2       11,080 um2       11,098 um2       11,098 um2
wire                            373,930 um       379,041 um       376,987 um       376,987 um
power, sustained workload       31.2 mW          31.2 mW          32.0 mW          32.0 mW
clock network power             4.6 mW           4.6 mW           5.0 mW           5.0 mW
IR drop                         0.91% (6.4 mV)   0.93% (6.5 mV)   0.94% (6.6 mV)   0.94% (6.6 mV)
SLVT share                      4.67%            4.91%            4.36%            4.36%
scan flops                      12,655           12,700           12,700           12,700
mutants (sign-off)              26 of 30         not measured     not measured     26 of 30
ECO                             nothing to mend  nothing to mend  nothing to mend  nothing to mend
=============================== ================ ================ ================ ================

The rates at factor 3 fell by 5 and 2 thousandths: the block now accepts a group's first patch
earlier, behind more triangles of the group ahead (``rate-attempts.rst``). Setup atSS has 8.3 ps
less margin in run ``release-1.2``, where its worst path runs from a factor-buffer macro into ring
setup's span sums. In run ``release-1.2b`` the holding registers load by enable, which costs 369 cells
at synthesis and 0.8 mW of power (0.46 mW of it in the clock network and 0.34 mW inthe flops,
since no gate stops the clock to the 278 holding flops any longer), and the worst setup path comes
from a patch input port.


Not run
-------

- Release 1.1 was not built again with the corrected clock-tree stage or SDC generator.
- Why the log of run ``release-1.2`` counted fewer hold buffers than its database holds was not
  looked into, and release 1.1's 2,727 is the count of its log.
- The late-ring guard of the main bench proves only that a group missed its state, never that it
  reached it, and the main bench does not check the exact accept edge of those tris; the ring bench,
  which does, does not count at a release.
- ``queue_fill`` prints the cycle of an isoline's last issue against the rule of 18 without comparing
  it, as in release 1.1.
- The rate of release 1.2's first candidate (``release-1.2``) was not measured by the group ends.
