// Europa-EVB shared constants and word codes
package evb_pkg;

  // sizing parameter, allowed range 8 to 48
  localparam int CONTEXTS = 8;
  localparam int CTX_BITS = $clog2(CONTEXTS);
  localparam int CTX_COUNT_BITS = 6;

  // words
  localparam int DATA_BITS = 64;
  localparam int FLAG_BITS = 8;
  localparam int WORD_BITS = DATA_BITS + FLAG_BITS;
  localparam int CHECK_BITS = 8;
  localparam int EVENT_BITS = 24;
  localparam int LENGTH_BITS = 12;

  // queues and fragments
  localparam int PORTS = 4;
  localparam int QUEUE_WORDS = 128;
  localparam int CREDIT_BITS = 8;
  localparam int CUT_WORDS = 96;

  // slots
  localparam int SLOT_CYCLES = 32;
  localparam int SLOT_WORDS = 31;
  localparam int SLOT_LEAD = 12;

  // timeout, in ticks of TIMEOUT_TICK cycles
  localparam int TIMEOUT_TICK = 64;
  localparam int TIMEOUT_BITS = 16;
  localparam logic [TIMEOUT_BITS-1:0] TIMEOUT_RESET = 16'd512;

  // trg_busy while a destination has this many free contexts or fewer
  localparam int BUSY_RESERVE = 2;

  // word kinds in flags[2:0]
  localparam logic [2:0] KIND_IDLE = 3'd0;
  localparam logic [2:0] KIND_SLOT_HEADER = 3'd1;
  localparam logic [2:0] KIND_FRAGMENT_HEADER = 3'd2;
  localparam logic [2:0] KIND_PAYLOAD = 3'd3;
  localparam logic [2:0] KIND_EVENT_HEADER = 3'd4;
  localparam logic [2:0] KIND_EVENT_TRAILER = 3'd5;

  // status bits in flags
  localparam int FLAG_LAST = 3;
  localparam int FLAG_CRC_ERROR = 4;
  localparam int FLAG_CUT = 5;
  localparam int FLAG_ECC_ERROR = 6;

  // link flag: the word is a fragment header
  localparam int RX_FLAG_START = 0;

  // monitor strobes, bits of mon_events
  localparam int MON_FRAGMENT = 0;
  localparam int MON_WORD = 1;
  localparam int MON_CRC_ERROR = 2;
  localparam int MON_CUT = 3;
  localparam int MON_FRAMING = 4;
  localparam int MON_CTX_LOST = 5;
  localparam int MON_DROP_UNMATCHED = 6;
  localparam int MON_DROP_REPEAT = 7;
  localparam int MON_DROP_ORDER = 8;
  localparam int MON_DROP_CLOSED = 9;
  localparam int MON_TIMEOUT = 10;
  localparam int MON_EVENT = 11;
  localparam int MON_TX_STALL = 12;
  localparam int MON_RX_STALL = 13;
  localparam int MON_ECC_CORRECTED = 14;  // 4 bits: ingress even, odd, reassembly even, odd
  localparam int MON_ECC_FAILED = 18;     // 4 bits, same order
  localparam int MON_HEADER_MISMATCH = 22;
  localparam int MON_BITS = 23;

  // BIST fail bits of a slice, one per macro
  localparam int BIST_INGRESS_EVEN = 0;
  localparam int BIST_INGRESS_ODD = 1;
  localparam int BIST_INGRESS_CHECK = 2;
  localparam int BIST_REASSEMBLY_EVEN = 3;
  localparam int BIST_REASSEMBLY_ODD = 4;
  localparam int BIST_REASSEMBLY_CHECK = 5;
  localparam int SLICE_MACROS = 6;

endpackage
