Tenth top pass: far leaves buffered among their loads, judged at global route
=============================================================================

The tenth pass took the ninth pass's placement (flow of commit 7ae3dc9, the
same as the ninth's up to placement but for ``repair_clock_nets``, which is
off) and ran the tree and global-route stages of commit 14916bc in a
separate build folder, with the stage commands that ``make -n grt-bdf_top``
prints. The partition views were the ninth pass's (the partition build of
the flow of commit 34c66e1, signoff_bdf_group_9.rst); the partition's
rebuild for its tenth sign-off run (signoff_bdf_group_10.rst) ran beside it.
The pass was judged at global route and not routed: a detailed route and a
sign-off run of the top take about three hours, more than was left. Figures
are the flow's own on estimates, at the slow corner unless a line says
otherwise.

The change
----------

In the ninth pass the worst hold came from one leaf of decoder port 0's
load clock that ran from a buffer in the channel between banks 2 and 3 to
seven registers 860 um away (0.658 pF routed round the banks, 1.94 ns of
clock slew at the fast corner). The tree stage's split step now also puts a
buffer at the middle of a leaf's loads when they lie over the split span
(300 um) from the leaf's driver, so that the long wire carries one load. It
buffered 33 such leaves.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Ninth pass
     - Tenth pass
   * - tree
     - register clock arrivals (8,289 below clk_core)
     - 4.217 to 4.679 ns, mean 4.420
     - 4.220 to 4.679 ns, mean 4.427
   * - tree
     - worst setup / hold after its repairs
     - -0.01 / +0.04 ns
     - -0.05 / +0.04 ns
   * - tree
     - hold cells
     - 1,378
     - 1,059 (0.7% of 1,088,435 um2)
   * - global route
     - congested edges after the first route
     - 0
     - 0 (20 minutes)
   * - global route
     - worst setup, clk_core
     - -0.552 ns (TNS -1.722, 23 endpoints)
     - -0.201 ns (TNS -0.235, 18 endpoints)
   * - global route
     - worst setup, hclk
     - -0.476 ns
     - -0.268 ns (TNS -0.670, 3 endpoints)
   * - global route
     - worst hold, clk_core (fast)
     - -0.759 ns (TNS -13.882, 100 endpoints)
     - -0.163 ns (TNS -0.227, 4 endpoints)
   * - global route
     - stage time at eight threads
     - 53 minutes
     - 66 minutes

The global-route stage balanced the trees again on the routes (1,322
buffers in the trees, 19 ahead of SRAM clock pins): the sinks' median went
from 5.137 to 5.550 ns and the latest stayed at 6.71 ns (the sinks are the
registers and the partitions' clock pins with the latency inside them), so
the median sink now lies later than the 5.1 ns insertion target through the
hierarchy.

Worst paths at global route
---------------------------

Setup: ``g_port[2].u_port/dec_term[2]_reg`` to the output ``dec_term[18]``,
-0.201 ns, against the port's 3.8 ns output budget taken from the decoder
ports' mean register clock.

Hold, fast corner: ``g_port[0].u_port/segments[9]_reg`` to
``segments[22]_reg/SCD``, -0.163 ns (-0.759 ns on the ninth pass); both
registers now hang on split buffers among their loads. The stage's hold
repair added 14 buffers and stopped where setup was negative (RSZ-0064).
Read on the stage's own guides, the registers lie between 5.179 and 5.738
ns (1st and 99th percentile, median 5.594), and the latest are still seven
of port 0's ``segments`` registers (bits 3, 4, 14 and 19 to 22) at 6.71 ns:
they sit at the column's west edge, about 860 um from their port's load
clock gate east of the column. Their split buffer, at (1659.4, 1402.4) um,
is fed from a balance buffer in the channel between banks 2 and 3, at
(2099.0, 2252.9) um, by a three-pin net whose guides run about 4.4 mm round
the banks; the load clock's upper levels all stand in that channel. Placing them with
their port, or clocking them from a branch on their side of the column, is
open.

Not done
--------

No detailed route, extraction or sign-off run was made on this pass, and its
database is not the one that ``make`` rebuilds from the head of main: there
the partition views come from the partition's tenth build, so the top's tree
and global-route stages run again on them.
