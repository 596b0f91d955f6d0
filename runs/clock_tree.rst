Clock tree: cell flavour and branch balancing
=============================================

All runs start from the placement of commit fedc75f (placed setup slack
positive on every clock) and stop after the tree, before timing repair, on
four threads. Arrivals are the late rising edges at every register and macro
clock pin at SS, with the SDC's 5% derate, from placement parasitics and the
M5 clock wire setting. The stage report gives them by region
(``cts_clock.rpt``).

The first tree was built of LVT cells (BUFx12 leaves, a BUFx16f root, ICGx4
gates). Its branches arrived with mean latencies between 264 ps (ungated) and
382 ps (release) before balancing. The balancing loop then added a buffer in
front of every branch more than half a buffer behind the latest one, and took
the latest branch afresh in each round. Each buffer made a new latest branch,
so the whole trunk climbed a buffer at a time::

   balance round 0: ungated 264.3 log 352.3 release 381.8 ingress 324.2 hold 291.5
   balance round 5: ungated 391.0 log 404.9 release 409.0 ingress 401.8 hold 394.7
   balance round 11: ungated 467.5 log 481.4 release 485.6 ingress 478.4 hold 471.3

The target is now the latest branch as the tree builder left it, fixed for
all rounds, and a branch gets a buffer only while it is more than three
quarters of a buffer early. The release branch is the latest because its
sinks south of the band hang on the crossing buffer pair in the centre column.

.. list-table::
   :header-rows: 1

   * - Tree
     - core_clk min / max at SS (ps)
     - core_clk skew (ps)
     - io_clk max / skew (ps)
     - fab_clk max / skew (ps)
   * - LVT cells, moving target (earlier placement, a8ab187)
     - 368.7 / 448.6
     - 79.9
     - 286.6 / 57.9
     - 347.6 / 72.9
   * - SLVT cells, moving target
     - 366.4 / 431.9
     - 65.5
     - 213.1 / 24.4
     - 267.6 / 20.4
   * - SLVT cells, fixed target (kept)
     - 296.3 / 354.5
     - 58.3
     - 213.1 / 24.4
     - 267.6 / 20.4
   * - As kept, clusters of 30 within 60 µm, BUFx16f allowed
     - 293.8 / 362.3
     - 68.5
     - 204.6 / 30.2
     - 278.2 / 40.9
   * - As kept, BUFx24 root and crossing buffers
     - 329.1 / 383.1
     - 54.0
     - 217.3 / 24.3
     - 275.2 / 20.4
   * - As kept, BUFx24, clusters of 10 within 30 µm
     - 326.6 / 394.6
     - 68.0
     - 233.3 / 40.8
     - 284.9 / 29.6

The BUFx24 root loads the port's driving cell (BUFx4 in the SDC) with its
large input, which slows the root edge by more than the stronger buffer
gains. The kept tree misses the specification's 350 ps by 4.5 ps at the
latest release sink, with the derate counted; without it the latest sink is
337.6 ps. The gates stand 2.1 to 4.8 µm from the core_clk pin.

The tree adds 1,255 clock buffers. SLVT clock cells add about 1% to the
SLVT share of cells, which was 21.5% before the tree.

Not judged here: the figures from extracted parasitics, which the trunk
report of the routed block gives, and hold, which is repaired after the
tree.
