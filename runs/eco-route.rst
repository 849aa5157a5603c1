Timing ECO: route of new cells
==============================

The timing ECO stage (``make eco``, ``flow/eco.tcl``) mends the setup and hold misses that detailed
route leaves. It first swaps cells on the failing paths for their twins of a higher threshold, which
keep their footprint and wires. If endpoints are still short, ``repair_timing`` adds cells, and their
nets must be routed again. Three earlier attempts ran a plain ``detailed_route`` on the whole
database for that, which ripped up and rerouted the whole block and stopped with 578, 13 and 1 router
markers (runs ``eco-6``, ``eco-7a`` and ``eco-7c``, ``release-1.1.rst``). ECO 1 had meanwhile routed
its two changed nets with no marker by routing them alone against the other wires held as
obstructions (``release-1.3.rst``, ECO route). The stage now uses that method.

The change
----------

New and resized cells are legalized with every other cell locked. Every net whose pins changed or
whose cell moved or was resized loses its wires, and the stage writes
``objects/5_3_eco_rewired.odb`` with the list of those nets (``objects/5_3_eco_nets.txt``). It then
runs the shared ECO route in sessions of its own:

- ``scripts/eco_route.py prepare`` writes a DEF copy in which the listed nets are the only signal
  nets, and every other wire within 15 um of a listed net's pins is an obstruction;
- ``scripts/eco_route.tcl`` routes the copy and stops on any marker in the router's report;
- ``scripts/eco_route.py splice`` copies the routed wires into the rewired database, checks each copy
  shape for shape, checks that every shape lies inside a window where the other wires were held, and
  writes ``5_3_eco.odb``.

``flow/eco_timing.tcl`` then extracts the result and times every path through the routed nets at
both corners. Every net of a new cell is among them, so every path through the new cells is timed.
The stage fails if one of those paths has negative slack. Port nets stay out of the repair, as
before. The stage takes the fillers out before it places cells, since a final database has no free
site, and the final stage fills the rows again. With nothing to mend it exits exactly as before.

``scripts/eco_route.py`` had one window around all listed nets. A timing ECO changes nets all over
the block, so that window would hold nearly every wire of the block. Each listed net now gets a window
of its own, ``window.txt`` in the scratch folder holds one line a window, and splice accepts a shape
that lies inside any one of them. The command line is unchanged. ``ECO_ROUTE`` is now 1 by default,
and ``ECO_ROUTE=0`` allows the swaps only.

The test
--------

The test ran in ``/var/cache/er2-build`` on release 1.2's final database: ``6_final.odb`` of run
``release-1.3``'s build was copied in as ``5_2_route.odb`` and its ``6_final.spef`` as
``objects/5_2_route.spef``. The database is not a release. The stage read +16.3 ps of setup and
+6.7 ps of hold.

Run ``eco-11a`` (``ECO_HOLD_MARGIN=12``, commit a5631aa) found 50 hold endpoints under 12 ps and
mended them all with threshold swaps, so no cell was added and nothing was routed::

    ECO: 0 setup endpoints below 0 ps, 50 hold endpoints below 12 ps
    ECO: after 47 swaps, worst setup slack 16.3 ps, worst hold slack 12.1 ps
    ECO: 47 cells swapped for their twins, no net routed again

Run ``eco-11b`` repeated it in the same folder with ``ECO_HOLD_MARGIN=15``. Six rounds of swaps took
799 endpoints under 15 ps down to 2, and hold repair added two buffers for them::

    ECO: after 902 swaps, worst setup slack 12.6 ps, worst hold slack 14.7 ps
    [INFO RSZ-0032] Inserted 2 hold buffers.
    ECO: 2 cells added, 902 resized, 0 removed, 4 nets to route again
    eco_route: 4 nets, 4 obstruction windows of 3794 um2 in all
    eco_route: 4303 nets near the change held as 134343 obstructions
    [INFO DRT-0199]   Number of violations = 0.
    ECO route: no marker
    eco_route: /var/cache/er2-build/5_3_eco.odb written, 98 shapes spliced
    ECO timing: 13 setup endpoints through the touched nets, worst slack 475.5 ps
    ECO timing: 13 hold endpoints through the touched nets, worst slack 25.6 ps

The "resized" count includes the swaps. The new buffers are ``hold14391`` and ``hold14392``
(``BUFx2_ASAP7_75t_R``), before ``u_ring_setup.head_points[0]`` and ``u_factor_buffer.written[0]``.
The router found no marker after its first pass. Hold repair estimated the buffered endpoints at
15.0 ps from global-route parasitics, and the extraction of the routed nets gave 25.6 ps or more.

``make final`` (``ROUTED`` taken from ``5_3_eco.txt``, so ``5_3_eco.odb``) put the fillers back and
wrote ``6_final.odb``. ``signoff run signoff/tessellator.toml --only routing -D
odb=/var/cache/er2-build/6_final.odb --out /var/cache/er2-signoff-routing`` passed 6 of 6 items::

    PASS  routing      6 of 6 items passed, 296 s
    SIGNOFF PARTIAL tessellator (not signed off): 1 passed; not run: lock, design, ...

with 0 router violations, 0 shorts and 0 of 74,709 signal nets open. Hold and setup were counted on
the final database with its extraction in a timing session of the stage's own setup (``scan_en``
free, ``test_mode`` at 0), and on the database before the ECO with the copied extraction:

================================== ================= =================
Figure                             Before the ECO    After (eco-11b)
================================== ================= =================
Setup endpoints below 0 ps         0                 0
Hold endpoints below 15 ps         799               0
Worst setup at SS                  +16.3 ps          +12.6 ps
Worst hold at FF                   +6.7 ps           +15.0 ps
Cells swapped to a higher Vt       0                 902
Cells added                        0                 2
Nets routed again                  0                 4
Router markers                     none              0
Routing check of sign-off          passed (release)  passed
================================== ================= =================

The swaps cost setup margin, since the stage keeps a swap as long as the worst setup slack stays at
0 ps or more. The worst setup path after the ECO ends at
``u_walker.g_lane[2].walker_lane.operand_base_u[2]``, a flop swapped from L to R for hold.

The earlier route of new cells and this one compare as follows. Run ``eco-7c`` worked on run
``third-pass``'s detailed route with ``ECO_HOLD_MARGIN=8`` at six threads, and eco-11b at four:

========================= ===================== ==========================
Figure                    eco-7c (whole block)  eco-11b (nets alone)
========================= ===================== ==========================
Cells swapped             40                    902
Cells added               3                     2
Nets routed again         6, and 1 untouched    4
Router markers            1, stage stopped      0
Wall time of the stage    43 min                7 min 20 s
Wall time of the route    not logged apart      32 s (prepare, route,
                                                splice)
Peak memory               25.6 GB               3.1 GB
========================= ===================== ==========================

Wall time of each step of eco-11b, from the stage's time stamps, and the final stage and routing
check after it:

=========================================== ========== ================
Step                                        Wall time  Peak memory
=========================================== ========== ================
Read database and extraction                57 s
Threshold swaps, 6 rounds                   255 s
Hold repair, legalization, rewired database 16 s
Prepare (DEF copy)                          14 s
Route alone                                 15 s       3.0 GB (router)
Splice                                      3 s
Timing of the routed nets, extraction       79 s
Whole stage                                 7 min 20 s 3.1 GB
Final stage                                 1 min 35 s 3.1 GB
Routing check (``--only routing``)          4 min 57 s 8.3 GB
=========================================== ========== ================

Peak memory per step was not sampled. The router gives its own peak, and the whole stage's figure is
the largest single process that ``/usr/bin/time`` saw.

The stage was also run on release 1.2's own detailed route (``5_2_route.odb`` and its extraction) at
the default margin of 1 ps. It exited before any change, as before, and wrote the same
``5_3_eco.txt`` as release 1.2's build::

    ECO: no setup violation and no hold slack below 1 ps after routing, nothing changed, the final stage takes 5_2_route.odb

Not run
-------

- The change was small: two buffers and four nets, with 6 um of new wire. A change of tens of new
  cells spread over the block has not been routed this way.
- Only the routing group of sign-off ran on the ECO database. The GDS was not streamed, and DRC,
  LVS, antenna, timing, power and IR drop of sign-off were not run on it. The timing above is the
  flow's own, at SS and FF only.
- A second run of the stage into an empty folder, to show that it writes the same database, was not
  made.
- ``make signoff`` was not run with ``ECO_ROUTE`` at its new default. The release database is not
  rebuilt by this change, because the stage writes no database when it exits early.
