Second routed pass of the top
=============================

The top went from floorplan to GDS again in the flow of commit b7124dd (the
global-route stage ran at 2ced13b, whose ``grt.tcl`` differs from b7124dd only
in the label of one report), against the partition's views of its fourth
sign-off run. Stage times at eight threads: global placement 706 s, placement
87 s, clock tree 676 s, global route with its repairs 1,732 s, detailed route
with its antenna round 4,861 s, final stage 225 s. The first routed pass is
``route_bdf_top.rst``.

What changed, and why
---------------------

- **No cells between bank pairs.** In the first pass the placer had put
  ``u_bank4``'s input buffers and tie cells in the 60 um gap above the bank,
  whose pins face the channel below it, so their wires crossed the whole bank
  on Metal4 and Metal5: all 505 router violations of that pass, and the
  -3.079 ns setup path into ``A_DIN[38]`` through a ``nand4_1`` driving
  274 fF, sat there. The floorplan now puts a hard placement blockage over
  each gap between pairs.
- **Clock tree.** ``repair_clock_nets`` after the tree (the first tree left
  gated-clock leaves of the decoder ports spread over 1,000 um, 574 ps of
  clock slew at typical); buffers ahead of each SRAM clock pin whose tap came
  earlier than the registers' mean less 0.8 ns (1 to 3 buffers on six of
  the nine SRAMs, which now sit 0.64 to 0.82 ns ahead of the registers'
  mean on the tree's estimate, against 0.83 to 1.36 ns before); the
  partitions' ``clk_dem`` pins brought to their ``clk_core`` pins' arrival
  plus the difference of the two clocks' latency inside the partition (1.756
  and 1.329 ns in its slow view): 8 buffers took them from 1.146 to 2.167 ns,
  so that in scan shift, where one clock drives both, the partitions'
  ``clk_dem`` and ``clk_core`` registers meet.
- **Global route.** Slew and capacitance repair with a margin of 20%, and
  the antenna repair with a ratio margin of 20%.
- **Detailed route.** Up to 20 passes; one round of antenna repair on the
  routed wires (fill out, diodes in, fill back) and a second route where the
  diodes went in. The first attempt placed the diodes with the fill in place
  and stopped (DPL-0036), losing that route; the stage now keeps the routed
  database before the repair.
- **Final stage.** The timing report reads the extracted SPEF back. Without
  it the report had timed the wires without parasitics, which is why the first pass's report
  read clk_core setup 0.000 ns where sign-off read -3.079 ns; the first
  pass's figures from that report (``route_bdf_top.rst``) are therefore not
  extracted figures.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - global-route overflow
     - 0, after 19 extra iterations (8.5 minutes)
   * - setup and hold on the global routes, after repair
     - clk_core setup -0.794 ns (53 endpoints), hold -0.223 ns (29), slow
       and fast together; an estimate
   * - router violations
     - 30,693 after pass 0, 0 after pass 17; after the antenna round's
       second route 8,496, then 0 after pass 9
   * - antenna (flow check)
     - 208 nets after the first route; 366 diodes; 19 nets after the second
   * - standard cells (flow count, no fill)
     - 64,569 cells, 1,097,906 um2
   * - hold-fixing cells (flow count)
     - 5,931 cells, 43,045 um2 (3.92%)
   * - setup, slow, extracted (flow's final report)
     - clk_core -1.522 ns over 232 endpoints (``u_crossbar/dout_owner[10]``
       to a decoder port's row clock gate, through buffers driving 293 and
       308 fF of crossbar wire); clk_dem +3.755 ns, hclk +0.549 ns
   * - hold, slow, extracted
     - clk_core -0.174 ns (40 endpoints), clk_dem +2.038 ns, hclk +0.392 ns
   * - hold, fast, extracted
     - clk_core -0.145 ns (298 endpoints), clk_dem +3.689 ns, hclk +0.131 ns
   * - clk_core at the top's registers (project's script)
     - insertion 4.373 ns, skew 0.696 ns (first pass 5.215 and 1.182 ns)

The project's own scripts on this pass (flat-2)
-----------------------------------------------

``make -f scripts/measure.mk measure-bdf_top`` and ``measure-flat
SPEF_CORNER_typ=slow``, on this pass's final database and netlist with the
partition's of its fourth run, and ``make scan-sim`` on both final netlists:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - clk_core at the top's registers
     - insertion 4.373 ns, skew 0.696 ns (target 0.6: miss)
   * - across the hierarchy
     - insertion clk_core 4.373, clk_dem 3.756, hclk 3.890 ns (target 5.1);
       skew clk_core 0.696, clk_dem 0.430, hclk 0.082 ns (target 0.8)
   * - hold-fixing cells by cause
     - crossing 26, macro pin 345, scan chain 3,581, other 1,979 cells;
       43,045 um2, 3.92% of the standard-cell area
   * - flat, functional
     - setup -1.522 ns at slow (TNS -86.3 ns); hold -0.174 ns slow,
       -0.150 ns typical, -0.145 ns fast
   * - flat, scan shift
     - hold -0.326 ns slow, -0.315 ns typical, -0.280 ns fast, at
       ``u_group3/u_pingpong1/u_count_sync.stage1`` and the like: D inputs of
       the partitions' clk_dem-to-clk_core synchronizers, which scan shift
       times on one clock (first pass: -1.913 ns); setup met
   * - channels between partitions
     - 19.74 to 20.16 um
   * - scan shift simulation
     - 16 of 16 chains pass, 21,750 flip-flops

The typical corner of the flat run is timed on the slow extraction (the flow
writes no typical SPEF), an estimate.

No ECO pass ran on the top. Its setup misses are crossbar wires driven by
small buffers, which the functional ECO pass's slew, capacitance and setup
repair on the extracted wires addresses; that pass, with one detailed route
for both ECO passes, is in the flow but has not run yet.

.. image:: bdf_top_route.png
