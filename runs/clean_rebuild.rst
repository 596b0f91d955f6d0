Clean rebuild of release 1.1
============================

Release 1.1 was built in two invocations of ``make signoff`` in one clone,
the stages up to the detailed route at e5d70d0 and the ECO and everything
after it at 3ed2c40 (runs/fifth_route.rst, runs/sixth_route.rst). This run
rebuilds the release commit in one invocation, to show that the committed
files alone give the signed-off block::

   git clone REPOSITORY ocb && cd ocb        # at 6f82c97
   ln -s /var/cache/ocb-run6 build           # empty folder
   make signoff NUM_CORES=12

Run time
--------

The whole run took 3 hours 43 minutes on twelve threads (08:09 to 11:52 by
the machine's clock), with nothing else running on the machine, and used at
most 30.6 GB of memory (detailed route). ``make`` ended with status 0.

.. list-table:: Stage run times
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis, scan replacement
     - 2.2
   * - Floorplan, power grid
     - 1.2
   * - Placement, scan stitching
     - 3.5
   * - Clock tree
     - 7.9
   * - Global route with hold repair
     - 33.6
   * - Detailed route and extraction
     - 32.5
   * - ECO, with its detailed route, extraction and reports
     - 49.6
   * - Fill, GDS, views at SS and FF
     - 9.3
   * - ``signoff run signoff/ocb.toml``, faults included
     - 61.8
   * - The project's six own checks
     - 21.2

Repeatability
-------------

Each stage's output was set against the same stage in the clone that built
release 1.1, where the flow ran at the same thread count:

.. list-table::
   :header-rows: 1

   * - Output
     - Compared
     - Result
   * - floorplan.odb, pdn.odb, place.odb, cts.odb
     - MD5
     - identical
   * - grt.odb
     - MD5, then DEF and route guides written from each
     - the files differ in 56 bytes, the DEF and the guides are identical
   * - route.odb, eco.odb, final.odb
     - MD5
     - identical
   * - route.spef, eco.spef
     - diff
     - only the ``*DATE`` line differs
   * - final.gds
     - every GDS record, library and structure dates aside
     - identical
   * - views: LEF, Liberty at SS and FF, SDC of both modes
     - against the committed views
     - identical

The ECO stage, detailed route included, thus ran a second time on the same
inputs and gave the same database. ``make picture`` and ``make drop-maps``
on this build drew files identical to runs/route.png, runs/drop_vdd.png and
runs/drop_vss.png.

Sign-off
--------

``signoff run signoff/ocb.toml`` inside ``make signoff``::

   SIGNOFF PASS ocb: 31 passed; not applicable: frozen, antenna, levels

   PASS  rebuilt      5 of 5 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       22 of 22 items passed
   PASS  faults       7 of 7 items passed
   PASS  record       24 of 24 items passed

``rebuilt`` passed because the views that this run wrote equal the
committed ones. Every figure equals the sixth routed run's:

.. list-table:: Worst slack, sign-off command (ps)
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func SS
     - +15.3
     - +31.0
   * - func TT
     - +149.2
     - +18.2
   * - func FF
     - +206.7
     - +6.2
   * - shift SS
     - +334.3
     - +31.0
   * - shift TT
     - +518.6
     - +18.2
   * - shift FF
     - +618.0
     - +6.2

TNS is 0 in every mode and corner. Static drop is 2.60% on VDD (18.2 mV)
and 2.85% on VSS (20.0 mV) at 137.6 mW (estimate, from the SRAM figures).
DRC and LVS pass with no router marker, the worst clock pin slew at TT is
44.0 ps, and 129,947 cells are placed at 59.7% utilization.

The project's checks
--------------------

All six passed (``0 of 6 failed``)::

   PASS scan_shift: all 16 chains shift their pattern through the listed number of flops
   PASS four_state: every control output is 0 or 1 in every cycle after reset
   0 of 4 trunk reports failed
   PASS 11382 of 11916 core_clk flops gated, 95.5%, limit 90%
   PASS SLVT share 18.8%, limit 28%
   0 of 2 corners failed

The model check compared 7,198 arcs at each corner, with a largest
difference of 0.86 ps at SS and 0.81 ps at FF (``fab_out[17]``).

The trunk report from extracted parasitics, func mode (the shift mode gives
the same figures)::

   clock     region     sinks      min      max    skew    slew
   core_clk  ingress     4403    304.7    340.0    35.2    49.0
   core_clk  hold        1048    277.3    342.8    65.5    41.0
   core_clk  release     4162    296.6    337.7    41.1    35.7
   core_clk  log         1777    304.1    336.6    32.5    37.3
   core_clk  ungated      534    307.2    333.7    26.5    25.5
   core_clk  all        11924    277.3    342.8    65.5    49.0
   io_clk    all         4136    212.5    256.1    43.6    36.4
   fab_clk   all         1088    300.8    324.5    23.7    23.0

At the fast corner core_clk spans 187.9 to 235.7 ps (47.8 ps of skew), io_clk
141.3 to 170.2 ps (29.0 ps) and fab_clk 193.6 to 224.2 ps (30.6 ps). The
four gates stand 2.1 to 4.8 µm from the core_clk pin.

Record
------

``make signoff`` ran without ``SIGNOFF_FLAGS=--record``, so
``signoff run signoff/ocb.toml --record -j 12`` ran on the same build
afterwards, in 70 minutes::

   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ocb: 30 passed; not applicable: frozen, antenna, levels, record

It wrote the same ``runs/signoff.csv`` as the record run of release 1.1.

CI
--

``.ci/run`` on a clean clone of 42ce0cc with an empty HOME, pinned to three
cores beside the record run, passed in 34 minutes: "3 passed, 0 failed".

Not run
-------

The release run (``--release``) was not repeated on this build, since its
inputs and the block are those of release 1.1. Only one thread count (12)
was used, so the result is shown to repeat at that count only.
