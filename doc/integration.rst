Tessellator slice integration
=============================

``tessellator`` is delivered as one flat ASAP7 block with seven SRAM macros inside. Its signals and
its own power grid use M1 to M7, and its supply pins are the M7 straps, so you route over it and feed
it on M8 and above. The ports, their protocols and the register map are in the *Tessellator slice
interface*.

Outline and pins
----------------

The outline is a 2:1 rectangle, long side east-west, sized at each floorplan so that cells and
macros fill 54% of the core. It therefore follows the synthesized area, and the LEF abstract of the
build that you take is the reference. The final database of run ``second-pass`` has a die of
232.74 x 116.37 um with its origin at the lower left corner, and a core of 228.42 x 112.05 um inset by
2.16 um on every side.

Each group of pins is placed within a fixed stretch of its edge, on M4 along the west and east edges
and on M5 along the south edge. The north edge has no pins.

=============================== ====== ================== =======================
Ports                           Edge   Span (fraction)    Span in that outline (um)
=============================== ====== ================== =======================
``patch_*``                     west   0.25 to 0.75       y 28.96 to 86.87
``point_*``                     east   0.50 to 0.98       y 57.92 to 113.51
``tri_*``                       east   0.02 to 0.50       y 2.32 to 57.92
``apb_*`` (``apb_clk`` too)     south  0.05 to 0.40       x 11.58 to 92.66
``core_clk``, ``core_rst_n``    south  0.49 to 0.51       x 113.51 to 118.15
``scan_*``, ``test_mode``       south  0.60 to 0.95       x 139.00 to 220.08
=============================== ====== ================== =======================

Every input that the block reads drives one ``BUFx2`` (``apb_clk`` one ``BUFx12`` and ``core_clk``
two), and every output is driven by a ``BUFx2``.
``patch_data[255:212]`` and ``apb_pwdata[31:2]`` are not read and have no load inside.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, at the kit's core voltage (0.7 V typical, 0.63 V
at the slow corner, 0.77 V at the fast corner). The grid has M1 and M2 rails, M5 and M6 straps at a
5.4 um pitch, and M7 straps over the whole core, which are the block's supply pins. The SRAMs' M4
supply pins are reached from the M5 straps that cross them.

============== ======= =========== =========== ================================================
Pins           Layer   Width (um)  Pitch (um)  Position
============== ======= =========== =========== ================================================
``VSS`` straps M7      0.544       10.8        centres at x = 4.160 + k * 10.8 um
``VDD`` straps M7      0.544       10.8        centres at x = 5.248 + k * 10.8 um
============== ======= =========== =========== ================================================

The first ``VSS`` strap is centred 2.0 um inside the core's west edge, and its ``VDD`` strap follows
after a gap of 0.544 um. The straps run upright from y = 2.15 um to the top of the core, 21 of each
net in the outline above.

M8 straps over the block
~~~~~~~~~~~~~~~~~~~~~~~~

Your M8 grid crosses the M7 straps at right angles. Run horizontal ``VDD`` and ``VSS`` straps of
1.6 um, each net at a pitch of 32.4 um, with every ``VSS`` strap 16.2 um above a ``VDD`` strap, and
drop a V7 via array at every crossing with an M7 strap of the same net. Place the block so that a
``VDD`` M8 strap is centred 9.3 um above its lower edge. In the outline above the ``VDD`` straps then
cross at y = 9.3, 41.7, 74.1 and 106.5 um and the ``VSS`` straps at y = 25.5, 57.9 and 90.3 um, which
gives 84 ``VDD`` and 63 ``VSS`` crossings. This phase leaves 25.5 um without a ``VSS`` feed at the
north and at the south edge, and 9.3 um without a ``VDD`` feed. A copy that is flipped north to south,
or placed at another phase of your grid, sees other feed points and needs its own drop analysis, so
place every copy in R0 or MY (mirrored east to west) with its lower edge 9.3 um below a ``VDD`` strap.

Sign-off feeds the grid only at these crossings. ``scripts/power_sources.tcl`` reads the M7 straps
from a database and prints the ``[power]`` sources for the sign-off configuration::

    DB=build/tessellator/6_final.odb openroad -no_init -no_splash -exit scripts/power_sources.tcl

``M8_PITCH`` and ``M8_OFFSET`` (in um) override the pitch and the height of the first ``VDD`` strap,
so rerun it if you place the block on another row of your grid.

The pitch was taken from static drop estimates in OpenROAD's PDNSim on the clock-tree databases, fed
only at the crossings. The cells drew the power of the sign-off workload at the typical corner with
placement parasitics (about 13 mW), and each SRAM drew its Liberty power plus its budget (4 mW for
each ``fakeram_256x128``, 2 mW for each smaller macro), about 31 mW in all. With the strap rows moved
up in quarter-pitch steps, the worse rail dropped at most 1.3% at a 32.4 um pitch. On the earlier
database of 02:31 UTC the same pitch gave 1.2%, and 43.2 um and 54 um gave 1.8% and 2.4%. The
32.4 um pitch keeps the block under half of its 3% limit, which leaves room for the power of the
routed design, and it is three times the M7 pitch. These are estimates, because the databases were
not routed. The 3% covers the block from the M8 crossings down. The drop in your
M8, M9 and bumps adds to it and must be budgeted at the chip level.

Clocks
------

``core_clk`` (943 ps) and ``apb_clk`` (10 ns) are asynchronous to each other. The ``core_clk`` tree
is rooted at its south-centre pin, and the SRAM clock pins are balanced to the register tree.

``scripts/report_handoff.tcl`` reports the insertion latency in one session per corner::

    CORNER=slow DB=build/tessellator/6_final.odb openroad -no_init -exit scripts/report_handoff.tcl

It writes ``reports/handoff_latency_slow.rpt`` (or ``_fast``) and ``reports/handoff_fanout.rpt``
under the build folder, with the latency of every SRAM pin, the clock-to-output arrival of every
output and the first cell behind every input. A latency there is the clock arrival at the pin,
midway between its early and late arrival under the 5% derates.

The figures below come from the final database of run ``second-pass`` with extracted parasitics,
in ps.

============ ===================== ===== ======================= =======================
Clock        Sinks                 Count Slow min / mean / max   Fast min / mean / max
============ ===================== ===== ======================= =======================
``core_clk`` registers             12374 312.3 / 396.4 / 476.8   182.9 / 229.3 / 292.9
``core_clk`` west port registers   220   380.7 / 387.3 / 398.7   220.0 / 223.9 / 230.8
``core_clk`` east port registers   234   377.9 / 390.9 / 403.2   221.3 / 226.1 / 231.7
``core_clk`` SRAM clock pins       7     373.5 / 381.6 / 396.0   214.1 / 218.3 / 224.9
``apb_clk``  registers             182   113.2 / 114.9 / 118.7   60.9 / 62.8 / 66.2
============ ===================== ===== ======================= =======================

The clock-to-output arrival, from the clock edge at the clock pin to the output pin, is:

============================== ======================= =======================
Outputs                        Slow, early to late     Fast, early to late
============================== ======================= =======================
``patch_ready``                500.0 to 576.8          279.1 to 319.5
``point_*`` (150 bits)         477.4 to 671.0          270.5 to 367.4
``tri_*`` (66 bits)            474.2 to 609.0          268.0 to 333.8
``apb_*`` (34 bits)            226.7 to 315.0          122.2 to 159.9
============================== ======================= =======================

Port timing
-----------

The budgets are the specification's limits. An input budget is the external delay to the pin and an
output budget the external delay from it. Both count from the mean clock arrival at the block's
registers, so you balance your clocks against that arrival (see *Clocks*), not against the clock
pin. The setup uncertainty is 28 ps and the hold uncertainty 8 ps on both clocks.

=================================== ====== ================ ================ ==========
Ports                               Mode   Input delay      Output delay     Load
=================================== ====== ================ ================ ==========
``patch_valid``, ``patch_data``     func   0 to 380 ps
``patch_ready``                     func                    0 to 470 ps      4 fF
``point_ready``, ``tri_ready``      func   0 to 470 ps
``point_*``, ``tri_*`` outputs      func                    0 to 470 ps      15 fF
``apb_*``                           func   0 to 4.5 ns      0 to 4.5 ns      4 fF
every port                          shift  0 to 4.5 ns      0 to 4.5 ns      as in func
=================================== ====== ================ ================ ==========

Every input is driven by ``BUFx2_ASAP7_75t_R``. ``core_rst_n`` and ``apb_rst_n`` are asynchronous and
synchronized inside on assertion and on release, and each is bounded to one period of its own clock.
In func the scan outputs carry no data and are not timed.

Scan and modes
--------------

================ ============= =============== ===============================================
Mode             ``scan_en``   ``test_mode``   Clocks
================ ============= =============== ===============================================
func             0             0               ``core_clk`` 943 ps, ``apb_clk`` 10 ns
shift            1             1               both at 10 ns
================ ============= =============== ===============================================

``test_mode`` bypasses the two reset synchronizers and holds every SRAM chip enable low, and the clock
gates pass the clock while ``scan_en`` or ``test_mode`` is high. Every flop but the reset
synchronizers is scanned, in eight chains stitched by placement:

======== ============ ===================================
Chain    Clock        Registers (run ``second-pass``)
======== ============ ===================================
0 to 6   ``core_clk`` 1,767 to 1,769 each
7        ``apb_clk``  180
======== ============ ===================================

``scan_in[i]`` feeds chain ``i`` and ``scan_out[i]`` leaves it. The scan flops have only an inverted
output, so every link of a chain inverts. Your patterns must count the flops of each chain (or read
them from the netlist) to know the polarity at ``scan_out``.

Hand-off views
--------------

``make handoff`` and ``make gds`` write the views of the final database. The paths are under the build
folder (``build/tessellator``).

================= ============================================ ==========================================
View              File                                         Note
================= ============================================ ==========================================
GDS               ``6_final.gds``                              SRAM cells are empty, since the kit has
                                                               no layout for them
LEF abstract      ``handoff/tessellator.lef``                  occupied layers blocked
Liberty           ``handoff/tessellator_slow.lib``,            one corner per session, arcs without an
                  ``handoff/tessellator_fast.lib``             input driving cell
Netlist           ``handoff/tessellator.v``,                   the second with supply connections
                  ``handoff/tessellator_pg.v``
SPEF              ``handoff/tessellator_slow.spef``,
                  ``handoff/tessellator_fast.spef``
SDC               ``handoff/tessellator_func.sdc``,            ps and fF, port budgets as numbers with
                  ``handoff/tessellator_shift.sdc``            their reference registers
Reports           ``reports/handoff_latency_slow.rpt``,        ``scripts/report_handoff.tcl``
                  ``reports/handoff_latency_fast.rpt``,
                  ``reports/handoff_fanout.rpt``
================= ============================================ ==========================================

The SRAM views are typical only, so every timing figure that passes through a macro carries the 10%
macro derate and is an estimate.
