// Event contexts of one destination.
// Accepts open contexts in a ring in arrival order, and the emitter frees them
// from the head in the same order. A fragment header is compared with every
// live context in one cycle, and the next cycle picks the oldest context that
// may take it, updates that context and passes the word on to the reassembly
// buffer. Payload words follow the context of their source's last header.
module evb_context_table
  import evb_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                ports_closed,

  input  logic                                open_valid,
  input  logic [EVENT_BITS-1:0]               open_event,
  output logic [CTX_COUNT_BITS-1:0]           free_count,

  input  logic                                age_hold,
  input  logic [TIMEOUT_BITS-1:0]             timeout,

  input  logic [WORD_BITS-1:0]                shifter_word,

  output logic                                word_candidate,
  output logic                                word_accepted,
  output logic [1:0]                          word_source,
  output logic [WORD_BITS-1:0]                word,
  output logic [PORTS-1:0]                    flush,

  input  logic                                close,
  output logic                                head_complete,
  output logic                                head_timed_out,
  output logic [EVENT_BITS-1:0]               head_event,
  output logic [PORTS-1:0][$clog2(QUEUE_WORDS):0] head_count,
  output logic [PORTS-1:0]                    head_last,
  output logic [PORTS-1:0]                    head_crc_error,
  output logic [PORTS-1:0]                    head_cut,

  output logic                                mon_ctx_lost,
  output logic                                mon_drop_unmatched,
  output logic                                mon_drop_repeat,
  output logic                                mon_drop_order,
  output logic                                mon_drop_closed
);

  // A fragment can never hold more words than its queue, so 8 bits count it
  localparam int COUNT_BITS = $clog2(QUEUE_WORDS) + 1;
  localparam int PRESCALE_BITS = $clog2(TIMEOUT_TICK);
  localparam logic [CTX_BITS-1:0] LAST_INDEX = CTX_BITS'(CONTEXTS - 1);

  typedef logic [CONTEXTS-1:0] context_mask_t;

  // isolates, for each bit, whether any lower bit of the mask is set
  function automatic context_mask_t any_below(input context_mask_t mask);
    context_mask_t result;
    result = mask << 1;
    for (int step = 1; step < CONTEXTS; step = step * 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  function automatic logic [CTX_BITS-1:0] encode(input context_mask_t one_hot);
    logic [CTX_BITS-1:0] index;
    index = '0;
    for (int position = 0; position < CONTEXTS; position++) begin
      if (one_hot[position]) begin
        index = index | CTX_BITS'(position);
      end
    end
    return index;
  endfunction

  function automatic logic [CTX_BITS-1:0] next_index(input logic [CTX_BITS-1:0] index);
    return (index == LAST_INDEX) ? '0 : index + 1'b1;
  endfunction

  // context entries
  context_mask_t                              live;
  logic [CONTEXTS-1:0][PORTS-1:0]             allowed;
  logic [CONTEXTS-1:0][EVENT_BITS-1:0]        event_number;
  logic [CONTEXTS-1:0][TIMEOUT_BITS-1:0]      stamp;
  logic [CONTEXTS-1:0][PORTS-1:0][COUNT_BITS-1:0] word_count;
  logic [CONTEXTS-1:0][PORTS-1:0]             last_seen;
  logic [CONTEXTS-1:0][PORTS-1:0]             crc_error;
  logic [CONTEXTS-1:0][PORTS-1:0]             cut;

  // ring
  logic [CTX_BITS-1:0]                        head;
  logic [CTX_BITS-1:0]                        tail;
  context_mask_t                              at_or_after_head;
  context_mask_t                              head_one_hot;
  context_mask_t                              closing;
  logic [CTX_COUNT_BITS-1:0]                  live_count;

  // accepts and age
  logic                                       open_request;
  logic [EVENT_BITS-1:0]                      open_number;
  logic                                       open_taken;
  context_mask_t                              open_slot;
  logic [PRESCALE_BITS-1:0]                   prescale;
  logic [TIMEOUT_BITS-1:0]                    tick;

  // compare stage
  logic [WORD_BITS-1:0]                       in_word;
  logic [2:0]                                 in_kind;
  logic                                       in_header;
  logic                                       in_payload;
  logic [1:0]                                 slot_source;
  context_mask_t                              in_match;
  logic                                       in_match_closing;

  // update stage
  logic                                       update_valid;
  logic                                       update_header;
  logic [1:0]                                 update_source;
  logic [WORD_BITS-1:0]                       update_word;
  context_mask_t                              update_match;
  logic                                       update_match_closing;

  // per-source state
  logic [PORTS-1:0][CTX_BITS-1:0]             current;
  logic [PORTS-1:0]                           current_valid;
  logic [PORTS-1:0]                           active;
  logic [PORTS-1:0][COUNT_BITS-1:0]           running_count;
  logic [PORTS-1:0]                           closed_due;

  // update stage decisions
  context_mask_t                              allowed_column;
  context_mask_t                              has_source_column;
  context_mask_t                              eligible;
  context_mask_t                              eligible_late;
  context_mask_t                              below_late;
  context_mask_t                              below_all;
  logic                                       use_late;
  context_mask_t                              selected;
  context_mask_t                              up_to_selected;
  context_mask_t                              passed;
  context_mask_t                              matched_open;
  logic                                       header_accepted;
  logic                                       payload_closing;
  logic                                       payload_accepted;
  context_mask_t                              payload_target;
  context_mask_t                              target;
  logic [COUNT_BITS-1:0]                      new_count;
  logic                                       word_last;
  logic                                       drop_unmatched;
  logic                                       drop_repeat;
  logic                                       drop_order;
  logic                                       drop_closed_now;
  logic [PORTS-1:0]                           source_closing;
  logic [PORTS-1:0]                           due_next;
  logic [PORTS-1:0]                           due_pick;

  // head pipeline
  logic                                       head_stage_valid;
  logic                                       head_stage_live;
  logic [PORTS-1:0]                           head_stage_last;
  logic [TIMEOUT_BITS-1:0]                    head_stage_stamp;
  logic [TIMEOUT_BITS-1:0]                    head_age;

  assign head_one_hot = at_or_after_head & ~(at_or_after_head << 1);
  assign closing = close ? head_one_hot : '0;

  // accepts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_request <= 1'b0;
      open_number <= '0;
    end else begin
      open_request <= open_valid;
      open_number <= open_event;
    end
  end

  assign open_taken = open_request & ~ports_closed & ((live_count != CTX_COUNT_BITS'(CONTEXTS)) | close);
  assign open_slot = open_taken ? (context_mask_t'(1) << tail) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mon_ctx_lost <= 1'b0;
    end else begin
      mon_ctx_lost <= open_request & ~ports_closed & ~open_taken;
    end
  end

  // ring pointers and free count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      at_or_after_head <= '1;
      live_count <= '0;
      free_count <= CTX_COUNT_BITS'(CONTEXTS);
    end else begin
      if (close) begin
        head <= next_index(head);
        at_or_after_head <= (head == LAST_INDEX) ? '1 : at_or_after_head & ~head_one_hot;
      end
      if (open_taken) begin
        tail <= next_index(tail);
      end
      if (open_taken & ~close) begin
        live_count <= live_count + 1'b1;
        free_count <= free_count - 1'b1;
      end else if (close & ~open_taken) begin
        live_count <= live_count - 1'b1;
        free_count <= free_count + 1'b1;
      end
    end
  end

  // age ticks, stopped while a serializer is stalled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale <= '0;
      tick <= '0;
    end else if (!age_hold) begin
      prescale <= prescale + 1'b1;
      if (prescale == '1) begin
        tick <= tick + 1'b1;
      end
    end
  end

  // input register and compare stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_word <= '0;
    end else begin
      in_word <= shifter_word;
    end
  end

  assign in_kind = ports_closed ? KIND_IDLE : in_word[DATA_BITS +: 3];
  assign in_header = (in_kind == KIND_FRAGMENT_HEADER);
  assign in_payload = (in_kind == KIND_PAYLOAD);

  always_comb begin
    for (int index = 0; index < CONTEXTS; index++) begin
      in_match[index] = live[index] & (event_number[index] == in_word[EVENT_BITS-1:0]);
    end
  end

  // A context that closes in this cycle may be reopened in the same cycle
  // for another event, so its match is dropped here and only remembered.
  assign in_match_closing = |(in_match & closing);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_source <= '0;
      update_valid <= 1'b0;
      update_header <= 1'b0;
      update_source <= '0;
      update_word <= '0;
      update_match <= '0;
      update_match_closing <= 1'b0;
    end else begin
      if (in_kind == KIND_SLOT_HEADER) begin
        slot_source <= in_word[1:0];
      end
      update_valid <= in_header | in_payload;
      update_header <= in_header;
      update_source <= slot_source;
      update_word <= in_word;
      update_match <= in_header ? (in_match & ~closing) : '0;
      update_match_closing <= in_header & in_match_closing;
    end
  end

  // header selection
  always_comb begin
    for (int index = 0; index < CONTEXTS; index++) begin
      allowed_column[index] = allowed[index][update_source];
      has_source_column[index] = (word_count[index][update_source] != '0);
    end
  end

  assign eligible = update_match & ~closing & allowed_column;
  assign matched_open = update_match & ~closing;

  // Oldest eligible context: the lowest at or after the head, else the lowest
  // below it. Both searches run side by side to keep the loop short.
  assign eligible_late = eligible & at_or_after_head;
  assign use_late = |eligible_late;
  assign below_late = any_below(eligible_late);
  assign below_all = any_below(eligible);
  assign selected = use_late ? (eligible_late & ~below_late) : (eligible & ~below_all);
  assign up_to_selected = use_late ? ~below_late : ~below_all;
  assign passed = use_late ? (at_or_after_head & up_to_selected) : (at_or_after_head | up_to_selected);

  assign header_accepted = update_valid & update_header & (|eligible);

  // payload of the current fragment
  assign payload_closing = close & (current[update_source] == head);
  assign payload_accepted = update_valid & ~update_header & active[update_source] & ~payload_closing;
  assign payload_target = payload_accepted ? (context_mask_t'(1) << current[update_source]) : '0;

  assign target = header_accepted ? selected : payload_target;
  assign new_count = update_header ? COUNT_BITS'(1) : running_count[update_source] + 1'b1;
  assign word_last = update_word[DATA_BITS + FLAG_LAST];

  // drop causes of a header
  always_comb begin
    drop_unmatched = 1'b0;
    drop_repeat = 1'b0;
    drop_order = 1'b0;
    drop_closed_now = 1'b0;
    if (update_valid & update_header & ~header_accepted) begin
      if (matched_open != '0) begin
        drop_repeat = |(matched_open & has_source_column);
        drop_order = ~drop_repeat;
      end else if (update_match_closing | (update_match != '0)) begin
        drop_closed_now = 1'b1;
      end else begin
        drop_unmatched = 1'b1;
      end
    end
    if (update_valid & ~update_header & active[update_source] & payload_closing) begin
      drop_closed_now = 1'b1;
    end
  end

  // sources whose fragment is cut short by this close
  always_comb begin
    for (int source = 0; source < PORTS; source++) begin
      source_closing[source] = close & active[source] & (current[source] == head);
      flush[source] = close & current_valid[source] & (current[source] == head);
    end
  end

  // A close can cut up to four fragments at once. Each is counted in a later
  // cycle in which the drop strobe is otherwise idle.
  always_comb begin
    due_next = closed_due | source_closing;
    if (update_valid & ~update_header) begin
      due_next[update_source] = closed_due[update_source];
    end
    due_pick = '0;
    if (!drop_closed_now) begin
      due_pick = closed_due & ~(closed_due << 1) & ~(closed_due << 2) & ~(closed_due << 3);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_due <= '0;
      mon_drop_unmatched <= 1'b0;
      mon_drop_repeat <= 1'b0;
      mon_drop_order <= 1'b0;
      mon_drop_closed <= 1'b0;
    end else begin
      closed_due <= due_next & ~due_pick;
      mon_drop_unmatched <= drop_unmatched;
      mon_drop_repeat <= drop_repeat;
      mon_drop_order <= drop_order;
      mon_drop_closed <= drop_closed_now | (|due_pick);
    end
  end

  // per-source state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
      current_valid <= '0;
      active <= '0;
      running_count <= '0;
    end else begin
      for (int source = 0; source < PORTS; source++) begin
        if (flush[source]) begin
          current_valid[source] <= 1'b0;
        end
        if (source_closing[source]) begin
          active[source] <= 1'b0;
        end
      end
      if (header_accepted) begin
        current[update_source] <= encode(selected);
        current_valid[update_source] <= 1'b1;
        active[update_source] <= ~word_last;
        running_count[update_source] <= new_count;
      end else if (payload_accepted) begin
        active[update_source] <= ~word_last;
        running_count[update_source] <= new_count;
      end else if (update_valid & update_header) begin
        active[update_source] <= 1'b0;
      end
    end
  end

  // liveness and the order rule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= '0;
      allowed <= '0;
    end else begin
      for (int index = 0; index < CONTEXTS; index++) begin
        if (open_slot[index]) begin
          live[index] <= 1'b1;
          allowed[index] <= '1;
        end else if (closing[index]) begin
          live[index] <= 1'b0;
          allowed[index] <= '0;
        end else if (header_accepted & passed[index]) begin
          allowed[index][update_source] <= 1'b0;
        end
      end
    end
  end

  // entry fields, each context behind its own clock gate
  for (genvar index = 0; index < CONTEXTS; index++) begin : g_entry
    logic                                 entry_enable;
    logic                                 entry_clk;
    logic [EVENT_BITS-1:0]                entry_event;
    logic [TIMEOUT_BITS-1:0]              entry_stamp;
    logic [PORTS-1:0][COUNT_BITS-1:0]     entry_count;
    logic [PORTS-1:0]                     entry_last;
    logic [PORTS-1:0]                     entry_crc_error;
    logic [PORTS-1:0]                     entry_cut;

    assign entry_enable = open_slot[index] | target[index];

    evb_clock_gate u_gate (
      .clk(clk),
      .enable(entry_enable),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_event <= '0;
        entry_stamp <= '0;
        entry_count <= '0;
        entry_last <= '0;
        entry_crc_error <= '0;
        entry_cut <= '0;
      end else if (open_slot[index]) begin
        entry_event <= open_number;
        entry_stamp <= tick;
        entry_count <= '0;
        entry_last <= '0;
        entry_crc_error <= '0;
        entry_cut <= '0;
      end else if (target[index]) begin
        entry_count[update_source] <= new_count;
        entry_last[update_source] <= word_last;
        entry_crc_error[update_source] <= update_word[DATA_BITS + FLAG_CRC_ERROR];
        entry_cut[update_source] <= update_word[DATA_BITS + FLAG_CUT];
      end
    end

    assign event_number[index] = entry_event;
    assign stamp[index] = entry_stamp;
    assign word_count[index] = entry_count;
    assign last_seen[index] = entry_last;
    assign crc_error[index] = entry_crc_error;
    assign cut[index] = entry_cut;
  end

  // words to the reassembly buffer
  assign word_candidate = update_valid & (update_header | active[update_source]);
  assign word_accepted = header_accepted | payload_accepted;
  assign word_source = update_source;
  assign word = update_word;

  // head view for the emitter, two cycles behind and blanked after a close
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_stage_valid <= 1'b0;
      head_stage_live <= 1'b0;
      head_stage_last <= '0;
      head_stage_stamp <= '0;
      head_complete <= 1'b0;
      head_timed_out <= 1'b0;
    end else begin
      head_stage_valid <= ~close;
      head_stage_live <= live[head];
      head_stage_last <= last_seen[head];
      head_stage_stamp <= stamp[head];
      head_complete <= head_stage_valid & ~close & head_stage_live & (&head_stage_last);
      head_timed_out <= head_stage_valid & ~close & head_stage_live & (head_age >= timeout);
    end
  end

  assign head_age = tick - head_stage_stamp;

  assign head_event = event_number[head];
  assign head_count = word_count[head];
  assign head_last = last_seen[head];
  assign head_crc_error = crc_error[head];
  assign head_cut = cut[head];

endmodule
