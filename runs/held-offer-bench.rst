Held-offer bench change
=======================

The held offers of ``+test=core_reset`` never offered their patch when the drawn reset length was
shorter than the lead, so the locked bench failed at seeds 1 and 2 at 833 ps and the 1.2 GHz grade
could not give SIGNOFF PASS (design review S5). ``tb/held_offer.patch`` is the proposed change. It
is a unified diff against the locked ``tb/tess_tb.sv`` (md5 761b9ca1ae6499e79eb0f9f1d84d0456) that
applies with ``patch -p1`` from the project's root and gives a bench of md5
37ed68d6be47698bc0ff68438a375139. The locked file stays as it is until the lock holds the new
content. Every run below is on release 3.0's RTL unless it names a scratch fault, and
``held-offer-bench/`` holds their output.

The change
----------

The loop that holds ``core_rst_n`` low now runs to the later of the offer edge and the pin's
release, so a reset shorter than its lead is released first and the loop goes on with the pin high
until it has set up the offer. The 12-edge bound after the release still counts from the edge at
which the pin is released, as before, so no bound is wider. After the loop the bench fails with a
``bench:`` message when the offer or either pin edge of the plan was not set up. The draws are taken
in the same order as before, so every pair whose reset length is at least its lead runs exactly as
in the locked bench.

The sweep
---------

``scripts/sweep_bench.sh`` builds the bench as locked or patched, each in its own folder under
``build/``, and runs one test over a range of seeds at one period. ``+test=core_reset`` ran at seeds
1 to 100 and every other test at seeds 1 to 30, at 943 ps and 833 ps, with both benches
(``sweep-locked.txt``, ``sweep-patched.txt``).

=============== ====== ============= ============== ============= ==============
Test            Seeds  Locked 943 ps Patched 943 ps Locked 833 ps Patched 833 ps
=============== ====== ============= ============== ============= ==============
``core_reset``  100    36 passed     100 passed     34 passed     100 passed
``tri_stall``   30     19 passed     19 passed      21 passed     21 passed
the other 8     30     all passed    all passed     all passed    all passed
=============== ====== ============= ============== ============= ==============

Every failure of the locked ``core_reset`` is a held offer whose patch was never offered, 64 at
943 ps and 66 at 833 ps. ``scripts/held_offer_table.py`` classes them by the pair that the patched
run of the same seed drew. They fall on the three pairs with the length below the lead and on no
other:

===== ====== ====== ======
Lead  Length 943 ps 833 ps
===== ====== ====== ======
2     1      29     32
3     1      14     20
3     2      21     14
===== ====== ====== ======

The patched bench's lines (every ``tess_tb:``, ``BENCH`` and ``FIGURE`` line) equal the locked
bench's in the 70 ``core_reset`` runs that the locked bench passes and in all 540 runs of the other
tests. In the 130 runs that the locked bench fails they are equal up to the failing offer.

The failures of ``+test=tri_stall`` are the same at every seed with both benches and are the block's
(design review R94). At 11 of 30 seeds at 943 ps and 9 at 833 ps the centre pair of patch 14 or 17
gives the next patch's ring 1 index where the model has ring 1's own (``tri-stall.txt``). The
stitcher picks the index-cache macro by the ring slot's parity, and a single-point centre takes no
slot, so with ``tri_ready`` held at the wrong moment the next patch's ring 1 overwrites an entry that
the centre pair has still to read. Seed 1, which sign-off runs, passes. A change to ``rtl/`` is not
part of this bench change, so it is listed. A scratch fix that takes the macro from the count of
inner rings passed ``tri_stall`` at seeds 1 to 100 at both periods.

Held offers
-----------

``held-offers.txt`` is the table that ``scripts/held_offer_table.py`` writes from the patched
sweep's 200 ``core_reset`` runs. All sixteen pairs of lead (0 to 3) and length (1 to 4) were taken,
44 to 61 times each, and all 800 offers were judged. With leads 0 and 1 the patch was taken at the
offer edge and PATCHES read 0. With leads 2 and 3 it was taken 57 to 68 edges after the offer edge,
after the reset, and PATCHES read 1. Three of the pairs were never offered by the locked bench:

===== ====== ====== ========== ================ ======== ==========================
Lead  Length Offers Offer edge Reset acts       Accept   Run
===== ====== ====== ========== ================ ======== ==========================
2     1      61     14541      14541            14606    833 ps, seed 17
3     1      46     14805      14804            14870    833 ps, seed 1
3     2      50     14793      14792 to 14793   14858    833 ps, seed 100
===== ====== ====== ========== ================ ======== ==========================

Checks seen to fail
-------------------

``checks-seen-failing.txt`` holds three. A scratch copy of the patch with the locked loop bound and
the new check failed seeds 1 to 4 at 833 ps and 3 and 4 at 943 ps with ``bench: held offer of patch
115 at lead 3 with reset length 1: the loop ended at edge 14802 without setting up the offer for edge
14805`` and the like. ``scripts/held_offer_table.py`` exits 1 on those logs. ``scripts/sweep_bench.sh``
stopped with exit 2 on a stand-in bench that gave no verdict.

Block faults
------------

Two scratch faults of the RTL were run with the patched bench at seeds 1 to 30 at each period
(``faults.txt``):

=================================== ========= ========= ==============================================
Fault                               943 ps    833 ps    Caught at
=================================== ========= ========= ==============================================
``patch_ready`` not gated by the    30 of 30  30 of 30  lead 2, by the check that ``patch_ready`` is low
synchronized reset in               failed    failed    in the cycle before an edge at which the reset
``tess_patch_in``                                       acts
dropped patch still counted         30 of 30  30 of 30  lead 0, by PATCHES read 1 after the release
(``accepted_event`` kept through    failed    failed    against 0; at 833 ps seeds 12 and 18 first by
the reset in ``tess_core_regs``)                        the snapshot after the blind resets
=================================== ========= ========= ==============================================

A scratch variant of the bench that runs one held offer a run showed each lead alone. The first
fault fails at leads 2 and 3 and passes at 0 and 1. The second fails at lead 0 only, since a patch
taken at lead 1 is dropped in ``tess_patch_in`` before its count event exists, so this fault never
counts it. The locked bench gave the same failing lines as the patched bench on both faults.

Sign-off's function checks
--------------------------

In a scratch clone with the patch applied, ``signoff run --only design,bench,coverage,mutants`` and
``--only gatesim`` ran for both configurations, each with its own ``--out``, the gate-level runs on
run ``release-3.0``'s synthesized and final netlists (``signoff.txt``).

=================================== ============== ============== ===============
Figure                              Release 3.0    Patched,       Patched,
                                    (943 ps)       943 ps         833 ps
=================================== ============== ============== ===============
bench items passed                  16 of 16       16 of 16       16 of 16
lines covered                       100.0%         100.0%         100.0%
branches covered                    99.7%          99.7%          99.7%
mutants caught                      26 of 30       26 of 30       26 of 30
control mutants caught              20 of 20       20 of 20       20 of 20
control, main bench alone           20 of 20       20 of 20       19 of 20
gate-level items passed             24 of 24       24 of 24       24 of 24
=================================== ============== ============== ===============

The 16 bench items are the 12 runs and the checks of the design, both clocks and the reset. At
833 ps the configuration fails only on its eight ``tb/pending`` rows, each "nothing fails under
the pending row: remove the row". The rows stay until the lock holds the patched bench.

One figure is lower. At 833 ps the main bench alone catches 19 of 20 control mutants against 20 of
20 at 943 ps (``mutant-107.txt``). Mutant 107 holds ``setup_watch`` at 0 in ``tess_patch_in``. At
943 ps ``+test=point_stall`` catches it on the lead check of a small patch, and at 833 ps that run
passes and only the ring bench's ``centre_lead`` catches it. A scratch copy with the mutant failed
``point_stall`` at 18 of 30 seeds at 943 ps and 23 of 30 at 833 ps, and seed 1 passes at 833 ps, so
the single seed that sign-off runs misses it by chance of the draw. The bar is 70%, and this
is design review R95.

CI
--

CI runs the patched bench's ``core_reset`` at seeds 1 to 4 at both periods beside its other checks.
A rehearsal of ``.ci/run`` on a clean clone of ``c1cd3a1`` with an empty HOME passed 12 of 12 checks
in 585 s, the new one in 298 s (``ci.txt``).

Not run
-------

The release run of both grades, which needs the lock renewed from the patch. The patched bench's
own mutants and coverage under the lock, which wait for the same. Synthesis, timing and sign-off of
the scratch ``tri_stall`` fix. The other tests at more than 30 seeds.
