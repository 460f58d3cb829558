Third placement of the top: decoder-port fences tried and set aside
=====================================================================

The top was rebuilt on the sixth partition (937.44 um tall, so the stack and
the die are 3,866.94 um tall) with the RTL of commit e2b072c, whose decoder
ports register their data valid. The review of the first full pass asked for
each port's logic to be kept together beside its pins, so that the gated
clocks of its FIFO rows no longer span the bank column (697 ps of clock slew
at typical in the fourth top sign-off run). Each try below was judged at
placement, after the tree stage, or at global route, and none was routed.
The placer's own regions could not be used: with a region defined the
placer counted the whole die's dummy area into it and stopped at a target
density of -0.01 (GPL-0302), so gpl.tcl places the level once, maps each
fence's cells into it with their arrangement kept, holds them there while
the rest is placed again, and removes the fences.

.. list-table::
   :header-rows: 1

   * - Try (flow commit)
     - Floorplan
     - Placement setup (ns)
     - After the tree (ns)
     - Global route
   * - a (b221ea2, not kept)
     - die 3,100 um wide, column 300 um east of the stack, each whole port
       fenced, stacked about the column's middle
     - -2.515, port read request through the banks' arbiters to another
       port's read address
     - not run
     - not run
   * - b (b221ea2)
     - as a, only the FIFO rows, output registers and their gates fenced
       (45%)
     - -0.022
     - -1.47 (trunk buffers 100 um apart, registers 4.74 to 6.32 ns)
     - not run
   * - c (9eca2f4)
     - as b
     - -0.022
     - -3.60, TNS -119.9 (250 um apart and balanced, registers 4.87 to
       5.48 ns)
     - 30,218 overflows after three passes (19,463 on Metal4, x 1,800 to
       2,900 um, y 1,600 to 2,700 um), not converged after 22 more
   * - d (f66d549)
     - as b, one fence beside each bank pair over the column's height (26%)
     - +0.010
     - -0.71, TNS -5.73; hold -0.93 (hclk to the BTP SRAM's A_DIN at fast)
     - 17,787 overflows after three passes (12,971 on Metal4, y 1,200 to
       1,800 um beside the column), 21 of 50 passes in 28 minutes, stopped
   * - e (c7829b5)
     - no fences, die 2,800 um wide, column centred east of the stack (the
       fourth top run's floorplan on the taller stack)
     - -0.527, TNS -0.53
     - -0.42, TNS -1.78; hold +0.04 (registers 4.07 to 4.72 ns, partition
       pins 2.36 ns)
     - see the top's fifth route record

Cause. A fenced port takes its read data from all eight banks, each 64 bits
wide, and the banks block Metal1 to Metal4, so every bank's data runs out of
its pair's channel and then vertically beside the column to each of the
four fences. Stacked fences bring all of it to the column's middle, and
fences beside each pair still need it along the whole column. Without
fences the rows of each port spread along the column where the data comes
out, which routed clean in the fourth top run. The read request logic,
whose grant returns from the arbiters of all eight banks in the same cycle,
sits best where the fences are not.

Global route of try c, three passes on the tree stage's database::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          481350        169697           35.25%             1 /  7 / 5814
    Metal3         1187911        293900           24.74%             7 /  1 / 345
    Metal4         1391536        383025           27.53%             1 / 12 / 19463
    Metal5         1816358        236765           13.04%             9 /  2 / 1479
    TopMetal1       245862         68144           27.72%             1 /  4 / 3117
    Total          5123017       1151531           22.48%            19 / 26 / 30218

Global route of try d, the same::

    Metal2          481350        175462           36.45%             1 /  5 / 2867
    Metal3         1187911        289271           24.35%             5 /  1 / 76
    Metal4         1391536        389375           27.98%             1 /  7 / 12971
    Metal5         1816358        200339           11.03%             9 /  1 / 266
    TopMetal1       245862         60675           24.68%             0 /  3 / 1607
    Total          5123017       1115122           21.77%            16 / 17 / 17787

Kept from these tries, and used by try e: the trunk buffers 250 um apart
and the balancing of the tree after it is built (registers 4.07 to 4.72 ns
at the estimate in try e, against 3.64 to 4.24 ns in the fourth top run's
tree on the smaller die), no clock repeaters after the tree, a buffer beside
each SRAM clock pin fed from afar and beside each SRAM input pin driven from
over 100 um. The fence code stays in the flow and is not set. Not done: a
fence arrangement that keeps the data at the column's mouths (for example
the FIFO rows of every port beside each pair, with only the output
registers fenced at the pins). The picture runs/bdf_top_place_fenced.png
shows try d's placement density.

Global route of try e
---------------------

Try e's first global route ended its 50 congestion passes with 4 edges over
on Metal5 out of 4,092,400, and global_route stopped the stage (GRT-0116)
after 29 minutes. The flow now leaves up to 20 such edges to the detailed
router (commit a20444e). On the rerun each incremental reroute spent the 50
passes again on the edges left over, 30 minutes for the antenna round's 531
nets, so the stage was stopped. With the later routes limited to three
passes (commit 9c771ac) the antenna round took two minutes and ended with no
violation, and the stage then stopped on the first parasitic estimate::

    [INFO GRT-0006] Repairing antennas, iteration 3.
    [INFO GRT-0012] Found 0 antenna violations.
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The cause is not found. The fourth top run's floorplan, on the shorter
stack, routed without overflow and never took this path. The next step is a
first global route without overflow, so that no congested edge is carried
into the repairs.

With the Metal3 adjustment at 0.2 (commit 1b362c0) the first global route of
the same placement ended without overflow after 23 passes::

    Metal2          381860        159226           41.70%             0 /  0 /  0
    Metal3         1088749        277881           25.52%             0 /  0 /  0
    Metal4         1104179        295364           26.75%             0 /  0 /  0
    Metal5         1464188        112926            7.71%             0 /  0 /  0
    TopMetal1       204584         26332           12.87%             0 /  0 /  0
    Total          4243560        871729           20.54%             0 /  0 /  0

That stage printed "4 congested edges" all the same: the router writes no
congestion report when nothing is congested, and the count read the
previous run's file. grt.tcl now deletes the report before routing (the pass
in the build folder ran without that change). The repairs, detailed route
and sign-off of this pass were not finished at the time of this record.
