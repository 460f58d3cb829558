Twenty-first top pass: the global route's layer settings, judged at the first route
====================================================================================

Why the twentieth pass's routes went round the bank column
-----------------------------------------------------------

The twentieth pass's first global route (runs/route_bdf_top_20.rst) took 86
nets round the bank column and read setup -7.45 ns at slow. Three readings
of its database (the first route with its antenna repair,
``5_1_first.odb`` of scripts/route_first.tcl) placed the cause:

* The global route's own grid (``dbGCellGrid``, capacity and use of each
  7.2 um tile and layer, use counting the tracks that the adjustments
  take) showed Metal2, Metal4 and TopMetal1 at their full capacity in the
  strips beside the column at mid-height (x 1,600 and 2,600 um, y 1,800
  um), and TopMetal1 over the banks at two of three tracks in use, that
  is, with the one track that the half cut of ``grt_macro_adjustments``
  and the layer's own 0.05 leave (the router floors each reduced edge
  capacity) still free.
* The guides that cross horizontal lines through the strip west of the
  column (x 1,440 to 1,720 um) numbered 649 to 799 upright nets at y 1,400
  to 2,300 um, most of them on Metal2 and Metal4, led by the crossbar
  (229 to 271 nets) and the four link receivers (51 to 113 each).
* Inside the column the guides held 4,327 um on TopMetal1, where one track
  a tile over the column's 109 tiles and 2,230 um would hold about
  240,000 um. The negotiation had emptied the column's TopMetal1 and
  pushed the nets into strips that were already full, so they went
  further round.

The partition's views are the only input that differs from the sixteenth
and eighteenth passes, whose routes crossed the banks on TopMetal1 (the
sixteenth pass's picture, ``bdf_top_route.png``) with the same settings;
how the new views moved the placement was not traced.

Trials at the first route
-------------------------

Each trial took a copy of the twentieth pass's tree-stage database
(``4_cts.odb`` of the flow of commit d6d288e) through
scripts/route_first.tcl with one change to the top's settings, in a
scratch worktree of commit 68df254, at eight threads; setup is the worst
slack at slow on the first route's parasitics, after the antenna repair
and before any balance or repair. The detours are nets whose guides run
over three times their half-perimeter plus 100 um
(scripts/route_detours.tcl).

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow passes
     - Wire (um)
     - Setup (ns)
     - TNS (ns)
     - Detours
   * - twentieth pass's settings (Metal2 0.55, TopMetal1 halved over the column)
     - 27
     - 7,505,856
     - -7.45
     - -1,098.65
     - 86
   * - TopMetal1 not halved over the column
     - 16
     - 7,424,632
     - -4.28
     - -472.57
     - 49
   * - TopMetal1 tracks at 3.28 um (width plus spacing), its adjustment 0, not halved
     - 35
     - 7,582,924
     - -14.71
     - -1,003.53
     - not counted
   * - the CUGR router (``global_route -use_cugr``), settings as the pass
     - (17,231 wire overflows left)
     - 7,834,939
     - -13.52
     - -5,771.14
     - not counted
   * - Metal2 at 0.4, TopMetal1 halved
     - 43
     - 7,245,374
     - -3.84
     - -572.03
     - not counted
   * - Metal2 at 0.3, TopMetal1 halved
     - 26
     - 7,137,871
     - -2.45
     - -318.57
     - not counted
   * - Metal2 at 0.5, TopMetal1 not halved (run during the pass's detailed route)
     - 6
     - 7,111,900
     - -3.14
     - -209.89
     - not counted
   * - Metal2 at 0.45, TopMetal1 not halved (the same)
     - 21
     - 7,276,514
     - -3.95
     - -372.93
     - not counted
   * - Metal2 at 0.4, TopMetal1 not halved
     - 5
     - 6,978,060
     - -2.60
     - -105.68
     - 0

With Metal2 at 0.4 (9 of the 15 tracks a tile, against 6 at 0.55) and
TopMetal1 uncut, the first route took 47 seconds against 19 minutes,
carried 125,078 um of TopMetal1 inside the column, and no net went round
it. Its worst path is a crossbar ``nand4_1`` on 0.258 pF to the buffer
beside ``u_bank6.u_macro/A_DIN[38]`` (4.55 ns of slew), which the global
route stage's slew repair is there to mend. Commit 005a7a9 sets these two
changes in the top's settings. TopMetal1 keeps its 0.05, which leaves two
of its three 2.28 um tracks a tile everywhere, about what its width and
spacing of 3.28 um allow; the thirteenth pass's first detailed route had
ended at 16 violations without the half cut and at 0 with it, so the
detailed route of this pass is the test of that.

The pass
--------

Since the top's settings are an input of each of its stages, the top was
built again from synthesis with ``make final-bdf_top`` at commit 005a7a9.
Synthesis, floorplan, placement and the tree stage gave the same databases
as the twentieth pass (``4_cts.odb`` byte for byte the same as the copy the
trials ran on). The partition's global route ran again, since flow/grt.tcl
had changed in comments since its thirteenth build, and wrote a database
byte for byte the same as that build's, so the partition's later stages
stayed up to date.

The global-route stage took 847 s (the twentieth pass's had been stopped
after over two hours)::

    [INFO GRT-0018] Total wirelength: 6978060 um
    grt: 0 congested edges after global routing, 20 allowed
    grt: clock balance round 0 on the routes, 8402 sinks from 4.068 to 4.982 ns, median 4.675, target 4.886 ns
    grt: clock balance round 2 on the routes, 8402 sinks from 4.380 to 4.982 ns, median 4.869, target 4.886 ns
    grt: clock balance on the routes, 793 buffers in the trees and 11 ahead of SRAM clock pins
    (slew and capacitance repair: 361 buffers in 355 nets, 37 cells resized)
    (setup repair from -1.184 ns, 415 endpoints: 99 buffers, 244 cells upsized)
    timing: clk_core setup WNS 0.000 ns, TNS 0.000 ns, 16 endpoints
    timing: clk_core hold WNS 0.040 ns, TNS 0.000 ns, 0 endpoints
    timing: clk_dem setup WNS 2.619 ns; hold WNS 1.166 ns
    timing: hclk setup WNS 0.204 ns; hold WNS 0.096 ns

The 16 clk_core endpoints at 0.000 ns are the scan chains' lockup latches,
which borrow time. The balance's target on the routes, 4.886 ns, is 0.27 ns
below the twentieth pass's 5.156 ns on the same tree.

First detailed route, on the kit's TopMetal1 tracks
---------------------------------------------------

The route stage (20 passes at most, violations written after each) went::

    pass          0       1       2       3      4      5      6      7      8      9
    violations    40,133  15,262  15,042  3,088  2,672  2,619  2,534  2,482  2,455  2,306

After pass 2 the Metal2 items were gone (Metal2 at 0.4 left the router
room there). The 2,306 after pass 9 (``drt_violations.rpt-9.rpt``) lay
all inside the bank column at x 2,000 to 2,400 um and y 1,700 to 2,800
um, over the banks where the crossbar's nets cross them: TopMetal1 257
spacing items and 216 shorts, Metal4 1,032 shorts and 214 spacing items
(signal wires over the banks against their Metal4 supply pins, such as
``net27935`` on ``VSS`` of ``u_bank2.u_macro`` at x 2,094.6 um),
Metal5 324 shorts and 180 spacing items, and 79 Via4 cut spacing items.
From pass 4 the count fell by 25 to 150 a pass, so the stage was stopped in
its tenth pass.

The global route plans two TopMetal1 wires a tile of 7.2 um there, but on
the kit's 2.28 um tracks two neighbouring tracks cannot both carry a
wire of 1.64 um at 1.64 um spacing, so the detailed router can draw about
one and a half; it pushed the rest onto Metal4 and Metal5 over the banks.
Commit be25f39 gives the detailed route TopMetal1 tracks at 3.28 um
(width plus spacing), set at the end of the global-route stage, where the
global route has already planned on the kit's tracks: at 3.28 um a tile
holds two or three tracks, each of which can carry a wire beside its
neighbour. The global-route stage ran again for it (the same routes), and
the detailed route after it.

Detailed route on TopMetal1 tracks of 3.28 um
---------------------------------------------

The global-route stage ran again with the new setting (904 s, the same
routes and figures, then ``grt: TopMetal1 tracks at 3.28 um for the
detailed route``) and the route stage after it (6,839 s in all)::

    first route, violations after each pass (passes 0 to 19):
      38,238 13,660 12,585 803 424 393 386 376 360 301 259 117 78 77 77 73 73 106 76 75
    (check_antennas: 177 nets; 422 diodes; second route)
    second route, each count the router printed:
      9,104 2,004 1,550 230 208 197 193 181 172 171 146 143 143 142 76 76 75 75 75 75 75
    (check_antennas after it: 18 nets)

The first route's TopMetal1 items went from 473 after pass 9 to none: the
75 violations left after the second route are Metal4 shorts (33) and
spacing items (6), Metal5 shorts (17) and spacing items (14) and Via4 cut
spacing items (5), all inside the column at x 2,200 to 2,400 um and y
1,700 to 1,900 um or about y 2,100 um, on eight crossbar nets against the
banks' supply pins (``VDD``, ``VSS``) where the nets come down from
TopMetal1 at a pair's channel beside a bank's edge. Each of them fans out
from one buffer outside the column to gates in two to three pairs' channels;
worst ``u_crossbar/net30785`` (21 items; a buf_4 at x 1,638 um to eight
nand2_1 in the channels at y 1,642 to 2,761 um), ``u_crossbar/net34524``
(15) and ``u_crossbar/net39040`` (14).

The ECO's first pass (hold alone) read the routed wires as::

    eco: before, bdf_top.func.sdc: hold -0.100 ns (4 endpoints), setup -0.300 ns

against -0.092 ns and -0.276 ns on the fourteenth pass's route. The rest of
the ECO (its route, then the second pass of sizing and the SRAM outputs'
buffers), the repair stage and the final stage follow under the same
``make``; their figures and the sign-off of this pass are not in this
record.

The router's leftover violations
--------------------------------

Three trials on copies of the route stage's database (``5_route.odb``),
each a session of its own at six threads beside the ECO stage; the ten
signal nets come from the database's own router markers (category
``DRC``, 75 markers)::

    trial                                           violations after each pass
    m1  the 10 nets' wires removed, Metal4 blocked
        over every SRAM for their global and
        detailed route, 20 passes                   254 183 137 124 ... 58 56 56 44 49 44 44 44
    m3  the 10 nets and 22 nets whose guides pass
        within 1 um of a marker rerouted, 20 passes 313 269 266 252 245 225 204 189 (stopped)
    m5  no wires removed: detailed_route again
        on the routed database, 64 passes at most  1 1 1 0

m1 left 44: its wires still crossed the blockage where nothing else was
left (16 Metal4 shorts against the banks' supply pins), and its nets moved
the crowding onto TopMetal1 (22 items between crossbar nets at x 2,215 to
2,295 um). m5 shows that the 75 were a local minimum of the route's late
passes, whose search windows are small: a new run starts again from the
router's first pass, whose windows are the widest, over the places that
hold violations, and cleared all of them in four passes (about 15 minutes
with loading). Commit fe18331 makes the repair stage (flow/eco_fix.tcl)
count the markers of its input's last route and run the router again when
there are any, even with no net changed.

ECO stage
---------

The ECO stage (``make final-bdf_top``, flow of commit be25f39; its two
passes route every wire again from the guides, 20 passes each) read::

    first pass (hold alone)
      eco: before, bdf_top.func.sdc: hold -0.100 ns (4 endpoints), setup -0.300 ns
      eco: 536 cells added, 667 moved, 1958 nets changed
      route: ... 63 57 57 56 53 104 65 65 57; antenna 104 nets, diodes, route again: 58; 7 antenna nets
      eco: after, bdf_top.func.sdc: hold 0.026 ns (0 endpoints), setup -0.288 ns
    second pass (sizing for setup, buffers beside SRAM outputs, hold)
      eco: 544 SRAM output nets read, 9 buffers beside their pins
      eco: after sizing, setup 0.000 ns
      eco: 101 cells added, 165 moved, 435 nets changed
      route: ... 259 16 12 12 45 30 30 30; antenna 48 nets, diodes, route again: 36; 1 antenna net
      eco: after, bdf_top.func.sdc: hold 0.068 ns (0 endpoints), setup 0.000 ns

Each of its routes ended, as the route stage's did, with a few tens of
violations that its late passes no longer moved; the repair stage takes
them on (below). The stage took about 4 hours 15 minutes, with trials
sharing the machine for most of its first pass.

Repair stage
------------

The repair stage (flow of commit fe18331) read the ECO's database as::

    fix: before, functional mode: setup 0.000 ns, hold 0.068 ns (0 endpoints)
    fix: 36 router violations in the input
    fix: 2 pins over their slew or capacitance limit at slow: {u_bank2.u_macro/A_ADDR[6]} {u_bank2.u_macro/A_ADDR[8]}
    fix: 2 drivers upsized     (two nand2_1 of the crossbar to nand2_2)
    route: 25 11 10 6 6 6 6 6 6 1 ... 1 (20 passes)
    antenna round 1: 1 net; one diode; route: 2 ... 2
    antenna round 2: 1 net; diodes; route: 12 ... 3
    fix: 2 diodes added, 0 nets over the antenna ratio left
    fix: 3 router violations left
    fix: after, functional mode: setup 0.000 ns, hold 0.068 ns (0 endpoints), 0 pins over their slew or capacitance limit

The 36 violations that the ECO's route left went down to one in the
stage's first run of the router: a TopMetal1 short between
``u_crossbar/net30862`` and ``u_crossbar/net30861`` at (2,273.86,
1,726.22) um, where both come down at the lower edge of pair 2's upper
bank, and each later run of the router over the routed wires kept it (the
3 left are three markers on that one place). Commit
1d115cb adds a mend stage after the repair (flow/route_mend.tcl), which
takes the wires of the nets on the markers away and routes them again.

Mend stage
----------

The mend stage's first version (flow/route_mend.tcl, commit 1d115cb) took
the wires of the two nets on the markers away and routed them again::

    mend: 3 router violations in the input
    mend: round 1: 2 nets lose their wires: u_crossbar/net30862 u_crossbar/net30861
    route: 163 212 210 196 192 187 186 183 183 165 150 104 35 35 19 19 15 14 14 ...
    mend: round 1: 12 router violations left
    mend: round 2: 2 nets lose their wires: u_crossbar/net30862 u_crossbar/net34524   (stopped)

It was stopped in its second round and switched off. Its incremental
global route changed nothing: on a database read from disk the global
router holds no usage, and it reroutes no net whose wire alone was removed
(a test of that step on the repair database read ``rerouting 0 nets`` and a
demand of 0 on every layer), so both nets went back along their old guides.

The cause is in those guides. The global route took
``u_crossbar/net30861`` down across pair 2's upper bank, where the bank
takes Metal1 to Metal4, in one TopMetal1 guide one GCell wide: x 2,282.4 to
2,289.6 um, from y 1,670.4 to 2,088.0 um. Its two tracks (2,284.52 and
2,287.80 um) lie under and beside the VSS strap at 2,283.22 to 2,285.42 um,
1.64 um wide wires needing 1.64 um from it, so the guide holds no usable
track. Over that bank, in the band where the Metal5 straps lie at 1,727.6
to 1,733.6 um, every usable TopMetal1 track from x 2,262 to 2,335 um
carries one net across (16 tracks, 17 nets with this one), and the router
put the net on the track of ``u_crossbar/net30862`` at 2,274.68 um. A count
of free TopMetal1 tracks across the whole bank on the repair database
found the nearest wholly free one at x 2,104.12 um (free from y 1,660 to
2,095 um), and others from x 1,723 to 2,104 um and at 2,455 um.

A trial that left the guides alone and gave the global route no TopMetal1
capacity over x 2,140 to 2,460 um ran the router 53 passes (3 to 0 by its
own count), but check_drc over the place found a TopMetal1 short between
``net30861`` and ``u_crossbar/net39048`` at x 2,290.26 to 2,290.42 um, y
1,726.22 to 1,735.00 um: the net had taken an off-grid jog at x 2,289.6 um,
a GCell edge, beside ``net39048``'s wire at 2,291.08 um. The router's own
count is therefore not taken as the judge.

Commit 90004e2 makes the stage edit guides: the nets of ``MEND_NETS`` lose
their wires, ``MEND_GUIDES`` removes the crossing guide and adds one in the
GCell column at x 2,102.4 to 2,109.6 um with Metal5 guides at its ends and
along the channel under the bank back to the old column, the detailed
router routes the net again among the other wires, and check_drc reads the
region ``MEND_CHECK`` (x 1,600 to 2,560 um, y 1,560 to 2,830 um), failing on
any marker. ``make mend-bdf_top`` on the repair stage's database, in 8
minutes::

    mend: 3 router violations in the input
    mend: guide - TopMetal1 (2282.4, 1670.4) to (2289.6, 2088.0) um for u_crossbar/net30861
    mend: guide + TopMetal1 (2102.4, 1670.4) to (2109.6, 2088.0) um for u_crossbar/net30861
    mend: guide + Metal5 (2102.4, 1670.4) to (2289.6, 1677.6) um for u_crossbar/net30861
    mend: guide + Metal5 (2102.4, 1670.4) to (2109.6, 1677.6) um for u_crossbar/net30861
    mend: guide + Metal5 (2102.4, 2080.8) to (2109.6, 2088.0) um for u_crossbar/net30861
    mend: 1 nets lose their wires: u_crossbar/net30861
    route: 14 6 8 0
    mend: 0 router violations left by the router's own count
    mend: check_drc over (1600, 1560, 2560, 2830) um: 0 violations
    mend: 0 router violations, 0 by check_drc, 0 nets over the antenna ratio

The net now crosses the bank on TopMetal1 at x 2,104.12 um from y 1,674.54
to 2,084.46 um; its other branches are routed as before.

The stage's check was seen to fail on a bad input: run on the trial's
database above, which holds the short between ``net30861`` and
``net39048``, with ``MEND_NETS`` naming only ``net9391`` (two cells at x
2,742 to 2,760 um, y 854 um, far from it) and the same region, it ended::

    mend: 0 router violations in the input
    mend: 1 nets lose their wires: net9391
    mend: 1 router violations left by the router's own count
    mend: check_drc over (1600, 1560, 2560, 2830) um: 1 violations
    Error: route_mend.tcl, 111 mend: violations left; the database is written for a look

with the short at (2,290.26, 1,726.22) to (2,291.90, 1,735.00) um on
TopMetal1 in its report. Here the router's own count found it too, once
its first pass went over the place again.

Final stage and sign-off
------------------------

The final stage on the repair stage's database read, at slow and then at
fast, and on the mend stage's database (commit 90004e2) read the same to
the last digit::

    final: 63806 standard cells, 1142584 um2, of which 2431 hold cells, 17643 um2 (1.54%)
    slow  clk_core setup 0.000 ns (16 lockup latches), hold +0.166; clk_dem +4.224/+1.412; hclk +0.307/+0.299
    fast  clk_core setup 0.000 ns, hold +0.057; clk_dem +2.538/+3.465; hclk +2.317/+0.120

The whole sign-off run signoff-top-21 on the repair stage's database ended
SIGNOFF FAIL: routing and LVS on the TopMetal1 short, and levels on the
partition's release run (mutants). signoff-top-22 on the mend stage's
final database (``signoff run signoff/bdf_top.toml -j 8 --out
build/signoff/bdf_top_22``, commit 90004e2, 47 minutes, after the
partition's whole run signoff-14 and with the routing and LVS pending rows
taken out)::

    PASS  routing      6 of 6 items passed, 1280 s
    PASS  lvs          12 of 12 items passed, 2279 s
    PASS  drc          3 of 3 items passed, 2832 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... wire_length_um=5.8188e+06 power_mw=115.71 period_ns=8.474 setup_slack_ns=0
      hold_slack_ns=0.067869 timed_endpoints=37888 exceptions=5 excepted_endpoints=44
    SIGNOFF PASS bdf_top: 31 passed; not applicable: frozen, rebuilt, faults

The project's measurements on the mend stage's final database (``make -f
scripts/measure.mk measure-bdf_top measure-flat``, commit 90004e2) gave
the figures of the repair stage's::

    channels 19.74 to 20.16 um; partitions 40 um from the west edge
    top registers: clk_core insertion 4.794 ns, skew 0.519 ns; hclk 4.439 / 0.090 ns
    hold cells 2,431, 17,643 um2, 1.54% (crossing 805.6, macro pin 14.5, scan chain 2,431.3, other 14,391.8 um2)
    flat func: setup +0.011 ns slow; hold +0.166 slow, +0.125 typical, +0.068 fast
    flat shift: setup 0.000 ns; hold -0.253 ns slow, -0.174 typical, -0.111 fast (worst
      u_group0/u_pingpong1/count_gray[7]_reg to u_count_sync.stage1[7]_reg, scan_clk)
    through the hierarchy: clk_core insertion 4.794 ns, skew 0.769 ns; clk_dem 4.329 / 0.513 ns

``make scan-sim`` on both final netlists: SCAN SHIFT PASS, 16 of 16 chains,
21,786 flops.

The flat shift hold misses by direction, from a session of
scripts/measure_flat.tcl's set-up that sorts the hold paths under 0.6 ns
by the functional clock of their registers (the partition's registers of
clk_dem and clk_core from its own functional constraints)::

    slow  g:clk_dem  -> g:clk_core    347 paths, worst -0.253 ns
          g:clk_core -> g:clk_dem     912 paths, worst +0.112 ns (u_group2/core_answer_reg to u_core_alive_sync)
    fast  g:clk_dem  -> g:clk_core    367 paths, worst -0.111 ns
          g:clk_core -> g:clk_dem    1072 paths, worst +0.005 ns (u_group2/u_registers/transfer[258]_reg)

The failing endpoints number 167 at slow and 164 at fast, all of the
first kind and all in ``u_group0`` and ``u_group1``. Sorted again by
partition (hold paths under 1.0 ns; worst slack in ns)::

                 clk_dem -> clk_core     clk_core -> clk_dem
                 slow      fast          slow      fast
    u_group0     -0.253    -0.111        +0.479    +0.126
    u_group1     -0.174    -0.080        +0.395    +0.094
    u_group2     +0.140    +0.019        +0.112    +0.005
    u_group3     +0.126    +0.021        +0.138    +0.007

The flat session's register arrivals at slow (scripts/measure_arrivals.tcl,
without derates) show why: ``clk_dem`` reaches the registers of all four
partitions alike (3.82 to 4.33 ns), while ``clk_core`` reaches those of
``u_group0`` and ``u_group1`` at 4.38 to 4.59 ns and those of ``u_group2``
and ``u_group3`` at 4.03 to 4.27 ns. The top's tree reaches the first two
partitions' ``clk_core`` pins about 0.3 ns later. In scan shift the two
trees, each 4.3 to 4.8 ns long, share no clock path (scan_clk enters on
three ports), and the derates take their full toll on both, so even
``u_group2`` and ``u_group3`` hold by 5 to 21 ps at fast.

A delay on the top's ``clk_dem`` branch to ``u_group0`` would have to lie
between 0.253 and 0.479 ns at slow and between 0.111 and 0.126 ns at fast
(``u_group1``: 0.174 to 0.395 and 0.080 to 0.094 ns); a buffer's delay at
fast is about half of its delay at slow, so the window at fast is 15 ps
wide. Taking about 0.3 ns off the top's ``clk_core`` branches to
``u_group0`` and ``u_group1`` instead would leave them as ``u_group2`` and
``u_group3`` are, but moves the paths between those partitions and the
top's ``clk_core`` registers by as much (flat shift hold at fast from
``u_group1``'s link outputs to the top's receivers is +0.108 ns, and
functional setup at the top is at 0.000 ns). Either is a change of the
top's clock tree with its hold repair, rebuilt from the tree stage, or
else hold margin on the partition's crossings for the top's arrival window
at its clock pins, with the partition built and signed off again and the
top rebuilt on its views. None was started.

``bdf_top_route_21.png`` is the route stage's database (``5_route.odb``)
drawn by flow/image.tcl: the upright wires over the banks are TopMetal1,
which now crosses the banks over the middle of the column.

``bdf_top_route.png`` (shown at the head of the README) is the mend
stage's final database (``6_final.odb``) drawn by the final stage
(flow/image.tcl).
