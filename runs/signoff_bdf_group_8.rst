Eighth whole sign-off run of the partition: SIGNOFF PASS at commit 9e298ab
==========================================================================

The partition was rebuilt in an empty build folder at commit 9e298ab (its RTL
of commit e2b072c, its flow unchanged since the sixth build) and signed off
with ``signoff run signoff/bdf_group.toml -j 4`` beside the top's eighth pass.
The rebuild repeated the sixth build: 18,452 synthesized cells, the ECO's
hold +0.067 ns and setup +0.606 ns, 593 hold cells (1.12%), and the same
sign-off figures. The run took 52 minutes, since the top's clock tree, global
route and detailed route ran beside it at eight threads.

The tool's lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 15 s
    PASS  equiv        6 of 6 items passed, 30 s
    PASS  crossings    6 of 6 items passed, 39 s
    PASS  antenna      1 of 1 items passed, 54 s
    PASS  placement    3 of 3 items passed, 56 s
    PASS  parasitics   3 of 3 items passed, 191 s
    PASS  electrical   19 of 19 items passed, 192 s
    PASS  slack        36 of 36 items passed, 196 s
    PASS  corners      12 of 12 items passed, 197 s
    PASS  lvs          10 of 10 items passed, 472 s
    PASS  power        4 of 4 items passed, 515 s
    PASS  constrained  19 of 19 items passed, 607 s
    PASS  clocks       13 of 13 items passed, 607 s
    PASS  exceptions   3 of 3 items passed, 607 s
    PASS  sdc          21 of 21 items passed, 608 s
    PASS  grid         7 of 7 items passed, 678 s
    PASS  routing      6 of 6 items passed, 759 s
    PASS  ir           2 of 2 items passed, 764 s
    PASS  bench        16 of 16 items passed, 794 s
    PASS  macros       7 of 7 items passed, 815 s
    PASS  coverage     3 of 3 items passed, 1691 s
    PASS  gatesim      24 of 24 items passed, 1712 s
    PASS  rtl          7 of 7 items passed, 1724 s
    PASS  mutants      2 of 2 items passed, 2090 s
    PASS  drc          3 of 3 items passed, 3110 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_sym_kept_pct=100 bench_dec_stream_pct=100 synth_cells=19325 die_area_um2=1.3036e+06 core_area_um2=1.2746e+06 cell_area_um2=4.1148e+05 wire_length_um=9.7275e+05 power_mw=19.465 period_ns=8.474 setup_slack_ns=0.6015 hold_slack_ns=0.06622 timed_endpoints=17229 exceptions=15 excepted_endpoints=748 max_delays_ns=8
    SIGNOFF PASS bdf_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
