Seventh top pass from a clean checkout: clock nets split and the trees balanced on the global routes
====================================================================================================

The steps of ``make signoff`` were run in a fresh clone of commit 0ed7421
with an empty build folder (the partition's run is record
signoff_bdf_group_7.rst). The top's flow differs from the sixth pass in
three ways. After the builder, clock nets over fanout 8, and leaves whose
loads spread over 300 um, are split into groups with a buffer each (126
nets, 342 buffers). After the first global route, the trees of clk_core,
hclk and clk_dem are balanced again on the routes' parasitics to the 99th
percentile of their sinks (three rounds, 1,268 buffers, and 21 ahead of SRAM
clock pins). Setup repair at global route takes a margin of 0.3 ns. The
top's ECO passes were left out, as the build leaves them.

At global route the sinks came out at 4.546 to 5.428 ns after the third
round (3.996 to 5.442 ns before the first), and the estimate read setup
0.000 ns and hold -0.063 ns on clk_core, the best global-route figures of
any pass (sixth pass -0.443 ns). Once routed and extracted the gap to
sign-off was again about 1.6 ns. Setup improved, and hold did not:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, slow unless named)
     - Sixth pass (signoff-top-6)
     - Seventh pass
   * - Setup
     - -1.736 ns, 481 endpoints
     - -1.580 ns, 229 endpoints
   * - Hold, slow / typical / fast
     - -0.518 / -0.478 / -0.438 ns
     - -0.581 / -0.519 / -0.456 ns
   * - Output hold at fast, func / shift
     - -0.069 / -0.150 ns
     - -0.215 / -0.375 ns (shift at slow)
   * - Router violations after two routes of 20 passes
     - 31
     - 126
   * - Antenna nets
     - 25
     - 20
   * - Capacitance pins over (slow)
     - 45
     - 56
   * - Hold cells (flow's count)
     - 4,189
     - 2,137 (1.34%)

The worst setup path is no longer the request-to-grant path into a bank's
write data but the crossbar's read tags to the decoder ports' row
registers (``u_crossbar/dout_owner[7]_reg`` to
``g_port[3].u_port/g_row[11].row[18]_reg``, case DV-1 of the design
review): the tag's register is clocked at 5.86 ns, after 19 delay buffers
at the root and three route-balance buffers, and its Q drives 396 fF with a
1.03 ns slew into a buf_1 of the placement repair. The worst hold is the
same scan path as on the sixth pass (``g_port[1].u_port/row_count[2]_reg``
to ``u_crossbar/dout[255]_reg/SCD``): balancing to the 99th percentile
raised the median sink by 0.69 ns but left the crossbar's read-data
registers, whose gated clocks span the bank column, at the top of the
spread. Detailed routing took 7,802 s and ended with 126 violations,
against 31. The pass added 1,631 clock buffers against the sixth pass's
tree, and where the new violations lie was not read from the route's
reports.

This pass is not taken as the release database: its setup gain is smaller
than what it loses in hold and routing. Not run on it: the ECO passes, and
the project's own scripts.

The whole sign-off run (``signoff run signoff/bdf_top.toml -j 8``) was
stopped at landing after 12 minutes, before routing, drc, lvs, rtl and
mutants ended. Its lines by then, the lock line (not applicable in a clone
outside the project's folder) left out::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  bench        17 of 17 items passed, 22 s
    PASS  coverage     3 of 3 items passed, 27 s
    PASS  structure    7 of 7 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 97 s
    PASS  crossings    4 of 4 items passed, 108 s
    PASS  placement    3 of 3 items passed, 269 s
    OPEN  antenna      0 of 1 items passed, 331 s
    PASS  gatesim      24 of 24 items passed, 331 s
    PASS  grid         7 of 7 items passed, 331 s
    PASS  power        5 of 5 items passed, 405 s
    PASS  parasitics   3 of 3 items passed, 460 s
    OPEN  electrical   11 of 19 items passed, 461 s
    OPEN  slack        23 of 36 items passed, 465 s
    PASS  corners      12 of 12 items passed, 469 s
    PASS  macros       15 of 15 items passed, 678 s
    PASS  exceptions   3 of 3 items passed, 708 s
    OPEN  clocks       10 of 13 items passed, 708 s
    PASS  constrained  19 of 19 items passed, 709 s
    PASS  sdc          22 of 22 items passed, 717 s
