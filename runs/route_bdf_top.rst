First routed pass of the top
============================

The top went from placement to GDS in the flow of commit 036388c, against
the partition's views (abstract unchanged between the partition's third and
fourth runs; timed at the final stage against the fourth run's Liberty).
Stage times at eight threads: clock tree 309 s, global route with its repairs
1,848 s, detailed route 4,330 s, final stage 204 s.

Changes that this pass called for
---------------------------------

- **Scan inputs.** At placement, clk_dem setup missed by 1.46 ns on
  ``scan_in[1]`` to group 0: the port sat on the south edge and its 2.6 mm
  wire to group 0 had a 4.6 ns transition, since the repair's unbuffering had
  taken its repeaters off and the partition's abstract gives its pins no
  transition limit. The scan inputs now enter each partition on its west
  edge beside the symbols, where the chains start, and the top's beside each
  group; the top's constraints hold every net to the cells' limit, and
  placement and the clock-tree stage repair slew again after unbuffering.
  clk_dem setup at placement went to +0.409 ns.
- **Bank channels.** 130 um instead of 100 um, with Metal3 at 0.3
  (``grt_bdf_top.rst``): the global route of the clock-tree database ended
  with no overflow after 22 extra iterations (10.5 minutes).
- **Setup on the global routes.** After global route clk_core setup read
  -5.13 ns over 596 endpoints against -0.21 ns at the clock tree: the routes
  detour round the banks, which block Metal1 to Metal4, where placement's
  estimate runs straight. The top now repairs design rules and setup on the
  global routes' parasitics before its hold repair (212 buffers for slew, 120
  for setup, 484 cells sized up); setup went to -0.453 ns over 39 endpoints
  on the same estimate.
- **Router passes.** Uncapped, the detailed router came down from 27,910
  violations to 567 in 12 passes and then by a few tens a pass, at four to
  fifteen minutes a pass, so the top's route stops after pass 12 with a
  report after each pass.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells (flow count, no fill)
     - 63,549 cells, 1,091,109 um2
   * - hold-fixing cells (flow count)
     - 5,455 cells, 39,683 um2 (3.64%)
   * - global-route overflow
     - 0
   * - router violations after pass 12
     - 505, all in x 1,800 to 2,400 um, y 1,600 to 1,800 um, over and beside
       ``u_bank4``: Metal4 shorts 221 (23 against the bank's obstruction),
       Metal5 spacing 113 and shorts 96, Via4 cut spacing 40, Metal4 spacing
       25, TopMetal1 10
   * - antenna (flow check after routing)
     - 196 nets, 223 pins
   * - setup, slow (flow's final report; it timed without wire parasitics, since it
       did not read its SPEF back: see ``route_bdf_top_2.rst``)
     - clk_core worst 0.000 ns (a lockup latch's half-cycle path), clk_dem
       +3.088 ns, hclk +2.838 ns; the first whole sign-off run reads clk_core
       -3.079 ns over 1,432 endpoints on the same database
       (``signoff_bdf_top_1.rst``)
   * - hold, slow (same report, no wire parasitics)
     - clk_core -0.354 ns (154 endpoints), hclk -0.546 ns (35 endpoints),
       clk_dem +3.056 ns
   * - hold, fast (same report, no wire parasitics)
     - clk_core -0.243 ns (946 endpoints), hclk -0.237 ns (36 endpoints),
       clk_dem +4.145 ns

The ECO passes were not run on the top in this pass: with a detailed route
of 72 minutes, each pass that changes anything would route the top again.
Hold at both corners and the routing violations over ``u_bank4`` are the
top's open items going into closure. The violations sit where the crossbar
crosses the column on Metal5 and TopMetal1 at the middle pair, the same
place that overflowed at global route before the channels were widened.

.. image:: bdf_top_route_1.png
