--- a/model/ocb_model.sv
+++ b/model/ocb_model.sv
@@ -48,10 +48,6 @@
     return epoch_after(epoch, committed) && epoch_after(restart, epoch);
   endfunction
 
-  function automatic bit epoch_at_or_after(bit [7:0] epoch, bit [7:0] reference);
-    return epoch == reference || epoch_after(epoch, reference);
-  endfunction
-
   // payload of one beat, unique per serial, beat and link
   function automatic bit [255:0] beat_data(int unsigned serial, int unsigned beat, bit inbound);
     bit [255:0] data;
@@ -106,7 +102,6 @@
     // committed epoch and dropped sets
     bit committed_known;
     bit [7:0] committed_epoch;
-    bit [7:0] last_restart;
     bit outbound_dropped [256];
     bit inbound_dropped [256];
 
@@ -210,7 +205,6 @@
         $display("model %0.3f: core reset", now);
       committed_known = 0;
       committed_epoch = 8'd0;
-      last_restart = 8'd0;
       for (int e = 0; e < 256; e++) begin
         outbound_dropped[e] = 0;
         inbound_dropped[e] = 0;
@@ -356,14 +350,16 @@
       ocb_block block;
       int slot;
 
+      // A packet is decided once, as its last beat is taken from ob_. The window of four open
+      // epochs and the wait for a free block only delay the store, so neither is modelled.
+
       // the dropped set goes before the committed epoch
       if (outbound_dropped[epoch]) begin
         packets_discarded++;
+        if (verbose)
+          $display("model %0.3f: packet %0d of dropped epoch %0d discarded", now, serial, epoch);
         return;
       end
-      if (epoch_at_or_after(epoch, last_restart))
-        for (int e = 0; e < 256; e++)
-          outbound_dropped[e] = 0;
 
       block = new();
       block.serial = serial;
@@ -434,6 +430,14 @@
 
     function void commit(bit [7:0] epoch, realtime now);
       ocb_write kept[$];
+
+      // an epoch leaves the dropped sets once it reads as after the committed epoch again
+      if (committed_known)
+        for (int e = 0; e < 256; e++)
+          if (epoch_after(8'(e), epoch) && !epoch_after(8'(e), committed_epoch)) begin
+            outbound_dropped[e] = 0;
+            inbound_dropped[e] = 0;
+          end
       committed_known = 1;
       committed_epoch = epoch;
       for (int q = 0; q < NUM_QUEUES; q++)
@@ -493,7 +497,6 @@
           outbound_dropped[e] = 1;
           inbound_dropped[e] = 1;
         end
-      last_restart = restart;
       expected_rollbacks.push_back({restart, committed});
       release_waiting();
     endfunction
@@ -714,8 +717,13 @@
       write.arrival_time = now;
       write.may_be_lost = 0;
       if (verbose)
-        $display("model %0.3f: ib write %0d epoch %0d beats %0d, committed %0d known %0d, dropped %0d, restart %0d",
-                 now, serial, epoch, beats, committed_epoch, committed_known, inbound_dropped[epoch], last_restart);
+        $display("model %0.3f: ib write %0d epoch %0d beats %0d, committed %0d known %0d, dropped %0d",
+                 now, serial, epoch, beats, committed_epoch, committed_known, inbound_dropped[epoch]);
+
+      // A write is decided as its last beat is taken on ib_, a few cycles before it reaches the
+      // core end of the FIFO. While every write arrives before the committed epoch passes it by
+      // 128 the outcome is the same. The window of four open epochs and the wait for log space
+      // are not modelled.
 
       // the FIFO holds writes until the committed epoch is known
       if (!committed_known || waiting_writes.size() > 0) begin
@@ -730,9 +738,6 @@
         replay_writes.push_back(write);
         return;
       end
-      if (epoch_at_or_after(write.epoch, last_restart))
-        for (int e = 0; e < 256; e++)
-          inbound_dropped[e] = 0;
       if (!epoch_after(write.epoch, committed_epoch))
         return;
       pending_writes.push_back(write);
--- a/rtl/ocb_ingress.sv
+++ b/rtl/ocb_ingress.sv
@@ -82,6 +82,8 @@
 
   // the fields of a beat that the packet decision reads
   typedef struct packed {
+    logic         dropped;
+    logic         committed;
     logic [1:0]   kind;
     logic [4:0]   device_queue;
     logic [7:0]   epoch;
@@ -89,10 +91,10 @@
     logic         last;
   } header_t;
 
-  function automatic logic precedes(input logic [7:0] epoch, input logic [7:0] reference);
+  function automatic logic at_or_before(input logic [7:0] epoch, input logic [7:0] reference);
     logic [7:0] distance;
     distance = epoch - reference;
-    return distance >= 8'd128;
+    return distance == 8'd0 || distance[7];
   endfunction
 
   function automatic logic [255:0] below(input logic [7:0] limit);
@@ -127,7 +129,14 @@
 
   // dropped set, one bit per epoch
   logic [255:0]          dropped_set;
-  logic [7:0]            restart_epoch;
+  logic [7:0]            previous_committed;
+
+  // outcome kept by each buffered beat
+  logic [DEPTH-1:0]      buffer_dropped;
+  logic [DEPTH-1:0]      buffer_committed;
+  logic                  captured_dropped;
+  logic                  captured_committed;
+  logic [7:0]            range_length;
 
   // head of the buffer
   // The decision reads registered copies of the two oldest beats' headers, which are
@@ -155,10 +164,11 @@
   logic                  packet_long;
   logic                  queue_valid;
   logic                  in_set;
-  logic                  packet_taken;
-  logic                  set_clears;
   logic [7:0]            range_first;
   logic [255:0]          rollback_range;
+  logic [7:0]            leave_first;
+  logic [7:0]            leave_end;
+  logic [255:0]          leaving;
   logic [255:0]          kept_set;
   logic                  committed;
   logic                  slot_match;
@@ -210,10 +220,20 @@
     for (int k = 0; k < 4; k++) begin
       ahead_index[k] = read_pointer + 3'(k);
       if (capture_valid && write_pointer == ahead_index[k]) begin
-        ahead[k] = {captured.kind, captured.device_queue, captured.epoch, captured.addr[3:0], captured.last};
+        ahead[k] = {
+          captured_dropped,
+          captured_committed,
+          captured.kind,
+          captured.device_queue,
+          captured.epoch,
+          captured.addr[3:0],
+          captured.last
+        };
       end
       else begin
         ahead[k] = {
+          buffer_dropped[ahead_index[k]],
+          buffer_committed[ahead_index[k]],
           buffer[ahead_index[k]].kind,
           buffer[ahead_index[k]].device_queue,
           buffer[ahead_index[k]].epoch,
@@ -238,14 +258,42 @@
     end
   end
 
+  // outcome of each beat, decided when it is written into the buffer
+  // A beat that waits keeps it, because 128 commits turn the 8-bit comparison over. The
+  // dropped flag is tested ahead of the committed one, since a commit can pass the number
+  // of an abandoned epoch while its late packets are still on the link.
+  assign range_length = rollback_restart - range_first;
+  assign captured_dropped = dropped_set[captured.epoch]
+                         || (rollback_active && 8'(captured.epoch - range_first) < range_length);
+  assign captured_committed = epoch_known && at_or_before(captured.epoch, committed_epoch);
+
+  always_ff @(posedge ingress_clk) begin
+    for (int k = 0; k < DEPTH; k++) begin
+      if (local_rst) begin
+        buffer_dropped[k] <= 1'b0;
+        buffer_committed[k] <= 1'b0;
+      end
+      else if (capture_valid && write_pointer == 3'(k)) begin
+        buffer_dropped[k] <= captured_dropped;
+        buffer_committed[k] <= captured_committed;
+      end
+      else begin
+        if (rollback_active && 8'(buffer[k].epoch - range_first) < range_length) begin
+          buffer_dropped[k] <= 1'b1;
+        end
+        if (epoch_known && at_or_before(buffer[k].epoch, committed_epoch)) begin
+          buffer_committed[k] <= 1'b1;
+        end
+      end
+    end
+  end
+
   // epoch of the head packet
-  // the dropped set is tested ahead of the committed epoch, because a commit can pass
-  // the number of an abandoned epoch while its late packets are still on the link
-  assign in_set = dropped_set[head.epoch];
+  assign in_set = head.dropped;
   assign head_distance = head.epoch - committed_epoch;
 
-  // at or before the committed epoch
-  assign committed = head_distance == 8'd0 || head_distance[7];
+  // at or before the committed epoch, now or while it waited
+  assign committed = head.committed || head_distance == 8'd0 || head_distance[7];
 
   always_comb begin
     slot_match = 1'b0;
@@ -274,7 +322,6 @@
 
   always_comb begin
     pop = 2'd0;
-    packet_taken = 1'b0;
     discard_next = discarding;
     error_now = 1'b0;
     error_now_code = '0;
@@ -316,7 +363,6 @@
         end
         else if (!queue_valid) begin
           pop = packet_long ? 2'd2 : 2'd1;
-          packet_taken = 1'b1;
           error_now = 1'b1;
           error_now_code = ERROR_QUEUE;
         end
@@ -325,7 +371,6 @@
         end
         else if (epoch_known && candidate_valid && (committed || slot_match || slot_free)) begin
           pop = packet_long ? 2'd2 : 2'd1;
-          packet_taken = 1'b1;
           store = 1'b1;
         end
       end
@@ -471,30 +516,42 @@
   end
 
   // dropped set
-  // only a packet at or after the last restart epoch empties the set, since late packets
-  // of committed epochs such as the rollback's own committed epoch can still come first
-  assign set_clears = packet_taken && !in_set && !precedes(head.epoch, restart_epoch);
+  // An epoch leaves the set at the commit after which it reads as after the committed
+  // epoch again. For a move from C0 to C1 those are C0 + 128 up to C1 + 127.
   assign range_first = rollback_committed + 8'd1;
   assign rollback_range = range_first <= rollback_restart
                         ? ~below(range_first) & below(rollback_restart)
                         : ~below(range_first) | below(rollback_restart);
-  assign kept_set = set_clears ? 256'd0 : dropped_set;
+  assign leave_first = previous_committed + 8'd128;
+  assign leave_end = committed_epoch + 8'd128;
+  assign leaving = leave_first <= leave_end
+                 ? ~below(leave_first) & below(leave_end)
+                 : ~below(leave_first) | below(leave_end);
+  assign kept_set = dropped_set & ~leaving;
 
   // a rollback holds for many cycles and takes no packet, so its range is added in each of them
   always_ff @(posedge ingress_clk) begin
     if (local_rst) begin
       dropped_set <= 256'd0;
-      restart_epoch <= 8'd0;
     end
     else if (rollback_active) begin
       dropped_set <= kept_set | rollback_range;
-      restart_epoch <= rollback_restart;
     end
     else begin
       dropped_set <= kept_set;
     end
   end
 
+  // the gate opens in the cycle after every commit, so each move is seen
+  always_ff @(posedge ingress_clk) begin
+    if (local_rst) begin
+      previous_committed <= 8'd0;
+    end
+    else begin
+      previous_committed <= committed_epoch;
+    end
+  end
+
   // append to the queue manager, with the descriptor
   always_ff @(posedge ingress_clk) begin
     if (local_rst) begin
--- a/rtl/ocb_replay_log.sv
+++ b/rtl/ocb_replay_log.sv
@@ -41,12 +41,6 @@
     return distance == 8'd0 || distance[7];
   endfunction
 
-  function automatic logic precedes(input logic [7:0] epoch, input logic [7:0] reference);
-    logic [7:0] distance;
-    distance = epoch - reference;
-    return distance >= 8'd128;
-  endfunction
-
   function automatic logic [255:0] below(input logic [7:0] limit);
     logic [255:0] mask;
     mask = 256'd0;
@@ -103,6 +97,8 @@
 
   // open epochs, oldest first
   logic [7:0]   table_epoch        [EPOCHS];
+  logic [EPOCHS-1:0] table_closed;
+  logic [EPOCHS-1:0] closed_now;
   logic [7:0]   table_header_start [EPOCHS];
   logic [8:0]   table_data_start   [EPOCHS];
   logic [2:0]   table_count;
@@ -110,8 +106,15 @@
   // rollback and dropped set, one bit per epoch
   rollback_phase_t rollback_phase;
   logic [7:0]   rollback_limit;
-  logic [7:0]   restart_epoch;
   logic [255:0] dropped_set;
+  logic [7:0]   previous_committed;
+  logic [7:0]   leave_first;
+  logic [7:0]   leave_end;
+  logic [255:0] leaving;
+
+  // outcome kept by the write that waits in the intake register
+  logic         intake_dropped;
+  logic         intake_behind;
 
   // replay
   replay_state_t replay_state;
@@ -169,7 +172,7 @@
   logic         store;
   logic         drop;
   logic         open_entry;
-  logic         set_clears;
+  logic         limit_known;
   logic         write_ends_in_group;
   logic         rollback_start;
   logic         rollback_merge;
@@ -199,6 +202,18 @@
     end
   end
 
+  // a write that waits keeps its outcome, because 128 commits turn the comparison over
+  always_ff @(posedge log_clk) begin
+    if (local_rst || inbound_flush || !intake_valid || intake_taken) begin
+      intake_dropped <= 1'b0;
+      intake_behind <= 1'b0;
+    end
+    else begin
+      intake_dropped <= beat_in_set;
+      intake_behind <= beat_behind;
+    end
+  end
+
   always_ff @(posedge log_clk) begin
     if (fifo_valid && fifo_ready) begin
       intake_data <= fifo_data;
@@ -220,9 +235,20 @@
   // during a rollback the committed epoch it names is used, whether or not the
   // checkpoint unit has already moved committed_epoch to it
   assign limit_epoch = rollback_phase == ROLLBACK_IDLE ? committed_epoch : rollback_limit;
+  assign limit_known = epoch_known || rollback_phase != ROLLBACK_IDLE;
   assign newest_epoch = table_epoch[table_count[1:0] - 2'd1];
-  assign beat_behind = at_or_before(beat_epoch, limit_epoch);
-  assign beat_joins = table_count != 3'd0 && at_or_before(beat_epoch, newest_epoch);
+  assign beat_behind = intake_behind || (limit_known && at_or_before(beat_epoch, limit_epoch));
+
+  // an entry stays closed once a commit covers it, however long its trim waits
+  always_comb begin
+    for (int i = 0; i < EPOCHS; i++) begin
+      closed_now[i] = table_closed[i] || (limit_known && at_or_before(table_epoch[i], limit_epoch));
+    end
+  end
+
+  assign beat_joins = table_count != 3'd0
+                   && !closed_now[table_count[1:0] - 2'd1]
+                   && at_or_before(beat_epoch, newest_epoch);
 
   // the replayed writes of a rollback sit at the head of the rings and count as one epoch
   assign group_pending = header_head != replay_end;
@@ -232,9 +258,7 @@
 
   // trim
   // a trim moves the heads past whole epochs, so it waits while replayed writes sit ahead of them
-  assign trim_candidate = table_count != 3'd0
-                       && (epoch_known || rollback_phase != ROLLBACK_IDLE)
-                       && at_or_before(table_epoch[0], limit_epoch);
+  assign trim_candidate = table_count != 3'd0 && closed_now[0];
   assign trim_now = trim_candidate && !group_pending && !restart;
   assign trim_newest = table_count == 3'd1;
 
@@ -255,7 +279,7 @@
 
   // the dropped set is tested ahead of the committed epoch, because a commit can pass
   // the number of an abandoned epoch while its late writes are still on the link
-  assign beat_in_set = dropped_set[beat_epoch];
+  assign beat_in_set = intake_dropped || dropped_set[beat_epoch];
   assign store_group = first_at_head && epoch_known && beat_in_set && (group_open || window_free) && space;
   assign store_normal = first_at_head && epoch_known && !beat_in_set && !beat_behind
                      && (beat_joins || window_free) && space;
@@ -269,14 +293,18 @@
   assign intake_taken = store || drop;
 
   // dropped set
-  // only a write at or after the last restart epoch empties the set, since late writes
-  // of committed epochs such as the rollback's own committed epoch can still come first
-  assign set_clears = first_at_head && intake_taken && !beat_in_set && !precedes(beat_epoch, restart_epoch);
+  // An epoch leaves the set at the commit after which it reads as after the committed
+  // epoch again. For a move from C0 to C1 those are C0 + 128 up to C1 + 127.
   assign range_first = rollback_committed + 8'd1;
   assign rollback_range = range_first <= rollback_restart
                         ? ~below(range_first) & below(rollback_restart)
                         : ~below(range_first) | below(rollback_restart);
-  assign kept_set = set_clears ? 256'd0 : dropped_set;
+  assign leave_first = previous_committed + 8'd128;
+  assign leave_end = committed_epoch + 8'd128;
+  assign leaving = leave_first <= leave_end
+                 ? ~below(leave_first) & below(leave_end)
+                 : ~below(leave_first) | below(leave_end);
+  assign kept_set = dropped_set & ~leaving;
 
   // rollback sequence
   assign rollback_start = rollback_phase == ROLLBACK_IDLE && rollback_request && !rollback_done;
@@ -496,6 +524,21 @@
   // open epoch table
   always_ff @(posedge log_clk) begin
     if (local_rst) begin
+      table_closed <= '0;
+    end
+    else if (trim_now) begin
+      table_closed <= {1'b0, closed_now[EPOCHS-1:1]};
+    end
+    else if (open_entry) begin
+      table_closed <= closed_now & ~(EPOCHS'(1) << table_count[1:0]);
+    end
+    else begin
+      table_closed <= closed_now;
+    end
+  end
+
+  always_ff @(posedge log_clk) begin
+    if (local_rst) begin
       table_count <= 3'd0;
       for (int i = 0; i < EPOCHS; i++) begin
         table_epoch[i] <= 8'd0;
@@ -528,14 +571,12 @@
       rollback_phase <= ROLLBACK_IDLE;
       rollback_done <= 1'b0;
       rollback_limit <= 8'd0;
-      restart_epoch <= 8'd0;
     end
     else begin
       rollback_done <= rollback_finish;
       if (rollback_start) begin
         rollback_phase <= ROLLBACK_TRIM;
         rollback_limit <= rollback_committed;
-        restart_epoch <= rollback_restart;
       end
       else if (rollback_merge) begin
         rollback_phase <= ROLLBACK_REPLAY;
@@ -559,6 +600,16 @@
     end
   end
 
+  // the gate opens in the cycle after every commit, so each move is seen
+  always_ff @(posedge log_clk) begin
+    if (local_rst) begin
+      previous_committed <= 8'd0;
+    end
+    else begin
+      previous_committed <= committed_epoch;
+    end
+  end
+
   // replay sequencing
   always_ff @(posedge log_clk) begin
     if (local_rst) begin
--- a/tb/ocb_tb.sv
+++ b/tb/ocb_tb.sv
@@ -2226,6 +2226,407 @@
     drain();
   endtask
 
+  // inbound writes of committed epochs, which no rollback may replay
+  bit [7:0] committed_inbound [int unsigned];
+  longint rp_writes_seen = 0;
+
+  always @(posedge core_clk)
+    if (checks_enabled && core_rst_n && rp_valid === 1'b1 && rp_ready === 1'b1 && rp_data[47:32] == 16'd0) begin
+      rp_writes_seen++;
+      if (committed_inbound.exists(rp_data[31:0]))
+        fail($sformatf("%s: write %0d of committed epoch %h replayed on rp_ (committed epoch %h)", test_name,
+                       rp_data[31:0], committed_inbound[rp_data[31:0]], model.committed_epoch));
+    end
+
+  function automatic bit block_held(int unsigned serial);
+    for (int q = 0; q < NUM_QUEUES; q++)
+      foreach (model.queue_blocks[q][i])
+        if (model.queue_blocks[q][i].serial == serial)
+          return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // commits up to target in moves of at most step epochs, random moves for step 0
+  task automatic commit_to(inout bit [7:0] committed, input bit [7:0] target, input int step);
+    int left;
+    int move;
+    left = int'(8'(target - committed));
+    while (left > 0) begin
+      move = step > 0 ? step : random_range(1, 127);
+      if (move > left)
+        move = left;
+      committed = committed + 8'(move);
+      commit(committed);
+      left -= move;
+    end
+    wait_ck_idle();
+  endtask
+
+  // a late packet and write of an epoch still in the dropped sets
+  task automatic send_late(bit [7:0] epoch, string label);
+    int unsigned discarded;
+    int waited;
+    discarded = model.packets_discarded;
+    send_write(random_range(0, NUM_QUEUES - 1), epoch, random_range(1, 2));
+    send_inbound(epoch, random_range(1, 3));
+    wait_ob_idle();
+    wait_ib_idle();
+    cycles(60);
+    waited = 0;
+    while (model.replay_waiting() > 0 && waited < 300) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (model.packets_discarded == discarded)
+      fail($sformatf("%s: the model kept a late packet of dropped epoch %h at committed epoch %h", label, epoch,
+                     model.committed_epoch));
+    if (model.replay_waiting() > 0)
+      fail($sformatf("%s: late write of dropped epoch %h not replayed at committed epoch %h, %0d epochs past it", label,
+                     epoch, model.committed_epoch, int'(8'(model.committed_epoch - epoch))));
+    wait_credits();
+  endtask
+
+  // A fresh packet and write of an epoch that has left the dropped sets are stored and logged as
+  // open, then released and trimmed by the commit of their epoch.
+  task automatic expect_reused(inout bit [7:0] committed, input bit [7:0] epoch, input string label);
+    int unsigned serial;
+    int unsigned write_serial;
+    longint replays;
+    int waited;
+    serial = next_serial;
+    send_write(random_range(0, NUM_QUEUES - 1), epoch, 2);
+    write_serial = next_serial;
+    send_inbound(epoch, 2);
+    replays = rp_writes_seen;
+    wait_ob_idle();
+    wait_ib_idle();
+    cycles(60);
+    if (rp_writes_seen != replays)
+      fail($sformatf("%s: write of epoch %h replayed on rp_ at committed epoch %h, though the epoch left the dropped set",
+                     label, epoch, committed));
+    commit(epoch);
+    committed = epoch;
+    wait_ck_idle();
+    committed_inbound[write_serial] = epoch;
+    waited = 0;
+    while (block_held(serial) && waited < 400) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (block_held(serial))
+      fail($sformatf("%s: packet %0d of epoch %h, sent after the epoch left the dropped set, not released after its commit",
+                     label, serial, epoch));
+    wait_credits();
+  endtask
+
+  // rollback dropping two epochs, then commits 252 epochs on in moves of at most step
+  task automatic wrap_round(inout bit [7:0] committed, input int step, input string label);
+    bit [7:0] base;
+    base = committed;
+    send_write(0, base + 8'd1, 2);
+    send_inbound(base + 8'd1, 2);
+    send_write(1, base + 8'd2, 1);
+    send_inbound(base + 8'd2, 1);
+    wait_ob_idle();
+    wait_ib_idle();
+    cycles(60);
+    rollback(base, base + 8'd3);
+    wait_ck_idle();
+    commit_to(committed, base + 8'd3, 3);
+    commit_to(committed, base + 8'd128, step);
+    send_late(base + 8'd1, label);
+    send_late(base + 8'd2, label);
+    if (step < 0) begin
+      // each epoch leaves on the commit that puts it 129 behind
+      commit_to(committed, base + 8'd130, 1);
+      expect_reused(committed, base + 8'd1, label);
+      return;
+    end
+    commit_to(committed, base + 8'd255, step);
+    expect_reused(committed, base + 8'd1, label);
+    drain();
+  endtask
+
+  // two rollbacks on idle links, the second one apart epochs after the first
+  task automatic two_rollbacks(inout bit [7:0] committed, input int apart, input string label);
+    bit [7:0] base;
+    bit [7:0] second;
+    base = committed;
+    send_write(2, base + 8'd2, 1);
+    send_inbound(base + 8'd2, 2);
+    wait_ob_idle();
+    wait_ib_idle();
+    cycles(60);
+    rollback(base, base + 8'd3);
+    wait_ck_idle();
+    commit_to(committed, base + 8'(apart), 0);
+    second = committed;
+    rollback(second, second + 8'd3);
+    wait_ck_idle();
+    commit_to(committed, second + 8'd3, 3);
+    commit_to(committed, second + 8'd128, 0);
+    send_late(second + 8'd1, label);
+    send_late(second + 8'd2, label);
+    expect_reused(committed, base + 8'd1, label);
+    drain();
+  endtask
+
+  // the widest dropped range, with late traffic at the last commit before each probed epoch leaves
+  task automatic widest_range(inout bit [7:0] committed, input string label);
+    bit [7:0] base;
+    int offset;
+    base = committed;
+    for (int e = 1; e <= 4; e++) begin
+      send_write(e, base + 8'(e), 1);
+      send_inbound(base + 8'(e), 1);
+    end
+    wait_ob_idle();
+    wait_ib_idle();
+    cycles(60);
+    rollback(base, base + 8'd127);
+    wait_ck_idle();
+    commit_to(committed, base + 8'd127, 127);
+    offset = 1;
+    forever begin
+      commit_to(committed, base + 8'(offset + 127), 0);
+      send_late(base + 8'(offset), label);
+      if (offset == 126)
+        break;
+      send_late(base + 8'd126, label);
+      offset += random_range(5, 20);
+      if (offset > 126)
+        offset = 126;
+    end
+    commit_to(committed, base + 8'd255, 0);
+    expect_reused(committed, base + 8'd1, label);
+    drain();
+  endtask
+
+  // The commit that a rollback applies clears epochs that its own range then adds back.
+  task automatic rollback_ahead(inout bit [7:0] committed, input int ahead, input string label);
+    bit [7:0] named;
+    named = committed + 8'(ahead);
+    rollback(named, named + 8'd127);
+    wait_ck_idle();
+    committed = named;
+    send_late(named + 8'd1, label);
+    send_late(named + 8'(129 - ahead), label);
+    send_late(named + 8'd126, label);
+    commit_to(committed, named + 8'd127, 127);
+    send_late(named + 8'd126, label);
+    drain();
+  endtask
+
+  task automatic test_epoch_wrap();
+    bit [7:0] committed;
+    start_up();
+    committed = 8'h0a;
+    establish(committed);
+    rp_ready_percent = 80;
+    wrap_round(committed, 1, "single commits");
+    wrap_round(committed, 127, "commits of 127");
+    wrap_round(committed, 0, "random commits");
+    wrap_round(committed, -1, "leave at 129");
+    drain();
+
+    // from committed epoch 0a again, so that 0b and 0c are dropped
+    commit_to(committed, 8'h0a, 0);
+    two_rollbacks(committed, 126, "rollbacks 126 apart");
+    two_rollbacks(committed, 124, "rollbacks 124 apart");
+    widest_range(committed, "126 epochs dropped");
+    rollback_ahead(committed, 100, "rollback 100 ahead");
+    rollback_ahead(committed, 127, "rollback 127 ahead");
+  endtask
+
+  // A full hold buffer holds committed packets in the receive buffer while the committed epoch
+  // moves past them by more than 128. Queue 0 is paused and the device stalls the other queues,
+  // because the configuration write that resumes queue 0 is applied only behind the held packets.
+  task automatic pause_hold(inout bit [7:0] committed, input int count, input int step);
+    bit [7:0] base;
+    int waited;
+    base = committed;
+
+    // late packets of base + 1 wait among them
+    rollback(base, base + 8'd2);
+    wait_ck_idle();
+    send_config(0, 32'd1, base);
+    for (int i = 0; i < 224; i++)
+      send_write(0, base, 1);
+    wait_ob_idle();
+    cycles(100);
+    dv_ready_percent = 0;
+
+    // one packet at a time until one waits for a free block
+    waited = 0;
+    while (sender_credits == RECEIVE_BEATS && waited < 100) begin
+      send_write(1 + waited % 3, base, 1);
+      wait_ob_idle();
+      cycles(40);
+      waited++;
+    end
+    send_doorbell(1, base);
+    send_write(2, base, 1);
+    send_write(3, base + 8'd1, 1);
+    send_write(1, base, 1);
+    send_doorbell(2, base + 8'd1);
+    send_write(3, base, 1);
+    send_write(1, base, 1);
+    wait_ob_idle(200);
+    cycles(100);
+    if (sender_credits != 0)
+      fail($sformatf("pause_wrap: receive buffer not held by a full hold buffer: the sender holds %0d credits",
+                     sender_credits));
+
+    commit_to(committed, base + 8'd2, 2);
+    commit_to(committed, base + 8'(count), step);
+    cycles(20);
+    send_config(0, 32'd0, committed);
+    dv_ready_percent = 100;
+    waited = 0;
+    while ((model.committed_waiting() > 0 || ob_pending.size() > 0 || ob_busy) && waited < 4000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (model.committed_waiting() > 0)
+      fail($sformatf("pause_wrap: %0d blocks of epoch %h, taken from ob_ while it was committed, held after %0d commits and the resume; first %s",
+                     model.committed_waiting(), base, count, model.first_waiting()));
+    wait_credits();
+
+    // A late packet stored as open would be released by this commit. After 129 commits the number
+    // is out of reach, and a rollback would cut what a wrong epoch comparison left open.
+    if (count == 129) begin
+      rollback(committed, committed + 8'd2);
+      wait_ck_idle();
+      committed = committed + 8'd2;
+    end
+    else
+      committed = base + 8'd1;
+    commit(committed);
+    drain();
+  endtask
+
+  task automatic test_pause_wrap();
+    bit [7:0] committed;
+    start_up();
+    committed = 8'h10;
+    establish(committed);
+    pause_hold(committed, 200, 0);
+    pause_hold(committed, 129, 127);
+    pause_hold(committed, 140, 1);
+  endtask
+
+  // Late writes of a dropped epoch wait for replay with rp_ stalled while a logged epoch behind
+  // them commits and the committed epoch moves count epochs on. New writes of a nearby number
+  // then arrive and a rollback drops them.
+  task automatic replay_hold(inout bit [7:0] committed, input int count, input int step);
+    bit [7:0] base;
+    bit [7:0] held;
+    bit [7:0] fresh;
+    int unsigned serials[$];
+    int waited;
+    base = committed;
+    held = base + 8'd2;
+    rollback(base, held);
+    wait_ck_idle();
+    rp_ready_percent = 0;
+    send_inbound(base + 8'd1, 3);
+    send_inbound(base + 8'd1, 1);
+    wait_ib_idle();
+    cycles(60);
+    if (model.replay_waiting() == 0)
+      fail("replay_stall: late writes of the dropped epoch not waiting for replay");
+    for (int i = 0; i < 3; i++) begin
+      serials.push_back(next_serial);
+      send_inbound(held, 2);
+      send_write(i, held, 2);
+    end
+    wait_ib_idle();
+    wait_ob_idle();
+    cycles(60);
+    commit_to(committed, held, 2);
+    foreach (serials[i])
+      committed_inbound[serials[i]] = held;
+    commit_to(committed, held + 8'(count), step);
+    cycles(20);
+
+    // numbers after the committed epoch that a stale open entry would take
+    fresh = count == 129 ? held - 8'd1 : held;
+    for (int i = 0; i < 3; i++)
+      send_inbound(fresh, 1 + i);
+    wait_ib_idle();
+    cycles(60);
+    rollback(committed, fresh + 8'd1);
+    waited = 0;
+    while (!rollback_in_progress && waited < 100) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    cycles(20);
+    rp_ready_percent = 100;
+    wait_ck_idle();
+    committed = fresh + 8'd1;
+    commit(committed);
+    drain();
+  endtask
+
+  // A late write waits at the core end of the FIFO behind a full log while the committed epoch
+  // moves count epochs on. It keeps the outcome that it had on arrival and is replayed.
+  task automatic intake_hold(inout bit [7:0] committed, input int count);
+    bit [7:0] base;
+    int unsigned serial;
+    int waited;
+    base = committed;
+    send_config(2, 32'd255, base);
+    rollback(base, base + 8'd2);
+    wait_ck_idle();
+    rp_ready_percent = 0;
+    for (int i = 0; i < 15; i++)
+      send_inbound(base + 8'd1, 16);
+    wait_ib_idle();
+    cycles(60);
+
+    // the log watermark at 255 reports a full log
+    waited = 0;
+    while (!model.last_watermark[1] && waited < 40) begin
+      send_inbound(base + 8'd1, 1);
+      wait_ib_idle();
+      cycles(30);
+      waited++;
+    end
+    if (!model.last_watermark[1])
+      fail("replay_stall: the log did not report itself full");
+    serial = next_serial;
+    send_inbound(base + 8'd1, 2);
+    wait_ib_idle();
+    cycles(60);
+    commit_to(committed, base + 8'd2, 2);
+    commit_to(committed, base + 8'(count), 0);
+    cycles(20);
+    rp_ready_percent = 100;
+    waited = 0;
+    while (model.replay_waiting() > 0 && waited < 2000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (model.replay_waiting() > 0)
+      fail($sformatf("replay_stall: late write %0d of dropped epoch %h, held behind a full log while %0d commits passed, not replayed; first %s",
+                     serial, base + 8'd1, count, model.first_waiting()));
+    send_config(2, 32'd192, committed);
+    drain();
+  endtask
+
+  task automatic test_replay_stall();
+    bit [7:0] committed;
+    start_up();
+    committed = 8'h30;
+    establish(committed);
+    replay_hold(committed, 130, 1);
+    replay_hold(committed, 129, 127);
+    replay_hold(committed, 200, 0);
+    replay_hold(committed, 255, 0);
+    intake_hold(committed, 200);
+  endtask
+
   // run
   initial begin
     real limit;
@@ -2259,9 +2660,20 @@
       "core_reset": test_core_reset();
       "io_reset": test_io_reset();
       "errors": test_errors();
-      "epochs": test_epochs();
+      "epochs": begin
+        test_epochs();
+        drain();
+        test_epoch_wrap();
+        drain();
+        test_pause_wrap();
+        drain();
+        test_replay_stall();
+      end
       "reset_min": test_reset_min();
       "protocol": test_protocol();
+      "epoch_wrap": test_epoch_wrap();
+      "pause_wrap": test_pause_wrap();
+      "replay_stall": test_replay_stall();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
