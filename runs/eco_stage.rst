ECO stage on the routed block
=============================

``flow/eco.tcl`` was run by hand on a copy of the first routed run's
database (``route.odb`` and its ``route.spef``, 0 router markers) with the
Makefile's environment, on four threads::

   INPUT_DB=build/eco_dev/route.odb SDC_FILE=constraints/ocb_flow.sdc \
     OUTPUT_DB=build/eco_dev/a/eco.odb REPORTS_DIR=build/eco_dev/a/reports \
     openroad -exit -no_init -threads 4 -log build/eco_dev/a/eco.log flow/eco.tcl

The stage reads the route stage's extraction for each corner, repairs slew
(``repair_design``) and then setup and hold (``repair_timing``), each inside
an incremental global route that reroutes only the nets that the repair
changed. New and resized cells are legalized with every unchanged cell
locked. The detailed router then routes the nets that were left without
wires and keeps all others. The script removes wires only where the router
stops with ``DRT-1231``, and then only on the net of the pin that it names.
The repair worked, the detailed route did not reach a clean block, and the
stage stays out of the chain to the GDS.

Cause of the first ECO's failure
--------------------------------

The first ECO extracted the block in the same session before it repaired and
routed. Extraction rewrites every routed wire. The DEF written from
``route.odb`` after ``extract_parasitics`` had 871,763 lines against 2,878,473
before, with the router's patches gone and the paths reordered. With the
repair of this record on such a block, the detailed router counted 1.6
million markers in its first pass::

   Completing 30% with 1616630 violations.
   elapsed time = 00:04:44, memory = 24715.65 (MB).

The route stage saves its database before it extracts for the same reason.
The ECO stage now reads the route stage's SPEF, which the eco stamp includes,
and extracts only after it has written ``eco.odb``. Its timing before the
repair then equals the route stage's report.

Two further findings shaped the script. On a routed block ``repair_timing``
takes its wire estimates from the global routes, and building a route tree
failed on a net that no repair had touched::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_hold_bank1/_2600_/Y'
   and net 'u_hold_bank1/_1264_' at grid (48735, 99465): found route to 1 pins, expected 10

Setup is therefore repaired by sizing and pin swaps only (``eco_setup_moves``
in ``flow/route_settings.tcl``), and ``repair_design`` works on placement
estimates. The detailed router also assigns tracks to every guide that it
reads, including those of nets that keep their wires. Those nets' guides are
cleared before it runs, which took track assignment from 1.13 million to
15,300 wires.

Repair
------

Both incremental global routes ended without overflow (128 and 1,737 nets
rerouted)::

   [INFO RSZ-0038] Inserted 74 buffers in 65 nets.
   final |  0 | 14 | 0 | 0 | 0 | +0.0% |  6.635 | -10496.8 | 0.0 | 0 | u_hold_bank0/staging_row\[1\]$_DFFE_PP_/D
   final |  0 | 904 | 0 | +0.3% | 5.012 | 0.000 | u_queue_mgr/successor_entry[1][38]$_DFF_P_/SI
   eco: 978 cells added, 16 resized, 0 removed, 1934 nets to route

Detailed route
--------------

The first attempt routed the 1,934 nets with 5,401 markers after the first
pass and 1,741 after the second, and stopped during the third pass, 38
minutes into the stage, on a net that the hold repair had changed::

   [ERROR DRT-1231] Pin u_outbound_fifo/storage\[0\]\[65\]$_DFFE_PP_/SI does not have access point

The script treated that net as described above and started the router again
in the same session.
This second attempt began at 6,988 markers and fell only to 2,830 after ten
passes, most of them shorts on M2 (1,120) and end-of-line keep-outs. It was
stopped after 1 hour 30 minutes of the stage, at 24.5 GB. Pin access alone
takes 12 minutes of each attempt on four threads, and each full pass 10.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed block (route stage's extraction)
     - After the repair (resizer's estimates)
     - After the ECO
   * - Setup WNS, core_clk, SS
     - -33.6 ps (6 endpoints)
     - +6.6 ps
     - not reached
   * - Setup TNS, core_clk, SS
     - -0.13 ns
     - 0
     - not reached
   * - Hold WNS, FF
     - -31.6 ps (276 endpoints)
     - +5.0 ps
     - not reached
   * - Slew misses, Liberty's 320 ps
     - 28 pins
     - 65 nets repaired with a 10% margin
     - not reached
   * - Router markers
     - 0
     - 1,934 nets to route
     - 2,830 when stopped
   * - Cells
     - as routed
     - 978 added, 16 resized
     - not reached
   * - Run time, peak memory
     -
     - about 5 minutes
     - stopped at 1 h 30 min, 24.5 GB

Open and unchecked
------------------

The stage did not write ``eco.odb``, so the final timing, slew, clock and
DRC figures after the ECO, and the repeatability of the stage (two runs at
four threads compared by the checksum of the written DEF), were not
measured. Two causes remain to be separated in the next run. The second
attempt reused the router's state from the first inside one session, and
may have started from its partial routes. The nets that keep their wires
have no guides, which may limit how the router repairs the shorts between
them and the new nets. The hold buffers before scan inputs sit next to
routed cells whose pin access the locked placement does not change, which
is a likely source of the M2 shorts and of the pin without an access point.

Third attempt on the second routed database
-------------------------------------------

The stage was run again on a copy of the second routed run's database
(``route.odb`` and ``route.spef``, 0 router markers), which misses setup by
30.6 ps at SS on 104 core_clk endpoints and hold by 2.4 ps at FF on 14. The
script found the SPEF beside the database, and its timing before the repair
equals the route stage's report::

   slow  setup core_clk worst    -30.6 ps  total    -1037.8 ps  failing 104
   fast  hold  core_clk worst     -2.4 ps  total      -13.4 ps  failing 14

The repair changed far less than on the first database. Both incremental
global routes ended without overflow (295 and 183 nets rerouted), and
legalization moved no cell more than 14.5 um::

   [INFO RSZ-0038] Inserted 171 buffers in 136 nets.
   final |  0 | 27 | 0 | 0 | 0 | +0.0% |  7.983 | -10307.7 | 0.0 | 0 | u_hold_bank0/staging_row\[1\]$_DFFE_PP_/D
   final |  0 | 35 | 0 | +0.0% | 5.026 | 0.000 | u_hold_bank0/staging_data[249]$_DFFE_PP_/SI
   eco: 266 cells added, 50 resized, 0 removed, 590 nets to route

Of the 266 new cells, 171 are the slew buffers of ``repair_design`` and 95
come from the hold repair, whose own summary line (``RSZ-0032``) reads 35.
Two runs of the script gave the same counts up to this point.

The incremental route (``build/eco3/incremental``) was tried first, with the
script unchanged. Pin access took 10 minutes. The markers fell from 2,744
after the first pass to 138, 86 and 26, and then stayed at 24 from the fifth
pass to the eleventh::

   [INFO DRT-0195] Start 10th guides tiles iteration.
       Completing 100% with 24 violations.
   [INFO DRT-0195] Start 11th stubborn tiles iteration.

No pin lost its access point this time. The run was stopped after 46
minutes of the stage, at a router peak of 24.6 GB, so the 24 markers were
never written out and their kind is not known.

The stage now has a choice of detailed route, ``eco_detailed_route`` in
``flow/route_settings.tcl``. With ``incremental`` it routes only the nets
that the repair left without wires, as before. With ``full``, the setting
now in use, it removes the wires of every signal net after the repair and
legalization, keeps the global route's guides (all 128,938 nets had them),
supply nets and special wires, and routes the block again. The full run
(``build/eco3``) repeated the repair exactly and started its detailed route
25 minutes into the stage. Its process then ended during the first pass,
with 7,651 markers halfway through it, and left no database, no timing file
and no log line that gives a cause. It was not run again in time for the
release run, so the full route is as untested as the incremental one is
unconverged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed block (route stage's extraction)
     - After the repair (resizer's estimates)
     - Incremental route
     - Full route
   * - Setup WNS, core_clk, SS
     - -30.6 ps (104 endpoints)
     - +8.0 ps
     - not reached
     - no result
   * - Setup TNS, core_clk, SS
     - -1.04 ns
     - 0
     - not reached
     - no result
   * - Hold WNS, core_clk, FF
     - -2.4 ps (14 endpoints)
     - +5.0 ps
     - not reached
     - no result
   * - Slew misses, Liberty's 320 ps
     - 68 pins
     - 136 nets repaired with a 10% margin
     - not reached
     - no result
   * - Router markers
     - 0
     - 590 nets to route
     - 24 from the fifth pass on, stopped
     - 7,651 halfway through the first pass
   * - Cells
     - as routed
     - 266 added, 50 resized
     - as repaired
     - as repaired
   * - Run time, peak memory
     -
     - 12 minutes, 7.4 GB
     - stopped at 47 min, 24.6 GB
     - first pass at 26 min, 19.8 GB

The first pass of the full route tracked the route stage's own first pass
(7,647 markers halfway there), which the route stage cleared in eight
passes. The timing, slew, clock and DRC figures
after the ECO, its antenna check, and the repeatability of the stage (two
runs at four threads compared by the checksum of the written DEF) were not
measured. The stage keeps ``check_antennas`` alone after the route, so a
full route that leaves an antenna violation is reported and not repaired,
unlike in the route stage.

Fourth attempt: full route on the third routed database
-------------------------------------------------------

The stage was run by hand, on six threads, on a copy of the third routed
run's database (commit 4134987, ``route.odb`` and ``route.spef``, one
router marker), with ``eco_detailed_route`` at ``full`` (commit a5ab2f5).
The repair inserted 109 slew buffers and 181 hold buffers and resized 30
cells, and both incremental global routes ended without overflow::

   [INFO RSZ-0034] Found 103 slew violations.
   [INFO RSZ-0038] Inserted 109 buffers in 102 nets.
   [INFO RSZ-0032] Inserted 181 hold buffers.
   eco: 290 cells added, 30 resized, 0 removed, 583 nets to route
   eco: wires of 128160 nets removed for a full detailed route, 0 of them without guides

The full detailed route started at 26,534 markers in its first pass and
ended with one, after 46 minutes 30 seconds of routing at a peak of 22.7 GB::

   [INFO DRT-0199]   Number of violations = 1.
   Viol/Layer          M2
   Metal Spacing        1

The marker is the route stage's own: an M2 wire of ``inbound_read_data[140]``
ends 13 nm outside the west edge of the log header macro (x = 239.436 um),
whose M2 obstruction covers the whole macro. The net runs from
(260.5, 29.4) to (239.9, 58.9) um around the macro's south-west corner.
Neither route moved it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed block (route stage's extraction)
     - After the ECO (the stage's own extraction)
   * - Setup WNS, core_clk, SS
     - -4.3 ps (4 endpoints)
     - -5.2 ps (4 endpoints)
   * - Hold WNS, core_clk, FF
     - -19.6 ps (85 endpoints)
     - +2.0 ps
   * - Hold WNS, io_clk, FF
     - -5.6 ps (1 endpoint)
     - +5.8 ps
   * - Slew misses, Liberty's 320 ps
     - 74 pins
     - 5 pins of one net in ``u_release`` (worst 358 ps)
   * - core_clk at SS, min / max, skew
     - 242.3 / 344.5 ps, 102.2 ps
     - 241.7 / 345.3 ps, 103.6 ps
   * - Router markers
     - 1
     - 1
   * - Cells
     - as routed
     - 290 added, 30 resized

The stage is now the last one before fill, so ``make final`` reads
``eco.odb``. The four setup misses start at ``u_ingress/open_epoch[0]`` and
end at the hold bank staging registers, where the capture clock is 52 ps
earlier than the launch clock; they belong with the skew. The repeatability
of the stage at a pinned thread count was not measured in this attempt. The
sign-off command has not yet read a block that passed through this stage.

Repeatability of the edits
--------------------------

The stage's edits were run twice side by side on the fourth run's routed
database, each at four threads, with the margins of 15 ps for setup and
12 ps for hold. Each run was a copy of ``flow/eco.tcl`` that stops where the
full detailed route begins and writes every cell (name, master, location,
orientation) and every net (wired or not, guide count) to a text file. Both
files have the same checksum (``b5c7df58675c088fb644c08e55481e50``, 11.3 MB),
and both logs end on the same lines::

   eco balance: 22 buffers added, 14 removed
   final |  0 |  87 |  0 |  0 |  2 | +0.0% |  16.314 | ... | u_hold_bank1/staging_data\[69\]$_DFFE_PP_/D
   eco: 963 cells added, 117 resized, 14 removed, 2098 nets to route

The edits took about 20 minutes each. The detailed route that follows them
was not run twice, because two routes of this block do not fit in the
machine's memory beside a flow run, so the repeatability of the routed
result rests on the router's own determinism at a fixed thread count and
is not shown here. With the wider margins the repair reached +16.3 ps of
setup on its estimates, against +5.1 ps with 5 ps. Hold repair at 12 ps
added 789 buffers (963 cells in all, less 152 from the slew repair and 22
balance buffers), most of them on scan paths, against 76 at 5 ps. Its log
counts only the last 135, because its buffer column restarts.
