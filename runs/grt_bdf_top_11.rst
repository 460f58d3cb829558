Eleventh top pass: three builds judged at global route
=======================================================

All three builds used the partition's tenth build (flow of commit 022d2ee,
signed off in signoff_bdf_group_10.rst) and its views. The partition's own
stages ran again where their scripts had changed and wrote databases equal
byte for byte to the tenth build's (global placement and tree stage), so
the partition is the signed-off one. Figures are the flow's own, on the
global routes' estimates at the slow corner unless a line says otherwise;
hold is read at the fast corner.

The builds
----------

``head``
    The flow of commit 5dc92c6 in the main build folder: the tenth pass's
    placement, tree and global route run again on the partition's tenth views.
``clone`` (commit 9aad570)
    As ``head``, with the tree stage giving a clock gate whose registers lie
    on both sides of a gap over 400 um (``cts_gate_clone_gap``) a second
    gate for the far side. Nine gates were cloned: the load clock gates of
    all four decoder ports (24 registers west of the bank column, 27 to 29
    east of it, the clone 976 to 1,845 um from the gate), the request gates
    of ports 0, 1 and 3, and the read-data gates of banks 4 and 5 in the
    crossbar. The same commit moves a register that drives an output port
    through buffers alone beside its pin; no register qualified (0 moved),
    since the ``dec_term`` registers are read by the scheduler too.
``copy`` (commit 71566f5, branch ``io-dup``, not merged)
    As ``clone``, with placement copying an output register that other logic
    also reads to the port's pin: 125 registers moved and 39 copied.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - head
     - clone
     - copy
   * - tree stage: clk_core registers
     - 4.217 to 4.706 ns, mean 4.437
     - 4.335 to 4.762 ns, mean 4.552
     - 4.545 to 5.067 ns, mean 4.772
   * - tree stage: hold cells
     - 1,448
     - 1,174
     - 1,739
   * - first global route
     - 0 congested edges
     - 0 congested edges
     - 0 congested edges
   * - sinks before the route balance
     - 4.510 to 5.549 ns, median 4.959
     - 4.510 to 5.594 ns, median 5.269
     - 4.782 to 5.860 ns, median 5.231
   * - after balance round 1
     - 4.591 to 6.664 ns, median 5.381
     - 4.591 to 5.704 ns, median 5.505
     - 4.863 to 6.215 ns, median 5.750
   * - after balance round 2
     - 4.591 to 7.034 ns, median 6.003
     - 4.610 to 5.730 ns, median 5.547
     - 4.882 to 6.225 ns, median 5.834
   * - buffers added by the route balance
     - 1,604 and 15 ahead of SRAM clock pins
     - 1,238 and 12
     - 1,523 and 16
   * - worst setup, clk_core
     - not reached (1,595 endpoints failing before repair; stopped)
     - -0.259 ns (17 endpoints)
     - -0.483 ns (52 endpoints)
   * - worst hold, clk_core (fast)
     - not reached
     - -0.008 ns (2 endpoints)
     - -0.073 ns (7 endpoints)
   * - worst setup, hclk
     - not reached
     - -0.344 ns (4 endpoints)
     - -0.630 ns (3 endpoints)

The ``head`` build's route balance ran away: each round re-routed the nets
it buffered, some sinks came out later than before, and the next round's
target (the 99th percentile of the sinks) rose with them, so that after
three rounds the median sink stood at 6.0 ns and the latest at 7.0 ns. The
build was stopped in its setup repair and not routed. With the gates
cloned, the same balance held the latest sink at 5.73 ns: the late sinks of
the tenth pass hung on gates standing in the channels of the bank column
with registers on both sides.

In ``clone``, read on the stage's own guides after all repairs, the top's
8,394 registers lie between 5.075 and 5.741 ns (1st percentile 5.162, 5th
5.523, median 5.577, 99th 5.647); the earliest are the bus interface's
hclk registers (5.07 to 5.13 ns). The partitions' clk_core pins come at
3.03 to 3.55 ns (5.11 to 5.63 ns with the partition's 2.08 ns inside), their
clk_dem pins at 2.64 to 2.66 ns. Worst setup: ``g_port[2].u_port/busy_reg``
through the scheduler to the enable of port 1's request clock gate, which
the gate and its clone share. The hclk figure is a scan path
(``scan_chain2_lockup1`` to ``u_ahb/phase_addr[5]_reg``) that the flow
times because it leaves ``scan_en`` free; sign-off holds it low in the
functional mode.

The copies of ``copy`` put 164 registers at the east edge, away from the
tree's trunks, and moved the tree's registers 0.2 ns later; its worst setup
path is inside port 3 (``read_valid_reg`` to ``read_addr[6]_reg``), and it
was left at global route. ``clone`` went on to detailed routing.
