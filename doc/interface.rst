Interface
=========

The block ``ocb`` has five transaction ports, the memory-fabric pass-through,
three clocks, two resets and the scan ports. This document gives what is seen at
each of them, the message formats, the configuration registers and the outcome
wherever two requests meet on one address or resource. The parameter
``NUM_QUEUES`` is 8. Every queue field is 5 bits wide whatever the parameter.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - 1.0 GHz, from the chipset PLL. Clocks ``ob_``, ``ck_`` and ``rp_``.
   * - ``io_clk``
     - in
     - 800 MHz, asynchronous to ``core_clk``. Clocks ``dv_`` and ``ib_``.
   * - ``fab_clk``
     - in
     - 1.2 GHz, asynchronous to both. Clocks ``fab_in`` and ``fab_out``.
   * - ``core_rst_n``
     - in
     - Asynchronous, active low. Resets the core_clk domain.
   * - ``io_rst_n``
     - in
     - Asynchronous, active low. Resets the io_clk domain.

Every port is sampled and driven on the rising edge of its clock. Each reset is
synchronized into its own domain by three flip-flops and into the other domain
by three more, and every functional flip-flop has a synchronous reset. The
fab_clk domain has no reset.

Each reset must be held low for at least 20 ns with both ``core_clk`` and
``io_clk`` running (20 core_clk and 16 io_clk cycles). That covers three cycles
to reach its own domain, three cycles of the other clock to reach the far ends
of the two FIFOs, and the cycles in which the regional clock gates are forced
open and the synchronous resets take effect. A shorter pulse is not supported.

The block sees a reset once it has passed its three-flop synchronizer and
cleared the registers behind it, so the ports follow ``core_rst_n`` and
``io_rst_n`` up to four cycles of their own clock late. From the fifth rising
edge of ``core_clk`` after ``core_rst_n`` falls, until its release has also
crossed into the io_clk domain and back, the block accepts nothing and sends
nothing on the core_clk ports: ``ob_credit``, ``ck_req_ready``,
``ck_rsp_valid`` and ``rp_valid`` are low. The same holds for ``ib_ready`` and
``dv_valid`` from the fifth rising edge of ``io_clk`` after ``io_rst_n`` falls,
until its release has crossed into the core_clk domain and back, with the one
exception that is given under Reset of one domain below. A transfer in the
first four cycles after the reset pin falls is taken by logic that the reset
then clears. The link partners share their domain's reset, so they are in
reset too.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

A reset of the core domain clears every core_clk flip-flop and both ends of
both asynchronous FIFOs. The hold buffer, the queues, the replay log and the
committed epoch are lost. The link partners on core_clk share ``core_rst_n``
and clear their own state with it (the ``ob_`` sender's credit count among it).
After the release, the committed epoch is unknown. No credit is returned, no
block is released and the log is not trimmed until the first commit or rollback
message loads it. Then the block returns its eight ``ob_`` credits, one a cycle.

The device port holds a whole block (one or two beats) in io_clk registers
before it raises ``dv_valid`` for its first beat, and a core reset does not
clear those registers. A block that has started on ``dv_`` is therefore
finished during a core reset. A block that was still in the outbound FIFO is
lost. ``ib_ready`` is low from the time the core reset reaches the io_clk
domain until its release has crossed back.

A reset of the io domain clears every io_clk flip-flop and both ends of both
asynchronous FIFOs. A block is lost if any of its beats is in the device port or
the outbound FIFO when the reset reaches the io_clk domain, or is written into
the FIFO before the reset reaches the FIFO's core end. The release unit drops
the rest of a block that it was writing into the FIFO then, so the first ``dv_``
beat after the reset is the first beat of a block. Lost blocks count as released
and are not sent again. At most 20 beats are never sent: three in the device
port, 16 in the FIFO and the second beat that the release unit drops. With the
first beat of a block that had already left on ``dv_``, the lost blocks hold at
most 21 beats. The replay log drops the inbound write that it was receiving,
rewinds to the end of the last complete write and takes the next beat as the
first beat of a write. The hold buffer, the queues and the committed epoch are
kept.

Transfers on a port whose logic is in reset are not accepted. After a reset
ends, a port may be used in the first cycle in which its ready or credit allows
it.

Outbound link (``ob_``)
------------------------

Posted writes, doorbells and configuration packets arrive on a credit link. The
sender holds one credit for each free beat of the eight-beat receive buffer and
may drive ``ob_valid`` only while it holds one. Each ``ob_credit`` pulse returns
one credit. There is no ready signal.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``ob_valid``
     - 1
     - in
     - A beat is present.
   * - ``ob_kind``
     - 2
     - in
     - 0 posted write, 1 doorbell, 2 configuration, 3 reserved.
   * - ``ob_queue``
     - 5
     - in
     - Device queue, below ``NUM_QUEUES``.
   * - ``ob_epoch``
     - 8
     - in
     - Checkpoint epoch of the packet.
   * - ``ob_addr``
     - 41
     - in
     - Beat address (byte address bits 45 to 5), or the register number of a
       configuration packet.
   * - ``ob_last``
     - 1
     - in
     - Last beat of the packet.
   * - ``ob_data``
     - 256
     - in
     - Payload beat.
   * - ``ob_credit``
     - 1
     - out
     - Returns one credit.

Kind, queue, epoch and address are taken from the first beat of a packet and
ignored on the second. Packets are:

.. list-table::
   :header-rows: 1

   * - Kind
     - Beats
     - Meaning
   * - posted write
     - 1 or 2
     - A 32-byte or 64-byte write. Beat *i* goes to beat address
       ``ob_addr + i``.
   * - doorbell
     - 1
     - A doorbell write, sent with ``dv_doorbell`` high.
   * - configuration
     - 1
     - Writes ``ob_data[31:0]`` to the register ``ob_addr[3:0]``.

A packet with kind 3, a doorbell or configuration packet without ``ob_last``,
or a write whose second beat lacks ``ob_last`` is malformed. Its beats are
discarded up to and including the next beat with ``ob_last``, their credits are
returned and an error response is sent. A write or doorbell with a queue at or
above ``NUM_QUEUES`` is discarded in the same way. A packet with several faults
is reported once, for the first fault in this order: kind 3 (0x11), a missing
``ob_last`` (0x12), then an unknown register (0x13) or queue (0x10).

Each accepted beat is acknowledged by a credit once it leaves the receive
buffer, whether its packet was stored, discarded or applied as configuration. A
well-formed packet leaves as a whole. The beats of a malformed packet leave one
at a time as they reach the head of the buffer, so a malformed run longer than
the eight-beat buffer is drained, and its error is reported once the fault is
seen, without waiting for the last beat. Accepted packets are handled strictly
in arrival order.

Epochs
~~~~~~

Epochs are 8-bit serial numbers. Epoch *e* is after epoch *c* when
``(e - c) mod 256`` lies between 1 and 127, and at or before it otherwise. The
committed epoch *C* is the last one committed. Every packet and inbound write
must reach the block before *C* passes its epoch by 128, and every epoch that a
link sends is after *C* or at most 127 before it, because a serial number
cannot be told apart from one 256 later. Configuration packets and packets that
are discarded with an error are handled when they reach the head of the receive
buffer, whatever their epoch. A write or doorbell is handled by its epoch *e*:

.. list-table::
   :header-rows: 1

   * - Epoch
     - Outcome
   * - at or before *C*
     - Stored and released without waiting for a commit.
   * - in the dropped set of the link (see Requests below)
     - Discarded without an error. Its credits are returned.
   * - after *C*, one of the open epochs, or a fifth epoch while fewer than
       four are open
     - Stored. It is released once its epoch commits.
   * - after *C* while four other epochs are open
     - Held at the head of the receive buffer, with its credits, until a commit
       closes an epoch.

A packet's outcome is decided when the block takes it from ``ob_``, and a
packet that waits in the receive buffer keeps it while *C* moves. A packet of
an open epoch becomes committed when a commit covers its epoch. A rollback
discards the buffered writes and doorbells of its dropped range.

While *C* is unknown, after a core reset, no credit is returned, so no packet
arrives.

Storage and release
~~~~~~~~~~~~~~~~~~~

The hold buffer has 256 blocks of 64 bytes. Each queue owns one empty block as
its tail, so 248 blocks hold packets. A packet takes one block, whether it has
one beat or two. While no block is free, the packet at the head of the receive
buffer waits, with its credits, and paused queues release their eligible blocks
meanwhile (Configuration registers).

Blocks of one queue leave on ``dv_`` in the order in which their packets were
accepted, so a doorbell leaves only after every earlier write of its queue. A
block leaves once its epoch is committed and every earlier block of its queue
has left. The order between queues is free. The release unit picks among the
queues with eligible blocks in round-robin order, one queue a cycle and each
queue at most every second cycle.

Eligibility follows the position in the list, not a comparison of epochs. Each
queue keeps the first block of each open epoch. Every block ahead of the first
block of its oldest open epoch is committed, however many commits have passed
since it was stored.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

The registers are written by configuration packets and cannot be read. A write
takes effect after every packet accepted before it has been stored, and before
any packet accepted after it is stored.

.. list-table::
   :header-rows: 1

   * - Number
     - Name
     - Bits
     - Reset
     - Description
   * - 0
     - ``QUEUE_PAUSE``
     - 23:0
     - 0
     - A queue whose bit is set is not picked for release, except while the
       packet at the head of the receive buffer waits for a free block.
       Packets are still stored. Bits at or above ``NUM_QUEUES`` are ignored.
   * - 1
     - ``BUFFER_WATERMARK``
     - 8:0
     - 192
     - The buffer watermark is raised while more blocks than this hold packets.
   * - 2
     - ``LOG_WATERMARK``
     - 8:0
     - 192
     - The log watermark is raised while more data beats than this are in the
       replay log.

A write to any other register number is discarded with an error response. A
pause stops picks of its queue at most two cycles after the packet leaves the
receive buffer, and again at most two cycles after a packet that waited for a
free block is stored. A block picked before then is sent.

Checkpoint messages (``ck_``)
------------------------------

Requests and responses are 32-bit messages with valid and ready. A transfer
takes place in a cycle where both are high.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``ck_req_valid``
     - 1
     - in
     - A request is present.
   * - ``ck_req_data``
     - 32
     - in
     - Request.
   * - ``ck_req_ready``
     - 1
     - out
     - The request is taken.
   * - ``ck_rsp_valid``
     - 1
     - out
     - A response is present.
   * - ``ck_rsp_data``
     - 32
     - out
     - Response.
   * - ``ck_rsp_ready``
     - 1
     - in
     - The response is taken.

Requests
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``[31:28]``
     - Request
     - Fields
   * - 1
     - commit
     - ``[7:0]`` epoch *E*
   * - 2
     - rollback
     - ``[7:0]`` committed epoch *C'*, ``[15:8]`` restart epoch *R*

Other bits are ignored. A commit of *E* after *C*, or any commit while *C* is
unknown, sets *C* to *E*, closes every open epoch at or before *E* and lets the
log trim every write of those epochs. A commit at or before *C* is stale: it is
ignored and reported as an error.

A rollback names the last committed epoch *C'* and the first epoch *R* of the
re-execution. *R* must be after *C'*, and *C'* must not be before *C*. A
rollback that breaks either rule is ignored and reported as an error. A valid
rollback first acts as a commit of *C'* where *C'* is after *C*. Then the
epochs after *C'* and before *R* form the dropped range, and:

#. Ingress stops taking packets from the receive buffer. Every write and
   doorbell of the dropped range, buffered, partly received or arriving later,
   is discarded.
#. Release finishes the block that it is sending and picks no more.
#. Every queue is cut back to its last committed block, and every block of the
   dropped range returns to the free pool.
#. The log replays on ``rp_``, in arrival order, every write of the dropped
   range that it holds and every inbound write of the dropped set that reaches
   it later, and drops them. Writes of *R* and later epochs stay in the log
   for their commit, whenever they were logged.
#. A rollback-done response is sent once the queues are cut back and no write
   of the dropped range is left in the log.

No packet or write of *R* or a later epoch may reach the block before the
rollback is taken, because the rollback drops such a packet and replays such a
write.

Each link keeps its own dropped set of epochs. A rollback adds its dropped
range to the set and keeps what an earlier rollback put there. An epoch leaves
the set at the first commit after which it reads as after *C* again, that is
once *C* is at least 129 past it. Because every packet and write reaches the
block before *C* passes its epoch by 128, each late packet or write of a
dropped epoch finds its epoch in the set, and the re-execution cannot use the
number again until the epoch has left. The controller never commits, or names
as *C'*, an abandoned epoch, and epochs never decrease on a link within one
execution. On each link, every packet or write of the execution that a rollback
ends arrives before the first packet or write of its re-execution. Since *R* is after *C'*, a dropped range holds at most 126 epochs.

The dropped set is tested before the committed epoch, on both links. A late
packet of the dropped set is therefore discarded, and a late inbound write of
the dropped set is replayed, even after a commit has passed its epoch number.
In the window of four open epochs, the inbound writes of the dropped set that
wait for replay count as one epoch.

``ck_req_ready`` is low from the cycle after a valid rollback is taken until
its rollback-done response has been sent. A commit or rollback that follows a
rollback therefore waits for it. A rollback that breaks a rule holds
``ck_req_ready`` low for one cycle. Commits are taken one a cycle.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``[31:28]``
     - Response
     - Fields
   * - 1
     - rollback done
     - ``[7:0]`` *C'*, ``[15:8]`` *R*
   * - 2
     - watermark
     - ``[0]`` buffer above its watermark, ``[1]`` log above its watermark
   * - 3
     - error
     - ``[7:0]`` code, ``[27]`` earlier errors were lost

A watermark response is sent when either bit differs from the bits last sent,
with both bits as they are when it is sent. The buffer bit follows the count of
blocks that hold packets by up to four core cycles, and the log bit follows the
count of data beats in the log by one. A watermark write reaches the buffer bit
one cycle after it takes effect and the log bit one or two cycles after. A
change that is undone within that time may send no response. After a core reset
both bits are low, and the reset itself sends no response. Error codes:

.. list-table::
   :header-rows: 1

   * - Code
     - Error
   * - 0x01
     - unknown request
   * - 0x02
     - stale commit
   * - 0x03
     - rollback with *R* not after *C'*, or *C'* before *C*
   * - 0x10
     - ``ob_`` queue at or above ``NUM_QUEUES``
   * - 0x11
     - ``ob_`` kind 3
   * - 0x12
     - ``ob_`` packet of the wrong length
   * - 0x13
     - configuration write to an unknown register

Four errors can wait behind the response on the port, and an error that finds
no room is lost. Bit 27 is then set in the next error response put on the port
after the loss, and a response already on the port keeps its bits. Where
several responses are ready in one cycle, rollback done goes first, then an
error, then a watermark.

Replay port (``rp_``)
----------------------

Replayed inbound writes leave toward the memory fabric with valid and ready.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``rp_valid``
     - 1
     - out
     - A beat is present.
   * - ``rp_addr``
     - 41
     - out
     - Beat address of this beat.
   * - ``rp_last``
     - 1
     - out
     - Last beat of a write.
   * - ``rp_data``
     - 256
     - out
     - Payload beat.
   * - ``rp_ready``
     - 1
     - in
     - The beat is taken.

Each replayed write has the beats, addresses and data of the inbound write, in
its order. A write longer than 16 beats is replayed as successive writes of at
most 16 beats, with the same beats and addresses. Writes are replayed in the
order in which they arrived on ``ib_``.

Device port (``dv_``)
----------------------

Released blocks leave toward the device on io_clk with valid and ready.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``dv_valid``
     - 1
     - out
     - A beat is present.
   * - ``dv_queue``
     - 5
     - out
     - Queue of the block.
   * - ``dv_doorbell``
     - 1
     - out
     - The block is a doorbell.
   * - ``dv_addr``
     - 41
     - out
     - Beat address of this beat.
   * - ``dv_last``
     - 1
     - out
     - Last beat of the block.
   * - ``dv_data``
     - 256
     - out
     - Payload beat.
   * - ``dv_ready``
     - 1
     - in
     - The beat is taken.

A block is sent as the packet that filled it, one or two beats. Once
``dv_valid`` is high it stays high, with the beat unchanged, until the beat is
taken.

Inbound copy port (``ib_``)
----------------------------

Copies of the root complex's DMA writes arrive on io_clk with valid and ready.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``ib_valid``
     - 1
     - in
     - A beat is present.
   * - ``ib_epoch``
     - 8
     - in
     - Epoch of the write, taken from its first beat.
   * - ``ib_addr``
     - 41
     - in
     - Beat address of the first beat, taken from its first beat.
   * - ``ib_last``
     - 1
     - in
     - Last beat of the write.
   * - ``ib_data``
     - 256
     - in
     - Payload beat.
   * - ``ib_ready``
     - 1
     - out
     - The beat is taken.

``ib_ready`` is a register output. It falls only when the inbound FIFO is
full, or while the io domain or the far end of the FIFO is in reset. A write
is handled by its epoch at the core end of the FIFO:

.. list-table::
   :header-rows: 1

   * - Epoch
     - Outcome
   * - at or before *C*
     - Dropped: its memory write is already part of the committed state.
   * - in the dropped set of the link
     - Logged and replayed on ``rp_`` in arrival order.
   * - after *C*, within four open epochs
     - Logged until its epoch commits, then dropped.
   * - after *C* while four other epochs are open
     - Held at the core end of the FIFO until a commit closes an epoch.

The outcome is decided when the write reaches the core end of the FIFO, and
the write keeps it while it waits there and while it is in the log. A logged
write of an open epoch is trimmed once a commit covers its epoch, however long
the trim waits. Writes still inside the FIFO are decided only when they reach
its core end, so they too must reach it before *C* passes their epoch by 128.

While *C* is unknown the head write waits at the core end of the FIFO. The log
holds 256 data beats and 128 writes. When either is full, the head write waits.
An inbound write has at most 256 beats, because the log replays a write only
once it is complete.

Memory-fabric pass-through
--------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``fab_in``
     - 544
     - in
     - Bus from the memory fabric, west edge.
   * - ``fab_out``
     - 544
     - out
     - ``fab_in`` two fab_clk cycles later, east edge.

Nothing else in the block reads or drives the bus. It has no reset, so
``fab_out`` is unknown for the first two cycles after power-up.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``scan_en``
     - 1
     - in
     - Shift enable. Holds every regional clock gate open.
   * - ``scan_in``
     - 16
     - in
     - Chain inputs.
   * - ``scan_out``
     - 16
     - out
     - Chain outputs.

Chains 0 to 9 are on core_clk, 10 to 13 on io_clk and 14 and 15 on fab_clk.
The scan ports have a budget of 400 ps against their chain's clock in
functional mode and 2 ns in shift mode, at 100 MHz on all three clocks. The
requirements give these ports no figure, so both are the specification's
choices. The RTL ties ``scan_out`` low. The chains are stitched after synthesis, and the
kit's scan flip-flops have an inverting output, so each chain's output is the
inverse of its last flop.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Append and release of one queue in one cycle
     - Both take place. The appended block is behind every block already in
       the queue.
   * - Ingress and release on one hold bank or on the descriptor memory
     - Ingress goes first. The release read waits a cycle.
   * - Commit and rollback back to back
     - The second waits for the first: a commit takes one cycle, a rollback
       holds ``ck_req_ready`` low until its response is sent.
   * - Rollback in mid-packet
     - The packet is discarded if its epoch is in the dropped set, and stored
       whole otherwise.
   * - Configuration write against packets of the same queue
     - Applied between the packets around it in arrival order. Whether a block
       of the queue picked within two cycles of a pause is sent is free.
   * - Full hold buffer
     - The head packet waits with its credits.
   * - Full log
     - The head write waits in the inbound FIFO. ``ib_ready`` falls when the
       FIFO fills.
   * - Fifth open epoch
     - The packet or write waits until a commit closes an epoch.
   * - Queue at or above ``NUM_QUEUES``
     - Discarded, credits returned, error 0x10.
   * - Commit before the committed epoch is known
     - Loads it.
