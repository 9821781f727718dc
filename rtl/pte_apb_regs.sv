// APB3 register file. ID, CTRL and IRQ_ENABLE live in the apb_pclk domain
// and answer in the access phase. Every other register lives in the clk
// domain and is reached by a four-phase request and acknowledge, each passed
// through a pte_sync, with the access held in registers that stay stable
// while it crosses. A core reset seen during an access ends it with PSLVERR.
// DRAM_BASE takes writes only until the first INIT with START after a core
// reset, so the frame table never moves under a table write in flight.
module pte_apb_regs #(
  parameter int REVISION = 1
) (
  // APB domain
  input  logic        apb_pclk,
  input  logic        apb_reset,
  input  logic        apb_port_enable,
  input  logic        core_in_reset_apb,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  // core domain
  input  logic        clk,
  input  logic        reset,
  input  logic        event_hit,
  input  logic        event_miss,
  input  logic        event_fetch_done,
  input  logic        event_wb_done,
  input  logic        event_crc_error,
  input  logic        event_flash_error,
  input  logic        event_dram_read_error,
  input  logic        event_dram_write_error,
  input  logic        event_fetch_failed,
  input  logic        event_wb_failed,
  input  logic        status_ready,
  input  logic        status_init_failed,
  input  logic [7:0]  mmt_used,
  input  logic        failed_valid,
  input  logic [27:0] failed_page,
  input  logic [2:0]  failed_way,
  output logic [19:0] dram_base,
  output logic        release_pulse,
  output logic        init_pulse,
  output logic        init_restore,
  output logic        prefetch_enable
);

  localparam logic [31:0] ID_VALUE = {24'h50_5445, 8'(REVISION)};

  // Word offsets
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_DRAM_BASE = 10'h002;
  localparam logic [9:0] WORD_STATUS = 10'h003;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h004;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h005;
  localparam logic [9:0] WORD_FAILED_PAGE = 10'h006;
  localparam logic [9:0] WORD_RELEASE = 10'h007;
  localparam logic [9:0] WORD_INIT = 10'h008;
  localparam logic [9:0] WORD_HIT_COUNT = 10'h010;
  localparam logic [9:0] WORD_DRAM_ERROR_COUNT = 10'h016;

  // Core register index {offset[6], offset[4:2]}
  localparam logic [3:0] INDEX_INIT = 4'h0;
  localparam logic [3:0] INDEX_DRAM_BASE = 4'h2;
  localparam logic [3:0] INDEX_STATUS = 4'h3;
  localparam logic [3:0] INDEX_IRQ_STATUS = 4'h4;
  localparam logic [3:0] INDEX_FAILED_PAGE = 4'h6;
  localparam logic [3:0] INDEX_RELEASE = 4'h7;
  localparam logic [3:0] INDEX_HIT_COUNT = 4'h8;
  localparam logic [3:0] INDEX_MISS_COUNT = 4'h9;
  localparam logic [3:0] INDEX_FETCH_COUNT = 4'hA;
  localparam logic [3:0] INDEX_WRITEBACK_COUNT = 4'hB;
  localparam logic [3:0] INDEX_CRC_ERROR_COUNT = 4'hC;
  localparam logic [3:0] INDEX_FLASH_ERROR_COUNT = 4'hD;
  localparam logic [3:0] INDEX_DRAM_ERROR_COUNT = 4'hE;

  // ------------------------------------------------------------------
  // APB domain
  // ------------------------------------------------------------------

  typedef enum logic {
    APB_IDLE,
    APB_CORE
  } apb_state_t;

  apb_state_t  apb_state_q;
  logic        request_q;
  logic [3:0]  hold_index_q;
  logic        hold_write_q;
  logic [31:0] hold_wdata_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        ctrl_prefetch_q;
  logic [4:0]  irq_enable_q;
  logic        irq_q;
  logic [1:0]  core_view_q;

  logic        acknowledge_apb;
  logic [4:0]  irq_status_apb;
  logic [31:0] core_read_data;

  logic [9:0]  word;
  logic        access_start;
  logic        word_core;
  logic        word_apb;
  logic [31:0] apb_read_value;

  // Decode
  assign word = apb_paddr[11:2];
  assign access_start = apb_psel && apb_state_q == APB_IDLE && !(apb_penable && pready_q);
  assign word_apb = word == WORD_ID || word == WORD_CTRL || word == WORD_IRQ_ENABLE;
  assign word_core = word == WORD_DRAM_BASE
                  || word == WORD_STATUS
                  || word == WORD_IRQ_STATUS
                  || word == WORD_FAILED_PAGE
                  || word == WORD_RELEASE
                  || word == WORD_INIT
                  || (word >= WORD_HIT_COUNT && word <= WORD_DRAM_ERROR_COUNT);

  always_comb begin
    case (word)
      WORD_ID: apb_read_value = ID_VALUE;
      WORD_CTRL: apb_read_value = {31'h0, ctrl_prefetch_q};
      WORD_IRQ_ENABLE: apb_read_value = {27'h0, irq_enable_q};
      default: apb_read_value = 32'h0;
    endcase
  end

  // Access control

  // An access is taken when first seen in idle, which is its access phase if
  // its setup phase fell in an APB reset. A core access raises its request
  // only once the acknowledge of the one before has dropped, and after an
  // APB reset only once the core-in-reset synchronizer shows a real level
  // (core_view_q, two edges).
  always_ff @(posedge apb_pclk) begin
    if (apb_reset) begin
      apb_state_q <= APB_IDLE;
      request_q <= 1'b0;
      hold_index_q <= '0;
      hold_write_q <= 1'b0;
      hold_wdata_q <= '0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
      irq_enable_q <= '0;
      core_view_q <= '0;
    end else begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      core_view_q <= {core_view_q[0], 1'b1};

      case (apb_state_q)
        APB_IDLE: begin
          if (access_start && word_core) begin
            if (core_view_q[1] && !core_in_reset_apb) begin
              hold_index_q <= {apb_paddr[6], apb_paddr[4:2]};
              hold_write_q <= apb_pwrite;
              hold_wdata_q <= apb_pwdata;
              request_q <= !acknowledge_apb;
              apb_state_q <= APB_CORE;
            end else if (core_view_q[1]) begin
              pready_q <= 1'b1;
              pslverr_q <= 1'b1;
              prdata_q <= 32'h0;
            end
          end else if (access_start) begin
            pready_q <= 1'b1;
            pslverr_q <= !word_apb;
            prdata_q <= (apb_pwrite || !word_apb) ? 32'h0 : apb_read_value;
            if (apb_pwrite && word == WORD_IRQ_ENABLE) begin
              irq_enable_q <= apb_pwdata[4:0];
            end
          end
        end

        APB_CORE: begin
          if (core_in_reset_apb) begin
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            prdata_q <= 32'h0;
            request_q <= 1'b0;
            apb_state_q <= APB_IDLE;
          end else if (request_q && acknowledge_apb) begin
            pready_q <= 1'b1;
            prdata_q <= hold_write_q ? 32'h0 : core_read_data;
            request_q <= 1'b0;
            apb_state_q <= APB_IDLE;
          end else if (!request_q && !acknowledge_apb) begin
            request_q <= 1'b1;
          end
        end
      endcase
    end
  end

  assign apb_pready = pready_q && apb_port_enable;
  assign apb_pslverr = pslverr_q && apb_port_enable;
  assign apb_prdata = prdata_q;

  // CTRL exists from revision 2, which adds prefetch
  generate
    if (REVISION >= 2) begin : g_ctrl
      always_ff @(posedge apb_pclk) begin
        if (apb_reset) begin
          ctrl_prefetch_q <= 1'b0;
        end else if (access_start && apb_pwrite && word == WORD_CTRL) begin
          ctrl_prefetch_q <= apb_pwdata[0];
        end
      end

      pte_sync u_prefetch_sync (
        .clk      (clk),
        .reset    (reset),
        .data_in  (ctrl_prefetch_q),
        .data_out (prefetch_enable)
      );
    end else begin : g_no_ctrl
      assign ctrl_prefetch_q = 1'b0;
      assign prefetch_enable = 1'b0;
    end
  endgenerate

  // Interrupt
  always_ff @(posedge apb_pclk) begin
    if (apb_reset) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(irq_status_apb & irq_enable_q);
    end
  end

  assign irq = irq_q && apb_port_enable;

  // ------------------------------------------------------------------
  // Core domain
  // ------------------------------------------------------------------

  logic        request_core;
  logic        acknowledge_q;
  logic [31:0] read_data_q;
  logic        core_access;
  logic        core_write;
  logic [31:0] core_read_value;

  logic [19:0] dram_base_q;
  logic        base_locked_q;
  logic [4:0]  irq_status_q;
  logic        release_pulse_q;
  logic        init_pulse_q;
  logic        init_restore_q;
  logic [4:0]  irq_set;
  logic [4:0]  irq_clear;

  logic event_hit_q;
  logic event_miss_q;
  logic event_fetch_done_q;
  logic event_wb_done_q;
  logic event_crc_error_q;
  logic event_flash_error_q;
  logic event_dram_read_error_q;
  logic event_dram_write_error_q;
  logic event_fetch_failed_q;
  logic event_wb_failed_q;

  logic [31:0] hit_count_q;
  logic [31:0] miss_count_q;
  logic [31:0] fetch_count_q;
  logic [31:0] writeback_count_q;
  logic [31:0] crc_error_count_q;
  logic [31:0] flash_error_count_q;
  logic [31:0] dram_error_count_q;

  pte_sync u_request_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (request_q),
    .data_out (request_core)
  );

  // Handshake
  assign core_access = request_core && !acknowledge_q;
  assign core_write = core_access && hold_write_q;

  always_comb begin
    case (hold_index_q)
      INDEX_DRAM_BASE: core_read_value = {dram_base_q, 12'h0};
      INDEX_STATUS: core_read_value = {16'h0, mmt_used, 5'h0, status_init_failed, failed_valid, status_ready};
      INDEX_IRQ_STATUS: core_read_value = {27'h0, irq_status_q};
      INDEX_FAILED_PAGE: core_read_value = {failed_valid, failed_way, failed_page};
      INDEX_HIT_COUNT: core_read_value = hit_count_q;
      INDEX_MISS_COUNT: core_read_value = miss_count_q;
      INDEX_FETCH_COUNT: core_read_value = fetch_count_q;
      INDEX_WRITEBACK_COUNT: core_read_value = writeback_count_q;
      INDEX_CRC_ERROR_COUNT: core_read_value = crc_error_count_q;
      INDEX_FLASH_ERROR_COUNT: core_read_value = flash_error_count_q;
      INDEX_DRAM_ERROR_COUNT: core_read_value = dram_error_count_q;
      default: core_read_value = 32'h0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge_q <= 1'b0;
    end else if (core_access) begin
      acknowledge_q <= 1'b1;
    end else if (!request_core) begin
      acknowledge_q <= 1'b0;
    end
  end

  // read_data_q has no reset. A core reset that follows the acknowledge can
  // reach the APB side after it, and the read must then still return the
  // value that the core read.
  always_ff @(posedge clk) begin
    if (core_access && !hold_write_q) begin
      read_data_q <= core_read_value;
    end
  end

  assign core_read_data = read_data_q;

  // Writable core registers
  assign irq_set = {event_crc_error_q, event_dram_read_error_q, event_dram_write_error_q, event_fetch_failed_q, event_wb_failed_q};
  assign irq_clear = (core_write && hold_index_q == INDEX_IRQ_STATUS) ? hold_wdata_q[4:0] : 5'h0;

  always_ff @(posedge clk) begin
    if (reset) begin
      dram_base_q <= '0;
      base_locked_q <= 1'b0;
      irq_status_q <= '0;
      release_pulse_q <= 1'b0;
      init_pulse_q <= 1'b0;
      init_restore_q <= 1'b0;
    end else begin
      if (core_write && hold_index_q == INDEX_DRAM_BASE && !base_locked_q) begin
        dram_base_q <= hold_wdata_q[31:12];
      end
      if (core_write && hold_index_q == INDEX_INIT && hold_wdata_q[0]) begin
        base_locked_q <= 1'b1;
      end
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_set;
      // A release names its page, so a write repeated after an abandoned handshake is ignored.
      release_pulse_q <= core_write && hold_index_q == INDEX_RELEASE && hold_wdata_q[31] && failed_valid
                      && hold_wdata_q[27:0] == failed_page;
      init_pulse_q <= core_write && hold_index_q == INDEX_INIT && hold_wdata_q[0];
      if (core_write && hold_index_q == INDEX_INIT) begin
        init_restore_q <= hold_wdata_q[1];
      end
    end
  end

  assign dram_base = dram_base_q;
  assign release_pulse = release_pulse_q;
  assign init_pulse = init_pulse_q;
  assign init_restore = init_restore_q;

  // Event counters
  always_ff @(posedge clk) begin
    if (reset) begin
      event_hit_q <= 1'b0;
      event_miss_q <= 1'b0;
      event_fetch_done_q <= 1'b0;
      event_wb_done_q <= 1'b0;
      event_crc_error_q <= 1'b0;
      event_flash_error_q <= 1'b0;
      event_dram_read_error_q <= 1'b0;
      event_dram_write_error_q <= 1'b0;
      event_fetch_failed_q <= 1'b0;
      event_wb_failed_q <= 1'b0;
    end else begin
      event_hit_q <= event_hit;
      event_miss_q <= event_miss;
      event_fetch_done_q <= event_fetch_done;
      event_wb_done_q <= event_wb_done;
      event_crc_error_q <= event_crc_error;
      event_flash_error_q <= event_flash_error;
      event_dram_read_error_q <= event_dram_read_error;
      event_dram_write_error_q <= event_dram_write_error;
      event_fetch_failed_q <= event_fetch_failed;
      event_wb_failed_q <= event_wb_failed;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hit_count_q <= '0;
      miss_count_q <= '0;
      fetch_count_q <= '0;
      writeback_count_q <= '0;
      crc_error_count_q <= '0;
      flash_error_count_q <= '0;
      dram_error_count_q <= '0;
    end else begin
      hit_count_q <= hit_count_q + 32'(event_hit_q);
      miss_count_q <= miss_count_q + 32'(event_miss_q);
      fetch_count_q <= fetch_count_q + 32'(event_fetch_done_q);
      writeback_count_q <= writeback_count_q + 32'(event_wb_done_q);
      crc_error_count_q <= crc_error_count_q + 32'(event_crc_error_q);
      flash_error_count_q <= flash_error_count_q + 32'(event_flash_error_q);
      dram_error_count_q <= dram_error_count_q + 32'(event_dram_read_error_q) + 32'(event_dram_write_error_q);
    end
  end

  // Core to APB synchronizers
  pte_sync u_acknowledge_sync (
    .clk      (apb_pclk),
    .reset    (apb_reset),
    .data_in  (acknowledge_q),
    .data_out (acknowledge_apb)
  );

  pte_sync u_irq_sync [4:0] (
    .clk      (apb_pclk),
    .reset    (apb_reset),
    .data_in  (irq_status_q),
    .data_out (irq_status_apb)
  );

endmodule
