Release 1.1
===========

Release 1.1 closes hold at its cause in the main flow, pins the thread count of every stage, and
builds the block with one ``make signoff`` on a clean clone. The RTL is frozen: the only change since
release 1.0 is a bench phase (``+test=tri_stall``) for review row R41, and no RTL file changed.

Hold drift after routing
------------------------

``scripts/hold_drift.tcl`` dumps the hold slack of every endpoint at one stage, and
``scripts/hold_drift.py`` joins three such tables by endpoint and sorts them into classes. On run
``third-pass`` it compared the global route (``5_1_grt.odb``, routed again by the script, since a read
guide file gives the estimator nothing), the flow's own routed extraction and sign-off's func FF hold
slacks, for the 16,114 endpoints under 30 ps at global route or at sign-off
(``runs/release-1.1/hold-drift.txt``). Drift is the slack at global route less the slack later, in ps:

==================== ====== ========== ========== ==========
Class                Count  Mean       99th pct.  Largest
==================== ====== ========== ========== ==========
port to flop         236    -7.4       5.8        51.7
flop to scan input   12,119 0.7        3.0        15.3
flop to SRAM pin     438    4.5        14.3       17.9
other                3,321  1.4        7.4        12.0
==================== ====== ========== ========== ==========

Between the flow's own routed extraction and sign-off the slack agreed to within 0.2 ps on the
endpoints under 15 ps at sign-off, except paths through the cells that the ECO swapped afterwards and
port paths, whose budget reference the script picked before it read the SPEF. The drift is in the
global-route estimate. The repair stages held hold to 10 ps, which the largest drift of
every class exceeds. The worst case, 51.7 ps, is the one endpoint that failed sign-off:
``scan_in[0]`` through its input buffer to ``u_factor_buffer.g_slot[126].slot_row[7]``. At global
route the port net was estimated at 24.7 fF and its buffer saw 206 ps of slew, against 11.3 fF and
63 ps after routing, so the estimate had the data 62 ps later than the routed extraction. Another
scan head, ``u_factor_buffer.g_slot[31].slot_row[16]``, drifted by 27.5 ps. The chain-0 head was also
clocked 44 ps at FF after the register that the port budgets count from, and the chain-3 head
(``u_factor_buffer.g_slot[57].slot_row[16]``) 45.6 ps at SS after the mean, the worst port-register
skew of run ``third-pass``. The balancing of port registers had left the scan chains' first flops
out, while sign-off counts them as port registers of ``scan_in``.

The flow now does four things about it:

- The global-route stage repairs hold to 15 ps. SRAM clock pins get 6 ps more hold uncertainty and
  the scan inputs a minimum input delay 45 ps lower while hold is repaired, so those classes are
  held to 21 and 60 ps (``hold_margins`` in ``flow/setup.tcl``). The clock-tree stage applies the same
  extras on top of its 10 ps.
- The constraints are read again after each global-route estimate. The port budgets count from the
  register nearest the mean clock arrival, which the constraints pick from the parasitics of the
  moment, and a repair on a stale pick left a port path at -18.5 ps (grt-7a).
- Setup is repaired once more after the hold buffers are placed, keeping every buffer
  (``-skip_buffer_removal``): legalizing and routing them took 8 ps from a port path (grt-7b).
- The clock-tree stage counts the scan chains' first flops as port registers and centres each group
  by the middle of its earliest and latest arrival instead of the mean, within 10 ps instead of 15.

ECO route of new cells
----------------------

The ECO's first route of new cells (run ``third-pass``) ended with 578 markers. Its saved report
shows 566 spacing markers, every one on a clock net, 496 of them against the rails, and 12 shorts of
``scan_in[0]``. The clock nets carry the tree's double-spacing rule, and the router judged their kept
wires by it where they meet the clock pins beside the rails. The stage now takes the rule off every
net before it routes (542 nets), keeps every net's guides, and answers a pin without an access point
(DRT-1231) by destroying the wires of the nets on that pin and routing again.

With those changes, run ``eco-7a`` added hold buffers on run ``third-pass``'s detailed route with
``ECO_HOLD_MARGIN=8``. Of the 40 endpoints below 8 ps, 40 swaps to a higher threshold left 3, the
worst the scan input of ``u_factor_buffer.g_slot[126].slot_row[7]`` at -1.9 ps, and hold repair
added 3 buffers for them, after which the worst of the 40 read +8.0 ps. The router again found no
access point on the scan-enable pin of
``u_stitcher.reader[1].entries[178]``, destroyed that net's wires and routed a second time, with 65
markers after the first iteration and 13 in every iteration from the fourth to the twentieth. The
stage then stopped, which is the first time its marker stop ran on a bad route
(``runs/release-1.1/eco-route-1.txt``)::

    ECO: detailed route took 2 attempts, 1 untouched nets routed again
    [ERROR FLW-0061] ECO detailed route left 13 markers, see build/eco-demo/reports/5_3_eco_drc.rpt

Twelve of the 13 were shorts of ``scan_in[0]``, which the router drew along the die's bottom edge on
M4 through the neighbouring pins' wires. The stage did not log which nets it took up, so whether
repair had touched that port net is not known. The thirteenth was a short of a new buffer's net on
M2 nearby. The stage now keeps port nets as routed during repair.

Run ``eco-7b`` repeated the ECO with that change. The nets routed again were the three new buffers'
nets (``net12757`` to ``net12759``), ``scan_in_buffered_0``, ``_010488_`` and ``net12317``, and no
port net. It met the same DRT-1231, and after the second attempt's first iteration 6 markers were left. The
run was then stopped by a memory guard so that the detailed route of the release run could have the
machine.

Run ``eco-7c`` repeated it to the end at six threads (``runs/release-1.1/eco-route-3.txt``). After
the second attempt the markers went 6, 3, 1, and one short stayed through the twentieth iteration,
between ``net12317``, a net that the ECO routed again, and ``_002401_``, on M2 at (159.59, 3.46) um.
The thirteenth marker of eco-7a lay 5 um from it, also a net of the ECO's against an untouched one
on M2, near the scan inputs on the bottom edge. The stage stopped on it after 43 min at a peak of
25.6 GB::

    ECO: detailed route took 2 attempts, 1 untouched nets routed again
    [ERROR FLW-0061] ECO detailed route left 1 markers, see .../eco-demo3/reports/5_3_eco_drc.rpt

The three attempts on this block (578, 13 and 1 markers) each removed the cause that the one before
showed, and the last marker's cause is not known. The final stage, DRC and LVS were therefore not run
on an ECO route. ``ECO_ROUTE`` stays off by default and the miss is listed in ``signoff/pending``.
Release 1.1 did not need it.

The make signoff run
--------------------

``make signoff NUM_CORES=14 RECORD=1`` ran on a clean clone of commit ``f43ce41`` with an empty build
folder and an empty HOME. It took 1 h 52 min 55 s of wall time, 783% of a core on average, with a peak
of 27.6 GB (the detailed route). Each stage ran at its pinned thread count, 8 and 14 for the detailed
route. Synthesis, the floorplan and both placement steps gave files identical byte for byte to those
of run ``third-pass``, built at eight threads in another folder the day before (``1_synth.v``,
``2_floorplan.odb``, ``3_1_global.odb`` and ``3_place.odb`` compared by md5).

Setup is at SS and hold at FF, with the flow's own timing. The apb_clk group and the reset paths
under ``set_max_delay`` kept 4.6 ns and 0.41 ns or more at every stage.

========= ========= ========= ==================================================================
Stage     Setup     Hold      Worst core_clk path and what was done
========= ========= ========= ==================================================================
place-8   +34.0 ps  +16.3 ps  ``point_ready`` to ``u_point_out.count[1]``, as on the third pass
cts-8     -3.85 ps  +9.47 ps  ``patch_data[209]`` to ``u_patch_in.g_cull[5].mantissa[15]`` after
                              setup repair; left to global route. 2,554 hold buffers; 33 of 90
                              port-register groups moved
grt-8     +0.74 ps  +14.63 ps ``u_walker.beat_count[2]`` to a walker lane's ``operand_base_v[21]``
                              after the second setup repair; 173 more hold buffers, no overflow
                              (M2 44.8%, M3 40.4%, M4 20.1%)
droute-8  +16.7 ps  +3.2 ps   route extracted; ``u_stitcher.reader[1].arrived[46]`` to
                              ``reader[1].entries[175]``. 48 min at 14 threads, markers 17,661,
                              2,020, 1,076, 13, then none
eco-8     +15.5 ps  +3.2 ps   nothing below the 1 ps margin, nothing changed
========= ========= ========= ==================================================================

The ECO stage's own lines::

    ECO: worst setup slack 15.5 ps, worst hold slack 3.2 ps
    ECO: 0 setup endpoints below 0 ps, 0 hold endpoints below 1 ps
    ECO: no setup violation and no hold slack below 1 ps after routing, nothing changed, the final stage takes 5_2_route.odb

The drift measured on this run (``runs/release-1.1/hold-drift-release.txt``) stayed inside the
margins: at most 14.1 ps on scan inputs, 14.8 on other flop paths and 18.0 on SRAM pins, and under
1 ps on port paths, whose scan heads were repaired to 60 ps. The tightest endpoint at sign-off, the scan
input of ``u_stitcher.reader[0].current[6]``, went from 15.4 ps at global route to 3.2 ps.

The run's last lines::

    FAIL  slack        36 of 37 items passed, 275 s
            fail pending/hold/*: nothing fails under the pending row tessellator:slack:hold/*: remove the row
    SIGNOFF FAIL tessellator (not signed off): 27 passed; failed: slack, rebuilt; not applicable: frozen, antenna, levels, faults, record
    9 passed, 1 failed

Both failures were of the checkout, not of the block. Every timing item passed, and ``slack`` failed
only on the pending row of the old hold miss, under which nothing failed any more. ``rebuilt``
compared ``views/`` of release 1.0 with the new views. The row was removed, the views and
``runs/signoff.csv`` that the run wrote were committed (``36734c1``), and the clone was brought to
that commit for the release run below. The project's own checks passed 9 of 9 (the tenth line of
the count is the sign-off run itself): floorplan, fanout (24), SLVT share (4.67%), the four-state
runs on the RTL and the final netlist, the scan shift through 8 of 8 chains (721 s), the hand-off
latency reports at both corners and the macro power (at most 1.05 mW against 2 mW).

========================== =============== ===============
Figure                     third-pass      release-1.1
========================== =============== ===============
setup WNS, SS func         +11.2 ps        +15.2 ps
hold WNS, FF               -0.35 ps        +3.2 ps
hold WNS, TT               -0.03 ps        +11.7 ps
hold WNS, SS               +2.4 ps         +21.7 ps
port-register skew         45.6 ps         40.4 ps (limit 47.15)
hold buffers               2,608           2,727 (2,554 + 173)
placed cells               73,234          74,379
logic cells                63,435          63,435
cell area                  10,957 um2      11,041 um2
wire                       373,716 um      373,930 um
power, sustained workload  31.0 mW         31.2 mW
IR drop                    0.91% (6.4 mV)  0.91% (6.4 mV)
SLVT share                 4.76%           4.67%
ECO                        one swap        nothing to mend
========================== =============== ===============

The port-register skew fell from 45.6 to 40.4 ps. Its worst register is now
``u_factor_buffer.g_slot[56].slot_row[4]``, 40.4 ps after the mean at SS. The balancing judges the
clock arrivals estimated at the clock-tree stage, whose mean (about 421 ps) lies 27 ps above the
routed one (394.5 ps), so a group that is centred there can still drift by tens of ps. Balancing again
after global route was not tried.

Release run and hand-off
------------------------

``signoff run signoff/tessellator.toml --release`` ran in the clone at commit ``36734c1`` on the
database of the make signoff run. It took 21 min 44 s at eight jobs, beside the hand-off read-back
and an ECO run (``runs/release-1.1/release.txt``)::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  slack        36 of 36 items passed, 333 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS tessellator: 30 passed; not applicable: frozen, antenna, levels, faults

``rebuilt`` found the committed LEF, Liberty and SDC views equal to the ones the run built, and
``record`` found the run's 28 figures within 2% of ``runs/signoff.csv``. Release bars admit no open
item; the one row left in ``signoff/pending``, the small-patch triangle rate, is a figure of the
bench and no sign-off item.

``make check-handoff`` in the clone passed 9 of 9 in 3 min 42 s. Its read-back of the hand-off SPEF
gave func hold +3.2 ps at FF and +21.7 ps at SS, equal to sign-off, and setup within 1.5 ps of it.

Review row R41
--------------

``+test=tri_stall`` now ends with 96 groups of a small patch, an isoline of four lines and a judged
patch behind it, with ``tri_ready`` released at 12 different edges. The queue of macro 0 filled and
held the walker in 44 of the 96 isolines, once each, and every judged patch still showed its first
beat at 28 edges::

    96 groups of a small patch, an isoline of four lines and a judged patch
    write queue full in 44 of 96 isolines, 44 held cycles, at most 1 in one; last isoline beat issued by cycle 18 of the accept behind it (rule: 18)
    96 patch(es) judged at L after planned drops or queue-filling isolines
    first-point latency 28 cycles for all 375 patches

A scratch copy of the RTL in which ``wr_ready`` stays low one cycle longer after each fill of macro
0's queue failed the run (``first-point latency of patch 93 (id 716d) is 29 cycles``). The
specification now argues that only macro 0's queue can fill and that it holds the walker one cycle
at a time. No argument limits the held cycles between an accept and the first beat to one, and that
part of R41 stays open. The isolines of the phase are left out of the ``W`` check, which a queue hold
breaks with no RTL fault. The run grew from about 18,500 to 46,000 cycles, and ``mutants`` took
817 s against 771 s.

CI
--

``.ci/run`` on a clean clone of commit ``879ce2c`` with an empty HOME passed 8 of 8 checks in
12 min 12 s, beside an ECO run of six threads. The longer ``+test=tri_stall`` run did not put it past
its aim of 20 minutes.

Not run
-------

- No second ``make signoff`` on a clean clone of the release commit. That the committed views come
  back rests on the pinned thread counts and on the byte-identical synthesis and placement above.
- The stage figures of runs cts-7 and grt-7 are from the scripts as they stood at each try, on the
  third pass's placement, and were not run through detailed route.
- Balancing the port registers again after global route, and the kit's hold cells, were not tried.
