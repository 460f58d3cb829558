Third sign-off run of the top: the second routed pass
=====================================================

``signoff run signoff/bdf_top.toml -j 8 --record`` on the top's second routed
pass (``route_bdf_top_2.rst``, flow of commit b7124dd, shift budget of commit
b4d71cd), with the partition's views and sign-off run of its fourth run. The
run was stopped 26 minutes in, when its drc had started beside the
second run's drc (``signoff_bdf_top_2.rst``): the two drc runs and two
sign-off processes held 40 of the machine's 47 GB, and this drc could not have
finished in the time left (the second run's drc had then been running for
three and a half hours, and was still running five hours in). The
checks that had not finished then (lvs and levels; drc left out) ran again
with ``--only rtl,mutants,lvs,levels``. drc was not run on this database.

The tool's lines of the stopped run, which had passed rtl and mutants as
well::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  bench        17 of 17 items passed, 41 s
    PASS  coverage     3 of 3 items passed, 51 s
    PASS  structure    7 of 7 items passed, 151 s
    PASS  equiv        6 of 6 items passed, 230 s
    PASS  crossings    4 of 4 items passed, 245 s
    PASS  placement    3 of 3 items passed, 292 s
    OPEN  antenna      0 of 1 items passed, 474 s
    PASS  gatesim      24 of 24 items passed, 546 s
    PASS  parasitics   3 of 3 items passed, 714 s
    OPEN  electrical   7 of 19 items passed, 716 s
    OPEN  slack        28 of 36 items passed, 732 s
    PASS  corners      12 of 12 items passed, 751 s
    PASS  grid         7 of 7 items passed, 760 s
    PASS  power        5 of 5 items passed, 770 s
    PASS  exceptions   3 of 3 items passed, 974 s
    PASS  constrained  19 of 19 items passed, 974 s
    OPEN  clocks       11 of 13 items passed, 974 s
    PASS  sdc          22 of 22 items passed, 980 s
    PASS  ir           2 of 2 items passed, 1149 s
    FAIL  routing      6 of 7 items passed, 1162 s
    PASS  macros       15 of 15 items passed, 1163 s
    PASS  mutants      2 of 2 items passed, 1380 s
    PASS  rtl          6 of 6 items passed, 1589 s

routing failed only on its pending row: the router's work is clean (no
short, spacing or cut violation), and the row ``bdf_top:routing`` has been
removed. The failure lines, without the pending rows' text::

    fail nets: 19 nets break an antenna rule: write_data[255:192][206] on Metal4 at u_crossbar/_15267_/A (ratio 226.22, at most 200.00), u_registers/net27281 on Metal3 at u_registers/_0999_/B2 (ratio 209.30, at most 200.00), g_port[0].u_port/net27136 on Metal4 at g_port[0].u_port/_3657_/A (ratio 569.29, at most 200.00) and 16 more
    fail slew/func/slow_1p08V_125C: 82 pins over; worst g_port[0].u_port/u_load_gate.u_gate/SCE 3.366 ns (at most 2.5), g_port[1].u_port/u_load_gate.u_gate/SCE 3.248 ns (at most 2.5)
    fail capacitance/func/slow_1p08V_125C: 55 pins over; worst g_port[2].u_port/read_running_reg/Q 457.3 fF (at most 300), u_crossbar/dout_owner[11]_reg/Q 414 fF (at most 300)
    fail slew/func/typ_1p20V_25C: 20 pins over; worst u_bank4.u_macro/A_DIN[31] 0.8161 ns (at most 0.476), u_bank3.u_macro/A_CLK 0.6902 ns (at most 0.476)
    fail capacitance/func/typ_1p20V_25C: 31 pins over; worst g_port[2].u_port/read_running_reg/Q 412 fF (at most 300), u_crossbar/dout_owner[11]_reg/Q 373.1 fF (at most 300)
    fail slew/func/fast_1p32V_m40C: 14 pins over; worst u_bank3.u_macro/A_CLK 0.5644 ns (at most 0.38), u_bank4.u_macro/A_DIN[31] 0.5478 ns (at most 0.38)
    fail capacitance/func/fast_1p32V_m40C: 5 pins over; worst g_port[2].u_port/read_running_reg/Q 367 fF (at most 300), u_crossbar/dout_owner[11]_reg/Q 332.4 fF (at most 300)
    (shift: the same slew and capacitance figures as func at each corner)
    fail setup/func/slow_1p08V_125C: -2.2996 ns (at least 0), u_crossbar/dout_owner[10]_reg/Q to g_port[2].u_port/g_row[1].u_row_gate.u_gate/GATE; 531 of 17906 endpoints miss, by 293.7 ns in all
    fail hold/func/slow_1p08V_125C: -0.22588 ns (at least 0), u_crossbar/dout[329]_reg/Q to u_crossbar/dout[264]_reg/SCD; 51 of 17888 endpoints miss, by 3.242 ns in all
    fail hold/func/typ_1p20V_25C: -0.14955 ns (at least 0), u_crossbar/dout[329]_reg/Q to u_crossbar/dout[264]_reg/SCD; 43 of 17888 endpoints miss, by 1.957 ns in all
    fail hold/func/fast_1p32V_m40C: -0.11976 ns (at least 0), u_crossbar/dout[329]_reg/Q to u_crossbar/dout[264]_reg/SCD; 72 of 17888 endpoints miss, by 2.479 ns in all
    fail output_hold/func/fast_1p32V_m40C: -0.045536 ns (at least 0), g_port[2].u_port/dec_snr[7]_reg/Q to dec_snr[23]; 48 of 426 endpoints miss, by 0.498 ns in all
    fail hold/shift/slow_1p08V_125C: -0.22574 ns (at least 0), u_crossbar/dout[329]_reg/Q to u_crossbar/dout[264]_reg/SCD; 51 of 17888 endpoints miss, by 3.24 ns in all
    fail hold/shift/typ_1p20V_25C: -0.14957 ns (at least 0), u_crossbar/dout[329]_reg/Q to u_crossbar/dout[264]_reg/SCD; 43 of 17888 endpoints miss, by 1.958 ns in all
    fail hold/shift/fast_1p32V_m40C: -0.11978 ns (at least 0), u_crossbar/dout[329]_reg/Q to u_crossbar/dout[264]_reg/SCD; 72 of 17888 endpoints miss, by 2.479 ns in all
    fail slew/func/typ_1p20V_25C: 697.43 ps (at most 150), g_port[0].u_port/segments[21]_reg/CLK; 251 of 8422 pins over
    fail slew/shift/typ_1p20V_25C: 697.43 ps (at most 150), g_port[0].u_port/segments[21]_reg/CLK; 251 of 8422 pins over
    fail pending/*: nothing fails under the pending row bdf_top:routing: remove the row

The second run (``--only rtl,mutants,lvs,levels``)::

    PASS  rtl          6 of 6 items passed, 409 s
    PASS  mutants      2 of 2 items passed, 582 s
    FAIL  lvs          12 of 13 items passed, 1777 s
    fail pending/*: nothing fails under the pending row bdf_top:lvs: remove the row
    FAIL  levels       1 of 2 items passed, 0 s
    fail pending/*: nothing fails under the pending row bdf_top:levels: remove the row
    SIGNOFF FAIL bdf_top (not signed off): 2 passed; failed: lvs, levels; not run: lock, design, bench, coverage, gatesim, size, equiv, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, goals, faults, record

lvs and levels found nothing: they failed only on their pending rows, which
have been removed. lvs reads the partition and the SRAMs as black boxes (the
partition passed in its own fourth run).

Against the first routed pass (``signoff_bdf_top_1.rst``)
---------------------------------------------------------

- routing: clean, against 104 shorts to the grid over ``u_bank4``; lvs
  clean, against 3 shorts; levels passes.
- slack: setup -2.300 ns over 531 endpoints (was -3.079 ns over 1,432);
  hold -0.226 ns slow, -0.120 ns fast (was -0.430 and -0.221); decoder
  outputs -0.046 ns at fast (was -0.202); outputs in shift now pass with the
  tester budget of the specification (no hold beyond the edge).
- electrical: 82 slew and 55 capacitance pins at slow (was 326 and 169). The
  worst slews are the scan enables of the decoder ports' clock gates and
  the SRAMs' data and clock pins against their 0.476 ns (typical) and
  0.38 ns (fast) limits.
- clocks: decoder-port skew passes (was 0.708 ns); clock slew at typical
  697 ps against 150 on 251 of 8,422 pins (was 574 ps on 267): gated-clock
  leaves of the decoder ports whose registers spread across the bank
  column, about 500 by 600 um for one buffer.
- antenna: 19 nets (was 196).

Still open, by class: timing (setup at slow on crossbar wires driven by
small buffers; hold in the crossbar's scan path at every corner; decoder
outputs at fast), electrical, clock slew at typical, antenna, drc (not run on
this database). Every miss is listed in ``signoff/pending``.
