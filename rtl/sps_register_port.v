// Register port front end in reg_clk and its four-phase crossing into clk.
module sps_register_port (
  input         reg_clk,
  input         reg_rst_n,          // reg_rst_n released in reg_clk
  input         scan_en,
  input         rst_n_pin,          // rst_n as it arrives, not yet synchronized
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
  input  [31:0] access_rdata,
  output        port_open_core      // the port is open, as the core sees it
);

  wire        core_running;
  wire        launch;
  wire        complete;
  wire        core_acknowledge_sync;
  wire        read_data_load;
  wire        read_data_clk;
  wire        request_clk;

  reg         port_open;
  reg         request;
  reg         acknowledge;
  reg  [31:0] read_data;
  reg         request_write;
  reg  [5:0]  request_address;
  reg  [31:0] request_wdata;

  wire        port_open_sync;
  wire        request_sync;
  wire        core_read_clk;
  reg         core_acknowledge;
  reg  [31:0] core_read_data;

  // REG_CLK SIDE

  // A core reset is seen here only through this synchronizer, so every flop
  // of the front end changes at reg_clk edges. reg_rst_n makes it read as a
  // core reset, which keeps the port closed until the core can be reached.
  sps_sync u_core_running_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (rst_n_pin),
    .q     (core_running)
  );

  // The core reset waits for this flop to fall. It falls in the same edge
  // that drops the request, and no acknowledge is taken after that edge.
  always @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      port_open <= 1'b0;
    end else begin
      port_open <= core_running;
    end
  end

  // A new request waits for the acknowledge of the previous one to fall,
  // including one left over from before either reset.
  assign launch = reg_req & port_open & ~acknowledge & ~request & ~core_acknowledge_sync;

  assign complete = request & core_running & core_acknowledge_sync;

  always @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
    end else if (!core_running) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (core_acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // An acknowledge already given stays up until the host drops its request,
  // through a core reset too, so the handshake is never cut short.
  always @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= reg_req & (acknowledge | complete);
    end
  end

  // The gate opens in reset, so that the reset value is loaded at a clock edge
  // even when the reset starts low without an edge.
  assign read_data_load = ~reg_rst_n | complete;

  sps_clock_gate u_read_data_gate (
    .clk         (reg_clk),
    .enable      (read_data_load),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always @(posedge read_data_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      read_data <= 32'd0;
    end else begin
      read_data <= core_read_data;
    end
  end

  // Held request fields have no reset. A reg_rst_n that cuts a request the
  // core has already seen must leave them whole for the core's access.
  sps_clock_gate u_request_gate (
    .clk         (reg_clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always @(posedge request_clk) begin
    request_write <= reg_write;
    request_address <= reg_addr;
    request_wdata <= reg_wdata;
  end

  // The synchronizer has no reset and follows the core through both resets,
  // so a request after either one waits for an acknowledge left from before it.
  sps_sync u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (core_acknowledge),
    .q     (core_acknowledge_sync)
  );

  assign reg_ack = acknowledge;
  assign reg_rdata = read_data;

  // CLK SIDE

  // This synchronizer has no reset, because the core reset itself waits for
  // it to show the port closed.
  sps_sync u_port_open_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (port_open),
    .q     (port_open_sync)
  );

  assign port_open_core = port_open_sync;

  sps_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // One access per request, acknowledge held until the request falls. A
  // closed port takes no access, so none can land after the front end has
  // stopped taking acknowledges.
  assign access = request_sync & port_open_sync & ~core_acknowledge;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_acknowledge <= 1'b0;
    end else begin
      core_acknowledge <= request_sync & (core_acknowledge | port_open_sync);
    end
  end

  sps_clock_gate u_core_read_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (core_read_clk)
  );

  always @(posedge core_read_clk) begin
    core_read_data <= access_rdata;
  end

  // Qualified by request_sync, stable since the request was launched
  assign access_write = request_write;
  assign access_address = request_address;
  assign access_wdata = request_wdata;

endmodule
