// Boxcar search chain from the dedisperser input to the hit stream.
module sps_dsp #(
  parameter WIDTH_COUNT = 8
) (
  input          clk,
  input          rst_n,
  input          scan_en,

  // dedisperser
  input          dd_valid,
  input          dd_header,
  input  [127:0] dd_data,
  output         dd_ready,

  // settings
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

  // statistics readback
  input  [2:0]   stat_sel,
  output [31:0]  stat_m,
  output [31:0]  stat_d,

  // status and counter events
  output         row_open,
  output         busy,
  output         beam_valid,
  output [5:0]   beam,
  output         row_taken,
  output         short_row,
  output         extra_beat,
  output [1:0]   hits_found,
  output [6:0]   hits_unstored,

  // hit stream
  output         hs_valid,
  input          hs_ready,
  output [1:0]   hs_kind,
  output [10:0]  hs_time,
  output [2:0]   hs_width,
  output [15:0]  hs_snr,
  output         hs_second,
  output [10:0]  hs_second_time,
  output [2:0]   hs_second_width,
  output [15:0]  hs_second_snr,
  output [5:0]   hs_beam,
  output [11:0]  hs_dm,
  output [7:0]   hs_block,
  output [1:0]   hs_close,
  output [3:0]   hs_link_time,
  output [2:0]   hs_link_width,
  output [2:0]   hs_link_dm
);

  // PIPELINE CONTROL

  wire                           advance;
  wire                           extract_ready;
  wire                           stats_hold;
  wire                           downstream_valid;
  wire                           prefix_occupied;
  wire                           normalizer_occupied;
  wire                           ingress_busy;
  wire                           normalizer_busy;
  wire                           extract_busy;
  wire                           divide_busy;

  // BEATS BETWEEN UNITS

  wire                           beat_valid;
  wire [1:0]                     beat_kind;
  wire                           beat_lead;
  wire [7:0]                     beat_count;
  wire [53:0]                    beat_info;
  wire [127:0]                   beat_data;

  wire                           sum_valid;
  wire [1:0]                     sum_kind;
  wire                           sum_lead;
  wire [7:0]                     sum_count;
  wire [53:0]                    sum_info;
  wire [183:0]                   sum_data;

  wire                           boxcar_valid;
  wire [1:0]                     boxcar_kind;
  wire                           boxcar_lead;
  wire [7:0]                     boxcar_count;
  wire [53:0]                    boxcar_info;
  wire [WIDTH_COUNT*184-1:0]     boxcar_data;

  wire                           flag_valid;
  wire [1:0]                     flag_kind;
  wire [7:0]                     flag_count;
  wire [37:0]                    flag_info;
  wire [8*WIDTH_COUNT-1:0]       flag_bits;
  wire [8*WIDTH_COUNT*31-1:0]    flag_value;
  wire [WIDTH_COUNT*31-1:0]      flag_mad;

  wire                           entry_valid;
  wire [1:0]                     entry_kind;
  wire [75:0]                    entry_word;
  wire [75:0]                    entry_second;
  wire                           entry_pop;

  assign downstream_valid = prefix_occupied | boxcar_valid | normalizer_occupied;
  assign busy = ingress_busy | prefix_occupied | boxcar_valid | normalizer_busy | extract_busy | divide_busy;

  // UNITS

  sps_ingress u_ingress (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .dd_valid         (dd_valid),
    .dd_header        (dd_header),
    .dd_data          (dd_data),
    .dd_ready         (dd_ready),
    .thresh_k         (thresh_k),
    .median_step      (median_step),
    .mad_step         (mad_step),
    .link_time        (link_time),
    .link_width       (link_width),
    .link_dm          (link_dm),
    .init_m           (init_m),
    .init_d           (init_d),
    .flush_request    (flush_request),
    .flush_taken      (flush_taken),
    .extract_ready    (extract_ready),
    .stats_hold       (stats_hold),
    .downstream_valid (downstream_valid),
    .advance          (advance),
    .beat_valid       (beat_valid),
    .beat_kind        (beat_kind),
    .beat_lead        (beat_lead),
    .beat_count       (beat_count),
    .beat_info        (beat_info),
    .beat_data        (beat_data),
    .row_open         (row_open),
    .row_taken        (row_taken),
    .short_row        (short_row),
    .extra_beat       (extra_beat),
    .busy             (ingress_busy)
  );

  sps_prefix_sum u_prefix_sum (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .advance   (advance),
    .in_valid  (beat_valid),
    .in_kind   (beat_kind),
    .in_lead   (beat_lead),
    .in_count  (beat_count),
    .in_info   (beat_info),
    .in_data   (beat_data),
    .out_valid (sum_valid),
    .out_kind  (sum_kind),
    .out_lead  (sum_lead),
    .out_count (sum_count),
    .out_info  (sum_info),
    .out_sum   (sum_data),
    .occupied  (prefix_occupied)
  );

  sps_boxcar #(
    .WIDTH_COUNT (WIDTH_COUNT)
  ) u_boxcar (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .advance    (advance),
    .in_valid   (sum_valid),
    .in_kind    (sum_kind),
    .in_lead    (sum_lead),
    .in_count   (sum_count),
    .in_info    (sum_info),
    .in_sum     (sum_data),
    .out_valid  (boxcar_valid),
    .out_kind   (boxcar_kind),
    .out_lead   (boxcar_lead),
    .out_count  (boxcar_count),
    .out_info   (boxcar_info),
    .out_boxcar (boxcar_data)
  );

  sps_normalizer #(
    .WIDTH_COUNT (WIDTH_COUNT)
  ) u_normalizer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .advance    (advance),
    .in_valid   (boxcar_valid),
    .in_kind    (boxcar_kind),
    .in_lead    (boxcar_lead),
    .in_count   (boxcar_count),
    .in_info    (boxcar_info),
    .in_boxcar  (boxcar_data),
    .stat_sel   (stat_sel),
    .stat_m     (stat_m),
    .stat_d     (stat_d),
    .beam_valid (beam_valid),
    .beam       (beam),
    .stats_hold (stats_hold),
    .occupied   (normalizer_occupied),
    .busy       (normalizer_busy),
    .out_valid  (flag_valid),
    .out_kind   (flag_kind),
    .out_count  (flag_count),
    .out_info   (flag_info),
    .out_flag   (flag_bits),
    .out_value  (flag_value),
    .out_mad    (flag_mad)
  );

  sps_hit_extract #(
    .WIDTH_COUNT (WIDTH_COUNT)
  ) u_hit_extract (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .in_valid      (flag_valid),
    .in_kind       (flag_kind),
    .in_count      (flag_count),
    .in_info       (flag_info),
    .in_flag       (flag_bits),
    .in_value      (flag_value),
    .in_mad        (flag_mad),
    .ready         (extract_ready),
    .entry_valid   (entry_valid),
    .entry_kind    (entry_kind),
    .entry_word    (entry_word),
    .entry_second  (entry_second),
    .entry_pop     (entry_pop),
    .hits_found    (hits_found),
    .hits_unstored (hits_unstored),
    .busy          (extract_busy)
  );

  sps_snr_divide u_snr_divide (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .entry_valid     (entry_valid),
    .entry_kind      (entry_kind),
    .entry_word      (entry_word),
    .entry_second    (entry_second),
    .entry_pop       (entry_pop),
    .hs_valid        (hs_valid),
    .hs_ready        (hs_ready),
    .hs_kind         (hs_kind),
    .hs_time         (hs_time),
    .hs_width        (hs_width),
    .hs_snr          (hs_snr),
    .hs_second       (hs_second),
    .hs_second_time  (hs_second_time),
    .hs_second_width (hs_second_width),
    .hs_second_snr   (hs_second_snr),
    .hs_beam         (hs_beam),
    .hs_dm           (hs_dm),
    .hs_block        (hs_block),
    .hs_close        (hs_close),
    .hs_link_time    (hs_link_time),
    .hs_link_width   (hs_link_width),
    .hs_link_dm      (hs_link_dm),
    .busy            (divide_busy)
  );

endmodule
