Design review
=============

Before design work the plan was checked by working concrete cases through it:
ordinary operation, limits, errors and mode changes, and its budgets across
boundaries and corners. Every fault that could be shown with a failing case is
listed below as DR-1 to DR-14, with its fix as the specification now states
it. A second reading of the plan found four more cases in the resets and the
crossings, listed as R2-1 to R2-4.

Bench runs are runs of the top-level testbench, selected by ``+test=NAME``
(see Specification, Verification). A test or run marked planned does not
exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - With store-and-forward, a 1,024-symbol burst holds its buffer for at
       least 4.3 us after its end, longer under read load. A 64-symbol burst
       fills the other buffer, and the next two short bursts find no buffer, so
       85% of the symbols are kept instead of 100%.
     - critical
     - Cut-through. The link starts a burst when its peak is final and reads
       behind the Gray-coded write count, and ``bst_snr`` moves to the word
       with ``bst_last``.
     - Bench run ``workload``: long bursts followed by short ones on every
       group, ``FIGURE sym_kept_pct`` must be 100.
   * - DR-2
     - The 3-stage scheduler tree grants from stale samples. Two complete
       entries of one terminal with a limit of 1 both win samples taken before
       either grant, so both are granted. An entry that stays in the tree is
       granted twice and its segments are freed twice.
     - critical
     - Each entry carries a granted flag, and the tree's last stage checks the
       winner again against the current flags and terminal counts, including
       grants made while it was in the tree, and drops a stale winner.
     - Bench run ``btp_limits``, with completions on consecutive cycles.
       Assertions ``not_granted_twice``, ``within_limit`` and
       ``granted_once`` in the RTL.
   * - DR-3
     - A read stream stopped by ``dec_ready`` low resumes at a new bank phase
       and collides with a running stream, so a port with ``dec_ready`` high
       loses cycles.
     - major
     - A stopped stream re-enters as a starting read. The port has a 16-word
       FIFO and restarts while at least 6 words remain.
     - Bench run ``backpressure``: stops of lengths that are not multiples
       of 8 on one port while the others stream. Ports with ``dec_ready`` high
       must never drop ``dec_valid`` inside a burst.
   * - DR-4
     - With round robin among starting reads, a port granted again right after
       its last word can refuse an older starting read four times, and that
       read's first word comes after 8 cycles.
     - major
     - Oldest first among starting reads, so that only the other three
       streams can refuse a start.
     - Bench run ``regrant``. Assertion ``dispatch_within_7`` in the RTL.
   * - DR-5
     - ``hresetn`` through a two-flop synchronizer keeps the slave in reset for
       two ``hclk`` edges after the fabric releases it. The first transfer is
       missed but answered OKAY.
     - major
     - ``hresetn`` is used as delivered, released synchronously to ``hclk``,
       and timed as an input.
     - Bench run ``reset_ahb``: AHB write in the first cycle after the
       release, then read back.
   * - DR-6
     - If the other domain's asynchronous reset clears only the crossing flags
       of one side, its edge falls into the setup window of logic clocked by
       another domain. The result is a truncated burst without ``bst_abort``,
       or a repeated word.
     - major
     - The other domain's reset enters through ``bdf_sync`` and acts as a
       synchronous clear of the whole side.
     - Bench runs ``reset_dem`` and ``reset_core``, each reset asserted in
       mid-traffic at several phases against the other clock, with every
       burst accounted for.
   * - DR-7
     - A reset of ``clk_dem`` alone clears a complete burst waiting in the
       second buffer without counting it. The bursts detected then differ from
       those sent, aborted and dropped.
     - major
     - Every detected burst ends exactly once: sent, aborted, or dropped and
       counted, waiting bursts included.
     - Bench runs ``reset_dem`` and ``reset_core``, with one burst on the
       link and one waiting. Counters are read over AHB and checked.
   * - DR-8
     - The falling-edge capture flip-flops, stitched between rising-edge
       flip-flops, copy their predecessor on the same shift. Each chain
       through them is one bit short and they cannot be loaded.
     - major
     - The falling-edge flip-flops are stitched at the head of their chain.
     - Scan shift simulation through all 16 chains of the stitched top,
       with 7 falling-edge flip-flops at the head of each (16 of 16 pass), and
       the chain-order item of the floorplan and scan check in CI.
   * - DR-9
     - SRAM input hold was taken from the tables' smallest slews. At the
       slews of a clock tree DIN and BM need 1.05 ns at the slow corner and
       0.41 ns at the fast corner, so a macro clock tapped 0.6 ns early leaves
       DIN paths about 0.1 to 0.2 ns short at slow.
     - minor
     - The macro clock is tapped about 0.8 ns early at slow. Setup into the
       macro is checked again, and the remaining hold cells count under macro
       pin.
     - Sign-off timing at the slow and fast corners (first whole run of the
       partition: every functional hold item passed), and the hold report by
       cause (``make hold-report``, run record ``hold_cells``).
   * - DR-10
     - The 2P macro spreads DOUT and DIN over its whole 685 um face, so the
       ``clk_core`` registers cannot sit only at the east end of the band.
     - minor
     - The registers of both domains line the macro faces, the ``clk_core``
       tree spans the band, and no region near the macros is fenced by domain.
     - Floorplan and scan check in CI on the placed partition, run 5 of the
       placement flow (commit 3604894).
   * - DR-11
     - A deadline-wrap test from a free-running 24-bit time base needs
       8.4 million cycles before the compare wraps, far beyond the bench's
       time.
     - major
     - The time base is loadable through the ``TIME`` register.
     - Bench run ``deadline_wrap``, which loads the time a few thousand
       cycles before the wrap.
   * - DR-12
     - ``hclk`` and ``clk_core`` are created on separate ports, so the
       crossings check would count every path between the AHB slave and the
       registers as an unsynchronized crossing.
     - major
     - The top's sign-off configuration declares ``clk_core`` and ``hclk`` as
       related clocks.
     - Sign-off crossings check at the top, whose configuration declares
       the pair (run planned).
   * - DR-13
     - No sign-off limit bounds insertion delay, skew or utilization, so a
       partition with 3.4 ns of insertion or 45% utilization could pass.
     - major
     - Not taken into the limits, because the command's figures count the
       bounding box and one level's registers only. The project's own scripts
       measure these targets, in CI for utilization and in the full sign-off
       build for insertion, skew and flat timing. The outline joins the
       limits as a die area goal at RTL freeze.
     - Utilization in the floorplan and scan check in CI, with a bad
       floorplan that it must reject. ``scripts/measure_floorplan.py`` and
       ``scripts/measure_clock_tree.py`` for utilization, insertion delay and
       skew within a domain and across the hierarchy, each with a bad input
       that must make it fail (``make measure-bad``).
   * - DR-14
     - The cell limit is locked at about twice the planned size (32,000 in a
       partition), and the size check admits up to 1.5 times that, 48,000
       synthesized cells, so it passes a partition that cannot fit its 56%
       floorplan.
     - major
     - Not changed, because the limit is a ceiling on synthesis, whose
       settings alone move the count by half. The planned sizes stay in the
       specification, with the partition's corrected to its first synthesis,
       ``PENDING_DEPTH`` is set to come nearest them, and the die area goal at
       RTL freeze bounds what fits.
     - Cell counts at the first synthesis of each level, recorded in the run
       log (18,452 in a partition, 36,087 of the top's own at
       ``PENDING_DEPTH`` = 16). The die area goal at RTL freeze (planned).
   * - R2-1
     - An asynchronous assertion of ``hresetn`` or ``rst_core_n`` alone
       changes flip-flops on the unsynchronized path between ``hclk`` and
       ``clk_core``, so the other side captures a half-cleared request or
       answer.
     - major
     - The request and answer toggles and the held address, data and answer
       registers are kept out of the other domain's asynchronous reset. The
       ``clk_core`` reset is sensed in ``hclk`` through ``bdf_sync`` and ends
       the access in flight with ERROR.
     - Bench runs ``reset_ahb`` and ``reset_core``, with AHB accesses during
       each reset and in the first cycle after it. Every access while
       ``clk_core`` is in reset must get ERROR.
   * - R2-2
     - A false early peak starts tentative writing. A later, larger peak at
       the last index of the window restarts the count from zero in a jump of
       several bits, and the link can read words written from the false peak.
     - major
     - The writer raises ready at least two ``clk_dem`` cycles after the last
       restart cleared the count, and the transmitter ignores the count until
       it sees ready.
     - Bench run ``detect``: a weaker candidate early in the window and the
       true peak at its last index, checked against the true burst's LLRs.
   * - R2-3
     - A reset of one domain leaves the ``clk_core`` registers and the
       ``clk_dem`` copy of the group configuration different, and detection
       resumes with stale settings.
     - major
     - After either reset detection stays off until the current ``clk_core``
       configuration has been copied, without any software write.
     - Bench runs ``reset_dem`` and ``reset_core``: the group must resume
       detection with the configuration that its registers show, without a
       write.
   * - R2-4
     - After ``hresetn`` alone, an access forwarded before the reset is still
       active in ``clk_core``, and its answer completes a new access.
     - major
     - The outstanding state is kept in toggles that ``hresetn`` does not
       clear. The old answer is discarded, and the new access is forwarded
       once the toggles agree.
     - Bench run ``reset_ahb``: a BTP read forwarded just before the reset
       while look-ups keep the BTP busy, then a new access that must get its
       own answer.

Registered data valid at the decoder ports
------------------------------------------

The fourth whole sign-off run of the top (run record "Fourth whole sign-off
run of the top") missed setup by 2.300 ns at slow_1p08V_125C over 531
endpoints. The worst path started at ``u_crossbar/dout_owner``, the read tags
beside the DOUT registers of a bank up to 2 mm from the ports. It ran through
the OR over the eight banks that forms ``read_data_valid``, then through
``bypass`` and ``push`` into the row clock gates of a port, and ended at
``g_port[2].u_port/g_row[1].u_row_gate``.

With the change, the crossbar also drives ``read_data_valid_early``, the same OR
taken over the read tags ``read_owner`` one cycle earlier. Each decoder port
registers it as ``data_valid``, which drives ``bypass`` and ``push`` in place
of ``read_data_valid``. The long wire then ends on a plain flip-flop, and the
enable logic and its fan-out to 15 row gates start at a register in the port.
The wire itself is still timed in one cycle from the same place.
``read_data_valid`` stays connected for the assertion ``data_valid_local``,
which compares it with ``data_valid``, and ``data_in_step`` now compares
``data_valid`` with the port's ``flight2``. Nothing else reads
``read_data_valid``, so synthesis, which ignores assertions, removes it.

``dout_owner`` and ``data_valid`` are both clocked by ``clk_core`` without a
gate, reset to zero by the synchronized ``rst_core_n``, and loaded from
``read_owner`` at every edge. ``data_valid`` therefore equals
``read_data_valid`` in every cycle after reset, and every enable behind it is
unchanged cycle for cycle, so the dispatch timing of Specification, Bank
arbitration, still holds. ``rst_dem_n`` and ``hresetn`` reach neither
register. ``test_mode`` changes only the source of the reset that both share,
and ``scan_en`` has no path into either in the RTL. After a scan load the two
can differ until the first capture edge, which matters only to test patterns
generated from the netlist.

The bench is built by Verilator 5.046 without ``--no-assert``, so the
concurrent assertions are compiled into the model and a failing one ends the
run. The following was run on commit 7f8e5f5 with the change in the working
tree:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Run
     - Result
   * - ``signoff run signoff/bdf_top.toml --only lock,design,bench``
     - Lock, design and bench pass, with 17 of 17 bench items. No assertion
       fails in the 12 runs, ``dispatch_within_7`` included.
       ``sym_kept_pct`` and ``dec_stream_pct`` are 100.
   * - ``signoff run signoff/bdf_top.toml --only mutants,coverage``
     - Both pass. The bench catches 27 of 30 mutants over all modules and 18
       of 20 in control logic, and no mutant was drawn in the changed lines.
   * - Four-state simulation (``scripts/fourstate_sim.sh``)
     - FOURSTATE PASS.
   * - Property check (SymbiYosys, abc pdr) of the crossbar and the four
       ports, started in reset, with every input free afterwards, the reset
       and ``scan_en`` included
     - ``data_valid_local`` and ``data_in_step`` are proved on all four
       ports. On a copy with ``data_valid`` registered from ``read_grant``
       the check finds a counterexample.
   * - Bench on two broken copies of the RTL, one with ``data_valid``
       registered from ``read_grant`` and one with the ports'
       ``read_data_valid_early`` bits exchanged in pairs
     - With ``data_valid`` from ``read_grant``, ``data_valid_local`` fails
       on every port in the ``regrant`` run. With the exchange it fails on
       every port in ``regrant`` and on ports 0 and 1 in ``workload``.
       ``data_in_step`` fails with it each time, and the exchange also fails
       ``dispatch_within_7`` once in ``workload``.

The property check and the broken copies were run from a scratch copy and
are not kept in the repository. Synthesis, layout, gate-level simulation,
equivalence and sign-off timing were not run on the change, so the setup
figure after it is not known.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DV-1
     - The read data keep their path. ``read_data`` is still selected by
       ``dout_owner`` over the eight banks and loaded into the 15 rows and
       the output register of each port. In the database of the top's first
       ECO run, the only routed timing kept in the build folder, 423 failing
       endpoints run from ``dout_owner`` to row D pins (worst -2.483 ns,
       through a gate driving 652 fF with a 4.2 ns slew) and 103 from the
       DOUT registers to row D pins, against 58 into row gate enables (worst
       -1.731 ns). That tree differs from the fourth run's, so these figures
       show the kind of path, not its slack in the fourth run.
     - major
     - Open. It is not a fault of the change. Repeaters on the crossbar read
       nets in the flow are proposed, since the same nets also miss the
       capacitance limit.
     - Next sign-off run of the top (planned).
   * - DV-2
     - ``flight2`` already carries the value of ``data_valid`` inside the
       port, as ``data_in_step`` asserts and the property check proves. The
       new output adds a path across the bank column that is not needed.
     - minor
     - Not taken. ``data_valid`` is the OR over the read tags moved across
       one register, so it equals ``read_data_valid`` without any invariant
       of the arbitration. ``flight2`` equals it only because the crossbar
       grants as the port expects, which the property check shows but the
       design does not keep on its own.
     - Property check above, bench runs.
   * - DV-3
     - The new signal was first named ``read_valid_early``, beside
       ``read_valid``, the port's read request, and read as an early
       request.
     - minor
     - Fixed. It is named ``read_data_valid_early``. The bench passes again
       after the change.
     - No change of function.
