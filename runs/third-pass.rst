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
