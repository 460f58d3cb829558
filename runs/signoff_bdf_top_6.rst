Sixth top pass: routed, whole sign-off run (signoff-top-6)
=========================================================

``signoff run signoff/bdf_top.toml -j 8 --record --out build/signoff/bdf_top_6``
on the top built by the flow of commit ecebc24: the unfenced floorplan on the
taller stack, the tree of commit 76b3cef (SRAM clock taps within 800 um), clock
nets routed on Metal4 to TopMetal1, the global-route stage's setup round
without buffer removal and with slew and setup repair after it, no ECO
passes; against the partition's sixth build (views of its routed database).
The stages and their reasons are in the run record grt_bdf_top_5. The pending
list of the run's start held the fourth run's rows for slack, electrical,
antenna and clocks, so routing, drc and lvs ended as failures; their rows
were added after the run, with the figures below.

Stage times at eight threads, on a machine shared with other runs: global
route 23 minutes (first try) and 24 (second), detailed route 80 minutes
(20 passes to 20 violations, diodes on 228 nets, 20 passes again to 31),
final 123 s. The sign-off run took 27 minutes.

Flow figures (``6_final.log``, the flow's own extraction)::

    final: 64185 standard cells, 1120613 um2, of which 4189 hold cells, 30402 um2 (2.71%)
    timing: clk_core setup WNS -1.736 ns, TNS -190.407 ns, 620 endpoints
    timing: clk_core hold WNS -0.518 ns, TNS -2.294 ns, 18 endpoints
    timing: hclk setup WNS -0.657 ns, TNS -1.109 ns, 3 endpoints
    (fast)
    timing: clk_core hold WNS -0.438 ns, TNS -12.232 ns, 235 endpoints

The flow's worst setup and hold equal sign-off's to the picosecond (-1.736
and -0.518 ns at slow, -0.438 ns at fast): the flow extracts and times as
sign-off does on this build.

The tool's lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  bench        17 of 17 items passed, 22 s
    PASS  coverage     3 of 3 items passed, 33 s
    PASS  structure    7 of 7 items passed, 66 s
    PASS  equiv        6 of 6 items passed, 74 s
    PASS  crossings    4 of 4 items passed, 83 s
    PASS  placement    3 of 3 items passed, 178 s
    PASS  gatesim      24 of 24 items passed, 226 s
    OPEN  antenna      0 of 1 items passed, 238 s
    PASS  grid         7 of 7 items passed, 270 s
    PASS  parasitics   3 of 3 items passed, 330 s
    OPEN  electrical   1 of 19 items passed, 332 s
    OPEN  slack        25 of 36 items passed, 334 s
    PASS  corners      12 of 12 items passed, 342 s
    PASS  power        5 of 5 items passed, 342 s
    PASS  exceptions   3 of 3 items passed, 502 s
    OPEN  clocks       10 of 13 items passed, 502 s
    PASS  constrained  19 of 19 items passed, 502 s
    PASS  sdc          22 of 22 items passed, 510 s
    PASS  macros       15 of 15 items passed, 541 s
    PASS  ir           2 of 2 items passed, 676 s
    FAIL  routing      4 of 8 items passed, 765 s
    PASS  rtl          6 of 6 items passed, 794 s
    PASS  mutants      2 of 2 items passed, 810 s
    FAIL  lvs          11 of 12 items passed, 1324 s
    FAIL  drc          3 of 4 items passed, 1632 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL bdf_top (not signed off): 23 passed; failed: routing, drc, lvs; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, faults, record

Worst paths, from the tool's items:

- setup, slow: -1.7363 ns, ``g_port[3].u_port/read_addr[1]_reg/Q`` to
  ``u_bank6.u_macro/A_DIN[33]``; 481 of 17,914 endpoints miss, 167.4 ns in all.
  The path is a decoder port's read request through bank 6's arbiter, whose
  grant selects the bank's address and write data.
- hold: -0.5181 ns slow, -0.47822 ns typical, -0.43802 ns fast,
  ``g_port[1].u_port/row_count[2]_reg/Q`` to ``u_crossbar/dout[255]_reg/SCD``
  (232 endpoints at fast), the same in scan shift. The crossbar's read-data
  registers are clocked up to 6.08 ns against 4.28 ns at the earliest
  registers (measure below).
- output hold: -0.069493 ns at fast in the functional mode (``scan_out[15]``),
  -0.15001 ns at fast in scan shift (``ahb_hrdata[7]``).
- electrical: slew on 8 pins at slow (worst 3.027 ns at
  ``g_port[0].u_port/u_load_gate.u_gate/GATE``), capacitance on 45 (worst
  692.6 fF at ``u_crossbar/place31050/X``), fanout 16 on 11 clock buffers at
  the roots of decoder port 0's row clocks; SRAM BIST pins over their own
  slew limits at typical and fast.
- clocks: slew at typical 862.11 ps on 71 of 8,426 clock pins
  (``g_port[0].u_port/segments[3]_reg/CLK``); clk_core port skew 0.55603 ns.
- antenna: 25 nets, worst ratio 300.21 on Metal4 (``entry_grant[2]``).
- routing, drc, lvs: the detailed route's 31 violations, among them 4 shorts
  (3 in LVS) and 3 TopMetal1 spacing items beside the bank column.

The project's own scripts on the same build:

- ``make -f scripts/measure.mk measure-bdf_top``: channels 19.74 to 20.16 um,
  partitions 40 um from the west edge (pass); clk_core at the top's 8,289
  registers 4.278 to 6.076 ns, skew 1.799 ns (miss, 0.6) and insertion 6.076 ns
  (miss, 5.1); hclk 4.213 to 4.357 ns, skew 0.145 ns; hold cells 4,189 (2.71%:
  crossing 29, macro pin 17, scan chain 424, other 3,719), pass.
- ``measure-flat`` (both final netlists, each level's own extraction at slow,
  typical and fast): func setup -1.736 ns at slow; func hold -0.518, -0.478,
  -0.438 ns; shift hold -0.743, -0.541, -0.438 ns; clk_dem through the
  hierarchy 4.059 ns, skew 0.408 ns. Fails.
- ``make scan-sim`` on both final netlists: 16 of 16 chains pass, 21,754
  flops, SCAN SHIFT PASS. ``make fourstate``: FOURSTATE PASS.
- ``make views`` of the top and its read-back: within +0.081 ns at every mode
  and corner (runs/views.rst).
- ``make hold-report``: runs/hold_cells.rst.
- ``scripts/antenna_strict.sh`` on the top's GDS: see the last section.

Stricter antenna run
--------------------

``scripts/antenna_strict.sh build/bdf_top/6_final.gds bdf_top build/antenna_top6``
(33 minutes on one core)::

    Ant.b_Metal3                       18 items
    Ant.b_Metal4                       61 items
    Ant.b_Metal5                       65 items
    Ant.b_TopMetal1                    65 items
    Ant.b_TopMetal2                    65 items
    FIGURE antenna_strict_items 274
    ANTENNA_STRICT FAIL

Every item lies in the top's own cells (cell ``bdf_top`` in the report), none
inside a partition or an SRAM. The counts add up by layer, so about 65 gates
are over the ratio; the fourth run read 58.
