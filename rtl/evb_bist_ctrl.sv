// Memory BIST controller for all 25 macros
//
// bist_mode is sampled only while the core is in reset, and the sampled bit
// selects every macro's BIST port. Four cycles after the release we run March
// C- with a solid and then a checkerboard background, broadcasting one command
// a cycle; the slices' collars and our own collar for the trigger record
// compare the reads. A drain period lets the last compares land before
// bist_done rises.
module evb_bist_ctrl import evb_pkg::*; (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 bist_mode,
  output logic                                 bist_en,
  output logic                                 bist_men,
  output logic                                 bist_wen,
  output logic                                 bist_ren,
  output logic [7:0]                           bist_addr,
  output logic [1:0]                           bist_data,
  input  logic [PORTS-1:0][SLICE_MACROS-1:0]   slice_fail,
  input  logic [47:0]                          record,
  output logic [PORTS*SLICE_MACROS:0]          fail_bits,
  output logic                                 bist_done,
  output logic                                 bist_fail
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam int DRAIN_CYCLES = 16;
  localparam int DRAIN_BITS = $clog2(DRAIN_CYCLES);

  typedef enum logic [1:0] {
    START,
    RUN,
    DRAIN,
    DONE
  } state_t;

  logic [1:0]                    mode_delay;
  state_t                        state;
  logic [1:0]                    start_count;
  logic                          checkerboard;
  logic [2:0]                    element;
  logic [7:0]                    address;
  logic                          second_access;
  logic [DRAIN_BITS-1:0]         drain_count;

  logic                          element_reads;
  logic                          element_writes;
  logic                          element_down;
  logic                          read_value;
  logic                          write_value;
  logic                          issue_read;
  logic                          command_value;
  logic [1:0]                    pattern;
  logic                          last_address;
  logic                          step_address;

  logic                          expect_read_1;
  logic [1:0]                    expect_data_1;
  logic                          expect_read_2;
  logic [1:0]                    expect_data_2;
  logic                          record_fail;
  logic [PORTS-1:0][SLICE_MACROS-1:0] slice_fail_seen;

  // bist_mode is delayed by two edges to match the reset synchronizer, so the
  // last sample is the pin's value at the last edge before core_rst_n rose.
  // These flops have no reset because they must sample while the core is
  // held. The macros allow no access next to a change of A_BIST_EN, and
  // nothing accesses them in reset.
  always_ff @(posedge clk) begin
    mode_delay <= {mode_delay[0], bist_mode};
    if (!rst_n) begin
      bist_en <= mode_delay[1];
    end
  end

  // March C- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign element_reads = (element != 3'd0);
  assign element_writes = (element != LAST_ELEMENT);
  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);

  assign issue_read = element_reads & ~second_access;
  assign command_value = issue_read ? read_value : write_value;
  assign last_address = element_down ? (address == 8'd0) : (address == 8'hFF);
  assign step_address = ~issue_read | ~element_writes;

  // The checkerboard alternates along rows and columns: bit i of row a holds
  // the March value XOR (i + a) mod 2.
  assign pattern[0] = command_value ^ (checkerboard & address[0]);
  assign pattern[1] = command_value ^ (checkerboard & ~address[0]);

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= START;
      start_count <= '0;
      checkerboard <= 1'b0;
      element <= '0;
      address <= '0;
      second_access <= 1'b0;
      drain_count <= '0;
    end else begin
      case (state)
        START: begin
          if (bist_en) begin
            start_count <= start_count + 1'b1;
            if (start_count == 2'd2) begin
              state <= RUN;
            end
          end
        end
        RUN: begin
          second_access <= issue_read & element_writes;
          if (step_address) begin
            if (!last_address) begin
              address <= element_down ? address - 1'b1 : address + 1'b1;
            end else if (element != LAST_ELEMENT) begin
              element <= element + 1'b1;
              address <= (element == 3'd2 || element == 3'd3) ? 8'hFF : 8'h00;
            end else if (!checkerboard) begin
              checkerboard <= 1'b1;
              element <= '0;
              address <= '0;
            end else begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 1'b1;
          if (drain_count == DRAIN_BITS'(DRAIN_CYCLES - 1)) begin
            state <= DONE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // command broadcast to the slices and the trigger record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_data <= '0;
    end else begin
      bist_men <= (state == RUN);
      bist_wen <= (state == RUN) & ~issue_read;
      bist_ren <= (state == RUN) & issue_read;
      bist_addr <= address;
      bist_data <= pattern;
    end
  end

  // collar of the trigger record: command, macro output, record register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_read_1 <= 1'b0;
      expect_data_1 <= '0;
      expect_read_2 <= 1'b0;
      expect_data_2 <= '0;
      record_fail <= 1'b0;
    end else begin
      expect_read_1 <= bist_men & bist_ren;
      expect_data_1 <= bist_data;
      expect_read_2 <= expect_read_1;
      expect_data_2 <= expect_data_1;
      if (expect_read_2 && record != {24{expect_data_2}}) begin
        record_fail <= 1'b1;
      end
    end
  end

  // results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_fail_seen <= '0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      slice_fail_seen <= slice_fail;
      bist_done <= (state == DONE);
      bist_fail <= (state == DONE) & (record_fail | (|slice_fail_seen));
    end
  end

  assign fail_bits = {record_fail, slice_fail_seen};

endmodule
