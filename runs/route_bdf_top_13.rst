Thirteenth top pass: rebuilt from an empty folder, ties at their pins, routed; the ECO and two routing attempts
===============================================================================================================

The build folder of the earlier passes was gone, so both levels were built
again from the committed files at eight threads. The partition came out as
its signed-off tenth build (signoff_bdf_group_11.rst). The top ran from
synthesis with the flow of commit 133a461 (the twelfth pass's flow, the
global-route balance of 04d2eef among it) plus one placement step, and its
ECO stage with the fix of 41d199b/84c2591.

Stage times on this machine: global placement 179 s, tree 245 s, global
route 698 s, detailed route 3,242 s, ECO 2,624 s, final 102 to 108 s.

Ties beside their macro pins (commit 133a461)
---------------------------------------------

On the first placement of this build (flow of 4d94a9c) the ties of the
SRAMs' bit-mask pins stood far from them: bank 4's ``A_BIST_BM[4]`` tie
1,692 um away in the north of the die, 26 pins over 589 um, while the
channel below bank 4 was 43% full. Global placement pushes these one-pin
cells out of the blocked column and their two-pin nets pull them back only
weakly; the routed wires broke the SRAM inputs' own slew limit on the
eleventh and twelfth passes (1.215 and 1.519 ns against 0.595). The step
``tie_beside_macro_pins`` puts each tie whose one load is a macro pin beside
that pin, outside the macro's blockage, before legalization::

    gpl: 1766 ties beside their macro pins (130 of them had stood over 100 um away)

The farthest tie after legalization is 34 um from its pin (a scratch
legalization of the same placement; the pass's own placement agrees).

Global route and route
----------------------

::

    grt: 0 congested edges after global routing, 20 allowed
    grt: clock balance round 0 on the routes, 8402 sinks from 4.510 to 5.503 ns, median 5.006, target 5.431 ns
    grt: clock balance round 2 on the routes, 8402 sinks from 5.005 to 5.596 ns, median 5.416, target 5.431 ns
    timing: clk_core setup WNS 0.000 ns (a scan lockup latch borrowing), hold WNS 0.036 ns
    timing: hclk setup WNS 0.123 ns, hold WNS 0.048 ns

The detailed route ended its 20 passes with 16 violations, put diodes on
228 nets (447 diodes) and ended its second 20 passes with 82: 54 shorts, 25
metal spacing, 3 cut spacing, every one over the middle of five banks
(x 2,100 to 2,300 um; banks 1, 2 and 4 and their neighbours), on Metal4,
Metal5 and TopMetal1, between the crossbar's nets that cross the banks
(its per-bank multiplexer selects, e.g. ``u_crossbar/net31037`` from a
buffer at y 2,774 um to gates at 2,770 and 2,203 um) and the SRAMs' supply
straps. The global route had seen no congested edge there.

Flow figures on the route (``6_final.log``, ``make ECO_PASSES_bdf_top=
final-bdf_top``)::

    final: 62600 standard cells, 1132342 um2, of which 1667 hold cells, 12098 um2 (1.07%)
    timing: clk_core setup WNS -0.168 ns, TNS -0.170 ns, 18 endpoints
    timing: clk_core hold WNS -0.089 ns, TNS -0.303 ns, 9 endpoints
    timing: hclk setup WNS 0.348 ns; hold WNS 0.019 ns
    (fast)
    timing: clk_core hold WNS -0.131 ns, TNS -13.012 ns, 334 endpoints

The ECO on the route (the build's default, functional pass)
-----------------------------------------------------------

Its first run sat in ``repair_antennas``: 14 minutes after its second round
of diodes (1,646 on the incremental guides) it was still in the global
router's maze reroute of the changed nets (``updateDirtyRoutes`` under
``repairAntennas``, read from the running process), where the incremental
global route itself had taken under a minute. It was stopped; since commit
41d199b a pass that routes in detail from an incremental global route
leaves its diodes to the round on the routed wires. The second run::

    eco: before, bdf_top.func.sdc: hold -0.089 ns (130 endpoints), setup -0.168 ns
    eco: 1237 cells added, 1117 moved, 3553 nets changed
    (hold repair at a 0.08 ns margin: 1,200 hold buffers)
    eco: after, bdf_top.func.sdc: hold 0.058 ns (0 endpoints), setup -1.307 ns
    final: 63998 standard cells, 1142239 um2, of which 2867 hold cells, 20808 um2 (1.82%)
    (fast) timing: clk_core hold WNS -0.005 ns, 4 endpoints

It closed hold, cut the route's violations from 82 to 52 and its antenna
nets to 4, and broke setup: the new worst path is the slot-read select
again (``g_link[1].u_receive/slot_read_reg`` through five buf_1 placement
buffers) into ``u_crossbar/fanout39511``, a buf_1 that the ECO's slew and
fanout repair put on a net that its detailed route then made 0.496 pF long
(2.566 ns of slew, 1.813 ns of delay) to ``u_bank7.u_macro/A_DIN[57]``.
The repair chose the buffer on a net that had no wires yet, whose load it
could not see. This is the third ECO run on the top that left a worse
database than its route (with runs/eco_bdf_top_1.rst and the eighth pass's),
so the pass goes to sign-off without it.

TopMetal1 tracks at width plus spacing (scratch branch, not kept)
------------------------------------------------------------------

The kit's TopMetal1 pitch, 2.28 um, is under the layer's width and spacing
(1.64 + 1.64 um), and every routing spacing item of the eleventh and twelfth
passes was a TM1.b item over the bank column. Tracks at 3.28 um were tried
from the floorplan on (same placement step as above): the global route left
no congested edge, but the clock trees, routed on Metal4 to TopMetal1, took
longer ways round the column::

    grt: clock balance round 0 on the routes, 8402 sinks from 4.550 to 6.506 ns, median 5.205, target 5.703 ns
    worst slack max -0.72
    [INFO RSZ-0046] Found 1286 endpoints with hold violations (worst -0.675 ns before hold repair)

against 4.510 to 5.503 ns, setup 0.000 and hold +0.036 ns with the kit's
tracks. It was stopped at global route and not kept.
