// Kairouan-PTE, persistent-memory tiering engine
module pte #(
  parameter int MMT_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  // host AXI4 slave
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [7:0]   s_axi_awid,
  input  logic [39:0]  s_axi_awaddr,
  input  logic [7:0]   s_axi_awlen,
  input  logic [2:0]   s_axi_awsize,
  input  logic [1:0]   s_axi_awburst,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [255:0] s_axi_wdata,
  input  logic [31:0]  s_axi_wstrb,
  input  logic         s_axi_wlast,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [7:0]   s_axi_bid,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [7:0]   s_axi_arid,
  input  logic [39:0]  s_axi_araddr,
  input  logic [7:0]   s_axi_arlen,
  input  logic [2:0]   s_axi_arsize,
  input  logic [1:0]   s_axi_arburst,
  input  logic [0:0]   s_axi_aruser,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [7:0]   s_axi_rid,
  output logic [255:0] s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rlast,

  // DRAM AXI4 master
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [3:0]   m_axi_awid,
  output logic [31:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [3:0]   m_axi_arid,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [3:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  // flash back end
  output logic         fl_cmd_valid,
  input  logic         fl_cmd_ready,
  output logic [63:0]  fl_cmd_data,
  output logic         fl_wr_valid,
  input  logic         fl_wr_ready,
  output logic [255:0] fl_wr_data,
  output logic         fl_wr_last,
  input  logic         fl_rd_valid,
  output logic         fl_rd_ready,
  input  logic [255:0] fl_rd_data,
  input  logic         fl_rd_last,
  input  logic         fl_cpl_valid,
  output logic         fl_cpl_ready,
  input  logic [39:0]  fl_cpl_data,

  // APB3 slave
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // The chains are stitched after placement, so scan_out stays low in the RTL.
  assign scan_out = '0;

  // resets
  logic core_reset_n;
  logic apb_reset_n;
  logic reset;
  logic apb_reset;
  logic core_in_reset_apb;

  pte_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  pte_reset_sync u_apb_reset_sync (
    .clk         (apb_pclk),
    .reset_n_in  (apb_presetn),
    .test_mode   (test_mode),
    .reset_n_out (apb_reset_n)
  );

  assign reset = !core_reset_n;
  assign apb_reset = !apb_reset_n;

  pte_sync #(.RESET_VALUE(1'b1)) u_core_in_reset_sync (
    .clk      (apb_pclk),
    .reset    (apb_reset),
    .data_in  (reset),
    .data_out (core_in_reset_apb)
  );

  // host port
  logic         ar_request_valid;
  logic [7:0]   ar_request_id;
  logic [27:0]  ar_request_page;
  logic [6:0]   ar_request_offset;
  logic [7:0]   ar_request_len;
  logic         ar_request_bad;
  logic         ar_request_persist;
  logic         persist_issued;
  logic         ar_issue;
  logic         ar_accept;
  logic         ar_cancel;
  logic         ar_held;
  logic         ar_force_error;
  logic         aw_request_valid;
  logic [7:0]   aw_request_id;
  logic [27:0]  aw_request_page;
  logic [6:0]   aw_request_offset;
  logic [4:0]   aw_request_len;
  logic         aw_request_last_piece;
  logic         aw_request_bad;
  logic         aw_request_epoch;
  logic         aw_issue;
  logic         aw_accept;
  logic         aw_cancel;
  logic         aw_held;
  logic [7:0]   ar_query_id;
  logic         ar_id_parked;
  logic [7:0]   ar_query_set;
  logic         ar_set_held;
  logic [7:0]   aw_query_set;
  logic         aw_set_held;
  logic [27:0]  ar_query_page;
  logic         ar_page_write_pending;
  logic         stage2_read_valid;
  logic [7:0]   stage2_read_id;
  logic         stage3_read_valid;
  logic [7:0]   stage3_read_id;
  logic [1:0]   epoch_empty;
  logic [1:0]   epoch_error;
  logic         epoch_add_valid;
  logic         epoch_add_index;
  logic [2:0]   epoch_add_pieces;
  logic         epoch_clear_valid;
  logic         epoch_clear_index;
  logic         disposition_push;
  logic [1:0]   disposition_dest;
  logic [5:0]   disposition_descriptor;
  logic [10:0]  disposition_frame;
  logic [6:0]   disposition_offset;
  logic [4:0]   disposition_len;
  logic [4:0]   disposition_slot;
  logic         disposition_error;
  logic [7:0]   disposition_id;
  logic         disposition_last_piece;
  logic         disposition_room;
  logic         host_aw_valid;
  logic         host_aw_ready;
  logic [10:0]  host_aw_frame;
  logic [6:0]   host_aw_offset;
  logic [4:0]   host_aw_len;
  logic [4:0]   host_aw_slot;
  logic         host_w_valid;
  logic         host_w_ready;
  logic [255:0] host_w_data;
  logic [31:0]  host_w_strb;
  logic         host_w_last;
  logic         park_w_valid;
  logic         park_w_ready;
  logic [255:0] park_w_data;
  logic [31:0]  park_w_strb;
  logic [5:0]   park_w_descriptor;
  logic         park_w_first;
  logic         park_w_last;
  logic         host_r_valid;
  logic         host_r_ready;
  logic [7:0]   host_r_id;
  logic [255:0] host_r_data;
  logic [1:0]   host_r_resp;
  logic         host_r_last;
  logic         sweep_done;
  logic         table_ready;
  logic [7:0]   entries_free;
  logic [6:0]   descriptors_free;

  pte_host_if u_host_if (
    .clk                    (clk),
    .reset                  (reset),
    .port_enable            (core_reset_n),
    .sweep_done             (table_ready),
    .s_axi_awvalid          (s_axi_awvalid),
    .s_axi_awready          (s_axi_awready),
    .s_axi_awid             (s_axi_awid),
    .s_axi_awaddr           (s_axi_awaddr),
    .s_axi_awlen            (s_axi_awlen),
    .s_axi_awsize           (s_axi_awsize),
    .s_axi_awburst          (s_axi_awburst),
    .s_axi_wvalid           (s_axi_wvalid),
    .s_axi_wready           (s_axi_wready),
    .s_axi_wdata            (s_axi_wdata),
    .s_axi_wstrb            (s_axi_wstrb),
    .s_axi_wlast            (s_axi_wlast),
    .s_axi_bvalid           (s_axi_bvalid),
    .s_axi_bready           (s_axi_bready),
    .s_axi_bid              (s_axi_bid),
    .s_axi_bresp            (s_axi_bresp),
    .s_axi_arvalid          (s_axi_arvalid),
    .s_axi_arready          (s_axi_arready),
    .s_axi_arid             (s_axi_arid),
    .s_axi_araddr           (s_axi_araddr),
    .s_axi_arlen            (s_axi_arlen),
    .s_axi_arsize           (s_axi_arsize),
    .s_axi_arburst          (s_axi_arburst),
    .s_axi_aruser           (s_axi_aruser),
    .s_axi_rvalid           (s_axi_rvalid),
    .s_axi_rready           (s_axi_rready),
    .s_axi_rid              (s_axi_rid),
    .s_axi_rdata            (s_axi_rdata),
    .s_axi_rresp            (s_axi_rresp),
    .s_axi_rlast            (s_axi_rlast),
    .ar_request_valid       (ar_request_valid),
    .ar_request_id          (ar_request_id),
    .ar_request_page        (ar_request_page),
    .ar_request_offset      (ar_request_offset),
    .ar_request_len         (ar_request_len),
    .ar_request_bad         (ar_request_bad),
    .ar_request_persist     (ar_request_persist),
    .ar_issue               (ar_issue),
    .ar_accept              (ar_accept),
    .ar_cancel              (ar_cancel),
    .ar_held                (ar_held),
    .ar_force_error         (ar_force_error),
    .aw_request_valid       (aw_request_valid),
    .aw_request_id          (aw_request_id),
    .aw_request_page        (aw_request_page),
    .aw_request_offset      (aw_request_offset),
    .aw_request_len         (aw_request_len),
    .aw_request_last_piece  (aw_request_last_piece),
    .aw_request_bad         (aw_request_bad),
    .aw_request_epoch       (aw_request_epoch),
    .aw_issue               (aw_issue),
    .aw_accept              (aw_accept),
    .aw_cancel              (aw_cancel),
    .aw_held                (aw_held),
    .ar_query_id            (ar_query_id),
    .ar_id_parked           (ar_id_parked),
    .ar_query_set           (ar_query_set),
    .ar_set_held            (ar_set_held),
    .aw_query_set           (aw_query_set),
    .aw_set_held            (aw_set_held),
    .ar_query_page          (ar_query_page),
    .ar_page_write_pending  (ar_page_write_pending),
    .stage2_read_valid      (stage2_read_valid),
    .stage2_read_id         (stage2_read_id),
    .stage3_read_valid      (stage3_read_valid),
    .stage3_read_id         (stage3_read_id),
    .persist_issued         (persist_issued),
    .entries_free           (entries_free),
    .descriptors_free       (descriptors_free),
    .epoch_empty            (epoch_empty),
    .epoch_error            (epoch_error),
    .epoch_add_valid        (epoch_add_valid),
    .epoch_add_index        (epoch_add_index),
    .epoch_add_pieces       (epoch_add_pieces),
    .epoch_clear_valid      (epoch_clear_valid),
    .epoch_clear_index      (epoch_clear_index),
    .disposition_push       (disposition_push),
    .disposition_dest       (disposition_dest),
    .disposition_descriptor (disposition_descriptor),
    .disposition_frame      (disposition_frame),
    .disposition_offset     (disposition_offset),
    .disposition_len        (disposition_len),
    .disposition_slot       (disposition_slot),
    .disposition_error      (disposition_error),
    .disposition_id         (disposition_id),
    .disposition_last_piece (disposition_last_piece),
    .disposition_room       (disposition_room),
    .host_aw_valid          (host_aw_valid),
    .host_aw_ready          (host_aw_ready),
    .host_aw_frame          (host_aw_frame),
    .host_aw_offset         (host_aw_offset),
    .host_aw_len            (host_aw_len),
    .host_aw_slot           (host_aw_slot),
    .host_w_valid           (host_w_valid),
    .host_w_ready           (host_w_ready),
    .host_w_data            (host_w_data),
    .host_w_strb            (host_w_strb),
    .host_w_last            (host_w_last),
    .park_w_valid           (park_w_valid),
    .park_w_ready           (park_w_ready),
    .park_w_data            (park_w_data),
    .park_w_strb            (park_w_strb),
    .park_w_descriptor      (park_w_descriptor),
    .park_w_first           (park_w_first),
    .park_w_last            (park_w_last),
    .host_r_valid           (host_r_valid),
    .host_r_ready           (host_r_ready),
    .host_r_id              (host_r_id),
    .host_r_data            (host_r_data),
    .host_r_resp            (host_r_resp),
    .host_r_last            (host_r_last)
  );

  // directory
  logic             dir_read;
  logic             dir_write;
  logic [7:0]       dir_set;
  logic [7:0]       dir_write_ways;
  logic [24:0]      dir_write_entry;
  logic [19:0]      dir_compare_tag;
  logic [7:0]       way_match;
  logic [7:0]       way_valid;
  logic [7:0]       way_dirty;
  logic [7:0]       way_fetch_pending;
  logic [7:0]       way_wb_inflight;
  logic [7:0][19:0] way_tag;
  logic             restore_write;
  logic [7:0]       restore_set;
  logic [2:0]       restore_way;
  logic [24:0]      restore_entry;

  pte_directory u_directory (
    .clk               (clk),
    .reset             (reset),
    .slot_read         (dir_read),
    .slot_write        (dir_write),
    .slot_set          (dir_set),
    .slot_write_ways   (dir_write_ways),
    .slot_write_entry  (dir_write_entry),
    .restore_write     (restore_write),
    .restore_set       (restore_set),
    .restore_way       (restore_way),
    .restore_entry     (restore_entry),
    .compare_tag       (dir_compare_tag),
    .way_match         (way_match),
    .way_valid         (way_valid),
    .way_dirty         (way_dirty),
    .way_fetch_pending (way_fetch_pending),
    .way_wb_inflight   (way_wb_inflight),
    .way_tag           (way_tag),
    .sweep_done        (sweep_done)
  );

  // lookup and MMT
  logic [27:0]  mmt_next_page;
  logic         alloc_wb_next_equal;
  logic [27:0]  mmt_page;
  logic         match_fetch;
  logic         match_wb;
  logic [5:0]   match_wb_entry;
  logic         match_failed;
  logic [5:0]   free_first;
  logic [5:0]   descriptor_free;
  logic [5:0]   mmt_descriptor;
  logic         mmt_descriptor_ready;
  logic         alloc_fetch_valid;
  logic [27:0]  alloc_fetch_page;
  logic         alloc_fetch_has_frame;
  logic [10:0]  alloc_fetch_frame;
  logic         alloc_fetch_victim_wb;
  logic         alloc_fetch_wait;
  logic [5:0]   alloc_fetch_wait_entry;
  logic         alloc_fetch_failed;
  logic         alloc_wb_valid;
  logic         alloc_wb_clear;
  logic         alloc_wb_first;
  logic [27:0]  alloc_wb_page;
  logic [10:0]  alloc_wb_frame;
  logic [5:0]   alloc_wb_link;
  logic         park_valid;
  logic         park_write;
  logic [7:0]   park_id;
  logic [6:0]   park_offset;
  logic [6:0]   park_len;
  logic         park_epoch;
  logic         park_force_error;
  logic         park_persist;
  logic         replay_done_valid;
  logic [5:0]   replay_done_entry;
  logic [5:0]   replay_done_descriptor;
  logic         replay_done_pop;
  logic         retry_done_valid;
  logic [5:0]   retry_done_entry;
  logic         retry_done_frame_valid;
  logic [10:0]  retry_done_frame;
  logic         retry_done_victim_wb;
  logic         stream_push;
  logic         stream_discard;
  logic [10:0]  stream_frame;
  logic [6:0]   stream_offset;
  logic [4:0]   stream_len;
  logic [4:0]   stream_slot;
  logic         stream_room;
  logic         update_valid;
  logic [7:0]   update_set;
  logic [2:0]   update_way;
  logic [24:0]  update_entry;
  logic         update_grant;
  logic         retry_valid;
  logic [5:0]   retry_entry;
  logic [27:0]  retry_page;
  logic         retry_grant;
  logic         replay_valid;
  logic [5:0]   replay_entry;
  logic [5:0]   replay_descriptor;
  logic         replay_write;
  logic [7:0]   replay_id;
  logic [6:0]   replay_offset;
  logic [6:0]   replay_len;
  logic         replay_epoch;
  logic         replay_force_error;
  logic         replay_persist;
  logic [10:0]  replay_frame;
  logic [27:0]  replay_page;
  logic         replay_failed;
  logic         replay_grant;
  logic         slot_alloc_valid;
  logic         slot_alloc_write;
  logic [10:0]  slot_alloc_frame;
  logic [27:0]  slot_alloc_page;
  logic         slot_alloc_epoch;
  logic [4:0]   slot_alloc_index;
  logic         slot_room;
  logic [7:0]   busy_set;
  logic [7:0]   busy_ways;
  logic [10:0]  overlap_frame;
  logic         overlap_frame_hit;
  logic         epoch_drop_valid;
  logic         epoch_drop_index;
  logic         epoch_drop_error;
  logic         read_push;
  logic         read_error;
  logic [7:0]   read_id;
  logic [10:0]  read_frame;
  logic [6:0]   read_offset;
  logic [7:0]   read_len;
  logic         read_force_error;
  logic [4:0]   read_slot;
  logic         read_room;
  logic         event_hit;
  logic         event_miss;

  pte_lookup u_lookup (
    .clk                    (clk),
    .reset                  (reset),
    .sweep_done             (table_ready),
    .ar_request_valid       (ar_request_valid),
    .ar_request_id          (ar_request_id),
    .ar_request_page        (ar_request_page),
    .ar_request_offset      (ar_request_offset),
    .ar_request_len         (ar_request_len),
    .ar_request_bad         (ar_request_bad),
    .ar_request_persist     (ar_request_persist),
    .ar_issue               (ar_issue),
    .ar_accept              (ar_accept),
    .ar_cancel              (ar_cancel),
    .ar_held                (ar_held),
    .ar_force_error         (ar_force_error),
    .aw_request_valid       (aw_request_valid),
    .aw_request_id          (aw_request_id),
    .aw_request_page        (aw_request_page),
    .aw_request_offset      (aw_request_offset),
    .aw_request_len         (aw_request_len),
    .aw_request_last_piece  (aw_request_last_piece),
    .aw_request_bad         (aw_request_bad),
    .aw_request_epoch       (aw_request_epoch),
    .aw_issue               (aw_issue),
    .aw_accept              (aw_accept),
    .aw_cancel              (aw_cancel),
    .aw_held                (aw_held),
    .stage2_read_valid      (stage2_read_valid),
    .stage2_read_id         (stage2_read_id),
    .stage3_read_valid      (stage3_read_valid),
    .stage3_read_id         (stage3_read_id),
    .dir_read               (dir_read),
    .dir_write              (dir_write),
    .dir_set                (dir_set),
    .dir_write_ways         (dir_write_ways),
    .dir_write_entry        (dir_write_entry),
    .dir_compare_tag        (dir_compare_tag),
    .way_match              (way_match),
    .way_valid              (way_valid),
    .way_dirty              (way_dirty),
    .way_fetch_pending      (way_fetch_pending),
    .way_wb_inflight        (way_wb_inflight),
    .way_tag                (way_tag),
    .mmt_next_page          (mmt_next_page),
    .alloc_wb_next_equal    (alloc_wb_next_equal),
    .mmt_page               (mmt_page),
    .match_fetch            (match_fetch),
    .match_wb               (match_wb),
    .match_wb_entry         (match_wb_entry),
    .match_failed           (match_failed),
    .free_first             (free_first),
    .descriptor_free        (descriptor_free),
    .mmt_descriptor         (mmt_descriptor),
    .mmt_descriptor_ready   (mmt_descriptor_ready),
    .alloc_fetch_valid      (alloc_fetch_valid),
    .alloc_fetch_page       (alloc_fetch_page),
    .alloc_fetch_has_frame  (alloc_fetch_has_frame),
    .alloc_fetch_frame      (alloc_fetch_frame),
    .alloc_fetch_victim_wb  (alloc_fetch_victim_wb),
    .alloc_fetch_wait       (alloc_fetch_wait),
    .alloc_fetch_wait_entry (alloc_fetch_wait_entry),
    .alloc_fetch_failed     (alloc_fetch_failed),
    .alloc_wb_valid         (alloc_wb_valid),
    .alloc_wb_clear         (alloc_wb_clear),
    .alloc_wb_first         (alloc_wb_first),
    .alloc_wb_page          (alloc_wb_page),
    .alloc_wb_frame         (alloc_wb_frame),
    .alloc_wb_link          (alloc_wb_link),
    .park_valid             (park_valid),
    .park_write             (park_write),
    .park_id                (park_id),
    .park_offset            (park_offset),
    .park_len               (park_len),
    .park_epoch             (park_epoch),
    .park_force_error       (park_force_error),
    .park_persist           (park_persist),
    .replay_done_valid      (replay_done_valid),
    .replay_done_entry      (replay_done_entry),
    .replay_done_descriptor (replay_done_descriptor),
    .replay_done_pop        (replay_done_pop),
    .retry_done_valid       (retry_done_valid),
    .retry_done_entry       (retry_done_entry),
    .retry_done_frame_valid (retry_done_frame_valid),
    .retry_done_frame       (retry_done_frame),
    .retry_done_victim_wb   (retry_done_victim_wb),
    .stream_push            (stream_push),
    .stream_discard         (stream_discard),
    .stream_frame           (stream_frame),
    .stream_offset          (stream_offset),
    .stream_len             (stream_len),
    .stream_slot            (stream_slot),
    .stream_room            (stream_room),
    .update_valid           (update_valid),
    .update_set             (update_set),
    .update_way             (update_way),
    .update_entry           (update_entry),
    .update_grant           (update_grant),
    .retry_valid            (retry_valid),
    .retry_entry            (retry_entry),
    .retry_page             (retry_page),
    .retry_grant            (retry_grant),
    .replay_valid           (replay_valid),
    .replay_entry           (replay_entry),
    .replay_descriptor      (replay_descriptor),
    .replay_write           (replay_write),
    .replay_id              (replay_id),
    .replay_offset          (replay_offset),
    .replay_len             (replay_len),
    .replay_epoch           (replay_epoch),
    .replay_force_error     (replay_force_error),
    .replay_persist         (replay_persist),
    .replay_frame           (replay_frame),
    .replay_page            (replay_page),
    .replay_failed          (replay_failed),
    .replay_grant           (replay_grant),
    .entries_free           (entries_free),
    .descriptors_free       (descriptors_free),
    .slot_alloc_valid       (slot_alloc_valid),
    .slot_alloc_write       (slot_alloc_write),
    .slot_alloc_frame       (slot_alloc_frame),
    .slot_alloc_page        (slot_alloc_page),
    .slot_alloc_epoch       (slot_alloc_epoch),
    .slot_alloc_index       (slot_alloc_index),
    .slot_room              (slot_room),
    .busy_set               (busy_set),
    .busy_ways              (busy_ways),
    .overlap_frame          (overlap_frame),
    .overlap_frame_hit      (overlap_frame_hit),
    .epoch_drop_valid       (epoch_drop_valid),
    .epoch_drop_index       (epoch_drop_index),
    .epoch_drop_error       (epoch_drop_error),
    .read_push              (read_push),
    .read_error             (read_error),
    .read_id                (read_id),
    .read_frame             (read_frame),
    .read_offset            (read_offset),
    .read_len               (read_len),
    .read_force_error       (read_force_error),
    .read_slot              (read_slot),
    .read_room              (read_room),
    .persist_issued         (persist_issued),
    .disposition_push       (disposition_push),
    .disposition_dest       (disposition_dest),
    .disposition_descriptor (disposition_descriptor),
    .disposition_frame      (disposition_frame),
    .disposition_offset     (disposition_offset),
    .disposition_len        (disposition_len),
    .disposition_slot       (disposition_slot),
    .disposition_error      (disposition_error),
    .disposition_id         (disposition_id),
    .disposition_last_piece (disposition_last_piece),
    .disposition_room       (disposition_room),
    .event_hit              (event_hit),
    .event_miss             (event_miss)
  );

  // engines to and from the MMT
  logic         replay_waiting;
  logic         replay_aw_valid;
  logic         replay_aw_ready;
  logic [10:0]  replay_aw_frame;
  logic [6:0]   replay_aw_offset;
  logic [4:0]   replay_aw_len;
  logic [4:0]   replay_aw_slot;
  logic         replay_w_valid;
  logic         replay_w_ready;
  logic [255:0] replay_w_data;
  logic [31:0]  replay_w_strb;
  logic         replay_w_last;
  logic         fetch_start_valid;
  logic         fetch_start_ready;
  logic [5:0]   fetch_start_entry;
  logic [27:0]  fetch_start_page;
  logic [10:0]  fetch_start_frame;
  logic         fetch_done_valid;
  logic [5:0]   fetch_done_entry;
  logic         fetch_done_error;
  logic         wb_start_valid;
  logic         wb_start_ready;
  logic [5:0]   wb_start_entry;
  logic [27:0]  wb_start_page;
  logic [10:0]  wb_start_frame;
  logic         clear_start_valid;
  logic [5:0]   clear_start_entry;
  logic [10:0]  clear_start_frame;
  logic         clear_done;
  logic         wb_done_valid;
  logic [5:0]   wb_done_entry;
  logic         wb_done_error;
  logic         wait_fetch_failed;
  logic         wb_finish_valid;
  logic [5:0]   wb_finish_entry;
  logic         wb_finish_error;
  logic         slot_release;
  logic         release_pulse;
  logic         failed_valid;
  logic [27:0]  failed_page;
  logic [2:0]   failed_way;
  logic [7:0]   mmt_used;

  pte_mmt #(.MMT_DEPTH(MMT_DEPTH)) u_mmt (
    .clk                     (clk),
    .reset                   (reset),
    .next_page               (mmt_next_page),
    .alloc_wb_next_equal     (alloc_wb_next_equal),
    .lookup_page             (mmt_page),
    .match_fetch             (match_fetch),
    .match_wb                (match_wb),
    .match_wb_entry          (match_wb_entry),
    .match_failed            (match_failed),
    .free_first              (free_first),
    .descriptor_free         (descriptor_free),
    .lookup_descriptor       (mmt_descriptor),
    .lookup_descriptor_ready (mmt_descriptor_ready),
    .alloc_fetch_valid       (alloc_fetch_valid),
    .alloc_fetch_page        (alloc_fetch_page),
    .alloc_fetch_has_frame   (alloc_fetch_has_frame),
    .alloc_fetch_frame       (alloc_fetch_frame),
    .alloc_fetch_victim_wb   (alloc_fetch_victim_wb),
    .alloc_fetch_wait        (alloc_fetch_wait),
    .alloc_fetch_wait_entry  (alloc_fetch_wait_entry),
    .alloc_fetch_failed      (alloc_fetch_failed),
    .alloc_wb_valid          (alloc_wb_valid),
    .alloc_wb_clear          (alloc_wb_clear),
    .alloc_wb_first          (alloc_wb_first),
    .alloc_wb_page           (alloc_wb_page),
    .alloc_wb_frame          (alloc_wb_frame),
    .alloc_wb_link           (alloc_wb_link),
    .park_valid              (park_valid),
    .park_write              (park_write),
    .park_id                 (park_id),
    .park_offset             (park_offset),
    .park_len                (park_len),
    .park_epoch              (park_epoch),
    .park_force_error        (park_force_error),
    .park_persist            (park_persist),
    .replay_done_valid       (replay_done_valid),
    .replay_done_entry       (replay_done_entry),
    .replay_done_descriptor  (replay_done_descriptor),
    .replay_done_pop         (replay_done_pop),
    .retry_done_valid        (retry_done_valid),
    .retry_done_entry        (retry_done_entry),
    .retry_done_frame_valid  (retry_done_frame_valid),
    .retry_done_frame        (retry_done_frame),
    .retry_done_victim_wb    (retry_done_victim_wb),
    .stream_push             (stream_push),
    .stream_discard          (stream_discard),
    .stream_frame            (stream_frame),
    .stream_offset           (stream_offset),
    .stream_len              (stream_len),
    .stream_slot             (stream_slot),
    .stream_room             (stream_room),
    .update_valid            (update_valid),
    .update_set              (update_set),
    .update_way              (update_way),
    .update_entry            (update_entry),
    .update_grant            (update_grant),
    .retry_valid             (retry_valid),
    .retry_entry             (retry_entry),
    .retry_page              (retry_page),
    .retry_grant             (retry_grant),
    .replay_valid            (replay_valid),
    .replay_entry            (replay_entry),
    .replay_descriptor       (replay_descriptor),
    .replay_write            (replay_write),
    .replay_id               (replay_id),
    .replay_offset           (replay_offset),
    .replay_len              (replay_len),
    .replay_epoch            (replay_epoch),
    .replay_force_error      (replay_force_error),
    .replay_persist          (replay_persist),
    .replay_frame            (replay_frame),
    .replay_page             (replay_page),
    .replay_failed           (replay_failed),
    .replay_grant            (replay_grant),
    .entries_free            (entries_free),
    .descriptors_free        (descriptors_free),
    .query_id                (ar_query_id),
    .id_parked               (ar_id_parked),
    .ar_query_set            (ar_query_set),
    .ar_set_held             (ar_set_held),
    .aw_query_set            (aw_query_set),
    .aw_set_held             (aw_set_held),
    .park_w_valid            (park_w_valid),
    .park_w_ready            (park_w_ready),
    .park_w_data             (park_w_data),
    .park_w_strb             (park_w_strb),
    .park_w_descriptor       (park_w_descriptor),
    .park_w_first            (park_w_first),
    .park_w_last             (park_w_last),
    .replay_waiting          (replay_waiting),
    .replay_aw_valid         (replay_aw_valid),
    .replay_aw_ready         (replay_aw_ready),
    .replay_aw_frame         (replay_aw_frame),
    .replay_aw_offset        (replay_aw_offset),
    .replay_aw_len           (replay_aw_len),
    .replay_aw_slot          (replay_aw_slot),
    .replay_w_valid          (replay_w_valid),
    .replay_w_ready          (replay_w_ready),
    .replay_w_data           (replay_w_data),
    .replay_w_strb           (replay_w_strb),
    .replay_w_last           (replay_w_last),
    .fetch_start_valid       (fetch_start_valid),
    .fetch_start_ready       (fetch_start_ready),
    .fetch_start_entry       (fetch_start_entry),
    .fetch_start_page        (fetch_start_page),
    .fetch_start_frame       (fetch_start_frame),
    .fetch_done_valid        (fetch_done_valid),
    .fetch_done_entry        (fetch_done_entry),
    .fetch_done_error        (fetch_done_error),
    .wb_start_valid          (wb_start_valid),
    .wb_start_ready          (wb_start_ready),
    .wb_start_entry          (wb_start_entry),
    .wb_start_page           (wb_start_page),
    .wb_start_frame          (wb_start_frame),
    .clear_start_valid       (clear_start_valid),
    .clear_start_entry       (clear_start_entry),
    .clear_start_frame       (clear_start_frame),
    .clear_done              (clear_done),
    .wb_done_valid           (wb_finish_valid),
    .wb_done_entry           (wb_finish_entry),
    .wb_done_error           (wb_finish_error),
    .wait_failed             (wait_fetch_failed),
    .slot_release            (slot_release),
    .release_pulse           (release_pulse),
    .failed_valid            (failed_valid),
    .failed_page             (failed_page),
    .failed_way              (failed_way),
    .used                    (mmt_used)
  );

  // ordering
  logic       read_done_valid;
  logic [4:0] read_done_slot;
  logic       write_done_valid;
  logic [4:0] write_done_slot;
  logic       write_done_error;

  pte_order u_order (
    .clk               (clk),
    .reset             (reset),
    .alloc_valid       (slot_alloc_valid),
    .alloc_write       (slot_alloc_write),
    .alloc_frame       (slot_alloc_frame),
    .alloc_page        (slot_alloc_page),
    .alloc_epoch       (slot_alloc_epoch),
    .alloc_slot        (slot_alloc_index),
    .slot_room         (slot_room),
    .read_done_valid   (read_done_valid),
    .read_done_slot    (read_done_slot),
    .write_done_valid  (write_done_valid),
    .write_done_slot   (write_done_slot),
    .write_done_error  (write_done_error),
    .release_event     (slot_release),
    .busy_set          (busy_set),
    .busy_ways         (busy_ways),
    .overlap_frame     (overlap_frame),
    .overlap_frame_hit (overlap_frame_hit),
    .overlap_page      (ar_query_page),
    .overlap_page_hit  (ar_page_write_pending),
    .epoch_add_valid   (epoch_add_valid),
    .epoch_add_index   (epoch_add_index),
    .epoch_add_pieces  (epoch_add_pieces),
    .epoch_drop_valid  (epoch_drop_valid),
    .epoch_drop_index  (epoch_drop_index),
    .epoch_drop_error  (epoch_drop_error),
    .epoch_clear_valid (epoch_clear_valid),
    .epoch_clear_index (epoch_clear_index),
    .epoch_empty       (epoch_empty),
    .epoch_error       (epoch_error)
  );

  // DRAM port
  logic [19:0]  dram_base;
  logic         wb_ar_valid;
  logic         wb_ar_ready;
  logic [10:0]  wb_ar_frame;
  logic         wb_r_valid;
  logic         wb_r_ready;
  logic [255:0] wb_r_data;
  logic [1:0]   wb_r_resp;
  logic         wb_r_last;
  logic         fill_aw_valid;
  logic         fill_aw_ready;
  logic [10:0]  fill_aw_frame;
  logic         fill_w_valid;
  logic         fill_w_ready;
  logic [255:0] fill_w_data;
  logic         fill_w_last;
  logic         fill_b_valid;
  logic [1:0]   fill_b_resp;
  logic         host_read_error;
  logic         host_write_error;
  logic         table_ar_valid;
  logic         table_ar_ready;
  logic [8:0]   table_ar_beat;
  logic [7:0]   table_ar_len;
  logic         table_r_valid;
  logic         table_r_ready;
  logic [255:0] table_r_data;
  logic [1:0]   table_r_resp;
  logic         table_aw_valid;
  logic         table_aw_ready;
  logic [8:0]   table_aw_beat;
  logic [7:0]   table_aw_len;
  logic         table_w_valid;
  logic         table_w_ready;
  logic [255:0] table_w_data;
  logic [31:0]  table_w_strb;
  logic         table_w_last;
  logic         table_b_valid;
  logic [1:0]   table_b_resp;

  pte_dram_if u_dram_if (
    .clk              (clk),
    .reset            (reset),
    .port_enable      (core_reset_n),
    .dram_base        (dram_base),
    .m_axi_awvalid    (m_axi_awvalid),
    .m_axi_awready    (m_axi_awready),
    .m_axi_awid       (m_axi_awid),
    .m_axi_awaddr     (m_axi_awaddr),
    .m_axi_awlen      (m_axi_awlen),
    .m_axi_awsize     (m_axi_awsize),
    .m_axi_awburst    (m_axi_awburst),
    .m_axi_wvalid     (m_axi_wvalid),
    .m_axi_wready     (m_axi_wready),
    .m_axi_wdata      (m_axi_wdata),
    .m_axi_wstrb      (m_axi_wstrb),
    .m_axi_wlast      (m_axi_wlast),
    .m_axi_bvalid     (m_axi_bvalid),
    .m_axi_bready     (m_axi_bready),
    .m_axi_bid        (m_axi_bid),
    .m_axi_bresp      (m_axi_bresp),
    .m_axi_arvalid    (m_axi_arvalid),
    .m_axi_arready    (m_axi_arready),
    .m_axi_arid       (m_axi_arid),
    .m_axi_araddr     (m_axi_araddr),
    .m_axi_arlen      (m_axi_arlen),
    .m_axi_arsize     (m_axi_arsize),
    .m_axi_arburst    (m_axi_arburst),
    .m_axi_rvalid     (m_axi_rvalid),
    .m_axi_rready     (m_axi_rready),
    .m_axi_rid        (m_axi_rid),
    .m_axi_rdata      (m_axi_rdata),
    .m_axi_rresp      (m_axi_rresp),
    .m_axi_rlast      (m_axi_rlast),
    .read_push        (read_push),
    .read_error       (read_error),
    .read_id          (read_id),
    .read_frame       (read_frame),
    .read_offset      (read_offset),
    .read_len         (read_len),
    .read_force_error (read_force_error),
    .read_slot        (read_slot),
    .read_room        (read_room),
    .host_r_valid     (host_r_valid),
    .host_r_ready     (host_r_ready),
    .host_r_id        (host_r_id),
    .host_r_data      (host_r_data),
    .host_r_resp      (host_r_resp),
    .host_r_last      (host_r_last),
    .read_done_valid  (read_done_valid),
    .read_done_slot   (read_done_slot),
    .wb_ar_valid      (wb_ar_valid),
    .wb_ar_ready      (wb_ar_ready),
    .wb_ar_frame      (wb_ar_frame),
    .wb_r_valid       (wb_r_valid),
    .wb_r_ready       (wb_r_ready),
    .wb_r_data        (wb_r_data),
    .wb_r_resp        (wb_r_resp),
    .wb_r_last        (wb_r_last),
    .host_aw_valid    (host_aw_valid),
    .host_aw_ready    (host_aw_ready),
    .host_aw_frame    (host_aw_frame),
    .host_aw_offset   (host_aw_offset),
    .host_aw_len      (host_aw_len),
    .host_aw_slot     (host_aw_slot),
    .host_w_valid     (host_w_valid),
    .host_w_ready     (host_w_ready),
    .host_w_data      (host_w_data),
    .host_w_strb      (host_w_strb),
    .host_w_last      (host_w_last),
    .replay_waiting   (replay_waiting),
    .replay_aw_valid  (replay_aw_valid),
    .replay_aw_ready  (replay_aw_ready),
    .replay_aw_frame  (replay_aw_frame),
    .replay_aw_offset (replay_aw_offset),
    .replay_aw_len    (replay_aw_len),
    .replay_aw_slot   (replay_aw_slot),
    .replay_w_valid   (replay_w_valid),
    .replay_w_ready   (replay_w_ready),
    .replay_w_data    (replay_w_data),
    .replay_w_strb    (replay_w_strb),
    .replay_w_last    (replay_w_last),
    .fill_aw_valid    (fill_aw_valid),
    .fill_aw_ready    (fill_aw_ready),
    .fill_aw_frame    (fill_aw_frame),
    .fill_w_valid     (fill_w_valid),
    .fill_w_ready     (fill_w_ready),
    .fill_w_data      (fill_w_data),
    .fill_w_last      (fill_w_last),
    .fill_b_valid     (fill_b_valid),
    .fill_b_resp      (fill_b_resp),
    .table_ar_valid   (table_ar_valid),
    .table_ar_ready   (table_ar_ready),
    .table_ar_beat    (table_ar_beat),
    .table_ar_len     (table_ar_len),
    .table_r_valid    (table_r_valid),
    .table_r_ready    (table_r_ready),
    .table_r_data     (table_r_data),
    .table_r_resp     (table_r_resp),
    .table_aw_valid   (table_aw_valid),
    .table_aw_ready   (table_aw_ready),
    .table_aw_beat    (table_aw_beat),
    .table_aw_len     (table_aw_len),
    .table_w_valid    (table_w_valid),
    .table_w_ready    (table_w_ready),
    .table_w_data     (table_w_data),
    .table_w_strb     (table_w_strb),
    .table_w_last     (table_w_last),
    .table_b_valid    (table_b_valid),
    .table_b_resp     (table_b_resp),
    .write_done_valid (write_done_valid),
    .write_done_slot  (write_done_slot),
    .write_done_error (write_done_error),
    .event_read_error (host_read_error),
    .event_write_error(host_write_error)
  );

  // engines
  logic         fetch_cmd_valid;
  logic         fetch_cmd_ready;
  logic [27:0]  fetch_cmd_page;
  logic         fetch_rd_valid;
  logic         fetch_rd_ready;
  logic [255:0] fetch_rd_data;
  logic         fetch_rd_last;
  logic         fetch_cpl_valid;
  logic         fetch_cpl_ready;
  logic [3:0]   fetch_cpl_status;
  logic [31:0]  fetch_cpl_crc;
  logic         fetch_crc_error;
  logic         fetch_flash_error;
  logic         fetch_dram_error;
  logic         wb_cmd_valid;
  logic         wb_cmd_ready;
  logic [27:0]  wb_cmd_page;
  logic [31:0]  wb_cmd_crc;
  logic         wb_wr_valid;
  logic         wb_wr_ready;
  logic [255:0] wb_wr_data;
  logic         wb_wr_last;
  logic         wb_cpl_valid;
  logic         wb_cpl_ready;
  logic [3:0]   wb_cpl_status;
  logic         wb_flash_error;
  logic         wb_dram_error;
  logic         fetch_table_request;
  logic [10:0]  fetch_table_frame;
  logic         fetch_table_record;
  logic [19:0]  fetch_table_tag;
  logic         fetch_table_done;
  logic         wb_table_request;
  logic [10:0]  wb_table_frame;
  logic         wb_table_done;
  logic         table_error;

  pte_fetch_engine u_fetch_engine (
    .clk               (clk),
    .reset             (reset),
    .start_valid       (fetch_start_valid),
    .start_ready       (fetch_start_ready),
    .start_entry       (fetch_start_entry),
    .start_page        (fetch_start_page),
    .start_frame       (fetch_start_frame),
    .cmd_valid         (fetch_cmd_valid),
    .cmd_ready         (fetch_cmd_ready),
    .cmd_page          (fetch_cmd_page),
    .rd_valid          (fetch_rd_valid),
    .rd_ready          (fetch_rd_ready),
    .rd_data           (fetch_rd_data),
    .rd_last           (fetch_rd_last),
    .cpl_valid         (fetch_cpl_valid),
    .cpl_ready         (fetch_cpl_ready),
    .cpl_status        (fetch_cpl_status),
    .cpl_crc           (fetch_cpl_crc),
    .fill_aw_valid     (fill_aw_valid),
    .fill_aw_ready     (fill_aw_ready),
    .fill_aw_frame     (fill_aw_frame),
    .fill_w_valid      (fill_w_valid),
    .fill_w_ready      (fill_w_ready),
    .fill_w_data       (fill_w_data),
    .fill_w_last       (fill_w_last),
    .fill_b_valid      (fill_b_valid),
    .fill_b_resp       (fill_b_resp),
    .table_request     (fetch_table_request),
    .table_frame       (fetch_table_frame),
    .table_record      (fetch_table_record),
    .table_tag         (fetch_table_tag),
    .table_done        (fetch_table_done),
    .table_error       (table_error),
    .done_valid        (fetch_done_valid),
    .done_entry        (fetch_done_entry),
    .done_error        (fetch_done_error),
    .event_crc_error   (fetch_crc_error),
    .event_flash_error (fetch_flash_error),
    .event_dram_error  (fetch_dram_error)
  );

  pte_wb_engine u_wb_engine (
    .clk               (clk),
    .reset             (reset),
    .start_valid       (wb_start_valid),
    .start_ready       (wb_start_ready),
    .start_entry       (wb_start_entry),
    .start_page        (wb_start_page),
    .start_frame       (wb_start_frame),
    .ar_valid          (wb_ar_valid),
    .ar_ready          (wb_ar_ready),
    .ar_frame          (wb_ar_frame),
    .r_valid           (wb_r_valid),
    .r_ready           (wb_r_ready),
    .r_data            (wb_r_data),
    .r_resp            (wb_r_resp),
    .r_last            (wb_r_last),
    .cmd_valid         (wb_cmd_valid),
    .cmd_ready         (wb_cmd_ready),
    .cmd_page          (wb_cmd_page),
    .cmd_crc           (wb_cmd_crc),
    .wr_valid          (wb_wr_valid),
    .wr_ready          (wb_wr_ready),
    .wr_data           (wb_wr_data),
    .wr_last           (wb_wr_last),
    .cpl_valid         (wb_cpl_valid),
    .cpl_ready         (wb_cpl_ready),
    .cpl_status        (wb_cpl_status),
    .table_request     (wb_table_request),
    .table_frame       (wb_table_frame),
    .table_done        (wb_table_done),
    .table_error       (table_error),
    .done_valid        (wb_done_valid),
    .done_entry        (wb_done_entry),
    .done_error        (wb_done_error),
    .event_flash_error (wb_flash_error),
    .event_dram_error  (wb_dram_error)
  );

  pte_flash_if u_flash_if (
    .clk              (clk),
    .reset            (reset),
    .port_enable      (core_reset_n),
    .fl_cmd_valid     (fl_cmd_valid),
    .fl_cmd_ready     (fl_cmd_ready),
    .fl_cmd_data      (fl_cmd_data),
    .fl_wr_valid      (fl_wr_valid),
    .fl_wr_ready      (fl_wr_ready),
    .fl_wr_data       (fl_wr_data),
    .fl_wr_last       (fl_wr_last),
    .fl_rd_valid      (fl_rd_valid),
    .fl_rd_ready      (fl_rd_ready),
    .fl_rd_data       (fl_rd_data),
    .fl_rd_last       (fl_rd_last),
    .fl_cpl_valid     (fl_cpl_valid),
    .fl_cpl_ready     (fl_cpl_ready),
    .fl_cpl_data      (fl_cpl_data),
    .fetch_cmd_valid  (fetch_cmd_valid),
    .fetch_cmd_ready  (fetch_cmd_ready),
    .fetch_cmd_page   (fetch_cmd_page),
    .fetch_rd_valid   (fetch_rd_valid),
    .fetch_rd_ready   (fetch_rd_ready),
    .fetch_rd_data    (fetch_rd_data),
    .fetch_rd_last    (fetch_rd_last),
    .fetch_cpl_valid  (fetch_cpl_valid),
    .fetch_cpl_ready  (fetch_cpl_ready),
    .fetch_cpl_status (fetch_cpl_status),
    .fetch_cpl_crc    (fetch_cpl_crc),
    .wb_cmd_valid     (wb_cmd_valid),
    .wb_cmd_ready     (wb_cmd_ready),
    .wb_cmd_page      (wb_cmd_page),
    .wb_cmd_crc       (wb_cmd_crc),
    .wb_wr_valid      (wb_wr_valid),
    .wb_wr_ready      (wb_wr_ready),
    .wb_wr_data       (wb_wr_data),
    .wb_wr_last       (wb_wr_last),
    .wb_cpl_valid     (wb_cpl_valid),
    .wb_cpl_ready     (wb_cpl_ready),
    .wb_cpl_status    (wb_cpl_status)
  );

  // frame table
  logic init_pulse;
  logic init_restore;
  logic init_failed;

  pte_frame_table u_frame_table (
    .clk           (clk),
    .reset         (reset),
    .sweep_done    (sweep_done),
    .init_valid    (init_pulse),
    .init_restore  (init_restore),
    .ready         (table_ready),
    .init_failed   (init_failed),
    .restore_write (restore_write),
    .restore_set   (restore_set),
    .restore_way   (restore_way),
    .restore_entry (restore_entry),
    .fetch_request (fetch_table_request),
    .fetch_frame   (fetch_table_frame),
    .fetch_record  (fetch_table_record),
    .fetch_tag     (fetch_table_tag),
    .fetch_done    (fetch_table_done),
    .wb_request    (wb_table_request),
    .wb_frame      (wb_table_frame),
    .wb_done       (wb_table_done),
    .clear_request (clear_start_valid),
    .clear_frame   (clear_start_frame),
    .clear_done    (clear_done),
    .done_error    (table_error),
    .ar_valid      (table_ar_valid),
    .ar_ready      (table_ar_ready),
    .ar_beat       (table_ar_beat),
    .ar_len        (table_ar_len),
    .r_valid       (table_r_valid),
    .r_ready       (table_r_ready),
    .r_data        (table_r_data),
    .r_resp        (table_r_resp),
    .aw_valid      (table_aw_valid),
    .aw_ready      (table_aw_ready),
    .aw_beat       (table_aw_beat),
    .aw_len        (table_aw_len),
    .w_valid       (table_w_valid),
    .w_ready       (table_w_ready),
    .w_data        (table_w_data),
    .w_strb        (table_w_strb),
    .w_last        (table_w_last),
    .b_valid       (table_b_valid),
    .b_resp        (table_b_resp)
  );

  // A writeback entry finishes in the engine, or in the frame table unit when it only
  // clears the table entry. The two never report in the same cycle, since the engine
  // reports a cycle after its own table write and table writes are three cycles apart.
  assign wb_finish_valid = wb_done_valid || clear_done;
  assign wb_finish_entry = clear_done ? clear_start_entry : wb_done_entry;
  assign wb_finish_error = clear_done ? table_error : wb_done_error;

  one_writeback_finish: assert property (@(posedge clk) disable iff (reset) !(wb_done_valid && clear_done));

  // Two sources can pulse one counter in the same cycle, so the second waits a cycle.
  logic flash_error_event;
  logic flash_error_pending;
  logic dram_read_event;
  logic dram_read_pending;
  logic dram_write_event;
  logic dram_write_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      flash_error_event <= 1'b0;
      flash_error_pending <= 1'b0;
      dram_read_event <= 1'b0;
      dram_read_pending <= 1'b0;
      dram_write_event <= 1'b0;
      dram_write_pending <= 1'b0;
    end else begin
      flash_error_event <= fetch_flash_error || wb_flash_error || flash_error_pending;
      flash_error_pending <= (fetch_flash_error && wb_flash_error)
                          || (flash_error_pending && (fetch_flash_error || wb_flash_error));
      dram_read_event <= host_read_error || wb_dram_error || dram_read_pending;
      dram_read_pending <= (host_read_error && wb_dram_error)
                        || (dram_read_pending && (host_read_error || wb_dram_error));
      dram_write_event <= host_write_error || fetch_dram_error || dram_write_pending;
      dram_write_pending <= (host_write_error && fetch_dram_error)
                         || (dram_write_pending && (host_write_error || fetch_dram_error));
    end
  end

  // registers
  logic prefetch_enable;

  pte_apb_regs #(.REVISION(1)) u_apb_regs (
    .apb_pclk               (apb_pclk),
    .apb_reset              (apb_reset),
    .apb_port_enable        (apb_reset_n),
    .core_in_reset_apb      (core_in_reset_apb),
    .apb_psel               (apb_psel),
    .apb_penable            (apb_penable),
    .apb_pwrite             (apb_pwrite),
    .apb_paddr              (apb_paddr),
    .apb_pwdata             (apb_pwdata),
    .apb_prdata             (apb_prdata),
    .apb_pready             (apb_pready),
    .apb_pslverr            (apb_pslverr),
    .irq                    (irq),
    .clk                    (clk),
    .reset                  (reset),
    .event_hit              (event_hit),
    .event_miss             (event_miss),
    .event_fetch_done       (fetch_done_valid && !fetch_done_error),
    .event_wb_done          (wb_done_valid && !wb_done_error),
    .event_crc_error        (fetch_crc_error),
    .event_flash_error      (flash_error_event),
    .event_dram_read_error  (dram_read_event),
    .event_dram_write_error (dram_write_event),
    .event_fetch_failed     ((fetch_done_valid && fetch_done_error) || wait_fetch_failed),
    .event_wb_failed        (wb_finish_valid && wb_finish_error),
    .status_ready           (table_ready),
    .status_init_failed     (init_failed),
    .mmt_used               (mmt_used),
    .failed_valid           (failed_valid),
    .failed_page            (failed_page),
    .failed_way             (failed_way),
    .dram_base              (dram_base),
    .release_pulse          (release_pulse),
    .init_pulse             (init_pulse),
    .init_restore           (init_restore),
    .prefetch_enable        (prefetch_enable)
  );

endmodule
