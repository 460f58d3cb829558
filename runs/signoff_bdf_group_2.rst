Second whole sign-off run of the partition
==========================================

``signoff run signoff/bdf_group.toml`` on the final partition database of
commit 4892198 (with the SRAM hold margin), with the configuration of commit
3d0c0b7: scan declared as inserted at layout, the partition bench as an extra
bench, and the functional hold budget at the outputs in shift.

Against the first run, ``equiv`` (6 of 6) and ``antenna`` now pass, and so do
lock, design, size, structure, crossings, parasitics, electrical, corners,
placement, lvs, routing, bench, coverage, grid, constrained, clocks,
exceptions, sdc, macros and power. Every functional-mode setup and hold item
passes at all three corners. ``slack`` still fails in scan shift::

    fail hold/shift/slow_1p08V_125C: -0.10536 ns, u_pingpong1/release_request_reg/Q to u_pingpong1/u_release_sync.stage1_reg/D; 41 of 6843 endpoints miss
    fail hold/shift/fast_1p32V_m40C: -0.072763 ns, ...; 213 of 6843 endpoints miss
    fail output_hold/shift/fast_1p32V_m40C: -0.063134 ns, u_transmit/bst_data[12]_reg/Q to bst_data[12]; 74 of 99 endpoints miss

In shift the two trees are one clock, and the paths between them, which are
crossings without a hold check in the functional mode, see the whole
difference between the trees. The flow repairs hold with the functional
constraints only. The fix is a hold repair that also loads the shift
constraints, with the partition's outputs held to their shift budget.

The checks ir, rtl, gatesim, mutants and drc were still running when this
record was written; their results are not recorded here.
