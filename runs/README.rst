Runs
====

Each row is one run of the flow on one level. Setup figures are at
slow_1p08V_125C with 5% derates and the locked uncertainties, with ideal
clocks before the clock tree. A dash means that the stage did not produce the
figure. The records beside this table explain the runs that decided
something. The hold-fixing cells by cause of the present databases are in
hold_cells.rst, which ``make hold-report-release`` copies from the build.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS setup (ns), worst clock
     - TNS setup (ns)
     - Hold
     - Overflow
     - DRC
     - Std-cell area (um2)
     - Record
   * - place-1
     - bdf_group
     - placement
     - -2.96 (clk_dem)
     - not kept
     - -
     - -
     - -
     - -
     - placement.rst
   * - place-1
     - bdf_top
     - placement
     - -12.1 (clk_core)
     - not kept
     - -
     - -
     - -
     - -
     - placement.rst
   * - place-2
     - bdf_group
     - placement
     - +0.010 (clk_core)
     - 0
     - -
     - -
     - -
     - -
     - placement.rst
   * - place-2
     - bdf_top
     - placement
     - -3.79 (clk_core)
     - -3,277
     - -
     - -
     - -
     - -
     - placement.rst
   * - place-3
     - bdf_group
     - placement
     - +0.733 (clk_dem)
     - 0
     - -
     - -
     - -
     - -
     - placement.rst
   * - place-3
     - bdf_top
     - placement
     - -0.373 (clk_core)
     - not kept
     - -
     - -
     - -
     - -
     - placement.rst
   * - place-5
     - bdf_group
     - placement
     - +0.719 (clk_dem)
     - 0
     - -
     - 0 (trial global route)
     - -
     - 360,082 at floorplan
     - placement.rst
   * - place-5
     - bdf_top
     - placement
     - +0.146 (clk_core)
     - 0
     - -
     - -
     - -
     - 852,345 at floorplan
     - placement.rst

   * - route-1
     - bdf_group
     - GDS
     - +1.888 (clk_core, slow, extracted)
     - 0
     - -0.006 ns fast, 2 endpoints
     - 0
     - 0 (router)
     - 410,864
     - route_bdf_group.rst
   * - signoff-1
     - bdf_group
     - whole sign-off
     - +0.683
     - 0 in func
     - -0.955 ns (shift, outputs)
     - 0
     - 0 (KLayout deck)
     - 406,490
     - signoff_bdf_group_1.rst
   * - signoff-2
     - bdf_group
     - whole sign-off (partly recorded)
     - all func items pass
     - 0 in func
     - -0.105 ns (shift, between trees)
     - 0
     - not recorded
     - -
     - signoff_bdf_group_2.rst
   * - signoff-3
     - bdf_group
     - whole sign-off
     - +0.922 (all modes and corners)
     - 0
     - +0.052 ns
     - 0
     - 0 (KLayout deck)
     - 420,386
     - signoff_bdf_group_3.rst
   * - signoff-4
     - bdf_group
     - whole sign-off, SIGNOFF PASS
     - +0.923 (all modes and corners)
     - 0
     - +0.050 ns
     - 0
     - 0 (KLayout deck)
     - 420,563
     - signoff_bdf_group_4.rst
   * - cts-1
     - bdf_top
     - clock tree; global route stopped
     - -0.03 (clk_core, placement estimate)
     - -0.07
     - +0.04 ns (estimate)
     - not converged after 30 min
     - -
     - 1,053,702
     - this table
   * - route-1
     - bdf_top
     - GDS (router stopped after 12 passes), no ECO
     - 0.000 in the flow's report; -3.079 at sign-off (clk_core, slow)
     - -1,168 at sign-off
     - -0.430 ns slow, -0.221 ns fast (sign-off)
     - 0
     - 505 (router)
     - 1,091,109
     - route_bdf_top.rst
   * - signoff-1
     - bdf_top
     - whole sign-off (partly recorded)
     - -3.079 (clk_core, slow)
     - -1,168
     - -0.430 ns
     - 0
     - not finished
     - 1,091,109
     - signoff_bdf_top_1.rst
   * - route-2
     - bdf_top
     - GDS, router clean, no ECO
     - -1.522 in the flow's report (extracted); -2.300 at sign-off (clk_core, slow)
     - -86.9 (flow); -293.7 at sign-off
     - -0.226 ns slow, -0.120 ns fast (sign-off)
     - 0
     - 0 (router); drc not run
     - 1,097,906
     - route_bdf_top_2.rst
   * - signoff-2
     - bdf_top
     - whole sign-off of route-1, stopped in drc
     - -3.079 (clk_core, slow)
     - -1,168
     - -0.430 ns
     - 0
     - not finished after 5 h (stopped)
     - 1,091,109
     - signoff_bdf_top_2.rst
   * - signoff-3
     - bdf_top
     - sign-off of route-2, drc left out
     - -2.300 (clk_core, slow)
     - -293.7
     - -0.226 ns
     - 0
     - not run
     - 1,097,906
     - signoff_bdf_top_3.rst
   * - signoff-5
     - bdf_group
     - whole sign-off of signoff-4's design, rebuilt from a clean build folder
     - +0.923 (clk_core)
     - 0
     - +0.050 ns
     - 0
     - 0 (sign-off drc)
     - 420,563
     - signoff_bdf_group_5.rst
   * - signoff-4
     - bdf_top
     - whole sign-off of route-2, rebuilt from a clean build folder
     - -2.300 (clk_core, slow)
     - -293.7
     - -0.226 ns
     - 0
     - 0 (sign-off drc, the kit's main rules)
     - 1,097,906
     - signoff_bdf_top_4.rst
   * - eco-1
     - bdf_top
     - ECO passes on route-2 and a full reroute; left out of the build
     - -3.900 at sign-off (clk_core, slow)
     - -838.3 at sign-off
     - -0.161 ns slow, -0.126 ns fast (sign-off)
     - 0
     - 0 (router); drc not run
     - 1,165,097
     - eco_bdf_top_1.rst
   * - signoff-6
     - bdf_group
     - whole sign-off at the 56% outline, both trees at one insertion (flow of b221ea2)
     - +0.602 (clk_core)
     - 0
     - +0.066 ns
     - 0
     - 0 (sign-off drc)
     - 411,477
     - signoff_bdf_group_6.rst
   * - place-3
     - bdf_top
     - four fenced floorplans of the decoder ports (flow of b221ea2 to f66d549), none routed
     - -3.60 to -0.71 after the tree (clk_core, estimate)
     - -119.9 to -5.7
     - -0.93 ns fast (estimate)
     - 17,787 to 30,218 after three passes
     - -
     - 1,083,409 (after the tree)
     - place_bdf_top_3.rst
   * - grt-5
     - bdf_top
     - unfenced floorplan on the sixth partition, balanced tree (flow of a20444e and 9c771ac); first global route passed with 4 congested edges, the stage stopped in its repairs (EST-0005 after the antenna round)
     - -0.42 after the tree (clk_core, estimate)
     - -1.78
     - +0.04 ns (estimate)
     - 4 edges on Metal5 after 50 passes
     - -
     - 1,083,543 (after the tree)
     - place_bdf_top_3.rst
   * - route-5
     - bdf_top
     - the same pass with Metal3 at 0.2 (1b362c0) and the global-route stage of 7172ce3: first route without overflow, then setup and hold repair on the global routes; detailed route and final, no ECO
     - -4.18 at global route (estimate); -5.059 at the flow's extraction (clk_core)
     - -486.5
     - -0.729 ns slow, -0.413 ns fast (flow's extraction)
     - 0 after 23 passes
     - 130 (router)
     - 1,156,925
     - grt_bdf_top_5.rst
   * - grt-6a
     - bdf_top
     - sixth pass: SRAM taps within 800 um (76b3cef), clock nets on Metal4 to TopMetal1, setup round without buffer removal and with slew repair after it (d6caa26)
     - -1.404 at global route (clk_core, estimate)
     - -33.6
     - -0.144 ns (estimate)
     - 0
     - -
     - -
     - grt_bdf_top_5.rst
   * - signoff-top-6
     - bdf_top
     - sixth pass with setup repair after the second slew repair (ecebc24): global route -0.443 (estimate), detailed route, final, whole sign-off run; SIGNOFF FAIL (routing, drc, lvs), open antenna, slack, clocks, electrical
     - -1.736 (clk_core, sign-off)
     - -167.4 at sign-off
     - -0.518 ns slow, -0.438 ns fast (sign-off)
     - 0
     - 31 (router); 3 TM1.b in sign-off drc, 3 shorts in lvs
     - 1,120,613
     - signoff_bdf_top_6.rst
   * - grt-7
     - bdf_top
     - seventh pass (d584ada): clock nets split over fanout 8 or 300 um, trees balanced again on the global routes, setup repair with a 0.3 ns margin
     - 0.000 at global route (clk_core, estimate)
     - 0
     - -0.063 ns (estimate)
     - 0
     - -
     - -
     - signoff_bdf_top_7.rst
   * - signoff-7
     - bdf_group
     - make signoff's steps from a clean checkout of 0ed7421; SIGNOFF PASS with the sixth build's figures
     - +0.602 (sign-off)
     - 0
     - +0.066 ns (sign-off)
     - 0
     - 0
     - 411,477
     - signoff_bdf_group_7.rst
   * - signoff-top-7
     - bdf_top
     - the same clean run: detailed route, final, sign-off run stopped at landing (slack, electrical, antenna, clocks open; routing, drc, lvs not ended), no ECO
     - -1.580 (clk_core, sign-off)
     - -118.1 at sign-off
     - -0.581 ns slow, -0.456 ns fast (sign-off)
     - 0
     - 126 (router)
     - 1,158,117
     - signoff_bdf_top_7.rst
   * - signoff-8
     - bdf_group
     - rebuilt in an empty build folder at 9e298ab and signed off beside the top's eighth pass; SIGNOFF PASS with the sixth build's figures
     - +0.602 (sign-off)
     - 0
     - +0.066 ns (sign-off)
     - 0
     - 0
     - 411,477
     - signoff_bdf_group_8.rst
   * - eco-8
     - bdf_top
     - eighth pass (flow of 9e298ab, ECO of dd6db12): route stage capped at pass 3, ECO in scan shift and the functional mode without clock repeaters, its full route capped at pass 5; final, no sign-off run
     - -1.365 before the ECO, -7.496 after it (clk_core, flow's extraction)
     - -1,732.1 after the ECO
     - -0.322 ns fast after the ECO (flow's extraction)
     - 0
     - 331 (router)
     - 1,176,230
     - signoff_bdf_top_8.rst
   * - tree-8f
     - bdf_top
     - wire capacitance fitted to the extraction (23c826d), synthesis to global route in a separate build; judged at the tree and global route
     - -0.018 at placement, -0.26 after the tree (clk_core, estimate)
     - -1.56 after the tree
     - -
     - 14 edges after the first global route
     - -
     - -
     - signoff_bdf_top_8.rst
   * - signoff-9
     - bdf_group
     - rebuilt on the fitted estimates (34c66e1); SIGNOFF FAIL: antenna (3 nets after the ECO's route) and record (power moved)
     - +0.655 (sign-off)
     - 0
     - +0.074 ns (sign-off)
     - 0
     - 0
     - 413,470
     - signoff_bdf_group_9.rst
   * - signoff-10
     - bdf_group
     - ECO routed once from a fresh global route with an antenna round (022d2ee); SIGNOFF PASS, figures recorded
     - +0.818 (sign-off)
     - 0
     - +0.075 ns (sign-off)
     - 0
     - 0
     - 413,485
     - signoff_bdf_group_10.rst
   * - grt-9
     - bdf_top
     - ninth pass (34c66e1): wire capacitance and resistance fitted to the extraction, Metal2 adjustment 0.55; judged at global route, not routed
     - +0.011 at placement, -0.01 after the tree, -0.552 at global route (clk_core, estimate)
     - -1.722 at global route
     - -0.759 ns fast at global route (estimate)
     - 0
     - -
     - 1,089,086 after the tree
     - grt_bdf_top_9.rst
   * - grt-10
     - bdf_top
     - tenth pass: the ninth's placement (7ae3dc9), tree and global route of 14916bc (far leaves buffered among their loads) in a separate build; judged at global route, not routed
     - -0.05 after the tree, -0.201 at global route (clk_core, estimate)
     - -0.235 at global route
     - -0.163 ns fast at global route (estimate)
     - 0
     - -
     - 1,088,435 after the tree
     - grt_bdf_top_10.rst
   * - grt-11
     - bdf_top
     - eleventh pass: head flow (5dc92c6, stopped in its setup repair after the route balance ran away), clock gates cloned (9aad570) and output registers copied to the pins (71566f5), judged at global route
     - -0.259 at global route with clones (clk_core, estimate); -0.483 with copies
     - -0.259 at global route with clones
     - -0.008 ns fast at global route with clones (estimate)
     - 0
     - -
     - 1,089,963 after the tree (clones)
     - grt_bdf_top_11.rst
   * - signoff-top-11
     - bdf_top
     - eleventh pass with clones (9aad570), routed, no ECO; whole sign-off run
     - -0.064 (hclk register's scan input)
     - -0.085
     - -0.135 ns fast (48 endpoints)
     - 0
     - 4 TopMetal1 spacing in routing, 3 TM1.b in drc
     - 1,151,442
     - signoff_bdf_top_11.rst
   * - signoff-top-12
     - bdf_top
     - twelfth pass: route balance of 04d2eef on the eleventh's tree, routed, no ECO; partial sign-off run
     - -0.288 (clk_core, slot-read select)
     - -0.391
     - -0.102 ns fast (106 endpoints)
     - 0
     - 1 TopMetal1 spacing in routing (drc not run)
     - 1,136,192
     - signoff_bdf_top_12.rst
   * - signoff-11
     - bdf_group
     - tenth build rebuilt from an empty build folder (flow of 4d94a9c); whole sign-off run
     - +0.818
     - 0
     - +0.075 ns fast
     - 0
     - 0
     - 413,485
     - signoff_bdf_group_11.rst
   * - signoff-top-13
     - bdf_top
     - thirteenth pass: rebuilt from synthesis, ties beside their macro pins (133a461), routed; the ECO tried and not kept; partial sign-off run on the route
     - -0.168 (clk_core, read-valid select into bank 5)
     - -0.170
     - -0.089 ns slow, -0.063 fast (72 endpoints)
     - 0
     - 82 in the route, 18 shorts in sign-off's routing check, over the banks' middle
     - 1,132,342
     - route_bdf_top_13.rst, signoff_bdf_top_13.rst
   * - signoff-top-14
     - bdf_top
     - fourteenth pass: thirteenth's flow with half of TopMetal1's tracks taken away over the bank column (a51365b), routed, no ECO; whole sign-off run
     - -0.276 (clk_core, read-valid select into bank 5, 1 endpoint)
     - -0.276
     - -0.056 ns slow, -0.092 fast (123 endpoints)
     - 0
     - 0 in the route and in sign-off's routing check
     - 1,132,431
     - signoff_bdf_top_14.rst
   * - signoff-top-15
     - bdf_top
     - fifteenth pass: the fourteenth route through the hold-only ECO (52ea242); partial sign-off run
     - -0.123 (clk_core, read-valid select into bank 5, 1 endpoint)
     - -0.123
     - -0.045 ns fast (4 endpoints)
     - 0
     - 0 in the ECO's route and in sign-off's routing check (drc not run)
     - 1,141,143
     - signoff_bdf_top_15.rst
   * - signoff-top-15w
     - bdf_top
     - fifteenth pass rebuilt from an empty top folder by the flow of c9e5025, the same figures; whole sign-off run, measurements, flat timing and scan shift
     - -0.123 (clk_core, read-valid select into bank 5, 1 endpoint)
     - -0.123
     - -0.045 ns fast (4 endpoints)
     - 0
     - 0 in the ECO's route and in sign-off's routing check; DRC and LVS clean
     - 1,141,143
     - signoff_bdf_top_15.rst
   * - signoff-top-16
     - bdf_top
     - sixteenth pass: the fifteenth through the ECO's second functional pass (cd6ffcd: buffers beside 6 SRAM outputs, setup by sizing alone, hold); whole sign-off run, measurements, flat timing and scan shift
     - 0 (lockup latches, which borrow time; met)
     - 0
     - +0.003 ns shift fast, +0.041 ns func fast (met)
     - 0
     - 0 in the ECO's route and in sign-off's routing check; DRC and LVS clean
     - 1,142,990
     - signoff_bdf_top_16.rst
   * - signoff-top-17
     - bdf_top
     - seventeenth pass: the sixteenth through a third ECO pass sizing the drivers of its two electrical misses (ECO_THIRD, 3521578); partial sign-off run; not kept
     - -0.106 (clk_core, read-valid select into bank 5, 1 endpoint)
     - -0.106
     - +0.009 ns
     - 0
     - 0 in the ECO's route and in sign-off's routing check (drc not run)
     - 1,143,792
     - signoff_bdf_top_16.rst
   * - top-18 (flow)
     - bdf_top
     - eighteenth pass: the sixteenth rebuilt from an empty folder (f810dee, every stage the same), then the routed repair stage: 2 drivers upsized in place, 5 nets rerouted, antenna nets 3 to 1, the last one still over after a second diode; not signed off
     - 0 (flow)
     - 0
     - +0.041 ns func fast (flow)
     - 0
     - 0 in each of the stage's detailed routes
     - 1,142,990 before the stage
     - signoff_bdf_top_18.rst
   * - signoff-13
     - bdf_group
     - thirteenth build, RTL of aac2f30 (reset handshake), flow of d6d288e, from an empty folder; SIGNOFF PASS; --release fails on mutants alone (25 of 30 by the design's own bench, bar 26)
     - +0.800 (slow)
     - 0
     - +0.074 ns fast
     - 0
     - 0 (drc 0)
     - 415,677
     - signoff_bdf_group_13.rst
   * - top-19 (flow)
     - bdf_top
     - nineteenth pass: the top on the partition's thirteenth build (d6d288e); stopped in the global route's first clock-balance round, whose incremental route ran over three hours
     - +0.010 at placement; -0.23 after the tree (flow)
     - -0.40 after the tree
     - +0.04 after the tree (flow)
     - 0 after the first route
     - -
     - 1,097,503 after the tree
     - route_bdf_top_19.rst
   * - top-20 (flow)
     - bdf_top
     - twentieth pass: the nineteenth's tree stage taken on; the balance's buffers put in on the placement estimate (11a172c) ended the balance in 27 minutes; stopped in the global route's setup repair, which made no progress from -5.828 ns in 50 minutes
     - -7.45 on the first global route, before the balance (diagnostic session)
     - -1,098.65 on the first global route
     - -
     - 0 after the first route; 9 congested edges after the balance
     - -
     - -
     - route_bdf_top_20.rst
   * - top-21 (flow)
     - bdf_top
     - twenty-first pass: Metal2 at 0.4 and TopMetal1 uncut over the bank column in the global route (005a7a9), TopMetal1 tracks at 3.28 um for the detailed route (be25f39); built from synthesis; routed, ECO, repair (router run again on its input's violations, fe18331) and final stages
     - -2.60 on the first global route; 0.000 after the global-route stage (lockup latches)
     - -105.68 on the first global route; 0 after the stage
     - +0.040 after the global-route stage (flow)
     - 0
     - 75 router violations after the route stage, 36 after the ECO, 1 short (3 markers) after the repair stage; 0 antenna nets
     - -
     - route_bdf_top_21.rst
   * - signoff-top-21
     - bdf_top
     - whole sign-off run on the twenty-first pass's final database (flow of fe18331)
     - 0 (slack and corners pass)
     - 0
     - +0.068 (slack and corners pass)
     - 0
     - routing and LVS fail on one TopMetal1 short (u_crossbar/net30861 to net30862); DRC, electrical and antenna pass; levels fails on the partition's last release run (mutants); SIGNOFF FAIL
     - 1,142,584 (final stage)
     - route_bdf_top_21.rst
   * - signoff-14
     - bdf_group
     - second whole run on the thirteenth build (commit 1f67d5f), before the top's; SIGNOFF PASS
     - +0.800 (slow)
     - 0
     - +0.074 ns fast
     - 0
     - 0 (drc 0)
     - 415,677
     - signoff_bdf_group_13.rst
   * - top-21 mend (flow)
     - bdf_top
     - the twenty-first pass's repair database through the mend stage (90004e2): u_crossbar/net30861's TopMetal1 guide moved across pair 2's upper bank to a free track, the net routed again
     - 0.000 (lockup latches, flow)
     - 0
     - +0.057 ns func fast (flow)
     - 0
     - 3 router markers to 0; check_drc 0 over the region read
     - 1,142,584 (final stage)
     - route_bdf_top_21.rst
   * - signoff-top-22
     - bdf_top
     - whole sign-off run on the mend stage's final database (commit 90004e2), after signoff-14
     - 0 (slack and corners pass)
     - 0
     - +0.068 (slack and corners pass)
     - 0
     - routing, DRC and LVS clean; levels pass; SIGNOFF PASS
     - 1,142,584 (final stage)
     - route_bdf_top_21.rst

Synthesis sizes are in synthesis.rst. Runs 1 to 5 were made on RTL that was
still changing; run 5 is on the RTL of commit 4e194db with the regrant case
of commit 3210709, built by the flow of commit 3604894.
