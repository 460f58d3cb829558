Sixth whole sign-off run of the partition: SIGNOFF PASS at its outline
=====================================================================

``signoff run signoff/bdf_group.toml -j 6 --record`` on the partition built
by the flow of commit b221ea2 (outline fixed at a core of 1,381.92 x
922.32 um, both clock trees at one insertion, chains ordered by clock gate,
extraction scaled by corner as sign-off scales it). The locked limits now
hold the outline as a goal (die 1,270,000 to 1,320,000 um2), and the die is
1,390.56 x 937.44 um, 1,303,567 um2. A first run of the same build
(``--out build/signoff/bdf_group_6`` without ``--record``) passed every
check but two: goals, since the pending row for the die-area goal had
nothing left under it, and record, since the figures moved from the fifth
run's (die, core and cell area, setup slack, wire length). The row was
removed and the run repeated with ``--record``. Stage times at eight
threads, on a machine shared with the top's build: placement 46 s, clock
tree 91 s, global route 45 s, detailed route 559 s. The tool's lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    7 of 7 items passed, 9 s
    PASS  equiv        6 of 6 items passed, 17 s
    PASS  placement    3 of 3 items passed, 38 s
    PASS  parasitics   3 of 3 items passed, 92 s
    PASS  electrical   19 of 19 items passed, 94 s
    PASS  slack        36 of 36 items passed, 95 s
    PASS  corners      12 of 12 items passed, 97 s
    PASS  crossings    6 of 6 items passed, 102 s
    PASS  antenna      1 of 1 items passed, 102 s
    PASS  coverage     3 of 3 items passed, 109 s
    PASS  bench        16 of 16 items passed, 122 s
    PASS  routing      6 of 6 items passed, 137 s
    PASS  grid         7 of 7 items passed, 145 s
    PASS  clocks       13 of 13 items passed, 157 s
    PASS  constrained  19 of 19 items passed, 157 s
    PASS  sdc          21 of 21 items passed, 157 s
    PASS  exceptions   3 of 3 items passed, 157 s
    PASS  power        4 of 4 items passed, 174 s
    PASS  macros       7 of 7 items passed, 177 s
    PASS  ir           2 of 2 items passed, 232 s
    PASS  rtl          7 of 7 items passed, 262 s
    PASS  gatesim      24 of 24 items passed, 264 s
    PASS  lvs          10 of 10 items passed, 264 s
    PASS  mutants      2 of 2 items passed, 553 s
    PASS  drc          3 of 3 items passed, 1388 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_sym_kept_pct=100 bench_dec_stream_pct=100 synth_cells=19325 die_area_um2=1.3036e+06 core_area_um2=1.2746e+06 cell_area_um2=4.1148e+05 wire_length_um=9.7275e+05 power_mw=19.465 period_ns=8.474 setup_slack_ns=0.6015 hold_slack_ns=0.06622 timed_endpoints=17229 exceptions=15 excepted_endpoints=748 max_delays_ns=8
    SIGNOFF PASS bdf_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth run
     - Sixth run
   * - die
     - 1,339.68 x 903.42 um, 1,210,290 um2
     - 1,390.56 x 937.44 um, 1,303,567 um2
   * - utilization after routing (measure-floorplan)
     - 61.1%
     - 55.9%
   * - standard-cell area
     - 420,563 um2
     - 411,477 um2
   * - insertion at the registers, clk_core / clk_dem (measure-clock)
     - 1.43 / 1.95 ns
     - 2.05 / 2.03 ns
   * - skew, clk_core / clk_dem
     - 0.13 / 0.39 ns
     - 0.20 / 0.33 ns
   * - hold cells: crossing, macro pin, scan chain, other (measure-hold)
     - 1,051, 531, 54, 255
     - 0, 493, 10, 90
   * - hold cells in all, share of standard-cell area
     - 1,891, 3.29%
     - 593, 1.12%
   * - setup slack, hold slack (sign-off)
     - +0.923, +0.050 ns
     - +0.602, +0.066 ns

The crossing hold cells were the price of the 0.52 ns between the two trees,
which every path between the domains saw in scan shift. With clk_core's
registers brought to clk_dem's insertion by five buffers at the clk_core
port, none is needed. The setup slack fell by 0.32 ns, since the flow now
times the slow corner with 12% more wire capacitance, as sign-off does, and
the paths crossing the larger core are longer.

Not run or not checked: drc leaves the SRAMs' inside to the kit and does not
check layer density (the tool's notes); the project's antenna script
(scripts/antenna_strict.sh) was not run on this GDS.
