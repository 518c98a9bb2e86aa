`timescale 1ns / 1ps

// Delays come from the clock period plusarg.
/* verilator lint_off ZERODLY */

`define BENCH_ERROR(message) begin error_count++; $error message; end

module sps_tb;

  // REGISTER MAP
  localparam logic [5:0] ID       = 6'h00;
  localparam logic [5:0] CMD      = 6'h01;
  localparam logic [5:0] STATUS   = 6'h02;
  localparam logic [5:0] THRESH   = 6'h03;
  localparam logic [5:0] STEPS    = 6'h04;
  localparam logic [5:0] INIT_M   = 6'h05;
  localparam logic [5:0] INIT_D   = 6'h06;
  localparam logic [5:0] LINK     = 6'h07;
  localparam logic [5:0] STAT_SEL = 6'h08;
  localparam logic [5:0] STAT_M   = 6'h09;
  localparam logic [5:0] STAT_D   = 6'h0A;
  localparam logic [5:0] ROWS     = 6'h0B;
  localparam logic [5:0] HITS     = 6'h0C;
  localparam logic [5:0] DROPPED  = 6'h0D;
  localparam logic [5:0] UNSTORED = 6'h0E;
  localparam logic [5:0] RECORDS  = 6'h0F;
  localparam logic [5:0] ERRORS   = 6'h10;
  localparam logic [5:0] LABELS   = 6'h11;

  localparam int ROW_BEATS = 264;
  localparam int ROW_CYCLES_BAR = 332;

  // CLOCKS
  real clk_period = 7.692;
  real reg_period = 20.0;
  real core_reset_length = 120.0;   // minimum length of rst_n
  real port_reset_length = 40.0;    // minimum length of reg_rst_n
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 7.692;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The register clock starts 3.3 ns late so that its edges drift against
  // those of clk instead of meeting them at a fixed phase. It stops low while
  // reg_clock_on is clear.
  logic reg_clock_on = 1'b1;

  initial begin
    #3.3;
    forever begin
      #(reg_period / 2.0);
      if (reg_clock_on || reg_clk)
        reg_clk = ~reg_clk;
    end
  end

  int cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // DEVICE UNDER TEST
  logic         rst_n = 1'b0;
  logic         dd_valid = 1'b0;
  logic         dd_header = 1'b0;
  logic [127:0] dd_data = '0;
  wire          dd_ready;
  wire          cand_valid;
  wire  [127:0] cand_data;
  logic         cand_ready = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [5:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  wire  [16:0]  scan_out;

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
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  sps_port_checker checks (
    .clk        (clk),
    .rst_n      (rst_n),
    .dd_valid   (dd_valid),
    .dd_header  (dd_header),
    .dd_ready   (dd_ready),
    .cand_valid (cand_valid),
    .cand_ready (cand_ready),
    .cand_data  (cand_data),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  // SETTINGS AND RANDOM STREAMS
  int error_count = 0;
  int seed = 1;
  logic gaps_on = 1'b0;
  logic enforce_rate = 1'b0;
  string test_name = "";
  string case_name = "";
  string case_dir = "tests/cases";
  string part = "all";

  // A local generator, so that a seed gives the same stimulus in every simulator.
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  logic [31:0] gap_random = 32'h1;
  logic [31:0] cand_random = 32'h2;

  task automatic stage(input string name);
    $display("[%0.1f ns] %s", $realtime, name);
  endtask

  function automatic string register_name(input logic [5:0] address);
    case (address)
      ID:       return "ID";
      CMD:      return "CMD";
      STATUS:   return "STATUS";
      THRESH:   return "THRESH";
      STEPS:    return "STEPS";
      INIT_M:   return "INIT_M";
      INIT_D:   return "INIT_D";
      LINK:     return "LINK";
      STAT_SEL: return "STAT_SEL";
      STAT_M:   return "STAT_M";
      STAT_D:   return "STAT_D";
      ROWS:     return "ROWS";
      HITS:     return "HITS";
      DROPPED:  return "DROPPED";
      UNSTORED: return "UNSTORED";
      RECORDS:  return "RECORDS";
      ERRORS:   return "ERRORS";
      LABELS:   return "LABELS";
      default:  return "unmapped";
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input logic [5:0] address);
    case (address)
      ID:      return 32'h5350_5331;
      THRESH:  return 32'h0000_0030;
      STEPS:   return 32'h0000_0809;
      INIT_D:  return 32'h0000_0200;
      LINK:    return 32'h0002_0104;
      default: return 32'h0;
    endcase
  endfunction

  // Bits that a write stores in a read-write register, CMD aside.
  function automatic logic [31:0] write_mask(input logic [5:0] address);
    case (address)
      THRESH:   return 32'h0000_00FF;
      STEPS:    return 32'h0000_0F0F;
      INIT_M:   return 32'h7FFF_FFFF;
      INIT_D:   return 32'h7FFF_FFFF;
      LINK:     return 32'h0007_070F;
      STAT_SEL: return 32'h0000_0007;
      default:  return 32'h0;
    endcase
  endfunction

  function automatic string record_text(input logic [127:0] r);
    return $sformatf("beam %0d block %0d cause %0d dm %0d..%0d time %0d..%0d width %0d..%0d peak %h at dm %0d time %0d width %0d hits %0d",
                     r[127:122], r[121:114], r[113:112], r[109:98], r[97:86], r[85:75], r[74:64],
                     r[63:61], r[60:58], r[57:42], r[41:30], r[29:19], r[18:16], r[15:0]);
  endfunction

  // INPUT MONITOR
  int rows_taken = 0;
  int row_beats = 0;
  int first_header_cycle = -1;
  int last_beat_cycle = -1;
  int header_cycle = -1;
  int longest_row = 0;        // header to header, back-to-back rows only

  // A STALLS entry arms a window over beats first to last of the next row, over which
  // the input must stall for exactly the given number of cycles. The entry is kept in a next
  // copy until the header, because the runner reads it at the edge that takes the previous
  // row's last beat, which closes that row's own window.
  logic window_armed = 1'b0;
  logic window_open = 1'b0;
  int window_next_first = 0;
  int window_next_last = 0;
  int window_next_expected = 0;
  int window_first = 0;
  int window_last = 0;
  int window_expected = 0;
  int window_start = 0;
  int windows_checked = 0;
  int windows_skipped = 0;

  // A CYCLES entry gives the cycles from the next header to the one after it, when the
  // input is offered back to back and cand_ready stays high.
  logic row_armed = 1'b0;
  logic row_open = 1'b0;
  int row_next_expected = 0;
  int row_next_tolerance = 0;
  int row_expected = 0;
  int row_tolerance = 0;
  int row_start = 0;
  int rows_checked = 0;
  int rows_skipped = 0;

  task automatic check_row(input int counted);
    rows_checked++;
    $display("row %0d: %0d cycles from header to header, %0d from the cycle model", rows_taken, counted,
             row_expected);
    if (counted > row_expected + row_tolerance || counted < row_expected - row_tolerance)
      `BENCH_ERROR(("row %0d: %0d cycles from header to header, expected %0d within %0d",
                    rows_taken, counted, row_expected, row_tolerance))
  endtask

  task automatic check_window(input int stalls);
    windows_checked++;
    $display("row %0d, beats %0d to %0d: stall count %0d, %0d from the hit extractor's costs",
             rows_taken, window_first, window_last, stalls, window_expected);
    if (stalls != window_expected)
      `BENCH_ERROR(("row %0d, beats %0d to %0d: stall count %0d, expected %0d",
                    rows_taken, window_first, window_last, stalls, window_expected))
  endtask

  always @(posedge clk)
    if (rst_n === 1'b1 && dd_valid === 1'b1 && dd_ready === 1'b1) begin
      if (dd_header) begin
        if (row_open)
          check_row(cycle - row_start);
        row_open = row_armed;
        row_armed = 1'b0;
        row_start = cycle;
        row_expected = row_next_expected;
        row_tolerance = row_next_tolerance;
        rows_taken++;
        row_beats = 0;
        if (first_header_cycle < 0)
          first_header_cycle = cycle;
        if (rows_taken > 1 && cycle - header_cycle > longest_row)
          longest_row = cycle - header_cycle;
        header_cycle = cycle;
        if (window_open)
          `BENCH_ERROR(("row %0d ended before beat %0d of its stall window", rows_taken - 1, window_last))
        window_open = window_armed;
        window_armed = 1'b0;
        window_first = window_next_first;
        window_last = window_next_last;
        window_expected = window_next_expected;
      end
      else begin
        if (window_open && row_beats == window_first)
          window_start = cycle;
        if (window_open && row_beats == window_last) begin
          window_open = 1'b0;
          check_window(cycle - window_start - (window_last - window_first));
        end
        row_beats++;
      end
      last_beat_cycle = cycle;
    end

  // OUTPUT MONITOR
  logic [127:0] rec [0:16383];
  int record_total = 0;
  int record_index = 0;
  int record_limit = 0;
  logic case_active = 1'b0;
  int records_seen = 0;

  logic [127:0] captured [0:1023];
  int captured_count = 0;
  logic capture_on = 1'b0;

  // A record can still be sent while rst_n is low, until the core reset has
  // reached the core, and then belongs to the traffic before the reset.
  always @(posedge clk)
    if (checks.armed && !checks.core_held && cand_valid === 1'b1 && cand_ready === 1'b1) begin
      records_seen++;
      if (capture_on) begin
        if (captured_count < 1024)
          captured[captured_count] = cand_data;
        captured_count++;
      end
      if (case_active) begin
        if (record_index >= record_limit)
          `BENCH_ERROR(("record %0d arrived where the case expects none before entry %0d: %h (%s)",
                        record_index, record_limit, cand_data, record_text(cand_data)))
        else if (cand_data !== rec[record_index])
          `BENCH_ERROR(("record %0d: got %h, expected %h\n  got      %s\n  expected %s",
                        record_index, cand_data, rec[record_index],
                        record_text(cand_data), record_text(rec[record_index])))
        record_index++;
      end
    end

  // cand_ready modes: 0 always high, 1 random, 2 low, 3 mixed
  int cand_mode = 0;
  int pattern = 0;
  int pattern_left = 0;
  int pattern_step = 0;
  int run_left = 0;

  // The mixed mode steps through five patterns, each for a random number of
  // cycles: alternation every cycle, random levels, a long low stretch, two
  // cycles high and two low, and random levels held for 1 to 8 cycles.
  task automatic mixed_ready;
    if (pattern_left == 0) begin
      pattern = (pattern + 1) % 5;
      cand_random = next_random(cand_random);
      pattern_left = (pattern == 2) ? 64 + int'(cand_random[15:8]) : 32 + int'(cand_random[13:8]);
      pattern_step = int'(cand_random[16]);
      run_left = 0;
    end
    case (pattern)
      0: cand_ready = pattern_step[0];
      1: begin
        cand_random = next_random(cand_random);
        cand_ready = cand_random[0];
      end
      2: cand_ready = 1'b0;
      3: cand_ready = pattern_step[1];
      default: begin
        if (run_left == 0) begin
          cand_random = next_random(cand_random);
          cand_ready = cand_random[0];
          run_left = 1 + int'(cand_random[3:1]);
        end
        run_left--;
      end
    endcase
    pattern_step++;
    pattern_left--;
  endtask

  always @(negedge clk)
    case (cand_mode)
      0: cand_ready = 1'b1;
      1: begin
        cand_random = next_random(cand_random);
        cand_ready = cand_random[0];
      end
      3: mixed_ready();
      default: cand_ready = 1'b0;
    endcase

  // DEDISPERSER DRIVER
  // Inputs change on falling edges and outputs are sampled on rising ones.
  // A drive at the rising edge itself would race the design's flops, and
  // the two simulators resolve that race differently.
  logic dd_abort = 1'b0;
  int beat_timeout = 50000;
  int beat_serial = 0;
  int taken_serial = 0;

  // dd_valid falls after a taken beat unless another has been started.
  always @(negedge clk)
    if (taken_serial == beat_serial)
      dd_valid = 1'b0;

  task automatic send_beat(input logic header, input logic [127:0] data);
    int idle;
    int waited;
    logic done;

    if (gaps_on) begin
      gap_random = next_random(gap_random);
      idle = (gap_random[2:0] < 3'd2) ? 1 + int'(gap_random[4:3]) : 0;
      repeat (idle) @(posedge clk);
    end

    beat_serial++;
    @(negedge clk);

    // A reset that cuts the traffic leaves its own beat on the input.
    if (dd_abort)
      return;

    dd_valid = 1'b1;
    dd_header = header;
    dd_data = data;
    waited = 0;
    done = 1'b0;
    while (!done) begin
      @(posedge clk);
      waited++;
      if (dd_abort)
        done = 1'b1;
      else if (rst_n === 1'b1 && dd_ready === 1'b1) begin
        taken_serial = beat_serial;
        done = 1'b1;
      end
      else if (waited > beat_timeout) begin
        `BENCH_ERROR(("beat not taken within %0d clk cycles", beat_timeout))
        taken_serial = beat_serial;
        done = 1'b1;
      end
    end
  endtask

  // REGISTER HOST
  int reg_timeout = 1000;              // reg_clk cycles in each phase
  logic host_follows_reg_reset = 1'b1; // the host drops reg_req when reg_rst_n is asserted
  logic host_start_now = 1'b0;         // raise the next request at once, not at the next falling edge
  logic host_lock = 1'b0;
  real ack_time = 0.0;

  task automatic host_access(input logic write, input logic [5:0] address, input logic [31:0] data,
                             output logic [31:0] rdata, output logic acked);
    int waited;
    logic done;

    while (host_lock)
      @(posedge reg_clk);
    host_lock = 1'b1;
    acked = 1'b0;
    rdata = '0;
    if (!host_start_now)
      @(negedge reg_clk);
    host_start_now = 1'b0;

    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;

    // acknowledge
    waited = 0;
    done = 1'b0;
    while (!done) begin
      @(posedge reg_clk);
      waited++;
      if (host_follows_reg_reset && reg_rst_n !== 1'b1)
        done = 1'b1;
      else if (reg_ack === 1'b1) begin
        acked = 1'b1;
        rdata = reg_rdata;
        ack_time = $realtime;
        done = 1'b1;
      end
      else if (waited > reg_timeout) begin
        `BENCH_ERROR(("no reg_ack within %0d reg_clk cycles for a %s of %s (0x%h)",
                      reg_timeout, write ? "write" : "read", register_name(address), address))
        done = 1'b1;
      end
    end
    @(negedge reg_clk);
    reg_req = 1'b0;

    // acknowledge falls
    if (acked) begin
      waited = 0;
      done = 1'b0;
      while (!done) begin
        @(posedge reg_clk);
        waited++;
        if (reg_ack !== 1'b1)
          done = 1'b1;
        else if (waited > reg_timeout) begin
          `BENCH_ERROR(("reg_ack still high %0d reg_clk cycles after reg_req fell", reg_timeout))
          done = 1'b1;
        end
      end
    end

    host_lock = 1'b0;
  endtask

  task automatic host_write(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic acked;
    host_access(1'b1, address, data, unused, acked);
  endtask

  task automatic host_read(input logic [5:0] address, output logic [31:0] data);
    logic acked;
    host_access(1'b0, address, 32'h0, data, acked);
  endtask

  task automatic host_expect(input logic [5:0] address, input logic [31:0] expected, input string where);
    logic [31:0] value;
    logic acked;
    host_access(1'b0, address, 32'h0, value, acked);
    if (acked && value !== expected)
      `BENCH_ERROR(("%s: %s (0x%h) read %h, expected %h", where, register_name(address), address, value, expected))
  endtask

  // IDLE AND DRAIN
  int idle_timeout = 40000;   // clk cycles

  task automatic wait_idle_poll;
    logic [31:0] command;
    logic [31:0] status;
    int polls;
    logic done;

    polls = 0;
    done = 1'b0;
    while (!done) begin
      host_read(CMD, command);
      host_read(STATUS, status);
      polls++;
      if (command[0] === 1'b0 && status[1:0] === 2'b00)
        done = 1'b1;
      else if (polls > 2000) begin
        `BENCH_ERROR(("block not idle after %0d polls: CMD %h STATUS %h", polls, command, status))
        done = 1'b1;
      end
    end
  endtask

  task automatic wait_records(input int expected, input string where);
    int waited;
    waited = 0;
    while (record_index < expected && waited < idle_timeout) begin
      @(posedge clk);
      waited++;
    end
    if (record_index != expected)
      `BENCH_ERROR(("%s: %0d records received, expected %0d", where, record_index, expected))
  endtask

  // Waits until the output has been quiet for 32 cycles, which the output
  // FIFO cannot be while it holds a record and cand_ready toggles.
  task automatic drain_output;
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 32 && waited < idle_timeout) begin
      @(posedge clk);
      waited++;
      if (cand_valid === 1'b1)
        quiet = 0;
      else
        quiet++;
    end
    if (quiet < 32)
      `BENCH_ERROR(("output did not drain within %0d clk cycles", idle_timeout))
  endtask

  // CASE RUNNER
  localparam int STIM_DEPTH = 131072;
  logic [135:0] stim [0:STIM_DEPTH - 1];
  int reset_points [0:255];
  int reset_count = 0;
  int next_reset = 0;

  task automatic set_record_limit;
    if (next_reset < reset_count)
      record_limit = reset_points[next_reset];
    else
      record_limit = record_total;
  endtask

  // Records keep their old place until the core reset has taken effect.
  task automatic core_reset_op(input int index);
    realtime fall_time;
    #(clk_period / 4.0);
    rst_n = 1'b0;
    fall_time = $realtime;
    while (checks.core_held !== 1'b1 && $realtime - fall_time < core_reset_length)
      #0.5;
    if (record_index > index)
      `BENCH_ERROR(("%0d records arrived before a core reset that expects %0d", record_index, index))
    record_index = index;
    next_reset++;
    set_record_limit();
    if ($realtime - fall_time < core_reset_length)
      #(core_reset_length - ($realtime - fall_time));
    rst_n = 1'b1;
  endtask

  task automatic run_case(input string name);
    string stim_file;
    string rec_file;
    int position;
    int end_position;
    logic [7:0] op;
    logic [127:0] argument;
    logic finished;
    logic in_stats;
    int span;
    int row_cycles;

    stim_file = {case_dir, "/", name, ".stim"};
    rec_file = {case_dir, "/", name, ".rec"};
    stage({"case ", name});
    rows_taken = 0;
    first_header_cycle = -1;
    longest_row = 0;
    window_armed = 1'b0;
    window_open = 1'b0;
    windows_skipped = 0;
    windows_checked = 0;
    row_armed = 1'b0;
    row_open = 1'b0;
    rows_checked = 0;
    rows_skipped = 0;

    // Unfilled entries keep op EE, so a missing or empty file is seen.
    for (int i = 0; i < STIM_DEPTH; i++)
      stim[i] = {8'hEE, 128'h0};
    $readmemh(stim_file, stim);
    $readmemh(rec_file, rec);

    end_position = -1;
    reset_count = 0;
    for (int i = 0; i < STIM_DEPTH && end_position < 0; i++) begin
      if (stim[i][135:128] == 8'h0A && reset_count < 256) begin
        reset_points[reset_count] = stim[i][31:0];
        reset_count++;
      end
      if (stim[i][135:128] == 8'h00)
        end_position = i;
      if (stim[i][135:128] == 8'hEE)
        i = STIM_DEPTH;
    end
    if (end_position < 0) begin
      `BENCH_ERROR(("%s has no END entry or could not be read", stim_file))
      finish_run();
    end
    record_total = stim[end_position][31:0];
    next_reset = 0;
    record_index = 0;
    set_record_limit();
    case_active = 1'b1;

    position = 0;
    finished = 1'b0;
    in_stats = 1'b0;
    while (!finished) begin
      op = stim[position][135:128];
      argument = stim[position][127:0];
      if (op != 8'h07)
        in_stats = 1'b0;

      case (op)
        8'h00: begin
          wait_idle_poll();
          wait_records(record_total, "END");
          repeat (64) @(posedge clk);
          if (record_index != record_total)
            `BENCH_ERROR(("END: %0d records received, expected %0d", record_index, record_total))
          $display("%0d records compared, %0d rows taken, %0d rows timed, %0d stall windows checked",
                   record_index, rows_taken, rows_checked, windows_checked);
          if (windows_skipped > 0)
            $display("%0d stall windows not checked, because input gaps stall the rows too", windows_skipped);
          if (window_armed || window_open)
            `BENCH_ERROR(("END: a stall window was never completed"))
          if (rows_skipped > 0)
            $display("%0d row cycle counts not checked, because of the input gaps", rows_skipped);
          if (row_armed || row_open)
            `BENCH_ERROR(("END: a row's cycle count was never completed"))
          finished = 1'b1;
        end
        8'h01: send_beat(1'b1, argument);
        8'h02: send_beat(1'b0, argument);
        8'h03: host_write(argument[37:32], argument[31:0]);
        8'h04: host_expect(argument[37:32], argument[31:0], $sformatf("entry %0d READ", position));
        8'h05: host_write(CMD, 32'h1);
        8'h06: repeat (argument[31:0]) @(posedge clk);
        8'h07: begin
          if (!in_stats)
            wait_idle_poll();
          in_stats = 1'b1;
          host_write(STAT_SEL, {29'h0, argument[98:96]});
          host_expect(STAT_M, argument[63:32], $sformatf("entry %0d STATS width %0d", position, argument[98:96]));
          host_expect(STAT_D, argument[31:0], $sformatf("entry %0d STATS width %0d", position, argument[98:96]));
        end
        8'h08: cand_mode = int'(argument[1:0]);
        8'h09: begin
          wait_idle_poll();
          wait_records(argument[31:0], $sformatf("entry %0d WAIT_IDLE", position));
        end
        8'h0A: core_reset_op(argument[31:0]);
        8'h0B: begin
          if (gaps_on)
            windows_skipped++;
          else begin
            window_armed = 1'b1;
            window_next_first = int'(argument[15:0]);
            window_next_last = int'(argument[31:16]);
            window_next_expected = int'(argument[63:32]);
          end
        end
        8'h0C: begin
          if (gaps_on)
            rows_skipped++;
          else begin
            row_armed = 1'b1;
            row_next_expected = int'(argument[31:0]);
            row_next_tolerance = int'(argument[47:32]);
          end
        end
        default: begin
          `BENCH_ERROR(("entry %0d of %s has unknown op %h", position, stim_file, op))
          finished = 1'b1;
        end
      endcase
      position++;
    end
    case_active = 1'b0;

    // THROUGHPUT
    if (name == "workload") begin
      if (rows_taken == 0 || first_header_cycle < 0)
        `BENCH_ERROR(("workload took no rows"))
      else begin
        span = last_beat_cycle - first_header_cycle + 1;
        row_cycles = (span + rows_taken - 1) / rows_taken;
        $display("row_cycles %0d over %0d rows in %0d cycles, bar %0d, longest row %0d cycles",
                 row_cycles, rows_taken, span, ROW_CYCLES_BAR, longest_row);
        if (!gaps_on)
          $display("FIGURE row_cycles %0d", row_cycles);
        if (enforce_rate && row_cycles > ROW_CYCLES_BAR)
          `BENCH_ERROR(("row_cycles %0d is above the bar of %0d", row_cycles, ROW_CYCLES_BAR))
      end
    end
  endtask

  // OWN STIMULUS
  function automatic logic [127:0] header_word(input int beam, input int dm, input int block);
    logic [127:0] word;
    word = '0;
    word[5:0] = beam[5:0];
    word[17:6] = dm[11:0];
    word[33:18] = block[15:0];
    return word;
  endfunction

  // A zero baseline with one spike and one four-sample burst per row. Both
  // move by more than the widest boxcar from one DM trial to the next, so
  // with the reset settings each gives its own cluster, closed by age.
  function automatic logic [127:0] row_beat(input int dm, input int beat);
    logic [127:0] word;
    int t;
    int spike;
    int burst;
    word = '0;
    spike = 100 + (dm * 150) % 800;
    burst = 1100 + (dm * 170) % 800;
    for (int lane = 0; lane < 8; lane++) begin
      t = 8 * beat + lane - 64;
      if (t == spike)
        word[16 * lane +: 16] = 16'd3000;
      else if (t >= burst && t < burst + 4)
        word[16 * lane +: 16] = 16'd800;
    end
    return word;
  endfunction

  task automatic send_row(input int beam, input int dm, input int block);
    send_beat(1'b1, header_word(beam, dm, block));
    for (int beat = 0; beat < ROW_BEATS && !dd_abort; beat++)
      send_beat(1'b0, row_beat(dm, beat));
  endtask

  // REGISTERS TEST
  logic [31:0] expected_register [0:63];

  task automatic expect_all(input string where);
    for (int address = 0; address < 64; address++)
      host_expect(address[5:0], expected_register[address], where);
  endtask

  task automatic test_registers;
    logic [31:0] patterns [0:3];
    logic [5:0] rw [0:5];
    logic [31:0] value;
    int polls;

    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h0000_0000;
    patterns[2] = 32'hA5A5_A5A5;
    patterns[3] = 32'h5A5A_5A5A;
    rw[0] = THRESH;
    rw[1] = STEPS;
    rw[2] = INIT_M;
    rw[3] = INIT_D;
    rw[4] = LINK;
    rw[5] = STAT_SEL;

    stage("reset values");
    for (int address = 0; address < 64; address++)
      expected_register[address] = reset_value(address[5:0]);
    expect_all("reset value");

    stage("write and read back");
    for (int r = 0; r < 6; r++)
      for (int p = 0; p < 4; p++) begin
        host_write(rw[r], patterns[p]);
        host_expect(rw[r], patterns[p] & write_mask(rw[r]), $sformatf("read back of %h", patterns[p]));
      end

    stage("distinct values");
    expected_register[THRESH] = 32'h0000_0096;
    expected_register[STEPS] = 32'h0000_0C03;
    expected_register[INIT_M] = 32'h1234_5678;
    expected_register[INIT_D] = 32'h0765_4321;
    expected_register[LINK] = 32'h0003_0609;
    expected_register[STAT_SEL] = 32'h0000_0005;
    for (int r = 0; r < 6; r++)
      host_write(rw[r], expected_register[rw[r]]);
    expect_all("distinct values");

    stage("writes to read-only and unmapped addresses");
    for (int address = 0; address < 64; address++)
      if (address[5:0] != CMD && write_mask(address[5:0]) == 32'h0)
        host_write(address[5:0], 32'hFFFF_FFFF);
    host_write(ID, 32'h0);
    expect_all("after writes to read-only and unmapped addresses");

    stage("STAT_M and STAT_D with no beam current");
    for (int width = 0; width < 4; width++) begin
      host_write(STAT_SEL, width);
      host_expect(STAT_M, 32'h0, $sformatf("no beam current, width %0d", width));
      host_expect(STAT_D, 32'h0, $sformatf("no beam current, width %0d", width));
    end
    expected_register[STAT_SEL] = 32'h3;

    stage("flush with no row open");
    host_write(CMD, 32'hFFFF_FFFE);
    host_expect(CMD, 32'h0, "CMD after a write with bit 0 clear");
    host_write(CMD, 32'h1);
    polls = 0;
    value = 32'h1;
    while (value !== 32'h0 && polls < 50) begin
      host_read(CMD, value);
      polls++;
    end
    if (value !== 32'h0)
      `BENCH_ERROR(("CMD reads %h %0d reads after a flush with no row open", value, polls))
    wait_idle_poll();
    expect_all("after the flush");
    if (records_seen != 0)
      `BENCH_ERROR(("%0d records after a flush with nothing open", records_seen))

    stage("flush pending during a quiet row");
    for (int r = 0; r < 5; r++) begin
      expected_register[rw[r]] = reset_value(rw[r]);
      host_write(rw[r], expected_register[rw[r]]);
    end
    send_beat(1'b1, header_word(33, 0, 0));
    for (int beat = 0; beat < 100; beat++)
      send_beat(1'b0, 128'h0);
    host_write(CMD, 32'h1);
    host_expect(CMD, 32'h1, "flush requested in an open row");
    // busy is left out because the paused row's beats are still in flight
    host_read(STATUS, value);
    if ((value & 32'h01FF_3F05) !== 32'h0000_2105)
      `BENCH_ERROR(("flush requested in an open row: STATUS reads %h, expected row open, beam 33 current and an empty FIFO", value))
    for (int beat = 100; beat < ROW_BEATS; beat++)
      send_beat(1'b0, 128'h0);
    wait_idle_poll();
    host_expect(STATUS, 32'h0000_2104, "after a quiet row of beam 33");
    // Zero samples never move the median, and every deviation is below the
    // MAD, so the MAD falls to its floor of 1.0 within the row.
    expected_register[ROWS] = 32'h1;
    expected_register[STATUS] = 32'h0000_2104;
    expected_register[STAT_D] = 32'h0000_0200;
    expect_all("after a quiet row");

    stage("statistics after the quiet row");
    for (int width = 0; width < 4; width++) begin
      host_write(STAT_SEL, width);
      host_expect(STAT_M, 32'h0, $sformatf("quiet row, width %0d", width));
      host_expect(STAT_D, 32'h200, $sformatf("quiet row, width %0d", width));
    end
    expected_register[STAT_SEL] = 32'h3;

    stage("protocol fault counters");
    send_beat(1'b0, 128'h0);
    wait_idle_poll();
    host_expect(ERRORS, 32'h0001_0000, "after a beat outside a row");
    send_beat(1'b1, header_word(33, 1, 0));
    for (int beat = 0; beat < 10; beat++)
      send_beat(1'b0, 128'h0);
    send_beat(1'b1, header_word(33, 2, 0));
    for (int beat = 0; beat < ROW_BEATS; beat++)
      send_beat(1'b0, 128'h0);
    wait_idle_poll();
    expected_register[ROWS] = 32'h3;
    expected_register[ERRORS] = 32'h0001_0001;
    expect_all("after a short row");
    if (records_seen != 0)
      `BENCH_ERROR(("%0d records from rows of zero samples", records_seen))

    stage("core reset restores every register");
    #(clk_period / 3.0);
    rst_n = 1'b0;
    #(core_reset_length);
    rst_n = 1'b1;
    for (int address = 0; address < 64; address++)
      expected_register[address] = reset_value(address[5:0]);
    expect_all("after a core reset");

    flush_race();
  endtask

  // FLUSH RACING A HEADER
  // Row 0 and row 1 of beam 12 carry a spike at the same time, so they form one
  // cluster unless a flush falls between them. A zero row of beam 13 then closes
  // whatever is left. The flush write is started at every clk offset around the
  // header of row 1, and it must act exactly once: before the header (two
  // records, causes 3 and 1) or after the row (one record of both rows, cause 3).
  function automatic logic [127:0] spike_beat(input int beat, input int time_of_spike);
    logic [127:0] word;
    word = '0;
    for (int lane = 0; lane < 8; lane++)
      if (8 * beat + lane - 64 == time_of_spike)
        word[16 * lane +: 16] = 16'd3000;
    return word;
  endfunction

  task automatic send_spike_row(input int beam, input int dm, input int time_of_spike);
    send_beat(1'b1, header_word(beam, dm, 0));
    for (int beat = 0; beat < ROW_BEATS; beat++)
      send_beat(1'b0, spike_beat(beat, time_of_spike));
  endtask

  task automatic flush_race;
    logic single;
    logic split;
    int ahead;
    int behind;

    stage("flush written at every offset around a header");
    cand_mode = 0;
    ahead = 0;
    behind = 0;
    for (int offset = 0; offset < 32; offset++) begin
      capture_start();
      send_spike_row(12, 0, 500);
      fork
        host_write(CMD, 32'h1);
        begin
          repeat (offset) @(posedge clk);
          send_spike_row(12, 1, 500);
        end
      join
      send_spike_row(13, 0, -100);
      wait_idle_poll();
      drain_output();
      capture_on = 1'b0;

      single = captured_count == 1 && captured[0][113:112] == 2'd3
               && captured[0][109:98] == 12'd0 && captured[0][97:86] == 12'd1;
      split = captured_count == 2 && captured[0][113:112] == 2'd3 && captured[1][113:112] == 2'd1
              && captured[0][97:86] == 12'd0 && captured[1][109:98] == 12'd1;
      if (single)
        behind++;
      else if (split)
        ahead++;
      else begin
        `BENCH_ERROR(("flush at offset %0d acted other than once: %0d records", offset, captured_count))
        for (int i = 0; i < captured_count && i < 4; i++)
          $display("  record %0d: %s", i, record_text(captured[i]));
      end
    end
    $display("flush taken before the header %0d times, after the row %0d times", ahead, behind);
    if (ahead == 0 || behind == 0)
      `BENCH_ERROR(("the offsets did not reach both sides of the header"))
  endtask

  // RESETS TEST, TRAFFIC
  logic [127:0] reference [0:1023];
  int reference_count = 0;
  logic [31:0] reference_counters [0:6];
  logic chatter_stop = 1'b0;
  logic [31:0] chatter_done = 32'h0;
  logic [31:0] chatter_next = 32'h0;

  logic [31:0] counters [0:6];

  // The value goes through a local because Icarus Verilog loses a task
  // output written straight into an array element.
  task automatic read_counters;
    logic [31:0] value;
    for (int i = 0; i < 7; i++) begin
      host_read(ROWS + 6'(i), value);
      counters[i] = value;
    end
  endtask

  task automatic capture_start;
    captured_count = 0;
    capture_on = 1'b1;
  endtask

  // Rows of beam 9, a flush, and the wait until every record is out.
  task automatic traffic_reference;
    for (int dm = 0; dm < 5; dm++)
      send_row(9, dm, 0);
    host_write(CMD, 32'h1);
    wait_idle_poll();
    drain_output();
    host_expect(STATUS, 32'h0000_0904, "after the reference traffic");
  endtask

  // Rows of beam 5 until the test cuts them with a reset.
  task automatic traffic_cut;
    for (int dm = 0; dm < 12 && !dd_abort; dm++)
      send_row(5, dm, 0);
  endtask

  task automatic register_chatter;
    logic [31:0] value;
    logic acked;
    int i;
    i = 0;
    while (!chatter_stop) begin
      chatter_next = 1 + i % 7;
      host_access(1'b1, STAT_SEL, chatter_next, value, acked);
      if (acked)
        chatter_done = chatter_next;
      if (!chatter_stop)
        host_access(1'b0, ROWS, 32'h0, value, acked);
      i++;
    end
  endtask

  // Waits for the middle of the fifth row since rows_mark, with records
  // waiting at the output and a register transfer between request and
  // acknowledge.
  task automatic wait_for_cut_point(input int rows_mark);
    int waited;

    waited = 0;
    while (!(rows_taken >= rows_mark + 5 && row_beats >= 100) && waited < idle_timeout) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= idle_timeout)
      `BENCH_ERROR(("the fifth row did not reach its 100th beat within %0d cycles", idle_timeout))

    cand_mode = 1;
    waited = 0;
    while (cand_valid !== 1'b1 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (cand_valid !== 1'b1)
      `BENCH_ERROR(("no record was waiting at the output when the reset was due"))

    waited = 0;
    while (!(reg_req === 1'b1 && reg_ack !== 1'b1) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (reg_req !== 1'b1)
      `BENCH_ERROR(("no register transfer was in flight when the reset was due"))
    #1.7;
  endtask

  task automatic offer_reference_header;
    dd_valid = 1'b1;
    dd_header = 1'b1;
    dd_data = header_word(9, 0, 0);
  endtask

  task automatic compare_with_reference(input string where);
    capture_on = 1'b0;
    if (captured_count != reference_count)
      `BENCH_ERROR(("%s: %0d records, the reference run gave %0d", where, captured_count, reference_count))
    for (int i = 0; i < captured_count && i < reference_count && i < 1024; i++)
      if (captured[i] !== reference[i])
        `BENCH_ERROR(("%s: record %0d is %h, the reference run gave %h\n  got       %s\n  reference %s",
                      where, i, captured[i], reference[i], record_text(captured[i]), record_text(reference[i])))
    read_counters();
    for (int i = 0; i < 7; i++)
      if (counters[i] !== reference_counters[i])
        `BENCH_ERROR(("%s: counter at 0x%h reads %h, the reference run gave %h",
                      where, ROWS + 6'(i), counters[i], reference_counters[i]))
  endtask

  task automatic resets_in_traffic;
    int rows_mark;
    logic [31:0] value;

    stage("reference traffic after the first reset");
    cand_mode = 1;
    capture_start();
    traffic_reference();
    capture_on = 1'b0;
    reference_count = captured_count;
    for (int i = 0; i < captured_count && i < 1024; i++)
      reference[i] = captured[i];
    read_counters();
    for (int i = 0; i < 7; i++)
      reference_counters[i] = counters[i];
    if (reference_count == 0)
      `BENCH_ERROR(("the reference traffic gave no records, so the reset stages compare nothing"))
    for (int i = 0; i < reference_count && i < 1024; i++)
      if (reference[i][127:112] !== 16'h2400 && reference[i][127:112] !== 16'h2403)
        `BENCH_ERROR(("reference record %0d is not of beam 9, block 0, cause 0 or 3: %s", i, record_text(reference[i])))
    $display("reference: %0d records, counters %h %h %h %h %h %h %h", reference_count, reference_counters[0], reference_counters[1], reference_counters[2], reference_counters[3], reference_counters[4], reference_counters[5], reference_counters[6]);

    stage("core reset alone in mid-traffic");
    cand_mode = 2;
    chatter_stop = 1'b0;
    rows_mark = rows_taken;
    fork
      traffic_cut();
      register_chatter();
      begin
        wait_for_cut_point(rows_mark);
        rst_n = 1'b0;
        dd_abort = 1'b1;
        chatter_stop = 1'b1;
        offer_reference_header();
        #(core_reset_length);
        capture_start();
        rst_n = 1'b1;
        dd_abort = 1'b0;
        traffic_reference();
      end
    join
    compare_with_reference("after a core reset in mid-traffic");
    host_expect(THRESH, reset_value(THRESH), "after a core reset in mid-traffic");

    stage("core reset alone, then register port reset alone in mid-traffic");
    cand_mode = 2;
    @(posedge clk);
    #1.3;
    rst_n = 1'b0;
    offer_reference_header();
    #(core_reset_length);
    capture_start();
    rows_mark = rows_taken;
    chatter_stop = 1'b0;
    rst_n = 1'b1;
    host_start_now = 1'b1;
    fork
      begin
        host_write(STAT_SEL, 32'h5);
        chatter_done = 32'h5;
        register_chatter();
      end
      traffic_reference();
      begin
        wait_for_cut_point(rows_mark);
        reg_rst_n = 1'b0;
        chatter_stop = 1'b1;
        #(port_reset_length);
        reg_rst_n = 1'b1;
        host_start_now = 1'b1;
        host_expect(THRESH, reset_value(THRESH), "first request after the register port reset");
      end
    join
    compare_with_reference("after a register port reset in mid-traffic");
    host_read(STAT_SEL, value);
    if (value !== chatter_done && value !== chatter_next)
      `BENCH_ERROR(("STAT_SEL reads %h after a write cut by reg_rst_n, expected %h or %h",
                    value, chatter_done, chatter_next))

    // Each reset is released after its own minimum length.
    stage("both resets together in mid-traffic");
    cand_mode = 2;
    chatter_stop = 1'b0;
    rows_mark = rows_taken;
    fork
      traffic_cut();
      register_chatter();
      begin
        wait_for_cut_point(rows_mark);
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        dd_abort = 1'b1;
        chatter_stop = 1'b1;
        offer_reference_header();
        #(port_reset_length);
        reg_rst_n = 1'b1;
        #(core_reset_length - port_reset_length);
        capture_start();
        rst_n = 1'b1;
        dd_abort = 1'b0;
        host_start_now = 1'b1;
        fork
          host_expect(ID, reset_value(ID), "first request after both resets");
          traffic_reference();
        join
      end
    join
    compare_with_reference("after both resets in mid-traffic");

    // With reg_clk stopped, rst_n alone cannot reach the core. reg_rst_n is
    // asserted for its minimum length before rst_n rises, and the clock runs
    // again only after both have risen.
    stage("core reset with reg_clk stopped in mid-traffic");
    host_write(THRESH, 32'h0000_005A);
    cand_mode = 2;
    rows_mark = rows_taken;
    fork
      traffic_cut();
      begin
        while (!(rows_taken >= rows_mark + 2 && row_beats >= 100))
          @(posedge clk);
        cand_mode = 1;
        @(negedge reg_clk);
        reg_clock_on = 1'b0;
        #1.7;
        rst_n = 1'b0;
        dd_abort = 1'b1;
        offer_reference_header();
        #(core_reset_length - port_reset_length);
        reg_rst_n = 1'b0;
        #(port_reset_length);
        capture_start();
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        dd_abort = 1'b0;
        fork
          begin
            #(2.0 * reg_period);
            reg_clock_on = 1'b1;
            host_start_now = 1'b1;
            host_expect(THRESH, reset_value(THRESH), "first request after a core reset with reg_clk stopped");
          end
          traffic_reference();
        join
      end
    join
    compare_with_reference("after a core reset with reg_clk stopped");

    resets_in_drain();
  endtask

  // RESETS TEST, OUTPUT DRAIN
  // The reference records wait in the output FIFO until cand_ready rises, and
  // the core reset lands in each of the eight cycles after that, so also while
  // a FIFO read is in flight. reg_rst_n is asserted first, so that the core
  // reset takes effect as rst_n falls.
  task automatic resets_in_drain;
    int kept;
    string sent;

    stage("core reset in each cycle of an output drain");
    sent = "";
    @(negedge clk);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(core_reset_length);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    for (int offset = 0; offset < 8; offset++) begin
      cand_mode = 2;
      capture_start();
      for (int dm = 0; dm < 5; dm++)
        send_row(9, dm, 0);
      host_write(CMD, 32'h1);
      wait_idle_poll();

      @(posedge clk);
      #1.3;
      reg_rst_n = 1'b0;
      cand_mode = 0;
      @(negedge clk);
      repeat (offset + 1) @(posedge clk);
      #(clk_period / 4.0);
      rst_n = 1'b0;
      kept = captured_count;
      #(port_reset_length);
      reg_rst_n = 1'b1;
      #(core_reset_length - port_reset_length);
      rst_n = 1'b1;
      repeat (64) @(posedge clk);
      capture_on = 1'b0;
      sent = $sformatf("%s %0d", sent, kept);

      if (kept == 0 || kept >= reference_count)
        `BENCH_ERROR(("drain cut after %0d cycles: %0d of %0d records were sent before the reset, so it did not land in the drain",
                      offset + 1, kept, reference_count))
      if (captured_count != kept)
        `BENCH_ERROR(("drain cut after %0d cycles: %0d records arrived after the core reset", offset + 1, captured_count - kept))
      for (int i = 0; i < captured_count && i < reference_count && i < 1024; i++)
        if (captured[i] !== reference[i])
          `BENCH_ERROR(("drain cut after %0d cycles: record %0d is %h, the reference run gave %h",
                        offset + 1, i, captured[i], reference[i]))
    end
    $display("records sent before the reset, cycles 1 to 8 of the drain:%s", sent);
  endtask

  // RESETS TEST, BURST OF PAIRS
  // Every width flags from sample 400 to 499, so the extractor passes the burst as pairs of
  // widths 0 and 1 and of widths 2 and 3. A reset of minimum length lands at data beat 62,
  // while pairs fill the hit queue, the divider and the clusterer, and a read of HITS starts
  // in the first reg_clk cycle after it ends. With the reset settings the reference model
  // gives 481 hits in one cluster.
  localparam int BURST_HITS = 481;

  logic [127:0] burst_record;
  logic [31:0] burst_counters [0:6];

  function automatic logic [127:0] burst_beat(input int beat);
    logic [127:0] word;
    int t;
    word = '0;
    for (int lane = 0; lane < 8; lane++) begin
      t = 8 * beat + lane - 64;
      if (t >= 400 && t < 500)
        word[16 * lane +: 16] = 16'd3000;
    end
    return word;
  endfunction

  task automatic send_burst_row;
    send_beat(1'b1, header_word(20, 0, 0));
    for (int beat = 0; beat < ROW_BEATS && !dd_abort; beat++)
      send_beat(1'b0, burst_beat(beat));
  endtask

  task automatic burst_and_flush;
    send_burst_row();
    host_write(CMD, 32'h1);
    wait_idle_poll();
    drain_output();
  endtask

  task automatic wait_for_burst(input int rows_mark);
    int waited;
    waited = 0;
    while (!(rows_taken > rows_mark && row_beats >= 70) && waited < idle_timeout) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= idle_timeout)
      `BENCH_ERROR(("the burst row did not reach data beat 62 within %0d cycles", idle_timeout))
    #1.7;
  endtask

  task automatic compare_with_burst(input string where);
    capture_on = 1'b0;
    if (captured_count != 1 || captured[0] !== burst_record)
      `BENCH_ERROR(("%s: %0d records, the first %h, expected only %h", where, captured_count, captured[0], burst_record))
    read_counters();
    for (int i = 0; i < 7; i++)
      if (counters[i] !== burst_counters[i])
        `BENCH_ERROR(("%s: counter at 0x%h reads %h, the reference burst gave %h",
                      where, ROWS + 6'(i), counters[i], burst_counters[i]))
  endtask

  // Reads in the first reg_clk cycle after the reset, with the input idle, so every counter
  // holds still. A core reset must have cleared them.
  task automatic expect_cleared(input string where);
    host_start_now = 1'b1;
    host_expect(HITS, 32'h0, where);
    host_expect(LABELS, 32'h0, where);
    host_expect(DROPPED, 32'h0, where);
  endtask

  task automatic resets_in_pairs;
    int rows_mark;
    logic [31:0] value;

    stage("reference burst of pairs after both resets");
    @(negedge clk);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(core_reset_length);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    cand_mode = 1;
    capture_start();
    burst_and_flush();
    capture_on = 1'b0;
    burst_record = captured[0];
    read_counters();
    for (int i = 0; i < 7; i++)
      burst_counters[i] = counters[i];
    if (captured_count != 1 || burst_record[15:0] !== 16'(BURST_HITS) || burst_counters[1] !== BURST_HITS
        || burst_counters[2] !== 32'h0 || burst_counters[3] !== 32'h0)
      `BENCH_ERROR(("the reference burst gave %0d records and HITS %0d, DROPPED %0d, UNSTORED %0d, expected one record of %0d hits",
                    captured_count, burst_counters[1], burst_counters[2], burst_counters[3], BURST_HITS))

    stage("core reset in a burst of pairs");
    rows_mark = rows_taken;
    fork
      send_burst_row();
      begin
        wait_for_burst(rows_mark);
        rst_n = 1'b0;
        dd_abort = 1'b1;
        #(core_reset_length);
        dd_valid = 1'b0;
        dd_abort = 1'b0;
        rst_n = 1'b1;
      end
    join
    expect_cleared("first reads after a core reset in a burst of pairs");
    capture_start();
    burst_and_flush();
    compare_with_burst("after a core reset in a burst of pairs");

    // The core carries on through a register port reset, so HITS may read any count
    // of the burst so far, and the row must end as the reference did.
    stage("register port reset in a burst of pairs");
    @(negedge clk);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(core_reset_length);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    capture_start();
    rows_mark = rows_taken;
    fork
      send_burst_row();
      begin
        wait_for_burst(rows_mark);
        reg_rst_n = 1'b0;
        #(port_reset_length);
        reg_rst_n = 1'b1;
        host_start_now = 1'b1;
        host_read(HITS, value);
        $display("HITS reads %0d in the first read after the register port reset", value);
        if (value == 32'h0 || value > BURST_HITS)
          `BENCH_ERROR(("first read after a register port reset in a burst of pairs: HITS reads %0d, expected 1 to %0d",
                        value, BURST_HITS))
        host_read(LABELS, value);
        if (value > 32'h1)
          `BENCH_ERROR(("first reads after a register port reset in a burst of pairs: LABELS reads %0d, expected 0 or 1", value))
        host_expect(DROPPED, 32'h0, "first reads after a register port reset in a burst of pairs");
      end
    join
    host_write(CMD, 32'h1);
    wait_idle_poll();
    drain_output();
    compare_with_burst("after a register port reset in a burst of pairs");

    // The request starts as reg_rst_n rises, while rst_n still holds the core, so it
    // completes against the reset state.
    stage("both resets together in a burst of pairs");
    rows_mark = rows_taken;
    fork
      send_burst_row();
      begin
        wait_for_burst(rows_mark);
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        dd_abort = 1'b1;
        #(port_reset_length);
        reg_rst_n = 1'b1;
        fork
          expect_cleared("first reads after both resets in a burst of pairs");
          begin
            #(core_reset_length - port_reset_length);
            dd_valid = 1'b0;
            dd_abort = 1'b0;
            rst_n = 1'b1;
          end
        join
      end
    join
    capture_start();
    burst_and_flush();
    compare_with_burst("after both resets in a burst of pairs");
  endtask

  // RESETS TEST, REGISTER TRANSFERS
  localparam logic [31:0] OLD_M = 32'h2AAA_AAAA;
  localparam logic [31:0] NEW_M = 32'h5555_5555;

  task automatic set_sentinels;
    expected_register[THRESH] = 32'h0000_005A;
    expected_register[STEPS] = 32'h0000_0A05;
    expected_register[INIT_D] = 32'h0001_2345;
    expected_register[LINK] = 32'h0003_0207;
    expected_register[STAT_SEL] = 32'h0000_0006;
    host_write(THRESH, expected_register[THRESH]);
    host_write(STEPS, expected_register[STEPS]);
    host_write(INIT_D, expected_register[INIT_D]);
    host_write(LINK, expected_register[LINK]);
    host_write(STAT_SEL, expected_register[STAT_SEL]);
  endtask

  task automatic expect_settings(input string where);
    host_expect(ID, reset_value(ID), where);
    host_expect(CMD, 32'h0, where);
    host_expect(THRESH, expected_register[THRESH], where);
    host_expect(STEPS, expected_register[STEPS], where);
    host_expect(INIT_D, expected_register[INIT_D], where);
    host_expect(LINK, expected_register[LINK], where);
    host_expect(STAT_SEL, expected_register[STAT_SEL], where);
  endtask

  logic hold_request = 1'b0;         // the host keeps reg_req high through reg_rst_n
  int acked_before = 0;              // outcomes of transfers cut by rst_n
  int acked_during = 0;
  int acked_after = 0;

  // Phases of the rst_n fall within a reg_clk cycle, in ns after its rising
  // edge. The ends lie 50 ps from an edge.
  real phases [0:7] = '{0.05, 2.5, 5.0, 9.95, 10.05, 15.0, 17.5, 19.95};

  // One transfer to INIT_M with a reset asserted reset_delay after a falling
  // edge of reg_clk. The request rises two reg_clk periods after that edge,
  // so the front end first samples it 2.5 periods after it.
  task automatic cut_transfer(input logic core, input logic write, input real reset_delay, input string where);
    logic [31:0] old_value;
    logic [31:0] rdata;
    logic [31:0] value;
    logic acked;
    real assert_time;
    real release_time;
    real acked_at;

    host_follows_reg_reset = core || !hold_request;

    // old value
    if (core && write)
      old_value = 32'h0;
    else begin
      host_write(INIT_M, OLD_M);
      old_value = OLD_M;
    end

    @(negedge reg_clk);
    assert_time = 0.0;
    release_time = 0.0;
    fork
      begin
        #(2.0 * reg_period);
        host_start_now = 1'b1;
        host_access(write, INIT_M, NEW_M, rdata, acked);
        acked_at = ack_time;
      end
      begin
        #(reset_delay);
        assert_time = $realtime;
        if (core) begin
          rst_n = 1'b0;
          #(core_reset_length);
        end
        else begin
          reg_rst_n = 1'b0;
          #(port_reset_length);
        end
        release_time = $realtime;
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
      end
    join
    host_follows_reg_reset = 1'b1;

    host_read(INIT_M, value);
    if (core) begin
      // An acknowledge while rst_n is low reports an access made before the
      // core reset, which the reset then erases. A request still open when
      // the port closed is made again after the reset.
      for (int address = 0; address < 64; address++)
        expected_register[address] = reset_value(address[5:0]);
      if (acked && acked_at < assert_time)
        acked_before++;
      else if (acked && acked_at < release_time)
        acked_during++;
      else if (acked)
        acked_after++;
      if (!acked)
        `BENCH_ERROR(("%s: a request held through a core reset was never acknowledged", where))
      else if (acked_at < release_time) begin
        if (value !== 32'h0)
          `BENCH_ERROR(("%s: INIT_M reads %h, expected the reset value 0 because the access was acknowledged before the reset ended", where, value))
        if (!write && rdata !== old_value)
          `BENCH_ERROR(("%s: read acknowledged before the reset ended returned %h, expected the value from before it, %h", where, rdata, old_value))
      end
      else begin
        if (write && value !== NEW_M)
          `BENCH_ERROR(("%s: INIT_M reads %h, expected %h because the request completed after the reset", where, value, NEW_M))
        if (!write && value !== 32'h0)
          `BENCH_ERROR(("%s: INIT_M reads %h, expected the reset value 0", where, value))
        if (!write && rdata !== 32'h0)
          `BENCH_ERROR(("%s: read acknowledged after the reset returned %h, expected the reset value 0", where, rdata))
      end
    end
    else begin
      if (acked && acked_at > assert_time && acked_at < release_time)
        `BENCH_ERROR(("%s: host saw reg_ack during the register port reset", where))
      if (write && acked && value !== NEW_M)
        `BENCH_ERROR(("%s: INIT_M reads %h after an acknowledged write of %h", where, value, NEW_M))
      if (write && !acked && value !== OLD_M && value !== NEW_M)
        `BENCH_ERROR(("%s: INIT_M reads %h, expected the old %h or the new %h", where, value, OLD_M, NEW_M))
      if (!write && value !== OLD_M)
        `BENCH_ERROR(("%s: INIT_M reads %h after a read, expected %h", where, value, OLD_M))
      if (!write && acked && rdata !== OLD_M)
        `BENCH_ERROR(("%s: read returned %h, expected %h", where, rdata, OLD_M))
      if (!host_follows_reg_reset && !acked)
        `BENCH_ERROR(("%s: a request held through reg_rst_n was never acknowledged", where))
    end
    expect_settings(where);
  endtask

  task automatic resets_in_transfers;
    real start;
    int cycles;
    int edges;

    stage("register transfers cut by either reset");
    for (int address = 0; address < 64; address++)
      expected_register[address] = reset_value(address[5:0]);
    set_sentinels();
    @(negedge reg_clk);
    start = $realtime;
    host_start_now = 1'b1;
    host_write(INIT_M, OLD_M);
    cycles = $rtoi(($realtime - start) / clk_period) + 3;
    edges = $rtoi(($realtime - start) / reg_period) + 1;
    $display("a write takes %0.1f ns, offsets -3 to %0d clk cycles and -1 to %0d reg_clk cycles",
             $realtime - start, cycles - 1, edges);

    // Each reset at every clk cycle from 3 before the request to 3 after the
    // acknowledge has fallen. At odd offsets the host holds its request
    // through reg_rst_n.
    for (int core = 0; core < 2; core++)
      for (int write = 1; write >= 0; write--)
        for (int offset = -3; offset < cycles; offset++) begin
          hold_request = (offset % 2 != 0);
          cut_transfer(core[0], write[0], 2.0 * reg_period + offset * clk_period + 1.3,
                       $sformatf("%s cut by %s at clk offset %0d", write != 0 ? "write" : "read",
                                 core != 0 ? "rst_n" : "reg_rst_n", offset));
        end
    hold_request = 1'b0;

    // rst_n falling in each reg_clk cycle of a transfer, from the cycle before
    // the request is first sampled, at phases across the cycle. Every outcome
    // must occur: acknowledged before rst_n falls, while it is low, and after.
    acked_before = 0;
    acked_during = 0;
    acked_after = 0;
    for (int write = 1; write >= 0; write--)
      for (int cycle = -1; cycle <= edges; cycle++)
        for (int phase = 0; phase < 8; phase++)
          cut_transfer(1'b1, write[0], 2.5 * reg_period + cycle * reg_period + phases[phase],
                       $sformatf("%s cut by rst_n in reg_clk cycle %0d at %0.2f ns", write != 0 ? "write" : "read",
                                 cycle, phases[phase]));
    $display("rst_n across a transfer: acknowledged %0d times before the fall, %0d while low, %0d after the rise",
             acked_before, acked_during, acked_after);
    if (acked_before == 0 || acked_during == 0 || acked_after == 0)
      `BENCH_ERROR(("the rst_n sweep did not reach every outcome"))
  endtask

  task automatic test_resets;
    if (part == "all" || part == "traffic")
      resets_in_traffic();
    if (part == "all" || part == "pairs")
      resets_in_pairs();
    if (part == "all" || part == "transfers")
      resets_in_transfers();
  endtask

  // A comma-separated list of cases runs them in turn, each after both
  // resets, as if in a run of its own.
  task automatic run_case_list;
    string name;
    int start;
    int count;
    start = 0;
    count = 0;
    for (int i = 0; i <= case_name.len(); i++)
      if (i == case_name.len() || case_name[i] == ",") begin
        name = case_name.substr(start, i - 1);
        start = i + 1;
        count++;
        if (count > 1) begin
          @(negedge clk);
          cand_mode = 0;
          rst_n = 1'b0;
          reg_rst_n = 1'b0;
          #(core_reset_length);
          rst_n = 1'b1;
          reg_rst_n = 1'b1;
        end
        if (name.len() == 0)
          `BENCH_ERROR(("empty name in the case list %s", case_name))
        else
          run_case(name);
      end
  endtask

  // RUN CONTROL
  task automatic finish_run;
    int total;
    repeat (8) @(posedge clk);
    total = error_count + checks.error_count;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", total);
    $finish;
  endtask

  initial begin
    real watchdog_us;
    watchdog_us = 5000.0;
    if ($value$plusargs("watchdog_us=%f", watchdog_us))
      ;
    #(watchdog_us * 1000.0);
    `BENCH_ERROR(("watchdog: the run did not end within %0.0f us", watchdog_us))
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  initial begin
    int value;

    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("gaps=%d", value))
      gaps_on = (value != 0);
    if ($value$plusargs("enforce_rate=%d", value))
      enforce_rate = (value != 0);
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("case=%s", case_name))
      ;
    if ($value$plusargs("case_dir=%s", case_dir))
      ;
    if ($value$plusargs("part=%s", part))
      ;
    gap_random = 32'h9E37_79B9 ^ seed;
    cand_random = 32'h85EB_CA6B ^ (seed << 8);
    gap_random = next_random(gap_random | 32'h1);
    cand_random = next_random(cand_random | 32'h1);

    // FIRST RESET
    // Both resets start asserted together and are held for the core reset's
    // minimum length, as at power-on, so every run also covers that length
    // from whatever state the design starts.
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(core_reset_length);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    if (test_name == "registers")
      test_registers();
    else if (test_name == "resets")
      test_resets();
    else if (test_name != "")
      `BENCH_ERROR(("unknown test %s", test_name))
    else if (case_name != "")
      run_case_list();
    else
      `BENCH_ERROR(("give +test=NAME or +case=NAME"))

    finish_run();
  end

endmodule

`undef BENCH_ERROR
