// Release 1.2 register file and handshake, with the later functional changes, beside the gated ones.
module regs_equiv
  import pnce_pkg::*;
(
  input logic        core_clk,
  input logic        reg_clk,
  input logic        core_rst_n,
  input logic        reg_rst_n,
  input logic        initializing,
  input logic        reg_req,
  input logic        reg_write,
  input logic [5:0]  reg_addr,
  input logic [15:0] reg_wdata,
  input logic        core_ready_sync,
  input logic        core_ready,
  input logic        boundary,
  input logic        entry_accept,
  input logic        solve_fallback,
  input logic        s2_done,
  input logic [15:0] j0_re,
  input logic [15:0] j0_im,
  input logic        frame_error,
  input logic        symbol_done,
  input logic        busy
);

  // TOP-LEVEL GATE OF BOTH
  logic regs_clk;

  pnce_clock_gate u_regs_gate (
    .clk    (core_clk),
    .enable (!initializing),
    .scan_en(1'b0),
    .gclk   (regs_clk)
  );

  // RELEASE 1.2
  logic        release_ack;
  logic [15:0] release_rdata;
  logic        release_run;
  settings_t   release_active;
  logic        release_entry_we;
  logic [7:0]  release_entry_tone;
  logic [12:0] release_entry_data;

  release_pnce_regs u_release (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (release_ack),
    .reg_rdata      (release_rdata),
    .core_ready_sync(core_ready_sync),
    .core_clk       (regs_clk),
    .core_free_clk  (core_clk),
    .core_rst_n     (core_rst_n),
    .core_ready     (core_ready),
    .run            (release_run),
    .active         (release_active),
    .boundary       (boundary),
    .entry_we       (release_entry_we),
    .entry_tone     (release_entry_tone),
    .entry_data     (release_entry_data),
    .entry_accept   (entry_accept),
    .solve_fallback (solve_fallback),
    .s2_done        (s2_done),
    .j0_re          (j0_re),
    .j0_im          (j0_im),
    .frame_error    (frame_error),
    .symbol_done    (symbol_done),
    .busy           (busy)
  );

  // GATED
  logic        gated_ack;
  logic [15:0] gated_rdata;
  logic        gated_run;
  settings_t   gated_active;
  logic        gated_entry_we;
  logic [7:0]  gated_entry_tone;
  logic [12:0] gated_entry_data;

  pnce_regs u_gated (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .scan_en        (1'b0),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (gated_ack),
    .reg_rdata      (gated_rdata),
    .core_ready_sync(core_ready_sync),
    .core_clk       (regs_clk),
    .core_free_clk  (core_clk),
    .core_rst_n     (core_rst_n),
    .initializing   (initializing),
    .core_ready     (core_ready),
    .run            (gated_run),
    .active         (gated_active),
    .boundary       (boundary),
    .entry_we       (gated_entry_we),
    .entry_tone     (gated_entry_tone),
    .entry_data     (gated_entry_data),
    .entry_accept   (entry_accept),
    .solve_fallback (solve_fallback),
    .s2_done        (s2_done),
    .j0_re          (j0_re),
    .j0_im          (j0_im),
    .frame_error    (frame_error),
    .symbol_done    (symbol_done),
    .busy           (busy)
  );

  // START IN RESET
  // The holding registers have no reset, so both copies start from one free value.
  logic core_started = 1'b0;
  logic reg_started = 1'b0;

  always_ff @(posedge core_clk) begin
    core_started <= 1'b1;
  end

  always_ff @(posedge reg_clk) begin
    reg_started <= 1'b1;
  end

  always_comb begin
    if (!core_started) begin
      assume (!core_rst_n);
      assume (u_release.u_handshake.hold_rdata == u_gated.u_handshake.hold_rdata);
    end
    if (!reg_started) begin
      assume (!reg_rst_n);
      assume (u_release.u_handshake.hold_write == u_gated.u_handshake.hold_write);
      assume (u_release.u_handshake.hold_addr == u_gated.u_handshake.hold_addr);
      assume (u_release.u_handshake.hold_wdata == u_gated.u_handshake.hold_wdata);
    end
  end

  // EQUAL IN EVERY STEP
  always_comb begin
    assert ({release_ack, release_rdata} == {gated_ack, gated_rdata});
    assert ({release_run, release_active} == {gated_run, gated_active});
    assert ({release_entry_we, release_entry_tone, release_entry_data} == {gated_entry_we, gated_entry_tone, gated_entry_data});
    assert (u_release.cpe_re == u_gated.cpe_re);
    assert (u_release.cpe_im == u_gated.cpe_im);
    assert (u_release.cpe_im_read == u_gated.cpe_im_read);
    assert (u_release.symbols == u_gated.symbols);
    assert (u_release.frame_errors == u_gated.frame_errors);
    assert (u_release.tone_index == u_gated.tone_index);
    assert (u_release.pending == u_gated.pending);
    assert ({u_release.shadow_train, u_release.shadow_forget, u_release.shadow_qam_bits} ==
            {u_gated.shadow_train, u_gated.shadow_forget, u_gated.shadow_qam_bits});
    assert (u_release.done_rdata == u_gated.done_rdata);
    assert (u_release.core_write == u_gated.core_write);
    assert (u_release.core_addr == u_gated.core_addr);
    assert (u_release.core_wdata == u_gated.core_wdata);
    assert (u_release.u_handshake.hold_rdata == u_gated.u_handshake.hold_rdata);
    assert (u_release.u_handshake.hold_write == u_gated.u_handshake.hold_write);
    assert (u_release.u_handshake.hold_addr == u_gated.u_handshake.hold_addr);
    assert (u_release.u_handshake.hold_wdata == u_gated.u_handshake.hold_wdata);
    assert ({u_release.ready_before, u_release.restart_flag} == {u_gated.ready_before, u_gated.restart_flag});
    assert ({u_release.restart_seen, u_release.restart_taken, u_release.restart_taken_seen} ==
            {u_gated.restart_seen, u_gated.restart_taken, u_gated.restart_taken_seen});
    assert ({u_release.cpe_fresh_bit, u_release.cpe_missed_bit} == {u_gated.cpe_fresh_bit, u_gated.cpe_missed_bit});
    assert (u_release.ready_q == u_gated.ready_q);
  end

endmodule
