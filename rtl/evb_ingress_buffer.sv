// Ingress queues of one port slice, one per destination, in one pair store.
// Queue d is a ring of QUEUE_WORDS words in rows 64d to 64d+63. Parsed words
// wait in a small FIFO and are written a row at a time: an even word with the
// odd one after it, or alone when it ends a fragment. Fetches from the slot
// transmitter take the port first, read a row once and keep its odd half for
// the next fetch, and are answered exactly FETCH_LATENCY cycles later.
module evb_ingress_buffer
  import evb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         word_valid,
  input  logic [WORD_BITS-1:0]         word,
  input  logic [1:0]                   word_dest,
  output logic                         word_ready,
  input  logic                         inject_single,
  input  logic                         inject_double,
  output logic [PORTS*CREDIT_BITS-1:0] queue_words,
  input  logic                         fetch_valid,
  input  logic [1:0]                   fetch_queue,
  output logic                         fetch_word_valid,
  output logic [WORD_BITS-1:0]         fetch_word,
  output logic [1:0]                   mon_ecc_corrected,
  output logic [1:0]                   mon_ecc_failed,
  input  logic                         bist_en,
  input  logic                         bist_men,
  input  logic                         bist_wen,
  input  logic                         bist_ren,
  input  logic [7:0]                   bist_addr,
  input  logic [1:0]                   bist_data,
  output logic [63:0]                  bist_dout_even,
  output logic [63:0]                  bist_dout_odd,
  output logic [31:0]                  bist_dout_check
);

  // from the fetch request to the answer: port register, macro, DOUT
  // register, correction register; evb_slot_tx uses the same figure
  localparam int FETCH_LATENCY = 4;
  localparam int FIFO_DEPTH = 8;
  localparam int FIFO_BITS = $clog2(FIFO_DEPTH);
  localparam int POSITION_BITS = $clog2(QUEUE_WORDS);

  typedef logic [POSITION_BITS-1:0] position_t;
  typedef logic [CREDIT_BITS-1:0] count_t;

  // write FIFO
  logic [FIFO_DEPTH-1:0][WORD_BITS+1:0] fifo_entry;
  logic [FIFO_BITS-1:0]                 fifo_write;
  logic [FIFO_BITS-1:0]                 fifo_read;
  logic [FIFO_BITS:0]                   fifo_count;
  logic [FIFO_BITS:0]                   fifo_count_next;
  logic                                 push;
  logic [1:0]                           pop_count;

  // head of the FIFO and the word behind it
  logic [WORD_BITS-1:0]                 head_word;
  logic [1:0]                           head_dest;
  logic [WORD_BITS-1:0]                 second_word;
  position_t                            head_position;
  logic                                 head_last;
  logic                                 write_lone;
  logic                                 write_pair;
  logic [1:0]                           write_words;
  logic [PORTS-1:0]                     room_single;
  logic [PORTS-1:0]                     room_pair;
  logic                                 room;
  logic                                 write_issue;

  // queue state
  position_t [PORTS-1:0]                write_position;
  position_t [PORTS-1:0]                read_position;
  count_t [PORTS-1:0]                   stored;
  logic [PORTS-1:0]                     kept_valid;
  logic [PORTS-1:0][WORD_BITS-1:0]      kept_word;

  // fetch decision
  position_t                            fetch_position;
  logic                                 serve_kept;
  logic                                 read_issue;
  logic                                 keep_odd;
  logic [PORTS-1:0]                     fetched;
  logic [PORTS-1:0][1:0]                written;

  // pair store port
  logic                                 mem_enable;
  logic                                 mem_write;
  logic [7:0]                           mem_row;
  logic [1:0]                           mem_write_mask;
  logic [WORD_BITS-1:0]                 mem_write_even;
  logic [WORD_BITS-1:0]                 mem_write_odd;
  logic                                 read_valid;
  logic [WORD_BITS-1:0]                 read_even;
  logic [WORD_BITS-1:0]                 read_odd;
  logic [1:0]                           ecc_corrected;
  logic [1:0]                           ecc_failed;

  // fetches in flight, in step with the pair store's read pipeline
  logic [FETCH_LATENCY-1:0]             flight_valid;
  logic [FETCH_LATENCY-1:0]             flight_kept;
  logic [FETCH_LATENCY-1:0]             flight_odd;
  logic [FETCH_LATENCY-1:0]             flight_keep_odd;
  logic [FETCH_LATENCY-1:0][1:0]        flight_queue;
  logic                                 land_valid;
  logic                                 land_kept;
  logic                                 land_odd;
  logic                                 land_keep_odd;
  logic [1:0]                           land_queue;

  // write FIFO
  assign push = word_valid & word_ready;
  assign fifo_count_next = fifo_count + (FIFO_BITS + 1)'(push) - (FIFO_BITS + 1)'(pop_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_entry <= '0;
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      word_ready <= 1'b0;
    end else begin
      if (push) begin
        fifo_entry[fifo_write] <= {word_dest, word};
        fifo_write <= fifo_write + FIFO_BITS'(1);
      end
      fifo_read <= fifo_read + FIFO_BITS'(pop_count);
      fifo_count <= fifo_count_next;
      word_ready <= fifo_count_next != (FIFO_BITS + 1)'(FIFO_DEPTH);
    end
  end

  assign {head_dest, head_word} = fifo_entry[fifo_read];
  assign second_word = fifo_entry[fifo_read + FIFO_BITS'(1)][WORD_BITS-1:0];

  // Rows are written whole where possible. An even word that ends a fragment
  // is written alone, and so is the odd word that the next fragment of that
  // queue then starts with.
  assign head_position = write_position[head_dest];
  assign head_last = head_word[DATA_BITS + FLAG_LAST];
  assign write_lone = (fifo_count != '0) & (head_position[0] | head_last);
  assign write_pair = (fifo_count >= (FIFO_BITS + 1)'(2)) & ~head_position[0] & ~head_last;
  assign write_words = write_pair ? 2'd2 : 2'd1;

  // room is found for every queue first and then selected, which keeps the
  // count compare off the path from the FIFO pointer
  always_comb begin
    for (int queue = 0; queue < PORTS; queue++) begin
      room_single[queue] = stored[queue] <= count_t'(QUEUE_WORDS - 1);
      room_pair[queue] = stored[queue] <= count_t'(QUEUE_WORDS - 2);
    end
  end

  assign room = write_pair ? room_pair[head_dest] : room_single[head_dest];
  assign write_issue = ~read_issue & room & (write_lone | write_pair);
  assign pop_count = write_issue ? write_words : 2'd0;

  // fetch: an odd word whose row was read with the even one is served from
  // the kept register, every other fetch reads its row
  assign fetch_position = read_position[fetch_queue];
  assign serve_kept = fetch_valid & fetch_position[0] & kept_valid[fetch_queue];
  assign read_issue = fetch_valid & ~serve_kept;
  assign keep_odd = ~fetch_position[0] & (stored[fetch_queue] >= count_t'(2));

  // pair store port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
      mem_row <= '0;
      mem_write_mask <= '0;
      mem_write_even <= '0;
      mem_write_odd <= '0;
    end else begin
      mem_enable <= read_issue | write_issue;
      mem_write <= write_issue;
      if (read_issue) begin
        mem_row <= {fetch_queue, fetch_position[POSITION_BITS-1:1]};
      end else if (write_issue) begin
        mem_row <= {head_dest, head_position[POSITION_BITS-1:1]};
        mem_write_mask <= {head_position[0] | write_pair, ~head_position[0]};
        mem_write_even <= head_word;
        mem_write_odd <= head_position[0] ? head_word : second_word;
      end
    end
  end

  // queue pointers and counts
  always_comb begin
    for (int queue = 0; queue < PORTS; queue++) begin
      fetched[queue] = fetch_valid & (fetch_queue == 2'(queue));
      written[queue] = (write_issue & (head_dest == 2'(queue))) ? write_words : 2'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_position <= '0;
      read_position <= '0;
      stored <= '0;
      kept_valid <= '0;
    end else begin
      for (int queue = 0; queue < PORTS; queue++) begin
        stored[queue] <= stored[queue] + count_t'(written[queue]) - count_t'(fetched[queue]);
      end
      if (write_issue) begin
        write_position[head_dest] <= head_position + position_t'(write_words);
      end
      if (fetch_valid) begin
        read_position[fetch_queue] <= fetch_position + position_t'(1);
      end
      if (serve_kept) begin
        kept_valid[fetch_queue] <= 1'b0;
      end else if (read_issue) begin
        kept_valid[fetch_queue] <= keep_odd;
      end
    end
  end

  assign queue_words = stored;

  evb_pair_store u_store (
    .clk(clk),
    .rst_n(rst_n),
    .mem_enable(mem_enable),
    .mem_write(mem_write),
    .mem_row(mem_row),
    .mem_write_mask(mem_write_mask),
    .mem_write_even(mem_write_even),
    .mem_write_odd(mem_write_odd),
    .inject_single(inject_single),
    .inject_double(inject_double),
    .read_valid(read_valid),
    .read_even(read_even),
    .read_odd(read_odd),
    .ecc_corrected(ecc_corrected),
    .ecc_failed(ecc_failed),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_dout_even(bist_dout_even),
    .bist_dout_odd(bist_dout_odd),
    .bist_dout_check(bist_dout_check)
  );

  // fetches in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= '0;
      flight_kept <= '0;
      flight_odd <= '0;
      flight_keep_odd <= '0;
      flight_queue <= '0;
    end else begin
      flight_valid <= {flight_valid[FETCH_LATENCY-2:0], fetch_valid};
      flight_kept <= {flight_kept[FETCH_LATENCY-2:0], serve_kept};
      flight_odd <= {flight_odd[FETCH_LATENCY-2:0], fetch_position[0]};
      flight_keep_odd <= {flight_keep_odd[FETCH_LATENCY-2:0], read_issue & keep_odd};
      flight_queue <= {flight_queue[FETCH_LATENCY-2:0], fetch_queue};
    end
  end

  assign land_valid = flight_valid[FETCH_LATENCY-1];
  assign land_kept = flight_kept[FETCH_LATENCY-1];
  assign land_odd = flight_odd[FETCH_LATENCY-1];
  assign land_keep_odd = flight_keep_odd[FETCH_LATENCY-1];
  assign land_queue = flight_queue[FETCH_LATENCY-1];

  // answer
  always_comb begin
    if (land_kept) begin
      fetch_word = kept_word[land_queue];
    end else if (land_odd) begin
      fetch_word = read_odd;
    end else begin
      fetch_word = read_even;
    end
  end

  assign fetch_word_valid = land_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_word <= '0;
    end else if (land_keep_odd) begin
      kept_word[land_queue] <= read_odd;
    end
  end

  // Only the halves that are used count, because the other half of a row
  // may be stale or never written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mon_ecc_corrected <= '0;
      mon_ecc_failed <= '0;
    end else begin
      mon_ecc_corrected <= ecc_corrected & {land_odd | land_keep_odd, ~land_odd} & {2{read_valid}};
      mon_ecc_failed <= ecc_failed & {land_odd | land_keep_odd, ~land_odd} & {2{read_valid}};
    end
  end

endmodule
