// Slot transmitter of one port slice.
// Each slot_sync announces a slot to destination slot_dest. The word count is
// fixed from the queue and the credit just before the first fetch, the words
// are fetched one a cycle from the ingress buffer, and the slot register sends
// the slot header SLOT_LEAD cycles after slot_sync, then the words, then idle.
module evb_slot_tx
  import evb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [1:0]                   cfg_source,
  input  logic                         slot_sync,
  input  logic [1:0]                   slot_dest,
  input  logic [PORTS*CREDIT_BITS-1:0] credit_in,
  input  logic [PORTS*CREDIT_BITS-1:0] queue_words,
  output logic                         fetch_valid,
  output logic [1:0]                   fetch_queue,
  input  logic                         fetch_word_valid,
  input  logic [WORD_BITS-1:0]         fetch_word,
  output logic [WORD_BITS-1:0]         shf_out_word
);

  // must equal the ingress buffer's FETCH_LATENCY
  localparam int FETCH_LATENCY = 5;

  // steps counted from the registered slot_sync (step 0)
  localparam int HEADER_STEP = SLOT_LEAD - 2;
  localparam int DECIDE_STEP = HEADER_STEP - FETCH_LATENCY;
  localparam int STEP_BITS = $clog2(HEADER_STEP + 1);

  typedef logic [CREDIT_BITS-1:0] count_t;

  logic                 sync;
  logic [1:0]           sync_dest;
  logic [PORTS-1:0][CREDIT_BITS-1:0] credit;
  logic [PORTS-1:0][CREDIT_BITS-1:0] queued;
  logic [STEP_BITS-1:0] step;
  logic [1:0]           dest;
  count_t               limit;
  count_t               slot_count;
  logic [4:0]           word_count;
  logic [4:0]           fetch_left;
  logic [WORD_BITS-1:0] header;

  // slice inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync <= 1'b0;
      sync_dest <= '0;
      credit <= '0;
    end else begin
      sync <= slot_sync;
      sync_dest <= slot_dest;
      credit <= credit_in;
    end
  end

  // lead-in step counter, idle at zero between slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      dest <= '0;
    end else if (sync) begin
      step <= STEP_BITS'(1);
      dest <= sync_dest;
    end else if (step == STEP_BITS'(HEADER_STEP)) begin
      step <= '0;
    end else if (step != '0) begin
      step <= step + STEP_BITS'(1);
    end
  end

  // word count: min(SLOT_WORDS, queued words, credit)
  assign queued = queue_words;
  assign limit = (queued[dest] < credit[dest]) ? queued[dest] : credit[dest];
  assign slot_count = (limit < count_t'(SLOT_WORDS)) ? limit : count_t'(SLOT_WORDS);

  // The previous slot's last fetches may not have reached the buffer's
  // counts yet. They were from another queue, because the destination
  // changes with every slot, so the count of this slot's queue is exact.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
      fetch_left <= '0;
      fetch_valid <= 1'b0;
      fetch_queue <= '0;
    end else if (step == STEP_BITS'(DECIDE_STEP)) begin
      word_count <= slot_count[4:0];
      fetch_left <= slot_count[4:0];
      fetch_valid <= slot_count != '0;
      fetch_queue <= dest;
    end else if (fetch_valid) begin
      fetch_left <= fetch_left - 5'd1;
      fetch_valid <= fetch_left != 5'd1;
    end
  end

  // slot header
  always_comb begin
    header = '0;
    header[DATA_BITS +: 3] = KIND_SLOT_HEADER;
    header[1:0] = cfg_source;
    header[3:2] = fetch_queue;
    header[5:4] = fetch_queue - cfg_source;
    header[10:6] = word_count;
  end

  // slot register: header, fetched words as they arrive, idle otherwise
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shf_out_word <= '0;
    end else if (fetch_word_valid) begin
      shf_out_word <= fetch_word;
    end else if (step == STEP_BITS'(HEADER_STEP)) begin
      shf_out_word <= header;
    end else begin
      shf_out_word <= '0;
    end
  end

endmodule
