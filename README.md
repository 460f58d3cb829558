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

The partition `bdf_group` is **signed off**: its fourth and fifth whole runs
of the `signoff` command ended SIGNOFF PASS (`runs/signoff_bdf_group_4.rst`,
and `runs/signoff_bdf_group_5.rst` on a rebuild from a clean build folder).
The top `bdf_top` is **not signed off**. Its second routed pass
(`runs/route_bdf_top_2.rst`) routes clean, and its fourth sign-off run, the
first whole run of the top (`runs/signoff_bdf_top_4.rst`, on the pass
rebuilt from a clean build folder by the flow of commit b186895 without the
top's ECO), ended SIGNOFF OPEN: drc on the kit's main rules, lvs, levels
and 23 other checks pass; setup, hold, slew, capacitance, clock-slew and
antenna misses stand open in `signoff/pending`. The top's ECO passes ran
once on that database and made it worse (`runs/eco_bdf_top_1.rst`: setup
-3.900 ns, clk_core skew 1.847 ns, as clock repeaters unbalanced the tree),
so the build leaves them out and the top goes to sign-off as routed. The
figures below come from the runs named in the last column, each recorded in
`runs/`; the table was last brought up to date at commit 64522ff, whose
build is that of the fourth top run (flow of b186895 without the top's ECO,
the same design for both levels as the flow of b7124dd). Figures marked as estimates rest on placement or
global-route parasitics.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| clk_core 118 MHz, setup at slow with 5% OCV | slack >= 0 | partition +0.923 ns over all modes and corners (sign-off); top -2.300 ns at slow over 531 endpoints, crossbar wires into the decoder ports' row clock gates (open; the flow's own extraction reads -1.522 ns) | signoff-5, signoff-top-4 |
| clk_dem 100 MHz, hclk 59 MHz, setup | slack >= 0 | partition clk_dem +1.676 ns; top clk_dem +2.349 ns, hclk +0.549 ns (flow reports, extracted, worse of slow and fast; sign-off's setup item has only clk_core misses) | signoff-4, route-top-2 |
| Hold at slow, typical and fast | slack >= 0 | partition +0.050 ns over both modes (sign-off); top -0.226 ns at slow, -0.150 ns typical, -0.120 ns fast (72 endpoints, crossbar scan path), decoder outputs -0.046 ns at fast; outputs in shift pass (open) | signoff-5, signoff-top-4 |
| Hold-fixing cells | < 10% of std-cell area, each level | partition 3.29% (1,891 cells: crossing 1,051, macro pin 531, scan chain 54, other 255); top 3.92% (5,931 cells: crossing 26, macro pin 345, scan chain 3,581, other 1,979) | signoff-4, route-top-2 |
| Insertion delay | 2.7 ns in partition, 5.1 ns through hierarchy | partition clk_core 1.43 ns, clk_dem 1.95 ns; through the hierarchy clk_core 4.37 ns, clk_dem 3.76 ns, hclk 3.89 ns | signoff-4, flat-2 |
| Skew within a domain | 0.6 ns | partition 0.13 ns (clk_core), 0.39 ns (clk_dem); top clk_core 0.70 ns (open), hclk 0.08 ns | signoff-4, route-top-2 |
| Skew across the hierarchy | 0.8 ns | clk_core 0.70 ns, clk_dem 0.43 ns, hclk 0.08 ns over the flops of both levels | flat-2 |
| Flat timing across the hierarchy | slack >= 0 | func: setup -1.522 ns at slow (TNS -86.3 ns), hold -0.174 ns slow, -0.150 ns typical, -0.145 ns fast; shift: hold -0.326 ns slow, -0.315 ns typical, -0.280 ns fast, into the first stages of the partitions' clk_dem-to-clk_core synchronizers (open; typical timed on the slow extraction, an estimate) | flat-2 |
| Partition utilization | 56% | 57.3% at placement, 61.1% after routing (open) | signoff-4 |
| Partition aspect | about 1.5:1 | 1.48 (core 1,331.04 x 888.30 um) | signoff-4 |
| Channels between partitions | <= 25 um | 19.74 to 20.16 um | route-top-2 |
| Static IR drop | 1.5% partition, 1.5% top | partition and top pass (sign-off ir) | signoff-5, signoff-top-4 |
| Symbols kept, decoder streaming | 100%, 100% | 100%, 100% (bench workload) | signoff-4 |
| Grant to first word | <= 7 clk_core cycles | assertion holds in all 12 runs | bench |
| DRC and LVS | clean | partition clean; top: drc on the kit's main rules and LVS clean (partition and SRAMs as black boxes, each clean in its own run); the kit's extra rules and layer density not checked at the top | signoff-5, signoff-top-4 |
| Cells | 16,000 partition, 15,000 top own | 18,452 partition (19,325 with buffers and ties); 36,087 top at PENDING_DEPTH 16 (open) | signoff-4, synthesis |
| Mutants, coverage | 85% / 70%; 90% lines and branches | partition 26 of 30 (86.7%), control 95%; coverage 99.8% lines, 99.4% branches; top mutants and coverage pass | signoff-5, signoff-top-4 |

## What is closed and what is open

Closed: the specification, interface and review record; the reference model
and generated cases; the RTL of both levels at full size, frozen at commit
4e194db; the testbench (12 runs) and the partition bench; coverage at 90% of
lines and branches in CI; constraints for both modes at both levels; scan
chains at both levels with a shift simulation through all 16 chains of the
final netlists and a four-state simulation; the partition from RTL to GDS,
signed off by the `signoff` command (`runs/signoff_bdf_group_4.rst`, and
again on a clean rebuild, `runs/signoff_bdf_group_5.rst`); the top from RTL
to a GDS with a whole sign-off run on record (`runs/signoff_bdf_top_4.rst`,
SIGNOFF OPEN: drc on the kit's main rules, lvs, levels and routing pass);
CI.

Open (each is listed in `signoff/pending` with its figure):

- The top's timing on its second routed pass (`runs/signoff_bdf_top_4.rst`):
  setup -2.300 ns at slow over 531 endpoints, crossbar wires driven by small
  buffers into the decoder ports' row clock gates; hold -0.226 ns at slow to
  -0.120 ns at fast in the crossbar's scan path; decoder outputs -0.046 ns
  at fast; 82 pins over the slew limit and 55 over the capacitance limit.
  The top's ECO passes (clock repeaters and scan-shift hold repair, then
  slew, capacitance, setup and hold repair in the functional mode, with one
  detailed route of the whole level) ran once and are left out of the build:
  they cut the clock slew misses from 251 pins to 21 and the antenna nets
  from 19 to 9, but setup fell to -3.900 ns over 1,131 endpoints and skew
  rose to 1.847 ns, and they added 6,670 hold cells
  (`runs/eco_bdf_top_1.rst`). Long clock wires want the tree stage's own
  buffering, where the builder balances what it adds; that is not tried
  yet.
- The top's clock tree: clock slew of 697 ps at typical against 150 ps on
  251 of 8,422 clock pins, at gated-clock leaves of the decoder ports whose
  registers spread across the bank column; clk_core skew 0.70 ns at the top's
  registers against 0.6 ns.
- Antenna: 19 nets over the ratio after one round of repair on the routed
  wires.
- drc of the top runs the kit's main rules only (`[decks] extra_rules =
  false`, as a release of over 10,000 cells runs it): with the extra rules
  the first pass's whole run (`runs/signoff_bdf_top_2.rst`) was still in drc
  after five hours. Layer density is not checked by sign-off at the top.
- The antenna ratio of nets into the partitions' inputs is not checked by
  sign-off (the partition's abstract has no ANTENNAGATEAREA); the flow puts a
  diode beside each partition input and each gate that a partition drives.
  The project's `scripts/antenna_strict.sh GDS TOPCELL WORKDIR` reads a GDS
  with a stricter copy of the kit's antenna deck, written at run time, which
  counts a diode only where the judged layer joins it. On the builds of the
  fifth partition and fourth top runs: the partition's GDS passes (0 items,
  391 s); the top's fails (2,105 s), with 252 gate shapes over the ratio without a
  diode from Metal2 to TopMetal2 (58 gates at TopMetal2, cumulative), none of
  them inside a partition, so no net into a partition input fails; those
  gates are the top's own, under the antenna row of `signoff/pending`.
- Flat timing across the hierarchy: functional setup -1.52 ns and hold
  -0.17 ns; in scan shift, hold -0.33 ns into the first stages of the
  partitions' clk_dem-to-clk_core synchronizers, down from -1.91 ns now that
  the top balances the partitions' clk_dem pins against their clk_core pins.
- Partition utilization is 61.1% after routing against 56%: the ECO's 1,335
  scan-shift hold cells, the tree and the repairs add 3.8 points to the 57.3%
  placed. The outline that 56% gives is in the specification.
- Mutants at a release: the partition's check passes with its own bench
  counted, but by the top's bench alone it caught 25 of 30 in the fourth
  run, one under the release bar (mutant 1, whose equivalence proof did not
  finish in that run).
- The top's own logic is 36,087 cells against the planned 15,000, at the
  smallest accepted pending-table depth. No function was cut.

RTL freeze is declared at commit 4e194db, the last change to `rtl/`: the
runs of the clock-tree, routing and sign-off stages called for no change to
the RTL. A later RTL change needs a reason from a report, a review or a
failing test, and names it in its commit message.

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
checkout and runs sign-off and the project's own scripts (outside CI). The
top's ECO passes are left out of the build; `make ECO_PASSES_bdf_top="shift
func" final-bdf_top` runs them. At
eight threads the partition took 20 minutes to its views and the top 85
minutes to its routed database (detailed route 51 minutes) on the machine of
the fifth partition and fourth top sign-off runs; a whole sign-off run took
30 minutes on the partition at six threads and 33 on the top at seven, drc
on the kit's main rules.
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
