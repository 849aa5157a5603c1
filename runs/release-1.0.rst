Release 1.0
===========

``signoff run signoff/tessellator.toml --release`` ran on the final database of run ``third-pass``
(commit ``86af959``, records at the commit that holds this file), with the pending list of that
commit. It took 13 min 28 s at fourteen jobs::

    PASS  record       28 of 28 items passed, 0 s
    FAIL  slack        32 of 36 items passed, 292 s
    SIGNOFF FAIL tessellator (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, levels, faults

The one failure is the hold endpoint of the pending list (``scan_in[0]`` to a factor-buffer slot flop,
0.35 ps at FF, 0.03 ps at TT, in func and shift). Release bars admit no open item. ``record`` compared
the run's 28 figures with ``runs/signoff.csv`` of run ``third-pass`` and found them equal. Every other
check gave the same result as run ``third-pass``. The README's table was compared with the report
and needed no change.
