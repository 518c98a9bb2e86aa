// Control and status registers and event counters in the core domain.
module sps_register_file (
  input         clk,
  input         rst_n,
  input         scan_en,

  // access from the register port
  input         access,
  input         access_write,
  input  [5:0]  access_address,
  input  [31:0] access_wdata,
  output [31:0] access_rdata,

  // settings
  output [7:0]  thresh_k,
  output [3:0]  median_step,
  output [3:0]  mad_step,
  output [30:0] init_m,
  output [30:0] init_d,
  output [3:0]  link_time,
  output [2:0]  link_width,
  output [2:0]  link_dm,
  output [2:0]  stat_sel,
  output        flush_request,
  input         flush_taken,

  // status
  input         row_open,
  input         dsp_busy,
  input         clusterer_busy,
  input         beam_valid,
  input  [5:0]  beam,
  input  [8:0]  fifo_count,
  input  [31:0] stat_m,
  input  [31:0] stat_d,
  input  [8:0]  labels_used,

  // counter events
  input         row_taken,
  input  [1:0]  hits_found,
  input  [6:0]  hits_unstored,
  input  [1:0]  dropped,             // hits dropped in this cycle
  input         record_written,
  input         short_row,
  input         extra_beat
);

  // ADDRESS MAP

  localparam [5:0] ADDRESS_ID       = 6'h00;
  localparam [5:0] ADDRESS_CMD      = 6'h01;
  localparam [5:0] ADDRESS_STATUS   = 6'h02;
  localparam [5:0] ADDRESS_THRESH   = 6'h03;
  localparam [5:0] ADDRESS_STEPS    = 6'h04;
  localparam [5:0] ADDRESS_INIT_M   = 6'h05;
  localparam [5:0] ADDRESS_INIT_D   = 6'h06;
  localparam [5:0] ADDRESS_LINK     = 6'h07;
  localparam [5:0] ADDRESS_STAT_SEL = 6'h08;
  localparam [5:0] ADDRESS_STAT_M   = 6'h09;
  localparam [5:0] ADDRESS_STAT_D   = 6'h0A;
  localparam [5:0] ADDRESS_ROWS     = 6'h0B;
  localparam [5:0] ADDRESS_HITS     = 6'h0C;
  localparam [5:0] ADDRESS_DROPPED  = 6'h0D;
  localparam [5:0] ADDRESS_UNSTORED = 6'h0E;
  localparam [5:0] ADDRESS_RECORDS  = 6'h0F;
  localparam [5:0] ADDRESS_ERRORS   = 6'h10;
  localparam [5:0] ADDRESS_LABELS   = 6'h11;

  localparam [31:0] BLOCK_ID = 32'h53505331;

  wire        write;
  wire        busy;
  wire        flush_write;
  wire        reset_active;
  wire        thresh_load;
  wire        steps_load;
  wire        init_m_load;
  wire        init_d_load;
  wire        link_load;
  wire        thresh_clk;
  wire        steps_clk;
  wire        init_m_clk;
  wire        init_d_clk;
  wire        link_clk;

  reg         flush_pending;
  reg  [7:0]  thresh_k_reg;
  reg  [3:0]  median_step_reg;
  reg  [3:0]  mad_step_reg;
  reg  [30:0] init_m_reg;
  reg  [30:0] init_d_reg;
  reg  [3:0]  link_time_reg;
  reg  [2:0]  link_width_reg;
  reg  [2:0]  link_dm_reg;
  reg  [2:0]  stat_sel_reg;
  reg  [31:0] rows_count;
  reg  [31:0] hits_count;
  reg  [31:0] dropped_count;
  reg  [31:0] unstored_count;
  reg  [31:0] records_count;
  reg  [15:0] short_row_count;
  reg  [15:0] extra_beat_count;
  reg  [31:0] read_mux;

  assign write = access & access_write;

  // SETTINGS

  // Each register that a write loads takes its clock through a gate. The
  // enables decode the port's held address, stable since two clk edges before
  // the access, with its access flops. Every gate also opens in reset, so that
  // the reset value is loaded at a clock edge even when the reset starts low
  // without an edge, as in a simulation that starts from zero.
  assign reset_active = ~rst_n;
  assign thresh_load = reset_active | write & (access_address == ADDRESS_THRESH);
  assign steps_load = reset_active | write & (access_address == ADDRESS_STEPS);
  assign init_m_load = reset_active | write & (access_address == ADDRESS_INIT_M);
  assign init_d_load = reset_active | write & (access_address == ADDRESS_INIT_D);
  assign link_load = reset_active | write & (access_address == ADDRESS_LINK);

  sps_clock_gate u_thresh_gate (
    .clk         (clk),
    .enable      (thresh_load),
    .test_enable (scan_en),
    .gated_clk   (thresh_clk)
  );

  always @(posedge thresh_clk or negedge rst_n) begin
    if (!rst_n) begin
      thresh_k_reg <= 8'h30;
    end else begin
      thresh_k_reg <= access_wdata[7:0];
    end
  end

  sps_clock_gate u_steps_gate (
    .clk         (clk),
    .enable      (steps_load),
    .test_enable (scan_en),
    .gated_clk   (steps_clk)
  );

  always @(posedge steps_clk or negedge rst_n) begin
    if (!rst_n) begin
      median_step_reg <= 4'd9;
      mad_step_reg <= 4'd8;
    end else begin
      median_step_reg <= access_wdata[3:0];
      mad_step_reg <= access_wdata[11:8];
    end
  end

  sps_clock_gate u_init_m_gate (
    .clk         (clk),
    .enable      (init_m_load),
    .test_enable (scan_en),
    .gated_clk   (init_m_clk)
  );

  always @(posedge init_m_clk or negedge rst_n) begin
    if (!rst_n) begin
      init_m_reg <= 31'd0;
    end else begin
      init_m_reg <= access_wdata[30:0];
    end
  end

  sps_clock_gate u_init_d_gate (
    .clk         (clk),
    .enable      (init_d_load),
    .test_enable (scan_en),
    .gated_clk   (init_d_clk)
  );

  always @(posedge init_d_clk or negedge rst_n) begin
    if (!rst_n) begin
      init_d_reg <= 31'h200;
    end else begin
      init_d_reg <= access_wdata[30:0];
    end
  end

  sps_clock_gate u_link_gate (
    .clk         (clk),
    .enable      (link_load),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  always @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_time_reg <= 4'd4;
      link_width_reg <= 3'd1;
      link_dm_reg <= 3'd2;
    end else begin
      link_time_reg <= access_wdata[3:0];
      link_width_reg <= access_wdata[10:8];
      link_dm_reg <= access_wdata[18:16];
    end
  end

  // Three flops do not pay for a gate
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_sel_reg <= 3'd0;
    end else if (write & (access_address == ADDRESS_STAT_SEL)) begin
      stat_sel_reg <= access_wdata[2:0];
    end
  end

  assign thresh_k = thresh_k_reg;
  assign median_step = median_step_reg;
  assign mad_step = mad_step_reg;
  assign init_m = init_m_reg;
  assign init_d = init_d_reg;
  assign link_time = link_time_reg;
  assign link_width = link_width_reg;
  assign stat_sel = stat_sel_reg;

  // LINK_DM reads back as written, and its copies are limited to 1 to 4
  assign link_dm = (link_dm_reg == 3'd0) ? 3'd1 : (link_dm_reg > 3'd4) ? 3'd4 : link_dm_reg;

  // FLUSH

  // A request written in the cycle the pending flush is taken merges with it
  assign flush_write = write & (access_address == ADDRESS_CMD) & access_wdata[0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
    end else if (flush_taken) begin
      flush_pending <= 1'b0;
    end else if (flush_write) begin
      flush_pending <= 1'b1;
    end
  end

  assign flush_request = flush_pending;

  assign busy = dsp_busy | clusterer_busy | flush_pending;

  // COUNTERS

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_count <= 32'd0;
    end else if (row_taken) begin
      rows_count <= rows_count + 32'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hits_count <= 32'd0;
    end else begin
      hits_count <= hits_count + {30'd0, hits_found} + {25'd0, hits_unstored};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count <= 32'd0;
    end else begin
      dropped_count <= dropped_count + {30'd0, dropped};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unstored_count <= 32'd0;
    end else begin
      unstored_count <= unstored_count + {25'd0, hits_unstored};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      records_count <= 32'd0;
    end else if (record_written) begin
      records_count <= records_count + 32'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      short_row_count <= 16'd0;
    end else if (short_row) begin
      short_row_count <= short_row_count + 16'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      extra_beat_count <= 16'd0;
    end else if (extra_beat) begin
      extra_beat_count <= extra_beat_count + 16'd1;
    end
  end

  // READ MUX

  always @(*) begin
    case (access_address)
      ADDRESS_ID: begin
        read_mux = BLOCK_ID;
      end
      ADDRESS_CMD: begin
        read_mux = {31'd0, flush_pending};
      end
      ADDRESS_STATUS: begin
        read_mux = {7'd0, fifo_count, 2'd0, beam, 5'd0, beam_valid, busy, row_open};
      end
      ADDRESS_THRESH: begin
        read_mux = {24'd0, thresh_k_reg};
      end
      ADDRESS_STEPS: begin
        read_mux = {20'd0, mad_step_reg, 4'd0, median_step_reg};
      end
      ADDRESS_INIT_M: begin
        read_mux = {1'b0, init_m_reg};
      end
      ADDRESS_INIT_D: begin
        read_mux = {1'b0, init_d_reg};
      end
      ADDRESS_LINK: begin
        read_mux = {13'd0, link_dm_reg, 5'd0, link_width_reg, 4'd0, link_time_reg};
      end
      ADDRESS_STAT_SEL: begin
        read_mux = {29'd0, stat_sel_reg};
      end
      ADDRESS_STAT_M: begin
        read_mux = beam_valid ? stat_m : 32'd0;
      end
      ADDRESS_STAT_D: begin
        read_mux = beam_valid ? stat_d : 32'd0;
      end
      ADDRESS_ROWS: begin
        read_mux = rows_count;
      end
      ADDRESS_HITS: begin
        read_mux = hits_count;
      end
      ADDRESS_DROPPED: begin
        read_mux = dropped_count;
      end
      ADDRESS_UNSTORED: begin
        read_mux = unstored_count;
      end
      ADDRESS_RECORDS: begin
        read_mux = records_count;
      end
      ADDRESS_ERRORS: begin
        read_mux = {extra_beat_count, short_row_count};
      end
      ADDRESS_LABELS: begin
        read_mux = {23'd0, labels_used};
      end
      default: begin
        read_mux = 32'd0;
      end
    endcase
  end

  assign access_rdata = read_mux;

endmodule
