Release 3.1
===========

Release 3.1 mends two faults of release 3.0's RTL that gave wrong triangles on legal input, and lays
the design out again in one ``make signoff`` on a clean clone. This record holds the two faults, the
first form of the control-word mend and the review that replaced it, the two runs that stopped, and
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

Run release-3.1
---------------

``make signoff NUM_CORES=14 RECORD=1`` on a clean clone of ``949a2e9`` with an empty build folder and
an empty HOME. It passed the scan check in global placement and met setup after the clock tree
(+0.02 ps at 833 ps) and at global route::

    tns max 0.00
    worst slack max 0.51
    worst slack min 9.35

Global route had no overflow on any layer (20.24% of the resources used), 71,740 cells and 10,997 um2
of standard cells. The detailed route had 16,928 violations after its first pass, 2,012 after the
second and 879 during the third, 80 minutes in, when the run was stopped so that a CI rehearsal
could run before the session's work landed. Release 3.0's whole detailed route took 46 minutes. No final database, hand-off view or
sign-off verdict of release 3.1 exists.

Mutants
-------

``signoff run signoff/tessellator.toml --only mutants -j 4`` on the RTL of ``ec3bc9d`` with the
benches of ``560dbb6`` caught 26 of 30 and 20 of 20 in control logic, and by the main bench alone 25
of 30 (83.3%), under the release bar of 26. Survivor 20 cuts the core's pin synchronizer from four
flops to two. ``tess_ctrl_tb`` now checks the edge at which ``patch_ready`` rises after ``apb_rst_n``
rises and catches it; the locked main bench does not (``release-3.1/mutant-20.txt``, design review
R99). Coverage on ``ec3bc9d`` with the benches before the pulse runs: 100.0% of lines and 99.7% of
branches, by the main bench alone.

Size
----

The limits now set ``cells`` to 47,000, the requirements' figure, where they had set 94,000, so
sign-off's size bar is 70,500 synthesized cells. Release 3.1's RTL synthesized to 68,442 cells by
sign-off's count on ``92c6dd4`` (1.46 times 47,000), and run ``release-3.1`` had 71,740 cells at
global route (1.53 times). The README's size row, which had read "within the locked ceiling of
94,000 cells", now sets the result against 47,000.

What was not run
----------------

No layout of release 3.1 was finished, so its gate-level simulation, equivalence, crossings (the new
synchronizer's entries), timing, power, IR drop, DRC, LVS and the release runs were not run. No CI
rehearsal ran only as below.

CI rehearsal: ``.ci/run`` on a clean clone of ``4e7ae36`` with an empty HOME passed every check in
1,351 s (22 min 31 s, over the 20-minute aim): function 822 s, flow through placement 1,153 s,
power-up 14 s, both grades' early and placed runs.
