Thirteenth build of the partition: the reset handshake
=======================================================

The partition's RTL changed at commit aac2f30 for three faults of a reset of
one domain. A short ``rst_dem_n`` or ``rst_core_n`` pulse, falling between two
edges of the other clock, reset one side alone, because each side sampled the
other domain's raw reset pin. The ``clk_core`` side then counted the cleared
event toggles as bursts (a phantom ``DETECTED``), kept a buffer held, or failed
to drop a burst in progress. A ``clk_dem`` reset while the SNR code was being
taken cleared ``burst_snr`` asynchronously while ``clk_core`` could still load
it, which sent a complete burst with SNR code 0. The assertion ``a_gray_step``
failed after a one-cycle clear. Each side now holds a settled flag and an
answer register that cross through ``u_core_alive_sync`` and
``u_dem_alive_sync``, so a reset of any width clears both sides, the held
burst fields and the configuration transfer register have no reset, and the
assertion exempts the edge after a clear (Specification, Resets).

The four bench cases of commits 4c3e31b and fe81a73 fail on the RTL before
aac2f30 and pass on it:

.. list-table::
   :header-rows: 1

   * - Case
     - RTL before aac2f30
     - RTL of aac2f30
   * - ``reset_dem_pulse``
     - read of ``DETECTED`` returns 2, expected 1, at 11,253,472 ps
     - pass
   * - ``reset_dem_snr``
     - port 0 delivers terminal 243 with SNR code 0, expected 134
     - pass
   * - ``reset_core_pulse``
     - group ``STATUS`` 0x9 after a 1.6 ns pulse, expected buffers free
     - pass
   * - ``reset_core_edge``
     - ``a_gray_step`` fails at 13,559,000 ps
     - pass

The build folder was empty, so the partition was built from the committed
files with ``make views-bdf_group`` (flow of commit d6d288e, 43 minutes with
synthesis) and signed off with ``signoff run signoff/bdf_group.toml -j 6
--out build/signoff/bdf_group`` at commit 9c04b70 (signoff-13). A first
whole run on the same build with the bench of aac2f30 (signoff-13a) also
passed; runs/signoff.csv took its figures. The tool's lines of signoff-13
(notes left out)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  structure    7 of 7 items passed, 25 s
    PASS  equiv        6 of 6 items passed, 49 s
    PASS  crossings    6 of 6 items passed, 90 s
    PASS  placement    3 of 3 items passed, 101 s
    PASS  antenna      1 of 1 items passed, 187 s
    PASS  parasitics   3 of 3 items passed, 294 s
    PASS  electrical   19 of 19 items passed, 294 s
    PASS  slack        36 of 36 items passed, 296 s
    PASS  corners      12 of 12 items passed, 296 s
    PASS  routing      6 of 6 items passed, 416 s
    PASS  clocks       13 of 13 items passed, 479 s
    PASS  constrained  19 of 19 items passed, 479 s
    PASS  exceptions   3 of 3 items passed, 479 s
    PASS  bench        16 of 16 items passed, 479 s
    PASS  sdc          21 of 21 items passed, 479 s
    PASS  lvs          10 of 10 items passed, 617 s
    PASS  grid         7 of 7 items passed, 618 s
    PASS  power        4 of 4 items passed, 629 s
    PASS  macros       7 of 7 items passed, 678 s
    PASS  coverage     3 of 3 items passed, 692 s
    PASS  ir           2 of 2 items passed, 715 s
    PASS  gatesim      24 of 24 items passed, 737 s
    PASS  rtl          7 of 7 items passed, 765 s
    PASS  mutants      2 of 2 items passed, 1505 s
    PASS  drc          3 of 3 items passed, 3796 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bdf_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... synth_cells=19369 cell_area_um2=4.1568e+05 power_mw=19.974 setup_slack_ns=0.79964 hold_slack_ns=0.073888 timed_endpoints=16954 ...
    SIGNOFF PASS bdf_group: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-12 (RTL of e2b072c)
     - signoff-13 (RTL of aac2f30)
   * - Synthesized cells
     - 19,325
     - 19,369
   * - Worst setup, slow
     - +0.818 ns
     - +0.800 ns
   * - Worst hold, fast
     - +0.075 ns
     - +0.074 ns
   * - Standard-cell area
     - 413,485 um2
     - 415,677 um2
   * - Hold cells (flow report)
     - 663, 1.26%
     - 681, 1.25%
   * - Power (workload)
     - 20.016 mW
     - 19.974 mW
   * - Timed endpoints
     - 17,229
     - 16,954

The mutants check passes on every bench together, but by the design's own
bench alone, which is what binds at a release, it catches 25 of 30 (83.3%)
against the release bar of 85%. The draw changed with the RTL. Survivors
by the design's own bench::

    survivor 1 (all): rtl/bdf_group_registers.sv:360: u_registers.toggle_late[2] inverted
    survivor 7 (all): rtl/bdf_link_transmit.sv:241: bit 18 of the value after 'entry_next[i] = ...' inverted
    survivor 10 (all): rtl/bdf_clock_gate.sv:8: ... clk inverted at pin CLK of u_transmit.g_header[1].u_header_gate.u_gate
    survivor 32 (all): rtl/bdf_group_registers.sv:390: u_registers.reset_drops[2] inverted in 'reset_drops != '0'
    survivor 107 (control): rtl/bdf_symbol_capture.sv:23: u_capture.fall_valid is never reset

The release run on the same build (``signoff run signoff/bdf_group.toml
--release -j 6 --out build/signoff/bdf_group_release``, commit b4bd898)
fails on that check alone::

    FAIL  mutants      1 of 2 items passed, 914 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
            note: survivor 14 (all): rtl/bdf_reset_sync.sv:11: u_core_reset.stage2 is never reset
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL bdf_group (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Mutant 14 was caught at the release of signoff-12 by the stopped-clock part
of reset_core. With the handshake, the ``clk_core`` side that this mutant
resets one edge late is cleared before the first access after the clock
restarts, so the top's ports show no difference; only the partition's own
bench, which sees ``bst_valid`` at the partition's ports, catches it. Each
survivor was traced at the top's ports against the unmutated design in all
runs (Verification, Mutants), and none differs there. The design is not
changed to remove a mutant, so the release bar stays unmet on this RTL.

The drc check of signoff-13 took 3,796 s while the top's global route
shared the machine.

A second whole run on the same build, signoff-14 (``signoff run
signoff/bdf_group.toml -j 6 --out build/signoff/bdf_group``, commit
1f67d5f, the partition's RTL, bench, constraints and databases unchanged),
was made before the top's sign-off so that the top's levels check, which
read the release run above, reads the partition's whole run::

    PASS  mutants      2 of 2 items passed, 1168 s
    PASS  drc          3 of 3 items passed, 2939 s
    SIGNOFF PASS bdf_group: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures are those of signoff-13 (setup +0.800 ns, hold +0.074 ns,
mutants 26 of 30 with every bench and 25 of 30 by the design's own bench).
The release run's failure on mutants above stands: a release of the
partition still needs 26 of 30 by the top's bench alone.
