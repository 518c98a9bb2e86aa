// Running sum of the samples across the eight lanes, modulo 2^23.
module sps_prefix_sum (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          advance,

  input          in_valid,
  input  [1:0]   in_kind,
  input          in_lead,
  input  [7:0]   in_count,
  input  [53:0]  in_info,
  input  [127:0] in_data,

  output         out_valid,
  output [1:0]   out_kind,
  output         out_lead,
  output [7:0]   out_count,
  output [53:0]  out_info,
  output [183:0] out_sum,
  output         occupied
);

  localparam [1:0] KIND_DATA   = 2'd0;
  localparam [1:0] KIND_HEADER = 2'd1;

  // LANE PREFIX
  // Three levels of pairwise adds keep the eight-lane prefix at three adder delays.

  reg [151:0] level_1;
  reg [151:0] level_2;
  reg [151:0] prefix_next;

  integer lane;

  always @* begin
    for (lane = 0; lane < 8; lane = lane + 1) begin
      level_1[19*lane +: 19] = {3'd0, in_data[16*lane +: 16]};
      if (lane % 2 == 1) begin
        level_1[19*lane +: 19] = {3'd0, in_data[16*lane +: 16]} + {3'd0, in_data[16*(lane-1) +: 16]};
      end
    end
    for (lane = 0; lane < 8; lane = lane + 1) begin
      level_2[19*lane +: 19] = level_1[19*lane +: 19];
      if (lane % 4 >= 2) begin
        level_2[19*lane +: 19] = level_1[19*lane +: 19] + level_1[19*((lane/4)*4+1) +: 19];
      end
    end
    for (lane = 0; lane < 8; lane = lane + 1) begin
      prefix_next[19*lane +: 19] = level_2[19*lane +: 19];
      if (lane >= 4) begin
        prefix_next[19*lane +: 19] = level_2[19*lane +: 19] + level_2[19*3 +: 19];
      end
    end
  end

  // STAGE CLOCKS
  // The tags of both stages share one gate and each stage's sums have their own.

  wire        tag_clk;
  wire        stage_1_clk;
  wire        stage_2_clk;

  // Gates of flops with a reset also open in reset, so that the reset value is
  // taken at a clock edge too.
  sps_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (advance | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  sps_clock_gate u_stage_1_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_1_clk)
  );

  sps_clock_gate u_stage_2_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_2_clk)
  );

  // STAGE 1

  reg         stage_1_valid;
  reg [1:0]   stage_1_kind;
  reg         stage_1_lead;
  reg [7:0]   stage_1_count;
  reg [53:0]  stage_1_info;
  reg [151:0] stage_1_prefix;

  always @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1_valid <= 1'b0;
    end else begin
      stage_1_valid <= in_valid;
    end
  end

  always @(posedge tag_clk) begin
    stage_1_kind <= in_kind;
    stage_1_lead <= in_lead;
    stage_1_count <= in_count;
    stage_1_info <= in_info;
  end

  // A header's sums are never used, so its low bits carry INIT_M and INIT_D
  // from the header word on to the normalizer.
  always @(posedge stage_1_clk) begin
    stage_1_prefix <= (in_kind == KIND_HEADER) ? {prefix_next[151:62], in_data[95:34]} : prefix_next;
  end

  // CARRY FROM THE PREVIOUS BEAT

  reg  [22:0]  carry;
  reg  [183:0] sum_next;

  wire         stage_1_data;
  wire         stage_1_header;
  wire         carry_load;
  wire         carry_clk;

  assign stage_1_data = stage_1_valid & (stage_1_kind == KIND_DATA);
  assign stage_1_header = stage_1_valid & (stage_1_kind == KIND_HEADER);
  assign carry_load = advance & (stage_1_header | stage_1_data);

  sps_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (carry_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always @* begin
    for (lane = 0; lane < 8; lane = lane + 1) begin
      sum_next[23*lane +: 23] = carry + {4'd0, stage_1_prefix[19*lane +: 19]};
    end
  end

  // The sum restarts at every header
  always @(posedge carry_clk or negedge rst_n) begin
    if (!rst_n) begin
      carry <= 23'd0;
    end else if (stage_1_header) begin
      carry <= 23'd0;
    end else begin
      carry <= sum_next[183:161];
    end
  end

  // STAGE 2

  reg         stage_2_valid;
  reg [1:0]   stage_2_kind;
  reg         stage_2_lead;
  reg [7:0]   stage_2_count;
  reg [53:0]  stage_2_info;
  reg [183:0] stage_2_sum;

  always @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_2_valid <= 1'b0;
    end else begin
      stage_2_valid <= stage_1_valid;
    end
  end

  always @(posedge tag_clk) begin
    stage_2_kind <= stage_1_kind;
    stage_2_lead <= stage_1_lead;
    stage_2_count <= stage_1_count;
    stage_2_info <= stage_1_info;
  end

  always @(posedge stage_2_clk) begin
    stage_2_sum <= (stage_1_kind == KIND_HEADER) ? {sum_next[183:62], stage_1_prefix[61:0]} : sum_next;
  end

  assign out_valid = stage_2_valid;
  assign out_kind = stage_2_kind;
  assign out_lead = stage_2_lead;
  assign out_count = stage_2_count;
  assign out_info = stage_2_info;
  assign out_sum = stage_2_sum;
  assign occupied = stage_1_valid | stage_2_valid;

endmodule
