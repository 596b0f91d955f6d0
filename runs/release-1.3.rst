Release 1.3
===========

Release 1.3 is a new RTL freeze (commit 713c8ee) placed and routed through
the whole flow in the outline of release 1.2. Its RTL is that of the ECO of
runs/functional_eco.rst, now in ``rtl/``, ``tb/`` and ``model/``, with five
faults mended (Design review, Findings on release 1.3). Every check of the sign-off command passed on it, the fault check only in a
second run once the floorplan miss below was listed, so no single run has
ended in SIGNOFF PASS and the block is not signed off.

Why a new freeze
----------------

The change was first made as an ECO on the database of release 1.2. After
four attempts the changed block still missed setup at SS by 2.6 ps at four
endpoints and the slew limit at seven pins (runs/release-1.3-eco.rst). The
five mends then touched the queue manager, the release unit, ingress and
the replay log's rollback, which would have opened released cells in three
more units, and the machine that held the ECO's base database had been
replaced, so the base alone would have taken about 2.4 hours to rebuild
before the ECO's 2.5. A run of the whole flow is as long as the base alone,
and its placement, tree and repairs see the new logic from the start. The
ECO's stages stay in the tree outside the build and CI, and run at commit
0ad7f26.

The outline, pins, macro places, power grid, clock trunk and scan plan are
those of release 1.2, because the flow's scripts place them by query from
the same rules. Placement, the leaves of each tree and every wire are new.

A trial of the same flow on the first RTL of release 1.3, without the
mends, was stopped during its global route once the mends were ready: at
that point its placement repair had ended at +2.7 ps (flow estimate), its
clock stage at +17.8 ps with 14,777 hold buffers, and its global route at
+0.4 ps after its second setup repair, with no overflow.

Run
---

``make final views NUM_CORES=12`` from a clean clone of 713c8ee, with
``build/`` linked to an empty folder. The first ECO stage stopped at once::

   Error: eco.tcl, 45 eco: net u_gate_hold/balance_2_clk4072 clashes with an instance name or holds a hierarchy separator

The clock stage had put a balance buffer in front of the hold region's
gate, and ``insert_buffer`` named its net inside the gate's hierarchy. The
ECO stage now gives such a net its flat name before it reads the route's
parasitics (``flow/eco.tcl``, commit a02e578), and the stage was run again
from the routed database; no other stage's inputs changed.

.. list-table:: Stage run times (12 threads)
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis, scan replacement
     - 3.2
   * - Floorplan, power grid
     - 1.8
   * - Placement, scan stitching
     - 5.1
   * - Clock tree
     - 10.5
   * - Global route with hold repair and leaf balancing
     - 68.1
   * - Detailed route and extraction
     - 29.9
   * - ECO, with its detailed route, extraction and reports
     - 39.0
   * - Fill, GDS
     - 2.7
   * - Views at SS and FF
     - 11.6

.. list-table:: Timing by stage (func, flow's analysis)
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Other
   * - Synthesis
     - not timed
     - not timed
     - 101,973 cells, 21,980 µm² with macros
   * - Placement, after repair
     - +3.0 (flow estimate)
     - not repaired
     - utilization 49.3% at global placement
   * - Clock tree, after repair
     - +4.5
     - repaired, 14,406 hold buffers
     -
   * - Global route, end of stage
     - +10.4
     - +3.8
     - overflow 0
   * - Detailed route, extracted
     - -0.5 (1 endpoint)
     - -1.6 (io_clk -11.4)
     - 0 markers, slew over 320 ps at some pins
   * - ECO stage, extracted after its route
     - +16.6
     - +10.4 (io_clk)
     - 1,162 cells added, 81 resized, 135,336 nets routed again, 0 markers,
       no slew or capacitance over its limit

Sign-off
--------

``signoff run -j 12 --record signoff/ocb.toml`` on that build, after
``git pull`` brought the clone to 0728b07 (bench, documents and committed
views; no stage's inputs changed), with ``make own-checks NUM_CORES=3``
beside it. Its check lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  rebuilt      7 of 7 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 54 s
   PASS  size         2 of 2 items passed, 58 s
   PASS  grid         7 of 7 items passed, 80 s
   PASS  structure    7 of 7 items passed, 80 s
   PASS  design       14 of 14 items passed, 87 s
   PASS  bench        17 of 17 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 122 s
   PASS  coverage     3 of 3 items passed, 140 s
   PASS  crossings    6 of 6 items passed, 293 s
   PASS  lvs          7 of 7 items passed, 343 s
   PASS  electrical   13 of 13 items passed, 422 s
   PASS  parasitics   3 of 3 items passed, 423 s
   PASS  slack        36 of 36 items passed, 425 s
   PASS  corners      11 of 11 items passed, 425 s
   PASS  macros       15 of 15 items passed, 562 s
   PASS  gatesim      24 of 24 items passed, 648 s
   PASS  power        5 of 5 items passed, 725 s
   PASS  rtl          7 of 7 items passed, 783 s
   PASS  mutants      2 of 2 items passed, 784 s
   PASS  drc          3 of 3 items passed, 804 s
   PASS  ir           2 of 2 items passed, 970 s
   PASS  routing      5 of 5 items passed, 1064 s
   PASS  exceptions   3 of 3 items passed, 1553 s
   PASS  constrained  19 of 19 items passed, 1554 s
   PASS  clocks       22 of 22 items passed, 1554 s
   PASS  sdc          22 of 22 items passed, 1556 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   ERROR faults       7 of 8 items passed, 1414 s
           error log_macro_turned: the command fails without the fault: make: *** [Makefile:103: check-floorplan] Error 1; see /var/cache/r13/build/signoff/ocb/faults/clean-b335cbe5.log
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ocb (not signed off): 28 passed; failed: faults; not applicable: lock, frozen, antenna, levels, record

Every check passed except ``faults``. Its ``log_macro_turned`` fault runs
the project's floorplan check on the placed database, and that check failed
on the clean block too::

   FAIL  starting utilization 0.535
   note  placed utilization 0.558

The netlist of the new freeze holds 13,944 µm² of cells beside the 9,490 µm²
of macros, so the outline fixed at the first freeze (core 295.974 by 147.960
µm) starts at 53.5%, where the flow derives 300.186 by 150.120 µm for 52%.
The outline is kept. The miss stands in ``signoff/pending`` as
``floorplan_start_utilization``, and the check now prints a listed miss as
open and fails on a listed key whose check passes. Without the row it still
fails ("FAIL  starting utilization 0.535", "1 checks failed"); with it,
"OPEN  starting utilization 0.535 (signoff/pending:
floorplan_start_utilization)" and "0 checks failed". The case of a listed key
whose check passes has not been run.

With the row in place, ``signoff run -j 12 signoff/ocb.toml --only faults``
on the same build, its clone brought to 3030a4f (23.7 minutes)::

   PASS  faults       8 of 8 items passed, 1421 s
   SIGNOFF PARTIAL ocb (not signed off): 1 passed; not run: lock, design, bench, ...

Setup and hold by mode and corner (signoff slack):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func SS
     - +17.9 (``u_checkpoint/state[1]`` to ``u_clock_ctrl/release_enable``)
     - +27.9 (``scan_in[0]`` to a scan input)
   * - func TT
     - +141.0
     - +19.5
   * - func FF
     - +202.2
     - +10.0 (``ob_queue[3]`` to ``u_ingress/captured[309]``)
   * - shift SS
     - +320.3
     - +27.9
   * - shift TT
     - +489.9
     - +19.5
   * - shift FF
     - +582.5
     - +10.0

TNS is 0 everywhere. Static drop was VDD 1.64% and VSS 1.90% at 138.4 mW, an
estimate since the SRAMs' power is the specification's figure. Clock slew at
TT was 58.0 ps at worst (limit 60). The cell area is 17,060 µm² in a die of
44,756 µm². The mutant check kept the four survivors of release 1.2, which
``make mutant-proofs`` proves equivalent on this RTL. The crossing check
passed with the FIFO pointer entry naming bit 3 of each binary pointer
only. The run took 49.6 minutes on 12 jobs, beside the own checks.

The project's own checks passed on the same database (``0 of 8 failed``,
22.6 minutes):

.. code-block:: text

   PASS scan_shift: all 16 chains shift their pattern through the listed number of flops
   PASS four_state: every control output is 0 or 1 in every cycle after reset
   core_clk slow func  latest sink 332.3 ps (release, limit 350), skew across regions 41.5 ps (limit 80), worst leaf slew 60.9 ps: PASS
   io_clk   slow func  latest sink 266.5 ps (ungated, limit 350), skew across regions 53.1 ps (limit 80), worst leaf slew 50.5 ps: PASS
   fab_clk  slow func  latest sink 308.7 ps (ungated, limit 350), skew across regions 10.8 ps (limit 80), worst leaf slew 23.8 ps: PASS
   core_clk fast func  latest sink 223.4 ps (log, limit 350), skew across regions 35.5 ps (limit 80), worst leaf slew 57.9 ps: PASS
   io_clk   fast func  latest sink 175.6 ps (ungated, limit 350), skew across regions 34.4 ps (limit 80), worst leaf slew 42.8 ps: PASS
   fab_clk  fast func  latest sink 207.3 ps (ungated, limit 350), skew across regions 15.1 ps (limit 80), worst leaf slew 17.3 ps: PASS
   PASS 11416 of 11950 core_clk flops gated, 95.5%, limit 90%
   PASS SLVT share 17.5%, limit 28%
   72 clusters, 1368 spares, 0 in use, 133177 other placed cells
   compared 7198 arcs of 2425 ports at 5 fF (largest difference 0.96 ps at SS, 0.90 ps at FF)
   31 rule nets, 51 net and layer pairs, 0 places closer than the rule

Clocks
------

From the views' trunk reports (``make views``), extracted parasitics, func
mode. The regional gates lie 2.1 to 4.8 µm from the core_clk pin. The hold
region's gate has a balance buffer in front of it (arrival 44.2 ps against
about 15 ps at the other gates).

.. list-table::
   :header-rows: 1

   * - Clock, region
     - Sinks
     - SS min / max / skew (ps)
     - FF min / max / skew (ps)
   * - core_clk, all
     - 11,958
     - 270.5 / 312.0 / 41.5
     - 177.6 / 213.0 / 35.5
   * - core_clk, ingress
     - 4,423
     - 281.5 / 306.5 / 25.0
     - 188.8 / 209.5 / 20.7
   * - core_clk, hold
     - 1,048
     - 282.4 / 310.3 / 27.8
     - 187.7 / 210.6 / 22.8
   * - core_clk, release
     - 4,162
     - 270.5 / 312.0 / 41.5
     - 177.6 / 208.0 / 30.4
   * - core_clk, log
     - 1,791
     - 275.2 / 311.2 / 36.0
     - 180.5 / 213.0 / 32.6
   * - core_clk, ungated
     - 534
     - 287.7 / 308.5 / 20.8
     - 192.2 / 210.5 / 18.2
   * - io_clk
     - 4,136
     - 198.2 / 251.4 / 53.1
     - 134.5 / 168.9 / 34.4
   * - fab_clk
     - 1,088
     - 290.1 / 300.9 / 10.7
     - 188.2 / 203.5 / 15.3

The own check's latest sink (332.3 ps for core_clk at SS) is the late
arrival with the constraints' derates, which the views' table leaves out.

Faults mended at the new freeze
-------------------------------

Five faults of the first RTL of release 1.3 were mended before the new
freeze (Design review, Findings on release 1.3). Each has a bench case
that was run on the RTL before the mends at ``NUM_QUEUES`` 8 (the sign-off
command's bench) and 24 (``make check-bench-queues``) and failed there:

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Finding
     - Run
     - Before the mends (8 and 24 alike unless stated)
   * - F1
     - ``+test=commit_edges``
     - ``set_exit: write of epoch 48 taken on ob_ in cycle N+1, where the
       commit of 1d ... not released after the commit of 48``, and the same
       after ``rollback C' 1d, R 48``. Writes taken two and three cycles
       after the commit passed.
   * - F2
     - ``+test=commit_edges``
     - ``slow_rollback: 1 writes replayed on rp_, where 0 of the dropped
       range were logged``, and 2 where 1 was logged
   * - F3
     - ``+test=full_buffer``
     - ``pause_fill: 0 of 252`` blocks left ``dv_`` within 856 cycles
   * - F4
     - ``+test=full_buffer``
     - one packet in eight of one beat: 0.769 beat per core cycle (0.962 per
       io_clk cycle at 8, 0.961 at 24) against the bar of 0.792; one in two:
       0.735 at 8 and 0.730 at 24 against 0.7425
   * - F5
     - ``+test=full_buffer``
     - at 8, random queues: 4 blocks of one queue between two of a
       backlogged queue; at 24, eight random queues spread over the range:
       15. Queues fed in turn gave at most 1 at both counts, and random
       queues over all 24 gave at most 1, so those variants did not fail.

After the mends every bench run passes at 8 and 24. ``+test=full_buffer``
prints:

.. code-block:: text

   NUM_QUEUES 8
   pause_fill: 252 blocks on dv_ 765 cycles after the first write was offered
   full_rate: one packet in 8 of one beat, random queues: 2398 beats, 0.999 per io_clk cycle, 0.799 per core cycle
   full_rate: one packet in 2 of one beat, random queues: 2238 beats, 0.932 per io_clk cycle, 0.746 per core cycle
   full_order: random queues: at most 1 blocks of one queue between two of a backlogged queue, more than two in 0 cases
   NUM_QUEUES 24
   pause_fill: 252 blocks on dv_ 749 cycles after the first write was offered
   full_rate: one packet in 8 of one beat, random queues: 2397 beats, 0.999 per io_clk cycle, 0.799 per core cycle
   full_rate: one packet in 2 of one beat, random queues: 2228 beats, 0.928 per io_clk cycle, 0.743 per core cycle
   full_order: eight random queues: at most 1 blocks of one queue between two of a backlogged queue, more than two in 0 cases

The rate bar is 99% of the Specification's figure. At one packet in two of
one beat the block stays just under 0.75: runs outside the bench on the RTL
with the F4 mend alone, five seeds at 8 and three at 24, gave 0.739 to 0.748, and the bench's seed passes
its bar by 0.001 at 24. The descriptor macro is then busy in 96 to 99% of
cycles, and 0.75 would take every cycle. This stays open.

Not covered by a bench case: the replay log's half of F1 (an inbound write
that reaches the log end of the inbound FIFO in the cycle after such a
commit), because that cycle cannot be seen at the ports and the reference
model decides a write when its last beat is taken on ``ib_``. Runs outside
the bench that swept an inbound write in 200 ps steps around the commit
found five writes replayed before the mend and none after.

The mutant check on the mended RTL first kept a survivor in the new ingress
term (``candidate_absent`` stuck at 1), which holds every store behind a
two-beat read and released the workload's backlog at 97% of the io_clk rate.
The workload run now fails below the Requirements' accept and release rates,
and it fails on that mutant: ``BENCH FAIL ... committed backlog released at
97% of the io_clk rate``.
