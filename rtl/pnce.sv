// Joint phase-noise and channel estimator of one polarization, top level.
module pnce
  import pnce_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic [31:0] s_tone_tdata,
  input  logic        s_tone_tvalid,
  input  logic        s_tone_tlast,
  output logic        s_tone_tready,

  output logic [47:0] m_out_tdata,
  output logic        m_out_tvalid,
  output logic        m_out_tlast,
  input  logic        m_out_tready,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,        // stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out,

  input  logic        bist_en,
  input  logic [2:0]  bist_sel,
  input  logic [7:0]  bist_addr,
  input  logic [47:0] bist_wdata,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  output logic [47:0] bist_rdata
);

  assign scan_out = '0;

  // RESETS
  logic core_rst_sync_n;
  logic reg_rst_sync_n;

  pnce_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_sync_n)
  );

  pnce_reset_sync u_reg_reset (
    .clk      (reg_clk),
    .rst_n_in (reg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(reg_rst_sync_n)
  );

  // SEQUENCER SIGNALS
  pass_t              pass_copy [COPIES];
  logic signed [15:0] j1_copy [COPIES];
  logic signed [15:0] jm_copy [COPIES];
  logic signed [15:0] c0_copy [COPIES];
  logic [15:0]        c0pow;
  logic [2:0]         phase;
  logic signed [9:0]  slot;
  logic               tone_bank;
  logic [LANES-1:0]   lane_enable;
  logic               acc_enable;
  logic               solver_enable;
  logic               recip_enable;
  logic               initializing;
  logic               core_ready;
  logic               boundary;
  logic               busy;
  logic               symbol_done;

  // CLOCK GATES
  logic lane_clk [LANES];
  logic acc_clk;
  logic solver_clk;
  logic recip_clk;
  logic intake_clk;
  logic output_clk;
  logic regs_clk;

  for (genvar l = 0; l < LANES; l++) begin : lane_gates
    pnce_clock_gate u_gate (
      .clk    (core_clk),
      .enable (lane_enable[l]),
      .scan_en(scan_en),
      .gclk   (lane_clk[l])
    );
  end

  pnce_clock_gate u_acc_gate (
    .clk    (core_clk),
    .enable (acc_enable),
    .scan_en(scan_en),
    .gclk   (acc_clk)
  );

  pnce_clock_gate u_solver_gate (
    .clk    (core_clk),
    .enable (solver_enable),
    .scan_en(scan_en),
    .gclk   (solver_clk)
  );

  pnce_clock_gate u_recip_gate (
    .clk    (core_clk),
    .enable (recip_enable),
    .scan_en(scan_en),
    .gclk   (recip_clk)
  );

  // The intake, the output stage and the register file never stall. Their clocks stop
  // during the initialization pass, when they have nothing to do. The output stage and the
  // register file gate their rarely loaded registers themselves, from core_clk.
  pnce_clock_gate u_intake_gate (
    .clk    (core_clk),
    .enable (!initializing),
    .scan_en(scan_en),
    .gclk   (intake_clk)
  );

  pnce_clock_gate u_output_gate (
    .clk    (core_clk),
    .enable (!initializing),
    .scan_en(scan_en),
    .gclk   (output_clk)
  );

  pnce_clock_gate u_regs_gate (
    .clk    (core_clk),
    .enable (!initializing),
    .scan_en(scan_en),
    .gclk   (regs_clk)
  );

  // REGISTER PORT
  logic      core_ready_sync;
  logic      run;
  settings_t active;
  logic      entry_we;
  logic [7:0] entry_tone;
  logic [12:0] entry_data;
  logic      entry_accept;
  logic      solve_fallback;
  logic      frame_error;
  logic      s2_done;
  logic signed [15:0] j0_re;
  logic signed [15:0] j0_im;

  // The register side sees a core reset at once through its own reset synchronizer of
  // core_rst_n, so that a request sampled after the reset has begun waits instead of
  // being passed to the core and cut. core_ready itself takes the two flops, which
  // only matters for its rise at the end of the initialization pass.
  logic ready_synced;
  logic core_rst_reg_n;

  pnce_sync u_ready_sync (
    .clk  (reg_clk),
    .rst_n(reg_rst_sync_n),
    .d    (core_ready),
    .q    (ready_synced)
  );

  pnce_reset_sync u_core_reset_reg (
    .clk      (reg_clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_reg_n)
  );

  assign core_ready_sync = ready_synced & core_rst_reg_n;

  pnce_regs u_regs (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_sync_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .core_ready_sync(core_ready_sync),
    .scan_en        (scan_en),
    .core_clk       (regs_clk),
    .core_free_clk  (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .initializing   (initializing),
    .core_ready     (core_ready),
    .run            (run),
    .active         (active),
    .boundary       (boundary),
    .entry_we       (entry_we),
    .entry_tone     (entry_tone),
    .entry_data     (entry_data),
    .entry_accept   (entry_accept),
    .solve_fallback (solve_fallback),
    .s2_done        (s2_done),
    .j0_re          (j0_re),
    .j0_im          (j0_im),
    .frame_error    (frame_error),
    .symbol_done    (symbol_done),
    .busy           (busy)
  );

  // INTAKE
  logic [1:0]  intake_we;
  logic [7:0]  intake_addr;
  logic [31:0] intake_din;
  logic [1:0]  bank_full;
  logic [1:0]  bank_release;

  pnce_intake u_intake (
    .clk          (intake_clk),
    .rst_n        (core_rst_sync_n),
    .s_tone_tdata (s_tone_tdata),
    .s_tone_tvalid(s_tone_tvalid),
    .s_tone_tlast (s_tone_tlast),
    .s_tone_tready(s_tone_tready),
    .core_ready   (core_ready),
    .bank_we      (intake_we),
    .bank_addr    (intake_addr),
    .bank_din     (intake_din),
    .bank_full    (bank_full),
    .bank_release (bank_release),
    .frame_error  (frame_error)
  );

  // OUTPUT STAGE
  logic        out_push;
  logic        out_rd_en;
  logic [7:0]  out_rd_addr;
  logic [47:0] output_dout;
  logic [8:0]  out_room;

  pnce_output u_output (
    .clk         (output_clk),
    .rst_n       (core_rst_sync_n),
    .push        (out_push),
    .port_busy   (out_push),
    .rd_en       (out_rd_en),
    .rd_addr     (out_rd_addr),
    .rd_data     (output_dout),
    .full        (),
    .room        (out_room),
    .m_out_tdata (m_out_tdata),
    .m_out_tvalid(m_out_tvalid),
    .m_out_tlast (m_out_tlast),
    .m_out_tready(m_out_tready)
  );

  // SEQUENCER
  logic               solve_start;
  logic               solve_done;
  logic signed [15:0] j1_re;
  logic signed [15:0] j1_im;
  logic signed [15:0] jm_re;
  logic signed [15:0] jm_im;
  logic signed [15:0] c0_re;
  logic signed [15:0] c0_im;
  logic [15:0]        solved_c0pow;
  logic               p1_pilot;
  logic               p2_pilot;
  logic [11:0]        decision_index;
  logic [1:0]         tone_men;
  logic [1:0]         tone_wen;
  logic [1:0]         tone_ren;
  logic [7:0]         tone_addr [2];
  logic [1:0]         channel_men;
  logic [1:0]         channel_wen;
  logic [1:0]         channel_ren;
  logic [7:0]         channel_addr [2];
  logic               channel_init;
  logic               decision_men;
  logic               decision_wen;
  logic               decision_ren;
  logic [7:0]         decision_addr;
  logic [15:0]        decision_din;
  logic               output_men;
  logic               output_wen;
  logic               output_ren;
  logic [7:0]         output_addr;

  pnce_sequencer u_sequencer (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .run           (run),
    .boundary      (boundary),
    .busy          (busy),
    .symbol_done   (symbol_done),
    .core_ready    (core_ready),
    .entry_we      (entry_we),
    .entry_tone    (entry_tone),
    .entry_data    (entry_data),
    .entry_accept  (entry_accept),
    .bank_full     (bank_full),
    .bank_release  (bank_release),
    .intake_we     (intake_we),
    .intake_addr   (intake_addr),
    .out_room      (out_room),
    .out_rd_en     (out_rd_en),
    .out_rd_addr   (out_rd_addr),
    .out_push      (out_push),
    .solve_start   (solve_start),
    .solve_done    (solve_done),
    .j1_re         (j1_re),
    .j1_im         (j1_im),
    .jm_re         (jm_re),
    .jm_im         (jm_im),
    .c0_re         (c0_re),
    .c0_im         (c0_im),
    .c0pow_in      (solved_c0pow),
    .pass_copy     (pass_copy),
    .j1_copy       (j1_copy),
    .jm_copy       (jm_copy),
    .c0_copy       (c0_copy),
    .c0pow         (c0pow),
    .phase         (phase),
    .slot          (slot),
    .tone_bank     (tone_bank),
    .lane_enable   (lane_enable),
    .acc_enable    (acc_enable),
    .solver_enable (solver_enable),
    .recip_enable  (recip_enable),
    .initializing  (initializing),
    .p1_pilot      (p1_pilot),
    .p2_pilot      (p2_pilot),
    .decision_index(decision_index),
    .tone_men      (tone_men),
    .tone_wen      (tone_wen),
    .tone_ren      (tone_ren),
    .tone_addr     (tone_addr),
    .channel_men   (channel_men),
    .channel_wen   (channel_wen),
    .channel_ren   (channel_ren),
    .channel_addr  (channel_addr),
    .channel_init  (channel_init),
    .decision_men  (decision_men),
    .decision_wen  (decision_wen),
    .decision_ren  (decision_ren),
    .decision_addr (decision_addr),
    .decision_din  (decision_din),
    .output_men    (output_men),
    .output_wen    (output_wen),
    .output_ren    (output_ren),
    .output_addr   (output_addr)
  );

  // PASS DATAPATH
  logic [31:0]        tone_dout [2];
  logic [47:0]        channel_dout [2];
  logic [15:0]        decision_dout;
  logic [47:0]        pass_channel_din;
  logic [47:0]        channel_din;
  logic [47:0]        output_din;
  logic signed [15:0] slice_re;
  logic signed [15:0] slice_im;
  logic [11:0]        slice_index;
  logic [11:0]        point_index;
  logic               point_pilot;
  logic signed [15:0] point_re;
  logic signed [15:0] point_im;
  logic [31:0]        point_power;
  logic               rq_valid;
  logic [31:0]        rq_m;
  logic signed [6:0]  rq_c;
  logic [3:0]         rq_tag;
  logic               recip_in_valid;
  logic [31:0]        recip_in_m;
  logic signed [6:0]  recip_in_c;
  logic [3:0]         recip_in_tag;
  logic               recip_valid;
  logic [15:0]        recip_mant;
  logic [5:0]         recip_shift;
  logic [15:0]        recip_fixed;
  logic [3:0]         recip_tag;
  logic               sol_valid;
  logic [1:0]         sol_op;
  logic signed [15:0] sol_a_re;
  logic signed [15:0] sol_a_im;
  logic signed [15:0] sol_b_re;
  logic signed [15:0] sol_b_im;
  logic signed [5:0]  sol_shift;
  logic signed [15:0] sol_res_re;
  logic signed [15:0] sol_res_im;
  logic signed [32:0] sol_wide_re;
  logic signed [ACC-1:0] g11;
  logic signed [ACC-1:0] g22;
  logic signed [ACC-1:0] g33;
  logic signed [ACC-1:0] g12_re;
  logic signed [ACC-1:0] g12_im;
  logic signed [ACC-1:0] g13_re;
  logic signed [ACC-1:0] g13_im;
  logic signed [ACC-1:0] b1_re;
  logic signed [ACC-1:0] b1_im;
  logic signed [ACC-1:0] b2_re;
  logic signed [ACC-1:0] b2_im;
  logic signed [ACC-1:0] b3_re;
  logic signed [ACC-1:0] b3_im;

  pnce_mac_array u_array (
    .clk           (core_clk),
    .lane_clk      (lane_clk),
    .acc_clk       (acc_clk),
    .acc_enable    (acc_enable),
    .scan_en       (scan_en),
    .rst_n         (core_rst_sync_n),
    .pass_copy     (pass_copy),
    .phase         (phase),
    .slot          (slot),
    .forget_shift  (active.forget),
    .tone_bank     (tone_bank),
    .j1_copy       (j1_copy),
    .jm_copy       (jm_copy),
    .c0_copy       (c0_copy),
    .c0pow         (c0pow),
    .tone_dout     (tone_dout),
    .channel_dout  (channel_dout),
    .decision_dout (decision_dout[12:0]),
    .channel_din   (pass_channel_din),
    .output_din    (output_din),
    .decision_index(decision_index),
    .p1_pilot      (p1_pilot),
    .p2_pilot      (p2_pilot),
    .slice_re      (slice_re),
    .slice_im      (slice_im),
    .slice_index   (slice_index),
    .point_index   (point_index),
    .point_pilot   (point_pilot),
    .point_re      (point_re),
    .point_im      (point_im),
    .point_power   (point_power),
    .rq_valid      (rq_valid),
    .rq_m          (rq_m),
    .rq_c          (rq_c),
    .rq_tag        (rq_tag),
    .recip_in_valid(recip_in_valid),
    .recip_in_m    (recip_in_m),
    .recip_in_c    (recip_in_c),
    .recip_in_tag  (recip_in_tag),
    .recip_mant    (recip_mant),
    .recip_shift   (recip_shift),
    .recip_fixed   (recip_fixed),
    .sol_valid     (sol_valid),
    .sol_op        (sol_op),
    .sol_a_re      (sol_a_re),
    .sol_a_im      (sol_a_im),
    .sol_b_re      (sol_b_re),
    .sol_b_im      (sol_b_im),
    .sol_shift     (sol_shift),
    .sol_res_re    (sol_res_re),
    .sol_res_im    (sol_res_im),
    .sol_wide_re   (sol_wide_re),
    .g11           (g11),
    .g22           (g22),
    .g33           (g33),
    .g12_re        (g12_re),
    .g12_im        (g12_im),
    .g13_re        (g13_re),
    .g13_im        (g13_im),
    .b1_re         (b1_re),
    .b1_im         (b1_im),
    .b2_re         (b2_re),
    .b2_im         (b2_im),
    .b3_re         (b3_re),
    .b3_im         (b3_im)
  );

  pnce_slicer u_slicer (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .qam_bits   (active.qam_bits),
    .e_re       (slice_re),
    .e_im       (slice_im),
    .slice_index(slice_index),
    .point_index(point_index),
    .pilot      (point_pilot),
    .x_re       (point_re),
    .x_im       (point_im),
    .x_power    (point_power)
  );

  pnce_recip u_recip (
    .clk      (recip_clk),
    .rst_n    (core_rst_sync_n),
    .in_valid (recip_in_valid),
    .in_m     (recip_in_m),
    .in_c     (recip_in_c),
    .in_tag   (recip_in_tag),
    .out_valid(recip_valid),
    .out_mant (recip_mant),
    .out_shift(recip_shift),
    .out_fixed(recip_fixed),
    .out_tag  (recip_tag)
  );

  pnce_solver u_solver (
    .clk        (solver_clk),
    .rst_n      (core_rst_sync_n),
    .start      (solve_start),
    .train      (active.train),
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
    .sol_valid  (sol_valid),
    .sol_op     (sol_op),
    .sol_a_re   (sol_a_re),
    .sol_a_im   (sol_a_im),
    .sol_b_re   (sol_b_re),
    .sol_b_im   (sol_b_im),
    .sol_shift  (sol_shift),
    .sol_res_re (sol_res_re),
    .sol_res_im (sol_res_im),
    .sol_wide_re(sol_wide_re),
    .rq_valid   (rq_valid),
    .rq_m       (rq_m),
    .rq_c       (rq_c),
    .rq_tag     (rq_tag),
    .recip_valid(recip_valid),
    .recip_mant (recip_mant),
    .recip_shift(recip_shift),
    .recip_tag  (recip_tag),
    .done       (solve_done),
    .j1_re      (j1_re),
    .j1_im      (j1_im),
    .j0_re      (j0_re),
    .j0_im      (j0_im),
    .jm_re      (jm_re),
    .jm_im      (jm_im),
    .c0_re      (c0_re),
    .c0_im      (c0_im),
    .c0pow      (solved_c0pow),
    .fallback   (solve_fallback)
  );

  // J0 of the second solve is valid in the cycle of solve_done during S2.
  assign s2_done = solve_done && (pass_copy[COPIES-1] == PASS_S2);

  // BIST BOUNDARY
  logic [5:0]  bist_active;
  logic [2:0]  bist_access_sel;
  logic [7:0]  bist_access_addr;
  logic [47:0] bist_access_wdata;
  logic        bist_access_men;
  logic        bist_access_wen;
  logic        bist_access_ren;

  pnce_bist_port u_bist_port (
    .clk         (core_clk),
    .scan_en     (scan_en),
    .core_rst_n  (core_rst_n),
    .bist_en     (bist_en),
    .bist_sel    (bist_sel),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .active      (bist_active),
    .access_sel  (bist_access_sel),
    .access_addr (bist_access_addr),
    .access_wdata(bist_access_wdata),
    .access_men  (bist_access_men),
    .access_wen  (bist_access_wen),
    .access_ren  (bist_access_ren)
  );

  // MEMORIES
  assign channel_din = channel_init ? {ONE_Q14, 16'd0, ONE_Q9} : pass_channel_din;

  for (genvar b = 0; b < 2; b++) begin : tone_banks
    pnce_sram_256x32 u_bank (
      .clk        (core_clk),
      .scan_en    (scan_en),
      .men        (tone_men[b]),
      .wen        (tone_wen[b]),
      .ren        (tone_ren[b]),
      .addr       (tone_addr[b]),
      .din        (intake_din),
      .dout       (tone_dout[b]),
      .bist_active(bist_active[BIST_TONE0 + b]),
      .bist_men   (bist_access_men),
      .bist_wen   (bist_access_wen),
      .bist_ren   (bist_access_ren),
      .bist_addr  (bist_access_addr),
      .bist_din   (bist_access_wdata[31:0])
    );
  end

  for (genvar b = 0; b < 2; b++) begin : channel_banks
    pnce_sram_256x48 u_bank (
      .clk        (core_clk),
      .scan_en    (scan_en),
      .men        (channel_men[b]),
      .wen        (channel_wen[b]),
      .ren        (channel_ren[b]),
      .addr       (channel_addr[b]),
      .din        (channel_din),
      .dout       (channel_dout[b]),
      .bist_active(bist_active[BIST_CHANNEL0 + b]),
      .bist_men   (bist_access_men),
      .bist_wen   (bist_access_wen),
      .bist_ren   (bist_access_ren),
      .bist_addr  (bist_access_addr),
      .bist_din   (bist_access_wdata)
    );
  end

  pnce_sram_256x16 u_decision_bank (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .men        (decision_men),
    .wen        (decision_wen),
    .ren        (decision_ren),
    .addr       (decision_addr),
    .din        (decision_din),
    .dout       (decision_dout),
    .bist_active(bist_active[BIST_DECISION]),
    .bist_men   (bist_access_men),
    .bist_wen   (bist_access_wen),
    .bist_ren   (bist_access_ren),
    .bist_addr  (bist_access_addr),
    .bist_din   (bist_access_wdata[15:0])
  );

  pnce_sram_256x48 u_output_buffer (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .men        (output_men),
    .wen        (output_wen),
    .ren        (output_ren),
    .addr       (output_addr),
    .din        (output_din),
    .dout       (output_dout),
    .bist_active(bist_active[BIST_OUTPUT]),
    .bist_men   (bist_access_men),
    .bist_wen   (bist_access_wen),
    .bist_ren   (bist_access_ren),
    .bist_addr  (bist_access_addr),
    .bist_din   (bist_access_wdata)
  );

  // BIST READ DATA
  always_ff @(posedge core_clk) begin
    case (bist_access_sel)
      BIST_TONE0: bist_rdata <= {16'd0, tone_dout[0]};
      BIST_TONE1: bist_rdata <= {16'd0, tone_dout[1]};
      BIST_CHANNEL0: bist_rdata <= channel_dout[0];
      BIST_CHANNEL1: bist_rdata <= channel_dout[1];
      BIST_DECISION: bist_rdata <= {32'd0, decision_dout};
      BIST_OUTPUT: bist_rdata <= output_dout;
      default: bist_rdata <= '0;
    endcase
  end

endmodule
