Release 1.4: ECO 2 on release 1.3
==================================

In release 1.3 ``patch_ready`` is a register, so it is still high in the cycle before the
``core_clk`` edge at which a core reset takes effect. A patch offered then transfers at that edge and
is dropped, counted in neither PATCHES nor CULLED (design review row R73). ``apb_pready`` is loaded in
the setup phase, so an access whose access phase ends at the edge at which the APB reset acts
completes there and a write is lost. ECO 2 gates both ready ports with the synchronized reset of
their domain. It is an engineering change on release 1.3's routed database with the placed spare
cells: the RTL, bench, model and flow of release 1.2 and ``eco/eco1/`` stay as they are, and ``make
eco2`` applies the patches of ECO 1 and then those of ``eco/eco2/`` to a copy, synthesizes the copy
for equivalence, and changes ECO 1's database. ``release-1.4/`` holds the tool's own lines of each
run, the spare report and the layout pictures of the changed nets.

The change
----------

The RTL patch keeps both ready registers and their names, and drives each port through an AND gate
with the domain's reset after the bypass multiplexer (``rst_n`` of ``tess_reset_sync``):

- ``patch_ready`` is the ready register AND ``core_rst``, and ``accept`` reads the port's value;
- ``apb_pready`` is the ready register AND ``apb_rst``, and the write strobe reads the port's value.

In ``func`` the multiplexer passes the second synchronizer flop, which is low in the cycle before the
edge at which the reset acts, so neither port takes a transfer there or at any later edge in reset.
The first flop is not used, since its output can be metastable. In ``test_mode`` the multiplexer
passes the pin, so each ready is low while its pin is low. That gives the block's only paths from an
input to an output, two from the reset pins and two from ``test_mode``, which the integration notes
name. The paths from the reset pins exist only in ``test_mode`` and are bounded in ``shift`` by the
resets' own ``set_max_delay`` of one clock period less each port's 4.5 ns output budget. The paths
from ``test_mode`` are not timed, since it is held in every mode. The constraints did not change.

In the database each ready register has only a QN output, which an inverter turns into the ready
net that drives the port's output buffer and one more gate (the accept's NAND2, or the write
strobe's AND4). An AO21 with its B input tied low is an AND gate, and each spare group holds one. The
spare AO21 nearest each port takes the ready net on A1 and a branch of the domain's reset tree after
the multiplexer on A2. Its output, a new net, takes over the output buffer and the gate:

=============== ================ ========= ============ =============================================
Port            Spare            Distance  A1 (ready)   A2 (reset)
=============== ================ ========= ============ =============================================
``patch_ready`` ``spare_1_0_4``  21 um     ``net285``   ``net7450``, a leaf of the core reset tree
                                                        after AOI21 ``_088457_``
``apb_pready``  ``spare_0_3_4``  28 um     ``net283``   ``_037126_``, the APB reset after OA21
                                                        ``_088485_``
=============== ================ ========= ============ =============================================

The distance is from the port's pin to the centre of the spare group. ``eco/eco2/eco.py`` checks each
piece before it rewires: that the ready net comes from the named flop through an inverter and has two
loads, that the reset net leads back through buffers to the multiplexer after the second
synchronizer flop, and that the spare is an unused AO21. The sense of the reset net is proved by the
equivalence check.

The change is metal-only, and its own targets follow from it:

- ``cells_added``, ``cells_removed`` and ``cells_moved`` at most 0, since two placed spares make the
  gates;
- ``nets_rerouted`` at most 8: at each port the new gated net, the ready net (it loses two loads and
  gains the spare's A1), the reset net (it gains A2) and the spare group's tie-low net (it loses A1
  and A2).

The ``[frozen]`` table of ``signoff/tessellator_eco2.toml`` keeps ports, pins, pin order, outline,
placement, clock tree and base layers against ``build/tessellator_eco1/6_final.odb``, release 1.3's
final database, with no exception.

Spare cells
-----------

``make eco2-spares`` lists the spare groups nearest each port after the change
(``release-1.4/spares.txt``, run ``eco2-a``). Each group has six gates on one tie cell, 32 groups in
all, and ECO 2 uses one AO21 of each of two groups. Every group near the two ports still holds a
NAND2, a NOR2, an inverter, a buffer and an OAI21, and the next group out from each port holds an
AO21 too:

.. code-block:: text

   patch_ready: group 1_0 at 21 um, free BUFx2 INVx2 NAND2x1 NOR2x1 OAI21x1, used AO21x1
   patch_ready: group 2_0 at 39 um, free AO21x1 BUFx2 INVx2 NAND2x1 NOR2x1 OAI21x1, used none
   patch_ready: group 1_1 at 48 um, free AO21x1 BUFx2 INVx2 NAND2x1 NOR2x1 OAI21x1, used none
   patch_ready: group 0_0 at 50 um, free AO21x1 BUFx2 INVx2 NAND2x1 NOR2x1 OAI21x1, used none
   apb_pready: group 0_3 at 28 um, free BUFx2 INVx2 NAND2x1 NOR2x1 OAI21x1, used AO21x1
   apb_pready: group 0_2 at 32 um, free AO21x1 BUFx2 INVx2 NAND2x1 NOR2x1 OAI21x1, used none
   apb_pready: group 1_3 at 56 um, free AO21x1 BUFx2 INVx2 NAND2x1 NOR2x1 OAI21x1, used none
   apb_pready: group 0_4 at 57 um, free AO21x1 BUFx2 INVx2 NAND2x1 NOR2x1 OAI21x1, used none
   spare gates: 190 free, 2 in use

ECO route
---------

``make eco2`` rewires with ``eco/eco2/eco.py rewire`` and routes the eight nets by the method of ECO 1,
now shared with the timing ECO stage in ``scripts/eco_route.py`` and ``scripts/eco_route.tcl``: a DEF
copy in which the eight nets are the only signal nets and every other wire within 15 um of each net's
pins is held as an obstruction, a detailed route of that copy in a fresh session that fails on any
marker, and a splice of the eight wires back into the rewired database that checks every shape.
``eco.py check`` then confirms that every one of the 377,515 instances keeps its place and master and
that none was added.

Run ``eco2-a`` held the wires in one window around all eight nets, from the die's west edge to x
148 um (1,066,048 obstructions from 28,978 nets). The router left 53 markers after its first pass, 4
after its second and none after its third, 219 um of wire in all, in 96 s, and a second run of the stage at 4 threads wrote the same
``5_eco2.odb`` byte for byte. Run ``eco2-b`` followed the change of the shared route to one window
around each net (``eco-route.rst``): it held 576,739 shapes of 16,625 nets and routed the same eight
nets with the same shape counts (1,025 shapes in all) and no marker. The views of the two databases
are byte for byte equal.

.. image:: release-1.4/eco2-patch_ready.png

.. image:: release-1.4/eco2-apb_pready.png

The pictures show the cells near each port in light grey, the spare cells in light green and the
spare in use in dark green. Hatched purple wires are release 1.3's, and solid wires are ECO 2's, one
colour a net. At ``patch_ready`` the ready net now runs from the inverter near the west edge to the
spare group at (16, 44) um and the gated net back to the output buffer, and the reset branch
``net7450`` gains a stub to the spare. At ``apb_pready`` the ready net runs from the inverter at x 131
um to the spare group at (102, 16) um, and the gated net from there to the output buffer at x 90 um.

Timing of the gated ports
-------------------------

``eco/eco2/timing.tcl`` extracts the changed database, reports both ports in ``func`` and in
``shift``, and fails on any path through the eight nets that misses (864 endpoints in ``func``, 480
in ``shift``, none missing). Sign-off's own figures for the two ports (``timing/MODE/CORNER/sta.tsv``):

=============== ======== ========= ============ ============
Port            Mode     Check     Release 1.3  Release 1.4
=============== ======== ========= ============ ============
``patch_ready`` func     setup SS  +298.0 ps    +69.9 ps
``patch_ready`` func     hold FF   +54.6 ps     +87.4 ps
``apb_pready``  func     setup SS  +5,297.9 ps  +5,182.6 ps
``apb_pready``  func     hold FF   +61.2 ps     +91.6 ps
``patch_ready`` shift    setup SS  +5,325.1 ps  +5,243.7 ps
``patch_ready`` shift    hold FF   +54.6 ps     +87.4 ps
``apb_pready``  shift    setup SS  +5,297.9 ps  +5,218.6 ps
``apb_pready``  shift    hold FF   +61.2 ps     +91.6 ps
=============== ======== ========= ============ ============

Release 1.3's figures are those of run ``release-1.3`` (configuration ``tessellator_eco1``), and
release 1.4's those of run ``eco2-a``.

The setup path of ``patch_ready`` now starts at the second core reset synchronizer flop,
``u_core_reset.rst_n_sync``, near the middle of the die's bottom half, and runs through the
multiplexer, two buffers of the reset tree and the spare to the west edge. Its +69.9 ps is the margin
left inside the 470 ps budget outside the block. The hold paths still start at the ready registers,
now one gate later. In ``shift`` the path from ``core_rst_n`` to ``patch_ready`` has +4,672.7 ps and
the one from ``apb_rst_n`` to ``apb_pready`` +5,121.8 ps (``eco/eco2/timing.tcl``, run ``eco2-b``).

Before and after
----------------

ECO 2 on the database of run ``eco2-b`` (figures of ``signoff run signoff/tessellator_eco2.toml
--record``, run ``eco2-c``), against release 1.3 (run ``release-1.3``, configuration
``tessellator_eco1``):

========================= ============= =============
Figure                    Release 1.3   ECO 2
========================= ============= =============
frozen (7 kinds)                        0 changes
cells_added                             0
cells_removed                           0
cells_moved                             0
cells_resized                           0
nets_rerouted                           8
``patch_ready`` setup, SS +298.0 ps     +69.9 ps
``apb_pready`` setup, SS  +5,297.9 ps   +5,182.6 ps
Setup, SS                 +16.219 ps    +16.234 ps
Hold, FF                  +6.702 ps     +6.7 ps
Setup, shift, SS                        +4,678.4 ps
Power                     32.0026 mW    32.0027 mW
Placed cells              75,147        75,147
Cells of files.synth      68,824        68,449
Wire                      376,982 um    377,072 um
Endpoints under an        2,506         2,898
exception
========================= ============= =============

The worst setup and hold paths of the block are elsewhere and stay where they were. The worst setup
path in ``shift`` is now the path from ``core_rst_n`` to ``patch_ready``. In ``shift`` the reset pins
also reach the accept and the APB write strobe through the gates, so 392 more endpoints are bounded
by the resets' ``set_max_delay``. ``files.synth`` is the doubly patched RTL synthesized again, which
the equivalence check compares with the changed netlist; the database keeps release 1.3's cells.

Bench patch and review
----------------------

The bench patch ``eco/eco2/tb.patch`` finds the edges at which a reset acts from the reset pins
alone, fails any patch transfer or completed APB access at such an edge in every run, and times core
and APB resets against a held patch offer and held CTRL accesses in ``+test=core_reset`` and
``+test=apb_reset``. ``+test=ports`` adds random resets of both domains, the ready gates in
``test_mode`` and reset pulses that span no clock edge. *Tessellator slice verification*, Reset-edge
checks at the ports, gives every check, its failing line on release 1.3's RTL and on each scratch fault, and the
pass. On release 1.3's RTL the runs stop with::

    BENCH FAIL patch_ready high in the cycle before core_clk edge 13874, at which the core reset acts (core_rst_n sampled low at edge 13872)
    BENCH FAIL apb_pready high while the APB reset is asserted

and, with the earlier checks switched off in a scratch copy, ``BENCH FAIL patch 114 transferred at
core_clk edge 13874, at which the core reset acts`` and ``BENCH FAIL APB write of 000 completed at
apb_clk edge 298, at which the APB reset acts``. One scratch fault passes every run: the ports gated
while ``accept`` and the write strobe read the ungated readies, which no port can show (design
review row R86).

A fresh review with only the requirements, the specification and the interface beside the two
patches swept the reset phase and length against a held patch and held APB accesses, both resets in
each order, ``test_mode`` changes, X after power-up and the scan chains, on the RTL, on the
synthesized netlist and on the netlist of the rewired database, and ran the RTL and the rewired
netlist in lockstep for about 157,000 ``core_clk`` edges of random resets and traffic with no
mismatch. It found no transfer at an edge at which a reset acts, and nine findings on the documents
and the bench, rows R76 to R86 of the design review record with the bench patch's review. R73 is
closed by ECO 2's bench.

In run ``eco2-b`` the ``power`` and ``ir`` checks failed on the workload run on the final netlist,
a false failure of the bench patch's output-edge monitor (*Tessellator slice verification*, Reset
edges from the pins), which was mended before run ``eco2-c``. With the mended patch, run ``eco2-c`` gave::

    SIGNOFF PASS tessellator_eco2: 30 passed; not applicable: antenna, levels, faults, record

with bench 16 of 16, gate-level simulation 24 of 24, coverage 100.0% of lines and 99.8% of
branches, mutants 26 of 30 (86.7%) and 20 of 20 in control logic by the main bench alone, and
``frozen`` 7 of 7 with 0 changes (``release-1.4/eco2-c.txt``). ``record`` wrote the 31 figures of
``tessellator_eco2`` into ``runs/signoff.csv``. The kit's deck ran on 58 of the die's 288 windows, as
in every run; which of them cover the eight nets was not worked out. The ``routing`` check holds the
LEF's rules over the whole die, and found no violation.


The one make signoff on a clean clone
-------------------------------------

``make signoff NUM_CORES=14`` ran on a clean clone of commit ``383e6e6`` with an empty build folder
and an empty HOME, run ``release-1.4``. It took 3 h 48 min 31 s of wall time with a peak resident set
of 27,462,252 kB, on 15 cores (run ``release-1.3``, with two configurations, took 1 h 24 min 45 s;
where the extra time went was not worked out, since every stage's output came out byte for byte as
before). The database of release 1.2 came out byte for byte that of run ``release-1.2d`` (md5
``0249dee00610889970d2cdbb7985cbd1`` of ``6_final.odb``), ECO 1's ``5_eco.odb`` byte for byte that of
run ``eco1-c`` (md5 ``a4d6725e773575ed23a93b872a67c9b5``), and ECO 2's ``5_eco2.odb`` byte for byte
that of run ``eco2-b`` (md5 ``4b450a7871bb0aa55be2bd02b140fd47``). Its verdict lines
(``release-1.4/make-signoff.txt``)::

    SIGNOFF PASS tessellator: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS tessellator_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS tessellator_eco2: 31 passed; not applicable: antenna, levels, faults
    30 passed, 0 failed

Each configuration passed ``lock``, ``rebuilt`` (5 of 5 views against its own committed views) and
``record`` (33 of 33 for ``tessellator_eco2`` against the rows that run ``eco2-c`` wrote), and
``tessellator_eco2`` passed ``frozen`` (7 of 7, no change) and its 15 goals. The project's own checks
passed 10 of 10 on each database: floorplan and fanout on the placed database, SLVT, the four-state
run on each configuration's RTL and netlist, the scan shift through all 8 chains of each netlist,
the hand-off reports at SS and FF, and the macro budgets. ``tessellator_eco2``'s figures in this run:
setup +16.2 ps at SS, hold +6.7 ps at FF, +15.8 ps at TT and +27.9 ps at SS, port-register skew
29.9 ps, clock slew 48.5 ps, IR drop 0.94% (6.6 mV), wire 377,072 um.

Release runs
------------

``signoff run signoff/NAME.toml --release -j 5`` ran for the three configurations side by side in a
clone of ``95a4afa`` (tag ``release-1.4``) on the databases of run ``release-1.4``, each with its own
``--out``. Each gave SIGNOFF PASS with none open (``release-1.4/release.txt``,
``release-eco1.txt``, ``release-eco2.txt``)::

    SIGNOFF PASS tessellator: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS tessellator_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS tessellator_eco2: 31 passed; not applicable: antenna, levels, faults

in 41 min 27 s, 41 min 58 s and 42 min 25 s. ``make check-handoff`` in the same clone was started
after them; its result was not in when this record was written.
