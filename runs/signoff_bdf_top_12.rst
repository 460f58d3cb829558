Twelfth top pass: route balance fixed, routed, partial sign-off run (signoff-top-12)
===================================================================================

The twelfth pass is the eleventh pass's ``clone`` build with the global-route
stage of commit 04d2eef: the route balance no longer counts buffers on a
clock port's own net, which takes none, and sets its target once from the
first reading. The placement and tree databases were the eleventh pass's;
the global route, detailed route and final stages ran again, without the
ECO (``make ECO_PASSES_bdf_top= final-bdf_top``), against the partition's
tenth build. The sign-off run was partial, to land within the day's time:

``signoff run signoff/bdf_top.toml --only slack,electrical,clocks,antenna,routing,levels,parasitics,corners,power,placement -j 6 --out build/signoff/bdf_top_12``

from a working copy of commit 3eddfa5 with ``build`` pointing at the pass's
build folder. drc, lvs and the functional checks were not run on this
database.

Stage times at eight threads, on a machine shared with other runs: global
route 2,339 s, detailed route 5,381 s (20 passes to 0 violations, diodes on
230 nets, a second route to 0), final 160 s.

The route balance
-----------------

::

    grt: clock balance round 0 on the routes, 8402 sinks from 4.510 to 5.594 ns, median 5.269, target 5.527 ns
    grt: clock balance round 0, 587 buffers
    grt: clock balance round 1 on the routes, 8402 sinks from 5.086 to 5.711 ns, median 5.507, target 5.527 ns
    grt: clock balance round 1, 33 buffers
    grt: clock balance round 2 on the routes, 8402 sinks from 5.086 to 5.711 ns, median 5.512, target 5.527 ns
    grt: clock balance round 2, 0 buffers

620 buffers against the eleventh pass's 1,238; the earliest sink went from
4.61 to 5.09 ns. At global route: clk_core setup -0.210 ns, hold -0.020 ns;
hclk setup +0.176 ns (eleventh: -0.344).

Flow figures (``6_final.log``)::

    final: 63173 standard cells, 1136192 um2, of which 1908 hold cells, 13848 um2 (1.22%)
    timing: clk_core setup WNS -0.288 ns, TNS -0.391 ns, 18 endpoints
    timing: clk_core hold WNS -0.038 ns, TNS -0.078 ns, 3 endpoints
    timing: hclk setup WNS 0.274 ns, TNS 0.000 ns, 0 endpoints
    (fast)
    timing: clk_core hold WNS -0.102 ns, TNS -2.879 ns, 112 endpoints

The tool's lines::

    PASS  placement    3 of 3 items passed, 165 s
    OPEN  antenna      0 of 1 items passed, 215 s
    PASS  parasitics   3 of 3 items passed, 274 s
    OPEN  electrical   11 of 19 items passed, 274 s
    OPEN  slack        28 of 36 items passed, 277 s
    PASS  corners      12 of 12 items passed, 280 s
    PASS  power        5 of 5 items passed, 303 s
    PASS  clocks       13 of 13 items passed, 452 s
    OPEN  routing      5 of 6 items passed, 674 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PARTIAL bdf_top (not signed off): 6 passed; open: routing, antenna, slack, electrical

(``levels`` passed here because the partition's signoff-10 run was placed
in the build folder as ``signoff/bdf_group``.)

Slack::

    setup/func/slow: -0.288 ns, g_link[1].u_receive/slot_read_reg/Q to u_bank7.u_macro/A_DIN[43]; 2 of 17,923 endpoints
    hold/func/slow: -0.038 ns, g_port[1].u_port/entry[5]_reg/Q to free_entry[5]_reg/D; 3 endpoints
    hold/func/typ: -0.009 ns, g_link[1].u_receive/low_word[20]_reg/Q to g_slot[1].slot[20]_reg/D; 4 endpoints
    hold/func/fast: -0.102 ns, u_ahb/bus_addr[4]_reg/Q to u_registers/cfg_addr[4]_reg/D; 106 endpoints
    output_hold/func/fast: -0.030 ns, g_port[0].u_port/dec_data[43]_reg/Q to dec_data[43]; 6 of 426
    hold/shift: as in the functional mode at each corner; no output hold miss in scan shift

The setup path is the slot-read select: ``slot_read_reg`` drives four
placement buffers of the smallest size in a chain (buf_1, fanout 5 to 7,
up to 0.62 ns of slew) before the crossbar's multiplexer, the chain first
read on the ninth pass. The hold misses at fast are the hclk-to-clk_core
paths of the bus interface into the register file, now that hclk's
registers come at clk_core's time.

Electrical, every corner in both modes: slew on 12 to 14 SRAM input pins
(worst ``u_bank4.u_macro/A_BIST_BM[12]``, 1.519 ns at slow against 0.595)
and capacitance on 2 SRAM outputs (``u_bank1.u_macro/A_DOUT[34]``, 70.87 fF
against 64). Antenna: 12 nets after one round of diodes (worst 241.95
against 200 on Metal2, ``write_addr[23:12][19]`` at
``u_crossbar/_15406_/A``). Routing: one TopMetal1 spacing item over the bank
column, ``net38554`` and ``u_crossbar/net38537`` at (2324.05, 1713.18) um,
beside bank 4's lower edge like the eleventh pass's first item; the router
reported none.

The project's own measurements (``make -f scripts/measure.mk
measure-bdf_top measure-flat`` on this build)::

    clk_core at the top's registers: skew 0.414 ns, insertion 5.328 ns (target 5.1: missed)
    hclk: insertion 5.061 ns, skew 0.125 ns
    hold cells 1,908, 1.22%: crossing 73, macro pin 0, scan chain 304, other 1,531
    flat func: setup -0.288 ns slow; hold -0.038 slow, -0.009 typical, -0.101 fast
    flat shift: hold -0.155 ns slow, -0.187 typical, -0.185 fast (eleventh pass: -1.071, -0.760, -0.581)
    through the hierarchy: clk_core 5.328 / skew 0.670 ns, clk_dem 5.035 / 0.547 ns

The fix took scan-shift hold across the hierarchy from -1.071 to -0.155 ns
and removed every output hold miss in scan shift; it moved the worst
functional hold at fast to the hclk-to-clk_core crossing, and the route
gave the slot-read select a worse path than the eleventh pass's.
