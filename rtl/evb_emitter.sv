// Event emitter of one destination.
// Takes the oldest context once its four fragments are complete or it has
// timed out, closing it in the same cycle, and keeps up to two taken events
// ahead of the serializer: their trigger records are looked up and their
// fragment words are requested from the reassembly buffer while the event
// before them is still being sent. Each event leaves as a header, the counted
// words of each source in turn and a trailer with its CRC-32 and length.
module evb_emitter
  import evb_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                ports_closed,

  output logic                                close,
  input  logic                                head_complete,
  input  logic                                head_timed_out,
  input  logic [EVENT_BITS-1:0]               head_event,
  input  logic [PORTS-1:0][$clog2(QUEUE_WORDS):0] head_count,
  input  logic [PORTS-1:0]                    head_last,
  input  logic [PORTS-1:0]                    head_crc_error,
  input  logic [PORTS-1:0]                    head_cut,

  output logic                                trq_valid,
  output logic [7:0]                          trq_index,
  input  logic                                trs_valid,
  input  logic [47:0]                         trs_record,

  output logic                                command_valid,
  output logic [1:0]                          command_source,
  output logic [$clog2(QUEUE_WORDS):0]        command_count,
  input  logic                                command_ready,

  input  logic                                fetch_valid,
  input  logic [WORD_BITS-1:0]                fetch_word,
  output logic                                fetch_ready,

  output logic [DATA_BITS-1:0]                tx_data,
  output logic [FLAG_BITS-1:0]                tx_flags,
  output logic                                tx_valid,
  input  logic                                tx_ready,
  output logic                                tx_stall,

  output logic                                mon_timeout,
  output logic                                mon_event,
  output logic                                mon_header_mismatch
);

  localparam int COUNT_BITS = $clog2(QUEUE_WORDS) + 1;
  localparam int EVENTS_AHEAD = 2;
  localparam int TRAILER_COUNT_BITS = 16;

  typedef logic [PORTS-1:0][COUNT_BITS-1:0] count_set_t;

  // first source at or after start with its mask bit set, bit 2 high when none is
  function automatic logic [2:0] first_source(input logic [PORTS-1:0] mask, input logic [1:0] start);
    logic [2:0] found;
    found = 3'b100;
    for (int source = PORTS - 1; source >= 0; source--) begin
      if (mask[source] && (source >= int'(start))) begin
        found = {1'b0, 2'(source)};
      end
    end
    return found;
  endfunction

  // taken events
  logic [EVENTS_AHEAD-1:0]                    slot_valid;
  logic [EVENTS_AHEAD-1:0][EVENT_BITS-1:0]    slot_event;
  count_set_t [EVENTS_AHEAD-1:0]              slot_count;
  logic [EVENTS_AHEAD-1:0][PORTS-1:0]         slot_present;
  logic [EVENTS_AHEAD-1:0][PORTS-1:0]         slot_partial;
  logic [EVENTS_AHEAD-1:0][PORTS-1:0]         slot_crc_error;
  logic [EVENTS_AHEAD-1:0][PORTS-1:0]         slot_cut;
  logic [EVENTS_AHEAD-1:0]                    slot_timed_out;
  logic [EVENTS_AHEAD-1:0]                    slot_requested;
  logic [EVENTS_AHEAD-1:0]                    slot_recorded;
  logic [EVENTS_AHEAD-1:0]                    slot_fetched;
  logic [EVENTS_AHEAD-1:0][19:0]              slot_record;
  logic [EVENTS_AHEAD-1:0]                    slot_record_mismatch;

  logic                                       take_slot;
  logic                                       send_slot;
  logic                                       fetch_slot;
  logic                                       lookup_slot;
  logic                                       take;
  logic                                       take_on_timeout;
  logic                                       retire;

  // trigger record
  logic                                       record_valid;
  logic [43:0]                                record;
  logic                                       lookup_busy;
  logic                                       lookup_issue;
  logic                                       lookup_choice;

  // read commands
  logic [1:0]                                 fetch_source;
  logic [2:0]                                 fetch_next;
  logic                                       fetch_pending;

  // loader
  logic                                       loading_words;
  logic [1:0]                                 load_source;
  logic [COUNT_BITS-1:0]                      load_remaining;
  logic                                       load_first;
  logic [2:0]                                 first_present;
  logic [2:0]                                 next_present;
  logic                                       stage_free;
  logic                                       load_header;
  logic                                       load_word;
  logic                                       fragment_end;
  logic                                       event_end;
  logic [DATA_BITS-1:0]                       header_data;
  logic [WORD_BITS-1:0]                       loaded_word;

  // send stage
  logic                                       stage_valid;
  logic [WORD_BITS-1:0]                       stage_word;
  logic                                       stage_header;
  logic                                       stage_event_end;
  logic                                       trailer_due;
  logic                                       event_timed_out;
  logic [31:0]                                crc;
  logic [31:0]                                crc_in;
  logic [31:0]                                crc_next;
  logic [TRAILER_COUNT_BITS-1:0]              event_words;
  logic [WORD_BITS-1:0]                       trailer_word;
  logic                                       push;
  logic [WORD_BITS-1:0]                       push_word;
  logic                                       push_stage;
  logic                                       push_trailer;

  // serializer port with a skid register
  logic                                       out_valid;
  logic [WORD_BITS-1:0]                       out_word;
  logic                                       skid_valid;
  logic [WORD_BITS-1:0]                       skid_word;
  logic                                       out_load;

  // take the head context
  assign take = ~close & ~ports_closed & ~slot_valid[take_slot] & (head_complete | head_timed_out);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close <= 1'b0;
      take_on_timeout <= 1'b0;
    end else begin
      close <= take;
      take_on_timeout <= ~head_complete;
    end
  end

  // The table holds the head still in the cycle of the close, and no word
  // reaches it any more, so its counts are final here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_slot <= 1'b0;
      slot_valid <= '0;
      slot_event <= '0;
      slot_count <= '0;
      slot_present <= '0;
      slot_partial <= '0;
      slot_crc_error <= '0;
      slot_cut <= '0;
      slot_timed_out <= '0;
    end else begin
      if (close) begin
        take_slot <= ~take_slot;
        slot_valid[take_slot] <= 1'b1;
        slot_event[take_slot] <= head_event;
        slot_count[take_slot] <= head_count;
        for (int source = 0; source < PORTS; source++) begin
          slot_present[take_slot][source] <= (head_count[source] != '0);
          slot_partial[take_slot][source] <= (head_count[source] != '0) & ~head_last[source];
          slot_crc_error[take_slot][source] <= head_last[source] & head_crc_error[source];
          slot_cut[take_slot][source] <= head_cut[source] | ((head_count[source] != '0) & ~head_last[source]);
        end
        slot_timed_out[take_slot] <= take_on_timeout & ~(&head_last);
      end
      if (retire) begin
        slot_valid[send_slot] <= 1'b0;
      end
    end
  end

  // trigger record lookups, one outstanding at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record <= '0;
    end else begin
      record_valid <= trs_valid;
      record <= trs_record[43:0];
    end
  end

  always_comb begin
    lookup_choice = ~send_slot;
    if (slot_valid[send_slot] & ~slot_requested[send_slot]) begin
      lookup_choice = send_slot;
    end
  end

  assign lookup_issue = ~lookup_busy & slot_valid[lookup_choice] & ~slot_requested[lookup_choice];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_busy <= 1'b0;
      lookup_slot <= 1'b0;
      trq_valid <= 1'b0;
      trq_index <= '0;
      slot_requested <= '0;
      slot_recorded <= '0;
      slot_record <= '0;
      slot_record_mismatch <= '0;
    end else begin
      trq_valid <= lookup_issue;
      if (lookup_issue) begin
        lookup_busy <= 1'b1;
        lookup_slot <= lookup_choice;
        trq_index <= slot_event[lookup_choice][7:0];
        slot_requested[lookup_choice] <= 1'b1;
      end
      if (record_valid & lookup_busy) begin
        lookup_busy <= 1'b0;
        slot_recorded[lookup_slot] <= 1'b1;
        slot_record[lookup_slot] <= record[43:24];
        slot_record_mismatch[lookup_slot] <= (record[EVENT_BITS-1:0] != slot_event[lookup_slot]);
      end
      if (retire) begin
        slot_requested[send_slot] <= 1'b0;
        slot_recorded[send_slot] <= 1'b0;
      end
    end
  end

  // read commands, one per source that sent words, in source order
  assign fetch_pending = slot_valid[fetch_slot] & ~slot_fetched[fetch_slot];
  assign fetch_next = first_source(slot_present[fetch_slot], fetch_source);
  assign command_valid = fetch_pending & ~fetch_next[2];
  assign command_source = fetch_next[1:0];
  assign command_count = slot_count[fetch_slot][fetch_next[1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_slot <= 1'b0;
      fetch_source <= '0;
      slot_fetched <= '0;
    end else begin
      if (fetch_pending & fetch_next[2]) begin
        slot_fetched[fetch_slot] <= 1'b1;
        fetch_slot <= ~fetch_slot;
        fetch_source <= '0;
      end else if (command_valid & command_ready) begin
        if (fetch_next[1:0] == 2'(PORTS - 1)) begin
          slot_fetched[fetch_slot] <= 1'b1;
          fetch_slot <= ~fetch_slot;
          fetch_source <= '0;
        end else begin
          fetch_source <= fetch_next[1:0] + 1'b1;
        end
      end
      if (retire) begin
        slot_fetched[send_slot] <= 1'b0;
      end
    end
  end

  // loader: event header, then the words of each present source
  assign stage_free = ~stage_valid | push_stage;
  assign first_present = first_source(slot_present[send_slot], 2'd0);
  assign next_present = (load_source == 2'(PORTS - 1)) ? 3'b100 : first_source(slot_present[send_slot], load_source + 1'b1);

  assign load_header = ~loading_words & slot_valid[send_slot] & slot_recorded[send_slot] & stage_free;
  assign load_word = loading_words & fetch_valid & stage_free;
  assign fetch_ready = loading_words & stage_free;
  assign fragment_end = (load_remaining == COUNT_BITS'(1));
  assign event_end = (load_header & first_present[2]) | (load_word & fragment_end & next_present[2]);
  assign retire = event_end;

  assign header_data = {
    6'd0,
    slot_record_mismatch[send_slot],
    slot_timed_out[send_slot],
    slot_cut[send_slot],
    slot_crc_error[send_slot],
    ~slot_present[send_slot],
    slot_record[send_slot],
    slot_event[send_slot]
  };

  // the last word of a fragment closed before its end is marked as a cut end
  always_comb begin
    loaded_word = fetch_word;
    if (fragment_end & slot_partial[send_slot][load_source]) begin
      loaded_word[DATA_BITS + FLAG_LAST] = 1'b1;
      loaded_word[DATA_BITS + FLAG_CUT] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading_words <= 1'b0;
      load_source <= '0;
      load_remaining <= '0;
      load_first <= 1'b0;
      send_slot <= 1'b0;
      mon_header_mismatch <= 1'b0;
    end else begin
      mon_header_mismatch <= load_word & load_first & ((fetch_word[DATA_BITS +: 3] != KIND_FRAGMENT_HEADER) | (fetch_word[EVENT_BITS-1:0] != slot_event[send_slot]));
      if (load_header & ~first_present[2]) begin
        loading_words <= 1'b1;
        load_source <= first_present[1:0];
        load_remaining <= slot_count[send_slot][first_present[1:0]];
        load_first <= 1'b1;
      end else if (load_word) begin
        load_first <= 1'b0;
        load_remaining <= load_remaining - 1'b1;
        if (fragment_end) begin
          load_source <= next_present[1:0];
          load_remaining <= slot_count[send_slot][next_present[1:0]];
          load_first <= 1'b1;
          loading_words <= ~next_present[2];
        end
      end
      if (retire) begin
        send_slot <= ~send_slot;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_word <= '0;
      stage_header <= 1'b0;
      stage_event_end <= 1'b0;
    end else if (stage_free) begin
      stage_valid <= load_header | load_word;
      stage_word <= load_header ? {5'd0, KIND_EVENT_HEADER, header_data} : loaded_word;
      stage_header <= load_header;
      stage_event_end <= event_end;
    end
  end

  // send stage: CRC and length run on the words as they leave the stage
  assign push_trailer = trailer_due & ~skid_valid;
  assign push_stage = stage_valid & ~trailer_due & ~skid_valid;
  assign push = push_trailer | push_stage;
  assign crc_in = stage_header ? '1 : crc;
  assign trailer_word = {5'd0, KIND_EVENT_TRAILER, 16'd0, event_words, ~crc};
  assign push_word = trailer_due ? trailer_word : stage_word;

  evb_crc32_64 u_crc (
    .crc_in(crc_in),
    .data(stage_word[DATA_BITS-1:0]),
    .crc_out(crc_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= '0;
      event_words <= '0;
      trailer_due <= 1'b0;
      event_timed_out <= 1'b0;
      mon_event <= 1'b0;
      mon_timeout <= 1'b0;
    end else begin
      mon_event <= push_trailer;
      mon_timeout <= push_trailer & event_timed_out;
      if (push_stage) begin
        crc <= crc_next;
        event_words <= stage_header ? TRAILER_COUNT_BITS'(1) : event_words + 1'b1;
        trailer_due <= stage_event_end;
        if (stage_header) begin
          event_timed_out <= stage_word[56];
        end
      end else if (push_trailer) begin
        trailer_due <= 1'b0;
      end
    end
  end

  // The serializer's ready only loads the output register and the skid flag,
  // because it arrives late from across the hub. Everything behind them sees
  // the skid flag, which is a register.
  assign out_load = ~out_valid | tx_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_word <= '0;
      skid_valid <= 1'b0;
      skid_word <= '0;
      tx_stall <= 1'b0;
    end else begin
      tx_stall <= out_valid & ~tx_ready;
      if (push) begin
        skid_word <= push_word;
      end
      if (out_load) begin
        out_valid <= skid_valid | push;
        out_word <= skid_valid ? skid_word : push_word;
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  assign tx_valid = out_valid;
  assign tx_data = out_word[DATA_BITS-1:0];
  assign tx_flags = out_word[DATA_BITS +: FLAG_BITS];

endmodule
