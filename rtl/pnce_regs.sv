// Register port in reg_clk and the register file in core_clk, joined by the handshake.
module pnce_regs
  import pnce_pkg::*;
(
  // REGISTER PORT
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,
  input  logic        core_ready_sync,    // core_ready into reg_clk, low at once in a core reset
  // CORE
  input  logic        core_clk,           // stopped during the initialization pass
  input  logic        core_free_clk,      // core_clk ungated, for the gates below
  input  logic        core_rst_n,
  input  logic        initializing,
  input  logic        core_ready,
  output logic        run,
  output settings_t   active,
  input  logic        boundary,           // start of P1
  output logic        entry_we,
  output logic [7:0]  entry_tone,
  output logic [12:0] entry_data,
  input  logic        entry_accept,
  input  logic        solve_fallback,
  input  logic        s2_done,            // J0 of the symbol's second solve is valid
  input  logic [15:0] j0_re,
  input  logic [15:0] j0_im,
  input  logic        frame_error,
  input  logic        symbol_done,
  input  logic        busy
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_BUSY,
    PORT_DROP
  } port_state_t;

  port_state_t port_state;
  logic        req_q;
  logic        ready_q;
  logic        write_q;
  logic [5:0]  addr_q;
  logic [15:0] wdata_q;
  logic        hs_idle;
  logic        req_start;
  logic        req_abort;
  logic        req_done;
  logic [15:0] done_rdata;
  logic        core_restarted;
  logic        request_cut;
  logic        restart_seen;
  logic        restart_taken;
  logic        status_clear;
  logic [15:0] port_status;

  logic        core_req;
  logic        core_write;
  logic [5:0]  core_addr;
  logic [15:0] core_wdata;
  logic [15:0] core_rdata;
  logic        core_ack;
  logic        write_ctrl;
  logic        write_settings;
  logic        write_tone_index;
  logic        write_entry;
  logic        write_status;
  logic        write_frame_errors;
  logic        write_symbols;
  logic        apply;
  logic        entry_written;
  logic [2:0]  shadow_qam_bits;
  logic [2:0]  shadow_forget;
  logic        shadow_train;
  settings_t   pending;
  logic        pending_flag;
  logic [7:0]  tone_index;
  logic        entry_error_bit;
  logic        solve_fallback_bit;
  logic        frame_error_bit;
  logic        cpe_fresh_bit;
  logic        cpe_missed_bit;
  logic [15:0] frame_errors;
  logic [15:0] symbols;
  logic [15:0] read_value;
  logic        read_cpe_re;
  logic        ready_before;
  logic        restart_flag;
  logic        restart_taken_seen;
  logic [15:0] cpe_re;
  logic [15:0] cpe_im;
  logic [15:0] cpe_im_read;

  function automatic logic [15:0] settings_word(input settings_t value);
    return {7'd0, value.train, 1'b0, value.forget, 1'b0, value.qam_bits};
  endfunction

  function automatic logic [2:0] legal_qam_bits(input logic [2:0] value);
    if (value == 3'd0) begin
      return 3'd1;
    end
    if (value == 3'd7) begin
      return 3'd6;
    end
    return value;
  endfunction

  // REGISTER DOMAIN

  // BOUNDARY REGISTERS
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      req_q <= 1'b0;
      write_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
    end else begin
      req_q <= reg_req;
      write_q <= reg_write;
      addr_q <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  // PORT SEQUENCE
  // core_ready_sync falls asynchronously, so ready_q alone samples it. Read directly, a
  // fall near an edge could start or cut a request in some flops and not in others.
  // A request waits while ready_q is low, and one already raised to the core is cut when
  // it falls, because its acknowledge may have been lost in the reset.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= core_ready_sync;
    end
  end

  assign req_start = (port_state == PORT_IDLE) & req_q & ready_q & hs_idle;
  assign req_abort = (port_state == PORT_BUSY) & ~req_done & ~ready_q;
  assign status_clear = (port_state == PORT_BUSY) & req_done & write_q & (addr_q == ADDR_STATUS);

  always_comb begin
    port_status = '0;
    port_status[STATUS_CORE_RESTARTED] = core_restarted;
    port_status[STATUS_REQUEST_CUT] = request_cut;
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      port_state <= PORT_IDLE;
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      case (port_state)
        PORT_IDLE: begin
          if (req_start) begin
            port_state <= PORT_BUSY;
          end
        end
        PORT_BUSY: begin
          if (req_done) begin
            reg_ack <= 1'b1;
            port_state <= PORT_DROP;
          end else if (req_abort) begin
            reg_ack <= 1'b1;
            port_state <= PORT_DROP;
          end
        end
        default: begin
          if (!req_q) begin
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // READ DATA
  // The reg_clk registers stay on the port clock, since the clock tree balances only
  // core_clk gates and these are boundary registers of the port.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else if ((port_state == PORT_BUSY) && req_done) begin
      reg_rdata <= (addr_q == ADDR_STATUS) ? (done_rdata | port_status) : done_rdata;
    end else if ((port_state == PORT_BUSY) && req_abort) begin
      reg_rdata <= '0;
    end
  end

  // REGISTER-SIDE STATUS
  // A pass end is taken from the core's restart flag, which stays set until this side
  // has recorded it, so a pass that ends while reg_rst_n is low is still reported.
  pnce_sync u_restart_sync (
    .clk  (reg_clk),
    .rst_n(reg_rst_n),
    .d    (restart_flag),
    .q    (restart_seen)
  );

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      restart_taken <= 1'b0;
      core_restarted <= 1'b0;
      request_cut <= 1'b0;
    end else begin
      restart_taken <= restart_seen;
      core_restarted <= (restart_seen & ~restart_taken) | (core_restarted & ~(status_clear & wdata_q[STATUS_CORE_RESTARTED]));
      request_cut <= req_abort | (request_cut & ~(status_clear & wdata_q[STATUS_REQUEST_CUT]));
    end
  end

  // CROSSING

  pnce_handshake u_handshake (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .scan_en    (scan_en),
    .req_start  (req_start),
    .req_write  (write_q),
    .req_addr   (addr_q),
    .req_wdata  (wdata_q),
    .req_abort  (req_abort),
    .idle       (hs_idle),
    .req_done   (req_done),
    .done_rdata (done_rdata),
    .core_clk     (core_clk),
    .core_free_clk(core_free_clk),
    .core_rst_n   (core_rst_n),
    .initializing (initializing),
    .core_ready (core_ready),
    .core_req   (core_req),
    .core_write (core_write),
    .core_addr  (core_addr),
    .core_wdata (core_wdata),
    .core_rdata (core_rdata),
    .core_ack_in(core_ack)
  );

  // CORE DOMAIN

  // RESTART FLAG
  // Set at the end of each initialization pass, cleared once the register side has
  // taken it. The free clock runs through the pass, which the gated one does not.
  pnce_sync u_restart_taken_sync (
    .clk  (core_free_clk),
    .rst_n(core_rst_n),
    .d    (restart_taken),
    .q    (restart_taken_seen)
  );

  always_ff @(posedge core_free_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready_before <= 1'b0;
      restart_flag <= 1'b0;
    end else begin
      ready_before <= core_ready;
      restart_flag <= (core_ready & ~ready_before) | (restart_flag & ~restart_taken_seen);
    end
  end

  // DECODE
  assign write_ctrl = core_req & core_write & (core_addr == ADDR_CTRL);
  assign write_settings = core_req & core_write & (core_addr == ADDR_SETTINGS);
  assign write_tone_index = core_req & core_write & (core_addr == ADDR_TONE_INDEX);
  assign write_entry = core_req & core_write & (core_addr == ADDR_ENTRY);
  assign write_status = core_req & core_write & (core_addr == ADDR_STATUS);
  assign write_frame_errors = core_req & core_write & (core_addr == ADDR_FRAME_ERRORS);
  assign write_symbols = core_req & core_write & (core_addr == ADDR_SYMBOLS);
  assign apply = write_ctrl & core_wdata[1];
  assign read_cpe_re = core_req & ~core_write & (core_addr == ADDR_CPE_RE);

  // PILOT ENTRY
  assign entry_we = write_entry & ~run;
  assign entry_tone = tone_index;
  assign entry_data = core_wdata[12:0];
  assign entry_written = entry_we & entry_accept;

  // CORE GATES
  // The initialization pass stops these gates, as it stops core_clk.
  logic write_clk;
  logic capture_clk;
  logic cpe_read_clk;
  logic symbols_clk;
  logic frame_errors_clk;
  logic frame_count;

  assign frame_count = frame_error && (frame_errors != 16'hffff);

  pnce_clock_gate u_write_gate (
    .clk    (core_free_clk),
    .enable ((core_req && core_write && !initializing) || !core_rst_n),
    .scan_en(scan_en),
    .gclk   (write_clk)
  );

  pnce_clock_gate u_capture_gate (
    .clk    (core_free_clk),
    .enable ((s2_done && !initializing) || !core_rst_n),
    .scan_en(scan_en),
    .gclk   (capture_clk)
  );

  pnce_clock_gate u_cpe_read_gate (
    .clk    (core_free_clk),
    .enable ((read_cpe_re && !initializing) || !core_rst_n),
    .scan_en(scan_en),
    .gclk   (cpe_read_clk)
  );

  pnce_clock_gate u_symbols_gate (
    .clk    (core_free_clk),
    .enable (((write_symbols || symbol_done) && !initializing) || !core_rst_n),
    .scan_en(scan_en),
    .gclk   (symbols_clk)
  );

  pnce_clock_gate u_frame_errors_gate (
    .clk    (core_free_clk),
    .enable (((write_frame_errors || frame_count) && !initializing) || !core_rst_n),
    .scan_en(scan_en),
    .gclk   (frame_errors_clk)
  );

  // CONTROL AND SETTINGS
  // An apply in the cycle of a boundary refills the pending set after the boundary has
  // taken the previous one, so it waits for the next boundary.
  always_ff @(posedge write_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      run <= 1'b0;
      shadow_qam_bits <= RESET_QAM_BITS;
      shadow_forget <= '0;
      shadow_train <= 1'b0;
      pending <= {1'b0, 3'd0, RESET_QAM_BITS};
      tone_index <= '0;
    end else begin
      if (write_ctrl) begin
        run <= core_wdata[0];
      end
      if (write_settings) begin
        shadow_qam_bits <= core_wdata[2:0];
        shadow_forget <= core_wdata[6:4];
        shadow_train <= core_wdata[8];
      end
      if (apply) begin
        pending <= {shadow_train, shadow_forget, legal_qam_bits(shadow_qam_bits)};
      end
      if (write_tone_index) begin
        tone_index <= core_wdata[7:0];
      end else if (entry_written) begin
        tone_index <= tone_index + 8'd1;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending_flag <= 1'b0;
      active <= {1'b0, 3'd0, RESET_QAM_BITS};
    end else begin
      if (boundary && pending_flag) begin
        active <= pending;
      end
      if (apply) begin
        pending_flag <= 1'b1;
      end else if (boundary) begin
        pending_flag <= 1'b0;
      end
    end
  end

  // STATUS AND COUNTERS
  // An event in the cycle of a clearing write wins, so it is never lost.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      entry_error_bit <= 1'b0;
      solve_fallback_bit <= 1'b0;
      frame_error_bit <= 1'b0;
    end else begin
      entry_error_bit <= (write_entry & ~entry_written) | (entry_error_bit & ~(write_status & core_wdata[STATUS_ENTRY_ERROR]));
      solve_fallback_bit <= solve_fallback | (solve_fallback_bit & ~(write_status & core_wdata[STATUS_SOLVE_FALLBACK]));
      frame_error_bit <= frame_error | (frame_error_bit & ~(write_status & core_wdata[STATUS_FRAME_ERROR]));
    end
  end

  // CAPTURE STATUS
  // A capture in the cycle of a CPE_RE read is not returned by it, so it keeps
  // cpe_fresh set and does not count as missed.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cpe_fresh_bit <= 1'b0;
      cpe_missed_bit <= 1'b0;
    end else begin
      cpe_fresh_bit <= s2_done | (cpe_fresh_bit & ~read_cpe_re);
      cpe_missed_bit <= (s2_done & cpe_fresh_bit & ~read_cpe_re) | (cpe_missed_bit & ~(write_status & core_wdata[STATUS_CPE_MISSED]));
    end
  end

  always_ff @(posedge frame_errors_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_errors <= '0;
    end else if (write_frame_errors) begin
      frame_errors <= {15'd0, frame_error};
    end else begin
      frame_errors <= frame_errors + 16'd1;
    end
  end

  always_ff @(posedge symbols_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      symbols <= '0;
    end else if (write_symbols) begin
      symbols <= {15'd0, symbol_done};
    end else begin
      symbols <= symbols + 16'd1;
    end
  end

  // COMMON PHASE ERROR
  // A read of CPE_RE copies the imaginary part of the same capture for CPE_IM, so that
  // the pair read in that order comes from one symbol. A capture in the cycle of that
  // read is seen by the next CPE_RE read.
  always_ff @(posedge capture_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cpe_re <= ONE_Q14;
      cpe_im <= '0;
    end else begin
      cpe_re <= j0_re;
      cpe_im <= j0_im;
    end
  end

  always_ff @(posedge cpe_read_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cpe_im_read <= '0;
    end else begin
      cpe_im_read <= cpe_im;
    end
  end

  // READ
  always_comb begin
    read_value = '0;
    case (core_addr)
      ADDR_CTRL: read_value[0] = run;
      ADDR_SETTINGS: read_value = {7'd0, shadow_train, 1'b0, shadow_forget, 1'b0, shadow_qam_bits};
      ADDR_ACTIVE: read_value = settings_word(active);
      ADDR_TONE_INDEX: read_value[7:0] = tone_index;
      ADDR_STATUS: begin
        read_value[STATUS_ENTRY_ERROR] = entry_error_bit;
        read_value[STATUS_SOLVE_FALLBACK] = solve_fallback_bit;
        read_value[STATUS_FRAME_ERROR] = frame_error_bit;
        read_value[STATUS_CPE_FRESH] = cpe_fresh_bit;
        read_value[STATUS_CPE_MISSED] = cpe_missed_bit;
        read_value[STATUS_BUSY] = busy;
      end
      ADDR_FRAME_ERRORS: read_value = frame_errors;
      ADDR_SYMBOLS: read_value = symbols;
      ADDR_CONFIG: read_value = {7'd0, 5'(WRITEBACK_LATENCY), 4'(LANES)};
      ADDR_CPE_RE: read_value = cpe_re;
      ADDR_CPE_IM: read_value = cpe_im_read;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ack <= 1'b0;
      core_rdata <= '0;
    end else begin
      core_ack <= core_req;
      core_rdata <= read_value;
    end
  end

endmodule
