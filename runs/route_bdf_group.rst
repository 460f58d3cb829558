Clock tree and routing of the partition
=======================================

The partition went from placement to GDS in the flow of commit 4892198:
clock tree about 80 s, global route 46 s, detailed route 640 s and the final
stage about 60 s at eight threads on a shared machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells (no fill)
     - 22,751 cells, 410,864 um2
   * - hold-fixing cells (flow count)
     - 591 cells, 4,514 um2 (1.1% of standard-cell area)
   * - clock arrival at registers, slow
     - clk_core 1.41 to 1.55 ns, clk_dem 1.83 to 2.19 ns
   * - setup WNS, slow, extracted
     - clk_core +1.888 ns, clk_dem +2.163 ns
   * - hold WNS, fast, extracted
     - clk_core +0.024 ns, clk_dem -0.006 ns (2 endpoints)
   * - global-route overflow
     - 0
   * - router violations after 5 iterations
     - 0
   * - antenna violations (flow check)
     - 0

After the first extraction, hold at the SRAM inputs missed by 0.089 ns at the
slow corner: the register clocks came out up to 0.5 ns later than the
placement estimate used during repair. A 0.2 ns margin everywhere stopped at
the hold-buffer limit, so the SRAM clock pins alone were given 0.6 ns more hold
margin during repair. The two fast-corner misses that remain are register to
register in ``u_correlator`` (``line_diff`` to ``real_group``), left by the
repair's margin against extraction. The SRAM taps came out 0.1 to 0.5 ns
earlier than the planned 0.8 ns.

The project's measurement scripts read this database as follows:
utilization 59.9% (56% at the floorplan, the rest from the tree, repair and
hold cells), aspect 1.48, ``clk_core`` insertion 1.48 ns with 0.15 ns skew,
``clk_dem`` 1.92 ns with 0.37 ns skew. The hold-cell script counted 35 cells
on a slightly earlier database of the same stage, and reads cells inside
modules that the flow's own count misses.

.. image:: bdf_group_route.png
