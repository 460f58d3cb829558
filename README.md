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
`runs/route_bdf_top_20.rst`). The twenty-first pass
(`runs/route_bdf_top_21.rst`, flow of commit fe18331 for the stages that
ran; the same database comes from the flow of the last commit) routes with
Metal2 at 0.4 and TopMetal1 uncut over the bank column (commit 005a7a9)
and TopMetal1 tracks of 3.28 um for the detailed route (commit be25f39);
its repair stage runs the router again where its input still holds router
violations (commit fe18331). It went through its ECO, repair and final
stages: at the flow's timer setup 0.000 ns (the scan lockup latches) and
hold +0.057 ns at fast, no pin over its slew or capacitance limit and no
net over the antenna ratio, clk_core insertion 4.794 ns and skew 0.769 ns
through the hierarchy (both met), flat functional timing met; one
TopMetal1 short between two crossbar nets (`u_crossbar/net30862` and
`net30861`, over pair 2's upper bank) is left, which four runs of the
router over the routed wires and one round of rerouting both nets did not
clear. Its whole sign-off run signoff-top-21 ended SIGNOFF FAIL: routing
and LVS fail on that one short, and the levels check on the partition's
last release run (mutants); timing at every mode and corner, DRC,
electrical, antenna, IR drop, power, equivalence, bench, mutants and
coverage pass (the electrical and antenna pending rows are gone, and
routing and LVS rows are in). Flat hold in scan shift still misses
(-0.253 ns at slow).
The top's figures in the table below are those of the twenty-first pass
where it has them (marked signoff-top-21 or measure, twenty-first pass);
the rest are of its sixteenth pass (signoff-top-16,
`runs/signoff_bdf_top_16.rst`), built on the partition's RTL of commit
e2b072c, before the reset mend. Every miss is in `signoff/pending` with its
figure and cause.

No ECO script, patch or metal change is tied to the earlier layouts: the
top's two ECO passes (`flow/eco.tcl`) and its repair stage
(`flow/eco_fix.tcl`) find their work on whatever database they are given,
and the new layouts use them unchanged. The table gives each figure with
the run that made it, each recorded in `runs/`. Figures marked as estimates
rest on placement or global-route parasitics.

## Targets and results

| Target | Required | Partition `bdf_group` | Top `bdf_top` |
|---|---|---|---|
| clk_core 118 MHz, setup at slow with 5% OCV | slack >= 0 | +0.800 ns over all modes and corners (signoff-13) | met: 0 ns on the scan chains' lockup latches, which borrow time (signoff-top-21, slack check pass; flow timer 0.000 ns, twenty-first pass) |
| Hold at slow, typical and fast | slack >= 0 | +0.074 ns (signoff-13) | met at every mode and corner (signoff-top-21, slack check pass); flow timer +0.057 ns functional at fast (twenty-first pass) |
| Hold-fixing cells | < 10% of std-cell area | 1.25%: 681 cells, 5,211 um2 (crossing 196 um2, macro pin 4,311, scan chain 94, other 610) (measure, thirteenth build) | 1.54%: 2,431 cells, 17,643 um2 (crossing 806 um2, macro pin 15, scan chain 2,431, other 14,392) (measure, twenty-first pass) |
| Insertion delay | 2.7 ns in a partition, 5.1 ns through the hierarchy | clk_core 2.036 ns, clk_dem 2.042 ns (measure, thirteenth build) | clk_core 4.794 ns at the top's registers and through the hierarchy, hclk 4.439 ns, clk_dem 4.329 ns through the hierarchy (measure, twenty-first pass) |
| Skew within a domain | 0.6 ns | clk_core 0.197 ns, clk_dem 0.435 ns (measure, thirteenth build) | clk_core 0.519 ns, hclk 0.090 ns at the top; through the hierarchy clk_core 0.769 ns against 0.8, clk_dem 0.513 ns (measure, twenty-first pass) |
| Flat timing across the hierarchy | slack >= 0 | - | func: setup +0.011 ns, hold +0.068 ns at fast (pass at every corner); shift hold -0.253 ns slow, -0.111 ns fast, on paths inside the partitions (measure-flat, twenty-first pass, open) |
| Partition outline | die 1,270,000 to 1,320,000 um2, 56%, 1.5:1 | 1,390.56 x 937.44 um, 1,303,567 um2, 56.25% after routing, 1.483:1 (signoff-13, measure) | - |
| Channels between partitions | <= 25 um | - | 19.74 to 20.16 um (measure) |
| Static IR drop | 1.5% each level | pass (signoff-13) | pass (signoff-top-21) |
| Clock slew at typical | 150 ps | pass (signoff-13) | pass (signoff-top-21) |
| Slew, capacitance, antenna | kit and SDC limits | pass (signoff-13); strict antenna script not run on this build | pass: no pin over its limit, no net over the antenna ratio (signoff-top-21) |
| DRC and LVS | clean | clean (signoff-13) | DRC clean; one TopMetal1 short between two crossbar nets fails the routing check and LVS (signoff-top-21, open); sixteenth pass clean (signoff-top-16) |
| Scan shift, four-state | every chain; no unknown control output | pass: scan-sim on the thirteenth build's final netlist with the top's stitched netlist of the same rebuild (16 of 16 chains, 21,786 flops); fourstate (RTL of aac2f30) | SCAN SHIFT PASS, 16 of 16 chains, 21,786 flops on the twenty-first pass's final netlists (scan-sim); FOURSTATE PASS (RTL of e2b072c, signoff-top-6 record) |
| Symbols kept, decoder streaming | 100%, 100% | bench workload 100%, 100% | bench workload 100%, 100% |
| Grant to first word | <= 7 clk_core cycles | - | assertion holds in all 12 runs (bench, commit e2b072c) |
| Mutants, coverage | 85% / 70%; 90% lines and branches | 86.7% / 95.0% with every bench, 83.3% (25 of 30) / 95.0% by the design's own bench, under the release bar; coverage passes (signoff-13) | pass (signoff-top-21) |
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

- The top is not signed off on the partition of aac2f30. Its
  twenty-first pass (`runs/route_bdf_top_21.rst`) went through ECO,
  repair and final stages and meets timing, electrical and antenna limits
  in its whole sign-off run (signoff-top-21), but keeps one TopMetal1
  short between `u_crossbar/net30861` and `net30862` at (2,274.7,
  1,730.6) um, where the crossbar's select lines come down over pair 2's
  upper bank; the repair stage's four runs of the router over the routed
  wires and one round of rerouting both nets (the mend stage, now off)
  left it or made it worse. Untried: keeping Metal4 and Metal5 off a strip
  along each bank's channel-facing edge in the global route, or splitting
  these select lines by pair, both changes to the route stage. Flat hold in
  scan shift misses by 0.253 ns at slow on paths inside the partitions.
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
- Flat hold in scan shift misses by 0.253 ns at slow, 0.174 typical and
  0.111 fast on the twenty-first pass, on paths inside the partitions
  between clock pins that the top's tree reaches at different times (worst
  `u_group0/u_pingpong1/count_gray[7]_reg` to its synchronizer,
  `scan_clk`), which the partition's own shift run passes. The clk_core
  insertion (4.794 ns against 5.1) and skew through the hierarchy (0.769
  ns against 0.8) are met on that pass; on the sixteenth they missed (5.306
  and 0.847 ns). One way to close the shift misses is to give the
  partition's shift constraints the top's arrival window at its clock
  pins, so that its own hold repair covers these paths; that needs the
  partition built and signed off again and the top rebuilt on its views,
  and was not started.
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
