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

**Both levels are signed off** on the partition's RTL of commit aac2f30,
which mends three faults of a reset of one domain (Specification, Resets):
a short reset pulse reached one side only, a `clk_dem` reset could send a
complete burst with SNR code 0, and an assertion failed after a one-cycle
clear. Release 1.0 (tag `v1.0`) went out earlier from the best routed
databases of its day, before that mend.

- The partition `bdf_group`: its thirteenth build (flow of commit d6d288e),
  made from an empty build folder, ended SIGNOFF PASS in signoff-13
  (commit 9c04b70) and again in signoff-14 (commit 1f67d5f), the run the
  top's levels check reads (`runs/signoff_bdf_group_13.rst`). By its own
  bench alone it catches 25 of 30 mutants, one short of the release bar, so
  it does not pass `signoff run --release`.
- The top `bdf_top`: its twenty-first pass (`runs/route_bdf_top_21.rst`)
  on that build went through route, ECO, repair, mend and final stages,
  and its whole sign-off run signoff-top-22 (commit 90004e2) ended
  **SIGNOFF PASS**: setup 0 ns (the scan lockup latches), hold +0.068 ns,
  routing, DRC and LVS clean, no pin over its slew or capacitance limit,
  no net over the antenna ratio, levels passing on signoff-14. The mend
  stage (commit 90004e2) moved the one crossbar select line whose global
  route crossed pair 2's upper bank in a TopMetal1 guide with no usable
  track to a free track, which cleared the one TopMetal1 short that
  signoff-top-21 failed on.

Open: flat hold in scan shift misses inside the partitions (-0.253 ns at
slow, -0.111 ns at fast) in the project's own flat timing script, so by the
requirements' own terms the design is not signed off until that script
passes; the top's own logic is 36,138 cells against 15,000 planned; see
What is closed and what is open. The figures below name their runs: the
partition's are of signoff-13 and signoff-14 and the measurements of its
thirteenth build; the top's are of signoff-top-22 and the measurements of
the twenty-first pass's final database after its mend stage (commit
90004e2); where a figure is older, its run is named. Figures marked as
estimates rest on placement or global-route parasitics.

The top's ECO passes (`flow/eco.tcl`), its repair stage
(`flow/eco_fix.tcl`) and its mend stage (`flow/route_mend.tcl`) run in
`make final-bdf_top`; the mend stage's net and guide edits are named in the
Makefile (`MEND_NETS_bdf_top`, `MEND_GUIDES_bdf_top`) and need the routed
database of the twenty-first pass's flow. No other ECO script, patch or
metal change is tied to an earlier layout.

## Targets and results

| Target | Required | Partition `bdf_group` | Top `bdf_top` |
|---|---|---|---|
| clk_core 118 MHz, setup at slow with 5% OCV | slack >= 0 | +0.800 ns over all modes and corners (signoff-13) | met: 0 ns on the scan chains' lockup latches, which borrow time (signoff-top-22, slack check pass; flow timer 0.000 ns) |
| Hold at slow, typical and fast | slack >= 0 | +0.074 ns (signoff-13) | +0.068 ns, met at every mode and corner (signoff-top-22); flow timer +0.057 ns functional at fast |
| Hold-fixing cells | < 10% of std-cell area | 1.25%: 681 cells, 5,211 um2 (crossing 196 um2, macro pin 4,311, scan chain 94, other 610) (measure, thirteenth build) | 1.54%: 2,431 cells, 17,643 um2 (crossing 806 um2, macro pin 15, scan chain 2,431, other 14,392) (measure, twenty-first pass after its mend stage) |
| Insertion delay | 2.7 ns in a partition, 5.1 ns through the hierarchy | clk_core 2.036 ns, clk_dem 2.042 ns (measure, thirteenth build) | clk_core 4.794 ns at the top's registers and through the hierarchy, hclk 4.439 ns, clk_dem 4.329 ns through the hierarchy (measure, twenty-first pass after its mend stage) |
| Skew within a domain | 0.6 ns | clk_core 0.197 ns, clk_dem 0.435 ns (measure, thirteenth build) | clk_core 0.519 ns, hclk 0.090 ns at the top; through the hierarchy clk_core 0.769 ns against 0.8, clk_dem 0.513 ns (measure, twenty-first pass after its mend stage) |
| Flat timing across the hierarchy | slack >= 0 | - | func: setup +0.011 ns, hold +0.068 ns at fast (pass at every corner); shift hold -0.253 ns slow, -0.111 ns fast, on paths inside the partitions (measure-flat on the signed-off databases, open) |
| Partition outline | die 1,270,000 to 1,320,000 um2, 56%, 1.5:1 | 1,390.56 x 937.44 um, 1,303,567 um2, 56.25% after routing, 1.483:1 (signoff-13, measure) | - |
| Channels between partitions | <= 25 um | - | 19.74 to 20.16 um (measure, twenty-first pass after its mend stage) |
| Static IR drop | 1.5% each level | pass (signoff-13) | pass (signoff-top-22) |
| Clock slew at typical | 150 ps | pass (signoff-13) | pass (signoff-top-22) |
| Slew, capacitance, antenna | kit and SDC limits | pass (signoff-13); strict antenna script not run on this build | pass: no pin over its limit, no net over the antenna ratio (signoff-top-22) |
| DRC and LVS | clean | clean (signoff-13, signoff-14) | clean: routing, DRC and LVS pass (signoff-top-22) |
| Scan shift, four-state | every chain; no unknown control output | pass: scan-sim on the thirteenth build's final netlist with the top's stitched netlist of the same rebuild (16 of 16 chains, 21,786 flops); fourstate (RTL of aac2f30) | SCAN SHIFT PASS, 16 of 16 chains, 21,786 flops on the signed-off final netlists of both levels (scan-sim); FOURSTATE PASS (make fourstate at commit 931605d, on the top's RTL of e2b072c with the partition's of aac2f30: 587 cycles with dec_valid, 1,373 with bst_valid, 36 AHB reads) |
| Symbols kept, decoder streaming | 100%, 100% | bench workload 100%, 100% | bench workload 100%, 100% |
| Grant to first word | <= 7 clk_core cycles | - | assertion holds in all 12 runs (bench, commit e2b072c) |
| Mutants, coverage | 85% / 70%; 90% lines and branches | 86.7% / 95.0% with every bench, 83.3% (25 of 30) / 95.0% by the design's own bench, under the release bar; coverage passes (signoff-13, signoff-14) | pass (signoff-top-22) |
| Cells | 16,000 partition, 15,000 top own | 18,495 (19,369 with buffers and ties) (signoff-13) | 36,138 own at PENDING_DEPTH 16 (synthesis, open) |
| Hand-off views | read back within 0.15 ns | within 0.054 ns at every mode and corner (thirteenth build, views-readback-bdf_group) | within 0.115 ns at every mode and corner (make views on the signed-off database, runs/views.rst) |

## What is closed and what is open

Closed: the specification, interface, review record and integration notes;
the reference model and generated cases; the RTL of both levels at full
size (the top's frozen at commit e2b072c, the partition's at aac2f30 after
the reset mend); the testbench (12 runs, the reset runs with pulses of any
width) and the partition bench; coverage at 90% in CI; constraints for both
modes at both levels; scan chains with a shift simulation and a four-state
simulation; the partition at its outline, signed off (signoff-13, signoff-14); the top, signed off
(signoff-top-22, twenty-first pass after its mend stage, commit 90004e2); the hold
report by cause (both levels under 10%); CI (`make ci`, 8 passed, 0 failed
at commit d5826fb, again at 0ed7421, at a03c2ea, and at 18979ea from a
fresh clone, at 84c2591 and at 95ff939 from a fresh clone with an empty
home folder, and at 72c6f8a from a fresh clone in 1,303 s while other runs
shared the machine, at 11a172c from a fresh clone with an empty home
folder in 1,268 s, at 762079e the same way in 1,186 s, at 005a7a9
the same way in 1,043 s, and at 5c29e68, with the detailed route's
TopMetal1 tracks, the same way in 1,476 s while the top's ECO shared the
machine, and at 12b0e9a, with the repair stage's second route, the same
way in 1,234 s beside the top's ECO, at 1f67d5f the same way in 1,192 s
of steps, and at 931605d, the signed-off state, the same way in 1,185 s of
steps).

Open (each is listed in `signoff/pending` with its figure and cause):

- Flat hold in scan shift misses by 0.253 ns at slow, 0.174 typical and
  0.111 fast on the signed-off databases, at 167 endpoints at slow (164
  at fast), all on paths from `clk_dem` to `clk_core` registers inside
  `u_group0` and `u_group1` (worst `u_group0/u_pingpong1/count_gray[7]_reg`
  to its synchronizer, `scan_clk`), which the partition's own shift run
  passes (+0.296 ns). The top's `clk_core` tree reaches those two
  partitions about 0.3 ns later than `u_group2` and `u_group3`, where both
  directions hold, by as little as 5 ps at fast: in scan shift the top's
  trees, each 4.3 to 4.8 ns long, share no clock path and take the derates
  in full. A delay on the top's `clk_dem` branches to the two partitions
  would have to fall in a window 15 ps wide at fast; taking 0.3 ns off
  their `clk_core` branches moves the paths between them and the top's
  registers by as much (`runs/route_bdf_top_21.rst`). Either needs the
  top's clock tree and hold repair rebuilt from the tree stage, or the
  partition's shift constraints given the top's arrival window at its
  clock pins, with the partition built and signed off again and the top
  rebuilt on its views; none was started. Functional flat timing is met
  at every corner, and the clk_core insertion (4.794 ns against 5.1) and
  skew through the hierarchy (0.769 ns against 0.8) are met.
- The top-level bench catches 25 of 30 of the partition's mutants, one
  short of the release bar, so `signoff run --release` on the thirteenth
  build fails on mutants alone (`runs/signoff_bdf_group_13.rst`). None of
  the five survivors changes a port of the top in any run (Verification,
  Mutants), and one bench serves both levels (Specification,
  Verification);
  mutant 14 is caught only by the partition's own bench, which does not
  count at a release.
- The top's own logic is 36,138 cells against the planned 15,000, at the
  smallest accepted pending-table depth. No function was cut.
- The locked cells limits are twice the planned sizes (`signoff/pending`,
  size_limit_cells).
- `make signoff` was not run as one command from a clean checkout on the
  signed-off databases. The partition's thirteenth build was made from an
  empty build folder; the top's twenty-first pass was built on it stage by
  stage from synthesis, in the same folder, each stage rerun when the
  content of its inputs changed; each level was signed off on its own
  (signoff-14, then signoff-top-22). Release 1.0's databases are the
  partition's sixth build and the top's sixth pass. The partition's build
  of signoff-12 (RTL of e2b072c) passed `signoff run --release` at commit
  2970654.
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
`make FIX_bdf_top= final-bdf_top` leaves it out. The mend stage after that
(`flow/route_mend.tcl`) takes the wires of the nets in `MEND_NETS_bdf_top`
away, applies the guide edits of `MEND_GUIDES_bdf_top`, routes those nets
again among the others and fails on any marker of `check_drc` over
`MEND_CHECK_bdf_top`; `make MEND_bdf_top= final-bdf_top` leaves it out. At
eight threads on an unshared 15-core machine the partition takes about 10
minutes to its views and a whole sign-off run of it 20 minutes at six
threads. The top's twenty-first pass took, stage by stage, 44 s of
synthesis, 6.5 minutes of global placement, 11 of clock tree, 15 of
global route, 114 of detailed route, 253 for the two ECO passes (each
routing every wire again), 65 for the repair, 9 for the mend and 3 for the
final stage; its whole sign-off run signoff-top-22 took 47 minutes at
eight threads.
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
