Nineteenth top pass: the top on the partition's thirteenth build, stopped in global route
==========================================================================================

The top was built again from an empty folder on the views of the
partition's thirteenth build (RTL of aac2f30), with ``make final-bdf_top``
at commit d6d288e. The top's own RTL and flow are those of the sixteenth and
eighteenth passes, so only the partition's views changed.

Synthesis, floorplan, placement and the clock tree ran as before::

    floorplan: die 2800.00 x 3866.94 um, core 2791.20 x 3851.82 um, aspect 0.725
    floorplan: cells 45131 (854176 um2), macros 13 (6464574 um2), utilization 68.1%
    timing: clk_core setup WNS 0.010 ns, TNS 0.000 ns, 0 endpoints       (placement)
    cts: registers below clk_core: 8289, arrival 4.188 to 4.627 ns, mean 4.401 ns
    cts: 1405 hold cells, 10197 um2, 0.9% of 1097503 um2 standard-cell area
    worst slack max -0.23
    worst slack min 0.04

The global route's first pass took 18 minutes and needed 27 extra
iterations to remove overflow before it ended with no congested edge. Its
antenna repair put 539 jumpers on 382 nets and 317 diodes in three
iterations. The first round of the clock balance on the routes then read::

    grt: clock balance round 0 on the routes, 8402 sinks from 4.108 to 6.051 ns, median 4.757, target 5.156 ns

against 4.510 to 5.418 ns (median 4.994, target 5.313) on the fourteenth
pass. The round inserted its buffers, legalized them and started the
incremental route. The stage printed nothing more for over three hours, at
one core. A stack sample showed it in FastRoute's maze route under
``GlobalRouter::updateDirtyRoutes`` within ``global_route
-end_incremental``. Earlier passes finished the whole balance in about 20
minutes.

Two diagnostic runs on a copy of the tree stage's database, outside the
flow, looked for the cause:

* The same stage, stopped before any buffer went in, planned 550 buffers on
  467 nets for round 0 (412 nets with one buffer, one net with eight).
  The twelfth pass's round 0 put in 587, so the number of buffers is not
  unusual.
* The same stage with ``repair_antennas -diode_only``, to leave the
  jumpers out. Its first route took 25 minutes, the repair inserted 1,129
  diodes, and its own reroute of the 1,752 nets that they touched sat in
  the same maze route for over ten minutes before it was stopped. The
  jumpers are therefore not the cause.

So on this build an incremental global route of a few hundred to a few
thousand nets stalls in the maze route. The first route's 27 overflow
iterations suggest that the top is close to its routing capacity with these
views. The next step is to read the first route's congestion report and
compare it with the fourteenth pass's, then to bound the incremental
route's effort, for example with ``-allow_congestion`` as the repair stage
already uses, and leave congestion to the detailed router. The pass was not
routed, and no top figure was taken from it.

A third diagnostic run gave the balance's two incremental routes
``-allow_congestion``, as the repair stage has. Round 0 then put in its 550
buffers and the route ended within about 12 minutes::

    grt: clock balance round 0, 550 buffers
    grt: clock balance round 1 on the routes, 8402 sinks from 4.619 to 6.051 ns, median 5.145, target 5.156 ns

flow/clock_balance.tcl now sets the option. The top was not run again with it.
