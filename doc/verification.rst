Tessellator slice verification
==============================

The design is checked against the Python model (``model/tessmodel.py``), which implements the
*Tessellator slice specification* bit for bit. ``model/gen_cases.py`` runs the model and writes the
stimulus and expected streams of every bench run into ``tests/cases/``. The files there are generated
and say so in their first line, so you regenerate them with ``python3 model/gen_cases.py`` after any
change to the model.

Bench
-----

``tb/tess_tb.sv`` was written from the specification and the interface description, without the RTL.
It drives ``core_clk`` from ``+period_ns`` (0.943 ns, or 0.833 ns in the 1.2 GHz grade's configuration) and ``apb_clk`` at 10 ns with an odd phase
between them, compares the point and triangle streams patch by patch in acceptance order, and checks
on every run that each output changes only right after its own clock's rising edge (the ready ports
in ``test_mode`` excepted, see *Reset-edge checks at the ports*), that no patch or APB access
transfers at an edge at which its reset takes effect, that a beat or triangle offered but not taken
stays at the port unchanged, that ``patch_ready`` stays low for two
cycles after each accept and for five after a patch that is not culled, that no beat or triangle
carries the ID of a culled patch, and the counters at the end. Every index of a triangle must also
name a point of its patch whose beat was taken on the point port at an earlier edge than the
triangle. Two watchdogs stop a run that makes no progress. The last line of a run is ``BENCH PASS``
or ``BENCH FAIL`` with the reason.

The bench also follows the factor-buffer slots from the port events alone, so that it runs
unchanged on a netlist. A patch that is not culled holds a slot from cycle 1 after its accept until
ring setup reads it. The read is in cycle 18 when the first beat is at the port in cycle 27, and
otherwise it lies between cycle 18 and nine cycles before the first beat reaches the port. A patch
that a core reset drops holds its slot until the reset acts, or until cycle 18 if that comes first
and ``point_ready`` stayed high. An accept that finds more than four slots held even with every
read as early as possible fails the run. At
the end the run prints ``FIGURE factor_buffer_patches_max``, the largest number of slots held at
once, when the earliest and the latest reads give the same number. Otherwise, which needs
``point_ready`` low, it logs both numbers and prints no figure. Each run also logs the largest number
of patches in flight, accepted and not culled, with a beat or triangle still to come.

Sign-off keeps the workload run's figure as ``bench_factor_buffer_patches_max``, which is the one in
``runs/signoff.csv``, and the largest over all runs as ``bench_max_factor_buffer_patches_max``. In the
workload run no two patches held slots at once, so its figure is 1.
The documents give the largest over all runs, which ``+test=domains``, ``+test=point_stall``,
``+test=ports``, ``+test=quad64`` and ``+test=tri_stall`` reach.

The five-cycle ``patch_ready`` check, the factor-buffer check and the slot wait of
``+test=tri_stall`` (below) were seen to fail on scratch copies of the RTL of the earlier acceptance
rule, which admitted a patch once the walker had finished the one ahead. With the test of the patch
ahead taken out, the ``patch_ready`` check fails in the second cycle after the first accept, and
with that check also taken out of a copy of the bench, the factor-buffer check fails at the fifth
accept of the run. With the ring-slot test taken out, the run ``+test=tri_stall`` cut down to its
last five patches fails because the fifth is accepted while the eight slots are held. The full run
stops earlier on that copy, at a first-point latency of 34 cycles.

============================ ======================================================================
Run                          Covers
============================ ======================================================================
``+test=domains``            every domain and mode, factors at 1 and at the maximum, fractional
                             values, unequal inside factors giving line, point, strip and tri-centre
                             endings; quads and tris with every factor at 1 and at 3, and
                             fractional odd ones with odd centres up to 15 segments
``+test=culls``              used slots with NaN, +0, -0, negative and -inf culled; unused slots with
                             0, -0, -1, NaN and -inf not culled; domain code 3; +inf, denormal and
                             huge values clamped; eight culled patches between live ones, each
                             followed by an accept within four edges and a first beat at L; a
                             back-to-back stream of 18 small patches with five culled ones, two of
                             them in a row; thirteen timed snapshots and two timed core resets
                             around culled patches (see *Counter snapshot checks*)
``+test=quad64``             a quad patch with every factor at 64, then smaller patches of each
                             domain; its triangles must leave one a cycle (up to four idle cycles
                             only before the last pair) and the last within 8,296 cycles; prints
                             ``quad64_cycles`` and ``point_rate``; then isolines of 8, 31 and 64
                             lines of one segment, back-to-back streams of 64 quads and 64 tris
                             with every factor at 2 and 64 of each at 3, 24 small patches whose
                             inner ring fits one ring-buffer word, and last a quad-64 patch with
                             a small quad and the smallest isoline (one segment) right behind it,
                             another quad-64 right behind that isoline, and the isoline again
``+test=workload``           70 mixed patches back to back, the activity for power
``+test=point_stall``        random ``point_ready`` with long holds, then both readies random, then
                             a quad-64 patch whose ``point_ready`` is held low for 300 cycles from
                             cycle 90 after its accept, with ``tri_ready`` high; then a
                             back-to-back stream of 120 small patches in which ``point_ready``
                             drops for 40 cycles, ``tri_ready`` for 80 and both for 40, each with
                             several patches in flight, followed by up to 40 ``point_ready`` holds
                             of 1 to 12 cycles spaced 20 to 48 cycles apart, so that patches are
                             accepted while the point FIFO refills; last, an isoline of five
                             points in two beats whose ``point_ready`` drops for 50 cycles after
                             the first beat, so its last segment must wait for the second; then
                             four pairs from an empty pipe, a tri with edges at 64 and inside 2 or
                             a quad with edges at 64 and inside 2 (``W`` equal to its 65 walker
                             cycles), each with a quad of factors 2 offered from cycle 1, and
                             ``point_ready`` low at edges 29 to 78 after the first accept, or at
                             edges 29, 39 and 49 only; three pairs of tris with one-segment edges
                             and inside 5, 6 and 7, both readies high; a back-to-back stream of
                             24 small patches with ``point_ready`` low at edges 29, 39 and 49
                             after the accept of its fifth patch; last, six isolines of 64 lines
                             whose ``W`` equals their beats, each with a patch right behind it
                             whose accept is followed by ``point_ready`` low for 3 to 33 cycles,
                             and a quad of factors 2 after that; last, 110 late-ring groups from
                             an empty pipe, each an isoline of four lines of five or nine beats
                             and a tri of three rings or more offered right behind it, with
                             ``point_ready`` low for 16 or 24 edges from edge 1, 3, 5 or 7 after
                             the tri's accept (see *Late ring 0 of a tri*)
``+test=tri_stall``          random ``tri_ready`` with holds that fill all eight ring slots, then
                             a back-to-back stream of 36 small patches with ``tri_ready`` low for
                             150 cycles and for 80, each with several patches in flight, then
                             ``tri_ready`` held low from before a quad with edges at 64 and both
                             inside factors at 3 (a 256-point ring 0 and a four-point ring 1), two
                             tris with inside 3 and edges at 2 (two slots each) and two tris at 2
                             (one slot each and a single-point centre), which take all eight
                             slots; it is released once the sixth patch has waited 100 cycles, and
                             that patch must not have been accepted by then and must show the same
                             first-point latency as the others; last, 96
                             groups from an empty pipe of a small patch, an isoline of four lines
                             of one or three beats whose ``W`` equals its beats, and a quad of
                             factors 2 right behind it, with ``tri_ready`` low from before the
                             small patch to edge 4 to 26 after the isoline's accept
``+test=core_reset``         three core resets at random phases in mid-traffic after 2, 3 and 4 CTRL
(seeds 1 and 2)              writes, one too short for the APB side to see; twenty one-cycle and four
                             two-cycle resets 1 to 20 cycles after an accept, with nothing out and
                             exact patches after; a snapshot during a reset; a patch and an APB
                             access in the first cycle after release; three resets of five cycles
                             between two ``apb_clk`` edges (after even and odd CTRL writes and
                             during a counter read that waits for a snapshot), after which
                             ``patch_ready`` must rise within 12 ``apb_clk`` cycles with no CTRL
                             write and the read must complete; last, three back-to-back streams of
                             12 small patches, each cut by a core reset of 2 to 6 cycles once 4, 6
                             and 8 of them are accepted, and an exact stream of 12 with culled
                             patches after; timed core resets against a held patch offer (see
                             *Reset-edge checks at the ports*)
``+test=apb_reset``          APB resets in mid-traffic after even and odd CTRL writes; an access in
(seeds 1 and 2)              the first cycle after release; ENABLE and CW restored by the reset;
                             timed APB resets against a held CTRL write and a held CTRL read
``+test=registers``          reset values, read-write and read-only fields, unmapped addresses,
                             ENABLE, CW on triangles and segments, snapshots against other accesses
``+test=ports``              205 patches, so the 128 factor-buffer slots wrap; ``point_valid``
                             rising 27 cycles after an accept while ``point_ready`` is held low;
                             STATUS.IDLE at 0 while a triangle waits at the port, and still 0 two
                             ``apb_clk`` edges after its release; both ready gates against
                             ``test_mode``; core and APB resets in ``test_mode`` acting at the
                             first edge; reset pulses that span no clock edge, then random resets
                             of both domains
============================ ======================================================================

Every patch whose ``point_ready`` stays high from its accept to its first beat must show the same
first-point latency, in every run but the phases of ``+test=point_stall`` with random
``point_ready``. A patch accepted just after ``point_ready`` was low is judged too, and the run logs
how many were. Every run without point backpressure prints ``FIGURE first_point_latency``.

In the pairs, the stream and the isoline cases of ``+test=point_stall``, every patch accepted after
the last planned drop of ``point_ready`` must show its first beat at exactly ``L``. The second patch
of each pair is judged wherever it is accepted. The walker of the first is held through most of the
long drop, and in the single drops the owed count alone keeps it out to about cycle 70, so by the
acceptance rule the second patch can't be accepted before ``point_ready`` is high again. A judged
patch that sees ``point_ready`` low before its first beat fails the run. In the isoline cases the owed count lets the patch behind the isoline in while ring setup
still has lines of the isoline to queue, so the drop holds the walker and the factor-buffer read of
the new patch waits. Only the exact streams are judged for that patch. When the patch behind is a
tri with inside 5 to 7, its ring 0 is queued after its ring-1 values are computed.

These cases pass on the RTL, and the late first beat that they look for was not seen there. The
tri of the first pair has ``W`` = 65 against 49 walker cycles, and a scratch sweep of 168 pairs
(the tri and the quad with edges at 64, drops starting at edges 24 to 47 and lasting 1 to 50 cycles)
gave every second patch a first-point latency of 28. On a scratch copy of the RTL whose owed count
was not held while the walker was held, ``+test=point_stall`` failed at the first pair, whose quad
was accepted 69 edges after the tri, inside the drop.

The slot-wait phase of ``+test=tri_stall`` holds ``tri_ready`` low from before a quad whose
256-point ring 0 fills one slot, so the stitcher can finish none of its rings. The quad's inner ring
of four points and the two rings of each of the two tris at inside 3 behind it take five more
slots, because a centre that is not a single point takes a slot (*Tessellator slice specification*,
Ring slots). Two tris at 2 follow, whose ring 0 takes one slot each and whose centre is a single
point that takes none. The last of them therefore walks its centre with all eight slots in use,
which the rule allows because such a centre never waits for a slot. The counted slots are then
eight, and the sixth patch must wait for its accept. ``model/gen_cases.py`` stops unless the group
takes exactly eight slots and its last two patches have single-point centres.

Every beat of the first five patches must leave the port within 100 cycles plus their beats after
the fifth accept, or the run fails with its own message. The run then waits 100 more cycles, fails
if the sixth patch was accepted, and releases ``tri_ready``. On the RTL of commit ``737f945`` the
run logged ``patches 86 to 90 walked with no triangle taken, patch 91 waiting for a slot``, and the
sixth patch was accepted 252 cycles after the release, once the stitcher had read the quad's ring
0, with its first beat at the port 27 cycles after its accept. An earlier version of this phase used
a quad with inside 2 and tris at 2 only, which held four slots, and the version after it held the
eight slots with no single-point centre, so it could not see a walker that waits for a slot before a
centre.

On a scratch copy of the RTL whose walker makes a single-point centre wait for a free slot, and
holds the owed count while it waits, the run fails in this phase:

.. code-block:: text

   BENCH FAIL slot wait: 2 of 3 beats of patch 90 taken 178 cycles after the accept of patch 90
   with tri_ready low, every beat ahead of patch 91 due within 177

On a scratch copy of the RTL whose accept rule admits a patch with eight slots counted instead of
seven, the whole run fails at its first phase (``first-point latency of patch 5 (id 7115) is 61
cycles, patch 0 gave 28``), as every run but ``+test=culls`` does. A scratch copy of the bench that
starts the run at the slot-wait phase failed there with ``patch 90 accepted while the eight ring
slots were held with tri_ready low`` when the group had four patches, and passed on the RTL.

The last phase aims at a ring-buffer write queue in the window between an accept and its first beat
(review row R41). Every line of its isolines begins and ends on a word of macro 0, so the queue of
macro 0 could fill while the stitcher reads the rings of the small patch ahead, and the patch behind
the isoline is accepted while the lines are still to be walked. With ``point_ready`` high and a
free slot for every line, a cycle missing between two beats of the isoline can only be a hold by
the ring buffer, so the run counts those cycles from the ports and leaves these isolines out of the
check of ``W`` below. The patch behind each isoline must show its first beat at exactly ``L``. On
release 1.1, which had a two-entry write queue per macro, 44 of the 96 isolines, all of them of
one-beat lines, were held for one cycle after the accept behind them, and their last beat was then
issued in cycle 18 after that accept, the latest cycle that the acceptance rule counts on. A scratch
copy of that RTL that kept ``wr_ready`` low for one more cycle after each fill of the queue of macro
0 failed at the first group (patch 93, first beat taken 29 edges after its accept). The present ring
buffer has one holding register per macro and never holds the walker. On it no isoline was held,
the last isoline beat was issued by cycle 17 of the accept behind it, and all 96 judged patches were
on time.

Every run also judges the walker bound ``W`` of the specification. ``model/gen_cases.py`` writes
``R`` and ``W`` of each patch into the patch table, from the exponent classes of the edges and the
exact inside and line counts. The bench derives the slot count ``R'`` from ``R``, one less for a
tri or quad whose last beat is a ring start with ``point_mask`` 0001, that is, a single-point centre.
It judges a patch when ``point_ready`` stays high from its accept to its last beat and its ``R'``
slots together with the slots of every patch still in flight at its accept (counted until their last
triangle is taken) number at most eight. The walker then never waits for a slot or for the point
FIFO, so the edges from its first beat to its last must be at most ``W`` - 1. On release 1.1 a hold
by a full ring-buffer write queue was the one held cycle that the ports can't show; the
word-allocated ring buffer has no such hold. The run logs how many patches were judged and the
smallest margin. On the RTL of commit ``737f945`` the twelve runs judged 435 patches, 204 of them in
``+test=tri_stall``, and the smallest margin was 0 in nine runs. A version that summed ``R`` judged
fewer patches in a stream of small ones, where a patch with a single-point centre counted two slots.

On the scratch copy of the RTL whose walker makes a single-point centre wait for a slot, the check
fails in ``+test=registers``, at a quad of nine rings whose centre is a single point (eight
slots):

.. code-block:: text

   BENCH FAIL patch 25 (id 7429): 413 cycles from its first beat to its last, walker bound W = 160
   allows at most 159

A copy of the bench with every bound one lower failed in ``+test=domains`` (patch 0, a tri with
``W`` = 4 whose beats spanned 3 cycles), ``+test=quad64`` and ``+test=point_stall``.

The quad64 run also prints figures of its measured groups. ``isoline_one_segment_cycles_d8``,
``_d31`` and ``_d64`` give the cycles from the first to the last segment of each isoline patch, and
no goal reads them. The five small-patch groups (every factor at 2, every factor at 3, and the
one-word group) run back to back, and each prints two figures. Its end figure
(``small_quad_end_cycles``, ``small_tri_end_cycles``, ``small_quad3_end_cycles``,
``small_tri3_end_cycles`` and ``one_word_inner_end_cycles``) gives the edges from the accept of the
stream's first quad to the group's last triangle. Sign-off holds these to the ideal block's ends as
maximums (*Tessellator slice specification*, Rate goals). Its rate figure
(``small_quad_rate_x1000`` and so on) gives a thousand times the group's triangles over the edges from
its own first accept to its last triangle. The rates are printed and recorded but are not goals,
because a group's first accept moves with the slots that the group ahead frees, while its end does
not. The run logs both counts of each group, and the edge of its first accept from the stream's.

The generator stops if the model's point or triangle count of an odd-centre patch differs from the
count that the ring and centre rules of the specification give, if a patch of the one-word group has
an inner ring of more than four points, or if a culled patch marked for the prompt accept is not
followed at once by a live patch.

Lead of a small patch
~~~~~~~~~~~~~~~~~~~~~

Every run checks the lead of a small patch (*Tessellator slice specification*, Acceptance, condition
3), as the ring bench does (below). At the first accept after a live patch of at most two rings,
that patch's lead, 21 at its accept and one less in every cycle that is not held, must be 16 or less
after the count-down of the cycle before. The bench takes a cycle as held only after a cycle in
which a beat waited at the point port, because the block counts that wait one cycle late, from its
register at the east edge. The bench therefore counts at least as many cycles that are not held as
the block does, and the lead that it derives is at most the block's, so the check cannot fail on a
block that keeps the rule. A culled patch in the accept ends the check, as it ends the condition in
the block. Each run logs how many accepts it checked and the largest lead. On the RTL of commit
``a26bd90`` every run passes, with 995 accepts checked in all and the largest lead at 16 in eight
runs.

The check was seen to fail on two scratch copies of that RTL, each with one mutant of the sign-off
draw (see Mutants). With ``setup_free`` held at 1 (mutant 8) and with ``setup_watch`` held at 0
(mutant 106), ``+test=point_stall`` failed in its stream of 120 small patches with short
``point_ready`` holds: ``patch 110 accepted 8 edges after the small patch 109, whose lead was 18 or
more after the count-down of the cycle before, at most 16``. The other eleven runs passed on both
copies, so the check alone catches the two mutants.

Late ring 0 of a tri
~~~~~~~~~~~~~~~~~~~~

The last phase of ``+test=point_stall`` repeats the ring bench's ``late_ring`` groups. Each starts
from an empty pipe with an isoline of four lines of five or nine beats, whose ``W`` equals its
beats, and offers a tri of three rings or more right behind it, so that the tri is accepted as soon
as the rule allows. ``point_ready`` is then low for 16 or 24 edges from edge 1, 3, 5 or 7 after the
tri's accept (behind the nine-beat lines only 24 edges, from edge 1 or 3). The walker is held with
the isoline's last two lines in the descriptor queue from the tri's factor-buffer read until ring
setup has formed the tri's ring-1 values, so the tri's ring 0 is queued after them, as in the ring
bench. Ring 2 of the first eight of the eleven tris takes a carry from the low halves of two thirds
of ``s`` and of ``h`` into ``t``, and ring 2 of the last three takes none. ``model/gen_cases.py``
stops unless a wrong carry there moves a point of every tri. Every group goes through the usual
checks, and the run logs the edges from each tri's accept to its first beat, 37 to 48 on the RTL of
commit ``a26bd90``. The windows are listed in the bench, and it stops if the isoline of a group does
not have the line length of its window.

Each group must also show, at the ports, that its isoline could have held ring 0 of the tri back.
The tri's factor-buffer words are read in cycle 18 or later, and its ring-1 values need ``t``, which
follows the ring-0 values of cycle 21, so they are not formed before cycle 22. Ring setup queues a
descriptor in every cycle in which the two-entry queue has room, and the ring being walked keeps its
entry (*Tessellator slice specification*, Ring-setup handover), so ring 0 queued after the ring-1
values means that the isoline's last line still waited in the queue in cycle 22. Its beats are then
issued one a cycle from cycle 23 on and reach the port register five cycles after their issue
(Latency of the first point), so the isoline's last beat is taken at edge 28 plus the line's beats
or later after the tri's accept. A group whose isoline ends earlier surely missed the state, and the
run fails there. It also fails when a window has no group. A group that meets the bound is not
proved to reach the state, so the check is a guard against a timing change that frees the walker,
not a proof. On the RTL of commit ``737f945`` every group met it with at least 3 edges to spare in
each run of windows.

A scratch copy of the bench whose ``point_ready`` windows start 60 edges later, after the isoline
has left, fails at the first group:

.. code-block:: text

   BENCH FAIL late ring: isoline 229 took its last beat 23 edges after the accept of tri 230
   (window 0), so ring 0 was queued before the ring-1 values; edge 33 or later needed

On a scratch copy of the RTL whose ring setup inverts ``ring_carry`` as it queues a tri's ring 0
(mutant 2), the run failed at the first tri: ``patch 230 (id c4f6) beat 7 of 10: expected data
35481571551f1571354835481571551f``, with two coordinates one unit low. The other eleven runs passed
on that copy. The phase adds about 37,000 cycles, and the run takes about 1 s.

Counter snapshot checks
-----------------------

A culled patch reaches PATCHES and CULLED at the same ``core_clk`` edge, so every snapshot holds it
in both counters or in neither (*Tessellator slice interface*, Snapshot against counting). Run
``+test=culls`` checks this at the ports. After the resets at its start, it takes thirteen timed
snapshots around culled patches, then applies two timed core resets, and then plays the rest of its
cases. The checks read ports only, so they run unchanged on a netlist, and they change no case file.

These checks came with ECO 1, as a patch to the bench of release 1.2. The runs and scratch copies
named below were made on release 1.2's and release 1.3's RTL with that patch applied. The patch and
the sign-off configuration of release 1.3 are at tag ``release-1.4``.

Timed snapshots
~~~~~~~~~~~~~~~

An offset is the copy edge less the accept edge of the culled patch, and the copy edge is the last
``core_clk`` edge whose counting the snapshot holds. The SNAP write completes at an ``apb_clk`` edge,
and the request is raised at the next one. It then passes two ``core_clk`` flops, so the snapshot
holds the counters as they stand after the second ``core_clk`` edge past that request edge. The
bench picks a request edge at least 100 ps away from every ``core_clk`` edge and computes the copy
edge from the two clocks. The SNAP write starts one ``apb_clk`` period after the bench has made its
plan, because the first patch of a group must be accepted 29 edges before the copy edge.

Each snapshot uses a group of patches from the culls cases. The first patch is live and is
accepted 29 edges before the copy edge, so that its first beat leaves the point port at the copy edge
less one and its second beat at the copy edge. The culled target is accepted at the copy edge less
the offset. Where a patch lies between the two, the one just ahead of the target is accepted at a
planned edge, and the target is offered from then on, so it is taken as soon as ``patch_ready``
allows. The patches ahead of a group are drained first.

============ ======= ================================================ =================
Patches      Offset  Target                                           Gap to the target
============ ======= ================================================ =================
14, 15       -3      15, factor cull
20, 21       -2      21, factor cull
26, 27       -1      27, factor cull
32, 33       0       33, factor cull
44, 45       +1      45, factor cull
50, 51       +2      51, factor cull
56, 57       +3      57, factor cull
62 to 64     +1      64, factor cull after the culled patch 63        3 edges
68 to 70     +2      70, factor cull after the culled patch 69        3 edges
128 to 130   +1      130, domain code 3 after the culled patch 129    3 edges
167 to 169   +1      169, factor cull after the live patch 168        7 edges
171 to 173   +2      173, factor cull after the live patch 172        7 edges
174, 175     +2      175, domain code 3
============ ======= ================================================ =================

The gaps are the shortest that ``patch_ready`` gives there, because the target is offered from the
accept of the patch ahead. Two culled patches are accepted three edges apart. After the live patches
168 and 172, ``patch_ready`` rises one edge later than the five cycles that follow every live accept,
so the gap is seven edges.

Each snapshot is judged in this order, so that a counting fault is reported against the counters:

#. Every planned accept lands at its edge, and the target lands at the gap above.
#. POINTS must equal the points taken before the copy edge. POINTS counts a transfer one edge after
   it, and a beat leaves the port at the copy edge less one and at the copy edge, so a copy one edge
   early or one edge late gives another value. The run also fails if either beat is missing.
   POINTS does not depend on the cull, so this step confirms the alignment independently of the
   counting under test.
#. PATCHES minus CULLED must equal the live patches accepted at least two edges before the copy
   edge.
#. PATCHES and CULLED must each equal the accepts and the culls made at least two edges before the
   copy edge.

Timed core resets
~~~~~~~~~~~~~~~~~

The synchronized core reset acts at the second edge after the first edge that samples the pin low.
The bench drops ``core_rst_n`` for one edge, sampled at the accept edge less one for the culled
patch 176 and at the accept edge for the culled patch 180. The reset then acts one and two edges
after the accept and lasts one edge, so the counters count again at the next edge. Because the pin is
already low before patch 176 is accepted, the bench keeps that offer at the port while the pin is
low, which it otherwise never does. Once ``patch_ready`` is back and STATUS.CORE_WAIT reads 0, a
snapshot must read 0 in all four counters, since nothing has been accepted after the reset.

Runs on releases 1.2 and 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scratch copies and their output folders are under ``/var/cache``. Copy ``eb2-patched`` is
release 1.3, that is release 1.2's sources with ECO 1's RTL and bench patches, and ``eb2-rel12`` has
only the bench patch on the RTL of release 1.2, which counted the cull one edge after the accept.
Every other copy is ``eb2-patched`` with one fault injected:

================= ======================================================== =========================
Copy              Fault                                                    Step that fails
================= ======================================================== =========================
eb2-rel12         release 1.2, CULLED one edge after PATCHES               live count, offset +2
eb2-early-cull    ``patch_culled`` combinational, CULLED one edge early    live count, offset +1
eb2-late-accept   one more flop before PATCHES, PATCHES one edge late      live count, offset +2
eb2-culled-only   PATCHES skips culled patches                             live count, offset -2
eb2-both-late     one more flop before both counters                       each counter, offset +2
eb2-copy-late     one more flop behind the request synchronizer            POINTS, offset -3
eb2-predict-late  bench predicts the copy edge one edge late               POINTS, offset -3
eb2-predict-early bench predicts the copy edge one edge early              POINTS, offset -3
eb2-reset-accept  the accept event flop of PATCHES has no reset            reset 1 edge after 176
eb2-reset-culled  the reset of CULLED loads a cull pending at that edge    reset 2 edges after 180
================= ======================================================== =========================

The ``+test=culls`` run of each copy (output folder ``eb2-out-NAME``) stops with:

.. code-block:: text

   eb2-rel12:         BENCH FAIL timed snapshot at offset +2 (patch 51, factor cull): PATCHES - CULLED read 22 (PATCHES 52, CULLED 30), expected 21 live patches at the copy edge 2104
   eb2-early-cull:    BENCH FAIL timed snapshot at offset +1 (patch 45, factor cull): PATCHES - CULLED read 19 (PATCHES 45, CULLED 26), expected 20 live patches at the copy edge 1860
   eb2-late-accept:   BENCH FAIL timed snapshot at offset +2 (patch 51, factor cull): PATCHES - CULLED read 20 (PATCHES 51, CULLED 31), expected 21 live patches at the copy edge 2104
   eb2-culled-only:   BENCH FAIL timed snapshot at offset -2 (patch 21, factor cull): PATCHES - CULLED read 11 (PATCHES 16, CULLED 5), expected 16 live patches at the copy edge 1086
   eb2-both-late:     BENCH FAIL timed snapshot at offset +2 (patch 51, factor cull): PATCHES 51 and CULLED 30 read at the copy edge 2104, expected 52 and 31 with every accept and cull counted two edges after the accept
   eb2-copy-late:     BENCH FAIL timed snapshot at offset -3 (patch 15, factor cull): POINTS read 456, expected 454 from the beats taken before edge 832 (beats at edges 831 and 832), so the copy is not at edge 832
   eb2-predict-late:  BENCH FAIL timed snapshot at offset -3 (patch 15, factor cull): POINTS read 450, expected 454 from the beats taken before edge 833 (beats at edges 832 and 833), so the copy is not at edge 833
   eb2-predict-early: BENCH FAIL timed snapshot at offset -3 (patch 15, factor cull): POINTS read 456, expected 454 from the beats taken before edge 831 (beats at edges 830 and 831), so the copy is not at edge 831
   eb2-reset-accept:  BENCH FAIL core reset 1 edge(s) after the accept of culled patch 176: counters read PATCHES 1 CULLED 0 POINTS 0 TRIS 0, expected 0 0 0 0
   eb2-reset-culled:  BENCH FAIL core reset 2 edge(s) after the accept of culled patch 180: counters read PATCHES 0 CULLED 1 POINTS 0 TRIS 0, expected 0 0 0 0

In ``eb2-late-accept`` and ``eb2-culled-only`` the end-of-run snapshots of other runs fail as well.
The other runs of the remaining copies pass. The first step was seen to fail while the gaps were
set. With a gap of 10 edges for patch 169 the run stopped with ``patch 169 accepted at edge 14921,
planned at 14924``. The beat check failed with the first patch placed by its last beat instead of its
first, because patch 62 leaves one idle cycle between its second and third beats (``no point
transfer at edge 2591 or 2592 to place the copy``).

On release 1.3 with the bench patch (``eb2-out-patched``), all twelve runs pass (``bench`` 16 of 16
in 32 s with ``-j 4``, build included). Their simulation takes 3.1 s together. The culls run takes
16,933 cycles, against 13,136 without these checks, and judges the walker bound on 46 patches instead
of 31. The snapshots read:

====== =================================== ======= ====== ===== ======
Offset Target                              PATCHES CULLED Live  POINTS
====== =================================== ======= ====== ===== ======
-3     15, factor cull                     15      0      15    454
-2     21, factor cull                     21      5      16    472
-1     27, factor cull                     27      10     17    480
0      33, factor cull                     33      15     18    485
+1     45, factor cull                     45      25     20    511
+2     51, factor cull                     52      31     21    524
+3     57, factor cull                     58      36     22    540
+1     64, after the culled patch 63       64      41     23    555
+2     70, after the culled patch 69       71      47     24    565
+1     130, domain code 3, after 129       130     96     34    730
+1     169, after the live patch 168       169     106    63    7343
+2     173, after the live patch 172       174     108    66    7384
+2     175, domain code 3                  176     109    67    7400
====== =================================== ======= ====== ===== ======

The gate-level, coverage and mutant checks were not run on these copies.

Reset-edge checks at the ports
------------------------------

No port takes a transfer at an edge at which its domain's reset takes effect, because ``patch_ready``
and ``apb_pready`` are gated by the synchronized reset (*Tessellator slice interface*, Resets). The
runs ``+test=core_reset``, ``+test=apb_reset`` and ``+test=ports`` check this with timed and random
resets, and a monitor in every run counts the transfers at such edges. These checks change no case
file and read the ports alone, so they run unchanged on a netlist.

These checks came with ECO 2, as a bench patch applied after ECO 1's. The runs, output folders and
scratch copies named below were made on release 1.3's and release 1.4's RTL. Release 2.0's RTL keeps
the logic of release 1.4 with other names inside two modules (see *Tessellator slice specification*,
Revision history). The patches and the sign-off configurations of releases 1.3 and 1.4 are at tag
``release-1.4``.

Reset edges from the pins
~~~~~~~~~~~~~~~~~~~~~~~~~

The bench finds the edges at which a reset acts from the reset pin alone. In ``func`` these are the
edges two edges after an edge that sampled the pin low, and in ``test_mode`` the edges at which the
pin is low. Between two edges the bench judges the coming one:

* In every run, a patch transfer or a completed APB access at such an edge fails the run.
* In the timed resets below, the ready of the domain must also be low in the cycle before every such
  edge, whether a transfer is offered or not.

Two checks that every run makes follow the interface here. An output may change off its clock's
rising edge only if it is ``patch_ready`` or ``apb_pready`` alone, in ``test_mode``, at the moment
that its reset pin or ``test_mode`` changes. Every other output change off the rising edge fails the
run. The output-edge check also wakes when the reset pin or ``test_mode`` changes, so it finds a
change by comparing the outputs with the copy that it last recorded. It takes the first copy 1 ps
after time zero, because the flops of a netlist start at random values that raise no event. A first
version compared with a copy that started at zero. In run ``eco2-b`` the ``power`` and ``ir`` checks
of release 1.4 then stopped on the workload run on the final netlist, at the first wake-up by a
reset pin, with a change that never happened:

.. code-block:: text

   BENCH FAIL  scan_out changed at 24313 ps, off the core_clk rising edge

The check that ``apb_pready`` is low while ``apb_rst_n`` is low starts at the second edge that
samples the pin low, because an access whose setup edge is the first one still completes at the
second.

Every run also times ``patch_ready`` from the first rise of ``apb_rst_n``, which comes after the
core's release, so the core waits for its control word (*Tessellator slice interface*, First cycle
after a core reset). The run fails unless ``patch_ready`` is high at the sixth or seventh
``core_clk`` edge after that rise, sampled at the falling edge, and logs the count.

Timed resets
~~~~~~~~~~~~

Each timed reset plans the edge of a transfer, which is the offer edge of a patch or the setup edge
of an APB access, and drops the pin at a random phase so that the first edge that samples it low is
0 to 3 edges earlier. The reset then acts two edges after the planned edge, one edge after it, at
it, or one edge before it. The patch offer or the access is held while the pin is low.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Run
     - Reset and transfer
     - Expected
   * - ``+test=core_reset``
     - core reset of 1 to 4 edges against patches 112 to 115, each offered to an idle core after the
       short core resets
     - If the reset acts after the offer edge, the patch is taken at the offer edge and dropped, and
       a snapshot reads PATCHES 0. Otherwise it is taken exactly once after the release, its streams
       equal the model's and PATCHES reads 1.
   * - ``+test=apb_reset``
     - APB reset of 2 to 4 edges against a CTRL write of 0x3, then against a CTRL read, with CTRL at
       0x2 before each and the core idle. ENABLE is cleared in 0x2 so that a read tells it from both
       the reset value and the written value
     - If the reset acts two edges after the setup edge, the access completes with no wait state,
       the read returns 0x2 and CTRL reads 0x1 after the reset. Otherwise the access completes at
       the second edge at which the APB side runs again, the read returns 0x1 and CTRL reads 0x3
       after the write.
   * - ``+test=ports``
     - in ``test_mode``, ``core_rst_n`` falls with ``patch_ready`` high, and then ``apb_rst_n`` in
       the access phase of an ID read, before the falling edge of ``apb_clk`` at which the
       testbench's master samples ``apb_pready``
     - Each ready is low 1 ps after its pin falls. The read completes at the second edge that finds
       the pin high.

Each reset alone in mid-traffic, with a patch offered and an APB access set up in the first cycle
after the pin rises, is covered by the other resets of ``+test=core_reset`` and
``+test=apb_reset``. The timed resets add the first cycle after the synchronized reset ends, where a
held patch is taken as soon as ``patch_ready`` rises and a held access completes.

Held offers
~~~~~~~~~~~

The held offers of ``+test=core_reset`` set up their patch inside the loop that holds the pin low,
and that loop runs to the later of the offer edge and the release, so the patch is offered at the
planned edge for every pair of lead (0 to 3) and reset length (1 to 4). The 12-edge bound counts
from the release. The bench fails with a message that starts with ``bench:`` when the offer or a pin
edge of its plan is not set up, so that a planning fault of the bench cannot read as a fault of the
block.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Lead
     - Reset acts
     - Expected
   * - 0, 1
     - two edges and one edge after the offer edge, for 1 to 4 edges
     - The patch is taken at the offer edge and dropped. PATCHES reads 0.
   * - 2, 3
     - at the offer edge and one edge before it, for 1 to 4 edges
     - ``patch_ready`` is low in the cycle before each acting edge. The patch is taken once after the
       reset, 57 to 68 edges after the offer edge in the sweep. PATCHES reads 1.

You can run any test of the bench over a range of seeds with ``scripts/sweep_bench.sh TEST PERIOD_NS
FIRST LAST``, which builds the bench in its own folder under ``build/`` and prints a verdict a seed.
``scripts/held_offer_table.py`` tabulates the held offers of a sweep's ``core_reset`` logs by lead
and length and fails unless all sixteen pairs were taken and every run passed. On release 3.0's RTL
this bench passed ``core_reset`` at seeds 1 to 100 at 943 ps and at 833 ps, and took each pair 44 to
61 times. It failed every seed of two scratch faults of the block, ``patch_ready`` not gated by the
synchronized reset (at lead 2) and a dropped patch counted in PATCHES (at lead 0). Both runs are
recorded in ``runs/held-offer-bench.rst``. At 833 ps seed 1 of ``+test=point_stall`` misses control
mutant 107 (design review R95).

Ready gates in ``test_mode``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ready port depends combinationally on its reset pin and on ``test_mode`` (*Tessellator slice
interface*, Resets). Before the ``test_mode`` reset above, ``+test=ports`` checks both paths from
``test_mode`` with the core idle and no patch offered. Each case falls in the cycle after the setup
edge of an ID read, while ``apb_pready`` is high.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Pins
     - Stimulus
     - Expected
   * - both high
     - ``test_mode`` is high for 20 ps up to the next ``core_clk`` edge less 12 ps, between two
       ``core_clk`` edges and after the falling edge of ``apb_clk``
     - Neither ready changes at the rise or the fall of ``test_mode``. The read returns ID with no
       wait state.
   * - both low, synchronized resets still high
     - ``apb_rst_n`` falls 50 to 1,000 ps after the setup edge, then ``core_rst_n`` at a random
       phase, and ``test_mode`` rises before the master samples ``apb_pready``. This is done twice,
       with ``test_mode`` rising before the first ``core_clk`` edge after the core pin fell, and
       then between the first and the second edge
     - Both readies fall in the time step in which ``test_mode`` rises. The read is held and
       completes at the second ``apb_clk`` edge with the pin high.

The bench records the time of every change of each ready and compares it with the time at which
``test_mode`` changed, so a ready that falls a time step late, or falls and rises again within the
pulse, fails the run.

*Tessellator slice integration* (Scan and modes) allows ``test_mode`` to change only while both
resets are asserted. The second case keeps to this on both sides, because ``apb_rst_n`` falls before
``core_rst_n`` and both pins are low when ``test_mode`` rises. After the held read the bench asserts
``apb_rst_n`` again before it lowers ``test_mode``, and keeps both pins low for three more edges of
each clock. The first case needs both pins high. It places the pulse between two edges of both
clocks instead, so that no flop samples ``test_mode`` high, and with the core idle nothing can
wedge.

Random resets
~~~~~~~~~~~~~

``+test=ports`` first plays patches until 129 that are not culled have taken every factor-buffer
slot once (patches 5 to 150). It plays the rest under reset pulses and then under resets of both
domains at random phases.

Six pulses on ``core_rst_n`` and six on ``apb_rst_n`` come first. Each lies between two rising
edges of its clock at a random phase, lasting from 10 ps (20 ps for ``apb_rst_n``) up to the next
rising edge less 12 ps (50 ps), so it reaches no synchronizer flop and must be ignored (*Tessellator
slice interface*, Resets). Each core pulse comes 0 to 20 edges after one more live patch is taken,
with that patch in flight. Four STATUS reads follow, and STATUS.CORE_WAIT must read 0 in each. The
patches in flight at the pulse must then leave whole, with their streams compared as usual, and 200
cycles with no beat or triangle before they have left fail the run. The APB pulses come
with CTRL.ENABLE cleared, so that CTRL holds a value other than its reset value. Each pulse falls at
a random phase around a CTRL read, which must return the held value, and a second read of CTRL must
return it too. ``patch_ready`` must stay low meanwhile, since a reset of the APB side would send the
core its reset control word with ENABLE set. The pulses fall inside the window in which the monitor
counts transfers at reset edges, and since the pins are high at every edge, no edge counts as one.

Core resets of 1 to 6 edges then come 0 to 30 edges after ``patch_ready`` is back, until the
patches run out, with the patch offer held across each of them. APB resets of 1 to 4 edges come 2
to 12 ``apb_clk`` edges apart, while reads of ID and CTRL and writes of 0x1 to CTRL run back to
back. The run makes 15 core resets and 24 APB resets. The monitor counts the edges at which a reset
acts with a patch offered (53) or an access in its access phase (64), and the transfers at those
edges. The run fails at the end of the phase if any transfer was made, or if no offer or no access
met such an edge. The resets drop 45 patches in flight, so their streams are not compared.

Runs on release 1.3
~~~~~~~~~~~~~~~~~~~

The copy for release 1.3 held release 1.2's sources with ECO 1's RTL and bench patches and ECO 2's
bench patch, and its bench was run by the sign-off configuration of release 1.3 (``--only bench``).
A failing check ends its run, so in further copies a scratch script switches the earlier checks
off. The output folders are under ``/var/cache``:

================================ ===============================================================
Output folder                    Checks switched off
================================ ===============================================================
``e2b-out-rel13``                none
``e2b-out-rel13-transfers``      ready before a reset edge, ready at once in ``test_mode``
``e2b-out-rel13-random``         as above, and the APB reset in ``test_mode``
``e2b-out-rel13-outcomes``       every ready check, and the failure at a transfer at a reset edge
``e2b-out-rel13-counts``         as above, the edges of the held transfers, the APB reset in
                                 ``test_mode``
``e2b-out-rel13-readdata``       as above, and the held writes
================================ ===============================================================

The other runs pass in every copy. Seed 2 of each reset run stops on the same check as seed 1. Each
new check stops its run with:

.. code-block:: text

   e2b-out-rel13 core_reset:             BENCH FAIL patch_ready high in the cycle before core_clk edge 13874, at which the core reset acts (core_rst_n sampled low at edge 13872)
   e2b-out-rel13 apb_reset:              BENCH FAIL apb_pready high while the APB reset is asserted
   e2b-out-rel13 ports:                  BENCH FAIL test_mode reset: patch_ready high after core_rst_n fell, expected low with the pin
   e2b-out-rel13-transfers core_reset:   BENCH FAIL patch 114 transferred at core_clk edge 13874, at which the core reset acts (core_rst_n sampled low at edge 13872)
   e2b-out-rel13-transfers apb_reset:    BENCH FAIL APB write of 000 completed at apb_clk edge 298, at which the APB reset acts (apb_rst_n sampled low at edge 296)
   e2b-out-rel13-transfers ports:        BENCH FAIL test_mode reset: apb_pready high after apb_rst_n fell, expected low with the pin
   e2b-out-rel13-random ports:           BENCH FAIL random resets: 3 patch transfer(s) and 4 APB access(es) completed at edges at which their reset acts, none allowed
   e2b-out-rel13-outcomes core_reset:    BENCH FAIL core reset acting at the offer edge of patch 114: patch taken at edge 13874, expected once after the reset, which acts at edges 13874 to 13876
   e2b-out-rel13-outcomes apb_reset:     BENCH FAIL APB reset acting 1 edge(s) after the setup edge of a CTRL write: completed at apb_clk edge 298 with pslverr 0, expected at edge 302
   e2b-out-rel13-outcomes ports:         BENCH FAIL test_mode reset: ID read held across the APB reset gave 7e550401, pslverr 0, at apb_clk edge 75, expected 7e550401 at edge 78, the second with the pin high
   e2b-out-rel13-counts core_reset:      BENCH FAIL core reset acting at the offer edge of patch 114: PATCHES read 0 after the release, expected 1
   e2b-out-rel13-counts apb_reset:       BENCH FAIL APB reset acting 1 edge(s) after the setup edge of a CTRL write: CTRL after the reset: read 00000001 from 000, expected 00000003 under mask 00000003
   e2b-out-rel13-readdata apb_reset:     BENCH FAIL APB reset acting 1 edge(s) after the setup edge of a CTRL read: read 00000002, expected 00000001

In ``apb_reset`` the check that ``apb_pready`` is low while the pin is low fails first. It fails in
the cycle after the setup edge of the write whose reset acts one edge later, because release 1.3
loads ``apb_pready`` at that edge, which is the second that samples the pin low. The ``test_mode``
change of the output-edge check can't fail on release 1.3, whose readies change only at clock
edges. The stream comparison of a held patch can't fail on its own either, because release 1.3
loses the patch instead of changing it.

These runs were made before the checks of the ready gates in ``test_mode`` and of the short pulses
were added. With them, the copy without switches (output folder ``e2c-out-rel13``) stops in
``core_reset`` and ``apb_reset`` as before, and ``ports`` now stops at the check of ``test_mode``
raised with the pins low, which comes before the ``test_mode`` reset:

.. code-block:: text

   e2c-out-rel13 ports: BENCH FAIL test_mode raised at 775173 ps, 0 core_clk edge(s) after core_rst_n fell: patch_ready 1, last changed at 367184 ps, expected low from 775173 ps

The ``test_mode`` pulse with both pins high passes on release 1.3, whose readies have no path from
``test_mode``.

Faults in the ready gates
~~~~~~~~~~~~~~~~~~~~~~~~~

Each fault was injected into a scratch copy of release 1.4, that is release 1.2's sources with both
ECOs' patches, and the bench was run by the sign-off configuration of release 1.4 (``--only bench``)
into the output folder ``e2b-out-fault-NAME``:

========= ============================================================ ==============================
Name      Fault                                                        Check that fails first
========= ============================================================ ==============================
meta      the readies gated by the first synchronizer flop, one edge   held offer and held access,
          early                                                        reset acting after the transfer
pin       the readies gated by the reset pins in ``func`` as well      output-edge check
sync      the readies gated by the second synchronizer flop, not by    ready at once in ``test_mode``
          the ``test_mode`` bypass
portonly  the ports gated, but ``accept`` and the APB write strobe     none
          read the ungated readies
========= ============================================================ ==============================

.. code-block:: text

   e2b-out-fault-meta core_reset:  BENCH FAIL core reset acting 1 edge(s) after the offer of patch 113: patch taken at edge 13624, expected at the offer edge 13556, before the reset
   e2b-out-fault-meta apb_reset:   BENCH FAIL APB reset acting 2 edge(s) after the setup edge of a CTRL write: completed at apb_clk edge 288 with pslverr 0, expected at edge 282
   e2b-out-fault-meta culls:       BENCH FAIL core reset 1 edge(s) after the accept of culled patch 176: patch_ready low in the cycle before the planned accept
   e2b-out-fault-pin core_reset:   BENCH FAIL  patch_ready changed at 7921582 ps, off the core_clk rising edge
   e2b-out-fault-pin ports:        BENCH FAIL APB outputs 000000002 changed to 000000000 at 2308028 ps, off the apb_clk rising edge
   e2b-out-fault-sync ports:       BENCH FAIL test_mode reset: patch_ready high after core_rst_n fell, expected low with the pin

The last fault passes every run. The gated and the ungated ready differ only in the cycle before an
edge at which the reset acts, and at that edge the synchronous reset takes priority in every flop
with a reset that an accept or a write loads. The flops without a reset that an accept loads (the
patch word and its ID, domain and mode) are loaded again when the held patch is taken after the
release. The gates on ``accept`` and on the write strobe therefore change nothing that the ports
show.

The checks of the ready gates in ``test_mode`` and of the short pulses were shown in the same way,
with the faults below (output folder ``e2c-out-fault-NAME``). Where an earlier check stops
``ports`` first, further copies switch it off, and their names add the checks switched off.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Name
     - Fault, or checks switched off
   * - coresync
     - ``patch_ready`` gated by the second synchronizer flop in ``test_mode`` too
   * - apbsync
     - ``apb_pready`` gated by the second synchronizer flop in ``test_mode`` too
   * - tmlow
     - ``patch_ready`` held low throughout ``test_mode``, instead of following ``core_rst_n``
   * - async
     - both synchronizers cleared asynchronously by their pin, so that a pulse resets the domain
   * - metaclear
     - the first flop of both synchronizers cleared asynchronously by its pin, so that a pulse
       between two edges reaches the second flop at the next edge and resets the domain at the edge
       after, with no port changing off an edge
   * - metaclear-gatepre
     - the check that both readies are still high with the pins low in ``func``, before
       ``test_mode`` rises
   * - metaclear-gatepre-gatecore
     - as above, and the check that ``patch_ready`` falls as ``test_mode`` rises
   * - metaclear-gatepre-gatecore-corewait
     - as above, and STATUS.CORE_WAIT after a core pulse
   * - apbmeta
     - ``metaclear`` in the APB synchronizer alone
   * - apbmeta-enable
     - ``patch_ready`` low while CTRL.ENABLE is 0
   * - apbmeta-enable-waits
     - as above, and the wait states of a register read
   * - apbmeta-enable-waits-ctrlafter
     - as above, and the CTRL read after an APB pulse

.. code-block:: text

   coresync:                                BENCH FAIL test_mode raised at 775173 ps, 0 core_clk edge(s) after core_rst_n fell: patch_ready 1, last changed at 367184 ps, expected low from 775173 ps
   apbsync:                                 BENCH FAIL test_mode raised at 775173 ps, in the access phase in which apb_rst_n fell: apb_pready 1, last changed at 773217 ps, expected low from 775173 ps
   tmlow:                                   BENCH FAIL test_mode high from 740904 to 741128 ps with both reset pins high: patch_ready last changed at 741128 ps, apb_pready at 733217 ps, expected both to stay high
   async:                                   BENCH FAIL APB outputs 1f9541006 changed to 1f9541004 at 773804 ps, off the apb_clk rising edge
   metaclear:                               BENCH FAIL patch_ready 0 apb_pready 1 with both pins low in func before either synchronized reset, both high expected
   metaclear-gatepre:                       BENCH FAIL test_mode raised at 956048 ps, 1 core_clk edge(s) after core_rst_n fell: patch_ready 0, last changed at 955616 ps, expected low from 956048 ps
   metaclear-gatepre-gatecore:              BENCH FAIL core_rst_n low for 247 ps between core_clk edges 2861 and 2862: STATUS.CORE_WAIT read 1 at apb_clk edge 276, expected 0 with no reset
   metaclear-gatepre-gatecore-corewait:     BENCH FAIL patch 148, in flight at the core_rst_n pulse at 2698574 ps, was dropped: no beat or triangle for 200 core_clk cycles
   apbmeta:                                 BENCH FAIL patch_ready high while CTRL.ENABLE is 0
   apbmeta-enable:                          BENCH FAIL read of 000 took 1 wait cycles, at most 0 expected
   apbmeta-enable-waits:                    BENCH FAIL apb_rst_n low for 6303 ps between apb_clk edges 356 and 357: CTRL: read 00000001 from 000, expected 00000000 under mask 00000003
   apbmeta-enable-waits-ctrlafter:          BENCH FAIL CTRL read 00000001 around an apb_rst_n pulse of 3517 ps between apb_clk edges 359 and 360, expected 00000000

All lines are from ``ports``. ``async`` and ``metaclear`` also fail the timed resets of
``core_reset``, ``apb_reset`` and ``culls`` as ``meta`` does, and ``apbmeta`` those of
``apb_reset``. ``async`` is caught by the output-edge check before any pulse, because ``apb_pready``
falls with the pin in ``func``. ``metaclear`` takes the readies low one edge early, which the check
before ``test_mode`` rises sees in the second case, where ``test_mode`` rises one edge after the
pin fell.

Pass on release 1.4
~~~~~~~~~~~~~~~~~~~

On release 1.4 with both bench patches (output folder ``e2c-out-patched``) lock, design and bench
pass, the bench 16 of 16 in 33 s with ``-j 4``, build included. The twelve runs simulate in 3.4 s
together, and none takes more than 0.81 s against its limit of 10 s. On release 1.3 with its own
bench (``e2b-out-rel13-base``) they take 3.1 s. The checks of the ready gates and the short pulses
lengthen ``ports`` from 5,840 cycles (``e2b-out-patched``) to 7,473 and leave the other runs as
they were. The changed runs take:

====================== ================ ================
Run                    Release 1.3,     Release 1.4,
                       its own bench    these checks
                       (cycles)         (cycles)
====================== ================ ================
core_reset, seed 1     15,310           16,625
core_reset, seed 2     15,098           16,434
apb_reset, seed 1      4,091            5,459
apb_reset, seed 2      4,144            5,522
ports                  3,433            7,473
====================== ================ ================

Ring bench
----------

``tests/tess_ring_tb.sv`` is a second bench of ``tessellator``, written from the specification and
the interface description for the ring buffer as one circular space of 512 words, in which a ring
slot holds a run of consecutive words and a single-point centre takes no slot.
``model/gen_ring_cases.py`` writes its cases into ``tests/ring_cases/`` from the model, and every
file says so in its first line. Regenerate them with ``python3 model/gen_ring_cases.py``. You select
a run with ``+test=NAME``. The bench takes ``+period_ns`` as the main bench does and ends with
``BENCH PASS`` or ``BENCH FAIL`` and the reason.

Each patch row carries the expected streams, ``W``, the slot count ``R'`` (``R`` less one for a
single-point centre), the ready pattern of its phase and the idle cycles that ``patch_valid`` stays
low before the patch is offered. Flags mark the patches that must be judged at ``L`` and the quads
whose pair (0, 1) must see an accept. The first patch of a phase can also carry a plan, which gives
the beats and accepts expected at a stall, a core reset to apply, the edge at which ``tri_ready`` is
released, or the triangle after which it drops. Any patch can also carry the edge after the accept
of the patch before it at which it must be accepted, up to two windows of edges, counted from its
own accept, at which ``point_ready`` is low, and the edge after its accept at which a core reset
acts. Every run checks these rules:

* both streams are exact, patch by patch in acceptance order
* every index of a triangle names a point whose beat left the point port at an earlier edge
* no triangle leaves at or before the edge that accepts its patch, found by the patch ID in the
  triangle word
* ``patch_ready`` is low at the two edges after every accept, at the five edges after the accept of
  a tri or quad patch that is not culled, and at the six edges after the accept of an isoline that
  is not culled (*Transfers at the ports* in the interface description)
* with ``point_ready`` high from the accept to the first beat, that beat is taken 28 edges after the
  accept (``L`` = 27)
* with ``point_ready`` high from the accept to the last beat, the last beat is at most ``W`` - 1
  edges after the first, whenever the ``R'`` of the patch and of every patch in flight at its accept
  (counted until its last triangle is taken) add up to at most eight
* a beat or triangle offered and not taken stays at the port unchanged, and the data outputs of a
  port keep their value while its valid is low, also through a core reset
* ``patch_ready``, ``point_valid`` and ``tri_valid`` are low from the third edge after
  ``core_rst_n`` is sampled low until release takes effect at the third edge after it rises
* the counters, read through a snapshot at the end, equal the transfers since the last core reset
* every patch that the cases mark for it was judged at ``L``
* a patch given an accept edge is accepted exactly at that edge after the patch before it, the first
  edge at which the acceptance rule lets ``patch_ready`` be high

The accept edges and the walker check both take the ``W`` of the specification, which counts an
exact power of two from 2 to 32 one class lower, so a tri with every factor at 2 has ``W`` = 4. The
main bench's ``W`` does not lower such factors, so its walker check is the looser of the two. On the
RTL of commit ``d9fa8e6`` the smallest margin against ``W`` was 0 in every run that judges a patch.
The ``centre`` run judges none, because its ready patterns drop ``point_ready`` at each single-point
centre, and a drop marks every patch still at the port.

A watchdog stops a run after 4,000 cycles without a transfer while work is outstanding, and another
stops it when it exceeds its cycle budget.

================ =====================================================================================
Run              Covers
================ =====================================================================================
``wrap``         190 patches whose slot-taking rings all have an odd number of beats, 4,101
                 ring-buffer words in all, so that rings start at odd addresses and the write address
                 passes 511 eight times. They run back to back with both ports ready, then with random
                 backpressure on both ports, then with long ``tri_ready`` holds and rings of 63 words.
``full``         Four groups from an empty pipe, each led by a quad with edges at 64 and inside 2
                 whose first pair the stitcher can't finish. ``tri_ready`` is held low until neither a
                 beat nor an accept has come for 200 cycles, and the walker must then have stopped
                 exactly where the eighth slot is taken. That is after 520 beats and eight accepts for
                 ten such quads, after 330 beats and five accepts when quads with inside 4 follow (at
                 ring 1 of the fifth patch), and after 309 beats and six accepts for a mix whose
                 three-line isoline finds a slot for its first line only. The fourth group repeats the
                 first with random ``point_ready``.
``reset``        Twelve streams cut by a core reset, each followed by an exact stream whose first
                 patch is offered in the first cycle after the pin rises. The resets last 1 to 5
                 cycles and come a few beats before a ring starts, after the walker has stopped with
                 ``tri_ready`` held low, or while a single-point centre waits at the point port. One
                 reset lasts 120 cycles, and STATUS.CORE_WAIT must read 1 during it. The counters are
                 read after every exact stream.
``bound``        Back-to-back streams of 40 quads and 40 tris with every factor at 2, 16 of each with
                 every factor at 3, and 40 mixed, then culled patches between small ones, single-point
                 centres of every size, and quads with edges at 64 and inside 2 and isolines whose
                 ``W`` equals their beats. Then come 24 groups of a small patch, an isoline of four
                 lines of one, three or five beats, and a quad with every factor at 2, with
                 ``tri_ready`` low until 4 to 27 edges after the isoline's accept, and last mixed
                 patches under random ``tri_ready``.
``centre``       220 patches, most of them with a single-point centre. ``point_ready`` drops for 1 to
                 20 cycles whenever a centre beat is at the port, under random ``tri_ready``, random
                 backpressure on both ports and long ``tri_ready`` holds.
``freed_record`` A quad with every factor at 4 (integer) and 24 quads with every factor at 2.
                 ``tri_ready`` goes low for 300 cycles from the edge after the last triangle of the
                 first quad's pair (0, 1). That quad has freed slots 0 and 1 by then, so the quads
                 behind take them again before its centre pair, whose triangles must name index 24.
                 When ``tri_ready`` returns, the run must show at least 31 beats, nine accepts and
                 nine centre beats that no triangle names yet. A tri at 4 and 24 tris at 2 follow in
                 the same way.
``idle_gap``     Two rounds of six patches cut by a core reset of one or two cycles, eight quads with
                 every factor at 2 offered from the first cycle after the reset, so that they take
                 slots 0 to 7, and then, after 200 cycles with ``patch_valid`` low from the eighth
                 accept, 24 small patches that take slot 0 again. The first three of those are also
                 quads at 2, whose stale words would look like their own.
``pair01``       24 groups from an empty pipe. Each starts with a quad whose ring 0 has an even number
                 of words (edges at 8 or 16, at least three inner rings, integer or pow2) and goes on
                 with four to six quads and tris at 2. A later patch must be accepted between the
                 first and the last triangle of each quad's pair (0, 1) at the port, and every patch
                 must be judged at ``L``.
``centre_lead``  The quad at 4 of ``freed_record`` and eight quads at 2 behind it, with ``tri_ready``
                 low for 300 cycles from the end of its pair (0, 1). When it returns, all nine centre
                 beats must have left the point port with no triangle naming them, so the centre beats
                 lead the centre pairs by nine. The run must then drain without a watchdog stop, and
                 40 small patches with centre drops follow.
``tri_window``   96 groups, each after 100 idle cycles from an empty pipe: one of four small patches,
                 an isoline of four lines of one or three beats whose ``W`` equals its beats, and a
                 quad with every factor at 2 right behind it. ``tri_ready`` is low from before the
                 small patch until 4, 6 and so on to 26 edges after the isoline's accept, for each of
                 the eight pairs of a small patch and a line length. Every quad behind an isoline must
                 be judged at ``L``. The isolines stay in the ``W`` check, because the ring buffer
                 never holds the walker.
``port_margin``  The review's case first, at the accepts that the present limit allows. Quads Y and
                 Z with every edge at 32 and both insides at 2 (``W`` = 33) and a quad A at 2 follow
                 one another, Z and A must be accepted 35 edges after the patch before them, and
                 ``point_ready`` is low at edge 34 after Y's accept and at edges 4 and 34 after Z's.
                 The last wait before each accept is then not yet in the owed count, Z's bounds are
                 counted in a held cycle, and A must be judged at ``L``. Then come 144 groups, each
                 from an empty pipe: a patch Z and a quad A at 2 offered right behind it. Z is a quad
                 with edges at 64 and insides at 2, a quad with edges at 32 and insides at 6 (four
                 rings), or a tri at 2 behind a quad like Y, whose beats then wait at the port.
                 ``point_ready`` is low in one window of 1 to 16, 20, 24 and so on to 40 edges, which
                 starts 3, 2, 1 or 0 edges before the first accept of A that the rule allows with
                 nothing held. Windows of three edges or more start only at the first two of these,
                 because a later one covers A's accept.
``culled_lead``  Four groups from an empty pipe: a tri with every factor at 2, a culled patch right
                 behind it and a patch B right behind that. The culled patch is a quad with a NaN
                 factor, a tri with inside -0.0, a patch of domain 3 and an isoline with density -1.
                 B is a tri, a quad, an isoline or a quad with insides 3 and 5. The culled patch must
                 be accepted 6 edges after the tri and B 3 edges after the culled patch, so that the
                 tri's lead holds B back by no cycle. The tri and B must be judged at ``L``.
``reset_points`` A tri, a quad and an isoline from an empty pipe, each cut by a core reset that acts
                 at edge 2, 3, 18, 21, 24 or 30 after its accept: in the factor sequence, at the
                 factor-buffer read, at the ring-0 descriptor, at ring setup's last descriptor of the
                 tri, and with beats at the port. The pin is first sampled low two edges before the
                 reset acts and stays low for three or five cycles, so that it rises only after the
                 reset has acted, and the reset must act at the planned edge. Two patches follow from
                 the first cycle after the pin rises, so the first is taken in the first cycle that
                 ``patch_ready`` is high. Both must be judged at ``L``, and the counters are read
                 after each pair.
``small_lead``   96 groups: a quad Y with edges at 32, a small patch S at the first accept that Y
                 allows while Y's beats still leave the port, and a quad A at 2 offered at once. S is
                 a quad or a tri with every factor at 2, an isoline of two lines or a quad with
                 insides 3 and 2. ``point_ready`` is low in one window of 1 to 4 edges that starts 1
                 to 6 edges after S's accept, so that S's lead counts down later than its owed
                 count allows for a quad. The run is there for the lead check below; A is not judged
                 at ``L``, since a window can reach past its accept.
``late_ring``    110 groups, each from an empty pipe: an isoline of four lines of five or nine beats
                 whose ``W`` equals its beats, and a tri of three rings or more offered right behind
                 it, which must be accepted at the first edge that the isoline allows.
                 ``point_ready`` is low in one window of 16 or 24 edges that starts 1, 3, 5 or 7 edges
                 after the tri's accept (behind the lines of nine beats only 24 edges, from 1 or 3).
                 The walker is then held with the isoline's last two lines in the descriptor queue
                 from the tri's factor-buffer read until ring setup has formed the tri's ring-1
                 values, so the tri's ring 0 is queued after them. For eight of the eleven tris the
                 low halves of two thirds of ``s`` and of ``h`` carry into ``t`` of ring 2, for three
                 they do not, and for every one a wrong carry there moves a point at the port.
``centre_cache`` A quad with every factor at 3, a tri (ID 0x00F1) with edges 4, 1 and 1 and inside 4,
                 whose rings 0 and 1 take slots and whose ring 2 is a single-point centre (index 12),
                 and a quad with edges 1 and insides 2 and 3, each offered as soon as the one before
                 is taken, with both readies high. The tri must be accepted 8 edges and the second
                 quad 16 edges after the patch before it. The tri's last triangle closes its centre
                 pair and must be (11, 6, 12), which needs ring 1 of the tri and ring 1 of the next
                 quad in different index-cache macros.
================ =====================================================================================

Every run also checks the lead of a small patch (*Tessellator slice specification*, Acceptance,
condition 3): at the first accept after a live patch of at most two rings, that patch's lead, 21 at
its accept and one less in every cycle that is not held, must be 16 or less after the count-down of
the cycle before. The bench sees one cause of a held cycle, a beat that waits at the point port,
which the block counts one cycle after the wait (Owed count). Its count of cycles that are not held
is therefore at least the block's and the lead that it derives at most the block's, so the check
cannot fail on a block that keeps the rule. It passes in every run on the RTL of commit ``3ba3a73``
(287 accepts checked in ``small_lead``). A first version that counted the wait in its own cycle
failed ``centre``, ``port_margin`` and ``small_lead`` on that RTL, which the specification's
register at the east edge explains. On scratch copies of that RTL with ``setup_free`` held at 1, or
with ``setup_watch`` held at 0 (mutants 8 and 106 of the command's set, which the main bench
caught only once it had the same check), the check failed in ``centre`` and ``port_margin``, and
for the second also in ``small_lead``.

In ``freed_record`` and ``centre_lead`` the stitcher can run ahead of the triangle port by the
triangles that its output path holds, which the interface does not state, so the beats, accepts and
centre beats expected when ``tri_ready`` returns are minimums. The quad phases stop exactly there,
and the tri phase of ``freed_record`` stops one patch beyond them (33 beats, ten accepts and ten
centre beats). In ``pair01`` beats of a later patch also left the point port during every pair
(0, 1), so the walker was writing while the pair was stitched.

Each run logs how many first beats were judged at ``L``, how many patches were judged against ``W``
and the smallest margin, the closest accepts after a live tri or quad, after a live isoline and after
a culled patch, and the closest edge from a centre beat to the first triangle that names it. Every
run takes well under a second, and on the RTL of commit ``f0347af`` all thirteen took about 2.3 s
together. ``small_lead`` was added later, after mutants 8 and 106 survived, and ``late_ring``
(0.7 s) after survivor 2 (see Mutants). ``late_ring`` also logs the edges from each tri's accept to
its first beat, 37 to 48 on the RTL of commit ``76a5c92``, against 28 with ``point_ready`` high.

``port_margin`` also logs where each window ended, counted in edges from A's accept. On the RTL of
commit ``f0347af`` the groups came out as follows, and every A whose window ended before its accept
was judged at ``L``:

=============================== ====== ====== ==== ==== ==== ==== ===========
Window end, edge of A's accept  -5     -4     -3   -2   -1   0    1 or later
=============================== ====== ====== ==== ==== ==== ==== ===========
Groups                          60     66     6    0    4    6    3
Judged at ``L``                 60     66     6    0    4    0    0
Walker held at the window end   36     36     0    0    0    0    0
=============================== ====== ====== ==== ==== ==== ==== ===========

No window ends at edge -2, because its last wait is counted in the cycle before the accept, and in a
held cycle the owed count passes only at 19. Only a single-edge window ends at -1, for the same
reason. On this RTL a window of three edges or more ended at -4 or earlier, because the walker
stayed held one cycle after ``point_ready`` returned and that cycle is counted as well (see *Owed
count* in the specification). The walker counts as held by the full point FIFO at the window's end
when the window is longer than ten edges and more than ten beats of the patch at the port are left,
because the path from the walker's issue to the port register holds at most ten beats. Those windows
ended four or five edges before A's accept. The run fails unless it judges an A behind a window end
at -3 and at -1, has a window end at 0, and judges an A within four edges of a window that ends with
the walker held.

Every check failed once on a scratch copy of the cases or of the bench with a wrong expected value:
a point lane or a triangle index off by one, every ``W`` one lower, a stall one beat later or one
accept earlier, a last patch one beat short, ``L`` = 26, the two-edge and seven-edge rules one edge
longer, the earlier-edge rule one point stricter, the reset rule one edge earlier, an offer taken as
held whatever ``tri_ready`` or ``point_ready`` did, one point more in the counters, CORE_WAIT
expected at 0, and both watchdogs at limits below the run. The checks of the last five runs failed
the same way. The five-edge and six-edge rules failed when set one edge above what the RTL gives
(nine edges in ``bound``, eight in ``tri_window``), and the triangle rule failed with each accept
taken as 60 edges later. The marked-patch rule failed when ``point_ready`` dropped for one cycle
after the accept of the first marked quad of ``tri_window``, and ``tri_window`` also failed with
``L`` = 26. Each of the three minimums at the release of ``centre_lead`` failed when raised by one,
and ``freed_record`` failed with the drop planned after a triangle that the patch does not have. The
pair rule failed with the first pair (0, 1) of ``pair01`` cut to 20 triangles, and ``freed_record``
failed when the first centre triangle of its quad at 4 named index 8, the review's failing case. The
three newest runs failed with ``L`` = 26. The accept rule failed with Z of the review's case
expected at 34 edges, the edge that a limit of 22 would allow, and with B of ``culled_lead``
expected at 4. ``port_margin`` failed with the windows started only one edge or less before A's
first accept (no judged window end at -3), with the held rule at 40 beats, and with the review's
last drop lengthened to A's accept, when A was no longer judged. ``reset_points`` failed with the
pin driven one edge late, when the reset acted at edge 3 against 2, and with one point lane of the
first patch after a reset off by one. ``late_ring`` failed on a scratch copy of the RTL whose ring
setup inverts ``ring_carry`` as it queues a tri's ring 0 (survivor 2), at the first tri, whose
beat 8 came with two coordinates one unit low. A copy of the bench that logs a mismatch instead of
stopping found a wrong point in every one of the 110 tris there.

The slot counts and the stall points hold only where a centre takes no slot. On the RTL of commit
``9f765ab``, in which every ring takes a slot of 64 fixed words, ``full`` stops after 260 beats and
four accepts, and ``bound`` and ``centre`` fail the ``W`` check at a patch whose centre waits for a
slot. ``reset`` fails there at its first reset, because the triangle port shows the next triangle,
with ``tri_valid`` low, after the edge at which the reset acts, when a triangle was taken at that
edge.

``centre_cache`` fails on release 3.0's RTL at both periods, where the stitcher took the cache macro
from the ring slot, with ``BENCH FAIL patch 1 (id 00f1) triangle 17 of 18: expected
00f1000c0006000b last 1, got 00f1000c0004000b last 1``, and passes on the RTL of release 3.1.

Control word after resets
-------------------------

``tests/tess_ctrl_tb.sv`` is a third bench of ``tessellator``, which sign-off runs beside the other
two. It writes CTRL = 0x3 twice (``+test=both_resets_cw1``, so that the control toggle is 1) or once
(``+test=both_resets_cw0``) and checks that a patch after the writes is wound with CW 1. With the
block idle it drops ``core_rst_n`` and ``apb_rst_n`` in the same instant, a quarter cycle after a
``core_clk`` edge, releases ``core_rst_n`` after 4 to 6 ``core_clk`` edges and ``apb_rst_n`` after 8
to 10 ``apb_clk`` cycles, as ``+seed`` draws them, and offers six tris with every factor at 3.0 from
the core's release on, with both readies high. Every point beat and every triangle must equal the
model's CW 0 stream, and CTRL must read 0x1 after the APB reset and at the end.

On release 3.0's RTL ``both_resets_cw1`` fails at seeds 1 to 30 at both periods, with four to six
patches wound CW 1, for example ``BENCH FAIL patches 0 1 2 3 of 6 wound CW 1 after both resets, CTRL
holds its reset value (CW 0)`` (seed 1, 943 ps), and ``both_resets_cw0`` passes there. Both pass at
seeds 1 to 30 at both periods on the RTL of release 3.1, where no patch is taken until the core sees
``apb_rst_n`` high. In both runs ``patch_ready`` must then rise 6 or 7 ``core_clk`` edges after
``apb_rst_n`` rises, counted to the falling edge at which the bench samples it (the reset value at
the fifth or sixth edge, the ready register one edge later); the RTL gives 6 at both periods.

``+test=pulse_write_0`` and ``+test=pulse_write_3`` hold ``apb_rst_n`` low for 8 ``apb_clk`` edges,
set up a CTRL write of 0x0 or 0x3 in the first cycle after the reset, so that it completes one edge
after the toggle that ends the reset, and then pulse ``apb_rst_n`` low from 50 ps after that edge to
50 ps before the next, spanning no edge. The seed moves the clocks' phase in twentieths of the core
period. With 0x0, ``patch_ready`` must stay low for 300 cycles with a patch offered and CTRL must
read 0x0. With 0x3 every one of six tris must be wound CW 1 and CTRL must read 0x3. Both fail at 17
of 20 seeds at 943 ps and 18 of 20 at 833 ps on the first form of the mend (commit ``92c6dd4``), for
example ``BENCH FAIL patch_ready 1 in cycle 0 of the offer, after CTRL = 00000000 was written across
the pulse``, and pass seeds 1 to 20 at both periods on release 3.1. The expected triangles and beats
are typed into the bench from the model, so a change of the model does not reach them.

Figures
-------

The whole sign-off runs ``release-1.1`` (``make signoff`` on a clean clone of commit ``f43ce41``),
``release-1.2`` (the same on ``c87cd60``, RTL of ``3ba3a73``), ``release-1.2b`` (the same on
``45d6712``) and ``release-1.2d`` (the same on ``b6c800f``, the sources of ``45d6712`` with the bench
at the new slot rule) gave these bench figures. The rate figures were goals up to run
``release-1.2b`` (at least the ideal block's rate) and are no longer. The group ends, which replaced
them as goals, come from run ``release-1.2d``; for release 1.1 and ``release-1.2b`` they come from
bench run ``+test=quad64`` of commit ``c742950`` on those RTLs, and the RTL of ``release-1.2`` was not
run with it. Coverage and mutants of runs ``release-1.2`` and ``release-1.2b`` come from scratch copies
without ``+test=tri_stall`` (see Mutants), since the runs' own checks stopped at that run: of
``a9b7fba`` and of ``1e00450``. The bench of that time alone caught 24 of 30 and 19 of 20 on both. In
run ``release-1.2d`` the main bench alone caught 26 of 30 and 20 of 20.

=========================== ========= ============ ============ ============ ============
Figure                      Goal      release-1.1  release-1.2  release-1.2b release-1.2d
=========================== ========= ============ ============ ============ ============
quad64_cycles               <= 8,400  8,295        8,295        8,295        8,295
first_point_latency         <= 30     28           28           28           28
spread of the latency       0         0            0            0            0
point_rate                  >= 4.0    4.000        4.000        4.000        4.000
small_quad_rate_x1000                 802          929          929          929
small_tri_rate_x1000                  611          857          857          857
small_quad3_rate_x1000                963          958          958          958
small_tri3_rate_x1000                 927          925          925          925
one_word_inner_rate_x1000             869          882          882          882
small_quad_end_cycles       <= 551    638          not run      551          551
small_tri_end_cycles        <= 935    1,229        not run      935          935
small_quad3_end_cycles      <= 2,091  2,389        not run      2,087        2,087
small_tri3_end_cycles       <= 2,939  3,221        not run      2,919        2,919
one_word_inner_end_cycles   <= 3,338  3,628        not run      3,319        3,319
factor_buffer_patches_max             3 (1 in the  3 (1 in the  3 (1 in the  3 (1 in the
                                      workload     workload     workload     workload
                                      run)         run)         run)         run)
lines and branches covered  90%       100% and     100% and     100% and     100% and
                                      99.8%        99.8%        99.8%        99.8%
mutants caught              26 of 30  26 of 30     25 of 30     26 of 30     26 of 30
control mutants caught      14 of 20  20 of 20     20 of 20     20 of 20     20 of 20
=========================== ========= ============ ============ ============ ============

Releases 1.3 and 1.4 were signed off as the configurations ``tessellator_eco1`` and
``tessellator_eco2`` (at tag ``release-1.4``), whose bench ran from a copy of release 1.2's sources
with the ECOs' patches applied. In run ``release-1.3`` (``make signoff`` on a clean clone of
``79ea3c8``) and in run ``eco2-c`` each passed the bench 16 of 16 and gate-level simulation 24 of 24
on its patched RTL synthesized again and on its final netlist. Both runs reached 100.0% of lines
(1,537 of 1,537) and 99.8% of branches (658 of 659), and the main bench alone caught 26 of 30
mutants (86.7%) and 20 of 20 in control logic, with survivors 0, 14, 17 and 21 as in release 1.2.
Run ``release-1.4`` gave SIGNOFF PASS at both configurations again.

Release 2.0 holds the changes of both ECOs in its own RTL and its bench holds their checks, so it is
signed off with the project's own configuration. Run ``release-2.0`` (``make signoff`` on a clean
clone of ``b111ca1``, built in full from synthesis) passed the bench 16 of 16 and gate-level
simulation 24 of 24 on the synthesized and the final netlist. It failed one check, ``rebuilt``,
which compared its views with the committed views of release 1.2. With the run's views committed,
``signoff run --release`` on the run's databases gave SIGNOFF PASS. Every bench figure of the run
equals that of run ``release-1.2d`` in the table above. Coverage and mutants, all of them by the
main bench alone, were:

=========================== =========================
Figure                      Run ``release-2.0``
=========================== =========================
lines covered               100.0% (1,538 of 1,538)
branches covered            99.7% (655 of 657)
mutants caught              26 of 30 (86.7%)
control mutants caught      20 of 20
=========================== =========================

The survivors are mutants 0, 14, 17 and 21, the same four as in release 1.2 (see Mutants). Two
branches were not reached. One is the arm of ``rtl/tess_ring_buffer.sv`` line 109 that takes the
written count as the available count when it is the lower, which release 1.4 did not reach either.
The other is new in release 2.0. It is the arm of ``rtl/tess_core_regs.sv`` line 109 in which the
PATCHES counter is clocked without an accept. The counters' clock gate opens only in reset, on an
accept or on a cull, and a cull always comes with its accept, so this arm can't be reached.

Run ``release-3.1`` (``make signoff`` on a clean clone of ``0c7123f``, with the release runs of both
configurations on its databases at ``bf25d33``) passed the locked bench 16 of 16 and gate-level simulation 24 of 24
at 943 ps and at 833 ps, with the bench figures of run ``release-2.0`` (quad-64 8,295 cycles, first
point 28 cycles, group ends 551, 935, 2,087, 2,919 and 3,319). By the main bench alone:

=========================== ========================= =========================
Figure                      ``tessellator`` (943 ps)  ``tessellator_1g2`` (833 ps)
=========================== ========================= =========================
lines covered               100.0% (1,545 of 1,545)   100.0% (1,545 of 1,545)
branches covered            99.7% (657 of 659)        99.7% (657 of 659)
mutants caught              26 of 30 (86.7%)          26 of 30 (86.7%)
control mutants caught      20 of 20                  20 of 20
=========================== ========================= =========================

The two branches not reached are those above, now at line 146 of ``rtl/tess_core_regs.sv``. The
survivors are 0, 14, 17 and 21. Both release runs gave SIGNOFF PASS
(``runs/release-3.1/release-signed.txt``).

Four-state check
----------------

``scripts/xcheck.sh`` runs ``tb/tess_xcheck_tb.sv`` in Icarus on the RTL. Every flop starts unknown,
both resets are held for eight ``apb_clk`` cycles, and ``patch_ready``, ``point_valid``,
``tri_valid``, ``apb_pready`` and ``apb_pslverr`` must be known while the synchronized resets act
and for 200 cycles after release. One quad patch with every factor at 2.0 must then give 9 points
and 8 triangles with known control bits. It passes on the RTL, and it failed with ten errors on a
copy of the RTL whose ``tri_valid`` kept no reset.

``scripts/xcheck.sh --netlist FILE`` runs the same bench on a gate-level netlist (a ``.v`` file, or a
stage database whose netlist it writes first) with ``scan_en`` and ``test_mode`` low. The kit's cell
models exist only for RVT, so a run-time copy of the netlist maps every cell to its RVT twin, and a
run-time copy of the flop models gives each output 10 ps of delay so that a flop behind a clock gate
cannot take its neighbour's new value on the same edge. It passes on the stitched placement and on the
clock-tree database, and it failed with 611 errors on a copy of the placed netlist whose core reset
synchronizer had its data input cut. ``make check-xcheck-netlist`` runs it on the final database.

Power-up check
--------------

``scripts/powerup_check.sh`` runs ``tests/tess_powerup_tb.sv`` in Icarus on the RTL at both periods,
from six start states of the flops that have no reset: all unknown, and five chosen states of the
APB side and of the core's register block (a toggle pending with CW 1, an unknown held word, ENABLE
0 sent, a repeat pending with CW 1, and a held word of CW 1). Both resets are low from power-up.
``core_rst_n`` rises after three ``core_clk`` edges and ``apb_rst_n`` after eight ``apb_clk``
cycles, and six tris with every factor at 3.0 are offered. ``patch_ready``, ``point_valid`` and
``tri_valid`` must be known at every ``core_clk`` edge from the one at which the core reset acts,
and ``apb_pready`` from the second ``apb_clk`` edge, where the APB side's synchronized reset gates
it. Every patch must be wound CW 0. A folder given as its argument replaces ``rtl/``. On release
3.0's RTL 8 of the 12 runs fail: three start states wind four to six patches CW 1 at each period,
and from the unknown held word ``patch_ready`` is unknown from about 27 ns on. The all-unknown start
and ENABLE 0 pass there, because RTL simulation takes an unknown condition as false, and ENABLE 0
only delays the first accept. All 12 runs pass on the RTL of release 3.1. The check stops with a
message under Icarus 12, which leaves the kit's clock-gate output undriven, so use Icarus 13.

Scan shift
----------

``scripts/scan_shift.sh`` (``make check-scan``) checks the eight chains of a netlist. It first
traces each chain from ``scan_out[i]`` back through buffers and inverters to ``scan_in[i]``, and
fails on a chain that reaches any other cell, loops, shares a flop, or has a flop whose clock is not
its chain's (``core_clk`` for 0 to 6, ``apb_clk`` for 7), and on any scan flop left out of every
chain. It then shifts a pseudo-random sequence of twice the longest chain into all eight chains at
once in Icarus, with ``scan_en`` and ``test_mode`` high and both clocks at 10 ns, and checks that
every ``scan_out[i]`` returns the sequence exactly one chain length later, with the polarity that the
chain's inversions give (``SDFH`` has only ``QN``). An unknown bit fails. The run takes about ten
minutes, most of it in the zero-delay simulation of the arithmetic.

On the stitched placement all 12,331 scan flops lie in the chains, and 8 of 8 chains pass:

======= ============= ========
Chain   Clock         Flops
======= ============= ========
0 to 6  ``core_clk``  1,735 to 1,738
7       ``apb_clk``   180
======= ============= ========

It failed on two copies of that netlist that change one flop of chain 3: with its scan input tied low
the trace stopped after 838 flops, and with its scan enable tied low the simulation read 1,754 unknown
bits. The simulation has no delays, so it says nothing about hold in shift, which the sign-off timing
run in the shift mode judges.

Gate-level simulation
---------------------

The sign-off check ``gatesim`` runs all twelve bench runs on the synthesized netlist and on the
final netlist, from three random starts and from all ones. On the stitched placement, with the scan
multiplexers held by ``scan_en``, it passed 24 of 24. Coverage and mutants run in CI. On the
word-allocated ring buffer the bench of release 1.1 failed ``+test=tri_stall`` on both netlists
(run ``release-1.2b``), as on the RTL. The bench at the present slot rule then passed 24 of 24 on
the synthesized and the final netlist of that run, and the pending row of ``gatesim`` was removed.
The bench of commit ``737f945``, whose slot-wait phase walks single-point centres, passed 24 of 24
on the same two netlists (``signoff run signoff/tessellator.toml --only bench,gatesim,goals,placement
-j 6`` in a clone of ``7eafd4c`` on that run's database, 3 min 13 s for ``gatesim``). Run ``release-1.2d``, the
``make signoff`` of release 1.2, passed 24 of 24, and so did run ``release-2.0``, the ``make
signoff`` of release 2.0 (see Figures).

Mutants
-------

``signoff run signoff/tessellator.toml --only design,bench,mutants`` on the RTL of the present
acceptance rule caught 26 of the 30 mutants drawn over all modules (26 are needed) and 20 of the 20
in control logic. The same draw on the bench before the cases of the walker bound caught 25 and 20.
The pairs of tris with one-segment edges in ``+test=point_stall`` catch the mutant that lowers
``lg(n + 1)`` of a tri's ``W`` (inside 5 to 7 lose up to 12 cycles of the bound), because the second
patch is then accepted while the walker is still on the first and shows its first beat late. Three
of the four survivors are still not caught:

============================== ==================================================================
Survivor                       Why no test sees it
============================== ==================================================================
stitcher ``word_span`` bit     a forward read always starts at position 0 or 1 modulo 4, where the
                               bit is 1 anyway
index-cache chip enable on     adds reads whose data is never registered
``scan_en`` stuck at 0         ``scan_en`` equals ``test_mode`` in both defined modes
============================== ==================================================================

The fourth, ring setup's ``ring_carry`` inverted when a tri's ring 0 is queued, changes ring 2 and
later of a tri only when that ring 0 is queued after its ring-1 values are formed, because the
ring-1 values load the register again. With the read in cycle 18, ring setup loads them in cycle 23,
two cycles after ring 0 is normally queued, so ring 0 comes after them only while the two-entry
descriptor queue stays full in cycles 21 to 23. The isoline cases of ``+test=point_stall`` never
held the walker there. The ring bench's ``late_ring`` run does, behind isoline lines of five or nine
beats, and a scratch copy of the RTL that printed every tri ring 0 queued after its ring-1 values
showed it in all 110 groups. The run catches this survivor. The reading in which ``ring_carry`` is
inverted where ring 2 and later add it fails ``+test=domains`` of the locked bench and does not
survive.

On commit ``737f945``, ``signoff run signoff/tessellator.toml --only bench,coverage,mutants -j 6``
passed all three checks. The bench passed 16 of 16 runs, whose simulation took 3.8 s together.
Coverage reached 100.0% of lines (1,539 of 1,539) and 99.8% of branches (658 of 659, not
``rtl/tess_ring_buffer.sv:95``). The mutants check caught 26 of 30 and 20 of 20 in control logic,
all of them by the main bench alone, with survivors 0, 14, 17 and 21 as above.

Coverage reached the 90% bars for lines and branches on the first run.

On the RTL of release 1.2's candidate the check stops at the failing locked run. It was therefore run
on a scratch copy of commit ``a9b7fba`` whose bench list leaves out ``+test=tri_stall``, with the ring
bench as the extra bench (``signoff run signoff/tessellator.toml --only coverage,mutants -j 2``,
9 min 39 s). Coverage passed, 100.0% of lines and 99.8% of branches by the locked bench alone. The
mutants check caught 25 of 30 (83.3%, below the bar of 85%) and 20 of 20 in control logic; by the
locked bench alone 24 of 30 and 19 of 20. Survivors 2, 14, 17 and 21 are the four above. Mutants 8
(``setup_free`` held at 1) and 106 (``setup_watch`` held at 0), on the lead limit of a small patch,
survived the first such run, before the ring bench had its lead check, and are caught by that
check only. Survivor 0 is new:

============================== ==================================================================
Survivor                       Why no test sees it
============================== ==================================================================
stitcher ``held_domain`` bit 1 held at 0 in the cycle that takes a carried single-point centre. Only a
at 0                           tri or quad ring carries a centre, and both have bit 1 at 0, so no
                               reachable state changes. The command did not prove it equivalent
============================== ==================================================================

The ring bench's ``late_ring`` run, added since, catches survivor 2. The same check on a scratch
copy of the sources with that run, whose bench list again leaves out ``+test=tri_stall``
(``signoff run signoff/tessellator.toml --only mutants -j 4``, 4 min 29 s), caught 26 of 30 (86.7%
against the bar of 85%) and 20 of 20 in control logic, mutant 2 by ``late_ring``. The four
survivors left, 0, 14, 17 and 21, change no reachable state or need ``scan_en`` and ``test_mode``
apart, which no mode has. The locked bench alone, which is what counts at a release, still catches
24 of 30 (80.0%). On commit ``1e00450`` (the RTL of run ``release-1.2b``, whose holding registers
load by enable) the same check on a like scratch copy, ``--only coverage,mutants -j 6``, drew the
same mutants and gave the same figures: 26 of 30 and 20 of 20, 24 and 19 by the locked bench alone,
and 100.0% of lines and 99.8% of branches.

With the lead check and the late-ring groups of ``+test=point_stall`` the main bench catches
mutants 2, 8 and 106 itself, and with the slot-wait phase of ``+test=tri_stall`` built for the
present rule every bench run passes, so the checks run on the project's own configuration again.
``signoff run signoff/tessellator.toml --only coverage,mutants -j 6`` on commit ``a26bd90`` (3 min
31 s) drew the same mutants as before. The check counts the ring bench as well, but every mutant
was caught by a run of the main bench, and the check's own figures for the main bench alone, which
bind at a release, equal its totals. A scratch copy of the configuration without the ring bench
(3 min 22 s) gave the same verdict for every mutant:

================================= ========================= ============================
Figure                            ``1e00450``, main bench   ``a26bd90``, main bench
================================= ========================= ============================
mutants caught                    24 of 30                  26 of 30 (86.7%)
control mutants caught            19 of 20                  20 of 20
lines covered                     100.0%                    100.0% (1,539 of 1,539)
branches covered                  99.8%                     99.8% (658 of 659)
================================= ========================= ============================

Mutants 2 (ring setup's ``ring_carry``), 8 (``setup_free``) and 106 (``setup_watch``) are caught by
``+test=point_stall``. The survivors are 0, 14, 17 and 21 of the tables above. On that commit the
one branch not reached was the arm of ``rtl/tess_ring_buffer.sv`` line 95 that takes the written
count when it is below the sent count. Release 2.0's two unreached branches are given under
Figures.

On release 3.1's RTL the new synchronizer of ``apb_rst_n`` in the core draws mutant 20, which cuts
it from four flops to two. Only the edge at which ``patch_ready`` rises after ``apb_rst_n`` rises
shows that cut. The main bench fails a run unless ``patch_ready`` is high at the sixth or seventh
``core_clk`` edge after ``apb_rst_n`` first rises, and ``tests/tess_ctrl_tb.sv`` checks the same edge
(6 to 7 ``core_clk`` edges); each fails copies of the RTL with two and three stages at every seed
tried (design review R99). The release runs of run ``release-3.1`` caught 26 of 30 and 20 of 20 in
control logic by the main bench alone, mutant 20 among them. The survivors are 0, 14, 17 and 21 of
the tables above.
