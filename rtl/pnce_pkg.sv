// Sizes, formats and register map of the phase-noise and channel estimator.
package pnce_pkg;

  // SIZE
  localparam int LANES = 2;                  // complex multiply lanes, 2 to 4
  localparam int TONES = 256;
  localparam int TONE_BITS = 8;
  localparam int WRITEBACK_LATENCY = 22;     // tone-bank read of Y_k to channel-bank write of H_k
  localparam int RECIP_LATENCY = 6;          // pnce_recip in_valid to out_valid
  localparam int SOLVER_PRODUCT_LATENCY = 4; // lane 0 sol_valid to sol_res
  localparam int COPIES = 4;                 // copies of each broadcast register

  // FORMATS
  localparam int WORD = 16;                  // operands
  localparam int ACC = 40;                   // accumulators
  localparam int WIDE = 33;                  // sum of two 16x16 products
  localparam logic signed [15:0] ONE_Q14 = 16'sd16384;
  localparam logic signed [15:0] ONE_Q12 = 16'sd4096;
  localparam logic signed [15:0] ONE_Q9 = 16'sd512;
  localparam logic signed [15:0] MAX_WORD = 16'sd32767;
  localparam int PIVOT_MIN = 16;
  localparam logic [31:0] J0_POWER_MIN = 32'd4194304;  // 2^22

  // REGISTER MAP
  localparam logic [5:0] ADDR_CTRL = 6'h00;
  localparam logic [5:0] ADDR_SETTINGS = 6'h01;
  localparam logic [5:0] ADDR_ACTIVE = 6'h02;
  localparam logic [5:0] ADDR_TONE_INDEX = 6'h03;
  localparam logic [5:0] ADDR_ENTRY = 6'h04;
  localparam logic [5:0] ADDR_STATUS = 6'h05;
  localparam logic [5:0] ADDR_FRAME_ERRORS = 6'h06;
  localparam logic [5:0] ADDR_SYMBOLS = 6'h07;
  localparam logic [5:0] ADDR_CONFIG = 6'h08;
  localparam logic [5:0] ADDR_CPE_RE = 6'h09;
  localparam logic [5:0] ADDR_CPE_IM = 6'h0a;

  localparam int STATUS_CORE_RESTARTED = 0;
  localparam int STATUS_ENTRY_ERROR = 1;
  localparam int STATUS_SOLVE_FALLBACK = 2;
  localparam int STATUS_FRAME_ERROR = 3;
  localparam int STATUS_REQUEST_CUT = 4;
  localparam int STATUS_CPE_FRESH = 5;
  localparam int STATUS_CPE_MISSED = 6;
  localparam int STATUS_BUSY = 8;

  localparam logic [2:0] RESET_QAM_BITS = 3'd2;

  // SETTINGS
  typedef struct packed {
    logic train;
    logic [2:0] forget;
    logic [2:0] qam_bits;
  } settings_t;

  // PASSES
  typedef enum logic [2:0] {
    PASS_IDLE = 3'd0,
    PASS_P1 = 3'd1,
    PASS_S1 = 3'd2,
    PASS_P2 = 3'd3,
    PASS_P3 = 3'd4,
    PASS_S2 = 3'd5,
    PASS_P4 = 3'd6,
    PASS_INIT = 3'd7
  } pass_t;

  // BIST SELECT
  localparam logic [2:0] BIST_TONE0 = 3'd0;
  localparam logic [2:0] BIST_TONE1 = 3'd1;
  localparam logic [2:0] BIST_CHANNEL0 = 3'd2;
  localparam logic [2:0] BIST_CHANNEL1 = 3'd3;
  localparam logic [2:0] BIST_DECISION = 3'd4;
  localparam logic [2:0] BIST_OUTPUT = 3'd5;

endpackage
