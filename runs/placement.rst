Placement of both levels
========================

Five placement runs were made on each level while the RTL was still
changing. All figures are at slow_1p08V_125C, 5% derate, locked
uncertainties, ideal clocks and placement parasitics.

Run 1 used ``repair_design`` only. The partition missed by 2.42 ns on
``clk_core`` and 2.96 ns on ``clk_dem``, the top by 12.1 ns. The paths showed
chains of ``sg13g2_buf_1`` fanout buffers that ``repair_design`` had built on
placement that ignored timing.

Run 2 added ``repair_timing`` with rebuffering. The partition met timing
(+0.010 ns), but on the top ``repair_timing`` strung about 50 rebuffer cells on
one scheduler path and ended at -3.79 ns after 754 s::

    u_scheduler/rebuffer16790/X (sg13g2_buf_1)    0.191    1.574
    ...
    u_scheduler/rebuffer16702/X (sg13g2_buf_1)    0.097    7.021
                                                         -3.785   slack (VIOLATED)

Run 3 turned on timing-driven global placement and dropped the buffer move
from ``repair_timing`` (unbuffer, size-up, swap and clone remain). The
partition ended at +0.976 ns and the top at -0.373 ns. The scheduler's stage-1
compare was then rewritten to make the six comparisons of each four-way node
side by side, and run 4 met timing on both levels.

Run 5 read the constraints with ``scan_en`` and ``test_mode`` left free. With
them held by case analysis, ``buffer_ports`` and ``repair_design`` left the
scan enable alone, and the top's ``scan_en`` net drove 8,541 loads from one
port.

.. list-table::
   :header-rows: 1

   * - Run 5
     - bdf_group
     - bdf_top
   * - die
     - 1,339.68 x 903.42 um
     - 2,800 x 3,730.86 um
   * - utilization after placement
     - 57%
     - 68% (partitions as macros)
   * - clk_core WNS
     - +0.967 ns
     - +0.146 ns
   * - clk_dem WNS
     - +0.719 ns
     - +0.386 ns
   * - hclk WNS
     -
     - +3.542 ns

The partition's worst ``clk_core`` path is the port B read of a buffer,
6.916 ns from ``B_CLK`` to ``B_DOUT`` into the DOUT register beside the macro,
which the early macro clock tap will shorten. The top's worst path runs from
the scheduler's entry registers through its compare into a decoder port. The
top is timed against the partition's placed Liberty view, so its figures are
estimates.

The measured partition is 903 um tall, so four partitions and three 20 um
channels need 3,673 um and the top die grew from 3,560 um to 3,731 um.

Not checked in these runs: hold (no clock tree yet), routing, and scan chain
order (the chains were stitched afterwards, on copies).

.. image:: bdf_group_place.png

.. image:: bdf_top_place.png
