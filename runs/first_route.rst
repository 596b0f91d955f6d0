First routed run
================

``make final`` on commit 80d6ae3's flow (the clock stage with SLVT cells and
the fixed balancing target, global routing with the M5 clock estimate), from
the placement of commit fedc75f, on eight threads: 51 minutes from the clock
stage to the GDS, of which the detailed router took 29 minutes and 20 GB.

Clock stage, placement parasitics::

   slow  setup core_clk worst      7.6 ps  total        0.0 ps  failing 0
   fast  hold  core_clk worst    -44.3 ps  total   -10028.8 ps  failing 985
   [INFO RSZ-0032] Inserted 14005 hold buffers.

Most hold misses are scan paths, a flop's QN straight into the next SI,
between leaves of different regions. The first global-route stage repaired
hold on placement parasitics with the platform's default clock wire
resistance and saw a skew that the tree does not have::

   0     | 0 |     0 | 0 | +0.0% | -118.650 | -69286.938 | u_queue_mgr/successor_entry[1][190]$_DFF_P_/SI
   final | 0 | 14139 | 0 | +4.1% |   15.000 |      0.000 | u_inbound_fifo/storage[1][255]$_DFFE_PP_/SI

With the clock stage's M5 setting the same repair started at -44.3 ps and
added 6,768 buffers. Its second global route then left no overflow, where
the 14,139 buffers had left 37 overflowing edges (``GRT-0116``). An earlier
attempt with incremental global routing after ``repair_design`` ended in a
segmentation fault, so the stage now routes again in full after all repairs.

Global route, after repair::

   slow  setup core_clk worst    -13.2 ps  total      -47.0 ps  failing 4
   slow  setup fab_clk  worst     14.0 ps  total        0.0 ps  failing 0
   fast  hold  fab_clk  worst    -25.5 ps  total    -2905.2 ps  failing 179
   grt_congestion_repair.rpt: overflow 0 tracks in all, 0 in the fabric band

Detailed route: 34,915 violations after the first pass, 4,887 after the
second, none after the last (``detailed route: 0 DRC markers``). Wire length
914,380 µm, 1,280,185 vias, nothing above M7. Timing from the flow's own
extraction (OpenROAD's rcx with the platform's rules)::

   slow  setup core_clk worst    -33.6 ps  total     -133.5 ps  failing 6
   slow  setup io_clk   worst    174.8 ps  total        0.0 ps  failing 0
   slow  setup fab_clk  worst     29.7 ps  total        0.0 ps  failing 0
   fast  hold  core_clk worst    -22.7 ps  total     -596.6 ps  failing 84
   fast  hold  io_clk   worst    -31.6 ps  total      -72.3 ps  failing 16
   fast  hold  fab_clk  worst    -30.9 ps  total    -3426.7 ps  failing 176

Clock arrival at the sinks, extracted, late edges with the 5% derate::

   core_clk  slow   all   11927   282.8   375.5   92.6
   fab_clk   slow   all    1088   289.3   352.7   63.4
   io_clk    slow   all    4136   180.9   231.3   50.4

The extracted clock wires are slower than the M5 estimate of the clock
stage: core_clk's latest sink moved from 354.5 to 375.5 ps and its skew from
58.3 to 92.6 ps, both over the specification's 350 and 80 ps, and fab_clk's
latest sink from 267.6 to 352.7 ps. The routed database holds 124,416 cells
besides fill and taps, 16,068 µm² of cells and 9,490 µm² of macros, 58% of the
core.

The remaining hold and setup misses go to the ECO stage on this database.
The clock misses need a change of the tree (the estimate the clock stage
balances against, and the fab_clk trunk), which a later run must make.
