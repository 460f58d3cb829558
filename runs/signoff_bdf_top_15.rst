Fifteenth top pass: the hold-only ECO on the fourteenth route, partial sign-off run (signoff-top-15)
====================================================================================================

The fourteenth pass's routed database (signoff_bdf_top_14.rst), copied to
a build folder of its own, through the functional ECO pass with hold repair
alone (commit 52ea242, ``make ECO_PASSES_bdf_top=func ECO_HOLD_ONLY_bdf_top=1
final-bdf_top``): no slew, capacitance or setup repair, so that every cell
added sits on a hold path, then the incremental global route and a detailed
route of every net from its guides, with its round of diodes on the routed
wires. ECO 2,142 s, final 106 s. Signed off in part with
``signoff run signoff/bdf_top.toml --only electrical,slack,antenna,routing,parasitics,corners -j 8 --out build/signoff/bdf_top_15``
from a working copy of commit 52ea242; drc, lvs, clocks and the functional
checks were not run on this database.

::

    eco: before, bdf_top.func.sdc: hold -0.092 ns (149 endpoints), setup -0.276 ns
    eco: 1073 cells added, 976 moved, 3242 nets changed
    (route: 20 passes to 0 violations, diodes on 97 nets, a second route to 0)
    eco: after, bdf_top.func.sdc: hold -0.045 ns (4 endpoints), setup -0.123 ns
    final: 64052 standard cells, 1141143 um2, of which 2793 hold cells, 20270 um2 (1.78%)

The tool's lines (failing items shortened to their first figures)::

    OPEN  antenna      0 of 1 items passed, 125 s
            fail nets: 6 nets break an antenna rule: net28895 on Metal4 at g_port[0].u_port/dec_len[8]_reg/D (ratio 231.10, at most 200.00), u_crossbar/_05167_ on Metal4 at u_crossbar/_12751_/B (ratio 219
    PASS  parasitics   3 of 3 items passed, 189 s
    OPEN  electrical   17 of 19 items passed, 189 s
            fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_bank3.u_macro/A_DOUT[50] 67.47 fF (at most 64), u_bank2.u_macro/A_DOUT[50] 67.08 fF (at most 64)
            fail capacitance/shift/slow_1p08V_125C: 3 pins over; worst u_bank3.u_macro/A_DOUT[50] 67.47 fF (at most 64), u_bank2.u_macro/A_DOUT[50] 67.08 fF (at most 64)
    OPEN  slack        33 of 36 items passed, 190 s
            fail setup/func/slow_1p08V_125C: -0.12253 ns (at least 0), g_port[3].u_port/read_valid_reg/Q to u_bank5.u_macro/A_DIN[25]; 1 of 17924 endpoints miss, by 0.1225 ns in all
            fail hold/func/fast_1p32V_m40C: -0.04517 ns (at least 0), u_ahb/bus_addr[3]_reg/Q to u_registers/cfg_addr[3]_reg/D; 4 of 17905 endpoints miss, by 0.07648 ns in all
            fail hold/shift/fast_1p32V_m40C: -0.045174 ns (at least 0), u_ahb/bus_addr[3]_reg/Q to u_registers/cfg_addr[3]_reg/D; 4 of 17905 endpoints miss, by 0.07647 ns in all
    PASS  corners      12 of 12 items passed, 191 s
    PASS  routing      6 of 6 items passed, 321 s
    SIGNOFF PARTIAL bdf_top (not signed off): 3 passed; open: antenna, slack, electrical; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placemen

Against the fourteenth pass: setup -0.276 to -0.123 ns (the same endpoint,
whose wires the route changed), hold at fast -0.092 ns on 123 endpoints to
-0.045 ns on 4 (hclk to clk_core, ``u_ahb/bus_addr[3]_reg`` into the
register file), no hold miss at slow or typical and no output hold miss,
antenna 23 to 6 nets, the route still without a violation. The SRAM input
slew miss is gone; three SRAM outputs are over their capacitance limit
(67.47 fF against 64, one before). This is the first ECO run on the top
that left a better database than its route; it is the build's default
since the commit that records it. The hold cells, 2,793 by the flow's
count (1.78%), were not classed by cause on this database (the measure
scripts were not run on it), nor were flat timing, insertion and skew.
