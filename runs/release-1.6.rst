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

Sign-off record
---------------

``signoff run -j 12 --record --only layout,timing,size signoff/ocb.toml``
on that build passed every check that it ran (SIGNOFF PARTIAL, 15 passed)
and renewed ``runs/signoff.csv``: setup +2.4 ps and hold +6.1 ps over both
modes and corners, 19,350 µm² of cells and 148.5 mW. Setup at SS is
+2.36 ps in func and +223.2 ps in shift, +162.2 ps at TT and +216.7 ps at
FF. Hold is +6.07 ps at FF in both modes, +13.7 ps at TT and +16.0 ps at SS
(``scan_in[0]`` to a scan input of ``u_ingress``). Static IR drop is VDD
1.90% and VSS 2.21% at 148.5 mW (estimate: SRAM power from the
specification's figures), and the worst clock pin slew at TT is 53.4 ps
(``u_clock_ctrl`` ``log_enable`` register).

Width rules over the whole die
------------------------------

``signoff``'s drc check runs the kit's deck on a sample of windows of a die
of this size, so the width rules that the trunk broke were also run by hand
on the whole GDS of the release build. A deck made at run time from the
flow's ``asap7.lydrc`` (its layer setup and its M4 to M7 rules W.1, W.2,
W.3 and W.5, unchanged) was first run on a small GDS with one short M6 and
one short M7 piece of each width, 32 nm and 64 nm. It marked the two 64 nm
pieces under M6.W.3 and M7.W.3 and nothing else. On the release GDS
(212 MB) it ran all 16 rules in 3 minutes and 1.3 GB and found no marker.

The whole deck, run on the 20 µm square around (81.040, 75.184) µm cut out
of the same GDS, found no M6.W.3 or M7.W.3 marker. Its 44 markers are 42 in
classes that stock blocks break too (M5.S.5, M8.S.8, and V4.M5.AUX.2,
V5.M6.AUX.2 and V7.M8.AUX.2, each reported once in a via cell, 36 of them
in the grid's via arrays and two in the signal via ``VIA56``), and two M6.W.5
edges at x = 91.040 µm, where the cut ends an M6 wire 43 nm from its edge.

The deck's metal and via rules (M1 to M9) were started on the whole die
with three threads beside the release run and stopped after 36 minutes, still
in the first M1 spacing rule, to leave the cores to the release run. The
other rules of the kit have not been run on the whole die of release 1.6,
only on ``signoff``'s windows and on the cut-out square above.

Release run
-----------

A first release run, ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--release``
from an empty build in a clean worktree of 17b6d74, was stopped before its
end. The flow and 29 checks of its sign-off run had ended, all passed, but
the faults and record checks and five of the own checks were still running.

The release run was then made again in a clean worktree of c656022, which
differs from 17b6d74 in the README and the run records alone, with an empty
build folder::

   make signoff NUM_CORES=12 SIGNOFF_FLAGS=--release

It rebuilt the whole flow in 5 h 15 min on 12 threads (placement done after
17 min, clock tree 16 min, global route 89 min, detailed route 71 min, ECO
stage 94 min, fill, GDS and views 28 min), and every stage's report equals
the first whole-flow run's above: global route balanced -21.7 ps setup and
-9.3 ps hold with no overflow, detailed route -14.2 ps and -1.6 ps with 0
markers, ECO stage +2.4 ps setup and +6.1 ps hold with 0 markers after 1,433
added cells. ``signoff run -j 12 --release signoff/ocb.toml`` then printed:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 83 s
   PASS  placement    4 of 4 items passed, 95 s
   PASS  structure    7 of 7 items passed, 110 s
   PASS  design       14 of 14 items passed, 122 s
   PASS  grid         7 of 7 items passed, 126 s
   PASS  bench        17 of 17 items passed, 167 s
   PASS  coverage     3 of 3 items passed, 198 s
   PASS  equiv        6 of 6 items passed, 201 s
   PASS  crossings    6 of 6 items passed, 273 s
   PASS  lvs          7 of 7 items passed, 716 s
   PASS  macros       15 of 15 items passed, 855 s
   PASS  power        5 of 5 items passed, 1016 s
   PASS  gatesim      24 of 24 items passed, 1037 s
   PASS  electrical   13 of 13 items passed, 1153 s
   PASS  parasitics   3 of 3 items passed, 1161 s
   PASS  slack        36 of 36 items passed, 1167 s
   PASS  corners      11 of 11 items passed, 1168 s
   PASS  ir           2 of 2 items passed, 1364 s
   PASS  rtl          7 of 7 items passed, 1484 s
   PASS  mutants      2 of 2 items passed, 1543 s
   PASS  drc          3 of 3 items passed, 1586 s
   PASS  routing      5 of 5 items passed, 2027 s
   PASS  exceptions   3 of 3 items passed, 3773 s
   PASS  clocks       22 of 22 items passed, 3773 s
   PASS  constrained  19 of 19 items passed, 3773 s
   PASS  sdc          22 of 22 items passed, 3776 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 3098 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS ocb: 31 passed; not applicable: frozen, antenna, levels

Its report gives the same figures as the sign-off record of the first
whole-flow run in ``runs/signoff.csv``: setup +2.36 ps and hold +6.07 ps
over both modes and corners, 19,349.6 µm² of cells and 148.5 mW. The mutant check left the seven
survivors of release 1.5 (1, 25, 30, 91, 104, 105 and 110), five of which
``make mutant-proofs`` proves equivalent (runs/mutant_proofs.rst).

The own checks were run on the same build twice: by ``make own-checks
NUM_CORES=2`` beside the sign-off run, and by ``make signoff`` after it,
which then exited with status 0.
Both ended in ``0 of 8 failed`` with the same figures, which are those of
the run beside the sign-off run below. The trunk spacing script was also
run by hand on the same DEF, with the same result.

.. code-block:: text

   PASS scan_shift: all 16 chains shift their pattern through the listed number of flops
   PASS four_state: every control output is 0 or 1 in every cycle after reset
   core_clk slow func  latest sink 342.4 ps (release, limit 350), skew across regions 61.2 ps (limit 80), worst leaf slew 58.1 ps: PASS
   io_clk   slow func  latest sink 306.5 ps (ungated, limit 350), skew across regions 52.0 ps (limit 80), worst leaf slew 51.5 ps: PASS
   fab_clk  slow func  latest sink 304.7 ps (ungated, limit 350), skew across regions 24.8 ps (limit 80), worst leaf slew 22.9 ps: PASS
   core_clk fast func  latest sink 230.7 ps (release, limit 350), skew across regions 47.0 ps (limit 80), worst leaf slew 51.6 ps: PASS
   io_clk   fast func  latest sink 202.6 ps (ungated, limit 350), skew across regions 32.5 ps (limit 80), worst leaf slew 42.5 ps: PASS
   fab_clk  fast func  latest sink 204.0 ps (ungated, limit 350), skew across regions 16.0 ps (limit 80), worst leaf slew 16.4 ps: PASS
   0 of 4 trunk reports failed
   PASS 13867 of 14404 core_clk flops gated, 96.3%, limit 90%
   PASS SLVT share 20.5%, limit 28%
   72 clusters, 1368 spares, 0 in use, 150173 other placed cells
   == slow
   compared 7198 arcs of 2425 ports at 5 fF
   largest differences:
     output fab_out[356] fab_clk rise         model    383.04  block    384.07    1.02 ps
   PASS
   == fast
   compared 7198 arcs of 2425 ports at 5 fF
   largest differences:
     output fab_out[356] fab_clk rise         model    238.26  block    239.21    0.95 ps
   PASS
   0 of 2 corners failed
   29 rule nets, 49 net and layer pairs, 0 places closer than the rule
   PASS trunk rule spacing
   0 of 8 failed

The regional gates sit 2.1 to 4.8 µm from the core_clk pin. The shift
mode's clock reports give the same figures as func. The SLVT count takes
151,617 cells, with fill, decap and tap cells left out, where sign-off's
size check counts 151,541. The spare report's largest distance is 29.2 µm,
for ``aoi22`` and ``xor2`` at (238.8, 56.0) µm, against 30 µm.

Trunk rule nets
---------------

A reading of the specification against the layout of this release found
that the trunk rule misses two branches. The clock stage's walk from each
clock pin marks 29 nets:

.. code-block:: text

   core_clk core_clk 5 pins
   core_clk balance_1_clk4137 2 pins
   core_clk release_clk 3 pins
   core_clk log_clk 3 pins

The ingress and hold gates are absent. Their clock pins hang on balance
buffers that the clock stage put inside the gates' hierarchy, and the
walk's pattern of trunk cells takes top-level names only. The clock
stage's database of the release run, read in OpenROAD, gives:

.. code-block:: text

   u_gate_ingress/u_cell CLK <- net u_gate_ingress/balance_3_clk4139 driven by 'u_gate_ingress/balance_34139' rule NULL
   u_gate_hold/u_cell CLK <- net u_gate_hold/balance_4_clk4140 driven by 'u_gate_hold/balance_44140' rule NULL
   u_gate_release/u_cell CLK <- net core_clk driven by '' rule _484f466748560000_p_odb__dbTechNonDefaultRule

``ingress_clk`` (85.0 µm) and ``hold_clk`` (125.2 µm, 67.5 µm of it on M7)
are therefore routed under the default rule, and the trunk spacing check,
which takes its nets from the rule, does not look at them. The mend belongs
in the pattern of trunk cells in the flow's settings. The clock stage was
run once by hand on this release's placed database, in a scratch checkout
whose pattern takes ``(\w+/)?balance_\d+`` in place of ``balance_\d+``:

.. code-block:: text

   trunk rule on 33 nets
   core_clk u_gate_hold/balance_4_clk4140 2 pins
   core_clk u_gate_ingress/balance_3_clk4139 2 pins
   core_clk hold_clk 2 pins
   core_clk ingress_clk 2 pins

The other 29 nets are those of the release. That run was not taken further.
The mend needs a new layout from the clock stage on, which this release does
not have, so it is not in the flow and is listed as open.

Both band crossings run on M5 (64.8 and 65.6 µm routed), where the flow's
settings name M7 and release 1.2 had the log crossing on M7. M5 is legal
there and both carry the rule.
