`timescale 1ns / 1ps

module sps_port_checker (
  input logic         clk,
  input logic         rst_n,
  input logic         dd_valid,
  input logic         dd_header,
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

  // CORE RESET IN EFFECT
  // rst_n reaches the core only after the register port has closed, at the
  // 4th reg_clk edge after rst_n falls at the latest, and the core reset is
  // then in effect by the 3rd clk edge after that. With reg_rst_n low as well
  // it is in effect at once. Until then the core may run on, so its outputs
  // are judged as out of reset, except that cand_valid may fall.
  int   port_edges = 0;          // reg_clk edges since rst_n fell
  logic port_reset_since = 1'b0; // reg_rst_n low since rst_n fell
  logic port_closed;
  int   closed_edges = 0;        // clk edges since the port closed
  logic core_held_late = 1'b0;
  logic core_held;               // core reset known to be in effect
  logic core_reached = 1'b0;

  always @(posedge reg_clk)
    if (rst_n !== 1'b1)
      port_edges = port_edges + 1;
    else
      port_edges = 0;

  // Both resets are low from time zero, which gives no edge.
  initial
    #0.001 port_reset_since = (rst_n !== 1'b1) && (reg_rst_n !== 1'b1);

  always @(negedge rst_n or posedge rst_n or negedge reg_rst_n)
    port_reset_since = (rst_n !== 1'b1) && (reg_rst_n !== 1'b1 || port_reset_since);

  assign port_closed = (rst_n !== 1'b1) && port_edges >= 4;

  always @(posedge clk)
    if (!port_closed) begin
      closed_edges <= 0;
      core_held_late <= 1'b0;
    end
    else if (closed_edges < 3) begin
      closed_edges <= closed_edges + 1;
      core_held_late <= (closed_edges == 2);
    end

  assign core_held = (rst_n !== 1'b1) && (port_reset_since || core_held_late);

  always @(negedge rst_n)
    core_reached = 1'b0;

  always @(posedge core_held)
    core_reached = 1'b1;

  // Outputs are judged only once a core reset is known to be in effect and
  // reg_rst_n has been low, because the start state may be random or all ones.
  logic port_reset_seen = 1'b0;
  logic armed = 1'b0;

  always @(posedge reg_clk or negedge reg_rst_n)
    if (reg_rst_n !== 1'b1)
      port_reset_seen <= 1'b1;

  always @(posedge clk)
    if (core_held && port_reset_seen)
      armed <= 1'b1;

  // CORE SIDE
  logic         held_before = 1'b0;
  logic         core_held_before = 1'b1;
  logic [127:0] data_before = '0;
  int           release_edges = -1;

  always @(posedge clk) begin
    if (armed) begin
      if (core_held && core_held_before) begin
        if (dd_ready !== 1'b0) begin
          error_count++;
          $error("dd_ready is %b in core reset", dd_ready);
        end
        if (cand_valid !== 1'b0) begin
          error_count++;
          $error("cand_valid is %b in core reset", cand_valid);
        end
      end

      if (!core_held && !core_held_before) begin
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
        if (held_before && cand_valid !== 1'b1 && rst_n === 1'b1) begin
          error_count++;
          $error("cand_valid fell while cand_ready was low");
        end
        if (held_before && cand_valid === 1'b1 && cand_data !== data_before) begin
          error_count++;
          $error("cand_data changed while cand_ready was low: %h, then %h", data_before, cand_data);
        end
      end
    end

    core_held_before <= core_held;
    held_before <= (!core_held && cand_valid === 1'b1 && cand_ready !== 1'b1);
    data_before <= cand_data;
  end

  // RECORDS AFTER A CORE RESET
  // The reset empties the output FIFO and closes nothing, and a record needs a
  // hit, so cand_valid stays low until a header and then a data beat have been
  // taken. A record offered before that was never written.
  logic header_since_reset = 1'b0;
  logic data_since_reset = 1'b0;

  always @(posedge clk) begin
    if (core_held) begin
      header_since_reset <= 1'b0;
      data_since_reset <= 1'b0;
    end
    else if (rst_n === 1'b1 && dd_valid === 1'b1 && dd_ready === 1'b1) begin
      if (dd_header === 1'b1)
        header_since_reset <= 1'b1;
      else if (header_since_reset)
        data_since_reset <= 1'b1;
    end

    if (armed && !core_held && !core_held_before && core_reached && !data_since_reset && cand_valid === 1'b1) begin
      error_count++;
      $error("cand_valid is high after a core reset before any row data was taken: %h", cand_data);
    end
  end

  // Both outputs leave flops whose reset asserts asynchronously, so they
  // must be low 1 ns after the clk edge that puts the core in reset.
  always @(posedge core_held) begin
    #1.0;
    if (armed && core_held) begin
      if (dd_ready !== 1'b0) begin
        error_count++;
        $error("dd_ready is %b 1 ns after the core reset took effect", dd_ready);
      end
      if (cand_valid !== 1'b0) begin
        error_count++;
        $error("cand_valid is %b 1 ns after the core reset took effect", cand_valid);
      end
    end
  end

  // A reset of the minimum length must reach the core before it ends.
  always @(posedge rst_n)
    if (armed && !core_reached) begin
      error_count++;
      $error("rst_n rose before the core reset took effect (%0d reg_clk edges, %0d clk edges with the port closed)",
             port_edges, closed_edges);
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

  // REGISTER PORT OUTPUT TIMING
  // reg_ack and reg_rdata leave reg_clk flops, so they may change only at a
  // rising edge of reg_clk, or at once when reg_rst_n asserts. A change at
  // any other time, rst_n's edges included, is an asynchronous path. While
  // rst_n is low, reg_ack may rise up to the 3rd reg_clk edge after its fall
  // and never later.
  realtime     reg_edge_time = -1.0;
  realtime     reg_reset_time = -1.0;
  logic        ack_seen = 1'b0;
  logic [31:0] rdata_seen = '0;

  always @(posedge reg_clk)
    reg_edge_time = $realtime;

  always @(negedge reg_rst_n)
    reg_reset_time = $realtime;

  always @(reg_ack or reg_rdata) begin
    if (armed && (reg_ack !== ack_seen || reg_rdata !== rdata_seen)
        && $realtime != reg_edge_time && $realtime != reg_reset_time) begin
      error_count++;
      $error("reg_ack or reg_rdata changed away from a reg_clk edge: reg_ack %b to %b, reg_rdata %h to %h (rst_n %b, reg_rst_n %b)",
             ack_seen, reg_ack, rdata_seen, reg_rdata, rst_n, reg_rst_n);
    end
    if (armed && reg_ack === 1'b1 && ack_seen !== 1'b1 && rst_n !== 1'b1 && port_edges > 3) begin
      error_count++;
      $error("reg_ack rose at reg_clk edge %0d after rst_n fell, later than the 3rd", port_edges);
    end
    ack_seen = reg_ack;
    rdata_seen = reg_rdata;
  end

  // REGISTER PORT HANDSHAKE
  // A core reset does not suspend the handshake, so only reg_rst_n does.
  logic        port_reset_before = 1'b1;
  logic        request_before = 1'b0;
  logic        ack_before = 1'b0;
  logic        acknowledged = 1'b0;
  logic        write_before = 1'b0;
  logic [5:0]  addr_before = '0;
  logic [31:0] wdata_before = '0;
  logic [31:0] rdata_before = '0;
  logic        port_in_reset;

  assign port_in_reset = (reg_rst_n !== 1'b1);

  always @(posedge reg_clk) begin
    if (armed) begin
      if (port_in_reset && reg_ack !== 1'b0) begin
        error_count++;
        $error("reg_ack is %b while reg_rst_n is asserted", reg_ack);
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
