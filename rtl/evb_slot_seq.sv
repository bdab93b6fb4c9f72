// Slot sequencer: slot timing for the slices and the shifter select
//
// slot_sync rises in the cycle in which the cycle counter reads 0, and each
// slice places its slot header in shf_out_word SLOT_LEAD cycles later. The
// header then stands in the shifter's input register when the counter reads
// SLOT_LEAD + 1, which is the first cycle of the new select.
module evb_slot_seq import evb_pkg::*; (
  input  logic                  clk,
  input  logic                  rst_n,
  output logic                  slot_sync,
  output logic [PORTS-1:0][1:0] slot_dest,
  output logic [PORTS-1:0][1:0] shift_source
);

  localparam int CYCLE_BITS = $clog2(SLOT_CYCLES);
  localparam logic [CYCLE_BITS-1:0] LAST_CYCLE = CYCLE_BITS'(SLOT_CYCLES - 1);
  localparam logic [CYCLE_BITS-1:0] SELECT_CYCLE = CYCLE_BITS'(SLOT_LEAD);

  logic [CYCLE_BITS-1:0] cycle;
  logic [1:0]            slot;
  logic [1:0]            next_slot;

  assign next_slot = slot + 2'd1;

  // cycle and slot counters; the first slot_sync follows the reset at once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= LAST_CYCLE;
      slot <= 2'd3;
    end else begin
      cycle <= cycle + 1'b1;
      if (cycle == LAST_CYCLE) begin
        slot <= next_slot;
      end
    end
  end

  // slot announcement to the slices
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_sync <= 1'b0;
      slot_dest <= '0;
    end else begin
      slot_sync <= (cycle == LAST_CYCLE);
      if (cycle == LAST_CYCLE) begin
        for (int s = 0; s < PORTS; s++) begin
          slot_dest[s] <= 2'(s) + next_slot;
        end
      end
    end
  end

  // shifter select: destination d takes source d - t
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_source <= '0;
    end else if (cycle == SELECT_CYCLE) begin
      for (int d = 0; d < PORTS; d++) begin
        shift_source[d] <= 2'(d) - slot;
      end
    end
  end

endmodule
