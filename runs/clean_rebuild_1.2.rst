Clean rebuild of release 1.2
============================

Release 1.2 was built at 466e296, before its views were committed, so the
sign-off run of that build failed ``rebuilt`` alone (runs/release-1.2.rst).
This run rebuilds the commit that records the release, f91568b, in one
invocation from a clean clone, to show that the committed files alone give
the signed-off block and that the flow repeats::

   git clone REPOSITORY ocb && cd ocb        # at f91568b
   ln -s /var/cache/rel13-build build        # empty folder
   make signoff NUM_CORES=12

The specification's limits were present beside the clone, so ``lock``
compared them.

Result
------

::

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  slack        36 of 36 items passed, 372 s
   PASS  clocks       22 of 22 items passed, 1511 s
   PASS  faults       8 of 8 items passed, 1811 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS ocb: 31 passed; not applicable: frozen, antenna, levels

The project's own checks then ended with "0 of 8 failed", and ``make``
ended with status 0. ``record`` held every figure to the row of
runs/signoff.csv that the release run wrote, so the setup, hold, power,
drop and bench figures are those of runs/release-1.2.rst.

Run time
--------

The whole run took 3 hours 40 minutes (06:07 to 09:47 by the machine's
clock), and its largest process used 31.0 GB (GNU time). During the global
route the trial sign-off of runs/metal_eco_trial.rst ran beside it on three
threads, which accounts for the longer global route.

.. list-table:: Stage run times
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis, scan replacement
     - 2.3
   * - Floorplan, power grid
     - 1.2
   * - Placement, scan stitching
     - 4.9
   * - Clock tree
     - 7.9
   * - Global route with hold repair
     - 48.5
   * - Detailed route and extraction
     - 27.0
   * - ECO, with its detailed route, extraction and reports
     - 41.0
   * - Fill, GDS
     - 2.5
   * - Views at SS and FF
     - 10.5
   * - ``signoff run signoff/ocb.toml``, faults included
     - 55.4
   * - The project's eight own checks
     - 19.1

Repeatability
-------------

Each stage's output was set against the same stage of the build of
466e296, which ran at the same thread count on the same inputs:

.. list-table::
   :header-rows: 1

   * - Output
     - Compared
     - Result
   * - synth.v, floorplan.odb, pdn.odb, place.odb, cts.odb
     - MD5
     - identical
   * - grt.odb
     - MD5, then DEF and every net's route guides written from each
     - the files differ in size by 100 bytes, the DEF and the 1,232,983
       guides are identical
   * - route.odb, eco.odb, final.odb
     - MD5
     - identical
   * - route.spef, eco.spef, SS and FF SPEF views
     - diff
     - only the ``*DATE`` line differs
   * - ocb.gds
     - every GDS record, library and structure dates aside
     - identical, 19,036,609 records
   * - netlist, LEF, Liberty at SS and FF, SDC of both modes at each corner
     - MD5 against runs/release-1.2.rst and ``views/``
     - identical
   * - trunk reports at SS and FF in both modes, spare cell report, trunk
       spacing report
     - MD5
     - identical

The GDS comparison was seen to fail on the metal-only trial's GDS, which
it reports with 11,206,567 differing records.

Not checked
-----------

* ``make picture``, ``make drop-maps`` and the other pictures were not
  drawn from this build.
* The run repeats the flow at twelve threads only. Other thread counts
  were not tried.
