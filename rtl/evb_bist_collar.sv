// Memory BIST collar of one port slice.
// The broadcast BIST command is registered once and drives the BIST ports of
// all six macros. Each read is compared, two cycles later, with the background
// it was issued with, when the macro output has passed the pair store's DOUT
// register, and a mismatch sets that macro's sticky fail bit.
module evb_bist_collar
  import evb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    bist_en,
  input  logic                    bist_men,
  input  logic                    bist_wen,
  input  logic                    bist_ren,
  input  logic [7:0]              bist_addr,
  input  logic [1:0]              bist_data,
  output logic                    macro_bist_en,
  output logic                    macro_bist_men,
  output logic                    macro_bist_wen,
  output logic                    macro_bist_ren,
  output logic [7:0]              macro_bist_addr,
  output logic [1:0]              macro_bist_data,
  input  logic [63:0]             ingress_dout_even,
  input  logic [63:0]             ingress_dout_odd,
  input  logic [31:0]             ingress_dout_check,
  input  logic [63:0]             reassembly_dout_even,
  input  logic [63:0]             reassembly_dout_odd,
  input  logic [31:0]             reassembly_dout_check,
  output logic [SLICE_MACROS-1:0] bist_fail
);

  logic [1:0]              read_stage;
  logic [1:0][1:0]         expected_stage;
  logic [63:0]             expected_data;
  logic [31:0]             expected_check;
  logic [SLICE_MACROS-1:0] mismatch;

  // command to the macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_bist_en <= 1'b0;
      macro_bist_men <= 1'b0;
      macro_bist_wen <= 1'b0;
      macro_bist_ren <= 1'b0;
      macro_bist_addr <= '0;
      macro_bist_data <= '0;
    end else begin
      macro_bist_en <= bist_en;
      macro_bist_men <= bist_men;
      macro_bist_wen <= bist_wen;
      macro_bist_ren <= bist_ren;
      macro_bist_addr <= bist_addr;
      macro_bist_data <= bist_data;
    end
  end

  // read and background, delayed for the macro and the DOUT register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= '0;
      expected_stage <= '0;
    end else begin
      read_stage <= {read_stage[0], macro_bist_en & macro_bist_men & macro_bist_ren};
      expected_stage <= {expected_stage[0], macro_bist_data};
    end
  end

  assign expected_data = {32{expected_stage[1]}};
  assign expected_check = {16{expected_stage[1]}};

  assign mismatch[BIST_INGRESS_EVEN] = ingress_dout_even != expected_data;
  assign mismatch[BIST_INGRESS_ODD] = ingress_dout_odd != expected_data;
  assign mismatch[BIST_INGRESS_CHECK] = ingress_dout_check != expected_check;
  assign mismatch[BIST_REASSEMBLY_EVEN] = reassembly_dout_even != expected_data;
  assign mismatch[BIST_REASSEMBLY_ODD] = reassembly_dout_odd != expected_data;
  assign mismatch[BIST_REASSEMBLY_CHECK] = reassembly_dout_check != expected_check;

  // sticky fail bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (read_stage[1]) begin
      bist_fail <= bist_fail | mismatch;
    end
  end

endmodule
