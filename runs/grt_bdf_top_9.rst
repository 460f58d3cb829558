Ninth top pass: fitted wire resistance, judged at global route
==============================================================

The top was built from synthesis to its global-route stage by the flow of
commit 34c66e1: capacitance per layer and the placement estimate's wire
capacitance and resistance fitted to the eighth pass's extraction
(``scripts/fit_layer_rc.py``, commits 23c826d and e47b9b0), Metal2's
global-route adjustment at 0.55, and the partition rebuilt on the same
estimates (its sign-off is in signoff_bdf_group_9.rst). It was judged at
global route and not routed: setup and hold were not near met, and a
detailed route with sign-off would not have ended in the time left.
Figures are the flow's own, on estimates (placement, or the global routes'
guides), at the slow corner unless a line says otherwise.

What changed on the way
-----------------------

- Wire resistance. The platform estimates clock wires at 2.49 ohm/um
  (Metal2's value); the fit to the extraction gives 1.22 ohm/um for clock
  and 1.29 for signal wires, since the top's clock nets run on Metal4 and
  above. On the fitted-capacitance build that kept the platform's
  resistance (tree-8f), one 2.2 mm trunk wire of ``clk_core`` read 1.27 ns,
  and the registers below such wires were the tree's latest.
- Congestion. That build's first global route left 14 vertical edges one
  track over, in one row of the strip between the third partition and bank
  4. Its placement routed again with Metal2 at 0.55 instead of 0.65 ended
  with no overflow (demand 880,725 against 926,281 derated tracks used).

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - tree-8f (fitted capacitance only)
     - Ninth pass
   * - placement
     - worst setup, ideal clocks
     - -0.018 ns
     - +0.011 ns
   * - tree
     - register clock arrivals (8,289 below clk_core)
     - 4.682 to 5.911 ns, mean 4.881
     - 4.217 to 4.679 ns, mean 4.420
   * - tree
     - worst setup / hold after its repairs
     - -0.26 / +0.04 ns
     - -0.01 / +0.04 ns
   * - tree
     - hold cells
     - 1,223
     - 1,378 (0.9% of 1,089,086 um2)
   * - global route
     - congested edges after the first route
     - 14
     - 0 (11 minutes, 24 extra passes)
   * - global route
     - worst setup, clk_core / hclk
     - not reached
     - -0.552 ns (TNS -1.722, 23 endpoints) / -0.476 ns
   * - global route
     - worst hold, clk_core (fast)
     - not reached
     - -0.759 ns (TNS -13.882, 100 endpoints)
   * - global route
     - stage time at eight threads
     - stopped after 104 minutes
     - 53 minutes

At global route the registers lie between 5.017 and 5.710 ns (1st and
99th percentile, read on the stage's own guides), against 4.684 and 5.297
ns on a global route of the eighth pass's routed database
(signoff_bdf_top_8.rst). Fourteen registers are over 6.0 ns,
all on decoder port 0's load clock.

Worst paths at global route
---------------------------

Hold, fast corner: ``g_port[0].u_port/segments[9]_reg`` to
``segments[22]_reg/SCD``, -0.759 ns. The capture leaf
``clknet_3_2_0_g_port[0].u_port/load_clk`` runs from a balance buffer at
(2107.7, 2249.1) um, in the channel between banks 2 and 3, to seven of the
port's registers near (1650, 1390) um at the column's west edge, 860 um
away. Routed round the banks the net reads 0.658 pF, and the registers see
1.944 ns of clock slew and 1.03 ns of wire delay. The stage's hold repair
added 36 buffers and stopped (RSZ-0064), since setup was negative. The tree
stage of commit 14916bc puts a buffer among such a leaf's loads.

Setup: ``g_link[0].u_receive/slot_read_reg`` to
``u_bank7.u_macro/A_DIN[42]``, -0.552 ns. The slot-read select fans out
through a chain of six placement buffers (buf_1 and buf_2, 2.6 ns in all)
to the receiver's read multiplexers, and in the crossbar a buf_1 fanout
buffer (``fanout39447``) drives 0.346 pF at 2.18 ns of slew (1.84 ns). Bank
7's clock pin is 1.24 ns ahead of the launching register there, against
the 0.8 ns lead the tree stage sets. The placement and global-route repairs
chose those small buffers; they are open.

hclk setup: ``scan_chain1_lockup1`` to ``u_ahb/bus_addr[3]_reg``, -0.476
ns, a scan path, which the flow times with ``scan_en`` free.

Not done
--------

No detailed route, extraction or sign-off run was made on this pass. The
tree stage's ``repair_clock_nets`` (on in this pass) ran with a maximum wire
length of 1,737 um and added no repeater; it is off again from commit
7ae3dc9.
