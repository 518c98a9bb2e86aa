`timescale 1ns / 1ps

module sps_port_checker (
  input logic         clk,
  input logic         rst_n,
  input logic         dd_valid,
  input logic         dd_ready,
  input logic         cand_valid,
  input logic         cand_ready,
  input logic [127:0] cand_data,
  input logic         reg_clk,
  input logic         reg_rst_n,
  input logic         reg_req,
  input logic         reg_write,
  input logic [5:0]   reg_addr,
  input logic [31:0]  reg_wdata,
  input logic         reg_ack,
  input logic [31:0]  reg_rdata
);

  int error_count = 0;

  // Outputs are judged only once both resets have been seen low across two
  // edges of each clock, because the start state may be random or all ones.
  int core_reset_edges = 0;
  int reg_reset_edges = 0;
  logic armed = 1'b0;

  always @(posedge clk)
    if (rst_n !== 1'b1 && reg_rst_n !== 1'b1 && core_reset_edges < 2)
      core_reset_edges <= core_reset_edges + 1;

  always @(posedge reg_clk)
    if (rst_n !== 1'b1 && reg_rst_n !== 1'b1 && reg_reset_edges < 2)
      reg_reset_edges <= reg_reset_edges + 1;

  always @(posedge clk)
    if (core_reset_edges >= 2 && reg_reset_edges >= 2)
      armed <= 1'b1;

  // CORE SIDE
  logic         core_reset_before = 1'b1;
  logic         held_before = 1'b0;
  logic [127:0] data_before = '0;
  int           release_edges = -1;

  always @(posedge clk) begin
    if (armed) begin
      if (rst_n !== 1'b1 && core_reset_before) begin
        if (dd_ready !== 1'b0) begin
          error_count++;
          $error("dd_ready is %b in core reset", dd_ready);
        end
        if (cand_valid !== 1'b0) begin
          error_count++;
          $error("cand_valid is %b in core reset", cand_valid);
        end
      end

      if (rst_n === 1'b1 && !core_reset_before) begin
        if (dd_ready !== 1'b0 && dd_ready !== 1'b1) begin
          error_count++;
          $error("dd_ready is %b out of reset", dd_ready);
        end
        if (cand_valid !== 1'b0 && cand_valid !== 1'b1) begin
          error_count++;
          $error("cand_valid is %b out of reset", cand_valid);
        end
        if (cand_valid === 1'b1 && $isunknown(cand_data)) begin
          error_count++;
          $error("cand_data has unknown bits while cand_valid: %h", cand_data);
        end
        if (held_before && cand_valid !== 1'b1) begin
          error_count++;
          $error("cand_valid fell while cand_ready was low");
        end
        if (held_before && cand_valid === 1'b1 && cand_data !== data_before) begin
          error_count++;
          $error("cand_data changed while cand_ready was low: %h, then %h", data_before, cand_data);
        end
      end
    end

    core_reset_before <= (rst_n !== 1'b1);
    held_before <= (rst_n === 1'b1 && cand_valid === 1'b1 && cand_ready !== 1'b1);
    data_before <= cand_data;
  end

  // Both outputs leave flops whose reset asserts asynchronously, so they
  // must be low 1 ns after rst_n falls, before any clk edge can act.
  always @(negedge rst_n) begin
    #1.0;
    if (armed && rst_n === 1'b0) begin
      if (dd_ready !== 1'b0) begin
        error_count++;
        $error("dd_ready is %b 1 ns after rst_n fell", dd_ready);
      end
      if (cand_valid !== 1'b0) begin
        error_count++;
        $error("cand_valid is %b 1 ns after rst_n fell", cand_valid);
      end
    end
  end

  // dd_ready must rise within 4 cycles of the synchronized release, and the
  // reset synchronizer takes 2 edges, so it is sampled high by the 7th edge
  // after rst_n rises.
  always @(posedge clk) begin
    if (rst_n !== 1'b1)
      release_edges <= 0;
    else if (release_edges >= 0) begin
      if (dd_ready === 1'b1)
        release_edges <= -1;
      else if (release_edges >= 6) begin
        if (armed) begin
          error_count++;
          $error("dd_ready still low at the 7th clk edge after rst_n was released");
        end
        release_edges <= -1;
      end
      else
        release_edges <= release_edges + 1;
    end
  end

  // REGISTER PORT
  logic        port_reset_before = 1'b1;
  logic        request_before = 1'b0;
  logic        ack_before = 1'b0;
  logic        acknowledged = 1'b0;
  logic        write_before = 1'b0;
  logic [5:0]  addr_before = '0;
  logic [31:0] wdata_before = '0;
  logic [31:0] rdata_before = '0;
  logic        port_in_reset;

  assign port_in_reset = (rst_n !== 1'b1) || (reg_rst_n !== 1'b1);

  always @(posedge reg_clk) begin
    if (armed) begin
      if (port_in_reset && port_reset_before && reg_ack !== 1'b0) begin
        error_count++;
        $error("reg_ack is %b while a reset is asserted (rst_n %b, reg_rst_n %b)", reg_ack, rst_n, reg_rst_n);
      end

      if (!port_in_reset && !port_reset_before) begin
        if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
          error_count++;
          $error("reg_ack is %b", reg_ack);
        end
        if (reg_ack === 1'b1 && !ack_before) begin
          if (!request_before) begin
            error_count++;
            $error("reg_ack rose with no request");
          end
          if (acknowledged) begin
            error_count++;
            $error("reg_ack rose twice for one request");
          end
        end
        if (reg_ack === 1'b0 && ack_before && request_before) begin
          error_count++;
          $error("reg_ack fell while reg_req was still high");
        end
        if (reg_ack === 1'b1 && ack_before && reg_rdata !== rdata_before) begin
          error_count++;
          $error("reg_rdata changed while reg_ack was high: %h, then %h", rdata_before, reg_rdata);
        end
        if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
          error_count++;
          $error("reg_rdata has unknown bits while reg_ack: %h", reg_rdata);
        end
        if (request_before && reg_req === 1'b1
            && (reg_write !== write_before || reg_addr !== addr_before
                || (reg_write === 1'b1 && reg_wdata !== wdata_before))) begin
          error_count++;
          $error("host changed reg_write, reg_addr or reg_wdata while reg_req was high");
        end
      end
    end

    if (reg_ack === 1'b1 && !ack_before && !port_in_reset)
      acknowledged <= 1'b1;
    else if (reg_req !== 1'b1)
      acknowledged <= 1'b0;

    port_reset_before <= port_in_reset;
    request_before <= (reg_req === 1'b1);
    ack_before <= (reg_ack === 1'b1);
    write_before <= reg_write;
    addr_before <= reg_addr;
    wdata_before <= reg_wdata;
    rdata_before <= reg_rdata;
  end

endmodule
