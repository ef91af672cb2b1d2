// Release 1.2 output stage beside the gated one, on the same clock, reset and inputs.
module output_equiv (
  input logic        core_clk,
  input logic        rst_n,
  input logic        initializing,
  input logic        push,
  input logic        port_busy,
  input logic [47:0] rd_data,
  input logic        m_out_tready
);

  // TOP-LEVEL GATE OF BOTH
  logic output_clk;

  pnce_clock_gate u_output_gate (
    .clk    (core_clk),
    .enable (!initializing),
    .scan_en(1'b0),
    .gclk   (output_clk)
  );

  // RELEASE 1.2
  logic        release_rd_en;
  logic [7:0]  release_rd_addr;
  logic        release_full;
  logic [8:0]  release_room;
  logic [47:0] release_tdata;
  logic        release_tvalid;
  logic        release_tlast;

  release_pnce_output u_release (
    .clk         (output_clk),
    .rst_n       (rst_n),
    .push        (push),
    .port_busy   (port_busy),
    .rd_en       (release_rd_en),
    .rd_addr     (release_rd_addr),
    .rd_data     (rd_data),
    .full        (release_full),
    .room        (release_room),
    .m_out_tdata (release_tdata),
    .m_out_tvalid(release_tvalid),
    .m_out_tlast (release_tlast),
    .m_out_tready(m_out_tready)
  );

  // GATED
  logic        gated_rd_en;
  logic [7:0]  gated_rd_addr;
  logic        gated_full;
  logic [8:0]  gated_room;
  logic [47:0] gated_tdata;
  logic        gated_tvalid;
  logic        gated_tlast;

  pnce_output u_gated (
    .clk         (output_clk),
    .rst_n       (rst_n),
    .free_clk    (core_clk),
    .scan_en     (1'b0),
    .initializing(initializing),
    .push        (push),
    .port_busy   (port_busy),
    .rd_en       (gated_rd_en),
    .rd_addr     (gated_rd_addr),
    .rd_data     (rd_data),
    .full        (gated_full),
    .room        (gated_room),
    .m_out_tdata (gated_tdata),
    .m_out_tvalid(gated_tvalid),
    .m_out_tlast (gated_tlast),
    .m_out_tready(m_out_tready)
  );

  // START IN RESET
  logic started = 1'b0;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // The pass never writes a full buffer
  always_comb begin
    assume (!(push && release_full));
  end

  // EQUAL IN EVERY STEP
  always_comb begin
    assert ({release_rd_en, release_rd_addr, release_full, release_room} == {gated_rd_en, gated_rd_addr, gated_full, gated_room});
    assert ({release_tdata, release_tvalid, release_tlast} == {gated_tdata, gated_tvalid, gated_tlast});
    assert (u_release.skid_data == u_gated.skid_data);
    assert (u_release.skid_last == u_gated.skid_last);
  end

endmodule
