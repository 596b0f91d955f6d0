Release 1.0
===========

Release 1.0 hands over the fifth routed block. It is not signed off: the
release run fails on the three items that stand in ``signoff/pending``, and
the hand-off views are those of that block.

Build and commit
----------------

The block was built from a clean clone with an empty build folder::

   git clone REPOSITORY ocb && cd ocb
   ln -s /var/cache/ocb-run5 build
   make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record

The stages up to the detailed route ran at e5d70d0 and the ECO stage and
everything after it at 4a60c4c (runs/fifth_route.rst). Between the two
commits only the ECO's script and settings changed among the inputs of a
flow stage (the testbench, a make target for drop maps and documents changed
too), and none changed after 4a60c4c, so that a clean build of the release
commit runs the same stages on the same inputs. ``make signoff`` took 3 hours 25 minutes of wall time on twelve
threads, without the six minutes of an ECO run that was stopped when its
script changed.

The release run is ``signoff run signoff/ocb.toml --release -j 10`` on that
block, with the checkout at 3169d7e, which adds only documents, the
committed views and the mended model fault to 4a60c4c.

Verdict
-------

The release run took 46 minutes and ended::

   SIGNOFF FAIL ocb (not signed off): 29 passed; failed: slack, clocks;
   not applicable: frozen, antenna, levels

The two failed checks fail only on the items of their pending rows, which
the release bars do not accept as open::

   fail setup/func/SS: -0.000891 ns, u_ingress/open_epoch[1]$_DFF_P_/QN to
     u_hold_bank0/staging_row[5]$_DFFE_PP_/D; 1 of 35256 endpoints miss
   fail hold/func/FF and hold/shift/FF: -0.001902 ns,
     u_replay_log/intake_data[51]$_DFFE_PP_/QN to
     u_free_map/group_count[1]$_DFF_P_/SI; 1 of 35234 endpoints miss
   fail slew/func/TT and slew/shift/TT: 75.167 ps (at most 60),
     u_core_reset_to_io/stage[0]$_DFF_P_/CLK; 3 of 17140 pins over

Every other check passed, ``rebuilt`` (5 of 5 views), ``faults`` (7 of 7)
and ``record`` (24 of 24 figures) among them. The project's six own checks
passed on the same database in the ``make signoff`` run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Fifth routed block
   * - Setup slack, SS, func / shift
     - 0
     - -0.9 ps on 1 endpoint (open) / +328.9 ps
   * - Hold slack, FF, func and shift
     - 0
     - -1.9 ps on 1 endpoint in each mode (open)
   * - core_clk insertion at SS, min / max, skew
     - 350 ps, 80 ps
     - 277.1 / 342.1 ps, 65.0 ps
   * - core_clk at FF, min / max, skew
     - 350 ps, 80 ps
     - 188.2 / 235.2 ps, 47.0 ps
   * - io_clk at SS and FF
     - 350 ps, 80 ps
     - 211.8 / 241.5 ps (29.7 ps), 140.8 / 168.6 ps (27.7 ps)
   * - fab_clk at SS and FF
     - 350 ps, 80 ps
     - 300.6 / 324.3 ps (23.6 ps), 193.5 / 222.8 ps (29.3 ps)
   * - Regional gates from the core_clk pin
     - about 20 µm
     - 2.1 to 4.8 µm
   * - Clock slew at TT
     - 60 ps
     - 75.2 ps on 3 of 17,140 pins (open)
   * - core_clk flops behind a regional gate
     - 90%
     - 95.5%
   * - SLVT share of cells
     - 28%
     - 18.8%
   * - Static drop, VDD / VSS
     - 3%
     - 2.60% / 2.67% at 137.6 mW (estimate)
   * - DRC, LVS, router markers
     - none
     - pass, pass, 0
   * - Placed cells, utilization
     -
     - 129,945, 59.7% with macros
   * - Timing models against the block's analysis
     - 1% or 0.5 ps
     - pass, largest difference 0.87 ps

Views
-----

``make views`` wrote these from the final database. The text views are
committed in ``views/`` by ``make views-release`` and are compared with the
built ones by the ``rebuilt`` check.

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - MD5
   * - ``ocb.gds``
     - 180,154,550
     - ``668f5db4d05b48e1d561e82bf7b8314a``
   * - ``ocb.v``
     - 22,000,940
     - ``ad3559cd56c38288159856e7f6dc7ac7``
   * - ``ocb_slow.spef``
     - 213,873,057
     - ``9d32bc156df54e7c47d564ea53d91766``
   * - ``ocb_fast.spef``
     - 213,873,057
     - ``977f00991a4ffa09fad6164e5b9d6b5a``
   * - ``ocb.lef``
     - 368,735
     - ``98250bb2c20c96d37e7b127f3f4670d4``
   * - ``ocb_slow.lib``
     - 1,993,836
     - ``a35cda06203fe897cb4f4eb6ae28d6c8``
   * - ``ocb_fast.lib``
     - 1,988,623
     - ``373ef440b59997e3b29e76408e613286``
   * - ``ocb_func.sdc``
     - 6,816
     - ``37893e6b248de7086a64aa27194570e6``
   * - ``ocb_shift.sdc``
     - 3,994
     - ``8784826ee748cec9b00cb95c59060b9e``

Open
----

* Setup by 0.9 ps at SS and hold by 1.9 ps at FF, each on one endpoint,
  after three different ECO attempts. The last misses come from clock nets
  whose balance buffers the ECO removed, which its repair saw only as
  placement estimates.
* Clock slew of 75.2 ps at TT on the three flops of the core reset's
  synchronizer into io_clk, 43 µm from their leaf buffer.
* The ECO's detailed route was not run twice, so its repeatability at a
  fixed thread count is shown for its edits only (runs/eco_stage.rst).
* Figures that rest on the SRAMs' typical-only views are estimates.
