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

The slew and capacitance repair on the routes that follows
(``repair_design`` with the routes' parasitics) then ran for over 45
minutes without a progress line; stack samples showed it in FastRoute's
incremental reroute of each repeater's nets (``updateDirtyRoutes`` under
``ensureWireParasitic``), whose every call also scans the whole grid's
overflow (``getOverflow2D``). The stage was left running.
