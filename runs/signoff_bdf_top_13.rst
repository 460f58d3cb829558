Thirteenth top pass: partial sign-off run on the route without the ECO (signoff-top-13)
========================================================================================

``signoff run signoff/bdf_top.toml --only electrical,slack,antenna,routing,parasitics,corners -j 4 --out build/signoff/bdf_top_13``
on the thirteenth pass's route (route_bdf_top_13.rst), taken as it is
(``make ECO_PASSES_bdf_top= final-bdf_top``), from a working copy of
commit 84c2591. The other checks were not run on this database.

What the ties beside their pins gained: no SRAM input pin over its own slew
limit at any corner in either mode (eleventh pass 13 to 14 pins, twelfth 12
to 14, worst 1.519 ns against 0.595). One SRAM output stays over its
capacitance limit, ``u_bank4.u_macro/A_DOUT[52]``, 68.95 fF against 64.

The tool's lines (failing items shortened to their first figures)::

    OPEN  antenna      0 of 1 items passed, 126 s
            fail nets: 23 nets break an antenna rule: btp_index[3] on Metal2 at u_btp/place31530/A (ratio 245.10, at most 200.00), cfg_wdata[3] on Metal4 at place31281/A (ratio 237.43, at most 200.00), cf
    OPEN  electrical   17 of 19 items passed, 159 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_bank4.u_macro/A_DOUT[52] 68.95 fF (at most 64)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_bank4.u_macro/A_DOUT[52] 68.95 fF (at most 64)
    PASS  parasitics   3 of 3 items passed, 160 s
    OPEN  slack        28 of 36 items passed, 161 s
            fail setup/func/slow_1p08V_125C: -0.16842 ns (at least 0), g_port[1].u_port/read_valid_reg/Q to u_bank5.u_macro/A_DIN[25]; 2 of 17923 endpoints miss, by 0.1699 ns in all
            fail hold/func/slow_1p08V_125C: -0.088846 ns (at least 0), u_pending/entry_segments[382]_reg/Q to g_port[3].u_port/free_segment[3]_reg/SCD; 9 of 17905 endpoints miss, by 0.3034 ns in all
            fail hold/func/typ_1p20V_25C: -0.053856 ns (at least 0), g_link[1].u_receive/low_word[20]_reg/Q to g_link[1].u_receive/g_slot[1].slot[20]_reg/D; 24 of 17905 endpoints miss, by 0.486 ns in all
            fail output_hold/func/fast_1p32V_m40C: -0.068702 ns (at least 0), g_port[0].u_port/dec_data[27]_reg/Q to dec_data[27]; 69 of 426 endpoints miss, by 1.493 ns in all
            fail hold/func/fast_1p32V_m40C: -0.062552 ns (at least 0), g_link[1].u_receive/low_word[20]_reg/Q to g_link[1].u_receive/g_slot[1].slot[58]_reg/SCD; 72 of 17905 endpoints miss, by 1.57 ns in a
            fail hold/shift/slow_1p08V_125C: -0.088813 ns (at least 0), u_pending/entry_segments[382]_reg/Q to g_port[3].u_port/free_segment[3]_reg/SCD; 9 of 17905 endpoints miss, by 0.3028 ns in all
            fail hold/shift/typ_1p20V_25C: -0.053897 ns (at least 0), g_link[1].u_receive/low_word[20]_reg/Q to g_link[1].u_receive/g_slot[1].slot[20]_reg/D; 24 of 17905 endpoints miss, by 0.4869 ns in al
            fail hold/shift/fast_1p32V_m40C: -0.062549 ns (at least 0), g_link[1].u_receive/low_word[20]_reg/Q to g_link[1].u_receive/g_slot[1].slot[58]_reg/SCD; 72 of 17905 endpoints miss, by 1.569 ns in
    PASS  corners      12 of 12 items passed, 162 s
    OPEN  routing      4 of 12 items passed, 361 s
            fail rules/Cut_Spacing/Via4: 2 in /var/cache/omdurman-build/w2-build/signoff/bdf_top_13/routing/violations.txt: VSS and u_crossbar/net31037 at 2190.497 2695.720 um, VSS and u_crossbar/net31037
            fail rules/Metal_Spacing/Metal4: 6 in /var/cache/omdurman-build/w2-build/signoff/bdf_top_13/routing/violations.txt: VSS and u_crossbar/net30813 at 2234.045 2307.270 um, VSS and u_crossbar/net3
            fail rules/Metal_Spacing/Metal5: 4 in /var/cache/omdurman-build/w2-build/signoff/bdf_top_13/routing/violations.txt: VDD and u_crossbar/dout[158] at 2185.548 2701.680 um, VDD and u_crossbar/dou
            fail rules/Metal_Spacing/TopMetal1: 12 in /var/cache/omdurman-build/w2-build/signoff/bdf_top_13/routing/violations.txt: net27828 and net27829 at 2143.520 2433.640 um, net27828 and net27829 at 
            fail rules/Short/Metal4: 22 in /var/cache/omdurman-build/w2-build/signoff/bdf_top_13/routing/violations.txt: VDD and u_crossbar/dout[158] at 2185.440 2701.860 um, VDD and u_crossbar/dout[158] 
            fail rules/Short/Metal5: 16 in /var/cache/omdurman-build/w2-build/signoff/bdf_top_13/routing/violations.txt: VSS and u_crossbar/net31037 at 2190.720 2695.630 um, g_port[0].u_port/net29473 and 
            fail rules/Short/TopMetal1: 3 in /var/cache/omdurman-build/w2-build/signoff/bdf_top_13/routing/violations.txt: u_crossbar/net30955 and u_crossbar/net38920 at 2229.020 2385.180 um, u_crossbar/n
            fail shorts: 18 shorts: VDD to u_crossbar/net32613 on Via4 at 2151.360 2413.740 um, VDD to u_crossbar/dout[158] on Via4 at 2185.440 2701.860 um, VSS to u_crossbar/net31037 on Metal4 at 2190.72
    SIGNOFF PARTIAL bdf_top (not signed off): 2 passed; open: routing, antenna, slack, electrical; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen,

The route's violations, all over the middle of the banks (x 2,140 to 2,240
um), are the cause that the next pass's global route takes up (commit
a51365b): half of TopMetal1's tracks are taken away over the bank column.
