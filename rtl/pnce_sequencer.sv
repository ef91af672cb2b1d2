// Pass and slot schedule, bank ports and broadcast registers of the estimator.
module pnce_sequencer
  import pnce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // register file
  input  logic                   run,
  output logic                   boundary,
  output logic                   busy,
  output logic                   symbol_done,
  output logic                   core_ready,
  input  logic                   entry_we,
  input  logic [7:0]             entry_tone,
  input  logic [12:0]            entry_data,
  output logic                   entry_accept,

  // intake
  input  logic [1:0]             bank_full,
  output logic [1:0]             bank_release,
  input  logic [1:0]             intake_we,
  input  logic [7:0]             intake_addr,

  // output stage
  input  logic [8:0]             out_room,
  input  logic                   out_rd_en,
  input  logic [7:0]             out_rd_addr,
  output logic                   out_push,

  // solver
  output logic                   solve_start,
  input  logic                   solve_done,
  input  logic signed [15:0]     j1_re,
  input  logic signed [15:0]     j1_im,
  input  logic signed [15:0]     jm_re,
  input  logic signed [15:0]     jm_im,
  input  logic signed [15:0]     c0_re,
  input  logic signed [15:0]     c0_im,
  input  logic [15:0]            c0pow_in,

  // schedule and broadcast registers
  output pass_t                  pass_copy [COPIES],
  output logic signed [15:0]     j1_copy [COPIES],
  output logic signed [15:0]     jm_copy [COPIES],
  output logic signed [15:0]     c0_copy [COPIES],
  output logic [15:0]            c0pow,
  output logic [2:0]             phase,
  output logic signed [9:0]      slot,
  output logic                   tone_bank,

  // clock gate enables
  output logic [LANES-1:0]       lane_enable,
  output logic                   acc_enable,
  output logic                   solver_enable,
  output logic                   recip_enable,
  output logic                   initializing,

  // decision write data from the pass
  input  logic                   p1_pilot,
  input  logic                   p2_pilot,
  input  logic [11:0]            decision_index,

  // bank ports
  output logic [1:0]             tone_men,
  output logic [1:0]             tone_wen,
  output logic [1:0]             tone_ren,
  output logic [7:0]             tone_addr [2],
  output logic [1:0]             channel_men,
  output logic [1:0]             channel_wen,
  output logic [1:0]             channel_ren,
  output logic [7:0]             channel_addr [2],
  output logic                   channel_init,       // channel banks write the reset value
  output logic                   decision_men,
  output logic                   decision_wen,
  output logic                   decision_ren,
  output logic [7:0]             decision_addr,
  output logic [15:0]            decision_din,
  output logic                   output_men,
  output logic                   output_wen,
  output logic                   output_ren,
  output logic [7:0]             output_addr
);

  // LAST SLOTS
  // A tone slot has five phases, four in P3. A pass runs its slots until the last event
  // of tone 255 has happened: the accumulation in P1 (slot 260) and P3 (slot 259), the
  // decision write in P2 and the output buffer write in P4 (slot 261).
  localparam logic signed [9:0] FIRST_PHASE_SLOT = 10'sd0;
  localparam logic signed [9:0] FIRST_CHANNEL_SLOT = -10'sd4;
  localparam logic signed [9:0] LAST_P1_SLOT = 10'sd260;
  localparam logic signed [9:0] LAST_P3_SLOT = 10'sd259;
  localparam logic signed [9:0] LAST_CHANNEL_SLOT = 10'sd261;

  // Slot ages of the events, in tone slots after the tone-bank read
  localparam logic signed [9:0] AGE_P1_DECISION = 10'sd2;     // cycle 12, phase 2
  localparam logic signed [9:0] AGE_CHANNEL_WRITE = 10'sd4;   // cycle 22, phase 2
  localparam logic signed [9:0] AGE_OUTPUT_WRITE = 10'sd6;    // cycle 33, phase 3
  localparam logic signed [9:0] AGE_P2_DECISION = 10'sd6;     // cycle 34, phase 4
  localparam logic signed [9:0] DECISION_AHEAD = 10'sd4;      // P2 and P4 read decisions 20 cycles early

  // STATE
  pass_t             pass;
  logic [7:0]        init_addr;
  logic [1:0]        init_wait;        // cycles since the reset release, up to two
  logic              init_active;      // low in reset, so that no bank is enabled then
  logic              solving;          // solver started, result not yet taken
  logic              solved;           // S2 result taken, P4 not yet started
  logic              entry_pending;
  logic [7:0]        entry_addr;
  logic [12:0]       entry_word;
  logic              last_slot;
  logic              slot_end;
  pass_t             pass_next;
  logic signed [9:0] slot_next;
  logic [2:0]        phase_next;
  logic [2:0]        last_phase;

  // Broadcast registers. Every copy feeds its own group of loads: pass_copy[l] and
  // hold_copy[l] the schedule and clock gate of lane l, pass_copy[2] the accumulators,
  // hold_copy[2] the solver and reciprocal gates, the last copy the rest of the pass.
  // Coefficient copy i feeds multiplier i of both lanes, so copies 0 and 2 hold the
  // real part and copies 1 and 3 the imaginary part.
  (* keep *) pass_t              pass_copy_q [COPIES];
  (* keep *) logic               hold_copy_q [COPIES];
  (* keep *) logic signed [15:0] j1_copy_q [COPIES];
  (* keep *) logic signed [15:0] jm_copy_q [COPIES];
  (* keep *) logic signed [15:0] c0_copy_q [COPIES];

  function automatic logic in_tones(input logic signed [9:0] tone);
    return (tone >= 10'sd0) && (tone <= 10'sd255);
  endfunction

  always_comb begin
    case (pass)
      PASS_P1: last_slot = slot == LAST_P1_SLOT;
      PASS_P3: last_slot = slot == LAST_P3_SLOT;
      default: last_slot = slot == LAST_CHANNEL_SLOT;
    endcase
  end

  assign last_phase = (pass == PASS_P3) ? 3'd3 : 3'd4;
  assign slot_end = phase == last_phase;

  // PASS ORDER
  // Output stall, by issue hold: P4 starts only once the output buffer is empty, so that
  // every one of its 256 writes has room and nothing in flight is ever held. The
  // intake and the output stage keep running meanwhile.
  always_comb begin
    pass_next = pass;
    slot_next = slot;
    phase_next = phase;
    case (pass)
      PASS_INIT: begin
        if (init_active && init_addr == 8'd255) begin
          pass_next = PASS_IDLE;
        end
      end
      PASS_IDLE: begin
        if (run && bank_full[tone_bank] && !entry_pending) begin
          pass_next = PASS_P1;
          slot_next = FIRST_PHASE_SLOT;
          phase_next = 3'd0;
        end
      end
      PASS_S1: begin
        if (solve_done) begin
          pass_next = PASS_P2;
          slot_next = FIRST_CHANNEL_SLOT;
          phase_next = 3'd0;
        end
      end
      PASS_S2: begin
        if (solved && !hold_copy_q[COPIES-1]) begin
          pass_next = PASS_P4;
          slot_next = FIRST_CHANNEL_SLOT;
          phase_next = 3'd0;
        end
      end
      default: begin
        phase_next = slot_end ? 3'd0 : phase + 3'd1;
        slot_next = slot_end ? slot + 10'sd1 : slot;
        if (slot_end && last_slot) begin
          case (pass)
            PASS_P1: pass_next = PASS_S1;
            PASS_P2: begin
              pass_next = PASS_P3;
              slot_next = FIRST_PHASE_SLOT;
            end
            PASS_P3: pass_next = PASS_S2;
            default: pass_next = PASS_IDLE;
          endcase
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass <= PASS_INIT;
      slot <= '0;
      phase <= '0;
      init_addr <= '0;
      init_wait <= '0;
      init_active <= 1'b0;
      core_ready <= 1'b0;
      tone_bank <= 1'b0;
      solving <= 1'b0;
      solved <= 1'b0;
      boundary <= 1'b0;
      symbol_done <= 1'b0;
      solve_start <= 1'b0;
      bank_release <= '0;
    end else begin
      pass <= pass_next;
      slot <= slot_next;
      phase <= phase_next;
      // The initialization pass waits two cycles after rst_n rises. The BIST select
      // synchronizer can release a cycle later than the core's, and a wrapper then blanks
      // its macro for two cycles, which would drop the first writes.
      init_wait <= {init_wait[0], 1'b1};
      init_active <= (pass_next == PASS_INIT) && init_wait[1];
      if (init_active) begin
        init_addr <= init_addr + 8'd1;
      end
      if (pass == PASS_INIT && pass_next == PASS_IDLE) begin
        core_ready <= 1'b1;
      end
      boundary <= (pass == PASS_IDLE) && (pass_next == PASS_P1);
      solve_start <= (pass_next == PASS_S1 || pass_next == PASS_S2) && pass_next != pass;
      if (solve_start) begin
        solving <= 1'b1;
      end else if (solve_done) begin
        solving <= 1'b0;
      end
      if (pass == PASS_S2 && solve_done) begin
        solved <= 1'b1;
      end else if (pass_next == PASS_P4) begin
        solved <= 1'b0;
      end
      symbol_done <= (pass == PASS_P4) && (pass_next == PASS_IDLE);
      if ((pass == PASS_P4) && (pass_next == PASS_IDLE)) begin
        tone_bank <= ~tone_bank;
      end
      bank_release <= '0;
      if (pass == PASS_P4 && slot == 10'sd255 && phase == 3'd0) begin
        bank_release[tone_bank] <= 1'b1;
      end
    end
  end

  assign busy = (pass != PASS_INIT) && (pass != PASS_IDLE);

  // BROADCAST REGISTERS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COPIES; i++) begin
        pass_copy_q[i] <= PASS_INIT;
        hold_copy_q[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < COPIES; i++) begin
        pass_copy_q[i] <= pass_next;
        hold_copy_q[i] <= (pass_next == PASS_S2) && (solved || solve_done) && (out_room != 9'd256);
      end
    end
  end

  // COEFFICIENT COPIES
  // Every gate that clocks reset flops here also opens while rst_n is low, so that a
  // simulation that starts with the reset already low still resets them.
  logic coefficient_load;
  logic coefficient_clk;

  assign coefficient_load = solving && solve_done;

  pnce_clock_gate u_coefficient_gate (
    .clk    (clk),
    .enable (coefficient_load || !rst_n),
    .scan_en(scan_en),
    .gclk   (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COPIES; i++) begin
        j1_copy_q[i] <= '0;
        jm_copy_q[i] <= '0;
        c0_copy_q[i] <= (i % 2 == 0) ? ONE_Q12 : 16'sd0;
      end
      c0pow <= ONE_Q9;
    end else begin
      for (int i = 0; i < COPIES; i++) begin
        j1_copy_q[i] <= (i % 2 == 0) ? j1_re : j1_im;
        jm_copy_q[i] <= (i % 2 == 0) ? jm_re : jm_im;
        c0_copy_q[i] <= (i % 2 == 0) ? c0_re : c0_im;
      end
      c0pow <= c0pow_in;
    end
  end

  assign pass_copy = pass_copy_q;
  assign j1_copy = j1_copy_q;
  assign jm_copy = jm_copy_q;
  assign c0_copy = c0_copy_q;

  // CLOCK GATE ENABLES
  // The hold is only raised between S2 and P4, when the solver and the reciprocal are idle.
  logic channel_pass;
  logic phase_pass;

  assign channel_pass = (pass == PASS_P2) || (pass == PASS_P4);
  assign phase_pass = (pass == PASS_P1) || (pass == PASS_P3);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_enable[l] = (channel_pass || phase_pass || (l == 0 && (pass == PASS_S1 || pass == PASS_S2))) && !hold_copy_q[l];
    end
  end

  // The gates of units with reset flops also open while the core is in reset, so that a
  // simulation starting with the reset already low still gives them an edge in reset.
  logic in_reset;

  assign in_reset = !core_ready && !init_active;
  assign acc_enable = phase_pass;
  assign solver_enable = (((pass == PASS_S1) || (pass == PASS_S2)) && !hold_copy_q[LANES]) || in_reset;
  assign recip_enable = ((channel_pass || (pass == PASS_S1) || (pass == PASS_S2)) && !hold_copy_q[LANES]) || in_reset;
  assign initializing = init_active;

  // PILOT ENTRIES
  assign entry_accept = entry_we && (pass == PASS_IDLE) && !run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_pending <= 1'b0;
    end else begin
      entry_pending <= entry_accept;
    end
  end

  logic entry_clk;

  pnce_clock_gate u_entry_gate (
    .clk    (clk),
    .enable (entry_accept || !rst_n),
    .scan_en(scan_en),
    .gclk   (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_addr <= '0;
      entry_word <= '0;
    end else begin
      entry_addr <= entry_tone;
      entry_word <= entry_data;
    end
  end

  // BANK ACCESSES
  logic              pass_active;
  logic              tone_read;
  logic              channel_read;
  logic [7:0]        channel_read_addr;
  logic              channel_read_bank;
  logic              channel_write;
  logic signed [9:0] channel_write_tone;
  logic              channel_write_bank;
  logic              decision_read;
  logic signed [9:0] decision_read_tone;
  logic              decision_write;
  logic signed [9:0] decision_write_tone;
  logic              output_write;
  logic signed [9:0] output_write_tone;
  logic              init;

  assign pass_active = channel_pass || phase_pass;
  assign init = init_active;

  // tone bank: Y_k in phase 0
  assign tone_read = pass_active && phase == 3'd0 && in_tones(slot);

  // channel bank: one slot ahead of the tone bank in P2 and P4
  assign channel_read = pass_active && phase == 3'd0 && (channel_pass ? in_tones(slot + 10'sd1) : in_tones(slot));
  assign channel_read_addr = channel_pass ? 8'(slot + 10'sd1) : 8'(slot);
  assign channel_read_bank = (pass == PASS_P3) || (pass == PASS_P4);
  assign channel_write_tone = slot - AGE_CHANNEL_WRITE;
  assign channel_write = channel_pass && phase == 3'd2 && in_tones(channel_write_tone);
  assign channel_write_bank = pass == PASS_P2;

  // decision bank: read ahead in P2 and P4, data tones written back in P1 and P2
  always_comb begin
    if (channel_pass) begin
      decision_read_tone = slot + DECISION_AHEAD;
      decision_read = phase == 3'd0 && in_tones(decision_read_tone);
    end else begin
      decision_read_tone = slot;
      decision_read = phase_pass && phase == 3'd0 && in_tones(slot);
    end
    if (pass == PASS_P2) begin
      decision_write_tone = slot - AGE_P2_DECISION;
      decision_write = phase == 3'd4 && in_tones(decision_write_tone) && !p2_pilot;
    end else begin
      decision_write_tone = slot - AGE_P1_DECISION;
      decision_write = pass == PASS_P1 && phase == 3'd2 && in_tones(decision_write_tone) && !p1_pilot;
    end
  end

  // output buffer: written by P4, read by the output stage in the other cycles
  assign output_write_tone = slot - AGE_OUTPUT_WRITE;
  assign output_write = pass == PASS_P4 && phase == 3'd3 && in_tones(output_write_tone);
  assign out_push = output_write;

  // PORTS
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      tone_men[b] = intake_we[b] || (tone_read && tone_bank == b[0]);
      tone_wen[b] = intake_we[b];
      tone_ren[b] = !intake_we[b];
      tone_addr[b] = intake_we[b] ? intake_addr : 8'(slot);
      channel_men[b] = init || (channel_read && channel_read_bank == b[0]) || (channel_write && channel_write_bank == b[0]);
      channel_wen[b] = init || (channel_write && channel_write_bank == b[0]);
      channel_ren[b] = !channel_wen[b];
      if (init) begin
        channel_addr[b] = init_addr;
      end else if (channel_write && channel_write_bank == b[0]) begin
        channel_addr[b] = 8'(channel_write_tone);
      end else begin
        channel_addr[b] = channel_read_addr;
      end
    end
  end

  assign channel_init = init;

  always_comb begin
    decision_men = init || entry_pending || decision_read || decision_write;
    decision_wen = init || entry_pending || decision_write;
    decision_ren = !decision_wen;
    if (init) begin
      decision_addr = init_addr;
      decision_din = '0;
    end else if (entry_pending) begin
      decision_addr = entry_addr;
      decision_din = {3'b000, entry_word};
    end else if (decision_write) begin
      decision_addr = 8'(decision_write_tone);
      decision_din = {4'b0000, decision_index};
    end else begin
      decision_addr = 8'(decision_read_tone);
      decision_din = '0;
    end
  end

  assign output_men = output_write || out_rd_en;
  assign output_wen = output_write;
  assign output_ren = !output_write;
  assign output_addr = output_write ? 8'(output_write_tone) : out_rd_addr;

  // CHECKS
  // Every channel write of P2 and P4 lands exactly WRITEBACK_LATENCY cycles after the
  // tone-bank read of the same tone. The read history below has no other load.
  logic [WRITEBACK_LATENCY-1:0] read_seen;
  logic [WRITEBACK_LATENCY-1:0][7:0] read_tone;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_seen <= '0;
    end else begin
      read_seen <= {read_seen[WRITEBACK_LATENCY-2:0], tone_read};
    end
  end

  always_ff @(posedge clk) begin
    read_tone[0] <= 8'(slot);
    for (int i = 1; i < WRITEBACK_LATENCY; i++) begin
      read_tone[i] <= read_tone[i-1];
    end
  end

  writeback_latency: assert property (@(posedge clk) disable iff (!rst_n)
    !channel_write || (read_seen[WRITEBACK_LATENCY-1] && read_tone[WRITEBACK_LATENCY-1] == 8'(channel_write_tone)));

  // One access per bank and cycle
  tone_single_access: assert property (@(posedge clk) disable iff (!rst_n)
    !(intake_we[tone_bank] && tone_read) && !(intake_we[0] && intake_we[1]));
  channel_single_access: assert property (@(posedge clk) disable iff (!rst_n)
    !(channel_read && channel_write && channel_read_bank == channel_write_bank) && !(init && (channel_read || channel_write)));
  decision_single_access: assert property (@(posedge clk) disable iff (!rst_n)
    $countones({init, entry_pending, decision_read, decision_write}) <= 1);
  // At most two decision-bank accesses in a tone slot of a pass
  logic [1:0] decision_slot_count;
  logic       decision_access;

  assign decision_access = decision_read || decision_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_slot_count <= '0;
    end else if (slot_end || !pass_active) begin
      decision_slot_count <= '0;
    end else begin
      decision_slot_count <= decision_slot_count + 2'(decision_access);
    end
  end

  decision_per_slot: assert property (@(posedge clk) disable iff (!rst_n)
    !(pass_active && decision_access && decision_slot_count == 2'd2));
  output_single_access: assert property (@(posedge clk) disable iff (!rst_n)
    !(output_write && out_rd_en));

endmodule
