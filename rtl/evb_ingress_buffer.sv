// Ingress queues of one port slice, one per destination, in one pair store.
// Queue d is a ring of QUEUE_WORDS words in rows 64d to 64d+63. Parsed words
// wait in a small FIFO and are staged a row at a time: an even word with the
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

  // From the fetch request to the answer: request register, port register,
  // macro, DOUT register and correction register. evb_slot_tx uses the same
  // figure.
  localparam int FETCH_LATENCY = 5;
  localparam int READ_LATENCY = FETCH_LATENCY - 1;
  localparam int FIFO_DEPTH = 4;
  localparam int FIFO_BITS = $clog2(FIFO_DEPTH);
  localparam int POSITION_BITS = $clog2(QUEUE_WORDS);

  typedef logic [POSITION_BITS-1:0] position_t;
  typedef logic [CREDIT_BITS-1:0] count_t;

  // write FIFO, each word with its queue and its position in the queue
  logic [FIFO_DEPTH-1:0][POSITION_BITS+WORD_BITS+1:0] fifo_entry;
  logic [FIFO_BITS-1:0]                 fifo_write;
  logic [FIFO_BITS-1:0]                 fifo_read;
  logic [FIFO_BITS:0]                   fifo_count;
  logic [FIFO_BITS:0]                   fifo_count_next;
  logic                                 word_ready_next;
  logic                                 push;
  logic [1:0]                           pop_count;

  // head of the FIFO and the word behind it
  logic [WORD_BITS-1:0]                 head_word;
  logic [1:0]                           head_dest;
  position_t                            head_position;
  logic [WORD_BITS-1:0]                 second_word;
  logic                                 head_last;
  logic                                 stage_lone;
  logic                                 stage_pair;
  logic                                 stage_load;
  logic [1:0]                           stage_words;

  // row stage, the next row to be written
  logic                                 row_valid;
  logic [1:0]                           row_dest;
  logic [POSITION_BITS-2:0]             row_index;
  logic [1:0]                           row_mask;
  logic                                 row_pair;
  logic [WORD_BITS-1:0]                 row_even;
  logic [WORD_BITS-1:0]                 row_odd;
  logic [PORTS-1:0]                     room_single;
  logic [PORTS-1:0]                     room_pair;
  logic                                 room;
  logic                                 write_issue;

  // queue state; a word gets its queue position as it enters the FIFO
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

  // counts
  logic [PORTS-1:0]                     written;
  logic [PORTS-1:0]                     fetch_pending;
  count_t [PORTS-1:0]                   settled;
  count_t [PORTS-1:0]                   grown;
  count_t [PORTS-1:0]                   stored_next;
  logic [PORTS-1:0]                     room_single_next;
  logic [PORTS-1:0]                     room_pair_next;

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
  logic                                 request_valid;
  logic [1:0]                           request_queue;
  logic [PORTS-1:0]                     request_select;
  logic [PORTS-1:0]                     kept_ready;
  logic [READ_LATENCY-1:0]              flight_valid;
  logic [READ_LATENCY-1:0]              flight_kept;
  logic [READ_LATENCY-1:0]              flight_odd;
  logic [READ_LATENCY-1:0]              flight_keep_odd;
  logic [READ_LATENCY-1:0][1:0]         flight_queue;
  logic                                 land_valid;
  logic                                 land_kept;
  logic                                 land_odd;
  logic                                 land_keep_odd;
  logic [1:0]                           land_queue;

  // write FIFO
  assign push = word_valid & word_ready;

  // the pop count is decided late, so it selects among precomputed results
  always_comb begin
    case ({push, pop_count})
      {1'b1, 2'd0}: begin
        fifo_count_next = fifo_count + (FIFO_BITS + 1)'(1);
        word_ready_next = fifo_count <= (FIFO_BITS + 1)'(FIFO_DEPTH - 2);
      end
      {1'b0, 2'd1}, {1'b1, 2'd2}: begin
        fifo_count_next = fifo_count - (FIFO_BITS + 1)'(1);
        word_ready_next = 1'b1;
      end
      {1'b0, 2'd2}: begin
        fifo_count_next = fifo_count - (FIFO_BITS + 1)'(2);
        word_ready_next = 1'b1;
      end
      default: begin
        fifo_count_next = fifo_count;
        word_ready_next = fifo_count <= (FIFO_BITS + 1)'(FIFO_DEPTH - 1);
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_entry <= '0;
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      word_ready <= 1'b0;
    end else begin
      if (push) begin
        fifo_entry[fifo_write] <= {write_position[word_dest], word_dest, word};
        fifo_write <= fifo_write + FIFO_BITS'(1);
      end
      fifo_read <= fifo_read + FIFO_BITS'(pop_count);
      fifo_count <= fifo_count_next;
      word_ready <= word_ready_next;
    end
  end

  assign {head_position, head_dest, head_word} = fifo_entry[fifo_read];
  assign second_word = fifo_entry[fifo_read + FIFO_BITS'(1)][WORD_BITS-1:0];

  // Rows are written whole where possible. An even word that ends a fragment
  // is written alone, and so is the odd word that the next fragment of that
  // queue then starts with.
  assign head_last = head_word[DATA_BITS + FLAG_LAST];
  assign stage_lone = (fifo_count != '0) & (head_position[0] | head_last);
  assign stage_pair = (fifo_count >= (FIFO_BITS + 1)'(2)) & ~head_position[0] & ~head_last;
  assign stage_words = stage_pair ? 2'd2 : 2'd1;
  assign stage_load = (stage_lone | stage_pair) & (~row_valid | write_issue);
  assign pop_count = stage_load ? stage_words : 2'd0;

  // The row stage keeps the FIFO decode out of the write decision, which
  // then depends on registers and the fetch alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_dest <= '0;
      row_index <= '0;
      row_mask <= '0;
      row_pair <= 1'b0;
      row_even <= '0;
      row_odd <= '0;
    end else begin
      row_valid <= stage_load | (row_valid & ~write_issue);
      if (stage_load) begin
        row_dest <= head_dest;
        row_index <= head_position[POSITION_BITS-1:1];
        row_mask <= {head_position[0] | stage_pair, ~head_position[0]};
        row_pair <= stage_pair;
        row_even <= head_word;
        row_odd <= head_position[0] ? head_word : second_word;
      end
    end
  end

  assign room = row_pair ? room_pair[row_dest] : room_single[row_dest];
  assign write_issue = row_valid & ~read_issue & room;

  // The fetch request is registered first, so that the read decision, and
  // the write decision behind it, start from local registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_queue <= '0;
      request_select <= '0;
    end else begin
      request_valid <= fetch_valid;
      request_queue <= fetch_queue;
      for (int queue = 0; queue < PORTS; queue++) begin
        request_select[queue] <= fetch_valid & (fetch_queue == 2'(queue));
      end
    end
  end

  // fetch: an odd word whose row was read with the even one is served from
  // the kept register, every other fetch reads its row
  always_comb begin
    for (int queue = 0; queue < PORTS; queue++) begin
      kept_ready[queue] = read_position[queue][0] & kept_valid[queue];
    end
  end

  assign fetch_position = read_position[request_queue];
  assign serve_kept = |(request_select & kept_ready);
  assign read_issue = request_valid & ~serve_kept;
  assign keep_odd = ~fetch_position[0] & (settled[request_queue] >= count_t'(2));

  // Pair store port registers. The write data follow the row stage in every
  // cycle, because the pair store looks at them only with mem_write.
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
      mem_row <= read_issue ? {request_queue, fetch_position[POSITION_BITS-1:1]} : {row_dest, row_index};
      mem_write_mask <= row_mask;
      mem_write_even <= row_even;
      mem_write_odd <= row_odd;
    end
  end

  // queue pointers and counts
  always_comb begin
    for (int queue = 0; queue < PORTS; queue++) begin
      written[queue] = write_issue & (row_dest == 2'(queue));
    end
  end

  // A fetch reaches the counts one cycle after its read decision, so that
  // both adders work on registers and the late write decision only selects
  // a result. The count is then one word high for a cycle after a fetch,
  // which errs on the safe side for room. The kept decision uses the settled
  // count, and the slot transmitter never fetches from one queue in two
  // slots in a row.
  always_comb begin
    for (int queue = 0; queue < PORTS; queue++) begin
      settled[queue] = stored[queue] - count_t'(fetch_pending[queue]);
      grown[queue] = settled[queue] + (row_pair ? count_t'(2) : count_t'(1));
      if (written[queue]) begin
        stored_next[queue] = grown[queue];
        room_single_next[queue] = grown[queue] != count_t'(QUEUE_WORDS);
        room_pair_next[queue] = (grown[queue] != count_t'(QUEUE_WORDS)) & (grown[queue] != count_t'(QUEUE_WORDS - 1));
      end else begin
        stored_next[queue] = settled[queue];
        room_single_next[queue] = settled[queue] != count_t'(QUEUE_WORDS);
        room_pair_next[queue] = (settled[queue] != count_t'(QUEUE_WORDS)) & (settled[queue] != count_t'(QUEUE_WORDS - 1));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_position <= '0;
      read_position <= '0;
      stored <= '0;
      room_single <= '1;
      room_pair <= '1;
      fetch_pending <= '0;
      kept_valid <= '0;
    end else begin
      stored <= stored_next;
      fetch_pending <= request_select;
      room_single <= room_single_next;
      room_pair <= room_pair_next;
      if (push) begin
        write_position[word_dest] <= write_position[word_dest] + position_t'(1);
      end
      if (request_valid) begin
        read_position[request_queue] <= fetch_position + position_t'(1);
      end
      if (serve_kept) begin
        kept_valid[request_queue] <= 1'b0;
      end else if (read_issue) begin
        kept_valid[request_queue] <= keep_odd;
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
      flight_valid <= {flight_valid[READ_LATENCY-2:0], request_valid};
      flight_kept <= {flight_kept[READ_LATENCY-2:0], serve_kept};
      flight_odd <= {flight_odd[READ_LATENCY-2:0], fetch_position[0]};
      flight_keep_odd <= {flight_keep_odd[READ_LATENCY-2:0], read_issue & keep_odd};
      flight_queue <= {flight_queue[READ_LATENCY-2:0], request_queue};
    end
  end

  assign land_valid = flight_valid[READ_LATENCY-1];
  assign land_kept = flight_kept[READ_LATENCY-1];
  assign land_odd = flight_odd[READ_LATENCY-1];
  assign land_keep_odd = flight_keep_odd[READ_LATENCY-1];
  assign land_queue = flight_queue[READ_LATENCY-1];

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
