Fifth routed run, port buffers at their pins and wider ECO margins
==================================================================

A clean clone of e5d70d0, with an empty build folder, ran ``make signoff
NUM_CORES=12 SIGNOFF_FLAGS=--record`` from synthesis. At the ECO stage the
route stage's extraction put core_clk over the insertion limit, so the ECO
was stopped six minutes in, the clone was brought to 4a60c4c (an insertion
ceiling in the ECO's leaf balancing, and the bench change of d7a8f34), and
``make signoff`` was started again. Make reran the ECO stage and everything
after it. The stages before it have the same inputs at both commits.
Without the six minutes of the stopped ECO, ``make signoff`` took 3 hours
25 minutes of wall time: 1 hour 35 minutes to the routed block, and 1 hour
51 minutes from the ECO to the end of the project's own checks.

.. list-table:: Stage times on twelve threads
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis, floorplan, power grid
     - 4.8
   * - Placement
     - 5.0
   * - Clock tree
     - 10.1
   * - Global route with repair and leaf balancing
     - 40.0
   * - Detailed route and extraction
     - 34.9
   * - ECO (edits, full detailed route, extraction)
     - 36.5
   * - Fill, GDS, views of both corners
     - 11.4
   * - ``signoff run``
     - 32.0
   * - The project's own checks
     - 31

Port buffers
------------

The placement stage now puts every port buffer in the free site nearest its
pin before global placement (``port buffers: 2392 placed at their pins``).
After legalization no cell on a port net stood more than 7.0 µm from its
pin, against 111.7 µm (``rp_addr[9]``) in the fourth run, and 177 of 2,423
ports had a cell more than 5 µm away, against 906. The repaired placement
slack was +3.8 ps at SS on estimates, against +6.3 ps. Global routing had no
overflow in any of its passes.

Route stage and the insertion ceiling
-------------------------------------

The route stage's extraction read::

   slow  setup core_clk worst    -21.1 ps  total     -118.9 ps  failing 13
   fast  hold  core_clk worst    -14.8 ps  total      -39.5 ps  failing 6
   fast  hold  fab_clk  worst     -3.9 ps  total       -3.9 ps  failing 1
   core_clk  slow   all        11924     296.5     352.5      56.0

Nine hold region leaves lay 18 to 29 ps after the median leaf (323.4 ps),
and the log leaf ``clkbuf_leaf_9_crossing_log_branch`` had a mean of
335.0 ps but a farthest sink at 349.1 ps. The ECO's window of 18 ps around
the median would have moved the first group and left the second, so the
block would have ended within a few ps of the 350 ps limit. The ECO now
also takes a balance buffer away from every leaf with a sink over 340 ps,
and adds none that would take a leaf over it. It removed 17 buffers::

   eco balance core_clk: leaf clkbuf_leaf_53_hold_clk latest sink 352.5 ps, 1 balance buffers to remove
   eco balance core_clk: leaf clkbuf_leaf_9_crossing_log_branch latest sink 349.1 ps, 1 balance buffers to remove
   eco balance: 44 buffers added, 17 removed

ECO
---

With the margins of 15 ps for setup and 12 ps for hold, the repair reached
+24.0 ps of setup and +12.0 ps of hold on its estimates, with 212 slew
buffers, about 910 hold buffers and 100 resized cells. The full detailed
route ended with no marker. The stage's own extraction then read -0.9 ps of
setup on one endpoint and -1.9 ps of hold on one.

.. list-table:: Before and after the ECO, flow extraction
   :header-rows: 1

   * -
     - Routed block
     - After the ECO
   * - Setup WNS, core_clk, SS
     - -21.1 ps (13 endpoints)
     - -0.9 ps (1 endpoint)
   * - Hold WNS, core_clk, FF
     - -14.8 ps (6 endpoints)
     - -1.9 ps (1 endpoint)
   * - Hold WNS, fab_clk, FF
     - -3.9 ps (1 endpoint)
     - +12.2 ps
   * - core_clk at SS, min / max, skew
     - 296.5 / 352.5 ps, 56.0 ps
     - 277.1 / 342.1 ps, 65.0 ps
   * - core_clk at FF, min / max, skew
     - 188.2 / 239.1 ps, 50.9 ps
     - 188.2 / 235.2 ps, 47.0 ps
   * - Router markers
     - 0
     - 0

Both misses come from the balance buffers that the ECO removed. Their
leaves' input nets were estimated from placement until the full route,
which put them later than the wires that were built. The setup miss runs
from ``u_ingress/open_epoch[1]`` to ``u_hold_bank0/staging_row[5]`` in a
hold region leaf that lost a buffer, and the hold miss is a scan hop from
``u_replay_log/intake_data[51]``, launched by the log leaf that lost one, to
``u_free_map/group_count[1]/SI`` through a hold buffer.

Sign-off
--------

``signoff run signoff/ocb.toml --record`` on the fifth block::

   SIGNOFF FAIL ocb (not signed off): 26 passed; failed: clocks, rebuilt,
   faults; open: slack

   fail setup/func/SS: -0.000891 ns, u_ingress/open_epoch[1]$_DFF_P_/QN to
     u_hold_bank0/staging_row[5]$_DFFE_PP_/D; 1 of 35256 endpoints miss
   fail hold/func/FF: -0.001902 ns, u_replay_log/intake_data[51]$_DFFE_PP_/QN
     to u_free_map/group_count[1]$_DFF_P_/SI; 1 of 35234 endpoints miss
   fail slew/func/TT: 75.167 ps (at most 60), u_core_reset_to_io/stage[0]$_DFF_P_/CLK;
     3 of 17140 pins over
   error model_setup_shifted: the command fails without the fault

The hold miss is the same in the shift mode. The three clock pins over the
slew limit are the core reset's synchronizer into io_clk, which the tree
builder hung on ``clkbuf_leaf_23_io_clk`` 43 µm west of the leaf's other 13
sinks, beyond the cluster diameter of 40 µm. The wire alone sets the slew,
and the ECO's upsizing of that leaf to BUFx16f did not bring it under. The
``rebuilt`` check compared the fourth run's views, and passes on the views
of this block, which are now committed. The model check's fault failed
because its command kept make from building the model reference, which does
not exist yet when sign-off runs inside ``make signoff``. The command now
lets make build it. ``signoff run signoff/ocb.toml --only rebuilt,faults``
on the same block then passed::

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  faults       7 of 7 items passed, 745 s

The static drop is 2.60% on VDD and 2.67% on VSS at 137.6 mW
(``runs/drop_vdd.png``, ``runs/drop_vss.png``, drawn by ``make drop-maps``
at 3% full scale), DRC and LVS pass, and 129,945 cells are placed in a
59.7% utilized core.

The project's checks
--------------------

All six own checks of ``make signoff`` passed on the final database: the
scan shift through all 16 chains, the four-state simulation, the trunk
report, the gated share, the SLVT share and the model check. The trunk
report (slow corner, func mode; the shift mode gives the same figures)::

   clock     region     sinks      min      max    skew    slew
   core_clk  ingress     4403    305.5    341.0    35.6    50.2
   core_clk  hold        1048    277.1    342.1    65.0    40.6
   core_clk  release     4162    296.9    339.5    42.6    34.8
   core_clk  log         1777    302.6    337.1    34.4    37.3
   core_clk  ungated      534    307.7    334.3    26.6    26.4
   core_clk  all        11924    277.1    342.1    65.0    50.2
   io_clk    all         4136    211.8    241.5    29.7    78.0
   fab_clk   all         1088    300.6    324.3    23.6    22.9

At the fast corner core_clk spans 188.2 to 235.2 ps (47.0 ps), io_clk 140.8
to 168.6 ps and fab_clk 193.5 to 222.8 ps. The gates stand 2.1 to 4.8 µm
from the core_clk pin, with their clock at 17.7 ps at SS. The hold region's
early sinks (277.1 ps) are those of the leaves that lost a balance buffer to
the ceiling.

The gated share is 95.5% (11,382 of 11,916 core_clk flops) and the SLVT
share 18.8% (24,438 of 129,945 cells). The model check now passes at both
corners: every one of the 7,198 arcs lies within 1% or 0.5 ps of the
block's own analysis, with the largest difference 0.87 ps at SS::

   output fab_out[17] fab_clk rise          model    403.95  block    404.82    0.87 ps

A patch stage that was tried
----------------------------

A stage after the ECO repaired the two endpoints on the ECO's own
extraction with threshold swaps (4 cells, +8.7 ps of setup on estimates)
and hold buffers (3), and routed the 14 changed nets with an incremental
detailed route. The router still worked over the whole block in each pass,
about 9 minutes a pass on four threads, with 26, then 81 markers after its
first two passes, so it was stopped and the stage was not added to the
flow. A swap of the launching leaf buffer to LVT gained only 1.0 ps of the
hold miss.

CI
--

``.ci/run`` on a clean clone of 3169d7e with an empty HOME, pinned to three
cores while the release run went on, passed in 28 minutes: "3 passed, 0
failed".

Open and unchecked
------------------

The three misses stand in ``signoff/pending``. Slack has now been missed by
three different attempts (an incremental ECO route, a full route at 5 ps
margins, and a full route at 15 and 12 ps), each time by a few ps on one
to 50 endpoints, so it stays listed with this run's figures. The ECO
stage's edits repeat exactly at a fixed thread count
(``runs/eco_stage.rst``), but two full routes were not compared.
