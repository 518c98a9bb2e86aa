// Cluster table pipeline: read, forward, combine and write back, and the record queue.
module sps_cluster_table (
  input            clk,
  input            rst_n,
  input            scan_en,

  // operation from the merge stage or the closure sequencer
  input            op_valid,
  input  [1:0]     op_kind,
  input  [7:0]     op_label,
  input            op_first,
  input            op_pair,
  input  [11:0]    op_dm,
  input  [10:0]    op_time,
  input  [2:0]     op_width,
  input  [15:0]    op_snr,
  input  [2:0]     op_second_width,
  input  [15:0]    op_second_snr,
  input  [15:0]    op_header,
  output           close_ready,

  // SRAM ports
  output           read_enable,
  output [7:0]     read_addr,
  input  [127:0]   read_data,
  output           write_enable,
  output [7:0]     write_addr,
  output [127:0]   write_data,

  // records
  output           rec_valid,
  input            rec_ready,
  output [127:0]   rec_data,

  output           busy
);

  localparam KIND_MERGE = 2'd0;
  localparam KIND_FINAL = 2'd1;
  localparam KIND_INIT = 2'd2;
  localparam KIND_CLOSE = 2'd3;

  // PIPELINE REGISTERS
  reg         read_valid;
  reg [1:0]   read_kind;
  reg [7:0]   read_label;
  reg         read_first;
  reg [48:0]  read_hit;          // pair, DM, time, widths, peak width and S/N
  reg [15:0]  read_header;

  reg         access_valid;
  reg [1:0]   access_kind;
  reg [7:0]   access_label;
  reg         access_first;
  reg [48:0]  access_hit;
  reg [15:0]  access_header;

  reg         update_valid;
  reg [1:0]   update_kind;
  reg [7:0]   update_label;
  reg         update_first;
  reg [48:0]  update_hit;
  reg [15:0]  update_header;
  reg [109:0] captured;

  reg [109:0] accumulator;

  reg         store_valid;       // write presented this cycle
  reg [7:0]   store_label;
  reg [109:0] store_entry;
  reg         older_valid;       // write presented one cycle ago
  reg [7:0]   older_label;
  reg [109:0] older_entry;
  reg         oldest_valid;      // write presented two cycles ago
  reg [7:0]   oldest_label;
  reg [109:0] oldest_entry;

  reg [4*126-1:0] records;
  reg [2:0]   record_count;

  wire         second_peak;
  wire [2:0]   high_width;
  wire [2:0]   peak_width;
  wire [15:0]  peak_snr;
  wire [109:0] hit_entry;
  wire [109:0] entry;
  wire [109:0] base;
  wire [109:0] combined;
  wire         push;
  wire         pop;
  wire [2:0]   fill_slot;
  wire         accumulator_clk;
  wire [2:0]   closes_in_flight;
  wire [3:0]   record_demand;

  // ENTRY FORMAT
  // Bits 109:0 of an entry are bits 109:0 of its record.
  function [109:0] unit_entry;
    input        pair;
    input [11:0] dm;
    input [10:0] hit_time;
    input [2:0]  width_low;
    input [2:0]  width_high;
    input [2:0]  width_peak;
    input [15:0] snr;
    begin
      unit_entry = {dm, dm, hit_time, hit_time, width_low, width_high, snr, dm, hit_time, width_peak,
                    14'd0, pair, ~pair};
    end
  endfunction

  function [109:0] merge_entries;
    input [109:0] a;
    input [109:0] b;
    reg          a_peak;
    reg [16:0]   hits;
    begin
      merge_entries[109:98] = (a[109:98] < b[109:98]) ? a[109:98] : b[109:98];
      merge_entries[97:86] = (a[97:86] > b[97:86]) ? a[97:86] : b[97:86];
      merge_entries[85:75] = (a[85:75] < b[85:75]) ? a[85:75] : b[85:75];
      merge_entries[74:64] = (a[74:64] > b[74:64]) ? a[74:64] : b[74:64];
      merge_entries[63:61] = (a[63:61] < b[63:61]) ? a[63:61] : b[63:61];
      merge_entries[60:58] = (a[60:58] > b[60:58]) ? a[60:58] : b[60:58];
      a_peak = (a[57:42] > b[57:42]) | ((a[57:42] == b[57:42]) & (a[41:16] < b[41:16]));
      merge_entries[57:16] = a_peak ? a[57:16] : b[57:16];
      hits = {1'b0, a[15:0]} + {1'b0, b[15:0]};
      merge_entries[15:0] = hits[16] ? 16'hffff : hits[15:0];
    end
  endfunction

  // READ ISSUE
  assign read_enable = read_valid & (read_kind != KIND_INIT);
  assign read_addr = read_label;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      access_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      read_valid <= op_valid;
      access_valid <= read_valid;
      update_valid <= access_valid;
    end
  end

  // The second hit of a pair is the peak only with the higher S/N, so at equal S/N the
  // lower width wins, as it would when the hits were added in hit order.
  assign second_peak = op_pair & (op_second_snr > op_snr);
  assign high_width = op_pair ? op_second_width : op_width;
  assign peak_width = second_peak ? op_second_width : op_width;
  assign peak_snr = second_peak ? op_second_snr : op_snr;

  always @(posedge clk) begin
    read_kind <= op_kind;
    read_label <= op_label;
    read_first <= op_first;
    read_hit <= {op_pair, op_dm, op_time, op_width, high_width, peak_width, peak_snr};
    read_header <= op_header;
    access_kind <= read_kind;
    access_label <= read_label;
    access_first <= read_first;
    access_hit <= read_hit;
    access_header <= read_header;
    update_kind <= access_kind;
    update_label <= access_label;
    update_first <= access_first;
    update_hit <= access_hit;
    update_header <= access_header;
    captured <= read_data[109:0];
  end

  // FORWARDING
  // The read was presented two cycles before this stage, so the three writes presented since
  // then are not in its data. The youngest matching write wins.
  assign entry = (store_valid && store_label == update_label) ? store_entry :
                 (older_valid && older_label == update_label) ? older_entry :
                 (oldest_valid && oldest_label == update_label) ? oldest_entry :
                 captured;

  // COMBINE
  assign hit_entry = unit_entry(update_hit[48], update_hit[47:36], update_hit[35:25], update_hit[24:22],
                                update_hit[21:19], update_hit[18:16], update_hit[15:0]);
  assign base = update_first ? hit_entry : accumulator;
  assign combined = (update_kind == KIND_INIT) ? hit_entry : merge_entries(base, entry);

  sps_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (update_valid & (update_kind == KIND_MERGE)),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always @(posedge accumulator_clk)
    accumulator <= combined;

  // WRITE BACK
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
      older_valid <= 1'b0;
      oldest_valid <= 1'b0;
    end else begin
      store_valid <= update_valid & ((update_kind == KIND_FINAL) | (update_kind == KIND_INIT));
      older_valid <= store_valid;
      oldest_valid <= older_valid;
    end
  end

  always @(posedge clk) begin
    store_label <= update_label;
    store_entry <= combined;
    older_label <= store_label;
    older_entry <= store_entry;
    oldest_label <= older_label;
    oldest_entry <= older_entry;
  end

  assign write_enable = store_valid;
  assign write_addr = store_label;
  assign write_data = {18'd0, store_entry};

  // RECORD QUEUE
  assign push = update_valid & (update_kind == KIND_CLOSE);
  assign pop = rec_valid & rec_ready;
  assign rec_valid = record_count != 3'd0;
  assign rec_data = {records[125:110], 2'b00, records[109:0]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      record_count <= 3'd0;
    else
      record_count <= record_count + {2'd0, push} - {2'd0, pop};
  end

  // A pop shifts every record down one place, and a push fills the first free place after it.
  assign fill_slot = pop ? record_count - 3'd1 : record_count;

  genvar g_record;
  generate
    for (g_record = 0; g_record < 4; g_record = g_record + 1) begin : g_record_slot
      wire fill;
      wire record_clk;

      assign fill = push & (fill_slot == g_record);

      if (g_record < 3) begin : g_shift
        sps_clock_gate u_record_gate (
          .clk         (clk),
          .enable      (fill | pop),
          .test_enable (scan_en),
          .gated_clk   (record_clk)
        );

        always @(posedge record_clk)
          records[g_record*126 +: 126] <= fill ? {update_header, entry} : records[(g_record+1)*126 +: 126];
      end else begin : g_last
        sps_clock_gate u_record_gate (
          .clk         (clk),
          .enable      (fill),
          .test_enable (scan_en),
          .gated_clk   (record_clk)
        );

        always @(posedge record_clk)
          records[g_record*126 +: 126] <= {update_header, entry};
      end
    end
  endgenerate

  // CLOSURE CREDIT
  // A closure is issued only when the record queue has room for it and for every closure ahead.
  assign closes_in_flight = {2'd0, read_valid & (read_kind == KIND_CLOSE)} +
                            {2'd0, access_valid & (access_kind == KIND_CLOSE)} +
                            {2'd0, update_valid & (update_kind == KIND_CLOSE)};
  assign record_demand = {1'b0, record_count} - {3'd0, pop} + {1'b0, closes_in_flight};
  assign close_ready = record_demand < 4'd4;

  assign busy = read_valid | access_valid | update_valid | store_valid | rec_valid;

endmodule
