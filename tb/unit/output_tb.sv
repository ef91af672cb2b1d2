module output_tb;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic        rst_n = 1'b0;
  logic        push = 1'b0;
  logic        port_busy = 1'b0;
  logic [47:0] write_data = '0;
  logic [7:0]  write_addr = '0;
  logic        rd_en;
  logic [7:0]  rd_addr;
  logic [47:0] rd_data;
  logic        full;
  logic [8:0]  room;
  logic [47:0] m_out_tdata;
  logic        m_out_tvalid;
  logic        m_out_tlast;
  logic        m_out_tready = 1'b0;

  pnce_output dut (
    .clk(clk), .rst_n(rst_n), .push(push), .port_busy(port_busy), .rd_en(rd_en),
    .rd_addr(rd_addr), .rd_data(rd_data), .full(full), .room(room), .m_out_tdata(m_out_tdata),
    .m_out_tvalid(m_out_tvalid), .m_out_tlast(m_out_tlast), .m_out_tready(m_out_tready)
  );

  // OUTPUT BUFFER
  pnce_sram_256x48 u_buffer (
    .clk(clk), .scan_en(1'b0), .men(push | rd_en), .wen(push), .ren(~push),
    .addr(push ? write_addr : rd_addr), .din(write_data), .dout(rd_data),
    .bist_active(1'b0), .bist_men(1'b0), .bist_wen(1'b0), .bist_ren(1'b0),
    .bist_addr(8'd0), .bist_din(48'd0)
  );

  int errors = 0;
  int beats_out = 0;
  int full_cycles = 0;
  int push_percent = 40;
  int busy_percent = 10;
  int ready_mode = 0;
  int push_limit = 0;
  int pushed = 0;
  int unread = 0;
  logic pushing = 1'b0;
  logic [47:0] expected [$];

  function automatic logic [47:0] entry(input int symbol, input int tone);
    return {16'(symbol), 16'(tone), 16'(symbol * 40503 + tone * 2654435)};
  endfunction

  // PASS MODEL
  // Writes entries in tone order and never while full, holding the port when it writes.
  always @(posedge clk) begin
    #1;
    push <= 1'b0;
    port_busy <= 1'b0;
    if (pushing && pushed < push_limit && !full && $urandom_range(0, 99) < push_percent) begin
      push <= 1'b1;
      port_busy <= 1'b1;
      write_addr <= 8'(pushed);
      write_data <= entry(pushed / 256, pushed % 256);
      expected.push_back(entry(pushed / 256, pushed % 256));
      pushed <= pushed + 1;
    end else if ($urandom_range(0, 99) < busy_percent) begin
      port_busy <= 1'b1;
    end
  end

  // DEMAPPER MODEL
  always @(posedge clk) begin
    #1;
    case (ready_mode)
      0: m_out_tready <= 1'b1;
      1: m_out_tready <= $urandom_range(0, 1) == 1;
      2: m_out_tready <= 1'b0;
      default: m_out_tready <= $urandom_range(0, 9) == 0;
    endcase
  end

  // STREAM CHECKS
  logic        held = 1'b0;
  logic [47:0] held_data;
  logic        held_last;

  always @(posedge clk) begin
    if (held && (!m_out_tvalid || m_out_tdata != held_data || m_out_tlast != held_last)) begin
      $display("ERROR %0t: TVALID, TDATA or TLAST changed without a transfer", $time);
      errors++;
    end
    if (m_out_tvalid && m_out_tready) begin
      if (expected.size() == 0) begin
        $display("ERROR %0t: beat %h with none expected", $time, m_out_tdata);
        errors++;
      end else begin
        if (m_out_tdata != expected[0]) begin
          $display("ERROR %0t: beat %0d is %h, expected %h", $time, beats_out, m_out_tdata, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
      end
      if (m_out_tlast != (beats_out % 256 == 255)) begin
        $display("ERROR %0t: TLAST %b on beat %0d", $time, m_out_tlast, beats_out);
        errors++;
      end
      beats_out++;
    end
    held <= m_out_tvalid && !m_out_tready;
    held_data <= m_out_tdata;
    held_last <= m_out_tlast;
  end

  // OCCUPANCY CHECKS
  // Entries count as free from the cycle their read is issued.
  always @(negedge clk) begin
    if (rst_n) begin
      if (rd_en && port_busy) begin
        $display("ERROR %0t: read while the pass owns the port", $time);
        errors++;
      end
      if (full != (unread == 256) || room != 9'(256 - unread)) begin
        $display("ERROR %0t: full %b room %0d with %0d unread", $time, full, room, unread);
        errors++;
      end
      if (full) begin
        full_cycles++;
      end
      unread <= unread + int'(push) - int'(rd_en);
    end else begin
      unread <= 0;
      if (m_out_tvalid || full || rd_en) begin
        $display("ERROR %0t: outputs active in reset", $time);
        errors++;
      end
    end
  end

  task automatic wait_drained(input int limit);
    int cycles;
    cycles = 0;
    while ((pushed < push_limit || expected.size() > 0) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (expected.size() > 0 || pushed < push_limit) begin
      $display("ERROR %0t: %0d beats not drained", $time, expected.size());
      errors++;
    end
  endtask

  // WATCHDOG
  initial begin
    #2000000;
    $fatal(1, "FAIL output_tb: watchdog expired");
  end

  initial begin
    int start;
    int full_rate_cycles;
    repeat (4) @(posedge clk);
    #2;
    rst_n = 1'b1;
    pushing = 1'b1;

    // STEADY DRAIN
    push_limit = 2 * 256;
    push_percent = 34;
    busy_percent = 0;
    start = $time;
    wait_drained(5000);
    full_rate_cycles = ($time - start) / 10;

    // RANDOM READY
    ready_mode = 1;
    push_percent = 40;
    busy_percent = 20;
    push_limit = 5 * 256;
    wait_drained(20000);

    // LONG STALL FILLS THE BUFFER
    ready_mode = 2;
    push_percent = 50;
    push_limit = 7 * 256;
    repeat (1200) @(posedge clk);
    if (full_cycles == 0) begin
      $display("ERROR: buffer never reported full");
      errors++;
    end
    ready_mode = 3;
    wait_drained(40000);
    ready_mode = 1;
    push_limit = 9 * 256;
    wait_drained(20000);

    // RESET MID-SYMBOL
    push_limit = 11 * 256;
    repeat (300) @(posedge clk);
    #2;
    rst_n = 1'b0;
    pushing = 1'b0;
    repeat (4) @(posedge clk);
    expected.delete();
    pushed = 0;
    beats_out = 0;
    #2;
    rst_n = 1'b1;

    // FIRST CYCLE AFTER RESET
    pushing = 1'b1;
    ready_mode = 0;
    push_percent = 100;
    push_limit = 1;
    repeat (8) @(posedge clk);
    if (beats_out == 0) begin
      $display("ERROR: no beat within eight cycles of reset");
      errors++;
    end
    ready_mode = 1;
    push_percent = 34;
    push_limit = 3 * 256;
    wait_drained(20000);
    repeat (10) @(posedge clk);

    if (beats_out != 3 * 256) begin
      $display("ERROR: %0d beats after reset, expected %0d", beats_out, 3 * 256);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL output_tb: %0d errors", errors);
    end
    $display("PASS output_tb: 512 beats in %0d cycles with the pass at one in three, %0d cycles full", full_rate_cycles, full_cycles);
    $finish;
  end

endmodule
