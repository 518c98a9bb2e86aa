// Window of hit runs for the four stored rows and the current row, with its friend test.
module sps_cluster_window #(
  parameter WIDTH_COUNT = 8
) (
  input                        clk,
  input                        rst_n,
  input                        scan_en,
  input                        clear,
  input  [3:0]                 link_time,
  input  [10:0]                time_floor,
  input  [10:0]                skip_floor,        // next hit to compare - LINK_TIME

  // merge rename
  input                        rename,
  input  [7:0]                 rename_pick,
  input  [7:0]                 rename_low,
  input  [7:0]                 rename_to,

  // stored hits, two per slot and cycle
  input  [3:0]                 head_valid,
  input  [43:0]                head_time,
  input  [11:0]                head_width,
  input  [31:0]                head_raw,
  input  [31:0]                head_root,
  input  [3:0]                 next_valid,
  input  [43:0]                next_time,
  input  [11:0]                next_width,
  input  [31:0]                next_raw,
  output [3:0]                 take_head,
  output [3:0]                 take_next,

  // units of the current row, one or two widths at one time
  input                        current_insert,
  input  [10:0]                current_time,
  input  [WIDTH_COUNT-1:0]     current_widths,
  input  [7:0]                 current_label,

  // friend test
  input  [3:0]                 reach,
  input  [WIDTH_COUNT-1:0]     width_ok,
  input  [11:0]                time_high,
  input  [10:0]                time_low,
  output [9*WIDTH_COUNT-1:0]   match,
  output [9*WIDTH_COUNT*8-1:0] labels
);

  localparam RUNS = 4 * WIDTH_COUNT;
  localparam STORED = 2 * RUNS;

  wire [STORED*8-1:0]      run_labels;
  wire [11:0]              floor_difference;
  wire [10:0]              floor_low;
  wire                     floor_above;
  wire [RUNS-1:0]          head_blocked;
  wire [RUNS-1:0]          next_blocked;

  reg  [WIDTH_COUNT*11-1:0] current_last;
  reg  [WIDTH_COUNT*8-1:0]  current_label_run;
  reg  [WIDTH_COUNT-1:0]    current_valid;

  assign floor_difference = {1'b0, time_floor} - {8'd0, link_time};
  assign floor_above = ~floor_difference[11] & (floor_difference != 12'd0);
  assign floor_low = floor_difference[10:0];

  // STORED ROWS
  genvar g_slot;
  genvar g_width;
  generate
    for (g_slot = 0; g_slot < 4; g_slot = g_slot + 1) begin : g_stored_slot
      wire [2:0]             head_hit_width;
      wire [2:0]             next_hit_width;
      wire [7:0]             root;
      wire [11:0]            head_difference;
      wire [11:0]            next_difference;
      wire [10:0]            head_low;
      wire [10:0]            next_low;
      wire [WIDTH_COUNT-1:0] head_here;
      wire [WIDTH_COUNT-1:0] next_here;
      wire                   head_stale;
      wire                   next_stale;

      assign head_difference = {1'b0, head_time[g_slot*11 +: 11]} - {8'd0, link_time};
      assign next_difference = {1'b0, next_time[g_slot*11 +: 11]} - {8'd0, link_time};
      assign head_low = head_difference[11] ? 11'd0 : head_difference[10:0];
      assign next_low = next_difference[11] ? 11'd0 : next_difference[10:0];
      assign head_hit_width = head_width[g_slot*3 +: 3];
      assign next_hit_width = next_width[g_slot*3 +: 3];
      assign root = (rename && (head_root[g_slot*8 +: 8] == rename_pick || head_root[g_slot*8 +: 8] == rename_low)) ? rename_to : head_root[g_slot*8 +: 8];

      // A stored hit below skip_floor can reach no hit still to come, so it is dropped without a
      // write. A stale head never shares its cycle with a live hit, because the live hit could
      // need the run that the head would have opened.
      assign head_stale = head_time[g_slot*11 +: 11] < skip_floor;
      assign next_stale = next_time[g_slot*11 +: 11] < skip_floor;

      // Only the blocked flag of the width that each hit goes to counts.
      assign take_head[g_slot] = head_valid[g_slot] &
                                 (head_stale | ~|(head_here & head_blocked[g_slot*WIDTH_COUNT +: WIDTH_COUNT]));
      assign take_next[g_slot] = take_head[g_slot] & next_valid[g_slot] &
                                 (head_stale ? next_stale : ~|(next_here & next_blocked[g_slot*WIDTH_COUNT +: WIDTH_COUNT]));

      for (g_width = 0; g_width < WIDTH_COUNT; g_width = g_width + 1) begin : g_stored_width
        localparam PAIR = g_slot * WIDTH_COUNT + g_width;

        assign head_here[g_width] = head_hit_width == g_width;
        assign next_here[g_width] = next_hit_width == g_width;

        sps_run_pair u_run_pair (
          .clk          (clk),
          .rst_n        (rst_n),
          .clear        (clear),
          .floor_low    (floor_low),
          .floor_above  (floor_above),
          .rename       (rename),
          .rename_pick  (rename_pick),
          .rename_low   (rename_low),
          .rename_to    (rename_to),
          .head_time    (head_time[g_slot*11 +: 11]),
          .head_low     (head_low),
          .next_time    (next_time[g_slot*11 +: 11]),
          .next_low     (next_low),
          .same_width   (head_hit_width == next_hit_width),
          .same_label   (head_raw[g_slot*8 +: 8] == next_raw[g_slot*8 +: 8]),
          .take_head    (take_head[g_slot] & ~head_stale & head_here[g_width]),
          .take_next    (take_next[g_slot] & ~head_stale & next_here[g_width]),
          .root         (root),
          .head_blocked (head_blocked[PAIR]),
          .next_blocked (next_blocked[PAIR]),
          .enable       (reach[g_slot] & width_ok[g_width]),
          .time_high    (time_high),
          .time_low     (time_low),
          .match        (match[2*PAIR +: 2]),
          .labels       (run_labels[16*PAIR +: 16])
        );
      end
    end
  endgenerate

  // CURRENT ROW
  // One run per width is enough here, because hits arrive in time order and an older run
  // can never again be a friend.
  generate
    for (g_width = 0; g_width < WIDTH_COUNT; g_width = g_width + 1) begin : g_current
      wire here;
      wire extend;
      wire last_clk;
      wire [7:0] renamed;

      assign here = current_insert & current_widths[g_width];
      assign extend = current_valid[g_width] &
                      ({1'b0, current_time} <= {1'b0, current_last[g_width*11 +: 11]} + {8'd0, link_time});
      assign renamed = (rename && (current_label_run[g_width*8 +: 8] == rename_pick ||
                                    current_label_run[g_width*8 +: 8] == rename_low)) ? rename_to :
                                                                                      current_label_run[g_width*8 +: 8];

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          current_valid[g_width] <= 1'b0;
        else if (clear)
          current_valid[g_width] <= 1'b0;
        else if (here)
          current_valid[g_width] <= 1'b1;
      end

      sps_clock_gate u_last_gate (
        .clk         (clk),
        .enable      (here),
        .test_enable (scan_en),
        .gated_clk   (last_clk)
      );

      always @(posedge last_clk)
        current_last[g_width*11 +: 11] <= current_time;

      always @(posedge clk) begin
        if (here && !extend)
          current_label_run[g_width*8 +: 8] <= current_label;
        else
          current_label_run[g_width*8 +: 8] <= renamed;
      end

      assign match[STORED + g_width] = current_valid[g_width] & width_ok[g_width] &
                                       (current_last[g_width*11 +: 11] >= time_low);

      // Merged root renamed
      merged_root_renamed: assert property (@(posedge clk) disable iff (!rst_n)
        rename && rename_pick != rename_low |=>
          !current_valid[g_width] ||
          current_label_run[g_width*8 +: 8] != $past(rename_pick == rename_to ? rename_low : rename_pick))
        else $error("current row run still holds merged root");
    end
  endgenerate

  assign labels = {current_label_run, run_labels};

endmodule
