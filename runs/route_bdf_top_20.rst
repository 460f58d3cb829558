Twentieth top pass: the top on the partition's thirteenth build, from the clock tree on
=======================================================================================

The nineteenth pass's database up to the clock tree (``4_cts.odb``, commit
d6d288e, on the views of the partition's thirteenth build) was taken on
with ``make final-bdf_top``: the partition's stages were up to date and the
top's global route ran again.

First attempt, commit cd85ca4 (incremental routes of the balance allow congestion)
-----------------------------------------------------------------------------------

The first route ended after 27 overflow iterations (21 minutes) with no
congested edge; the antenna repair put 539 jumpers on 382 nets. Round 0 of
the balance on the routes put in its 550 buffers and its incremental route
ended with congestion left (GRT-0115)::

    grt: clock balance round 0 on the routes, 8402 sinks from 4.108 to 6.051 ns, median 4.757, target 5.156 ns
    grt: clock balance round 0, 550 buffers
    grt: clock balance round 1 on the routes, 8402 sinks from 4.619 to 6.051 ns, median 5.145, target 5.156 ns

Round 1 then printed nothing for over 20 minutes at about one core. A stack
sample showed FastRoute's maze route (``mazeRouteMSMD``) under
``GlobalRouter::updateDirtyRoutes``, called from the incremental parasitics
guard of ``insert_buffer``: with the routes' parasitics loaded, each
inserted buffer reroutes every net made dirty so far in the open
incremental route, and round 0 had left congested edges for those reroutes
to fight. The stage was stopped.

Commit 11a172c of this pass (flow/clock_balance.tcl, flow/grt.tcl): the balance
reads each round's arrivals on the routes as before, but inserts its
buffers on the placement estimate, so that the round's incremental route
routes them all once; the SRAM clock pins' arrivals are read before any of
their buffers go in. Where the balance leaves congested edges, the level is
routed again from scratch with the first route's 50 passes, and its
antennas are repaired again, before the repairs that read the routes.

Second attempt, commit 11a172c
-------------------------------

The first route took 23 minutes (27 overflow iterations, no congested edge
left), and the balance on the routes then took about 27 minutes in all,
with no congested edge after any of its incremental routes, so no route
from scratch was needed::

    grt: clock balance round 0 on the routes, 8402 sinks from 4.108 to 6.051 ns, median 4.757, target 5.156 ns
    grt: clock balance round 0, 550 buffers
    grt: clock balance round 1 on the routes, 8402 sinks from 4.619 to 6.051 ns, median 5.148, target 5.156 ns
    grt: clock balance round 1, 21 buffers
    grt: clock balance round 2 on the routes, 8402 sinks from 4.619 to 6.051 ns, median 5.149, target 5.156 ns
    grt: clock balance round 2, 0 buffers
    grt: clock balance on the routes, 571 buffers in the trees and 14 ahead of SRAM clock pins

The congested edges were not counted: each of these incremental routes
warned of congestion (GRT-0115), none wrote a report under the name that
its ``-congestion_report_file`` gave it, so the count that commit 11a172c
read stayed at 0 and the route from scratch that it gated never ran; the
first route's report was written again during the balance and held 9
congested edges, each horizontal and one track over its capacity, at the
east edge of the column of banks (x 2,484 to 2,506 um, y 1,598 to 1,714
um). Commit ec73e8b takes the
count and the route from scratch out again and leaves that congestion to
the detailed router, as before.

The slew and capacitance repair on the routes that follows
(``repair_design`` with the routes' parasitics) took about 60 minutes
(320 slew, 23 fanout and 371 capacitance violations; 697 buffers in 544
nets, 135 cells resized), against about 19 minutes for the fourteenth
pass's whole global-route stage. Stack samples showed it in FastRoute's
incremental reroute of each repeater's nets (``updateDirtyRoutes`` under
``ensureWireParasitic``), each call scanning the whole grid's overflow
(``getOverflow2D``). Setup repair then started from::

    0* | ... | -5.828 | -438.5 | -355.2 | 1188 | u_bank6.u_macro/A_DIN[14]

and printed no further line in 50 minutes. The stage was stopped.

Why the routes read so slow
---------------------------

A diagnostic session outside the flow took the tree stage's database
through the same first route and antenna repair (flow/grt.tcl up to its
first parasitics estimate) and read the timing there, before any balance
buffer went in: worst setup -7.45 ns at slow, TNS -1,098.65 ns, where the
tree stage had read -0.23 ns on the placement estimate. The slew
violators show why:

* The crossbar's nets that run up the column of banks carry 0.55 to 1.16
  pF of wire over spans of 550 to 1,200 um, 0.9 to 1.5 fF per um of
  half-perimeter, against about 0.2 fF/um for a straight route on these
  layers: the global route takes them four to seven times their length
  round the banks (worst ``u_crossbar/net30999``, a buf_1 on 0.832 pF over
  563 um; ``u_crossbar/_01904_``, a nor2_2 on 0.823 pF over 581 um).
* ``bst_data[95:64][68]``, from ``u_group2``'s output at (1,430, 1,661) to
  ``g_link[2].u_receive`` at about (1,530 to 1,590, 2,043 to 2,103), has
  1.319 pF of wire, and its loads see 16.8 ns of slew.

The first route needed 27 of its 50 overflow passes. Over the banks only
Metal5 and TopMetal1 are free, and TopMetal1 has half its tracks there
(``grt_macro_adjustments``), which the fourteenth to eighteenth passes
used as well. The total wire length of the first route was 7,505,856 um.
A count over the same database's guides (all 60,633 routed nets) found
86 nets whose guides run over three times their half-perimeter plus 100
um, 34 of them starting in the 200 um tile at x 2,000 to 2,200 um, y 1,600
to 1,800 um, inside the column. Worst are two partition outputs,
``bst_data[95:64][64]`` and ``[68]``, at about 7,500 um of guides for 590
um of half-perimeter. One crossbar net (``u_crossbar/net30999``, from
(1,976, 2,194) to (1,976, 1,672) um) leaves the column to the west at x
1,692, comes back across it on Metal3, runs down its east side at x 2,700
to 2,786 and returns west on Metal5 at y 1,526: 4,838 um of guides over a
span of 522 um, with none on TopMetal1. Inside the column the guides hold
603,619 um on Metal5, 570,275 on Metal3, 267,358 on Metal2, 88,992 on
Metal4 and only 4,327 um on TopMetal1, the one upright layer that the
banks leave free (127,353 um on TopMetal1 over the whole die; its tracks
are at 2.28 um). So on this placement the route almost never crosses a
bank upright on TopMetal1, and nets that must cross one go round the
column instead.

The same first route, run again with the global route's heatmap written
for each layer (scripts/route_first.tcl with ROUTE_HEATMAPS=1; the same
7,505,856 um of wire, so the route repeats exactly), reads TopMetal1 at
66.7% in 28,046 and at 75% in 5,267 of the column's 33,790 tiles of 7.2
um, and at 100% in 477; Metal2, Metal3 and Metal4 read 100% in 68 to 73%
of the column's tiles, the banks' own area. TopMetal1 has about three
tracks across a tile, so a reading that is the same over every bank,
whatever crosses it, suggests that two of them are taken before any net
(the half cut of ``grt_macro_adjustments`` and the layer's own 0.05) and
that one track a tile is left for signals: about 109 upright crossings
over the column's 785 um, less those under the TopMetal1 straps. The
guides' 4,327 um on TopMetal1 inside the column are still far below that,
so capacity alone does not explain the detours; the way up to TopMetal1,
through Metal5, which reads 64.7% at the median and 94.4% at the 90th
percentile over the column, may. This is a reading of the heatmap and
the guides, not yet a tested cause.

The diagnostic scripts are committed: scripts/route_first.tcl (the first
route and its heatmaps, 19 minutes for the route; its run gave the same
-7.45 ns, TNS -1,098.65 ns and heatmaps as the diagnostic session above) and scripts/route_detours.tcl (the
count of detours and the guides by layer, about 3 minutes), both outside
the flow.

No database of the sixteenth pass is kept to compare the placements and
first routes against, so the cause of the detours on this placement is
not yet found. The next step is to find why TopMetal1 is left
unused over the banks (its capacity there after ``grt_macro_adjustments``
and the TopMetal1 straps, and the via stacks from Metal3 that reach it),
on the diagnostic database, whose guides give the same parasitics without
a new route, and to compare with the sixteenth pass's layout picture
(runs/bdf_top_route.png), where upright wires cross the banks.

No top figure was taken from this pass.
