Design review record
====================

The architecture plan was reviewed before design work in independent passes that took no part in
writing it and had only the requirements and the plan. Each finding below was shown with a failing
case. Rows R1 to R10 come from that review. Rows R11 to R17 come from a review of the changes that the
specification made to the plan (acceptance, crossings, inside-factor clamp, index-cache entries, the
stitcher's decision rule and the point-rate figure), done the same way with only the requirements,
the plan and the specification. Rows R18 to R26 come from a review, done the same way, of the
changes that the first full pass made: the scan chain order, the port-register clock balancing, the
scan port budgets in func, the M8 feed points, the spare cells and the hold repair on scan links.
Rows R27 to R32 are the cases of a second review of the plan, each worked as a bench case on the
design. Rows R33 to R37 come from a review, done the same way, of the change that made the stitcher
wait for the point port (R32). Row R38 was found by the runs. Rows R39 to R45 come from a review, done
the same way, of the new acceptance rule that replaced the one of R31. It was worked on an early draft
of that rule with a small cycle model, so each row says how it stands against the rule as built.
Rows R46 to R55 come from a review, done the same way with only the requirements and the
specification, of the change that allocates the ring buffer by words and carries a single-point
centre in the record of the ring before it. Rows R56 to R62 come from the review of the change that
counts the bounds of a tri or quad in cycle 5 and lets a small patch be followed every six cycles,
done the same way: R56 was found on the draft of that change by its writer, the others by a fresh
reviewer. Rows R63 to R66 come from a review, done the same way with only the specification and
the interface description, of the bench changes that followed the new slot rule. Rows R67 to R75
come from a review of ECO 1 (the consistent counter snapshot of release 1.3), done the same way with
only the specification and the interface description beside the RTL and bench patches. It found no
case in which the patched design holds a culled patch in one counter alone: a scratch bench that
checked both counters after every ``core_clk`` edge and at every copy, over 24 runs with culls of
every kind, core and APB resets, ``test_mode``, ENABLE writes and counters near 2^32, passed on the
patched RTL and failed on release 1.2's. Rows R76 to R86 come from a review of ECO 2 (the ready ports
gated by the synchronized reset, release 1.4), done the same way with only the requirements, the
specification and the interface description beside the RTL and bench patches. It found no case in
which a ready port takes a transfer at an edge at which its reset acts, in directed sweeps of reset
phase and length on the RTL, on the synthesized netlist and on the netlist of the rewired database,
and in about 157,000 ``core_clk`` edges of random resets, traffic and ``test_mode`` entries in which
the RTL and the rewired netlist ran in lockstep with no mismatch. The same lockstep against release
1.3's netlist gave 12 mismatches, all at the ready ports around resets. Rows R87 to R89 come from a
review of release 2.0, done the same way with only the requirements, the specification and the
interface description beside the diff of ``rtl/`` and the flow against release 1.4: the two ECOs
folded into the RTL, the four new clock gates, the copied holding-register gate, and the hold repair
with delay cells at lower margins. It found no fault in the fold or in the clock gates. It worked the
ready ports at every reset edge and in ``test_mode``, checked that each gate's enable is high in every
cycle in which its group changes and while the reset clears it, ran the bench, the four-state reset
run and the scan shift through all 8 chains on the global-route netlist of a trial, and timed the new
gate enables (at least 130 ps of setup slack at SS on placement estimates, 77 ps of hold). It had no
routed database.

Rows S1 to S4 come from the review of the plan for the 1.2 GHz grade (one database signed off at
833 ps and at 943 ps), done the same way with the requirements, the specification, the sign-off
configuration and the plan, before the limits were locked. Row S5 was found when the locked bench
first ran at 833 ps. Rows R94 and R95 were found by the seed sweeps of the held-offer bench change
(``runs/held-offer-bench.rst``). Row R96 comes from a report of release 3.0's control word after
resets of both domains and at power-up. Row R99 comes from sign-off's mutant run on release 3.1.
Rows R97 and R98 come from a review of
the first form of its mend, done with only the requirements and the plan beside the diff of ``rtl/``, in scratch
benches of the review's own. It ran its glitch, power-up and random reset-order cases and a
random index-cache set of 374 runs, which passed on release 3.1's stitcher and failed 19 on
release 3.0's. It did not run a gate-level four-state simulation, test_mode or a stopped
``apb_clk``. Rows R90 to R93 come from a review of release 3.0's changes, done the same way
with only the requirements, the plan, the specification, the interface description and the new
limits beside the diff of ``rtl/``, the constraints and the flow against release 2.0: the period
taken from ``CORE_PERIOD_PS``, the SLVT clock gates, the gate split and the hold repair's fixes of
R87 and R88. It timed the trial database ``gsplit`` at both periods and found every clock-gate enable,
port budget, crossing bound and scan link sound there (the tightest enables, all from ports, at
+21.1 ps and more at 833 ps; port-register skew 19.0 ps against 41.65 ps). It did not run power,
IR drop, DRC, the bench or the scan shift.

The last column names the test or run that covers each row, and its state. Bench runs are named by
their ``+test=`` value (see *Tessellator slice verification*).

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 25 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run, state
   * - R1
     - First-point latency held only for an idle block: a quad-64 patch accepted in cycle 0 and a
       second one in cycle 6 waits for ring slots until about cycle 8,000, against 30.
     - high
     - ``patch_ready`` only when a patch accepted now can be walked on time (no patch pending, a
       ring slot free).
     - Every bench run without point backpressure measures every patch and fails on any spread;
       locked goals on the maximum and the spread.
   * - R2
     - Cull tested all six factors, so a tri patch with 0.0 in edge 3 and inside 1 was dropped.
     - high
     - Cull only on the domain's own factors, force unused slots to 1.0.
     - Bench run ``culls``: tri and isoline patches with 0.0, negative values and NaN in unused
       slots.
   * - R3
     - Ring 0 never entered the index cache, so pair 0/1 read stale entries.
     - high
     - Ring 0's indices are its positions; its outer list comes from the ring buffer.
     - Bench run ``quad64``: a quad-64 patch followed by smaller patches of each domain.
   * - R4
     - Toggle transfer lost the control word after a reset of one domain.
     - high
     - Core waits for a toggle after its reset; APB side repeats the toggle while the core waits and
       toggles at its own reset end; snapshot abandoned while the core waits; held words without
       reset.
     - Bench runs ``core_reset`` and ``apb_reset``: each reset alone in mid-traffic after an even
       and an odd number of CTRL writes, a patch and an APB access in the first cycle after release,
       a snapshot during a core reset.
   * - R5
     - One wide multiply per stage does not fit 710 ps.
     - high
     - Two stages per Newton multiply; L = 27.
     - Run ``trial-2``: placed setup at SS with scan flops, clock gates, 5% derates and 28 ps
       uncertainty is +32 ps (ideal clocks); no reciprocal stage is among the failing paths of
       either trial run.
   * - R6
     - Ring-buffer write queue gave stale reads and stalled the walker; the kit's models OR new data
       into the old word.
     - medium
     - Word ``w`` of every ring in macro ``w mod 2``, two-entry queue per macro, reads only of
       written words; overwriting simulation models.
     - Bench run ``quad64`` prints ``point_rate``; every run reuses the eight ring slots many times.
   * - R7
     - Asynchronous reset assertion reached the neighbours inside their setup window.
     - medium
     - Each reset synchronized on assertion and release; ports driven from registers.
     - Bench runs ``core_reset`` and ``apb_reset`` assert each reset at a random phase and check
       that every port changes only right after its own clock edge.
   * - R8
     - Ungated macro clocks exceeded the macro power budget.
     - medium
     - Each SRAM wrapper gates its macro's clock with its chip enable.
     - ``scripts/check_macro_power.py`` on the sign-off power run, run ``release-1.1``: passes, at most 1.05 mW against 2 mW.
   * - R9
     - The split index-cache column needed the whole core height.
     - medium
     - Index cache in one column flush north (abutted at first, 0.48 um apart since R38); floorplan
       written as rules for core heights from 89 to 99 um.
     - Floorplan check script in CI (19 of 19); congestion at global route in the run record
       *First full pass*: no overflow, M2 43.9% and M3 40.7% used.
   * - R10
     - LANES below 4 overran the ring slots and the point rate.
     - medium
     - LANES = 4 is the design point.
     - Run record *Trial netlist*: LANES = 4, 66,525 cells at synthesis, 65,675 placed.
   * - R11
     - The point-rate window from the first beat to the last full beat gives 0.545 points a cycle for
       the quad-64 patch, because the walker waits for ring slots between rings.
     - high
     - Count the points of rings 0 to 31 over the cycles in which each ring is walked.
     - Bench run ``quad64`` prints ``point_rate`` by that definition.
   * - R12
     - A toggle source flop without reset stays unknown in a four-state run, so ``patch_ready`` is X
       for ever.
     - medium
     - The toggle's source flop and CTRL are reset with the APB side; only the core's synchronizer
       and the held words have no reset.
     - Four-state Icarus run ``scripts/xcheck.sh`` in CI: outputs known while the reset acts and
       after release, on the RTL (passes). ``scripts/xcheck.sh --netlist`` on the final netlist,
       run ``release-1.1``: passes.
   * - R13
     - The start offset ``s`` was negative for about 240 fractional factor values just above an
       integer (9 + 2^-16 in fractional odd), giving u = 1.0 for a point at the edge.
     - medium
     - ``s`` is held at zero.
     - Bench run ``domains`` carries 9 + 2^-16 in fractional odd and 18 + 2^-16 in fractional
       even, for tri and quad.
   * - R14
     - A CTRL write and a repeated toggle in one cycle could cancel as two edges.
     - low
     - One toggle edge for any number of events in a cycle.
     - Bench run ``core_reset``: CTRL writes in the first cycles after a core reset, checked
       through CW.
   * - R15
     - After an abandoned snapshot the stale acknowledge could complete the next one.
     - low
     - A new request waits until the synchronized acknowledge reads 0.
     - Bench run ``core_reset``: SNAP during a short core reset, then SNAP at once, then a counter
       read.
   * - R16
     - Folded slivers also appear in fractional tri patches with factors just above an integer.
     - low
     - Stated in the specification with its cause; no bench check asserts the absence of folds.
     - ``model/selfcheck.py`` prints the known fold.
   * - R17
     - Small patches run far below one triangle a cycle under the acceptance rule (tri with every
       factor 2: one patch every 29 cycles), and at most eight patches are in flight.
     - low
     - No fix: the constant latency needs the walker idle at every accept. Both limits are stated in
       the specification.
     - Bench run ``workload`` reports the triangle rate.
   * - R18
     - The block keeps the whole 3% drop, while the chip's M8, M9 and bumps add their own (1.3% or
       more at ASAP7 densities), so a cell can see 3.8%.
     - high
     - No change to the block's limit, which is the specification's for the grid below the M8
       crossings. The integration notes state that the chip's drop adds to it and must be budgeted
       at the chip level.
     - Sign-off ``ir`` fed only at the crossings, run ``release-1.1``: 0.91% (6.4 mV), passes.
   * - R19
     - With the first M8 ``VDD`` strap 5.4 um above the lower edge, ``VSS`` had no feed in the
       north 29.4 um, over the macros, and dropped 3.3 times the worst ``VDD`` spot for the same load.
     - high
     - The stated phase moved to 9.3 um, which leaves 25.5 um at both ends for ``VSS``.
     - Sign-off ``ir`` with the sources of ``scripts/power_sources.tcl``, run ``release-1.1``: 0.91% on the worse rail, passes.
   * - R20
     - A copy flipped north to south, or at another phase of the chip grid, sees other feed points
       (up to 21% more drop).
     - medium
     - The integration notes allow R0 and MY only, at the stated phase.
     - None at the block level; the drop analysis covers the stated phase only.
   * - R21
     - ``point_ready`` and ``tri_ready`` reach clock-gate enables whose clocks arrive 100 to 126 ps
       ahead of the mean, so their 470 ps budgets keep about 319 ps, not 445, before setup.
     - medium
     - None yet: the paths meet timing with the shorter budget. Taking the ready pins off the gate
       enables is an RTL change for the next pass.
     - Sign-off ``slack`` and ``clocks`` in func at every corner, run ``release-1.1``: setup met
       (+15.2 ps at SS), port-register skew 40.4 ps against 47.15.
   * - R22
     - Moving a gated group to an earlier tree net could hang it above an enclosing gate, so its
       registers load while the unit is gated off.
     - low
     - As built, only pins on the ungated tree move, and only to nets of the ungated tree, so every
       gate between a sink and the root stays.
     - Sign-off ``equiv`` and ``rtl`` (clock gates proved as enables), run ``release-1.1``: ``equiv`` and ``rtl`` pass (``rtl`` proves 12,753 of 12,755 registers' next states and rests on 64 random runs for the other 2).
   * - R23
     - Chains ordered before the tree exists link flops on different leaves, so about 8,000 hold
       buffers went onto scan links, near the 20% cap of hold repair.
     - medium
     - Fixed: the clock-tree stage stitches each chain again along the tree, one leaf net at a time,
       before timing repair, and a check traces the chains afterwards. The kit's hold cells stay
       barred, because they cost about twice their hold gain in setup at SS.
     - Hold buffers at the clock tree 2,554 and 173 more at global route (9,440 and 374 in the second
       pass), placed cells 74,379 (79,622), scan shift through 8 of 8 chains on the final netlist,
       run ``release-1.1``. The chain check failed on a copy with one synchronizer pair swapped.
   * - R24
     - Balancing after hold repair could use up the hold margin.
     - medium
     - As built, balancing comes first, then setup and hold repair, and hold is repaired again at
       global route.
     - Sign-off ``slack`` hold in both modes at every corner, run ``release-1.1``: passes, +3.2 ps at
       FF, with hold repaired to margins set from the measured drift after routing and no ECO.
   * - R25
     - Hold repair could put a buffer on a synchronizer's first-stage output, which must feed only
       the second stage.
     - low
     - None needed unless the check finds one.
     - Sign-off ``crossings`` on the final netlist, run ``release-1.1``: passes, 10 of 10.
   * - R26
     - Nine of the 32 spare-cell groups fall on macros and are legalized into the macro channels.
     - low
     - None: the groups are small (seven cells) and legalized beside the macros.
     - Sign-off ``placement`` and ``routing``, run ``release-1.1``: both pass, with no router marker.
   * - R27
     - A core reset of five cycles falls between two ``apb_clk`` edges, so the APB side never sees
       the core in reset, sends no toggle, and ``patch_ready`` stays low until software writes CTRL.
     - high
     - Already in the specification: the core's waiting flag is set by reset and cleared only by a
       taken toggle, and the APB side repeats the toggle while the flag reads 1, so any reset that
       the core sees ends in a restart.
     - Bench ``+test=core_reset`` (seeds 1 and 2): three five-cycle resets between two ``apb_clk``
       edges, after even and odd CTRL writes and during a counter read that waits for a snapshot.
       ``patch_ready`` returned 60 to 62 cycles later with no write, the read completed and the
       streams were exact. Passes, run ``release-1.1``.
   * - R28
     - Word 0 of every ring goes to macro A, so isoline lines of one segment write macro A every
       cycle while the stitcher reads it, and the two-entry queue overflows and loses a word.
     - medium
     - Wrong for this design: the walker stalls while the addressed queue is full, so no word is
       lost, and isoline segments need only the available count, not a read, so macro A sees only
       writes.
     - Bench ``+test=quad64``: isolines of 8, 31 and 64 one-segment lines and 24 patches whose inner
       ring is one word, streams exact. 64 lines take 99 cycles. Passes, run ``release-1.1``.
   * - R29
     - A culled patch has no defined output and no defined release of ``patch_ready``.
     - medium
     - Already in the specification: a culled patch is accepted, gives no beat and no triangle,
       and counts as done for the acceptance rule once its cull test is registered.
     - Bench ``+test=culls``: eight culled patches between live ones; the next patch was accepted
       at most 3 edges later and showed its first beat 27 cycles after its accept; no beat or
       triangle carried a culled ID. Passes, run ``release-1.1``.
   * - R30
     - Odd inside factors leave the centre of the patch empty (a quad at 3 gives 16 triangles, not
       18).
     - high
     - Already in the specification (Centre of the patch): the strip or the single triangle fills
       it. The case's counts for factor 1 do not apply, because the inside factor is clamped to 2:
       a quad at 1 gives 5 points and 4 triangles.
     - Bench ``+test=domains``: quads and tris at 3 and fractional-odd patches at 5, 7 and 15, the
       generator checking the model's counts against the rules. Passes, run ``release-1.1``.
   * - R31
     - The acceptance rule serializes patches: quads at 2 give 0.27 triangles a cycle, tris at 2
       0.19, against one a cycle, and at most eight patches are in flight, not 128.
     - high
     - Fixed in part: the next patch is accepted while earlier ones are walked, from an exact ring
       count and a walker-cycle bound of each patch, an owed-cycle count held on stalls, and ring
       slots counted from decode to release (specification, Acceptance). The ring slots now bind
       for small patches (R44). Every patch carries its own row in the factor buffer, which holds
       at most three patches with ``point_ready`` high.
     - Bench ``+test=quad64`` prints ``small_quad_rate_x1000`` (802, was 265) and
       ``small_tri_rate_x1000`` (611, was 193) and ``factor_buffer_patches_max`` (3), runs
       ``third-pass`` and ``release-1.1``. Misses the requirement for factor 2 (R44).
   * - R32
     - A triangle can leave before launch has received its points: with ``point_ready`` low from
       cycle 90 of a quad-64 patch, triangle 0 names point 256 while it waits in the block.
     - high
     - Fixed: the stitcher reads a ring word only once its beat has left the point port
       (specification, Later rings).
     - Check in every bench run that every index names a point taken at an earlier edge, and a
       quad-64 patch in ``+test=point_stall`` with ``point_ready`` low for 300 cycles from cycle
       90. It failed on the previous RTL (``point_stall`` and ``ports``; 46 triangles ahead of
       their points in the directed case) and passes, run ``release-1.1``.
   * - R33
     - Slots freed out of ring order let the walker take a slot that an outer ring still holds:
       with ``tri_ready`` low, a single-point inner ring is freed before its outer ring.
     - high
     - Wrong for this design: the stitcher frees slots in ring order, so the free slot is the
       next one that the walker takes. The specification now states it.
     - Bench ``+test=tri_stall`` with the review's patch sequence (a quad with edges 64 and inside
       2, three tris at 2, a fifth patch) and ``tri_ready`` low: the fifth patch waits for a slot
       and shows its first beat 27 cycles after its accept. With the slot test taken out of
       ``patch_ready`` in a scratch copy of the RTL, the case fails (latency 354). Passes, run
       ``release-1.1``. Since single-point centres take no slot, the phase uses a quad with edges 64
       and inside 3 and three tris with inside 3, whose eight rings take the eight slots. It passes
       on commit ``a26bd90`` (fifth patch accepted 252 cycles after ``tri_ready`` returns, first
       beat 27 cycles after its accept), and a scratch copy of the RTL whose rule admits a patch
       with eight slots counted fails it.
   * - R34
     - A freed slot shows its old counts until its next ring arrives, so the stitcher could read a
       stale word.
     - high
     - Wrong for this design: the counts restart in the cycle in which the walker stores the new
       record, before the stitcher can take it. The specification now states it.
     - Every bench run reuses each slot many times (``+test=quad64`` reuses them after a quad-64
       patch). Passes, run ``release-1.1``.
   * - R35
     - With fewer than four lanes a beat is not a word, so one macro tag per beat is wrong.
     - medium
     - Not built: the design has four lanes. The specification states the rule for four lanes.
     - None; applies only to a build with fewer lanes.
   * - R36
     - A segment ``(q, q + 1)`` could wait only for the word of ``q``.
     - medium
     - Wrong for this design: segments are planned by their end point, so each waits for the word
       of ``q + 1``. The specification now states it.
     - Bench ``+test=point_stall`` with an isoline of density 1 and detail 4 and ``point_ready`` low
       for 50 cycles after its first beat, judged by the ordering check: three segments leave in
       the hold and the last waits for the second beat. With the sent count ignored in a scratch
       copy of the RTL, the case fails. Passes, run ``release-1.1``.
   * - R37
     - ``point_ready`` arrives 470 ps into the cycle and would have to pass the tag decode, an
       increment and a compare before the counts' registers.
     - medium
     - Fixed: the transfer and its tag are registered at the east edge, and the counts take them a
       cycle later.
     - Sign-off ``slack`` at SS in func, run ``release-1.1``: passes, setup +15.2 ps.
   * - R38
     - The two index-cache macros abutted in one column: the upper macro's first read-data pin lies
       48 nm above its lower edge, closer to the lower macro's M4 obstruction than the 72 nm that
       wide metal needs, so the detailed router leaves one spacing marker that no route can remove
       (runs ``first-pass`` and ``droute-3``, at the same pin).
     - medium
     - Found by the runs, not by a review. The column now keeps ten M4 tracks (0.48 um) between the
       macros; both stay R0, flush north, in the same band.
     - Floorplan check in CI; sign-off ``routing``, run ``release-1.1``: passes, no marker.
   * - R39
     - The owed count was held only once the walker was held, so stall cycles that the point FIFO and
       skid absorb stay as a backlog at the port. A tri with edges 64 and inside 2, then a quad at 2,
       with ``point_ready`` low 29 to 78 cycles after the first accept: the second patch's first
       beat comes one or two cycles after ``L`` although ``point_ready`` is high from before its
       accept. Three one-cycle drops in a stream of small patches do the same.
     - high
     - Fixed: the owed count and the lead are also held in every cycle in which a beat waits at the
       port, taken from a register at the east edge (specification, Owed count). In the rule as
       built the bound ``W`` of the review's tri is 65, not 49, which leaves it 16 spare cycles.
     - Bench ``+test=point_stall``: four pairs with the review's stalls and a 24-patch stream with
       three one-cycle drops, each judged patch at ``L``. They pass on the RTL before the fix as
       well, so the case has no fail on the design. With the walker hold taken out of the count in a
       scratch copy of the RTL, the run fails. Passes, run ``release-1.1``.
   * - R40
     - A factor-buffer read that a write defers was not a held cycle, so the count could run one
       cycle low.
     - low
     - Already handled as built: the deferred read counts as held. The specification states it.
     - No bench case of its own; the ports cannot show that a read waited.
   * - R41
     - A ring-buffer write queue that fills between an accept and the patch's first beat, with
       ``point_ready`` high, would make that beat late. Nothing shows that it cannot happen.
     - medium
     - Closed by construction. The ring buffer is allocated by words at consecutive addresses, so
       consecutive words alternate between the two macros, and the stitcher never reads one macro in
       two consecutive cycles. A word that meets a read waits one cycle in its macro's holding
       register, and the walker takes no ready from the ring buffer (specification, Acceptance). An
       assertion checks that the holding register is empty whenever a word or a read for its macro
       comes.
     - Ring bench run ``+test=tri_window``: the 96 groups of a small patch, an isoline of four lines
       and a judged patch behind it, with ``tri_ready`` released at 12 different edges, every judged
       first beat at ``L``, the isolines now inside the check of ``W``. Passes on 36726fd, on
       3ba3a73 (the RTL of run ``release-1.2``) and on 45d6712 (run ``release-1.2b``). Bench
       ``+test=tri_stall``, last phase: the same 96 groups, each judged patch at ``L``. It runs
       again since the slot-wait phase before it takes the eight slots under the present rule, and
       passes on commit ``a26bd90`` with no isoline held.
   * - R42
     - The bound ``W`` has no margin for the smallest patches, so it holds only if ring setup hands
       every descriptor after a tri's ring 1 to the walker without a gap.
     - medium
     - Checked by the bench. The walker bound as built is a power-of-two bound with margin for
       large patches (2,112 against 1,057 beats for the quad-64 patch).
     - Every bench run judges, for each patch with ``point_ready`` high from its accept to its last
       beat, that its beats span at most ``W`` - 1 cycles. A copy of the bench with every bound one
       lower fails in ``domains``, ``quad64`` and ``point_stall``. Passes, run ``release-1.1``. On
       the RTL of runs ``release-1.2`` (3ba3a73) and ``release-1.2b`` (45d6712), where ``W`` is
       exact for every factor at 2, it passes in every ring-bench run, which counts the slots as
       ``R'``, and in all twelve runs of the bench of commit ``a26bd90``, smallest margin 0 in nine
       of them.
   * - R43
     - A decode of the counts in cycle 1 that clamps the integer part before adding the fraction
       gives an inside count of 65 for 63.5 in fractional odd, one ring too many.
     - low
     - Not in the rule as built: the inside counts come exact from factor processing, which takes
       the slots in the order 4, 5, 0, 1, 2, 3, and only the edges are bounded from their exponents.
     - Bench ``+test=domains`` (fractional factors of every mode) with the walker-bound check.
       Passes, run ``release-1.1``.
   * - R44
     - The plan says that patches of six triangles or more can reach one triangle a cycle. Under its
       own ring-slot rule a stream of two-ring patches needs about nine: quads at 2 (8 triangles) run
       at 0.80 and tris at 2 (6) at 0.61, accepted in bursts that then wait for slots.
     - high
     - Partly fixed by two more design changes (``runs/rate-attempts.rst``). A single-point centre
       takes no slot and the ring buffer is allocated by words, and a tri or quad can be followed
       every six cycles, with ``W`` exact for every factor at 2. From each group's first triangle the
       block now issues one triangle a cycle. The bench's figures count from the group's first
       accept, and three of them stay below the goals of an ideal block, which holds its slots longer
       and so accepts the next group later (rows of ``signoff/pending``).
     - Bench ``+test=quad64`` on 36726fd against the goals of ``model/rate_goals.py``:
       ``small_quad_rate_x1000`` 929 (goal 929), ``small_tri_rate_x1000`` 857 (874),
       ``one_word_inner_rate_x1000`` 882 (910), ``small_quad3_rate_x1000`` 958 (967) and
       ``small_tri3_rate_x1000`` 925 (923). Three goals missed.
   * - R45
     - The reset values of the owed count, the lead, the counted rings, the ring and slot numbering
       and the queues were not stated, so a core reset with patches in flight was undefined for the
       bench.
     - low
     - Fixed in the specification: all return to zero and ring numbering restarts at slot 0.
     - Bench ``+test=core_reset``: three streams of 12 small patches cut by a reset with four or five
       patches in flight, then an exact stream. Passes, run ``release-1.1``.
   * - R46
     - The last pair of a patch is formed from the record of ring K - 1, and that ring's slot is freed
       once its ring-buffer reads end. A quad with every factor at 4 followed by quads at 2, with
       ``tri_ready`` low for 300 cycles after its pair (0, 1), has slots 0 and 1 reused before its
       centre pair, which would then name index 8 instead of 24.
     - high
     - Fixed in the specification, as built: the stitcher copies a ring's record when it takes it,
       and every later use of the ring comes from the copy.
     - Extra bench ``tess_ring_tb``, run ``+test=freed_record``: the review's case, both streams
       exact.
   * - R47
     - A freed slot still shows its old ring's counts, so the stitcher could take stale words as a
       new ring after an idle gap.
     - medium
     - Fixed in the specification, as built: a record-stored flag per slot, set by the walker and
       cleared by the stitcher, which takes records in slot order only while it is set.
     - Extra bench ``tess_ring_tb``, run ``+test=idle_gap``: eight quads at 2, 200 idle cycles, then
       a stream, with no triangle before its patch's accept.
   * - R48
     - The write-queue argument assumed that the stitcher never reads one macro in two consecutive
       cycles, which the specification did not state. In pair (0, 1) both lists come from the ring
       buffer.
     - medium
     - Fixed in the specification, as built: the two list readers share the macros and never read
       one macro in consecutive cycles. The queue is one holding register per macro, and an
       assertion checks that it is empty whenever a word or a read for its macro comes.
     - Every bench run of both benches runs with the assertions. Extra bench ``tess_ring_tb``, run
       ``+test=pair01``: quads whose ring 0 has an even word count, a patch accepted during each
       pair (0, 1), first beat at ``L``.
   * - R49
     - The 512-word sizing holds only at four lanes. With two lanes a quad with every factor at 64
       needs 600 words for its first five rings.
     - medium
     - Fixed in the specification: the block is built with four lanes, and the specification says
       that the ring bound of 64 words and the 512-word space assume four lanes.
     - No test: the block is not built with fewer lanes.
   * - R50
     - The widths of the counted slots and of the two centre counts were not stated. A centre count
       of three bits wraps behind nine centre beats and the next centre pair then waits for ever.
     - medium
     - Fixed in the specification, as built: counted slots have 7 bits, the centre counts 5 bits
       compared as unequal, and centre beats lead the started centre pairs by at most nine.
     - Extra bench ``tess_ring_tb``, runs ``+test=full`` (all eight slots held) and
       ``+test=centre_lead`` (the review's quad at 4 and eight quads at 2 behind it with
       ``tri_ready`` low).
   * - R51
     - A one-cycle core reset at the edge of a centre beat's transfer could leave a stale report
       from the east-edge register, and a centre pair could then run ahead of its point.
     - medium
     - Fixed in the specification, as built: the report registers are reset with the core.
     - Extra bench ``tess_ring_tb``, run ``+test=reset``: core resets at several points of ring
       allocation, each followed by an exact stream.
   * - R52
     - The line bound ``b`` was not defined for a detail class above 6 (a detail factor of 64 or
       +inf).
     - medium
     - Fixed in the specification: the class is capped at 6, so ``b`` is 17 from 32 up.
     - Bench ``+test=domains`` and the walker-bound check.
   * - R53
     - Limit 3 counted the later accepts that see a ring one off, because the release cycle was not
       defined.
     - low
     - Fixed in the specification: ``S`` is the first cycle in which the slot is no longer counted.
     - No test: a derivation.
   * - R54
     - The handover text said that a one-beat ring is queued no earlier than the cycle before the
       walker takes it, where no later is meant.
     - low
     - Fixed in the specification.
     - No test: text.
   * - R55
     - The index cache was said to be read in position order, which the strip centre does not do,
       and the entry holds no side.
     - low
     - Fixed in the specification: the centre strip and triangle read no entry, their indices follow
       from ring K's base index, and a side is rebuilt from the position and the side lengths.
     - No test of its own: every bench run compares the centre triangles with the model.
   * - R56
     - An owed limit of 22 after a small patch assumed that the sum is always one above the walker's
       need. It is exact when the cycle that counts the bounds is held. Quads Y and Z with edges at
       32 and insides at 2 (``W`` = 33), accepted at 0 and 34, with ``point_ready`` low at 33, 38 and
       67, let a patch in at 68 whose first beat then came at 28.
     - high
     - Fixed in the specification and the RTL before it was committed: the limit is 21.
     - Extra bench ``tess_ring_tb``, run ``+test=port_margin``: the case, first beat at ``L``.
   * - R57
     - The walker can be held after an accept by a point FIFO that waits before the accept filled,
       and those cycles are not in the count at the accept. After a small patch with the owed count
       at 21 they could push the last beat ahead into the new patch's first issue.
     - medium
     - Fixed in the specification and the RTL: after a small patch the limit is 21 only in a cycle
       that is not held, which leaves at most one held cycle after the accept, and 19 otherwise.
     - Extra bench ``tess_ring_tb``, run ``+test=port_margin``: small and large patches ahead, with
       ``point_ready`` low in windows that end from three cycles before the accept to the accept, every
       judged first beat at ``L``.
   * - R58
     - The lead counter restarts at every accept, before the cull is known, so a culled patch behind a
       small one would hold the next accept back by the lead condition.
     - medium
     - Fixed in the specification, as built: the lead is judged only at the first accept after a small
       patch's bounds are counted, and any accept ends that condition.
     - Extra bench ``tess_ring_tb``, run ``+test=culled_lead``: a tri at 2, a culled patch six cycles
       later and a patch three cycles after that.
   * - R59
     - The bounds ``E``, ``b`` and ``W`` hold only for four lanes. With two lanes a quad with edges at 4
       and insides at 3 needs ten beats against ``W`` = 6.
     - medium
     - Fixed in the specification: the block is built with four lanes, and the bounds assume them.
     - No test: the block is not built with fewer lanes.
   * - R60
     - The list of what a core reset clears left out state that the rule reads, such as ring setup's
       rings left and the pending bounds. Left set, it would hang the block after a reset.
     - medium
     - Fixed in the specification: a core reset returns every control register of the core to its
       reset value.
     - Extra bench ``tess_ring_tb``, run ``+test=reset_points``: core resets in cycles 2, 3, 18, 21, 24
       and 30 of a patch, each followed by a patch accepted as soon as ``patch_ready`` rises, first beat
       at ``L``.
   * - R61
     - "``point_ready`` high since the accept" did not say whether the cycle of the accept is included.
     - low
     - Fixed in the specification and the interface: from the cycle of the accept on.
     - Extra bench ``tess_ring_tb``, run ``+test=port_margin`` judges only patches with ``point_ready``
       high from the cycle of the accept.
   * - R62
     - The factor-buffer argument leaves one case open, a read that first waits in the cycle of the
       third accept after its patch, and the interface said at most three patches.
     - low
     - Both documents now state the case. With 128 rows it costs nothing.
     - The main bench figure ``factor_buffer_patches_max`` (3 in every run). No run has shown the
       case.
   * - R63
     - The slot-wait phase of ``+test=tri_stall`` held its eight slots with strip and triangle
       centres only, so no ring that it walked was a single-point centre. A walker that makes such a
       centre wait for a free slot passed the main bench.
     - medium
     - The group is a quad at inside 3, two tris at 3 and two tris at 2, whose last single-point
       centre is walked with eight slots in use. The generator stops unless the centres are there,
       and the phase fails with its own message when the beats ahead are late.
     - Main bench ``+test=tri_stall``, passes on the RTL. Fails on a scratch walker whose centre
       waits for a slot (``slot wait: 2 of 3 beats of patch 90 taken 178 cycles after the accept``).
   * - R64
     - The walker-bound check counted ``R`` rings against the eight slots, so a patch with a
       single-point centre counted one slot too many, and the patch that took the eighth slot was
       never judged.
     - low
     - The check sums ``R'``, derived from the last beat of a tri or quad.
     - Every main bench run, 435 patches judged on the RTL. Fails ``+test=registers`` on the same
       scratch walker (patch 25, 413 cycles against ``W`` = 160).
   * - R65
     - The late-ring groups only printed the first beats of their tris, so a timing change that
       freed the walker earlier would have left the carry into ring 2 unjudged with the run passing.
     - low
     - Each group fails when the isoline's last beat comes before edge 28 plus its line beats after
       the tri's accept, the earliest edge for that beat when ring 0 is queued after the ring-1
       values, and the run fails when a window has no group.
     - Main bench ``+test=point_stall``, passes on the RTL with 3 edges to spare. Fails on a scratch
       bench whose windows start 60 edges later.
   * - R66
     - ``queue_fill`` in ``+test=tri_stall`` prints the cycle in which the walker issued an
       isoline's last beat against the rule of 18 without comparing it, as in release 1.1. A block
       that issued it later would pass that line.
     - low
     - None in the bench. The patch behind each isoline is judged at ``L``, which the rule is there
       to keep.
     - Open, listed as a weakness of the bench. Main bench ``+test=tri_stall`` prints the cycle
       (17 on the RTL).
   * - R67
     - The timed snapshots of ECO 1's bench checked PATCHES alone before the live-patch count and
       blamed the copy edge for what was a counting fault: PATCHES one edge late, or a culled patch
       counted in CULLED but not in PATCHES, failed with "so the copy is not at edge N".
     - low
     - Each timed snapshot checks the accepts, then the copy edge by POINTS, then PATCHES minus
       CULLED, then each counter against the two-edge rule, so a counting fault names the counters.
     - ECO 1's bench, ``+test=culls``, passes on the patched RTL. Fails on scratch copies with
       PATCHES one edge late and with culled patches left out of PATCHES (``PATCHES - CULLED read 20
       (PATCHES 51, CULLED 31), expected 21 live patches``), and with both counters one edge late.
   * - R68
     - The copy edge was bounded from one side only, so a copy one edge later than predicted would
       have passed at offset +2 and missed release 1.2's fault without notice.
     - low
     - Each group of timed snapshots starts with a live patch whose beats leave the point port at the
       copy edge and the edge before, and the copied POINTS must match exactly.
     - ECO 1's bench, ``+test=culls``. Fails on an RTL copy one edge late and on the bench's predicted
       copy edge moved one edge either way (``POINTS read 456, expected 454 ... so the copy is not at
       edge 832``).
   * - R69
     - No snapshot fell between two culled patches accepted as fast as ``patch_ready`` allows, or
       just after a live patch followed by a culled one.
     - low
     - Five timed snapshots more: three after two culled patches accepted three edges apart (one with
       domain code 3), two after a live patch followed by a culled one, at offsets +1 and +2.
     - ECO 1's bench, ``+test=culls``, 13 timed snapshots, passes on the patched RTL.
   * - R70
     - No bench run put a core reset one or two edges after the accept of a culled patch.
     - low
     - Two core resets in ``+test=culls`` act one edge after the accept of a culled patch and two
       edges after another, and the snapshot after each must read all four counters as 0.
     - ECO 1's bench, ``+test=culls``. Fails on a scratch copy whose accept flop ignores the reset and
       on one whose CULLED loads a pending cull at the reset.
   * - R71
     - PATCHES minus CULLED gives the live patches only as a 32-bit difference, since both counters
       wrap.
     - low
     - The interface says modulo 2^32.
     - *Tessellator slice interface*, Snapshot against counting. The review's scratch runs with the
       counters preset near 2^32 passed.
   * - R72
     - The interface left the snapshot's boundary ambiguous by one edge and did not say where the
       load edge falls after the SNAP write.
     - low
     - The interface names the load edge (the third ``core_clk`` edge after the request reaches the
       core) and which events a snapshot holds from it.
     - *Tessellator slice interface*, Snapshot against counting. ECO 1's bench places every timed
       snapshot by that rule and checks it by POINTS (R68).
   * - R73
     - A patch offered at the edge at which a core reset takes effect transfers at the port, since
       ``patch_ready`` is still high before that edge, and is then dropped and counted in neither
       counter. The counters stay consistent, but the requirements ask that no port accept a
       transfer while the logic behind it is in reset. This is release 1.2's behaviour, not ECO 1's.
     - low
     - Closed by ECO 2 (release 1.4). ``patch_ready`` and ``apb_pready`` are gated by the
       synchronized reset after the bypass multiplexer, so each is low in the cycle before the edge
       at which its reset acts. The first synchronizer stage is not used, since its output can be
       metastable.
     - ECO 2's bench, ``+test=core_reset``, ``+test=apb_reset`` and ``+test=ports``. On release 1.3
       ``+test=core_reset`` stops with ``patch_ready high in the cycle before core_clk edge 13874, at
       which the core reset acts`` (*Tessellator slice verification*, Reset-edge checks at the ports).
   * - R74
     - ECO 1 moves the counter's enable from a local register to ``patch_culled`` in the patch input,
       and takes a flop out of the count, so the scan chain, the equivalence and the timing of that
       path need checking on the changed database.
     - low
     - The flop stays in its chain and keeps its place, so the chains are unchanged. The ECO stage
       times every path through the two rewired nets and stops if one misses.
     - ``make eco1`` (+80.2 ps setup at SS and +9.7 ps hold at FF through the two nets, run
       ``eco1-c``); sign-off of ``tessellator_eco1`` (``equiv``, ``frozen``, ``electrical``, run
       ``eco1-d``); the scan shift through every chain of the ECO's netlist in ``make signoff``.
   * - R75
     - The interface and the specification both told release 1.2's counting and both stated the
       rule.
     - low
     - The rule and the history are in the interface only, and the specification says which flops
       count.
     - *Tessellator slice interface*, Snapshot against counting; *Tessellator slice specification*,
       the paragraph after the crossings.
   * - R76
     - A patch that transfers at the first or second ``core_clk`` edge after ``core_rst_n`` falls is
       still taken, then dropped by the reset and counted in no snapshot, and an APB write that
       completes at the first or second ``apb_clk`` edge after ``apb_rst_n`` falls is undone. The
       interface suggested that every patch offered after the pin falls is held over.
     - low
     - The interface and the integration notes state the window, and tell the source to keep
       ``patch_valid`` low from the fall of ``core_rst_n`` if no patch may be lost. Closing it would
       need the pin itself in ``func``, which the crossings rule forbids.
     - *Tessellator slice interface*, Resets; ECO 2's bench, ``+test=core_reset`` and
       ``+test=apb_reset``, whose resets acting one and two edges after the transfer expect the
       drop (PATCHES 0, CTRL back to 0x1).
   * - R77
     - The documents called the two reset-to-ready paths the block's only input-to-output paths, but
       ``test_mode`` reaches both ready ports through the bypass multiplexers as well, and those two
       paths are not timed. The specification said that ports change only on clock edges, with no
       exception for ``test_mode``.
     - low
     - The specification, the interface and the integration notes name four paths, say that the two
       from ``test_mode`` are not timed since it is held in every mode, and make the exception for
       ``test_mode``.
     - *Tessellator slice interface*, Resets; *Tessellator slice specification*, Clocks, resets and
       modes; ECO 2's bench, ``+test=ports``, the ready ports against a change of ``test_mode``
       (R85).
   * - R78
     - Release 1.3's bench fails ``+test=ports`` on the ECO 2 RTL, since its check of outputs that
       change off a clock edge sees ``patch_ready`` fall with ``core_rst_n`` in ``test_mode``.
     - medium
     - The bench patch lets a ready change off the edge only alone, in ``test_mode``, at the moment
       its reset pin or ``test_mode`` changes, and checks instead that it is low 1 ps after its pin
       falls.
     - ECO 2's bench, ``+test=ports``. A scratch copy gated by the pins in ``func`` as well fails
       the output-edge check, and one gated without the bypass fails the ``test_mode`` check.
   * - R79
     - Release 1.3's RTL passes every run of release 1.3's bench, so the bench could not tell
       whether either gate is there.
     - medium
     - The bench patch derives the edges at which a reset acts from the pins, fails any transfer at
       such an edge, and times core and APB resets against a held patch offer and held CTRL
       accesses, plus random resets of both domains.
     - ECO 2's bench, ``+test=core_reset``, ``+test=apb_reset``, ``+test=ports``. Fails on release
       1.3 in all three runs, and on scratch copies gated by the first synchronizer flop (*Tessellator
       slice verification*, Reset-edge checks at the ports).
   * - R80
     - Raising ``test_mode`` while a patch is in flight leaves the core stuck until a core reset
       (``patch_ready`` goes X in the netlists), and lowering it within two edges of a reset pin's
       rise puts the domain back into reset for a cycle or two. Nothing said when ``test_mode`` may
       change. This is not caused by ECO 2.
     - low
     - The integration notes say to change ``test_mode`` only while both resets are asserted and to
       keep each reset asserted for three edges of its clock after ``test_mode`` falls. The bench
       raises ``test_mode`` together with the reset.
     - Integration notes, Scan and modes. No test makes the block leave the stuck state, which only a
       core reset ends.
   * - R81
     - No least reset width was given. In ``func`` a pulse that spans no rising edge is ignored and
       one that spans an edge, however short, resets the domain. In ``test_mode`` a pulse between
       edges takes the ready low for its length and resets nothing.
     - low
     - The interface asks for each reset to be held across two rising edges of its clock and says
       what a shorter pulse does.
     - *Tessellator slice interface*, Resets; ECO 2's bench, ``+test=ports``, pulses under one period
       that span no edge (R85).
   * - R82
     - The path from the core reset synchronizer to ``patch_ready`` is now that port's worst path.
     - none
     - The record gives the path and its margin. The gate reads a branch of the core reset tree, so a
       later change to that tree moves the port's timing too.
     - ``make eco2``, ``eco/eco2/timing.tcl``: +69.2 ps setup at SS (run ``eco2-a``); sign-off of
       ``tessellator_eco2``, +69.9 ps (run ``eco2-a``).
   * - R83
     - Can either ready port show X or a false 1 before any reset?
     - none
     - After power-up ``patch_ready`` is unknown until the second ``core_clk`` edge after
       ``core_rst_n`` falls, one edge earlier than in release 1.3. The interface says so.
     - The four-state reset run on the ECO 2 RTL and on its final netlist (``make signoff``, own
       checks).
   * - R84
     - The interface said that an access held across the APB reset gets one wait state, but it waits
       through the whole reset and one cycle more.
     - low
     - The interface says that it waits while the APB side is in reset and one cycle more, and
       completes at the second edge at which the APB side runs again.
     - *Tessellator slice interface*, First cycle after an APB reset; ECO 2's bench,
       ``+test=apb_reset``, which requires the completion at that edge.
   * - R85
     - The bench patch did not cover a reset pulse that spans no rising edge (R81) or a change of
       ``test_mode`` alone that moves a ready port (R77).
     - low
     - The bench patch adds both to ``+test=ports``.
     - ECO 2's bench, ``+test=ports`` (*Tessellator slice verification*, Reset-edge checks at the ports).
   * - R86
     - With the ports gated but ``accept`` and the APB write strobe reading the ungated readies, no
       port shows a difference, so the internal gates are not held by any test.
     - low
     - The synchronous reset takes priority at the only edges at which the two readies differ, and
       the flops without a reset that an accept loads are loaded again when the held patch is taken.
       The gates stay, so that ``accept`` means a transfer at the port.
     - Listed as a weakness: the equivalence check holds the database to the RTL with the gates, and
       no bench run fails without them.
   * - R87
     - The delay-cell pass of the hold repair can break setup into an SRAM's data inputs although it
       keeps 100 ps of setup slack for each cell it adds. On a trial at 15 ps of margin (run ``gate``)
       setup went from +0.63 ps to -21.1 ps at ``u_ring_buffer.macro[0].ram.macro/wd_in[112]``,
       because an HB4xp67 on an OA21x2 of fanout 8 took 230.6 ps at SS with a 253 ps output slew that
       slowed the gate behind it. The setup repair after hold brought it back to +0.6 ps.
     - medium
     - None in release 2.0. In release 3.0 the hold repair times setup after the delay-cell pass and
       turns each new delay cell whose output misses setup into a BUFx2 of its threshold, before the
       buffer pass.
     - The clock-tree and global-route logs of run ``release-3.0`` (``Delay cells: 652 added, 0
       turned into buffers`` and ``735 added, 0 turned``); sign-off ``slack`` in run
       ``release-3.0``. Closed; no trial has yet needed a cell turned.
   * - R88
     - The clock-tree stage's hold repair puts delay cells straight on input port nets, so the
       global-route stage, which keeps each input port on a buffer of its own, adds a second buffer
       in front of each: 203 ports (197 ``patch_data``, 6 ``scan_in``) against one in release 1.4.
       No budget is missed, and the patch inputs keep 202 ps of setup slack at SS.
     - low
     - None in release 2.0. In release 3.0 ``repair_hold`` holds every port net from repair at both
       stages.
     - The global-route log of run ``release-3.0``: one ``added for`` line, ``test_mode``'s. Closed.
   * - R89
     - The specification said that the flops of each holding register sit on both sides of their
       macro, but macro 1 is mirrored and all 139 of its flops lie east of it, so only macro 0's gate
       is copied.
     - low
     - The specification says which macro's register straddles it.
     - *Tessellator slice specification*, Clocks, resets and modes; the clock-tree log of run
       ``release-2.0`` names the one gate copied.
   * - S1
     - Port budgets written as shares of the period relax the requirements' picoseconds. At 833 ps,
       40.3% and 49.9% give 335.7 ps and 415.7 ps outside the block against 380 ps and 470 ps.
     - high
     - The 1.2 GHz grade's limits keep ``input_ns`` and ``output_ns`` at 0.380 ns and 0.470 ns, and
       only the ``core_clk`` period changes. The constraints take the period alone from
       ``CORE_PERIOD_PS``.
     - Sign-off ``timing`` (``sdc`` and port slack) of ``tessellator_1g2`` in run ``release-3.0``:
       setup +0.04 ps at SS
       (an SRAM read), ``patch_ready`` +47.7 ps, the patch inputs +27.8 ps and ``point_ready``
       +15.7 ps, the tightest of the ready inputs; ``sdc`` 21 of 21. Closed.
   * - S2
     - One design description for both grades breaks ``power`` in one of them: the bench takes the
       period from ``design.json`` (0.943 ns), and at 833 ps the workload's clock is 13% off the SDC's.
     - high
     - ``tessellator_1g2`` names ``design_1g2.json`` (``core_clk`` at 0.833 ns), which
       ``scripts/grade_design.py`` writes from ``design.json`` and CI checks with ``--check``. Each
       configuration sets its own period in its ``[[mode]]`` tables.
     - Sign-off ``power`` in both configurations in run ``release-3.0``: 30.206 mW at 943 ps
       (goal 30.4) and 31.631 mW at 833 ps (goal 32.0). Closed.
   * - S3
     - Absolute scan-port budgets and the ``[[mode]]`` tables sat in the shared settings, so a period
       set there would reach both grades.
     - medium
     - The scan ports keep 470 ps (4.5 ns for chain 7) in both grades; the ``[[mode]]`` tables moved
       from the shared settings into each configuration.
     - Sign-off ``sdc`` in both configurations in run ``release-3.0``: 21 of 21 in each. Closed.
   * - S4
     - The release steps could not give SIGNOFF PASS: without ``RECORD=1`` the ``record`` check
       compares the 943 ps slack with release 2.0's and finds no rows for the new grade, and
       ``rebuilt`` compares with release 2.0's views.
     - medium
     - ``make signoff NUM_CORES=14 RECORD=1``, then commit both grades' views and both
       configurations' rows, then ``--release`` at both in a clone of that commit on the run's
       databases.
     - The release runs' verdict lines: ``tessellator`` SIGNOFF PASS, 30 passed,
       none open; ``tessellator_1g2`` SIGNOFF FAIL, 26 passed, with ``rebuilt`` and ``record`` passed and
       bench, coverage, mutants and gate-level simulation failed from row S5. Open for the 1.2 GHz
       grade until S5 is closed.
   * - S5
     - The plan says the locked bench serves the new grade unchanged, but the bench's held offers in
       ``+test=core_reset`` are never offered when the drawn reset length is shorter than the planned
       lead (the offer is set inside the loop that the reset ends). The draws follow the number of
       ``core_clk`` cycles, so seeds 1 and 2 pass at 943 ps and fail at 833 ps. Over seeds 1 to 100
       the bench fails 64 at 943 ps and 66 at 833 ps. The block raises ``patch_ready`` 5 or 6
       ``apb_clk`` edges after each reset acts.
     - medium
     - None in the block. The locked bench runs the held offer's loop to the later of the offer
       edge and the release, and fails with a ``bench:`` message when a planned edge is not set up.
     - ``runs/held-offer-bench.rst``: the changed bench passes ``core_reset`` at seeds 1 to 100 and
       takes all 16 pairs of lead and length at both periods, and fails two scratch faults of the
       block at every seed. The lock holds the change, and sign-off ``bench`` passes 16 of 16 with it
       at both periods on release 3.1's RTL, and gate-level simulation 24 of 24 at both grades in
       the release runs of run ``release-3.1``. Closed.
   * - R90
     - After the gate split, the scan enable of 24 clock gates hung on one BUFx2, and its routed net
       read 326.3 ps of slew at SS against 320 ps (trial ``gsplit``, ``electrical`` failed at both
       grades). The timing ECO repaired setup and hold only.
     - high
     - The timing ECO gives each net over the slew limit the next drive of its driver and routes it
       again. In trial ``eco2`` the BUFx2 became a BUFx3 and both configurations' ``electrical``
       passed.
     - Sign-off ``electrical`` at both grades in run ``release-3.0``: 13 of 13 in each; the ECO gave
       one net a NOR2x2 for its NOR2x1. Closed.
   * - R91
     - The gate split broke ties by odb handle strings, which are addresses, so three runs of the
       clock-tree stage on one placement gave three flop-to-copy assignments.
     - medium
     - Ties are broken by instance name.
     - Trial ``det``, run beside ``release-3.0`` from the same placement, wrote a clock-tree database
       byte for byte that of run ``release-3.0``. Closed.
   * - R92
     - The split had no cap, so 52 gates kept more than 48 flops (up to 93), among them a copy of the
       point port's transit gate with 65.
     - low
     - A gate takes one more copy while any cluster holds more than 48 flops.
     - The clock-tree log of run ``release-3.0``: 54 gates split into 233, the split adding copies
       until no cluster holds more than 48 flops. Closed.
   * - R93
     - The flow wrote one hand-off SDC at the Makefile's 833 ps, so the 1.06 GHz grade's view would
       carry an 833 ps clock or fail ``rebuilt``; ``make signoff`` and CI ran only ``tessellator``;
       nothing ran ``grade_design.py --check``; the interface description gave only 943 ps.
     - medium
     - Liberty and SDC views per grade, named by configuration, each configuration's ``rebuilt``
       comparing its own; ``make signoff`` and CI run both configurations; CI runs the check; the
       interface description gives both periods.
     - Run ``release-3.0`` and the hand-off read-back on it: ``scripts/check_handoff.sh``, which
       ``make check-handoff`` runs, read back both grades' views against their own sign-off runs, 15 of 15; ``rebuilt`` 5 of 5 in each release run; the CI
       rehearsal ran both configurations and the check. Closed.
   * - R94
     - ``+test=tri_stall`` at seeds other than 1 gives a wrong index in the centre pair of a patch
       that ends in a single-point centre and is followed at once by another patch with an inner
       ring (patch 14, triangle 32: indices 26 41 32 against 26 27 32). The stitcher picks the index
       cache macro by the ring slot's parity and the centre takes no slot, so the next patch's
       ring 1 lands in the macro that the centre pair still reads, and a ``tri_ready`` hold lets it
       overwrite an unread entry. It fails 11 of 30 seeds at 943 ps and 9 of 30 at 833 ps.
     - high
     - The macro is bit 0 of the inner-ring count (``pend.cache_ring``) for the read, the clash
       test against the staged write and the write, as *Tessellator slice specification*, Index
       cache, states. No other use of the slot's parity stands for the cache's alternation.
     - Ring bench ``+test=centre_cache`` (a quad, a tri 0x00F1 ending in a single-point centre, a
       quad), which fails on release 3.0 with (11, 4, 12) for (11, 6, 12) at both periods and passes
       on release 3.1; ``scripts/sweep_bench.sh tri_stall`` at seeds 1 to 30 at both periods
       (``runs/release-3.1/tri-stall.txt``); sign-off ``bench`` and ``gatesim`` of both grades in
       run ``release-3.1``. Closed.
   * - R95
     - At 833 ps the main bench alone catches 19 of 20 control mutants of the sign-off draw against
       20 of 20 at 943 ps. Mutant 107 (``setup_watch`` held at 0 in ``tess_patch_in``) passes
       ``+test=point_stall`` at seed 1 at 833 ps and is caught only by the ring bench's
       ``centre_lead``. The lead check of a small patch catches it at 18 of 30 seeds at 943 ps and
       23 of 30 at 833 ps.
     - low
     - A run of ``point_stall`` that meets a small patch's lead limit at every period, in a later
       bench change. The bar (70%) is met.
     - Sign-off ``mutants`` of ``tessellator_1g2`` with the held-offer bench
       (``runs/held-offer-bench/mutant-107.txt``). On release 3.1's RTL the release run of
       ``tessellator_1g2`` in run ``release-3.1`` catches mutant 107 with ``point_stall`` at seed 1
       and 20 of 20 in control logic, but the catch still depends on the seed. Open.
   * - R96
     - The held control word had no reset and the core took any toggle edge once out of its own
       reset. After both resets together with the toggle at 1, the reset of the toggle forged an
       edge that gave the core the stale word, and it wound patches with CW 1 while CTRL held 0x1.
       At power-up an APB side that ran from an unknown state before its reset acted could send a
       stale or unknown word, and a four-state simulation kept ``patch_ready`` unknown.
     - high
     - The held word is reset with the APB side. The core synchronizes the APB reset pin and the APB
       side's synchronized reset, holds CTRL's reset value while that side is in reset, and after a
       core reset listens to that side only once the pin reads high (*Tessellator slice
       specification*, Clocks, resets and modes).
     - Extra bench ``tests/tess_ctrl_tb.sv`` (``both_resets_cw1`` fails on release 3.0 at seeds 1 to
       30 at both periods, ``both_resets_cw0`` passes there) and ``scripts/powerup_check.sh`` (six
       start states at both periods, 8 of 12 runs fail on release 3.0); both pass on release 3.1's
       RTL. The release runs of run ``release-3.1`` pass ``crossings`` 11 of 11 with the entries of
       both new synchronizers, and gate-level simulation 24 of 24. Closed.
   * - R97
     - In the first form of the R96 mend (commit ``92c6dd4``) the core's edge detector held while the
       pin read low and took the edge afterwards. When the end-of-reset toggle and a CTRL write's
       toggle both arrived during a pulse of ``apb_rst_n`` that spans no ``apb_clk`` edge, the two
       flips cancelled and the write was lost (16 of 20 clock phases at both periods, the core at
       0x1 while CTRL read 0x0). A deferred take could also sample the held word 5 ps after it
       changed, a metastability hazard.
     - high
     - The edge detector follows the synchronizer at every edge, so every take comes two or three
       ``core_clk`` edges after its toggle flips. A core that has its word always listens; a waiting
       core listens once the pin reads high, and the APB side repeats a toggle that it missed.
     - The review's glitch case on the RTL of commit ``ec3bc9d``: writes of 0x0 and 0x3, glitches
       ending 50, 300 and 2,000 ps before the next edge, 20 clock phases, both periods, no failure,
       closest take 1,895 ps at 943 ps and 1,719 ps at 833 ps (``runs/release-3.1/review.txt``).
       Not a test of the project: the case is the review's scratch bench. Closed in ``rtl/``.
   * - R98
     - After a core reset the core reads the APB side's view once the pin reads high. With a pulse
       of ``apb_rst_n`` that spans one ``apb_clk`` edge at power-up, or with two synchronizers that
       resolve a cycle apart, the pin could read high before that view had seen the APB side's
       reset, and the core took the unreset word (seeds 12 and 21 of 30 at both periods). With
       ``apb_rst_n`` high at power-up and asserted later, the core took the unreset word.
     - medium
     - The pin passes four flops, the APB side's reset two. ``apb_rst_n`` must be low from power-up
       and span at least two ``apb_clk`` edges (*Tessellator slice integration*, Resets).
     - The review's Verilator power-up case on the RTL of commit ``ec3bc9d`` with the pin over one
       and over two edges, seeds 1 to 30 at both periods: no failure (``runs/release-3.1/review.txt``).
       A pin high at power-up stays outside the rule and was not run again.
   * - R99
     - Sign-off's mutant run draws survivor 20, which cuts the core's synchronizer of ``apb_rst_n`` from
       four flops to two (``tess_sync``, ``stage[i - 1]``). A main bench that does not time the
       core's reset value after ``apb_rst_n`` rises misses it and catches 25 of 30 mutants alone,
       under the bar of 26 that a release run holds it to.
     - medium
     - The locked main bench fails a run unless ``patch_ready`` is high at the sixth or seventh
       ``core_clk`` edge after ``apb_rst_n`` first rises, and ``tests/tess_ctrl_tb.sv`` checks that
       ``patch_ready`` rises 6 to 7 ``core_clk`` edges after ``apb_rst_n`` rises.
     - The release runs of both grades on run ``release-3.1``'s databases: ``mutants`` passes with
       26 of 30 (86.7%) by the main bench alone and 20 of 20 in control logic, mutant 20 caught,
       and each bench and gate-level run log shows 6 edges (``runs/release-3.1/release-signed.txt``). The main bench's
       check fails copies with two, three and six stages at seeds 1 to 12 of ``apb_reset`` and
       ``core_reset`` at both periods (``runs/release-3.1/bench-patch.txt``); ``tess_ctrl_tb`` fails
       copies with two and three stages at every seed (``runs/release-3.1/mutant-20.txt``).
