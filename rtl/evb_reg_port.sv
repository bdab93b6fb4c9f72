// Register port: four-phase transfers on reg_clk, performed in the core domain
//
// The reg_clk side holds a request with its address and data, and raises a
// request level that the core synchronizes. The core copies the held fields
// and performs the access only after the request has stayed high for
// CONFIRM_CYCLES, so a copy taken while reg_rst_n cleared the fields is never
// used. Its acknowledge level returns through a synchronizer, and the read
// data captured with it is kept only if the acknowledge stays high for
// CHECK_CYCLES more, because a core reset may have cleared it under us.
module evb_reg_port import evb_pkg::*; (
  // register clock side
  input  logic                          reg_clk,
  input  logic                          reg_rst_n,
  input  logic                          reg_req,
  input  logic                          reg_write,
  input  logic [11:0]                   reg_addr,
  input  logic [31:0]                   reg_wdata,
  output logic                          reg_ack,
  output logic [31:0]                   reg_rdata,

  // core side
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  output logic                          access_valid,
  output logic                          access_write,
  output logic [11:0]                   access_addr,
  output logic [31:0]                   access_wdata,
  input  logic [31:0]                   monitor_read_data,

  // status and control
  input  logic [PORTS-1:0]              tx_stall,
  input  logic                          trg_busy,
  input  logic                          bist_en,
  input  logic                          bist_done,
  input  logic                          bist_fail,
  input  logic [PORTS*SLICE_MACROS:0]   bist_fail_bits,
  output logic [TIMEOUT_BITS-1:0]       cfg_timeout,
  output logic [PORTS-1:0][2:0]         cfg_inject
);

  localparam int CONFIRM_CYCLES = 3;
  localparam int CHECK_CYCLES = 3;
  localparam logic [31:0] BLOCK_ID = 32'h45564231;
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CONFIG_ADDR = 12'h001;
  localparam logic [11:0] STATUS_ADDR = 12'h002;
  localparam logic [11:0] TIMEOUT_ADDR = 12'h003;
  localparam logic [11:0] INJECT_ADDR = 12'h004;
  localparam logic [11:0] BIST_RESULT_ADDR = 12'h005;

  typedef enum logic [1:0] {
    REG_IDLE,
    REG_WAIT,
    REG_CHECK,
    REG_DONE
  } reg_state_t;

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_CONFIRM,
    CORE_ACCESS,
    CORE_READ,
    CORE_ACK
  } core_state_t;

  reg_state_t                 reg_state;
  logic                       request;
  logic                       hold_write;
  logic [11:0]                hold_addr;
  logic [31:0]                hold_wdata;
  logic [31:0]                read_capture;
  logic [1:0]                 check_count;
  logic                       ack_seen;

  core_state_t                core_state;
  logic                       request_seen;
  logic [1:0]                 confirm_count;
  logic                       ack;
  logic [31:0]                core_read_data;
  logic                       write_strobe;
  logic [31:0]                own_read;

  // reg_clk side: request, hold, acknowledge
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_state <= REG_IDLE;
      request <= 1'b0;
      hold_write <= 1'b0;
      hold_addr <= '0;
      hold_wdata <= '0;
      read_capture <= '0;
      check_count <= '0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (reg_state)
        REG_IDLE: begin
          if (reg_req && !ack_seen) begin
            request <= 1'b1;
            hold_write <= reg_write;
            hold_addr <= reg_addr;
            hold_wdata <= reg_wdata;
            reg_state <= REG_WAIT;
          end
        end
        REG_WAIT: begin
          if (ack_seen) begin
            read_capture <= core_read_data;
            check_count <= '0;
            reg_state <= REG_CHECK;
          end
        end
        REG_CHECK: begin
          // the acknowledge falls here only after a core reset, and the core then repeats the access
          if (!ack_seen) begin
            reg_state <= REG_WAIT;
          end else if (check_count == 2'(CHECK_CYCLES - 1)) begin
            request <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= read_capture;
            reg_state <= REG_DONE;
          end else begin
            check_count <= check_count + 1'b1;
          end
        end
        default: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            reg_rdata <= '0;
            reg_state <= REG_IDLE;
          end
        end
      endcase
    end
  end

  evb_sync u_ack_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(ack),
    .q(ack_seen)
  );

  evb_sync u_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(request),
    .q(request_seen)
  );

  // core side: copy, confirm, access, answer
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      confirm_count <= '0;
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
      core_read_data <= '0;
      ack <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_seen) begin
            access_write <= hold_write;
            access_addr <= hold_addr;
            access_wdata <= hold_wdata;
            confirm_count <= '0;
            core_state <= CORE_CONFIRM;
          end
        end
        CORE_CONFIRM: begin
          if (!request_seen) begin
            core_state <= CORE_IDLE;
          end else if (confirm_count == 2'(CONFIRM_CYCLES - 1)) begin
            access_valid <= 1'b1;
            core_state <= CORE_ACCESS;
          end else begin
            confirm_count <= confirm_count + 1'b1;
          end
        end
        CORE_ACCESS: begin
          core_state <= CORE_READ;
        end
        CORE_READ: begin
          core_read_data <= access_write ? '0 : (own_read | monitor_read_data);
          if (request_seen) begin
            ack <= 1'b1;
            core_state <= CORE_ACK;
          end else begin
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          if (!request_seen) begin
            ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  assign write_strobe = access_valid & access_write;

  // TIMEOUT and INJECT
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_timeout <= TIMEOUT_RESET;
      cfg_inject <= '0;
    end else begin
      if (write_strobe && access_addr == TIMEOUT_ADDR) begin
        cfg_timeout <= access_wdata[TIMEOUT_BITS-1:0];
      end
      for (int s = 0; s < PORTS; s++) begin
        if (write_strobe && access_addr == INJECT_ADDR && access_wdata[5:4] == 2'(s)) begin
          cfg_inject[s] <= access_wdata[2:0];
        end else begin
          cfg_inject[s] <= '0;
        end
      end
    end
  end

  // read sample of this module's registers in the access cycle
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      own_read <= '0;
    end else if (access_valid) begin
      case (access_addr)
        ID_ADDR: own_read <= BLOCK_ID;
        CONFIG_ADDR: own_read <= 32'(CONTEXTS);
        STATUS_ADDR: own_read <= {24'b0, tx_stall, trg_busy, bist_fail, bist_done, bist_en};
        TIMEOUT_ADDR: own_read <= 32'(cfg_timeout);
        BIST_RESULT_ADDR: own_read <= {bist_done, 6'b0, bist_fail_bits};
        default: own_read <= '0;
      endcase
    end
  end

endmodule
