Tessellator slice specification
===============================

The tessellator slice turns one hull-shader patch into a stream of domain points and a stream of
triangle indices. It is one flat ASAP7 block, ``tessellator``, clocked by ``core_clk`` at 943 ps
(1.06 GHz) or, in the faster speed grade, at 833 ps (1.2 GHz), with an APB register port on the
asynchronous ``apb_clk`` (10 ns). Data flows west to east. A patch enters
on the west edge, its six factors are processed one per cycle and parked in the factor buffer, a
walker of ``LANES`` = 4 lanes generates the points of one ring at a time into the ring buffer and the
point port, and a stitcher zips each pair of neighbouring rings into triangles that leave on the east
edge.

The Python model in ``model/tessmodel.py`` implements this specification bit for bit and writes the
expected streams of every bench run into ``tests/cases/``. Ports, field layouts and registers are in
the interface description (*Tessellator slice interface*).

Units
-----

==================== ============================================ =========================================
Unit                 Module                                       Job
==================== ============================================ =========================================
Patch input          ``tess_patch_in``                            registers the patch word, culls, forces unused slots
Factor processing    ``tess_factor``, ``tess_recip``              clamp, round, reciprocal step, one factor a cycle
Factor buffer        ``tess_factor_buffer``                       3 x ``fakeram7_128x64`` and the 128 x 20 slot array
Ring setup           ``tess_ring_setup``                          one ring descriptor per ring
Walker               ``tess_walker``, ``tess_walker_lane``        LANES points a cycle, descriptor cloned per lane
Ring buffer          ``tess_ring_buffer``                         2 x ``fakeram_256x128``, 512 words for eight ring slots
Stitcher             ``tess_stitcher``                            one triangle or segment a cycle
Index cache          ``tess_index_cache``                         2 x ``fakeram7_256x32``, one per current ring
Outputs              ``tess_point_out``, ``tess_tri_out``         output FIFOs and east-edge port registers
Registers            ``tess_apb_regs``                            control, status and counters on ``apb_clk``
Library              ``tess_sram_*``, ``tess_clock_gate``,         wrappers for macros, ICG cells and synchronizers
                     ``tess_sync``, ``tess_reset_sync``
==================== ============================================ =========================================

Number formats
--------------

Internal positions are unsigned fixed point with 23 fraction bits (u1.23), so 1.0 is ``2^23``.
Factors after conversion are u7.16. A step ``h`` is u1.23. Output coordinates are u1.15, so 1.0 is
``0x8000``. A position ``X`` becomes an output coordinate as ``(X + 128) >> 8``, which rounds to
nearest with ties away from zero because ``X`` is never negative.

Factor processing
-----------------

Used factors and culling
~~~~~~~~~~~~~~~~~~~~~~~~

The patch word carries six FP32 factors: edges 0 to 3 (slots 0 to 3) and inside 0 and 1 (slots 4
and 5). A domain uses these slots:

========= ============================== ===================================
Domain    Used slots                     Meaning
========= ============================== ===================================
tri       0, 1, 2, 4                     edge of side s is slot s, inside is slot 4
quad      0 to 5                         edge of side s is slot s, inside u is slot 4, inside v is slot 5
isoline   0, 1                           slot 0 is the line density, slot 1 the line detail
========= ============================== ===================================

A patch is culled when any used factor is a NaN or is not positive (+0.0, -0.0, any negative value
and -inf). A culled patch is accepted and produces no point and no triangle. A domain code of 3 also
culls the patch. Unused slots are replaced by 1.0 before clamping, whatever they hold.

Clamp and round
~~~~~~~~~~~~~~~

Each factor ``f`` is converted to u7.16 with saturation, ``x = min(floor(f * 2^16), 64 * 2^16)``
(NaN never reaches this step, +inf saturates, values below 1.0 and denormals give their truncated
value). ``x`` is then clamped to the range of its role and mode:

=============================== ========== ========== ============== ===============
Role                            integer    pow2       fractional odd fractional even
=============================== ========== ========== ============== ===============
edge, isoline detail            1 to 64    1 to 64    1 to 63        2 to 64
inside of tri and quad          2 to 64    2 to 64    3 to 63        2 to 64
=============================== ========== ========== ============== ===============

The isoline density is clamped to 1 to 64 and rounded as integer in every mode.

The segment count ``n`` follows from the clamped ``x``. Let ``c = (x + 0xFFFF) >> 16`` (the ceiling).
Integer gives ``n = c``, pow2 the smallest power of two not below ``c``, fractional odd ``c`` or
``c + 1``, whichever is odd, and fractional even ``c`` or ``c + 1``, whichever is even. The divisor
``d`` is ``n << 16`` for integer and pow2 and for the density, and ``x`` itself for the fractional
modes. Note that an inside factor of a tri or quad never gives ``n`` below 2, so every such patch has
at least one inner ring.

Reciprocal
~~~~~~~~~~

The step is ``h = 1 / d`` in u1.23, computed by a seed table and two Newton steps with the exact
truncations below. ``e`` is the position of the leading one of ``d`` less 16 (0 to 6), and
``m = d >> e`` lies in ``[0x10000, 0x1FFFF]`` (u1.16).

1. Seed: ``y0 = ROM[(m >> 10) & 63]``, with ``ROM[i] = floor(2^24 / (128 + 2i + 1) + 0.5)`` for
   ``i`` = 0 to 63 (``ROM[0]`` = 130056, ``ROM[63]`` = 65793). ``y`` carries 17 fraction bits.
2. Newton step, applied twice: ``t = (m * y) >> 16``, ``r = 2^18 - t``, ``y' = (y * r) >> 17``.
3. Step: ``h = y2 << (6 - e)``.

Every value is a non-negative integer, ``t`` and ``r`` fit in 19 bits and ``y`` in 18. For ``d`` =
64.0 the result is ``h = 131071``, one unit below 1/64, and the integer points still round to their
exact u1.15 values.

Each factor also gets its start offset ``s = max(0, 2^23 - (n - 2) * h) >> 1`` for ``n >= 2``. The
truncations can leave ``h`` a little above ``1/d``, and for about 240 fractional factor values just
above an integer (9 + 2^-16 in fractional odd, for example) the difference would be negative, so it
is held at zero. The start
offset is computed by ring setup, so the factor buffer holds only ``n`` and ``h``.

Point set of a factor
~~~~~~~~~~~~~~~~~~~~~

A processed factor ``(n, h, s)`` defines ``n + 1`` positions on the unit interval::

    P(0) = 0
    P(j) = s + (j - 1) * h        for 0 < j < n
    P(n) = 2^23

For integer and pow2 the segments are equal (``s`` is ``h`` to within rounding). For the fractional
modes the ``n - 2`` inner segments have the length ``1/x`` and the two outer segments share the
rest, so the set is symmetric and changes smoothly with the factor.

Factor-buffer word
~~~~~~~~~~~~~~~~~~

Word ``i`` (0 to 2) of a patch slot holds slot ``2i`` in bits 31:0 and slot ``2i + 1`` in bits 63:32.
A 32-bit half is ``{1'b0, h[23:0], n[6:0]}``. Word ``i`` lives in factor-buffer macro ``i`` at the
address of the patch slot, so all three words are read in one cycle.

Rings and points
----------------

The points of a patch are produced ring by ring, ring 0 first. A ring is walked as a list of sides.
Side ``s`` has ``M(s)`` segments, a start corner, and a formula for its points ``j = 1`` to
``M(s) - 1``. The ring's positions are, side by side, the corner and then points 1 to ``M(s) - 1``
of every side with ``M(s) > 0``. A ring whose sides are all empty is a single point. Coordinates below
are u1.23 pairs ``(u, v)``.

Quad domain
~~~~~~~~~~~

Ring 0 uses the edge factors, with ``Pe`` the point set of edge ``s`` and ``ne`` its count:

==== ========== ================== ===============================
Side M(s)       Corner             Point j
==== ========== ================== ===============================
0    ne(0)      (0, 0)             (Pe0(j), 0)
1    ne(1)      (2^23, 0)          (2^23, Pe1(j))
2    ne(2)      (2^23, 2^23)       (Pe2(ne(2) - j), 2^23)
3    ne(3)      (0, 2^23)          (0, Pe3(ne(3) - j))
==== ========== ================== ===============================

Ring ``k`` for ``1 <= k <= K = floor(min(nu, nv) / 2)`` uses inside u ``(nu, hu, su)`` with point set
``P`` and inside v ``(nv, hv, sv)`` with point set ``Q``. Let ``a = P(k)``, ``b = P(nu - k)``,
``c = Q(k)`` and ``d = Q(nv - k)``, each from the formula for ``0 < j < n``:

==== ============ ========== ==================
Side M(s)         Corner     Point j
==== ============ ========== ==================
0    nu - 2k      (a, c)     (a + j hu, c)
1    nv - 2k      (b, c)     (b, c + j hv)
2    nu - 2k      (b, d)     (b - j hu, d)
3    nv - 2k      (a, d)     (a, d - j hv)
==== ============ ========== ==================

Ring ``K`` is degenerate when ``min(nu, nv)`` is even. With ``nu = nv`` it is the single point
``(a, c)``. Otherwise it is a line: two opposite sides are empty, so the walker emits the ``M + 1``
distinct points of the line (the corner and points of the first non-empty side, then the corner of
the next one), and the ring has ``2M`` positions, of which positions ``p > M`` repeat point ``2M - p``.
When ``min(nu, nv)`` is odd, ring ``K`` is a strip one segment wide, which is filled as described
under *Centre of the patch*.

Tri domain
~~~~~~~~~~

Ring 0 uses edges 0 to 2 between the corners ``C0 = (2^23, 0)``, ``C1 = (0, 2^23)`` and
``C2 = (0, 0)``:

==== ========== ========== ===============================
Side M(s)       Corner     Point j
==== ========== ========== ===============================
0    ne(0)      C0         (2^23 - Pe0(j), Pe0(j))
1    ne(1)      C1         (0, Pe1(ne(1) - j))
2    ne(2)      C2         (Pe2(j), 0)
==== ========== ========== ===============================

Ring ``k`` for ``1 <= k <= K = floor(n / 2)`` uses the inside factor ``(n, h, s)``. Let
``a = P(k)`` and ``t = (a * 43691) >> 16`` (two thirds of ``a``), and ``M = n - 2k`` on every side:

==== ======================= ==================================
Side Corner                  Point j
==== ======================= ==================================
0    (2^23 - 2t, t)          (2^23 - 2t - j h, t + j h)
1    (t, 2^23 - 2t)          (t, 2^23 - 2t - j h)
2    (t, t)                  (t + j h, t)
==== ======================= ==================================

With ``n`` even, ring ``K`` is the single point ``(t, t)``. With ``n`` odd it is a triangle of one
segment a side, filled with one triangle.

Isoline domain
~~~~~~~~~~~~~~

The density factor ``(nd, hd, sd)`` gives ``nd`` lines at ``v = D(i)`` for ``i = 0`` to ``nd - 1``,
where ``D`` is its point set (so ``v = 1.0`` carries no line). Each line is walked as one ring of
``n + 1`` points ``(P(j), D(i))``, ``j = 0`` to ``n``, where ``P`` is the point set of the detail
factor.

Point stream
~~~~~~~~~~~~

The walker issues the distinct points of each ring in position order, ``LANES`` points to a beat.
Point ``q`` of a ring goes to lane ``q mod 4`` of beat ``q / 4`` of that ring, so every ring starts a
new beat and only its last beat can be partial. A lane that carries no point has its mask bit low and
its data zero. The last beat of a patch has ``point_last`` high. The index of a point is its number
among all valid points of the patch in port order, from 0.

For a quad patch with every factor at 64 (integer), ring ``k`` has ``4 (64 - 2k)`` points for ``k`` =
0 to 31 and ring 32 is the centre point, 4,225 points in 1,057 beats.

Stitching
---------

Ring pairs
~~~~~~~~~~

The stitcher takes the rings of a patch in pairs (ring ``k`` as the outer ring, ring ``k + 1`` as the
inner ring) for ``k`` = 0 to ``K - 1``, then fills the centre. Each position of a ring has a key that
orders it along the ring, ``key = side * 2^16 + progress``, where progress is measured on the u1.15
output coordinates:

==== ================== ==================
Side Quad progress      Tri progress
==== ================== ==================
0    u                  v
1    v                  0x8000 - v
2    0x8000 - u         u
3    0x8000 - v
==== ================== ==================

A point at ``j > 0`` of side ``s`` takes side ``s``. A corner ends the last non-empty side before it
and takes that side, measured on it, so the far corner of a line ring falls between the two sides that
it separates. The outer list ``O(0 .. No - 1)`` and the inner list ``I(0 .. Ni - 1)`` are the
positions of the two rings, each closed by its first position again, ``O(No) = O(0)``. The closing
corner ends the last non-empty side of its ring, so its key is the largest of the ring. A single-point
inner ring has ``Ni = 0`` and its point as ``I(0)``.

From ``i = 0``, ``j = 0`` the stitcher emits ``No + Ni`` triangles, one a cycle. While both lists have
positions left, it advances the outer list if ``key(O(i + 1)) < key(I(j + 1))`` and the inner list
otherwise, so a tie advances the inner list. When one list is done the other advances.

* An outer advance emits ``(O(i), O(i + 1), I(j))`` and increments ``i``.
* An inner advance emits ``(O(i), I(j + 1), I(j))`` and increments ``j``.

Each entry is the index of the point at that position. Every triangle is then counter-clockwise in
(u, v), and ``CTRL.CW`` swaps its second and third index. Note that the rule compares progress on the
sides, not angles, so a tri patch whose edge factor is far below its inside factor can give a folded
(clockwise) triangle at a corner of the outer ring. ``model/selfcheck.py`` prints one such patch, a
fractional-odd tri with edges 7, 45.7845551620871 and 21 and inside factor 25.005911138799625 (as
FP32), which gives one folded triangle of 1,087. Fractional tri patches whose factors lie near an
integer can give triangles of zero area, because ring 1 then lies within one output step of the
edge. A fractional-even tri with factors 43.00003, 61.00002, 22.99998 and 36.00003 gives 238 of
2,182, and no folded one. Integer and pow2 patches showed no fold.

Centre of the patch
~~~~~~~~~~~~~~~~~~~

After the last pair:

* Quad with ``min(nu, nv)`` odd. Ring ``K`` has ``M0 = nu - 2K`` and ``M1 = nv - 2K``. If ``M0 = 1``,
  let ``A(j)`` be the point ``j`` along side 1 (from corner ``(b, c)``, ``j`` = 0 to ``M1``) and
  ``B(j)`` the point at the same ``v`` on side 3, and emit ``(B(j), A(j), A(j + 1))`` and
  ``(B(j), A(j + 1), B(j + 1))`` for ``j = 0`` to ``M1 - 1``. Otherwise ``M1 = 1``, ``A(j)`` is the point
  ``j`` along side 0 and ``B(j)`` the point at the same ``u`` on side 2, and the stitcher emits
  ``(A(j), A(j + 1), B(j))`` and ``(B(j), A(j + 1), B(j + 1))`` for ``j = 0`` to ``M0 - 1``.
* Tri with ``n`` odd. Ring ``K`` has three positions and gives the one triangle
  ``(I(0), I(1), I(2))``.
* A single-point centre needs nothing more.

Isolines
~~~~~~~~

Each line gives the ``n`` segments ``(q, q + 1, 0xFFFF)``, where ``q`` runs over the indices of its
first ``n`` points. ``CTRL.CW`` does not apply to segments.

The last triangle or segment of a patch has ``tri_last`` high.

Counts
~~~~~~

A quad patch with every factor at 64 gives 8,192 triangles from 32 pairs, the pair ``(k, k + 1)``
giving ``4 (2 (64 - 2k) - 2)``. A tri patch with every factor at 3 gives 9 + 3 ring-pair triangles
and the one centre triangle.

Flow of a patch
---------------

Acceptance
~~~~~~~~~~

The block takes a new patch while earlier patches are still in the pipe, as long as the new one can
show its first point at the fixed latency. ``patch_ready`` is driven from a register, gated by the
core reset (see *Clocks, resets and modes*), and is high in a cycle exactly when the core is not in
reset in that cycle and, in the cycle before, every one of these held:

1. the core is out of reset, has taken the control word since its reset ended, and its copy of
   ``CTRL.ENABLE`` is 1;
2. no patch was accepted in that cycle, and the patch accepted last has either had its bounds
   counted in that cycle or earlier (see *Patch bounds*) or been culled, with its cull test
   registered;
3. the owed count, after that cycle's count-down, is at most 19, or at most 21 in a cycle that is not
   held if the newest patch that is not culled is small, and, at the first accept after the bounds
   of a small patch are counted, the lead of that patch, after that cycle's count-down, is at most
   16;
4. the counted ring slots, after that cycle's slot release, number at most seven, so the free ring
   slots cover the slots still to be taken by every accepted patch, plus one.

In the cycle that counts a patch's bounds, conditions 3 and 4 take the values being added, which are
the lead plus ``W`` for the owed count and the counted slots after the release plus ``R'``. In every
other cycle a compare that includes the count-down of the same cycle reads that cycle's held signal,
which arrives late. The owed count then passes at 20, or at 22 after a small patch, and the lead at
17, only in a cycle that is not held.

After a tri or quad that is not culled, ``patch_ready`` can rise in cycle 6, which is also the limit
of factor processing, because a patch holds the factor sequence from cycle 1 to cycle 6. After an
isoline it can rise in cycle 7. A culled patch leaves the sequence once its cull test is registered,
so ``patch_ready`` can rise in cycle 3 after it. A culled patch adds nothing to the counts below and
changes none of the values that condition 3 judges, so the patch behind it is judged against the
newest patch ahead that is not culled. Only that patch needs to be judged, because every earlier one
met the rule at the accept after it, at least six cycles earlier. The lead of a small patch is
judged only at the first accept after its bounds are counted, because later accepts come later
still. The lead counter itself restarts at every accept, culled or not, since the cull is known only
in cycle 2, so a culled patch in that accept ends the lead condition, which that accept has met.

The rule needs no test for a free factor-buffer slot, because the buffer never holds more than three
patches (see *Factor-buffer slots*).

Because the walker is then idle when the new patch's first descriptor arrives and a ring slot is free
for its ring 0, a patch that is not culled shows its first point beat at the port exactly ``L`` = 27
cycles after the cycle in which it was accepted, as long as ``point_ready`` has been high from the
cycle of the accept on. The point FIFO holds four beats, so the beats of the patches ahead have left
by then.

The ring buffer never holds the walker, which takes no ready signal from it. The stitcher has two
list readers, one for the outer list and one for the inner list, and they share the two macros. A
read of a macro is never issued in the cycle after a read of the same macro, so a reader that needs
that macro then waits a cycle. The walker writes consecutive ring-buffer addresses, across the ends
of rings and patches as well (see *Later rings*), so two words in a row never go to one macro. Each
macro has one holding register. A word that arrives in a cycle in which its macro is read waits
there, and in the next cycle that macro is neither read nor sent a word, so the word is written
then. The design asserts that no macro is read in two consecutive cycles and that a holding register
is empty whenever a new word for its macro or a read of that macro arrives. From an accept to its
patch's first beat the walker can then be held only by a beat waiting at the point port or by a wait
for a free slot. Both are held cycles of the owed count, and with ``point_ready`` high and condition
4 neither occurs, so the first beat stays at ``L``.

The bench run ``+test=tri_stall`` drives the case in which two words in a row would go to macro 0 if
every ring began there. Each of its 96 isolines has four lines of one or three beats, follows a
patch of two or three rings that the stitcher is still reading, and has a patch right behind it that
is accepted while the lines are still to be walked. The run judges the first beat of each patch
behind an isoline at ``L``.

Patch bounds
^^^^^^^^^^^^

Factor processing takes the slots in the order 4, 5, 0, 1, 2, 3, so the exact segment counts of the
inside factors leave it in cycles 3 and 4 and the count of slot 0, the line count of an isoline, in
cycle 5. The edges are bounded in cycle 1 from their FP32 exponent and mantissa. The class ``c`` of a
factor is the smallest ``c`` of at least 1 with the factor below ``2^c``, capped at 6, except that a
factor of exactly ``2^k`` for ``k`` = 1 to 5 (mantissa zero, exponent 128 to 132) has class ``k``.
Such a factor gives exactly ``2^k`` segments in every mode but fractional odd, which gives
``2^k + 1``. So 2.0 has class 1, as every factor below it does, and every factor above 32.0 has
class 6. An edge of class ``c`` has at most ``2^c`` segments, one more in fractional odd, and ``E``
is that bound for the largest edge of the patch, at most 64.

From these the block forms the patch's count ``R'`` of ring slots, which is exact, a bound ``W`` on
its walker cycles (the beats of all its rings plus the cycles in which the walker waits between
them), and a flag that marks the patch as small. A patch is small when it has at most two rings
(``R <= 2``), that is, a tri or quad with ``K <= 1`` or an isoline of at most two lines. For a tri or
quad all three depend only on ``E`` and the inside counts, so they are formed in cycle 4, as the
count of slot 5 arrives, and counted in cycle 5. An isoline needs its line count, so its bounds are
formed in cycle 5 and counted in cycle 6.

========= =========================== ============================================================
Domain    R'                          W
========= =========================== ============================================================
quad      K + 1, or K if nu = nv even ``floor((2^(lg(nu - 1) + lg(nv + 1)) + 4E + 2) / 4)``
tri       K + 1, or K if n even       ``floor((2^(lg(n - 1) + lg(n + 1)) + 4 max(E, 3) + 3) / 4)``
isoline   nd                          ``2^lg(nd) * b``
========= =========================== ============================================================

Here ``lg(x)`` is the smallest ``c`` with ``2^c >= x``, ``K`` is the number of inner rings,
``floor(min(nu, nv) / 2)`` for a quad and ``floor(n / 2)`` for a tri with inside count ``n``, and
``b`` bounds the beats of one isoline line from the class ``c`` of its detail factor (1, 2, 3, 5, 9
and 17 for ``c`` = 1 to 6, so 17 for every detail factor above 32, +inf included). A quad or
tri has ``R = K + 1`` rings, and ``R' = R - 1`` when its centre is a single point, because that ring
takes no slot.

``W`` is an upper bound. Ring 0 has at most four edges of at most ``E`` segments, so its beats
``B0`` number at most ``E``. A ring of ``p`` points takes ``ceil(p / 4) <= (p + 3) / 4`` beats, so the ``K``
inner rings take at most a quarter of their points plus ``3K``. The inner rings of a quad hold
exactly the ``(nu - 1)(nv - 1)`` interior points of its grid, lines and single points included, and
``3K <= 2(nu - 1) + 2``, so points and rounding together are at most ``(nu - 1)(nv + 1) + 2``. The
inner rings of a tri hold ``3n(n - 2)/4 + 1`` points for ``n`` even and ``3(n - 1)^2/4`` for ``n`` odd,
so with the rounding they stay below ``(n - 1)(n + 1) + 3``. Each product is at most the power of
two of the table. An isoline line is one ring of ``n + 1`` points. The walker waits between two rings
only before ring 1 of a tri, whose descriptor needs ``t`` from a multiply after ``s`` and reaches the
walker in cycle 25 at the earliest, three cycles after ring 0, so a tri takes ``max(B0, 3)`` cycles
from its first beat to the first beat of ring 1. Every other ring follows the one before it with no
gap.

For the patches with every factor at 2, ``E`` is 2 and the rule counts ``R'`` = 1 with ``W`` = 3 for
a quad and 4 for a tri. These are their exact walker cycles: two beats of ring 0 and the centre,
with one idle cycle before the centre of a tri. The largest ``W`` is 2,112, for a quad with every
factor at 64 (1,057 beats), so the owed count has 12 bits.

Owed count
^^^^^^^^^^

The owed count is the number of cycles from the current one until the walker has issued the last
beat of every accepted patch, as long as the walker is never held. It counts down by one in every
cycle, and stops at zero, except in a held cycle:

* a beat waits at the point port (``point_valid`` high and ``point_ready`` low);
* the walker is held at its output, that is, a beat waits in its skid register because the point
  FIFO is full (the ring buffer never holds the walker, see *Acceptance*);
* the walker waits for a free ring slot to start a ring that takes one;
* a written patch waits in the factor buffer, because ring setup has not yet queued the last
  descriptor of the patch ahead or because a factor-buffer word is written in that cycle.

A held cycle moves the end of the walker's work, or the departure of the beats behind it, one cycle
later, so the count keeps its value. A wait at the port is counted even while the point FIFO still
takes the walker's beats, because the beats that collect in the FIFO, the transit register and the
skid register leave the port later by one cycle for every such wait. Once the FIFO is full, a wait at
the port and the hold of the walker fall on nearly the same cycles and are counted once, but the
walker stays held for a few cycles after ``point_ready`` returns, and those cycles are counted as well.
Under backpressure the count is therefore a few cycles above the true value. The walker can also idle
without being held, before ring 1 of a tri and before the first descriptor of a patch, but those
cycles are already part of the count.

The wait at the port is taken from a register at the east edge (``point_ready`` arrives late in the
cycle), so it holds the count one cycle after the wait. At an accept, at most one such wait is not yet
in the count. The walker side needs no margin for it, because a wait at the port delays the walker
only through a full point FIFO, which holds the walker and is counted in the same cycle. The port
side needs one cycle of margin for it, which both limits of condition 3 leave, as shown below.

When a patch is accepted in cycle 0, a lead counter holds 21 in cycle 1 and counts down under the
same rule, so it gives the cycles left before the patch's first issue in cycle 22. If the patch is not
culled, the owed count takes the lead plus ``W`` in the cycle that counts its bounds. For a tri or
quad that is cycle 5, which gives 17 + ``W`` in cycle 6 when no cycle was held, and for an isoline
cycle 6, which gives 16 + ``W`` in cycle 7. That is one more than the walker needs, because the sum
leaves out the count-down of its own cycle to keep the late held signal out of the adder. If that
cycle is held, the lead does not count down either, and the sum is then exactly the need, never
below it. The old value can be dropped. It was at most 21 at the accept and counts down with the lead
from cycle 1, in which the lead is 21, so it never exceeds the lead, and ``W`` is at least 1.

After a patch that is not small, an accept with the owed count at most 19 lets the walker issue the
last beat of every earlier patch by cycle 18, and the walker idles in cycles 19 to 21 before it takes
the new patch's first descriptor in cycle 22. The last beat ahead leaves the port by cycle 23 when
nothing waits, and the new patch's first beat needs the port register in cycle 27 only, so three
cycles are left for the uncounted wait.

After a small patch the owed count can be 21 at the accept, and only if the cycle before the accept
was not held. The count is at least the walker's need, so the walker would issue the last beat ahead
by cycle 20, two cycles before the new patch's first issue. The walker can still be held after the
accept, by a point FIFO that a wait filled, and those cycles are not yet in the count. The FIFO
refuses a beat only when it holds four, and with no wait and no hold in the cycle before the accept
(whose wait is reported there) it holds at most three in that cycle. Only the one uncounted wait, in
that cycle, can then fill it, so the walker is held in at most one cycle after the accept, in cycle
1, and issues the last beat ahead by cycle 21. That beat leaves the port by cycle 26, and the new
patch's first beat is at the port in cycle 27. In a held cycle the limit is 19, which leaves the
three cycles that a longer hold after the accept can take. The owed count alone does not make ring
setup ready for the new patch in cycle 18, so condition 3 also bounds the lead of a small patch (see
*Ring-setup handover*).

A core reset returns every control register of the core to its reset value: the valid, count and
state registers of factor processing, the factor buffer, ring setup, the walker, both FIFOs and the
stitcher. Among them are the owed count, the lead, the counted slots, the pending bounds and cull
test, ring setup's rings left and ring-valid flag, the two centre counts and the record-stored flags
(see *Later rings*), and the east-edge reports of a beat sent and of a beat waiting. It restarts the ring-slot and factor-buffer pointers at slot 0 and the ring-buffer write
address at 0, and empties the descriptor queue and the write holding registers.

Ring slots
^^^^^^^^^^

Every ring but a single-point centre takes a ring slot (see *Later rings*). A patch's ``R'`` slots
are counted from the cycle after its bounds are counted (cycle 6 for a tri or quad and cycle 7 for
an isoline) until the stitcher frees them. The count is therefore the slots still to be taken plus
the slots in use, and a ring that takes a slot leaves it unchanged. An accept with at most seven
counted slots leaves the free slots (eight less the slots in use) at least one above the slots still
to be taken. Until those are taken, slots only become free, and rings take them in order. Ring 0 of
every patch takes a slot, and a single-point centre takes none and never waits for one. Every ring
of the earlier patches and ring 0 of the new one therefore find a free slot when the walker reaches
them, even if the stitcher frees no slot in the meantime (``tri_ready`` low). Later rings of the
newest patch can wait for a slot. Such a wait holds the owed count, and the next patch waits for
slots too, because its accept counts those slots. The count has 7 bits, because an accept finds at
most seven counted slots and an isoline of 64 lines then adds 64.

Ring-setup handover
^^^^^^^^^^^^^^^^^^^

Ring setup keeps the counts, steps and constants of one patch while it queues the patch's rings, and
a new record replaces them in the second and third cycle after its read. Because neither they nor
the ring registers change before the cycle after the read, the factor buffer can read a written
patch in the cycle in which ring setup queues the last descriptor of the patch ahead, which is then
still formed from that patch's own values. A read also waits for a cycle in which no factor-buffer
word is written. The read decision takes only registers (the descriptor queue count, the valid flag
of the ring being formed and the count of rings left).

With ``point_ready`` high since the accept, the read takes place in cycle 18, the read cycle of the
table below, because ring setup has queued the last descriptor of the patch ahead by then:

* A small patch has at most two rings, and the two-entry descriptor queue has room for both, so ring
  setup queues ring 0 in cycle 21 and ring 1 in cycle 22, or in cycle 24 for a tri, whose ring 1
  waits for ``t``. Every descriptor of a small patch is therefore queued by its cycle 24. A lead of at
  most 16 puts the next accept at least six cycles after the small patch when nothing is held, so
  cycle 24 of the small patch is no later than cycle 18 of the next one. The lead stands for ring
  setup's progress, because both are delayed by the same held cycles.
* Ring setup forms the next descriptor in every cycle in which the queue has room, so it queues the
  last descriptor of a patch that is not small no later than the cycle in which the walker starts the
  second-to-last ring. With the owed count at most 19 at the accept, the walker issues the last beat
  of that patch by cycle 18, so it starts the second-to-last ring by cycle 17.

After a held cycle the read can wait. The patch then stays in its factor-buffer slot and the owed
count is held as well, whether the read waits for ring setup or for a word written in the same
cycle, so its first point comes later by the wait.

Factor-buffer slots
^^^^^^^^^^^^^^^^^^^

Every accepted patch writes its patch ID, domain and mode into the row of the next free factor-buffer
slot in cycle 1, and a patch that is not culled takes that slot, so a culled patch leaves its row to
the next patch. Its three words are written in cycles 13, 15 and 17 (word 2, then 0, then 1) and read
in cycle 18 or later, and the slot is released in the cycle of the read. Slots are taken and released
in order, so every patch carries its own ID, domain and mode from cycle 1 to ring setup.

A slot is held from cycle 1 to the read in cycle 18, and patches that are not culled are at least six
cycles apart, so the third patch after a patch ``A`` takes its slot in cycle 19 at the earliest,
after the read of ``A``. A read waits only in held cycles, in which no lead counts down, so the
accepts behind a waiting read are held back as well. This leaves out one case: the accept in cycle
18 of ``A`` is decided in cycle 17, so a read of ``A`` that first waits in cycle 18 cannot hold it
back, and a fourth patch could then hold a slot for a cycle. No run has shown it, and the buffer has
128 slots, so at most three or, in that case, four patches hold slots at once.

Latency of the first point
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every stage is balanced against one ``core_clk`` period, so the path is the same for every domain and
mode, and in both speed grades: all six slots are processed and all three factor-buffer words written
and read.

====== ===========================================================================
Cycle  Stage (the k-th slot of the sequence 4, 5, 0, 1, 2, 3 runs k cycles later)
====== ===========================================================================
0      handshake, patch word registered at the west edge, unused slots forced to 1.0
1      cull test, FP32 to u7.16 shift, clamp compares on the float bits
2      clamp, ceiling, round to n, divisor d
3      leading one, normalize, seed table
4-11   two Newton steps, each a carry-save and a final-add stage for m y and for y r
12+k   step shift on the way into the buffer, words written in cycles 13, 15 and 17
18     read of all three words
19     read data registered in ring setup with the first compressor level
20     patch constants and ring-0 parameters
21     ring-0 descriptor into a two-entry queue
22     walker issue, each lane loads its own side, index and operands
23-24  lane multiply to carry-save, then add and round
25     ring-buffer word and point-FIFO write
26     transit register past the macros
27     port register, ``point_valid`` high with the first beat
====== ===========================================================================

Later rings
~~~~~~~~~~~

Ring setup issues one descriptor per ring. Every ring but a single-point centre takes a ring slot,
that is, a ring record and a run of consecutive ring-buffer words, from its start until the stitcher
frees it. Rings take slots in order, so the n-th ring of the stream that takes one gets slot
``n mod 8``.

Each slot has a record-stored flag, which the walker sets when it stores a ring record as the ring
starts and the stitcher clears when it takes the record. The stitcher takes records in slot order,
and only while the flag of the next slot is set. It copies the record as it takes it (point count,
side lengths, base index, start address and centre flag), and every later use of the ring comes from
that copy, including the outer list read back from the index cache and the centre's index. The slot
can therefore be freed and reused while the ring is still being stitched. The design asserts that
the walker never stores a record into a slot whose flag is set.

The 512 words of the two macros form one circular space, in which address ``a`` (0 to 511) is row
``a div 2`` of macro ``a mod 2``. The walker keeps a write address. A ring that takes a slot starts
at the current write address ``A``, which its record keeps (9 bits), and its word ``w`` is written
at ``(A + w) mod 512``, together with the same beat into the point FIFO. The write address advances
by one with every word. The walker stalls while the point FIFO is full, and at the start of a ring
that takes a slot while no slot is free. The stitcher reads word ``w`` of a ring at
``(A + w) mod 512``. It marks a slot done once it has issued the last read of that slot, and frees
slots in ring order, so a done slot waits until every earlier slot is free. The free slot is then
always the one that the walker takes next, and the words in use form one contiguous run that ends at
the write address.

The block is built with four lanes, and the bounds ``E``, ``b`` and ``W`` (see *Patch bounds*)
assume four lanes as well. A ring-buffer word holds one point per lane, so each beat is one
word, and a ring has at most 256 points (ring 0 of a quad with four edges at 64), which is 64 words.
At most eight rings hold slots, so the words in use never exceed 512. While a slot is free at most
seven rings hold words, and the 64 words from the write address on are free. A ring that finds a
free slot therefore finds its words as well, so neither the walker nor the acceptance rule counts
words. The bound of 64 words per ring and the size of 512 words assume four lanes, and with fewer
lanes a ring would need more words.

The stitcher reads a ring-buffer word only when that word is available, that is, written into the
macro and sent as a beat on the point port, and it reads the index cache as described below. The
ring buffer keeps two counts per slot and per macro, of words written and of beats sent, and the
stitcher sees the smaller one. Word ``w`` of a ring lies in macro ``(A + w) mod 2`` and is word
``floor(w / 2)`` of that ring in that macro, so it is available once the count of its slot for that
macro exceeds ``floor(w / 2)``. A beat that leaves the port is reported to the counts one cycle
later, from a register at the east edge. Both counts of a slot restart in the cycle in which the
walker stores the slot's next ring record, which is before the stitcher can take that record, so a
freed slot's old counts are never used. An isoline segment ``(q, q + 1)`` waits for the word that
holds ``q + 1``. A triangle therefore leaves only after all its points have left the point port, so
launch never receives an index before its point.

A single-point centre (ring ``K`` of a quad with ``nu = nv`` even or of a tri with ``n`` even) takes
no slot and no word. The walker still walks it and sends its beat to the point port alone (one point
in lane 0, ``point_mask`` 0001), so the ports see it as any other ring. Ring setup marks the
centre's own descriptor with a single-point flag, formed from its point count before the descriptor
is queued, so that the walker's decision to start it without a slot reads a register. The descriptor
and the ring record of ring ``K - 1`` carry a flag that says that the centre follows, and the stitcher forms the
last pair ``(K - 1, K)`` from its copy of that record. The centre's index is the base index of ring
``K - 1`` plus the point count of ring ``K - 1``, and the pair gives the triangles
``(O(i), O(i + 1), centre)`` for ``i`` = 0 to ``No - 1``. These triangles start only once the
centre's beat has left the point port. The ring buffer counts the centre beats reported sent, from the same register
at the east edge as the slot counts, and the stitcher counts the centre pairs that it has started. A
centre pair starts only while the two counts differ. Centre beats and centre pairs come in patch
order, so the counts pair them up. The first count leads the second by at most nine (eight patches
that still hold a slot, and one that has freed its slots before its centre pair starts), so both
counts have 5 bits and are compared as unequal. The slot of ring ``K - 1`` is freed when its
ring-buffer reads end, as for any ring.

Ring changes cost the stitcher no cycle once the outer ring has about 12 positions or more. Below
that, and for isoline lines of one segment, the last entries of a ring become available only a few
cycles before they are needed, and a pair can start a few cycles late. The bench's isolines of 64
one-segment lines took 99 cycles from the first segment to the last in run ``release-1.1``.

Index cache
~~~~~~~~~~~

The two ``fakeram7_256x32`` macros hold one ring each, addressed by position. An entry is
``{progress[15:0], index[15:0]}`` and holds no side. The stitcher rebuilds the side of each entry
that it reads back from the position and the side lengths ``M(s)`` in its copy of the ring record.
While a ring is the inner ring of a pair the stitcher writes each of its positions into one macro as
it first takes it. When that ring becomes the outer ring, the stitcher reads its entries back from
the same macro, in position order, and the other macro takes the new inner ring. The macro is bit 0
of the stitcher's count of the inner rings it has taken, across patches, and not of the ring slot.
A single-point centre takes no slot and writes no entry, so it leaves the count as it is, and the
first inner ring of the next patch takes the other macro from the ring that is still being read. Around a pair
change the next outer list is read from the macro that is still taking the last inner entries, so a
write wins and the read waits a cycle. Each macro sees at most one access a cycle. Ring 0 is never
an inner ring, so its outer list is taken from the ring buffer, with the index equal to the
position. The strip or triangle that fills the centre reads no entry. The points of ring ``K`` are
distinct and in port order, so the index at position ``p`` is the base index of ring ``K`` plus
``p``.

Throughput
~~~~~~~~~~

The walker issues one beat a cycle on every ring while the point port is ready and, at the start of
a ring that takes a slot, a slot is free. A tri patch whose ring 0 has at most eight points waits one
or two cycles before ring 1, because ``t`` needs a multiply after ``s``.
The stitcher issues one triangle a cycle while the tri port is ready and the next words are
available. For the quad-64 patch the first triangle needs the first word of ring 1, which leaves the
point port after the 64 beats of ring 0, and then a read, a read register and the decision window,
so it leaves about 104 cycles after the accept and the last one about 8,295 (the bench's quad-64
figure counts to the last triangle).

A stream of patches that each give ``T`` triangles and take ``R'`` ring slots, with walker bound
``W``, is accepted at most once every ``P`` cycles, where ``P`` is the largest of four limits:

1. The rule waits for the bounds of a patch that is not culled, which are counted in cycle 5 for a
   tri or quad and in cycle 6 for an isoline, so ``P >= 6`` for tris and quads and ``P >= 7`` for
   isolines.
2. The owed count is 17 + ``W`` in cycle 6 for a tri or quad and 16 + ``W`` in cycle 7 for an
   isoline, and counts down by one a cycle, so after the count-down of cycle ``c - 1`` it is
   23 + ``W`` - ``c`` in both cases. ``patch_ready`` is high in cycle ``c`` only when that value is at
   most 21 after a small patch and at most 19 otherwise, so ``P >= W + 2`` for small patches and
   ``P >= W + 4`` for the others. The lead of a small patch is 22 - ``c`` in cycle ``c`` and must be at
   most 16, so a small patch also needs ``P >= 6``.
3. A slot is counted from cycle 6 of its patch (cycle 7 for an isoline) to cycle ``S`` - 1 after the
   accept, where ``S`` is the first cycle in which the stitcher's release has taken it out of the
   count. An accept in cycle ``c`` needs at most seven slots counted in cycle ``c``. In a steady
   stream slot ``r`` of a patch is therefore still counted at ``floor((S_r - 1) / P)`` later
   accepts, so the sum of ``floor((S_r - 1) / P)`` over the patch's slots is at most 7.
4. The stitcher needs ``T`` cycles for the triangles and ``G`` cycles between rings and between
   patches, so ``P >= T + G``.

The rate is then ``T / P``. Large patches are bounded by the stitcher alone and reach one triangle a
cycle, because ``G`` becomes small against ``T``. A slot cannot be taken before cycle 22, its beats
leave the port from cycle 27, and the stitcher frees it once it has read the ring, so ``S`` is at
least about 35. The groups of bench run ``+test=quad64`` work out as follows:

============================ ==== ==== ==== ================ ===============
Group of 64 patches          T    R'   W    P                Binding limit
============================ ==== ==== ==== ================ ===============
quads, every factor at 2     8    1    3    8 + ``G``        4
tris, every factor at 2      6    1    4    6                1, 2 and 4
quads, every factor at 3     18   2    6    18 + ``G``       4
tris, every factor at 3      13   2    6    13 + ``G``       4
============================ ==== ==== ==== ================ ===============

Every patch of these groups is small. With every factor at 2 the owed count is 20 for a quad and 21
for a tri in cycle 6, and the lead is 16, so limits 1 and 2 both give ``P`` = 6. Each patch takes one
slot, for ring 0, because its centre is a single point. A quad gives eight triangles, more than the
six cycles between accepts, so the stitcher binds. The rule accepts quads every six cycles until the
counted slots reach eight and then waits for the stitcher to free the oldest slots, so limit 3 paces
the accepts to the stitcher and the stitcher is busy in every cycle. A tri gives six triangles, so a
long stream of tris is accepted every six cycles and gives one triangle a cycle, as long as the
stitcher loses no cycle between patches and ``S`` is at most 48 for limit 3.

With every factor at 3 the patches end in a strip or a triangle, so ``R' = R`` = 2. Limits 1 and 2
give ``P`` = 8, below ``T``, so the stitcher binds, and limit 3 again paces the accepts to the
stitcher as a long-run average.

In general a stream reaches one triangle a cycle only when ``T`` is at least 6 (7 for isolines) and
at least ``W + 2`` for small patches or ``W + 4`` for the others, the stitcher loses no cycle between
patches, and ``T`` is above about ``R' S / 8``, because the eight ring slots must cover every slot
from its patch's accept to the end of its reads.

Rate goals
^^^^^^^^^^

Bench run ``+test=quad64`` ends with five rate groups, played back to back. Each goal holds the edge
that takes a group's last triangle to the edge at which an ideal block takes it on the same stream.
Both are counted from the edge that accepts the first patch of the stream, the first quad with every
factor at 2.

The ideal block accepts a patch at most once every six cycles, because a patch holds the factor
sequence from cycle 1 to cycle 6. Each patch holds its ``R'`` ring slots from its accept until its
last triangle is taken, and a patch is accepted only while eight slots cover its own and those still
held. Triangles leave one a cycle in patch order, each as soon as its points have left the point port
and the lead allows it. The testbench offers the next patch in the cycle after each accept (the cases
have no gaps), so every accept comes as early as the block allows.

The lead from the accept of a patch to its first triangle is 40 cycles, counted as the testbench
counts them, from the edge that accepts the patch to the edge that takes the triangle. The first
beat is taken 28 edges after the accept (port register in cycle 27, see *Latency of the first
point*), and the stitcher then needs a read, a read register and the decision window after the last
beat that the triangle uses. These stitcher stages have no cycle numbers of their own here, so the
lead is the one that run ``release-1.1`` measured for the groups with every factor at 2, which
start from an empty pipe. The last beat that the first triangle of such a tri uses, its centre, is
taken at edge 31, so the ideal block takes a triangle no earlier than 9 edges after the edge that
takes its last point. Its walker gives one beat a cycle from edge 28 of each patch, after the beats
ahead, and starts ring 1 of a tri no earlier than three cycles after ring 0.

The groups follow each other in the order of the table, and the first one starts from an empty pipe.
The edges are counted from the stream's first accept, and the goal is the ideal block's last
triangle. The ideal block's rate of each group is given beside it for comparison:

================================ ====== ===== ====== ========= =========== =====
Group                            T      R'    First  First     Last        Ideal
                                              accept triangle  triangle,   rate
                                                               the goal
================================ ====== ===== ====== ========= =========== =====
quads, every factor at 2         8      1     0      40        551         929
tris, every factor at 2          6      1     496    552       935         874
quads, every factor at 3         18     2     900    940       2,091       967
tris, every factor at 3          13     2     2,038  2,092     2,939       923
tris and quads, one-word inner   mixed  1, 2  2,900  2,940     3,338       910
================================ ====== ===== ====== ========= =========== =====

A quad with every factor at 2 gives more triangles than the six cycles between accepts, so the
stitcher is busy in every cycle after the lead and the slots pace the accepts. The first tri of the
next group is accepted when a quad ahead frees its slot, and its first triangle waits behind the
quads still in the stitcher, 16 cycles beyond the lead. The patches with every factor at 3 take two
slots, so four are in flight. The three quads ahead of an accept cover the lead, but three tris hold
39 triangles, one fewer than the lead, so the stitcher idles one cycle per tri once the quads ahead
have left (16 cycles in the group). The one-word group is bounded by the stitcher alone.

The goals count from the stream's first accept because a group's own first accept can move without
its last triangle moving. A block that frees a ring slot once the stitcher has read the ring accepts
a group's first patch earlier than the ideal block, behind more triangles of the group ahead, and a
figure counted from that accept falls although the group ends no later. A block that held the first
patch back would gain in the same way without ending any sooner. With one origin for the five groups,
a group's figure falls only when its last triangle is taken earlier, so a block that meets the five
goals ends every group no later than the ideal block. The origin itself cannot move, because the
first group starts from an empty pipe.

The bench prints two figures for each group, with both ports always ready. The end figure counts the
edges from the one that accepts the first quad with every factor at 2 to the one that takes the
group's last triangle. The rate figure is a thousand times the group's triangles over the edges from
the group's own first accept to its last triangle, rounded down. No goal reads the rate figures.
Read beside the end figures, they show how long each group takes once its first patch is in.

================================ ============================== ===============================
Group                            End figure                     Rate figure
================================ ============================== ===============================
quads, every factor at 2         ``small_quad_end_cycles``      ``small_quad_rate_x1000``
tris, every factor at 2          ``small_tri_end_cycles``       ``small_tri_rate_x1000``
quads, every factor at 3         ``small_quad3_end_cycles``     ``small_quad3_rate_x1000``
tris, every factor at 3          ``small_tri3_end_cycles``      ``small_tri3_rate_x1000``
tris and quads, one-word inner   ``one_word_inner_end_cycles``  ``one_word_inner_rate_x1000``
================================ ============================== ===============================

The project's sign-off configuration holds the five end figures (``bench_small_quad_end_cycles``,
``bench_small_tri_end_cycles``, ``bench_small_quad3_end_cycles``, ``bench_small_tri3_end_cycles``
and ``bench_one_word_inner_end_cycles``) to the goals as maximums. The rate model generates them. It
reads the patch case of run ``+test=quad64``, plays the stream through the ideal block and prints the
terms, the rate and the end of each group. It stops with a message when a group is missing, out of
order or of another length, or when the model's triangle or ring count of a patch differs from the
case.

Clocks, resets and modes
------------------------

========== ============== ====================================================================
Clock      Period         Use
========== ============== ====================================================================
core_clk   943 or 833 ps  everything but the register port
apb_clk    10 ns          APB registers, asynchronous to ``core_clk``
========== ============== ====================================================================

The block comes in two speed grades from one layout database. The flow closes the database at
833 ps, and each grade's sign-off configuration times that same database at its own period:

========= ============ =================== ===================
Grade     ``core_clk`` Configuration       Design description
========= ============ =================== ===================
1.06 GHz  943 ps       ``tessellator``     ``design.json``
1.2 GHz   833 ps       ``tessellator_1g2`` ``design_1g2.json``
========= ============ =================== ===================

Of the constraints, only the ``core_clk`` period differs between the grades. The port budgets are the same number of
picoseconds in both: 380 ps for the patch inputs, 470 ps for ``patch_ready``, the point and triangle
outputs and the ``point_ready`` and ``tri_ready`` inputs, and 4.5 ns for the APB port. In func the
scan ports keep the block's own budgets of 470 ps (4.5 ns for chain 7) in both. ``apb_clk`` runs
at 10 ns (100 MHz) in both, and so does every clock in scan shift. The setup uncertainty is 28 ps and
the hold uncertainty 8 ps in both. The faster grade behaves cycle for cycle as the slower one at every
port, so the latency, the rates and the bench are the same.

The constraints take the func period of ``core_clk``, in ps, from ``CORE_PERIOD_PS``. Each sign-off
configuration sets it in the variables of its modes, and the flow takes it from the environment,
where the Makefile sets 833. The constraints have no default and stop on any value but 943 or 833, so
a timing session that names no grade fails at once. Each configuration also names its own design
description, because the bench drives ``core_clk`` from it and the power check needs the workload's
clock within 1% of the period in the constraints. ``design_1g2.json`` is generated by
``scripts/grade_design.py`` from ``design.json``, with the period and target of ``core_clk`` at
0.833 ns, and ``scripts/grade_design.py --check`` fails when the committed file differs from what it
would write.

Each reset is synchronized to its own clock by ``tess_reset_sync``, on assertion as well as on release,
so outside ``test_mode`` a domain's ports change only on its own clock edges. The flops of the design use the synchronized
reset synchronously. In ``test_mode`` the synchronizers pass the raw reset through. A reset of one
domain leaves the other running:

* A core reset drops every patch in flight and holds ``patch_ready``, ``point_valid`` and
  ``tri_valid`` low. The core then accepts no patch until it has taken a control toggle, or, if
  ``apb_rst_n`` is low, until the pin has risen and the core has taken CTRL's reset value.
* An APB reset returns the registers to their reset values and holds ``apb_pready`` low. The core
  takes CTRL's reset value when it sees the APB side's synchronized reset, and holds it while that
  side is in reset. The APB side toggles the control word when its reset ends, and the toggle
  carries the same value.

``patch_ready`` and ``apb_pready`` leave their ready registers (``ready_register`` in
``tess_patch_in`` and in ``tess_apb_regs``) through an AND gate with the domain's reset after the
bypass multiplexer. The synchronized reset is low in the cycle before the edge at which it takes
effect, so neither port takes a transfer at that edge or at any edge in reset, and ``accept`` and
the APB write strobe read the gated ready. In ``test_mode`` the gates read the reset
pins. Each ready port therefore depends combinationally on its reset pin and on ``test_mode``, the
block's only four paths from an input to an output.

The crossings are:

=========================== ===================================================================
Crossing                    Scheme
=========================== ===================================================================
Control word to core        word held in ``apb_clk``, taken by the core on each edge of a toggle
                            that passes a two-flop synchronizer; applied at patch boundaries
APB reset to core           the pin through a four-flop synchronizer and the APB side's
                            synchronized reset through a two-flop one; the core holds CTRL's reset
                            value while the APB side is in reset
Core waiting for control    core flag set by reset and cleared by a taken toggle; while it reads 1
                            through a two-flop synchronizer, the APB side toggles every 4 cycles
Counter snapshot            four-phase request and acknowledge, each through two flops; the core
                            copies its counters into a held word at one edge, the APB side
                            captures it
Core idle                   two-flop synchronizer
Resets                      ``tess_reset_sync`` per domain
=========================== ===================================================================

The held crossing words of the core and the toggle synchronizer in the core have no reset, so a core
reset never forges an edge. The toggle's source flop, the held control word and the CTRL register
are reset with the APB side, so an edge that this reset forges carries CTRL's reset value, and the
core takes no word while it sees the APB side in reset. ``apb_rst_n`` must be low from power-up, so
that the core's view of the pin is known while the core reset acts. After a core reset the core
listens to the APB side only once the pin reads high, when that side's reset has acted, so an APB
side that runs from an unknown state before its reset acts sends the core nothing. The pin passes
four flops and the APB side's reset two, so that the pin cannot read high before the core has seen
that side's reset, even when the two synchronizers resolve a cycle apart. A core that has its word
always listens, so it takes every toggle two or three ``core_clk`` edges after the toggle flips,
while the held word is stable, and a pulse of ``apb_rst_n`` that resets nothing loses no CTRL
write. A toggle that a waiting core misses during such a pulse is sent again by the repeat. A CTRL write and a repeat in
the same cycle give one toggle edge, not two. A new snapshot request waits until the synchronized
acknowledge of the previous one reads 0, so an abandoned snapshot can't complete the next one. The snapshot acknowledge has no reset, so the core answers a request even while it is
held in reset and never tears a capture in progress. The APB side repeats the toggle while the core waits because a core reset that ends
before the APB side sees it, or a toggle that arrives while the core is still in reset, would
otherwise leave the core waiting for ever. While the core waits, the APB side abandons a snapshot in
progress and answers counter reads at once with the values it holds.

The counters count registered events. The accept is registered twice (``patch_accepted`` in the patch
input, then a flop in the core's register block), and the cull once, in ``patch_culled``, which the
patch input sets one edge after the accept, so both reach their counters at the same edge (see *Tessellator
slice interface*, Snapshot against counting).

Modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift`` (both 1, both clocks at 10 ns).
Clock gates take ``scan_en | test_mode`` as their test enable, and every macro's chip enable is held
low in ``test_mode``.

Every register group that holds its value for most cycles is clocked through a gate of its own, so its
flops and its branch of the tree draw no clock power while it holds. A gate's enable must be high in
every cycle in which the group would change, and it must be high while the domain's reset is asserted
for a group that the reset clears. The groups that release 2.0 added are these:

=================================================== ========================================================
Group                                               Enable
=================================================== ========================================================
snapshot word (``tess_core_regs``)                  ``req_sync & ~snap_ack``, the copy edge
PATCHES and CULLED counters (``tess_core_regs``)    reset, or an accept or a cull to count
written, sent and available counts of each ring     reset, a restart of that slot, or a word written to or a
slot and macro (``tess_ring_buffer``)               beat sent from that slot and macro
write holding register of each macro                a word parked in it
(``tess_ring_buffer``)
=================================================== ========================================================

Macro 0's holding register straddles the macro, between the walker's write data in the east and the
macro's pins on its west edge, while macro 1 is mirrored with its pins east and all of its holding
flops lie east of it. The clock-tree stage therefore copies each holding register's gate whose flops
lie on both sides of its macro (only macro 0's), and the copy, on the same clock and enable, drives
the flops east of the macro's centre, so that no gated tree crosses a macro.

A gate's enable must settle before the gate's own clock pin, which the tree clocks ahead of the gate's
flops by the depth of the tree under it. At 833 ps the point port's transit and port gates, each with
154 flops and an enable from ``point_ready``, missed by 39 ps at global route with their clock pins
150 ps ahead of their flops. The clock-tree stage therefore gives every ``ICGx1`` gate the SLVT
threshold, whose enable setup at SS is about 20 ps shorter, and splits every gate of more than 64
flops into copies of at most 48 flops, each placed at the centre of a cluster of its flops, on the same
clock, enable and test enable. The copies are named after their gate (``gate_copy1`` and so on).

Sizes and margins
-----------------

Timing budget
~~~~~~~~~~~~~

At SS, 0.63 V, 100 C a stage has about 710 ps of logic: 943 ps less 28 ps of setup uncertainty, about
30 ps of skew, the setup (about 45 ps) and clock-to-output (about 70 ps) of a scan flop, and the 5%
derate on the data path and the unshared clock path (about 60 ps). The macros have typical-only
Liberty and a 10% derate, so their 218 ps clock-to-output counts as 240 ps, and a macro read leaves
about 600 ps for the logic behind it. The patch inputs arrive 380 ps into the cycle, which leaves
about 480 ps to the input register, and the outputs leave 470 ps before the edge, which leaves about
360 ps from the output register, so both registers are placed at their edges.

At 833 ps the same terms leave about 605 ps of logic a stage. The period is 110 ps shorter, and the
derate on the shorter data path falls by about 5 ps, to about 55 ps. A macro read leaves about 490 ps
for the logic behind it. The port budgets stay in picoseconds, so the block's side of each port path
loses the whole 110 ps: about 370 ps from a patch input pin to its register and about 250 ps from an
output register to its pin. The stages and the 27-cycle latency stay as they are, so the logic of a
stage must take about 15% less time. A path at release 2.0's worst setup slack, +24.4 ps at 943 ps (run
``release-2.0``), would miss 833 ps by about 86 ps, and ``patch_ready``'s +123.3 ps at SS in that run
leaves about +13 ps. The difference is to be made up by the kit's lower-threshold cells within the
SLVT share, sizing, the placement of port registers and macro neighbours, and useful skew that keeps
the port registers within 5% of the period of the mean arrival.

Memories
~~~~~~~~

======================= ===== ================= ==============================================
Macro                   Count Size (um)         Use
======================= ===== ================= ==============================================
``fakeram7_128x64``     3     16.72 x 21.60     factor buffer, one word of each of 128 slots
``fakeram_256x128``     2     16.72 x 84.00     ring buffer, 512 words in one circular space
``fakeram7_256x32``     2     8.36 x 42.00      index cache, one ring each
======================= ===== ================= ==============================================

The seven macros cover 4,595 um2.

Floorplan
~~~~~~~~~

The outline is frozen at a 2:1 die of 232.74 x 116.37 um (27,084 um2), long side east-west, with a
core of 228.42 x 112.05 um inside a 2.16 um margin. It is the die of run ``second-pass``, where cells
and macros filled 54% of the core at the floorplan, and later RTL changes must fit into it. The
floorplan prints the starting utilization of each netlist. The 84 um macro columns flush north leave
a band of about 27 um below them. Macros are placed by fractions of the core width, flush with the north edge,
in R0 or MY only, and their M1 to M4 obstruction leaves M5 to M7 free for routing across them.
Routing uses M1 to M7.

=============== =====================================================================
Core width      Contents, west to east
=============== =====================================================================
0 to 18%        patch input register at the pins, factor processing, reciprocal
18 to 27%       factor buffer, three macros stacked in one column, MY, pins east
27 to 47%       ring setup and walker, lanes as horizontal slices
47 to 65%       ring buffer, macro A in R0 (pins west) and B in MY (pins east), back to back
65 to 81%       stitcher and index logic
81 to 85%       index cache, both macros in one column 0.48 um apart, R0, pins west
85 to 100%      output FIFOs and port registers
=============== =====================================================================

The band of rows under the ring buffer and the index cache carries the APB registers, the crossings
and the clock entry. The patch port is centred on the west edge, the point port on the north half of
the east edge and the triangle port on its south half, APB on the west part of the south edge, scan on
its east part, and ``core_clk`` and ``core_rst_n`` at its centre.

Clock tree and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~

The ``core_clk`` tree is rooted at the south-centre pin and built with the clock wire RC of M5 and
double-spaced non-default rules. The macro clock pins, behind their wrappers' gates, are hung on the
register tree after it is built. The grid has M1 and M2 rails, M5 and M6 straps, and M7 straps that
are the block's supply pins.

Verification figures
--------------------

The bench prints three figures that the locked goals read:

======================== =====================================================================
Figure                   Definition
======================== =====================================================================
``quad64_cycles``        cycles from the accept of a quad patch with every factor at 64
                         (integer) to its last triangle at the port, both ports always ready
``first_point_latency``  edges from the one that accepts a patch to the one that takes its first
                         point beat, for every patch of a run in which ``point_ready`` stays
                         high (``L + 1`` = 28); any two patches that differ fail the run
``point_rate``           points per cycle while the walker walks the rings of the quad-64
                         patch: the points of rings 0 to 31 over the sum, for each ring, of the
                         cycles from its first beat to its last beat (ring 32, the centre,
                         fills one lane and is left out)
======================== =====================================================================

Revision history
----------------

Release 1.2 (tag ``release-1.2``) is the routed database on which the next two releases were built as
metal-only changes. Its core register block registered the cull a second time (``culled_event``)
before counting it, and its two ready ports were plain registers.

Release 1.3 (tag ``release-1.3``) is ECO 1 on release 1.2. In release 1.2 a culled patch reached
CULLED one edge after PATCHES, so a snapshot whose load edge fell between the two held the patch in
PATCHES alone, and PATCHES minus CULLED counted one live patch too many. ECO 1 counts CULLED from
``patch_culled``, which is already one edge behind ``patch_accepted``. Both counters then take a
culled patch at the same edge. The ``culled_event`` flop stayed in its place and in its scan chain,
with no load but the next scan input.

Release 1.4 (tag ``release-1.4``) is ECO 2 on release 1.3. In release 1.3 both ready ports could
still be high in the cycle before the edge at which their domain's reset takes effect. A patch
offered there transferred at that edge and was dropped, counted in neither PATCHES nor CULLED, and
an APB write that completed there was lost. This broke the rule that no port accepts a transfer while
the logic behind it is in reset. ECO 2 gates each ready port with the domain's synchronized reset
after the bypass multiplexer (see *Clocks, resets and modes*), and ``accept`` and the APB write
strobe read the gated port. Two placed spare cells make the gates. Inside ``tess_patch_in`` and
``tess_apb_regs`` the ECO named the gated outputs ``port_ready`` and ``port_pready``, so that the
ready registers kept their names.

Release 2.0 holds both changes in its RTL as this specification describes them. The ready registers
are named ``ready_register``, the ports keep their names inside the modules as well, and the
ECO-only names ``port_ready`` and ``port_pready`` and the ``culled_event`` flop are gone. The checks
that came with each ECO are part of the testbench. ``make signoff`` builds release 2.0 from its RTL
as the configuration ``tessellator``. The patches, sign-off configurations and views of the two ECOs
remain at tag ``release-1.4``. Release 2.0 also clocks four register groups through new clock gates
(see *Clocks, resets and modes*), among them the write holding registers, which release 1.2 had
loaded by enable on the free clock because one gated tree across the macro gave their clock pins too
slow a slew.

Release 3.0 adds the 1.2 GHz grade (see *Clocks, resets and modes*). Its behaviour at the ports is
release 2.0's, cycle for cycle. The *Tessellator slice release notes* say how each release was built
and signed off.

Release 3.1 mends two faults of release 3.0 that gave wrong triangles on legal input. In release 3.0
the stitcher took the index-cache macro of a ring from bit 0 of its ring slot. A single-point centre
takes no slot, so after such a centre the first inner ring of the next patch could take the macro
that the centre pair was still reading, and the pair's last triangle named an index of the next
patch. In release 3.0 the held control word had no reset and the core took any toggle edge once out
of its own reset, so after resets of both domains, or at power-up with the core released first, the
core could wind patches with a word that CTRL no longer held, and in a four-state simulation its
control outputs stayed unknown. Release 3.1 behaves as *Index cache* and *Clocks, resets and modes*
describe.
