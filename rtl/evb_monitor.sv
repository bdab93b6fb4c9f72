// Monitoring counters, context status and serializer stall
//
// The slices' event strobes are registered at the hub and counted one cycle
// later in 32-bit counters, 17 for each slice. Each counter has its own clock
// gate, opened by an increment or a register write, because most of them
// count rarely. A register write in the cycle of an increment stores the
// written value. Reads are sampled in the access cycle and selected one cycle
// later.
module evb_monitor import evb_pkg::*; (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // from the slices and the trigger record
  input  logic [PORTS-1:0][MON_BITS-1:0]       mon_events,
  input  logic [PORTS-1:0]                     sts_tx_stall,
  input  logic [PORTS-1:0][CTX_COUNT_BITS-1:0] free_count,
  input  logic                                 accept,
  output logic [PORTS-1:0]                     tx_stall,
  output logic                                 cfg_age_hold,

  // register access in the core domain
  input  logic                                 access_valid,
  input  logic                                 access_write,
  input  logic [11:0]                          access_addr,
  input  logic [31:0]                          access_wdata,
  output logic [31:0]                          read_data
);

  localparam int COUNTERS = 17;
  localparam int ECC_CORRECTED_COUNTER = 14;
  localparam int ECC_FAILED_COUNTER = 15;
  localparam int HEADER_MISMATCH_COUNTER = 16;
  localparam logic [11:0] ACCEPTS_ADDR = 12'h008;
  localparam logic [11:0] CTX_STATUS_ADDR = 12'h010;
  localparam logic [11:0] COUNTER_ADDR = 12'h100;
  localparam int SLICE_STRIDE = 32;
  localparam logic [CTX_COUNT_BITS-1:0] ALL_CONTEXTS = CTX_COUNT_BITS'(CONTEXTS);

  logic [PORTS-1:0][MON_BITS-1:0]           events;
  logic [PORTS-1:0][COUNTERS-1:0][2:0]      increment;
  logic [PORTS-1:0][COUNTERS-1:0][31:0]     counter;
  logic [31:0]                              accepts;
  logic                                     accepts_write_hit;
  logic                                     accepts_clk;
  logic [PORTS-1:0][CTX_COUNT_BITS-1:0]     live_next;
  logic [PORTS-1:0][CTX_COUNT_BITS-1:0]     live;
  logic [PORTS-1:0][CTX_COUNT_BITS-1:0]     fewest;
  logic [PORTS-1:0][CTX_COUNT_BITS-1:0]     most;
  logic                                     write_strobe;
  logic                                     in_reset;
  logic                                     read_clk;
  logic [PORTS-1:0][31:0]                   counter_read;
  logic [31:0]                              other_read;
  logic [4:0]                               counter_index;

  assign write_strobe = access_valid & access_write;

  // The gates also open in reset. A flop behind a closed gate is still cleared
  // by its asynchronous reset in silicon, but a simulation that starts with
  // the reset already low gives it no edge to act on.
  assign in_reset = ~rst_n;

  // strobe and stall input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
      tx_stall <= '0;
      cfg_age_hold <= 1'b0;
    end else begin
      events <= mon_events;
      tx_stall <= sts_tx_stall;
      cfg_age_hold <= |tx_stall;
    end
  end

  // increments: one bit each, the ECC counters add every bit that is set
  always_comb begin
    for (int s = 0; s < PORTS; s++) begin
      for (int k = 0; k < ECC_CORRECTED_COUNTER; k++) begin
        increment[s][k] = {2'b0, events[s][k]};
      end
      increment[s][ECC_CORRECTED_COUNTER] = '0;
      increment[s][ECC_FAILED_COUNTER] = '0;
      for (int i = 0; i < 4; i++) begin
        increment[s][ECC_CORRECTED_COUNTER] += {2'b0, events[s][MON_ECC_CORRECTED + i]};
        increment[s][ECC_FAILED_COUNTER] += {2'b0, events[s][MON_ECC_FAILED + i]};
      end
      increment[s][HEADER_MISMATCH_COUNTER] = {2'b0, events[s][MON_HEADER_MISMATCH]};
    end
  end

  // slice counters
  for (genvar s = 0; s < PORTS; s++) begin : g_slice
    for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
      logic        write_hit;
      logic        gated_clk;
      logic [31:0] count;

      assign write_hit = write_strobe & (access_addr == COUNTER_ADDR + 12'(SLICE_STRIDE * s + k));

      evb_clock_gate u_gate (
        .clk(clk),
        .enable(in_reset | write_hit | (|increment[s][k])),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          count <= '0;
        end else if (write_hit) begin
          count <= access_wdata;
        end else begin
          count <= count + 32'(increment[s][k]);
        end
      end

      assign counter[s][k] = count;
    end
  end

  // accepts counter
  assign accepts_write_hit = write_strobe & (access_addr == ACCEPTS_ADDR);

  evb_clock_gate u_accepts_gate (
    .clk(clk),
    .enable(in_reset | accepts_write_hit | accept),
    .test_enable(scan_en),
    .gated_clk(accepts_clk)
  );

  always_ff @(posedge accepts_clk or negedge rst_n) begin
    if (!rst_n) begin
      accepts <= '0;
    end else if (accepts_write_hit) begin
      accepts <= access_wdata;
    end else begin
      accepts <= accepts + 1'b1;
    end
  end

  // Live contexts, with the fewest and most since the last write. The
  // extremes follow the live register's next value, so a write sets both to
  // the count that the live field shows from then on.
  always_comb begin
    for (int d = 0; d < PORTS; d++) begin
      live_next[d] = ALL_CONTEXTS - free_count[d];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= '0;
      fewest <= '0;
      most <= '0;
    end else begin
      for (int d = 0; d < PORTS; d++) begin
        live[d] <= live_next[d];
        if (write_strobe && access_addr == CTX_STATUS_ADDR + 12'(d)) begin
          fewest[d] <= live_next[d];
          most[d] <= live_next[d];
        end else begin
          if (live_next[d] < fewest[d]) begin
            fewest[d] <= live_next[d];
          end
          if (live_next[d] > most[d]) begin
            most[d] <= live_next[d];
          end
        end
      end
    end
  end

  // read sample in the access cycle
  assign counter_index = access_addr[4:0];

  evb_clock_gate u_read_gate (
    .clk(clk),
    .enable(in_reset | access_valid),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_read <= '0;
      other_read <= '0;
    end else begin
      for (int s = 0; s < PORTS; s++) begin
        counter_read[s] <= (counter_index < 5'(COUNTERS)) ? counter[s][counter_index] : '0;
      end
      if (access_addr == ACCEPTS_ADDR) begin
        other_read <= accepts;
      end else if (access_addr[11:2] == CTX_STATUS_ADDR[11:2]) begin
        other_read <= {10'b0,
                       most[access_addr[1:0]],
                       2'b0,
                       fewest[access_addr[1:0]],
                       2'b0,
                       live[access_addr[1:0]]};
      end else begin
        other_read <= '0;
      end
    end
  end

  // read select, zero outside this module's addresses
  always_comb begin
    if (access_addr[11:7] == COUNTER_ADDR[11:7]) begin
      read_data = counter_read[access_addr[6:5]];
    end else begin
      read_data = other_read;
    end
  end

endmodule
