Eighteenth top pass: the sixteenth rebuilt, then the routed repair stage (signoff-top-18)
=========================================================================================

The build folders of the earlier passes were gone. The partition was built
again and signed off (``signoff_bdf_group_12.rst``), and the top was built
from an empty folder with ``make final-bdf_top`` at commit f810dee, which runs
the route, the ECO's two functional passes and then the new repair stage
(``make fix-bdf_top``, ``flow/eco_fix.tcl``). Every stage up to the second
ECO pass repeated the sixteenth pass exactly: the global route's clock
balance put 554 buffers in the trees and 8 ahead of SRAM clock pins, the
first ECO pass ended at hold -0.045 ns and setup -0.123 ns, and the second
buffered the same six SRAM outputs, resized the same three cells and added
173 hold buffers. Eight threads. The route took 84 minutes and the ECO's
first pass 95, against 44 and 36 for the sixteenth, while two of the
partition's sign-off runs shared the machine.

The repair stage reads the ECO's routed database and its extraction, made in
a session of its own because extraction drops the router's patches. It
upsizes the driver of each pin over its slew or capacitance limit at slow,
legalizes only those cells with every other cell locked, takes the wires of
only the nets on their pins, and routes those nets among the others by an
incremental global route and detailed route. Rounds of diodes follow until
``check_antennas`` reads no net over the ratio.

On the sixteenth pass's database it found the same two misses that sign-off
had reported and fixed both without moving a cell::

    fix: before, functional mode: setup 0.000 ns, hold 0.041 ns (0 endpoints)
    fix: 2 pins over their slew or capacitance limit at slow: {u_bank2.u_macro/A_ADDR[8]} u_crossbar/place30930/X
    fix: u_bank2.u_macro/A_ADDR[8]: driver u_crossbar/_17267_ from sg13g2_nand2_1 to sg13g2_nand2_2
    fix: u_crossbar/place30930/X: driver u_crossbar/place30930 from sg13g2_buf_1 to sg13g2_buf_2
    fix: 0 pins over their slew or capacitance limit at slow:
    fix: 2 cells upsized, 0 moved, 5 nets lose their wires: ...
    [INFO DRT-0199]   Number of violations = 0.
    fix: antenna round 1: 3 nets over the ratio
    [INFO GRT-0015] Inserted 3 diodes.
    [INFO DRT-0199]   Number of violations = 0.
    fix: antenna round 2: 1 nets over the ratio
    [INFO GRT-0015] Inserted 1 diodes.
    fix: antenna round 3: 1 nets over the ratio

The incremental detailed route after the upsizing ended at 0 violations, as
did the one after the first round of diodes. Unlike the third ECO pass of
the seventeenth pass, no wire outside the five nets changed, so no other
SRAM output or path can have moved. Each detailed route of the stage takes
about eight minutes on the top, most of it in pin access.

One net stayed over the ratio after the second round's diode, so a single
diode at its gate is not enough for it; more than one, or a jumper to a
higher layer, is the next step. Not done on this pass: the third round's
route, the final stage, sign-off,
the measurements and the scan simulation had not finished when the work
stopped, so the top's figures in the README stay those of the sixteenth
pass (signoff-top-16), and the electrical and antenna rows stay in
``signoff/pending`` with this pass's flow figures added.
