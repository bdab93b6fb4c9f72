// Reassembly queues of one destination, one per source, in one pair store.
// Accepted words are staged in pairs by queue position: an even word waits in
// its source's register for the odd one, and is written alone when it ends a
// fragment or when its context is closed. Writes take the port first. In the
// other cycles a read engine serves the emitter's commands in order, reading
// each row once and keeping an odd half that the next fragment will need.
module evb_reassembly_buffer
  import evb_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                word_candidate,
  input  logic                                word_accepted,
  input  logic [1:0]                          word_source,
  input  logic [WORD_BITS-1:0]                word,
  input  logic [PORTS-1:0]                    flush,
  output logic [PORTS*CREDIT_BITS-1:0]        credit_out,

  input  logic                                command_valid,
  input  logic [1:0]                          command_source,
  input  logic [$clog2(QUEUE_WORDS):0]        command_count,
  output logic                                command_ready,

  output logic                                fetch_valid,
  output logic [WORD_BITS-1:0]                fetch_word,
  input  logic                                fetch_ready,

  input  logic                                inject_single,
  input  logic                                inject_double,
  output logic [1:0]                          mon_ecc_corrected,
  output logic [1:0]                          mon_ecc_failed,

  input  logic                                bist_en,
  input  logic                                bist_men,
  input  logic                                bist_wen,
  input  logic                                bist_ren,
  input  logic [7:0]                          bist_addr,
  input  logic [1:0]                          bist_data,
  output logic [63:0]                         bist_dout_even,
  output logic [63:0]                         bist_dout_odd,
  output logic [31:0]                         bist_dout_check
);

  localparam int COUNT_BITS = $clog2(QUEUE_WORDS) + 1;
  localparam int POSITION_BITS = $clog2(QUEUE_WORDS) + 1;
  // from the read decision to the corrected words: port register, macro,
  // DOUT register, correction register
  localparam int READ_LATENCY = 4;
  localparam int FIFO_DEPTH = 8;
  localparam int FIFO_BITS = $clog2(FIFO_DEPTH);

  typedef logic [POSITION_BITS-1:0] position_t;

  // write staging
  position_t [PORTS-1:0]                      write_position;
  position_t [PORTS-1:0]                      written;
  logic [PORTS-1:0]                           pending_valid;
  logic [PORTS-1:0][WORD_BITS-1:0]            pending_word;
  logic [PORTS-1:0]                           flush_request;
  logic [PORTS-1:0]                           pending_next;
  logic [PORTS-1:0][CREDIT_BITS-1:0]          credit;
  logic [PORTS-1:0]                           arrived;
  logic [PORTS-1:0][1:0]                      freed;
  logic [PORTS-1:0]                           arrived_last;
  logic [PORTS-1:0][1:0]                      freed_last;

  position_t                                  arrival_position;
  logic                                       arrival_last;
  logic                                       candidate_write;
  logic                                       accepted_write;
  logic [PORTS-1:0]                           flush_ready;
  logic                                       flush_write;
  logic [1:0]                                 flush_source;
  logic [1:0]                                 staged_source;

  // pair store port
  logic                                       mem_enable;
  logic                                       mem_write;
  logic [7:0]                                 mem_row;
  logic [1:0]                                 mem_write_mask;
  logic [WORD_BITS-1:0]                       mem_write_even;
  logic [WORD_BITS-1:0]                       mem_write_odd;
  logic [WORD_BITS-1:0]                       read_even;
  logic [WORD_BITS-1:0]                       read_odd;
  logic [1:0]                                 ecc_corrected;
  logic [1:0]                                 ecc_failed;

  // commands
  logic [1:0]                                 command_held;
  logic [1:0][1:0]                            held_source;
  logic [1:0][COUNT_BITS-1:0]                 held_count;

  // read engine
  position_t [PORTS-1:0]                      read_position;
  logic [PORTS-1:0]                           keep_valid;
  logic [PORTS-1:0][WORD_BITS-1:0]            keep_word;
  logic [1:0]                                 read_source;
  position_t                                  read_at;
  position_t                                  available;
  logic [COUNT_BITS-1:0]                      remaining;
  logic                                       port_free;
  logic [1:0]                                 wanted_words;
  logic [FIFO_BITS:0]                         reserved;
  logic                                       room;
  logic                                       issue_keep;
  logic                                       issue_read;
  logic                                       take_even;
  logic                                       take_odd;
  logic                                       keep_odd;
  logic [1:0]                                 issued_words;
  logic                                       command_done;

  // words in flight, aligned with the pair store's read pipeline
  logic [READ_LATENCY-1:0]                    flight_valid;
  logic [READ_LATENCY-1:0]                    flight_keep;
  logic [READ_LATENCY-1:0]                    flight_even;
  logic [READ_LATENCY-1:0]                    flight_odd;
  logic [READ_LATENCY-1:0]                    flight_store_odd;
  logic [READ_LATENCY-1:0][1:0]               flight_source;
  logic                                       land_keep;
  logic                                       land_even;
  logic                                       land_odd;
  logic                                       land_store_odd;
  logic [1:0]                                 land_source;

  // output queue
  logic [FIFO_DEPTH-1:0][WORD_BITS-1:0]       fifo_word;
  logic [FIFO_BITS-1:0]                       fifo_write;
  logic [FIFO_BITS-1:0]                       fifo_read;
  logic [FIFO_BITS:0]                         fifo_count;
  logic [1:0]                                 push_count;
  logic [WORD_BITS-1:0]                       push_first;
  logic [WORD_BITS-1:0]                       push_second;
  logic                                       pop;

  // arriving word: its queue position decides between waiting and writing
  assign arrival_position = write_position[word_source];
  assign arrival_last = word[DATA_BITS + FLAG_LAST];
  assign candidate_write = word_candidate & (arrival_position[0] | arrival_last);
  assign accepted_write = word_accepted & (arrival_position[0] | arrival_last);

  // a closed fragment's waiting word is written alone when the port is free
  assign flush_ready = flush_request & pending_valid;
  assign flush_write = ~accepted_write & (flush_ready != '0);

  always_comb begin
    flush_source = '0;
    for (int source = PORTS - 1; source >= 0; source--) begin
      if (flush_ready[source]) begin
        flush_source = 2'(source);
      end
    end
  end

  assign staged_source = flush_write ? flush_source : word_source;

  always_comb begin
    pending_next = pending_valid;
    if (word_accepted) begin
      pending_next[word_source] = ~accepted_write;
    end
    if (flush_write) begin
      pending_next[flush_source] = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_position <= '0;
      written <= '0;
      pending_valid <= '0;
      pending_word <= '0;
      flush_request <= '0;
    end else begin
      pending_valid <= pending_next;
      flush_request <= (flush_request | flush) & pending_next;
      if (word_accepted) begin
        write_position[word_source] <= arrival_position + 1'b1;
        if (accepted_write) begin
          written[word_source] <= arrival_position + 1'b1;
        end else begin
          pending_word[word_source] <= word;
        end
      end
      if (flush_write) begin
        written[flush_source] <= write_position[flush_source];
      end
    end
  end

  // Credit counts a word out when it is accepted and back in when its row is
  // read. Both counts are registered first and applied one cycle later, to keep
  // the read decision out of the credit adders.
  always_comb begin
    for (int source = 0; source < PORTS; source++) begin
      arrived[source] = word_accepted & (word_source == 2'(source));
      freed[source] = '0;
      if (issue_read & (read_source == 2'(source))) begin
        freed[source] = wanted_words + 2'(keep_odd);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived_last <= '0;
      freed_last <= '0;
      credit <= {PORTS{CREDIT_BITS'(QUEUE_WORDS)}};
    end else begin
      arrived_last <= arrived;
      freed_last <= freed;
      for (int source = 0; source < PORTS; source++) begin
        credit[source] <= credit[source] - CREDIT_BITS'(arrived_last[source]) + CREDIT_BITS'(freed_last[source]);
      end
    end
  end

  assign credit_out = credit;

  // command queue, two deep
  assign command_ready = ~command_held[1];
  assign read_source = held_source[0];
  assign remaining = held_count[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_held <= '0;
      held_source <= '0;
      held_count <= '0;
    end else begin
      if (command_done) begin
        command_held <= {1'b0, command_held[1]};
        held_source[0] <= held_source[1];
        held_count[0] <= held_count[1];
      end else if (issue_keep | issue_read) begin
        held_count[0] <= remaining - COUNT_BITS'(issued_words);
      end
      if (command_valid & command_ready) begin
        if (command_held[0] & ~command_done) begin
          command_held[1] <= 1'b1;
          held_source[1] <= command_source;
          held_count[1] <= command_count;
        end else begin
          command_held[0] <= 1'b1;
          held_source[0] <= command_source;
          held_count[0] <= command_count;
        end
      end
    end
  end

  // read decision
  assign read_at = read_position[read_source];
  assign available = written[read_source] - read_at;
  assign port_free = ~candidate_write & (flush_ready == '0) & ~bist_en;
  assign room = ({1'b0, reserved} + (FIFO_BITS + 2)'(wanted_words)) <= (FIFO_BITS + 2)'(FIFO_DEPTH);

  always_comb begin
    take_even = 1'b0;
    take_odd = 1'b0;
    keep_odd = 1'b0;
    if (read_at[0]) begin
      take_odd = 1'b1;
      wanted_words = 2'd1;
    end else if (remaining > COUNT_BITS'(1)) begin
      take_even = 1'b1;
      take_odd = 1'b1;
      wanted_words = 2'd2;
    end else begin
      take_even = 1'b1;
      keep_odd = (available > position_t'(1));
      wanted_words = 2'd1;
    end
  end

  assign issue_keep = command_held[0] & keep_valid[read_source] & room;
  assign issue_read = command_held[0] & ~keep_valid[read_source] & port_free & room & (available >= position_t'(wanted_words));
  assign issued_words = (issue_keep | issue_read) ? wanted_words : 2'd0;
  assign command_done = (issue_keep | issue_read) & (remaining == COUNT_BITS'(wanted_words));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_position <= '0;
      keep_valid <= '0;
    end else begin
      if (issue_keep) begin
        read_position[read_source] <= read_at + 1'b1;
        keep_valid[read_source] <= 1'b0;
      end else if (issue_read) begin
        read_position[read_source] <= read_at + position_t'(wanted_words);
        keep_valid[read_source] <= keep_odd;
      end
    end
  end

  // pair store port, all from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
      mem_row <= '0;
      mem_write_mask <= '0;
      mem_write_even <= '0;
      mem_write_odd <= '0;
    end else begin
      mem_enable <= accepted_write | flush_write | issue_read;
      mem_write <= accepted_write | flush_write;
      if (flush_write) begin
        mem_row <= {flush_source, write_position[flush_source][POSITION_BITS-2:1]};
        mem_write_mask <= 2'b01;
      end else if (accepted_write) begin
        mem_row <= {word_source, arrival_position[POSITION_BITS-2:1]};
        mem_write_mask <= arrival_position[0] ? {1'b1, pending_valid[word_source]} : 2'b01;
      end else if (issue_read) begin
        mem_row <= {read_source, read_at[POSITION_BITS-2:1]};
      end
      if (accepted_write | flush_write) begin
        mem_write_even <= (flush_write | arrival_position[0]) ? pending_word[staged_source] : word;
        mem_write_odd <= word;
      end
    end
  end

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
    .read_valid(),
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

  // reads and kept words travel together, so that they land in order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= '0;
      flight_keep <= '0;
      flight_even <= '0;
      flight_odd <= '0;
      flight_store_odd <= '0;
      flight_source <= '0;
    end else begin
      flight_valid <= {flight_valid[READ_LATENCY-2:0], issue_keep | issue_read};
      flight_keep <= {flight_keep[READ_LATENCY-2:0], issue_keep};
      flight_even <= {flight_even[READ_LATENCY-2:0], issue_read & take_even};
      flight_odd <= {flight_odd[READ_LATENCY-2:0], issue_read & take_odd};
      flight_store_odd <= {flight_store_odd[READ_LATENCY-2:0], issue_read & keep_odd};
      flight_source <= {flight_source[READ_LATENCY-2:0], read_source};
    end
  end

  assign land_keep = flight_valid[READ_LATENCY-1] & flight_keep[READ_LATENCY-1];
  assign land_even = flight_valid[READ_LATENCY-1] & flight_even[READ_LATENCY-1];
  assign land_odd = flight_valid[READ_LATENCY-1] & flight_odd[READ_LATENCY-1];
  assign land_store_odd = flight_valid[READ_LATENCY-1] & flight_store_odd[READ_LATENCY-1];
  assign land_source = flight_source[READ_LATENCY-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      keep_word <= '0;
    end else if (land_store_odd) begin
      keep_word[land_source] <= read_odd;
    end
  end

  // Only the halves that are used count, because the other half of a row
  // may never have been written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mon_ecc_corrected <= '0;
      mon_ecc_failed <= '0;
    end else begin
      mon_ecc_corrected <= ecc_corrected & {land_odd | land_store_odd, land_even};
      mon_ecc_failed <= ecc_failed & {land_odd | land_store_odd, land_even};
    end
  end

  // output queue, up to two words in and one out a cycle
  always_comb begin
    push_count = 2'd0;
    push_first = read_even;
    push_second = read_odd;
    if (land_keep) begin
      push_count = 2'd1;
      push_first = keep_word[land_source];
    end else if (land_even & land_odd) begin
      push_count = 2'd2;
    end else if (land_even) begin
      push_count = 2'd1;
    end else if (land_odd) begin
      push_count = 2'd1;
      push_first = read_odd;
    end
  end

  assign pop = fetch_valid & fetch_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_word <= '0;
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      reserved <= '0;
    end else begin
      if (push_count != 2'd0) begin
        fifo_word[fifo_write] <= push_first;
      end
      if (push_count == 2'd2) begin
        fifo_word[fifo_write + 1'b1] <= push_second;
      end
      fifo_write <= fifo_write + FIFO_BITS'(push_count);
      if (pop) begin
        fifo_read <= fifo_read + 1'b1;
      end
      fifo_count <= fifo_count + (FIFO_BITS + 1)'(push_count) - (FIFO_BITS + 1)'(pop);
      reserved <= reserved + (FIFO_BITS + 1)'(issued_words) - (FIFO_BITS + 1)'(pop);
    end
  end

  assign fetch_valid = (fifo_count != '0);
  assign fetch_word = fifo_word[fifo_read];

endmodule
