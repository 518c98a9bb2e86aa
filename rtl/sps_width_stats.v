// Running median, MAD and threshold of one boxcar width, with the hit flags of its eight lanes.
module sps_width_stats #(
  parameter SAMPLES = 1
) (
  input          clk,                // the normalizer's gated clock
  input          scan_en,
  input          advance,
  input          median_beat,        // a data beat is in the median stage
  input          mad_beat,           // a data beat is in the MAD stage

  input  [183:0] boxcar,
  input  [15:0]  median_select,      // steps, one-hot
  input  [15:0]  mad_select,
  input  [7:0]   k,

  // start values
  input          load_initial,
  input  [30:0]  init_m,
  input  [30:0]  init_d,
  input          load_saved,
  input  [30:0]  saved_m,
  input  [30:0]  saved_d,

  output [30:0]  median,
  output [30:0]  mad,

  // flags of the beat in the MAD stage
  output [7:0]   flag,
  output [247:0] value,              // eight deviations of 31 bits
  output [30:0]  flag_mad
);

  localparam [32:0] MAXIMUM = 33'h07FFFFFFF;
  localparam [32:0] MINIMUM_MAD = 33'd512;
  localparam [31:0] SAMPLE_WORD = SAMPLES;
  localparam [36:0] SAMPLE_COUNT = {5'd0, SAMPLE_WORD};

  reg [30:0] m;
  reg [30:0] d;

  integer lane;

  // VOTE SHIFT
  // The steps come one-hot, so the shift of a vote is an AND-OR select, and
  // the offset of the lowest vote is subtracted beside the compares.

  function [32:0] shift_vote;
    input [4:0]  vote;
    input [15:0] select;
    integer place;
    begin
      shift_vote = 33'd0;
      for (place = 0; place < 16; place = place + 1) begin
        shift_vote = shift_vote | ({33{select[place]}} & ({28'd0, vote} << place));
      end
    end
  endfunction

  // MEDIAN STAGE
  // The boxcar in m's units is B x 512. Its low nine bits are zero, so B is
  // compared with the integer part of m, and equal only when m has no fraction.
  // The vote is counted as 2 x above + equal, which is c + 8.

  reg  [32:0]  sample;
  reg  [32:0]  difference;
  reg  [7:0]   above;
  reg  [7:0]   equal;
  reg  [247:0] deviation_next;
  reg  [7:0]   flag_next;
  reg  [4:0]   median_vote;
  reg  [32:0]  median_sum;
  reg  [30:0]  median_next;

  reg  [38:0]  threshold;            // K x d, eight times T

  wire [32:0]  median_base;

  always @* begin
    above = 8'd0;
    equal = 8'd0;
    flag_next = 8'd0;
    for (lane = 0; lane < 8; lane = lane + 1) begin
      sample = {{1{boxcar[23*lane+22]}}, boxcar[23*lane +: 23], 9'd0};
      difference = sample - {2'd0, m};
      above[lane] = $signed(boxcar[23*lane +: 23]) > $signed({1'b0, m[30:9]});
      equal[lane] = (boxcar[23*lane +: 23] == {1'b0, m[30:9]}) & (m[8:0] == 9'd0);
      deviation_next[31*lane +: 31] = difference[32] ? 31'd0 - difference[30:0] : difference[30:0];
      flag_next[lane] = median_beat & above[lane] & ({4'd0, difference[31:0], 3'd0} > threshold);
    end
  end

  always @* begin
    median_vote = 5'd0;
    for (lane = 0; lane < 8; lane = lane + 1) begin
      median_vote = median_vote + {3'd0, above[lane], equal[lane]};
    end
  end

  assign median_base = {2'd0, m} - shift_vote(5'd8, median_select);

  always @* begin
    median_sum = median_base + shift_vote(median_vote, median_select);
    if (median_sum[32]) begin
      median_next = 31'd0;
    end else if (median_sum[31]) begin
      median_next = MAXIMUM[30:0];
    end else begin
      median_next = median_sum[30:0];
    end
  end

  // MAD STAGE
  // The floor is tested on a second sum that is 512 lower, so both clamps
  // come from sign bits.

  reg  [7:0]   mad_above;
  reg  [7:0]   mad_equal;
  reg  [4:0]   mad_vote;
  reg  [31:0]  mad_sum;
  reg          mad_floor;
  reg  [30:0]  mad_next;

  reg  [30:0]  history_1;            // d one beat back
  reg  [30:0]  history_2;            // d two beats back

  wire [32:0]  mad_base;
  wire [32:0]  mad_floor_base;
  wire [32:0]  mad_shift;

  always @* begin
    mad_above = 8'd0;
    mad_equal = 8'd0;
    for (lane = 0; lane < 8; lane = lane + 1) begin
      mad_above[lane] = value[31*lane +: 31] > d;
      mad_equal[lane] = value[31*lane +: 31] == d;
    end
  end

  always @* begin
    mad_vote = 5'd0;
    for (lane = 0; lane < 8; lane = lane + 1) begin
      mad_vote = mad_vote + {3'd0, mad_above[lane], mad_equal[lane]};
    end
  end

  assign mad_base = {2'd0, d} - shift_vote(5'd8, mad_select);
  assign mad_floor_base = mad_base - MINIMUM_MAD;
  assign mad_shift = shift_vote(mad_vote, mad_select);

  always @* begin
    mad_sum = mad_base[31:0] + mad_shift[31:0];
    mad_floor = $signed(mad_floor_base + mad_shift) < 0;
    if (mad_floor) begin
      mad_next = MINIMUM_MAD[30:0];
    end else if (mad_sum[31]) begin
      mad_next = MAXIMUM[30:0];
    end else begin
      mad_next = mad_sum[30:0];
    end
  end

  // START VALUES

  wire [36:0] initial_m_product;
  wire [36:0] initial_d_product;
  wire [30:0] initial_m;
  wire [30:0] initial_d;

  assign initial_m_product = {6'd0, init_m} * SAMPLE_COUNT;
  assign initial_d_product = {6'd0, init_d} * SAMPLE_COUNT;
  assign initial_m = (initial_m_product > {6'd0, MAXIMUM[30:0]}) ? MAXIMUM[30:0] : initial_m_product[30:0];
  assign initial_d = (initial_d_product > {6'd0, MAXIMUM[30:0]}) ? MAXIMUM[30:0] :
                     (initial_d_product < {4'd0, MINIMUM_MAD}) ? MINIMUM_MAD[30:0] : initial_d_product[30:0];

  // CLOCK GATES
  // Every enable comes from flops of the normalizer and from advance, never
  // from the loops themselves, and a start value loads while advance is low.

  wire load;
  wire median_load;
  wire mad_load;
  wire history_load;
  wire median_clk;
  wire mad_clk;
  wire history_clk;
  wire threshold_clk;

  assign load = load_initial | load_saved;
  assign median_load = load | (advance & median_beat);
  assign mad_load = load | (advance & mad_beat);
  assign history_load = load | advance;

  sps_clock_gate u_median_gate (
    .clk         (clk),
    .enable      (median_load),
    .test_enable (scan_en),
    .gated_clk   (median_clk)
  );

  sps_clock_gate u_mad_gate (
    .clk         (clk),
    .enable      (mad_load),
    .test_enable (scan_en),
    .gated_clk   (mad_clk)
  );

  sps_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (history_load),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  sps_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  // LOOP REGISTERS
  // The median and MAD loops are compare, count, add and register with nothing
  // else in the path, so each holds one cycle at 130 MHz.

  always @(posedge median_clk) begin
    if (load_initial) begin
      m <= initial_m;
    end else if (load_saved) begin
      m <= saved_m;
    end else begin
      m <= median_next;
    end
  end

  always @(posedge mad_clk) begin
    if (load_initial) begin
      d <= initial_d;
    end else if (load_saved) begin
      d <= saved_d;
    end else begin
      d <= mad_next;
    end
  end

  always @(posedge history_clk) begin
    if (load_initial) begin
      history_1 <= initial_d;
      history_2 <= initial_d;
    end else if (load_saved) begin
      history_1 <= saved_d;
      history_2 <= saved_d;
    end else begin
      history_1 <= d;
      history_2 <= history_1;
    end
  end

  // THRESHOLD STAGE
  // The product is taken from d while the beat that will use it enters the
  // median stage, so the flag of beat j is formed there against K x d(j-3).
  // For an integer deviation e, 8e > K x d is the same test as
  // e > floor(K x d / 8).

  always @(posedge threshold_clk) begin
    threshold <= {31'd0, k} * {8'd0, d};
  end

  // STAGE REGISTERS
  // Each half of the lanes has its own gate. A flagged deviation is positive,
  // so it is the value itself.

  genvar half;
  generate
    for (half = 0; half < 2; half = half + 1) begin : g_half
      reg  [123:0] deviation;
      reg  [3:0]   flag_q;
      wire         stage_clk;

      sps_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
      );

      always @(posedge stage_clk) begin
        deviation <= deviation_next[124*half +: 124];
        flag_q <= flag_next[4*half +: 4];
      end

      assign value[124*half +: 124] = deviation;
      assign flag[4*half +: 4] = flag_q;
    end
  endgenerate

  assign median = m;
  assign mad = d;
  assign flag_mad = history_2;

endmodule
