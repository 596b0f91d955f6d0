Placement repair and the scan enable tree
=========================================

The first complete ``make place`` (commit a8ab187 with the placement stage
split from its reports, eight threads) took 60 minutes, of which about 50 went
into ``repair_design``. A stack sample of the running process showed the
resizer rebuilding one Steiner tree after every buffer that it added::

   pdr::primDijkstra(...)
   stt::SteinerTreeBuilder::makeSteinerTree(...)
   est::EstimateParasitics::updateParasitics()
   rsz::RepairDesign::repairNet(...)
   rsz::Resizer::repairDesign(...)

The only net above 250 sinks is ``scan_en`` behind its port buffer, with
16,698 scan-enable pins. The synchronous resets are already split into many
smaller nets by synthesis. The repaired database read at SS with placement
parasitics::

   slow  setup core_clk worst   -439.4 ps  total -2172624.4 ps  failing 10458
   slow  setup io_clk   worst   -422.6 ps  total  -600192.2 ps  failing 3485
   slow  setup fab_clk  worst   -445.8 ps  total  -339732.6 ps  failing 1088
   fast  hold core_clk worst    -15.1 ps  total    -4146.8 ps  failing 578

The io_clk and fab_clk figures are ``scan_en`` to the SE pins, timed at
1 GHz and 1.2 GHz with a 400 ps input delay. The core_clk figure is the
ingress read pointer through the allocation into the free map's epoch masks.
Global route estimate: no overflow, none in the fabric band.

Two fixes followed. A new stage script, ``flow/fanout_tree.tcl``, builds a
buffer tree by location for every non-clock net above 250 sinks after global
placement (groups of 48, one buffer at each group's centre), so that
``repair_design`` starts from nets of at most 48 sinks. The flow SDC gives
``scan_en`` ten cycles of setup, its shift period, since it changes only in
shift mode. Neither signed-off mode reads that line.

A scratch run of the same placement stages on the same global placement, with
the fanout tree but still with ``scan_en`` at one cycle, on three threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Before
     - With the fanout tree
   * - ``repair_design``
     - about 50 min
     - 81 s (528 buffers added first, in 1 s)
   * - ``repair_timing``
     - about 5 min
     - 402 s
   * - core_clk WNS / TNS after repair
     - -439.4 ps / -2172.6 ns
     - -350.3 ps
   * - all clocks TNS after repair
     - -3112.5 ns
     - -910.0 ns
   * - fab_clk WNS (``scan_en``)
     - -445.8 ps
     - -140.5 ps
   * - io_clk WNS
     - -422.6 ps (``scan_en``)
     - +239.3 ps (``dv_ready``)

The core_clk endpoints under -50 ps in the scratch run, grouped by start and
end register, are led by the ingress read pointer into the free map (1,024
mask bits at -350 ps, the free vector at -309 ps, the epoch slots at -332 ps)
and by the core reset synchronizer into the queue manager's cache and grant
registers (-289 ps). The inbound FIFO's read pointer into the replay log's
staging follows at -180 ps. These are RTL paths, and the RTL is changed for
them next.

Not checked here: hold, which is not meaningful with ideal clocks, and the
scratch run's figures with the ``scan_en`` multicycle, which the next full run
gives.
