Runs
====

Each row is one run of the flow on the full design. WNS and TNS are setup at SS with scan flops
swapped in, 5% derates and 28 ps uncertainty, with ideal clocks up to placement and the built tree
after it. Hold is at SS up to placement and at both corners after the tree, with 8 ps uncertainty.
The cell area leaves out the 4,595 um2 of macros. cts-1 and grt-1 run the scripts of commit 400429c
on the RTL of a51a5a7. Runs from place-2 on are the first full pass (``first-pass.rst``), with the
scan chains stitched, on the same RTL. Runs from place-3 on are the second pass
(``second-pass.rst``), on the RTL of f8d0382, in which the stitcher waits for the point port. Runs
from place-6 on are the third pass (``third-pass.rst``), on the RTL with the new acceptance rule, at
the frozen outline, with the scan chains stitched again along the tree. Runs from cts-7 on belong to
release 1.1 (``release-1.1.rst``) on the same RTL: cts-7 and grt-7 try the new hold margins on the
third pass's placement, with the edits of that record's first section made one at a time ("with
edits" marks the scripts of 8b0ff06 before they were complete), eco-7 routes ECO buffers on
droute-6, and place-8 on is the one ``make signoff`` on a clean clone of f43ce41. Runs from repro-1.1
on belong to release 1.2 (``release-1.2.rst``): repro-1.1 is the ``make signoff`` on a clean clone of
9f765ab (release 1.1's flow and RTL), place-9a to place-9 are the placements of the new RTL ("working"
marks uncommitted RTL with the fixes of the rows above it), cts-9 to release-1.2 are the
``make signoff`` on a clean clone of c87cd60, and place-10 to release-1.2b are the ``make signoff`` on a clean
clone of 45d6712, whose holding registers load by enable. release-1.2c and release-1.2d are the
``make signoff`` runs on clean clones of 7eafd4c and b6c800f, whose stages repeated place-10 to eco-10
byte for byte, and the release runs on their databases. Runs from eco1-a on belong to release 1.3 (``release-1.3.rst``):
eco1-a to eco1-c are the route attempts of ECO 1 on release 1.2's final database, eco1-d and eco1-e
the sign-off runs of the ECO's configuration on eco1-c's database (the second with ``--record``),
eco1-f its bench, gate-level simulation, coverage and mutants with the bench patch after review, and
release-1.3 the ``make signoff`` on a clean clone of 79ea3c8 that signs off both configurations, with
the release runs on its databases. "working" marks the ECO scripts before their commit. eco-11a
and eco-11b are the timing ECO stage with its new route of new cells, on a copy of release 1.2's
final database (``eco-route.rst``). Runs from eco2-a on belong to release 1.4 (``release-1.4.rst``):
eco2-a and eco2-b are ``make eco2`` on release 1.3's final database with one obstruction window and
with a window a net, each with a sign-off run of ``tessellator_eco2``, eco2-c the sign-off run
with ``--record`` after the bench patch's last fix, and release-1.4 the ``make signoff`` on a clean
clone of 383e6e6 that signs off all three configurations, with the release runs on its databases.
Runs from base on belong to release 2.0 (``release-2.0.rst``): base is release 1.4's flow on the
folded RTL, hb to fin are the trials of the hold repair, the clock gates and the clock loads, each
on a copy of the scripts ("working" marks uncommitted ones), and release-2.0 the ``make signoff`` on a
clean clone of b111ca1 with the release run on its database. The cell area of these rows is the
design area less the macros. Runs from p833 on belong to release 3.0 (``release-3.0.rst``), with the
flow at 833 ps, where WNS, TNS and hold are timed: p833 is release 2.0's flow at that period, gsplit
adds the SLVT clock gates and the gate split, eco2 is the timing ECO with its slew repair on a copy of
gsplit's routed database, det is the clock-tree and global-route stages with the split made
reproducible and capped (its clock-tree database is byte for byte that of release-3.0), and
release-3.0 the ``make signoff`` on a clean clone of cc5bea8 with the release runs on its databases.
Runs from release-3.1a on belong to release 3.1 (``release-3.1.rst``): release-3.1a is the ``make
signoff`` on a clean clone of 92c6dd4, stopped in the detailed route when the RTL changed,
release-3.1b the same on ec3bc9d, stopped in global placement by the scan check, release-3.1c the
same on 949a2e9, stopped in the detailed route to make room for a CI rehearsal (named release-3.1 in the
records up to commit 0c7123f), and release-3.1 the ``make signoff`` on a clean clone of 0c7123f,
with the release runs on its databases (SIGNOFF PASS at both grades with the locked main bench of
bf25d33).

============ ======== ============ ========= ========= ========= ========== ====== ================
Run          Commit   Stage        WNS (ps)  TNS (ps)  Hold (ps) Overflow   DRC    Cell area (um2)
============ ======== ============ ========= ========= ========= ========== ====== ================
trial-1      b02cd09  detailed     -280      -3,620    +17.8     not run    not    9,934 synth
                      placement                                             run
trial-2      a51a5a7  detailed     +32.0     0         +16.4     not run    not    9,095 synth,
                      placement                                             run    10,049 placed
cts-1        400429c  clock tree   -0.66     -0.66     +9.90     not run    not    10,758
                                                                            run
grt-1        400429c  global       -33.9     -1,386    -1.24     0          not    10,758
                      route                                                 run
droute-1     c363ecd  detailed     not       not       not       0 at       16,515 10,758
                      route,       timed     timed     timed     global     after
                      stopped                                    route      iter 0
place-2      7822dcf  detailed     +53.6     0         +17.9     not run    not    10,068
                      placement                                             run
cts-2        2ba9db9  clock tree   +2.60     0         +9.83     not run    not    11,211
                                                                            run
grt-2        2ba9db9  global       +2.81     0         +10.00    0          not    11,235
                      route                                                 run
droute-2     2ba9db9  detailed     +13.0     0         -3.0      0 at       1      11,235
                      route,                                     global
                      extracted                                  route
first-pass   15d8a04  sign-off     met       0         -2.4      0 at       see    11,235
                      of the                                     global     record
                      final GDS                                  route
place-3      f8d0382  detailed     +16.5     0         +16.2     not run    not    10,198
                      placement                                             run
cts-3        f8d0382  clock tree   -4.12     -4.12     +9.78     not run    not    11,410
                                                                            run
grt-3        f8d0382  global       +0.21     0         +7.61     0          not    11,432
                      route                                                 run
droute-3     f8d0382  detailed     +14.1     0         +0.46     0 at       1      11,432
                      route,                                     global
                      extracted                                  route
place-4      1fd54d1  detailed     +41.7     0         +17.2     not run    not    10,199
                      placement                                             run
cts-4        1fd54d1  clock tree   -0.40     -0.40     +9.79     not run    not    11,453
                                                                            run
grt-4        1fd54d1  global       +0.16     0         +10.00    0          not    11,489
                      route                                                 run
cts-5        eff14e8  clock tree   +1.68     0         +9.52     not run    not    11,452
                                                                            run
grt-5        eff14e8  global       -0.55     -0.55     +10.01    0          not    11,480
                      route                                                 run
droute-5     eff14e8  detailed     +3.7      0         +0.90     0 at       0      11,480
                      route,                                     global
                      extracted                                  route
second-pass  eff14e8  sign-off     +3.7      0         +0.9      0 at       see    11,370
                      of the                                     global     record
                      final GDS                                  route
second-pass  4472e4d  sign-off     +3.7      0         +0.9      0 at       see    11,370
                      again                                      global     record
                                                                 route
place-6      936ca53  detailed     +34.0     0         +16.3     not run    not    10,286
                      placement                                             run
cts-6        936ca53  clock tree   -4.27     -50.2     +9.78     not run    not    11,038
                                                                            run
grt-6        936ca53  global       +0.35     0         +9.20     0          not    11,067
                      route                                                 run
droute-6     936ca53  detailed     +9.9      0         -3.4      0 at       0      11,067
                      route,                                     global
                      extracted                                  route
eco-6        936ca53  ECO route,   not       not       not       not run    578    11,067
                      stopped      timed     timed     timed
third-pass   86af959  sign-off     +11.2     0         -0.35     0 at       see    10,957
                      of the                                     global     record
                      final GDS                                  route
release-1.0  86af959  release      +11.2     0         -0.35     0 at       see    10,957
                      sign-off                                   global     record
                                                                 route
cts-7        8b0ff06  clock tree   +0.58     0         +9.12     not run    not    11,048
                                                                            run
grt-7a       8b0ff06  global       -18.55    -361.8    +14.67    0          not    11,164
             with     route                                                 run
             edits
grt-7b       8b0ff06  global       -7.70     -57.0     +14.67    0          not    11,150
             with     route                                                 run
             edits
grt-7c       8b0ff06  global       +0.50     0         +14.67    0          not    11,150
                      route                                                 run
eco-7a       8b0ff06  ECO route    not       not       not       not run    13     11,067
                      on droute-6, timed     timed     timed
                      stopped
eco-7b       f43ce41  ECO route    not       not       not       not run    6      11,067
                      on droute-6, timed     timed     timed                after
                      stopped                                               iter 0
eco-7c       f43ce41  ECO route    not       not       not       not run    1      11,067
                      on droute-6, timed     timed     timed
                      stopped
place-8      f43ce41  detailed     +34.0     0         +16.3     not run    not    10,286
                      placement                                             run
cts-8        f43ce41  clock tree   -3.85     -46.2     +9.47     not run    not    11,050
                                                                            run
grt-8        f43ce41  global       +0.74     0         +14.63    0          not    11,151
                      route                                                 run
droute-8     f43ce41  detailed     +16.7     0         +3.2      0 at       0      11,151
                      route,                                     global
                      extracted                                  route
eco-8        f43ce41  ECO          +15.5     0         +3.2      0 at       0      11,151
                      (nothing                                   global
                      to mend)                                   route
release-1.1  f43ce41  sign-off     +15.2     0         +3.2      0 at       see    11,041
                      of the                                     global     record
                      final GDS                                  route
release-1.1  36734c1  release      +15.2     0         +3.2      0 at       see    11,041
                      sign-off,                                  global     record
                      PASS                                       route
repro-1.1    9f765ab  sign-off     +20.9     0         +8.4      0 at       see    11,041
                      of the                                     global     record
                      final GDS,                                 route
                      rebuilt
                      failed
place-9a     c22d50c  detailed     -9.44     -106      +20.0     not run    not    10,337
                      placement                                             run
trial-9b     working  detailed     +7.40     0         +20.0     not run    not    10,230
                      placement                                             run
trial-9c     working  detailed     +21.65    0         +18.1     not run    not    10,261
                      placement                                             run
place-9      3ba3a73  detailed     -2.76     -7.25     +16.2     not run    not    10,284
                      placement                                             run
cts-9        c87cd60  clock tree   -0.20     -0.20     +7.12     not run    not    11,078
                                                                            run
grt-9        c87cd60  global       +0.12     0         +14.62    0          not    11,191
                      route                                                 run
droute-9     c87cd60  detailed     +6.85     0         +7.21     0 at       0      11,191
                      route,                                     global
                      extracted                                  route
eco-9        c87cd60  ECO          +6.9      0         +7.2      0 at       0      11,191
                      (nothing                                   global
                      to mend)                                   route
release-1.2  c87cd60  sign-off     +6.9      0         +7.2      0 at       see    11,080
                      of the                                     global     record
                      final GDS,                                 route
                      clock slew
                      failed
release-1.2  901833e  release      +6.9      0         +7.2      0 at       see    11,080
                      sign-off,                                  global     record
                      FAIL                                       route
place-10     45d6712  detailed     +5.60     0         +21.7     not run    not    10,308
                      placement                                             run
cts-10       45d6712  clock tree   -2.91     -20.8     +3.06     not run    not    11,088
                                                                            run
grt-10       45d6712  global       +0.28     0         +14.87    0          not    11,209
                      route                                                 run
droute-10    45d6712  detailed     +16.31    0         +5.45     0 at       0      11,209
                      route,                                     global
                      extracted                                  route
eco-10       45d6712  ECO          +16.3     0         +6.7      0 at       0      11,209
                      (nothing                                   global
                      to mend)                                   route
release-1.2b 45d6712  sign-off     +16.2     0         +6.7      0 at       see    11,098
                      of the                                     global     record
                      final GDS                                  route
release-1.2b 1e00450  release      +16.2     0         +6.7      0 at       see    11,098
                      sign-off,                                  global     record
                      FAIL                                       route
release-1.2c 7eafd4c  sign-off     +16.2     0         +6.7      0 at       see    11,098
                      of the                                     global     record
                      final GDS,                                 route
                      FAIL
                      (rebuilt)
release-1.2c b6c800f  release      +16.2     0         +6.7      0 at       see    11,098
                      sign-off,                                  global     record
                      PASS                                       route
release-1.2d b6c800f  sign-off     +16.2     0         +6.7      0 at       see    11,098
                      of the                                     global     record
                      final GDS,                                 route
                      PASS
release-1.2d 8357c78  release      +16.2     0         +6.7      0 at       see    11,098
                      sign-off,                                  global     record
                      PASS                                       route
eco1-a       working  ECO 1 route  not run   not run   not run   not run    1,294  stopped
                      in place                                              at 80%
eco1-b       working  ECO 1 route  not run   not run   not run   not run    0      crashed
                      alone, same                                                  writing
                      session                                                      access
                                                                                   points
eco1-c       694a7d9  ECO 1 route  +16.3     0         +6.7      not run    0      11,098
                      alone, from
                      DEF
eco1-d       d1ef212  ECO 1        +16.2     0         +6.7      not run    see    11,098
                      sign-off,                                             record
                      FAIL
                      (record)
eco1-e       d1ef212  ECO 1        +16.2     0         +6.7      not run    see    11,098
                      sign-off                                              record
                      with
                      --record,
                      PASS
eco1-f       bb629c1  ECO 1        not run   not run   not run   not run    not    not run
                      function                                              run
                      checks,
                      PASS
release-1.3  79ea3c8  sign-off     +16.2     0         +6.7      0 at       see    11,098
                      of both                                    global     record
                      configu-                                   route
                      rations,
                      PASS
release-1.3  07557d0  release      +16.2     0         +6.7      0 at       see    11,098
                      sign-off                                   global     record
                      of both,                                   route
                      PASS
eco-11a      a5631aa  timing ECO,  +16.3     0         +12.1     not run    no     11,098
                      swaps only                                            route
eco-11b      a5631aa  timing ECO,  +12.6     0         +15.0     not run    0      11,098
                      new cells
                      routed
                      alone,
                      final
eco2-a       6cbbb19  ECO 2 route  +16.2     0         +6.7      not run    0      11,098
                      alone, one
                      window,
                      sign-off
                      FAIL
                      (bench)
eco2-b       199e379  ECO 2 route  +16.2     0         +6.7      not run    0      11,098
                      alone, a
                      window a
                      net, sign-
                      off FAIL
                      (power, ir)
eco2-c       609f6bc  ECO 2        +16.2     0         +6.7      not run    see    11,098
                      sign-off                                              record
                      with
                      --record
release-1.4  383e6e6  sign-off     +16.2     0         +6.7      0 at       see    11,098
                      of three                                   global     record
                      configu-                                   route
                      rations,
                      PASS
base         66d151b  clock tree   +1.49     0         +7.90     not run    not    11,086
                      global route +0.45     0         +12.67    0          run    11,199
hb           working  clock tree   +1.50     0         not read  not run    not    10,971
                      (stopped)                                             run
gate         working  clock tree   +1.73     0         +0.04     not run    not    10,976
                      global route +0.60     0         +13.67    0          run    11,164
gm8          working  global route +0.69     0         +7.36     0          not    11,056
                                                                            run
gm10         working  global route +0.69     0         +9.78     0          not    11,080
                                                                            run
cv1          working  clock tree   +3.98     0         +0.04     not run    not    10,830
                                                                            run
fin          b111ca1  clock tree   +3.98     0         +0.04     not run    not    10,830
                      global route +1.74     0         +10.01    0          run    10,844
release-2.0  b111ca1  sign-off,    +24.4     0         +3.5      0 at       see    10,816
                      FAIL                                       global     record
                      (rebuilt),                                 route
                      release
                      run PASS
p833         working  clock tree   -49.3     -62.1     -0.50     not run    not    10,879
                      global route -38.9     -95.7     +10.00    0          run    10,968
gsplit       da0b3fa  clock tree   -8.4      -21.4     +0.01     not run    not    10,903
                      global route +0.03     0         +10.01    0          run    11,014
                      sign-off     +0.45     0         +6.1      0          not
                      timing                                                run
eco2         55baccb  timing ECO,  +0.49     0         +6.1      not run    not    see
                      sign-off                                              run    gsplit
                      timing
det          587f60e  clock tree   +0.23     0         +0.20     not run    not    10,943
                      global route +0.04     0         +9.81     0          run    11,025
release-3.0  cc5bea8, sign-off at  +0.04 at  0         +4.6      0 at       see    10,915
             resumed  833 ps FAIL  833 ps,                       global     record
             on       (bench                                     route
             68a3f8d  fault),
                      943 ps PASS
release-3.1a 92c6dd4  global       +0.05     0         +10.01    0          not    10,995
                      route;                                                run
                      stopped in
                      detailed
                      route
release-3.1b ec3bc9d  global       not       not       not       not run    not    not
                      placement,   timed     timed     timed                run    placed
                      FLW-0053
release-3.1c 949a2e9  global       +0.51     0         +9.35     0          not    10,997
                      route;                                                run
                      stopped in
                      detailed
                      route
release-3.1  0c7123f  sign-off at  +1.84 at  0         +2.46     0 at       see    10,886
                      833 ps and   833 ps,                       global     record
                      943 ps,      +111.8 at                     route
                      release      943 ps
                      runs PASS
============ ======== ============ ========= ========= ========= ========== ====== ================

Records
-------

- ``trial-netlist.rst``: first synthesis and placement of the full design, the lane count, the one
  failing path and its fix.
- ``clock-and-route.rst``: the clock tree with the SRAM clocks at the register mean, and the first
  global route.
- ``first-pass.rst``: scan chains, port-register balancing, routing, GDS and the whole sign-off.
- ``second-pass.rst``: the stitcher's wait for the point port, the index-cache gap, port-register
  balancing by the constraints' measure, the ECO stage's first failure, and the whole sign-off.
- ``third-pass.rst``: the new acceptance rule, the scan chains along the clock tree, the ECO stage's
  route, and the whole sign-off.
- ``release-1.0.rst``: the release run on the third pass.
- ``release-1.1.rst``: hold drift by path class and the margins set from it, the ECO routes of new
  cells, the one ``make signoff`` on a clean clone, and the release run that passed. ``release-1.1/``
  holds the drift tables, the ECO route's lines, the two runs' last lines and the layout picture.
- ``rate-attempts.rst``: the three design changes on the triangle rate of small patches, their
  bench figures, and the goals moved from the groups' rates to their ends, with the ends of release
  1.1 and of the candidate.
- ``release-1.2.rst``: the reproduction of release 1.1 and the clock-tree stage that did not repeat,
  the timing of the new RTL at placement, the four ``make signoff`` runs of the candidate on a clean
  clone and their release runs, the clock slew trials, coverage and mutants measured beside
  sign-off, the bench at the new slot rule and the rate goals over the stream. ``release-1.2/``
  holds the runs' last lines and the layout picture of run ``release-1.2b``.
- ``release-1.3.rst``: ECO 1 on release 1.2's database, the change and its targets, the three route
  attempts, the timing of the rewired paths, the before-and-after table, and the ``make signoff`` on a
  clean clone with the release runs. ``release-1.3/`` holds the runs' last lines and the picture of
  the two rewired nets.
- ``held-offer-bench.rst``: the proposed change to the locked bench's held offers
  (``tb/held_offer.patch``), its seed sweeps of every test at both periods beside the locked
  bench's, the held offers by lead and length, two scratch faults of the block, and sign-off's
  function checks of both configurations with the patched bench. It records the index-cache fault
  that ``+test=tri_stall`` shows at other seeds. ``held-offer-bench/`` holds the sweeps, the tables
  and the runs' last lines. No flow ran, so it has no row above.
- ``release-3.1.rst``: the index-cache and control-word faults of release 3.0 and their mends, the
  review of the first control-word mend, the three stopped runs, run ``release-3.1`` and its release runs.
- ``release-3.0.rst``: release 2.0's database at 833 ps by path class, the trials of the clock-gate
  fixes, the locked bench's held-offer fault, the ``make signoff`` on a clean clone resumed once, the
  release runs at both grades and a before-and-after table against release 2.0. ``release-3.0/``
  holds the tool's own lines, the class and power tables, the seed sweep, the CI rehearsal, the
  hand-off read-back, the DRC seeds and the layout picture.
- ``release-2.0.rst``: the fold of both ECOs into the RTL, release 1.4's hold buffers by class and
  its power by group, the trials of the hold repair and the clock gates, the review, the ``make
  signoff`` on a clean clone and the release run, with a before-and-after table. ``release-2.0/``
  holds the tool's own lines, the class and group tables, the CI rehearsal, the hand-off read-back
  and the layout picture.
- ``release-1.4.rst``: ECO 2 on release 1.3's database, the gates from spare cells, the route of the
  eight nets, the timing of the gated ports, the before-and-after table, the bench patch and the
  review, and the ``make signoff`` on a clean clone with the release runs. ``release-1.4/`` holds the
  runs' last lines, the spare report and the pictures of the changed nets.
- ``eco-route.rst``: the timing ECO stage's route of new cells alone against the held wires, its
  test on release 1.2's final database with hold targets of 12 and 15 ps, and the comparison with
  the earlier route of the whole block.
- ``signoff.csv``: the rows of ``tessellator`` and ``tessellator_1g2`` written by ``RECORD=1 make
  signoff`` in run ``release-3.0``; before it, the rows of ``tessellator`` written by ``signoff run --record`` (``RECORD=1 make
  signoff``) in run ``release-1.2c`` (``release-1.2b``, ``release-1.2`` and ``release-1.1`` before it),
  those of ``tessellator_eco1`` by ``signoff run signoff/tessellator_eco1.toml --record`` in run
  ``eco1-e``, and those of ``tessellator_eco2`` by ``signoff run signoff/tessellator_eco2.toml
  --record`` in run ``eco2-c``; the sign-off check ``record`` compares later runs with it.
