// One step of the reflected IEEE 802.3 CRC-32 over a 64-bit word, data[7:0] first
module evb_crc32_64 (
  input  logic [31:0] crc_in,
  input  logic [63:0] data,
  output logic [31:0] crc_out
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // Runs the bit-serial CRC on input masks instead of values, so that row j
  // lists the bits of {crc_in, data} whose XOR gives crc_out[j]. A plain serial
  // loop in the logic came out as a chain far deeper than this flat form.
  function automatic logic [31:0][95:0] step_matrix();
    logic [31:0][95:0] state;
    logic [95:0]       feedback;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      state[bit_index] = 96'd1 << (64 + bit_index);
    end
    for (int index = 0; index < 64; index++) begin
      feedback = state[0] ^ (96'd1 << index);
      for (int bit_index = 0; bit_index < 31; bit_index++) begin
        state[bit_index] = state[bit_index + 1];
      end
      state[31] = '0;
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        if (POLYNOMIAL[bit_index]) begin
          state[bit_index] = state[bit_index] ^ feedback;
        end
      end
    end
    return state;
  endfunction

  localparam logic [31:0][95:0] INPUT_MASK = step_matrix();

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      crc_out[bit_index] = ^({crc_in, data} & INPUT_MASK[bit_index]);
    end
  end

endmodule
