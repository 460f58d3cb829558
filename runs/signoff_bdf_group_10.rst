Tenth whole sign-off run of the partition: SIGNOFF PASS on the fitted estimates
===============================================================================

The partition was rebuilt by the flow of commit 022d2ee: wire capacitance
per layer and the placement estimate's wire resistance fitted to the top's
extraction (commits 23c826d and e47b9b0), and an ECO whose shift pass places
its cells and whose functional pass routes the level once from a fresh
global route, followed by a round of diodes on the routed wires and a second
route (2f953c5, 022d2ee). Only the ECO and later stages ran again after the
ninth run's build (signoff_bdf_group_9.rst); the tree stage of commit
14916bc wrote the same database as before.

It was signed off with ``signoff run signoff/bdf_group.toml -j 6`` beside
the top's tenth pass. The figures moved from the sixth build's, so they were
recorded first with ``signoff run signoff/bdf_group.toml --only
design,size,placement,routing,parasitics,slack,power --record``, which
rewrote the partition's rows of ``runs/signoff.csv`` from the same build.

The build and the project's own measurements (``make -f scripts/measure.mk
measure-bdf_group`` and ``make hold-report HOLD_REPORT_LEVELS=bdf_group``,
on the same database):

- ECO: 0 antenna nets after its route; functional mode hold +0.046 ns and
  setup +0.820 ns at the flow's extraction.
- Sign-off: setup +0.818 ns, hold +0.075 ns (sixth build +0.602 and +0.066),
  power 20.016 mW (19.465).
- Utilization 56.08% after routing, aspect 1.483.
- clk_core insertion 2.080 ns, skew 0.220 ns; clk_dem insertion 2.039 ns,
  skew 0.474 ns.
- Hold cells 663, 5,196.4 um2, 1.26% of 413,485 um2 (crossing 45, macro pin
  503, scan chain 9, other 106), against 593 and 1.12% on the sixth build.

The tool's lines (the run's notes left out)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 19 s
    PASS  equiv        6 of 6 items passed, 40 s
    PASS  placement    3 of 3 items passed, 76 s
    PASS  grid         7 of 7 items passed, 170 s
    PASS  antenna      1 of 1 items passed, 193 s
    PASS  parasitics   3 of 3 items passed, 218 s
    PASS  electrical   19 of 19 items passed, 221 s
    PASS  slack        36 of 36 items passed, 225 s
    PASS  corners      12 of 12 items passed, 227 s
    PASS  crossings    6 of 6 items passed, 231 s
    PASS  coverage     3 of 3 items passed, 249 s
    PASS  bench        16 of 16 items passed, 263 s
    PASS  constrained  19 of 19 items passed, 285 s
    PASS  exceptions   3 of 3 items passed, 285 s
    PASS  clocks       13 of 13 items passed, 285 s
    PASS  sdc          21 of 21 items passed, 286 s
    PASS  macros       7 of 7 items passed, 359 s
    PASS  routing      6 of 6 items passed, 428 s
    PASS  power        4 of 4 items passed, 508 s
    PASS  ir           2 of 2 items passed, 586 s
    PASS  gatesim      24 of 24 items passed, 642 s
    PASS  rtl          7 of 7 items passed, 643 s
    PASS  lvs          10 of 10 items passed, 751 s
    PASS  mutants      2 of 2 items passed, 1312 s
    PASS  drc          3 of 3 items passed, 3581 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_sym_kept_pct=100 bench_dec_stream_pct=100 synth_cells=19325 die_area_um2=1.3036e+06 core_area_um2=1.2746e+06 cell_area_um2=4.1349e+05 wire_length_um=9.6964e+05 power_mw=20.016 period_ns=8.474 setup_slack_ns=0.81841 hold_slack_ns=0.07487 timed_endpoints=17229 exceptions=15 excepted_endpoints=748 max_delays_ns=8
    SIGNOFF PASS bdf_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
