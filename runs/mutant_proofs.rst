Surviving mutants
=================

Sign-off's mutant check of release 1.1 passed with six survivors, the same
in the clean rebuild and in CI (``mutants/mutants.csv`` of both runs). They
were answered one by one: one is now caught by ``+test=epochs``, four are
proved equivalent by ``make mutant-proofs``, and one is still open.

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - Mutant
     - Change, as ``signoff run`` gives it
     - Effect
     - Outcome
   * - 1
     - ``rtl/ocb_hold_bank.sv:33``: bit 0 of the constant in
       ``staging_valid <= 1'b0``, in ``u_hold_bank0``
     - the staged write is repeated through every reset and in the cycle
       after it, and ``write_busy`` is high then
     - proved (``hold_staging_reset``)
   * - 25
     - ``rtl/ocb_checkpoint.sv:327``: ``u_core_reset.stage[2]`` stuck at 1
       as the condition of ``if (core_rst)``, for ``watermark_sent``
     - ``watermark_sent`` has no reset and is loaded by its normal path
       during a reset
     - proved (``checkpoint_watermark_reset``)
   * - 100
     - ``rtl/ocb_ingress.sv:465``: ``pending[q] <= pending[q] & slot_open``
       inverted, for queue 5
     - queue 5 keeps the pending bit of a slot after the slot's epoch
       commits
     - caught by ``+test=epochs``
   * - 103
     - ``rtl/ocb_queue_mgr.sv:255``: ``pick[0]`` stuck at 0 in ``!pick[q]``,
       in the logic of ``chain_valid``
     - a chained refill of queue 0 is also requested in the cycle of its
       pick
     - proved (``queue_chain_pick``)
   * - 104
     - ``rtl/ocb_queue_mgr.sv:501``: ``grant_valid`` stuck at 0 in
       ``assign active = grant_valid ...``
     - the queue manager's ``active`` output drops the grant
     - proved (``queue_active_grant``)
   * - 107
     - ``rtl/ocb_replay_log.sv:274``: ``first_at_head`` stuck at 1 in
       ``first_at_head && intake_taken``, for ``set_clears``
     - a later beat of a write at or after R can empty the dropped set
     - open, see below

The mutant check on the RTL with the two-beat read priority (Specification,
Access budgets) kept two further survivors. It draws its mutants from the
text of the RTL, so their numbers change between runs, and the first was not
drawn in the last run.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - Change, as ``signoff run`` gives it
     - Effect
     - Outcome
   * - ``rtl/ocb_release.sv:118``: ``source_valid && source.length`` stuck
       at 0, in the logic of ``read_first``
     - two-beat reads never go ahead of staged writes
     - caught by ``make check-rate-seeds``, see below
   * - ``rtl/ocb_hold_bank.sv:28``: ``local_rst`` stuck at 0, in
       ``u_hold_bank0``
     - a write that a two-beat read held back when a reset came is made in
       the next cycle instead of dropped
     - proved (``hold_local_reset``)

Proofs
------

``make mutant-proofs`` (``formal/mutants.mk``) makes each mutated unit with
``formal/mutants/mutate.tcl``, which applies the change to a copy of the RTL
and stops when the text it changes is no longer found exactly once. Yosys
reads the unit and its copy, cuts out the SRAM wrappers, turns every register
into a port and builds a miter. Both copies start from zeros, take the same
inputs and the same SRAM read data, and must agree on every output, every
SRAM pin and every register but the mutated one, in every cycle. SymbiYosys
proves it with ``abc pdr``, under a 900 s limit. Each proof is followed by its
check, a bounded run of the same harness on a copy that is not equivalent,
which must fail.

The assumptions are in the harnesses under ``formal/mutants/``. Every proof
assumes the reset length of the Interface document (20 core_clk cycles, at
power-up and at every later reset). The other assumptions describe the
neighbouring units and give the reason in the harness.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Proof
     - Boundary and assumptions
     - Check that must fail
   * - ``queue_chain_pick``
     - ``ocb_queue_mgr`` with 8 queues, all inputs free
     - a chained refill that ignores ``read_next_is_data``
   * - ``queue_active_grant``
     - ``ocb_queue_mgr``, ``ocb_release`` and ``ocb_clock_ctrl`` wired as in
       ``ocb.sv``, so that ``active`` is judged by the gate enables; all
       inputs free
     - ``active`` without ``refill_need``
   * - ``checkpoint_watermark_reset``
     - ``ocb_checkpoint``. ``ready_hold`` is core_rst carried into io_clk
       and back through three core_clk flops. ``buffer_above`` and
       ``log_above`` are low from the fourth cycle of a reset until
       ``epoch_known`` rises.
     - ``watermark_sent`` that keeps its value through a reset
   * - ``hold_staging_reset``
     - ``ocb_hold_bank``. No write while ``local_rst`` is high, no read or
       capture in the cycle after a cycle of ``local_rst``, and a row is read
       only after a write to it. ``read_first`` comes only with a read and
       without a write, and the cycle after it has no read. Outside those
       cycles every pin must agree. In them the mutant may only write the row
       and data of the last write again, the row and data still staged, or a
       row not written since power-up.
     - a mutant that writes the neighbouring row during reset
   * - ``hold_local_reset``
     - ``ocb_hold_bank``, with the assumptions of ``hold_staging_reset``.
       ``local_rst`` is left out of the comparison.
     - a hold bank without a reset whose staged write never clears

The run of ``make -j3 mutant-proofs`` on a clean build folder took 1 min
45 s::

   queue_chain_pick               [proof] DONE (PASS, rc=0)   39 s
   queue_chain_pick_check         failed assertion ... assert_auto_miter ... at  step 26
   queue_active_grant             [proof] DONE (PASS, rc=0)   66 s
   queue_active_grant_check       failed assertion ... assert_auto_miter ... at  step 24
   checkpoint_watermark_reset     [proof] DONE (PASS, rc=0)   14 s
   checkpoint_watermark_reset_check  failed assertion ... assert_auto_miter ... at  step 46
   hold_staging_reset             [proof] DONE (PASS, rc=0)   3 s
   hold_staging_reset_check       failed assertion ... harness.sv:138 ... step 22
   hold_local_reset               [proof] DONE (PASS, rc=0)   2 s
   hold_local_reset_check         failed assertion ... harness.sv:136 ... step 22
   queue_chain_pick: proved, and its check fails as it must
   queue_active_grant: proved, and its check fails as it must
   checkpoint_watermark_reset: proved, and its check fails as it must
   hold_staging_reset: proved, and its check fails as it must
   hold_local_reset: proved, and its check fails as it must

The first harness of ``checkpoint_watermark_reset`` let both flags rise in
the second cycle of a reset that followed another after one idle cycle.
``ready_hold`` was still high from the first reset, so the mutant kept the
flags it had loaded, and the proof failed at step 46. The flags cannot rise
before the first commit after a reset, and the assumption now says so. The
hold bank proof rests on one step outside the solver: a write of the row and
data that the macro already holds changes nothing.

Mutant 100
----------

Queue 5 keeps a pending bit after its slot closes. The bit matters only when
the slot is open again for a later epoch and queue 5 then stores a packet of
a committed epoch, which on an ordered link needs a packet 128 epochs after
the committed epoch. ``+test=epochs`` now ends with that case: queue 5 stores
a packet of epoch E, E commits, queue 0 opens the same slot with E+1, queue 5
sends a packet of E+128, which counts as committed, a rollback with C' E and
R E+2 drops E+1, and queues 5 and 1 send twelve packets. The mutant records
the fresh block of the E+128 packet under the slot of E+1, the rollback frees
the tail of queue 5, and a later packet reuses it.

The bench was built against the mutated netlist of the release run
(``+signoff_mutant=100``), outside the project::

   no mutant, seeds 1 to 4   BENCH PASS
   mutant 100, seed 1        BENCH FAIL 13711.500 ns: committed block 121 of queue 5 never released
   mutant 100, seeds 2 to 4  BENCH FAIL 1686.325 ns: dv_ block on queue 5 addr 14be81be435 serial 124 out of order

The other five survivors pass the new test. ``signoff run signoff/ocb.toml
--only design,bench -j 3`` passes (design 14 of 14, bench 17 of 17, 23 s),
and ``+test=epochs`` grew from 1,654 to 1,746 cycles.

Two-beat read priority
----------------------

The mutant turns off the rule that lets a two-beat read go ahead of staged
writes, and only the rate shows it. At the default seed the bench then gives
0.746 beat per core cycle at one packet in two of one beat, above its bar of
0.7425, while seeds 5 and 7 give 0.742. Runs outside the bench at one packet
in four of one beat, whose figure is 0.8, gave 0.790 to 0.795 over seeds 1 to
10 without the rule and 0.792 to 0.798 over seeds 1 to 40 at 8 and 24 queues
with it. Such a run is too close to its bar of 0.792 to tell the two apart,
so it was not added to the bench.

``make check-rate-seeds`` runs ``+test=full_buffer`` with seeds 1 to 10 at 8
and 24 queues, outside sign-off, whose bench has its twelve runs.
``make check-rate-seeds-selftest`` makes the mutant's change with
``tests/cases/release_read_first_off.sed`` and runs the seeds at 8 queues:
seeds 5 and 7 fail at 0.742 beat per core cycle, under the bar of 0.7425, and
the other eight pass. On the unchanged RTL all twenty runs pass, with 0.748 to
0.758 at 8 queues and 0.755 to 0.761 at 24. Sign-off's mutant check does not
run these seeds, so there the mutant stays a survivor.

Mutant 107
----------

The log's dropped set is emptied by the first beat of a write at or after the
restart epoch R. The mutant also empties it on a later beat, which differs
only when a rollback reaches the log between the first beat of such a write
and a later one. The unit proof was tried with the link order as an
assumption (epochs of first beats never decrease, later beats carry the first
beat's epoch, no beat arrives without its first beat). It is not part of ``make mutant-proofs``, because a bounded run of it
finds a counterexample at step 26. The first beat of a write of epoch 0x84
is taken in the cycle in which a rollback with C' 0xB4 and R 0x10 starts. The
mutant empties the set on the second beat, while the design keeps 0xB5 to
0x0F. The next write, of epoch 0x01, comes 125 epochs after 0x84, so it is
in that range and before R. The design takes it for replay and the mutant
drops it::

   [bmc2] summary:   failed assertion ... assert_auto_miter ... at  step 26
   step 25: gold.beat_in_set=1 gate.beat_in_set=0, differing: store_group, drop, dropped_set

The case needs a write at or after R whose first beat reaches the log before
its rollback, and then a jump of the link's epochs by more than 127 past R,
which brings them back into the dropped range in serial order. The Interface
document does not say whether a write that straddles the rollback empties the
set ("when the link delivers a write at or after R"). No test was written, so
the mutant remains a survivor until the Interface document settles that case.

Release 1.4
-----------

The mutant check of the ``--record`` run on the block of release 1.4
(runs/release-1.4.rst) kept four survivors: 1, 25 and 30 of all modules
(``hold_staging_reset``, ``checkpoint_watermark_reset``,
``hold_local_reset``) and 104 of control logic (``queue_chain_pick``).
``make mutant-proofs`` proved all five proofs on that RTL, each with its
check failing on a copy that is not equivalent. The ``read_first`` mutant
was not drawn.

Not run
-------

Gate-level simulation of the longer ``+test=epochs`` was not run. The proofs cover the unit as
configured in ``ocb`` (8 queues) and start both copies from zeros.
