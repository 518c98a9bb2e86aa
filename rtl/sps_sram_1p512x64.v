// Single-port 512 x 64 SRAM wrapper around the kit macro.
module sps_sram_1p512x64 (
  input         clk,
  input         enable,
  input         write,
  input  [8:0]  addr,
  input  [63:0] wdata,
  output [63:0] rdata
);

  wire write_enable;
  wire read_enable;

  assign write_enable = enable & write;
  assign read_enable = enable & ~write;

  // BIST inputs are tied off and A_DLY is tied to 1 as the macro requires
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
