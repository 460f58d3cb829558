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
