Eighth top pass: ECO on the routed wires, and the cause of the estimate's gap
=============================================================================

The partition was rebuilt in an empty build folder at commit 9e298ab and
signed off again (signoff_bdf_group_8.rst). The top was built from synthesis
to its route stage by the flow of commit 9e298ab, its ECO by that of dd6db12
and its final stage by that of 23c826d, whose fitted capacitance changes only
the estimates, which the final stage does not use. Up to global route the
flow is the seventh pass's, and it repeated that pass's figures at global route (setup 0.000 ns,
hold -0.063 ns, estimate). The route stage stopped after pass 3 with 907
router violations and no antenna round, since the ECO stage now routes the
top again. The ECO's passes ran for the first time without clock repeaters
(``make final-bdf_top ECO_END_ITER_bdf_top=5 ECO_ANTENNA_bdf_top=0``, a
route capped at pass 5 to shorten the run).

Why the estimate misses by 1.6 ns
---------------------------------

The route stage's database was timed twice at slow, once on a fresh global
route's estimate and once on its own extraction, with the same netlist and
tree, by a one-off OpenROAD script that is not kept in the repository. The
``clk_core`` registers came later on the extraction, and the crossbar's
read-data registers most:

.. list-table::
   :header-rows: 1

   * - Register clock arrival, slow
     - Global-route estimate
     - Extraction
   * - all registers, 1st / 50th / 99th percentile
     - 4.684 / 5.090 / 5.297 ns
     - 4.678 / 5.567 / 6.086 ns
   * - crossbar read-data registers (476), median shift
     - -
     - +0.828 ns (up to +1.224 ns)
   * - decoder ports' row registers (3,264), median shift
     - -
     - +0.488 ns
   * - hclk registers, median shift
     - -
     - -0.007 ns

A least-squares fit of the extracted wire capacitance of all 63,555 nets to
their routed length on each layer (``scripts/fit_layer_rc.py``) gives
0.146, 0.180, 0.204, 0.187 and 0.141 fF/um on Metal2 to TopMetal1. The
platform's estimate takes Metal5 at 0.086 fF/um, less than half of that.
Metal5 and TopMetal1 are the only layers that cross the bank column, and 24%
of the clock wire is on Metal5. Nets longer than 50 fF that lie mostly on
Metal5 (691) came out 1.76 times their estimate, and all nets over 50 fF
1.21 times.

The same global route with the fitted capacitance closes most of the gap on
the worst path (``u_crossbar/dout_owner[7]_reg`` to
``g_port[3].u_port/g_row[11].row[18]_reg``):

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Slack
     - Capture clock at the row register
   * - global route, platform values
     - +0.479 ns
     - 4.592 ns
   * - global route, fitted values
     - -0.678 ns
     - 4.845 ns
   * - extraction of the detailed route
     - -1.594 ns
     - 5.005 ns

The rest of the gap is in the wires' length and resistance, which the fit
does not cover. The path's data side shows why the repairs at placement and
global route left it: a ``nand2_2`` and a ``nor2_2`` of the read-data
multiplexer drive 0.335 and 0.339 pF across the column with 1.6 and 2.3 ns
of slew, which the platform's values made look half as long. The fitted
values are now the kit's (commit 23c826d).

A global route of the top with the fitted values
------------------------------------------------

The top was built again from synthesis with the fitted values in a
separate build folder (commit 23c826d, on the partition's views of this
pass, which were made with the platform's values), up to global route:

.. list-table::
   :header-rows: 1

   * - Figure (slow, estimate)
     - Platform values (this pass)
     - Fitted values
   * - placement, clk_core setup (ideal clocks)
     - -0.527 ns
     - -0.018 ns
   * - tree, clk_core registers
     - 4.131 to 4.920 ns, mean 4.453 ns
     - 4.682 to 5.911 ns, mean 4.881 ns
   * - tree stage, worst setup / total
     - -0.22 / -0.61 ns
     - -0.26 / -1.56 ns
   * - tree stage, hold cells
     - 1,329 (0.9%)
     - 1,223 (0.8%)
   * - first global route, congested edges after 50 passes
     - 0
     - 14 (20 allowed)

With the fitted values the placement repairs buffer the long nets that they
left before, so the ideal-clock setup is nearly met at placement. The tree,
seen on the true capacitance, now shows the spread that only the routed
extraction showed before: its latest registers come 1.23 ns after its
earliest, against 0.79 ns on the platform's values, so the tree's balance
must now be judged at this stage.
The global-route stage of this build did not reach its timing read. After
the first route, which left 14 congested edges, its antenna round put in 392
diodes, and the incremental reroute that followed had not ended about 45 minutes
later, when the run was stopped, 104 minutes into the stage. An incremental reroute on
edges left congested spends its passes again, as on the fifth pass; the next
build needs the first route free of congestion before the repairs, which
the extra buffers of the fitted estimate made harder.

The ECO on the routed wires
---------------------------

The scan-shift pass found hold at -0.595 ns over 306 endpoints (first, as on
the seventh pass, ``u_crossbar/dout[255]_reg/SCD``) and repaired it to
+0.040 ns. The functional pass read, on the route stage's extraction, setup
-1.365 ns and hold -0.182 ns (98 endpoints). Slew and capacitance repair put
62 buffers on 90 nets. Setup repair resized 141 gates and swapped pins on 70,
but inserted no buffer, since rebuffering failed on the routed nets
(RSZ-0075), and reached -0.598 ns on its own estimate. Hold repair inserted
695 buffers. The stage then routed the top again from the start: global
route without congestion, 255 diodes, and six detailed passes that ended
with 331 violations.

On the new wires the result was far worse than the route it started from::

    eco: before, bdf_top.func.sdc: hold -0.182 ns (98 endpoints), setup -1.365 ns
    eco: after, bdf_top.func.sdc: hold -0.660 ns (235 endpoints), setup -7.494 ns
    final: 66790 standard cells, 1176230 um2, of which 4199 hold cells, 30478 um2 (2.59%)
    timing: clk_core setup WNS -7.496 ns, TNS -1732.128 ns, 1817 endpoints
    timing: hclk setup WNS -1.082 ns, TNS -4.678 ns, 7 endpoints
    timing: clk_core hold WNS -0.322 ns, TNS -9.572 ns, 201 endpoints     (fast)

The worst path runs from ``g_port[2].u_port/read_addr[2]_reg`` through bank
7's arbiter to ``u_bank7.u_macro/A_ADDR[0]``. On the new route a
``nor2_1`` of the address multiplexer (``u_crossbar/_09923_``) drives 0.632
pF at 8.06 ns of slew, 5.56 ns of delay, and a ``buf_1`` before it 0.571 pF.
The crossbar's long nets are driven by small gates, so their delay follows
their wire, and a new route gives them other wires than those the ECO
repaired on. As with the first ECO run on the top (eco_bdf_top_1.rst), the
ECO made the database worse, so the top's build leaves the ECO out again
and routes in full.

Sign-off was not run on this database, nor the project's own scripts: the
flow extracts and times as sign-off does since commit d50964b, and its
figures above already rule the database out. The release database is still
the sixth pass's.
