Release 2.0
===========

Release 2.0 is the block's next revision: release 1.4's function in ordinary RTL, built in full from
synthesis and closed again at the frozen outline, with fewer hold cells and less power. This record
holds the fold, the causes found for release 1.4's hold cells and power, the trials that decided the
fixes, and the ``make signoff`` on a clean clone with its release run. ``release-2.0/`` holds the
tool's own lines, the tables of hold cells and power, and the layout picture.

The fold
--------

``tb/tess_tb.sv`` is release 1.2's bench with ECO 1's and then ECO 2's bench patches applied, which
the lock now holds. ``rtl/`` holds ECO 1's counting and ECO 2's gated ready ports as the RTL would
have been written first: ``tess_core_regs`` counts CULLED from ``patch_culled`` and has no
``culled_event`` flop, and ``patch_ready`` and ``apb_pready`` are the ready register (now
``ready_register`` in each module) AND the domain's synchronized reset, with ``accept`` and the APB
write strobe reading the gated port. The ECO-only names ``port_ready`` and ``port_pready`` are gone.
On the fold alone (commit 66d151b) ``signoff run --only lock,design,bench`` passed with the bench 16
of 16, and coverage and mutants gave 100.0% of lines, 99.8% of branches and 86.7% of mutants, 20 of 20
in control logic.

``eco/eco1/``, ``eco/eco2/``, both ECO configurations and ``views/eco1/`` and ``views/eco2/`` left
main; tag ``release-1.4`` holds them. What serves the next ECO stays: ``scripts/eco_copy.py``, the
route of changed nets alone against held wires (``scripts/eco_route.py`` and ``.tcl``, which the
timing ECO stage also uses) and the spare-cell report, now ``scripts/report_spares.py`` for every
port (``make spares``).

Hold cells of release 1.4
-------------------------

Release 1.4's database (release 1.2's, which both ECOs left as it was) was built again from tag
``release-1.4`` (``6_final.odb`` byte for byte that of run ``release-1.4``, md5 ``0249dee0…``).
``scripts/report_hold_buffers.tcl`` takes each of its 4,419 hold buffers, classes the worst FF hold
path through it by its endpoint and launch, then removes every hold buffer and times the same
endpoints again. Both passes use placement estimates on the global-route database with ``scan_en``
free, as the flow's repair does (``release-2.0/hold-classes-release-1.4.txt``):

====================================== ======== ========= ============== ===============
Class (endpoint of the worst FF path)  Buffers  Endpoints Worst without  Median without
                                                          buffers (ps)   buffers (ps)
====================================== ======== ========= ============== ===============
scan link                              1,316    1,060     -48.6          +10.1
macro input pin                        798      411       -20.8          +3.6
input port to register                 769      215       -41.6          -28.6
stitcher to stitcher                   558      367       -16.7          +5.5
ring setup to walker                   303      197       -5.1           +7.9
port register                          288      146       -9.4           +0.2
reciprocal to reciprocal               104      75        -4.3           +9.7
walker to walker                       86       84        -2.2           +10.1
walker to ring buffer                  59       57        -3.4           +10.8
scan input port                        48       8         -33.1          -6.1
ring setup to ring setup               46       38        -3.7           +9.4
point output to point output           30       18        -28.7          +4.4
other (4 classes)                      14       8
all                                    4,419
====================================== ======== ========= ============== ===============

Where the median is positive, at least half of the class's endpoints met hold without their
buffers, so those buffers were added to reach a margin, not to mend a miss. That holds for the scan links (median +10.1 ps), the stitcher's own paths
(+5.5 ps), ring setup to walker (+7.9 ps) and the smaller functional classes. The input ports (-28.6
ps) and the scan input ports are real misses: their minimum input delay is 0, so every bit needs
delay. The repair stacked BUFx2_ASAP7_75t_R cells, about 12 ps each at FF, so a path short by 40 ps
took three or four.

Four candidate causes were tested on one placement of the folded RTL (run ``base``, release 1.4's
flow: 2,841 hold buffers at the clock tree and 1,522 at global route, 4,363 in all):

- The tree stage's 10 ps margin on placement estimates. Global route repairs again on better
  estimates, and every cell added at the tree stays. At 0 ps the tree stage took 908 cells (run
  ``hb``, with delay cells) against 2,841.
- The hold cell. Repair picks the buffer with the best delay per area among the cells it may use, and
  the flow bars ``*xp*`` cells, which bars the kit's delay cells (HB1xp67 to HB4xp67). Freed, it picks
  HB4xp67_ASAP7_75t_R, about 46 ps at FF for about 94 ps at SS. ``flow/hold.tcl`` repairs first with
  the delay cells, only where 100 ps of setup slack remains after the cell, then with buffers for the
  rest: 947 delay cells and 1 buffer at the tree stage (run ``gate``).
- The global-route margin of 15 ps. On the same tree, 15 ps took 1,685 cells, 10 ps 858 and 8 ps 624
  (runs ``gate``, ``gm10``, ``gm8``). Release 1.2 came out of routing with +7.2 ps of hold at worst
  after a 15 ps repair, so routing took about 8 ps from the worst path. 10 ps leaves 2 ps over that,
  and the timing ECO after routing mends anything below 1 ps.
- Skew between tree branches and scan links between distant flops. 10,959 of 12,692 scan links stay
  within one leaf net, as in release 1.4, and the scan links' median slack without buffers is +10.1
  ps, so the links were buffered for the margin, not for skew. The tree was not changed for this.

Power of release 1.4
--------------------

``signoff run signoff/tessellator.toml --only power`` on the rebuilt database gave 32.003 mW, as run
``release-1.4``. Its own split is clock 5.015 mW, sequential 3.315 mW, combinational 1.854 mW and
macros 21.818 mW. The macro figure is 3.818 mW from the macros' Liberty and 18.0 mW from the budgets of
``power.macro_mw``, which sign-off adds for the SRAMs' own power, so the standard cells draw 10.2 mW
of the 32.0. ``scripts/report_power_groups.py`` sums the tool's instance table by group
(``release-2.0/power-groups-release-1.4.txt``):

================== ======= ======== ==========================================================
Group              Cells   mW       Notes
================== ======= ======== ==========================================================
clock network      3,300   4.342    1,791 tree buffers, 1,080 dummy loads, 75 BUFx12 delay
                                    buffers of the tree builder (0.673 mW), 157 port-register
                                    and 24 SRAM clock delay buffers, 248 clock gates
flops              12,704  3.315    stitcher 0.936, ring buffer 0.815, walker 0.407, core
                                    registers 0.366, triangle port 0.208, point port 0.183
logic              54,724  2.424    flat synthesis leaves the gates without a unit name
hold buffers       4,419   0.104
macros (Liberty)   7       3.818
macro budgets              18.000   ``power.macro_mw``, added by sign-off
all                        32.003
================== ======= ======== ==========================================================

The hold buffers draw 0.104 mW, so they are no power lever. The clock network is. 1,457 of the 12,704
flops had no clock gate, each drawing about 1.3 uW at its clock pin while it held its value: the 278
of the write holding registers (0.347 mW), the 288 written, sent and available counts of the ring
buffer (0.372 mW), the 128 of the snapshot word (0.170 mW) and the 64 of PATCHES and CULLED (0.084
mW), with the leaf buffers that clock them. The tree builder's 1,029 dummy loads drew 0.40 mW.

The fixes were judged at global route with an estimate: OpenSTA's power at TT on placement estimates,
with the pin activity that sign-off's own workload run wrote for the same netlist. On release 1.4's
global-route database it gave 14.14 mW against sign-off's 14.00 mW for the same cells.

- Clock gates on the four groups (``rtl/``, commit b111ca1), each with an enable that is high in
  every cycle in which the group changes and while the reset clears it: 12.16 mW against 14.14 (run
  ``gate``), sequential -0.94 mW and clock -1.01 mW.
- The holding registers had lost their gate in release 1.2 because one gated tree across macro 0
  gave their clock pins 77.6 ps of slew at TT. ``flow/cts.tcl`` now copies that gate before the tree
  and moves the 107 flops east of the macro's centre to the copy.
- No dummy loads (``-dont_use_dummy_load``): clock -0.40 mW at the tree stage (run ``cv1`` against
  ``gate``), setup at the tree +3.98 ps against +1.73, skew within 3 ps.

Review
------

A fresh review of the fold and the recovery (*Design review record*, R87 to R89) found no fault in
the fold or in the clock gates, one medium fault (the delay-cell pass can break setup into an SRAM's
data inputs through slew, mended by the setup repair that follows) and two low ones (a second port
buffer in front of delay cells on 203 input ports, and a sentence of the specification). R87 and
R88 stay open for a later revision.

Trials
------

Each trial ran in a build folder of its own at eight threads, from a copy of the scripts, on the
placement of the folded and clock-gated RTL (the same in every trial, and the same as run
``release-2.0``'s, since synthesis and placement repeat byte for byte) except ``base``, which placed
the fold alone with release 1.4's flow. Hold cells are counted from the repair's log at each stage.

======== ===================================================== =========== =========== ===========
Run      Change                                                Hold cells  Setup (ps)  Hold (ps)
======== ===================================================== =========== =========== ===========
base     release 1.4's flow on the fold (tree, global route)   2,841 +     +1.49,      +7.90,
                                                               1,522       +0.45       +12.67
hb       delay cells, tree margin 0 (tree only; stopped when   908         +1.50       not read
         its script was edited under it)
gate     clock gates, delay cells, tree margin 0, global       948 +       +1.73,      +0.04,
         route 15 ps                                           1,685       +0.60       +13.67
gm8      as gate, global route 8 ps                            948 + 624   +0.69       +7.36
gm10     as gate, global route 10 ps                           948 + 858   +0.69       +9.78
cv1      as gate, no dummy clock loads (tree only)             928         +3.98       +0.04
fin      commit b111ca1 (cv1 with global route 10 ps)          928 + 788   +3.98,      +0.04,
                                                                           +1.74       +10.01
======== ===================================================== =========== =========== ===========

Global route found no overflow in any trial. In ``gate`` and ``gm10`` the delay-cell pass took setup
to -21.1 ps and -22.7 ps before the setup repair that follows it brought it back (design review
R87); ``fin`` and ``release-2.0`` did not meet that case.

The make signoff run
--------------------

``make signoff NUM_CORES=14 RECORD=1`` ran on a clean clone of commit ``b111ca1`` with an empty build
folder and an empty HOME, run ``release-2.0``. It took 1 h 18 min 06 s of wall time with a peak
resident set of 27,516,732 kB (the detailed route), on 15 cores. A CI rehearsal ran beside its clock
tree for 8 minutes (on commit b111ca1, 8 of 8 passed in 495 s, but in a clone outside the
project's folder, where the lock had nothing to compare), and trials ``fin`` and the review's timing ran beside its first half hour.

================================ =========== =======
Stage                            Time        Share
================================ =========== =======
synthesis                        2 min 49 s  3.6%
floorplan and power grid         0 min 55 s  1.2%
placement                        3 min 24 s  4.4%
clock tree                       9 min 40 s  12.4%
global route                     6 min 42 s  8.6%
detailed route                   39 min 05 s 50.0%
timing ECO, final stage, GDS     3 min 01 s  3.9%
hand-off views                   2 min 04 s  2.6%
sign-off and the project's own   10 min 26 s 13.4%
checks
================================ =========== =======

The timing ECO found one endpoint below its 1 ps target and mended it with one threshold swap::

    ECO: worst setup slack 24.4 ps, worst hold slack 0.7 ps
    ECO: 0 setup endpoints below 0 ps, 1 hold endpoints below 1 ps
    ECO: after 1 swaps, worst setup slack 24.4 ps, worst hold slack 3.5 ps
    ECO: 1 cells swapped for their twins, no net routed again

The run's last lines (``release-2.0/make-signoff.txt``)::

    PASS  power        4 of 4 items passed, 457 s
    PASS  gatesim      24 of 24 items passed, 469 s
    PASS  drc          3 of 3 items passed, 505 s
    PASS  mutants      2 of 2 items passed, 556 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF FAIL tessellator (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record
    10 passed, 1 failed

Every check passed but ``rebuilt``, which compared the run's LEF, Liberty and SDC with the views of
release 1.2 that main still held (``fail views/tessellator_fast.lib: 1856 entries differ``). A new
revision's views can only come from its own run, so commit ``68cb3c9`` holds the run's views and its
``runs/signoff.csv``, and the release run below judges them. The project's own checks passed 10 of
10 (the eleventh line of the count is the sign-off run): floorplan, fanout (23), SLVT share (5.00%),
the four-state runs on the RTL and the final netlist, the scan shift through 8 of 8 chains (383 s),
the hold-cell count (1,715, at most 2,200), the hand-off reports at both corners and the macro power
(at most 1.09 mW against 2 mW).

Coverage was 100.0% of lines and 99.7% of branches (655 of 657). One branch was already left in
release 1.4 (the ring buffer's available count when the written count is the lower). The other is
new: behind its clock gate the PATCHES counter is clocked only on an accept, a cull or a reset, and a
cull always comes with its accept since release 1.3, so the branch in which a cull is counted
without an accept cannot be reached. Mutants gave 26 of 30 (86.7%) and 20 of 20 in control logic.

Before and after
----------------

Release 1.4's figures are those of run ``release-1.4`` (configuration ``tessellator_eco2``) unless
named otherwise; hold cells by class are from the two global-route tables.

=================================== ======================== ==========================
Figure                              Release 1.4              Release 2.0
=================================== ======================== ==========================
hold cells                          4,419 BUFx2_ASAP7_75t_R  1,715: 1,713 HB4xp67, 2 BUFx2
scan links                          1,316                    552
SRAM input pins                     798                      397
input ports                         769                      214
port registers                      288                      142
functional paths                    1,200                    400
scan input ports                    48                       10
power on the workload               32.003 mW                29.625 mW
clock network (sign-off)            5.015 mW                 3.612 mW
sequential (sign-off)               3.315 mW                 2.379 mW
combinational (sign-off)            1.854 mW                 1.816 mW
macros with budgets (sign-off)      21.818 mW                21.817 mW
hold cells' own power               0.104 mW                 0.029 mW
placed cells (macros aside)         75,147                   71,577
clock gates                         248                      269
tree buffers and dummy loads        1,791 and 1,080          1,840 and 0
cell area                           11,098 um2               10,816 um2
wire                                377,072 um               374,530 um
setup at SS                         +16.2 ps                 +24.4 ps
hold at FF, TT, SS                  +6.7, +15.8, +27.9 ps    +3.5, +9.0, +16.7 ps
port-register skew at SS            29.9 ps                  28.2 ps (at most 47.15)
clock slew at TT                    48.5 ps                  46.7 ps (at most 60)
static IR drop                      0.94%                    0.90% (VSS), 0.70% (VDD)
SLVT share                          4.36%                    5.00%
flop fanout after placement         24                       23
synthesized cells                   68,449                   68,514
first point latency, spread         28, 0                    28, 0
quad-64 patch                       8,295 cycles             8,295 cycles
group ends                          551, 935, 2,087, 2,919,  the same
                                    3,319
=================================== ======================== ==========================

Hold at FF is 3.2 ps closer to its bar than in release 1.4, since the margins at the tree and at
global route are lower. The worst path is a scan link into ring setup (``u_walker.g_lane[3]``
``.walker_lane.operand_base_u[14]`` to ``u_ring_setup.g_span[1].last_stored[11]/SI``), and the
uncertainty of 8 ps is inside the figure.

Spare cells
-----------

The spare gates are designed in as in release 1.2: 32 groups on a grid over the core, each with one
AO21x1, BUFx2, INVx2, NAND2x1, NOR2x1 and OAI21x1, 192 gates, all free in release 2.0. ``make
spares`` lists the two groups nearest one pin of each port bus (``release-2.0/spares.txt``). The
nearest group lies 21 um from ``patch_ready`` and 28 um from ``apb_pready``, as in release 1.4.

Release run
-----------

Commit ``68cb3c9`` holds the views and ``runs/signoff.csv`` of run ``release-2.0``. In a clone of it,
``signoff run signoff/tessellator.toml --release -j 8`` on that run's databases took 16 min 14 s
(``release-2.0/release.txt``)::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS tessellator: 30 passed; not applicable: frozen, antenna, levels, faults

None was open, since ``signoff/pending`` is empty. Beside it, ``make check-handoff`` with
``DATABASE_COMMIT=b111ca1`` in the same clone read back every view, 9 of 9 checks in 148 s
(``release-2.0/check-handoff.txt``): the LEF and both Liberty files against the GDS pins, both
timing models against flat timing within their bounds for 259 outputs, and the SDC of each mode at
each corner in a fresh timing session. Tag ``release-2.0`` holds these records.

DRC at further seeds
--------------------

The run's own draw ran the kit's deck on 58 of the die's 288 windows (24,691 markers in 17 rules that
stock blocks break too, not judged). ``signoff run signoff/tessellator.toml --only drc --seed N``,
each with its own ``--out``, drew four more sets of windows on the same final database, two at a
time beside the release run (``release-2.0/drc-seeds.txt``):

====== ======= ================================================== ========
Seed   Verdict Markers in the rules that stock blocks break too   Time
====== ======= ================================================== ========
11     PASS    24,129 in 16 rules                                 576 s
12     PASS    25,105 in 16 rules                                 591 s
13     PASS    24,911 in 16 rules                                 532 s
14     PASS    25,696 in 15 rules                                 515 s
====== ======= ================================================== ========

The window extents of each draw are not printed, so which windows the five draws share was not
worked out.

CI
--

``.ci/run`` on a clean clone of commit ``469a13e`` (the sources of b111ca1 with the records and
documents of this release) with an empty HOME and an empty build folder passed 8 of 8 in 480 s, the
lock among them (``release-2.0/ci.txt``).

Not run or not checked
----------------------

- The power estimates that judged the trials are the project's own (OpenSTA at TT on placement
  estimates with sign-off's pin activity); only run ``release-2.0``'s 29.625 mW is sign-off's.
- Trial ``hb`` stopped in its clock-tree stage after the hold repair, because its script was edited
  while it ran; its hold count is from the repair's log. Every later trial ran from a copy of the
  scripts.
- The classes of hold cells rest on placement estimates at global route, not on the routed
  extraction, for both releases.
- The timing ECO's route of new cells was not exercised: the run needed one threshold swap and no new
  cell.
- The SRAMs' power is what their Liberty and the budgets of ``power.macro_mw`` state, so every power
  figure here is an estimate for the macros' part.


