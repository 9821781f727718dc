// Lookup pipeline. Cycle 1 picks one request (directory update, frameless
// retry, replay, host read or host write piece) and drives its set into the
// directory, and cycle 2 registers the way compare or cancels a host request whose
// hold checks failed. Cycle 3 merges in the directory writes of the two requests
// ahead, decides hit, pending hit or miss against the MMT and never stalls, since
// everything it may need was reserved when the request was admitted.
module pte_lookup (
  input  logic             clk,
  input  logic             reset,
  input  logic             sweep_done,

  // host read head
  input  logic             ar_request_valid,
  input  logic [7:0]       ar_request_id,
  input  logic [27:0]      ar_request_page,
  input  logic [6:0]       ar_request_offset,
  input  logic [7:0]       ar_request_len,
  input  logic             ar_request_bad,
  input  logic             ar_request_persist,
  output logic             ar_issue,
  output logic             ar_accept,
  output logic             ar_cancel,
  input  logic             ar_held,
  input  logic             ar_force_error,

  // host write piece head
  input  logic             aw_request_valid,
  input  logic [7:0]       aw_request_id,
  input  logic [27:0]      aw_request_page,
  input  logic [6:0]       aw_request_offset,
  input  logic [4:0]       aw_request_len,
  input  logic             aw_request_last_piece,
  input  logic             aw_request_bad,
  input  logic             aw_request_epoch,
  output logic             aw_issue,
  output logic             aw_accept,
  output logic             aw_cancel,
  input  logic             aw_held,

  output logic             stage2_read_valid,
  output logic [7:0]       stage2_read_id,
  output logic             stage3_read_valid,
  output logic [7:0]       stage3_read_id,

  // directory
  output logic             dir_read,
  output logic             dir_write,
  output logic [7:0]       dir_set,
  output logic [7:0]       dir_write_ways,
  output logic [24:0]      dir_write_entry,
  output logic [19:0]      dir_compare_tag,
  input  logic [7:0]       way_match,
  input  logic [7:0]       way_valid,
  input  logic [7:0]       way_dirty,
  input  logic [7:0]       way_fetch_pending,
  input  logic [7:0]       way_wb_inflight,
  input  logic [7:0][19:0] way_tag,

  // MMT compare
  output logic [27:0]      mmt_next_page,
  output logic             alloc_wb_next_equal,
  output logic [27:0]      mmt_page,
  input  logic             match_fetch,
  input  logic             match_wb,
  input  logic [5:0]       match_wb_entry,
  input  logic             match_failed,
  input  logic [5:0]       free_first,
  input  logic [5:0]       descriptor_free,
  output logic [5:0]       mmt_descriptor,
  input  logic             mmt_descriptor_ready,

  // MMT actions
  output logic             alloc_fetch_valid,
  output logic [27:0]      alloc_fetch_page,
  output logic             alloc_fetch_has_frame,
  output logic [10:0]      alloc_fetch_frame,
  output logic             alloc_fetch_victim_wb,
  output logic             alloc_fetch_wait,
  output logic [5:0]       alloc_fetch_wait_entry,
  output logic             alloc_fetch_failed,
  output logic             alloc_wb_valid,
  output logic             alloc_wb_clear,
  output logic             alloc_wb_first,
  output logic [27:0]      alloc_wb_page,
  output logic [10:0]      alloc_wb_frame,
  output logic [5:0]       alloc_wb_link,
  output logic             park_valid,
  output logic             park_write,
  output logic [7:0]       park_id,
  output logic [6:0]       park_offset,
  output logic [6:0]       park_len,
  output logic             park_epoch,
  output logic             park_force_error,
  output logic             park_persist,
  output logic             replay_done_valid,
  output logic [5:0]       replay_done_entry,
  output logic [5:0]       replay_done_descriptor,
  output logic             replay_done_pop,
  output logic             retry_done_valid,
  output logic [5:0]       retry_done_entry,
  output logic             retry_done_frame_valid,
  output logic [10:0]      retry_done_frame,
  output logic             retry_done_victim_wb,
  output logic             stream_push,
  output logic             stream_discard,
  output logic [10:0]      stream_frame,
  output logic [6:0]       stream_offset,
  output logic [4:0]       stream_len,
  output logic [4:0]       stream_slot,
  input  logic             stream_room,

  // MMT requests
  input  logic             update_valid,
  input  logic [7:0]       update_set,
  input  logic [2:0]       update_way,
  input  logic [24:0]      update_entry,
  output logic             update_grant,
  input  logic             retry_valid,
  input  logic [5:0]       retry_entry,
  input  logic [27:0]      retry_page,
  output logic             retry_grant,
  input  logic             replay_valid,
  input  logic [5:0]       replay_entry,
  input  logic [5:0]       replay_descriptor,
  input  logic             replay_write,
  input  logic [7:0]       replay_id,
  input  logic [6:0]       replay_offset,
  input  logic [6:0]       replay_len,
  input  logic             replay_epoch,
  input  logic             replay_force_error,
  input  logic             replay_persist,
  input  logic [10:0]      replay_frame,
  input  logic [27:0]      replay_page,
  input  logic             replay_failed,
  output logic             replay_grant,
  input  logic [7:0]       entries_free,
  input  logic [6:0]       descriptors_free,

  // ordering
  output logic             slot_alloc_valid,
  output logic             slot_alloc_write,
  output logic [10:0]      slot_alloc_frame,
  output logic [27:0]      slot_alloc_page,
  output logic             slot_alloc_epoch,
  input  logic [4:0]       slot_alloc_index,
  input  logic             slot_room,
  output logic [7:0]       busy_set,
  input  logic [7:0]       busy_ways,
  output logic [10:0]      overlap_frame,
  input  logic             overlap_frame_hit,
  output logic             epoch_drop_valid,
  output logic             epoch_drop_index,
  output logic             epoch_drop_error,

  // DRAM reads
  output logic             read_push,
  output logic             read_error,
  output logic [7:0]       read_id,
  output logic [10:0]      read_frame,
  output logic [6:0]       read_offset,
  output logic [7:0]       read_len,
  output logic             read_force_error,
  output logic [4:0]       read_slot,
  input  logic             read_room,
  output logic             persist_issued,

  // write piece dispositions
  output logic             disposition_push,
  output logic [1:0]       disposition_dest,
  output logic [5:0]       disposition_descriptor,
  output logic [10:0]      disposition_frame,
  output logic [6:0]       disposition_offset,
  output logic [4:0]       disposition_len,
  output logic [4:0]       disposition_slot,
  output logic             disposition_error,
  output logic [7:0]       disposition_id,
  output logic             disposition_last_piece,
  input  logic             disposition_room,

  output logic             event_hit,
  output logic             event_miss
);

  localparam logic [1:0] DEST_DRAM = 2'd0;
  localparam logic [1:0] DEST_PARK = 2'd1;
  localparam logic [1:0] DEST_DROP = 2'd2;
  localparam logic [1:0] DEST_DROP_TO_LAST = 2'd3;

  typedef struct packed {
    logic        host_read;
    logic        host_write;
    logic        replay;
    logic        retry;
    logic [7:0]  id;
    logic [27:0] page;
    logic [6:0]  offset;
    logic [7:0]  len;
    logic        bad;
    logic        epoch;
    logic        force_error;
    logic        persist;
    logic        last_piece;
    logic [5:0]  entry;
    logic [5:0]  descriptor;
    logic        write;
    logic [10:0] frame;
    logic        failed;
  } request_t;

  typedef struct packed {
    logic        valid;
    logic [7:0]  set;
    logic [2:0]  way;
    logic [24:0] entry;
  } update_t;

  request_t stage1;
  request_t stage2;
  request_t stage3;
  logic     stage2_valid;
  logic     stage3_valid;
  update_t  update_q;
  update_t  update_next;
  logic [7:0] update_q_ways;
  logic [7:0] update_next_ways;

  // cycle 1 arbiter
  logic       host_room;
  logic       read_ready;
  logic       write_ready;
  logic       replay_ready;
  logic       grant_update;
  logic       grant_external;
  logic       grant_retry;
  logic       grant_replay;
  logic       grant_read;
  logic       grant_write;
  logic       prefer_read;
  logic       host_open;

  assign read_ready = ar_request_valid && read_room && slot_room;
  assign write_ready = aw_request_valid && disposition_room && slot_room;
  assign replay_ready = replay_valid && slot_room && (replay_write ? stream_room : read_room);

  assign grant_update = update_q.valid;
  assign grant_external = !grant_update && update_valid;
  assign grant_retry = !grant_update && !grant_external && retry_valid && sweep_done;
  assign grant_replay = !grant_update && !grant_external && !grant_retry && replay_ready;
  assign host_open = !grant_update && !grant_external && !grant_retry && !grant_replay && host_room && sweep_done;
  assign grant_read = host_open && read_ready && (prefer_read || !write_ready);
  assign grant_write = host_open && write_ready && !grant_read;

  assign update_grant = grant_external;
  assign retry_grant = grant_retry;
  assign replay_grant = grant_replay;
  assign ar_issue = grant_read;
  assign aw_issue = grant_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      prefer_read <= 1'b1;
    end else if (grant_read || grant_write) begin
      prefer_read <= grant_write;
    end
  end

  // Admission is decided a cycle ahead, so that cycle 1 starts from a register. The room
  // for the next cycle counts the request granted now, and the occupancy it is checked
  // against is one cycle older, so two more entries are kept back than at cycle 1.
  logic       host_granted;
  logic       stage2_host;
  logic       stage3_host;
  logic [1:0] host_ahead;
  logic [7:0] entries_needed;
  logic [6:0] descriptors_needed;
  logic       room_if_granted;
  logic       room_if_idle;

  assign host_granted = grant_read || grant_write;
  assign stage2_host = stage2_valid && (stage2.host_read || stage2.host_write);
  assign stage3_host = stage3_valid && (stage3.host_read || stage3.host_write);
  assign host_ahead = {1'b0, stage2_host} + {1'b0, stage3_host};
  assign entries_needed = stage2_host ? 8'd6 : 8'd4;
  assign descriptors_needed = {5'd0, host_ahead} + 7'd1;
  assign room_if_idle = entries_free >= entries_needed && descriptors_free >= descriptors_needed;
  assign room_if_granted = entries_free >= entries_needed + 8'd2 && descriptors_free >= descriptors_needed + 7'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      host_room <= 1'b0;
    end else begin
      host_room <= host_granted ? room_if_granted : room_if_idle;
    end
  end

  always_comb begin
    stage1 = '0;
    if (grant_retry) begin
      stage1.retry = 1'b1;
      stage1.entry = retry_entry;
      stage1.page = retry_page;
    end else if (grant_replay) begin
      stage1.replay = 1'b1;
      stage1.entry = replay_entry;
      stage1.descriptor = replay_descriptor;
      stage1.write = replay_write;
      stage1.id = replay_id;
      stage1.page = replay_page;
      stage1.offset = replay_offset;
      stage1.len = {1'b0, replay_len};
      stage1.epoch = replay_epoch;
      stage1.force_error = replay_force_error;
      stage1.persist = replay_persist;
      stage1.frame = replay_frame;
      stage1.failed = replay_failed;
    end else if (grant_read) begin
      stage1.host_read = 1'b1;
      stage1.id = ar_request_id;
      stage1.page = ar_request_page;
      stage1.offset = ar_request_offset;
      stage1.len = ar_request_len;
      stage1.bad = ar_request_bad;
      stage1.persist = ar_request_persist;
    end else begin
      stage1.host_write = 1'b1;
      stage1.write = 1'b1;
      stage1.id = aw_request_id;
      stage1.page = aw_request_page;
      stage1.offset = aw_request_offset;
      stage1.len = {3'd0, aw_request_len};
      stage1.bad = aw_request_bad;
      stage1.epoch = aw_request_epoch;
      stage1.last_piece = aw_request_last_piece;
    end
  end

  // directory slot
  assign dir_write = grant_update || grant_external;
  assign dir_read = grant_retry || grant_read || grant_write;
  // The set is picked without host_open, because the macros see it only with an enable.
  logic       host_pick_read;
  logic [7:0] host_set;

  assign host_pick_read = read_ready && (prefer_read || !write_ready);
  assign host_set = host_pick_read ? ar_request_page[7:0] : aw_request_page[7:0];
  assign dir_set = grant_update ? update_q.set : grant_external ? update_set : grant_retry ? retry_page[7:0] : host_set;
  assign dir_write_ways = grant_update ? update_q_ways : 8'd1 << update_way;
  assign dir_write_entry = grant_update ? update_q.entry : update_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= grant_retry || grant_replay || grant_read || grant_write;
    end
  end

  always_ff @(posedge clk) begin
    stage2 <= stage1;
  end

  // cycle 2 confirm and bypass setup
  logic        stage2_cancel;
  logic [7:0]  merge_a_ways;
  logic [23:0] merge_a_entry;
  logic        merge_a_match;
  logic        same_set_ahead;
  logic        same_tag_ahead;
  logic [7:0]  busy_q;
  logic        overlap_q;

  assign stage2_cancel = (stage2.host_read && ar_held) || (stage2.host_write && aw_held);
  assign ar_accept = stage2_valid && stage2.host_read && !ar_held;
  assign ar_cancel = stage2_valid && stage2.host_read && ar_held;
  assign aw_accept = stage2_valid && stage2.host_write && !aw_held;
  assign aw_cancel = stage2_valid && stage2.host_write && aw_held;

  assign stage2_read_valid = stage2_valid && stage2.host_read;
  assign stage2_read_id = stage2.id;
  assign stage3_read_valid = stage3_valid && stage3.host_read;
  assign stage3_read_id = stage3.id;

  assign dir_compare_tag = stage2.page[27:8];
  assign mmt_next_page = stage2.page;
  assign busy_set = stage2.page[7:0];
  assign overlap_frame = stage2.frame;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid && !stage2_cancel;
    end
  end

  always_ff @(posedge clk) begin
    stage3 <= stage2;
    if (stage2.host_read) begin
      stage3.force_error <= ar_force_error;
    end
    merge_a_ways <= update_q.set == stage2.page[7:0] ? update_q_ways : 8'd0;
    merge_a_entry <= update_q.entry[23:0];
    merge_a_match <= update_q.entry[20] && update_q.entry[19:0] == stage2.page[27:8];
    same_set_ahead <= stage3_valid && stage3.page[7:0] == stage2.page[7:0];
    same_tag_ahead <= stage3.page[27:8] == stage2.page[27:8];
    busy_q <= busy_ways;
    overlap_q <= overlap_frame_hit;
  end

  // cycle 3 ways with bypassed writes
  logic [7:0]       effective_match;
  logic [7:0]       effective_valid;
  logic [7:0]       effective_dirty;
  logic [7:0]       effective_pending;
  logic [7:0]       effective_wb;
  logic [7:0][19:0] effective_tag;
  logic [7:0]       effective_busy;
  logic             last_alloc_valid;
  logic [2:0]       last_alloc_way;
  logic [7:0]       last_alloc_set;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      effective_match[w] = way_match[w];
      effective_valid[w] = way_valid[w];
      effective_dirty[w] = way_dirty[w];
      effective_pending[w] = way_fetch_pending[w];
      effective_wb[w] = way_wb_inflight[w];
      effective_tag[w] = way_tag[w];
      if (merge_a_ways[w]) begin
        effective_match[w] = merge_a_match;
        effective_valid[w] = merge_a_entry[20];
        effective_dirty[w] = merge_a_entry[21];
        effective_pending[w] = merge_a_entry[22];
        effective_wb[w] = merge_a_entry[23];
        effective_tag[w] = merge_a_entry[19:0];
      end
      if (same_set_ahead && update_q_ways[w]) begin
        effective_match[w] = update_q.entry[20] && same_tag_ahead;
        effective_valid[w] = update_q.entry[20];
        effective_dirty[w] = update_q.entry[21];
        effective_pending[w] = update_q.entry[22];
        effective_wb[w] = update_q.entry[23];
        effective_tag[w] = update_q.entry[19:0];
      end
      effective_busy[w] = busy_q[w] || (last_alloc_valid && last_alloc_set == stage3.page[7:0]
                                        && last_alloc_way == 3'(w));
    end
  end

  // hit and victim
  logic [7:0] hit_vector;
  logic [7:0] hit_first;
  logic       hit;
  logic [2:0] hit_way;
  logic       hit_dirty;
  logic       pending;
  logic [7:0] candidate;
  logic [7:0] empty_candidate;
  logic [7:0] victim_pool;
  logic [7:0] victim_mask;
  logic [7:0] victim_masked_pool;
  logic [7:0] victim_vector;
  logic       victim_found;
  logic [2:0] victim_way;
  logic       victim_wb;
  logic       victim_clean;
  logic [19:0] victim_tag;
  logic [7:0] next_tag_equal;

  assign hit_vector = effective_match & ~effective_pending;
  assign hit = |hit_vector;
  assign pending = |(effective_match & effective_pending);
  assign candidate = ~(effective_valid & effective_pending) & ~effective_wb & ~effective_busy;
  assign empty_candidate = candidate & ~effective_valid;
  assign victim_pool = (|empty_candidate) ? empty_candidate : candidate;


  // The victim is the lowest way of the pool at or above the round-robin pointer, or
  // else the lowest of the pool.
  assign victim_masked_pool = victim_pool & victim_mask;
  assign victim_vector = (|victim_masked_pool) ? victim_masked_pool & ~(victim_masked_pool - 8'd1)
                                               : victim_pool & ~(victim_pool - 8'd1);

  always_comb begin
    hit_way = '0;
    for (int w = 7; w >= 0; w--) begin
      if (hit_vector[w]) begin
        hit_way = 3'(w);
      end
    end
    victim_way = '0;
    victim_tag = '0;
    for (int w = 0; w < 8; w++) begin
      if (victim_vector[w]) begin
        victim_way = victim_way | 3'(w);
        victim_tag = victim_tag | effective_tag[w];
      end
      next_tag_equal[w] = effective_tag[w] == stage2.page[27:8];
    end
  end

  assign hit_first = hit_vector & ~(hit_vector - 8'd1);
  assign hit_dirty = effective_dirty[hit_way];
  assign victim_found = |candidate;
  // Every valid victim gets a writeback entry, a clean one only to clear its table entry.
  // A new fetch of the victim's page then waits for it, so no two table entries name one page.
  assign victim_wb = |(victim_vector & effective_valid);
  assign victim_clean = !(|(victim_vector & effective_dirty));

  // The victim's writeback entry is compared with the request behind in this cycle.
  assign alloc_wb_next_equal = stage3.page[7:0] == stage2.page[7:0] && |(victim_vector & next_tag_equal);

  // cycle 3 decision
  logic        host;
  logic        host_error;
  logic        host_hit;
  logic        host_park;
  logic        host_miss;
  logic [10:0] hit_frame;
  logic [10:0] victim_frame;
  logic        allocate_victim;
  logic        replay_read_go;
  logic        replay_write_go;
  logic        replay_drop;

  assign mmt_page = stage3.page;
  assign mmt_descriptor = stage3.descriptor;

  assign host = stage3_valid && (stage3.host_read || stage3.host_write);
  assign host_error = host && (stage3.bad || match_failed);
  assign host_hit = host && !host_error && hit;
  assign host_park = host && !host_error && !hit && match_fetch;
  assign host_miss = host && !host_error && !hit && !match_fetch;
  assign hit_frame = {stage3.page[7:0], hit_way};
  assign victim_frame = {stage3.page[7:0], victim_way};
  assign allocate_victim = (host_miss || (stage3_valid && stage3.retry)) && victim_found;

  // Valid ways are replaced round robin from a pointer that moves on every allocation,
  // so a dirty page is evicted in its turn even while clean ways are on offer.
  always_ff @(posedge clk) begin
    if (reset) begin
      victim_mask <= '1;
    end else if (allocate_victim) begin
      victim_mask <= (victim_mask == 8'h80) ? 8'hFF : {victim_mask[6:0], 1'b0};
    end
  end

  assign replay_read_go = stage3_valid && stage3.replay && !stage3.write && !stage3.failed && !overlap_q;
  assign replay_write_go = stage3_valid && stage3.replay && stage3.write && !stage3.failed && mmt_descriptor_ready;
  assign replay_drop = stage3_valid && stage3.replay && stage3.write && stage3.failed && mmt_descriptor_ready;

  // MMT allocation
  assign alloc_fetch_valid = host_miss;
  assign alloc_fetch_page = stage3.page;
  assign alloc_fetch_has_frame = victim_found;
  assign alloc_fetch_frame = victim_frame;
  assign alloc_fetch_victim_wb = victim_found && victim_wb;
  assign alloc_fetch_wait = match_wb;
  assign alloc_fetch_wait_entry = match_wb_entry;
  assign alloc_fetch_failed = 1'b0;
  assign alloc_wb_valid = allocate_victim && victim_wb;
  assign alloc_wb_clear = victim_clean;
  assign alloc_wb_first = stage3.retry;
  assign alloc_wb_page = {victim_tag, stage3.page[7:0]};
  assign alloc_wb_frame = victim_frame;
  assign alloc_wb_link = stage3.retry ? stage3.entry : free_first;

  // parking
  assign park_valid = host_park || host_miss;
  assign park_write = stage3.host_write;
  assign park_id = stage3.id;
  assign park_offset = stage3.offset;
  assign park_len = stage3.len[6:0];
  assign park_epoch = stage3.epoch;
  assign park_force_error = stage3.force_error;
  assign park_persist = stage3.persist;

  // replay and retry results
  assign replay_done_valid = stage3_valid && stage3.replay;
  assign replay_done_entry = stage3.entry;
  assign replay_done_descriptor = stage3.descriptor;
  assign replay_done_pop = replay_read_go || replay_write_go || replay_drop
                        || (stage3.replay && !stage3.write && stage3.failed);
  assign retry_done_valid = stage3_valid && stage3.retry;
  assign retry_done_entry = stage3.entry;
  assign retry_done_frame_valid = victim_found;
  assign retry_done_frame = victim_frame;
  assign retry_done_victim_wb = victim_wb;

  assign stream_push = replay_write_go || replay_drop;
  assign stream_discard = replay_drop;
  assign stream_frame = stage3.frame;
  assign stream_offset = stage3.offset;
  assign stream_len = stage3.len[4:0];
  assign stream_slot = slot_alloc_index;

  // access slots
  assign slot_alloc_valid = host_hit || replay_read_go || replay_write_go;
  assign slot_alloc_write = stage3.write;
  assign slot_alloc_frame = stage3.replay ? stage3.frame : hit_frame;
  assign slot_alloc_page = stage3.page;
  assign slot_alloc_epoch = stage3.epoch;

  assign epoch_drop_valid = (host_error && stage3.host_write && !stage3.bad) || replay_drop;
  assign epoch_drop_index = stage3.epoch;
  assign epoch_drop_error = replay_drop;

  // reads to DRAM or answered here
  assign read_push = (stage3.host_read && (host_error || host_hit)) || replay_read_go
                  || (stage3_valid && stage3.replay && !stage3.write && stage3.failed);
  assign read_error = host_error || stage3.failed;
  assign read_id = stage3.id;
  assign read_frame = slot_alloc_frame;
  assign read_offset = stage3.offset;
  assign read_len = stage3.len;
  assign read_force_error = stage3.force_error;
  assign read_slot = slot_alloc_index;
  assign persist_issued = read_push && stage3.persist;

  // write piece dispositions
  assign disposition_push = host && stage3.host_write;
  assign disposition_dest = stage3.bad ? DEST_DROP_TO_LAST
                          : host_error ? DEST_DROP
                          : host_hit ? DEST_DRAM
                          : DEST_PARK;
  assign disposition_descriptor = descriptor_free;
  assign disposition_frame = hit_frame;
  assign disposition_offset = stage3.offset;
  assign disposition_len = stage3.len[4:0];
  assign disposition_slot = slot_alloc_index;
  assign disposition_error = host_error;
  assign disposition_id = stage3.id;
  assign disposition_last_piece = stage3.last_piece;

  // Directory writes from this decision. The way is also kept one-hot, for the bypass
  // selects and the macro write enables of the next cycle.
  always_comb begin
    update_next = '0;
    update_next_ways = '0;
    if (allocate_victim) begin
      update_next_ways = victim_vector;
      update_next.valid = 1'b1;
      update_next.set = stage3.page[7:0];
      update_next.way = victim_way;
      update_next.entry = {1'b0, victim_wb, 1'b1, 1'b0, 1'b1, stage3.page[27:8]};
    end else if (host_hit && stage3.host_write && !hit_dirty) begin
      update_next_ways = hit_first;
      update_next.valid = 1'b1;
      update_next.set = stage3.page[7:0];
      update_next.way = hit_way;
      update_next.entry = {1'b0, 1'b0, 1'b0, 1'b1, 1'b1, stage3.page[27:8]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      update_q <= '0;
      update_q_ways <= '0;
      last_alloc_valid <= 1'b0;
      event_hit <= 1'b0;
      event_miss <= 1'b0;
    end else begin
      update_q <= update_next;
      update_q_ways <= update_next_ways;
      last_alloc_valid <= slot_alloc_valid;
      event_hit <= host_hit;
      event_miss <= host_miss;
    end
  end

  always_ff @(posedge clk) begin
    last_alloc_way <= slot_alloc_frame[2:0];
    last_alloc_set <= slot_alloc_frame[10:3];
  end

  // invariants
  victim_not_busy: assert property (@(posedge clk) disable iff (reset)
    !allocate_victim || !(effective_busy[victim_way] || (effective_valid[victim_way] && effective_pending[victim_way])));
  hit_not_pending: assert property (@(posedge clk) disable iff (reset)
    !host_hit || !effective_pending[hit_way]);
  pending_has_entry: assert property (@(posedge clk) disable iff (reset)
    !(host && !host_error && !hit && pending) || match_fetch);
  update_one_way: assert property (@(posedge clk) disable iff (reset)
    !update_q.valid || update_q_ways == 8'd1 << update_q.way);
  one_stage3_result: assert property (@(posedge clk) disable iff (reset)
    !(park_valid && replay_done_valid));

endmodule
