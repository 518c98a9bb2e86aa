// Median and MAD normalizer of every width, with the per-beam save and load through STATS.
module sps_normalizer #(
  parameter WIDTH_COUNT = 8
) (
  input                            clk,
  input                            rst_n,
  input                            scan_en,
  input                            advance,

  // boxcars
  input                            in_valid,
  input  [1:0]                     in_kind,
  input                            in_lead,
  input  [7:0]                     in_count,
  input  [53:0]                    in_info,
  input  [WIDTH_COUNT*184-1:0]     in_boxcar,

  // readback
  input  [2:0]                     stat_sel,
  output [31:0]                    stat_m,
  output [31:0]                    stat_d,
  output                           beam_valid,
  output [5:0]                     beam,

  // control
  output                           stats_hold,
  output                           occupied,
  output                           busy,

  // beat in the MAD stage with its flags, lane-major (lane x WIDTH_COUNT + width)
  output                           out_valid,
  output [1:0]                     out_kind,
  output [7:0]                     out_count,
  output [37:0]                    out_info,
  output [8*WIDTH_COUNT-1:0]       out_flag,
  output [8*WIDTH_COUNT*31-1:0]    out_value,
  output [WIDTH_COUNT*31-1:0]      out_mad
);

  localparam [1:0] KIND_DATA   = 2'd0;
  localparam [1:0] KIND_HEADER = 2'd1;
  localparam [1:0] CLOSE_BEAM  = 2'd1;
  localparam [31:0] LAST_INDEX = WIDTH_COUNT - 1;
  localparam [2:0]  LAST_WIDTH = LAST_INDEX[2:0];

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

  // CLOCK GATE

  reg  [2:0] state;
  reg        done;
  reg        mad_valid;
  reg [1:0]  mad_kind;
  reg        mad_lead;
  reg [7:0]  mad_count;
  reg [37:0] mad_info;

  wire       gated_clk;
  wire       clock_enable;

  localparam [2:0] STATE_IDLE    = 3'd0;
  localparam [2:0] STATE_SAVE    = 3'd1;
  localparam [2:0] STATE_READ    = 3'd2;
  localparam [2:0] STATE_WAIT    = 3'd3;
  localparam [2:0] STATE_INITIAL = 3'd4;
  localparam [2:0] STATE_FINISH  = 3'd5;

  // A header that changes the beam holds the pipeline at the MAD stage. By
  // then the last beat of the old row has updated m and d, and the new row's
  // first data beat is still eight beats away.
  assign stats_hold = mad_valid & (mad_kind == KIND_HEADER) & (mad_info[27:26] == CLOSE_BEAM) & ~done;
  assign clock_enable = advance | stats_hold | (state != STATE_IDLE);

  // This gate and the tag gate also open in reset, so that the reset value is taken
  // at a clock edge too.
  sps_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ROW SETTINGS
  // The copies change as the header leaves the median stage, after the last
  // beat of the previous row has passed both loops with the old values.

  reg [7:0]  row_k;
  reg [15:0] row_median_select;      // median step, one-hot
  reg [15:0] row_mad_select;         // MAD step, one-hot
  reg [30:0] row_init_m;             // INIT_M and INIT_D at the header's take
  reg [30:0] row_init_d;

  wire       row_load;
  wire       row_clk;

  integer step;

  assign row_load = advance & in_valid & (in_kind == KIND_HEADER);

  sps_clock_gate u_row_gate (
    .clk         (gated_clk),
    .enable      (row_load),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always @(posedge row_clk) begin
    row_k <= in_info[45:38];
    row_init_m <= in_boxcar[61:31];
    row_init_d <= in_boxcar[30:0];
    for (step = 0; step < 16; step = step + 1) begin
      row_median_select[step] <= (in_info[49:46] == step[3:0]);
      row_mad_select[step] <= (in_info[53:50] == step[3:0]);
    end
  end

  // STAGE TAGS

  wire       median_beat;
  wire       mad_beat;
  wire       tag_clk;

  assign median_beat = in_valid & (in_kind == KIND_DATA) & ~in_lead;
  assign mad_beat = mad_valid & (mad_kind == KIND_DATA) & ~mad_lead;

  sps_clock_gate u_tag_gate (
    .clk         (gated_clk),
    .enable      (advance | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      mad_valid <= 1'b0;
    end else begin
      mad_valid <= in_valid;
    end
  end

  always @(posedge tag_clk) begin
    mad_kind <= in_kind;
    mad_lead <= in_lead;
    mad_count <= in_count;
    mad_info <= in_info[37:0];
  end

  // WIDTHS

  reg                        load_saved;
  reg  [2:0]                 load_index;
  reg  [61:0]                capture;

  wire                       load_initial;
  wire [WIDTH_COUNT*31-1:0]  median;
  wire [WIDTH_COUNT*31-1:0]  mad;
  wire [WIDTH_COUNT*8-1:0]   flag;
  wire [WIDTH_COUNT*248-1:0] value;

  assign load_initial = (state == STATE_INITIAL);

  genvar width;
  genvar lane;
  generate
    for (width = 0; width < WIDTH_COUNT; width = width + 1) begin : g_width
      sps_width_stats #(
        .SAMPLES (width_samples(WIDTH_COUNT, width))
      ) u_width_stats (
        .clk           (gated_clk),
        .scan_en       (scan_en),
        .advance       (advance),
        .median_beat   (median_beat),
        .mad_beat      (mad_beat),
        .boxcar        (in_boxcar[184*width +: 184]),
        .median_select (row_median_select),
        .mad_select    (row_mad_select),
        .k             (row_k),
        .load_initial  (load_initial),
        .init_m        (row_init_m),
        .init_d        (row_init_d),
        .load_saved    (load_saved & (load_index == width)),
        .saved_m       (capture[61:31]),
        .saved_d       (capture[30:0]),
        .median        (median[31*width +: 31]),
        .mad           (mad[31*width +: 31]),
        .flag          (flag[8*width +: 8]),
        .value         (value[248*width +: 248]),
        .flag_mad      (out_mad[31*width +: 31])
      );
      for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
        assign out_flag[lane*WIDTH_COUNT + width] = flag[8*width + lane];
        assign out_value[(lane*WIDTH_COUNT + width)*31 +: 31] = value[248*width + 31*lane +: 31];
      end
    end
  endgenerate

  // STATS CONTROL
  // The cycle after a read keeps the SRAM idle and its data is captured at
  // the end of the next one, because the read path is a two-cycle path.

  reg        memory_enable;
  reg        memory_write;
  reg [8:0]  memory_address;
  reg [61:0] memory_wdata;
  reg [2:0]  index;
  reg        read_phase;
  reg        read_wait;
  reg        read_capture;
  reg [2:0]  wait_index;
  reg [2:0]  capture_index;
  reg        current_valid;
  reg [5:0]  current_beam;
  reg [63:0] seen;                   // beams saved since reset
  reg [30:0] save_m;
  reg [30:0] save_d;

  wire [5:0]  new_beam;
  wire [63:0] memory_rdata;

  assign new_beam = mad_info[5:0];

  integer select;

  always @* begin
    save_m = 31'd0;
    save_d = 31'd0;
    for (select = 0; select < WIDTH_COUNT; select = select + 1) begin
      if (index == select[2:0]) begin
        save_m = median[31*select +: 31];
        save_d = mad[31*select +: 31];
      end
    end
  end

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      index <= 3'd0;
      read_phase <= 1'b0;
      done <= 1'b0;
      current_valid <= 1'b0;
      current_beam <= 6'd0;
      seen <= 64'd0;
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      if (advance) begin
        done <= 1'b0;
      end
      case (state)
        STATE_IDLE: begin
          index <= 3'd0;
          read_phase <= 1'b0;
          if (stats_hold) begin
            state <= current_valid ? STATE_SAVE : seen[new_beam] ? STATE_READ : STATE_INITIAL;
          end
        end
        STATE_SAVE: begin
          memory_enable <= 1'b1;
          memory_write <= 1'b1;
          index <= index + 3'd1;
          if (index == LAST_WIDTH) begin
            seen[current_beam] <= 1'b1;
            index <= 3'd0;
            state <= seen[new_beam] ? STATE_READ : STATE_INITIAL;
          end
        end
        STATE_READ: begin
          read_phase <= ~read_phase;
          if (!read_phase) begin
            memory_enable <= 1'b1;
          end else begin
            index <= index + 3'd1;
            if (index == LAST_WIDTH) begin
              state <= STATE_WAIT;
            end
          end
        end
        STATE_WAIT: begin
          if (load_saved & (load_index == LAST_WIDTH)) begin
            state <= STATE_FINISH;
          end
        end
        STATE_INITIAL: begin
          state <= STATE_FINISH;
        end
        default: begin
          done <= 1'b1;
          current_valid <= 1'b1;
          current_beam <= new_beam;
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  always @(posedge gated_clk) begin
    memory_address <= {(state == STATE_SAVE) ? current_beam : new_beam, index};
    memory_wdata <= {save_m, save_d};
  end

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= 1'b0;
      read_capture <= 1'b0;
      load_saved <= 1'b0;
    end else begin
      read_wait <= memory_enable & ~memory_write;
      read_capture <= read_wait;
      load_saved <= read_capture;
    end
  end

  always @(posedge gated_clk) begin
    wait_index <= memory_address[2:0];
    capture_index <= wait_index;
    load_index <= capture_index;
  end

  sps_sram_1p512x64 u_stats (
    .clk   (gated_clk),
    .enable(memory_enable),
    .write (memory_write),
    .addr  (memory_address),
    .wdata ({2'd0, memory_wdata}),
    .rdata (memory_rdata)
  );

  // The constraints time the STATS read as a two-cycle path, which holds only
  // while the cycle after a read starts no access and leaves the data unused.
  stats_read_idle: assert property (@(posedge gated_clk) disable iff (!rst_n)
    !read_wait || (!memory_enable && !read_capture))
    else $error("STATS accessed or read data used in the cycle after a read");

  // Capture flops sit beside the macro
  wire capture_clk;

  sps_clock_gate u_capture_gate (
    .clk         (gated_clk),
    .enable      (read_capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always @(posedge capture_clk) begin
    capture <= memory_rdata[61:0];
  end

  // READBACK

  reg [30:0] selected_m;
  reg [30:0] selected_d;

  always @* begin
    selected_m = 31'd0;
    selected_d = 31'd0;
    for (select = 0; select < WIDTH_COUNT; select = select + 1) begin
      if (stat_sel == select[2:0]) begin
        selected_m = median[31*select +: 31];
        selected_d = mad[31*select +: 31];
      end
    end
  end

  assign stat_m = current_valid ? {1'b0, selected_m} : 32'd0;
  assign stat_d = current_valid ? {1'b0, selected_d} : 32'd0;
  assign beam_valid = current_valid;
  assign beam = current_beam;

  // OUTPUTS

  assign out_valid = mad_valid;
  assign out_kind = mad_kind;
  assign out_count = mad_count;
  assign out_info = mad_info;
  assign occupied = mad_valid;
  assign busy = mad_valid | stats_hold | (state != STATE_IDLE);

endmodule
