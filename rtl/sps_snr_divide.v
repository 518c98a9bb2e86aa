// Pipelined S/N divider that turns queued groups of hits into the hit stream.
module sps_snr_divide (
  input         clk,
  input         rst_n,
  input         scan_en,

  // queue head, one group
  input         entry_valid,
  input  [1:0]  entry_kind,
  input  [75:0] entry_word,
  input  [75:0] entry_second,
  output        entry_pop,

  // hit stream
  output        hs_valid,
  input         hs_ready,
  output [1:0]  hs_kind,
  output [10:0] hs_time,
  output [2:0]  hs_width,
  output [15:0] hs_snr,
  output        hs_second,
  output [10:0] hs_second_time,
  output [2:0]  hs_second_width,
  output [15:0] hs_second_snr,
  output [5:0]  hs_beam,
  output [11:0] hs_dm,
  output [7:0]  hs_block,
  output [1:0]  hs_close,
  output [3:0]  hs_link_time,
  output [2:0]  hs_link_width,
  output [2:0]  hs_link_dm,

  output        busy
);

  localparam STAGES = 8;             // two quotient bits each
  localparam LANES = 2;

  localparam [1:0] KIND_DATA = 2'd0;
  localparam [1:0] KIND_GROUP = 2'd3;  // first hit of a group of two

  reg run;                           // pipeline may move, from the output buffer's fill

  wire entry_hit;

  assign entry_pop = run & entry_valid;
  assign entry_hit = (entry_kind == KIND_DATA) | (entry_kind == KIND_GROUP);

  // INPUT STAGE
  // A hit carries its time and width in the payload, a token its own fields. Lane 1
  // divides the second hit of a group, whose lane and width travel beside the
  // payload, because both hits of a group come from one beat.

  reg        input_valid;
  reg [1:0]  input_kind;
  reg [37:0] input_payload;
  reg        input_second;
  reg [5:0]  input_second_hit;       // lane and width
  reg [61:0] input_value;            // lane 1 in the upper half
  reg [61:0] input_divisor;

  wire       input_clk;

  // The input and stage gates also open in reset, so that the reset value is taken
  // at a clock edge too.
  sps_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (run | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= entry_valid;
    end
  end

  always @(posedge input_clk) begin
    input_kind <= entry_hit ? KIND_DATA : entry_kind;
    input_payload <= entry_hit ? {24'd0, entry_word[75:62]} : entry_word[37:0];
    input_second <= entry_kind == KIND_GROUP;
    input_second_hit <= entry_second[67:62];
    input_value <= {entry_second[61:31], entry_word[61:31]};
    input_divisor <= {entry_second[30:0], entry_word[30:0]};
  end

  // LONG DIVISION
  // The dividend is value x 256. Its top 23 bits seed the remainder, which
  // stays below the divisor unless the quotient saturates, and the low eight
  // value bits and then zeros are shifted in, two per stage. Both lanes share
  // the stage's valid, kind and payload.

  wire [STAGES-1:0] stage_valid;

  genvar stage;
  genvar lane;
  generate
    for (stage = 0; stage < STAGES; stage = stage + 1) begin : g_stage
      wire                from_valid;
      wire [1:0]          from_kind;
      wire [37:0]         from_payload;
      wire                from_second;
      wire [5:0]          from_second_hit;
      reg                 valid;
      reg  [1:0]          kind;
      reg  [37:0]         payload;
      reg                 second;
      reg  [5:0]          second_hit;
      wire                stage_clk;

      sps_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (run | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
      );

      if (stage == 0) begin : g_source
        assign from_valid = input_valid;
        assign from_kind = input_kind;
        assign from_payload = input_payload;
        assign from_second = input_second;
        assign from_second_hit = input_second_hit;
      end else begin : g_source
        assign from_valid = g_stage[stage-1].valid;
        assign from_kind = g_stage[stage-1].kind;
        assign from_payload = g_stage[stage-1].payload;
        assign from_second = g_stage[stage-1].second;
        assign from_second_hit = g_stage[stage-1].second_hit;
      end

      always @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
          valid <= 1'b0;
        end else begin
          valid <= from_valid;
        end
      end

      always @(posedge stage_clk) begin
        kind <= from_kind;
        payload <= from_payload;
        second <= from_second;
        second_hit <= from_second_hit;
      end

      assign stage_valid[stage] = valid;

      for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
        wire [30:0]         from_remainder;
        wire [30:0]         from_divisor;
        wire [1:0]          from_bits;
        wire                from_saturate;
        wire [31:0]         trial_1;
        wire [31:0]         less_1;
        wire                bit_1;
        wire [30:0]         remainder_1;
        wire [31:0]         trial_2;
        wire                bit_2;
        reg  [2*stage+1:0]  quotient;
        reg                 saturate;

        if (stage == 0) begin : g_source
          assign from_remainder = {8'd0, input_value[31*lane+8 +: 23]};
          assign from_divisor = input_divisor[31*lane +: 31];
          assign from_bits = input_value[31*lane+6 +: 2];
          assign from_saturate = ({8'd0, input_value[31*lane+8 +: 23]} >= input_divisor[31*lane +: 31]);

          always @(posedge stage_clk) begin
            quotient <= {bit_1, bit_2};
          end
        end else begin : g_source
          assign from_remainder = g_stage[stage-1].g_lane[lane].g_carry.remainder;
          assign from_divisor = g_stage[stage-1].g_lane[lane].g_carry.divisor;
          assign from_saturate = g_stage[stage-1].g_lane[lane].saturate;

          if (stage < 4) begin : g_bits
            assign from_bits = g_stage[stage-1].g_lane[lane].g_low.low[7-2*stage:6-2*stage];
          end else begin : g_zero
            assign from_bits = 2'd0;
          end

          always @(posedge stage_clk) begin
            quotient <= {g_stage[stage-1].g_lane[lane].quotient, bit_1, bit_2};
          end
        end

        // One subtraction per bit gives both the quotient bit and the new
        // remainder. The trial is below twice the divisor, so bit 31 of the
        // difference is its sign.
        assign trial_1 = {from_remainder, from_bits[1]};
        assign less_1 = trial_1 - {1'b0, from_divisor};
        assign bit_1 = ~less_1[31];
        assign remainder_1 = bit_1 ? less_1[30:0] : trial_1[30:0];
        assign trial_2 = {remainder_1, from_bits[0]};

        always @(posedge stage_clk) begin
          saturate <= from_saturate;
        end

        // The last stage needs neither remainder nor divisor, only its last bit
        if (stage < STAGES - 1) begin : g_carry
          wire [31:0] less_2;
          reg  [30:0] remainder;
          reg  [30:0] divisor;

          assign less_2 = trial_2 - {1'b0, from_divisor};
          assign bit_2 = ~less_2[31];

          always @(posedge stage_clk) begin
            remainder <= bit_2 ? less_2[30:0] : trial_2[30:0];
            divisor <= from_divisor;
          end
        end else begin : g_last
          assign bit_2 = (trial_2 >= {1'b0, from_divisor});
        end

        // Value bits still to be shifted in
        if (stage < 3) begin : g_low
          reg  [5-2*stage:0] low;
          wire [5-2*stage:0] low_next;

          if (stage == 0) begin : g_input
            assign low_next = input_value[31*lane +: 6];
          end else begin : g_previous
            assign low_next = g_stage[stage-1].g_lane[lane].g_low.low[5-2*stage:0];
          end

          always @(posedge stage_clk) begin
            low <= low_next;
          end
        end
      end
    end
  endgenerate

  // OUTPUT BUFFER
  // The head drives the stream straight from flops. run is the registered
  // "buffer not full", so hs_ready reaches only the buffer and never the
  // divider stages. An entry holds one group.

  reg  [1:0]  buffer_count;
  reg  [78:0] head;
  reg  [78:0] spare;

  wire        push;
  wire        pop;
  wire        head_load;
  wire        spare_load;
  wire        head_clk;
  wire        spare_clk;
  wire [78:0] result;
  wire [1:0]  buffer_count_next;
  wire [15:0] quotient;
  wire [15:0] second_quotient;
  wire [1:0]  head_kind;
  wire [37:0] head_payload;
  wire [15:0] head_quotient;
  wire        head_second;
  wire [5:0]  head_second_hit;
  wire [15:0] head_second_quotient;

  assign quotient = g_stage[STAGES-1].g_lane[0].saturate ? 16'hFFFF : g_stage[STAGES-1].g_lane[0].quotient;
  assign second_quotient = g_stage[STAGES-1].g_lane[1].saturate ? 16'hFFFF : g_stage[STAGES-1].g_lane[1].quotient;
  assign result = {g_stage[STAGES-1].kind, g_stage[STAGES-1].payload, quotient,
                   g_stage[STAGES-1].second, g_stage[STAGES-1].second_hit, second_quotient};
  assign push = run & g_stage[STAGES-1].valid;
  assign pop = hs_valid & hs_ready;
  assign buffer_count_next = buffer_count + {1'b0, push} - {1'b0, pop};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
      run <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      run <= (buffer_count_next != 2'd2);
    end
  end

  // The head takes the spare only when a pop leaves it behind, else the divider's result
  assign head_load = pop | (push & (buffer_count == 2'd0));
  assign spare_load = push & (buffer_count == 2'd1) & ~pop;

  sps_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  sps_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always @(posedge head_clk) begin
    head <= (buffer_count == 2'd2) ? spare : result;
  end

  always @(posedge spare_clk) begin
    spare <= result;
  end

  assign {head_kind, head_payload, head_quotient, head_second, head_second_hit, head_second_quotient} = head;

  assign hs_valid = (buffer_count != 2'd0);
  assign hs_kind = head_kind;
  assign hs_time = head_payload[13:3];
  assign hs_width = head_payload[2:0];
  assign hs_snr = head_quotient;
  assign hs_second = head_second;
  assign hs_second_time = {head_payload[13:6], head_second_hit[5:3]};
  assign hs_second_width = head_second_hit[2:0];
  assign hs_second_snr = head_second_quotient;
  assign hs_beam = head_payload[5:0];
  assign hs_dm = head_payload[17:6];
  assign hs_block = head_payload[25:18];
  assign hs_close = head_payload[27:26];
  assign hs_link_time = head_payload[31:28];
  assign hs_link_width = head_payload[34:32];
  assign hs_link_dm = head_payload[37:35];

  assign busy = (|stage_valid) | hs_valid;

endmodule
