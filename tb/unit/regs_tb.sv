module regs_tb;
  import pnce_pkg::*;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  always #3.636 core_clk = ~core_clk;
  always #10 reg_clk = ~reg_clk;

  logic        core_rst_port = 1'b0;
  logic        reg_rst_port = 1'b0;
  logic        test_mode = 1'b0;
  logic        core_rst_n;
  logic        reg_rst_n;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [5:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic        core_ready = 1'b0;
  logic        initializing = 1'b0;
  logic        regs_clk;
  logic        core_ready_sync;
  logic        run;
  settings_t   active;
  logic        boundary = 1'b0;
  logic        entry_we;
  logic [7:0]  entry_tone;
  logic [12:0] entry_data;
  logic        entry_accept;
  logic        solve_fallback = 1'b0;
  logic        s2_done = 1'b0;
  logic [15:0] j0_re = '0;
  logic [15:0] j0_im = '0;
  logic        frame_error = 1'b0;
  logic        symbol_done = 1'b0;
  logic        busy = 1'b0;

  // RESETS, CORE_READY AND CLOCK GATE AS AT THE TOP
  pnce_reset_sync u_core_reset (.clk(core_clk), .rst_n_in(core_rst_port), .test_mode(test_mode), .rst_n_out(core_rst_n));
  pnce_reset_sync u_reg_reset (.clk(reg_clk), .rst_n_in(reg_rst_port), .test_mode(test_mode), .rst_n_out(reg_rst_n));

  logic ready_synced;
  logic core_rst_reg_n;
  pnce_sync u_ready_sync (.clk(reg_clk), .rst_n(reg_rst_n), .d(core_ready), .q(ready_synced));
  pnce_reset_sync u_core_reset_reg (.clk(reg_clk), .rst_n_in(core_rst_port), .test_mode(test_mode), .rst_n_out(core_rst_reg_n));
  assign core_ready_sync = ready_synced & core_rst_reg_n;
  pnce_clock_gate u_regs_gate (.clk(core_clk), .enable(!initializing), .scan_en(1'b0), .gclk(regs_clk));

  pnce_regs dut (
    .reg_clk(reg_clk), .reg_rst_n(reg_rst_n), .reg_req(reg_req), .reg_write(reg_write),
    .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .core_ready_sync(core_ready_sync), .core_clk(regs_clk), .core_free_clk(core_clk),
    .core_rst_n(core_rst_n), .initializing(initializing), .scan_en(1'b0),
    .core_ready(core_ready), .run(run), .active(active), .boundary(boundary), .entry_we(entry_we),
    .entry_tone(entry_tone), .entry_data(entry_data), .entry_accept(entry_accept),
    .solve_fallback(solve_fallback), .s2_done(s2_done), .j0_re(j0_re), .j0_im(j0_im),
    .frame_error(frame_error), .symbol_done(symbol_done), .busy(busy)
  );

  int errors = 0;

  task automatic fail(input string text);
    $display("ERROR %0t: %s", $time, text);
    errors++;
  endtask

  // INITIALIZATION PASS MODEL
  // initializing is high for the pass from the second edge after the synchronized core
  // reset is released, and core_ready rises at the edge where it falls.
  int init_cycles = 256;
  int init_count = 0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
      initializing <= 1'b0;
      init_count <= 0;
    end else begin
      if (init_count <= init_cycles) begin
        init_count <= init_count + 1;
      end
      initializing <= init_count >= 1 && init_count <= init_cycles;
      core_ready <= init_count > init_cycles;
    end
  end

  // SEQUENCER MODEL FOR PILOT ENTRIES
  logic seq_idle = 1'b1;
  int   entries = 0;
  logic [7:0]  last_tone;
  logic [12:0] last_data;

  assign entry_accept = seq_idle;

  always @(posedge core_clk) begin
    if (entry_we && entry_accept) begin
      entries <= entries + 1;
      last_tone <= entry_tone;
      last_data <= entry_data;
    end
  end

  // HOST MODEL
  logic host_waiting = 1'b0;
  int   access_cycles = 0;
  logic [22:0] host_request = '0;
  logic [22:0] host_previous = '0;

  task automatic present(input logic write, input logic [5:0] addr, input logic [15:0] wdata);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    host_waiting = 1'b1;
    host_previous = host_request;
    host_request = {write, addr, wdata};
  endtask

  // Every request that reaches the core must be one that the host presented.
  always @(posedge core_clk) begin
    if (dut.core_req === 1'b1) begin
      if ({dut.core_write, dut.core_addr, dut.core_wdata} != host_request && {dut.core_write, dut.core_addr, dut.core_wdata} != host_previous) begin
        fail($sformatf("corrupted request %h reached the core", {dut.core_write, dut.core_addr, dut.core_wdata}));
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_ack && !host_waiting) begin
      fail("reg_ack with no request");
    end
  end

  task automatic access(input logic write, input logic [5:0] addr, input logic [15:0] wdata, output logic [15:0] rdata);
    int cycles;
    @(negedge reg_clk);
    present(write, addr, wdata);
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (!reg_ack && cycles < 200);
    if (!reg_ack) begin
      fail($sformatf("no reg_ack for address %0h", addr));
    end
    rdata = reg_rdata;
    access_cycles = cycles;
    reg_req = 1'b0;
    @(negedge reg_clk);
    host_waiting = 1'b0;
    if (reg_ack) begin
      fail("reg_ack longer than one cycle");
    end
  endtask

  task automatic write_reg(input logic [5:0] addr, input logic [15:0] wdata);
    logic [15:0] ignored;
    access(1'b1, addr, wdata, ignored);
  endtask

  task automatic expect_reg(input logic [5:0] addr, input logic [15:0] value);
    logic [15:0] rdata;
    access(1'b0, addr, 16'h0, rdata);
    if (rdata != value) begin
      fail($sformatf("address %0h reads %h, expected %h", addr, rdata, value));
    end
  endtask

  task automatic core_pulse(ref logic line);
    @(negedge core_clk);
    line = 1'b1;
    @(negedge core_clk);
    line = 1'b0;
  endtask

  task automatic reset_core(input int cycles);
    @(negedge core_clk);
    core_rst_port = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_port = 1'b1;
  endtask

  task automatic reset_register(input int cycles);
    @(negedge reg_clk);
    reg_rst_port = 1'b0;
    repeat (cycles) @(negedge reg_clk);
    reg_rst_port = 1'b1;
  endtask

  task automatic wait_ready();
    int cycles;
    cycles = 0;
    while (!core_ready_sync && cycles < 1000) begin
      @(negedge reg_clk);
      cycles++;
    end
  endtask

  // CAPTURES AND CPE_RE READS
  int reg_edges = 0;
  int cpe_reads = 0;

  always @(posedge reg_clk) begin
    reg_edges <= reg_edges + 1;
  end

  always @(posedge core_clk) begin
    if (dut.core_req === 1'b1 && dut.core_write === 1'b0 && dut.core_addr == ADDR_CPE_RE) begin
      cpe_reads <= cpe_reads + 1;
    end
  end

  task automatic capture(input logic [15:0] re, input logic [15:0] im);
    @(negedge core_clk);
    j0_re = re;
    j0_im = im;
    s2_done = 1'b1;
    @(negedge core_clk);
    s2_done = 1'b0;
  endtask

  // Four reg_clk periods are 11 core_clk periods less 8 ps, so the reg_clk cycle number
  // modulo 4 picks the core_clk phase. Returns one negedge before that phase.
  task automatic align(input int phase);
    do begin
      @(negedge reg_clk);
    end while ((reg_edges + 1) % 4 != phase);
  endtask

  // CAPTURE BESIDE A REQUEST
  int core_edges = 0;
  int capture_edge = 0;
  int request_edge = 0;

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
    if (s2_done) begin
      capture_edge <= core_edges;
    end
    if (dut.core_req === 1'b1) begin
      request_edge <= core_edges;
    end
  end

  // Raises a request at the given phase with a capture sampled at the core_clk edge target
  // cycles after reg_req. distance is the capture's edge less the edge at which the core
  // carries the request out.
  task automatic capture_beside(input logic write, input logic [5:0] addr, input logic [15:0] wdata, input int phase,
                                input int target, input logic [15:0] re, input logic [15:0] im,
                                output logic [15:0] rdata, output int distance);
    align(phase);
    fork
      access(write, addr, wdata, rdata);
      begin
        @(posedge reg_req);
        repeat (target) @(negedge core_clk);
        j0_re = re;
        j0_im = im;
        s2_done = 1'b1;
        @(negedge core_clk);
        s2_done = 1'b0;
      end
    join
    distance = capture_edge - request_edge;
  endtask

  // REQUESTS BESIDE A CORE RESET
  // Requests and resets are placed 1 ps off the clock edges' 4 ps grid, so that none shares a
  // time step with an edge.
  realtime ready_time = 0.0;

  always @(posedge core_ready) begin
    ready_time = $realtime;
  end

  task automatic core_reset_now();
    core_rst_port = 1'b0;
    #(4 * 7.272);
    @(negedge core_clk);
    core_rst_port = 1'b1;
  endtask

  // Holds the presented request until reg_ack, as access does.
  task automatic finish_request(output logic [15:0] rdata, output realtime ack_time);
    int cycles;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (!reg_ack && cycles < 1000);
    if (!reg_ack) begin
      fail("no reg_ack for a request beside a core reset");
    end
    rdata = reg_rdata;
    ack_time = $realtime;
    reg_req = 1'b0;
    @(negedge reg_clk);
    host_waiting = 1'b0;
  endtask

  // A write raised just after a reg_clk edge, with the core reset asserted reset_ns after
  // that edge. Acknowledged after the initialization pass, it must be in effect, and ended
  // before it, it must not.
  task automatic core_reset_in_write(input logic [5:0] addr, input logic [15:0] data, input real reset_ns,
                                     inout int cut, inout int held);
    logic [15:0] ignored;
    logic [15:0] status;
    logic [15:0] found;
    realtime reset_time;
    realtime ack_time;
    write_reg(ADDR_STATUS, 16'h00ff);
    @(posedge reg_clk);
    #0.001;
    present(1'b1, addr, data);
    fork
      finish_request(ignored, ack_time);
      begin
        #(reset_ns - 0.001);
        reset_time = $realtime;
        core_reset_now();
      end
    join
    wait_ready();
    access(1'b0, ADDR_STATUS, 16'h0, status);
    access(1'b0, addr, 16'h0, found);
    if (!status[STATUS_CORE_RESTARTED]) begin
      fail($sformatf("core reset %0.3f ns after a write to address %0h: STATUS %h without core_restarted", reset_ns, addr, status));
    end
    if (ack_time < reset_time) begin
      fail($sformatf("core reset %0.3f ns after a write to address %0h: reg_ack came before the reset", reset_ns, addr));
    end else if (ack_time < ready_time) begin
      cut++;
      if (found != 16'h0000) begin
        fail($sformatf("core reset %0.3f ns after a write to address %0h: write ended by the reset (STATUS %h) reads %h after the initialization pass",
                       reset_ns, addr, status, found));
      end
    end else begin
      held++;
      if (status[STATUS_REQUEST_CUT] || found != data) begin
        fail($sformatf("core reset %0.3f ns after a write to address %0h: served after the initialization pass, STATUS %h, reads %h",
                       reset_ns, addr, status, found));
      end
    end
    write_reg(ADDR_CTRL, 16'h0000);
  endtask

  // A request raised request_ns after a reg_clk edge, after the core reset fell at reset_ns.
  // It must wait for the initialization pass.
  task automatic request_in_core_reset(input logic write, input real reset_ns, input real request_ns);
    logic [5:0] addr;
    logic [15:0] found;
    realtime ack_time;
    addr = write ? ADDR_TONE_INDEX : ADDR_CONFIG;
    write_reg(ADDR_STATUS, 16'h00ff);
    @(posedge reg_clk);
    fork
      begin
        #(reset_ns);
        core_reset_now();
      end
      begin
        #(request_ns);
        present(write, addr, 16'h00a7);
        finish_request(found, ack_time);
      end
    join
    wait_ready();
    if (ack_time < ready_time) begin
      fail($sformatf("request raised %0.3f ns after a reg_clk edge, core reset at %0.3f ns: reg_ack before the initialization pass ended (rdata %h)",
                     request_ns, reset_ns, found));
    end else if (!write && found != {7'd0, 5'(WRITEBACK_LATENCY), 4'(LANES)}) begin
      fail($sformatf("CONFIG read raised %0.3f ns after a reg_clk edge, core reset at %0.3f ns: reads %h", request_ns, reset_ns, found));
    end
    expect_reg(ADDR_STATUS, 16'h0001);
    if (write) begin
      expect_reg(ADDR_TONE_INDEX, 16'h00a7);
    end
  endtask

  // An initialization pass ending while the register reset is asserted must set
  // core_restarted. Without together, the register reset falls lead_ns before the pass ends.
  task automatic restart_in_register_reset(input logic together, input real lead_ns, input real hold_ns);
    logic [15:0] found;
    if (together) begin
      @(negedge core_clk);
      core_rst_port = 1'b0;
      reg_rst_port = 1'b0;
      repeat (4) @(negedge core_clk);
      core_rst_port = 1'b1;
    end else begin
      reset_core(4);
      @(posedge initializing);
      #(256 * 7.272 - lead_ns);
      reg_rst_port = 1'b0;
      if (core_ready) begin
        fail("initialization pass ended before the register reset");
      end
    end
    @(posedge core_ready);
    #(hold_ns);
    @(negedge reg_clk);
    reg_rst_port = 1'b1;
    access(1'b0, ADDR_STATUS, 16'h0, found);
    if (found != 16'h0001) begin
      fail($sformatf("initialization pass ended with the register reset asserted (%s): STATUS %h, expected 0001",
                     together ? string'("both resets together") : $sformatf("register reset from %0.0f ns before its end", lead_ns), found));
    end
    write_reg(ADDR_STATUS, 16'h00ff);
  endtask

  // RESET CHECKS
  always @(negedge reg_clk) begin
    if (!reg_rst_n && (reg_ack || reg_rdata != 16'h0)) begin
      fail("register port active in reset");
    end
  end

  always @(negedge core_clk) begin
    if (!core_rst_n && (run || entry_we || active != settings_t'({1'b0, 3'd0, RESET_QAM_BITS}))) begin
      fail("core outputs not at reset values");
    end
  end

  logic [15:0] value;
  int entries_before;
  int cuts;
  logic cut_seen;
  int executed;
  int read_cycles [4];
  int trials;
  int reads_before;
  int carried_out;
  logic [15:0] old_im;
  logic [15:0] new_re;
  logic [15:0] new_im;
  logic [15:0] expected;
  int distance;
  int read_target [4];
  int write_target [4];
  int same_cycle [4];
  int met [5];
  int writes_cut;
  int writes_held;

  // WATCHDOG
  initial begin
    #5000000;
    $fatal(1, "FAIL regs_tb: watchdog expired");
  end

  initial begin
    // BOTH RESETS AT THE MINIMUM LENGTH FROM A RANDOM STATE
    repeat (4) @(negedge reg_clk);
    fork
      reset_core(4);
      reset_register(4);
    join
    @(negedge reg_clk);

    // FIRST ACCESS AFTER BOTH RESETS WAITS FOR INITIALIZATION
    expect_reg(ADDR_CONFIG, {7'd0, 5'(WRITEBACK_LATENCY), 4'(LANES)});
    expect_reg(ADDR_STATUS, 16'h0001);
    write_reg(ADDR_STATUS, 16'h0001);
    expect_reg(ADDR_STATUS, 16'h0000);
    $display("INFO access takes %0d reg_clk cycles from reg_req to reg_ack", access_cycles);

    // RESET VALUES AND READ-BACK
    expect_reg(ADDR_CTRL, 16'h0000);
    expect_reg(ADDR_SETTINGS, 16'h0002);
    expect_reg(ADDR_ACTIVE, 16'h0002);
    expect_reg(ADDR_TONE_INDEX, 16'h0000);
    expect_reg(ADDR_FRAME_ERRORS, 16'h0000);
    expect_reg(ADDR_SYMBOLS, 16'h0000);
    expect_reg(6'h3f, 16'h0000);
    write_reg(6'h3f, 16'hffff);
    write_reg(ADDR_SETTINGS, 16'hffff);
    expect_reg(ADDR_SETTINGS, 16'h0177);
    write_reg(ADDR_CTRL, 16'h0001);
    expect_reg(ADDR_CTRL, 16'h0001);
    expect_reg(ADDR_ENTRY, 16'h0000);

    // APPLY AT A BOUNDARY
    write_reg(ADDR_SETTINGS, 16'h0135);
    expect_reg(ADDR_ACTIVE, 16'h0002);
    write_reg(ADDR_CTRL, 16'h0003);
    expect_reg(ADDR_CTRL, 16'h0001);
    expect_reg(ADDR_ACTIVE, 16'h0002);
    write_reg(ADDR_SETTINGS, 16'h0070);
    core_pulse(boundary);
    expect_reg(ADDR_ACTIVE, 16'h0135);
    write_reg(ADDR_CTRL, 16'h0003);
    write_reg(ADDR_SETTINGS, 16'h0007);
    write_reg(ADDR_CTRL, 16'h0003);
    core_pulse(boundary);
    expect_reg(ADDR_ACTIVE, 16'h0006);
    core_pulse(boundary);
    expect_reg(ADDR_ACTIVE, 16'h0006);

    // APPLY IN THE BOUNDARY CYCLE WAITS
    write_reg(ADDR_SETTINGS, 16'h0014);
    fork
      write_reg(ADDR_CTRL, 16'h0003);
      begin
        @(posedge core_clk iff (dut.apply === 1'b1));
        @(negedge core_clk);
        if (active != settings_t'({1'b0, 3'd0, 3'd6})) begin
          fail("apply took effect before any boundary");
        end
      end
      begin
        @(negedge core_clk iff (dut.apply === 1'b1));
        boundary = 1'b1;
        @(negedge core_clk);
        boundary = 1'b0;
      end
    join
    expect_reg(ADDR_ACTIVE, 16'h0006);
    core_pulse(boundary);
    expect_reg(ADDR_ACTIVE, 16'h0014);

    // PILOT ENTRIES
    write_reg(ADDR_CTRL, 16'h0000);
    write_reg(ADDR_TONE_INDEX, 16'h00fe);
    write_reg(ADDR_ENTRY, 16'h1abc);
    if (entries != 1 || last_tone != 8'hfe || last_data != 13'h1abc) begin
      fail("ENTRY write not passed to the sequencer");
    end
    write_reg(ADDR_ENTRY, 16'hf123);
    expect_reg(ADDR_TONE_INDEX, 16'h0000);
    if (entries != 2 || last_tone != 8'hff || last_data != 13'h1123) begin
      fail("second ENTRY write wrong");
    end
    seq_idle = 1'b0;
    write_reg(ADDR_ENTRY, 16'h0001);
    seq_idle = 1'b1;
    expect_reg(ADDR_TONE_INDEX, 16'h0000);
    expect_reg(ADDR_STATUS, 16'h0002);
    write_reg(ADDR_CTRL, 16'h0001);
    write_reg(ADDR_ENTRY, 16'h0002);
    if (entries != 2) begin
      fail("ENTRY accepted while running");
    end
    write_reg(ADDR_STATUS, 16'h0002);
    expect_reg(ADDR_STATUS, 16'h0000);

    // STATUS, COUNTERS AND BUSY
    core_pulse(solve_fallback);
    core_pulse(frame_error);
    core_pulse(frame_error);
    core_pulse(symbol_done);
    busy = 1'b1;
    expect_reg(ADDR_STATUS, 16'h010c);
    busy = 1'b0;
    expect_reg(ADDR_FRAME_ERRORS, 16'h0002);
    expect_reg(ADDR_SYMBOLS, 16'h0001);
    write_reg(ADDR_STATUS, 16'h0004);
    expect_reg(ADDR_STATUS, 16'h0008);
    write_reg(ADDR_STATUS, 16'h00ff);
    expect_reg(ADDR_STATUS, 16'h0000);
    write_reg(ADDR_SYMBOLS, 16'h0000);
    expect_reg(ADDR_SYMBOLS, 16'h0000);

    // EVENT IN THE CYCLE OF THE CLEARING WRITE
    fork
      write_reg(ADDR_FRAME_ERRORS, 16'h0000);
      begin
        @(negedge core_clk iff (dut.core_req === 1'b1));
        frame_error = 1'b1;
        @(negedge core_clk);
        frame_error = 1'b0;
      end
    join
    expect_reg(ADDR_FRAME_ERRORS, 16'h0001);
    fork
      write_reg(ADDR_STATUS, 16'h0008);
      begin
        @(negedge core_clk iff (dut.core_req === 1'b1));
        frame_error = 1'b1;
        @(negedge core_clk);
        frame_error = 1'b0;
      end
    join
    expect_reg(ADDR_STATUS, 16'h0008);

    // FRAME_ERRORS SATURATES
    frame_error = 1'b1;
    repeat (65540) @(negedge core_clk);
    frame_error = 1'b0;
    expect_reg(ADDR_FRAME_ERRORS, 16'hffff);
    write_reg(ADDR_STATUS, 16'h00ff);

    // CORE RESET ALONE IN EACH CYCLE OF AN ENTRY WRITE
    cuts = 0;
    for (int delay = 0; delay < 60; delay++) begin
      write_reg(ADDR_CTRL, 16'h0000);
      write_reg(ADDR_TONE_INDEX, 16'h0010);
      entries_before = entries;
      fork
        access(1'b1, ADDR_ENTRY, 16'h0555, value);
        begin
          repeat (delay) @(negedge core_clk);
          reset_core(4);
        end
      join
      if (value != 16'h0000) begin
        fail("write acknowledged with data");
      end
      if (entries - entries_before > 1) begin
        fail("entry written more than once");
      end
      wait_ready();
      access(1'b0, ADDR_STATUS, 16'h0, value);
      cut_seen = value[STATUS_REQUEST_CUT];
      if (cut_seen) begin
        cuts++;
      end
      if (!value[STATUS_CORE_RESTARTED]) begin
        fail("core_restarted not set after a core reset");
      end
      write_reg(ADDR_STATUS, 16'h00ff);
      expect_reg(ADDR_SETTINGS, 16'h0002);

      // A request that had not been raised when the reset came waits and is carried
      // out on the reset core, so TONE_INDEX then reads 1.
      access(1'b0, ADDR_TONE_INDEX, 16'h0, value);
      if (value == 16'h0001 && (cut_seen || entries - entries_before != 1)) begin
        fail("entry carried out after the reset but cut or not written");
      end else if (value > 16'h0001) begin
        fail($sformatf("TONE_INDEX %h after a core reset", value));
      end
    end
    if (cuts == 0 || cuts == 60) begin
      fail($sformatf("core reset sweep cut %0d of 60 requests", cuts));
    end
    $display("INFO core reset sweep: %0d of 60 requests cut", cuts);

    // ACCESS IN THE FIRST CYCLE AFTER A CORE RESET
    reset_core(4);
    expect_reg(ADDR_SETTINGS, 16'h0002);
    expect_reg(ADDR_STATUS, 16'h0001);
    write_reg(ADDR_STATUS, 16'h00ff);

    // REGISTER RESET ALONE IN EACH CYCLE OF AN ENTRY WRITE
    write_reg(ADDR_SETTINGS, 16'h0123);
    executed = 0;
    for (int delay = 0; delay < 14; delay++) begin
      write_reg(ADDR_CTRL, 16'h0000);
      write_reg(ADDR_TONE_INDEX, 16'h0040);
      entries_before = entries;
      fork
        begin
          @(negedge reg_clk);
          present(1'b1, ADDR_ENTRY, 16'h1777);
          repeat (delay) @(negedge reg_clk);
          reg_rst_port = 1'b0;
          reg_req = 1'b0;
          @(negedge reg_clk);
          host_waiting = 1'b0;
          repeat (3) @(negedge reg_clk);
          reg_rst_port = 1'b1;
        end
      join
      expect_reg(ADDR_TONE_INDEX, 16'(16'h0040 + entries - entries_before));
      if (entries - entries_before > 1) begin
        fail("entry written more than once after a register reset");
      end
      if (entries != entries_before && (last_tone != 8'h40 || last_data != 13'h1777)) begin
        fail("entry written with corrupted data");
      end
      executed += entries - entries_before;
      expect_reg(ADDR_SETTINGS, 16'h0123);
      expect_reg(ADDR_STATUS, 16'h0000);
    end
    $display("INFO register reset sweep: %0d of 14 requests carried out", executed);
    if (executed == 0 || executed == 14) begin
      fail("register reset sweep did not cover both outcomes");
    end

    // REGISTER RESET IN EACH CYCLE OF A CPE_RE READ
    for (int phase = 0; phase < 4; phase++) begin
      align(phase);
      access(1'b0, ADDR_CPE_RE, 16'h0, value);
      read_cycles[phase] = access_cycles;
    end
    $display("INFO CPE_RE read takes %0d, %0d, %0d and %0d reg_clk cycles at the four core_clk phases",
             read_cycles[0], read_cycles[1], read_cycles[2], read_cycles[3]);

    // The reset is asserted every 5 ns from reg_req to the reg_clk edge that would raise
    // reg_ack, 1 ns off the reg_clk edges to keep it out of a race with them.
    trials = 0;
    carried_out = 0;
    for (int phase = 0; phase < 4; phase++) begin
      for (int step = 0; 1 + 5 * step < 20 * read_cycles[phase] - 10; step++) begin
        old_im = 16'h2200 + 16'(trials);
        new_re = 16'h3300 + 16'(trials);
        new_im = 16'h4400 + 16'(trials);
        capture(16'h1100 + 16'(trials), old_im);
        expect_reg(ADDR_CPE_RE, 16'h1100 + 16'(trials));
        expect_reg(ADDR_CPE_IM, old_im);
        capture(new_re, new_im);

        // cut at the minimum reset length
        reads_before = cpe_reads;
        align(phase);
        @(negedge reg_clk);
        present(1'b0, ADDR_CPE_RE, 16'h0);
        #1;
        repeat (step) #5;
        if (reg_ack) begin
          fail($sformatf("reg_ack came before the reset at phase %0d, %0d ns", phase, 1 + 5 * step));
        end
        reg_rst_port = 1'b0;
        reg_req = 1'b0;
        host_waiting = 1'b0;
        #80;
        reg_rst_port = 1'b1;

        // Every other trial leaves the port idle first, so that a stray reg_ack shows as
        // one with no request.
        if (step % 2 == 1) begin
          repeat (10) @(negedge reg_clk);
        end

        // CPE_IM keeps the old part unless the core carried the read out
        access(1'b0, ADDR_CPE_IM, 16'h0, value);
        expected = (cpe_reads == reads_before) ? old_im : new_im;
        if (cpe_reads - reads_before > 1) begin
          fail($sformatf("CPE_RE read cut at phase %0d, %0d ns carried out %0d times",
                         phase, 1 + 5 * step, cpe_reads - reads_before));
        end else if (value != expected) begin
          fail($sformatf("CPE_IM reads %h after a CPE_RE read cut at phase %0d, %0d ns, expected %h (read carried out %0d times)",
                         value, phase, 1 + 5 * step, expected, cpe_reads - reads_before));
        end
        carried_out += cpe_reads - reads_before;
        trials++;

        // fresh pair, cpe_fresh still set if the read was dropped
        expect_reg(ADDR_STATUS, (cpe_reads == reads_before) ? 16'h0020 : 16'h0000);
        expect_reg(ADDR_CPE_RE, new_re);
        expect_reg(ADDR_CPE_IM, new_im);
      end
    end
    $display("INFO register reset in a CPE_RE read: %0d of %0d reads carried out", carried_out, trials);
    if (carried_out == 0 || carried_out == trials) begin
      fail("CPE_RE reset sweep did not cover both outcomes");
    end

    // CAPTURE BESIDE A CPE_RE READ OR A W1C OF CPE_MISSED
    // Each request is first timed with a late capture, and the capture then aimed at the
    // cycles around it. The outcome follows the measured distance.
    for (int phase = 0; phase < 4; phase++) begin
      capture(16'h5100, 16'h5200);
      capture_beside(1'b0, ADDR_CPE_RE, 16'h0, phase, 40, 16'h5300, 16'h5400, value, distance);
      read_target[phase] = 40 - distance;
      write_reg(ADDR_STATUS, 16'h0040);
      capture_beside(1'b1, ADDR_STATUS, 16'h0040, phase, 40, 16'h5500, 16'h5600, value, distance);
      write_target[phase] = 40 - distance;
      expect_reg(ADDR_CPE_RE, 16'h5500);
      write_reg(ADDR_STATUS, 16'h0040);
    end
    $display("INFO CPE_RE read carried out %0d, %0d, %0d and %0d core_clk cycles after reg_req at the four phases",
             read_target[0], read_target[1], read_target[2], read_target[3]);

    for (int d = 0; d < 5; d++) begin
      met[d] = 0;
    end
    for (int unread = 0; unread < 2; unread++) begin
      for (int phase = 0; phase < 4; phase++) begin
        same_cycle[phase] = 0;
      end
      for (int step = 0; step < 20; step++) begin
        old_im = 16'h6000 + 16'(step);
        new_re = 16'h7000 + 16'(step);
        capture(16'h6100 + 16'(step), old_im);
        if (!unread) begin
          expect_reg(ADDR_CPE_RE, 16'h6100 + 16'(step));
        end
        expect_reg(ADDR_STATUS, unread ? 16'h0020 : 16'h0000);
        capture_beside(1'b0, ADDR_CPE_RE, 16'h0, step % 4, read_target[step % 4] + step / 4 - 2, new_re, 16'h7100, value, distance);
        if (distance == 0) begin
          same_cycle[step % 4]++;
        end
        if (distance >= -2 && distance <= 2) begin
          met[distance + 2]++;
        end
        if (distance < 0) begin
          expected = unread ? 16'h0040 : 16'h0000;
          if (value != new_re) begin
            fail($sformatf("CPE_RE read %0d cycles after a capture returns %h, not the capture", -distance, value));
          end
        end else begin
          expected = 16'h0020;
          if (value != 16'h6100 + 16'(step)) begin
            fail($sformatf("CPE_RE read %0d cycles before a capture returns %h, not the capture before", distance, value));
          end
        end
        access(1'b0, ADDR_STATUS, 16'h0, value);
        if (value != expected) begin
          fail($sformatf("STATUS %h after a capture %0d cycles from a CPE_RE read, earlier capture %s, expected %h",
                         value, distance, unread ? string'("unread") : string'("read"), expected));
        end
        expect_reg(ADDR_CPE_RE, new_re);
        write_reg(ADDR_STATUS, 16'h0040);
      end
      if (same_cycle[0] == 0 || same_cycle[1] == 0 || same_cycle[2] == 0 || same_cycle[3] == 0) begin
        fail($sformatf("capture in the cycle of a CPE_RE read not met at every phase, earlier capture %s", unread ? string'("unread") : string'("read")));
      end
    end

    // A W1C of cpe_missed, with cpe_fresh set so that the capture sets cpe_missed, or clear
    // so that it does not
    for (int fresh = 0; fresh < 2; fresh++) begin
      for (int phase = 0; phase < 4; phase++) begin
        same_cycle[phase] = 0;
      end
      for (int step = 0; step < 20; step++) begin
        capture(16'h6200, 16'h6300);
        capture(16'h6400 + 16'(step), 16'h6500);
        if (!fresh) begin
          expect_reg(ADDR_CPE_RE, 16'h6400 + 16'(step));
        end
        expect_reg(ADDR_STATUS, fresh ? 16'h0060 : 16'h0040);
        capture_beside(1'b1, ADDR_STATUS, 16'h0040, step % 4, write_target[step % 4] + step / 4 - 2, 16'h6600, 16'h6700, value, distance);
        if (distance == 0) begin
          same_cycle[step % 4]++;
        end
        if (distance >= -2 && distance <= 2) begin
          met[distance + 2]++;
        end
        expected = (fresh && distance >= 0) ? 16'h0060 : 16'h0020;
        access(1'b0, ADDR_STATUS, 16'h0, value);
        if (value != expected) begin
          fail($sformatf("STATUS %h after a capture %0d cycles from a W1C of cpe_missed, cpe_fresh %0d before, expected %h",
                         value, distance, fresh, expected));
        end
        expect_reg(ADDR_CPE_RE, 16'h6600);
        write_reg(ADDR_STATUS, 16'h0040);
      end
      if (same_cycle[0] == 0 || same_cycle[1] == 0 || same_cycle[2] == 0 || same_cycle[3] == 0) begin
        fail($sformatf("capture in the cycle of a W1C not met at every phase, cpe_fresh %0d", fresh));
      end
    end

    $display("INFO captures -2, -1, 0, 1 and 2 core_clk cycles from the request: %0d, %0d, %0d, %0d and %0d of 80",
             met[0], met[1], met[2], met[3], met[4]);
    if (met[0] == 0 || met[1] == 0 || met[2] == 0 || met[3] == 0 || met[4] == 0) begin
      fail("captures did not meet every cycle from 2 before a request to 2 after it");
    end

    // WRITES OF BIT 5
    capture(16'h6800, 16'h6900);
    write_reg(ADDR_STATUS, 16'h0020);
    expect_reg(ADDR_STATUS, 16'h0020);
    write_reg(ADDR_STATUS, 16'hffff);
    expect_reg(ADDR_STATUS, 16'h0020);
    expect_reg(ADDR_CPE_RE, 16'h6800);
    write_reg(ADDR_STATUS, 16'h0020);
    expect_reg(ADDR_STATUS, 16'h0000);

    // RESETS WITH BOTH BITS SET
    capture(16'h6a00, 16'h6b00);
    capture(16'h6c00, 16'h6d00);
    reset_register(4);
    expect_reg(ADDR_STATUS, 16'h0060);
    reset_core(4);
    expect_reg(ADDR_STATUS, 16'h0001);
    write_reg(ADDR_STATUS, 16'h0001);
    capture(16'h6e00, 16'h6f00);
    capture(16'h7e00, 16'h7f00);
    expect_reg(ADDR_STATUS, 16'h0060);

    // BOTH RESETS TOGETHER
    fork
      reset_core(4);
      reset_register(4);
    join
    expect_reg(ADDR_STATUS, 16'h0001);
    expect_reg(ADDR_SETTINGS, 16'h0002);

    // CORE RESET JUST AFTER EACH REG_CLK EDGE OF A WRITE
    writes_cut = 0;
    writes_held = 0;
    for (int edge_index = 0; edge_index < 4; edge_index++) begin
      for (int tenths = 1; tenths <= 11; tenths += 2) begin
        core_reset_in_write(tenths % 4 == 1 ? ADDR_TONE_INDEX : ADDR_CTRL, tenths % 4 == 1 ? 16'h0042 : 16'h0001,
                            20.0 * edge_index + tenths / 10.0 + 0.001, writes_cut, writes_held);
      end
    end
    $display("INFO core reset just after a reg_clk edge of a write: %0d of %0d cut, the others held for the pass",
             writes_cut, writes_cut + writes_held);
    if (writes_cut == 0 || writes_held == 0) begin
      fail("core resets in a write did not both cut one and hold one");
    end

    // REQUEST RAISED AFTER THE CORE RESET FELL IN ITS REG_CLK CYCLE
    request_in_core_reset(1'b0, 0.101, 0.501);
    request_in_core_reset(1'b1, 0.101, 0.501);
    request_in_core_reset(1'b0, 4.001, 9.901);
    request_in_core_reset(1'b1, 9.001, 9.901);

    // INITIALIZATION PASS ENDING IN A REGISTER RESET
    restart_in_register_reset(1'b1, 0.0, 1500.0);
    restart_in_register_reset(1'b0, 300.0, 2500.0);

    // TEST MODE PASSES THE PORT RESETS
    test_mode = 1'b1;
    #1;
    if (core_rst_n !== core_rst_port || reg_rst_n !== reg_rst_port) begin
      fail("test_mode does not pass the port resets");
    end
    core_rst_port = 1'b0;
    #1;
    if (core_rst_n !== 1'b0) begin
      fail("test_mode does not pass the core reset");
    end
    core_rst_port = 1'b1;
    test_mode = 1'b0;

    if (errors != 0) begin
      $fatal(1, "FAIL regs_tb: %0d errors", errors);
    end
    $display("PASS regs_tb");
    $finish;
  end

endmodule
