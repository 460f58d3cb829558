Eleventh whole sign-off run of the partition: the tenth build rebuilt from an empty build folder
=================================================================================================

The build folder of the earlier runs was gone, so the partition was built
again from the committed files with ``make final-bdf_group`` in an empty
folder (flow of commit 4d94a9c; the later commit 133a461 adds a placement
step that the partition leaves off, and its placement database, rebuilt at
133a461, came out the same)
and signed off with ``signoff run signoff/bdf_group.toml -j 6 --out
build/signoff/bdf_group`` from the main working copy at commit 133a461.

Every figure equals the tenth run's (signoff_bdf_group_10.rst): setup
+0.818 ns, hold +0.075 ns, power 20.016 mW, 663 hold cells (1.26%), so the
tenth build repeats exactly at eight threads. The GDS's digest differs from
the tenth's (02e15145... against 0c2c5a02...), which the tool reads as a new
layout and judged in full. Stage times at eight threads on this machine:
global placement 26 s, tree 40 s, global route 19 s, detailed route 195 s,
ECO 269 s, final 27 s.

The tool's lines (the run's notes left out)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  structure    7 of 7 items passed, 8 s
    PASS  equiv        6 of 6 items passed, 15 s
    PASS  antenna      1 of 1 items passed, 23 s
    PASS  placement    3 of 3 items passed, 32 s
    PASS  crossings    6 of 6 items passed, 40 s
    PASS  grid         7 of 7 items passed, 67 s
    PASS  parasitics   3 of 3 items passed, 102 s
    PASS  electrical   19 of 19 items passed, 102 s
    PASS  corners      12 of 12 items passed, 102 s
    PASS  slack        36 of 36 items passed, 102 s
    PASS  routing      6 of 6 items passed, 147 s
    PASS  bench        16 of 16 items passed, 162 s
    PASS  clocks       13 of 13 items passed, 212 s
    PASS  constrained  19 of 19 items passed, 212 s
    PASS  sdc          21 of 21 items passed, 212 s
    PASS  exceptions   3 of 3 items passed, 212 s
    PASS  lvs          10 of 10 items passed, 222 s
    PASS  power        4 of 4 items passed, 227 s
    PASS  coverage     3 of 3 items passed, 228 s
    PASS  macros       7 of 7 items passed, 234 s
    PASS  gatesim      24 of 24 items passed, 268 s
    PASS  ir           2 of 2 items passed, 275 s
    PASS  rtl          7 of 7 items passed, 285 s
    PASS  mutants      2 of 2 items passed, 589 s
    PASS  drc          3 of 3 items passed, 1179 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bdf_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
