Second sign-off run of the top: the first routed pass, whole
============================================================

``signoff run signoff/bdf_top.toml -j 6 --record`` on the top's first routed
pass (``route_bdf_top.rst``, flow of commit 036388c), the same database as
the first run (``signoff_bdf_top_1.rst``), with ``patience = 4`` so that drc
and extraction on this die are not cut off by their time-outs. It was started
to give that pass a whole run: the first run had not finished drc and levels.
Every check up to lvs gave the first run's results again, item for item (the
failure lines are in ``signoff_bdf_top_1.rst``).

The tool's lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 25 s
    PASS  bench        17 of 17 items passed, 50 s
    PASS  coverage     3 of 3 items passed, 121 s
    PASS  structure    7 of 7 items passed, 170 s
    PASS  equiv        6 of 6 items passed, 248 s
    PASS  crossings    4 of 4 items passed, 248 s
    PASS  placement    3 of 3 items passed, 565 s
    OPEN  antenna      0 of 1 items passed, 653 s
    PASS  gatesim      24 of 24 items passed, 654 s
    PASS  grid         7 of 7 items passed, 688 s
    PASS  parasitics   3 of 3 items passed, 703 s
    OPEN  electrical   7 of 19 items passed, 704 s
    OPEN  slack        24 of 36 items passed, 714 s
    PASS  corners      12 of 12 items passed, 725 s
    PASS  power        5 of 5 items passed, 901 s
    PASS  macros       15 of 15 items passed, 1232 s
    PASS  exceptions   3 of 3 items passed, 1247 s
    OPEN  clocks       10 of 13 items passed, 1249 s
    PASS  constrained  19 of 19 items passed, 1249 s
    PASS  sdc          22 of 22 items passed, 1256 s
    OPEN  routing      4 of 12 items passed, 1878 s
    PASS  rtl          6 of 6 items passed, 1998 s
    PASS  ir           2 of 2 items passed, 1999 s
    PASS  mutants      2 of 2 items passed, 2244 s
    OPEN  lvs          11 of 12 items passed, 3328 s

drc started at 06:46 UTC, beside lvs. All parts of the kit's deck but one
had written their reports by 10:47; the last part was still running five
hours in, when the run was stopped at 11:46, its database having been
replaced by the second routed pass. levels had not run and the run wrote no verdict.
drc and levels of this pass therefore stay unknown; lvs found the 3 shorts of
the first run again.
