Release 3.1
===========

Release 3.1 mends two faults of release 3.0's RTL that gave wrong triangles on legal input, and lays
the design out again in one ``make signoff`` on a clean clone. This record holds the two faults, the
first form of the control-word mend and the review that replaced it, the three runs that stopped, and
the run ``release-3.1`` with its release runs. ``release-3.1/`` holds the tool's lines, the tests'
failures on release 3.0, the review's cases and the layout picture.

Index cache after a single-point centre
---------------------------------------

The stitcher took the index-cache macro of a ring from bit 0 of its ring slot. A single-point centre
takes no slot, so ring 1 of a tri that ends in one (slot 3) and ring 1 of the quad right behind it
(slot 5) took the same macro, and the quad's inner entries overwrote the tri's ring 1 while the
centre pair still read it. On the sequence of the ring bench's ``centre_cache`` (a quad at 3, tri
0x00F1 with edges 4, 1, 1 and inside 4, a quad with edges 1 and insides 2 and 3) release 3.0 gave::

    BENCH FAIL patch 1 (id 00f1) triangle 17 of 18: expected 00f1000c0006000b last 1, got 00f1000c0004000b last 1

at both periods (``release-3.1/tests-on-release-3.0.txt``). The macro is now bit 0 of the count of
inner rings that the read task already carries (``pend.cache_ring``), in the read, in the clash test
against the staged write and in the written entries. No other use of the slot's parity stands for the
cache's alternation. ``+test=tri_stall``, which failed 11 of 30 seeds at 943 ps and 9 at 833 ps on
release 3.0, passes seeds 1 to 30 at both periods (``release-3.1/tri-stall.txt``).

Control word after resets
-------------------------

The held control word had no reset, the APB reset cleared the toggle, and the core took any toggle
edge once out of its own reset. After resets of both domains with the toggle at 1, the reset forged
an edge that handed the core the stale word. ``tests/tess_ctrl_tb.sv`` drops both resets together and
offers six tris from the core's release; on release 3.0 ``both_resets_cw1`` wound four to six of
them with CW 1 at seeds 1 to 30 at both periods while CTRL read 0x1, and ``both_resets_cw0`` passed.
At power-up an APB side that ran from an unknown state could send a stale or unknown word:
``scripts/powerup_check.sh`` failed 8 of 12 runs on release 3.0 (``release-3.1/powerup.txt``)::

    POWERUP FAIL 5 of 6 patches wound CW 1, CTRL holds its reset value (CW 0)
    POWERUP FAIL after core_clk edge 28: patch_ready x point_valid 0 tri_valid 0 apb_pready 0

The first form of the mend (commit ``92c6dd4``) reset the held word with the APB side, synchronized
the pin and the APB side's reset into the core, held CTRL's reset value while that side was in reset,
and held the core's edge detector while the pin read low. The project's benches passed on it. A
review of that change, given only the requirements, the plan and the diff, found in scratch benches
of its own that the held detector lost a CTRL write when the end-of-reset toggle and the write's
toggle both arrived during a pulse of ``apb_rst_n`` that spans no ``apb_clk`` edge (16 of 20 clock
phases at both periods), that a deferred take could sample the held word 5 ps after it changed, and
that with a pin shorter than the rule the pin could read high before the core had seen the APB
side's reset (design review R97 and R98, ``release-3.1/review.txt``).

Commit ``ec3bc9d`` replaced it. The edge detector follows the synchronizer at every edge, so every
take comes two or three ``core_clk`` edges after its toggle flips. A core that has its word always
listens to the APB side, and after a core reset it listens once the pin reads high; the APB side
repeats any toggle that a waiting core misses. The pin passes four flops and the APB side's reset
two. The review's cases then passed: its glitch case at 20 phases, both write values, three pulse
ends and both periods, with the closest take 1,895 ps (943 ps) and 1,719 ps (833 ps) after the word
changed; its Verilator power-up case with the pin over one and two edges at seeds 1 to 30; its
random reset orders. ``tess_ctrl_tb`` gained ``pulse_write_0`` and ``pulse_write_3`` for the lost
write, which fail 17 of 20 seeds at 943 ps and 18 of 20 at 833 ps on the RTL of ``92c6dd4`` and pass
seeds 1 to 20 at both periods on release 3.1's (``release-3.1/pulse-write.txt``).

Runs that stopped
-----------------

Run ``release-3.1a`` was ``make signoff NUM_CORES=14 RECORD=1`` on a clean clone of ``92c6dd4``. It
met setup at global route (+0.05 ps at 833 ps, hold +10.01 ps, no overflow) and was stopped in the
detailed route when the review's findings changed the RTL.

Run ``release-3.1b``, the same on commit ``ec3bc9d``, stopped in global placement::

    [ERROR FLW-0053] chains hold 12708 of 12710 scan flops

The scan stitcher placed each synchronizer's second stage behind its first, one level deep, so the
third and fourth stages of the new pin synchronizer were left out of every chain. Commit ``949a2e9``
follows the stages to the last, in the first stitch and in the restitch along the tree.

Run ``release-3.1c``, the same on commit ``949a2e9``, met setup at global route (+0.51 ps at 833
ps, hold +9.35 ps, no overflow) and was stopped in its detailed route, 80 minutes in, to make room for
a CI rehearsal. The records up to commit ``0c7123f`` call it ``release-3.1``.

Run release-3.1
---------------

``make signoff NUM_CORES=14 RECORD=1`` ran on a clean clone of ``0c7123f`` under the project's folder
with an empty build folder and an empty HOME. Its RTL, flow and constraints are those of ``949a2e9``,
and its stages repeated run ``release-3.1c``'s up to global route, figure for figure::

    tns max 0.00
    worst slack max 0.51
    worst slack min 9.35

The whole make took 1 h 29 min on 15 cores with a peak of 27.0 GB in the detailed route. Beside it
ran only a ``crossings`` check on its placed database (48 s, which passed 11 of 11) and the layout
picture's instance dump, one thread each:

================================== ============ =======
Stage                              Time         Share
================================== ============ =======
synthesis                          3 min 41 s   4.1%
floorplan and power grid           0 min 56 s   1.0%
placement                          2 min 55 s   3.3%
clock tree                         8 min 32 s   9.6%
global route                       7 min 16 s   8.2%
detailed route                     40 min 46 s  45.8%
timing ECO                         1 min 34 s   1.8%
final stage and GDS                1 min 23 s   1.6%
hand-off views                     2 min 9 s    2.4%
sign-off of ``tessellator``        9 min 57 s   11.2%
and the own checks
sign-off of ``tessellator_1g2``    9 min 57 s   11.2%
and its own checks
================================== ============ =======

The detailed route ended with no violation after seven passes (10,293, 1,401, 709, 18, 2, 2 and 0
at the end of each). The timing ECO found nothing to mend, so the final stage took the routed
database as it was::

    ECO: worst setup slack 1.8 ps, worst hold slack 2.5 ps
    ECO: 0 setup endpoints below 0 ps, 0 hold endpoints below 1 ps
    ECO: 0 nets over the slew limit

The run's verdict lines (``release-3.1/make-signoff.txt``)::

    SIGNOFF FAIL tessellator (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF FAIL tessellator_1g2 (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record
    14 passed, 2 failed

``rebuilt`` failed at both, by construction, since main held release 3.0's views. The project's own
checks passed 14 of 14 (the two failures in the count are the two sign-off runs): floorplan, fanout
(24), SLVT share (5.87%), the four-state runs on the RTL and on the final netlist, the power-up check,
the scan shift through 8 of 8 chains (362 s), the hold-cell count (1,515), the hand-off reports at
both corners in each grade and the macro power in each grade (at most 1.154 mW against 2 mW). Commit
``d063a84`` holds the run's views of both grades, both configurations' rows of ``runs/signoff.csv``
and the layout picture.

The path classes at 833 ps
--------------------------

``scripts/report_setup_classes.tcl`` with ``BELOW_PS=150`` on the final database and sign-off's SS
parasitics (``release-3.1/setup-classes-833ps.txt``) first crashed in the timer, reading a path object
that an earlier arrival query had freed. Commit ``9a5d11c`` searches each class's worst path again
before it describes it, and the report then ran to the end:

================== ============ ============ ============================================================
Class              Release 3.0  Release 3.1  Worst path at 833 ps, release 3.1
                   (ps)         (ps)
================== ============ ============ ============================================================
clock-gate enable  +20.3        +20.9        ``point_ready`` to a point-port gate copy
``patch_ready``    +47.7        +94.5        ``u_core_reset.rst_n_sync`` to ``patch_ready``
outputs            +85.0        +67.3        ``u_ring_setup.g_queue[1].stored[164]`` to ``scan_out[2]``
patch inputs       +27.8        +24.3        ``patch_valid`` to ``u_patch_in.g_cull[3].exponent[7]``
point and triangle +15.7        +20.0        ``tri_ready`` to ``u_tri_out.free[2]``
ready inputs
decision loop      +44.8        +80.8        ``u_tri_out.free[2]`` to ``decide[3]``
SRAM reads         +0.04        +1.84        factor buffer macro 2 ``rd_out[34]`` to ring setup
SRAM writes        +28.2        +48.3        ``u_ring_buffer.macro[0].waiting`` to macro 0 ``wd_in[13]``
inside one unit    +9.7         +2.1         a walker lane's operand index to its product sum
unit to unit       +14.1        +8.1         ``scan_in[3]`` to a factor-buffer slot flop (scan link)
================== ============ ============ ============================================================

The worst path of the block is again an SRAM read into the ring setup: 239.8 ps of the macro's
clock-to-output and 11 cells, 10 of them RVT. 18 endpoints lie between 0 and 10 ps, against 27 in
release 3.0, and the loop from ``decide[3]`` back to itself keeps +158.0 ps.

Before and after
----------------

Release 3.0's figures are those of run ``release-3.0`` and release 3.1's those of run
``release-3.1``, at 943 ps under ``tessellator`` and at 833 ps under ``tessellator_1g2`` where they
differ.

=================================== ==================== ==================== ====================
Figure                              Release 3.0          Release 3.1, 943 ps  Release 3.1, 833 ps
                                    (943 ps / 833 ps)
=================================== ==================== ==================== ====================
Setup at SS, func                   +110.0 / +0.04 ps    +111.8 ps            +1.84 ps
Setup at FF, func                   +258.3 / +148.3 ps   +255.5 ps            +145.5 ps
Setup at SS, shift                  +4,827.7 ps          +4,824.7 ps          +4,824.7 ps
Hold at FF, func and shift          +4.6 ps              +2.5 ps              +2.5 ps
Hold at TT                          +13.6 ps             +9.8 ps              +9.8 ps
Hold cells                          1,418                1,515                1,515
Threshold shares, RVT / LVT / SLVT  67.3% / 26.6% /      67.3% / 26.8% /      as at 943 ps
                                    6.12%                5.87%
Synthesized cells                   68,514               68,164               68,164
Placed cells                        71,927               71,740               71,740
Cell area                           10,915 um2           10,886 um2           10,886 um2
Wire length                         373,940 um           371,024 um           371,024 um
Power on the workload               30.206 / 31.631 mW   30.124 mW            31.541 mW
Clock network (by group)            3.727 / 4.207 mW     3.806 mW             4.297 mW
Flops (by group)                    2.377 / 2.673 mW     2.386 mW             2.684 mW
Logic (by group)                    2.261 / 2.541 mW     2.082 mW             2.339 mW
Macros (Liberty, by group)          3.818 / 4.183 mW     3.826 mW             4.193 mW
Port-register skew                  15.0 ps              18.6 ps              18.6 ps
Clock slew at TT                    41.3 ps              57.0 ps              57.0 ps
Clock latency (mean register)       322 ps               331 ps               331 ps
Static IR drop                      0.91% / 0.95%        0.90%                0.94%
Flop fanout                         24                   24                   24
=================================== ==================== ==================== ====================

The power groups come from ``scripts/report_power_groups.py`` on each run's sign-off power table
(``release-3.1/power-groups-1g06.txt`` and ``power-groups-1g2.txt``). Every figure that the requirements
or the limits bound stays inside its bound. Hold at FF fell by 2.1 ps and the clock slew rose by
15.7 ps to 57.0 ps at one skid register of walker lane 3, under the limit of 60 ps. Setup at 833 ps
rose from +0.04 ps to +1.84 ps.

Release runs
------------

In a clone of ``d063a84`` under the project's folder, on the run's databases and with an empty HOME,
``signoff run signoff/NAME.toml --release -j 7`` ran for both configurations side by side, each in 17
minutes (``release-3.1/release.txt``)::

    SIGNOFF FAIL tessellator (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults
    SIGNOFF FAIL tessellator_1g2 (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults
    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    note: survivor 20 (all): rtl/tess_sync.sv:18: bit 1 of a constant inverted in 'stage[i - 1]', in the logic of u_core_regs.pin_sync.stage (Yosys's $memrd_v2, pin ADDR, bit 1 of 2)

Both passed ``rebuilt`` and ``record`` against the committed views and rows, ``crossings`` with 11 of
11 items (the entries of ``side_sync`` and ``pin_sync`` among them), the bench 16 of 16, gate-level
simulation 24 of 24, coverage (100.0% of lines, 1,545 of 1,545, and 99.7% of branches, 657 of 659) and
every layout, timing and power check. Each failed only ``mutants``, whose bar a release run holds to
the main bench alone (see Mutants). Neither grade was signed off by these runs.

Once the lock held the main bench with the check of that edge, the project took it (``bf25d33``),
and the same two release runs, in a clone of ``bf25d33`` on the same databases with an empty HOME,
each took about 20 minutes (``release-3.1/release-signed.txt``)::

    SIGNOFF PASS tessellator: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS tessellator_1g2: 30 passed; not applicable: frozen, antenna, levels, faults
    pass all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

``rebuilt`` passed 5 of 5 against the committed views, so the databases are the run's. Every check
passed at both grades with the figures of the first release runs, and coverage stayed at 1,545 of
1,545 lines and 657 of 659 branches. The survivors are 0, 14, 17 and 21; mutant 20 is caught. Every
run log of the bench (12 of 12) and of gate-level simulation on both netlists (48 of 48 each) logged
``patch_ready high 6 core_clk edges after apb_rst_n rose`` at both grades. Both grades are signed off.
On a clean clone of ``d592e5d``, the tag ``release-3.1``, which changed only documents and records
since ``bf25d33``, the same two runs on the same databases gave SIGNOFF PASS again, 30 passed, with
26 of 30 mutants at both grades. The integration notes' results table was written again from the two
reports of ``bf25d33``
(``make integration-tables RUN=release-3.1 SIGNOFF_OUT=...``), which changed only its verdicts.

Beside them, ``scripts/check_handoff.sh`` read back the run's views of both grades, each against its
own sign-off run (``release-3.1/check-handoff.txt``), and DRC ran at further seeds, each on 58 other
windows of the die's 288 (``release-3.1/drc-seeds.txt``).

Mutants
-------

``signoff run signoff/tessellator.toml --only mutants -j 4`` on the RTL of ``ec3bc9d`` with the
benches of ``560dbb6`` caught 26 of 30 and 20 of 20 in control logic, and by the main bench alone 25
of 30 (83.3%), under the release bar of 85%. The runs of ``make signoff`` in run ``release-3.1`` gave
the same at both grades, and the release runs, which count the main bench alone, failed on it.
Survivor 20 cuts the core's pin synchronizer from four flops to two. ``tess_ctrl_tb`` checks the edge
at which ``patch_ready`` rises after ``apb_rst_n`` rises and catches it. The locked main bench does
not, and passes ``apb_reset``, ``ports``, ``registers`` and ``core_reset`` at seeds 1 to 12 on a copy
of the RTL with two stages (``release-3.1/mutant-20.txt``, design review R99). The other survivors
are 0, 14, 17 and 21, as in release 3.0. At 833 ps the main bench alone now catches 20 of 20 in
control logic, mutant 107 among them (``+test=point_stall``).

``tb/apb_release_edge.patch`` (commit ``6061da0``) proposed the missing check: 25 lines that time
``patch_ready`` from the first rise of ``apb_rst_n`` in every run, which always comes after the core's
release, and fail unless it rises at the sixth or seventh ``core_clk`` edge. It drives nothing, so no
stream changes. In a scratch clone with the patch (``release-3.1/bench-patch.txt``) the main bench
passed ``apb_reset`` and ``core_reset`` at seeds 1 to 12 and the other eight tests at seeds 1 to 3 on
release 3.1's RTL at both periods, and measured 6 edges in every run. Copies with two, three and six
stages failed every seed of ``apb_reset`` and ``core_reset`` at both periods, and five stages passed,
since 7 edges lie inside the window. ``signoff run --only mutants -j 4`` there gave "86.7% by the
design's own bench alone", with mutant 20 caught by ``apb_reset`` at seed 2. Gate-level runs and the
lock check were not run on the patched bench there. The lock now holds the bench with that change
(md5 ``829b6d261871bd0be82488f75af52d8b``); the project took it and removed the patch in ``bf25d33``,
and the release runs above ran it in full, gate-level simulation included.

Size
----

The limits now set ``cells`` to 47,000, the requirements' figure, where they had set 94,000, so
sign-off's size bar is 70,500 cells, buffers and ties aside. Release 3.1 synthesized to 68,164 cells
(63,600 by that count) and places 71,740, 1.45 and 1.53 times the figure. The README's size row,
which had read "within the locked ceiling of 94,000 cells", now sets the result against 47,000.

What was not run
----------------

The power figures at both grades are sign-off's, on the workload without cell delays, and every
figure that touches an SRAM rests on its typical-only views. The hold cells were counted but not
classed by path. ``.ci/run`` on a clean clone of ``3d04487``, the records of this run, with an empty HOME
passed every check in 458 s on the run's machine (``release-3.1/ci.txt``): function 285 s, flow through
placement 387 s. The CI run of commit ``0c7123f`` had passed in 1,306 s.

CI rehearsal before the run: ``.ci/run`` on a clean clone of ``4e7ae36`` with an empty HOME passed
every check in 1,351 s (22 min 31 s, over the 20-minute aim): function 822 s, flow through placement
1,153 s, power-up 14 s, both grades' early and placed runs.
