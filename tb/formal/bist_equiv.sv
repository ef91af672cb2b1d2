// Release 1.2 BIST port stage beside the gated one, on the same clock and pins.
module bist_equiv (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        bist_en,
  input logic [2:0]  bist_sel,
  input logic [7:0]  bist_addr,
  input logic [47:0] bist_wdata,
  input logic        bist_men,
  input logic        bist_wen,
  input logic        bist_ren
);

  // RELEASE 1.2
  release_bist_port u_release (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .bist_en   (bist_en),
    .bist_sel  (bist_sel),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren)
  );

  // GATED
  logic [5:0]  active;
  logic [2:0]  access_sel;
  logic [7:0]  access_addr;
  logic [47:0] access_wdata;
  logic        access_men;
  logic        access_wen;
  logic        access_ren;

  pnce_bist_port u_gated (
    .clk         (core_clk),
    .scan_en     (1'b0),
    .core_rst_n  (core_rst_n),
    .bist_en     (bist_en),
    .bist_sel    (bist_sel),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .active      (active),
    .access_sel  (access_sel),
    .access_addr (access_addr),
    .access_wdata(access_wdata),
    .access_men  (access_men),
    .access_wen  (access_wen),
    .access_ren  (access_ren)
  );

  // EQUAL START
  // No register of the stage has a reset, so both copies start from one free state.
  logic started = 1'b0;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (u_release.bist_sampled == {u_gated.sampled_en, u_gated.sampled_sel, u_gated.sampled});
      assume (u_release.bist_waiting == {u_gated.waiting_en, u_gated.waiting_sel, u_gated.waiting});
      assume (u_release.bist_access == {u_gated.access_en, u_gated.access_sel, u_gated.access});
      assume (u_release.u_bist_reset_sync.meta == u_gated.u_reset_sync.meta);
      assume (u_release.bist_core_released == u_gated.core_released);
      assume (u_release.bist_released_before == u_gated.released_before);
    end
  end

  // SAME AT THE MACROS AND BIST_RDATA
  // The selects and the read-data select match in every step, and the access word
  // whenever the access stage holds an access.
  always_comb begin
    assert (u_release.bist_active == active);
    assert (u_release.bist_access.sel == access_sel);
    if (u_release.bist_access.en) begin
      assert ({u_release.bist_access.addr, u_release.bist_access.wdata} == {access_addr, access_wdata});
      assert ({u_release.bist_access.men, u_release.bist_access.wen, u_release.bist_access.ren} == {access_men, access_wen, access_ren});
    end
  end

endmodule
