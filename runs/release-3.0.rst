Release 3.0
===========

Release 3.0 adds the 1.2 GHz speed grade. The RTL is release 2.0's, unchanged, and one layout
database closes ``core_clk`` at 833 ps and is signed off at 833 ps by configuration
``tessellator_1g2`` and at 943 ps by ``tessellator``. This record holds where release 2.0 fails at
833 ps, the trials that decided the fixes, the fault found in the locked bench, and the ``make
signoff`` on a clean clone with its release runs. ``release-3.0/`` holds the tool's own lines, the
class tables, the seed sweep, the CI rehearsal and the layout picture.

Where 833 ps fails first
------------------------

Release 2.0's routed database (run ``release-2.0``) was timed under ``tessellator_1g2`` with
``signoff run --only timing`` and then classed by ``scripts/report_setup_classes.tcl`` on sign-off's
SS parasitics (``release-3.0/release-2.0-at-833ps.txt``). Setup missed by 85.6 ps on 1,340 of 26,244
endpoints, 41.77 ns in all. Hold (+3.5 ps at FF) does not depend on the period.

================== ========= ========== ========== ======================================================
Class              Endpoints TNS (ps)   Worst (ps) Worst path
================== ========= ========== ========== ======================================================
clock-gate enable  9         -318       -65.0      ``point_ready`` to ``u_point_out.port_gate.gate/ENA``
``patch_ready``    0         0          met
point and triangle 0         0          met
outputs
patch inputs       106       -2,364     -52.5      ``patch_data[209]`` to ``u_patch_in.slot_bits[2]``
point and triangle 4         -130       -61.6      ``point_ready`` to ``u_point_out.count[1]``
ready inputs
decision loop      0         0          met        (+186.2 ps, ``decide[3]`` to itself)
SRAM reads         379       -12,589    -84.1      factor buffer macro 2 ``rd_out[1]`` to ring setup
SRAM writes        59        -646       -40.4      ``ring_valid`` to factor buffer macro 1 ``addr_in[6]``
inside one unit    581       -20,967    -85.6      ``u_ring_setup.ring_first`` to ``head_base_u[21]``
unit to unit       202       -4,755     -82.7      ``u_ring_buffer.take_clone[4]`` to
                                                   ``u_stitcher.held_positions[6]``
================== ========= ========== ========== ======================================================

The worst paths are logic, not wire: the wire share is 1% to 9% of each, and most of their cells are
RVT (the worst in-unit path has 5 LVT and 4 RVT cells, the worst SRAM read 9 RVT of 11 after the
macro's 239.8 ps clock-to-output). The stitcher's decision loop takes 508 ps from ``decide[3]`` back
to itself and keeps +186.2 ps at 833 ps, so it stays one cycle with room. The slack histogram has
most endpoints between -50 and 0 ps, so the fix had to be broad (thresholds and sizing by the
flow's own repair) except for the clock-gate enables, which repair could not reach.

Synthesis does not move: ABC maps with its delay script, and at a target of 833 ps it wrote the same
netlist, byte for byte, as at 943 ps (68,514 cells). So every fix is in the physical flow.

Trials
------

Each trial ran at eight threads (fourteen for the detailed route) in a build folder of its own from a
copy of the scripts, on the same synthesized netlist and placement, since both repeat byte for byte.

======= =========================================================== ============ ============ ==========
Run     Change                                                      Setup (ps)   Hold (ps)    Hold cells
======= =========================================================== ============ ============ ==========
p833    release 2.0's flow at 833 ps, with the fixes of R87 and R88 -49.3 tree,  -0.50,       839 + 820
                                                                    -38.9 global +10.00
gsplit  SLVT clock gates and the gate split                         -8.4, +0.03  +0.01,       1,752
                                                                                 +10.01
eco2    timing ECO with the slew repair on gsplit's routed database +0.49        +6.1         as gsplit
det     gate split reproducible and capped at 48 flops              +0.23, +0.04 +0.20, +9.81 1,418
======= =========================================================== ============ ============ ==========

In p833 the flow's repair closed every class but two enables: the point port's transit and port
gates, 154 flops each with an enable from ``point_ready``, whose gate pins the tree clocked 150 ps
ahead of their flops. The setup repair could not go further, since the enable path was already five
SLVT cells after a 470 ps input budget. Two fixes, both in the clock-tree stage, served that class:

* Every ``ICGx1`` gate takes the SLVT threshold. The RTL instantiates RVT, whose enable setup at SS
  is 55 to 65 ps at the enables' slews against 34 to 43 ps in SLVT.
* Every gate of more than 64 flops is split into copies of at most 48, each at the centre of a
  cluster of its flops, on the same clock, enable and test enable, so that its own tree is a level
  shallower. In run ``release-3.0`` 54 gates became 233.

In gsplit the clock-tree stage came out at -8.4 ps and global route met setup (+0.03 ps) and hold
(+10.01 ps). Routed and extracted, sign-off timing met setup at 833 ps by +0.45 ps with power at
29.799 mW at 1.06 GHz and 31.171 mW at 1.2 GHz, but ``electrical`` failed at both grades: after the
split the scan enable of 24 clock gates hung on one BUFx2 and read 326.3 ps of slew against 320 ps
(design review R90). The timing ECO now gives each net over the slew limit the next drive of its
driver and routes it again. In eco2 the BUFx2 became a BUFx3, its nets routed with no marker, and
``electrical`` and ``slack`` passed at 833 ps (+0.49 ps).

The review then showed that the split broke ties by odb handles, which are addresses, so it did not
repeat from run to run (R91), and that 52 gates kept more than 48 flops (R92). Both were fixed before
the clean run, and det, run beside it from the same placement, wrote a clock-tree database byte for
byte that of run ``release-3.0``.

The hold repair's two rows of release 2.0 are closed at their cause. The delay-cell pass now times
setup after it and turns a new delay cell that broke setup into a BUFx2 of its threshold (R87; no
cell needed it in any trial or in run ``release-3.0``). Each input port's net is held from repair at
both stages, so only ``test_mode``'s buffer is added at global route, against 204 in release 2.0
(R88).

The bench at 833 ps
-------------------

The locked bench fails two runs of ``tessellator_1g2``, ``+test=core_reset`` at seeds 1 and 2. Its
held offers set up the patch inside the loop that holds the reset pin low, at the edge before the
offer edge, and that loop ends with the reset. When the drawn reset length is shorter than the lead
of the reset over the offer, the patch is never offered, and the run stops on its bound of 12
``apb_clk`` edges with ``patch_ready`` high. The draws follow the number of ``core_clk`` cycles, so
they change with the period. ``scripts/sweep_core_reset.sh`` of release 3.0 built the bench as
locked and ran seeds 1 to 100 at each period (``release-3.0/core-reset-seeds.txt``). It has since
been replaced by ``scripts/sweep_bench.sh locked core_reset``, which gave the same verdict at every
seed (``held-offer-bench.rst``)::

    sweep: period 0.943, seeds 1 to 100: 36 passed, 64 failed
    sweep: period 0.833, seeds 1 to 100: 34 passed, 66 failed

A trace showed the block raising ``patch_ready`` 6 ``apb_clk`` edges after the reset acted in both
failing runs, as in every completed held offer (5 or 6 edges). Running the loop up to the offer edge
passed seeds 1 to 100 at both periods on a scratch copy. The bench is locked, so the two runs stay
listed in ``tb/pending`` under ``tessellator_1g2`` (design review S5).

Review
------

A fresh review of release 3.0's changes (*Design review record*, R90 to R93) timed trial ``gsplit``
at both periods and found the electrical miss of R90, the unrepeatable split of R91, the uncapped
clusters of R92 and the hand-off and CI gaps of R93, all mended before or in run ``release-3.0``. It
found the clock-gate enables, port budgets, crossing bounds and scan links sound on that trial. It
did not run power, IR drop, DRC, the bench or the scan shift, which run ``release-3.0`` ran.

The make signoff run
--------------------

``make signoff NUM_CORES=14 RECORD=1`` ran on a clean clone of commit ``cc5bea8`` under the project's
folder with an empty build folder and an empty HOME, run ``release-3.0``. After the detailed route
its timing ECO stopped in its own timing step: the ECO had touched 8 nets, and the step found only
the 5 whose names have no brackets, since the database escapes them and the timer's names do not
(``FLW-0063``). It was the first ECO to touch such a net. Commit ``68a3f8d`` fixed the step, and
``make signoff NUM_CORES=14 RECORD=1`` ran again in the same clone and build folder on that commit.
Every stage up to the detailed route kept its stamp and was not rerun, so the database is the first
make's up to ``5_2_route.odb`` and the second's from the ECO on. This is one build, resumed once, not
a single uninterrupted make. The first make took 1 h 17 min 42 s with a peak resident set of
27,668,440 kB (the detailed route), and the second 32 min 52 s with 8,231,176 kB, on 15 cores. A CI
rehearsal and trial ``det`` ran beside the first make's first half hour.

================================== ============ =======
Stage                              Time         Share
================================== ============ =======
synthesis                          3 min 11 s   3.0%
floorplan and power grid           0 min 54 s   0.9%
placement                          3 min 30 s   3.3%
clock tree                         11 min 18 s  10.8%
global route                       7 min 26 s   7.1%
detailed route                     45 min 57 s  43.7%
timing ECO, stopped (first make)   5 min 27 s   5.2%
timing ECO (second make)           3 min 50 s   3.6%
final stage and GDS                3 min 28 s   3.3%
hand-off views                     3 min 12 s   3.0%
sign-off of ``tessellator``        11 min 39 s  11.1%
and the own checks
sign-off of ``tessellator_1g2``    10 min 43 s  10.2%
and its own checks
================================== ============ =======

The timing ECO found one setup endpoint at -0.0 ps and one net over the slew limit, and mended both
without a new cell::

    ECO: worst setup slack -0.0 ps, worst hold slack 4.6 ps
    ECO: 1 setup endpoints below 0 ps, 0 hold endpoints below 1 ps
    ECO: net u_walker.g_lane[0].walker_lane.product_gate.enable over the slew limit, driver _117839_ NOR2x1_ASAP7_75t_R to NOR2x2_ASAP7_75t_R
    ECO: 0 cells added, 2 resized, 0 removed, 8 nets to route again
    ECO route: no marker

The run's verdict lines (``release-3.0/make-signoff.txt``)::

    SIGNOFF FAIL tessellator (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF FAIL tessellator_1g2 (not signed off): 24 passed; failed: coverage, mutants, gatesim, rebuilt; open: bench; not applicable: frozen, antenna, levels, faults, record
    13 passed, 2 failed

``rebuilt`` failed at both, by construction, since main held release 2.0's views and no views of the
new grade. The 1.2 GHz grade's bench failed the two held-offer runs of the bench fault above, and
``coverage``, ``mutants`` and ``gatesim`` failed from the same two runs: coverage and the mutant run
need every bench run to pass, and gate-level simulation runs the same bench on both netlists. Under
``tessellator`` at 943 ps the same RTL and bench passed all four (16 of 16 bench runs, 24 of 24
gate-level runs, 100.0% of lines, 99.7% of branches, 26 of 30 mutants, 20 of 20 in control logic).
The project's own checks passed 13 of 13 (the two failures in the count are the two sign-off runs):
floorplan, fanout (24), SLVT share (6.12%), the four-state runs on the RTL and the final netlist, the
scan shift through 8 of 8 chains (403 s), the hold-cell count (1,418), the hand-off reports at both
corners in each grade and the macro power in each grade (at most 1.207 mW against 2 mW).

Commit ``6f8bf5c`` holds the run's views of both grades, both configurations' rows of
``runs/signoff.csv`` and the new rows of ``tb/pending``.

The path classes at 833 ps
--------------------------

``scripts/report_setup_classes.tcl`` with ``BELOW_PS=150`` on the final database and sign-off's SS
parasitics (``release-3.0/setup-classes-833ps.txt``; release 2.0 at 943 ps in
``release-3.0/setup-classes-release-2.0-943ps.txt``):

================== ============ ============ ============================================================
Class              Release 2.0  Release 3.0  Worst path at 833 ps
                   at 943 ps    at 833 ps
================== ============ ============ ============================================================
clock-gate enable  +45.0        +20.3        ``u_core_reset.rst_n_sync`` to a ring-buffer count gate
``patch_ready``    +123.3       +47.7        ``u_core_reset.rst_n_sync`` to ``patch_ready``
point and triangle over +50     +85.0        ``u_point_out.port[131]`` to ``point_mask[3]``
outputs
patch inputs       over +50     +27.8        ``patch_valid`` to ``u_patch_in.g_cull[1].exponent[3]``
point and triangle +48.4        +15.7        ``point_ready`` to ``u_point_out.count[1]``
ready inputs
decision loop      over +50     +44.8        ``u_stitcher.inner_next[18]`` to ``decide[1]``
SRAM reads         +25.9        +0.04        factor buffer macro 2 ``rd_out[2]`` to ring setup
SRAM writes        over +50     +28.2        ``u_ring_buffer.macro[0].waiting`` to macro 0 ``wd_in[9]``
inside one unit    +24.4        +9.7         ``u_ring_setup.ring_first`` to ``head_base_v[30]``
unit to unit       +27.3        +14.1        ``scan_in[3]`` to a factor-buffer slot flop (scan link)
================== ============ ============ ============================================================

The loop from ``decide[3]`` back to itself keeps +265.5 ps. The worst path of the block, an SRAM read
into the ring setup, meets 833 ps by 0.04 ps at SS: 239.8 ps of the macro's clock-to-output and 12
cells, 6 of them SLVT. 27 endpoints lie between 0 and 10 ps.

Before and after
----------------

Release 2.0's figures are those of run ``release-2.0``; release 3.0's are run ``release-3.0``'s, at
943 ps under ``tessellator`` and at 833 ps under ``tessellator_1g2`` where they differ.

=================================== ==================== ==================== ====================
Figure                              Release 2.0, 943 ps  Release 3.0, 943 ps  Release 3.0, 833 ps
=================================== ==================== ==================== ====================
Setup at SS, func                   +24.4 ps             +110.0 ps            +0.04 ps
Setup at FF, func                   +222.6 ps            +258.3 ps            +148.3 ps
Setup at SS, shift                  +4,769.9 ps          +4,827.7 ps          +4,827.7 ps
Hold at FF, func and shift          +3.5 ps              +4.6 ps              +4.6 ps
Hold at TT                          +9.0 ps              +13.6 ps             +13.6 ps
Hold cells                          1,715                1,418                1,418
Threshold shares, RVT / LVT / SLVT  68.9% / 26.1% /      67.3% / 26.6% /      as at 943 ps
                                    5.00%                6.12%
Placed cells                        71,577               71,927               71,927
Cell area                           10,816 um2           10,915 um2           10,915 um2
Wire length                         374,531 um           373,940 um           373,940 um
Power on the workload               29.625 mW            30.206 mW            31.631 mW
Clock network (by group)            2.919 mW             3.727 mW             4.207 mW
Flops (by group)                    2.379 mW             2.377 mW             2.673 mW
Logic (by group)                    2.481 mW             2.261 mW             2.541 mW
Macros (Liberty, by group)          3.817 mW             3.818 mW             4.183 mW
Port-register skew                  28.2 ps              15.0 ps              15.0 ps
Clock slew at TT                    46.7 ps              41.3 ps              41.3 ps
Clock latency (mean register)       384 ps               322 ps               322 ps
Static IR drop                      0.90%                0.91%                0.95%
Flop fanout                         23                   24                   24
=================================== ==================== ==================== ====================

The power groups come from ``scripts/report_power_groups.py`` on each run's sign-off power table
(``release-3.0/power-groups-1g06.txt`` and ``power-groups-1g2.txt``; the groups are the script's,
so the clock network here holds the gates and tree buffers and differs from sign-off's own
``clock_power_mw``). The clock network grew by 0.81 mW at 943 ps: the split added 179 gate copies
and the tree under them. The power goals still hold, 30.206 mW against 30.4 mW at 1.06 GHz and
31.631 mW against 32.0 mW at 1.2 GHz. The SLVT share rose from 5.00% to 6.12%, far under 28%; the
lower thresholds went only where repair needed them.

Release runs
------------

Commit ``6f8bf5c`` holds the views and ``runs/signoff.csv`` of run ``release-3.0``. In a clone of it
under the project's folder, on the run's databases and with an empty HOME, ``signoff run
signoff/NAME.toml --release -j 5`` ran for both configurations side by side
(``release-3.0/release.txt``)::

    SIGNOFF PASS tessellator: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF FAIL tessellator_1g2 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults

The 1.06 GHz grade is signed off, with nothing open, in 22 min 45 s. The 1.2 GHz grade passed
``rebuilt`` and ``record`` against the committed views and rows and every layout, timing and power
check, and failed only the four checks that the bench fault stops, which the release bars do not let
stand as open items. It is not signed off.

Beside them, ``scripts/check_handoff.sh`` read back the run's views of both grades, each against its
own sign-off run, 15 of 15 (``release-3.0/check-handoff.txt``). It ran directly rather than through
``make check-handoff``, because ``make -n`` in the run's clone listed the final stage again after
``make views``; the cause was not worked out.

DRC ran at further seeds on the final database, each drawing 58 other windows of the die's 288
(``release-3.0/drc-seeds.txt``): seeds 11, 12, 13 and 14 each PASS.

What was not run
----------------

No uninterrupted ``make signoff`` of the release commit was run, since the first make stopped in the
timing ECO; the resumed make reused the first make's stages up to the detailed route. The power
figures at both grades are sign-off's, on the workload without cell delays. The hold cells were
counted but not classed by path as in release 2.0. The bench's fix could not be applied, since the
bench is locked; the sweep and the scratch copy with the fix are described above, and the fix itself
is not in the repository.
