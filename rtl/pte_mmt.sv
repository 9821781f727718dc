// Miss-merge table. Each entry is a fetch (a page coming in from flash, with the
// list of requests parked on it) or a writeback (an old page going out, or a clean
// one whose frame table entry is only cleared), and the lookup compares its page
// with every entry and allocates in the same cycle.
// Once a fill is done the parked requests go back through the lookup one at a time
// from the head of their list. Parked write beats take one row of u_park_data each,
// with their strobes in registers beside it and the rows of a piece linked in order.
module pte_mmt #(
  parameter int MMT_DEPTH = 16
) (
  input  logic         clk,
  input  logic         reset,

  // compare set up at cycle 2, decided at cycle 3
  input  logic [27:0]  next_page,
  input  logic         alloc_wb_next_equal,
  input  logic [27:0]  lookup_page,
  output logic         match_fetch,
  output logic         match_wb,
  output logic [5:0]   match_wb_entry,
  output logic         match_failed,
  output logic [5:0]   free_first,
  output logic [5:0]   descriptor_free,
  input  logic [5:0]   lookup_descriptor,
  output logic         lookup_descriptor_ready,

  // cycle 3 actions
  input  logic         alloc_fetch_valid,
  input  logic [27:0]  alloc_fetch_page,
  input  logic         alloc_fetch_has_frame,
  input  logic [10:0]  alloc_fetch_frame,
  input  logic         alloc_fetch_victim_wb,
  input  logic         alloc_fetch_wait,
  input  logic [5:0]   alloc_fetch_wait_entry,
  input  logic         alloc_fetch_failed,
  input  logic         alloc_wb_valid,
  input  logic         alloc_wb_clear,
  input  logic         alloc_wb_first,
  input  logic [27:0]  alloc_wb_page,
  input  logic [10:0]  alloc_wb_frame,
  input  logic [5:0]   alloc_wb_link,
  input  logic         park_valid,
  input  logic         park_write,
  input  logic [7:0]   park_id,
  input  logic [6:0]   park_offset,
  input  logic [6:0]   park_len,
  input  logic         park_epoch,
  input  logic         park_force_error,
  input  logic         park_persist,
  input  logic         replay_done_valid,
  input  logic [5:0]   replay_done_entry,
  input  logic [5:0]   replay_done_descriptor,
  input  logic         replay_done_pop,
  input  logic         retry_done_valid,
  input  logic [5:0]   retry_done_entry,
  input  logic         retry_done_frame_valid,
  input  logic [10:0]  retry_done_frame,
  input  logic         retry_done_victim_wb,
  input  logic         stream_push,
  input  logic         stream_discard,
  input  logic [10:0]  stream_frame,
  input  logic [6:0]   stream_offset,
  input  logic [4:0]   stream_len,
  input  logic [4:0]   stream_slot,
  output logic         stream_room,

  // requests to the lookup arbiter
  output logic         update_valid,
  output logic [7:0]   update_set,
  output logic [2:0]   update_way,
  output logic [24:0]  update_entry,
  input  logic         update_grant,
  output logic         retry_valid,
  output logic [5:0]   retry_entry,
  output logic [27:0]  retry_page,
  input  logic         retry_grant,
  output logic         replay_valid,
  output logic [5:0]   replay_entry,
  output logic [5:0]   replay_descriptor,
  output logic         replay_write,
  output logic [7:0]   replay_id,
  output logic [6:0]   replay_offset,
  output logic [6:0]   replay_len,
  output logic         replay_epoch,
  output logic         replay_force_error,
  output logic         replay_persist,
  output logic [10:0]  replay_frame,
  output logic [27:0]  replay_page,
  output logic         replay_failed,
  input  logic         replay_grant,

  // admission
  output logic [7:0]   entries_free,
  output logic [6:0]   descriptors_free,

  // host port checks
  input  logic [7:0]   query_id,
  output logic         id_parked,
  input  logic [7:0]   ar_query_set,
  output logic         ar_set_held,
  input  logic [7:0]   aw_query_set,
  output logic         aw_set_held,

  // parked beats from host W
  input  logic         park_w_valid,
  output logic         park_w_ready,
  input  logic [255:0] park_w_data,
  input  logic [31:0]  park_w_strb,
  input  logic [5:0]   park_w_descriptor,
  input  logic         park_w_first,
  input  logic         park_w_last,

  // replayed writes to DRAM
  output logic         replay_waiting,
  output logic         replay_aw_valid,
  input  logic         replay_aw_ready,
  output logic [10:0]  replay_aw_frame,
  output logic [6:0]   replay_aw_offset,
  output logic [4:0]   replay_aw_len,
  output logic [4:0]   replay_aw_slot,
  output logic         replay_w_valid,
  input  logic         replay_w_ready,
  output logic [255:0] replay_w_data,
  output logic [31:0]  replay_w_strb,
  output logic         replay_w_last,

  // engines
  output logic         fetch_start_valid,
  input  logic         fetch_start_ready,
  output logic [5:0]   fetch_start_entry,
  output logic [27:0]  fetch_start_page,
  output logic [10:0]  fetch_start_frame,
  input  logic         fetch_done_valid,
  input  logic [5:0]   fetch_done_entry,
  input  logic         fetch_done_error,
  output logic         wb_start_valid,
  input  logic         wb_start_ready,
  output logic [5:0]   wb_start_entry,
  output logic [27:0]  wb_start_page,
  output logic [10:0]  wb_start_frame,
  output logic         clear_start_valid,
  output logic [5:0]   clear_start_entry,
  output logic [10:0]  clear_start_frame,
  input  logic         clear_done,
  input  logic         wb_done_valid,
  input  logic [5:0]   wb_done_entry,
  input  logic         wb_done_error,
  output logic         wait_failed,

  input  logic         slot_release,
  input  logic         release_pulse,
  output logic         failed_valid,
  output logic [27:0]  failed_page,
  output logic [2:0]   failed_way,
  output logic [7:0]   used
);

  localparam int N = MMT_DEPTH;
  localparam int ENTRY_WIDTH = $clog2(N);

  // entries
  logic [N-1:0] e_valid;
  logic [N-1:0] e_is_wb;
  logic [27:0]  e_page [N];
  logic [10:0]  e_frame [N];
  logic [N-1:0] e_has_frame;
  logic [N-1:0] e_frame_free;
  logic [N-1:0] e_wait;
  logic [5:0]   e_wait_entry [N];
  logic [N-1:0] e_started;
  logic [N-1:0] e_filled;
  logic [N-1:0] e_failed;
  logic [N-1:0] e_closing;
  logic [1:0]   e_close_timer [N];
  logic [N-1:0] e_retry;
  logic [N-1:0] e_retry_busy;
  logic [N-1:0] e_replay_busy;
  logic [N-1:0] e_has_write;
  logic [N-1:0] e_update_pending;
  logic [N-1:0] e_update_busy;
  logic [N-1:0] e_list_empty;
  logic [5:0]   e_head [N];
  logic [5:0]   e_tail [N];
  logic [N-1:0] e_wb_started;
  logic [N-1:0] e_wb_failed;
  logic [N-1:0] e_clear_only;
  logic [5:0]   e_link [N];

  // descriptors and rows
  logic [63:0]  d_parked_read;
  logic [63:0]  d_write;
  logic [7:0]   d_id [64];
  logic [6:0]   d_offset [64];
  logic [6:0]   d_len [64];
  logic [63:0]  d_epoch;
  logic [63:0]  d_force_error;
  logic [63:0]  d_persist;
  logic [5:0]   d_first_row [64];
  logic [63:0]  d_data_done;
  logic [5:0]   d_next [64];
  logic [5:0]   row_next [64];
  logic [31:0]  row_strobe [64];

  // failed writebacks
  logic       failed_queue_valid;
  logic [5:0] failed_head;
  logic [ENTRY_WIDTH:0] failed_count;

  // compare and free entries
  logic [N-1:0] page_equal;
  logic [N-1:0] fetch_match_vector;
  logic [N-1:0] wb_match_vector;
  logic [N-1:0] failed_match_vector;
  logic [N-1:0] free_vector;
  logic [N-1:0] first_free_vector;
  logic [N-1:0] second_free_vector;
  logic [N-1:0] fetch_write;
  logic [N-1:0] wb_target;
  logic [N-1:0] wb_write;
  logic [N-1:0] park_vector;
  logic         next_same_page;
  logic [N-1:0] wb_page_pending;
  logic [27:0]  wb_page_q;
  logic         next_wb_page;

  // The page of a new writeback entry is written a cycle late, because the victim's tag
  // settles late in cycle 3.
  always_ff @(posedge clk) begin
    if (reset) begin
      wb_page_pending <= '0;
    end else begin
      wb_page_pending <= wb_write;
    end
  end

  always_ff @(posedge clk) begin
    wb_page_q <= alloc_wb_page;
  end

  // The request behind is compared with every entry in cycle 2, so that cycle 3 starts
  // from registered match bits. An entry that is written in that cycle, or whose page is
  // still on its way, is compared by its new page. A free entry that stays free may
  // compare wrongly, since it never matches.
  assign next_same_page = lookup_page == next_page;
  assign next_wb_page = wb_page_q == next_page;

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (wb_target[i]) begin
        page_equal[i] <= alloc_wb_next_equal;
      end else if (first_free_vector[i]) begin
        page_equal[i] <= next_same_page;
      end else if (wb_page_pending[i]) begin
        page_equal[i] <= next_wb_page;
      end else begin
        page_equal[i] <= e_page[i] == next_page;
      end
    end
  end

  assign fetch_match_vector = e_valid & ~e_is_wb & page_equal;
  assign wb_match_vector = e_valid & e_is_wb & ~e_wb_failed & page_equal;
  assign failed_match_vector = e_valid & e_is_wb & e_wb_failed & page_equal;
  assign match_fetch = |fetch_match_vector;
  assign match_wb = |wb_match_vector;
  assign match_failed = |failed_match_vector;

  always_comb begin
    match_wb_entry = '0;
    for (int i = 0; i < N; i++) begin
      if (wb_match_vector[i]) begin
        match_wb_entry = match_wb_entry | 6'(i);
      end
    end
  end

  assign free_vector = ~e_valid;
  assign first_free_vector = free_vector & ~(free_vector - 1'b1);
  assign second_free_vector = (free_vector & ~first_free_vector) & ~((free_vector & ~first_free_vector) - 1'b1);

  always_comb begin
    free_first = '0;
    for (int i = 0; i < N; i++) begin
      if (first_free_vector[i]) begin
        free_first = free_first | 6'(i);
      end
    end
  end

  // One-hot entry selects, so that the late decision only gates them
  assign fetch_write = alloc_fetch_valid ? first_free_vector : '0;
  assign wb_target = alloc_wb_first ? first_free_vector : second_free_vector;
  assign wb_write = alloc_wb_valid ? wb_target : '0;
  assign park_vector = alloc_fetch_valid ? first_free_vector : park_valid ? fetch_match_vector : '0;

  // Occupancy is counted a cycle late, so two entries are kept back for the last allocation.
  logic [6:0] used_count;
  logic [6:0] frameless_count;
  logic [7:0] free_estimate;

  always_ff @(posedge clk) begin
    if (reset) begin
      used_count <= '0;
      frameless_count <= '0;
    end else begin
      used_count <= 7'($countones(e_valid));
      frameless_count <= 7'($countones(e_valid & ~e_is_wb & ~e_has_frame));
    end
  end

  assign free_estimate = 8'(N) - {1'b0, used_count} - {1'b0, frameless_count} - 8'd2;
  assign entries_free = free_estimate[7] ? 8'd0 : free_estimate;
  assign used = {1'b0, used_count};

  // descriptor and row free lists
  logic       descriptor_free_valid;
  logic [6:0] descriptor_count;
  logic       row_free_valid;
  logic [5:0] row_free;
  logic [6:0] row_count;
  logic       row_give;
  logic [5:0] row_give_index;
  logic       park_take_row;

  pte_free_list #(.DEPTH(64)) u_descriptor_free (
    .clk        (clk),
    .reset      (reset),
    .take       (park_valid),
    .give       (replay_done_valid && replay_done_pop),
    .give_index (replay_done_descriptor),
    .head_valid (descriptor_free_valid),
    .head_index (descriptor_free),
    .count      (descriptor_count)
  );

  assign descriptors_free = descriptor_count;

  pte_free_list #(.DEPTH(64)) u_row_free (
    .clk        (clk),
    .reset      (reset),
    .take       (park_take_row),
    .give       (row_give),
    .give_index (row_give_index),
    .head_valid (row_free_valid),
    .head_index (row_free),
    .count      (row_count)
  );

  assign lookup_descriptor_ready = d_data_done[lookup_descriptor];

  // host port checks
  logic [N-1:0] set_hold;
  logic [63:0]  id_match;

  assign set_hold = e_valid & ~e_is_wb & (~e_has_frame | e_failed | e_closing);

  always_comb begin
    ar_set_held = 1'b0;
    aw_set_held = 1'b0;
    for (int i = 0; i < N; i++) begin
      if (set_hold[i] && e_page[i][7:0] == ar_query_set) begin
        ar_set_held = 1'b1;
      end
      if (set_hold[i] && e_page[i][7:0] == aw_query_set) begin
        aw_set_held = 1'b1;
      end
    end
    for (int d = 0; d < 64; d++) begin
      id_match[d] = d_parked_read[d] && d_id[d] == query_id;
    end
  end

  assign id_parked = |id_match;

  // candidate choice
  logic [N-1:0] fetch_ready_vector;
  logic [N-1:0] wb_ready_vector;
  logic [N-1:0] erase_ready_vector;
  logic [N-1:0] retry_ready_vector;
  logic [N-1:0] replay_ready_vector;
  logic [N-1:0] close_start_vector;
  logic [N-1:0] clear_ready_vector;
  logic [N-1:0] close_ready_vector;
  logic [N-1:0] close_direct_vector;
  logic         fetch_load;
  logic         wb_load;
  logic         erase_load;
  logic         retry_load;
  logic         replay_load;
  logic         update_load;
  logic [N-1:0] fetch_pick;
  logic [N-1:0] wb_pick;
  logic [N-1:0] erase_pick;
  logic [N-1:0] retry_pick;
  logic [N-1:0] replay_pick;
  logic [N-1:0] update_pick;
  logic         update_pick_close;
  logic         close_commit;
  logic [5:0]   update_entry_index;
  logic         update_is_close;

  assign fetch_ready_vector = e_valid & ~e_is_wb & e_has_frame & e_frame_free & ~e_wait & ~e_started & ~e_failed
                            & ~e_filled;
  assign wb_ready_vector = e_valid & e_is_wb & ~e_wb_started & ~e_wb_failed & ~e_clear_only;
  assign erase_ready_vector = e_valid & e_is_wb & ~e_wb_started & ~e_wb_failed & e_clear_only;
  assign retry_ready_vector = e_valid & ~e_is_wb & ~e_has_frame & e_retry & ~e_retry_busy & ~e_failed;
  assign replay_ready_vector = e_valid & ~e_is_wb & (e_filled | e_failed) & ~e_list_empty & ~e_replay_busy
                             & ~e_closing;
  assign close_start_vector = e_valid & ~e_is_wb & (e_filled | e_failed) & e_list_empty & ~e_replay_busy
                            & ~e_retry_busy & ~e_update_pending & ~e_update_busy & (~e_has_frame | e_frame_free)
                            & ~e_closing;
  assign clear_ready_vector = e_valid & e_update_pending & ~e_update_busy;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      close_ready_vector[i] = e_valid[i] && e_closing[i] && e_close_timer[i] == 2'd3 && e_has_frame[i]
                           && !e_update_busy[i];
      close_direct_vector[i] = e_valid[i] && e_closing[i] && e_close_timer[i] == 2'd3 && !e_has_frame[i];
    end
  end

  function automatic logic [N-1:0] lowest(input logic [N-1:0] vector);
    lowest = vector & ~(vector - 1'b1);
  endfunction

  function automatic logic [5:0] encode(input logic [N-1:0] vector);
    encode = '0;
    for (int i = 0; i < N; i++) begin
      if (vector[i]) begin
        encode = encode | 6'(i);
      end
    end
  endfunction

  assign fetch_pick = lowest(fetch_ready_vector);
  assign wb_pick = lowest(wb_ready_vector);
  assign erase_pick = lowest(erase_ready_vector);
  assign retry_pick = lowest(retry_ready_vector);

  // Replays go round robin over the entries, so a list whose head must wait (for write
  // data or for an overlapping write's B) cannot starve the others.
  logic [N-1:0] replay_after_mask;
  logic [N-1:0] replay_after_vector;

  assign replay_after_vector = replay_ready_vector & replay_after_mask;
  assign replay_pick = (|replay_after_vector) ? lowest(replay_after_vector) : lowest(replay_ready_vector);

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_after_mask <= '1;
    end else if (replay_load) begin
      replay_after_mask <= ~((replay_pick << 1) - 1'b1);
    end
  end

  assign update_pick_close = ~|clear_ready_vector;
  assign update_pick = update_pick_close ? lowest(close_ready_vector) : lowest(clear_ready_vector);

  // The request registers share one read port into the entries, so at most one of
  // them is picked in a cycle. The pick is registered and the entry is read in the
  // next cycle, which keeps the choice and the wide read in separate cycles.
  logic         update_want;
  logic         fetch_want;
  logic         wb_want;
  logic         erase_want;
  logic         retry_want;
  logic         replay_want;
  logic [N-1:0] pick_vector;
  logic [N-1:0] pick_vector_q;
  logic [5:0]   pick_entry_q;
  logic [5:0]   pick_head_q;
  logic         pick_close_q;
  logic         pick_update_q;
  logic         pick_fetch_q;
  logic         pick_wb_q;
  logic         pick_erase_q;
  logic         pick_retry_q;
  logic         pick_replay_q;
  logic [27:0]  read_page;
  logic [10:0]  read_frame;
  logic         read_failed;
  logic         read_has_write;

  assign update_want = !update_valid && !pick_update_q && (|clear_ready_vector || |close_ready_vector);
  assign fetch_want = !fetch_start_valid && !pick_fetch_q && |fetch_ready_vector;
  assign wb_want = !wb_start_valid && !pick_wb_q && |wb_ready_vector;
  assign erase_want = !clear_start_valid && !pick_erase_q && |erase_ready_vector;
  assign retry_want = !retry_valid && !pick_retry_q && |retry_ready_vector;
  assign replay_want = !replay_valid && !pick_replay_q && |replay_ready_vector;

  assign update_load = update_want;
  assign fetch_load = fetch_want && !update_want;
  assign wb_load = wb_want && !update_want && !fetch_want;
  assign erase_load = erase_want && !update_want && !fetch_want && !wb_want;
  assign retry_load = retry_want && !update_want && !fetch_want && !wb_want && !erase_want;
  assign replay_load = replay_want && !update_want && !fetch_want && !wb_want && !erase_want && !retry_want;

  always_comb begin
    if (update_want) begin
      pick_vector = update_pick;
    end else if (fetch_want) begin
      pick_vector = fetch_pick;
    end else if (wb_want) begin
      pick_vector = wb_pick;
    end else if (erase_want) begin
      pick_vector = erase_pick;
    end else if (retry_want) begin
      pick_vector = retry_pick;
    end else begin
      pick_vector = replay_pick;
    end
  end

  // The head of a picked list cannot move before the read, because the entry is marked
  // as replaying in the cycle it is picked.
  always_ff @(posedge clk) begin
    if (reset) begin
      pick_update_q <= 1'b0;
      pick_fetch_q <= 1'b0;
      pick_wb_q <= 1'b0;
      pick_erase_q <= 1'b0;
      pick_retry_q <= 1'b0;
      pick_replay_q <= 1'b0;
    end else begin
      pick_update_q <= update_load;
      pick_fetch_q <= fetch_load;
      pick_wb_q <= wb_load;
      pick_erase_q <= erase_load;
      pick_retry_q <= retry_load;
      pick_replay_q <= replay_load;
    end
  end

  logic [5:0] replay_head;

  always_comb begin
    replay_head = '0;
    for (int i = 0; i < N; i++) begin
      if (replay_pick[i]) begin
        replay_head = replay_head | e_head[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    pick_vector_q <= pick_vector;
    pick_entry_q <= encode(pick_vector);
    pick_close_q <= update_pick_close;
    pick_head_q <= replay_head;
  end

  always_comb begin
    read_page = '0;
    read_frame = '0;
    for (int i = 0; i < N; i++) begin
      if (pick_vector_q[i]) begin
        read_page = read_page | e_page[i];
        read_frame = read_frame | e_frame[i];
      end
    end
  end

  assign read_failed = |(pick_vector_q & e_failed);
  assign read_has_write = |(pick_vector_q & e_has_write);
  assign close_commit = (update_valid && update_grant && update_is_close) || |close_direct_vector;

  // candidate registers
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_start_valid <= 1'b0;
      wb_start_valid <= 1'b0;
      clear_start_valid <= 1'b0;
      retry_valid <= 1'b0;
      replay_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      if (pick_fetch_q) begin
        fetch_start_valid <= 1'b1;
      end else if (fetch_start_ready) begin
        fetch_start_valid <= 1'b0;
      end
      if (pick_wb_q) begin
        wb_start_valid <= 1'b1;
      end else if (wb_start_ready) begin
        wb_start_valid <= 1'b0;
      end
      if (pick_erase_q) begin
        clear_start_valid <= 1'b1;
      end else if (clear_done) begin
        clear_start_valid <= 1'b0;
      end
      if (pick_retry_q) begin
        retry_valid <= 1'b1;
      end else if (retry_grant) begin
        retry_valid <= 1'b0;
      end
      if (pick_replay_q) begin
        replay_valid <= 1'b1;
      end else if (replay_grant) begin
        replay_valid <= 1'b0;
      end
      if (pick_update_q) begin
        update_valid <= 1'b1;
      end else if (update_grant) begin
        update_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_fetch_q) begin
      fetch_start_entry <= pick_entry_q;
      fetch_start_page <= read_page;
      fetch_start_frame <= read_frame;
    end
    if (pick_wb_q) begin
      wb_start_entry <= pick_entry_q;
      wb_start_page <= read_page;
      wb_start_frame <= read_frame;
    end
    if (pick_erase_q) begin
      clear_start_entry <= pick_entry_q;
      clear_start_frame <= read_frame;
    end
    if (pick_retry_q) begin
      retry_entry <= pick_entry_q;
      retry_page <= read_page;
    end
    if (pick_replay_q) begin
      replay_entry <= pick_entry_q;
      replay_descriptor <= pick_head_q;
      replay_write <= d_write[pick_head_q];
      replay_id <= d_id[pick_head_q];
      replay_offset <= d_offset[pick_head_q];
      replay_len <= d_len[pick_head_q];
      replay_epoch <= d_epoch[pick_head_q];
      replay_force_error <= d_force_error[pick_head_q];
      replay_persist <= d_persist[pick_head_q];
      replay_frame <= read_frame;
      replay_page <= read_page;
      replay_failed <= read_failed;
    end
    if (pick_update_q) begin
      update_entry_index <= pick_entry_q;
      update_is_close <= pick_close_q;
      update_set <= read_frame[10:3];
      update_way <= read_frame[2:0];
      if (!pick_close_q) begin
        update_entry <= {1'b0, 1'b0, 1'b1, 1'b0, 1'b1, read_page[27:8]};
      end else if (read_failed) begin
        update_entry <= '0;
      end else begin
        update_entry <= {1'b0, 1'b0, 1'b0, read_has_write, 1'b1, read_page[27:8]};
      end
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (reset) begin
      e_valid <= '0;
      e_is_wb <= '0;
      e_has_frame <= '0;
      e_frame_free <= '0;
      e_wait <= '0;
      e_started <= '0;
      e_filled <= '0;
      e_failed <= '0;
      e_closing <= '0;
      e_retry <= '0;
      e_retry_busy <= '0;
      e_replay_busy <= '0;
      e_has_write <= '0;
      e_update_pending <= '0;
      e_update_busy <= '0;
      e_list_empty <= '1;
      e_wb_started <= '0;
      e_wb_failed <= '0;
      e_clear_only <= '0;
      for (int i = 0; i < N; i++) begin
        e_close_timer[i] <= '0;
      end
    end else begin
      for (int i = 0; i < N; i++) begin
        // new fetch entry
        if (fetch_write[i]) begin
          e_valid[i] <= 1'b1;
          e_is_wb[i] <= 1'b0;
          e_has_frame[i] <= alloc_fetch_has_frame;
          e_frame_free[i] <= !alloc_fetch_victim_wb;
          e_wait[i] <= alloc_fetch_wait && !(wb_done_valid && wb_done_entry == alloc_fetch_wait_entry);
          e_started[i] <= 1'b0;
          e_filled[i] <= 1'b0;
          e_failed[i] <= alloc_fetch_failed
                      || (alloc_fetch_wait && wb_done_valid && wb_done_error && wb_done_entry == alloc_fetch_wait_entry);
          e_closing[i] <= 1'b0;
          e_close_timer[i] <= '0;
          e_retry[i] <= 1'b1;
          e_retry_busy[i] <= 1'b0;
          e_replay_busy[i] <= 1'b0;
          e_has_write[i] <= 1'b0;
          e_update_pending[i] <= 1'b0;
          e_update_busy[i] <= 1'b0;
          e_list_empty[i] <= 1'b1;
          e_wb_started[i] <= 1'b0;
          e_wb_failed[i] <= 1'b0;
          e_clear_only[i] <= 1'b0;
        end

        // new writeback entry
        if (wb_write[i]) begin
          e_valid[i] <= 1'b1;
          e_is_wb[i] <= 1'b1;
          e_has_frame[i] <= 1'b1;
          e_frame_free[i] <= 1'b0;
          e_wait[i] <= 1'b0;
          e_started[i] <= 1'b0;
          e_filled[i] <= 1'b0;
          e_failed[i] <= 1'b0;
          e_closing[i] <= 1'b0;
          e_retry[i] <= 1'b0;
          e_retry_busy[i] <= 1'b0;
          e_replay_busy[i] <= 1'b0;
          e_has_write[i] <= 1'b0;
          e_update_pending[i] <= 1'b0;
          e_update_busy[i] <= 1'b0;
          e_list_empty[i] <= 1'b1;
          e_wb_started[i] <= 1'b0;
          e_wb_failed[i] <= 1'b0;
          e_clear_only[i] <= alloc_wb_clear;
        end

        // parked request
        if (park_vector[i]) begin
          e_list_empty[i] <= 1'b0;
          e_closing[i] <= 1'b0;
          e_close_timer[i] <= '0;
          if (park_write) begin
            e_has_write[i] <= 1'b1;
          end
        end

        // replay result
        if (replay_done_valid && replay_done_entry == 6'(i)) begin
          e_replay_busy[i] <= 1'b0;
          if (replay_done_pop && replay_done_descriptor == e_tail[i]) begin
            e_list_empty[i] <= 1'b1;
          end
        end
        if (replay_load && replay_pick[i]) begin
          e_replay_busy[i] <= 1'b1;
        end

        // frameless retry
        if (retry_done_valid && retry_done_entry == 6'(i)) begin
          e_retry_busy[i] <= 1'b0;
          if (retry_done_frame_valid) begin
            e_has_frame[i] <= 1'b1;
            e_frame_free[i] <= !retry_done_victim_wb;
          end
        end
        if (retry_load && retry_pick[i]) begin
          e_retry[i] <= 1'b0;
          e_retry_busy[i] <= 1'b1;
        end else if ((slot_release || close_commit) && e_valid[i] && !e_is_wb[i] && !e_has_frame[i]) begin
          e_retry[i] <= 1'b1;
        end

        // The victim's frame is free only once its page is in flash and its table
        // entry is cleared, so a reset never finds the frame's only new copy lost.
        if (wb_done_valid && !wb_done_error && e_link[wb_done_entry[ENTRY_WIDTH-1:0]] == 6'(i)) begin
          e_frame_free[i] <= 1'b1;
          e_update_pending[i] <= 1'b1;
        end

        // writeback finished
        if (wb_done_valid && wb_done_entry == 6'(i)) begin
          if (wb_done_error) begin
            e_wb_failed[i] <= 1'b1;
          end else begin
            e_valid[i] <= 1'b0;
          end
        end
        if (wb_done_valid && e_valid[i] && !e_is_wb[i] && e_wait[i] && e_wait_entry[i] == wb_done_entry) begin
          e_wait[i] <= 1'b0;
          if (wb_done_error) begin
            e_failed[i] <= 1'b1;
          end
        end

        // fetch finished
        if (fetch_done_valid && fetch_done_entry == 6'(i)) begin
          if (fetch_done_error) begin
            e_failed[i] <= 1'b1;
          end else begin
            e_filled[i] <= 1'b1;
          end
        end

        // engine starts
        if (fetch_load && fetch_pick[i]) begin
          e_started[i] <= 1'b1;
        end
        if ((wb_load && wb_pick[i]) || (erase_load && erase_pick[i])) begin
          e_wb_started[i] <= 1'b1;
        end

        // directory updates
        if (update_load && update_pick[i]) begin
          e_update_busy[i] <= 1'b1;
        end
        if (update_valid && update_grant && update_entry_index == 6'(i)) begin
          e_update_busy[i] <= 1'b0;
          if (update_is_close) begin
            e_valid[i] <= 1'b0;
            e_closing[i] <= 1'b0;
          end else begin
            e_update_pending[i] <= 1'b0;
          end
        end

        // Closing holds the set for three cycles so that no lookup already in
        // the pipeline can park on the entry after its directory write.
        if (close_start_vector[i] && !park_vector[i]) begin
          e_closing[i] <= 1'b1;
          e_close_timer[i] <= '0;
        end else if (e_closing[i] && e_close_timer[i] != 2'd3 && !park_vector[i]) begin
          e_close_timer[i] <= e_close_timer[i] + 1'b1;
        end
        if (close_direct_vector[i]) begin
          e_valid[i] <= 1'b0;
          e_closing[i] <= 1'b0;
        end

        // A released failed writeback clears its table entry before its frame goes
        // to the fill, as the eviction of a clean page does.
        if (release_pulse && failed_valid && failed_head == 6'(i)) begin
          e_wb_failed[i] <= 1'b0;
          e_wb_started[i] <= 1'b0;
          e_clear_only[i] <= 1'b1;
        end
      end
    end
  end

  // Entry fields without reset. The data is chosen by the free-entry selects, which are
  // known early, and the late allocation decision only enables the write.
  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (fetch_write[i]) begin
        e_page[i] <= alloc_fetch_page;
      end else if (wb_page_pending[i]) begin
        e_page[i] <= wb_page_q;
      end
      if (fetch_write[i] || wb_write[i]) begin
        e_frame[i] <= wb_target[i] ? alloc_wb_frame : alloc_fetch_frame;
      end else if (retry_done_valid && retry_done_frame_valid && retry_done_entry == 6'(i)) begin
        e_frame[i] <= retry_done_frame;
      end
      if (fetch_write[i]) begin
        e_wait_entry[i] <= alloc_fetch_wait_entry;
      end
      if (wb_write[i]) begin
        e_link[i] <= alloc_wb_link;
      end
      if (park_vector[i]) begin
        e_tail[i] <= descriptor_free;
        if (e_list_empty[i] || fetch_write[i]) begin
          e_head[i] <= descriptor_free;
        end
      end
      if (replay_done_valid && replay_done_pop && replay_done_entry == 6'(i)) begin
        e_head[i] <= d_next[replay_done_descriptor];
      end
    end
  end

  // descriptors
  always_ff @(posedge clk) begin
    if (reset) begin
      d_parked_read <= '0;
    end else begin
      if (park_valid) begin
        d_parked_read[descriptor_free] <= !park_write;
      end
      if (replay_done_valid && replay_done_pop) begin
        d_parked_read[replay_done_descriptor] <= 1'b0;
      end
    end
  end

  // A request that parks on an existing entry links behind the tail of its list.
  logic [5:0] park_tail;
  logic       park_link;

  always_comb begin
    park_tail = '0;
    for (int i = 0; i < N; i++) begin
      if (fetch_match_vector[i]) begin
        park_tail = park_tail | e_tail[i];
      end
    end
  end

  assign park_link = park_valid && !alloc_fetch_valid && !(|(fetch_match_vector & e_list_empty));

  always_ff @(posedge clk) begin
    if (park_link) begin
      d_next[park_tail] <= descriptor_free;
    end
  end

  always_ff @(posedge clk) begin
    if (park_valid) begin
      d_write[descriptor_free] <= park_write;
      d_id[descriptor_free] <= park_id;
      d_offset[descriptor_free] <= park_offset;
      d_len[descriptor_free] <= park_len;
      d_epoch[descriptor_free] <= park_epoch;
      d_force_error[descriptor_free] <= park_force_error;
      d_persist[descriptor_free] <= park_persist;
    end
  end

  // parked beats
  logic         stream_read;
  logic         stream_read_q;
  logic         park_write_beat;
  logic [5:0]   park_previous_row;
  logic [5:0]   macro_address;
  logic [255:0] macro_read_data;

  assign park_w_ready = row_free_valid && !stream_read;
  assign park_write_beat = park_w_valid && park_w_ready;
  assign park_take_row = park_write_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      d_data_done <= '0;
    end else begin
      if (park_valid) begin
        d_data_done[descriptor_free] <= !park_write;
      end
      if (park_write_beat && park_w_last) begin
        d_data_done[park_w_descriptor] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (park_write_beat) begin
      row_strobe[row_free] <= park_w_strb;
      park_previous_row <= row_free;
      if (park_w_first) begin
        d_first_row[park_w_descriptor] <= row_free;
      end else begin
        row_next[park_previous_row] <= row_free;
      end
    end
  end

  // replay streamer
  logic         stream_head_valid;
  logic [34:0]  stream_head;
  logic [3:0]   stream_count;
  logic         stream_pop;
  logic         stream_discard_head;
  logic [4:0]   stream_beats;
  logic         stream_aw_sent;
  logic         stream_started;
  logic         stream_rows_done;
  logic [5:0]   stream_row;
  logic [4:0]   stream_beat;
  logic         stream_last_q;
  logic [31:0]  stream_strobe_q;
  logic         stream_step;
  logic [5:0]   stream_current_row;
  logic         out_head_valid;
  logic [288:0] out_head;
  logic [1:0]   out_count;
  logic         out_space;

  pte_fifo #(.WIDTH(35), .DEPTH(8)) u_stream_queue (
    .clk        (clk),
    .reset      (reset),
    .push       (stream_push),
    .push_data  ({d_first_row[replay_done_descriptor], stream_len, stream_discard, stream_frame, stream_offset,
                  stream_slot}),
    .pop        (stream_pop),
    .head_valid (stream_head_valid),
    .head_data  (stream_head),
    .count      (stream_count)
  );

  assign stream_room = stream_count <= 4'd5;
  assign stream_beats = stream_head[28:24];
  assign stream_discard_head = stream_head[23];

  assign replay_aw_valid = stream_head_valid && !stream_discard_head && !stream_aw_sent;
  assign replay_waiting = stream_head_valid && (!stream_aw_sent || stream_count > 4'd1);
  assign replay_aw_frame = stream_head[22:12];
  assign replay_aw_offset = stream_head[11:5];
  assign replay_aw_len = stream_beats;
  assign replay_aw_slot = stream_head[4:0];

  assign stream_current_row = stream_started ? stream_row : stream_head[34:29];
  // Two beats of buffer after the macro, so replayed data leaves at least every other cycle.
  assign out_space = ({1'b0, out_count} + {2'd0, stream_read_q}) < 3'd2;
  assign stream_step = stream_head_valid && !stream_rows_done && (stream_discard_head || out_space);
  assign stream_read = stream_step && !stream_discard_head;
  assign stream_pop = stream_head_valid && stream_rows_done && (stream_discard_head || stream_aw_sent);
  assign row_give = stream_step;
  assign row_give_index = stream_current_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_aw_sent <= 1'b0;
      stream_started <= 1'b0;
      stream_rows_done <= 1'b0;
      stream_read_q <= 1'b0;
      stream_beat <= '0;
    end else begin
      stream_read_q <= stream_read;
      if (stream_pop) begin
        stream_aw_sent <= 1'b0;
        stream_started <= 1'b0;
        stream_rows_done <= 1'b0;
        stream_beat <= '0;
      end else begin
        if (replay_aw_valid && replay_aw_ready) begin
          stream_aw_sent <= 1'b1;
        end
        if (stream_step) begin
          stream_started <= 1'b1;
          stream_beat <= stream_beat + 1'b1;
          if (stream_beat == stream_beats) begin
            stream_rows_done <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stream_step) begin
      stream_row <= row_next[stream_current_row];
    end
    if (stream_read) begin
      stream_strobe_q <= row_strobe[stream_current_row];
      stream_last_q <= stream_beat == stream_beats;
    end
  end

  assign macro_address = stream_read ? stream_current_row : row_free;

  pte_sram_64x256 u_park_data (
    .clk          (clk),
    .chip_enable  (stream_read || park_write_beat),
    .write_enable (!stream_read),
    .address      (macro_address),
    .write_data   (park_w_data),
    .read_data    (macro_read_data)
  );

  pte_fifo #(.WIDTH(289), .DEPTH(2)) u_stream_out (
    .clk        (clk),
    .reset      (reset),
    .push       (stream_read_q),
    .push_data  ({macro_read_data, stream_strobe_q, stream_last_q}),
    .pop        (replay_w_valid && replay_w_ready),
    .head_valid (out_head_valid),
    .head_data  (out_head),
    .count      (out_count)
  );

  assign replay_w_valid = out_head_valid;
  assign replay_w_data = out_head[288:33];
  assign replay_w_strb = out_head[32:1];
  assign replay_w_last = out_head[0];

  // failed writebacks, oldest first
  pte_fifo #(.WIDTH(6), .DEPTH(1 << ENTRY_WIDTH)) u_failed (
    .clk        (clk),
    .reset      (reset),
    .push       (wb_done_valid && wb_done_error),
    .push_data  (wb_done_entry),
    .pop        (release_pulse && failed_queue_valid),
    .head_valid (failed_queue_valid),
    .head_data  (failed_head),
    .count      (failed_count)
  );

  assign failed_valid = failed_queue_valid;
  assign failed_page = failed_queue_valid ? e_page[failed_head[ENTRY_WIDTH-1:0]] : 28'd0;
  assign failed_way = failed_queue_valid ? e_frame[failed_head[ENTRY_WIDTH-1:0]][2:0] : 3'd0;

  // A fetch waiting for the writeback of its own page fails with it, and counts as a failed fetch.
  logic [N-1:0] wait_on_done;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      wait_on_done[i] = e_valid[i] && !e_is_wb[i] && e_wait[i] && e_wait_entry[i] == wb_done_entry;
    end
  end

  assign wait_failed = wb_done_valid && wb_done_error
                    && (|wait_on_done || (alloc_fetch_valid && alloc_fetch_wait && alloc_fetch_wait_entry == wb_done_entry));

  // invariants
  logic [5:0] replay_entry_head;

  assign replay_entry_head = e_head[replay_done_entry[ENTRY_WIDTH-1:0]];

  pop_at_head: assert property (@(posedge clk) disable iff (reset)
    !(replay_done_valid && replay_done_pop) || replay_done_descriptor == replay_entry_head);
  one_list_change: assert property (@(posedge clk) disable iff (reset)
    !(park_valid && replay_done_valid && replay_done_pop && park_vector[replay_done_entry[ENTRY_WIDTH-1:0]]));
  replay_after_fill: assert property (@(posedge clk) disable iff (reset)
    !replay_load || |(replay_pick & (e_filled | e_failed)));
  fetch_frame_free: assert property (@(posedge clk) disable iff (reset)
    !fetch_load || |(fetch_pick & e_frame_free & ~e_wait));
  allocate_free_entry: assert property (@(posedge clk) disable iff (reset)
    !alloc_fetch_valid || !e_valid[free_first[ENTRY_WIDTH-1:0]]);
  allocate_free_wb_entry: assert property (@(posedge clk) disable iff (reset)
    !alloc_wb_valid || (wb_target != '0 && (wb_target & e_valid) == '0));
  park_one_entry: assert property (@(posedge clk) disable iff (reset)
    !park_valid || $onehot(park_vector));
  descriptor_available: assert property (@(posedge clk) disable iff (reset)
    !park_valid || descriptor_free_valid);
  stream_strobes_kept: assert property (@(posedge clk) disable iff (reset)
    !stream_read || !park_write_beat);

endmodule
