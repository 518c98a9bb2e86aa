// Reader of one stored row: address reads from its two ROW SRAMs into a queue of eight hits.
module sps_hit_list #(
  parameter INDEX_SHIFT   = 5,
  parameter INDEX_ENTRIES = (256 >> INDEX_SHIFT) - 1
) (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         clear,
  input         active,
  input  [9:0]  hit_count,

  // skip over hits out of reach
  input  [10:0] skip_floor,
  input  [INDEX_ENTRIES*11-1:0] index_time,

  // SRAMs of the row slot, even and odd hits
  output        read_enable,
  output [7:0]  read_addr,
  input  [21:0] even_data,
  input  [21:0] odd_data,

  // queue head
  output        head_valid,
  output [21:0] head,
  output        next_valid,
  output [21:0] next,
  input         take_head,
  input         take_next,

  output        exhausted,
  output        progress
);

  reg [8:0]    read_pointer;
  reg          access_valid;     // address in the SRAM access cycle
  reg          access_odd;
  reg          capture_valid;    // address in the capture flops
  reg          capture_odd;
  reg [8*22-1:0] queue;
  reg [2:0]    queue_read;
  reg [2:0]    queue_write;
  reg [3:0]    queue_count;
  reg [7-INDEX_SHIFT:0] skip_entry;
  reg [7-INDEX_SHIFT:0] skip_next;

  wire [8:0]   address_count;
  wire [8:0]   odd_count;
  wire [4:0]   committed;
  wire         room;
  wire [1:0]   pushed;
  wire [1:0]   popped;
  wire [2:0]   next_read;
  wire [2:0]   second_write;
  wire [8:0]   skip_address;
  wire         jump;

  assign address_count = hit_count[9:1] + {8'd0, hit_count[0]};
  assign odd_count = hit_count[9:1];

  // SKIP
  // Entry i holds the time of the first hit of address i << INDEX_SHIFT. Every hit ahead of the
  // last entry below skip_floor is out of reach of the hits still to come, so the reader drops
  // its queue and the reads in flight and goes on from that entry's address.
  integer mark;
  always @* begin
    skip_next = {(8-INDEX_SHIFT){1'b0}};
    for (mark = 1; mark <= INDEX_ENTRIES; mark = mark + 1) begin
      if ({22'd0, hit_count} > (mark << (INDEX_SHIFT + 1)) && index_time[(mark-1)*11 +: 11] < skip_floor)
        skip_next = mark[7-INDEX_SHIFT:0];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      skip_entry <= {(8-INDEX_SHIFT){1'b0}};
    else if (clear)
      skip_entry <= {(8-INDEX_SHIFT){1'b0}};
    else
      skip_entry <= skip_next;
  end

  assign skip_address = {1'b0, skip_entry, {INDEX_SHIFT{1'b0}}};
  assign jump = active & (skip_address > read_pointer);

  // CREDIT
  // A read is issued only when the queue can hold it and every read still in flight.
  assign committed = {1'b0, queue_count} + {2'd0, access_valid, 1'b0} + {2'd0, capture_valid, 1'b0};
  assign room = committed <= 5'd6;
  assign read_enable = active & ~jump & (read_pointer < address_count) & room;
  assign read_addr = read_pointer[7:0];

  // QUEUE
  assign next_read = queue_read + 3'd1;
  assign second_write = queue_write + 3'd1;
  assign head_valid = queue_count != 4'd0;
  assign next_valid = queue_count > 4'd1;
  assign head = queue[queue_read*22 +: 22];
  assign next = queue[next_read*22 +: 22];

  assign pushed = capture_valid ? (capture_odd ? 2'd2 : 2'd1) : 2'd0;
  assign popped = {1'b0, take_head} + {1'b0, take_next};

  assign exhausted = (read_pointer >= address_count) & ~access_valid & ~capture_valid & (queue_count == 4'd0);
  assign progress = read_enable | access_valid | capture_valid | take_head | jump;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 9'd0;
      access_valid <= 1'b0;
      access_odd <= 1'b0;
      capture_valid <= 1'b0;
      capture_odd <= 1'b0;
      queue_read <= 3'd0;
      queue_write <= 3'd0;
      queue_count <= 4'd0;
    end else if (clear || jump) begin
      read_pointer <= clear ? 9'd0 : skip_address;
      access_valid <= 1'b0;
      access_odd <= 1'b0;
      capture_valid <= 1'b0;
      capture_odd <= 1'b0;
      queue_read <= 3'd0;
      queue_write <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (read_enable)
        read_pointer <= read_pointer + 9'd1;
      access_valid <= read_enable;
      access_odd <= read_pointer < odd_count;
      capture_valid <= access_valid;
      capture_odd <= access_odd;
      queue_read <= queue_read + {1'b0, popped};
      queue_write <= queue_write + {1'b0, pushed};
      queue_count <= queue_count + {2'd0, pushed} - {2'd0, popped};
    end
  end

  // QUEUE ENTRIES
  // Each entry has its own clock gate, opened by the capture that writes it, so an entry
  // holds without a mux in front of its flops.
  genvar g_entry;
  generate
    for (g_entry = 0; g_entry < 8; g_entry = g_entry + 1) begin : g_queue_entry
      wire write_even;
      wire write_odd;
      wire entry_clk;

      assign write_even = capture_valid & (queue_write == g_entry);
      assign write_odd = capture_valid & capture_odd & (second_write == g_entry);

      sps_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (write_even | write_odd),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk)
        queue[g_entry*22 +: 22] <= write_odd ? odd_data : even_data;
    end
  endgenerate

endmodule
