Release 1.5
===========

Release 1.5 is a new RTL freeze (commit 6e6682c) placed and routed through
the whole flow in the outline of the earlier releases. It deepens the
outbound FIFO from 8 to 16 entries, so that release keeps the io_clk rate
with the buffer full at one packet in three of one beat and while the
buffer fills at one in eight (Design review, G1), and it bounds the
arbiter's pass-over of a queue that waits for its head, which the deeper
FIFO exposed (G2).

Why a new freeze
----------------

With ``dv_ready`` high and the buffer full at one packet in three of one
beat, release 1.4 gave 0.984 to 0.989 beat per io_clk cycle over 8,000 core
cycles at 8 and 24 queues, against 1.0 and the bench's bar of 0.99. With one
packet in eight, 7 of 320 windows of 1,500 cycles while the buffer filled
gave 0.988 to 0.989. An entry of the outbound FIFO is seen free at the core
end up to four io_clk and four core_clk cycles after it is written (9.0 ns),
which is 7.2 beats at the io_clk rate. With 8 entries the release unit finds
the FIFO full, drops the read that lands in that cycle and reads it again,
and the device port runs dry. With 16 entries every seed gives 1.000.

Two-stage pointer synchronizers with 8 entries were tried on the same runs.
They shorten the loop by 2.25 ns and gave 0.996 to 1.000 at one packet in
three, but they would rest the crossing on one cycle of resolution time at
SS, for which the kit gives no figure, so they were not taken.

With the deeper FIFO the release no longer stalls at one packet in two, and
the descriptor macro is busy in every cycle. ``+test=full_buffer`` at 24
queues with seed 5 then gave three blocks of queue 3 between two of queue
21: every queue waited for its head after each grant, queue 3 got its head
out of turn and was the only eligible queue while the pointer passed queues
15 to 0 twice. The arbiter now marks a queue that it passes over while it
waits for its head, and until that queue is granted only the queues up to
it in the rotation may be granted (Specification, Eligibility).

The FIFO's storage adds 2,440 flip-flops to the release region, and the
logic no longer fits the south strip. In the first run of the new RTL 994
of the storage flops spread into the west zone above the band's middle,
hung on the release region's north tree and made its latest leaf 349.8 ps
before balancing (319.4 ps in release 1.4). After global routing the
latest sink was 458.8 ps, and the run was stopped before detailed routing.
Two changes of the tree alone did not help: sink clusters of 24 instead of
16 (latest leaf 352.0 ps) and a west branch fed over the trunk to the
strip's centre (360.5 ps). A partial blockage of 10% over that part of the
west zone keeps the logic out of it, and the latest leaf before balancing
is then 320.7 ps, on the crossing branch.

First run
---------

``make views NUM_CORES=12`` from a clean clone of 92f730c (the new freeze,
the blockage and the documents), with ``build/`` linked to an empty folder,
reached the views. Figures are the flow's own reports.

.. list-table:: Timing by stage (func, flow's analysis)
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Other
   * - Placement
     - not read
     - not repaired
     - starting utilization 57.8% in the frozen outline
   * - Clock tree, after repair
     - +3.6
     - -14.3 (fab_clk, 542 endpoints)
     - latest core_clk sink 332.9 ps, skew 52.5 ps
   * - Global route, balanced
     - -21.7
     - -9.3 (io_clk)
     - overflow 0, latest core_clk sink 376.0 ps on the estimate
   * - Detailed route, extracted
     - -15.5 (29 endpoints)
     - -2.3
     - 0 markers, core_clk 290.1 to 364.8 ps, skew 74.7 ps
   * - ECO stage, extracted after its route
     - +14.9
     - +5.7 (io_clk +9.1, fab_clk +11.8)
     - core_clk 221.8 to 358.0 ps, skew 136.2 ps

The ECO stage met setup and hold, but its clock report missed both clock
targets at SS: the latest core_clk sink was 358.0 ps against 350, and the
earliest, in the hold region, 221.8 ps, for a skew of 136.2 ps against 80.

ECO stage's clock balancing
---------------------------

The ECO stage balances the clock leaves on the route stage's extraction. It
removes balance buffers in front of a leaf whose latest sink lies above
340 ps, and puts a far sink whose slew is over the limit behind a buffer of
its own. Every net whose pins change is routed again from new guides, and
the run showed three faults of that stage:

- Hold leaf ``clkbuf_leaf_56_hold_clk`` lost both of its balance buffers,
  and the second hung on the branch's shared net. That net
  (``clknet_3_1__leaf_hold_clk``, 10 pins) was routed again, from 180 µm
  (139 µm on M5) to 99 µm, and the clock reached its loads at 186.8 ps
  instead of 221.4 ps. Its nine other leaves came 34 ps early (``clkbuf_leaf_60_hold_clk``
  from 297.1 to 251.9 ps at its input).
- The same leaf was judged on its far sinks (363.9 ps), which were also
  given a buffer of their own, so its near sinks fell to 221.8 ps.
- Far sinks just over the slew limit (60.2 to 61.3 ps) were each given a
  buffer. Behind its buffer the ungated leaf's far sink went from 346.2 to
  358.0 ps.

The stage now removes or adds a balance buffer only where the buffer and
its driver, or the leaf, sit on a net of two pins, so that no shared net is
routed again (14 early leaves on shared nets of the crossing branch stay as
they are, 18 to 24 ps before the median). A far sink gets a buffer of its
own only above 70 ps of slew, and a larger leaf buffer serves the rest. A
far sink counts 15 ps for its buffer against the ceiling (commit e477b64).
Read on the first run's routed block, with placement estimates for the 73
nets that change, core_clk then came to 282.5 to 343.0 ps at SS.

Second run
----------

The floorplan check in CI failed on the ten core chains (1,441 flip-flops
against the flow's 1,200, Design review G3), and the limit in the flow's
settings became 1,450 (84449fe). Since every stage reads those settings,
``make route NUM_CORES=12`` ran from a clean clone of 84449fe. Its
synthesis, chain file and the clock reports of the tree, global route and
detailed route equal the first run's. The clone was brought to e477b64 and
``make views NUM_CORES=12`` ran the ECO stage, fill, GDS and views.

.. list-table:: ECO stage of the second run, extracted after its route
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup at SS, worst (core_clk, io_clk, fab_clk)
     - +14.9 ps
     - +9.8, +50.6, +47.2 ps, TNS 0
   * - Hold at FF, worst (core_clk, io_clk, fab_clk)
     - +5.7 ps
     - +8.1, +10.2, +12.2 ps, TNS 0
   * - core_clk sinks at SS
     - 221.8 to 358.0 ps, skew 136.2 ps
     - 284.7 to 342.7 ps, skew 58.0 ps
   * - core_clk sinks at FF
     - 146.5 to 243.8 ps, skew 97.3 ps
     - 186.8 to 231.4 ps, skew 44.6 ps
   * - io_clk, fab_clk sinks at SS
     - 255.4 to 308.1 ps, 298.6 to 306.1 ps
     - 254.5 to 307.8 ps, 298.6 to 306.8 ps
   * - Balance buffers added and removed
     - 28 and 33
     - 14 and 32, two leaves with none of their own left to remove
   * - Detailed route
     - 0 markers
     - 0 markers, 1 attempt

Sign-off
--------

``signoff run -j 12 --record signoff/ocb.toml`` on the second run's build,
its clone brought to da69a4d (the committed views; no stage's inputs
changed), with ``make own-checks NUM_CORES=3`` beside it. The lock check's
line, not applicable because the clone has no lock folder beside it, is
left out; the lock was compared in the working checkout (``signoff lock``).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 45 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  grid         7 of 7 items passed, 69 s
   PASS  design       14 of 14 items passed, 84 s
   PASS  bench        17 of 17 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 140 s
   PASS  coverage     3 of 3 items passed, 157 s
   PASS  crossings    6 of 6 items passed, 158 s
   PASS  lvs          7 of 7 items passed, 327 s
   PASS  macros       15 of 15 items passed, 398 s
   PASS  power        5 of 5 items passed, 468 s
   PASS  electrical   13 of 13 items passed, 505 s
   PASS  parasitics   3 of 3 items passed, 505 s
   PASS  slack        36 of 36 items passed, 506 s
   PASS  corners      11 of 11 items passed, 506 s
   PASS  gatesim      24 of 24 items passed, 554 s
   PASS  ir           2 of 2 items passed, 624 s
   PASS  drc          3 of 3 items passed, 784 s
   PASS  rtl          7 of 7 items passed, 805 s
   PASS  mutants      2 of 2 items passed, 848 s
   PASS  routing      5 of 5 items passed, 1025 s
   PASS  constrained  19 of 19 items passed, 1767 s
   PASS  clocks       22 of 22 items passed, 1767 s
   PASS  exceptions   3 of 3 items passed, 1767 s
   PASS  sdc          22 of 22 items passed, 1768 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 1613 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ocb: 29 passed; not applicable: lock, frozen, antenna, levels, record

The run's figures: setup slack +9.8 ps and hold slack +8.1 ps over both
modes and corners, 19,394 µm² of cells, 149.0 mW, and every sustained rate
of the bench at 100% (``bench_full_release_pct`` 100, up from 99.9 in
release 1.4). Its mutant check left seven survivors: 1, 25, 30, 104 and
105, which ``make mutant-proofs`` proves equivalent, and 91 and 110 (below).

The project's own checks passed (``0 of 8 failed``):

.. code-block:: text

   PASS scan_shift: all 16 chains shift their pattern through the listed number of flops
   PASS four_state: every control output is 0 or 1 in every cycle after reset
   core_clk slow func  latest sink 342.7 ps (release, limit 350), skew across regions 58.0 ps (limit 80), worst leaf slew 47.1 ps: PASS
   io_clk   slow func  latest sink 307.8 ps (ungated, limit 350), skew across regions 53.3 ps (limit 80), worst leaf slew 50.1 ps: PASS
   fab_clk  slow func  latest sink 306.8 ps (ungated, limit 350), skew across regions 8.2 ps (limit 80), worst leaf slew 23.7 ps: PASS
   core_clk fast func  latest sink 231.4 ps (hold, limit 350), skew across regions 44.6 ps (limit 80), worst leaf slew 40.4 ps: PASS
   PASS 13867 of 14404 core_clk flops gated, 96.3%, limit 90%
   PASS SLVT share 20.4%, limit 28%
   72 clusters, 1368 spares, 0 in use, 150787 other placed cells
   compared 7198 arcs of 2425 ports at 5 fF (largest difference 1.05 ps at SS, 0.99 ps at FF)
   29 rule nets, 47 net and layer pairs, 0 places closer than the rule

The shift mode's clock reports give the same figures as func.

Release run
-----------

With the views and ``runs/signoff.csv`` committed, the clone was brought to
448b2cf (the renewed record and the pictures; no stage's inputs changed)
and ran::

   make signoff NUM_CORES=12 SIGNOFF_FLAGS=--release

``make`` found every stage up to date and ran ``signoff run -j 12 --release
signoff/ocb.toml``, then the project's own checks. The sign-off run ended as
below, with the lock check's line left out as above.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 32 s
   PASS  placement    4 of 4 items passed, 44 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  design       14 of 14 items passed, 57 s
   PASS  grid         7 of 7 items passed, 66 s
   PASS  bench        17 of 17 items passed, 89 s
   PASS  equiv        6 of 6 items passed, 124 s
   PASS  crossings    6 of 6 items passed, 133 s
   PASS  coverage     3 of 3 items passed, 142 s
   PASS  lvs          7 of 7 items passed, 297 s
   PASS  macros       15 of 15 items passed, 431 s
   PASS  parasitics   3 of 3 items passed, 476 s
   PASS  electrical   13 of 13 items passed, 477 s
   PASS  slack        36 of 36 items passed, 480 s
   PASS  corners      11 of 11 items passed, 481 s
   PASS  gatesim      24 of 24 items passed, 519 s
   PASS  power        5 of 5 items passed, 520 s
   PASS  drc          3 of 3 items passed, 694 s
   PASS  rtl          7 of 7 items passed, 701 s
   PASS  mutants      2 of 2 items passed, 760 s
   PASS  ir           2 of 2 items passed, 793 s
   PASS  routing      5 of 5 items passed, 1105 s
   PASS  exceptions   3 of 3 items passed, 1741 s
   PASS  constrained  19 of 19 items passed, 1741 s
   PASS  clocks       22 of 22 items passed, 1742 s
   PASS  sdc          22 of 22 items passed, 1743 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 1679 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS ocb: 30 passed; not applicable: lock, frozen, antenna, levels

Its slack by mode and corner: setup +9.8 ps at SS (``grant_spare`` to
``grant_addr[33]``), +148.1 ps at TT and +204.2 ps at FF in func, +231.9 ps
at SS in shift; hold +8.1 ps at FF (``u_hold_bank1`` staging register to
its macro's write data), +17.0 ps at TT and +19.8 ps at SS in both modes.
Static IR drop VDD 1.89% and VSS 2.21% at 149.0 mW (estimate: SRAM power
from the specification's figures), worst clock pin slew 43.7 ps at TT. The
own checks of the same ``make signoff`` passed (``0 of 8 failed``).

Function
--------

``make check-rate-seeds`` at the freeze passed 60 of 60 runs (full_buffer,
io_rate and inbound_rate over seeds 1 to 10 at 8 and 24 queues), and its
self-test passed: the copy with 8 FIFO entries failed io_rate on every seed,
the inbound copy failed at 0.500 beat per io_clk cycle, and the copy without
the pass-over mask failed full_order at 24 queues with seed 5. ``make
check-bench-queues`` at 24 passed 12 of 12, ``signoff run --only
lock,design,bench,coverage,mutants`` passed (SIGNOFF PARTIAL, 5 passed), and
``make mutant-proofs`` proved all five mutants.

Its mutant check left three survivors besides the five that the proofs
cover: 91 (``u_ingress.candidate_absent`` stuck at 1), 110
(``u_queue_mgr.heads_cached`` inverted) and the copy without the two-beat
read priority. They belong to the port-order rules of Access budgets, whose
rates now hold without them (one in two 0.750 to 0.757 without the read
priority, seeds 1 to 10 at 8 queues). Bench checks of these rules at the
hold-bank macros caught all three, but they read internal signals, which
the sign-off bench's netlist runs do not have, so they were not adopted.
