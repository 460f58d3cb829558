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

The partition `bdf_group` is **signed off**. Its sixth whole run of the
`signoff` command, at the 56% outline with both clock trees at one
insertion, ended SIGNOFF PASS (`runs/signoff_bdf_group_6.rst`), and so did
its release run (`runs/release_bdf_group.rst`, `signoff run --release`),
both on the build of the flow of commit b221ea2 with the RTL frozen at
commit e2b072c. The top `bdf_top` is **not signed off**. Its last whole
sign-off run (`runs/signoff_bdf_top_4.rst`, SIGNOFF OPEN) is on the
earlier floorplan, partition and RTL (commit b186895); the top's fifth pass
on the present design is being routed, and its placement and tree figures
are in `runs/place_bdf_top_3.rst`. Release 1.0 is not declared. The table
gives each figure with the run that made it, each recorded in `runs/`; it
was brought up to date at commit 1c21e1d. Figures marked as estimates rest
on placement or global-route parasitics.

## Targets and results

| Target | Required | Partition `bdf_group` | Top `bdf_top` |
|---|---|---|---|
| clk_core 118 MHz, setup at slow with 5% OCV | slack >= 0 | +0.602 ns over all modes and corners (signoff-6) | -2.300 ns over 531 endpoints (signoff-top-4, earlier design, open); fifth pass -0.42 ns after the tree, an estimate (place-top-3) |
| Hold at slow, typical and fast | slack >= 0 | +0.066 ns (signoff-6) | -0.226 ns slow, -0.120 ns fast, decoder outputs -0.046 ns at fast (signoff-top-4, open); fifth pass +0.04 ns after the tree, an estimate |
| Hold-fixing cells | < 10% of std-cell area | 1.12%: 593 cells (crossing 0, macro pin 493, scan chain 10, other 90) (measure, sixth build) | 3.92%, 5,931 cells (route-top-2, earlier design) |
| Insertion delay | 2.7 ns in a partition, 5.1 ns through the hierarchy | clk_core 2.05 ns, clk_dem 2.03 ns (measure, sixth build) | fifth pass: registers 4.07 to 4.72 ns, partitions' pins 2.36 ns, 4.39 ns through the hierarchy, estimates (place-top-3) |
| Skew within a domain | 0.6 ns | clk_core 0.20 ns, clk_dem 0.33 ns (measure, sixth build) | 0.70 ns (route-top-2, open); fifth pass 0.65 ns at the estimate |
| Flat timing across the hierarchy | slack >= 0 | - | func setup -1.52 ns, shift hold -0.33 ns (flat-2, earlier design, open) |
| Partition outline | die 1,270,000 to 1,320,000 um2, 56%, 1.5:1 | 1,390.56 x 937.44 um, 1,303,567 um2, 55.9% after routing, 1.48:1 (signoff-6) | - |
| Channels between partitions | <= 25 um | - | 19.74 to 20.16 um (route-top-2) |
| Static IR drop | 1.5% each level | pass (signoff-6) | pass (signoff-top-4) |
| Clock slew at typical | 150 ps | pass (signoff-6) | 697 ps on 251 pins (signoff-top-4, open) |
| Slew, capacitance, antenna | kit and SDC limits | pass; strict antenna script 0 items (sixth build) | 82 slew, 55 capacitance pins, 19 antenna nets (signoff-top-4, open) |
| DRC and LVS | clean | clean (signoff-6, release) | drc on the kit's main rules and LVS clean (signoff-top-4) |
| Symbols kept, decoder streaming | 100%, 100% | bench workload 100%, 100% | bench workload 100%, 100% |
| Grant to first word | <= 7 clk_core cycles | - | assertion holds in all 12 runs (bench, commit e2b072c) |
| Mutants, coverage | 85% / 70%; 90% lines and branches | 86.7% / 95.0% by its own bench; coverage passes (release) | pass (signoff-top-4) |
| Cells | 16,000 partition, 15,000 top own | 18,452 (19,325 with buffers and ties) | 36,138 own at PENDING_DEPTH 16 (synthesis, open) |
| Hand-off views | read back within 0.15 ns | within 0.052 ns at every mode and corner (views, sixth build) | read back on the earlier design (runs/views.rst) |

## What is closed and what is open

Closed: the specification, interface, review record and integration notes;
the reference model and generated cases; the RTL of both levels at full
size, frozen at commit e2b072c (the decoder ports' registered data valid,
reviewed in the design review); the testbench (12 runs) and the partition
bench; coverage at 90% in CI; constraints for both modes at both levels;
scan chains with a shift simulation and a four-state simulation; the
partition at its outline, signed off and passing the release bars; the
hand-off views and their read-back, and the hold report by cause; CI.

Open (each is listed in `signoff/pending` with its figure and cause):

- The top is not signed off, and the present design has no routed top.
  Its fifth pass (unfenced floorplan on the taller stack, trunk buffers
  250 um apart, subtrees balanced after the tree, SRAM pins driven from
  beside them) ended the tree stage at -0.42 ns setup and +0.04 ns hold
  (estimates) and its first global route with 4 congested edges out of
  4,092,400 after 50 passes. The global-route stage then stopped: with
  those edges left, each incremental reroute spent 50 passes again (30
  minutes for the antenna round), and with the later routes limited to
  three passes the stage ended on EST-0005 (no global route to estimate
  from) after its antenna round, whose cause is not found. Four fenced
  floorplans, which kept each decoder port beside its pins, did not route
  (`runs/place_bdf_top_3.rst`), so the gated clocks of the decoder ports'
  FIFO rows may again span the bank column (the fourth run's clock slew
  miss). Next: a first global route without overflow (the fourth run's
  floorplan had none), then the detailed route and a whole sign-off run.
- Flat timing across the hierarchy, top skew, antenna, slew and
  capacitance at the top wait on the fifth pass's routed database.
- The top's own logic is 36,138 cells against the planned 15,000, at the
  smallest accepted pending-table depth. No function was cut.
- The locked cells limits are twice the planned sizes (`signoff/pending`,
  size_limit_cells).
- Release 1.0 (views of the release build, the hold report of the release
  build, `signoff run --release` at the top) waits on the top.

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
and a whole sign-off run of it 30 minutes at six threads. The top's fifth
pass took 29 minutes in its first global route (50 congestion passes) on a
machine shared with other runs.
The project's own measurements of a built design are
`make -f scripts/measure.mk measure-bdf_group measure-bdf_top measure-flat`
(utilization, aspect, channels, insertion delay, skew, hold cells by cause,
flat timing in both modes at every corner) and `measure-bad`, which shows
each of them failing on a broken input. The flow writes a SPEF for each
corner from one extraction, scaled as sign-off scales it, so the
flat run's typical corner now has its own extraction.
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
