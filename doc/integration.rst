Integration
===========

The chip carries one instance of ``bdf_top``. It sits between the four-group
multi-carrier demodulator, which abuts its west edge, and the four turbo
decoders on its east edge. Its configuration port is an AHB-Lite slave on the
south edge. The block is delivered hardened, with its four ``bdf_group``
partitions and its seventeen SRAMs inside, and with ``PENDING_DEPTH`` fixed at
its default. Ports and registers are given in Interface.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Source
     - Frequency
     - Relation
   * - ``clk_core``
     - chip clock network
     - 118 MHz
     - main clock
   * - ``hclk``
     - fabric divider
     - 59 MHz
     - synchronous to ``clk_core``, 1:2, rising edges aligned
   * - ``clk_dem``
     - demodulator
     - 100 MHz
     - asynchronous to both

``hclk`` must be derived from the same source as ``clk_core`` and reach its
port with every rising edge aligned to a ``clk_core`` rising edge at that
port. The block times every path between the two as one ``clk_core`` period
and has no synchronizer between them, so the skew between the two ports adds
to setup and hold on those paths. The allowed skew between the ports will be
stated with the sign-off figures. ``clk_dem`` may have any phase.

Inside the block each clock reaches its registers about 5.1 ns after the port
(planned insertion delay). The symbol budget counts from ``clk_dem`` at the
block's port, because the demodulator abuts and shares the clock at the pin.
The decoder and AHB budgets count from the mean arrival of the clock at the
block's own registers, so the chip's tree must clock the decoders and the
fabric's registers at that arrival.

Resets
------

All three resets are active low. ``rst_core_n`` and ``rst_dem_n`` may be
asserted and released at any time, since they are synchronized inside.
``hresetn`` must be released synchronously to ``hclk``, as the fabric
delivers it, because the block uses it without a synchronizer and takes the
first transfer after its release. Each reset may be asserted alone while the
others run. The outcome of each is given in Interface, Reset of one domain.

At power-up all three resets are held until the clocks run, and may then be
released in any order. Software then writes the BTP entry of every terminal in
use, the group registers (``UW_LOW``, ``UW_HIGH``, ``THRESHOLD``, ``SEED``,
``FORMAT_*``, then ``CTRL``), and the top ``CTRL`` to enable dispatch. A write
of ``TIME`` is needed only to place the time base.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What software must do afterwards
   * - ``rst_dem_n``
     - Nothing. The group takes its configuration again by itself and resumes
       detection. Bursts lost to the reset show in the group's ``ABORTED``
       and ``DROPPED`` counters.
   * - ``rst_core_n``
     - Write the configuration again, as at power-up. Every ``clk_core``
       register, counter, pending burst and the time base return to reset.
       The BTP macro is not reset and keeps its content while the supply is
       on. AHB accesses get ERROR until the reset ends.
   * - ``hresetn``
     - Read back or repeat the access that was in progress, if any. If it had
       been forwarded it still completes inside the block (a write takes
       effect), but its answer is discarded, and the next access waits until
       it has completed.

AHB address map
---------------

The map, the access rules and the ERROR cases are given in Interface, Top
registers (AHB). Only aligned 32-bit accesses are supported. The block decodes
``ahb_haddr[15:0]``, so the chip's decoder selects it with ``ahb_hsel`` over a
64 KB window.

Floorplan and pins
------------------

The block is 2,800 x 3,730.86 um. The four partitions are stacked along its
west edge, group 0 northmost, and each group's symbol pins sit beside its own
partition. The eight soft-buffer banks form one column east of the stack,
centred on its mid-height. The BTP macro and the AHB slave sit at the south
edge, and the decoder ports along the east edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``sym_*`` and ``scan_in[4g+3:4g]`` beside group ``g``, ``clk_dem``,
       ``rst_dem_n``
   * - east
     - ``dec_*``, ``clk_core``, ``rst_core_n``
   * - south
     - ``ahb_*``, ``hclk``, ``hresetn``, ``scan_en``, ``test_mode``,
       ``scan_out``

The symbol inputs are timed against the clock at the pin, valid 0.4 to
3.5 ns after ``clk_dem``, since the demodulator abuts. The decoders must
accept an output delay of 3.8 ns with 0.3 ns of hold, and drive ``dec_ready``
between 0.5 and 3.8 ns after ``clk_core``. AHB inputs and outputs have
9.3 ns, 0.5 ns minimum, on ``hclk``.

The block uses every layer up to TopMetal1 for its signals and TopMetal2 for
its power straps, so no chip routing over the block is planned.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, with the SRAM
array supplies joined to ``VDD`` inside. Its supply pins are its TopMetal2
straps. The partitions' own supply pins are on TopMetal1 and are joined by the
block's TopMetal2 straps, so the chip connects only to TopMetal2. The block's
static IR drop is held to 3% of the supply from its TopMetal2 pins to any cell
(1.5% in the partitions and 1.5% at the top). The drop in the chip's grid up to
those pins is outside that figure.

Scan
----

The block has sixteen scan chains, from ``scan_in[k]`` to ``scan_out[k]``.
Every flip-flop is on a chain, and every clock gate is open while ``scan_en`` is
high. Shift runs at 25 MHz with one tester clock driving ``clk_core``,
``hclk`` and ``clk_dem`` together, ``scan_en`` and ``test_mode`` high, and all
three resets held inactive. With ``test_mode`` high the reset synchronizers are
bypassed, so the reset pins act directly. Lockup latches at each change of
domain keep shift correct across the three trees.

Chain ``k`` passes through 835 flip-flops of one partition and then through
flip-flops of the top. In the netlist stitched so far the chains hold 1,444
(chain 0) or 1,443 flip-flops, and they will shorten to about 1,360 with the
current netlist. ``scan_in`` is applied 1 to 10 ns after the rising edge of the
tester clock and ``scan_out`` is strobed before the next rising edge. Every
chain starts with seven falling-edge flip-flops, so a bit applied in pulse
``k`` appears at ``scan_out`` after the rising edge of pulse ``k + N - 1``, for
a chain of ``N`` flip-flops.

Hand-off views
--------------

``make views`` writes the hand-off views of both levels from each level's
routed database into ``build/handoff/bdf_group/`` and
``build/handoff/bdf_top/``, and then reads them back. ``make
views-manifest`` records what the last run wrote, and from which database,
in the run record Hand-off views. MODE is ``func`` or ``shift`` and CORNER is
``slow``, ``typ`` or ``fast``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``LEVEL.gds``
     - full layout, SRAMs and, at the top, the partitions merged
   * - LEF
     - ``LEVEL.lef``
     - abstract with pins and obstructions, and the antenna areas of each pin
   * - Liberty
     - ``LEVEL_MODE_CORNER.lib``
     - timing model of one mode at one corner
   * - netlist
     - ``LEVEL.v``
     - Verilog netlist of the routed database
   * - SPEF
     - ``LEVEL_CORNER.spef``
     - extracted parasitics of each corner
   * - SDC
     - ``LEVEL.MODE.CORNER.sdc``
     - constraints of one mode, port budgets resolved at one corner

The constraints in ``constraints/`` count the port budgets from the mean
clock arrival at the level's own registers, through a procedure of the
sign-off tools. The hand-off SDC is that SDC as the timer received it at
sign-off, with variables and conditions resolved and every object named.
Each budget becomes a plain delay on its clock that includes the latency of
the reference register at that corner: the late latency for a maximum and
the early one for a minimum, added to an input delay and taken from an
output delay. The file therefore holds for one corner, and it reads in a
plain OpenSTA or OpenROAD session. With the level's netlist and the SPEF of
the same corner, it gives every port the slack that the project's SDC
gives, to within 0.1 ps. Its crossing exceptions name registers inside the
block, so with the timing model they match nothing and draw a warning each.

Each Liberty file is written by ``write_timing_model`` in a session with
one corner loaded, because with several loaded the fast model gets the slow
clock-to-output delays. No input has a driving cell there, since the
driving cell of a clock port would count into every arc. In scan shift one
clock drives several clock ports; for the model it is split into one clock
for each port, because ``write_timing_model`` relates every check to each
port of the capturing clock and gave the symbol inputs setup arcs against
``clk_core`` as well. The model has three limits that a user must allow for:

- It carries no on-chip variation inside the block. With the 5% derates, the
  read-back below finds the views optimistic by up to 0.19 ns at the
  partition's inputs and 0.36 ns at the top's inputs, at slow. Flat timing
  across the hierarchy includes it.
- It sees an ideal edge at its clock ports. The sign-off driver
  (``sg13g2_buf_4``) slows the edge at the top's ``clk_core`` port to
  0.44 ns at slow, which makes the routed tree later and the decoder outputs
  up to 0.11 ns later than the model says.
- Each clock-to-output arc has one value, which serves both setup and hold
  at the next level.

The LEF gives each signal pin the sum of the gate areas of the cell inputs
on its net inside the level (``ANTENNAGATEAREA``), taken from the cells' LEF
and, at the top, from the partition's hand-off LEF, and the diffusion area
of the drivers and antenna diodes on that net (``ANTENNADIFFAREA``). A check
at the next level can then judge the nets into the block. The wires inside
the block are not given as partial metal areas. ``ahb_htrans[0]`` reaches no
cell inside the top and has neither area.

The read-back times each set of views in a session of its own, for each
level, mode and corner. The block's LEF and Liberty stand as one instance
in a wrapper netlist with every pin on a port of the same name, under the
hand-off SDC, and every port's worst setup and hold slack is compared with
the same port's slack in the routed database with its SPEF under the same
SDC. Both sides are timed without derates, since the model carries none
inside the block, and the difference with derates is printed beside. A
difference above 0.15 ns at any port fails. The model's ideal edge and a
driver into the pin's lumped capacitance account for up to 0.11 ns at slow,
while views of a neighbouring corner differ by 0.45 ns or more (the
partition's ``bst_valid`` takes 2.19, 1.37 and 0.91 ns from ``clk_core`` at
slow, typical and fast). Ports under a clock, a case analysis or an
exception (the resets, ``scan_en`` and ``test_mode``) are not compared,
because a timing model carries no exception, nor are unconnected ports. The
read-back also fails where the hand-off SDC moves any port's slack on the
routed database by more than 1 ps from that of the project's SDC. ``make
views-bad`` reads back the partition with a Liberty whose delays are all
0.3 ns slower, and passes only if that read-back fails.

Open items
----------

Sign-off has not been run yet. The insertion delays, the skew allowed between
``clk_core`` and ``hclk`` at the ports, the final chain lengths, the timing of
the views and the IR figures will follow with the first sign-off run, together
with the list of whatever remains open then. The block's height has grown from
the planned 3,560 um to 3,730.86 um because the partitions came out larger
than planned.
