// Four-phase request and acknowledge crossing between reg_clk and core_clk.
module pnce_handshake (
  // REGISTER SIDE
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,
  input  logic        req_start,          // accepted only while idle
  input  logic        req_write,
  input  logic [5:0]  req_addr,
  input  logic [15:0] req_wdata,
  input  logic        req_abort,
  output logic        idle,
  output logic        req_done,
  output logic [15:0] done_rdata,
  // CORE SIDE
  input  logic        core_clk,           // stopped during the initialization pass
  input  logic        core_free_clk,      // core_clk ungated, for the gates below
  input  logic        core_rst_n,
  input  logic        initializing,
  input  logic        core_ready,         // the core may act on a request
  output logic        core_req,
  output logic        core_write,
  output logic [5:0]  core_addr,
  output logic [15:0] core_wdata,
  input  logic [15:0] core_rdata,
  input  logic        core_ack_in
);

  logic        req_level;
  logic        hold_write;
  logic [5:0]  hold_addr;
  logic [15:0] hold_wdata;
  logic        ack_seen;
  logic        req_seen;
  logic        ack_level;
  logic        core_waiting;
  logic [15:0] hold_rdata;
  logic        take;

  // REGISTER SIDE HOLDING REGISTERS
  // No reset, so a register reset can never change what the core may still be copying.
  always_ff @(posedge reg_clk) begin
    if (req_start && idle) begin
      hold_write <= req_write;
      hold_addr <= req_addr;
      hold_wdata <= req_wdata;
    end
  end

  // REGISTER SIDE LEVELS
  pnce_sync u_ack_sync (
    .clk  (reg_clk),
    .rst_n(reg_rst_n),
    .d    (ack_level),
    .q    (ack_seen)
  );

  assign idle = ~req_level & ~ack_seen;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      req_level <= 1'b0;
      req_done <= 1'b0;
    end else begin
      req_done <= req_level & ack_seen;
      if (req_level && ack_seen) begin
        req_level <= 1'b0;
      end else if (req_abort) begin
        req_level <= 1'b0;
      end else if (req_start && idle) begin
        req_level <= 1'b1;
      end
    end
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      done_rdata <= '0;
    end else if (req_level && ack_seen) begin
      done_rdata <= hold_rdata;
    end
  end

  // CORE SIDE
  // A request is taken only while its synchronized level is high, so a level that
  // falls before the core is ready is dropped and never acknowledged. The level is
  // sampled on the free clock, because a copy held over the initialization pass would
  // still show a request that the register side has cut meanwhile.
  pnce_sync u_req_sync (
    .clk  (core_free_clk),
    .rst_n(core_rst_n),
    .d    (req_level),
    .q    (req_seen)
  );

  assign take = req_seen & ~ack_level & ~core_waiting & core_ready;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_req <= 1'b0;
      core_waiting <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      core_req <= take;
      if (take) begin
        core_waiting <= 1'b1;
      end else if (core_ack_in) begin
        core_waiting <= 1'b0;
      end
      if (core_ack_in && core_waiting && req_seen) begin
        ack_level <= 1'b1;
      end else if (!req_seen) begin
        ack_level <= 1'b0;
      end
    end
  end

  // CORE SIDE REQUEST WORD
  logic take_clk;

  pnce_clock_gate u_take_gate (
    .clk    (core_free_clk),
    .enable ((take && !initializing) || !core_rst_n),
    .scan_en(scan_en),
    .gclk   (take_clk)
  );

  always_ff @(posedge take_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_write <= 1'b0;
      core_addr <= '0;
      core_wdata <= '0;
    end else begin
      core_write <= hold_write;
      core_addr <= hold_addr;
      core_wdata <= hold_wdata;
    end
  end

  // CORE SIDE HOLDING REGISTER
  logic read_clk;

  pnce_clock_gate u_read_gate (
    .clk    (core_free_clk),
    .enable (core_ack_in && core_waiting && !initializing),
    .scan_en(scan_en),
    .gclk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    hold_rdata <= core_rdata;
  end

endmodule
