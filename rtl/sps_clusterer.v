// Friends-of-friends clusterer: links hits into clusters and sends a record per closed cluster.
module sps_clusterer #(
  parameter WIDTH_COUNT = 8
) (
  input          clk,
  input          rst_n,
  input          scan_en,

  // hit stream
  input          hs_valid,
  output         hs_ready,
  input  [1:0]   hs_kind,
  input  [10:0]  hs_time,
  input  [2:0]   hs_width,
  input  [15:0]  hs_snr,
  input          hs_second,
  input  [10:0]  hs_second_time,
  input  [2:0]   hs_second_width,
  input  [15:0]  hs_second_snr,
  input  [5:0]   hs_beam,
  input  [11:0]  hs_dm,
  input  [7:0]   hs_block,
  input  [1:0]   hs_close,
  input  [3:0]   hs_link_time,
  input  [2:0]   hs_link_width,
  input  [2:0]   hs_link_dm,

  // records
  output         rec_valid,
  input          rec_ready,
  output [127:0] rec_data,

  // status
  output [1:0]   dropped,
  output [8:0]   labels_used,
  output         busy
);

  localparam ENTRIES = 9 * WIDTH_COUNT;
  localparam INDEX_SHIFT = 5;    // log2 of the addresses per index entry
  localparam INDEX_ENTRIES = (256 >> INDEX_SHIFT) - 1;
  localparam INDEX_BITS = INDEX_ENTRIES * 11;
  localparam KIND_HIT = 2'd0;
  localparam KIND_ROW = 2'd1;
  localparam KIND_FLUSH = 2'd2;
  localparam STATE_RUN = 2'd0;
  localparam STATE_STEP = 2'd1;
  localparam STATE_CLOSE = 2'd2;
  localparam STATE_ROTATE = 2'd3;
  localparam OP_MERGE = 2'd0;
  localparam OP_FINAL = 2'd1;
  localparam OP_INIT = 2'd2;
  localparam OP_CLOSE = 2'd3;

  wire gated_clk;

  // input queue
  reg  [1:0]  input_valid;
  reg  [54:0] input_first;
  reg  [54:0] input_second;
  wire [54:0] item;
  wire        item_push;
  wire        item_pop;
  wire [1:0]  head_kind;
  wire [10:0] head_time;
  wire [2:0]  head_width;
  wire [15:0] head_snr;
  wire        head_second;
  wire [2:0]  head_second_lane;
  wire [2:0]  head_second_width;
  wire [15:0] head_second_snr;
  wire [5:0]  head_beam;
  wire [11:0] head_dm;
  wire [7:0]  head_block;
  wire [1:0]  head_close;
  wire [3:0]  head_link_time;
  wire [2:0]  head_link_width;
  wire [2:0]  head_link_dm;
  wire        head_hit;
  wire        head_token;
  wire [2:0]  pair_distance;
  wire        head_pair;
  wire        unit_last;
  // token sequence and row state
  reg  [1:0]  state;
  reg  [3:0]  copy_time;
  reg  [2:0]  copy_width;
  reg  [2:0]  copy_dm;
  reg  [5:0]  row_beam;
  reg  [7:0]  row_block;
  reg  [11:0] row_dm;
  reg  [1:0]  close_cause;
  reg  [3:0]  slot_valid;        // logical slot 0 is the current row
  reg  [47:0] slot_dm;
  reg  [49:0] slot_count;
  reg  [3:0]  reach;             // stored slots 1 to 4 within LINK_DM
  reg  [2:0]  current_slot;      // physical slot of the current row
  reg  [10:0] time_floor;
  reg  [5*INDEX_BITS-1:0] index_time;   // logical slot 0 is the current row
  wire [10:0] reach_floor;
  wire [10:0] skip_floor;
  wire        close_all;
  wire        rotate;
  wire [3:0]  reach_next;
  wire        row_step;
  wire        copy_load;
  wire        header_load;
  wire        count_load;
  wire        slot_clk;
  wire        count_clk;
  wire        copy_clk;
  wire        header_clk;
  wire        close_any;
  wire [7:0]  close_label;
  wire        close_ready;
  wire        close_take;
  wire        step;
  // compare stage
  reg                   compare_valid;
  reg                   compare_pair;
  reg  [10:0]           compare_time;
  reg  [2:0]            compare_width;
  reg  [15:0]           compare_snr;
  reg  [2:0]            compare_second_width;
  reg  [15:0]           compare_second_snr;
  reg  [WIDTH_COUNT-1:0] compare_widths;       // widths of the unit's hits
  reg  [11:0]           compare_high;
  reg  [10:0]           compare_low;
  reg  [WIDTH_COUNT-1:0] compare_width_ok;
  wire                  passed;
  wire                  enter_compare;
  wire                  leave_compare;
  wire [ENTRIES-1:0]    window_match;
  wire [ENTRIES*8-1:0]  window_labels;
  wire                  forward;
  wire [ENTRIES:0]      compare_match;
  wire [(ENTRIES+1)*8-1:0] compare_labels;
  wire [7:0]            first_label;
  wire [WIDTH_COUNT-1:0] first_width_ok;
  wire [WIDTH_COUNT-1:0] second_width_ok;
  wire [WIDTH_COUNT-1:0] width_ok_next;
  wire [WIDTH_COUNT-1:0] first_here;
  wire [WIDTH_COUNT-1:0] second_here;
  wire [WIDTH_COUNT-1:0] widths_next;
  // merge stage
  reg                   merge_valid;
  reg                   merge_first;
  reg                   merge_has;
  reg  [ENTRIES:0]      merge_match;
  reg  [ENTRIES:0]      merge_same;    // label equals merge_low
  reg  [7:0]            merge_low;
  reg  [7:0]            merge_forward_label;
  reg                   merge_pair;
  reg  [10:0]           merge_time;
  reg  [2:0]            merge_width;
  reg  [15:0]           merge_snr;
  reg  [2:0]            merge_second_width;
  reg  [15:0]           merge_second_snr;
  reg  [WIDTH_COUNT-1:0] merge_widths;
  wire [ENTRIES:0]      other;
  wire [ENTRIES:0]      same_first;
  wire [ENTRIES:0]      same_pick;
  wire [(ENTRIES+1)*8-1:0] merge_labels;
  wire                  other_found;
  wire [7:0]            other_label;
  wire                  other_lower;
  wire                  merge_step;
  wire                  merge_clk;
  wire                  lowest_clk;
  wire                  merge_done;
  wire                  merge_dropped;
  wire [7:0]            merge_root;
  wire [7:0]            rename_from;
  wire [7:0]            rename_to;
  wire                  free_valid;
  wire [7:0]            free_label;
  wire                  store;
  // status and labels
  reg  [1:0]  dropped_hits;
  wire [31:0] lookup_raw;
  wire [31:0] lookup_root;
  // hit lists
  reg         store_even;
  reg         store_odd;
  reg  [7:0]  store_even_addr;
  reg  [7:0]  store_odd_addr;
  reg  [18:0] store_even_hit;    // S/N and width
  reg  [18:0] store_odd_hit;
  reg  [7:0]  store_label;
  reg  [10:0] store_time;
  wire        store_shift;       // pair starting at an odd hit number
  wire        store_clk;
  wire [3:0]  reader_active;
  wire [3:0]  read_enable;
  wire [31:0] read_addr;
  wire [87:0] even_data;
  wire [87:0] odd_data;
  wire [3:0]  stored_head_valid;
  wire [87:0] stored_head;
  wire [3:0]  stored_next_valid;
  wire [87:0] stored_next;
  wire [3:0]  take_head;
  wire [3:0]  take_next;
  wire [3:0]  exhausted;
  wire [3:0]  progress;
  wire [3:0]  slot_passed;
  wire [11:0] head_reach;
  wire [11:0] reader_slot;       // physical slot of each stored row
  reg  [219:0] capture;          // 22 bits per ROW SRAM
  wire [351:0] capture_read;     // padded to eight slots
  wire [639:0] row_rdata;
  reg  [9:0]  row_enable;
  reg  [9:0]  row_write;
  reg  [79:0] row_addr;
  wire [63:0] even_wdata;
  wire [63:0] odd_wdata;
  // window and cluster table
  wire [10:0] window_floor;
  wire         table_close_ready;
  wire         table_busy;
  wire         table_read_enable;
  wire [7:0]   table_read_addr;
  wire [127:0] table_read_data;
  wire         table_write_enable;
  wire [7:0]   table_write_addr;
  wire [127:0] table_write_data;
  wire         op_valid;
  wire [1:0]   op_kind;
  wire [7:0]   op_label;
  wire        clock_enable;

  // INPUT QUEUE
  // A group's item holds its kind, time, width and S/N, and the second hit's valid, lane,
  // width and S/N. Both hits of a group come from one beat, so the second hit's time differs
  // from the first only in its lane. A token's beam, DM, block, close and LINK copy take the
  // upper bits of the same fields.

  assign item = (hs_kind == KIND_HIT) ? {hs_kind, hs_time, hs_width, hs_snr, hs_second, hs_second_time[2:0],
                                         hs_second_width, hs_second_snr} :
                                        {hs_kind, hs_beam, hs_dm, hs_block, hs_close, hs_link_time, hs_link_width,
                                         hs_link_dm, 15'd0};
  assign hs_ready = ~input_valid[1];
  assign item_push = hs_valid & ~input_valid[1];

  assign head_kind = input_first[54:53];
  assign head_time = input_first[52:42];
  assign head_width = input_first[41:39];
  assign head_snr = input_first[38:23];
  assign head_second = input_first[22];
  assign head_second_lane = input_first[21:19];
  assign head_second_width = input_first[18:16];
  assign head_second_snr = input_first[15:0];
  assign head_beam = input_first[52:47];
  assign head_dm = input_first[46:35];
  assign head_block = input_first[34:27];
  assign head_close = input_first[26:25];
  assign head_link_time = input_first[24:21];
  assign head_link_width = input_first[20:18];
  assign head_link_dm = input_first[17:15];
  assign head_hit = input_valid[0] & (head_kind == KIND_HIT);
  assign head_token = input_valid[0] & (head_kind != KIND_HIT);

  // UNITS
  // Two hits of one time whose widths lie within the LINK copy are a pair and enter as one
  // unit. The test is made here and not when the item is loaded, because a token ahead of
  // the item can still change the copy. Any other group enters hit by hit: once its first
  // hit has entered, the second takes the first's fields, so the unit at the head always
  // comes straight from flops.
  assign pair_distance = head_second_width - head_width;
  assign head_pair = head_second & (head_second_lane == head_time[2:0]) & (pair_distance <= copy_width);
  assign unit_last = ~head_second | head_pair;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 2'b00;
    end else if (item_pop) begin
      input_valid <= {item_push & input_valid[1], input_valid[1] | item_push};
    end else if (item_push) begin
      input_valid <= {input_valid[0], 1'b1};
    end
  end

  always @(posedge gated_clk) begin
    if (item_pop) begin
      input_first <= input_valid[1] ? input_second : item;
      input_second <= item;
    end else begin
      if (item_push) begin
        if (input_valid[0])
          input_second <= item;
        else
          input_first <= item;
      end
      if (enter_compare) begin
        input_first[44:42] <= head_second_lane;
        input_first[41:39] <= head_second_width;
        input_first[38:23] <= head_second_snr;
        input_first[22] <= 1'b0;
      end
    end
  end

  // SETTINGS AND ROW STATE

  assign close_all = (head_kind == KIND_FLUSH) | (head_close != 2'd0);
  assign rotate = state == STATE_ROTATE;
  assign item_pop = (rotate & head_token) | (enter_compare & unit_last);

  genvar g_slot;
  generate
    for (g_slot = 1; g_slot < 5; g_slot = g_slot + 1) begin : g_reach
      wire [11:0] distance;
      assign distance = head_dm - slot_dm[(g_slot-1)*12 +: 12];
      assign reach_next[g_slot-1] = slot_valid[g_slot-1] & ~close_all & (distance != 12'd0) &
                                    (distance <= {9'd0, copy_dm});
    end
  endgenerate

  // TOKEN SEQUENCE

  assign step = state == STATE_STEP;
  assign close_take = (state == STATE_CLOSE) & close_any & close_ready;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_RUN;
      close_cause <= 2'd0;
    end else begin
      case (state)
        STATE_RUN: begin
          if (head_token && !compare_valid && !merge_valid)
            state <= STATE_STEP;
        end
        STATE_STEP: begin
          state <= STATE_CLOSE;
          close_cause <= (head_kind == KIND_FLUSH) ? 2'd3 : head_close;
        end
        STATE_CLOSE: begin
          if (!close_any)
            state <= STATE_ROTATE;
        end
        default: begin
          state <= STATE_RUN;
        end
      endcase
    end
  end

  // SLOTS AND COPIES
  // Slots turn over in the step cycle, so the stored rows of the new row are read while the
  // closures run. The record header keeps the old row until the closures are issued.
  assign row_step = step & (head_kind == KIND_ROW);
  assign copy_load = step & close_all;
  assign header_load = rotate & (head_kind == KIND_ROW);
  assign count_load = row_step | store;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 4'd0;
      reach <= 4'd0;
    end else if (step) begin
      if (head_kind == KIND_ROW) begin
        slot_valid <= {slot_valid[2:0] & {3{~close_all}}, 1'b1};
        reach <= reach_next;
      end else begin
        slot_valid <= 4'd0;
        reach <= 4'd0;
      end
    end
  end

  // Gates of flops with a reset also open in reset, so that the reset value is
  // taken at a clock edge too. The unit's own gate does as well.
  sps_clock_gate u_slot_gate (
    .clk         (gated_clk),
    .enable      (row_step | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_dm <= 48'd0;
      slot_count[49:10] <= 40'd0;
      current_slot <= 3'd0;
    end else begin
      slot_dm <= {slot_dm[35:0], head_dm};
      slot_count[49:10] <= slot_count[39:0];
      current_slot <= (current_slot == 3'd4) ? 3'd0 : current_slot + 3'd1;
    end
  end

  // Hit count of the current row
  sps_clock_gate u_count_gate (
    .clk         (gated_clk),
    .enable      (count_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always @(posedge count_clk or negedge rst_n) begin
    if (!rst_n)
      slot_count[9:0] <= 10'd0;
    else if (step)
      slot_count[9:0] <= 10'd0;
    else
      slot_count[9:0] <= slot_count[9:0] + {8'd0, merge_pair, ~merge_pair};
  end

  // LINK copies
  sps_clock_gate u_copy_gate (
    .clk         (gated_clk),
    .enable      (copy_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_time <= 4'd4;
      copy_width <= 3'd1;
      copy_dm <= 3'd2;
    end else begin
      copy_time <= head_link_time;
      copy_width <= head_link_width;
      copy_dm <= head_link_dm;
    end
  end

  // Record header
  sps_clock_gate u_header_gate (
    .clk         (gated_clk),
    .enable      (header_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_beam <= 6'd0;
      row_block <= 8'd0;
      row_dm <= 12'd0;
    end else begin
      row_beam <= head_beam;
      row_block <= head_block;
      row_dm <= head_dm;
    end
  end

  // HIT LIST INDEX
  // The time of the first hit of every 32nd address of a row, from address 32 on, so that
  // readers can skip hits that no hit still to come can reach. A pair that ends on that hit
  // gives it too. Entries have no reset: a reader uses an entry only once the row's hit count
  // has passed it, and the counts are reset and turn over with the entries.
  genvar g_entry;
  generate
    for (g_slot = 1; g_slot < 5; g_slot = g_slot + 1) begin : g_index_slot
      wire index_clk;

      sps_clock_gate u_index_gate (
        .clk         (gated_clk),
        .enable      (row_step),
        .test_enable (scan_en),
        .gated_clk   (index_clk)
      );

      always @(posedge index_clk)
        index_time[g_slot*INDEX_BITS +: INDEX_BITS] <= index_time[(g_slot-1)*INDEX_BITS +: INDEX_BITS];
    end

    for (g_entry = 1; g_entry <= INDEX_ENTRIES; g_entry = g_entry + 1) begin : g_index_entry
      wire index_load;
      wire entry_clk;

      assign index_load = store && {22'd0, slot_count[9:0]} == (g_entry << (INDEX_SHIFT + 1)) ||
                          merge_pair && {22'd0, slot_count[9:0]} == (g_entry << (INDEX_SHIFT + 1)) - 1;

      sps_clock_gate u_entry_gate (
        .clk         (gated_clk),
        .enable      (index_load),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk)
        index_time[(g_entry-1)*11 +: 11] <= merge_time;
    end
  endgenerate

  // COMPARE STAGE

  // A pair is tested over the union of its two width tests.
  generate
    for (g_slot = 0; g_slot < WIDTH_COUNT; g_slot = g_slot + 1) begin : g_width_ok
      wire [3:0] first_distance;
      wire [3:0] second_distance;
      assign first_distance = (head_width > g_slot) ? {1'b0, head_width} - g_slot : g_slot - {1'b0, head_width};
      assign second_distance = (head_second_width > g_slot) ? {1'b0, head_second_width} - g_slot :
                                                              g_slot - {1'b0, head_second_width};
      assign first_width_ok[g_slot] = first_distance <= {1'b0, copy_width};
      assign second_width_ok[g_slot] = second_distance <= {1'b0, copy_width};
      assign first_here[g_slot] = head_width == g_slot;
      assign second_here[g_slot] = head_second_width == g_slot;
    end
  endgenerate

  assign width_ok_next = first_width_ok | (second_width_ok & {WIDTH_COUNT{head_pair}});
  assign widths_next = first_here | (second_here & {WIDTH_COUNT{head_pair}});

  assign enter_compare = (state == STATE_RUN) & head_hit & passed & (~compare_valid | leave_compare);
  assign leave_compare = compare_valid & (~merge_valid | merge_done);

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      compare_valid <= 1'b0;
    else if (enter_compare)
      compare_valid <= 1'b1;
    else if (leave_compare)
      compare_valid <= 1'b0;
  end

  always @(posedge gated_clk) begin
    if (enter_compare) begin
      compare_pair <= head_pair;
      compare_time <= head_time;
      compare_width <= head_width;
      compare_snr <= head_snr;
      compare_second_width <= head_second_width;
      compare_second_snr <= head_second_snr;
      compare_widths <= widths_next;
      compare_high <= {1'b0, head_time} + {8'd0, copy_time};
      compare_low <= (head_time > {7'd0, copy_time}) ? head_time - {7'd0, copy_time} : 11'd0;
      compare_width_ok <= width_ok_next;
    end
  end

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      time_floor <= 11'd0;
    else if (step)
      time_floor <= 11'd0;
    else if (enter_compare)
      time_floor <= head_time;
  end

  // The unit finishing in the merge stage reaches the current row runs only at the end of
  // this cycle, so the unit moving up is linked to it here.
  assign forward = merge_done & ~merge_dropped &
                   ((compare_time - merge_time) <= {7'd0, copy_time}) &
                   (|(compare_width_ok & merge_widths));
  assign compare_match = {forward, window_match};
  assign compare_labels = {merge_root, window_labels};

  sps_select_first #(
    .COUNT      (ENTRIES + 1),
    .DATA_WIDTH (8)
  ) u_first_select (
    .valid    (compare_match),
    .data     (compare_labels),
    .found    (),
    .selected (first_label)
  );

  // MERGE STAGE
  // Each cycle one root of the hit's friends that differs from the running lowest root is
  // picked, and both are renamed to the lower of the two everywhere. Whether an entry already
  // carries the lowest root is kept in merge_same, so the loop is select, compare and register.
  // After a rename exactly the entries that held the pick or the lowest root hold the new one.

  assign merge_labels = {merge_forward_label, window_labels};

  generate
    for (g_slot = 0; g_slot <= ENTRIES; g_slot = g_slot + 1) begin : g_other
      assign same_first[g_slot] = compare_labels[g_slot*8 +: 8] == first_label;
      assign same_pick[g_slot] = merge_labels[g_slot*8 +: 8] == other_label;
      assign other[g_slot] = merge_match[g_slot] & ~merge_same[g_slot];
    end
  endgenerate

  sps_select_first #(
    .COUNT      (ENTRIES + 1),
    .DATA_WIDTH (8)
  ) u_other_select (
    .valid    (other),
    .data     (merge_labels),
    .found    (other_found),
    .selected (other_label)
  );

  assign other_lower = other_label < merge_low;
  assign merge_step = merge_valid & other_found;
  assign rename_from = other_lower ? merge_low : other_label;
  assign rename_to = other_lower ? other_label : merge_low;
  assign merge_done = merge_valid & ~other_found;
  // A unit without friends has no match bits, so it always finishes in its first merge cycle.
  assign merge_dropped = merge_valid & ~merge_has & ~free_valid;
  assign merge_root = merge_has ? merge_low : free_label;
  assign store = merge_done & ~merge_dropped;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      merge_valid <= 1'b0;
    else if (leave_compare)
      merge_valid <= 1'b1;
    else if (merge_done)
      merge_valid <= 1'b0;
  end

  // Unit fields
  sps_clock_gate u_merge_gate (
    .clk         (gated_clk),
    .enable      (leave_compare),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always @(posedge merge_clk) begin
    merge_has <= |compare_match;
    merge_match <= compare_match;
    merge_pair <= compare_pair;
    merge_time <= compare_time;
    merge_width <= compare_width;
    merge_snr <= compare_snr;
    merge_second_width <= compare_second_width;
    merge_second_snr <= compare_second_snr;
    merge_widths <= compare_widths;
  end

  // Running lowest root
  sps_clock_gate u_lowest_gate (
    .clk         (gated_clk),
    .enable      (leave_compare | merge_step),
    .test_enable (scan_en),
    .gated_clk   (lowest_clk)
  );

  always @(posedge lowest_clk) begin
    if (leave_compare) begin
      merge_first <= 1'b1;
      merge_same <= same_first;
      merge_low <= first_label;
    end else begin
      merge_first <= 1'b0;
      merge_same <= merge_same | same_pick;
      merge_low <= rename_to;
    end
  end

  // The forward label keeps its enable logic, because its load follows the rename compare.
  always @(posedge gated_clk) begin
    if (leave_compare)
      merge_forward_label <= merge_root;
    else if (merge_step && (merge_forward_label == other_label || merge_forward_label == merge_low))
      merge_forward_label <= rename_to;
  end

  // DROPPED HITS

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      dropped_hits <= 2'd0;
    else
      dropped_hits <= merge_dropped ? {merge_pair, ~merge_pair} : 2'd0;
  end

  assign dropped = dropped_hits;

  // LABELS

  sps_label_map #(
    .PORTS (4)
  ) u_label_map (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .rename      (merge_step),
    .rename_pick (other_label),
    .rename_low  (merge_low),
    .rename_to   (rename_to),
    .rename_from (rename_from),
    .allocate    (merge_valid & ~merge_has & free_valid),
    .touch       (merge_done & merge_has),
    .touch_label (merge_low),
    .free_valid  (free_valid),
    .free_label  (free_label),
    .lookup_raw  (lookup_raw),
    .lookup_root (lookup_root),
    .step        (step),
    .close_all   (close_all),
    .link_dm     (copy_dm),
    .close_take  (close_take),
    .close_any   (close_any),
    .close_label (close_label),
    .labels_used (labels_used)
  );

  // HIT LIST WRITE
  // Even hits go to the slot's first ROW SRAM and odd hits to its second, so a pair takes
  // one write in each. A pair from an odd hit number ends at the next address.

  assign store_shift = slot_count[0];

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_even <= 1'b0;
      store_odd <= 1'b0;
    end else begin
      store_even <= store & (~store_shift | merge_pair);
      store_odd <= store & (store_shift | merge_pair);
    end
  end

  sps_clock_gate u_store_gate (
    .clk         (gated_clk),
    .enable      (store),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always @(posedge store_clk) begin
    store_even_addr <= slot_count[8:1] + {7'd0, store_shift};
    store_odd_addr <= slot_count[8:1];
    store_even_hit <= store_shift ? {merge_second_snr, merge_second_width} : {merge_snr, merge_width};
    store_odd_hit <= store_shift ? {merge_snr, merge_width} : {merge_second_snr, merge_second_width};
    store_label <= merge_root;
    store_time <= merge_time;
  end

  // STORED ROW READERS

  assign head_reach = {1'b0, head_time} + {8'd0, copy_time};

  // A unit in the compare or merge stage has every stored hit it can reach in the window
  // already, so a stored hit not yet inserted and more than LINK_TIME below the next unit to
  // compare is out of reach of every unit still to come.
  assign reach_floor = head_hit ? head_time : time_floor;
  assign skip_floor = (reach_floor > {7'd0, copy_time}) ? reach_floor - {7'd0, copy_time} : 11'd0;

  // Physical slots 5 to 7 never occur, but the 3-bit index can name them, so the
  // capture flops are padded with zeros to keep every read inside the vector.
  assign capture_read = {132'd0, capture};

  generate
    for (g_slot = 0; g_slot < 4; g_slot = g_slot + 1) begin : g_reader
      wire [2:0] physical;
      assign physical = (current_slot > g_slot) ? current_slot - 3'd1 - g_slot :
                                                  current_slot + 3'd4 - g_slot;
      assign reader_slot[g_slot*3 +: 3] = physical;
      assign reader_active[g_slot] = (state != STATE_STEP) & reach[g_slot];
      assign even_data[g_slot*22 +: 22] = capture_read[physical*44 +: 22];
      assign odd_data[g_slot*22 +: 22] = capture_read[physical*44 + 22 +: 22];
      assign lookup_raw[g_slot*8 +: 8] = stored_head[g_slot*22 +: 8];
      assign slot_passed[g_slot] = ~reach[g_slot] | exhausted[g_slot] |
                                   (stored_head_valid[g_slot] & ({1'b0, stored_head[g_slot*22+11 +: 11]} > head_reach));

      sps_hit_list #(
        .INDEX_SHIFT (INDEX_SHIFT)
      ) u_hit_list (
        .clk         (gated_clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .clear       (step),
        .active      (reader_active[g_slot]),
        .hit_count   (slot_count[(g_slot+1)*10 +: 10]),
        .skip_floor  (skip_floor),
        .index_time  (index_time[(g_slot+1)*INDEX_BITS +: INDEX_BITS]),
        .read_enable (read_enable[g_slot]),
        .read_addr   (read_addr[g_slot*8 +: 8]),
        .even_data   (even_data[g_slot*22 +: 22]),
        .odd_data    (odd_data[g_slot*22 +: 22]),
        .head_valid  (stored_head_valid[g_slot]),
        .head        (stored_head[g_slot*22 +: 22]),
        .next_valid  (stored_next_valid[g_slot]),
        .next        (stored_next[g_slot*22 +: 22]),
        .take_head   (take_head[g_slot]),
        .take_next   (take_next[g_slot]),
        .exhausted   (exhausted[g_slot]),
        .progress    (progress[g_slot])
      );
    end
  endgenerate

  assign passed = &slot_passed;

  // ROW SRAM PORTS
  integer     physical;
  integer     reader;

  assign even_wdata = {26'd0, store_label, store_even_hit, store_time};
  assign odd_wdata = {26'd0, store_label, store_odd_hit, store_time};

  always @* begin
    row_enable = 10'd0;
    row_write = 10'd0;
    row_addr = 80'd0;
    for (physical = 0; physical < 5; physical = physical + 1) begin
      if (current_slot == physical[2:0]) begin
        row_enable[2*physical] = store_even;
        row_enable[2*physical+1] = store_odd;
        row_write[2*physical] = 1'b1;
        row_write[2*physical+1] = 1'b1;
        row_addr[2*physical*8 +: 8] = store_even_addr;
        row_addr[(2*physical+1)*8 +: 8] = store_odd_addr;
      end
      for (reader = 0; reader < 4; reader = reader + 1) begin
        if (reader_slot[reader*3 +: 3] == physical[2:0]) begin
          row_enable[2*physical] = read_enable[reader];
          row_enable[2*physical+1] = read_enable[reader];
          row_addr[2*physical*8 +: 8] = read_addr[reader*8 +: 8];
          row_addr[(2*physical+1)*8 +: 8] = read_addr[reader*8 +: 8];
        end
      end
    end
  end

  // ROW CAPTURE
  // Bits row*22 to row*22+21 sit beside macro u_row<row> and keep only time, width and label.
  // They load on every clock and have no enable, because a hold mux in front of D would sit
  // in the SRAM's read path. A reader uses them only in the cycle after its access.
  integer row;
  always @(posedge gated_clk) begin
    for (row = 0; row < 10; row = row + 1)
      capture[row*22 +: 22] <= {row_rdata[row*64 +: 11], row_rdata[row*64+11 +: 3], row_rdata[row*64+30 +: 8]};
  end

  sps_sram_1p256x64 u_row0 (
    .clk   (gated_clk),
    .enable(row_enable[0]),
    .write (row_write[0]),
    .addr  (row_addr[7:0]),
    .wdata (even_wdata),
    .rdata (row_rdata[63:0])
  );

  sps_sram_1p256x64 u_row1 (
    .clk   (gated_clk),
    .enable(row_enable[1]),
    .write (row_write[1]),
    .addr  (row_addr[15:8]),
    .wdata (odd_wdata),
    .rdata (row_rdata[127:64])
  );

  sps_sram_1p256x64 u_row2 (
    .clk   (gated_clk),
    .enable(row_enable[2]),
    .write (row_write[2]),
    .addr  (row_addr[23:16]),
    .wdata (even_wdata),
    .rdata (row_rdata[191:128])
  );

  sps_sram_1p256x64 u_row3 (
    .clk   (gated_clk),
    .enable(row_enable[3]),
    .write (row_write[3]),
    .addr  (row_addr[31:24]),
    .wdata (odd_wdata),
    .rdata (row_rdata[255:192])
  );

  sps_sram_1p256x64 u_row4 (
    .clk   (gated_clk),
    .enable(row_enable[4]),
    .write (row_write[4]),
    .addr  (row_addr[39:32]),
    .wdata (even_wdata),
    .rdata (row_rdata[319:256])
  );

  sps_sram_1p256x64 u_row5 (
    .clk   (gated_clk),
    .enable(row_enable[5]),
    .write (row_write[5]),
    .addr  (row_addr[47:40]),
    .wdata (odd_wdata),
    .rdata (row_rdata[383:320])
  );

  sps_sram_1p256x64 u_row6 (
    .clk   (gated_clk),
    .enable(row_enable[6]),
    .write (row_write[6]),
    .addr  (row_addr[55:48]),
    .wdata (even_wdata),
    .rdata (row_rdata[447:384])
  );

  sps_sram_1p256x64 u_row7 (
    .clk   (gated_clk),
    .enable(row_enable[7]),
    .write (row_write[7]),
    .addr  (row_addr[63:56]),
    .wdata (odd_wdata),
    .rdata (row_rdata[511:448])
  );

  sps_sram_1p256x64 u_row8 (
    .clk   (gated_clk),
    .enable(row_enable[8]),
    .write (row_write[8]),
    .addr  (row_addr[71:64]),
    .wdata (even_wdata),
    .rdata (row_rdata[575:512])
  );

  sps_sram_1p256x64 u_row9 (
    .clk   (gated_clk),
    .enable(row_enable[9]),
    .write (row_write[9]),
    .addr  (row_addr[79:72]),
    .wdata (odd_wdata),
    .rdata (row_rdata[639:576])
  );

  // WINDOW

  assign window_floor = merge_valid ? merge_time :
                        compare_valid ? compare_time :
                        head_hit ? head_time :
                        time_floor;

  sps_cluster_window #(
    .WIDTH_COUNT (WIDTH_COUNT)
  ) u_window (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear          (step),
    .link_time      (copy_time),
    .time_floor     (window_floor),
    .skip_floor     (skip_floor),
    .rename         (merge_step),
    .rename_pick    (other_label),
    .rename_low     (merge_low),
    .rename_to      (rename_to),
    .head_valid     (stored_head_valid),
    .head_time      ({stored_head[3*22+11 +: 11], stored_head[2*22+11 +: 11], stored_head[22+11 +: 11], stored_head[11 +: 11]}),
    .head_width     ({stored_head[3*22+8 +: 3], stored_head[2*22+8 +: 3], stored_head[22+8 +: 3], stored_head[8 +: 3]}),
    .head_raw       ({stored_head[3*22 +: 8], stored_head[2*22 +: 8], stored_head[22 +: 8], stored_head[0 +: 8]}),
    .head_root      (lookup_root),
    .next_valid     (stored_next_valid),
    .next_time      ({stored_next[3*22+11 +: 11], stored_next[2*22+11 +: 11], stored_next[22+11 +: 11], stored_next[11 +: 11]}),
    .next_width     ({stored_next[3*22+8 +: 3], stored_next[2*22+8 +: 3], stored_next[22+8 +: 3], stored_next[8 +: 3]}),
    .next_raw       ({stored_next[3*22 +: 8], stored_next[2*22 +: 8], stored_next[22 +: 8], stored_next[0 +: 8]}),
    .take_head      (take_head),
    .take_next      (take_next),
    .current_insert (merge_done & ~merge_dropped),
    .current_time   (merge_time),
    .current_widths (merge_widths),
    .current_label  (merge_root),
    .reach          (reach),
    .width_ok       (compare_width_ok),
    .time_high      (compare_high),
    .time_low       (compare_low),
    .match          (window_match),
    .labels         (window_labels)
  );

  // CLUSTER TABLE

  assign close_ready = table_close_ready;
  assign op_valid = close_take | (merge_valid & ~merge_dropped);
  assign op_kind = close_take ? OP_CLOSE :
                   merge_step ? OP_MERGE :
                   merge_has ? OP_FINAL :
                   OP_INIT;
  assign op_label = close_take ? close_label :
                    merge_step ? rename_from :
                    merge_root;

  sps_cluster_table u_cluster_table (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .op_valid        (op_valid),
    .op_kind         (op_kind),
    .op_label        (op_label),
    .op_first        (merge_first),
    .op_pair         (merge_pair),
    .op_dm           (row_dm),
    .op_time         (merge_time),
    .op_width        (merge_width),
    .op_snr          (merge_snr),
    .op_second_width (merge_second_width),
    .op_second_snr   (merge_second_snr),
    .op_header       ({row_beam, row_block, close_cause}),
    .close_ready     (table_close_ready),
    .read_enable     (table_read_enable),
    .read_addr       (table_read_addr),
    .read_data       (table_read_data),
    .write_enable    (table_write_enable),
    .write_addr      (table_write_addr),
    .write_data      (table_write_data),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_data        (rec_data),
    .busy            (table_busy)
  );

  sps_sram_2p256x32 u_ct0 (
    .clk          (gated_clk),
    .read_enable  (table_read_enable),
    .read_addr    (table_read_addr),
    .read_data    (table_read_data[31:0]),
    .write_enable (table_write_enable),
    .write_addr   (table_write_addr),
    .write_data   (table_write_data[31:0])
  );

  sps_sram_2p256x32 u_ct1 (
    .clk          (gated_clk),
    .read_enable  (table_read_enable),
    .read_addr    (table_read_addr),
    .read_data    (table_read_data[63:32]),
    .write_enable (table_write_enable),
    .write_addr   (table_write_addr),
    .write_data   (table_write_data[63:32])
  );

  sps_sram_2p256x32 u_ct2 (
    .clk          (gated_clk),
    .read_enable  (table_read_enable),
    .read_addr    (table_read_addr),
    .read_data    (table_read_data[95:64]),
    .write_enable (table_write_enable),
    .write_addr   (table_write_addr),
    .write_data   (table_write_data[95:64])
  );

  sps_sram_2p256x32 u_ct3 (
    .clk          (gated_clk),
    .read_enable  (table_read_enable),
    .read_addr    (table_read_addr),
    .read_data    (table_read_data[127:96]),
    .write_enable (table_write_enable),
    .write_addr   (table_write_addr),
    .write_data   (table_write_data[127:96])
  );

  // BUSY AND CLOCK GATE

  assign busy = input_valid[0] | compare_valid | merge_valid | (state != STATE_RUN) |
                table_busy | store_even | store_odd;
  assign clock_enable = hs_valid | busy | (|progress) | (|dropped_hits);

  sps_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

endmodule
