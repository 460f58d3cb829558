Release 1.0
===========

Release 1.0 (tag ``v1.0``) hands the block to chip integration from the best
routed database of each level. The partition is signed off; the top is
not. Everything below was run on the builds named here; nothing in this
record was run from a clean checkout.

Databases
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Build
     - Flow commit
     - 6_final.odb (SHA-256, first digits)
     - Sign-off
   * - ``bdf_group``
     - sixth build, at its outline
     - b221ea2 (RTL e2b072c)
     - 5cf1427b16ef
     - SIGNOFF PASS (signoff_bdf_group_6.rst) and the release run's PASS
       (release_bdf_group.rst)
   * - ``bdf_top``
     - sixth pass
     - ecebc24 (RTL e2b072c)
     - d70ffada42b9
     - SIGNOFF FAIL: routing, drc and lvs fail, antenna, slack, clocks and
       electrical open (signoff_bdf_top_6.rst); every miss is a row of
       ``signoff/pending``

Delivered with it
-----------------

- Hand-off views of both levels (GDS, LEF with antenna areas, Liberty per
  mode and corner written with one corner loaded, netlist, SPEF per corner,
  hand-off SDC per mode and corner), read back within 0.052 ns (partition)
  and 0.081 ns (top) of their routed databases: views.rst.
- Hold-fixing cells by cause, both levels under 10%: hold_cells.rst.
- Scan shift on both final netlists (16 of 16 chains, 21,754 flops) and the
  four-state run: pass (signoff_bdf_top_6.rst).
- Integration notes (Integration, in the documents) and the specification's
  Status.

What the release does not have
------------------------------

- ``signoff run --release`` at the top: not run, since the top's whole run
  fails and the release bars allow nothing open.
- ``make signoff`` from a clean checkout: not run for this release. The
  flow files shared by both levels changed after the partition's build
  (global-route estimate fallback, clock layer range and SRAM tap reach, each
  off unless a level asks for it, and the top-only setup round); the
  partition's configuration asks for none of them, so its rebuild is
  expected to give the same database, which was not checked.
- The top's ECO stage: not run on the sixth pass.

Limits of the top's release database, by miss (figures from
signoff_bdf_top_6.rst):

- setup -1.736 ns at slow, the request-to-grant path through a bank arbiter;
- hold -0.518 ns slow to -0.438 ns fast, the crossbar's read-data registers
  clocked late (clk_core skew 1.799 ns, insertion 6.076 ns);
- 31 routing violations, among them 4 shorts (3 in LVS) and 3 TopMetal1
  spacing items;
- 25 antenna nets at sign-off, 274 items in the stricter antenna run;
- clock slew at typical 862 ps on 71 pins; 8 slew, 45 capacitance and 11
  fanout pins over their limits.
