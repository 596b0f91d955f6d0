Design review
=============

The plan was reviewed before design work by working concrete cases through it.
Each row gives a fault that was shown with a failing case, its severity, the
fix now in the design or the reason for none, and the test or run that covers
it. Bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 27 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The link is idle and the ingress gate closed. The ungated capture
       register takes beat 1 at edge N, but a registered enable opens the gate
       only for N+2, and beat 2 overwrites beat 1 at N+1. Each idle gap loses a
       beat and its credit, and the link stops once the credits are gone.
     - high
     - The ingress enable takes the capture register's valid bit without a
       further register, so the gate passes N+1.
     - ``+test=idle_gap`` (a packet after idle gaps of 1 to 4 cycles,
       with an assertion that no captured beat is overwritten)
   * - R2
     - One busy queue with a single cached descriptor needs grant, descriptor
       read, capture and eligibility before its next grant, one block in four
       cycles. That is 0.5 beat a cycle against 0.8, and a shorter loop would
       release a block of an uncommitted epoch on a stale cache.
     - high
     - Two cached descriptors per queue (head and successor), prefetch on
       grant, eligibility from the next state, and one grant per queue every
       second cycle.
     - ``+test=single_queue`` (measured release rate), Murphi pipeline model
   * - R3
     - A queue drains to its empty tail T. The refresh read of T is sampled in
       the cycle before the append writes T's descriptor, and the stale word
       (old epoch, old next pointer) is cached. A device receives wrong data and
       two lists join.
     - high
     - A queue that becomes empty issues no refresh. An append into an empty or
       short queue loads the cache from its own descriptor write, and a
       refresh of a row written after it was issued is discarded.
     - Murphi pipeline model, ``+test=idle_gap`` (an append in each cycle
       around the last release of a queue)
   * - R4
     - Two packets in three beats, with all doorbells in bank 0, give 1.2
       accesses a cycle on the descriptor macro and on bank 0, and release
       falls to 62% of the io_clk rate.
     - medium
     - One-beat packets are placed by row parity, with fresh blocks of
       alternating parity. The rates are specified for 64-byte writes with at
       most one one-beat packet in eight, appended descriptors of short queues
       go to the cache directly, and the specification states the rate of
       denser mixes.
     - ``+test=workload`` (one doorbell in eight), ``+test=dense`` (prints
       its measured rate)
   * - R5
     - An io reset alone while the core gates are closed. The FIFO pointers
       stand at 6 and 6, the io read pointer clears and the core write pointer
       stays at 6. Six old beats are then sent again on ``dv_``, and the inbound
       FIFO puts phantom beats into the log.
     - high
     - The regional gates are forced open while either synchronized reset is
       asserted in the core domain.
     - ``+test=io_reset`` (core idle and core busy), four-state simulation
   * - R6
     - A packet of a dropped epoch that is buffered or half received at a
       rollback completes afterwards. Its fresh block is both free and a tail,
       and the next commit sends the abandoned execution's writes.
     - high
     - The rollback names the committed epoch and the restart epoch. Ingress
       discards the buffered, partial or later packets between them, returns
       their credits and frees their blocks.
     - Murphi message model, ``+test=rollback`` (a rollback in each beat of a
       packet and with the receive buffer full)
   * - R7
     - After a core reset the committed epoch reads 0 while the chipset is at
       130. Epoch 131 leaves without a commit, and commit 131 is rejected as
       stale.
     - high
     - The committed epoch is unknown after a core reset. No credit is
       returned, and release and trimming wait, until the first commit or
       rollback loads it.
     - ``+test=core_reset`` (epochs near 0, 128 and 255, and an access in the
       first cycle after the reset)
   * - R8
     - An io reset between beat 0 and beat 1 of a block clears both FIFO ends.
       The first ``dv_`` transfer afterwards is a lone last beat, and a doorbell
       follows half a write.
     - medium
     - The outbound FIFO and the release unit restart at a block boundary, and
       a partly written block is dropped whole.
     - ``+test=io_reset``, ``+test=reset_min`` (a reset in each cycle of a
       block transfer, with an assertion that the first ``dv_`` beat after a
       reset is a first beat)
   * - R9
     - A core reset alone clears the block's credit state but not the
       sender's. The sender then waits for credits that never return, or holds
       more credits than the buffer has entries.
     - medium
     - ``core_rst_n`` is shared with the link partners on core_clk, which clear
       their credit count with it. The block returns its credits once the
       committed epoch is loaded.
     - ``+test=core_reset`` (the sender model shares the reset, with a
       credit-overflow assertion)
   * - R10
     - Over a macro only M6 runs east to west. A band of 45 µm with the stock
       straps and the platform's 0.25 adjustment gives 422 tracks for 544
       wires.
     - medium
     - The band height is derived from the M6 track count (66.42 µm), the band
       has no M6 strap, and its horizontal straps are on M8.
     - Global route of the first floorplan without overflow in the band, static
       drop within 3%
   * - R11
     - Holding ``ib_ready`` for a fifth epoch by decoding ``ib_epoch`` in the
       same cycle needs core state on io_clk and leaves about 100 ps from input
       to output at 800 MHz.
     - medium
     - The window is checked at the core end of the inbound FIFO, and
       ``ib_ready`` is registered and falls only when the FIFO is full.
     - ``+test=epochs`` (inbound writes of a fifth epoch), placed timing of
       ``ib_ready``
   * - R12
     - Inbound writes of a dropped epoch that wait in the inbound FIFO, or are
       still crossing it, when a rollback is taken reach the log after the
       replay has started. They are neither replayed nor kept, and memory keeps
       their effect.
     - high
     - Each link keeps a dropped set of epochs until a packet or write at or
       after the last restart epoch arrives. Late writes of the set are logged
       and replayed in arrival order, and they count as one epoch in the log's
       window.
     - ``+test=rollback``
   * - R13
     - A core reset alone clears both FIFO ends while the device port is
       sending beat 0 of a block. Beat 1 is lost and the block is cut in half
       on ``dv_``.
     - medium
     - The device port offers a block only once all its beats are in io_clk
       registers that a core reset does not clear, and it finishes the block.
     - ``+test=core_reset``, ``+test=reset_min``
   * - R14
     - An io reset in the middle of an inbound write. The log keeps the beats
       already received, takes the next write's beats as their continuation,
       and joins two writes under one header.
     - high
     - The log discards the unfinished write and rewinds to the end of the last
       complete write.
     - ``+test=io_reset``
   * - R15
     - A committed block waits behind a stalled device while 128 commits pass.
       The 8-bit serial comparison of its epoch with the committed epoch then
       reads it as uncommitted, and it is not released.
     - high
     - Eligibility follows the block's position in its queue's list against
       the first block of the oldest open epoch, not its epoch.
     - ``+test=epochs``
   * - R16
     - A late inbound write of the dropped range whose epoch number a later
       commit has passed reads as committed when the committed epoch is tested
       first, and it is dropped without replay. On ``ob_`` the same order
       releases a late packet of the abandoned execution.
     - high
     - The dropped set is tested before the committed epoch on both links.
     - message model, ``+test=protocol``
   * - R17
     - After a rollback whose committed epoch is after the old one, a late
       write of that committed epoch lies outside the dropped range and ended
       it, so a later late write of the range was kept as an open epoch.
     - high
     - The set ends only at a packet or write at or after the restart epoch.
     - message model, ``+test=protocol``
   * - R18
     - A second rollback replaced the dropped range while a late write of the
       first range was still on the link, and that write was dropped without
       replay.
     - high
     - A rollback adds its range to the set and keeps what is there.
     - message model, ``+test=protocol``
   * - R19
     - A cut-back left dropped blocks in a queue's descriptor cache, and a
       queue left with one block read its tail row, whose old descriptor made
       the cache look full. A later grant followed a stale next pointer.
     - high
     - A cut clears the cache entries that it empties, and the tail row is
       never read.
     - pipeline model
   * - R20
     - The ports follow a reset pin only after its three-flop synchronizer and
       the register behind it, so ``ob_credit``, ``ck_req_ready``,
       ``dv_valid`` and ``ib_ready`` can stay high for four edges after the
       pin falls.
     - low
     - None in the design, because no ASAP7 scan flop has an asynchronous
       reset. The Interface states the four-edge latency, and the link
       partners share the reset.
     - ``+test=core_reset``, ``+test=io_reset``, ``+test=reset_min``
   * - R21
     - The ``ib_`` sender is not reset by a core reset and continues an
       interrupted write after it, whose remaining beats carry no first beat.
     - medium
     - The inbound port keeps the link's framing on the io reset alone and
       discards the rest of an interrupted write.
     - ``+test=core_reset``
   * - R22
     - The plan counted about 12,300 flops. The design has 17,962 at 16 queues
       and 16,694 at 8, so the ten core scan chains exceed the planned 1,000
       flops, and the cell count is about twice the planned 50,000.
     - medium
     - ``NUM_QUEUES`` is 8, the nearest accepted count. The core chains
       held about 1,150 flops, since the scan ports fix the chain count,
       and hold 1,441 since G3.
     - first synthesis run, the floorplan check in CI
   * - R23
     - One queue holds a committed backlog of 64-byte blocks while one-beat
       appends to other queues take the descriptor memory. Once the queue's
       cached successor is lost, its refill is still in flight at the next
       pick, lands as the new head, and the following refill starts too late
       again. The queue is then picked every third cycle and releases 83% of
       the io_clk rate.
     - medium
     - Fixed. A read that lands in the empty head entry fetches the
       successor in the next cycle, so the successor lands as the new head is
       picked and the prefetch bypass takes over again. The pipeline model
       already issued that read, since a grant's pending refresh waits for the
       head entry.
     - ``+test=single_queue`` (release 100%, 83% with the chained read
       removed)
   * - R24
     - The grid's M8 straps stood over the fabric band alone, so the M9 pins
       fed the rest of the grid only through the band, and the band had no
       M5 to M8 stacks, because the obstruction that kept M6 free for the
       bus also kept the stacks out. The first routed run dropped 27.5% on
       VDD.
     - high
     - M8 crosses the whole core, M7 lies under M9, and the M6 straps are
       written in two groups so that the band's stacks are built.
     - runs/power_grid.rst, ``make ir-estimate``, sign-off ``ir``
   * - R25
     - The clock stage balanced its branches against clock wires at the
       resistance of M5, let the tree builder build a tree on the root net
       and add delay buffers after the gates, and balanced whole branches
       only. After extraction the latest core_clk sink was at 375.6 ps and
       the skew 91.2 ps at SS. The crossing trunks route on M5, not M7 as
       planned.
     - high
     - Trees are built below each branch root only, every leaf is balanced
       to the latest leaf of its clock, and clock wires are estimated at the
       resistance of M4, which matched the extracted mean arrival. The
       crossing stays on M5, which the centre column leaves free.
     - runs/clock_leaf_balance.rst, ``make check-clock-report``
   * - R26
     - The macros' clock pins hung on register leaves, where their 25 fF
       slowed the leaf, and the flops that write a macro were clocked up to
       35 ps before it at FF. Hold repair stopped 18 ps short of the macros'
       50 ps hold time.
     - medium
     - Each macro has a leaf buffer of its own, balanced a buffer before the
       latest leaf.
     - runs/clock_leaf_balance.rst
   * - R27
     - The scan inputs had no port buffer, because the ports were buffered
       before the chains were stitched, and most of the routed run's hold
       misses were on ``scan_in`` paths and scan hops.
     - medium
     - The stitch puts a buffer at each ``scan_in`` pin. Hold is repaired at
       the clock stage, at global route and in the ECO stage.
     - sign-off ``slack`` and ``electrical``
   * - R28
     - The ECO stage removed the wires of every net that touched a changed
       cell, and detailed routing then found broken guides on many nets.
     - medium
     - The router's incremental mode decides what is routed again.
     - runs/eco_stage.rst
   * - R29
     - The clock stage named the balancing buffers' nets like the buffers,
       which stopped every check that reads the final netlist.
     - low
     - Clock nets that the flow creates end in ``_clk``.
     - sign-off ``gatesim`` and ``equiv``
   * - R30
     - Synthesis merged the entries of register arrays into wider memory
       words named after their first entry, so flops carried the names of
       other registers, and the ``rtl`` check reported 8,970 of 15,421
       registers as different from the RTL.
     - medium
     - Register arrays are mapped to flops before the coarse synthesis
       passes.
     - sign-off ``rtl`` on the synthesized, floorplan and placed netlists
   * - R31
     - The clock stage balanced the leaves on placement estimates. In the
       third routed run extraction put the hold region's leaves up to 40 ps
       later than that estimate, from a long wire over the hold banks and
       the repair buffers on the region's trunk, and the south leaves up to
       15 ps earlier, so that core_clk skew reached 102.2 ps at SS against
       80 ps, and the hold banks' macros missed hold at FF by 19.6 ps.
     - high
     - The leaves are balanced again after the repairs of the global-route
       stage, on the global route's estimate, to no later than 332 ps, and
       the outlying leaves once more in the ECO stage on the routed block's
       extraction.
     - trunk report of the fourth routed run: core_clk 292.1 to 329.2 ps,
       37.1 ps of skew at SS and 36.2 ps at FF (runs/fourth_route.rst)
   * - R32
     - The stitch kept chain ends off synchronizers' first stages only, and
       chain 9 ended on the second stage of an inbound FIFO pointer
       synchronizer, which ``crossings`` fails.
     - medium
     - A chain ends on no flop that is a synchronizer stage, which the
       stitch finds through the D pins of later stages.
     - sign-off ``crossings`` on the fourth routed run
   * - R33
     - The ECO stage's incremental detailed route of 590 nets stayed at 24
       markers, and left the routed block's slew and hold misses in place.
     - medium
     - The stage routes every signal net again from the kept guides, and is
       the last stage before fill.
     - runs/eco_stage.rst (fourth attempt) and runs/fourth_route.rst (no
       marker, clock slew at TT 36.2 ps)
   * - R34
     - The port buffers were left to the placer, and an output buffer stood
       up to 114 µm from its pin. The block's timing model reduces that wire
       at no load, so its clock-to-output arcs missed the wire's resistance
       times the chip's load and were up to 8.7 ps early at FF.
     - medium
     - Every port buffer is placed in the free site nearest its pin before
       global placement and held there through it.
     - placement of the fifth routed run (no port cell over 7.0 µm from its
       pin) and ``make check-model`` on it
   * - R35
     - The ECO's repair kept 5 ps of margin on placement estimates, and the
       full detailed route took about 9 ps of setup and 7.5 ps of hold from
       it, so the fourth block missed setup by 3.7 ps and hold by 2.5 ps.
     - high
     - Margins of 15 ps for setup and 12 ps for hold. The fifth block still
       missed by 0.9 and 1.9 ps on one endpoint each, from the estimates
       that R37 and R38 take up.
     - sign-off ``slack`` on the fifth routed run (runs/fifth_route.rst)
   * - R36
     - Leaf balancing moved only the leaves more than 18 ps from the median
       leaf, so a group of late leaves in one region, or a leaf with one far
       sink, could stay over the insertion limit. The fifth run's route
       stage read 352.5 ps at SS.
     - high
     - The ECO stage takes a balance buffer away from every leaf with a
       sink over 340 ps and adds none that would take a leaf over it.
     - trunk report of the fifth routed run: core_clk 277.1 to 342.1 ps at
       SS
   * - R37
     - The ECO's repair timed every net that it touched from placement
       estimates, also the nets of a resized cell, whose wires stay. After
       the fifth run's ECO six setup paths into ``u_hold_bank0/staging_row``
       read 47 ps better on those estimates than on the extraction, and one
       of them missed by 0.9 ps. Their worst stage was an AOI21x1, already
       the largest of its kind, driving a 19 fF wire at 200 ps of slew.
     - high
     - The extraction is read again after each repair for every net that
       still connects the pins that were routed, and the repair runs three
       times. A driver on a path under the setup margin with more than
       120 ps of output slew at SS gets a repeater.
     - sign-off ``slack`` on the sixth routed run (runs/sixth_route.rst)
   * - R38
     - The tree builder hung three flops of the core reset's synchronizer
       into io_clk 43 µm from their leaf buffer, and five log flops 22 to
       24 µm from theirs. The wire alone gave 75 ps of slew at TT at the
       first three, and the ECO's upsizing of the leaf did not help.
     - medium
     - In the ECO stage a clock pin over the slew limit that lies more than
       20 µm from its leaf buffer is moved behind a buffer placed beside it.
     - sign-off ``clocks`` on the sixth routed run (runs/sixth_route.rst)
   * - R39
     - Release 1.1 carries no spare cells. Any logic change after the base
       layers are made, such as one inverted output bit, needs new cells and
       so a full set of masks.
     - high
     - 72 clusters of 19 spares and a tie cell on a grid over the core,
       placed and fixed before global placement, inputs tied low, outputs
       open, out of the chains (Specification, Spare cells). A metal-only ECO
       stage maps new gates onto the nearest free spares and keeps every
       placement.
     - ``make check-spares`` on the seventh routed run
       (runs/seventh_route.rst); the metal-only trial (runs/metal_eco_trial.rst)
   * - R40
     - Every clock net of release 1.1 is routed under the default rule, and
       the flow has no crosstalk analysis. A signal wire at minimum spacing
       beside the 67 µm band crossings or the fab_clk repeater chain couples
       into the trunk unseen.
     - medium
     - The trunk of each clock, from its pin to the first buffers of its
       trees, is routed at double spacing on M4 to M7 at the minimum
       width, and marked as clock nets (Specification, Trunk routing
       rule). In release 1.6 the ingress and hold branches miss the rule,
       which is open.
     - trunk report and sign-off ``clocks`` of the seventh routed run
       (runs/seventh_route.rst); ``make check-trunk-spacing`` on release 1.6
       (runs/release-1.6.rst)
   * - R41
     - The hand-off SDC views source the sign-off command's own script by an
       absolute path, so a chip-level timer without that installation cannot
       read them.
     - medium
     - The views are written by the timer from the final database, one a
       mode and corner, with every port budget as a number against a named
       register (Integration notes, Constraints).
     - ``[[rebuilt]]`` in sign-off; the slack comparison in the Integration
       notes
   * - R42
     - Six mutants survived the bench and were argued equivalent from
       reading, with no test or proof. One was not equivalent: a queue 5
       packet 128 epochs after the committed epoch counts as committed, and
       the mutant keeps queue 5's pending bit of a closed slot.
     - medium
     - A directed case in ``+test=epochs``, and equivalence proofs of four
       at their units' ports. The replay log's ``set_clears`` mutant stays
       open, because the Interface document does not decide the case where
       it differs.
     - ``+test=epochs``, ``make mutant-proofs`` (runs/mutant_proofs.rst)
   * - R43
     - The VSS drop was 2.85% against VDD's 2.60% of the 3% limit. The VSS
       strap of the pair at the log's east channel ended 0.13 µm short of the
       rows, so those rows' VSS rails ran 5.2 µm to the next strap, and every
       VDD M7 strap covered an M5 pair, which lost its stacks over the band.
     - medium
     - M5 straps at an offset of 0.612 µm and M7 straps 0.4 µm west of their
       M9 strap (Specification, Routing and power grid).
     - sign-off ``ir`` on the seventh routed run (runs/seventh_route.rst)
   * - R44
     - The README's layout picture shows the power grid over everything.
       The macros, the band, the regions, the gates and the trunk cannot be
       seen in it.
     - low
     - A floorplan picture and a clock picture drawn from the final database
       by ``make floorplan-picture clock-picture``.
     - runs/floorplan.png, runs/clock.png

Review of release 1.2: epochs that come round
---------------------------------------------

The Interface document, the reference model and the RTL of release 1.2 were
read once against 8-bit serial epochs and links or queues that stay idle or
stalled for 128 commits or more. Each finding was then run as a bench case on
the RTL of release 1.2 and seen to fail there (runs/functional_eco.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 27 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Commit 0x0A, then rollback C' 0x0A, R 0x0D puts 0x0B and 0x0C in both
       links' dropped sets. Both links stay idle while commits take C 252
       epochs on, to 0x09. An ``ob_`` write of 0x0B is then discarded with its
       credits and never released, and an ``ib_`` write of 0x0B is replayed
       on ``rp_`` at once. A set ended only at a packet at or after R.
     - high
     - Each epoch leaves a link's set at the first commit after which it
       reads as after C again (Interface, Requests). The Interface states the
       bound on every packet: it reaches the block before C passes its epoch
       by 128.
     - ``+test=epoch_wrap`` (single commits, jumps of 127, random jumps), the
       serial epoch model
   * - E2
     - A flag per link that empties the whole set once C passes the last R
       by 127 fixes E1 for one rollback only. Rollback R 0x0D, the link idle
       while C reaches 0x88, a second rollback C' 0x88, R 0x8B, and at C 0x08
       an ordinary write of 0x0B is discarded.
     - high
     - The rule of E1 per epoch, from a mask of the epochs between the old
       and the new committed epoch, in ingress and in the replay log.
     - ``+test=epoch_wrap`` (two rollbacks 124 and 126 epochs apart, a range
       of 126 epochs), the serial epoch model
   * - E3
     - C 0x10, a paused queue holds the hold buffer, and a committed head
       write of 0x10 waits for a free block. At C 0x91 it reads as 127
       ahead, opens a slot and is held as uncommitted until C comes round.
       The packets behind it in the receive buffer fare the same.
     - high
     - Each receive buffer entry keeps a committed and a dropped flag from
       the cycle it is written (Specification, Rollback).
     - ``+test=epochs`` (the hold buffer held full by a stalled device while
       129 to 200 commits pass)
   * - E4
     - A log entry whose trim waits behind a replay group while ``rp_``
       stalls reads as open after 128 commits. New writes join it, and a
       later rollback replays committed writes.
     - medium
     - Each entry of the log's epoch table keeps a closed flag, and the write
       in the intake register keeps its committed and dropped flags.
     - ``+test=replay_stall``
   * - E5
     - The Specification's rollback section still said that a dropped range
       ends at a packet of an epoch outside it, or at a later rollback.
     - low
     - The section states the rule of E1 once.
     - reading
   * - E6
     - Writes that wait inside the inbound FIFO are decided only when they
       reach its core end. If the log stays full while ``rp_`` stalls for 128
       commits or more, such a write can be decided after C has passed its
       epoch by 128.
     - medium
     - None in release 1.3. The Interface states that writes inside the FIFO
       must reach its core end within the bound. A class kept for each FIFO
       entry would read FIFO words across the crossing before they are
       qualified.
     - open

Findings on release 1.3
-----------------------

The faults below were found on the RTL of release 1.3. Each is a bench case
that fails on that RTL at ``NUM_QUEUES`` 8 and 24. The runs at 24 are made by
``make check-bench-queues``.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 27 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Rollback C' 0x43, R 0x57, then commits of 0x57, 0xC5 and 0x1D. The
       commit of 0x1D takes 0x48 out of the dropped set, and a write of 0x48
       taken on ``ob_`` in the next cycle is discarded with its credit and
       no error. A rollback whose own commit takes R out of the set loses
       the first packet of the re-execution in the same way.
     - high
     - Ingress and the replay log decide a beat or write that they take in
       the cycle after a commit from the set with that commit's clear
       applied.
     - ``+test=commit_edges`` (the write one to three cycles after the
       commit, and after the rollback), and for the log the unit bench of
       ``make check-log-commit-edge`` (a write handed over three cycles
       before to three after the edge, in CI)
   * - F2
     - Commit 0x0A, ``dv_ready`` low, twelve committed writes, then rollback
       C' 0x0A, R 0x0C. An ``ib_`` write of 0x0C logged while the cut-back
       waits for the device is replayed once the device drains, and a later
       rollback that drops 0x0C cannot replay it.
     - high
     - In the rollback's trim step the log moves only the entries of the
       dropped range into the replayed group. Entries of R and later epochs
       stay for their commit, whenever they were logged (Interface,
       Requests).
     - ``+test=commit_edges`` (with no logged write of the dropped range,
       and with one)
   * - F3
     - QUEUE_PAUSE 0x1, 252 one-beat committed writes to queue 0 at full
       rate, then QUEUE_PAUSE 0. The 249th write waits for a free block and
       the resume waits behind it, so nothing is released again until a
       core reset.
     - high
     - QUEUE_PAUSE is ignored while the head packet waits for a free block.
       The E3 case holds the buffer full with the device stalled instead of
       a pause.
     - ``+test=full_buffer`` (all 252 blocks on ``dv_`` within 856 cycles)
   * - F4
     - Committed writes at full rate to random queues, one packet in eight
       of one beat, ``dv_ready`` high. With the buffer full, release gives
       0.953 to 0.978 beat per io_clk cycle, and 0.724 beat per core cycle
       with one packet in two of one beat, against 1.00 and 0.75
       (Specification, Access budgets).
     - medium
     - A packet whose block was offered by an empty free map waits one
       cycle while a two-beat read is in flight, so its bank write falls in
       the cycle that the read leaves free. A two-beat read goes ahead of
       staged writes while no block is offered and the queue manager holds
       a spare grant with every head cached, and the writes take the cycle
       after it (Specification, Access budgets).
     - ``+test=full_buffer`` (``dv_`` beats over 3,000 cycles after the first
       4,300, at least 99% of the stated rate), and ``make
       check-rate-seeds`` with seeds 1 to 10 at 8 and 24 queues: one packet
       in two of one beat gives 0.748 to 0.758 at 8 queues and 0.755 to
       0.761 at 24, and one in eight 0.797 to 0.800
   * - F5
     - Committed writes of one or two beats to random queues with the
       buffer full. A queue that holds 71 to 79 committed blocks is passed
       over for seven rotations, because a grant's prefetch replaces a
       descriptor read that waits for the port and the queue is left without
       a cached head.
     - medium
     - A descriptor read that waits for the port is never replaced by a
       prefetch, a queue without a cached head is refilled first, and the
       refill pointer moves only when a refill is loaded (Specification,
       Eligibility).
     - ``+test=full_buffer`` (at most two blocks of one queue between two
       of a backlogged queue, queues random and in turn, and at 24 queues
       eight random queues)

Findings on release 1.4
-----------------------

The faults below were found on the RTL of release 1.4. The fix of G1 changes
the plan's outbound FIFO of 8 entries, and G2 and G3 appeared once G1 was
mended.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 27 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Committed writes at full rate to random queues, ``dv_ready`` high.
       With the buffer full and one packet in three of one beat, release
       gives 0.984 to 0.989 beat per io_clk cycle over 8,000 cycles, at 8
       and 24 queues. With one packet in eight, 7 of 320 windows of 1,500
       cycles while the buffer fills give 0.988 to 0.989. An entry of the
       outbound FIFO is seen free at the core end up to 9.0 ns after it was
       written, 7.2 beats at the io_clk rate. With 8 entries the release
       finds the FIFO full, drops the read that lands in that cycle and
       reads it again, and the device port runs dry.
     - medium
     - The outbound FIFO has 16 entries (Specification, Clocks and
       resets). Two-stage pointer synchronizers with 8 entries shorten the
       loop by 2.25 ns and gave 0.996 to 1.000 at one in three. They were
       not taken, because they would rest the crossing on one cycle of
       resolution time at SS, for which the kit gives no figure.
     - ``+test=io_rate`` in ``make check-rate-seeds`` (seeds 1 to 10 at 8
       and 24 queues, 1.000 on every run and window), with a self-test on a
       copy of 8 entries
   * - G2
     - The G1 fix at 24 queues, ``+test=full_buffer`` with seed 5, eight
       of the queues backlogged with one packet in two of one beat. The
       descriptor macro is busy in every cycle and every queue waits for
       its head after each grant. Queue 3 gets its head out of turn and is
       the only eligible queue while the pointer passes queues 15 to 0
       twice, so it is granted three times between two grants of queue 21.
     - medium
     - A queue that the arbiter passes over while it waits for its head is
       marked, and until it is granted only the queues up to it in the
       rotation may be granted (Specification, Eligibility). The mask comes
       from registers and stands before the arbiter's request.
     - ``+test=full_buffer`` in ``make check-rate-seeds`` (at most two
       blocks of one queue between two of a backlogged queue), with a
       self-test on a copy without the mask at 24 queues
   * - G3
     - The G1 fix adds about 2,300 core_clk flip-flops, and the ten core
       chains come to 1,441 flip-flops each against the floorplan check's
       1,200, so the check fails on chains 0 to 9.
     - low
     - The scan ports fix ten core chains, so the limit is 1,450 and a
       full load takes 14.4 µs at 100 MHz (Specification, Scan). The
       plan's 1,000 is not met.
     - the floorplan check in CI, ``make check-scan-shift``
