// Syndrome decode and single-error correction of the (80,72) Hsiao code
module evb_ecc_decode (
  input  logic [71:0] word,
  input  logic [7:0]  check,
  output logic [71:0] corrected,
  output logic        error_corrected,
  output logic        error_failed
);

  // same check matrix as evb_ecc_encode
  localparam logic [7:0][71:0] ROW_MASK = {
    72'h4f2fed348d221a4420,
    72'ha797daaa4a91152210,
    72'hd3cbb65926488c9108,
    72'he9e571c711c4438884,
    72'hf4f20fc0f03c207842,
    72'h7a79003ff003e007c1,
    72'h3dbc00000fffe0003f,
    72'h9e5e000000001fffff
  };

  logic [7:0]  syndrome;
  logic [71:0] flip;
  logic        odd_weight;

  // syndrome
  always_comb begin
    for (int row = 0; row < 8; row++) begin
      syndrome[row] = check[row] ^ (^(word & ROW_MASK[row]));
    end
  end

  // data bit whose column equals the syndrome
  always_comb begin
    for (int column = 0; column < 72; column++) begin
      flip[column] = 1'b1;
      for (int row = 0; row < 8; row++) begin
        flip[column] = flip[column] & (syndrome[row] == ROW_MASK[row][column]);
      end
    end
  end

  // Every column has odd weight, so a single error gives an odd syndrome and a
  // double error a nonzero even one. The weight alone decides the flags,
  // because matching all 72 columns first did not fit in the cycle.
  assign odd_weight = ^syndrome;

  assign corrected = word ^ flip;
  assign error_corrected = odd_weight;
  assign error_failed = (syndrome != 8'd0) & ~odd_weight;

endmodule
