// Sequencer beside a copy with one line changed, on one clock, reset and inputs, with the real solver.
module sequencer_equiv
  import pnce_pkg::*;
(
  input logic               clk,
  input logic               rst_n,
  input logic               scan_en,
  input logic               run,
  input logic               entry_we,
  input logic [7:0]         entry_tone,
  input logic [12:0]        entry_data,
  input logic [1:0]         bank_full,
  input logic [1:0]         intake_we,
  input logic [7:0]         intake_addr,
  input logic [8:0]         out_room,
  input logic               out_rd_en,
  input logic [7:0]         out_rd_addr,
  input logic signed [15:0] j1_re,
  input logic signed [15:0] j1_im,
  input logic signed [15:0] jm_re,
  input logic signed [15:0] jm_im,
  input logic signed [15:0] c0_re,
  input logic signed [15:0] c0_im,
  input logic [15:0]        c0pow_in,
  input logic               p1_pilot,
  input logic               p2_pilot,
  input logic [11:0]        decision_index,
  input logic               train,
  input logic signed [39:0] g11,
  input logic signed [39:0] g22,
  input logic signed [39:0] g33,
  input logic signed [39:0] g12_re,
  input logic signed [39:0] g12_im,
  input logic signed [39:0] g13_re,
  input logic signed [39:0] g13_im,
  input logic signed [39:0] b1_re,
  input logic signed [39:0] b1_im,
  input logic signed [39:0] b2_re,
  input logic signed [39:0] b2_im,
  input logic signed [39:0] b3_re,
  input logic signed [39:0] b3_im,
  input logic signed [15:0] sol_res_re,
  input logic signed [15:0] sol_res_im,
  input logic signed [32:0] sol_wide_re,
  input logic               recip_valid,
  input logic [15:0]        recip_mant,
  input logic [5:0]         recip_shift,
  input logic [3:0]         recip_tag
);

  // SOLVER ON ITS GATED CLOCK
  // The real sequencer starts and clocks the solver, as at the top. Its data results are
  // left open. Both sequencers take the coefficients from the same free inputs, so their
  // copies stay equal only if they load in the same cycles.
  logic solve_start;
  logic solve_done;
  logic solver_enable;
  logic solver_clk;

  pnce_clock_gate u_solver_gate (
    .clk    (clk),
    .enable (solver_enable),
    .scan_en(scan_en),
    .gclk   (solver_clk)
  );

  pnce_solver u_solver (
    .clk        (solver_clk),
    .rst_n      (rst_n),
    .start      (solve_start),
    .train      (train),
    .g11        (g11),
    .g22        (g22),
    .g33        (g33),
    .g12_re     (g12_re),
    .g12_im     (g12_im),
    .g13_re     (g13_re),
    .g13_im     (g13_im),
    .b1_re      (b1_re),
    .b1_im      (b1_im),
    .b2_re      (b2_re),
    .b2_im      (b2_im),
    .b3_re      (b3_re),
    .b3_im      (b3_im),
    .sol_valid  (),
    .sol_op     (),
    .sol_a_re   (),
    .sol_a_im   (),
    .sol_b_re   (),
    .sol_b_im   (),
    .sol_shift  (),
    .sol_res_re (sol_res_re),
    .sol_res_im (sol_res_im),
    .sol_wide_re(sol_wide_re),
    .rq_valid   (),
    .rq_m       (),
    .rq_c       (),
    .rq_tag     (),
    .recip_valid(recip_valid),
    .recip_mant (recip_mant),
    .recip_shift(recip_shift),
    .recip_tag  (recip_tag),
    .done       (solve_done),
    .j1_re      (),
    .j1_im      (),
    .j0_re      (),
    .j0_im      (),
    .jm_re      (),
    .jm_im      (),
    .c0_re      (),
    .c0_im      (),
    .c0pow      (),
    .fallback   ()
  );

  // BOTH SEQUENCERS
  typedef struct packed {
    logic        boundary;
    logic        busy;
    logic        symbol_done;
    logic        core_ready;
    logic        entry_accept;
    logic [1:0]  bank_release;
    logic        out_push;
    logic        solve_start;
    logic [15:0] c0pow;
    logic [2:0]  phase;
    logic [9:0]  slot;
    logic        tone_bank;
    logic [LANES-1:0] lane_enable;
    logic        acc_enable;
    logic        solver_enable;
    logic        recip_enable;
    logic        initializing;
    logic [1:0]  tone_men;
    logic [1:0]  tone_wen;
    logic [1:0]  tone_ren;
    logic [15:0] tone_addr;
    logic [1:0]  channel_men;
    logic [1:0]  channel_wen;
    logic [1:0]  channel_ren;
    logic [15:0] channel_addr;
    logic        channel_init;
    logic        decision_men;
    logic        decision_wen;
    logic        decision_ren;
    logic [7:0]  decision_addr;
    logic [15:0] decision_din;
    logic        output_men;
    logic        output_wen;
    logic        output_ren;
    logic [7:0]  output_addr;
  } ports_t;

  ports_t             real_ports;
  ports_t             changed_ports;
  pass_t              real_pass [COPIES];
  pass_t              changed_pass [COPIES];
  logic signed [15:0] real_j1 [COPIES];
  logic signed [15:0] changed_j1 [COPIES];
  logic signed [15:0] real_jm [COPIES];
  logic signed [15:0] changed_jm [COPIES];
  logic signed [15:0] real_c0 [COPIES];
  logic signed [15:0] changed_c0 [COPIES];
  logic [7:0]         real_tone_addr [2];
  logic [7:0]         changed_tone_addr [2];
  logic [7:0]         real_channel_addr [2];
  logic [7:0]         changed_channel_addr [2];

  assign solve_start = real_ports.solve_start;
  assign solver_enable = real_ports.solver_enable;
  assign real_ports.tone_addr = {real_tone_addr[1], real_tone_addr[0]};
  assign real_ports.channel_addr = {real_channel_addr[1], real_channel_addr[0]};
  assign changed_ports.tone_addr = {changed_tone_addr[1], changed_tone_addr[0]};
  assign changed_ports.channel_addr = {changed_channel_addr[1], changed_channel_addr[0]};

  pnce_sequencer u_real (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .run           (run),
    .boundary      (real_ports.boundary),
    .busy          (real_ports.busy),
    .symbol_done   (real_ports.symbol_done),
    .core_ready    (real_ports.core_ready),
    .entry_we      (entry_we),
    .entry_tone    (entry_tone),
    .entry_data    (entry_data),
    .entry_accept  (real_ports.entry_accept),
    .bank_full     (bank_full),
    .bank_release  (real_ports.bank_release),
    .intake_we     (intake_we),
    .intake_addr   (intake_addr),
    .out_room      (out_room),
    .out_rd_en     (out_rd_en),
    .out_rd_addr   (out_rd_addr),
    .out_push      (real_ports.out_push),
    .solve_start   (real_ports.solve_start),
    .solve_done    (solve_done),
    .j1_re         (j1_re),
    .j1_im         (j1_im),
    .jm_re         (jm_re),
    .jm_im         (jm_im),
    .c0_re         (c0_re),
    .c0_im         (c0_im),
    .c0pow_in      (c0pow_in),
    .pass_copy     (real_pass),
    .j1_copy       (real_j1),
    .jm_copy       (real_jm),
    .c0_copy       (real_c0),
    .c0pow         (real_ports.c0pow),
    .phase         (real_ports.phase),
    .slot          (real_ports.slot),
    .tone_bank     (real_ports.tone_bank),
    .lane_enable   (real_ports.lane_enable),
    .acc_enable    (real_ports.acc_enable),
    .solver_enable (real_ports.solver_enable),
    .recip_enable  (real_ports.recip_enable),
    .initializing  (real_ports.initializing),
    .p1_pilot      (p1_pilot),
    .p2_pilot      (p2_pilot),
    .decision_index(decision_index),
    .tone_men      (real_ports.tone_men),
    .tone_wen      (real_ports.tone_wen),
    .tone_ren      (real_ports.tone_ren),
    .tone_addr     (real_tone_addr),
    .channel_men   (real_ports.channel_men),
    .channel_wen   (real_ports.channel_wen),
    .channel_ren   (real_ports.channel_ren),
    .channel_addr  (real_channel_addr),
    .channel_init  (real_ports.channel_init),
    .decision_men  (real_ports.decision_men),
    .decision_wen  (real_ports.decision_wen),
    .decision_ren  (real_ports.decision_ren),
    .decision_addr (real_ports.decision_addr),
    .decision_din  (real_ports.decision_din),
    .output_men    (real_ports.output_men),
    .output_wen    (real_ports.output_wen),
    .output_ren    (real_ports.output_ren),
    .output_addr   (real_ports.output_addr)
  );

  changed_pnce_sequencer u_changed (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .run           (run),
    .boundary      (changed_ports.boundary),
    .busy          (changed_ports.busy),
    .symbol_done   (changed_ports.symbol_done),
    .core_ready    (changed_ports.core_ready),
    .entry_we      (entry_we),
    .entry_tone    (entry_tone),
    .entry_data    (entry_data),
    .entry_accept  (changed_ports.entry_accept),
    .bank_full     (bank_full),
    .bank_release  (changed_ports.bank_release),
    .intake_we     (intake_we),
    .intake_addr   (intake_addr),
    .out_room      (out_room),
    .out_rd_en     (out_rd_en),
    .out_rd_addr   (out_rd_addr),
    .out_push      (changed_ports.out_push),
    .solve_start   (changed_ports.solve_start),
    .solve_done    (solve_done),
    .j1_re         (j1_re),
    .j1_im         (j1_im),
    .jm_re         (jm_re),
    .jm_im         (jm_im),
    .c0_re         (c0_re),
    .c0_im         (c0_im),
    .c0pow_in      (c0pow_in),
    .pass_copy     (changed_pass),
    .j1_copy       (changed_j1),
    .jm_copy       (changed_jm),
    .c0_copy       (changed_c0),
    .c0pow         (changed_ports.c0pow),
    .phase         (changed_ports.phase),
    .slot          (changed_ports.slot),
    .tone_bank     (changed_ports.tone_bank),
    .lane_enable   (changed_ports.lane_enable),
    .acc_enable    (changed_ports.acc_enable),
    .solver_enable (changed_ports.solver_enable),
    .recip_enable  (changed_ports.recip_enable),
    .initializing  (changed_ports.initializing),
    .p1_pilot      (p1_pilot),
    .p2_pilot      (p2_pilot),
    .decision_index(decision_index),
    .tone_men      (changed_ports.tone_men),
    .tone_wen      (changed_ports.tone_wen),
    .tone_ren      (changed_ports.tone_ren),
    .tone_addr     (changed_tone_addr),
    .channel_men   (changed_ports.channel_men),
    .channel_wen   (changed_ports.channel_wen),
    .channel_ren   (changed_ports.channel_ren),
    .channel_addr  (changed_channel_addr),
    .channel_init  (changed_ports.channel_init),
    .decision_men  (changed_ports.decision_men),
    .decision_wen  (changed_ports.decision_wen),
    .decision_ren  (changed_ports.decision_ren),
    .decision_addr (changed_ports.decision_addr),
    .decision_din  (changed_ports.decision_din),
    .output_men    (changed_ports.output_men),
    .output_wen    (changed_ports.output_wen),
    .output_ren    (changed_ports.output_ren),
    .output_addr   (changed_ports.output_addr)
  );

  // START IN RESET
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // EQUAL OUTPUTS IN EVERY STEP
  always_comb begin
    assert (real_ports == changed_ports);
    assert (u_real.coefficient_load == u_changed.coefficient_load);
    for (int i = 0; i < COPIES; i++) begin
      assert (real_pass[i] == changed_pass[i]);
      assert ({real_j1[i], real_jm[i], real_c0[i]} == {changed_j1[i], changed_jm[i], changed_c0[i]});
    end
  end

  // INDUCTION INVARIANTS
  // The proof closes by induction only with these. They hold the two copies together
  // register by register except solving. The changed solving is high whenever the real
  // one is, and the real one is high whenever the solver is busy or done.
  localparam logic [4:0] SOLVER_IDLE = 5'd0;  // ST_IDLE of pnce_solver

  logic solver_idle;
  logic solver_pass;
  logic solver_held;

  assign solver_idle = u_solver.state == SOLVER_IDLE;
  assign solver_pass = (u_real.pass == PASS_S1) || (u_real.pass == PASS_S2);
  assign solver_held = u_real.hold_copy_q[LANES];

  always_comb begin
    assert ({u_real.pass, u_real.slot, u_real.phase, u_real.init_addr, u_real.init_wait, u_real.init_active} ==
            {u_changed.pass, u_changed.slot, u_changed.phase, u_changed.init_addr, u_changed.init_wait, u_changed.init_active});
    assert ({u_real.core_ready, u_real.tone_bank, u_real.solved, u_real.boundary, u_real.symbol_done, u_real.solve_start} ==
            {u_changed.core_ready, u_changed.tone_bank, u_changed.solved, u_changed.boundary, u_changed.symbol_done, u_changed.solve_start});
    assert ({u_real.bank_release, u_real.entry_pending, u_real.entry_addr, u_real.entry_word, u_real.c0pow} ==
            {u_changed.bank_release, u_changed.entry_pending, u_changed.entry_addr, u_changed.entry_word, u_changed.c0pow});
    for (int i = 0; i < COPIES; i++) begin
      assert (u_real.hold_copy_q[i] == u_changed.hold_copy_q[i]);
    end
    assert (!u_real.solving || u_changed.solving);
    assert (u_real.solving || (solver_idle && !solve_done));
    assert (solver_idle || (solver_pass && !u_real.solved && !solver_held));
    assert (!solve_done || (solver_idle && solver_pass && !u_real.solved && !solver_held && u_solver_gate.u_gate.enabled));
    assert (!solve_start || (solver_idle && !solve_done && solver_pass && !u_real.solved && !solver_held));
    assert (!(u_real.solved || solver_held) || u_real.pass == PASS_S2);
  end

endmodule
