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

The fifteenth pass rebuilt and signed off as a whole run (signoff-top-15w)
----------------------------------------------------------------------------

The build cache was gone, so the top was built again from an empty top
folder by the flow of commit c9e5025 (``make final-bdf_top``, eight
threads), against the partition's signoff-11 build, whose stages all came
out unchanged (its GDS sha256 02e15145...). Every figure of the ECO and the
final stage came out as in the partial run above: ``eco: after,
bdf_top.func.sdc: hold -0.045 ns (4 endpoints), setup -0.123 ns``,
``final: 64052 standard cells, 1141143 um2, of which 2793 hold cells, 20270
um2 (1.78%)``. Signed off with ``signoff run signoff/bdf_top.toml -j 6
--out build/signoff/bdf_top_15w`` from a working copy of commit c9e5025,
with the partition's signoff-11 run in place. The tool's lines (failing
items shortened to their first figures)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  bench        17 of 17 items passed, 18 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  equiv        6 of 6 items passed, 77 s
    PASS  crossings    4 of 4 items passed, 81 s
    PASS  coverage     3 of 3 items passed, 110 s
    PASS  placement    3 of 3 items passed, 222 s
    OPEN  antenna      0 of 1 items passed, 258 s
            fail nets: 6 nets break an antenna rule: net28895 on Metal4 at g_port[0].u_port/dec_len[8]_reg/D (ratio 231.10, at most 200.00), ...
    PASS  gatesim      24 of 24 items passed, 274 s
    OPEN  electrical   17 of 19 items passed, 350 s
            fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_bank3.u_macro/A_DOUT[50] 67.47 fF (at most 64), ...
            fail capacitance/shift/slow_1p08V_125C: 3 pins over; worst u_bank3.u_macro/A_DOUT[50] 67.47 fF (at most 64), ...
    PASS  parasitics   3 of 3 items passed, 350 s
    OPEN  slack        33 of 36 items passed, 355 s
            fail setup/func/slow_1p08V_125C: -0.12253 ns (at least 0), g_port[3].u_port/read_valid_reg/Q to u_bank5.u_macro/A_DIN[25]; 1 of 17924 endpoints miss
            fail hold/func/fast_1p32V_m40C: -0.04517 ns (at least 0), u_ahb/bus_addr[3]_reg/Q to u_registers/cfg_addr[3]_reg/D; 4 of 17905 endpoints miss
            fail hold/shift/fast_1p32V_m40C: -0.045174 ns (at least 0), u_ahb/bus_addr[3]_reg/Q to u_registers/cfg_addr[3]_reg/D; 4 of 17905 endpoints miss
    PASS  power        5 of 5 items passed, 355 s
    PASS  corners      12 of 12 items passed, 357 s
    PASS  grid         7 of 7 items passed, 397 s
    PASS  clocks       13 of 13 items passed, 536 s
    PASS  exceptions   3 of 3 items passed, 536 s
    PASS  constrained  19 of 19 items passed, 537 s
    PASS  sdc          22 of 22 items passed, 539 s
    PASS  macros       15 of 15 items passed, 628 s
    PASS  ir           2 of 2 items passed, 671 s
    PASS  routing      6 of 6 items passed, 786 s
    PASS  rtl          6 of 6 items passed, 1281 s
    PASS  lvs          12 of 12 items passed, 1327 s
    PASS  mutants      2 of 2 items passed, 1472 s
    PASS  drc          3 of 3 items passed, 1632 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    FAIL  record       12 of 17 items passed, 0 s
            fail excepted_endpoints: 42, recorded as 40 (within 0.02)
            fail hold_slack_ns: -0.045174, recorded as -0.5182 (within 0.169)
            fail power_mw: 116.37, recorded as 113.04 (within 2.26)
            fail setup_slack_ns: -0.12253, recorded as -1.7363 (within 0.169)
            fail wire_length_um: 6.0852e+06, recorded as 6.26e+06 (within 1.25e+05)
    SIGNOFF FAIL bdf_top (not signed off): 27 passed; failed: record; open: antenna, slack, electrical; not applicable: frozen, rebuilt, faults

The record fails because ``runs/signoff.csv`` holds the figures of the
release database (sixth pass), which are not renewed for a database that is
not signed off. Route, DRC, LVS, clocks and levels pass on this database;
what is open is the slack, electrical and antenna rows of
``signoff/pending``.

The project's measurements on the same build (``make -f scripts/measure.mk
measure-bdf_top`` and ``measure-flat``, commit c9e5025)::

    clk_core     8289    4.699    5.264    0.566      (top's registers: skew met, insertion 5.264 against 5.1 missed)
    hclk          105    4.738    4.872    0.134
    cause          cells     area um2    % area
    crossing         144       1045.1      0.09
    macro pin         24        174.2      0.02
    scan chain       428       3106.3      0.27
    other           2197      15944.9      1.40
    total           2793      20270.5      1.78
    FIGURE flat_func_slow_setup_wns_ns -0.123
    FIGURE flat_func_fast_hold_wns_ns -0.045
    FIGURE flat_shift_slow_hold_wns_ns -0.330
    FIGURE flat_shift_typ_hold_wns_ns -0.287
    FIGURE flat_shift_fast_hold_wns_ns -0.249
    clk_core    12585    4.419    5.264    0.845      (through the hierarchy: skew 0.845 against 0.8)
    clk_dem      9064    4.162    4.727    0.564

The worst flat shift path at slow runs inside ``u_group0``, from
``u_pingpong1/burst_terminal[6]_reg`` (clk_dem) straight to
``u_transmit/g_header[1].terminal_value[6]_reg/D`` (clk_core): launch clock
4.349 ns, capture clock 5.195 ns, slack -0.330 ns. The partition's own shift
run times the same path at +0.296 ns, launch 1.881 ns and capture 2.101 ns.
At the top's routed pins (slow, scan shift) ``u_group0/clk_dem`` arrives at
2.931 ns late and 2.652 ns early, ``u_group0/clk_core`` at 3.105 ns late.
So of the 0.63 ns that the flat path loses against the partition's own run,
0.17 ns is the two pins' nominal offset and about 0.28 ns the early derate
on the top's clk_dem tree, which shares no clock path with the clk_core tree
(scan_clk enters on three ports), so no reconvergence credit is given; the
remaining 0.18 ns lies in the partition's launch clock path (4.349 ns in the
flat run against 2.652 plus 1.881 ns) and was not traced further. The pins
stood level at the global-route estimate (3.302 and 3.304 ns), so a balance
of the pins at that stage alone cannot close it (a head build that put
buffers ahead of the earlier pin at global route stopped on congestion in its
setup round's incremental route, and was not run again).

Scan shift with ``make scan-sim`` as first run here read the stitched
netlists of the placement stage (the make file's default), not the final
ones; the run on this pass's final netlist with the partition's (``make
scan-sim SCAN_NETLIST_bdf_group=build/bdf_group/6_final.v
SCAN_NETLIST_bdf_top=<this build>/bdf_top/6_final.v``) gave::

    total: 16 of 16 chains pass, 21754 flops
    SCAN SHIFT PASS
