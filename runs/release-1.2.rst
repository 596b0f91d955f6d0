Release 1.2
===========

Release 1.2 hands over the base layout for metal-only changes: 1,368 spare
cells in 72 clusters, the clock trunk of each clock routed under the rule
``clock_trunk``, and the power grid with its new strap offsets. The RTL,
the outline and the limits are those of release 1.1. The block was built by
one ``make signoff`` from a clean checkout and signs off.

Build and commit
----------------

The block was built in one invocation, in a clone whose build folder
started empty::

   git clone REPOSITORY ocb && cd ocb        # at 466e296
   ln -s /var/cache/rel12-build build        # empty folder
   make signoff NUM_CORES=12

The flow ran from 00:32 to 02:57 by the machine's clock, with CI of another
commit pinned to three other cores for its first 27 minutes and nothing else
beside it. ``make`` then ran ``signoff run signoff/ocb.toml`` (56 minutes)
and the project's own checks. The whole ``make signoff`` took 3 hours
43 minutes, and its largest process used 31.1 GB (GNU time).

.. list-table:: Stage run times
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis
     - 2.3
   * - Floorplan, scan replacement, power grid
     - 1.3
   * - Placement with spares, scan stitching
     - 4.6
   * - Clock tree with the trunk rule
     - 8.4
   * - Global route with hold repair and leaf balancing
     - 45.2
   * - Detailed route and extraction
     - 27.2
   * - ECO, with its full detailed route, extraction and reports
     - 42.4
   * - Fill, GDS
     - 2.9
   * - Views at SS and FF, SDC views
     - 10.7
   * - ``signoff run signoff/ocb.toml``, faults included
     - 55.7
   * - The project's seven own checks
     - 21.8

The sign-off run in ``make signoff`` ended::

   PASS  faults       8 of 8 items passed, 1759 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF FAIL ocb (not signed off): 29 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels

``rebuilt`` compares the committed text views with the ones just built. At
466e296 ``views/`` held those of the seventh routed block, a development
build (runs/seventh_route.rst), whose Liberty and SDC views differ from
this block's: the port budgets name other reference pins and the arcs
follow the new tree. The LEF was equal. Every other check passed, and the
project's seven own checks passed on the same database ("0 of 7 failed").
The eighth own check, ``make check-trunk-spacing``, came after 466e296 and
ran on the same database at f32c47e, with its self-test::

   32 rule nets, 47 net and layer pairs, 0 places closer than the rule
   PASS trunk rule spacing

f32c47e commits this block's views (``make views-release``). Between
466e296 and the release commit only ``views/``, ``runs/``, the documents,
``flow/checks.mk`` (a new own check) and ``scripts/trunk_spacing.py``
changed, none of which is an input of a flow stage, so a clean build of the
release commit runs the same stages on the same inputs.

Verdict
-------

The release run is ``signoff run signoff/ocb.toml --release -j 4`` on that
block, with the checkout at f32c47e. It took 72 minutes on four threads,
beside a run of its own with ``--record`` on ten threads, and ended::

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  slack        36 of 36 items passed, 604 s
   PASS  clocks       22 of 22 items passed, 2029 s
   PASS  faults       8 of 8 items passed, 1898 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS ocb: 30 passed; not applicable: lock, frozen, antenna, levels

Nothing stands in ``signoff/pending``. The ``--record`` run on the same
block and checkout also ended in SIGNOFF PASS (29 passed, ``record`` not
applicable) in 60 minutes and renewed ``runs/signoff.csv``. The fault
``base_cell_moved`` is among the eight faults that passed, so the base-layer
check failed on its moved cell in this run.

Figures
-------

From the release run's sign-off and the own checks of ``make signoff``, on
one database.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Release 1.2
     - Release 1.1
   * - Setup slack, func, SS / TT / FF
     - 0
     - +29.8 / +156.8 / +211.8 ps
     - +15.3 / +149.2 / +206.7 ps
   * - Setup slack, shift, SS / TT / FF
     - 0
     - +330.1 / +508.5 / +593.8 ps
     - +334.3 / +518.6 / +618.0 ps
   * - Hold slack, SS / TT / FF, both modes
     - 0
     - +17.2 / +9.1 / +0.009 ps
     - +31.0 / +18.2 / +6.2 ps
   * - TNS, setup and hold, every mode and corner
     - 0
     - 0
     - 0
   * - core_clk insertion at SS, min / max, skew
     - 350 ps, 80 ps
     - 277.8 / 334.9 ps, 57.1 ps
     - 277.3 / 342.8 ps, 65.5 ps
   * - core_clk at FF, min / max, skew
     - 350 ps, 80 ps
     - 187.1 / 232.3 ps, 45.2 ps
     - 187.9 / 235.7 ps, 47.8 ps
   * - io_clk at SS and FF
     - 350 ps, 80 ps
     - 213.2 / 258.4 ps (45.2 ps), 141.1 / 172.1 ps (31.0 ps)
     - 212.5 / 256.1 ps (43.6 ps), 141.3 / 170.2 ps (29.0 ps)
   * - fab_clk at SS and FF
     - 350 ps, 80 ps
     - 295.8 / 304.1 ps (8.3 ps), 190.7 / 203.5 ps (12.8 ps)
     - 300.8 / 324.5 ps (23.7 ps), 193.6 / 224.2 ps (30.6 ps)
   * - Regional gates from the core_clk pin
     - about 20 µm
     - 2.1 to 4.8 µm
     - 2.1 to 4.8 µm
   * - Clock slew at TT
     - 60 ps
     - 51.5 ps worst of 17,140 pins
     - 44.0 ps
   * - core_clk flops behind a regional gate
     - 90%
     - 95.5% (11,382 of 11,916)
     - 95.5%
   * - SLVT share of cells
     - 28%
     - 18.3% (24,247 of 132,587)
     - 18.8%
   * - Static drop, VDD / VSS
     - 3%
     - 1.72% / 1.99% at 138.1 mW (estimate)
     - 2.60% / 2.85% at 137.6 mW (estimate)
   * - DRC, LVS, router markers
     - none
     - pass, pass, 0
     - pass, pass, 0
   * - Trunk rule spacing
     - the rule's
     - 0 places closer, 47 net and layer pairs
     - no rule
   * - Spare cells
     - about 30 µm to each kind
     - 1,368 and 72 tie cells, 180 µm², every placed cell within 29.2 µm
     - none
   * - Placed cells, utilization
     -
     - 132,587, 60.3% with macros
     - 129,947, 59.7%
   * - Timing models against the block's analysis
     - 1% or 0.5 ps
     - pass, 7,198 arcs, 0.86 ps at SS, 0.84 ps at FF
     - pass, 0.86 ps at SS, 0.81 ps at FF

Insertion and skew are from ``make check-clock-report`` (the trunk report,
extracted parasitics, func mode; shift gives the same figures). Each region's
figures at SS (min / max / skew, ps): ingress 303.8 / 334.9 / 31.1, hold
277.8 / 334.1 / 56.2, release 294.8 / 325.5 / 30.7, log 295.5 / 334.3 / 38.8,
ungated 309.3 / 332.9 / 23.5. At FF: ingress 195.2 / 221.7 / 26.6, hold
190.6 / 232.3 / 41.8, release 187.1 / 215.7 / 28.6, log 190.8 / 220.1 /
29.2, ungated 199.1 / 218.3 / 19.1.

The worst hold slack at FF, +0.009 ps, is the path from ``scan_in[0]`` to
the scan input of ``u_ingress/buffer[2][60]``, timed in both modes against
the port's minimum delay of zero at its reference pin. The worst hold
between registers of the block is +7.6 ps (``u_replay_log`` staging into
the log data SRAM), and the worst on io_clk +3.5 ps (``ib_data[6]`` into
the inbound port). The flow's own analysis, with both corners loaded in one
session, read +5.0 ps on core_clk at FF for the same database. Hold at the
top depends on the integrator's driver of each port and has no margin
beyond the 10 ps hold uncertainty.

Static drop: both rails have their worst instance at
``u_fabric_pipe/wire3746`` (107.1, 63.5 µm), in the fabric band, at
12.0 mV on VDD and 13.9 mV on VSS.

Metal-only trial on the release block
-------------------------------------

``make metal-eco ECO_BASE=build/ocb NUM_CORES=2`` ran the trial change of
runs/metal_eco_trial.rst (``eco/trial_invert.tcl``) on this block's
``final.odb``, beside the sign-off run::

   metal eco: inverter is spare_r0c01_inv2_1, 24.7 um from its pins
   metal eco: 294235 cells, every one in its released place, orientation and master
   eco route: 0 DRC markers
   metal eco: 3 nets routed, 133300 other nets keep their wires, 0 other nets differ
   PASS base layers: 15 layers equal in 174 s

The stage's analysis of the trial block reads +29.8 ps of setup and +0.3 ps
of hold over both corners, with both loaded in one session, and the
changed path to ``dv_data[0]`` keeps 491.0 ps. The trial's own sign-off
(``signoff/ocb_trial.toml``) ran on this block afterwards and failed only
where the change shows, with 23 checks passed and the frozen base intact
(runs/metal_eco_trial.rst). The fault
``base_cell_moved`` of the release run fails the base-layer check on a moved
cell, as it must.

Views
-----

``make views`` wrote these from the final database. The text views are
committed in ``views/`` and compared with the built ones by ``rebuilt``.

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - MD5
   * - ``ocb.gds``
     - 182,883,720
     - ``19ff3c830a248ca3f9559af3636c0126``
   * - ``ocb.v``
     - 22,264,952
     - ``22743787841f0239dc609f5c003efe7a``
   * - ``ocb_slow.spef``
     - 217,763,729
     - ``081e5f29844db87624106d9448db9216``
   * - ``ocb_fast.spef``
     - 217,763,729
     - ``2254a25a8240a8c6d69780899ddc4fbd``
   * - ``ocb.lef``
     - 368,735
     - ``98250bb2c20c96d37e7b127f3f4670d4``
   * - ``ocb_slow.lib``
     - 1,992,043
     - ``a66b63546edb0fd236351f34ccdbafcd``
   * - ``ocb_fast.lib``
     - 1,986,556
     - ``bfb1966e42ca33483082c9a8c5ba8f88``
   * - ``ocb_func_slow.sdc``
     - 1,029,935
     - ``24457cebb423742f0e98f90742985a67``
   * - ``ocb_func_fast.sdc``
     - 1,030,097
     - ``cc253b0670799e48bdb8425d5dc759b9``
   * - ``ocb_shift_slow.sdc``
     - 1,047,823
     - ``d1b81549aa4903496f830ed37a4debc2``
   * - ``ocb_shift_fast.sdc``
     - 1,036,737
     - ``4d74797791e1a8bdf429153df6082dbf``

Not checked
-----------

* A second clean build, of f91568b, ended in SIGNOFF PASS and gave the
  same databases and views (runs/clean_rebuild_1.2.rst).
* Figures that rest on the SRAMs' typical-only views are estimates: the
  macros' timing, their power in the drop analysis, and the total power.
* The trunk's coupling is not analysed, since the flow has no crosstalk
  analysis. ``make check-trunk-spacing`` shows that no shape lies closer to
  a trunk net than the rule allows.
* One mutant survives with an argument from reading and a bounded
  counterexample that needs an epoch jump of more than 127 (README,
  runs/mutant_proofs.rst).
