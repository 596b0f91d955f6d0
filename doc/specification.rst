Specification
=============

The output-commit buffer ``ocb`` holds every posted write and doorbell bound
for a device until the checkpoint epoch that produced it has committed. It also
logs the inbound DMA writes of uncommitted epochs, so that memory can be
brought forward again after a rollback. It is one flat block in ASAP7 with a
1.0 GHz core clock, and the chipset contains four of them, one for each
root-port group. What is seen at the ports is given in the Interface document.

Data flow
---------

Outbound packets enter at the north edge on the ``ob_`` credit link. An ungated
capture register takes each beat, and the ingress unit holds it in the
eight-beat receive buffer. For a write or a doorbell, ingress writes the
payload into the empty block at the tail of the packet's queue, takes a fresh
block from the free bitmap, and writes the tail block's descriptor with the
fresh block as its successor. The fresh block becomes the queue's new tail. A
configuration packet writes its register when it leaves the receive buffer, in
order with the packets around it.

The queue manager keeps the list of each device queue. When a queue's head
block is eligible, a round-robin arbiter can grant the queue, and the release
unit then reads the block from the hold banks and writes its beats into the
outbound asynchronous FIFO. The device port drains the FIFO on io_clk at the
south edge, and the released block returns to the free bitmap.

Inbound DMA copies enter at the south edge on ``ib_``, on io_clk. The inbound
port passes them through the inbound asynchronous FIFO to the replay log, which
stores the data beats and one header for each write in arrival order. A commit
trims the log. A rollback drops the uncommitted outbound blocks, and the log
then replays its writes in arrival order on ``rp_`` at the north edge.

The checkpoint unit takes the commit and rollback messages on ``ck_``, keeps
the committed epoch, runs the rollback sequence and sends the responses.

The 544-bit memory-fabric bus crosses the block from west to east through two
fab_clk register stages. It has no other connection.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
     - Clock and region
   * - ``ocb``
     - Top level with the units, regional clock gates and reset synchronizers
     -
   * - ``ocb_clock_ctrl``
     - Registered enables of the four regional gates
     - core_clk, ungated
   * - ``ocb_ingress``
     - Receive buffer and credits, decode, allocation, hold bank and
       descriptor writes, discard of dropped epochs
     - core_clk, ingress
   * - ``ocb_config``
     - Configuration registers
     - core_clk, ingress
   * - ``ocb_free_map``
     - Free bitmap of 256 blocks and one mask for each open epoch, with one
       allocation and up to two frees a cycle
     - core_clk, ingress
   * - ``ocb_hold_bank`` (2)
     - One 256-bit bank of two 256x128 macros, with write staging and read
       capture
     - core_clk, hold
   * - ``ocb_queue_mgr``
     - Queue state, descriptor cache and prefetch, eligibility, one-cycle
       arbiter, rollback cut-back, descriptor macro
     - core_clk, release
   * - ``ocb_release``
     - Block read sequencing and outbound FIFO write
     - core_clk, release
   * - ``ocb_async_fifo`` (2)
     - Gray-pointer FIFO, 16 entries of 305 bits outbound and 8 of 307 bits
       inbound
     - write and read clocks
   * - ``ocb_device_port``
     - ``dv_`` handshake, holding a whole block before offering it
     - io_clk
   * - ``ocb_inbound_port``
     - ``ib_`` handshake with a registered ready
     - io_clk
   * - ``ocb_replay_log``
     - Intake register, log write, trim and replay on ``rp_``
     - core_clk, log
   * - ``ocb_checkpoint``
     - ``ck_`` messages, committed epoch, rollback sequence, responses
     - core_clk, ungated
   * - ``ocb_fabric_pipe``
     - Two 544-bit register stages
     - fab_clk
   * - ``ocb_sram_256x128``, ``ocb_sram_256x64``, ``ocb_sram_128x64``
     - Macro wrappers
     -
   * - ``ocb_clock_gate``, ``ocb_sync``, ``ocb_reset_sync``
     - Cell wrappers
     -

The sizing parameter ``NUM_QUEUES`` is 8, and 8 to 24 are accepted. It scales
the queue manager, at about 178 flip-flops for each queue (head, tail, two
cached descriptors without their queue field, and four epoch boundaries). The
plan started from 16 queues. The first synthesis of the full design gave
106,384 cells at 16 queues and 92,866 at 8, against a planned size of about
50,000, so the smallest accepted count was chosen (runs, first synthesis). The
cell count is dominated by the wide storage that ASAP7 maps to flops with an
enable multiplexer (the two FIFOs, the receive buffer and the per-epoch masks),
not by the queue count.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Organisation
   * - Hold buffer
     - ``fakeram_256x128``
     - 4
     - Two banks of two macros, each bank 256 rows of 256 bits (16 KB)
   * - Descriptors
     - ``fakeram_256x64``
     - 1
     - One word for each block
   * - Log data
     - ``fakeram_256x128``
     - 2
     - One 256-bit bank of 256 beats, used as a ring
   * - Log headers
     - ``fakeram7_128x64``
     - 1
     - One word for each logged write of up to 16 beats, used as a ring

Hold buffer
~~~~~~~~~~~

A block holds 64 bytes, two beats, and its number is the row in both banks. A
64-byte write puts beat 0 in bank 0 and beat 1 in bank 1. A one-beat packet (a
32-byte write or a doorbell) uses one bank, the one given by the lowest bit of
the row.

Without a write mask on the macros, a descriptor is written once and whole. For
that reason each queue owns one allocated empty block as its tail, and a packet
is written into that block together with the number of the fresh block that
follows it. A one-beat packet therefore lands in a row chosen when its block
was allocated, before its length was known. The allocator alternates the parity
of fresh blocks, which spreads the one-beat packets of a busy queue over both
banks. The stated rates do not depend on it (see Access budgets).

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 40:0
     - address
     - Beat address of beat 0 (byte address bits 45 to 5)
   * - 48:41
     - next
     - Successor block
   * - 53:49
     - queue
     - Device queue
   * - 61:54
     - epoch
     - Checkpoint epoch of the packet
   * - 62
     - doorbell
     - The packet is a doorbell
   * - 63
     - length
     - 1 for two beats, 0 for one

A descriptor that is appended while its queue has fewer than two cached
entries is loaded into the cache from the write itself and is not read back.

Log header
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 40:0
     - address
     - Beat address of the first beat
   * - 48:41
     - epoch
     - Epoch of the write
   * - 52:49
     - beats
     - Number of beats less one
   * - 60:53
     - slot
     - Data row of the first beat
   * - 63:61
     -
     - Zero

A write longer than 16 beats takes one header for each 16 beats.

Access budgets
~~~~~~~~~~~~~~

The macros have a single port. At the stated rates the block accepts
a = 1.0 beat and releases r = 0.8 beat in each core cycle (one beat per
io_clk cycle at 800 MHz). Ingress has priority, and a release read that meets
an ingress write on the same macro slips by one cycle. A two-beat read keeps
the capture registers for two cycles, so the release cannot read in the cycle
after it. With the buffer full, ingress waits for the release to free a block,
and each write then follows a release read by five cycles. Writes timed in this
way would settle on the release's read cycles, so a packet does not take a
block in the first cycle in which the block is offered if a two-beat read is in
flight, since its staged write would meet the next read. It takes it one cycle
later, and the write then falls in the cycle after the next two-beat read,
which the release cannot use. A two-beat read goes ahead of the staged writes
in both banks, however, when no read is in flight, the free bitmap offers no
block, and the queue manager holds a spare grant and has the head block of
every queue that holds a block in its cache (registered a cycle earlier). The
staged writes then wait one cycle and take the cycle after the read, which has
no read. No new write can arrive in that cycle, because ingress stores only
into an offered block. Otherwise the writes keep their priority, so that the
release does not outrun the queue manager. Its cache is refilled only in
cycles that the descriptor macro has free, and a queue left without a cached
head would be passed over while queues that are fed from appends are granted.
With a share p of
one-beat packets, a packet carries 2 − p beats on average, and each packet
takes one descriptor write on arrival and one descriptor read on release.

.. list-table:: Accesses per core cycle
   :header-rows: 1

   * - Macro
     - Traffic
     - Writes
     - Reads
     - Sum
   * - Each hold bank
     - 64-byte writes
     - a / 2 = 0.50
     - r / 2 = 0.40
     - 0.90
   * - Descriptor memory
     - 64-byte writes
     - a / 2 = 0.50
     - r / 2 = 0.40
     - 0.90
   * - Each hold bank
     - one packet in eight of one beat, banks alternating
     - 0.50
     - 0.40
     - 0.90
   * - Busier hold bank
     - one packet in eight of one beat, all in one bank
     - 8 / 15 = 0.53
     - 0.8 × 8 / 15 = 0.43
     - 0.96
   * - Descriptor memory
     - one packet in eight of one beat
     - 8 / 15 = 0.53
     - 0.8 × 8 / 15 = 0.43
     - 0.96
   * - Log data bank
     - any
     - 0.80
     - replay only
     - 0.80
   * - Log header memory
     - 64-byte inbound writes
     - 0.40
     - replay only
     - 0.40

With one packet in eight of one beat, eight packets carry 15 beats. The rates
of the Interface document are specified for 64-byte writes with at most one
such packet in eight.

Denser mixes are limited by the descriptor macro, which takes
(a + r) / (2 − p) accesses a cycle. At full rate on both sides this stays
within one access for p up to 0.2 (one packet in five). Above that, ingress
keeps its full rate and release gets r = 1 − p beats a cycle while the buffer
fills. With p = 0.5 release falls to 0.5 beat, 62% of the io_clk rate. Once the
buffer is full, intake and release settle at a = r = min(0.8, 1 − p / 2).
Where 1 − p / 2 is the smaller, that figure needs the descriptor macro in every
cycle, and the hold banks keep up with it only because two-beat reads go ahead
of staged writes as described above. The block then comes within 1% of it. For
p below 0.4 the bound is the io_clk rate, which the block keeps. A stream of
doorbells alone moves 0.5 beat a cycle. The hold bank that takes all one-beat
packets in the worst case carries the same load as the descriptor macro, and
the limit is the same.

A single queue can be granted every second cycle, one block at a time. It moves
one beat a cycle with 64-byte writes and 0.5 beat a cycle with one-beat packets
alone.

The log data bank takes the inbound writes first. A replay reads at most one
beat in two cycles and one header for each write. It moves 0.5 beat a
cycle with no inbound traffic and 0.2 beat a cycle with inbound writes at the
full io_clk rate. A full log of 256 beats takes about 512 cycles to replay
without inbound traffic, plus two cycles for each header.

SRAM timing
~~~~~~~~~~~

The macros have a typical view only. Their clock-to-output is 218 ps and their
setup time 50 ps in that view, and sign-off derates them by 10% to 240 ps and
55 ps. Figures in this document that rest on these values are marked as
estimates.

Epochs
------

Epochs are 8-bit serial numbers. At most four uncommitted epochs are open at a
time. The window is checked where the traffic enters its store: in ingress for
``ob_`` packets and at the core end of the inbound FIFO for ``ib_`` writes. A
write or doorbell of a fifth epoch stays at the head of the receive buffer, and
its credits are not returned. An inbound write of a fifth epoch stays in the
log's intake register at the core end of the inbound FIFO.

For each open epoch, the queue manager records the first block of that epoch in
each queue, and the free bitmap keeps a 256-bit mask of the blocks allocated in
it. A fresh block leaves the bitmap and enters its mask one cycle after it is
allocated, and the allocator skips it meanwhile. The mask write is dropped if a
commit has closed the epoch in between. The block is still the empty tail of
its queue in that cycle, so it cannot be released, and a rollback cuts back
only after ingress has gone quiet. The replay log records the header index and
the data row at which each open epoch begins. A trim on a commit is then a move
of the log's head pointers. A commit retires the boundaries and masks of the
epochs it closes.

After a core reset the committed epoch is unknown. Ingress returns no credit,
release and trimming stay idle, and the head inbound write waits, until the
first commit or rollback message loads the committed epoch.

Eligibility
~~~~~~~~~~~

A block is eligible when it lies ahead of its queue's first block of an open
epoch, or when the queue holds no block of an open epoch. The epoch stored in the
descriptor is not compared with the committed epoch. A comparison of 8-bit
serial numbers holds only while the two are less than 128 apart. A committed
block that waits behind a stalled device while 128 further commits pass would
read as uncommitted and would stay in the buffer. The position in the list does
not age. A queue whose ``QUEUE_PAUSE`` bit is set is not eligible, except while
the packet at the head of the receive buffer waits for a free block. Ingress
registers that wait, and the queue manager clears its pause mask with it ahead
of the eligibility register, because a paused queue can hold every block while
the write that resumes it waits behind that packet.

The eligibility vector is registered from the next state of each queue, so that
a queue granted in one cycle is seen with its new head two cycles later. The
two-entry descriptor cache holds the head block and its successor, and a grant
prefetches the descriptor after the successor. A read that lands in an empty
head entry fetches that block's successor in the next cycle, so that a queue
whose successor was lost to a descriptor port conflict is back to one grant
every second cycle after one slow pick. A read that waits for the port behind
ingress appends is kept. A queue without a cached head is not eligible, so its
refill goes ahead of prefetches and chained reads, and a dropped prefetch or
chained read is issued later as a refill. A queue that the arbiter passes over
while it waits for its head is marked, and until it is granted only the queues
up to it in the rotation may be granted. A queue that is paused, at an epoch
boundary or empty loses its mark. The arbiter therefore passes over a
backlogged queue in at most one round, also while the descriptor macro is busy
in every cycle. A queue that becomes empty issues no refresh read, and a
refresh of a row that was written after the read was issued is discarded.

Rollback
~~~~~~~~

A rollback message names the committed epoch C' and the first epoch R of the
re-execution. The epochs after C' and before R form the dropped range. The
sequence is:

#. The checkpoint unit takes the message, applies it as a commit of C' where
   C' is after the committed epoch, records the dropped range and holds
   ``ck_req_ready`` low.
#. Ingress stops taking packets from the receive buffer. Writes and doorbells
   of the dropped range, whether buffered, partly received or arriving later,
   are discarded, their credits are returned and their fresh blocks are freed.
#. Release sends the blocks already granted and grants no more, and the queue
   manager waits for the release pipeline and the spare grant entry to empty.
#. Each queue's tail is set back to the first block of its oldest dropped
   epoch, which becomes its empty tail. The masks of the dropped epochs return
   the remaining dropped blocks to the free bitmap in one cycle.
#. The log trims the entries of its table that C' closes and moves the entries
   of the dropped range, oldest first, into the replayed writes at its head.
   It replays them on ``rp_`` in arrival order and drops them. Entries of the
   re-execution stay in the table for their commit.
#. The rollback-done response is sent once the queues are cut back and no write
   of the dropped range is left in the log.

The log starts its part only after the cut, so writes of the re-execution may
already be logged by then. Because every write of the execution that a
rollback ends reaches the log before the first write of its re-execution
(Interface, Requests), their entries lie behind those of the dropped range, and
the move stops at the first entry outside the range. Writes of the dropped range that
reach the log before it starts are logged as open and move with their entries.

Ingress and the replay log each keep a dropped set of 256 bits, one per epoch
number. A rollback ORs its range into the set. On every commit, and on the
commit that a rollback applies, the epochs that read as after the new committed
epoch but not after the old one leave the set. For a move from C0 to C1 these
are the epochs from C0 + 128 to C1 + 127, one bit each, taken from a mask that
two thermometer decoders build from the two values. The old committed epoch is
a register of each unit, loaded at every edge of its gated clock, and both
gates open in the cycle after a commit is taken. The set takes the clear only at
the end of that cycle, so a packet or write decided in it is compared with both
committed epochs, and its bit of the set counts only if the epoch does not leave
on this commit. A rollback's own commit and its range can meet in one update,
and the range is applied after the clear. On ``ob_`` the writes and doorbells
of the set are discarded. On ``ib_`` the writes of the set may still be in the
inbound FIFO, or crossing it, when the rollback is taken. They are logged when
they reach the core end and replayed in arrival order behind the writes
already in the log. The replayed writes at the head of the log count as one
epoch in the log's window of four.

A packet or write keeps the outcome that it was given while it waits in the
block, because an 8-bit comparison with the committed epoch turns over once
128 commits have passed. Each entry of the receive buffer carries two flags,
committed and dropped, set from its epoch when it is written. While it waits,
committed is set once a commit covers the epoch, and dropped is set while a
rollback is active if the epoch lies in its range. The head packet is decided
from its flags and from the comparison in the same cycle. The log's intake
register keeps the same two flags for the write that waits in it, and each
entry of the log's table of open epochs keeps a closed flag that is set once a
commit covers it. A closed entry is trimmed, takes no new writes, and is
trimmed rather than replayed by a rollback.

Commit latency
--------------

The requirement is at most 7 core cycles from the arrival of a commit to the
first released beat in the outbound FIFO, without contention. The schedule
counts core_clk edges from E0, the edge at which the message is sampled.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - E0
     - Commit sampled in the ungated ``ck_`` register
   * - E1
     - Committed epoch and boundaries updated, release gate enable registered
   * - E2
     - Eligibility registered (first edge through the release gate)
   * - E3
     - Grant and head block registered
   * - E4
     - Bank address sampled by the hold macros
   * - E5
     - Read data captured beside the macro pins
   * - E6
     - Beat 0 written into the outbound FIFO

The first beat is in the FIFO after 6 cycles. The spare cycle covers one slip of
the release read behind an ingress write to the same bank. The read at E4 to
E5 rests on the macro's clock-to-output and is an estimate.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source and pin
     - Uncertainty (setup, hold)
     - Sinks, release 1.6
   * - core_clk
     - 1.000 ns
     - Chipset PLL, north edge centre
     - 30 ps, 10 ps
     - 14,404 flip-flops and 8 macros
   * - io_clk
     - 1.250 ns, asynchronous
     - Root complex, south edge centre
     - 30 ps, 10 ps
     - 4,141 flip-flops
   * - fab_clk
     - 0.8333 ns, asynchronous
     - Memory fabric, west edge at the centre of the band
     - 25 ps, 10 ps
     - 1,088 flip-flops

Two modes are signed off. In ``func`` the clocks run at the periods above. In
``shift`` all three run at 10 ns with ``scan_en`` high, and the regional gates
are held open through their test-enable pins. Timing is checked at SS (0.63 V,
100 °C) and FF (0.77 V, 0 °C) with 5% OCV derates.

The clock-domain crossings are the two FIFOs, with three-stage synchronizers on
their Gray pointers, and each reset carried into the other domain. The fab_clk
domain has no reset and no crossing.

A FIFO entry is seen free at its write end at most four write-clock and four
read-clock cycles after it was written (9.0 ns): up to one cycle to the first
synchronizer edge, three stages, and the edge that acts, on each side. At one
beat per io_clk cycle that loop holds 7.2 beats. The release writes the two
beats of a block in consecutive core cycles and loses cycles to bank conflicts,
so the outbound FIFO has 16 entries, 8.8 more than the loop. With 8 it was
found full while the device port ran dry. The inbound FIFO is written at most
once per io_clk cycle, and the log takes a beat in every cycle that shows one,
so its 8 entries cover the loop.

Reset scheme
~~~~~~~~~~~~

``core_rst_n`` and ``io_rst_n`` are asynchronous and active low. Each is
synchronized into its own domain by three flip-flops (``core_rst``,
``io_rst``) and carried into the other domain by three more (``io_rst_core``,
``core_rst_io``). Functional flip-flops have synchronous resets, because no
ASAP7 scan flip-flop has an asynchronous one.

``core_rst`` itself drives only a few loads. Each unit behind a regional gate
registers it once on its own clock and resets from that local copy, and the
core ends of the two FIFOs have a copy each on the clock of their region. A
copy stands among the flip-flops that it resets, so that placement buffers its
fanout locally, and it follows ``core_rst`` one edge later. The checkpoint
unit, the port registers ``ob_credit`` and ``rp_valid`` and the ``ob_``
capture register keep ``core_rst``, so that the ports follow the reset pin as
the Interface document states.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
   * - ``core_rst``
     - Checkpoint unit, gate enables, ``ob_`` capture, ``ob_credit``,
       ``rp_valid`` and the local copies
   * - Local copy of ``core_rst``
     - The other core_clk flip-flops of its unit
   * - The FIFO end's copy of ``core_rst``, or ``io_rst_core``
     - Core ends of both FIFOs, block framing of the release unit and log
       intake, which rewinds to the last complete write
   * - ``core_rst | gate_rst | io_rst_core``
     - Forces the regional gates open (``gate_rst`` is an ungated copy of
       ``core_rst``)
   * - ``io_rst``
     - All io_clk flip-flops, the device port among them
   * - ``io_rst | core_rst_io``
     - io ends of both FIFOs and the inbound port

Forcing the gates open lets the synchronous reset reach all core flip-flops,
including the FIFO ends in a region whose gate was closed. A copy on a gated
clock sees the release of ``core_rst`` only through its gate, so the gates stay
open until one edge after the copies have released. ``io_rst_core`` reaches the
core ends of the FIFOs without a copy, because a read pointer cleared by the io
reset can cross in the same cycle as ``io_rst_core`` and must find the core end
already masked.

The device port is cleared by ``io_rst`` alone. It offers a block on ``dv_``
only once all of the block's beats are in its registers. A core reset therefore
lets it finish the block it has started. After an io reset the release unit
drops the rest of a block that it was writing into the FIFO, and the first
``dv_`` beat is the first beat of a block. The log discards the write it was
receiving and rewinds to the end of the last complete write. The outcome at the
ports is given in the Interface document, section Reset of one domain.

Reset length
~~~~~~~~~~~~

A reset must last until the synchronous resets have acted in both domains and
the pointer synchronizers of both FIFOs, which have no reset, carry the cleared
pointers. Each synchronizer is counted as four cycles of its clock, three
stages and one cycle to the first sampling edge.

.. list-table:: Core reset alone
   :header-rows: 1

   * - Step
     - Cycles
     - Time
     - Done at
   * - ``core_rst_n`` to ``core_rst``
     - 4 core
     - 4.0 ns
     - 4.0 ns
   * - Gate enables forced open, gates pass the next edge
     - 1 core
     - 1.0 ns
     - 5.0 ns
   * - Local copies set, then core flip-flops and core FIFO ends cleared
     - 2 core
     - 2.0 ns
     - 7.0 ns
   * - ``core_rst`` to ``core_rst_io``, from 4.0 ns
     - 4 io
     - 5.0 ns
     - 9.0 ns
   * - io FIFO ends and inbound port cleared
     - 1 io
     - 1.25 ns
     - 10.25 ns
   * - io-side synchronizers carry the cleared core pointers, from 7.0 ns
     - 4 io
     - 5.0 ns
     - 12.0 ns
   * - Core-side synchronizers carry the cleared io pointers
     - 4 core
     - 4.0 ns
     - 14.25 ns

.. list-table:: io reset alone
   :header-rows: 1

   * - Step
     - Cycles
     - Time
     - Done at
   * - ``io_rst_n`` to ``io_rst``
     - 4 io
     - 5.0 ns
     - 5.0 ns
   * - io flip-flops and io FIFO ends cleared
     - 1 io
     - 1.25 ns
     - 6.25 ns
   * - ``io_rst`` to ``io_rst_core``, from 5.0 ns
     - 4 core
     - 4.0 ns
     - 9.0 ns
   * - Gate enables forced open, then core FIFO ends, release framing and log
       intake cleared
     - 2 core
     - 2.0 ns
     - 11.0 ns
   * - io-side synchronizers carry the cleared core pointers
     - 4 io
     - 5.0 ns
     - 16.0 ns

The longer case needs 16.0 ns. The minimum length of each reset is 20 ns, with
core_clk and io_clk running, which is 20 core_clk and 16 io_clk cycles and
leaves 4 ns of margin. Both resets together take no longer than the longer of
the two. The link partners on core_clk share ``core_rst_n`` and clear their own
state with it, the ``ob_`` sender's credit count among it. After the committed
epoch is loaded the block returns its eight credits, one a cycle.

Clock trunk
-----------

core_clk enters at the north centre and drives a short trunk to four regional
gates (``ocb_clock_gate``, an ICG cell) and one ungated branch. The gates are
placed within about 20 µm of the root.

.. list-table::
   :header-rows: 1

   * - Gate
     - Region
     - Enable terms (each registered a cycle ahead unless noted)
   * - ``u_gate_ingress``
     - Ingress, configuration, free bitmap
     - ``ob_`` capture valid (not registered again), receive buffer occupied,
       rollback discard active
   * - ``u_gate_hold``
     - Hold banks
     - Write staged, read issued, capture occupied
   * - ``u_gate_release``
     - Queue manager, release, outbound FIFO core end
     - Commit arrival, eligible queues, release pipeline occupied, outbound FIFO
       not full with work pending, rollback active
   * - ``u_gate_log``
     - Replay log, inbound FIFO core end
     - Log busy, inbound FIFO not empty, change of committed epoch, rollback
       request

The gates are also forced open while ``core_rst``, its ungated copy
``gate_rst`` or ``io_rst_core`` is asserted, and in shift mode through their
test-enable pins. The ingress enable takes the valid bit of the ungated ``ob_``
capture register without a further register, so the gate passes the edge after
a beat is captured. The release and log branches cross the fabric band in
the centre column, where no macro stands and repeaters can be placed.

The ungated branch clocks the registers listed below. The leaf balancing
delays it like every other branch, so that gated and ungated sinks arrive
together.

.. list-table:: Ungated core_clk flip-flops (estimate)
   :header-rows: 1

   * - Registers
     - Flip-flops
   * - ``ob_`` capture and ``ob_credit``
     - 315
   * - ``ck_`` request and response registers
     - 67
   * - Checkpoint unit state and error queue
     - about 70
   * - Gate enable registers
     - about 10
   * - Reset synchronizer, io reset and FIFO pointer synchronizers
     - 30
   * - Total
     - about 490

In release 1.6, 537 of the 14,404 core flip-flops are ungated, and 13,867
(96.3%) stand behind a regional gate, against the requirement of at least
90%. The table above is the estimate from which the plan started.

Enable timing
~~~~~~~~~~~~~

An enable register is a leaf, clocked at the full insertion delay, and the gate
it drives sits near the root. The enable path therefore loses the insertion
delay from its cycle.

.. list-table:: Enable path at SS (estimate)
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 1000
   * - Setup uncertainty
     - −30
   * - Launch at leaf insertion delay
     - −300
   * - 5% OCV on the launch clock path
     - −15
   * - ICG enable setup
     - −50
   * - Clock-to-output of the enable register
     - −90
   * - Left for the OR gate and the wire to the gate
     - 515

At the insertion limit of 350 ps, 462 ps are left. The clock arrival at the gate
itself, about 40 ps behind the root, is counted as zero. Enables have no timing
exception. Each must therefore stay a shallow OR of registered bits. The ingress
enable, which comes from the ``ob_`` capture register above the hold banks,
has the longest wire, up to about 125 µm.

Insertion and skew
~~~~~~~~~~~~~~~~~~

The specification's limits are 350 ps of insertion delay at every sink and
80 ps of skew across all regions of a clock. The budgets below are estimates
until the tree is built. The project's trunk report gives, for each region and
corner, the gate's location, insertion delay and skew from extracted
parasitics.

.. list-table:: core_clk insertion at SS (estimate)
   :header-rows: 1

   * - Segment
     - ps
   * - Pin, root buffer and trunk to the gates
     - 40
   * - ICG cell
     - 50
   * - Regional tree to the farthest sink, about 270 µm from the root
     - 210
   * - Total
     - 300

.. list-table:: core_clk skew budget
   :header-rows: 1

   * - Term
     - ps
   * - Ungated branch against the gated branches
     - 10
   * - Spread of the regions' mean arrivals
     - 30
   * - Spread within a region
     - 40
   * - Total
     - 80

The macros' clock pins hang on the gated tree of their region and are balanced
with its flip-flops.

The tree is built in the flow's clock stage as follows. The four gates are
placed on the third row below the core_clk pin, 2 to 5 µm from it, and the
ungated registers hang on a buffer beside them. The pin drives these five
cells directly, and no tree is built on the root net. The release and log
regions each split at the middle of the band. Their sinks south of it hang on
a pair of buffers at the band's two edges in the centre column, where no
macro stands, and their sinks north of it on a buffer beside the gate. Each
gate therefore drives registers only through a branch root. The SRAM clock
pins are taken off while the tree is built and are hung on the nearest
register leaf of their region afterwards, because the tree builder otherwise
clocks macros from a tree of their own.

The tree builder builds a tree below each branch root, with SLVT buffers in
clusters of at most 16 sinks within 40 µm, and inserts no delay buffers.
Registers that a tree buffer drives beside other tree buffers are moved to a
leaf buffer of their own. Every leaf buffer is then delayed to within half a
buffer (22 ps at SS) of the latest leaf of its clock, in two passes. Whole
buffers that a branch's latest leaf can take go in front of the branch root
and the rest in front of each leaf. The arrivals are computed at SS with
clock wires estimated at the resistance of M4, which matched the mean sink
arrival of the first routed run's extracted tree within 0.1 ps (M5 was 7 ps
early and the platform's default 27 ps late). Every clock cell is SLVT,
because the LVT tree missed the insertion limit by 80 ps at SS.

The placement estimate is right on average but not leaf by leaf. In the
third routed run extraction put the hold region's leaves up to 40 ps later,
from a 150 µm wire over the hold banks and a repair buffer on the region's
trunk, and the south leaves up to 15 ps earlier. The leaves are therefore
balanced twice more. At the end of the global-route stage every leaf takes
the nearest whole number of balance buffers to the latest leaf of its clock,
to no later than 332 ps, on the global route's estimate, which followed the
extracted leaf means within 5.5 ps. In the ECO stage, on the routed block's
own extraction, a leaf more than 18 ps from its clock's median leaf gains a
buffer or loses one that the clock stage put in front of it, about 25 ps a
buffer at SS. In both passes a macro's leaf is aimed 11 ps before the
others, for the macros' 50 ps hold time. The ECO stage also takes a balance
buffer away from every leaf with a sink later than 340 ps at SS, and adds
none that would take a leaf past it, because a group of late leaves in one
region, or one far sink of a leaf near the median, otherwise stays over the
limit (365.0 ps at the detailed route of release 1.6, before its ECO stage).

A clock pin whose slew at SS is over 70 ps and which lies more than 20 µm
from its leaf buffer is moved in the ECO stage behind a buffer placed beside
it, and 15 ps are counted for that buffer against the insertion ceiling. Such
a slew comes from the wire and not from the driver, so a larger leaf buffer
does not reduce it. A leaf buffer whose pins lie over 60 ps but within these
bounds is upsized instead. In release 1.6 the ECO stage moved 35 sinks in
seven groups, 20 to 48 µm from their leaves, behind buffers of their own. The
extra buffer delays these sinks by about one buffer against the rest of their
leaf.

.. list-table:: Insertion and skew as built, release 1.6, extracted (ps)
   :header-rows: 1

   * - Clock and region
     - SS min
     - SS max
     - SS skew
     - FF min
     - FF max
     - FF skew
   * - core_clk ingress
     - 297.5
     - 336.3
     - 38.8
     - 195.4
     - 222.6
     - 27.2
   * - core_clk hold
     - 297.8
     - 336.0
     - 38.3
     - 197.2
     - 229.5
     - 32.3
   * - core_clk release
     - 281.2
     - 342.4
     - 61.2
     - 183.7
     - 230.7
     - 47.0
   * - core_clk log
     - 290.1
     - 336.0
     - 45.9
     - 190.4
     - 226.1
     - 35.7
   * - core_clk ungated
     - 309.0
     - 330.9
     - 21.9
     - 198.8
     - 219.2
     - 20.3
   * - core_clk, all regions
     - 281.2
     - 342.4
     - 61.2
     - 183.7
     - 230.7
     - 47.0
   * - io_clk
     - 254.5
     - 306.5
     - 52.0
     - 170.1
     - 202.6
     - 32.5
   * - fab_clk
     - 279.9
     - 304.7
     - 24.8
     - 188.1
     - 204.0
     - 16.0

The figures are late rise arrivals with the constraints' derates, from the
trunk report (``make check-clock-report``) on the final database, and are
the same in the shift mode. The gates stand 2.1 to 4.8 µm from the core_clk
pin. In release 1.6 their clock arrives at SS at 12.2 ps (release and log)
and at 40.2 ps (ingress and hold, each behind one balance buffer).

The two crossing trunks run north to south in the centre column, where no
macro stands and the bus's M6 wires are the only horizontal neighbours. The
flow's settings name M7 for both, and global routing is given no M5 capacity
in the column inside the band. In release 1.6 both trunks run on M5
(64.8 µm of the release trunk and 65.6 µm of the log trunk, routed), with
under 4 µm of each on M6 and M7, where release 1.2 had the log trunk on M7.
Both layers are legal there, and both trunks carry the trunk rule below.

io_clk has no gates. Its tree is built from the pin at the south centre and
balanced by its leaves like core_clk.

fab_clk enters at the west edge and must reach the second stage at the east
edge, about 290 µm away. Its west stage hangs on a buffer beside the pin, and
its east stage on a chain of repeaters, one beside the pin and the rest at
most 75 µm apart in the rows nearest the line to the stage's centroid, since
the rows stop at the macros. Each stage gets a tree of its own, and the leaf
balancing delays the west stage to match the east one.

Trunk routing rule
~~~~~~~~~~~~~~~~~~

The flow has no crosstalk analysis, so the trunk's guard against coupling is
the rule that it is routed under. The nets from each clock pin to the first
buffers of its trees are routed at double spacing on M4 to M7, the clock
layers, at the minimum width (rule ``clock_trunk``). A wider wire is not
allowed there. The kit's rules admit only odd multiples of the minimum width
on M4 to M7, and a via from the layer below must be exactly as wide as an M6
or M7 wire, so the next legal width there (160 nm) cannot take a via. The nets are:

* core_clk: the net from the pin to the four gates and the ungated branch
  buffer, with the balance buffers in front of a branch root, each gate's
  output up to its region's tree root, the north roots and the two band
  crossings of the release and log branches, and the ungated branch;
* io_clk: the net from the south pin to its tree's root buffer;
* fab_clk: the net from the west pin to the west stage's root and the
  repeater chain along the band to the east stage's root.

The clock stage finds them by walking from each clock pin through the gates,
the crossing and repeater buffers and the balance buffers, and stops at the
tree builder's buffers, so the leaves and the levels between keep the default
rule. In release 1.6 the walk found 29 nets. It stopped at the balance buffers
in front of the ingress and hold gates, which the clock stage placed inside
the gates' hierarchy (``u_gate_ingress/balance_34139`` and
``u_gate_hold/balance_44140``), where the pattern of trunk cells does not
match them. Those two buffers' nets and the two gates' outputs
(``ingress_clk``, 85.0 µm, and ``hold_clk``, 125.2 µm with 67.5 µm on M7)
therefore carry the default rule. The nets are marked as clock nets too. The
detailed router routes clock nets ahead of signal nets in each region and rips
them up last, and it narrows a rule net to the default width near a pin. There
is no shielding command, so no shield is drawn. The rule is made by one
procedure (``flow/trunk_rule.tcl``) in the clock stage and again before the
ECO stage's full reroute, so that both route the trunk under the rule that the
settings give.

The sign-off routing check holds a rule net to the technology's spacing
only. ``make check-trunk-spacing`` reads the final DEF, takes the rule and
its nets from it, and fails where another shape on M4 to M7 lies closer to
a rule net than the rule's spacing. Its self-test raises the M6 spacing of
the rule in a copy of the DEF to 100 nm, above the 96 nm that the router
kept on M6 in release 1.6, and must fail.

Floorplan
---------

The outline is fixed at RTL freeze. The area table below is the estimate
from which the plan started.

Area and outline
~~~~~~~~~~~~~~~~

.. list-table:: Area estimate
   :header-rows: 1

   * - Item
     - Count
     - Area
   * - Flip-flops, as scan flip-flops (SDFHx1, 0.3645 µm²)
     - about 17,000
     - 6,200 µm²
   * - Other cells
     - about 38,000
     - 2,700 µm²
   * - fakeram_256x128, 16.72 × 84.0 µm
     - 6
     - 8,427 µm²
   * - fakeram_256x64, 16.72 × 42.0 µm
     - 1
     - 702 µm²
   * - fakeram7_128x64, 16.72 × 21.6 µm
     - 1
     - 361 µm²
   * - Total
     -
     - 18,390 µm²

The flip-flop count follows from the units: about 14,540 on core_clk (receive
buffer 2,512, outbound FIFO 4,888, queue manager 2,950, free bitmap 1,280, log
1,110, hold banks 1,044, and the rest of ingress, configuration, release and
the ungated registers), about 4,140 on io_clk, of which the inbound FIFO holds
2,464, the device port 965 and the inbound port 310, and 1,088 on fab_clk.

Utilization is counted as synthesized cell area plus macro area over core
area, with flip-flops counted as their scan twins. The outline fixed at the
first RTL freeze has a core of 295.974 by 147.96 µm (43,792 µm², 548 rows of
0.27 µm and 5,481 sites of 0.054 µm) in a die of 298.134 by 150.12 µm. The
netlist of release 1.6 has 15,805 µm² of cells and 9,490 µm² of macros, so
the block starts at 57.8%, and 52% would need a core of 311.688 by
156.060 µm. That miss of the specification's 52% is listed as open.

Macro placement
~~~~~~~~~~~~~~~

The RAM macros are 16.72 µm wide and have their pins on the west edge on M4 (read
data lowest, then write data, then address and control). They block M1 to M4.
All eight stand in one row of 84 µm height, vertically centred, which leaves a
north strip and a south strip of about 32.0 µm each.

.. list-table::
   :header-rows: 1

   * - Macro
     - Place
     - Orientation
     - Pins face
   * - ``u_hold_bank0/u_low``
     - West end of the row
     - MY
     - East, into channel 0
   * - ``u_hold_bank0/u_high``
     - East of channel 0
     - R0
     - West, into channel 0
   * - ``u_hold_bank1/u_low``
     - West of channel 1
     - MY
     - East, into channel 1
   * - ``u_hold_bank1/u_high``
     - East of channel 1
     - R0
     - West, into channel 1
   * - ``u_descriptor``
     - West of the centre column, north end of the row
     - MY
     - East, towards the queue manager
   * - ``u_data_low``
     - East half, west of the log channel
     - R180
     - East, into the log channel
   * - ``u_data_high``
     - East of the log channel
     - MX
     - West, into the log channel
   * - ``u_header``
     - East of ``u_data_high``, south end of the row
     - R180
     - East

In R0 the read data pins are at the south end, so the hold banks take write
data from ingress in the north strip and hand read data to release in the
south strip. The log macros are flipped top to bottom, which brings writes in
from the inbound side in the south and sends replay reads north towards
``rp_``.

.. list-table:: Widths across the row
   :header-rows: 1

   * - Space
     - Width
     - Contents
   * - West fabric zone
     - 5 µm
     - First fab_clk stage, within the band
   * - Hold bank channels (2)
     - 15 µm
     - Write staging at mid-height, read capture at the south end, hold
       buffers on the macro inputs
   * - Gaps between macro backs
     - 2 µm
     - Two 1 µm halos, no rows
   * - Centre column
     - 8 µm
     - core_clk trunk crossing and repeaters
   * - Log channel
     - 15 µm
     - Log write staging and read capture
   * - East fabric zone
     - 5 µm
     - Second fab_clk stage, within the band

The west half holds five macros, two channels, two gaps, the fabric zone, two
halos and half the centre column: 5 + 1 + 5 × 16.72 + 2 × 15 + 2 × 2 + 1 + 4 =
128.6 µm, against a half-width of 148.0 µm in the frozen outline. Below a
half-width of 128.6 µm the hold channels narrow, not the utilization. A
channel's registers and hold buffers take about 260 µm² (522 scan flip-flops
and about five buffers on each of 266 macro inputs), which needs about 5.2 µm
of width at 60% density. The east half holds a row of 67.2 µm and has about
70 µm to spare.

The north strip holds ingress and configuration above the hold banks, the queue
manager at centre-west, and the core_clk root, gates, checkpoint unit and
enable registers at the centre, with the log's replay output above the log. The
south strip holds release, the outbound FIFO and the device port in the west,
the io_clk root at the centre, and the inbound port, inbound FIFO and log write
staging in the east.

Fabric band
~~~~~~~~~~~

The 544 wires of the fabric bus cross the block on M6, the only layer that
runs east to west over a macro. The M6 pitch in the technology LEF is 0.064 µm, or
15.625 tracks per µm, and the platform's global-route adjustment of 0.25 leaves
11.72. The bus may take 70% of these. The rest is kept for the via stacks
between the M8 straps and M5, the fab_clk trunk and the core_clk crossing.
The band height is therefore 544 / (11.72 × 0.70) = 66.3 µm, rounded up to 246
rows, 66.42 µm. It is centred on the block, from y 41.85 µm to 108.27 µm,
and lies within the macro row. The bus uses 544 of the band's 778 usable tracks (70%).
A band of 45 µm with the stock M6 straps, which take a fifth of the tracks,
would give only 422.

Pins
~~~~

North and south pins alternate between M5 and M7, west and east pins between
M4 and M6. The pitches are 0.048 µm on M4 and M5 and 0.064 µm on M6 and M7.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Span
     - Tracks (layer 1, layer 2)
     - Use
   * - North
     - 706: ``core_clk``, ``core_rst_n``, ``ob_`` 315, ``ck_`` 68, ``rp_``
       300, ``scan_en``, chains 0 to 9
     - 298.1 µm
     - M5 6,211, M7 4,658
     - 5.7%, 7.6%
   * - South
     - 624: ``io_clk``, ``io_rst_n``, ``dv_`` 306, ``ib_`` 308, chains 10 to 13
     - 298.1 µm
     - M5 6,211, M7 4,658
     - 5.0%, 6.7%
   * - West
     - 547: ``fab_clk``, ``fab_in`` 544, chain 14
     - band, 66.42 µm
     - M4 1,383, M6 1,037
     - 19.8%, 26.3%
   * - East
     - 546: ``fab_out`` 544, chain 15
     - band, 66.42 µm
     - M4 1,383, M6 1,037
     - 19.7%, 26.3%

On the north edge ``ob_`` is spread over the hold banks, ``ck_``, the reset
and the core chains lie west of the centre, ``core_clk`` at the centre, and
``rp_`` over the log. The south edge mirrors it with ``dv_``, ``io_rst_n`` and
the io chains, ``io_clk`` and ``ib_``. West and east pins lie within the band,
with ``fab_clk`` in the middle of the west pins. The densest group is the 90
pins of ``ck_``, the reset, ``scan_en`` and the core chains in the 19.5 µm west
of the centre, which use about 15% of the M7 tracks there.

Every signal port has a buffer in the free site nearest its pin. The buffers
are placed before global placement and stay fixed through it, and in release
1.6 none of the 2,392 stood more than 4.0 µm from its pin.
The wire between pin and buffer is then short, so that the delay that the
block's timing model gives for a port does not depend on the chip's load
through that wire's resistance. With the buffers left to the placer, an
output buffer stood up to 114 µm from its pin, and the model of that block
was up to 8.7 ps early. The scan inputs are unloaded when the ports are
buffered, so they get their buffers at the pins when the chains are
stitched.

Spare cells
~~~~~~~~~~~

The base layout carries spare cells, so that a later logic change can be
made in the metal layers alone. They stand in clusters on a regular grid
over the core, 15 columns at 19.7 µm and 5 rows at 29.6 µm. A grid point that
falls on a macro or its halo moves to the nearest row beside it, which puts
clusters beside each macro group and in the channels, and a point that lands
within 8 µm of another cluster is dropped. This gives 72 clusters: 16 north of the band, 15 south of it, and 17 beside
the hold banks, 9 in the centre column and 15 beside the log within the
band's height. Any placed cell then lies
within 30 µm (Manhattan) of a free spare of each kind.

.. list-table:: Spare cluster
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - ``inv2``, ``inv4``
     - INVx2, INVx4
     - 2, 1
   * - ``buf2``, ``buf4``
     - BUFx2, BUFx4
     - 2, 1
   * - ``nand2``, ``nor2``
     - NAND2x1, NOR2x1
     - 2, 2
   * - ``aoi21``, ``oai21``
     - AOI21x1, OAI21x1
     - 2, 2
   * - ``aoi22``, ``xor2``
     - AOI22x1, XOR2x1
     - 1, 1
   * - ``ao22``
     - AO22x1, in place of a 2:1 mux, which the library lacks
     - 1
   * - ``sdf``
     - SDFHx1
     - 2
   * - tie
     - TIELOx1
     - 1

All are LVT. A cluster holds 19 spares and its tie cell, 9.23 µm of row
(2.49 µm²), and the block 1,368 spares and 72 tie cells, under 1% of the
151,617 placed cells of release 1.6 and about 180 µm² of cell area.

Each spare is named ``spare_<cluster>_<kind>_<n>``, with the cluster as
``r<row>c<column>`` of the grid, and its tie cell ``spare_<cluster>_tielo``
drives the net ``spare_<cluster>_tie``. Every input, the flip-flops' clock,
data, scan-in and scan-enable pins included, is tied low on that net, and
every output is left open. A spare is free while its output is open. The
spares are placed before global placement and fixed there, and all but the
flip-flops are marked dont-touch, so that no repair, resize or removal
reaches them. The flip-flops stay unmarked because the tree builder stops
on a marked flip-flop (ODB-0370), and with a tied clock they lie on no timed
path. No clock tree reaches them and they are on no scan chain. A change
that uses a spare flip-flop connects its clock pin to the nearest leaf of its
region.

The tied clock pins are the only unclocked register pins, and the flow's
constraint check at placement accepts them by name. ``make check-spares``
reports the spares by region and kind and the largest distance from any
placed cell to the nearest free spare of each kind.

Routing and power grid
~~~~~~~~~~~~~~~~~~~~~~

Signals route on M1 to M7. The router is given M2 to M7, since M1 holds the
cell pins and rails, and clocks route on M4 to M7.

The grid is fed over its M9 straps, which are the block's VDD and VSS pins.
Each strap of the table is a pair, VSS first and VDD at the width plus the
spacing from it. An offset is the centre of the first VSS strap from the
core's lower left corner.

.. list-table:: Power grid
   :header-rows: 1

   * - Layer
     - Straps
     - Width, spacing
     - Pitch
     - Offset
   * - M1, M2
     - rails along the rows
     - 0.018 µm
     - 0.54 µm
     - 0
   * - M5
     - vertical, over the whole core and the macros, joined to the macros'
       M4 supply pins
     - 0.12, 0.072 µm
     - 5.4 µm
     - x 0.612 µm
   * - M6
     - horizontal, 8 pairs south of the band and 8 north of it
     - 0.288, 0.096 µm
     - 5.4 µm
     - y 0.513 µm, and 108.513 µm north of the band
   * - M7
     - vertical, under the M9 straps
     - 0.544, 2.656 µm
     - 21.6 µm
     - x 7.6 µm
   * - M8
     - horizontal, 4 pairs south of the band and 4 north of it
     - 1.0, 1.0 µm
     - 10.8 µm
     - y 2.405 µm, and 110.405 µm north of the band
   * - M8
     - horizontal, 6 pairs centred in the band
     - 0.5, 0.5 µm
     - 10.8 µm
     - y 47.02 µm
   * - M9
     - vertical, the block's pins
     - 1.6, 1.6 µm
     - 21.6 µm
     - x 8.0 µm

Every crossing of M6 and M7, of M7 and M8 and of M8 and M9 has a via array.
Over the band, where M6 has no strap, M5 is joined to M8 by a via stack at
every crossing. Outside the band M5 is fed through M6 and M7 alone, since a
stack's M6 pad there would take signal tracks. The deck wants 45 nm between
V6 cuts and more room on V8 than the tool's default arrays give, so the
arrays have cut pitches of 0.078 µm from M6 to M7 and 0.114 µm above M7 and
in the stacks.

A stack's M6 pad is 0.054 µm wide and as tall as the M8 strap above it, so
each M8 strap over the band closes about 7 of the band's 1,037 M6 tracks, 84
for the 12 straps. That is within the 30% of the tracks that the band's
height leaves to the stacks and the trunk's crossing. The M8 straps over the
band are narrow for that reason. Three pairs at 1.0 µm would close about as
many tracks and leave twice the span of M5 between feeds.

M7 lies under M9, and the M8 straps outside the band lie in the gaps between
the M6 pairs, so the current goes from M9 down to M7 without running along
M8. Each M7 strap is 0.4 µm west of the centre of its M9 strap. A VDD strap
centred under M9 covers an M5 pair, whose stacks then find no room on M7, and
14 of the 55 M5 straps of each rail had no feed over the band for that
reason. The M7 straps keep clear of the centre column (x 145.07 to
153.07 µm), where the clock trunks cross the band. The nearest straps
end at x 141.75 µm and begin at x 159.61 µm.

The M5 offset puts both straps of a pair on the rows where the channel east
of the replay log's low data SRAM begins (x 206.77 µm), and keeps every strap
off the ends of the SRAMs' M4 supply bars. At an offset of 0.3 µm the VSS
strap there missed the rows by 0.13 µm, so those rows' VSS rails ran 5.2 µm
to the next strap.

IR budget
~~~~~~~~~

The specification's limit is a static drop of 3% on each rail, 21 mV at the
typical supply of 0.7 V, from the block's M9 pins. The grid is sized for the
power that sign-off measured on the first routed run at TT with the
workload's activity, 129.6 mW or 185 mA on each rail. Each SRAM draws its own
Liberty power plus the figure below, which is how sign-off counts it.

.. list-table:: Power for the static drop
   :header-rows: 1

   * - Load
     - Count
     - Each
     - Total
   * - fakeram_256x128
     - 6
     - 6 mW
     - 36 mW
   * - fakeram_256x64
     - 1
     - 4 mW
     - 4 mW
   * - fakeram7_128x64
     - 1
     - 3 mW
     - 3 mW
   * - SRAMs' Liberty power
     - 8
     -
     - 21.5 mW
   * - Logic
     -
     -
     - 65.1 mW
   * - Total
     -
     -
     - 129.6 mW, 185 mA at 0.7 V

The SRAM figures are estimates. Over the core's 43,792 µm² the current is
4.2 µA/µm² on average. The table below gives each level's drop at that load,
for a strap fed at both ends of its span (r i L² / 8, with r in Ω/µm and i
the current per µm of strap) and for a via array carrying the current of the
area that it feeds. The budget leaves room for dense rows, which draw two to
three times the average, and for the load's spread over the block.

.. list-table:: Drop by level at the average load
   :header-rows: 1

   * - Level
     - Path
     - Drop
     - Budget
   * - Rails
     - M1 and M2 in parallel, 27.9 Ω/µm, fed every 5.4 µm by a stack of
       single V2 to V4 cuts (46 Ω)
     - 0.8 mV
     - 6 mV
   * - M5 and M6, outside the band
     - M6 (1.32 Ω/µm) over 21.6 µm between M7 straps, M5 (3.86 Ω/µm) over
       5.4 µm, two-cut V5 arrays
     - 2.8 mV
     - 5 mV
   * - M5, over the band
     - M5 over 10.8 µm between M8 straps, stacks of 4 V5, 4 V6 and 5 V7 cuts
       (6.6 Ω)
     - 2.9 mV
     - 5 mV
   * - M7 and M8
     - M7 (0.74 Ω/µm) over 10.8 µm between M8 straps, or M8 over the band
       (0.80 Ω/µm) over 21.6 µm between M9 straps
     - 1.0 mV, 2.1 mV
     - 3 mV
   * - Arrays above M6
     - 28 V6 cuts, 25 to 45 V7 cuts and 56 to 126 V8 cuts at each crossing
     - 0.4 mV
     - 1 mV
   * - Spread of the load
     -
     -
     - 6 mV

The first grid had M8 straps over the band alone, and no M7 to M8 or M8 to
M9 via outside it. Its M6 keep-out over the band also kept the tool from
placing the M5 to M8 stacks, so its routed database had none. The north and
south strips were fed along M7 from the band, about 3.6 mA a strap over
40 µm (53 mV), and the band's cells along M5 from the band's edges over 33 µm
(47 mV).

The project's own estimate (``make ir-estimate``) reads a placed database. It
takes each cell's power from OpenSTA at TT, with an activity of 0.1 at the
inputs, adds the SRAM figures, and scales the standard cells so that the total
is 129.6 mW. The SRAMs draw less Liberty power at that activity than in the
workload, so the standard cells carry 82.9 mW in the estimate against 65.1 mW
at sign-off. It then solves both rails with OpenROAD's analysis, fed over the
M9 pins, with the resistances that sign-off uses. Those are the platform's for
M1 to M7 and V1 to V8, and M7's 0.401 Ω a square and V8's 6.3 Ω a cut for M8,
M9 and V9, of which the platform gives none. It fails above 2.5% on either
rail, which leaves 0.5% for the clock tree, the routing and the workload's
activity, none of which the placed database has.

.. list-table:: Static drop, worst and average pin
   :header-rows: 1

   * - Grid
     - Database
     - VDD
     - VSS
     - Run
   * - First
     - routed
     - 27.5%, average 13.9%
     - 26.5%, average 13.1%
     - sign-off of the first routed run
   * - First
     - placed
     - 21.2%, average 14.2%
     - 19.7%, average 13.4%
     - ``make ir-estimate`` on the first routed run's placed database
   * - This one
     - placed
     - 1.77% (12.4 mV), average 0.44%
     - 2.03% (14.2 mV), average 0.47%
     - ``make ir-estimate`` on the same placed database with this grid
       built on it
   * - Before the strap offsets
     - routed
     - 2.60% (18.2 mV)
     - 2.85% (20.0 mV)
     - sign-off of the sixth routed run, at 137.6 mW
   * - This one, release 1.6
     - routed
     - 1.90% (13.3 mV), average 0.42%
     - 2.21% (15.4 mV), average 0.45%
     - sign-off of release 1.6, at 148.5 mW

Every figure is an estimate, since it rests on the SRAM figures and, on the
placed database, on placement power. Before the strap offsets the worst
pins of both rails lay at row ends in the band's channels, where a strap had
no feed over the band or missed the rows (see above), not at cells of high
power.

Timing
------

Port budgets
~~~~~~~~~~~~

Each budget is the external delay from the mean clock arrival at the port's
registers. The register setup is about 25 ps and the clock-to-output about
90 ps (SDFHx1 at SS).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - Left after uncertainty
     - Input path
     - Output path
   * - ``ob_``, ``rp_``
     - core_clk, 1.0 GHz
     - 400 ps
     - 570 ps
     - 545 ps
     - 480 ps
   * - ``ck_``
     - core_clk, 1.0 GHz
     - 550 ps
     - 420 ps
     - 395 ps
     - 330 ps
   * - ``dv_``, ``ib_``
     - io_clk, 800 MHz
     - 560 ps
     - 660 ps
     - 635 ps
     - 570 ps
   * - ``fab_in``, ``fab_out``
     - fab_clk, 1.2 GHz
     - 415 ps
     - 393 ps
     - 368 ps
     - 303 ps
   * - ``scan_in``, ``scan_out`` in func mode
     - the chain's clock
     - 400 ps
     - 570 ps (io_clk 820 ps, fab_clk 408 ps)
     - 545 ps
     - 480 ps

The requirements give the scan ports no figure. In func mode they take the
400 ps of the outbound link, the budget of an adjacent unit, against the
clock of their chain. In shift mode every port, scan ports included, has a
budget of 2 ns, a fifth of the 10 ns shift period on all three clocks. Both
figures are this specification's choices, and the constraints of both modes
hold them.

The ports are registered next to their pins: ``ob_`` capture over the hold banks,
``ck_`` at the centre, ``rp_`` over the log, ``dv_`` and ``ib_`` at the two
ends of the south strip, and the fabric stages in their fences. Each
transaction port's registers lie within 5% of the period, or 30 ps, of the
mean arrival of its clock at those registers. ``ib_ready`` is a register
output, and ``dv_valid`` is decoded from device port registers and ``io_rst``.

Critical paths
~~~~~~~~~~~~~~

.. list-table:: At SS (estimates before synthesis)
   :header-rows: 1

   * - Path
     - From, to
     - Budget
   * - Queue pick
     - Eligibility and arbiter registers to grant, head block and queue state
     - 1000 − 30 − 90 − 25 = 855 ps
   * - Grant take
     - Outbound FIFO pointers through the release unit's read decision to the
       grant register
     - 855 ps
   * - Ingress decision
     - Header copies of the two oldest beats to allocation, tails, credits,
       slot opening and hold staging
     - 855 ps
   * - Log intake
     - Intake register to the log pointers, dropped set and write staging
     - 855 ps
   * - Hold and log write
     - Staging registers in the channels to the macro data, address and
       enable pins
     - 1000 − 30 − 90 − 55 = 825 ps (estimate)
   * - SRAM read capture
     - Macro clock to the capture registers beside its pins
     - 1000 − 30 − 240 − 25 = 705 ps (estimate)
   * - Fabric stage to stage
     - First stage to second stage, about 261 µm of M6
     - 833 − 25 − 90 − 25 = 693 ps

The queue pick closes in one cycle with the grant and the selected block
registered. It holds the round-robin arbiter over 8 queues (about 120 ps), the
fan-out of the grant to about 3,000 queue-state flip-flops (about 150 ps), the
8-way mux of the head block (about 80 ps) and the next state of the granted
queue (about 150 ps), leaving about 300 ps. The grant register that the
release unit reads has a spare entry behind it. A pick needs only that the
spare entry is free, so it does not wait for the release unit's take, which
comes late from the FIFO's ready and the bank conflicts. A pick made while the
offered grant is not taken waits in the spare entry, and the grant register is
loaded from it first.

The ingress decision on the head packet reads registered copies of the header
fields (kind, queue, epoch, register number and last) of the two oldest beats
in the receive buffer. They are loaded with the buffer at each edge, so the
buffer's eight-way read multiplexer is off the decision, and only the payload
and address pass through it. The epoch of the fresh block's mask is chosen by
comparing the open slots in pairs at once, and the mask is written one cycle
after the allocation. The replay log decides on a beat held in its intake
register, which is loaded from the head of the inbound FIFO, so the FIFO's read
multiplexer is off the log's decision. The intake register adds one core cycle
to the inbound path, which has no latency budget. The checkpoint unit prepares
the next response and the error queue's next state from registers, so that
``ck_rsp_ready`` only selects whether a send takes place.

The 256-bit write paths into the six payload macros start from staging
registers placed in the channels. The data crosses the strips in the cycle
before. The write data and the bank select of ingress into the staging
registers fan out over 256 bits and are the binding part. Read data is captured
beside the macro pins, and each fakeram input needs about 50 ps of hold, which
buffers in the channels provide.

Threshold voltage
~~~~~~~~~~~~~~~~~

LVT is the main threshold voltage. The flip-flops are LVT but for a few on
critical paths (18 in release 1.6), and every clock cell is SLVT (Clock
trunk).
SLVT is used where a path needs it, the queue pick and the write paths first,
on at most 28% of the cells.

Scan
----

Scan is inserted after synthesis by the project's own script, which swaps each
flip-flop for the SDFH scan twin of the same drive and stitches the chains by
location after global placement. There are 16 chains, and a chain never mixes
clocks:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops, release 1.6
     - Each
   * - 0 to 9
     - core_clk
     - 14,404
     - 1,441 (chain 9 1,435)
   * - 10 to 13
     - io_clk
     - 4,141
     - 1,036 (chain 13 1,033)
   * - 14
     - fab_clk, first stage
     - 544
     - 544
   * - 15
     - fab_clk, second stage
     - 544
     - 544

The plan allowed about 1,000 flip-flops a chain. The scan ports of the
Interface document fix ten core chains, so the core chains hold 1,441
each, and a full load of the chains takes 1,441 shift cycles, 14.4 µs at
100 MHz. The floorplan check holds every chain to 1,450 flip-flops.

The scan flip-flops have only an inverted output, so the value inverts at each
stage and each chain's output is the inverse of its last flip-flop. No chain
ends on the first stage of a synchronizer. In shift mode ``scan_en`` holds
the regional gates open through their test-enable pins, and the shift runs at
100 MHz on all three clocks.
