Release 1.1
===========

Release 1.1 hands over the sixth routed block, signed off: the release run
ends in SIGNOFF PASS, and the project's six own checks pass on the same
database.

Build and commit
----------------

The block was built in a clone whose build folder started empty::

   git clone REPOSITORY ocb && cd ocb
   ln -s /var/cache/ocb-run5 build
   make signoff NUM_CORES=12

The stages up to the detailed route ran at e5d70d0 (runs/fifth_route.rst).
The clone was then brought to 3ed2c40, which changes only the ECO stage's
script and settings, and ``make signoff NUM_CORES=12`` reran the ECO stage
and everything after it (runs/sixth_route.rst). No input of a stage before
the ECO changed between e5d70d0 and the release commit, so that a clean
build of the release commit runs the same stages on the same inputs. This
was not shown by one end-to-end run before the release: the first part took
1 hour 35 minutes on twelve threads in the fifth run, and the second 2 hours
4 minutes. One ``make signoff`` of the release commit from a clean checkout
was run after the release and rebuilt the same block (runs/clean_rebuild.rst).

The release run is ``signoff run signoff/ocb.toml --release -j 8`` on that
block, with the checkout at 0a737bc. That commit adds to 3ed2c40
the views of this block, the pictures, documents, the removal of the two
pending rows and the model fault's command, which now removes a model
reference left by an earlier block before it runs.

Verdict
-------

The release run took 56 minutes on eight threads, beside a run of its own
with ``--record`` on six threads, and ended::

   SIGNOFF PASS ocb: 31 passed; not applicable: frozen, antenna, levels

   PASS  rebuilt      5 of 5 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       22 of 22 items passed
   PASS  faults       7 of 7 items passed
   PASS  record       24 of 24 items passed

Nothing stands in ``signoff/pending``. The ``--record`` run on the same
block and checkout also ended in SIGNOFF PASS (30 passed, ``record`` not
applicable) and renewed ``runs/signoff.csv``. The command refuses
``--release`` and ``--record`` in one run. The project's six own checks
passed on the same database in the ``make signoff`` run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Sixth routed block
   * - Setup slack, func, SS / TT / FF
     - 0
     - +15.3 / +149.2 / +206.7 ps
   * - Setup slack, shift, SS / TT / FF
     - 0
     - +334.3 / +518.6 / +618.0 ps
   * - Hold slack, SS / TT / FF, both modes
     - 0
     - +31.0 / +18.2 / +6.2 ps
   * - core_clk insertion at SS, min / max, skew
     - 350 ps, 80 ps
     - 277.3 / 342.8 ps, 65.5 ps
   * - core_clk at FF, min / max, skew
     - 350 ps, 80 ps
     - 187.9 / 235.7 ps, 47.8 ps
   * - io_clk at SS and FF
     - 350 ps, 80 ps
     - 212.5 / 256.1 ps (43.6 ps), 141.3 / 170.2 ps (29.0 ps)
   * - fab_clk at SS and FF
     - 350 ps, 80 ps
     - 300.8 / 324.5 ps (23.7 ps), 193.6 / 224.2 ps (30.6 ps)
   * - Regional gates from the core_clk pin
     - about 20 µm
     - 2.1 to 4.8 µm
   * - Clock slew at TT
     - 60 ps
     - 44.0 ps worst of 17,140 pins
   * - core_clk flops behind a regional gate
     - 90%
     - 95.5% (11,382 of 11,916)
   * - SLVT share of cells
     - 28%
     - 18.8% (24,415 of 129,947)
   * - Static drop, VDD / VSS
     - 3%
     - 2.60% / 2.85% at 137.6 mW (estimate)
   * - DRC, LVS, router markers
     - none
     - pass, pass, 0
   * - Placed cells, utilization
     -
     - 129,947, 59.7% with macros
   * - Timing models against the block's analysis
     - 1% or 0.5 ps
     - pass, largest difference 0.86 ps at SS, 0.81 ps at FF

The trunk report of each region, with the gates' cells and places and the
trunk's layers and lengths, is in runs/sixth_route.rst. The shift mode
gives the same insertion figures as the func mode.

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
     - 180,219,168
     - ``944310c47684695c50d141fdfafb11e9``
   * - ``ocb.v``
     - 22,000,550
     - ``379d7dfcc9823fdb61b08f6079279533``
   * - ``ocb_slow.spef``
     - 213,929,893
     - ``49c95d5dce5d269f27eb6ceb1db9e533``
   * - ``ocb_fast.spef``
     - 213,929,893
     - ``7cc2f2ca2f557e5e3140808cbb731f4d``
   * - ``ocb.lef``
     - 368,735
     - ``98250bb2c20c96d37e7b127f3f4670d4``
   * - ``ocb_slow.lib``
     - 1,993,835
     - ``1ac4c6cc80ef90a4c574152f9c6c5103``
   * - ``ocb_fast.lib``
     - 1,988,614
     - ``9c1754298a0403747a4d018e66536e87``
   * - ``ocb_func.sdc``
     - 6,816
     - ``37893e6b248de7086a64aa27194570e6``
   * - ``ocb_shift.sdc``
     - 3,994
     - ``8784826ee748cec9b00cb95c59060b9e``

Not checked
-----------

* One ``make signoff`` from a clean checkout of the release commit, end to
  end, was not run before the release; the block comes from the two runs
  above. It was run afterwards (runs/clean_rebuild.rst).
* The ECO's detailed route was not run twice before the release. The clean
  rebuild ran it again at the same thread count and gave the same database.
* Figures that rest on the SRAMs' typical-only views are estimates.
* Six mutants survive the bench; the README lists them with the argument
  for each, which is not a proof.
