// Four-state check that no control output of the block is unknown once reset has acted.
`timescale 1ns/1ps
module sps_known_tb;
  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          reg_clk = 1'b0;
  reg          reg_rst_n = 1'b0;
  reg          dd_valid = 1'b0;
  reg          dd_header = 1'b0;
  reg  [127:0] dd_data = 128'd0;
  reg          cand_ready = 1'b1;
  reg          reg_req = 1'b0;
  reg          reg_write = 1'b0;
  reg  [5:0]   reg_addr = 6'd0;
  reg  [31:0]  reg_wdata = 32'd0;
  wire         dd_ready;
  wire         cand_valid;
  wire [127:0] cand_data;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [16:0]  scan_out;

  integer      errors = 0;
  integer      checked = 0;
  integer      records = 0;
  integer      beat;
  reg          judging = 1'b0;

  always #3.846 clk = ~clk;
  always #10.0 reg_clk = ~reg_clk;

  sps_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .dd_valid   (dd_valid),
    .dd_header  (dd_header),
    .dd_data    (dd_data),
    .dd_ready   (dd_ready),
    .cand_valid (cand_valid),
    .cand_data  (cand_data),
    .cand_ready (cand_ready),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (17'd0),
    .scan_out   (scan_out)
  );

  // CONTROL OUTPUTS
  always @(posedge clk) begin
    if (judging) begin
      checked = checked + 1;
      if ($isunknown({dd_ready, cand_valid})) begin
        errors = errors + 1;
        $display("KNOWN FAIL at %0t: dd_ready %b cand_valid %b", $time, dd_ready, cand_valid);
      end
      if (cand_valid === 1'b1 && cand_ready === 1'b1)
        records = records + 1;
      if (cand_valid === 1'b1 && $isunknown(cand_data)) begin
        errors = errors + 1;
        $display("KNOWN FAIL at %0t: cand_data %h while valid", $time, cand_data);
      end
    end
  end

  always @(posedge reg_clk) begin
    if (judging) begin
      if ($isunknown({reg_ack, scan_out})) begin
        errors = errors + 1;
        $display("KNOWN FAIL at %0t: reg_ack %b scan_out %b", $time, reg_ack, scan_out);
      end
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
        errors = errors + 1;
        $display("KNOWN FAIL at %0t: reg_rdata %h while acknowledged", $time, reg_rdata);
      end
    end
  end

  // REGISTER ACCESS
  task register_access(input write, input [5:0] address, input [31:0] data);
    begin
      @(negedge reg_clk);
      reg_req = 1'b1;
      reg_write = write;
      reg_addr = address;
      reg_wdata = data;
      wait (reg_ack === 1'b1);
      @(negedge reg_clk);
      reg_req = 1'b0;
      wait (reg_ack === 1'b0);
    end
  endtask

  // SEQUENCE
  // Both resets at their minimum length, then one register write and read, one row and a
  // flush, with every control output judged from the first edge after the resets end.
  initial begin
    #100;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    @(posedge clk);
    judging = 1'b1;

    register_access(1'b1, 6'h03, 32'h20);
    register_access(1'b0, 6'h03, 32'h0);

    @(negedge clk);
    dd_valid = 1'b1;
    dd_header = 1'b1;
    dd_data = 128'd7;
    for (beat = 0; beat < 265; beat = beat + 1) begin
      @(posedge clk);
      while (dd_ready !== 1'b1)
        @(posedge clk);
      @(negedge clk);
      dd_header = 1'b0;
      dd_data = {8{16'd1000 + beat[15:0]}};
    end
    dd_valid = 1'b0;

    register_access(1'b1, 6'h01, 32'h1);
    repeat (600) @(posedge clk);

    if (checked < 1000) begin
      errors = errors + 1;
      $display("KNOWN FAIL: only %0d cycles were judged", checked);
    end
    if (records == 0) begin
      errors = errors + 1;
      $display("KNOWN FAIL: the row gave no record");
    end
    if (errors == 0)
      $display("KNOWN PASS: %0d core cycles and %0d records judged, no control output unknown", checked, records);
    else
      $display("KNOWN FAIL: %0d unknown outputs", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("KNOWN FAIL: time-out");
    $finish;
  end
endmodule
