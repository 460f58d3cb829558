First whole sign-off run of the partition
=========================================

``signoff run`` was run whole on ``bdf_group`` as the routing flow first
built it, before the SRAM hold margin that commit 4892198 carries (the
database was copied aside so that the flow could go on), with the
configuration of commit b1c1786 less its extra bench.
It took 54 minutes at four cores and ended::

    SIGNOFF FAIL bdf_group (not signed off): 25 passed; failed: mutants, equiv, antenna, slack, record

Passed: lock, design, size, structure, crossings, routing, lvs, power, bench,
placement, parasitics, electrical, corners, grid, coverage, ir, constrained,
clocks, exceptions, sdc, rtl, macros, gatesim (24 of 24), drc and goals. Every
functional-mode setup and hold item passed at the slow, typical and fast
corners. Figures: 19,325 synthesized cells, 406,490 um2 of cells, 936,720 um
of wire, 19.3 mW on the workload, setup slack +0.683 ns.

The failures, with the tool's lines and what followed:

``equiv``::

    fail registers: 3340 of 3345 registers' next states differ from the synthesised netlist

The configuration declared scan as inserted at synthesis, so the stitched scan
inputs were compared with flops that hold their own outputs. Scan is now
declared as inserted at layout (commit 87032a3), which compares the two
netlists in functional mode with ``scan_en`` held low.

``slack``, scan shift::

    fail output_hold/shift/fast_1p32V_m40C: -0.95541 ns, u_transmit/bst_data[19]_reg/Q to bst_data[19]; 95 of 99 endpoints miss
    fail hold/shift/fast_1p32V_m40C: -0.061701 ns, u_pingpong1/release_request_reg/Q to u_pingpong1/u_release_sync.stage1_reg/D; 206 of 6843 endpoints miss

The outputs were held to a 1.0 ns tester hold, although in shift they feed the
top's registers on the same clock. They now keep the functional budget
(commit 3d0c0b7), not yet judged by a whole run. The internal misses are
paths between the ``clk_core`` and ``clk_dem`` trees, which are one clock in
shift: the flow repairs hold with the functional constraints only, where those
paths are crossings without a hold check. Open: hold repair must also see the
shift mode.

``antenna``::

    fail nets: 1 nets break an antenna rule: u_registers/transfer[218] on Metal3 at u_registers/unique_word[20]_reg/D (ratio 272.25, at most 200.00)

The flow's own antenna check after detailed routing reported none. Open.

``mutants``: 25 of 30, because this run's configuration had no extra bench.
With the partition bench added (commit b1c1786) a separate mutants run caught
26 of 30 and 19 of 20 in control logic.

``record``: no figures were recorded yet in runs/signoff.csv.

Not run: the top (``bdf_top`` has no routed database), so ``levels`` and flat
timing were not judged.
