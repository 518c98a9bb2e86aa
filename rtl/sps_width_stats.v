// Running median, MAD and threshold of one boxcar width, with the hit flags of its eight lanes.
module sps_width_stats #(
  parameter SAMPLES = 1
) (
  input          clk,
  input          advance,
  input          median_beat,        // a data beat is in the median stage
  input          mad_beat,           // a data beat is in the MAD stage

  input  [183:0] boxcar,
  input  [3:0]   median_step,
  input  [3:0]   mad_step,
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
  output [247:0] value,
  output [30:0]  flag_mad
);

  localparam [32:0] MAXIMUM = 33'h07FFFFFFF;
  localparam [32:0] MINIMUM_MAD = 33'd512;
  localparam [31:0] SAMPLE_WORD = SAMPLES;
  localparam [36:0] SAMPLE_COUNT = {5'd0, SAMPLE_WORD};

  reg [30:0] m;
  reg [30:0] d;

  integer lane;

  // MEDIAN STAGE
  // The boxcar in m's units is B x 512. Its low nine bits are zero, so B is
  // compared with the integer part of m, and equal only when m has no fraction.

  reg  [32:0]  sample;
  reg  [32:0]  difference;
  reg  [7:0]   above;
  reg  [7:0]   equal;
  reg  [7:0]   below;
  reg  [255:0] deviation_next;
  reg  [3:0]   above_count;
  reg  [3:0]   below_count;
  reg  [32:0]  median_sum;
  reg  [30:0]  median_next;

  wire [4:0]   median_vote;

  always @* begin
    above = 8'd0;
    equal = 8'd0;
    below = 8'd0;
    for (lane = 0; lane < 8; lane = lane + 1) begin
      sample = {{1{boxcar[23*lane+22]}}, boxcar[23*lane +: 23], 9'd0};
      difference = sample - {2'd0, m};
      above[lane] = $signed(boxcar[23*lane +: 23]) > $signed({1'b0, m[30:9]});
      equal[lane] = (boxcar[23*lane +: 23] == {1'b0, m[30:9]}) & (m[8:0] == 9'd0);
      below[lane] = ~above[lane] & ~equal[lane];
      deviation_next[32*lane +: 32] = difference[32] ? 32'd0 - difference[31:0] : difference[31:0];
    end
  end

  always @* begin
    above_count = 4'd0;
    below_count = 4'd0;
    for (lane = 0; lane < 8; lane = lane + 1) begin
      above_count = above_count + {3'd0, above[lane]};
      below_count = below_count + {3'd0, below[lane]};
    end
  end

  assign median_vote = {1'b0, above_count} - {1'b0, below_count};

  always @* begin
    median_sum = {2'd0, m} + ({{28{median_vote[4]}}, median_vote} << median_step);
    if (median_sum[32]) begin
      median_next = 31'd0;
    end else if (median_sum > MAXIMUM) begin
      median_next = MAXIMUM[30:0];
    end else begin
      median_next = median_sum[30:0];
    end
  end

  // MAD STAGE

  reg  [255:0] deviation;
  reg  [7:0]   positive;
  reg  [7:0]   mad_above;
  reg  [7:0]   mad_equal;
  reg  [7:0]   mad_below;
  reg  [3:0]   mad_above_count;
  reg  [3:0]   mad_below_count;
  reg  [32:0]  mad_sum;
  reg  [30:0]  mad_next;
  reg  [7:0]   flag_next;

  reg  [30:0]  history_1;            // d one beat back
  reg  [30:0]  history_2;            // d two beats back
  reg  [38:0]  threshold;            // K x d, eight times T

  wire [4:0]   mad_vote;

  always @* begin
    mad_above = 8'd0;
    mad_equal = 8'd0;
    mad_below = 8'd0;
    flag_next = 8'd0;
    for (lane = 0; lane < 8; lane = lane + 1) begin
      mad_below[lane] = deviation[32*lane +: 32] < {1'b0, d};
      mad_equal[lane] = deviation[32*lane +: 32] == {1'b0, d};
      mad_above[lane] = ~mad_below[lane] & ~mad_equal[lane];
      flag_next[lane] = mad_beat & positive[lane] & ({4'd0, deviation[32*lane +: 32], 3'd0} > threshold);
    end
  end

  always @* begin
    mad_above_count = 4'd0;
    mad_below_count = 4'd0;
    for (lane = 0; lane < 8; lane = lane + 1) begin
      mad_above_count = mad_above_count + {3'd0, mad_above[lane]};
      mad_below_count = mad_below_count + {3'd0, mad_below[lane]};
    end
  end

  assign mad_vote = {1'b0, mad_above_count} - {1'b0, mad_below_count};

  always @* begin
    mad_sum = {2'd0, d} + ({{28{mad_vote[4]}}, mad_vote} << mad_step);
    if (mad_sum[32] | (mad_sum < MINIMUM_MAD)) begin
      mad_next = MINIMUM_MAD[30:0];
    end else if (mad_sum > MAXIMUM) begin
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

  // LOOP REGISTERS
  // The median and MAD loops are compare, count, add and register with nothing
  // else in the path, so each holds one cycle at 130 MHz.

  always @(posedge clk) begin
    if (load_initial) begin
      m <= initial_m;
    end else if (load_saved) begin
      m <= saved_m;
    end else if (advance & median_beat) begin
      m <= median_next;
    end
  end

  always @(posedge clk) begin
    if (load_initial) begin
      d <= initial_d;
      history_1 <= initial_d;
      history_2 <= initial_d;
    end else if (load_saved) begin
      d <= saved_d;
      history_1 <= saved_d;
      history_2 <= saved_d;
    end else if (advance) begin
      if (mad_beat) begin
        d <= mad_next;
      end
      history_1 <= d;
      history_2 <= history_1;
    end
  end

  // THRESHOLD STAGE
  // The product is formed from d two beats back and used one beat later, so
  // a beat at the MAD stage compares against K x d(j-3). For an integer
  // deviation e, 8e > K x d is the same test as e > floor(K x d / 8).

  always @(posedge clk) begin
    if (advance) begin
      threshold <= {31'd0, k} * {8'd0, history_1};
    end
  end

  // STAGE REGISTERS

  always @(posedge clk) begin
    if (advance) begin
      deviation <= deviation_next;
      positive <= above;
    end
  end

  // The hit extractor takes the flags straight from the MAD stage, which
  // holds its beat until every flag is taken. A flagged deviation is positive
  // and below 2^31, so 31 bits carry it.
  genvar select;
  generate
    for (select = 0; select < 8; select = select + 1) begin : g_value
      assign value[31*select +: 31] = deviation[32*select +: 31];
    end
  endgenerate

  assign median = m;
  assign mad = d;
  assign flag = flag_next;
  assign flag_mad = history_2;

endmodule
