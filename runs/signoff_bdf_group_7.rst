Seventh whole sign-off run of the partition: SIGNOFF PASS from a clean checkout
==============================================================================

The steps of ``make signoff`` were run in a fresh clone of commit 0ed7421
with an empty build folder, the partition's sign-off
(``signoff run signoff/bdf_group.toml -j 4``) beside the top's flow. The
partition's RTL (commit e2b072c) and its configuration are those of the sixth
build, and the flow files that changed since build the top alone, so the
rebuild was expected to repeat the sixth build, and it did: the same 18,452
synthesized cells, the ECO's hold +0.067 ns and setup +0.606 ns, 593 hold
cells (1.12%), and the same sign-off figures to the picosecond (setup
+0.6015 ns, hold +0.0662 ns, 17,229 timed endpoints). Stage times at eight
threads: synthesis 11 s, placement 28 s, clock tree 47 s, global route 22 s,
detailed route 276 s, ECO 660 s.

The lock check is not applicable in a clone outside the project's folder (its line is left out below);
it passed in ``make ci`` on the same commit (8 passed, 0 failed). The tool's
lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    7 of 7 items passed, 9 s
    PASS  equiv        6 of 6 items passed, 19 s
    PASS  placement    3 of 3 items passed, 75 s
    PASS  antenna      1 of 1 items passed, 101 s
    PASS  parasitics   3 of 3 items passed, 125 s
    PASS  electrical   19 of 19 items passed, 125 s
    PASS  slack        36 of 36 items passed, 125 s
    PASS  corners      12 of 12 items passed, 125 s
    PASS  crossings    6 of 6 items passed, 140 s
    PASS  clocks       13 of 13 items passed, 204 s
    PASS  constrained  19 of 19 items passed, 204 s
    PASS  exceptions   3 of 3 items passed, 204 s
    PASS  sdc          21 of 21 items passed, 205 s
    PASS  lvs          10 of 10 items passed, 315 s
    PASS  grid         7 of 7 items passed, 351 s
    PASS  routing      6 of 6 items passed, 479 s
    PASS  coverage     3 of 3 items passed, 486 s
    PASS  macros       7 of 7 items passed, 486 s
    PASS  power        4 of 4 items passed, 503 s
    PASS  bench        16 of 16 items passed, 596 s
    PASS  ir           2 of 2 items passed, 1031 s
    PASS  gatesim      24 of 24 items passed, 1052 s
    PASS  rtl          7 of 7 items passed, 1065 s
    PASS  mutants      2 of 2 items passed, 1325 s
    PASS  drc          3 of 3 items passed, 1333 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_sym_kept_pct=100 bench_dec_stream_pct=100 synth_cells=19325 die_area_um2=1.3036e+06 core_area_um2=1.2746e+06 cell_area_um2=4.1148e+05 wire_length_um=9.7275e+05 power_mw=19.465 period_ns=8.474 setup_slack_ns=0.6015 hold_slack_ns=0.06622 timed_endpoints=17229 exceptions=15 excepted_endpoints=748 max_delays_ns=8
    SIGNOFF PASS bdf_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
