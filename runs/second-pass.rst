Second pass
===========

This pass takes the RTL of commit ``f8d0382``, in which the stitcher uses a ring word only once its
beat has left the point port, from synthesis to GDS and runs the whole sign-off on the result. It
also moves the two index-cache macros apart and changes how the clock tree balances the port
registers, after the routed runs below showed why each was needed. Synthesis, placement and the
clock tree ran on eight threads (four for cts-5 and grt-5), detailed route on fourteen.

RTL and bench
-------------

The ring buffer now counts the beats that leave the point port beside the words written into each
macro, per ring slot, and the stitcher sees the smaller count, so no triangle leaves before its
points. The transfer is registered at the east edge before it reaches the counts, because
``point_ready`` arrives 470 ps into the cycle. Synthesis gave 221 more flops (12,552 scan flops).
All twelve bench runs pass; the quad-64 patch now takes 8,295 cycles (8,292 before), and every run
checks that each triangle names only points taken on the point port at an earlier edge. On the
previous RTL that check failed in ``point_stall`` and ``ports``.

Placement, clock tree and global route
--------------------------------------

==================== ============ ============ ============ ============ ============
Figure               place-3      cts-3        grt-3        cts-5        grt-5
==================== ============ ============ ============ ============ ============
setup WNS (SS)       +16.5 ps     -4.12 ps     +0.21 ps     +1.68 ps     -0.55 ps
hold WNS (FF)        +16.2 (SS)   +9.78 ps     +7.61 ps     +9.52 ps     +10.01 ps
hold buffers                      8,887        278 more     9,440        374 more
port delay buffers                                          125
cell area            10,198 um2   11,410 um2   11,432 um2   11,452 um2   11,480 um2
overflow                                       0                         0
==================== ============ ============ ============ ============ ============

Areas leave out the macros. place-4, cts-4 and grt-4 repeat place-3 to grt-3 on the floorplan with
the index-cache gap (commit ``1fd54d1``) and give +41.7, -0.40 and +0.16 ps; cts-5 and grt-5 start
from place-4. The worst path at cts-3 runs from ``patch_valid`` into the enable of
``u_patch_in.context_gate``, whose clock arrives 165 ps before the mean so that its registers sit
at the mean; repair at global route closed it. grt-5 uses 44.2% of M2, 40.5% of M3 and 19.8% of M4,
with no overflow, and 499,962 um of global wire.

Detailed route of the abutted index cache
-----------------------------------------

droute-3 (``make route`` on grt-3, eleven threads) took 1 h 8 min and peaked at 26.1 GB. The
iterations left 17,121, 1,956, 984 and 15 markers, then one marker to the iteration cap of 20::

    violation type: Metal Spacing
        srcs: inst:u_index_cache.macro\[1\].ram.macro net:u_index_cache.macro\[0\].ram.rdata\[0\]
        bbox = (187.5420, 72.1920) - (187.5660, 72.2400) on Layer M4

It is the same marker as in the first pass. The upper index-cache macro's ``rd_out[0]`` pin lies
48 nm above its lower edge, and the lower macro's M4 obstruction reaches that edge, so pin and
obstruction stand 48 nm apart where wide metal needs 72 nm. No route can remove it. The floorplan
now keeps ten M4 tracks (0.48 um) between the two macros (``1fd54d1``, design review R38).

Port registers on the routed tree
---------------------------------

``slack``, ``clocks`` and ``electrical`` were run on droute-3 (before fill) to see the timing of
the routed tree::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.056763 ns (at most 0.04715),
            u_point_out.port[77]$_DFF_P_/CLK at 0.3374, mean 0.3942; 145 of 468 port registers over

Setup slack was +14.1 ps and hold +0.46 ps. The constraints measure the mean register arrival at
the slow corner midway between the early and the late arrival. The clock-tree step balanced each
port-register group by its late arrival alone, which on the point port registers runs 26 ps later
than the midpoint, so a group that the tree put 12 ps early came out 57 ps early. From ``eff14e8``
on, the clock-tree step and the ECO stage measure a register as the constraints measure the mean.
cts-5 then needed 125 delay buffers in six rounds to bring every group within 15 ps of the mean.

ECO stage
---------

The ECO stage (``flow/eco.tcl``) was tried on droute-3. Its first run extracted parasitics on the
database that it then routed again; extraction drops the detailed router's patches, and the router
met 683,895 markers within 30% of its first iteration, so the run was stopped. The stage now reads
the detailed route's own extraction instead. A run up to the detailed route on droute-3 found 529
port registers, put delay buffers at 19 clock pins (one of them the clock gate of the 149 point port
registers) and added 13 hold buffers, with setup at +14.1 ps and hold at +5.1 ps. Its detailed route
works over the whole die: at four threads beside another route it reached 10% of the first iteration
in 4 min 45 s at 13 GB and was stopped to keep memory for the main route. The final stage therefore
takes the detailed route directly (``ROUTED`` names the ECO's database when it is wanted).

droute-4, the detailed route of grt-4, was stopped in its third iteration when cts-5 was ready,
since the sign-off of its tree would have missed the port-register skew as droute-3 did.

Detailed route and sign-off
---------------------------

droute-5 (``make route`` on grt-5, fourteen threads) took 59 min and peaked at 27.5 GB. The
iterations left 17,714, 1,947, 1,042, 21 and then no marker, so the router stopped after its fifth
iteration. With extracted parasitics, setup at SS is +3.7 ps and hold at FF +0.9 ps. The final stage
filled the rows, wrote the database and netlists, and streamed the GDS (the per-layer via check
passed).

``make signoff`` (``RECORD=1``, twelve threads) ran every sign-off group on this layout, at commit
``eff14e8``. The verdict was SIGNOFF FAIL with 23 checks passed, but every fail was one line::

    fail pending/hold/*: nothing fails under the pending row tessellator:slack:hold/*: remove the row

and the same for the first pass's rows on slew, port skew and the router marker. The checks
themselves passed, and the four rows are removed. Mutants stayed open at 25 of 30.

====================== ======= =========================================================================
Check                  Result  Figure or first miss
====================== ======= =========================================================================
lock, design, size     pass
bench, coverage, goals pass    quad64 8,295 cycles, latency 28 with no spread, point rate 4.000
mutants                open    25 of 30 (26 needed), the same five survivors
gatesim                pass    24 of 24 runs on the synthesized and the final netlist
equiv, structure       pass    compared with scan_en and test_mode low
crossings              pass    10 of 10
corners, parasitics    pass
sdc, constrained       pass
exceptions             pass
slack                  pass    setup +3.7 ps at SS in func, hold +0.9 ps at FF; stale pending row only
clocks                 pass    port skew 27.2 ps against 47.15 ps; stale pending row only
electrical             pass    stale pending row only
placement, macros      pass
power                  pass    31.0 mW on the bench workload
lvs                    pass    pins traced through the GDS; the kit has no device deck
rtl                    pass    2 of 38,775 points rest on 20,000 random cycles (reciprocal multiplier)
grid, ir               pass    drop 0.91% (6.3 mV), fed only at the 84 and 63 M8 crossings
routing                pass    no marker; stale pending row only
drc                    pass    on 58 of the die's 288 windows; 24,564 markers in rules that stock blocks break too are not judged
record                 n/a     23 figures written to ``runs/signoff.csv``
====================== ======= =========================================================================

Placed cells 79,622 (62,838 logic), cell area 11,370 um2, wire 369,179 um, 722,228 vias.

The project's own checks passed: floorplan 19 of 19 (57.8% placed utilization), largest flop fanout
23, SLVT 4.38% of 79,582 cells, the four-state reset run on the RTL and on the final netlist, the
scan shift through all eight chains (578 s), the hand-off reports at SS and FF, and every SRAM
within its power budget (at most 1.05 mW, ``fakeram7_256x32``, against 2 mW).

Run again once the four rows were gone (``scripts/signoff.sh`` at commit ``4472e4d``, the same
layout), the command gave::

    SIGNOFF OPEN tessellator (not signed off): 28 passed; open: mutants; not applicable: frozen,
    antenna, rebuilt, levels, faults

``record`` passed, 25 of 25 figures against ``runs/signoff.csv``, and the project's own checks
passed again, 10 of 10.

Not run or not finished
-----------------------

- The ECO stage's detailed route has not run to the end on any database.
- The sign-off of droute-4 was not run; droute-4 was stopped.

