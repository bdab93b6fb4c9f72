// 256 x 48 single-port SRAM macro with bit mask and BIST port
module evb_sram_256x48 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [47:0] din,
  input  logic [47:0] mask,
  output logic [47:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [47:0] bist_din,
  input  logic [47:0] bist_mask
);

  logic write_enable;
  logic read_enable;

  assign write_enable = enable & write;
  assign read_enable = enable & ~write;

  // A_CLK and A_BIST_CLK share one net, so BIST runs on the core clock
  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(write_enable),
    .A_REN(read_enable),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM(mask),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM(bist_mask)
  );

endmodule
