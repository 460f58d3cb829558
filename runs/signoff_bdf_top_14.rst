Fourteenth top pass: routed without violations, whole sign-off run (signoff-top-14)
===================================================================================

The thirteenth pass's flow with half of TopMetal1's tracks taken away over
the bank column in the global route (commit a51365b, ``grt_macro_adjustments``),
built from synthesis at eight threads in its own build folder against the
partition's signed-off build (signoff_bdf_group_11.rst), and taken without the
ECO (the build's default since commit 6103323). Signed off with
``signoff run signoff/bdf_top.toml -j 8 --out build/signoff/bdf_top_14`` from
the main working copy at commit 6103323, with ``build`` pointing at the
pass's build folder and the partition's signoff-11 run under
``build/signoff/bdf_group``.

Stage times: global route 1,123 s, detailed route 1,937 s (20
passes to 0 violations, diodes on 23 nets, a second route to 0), final
108 s; the sign-off run 28 minutes (drc 1,644 s).

Global route and route
----------------------

::

    grt: tracks over the SRAMs' box 1720.8 816.5 2505.3 3045.2 um cut by TopMetal1 0.5
    grt: 0 congested edges after global routing, 20 allowed
    grt: clock balance round 0 on the routes, 8402 sinks from 4.510 to 5.418 ns, median 4.994, target 5.313 ns
    grt: clock balance round 2 on the routes, 8402 sinks from 4.876 to 5.451 ns, median 5.308, target 5.313 ns
    grt: clock balance on the routes, 554 buffers in the trees and 8 ahead of SRAM clock pins
    timing: clk_core setup WNS 0.000 ns (a scan lockup latch borrowing), hold WNS 0.032 ns; hclk setup 0.230, hold 0.040 ns

Against the thirteenth pass on the same placement: the first detailed route
ended at 0 violations (16), the antenna round found 23 nets (228), and the
second route ended at 0 (82). The route balance put 554 buffers in the
trees (768).

Flow figures (``6_final.log``)::

    final: 62809 standard cells, 1132431 um2, of which 1720 hold cells, 12483 um2 (1.10%)
    timing: clk_core setup WNS -0.276 ns, TNS -0.276 ns, 17 endpoints
    timing: clk_core hold WNS -0.056 ns, TNS -0.132 ns, 6 endpoints
    (fast)
    timing: clk_core hold WNS -0.092 ns, TNS -3.656 ns, 149 endpoints

The tool's lines (failing items shortened to their first figures)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  bench        17 of 17 items passed, 20 s
    PASS  coverage     3 of 3 items passed, 34 s
    PASS  structure    7 of 7 items passed, 63 s
    PASS  equiv        6 of 6 items passed, 76 s
    PASS  crossings    4 of 4 items passed, 83 s
    PASS  placement    3 of 3 items passed, 183 s
    OPEN  antenna      0 of 1 items passed, 212 s
            fail nets: 23 nets break an antenna rule: cfg_wdata[6] on Metal4 at place31275/A (ratio 406.11, at most 200.00), write_data[255:192][194] on Metal4 at u_crossbar/_14042_/B (ratio 228.65, at mo
    PASS  parasitics   3 of 3 items passed, 285 s
    OPEN  electrical   15 of 19 items passed, 286 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_bank2.u_macro/A_ADDR[8] 0.6136 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_bank2.u_macro/A_DOUT[50] 66.84 fF (at most 64)
            fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_bank2.u_macro/A_ADDR[8] 0.6136 ns (at most 0.5952)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_bank2.u_macro/A_DOUT[50] 66.84 fF (at most 64)
    PASS  gatesim      24 of 24 items passed, 286 s
    OPEN  slack        28 of 36 items passed, 288 s
            fail setup/func/slow_1p08V_125C: -0.27555 ns (at least 0), g_port[3].u_port/read_valid_reg/Q to u_bank5.u_macro/A_DIN[25]; 1 of 17924 endpoints miss, by 0.2755 ns in all
            fail hold/func/slow_1p08V_125C: -0.056484 ns (at least 0), u_pending/entry_segments[334]_reg/Q to u_segments/free_map[60]_reg/SCD; 6 of 17905 endpoints miss, by 0.1321 ns in all
            fail hold/func/typ_1p20V_25C: -0.052045 ns (at least 0), g_link[0].u_receive/g_slot[1].slot[44]_reg/Q to u_crossbar/dout[84]_reg/SCD; 26 of 17905 endpoints miss, by 0.489 ns in all
            fail hold/func/fast_1p32V_m40C: -0.09161 ns (at least 0), g_port[1].u_port/write_row[2]_reg/Q to g_port[2].u_port/g_row[4].row[6]_reg/SCD; 123 of 17905 endpoints miss, by 3.212 ns in all
            fail output_hold/func/fast_1p32V_m40C: -0.036246 ns (at least 0), g_port[3].u_port/dec_term[5]_reg/Q to dec_term[29]; 26 of 426 endpoints miss, by 0.4233 ns in all
            fail hold/shift/slow_1p08V_125C: -0.05644 ns (at least 0), u_pending/entry_segments[334]_reg/Q to u_segments/free_map[60]_reg/SCD; 6 of 17905 endpoints miss, by 0.1315 ns in all
            fail hold/shift/typ_1p20V_25C: -0.052106 ns (at least 0), g_link[0].u_receive/g_slot[1].slot[44]_reg/Q to u_crossbar/dout[84]_reg/SCD; 26 of 17905 endpoints miss, by 0.49 ns in all
            fail hold/shift/fast_1p32V_m40C: -0.091625 ns (at least 0), g_port[1].u_port/write_row[2]_reg/Q to g_port[2].u_port/g_row[4].row[6]_reg/SCD; 123 of 17905 endpoints miss, by 3.211 ns in all
    PASS  corners      12 of 12 items passed, 291 s
    PASS  grid         7 of 7 items passed, 319 s
    PASS  power        5 of 5 items passed, 362 s
    PASS  exceptions   3 of 3 items passed, 509 s
    PASS  constrained  19 of 19 items passed, 509 s
    PASS  clocks       13 of 13 items passed, 510 s
    PASS  sdc          22 of 22 items passed, 514 s
    PASS  macros       15 of 15 items passed, 538 s
    FAIL  routing      6 of 7 items passed, 556 s
            fail pending/*: nothing fails under the pending row bdf_top:routing: remove the row
    PASS  ir           2 of 2 items passed, 705 s
    PASS  rtl          6 of 6 items passed, 818 s
    PASS  mutants      2 of 2 items passed, 838 s
    PASS  lvs          12 of 12 items passed, 1333 s
    FAIL  drc          3 of 4 items passed, 1644 s
            fail pending/*: nothing fails under the pending row bdf_top:drc: remove the row
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       12 of 17 items passed, 0 s
            fail excepted_endpoints: 42, recorded as 40 (within 0.02)
            fail hold_slack_ns: -0.091625, recorded as -0.5182 (within 0.169)
            fail power_mw: 116.34, recorded as 113.04 (within 2.26)
            fail setup_slack_ns: -0.27555, recorded as -1.7363 (within 0.169)
            fail wire_length_um: 6.0787e+06, recorded as 6.26e+06 (within 1.25e+05)
    SIGNOFF FAIL bdf_top (not signed off): 25 passed; failed: routing, drc, record; open: antenna, slack, electrical; not applicable: frozen, rebuilt, faults

What passed for the first time on the top
------------------------------------------

- routing, drc and lvs: no violation in the route, no DRC item of the
  kit's main rules, LVS clean. routing and drc fail only on their pending
  rows (``bdf_top:routing``, ``bdf_top:drc``), which now cover nothing and
  are removed.
- clocks and levels pass again, as on the eleventh and twelfth passes.

``record`` fails because runs/signoff.csv holds the sixth pass's top
figures (setup -1.736 ns, power 113.04 mW), the release database's; they are
not renewed from a run that is not signed off.

What is still open
------------------

- Slack: setup -0.276 ns on one endpoint, ``g_port[3].u_port/read_valid_reg``
  through the crossbar's bank-5 arbiter and three placement buffers of
  fanout 7 and 8 (one of them a buf_1 with 0.65 ns of slew) into
  ``u_bank5.u_macro/A_DIN[25]``; hold -0.056 ns slow, -0.052 typical,
  -0.092 ns fast on 123 endpoints, scan inputs and data inputs between the
  decoder ports' and the pending table's registers; output hold -0.036 ns at
  fast on 26 of 426 outputs (``dec_term[29]``). The route has had no ECO:
  the three ECO runs on the top each left a worse database.
- Electrical: one SRAM input over its slew limit (``u_bank2.u_macro/A_ADDR[8]``,
  0.614 ns against 0.595) and one SRAM output over its capacitance limit
  (``u_bank2.u_macro/A_DOUT[50]``, 66.84 fF against 64), at slow in both
  modes. The bit-mask pins, 12 to 14 pins over on the eleventh and twelfth
  passes, are all within their limits since the ties stand beside them.
- Antenna: 23 nets after the round of diodes on the routed wires (worst
  ``cfg_wdata[6]``, 406.11 against 200 on Metal4 at ``place31275/A``).

The project's own measurements on this build (``make -f scripts/measure.mk
measure-bdf_top`` and ``measure-flat``)::

    channels 19.74 to 20.16 um; measure_floorplan bdf_top: PASS
    clk_core at the top's registers: 8289 flops, 4.674 to 5.312 ns, skew 0.638 ns (target 0.6: missed), insertion 5.312 ns (target 5.1: missed)
    hclk: 4.735 to 4.869 ns, skew 0.134 ns
    hold cells 1720, 12,483.1 um2, 1.10%: crossing 82 (595.1 um2), macro pin 0, scan chain 233 (1,691.0 um2), other 1,405 (10,196.9 um2)
    flat func: setup -0.276 ns slow; hold -0.056 slow, -0.052 typical, -0.092 fast
    flat shift: setup 0.000 ns slow; hold -0.335 ns slow, -0.292 typical, -0.252 fast
    through the hierarchy: clk_core 4.394 to 5.312 ns (skew 0.918 against 0.8), clk_dem 4.162 to 4.727 ns (skew 0.564)

The flat scan-shift hold misses come from the partitions' clk_dem registers,
4.16 to 4.73 ns through the hierarchy, against the top's clk_core registers
at 4.67 to 5.31 ns: the route balance brings the top's registers to its
target and leaves the partitions' clk_dem pins where the tree put them.
Scan shift on this pass's final netlist with the partition's (``make
scan-sim SCAN_NETLIST_bdf_group=build/bdf_group/6_final.v
SCAN_NETLIST_bdf_top=build/bdf_top/6_final.v``)::

    total: 16 of 16 chains pass, 21754 flops
    SCAN SHIFT PASS

The fourteenth pass's routed layout was runs/bdf_top_route.png until the sixteenth pass replaced it.
