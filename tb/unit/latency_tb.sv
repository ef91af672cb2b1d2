module latency_tb;
  import pnce_pkg::*;

  localparam int SYMBOLS = 2;

  // CLOCKS
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  always #3.636 core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #10.0 reg_clk = ~reg_clk;
  end

  // DUT
  logic        core_rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic [31:0] s_tone_tdata = '0;
  logic        s_tone_tvalid = 1'b0;
  logic        s_tone_tlast = 1'b0;
  logic        s_tone_tready;
  logic [47:0] m_out_tdata;
  logic        m_out_tvalid;
  logic        m_out_tlast;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [5:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic [8:0]  scan_out;
  logic [47:0] bist_rdata;

  pnce dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .s_tone_tdata (s_tone_tdata),
    .s_tone_tvalid(s_tone_tvalid),
    .s_tone_tlast (s_tone_tlast),
    .s_tone_tready(s_tone_tready),
    .m_out_tdata  (m_out_tdata),
    .m_out_tvalid (m_out_tvalid),
    .m_out_tlast  (m_out_tlast),
    .m_out_tready (1'b1),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out),
    .bist_en      (1'b0),
    .bist_sel     ('0),
    .bist_addr    ('0),
    .bist_wdata   ('0),
    .bist_men     (1'b0),
    .bist_wen     (1'b0),
    .bist_ren     (1'b0),
    .bist_rdata   (bist_rdata)
  );

  // GATED REGISTERS AGAINST RELEASE 1.2
  bind pnce_mac_array mac_array_shadow u_shadow (.*);

  // MEASUREMENT AT THE MACRO PORTS
  // A tone-bank read of address k starts a count for tone k, and every later channel-bank
  // write of address k outside the initialization pass reads it off.
  longint cycle = 0;
  longint read_cycle [256];
  int     writes = 0;
  int     lowest = 1 << 30;
  int     highest = -1;
  logic   tone_read [2];
  logic   channel_write [2];
  logic [7:0] tone_addr [2];
  logic [7:0] channel_addr [2];
  int     latency;

  assign tone_read[0] = dut.tone_banks[0].u_bank.men && dut.tone_banks[0].u_bank.ren && !dut.tone_banks[0].u_bank.wen;
  assign tone_read[1] = dut.tone_banks[1].u_bank.men && dut.tone_banks[1].u_bank.ren && !dut.tone_banks[1].u_bank.wen;
  assign channel_write[0] = dut.channel_banks[0].u_bank.men && dut.channel_banks[0].u_bank.wen;
  assign channel_write[1] = dut.channel_banks[1].u_bank.men && dut.channel_banks[1].u_bank.wen;
  assign tone_addr[0] = dut.tone_banks[0].u_bank.addr;
  assign tone_addr[1] = dut.tone_banks[1].u_bank.addr;
  assign channel_addr[0] = dut.channel_banks[0].u_bank.addr;
  assign channel_addr[1] = dut.channel_banks[1].u_bank.addr;

  initial begin
    for (int k = 0; k < 256; k++) begin
      read_cycle[k] = -1;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    for (int b = 0; b < 2; b++) begin
      if (tone_read[b]) begin
        read_cycle[tone_addr[b]] = cycle;
      end
    end
    for (int b = 0; b < 2; b++) begin
      if (channel_write[b] && dut.core_ready) begin
        if (read_cycle[channel_addr[b]] < 0) begin
          $display("FAIL channel write of tone %0d with no tone read before it", channel_addr[b]);
          $finish;
        end
        latency = int'(cycle - read_cycle[channel_addr[b]]);
        lowest = (latency < lowest) ? latency : lowest;
        highest = (latency > highest) ? latency : highest;
        writes++;
      end
    end
  end

  // REGISTER PORT
  task automatic reg_access(input logic [5:0] addr, input logic [15:0] data);
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= 1'b1;
    reg_addr <= addr;
    reg_wdata <= data;
    do @(posedge reg_clk); while (!reg_ack);
    reg_req <= 1'b0;
    repeat (3) @(posedge reg_clk);
  endtask

  // TONES
  int fed = 0;

  always @(posedge core_clk) begin
    if (s_tone_tvalid && s_tone_tready) begin
      fed = fed + 1;
    end
    s_tone_tvalid <= dut.core_ready && (fed < SYMBOLS * 256);
    s_tone_tdata <= $urandom;
    s_tone_tlast <= (fed % 256 == 255);
  end

  // SEQUENCE
  int expected;
  int beats = 0;

  always @(posedge core_clk) begin
    if (m_out_tvalid) begin
      beats++;
    end
  end

  initial begin
    if (!$value$plusargs("expect=%d", expected)) begin
      expected = WRITEBACK_LATENCY;
    end
    repeat (8) @(posedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait (dut.core_ready);
    repeat (20) @(posedge reg_clk);
    // Data-tone entries, which the first decisions overwrite
    reg_access(ADDR_TONE_INDEX, 16'h0010);
    reg_access(ADDR_ENTRY, 16'h0a5a);
    reg_access(ADDR_ENTRY, 16'h05a5);
    reg_access(ADDR_CTRL, 16'h0001);
    fork
      wait (beats == SYMBOLS * 256);
      begin
        repeat (SYMBOLS * 6000 + 4000) @(posedge core_clk);
        $display("FAIL timeout with %0d of %0d output beats", beats, SYMBOLS * 256);
        $finish;
      end
    join_any
    $display("FIGURE writeback_latency %0d", highest);
    if (writes != SYMBOLS * 2 * 256) begin
      $display("FAIL %0d channel writes, expected %0d", writes, SYMBOLS * 2 * 256);
    end else if (lowest != highest) begin
      $display("FAIL write-back latency varies from %0d to %0d cycles", lowest, highest);
    end else if (highest != expected || highest > 22) begin
      $display("FAIL write-back latency %0d cycles, expected %0d and at most 22", highest, expected);
    end else if (dut.u_array.u_shadow.checked == 0) begin
      $display("FAIL the gated registers of the MAC array were never checked");
    end else begin
      $display("FIGURE shadow_cycles %0d", dut.u_array.u_shadow.checked);
      $display("PASS write-back latency %0d cycles over %0d channel writes", highest, writes);
    end
    $finish;
  end

endmodule
