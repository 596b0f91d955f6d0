Release 1.6
===========

Release 1.6 is the RTL freeze of release 1.5 (commit 6e6682c) routed again
with the trunk rule at the minimum width on every layer. The GDS of release
1.5 broke the kit's rule that an M6 or M7 wire may not be an even multiple
of its minimum width (M6.W.3, M7.W.3).

Cause
-----

The trunk rule ``clock_trunk`` gave the trunk nets double width (64 nm) on
M6 and M7. The flow's KLayout deck marks the ends of such wires:

.. code-block:: text

   M7.W.3 : M7 horizontal width may not be an even integer multiple of its minimum width

at (81.040, 75.184) µm among others. The technology LEF lists the legal
widths of M6 and M7 as 32, 160, 288, 416 and 544 nm, but the detailed
router does not enforce that table, and ``signoff``'s drc check runs the
deck on a sample of 10 µm windows of a die of this size, which missed the
trunk's wires. The next legal width, 160 nm, is not usable either, because
a via from the layer below must be exactly as wide as an M6 or M7 wire
(V5.M6.AUX.2, V6.M7.AUX.2).

Fix
---

``trunk_rule_width`` in ``flow/route_settings.tcl`` is 1 on every layer,
and the spacing stays doubled on M4 to M7 (commit b7deaca). Only the stages
from the clock tree on read that file. The build was started empty on a new
machine, so ``make place`` and ``make final views NUM_CORES=12`` ran the
whole flow from a clean checkout of b7deaca.

Up to the global route the reports equal those of release 1.5, since the
clock tree and the global router estimate the trunk without its width. In
the final DEF the 29 trunk nets have 293.8 µm of wire on M6 and 3.3 µm on
M7, now at 32 nm.

.. list-table:: Whole-flow run, flow's own reports (func)
   :header-rows: 1

   * - Stage
     - Release 1.5, second run
     - Release 1.6
   * - Global route, balanced: setup at SS, hold at FF
     - -21.7 ps, -9.3 ps
     - -21.7 ps, -9.3 ps, overflow 0
   * - Detailed route, extracted: setup, hold
     - -15.5 ps, -2.3 ps
     - -14.2 ps, -1.6 ps, 0 markers
   * - Detailed route: core_clk sinks at SS
     - 290.1 to 364.8 ps, skew 74.7 ps
     - 290.1 to 365.0 ps, skew 74.9 ps
   * - ECO stage, extracted after its route: setup at SS
     - +9.8 ps
     - +2.4 ps (``committed_epoch[5]`` to ``u_replay_log`` ``intake_data[306]``), TNS 0
   * - ECO stage: hold at FF
     - +8.1 ps
     - +6.1 ps (``u_hold_bank1`` staging register to its macro), TNS 0
   * - ECO stage: core_clk sinks at SS
     - 284.7 to 342.7 ps, skew 58.0 ps
     - 281.2 to 342.4 ps, skew 61.2 ps
   * - ECO stage: core_clk sinks at FF
     - 186.8 to 231.4 ps, skew 44.6 ps
     - 183.7 to 230.7 ps, skew 47.0 ps
   * - ECO stage: io_clk, fab_clk sinks at SS
     - 254.5 to 307.8 ps, 298.6 to 306.8 ps
     - 254.5 to 306.5 ps, 279.9 to 304.7 ps
   * - ECO stage's detailed route
     - 0 markers
     - 0 markers after 7 passes, 1,433 cells added

The single-width trunk moved the extracted core_clk sinks by 0.2 ps at the
detailed route. The ECO stage's repair then took another path, and setup
at SS ended 7.4 ps below release 1.5's.
