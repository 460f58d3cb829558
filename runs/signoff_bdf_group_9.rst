Ninth whole sign-off run of the partition: SIGNOFF FAIL on antenna and record
=============================================================================

The partition was rebuilt on the fitted estimates (wire capacitance per
layer and the placement estimate's wire resistance, fitted to the top's
extraction: commits 23c826d and e47b9b0) by the flow of commit 34c66e1, whose
ECO lets its incremental global route leave congested edges to the detailed
router (the functional pass had stopped on GRT-0116 without that). It was
signed off with ``signoff run signoff/bdf_group.toml -j 4`` beside the top's
ninth pass.

The build: 18,452 synthesized cells, global route with no congested edge,
ECO setup +0.653 ns and hold +0.076 ns (functional mode, flow's extraction).
Sign-off gave setup +0.655 ns and hold +0.074 ns, against +0.602 and +0.066
ns on the sixth build, and failed two checks:

- antenna: three nets over the ratio after the functional ECO pass's route,
  which had no antenna round: ``net671`` on Metal3 at ``output671/A`` (201.87),
  ``cfg_wdata[1]`` on Metal5 at ``input542/A`` (200.34) and ``net6965`` on Metal4
  at ``u_buffer0.u_macro/A_DIN[15]`` (245.23), against 200. The flow's own
  check after that route also counted three nets.
- record: power 20.029 mW against the 19.465 mW recorded in
  ``runs/signoff.csv`` for the sixth build (2% allowed). The figures of a new
  build are recorded once it signs off.

The fixes are in commits 2f953c5 (an antenna round on the ECO's routed wires)
and 022d2ee (the ECO routes the partition once, from a fresh global route);
the next run is signoff_bdf_group_10.rst.

The tool's lines (the run's notes left out)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 15 s
    PASS  equiv        6 of 6 items passed, 30 s
    FAIL  antenna      0 of 1 items passed, 187 s
    PASS  parasitics   3 of 3 items passed, 206 s
    PASS  electrical   19 of 19 items passed, 206 s
    PASS  slack        36 of 36 items passed, 207 s
    PASS  corners      12 of 12 items passed, 207 s
    PASS  crossings    6 of 6 items passed, 464 s
    PASS  lvs          10 of 10 items passed, 465 s
    PASS  routing      6 of 6 items passed, 517 s
    PASS  grid         7 of 7 items passed, 653 s
    PASS  bench        16 of 16 items passed, 654 s
    PASS  placement    3 of 3 items passed, 707 s
    PASS  power        4 of 4 items passed, 947 s
    PASS  clocks       13 of 13 items passed, 998 s
    PASS  constrained  19 of 19 items passed, 998 s
    PASS  exceptions   3 of 3 items passed, 998 s
    PASS  sdc          21 of 21 items passed, 998 s
    PASS  macros       7 of 7 items passed, 1122 s
    PASS  rtl          7 of 7 items passed, 1169 s
    PASS  coverage     3 of 3 items passed, 1387 s
    PASS  ir           2 of 2 items passed, 1695 s
    PASS  gatesim      24 of 24 items passed, 1723 s
    PASS  mutants      2 of 2 items passed, 2127 s
    PASS  drc          3 of 3 items passed, 3678 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       16 of 17 items passed, 0 s
    figures: bench_sym_kept_pct=100 bench_dec_stream_pct=100 synth_cells=19325 die_area_um2=1.3036e+06 core_area_um2=1.2746e+06 cell_area_um2=4.1347e+05 wire_length_um=9.6954e+05 power_mw=20.029 period_ns=8.474 setup_slack_ns=0.65547 hold_slack_ns=0.073616 timed_endpoints=17229 exceptions=15 excepted_endpoints=748 max_delays_ns=8
    SIGNOFF FAIL bdf_group (not signed off): 28 passed; failed: antenna, record; not applicable: frozen, rebuilt, levels, faults
