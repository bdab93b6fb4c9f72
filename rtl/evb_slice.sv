// Port slice: one link source and one serializer destination of the event builder
module evb_slice
  import evb_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst_n,

  input  logic [DATA_BITS-1:0]      rx_data,
  input  logic [FLAG_BITS-1:0]      rx_flags,
  input  logic                      rx_valid,
  output logic                      rx_ready,

  output logic [DATA_BITS-1:0]      tx_data,
  output logic [FLAG_BITS-1:0]      tx_flags,
  output logic                      tx_valid,
  input  logic                      tx_ready,

  output logic [WORD_BITS-1:0]      shf_out_word,
  input  logic [WORD_BITS-1:0]      shf_in_word,
  input  logic                      slot_sync,
  input  logic [1:0]                slot_dest,
  output logic [PORTS*CREDIT_BITS-1:0] credit_out,
  input  logic [PORTS*CREDIT_BITS-1:0] credit_in,

  input  logic                      ctx_open_valid,
  input  logic [EVENT_BITS-1:0]     ctx_open_event,
  output logic [CTX_COUNT_BITS-1:0] ctx_free_count,

  output logic                      trq_valid,
  output logic [7:0]                trq_index,
  input  logic                      trs_valid,
  input  logic [47:0]               trs_record,

  output logic [MON_BITS-1:0]       mon_events,

  input  logic [1:0]                cfg_source,
  input  logic [TIMEOUT_BITS-1:0]   cfg_timeout,
  input  logic                      cfg_age_hold,
  input  logic [2:0]                cfg_inject,
  output logic                      sts_tx_stall,

  input  logic                      bist_en,
  input  logic                      bist_men,
  input  logic                      bist_wen,
  input  logic                      bist_ren,
  input  logic [7:0]                bist_addr,
  input  logic [1:0]                bist_data,
  output logic [SLICE_MACROS-1:0]   bist_fail,

  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [3:0]                scan_in,
  output logic [3:0]                scan_out
);

  localparam int COUNT_BITS = $clog2(QUEUE_WORDS) + 1;

  // boundary registers for the configuration
  logic [1:0]                       source;
  logic [TIMEOUT_BITS-1:0]          timeout;
  logic                             age_hold;
  logic [2:0]                       inject;
  logic                             ports_closed;

  // ingress
  logic                             parsed_valid;
  logic [WORD_BITS-1:0]             parsed_word;
  logic [1:0]                       parsed_dest;
  logic                             parsed_ready;
  logic                             mon_fragment;
  logic                             mon_word;
  logic                             mon_crc_error;
  logic                             mon_cut;
  logic                             mon_framing;
  logic                             mon_rx_stall;
  logic [PORTS*CREDIT_BITS-1:0]     queue_words;
  logic                             slot_fetch_valid;
  logic [1:0]                       slot_fetch_queue;
  logic                             slot_word_valid;
  logic [WORD_BITS-1:0]             slot_word;
  logic [1:0]                       ingress_ecc_corrected;
  logic [1:0]                       ingress_ecc_failed;

  // contexts and reassembly
  logic                             word_candidate;
  logic                             word_accepted;
  logic [1:0]                       word_source;
  logic [WORD_BITS-1:0]             accepted_word;
  logic [PORTS-1:0]                 flush;
  logic                             close;
  logic                             head_complete;
  logic                             head_timed_out;
  logic [EVENT_BITS-1:0]            head_event;
  logic [PORTS-1:0][COUNT_BITS-1:0] head_count;
  logic [PORTS-1:0]                 head_last;
  logic [PORTS-1:0]                 head_crc_error;
  logic [PORTS-1:0]                 head_cut;
  logic                             command_valid;
  logic [1:0]                       command_source;
  logic [COUNT_BITS-1:0]            command_count;
  logic                             command_ready;
  logic                             fetch_valid;
  logic [WORD_BITS-1:0]             fetch_word;
  logic                             fetch_ready;
  logic [1:0]                       reassembly_ecc_corrected;
  logic [1:0]                       reassembly_ecc_failed;
  logic                             mon_ctx_lost;
  logic                             mon_drop_unmatched;
  logic                             mon_drop_repeat;
  logic                             mon_drop_order;
  logic                             mon_drop_closed;
  logic                             mon_timeout;
  logic                             mon_event;
  logic                             mon_header_mismatch;
  logic                             tx_stall;

  // BIST
  logic                             macro_bist_en;
  logic                             macro_bist_men;
  logic                             macro_bist_wen;
  logic                             macro_bist_ren;
  logic [7:0]                       macro_bist_addr;
  logic [1:0]                       macro_bist_data;
  logic [63:0]                      ingress_dout_even;
  logic [63:0]                      ingress_dout_odd;
  logic [31:0]                      ingress_dout_check;
  logic [63:0]                      reassembly_dout_even;
  logic [63:0]                      reassembly_dout_odd;
  logic [31:0]                      reassembly_dout_check;

  // The ports stay closed from reset until the BIST request has been seen
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      source <= '0;
      timeout <= TIMEOUT_RESET;
      age_hold <= 1'b0;
      inject <= '0;
      ports_closed <= 1'b1;
    end else begin
      source <= cfg_source;
      timeout <= cfg_timeout;
      age_hold <= cfg_age_hold;
      inject <= cfg_inject;
      ports_closed <= bist_en;
    end
  end

  // source side
  evb_ingress_parser u_parser (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .ports_closed(ports_closed),
    .rx_data(rx_data),
    .rx_flags(rx_flags),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .word_valid(parsed_valid),
    .word(parsed_word),
    .word_dest(parsed_dest),
    .word_ready(parsed_ready),
    .mon_fragment(mon_fragment),
    .mon_word(mon_word),
    .mon_crc_error(mon_crc_error),
    .mon_cut(mon_cut),
    .mon_framing(mon_framing),
    .mon_rx_stall(mon_rx_stall)
  );

  evb_ingress_buffer u_ingress (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .word_valid(parsed_valid),
    .word(parsed_word),
    .word_dest(parsed_dest),
    .word_ready(parsed_ready),
    .inject_single(inject[0] & ~inject[2]),
    .inject_double(inject[1] & ~inject[2]),
    .queue_words(queue_words),
    .fetch_valid(slot_fetch_valid),
    .fetch_queue(slot_fetch_queue),
    .fetch_word_valid(slot_word_valid),
    .fetch_word(slot_word),
    .mon_ecc_corrected(ingress_ecc_corrected),
    .mon_ecc_failed(ingress_ecc_failed),
    .bist_en(macro_bist_en),
    .bist_men(macro_bist_men),
    .bist_wen(macro_bist_wen),
    .bist_ren(macro_bist_ren),
    .bist_addr(macro_bist_addr),
    .bist_data(macro_bist_data),
    .bist_dout_even(ingress_dout_even),
    .bist_dout_odd(ingress_dout_odd),
    .bist_dout_check(ingress_dout_check)
  );

  evb_slot_tx u_slot_tx (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .cfg_source(source),
    .slot_sync(slot_sync),
    .slot_dest(slot_dest),
    .credit_in(credit_in),
    .queue_words(queue_words),
    .fetch_valid(slot_fetch_valid),
    .fetch_queue(slot_fetch_queue),
    .fetch_word_valid(slot_word_valid),
    .fetch_word(slot_word),
    .shf_out_word(shf_out_word)
  );

  // destination side
  evb_context_table u_contexts (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ports_closed(ports_closed),
    .open_valid(ctx_open_valid),
    .open_event(ctx_open_event),
    .free_count(ctx_free_count),
    .age_hold(age_hold),
    .timeout(timeout),
    .shifter_word(shf_in_word),
    .word_candidate(word_candidate),
    .word_accepted(word_accepted),
    .word_source(word_source),
    .word(accepted_word),
    .flush(flush),
    .close(close),
    .head_complete(head_complete),
    .head_timed_out(head_timed_out),
    .head_event(head_event),
    .head_count(head_count),
    .head_last(head_last),
    .head_crc_error(head_crc_error),
    .head_cut(head_cut),
    .mon_ctx_lost(mon_ctx_lost),
    .mon_drop_unmatched(mon_drop_unmatched),
    .mon_drop_repeat(mon_drop_repeat),
    .mon_drop_order(mon_drop_order),
    .mon_drop_closed(mon_drop_closed)
  );

  evb_reassembly_buffer u_reassembly (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .word_candidate(word_candidate),
    .word_accepted(word_accepted),
    .word_source(word_source),
    .word(accepted_word),
    .flush(flush),
    .credit_out(credit_out),
    .command_valid(command_valid),
    .command_source(command_source),
    .command_count(command_count),
    .command_ready(command_ready),
    .fetch_valid(fetch_valid),
    .fetch_word(fetch_word),
    .fetch_ready(fetch_ready),
    .inject_single(inject[0] & inject[2]),
    .inject_double(inject[1] & inject[2]),
    .mon_ecc_corrected(reassembly_ecc_corrected),
    .mon_ecc_failed(reassembly_ecc_failed),
    .bist_en(macro_bist_en),
    .bist_men(macro_bist_men),
    .bist_wen(macro_bist_wen),
    .bist_ren(macro_bist_ren),
    .bist_addr(macro_bist_addr),
    .bist_data(macro_bist_data),
    .bist_dout_even(reassembly_dout_even),
    .bist_dout_odd(reassembly_dout_odd),
    .bist_dout_check(reassembly_dout_check)
  );

  evb_emitter u_emitter (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .ports_closed(ports_closed),
    .close(close),
    .head_complete(head_complete),
    .head_timed_out(head_timed_out),
    .head_event(head_event),
    .head_count(head_count),
    .head_last(head_last),
    .head_crc_error(head_crc_error),
    .head_cut(head_cut),
    .trq_valid(trq_valid),
    .trq_index(trq_index),
    .trs_valid(trs_valid),
    .trs_record(trs_record),
    .command_valid(command_valid),
    .command_source(command_source),
    .command_count(command_count),
    .command_ready(command_ready),
    .fetch_valid(fetch_valid),
    .fetch_word(fetch_word),
    .fetch_ready(fetch_ready),
    .tx_data(tx_data),
    .tx_flags(tx_flags),
    .tx_valid(tx_valid),
    .tx_ready(tx_ready),
    .tx_stall(tx_stall),
    .mon_timeout(mon_timeout),
    .mon_event(mon_event),
    .mon_header_mismatch(mon_header_mismatch)
  );

  assign sts_tx_stall = tx_stall;

  // memory BIST
  evb_bist_collar u_collar (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .macro_bist_en(macro_bist_en),
    .macro_bist_men(macro_bist_men),
    .macro_bist_wen(macro_bist_wen),
    .macro_bist_ren(macro_bist_ren),
    .macro_bist_addr(macro_bist_addr),
    .macro_bist_data(macro_bist_data),
    .ingress_dout_even(ingress_dout_even),
    .ingress_dout_odd(ingress_dout_odd),
    .ingress_dout_check(ingress_dout_check),
    .reassembly_dout_even(reassembly_dout_even),
    .reassembly_dout_odd(reassembly_dout_odd),
    .reassembly_dout_check(reassembly_dout_check),
    .bist_fail(bist_fail)
  );

  // counter strobes
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mon_events <= '0;
    end else begin
      mon_events[MON_FRAGMENT] <= mon_fragment;
      mon_events[MON_WORD] <= mon_word;
      mon_events[MON_CRC_ERROR] <= mon_crc_error;
      mon_events[MON_CUT] <= mon_cut;
      mon_events[MON_FRAMING] <= mon_framing;
      mon_events[MON_CTX_LOST] <= mon_ctx_lost;
      mon_events[MON_DROP_UNMATCHED] <= mon_drop_unmatched;
      mon_events[MON_DROP_REPEAT] <= mon_drop_repeat;
      mon_events[MON_DROP_ORDER] <= mon_drop_order;
      mon_events[MON_DROP_CLOSED] <= mon_drop_closed;
      mon_events[MON_TIMEOUT] <= mon_timeout;
      mon_events[MON_EVENT] <= mon_event;
      mon_events[MON_TX_STALL] <= tx_stall;
      mon_events[MON_RX_STALL] <= mon_rx_stall;
      mon_events[MON_ECC_CORRECTED +: 4] <= {reassembly_ecc_corrected, ingress_ecc_corrected};
      mon_events[MON_ECC_FAILED +: 4] <= {reassembly_ecc_failed, ingress_ecc_failed};
      mon_events[MON_HEADER_MISMATCH] <= mon_header_mismatch;
    end
  end

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
