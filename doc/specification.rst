Specification
=============

Omdurman-BDF is the return-link burst deframer and soft buffer of a DVB-RCS2
hub demodulator. Four carrier groups of soft symbols arrive on ``clk_dem``.
In each group the bursts are found by their unique word, descrambled, stripped
of their pilots and measured for SNR, and their LLRs are stored in a soft
buffer. An earliest-deadline scheduler then sends each burst to one of four
turbo-decoder ports on ``clk_core``, within the concurrent-burst limits of the
burst time plan (BTP). The design is built in IHP SG13G2 at 118 MHz as two
levels. What is seen at the ports and registers is given in Interface, and this
document gives the structure behind it and the figures that the layout is
held to.

Levels
------

The partition ``bdf_group`` serves one carrier group. It is hardened once and
placed four times in the top as ``u_group0`` to ``u_group3``. Group ``g``
receives slice ``g`` of every symbol port and ``scan_in[4g+3:4g]``, and it is
slice ``g`` of the stack in the floorplan, with group 0 northmost. ``clk_dem``
and ``rst_dem_n`` go to every group unchanged. The top ``bdf_top`` holds the
soft buffer, the pending table, the scheduler, the BTP, the decoder ports and
the AHB-Lite slave.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Planned cells
     - Cells at first synthesis
     - Macros
   * - ``bdf_group``
     - ``u_group0`` to ``u_group3``
     - 18,452 (16,000 in the statement of work)
     - 18,452
     - 2 x ``RM_IHPSG13_2P_512x32_c2_bm_bist``
   * - ``bdf_top``
     - one in the chip
     - 15,000 of its own
     - 36,087 of its own
     - 8 x ``RM_IHPSG13_1P_512x64_c2_bm_bist``,
       1 x ``RM_IHPSG13_1P_256x32_c2_bm_bist``

Cell counts leave out buffers, ties and macros. The measured ones are from the
first synthesis in the flow (run 5 of the placement flow, commit 3604894),
which maps with the delay ABC script and makes every flip-flop a scan
flip-flop (``sg13g2_sdfrbpq_1``).

The statement of work plans 79,000 placed cells in all. The first synthesis
counts 4 x 18,452 + 36,087 = 109,895. The partition came out 15% above its
planned 16,000 cells, and its planned size is corrected to the measured figure.
The reason is its share of flip-flops. Its 3,340 scan flip-flops take 212,103
um2 of its 356,277 um2 of cells, while the average cell (19.3 um2) is close to
the planned 19.7 um2. The largest groups of flip-flops are the correlator's
delay line (I+Q and I-Q of 32 symbols, 576 flip-flops), the three copies of the
group configuration (262 bits each in the register file, the transfer register
and the ``clk_dem`` copy, about 790 in all) and the link transmitter's output
queue with its DOUT and header registers (about 270).

``PENDING_DEPTH`` is the only parameter that moves the size of the top much,
because every entry holds 80 bits in flip-flops and feeds the scheduler's
tree. Any value from 16 to 48 is accepted, and it is set to 16, the depth
whose synthesized size comes nearest the planned 15,000 top cells. A quicker
generic count (Yosys ``synth`` with its default ABC pass) gives the sizes
below.

.. list-table::
   :header-rows: 1

   * - Level
     - Generic count
     - Flow count
     - Flip-flops
     - Cell area in the flow (um2)
   * - ``bdf_group``
     - 14,868
     - 18,452
     - 3,340
     - 356,277
   * - ``bdf_top``, ``PENDING_DEPTH`` = 16
     - 27,229
     - 36,087
     - 8,390
     - 787,035
   * - ``bdf_top``, ``PENDING_DEPTH`` = 32
     - 33,444
     - not run
     -
     -
   * - ``bdf_top``, ``PENDING_DEPTH`` = 48
     - 39,835
     - not run
     -
     -

Even at a depth of 16 the top's own logic is about 2.4 times its planned size.
Most of it is the specified design. In the generic count the four decoder
ports, each with a FIFO of 16 words of 64 bits, take about 2,700 cells each,
the crossbar about 3,900, the scheduler about 4,500, each link receiver about
770 and the segment allocator about 1,000. This miss is open (see Status).

Clocks and modes
----------------

The clocks, their periods and their resets are listed in Interface, Clocks and
resets. ``clk_core`` comes from the chip clock network and ``hclk`` from the
fabric's divide-by-two of it, so every ``hclk`` rising edge coincides with a
``clk_core`` rising edge. ``hclk`` has its own port, and the constraints create
it there with the same edge times as ``clk_core``. Paths between ``hclk`` and
``clk_core`` are therefore timed as one ``clk_core`` period in both
directions. No multicycle path is used on them. ``clk_dem`` comes from the
demodulator and is asynchronous to both. It meets ``clk_core`` only inside the
partition, through synchronizers (see Clock-domain crossings), and the top has
no ``clk_dem`` register.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held by case analysis
   * - func
     - ``clk_core`` 8.474 ns, ``hclk`` 16.948 ns, ``clk_dem`` 10.0 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - shift
     - ``scan_clk`` 40 ns (25 MHz) on all three clock ports
     - ``scan_en`` = 1, ``test_mode`` = 1, every reset inactive

Setup uncertainty is 3% of each period (0.255 ns on ``clk_core``, 0.509 ns on
``hclk``, 0.3 ns on ``clk_dem``) and 1.2 ns in shift. Hold uncertainty is
0.05 ns everywhere. Cells and nets carry a derate of 5%, early and late.

Resets
------

Reset synchronization
~~~~~~~~~~~~~~~~~~~~~

Each level passes ``rst_core_n`` through its own ``bdf_reset_sync``, and each
partition does the same with ``rst_dem_n``. The synchronizer asserts its
output asynchronously and releases it after two edges of its clock. With
``test_mode`` high it passes the raw port through, so that the tester controls
every reset pin directly.

``hresetn`` is used as the fabric delivers it (asserted asynchronously and
released synchronously to ``hclk``). It is timed as an ``hclk`` input and has
no synchronizer of its own. A second synchronizer would hold the slave in reset
for two more ``hclk`` edges, and the first transfer after the release would be
missed while being answered OKAY.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

Any reset may be asserted alone. The outcome at the ports is given in
Interface, Reset of one domain. No port accepts a transfer while the logic
behind it is in reset. The mechanism is as follows.

Inside the partition a reset of either domain clears both halves of the
ping-pong path. The raw resets reach only their own ``bdf_reset_sync``. Each
side has a settled flag, cleared by its own reset and set once the other side
has answered, and an answer register, set while it sees the other side
unsettled. Both cross to the other side through a ``bdf_sync``
(``u_core_alive_sync`` on ``clk_dem``, ``u_dem_alive_sync`` on ``clk_core``).
A side is held in a synchronous clear while its own flag or the other side's
is clear: the peak search, framer, descrambler, pilot strip, writer, SNR
estimator and the ``clk_dem`` half of each buffer's control on ``clk_dem``, and
the transmitter and the ``clk_core`` half of each buffer's control on
``clk_core``. A reset pulse of any width therefore clears both sides, and
neither side leaves its clear before the other has seen the reset and cleared
as well. Both sides then stay idle until the configuration has been copied
again.

The other domain's reset never clears a held field. A buffer's terminal,
length and SNR code and the configuration transfer register have no reset,
because the other side may still take them at up to two of its edges after a
reset, before its clear arrives. Such a field holds its last value until it
is loaded again.

The ``clk_dem`` events that the ``clk_core`` counters record (burst stored,
burst dropped for lack of a buffer, slot missed) cross as toggles. The toggles
pass through ``bdf_sync`` and then one more register. The ``clk_dem``
settled flag, which the same reset clears, passes through ``bdf_sync`` alone,
so in ``clk_core`` it arrives no later than any toggle that the reset cleared.
The counters ignore toggle changes during the clear and for two cycles after
it, so a toggle cleared by ``rst_dem_n`` is never counted as an event.

With ``rst_dem_n`` alone, the word on the link stays until it is accepted, the
rest of the transmitter's queue is dropped, and a burst whose first word is
on the link is closed with a word that carries ``bst_last`` and ``bst_abort``.
The registers keep a count of the stored bursts that have not yet ended. When
the reset is seen, every such burst whose closing word is not already queued
for the link is counted in ``DROPPED``, and both buffers are released. With
``rst_core_n`` alone, the ``clk_dem`` side drops whatever it holds. In both
cases every burst that was detected ends exactly once, as sent, aborted, or
dropped and counted. A burst whose peak became final less than 12 ``clk_dem``
cycles before ``rst_dem_n`` may go uncounted (Interface, Partition registers).

After either reset the ``clk_dem`` copy of the configuration is taken again
without any software write (see Interface, Configuration copy). The registers
start a copy after every configuration write and whenever the ``clk_dem``
side reports that it holds no valid copy, which is the case after a reset of
either domain. Detection stays off until the copy has been taken, so the two
copies can never differ after a reset of one domain.

AHB slave and hresetn
~~~~~~~~~~~~~~~~~~~~~

``bdf_ahb_slave`` forwards each access to the ``clk_core`` register bus with a
request toggle on ``hclk`` and receives the answer on an answer toggle on
``clk_core``. The address, write data and answer are held in registers without
reset, which load only when their toggle moves. Because ``hclk`` and
``clk_core`` are synchronous, these signals are captured without a
synchronizer, so an asynchronous reset on one side must never change a signal
that the other side captures. Both toggles are therefore reset by the
``clk_core`` reset only, and ``hresetn`` clears neither of them.

An access forwarded before ``hresetn`` stays outstanding until ``clk_core``
answers it. After the reset the slave inserts wait states for a new access
until the toggles agree, discards the old answer, and only then forwards the
new access. The ``clk_core`` reset is sensed in ``hclk`` through ``bdf_sync``
(``u_core_ready_sync``). An access that is in flight when it is seen, unless
its last cycle has begun, and every access while it lasts, end with an ERROR
response. The slave takes the
agreement of the toggles one cycle before it uses the answer, so a ``clk_core``
reset that clears both toggles near an ``hclk`` edge is seen as a reset first
and never completes an access with a cleared answer.

An access to a top register therefore takes three wait states: the cycle that
forwards it, the cycle in which the toggles are seen to agree, and a guard
cycle after the agreement has been registered, in which the reset indicator is
checked once more. Group windows and the BTP add the cycles of their own
answer.

The synchronized ``clk_core`` reset is released at a ``clk_core`` edge, and the
output of ``u_core_ready_sync`` rises at the second ``hclk`` edge after that
release. That is one ``hclk`` cycle later than the address phase of the first
access after the release. An access that still sees the reset in its first data
cycle therefore waits one more cycle before it is given ERROR, and it is
forwarded if the reset indicator has cleared by then. The rule at the port is
given in Interface, Top registers (AHB).

Partition bdf_group
-------------------

The symbol path runs on ``clk_dem`` from the west pins to the A ports of the
two buffer macros, one symbol per cycle with no stall. The read side and the
link run on ``clk_core`` from the B ports to the east pins. Latencies below
are in cycles of the unit's clock.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Pipeline
     - Latency
   * - ``bdf_symbol_capture``
     - ``clk_dem``
     - falling-edge register at the pins, then a rising-edge register
     - 1
   * - ``bdf_uw_correlator``
     - ``clk_dem``
     - delay-line register, 3 adder-tree stages, 2 squaring stages
     - 6
   * - ``bdf_peak_search``
     - ``clk_dem``
     - compare in the metric's cycle, window state registered
     - 0
   * - ``bdf_burst_framer``
     - ``clk_dem``
     - body counters, classified symbol register
     - 1
   * - ``bdf_descrambler``
     - ``clk_dem``
     - PRBS, sign flip and saturation, output register
     - 1
   * - ``bdf_pilot_strip``
     - ``clk_dem``
     - one register shared by the data and pilot paths
     - 1
   * - ``bdf_llr_writer``
     - ``clk_dem``
     - first symbol held, address and data registered at port A
     - 1 after the second symbol of a word
   * - ``bdf_snr_estimator``
     - ``clk_dem``
     - sums during the body, then multiply, divide and table
     - about 40 after the last data symbol
   * - ``bdf_pingpong_control``
     - both
     - Gray register on ``clk_dem``, ``bdf_sync``, binary register on
       ``clk_core``
     - 1 + 3
   * - ``bdf_link_transmit``
     - ``clk_core``
     - read issue, macro read, DOUT register, 4-word output queue
     - 3 to the queue
   * - ``bdf_group_registers``
     - ``clk_core``
     - read data registered
     - 1

Symbol path
~~~~~~~~~~~

The symbol ports are sampled on the falling edge of ``clk_dem`` beside the
west pins and then on the rising edge (see Symbol pins under Timing budgets).
The correlator keeps I+Q and I-Q of the last 32 symbols in a delay line whose
clock is gated on ``sym_valid``, so each term of ``x * conj(u)`` is one of
them with a sign chosen by two unique-word bits. A negated term is only
inverted, and the missing ones are added back after the tree from the count of
inverted taps. The complex sum is formed in a 3-stage adder tree and the
squared magnitude in 2 more stages, a carry-save reduction and then a
carry-propagate add. The metric is exact at 31 bits. The symbol fields are
delayed by the same 6 cycles, so that each metric meets the last symbol that it
covers.

The peak search compares each metric with a reference that holds the
threshold until the first candidate and the best metric after it. One strict
compare therefore serves both rules of Interface, Symbol stream and burst
format, and an equal later metric never replaces the peak. A candidate
restarts the framer, the descrambler and the writer from the symbol after it.
The peak becomes final in the cycle of the last index of the window. The
framer counts body symbols from the candidate and marks pilots and the last
data symbol from the format that ``sym_tag[9:8]`` selected.

The SNR estimator accumulates the pilot sums during the body. At the end of
the burst it moves them to a holding register, so that the next burst's sums
can start at once, and sequences the code: the two products two bits per
cycle (13 cycles), the subtraction and the check for a zero denominator
(2 cycles), a restoring division of one quotient bit per cycle (24 cycles) and
the table look-up (1 cycle). A restart of a burst cancels its estimate.

Ping-pong buffers
~~~~~~~~~~~~~~~~~

A burst holds at most 1,024 data symbols, that is 512 words or one buffer. The
writer packs two symbols into each 32-bit word and uses the two buffers
strictly in turn, so that bursts leave in the order in which they were
detected. The first candidate of a window takes the buffer in turn if it is
free. Otherwise the burst is dropped and counted once, when its peak becomes
final. A dropped burst does not move the turn. Because the symbol input never
stalls, a burst that finds no free buffer can only be dropped.

Each buffer has three levels that cross through ``bdf_sync``. ``clk_dem``
raises ready after the peak is final, with the terminal and length held in
``clk_dem`` registers for as long as ready stays high. It raises done when the
last word is written and the SNR code is known, with the code held in the same
way. ``clk_core`` raises release when the last word of the burst has been
accepted on the link. ``clk_dem`` drops ready and done on seeing release, and
``clk_core`` drops release on seeing ready low. The buffer is free for the
writer when ready and the synchronized release are both low. The data that
ready and done qualify is sampled by ``clk_core`` only after it sees the level
synchronized.

Cut-through
~~~~~~~~~~~

The transmitter starts a burst as soon as it sees ready, and reads port B
behind the count of words written, which crosses as a 10-bit Gray code (0 to
512) through ``bdf_sync``. The link moves one word per ``clk_core`` cycle,
that is 2.36 symbols per ``clk_dem`` symbol time, so a buffer is free shortly
after its burst ends and a short burst that follows a long one still finds a
free buffer. With store-and-forward a 1,024-symbol burst would hold its
buffer for at least 512 x 8.474 ns = 4.3 us after its end, and the second and
third short bursts in that time would be dropped.

A false early peak is a hazard of cut-through. The writer starts tentatively
from the first candidate, and a later, larger peak at the last index of the
window restarts the count from zero in a jump of several bits. The writer
therefore raises ready four cycles after the final peak, at least two
``clk_dem`` cycles after a restart in the same cycle has reached the Gray
register, and the transmitter ignores the count until it sees ready. Two
``clk_dem`` cycles (20 ns) exceed the 8.0 ns bound on the count's paths plus
one ``clk_core`` period (8.474 ns), so the synchronized count has settled at
its restarted value before the synchronized ready rises.

The transmitter issues a read while the word is below the count, fewer than
four words are queued or in flight, and, for the last word, done has been
seen. It registers ``B_DOUT`` in flip-flops beside the macro and places the
word in a 4-word output queue, whose head drives ``bst_*``. Terminal and
length are taken when the burst starts, and the SNR code when done is seen.

Registers
~~~~~~~~~

``bdf_group_registers`` holds the map of Interface, Partition registers on
``clk_core`` and returns read data registered, one cycle after the access. The
configuration is frozen in a transfer register and handed to ``clk_dem`` by a
four-phase request and acknowledge through ``bdf_sync``. The ``clk_dem`` side
takes the copy only between bursts, that is with no window open, no body in
progress and no slot symbol inside the correlator.

Top bdf_top
-----------

Every top unit runs on ``clk_core`` except the AHB slave, which runs on
``hclk``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Pipeline
   * - ``bdf_link_receive`` (x4)
     - BTP look-up at ``bst_first``, then a pending entry and every segment,
       ``bst_ready`` registered; two link words packed per 64-bit word into a
       write queue of two words
   * - ``bdf_segment_allocator``
     - lowest free segment, one per cycle, round robin over the receivers;
       up to eight segments freed per cycle
   * - ``bdf_pending_table``
     - lowest free entry; one allocation and one completion per cycle, round
       robin over the receivers; entry fields written at completion
   * - ``bdf_edf_scheduler``
     - 4-entry nodes (registered), one 8-node stage (registered), then the
       final pick, the recheck and the grant in one cycle
   * - ``bdf_bank_arbiter`` (x8)
     - one grant per bank in the cycle of the requests
   * - ``bdf_crossbar``
     - address and write data at the bank in the arbitration cycle, DOUT
       register one cycle after the macro's edge, read data to the port
   * - ``bdf_decoder_port`` (x4)
     - request register, 15-row FIFO and the output register; first word 4 to
       7 cycles after the grant
   * - ``bdf_btp``
     - macro access in the cycle of the grant, DOUT register, answer two
       cycles after the grant
   * - ``bdf_timebase``
     - 24-bit counter, loaded by a write of ``TIME``
   * - ``bdf_registers``
     - top registers answer in the cycle of the request, group windows two
       cycles after it
   * - ``bdf_ahb_slave``
     - address-phase register, request toggle on ``hclk``, answer toggle on
       ``clk_core``

Link receivers
~~~~~~~~~~~~~~

At a first word a receiver looks up the terminal in the BTP. A terminal that
is not enabled is accepted and discarded (``REJECTED``). Otherwise the receiver
asks for a pending entry and for ``ceil(length/256)`` segments at once, and it
raises ``bst_ready`` only when all are granted. The deadline is taken from the
time base in the cycle in which the first word is accepted. The receiver packs
two link words into one 64-bit word, the first in the low half, and queues up
to two words for the bank arbiters. The entry is marked complete, with its SNR
code, once the last word is in the buffer. A word with ``bst_abort`` frees the
entry at once and the segments one per cycle.

Soft buffer
~~~~~~~~~~~

The soft buffer is 4,096 words of 64 bits in eight banks of 512 words. It is
divided into 64 segments of 64 words (256 symbols), and a 64-bit map records
the free segments. A burst of up to 1,024 symbols needs ``ceil(length/256)``
segments, at most four. Word ``w`` of a burst lies at buffer address
``64 * seg[w div 64] + w mod 64``, and address ``a`` lies in bank ``a mod 8``
at row ``a div 8``. Segment bases are multiples of 64, so word ``w`` of every
burst lies in bank ``w mod 8``, word 0 in bank 0, and a stream moves to the
next bank in every cycle.

A link receiver writes one 64-bit word for every two link words, so the four
writers need at most two bank accesses per cycle between them, and four read
streams need four. Eight banks give eight accesses per cycle, which leaves
room for both. A segment is freed as soon as its last word has been read, and
the entry when the last word of the burst has been read.

Bank arbitration
~~~~~~~~~~~~~~~~

Each bank grants one of its eight requesters (four writers and four readers)
in the cycle of the request. The classes are, highest first:

#. a running read stream
#. a starting read, oldest first, with the lower reader first at equal age
#. a write, in round robin after the writer last served

Two running streams hold different phases, because each moves one bank per
cycle, and they never meet again, so a running read never loses a cycle. A
starting read waits at one bank (bank 0 for the first word of a burst). Each
of the other three streams passes that bank once in eight cycles, so the start
can be refused at most three times, once by each, and waits at most three
cycles. The oldest-first rule keeps this true when a port is granted again
right after its last word, because a newer starting read cannot overtake an
older one.

Dispatch from grant to the first word at the port then takes at most 7
``clk_core`` cycles.

.. list-table::
   :header-rows: 1

   * - Edge after the grant (the step's register loads)
     - Step
   * - 1
     - read request registered in the port
   * - 2, up to 5 with waits
     - arbitration and address at the bank
   * - 3, up to 6
     - DOUT register
   * - 4, up to 7
     - port register, ``dec_valid`` high

A stream that is refused, or stops because its FIFO is full while the decoder
holds ``dec_ready`` low, loses its phase and re-enters as a starting read.
The FIFO holds 16 words (15 rows and the output register). A read is issued
whenever fewer than 16 words are held or in flight, so after a stop the stream
restarts as soon as one word leaves, with 15 words still committed. That is
well above the 6 words that a restart needs (three cycles of wait and three of
latency), so the re-entry never shows at the port, and a port with
``dec_ready`` high moves one word in every cycle from the first word of a
burst to its last.

Pending table and scheduler
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each pending entry holds valid, complete and granted flags, the terminal
(8 bits), the length (11), the SNR code (8), the deadline (24), the limit (2)
and four segment numbers (24), 80 bits in all. The scheduler finds the
earliest deadline among complete, ungranted entries whose terminal has fewer
bursts in the decoders than its limit, and grants one entry to the lowest free
port. The compare is wrap-safe and keeps the lower entry at equal deadlines.

The tree has two registered stages, so its winner comes from the table as it
stood two cycles earlier. The final stage therefore checks the winner again
against the current granted flags and terminal counts, which include the grants
made while the winner was in the tree, and drops a stale winner for that cycle.
Without this check two entries of one terminal with a limit of 1 could both win
from samples taken before either grant, or an entry still in the tree could be
granted twice and its segments freed twice.

The scheduler grants at most one entry per cycle. An entry that has just been
granted stays in the tree for two more cycles, and in each of them the final
stage drops it as stale and makes no grant. While one entry leads the tree,
grants therefore come at most once in three cycles. An entry that becomes
eligible is first considered two cycles later.

BTP, time base and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The BTP is held in the 256x32 macro, indexed by terminal. Its single port
serves the link receivers' look-ups first, lowest group first, and an AHB
access takes a cycle with no look-up, with wait states meanwhile. The time
base is a 24-bit ``clk_core`` counter that a write of ``TIME`` loads, so that
software and tests can place it near the wrap. ``bdf_registers`` decodes the
top registers, the four group windows (``cfg_sel`` of the group in the next
cycle, read data one cycle later) and the BTP window.

Memories
--------

Every macro is used behind a wrapper, with ``A_DLY`` and ``B_DLY`` tied high
as the datasheet requires and the BIST ports tied off. DOUT is registered in
flip-flops placed beside the macro.

.. list-table::
   :header-rows: 1

   * - Wrapper and instances
     - Macro
     - Ports and clocks
     - Size (um)
   * - ``bdf_ram_2p_512x32`` (``u_buffer0``, ``u_buffer1`` in each partition)
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - A writes on ``clk_dem``, B reads on ``clk_core``
     - 685.49 x 219.77
   * - ``bdf_ram_1p_512x64`` (``u_bank0`` to ``u_bank7``)
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - A on ``clk_core``
     - 784.48 x 191.34
   * - ``bdf_ram_1p_256x32`` (BTP)
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - A on ``clk_core``
     - 416.64 x 118.78

The two-port macro has no conflict handling between its ports. The ping-pong
handshake and the write count make sure that port B reads only words written
and counted earlier. The BTP content is not reset.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - Direction
     - Signals
     - Scheme
   * - ``clk_dem`` to ``clk_core``
     - ready and done of each buffer
     - level through ``bdf_sync``
   * - ``clk_dem`` to ``clk_core``
     - terminal, length, SNR code
     - held stable, qualified by the synchronized ready or done
   * - ``clk_dem`` to ``clk_core``
     - words written to each buffer
     - 10-bit Gray count through ``bdf_sync``
   * - ``clk_dem`` to ``clk_core``
     - burst stored, burst dropped, slot missed
     - toggle through ``bdf_sync`` and one more register
   * - ``clk_dem`` to ``clk_core``
     - copy acknowledge, copy valid
     - level through ``bdf_sync``
   * - ``clk_core`` to ``clk_dem``
     - release of each buffer, copy request
     - level through ``bdf_sync``
   * - ``clk_core`` to ``clk_dem``
     - configuration transfer register
     - held stable, qualified by the synchronized request
   * - both ways
     - raw reset of the other domain
     - level through ``bdf_sync``, synchronous clear
   * - ``hclk`` and ``clk_core``
     - AHB request and answer
     - synchronous, one ``clk_core`` period, toggles and held registers

Every path between ``clk_dem`` and ``clk_core``, into a synchronizer or into a
register that samples qualified data, is bounded by ``set_max_delay
-ignore_clock_latency`` of 8.0 ns, with ``set_false_path -hold``. The bound is
below both periods, so the bits of the Gray count reach their synchronizer
within one ``clk_core`` cycle of each other and the count never shows more
than one bit in flight. Qualified data reaches its register long before the
level that qualifies it has passed two synchronizer stages. The raw resets are
bounded in the same way on their way to the reset synchronizers.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop (``sg13g2_sdfrbpq_1``), with its scan
enable on ``scan_en``. A partition has four chains. Top chain ``k`` runs from
``scan_in[k]`` through chain ``k mod 4`` of group ``k div 4``, then through a
segment of top flip-flops, to ``scan_out[k]``, so there are sixteen chains in
all. In the RTL ``scan_out`` is tied low. The chains are stitched in the
layout database after placement.

Inside each chain the flip-flops are ordered by clock domain and stitched by
location within each domain. The flip-flops behind one clock gate follow each
other, and the group takes its place in the order at the mean position of its
flip-flops, so that a chain passes from one gated branch of a tree to another
once per gate. A link between two branches sees the skew between them, which
is the worst case for its hold margin (the top's worst hold path ran between
the DOUT registers of two banks). In the partition this rule brings the links
whose two flip-flops hang on different clock nets down from 869 to 151 of
3,332.

A partition chain runs from ``clk_dem`` to ``clk_core``. A top chain continues
on the top's ``clk_core`` flip-flops and ends on its ``hclk`` flip-flops. A
lockup latch (``sg13g2_dllrq_1``, ``RESET_B`` tied high, transparent while the
clock of the flip-flop ahead of it is low) follows each change of domain and
each exit from a partition. In shift one tester clock drives all three clock
ports, so a chain that crosses a domain sees the whole difference between two
trees, and the latch holds the data for half a tester period.

The falling-edge symbol capture flip-flops are stitched at the head of their
chain, ahead of every rising-edge flip-flop. Placed between two rising-edge
flip-flops, each would copy its predecessor on the same shift and cost the
chain one bit. No chain ends on the first stage of a synchronizer, so that
stage never drives a port.

The lengths below are those of the partition's sixth build (flow of commit
b221ea2) and of the top's netlist at the RTL freeze (commit e2b072c), stitched
at placement on the top's present floorplan.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flip-flops per chain
     - Lockup latches
   * - ``bdf_group``
     - 4
     - 835: 7 falling-edge and about 560 rising-edge flip-flops on
       ``clk_dem``, then about 268 on ``clk_core``
     - 8: 4 at the change of domain, 4 at the exit
   * - ``bdf_top``
     - 16
     - 1,360 (chains 0 to 9) or 1,359 (chains 10 to 15): 835 in the
       partition, then 525 or 524 of the top
     - 32: 16 at the partition exits, 16 from ``clk_core`` to ``hclk``

The top has 8,394 flip-flops of its own, 8,289 on ``clk_core`` and 105 on
``hclk``. A shift simulation of the final netlists of both levels with the
kit's cell models passed on all 16 chains for the fourth whole sign-off run
of the top, whose chains had the same length within one flip-flop.

In shift, ``scan_in`` is applied 1 to 10 ns after the rising edge of the tester
clock, and ``scan_out`` is strobed before the next rising edge. The
falling-edge flip-flops at the head of a chain therefore take each bit at the
falling edge of the same pulse, and each of them still holds the bit for one
cycle. A bit applied in pulse ``k`` appears at ``scan_out`` after the rising
edge of pulse ``k + N - 1``, with ``N`` the number of flip-flops in the chain
(lockup latches not counted).

Clock gates are instantiated in the RTL through ``bdf_clock_gate`` wherever a
group of at least eight registers shares an enable. The gate is
``sg13g2_slgcp_1`` with its scan enable (``SCE``) on ``scan_en``, so every gate
is open in shift. A gate in front of registers with a non-zero reset value,
and at the top a gate in front of most registers with a reset, is also held
open while its domain is in reset. A reset held from power-up then loads those
values through simulation models that act only on a reset edge.

Floorplan
---------

Partition
~~~~~~~~~

The partition die is 1,390.56 x 937.44 um, with a core of 1,381.92 x 922.32 um
(2,879 sites by 244 rows). The outline is fixed in the flow's settings and
follows from the routed area at RTL freeze (see Sizes and areas). The two
buffer macros sit at the east side, one against the north edge in R0 and one
against the south edge in MX. Their pins are all on the bottom edge, so both
faces point into the logic band between them. The data pins of both ports are
spread over the whole 685 um face of each macro (``B_DOUT`` from 2 to 683 um).
The DOUT registers of ``clk_core`` and the DIN registers of ``clk_dem``
therefore both line the full faces, and the ``clk_core`` tree spans the band.
The ``clk_dem`` logic fills the west part and the band. The rest of the
``clk_core`` logic sits at the east end of the band, where the link, register
and test pins are. No region is fenced by clock domain near the macros. Macro
halos are 20 um, and no row lies under a macro or its halo.

The west pins are spread over the middle 80% of the core's height, and the east
pins over the band between the macros' halos. Pins are 0.8 x 0.2 um on Metal3.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``sym_*``, ``clk_dem``, ``rst_dem_n``, ``scan_in`` (the chains start
       on the falling-edge symbol capture flops)
   * - east
     - ``bst_*``, ``cfg_*``, ``clk_core``, ``rst_core_n``, ``scan_en``,
       ``test_mode``, ``scan_out``

The partition routes signals on Metal2 to Metal5 over the Metal1 cell pins.
Its grid is made of Metal1 rails, Metal5 straps that cross the macros' Metal4
supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``), and TopMetal1 straps over the
whole partition, which carry its supply pins.

Top
~~~

The top die is 2,800 x 3,866.94 um. The four partitions are stacked in R0 along
the west side, 40 um from the west edge, with channels of 20 um. The
``clk_dem`` trunk runs north and south in the west margin as a balanced tree
from the port at mid-height to each partition's ``clk_dem`` pin. East of the
stack, each group's link receiver sits beside its partition's link pins. The
eight banks form one column of four facing pairs (R0 above MX), centred
between the stack and the east edge and on the stack's mid-height. Each
pair's 130 um channel holds both banks' arbiters, selection and DOUT
registers, and the 60 um gaps between pairs are kept free of cells. The
pending table and the scheduler sit west of the column, the decoder ports on
both sides of it, and the BTP and the AHB slave at the south edge.

Fences that kept each decoder port's FIFO rows, output registers and clock
gates beside its pins east of the column were tried in four arrangements
(run record ``place_bdf_top_3``). None of them routed. A fenced port takes
the read data of all eight banks, and since the banks block Metal1 to
Metal4, that data runs out of each pair's channel and along the column to
every fence, so global routing overflowed 17,787 to 30,218 times after three
passes. The fence code stays in the flow and is not set for the top. The
placer's own regions could not be used either, because the placer counts
the dummy area of the whole die into each region and stops on a target
density of -0.01 (GPL-0302).

Two kinds of buffer stand beside the SRAMs. Placement puts an
``sg13g2_buf_4`` beside each SRAM input pin that is driven from more than
100 um away, because such wires broke the macros' own slew limits at the
typical and fast corners once routed. The clock tree puts an ``sg13g2_buf_8``
beside each SRAM clock pin whose tap is far off or has other loads. At the
top each SRAM clock pin takes its tap within 800 um, so that no tap wire
crosses the bank column, and the clock nets are routed on Metal4 to
TopMetal1: on Metal2 upwards the global routes took clock wires round the
banks, which block Metal1 to Metal4, and the registers' clock came up to
1.5 ns later than the tree was balanced for (run record
``grt_bdf_top_5``).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``sym_*`` and ``scan_in[4g+3:4g]`` (group ``g`` beside its slice),
       ``clk_dem`` and ``rst_dem_n`` at the stack's mid-height
   * - east
     - ``dec_*`` of each port over its quarter of the middle 70% of the
       edge, ``clk_core`` and ``rst_core_n`` between ports 1 and 2
   * - south
     - ``scan_out``, ``scan_en`` and ``test_mode`` below the stack, then
       ``hclk``, ``hresetn`` and ``ahb_*``

The top routes signals up to TopMetal1 and uses TopMetal2 for power. Its
TopMetal2 straps connect to the partitions' TopMetal1 supply pins.

Sizes and areas
---------------

The macro areas follow from the kit's LEF sizes.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area (um2)
     - Count
     - Total (um2)
   * - 2P 512x32
     - 685.49 x 219.77
     - 150,650
     - 2 per partition
     - 301,300
   * - 1P 512x64
     - 784.48 x 191.34
     - 150,102
     - 8
     - 1,200,819
   * - 1P 256x32
     - 416.64 x 118.78
     - 49,488
     - 1
     - 49,488

The partition was planned at 1,280 x 860 um. That core of 1,100,800 um2,
at 56% utilization, leaves 315,148 um2 for standard cells after the two
macros, an average of 19.7 um2 for each of 16,000 cells. A scan flip-flop with
reset (``sg13g2_sdfrbpq_1``) alone is 63.5 um2, so the share of flip-flops
decides whether an outline holds. Utilization counts cells and macros over the
core, not halos.

The first outline was computed from the cell area of the synthesized netlist
after its ABC buffers are removed, at 56% utilization and an aspect of 1.5:1.
That die, 1,339.68 x 903.42 um (run 5 of the placement flow, commit 3604894),
reached 57.3% after placement and 61.1% after routing, because the clock tree,
the repairs and the hold cells add about four points. The outline is
therefore sized from the routed area of the partition at RTL freeze, that of
its fifth whole sign-off run: 420,563 um2 of standard cells and 301,300 um2 of
macros, at 56% and 1.5:1. It is fixed in the flow's settings, and the
sign-off limits hold the die area to a goal of 1,270,000 to 1,320,000 um2.
The figures below are from the sixth build of the partition (flow of commit
b221ea2), except where marked as planned.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Measured
   * - standard cells at floorplan
     - 16,000, 315,148 um2
     - 18,975, 360,082 um2 (synthesized)
   * - standard cells after routing
     -
     - 22,820, 411,477 um2, of which 593 hold cells
   * - core needed, (cells + 301,300 um2 of macros) / 0.56
     - 1,100,800 um2
     - 1,289,041 um2 from the routed area at RTL freeze
   * - core, whole rows and sites
     - 1,280 x 860 um, 1.49:1
     - 1,381.92 x 922.32 um (2,879 sites, 244 rows), 1,274,572 um2, 1.498:1
   * - die, the outline
     - die area 1,270,000 to 1,320,000 um2 (sign-off goal)
     - 1,390.56 x 937.44 um, 1,303,567 um2, 1.483:1
   * - utilization at floorplan
     - 56%
     - 51.9%
   * - utilization after routing
     - 56%
     - 55.9% (712,777 um2)

The routed area at RTL freeze fills 56.6% of this core. The sixth build routes
to 9,086 um2 less standard-cell area than the fifth, about as much as its hold
cells shrank (593 cells and 4,616 um2 against 1,891 and 13,833 um2), and
reaches 55.9%. Utilization after routing is measured by
``measure-floorplan-bdf_group`` (``scripts/measure_floorplan.py``), which
passes on the sixth build.

The north and south macros take 2 x 219.77 = 439.5 um of the 922.3 um height,
which leaves a band of 483 um between their faces, or 443 um inside the halos.
West of the macros about 696 um remain for the ``clk_dem`` logic.

The top's height follows from the stack. Four partitions of 937.44 um and
three channels of 20 um make 3,809.8 um. The die was planned at 3,560 um for
partitions of 860 um and is raised to 3,866.94 um, which leaves 28.59 um at
the north and south edges. The width of 2,800 um is the 40 um west margin, the
1,390.56 um partitions, and 1,369.4 um east of the stack. The bank column
takes 784.5 um of that, centred, which leaves about 272 um on each side
between the halos for the receivers, the pending table, the scheduler and
the decoder ports. The eight banks stack to 8 x 191.34 = 1,530.7 um, and
with their channels and gaps the column is 2,230.7 um tall, well inside the
height.

The top's core of 2,791.20 x 3,851.82 um covers 10,751,216 um2. In the
floorplan by the flow of commit c7829b5, at the RTL freeze, the top's own
cells take 854,176 um2 (45,131 cells, buffers and ties included) and the
partitions and macros 6,464,574 um2, so the top's utilization is 68.1% at
floorplan with the partitions counted as macros. The plan gave about 60% for
15,000 cells. The top's size is set by the stack and the bank column, not
by its logic.

Channels between partitions are 20 um wide, inside the limit of 25 um. Every
partition pin faces west or east, so no signal crosses the stack in a channel.

Timing budgets
--------------

Core clock
~~~~~~~~~~

A ``clk_core`` path has 8.474 ns less 0.255 ns of uncertainty, and the 5% late
derate then leaves (8.474 - 0.255) / 1.05 = 7.83 ns of nominal delay. A
``clk_dem`` path has (10.0 - 0.3) / 1.05 = 9.24 ns. Paths between ``hclk`` and
``clk_core`` are timed as one ``clk_core`` period and have the same 7.83 ns.
Hold uncertainty is 0.05 ns everywhere.

The ``hclk`` and ``clk_core`` trees share nothing below their ports. On the
paths between them the 5% derates therefore act on the whole insertion of both
trees. At 5.1 ns that is 0.1 x 5.1 = 0.51 ns of pessimism at the slow corner,
and proportionally less at the fast corner, where the trees are faster. Hold on
these paths is checked at the fast corner.

Partition link and register ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``bst_*`` and ``cfg_*`` ports face the top's link receivers and register
logic beside the east edge. Of the 7.8 ns of a ``clk_core`` path, 3.4 ns are
given to the top (its register, the wire to the pin and one gate of
handshake) as input and output delay, and about 4.4 ns remain inside the
partition. The minimum delays (0.1 ns in, -0.1 ns out) assume a top register
clocked at the partition's mean arrival.

SRAM reads
~~~~~~~~~~

Clock to DOUT is 6.56 ns for the 2P 512x32 macro at the slow corner and
2.39 ns at the fast corner (6.42 and 2.35 ns for the 1P 512x64 banks, 5.13 and
1.88 ns for the BTP). DOUT goes straight into a register beside the macro. A
2P read then leaves 8.474 - 0.255 - 1.05 x 6.56 = 1.33 ns for the wire and the
register's setup, and the early macro clock described below adds to that.

SRAM inputs need hold at the slews that a clock tree delivers: about 1.0 ns on
the address and 1.05 ns on DIN and BM at the slow corner, 0.34 and 0.41 ns at
the fast corner. Both are served by tapping each macro's clock pin about
0.8 ns ahead of the registers around it at the slow corner, which the clock
tree script schedules. In the partition both clocks of each buffer macro are
tapped early, A on ``clk_dem`` and B on ``clk_core``. The input paths into the macro then give up the tap,
less the macro's negative setup time, and lose about 0.2 ns of setup. Hold
cells that remain on macro inputs are counted under macro pin.

The kit gives no SRAM view at -40 C, and its fast view is characterized at
-55 C. The fast-corner SRAM figures above are therefore estimates.

Symbol pins
~~~~~~~~~~~

Symbols are valid from 0.4 ns to 3.5 ns after ``clk_dem`` at the top's port,
and are timed against the pin. They are captured on the falling edge, half a
period (5.0 ns) after the edge that launched them, at a register whose clock
arrives after the insertion delay ``L`` of the whole tree. Hold at that
register needs ``L + 0.05 ns`` to stay below 5.0 + 0.4 ns plus the path from
the pin, so the capture is hold-clean for an insertion delay below 5.3 ns at
the fast corner. Setup needs 3.5 ns, the path and the register's setup to fit
within 5.0 ns + ``L`` less 0.3 ns, which the tree itself helps. A rising-edge
capture would need ``L`` below 0.35 ns, which no tree through the hierarchy can
give.

At the partition's own pins the window is taken as -2.0 to 3.5 ns, because
the top's tree delays ``clk_dem`` by up to 2.4 ns on its way to the partition
pin. The same rule then holds the partition's own insertion below about 2.9 ns,
and 2.4 + 2.9 = 5.3 ns.

Decoder ports
~~~~~~~~~~~~~

The decoders need an output delay of 3.8 ns and 0.3 ns of hold. From the mean
clock arrival at the port registers, 8.474 - 3.8 - 0.255 = 4.42 ns remain for
clock to port, and the earliest change must come 0.35 ns after the edge,
including the hold uncertainty. ``dec_ready`` arrives with an input delay of
3.8 ns at most and 0.5 ns at least, which leaves 4.42 ns to the registers that
it stops.

AHB port
~~~~~~~~

AHB inputs and outputs, ``hresetn`` included, have a delay of 9.3 ns (0.5 ns
minimum) on ``hclk``, because the fabric is across the die. Inside,
16.948 - 9.3 - 0.509 = 7.14 ns remain, 6.80 ns after the late derate.

Placement timing
~~~~~~~~~~~~~~~~

Setup slack after placement (run 5 of the placement flow, commit 3604894) is
taken at slow_1p08V_125C with the 5% derate and the uncertainties above, with
ideal clocks and placement parasitics, in the func mode. No path fails, and
every TNS is 0.

.. list-table::
   :header-rows: 1

   * - Clock
     - ``bdf_group`` WNS (ns)
     - ``bdf_top`` WNS (ns)
   * - ``clk_core``
     - +0.967
     - +0.146
   * - ``clk_dem``
     - +0.719
     - +0.386
   * - ``hclk``
     -
     - +3.542

The top is timed against the partition's placed Liberty view, so its figures
are estimates. The partition's worst ``clk_core`` path is the port B read of a
buffer macro into its DOUT register. The top's worst path runs from the
scheduler's entry registers through the deadline compare into a decoder port.

Clock trees
-----------

Insertion delay is 2.7 ns inside a partition and 2.4 ns from the top's port
to the partition pins, 5.1 ns in all. The ``hclk`` and ``clk_core`` trees are
built to the same insertion target, so their edges stay aligned at the
registers. The top's own ``clk_core`` and ``hclk`` registers are balanced with
the partitions' registers at 5.1 ns. The ``clk_dem`` trunk delivers the clock
to the four partition pins with equal delay. Skew is 0.6 ns within a domain and
0.8 ns across the hierarchy, measured flat. Skew targets count flip-flop clock
pins only, because the macro clocks are tapped early on purpose.

In the partition both trees are built to one insertion target. In scan shift
one clock drives both clock pins, and every path between the domains, chain
links and crossings alike, then sees no difference of latency. The fifth build
had an insertion delay of 1.43 ns on ``clk_core`` and 1.95 ns on ``clk_dem``.
The clock tree stage therefore brings the median arrival of the
``clk_core`` registers to that of the ``clk_dem`` registers with buffers at the
``clk_core`` pin. Medians are used because the clock pin of a falling-edge
register rises half a period later and would pull a mean. In the sixth build
five buffers move the ``clk_core`` registers from 1.46 to 2.10 ns at the
placement estimate. Routed and extracted, at the slow corner without derates,
the trees of the sixth build measure as follows (``measure-clock-bdf_group``).

.. list-table::
   :header-rows: 1

   * - Clock
     - Flip-flops
     - Insertion delay (ns)
     - Skew (ns)
   * - ``clk_core``
     - 1,074
     - 1.843 to 2.045
     - 0.201
   * - ``clk_dem``
     - 2,266
     - 1.702 to 2.027
     - 0.325

The SRAM clock pins are hung on their taps before the ``clk_core`` registers
are moved. At the placement estimate the ``B_CLK`` pins tap the ``clk_core``
tree at 1.01 ns against registers at about 2.10 ns, and the ``A_CLK`` pins tap
the ``clk_dem`` tree at 1.21 ns against registers at 2.10 ns. The lead is
therefore about 1.1 ns on port B and 0.9 ns on port A, more than the planned
0.8 ns (estimate). The input paths into the macros give up the larger lead in
setup, and the hold cells that remain on the macro inputs count under macro
pin.

At the top the trunk buffers stand 250 um apart. On a fenced floorplan of
the third placement (run record ``place_bdf_top_3``) the register tree was 16
levels deep at the kit's 100 um spacing, and the registers came out 4.7 to
6.4 ns at the placement estimate, against 4.3 to 5.5 ns at 250 um. After the
tree is built, each subtree whose latest register is earlier than the 95th
percentile of all register arrivals gets ``sg13g2_buf_8`` buffers at its root,
from the port down, in three rounds. A partition's ``clk_core`` pin counts as
a register, with the latency inside taken from the partition's slow view, and
a subtree with only lockup latches below is left alone. At the placement
estimate this brought the registers of that floorplan to 4.87 to 5.48 ns
with 1,115 buffers, and those of the fifth pass's floorplan from 3.67 to
4.72 ns to 4.07 to 4.72 ns with 899 buffers (estimates), with the
partitions' pins at 2.36 ns, 4.39 ns through the hierarchy. No clock repeaters are added after the tree, because on the top's
ECO run they unbalanced it (skew 1.847 ns).

The ``hclk`` tree follows ``clk_core``. Buffers at the ``hclk`` pin bring the
median of its registers to that of the ``clk_core`` registers. The ``clk_dem``
trunk then brings the mean arrival at the four partitions' ``clk_dem`` pins to
the mean arrival at their ``clk_core`` pins, with buffers at the ``clk_dem``
port. The two pins are balanced as equals, because the partition's trees end
at one insertion. The partition's slow view gives a ``max_clock_tree_path`` of
2.016 ns at ``clk_core`` and 1.818 ns at ``clk_dem``, but that is the longest
path to any sink of the model and not the registers' arrival, so no offset is
taken from it.

The top is being rebuilt on its present floorplan and tree. Its routed clock
figures are given in the README's table and in the run records.

Hold budget
-----------

Hold-fixing cells take less than 10% of each level's standard-cell area. At
the routed size of the partition's sixth build (411,477 um2) that is
41,148 um2. The area is reported for each level
by cause, and a cell is counted once, under the first of these causes that one
of its paths has.

.. list-table::
   :header-rows: 1

   * - Cause
     - Paths
   * - crossing
     - between ``hclk`` and ``clk_core``, and between ``clk_dem`` and
       ``clk_core`` where only scan shift, on one clock, checks hold
   * - macro pin
     - into an SRAM input or out of an SRAM output
   * - scan chain
     - along a chain, into a scan data input or to ``scan_out``, or through a
       lockup latch
   * - other
     - every other path

Each hold cell added for the fast corner costs setup on the same path at the
slow corner, and at 56% utilization hold cells compete for room with the
crossbar. The early macro clock serves most of the hold on macro inputs, and
the lockup latches most of the hold between domains on the chains.

In the partition the trees at one insertion and the chains ordered by clock
gate cut the hold cells from 1,891 to 593. The fifth build's figures are those
of the run record ``hold_cells`` (``make hold-report`` at commit 828c209), and
the sixth build's come from the same classifier
(``make -f scripts/measure.mk measure-hold-bdf_group``).

.. list-table::
   :header-rows: 1

   * - Cause
     - Fifth build (cells)
     - Sixth build (cells)
   * - crossing
     - 1,051
     - 0
   * - macro pin
     - 531
     - 493
   * - scan chain
     - 54
     - 10
   * - other
     - 255
     - 90
   * - total
     - 1,891, 13,833.0 um2, 3.29%
     - 593, 4,615.8 um2, 1.12%

Counting hold cells
~~~~~~~~~~~~~~~~~~~

The flow's hold repair names each cell that it inserts ``hold`` followed by a
number (``hold6774``), and a cell inserted inside a module has the module's
path ahead of that name (``u_registers/hold8728``). A hold-fixing cell is
therefore an instance whose name after the last ``/`` matches ``hold*``. The
repair inserts ``sg13g2_buf_1`` cells, and in the partition later setup
repair has resized a few of them to ``sg13g2_buf_4``. The standard-cell area
is that of every core cell except fill and decap cells. It includes the hold
cells and leaves out the SRAMs. The partitions are blocks in the top's
database, so the top's count covers its own cells only.

The causes are found on each level's final database at the fast corner, with
propagated clocks and no parasitics, because only the paths matter and not
their slack. The first session reads the functional constraints with
``scan_en`` and ``test_mode`` left free, as the flow's repairs do, so the
chains are timed beside the functional paths. For every hold cell it takes
the worst hold path to each endpoint reached through the cell's output, and
gives each path the first of these causes that fits:

#. crossing, if the path starts and ends on different clocks
#. macro pin, if it starts or ends on an SRAM pin
#. scan chain, if it ends on a scan data input (``SCD``), on a ``scan_out``
   port or on a partition's ``scan_in`` pin, starts at a ``scan_in`` port, or
   starts or ends on a lockup latch
#. other

The cell takes the first cause in this order that one of its paths has.

A cell on no functional hold path is classed in the same way by the worst
setup path to each endpoint, except that crossing is tried after macro pin
and scan chain. Such a cell lies between the ``clk_dem`` and ``clk_core``
trees, on a path that the functional constraints bound with a maximum delay
and exempt from hold, and that scan shift checks on one clock. A chain's hop
between the trees therefore counts as scan chain, and a data path between
the domains as crossing. A cell on no path at all in the first session is
timed again with the scan-shift constraints, in which no path is a crossing,
and a cell on no hold path in either mode counts as other.

``make hold-report`` classifies both levels this way and writes the cells
and area of each cause, each cause's share of the standard-cell area, and the
total against the 10% limit, with the database and commit that they come
from. ``make hold-report-release`` copies that report into the run record
``hold_cells``.

Power grid and IR drop
----------------------

The static IR drop is at most 3% per rail through both levels. The drops of the
two levels add, so the limit is shared as 1.5% in the partition and 1.5% at the
top, that is 18 mV of the 1.20 V typical supply at each level. The
partition's drop is measured from its TopMetal1 supply pins, the top's from
its own supply pins, at the power of the workload run.

Verification
------------

One self-checking testbench serves both levels, and the partition's
configuration names ``dut.u_group0`` as its instance. Its expected results come
from the reference model, which also generates the stimulus. Each run is
selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - back-to-back bursts on all four groups, long ones followed by short
       ones, ``dec_ready`` high; prints ``FIGURE sym_kept_pct`` and
       ``FIGURE dec_stream_pct``, both to be 100
   * - ``backpressure``
     - stops on one port of lengths that are not multiples of 8 while the
       others stream
   * - ``overflow``
     - pending table, segments and buffers exhausted, drops counted
   * - ``reset_dem``, ``reset_core``, ``reset_ahb``
     - each reset alone in mid-traffic at several phases, with an access in
       the first cycle after it ends; the first two also play pulses of
       0.5 to 40 ns between and against clock edges, on idle groups, on
       bursts in their bodies and on the link, and during the SNR code
   * - ``config``
     - configuration changes while a group runs
   * - ``btp_limits``
     - BTP limits with completions on consecutive cycles
   * - ``deadline_wrap``
     - dispatch order across the wrap of a loaded time base
   * - ``regrant``
     - a port granted again right after its last word while another starts
   * - ``detect``
     - false early peak, equal peaks, missed slots, thresholds and pilot
       periods at their limits
   * - ``ahb``
     - register map, ERROR responses and pipelined transfers

``sym_kept_pct`` is the share of offered data symbols that leave the decoder
ports. ``dec_stream_pct`` is the least, over bursts, of words moved per cycle
with ``dec_ready`` high from the first word to the last. Assertions in the RTL
check the 7-cycle dispatch, exactly one grant per bank whenever a requester
asks, no entry granted twice, no terminal over its limit, the single-bit steps
of the Gray count and the link words held while not accepted.

All 12 runs pass on the RTL of commit aac2f30 and take about 14 s together in
Verilator. The ``workload`` run prints ``sym_kept_pct`` 100 and
``dec_stream_pct`` 100. The sign-off coverage check passes at both levels
(lines and branches at 98.6% or more) and runs in CI. The sign-off mutation
check needs 85% of the mutants caught. In ``bdf_group`` the benches catch
26 of 30 together and the top-level bench alone 25 of 30, under the release
bar; in ``bdf_top`` the bench catches 27 of 30. The surviving mutants and the
uncovered branches are listed in the verification record.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit e2b072c. It was first frozen at commit 4e194db,
and of the clock-tree, routing and sign-off runs that followed, one called
for a change. The fourth whole sign-off run of the top missed setup by
2.300 ns at slow. Its worst path ran from the crossbar's read tags beside the
banks, through the OR over the eight banks that forms ``read_data_valid``, into
the row clock gates of a decoder port. At commit e2b072c the crossbar also
gives ``read_data_valid_early``, the same OR one cycle ahead, and each decoder
port registers it as ``data_valid`` for bypass and push (see Design review,
Registered data valid at the decoder ports). The value is the same in every
cycle, so the dispatch timing above is unchanged. The partition's RTL is not
touched. Synthesized at the new freeze, the top has 36,138 cells of its own
and 8,394 flip-flops.

A later change to the RTL needs a reason from a report, a review or a failing
test, and its commit message names that reason. Commit aac2f30 changes the
partition for three faults of a reset of one domain (Resets): a short pulse
reached one side only, a ``clk_dem`` reset could send a complete burst with
SNR code 0, and ``a_gray_step`` failed after a one-cycle clear. The top's RTL
is not touched.

Status
------

The partition is signed off at its outline on the RTL of commit aac2f30.
Its thirteenth build (flow of commit d6d288e) takes the outline of Sizes and
areas, die 1,390.56 x 937.44 um (1,303,567 um2), and builds both trees to one
insertion. Its whole run of the sign-off command passed every check (run
record ``signoff_bdf_group_13``) with setup +0.800 ns and hold +0.074 ns.
After routing it has 415,677 um2 of standard cells (23,176 cells, 681 of
them hold cells, 1.25%) and 301,300 um2 of macros, at a utilization of
56.3% and a die aspect of 1.483. Its trees measure 2.036 ns on ``clk_core``
(skew 0.197 ns) and 2.042 ns on ``clk_dem`` (skew 0.435 ns), by the
project's own measurements. Its release run fails on mutants alone, 25 of
30 by the top-level bench against 26.

The top is not signed off. Its sixth pass (flow of commit ecebc24, on the
floorplan above, the tree of Clock trees with SRAM taps within 800 um and
clock nets routed on Metal4 to TopMetal1) ended its whole sign-off run with
SIGNOFF FAIL (run record ``signoff_bdf_top_6``): setup -1.736 ns at slow on
the request-to-grant path through a bank arbiter, hold -0.518 ns at slow and
-0.438 ns at fast into the crossbar's read-data registers, whose clock comes
up to 1.8 ns after the earliest registers' once routed, 31 routing
violations with 4 shorts, 25 antenna nets, and clock slew at typical over the
limit on 71 pins. drc on the kit's main rules found only the route's three
TopMetal1 spacing items, and IR drop, power, constraints, crossings,
equivalence, the bench, mutants and coverage passed. Its hold cells are
2.71% of its standard-cell area.

Release 1.0 (tag ``v1.0``) went out from the partition's sixth build and
this pass of the top (run record ``release_1_0``), both on the RTL of
commit e2b072c. On the partition of commit aac2f30 the top's twenty-first
pass (run record ``route_bdf_top_21``) is routed, with Metal2 at 0.4 and
TopMetal1 uncut over the bank column in the global route and TopMetal1
tracks of 3.28 um, the layer's width plus spacing, in the detailed route.
Its route ends with 75 violations on eight crossbar nets beside the banks'
edges and 18 antenna nets, and it is not yet through its ECO, repair
stage and sign-off.

The following points are open:

* The top's own logic is 36,138 cells at ``PENDING_DEPTH`` = 16 and the
  present freeze, about 2.4 times the planned 15,000.
* The partition is 18,495 cells, 16% above the 16,000 of the statement of
  work. The planned size above is corrected to the measured one.
* The top die is 2,800 x 3,866.94 um, not the planned 2,800 x 3,560 um, since the partition is taller.
* The top's timing, routing, antenna and clock-tree items above, each a row
  of the pending list with its figure.
