// Two-word-per-row SEC-DED store behind one queue buffer.
// A row holds an even and an odd 72-bit word in two 256x64 data macros, and
// the check bits and flags of both in one 256x32 macro. Writes are encoded on
// their way to the macro pins and may cover either half or both. A read of
// both halves goes from the macros into the DOUT registers, is corrected in
// the next cycle, and leaves from the correction registers three cycles after
// the access cycle.
module evb_pair_store
  import evb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_enable,
  input  logic        mem_write,
  input  logic [7:0]  mem_row,
  input  logic [1:0]  mem_write_mask,
  input  logic [71:0] mem_write_even,
  input  logic [71:0] mem_write_odd,
  input  logic        inject_single,
  input  logic        inject_double,
  output logic        read_valid,
  output logic [71:0] read_even,
  output logic [71:0] read_odd,
  output logic [1:0]  ecc_corrected,
  output logic [1:0]  ecc_failed,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_data,
  output logic [63:0] bist_dout_even,
  output logic [63:0] bist_dout_odd,
  output logic [31:0] bist_dout_check
);

  logic        write_access;
  logic        single_armed;
  logic        double_armed;
  logic [63:0] flip_even;
  logic [63:0] flip_odd;
  logic [7:0]  check_even;
  logic [7:0]  check_odd;
  logic [63:0] din_even;
  logic [63:0] din_odd;
  logic [31:0] din_check;
  logic [31:0] mask_check;
  logic        enable_even;
  logic        enable_odd;
  logic [63:0] macro_dout_even;
  logic [63:0] macro_dout_odd;
  logic [31:0] macro_dout_check;
  logic [63:0] bist_din_data;
  logic [31:0] bist_din_check;
  logic        read_stage1;
  logic        read_stage2;
  logic [63:0] dout_even;
  logic [63:0] dout_odd;
  logic [31:0] dout_check;
  logic [71:0] corrected_even;
  logic [71:0] corrected_odd;
  logic        corrected_flag_even;
  logic        corrected_flag_odd;
  logic        failed_flag_even;
  logic        failed_flag_odd;
  logic [71:0] result_even;
  logic [71:0] result_odd;

  assign write_access = mem_enable & mem_write;

  // error injection, armed by a pulse and spent on the next row written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      single_armed <= 1'b0;
      double_armed <= 1'b0;
    end else begin
      single_armed <= inject_single | (single_armed & ~write_access);
      double_armed <= inject_double | (double_armed & ~write_access);
    end
  end

  assign flip_even = {62'd0, double_armed, single_armed | double_armed};
  assign flip_odd = {63'd0, single_armed};

  // encode and place the check bits
  evb_ecc_encode u_encode_even (
    .word(mem_write_even),
    .check(check_even)
  );

  evb_ecc_encode u_encode_odd (
    .word(mem_write_odd),
    .check(check_odd)
  );

  assign din_even = mem_write_even[63:0] ^ flip_even;
  assign din_odd = mem_write_odd[63:0] ^ flip_odd;
  assign din_check = {mem_write_odd[71:64], check_odd, mem_write_even[71:64], check_even};
  assign mask_check = {{16{mem_write_mask[1]}}, {16{mem_write_mask[0]}}};

  // a data macro is left idle by a write that masks its whole half
  assign enable_even = mem_enable & (~mem_write | mem_write_mask[0]);
  assign enable_odd = mem_enable & (~mem_write | mem_write_mask[1]);

  // BIST background, bit i of every macro is bist_data[i % 2]
  assign bist_din_data = {32{bist_data}};
  assign bist_din_check = {16{bist_data}};

  evb_sram_256x64 u_even (
    .clk(clk),
    .enable(enable_even),
    .write(mem_write),
    .addr(mem_row),
    .din(din_even),
    .mask({64{mem_write_mask[0]}}),
    .dout(macro_dout_even),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din_data),
    .bist_mask({64{1'b1}})
  );

  evb_sram_256x64 u_odd (
    .clk(clk),
    .enable(enable_odd),
    .write(mem_write),
    .addr(mem_row),
    .din(din_odd),
    .mask({64{mem_write_mask[1]}}),
    .dout(macro_dout_odd),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din_data),
    .bist_mask({64{1'b1}})
  );

  evb_sram_256x32 u_check (
    .clk(clk),
    .enable(mem_enable),
    .write(mem_write),
    .addr(mem_row),
    .din(din_check),
    .mask(mask_check),
    .dout(macro_dout_check),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din_check),
    .bist_mask({32{1'b1}})
  );

  // read pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_stage1 <= mem_enable & ~mem_write;
      read_stage2 <= read_stage1;
      read_valid <= read_stage2;
    end
  end

  // The macro output arrives late in the cycle, so it goes straight into
  // these registers, with no load enable in front. They load every cycle,
  // which costs nothing because the macro holds its output between reads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_even <= '0;
      dout_odd <= '0;
      dout_check <= '0;
    end else begin
      dout_even <= macro_dout_even;
      dout_odd <= macro_dout_odd;
      dout_check <= macro_dout_check;
    end
  end

  assign bist_dout_even = dout_even;
  assign bist_dout_odd = dout_odd;
  assign bist_dout_check = dout_check;

  // correction
  evb_ecc_decode u_decode_even (
    .word({dout_check[15:8], dout_even}),
    .check(dout_check[7:0]),
    .corrected(corrected_even),
    .error_corrected(corrected_flag_even),
    .error_failed(failed_flag_even)
  );

  evb_ecc_decode u_decode_odd (
    .word({dout_check[31:24], dout_odd}),
    .check(dout_check[23:16]),
    .corrected(corrected_odd),
    .error_corrected(corrected_flag_odd),
    .error_failed(failed_flag_odd)
  );

  always_comb begin
    result_even = corrected_even;
    result_odd = corrected_odd;
    result_even[DATA_BITS + FLAG_ECC_ERROR] = corrected_even[DATA_BITS + FLAG_ECC_ERROR] | failed_flag_even;
    result_odd[DATA_BITS + FLAG_ECC_ERROR] = corrected_odd[DATA_BITS + FLAG_ECC_ERROR] | failed_flag_odd;
  end

  // no load enable here: the DOUT registers hold between reads, so these
  // reload the same value and the enable would only add a wide fanout
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_even <= '0;
      read_odd <= '0;
    end else begin
      read_even <= result_even;
      read_odd <= result_odd;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_corrected <= '0;
      ecc_failed <= '0;
    end else begin
      ecc_corrected <= {corrected_flag_odd, corrected_flag_even} & {2{read_stage2}};
      ecc_failed <= {failed_flag_odd, failed_flag_even} & {2{read_stage2}};
    end
  end

endmodule
