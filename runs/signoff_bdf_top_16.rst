Sixteenth top pass: a second functional ECO pass on the fifteenth (signoff-top-16)
===================================================================================

The fifteenth pass's flow (fourteenth route, hold-only ECO) in a build folder
of its own, with the ECO's second functional pass of commit cd6ffcd
(``ECO_SECOND``): on the first pass's routed database, a buffer beside each
SRAM output pin whose routed net comes within 10% of the pin's 64 fF limit,
setup repair by sizing alone with a margin of 0.1 ns, and hold repair, then
the incremental global route and a detailed route from the guides with its
round of diodes. The working copy that built it also held a step in the
global route's clock balance that puts buffers ahead of a partition's
clk_dem pin arriving before its clk_core pin; it added none (the four
pairs stood within 0.03 ns at the estimate), the stage's timing figures came
out as the fifteenth's to the picosecond, and the step is not in the
committed flow. Eight threads; ECO pass 1 about 36 minutes, pass 2 about
33 minutes.

::

    eco: before, bdf_top.func.sdc: hold -0.045 ns (4 endpoints), setup -0.123 ns
    eco: u_bank1.u_macro/A_DOUT[34] drives 64.33 fF against 64 fF, buffer beside it
    eco: u_bank2.u_macro/A_DOUT[48] drives 58.47 fF against 64 fF, buffer beside it
    eco: u_bank2.u_macro/A_DOUT[50] drives 67.08 fF against 64 fF, buffer beside it
    eco: u_bank3.u_macro/A_DOUT[50] drives 67.47 fF against 64 fF, buffer beside it
    eco: u_bank3.u_macro/A_DOUT[52] drives 60.85 fF against 64 fF, buffer beside it
    eco: u_bank4.u_macro/A_DOUT[31] drives 62.83 fF against 64 fF, buffer beside it
    eco: 544 SRAM output nets read, 6 buffers beside their pins
    [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
    eco: after sizing, setup 0.000 ns
    [INFO RSZ-0032] Inserted 173 hold buffers.
    eco: 179 cells added, 223 moved, 678 nets changed
    eco: after, bdf_top.func.sdc: hold 0.041 ns (0 endpoints), setup 0.000 ns
    final: 64322 standard cells, 1142990 um2, of which 2966 hold cells, 21526 um2 (1.88%)

Signed off as a whole run with ``signoff run signoff/bdf_top.toml -j 8
--out build/signoff/bdf_top_16`` from a working copy of commit 01ff22b with
the ECO changes of cd6ffcd, the partition's signoff-11 run in place. The
tool's lines (failing items shortened to their first figures)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  bench        17 of 17 items passed, 17 s
    PASS  coverage     3 of 3 items passed, 21 s
    PASS  structure    7 of 7 items passed, 66 s
    PASS  equiv        6 of 6 items passed, 82 s
    PASS  crossings    4 of 4 items passed, 92 s
    PASS  gatesim      24 of 24 items passed, 229 s
    OPEN  antenna      0 of 1 items passed, 328 s
            fail nets: 3 nets break an antenna rule: u_crossbar/_03629_ on Metal4 at u_crossbar/_11111_/B (ratio 216.97, at most 200.00), u_registers/net32211 on Metal2 at u_registers/place32210/A (ratio 808.48, at most 200.00), g_link[0].u_receive/net32302 on Metal2 at g_link[0].u_receive/low_word[20]_...
    PASS  placement    3 of 3 items passed, 351 s
    PASS  parasitics   3 of 3 items passed, 371 s
    OPEN  electrical   15 of 19 items passed, 373 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_bank2.u_macro/A_ADDR[8] 0.6097 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_crossbar/place30930/X 331.1 fF (at most 300)
            fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_bank2.u_macro/A_ADDR[8] 0.6097 ns (at most 0.5952)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_crossbar/place30930/X 331.1 fF (at most 300)
    FAIL  slack        36 of 37 items passed, 375 s
            fail pending/*: nothing fails under the pending row bdf_top:slack: remove the row
    PASS  power        5 of 5 items passed, 378 s
    PASS  corners      12 of 12 items passed, 378 s
    PASS  grid         7 of 7 items passed, 409 s
    PASS  exceptions   3 of 3 items passed, 558 s
    PASS  clocks       13 of 13 items passed, 558 s
    PASS  constrained  19 of 19 items passed, 558 s
    PASS  sdc          22 of 22 items passed, 561 s
    PASS  macros       15 of 15 items passed, 565 s
    PASS  ir           2 of 2 items passed, 730 s
    PASS  mutants      2 of 2 items passed, 734 s
    PASS  routing      6 of 6 items passed, 867 s
    PASS  rtl          6 of 6 items passed, 875 s
    PASS  lvs          12 of 12 items passed, 1414 s
    PASS  drc          3 of 3 items passed, 1749 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    FAIL  record       12 of 17 items passed, 0 s
            fail excepted_endpoints: 42, recorded as 40 (within 0.02)
            fail hold_slack_ns: 0.003275, recorded as -0.5182 (within 0.169)
            fail power_mw: 116.35, recorded as 113.04 (within 2.26)
            fail setup_slack_ns: 0, recorded as -1.7363 (within 0.169)
            fail wire_length_um: 6.0782e+06, recorded as 6.26e+06 (within 1.25e+05)
    SIGNOFF FAIL bdf_top (not signed off): 27 passed; failed: slack, record; open: antenna, electrical; not applicable: frozen, rebuilt, faults

Slack is met at every mode and corner for the first time on the top: the
worst setup slack is 0 on the scan chains' lockup latches, which borrow
time (``u_group0`` scan_out[1] into ``scan_chain1_lockup0``), and the worst
hold slack +0.003 ns in scan shift at fast (``u_ahb/ahb_hrdata[8]_reg`` to
the output ``ahb_hrdata[8]``), +0.041 ns in the functional mode at fast.
The slack item fails only on its pending row, which this record removes.
The record fails because ``runs/signoff.csv`` holds the figures of the
release database. What stays open: one SRAM input's slew and one placement
buffer's load (both new on this route, both at the crossbar's bank-2
drivers) and 3 antenna nets.

The project's measurements on the same build (``make -k -f
scripts/measure.mk measure-bdf_top measure-flat``)::

    clk_core at the top's registers: insertion 5.306 ns (5.1, missed), skew 0.576 ns (0.6, met)
    hclk: insertion 4.867 ns, skew 0.132 ns
    hold cells: 2,966, 21,526 um2, 1.88% (crossing 1,342.7 um2, macro pin 181.4, scan chain 3,403.8, other 16,598.1)
    flat func: setup +0.045 ns slow; hold +0.094 slow, +0.121 typical, +0.041 fast (all pass)
    flat shift: setup 0.000 ns slow; hold -0.364 ns slow, -0.309 typical, -0.262 fast
    through the hierarchy: clk_core insertion 5.306 ns, skew 0.847 ns (0.8, missed); clk_dem 4.727 ns, skew 0.564 ns

Flat timing in the functional mode passes at every corner for the first
time; the scan-shift misses are those of the fifteenth pass
(signoff_bdf_top_15.rst), clk_dem-to-clk_core paths inside the partitions.

Scan shift on this pass's final netlist with the partition's (``make
scan-sim SCAN_NETLIST_bdf_group=build/bdf_group/6_final.v
SCAN_NETLIST_bdf_top=build/bdf_top/6_final.v``)::

    total: 16 of 16 chains pass, 21754 flops
    SCAN SHIFT PASS

runs/bdf_top_route.png is this pass's routed layout.

A third ECO pass on this database (signoff-top-17, not kept)
-------------------------------------------------------------

The ECO's third functional pass (``ECO_THIRD``, working copy of commit
95ff939 with the sizing step of the next commit): each driver of a pin over
its slew or capacitance limit at slow upsized one size at a time on the
routed wires, then hold repair, the incremental global route and a detailed
route of every wire from the guides with its round of diodes. Run by hand in
a build folder of its own on this pass's database, final stage as the make
file runs it, then ``signoff run signoff/bdf_top.toml --only
electrical,slack,antenna,routing,parasitics,corners -j 8 --out
build/signoff/bdf_top_17``::

    eco: 2 pins over their slew or capacitance limit at slow: {u_bank2.u_macro/A_ADDR[8]} u_crossbar/place30930/X
    eco: u_bank2.u_macro/A_ADDR[8]: driver u_crossbar/_17267_ from sg13g2_nand2_1 to sg13g2_nand2_2
    eco: u_crossbar/place30930/X: driver u_crossbar/place30930 from sg13g2_buf_1 to sg13g2_buf_2
    eco: 0 pins over their slew or capacitance limit at slow:
    eco: 58 cells added, 93 moved, 255 nets changed
    eco: after, bdf_top.func.sdc: hold 0.066 ns (0 endpoints), setup -0.106 ns
    final: 64449 standard cells, 1143792 um2, of which 3024 hold cells, 21947 um2 (1.92%)

    OPEN  antenna      0 of 1 items passed, 150 s
            fail nets: 4 nets break an antenna rule: cfg_wdata[6] on Metal4 at place31275/A (ratio 200.49, at most 200.00), g_link[3].u_receive/net29401 on Metal4 at g_link[3].u_receive/_1153_/B (ratio 314.30, at most 200.00), net28857 on Metal2 at g_port[0].u_port/dec_snr[3]_reg/D (ratio 496.42, at most 200.00) and 1 more
    OPEN  electrical   17 of 19 items passed, 233 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_bank6.u_macro/A_DOUT[44] 65.13 fF (at most 64)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_bank6.u_macro/A_DOUT[44] 65.13 fF (at most 64)
    PASS  parasitics   3 of 3 items passed, 235 s
    FAIL  slack        35 of 36 items passed, 236 s
            fail setup/func/slow_1p08V_125C: -0.10576 ns (at least 0), g_port[3].u_port/read_valid_reg/Q to u_bank5.u_macro/A_DIN[25]; 1 of 17924 endpoints miss, by 0.1058 ns in all
    PASS  corners      12 of 12 items passed, 238 s
    PASS  routing      6 of 6 items passed, 378 s

The two misses it was aimed at are gone, but each ECO pass routes every
signal wire again from the guides, and this one moved the bank-5
read-valid path back to -0.106 ns, another SRAM output over its limit and
the antenna nets from 3 to 4. The pass is off by default (``ECO_THIRD``
empty); the sixteenth pass stays the top's database. A detailed route of
only the changed nets would keep the rest of the wires; the router
stopped on non-orthogonal wires when that was tried on an early pass (the
comment in flow/eco.tcl), and it was not tried again.
