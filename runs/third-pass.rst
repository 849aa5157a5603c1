Third pass
==========

This pass takes the RTL with the new acceptance rule from synthesis to GDS at the frozen outline and
runs the whole sign-off on the result. The scan chains are stitched again along the clock tree, the
ECO stage repairs only what misses, and every stage reruns only when the content of its inputs
changes. Synthesis, placement, the clock tree and global route ran on eight threads, detailed route
on fourteen.

RTL and bench
-------------

The block now accepts a patch while earlier ones are still walked. Factor processing takes the slots
in the order 4, 5, 0, 1, 2, 3, so that the exact inside counts are out by cycle 4, and the patch's
exact ring count and a power-of-two bound on its walker cycles are counted in cycle 6. An owed-cycle
count, held in every cycle in which the walker or the point port waits, and a count of rings from
decode to slot release decide ``patch_ready`` a cycle ahead. Each patch writes its ID, domain and mode
into its own row of the factor buffer in cycle 1 (*Tessellator slice specification*, Acceptance).
A fresh review of the rule gave rows R39 to R45 of the design review. The port-wait hold (R39) came
from it. The in-flight count of the patch input was moved onto the registered accept after the first
placement of this RTL showed ``patch_valid`` reaching its counter with -60 ps.

All twelve bench runs pass (``make signoff``, group ``bench``). Figures of run ``third-pass``:

========================== =========== ===========
Figure                     second-pass third-pass
========================== =========== ===========
small_quad_rate_x1000      265         802
small_tri_rate_x1000       193         611
small_quad3_rate_x1000                 963
small_tri3_rate_x1000                  927
factor_buffer_patches_max  1           3
quad64_cycles              8,295       8,295
first_point_latency        28          28
point_rate                 4.000       4.000
========================== =========== ===========

The second-pass rates were measured over groups of 16 patches, the third-pass ones over 64. Small
patches still miss one triangle a cycle at factor 2, because the ring slots bind (R44, pending row
``small-patch-rate``). The mutant check catches 26 of 30 over all modules and 20 of 20 in control
logic (run ``func-3``, the same RTL, before layout). Survivors 1 (ring setup's ``ring_carry``) and 2
(a stitcher read span bit) were not reached by any stimulus that was tried, 14 (an index-cache chip
enable held on while idle) changes only reads whose data nothing registers, and 17 (``scan_en``
stuck low in the gates' test enable) needs ``scan_en`` high with ``test_mode`` low, which no mode
has. A copy of the configuration with ``patience = 16`` gave the set-aside proofs the same 20 s CPU
limit as ``patience = 4`` (``prlimit --cpu=20`` in both command lines), so more patience does not
reach them.

Scan chains along the tree
--------------------------

The chains were ordered by location after global placement, before the tree, so consecutive flops
often hung on different leaves, and hold repair buffered the links. The clock-tree stage now reads
each chain back after the tree, keeps its members, and walks it one leaf net at a time, choosing the
next leaf by distance with a penalty for later arrival and a bonus for the same clock gate. Each
synchronizer's second stage stays right behind its first, and a check traces the chains again and
stops the stage on a fault (it failed on a copy with one synchronizer pair swapped).

======================================= ================= ================= =============
Figure at the clock tree                second-pass flow, new flow, same    third-pass
                                        second-pass place second-pass place
======================================= ================= ================= =============
hold buffers                            9,440             2,582             2,451
hold buffers on scan inputs only        7,160             590
links within one leaf net               3,650 of 12,544   10,834            10,903 of 12,647
scan-link wire                          21,931 um         29,693 um
setup WNS at SS                         +1.7 ps           +0.4 ps           -4.27 ps
======================================= ================= ================= =============

The middle column is the clock-tree stage of the new flow on the second pass's placement. The kit's
hold cells (HB1xp67 to HB4xp67) stay barred. Freed, repair picked HB4 for its delay per area, saved
756 cells and 16.5 um2, and stopped 3 ps short of the 10 ps hold margin, because HB4 costs about 94
ps at SS for each 46 ps it gives at FF, and the paths left after the reordering are functional paths
with little setup slack at SS. Their pins were all reached by the router in a test of 200 abutting
cells of each kind, so pin access is not the reason.

Placement, clock tree and routes
--------------------------------

Setup is at SS, hold at FF. The worst path of each group is named with the pipeline stage that it
belongs to (*Tessellator slice specification*, Latency of the first point). The apb_clk group and the
reset paths under ``set_max_delay`` kept 4.6 ns and 0.43 ns or more at every stage.

============ ========= ========= ===================================================================
Stage        Setup     Hold      Worst core_clk path and what was done
============ ========= ========= ===================================================================
place-6      +34.0 ps  +16.3 ps  ``point_ready`` to ``u_point_out.count`` (east-edge transfer
                                 register). The first placement of this RTL gave -60 ps from
                                 ``patch_valid`` into ``u_patch_in.in_flight``; the count now takes
                                 the registered accept (commit 1fe1edc)
cts-6        -4.27 ps  +9.78 ps  ``patch_data[209]`` (domain bits) to ``u_patch_in.g_cull[5]``
                                 (cycle 0, unused slots forced to 1.0), after setup repair; left to
                                 global route
grt-6        +0.35 ps  +9.20 ps  ``u_factor_buffer.read_slot`` to ``u_ring_setup.record_patch_id``
                                 (cycle 18, the context row read with the factor words); 157 more
                                 hold buffers
droute-6     +9.9 ps   -3.4 ps   route extracted: ``u_recip.out_count[4]`` to the factor-buffer
                                 macro's ``wd_in`` (cycle 12, the step into the buffer) misses hold
                                 by 3.4 ps, and ``scan_in[0]`` to a slot-row scan input by 1.9 ps
============ ========= ========= ===================================================================

grt-6 used 44.8% of M2, 40.4% of M3 and 20.0% of M4 with no overflow, and 499,822 um of global wire.
droute-6 (``make route``, fourteen threads) took 51 min 42 s with a peak of 26.4 GB. Its iterations
left 17,470, 1,853, 949 and 19 markers, then none.

ECO
---

The first ECO on droute-6 added two hold buffers and routed their four nets. The router found no
access point on a scan-enable pin of ``u_stitcher.reader[1].entries[178]`` (DRT-1231), the stage
rerouted that net as its retry rule says, and the route then ended with 578 markers in every later
iteration, after 17 min at 25 GB. The stage nevertheless wrote its database, so the final stage
started on it and was stopped by hand. Two fixes followed. The stage now stops when its detailed route
leaves a marker (the count reads 578 in the saved report of that route; the stop itself has not run
on a bad route). And it first tries to slow each hold path by swapping a cell for its twin of a higher
threshold, which keeps its footprint, pins and wires. New cells are routed only with ``ECO_ROUTE=1``.

::

    ECO: worst setup slack 9.9 ps, worst hold slack -3.4 ps
    ECO: swapped u_recip.out_count[4]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
    ECO: after 1 swaps, worst setup slack 9.9 ps, worst hold slack -1.9 ps
    ECO: 0 setup and 1 hold endpoints still miss; new cells need ECO_ROUTE=1

The path left runs from ``scan_in[0]`` through its input buffer, a BUFx2 of the highest threshold
that has no slower twin, to a scan input. Its flop on the next threshold up misses by more, since
that flop's hold time is longer. It needs a buffer, and so a route of new cells that has not yet
finished clean on this block.

Sign-off
--------

``make eco`` swapped one flop, the final stage and the hand-off views were built from its database,
``make views`` refreshed the committed views, and ``RECORD=1 scripts/signoff.sh`` ran every sign-off
group beside the project's own checks on commit ``86af959``. The command's last line::

    SIGNOFF FAIL tessellator (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, levels, faults, record
    FAIL  slack        32 of 36 items passed, 249 s
            fail hold/func/FF: -0.000351 ns (at least 0), scan_in[0] to u_factor_buffer.g_slot[126].slot_row[7]$_DFF_P_/SI; 1 of 26130 endpoints miss, by 0.000351 ns in all

The same endpoint misses by 0.03 ps at TT, and both again in shift. That miss is now a row of
``signoff/pending``. An earlier run on droute-6 without the ECO (run ``third-pass-noeco``, same flow
otherwise) also missed 3.4 ps on the ``u_recip.out_count[4]`` path, and its ``rebuilt`` check failed
because ``views/`` still held the second pass's views.

========================== =============== ===============
Figure                     second-pass     third-pass
========================== =============== ===============
setup WNS, SS func         +3.7 ps         +11.2 ps
hold WNS, FF               +0.9 ps         -0.35 ps (one endpoint)
port-register skew         27.2 ps         45.6 ps (limit 47.15)
placed cells               79,622          73,234
logic cells                62,838          63,435
hold buffers               about 9,800     2,608
cell area                  11,370 um2      10,957 um2
wire                       369,179 um      373,716 um
synthesized cells          67,431          68,114
scan flops                 12,552          12,655
power, sustained workload  31.0 mW         31.0 mW
IR drop                    0.91% (6.3 mV)  0.91% (6.4 mV)
SLVT share                 4.38%           4.76%
largest flop fanout        23              24
mutants                    25 of 30        26 of 30, 20 of 20 in control
========================== =============== ===============

The project's own checks passed 9 of 9: floorplan (die, aspect and pin sides held, utilization
reported), fanout (24), SLVT share, the four-state runs on the RTL and on the final netlist, the scan
shift through 8 of 8 chains on the final netlist (524 s), the hand-off latency reports at both corners,
and the macro power (at most 1.05 mW against 2 mW). DRC drew 58 of the 288 windows, as before. LVS
traced pins only, since the kit has no device deck.

The port-register skew rose from 27.2 to 45.6 ps, close to its limit of 47.15 ps. The new RTL moved
the registers at the ports, and the balancing of the clock tree was not retuned for this pass.

CI
--

``.ci/run`` on a clean clone of commit ``2ac723a`` with an empty HOME passed 8 of 8 checks in
11 min 47 s, with the flow through detailed placement on the critical path (603 s) and the function
checks beside it. The machine was otherwise idle.
