// Scan shift check of the stitched netlist through every chain.
`timescale 1ns/1ps
module sps_scan_tb;
  localparam CHAINS = 17;
  localparam SHIFT_HALF_PERIOD = 20.0;   // 25 MHz shift clock on clk and reg_clk
  localparam MAX_CYCLES = 16384;
  localparam MIN_COMPARED = 64;          // bits that must match beyond a delay

  reg                clk = 1'b0;
  reg                reg_clk = 1'b0;
  reg  [CHAINS-1:0]  scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0]  scan_out;
  wire               dd_ready;
  wire               cand_valid;
  wire [127:0]       cand_data;
  wire               reg_ack;
  wire [31:0]        reg_rdata;

  reg  [CHAINS-1:0]  sent [0:MAX_CYCLES-1];
  reg  [CHAINS-1:0]  seen [0:MAX_CYCLES-1];
  integer            expected [0:CHAINS-1];
  reg  [63:0]        stream_state;
  integer            cycles;
  integer            seed;
  integer            failures = 0;

  always #SHIFT_HALF_PERIOD begin
    clk = ~clk;
    reg_clk = ~reg_clk;
  end

  // Both resets stay released, since test_mode routes the reset pins straight to the flops
  sps_top dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .dd_valid   (1'b0),
    .dd_header  (1'b0),
    .dd_data    (128'd0),
    .dd_ready   (dd_ready),
    .cand_valid (cand_valid),
    .cand_data  (cand_data),
    .cand_ready (1'b0),
    .reg_clk    (reg_clk),
    .reg_rst_n  (1'b1),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (6'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // STIMULUS
  function automatic [63:0] next_state(input [63:0] state);
    reg [63:0] value;
    begin
      value = state ^ (state << 13);
      value = value ^ (value >> 7);
      next_state = value ^ (value << 17);
    end
  endfunction

  // Delay at which scan_out[out_index] repeats scan_in[in_index], or -1
  function automatic integer find_delay(input integer out_index, input integer in_index, input bit invert);
    integer delay;
    integer cycle;
    bit     match;
    begin
      find_delay = -1;
      for (delay = 0; delay <= cycles - MIN_COMPARED && find_delay < 0; delay = delay + 1) begin
        match = 1'b1;
        for (cycle = delay; cycle < cycles && match; cycle = cycle + 1)
          match = seen[cycle][out_index] === (sent[cycle - delay][in_index] ^ invert);
        if (match)
          find_delay = delay;
      end
    end
  endfunction

  // CHAIN LENGTHS
  task automatic read_lengths(output integer longest);
    string  path;
    integer file;
    integer index;
    integer length;
    integer chain;
    begin
      longest = 0;
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        expected[chain] = -1;
      if (!$value$plusargs("lengths=%s", path)) begin
        $display("no chain lengths given (+lengths=FILE)");
        failures = failures + 1;
      end else begin
        file = $fopen(path, "r");
        if (file == 0) begin
          $display("cannot read chain lengths from %s", path);
          failures = failures + 1;
        end else begin
          while ($fscanf(file, "%d %d\n", index, length) == 2) begin
            if (index < 0 || index >= CHAINS || expected[index] >= 0 || length <= 0) begin
              $display("bad chain length entry: %0d %0d", index, length);
              failures = failures + 1;
            end else
              expected[index] = length;
          end
          $fclose(file);
        end
      end
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (expected[chain] < 0) begin
          $display("chain %0d has no expected length", chain);
          failures = failures + 1;
        end else if (expected[chain] > longest)
          longest = expected[chain];
      end
    end
  endtask

  // SHIFT AND COMPARE
  initial begin
    integer longest;
    integer chain;
    integer cycle;
    integer delay;
    integer unknown;
    integer source;
    integer other_delay;
    bit     invert;
    string  verdict;
    string  delay_text;
    string  note;

    read_lengths(longest);
    if (failures > 0) begin
      $error("chain lengths missing or unreadable");
      $display("SCAN FAIL");
      $finish;
    end

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    cycles = longest + 4 * MIN_COMPARED;
    void'($value$plusargs("cycles=%d", cycles));
    if (cycles < longest + MIN_COMPARED || cycles > MAX_CYCLES) begin
      $error("%0d cycles do not fit a chain of %0d flops", cycles, longest);
      $display("SCAN FAIL");
      $finish;
    end
    $display("shifting %0d cycles, seed %0d, longest chain %0d", cycles, seed, longest);

    // Samples are taken just ahead of each rising edge, so a chain of N flops shows at a delay of N
    stream_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'd0, seed};
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      seen[cycle] = scan_out;
      stream_state = next_state(stream_state);
      sent[cycle] = stream_state[40 +: CHAINS];
      scan_in = sent[cycle];
      @(negedge clk);
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      delay = find_delay(chain, chain, 1'b0);
      unknown = 0;
      // Icarus Verilog's $isunknown misreads one bit of a memory word, so both values are compared
      for (cycle = expected[chain]; cycle < cycles; cycle = cycle + 1)
        if (seen[cycle][chain] !== 1'b0 && seen[cycle][chain] !== 1'b1)
          unknown = unknown + 1;
      note = "";
      verdict = "FAIL";
      if (delay == expected[chain] && unknown == 0)
        verdict = "pass";

      // A chain that repeats no input is traced to the one it does repeat, if any
      if (delay < 0) begin
        for (source = 0; source < CHAINS && note == ""; source = source + 1)
          for (int polarity = 0; polarity < 2 && note == ""; polarity = polarity + 1) begin
            invert = polarity;
            if (source == chain && !invert)
              continue;
            other_delay = find_delay(chain, source, invert);
            if (other_delay >= 0)
              note = $sformatf("  (follows %sscan_in[%0d] at delay %0d)", invert ? "inverted " : "", source, other_delay);
          end
      end

      delay_text = "none";
      if (delay >= 0)
        delay_text.itoa(delay);
      $display("chain %2d  expected %5d  delay %5s  unknown %4d  %s%s", chain, expected[chain],
               delay_text, unknown, verdict, note);
      if (verdict != "pass")
        failures = failures + 1;
    end

    if (failures == 0)
      $display("SCAN PASS");
    else begin
      $error("%0d of %0d chains failed the shift", failures, CHAINS);
      $display("SCAN FAIL");
    end
    $finish;
  end
endmodule
