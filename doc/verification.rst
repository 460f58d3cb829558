Verification
============

Both levels are verified by self-checking testbenches against the Python
reference model (``model/bdf_model.py``). The generators
``model/gen_cases.py`` and ``model/gen_group_cases.py`` write the symbol
streams, the expected link and decoder words and the register scripts into
``tests/cases/``. The testbench compares every decoder word and every
register read with the model and fails on the first difference.

Testbenches
-----------

``tb/bdf_tb.sv`` drives the top through its ports, one case per
``+test=NAME``:

.. list-table::
   :header-rows: 1

   * - Run
     - What it exercises
   * - workload
     - four groups of mixed burst formats at full symbol rate, dispatched to four ports
   * - backpressure
     - decoder ports stopped for different lengths, restarting streams meeting running ones
   * - overflow
     - more bursts than the buffers can hold, with dispatch held off
   * - reset_dem, reset_core, reset_ahb
     - each domain reset alone while the others run
   * - reset_dem_pulse
     - ``rst_dem_n`` pulses of 1 to 8 ns, between two ``clk_core`` edges or
       against ``clk_dem``, on idle groups and while a burst of every group is
       on the link; after each pulse ``DETECTED``, group and top ``STATUS``,
       the aborted bursts in ``ABORTED`` and the next bursts delivered
   * - reset_dem_snr
     - ``rst_dem_n`` low for 12 to 40 ns, 78 to 178 ``clk_dem`` cycles after
       the symbol that makes a burst's peak final, in steps of half a cycle,
       one burst at a time in group 0; every burst aborted or dropped and
       counted, or delivered with its SNR code
   * - reset_core_pulse
     - ``rst_core_n`` pulses of 0.5 to 9.5 ns with two groups in their bodies
       and two idle; registers at their reset values, ``DETECTED`` zero,
       buffers free, nothing detected before the configuration is written
       again, then the next bursts delivered
   * - reset_core_edge
     - ``clk_dem`` at 10.02 ns and ``rst_core_n`` pulses of 10.02 to 40.08 ns,
       most 10 ps after a ``clk_dem`` rising edge, with a word count left in
       both buffers of every group; the checks of reset_core_pulse
   * - config
     - seed, unique word, format, detection enable and threshold changed around bursts
   * - btp_limits
     - terminal limits of the burst time plan in force
   * - deadline_wrap
     - deadlines near half the time range and below zero, every pending entry in use
   * - regrant
     - a backlog of complete bursts released by enabling dispatch while new bursts arrive
   * - detect
     - unique-word peaks near the threshold, equal peaks, missed slots, pilot periods
   * - ahb
     - reset values of the registers and AHB-Lite transfers

The sign-off configuration allows twelve runs, so ``+test`` also takes a
list of cases separated by commas, played one after another, each from its
own power-up reset and ``clk_dem`` phase. The sign-off run reset_dem plays
reset_dem, reset_dem_snr and reset_dem_pulse, and reset_core plays
reset_core, reset_core_pulse and reset_core_edge. Verilator, as the sign-off
builds the bench, evaluates the assertions in the RTL, and a failed one stops
the run with an error.

The last part of reset_core holds ``clk_core`` and ``hclk`` low through a
whole ``rst_core_n`` pulse of 300 ns and for about 12 us after it, while
symbols keep arriving. Only an asynchronous assertion can then reset the
``clk_core`` logic of either level (Interface, Clocks and resets). A write of
each group's ``CTRL`` lands while long bursts are in their bodies, so a
configuration copy is waiting when the reset comes. The run checks that ``dec_valid`` is low
1 ns after the assertion, that the counters read zero once the clock runs
again, and that the short bursts played while it was stopped are never
detected, sent or delivered, because detection stays off until the copy taken
after the reset (Interface, Configuration copy and Reset of one domain).

``tb/bdf_group_tb.sv`` drives one partition at its own ports with clk_dem at
two phases against clk_core. Every run passes from zero, all-ones and random
initial register states. Assertions in the RTL check that a grant reaches its
first decoder word within 7 clk_core cycles, that each bank grants at most
one port a cycle, and that no terminal exceeds its limit.

Coverage
--------

Coverage is measured by ``signoff run --only coverage`` and runs in CI. The
figures below are from the RTL freeze commit.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - bdf_group
     - 99.8% (859 of 861)
     - 99.4% (311 of 313)
   * - bdf_top
     - 99.0% (1,516 of 1,532)
     - 98.6% (576 of 584)

The branches that no run reaches are these:

- ``bdf_reset_sync`` bypass in test mode, since test_mode is held low in
  every functional run.
- ``bdf_snr_estimator`` saturation of the code above 255.
- ``bdf_ahb_slave`` error response after a core reset and the default state
  arm.
- ``bdf_link_receive`` default state arm.
- ``bdf_pending_table`` collision flags (allocation into a valid entry,
  completion or grant of the wrong entry), which only a fault could raise.

Mutants
-------

``signoff run --only mutants`` catches 26 of 30 mutants at the partition (19
of 20 in control logic) and 27 of 30 at the top (18 of 20). Each survivor was
run against the unmutated design with a port trace of every cycle in all
runs, except where stated.

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - Why no run fails
   * - bdf_group 1
     - ``toggle_late[2]`` inverted
     - the extra edge falls in the first clk_core cycle after a core reset,
       while the clear that the restarted synchronizer holds masks it;
       traces identical
   * - bdf_group 7
     - bit 18 of an empty link queue entry inverted
     - only ``bst_data`` with ``bst_valid`` low changes; the interface defines
       link data only while valid is high, and the top's link receivers take
       it only with ``bst_valid`` and ``bst_ready`` high; traces identical
   * - bdf_group 10
     - clock of the buffer-1 header gate inverted
     - the header loads half a cycle early with values that are held, and is
       read at least 3 cycles later; traces identical
   * - bdf_group 14
     - ``u_core_reset.stage2`` without its reset
     - caught by the partition bench only; see below
   * - bdf_group 32
     - bit 2 of the reset-drop count inverted in the counter enable
     - the count of stored bursts not yet ended is at most two, one per
       buffer, so the mutant only opens the clock gate to add zero; the
       largest count in any run is 2; traces identical
   * - bdf_group 107
     - the falling-edge capture valid flop without reset
     - it is written half a cycle after reset release, before it is read;
       it would differ only in test mode; traces identical
   * - bdf_top 2
     - bit 1 of port 1's read age inverted
     - age only orders two starting reads on one bank in one cycle, which
       no run produces; traces identical
   * - bdf_top 17
     - group 2 buffer 1 counted free while ready falls
     - the buffer is free 3 to 4 clk_dem cycles early, after its last word
       was accepted; a burst claimed in that window would be kept instead
       of dropped, which the interface leaves open (argued from cycle
       counts, not simulated)
   * - bdf_top 21
     - the BTP SRAM enabled every cycle
     - adds idle reads only; HRDATA differs only where AHB-Lite gives it no
       meaning
   * - bdf_top 94
     - the transmitter's last index reloaded on every read
     - the buffer length is held while a burst is read, so the reload gives
       the same value; traces identical
   * - bdf_top 103
     - the ready synchronizer's first stage without reset
     - differs only in the first clk_core cycle after reset release, when the
       clear blocks the link start; traces identical

The partition's figures and survivors above are from a run of design, bench
and mutants on the RTL of commit aac2f30. With the partition bench counted
it catches 26 of 30 (19 of 20 in control logic). By the design's own bench
alone (the top's bench, through ``dut.u_group0``), which binds at a release,
it catches 25 of 30 (83.3%), under the 26 that a release needs, because
mutant 14 is caught only by the partition bench, which sees ``bst_valid`` at
the partition's ports just after ``rst_core_n`` falls. The traces compared
are of ``dec_*`` and the AHB outputs at every ``clk_core`` and ``hclk``
edge, with the mutants of the sign-off's own mutated netlist.

With mutant 14 the partition's ``clk_core`` side is reset at the first
``clk_core`` edge after ``rst_core_n`` falls, not at once. The top's link
receivers and register decode are reset at once, so that edge moves no link
word and makes no register access. When ``clk_core`` is stopped through the
reset, the ``clk_dem`` side runs until the clock starts again, and then the
reset handshake clears both sides, as the design does during the stop. The
stopped-clock part of the reset_core run caught this mutant before commit
aac2f30, when the group went on to send the bursts played during the stop,
and no longer does. A trial of that run with a read of every group's
``STATUS`` in the first access after the clock starts again read the same
values with and without the mutant, because the handshake has ended by then,
and no later access or decoder word differed.

No case at the top can catch mutants 1, 7, 10, 14 or 32, the survivors of
the top's bench in the draw over all modules, because none of them changes
what the top's ports show. Mutant 1 changes no output at all, and the
sign-off's proof found it equivalent in the partition's third whole run.

Mutant 7 would be caught by the partition bench, which sees ``bst_data``,
if the interface fixed link data at zero between words; the top's bench
never sees ``bst_data``, since the top's link receivers take it inside
``bdf_top``. Mutant 17 would be caught if the interface defined how soon a
released buffer may take the next burst. Neither is defined, so both stay
listed here.
