// Trigger record: accepts, context opens, trg_busy and record lookups
//
// An accept is registered at the pins, written into the 256x48 record at
// event[7:0] and sent as a context open to destination event[1:0]. Lookups from
// the four emitters share the macro port with the accept writes: a write always
// goes first, and waiting lookups are served one a cycle in turn. trg_busy
// counts an open as taken until the slice's free count can show it.
module evb_trigger_record import evb_pkg::*; (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   bist_en,

  // trigger bus
  input  logic                                   trg_valid,
  input  logic [EVENT_BITS-1:0]                  trg_event,
  input  logic [11:0]                            trg_bcid,
  input  logic [7:0]                             trg_type,
  output logic                                   trg_busy,
  output logic                                   accept,

  // context opens and free counts
  output logic [PORTS-1:0]                       ctx_open_valid,
  output logic [PORTS-1:0][EVENT_BITS-1:0]       ctx_open_event,
  input  logic [PORTS-1:0][CTX_COUNT_BITS-1:0]   ctx_free_count,
  output logic [PORTS-1:0][CTX_COUNT_BITS-1:0]   free_count,

  // lookups
  input  logic [PORTS-1:0]                       trq_valid,
  input  logic [PORTS-1:0][7:0]                  trq_index,
  output logic [PORTS-1:0]                       trs_valid,
  output logic [47:0]                            record,

  // memory BIST
  input  logic                                   bist_men,
  input  logic                                   bist_wen,
  input  logic                                   bist_ren,
  input  logic [7:0]                             bist_addr,
  input  logic [1:0]                             bist_data
);

  // An open shows in free_count four cycles after its accept stands in the
  // input register. The window is twice that, so a slice with more stages
  // stays covered, and the cost is only a few cycles more of trg_busy.
  localparam int OPEN_WINDOW = 8;
  localparam int IN_FLIGHT_BITS = $clog2(OPEN_WINDOW + 1);
  localparam logic [CTX_COUNT_BITS-1:0] ALL_FREE = CTX_COUNT_BITS'(CONTEXTS);

  logic                           trigger_valid;
  logic [EVENT_BITS-1:0]          trigger_event;
  logic [11:0]                    trigger_bcid;
  logic [7:0]                     trigger_type;
  logic [1:0]                     accept_dest;

  logic [PORTS-1:0][OPEN_WINDOW-2:0]     open_history;
  logic [PORTS-1:0][IN_FLIGHT_BITS-1:0]  in_flight;
  logic                                  short_of_contexts;

  logic [PORTS-1:0]               request_valid;
  logic [PORTS-1:0][7:0]          request_index;
  logic [PORTS-1:0]               lookup_pending;
  logic [PORTS-1:0][7:0]          lookup_index;
  logic [1:0]                     last_served;
  logic                           grant_valid;
  logic [1:0]                     grant_slice;

  logic                           mem_enable;
  logic                           mem_write;
  logic [7:0]                     mem_addr;
  logic [47:0]                    mem_din;
  logic [47:0]                    mem_dout;
  logic                           read_valid;
  logic [1:0]                     read_slice;
  logic                           answer_valid;
  logic [1:0]                     answer_slice;

  // trigger bus input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_valid <= 1'b0;
      trigger_event <= '0;
      trigger_bcid <= '0;
      trigger_type <= '0;
    end else begin
      trigger_valid <= trg_valid;
      trigger_event <= trg_event;
      trigger_bcid <= trg_bcid;
      trigger_type <= trg_type;
    end
  end

  // accepts are ignored in BIST; reset holds the input registers clear
  assign accept = trigger_valid & ~bist_en;
  assign accept_dest = trigger_event[1:0];

  // context opens, one register set per destination
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_open_valid <= '0;
      ctx_open_event <= '0;
    end else begin
      for (int d = 0; d < PORTS; d++) begin
        ctx_open_valid[d] <= accept & (accept_dest == 2'(d));
        if (accept & (accept_dest == 2'(d))) begin
          ctx_open_event[d] <= trigger_event;
        end
      end
    end
  end

  // free counts and opens in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count <= {PORTS{ALL_FREE}};
      open_history <= '0;
    end else begin
      free_count <= ctx_free_count;
      for (int d = 0; d < PORTS; d++) begin
        open_history[d] <= {open_history[d][OPEN_WINDOW-3:0], accept & (accept_dest == 2'(d))};
      end
    end
  end

  always_comb begin
    short_of_contexts = 1'b0;
    for (int d = 0; d < PORTS; d++) begin
      in_flight[d] = IN_FLIGHT_BITS'(accept & (accept_dest == 2'(d)));
      for (int i = 0; i < OPEN_WINDOW - 1; i++) begin
        in_flight[d] = in_flight[d] + IN_FLIGHT_BITS'(open_history[d][i]);
      end
      if ({1'b0, free_count[d]} <= (CTX_COUNT_BITS + 1)'(BUSY_RESERVE) + (CTX_COUNT_BITS + 1)'(in_flight[d])) begin
        short_of_contexts = 1'b1;
      end
    end
  end

  // busy from reset on, in BIST, and while a destination is short
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trg_busy <= 1'b1;
    end else begin
      trg_busy <= bist_en | short_of_contexts;
    end
  end

  // lookup request registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= '0;
      request_index <= '0;
    end else begin
      request_valid <= trq_valid;
      request_index <= trq_index;
    end
  end

  // round robin over the waiting lookups, starting after the last served
  always_comb begin
    grant_valid = 1'b0;
    grant_slice = last_served;
    for (int i = 1; i <= PORTS; i++) begin
      if (!grant_valid && lookup_pending[2'(last_served + 2'(i))]) begin
        grant_valid = 1'b1;
        grant_slice = 2'(last_served + 2'(i));
      end
    end
    if (accept) begin
      grant_valid = 1'b0;
    end
  end

  // waiting lookups; a new request wins over the grant of an older one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_pending <= '0;
      lookup_index <= '0;
      last_served <= '0;
    end else begin
      for (int s = 0; s < PORTS; s++) begin
        if (request_valid[s]) begin
          lookup_pending[s] <= 1'b1;
          lookup_index[s] <= request_index[s];
        end else if (grant_valid && grant_slice == 2'(s)) begin
          lookup_pending[s] <= 1'b0;
        end
      end
      if (grant_valid) begin
        last_served <= grant_slice;
      end
    end
  end

  // macro command register: accept write first, else one lookup
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
      mem_addr <= '0;
      mem_din <= '0;
    end else begin
      mem_enable <= accept | grant_valid;
      mem_write <= accept;
      if (accept) begin
        mem_addr <= trigger_event[7:0];
        mem_din <= {4'b0, trigger_type, trigger_bcid, trigger_event};
      end else if (grant_valid) begin
        mem_addr <= lookup_index[grant_slice];
      end
    end
  end

  evb_sram_256x48 u_record (
    .clk(clk),
    .enable(mem_enable),
    .write(mem_write),
    .addr(mem_addr),
    .din(mem_din),
    .mask({48{1'b1}}),
    .dout(mem_dout),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({24{bist_data}}),
    .bist_mask({48{1'b1}})
  );

  // read tracking: command, macro output, record register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_slice <= '0;
      answer_valid <= 1'b0;
      answer_slice <= '0;
    end else begin
      read_valid <= grant_valid;
      read_slice <= grant_slice;
      answer_valid <= read_valid;
      answer_slice <= read_slice;
    end
  end

  // The macro output goes straight into this register, because clock to
  // A_DOUT takes most of the cycle. It also feeds the BIST compare.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record <= '0;
      trs_valid <= '0;
    end else begin
      record <= mem_dout;
      for (int s = 0; s < PORTS; s++) begin
        trs_valid[s] <= answer_valid & (answer_slice == 2'(s));
      end
    end
  end

endmodule
