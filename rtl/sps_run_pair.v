// The two runs of one width of one stored row, with their insertion and friend test.
module sps_run_pair (
  input             clk,
  input             rst_n,
  input             clear,
  input  [10:0]     floor_low,        // time_floor - LINK_TIME
  input             floor_above,      // time_floor > LINK_TIME

  // merge rename
  input             rename,
  input  [7:0]      rename_pick,
  input  [7:0]      rename_low,
  input  [7:0]      rename_to,

  // stored hits of this width
  input  [10:0]     head_time,
  input  [10:0]     head_low,         // head time - LINK_TIME, floored at 0
  input  [10:0]     next_time,
  input  [10:0]     next_low,
  input             same_width,
  input             same_label,
  input             take_head,
  input             take_next,
  input  [7:0]      root,
  output            head_blocked,
  output            next_blocked,

  // friend test
  input             enable,
  input  [11:0]     time_high,
  input  [10:0]     time_low,
  output [1:0]      match,
  output [15:0]     labels
);

  reg  [21:0] first;
  reg  [21:0] last;
  reg  [15:0] label;
  reg  [1:0]  valid;
  reg         newer;             // index of the newer run

  wire [10:0] newer_last;
  wire [10:0] older_last;
  wire        newer_valid;
  wire        older_valid;
  wire        newer_gone;
  wire        older_gone;
  wire        extend_head;
  wire        extend_next;

  assign newer_last = newer ? last[21:11] : last[10:0];
  assign older_last = newer ? last[10:0] : last[21:11];
  assign newer_valid = newer ? valid[1] : valid[0];
  assign older_valid = newer ? valid[0] : valid[1];
  // A run is gone when last + LINK_TIME < time_floor, compared without an adder per run.
  assign newer_gone = floor_above & (newer_last < floor_low);
  assign older_gone = floor_above & (older_last < floor_low);

  // INSERTION DECISIONS
  // A new run goes into the older entry, which must be free or out of reach of every hit not
  // yet finished. The second hit may start a run only with the first hit's stored label.
  assign extend_head = newer_valid & (newer_last >= head_low);
  assign head_blocked = ~extend_head & older_valid & ~older_gone;
  assign extend_next = same_width ? (head_time >= next_low) : (newer_valid & (newer_last >= next_low));
  assign next_blocked = ~extend_next &
                        (~same_label | (same_width & ~extend_head ? newer_valid & ~newer_gone :
                                                                    older_valid & ~older_gone));

  // UPDATE
  // Cases by (head extends, next extends) when both hits land here:
  // both extend the newer run; head extends and next opens a run in the older entry;
  // head opens a run that next extends; both open runs, head in the older and next in the newer.
  reg        set_newer_last;
  reg [10:0] newer_last_value;
  reg        open_older;
  reg [10:0] older_first_value;
  reg [10:0] older_last_value;
  reg        open_newer;
  reg        flip;

  always @* begin
    set_newer_last = 1'b0;
    newer_last_value = head_time;
    open_older = 1'b0;
    older_first_value = head_time;
    older_last_value = head_time;
    open_newer = 1'b0;
    flip = 1'b0;
    if (take_head && take_next) begin
      if (extend_head && extend_next) begin
        set_newer_last = 1'b1;
        newer_last_value = next_time;
      end else if (extend_head) begin
        set_newer_last = 1'b1;
        open_older = 1'b1;
        older_first_value = next_time;
        older_last_value = next_time;
        flip = 1'b1;
      end else if (extend_next) begin
        open_older = 1'b1;
        older_last_value = next_time;
        flip = 1'b1;
      end else begin
        open_older = 1'b1;
        open_newer = 1'b1;
      end
    end else if (take_head || take_next) begin
      if (take_head ? extend_head : extend_next) begin
        set_newer_last = 1'b1;
        newer_last_value = take_head ? head_time : next_time;
      end else begin
        open_older = 1'b1;
        older_first_value = take_head ? head_time : next_time;
        older_last_value = take_head ? head_time : next_time;
        flip = 1'b1;
      end
    end
  end

  // REGISTERS
  genvar g_run;
  generate
    for (g_run = 0; g_run < 2; g_run = g_run + 1) begin : g_run_entry
      wire is_newer;
      wire write_open;
      wire write_last;
      wire [7:0] renamed;

      assign is_newer = newer == g_run;
      assign write_open = is_newer ? open_newer : open_older;
      assign write_last = is_newer & set_newer_last;
      assign renamed = (rename && (label[g_run*8 +: 8] == rename_pick || label[g_run*8 +: 8] == rename_low)) ? rename_to : label[g_run*8 +: 8];

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          valid[g_run] <= 1'b0;
        else if (clear)
          valid[g_run] <= 1'b0;
        else if (write_open)
          valid[g_run] <= 1'b1;
      end

      always @(posedge clk) begin
        if (write_open) begin
          first[g_run*11 +: 11] <= is_newer ? next_time : older_first_value;
          last[g_run*11 +: 11] <= is_newer ? next_time : older_last_value;
          label[g_run*8 +: 8] <= root;
        end else begin
          if (write_last)
            last[g_run*11 +: 11] <= newer_last_value;
          label[g_run*8 +: 8] <= renamed;
        end
      end

      // A merge must leave no copy of the root it removes, written entries included.
      merged_root_renamed: assert property (@(posedge clk) disable iff (!rst_n)
        rename && rename_pick != rename_low |=>
          !valid[g_run] || label[g_run*8 +: 8] != $past(rename_pick == rename_to ? rename_low : rename_pick))
        else $error("stored run still holds merged root");

      // FRIEND TEST
      assign match[g_run] = valid[g_run] & enable &
                            ({1'b0, first[g_run*11 +: 11]} <= time_high) &
                            (last[g_run*11 +: 11] >= time_low);
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      newer <= 1'b0;
    else if (clear)
      newer <= 1'b0;
    else if (flip)
      newer <= ~newer;
  end

  assign labels = label;

endmodule
