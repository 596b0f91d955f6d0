Protocol models
===============

The ordering and replay rules of the block are checked with three Murphi
models in ``formal/``, run with rumur by ``make model`` (``make -C formal``).
Each model is built with two threads, its C is compiled with ``-O2 -mcx16``,
and a run fails on any assertion, invariant or liveness violation or after five
minutes. Idle record fields are left undefined to keep the state count down.

Message model
-------------

``ocb_messages.m`` follows the messages of the Interface document one at a
time. The link partners send ``ob_`` posted writes and doorbells of either
queue and of the epoch they are executing, and ``ib_`` writes of that epoch.
The checkpoint controller ends epochs, commits and rolls back with a committed
epoch *C'* and a restart epoch *R* one past every epoch used so far. The block
stores packets in the hold buffer, keeps one list per queue, releases committed
heads, cuts the lists back on a rollback, logs inbound writes, trims them on a
commit and replays them on ``rp_``. The model starts after a core reset, with
*C* unknown until the first commit or rollback. Packets and writes that are
still on a link when later messages are taken are the late packets of the
dropped range. Epochs are the integers 0 to 4 and never come round, so no
epoch reads as after *C* again and the dropped sets only grow. When an epoch
leaves a set is checked by the serial epoch model.

A message in a state that does not allow it stops the model with an assertion.
The checks are:

* Ownership: every block is free, in exactly one position of one queue list,
  or in release, and a listed block holds a stored packet.
* Data and order: the packet that leaves on ``dv_`` is the one stored in the
  block, its epoch is committed and not abandoned, and no earlier packet of its
  queue is still stored or on the link. A doorbell is covered by the same check.
* Discards: only packets of abandoned epochs are discarded or cut back.
* Replay: only writes of abandoned epochs are replayed, each exactly once and
  in arrival order. Only writes of committed epochs are dropped or trimmed.
* Open epochs never exceed the window.
* Deadlock: from every state the buffer, both links and the log can drain and
  the rollback sequence can finish (a rumur liveness property).

Serial epoch model
------------------

``ocb_serial_epochs.m`` checks the 8-bit serial epochs and the dropped sets of
the Interface document (sections Epochs and Requests) over a run of any length.
Epoch numbers are kept modulo 8, and every bound that concerns the wrap is
scaled with 128 replaced by half the modulus:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Interface document
     - Model
   * - Epoch numbers
     - 256
     - 8
   * - *e* is after *c* when ``(e - c)`` modulo the count lies in
     - 1 to 127
     - 1 to 3
   * - A packet or write reaches the block before *C* passes its epoch by
     - 128
     - 4
   * - An epoch leaves a dropped set once *C* is past it by at least
     - 129
     - 5
   * - Executing epoch after *C* by at most
     - 127
     - 3
   * - Epochs in one dropped range, at most
     - 126
     - 2
   * - Open epochs
     - 4
     - 2

The rule is correct because of three relations between these numbers: a late
packet arrives while *C* is less than half the count past its epoch, its epoch
stays in the set until *C* is more than half the count past it, and the
re-execution, which runs less than half the count ahead of *C*, reaches the same
number only after that. The model keeps each relation with 4 for 128, and a
number comes round after eight epochs, within the model's reach. A modulus of 8
is the smallest at which a dropped range holds two epochs. The model checks
the relations at that size and does not prove the 8-bit block.

The controller ends epochs, commits and rolls back without limit, so the links
can stay idle across any number of commits, and a second rollback can follow
the first at any distance. It commits the executing epoch only as the
execution moves on, rolls back to any *C'* from *C* to the epoch before the
executing one, and sets *R* one past the executing epoch. A packet or write
waits on its link while commits and rollbacks are taken, and it then enters a
one-entry stage with the two flags of the Specification (section Rollback):
the receive buffer on ``ob_`` and the log's intake register on ``ib_``. A stored
block keeps a committed flag, which stands for eligibility by list position, and
a log entry keeps its replay and closed flags. Every packet and write carries
the fate that the controller gave its epoch (open, committed or abandoned),
which the block never reads. The checks are:

* No packet or write of a live epoch is found in a dropped set, so none is
  discarded or replayed.
* Every late packet of an abandoned epoch is discarded, and every late write
  of one is logged for replay and replayed. None is stored, released, dropped as
  committed, logged as open or trimmed.
* A stored packet is marked committed exactly when its epoch is committed, a
  block leaves only when its epoch is committed, and the cut on a rollback
  removes only blocks of abandoned epochs.
* The execution never reaches the number of an abandoned epoch that is still
  uncommitted.
* Open epochs never exceed the window, and the links, the buffer and the log
  can always drain.

One link is checked per run, because both links in one run did not finish
within five minutes. The constant ``OUTBOUND`` selects the link, and
``make model`` builds both runs from the one file. The constant ``OLD_RULE``
selects the replaced rule, under which a link empties its set when it delivers a
packet at or after the *R* of the last rollback. ``make model`` also runs that
variant on ``ob_`` and passes only when it ends with the assertion that a packet
of a live epoch is discarded. Its trace, from the run recorded below, is:

#. *C* is 0 and the execution ends epoch 1 and enters epoch 2.
#. A rollback with *C'* 0 and *R* 3 adds epochs 1 and 2 to the set.
#. With ``ob_`` idle, epochs 3 and 6 are committed, so *C* moves six epochs on.
#. The execution reaches epoch 1 again, and its first packet is sent.
#. The packet finds epoch 1 in the set and is discarded.

At 8 bits the same case is a rollback with *C'* 0x0A and *R* 0x0D, after which
the link stays idle while *C* moves 252 epochs on, and a posted write of epoch
0x0B is then discarded.

The following changes of the model were each run once with four threads:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - An epoch leaves the set once *C* is 3 past it
     - A late packet of a dropped epoch is stored, and a late write is dropped
       as committed.
   * - An epoch leaves the set once *C* is 4 past it
     - No error.
   * - An epoch leaves the set once *C* is 6 past it
     - A packet of a live epoch is discarded, and a write of a live epoch is
       marked for replay.
   * - Packets and writes reach the block until *C* is 4 past their epoch
     - No error.
   * - Packets and writes reach the block until *C* is 5 past their epoch
     - A late packet of a dropped epoch is stored, and a write of a committed
       or abandoned epoch is logged as open.
   * - The intake register compares the epoch with *C* when the write leaves it
     - A write of a committed or abandoned epoch is logged as open.

The leave point of the Interface document is therefore the latest that works,
and the arrival bound has one epoch of margin. In the model a packet or write
that reaches the block when *C* is exactly half the count past its epoch is
still handled correctly.

Queue pipeline model
--------------------

``ocb_queue_pipeline.m`` is the queue manager cycle by cycle. One rule is one
core_clk cycle, and its parameters are that cycle's inputs: an append to
either queue or none, whether the packet opens a new epoch, a commit of the
oldest open epoch, and a rollback. The state holds every table of the unit:

.. list-table::
   :header-rows: 1

   * - Table
     - Model
   * - Queue state
     - head, tail, cached next pointer of the head and of its successor,
       refresh read in flight (row, data, discard flag)
   * - Arbiter
     - registered eligibility, granted last cycle, round-robin pointer
   * - Free map
     - one bit per block, lowest free block allocated
   * - Epochs
     - first block per queue and open epoch, allocation mask per open epoch,
       oldest open epoch
   * - Descriptor memory
     - next pointer per block, one access per cycle
   * - Release
     - bank address stage and data capture stage

Only the stalls and bypasses of the plan are modelled. Ingress has priority on
the descriptor memory and on the hold banks, and a release or refresh read
slips by a cycle. A grant requests the read of the new successor's descriptor.
A queue is granted at most every second cycle, and eligibility is registered
from the next state. An append into an empty or short queue fills the cache
from its own descriptor write, and a refresh of a row written after it was
issued is discarded. Eligibility is by list position. A rollback stalls ingress
and release, waits until the release stages and refresh reads are empty, cuts
every queue back to the first block of its oldest open epoch and frees the
blocks of every open epoch's allocation mask in one cycle.

The checks are the ownership, data and order checks of the message model, and
in addition that every queue list is intact from head to tail, that no block of
an open epoch is granted, that the cached next pointer used by a grant equals
the descriptor in memory of a live block, and that the queues can always drain.

Sizes and results
-----------------

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Run time
   * - ``ocb_messages.m``
     - 2 queues, 2 blocks, 2 open epochs, epochs 0 to 4, 3 ``ob_`` packets,
       2 ``ib_`` writes, 2 entries on each link, 2 log entries
     - 2,166,927
     - 93 s
   * - ``ocb_serial_epochs.m``, ``ob_``
     - epochs modulo 8, 2 open epochs, 1 packet on the link, 1 receive buffer
       entry, 1 block
     - 1,483,040
     - 48 s
   * - ``ocb_serial_epochs.m``, ``ib_``
     - epochs modulo 8, 2 open epochs, 1 write in the FIFO, the intake
       register, 1 log entry
     - 2,044,624
     - 72 s
   * - ``ocb_serial_epochs.m``, ``ob_``, replaced rule
     - as above, stops at its counterexample
     - 60,537
     - under 1 s
   * - ``ocb_queue_pipeline.m``
     - 2 queues, 5 blocks (3 besides the two tails), 2 open epochs
     - 2,377,818
     - 125 s

Run times are with two threads on the development machine, from one
``make model`` run while the machine was also running other work, and most of
each is the liveness pass. The replaced-rule run is multithreaded, so its state
count and the order of its trace can differ between runs. Five blocks is the
smallest pipeline size at which a queue holds three packets, so that a refresh
reads a written row. A message model with three blocks, four packets and epochs
0 to 5 did not finish within thirty minutes.

With four threads, the serial epoch model with both links in one run did not
finish within five minutes, nor did a run of one link with two blocks or two
log entries. With two entries on each link, one link per run, it passed with
6,217,848 states in 164 s on ``ob_`` and 8,654,536 states in 230 s on ``ib_``.
These sizes are not part of ``make model``.

Findings
--------

Every finding below was a counterexample of a first version of a model or, in
the serial epoch model, of the replaced dropped-set rule. The models now check
the rule given here. Each finding except the serial epoch one is a test in the
project's protocol counterexample cases.

.. list-table::
   :header-rows: 1

   * - Model
     - Failing case
     - Rule now checked
   * - messages
     - A late ``ib_`` write of the dropped range arrives after a commit of *R*.
       It is at or before *C* and is dropped without replay. A late ``ob_``
       packet in the same position is released.
     - The dropped range is tested before the committed epoch, on both links.
   * - messages
     - After a rollback with *C'* after *C*, a late write of epoch *C'* ends the
       dropped range, and the late write of the next epoch is logged as open
       and trimmed.
     - A late packet of *C'* leaves the dropped set as it is. An epoch leaves
       the set only at a commit.
   * - messages
     - A second rollback whose *C'* is at or after the first one's *R* replaces
       the dropped range while a late write of the first range is still on the
       link. That write is then dropped without replay.
     - Each link keeps one bit per epoch, and a rollback adds its dropped
       range to the bits already set.
   * - pipeline
     - A rollback cuts a queue back but leaves the cached descriptors of its
       dropped blocks. The next appends see a full cache, and a later grant
       follows a dropped block's next pointer.
     - The cut clears both cache entries of a queue that becomes empty and the
       successor entry of a queue whose successor becomes the tail.
   * - pipeline
     - A grant leaves one block in the queue and the refresh reads the tail
       row, which still holds the descriptor of its previous use. The cache
       then looks full, the append into the tail does not fill it, and the next
       grant follows the old pointer.
     - No refresh is issued for the tail row. A grant that leaves a queue with
       one block or none issues no refresh, and the append fills the entry.
   * - serial epochs
     - A link stays idle after a rollback while *C* moves on, so the link
       delivers no packet at or after *R* and its set is never emptied. The
       execution comes round to the number of a dropped epoch, and its first
       packet is discarded.
     - An epoch leaves a link's set at the first commit after which it reads as
       after *C* again.

With the tail row never read, a refresh row is never written while the read is
in flight, so the discard rule for such refreshes is never taken in the model.
It is kept as a safeguard.

Decisions
---------

These rules are not stated in the Interface document or the plan and were
chosen while writing the models:

* A rollback while *C* is unknown loads *C* from *C'*, as a commit does.
* The controller never commits or names as *C'* an epoch of a dropped range,
  and *R* is after every epoch already used. In the message model epoch numbers
  therefore never repeat.
* Each link carries epochs in non-decreasing order within one execution.
  Eligibility by list position depends on it.
* During a rollback the log replays the writes of the dropped range only.
  Rollback done is sent when none of them is left in the log. A write of the
  new execution that is logged meanwhile stays for its commit.
* Trimming removes writes from the head of the log only, so a commit never
  passes a write of the dropped range that is still waiting for ``rp_``.
* A grant needs the head's cached descriptor. The refresh requested on a grant
  waits for the new head's descriptor when that is still being read, and a
  returning refresh loads the entry whose row it read, or is discarded.
* The fresh tail block of an append belongs to the allocation mask of that
  append's epoch. The first block of an open epoch was allocated by an earlier
  committed append, so the cut keeps it as the new tail.
* A released block returns to the free map after its data is captured, not at
  the grant.
* The arrival bound of the Interface document binds the senders. The serial
  epoch model holds it on the controller instead, which takes no commit or
  rollback that would pass the epoch of a packet or write still on a link by
  4.
* The executing epoch is at most 3 after *C*, a commit of the executing epoch
  moves the execution to the next epoch, and *R* is one past the executing
  epoch.
* A packet or write is given its two flags when it enters the receive buffer
  or the intake register, from the dropped set and the comparison with *C*.
  While it waits, a commit that covers its epoch sets committed and a rollback
  whose range holds its epoch sets dropped, and it is then decided from the
  flags alone.

What the models leave out
-------------------------

* In the message model, serial epoch wrap-around: its epochs are the integers
  0 to 4, and the serial epoch model checks the wrap at modulus 8. The 8-bit
  comparison itself is left to the testbench.
* Four open epochs and 16 queues: every model uses two open epochs, and the
  message and pipeline models use two queues.
* The replayed writes at the head of the log, which count as one epoch in the
  window: the message and serial epoch models count only open epochs.
* In the serial epoch model, both links in one run and the window that they
  share, queues and their order (one block, released from the head), more than
  one packet or write on a link, *C* unknown after a core reset, and *R* beyond
  one past the executing epoch. A commit updates the dropped sets and the flags
  in the same step, so the thermometer decoders, the register of the old
  committed epoch and the gated clocks of the Specification (section Rollback)
  are not modelled.
* Configuration packets, pause, malformed packets, error and watermark
  responses, and the error queue.
* One-beat and two-beat packets, the hold bank parity, beat addresses, the
  16-beat split on ``rp_`` and the log's beat capacity.
* Credit counting beyond the link depth, the asynchronous FIFOs, the device
  port and both resets during traffic.
* In the pipeline model, the ``ck_`` timing of commit and rollback (one cycle
  each), the release unit's FIFO backpressure, and rollbacks that keep a
  committed part of an open epoch (the pipeline model rolls back every open
  epoch).
