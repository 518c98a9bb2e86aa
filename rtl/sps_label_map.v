// Label map, free list and ages of the 256 cluster labels.
module sps_label_map #(
  parameter PORTS = 4
) (
  input                    clk,
  input                    rst_n,

  // merge rename
  input                    rename,
  input  [7:0]             rename_pick,
  input  [7:0]             rename_low,
  input  [7:0]             rename_to,
  input  [7:0]             rename_from,

  // hit results
  input                    allocate,
  input                    touch,
  input  [7:0]             touch_label,
  output reg               free_valid,
  output reg [7:0]         free_label,

  // stored label lookups
  input  [PORTS*8-1:0]     lookup_raw,
  output [PORTS*8-1:0]     lookup_root,

  // closure
  input                    step,
  input                    close_all,
  input  [2:0]             link_dm,
  input                    close_take,
  output                   close_any,
  output [7:0]             close_label,

  output reg [8:0]         labels_used
);

  reg [256*8-1:0] map;
  reg [255:0]     in_use;
  reg [256*3-1:0] age;
  reg [255:0]     close_set;

  reg [256*8-1:0] map_next;
  reg [255:0]     in_use_next;
  reg [256*3-1:0] age_next;
  reg [255:0]     close_set_next;
  reg [2:0]       age_step;
  reg             expire;
  reg [8:0]       count;
  reg [256*9-1:0] tally;

  wire [255:0]    same_pick;
  wire [255:0]    same_low;
  wire [255:0]    root;
  wire [255:0]    free_vector;
  wire            next_free_valid;
  wire [7:0]      next_free_label;
  wire [256*8-1:0] label_numbers;

  integer label;
  integer level;
  integer node;

  // LOOKUPS
  genvar g_port;
  genvar g_label;
  generate
    for (g_port = 0; g_port < PORTS; g_port = g_port + 1) begin : g_lookup
      assign lookup_root[g_port*8 +: 8] = map[lookup_raw[g_port*8 +: 8]*8 +: 8];
    end
    for (g_label = 0; g_label < 256; g_label = g_label + 1) begin : g_number
      assign label_numbers[g_label*8 +: 8] = g_label;
      assign same_pick[g_label] = map[g_label*8 +: 8] == rename_pick;
      assign same_low[g_label] = map[g_label*8 +: 8] == rename_low;
      assign root[g_label] = in_use[g_label] & (map[g_label*8 +: 8] == g_label);
    end
  endgenerate

  // NEXT STATE
  always @* begin
    map_next = map;
    in_use_next = in_use;
    age_next = age;
    close_set_next = close_set;
    for (label = 0; label < 256; label = label + 1) begin
      if (rename && (same_pick[label] || same_low[label]))
        map_next[label*8 +: 8] = rename_to;
      if (allocate && free_label == label[7:0]) begin
        map_next[label*8 +: 8] = free_label;
        in_use_next[label] = 1'b1;
      end

      // A merged root starts its age again, because hits of this row were stored with it.
      // Labels already pointing at it keep theirs.
      age_step = age[label*3 +: 3];
      if (age_step != 3'd7)
        age_step = age_step + 3'd1;
      if (step && !close_all)
        age_next[label*3 +: 3] = age_step;
      if ((allocate && free_label == label[7:0]) || (touch && touch_label == label[7:0]) ||
          (rename && rename_from == label[7:0]))
        age_next[label*3 +: 3] = 3'd0;

      // Every label past LINK_DM is freed here, roots and merged labels alike. A merged
      // label is never younger than its root, so a closing root takes all its labels with it.
      expire = step & (close_all | (age_step > link_dm));
      if (expire)
        in_use_next[label] = 1'b0;
      if (step)
        close_set_next[label] = root[label] & expire;
      else if (close_take && close_label == label[7:0])
        close_set_next[label] = 1'b0;
    end
  end

  // LOWEST FREE LABEL
  assign free_vector = ~in_use_next;

  sps_select_first #(
    .COUNT      (256),
    .DATA_WIDTH (8)
  ) u_free_select (
    .valid    (free_vector),
    .data     (label_numbers),
    .found    (next_free_valid),
    .selected (next_free_label)
  );

  // LOWEST ROOT TO CLOSE
  sps_select_first #(
    .COUNT      (256),
    .DATA_WIDTH (8)
  ) u_close_select (
    .valid    (close_set),
    .data     (label_numbers),
    .found    (close_any),
    .selected (close_label)
  );

  // LABELS IN USE
  // Pairwise adder tree, eight levels deep.
  always @* begin
    for (node = 0; node < 256; node = node + 1)
      tally[node*9 +: 9] = {8'd0, in_use[node]};
    for (level = 1; level <= 8; level = level + 1) begin
      for (node = 0; node < (256 >> level); node = node + 1)
        tally[node*9 +: 9] = tally[2*node*9 +: 9] + tally[(2*node+1)*9 +: 9];
    end
    count = tally[8:0];
  end

  // REGISTERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_use <= 256'd0;
      close_set <= 256'd0;
      free_valid <= 1'b1;
      free_label <= 8'd0;
      labels_used <= 9'd0;
    end else begin
      in_use <= in_use_next;
      close_set <= close_set_next;
      free_valid <= next_free_valid;
      free_label <= next_free_label;
      labels_used <= count;
    end
  end

  always @(posedge clk) begin
    map <= map_next;
    age <= age_next;
  end

endmodule
