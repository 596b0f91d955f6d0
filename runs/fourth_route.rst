Fourth routed run, clock leaves balanced at global route and in the ECO
=======================================================================

A clean clone, with an empty build folder, was built in steps as the flow
changed under it. ``make grt NUM_CORES=8`` ran on commit a5ab2f5 up to the
clock stage and on dd584ba from the global-route stage on. ``make route
NUM_CORES=12`` then ran on f087a92, and ``make signoff NUM_CORES=12
SIGNOFF_FLAGS=--record`` on e0e835d, which changed only the ECO stage and
later files. Make reran only the stages whose inputs had changed. Place took
5 minutes after synthesis and floorplan, the clock stage 9, the global-route
stage 49 and the detailed route 35 (peak 20.6 GB).

Global-route stage
------------------

The first try balanced the leaves on the first global route, before any
repair. There the hold region read 332 to 375 ps at SS, because its trunk
was not yet buffered, and ``insert_buffer`` stopped with a floating-point
exception in the legalizer, since nothing had been legalized in the session::

   2# dpl::Opendp::pointOffMacro(dpl::Node const&)
   4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*)
   Floating point exception

Balancing now follows the stage's last hold repair. It added 1,046 buffers
toward the latest leaf of each clock::

   grt balance core_clk: 759 leaves, latest 321.5 ps, target 321.5 ps
   grt balance io_clk: 259 leaves, latest 236.0 ps, target 236.0 ps
   grt balance fab_clk: 68 leaves, latest 337.7 ps, target 332.0 ps

The regions came within 25 to 34 ps of spread, but a few leaves overshot,
so that the core_clk extremes hardly moved. The latest sink belongs to one
log leaf (``clkbuf_leaf_8_crossing_log_branch``, mean 339.8 ps, 21 ps spread
within the leaf), and the earliest to two log leaves near the log data
macros (282.1 ps). Of the 759 core_clk leaf means, 90% lay between 310.9 and
331.8 ps.

.. list-table:: core_clk at SS on global-route parasitics (ps)
   :header-rows: 1

   * - Region
     - Before balancing
     - After balancing and repair
   * - hold
     - 280.9 to 322.1
     - 303.5 to 333.2
   * - ingress
     - 282.3 to 316.7
     - 309.5 to 334.7
   * - log
     - 252.8 to 316.6
     - 282.1 to 349.7
   * - release
     - 268.1 to 308.3
     - 308.9 to 334.3
   * - ungated
     - 287.1 to 322.2
     - 309.7 to 343.8
   * - all, skew
     - 69.4
     - 67.6

A separate stage that moved leaves one buffer at a time, adding or taking
away, was tried after this one and withdrawn. Its first pass took the
ceiling of 332 ps as the core_clk target, because the latest leaf without a
balance buffer in front was the ungated leaf of the enable registers at
332.2 ps, and its incremental global route then stopped on a hold buffer's
net::

   [ERROR GRT-0183] Net net9447: heap underflow during 3D maze routing.

Detailed route
--------------

The route ended with no marker, and extraction moved the latest sink down
rather than up. core_clk skew is within the limit at both corners on the
routed block, before the ECO stage.

.. list-table:: Route stage, extracted (func)
   :header-rows: 1

   * - Figure
     - Third run (4134987)
     - Fourth run
   * - core_clk at SS, min / max, skew
     - 242.3 / 344.5 ps, 102.2 ps
     - 266.8 / 335.7 ps, 68.9 ps
   * - core_clk at FF, skew
     - 80.6 ps
     - 49.2 ps
   * - Setup WNS at SS, core_clk
     - -4.3 ps (4 endpoints)
     - -11.9 ps (96 endpoints)
   * - Hold WNS at FF, core_clk
     - -19.6 ps (85 endpoints)
     - -6.5 ps (4 endpoints)
   * - Router markers
     - 1
     - 0

ECO stage
---------

The stage's first run stopped before any repair, when the balancing had
removed a balance buffer behind the resizer::

   [ERROR EST-0104] inconsistent parasitics state

The moves are now planned first, insertions are made before removals, and
the parasitics are read again afterwards. On this block that gives::

   eco balance core_clk: median leaf 310.6 ps, leaves 267.1 to 330.5 ps
   eco balance io_clk: median leaf 218.2 ps, leaves 203.8 to 237.0 ps
   eco balance fab_clk: median leaf 321.7 ps, leaves 317.3 to 324.7 ps
   eco balance: 22 buffers added, 14 removed
   eco: 3 clock leaf buffers upsized

A third run stopped in ``repair_design`` with EST-0104 again, after the
swaps of the three leaf buffers, which the stage had made behind the
resizer. The swaps now join the balancing moves before the parasitics are
read again. The fourth run repaired 167 slew misses with 152 buffers,
added 250 cells in all, resized 85 and removed 14, and its full detailed
route of 130,523 nets ended with no marker (2 after the sixth pass, 0 after
the seventh).

.. list-table:: ECO stage, on its own extraction (func)
   :header-rows: 1

   * - Figure
     - Routed block
     - After the ECO
   * - core_clk at SS, min / max, skew
     - 266.8 / 335.7 ps, 68.9 ps
     - 292.1 / 329.2 ps, 37.1 ps
   * - core_clk at FF, min / max, skew
     - 176.2 / 225.4 ps, 49.2 ps
     - 189.3 / 225.5 ps, 36.2 ps
   * - io_clk at SS, skew
     -
     - 193.9 / 235.3 ps, 41.4 ps
   * - fab_clk at SS, skew
     -
     - 318.3 / 325.3 ps, 7.0 ps
   * - Setup WNS at SS, core_clk
     - -11.9 ps (96 endpoints)
     - -3.7 ps (50 endpoints)
   * - Hold WNS at FF, core_clk
     - -6.5 ps (4 endpoints)
     - -2.5 ps (1 endpoint)
   * - Router markers
     - 0
     - 0

The remaining setup misses run from ``u_ingress/open_epoch[0]`` to the hold
bank staging registers, as in the third run, and the hold miss from
``gate_rst`` to a replay log staging register. The ECO's repair keeps
5 ps of margin on its estimates, which the balancing moves used up: a
second round of the stage on its own database would take another full
detailed route, about 45 minutes on twelve threads.

Sign-off and the project's checks
---------------------------------

``signoff run signoff/ocb.toml --record`` on the fourth block::

   SIGNOFF FAIL ocb (not signed off): 23 passed; failed: crossings, routing,
   clocks, electrical, faults, record; open: slack

Each of the six failed checks failed only on its pending row, which nothing
fails any more, and the rows are removed. The block is open on slack alone::

   fail setup/func/SS: -0.003733 ns, u_ingress/open_epoch[0]$_DFF_P_/QN to
     u_hold_bank1/staging_data[31]$_DFFE_PP_/D; 50 of 35256 endpoints miss
   fail hold/func/FF: -0.002537 ns, gate_rst$_DFF_P_/QN to
     u_replay_log/staging_data[145]$_DFFE_PP_/SI; 1 of 35234 endpoints miss

Clock slew at TT is 36.2 ps at worst (9 pins over 60 ps in the third run),
the worst signal slew 0.265 ns at SS, the static drop 2.60% on VDD and
2.68% on VSS, the power 136.3 mW, and DRC and LVS pass with no router
marker. The trunk report (``make check-clock-report``, slow corner, func)::

   clock     region     sinks      min      max    skew    slew
   core_clk  ingress     4403    300.0    329.2    29.2    31.0
   core_clk  hold        1048    295.1    328.9    33.8    26.8
   core_clk  release     4162    298.0    328.4    30.4    34.7
   core_clk  log         1777    292.1    319.7    27.6    35.4
   core_clk  ungated      534    300.9    322.9    22.0    30.1
   core_clk  all        11924    292.1    329.2    37.1    35.4
   io_clk    all         4136    193.9    235.3    41.4    41.0
   fab_clk   all         1088    318.3    325.3     7.0    23.5

At the fast corner core_clk spans 189.3 to 225.5 ps (36.2 ps), io_clk 129.9
to 156.4 ps and fab_clk 205.8 to 234.4 ps, and the shift mode gives the same
figures. The gates stand 2.1 to 4.8 µm from the core_clk pin, with their
clock at 17.4 ps. The scan shift through all 16 chains passes.

The gated share is 95.5% (11,382 of 11,916 core_clk flops), the SLVT share
18.8% (24,096 of 128,440 cells), and the four-state simulation passes. The
model check fails: 17 of 7,198 arcs at SS and 105 at FF lie more than 1% or
0.5 ps from the block's own analysis, up to 8.72 ps, all of them
clock-to-output arcs of ports with long wires to their pins, where the
model is early::

   FAIL output dv_data[75] io_clk fall: model 203.88 ps, block 206.01 ps, 2.13 ps apart (limit 2.06)

``make signoff`` from the ECO stage to the end of the own checks took
1 hour 54 minutes on twelve threads.

CI (``.ci/run``) on a clean clone of 509707b with an empty HOME, pinned to
three cores while the ECO ran, passed in 32 minutes: "3 passed, 0 failed".
