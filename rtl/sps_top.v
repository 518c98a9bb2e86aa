// Single-pulse search block: boxcar search, clusterer, output FIFO and registers.
module sps_top #(
  parameter WIDTH_COUNT = 4
) (
  input          clk,
  input          rst_n,

  input          dd_valid,
  input          dd_header,
  input  [127:0] dd_data,
  output         dd_ready,

  output         cand_valid,
  output [127:0] cand_data,
  input          cand_ready,

  input          reg_clk,
  input          reg_rst_n,
  input          reg_req,
  input          reg_write,
  input  [5:0]   reg_addr,
  input  [31:0]  reg_wdata,
  output         reg_ack,
  output [31:0]  reg_rdata,

  input          test_mode,
  input          scan_en,
  input  [16:0]  scan_in,
  output [16:0]  scan_out
);

  // RESETS

  wire core_reset_n;                 // rst_n, held off while the register port is open
  wire core_rst_n;                   // core_reset_n released in clk
  wire register_rst_n;               // reg_rst_n released in reg_clk
  wire port_open_core;               // register port open, synchronized into clk

  // rst_n reaches the core only once the register port has dropped its
  // request and stopped taking acknowledges, so reg_ack never reports an
  // access that the reset then erases. A port held in reset by reg_rst_n
  // takes none, so the core reset need not wait then. Scan takes rst_n
  // straight from the pin.
  assign core_reset_n = rst_n | (port_open_core & reg_rst_n & ~test_mode);

  sps_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_reset_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // Every unit takes its reset from a flop pair of its own, placed with the
  // unit and released by the core synchronizer, so that no reset net spans
  // the die and all units leave reset in the same cycle.
  wire dsp_rst_n;
  wire clusterer_rst_n;
  wire fifo_rst_n;
  wire register_file_rst_n;
  wire port_core_rst_n;              // core side of the register port

  sps_reset_sync u_dsp_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (dsp_rst_n)
  );

  sps_reset_sync u_clusterer_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (clusterer_rst_n)
  );

  sps_reset_sync u_fifo_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fifo_rst_n)
  );

  sps_reset_sync u_register_file_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (register_file_rst_n)
  );

  sps_reset_sync u_port_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_core_rst_n)
  );

  sps_reset_sync u_register_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (register_rst_n)
  );

  // SETTINGS AND STATUS

  wire [7:0]   thresh_k;
  wire [3:0]   median_step;
  wire [3:0]   mad_step;
  wire [30:0]  init_m;
  wire [30:0]  init_d;
  wire [3:0]   link_time;
  wire [2:0]   link_width;
  wire [2:0]   link_dm;
  wire [2:0]   stat_sel;
  wire         flush_request;
  wire         flush_taken;
  wire [31:0]  stat_m;
  wire [31:0]  stat_d;
  wire         row_open;
  wire         dsp_busy;
  wire         beam_valid;
  wire [5:0]   beam;
  wire         row_taken;
  wire         short_row;
  wire         extra_beat;
  wire [1:0]   hits_found;
  wire [6:0]   hits_unstored;
  wire [1:0]   dropped;
  wire [8:0]   labels_used;
  wire         clusterer_busy;
  wire [8:0]   fifo_count;
  wire         record_written;

  // HIT STREAM AND RECORDS

  wire         hs_valid;
  wire         hs_ready;
  wire [1:0]   hs_kind;
  wire [10:0]  hs_time;
  wire [2:0]   hs_width;
  wire [15:0]  hs_snr;
  wire         hs_second;
  wire [10:0]  hs_second_time;
  wire [2:0]   hs_second_width;
  wire [15:0]  hs_second_snr;
  wire [5:0]   hs_beam;
  wire [11:0]  hs_dm;
  wire [7:0]   hs_block;
  wire [1:0]   hs_close;
  wire [3:0]   hs_link_time;
  wire [2:0]   hs_link_width;
  wire [2:0]   hs_link_dm;
  wire         rec_valid;
  wire         rec_ready;
  wire [127:0] rec_data;

  // REGISTER ACCESS

  wire         access;
  wire         access_write;
  wire [5:0]   access_address;
  wire [31:0]  access_wdata;
  wire [31:0]  access_rdata;

  // DSP CHAIN

  sps_dsp #(
    .WIDTH_COUNT (WIDTH_COUNT)
  ) u_dsp (
    .clk             (clk),
    .rst_n           (dsp_rst_n),
    .scan_en         (scan_en),
    .dd_valid        (dd_valid),
    .dd_header       (dd_header),
    .dd_data         (dd_data),
    .dd_ready        (dd_ready),
    .thresh_k        (thresh_k),
    .median_step     (median_step),
    .mad_step        (mad_step),
    .link_time       (link_time),
    .link_width      (link_width),
    .link_dm         (link_dm),
    .init_m          (init_m),
    .init_d          (init_d),
    .flush_request   (flush_request),
    .flush_taken     (flush_taken),
    .stat_sel        (stat_sel),
    .stat_m          (stat_m),
    .stat_d          (stat_d),
    .row_open        (row_open),
    .busy            (dsp_busy),
    .beam_valid      (beam_valid),
    .beam            (beam),
    .row_taken       (row_taken),
    .short_row       (short_row),
    .extra_beat      (extra_beat),
    .hits_found      (hits_found),
    .hits_unstored   (hits_unstored),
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
    .hs_link_dm      (hs_link_dm)
  );

  // CLUSTERER

  sps_clusterer #(
    .WIDTH_COUNT (WIDTH_COUNT)
  ) u_clusterer (
    .clk             (clk),
    .rst_n           (clusterer_rst_n),
    .scan_en         (scan_en),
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
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_data        (rec_data),
    .dropped         (dropped),
    .labels_used     (labels_used),
    .busy            (clusterer_busy)
  );

  // OUTPUT FIFO

  sps_output_fifo u_output_fifo (
    .clk            (clk),
    .rst_n          (fifo_rst_n),
    .scan_en        (scan_en),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .cand_valid     (cand_valid),
    .cand_ready     (cand_ready),
    .cand_data      (cand_data),
    .count          (fifo_count),
    .record_written (record_written)
  );

  // REGISTER PORT

  sps_register_port u_register_port (
    .reg_clk        (reg_clk),
    .reg_rst_n      (register_rst_n),
    .scan_en        (scan_en),
    .rst_n_pin      (rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk            (clk),
    .rst_n          (port_core_rst_n),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .port_open_core (port_open_core)
  );

  sps_register_file u_register_file (
    .clk            (clk),
    .rst_n          (register_file_rst_n),
    .scan_en        (scan_en),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .thresh_k       (thresh_k),
    .median_step    (median_step),
    .mad_step       (mad_step),
    .init_m         (init_m),
    .init_d         (init_d),
    .link_time      (link_time),
    .link_width     (link_width),
    .link_dm        (link_dm),
    .stat_sel       (stat_sel),
    .flush_request  (flush_request),
    .flush_taken    (flush_taken),
    .row_open       (row_open),
    .dsp_busy       (dsp_busy),
    .clusterer_busy (clusterer_busy),
    .beam_valid     (beam_valid),
    .beam           (beam),
    .fifo_count     (fifo_count),
    .stat_m         (stat_m),
    .stat_d         (stat_d),
    .labels_used    (labels_used),
    .row_taken      (row_taken),
    .hits_found     (hits_found),
    .hits_unstored  (hits_unstored),
    .dropped        (dropped),
    .record_written (record_written),
    .short_row      (short_row),
    .extra_beat     (extra_beat)
  );

  // SCAN

  // Chains are inserted after synthesis, which drives scan_out
  assign scan_out = 17'd0;

endmodule
