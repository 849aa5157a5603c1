Release 1.3: ECO 1 on release 1.2
==================================

Release 1.2 counted an accept into PATCHES two ``core_clk`` edges after it and the cull of that patch
into CULLED three edges after it, so one snapshot could hold a culled patch in PATCHES and not yet in
CULLED. ECO 1 counts the cull at the same edge as the accept. It is an engineering change on release
1.2's routed database: the RTL, bench, model and flow of release 1.2 stay as they are, and ``make
eco1`` applies the RTL and bench patches of ``eco/eco1/`` to a copy, synthesizes the copy for
equivalence, and changes the database. ``release-1.3/`` holds the tool's own lines of each run and the
layout picture of the two rewired nets.

The change
----------

Release 1.2 registers the cull flag twice, in ``patch_culled`` of the patch input (one edge after the
accept) and again in ``culled_event`` of the core's register block, and the counter counts the
second. The RTL patch counts ``patch_culled`` itself and drops ``culled_event``. In the netlist both
are scan flops with only a QN output, so their output nets carry the inverted flags, and the counter's
logic reads ``culled_event``'s net in that sense at four input pins (``_090357_/A``, ``_090441_/A``,
``_090447_/A1`` and ``_090449_/A``). Moving those four pins to ``patch_culled``'s net makes the change.
It needs no gate, since the two nets have the same sense, and no new flop. ``culled_event`` keeps its
place and its D input and still drives the scan input of the next flop in its chain, so the chains
and the scan flush are as before, and the flop no longer feeds the counter.

The change is therefore metal-only, and its own targets follow from it:

- ``cells_added``, ``cells_removed`` and ``cells_moved`` at most 0, since no cell is needed and the
  spare cells stay unused;
- ``nets_rerouted`` at most 2, the two nets whose pins change (``_001084_``, the QN net of
  ``culled_event``, loses four loads, and ``_013044_``, that of ``patch_culled``, gains them).

The ``[frozen]`` table of ``signoff/tessellator_eco1.toml`` keeps ports, pins, pin order, outline,
placement, clock tree and base layers against ``build/tessellator/6_final.odb``, with no exception.

ECO route
---------

The stage is ``eco/eco1/eco.py`` and two Tcl steps, run by ``make eco1``. The first route attempts
are listed because they decide how the stage works.

``eco1-a`` rewired the database in place and ran ``global_route -start_incremental`` and
``-end_incremental`` around the change, then a plain ``detailed_route`` at 8 threads. The router
ripped up and routed the whole block again: its first pass reported 1,294 markers at 80% after 11 min
38 s and 24.4 GB, against 8,344 at 80% in the flow's own detailed route from scratch. The run was
stopped. The earlier timing ECOs of release 1.1 met router markers the same way (row ``eco-route``).

``eco1-b`` kept the route local. In a copy of the database the router sees only the two nets as
signal nets: every other net is marked special without guides, and its wires within 15 um of the two
nets' pins are obstructions (6,807 nets, 234,883 shapes). Run on the database copy in the same
session, the router routed the two nets with no marker in 1 min but then crashed writing the access
points back into the database (``odb::dbITerm::setAccessPoint``, signal 11).

``eco1-c`` writes that copy as DEF and routes it in a fresh session, as ``eco/eco1/route.tcl``:
global route found 2 nets, and detailed route left 18 markers after its first pass and none after the
second, in 30 s. ``eco.py splice`` then copies the two wires into the rewired database, checks that
each copy has exactly its route's shapes and that every shape lies inside the obstruction window, and
checks that no cell was added, moved, changed or removed. ``eco/eco1/timing.tcl`` extracts the result
and fails on any path through the two nets that misses. A second run of the stage into an empty
folder wrote the same ``5_eco.odb`` byte for byte.

The flow's final, stream and hand-off stages then run on ``5_eco.odb`` in ``build/tessellator_eco1``,
so the ECO gets the same filler check, supply connection, netlists, GDS and views as the release.

.. image:: release-1.3/eco1-nets.png

The picture shows the cells near the change in light grey, the two flops in green and the four gates
whose pins moved in olive. Hatched wires are release 1.2's (``culled_event``'s net in purple,
``patch_culled``'s in orange) and solid wires are ECO 1's (``culled_event``'s net in blue, now a short
scan link, and ``patch_culled``'s in red). The vertical run of ``patch_culled``'s net to the
exclusive-NOR near the top (x 149.5 um, y 26 to 56 um) follows nearly the same course before and
after, but was routed again: 4 of its 41 wire shapes are release 1.2's.

Timing of the rewired paths
---------------------------

``eco/eco1/timing.tcl`` reports the paths through the two nets at both corners, with the
extraction of the changed database. Run on release 1.2's database, it times the same two nets as
they were wired there. The worst path of each kind:

=================== ============= =============
Through the nets    Release 1.2   ECO 1
=================== ============= =============
Setup, SS           +120.4 ps     +80.2 ps
Hold, SS            +50.9 ps      +30.7 ps
Setup, FF           +470.2 ps     +447.7 ps
Hold, FF            +20.9 ps      +9.7 ps
=================== ============= =============

The counter's enable now comes from ``patch_culled`` one register earlier, so its setup and hold
slack both fall, and both stay above the block's worst paths (+16.2 ps of setup at SS and +6.7 ps of
hold at FF), which are elsewhere. Nothing needed repair.

Before and after
----------------

ECO 1 on the database of run ``eco1-c`` (figures of ``signoff run signoff/tessellator_eco1.toml``,
run ``eco1-d``), against release 1.2 (run ``release-1.2d``):

====================== ============= =============
Figure                 Release 1.2   ECO 1
====================== ============= =============
cells_added                          0
cells_removed                        0
cells_moved                          0
cells_resized                        0
nets_rerouted                        2
Setup, SS              +16.219 ps    +16.219 ps
Hold, FF               +6.702 ps     +6.702 ps
Power                  32.0027 mW    32.0026 mW
Placed cells           75,147        75,147
Cells of files.synth   68,447        68,824
Wire                   376,987 um    376,982 um
====================== ============= =============

``files.synth`` of ECO 1 is the patched RTL synthesized again, which the equivalence check compares
with the changed netlist; the database keeps release 1.2's cells.

Bench patch and review
----------------------

The bench patch ``eco/eco1/tb.patch`` changes ``+test=culls`` only: 13 timed snapshots around culled
patches, at copy offsets -3 to +3 from the accept, after two culled patches accepted three edges
apart and after a live patch followed by a culled one, and two core resets one and two edges after a
culled accept. *Tessellator slice verification*, Counter snapshot checks, gives the checks and the failing
messages of every scratch copy. On release 1.2's RTL the run stops with::

    BENCH FAIL timed snapshot at offset +2 (patch 51, factor cull): PATCHES - CULLED read 22 (PATCHES 52, CULLED 30), expected 21 live patches at the copy edge 2104

A fresh review with only the specification and the interface description beside the two patches
worked the cases of a core reset between the accept and its count, an APB reset, a copy at the edge
of the accept, and domain against factor culls, in a scratch bench that checked both counters after
every edge over 24 runs. It found no case in which the patched design holds a culled patch in one
counter alone, and nine low findings, rows R67 to R75 of the design review record. The four on the
bench were answered in the bench patch above, three in the interface text, one by the ECO's own
checks, and R73 (a patch that transfers at the edge at which a core reset acts is dropped, as in
release 1.2) is open.

With both patches, ``signoff run signoff/tessellator_eco1.toml --only bench,gatesim,coverage,mutants``
on the database of run ``eco1-c`` (run ``eco1-f``) passed 4 of 4: bench 16 of 16, gatesim 24 of 24, coverage 100.0%
of lines and 99.8% of branches, mutants 26 of 30 (86.7%) and 20 of 20 in control logic by the main
bench alone, survivors 0, 14, 17 and 21 as in release 1.2.

The one make signoff on a clean clone
-------------------------------------

``make signoff NUM_CORES=14`` ran on a clean clone of commit ``79ea3c8`` with an empty build folder and
an empty HOME, run ``release-1.3``. It took 1 h 24 min 45 s of wall time with a peak resident set of
27,785,084 kB (the detailed route), on 15 cores; a CI rehearsal ran beside it for its first 8 min.
The database of release 1.2 came out byte for byte that of run ``release-1.2d`` (md5
``0249dee00610889970d2cdbb7985cbd1`` of ``6_final.odb``), and ECO 1's ``5_eco.odb`` byte for byte
that of run ``eco1-c`` (md5 ``a4d6725e773575ed23a93b872a67c9b5``). Its last lines
(``release-1.3/make-signoff.txt``)::

    SIGNOFF PASS tessellator: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: signoff run of tessellator exited 0
    signoff: macro-power passed
    SIGNOFF PASS tessellator_eco1: 31 passed; not applicable: antenna, levels, faults
    signoff: signoff run of tessellator_eco1 exited 0
    signoff: macro-power passed
    20 passed, 0 failed

Each configuration passed ``lock``, ``rebuilt`` (5 of 5 views against its own committed views) and
``record`` (33 figures within 2% of ``runs/signoff.csv``), and ``tessellator_eco1`` passed ``frozen`` (7
of 7, no change) and its 15 goals (``cells_added``, ``cells_removed`` and ``cells_moved`` 0,
``nets_rerouted`` 2, and the base configuration's 11). The project's own checks passed 10 of 10 on
each database: floorplan and fanout on the placed database that both share, SLVT (4.36%), the
four-state run on each configuration's RTL and netlist, the scan shift through all 8 chains of each
netlist, the latency reports at SS and FF, and the macro budgets.

Release 1.3's figures against release 1.2's in the same run differ in hold at TT (+15.8 ps against
+16.0) and SS (+27.9 against +27.9, 10 fs lower), in the wire (376,982 um against 376,987) and the
power (32.0026 mW against 32.0027). Setup (+16.2 ps at SS), hold at FF (+6.7 ps), port skew (29.9
ps), clock slew (48.5 ps at TT) and IR drop (0.94%) are equal to the figure's last digit.

The kit's deck ran on 58 of the die's 288 windows, as in every run. Two of them (x 125 to 146 um, y 4
to 30 um) cover the four moved pins and the rerouted wires near the two flops, and none covers the
vertical run of ``patch_culled``'s net at x 149.5 um. The ``routing`` check holds the LEF's rules over
the whole die, and found no violation.

Not run in it: ``antenna`` (the kit has no antenna rules), ``levels`` (no hardened block), and
``faults`` (no project fault is listed); ``frozen`` does not apply to release 1.2's configuration.

Release runs
------------

In a clone of ``07557d0`` (tag ``release-1.3``) with the build folder of run ``release-1.3``,
``signoff run signoff/NAME.toml --release -j 14`` gave (``release-1.3/release.txt`` and
``release-1.3/release-eco1.txt``)::

    SIGNOFF PASS tessellator: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS tessellator_eco1: 31 passed; not applicable: antenna, levels, faults

in 9 min 07 s and 9 min 57 s, with peaks of 9,761,164 kB and 11,796,864 kB. Nothing was open: the one
row of ``signoff/pending`` (``eco-route``) is the project's own and names no check of either
configuration. ``make check-handoff`` in the same clone then read back both releases' views, 9 of 9
checks each, each against its own configuration's sign-off report, in 3 min 52 s
(``release-1.3/check-handoff.txt``).

CI rehearsal
------------

``.ci/run`` with an empty HOME on a clean clone of ``79ea3c8`` passed 9 of 9 checks in 460 s
(``release-1.3/ci.txt``), ECO 1's ``signoff run signoff/tessellator_eco1.toml --only lock,design,bench``
among them (33 s; ``lock`` is not applicable outside the project's own folder). A second rehearsal on
a clean clone of ``aa2964f`` passed 9 of 9 in 445 s.
