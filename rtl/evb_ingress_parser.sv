// Link-side fragment parser of one port slice.
// Link words are registered at the pins, framed by the length in each header,
// and CRC-checked one word a cycle. The stored words (header and up to
// CUT_WORDS payload words) go through a short FIFO to the ingress buffer. The
// last stored word waits for the trailer so that it can carry the CRC result.
module evb_ingress_parser
  import evb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ports_closed,
  input  logic [DATA_BITS-1:0] rx_data,
  input  logic [FLAG_BITS-1:0] rx_flags,
  input  logic                 rx_valid,
  output logic                 rx_ready,
  output logic                 word_valid,
  output logic [WORD_BITS-1:0] word,
  output logic [1:0]           word_dest,
  input  logic                 word_ready,
  output logic                 mon_fragment,
  output logic                 mon_word,
  output logic                 mon_crc_error,
  output logic                 mon_cut,
  output logic                 mon_framing,
  output logic                 mon_rx_stall
);

  // rx_ready is a register, so two words can arrive after the FIFO fills
  localparam int FIFO_DEPTH = 4;
  localparam int FIFO_BITS = $clog2(FIFO_DEPTH);
  localparam int STORED_BITS = $clog2(CUT_WORDS + 1);

  // link registers
  logic [DATA_BITS-1:0]                      link_data;
  logic [FLAG_BITS-1:0]                      link_flags;
  logic                                      link_valid;
  logic                                      link_ready;
  logic                                      take;

  // framing state; the flags are kept beside the counts so that no
  // counter compare sits on the path from the link registers
  logic                                      in_fragment;
  logic [LENGTH_BITS-1:0]                    remaining;
  logic                                      trailer_due;
  logic                                      last_due;
  logic [STORED_BITS-1:0]                    stored;
  logic                                      cut_due;
  logic                                      cut_reached;
  logic [1:0]                                dest;
  logic [31:0]                               crc_state;
  logic [31:0]                               crc_next;
  logic                                      held_valid;
  logic [WORD_BITS-1:0]                      held_word;

  // decoded link word
  logic                                      is_header;
  logic                                      is_payload;
  logic                                      is_trailer;
  logic                                      is_stray;
  logic [LENGTH_BITS-1:0]                    header_length;
  logic                                      keep_payload;
  logic                                      payload_last;
  logic                                      payload_cut;
  logic                                      crc_mismatch;
  logic [FLAG_BITS-1:0]                      new_flags;
  logic                                      hold_new;
  logic                                      push_new;
  logic                                      push_held;
  logic                                      push;
  logic [WORD_BITS-1:0]                      push_word;
  logic [1:0]                                push_dest;

  // ready
  logic                                      discarding_next;
  logic                                      room_next;

  // FIFO to the ingress buffer
  logic [FIFO_DEPTH-1:0][WORD_BITS+1:0]      fifo_entry;
  logic [FIFO_BITS-1:0]                      fifo_write;
  logic [FIFO_BITS-1:0]                      fifo_read;
  logic [FIFO_BITS:0]                        fifo_count;
  logic [FIFO_BITS:0]                        fifo_count_next;
  logic                                      pop;

  // link registers, loaded every cycle straight from the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_data <= '0;
      link_flags <= '0;
      link_valid <= 1'b0;
      link_ready <= 1'b0;
    end else begin
      link_data <= rx_data;
      link_flags <= rx_flags;
      link_valid <= rx_valid;
      link_ready <= rx_ready;
    end
  end

  assign take = link_valid & link_ready;

  // classify the word taken in the last cycle
  assign header_length = link_data[35:24];
  assign is_header = take & ~in_fragment & link_flags[RX_FLAG_START];
  assign is_stray = take & ~in_fragment & ~link_flags[RX_FLAG_START];
  assign is_payload = take & in_fragment & ~trailer_due;
  assign is_trailer = take & in_fragment & trailer_due;
  assign keep_payload = is_payload & ~cut_reached;
  assign payload_last = last_due;
  assign payload_cut = cut_due & ~last_due;
  assign crc_mismatch = ~crc_state != link_data[31:0];

  // flags of a stored word
  always_comb begin
    new_flags = '0;
    if (is_header) begin
      new_flags[2:0] = KIND_FRAGMENT_HEADER;
      new_flags[FLAG_LAST] = header_length == '0;
    end else begin
      new_flags[2:0] = KIND_PAYLOAD;
      new_flags[FLAG_LAST] = payload_last | payload_cut;
      new_flags[FLAG_CUT] = payload_cut;
    end
  end

  // The last word of an uncut fragment waits for the trailer. A cut word
  // leaves at once, because no stored word carries the CRC of a cut fragment.
  assign hold_new = (is_header & (header_length == '0)) | (keep_payload & payload_last);
  assign push_new = (is_header | keep_payload) & ~hold_new;
  assign push_held = is_trailer & held_valid;
  assign push = push_new | push_held;

  always_comb begin
    push_word = {new_flags, link_data};
    push_dest = is_header ? link_data[1:0] : dest;
    if (push_held) begin
      push_word = held_word;
      push_word[DATA_BITS + FLAG_CRC_ERROR] = crc_mismatch;
      push_dest = dest;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_word <= '0;
    end else if (hold_new) begin
      held_valid <= 1'b1;
      held_word <= {new_flags, link_data};
    end else if (is_trailer) begin
      held_valid <= 1'b0;
    end
  end

  // framing counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_fragment <= 1'b0;
      remaining <= '0;
      trailer_due <= 1'b0;
      last_due <= 1'b0;
      stored <= '0;
      cut_due <= 1'b0;
      cut_reached <= 1'b0;
      dest <= '0;
    end else if (is_header) begin
      in_fragment <= 1'b1;
      remaining <= header_length;
      trailer_due <= header_length == LENGTH_BITS'(0);
      last_due <= header_length == LENGTH_BITS'(1);
      stored <= '0;
      cut_due <= 1'b0;
      cut_reached <= 1'b0;
      dest <= link_data[1:0];
    end else if (is_payload) begin
      remaining <= remaining - LENGTH_BITS'(1);
      trailer_due <= last_due;
      last_due <= remaining == LENGTH_BITS'(2);
      if (keep_payload) begin
        stored <= stored + STORED_BITS'(1);
        cut_due <= stored == STORED_BITS'(CUT_WORDS - 2);
        cut_reached <= cut_due;
      end
    end else if (is_trailer) begin
      in_fragment <= 1'b0;
    end
  end

  // CRC, one step a word; it rests at the initial value between fragments
  evb_crc32_64 u_crc (
    .crc_in(crc_state),
    .data(link_data),
    .crc_out(crc_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_state <= '1;
    end else if (is_trailer) begin
      crc_state <= '1;
    end else if (is_header | is_payload) begin
      crc_state <= crc_next;
    end
  end

  // FIFO
  assign pop = word_valid & word_ready;
  assign fifo_count_next = fifo_count + (FIFO_BITS + 1)'(push) - (FIFO_BITS + 1)'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_entry <= '0;
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        fifo_entry[fifo_write] <= {push_dest, push_word};
        fifo_write <= fifo_write + FIFO_BITS'(1);
      end
      if (pop) begin
        fifo_read <= fifo_read + FIFO_BITS'(1);
      end
      fifo_count <= fifo_count_next;
    end
  end

  assign word_valid = fifo_count != '0;
  assign {word_dest, word} = fifo_entry[fifo_read];

  // Ready needs room for the two words that may still arrive after it falls.
  // Past the cut, the rest of the fragment and its trailer are dropped, so the
  // link keeps moving then whatever the FIFO holds.
  always_comb begin
    case ({push, pop})
      2'b10: room_next = fifo_count <= (FIFO_BITS + 1)'(FIFO_DEPTH - 3);
      2'b01: room_next = fifo_count <= (FIFO_BITS + 1)'(FIFO_DEPTH - 1);
      default: room_next = fifo_count <= (FIFO_BITS + 1)'(FIFO_DEPTH - 2);
    endcase
  end

  assign discarding_next = (in_fragment & cut_reached & ~trailer_due & ~(take & last_due)) | (keep_payload & payload_cut);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_ready <= 1'b0;
    end else begin
      rx_ready <= ~ports_closed & (room_next | discarding_next);
    end
  end

  // counter strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mon_fragment <= 1'b0;
      mon_word <= 1'b0;
      mon_crc_error <= 1'b0;
      mon_cut <= 1'b0;
      mon_framing <= 1'b0;
      mon_rx_stall <= 1'b0;
    end else begin
      mon_fragment <= is_header;
      mon_word <= keep_payload;
      mon_crc_error <= is_trailer & crc_mismatch;
      mon_cut <= keep_payload & payload_cut;
      mon_framing <= is_stray;
      mon_rx_stall <= link_valid & ~link_ready;
    end
  end

endmodule
