// Rotating 4x4 word shifter and credit crossbar at the hub centre
module evb_shifter import evb_pkg::*; (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic [PORTS-1:0][WORD_BITS-1:0]        source_word,
  input  logic [PORTS-1:0][1:0]                  shift_source,
  output logic [PORTS-1:0][WORD_BITS-1:0]        destination_word,
  input  logic [PORTS-1:0][PORTS*CREDIT_BITS-1:0] credit_out,
  output logic [PORTS-1:0][PORTS*CREDIT_BITS-1:0] credit_in
);

  logic [PORTS-1:0][WORD_BITS-1:0] input_word;

  // input registers, one per source
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_word <= '0;
    end else begin
      input_word <= source_word;
    end
  end

  // rotation mux and output registers, one per destination
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      destination_word <= '0;
    end else begin
      for (int d = 0; d < PORTS; d++) begin
        destination_word[d] <= input_word[shift_source[d]];
      end
    end
  end

  // credit: field s of destination d becomes field d of source s
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_in <= '0;
    end else begin
      for (int s = 0; s < PORTS; s++) begin
        for (int d = 0; d < PORTS; d++) begin
          credit_in[s][CREDIT_BITS*d +: CREDIT_BITS] <= credit_out[d][CREDIT_BITS*s +: CREDIT_BITS];
        end
      end
    end
  end

endmodule
