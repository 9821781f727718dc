diff -ruN a/rtl/pte.sv b/rtl/pte.sv
--- a/rtl/pte.sv
+++ b/rtl/pte.sv
@@ -353,6 +353,7 @@
   logic [7:0]       way_dirty;
   logic [7:0]       way_fetch_pending;
   logic [7:0]       way_wb_inflight;
+  logic [7:0]       way_prefetched;
   logic [7:0][19:0] way_tag;
   logic             restore_write;
   logic [7:0]       restore_set;
@@ -377,6 +378,7 @@
     .way_dirty         (way_dirty),
     .way_fetch_pending (way_fetch_pending),
     .way_wb_inflight   (way_wb_inflight),
+    .way_prefetched    (way_prefetched),
     .way_tag           (way_tag),
     .sweep_done        (sweep_done)
   );
@@ -385,6 +387,7 @@
   logic [27:0]  mmt_next_page;
   logic         alloc_wb_next_equal;
   logic [27:0]  mmt_page;
+  logic         mmt_host;
   logic         match_fetch;
   logic         match_wb;
   logic [5:0]   match_wb_entry;
@@ -424,6 +427,13 @@
   logic         retry_done_frame_valid;
   logic [10:0]  retry_done_frame;
   logic         retry_done_victim_wb;
+  logic         probe_done_valid;
+  logic         probe_drop;
+  logic         probe_merge;
+  logic         probe_live;
+  logic         match_fetch_unprobed;
+  logic [5:0]   match_fetch_entry;
+  logic         prefetch_reserve;
   logic         stream_push;
   logic         stream_discard;
   logic [10:0]  stream_frame;
@@ -439,6 +449,7 @@
   logic         retry_valid;
   logic [5:0]   retry_entry;
   logic [27:0]  retry_page;
+  logic         retry_probe;
   logic         retry_grant;
   logic         replay_valid;
   logic [5:0]   replay_entry;
@@ -479,6 +490,8 @@
   logic         read_room;
   logic         event_hit;
   logic         event_miss;
+  logic         stream_event_valid;
+  logic [27:0]  stream_event_page;
 
   pte_lookup u_lookup (
     .clk                    (clk),
@@ -523,10 +536,12 @@
     .way_dirty              (way_dirty),
     .way_fetch_pending      (way_fetch_pending),
     .way_wb_inflight        (way_wb_inflight),
+    .way_prefetched         (way_prefetched),
     .way_tag                (way_tag),
     .mmt_next_page          (mmt_next_page),
     .alloc_wb_next_equal    (alloc_wb_next_equal),
     .mmt_page               (mmt_page),
+    .mmt_host               (mmt_host),
     .match_fetch            (match_fetch),
     .match_wb               (match_wb),
     .match_wb_entry         (match_wb_entry),
@@ -566,6 +581,12 @@
     .retry_done_frame_valid (retry_done_frame_valid),
     .retry_done_frame       (retry_done_frame),
     .retry_done_victim_wb   (retry_done_victim_wb),
+    .probe_done_valid       (probe_done_valid),
+    .probe_drop             (probe_drop),
+    .probe_merge            (probe_merge),
+    .probe_live             (probe_live),
+    .match_fetch_unprobed   (match_fetch_unprobed),
+    .match_fetch_entry      (match_fetch_entry),
     .stream_push            (stream_push),
     .stream_discard         (stream_discard),
     .stream_frame           (stream_frame),
@@ -581,6 +602,7 @@
     .retry_valid            (retry_valid),
     .retry_entry            (retry_entry),
     .retry_page             (retry_page),
+    .retry_probe            (retry_probe),
     .retry_grant            (retry_grant),
     .replay_valid           (replay_valid),
     .replay_entry           (replay_entry),
@@ -597,6 +619,7 @@
     .replay_failed          (replay_failed),
     .replay_grant           (replay_grant),
     .entries_free           (entries_free),
+    .prefetch_reserve       (prefetch_reserve),
     .descriptors_free       (descriptors_free),
     .slot_alloc_valid       (slot_alloc_valid),
     .slot_alloc_write       (slot_alloc_write),
@@ -634,7 +657,9 @@
     .disposition_last_piece (disposition_last_piece),
     .disposition_room       (disposition_room),
     .event_hit              (event_hit),
-    .event_miss             (event_miss)
+    .event_miss             (event_miss),
+    .stream_event_valid     (stream_event_valid),
+    .stream_event_page      (stream_event_page)
   );
 
   // engines to and from the MMT
@@ -680,6 +705,10 @@
   logic [27:0]  failed_page;
   logic [2:0]   failed_way;
   logic [7:0]   mmt_used;
+  logic         prefetch_enable;
+  logic         prefetch_valid;
+  logic [27:0]  prefetch_page;
+  logic         prefetch_accept;
 
   pte_mmt #(.MMT_DEPTH(MMT_DEPTH)) u_mmt (
     .clk                     (clk),
@@ -687,6 +716,7 @@
     .next_page               (mmt_next_page),
     .alloc_wb_next_equal     (alloc_wb_next_equal),
     .lookup_page             (mmt_page),
+    .lookup_host             (mmt_host),
     .match_fetch             (match_fetch),
     .match_wb                (match_wb),
     .match_wb_entry          (match_wb_entry),
@@ -726,6 +756,12 @@
     .retry_done_frame_valid  (retry_done_frame_valid),
     .retry_done_frame        (retry_done_frame),
     .retry_done_victim_wb    (retry_done_victim_wb),
+    .probe_done_valid        (probe_done_valid),
+    .probe_drop              (probe_drop),
+    .probe_merge             (probe_merge),
+    .probe_live              (probe_live),
+    .match_fetch_unprobed    (match_fetch_unprobed),
+    .match_fetch_entry       (match_fetch_entry),
     .stream_push             (stream_push),
     .stream_discard          (stream_discard),
     .stream_frame            (stream_frame),
@@ -741,6 +777,7 @@
     .retry_valid             (retry_valid),
     .retry_entry             (retry_entry),
     .retry_page              (retry_page),
+    .retry_probe             (retry_probe),
     .retry_grant             (retry_grant),
     .replay_valid            (replay_valid),
     .replay_entry            (replay_entry),
@@ -756,6 +793,10 @@
     .replay_page             (replay_page),
     .replay_failed           (replay_failed),
     .replay_grant            (replay_grant),
+    .prefetch_valid          (prefetch_valid),
+    .prefetch_page           (prefetch_page),
+    .prefetch_accept         (prefetch_accept),
+    .prefetch_reserve        (prefetch_reserve),
     .entries_free            (entries_free),
     .descriptors_free        (descriptors_free),
     .query_id                (ar_query_id),
@@ -812,6 +853,18 @@
     .used                    (mmt_used)
   );
 
+  // prefetch
+  pte_prefetch u_prefetch (
+    .clk            (clk),
+    .reset          (reset),
+    .enable         (prefetch_enable),
+    .event_valid    (stream_event_valid),
+    .event_page     (stream_event_page),
+    .request_valid  (prefetch_valid),
+    .request_page   (prefetch_page),
+    .request_accept (prefetch_accept)
+  );
+
   // ordering
   logic       read_done_valid;
   logic [4:0] read_done_slot;
@@ -1260,9 +1313,7 @@
   end
 
   // registers
-  logic prefetch_enable;
-
-  pte_apb_regs #(.REVISION(1)) u_apb_regs (
+  pte_apb_regs #(.REVISION(2)) u_apb_regs (
     .apb_pclk               (apb_pclk),
     .apb_reset              (apb_reset),
     .apb_port_enable        (apb_reset_n),
diff -ruN a/rtl/pte_directory.sv b/rtl/pte_directory.sv
--- a/rtl/pte_directory.sv
+++ b/rtl/pte_directory.sv
@@ -30,6 +30,7 @@
   output logic [7:0]       way_dirty,
   output logic [7:0]       way_fetch_pending,
   output logic [7:0]       way_wb_inflight,
+  output logic [7:0]       way_prefetched,
   output logic [7:0][19:0] way_tag,
 
   output logic             sweep_done
@@ -91,12 +92,14 @@
         way_dirty[w] <= 1'b0;
         way_fetch_pending[w] <= 1'b0;
         way_wb_inflight[w] <= 1'b0;
+        way_prefetched[w] <= 1'b0;
       end else if (read_q) begin
         way_match[w] <= read_data[w][20] && (read_data[w][19:0] == compare_tag);
         way_valid[w] <= read_data[w][20];
         way_dirty[w] <= read_data[w][21];
         way_fetch_pending[w] <= read_data[w][22];
         way_wb_inflight[w] <= read_data[w][23];
+        way_prefetched[w] <= read_data[w][24];
       end
     end
 
diff -ruN a/rtl/pte_lookup.sv b/rtl/pte_lookup.sv
--- a/rtl/pte_lookup.sv
+++ b/rtl/pte_lookup.sv
@@ -3,7 +3,8 @@
 // directory, and cycle 2 registers the way compare or cancels a host request whose
 // hold checks failed. Cycle 3 merges in the directory writes of the two requests
 // ahead, decides hit, pending hit or miss against the MMT and never stalls, since
-// everything it may need was reserved when the request was admitted.
+// everything it may need was reserved when the request was admitted. A prefetch
+// entry's probe comes in through the retry slot and gets every miss check of cycle 3.
 module pte_lookup (
   input  logic             clk,
   input  logic             reset,
@@ -54,12 +55,14 @@
   input  logic [7:0]       way_dirty,
   input  logic [7:0]       way_fetch_pending,
   input  logic [7:0]       way_wb_inflight,
+  input  logic [7:0]       way_prefetched,
   input  logic [7:0][19:0] way_tag,
 
   // MMT compare
   output logic [27:0]      mmt_next_page,
   output logic             alloc_wb_next_equal,
   output logic [27:0]      mmt_page,
+  output logic             mmt_host,
   input  logic             match_fetch,
   input  logic             match_wb,
   input  logic [5:0]       match_wb_entry,
@@ -101,6 +104,12 @@
   output logic             retry_done_frame_valid,
   output logic [10:0]      retry_done_frame,
   output logic             retry_done_victim_wb,
+  output logic             probe_done_valid,
+  output logic             probe_drop,
+  output logic             probe_merge,
+  input  logic             probe_live,
+  input  logic             match_fetch_unprobed,
+  input  logic [5:0]       match_fetch_entry,
   output logic             stream_push,
   output logic             stream_discard,
   output logic [10:0]      stream_frame,
@@ -118,6 +127,7 @@
   input  logic             retry_valid,
   input  logic [5:0]       retry_entry,
   input  logic [27:0]      retry_page,
+  input  logic             retry_probe,
   output logic             retry_grant,
   input  logic             replay_valid,
   input  logic [5:0]       replay_entry,
@@ -134,6 +144,7 @@
   input  logic             replay_failed,
   output logic             replay_grant,
   input  logic [7:0]       entries_free,
+  input  logic             prefetch_reserve,
   input  logic [6:0]       descriptors_free,
 
   // ordering
@@ -178,7 +189,9 @@
   input  logic             disposition_room,
 
   output logic             event_hit,
-  output logic             event_miss
+  output logic             event_miss,
+  output logic             stream_event_valid,
+  output logic [27:0]      stream_event_page
 );
 
   localparam logic [1:0] DEST_DRAM = 2'd0;
@@ -191,6 +204,7 @@
     logic        host_write;
     logic        replay;
     logic        retry;
+    logic        probe;
     logic [7:0]  id;
     logic [27:0] page;
     logic [6:0]  offset;
@@ -280,7 +294,7 @@
   assign stage2_host = stage2_valid && (stage2.host_read || stage2.host_write);
   assign stage3_host = stage3_valid && (stage3.host_read || stage3.host_write);
   assign host_ahead = {1'b0, stage2_host} + {1'b0, stage3_host};
-  assign entries_needed = stage2_host ? 8'd6 : 8'd4;
+  assign entries_needed = (stage2_host ? 8'd6 : 8'd4) + (prefetch_reserve ? 8'd2 : 8'd0);
   assign descriptors_needed = {5'd0, host_ahead} + 7'd1;
   assign room_if_idle = entries_free >= entries_needed && descriptors_free >= descriptors_needed;
   assign room_if_granted = entries_free >= entries_needed + 8'd2 && descriptors_free >= descriptors_needed + 7'd1;
@@ -297,6 +311,7 @@
     stage1 = '0;
     if (grant_retry) begin
       stage1.retry = 1'b1;
+      stage1.probe = retry_probe;
       stage1.entry = retry_entry;
       stage1.page = retry_page;
     end else if (grant_replay) begin
@@ -362,7 +377,7 @@
   // cycle 2 confirm and bypass setup
   logic        stage2_cancel;
   logic [7:0]  merge_a_ways;
-  logic [23:0] merge_a_entry;
+  logic [24:0] merge_a_entry;
   logic        merge_a_match;
   logic        same_set_ahead;
   logic        same_tag_ahead;
@@ -399,7 +414,7 @@
       stage3.force_error <= ar_force_error;
     end
     merge_a_ways <= update_q.set == stage2.page[7:0] ? update_q_ways : 8'd0;
-    merge_a_entry <= update_q.entry[23:0];
+    merge_a_entry <= update_q.entry;
     merge_a_match <= update_q.entry[20] && update_q.entry[19:0] == stage2.page[27:8];
     same_set_ahead <= stage3_valid && stage3.page[7:0] == stage2.page[7:0];
     same_tag_ahead <= stage3.page[27:8] == stage2.page[27:8];
@@ -413,6 +428,7 @@
   logic [7:0]       effective_dirty;
   logic [7:0]       effective_pending;
   logic [7:0]       effective_wb;
+  logic [7:0]       effective_prefetched;
   logic [7:0][19:0] effective_tag;
   logic [7:0]       effective_busy;
   logic             last_alloc_valid;
@@ -426,6 +442,7 @@
       effective_dirty[w] = way_dirty[w];
       effective_pending[w] = way_fetch_pending[w];
       effective_wb[w] = way_wb_inflight[w];
+      effective_prefetched[w] = way_prefetched[w];
       effective_tag[w] = way_tag[w];
       if (merge_a_ways[w]) begin
         effective_match[w] = merge_a_match;
@@ -433,6 +450,7 @@
         effective_dirty[w] = merge_a_entry[21];
         effective_pending[w] = merge_a_entry[22];
         effective_wb[w] = merge_a_entry[23];
+        effective_prefetched[w] = merge_a_entry[24];
         effective_tag[w] = merge_a_entry[19:0];
       end
       if (same_set_ahead && update_q_ways[w]) begin
@@ -441,6 +459,7 @@
         effective_dirty[w] = update_q.entry[21];
         effective_pending[w] = update_q.entry[22];
         effective_wb[w] = update_q.entry[23];
+        effective_prefetched[w] = update_q.entry[24];
         effective_tag[w] = update_q.entry[19:0];
       end
       effective_busy[w] = busy_q[w] || (last_alloc_valid && last_alloc_set == stage3.page[7:0]
@@ -454,6 +473,7 @@
   logic       hit;
   logic [2:0] hit_way;
   logic       hit_dirty;
+  logic       hit_prefetched;
   logic       pending;
   logic [7:0] candidate;
   logic [7:0] empty_candidate;
@@ -502,6 +522,7 @@
 
   assign hit_first = hit_vector & ~(hit_vector - 8'd1);
   assign hit_dirty = effective_dirty[hit_way];
+  assign hit_prefetched = |(hit_first & effective_prefetched);
   assign victim_found = |candidate;
   // Every valid victim gets a writeback entry, a clean one only to clear its table entry.
   // A new fetch of the victim's page then waits for it, so no two table entries name one page.
@@ -523,8 +544,12 @@
   logic        replay_read_go;
   logic        replay_write_go;
   logic        replay_drop;
+  logic        retry_go;
+  logic        probe;
+  logic        probe_go;
 
   assign mmt_page = stage3.page;
+  assign mmt_host = host;
   assign mmt_descriptor = stage3.descriptor;
 
   assign host = stage3_valid && (stage3.host_read || stage3.host_write);
@@ -534,7 +559,16 @@
   assign host_miss = host && !host_error && !hit && !match_fetch;
   assign hit_frame = {stage3.page[7:0], hit_way};
   assign victim_frame = {stage3.page[7:0], victim_way};
-  assign allocate_victim = (host_miss || (stage3_valid && stage3.retry)) && victim_found;
+
+  // A probe that finds its page hot, fetching or held by a failed writeback drops its
+  // entry. Its list is empty then, because a hit never parks. A host miss that lands on
+  // an unprobed entry parks there and does the probe's work in the same cycle.
+  assign retry_go = stage3_valid && stage3.retry && !stage3.probe;
+  assign probe = stage3_valid && stage3.retry && stage3.probe;
+  assign probe_drop = hit || pending || match_failed;
+  assign probe_go = probe && probe_live && !probe_drop;
+  assign probe_merge = host_park && !pending && match_fetch_unprobed;
+  assign allocate_victim = (host_miss || retry_go || probe_go || probe_merge) && victim_found;
 
   // Valid ways are replaced round robin from a pointer that moves on every allocation,
   // so a dirty page is evicted in its turn even while clean ways are on offer.
@@ -564,7 +598,7 @@
   assign alloc_wb_first = stage3.retry;
   assign alloc_wb_page = {victim_tag, stage3.page[7:0]};
   assign alloc_wb_frame = victim_frame;
-  assign alloc_wb_link = stage3.retry ? stage3.entry : free_first;
+  assign alloc_wb_link = stage3.retry ? stage3.entry : match_fetch ? match_fetch_entry : free_first;
 
   // parking
   assign park_valid = host_park || host_miss;
@@ -582,11 +616,12 @@
   assign replay_done_descriptor = stage3.descriptor;
   assign replay_done_pop = replay_read_go || replay_write_go || replay_drop
                         || (stage3.replay && !stage3.write && stage3.failed);
-  assign retry_done_valid = stage3_valid && stage3.retry;
+  assign retry_done_valid = retry_go;
   assign retry_done_entry = stage3.entry;
   assign retry_done_frame_valid = victim_found;
   assign retry_done_frame = victim_frame;
   assign retry_done_victim_wb = victim_wb;
+  assign probe_done_valid = probe;
 
   assign stream_push = replay_write_go || replay_drop;
   assign stream_discard = replay_drop;
@@ -644,12 +679,12 @@
       update_next.set = stage3.page[7:0];
       update_next.way = victim_way;
       update_next.entry = {1'b0, victim_wb, 1'b1, 1'b0, 1'b1, stage3.page[27:8]};
-    end else if (host_hit && stage3.host_write && !hit_dirty) begin
+    end else if (host_hit && ((stage3.host_write && !hit_dirty) || hit_prefetched)) begin
       update_next_ways = hit_first;
       update_next.valid = 1'b1;
       update_next.set = stage3.page[7:0];
       update_next.way = hit_way;
-      update_next.entry = {1'b0, 1'b0, 1'b0, 1'b1, 1'b1, stage3.page[27:8]};
+      update_next.entry = {1'b0, 1'b0, 1'b0, hit_dirty || stage3.host_write, 1'b1, stage3.page[27:8]};
     end
   end
 
@@ -669,6 +704,10 @@
     end
   end
 
+  // Misses, pending hits and the first hit on a prefetched page go to the trackers.
+  assign stream_event_valid = host_miss || host_park || (host_hit && hit_prefetched);
+  assign stream_event_page = stage3.page;
+
   always_ff @(posedge clk) begin
     last_alloc_way <= slot_alloc_frame[2:0];
     last_alloc_set <= slot_alloc_frame[10:3];
@@ -685,5 +724,7 @@
     !update_q.valid || update_q_ways == 8'd1 << update_q.way);
   one_stage3_result: assert property (@(posedge clk) disable iff (reset)
     !(park_valid && replay_done_valid));
+  probe_not_pending: assert property (@(posedge clk) disable iff (reset)
+    !(probe && probe_live) || !pending);
 
 endmodule
diff -ruN a/rtl/pte_mmt.sv b/rtl/pte_mmt.sv
--- a/rtl/pte_mmt.sv
+++ b/rtl/pte_mmt.sv
@@ -5,6 +5,9 @@
 // Once a fill is done the parked requests go back through the lookup one at a time
 // from the head of their list. Parked write beats take one row of u_park_data each,
 // with their strobes in registers beside it and the rows of a piece linked in order.
+// The prefetcher is a third requester. Its page is compared with every entry a cycle
+// ahead, and it takes the highest free entry, which the lookup's two never reach
+// while enough entries are free. Such an entry has no frame until its probe.
 module pte_mmt #(
   parameter int MMT_DEPTH = 16
 ) (
@@ -15,6 +18,7 @@
   input  logic [27:0]  next_page,
   input  logic         alloc_wb_next_equal,
   input  logic [27:0]  lookup_page,
+  input  logic         lookup_host,
   output logic         match_fetch,
   output logic         match_wb,
   output logic [5:0]   match_wb_entry,
@@ -56,6 +60,12 @@
   input  logic         retry_done_frame_valid,
   input  logic [10:0]  retry_done_frame,
   input  logic         retry_done_victim_wb,
+  input  logic         probe_done_valid,
+  input  logic         probe_drop,
+  input  logic         probe_merge,
+  output logic         probe_live,
+  output logic         match_fetch_unprobed,
+  output logic [5:0]   match_fetch_entry,
   input  logic         stream_push,
   input  logic         stream_discard,
   input  logic [10:0]  stream_frame,
@@ -73,6 +83,7 @@
   output logic         retry_valid,
   output logic [5:0]   retry_entry,
   output logic [27:0]  retry_page,
+  output logic         retry_probe,
   input  logic         retry_grant,
   output logic         replay_valid,
   output logic [5:0]   replay_entry,
@@ -89,6 +100,12 @@
   output logic         replay_failed,
   input  logic         replay_grant,
 
+  // prefetch requests
+  input  logic         prefetch_valid,
+  input  logic [27:0]  prefetch_page,
+  output logic         prefetch_accept,
+  output logic         prefetch_reserve,
+
   // admission
   output logic [7:0]   entries_free,
   output logic [6:0]   descriptors_free,
@@ -185,6 +202,8 @@
   logic [N-1:0] e_wb_failed;
   logic [N-1:0] e_clear_only;
   logic [5:0]   e_link [N];
+  logic [N-1:0] e_unprobed;
+  logic [N-1:0] e_prefetch_only;
 
   // descriptors and rows
   logic [63:0]  d_parked_read;
@@ -222,6 +241,10 @@
   logic [N-1:0] wb_page_pending;
   logic [27:0]  wb_page_q;
   logic         next_wb_page;
+  logic [N-1:0] prefetch_target;
+  logic [N-1:0] prefetch_write;
+  logic [27:0]  prefetch_stage_page;
+  logic         next_prefetch_page;
 
   // The page of a new writeback entry is written a cycle late, because the victim's tag
   // settles late in cycle 3.
@@ -243,6 +266,7 @@
   // compare wrongly, since it never matches.
   assign next_same_page = lookup_page == next_page;
   assign next_wb_page = wb_page_q == next_page;
+  assign next_prefetch_page = prefetch_stage_page == next_page;
 
   always_ff @(posedge clk) begin
     for (int i = 0; i < N; i++) begin
@@ -250,6 +274,8 @@
         page_equal[i] <= alloc_wb_next_equal;
       end else if (first_free_vector[i]) begin
         page_equal[i] <= next_same_page;
+      end else if (prefetch_target[i]) begin
+        page_equal[i] <= next_prefetch_page;
       end else if (wb_page_pending[i]) begin
         page_equal[i] <= next_wb_page;
       end else begin
@@ -267,13 +293,19 @@
 
   always_comb begin
     match_wb_entry = '0;
+    match_fetch_entry = '0;
     for (int i = 0; i < N; i++) begin
       if (wb_match_vector[i]) begin
         match_wb_entry = match_wb_entry | 6'(i);
       end
+      if (fetch_match_vector[i]) begin
+        match_fetch_entry = match_fetch_entry | 6'(i);
+      end
     end
   end
 
+  assign match_fetch_unprobed = |(fetch_match_vector & e_unprobed);
+
   assign free_vector = ~e_valid;
   assign first_free_vector = free_vector & ~(free_vector - 1'b1);
   assign second_free_vector = (free_vector & ~first_free_vector) & ~((free_vector & ~first_free_vector) - 1'b1);
@@ -312,6 +344,76 @@
   assign entries_free = free_estimate[7] ? 8'd0 : free_estimate;
   assign used = {1'b0, used_count};
 
+  // prefetch requests
+  logic         prefetch_stage_valid;
+  logic [N-1:0] prefetch_equal;
+  logic [N-1:0] free_reversed;
+  logic [N-1:0] last_free_reversed;
+  logic         prefetch_same_page;
+  logic         prefetch_room;
+  logic         prefetch_go;
+  logic         prefetch_taken;
+
+  assign prefetch_accept = prefetch_valid && !prefetch_stage_valid;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      prefetch_stage_valid <= 1'b0;
+    end else begin
+      prefetch_stage_valid <= prefetch_accept;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (prefetch_accept) begin
+      prefetch_stage_page <= prefetch_page;
+    end
+  end
+
+  // Compare a cycle ahead. A fetch entry the lookup writes in that cycle is compared by
+  // its new page. A writeback entry written then is not, and the probe finds it instead.
+  always_ff @(posedge clk) begin
+    for (int i = 0; i < N; i++) begin
+      if (first_free_vector[i]) begin
+        prefetch_equal[i] <= lookup_page == prefetch_page;
+      end else if (wb_page_pending[i]) begin
+        prefetch_equal[i] <= wb_page_q == prefetch_page;
+      end else begin
+        prefetch_equal[i] <= e_page[i] == prefetch_page;
+      end
+    end
+  end
+
+  always_comb begin
+    for (int i = 0; i < N; i++) begin
+      free_reversed[i] = free_vector[N - 1 - i];
+    end
+    last_free_reversed = free_reversed & ~(free_reversed - 1'b1);
+    for (int i = 0; i < N; i++) begin
+      prefetch_target[i] = last_free_reversed[N - 1 - i];
+    end
+  end
+
+  // The host requests in cycles 1 to 3 were admitted without counting this entry and
+  // may take two each, so the prefetch needs 8 free, which also covers its own entry and
+  // its probe's writeback. The two host admissions that follow cannot see the entry in
+  // the lagging count yet, so the lookup keeps two more back while prefetch_reserve is set.
+  assign prefetch_same_page = lookup_host && lookup_page == prefetch_stage_page;
+  assign prefetch_room = entries_free >= 8'd8;
+  assign prefetch_go = prefetch_stage_valid && !(|(prefetch_equal & e_valid)) && !prefetch_same_page
+                     && prefetch_room;
+  assign prefetch_write = prefetch_go ? prefetch_target : '0;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      prefetch_taken <= 1'b0;
+    end else begin
+      prefetch_taken <= prefetch_go;
+    end
+  end
+
+  assign prefetch_reserve = prefetch_stage_valid || prefetch_taken;
+
   // descriptor and row free lists
   logic       descriptor_free_valid;
   logic [6:0] descriptor_count;
@@ -348,11 +450,24 @@
 
   assign lookup_descriptor_ready = d_data_done[lookup_descriptor];
 
+  // probe results
+  logic [N-1:0] probe_vector;
+
+  always_comb begin
+    for (int i = 0; i < N; i++) begin
+      probe_vector[i] = e_unprobed[i] && ((probe_done_valid && retry_done_entry == 6'(i))
+                                       || (probe_merge && fetch_match_vector[i]));
+    end
+  end
+
+  assign probe_live = e_unprobed[retry_done_entry[ENTRY_WIDTH-1:0]];
+
   // host port checks
   logic [N-1:0] set_hold;
   logic [63:0]  id_match;
 
-  assign set_hold = e_valid & ~e_is_wb & (~e_has_frame | e_failed | e_closing);
+  // An unprobed entry does not hold its set, since its probe needs no released way.
+  assign set_hold = e_valid & ~e_is_wb & ((~e_has_frame & ~e_unprobed) | e_failed | e_closing);
 
   always_comb begin
     ar_set_held = 1'b0;
@@ -403,7 +518,8 @@
                             & ~e_filled;
   assign wb_ready_vector = e_valid & e_is_wb & ~e_wb_started & ~e_wb_failed & ~e_clear_only;
   assign erase_ready_vector = e_valid & e_is_wb & ~e_wb_started & ~e_wb_failed & e_clear_only;
-  assign retry_ready_vector = e_valid & ~e_is_wb & ~e_has_frame & e_retry & ~e_retry_busy & ~e_failed;
+  assign retry_ready_vector = e_valid & ~e_is_wb & ~e_has_frame & (e_retry | e_unprobed) & ~e_retry_busy
+                            & ~e_failed;
   assign replay_ready_vector = e_valid & ~e_is_wb & (e_filled | e_failed) & ~e_list_empty & ~e_replay_busy
                              & ~e_closing;
   assign close_start_vector = e_valid & ~e_is_wb & (e_filled | e_failed) & e_list_empty & ~e_replay_busy
@@ -476,10 +592,12 @@
   logic         pick_erase_q;
   logic         pick_retry_q;
   logic         pick_replay_q;
+  logic         pick_probe_q;
   logic [27:0]  read_page;
   logic [10:0]  read_frame;
   logic         read_failed;
   logic         read_has_write;
+  logic         read_prefetch_only;
 
   assign update_want = !update_valid && !pick_update_q && (|clear_ready_vector || |close_ready_vector);
   assign fetch_want = !fetch_start_valid && !pick_fetch_q && |fetch_ready_vector;
@@ -547,6 +665,7 @@
     pick_entry_q <= encode(pick_vector);
     pick_close_q <= update_pick_close;
     pick_head_q <= replay_head;
+    pick_probe_q <= |(retry_pick & e_unprobed);
   end
 
   always_comb begin
@@ -562,6 +681,7 @@
 
   assign read_failed = |(pick_vector_q & e_failed);
   assign read_has_write = |(pick_vector_q & e_has_write);
+  assign read_prefetch_only = |(pick_vector_q & e_prefetch_only);
   assign close_commit = (update_valid && update_grant && update_is_close) || |close_direct_vector;
 
   // candidate registers
@@ -625,6 +745,7 @@
     if (pick_retry_q) begin
       retry_entry <= pick_entry_q;
       retry_page <= read_page;
+      retry_probe <= pick_probe_q;
     end
     if (pick_replay_q) begin
       replay_entry <= pick_entry_q;
@@ -650,7 +771,7 @@
       end else if (read_failed) begin
         update_entry <= '0;
       end else begin
-        update_entry <= {1'b0, 1'b0, 1'b0, read_has_write, 1'b1, read_page[27:8]};
+        update_entry <= {read_prefetch_only, 1'b0, 1'b0, read_has_write, 1'b1, read_page[27:8]};
       end
     end
   end
@@ -677,6 +798,8 @@
       e_wb_started <= '0;
       e_wb_failed <= '0;
       e_clear_only <= '0;
+      e_unprobed <= '0;
+      e_prefetch_only <= '0;
       for (int i = 0; i < N; i++) begin
         e_close_timer[i] <= '0;
       end
@@ -705,6 +828,8 @@
           e_wb_started[i] <= 1'b0;
           e_wb_failed[i] <= 1'b0;
           e_clear_only[i] <= 1'b0;
+          e_unprobed[i] <= 1'b0;
+          e_prefetch_only[i] <= 1'b0;
         end
 
         // new writeback entry
@@ -728,6 +853,34 @@
           e_wb_started[i] <= 1'b0;
           e_wb_failed[i] <= 1'b0;
           e_clear_only[i] <= alloc_wb_clear;
+          e_unprobed[i] <= 1'b0;
+          e_prefetch_only[i] <= 1'b0;
+        end
+
+        // new prefetch entry, with no frame until its probe
+        if (prefetch_write[i]) begin
+          e_valid[i] <= 1'b1;
+          e_is_wb[i] <= 1'b0;
+          e_has_frame[i] <= 1'b0;
+          e_frame_free[i] <= 1'b0;
+          e_wait[i] <= 1'b0;
+          e_started[i] <= 1'b0;
+          e_filled[i] <= 1'b0;
+          e_failed[i] <= 1'b0;
+          e_closing[i] <= 1'b0;
+          e_close_timer[i] <= '0;
+          e_retry[i] <= 1'b0;
+          e_retry_busy[i] <= 1'b0;
+          e_replay_busy[i] <= 1'b0;
+          e_has_write[i] <= 1'b0;
+          e_update_pending[i] <= 1'b0;
+          e_update_busy[i] <= 1'b0;
+          e_list_empty[i] <= 1'b1;
+          e_wb_started[i] <= 1'b0;
+          e_wb_failed[i] <= 1'b0;
+          e_clear_only[i] <= 1'b0;
+          e_unprobed[i] <= 1'b1;
+          e_prefetch_only[i] <= 1'b1;
         end
 
         // parked request
@@ -735,6 +888,7 @@
           e_list_empty[i] <= 1'b0;
           e_closing[i] <= 1'b0;
           e_close_timer[i] <= '0;
+          e_prefetch_only[i] <= 1'b0;
           if (park_write) begin
             e_has_write[i] <= 1'b1;
           end
@@ -752,9 +906,9 @@
         end
 
         // frameless retry
-        if (retry_done_valid && retry_done_entry == 6'(i)) begin
+        if ((retry_done_valid || probe_done_valid) && retry_done_entry == 6'(i)) begin
           e_retry_busy[i] <= 1'b0;
-          if (retry_done_frame_valid) begin
+          if (retry_done_valid && retry_done_frame_valid) begin
             e_has_frame[i] <= 1'b1;
             e_frame_free[i] <= !retry_done_victim_wb;
           end
@@ -766,6 +920,20 @@
           e_retry[i] <= 1'b1;
         end
 
+        // probe, its own or a host miss's
+        if (probe_vector[i]) begin
+          e_unprobed[i] <= 1'b0;
+          if (probe_done_valid && probe_drop) begin
+            e_valid[i] <= 1'b0;
+          end else begin
+            e_has_frame[i] <= retry_done_frame_valid;
+            e_frame_free[i] <= !retry_done_victim_wb;
+            e_retry[i] <= 1'b1;
+            e_wait[i] <= alloc_fetch_wait && !(wb_done_valid && wb_done_entry == alloc_fetch_wait_entry);
+            e_failed[i] <= alloc_fetch_wait && wb_done_valid && wb_done_error && wb_done_entry == alloc_fetch_wait_entry;
+          end
+        end
+
         // The victim's frame is free only once its page is in flash and its table
         // entry is cleared, so a reset never finds the frame's only new copy lost.
         if (wb_done_valid && !wb_done_error && e_link[wb_done_entry[ENTRY_WIDTH-1:0]] == 6'(i)) begin
@@ -849,6 +1017,8 @@
     for (int i = 0; i < N; i++) begin
       if (fetch_write[i]) begin
         e_page[i] <= alloc_fetch_page;
+      end else if (prefetch_write[i]) begin
+        e_page[i] <= prefetch_stage_page;
       end else if (wb_page_pending[i]) begin
         e_page[i] <= wb_page_q;
       end
@@ -856,8 +1026,10 @@
         e_frame[i] <= wb_target[i] ? alloc_wb_frame : alloc_fetch_frame;
       end else if (retry_done_valid && retry_done_frame_valid && retry_done_entry == 6'(i)) begin
         e_frame[i] <= retry_done_frame;
+      end else if (probe_vector[i]) begin
+        e_frame[i] <= retry_done_frame;
       end
-      if (fetch_write[i]) begin
+      if (fetch_write[i] || probe_vector[i]) begin
         e_wait_entry[i] <= alloc_fetch_wait_entry;
       end
       if (wb_write[i]) begin
@@ -1103,8 +1275,11 @@
     end
   end
 
+  logic wait_allocated;
+
+  assign wait_allocated = alloc_fetch_valid || (|probe_vector && !(probe_done_valid && probe_drop));
   assign wait_failed = wb_done_valid && wb_done_error
-                    && (|wait_on_done || (alloc_fetch_valid && alloc_fetch_wait && alloc_fetch_wait_entry == wb_done_entry));
+                    && (|wait_on_done || (wait_allocated && alloc_fetch_wait && alloc_fetch_wait_entry == wb_done_entry));
 
   // invariants
   logic [5:0] replay_entry_head;
@@ -1129,5 +1304,11 @@
     !park_valid || descriptor_free_valid);
   stream_strobes_kept: assert property (@(posedge clk) disable iff (reset)
     !stream_read || !park_write_beat);
+  prefetch_own_entry: assert property (@(posedge clk) disable iff (reset)
+    !prefetch_go || ((prefetch_target & e_valid) == '0 && (prefetch_target & (fetch_write | wb_write)) == '0));
+  probe_drop_empty: assert property (@(posedge clk) disable iff (reset)
+    !(probe_done_valid && probe_live && probe_drop) || (probe_vector & ~e_list_empty) == '0);
+  one_fetch_entry: assert property (@(posedge clk) disable iff (reset)
+    $onehot0(fetch_match_vector));
 
 endmodule
