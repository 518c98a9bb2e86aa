// Output FIFO of 256 candidate records with a registered output and skid buffer.
module sps_output_fifo (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          rec_valid,
  output         rec_ready,
  input  [127:0] rec_data,
  output         cand_valid,
  input          cand_ready,
  output [127:0] cand_data,
  output [8:0]   count,
  output         record_written
);

  wire         accept;
  wire         stored_any;
  wire [1:0]   tokens;
  wire         issue;
  wire         out_load;
  wire [127:0] memory_rdata;
  wire [3:0]   write_clk;            // one branch per FIFO memory

  reg  [8:0]   record_count;         // accepted and not yet sent
  reg          write_valid;
  reg  [127:0] write_data;
  reg  [7:0]   write_pointer;
  reg  [7:0]   read_pointer;
  reg  [8:0]   stored_count;         // written to the SRAMs and not yet read
  reg          read_pending;
  reg          capture_valid;
  reg  [127:0] capture_data;
  reg          out_valid;
  reg  [127:0] out_data;
  reg          skid_valid;
  reg  [127:0] skid_data;
  reg          sent;

  // WRITE STAGE

  assign rec_ready = ~record_count[8];
  assign accept = rec_valid & rec_ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= accept;
    end
  end

  // Each memory's quarter of the write register has a gate of its own, so that
  // the gate can sit beside that memory at the top of the east column.
  genvar word;

  generate
    for (word = 0; word < 4; word = word + 1) begin : g_write_word
      sps_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (write_clk[word])
      );

      always @(posedge write_clk[word]) begin
        write_data[32 * word +: 32] <= rec_data[32 * word +: 32];
      end
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
    end else if (write_valid) begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  assign record_written = write_valid;

  // RECORD COUNT

  // The count drops one cycle after a record is sent, so cand_ready reaches
  // only the output stage and one flop.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent <= 1'b0;
    end else begin
      sent <= out_valid & cand_ready;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_count <= 9'd0;
    end else begin
      record_count <= record_count + {8'd0, accept} - {8'd0, sent};
    end
  end

  assign count = record_count;

  // READ ISSUE

  // Reads are issued only while the output stage and skid buffer can take
  // every record already in flight, so the capture flops never have to hold.
  // A record is read at least one cycle after it was written, and the
  // pointers never meet while both ports are busy.
  assign stored_any = (stored_count != 9'd0);
  assign tokens = {1'b0, read_pending} + {1'b0, capture_valid} + {1'b0, out_valid} + {1'b0, skid_valid};
  assign issue = stored_any & (tokens < 2'd2);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_count <= 9'd0;
    end else begin
      stored_count <= stored_count + {8'd0, write_valid} - {8'd0, issue};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 8'd0;
    end else if (issue) begin
      read_pointer <= read_pointer + 8'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      read_pending <= issue;
      capture_valid <= read_pending;
    end
  end

  // MEMORIES

  sps_sram_2p256x32 u_fifo0 (
    .clk          (clk),
    .read_enable  (issue),
    .read_addr    (read_pointer),
    .read_data    (memory_rdata[31:0]),
    .write_enable (write_valid),
    .write_addr   (write_pointer),
    .write_data   (write_data[31:0])
  );

  sps_sram_2p256x32 u_fifo1 (
    .clk          (clk),
    .read_enable  (issue),
    .read_addr    (read_pointer),
    .read_data    (memory_rdata[63:32]),
    .write_enable (write_valid),
    .write_addr   (write_pointer),
    .write_data   (write_data[63:32])
  );

  sps_sram_2p256x32 u_fifo2 (
    .clk          (clk),
    .read_enable  (issue),
    .read_addr    (read_pointer),
    .read_data    (memory_rdata[95:64]),
    .write_enable (write_valid),
    .write_addr   (write_pointer),
    .write_data   (write_data[95:64])
  );

  sps_sram_2p256x32 u_fifo3 (
    .clk          (clk),
    .read_enable  (issue),
    .read_addr    (read_pointer),
    .read_data    (memory_rdata[127:96]),
    .write_enable (write_valid),
    .write_addr   (write_pointer),
    .write_data   (write_data[127:96])
  );

  // CAPTURE

  always @(posedge clk) begin
    capture_data <= memory_rdata;
  end

  // OUTPUT STAGE AND SKID BUFFER

  assign out_load = ~out_valid | cand_ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= skid_valid | capture_valid;
    end
  end

  // The output register keeps its enable logic: its load takes cand_ready from the pin, too
  // late for a clock gate, whose clock comes ahead of the register's.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= 128'd0;
    end else if (out_load & (skid_valid | capture_valid)) begin
      out_data <= skid_valid ? skid_data : capture_data;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= ~out_load;
    end else begin
      skid_valid <= capture_valid & ~out_load;
    end
  end

  // The skid register keeps its enable logic too. Revision B's ECO may move the output
  // stage's clock arrival by a few ps at most, and a gate drives its flops' clock more
  // weakly than the tree's buffers do.
  always @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= capture_data;
    end
  end

  assign cand_valid = out_valid;
  assign cand_data = out_data;

endmodule
