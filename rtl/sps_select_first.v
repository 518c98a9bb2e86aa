// Balanced tree that returns the data of the lowest-numbered valid input.
module sps_select_first #(
  parameter COUNT      = 73,
  parameter DATA_WIDTH = 8
) (
  input  [COUNT-1:0]            valid,
  input  [COUNT*DATA_WIDTH-1:0] data,
  output                        found,
  output [DATA_WIDTH-1:0]       selected
);

  function integer levels_for;
    input integer count;
    integer remaining;
    begin
      levels_for = 1;
      remaining = 2;
      while (remaining < count) begin
        levels_for = levels_for + 1;
        remaining = remaining * 2;
      end
    end
  endfunction

  localparam LEVELS = levels_for(COUNT);
  localparam SIZE = 1 << LEVELS;

  reg [SIZE-1:0]            node_valid;
  reg [SIZE*DATA_WIDTH-1:0] node_data;
  integer                   level;
  integer                   index;

  // PAIRWISE REDUCTION
  // Each pass halves the nodes, so the logic is a tree of LEVELS muxes.
  always @* begin
    node_valid = {SIZE{1'b0}};
    node_data = {SIZE*DATA_WIDTH{1'b0}};
    node_valid[COUNT-1:0] = valid;
    node_data[COUNT*DATA_WIDTH-1:0] = data;
    for (level = 0; level < LEVELS; level = level + 1) begin
      for (index = 0; index < (SIZE >> (level + 1)); index = index + 1) begin
        node_data[index*DATA_WIDTH +: DATA_WIDTH] = node_valid[2*index] ?
                                                    node_data[2*index*DATA_WIDTH +: DATA_WIDTH] :
                                                    node_data[(2*index+1)*DATA_WIDTH +: DATA_WIDTH];
        node_valid[index] = node_valid[2*index] | node_valid[2*index+1];
      end
    end
  end

  assign found = node_valid[0];
  assign selected = node_data[DATA_WIDTH-1:0];

endmodule
