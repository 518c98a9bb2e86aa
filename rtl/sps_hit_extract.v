// Takes the flagged lanes and widths of each beat in hit order into the hit queue.
module sps_hit_extract #(
  parameter WIDTH_COUNT = 8
) (
  input                          clk,
  input                          rst_n,
  input                          scan_en,
  input                          advance,

  // beat in the MAD stage with its flags
  input                          in_valid,
  input  [1:0]                   in_kind,
  input  [7:0]                   in_count,
  input  [37:0]                  in_info,
  input  [8*WIDTH_COUNT-1:0]     in_flag,
  input  [8*WIDTH_COUNT*31-1:0]  in_value,
  input  [WIDTH_COUNT*31-1:0]    in_mad,
  output                         ready,

  // queue head, one group
  output                         entry_valid,
  output [1:0]                   entry_kind,
  output [75:0]                  entry_word,
  output [75:0]                  entry_second,
  input                          entry_pop,

  output [1:0]                   hits_found,
  output [6:0]                   hits_unstored,
  output                         busy
);

  localparam FLAGS = 8 * WIDTH_COUNT;
  localparam [31:0] COUNT_WORD = WIDTH_COUNT;
  localparam [3:0] WIDTH_LIMIT = COUNT_WORD[3:0];
  localparam SLOTS = 6;              // entries in each of the two banks
  localparam DEPTH = 2 * SLOTS;
  localparam [9:0] ROW_LIMIT = 10'd512;

  localparam [1:0] KIND_DATA = 2'd0;
  localparam [1:0] KIND_GROUP = 2'd3;  // first hit of a group of two

  // PICK THE FIRST TWO FLAGS
  // One doubling network counts, for every flag, whether one or at least two
  // flags lie below it, so both picks and the test for a third come out of
  // six OR levels.

  reg  [FLAGS-1:0] taken;
  reg  [FLAGS-1:0] remaining;
  reg  [FLAGS-1:0] below_one;
  reg  [FLAGS-1:0] below_two;
  reg  [FLAGS-1:0] first;
  reg  [FLAGS-1:0] second;
  reg              more;

  integer shift;

  always @* begin
    remaining = (in_valid & (in_kind == KIND_DATA)) ? in_flag & ~taken : {FLAGS{1'b0}};
    below_one = remaining << 1;
    below_two = {FLAGS{1'b0}};
    for (shift = 1; shift < FLAGS; shift = shift * 2) begin
      below_two = below_two | (below_two << shift) | (below_one & (below_one << shift));
      below_one = below_one | (below_one << shift);
    end
    first = remaining & ~below_one;
    second = remaining & below_one & ~below_two;
    more = |(remaining & below_two);
  end

  // SELECT THE PICKED HITS

  reg [2:0]             first_lane;
  reg [2:0]             first_width;
  reg [30:0]            first_value;
  reg [2:0]             second_lane;
  reg [2:0]             second_width;
  reg [30:0]            second_value;
  reg [7:0]             first_column;
  reg [7:0]             second_column;
  reg [30:0]            first_mad;
  reg [30:0]            second_mad;
  reg [3:0]             lane;
  reg [3:0]             width;

  integer flag_index;

  always @* begin
    first_lane = 3'd0;
    first_width = 3'd0;
    first_value = 31'd0;
    second_lane = 3'd0;
    second_width = 3'd0;
    second_value = 31'd0;
    first_column = 8'd0;
    second_column = 8'd0;
    for (lane = 4'd0; lane < 4'd8; lane = lane + 4'd1) begin
      for (width = 4'd0; width < WIDTH_LIMIT; width = width + 4'd1) begin
        flag_index = lane * WIDTH_COUNT + {28'd0, width};
        first_lane = first_lane | ({3{first[flag_index]}} & lane[2:0]);
        first_width = first_width | ({3{first[flag_index]}} & width[2:0]);
        first_value = first_value | ({31{first[flag_index]}} & in_value[31*flag_index +: 31]);
        first_column[width[2:0]] = first_column[width[2:0]] | first[flag_index];
        second_lane = second_lane | ({3{second[flag_index]}} & lane[2:0]);
        second_width = second_width | ({3{second[flag_index]}} & width[2:0]);
        second_value = second_value | ({31{second[flag_index]}} & in_value[31*flag_index +: 31]);
        second_column[width[2:0]] = second_column[width[2:0]] | second[flag_index];
      end
    end
    first_mad = 31'd0;
    second_mad = 31'd0;
    for (width = 4'd0; width < WIDTH_LIMIT; width = width + 4'd1) begin
      first_mad = first_mad | ({31{first_column[width[2:0]]}} & in_mad[31*width +: 31]);
      second_mad = second_mad | ({31{second_column[width[2:0]]}} & in_mad[31*width +: 31]);
    end
  end

  // FLAGS PAST THE ROW LIMIT
  // Once the row has sent ROW_LIMIT hits to the queue, the flags left in a beat are
  // counted in one cycle and dropped. Pairwise adder tree, six levels deep.

  reg  [9:0]    passed;            // hits of this row sent to the queue
  reg  [6:0]    discarded;
  reg  [63:0]   spread;
  reg  [64*7-1:0] tally;
  reg  [6:0]    left;

  wire          full;
  wire          last;

  integer level;
  integer node;

  assign full = passed == ROW_LIMIT;
  assign last = passed == ROW_LIMIT - 10'd1;

  always @* begin
    spread = 64'd0;
    spread[FLAGS-1:0] = remaining;
    for (node = 0; node < 64; node = node + 1)
      tally[node*7 +: 7] = {6'd0, spread[node]};
    for (level = 1; level <= 6; level = level + 1) begin
      for (node = 0; node < (64 >> level); node = node + 1)
        tally[node*7 +: 7] = tally[2*node*7 +: 7] + tally[(2*node+1)*7 +: 7];
    end
    left = tally[6:0];
  end

  // QUEUE CONTROL

  reg  [3:0]  count;
  reg  [2:0]  write_slot;
  reg         write_odd;
  reg  [2:0]  read_slot;
  reg         read_odd;
  reg         token_sent;

  wire        room;
  wire        keep_second;
  wire        is_data;
  wire        is_token;
  wire        push_token;
  wire        push_first;
  wire        push_second;
  wire        push_any;
  wire [1:0]  pushes;
  wire [1:0]  pops;
  wire [1:0]  first_kind;
  wire [10:0] first_time;
  wire [10:0] second_time;
  wire [77:0] first_entry;
  wire [77:0] second_entry;

  // Two free entries are asked for whatever the beat holds, which keeps the
  // check off the pick logic.
  assign room = (count <= DEPTH - 2);
  assign is_data = in_valid & (in_kind == KIND_DATA);
  assign is_token = in_valid & (in_kind != KIND_DATA);
  assign keep_second = last & (|second);
  assign push_token = is_token & ~token_sent & room;
  assign push_first = (|first) & room & ~full;
  assign push_second = (|second) & room & ~full & ~last;
  assign push_any = push_token | push_first;
  assign pushes = {1'b0, push_any} + {1'b0, push_second};

  assign ready = ~in_valid |
                 (is_data & (full | (remaining == {FLAGS{1'b0}}) | (room & ~more & ~keep_second))) |
                 (is_token & (token_sent | room));

  assign first_time = {in_count, first_lane};
  assign second_time = {in_count, second_lane};
  assign first_kind = push_second ? KIND_GROUP : KIND_DATA;
  assign first_entry = is_token ? {in_kind, 38'd0, in_info} : {first_kind, first_time, first_width, first_value, first_mad};
  assign second_entry = {KIND_DATA, second_time, second_width, second_value, second_mad};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= {FLAGS{1'b0}};
      token_sent <= 1'b0;
    end else if (advance) begin
      taken <= {FLAGS{1'b0}};
      token_sent <= 1'b0;
    end else begin
      taken <= taken | (full ? remaining : ({FLAGS{room}} & (first | (second & {FLAGS{~last}}))));
      token_sent <= token_sent | push_token;
    end
  end

  // Every token starts the count again, and only tokens lie between rows.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      passed <= 10'd0;
      discarded <= 7'd0;
    end else begin
      if (push_token)
        passed <= 10'd0;
      else
        passed <= passed + {9'd0, push_first} + {9'd0, push_second};
      discarded <= (is_data & full) ? left : 7'd0;
    end
  end

  // Each pointer is a slot and a bank, even first. The divider takes a group whole, so a
  // pop moves the read pointer by one entry or two.
  function [2:0] next_slot;
    input [2:0] slot;
    begin
      next_slot = (slot == SLOTS - 1) ? 3'd0 : slot + 3'd1;
    end
  endfunction

  assign pops = entry_pop ? ((entry_kind == KIND_GROUP) ? 2'd2 : 2'd1) : 2'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 4'd0;
      write_slot <= 3'd0;
      write_odd <= 1'b0;
      read_slot <= 3'd0;
      read_odd <= 1'b0;
    end else begin
      count <= count + {2'd0, pushes} - {2'd0, pops};
      if (pushes == 2'd2) begin
        write_slot <= next_slot(write_slot);
      end else if (pushes == 2'd1) begin
        write_slot <= write_odd ? next_slot(write_slot) : write_slot;
        write_odd <= ~write_odd;
      end
      if (pops == 2'd2) begin
        read_slot <= next_slot(read_slot);
      end else if (pops == 2'd1) begin
        read_slot <= read_odd ? next_slot(read_slot) : read_slot;
        read_odd <= ~read_odd;
      end
    end
  end

  // QUEUE
  // Entries alternate between an even and an odd bank, so the two hits of a
  // group always land in different banks and each entry has a single source.
  // The first entry of a group of two carries KIND_GROUP.

  wire [2:0]          even_slot;
  wire                even_write;
  wire                odd_write;
  wire [77:0]         even_entry;
  wire [77:0]         odd_entry;

  assign even_slot = write_odd ? next_slot(write_slot) : write_slot;
  assign even_write = write_odd ? push_second : push_any;
  assign odd_write = write_odd ? push_any : push_second;
  assign even_entry = write_odd ? second_entry : first_entry;
  assign odd_entry = write_odd ? first_entry : second_entry;

  // Slots 6 and 7 never occur, but the 3-bit index can name them, so each bank is
  // padded with zeros to 8 slots to keep every read inside the vector. Each bank
  // is read at one slot, which holds the head or the entry after it.
  wire [78*8-1:0] even_read;
  wire [78*8-1:0] odd_read;
  wire [2:0]      even_read_slot;
  wire [77:0]     even_head;
  wire [77:0]     odd_head;
  wire [77:0]     queued_second;

  // Each entry of each bank has its own clock gate
  genvar slot;
  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot
      reg  [77:0] even_bank;
      reg  [77:0] odd_bank;
      wire        even_load;
      wire        odd_load;
      wire        even_clk;
      wire        odd_clk;

      assign even_load = even_write & (even_slot == slot);
      assign odd_load = odd_write & (write_slot == slot);

      sps_clock_gate u_even_gate (
        .clk         (clk),
        .enable      (even_load),
        .test_enable (scan_en),
        .gated_clk   (even_clk)
      );

      sps_clock_gate u_odd_gate (
        .clk         (clk),
        .enable      (odd_load),
        .test_enable (scan_en),
        .gated_clk   (odd_clk)
      );

      always @(posedge even_clk) begin
        even_bank <= even_entry;
      end

      always @(posedge odd_clk) begin
        odd_bank <= odd_entry;
      end

      assign even_read[78*slot +: 78] = even_bank;
      assign odd_read[78*slot +: 78] = odd_bank;
    end
  endgenerate

  assign even_read[78*8-1:78*SLOTS] = {78*(8-SLOTS){1'b0}};
  assign odd_read[78*8-1:78*SLOTS] = {78*(8-SLOTS){1'b0}};
  assign even_read_slot = read_odd ? next_slot(read_slot) : read_slot;
  assign even_head = even_read[78*even_read_slot +: 78];
  assign odd_head = odd_read[78*read_slot +: 78];

  assign entry_valid = (count != 4'd0);
  assign {entry_kind, entry_word} = read_odd ? odd_head : even_head;
  assign queued_second = read_odd ? even_head : odd_head;
  assign entry_second = queued_second[75:0];

  assign hits_found = {1'b0, push_first} + {1'b0, push_second};
  assign hits_unstored = discarded;
  assign busy = entry_valid | (is_data & (remaining != {FLAGS{1'b0}})) | (is_token & ~token_sent) |
                (discarded != 7'd0);

endmodule
