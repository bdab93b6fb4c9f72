// Europa-EVB event builder: four port slices and the hub between them
module evb_top import evb_pkg::*; (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // ingress, west edge
  input  logic [63:0] rx0_data,
  input  logic [7:0]  rx0_flags,
  input  logic        rx0_valid,
  output logic        rx0_ready,
  input  logic [63:0] rx1_data,
  input  logic [7:0]  rx1_flags,
  input  logic        rx1_valid,
  output logic        rx1_ready,
  input  logic [63:0] rx2_data,
  input  logic [7:0]  rx2_flags,
  input  logic        rx2_valid,
  output logic        rx2_ready,
  input  logic [63:0] rx3_data,
  input  logic [7:0]  rx3_flags,
  input  logic        rx3_valid,
  output logic        rx3_ready,

  // egress, east edge
  output logic [63:0] tx0_data,
  output logic [7:0]  tx0_flags,
  output logic        tx0_valid,
  input  logic        tx0_ready,
  output logic [63:0] tx1_data,
  output logic [7:0]  tx1_flags,
  output logic        tx1_valid,
  input  logic        tx1_ready,
  output logic [63:0] tx2_data,
  output logic [7:0]  tx2_flags,
  output logic        tx2_valid,
  input  logic        tx2_ready,
  output logic [63:0] tx3_data,
  output logic [7:0]  tx3_flags,
  output logic        tx3_valid,
  input  logic        tx3_ready,

  // trigger accepts, south edge
  input  logic        trg_valid,
  input  logic [23:0] trg_event,
  input  logic [11:0] trg_bcid,
  input  logic [7:0]  trg_type,
  output logic        trg_busy,

  // register port, north edge
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        bist_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,
  output logic        bist_done,
  output logic        bist_fail
);

  logic                                    core_reset_n;
  logic                                    reg_reset_n;

  logic [PORTS-1:0][WORD_BITS-1:0]         shf_out_word;
  logic [PORTS-1:0][WORD_BITS-1:0]         shf_in_word;
  logic                                    slot_sync;
  logic [PORTS-1:0][1:0]                   slot_dest;
  logic [PORTS-1:0][1:0]                   shift_source;
  logic [PORTS-1:0][PORTS*CREDIT_BITS-1:0] credit_out;
  logic [PORTS-1:0][PORTS*CREDIT_BITS-1:0] credit_in;

  logic                                    accept;
  logic [PORTS-1:0]                        ctx_open_valid;
  logic [PORTS-1:0][EVENT_BITS-1:0]        ctx_open_event;
  logic [PORTS-1:0][CTX_COUNT_BITS-1:0]    ctx_free_count;
  logic [PORTS-1:0][CTX_COUNT_BITS-1:0]    free_count;
  logic [PORTS-1:0]                        trq_valid;
  logic [PORTS-1:0][7:0]                   trq_index;
  logic [PORTS-1:0]                        trs_valid;
  logic [47:0]                             record;

  logic [PORTS-1:0][MON_BITS-1:0]          mon_events;
  logic [PORTS-1:0]                        sts_tx_stall;
  logic [PORTS-1:0]                        tx_stall;
  logic                                    cfg_age_hold;
  logic [TIMEOUT_BITS-1:0]                 cfg_timeout;
  logic [PORTS-1:0][2:0]                   cfg_inject;

  logic                                    access_valid;
  logic                                    access_write;
  logic [11:0]                             access_addr;
  logic [31:0]                             access_wdata;
  logic [31:0]                             monitor_read_data;

  logic                                    bist_en;
  logic                                    bist_men;
  logic                                    bist_wen;
  logic                                    bist_ren;
  logic [7:0]                              bist_addr;
  logic [1:0]                              bist_data;
  logic [PORTS-1:0][SLICE_MACROS-1:0]      slice_fail;
  logic [PORTS*SLICE_MACROS:0]             bist_fail_bits;

  logic [PORTS-1:0][3:0]                   slice_scan_out;

  // resets, each released in its own clock domain
  evb_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  evb_reset_sync u_reg_reset (
    .clk(reg_clk),
    .rst_n_in(reg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(reg_reset_n)
  );

  // port slices
  evb_slice u_slice0 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .rx_data(rx0_data),
    .rx_flags(rx0_flags),
    .rx_valid(rx0_valid),
    .rx_ready(rx0_ready),
    .tx_data(tx0_data),
    .tx_flags(tx0_flags),
    .tx_valid(tx0_valid),
    .tx_ready(tx0_ready),
    .shf_out_word(shf_out_word[0]),
    .shf_in_word(shf_in_word[0]),
    .slot_sync(slot_sync),
    .slot_dest(slot_dest[0]),
    .credit_out(credit_out[0]),
    .credit_in(credit_in[0]),
    .ctx_open_valid(ctx_open_valid[0]),
    .ctx_open_event(ctx_open_event[0]),
    .ctx_free_count(ctx_free_count[0]),
    .trq_valid(trq_valid[0]),
    .trq_index(trq_index[0]),
    .trs_valid(trs_valid[0]),
    .trs_record(record),
    .mon_events(mon_events[0]),
    .cfg_source(2'd0),
    .cfg_timeout(cfg_timeout),
    .cfg_age_hold(cfg_age_hold),
    .cfg_inject(cfg_inject[0]),
    .sts_tx_stall(sts_tx_stall[0]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(slice_fail[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(slice_scan_out[0])
  );

  evb_slice u_slice1 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .rx_data(rx1_data),
    .rx_flags(rx1_flags),
    .rx_valid(rx1_valid),
    .rx_ready(rx1_ready),
    .tx_data(tx1_data),
    .tx_flags(tx1_flags),
    .tx_valid(tx1_valid),
    .tx_ready(tx1_ready),
    .shf_out_word(shf_out_word[1]),
    .shf_in_word(shf_in_word[1]),
    .slot_sync(slot_sync),
    .slot_dest(slot_dest[1]),
    .credit_out(credit_out[1]),
    .credit_in(credit_in[1]),
    .ctx_open_valid(ctx_open_valid[1]),
    .ctx_open_event(ctx_open_event[1]),
    .ctx_free_count(ctx_free_count[1]),
    .trq_valid(trq_valid[1]),
    .trq_index(trq_index[1]),
    .trs_valid(trs_valid[1]),
    .trs_record(record),
    .mon_events(mon_events[1]),
    .cfg_source(2'd1),
    .cfg_timeout(cfg_timeout),
    .cfg_age_hold(cfg_age_hold),
    .cfg_inject(cfg_inject[1]),
    .sts_tx_stall(sts_tx_stall[1]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(slice_fail[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(slice_scan_out[1])
  );

  evb_slice u_slice2 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .rx_data(rx2_data),
    .rx_flags(rx2_flags),
    .rx_valid(rx2_valid),
    .rx_ready(rx2_ready),
    .tx_data(tx2_data),
    .tx_flags(tx2_flags),
    .tx_valid(tx2_valid),
    .tx_ready(tx2_ready),
    .shf_out_word(shf_out_word[2]),
    .shf_in_word(shf_in_word[2]),
    .slot_sync(slot_sync),
    .slot_dest(slot_dest[2]),
    .credit_out(credit_out[2]),
    .credit_in(credit_in[2]),
    .ctx_open_valid(ctx_open_valid[2]),
    .ctx_open_event(ctx_open_event[2]),
    .ctx_free_count(ctx_free_count[2]),
    .trq_valid(trq_valid[2]),
    .trq_index(trq_index[2]),
    .trs_valid(trs_valid[2]),
    .trs_record(record),
    .mon_events(mon_events[2]),
    .cfg_source(2'd2),
    .cfg_timeout(cfg_timeout),
    .cfg_age_hold(cfg_age_hold),
    .cfg_inject(cfg_inject[2]),
    .sts_tx_stall(sts_tx_stall[2]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(slice_fail[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(slice_scan_out[2])
  );

  evb_slice u_slice3 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .rx_data(rx3_data),
    .rx_flags(rx3_flags),
    .rx_valid(rx3_valid),
    .rx_ready(rx3_ready),
    .tx_data(tx3_data),
    .tx_flags(tx3_flags),
    .tx_valid(tx3_valid),
    .tx_ready(tx3_ready),
    .shf_out_word(shf_out_word[3]),
    .shf_in_word(shf_in_word[3]),
    .slot_sync(slot_sync),
    .slot_dest(slot_dest[3]),
    .credit_out(credit_out[3]),
    .credit_in(credit_in[3]),
    .ctx_open_valid(ctx_open_valid[3]),
    .ctx_open_event(ctx_open_event[3]),
    .ctx_free_count(ctx_free_count[3]),
    .trq_valid(trq_valid[3]),
    .trq_index(trq_index[3]),
    .trs_valid(trs_valid[3]),
    .trs_record(record),
    .mon_events(mon_events[3]),
    .cfg_source(2'd3),
    .cfg_timeout(cfg_timeout),
    .cfg_age_hold(cfg_age_hold),
    .cfg_inject(cfg_inject[3]),
    .sts_tx_stall(sts_tx_stall[3]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(slice_fail[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(slice_scan_out[3])
  );

  // The hub's own chains, 16 to 19, are stitched after placement with the rest.
  assign scan_out = {4'b0, slice_scan_out};

  // hub
  evb_slot_seq u_slot_seq (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .slot_sync(slot_sync),
    .slot_dest(slot_dest),
    .shift_source(shift_source)
  );

  evb_shifter u_shifter (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .source_word(shf_out_word),
    .shift_source(shift_source),
    .destination_word(shf_in_word),
    .credit_out(credit_out),
    .credit_in(credit_in)
  );

  evb_trigger_record u_trigger_record (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .bist_en(bist_en),
    .trg_valid(trg_valid),
    .trg_event(trg_event),
    .trg_bcid(trg_bcid),
    .trg_type(trg_type),
    .trg_busy(trg_busy),
    .accept(accept),
    .ctx_open_valid(ctx_open_valid),
    .ctx_open_event(ctx_open_event),
    .ctx_free_count(ctx_free_count),
    .free_count(free_count),
    .trq_valid(trq_valid),
    .trq_index(trq_index),
    .trs_valid(trs_valid),
    .record(record),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data)
  );

  evb_monitor u_monitor (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .mon_events(mon_events),
    .sts_tx_stall(sts_tx_stall),
    .free_count(free_count),
    .accept(accept),
    .tx_stall(tx_stall),
    .cfg_age_hold(cfg_age_hold),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .read_data(monitor_read_data)
  );

  evb_reg_port u_reg_port (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_reset_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .monitor_read_data(monitor_read_data),
    .tx_stall(tx_stall),
    .trg_busy(trg_busy),
    .bist_en(bist_en),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_bits(bist_fail_bits),
    .cfg_timeout(cfg_timeout),
    .cfg_inject(cfg_inject)
  );

  evb_bist_ctrl u_bist_ctrl (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .bist_mode(bist_mode),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .slice_fail(slice_fail),
    .record(record),
    .fail_bits(bist_fail_bits),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

endmodule
