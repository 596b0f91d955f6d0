Metal-only ECO trial on the seventh routed block
================================================

The trial proves the metal-only ECO stage (runs/metal_eco_stage.rst) on a
base whose spares the flow placed before routing. It is not released. The
change, ``eco/trial_invert.tcl``, sends ``dv_data[0]`` out inverted through
a spare inverter between the port buffer and the port::

   insert inverter inv2 {dv_data[0]} {dv_data[0]}

``make metal-eco ECO_BASE=build/ocb NUM_CORES=2`` ran on the seventh
block's ``final.odb`` into ``build/metal_eco/`` in 9 min 46 s:

::

   metal eco: inverter is spare_r0c01_inv2_1, 24.7 um from its pins
   metal eco: 294267 cells, every one in its released place, orientation and master
   metal eco: 3 nets to route: {dv_data[0]} spare_r0c01_tie eco_inverter
   eco route: 0 DRC markers
   metal eco: 133450 other nets keep their wires, 0 other nets differ

The inverter lies 24.7 µm from the port buffer, in the cluster nearest to
it, because the rows beside the pin are full. The path from
``u_device_port/entry_data[0][0]`` to ``dv_data[0]`` gains 36.1 ps at SS and
keeps 490.8 ps of slack. The worst setup and hold slack of the block stay
at +13.0 ps and +2.3 ps on the stage's own extraction.

Base layers
-----------

``make check-base-layers`` compared the seventh block's GDS with the
trial's, flattened and merged, on the 15 layers below the first routing
metal that the cells draw::

   LVT 98/0                242214 shapes flat       0 differing    164 s
   cell boundary 100/0     294262 shapes flat       0 differing    168 s
   PASS base layers: 15 layers equal in 168 s

The same check fails on a GDS in which the hold gate is moved by one site
(fault ``base_cell_moved`` of ``signoff/ocb.toml``), with "FAIL base
layers: well 1/0" and 14 layers differing.

Sign-off of the trial
---------------------

``signoff run signoff/ocb_trial.toml -j 3`` judges the trial block with the
same limits and a ``[frozen]`` table that keeps the ports, the clock tree,
the placement, the base layers, the pins and the outline of the seventh
block. The trial has no RTL patch, so the netlist must differ from the
synthesized one at ``dv_data[0]``, and it does::

   PASS  frozen       7 of 7 items passed, 253 s
   FAIL  equiv        5 of 6 items passed, 390 s
           fail outputs: 1 of 1184 outputs differ from the synthesised netlist: dv_data[0]
   PASS  slack        36 of 36 items passed, 652 s
   FAIL  rtl          4 of 6 items passed, 1507 s
           fail outputs: 1 of 1184 outputs differ from the RTL: dv_data[0]
   FAIL  gatesim      12 of 24 items passed, 1864 s
           fail final/test=workload: ... BENCH FAIL 280.075 ns: dv_ block on
           queue 0 addr 09ec1ae9793 serial 0 out of order, expected block 1

The bench on the synthesized netlist passes, and on the trial netlist every
test fails at the first released block, whose beat 0 carries the block's
serial number in bit 0: the inverted bit turns serial 0 into serial 1. This
is the change showing, and it is the expected outcome of a functional change
with no RTL patch. The rest of the trial's sign-off (placement, routing,
slack, DRC, LVS, the frozen base layers) judges the layout as changed.

Not done: no RTL patch in ``eco/`` carries the trial's change, so the
trial cannot pass equivalence or the bench, and it is not released. The
changed net whose route must leave the 10 µm window around its pins fails
the stage's window check instead of widening the window. A spare flip-flop,
whose clock pin must be moved onto a leaf, has not been tried.

The trial's sign-off took 53 minutes at three threads, beside the seventh
run's own, and ended::

   SIGNOFF FAIL ocb_trial (not signed off): 24 passed; failed: gatesim, equiv, rtl, power, ir, record; not applicable: antenna, rebuilt, levels, faults

``power`` and ``ir`` could not run, because their workload is the bench on
the trial netlist, which fails as above. ``record`` has no row for the trial
in runs/signoff.csv, and none is written for a change that is not released.
``frozen``, ``placement``, ``routing``, ``drc``, ``lvs``, ``slack``,
``clocks`` and the other layout and timing checks passed on the trial.
The ``routing`` check notes that nets with a non-default rule were held to
the LEF's spacing and not to the rule's, so the trunk rule's doubled spacing
is judged by no check.

The same change ran again on the block of release 1.2, with the same spare
inverter, three nets routed, no other net changed and the 15 base layers
equal (runs/release-1.2.rst).

Sign-off of the trial on release 1.2
------------------------------------

``signoff run signoff/ocb_trial.toml -j 3`` then judged that trial against
the release block's ``final.odb`` (clean build of 466e296, checked out at
f32c47e). It took 51 min 39 s at a peak of 13.8 GB, beside a clean build,
and ended as on the seventh block::

   PASS  frozen       7 of 7 items passed, 281 s
   FAIL  equiv        5 of 6 items passed, 458 s
   PASS  slack        36 of 36 items passed, 705 s
   FAIL  rtl          4 of 6 items passed, 1419 s
   PASS  routing      5 of 5 items passed, 1486 s
   FAIL  gatesim      12 of 24 items passed, 1958 s
   PASS  drc          3 of 3 items passed, 2658 s
   SIGNOFF FAIL ocb_trial (not signed off): 23 passed; failed: gatesim, equiv, rtl, power, ir, record; not applicable: lock, antenna, rebuilt, levels, faults

The failures are the change showing, as above: ``dv_data[0]`` differs from
the synthesized netlist and the RTL, every bench test fails at the first
released block, and ``power`` and ``ir`` have no workload. The trial's
setup and hold slack are those of the release block, +29.8 ps and
+0.009 ps. ``lock`` was not applicable because that checkout has no lock
beside it. Compared with the seventh block's trial, it passed one check
fewer for that reason alone.
The trunk rule's spacing is judged since then by ``make check-trunk-spacing``.
