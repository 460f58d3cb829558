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
its day, and **the top is not signed off**. The partition `bdf_group` is
**signed off**: rebuilt on wire estimates fitted to the top's extraction,
by the flow of commit 022d2ee, its tenth whole run of the `signoff` command
ended SIGNOFF PASS (`runs/signoff_bdf_group_10.rst`), and its figures are
recorded in `runs/signoff.csv`. Release 1.0 carried its sixth build
(`runs/release_bdf_group.rst`) and the top's sixth pass; the RTL of both
levels is that of commit e2b072c. The top's best routed database is now its
eleventh pass (flow of commit 9aad570, clock gates cloned across the bank
column, `runs/signoff_bdf_top_11.rst`): sign-off passes clocks for the
first time and finds no short, and what is open is small: setup -0.064 ns
on 3 endpoints and hold -0.135 ns at fast, all at the bus interface's hclk
registers, 4 TopMetal1 spacing items, 21 antenna nets and the slew and
capacitance limits of 17 SRAM pins. The cause of the hclk misses, a fault
in the global-route balance, is fixed in commit 04d2eef; the twelfth pass,
built with it, trades them for other small misses
(`runs/signoff_bdf_top_12.rst`). Every miss is in
`signoff/pending` with its figure and cause. The table gives each figure
with the run that made it, each recorded in `runs/`; the partition's column
comes from its tenth build (commit 022d2ee) and the top's from its eleventh
pass (commit 9aad570). Figures marked as estimates rest on placement or
global-route parasitics.

## Targets and results

| Target | Required | Partition `bdf_group` | Top `bdf_top` |
|---|---|---|---|
| clk_core 118 MHz, setup at slow with 5% OCV | slack >= 0 | +0.818 ns over all modes and corners (signoff-10) | -0.064 ns, 3 of 17,923 endpoints: a scan lockup latch into an hclk register's scan input (`u_ahb/bus_addr[3]_reg/SCD`) (signoff-top-11, open) |
| Hold at slow, typical and fast | slack >= 0 | +0.075 ns (signoff-10) | met at slow; -0.046 ns typical, -0.135 ns fast (48 endpoints), from hclk registers to the burst time plan SRAM's data; output hold -0.087 ns at fast, -0.157 ns in scan shift (signoff-top-11, open) |
| Hold-fixing cells | < 10% of std-cell area | 1.26%: 663 cells (crossing 45, macro pin 503, scan chain 9, other 106) (hold report, tenth build) | 1.21%: 1,922 cells (crossing 206, macro pin 0, scan chain 305, other 1,411) (measure, eleventh pass) |
| Insertion delay | 2.7 ns in a partition, 5.1 ns through the hierarchy | clk_core 2.08 ns, clk_dem 2.04 ns (measure, tenth build) | clk_core 5.357 ns at the top's registers, hclk 4.675 ns; clk_dem 4.112 ns through the hierarchy (measure, eleventh pass, open) |
| Skew within a domain | 0.6 ns | clk_core 0.22 ns, clk_dem 0.47 ns (measure, tenth build) | clk_core 0.408 ns, hclk 0.115 ns at the top; 0.752 ns through the hierarchy (measure, eleventh pass) |
| Flat timing across the hierarchy | slack >= 0 | - | func setup -0.064 ns, func hold -0.135 ns at fast; shift hold -1.071 ns slow, -0.581 ns fast, partition clk_dem registers 1.2 ns before the top's (measure-flat, eleventh pass, open) |
| Partition outline | die 1,270,000 to 1,320,000 um2, 56%, 1.5:1 | 1,390.56 x 937.44 um, 1,303,567 um2, 56.1% after routing, 1.48:1 (signoff-10, measure) | - |
| Channels between partitions | <= 25 um | - | 19.74 to 20.16 um (measure) |
| Static IR drop | 1.5% each level | pass (signoff-10) | pass (signoff-top-11) |
| Clock slew at typical | 150 ps | pass (signoff-10) | pass (signoff-top-11) |
| Slew, capacitance, antenna | kit and SDC limits | pass (signoff-10); strict antenna script 0 items (tenth build) | slew on 14 SRAM input pins (1.215 ns at slow against 0.595 at `u_bank4.u_macro/A_BIST_BM[16]`), capacitance on 3 SRAM outputs (70.3 fF against 64); 21 antenna nets (signoff-top-11, open) |
| DRC and LVS | clean | clean (signoff-10) | DRC: 3 TM1.b items over the bank column (4 spacing items in routing) (signoff-top-11, open); LVS clean (signoff-top-11, `--only lvs,levels` rerun) |
| Scan shift, four-state | every chain; no unknown control output | pass: scan-sim on the tenth build's final netlist with the top's stitched netlist of the tenth placement (16 of 16 chains, 21,754 flops); fourstate (RTL of e2b072c) | 16 of 16 chains, 21,754 flops; FOURSTATE PASS (signoff-top-6 build; not run on the eleventh) |
| Symbols kept, decoder streaming | 100%, 100% | bench workload 100%, 100% | bench workload 100%, 100% |
| Grant to first word | <= 7 clk_core cycles | - | assertion holds in all 12 runs (bench, commit e2b072c) |
| Mutants, coverage | 85% / 70%; 90% lines and branches | 86.7% / 95.0% by its own bench; coverage passes (release) | pass (signoff-top-11) |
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

- The top is not signed off. Its eleventh pass (`runs/signoff_bdf_top_11.rst`)
  misses setup by 0.064 ns and hold by 0.135 ns at fast, all at the bus
  interface's hclk registers, whose clock the global-route balance left
  0.45 ns early: it counted the buffers that a clock port's own net would
  have taken, though such a net takes none. The same fault left the
  partitions' clk_dem pins unbalanced, and flat hold in scan shift misses by
  1.071 ns. Commit 04d2eef fixes the balance: on the twelfth pass
  (`runs/signoff_bdf_top_12.rst`, partial run, no drc or lvs) flat
  scan-shift hold is -0.155 ns and no output hold misses in scan shift,
  but setup is -0.288 ns on the slot-read select (a chain of four buf_1
  placement buffers) and hold -0.102 ns at fast on 106 hclk-to-clk_core
  paths into the register file. Neither pass is signed off; the table
  keeps the eleventh, whose sign-off run is whole. Next: the top's
  functional ECO on the twelfth route (hold buffers on the hclk crossing,
  larger buffers on the slot-read select), a second antenna round, drivers
  beside the SRAM bit-mask, BIST and data-out pins, and a look at the
  TopMetal1 wires over the bank column, where every spacing item of both
  passes lies.
- The route leaves 4 TopMetal1 spacing items over the bank column and 21
  nets over the antenna ratio after one round of diodes; the SRAM inputs'
  own slew limits (BIST and bit-mask pins of bank 4 and others) and three
  SRAM outputs' capacitance limit are missed. A rip-up and incremental
  detailed route of the two nets of the router's own item ended with 3
  items (scratch run, not a flow stage).
- The top's ECO: the functional pass with an incremental global route under
  the route's pass cap is the build's default since commit 48baa1b and has
  not been run; both earlier ECO runs on the top made the database worse.
- The top's clk_core insertion is 5.357 ns against the 5.1 ns target.
- The top's own logic is 36,138 cells against the planned 15,000, at the
  smallest accepted pending-table depth. No function was cut.
- The locked cells limits are twice the planned sizes (`signoff/pending`,
  size_limit_cells).
- `make signoff` was not run from a clean checkout for this release; the
  release databases are the partition's sixth build and the top's sixth
  pass. The partition's tenth build (signoff-10) is newer than the
  release's and has not been through `signoff run --release`.
- Earlier passes and what each taught are in `runs/` (sixth: the release
  database; seventh: trees balanced on the global routes; eighth: the
  platform's Metal5 capacitance at half of extraction's, since fitted;
  ninth and tenth: judged at global route; eleventh: `runs/grt_bdf_top_11.rst`,
  where the cloned clock gates stopped the route balance from running away).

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
scripts and the hold report (outside CI). The top's ECO is its functional pass on the routed wires;
`make ECO_PASSES_bdf_top= final-bdf_top` takes the route as it is, as the
eleventh pass did. At eight threads the partition takes about 20 minutes to its views,
and a whole sign-off run of it 30 minutes at six threads. The top's eleventh
pass took about three and a half hours from synthesis to GDS at eight threads
on a shared machine (global route 48 minutes, detailed route with its
antenna round 123), and its whole sign-off run about an hour.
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
