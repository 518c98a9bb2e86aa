// Boxcar sums at every width, taken as differences of the running sum.
module sps_boxcar #(
  parameter WIDTH_COUNT = 8
) (
  input                             clk,
  input                             rst_n,
  input                             scan_en,
  input                             advance,

  input                             in_valid,
  input  [1:0]                      in_kind,
  input                             in_lead,
  input  [7:0]                      in_count,
  input  [53:0]                     in_info,
  input  [183:0]                    in_sum,

  output                            out_valid,
  output [1:0]                      out_kind,
  output                            out_lead,
  output [7:0]                      out_count,
  output [53:0]                     out_info,
  output [WIDTH_COUNT*184-1:0]      out_boxcar
);

  localparam [1:0] KIND_HEADER = 2'd1;

  // Width k of N is round(64^(k/(N-1))) samples
  function integer width_samples;
    input integer count;
    input integer index;
    begin
      case (count * 8 + index)
        32: width_samples = 1;
        33: width_samples = 4;
        34: width_samples = 16;
        40: width_samples = 1;
        41: width_samples = 3;
        42: width_samples = 8;
        43: width_samples = 23;
        48: width_samples = 1;
        49: width_samples = 2;
        50: width_samples = 5;
        51: width_samples = 12;
        52: width_samples = 28;
        56: width_samples = 1;
        57: width_samples = 2;
        58: width_samples = 4;
        59: width_samples = 8;
        60: width_samples = 16;
        61: width_samples = 32;
        64: width_samples = 1;
        65: width_samples = 2;
        66: width_samples = 3;
        67: width_samples = 6;
        68: width_samples = 11;
        69: width_samples = 20;
        70: width_samples = 35;
        default: width_samples = 64;
      endcase
    end
  endfunction

  // SUM HISTORY
  // Entry k of a lane holds its sum of the beat k beats back. Rows reach back
  // at most eight beats and every row starts with eight lead-in beats, so the
  // history never needs clearing between rows.

  genvar width;
  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_history
      reg  [8*23-1:0] history;
      wire            history_clk;

      sps_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (history_clk)
      );

      always @(posedge history_clk) begin
        history <= {history[7*23-1:0], in_sum[23*lane +: 23]};
      end
    end
  endgenerate

  // DIFFERENCES

  wire [WIDTH_COUNT*184-1:0] boxcar_next;

  generate
    for (width = 0; width < WIDTH_COUNT; width = width + 1) begin : g_width
      for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
        localparam SAMPLES = width_samples(WIDTH_COUNT, width);
        localparam BACK = (SAMPLES - lane + 7) / 8;
        localparam SOURCE = lane - SAMPLES + 8 * BACK;
        if (BACK == 0) begin : g_same_beat
          assign boxcar_next[(8*width+lane)*23 +: 23] = in_sum[23*lane +: 23] - in_sum[23*SOURCE +: 23];
        end else begin : g_earlier_beat
          assign boxcar_next[(8*width+lane)*23 +: 23] = in_sum[23*lane +: 23] - g_history[SOURCE].history[23*(BACK-1) +: 23];
        end
      end
    end
  endgenerate

  // OUTPUT REGISTER

  reg                       valid_q;
  reg [1:0]                 kind_q;
  reg                       lead_q;
  reg [7:0]                 count_q;
  reg [53:0]                info_q;

  wire                      tag_clk;

  // The gate also opens in reset, so that the reset value is taken at a clock edge too.
  sps_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (advance | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
    end
  end

  always @(posedge tag_clk) begin
    kind_q <= in_kind;
    lead_q <= in_lead;
    count_q <= in_count;
    info_q <= in_info;
  end

  // Each width's boxcars go to its own statistics, so each has its own gate
  generate
    for (width = 0; width < WIDTH_COUNT; width = width + 1) begin : g_output
      reg  [183:0] boxcar_q;
      wire         boxcar_clk;

      sps_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (boxcar_clk)
      );

      // The first width's header word carries INIT_M and INIT_D, as the sums do.
      if (width == 0) begin : g_start_values
        always @(posedge boxcar_clk) begin
          boxcar_q <= (in_kind == KIND_HEADER) ? {boxcar_next[183:62], in_sum[61:0]} : boxcar_next[183:0];
        end
      end else begin : g_sums
        always @(posedge boxcar_clk) begin
          boxcar_q <= boxcar_next[184*width +: 184];
        end
      end

      assign out_boxcar[184*width +: 184] = boxcar_q;
    end
  endgenerate

  assign out_valid = valid_q;
  assign out_kind = kind_q;
  assign out_lead = lead_q;
  assign out_count = count_q;
  assign out_info = info_q;

endmodule
