Twelfth whole sign-off run of the partition, and its release run
================================================================

The build folder was empty again, so the partition was built from the
committed files with ``make final-bdf_group`` (flow of commit f810dee, whose
new repair stage the partition does not use) and signed off with ``signoff
run signoff/bdf_group.toml -j 6 --out build/signoff/bdf_group`` (signoff-12).
Every figure equals the tenth and eleventh runs' (setup +0.818 ns, hold
+0.075 ns, 20.016 mW, 663 hold cells at 1.26%), so the build repeats for the
third time.

The tool's lines (notes left out)::

    PASS  equiv        6 of 6 items passed, 50 s
    PASS  electrical   19 of 19 items passed, 284 s
    PASS  slack        36 of 36 items passed, 285 s
    PASS  routing      6 of 6 items passed, 378 s
    PASS  antenna      1 of 1 items passed, 486 s
    PASS  lvs          10 of 10 items passed, 565 s
    PASS  mutants      2 of 2 items passed, 1048 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 3191 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... setup_slack_ns=0.81841 hold_slack_ns=0.07487 ...
    SIGNOFF PASS bdf_group: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release run
-----------

``signoff run signoff/bdf_group.toml --release -j 6 --out
build/signoff/bdf_group_release`` on the same build failed on mutants alone::

    FAIL  mutants      1 of 2 items passed, 765 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
            note: survivor 1 (all): rtl/bdf_group_registers.sv:362: u_registers.toggle_late[2] inverted
            note: survivor 7 (all): rtl/bdf_link_transmit.sv:241: bit 18 of the value after 'entry_next[i] = ... : '0;' inverted
            note: survivor 11 (all): rtl/bdf_clock_gate.sv:8: ... clk inverted at pin CLK of u_transmit.g_header[1].u_header_gate.u_gate
            note: survivor 14 (all): rtl/bdf_reset_sync.sv:11: u_core_reset.stage2 is never reset
            note: survivor 32 (all): rtl/bdf_group_registers.sv:392: u_registers.reset_drops[2] inverted in 'reset_drops != '0'
    SIGNOFF FAIL bdf_group (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

At a release only the design's own bench counts, which for the partition is
the top-level bench with the partition as ``dut.u_group0``; the partition's
bench at its own ports counts in the plain run, which passes. The release of
1.0 counted 26 of 30 (86.7%) on the same RTL and bench
(``release_bdf_group.rst``); this draw leaves one more survivor, the second
stage of the core reset synchronizer without its reset. The answer is a
better test in the top-level bench, not a change to the design.

With the reset_core run of the top-level bench holding ``clk_core`` stopped
through a core reset (commit 2970654), the release run was made again on the
same build (``--release -j 6``, same folder) and passed::

    PASS  gatesim      24 of 24 items passed, 584 s
    PASS  lvs          10 of 10 items passed, 606 s
    PASS  mutants      2 of 2 items passed, 760 s
    PASS  drc          3 of 3 items passed, 789 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bdf_group: 30 passed; not applicable: frozen, rebuilt, levels, faults

Mutants by the design's own bench: 26 of 30 in all (86.7%) and 19 of 20 in
control logic (95.0%), with survivors 1, 7, 11, 32 and 105 left; none of
them changes a port of the top. The margin at the all bar is one mutant.
At a release of over 10,000 cells drc leaves the kit's extra rules out.
