Interface
=========

Omdurman-BDF has two levels. The partition ``bdf_group`` serves one carrier
group and is placed four times (``u_group0`` to ``u_group3``). The top
``bdf_top`` holds the soft buffer, the pending table, the earliest-deadline
scheduler, the burst time plan (BTP) and the AHB-Lite configuration port. This
chapter gives what is seen at the ports and registers of both levels. Internal
structure is in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Use
   * - ``clk_core``
     - 8.474 ns (118 MHz)
     - scheduler, soft buffer, BTP, registers, link, decoder ports
   * - ``hclk``
     - 16.948 ns, rising edges aligned with every second ``clk_core`` edge
     - AHB-Lite slave only
   * - ``clk_dem``
     - 10.0 ns, asynchronous to both
     - symbol path of each partition, up to the write ports of its buffers

.. list-table::
   :header-rows: 1

   * - Reset (active low)
     - Domain
     - Handling
   * - ``rst_core_n``
     - ``clk_core``
     - asserted asynchronously, released after two ``clk_core`` edges by
       ``bdf_reset_sync`` at each level
   * - ``rst_dem_n``
     - ``clk_dem``
     - the same, on ``clk_dem``, inside each partition
   * - ``hresetn``
     - ``hclk``
     - used as the fabric delivers it: asserted asynchronously, released
       synchronously to ``hclk``; resets the AHB slave only

Any reset may be asserted alone. The outcome of each is given under
"Reset of one domain" below. ``clk_core`` may be stopped while
``rst_core_n`` is low, because the assertion reaches every ``clk_core``
register without a clock edge. The release then takes effect two edges after
the clock runs again.

Partition ports
---------------

All ``sym_*`` ports are sampled on ``clk_dem``; all ``bst_*`` and ``cfg_*``
ports are on ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_dem``, ``rst_dem_n``
     - in
     - 1
     - symbol clock and its reset (west edge)
   * - ``sym_valid``
     - in
     - 1
     - a symbol is present this cycle
   * - ``sym_i``, ``sym_q``
     - in
     - 8
     - soft symbol, two's complement
   * - ``sym_slot``
     - in
     - 1
     - with ``sym_valid``: this symbol opens a slot window
   * - ``sym_tag``
     - in
     - 10
     - with ``sym_slot``: burst format in [9:8], terminal in [7:0]
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     - core clock and its reset (east edge)
   * - ``bst_valid``
     - out
     - 1
     - link word valid
   * - ``bst_ready``
     - in
     - 1
     - link word accepted when both are high
   * - ``bst_data``
     - out
     - 32
     - two symbols, four LLRs (see "Link words")
   * - ``bst_first``
     - out
     - 1
     - first word of a burst
   * - ``bst_last``
     - out
     - 1
     - last word of a burst
   * - ``bst_abort``
     - out
     - 1
     - with ``bst_last``: the burst is abandoned, this word carries no data
   * - ``bst_term``
     - out
     - 8
     - terminal, valid with ``bst_first``
   * - ``bst_len``
     - out
     - 11
     - data symbols in the burst (2 to 1,024, even), valid with ``bst_first``
   * - ``bst_snr``
     - out
     - 8
     - SNR code, valid with ``bst_last`` when ``bst_abort`` is low
   * - ``cfg_sel``
     - in
     - 1
     - register access this cycle
   * - ``cfg_write``
     - in
     - 1
     - with ``cfg_sel``: write, else read
   * - ``cfg_addr``
     - in
     - 6
     - register word address
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_rdata``
     - out
     - 32
     - read data, registered: valid in the cycle after a read, zero otherwise
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable; test mode (reset bypass, clock gates open on
       ``scan_en``)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains; ``scan_out`` is tied low in the RTL and driven by the
       stitched chains after layout

A register write takes effect at the ``clk_core`` edge where ``cfg_sel`` and
``cfg_write`` are high. A read returns on ``cfg_rdata`` one cycle after
``cfg_sel`` with ``cfg_write`` low. ``cfg_sel`` may be high in consecutive
cycles. While ``clk_core`` is in reset, accesses are ignored and
``cfg_rdata`` is zero.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``sym_valid``, ``sym_slot``
     - in
     - 4
     - bit g is group g's
   * - ``sym_i``, ``sym_q``
     - in
     - 32
     - bits [8g+7:8g] are group g's
   * - ``sym_tag``
     - in
     - 40
     - bits [10g+9:10g] are group g's
   * - ``dec_valid``, ``dec_ready``
     - out, in
     - 4
     - decoder port p handshake
   * - ``dec_data``
     - out
     - 256
     - bits [64p+63:64p]: port p's word, four symbols (see "Decoder words")
   * - ``dec_first``, ``dec_last``
     - out
     - 4
     - first and last word of a burst
   * - ``dec_term``
     - out
     - 32
     - bits [8p+7:8p]: terminal
   * - ``dec_len``
     - out
     - 44
     - bits [11p+10:11p]: data symbols
   * - ``dec_snr``
     - out
     - 32
     - bits [8p+7:8p]: SNR code
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     -
     - AHB-Lite slave inputs on ``hclk``
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - AHB-Lite slave outputs
   * - ``clk_dem``, ``rst_dem_n``, ``clk_core``, ``rst_core_n``, ``hclk``,
       ``hresetn``
     - in
     - 1
     - clocks and resets
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - scan chains; ``scan_out`` tied low in the RTL

``dec_term``, ``dec_len`` and ``dec_snr`` are valid with ``dec_first`` and are
held until the word with ``dec_last`` has been accepted.

Symbol stream and burst format
------------------------------

A group receives one burst per slot. The symbol with ``sym_slot`` high is
index 0 of the slot. The correlator output for index ``p`` covers symbols
``p-31`` to ``p``; the slot window covers ``p = 0`` to ``window - 1`` of the
burst format selected by ``sym_tag[9:8]``. Only symbols with ``sym_valid``
high are counted.

A burst on air is the 32-symbol unique word (UW) followed by the body. Body
symbol ``n`` (``n = 0`` is the symbol after the last UW symbol) is a pilot when
the format's pilot period ``P`` is not zero and ``n mod P >= P - L``, with
``L`` the pilot length. All other body symbols are data. The burst ends with
its data symbol number ``length`` (the format's data length); no pilot follows
it.

UW symbol ``k`` (``k = 0`` first on air) carries UW bit ``2k`` as the sign of
I and bit ``2k+1`` as the sign of Q (1 is negative). The correlation is
``C = sum over k of x_k * conj(u_k)`` with ``u_k = (+-1) + j(+-1)``, and the
detection metric is ``|C|^2 = Re(C)^2 + Im(C)^2``, computed exactly (31 bits).

Within a window the peak is the first index with the largest metric that is
strictly greater than the group's threshold. A larger metric later in the same
window replaces an earlier candidate and restarts the body from the symbol
after it. The peak is final at the end of the window. A ``sym_slot`` that
arrives while a window is open or a burst body is still being received is
ignored and counted in ``SLOT_MISSED``. The body of a dropped burst counts as
being received. While detection is off (``CTRL[0]`` low), a ``sym_slot`` opens
no window and is not counted.

Descrambling and LLRs
---------------------

The energy-dispersal sequence is generated by a 15-bit register ``r`` loaded
with the ``SEED`` register at the start of each body (and again at each
restart). One step computes ``b = r[14] xor r[13]``, shifts
``r = {r[13:0], b}`` and outputs ``b``. Each body symbol, data or pilot, takes
two steps: the first bit applies to I, the second to Q. A bit of 1 negates the
component. The result is saturated to -127 to +127 and is the LLR. After
descrambling, a pilot symbol nominally has positive I and Q.

SNR code
--------

Over the ``n`` pilot symbols of a burst, with ``I'`` and ``Q'`` the
descrambled values taken before the saturation:

* ``a = sum(I' + Q')`` and ``e = sum(I'^2 + Q'^2)``;
* ``num = a^2`` and ``den = 2 * n * e - a^2``;
* if ``n = 0`` the code is 0; else if ``den = 0`` the code is 255;
* else ``q = floor(num * 256 / den)``, limited to ``2^24 - 1``;
* if ``q = 0`` the code is 0; else with ``m`` the position of the leading one
  of ``q`` and ``f`` the four bits that follow it (zeros shifted in where
  ``m < 4``), the code is ``MSB[m] + FRAC[f]`` limited to 0 to 255.

.. list-table::
   :header-rows: 1

   * - Table
     - Values (index 0 first)
   * - ``MSB[m]``, m = 0 to 23
     - -16, -4, 8, 20, 32, 44, 56, 68, 80, 92, 104, 116, 128, 140, 152, 164,
       176, 188, 200, 212, 224, 237, 249, 261
   * - ``FRAC[f]``, f = 0 to 15
     - 0, 1, 2, 3, 4, 5, 6, 6, 7, 8, 8, 9, 10, 10, 11, 11

The tables are ``80 + round(40 log10(2) (m - 8))`` and
``round(40 log10(1 + f/16))``, rounded half up, so code 80 is 0 dB and a step
is 0.25 dB.

Link words
----------

A link word carries data symbols ``2w`` and ``2w+1`` of the burst:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - [7:0]
     - LLR of I, symbol 2w
   * - [15:8]
     - LLR of Q, symbol 2w
   * - [23:16]
     - LLR of I, symbol 2w+1
   * - [31:24]
     - LLR of Q, symbol 2w+1

A burst of ``length`` symbols is ``length/2`` words. The first word has
``bst_first``, the last ``bst_last``; a one-word burst has both. A burst that
is abandoned after its first word ends with one extra word that has
``bst_last`` and ``bst_abort`` high and no data. Words stay valid and
unchanged until accepted. Bursts leave a partition in the order in which
their peaks became final.

Decoder words
-------------

A decoder word carries link words ``2v`` (bits [31:0]) and ``2v+1`` (bits
[63:32]), so four data symbols. A burst is ``ceil(length/4)`` words; when
``length mod 4 = 2`` the upper half of the last word is zero. A decoder port
moves one word in every ``clk_core`` cycle in which ``dec_ready`` is high,
from the first word of a burst to its last. A word stays valid and unchanged
until it is accepted. At most 7 ``clk_core`` cycles pass from the grant of a
burst to its first word at the port.

Partition registers
-------------------

Word addresses on ``cfg_addr``. Configuration registers are reset by
``rst_core_n`` only.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0
     - [0] enable detection
   * - 0x01
     - ``STATUS``
     - RO
     - 0
     - [0] clk_dem copy of the configuration current; [1] clk_dem in reset;
       [3:2] buffer 1 and 0 held by a burst
   * - 0x02
     - ``UW_LOW``
     - RW
     - 0
     - UW bits [31:0]
   * - 0x03
     - ``UW_HIGH``
     - RW
     - 0
     - UW bits [63:32]
   * - 0x04
     - ``THRESHOLD``
     - RW
     - 0x7FFFFFFF
     - [30:0] detection threshold on ``|C|^2``
   * - 0x05
     - ``SEED``
     - RW
     - 0x7FFF
     - [14:0] descrambler seed
   * - 0x08 + 2f
     - ``FORMAT_LENGTH`` (f = 0 to 3)
     - RW
     - 0
     - [10:0] data length in symbols (even, 2 to 1,024); [26:16] window
       length in symbols (1 to 2,047)
   * - 0x09 + 2f
     - ``FORMAT_PILOT`` (f = 0 to 3)
     - RW
     - 0
     - [7:0] pilot period ``P`` (0: no pilots, else 2 to 255); [15:8] pilot
       length ``L`` (1 to ``P - 1``)
   * - 0x10
     - ``DETECTED``
     - RO
     - 0
     - [15:0] bursts whose peak became final, wrapping
   * - 0x11
     - ``SENT``
     - RO
     - 0
     - [15:0] bursts completed on the link
   * - 0x12
     - ``ABORTED``
     - RO
     - 0
     - [15:0] bursts closed with ``bst_abort``
   * - 0x13
     - ``DROPPED``
     - RO
     - 0
     - [15:0] detected bursts dropped: no free buffer, or a waiting burst
       cleared by a reset
   * - 0x14
     - ``SLOT_MISSED``
     - RO
     - 0
     - [15:0] ``sym_slot`` ignored while a window or a body is in progress
   * - 0x15
     - ``LAST_SNR``
     - RO
     - 0
     - [7:0] SNR code of the last burst sent

Unlisted addresses read zero and ignore writes. Bits outside the listed
fields read zero. Counters are in the ``clk_core`` domain and start from zero
at the release of ``rst_core_n``. Once all traffic has ended,
``DETECTED = SENT + ABORTED + DROPPED`` for the bursts detected since that
release. A burst whose peak became final less than 12 ``clk_dem`` cycles
before ``rst_dem_n`` is asserted may go uncounted.

Configuration copy
~~~~~~~~~~~~~~~~~~

The detection logic uses a ``clk_dem`` copy of ``CTRL``, ``UW_*``,
``THRESHOLD``, ``SEED`` and ``FORMAT_*``. A write to any of them, the release
of ``rst_core_n``, and the end of a ``clk_dem`` reset each start a copy: the
values are frozen in a transfer register and handed over by a
request/acknowledge handshake. The ``clk_dem`` side takes the copy only
between bursts (no window open and no body in progress). Detection is off
until the first copy after a reset of either domain has been taken, so a
group never detects with stale settings after a reset. A write while a copy
is in flight starts another copy once the first is acknowledged. A burst that
is in progress when a write lands completes with the settings that it started
with.

Top registers (AHB)
-------------------

Byte addresses on ``ahb_haddr``. Only 32-bit aligned accesses
(``ahb_hsize = 2``) are supported; any other access, and any address outside
the map, gets an ERROR response. Every access within the map is carried out on
``clk_core`` and inserts at least three wait states, exactly three for a top
register. Group registers take longer, and a BTP access also waits for the
look-ups.

While ``clk_core`` is in reset every access gets an ERROR response, and so does
an access in progress when that reset is asserted before its last cycle
(``ahb_hreadyout`` high). An access that starts while ``clk_core`` is in reset
holds ``ahb_hreadyout`` low for three cycles, the last of which is the first
cycle of the ERROR response.

For the AHB port a ``clk_core`` reset ends at the ``clk_core`` rising edge
where the top's reset synchronizer releases, that is the second rising edge
that samples ``rst_core_n`` high. An access whose address phase is at an
``hclk`` rising edge after that edge is taken. An access whose address phase is
at that edge or before it gets ERROR. The first access after the reset ends is
thus the one whose address phase is at the first ``hclk`` rising edge after the
release, and it takes one more wait state than usual. For example, when
``rst_core_n`` rises just after an ``hclk`` edge, an address phase one ``hclk``
cycle later gets ERROR and one two cycles later is taken.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x42444601
     - identification
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - [0] dispatch enable
   * - 0x0008
     - ``TIME``
     - RW
     - 0
     - [23:0] time base; a write loads it
   * - 0x000C
     - ``STATUS``
     - RO
     -
     - [5:0] pending entries in use; [14:8] free segments
   * - 0x0010
     - ``RECEIVED``
     - RO
     - 0
     - [15:0] bursts stored complete
   * - 0x0014
     - ``DISPATCHED``
     - RO
     - 0
     - [15:0] bursts whose last word left a decoder port
   * - 0x0018
     - ``ABORTED``
     - RO
     - 0
     - [15:0] bursts abandoned on a link, other than rejected ones
   * - 0x001C
     - ``REJECTED``
     - RO
     - 0
     - [15:0] bursts of a terminal not enabled in the BTP, discarded
   * - 0x1000 + 0x100 g + 4 r
     - group g register r
     - as above
     -
     - ``cfg_addr = r`` of ``u_group<g>``
   * - 0x2000 + 4 t
     - BTP entry of terminal t
     - RW
     - undefined
     - [0] enabled; [2:1] concurrent-burst limit minus one; [31:8] deadline
       offset in ``clk_core`` cycles

Bits outside the listed fields read zero. A BTP entry reads back all 32 bits
as written. Software must write the BTP entry of every terminal in use before
its bursts arrive. The macro's content is not reset.

Scheduling
----------

A burst's deadline is the time base at the cycle its first link word is
accepted plus the terminal's deadline offset, modulo ``2^24``. Deadline ``a``
is earlier than ``b`` when ``(a - b) mod 2^24 >= 2^23``. When the deadlines
of the eligible entries do not all lie within one interval of ``2^23``
consecutive values modulo ``2^24``, the order in which they are granted is
free. Among complete, ungranted entries
whose terminal has fewer bursts in the decoders than its limit, the earliest
deadline is granted to a free decoder port, at most one grant per cycle; equal
deadlines go to the lower entry index, and the lowest free port number is used.
The limit of an entry is the one that the BTP gave at the look-up of its
burst. The choice is made from the entries as they stood two cycles earlier
and is checked again in the cycle of the grant. An entry
that becomes eligible is therefore first considered two cycles later, a cycle
whose choice has meanwhile been granted or become ineligible makes no grant,
and while one entry leads, grants come at most once every three cycles. A
burst is in the decoders from its grant until its last word
is accepted at the port; the port is free again in the following cycle. With
no bank waits, ``dec_valid`` of a waiting burst rises at the fifth
``clk_core`` edge after the edge at which the last word on its port was
accepted, and at the seventh after the limit of its terminal is released.
With ``CTRL[0]`` low no burst is granted.

A link receiver holds ``bst_ready`` low at a first word until its BTP look-up,
its pending entry and all its segments (``ceil(length/256)``) are granted.
With the pending table or the segments exhausted the link waits, and bursts
back up into the partition's buffers, where they may be dropped.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - one soft-buffer bank
     - up to eight: four writers, four readers, in one cycle
     - exactly one is granted in the same cycle: a running read stream first,
       then the oldest starting read, then the writers in round robin; the
       others retry next cycle
   * - BTP macro
     - AHB access and link look-ups in one cycle
     - look-ups first, lowest group first; the AHB access waits with wait
       states
   * - segment allocator
     - up to four receivers in one cycle
     - one segment per cycle, round robin over the receivers
   * - pending table
     - allocate, complete, grant, abort and free in one cycle
     - all take effect; allocation uses the lowest free entry; an entry freed
       in a cycle is not allocated in that cycle; allocation and abort of one
       receiver never meet; allocations, and completions, of several
       receivers are taken one per cycle in round robin, and the others wait
   * - decoder ports
     - one grant per cycle
     - lowest free port
   * - group register
     - AHB write while the group runs
     - taken at once by ``clk_core``; the ``clk_dem`` copy follows between
       bursts
   * - time base
     - a write of ``TIME`` in the cycle a first word is accepted
     - that burst's deadline uses the time before the load

Reset of one domain
-------------------

No port accepts a transfer while the logic behind it is in reset:
``bst_ready``, ``bst_valid``, ``dec_valid`` and register access are held low
while ``clk_core`` is in reset, and symbols are ignored while ``clk_dem`` is
in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``rst_dem_n`` alone
     - The partition's ``clk_dem`` side is cleared. A burst on the link is
       closed with ``bst_abort`` and counted in ``ABORTED``; a complete burst
       waiting in the other buffer is counted in ``DROPPED``. Detection resumes
       after the configuration has been copied again.
   * - ``rst_core_n`` alone
     - Everything on ``clk_core`` returns to reset, registers included; the
       partition's ``clk_dem`` side is cleared synchronously, dropping any
       burst in progress, and waits for a new configuration copy. AHB
       accesses get ERROR until the reset ends (see Top registers (AHB)).
   * - ``hresetn`` alone
     - Only the AHB slave is reset. An access that was forwarded to
       ``clk_core`` before the reset still completes there; its answer is
       discarded, and a new access waits for it before it is forwarded.
