// Input flops, skid buffer and row framing of the dedisperser stream.
module sps_ingress (
  input          clk,
  input          rst_n,
  input          scan_en,

  // dedisperser
  input          dd_valid,
  input          dd_header,
  input  [127:0] dd_data,
  output         dd_ready,

  // settings copied as each beat is taken
  input  [7:0]   thresh_k,
  input  [3:0]   median_step,
  input  [3:0]   mad_step,
  input  [3:0]   link_time,
  input  [2:0]   link_width,
  input  [2:0]   link_dm,
  input  [30:0]  init_m,
  input  [30:0]  init_d,

  // flush
  input          flush_request,
  output         flush_taken,

  // pipeline control
  input          extract_ready,
  input          stats_hold,
  input          downstream_valid,
  output         advance,

  // beat to the prefix sum
  output         beat_valid,
  output [1:0]   beat_kind,
  output         beat_lead,
  output [7:0]   beat_count,
  output [53:0]  beat_info,
  output [127:0] beat_data,

  // status
  output         row_open,
  output         row_taken,
  output         short_row,
  output         extra_beat,
  output         busy
);

  localparam [1:0] KIND_DATA   = 2'd0;
  localparam [1:0] KIND_HEADER = 2'd1;
  localparam [1:0] KIND_FLUSH  = 2'd2;

  localparam [1:0] CLOSE_AGE   = 2'd0;
  localparam [1:0] CLOSE_BEAM  = 2'd1;
  localparam [1:0] CLOSE_BLOCK = 2'd2;

  localparam [8:0] LAST_BEAT   = 9'd263;

  // INPUT FLOPS

  reg         input_valid;           // dd_valid as sampled
  reg         input_ready;           // dd_ready in the same cycle
  reg         input_header;
  reg [127:0] input_data;
  reg   [9:0] input_link;            // LINK in the cycle the beat was taken
  reg  [15:0] input_settings;        // STEPS and THRESH in that cycle
  reg  [61:0] input_init;            // INIT_M and INIT_D in that cycle
  reg         ready;

  wire        arrived;
  wire [127:0] input_word;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_ready <= 1'b0;
    end else begin
      input_valid <= dd_valid;
      input_ready <= ready;
    end
  end

  always @(posedge clk) begin
    input_header <= dd_header;
    input_data <= dd_data;
    input_link <= {link_dm, link_width, link_time};
    input_settings <= {mad_step, median_step, thresh_k};
    input_init <= {init_m, init_d};
  end

  assign arrived = input_valid & input_ready;

  // A header word uses bits 33:0, so INIT_M and INIT_D of the take's cycle
  // ride in bits 95:34 to the normalizer, which loads them with the row.
  assign input_word = input_header ? {input_data[127:96], input_init, input_data[33:0]} : input_data;

  // SKID BUFFER

  reg  [1:0]   skid_count;
  reg          skid_header_0;
  reg          skid_header_1;
  reg  [127:0] skid_data_0;
  reg  [127:0] skid_data_1;
  reg  [9:0]   skid_link_0;
  reg  [9:0]   skid_link_1;
  reg  [15:0]  skid_settings_0;
  reg  [15:0]  skid_settings_1;

  wire         skid_any;
  wire         head_valid;
  wire         head_header;
  wire [127:0] head_data;
  wire [9:0]   head_link;
  wire [15:0]  head_settings;
  wire         pop;
  wire         bypass;
  wire         store;
  wire         unload;
  wire [1:0]   skid_count_next;
  wire         skid_load_0;
  wire         skid_load_1;
  wire         skid_clk_0;
  wire         skid_clk_1;

  assign skid_any = (skid_count != 2'd0);
  assign head_valid = skid_any | arrived;
  assign head_header = skid_any ? skid_header_0 : input_header;
  assign head_data = skid_any ? skid_data_0 : input_word;
  assign head_link = skid_any ? skid_link_0 : input_link;
  assign head_settings = skid_any ? skid_settings_0 : input_settings;

  assign bypass = pop & ~skid_any;
  assign store = arrived & ~bypass;
  assign unload = pop & skid_any;
  assign skid_count_next = skid_count + {1'b0, store} - {1'b0, unload};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  assign skid_load_0 = unload | (store & ~skid_any);
  assign skid_load_1 = store & ((skid_count == 2'd2) | ((skid_count == 2'd1) & ~unload));

  sps_clock_gate u_skid_gate_0 (
    .clk         (clk),
    .enable      (skid_load_0),
    .test_enable (scan_en),
    .gated_clk   (skid_clk_0)
  );

  sps_clock_gate u_skid_gate_1 (
    .clk         (clk),
    .enable      (skid_load_1),
    .test_enable (scan_en),
    .gated_clk   (skid_clk_1)
  );

  always @(posedge skid_clk_0) begin
    skid_header_0 <= (skid_count == 2'd2) ? skid_header_1 : input_header;
    skid_data_0 <= (skid_count == 2'd2) ? skid_data_1 : input_word;
    skid_link_0 <= (skid_count == 2'd2) ? skid_link_1 : input_link;
    skid_settings_0 <= (skid_count == 2'd2) ? skid_settings_1 : input_settings;
  end

  always @(posedge skid_clk_1) begin
    skid_header_1 <= input_header;
    skid_data_1 <= input_word;
    skid_link_1 <= input_link;
    skid_settings_1 <= input_settings;
  end

  // A beat taken in this cycle may still land in the skid buffer two cycles
  // later, so ready is offered only while that cannot overflow it.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= (skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & ~ready);
    end
  end

  assign dd_ready = ready;

  // FLUSH PLACE
  // A flush takes its place in the stream as the beats are taken at the input,
  // which can be long before they leave the skid buffer: at once when no row is
  // open there, else with the last beat of the open row or the header that ends
  // it early. It takes its LINK copy at that point, as a header takes its copy
  // when it is taken, so a LINK write that lands later never changes either.
  // The flush is offered once the beats held ahead of its place have left.

  reg         arrival_open;          // row open as seen at the input flops
  reg  [8:0]  arrival_number;
  reg         flush_placed;
  reg  [1:0]  flush_ahead;           // held beats still ahead of the placed flush
  reg  [9:0]  flush_link;
  reg         flush_taken_pulse;

  wire        arrival_ends;
  wire        arrival_step;
  wire        arrival_clk;
  wire        place_flush;
  wire [1:0]  held_ahead;
  wire        offer_flush;
  wire [9:0]  flush_copy;
  wire        flush_link_clk;

  assign arrival_ends = arrived & (input_header | (arrival_number == LAST_BEAT));
  assign arrival_step = arrived & (input_header | arrival_open);

  // Gates of flops with a reset also open in reset, so that the reset value is
  // taken at a clock edge too.
  sps_clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      (arrival_step | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  always @(posedge arrival_clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_open <= 1'b0;
      arrival_number <= 9'd0;
    end else if (input_header) begin
      arrival_open <= 1'b1;
      arrival_number <= 9'd0;
    end else begin
      arrival_open <= (arrival_number != LAST_BEAT);
      arrival_number <= arrival_number + 9'd1;
    end
  end

  // The flush register clears one cycle after flush_taken, so the request is
  // ignored in that cycle to avoid placing it twice.
  assign place_flush = flush_request & ~flush_taken_pulse & ~flush_placed & (~arrival_open | arrival_ends);

  // Of the beat arriving now, only a row's last data beat lies ahead of the place
  assign held_ahead = skid_count + {1'b0, arrived & arrival_open & ~input_header};
  assign offer_flush = place_flush ? (held_ahead == 2'd0) : flush_placed & (flush_ahead == 2'd0);
  assign flush_copy = flush_placed ? flush_link : arrived ? input_link : {link_dm, link_width, link_time};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_placed <= 1'b0;
      flush_ahead <= 2'd0;
    end else if (advance & offer_flush) begin
      flush_placed <= 1'b0;
    end else if (place_flush) begin
      flush_placed <= 1'b1;
      flush_ahead <= held_ahead - {1'b0, pop};
    end else if (flush_placed & pop) begin
      flush_ahead <= flush_ahead - 2'd1;
    end
  end

  sps_clock_gate u_flush_link_gate (
    .clk         (clk),
    .enable      (place_flush),
    .test_enable (scan_en),
    .gated_clk   (flush_link_clk)
  );

  // A flush is placed only while none is placed, so the copy is the LINK of now
  always @(posedge flush_link_clk) begin
    flush_link <= arrived ? input_link : {link_dm, link_width, link_time};
  end

  // ROW FRAMING

  reg         open;
  reg  [8:0]  beat_number;
  reg         first_header;          // no header taken since reset
  reg  [5:0]  last_beam;
  reg  [15:0] last_block;
  reg         beat_valid_q;

  wire        offer_header;
  wire        offer_data;
  wire        discard;
  wire        offer;
  wire        drain;
  wire [5:0]  head_beam;
  wire [11:0] head_dm;
  wire [15:0] head_block;
  wire [1:0]  close_cause;
  wire        beat_step;
  wire        beat_number_clk;

  assign offer_header = ~offer_flush & head_valid & head_header;
  assign offer_data = ~offer_flush & head_valid & ~head_header & open;
  assign discard = ~offer_flush & head_valid & ~head_header & ~open;
  assign offer = offer_flush | offer_header | offer_data;

  // Empty beats run only between rows, until the last row has left the pipeline
  assign drain = ~open & (beat_valid_q | downstream_valid);
  assign advance = extract_ready & ~stats_hold & (offer | drain);
  assign pop = (advance & (offer_header | offer_data)) | discard;

  assign head_beam = head_data[5:0];
  assign head_dm = head_data[17:6];
  assign head_block = head_data[33:18];
  assign close_cause = (first_header | (head_beam != last_beam)) ? CLOSE_BEAM :
                       (head_block != last_block) ? CLOSE_BLOCK : CLOSE_AGE;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else if (advance & offer_flush) begin
      open <= 1'b0;
    end else if (advance & offer_header) begin
      open <= 1'b1;
    end else if (advance & offer_data) begin
      open <= (beat_number != LAST_BEAT);
    end
  end

  // A flush leaves the beat number as it is
  assign beat_step = advance & (offer_header | offer_data);

  sps_clock_gate u_beat_number_gate (
    .clk         (clk),
    .enable      (beat_step | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_number_clk)
  );

  always @(posedge beat_number_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_number <= 9'd0;
    end else if (offer_header) begin
      beat_number <= 9'd0;
    end else begin
      beat_number <= beat_number + 9'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_header <= 1'b1;
      last_beam <= 6'd0;
      last_block <= 16'd0;
    end else if (advance & offer_header) begin
      first_header <= 1'b0;
      last_beam <= head_beam;
      last_block <= head_block;
    end
  end

  // BEAT REGISTER

  reg  [1:0]  beat_kind_q;
  reg         beat_lead_q;
  reg  [7:0]  beat_count_q;
  reg  [53:0] beat_info_q;
  reg [127:0] beat_data_q;

  wire [7:0]  data_number;
  wire        beat_clk;

  assign data_number = beat_number[7:0] - 8'd8;

  sps_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (advance | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= offer;
    end
  end

  always @(posedge beat_clk) begin
    beat_kind_q <= offer_flush ? KIND_FLUSH : offer_header ? KIND_HEADER : KIND_DATA;
    beat_lead_q <= (beat_number < 9'd8);
    beat_count_q <= (beat_number < 9'd8) ? beat_number[7:0] : data_number;
    beat_info_q <= {head_settings, offer_flush ? flush_copy : head_link, close_cause,
                    head_block[7:0], head_dm, head_beam};
    beat_data_q <= head_data;
  end

  assign beat_valid = beat_valid_q;
  assign beat_kind = beat_kind_q;
  assign beat_lead = beat_lead_q;
  assign beat_count = beat_count_q;
  assign beat_info = beat_info_q;
  assign beat_data = beat_data_q;

  // EVENTS

  reg row_taken_pulse;
  reg short_row_pulse;
  reg extra_beat_pulse;

  // A row ended by a header is counted once, at the flush when one goes first
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_taken_pulse <= 1'b0;
      row_taken_pulse <= 1'b0;
      short_row_pulse <= 1'b0;
      extra_beat_pulse <= 1'b0;
    end else begin
      flush_taken_pulse <= advance & offer_flush;
      row_taken_pulse <= advance & offer_header;
      short_row_pulse <= advance & (offer_flush | offer_header) & open;
      extra_beat_pulse <= discard;
    end
  end

  assign flush_taken = flush_taken_pulse;
  assign row_open = open;
  assign row_taken = row_taken_pulse;
  assign short_row = short_row_pulse;
  assign extra_beat = extra_beat_pulse;
  assign busy = arrived | skid_any | beat_valid_q;

endmodule
