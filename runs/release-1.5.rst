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

Run
---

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
     - 0 markers, latest core_clk sink 364.8 ps
   * - ECO stage, extracted after its route
     - +14.9
     - +5.7 (io_clk +9.1, fab_clk +11.8)
     - latest core_clk sink 358.0 ps (ungated), skew 136.2 ps

The ECO stage met setup and hold, but its clock report misses both clock
targets at SS: the latest core_clk sink is 358.0 ps against 350, and the
earliest, in the hold region, 221.8 ps, for a skew of 136.2 ps against 80.
Release 1.4's ECO stage gave 333.8 and 50.3 ps. The early hold-region sinks
appeared in the ECO stage (the detailed route gave 306.0 ps there), and
their cause has not been traced.

Not run
-------

Sign-off, the project's own checks, the views' commit and the pictures
were not run on this build, so release 1.5 is not signed off. The hand-off
views in ``views/`` and the pictures in ``runs/`` remain those of release
1.4.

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
