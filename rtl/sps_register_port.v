// Register port front end in reg_clk and its four-phase crossing into clk.
module sps_register_port (
  input         reg_clk,
  input         reg_rst_n,          // reg_rst_n released in reg_clk
  input         reg_core_rst_n,     // rst_n released in reg_clk
  input         reg_req,
  input         reg_write,
  input  [5:0]  reg_addr,
  input  [31:0] reg_wdata,
  output        reg_ack,
  output [31:0] reg_rdata,

  input         clk,
  input         rst_n,
  output        access,
  output        access_write,
  output [5:0]  access_address,
  output [31:0] access_wdata,
  input  [31:0] access_rdata
);

  wire        port_rst_n;
  wire        launch;
  wire        core_acknowledge_sync;

  reg         request;
  reg         acknowledge;
  reg  [31:0] read_data;
  reg         request_write;
  reg  [5:0]  request_address;
  reg  [31:0] request_wdata;

  wire        request_sync;
  reg         core_acknowledge;
  reg  [31:0] core_read_data;

  // REG_CLK SIDE

  // Either reset clears the handshake flops, so reg_ack cannot report an
  // access that a core reset erased.
  assign port_rst_n = reg_rst_n & reg_core_rst_n;

  // A new request waits for the acknowledge of the previous one to fall,
  // including one left over from before a reg_rst_n.
  assign launch = reg_req & ~acknowledge & ~request & ~core_acknowledge_sync;

  always @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (core_acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  always @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= reg_req & (acknowledge | (request & core_acknowledge_sync));
    end
  end

  always @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      read_data <= 32'd0;
    end else if (request & core_acknowledge_sync) begin
      read_data <= core_read_data;
    end
  end

  // Held request fields have no reset. A reg_rst_n that cuts a request the
  // core has already seen must leave them whole for the core's access.
  always @(posedge reg_clk) begin
    if (launch) begin
      request_write <= reg_write;
      request_address <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // Only the core reset clears this synchronizer. It keeps following the
  // core through reg_rst_n, so a request after that reset waits for an
  // acknowledge left from before it.
  sps_sync u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (reg_core_rst_n),
    .d     (core_acknowledge),
    .q     (core_acknowledge_sync)
  );

  assign reg_ack = acknowledge;
  assign reg_rdata = read_data;

  // CLK SIDE

  sps_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // One access per request, acknowledge held until the request falls
  assign access = request_sync & ~core_acknowledge;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_acknowledge <= 1'b0;
    end else begin
      core_acknowledge <= request_sync;
    end
  end

  always @(posedge clk) begin
    if (access) begin
      core_read_data <= access_rdata;
    end
  end

  // Qualified by request_sync, stable since the request was launched
  assign access_write = request_write;
  assign access_address = request_address;
  assign access_wdata = request_wdata;

endmodule
