Release run of the partition: SIGNOFF PASS
==========================================

``signoff run signoff/bdf_group.toml -j 6 --release`` on the build of the
sixth whole sign-off run (flow of commit b221ea2, the partition's RTL at
the freeze commit e2b072c), which holds the release bars: nothing may be
open, and the mutants are counted by the design's own bench alone. The run
took 7 minutes, since at a release of over 10,000 cells drc leaves out the
kit's extra rules (the tool's note below). The tool's lines::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  structure    7 of 7 items passed, 8 s
    PASS  equiv        6 of 6 items passed, 16 s
    PASS  crossings    6 of 6 items passed, 27 s
    PASS  bench        16 of 16 items passed, 51 s
    PASS  parasitics   3 of 3 items passed, 71 s
    PASS  electrical   19 of 19 items passed, 72 s
    PASS  corners      12 of 12 items passed, 73 s
    PASS  slack        36 of 36 items passed, 73 s
    PASS  routing      6 of 6 items passed, 127 s
    PASS  antenna      1 of 1 items passed, 133 s
    PASS  coverage     3 of 3 items passed, 138 s
    PASS  placement    3 of 3 items passed, 147 s
    PASS  lvs          10 of 10 items passed, 253 s
    PASS  grid         7 of 7 items passed, 273 s
    PASS  constrained  19 of 19 items passed, 277 s
    PASS  clocks       13 of 13 items passed, 277 s
    PASS  exceptions   3 of 3 items passed, 278 s
    PASS  sdc          21 of 21 items passed, 278 s
    PASS  drc          3 of 3 items passed, 278 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  macros       7 of 7 items passed, 282 s
    PASS  power        4 of 4 items passed, 283 s
    PASS  gatesim      24 of 24 items passed, 286 s
    PASS  rtl          7 of 7 items passed, 311 s
    PASS  ir           2 of 2 items passed, 323 s
    PASS  mutants      2 of 2 items passed, 404 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_sym_kept_pct=100 bench_dec_stream_pct=100 synth_cells=19325 die_area_um2=1.3036e+06 core_area_um2=1.2746e+06 cell_area_um2=4.1148e+05 wire_length_um=9.7275e+05 power_mw=19.465 period_ns=8.474 setup_slack_ns=0.6015 hold_slack_ns=0.06622 timed_endpoints=17229 exceptions=15 excepted_endpoints=748 max_delays_ns=8
    SIGNOFF PASS bdf_group: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutants item passes at 86.7% of all mutants and 95.0% of those in
control logic by the partition's own bench, against 85% and 70%. The
figures equal those of the sixth run, which the record item confirms.
Not checked by this run: layer density, the inside of the SRAMs in drc and
lvs (the kit's own macros), and the kit's extra drc rules.
