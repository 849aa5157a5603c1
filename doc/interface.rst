Tessellator slice interface
===========================

This page gives what you see at the ports and registers of ``tessellator``. The arithmetic behind the
point and triangle streams is in the *Tessellator slice specification*.

Ports
-----

All data ports are valid/ready. A transfer takes place at a rising edge of ``core_clk`` where valid and
ready are both high. Every output is driven from a register, except ``patch_ready`` and
``apb_pready``, each of which is its ready register gated by its domain's synchronized reset (see
Resets). Once ``point_valid`` or ``tri_valid`` is high, it and the data of its port hold until the
transfer. Data outputs are not reset, so they hold
their last value while valid is low and are unknown after power-up. The reset column gives the value
from the third edge of the port's clock after its domain's reset is asserted (the first edge in
``test_mode``). ``patch_ready`` and ``apb_pready`` are low one edge earlier, from the second edge
(in ``test_mode``, as soon as the reset is low).

================== ===== ====== ========= ========= ==================================================
Port               Width Dir    Clock     Reset     Use
================== ===== ====== ========= ========= ==================================================
core_clk           1     in                         datapath clock, 943 ps or 833 ps by grade
core_rst_n         1     in     any                 core reset, active low, synchronized inside
patch_valid        1     in     core_clk            a patch word is offered
patch_ready        1     out    core_clk  0         the block takes it at this edge
patch_data         256   in     core_clk            patch word
point_valid        1     out    core_clk  0         a point beat is offered
point_ready        1     in     core_clk            the launch logic takes it
point_data         128   out    core_clk  held      one (u, v) pair per lane
point_mask         4     out    core_clk  held      lane carries a point
point_last         1     out    core_clk  held      last beat of the patch
point_patch_id     16    out    core_clk  held      patch ID of the beat
tri_valid          1     out    core_clk  0         a triangle or segment is offered
tri_ready          1     in     core_clk            the launch logic takes it
tri_data           64    out    core_clk  held      three indices and the patch ID
tri_last           1     out    core_clk  held      last triangle or segment of the patch
apb_clk            1     in                         register clock, 10 ns, asynchronous
apb_rst_n          1     in     any                 register reset, active low, synchronized inside
apb_psel           1     in     apb_clk             APB select
apb_penable        1     in     apb_clk             APB access phase
apb_pwrite         1     in     apb_clk             APB write
apb_paddr          12    in     apb_clk             byte address
apb_pwdata         32    in     apb_clk             write data
apb_prdata         32    out    apb_clk   0         read data, zero after a write
apb_pready         1     out    apb_clk   0         access completes
apb_pslverr        1     out    apb_clk   0         unmapped address
scan_en            1     in     any                 scan shift enable
test_mode          1     in     any                 test mode: reset bypass, macros disabled
scan_in            8     in     core_clk            chain inputs (chain 7 on apb_clk)
scan_out           8     out    core_clk            chain outputs, low in the RTL until chains are stitched
================== ===== ====== ========= ========= ==================================================

Patch word
~~~~~~~~~~

========== =================================================================
Bits       Field
========== =================================================================
31:0       edge 0, FP32
63:32      edge 1, FP32
95:64      edge 2, FP32
127:96     edge 3, FP32
159:128    inside 0, FP32
191:160    inside 1, FP32
207:192    patch ID
209:208    domain: 0 tri, 1 quad, 2 isoline, 3 culled
211:210    partitioning: 0 integer, 1 pow2, 2 fractional odd, 3 fractional even
255:212    ignored
========== =================================================================

A tri patch reads slots 0, 1, 2 and 4, a quad patch all six, and an isoline slots 0 (density) and 1
(detail). The other slots are ignored. A patch is culled when its domain is 3 or a slot that it reads
holds a NaN, a zero or a value with the sign bit set (``-0.0`` included). Infinities and denormals are
not culled, and are clamped as the specification describes.

Point beat
~~~~~~~~~~

Lane ``l`` (0 to 3) occupies ``point_data[32l + 31 : 32l]`` as ``{v[15:0], u[15:0]}``, both u1.15. A
lane whose ``point_mask`` bit is low carries zero. ``point_patch_id`` is valid on every beat.

Triangle word
~~~~~~~~~~~~~

======= ==========================================================
Bits    Field
======= ==========================================================
15:0    first index
31:16   second index
47:32   third index, 0xFFFF for an isoline segment
63:48   patch ID
======= ==========================================================

Indices count the points of the patch in port order, from 0.

Transfers at the ports
----------------------

``patch_ready`` rises only under the acceptance rule of the specification, so after an accept it is
low for at least five cycles if the patch is a tri or quad that is not culled, six if it is an
isoline that is not culled, and two if it is culled. It can rise while earlier patches are still
being walked and stitched. A patch that is offered while ``patch_ready`` is low waits. A source may
withdraw a patch that has not transferred. Beyond these bounds, the cycle in which ``patch_ready``
rises after held cycles or while ring slots bind is free, and the rate goals bound it.
With ``point_ready`` high from the cycle of the accept on, the first point beat of every patch that is not culled
is at the port exactly 27 cycles after the accept. A culled patch gives neither beats nor triangles.

The streams of successive patches never interleave on one port. Between the two ports one rule
holds: a triangle leaves only after every point that it names has left the point port, in an earlier
cycle. Otherwise the order is free, so triangles of a patch can leave before its last point beat,
and point beats of the next patch can leave before the last triangle of this one. ``point_ready``
low stalls the walker and the stitcher, which waits for the points it needs. ``tri_ready`` low
stalls the stitcher and, once the eight ring slots are full, the walker. Neither changes any value
in either stream.

Registers
---------

The register port is APB3 with a 12-bit byte address and no ``pstrb`` or ``pprot``, so every write
is a whole word. Accesses complete with no wait state, except a counter read while a snapshot is in
progress (below). Only the listed byte addresses are mapped, so an address that is not a multiple of
four is unmapped. Reads of unmapped addresses return zero and writes to them are dropped, both with
``apb_pslverr`` high. SNAP reads as zero. Writes to read-only registers are dropped without an error.
Bits that the table does not list read as zero, and CTRL ignores write data bits 31:2. A CTRL write
reads back at once, while the core takes the new word a few cycles later (see below). ``apb_prdata``
is loaded one ``apb_clk`` edge before each access completes, with zero for a write, and holds its
value between accesses.

.. list-table::
   :header-rows: 1
   :widths: 10 12 8 56 14

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - CTRL
     - RW
     - [0] ENABLE: accept patches; [1] CW: swap the second and third index of every triangle
     - 0x00000001
   * - 0x004
     - STATUS
     - RO
     - [0] IDLE: no patch in the core and nothing waiting at either output port; [1] CORE_WAIT:
       core in reset or waiting for the control word; [2] SNAP_BUSY
     - SNAP_BUSY 0; IDLE and CORE_WAIT follow the core
   * - 0x008
     - SNAP
     - WO
     - any write starts a counter snapshot
     -
   * - 0x010
     - PATCHES
     - RO
     - patches accepted, culled ones included
     - 0
   * - 0x014
     - CULLED
     - RO
     - patches culled
     - 0
   * - 0x018
     - POINTS
     - RO
     - points that left the point port
     - 0
   * - 0x01C
     - TRIS
     - RO
     - triangles and segments that left the triangle port
     - 0
   * - 0x020
     - ID
     - RO
     - [31:16] 0x7E55, [15:8] LANES, [7:0] 0x01
     - 0x7E550401

The counters count in the core, wrap at 2^32 and are cleared by a core reset. The four counter
registers read the copy that the APB side took at the last completed snapshot, and read zero after an
APB reset until the first snapshot completes. IDLE and CORE_WAIT pass two ``apb_clk`` flops, so they
show the core as it was two to three ``apb_clk`` edges before the edge that loads ``apb_prdata``, IDLE
one ``core_clk`` edge earlier still.

Where requests meet
-------------------

Control write during traffic
    The core takes the new word at the third ``core_clk`` edge after the ``apb_clk`` edge at which
    the write completes (two synchronizer flops, then the load), one edge later in hardware, and
    ``patch_ready`` reads the new ENABLE from the edge after.
    ENABLE is applied at acceptance, so patches in flight finish. CW is applied when the stitcher
    starts a patch, so a patch takes either the old or the new value whole. To know which patches
    take a new CW, write it while STATUS.IDLE reads 1.

Snapshot
    A write to SNAP while SNAP_BUSY or CORE_WAIT reads 1 is dropped. A counter read while SNAP_BUSY
    is 1 waits (``apb_pready`` low) until SNAP_BUSY falls and then returns the new copy. If the core waits
    for its control word (after a core reset) the snapshot is abandoned, SNAP_BUSY falls and the read
    completes at once with the old copy.

Snapshot against counting
    The core loads all four counters into its held word at one ``core_clk`` edge, the load edge, as
    they stood after the edge before it. The load edge is the third ``core_clk`` edge after the SNAP
    request reaches the core (two synchronizer flops, then the load), so in hardware it can fall one
    edge later. An event is counted some edges after the edge at which it happens: a point transfer
    at the next edge, and an accept, the cull of that patch and a triangle transfer at the second.
    A snapshot therefore holds a point transfer made at least two edges before the load edge, and an
    accept, a cull or a triangle transfer made at least three edges before it. Later events go into
    the next snapshot.

    The accept and the cull of a culled patch are counted at the same edge, so every snapshot holds a
    culled patch in both counters or in neither. PATCHES minus CULLED, taken modulo 2^32 since both
    counters wrap, is then the number of patches accepted and not culled that the snapshot holds.
    Releases before 1.3 count the cull one edge later (see *Tessellator slice specification*,
    Revision history).

Two control writes
    Successive APB accesses are at least two ``apb_clk`` cycles apart, far longer than the few
    ``core_clk`` cycles that the core needs to take a word, so the core takes every CTRL write, in
    order.

First cycle after a core reset
    ``patch_ready`` stays low until the core has taken a control toggle, which takes a few ``apb_clk``
    cycles. If ``apb_rst_n`` is low when the core reset ends, the core instead waits until the
    fifth or sixth ``core_clk`` edge after ``apb_rst_n`` rises, and then takes CTRL's reset value
    (ENABLE 1, CW 0) while the APB side is still in reset. A patch offered in the first cycle after the reset ends is taken once ``patch_ready``
    rises, with the usual latency. An APB access in that cycle completes as usual.

First cycle after an APB reset
    ``apb_pready`` is low while the APB reset is asserted. An access whose setup phase is the first
    cycle after it ends completes with no wait state and sees reset values. An access whose setup
    phase fell in the reset, or that was held across the reset in its access phase, waits while the
    APB side is in reset and one cycle more. It completes at the second edge at which the APB side
    runs again, and a write to CTRL then takes effect. The core sees the APB side's synchronized reset
    through two ``core_clk`` flops. A core that has its control word takes CTRL's reset value
    (ENABLE 1, CW 0) at the third ``core_clk`` edge after the second ``apb_clk`` edge after
    ``apb_rst_n`` falls, before the reset takes effect on the APB side, and holds it while that side
    is in reset. A core that still waits for its word after a core reset takes the reset value at the
    fifth or sixth ``core_clk`` edge after ``apb_rst_n`` rises (four synchronizer flops, then the
    load). A patch accepted from then on uses
    it. The toggle that the APB side sends when its reset ends carries the same value.
    A pulse of ``apb_rst_n`` that spans no ``apb_clk`` edge resets neither side. A core that has
    its word takes every toggle through it as usual, and a core that still waits takes the APB
    side's next repeat after it.

Ring buffer, read against write
    The stitcher's read of a macro wins. The walker's write waits one cycle in a holding register for
    that macro, and the stitcher reads a word only after it has been written and its beat has left the
    point port. The order is invisible at the ports.

Factor buffer, read against write
    Factor processing writes words 2, 0 and 1 of a slot in cycles 13, 15 and 17 after the accept, and
    ring setup reads all three in cycle 18, or later if it still holds the patch ahead. A write goes
    first, and a read that meets one waits a cycle. Up to three patches hold slots at once, and in one
    case that the specification describes, a fourth for a cycle.

Index cache roles
    Each macro serves one ring. The inner ring's entries are written as the stitcher first takes
    them, and read back in order when that ring becomes the outer ring, while the other macro takes
    the next inner ring. No macro sees two accesses in one cycle.

Resets
------

A core reset takes effect at the third ``core_clk`` edge after ``core_rst_n`` falls (two synchronizer
flops, then the synchronous reset), and release takes effect at the third edge after it rises. The
reset drops every patch in flight and holds ``point_valid`` and ``tri_valid`` low from that third
edge. ``patch_ready`` is its ready register gated by the synchronized reset, so it falls at the second
edge, in the cycle before the reset takes effect, and stays low at every edge in reset. No patch
transfers into a core that is being reset. A patch that transfers at the first or second edge after
``core_rst_n`` falls is still taken, and the reset then drops it with the patches in flight, so it
appears in no snapshot. Keep ``patch_valid`` low from the fall of ``core_rst_n`` if no patch may be
lost. A patch that has not transferred by the second edge and is held valid across the reset
transfers once ``patch_ready`` rises after the core has taken the control word again, and is counted
once. The reset clears the four counters in the core, and STATUS.CORE_WAIT reads 1 until the core has
taken the control word again. The data outputs of both streams keep their last value.

An APB reset takes effect at the third ``apb_clk`` edge in the same way. ``apb_pready`` falls at the
second edge, so no access completes at the edge at which the reset takes effect. ``apb_pslverr`` and
``apb_prdata`` are low from the third edge, and CTRL and the counter copies return to their reset
values. A write that completes at the first or second edge after ``apb_rst_n`` falls is undone by the
reset. An access held across the reset completes after it, as *First cycle after an APB reset*
describes. Each reset is synchronized to its own clock on assertion and release, so every port
changes only on its own clock edge.

Hold both resets low from power-up, and each reset low across at least two rising edges of its own clock. A shorter pulse may or may not
reset the domain, since only a pulse that spans a rising edge reaches the synchronizer. After power-up,
``patch_ready`` is unknown until the second ``core_clk`` edge after ``core_rst_n`` falls.

Releases before 1.4 can still take a transfer at the edge at which a reset takes effect (see
*Tessellator slice specification*, Revision history).

In ``test_mode`` both synchronizers are bypassed, and each reset acts at the first edge of its clock
while it is low. ``patch_ready`` and ``apb_pready`` are then gated by the reset pins themselves, so
each is low while its reset pin is low, without waiting for a clock edge, and again no transfer
takes place at an edge at which a reset acts. A reset pulse between two edges takes the ready port
low for its length and resets nothing. Through these gates each ready port depends combinationally
on its reset pin and on ``test_mode``, which selects the reset that gates it. These four are the
block's only paths from an input to an output. The two from the reset pins exist only in
``test_mode``, and the two from ``test_mode`` are not timed, since ``test_mode`` is held in every
mode.
