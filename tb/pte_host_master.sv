// Host AXI4 master of the pte testbench
`timescale 1ns/1ps

module pte_host_master
  import pte_model::*;
  import pte_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic         s_axi_awvalid,
  input  logic         s_axi_awready,
  output logic [7:0]   s_axi_awid,
  output logic [39:0]  s_axi_awaddr,
  output logic [7:0]   s_axi_awlen,
  output logic [2:0]   s_axi_awsize,
  output logic [1:0]   s_axi_awburst,

  output logic         s_axi_wvalid,
  input  logic         s_axi_wready,
  output logic [255:0] s_axi_wdata,
  output logic [31:0]  s_axi_wstrb,
  output logic         s_axi_wlast,

  input  logic         s_axi_bvalid,
  output logic         s_axi_bready,

  output logic         s_axi_arvalid,
  input  logic         s_axi_arready,
  output logic [7:0]   s_axi_arid,
  output logic [39:0]  s_axi_araddr,
  output logic [7:0]   s_axi_arlen,
  output logic [2:0]   s_axi_arsize,
  output logic [1:0]   s_axi_arburst,
  output logic [0:0]   s_axi_aruser,

  input  logic         s_axi_rvalid,
  output logic         s_axi_rready
);

  int w_index;

  function automatic bit aw_free();
    return !s_axi_awvalid || s_axi_awready;
  endfunction

  function automatic bit ar_free();
    return !s_axi_arvalid || s_axi_arready;
  endfunction

  task automatic step();
    bit load_aw;
    bit load_ar;
    bit aw_paired;
    bit ar_paired;
    load_aw = 0;
    load_ar = 0;
    aw_paired = 0;
    ar_paired = 0;

    // address channels
    if (aw_queue.size() > 0) aw_paired = aw_queue[0].paired;
    if (ar_queue.size() > 0) ar_paired = ar_queue[0].paired;
    if (aw_free() && aw_queue.size() > 0 && !aw_paired) load_aw = !chance(host_valid_gap_pct);
    if (ar_free() && ar_queue.size() > 0 && !ar_paired) load_ar = !chance(host_valid_gap_pct);
    if (aw_free() && ar_free() && aw_queue.size() > 0 && ar_queue.size() > 0 && aw_paired && ar_paired) begin
      load_aw = 1;
      load_ar = 1;
    end

    if (load_aw) begin
      host_request request;
      request = aw_queue.pop_front();
      s_axi_awvalid <= 1;
      s_axi_awid <= request.id;
      s_axi_awaddr <= request.address;
      s_axi_awlen <= request.len;
      s_axi_awsize <= request.size;
      s_axi_awburst <= request.burst;
    end else if (aw_free()) begin
      s_axi_awvalid <= 0;
    end

    if (load_ar) begin
      host_request request;
      request = ar_queue.pop_front();
      s_axi_arvalid <= 1;
      s_axi_arid <= request.id;
      s_axi_araddr <= request.address;
      s_axi_arlen <= request.len;
      s_axi_arsize <= request.size;
      s_axi_arburst <= request.burst;
      s_axi_aruser <= request.persistence;
    end else if (ar_free()) begin
      s_axi_arvalid <= 0;
    end

    // write data, in AW order
    if (!s_axi_wvalid || s_axi_wready) begin
      if (w_queue.size() > 0 && !chance(host_valid_gap_pct)) begin
        host_request request;
        request = w_queue[0];
        s_axi_wvalid <= 1;
        s_axi_wdata <= request.data[w_index];
        s_axi_wstrb <= request.strobe[w_index];
        s_axi_wlast <= (w_index == int'(request.len));
        if (w_index == int'(request.len)) begin
          void'(w_queue.pop_front());
          w_index = 0;
        end else begin
          w_index++;
        end
      end else begin
        s_axi_wvalid <= 0;
      end
    end

    // responses
    s_axi_rready <= chance(host_rready_pct);
    s_axi_bready <= chance(host_bready_pct);
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_awvalid <= 0;
      s_axi_wvalid <= 0;
      s_axi_arvalid <= 0;
      s_axi_bready <= 0;
      s_axi_rready <= 0;
      s_axi_awid <= 0;
      s_axi_awaddr <= 0;
      s_axi_awlen <= 0;
      s_axi_awsize <= 0;
      s_axi_awburst <= 0;
      s_axi_wdata <= 0;
      s_axi_wstrb <= 0;
      s_axi_wlast <= 0;
      s_axi_arid <= 0;
      s_axi_araddr <= 0;
      s_axi_arlen <= 0;
      s_axi_arsize <= 0;
      s_axi_arburst <= 0;
      s_axi_aruser <= 0;
      aw_queue.delete();
      w_queue.delete();
      ar_queue.delete();
      w_index = 0;
    end else begin
      step();
    end
  end

endmodule
