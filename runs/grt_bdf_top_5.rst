Top, fifth pass: global route and its repairs (grt-5)
=====================================================

The fifth pass's tree-stage database (unfenced floorplan on the taller stack,
flow of commit 1b362c0 up to the tree) went through the global-route stage of
commit 7172ce3, which routes the level again where the estimate after the
antenna round finds no routes. Eight threads, on a machine shared with other
runs. Figures are the flow's global-route estimates, not sign-off's.

Stage log
---------

The first global route ended without overflow; the antenna round needed no
second route, so the fallback of 7172ce3 did not run::

    grt: 894 antenna diodes at partition pins
    grt: 0 congested edges after global routing, 20 allowed
    [INFO GRT-0006] Repairing antennas, iteration 3.
    [INFO GRT-0012] Found 0 antenna violations.

Setup repair, then hold repair, each followed by an incremental route::

       0* |   0 |   0 |  0 | 0 |  0 | +0.0% | -2.080 | -146.3 | -301.0 | 669 | u_bank7.u_macro/A_DIN[7]
    final |  15 | 306 | 79 | 0 | 62 | +0.0% | -0.484 |  -14.7 |   -3.1 |  26 | g_port\[2\].u_port/g_row\[2\].u_row_gate.u_gate/GATE
    worst slack max -1.62
    [INFO RSZ-0046] Found 896 endpoints with hold violations.
        0 | 0 | 0 | 0 | +0.0% | -0.993 | -239.784 | g_port[2].u_port/free_entry[3]_reg/D
    final | 0 | 0 | 0 | +0.7% | -0.483 |  -42.186 | u_scheduler/stage1[135]_reg/D
    timing: clk_core setup WNS -4.184 ns, TNS -133.488 ns, 379 endpoints
    timing: clk_core hold WNS -0.483 ns, TNS -37.827 ns, 184 endpoints
    timing: hclk setup WNS -0.141 ns, TNS -0.141 ns, 1 endpoints

The stage took 80 minutes, most of it in the hold round (one pass of 25
minutes without progress lines) and in the incremental routes.

Causes read from the paths
--------------------------

Worst setup, -4.184 ns, ``g_port[1].u_port/read_addr[1]_reg`` through bank 7's
arbiter to ``u_bank7.u_macro/A_ADDR[0]``: the crossbar gate
``u_crossbar/_09923_`` (sg13g2_nor2_1), in the channel of banks 2 and 3, drives
``u_crossbar/_09935_`` 552 um south, in the channel of banks 4 and 5, through
0.438 pF of routed wire (5.59 ns of slew, 3.87 ns of delay). The setup round
had removed 15 buffers, and the rerouted net was not repaired again, since the
stage ran no slew repair after its setup round.

Worst hold, -0.483 ns at fast, ``u_pending/entry_deadline[306]_reg`` to
``u_scheduler/stage1[135]_reg``: the capture clock crosses from the trunk to
the register tree over ``clock_balance_0_6235398``, which drives 0.364 pF to
``clkbuf_1_0_1_clk_core_regs`` (0.665 ns of wire at fast).

The tree is balanced at the placement estimate. One global route of the
tree-stage database, timed on the routes at slow before any repair
(``worst slack max -4.26``, ``worst slack min -1.00``), moved the clock pins as
follows against that estimate (8,540 clock pins of registers, clock gates and
SRAMs):

.. list-table::
   :header-rows: 1

   * - Clock nets routed on
     - Arrival range (ns)
     - 5th to 95th percentile (ns)
     - Shift, median (ns)
     - Shift, largest (ns)
     - Pins over 0.5 ns later
     - Worst hold before repair (ns)
   * - Metal2 to TopMetal1
     - 3.319 to 5.869
     - 4.622 to 5.395
     - +0.293
     - +1.517 (u_crossbar/dout[223]_reg)
     - 974
     - -1.00
   * - Metal4 to TopMetal1
     - 3.210 to 5.457
     - 4.272 to 4.937
     - +0.028
     - +1.111
     - 135
     - -0.45

The guides show why: bank 3's SRAM clock took a tap 1,690 um away across the
bank column (``delaynet_194_clk_core``, guides from x 1,469 to 2,786 um, round
the banks on both sides; 0.78 pF and 2.25 ns at slow), and the crossbar's
leaf nets beside the banks, 550 to 640 um across, ran on Metal2 and Metal3
round the banks, which block Metal1 to Metal4, at 0.3 to 0.5 ns more than
their estimate. Metal5 (7.7%) and TopMetal1 (12.9%) were nearly empty in the
first route.

Decision
--------

The stage's timing is not nearly met, so this database's detailed route
served only as a routed record of the present design (route-5 below). The
sixth pass takes every fix justified here:

- clock nets routed on Metal4 to TopMetal1 (commit 531e8f9);
- each SRAM clock pin takes a tap within 800 um (commits 531e8f9 and 76b3cef:
  at 300 um no tap was in reach of any SRAM, and the nearest taps put bank 5
  and the BTP SRAM 0.16 and 0.24 ns after their registers instead of 0.8 ns
  before);
- the setup round keeps its buffers and is followed by slew and capacitance
  repair on the rerouted nets (commit d6caa26).

Excerpts from the stage log ``5_1_grt.log`` and the timing report
``grt_timing.rpt``; the arrival table comes from two one-off global routes of
``4_cts.odb`` (clock nets on each layer range, slow corner only), which are not
part of the flow.

Sixth pass, first global-route stage (grt-6a)
---------------------------------------------

The same floorplan and placement (the stages up to the tree are unchanged and
gave the same databases), the tree of commit 76b3cef (SRAM taps within
800 um: bank 0 to 7 and the BTP SRAM at 3.75 to 4.19 ns against registers at
4.51 ns, estimate) and the global-route stage of commit d6caa26 (clock nets on
Metal4 to TopMetal1, setup round without buffer removal and with slew repair
after it). Tree stage: setup -0.35 ns, hold +0.04 ns (estimates). The stage
took 23 minutes, against 80 for the fifth pass::

    grt: 0 congested edges after global routing, 20 allowed
    final |   0 | 217 | 48 | 0 | 39 | +0.0% | -0.449 | -23.4 | -1.7 | 5 | g_port\[2\].u_port/g_row\[13\].u_row_gate.u_gate/GATE
    worst slack max -0.50
    final | 0 | 86 | 0 | +0.3% | -0.149 | -0.202 | u_crossbar/dout[155]_reg/SCD
    timing: clk_core setup WNS -1.404 ns, TNS -33.574 ns, 100 endpoints
    timing: clk_core hold WNS -0.144 ns, TNS -0.191 ns, 2 endpoints
    timing: hclk setup WNS 0.166 ns, TNS 0.000 ns, 0 endpoints
    timing: hclk hold WNS 0.045 ns, TNS 0.000 ns, 0 endpoints

Hold before repair had 600 endpoints against the fifth pass's 896, and the
repair ended at -0.149 ns with 86 buffers against -0.483 ns. The worst setup
path, ``g_link[0].u_receive/g_slot[0].slot[65]_reg`` through bank 6's arbiter
to ``u_bank6.u_macro/A_DIN[33]`` (-1.404 ns), passes the fanout buffers that
the second slew repair put on the grant (``fanout37913``, sg13g2_buf_2 on
0.412 pF, and ``fanout37912``, sg13g2_buf_1 on 0.273 pF: 2.1 ns), after the
last setup repair. Commit ecebc24 repairs setup once more after that slew
repair, and the stage ran again (grt-6).

Fifth pass, detailed route and final (route-5)
----------------------------------------------

The fifth pass's global-route database went on to detailed routing as the
routed record of the present design: 20 passes (71 violations), one round of
diodes on the routed wires (326 nets over the ratio), and 20 passes again,
107 minutes in all. Its ECO passes are left out (see the Makefile). From the
stage logs and the flow's own extraction at slow and at fast::

    [INFO DRT-0199]   Number of violations = 130.
    [INFO ANT-0002] Found 25 net violations.
    final: 69240 standard cells, 1156925 um2, of which 8943 hold cells, 64905 um2 (5.61%)
    timing: clk_core setup WNS -5.059 ns, TNS -486.452 ns, 911 endpoints
    timing: clk_core hold WNS -0.729 ns, TNS -5.427 ns, 41 endpoints
    timing: hclk setup WNS -0.452 ns, TNS -0.890 ns, 4 endpoints
    (fast)
    timing: clk_core hold WNS -0.413 ns, TNS -11.669 ns, 172 endpoints

No sign-off run was made on it: the sixth pass, routed beside it, replaces it.
