# Omdurman-BDF

Omdurman-BDF is the return-link burst deframer and soft buffer of a DVB-RCS2
hub demodulator, built in IHP SG13G2 for 118 MHz. Four carrier groups of soft
symbols arrive on `clk_dem` (100 MHz). Each group's partition, `bdf_group`,
finds bursts with a 32-symbol unique-word correlator, removes the energy
dispersal, strips pilots, estimates the SNR and writes 8-bit LLRs into two
ping-pong SRAMs. The top, `bdf_top`, collects the bursts into an eight-bank
soft buffer and dispatches them in earliest-deadline order to four 64-bit
turbo-decoder ports on `clk_core`, within the limits of the burst time plan.
Configuration is AHB-Lite on `hclk`.

![routed top level](runs/bdf_top_route.png)

**Release 1.0** (tag `v1.0`) went out from the best routed databases of
its day, and **the top is not signed off**. The partition's RTL changed at
commit aac2f30 for three faults of a reset of one domain (Specification,
Resets): a short reset pulse reached one side only, a `clk_dem` reset could
send a complete burst with SNR code 0, and an assertion failed after a
one-cycle clear. The partition `bdf_group` is **signed off** on that RTL:
its thirteenth build (flow of commit d6d288e), made from an empty build
folder, ended SIGNOFF PASS with the bench's new reset cases
(signoff-13 at commit 9c04b70, `runs/signoff_bdf_group_13.rst`). By its own
bench alone it catches 25 of 30 mutants, one short of the release bar, so
it does not yet pass `signoff run --release`.

The top has no signed-off database on the new partition. Its nineteenth
and twentieth passes stopped in the global route (`runs/route_bdf_top_19.rst`,
`runs/route_bdf_top_20.rst`): on this placement the strips beside the bank
column were full on Metal2 and Metal4, the half cut of TopMetal1 over the
banks had emptied that layer there, and the crossbar's nets went round the
column (setup -7.45 ns on the first route). The twenty-first pass
(`runs/route_bdf_top_21.rst`) routes with Metal2 at 0.4 and TopMetal1
uncut over the column (commit 005a7a9), chosen from eight trials at the
first route, and gives the detailed router TopMetal1 tracks at the layer's
width plus spacing (commit be25f39). Its global-route stage ends at setup
0.000 ns (the scan lockup latches) and hold +0.040 ns in 847 s, and its
detailed route ends with 75 violations on eight crossbar nets against the
banks' supply pins and 18 antenna nets (flow of commit be25f39). A second
run of the router on that routed database cleared all 75 in four passes
with no wires removed, so the repair stage now runs the router again
wherever its input still holds router violations (commit fe18331). The
ECO, repair stage, final stage and sign-off of this pass had not finished
when this was written. The top's figures
in the table below are those of its sixteenth pass (signoff-top-16,
`runs/signoff_bdf_top_16.rst`), built on the partition's RTL of commit
e2b072c, before the reset mend. That pass met setup and hold at every mode
and corner, was route, DRC and LVS clean and passed every functional check;
open were one SRAM input's slew, one buffer's load, 3 antenna nets, and of
the project's own measurements clk_core insertion, skew through the
hierarchy and flat hold in scan shift. Its repeat with the routed repair
stage (eighteenth pass, flow only, `runs/signoff_bdf_top_18.rst`) fixed
both electrical misses in the flow's timer and left 1 antenna net. Every
miss is in `signoff/pending` with its figure and cause.

No ECO script, patch or metal change is tied to the earlier layouts: the
top's two ECO passes (`flow/eco.tcl`) and its repair stage
(`flow/eco_fix.tcl`) find their work on whatever database they are given,
and the new layouts use them unchanged. The table gives each figure with
the run that made it, each recorded in `runs/`. Figures marked as estimates
rest on placement or global-route parasitics.

## Targets and results

| Target | Required | Partition `bdf_group` | Top `bdf_top` |
|---|---|---|---|
| clk_core 118 MHz, setup at slow with 5% OCV | slack >= 0 | +0.800 ns over all modes and corners (signoff-13) | met: 0 ns on the scan chains' lockup latches, which borrow time (signoff-top-16); -0.123 ns with the first ECO pass alone (signoff-top-16) |
| Hold at slow, typical and fast | slack >= 0 | +0.074 ns (signoff-13) | met: +0.003 ns in scan shift at fast (`ahb_hrdata[8]`), +0.041 ns functional at fast (signoff-top-16); -0.045 ns with the first ECO pass alone (signoff-top-16) |
| Hold-fixing cells | < 10% of std-cell area | 1.25%: 681 cells, 5,211 um2 (crossing 196 um2, macro pin 4,311, scan chain 94, other 610) (measure, thirteenth build) | 1.88%: 2,966 cells, 21,526 um2 (crossing 1,343 um2, macro pin 181, scan chain 3,404, other 16,598) (measure, sixteenth pass) |
| Insertion delay | 2.7 ns in a partition, 5.1 ns through the hierarchy | clk_core 2.036 ns, clk_dem 2.042 ns (measure, thirteenth build) | clk_core 5.306 ns at the top's registers (missed), hclk 4.867 ns; clk_dem 4.727 ns through the hierarchy (measure, sixteenth pass, open) |
| Skew within a domain | 0.6 ns | clk_core 0.197 ns, clk_dem 0.435 ns (measure, thirteenth build) | clk_core 0.576 ns, hclk 0.132 ns at the top; clk_core 0.847 ns through the hierarchy against 0.8 (measure, sixteenth pass, open) |
| Flat timing across the hierarchy | slack >= 0 | - | func: setup +0.045 ns, hold +0.041 ns at fast (pass at every corner); shift hold -0.364 ns slow, -0.262 ns fast, on clk_dem-to-clk_core paths inside the partitions (measure-flat, sixteenth pass, open) |
| Partition outline | die 1,270,000 to 1,320,000 um2, 56%, 1.5:1 | 1,390.56 x 937.44 um, 1,303,567 um2, 56.25% after routing, 1.483:1 (signoff-13, measure) | - |
| Channels between partitions | <= 25 um | - | 19.74 to 20.16 um (measure) |
| Static IR drop | 1.5% each level | pass (signoff-13) | pass (signoff-top-16) |
| Clock slew at typical | 150 ps | pass (signoff-13) | pass (signoff-top-16) |
| Slew, capacitance, antenna | kit and SDC limits | pass (signoff-13); strict antenna script not run on this build | slew on 1 SRAM input (0.610 ns against 0.595), capacitance on 1 placement buffer (331 fF against 300); 3 antenna nets (signoff-top-16, open); fifteenth pass 3 SRAM outputs over capacitance, 6 antenna nets |
| DRC and LVS | clean | clean (signoff-13) | clean: no route violation, DRC and LVS clean (signoff-top-16) |
| Scan shift, four-state | every chain; no unknown control output | pass: scan-sim on the thirteenth build's final netlist with the top's stitched netlist of the same rebuild (16 of 16 chains, 21,786 flops); fourstate (RTL of aac2f30) | SCAN SHIFT PASS, 16 of 16 chains, 21,754 flops on the sixteenth pass's final netlist (scan-sim); FOURSTATE PASS (RTL of e2b072c, signoff-top-6 record) |
| Symbols kept, decoder streaming | 100%, 100% | bench workload 100%, 100% | bench workload 100%, 100% |
| Grant to first word | <= 7 clk_core cycles | - | assertion holds in all 12 runs (bench, commit e2b072c) |
| Mutants, coverage | 85% / 70%; 90% lines and branches | 86.7% / 95.0% with every bench, 83.3% (25 of 30) / 95.0% by the design's own bench, under the release bar; coverage passes (signoff-13) | pass (signoff-top-16) |
| Cells | 16,000 partition, 15,000 top own | 18,495 (19,369 with buffers and ties) (signoff-13) | 36,138 own at PENDING_DEPTH 16 (synthesis, open) |
| Hand-off views | read back within 0.15 ns | within 0.054 ns at every mode and corner (thirteenth build, views-readback-bdf_group) | within 0.081 ns at every mode and corner (runs/views.rst) |

## What is closed and what is open

Closed: the specification, interface, review record and integration notes;
the reference model and generated cases; the RTL of both levels at full
size (the top's frozen at commit e2b072c, the partition's at aac2f30 after
the reset mend); the testbench (12 runs, the reset runs with pulses of any
width) and the partition bench; coverage at 90% in CI; constraints for both
modes at both levels; scan chains with a shift simulation and a four-state
simulation; the partition at its outline, signed off (signoff-13); the hold
report by cause (both levels under 10%); CI (`make ci`, 8 passed, 0 failed
at commit d5826fb, again at 0ed7421, at a03c2ea, and at 18979ea from a
fresh clone, at 84c2591 and at 95ff939 from a fresh clone with an empty
home folder, and at 72c6f8a from a fresh clone in 1,303 s while other runs
shared the machine, at 11a172c from a fresh clone with an empty home
folder in 1,268 s, at 762079e the same way in 1,186 s, at 005a7a9
the same way in 1,043 s, and at 5c29e68, with the detailed route's
TopMetal1 tracks, the same way in 1,476 s while the top's ECO shared the
machine, and at 12b0e9a, with the repair stage's second route, the same
way in 1,234 s beside the top's ECO).

Open (each is listed in `signoff/pending` with its figure and cause):

- The top is not signed off on the partition of aac2f30, so no top figure
  in the table is of the present RTL. Its nineteenth pass stalled in the
  global route's first clock-balance round, and its twentieth, with the
  balance mended (commit 11a172c), read -7.45 ns on its first global route
  because the crossbar's nets went round the bank column. The twenty-first
  pass mends the routes (Metal2 at 0.4, TopMetal1 uncut over the column,
  TopMetal1 tracks of 3.28 um for the detailed route): global-route stage
  setup 0.000 ns and hold +0.040 ns, and a detailed route with 75
  violations on eight crossbar nets where they come down from TopMetal1
  beside a bank's edge, and 18 antenna nets; a second run of the router
  on a copy cleared the 75, which the repair stage now does (commit
  fe18331). Its ECO, repair stage, final stage and sign-off were not
  finished (`runs/route_bdf_top_21.rst`).
- The top-level bench catches 25 of 30 of the partition's mutants, one
  short of the release bar, so `signoff run --release` on the thirteenth
  build fails on mutants alone (`runs/signoff_bdf_group_13.rst`). None of
  the five survivors changes a port of the top in any run (Verification,
  Mutants); mutant 14, caught at the last release, is now caught only by
  the partition's own bench.
- The top is not signed off. Its sixteenth pass
  (`runs/signoff_bdf_top_16.rst`, whole run signoff-top-16) meets setup
  and hold everywhere but leaves one SRAM input over its slew limit
  (`u_bank2.u_macro/A_ADDR[8]`, 0.610 ns against 0.595), one placement
  buf_1 of the crossbar on 331 fF against 300, and 3 nets over the antenna
  ratio after the round of diodes on the routed wires. What closed on the
  way: the ties of the SRAM bit-mask pins stand beside their pins, the
  global route took half of TopMetal1's off-pitch tracks away over the
  bank column (route, DRC and LVS clean since; the twenty-first pass's flow
  leaves them and routes TopMetal1 in detail on 3.28 um tracks instead), the ECO repairs hold
  alone on its first pass (its third run with slew and setup repair had
  taken setup from -0.168 to -1.307 ns: a buf_1 on a net that had no wires
  yet, routed to 0.496 pF; `runs/route_bdf_top_13.rst`), and its second
  pass sizes cells for setup and buffers SRAM outputs near their
  capacitance limit, which took setup from -0.123 ns to met and the three
  DOUT capacitance misses away. A third pass that upsized the drivers of
  the two electrical misses fixed them, but its route of every wire from
  the guides took setup back to -0.106 ns (signoff-top-17), so it was
  replaced by the routed repair stage (`make fix-bdf_top`), which reroutes
  only the nets it changes (eighteenth pass, flow figures only).
  TopMetal1 tracks at the layer's width plus
  spacing were tried for the global route and not kept: the clock trees
  took longer ways round the column (the layer's 0.05 adjustment leaves one
  of two such tracks a tile).
- The top's clk_core insertion is 5.306 ns against 5.1 at the top's
  registers (skew 0.576 ns, met) and its skew through the hierarchy 0.847
  ns against 0.8; the global route's balance raises every subtree to the
  99th percentile of the sinks, so insertion falls only with a faster
  tree. Flat hold in scan shift misses by 0.364 ns on clk_dem-to-clk_core
  paths inside the partitions, which the partition's own shift run passes:
  on the same clock trees of the fifteenth pass, the top's clk_dem pin of
  `u_group0` arrives 0.17 ns before its clk_core pin, and the early derate
  on the top's clk_dem tree, which shares no clock path with clk_core in
  scan shift, takes about 0.28 ns more (`runs/signoff_bdf_top_15.rst`).
  One way to close it is to give the partition's shift constraints the
  top's arrival window at its two clock pins, so that its own hold repair
  covers these paths; that needs the partition built and signed off again
  and the top rebuilt on its views, and was not started.
- The top's own logic is 36,138 cells against the planned 15,000, at the
  smallest accepted pending-table depth. No function was cut.
- The locked cells limits are twice the planned sizes (`signoff/pending`,
  size_limit_cells).
- `make signoff` was not run as one command from a clean checkout for this
  release; the release databases are the partition's sixth build and the
  top's sixth pass. Both levels of the figures above were built from empty
  build folders, stage by stage (the top's passes in folders of their own),
  and signed off one level at a time. The partition's build of signoff-12
  (RTL of e2b072c) passed `signoff run --release` at commit 2970654.
- Earlier passes and what each taught are in `runs/` (sixth: the release
  database; seventh: trees balanced on the global routes; eighth: the
  platform's Metal5 capacitance at half of extraction's, since fitted;
  ninth and tenth: judged at global route; eleventh: `runs/grt_bdf_top_11.rst`,
  where the cloned clock gates stopped the route balance from running away;
  twelfth: the balance's fault at clock ports; thirteenth: ties at their
  pins and the third ECO run).

## Using the repository

The test command, which CI runs (`.ci/run`), is

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both
levels (coverage at 90% of lines and branches), the
partition's flow through global placement with its checks, early sign-off at
both levels and the floorplan and scan check, and ends with a line
`N passed, M failed`.

Other targets: `make place-bdf_group`, `make place-bdf_top`, `make scan-sim`,
`make fourstate`, and `make signoff`, which rebuilds every level from a clean
checkout, writes the hand-off views and runs sign-off, the project's own
scripts and the hold report (outside CI). The top's ECO is two functional
passes on the routed wires, the first repairing hold alone, the second
buffering SRAM outputs near their capacitance limit and sizing for setup
as well (`ECO_SECOND`); `make ECO_PASSES_bdf_top= final-bdf_top` takes the
route as it is. The repair stage after it (`flow/eco_fix.tcl`) upsizes the
drivers of pins over their slew or capacitance limit, reroutes only their
nets and adds diodes in rounds until `check_antennas` reads nothing;
`make FIX_bdf_top= final-bdf_top` leaves it out. Each ECO pass takes about 35 minutes on the top. At eight
threads on an unshared 15-core machine the partition takes about 10 minutes
to its views and a whole sign-off run of it 20 minutes at six threads; the
top's fourteenth pass took about an hour from synthesis to GDS (global route
19 minutes, detailed route with its antenna round 32) and its whole sign-off
run 28 minutes at eight threads.
The project's own measurements of a built design are
`make -f scripts/measure.mk measure-bdf_group measure-bdf_top measure-flat`
(utilization, aspect, channels, insertion delay, skew, hold cells by cause,
flat timing in both modes at every corner) and `measure-bad`, which shows
each of them failing on a broken input. The flow writes a SPEF for each
corner from one extraction, scaled as sign-off scales it, so the
flat run's typical corner now has its own extraction. The estimates' wire
capacitance per layer and the placement estimate's wire resistance come from
`scripts/fit_layer_rc.py`, run on a routed level's DEF and nominal SPEF.
`make views` writes the hand-off views of both levels from their routed
databases into `build/handoff/` and reads each set back against its
database (Integration, Hand-off views); `make views-bad` shows the read-back
failing on a skewed Liberty, and `make views-manifest` records the last run
in the run record Hand-off views. `make hold-report` writes the
hold-fixing cells of both levels by cause to `build/hold/hold_cells.rst`,
with the databases and the commit that they come from, and
`make hold-report-release` copies that report to `runs/hold_cells.rst`.
`make hold-report-bad` shows the report failing on a missing database, a
missing level and an unparsed table.

Tools: OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout,
the IHP SG13G2 kit in `$PDK_ROOT`, Python 3 with NumPy, and the machine's
`signoff` command, which is the project's sign-off. Build products go to
`build/`, which may be a link to a cache folder.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking,
  budgets and sizes
- `doc/interface.rst`: ports, registers, formats and collision outcomes
- `doc/design_review.rst`: the review of the plan and what covers each case
- `doc/integration.rst`: notes for chip integration
- `runs/`: the run table and a record of each run that decided something
