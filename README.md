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

**Release 1.0** (tag `v1.0`) goes out from the best routed databases, and
**the top is not signed off**. The partition `bdf_group` is **signed off**:
rebuilt on wire estimates fitted to the top's extraction, by the flow of
commit 022d2ee, its tenth whole run of the `signoff` command ended SIGNOFF
PASS (`runs/signoff_bdf_group_10.rst`), and its figures are recorded in
`runs/signoff.csv`. Release 1.0 carried its sixth build (flow of b221ea2,
`runs/release_bdf_group.rst`); the RTL of both levels is that of commit
e2b072c. The top's best routed database is still its sixth pass (flow of
ecebc24), the release database, which ended SIGNOFF FAIL: 31 route
violations (shorts in LVS, three TopMetal1 spacing items in drc), with
setup, hold, slew, clock slew and antenna open (`runs/signoff_bdf_top_6.rst`,
`runs/release_1_0.rst`). The seventh pass routed worse; the eighth found
that the platform's wire estimates put Metal5 at half its extracted
capacitance. With capacitance and resistance fitted to the extraction, the
ninth and tenth passes were judged at global route and not routed: the
tenth reached setup -0.201 ns and hold -0.163 ns there, on estimates, with
no congested edge (`runs/grt_bdf_top_10.rst`). Every miss is in
`signoff/pending` with its figure and cause. The table gives each figure
with the run that made it, each recorded in `runs/`; the partition's column
comes from its tenth build (commit 022d2ee) and the top's from its sixth
pass. Figures marked as estimates rest on placement or global-route
parasitics.

## Targets and results

| Target | Required | Partition `bdf_group` | Top `bdf_top` |
|---|---|---|---|
| clk_core 118 MHz, setup at slow with 5% OCV | slack >= 0 | +0.818 ns over all modes and corners (signoff-10) | -1.736 ns, 481 endpoints: a decoder port's read request through a bank arbiter to the bank's inputs (signoff-top-6, open) |
| Hold at slow, typical and fast | slack >= 0 | +0.075 ns (signoff-10) | -0.518 ns slow, -0.478 ns typical, -0.438 ns fast, into the crossbar's late-clocked read-data registers; output hold -0.069 ns at fast (signoff-top-6, open) |
| Hold-fixing cells | < 10% of std-cell area | 1.26%: 663 cells (crossing 45, macro pin 503, scan chain 9, other 106) (hold report, tenth build) | 2.71%: 4,189 cells (crossing 29, macro pin 17, scan chain 424, other 3,719) (hold report) |
| Insertion delay | 2.7 ns in a partition, 5.1 ns through the hierarchy | clk_core 2.08 ns, clk_dem 2.04 ns (measure, tenth build) | registers 4.28 to 6.08 ns, 6.08 ns through the hierarchy (measure, signoff-top-6 build, open) |
| Skew within a domain | 0.6 ns | clk_core 0.22 ns, clk_dem 0.47 ns (measure, tenth build) | clk_core 1.80 ns, hclk 0.15 ns (measure, open) |
| Flat timing across the hierarchy | slack >= 0 | - | func setup -1.736 ns, func hold -0.518 ns, shift hold -0.743 ns at slow (measure-flat, open) |
| Partition outline | die 1,270,000 to 1,320,000 um2, 56%, 1.5:1 | 1,390.56 x 937.44 um, 1,303,567 um2, 56.1% after routing, 1.48:1 (signoff-10, measure) | - |
| Channels between partitions | <= 25 um | - | 19.74 to 20.16 um (measure) |
| Static IR drop | 1.5% each level | pass (signoff-10) | pass (signoff-top-6) |
| Clock slew at typical | 150 ps | pass (signoff-10) | 862 ps on 71 of 8,426 pins (signoff-top-6, open) |
| Slew, capacitance, antenna | kit and SDC limits | pass (signoff-10); strict antenna script 0 items (tenth build) | 8 slew, 45 capacitance, 11 fanout pins; 25 antenna nets; strict antenna script 274 items (signoff-top-6, open) |
| DRC and LVS | clean | clean (signoff-10) | 3 TM1.b items, 3 shorts (signoff-top-6, open) |
| Scan shift, four-state | every chain; no unknown control output | pass: scan-sim on the tenth build's final netlist with the top's stitched netlist of the tenth placement (16 of 16 chains, 21,754 flops); fourstate (RTL of e2b072c) | 16 of 16 chains, 21,754 flops; FOURSTATE PASS (signoff-top-6 build) |
| Symbols kept, decoder streaming | 100%, 100% | bench workload 100%, 100% | bench workload 100%, 100% |
| Grant to first word | <= 7 clk_core cycles | - | assertion holds in all 12 runs (bench, commit e2b072c) |
| Mutants, coverage | 85% / 70%; 90% lines and branches | 86.7% / 95.0% by its own bench; coverage passes (release) | pass (signoff-top-6) |
| Cells | 16,000 partition, 15,000 top own | 18,452 (19,325 with buffers and ties) | 36,138 own at PENDING_DEPTH 16 (synthesis, open) |
| Hand-off views | read back within 0.15 ns | within 0.052 ns at every mode and corner | within 0.081 ns at every mode and corner (runs/views.rst) |

## What is closed and what is open

Closed: the specification, interface, review record and integration notes;
the reference model and generated cases; the RTL of both levels at full
size, frozen at commit e2b072c; the testbench (12 runs) and the partition
bench; coverage at 90% in CI; constraints for both modes at both levels;
scan chains with a shift simulation and a four-state simulation, passing on
both final netlists; the partition at its outline, signed off and passing
the release bars; the hand-off views of both levels and their read-back;
the hold report by cause (both levels under 10%); CI (`make ci`, 8 passed, 0
failed at commit d5826fb, again at 0ed7421, at a03c2ea, and at 18979ea from
a fresh clone).

Open (each is listed in `signoff/pending` with its figure and cause):

- The top is not signed off. Its sixth pass routed with 31 violations left
  after two capped detailed routes, among them 4 shorts, and misses setup
  by 1.736 ns and hold by 0.518 ns. The setup miss is the request-to-grant
  path from a decoder port through a bank arbiter to the bank's address and
  data, about 9.5 ns of logic and wire in one 8.47 ns cycle. The hold misses
  come from the clock tree: it is balanced at the placement estimate, and
  the crossbar's read-data registers, whose gated clocks span the bank
  column, come up to 1.8 ns later once routed (clk_core skew 1.80 ns,
  insertion 6.08 ns). Next: balance the tree on global-route parasitics
  (or buffer each bank's read-data gate on its own side of the column),
  retime the arbiter's grant, and an ECO stage without clock changes for
  the route's last violations and antennas.
- Flat timing across the hierarchy fails with the top's misses.
- The top's own logic is 36,138 cells against the planned 15,000, at the
  smallest accepted pending-table depth. No function was cut.
- The locked cells limits are twice the planned sizes (`signoff/pending`,
  size_limit_cells).
- `make signoff` was not run from a clean checkout for this release; the
  release databases are the partition's sixth build and the top's sixth
  pass, each from the commits named above. The partition's tenth build
  (signoff-10) is newer than the release's and has not been through
  `signoff run --release`. Its steps were run from a clean
  checkout of 0ed7421 afterwards (partition SIGNOFF PASS; on the top's
  seventh pass the sign-off run was stopped at landing, with slack,
  electrical, antenna and clocks open and routing, drc and lvs not ended).
- The seventh pass balanced the top's trees on the global routes (sinks
  4.55 to 5.43 ns there), which cut setup to -1.580 ns (229 endpoints) but
  not the crossbar's read-data registers' lateness: hold is -0.581 ns on the
  same scan path. The eighth pass's ECO without clock changes made the
  database worse (setup -7.496 ns after its full reroute).
- The global-route estimate missed sign-off by about 1.6 ns on the top
  because the platform's Metal5 capacitance (0.086 fF/um) is half the
  extracted 0.187 fF/um, and Metal5 crosses the bank column; its clock wire
  resistance (2.49 ohm/um, Metal2's) is twice the fitted 1.22. Both are
  fitted to the extraction since commits 23c826d and e47b9b0. On them the
  partition signed off again (signoff-10), and the top's tenth pass reached
  setup -0.201 ns and hold -0.163 ns at global route
  (`runs/grt_bdf_top_10.rst`), against -0.552 and -0.759 on the ninth. How
  far the routed and extracted top lands from that estimate is not known:
  neither pass was routed. Next: a full top pass from the head of main (its
  tree and global route run again on the partition's tenth views), routed
  and signed off, with the output budget of `dec_term` and the slot-read
  select's placement buffers (a six-buffer chain of buf_1 and buf_2, ninth
  pass) and seven of decoder port 0's `segments` registers, placed west of
  the column 860 um from their port's load clock gate (6.71 ns at global
  route against a median of 5.59, the worst hold) read first; the grt-stage balance moves the median sink from 5.14
  to 5.55 ns, above the 5.1 ns insertion target.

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
scripts and the hold report (outside CI). The top's ECO passes are left out
of the build; `make ECO_PASSES_bdf_top="shift func" final-bdf_top` runs
them. At eight threads the partition takes about 20 minutes to its views,
and a whole sign-off run of it 30 minutes at six threads. The top's sixth
pass took about two hours from synthesis to GDS at eight threads
(global route 24 minutes, detailed route 80), and its whole sign-off run 27
minutes.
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
