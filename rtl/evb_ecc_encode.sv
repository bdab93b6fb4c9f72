// Check bits of the (80,72) Hsiao SEC-DED code over {flags, data}
module evb_ecc_encode (
  input  logic [71:0] word,
  output logic [7:0]  check
);

  // Parity rows of the check matrix. The 72 columns are the 56 codes of weight 3
  // in increasing order, then 16 codes of weight 5 chosen so that every row
  // holds 31 bits, which keeps each parity tree at the same depth.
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

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      check[row] = ^(word & ROW_MASK[row]);
    end
  end

endmodule
