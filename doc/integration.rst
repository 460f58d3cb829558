Integration
===========

The chip carries one instance of ``bdf_top``. It sits between the four-group
multi-carrier demodulator, which abuts its west edge, and the four turbo
decoders on its east edge. Its configuration port is an AHB-Lite slave on the
south edge. The block is delivered hardened, with its four ``bdf_group``
partitions and its seventeen SRAMs inside, and with ``PENDING_DEPTH`` fixed at
its default. Inside the block the top integrates the partition in the same
way, four times, so this chapter gives both levels: what the chip must provide
at the block's ports, and what the top provides at each partition's pins.
Ports and registers are given in Interface.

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
to setup and hold on those paths. ``clk_dem`` may have any phase in the
functional mode. In scan shift one tester clock drives all three ports, and
it must reach them with the same arrival (see Scan).

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Insertion delay is 2.7 ns inside a partition and 5.1 ns from the block's port
to every register through the hierarchy. Skew is 0.6 ns within a domain and
0.8 ns across the hierarchy. Skew counts flip-flop clock pins only, because
each SRAM clock pin is tapped ahead of the registers around it on purpose.

The partition's figures below are from its sixth build (flow of commit
b221ea2), routed and extracted, at the slow corner without derates and with an
``sg13g2_buf_4`` driving each clock pin. The SRAM taps are at the placement
estimate. The top's figures are from its sixth pass (flow of commit ecebc24),
routed and extracted, which is not signed off: ``clk_core`` reaches the top's
registers at 4.278 to 6.076 ns (skew 1.799 ns, over the 0.6 ns target, the
latest being the crossbar's read-data registers), ``hclk`` at 4.213 to
4.357 ns (skew 0.145 ns), and ``clk_dem`` reaches the partitions' registers at
up to 4.059 ns through the hierarchy (skew 0.408 ns). An integrator balancing
``hclk`` against ``clk_core`` at the ports should take these as the release
database's figures, not as targets met.

.. list-table::
   :header-rows: 1

   * - Level and pin
     - Sinks
     - Insertion delay (ns)
     - Skew (ns)
   * - ``bdf_group`` ``clk_core``
     - 1,074 flip-flops
     - 1.843 to 2.045
     - 0.201
   * - ``bdf_group`` ``clk_dem``
     - 2,266 flip-flops
     - 1.702 to 2.027
     - 0.325
   * - ``bdf_group`` ``clk_core``
     - ``B_CLK`` of both buffer macros
     - 1.01 (estimate)
     -
   * - ``bdf_group`` ``clk_dem``
     - ``A_CLK`` of both buffer macros
     - 1.21 (estimate)
     -
   * - ``bdf_top`` ``clk_core``
     - top flip-flops, and the partitions' ``clk_core`` pins with the
       latency inside
     - 5.1 through the hierarchy (target)
     - 0.6 within, 0.8 across (targets)
   * - ``bdf_top`` ``hclk``
     - 105 flip-flops of the AHB slave
     - that of ``clk_core``
     - 0.6 (target)
   * - ``bdf_top`` ``clk_dem``
     - the four partitions' ``clk_dem`` pins only
     - that of ``clk_core`` at the same pins
     -

The partition's timing views give a ``max_clock_tree_path`` of 2.016 ns at
``clk_core`` and 1.818 ns at ``clk_dem`` (slow view, sixth build). These are
the longest paths to any sink of the model and not the registers' arrival, so
the next level must not take the difference between them as an offset.

What the next level balances
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition builds its two trees to one insertion, so that its ``clk_core``
and ``clk_dem`` registers are clocked together when one clock drives both
pins. The top must therefore do the following for each partition:

- deliver ``clk_core`` to the partition's pin so that the partition's
  registers, about 2.0 ns behind the pin, meet the top's own ``clk_core``
  registers within the skew across the hierarchy
- deliver ``clk_dem`` to the four partition pins with equal delay, and at the
  same arrival as the same partition's ``clk_core`` pin, because in scan shift
  the chains and the paths between the domains see the whole difference
- keep the ``clk_dem`` delay from the block's port to the partition pin within
  2.4 ns, which the partition's symbol budget assumes (see Port budgets)

In the functional mode ``clk_dem`` and ``clk_core`` are asynchronous, and the
paths between them are bounded inside the partition, so no phase between the
two pins is needed for function. The top brings its ``hclk`` registers to the
arrival of its ``clk_core`` registers with buffers at the ``hclk`` port, and
its partitions' ``clk_dem`` pins to their ``clk_core`` pins with buffers at the
``clk_dem`` port.

The chip must then do the following for the block:

- drive ``clk_core`` and ``hclk`` with aligned rising edges at the ports,
  since the block aligns their registers to each other counting from the ports
- in scan shift, drive the tester clock to ``clk_core``, ``hclk`` and
  ``clk_dem`` with the same arrival at the ports
- clock the decoders and the fabric's AHB registers at the mean arrival of the
  block's own registers, since the decoder and AHB budgets count from it
  (planned 5.1 ns after the port, measured in the README's table)

The symbol budget counts from ``clk_dem`` at the block's port, because the
demodulator abuts and shares the clock at the pin. The skew allowed between
``clk_core`` and ``hclk`` at the ports is the slack left on the paths between
them, hold at the fast corner and setup at the slow corner. It is stated with
the top's sign-off figures.

Resets
------

All three resets are active low. ``rst_core_n`` and ``rst_dem_n`` may be
asserted and released at any time, since they are synchronized inside.
``hresetn`` must be released synchronously to ``hclk``, as the fabric
delivers it, because the block uses it without a synchronizer and takes the
first transfer after its release. Each reset may be asserted alone while the
others run. The port behaviour of each is given in Interface, Reset of one
domain, and the mechanism in Specification, Resets. A pulse of any width
has the full effect on both clock domains of every partition.

The top passes ``rst_core_n`` and ``rst_dem_n`` unchanged to every partition's
pins, and each level synchronizes them itself with ``bdf_reset_sync``. Their
paths are bounded to 8.0 ns without clock latency and have no hold check, at
both levels. With ``test_mode`` high the synchronizers are bypassed and every
reset pin acts directly.

No port accepts a transfer while the logic behind it is in reset.
``bst_ready``, ``bst_valid``, ``dec_valid`` and register access are held low
while ``clk_core`` is in reset, and symbols are ignored while ``clk_dem`` is
in reset.

At power-up all three resets are held until the clocks run, and may then be
released in any order. Software then writes the BTP entry of every terminal in
use, the group registers (``UW_LOW``, ``UW_HIGH``, ``THRESHOLD``, ``SEED``,
``FORMAT_*``, then ``CTRL``), and the top ``CTRL`` to enable dispatch. A write
of ``TIME`` is needed only to place the time base.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What the block does
     - What software must do afterwards
   * - ``rst_dem_n``
     - Every partition's ``clk_dem`` side is cleared, and its ``clk_core``
       side clears its buffers synchronously. The word on the link stays
       until it is accepted, a burst already on the link is closed with
       ``bst_last`` and ``bst_abort``, and every stored burst that has not
       ended is counted as dropped. Each group takes its configuration again
       and then resumes detection.
     - Nothing. Bursts lost to the reset show in the group's ``ABORTED``
       and ``DROPPED`` counters.
   * - ``rst_core_n``
     - Every ``clk_core`` register, counter, pending burst and the time base
       return to reset at both levels, and every partition's ``clk_dem``
       side drops what it holds and waits for a new configuration copy. The
       BTP macro is not reset and keeps its content while the supply is on.
       AHB accesses get ERROR until the reset ends.
     - Write the configuration again, as at power-up.
   * - ``hresetn``
     - Only the AHB slave is reset. An access that had been forwarded still
       completes inside the block (a write takes effect), but its answer is
       discarded, and the next access waits until it has completed.
     - Read back or repeat the access that was in progress, if any.

AHB address map
---------------

The map, the access rules and the ERROR cases are given in Interface, Top
registers (AHB). Only aligned 32-bit accesses are supported. The block decodes
``ahb_haddr[15:0]``, so the chip's decoder selects it with ``ahb_hsel`` over a
64 KB window.

Floorplan and pins
------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Signal layers
     - Pins
   * - ``bdf_group``
     - 1,390.56 x 937.44, 1,303,567 um2
     - 1,381.92 x 922.32, lower left corner at (4.32, 7.56)
     - Metal2 to Metal5
     - Metal3, 0.8 x 0.2 um, west and east edges
   * - ``bdf_top``
     - 2,800 x 3,866.94, 10,827,432 um2
     - 2,791.20 x 3,851.82, lower left corner at (4.32, 7.56)
     - Metal2 to TopMetal1
     - Metal3 on the west and east edges, Metal2 on the south edge

The partition's abstract obstructs Metal1 to TopMetal1 over its whole core,
and its supply pins are TopMetal1 straps. TopMetal2 over a partition is left to
the top's power straps. The block uses every layer up to TopMetal1 for its
signals and TopMetal2 for its power straps, so no chip routing over the block
is planned.

The four partitions are placed in R0, 40 um from the block's west edge, with
channels of 20 um, group 0 northmost (lower left corners at y = 2,900.91,
1,943.47, 986.03 and 28.59 um for groups 0 to 3). The eight soft-buffer banks
form one column east of the stack, centred on its mid-height, with the
decoder ports' logic on both sides of it. The BTP macro and the AHB slave sit
at the south edge. The reasons
are given in Specification, Floorplan.

Pins are listed from north to south on the west and east edges, and from west
to east on the south edge.

.. list-table::
   :header-rows: 1

   * - Level and edge
     - Pins
   * - ``bdf_group`` west
     - ``sym_tag``, ``sym_slot``, ``sym_valid``, then ``clk_dem`` and
       ``rst_dem_n``, then ``sym_i`` and ``sym_q``, then ``scan_in``, over the
       middle 80% of the height
   * - ``bdf_group`` east
     - ``bst_*``, then ``clk_core`` and ``rst_core_n``, then ``cfg_*``, then
       ``scan_out``, ``scan_en`` and ``test_mode``, over the band between the
       two macros
   * - ``bdf_top`` west
     - ``sym_*`` and then ``scan_in[4g+3:4g]`` of group ``g`` over the middle
       80% of its partition's height, ``clk_dem`` and ``rst_dem_n`` at the
       stack's mid-height
   * - ``bdf_top`` east
     - ``dec_*`` of each port beside its FIFO rows, port 0 northmost, from
       y = 1,285 to 2,586 um, with ``clk_core`` and ``rst_core_n`` between
       ports 1 and 2
   * - ``bdf_top`` south
     - ``scan_out``, ``scan_en`` and ``test_mode`` below the stack, then
       ``hclk``, ``hresetn`` and ``ahb_*``

Keep-outs and halos
~~~~~~~~~~~~~~~~~~~

Every macro and partition has a halo of 20 um. No row lies under a macro or
its halo, and placement sees a blockage there too. The 20 um channels between
partitions are therefore free of cells, and no signal crosses the stack in a
channel, since every partition pin faces west or east. At the top the 60 um
gaps between bank pairs are blocked for placement, and a 15 um strip along the
east edge is kept for the decoder port buffers. The SRAMs' grid adds Metal5
straps over each macro with a halo of 2 um.

Port budgets
------------

Budgets are delays outside the level. A budget on the clock at the pin counts
from the clock's edge at the port. Every other budget counts from the mean
clock arrival at the level's own registers, as the constraints compute it
through a procedure of the sign-off tools, and a minimum output delay below
zero is the hold that the receiver needs. Every input is driven by an
``sg13g2_buf_4``, and every output drives 10 fF at the partition and 20 fF at
the top. Uncertainties and derates are those of Specification, Clocks and
modes.

In the functional mode ``scan_en`` and ``test_mode`` are held at 0 by case
analysis.

.. list-table::
   :header-rows: 1

   * - Level and ports
     - Clock
     - Input delay, min and max (ns)
     - Output delay, min and max (ns)
   * - ``bdf_top`` ``sym_*``
     - ``clk_dem`` at the pin
     - 0.4 and 3.5
     -
   * - ``bdf_top`` ``dec_valid``, ``dec_data``, ``dec_first``, ``dec_last``,
       ``dec_term``, ``dec_len``, ``dec_snr``
     - ``clk_core``
     -
     - -0.3 and 3.8
   * - ``bdf_top`` ``dec_ready``
     - ``clk_core``
     - 0.5 and 3.8
     -
   * - ``bdf_top`` ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``,
       ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``,
       ``hresetn``
     - ``hclk``
     - 0.5 and 9.3
     -
   * - ``bdf_top`` ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - ``hclk``
     -
     - 0.5 and 9.3
   * - ``bdf_group`` ``sym_*``
     - ``clk_dem`` at the pin
     - -2.0 and 3.5
     -
   * - ``bdf_group`` ``bst_ready``, ``cfg_sel``, ``cfg_write``,
       ``cfg_addr``, ``cfg_wdata``
     - ``clk_core``
     - 0.1 and 3.4
     -
   * - ``bdf_group`` ``bst_valid``, ``bst_data``, ``bst_first``,
       ``bst_last``, ``bst_abort``, ``bst_term``, ``bst_len``,
       ``bst_snr``, ``cfg_rdata``
     - ``clk_core``
     -
     - -0.1 and 3.4
   * - both levels, ``scan_in``
     - ``clk_dem``
     - 0.1 and 1.0
     -
   * - both levels, ``scan_out``
     - ``clk_core``
     -
     - -0.1 and 1.0
   * - both levels, ``rst_core_n``, ``rst_dem_n``
     - own clock
     - 0, then a maximum delay of 8.0 ns without clock latency, no hold
       check
     -

The partition's symbol window is the block's window of 0.4 to 3.5 ns, moved by
the top's ``clk_dem`` delay to the partition pin, for which 2.4 ns are
allowed. Of the 7.8 ns left in a ``clk_core`` cycle, the link and register
ports give 3.4 ns to the top's side and about 4.4 ns to the partition. The
minimum delays assume a top register clocked at the partition's mean arrival.

In scan shift one clock of 40 ns drives every clock port, ``scan_en`` and
``test_mode`` are held at 1, and every reset is held inactive by case
analysis. The tester's budgets count from the mean arrival of that clock at
the level's registers.

.. list-table::
   :header-rows: 1

   * - Level
     - Inputs, min and max (ns)
     - Outputs, min and max (ns)
   * - ``bdf_top``
     - 1.0 and 10.0, on ``scan_in``, ``sym_*``, ``dec_ready`` and the AHB
       inputs
     - 0.0 and 10.0, on every output
   * - ``bdf_group``
     - 1.0 and 10.0, on ``scan_in``, ``sym_*``, ``bst_ready`` and ``cfg_*``
     - -0.1 and 10.0, on every output

At the top the minimum of 0.0 follows from the tester, which strobes before
the next rising edge. A partition's outputs feed the top's registers on the
same tester clock, so their minimum is the functional one.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, with the SRAM
array supplies (``VDD!``, ``VDDARRAY!``) joined to ``VDD`` and ``VSS!`` to
``VSS`` inside. The chip connects only to the block's TopMetal2 straps. The
static IR drop is held to 3% per rail through both levels. The drops of the
two levels add, so each level takes half of the limit, measured from its own
supply pins with ideal supplies there, at the power of the workload run. The
drop in the chip's grid up to the block's pins is outside that figure.

.. list-table::
   :header-rows: 1

   * - Level
     - Supply pins
     - Grid
     - Share of the limit
     - Drop at sign-off
   * - ``bdf_group``
     - ``VDD`` and ``VSS`` on TopMetal1 straps, 2.2 um wide, over the whole
       height, each net at a pitch of 50.4 um
     - Metal1 rails on the rows, the TopMetal1 straps, and Metal5 straps of
       2.0 um at a 16 um pitch over the SRAMs, which cross their Metal4
       supply pins
     - 1.5% (18 mV)
     - 0.553 mV on ``VSS`` and 0.529 mV on ``VDD`` (0.046% and 0.044%),
       fifth whole sign-off run of the partition
   * - ``bdf_top``
     - ``VDD`` and ``VSS`` on TopMetal2 straps, 4.0 um wide, at a pitch of
       60 um
     - Metal1 rails, TopMetal1 straps as in the partition, the TopMetal2
       straps, and Metal5 straps over the SRAMs. The TopMetal2 straps join
       each partition's TopMetal1 pins where they cross them.
     - 1.5% (18 mV)
     - within 1.5% in the fourth whole sign-off run of the top, whose record
       keeps no figure

Scan
----

The block has sixteen scan chains, from ``scan_in[k]`` to ``scan_out[k]``,
and each partition has four. Every flip-flop is on a chain, and every clock
gate is open while ``scan_en`` is high. Top chain ``k`` enters the block beside
group ``k div 4``, runs through that partition's chain ``k mod 4`` from its
``scan_in`` pin to its ``scan_out`` pin, and continues on the top's
flip-flops.

.. list-table::
   :header-rows: 1

   * - Chain
     - Order
     - Flip-flops
   * - partition chain
     - 7 falling-edge ``clk_dem`` capture flip-flops, about 560 rising-edge
       ``clk_dem`` flip-flops, a lockup latch, about 268 ``clk_core``
       flip-flops, a lockup latch before ``scan_out``
     - 835
   * - top chain
     - one partition chain, a lockup latch at the partition's exit, the
       top's ``clk_core`` flip-flops, a lockup latch, the top's ``hclk``
       flip-flops
     - 1,360 (chains 0 to 9) or 1,359 (chains 10 to 15)

Inside each domain the flip-flops are stitched by location, and those behind
one clock gate follow each other. The partition's lengths are those of its
sixth build, and the top's those of its netlist at the RTL freeze. A lockup
latch (``sg13g2_dllrq_1``) is transparent while the clock of the flip-flop
ahead of it is low, so it holds each bit for half a tester period across a
change of tree.

Shift runs as follows:

#. Hold ``rst_core_n``, ``rst_dem_n`` and ``hresetn`` high, and set
   ``test_mode`` and ``scan_en`` high. The reset synchronizers are then
   bypassed and every clock gate is open.
#. Drive one tester clock of 40 ns (25 MHz) into ``clk_core``, ``hclk`` and
   ``clk_dem`` with the same arrival at the ports.
#. Apply ``scan_in`` 1 to 10 ns after each rising edge of the tester clock,
   and strobe ``scan_out`` before the next rising edge.

The falling-edge flip-flops at the head of every chain take each bit at the
falling edge of the same pulse. A bit applied in pulse ``k`` appears at
``scan_out`` after the rising edge of pulse ``k + N - 1``, for a chain of ``N``
flip-flops, lockup latches not counted. Of the test modes the constraints
time shift only. Capture with ``scan_en`` low and ``test_mode`` high is not a
mode of the constraints and has not been timed, and no test patterns are
delivered.
``make scan-sim`` shifts through every chain of both levels' final netlists
with the kit's cell models.

Not checked by sign-off at the top
----------------------------------

The top's whole sign-off run leaves the following out. Each is covered
elsewhere or left to the chip, as the table gives.

.. list-table::
   :header-rows: 1

   * - Not checked
     - Reason
     - Covered by
   * - the kit's extra DRC rules
     - The top's configuration leaves them out, as a release of over 10,000
       cells does. With them, drc of the top's first whole run had not ended
       after five hours.
     - The kit's main rules, which pass in the fourth whole sign-off run of
       the top.
   * - layer density
     - The flow inserts no metal fill, and the kit's density rules are meant
       for a filled layout. Neither level is checked for density.
     - The chip's fill and its density check.
   * - the inside of the partitions and the SRAMs, in drc and lvs
     - The top reads them as black boxes, whose pins are compared and whose
       metal is checked for spacing and shorts against the top's own.
     - Each partition's own whole run on the same GDS (drc and lvs pass in
       its fifth run). The SRAMs are the kit's.
   * - the antenna ratio of nets into a partition's inputs
     - The partition's abstract that sign-off reads carries no gate area.
     - A diode placed by the flow beside each partition input, and the
       project's stricter antenna run on the GDS, in which no net into a
       partition fails on the fourth top run's build.
   * - timing across the hierarchy
     - Sign-off times the top through the partition's timing views, which
       leave out the paths inside the partition and its on-chip variation.
     - The project's flat run of both levels' netlists and parasitics
       (``measure-flat``), whose figures are in the README's table.

Hand-off views
--------------

``make views`` writes the hand-off views of both levels from each level's
routed database into ``build/handoff/bdf_group/`` and
``build/handoff/bdf_top/``, and then reads them back. ``make
views-manifest`` records what the last run wrote, and from which database,
in the run record Hand-off views. MODE is ``func`` or ``shift`` and CORNER is
``slow``, ``typ`` or ``fast``. ``make signoff`` builds the views of both levels
after their layouts, together with the hold report by cause.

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
clock drives several clock ports. For the model it is split into one clock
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

The partition is signed off on its sixth build, at the outline given here
(run record ``signoff_bdf_group_6``, and the release run). The top is not
signed off: release 1.0 carries its sixth pass, whose misses are listed in
the pending list and in the run record ``signoff_bdf_top_6``. An integrator
should expect, from that database:

- setup misses of up to 1.736 ns at slow inside the top (the
  request-to-grant path through the bank arbiters), and hold misses of up to
  0.518 ns into the crossbar's read-data registers; the port paths meet their
  budgets except output hold at fast (-0.069 ns in the functional mode at
  ``scan_out[15]``, -0.150 ns in scan shift at ``ahb_hrdata``)
- 31 routing violations, among them 4 shorts, and 25 nets over the antenna
  ratio, so the top's GDS is not fit for tape-out as it stands
- clock skew of 1.799 ns at the top's registers, against the 0.6 ns target
- flat timing across the hierarchy failing with these misses

The hand-off views of both levels are written from these databases and read
back within 0.052 ns (partition) and 0.081 ns (top) at every mode and corner.

The block is 2,800 x 3,866.94 um, against a plan of 2,800 x 3,560 um. It is
taller because the partitions came out larger than planned.
