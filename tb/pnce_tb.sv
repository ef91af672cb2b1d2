module pnce_tb;
  import pnce_pkg::*;

  // LIMITS
  localparam int MAX_SYMBOLS = 32;
  localparam int MAX_BEATS = MAX_SYMBOLS * TONES;
  localparam int CFG_WORDS = 4 * MAX_SYMBOLS + TONES + 1;
  localparam int MIN_RESET_CYCLES = 4;
  localparam int INIT_CYCLES = 256;
  localparam int READY_EDGE = 262;           // s_tone_tready rises at this edge, the first high one being edge 1
  localparam int REG_TIMEOUT = 1000;         // reg_clk cycles, longer than an initialization pass
  localparam int REG_CYCLES_MAX = 12;        // average reg_clk cycles per register access
  localparam int SYMBOL_TIMEOUT = 12000;     // core_clk cycles
  localparam real WATCHDOG_NS = 2.0e6;
  localparam logic [15:0] SETTINGS_MASK = 16'h0177;
  localparam logic [15:0] CONFIG_VALUE = 16'((WRITEBACK_LATENCY << 4) | LANES);
  localparam logic [15:0] SETTINGS_RESET = 16'(RESET_QAM_BITS);
  localparam logic [15:0] CPE_FRESH = 16'h0020;     // STATUS[5], read only
  localparam logic [15:0] CPE_MISSED = 16'h0040;    // STATUS[6], W1C

  // CLOCKS
  real core_period_ns = 7.272;
  real reg_period_ns = 20.0;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  longint core_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // The register clock starts at an odd phase so that its edges walk across the core clock.
  initial begin
    #(3.1);
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // DUT
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic [31:0] s_tone_tdata = '0;
  logic s_tone_tvalid = 1'b0;
  logic s_tone_tlast = 1'b0;
  logic s_tone_tready;
  logic [47:0] m_out_tdata;
  logic m_out_tvalid;
  logic m_out_tlast;
  logic m_out_tready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [5:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic reg_ack;
  logic [15:0] reg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  logic bist_en = 1'b0;
  logic [2:0] bist_sel = '0;
  logic [7:0] bist_addr = '0;
  logic [47:0] bist_wdata = '0;
  logic bist_men = 1'b0;
  logic bist_wen = 1'b0;
  logic bist_ren = 1'b0;
  logic [47:0] bist_rdata;

  pnce dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .s_tone_tdata(s_tone_tdata),
    .s_tone_tvalid(s_tone_tvalid),
    .s_tone_tlast(s_tone_tlast),
    .s_tone_tready(s_tone_tready),
    .m_out_tdata(m_out_tdata),
    .m_out_tvalid(m_out_tvalid),
    .m_out_tlast(m_out_tlast),
    .m_out_tready(m_out_tready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_en(bist_en),
    .bist_sel(bist_sel),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_rdata(bist_rdata)
  );

  // BENCH STATE
  string test_name = "";
  string cases_dir = "tests/cases/";
  int seed = 1;
  int errors = 0;
  bit monitor_on = 0;
  bit reg_monitor_on = 0;
  bit stream_abort = 0;
  bit settings_decoys = 0;
  int gap_percent = 0;
  int ready_percent = 100;
  int ready_hold = 0;
  int beats_expected = 0;
  int beats_accepted = 0;
  int unstalled_beats = 0;                   // beats the tone port must take without waiting
  int beats_received = 0;
  int mismatches = 0;
  longint core_release_cycle = 0;
  bit core_ready_seen = 0;
  realtime core_ready_time = 0.0;            // s_tone_tready rose after the last core reset
  bit release_in_test_mode = 0;
  bit release_count_shown = 0;

  // RESULTS
  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in test %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: test %s still running", test_name));
    finish_run();
  end

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic reg_cycles(input int count);
    repeat (count) @(negedge reg_clk);
  endtask

  // TEST CASES
  string case_name = "";
  logic [15:0] case_cfg [0:CFG_WORDS-1];
  logic [31:0] case_tones [0:MAX_BEATS-1];
  logic [47:0] case_expect [0:MAX_BEATS-1];
  int case_symbol_count = 0;

  task automatic load_case(input string name);
    case_name = name;
    for (int i = 0; i < CFG_WORDS; i++)
      case_cfg[i] = 16'hffff;
    for (int i = 0; i < MAX_BEATS; i++) begin
      case_tones[i] = 32'hdeadbeef;
      case_expect[i] = 48'hdeaddeaddead;
    end
    $readmemh({cases_dir, name, ".cfg.hex"}, case_cfg);
    $readmemh({cases_dir, name, ".tones.hex"}, case_tones);
    $readmemh({cases_dir, name, ".expect.hex"}, case_expect);
    case_symbol_count = int'(case_cfg[0]);
    if (case_symbol_count < 1 || case_symbol_count > MAX_SYMBOLS) begin
      fail($sformatf("case %s: %0d symbols cannot be run (files missing or over %0d symbols)",
                     name, case_symbol_count, MAX_SYMBOLS));
      finish_run();
      return;
    end
    // No solve returns J0 = (-1, -1), which is below the fallback threshold, so an unfilled pair
    // marks a short file.
    if (case_cfg[2 * case_symbol_count + TONES] === 16'hffff
        || {case_cfg[4 * case_symbol_count + TONES - 1], case_cfg[4 * case_symbol_count + TONES]} === 32'hffffffff
        || case_tones[case_symbol_count * TONES - 1] === 32'hdeadbeef
        || case_expect[case_symbol_count * TONES - 1] === 48'hdeaddeaddead) begin
      fail($sformatf("case %s: a vector file is shorter than %0d symbols", name, case_symbol_count));
      finish_run();
    end
    $display("case %s: %0d symbols", name, case_symbol_count);
  endtask

  function automatic logic [15:0] case_settings(input int symbol);
    return case_cfg[1 + symbol] & SETTINGS_MASK;
  endfunction

  // The symbol given is applied with qam_bits 1 written as 0 and 6 written as 7, which must
  // decide the same. ACTIVE may show either form.
  int alias_symbol = -1;

  function automatic logic [15:0] written_settings(input int symbol);
    logic [15:0] value = case_settings(symbol);
    if (symbol == alias_symbol && value[2:0] == 3'd1)
      value[2:0] = 3'd0;
    else if (symbol == alias_symbol && value[2:0] == 3'd6)
      value[2:0] = 3'd7;
    return value;
  endfunction

  function automatic logic [15:0] case_pilot(input int tone);
    return case_cfg[case_symbol_count + 1 + tone];
  endfunction

  function automatic bit case_fallback(input int symbol);
    return case_cfg[case_symbol_count + TONES + 1 + symbol][0];
  endfunction

  function automatic logic [15:0] case_j0_re(input int symbol);
    return case_cfg[2 * case_symbol_count + TONES + 1 + 2 * symbol];
  endfunction

  function automatic logic [15:0] case_j0_im(input int symbol);
    return case_cfg[2 * case_symbol_count + TONES + 2 + 2 * symbol];
  endfunction

  function automatic bit case_any_fallback();
    bit any = 0;
    for (int s = 0; s < case_symbol_count; s++)
      any |= case_fallback(s);
    return any;
  endfunction

  // REGISTER PORT
  semaphore reg_lock = new(1);
  int reg_ack_pulses = 0;
  int reg_acks_taken = 0;
  int reg_access_count = 0;
  int reg_access_cycles = 0;

  always @(negedge reg_clk)
    if (reg_monitor_on && reg_ack === 1'b1)
      reg_ack_pulses++;

  // Every reg_ack pulse so far must belong to a request of the bench.
  task automatic check_ack_count(input string where);
    if (reg_ack_pulses != reg_acks_taken) begin
      fail($sformatf("%s: %0d reg_ack pulses for %0d requests", where, reg_ack_pulses, reg_acks_taken));
      reg_ack_pulses = reg_acks_taken;
    end
  endtask

  // Raises a request at the next negedge, or at once when immediate, and holds it until reg_ack.
  // The caller holds reg_lock.
  task automatic reg_transfer_locked(input bit write, input logic [5:0] addr, input logic [15:0] wdata,
                                     output logic [15:0] rdata, output bit acked, input bit immediate);
    int cycles = 0;
    if (!immediate)
      @(negedge reg_clk);
    check_ack_count($sformatf("before access to 0x%02h", addr));
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = write ? wdata : 16'($urandom);
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < REG_TIMEOUT);
    acked = reg_ack === 1'b1;
    rdata = reg_rdata;
    reg_req = 1'b0;
    reg_write = 1'(($urandom));
    reg_addr = 6'($urandom);
    reg_wdata = 16'($urandom);
    if (acked) begin
      reg_acks_taken++;
      reg_access_count++;
      reg_access_cycles += cycles;
    end else begin
      fail($sformatf("no reg_ack within %0d reg_clk cycles, %s of 0x%02h", REG_TIMEOUT, write ? "write" : "read", addr));
    end
  endtask

  task automatic reg_transfer(input bit write, input logic [5:0] addr, input logic [15:0] wdata,
                              output logic [15:0] rdata, output bit acked);
    reg_lock.get(1);
    reg_transfer_locked(write, addr, wdata, rdata, acked, 0);
    reg_lock.put(1);
  endtask

  task automatic reg_wr(input logic [5:0] addr, input logic [15:0] data);
    logic [15:0] unused;
    bit acked;
    reg_transfer(1'b1, addr, data, unused, acked);
  endtask

  task automatic reg_rd(input logic [5:0] addr, output logic [15:0] data);
    bit acked;
    reg_transfer(1'b0, addr, 16'h0, data, acked);
  endtask

  task automatic reg_expect(input logic [5:0] addr, input logic [15:0] mask, input logic [15:0] expected, input string what);
    logic [15:0] value;
    reg_rd(addr, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h (mask 0x%04h)", what, addr, value, expected, mask));
  endtask

  // Reads CPE_RE and then CPE_IM, which must return J0 of the symbol given.
  task automatic cpe_expect(input int symbol, input string what);
    reg_expect(ADDR_CPE_RE, 16'hffff, case_j0_re(symbol), $sformatf("%s: CPE_RE, J0 of symbol %0d", what, symbol));
    reg_expect(ADDR_CPE_IM, 16'hffff, case_j0_im(symbol), $sformatf("%s: CPE_IM, J0 of symbol %0d", what, symbol));
  endtask

  function automatic logic [15:0] cpe_bits(input bit fresh, input bit missed);
    return (fresh ? CPE_FRESH : 16'h0000) | (missed ? CPE_MISSED : 16'h0000);
  endfunction

  task automatic cpe_status_expect(input bit fresh, input bit missed, input string what);
    reg_expect(ADDR_STATUS, CPE_FRESH | CPE_MISSED, cpe_bits(fresh, missed), {what, ": STATUS.cpe_fresh and cpe_missed"});
  endtask

  // RESETS
  task automatic assert_core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(cycles);
    core_rst_n = 1'b1;
  endtask

  task automatic assert_reg_reset(input int cycles);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_cycles(cycles);
    reg_rst_n = 1'b1;
  endtask

  // The tone port must stay closed through reset and the whole initialization pass, and the
  // output stream must be idle during reset.
  bit core_reset_before = 0;

  // Every release is driven at a falling edge of core_clk, half a period from the edge that
  // samples it, so the synchronizer resolves at once and s_tone_tready must rise exactly at
  // READY_EDGE. core_cycle counts that edge by the next falling edge. In test mode the reset
  // bypasses the synchronizer, so only the length of the pass is held there.
  always @(posedge core_rst_n) begin
    core_release_cycle = core_cycle;
    core_ready_seen = 0;
    release_in_test_mode = test_mode !== 1'b0;
  end

  always @(negedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      core_ready_seen = 0;
      if (monitor_on && core_reset_before) begin
        check(s_tone_tready === 1'b0, "s_tone_tready not low during core reset");
        check(m_out_tvalid === 1'b0, "m_out_tvalid not low during core reset");
      end
    end else if (!core_ready_seen && s_tone_tready === 1'b1) begin
      core_ready_seen = 1;
      core_ready_time = $realtime;
      if (monitor_on && release_in_test_mode && core_cycle - core_release_cycle < INIT_CYCLES)
        fail($sformatf("s_tone_tready rose %0d cycles after a test-mode core reset, before the %0d-cycle initialization pass ended",
                       core_cycle - core_release_cycle, INIT_CYCLES));
      if (monitor_on && !release_in_test_mode) begin
        if (!release_count_shown)
          $display("s_tone_tready rose at edge %0d after the release of core_rst_n", core_cycle - core_release_cycle);
        release_count_shown = 1;
        check(core_cycle - core_release_cycle == READY_EDGE,
              $sformatf("s_tone_tready rose at edge %0d after the release of core_rst_n, not at edge %0d",
                        core_cycle - core_release_cycle, READY_EDGE));
      end
    end
    core_reset_before = core_rst_n !== 1'b1;
  end

  task automatic wait_core_ready();
    longint limit = core_cycle + 4 * INIT_CYCLES + 400;
    while (!(core_ready_seen && core_rst_n === 1'b1) && core_cycle < limit)
      @(negedge core_clk);
    if (!core_ready_seen)
      fail($sformatf("s_tone_tready still low %0d cycles after core reset", core_cycle - core_release_cycle));
  endtask

  // Resets fall after time 0 so that every asynchronous reset sees an edge, including flops whose
  // clock is gated off during reset.
  task automatic power_up();
    #(1.0);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_cycles(2 * MIN_RESET_CYCLES);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    monitor_on = 1;
    reg_monitor_on = 1;
    wait_core_ready();
    reg_expect(ADDR_STATUS, 16'hffff, 16'h0001, "STATUS after power-up");
    reg_wr(ADDR_STATUS, 16'h001f);
  endtask

  // OUTPUT MONITOR
  longint first_presented [0:MAX_SYMBOLS-1];
  bit symbol_presented [0:MAX_SYMBOLS-1];
  bit stalled_before = 0;
  logic [47:0] data_before;
  logic last_before;

  always @(negedge core_clk) begin
    if (!monitor_on || core_rst_n !== 1'b1) begin
      stalled_before = 0;
      m_out_tready = 1'(($urandom_range(99) < 50));
    end else begin
      if (stalled_before) begin
        if (m_out_tvalid !== 1'b1)
          fail($sformatf("m_out_tvalid fell before the transfer of beat %0d", beats_received));
        else if (m_out_tdata !== data_before || m_out_tlast !== last_before)
          fail($sformatf("m_out_tdata or m_out_tlast changed while stalled, beat %0d: %012h to %012h",
                         beats_received, data_before, m_out_tdata));
      end
      if (m_out_tvalid === 1'b1 && beats_received < beats_expected && beats_received % TONES == 0
          && !symbol_presented[beats_received / TONES]) begin
        symbol_presented[beats_received / TONES] = 1;
        first_presented[beats_received / TONES] = core_cycle;
      end
      if (ready_hold > 0) begin
        ready_hold--;
        m_out_tready = 1'b0;
      end else begin
        m_out_tready = 1'(($urandom_range(99) < ready_percent));
      end
      if (m_out_tvalid === 1'b1 && m_out_tready)
        take_beat();
      else if (m_out_tvalid !== 1'b0)
        check(m_out_tvalid === 1'b1, "m_out_tvalid is unknown");
      stalled_before = m_out_tvalid === 1'b1 && !m_out_tready;
      data_before = m_out_tdata;
      last_before = m_out_tlast;
    end
  end

  function automatic void take_beat();
    int symbol = beats_received / TONES;
    int tone = beats_received % TONES;
    if (beats_received >= beats_expected) begin
      fail($sformatf("unexpected output beat %012h (%0d of %0d beats expected in case %s)",
                     m_out_tdata, beats_received, beats_expected, case_name));
      return;
    end
    if (m_out_tdata !== case_expect[beats_received]) begin
      mismatches++;
      fail($sformatf("MISMATCH case %s symbol %0d tone %0d: expected %012h got %012h",
                     case_name, symbol, tone, case_expect[beats_received], m_out_tdata));
    end
    if (m_out_tlast !== (tone == TONES - 1))
      fail($sformatf("m_out_tlast is %b on beat %0d of symbol %0d", m_out_tlast, tone, symbol));
    beats_received++;
  endfunction

  task automatic expect_output(input int symbols);
    beats_received = 0;
    beats_expected = symbols * TONES;
    for (int s = 0; s < MAX_SYMBOLS; s++) begin
      symbol_presented[s] = 0;
      first_presented[s] = 0;
    end
  endtask

  task automatic forget_output();
    beats_expected = 0;
    beats_received = 0;
  endtask

  task automatic wait_output_done();
    longint limit = core_cycle + longint'(SYMBOL_TIMEOUT) * (beats_expected / TONES + 2);
    while (beats_received < beats_expected && core_cycle < limit)
      @(negedge core_clk);
    if (beats_received < beats_expected) begin
      fail($sformatf("case %s: %0d of %0d output beats after %0d cycles", case_name, beats_received, beats_expected,
                     SYMBOL_TIMEOUT * (beats_expected / TONES + 2)));
      stream_abort = 1;
    end
  endtask

  task automatic wait_symbol_presented(input int symbol);
    longint limit = core_cycle + 3 * SYMBOL_TIMEOUT;
    while (!symbol_presented[symbol] && core_cycle < limit && !stream_abort)
      @(negedge core_clk);
    if (!symbol_presented[symbol] && !stream_abort)
      fail($sformatf("case %s: first beat of symbol %0d not presented", case_name, symbol));
  endtask

  // TONE DRIVER

  // Sends count beats of tones from the case, TLAST on the beat given (-1: none).
  task automatic send_beats(input int first_beat, input int count, input int last_at, input bit garbage);
    @(negedge core_clk);
    for (int beat = 0; beat < count && !stream_abort; beat++) begin
      int waited = 0;
      while (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        s_tone_tvalid = 1'b0;
        s_tone_tdata = 32'($urandom);
        s_tone_tlast = 1'(($urandom));
        @(negedge core_clk);
      end
      s_tone_tdata = garbage ? 32'($urandom) : case_tones[first_beat + beat];
      s_tone_tlast = beat == last_at;
      s_tone_tvalid = 1'b1;
      while (s_tone_tready !== 1'b1 && waited < 3 * SYMBOL_TIMEOUT && !stream_abort) begin
        @(negedge core_clk);
        waited++;
      end
      if (s_tone_tready !== 1'b1) begin
        if (!stream_abort)
          fail($sformatf("s_tone_tready low for %0d cycles at beat %0d", waited, first_beat + beat));
        stream_abort = 1;
      end else begin
        if (waited > 0 && beats_accepted < unstalled_beats)
          fail($sformatf("s_tone_tready low for %0d cycles at beat %0d with a tone bank free", waited, first_beat + beat));
        @(negedge core_clk);
        if (!garbage)
          beats_accepted++;
      end
    end
    s_tone_tvalid = 1'b0;
    s_tone_tlast = 1'b0;
  endtask

  // The settings for a symbol are applied after the first output beat of the one before.
  task automatic apply_settings(input int symbol);
    logic [15:0] decoy = case_settings(symbol) ^ 16'h0070;
    wait_symbol_presented(symbol - 1);
    if (stream_abort)
      return;
    if (settings_decoys) begin
      // A first set is applied and then replaced by the case's own before the boundary.
      reg_wr(ADDR_SETTINGS, decoy);
      reg_wr(ADDR_CTRL, 16'h0003);
      reg_wr(ADDR_SETTINGS, case_settings(symbol));
      reg_wr(ADDR_CTRL, 16'h0003);
      reg_wr(ADDR_SETTINGS, decoy ^ 16'h0100);
      reg_expect(ADDR_ACTIVE, SETTINGS_MASK, case_settings(symbol - 1), $sformatf("ACTIVE before boundary of symbol %0d", symbol));
      reg_expect(ADDR_SETTINGS, SETTINGS_MASK, decoy ^ 16'h0100, "SETTINGS shadow after a write without apply");
    end else begin
      reg_wr(ADDR_SETTINGS, written_settings(symbol));
      reg_wr(ADDR_CTRL, 16'h0003);
    end
  endtask

  typedef enum int {FRAME_GOOD, FRAME_EARLY, FRAME_MISSING, FRAME_EARLY_TWICE} frame_t;
  frame_t frame_before [0:MAX_SYMBOLS-1];

  task automatic drive_tones();
    for (int s = 0; s < case_symbol_count && !stream_abort; s++) begin
      if (s > 0 && (case_settings(s) != case_settings(s - 1) || s == alias_symbol))
        apply_settings(s);
      case (frame_before[s])
        FRAME_EARLY, FRAME_EARLY_TWICE: begin
          int length = 1 + $urandom_range(TONES - 3);
          send_beats(0, length, length - 1, 1);
          if (frame_before[s] == FRAME_EARLY_TWICE)
            send_beats(0, TONES - length, TONES - length - 1, 1);
        end
        FRAME_MISSING: begin
          int extra = 1 + $urandom_range(20);
          send_beats(0, TONES, -1, 1);
          send_beats(0, extra, extra - 1, 1);
        end
        default: ;
      endcase
      send_beats(s * TONES, TONES, TONES - 1, 0);
    end
  endtask

  // CASE SEQUENCE
  task automatic write_pilots(input bit every_tone);
    int index = -1;
    for (int tone = 0; tone < TONES; tone++) begin
      if (every_tone || case_pilot(tone) != 0) begin
        if (index != tone)
          reg_wr(ADDR_TONE_INDEX, 16'(tone));
        reg_wr(ADDR_ENTRY, case_pilot(tone));
        index = (tone + 1) % TONES;
      end
    end
  endtask

  // STATUS.cpe_fresh and cpe_missed after the last symbol of a case, before the checks read its
  // pair. Every case has three or more symbols, so without CPE_RE reads a capture finds
  // cpe_fresh set. follow_cpe reads each pair thousands of cycles before the next capture.
  bit fresh_at_end = 0;
  bit missed_at_end = 0;

  task automatic start_case();
    for (int s = 0; s < MAX_SYMBOLS; s++)
      frame_before[s] = FRAME_GOOD;
    stream_abort = 0;
    beats_accepted = 0;
    fresh_at_end = !cpe_follow;
    missed_at_end = !cpe_follow;
    reg_wr(ADDR_SETTINGS, written_settings(0));
    reg_wr(ADDR_CTRL, 16'h0003);
    expect_output(case_symbol_count);
  endtask

  task automatic end_case_checks(input int frame_errors);
    logic [15:0] status;
    logic [15:0] active;
    reg_rd(ADDR_STATUS, status);
    check(status[STATUS_SOLVE_FALLBACK] == case_any_fallback(),
          $sformatf("case %s: STATUS.solve_fallback %b, expected %b", case_name, status[STATUS_SOLVE_FALLBACK], case_any_fallback()));
    check(status[STATUS_FRAME_ERROR] == (frame_errors > 0),
          $sformatf("case %s: STATUS.frame_error %b after %0d dropped symbols", case_name, status[STATUS_FRAME_ERROR], frame_errors));
    check(!status[STATUS_ENTRY_ERROR], $sformatf("case %s: STATUS.entry_error set", case_name));
    check(!status[STATUS_BUSY], $sformatf("case %s: STATUS.busy set after the last output beat", case_name));
    check((status & (CPE_FRESH | CPE_MISSED)) == cpe_bits(fresh_at_end, missed_at_end),
          $sformatf("case %s: STATUS 0x%04h after the last symbol, expected cpe_fresh %b and cpe_missed %b",
                    case_name, status, fresh_at_end, missed_at_end));
    reg_expect(ADDR_FRAME_ERRORS, 16'hffff, 16'(frame_errors), $sformatf("case %s: FRAME_ERRORS", case_name));
    reg_expect(ADDR_SYMBOLS, 16'hffff, 16'(case_symbol_count), $sformatf("case %s: SYMBOLS", case_name));
    cpe_expect(case_symbol_count - 1, $sformatf("case %s", case_name));
    cpe_status_expect(0, missed_at_end, $sformatf("case %s: after its last pair", case_name));
    reg_rd(ADDR_ACTIVE, active);
    check((active & SETTINGS_MASK) == case_settings(case_symbol_count - 1)
          || (active & SETTINGS_MASK) == written_settings(case_symbol_count - 1),
          $sformatf("case %s: ACTIVE 0x%04h at the end, expected 0x%04h", case_name, active, written_settings(case_symbol_count - 1)));
  endtask

  // The pair is read after the first beat of each symbol while the stream runs. It must be J0 of
  // one symbol, that one or a later one, and never older than the pair read before.
  bit cpe_follow = 0;

  task automatic follow_cpe();
    int oldest = 0;
    for (int s = 0; s < case_symbol_count && !stream_abort; s++) begin
      logic [15:0] re;
      logic [15:0] im;
      int found = -1;
      wait_symbol_presented(s);
      if (stream_abort)
        break;
      reg_rd(ADDR_CPE_RE, re);
      reg_rd(ADDR_CPE_IM, im);
      if (oldest < s)
        oldest = s;
      for (int k = oldest; k < case_symbol_count && found < 0; k++)
        if (re === case_j0_re(k) && im === case_j0_im(k))
          found = k;
      if (found < 0)
        fail($sformatf("case %s: CPE_RE 0x%04h and CPE_IM 0x%04h after symbol %0d are not J0 of symbol %0d or later",
                       case_name, re, im, s, oldest));
      else
        oldest = found;
    end
  endtask

  // Runs a loaded case from the state after a core reset, with the pilot table still to write.
  task automatic run_case(input bit every_tone);
    write_pilots(every_tone);
    start_case();
    fork
      drive_tones();
      wait_output_done();
      if (cpe_follow)
        follow_cpe();
    join
    end_case_checks(0);
    forget_output();
    $display("case %s: %0d beats checked, %0d mismatches", case_name, case_symbol_count * TONES, mismatches);
  endtask

  task automatic fresh_case(input string name);
    load_case(name);
    assert_core_reset(MIN_RESET_CYCLES);
    wait_core_ready();
    reg_expect(ADDR_STATUS, 16'h0001, 16'h0001, $sformatf("STATUS.core_restarted before case %s", name));
    reg_wr(ADDR_STATUS, 16'h001f);
    run_case(0);
  endtask

  // THROUGHPUT
  real cycles_per_symbol = 0.0;

  // Averages the spacing of first output beats from the given symbol to the last.
  task automatic measure_throughput(input int from_symbol);
    int last = case_symbol_count - 1;
    real bound = 10500.0 / LANES + 300.0;
    if (last - from_symbol < 2) begin
      fail("too few symbols to measure throughput");
      return;
    end
    cycles_per_symbol = real'(first_presented[last] - first_presented[from_symbol]) / real'(last - from_symbol);
    $display("cycles per symbol %0.1f over symbols %0d to %0d, bound %0.1f", cycles_per_symbol, from_symbol, last, bound);
    check(cycles_per_symbol <= bound, $sformatf("%0.1f cycles per symbol, over the bound of %0.1f", cycles_per_symbol, bound));
  endtask

  // TESTS

  // R6 R7
  task automatic test_workload();
    load_case("workload");
    write_pilots(0);
    start_case();
    gap_percent = 0;
    ready_percent = 100;

    // Both tone banks are free at the start, so the first two symbols go in at one beat a cycle
    unstalled_beats = 2 * TONES;
    fork
      drive_tones();
      wait_output_done();
      begin
        wait (beats_received >= beats_expected / 2 || stream_abort);
        ready_percent = 70;
      end
    join
    unstalled_beats = 0;
    end_case_checks(0);
    measure_throughput(2);
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE cycles_per_symbol %0.1f", cycles_per_symbol);
  endtask

  // R6 R7
  task automatic test_qam();
    string names [6] = '{"qam4", "qam16", "qam64", "qam256", "qam1024", "qam4096"};
    gap_percent = 15;
    ready_percent = 60;
    cpe_follow = 1;
    foreach (names[i]) begin
      alias_symbol = names[i] == "qam4" || names[i] == "qam4096" ? 2 : -1;
      fresh_case(names[i]);
    end
    alias_symbol = -1;
    cpe_follow = 0;
  endtask

  task automatic reset_and_run(input string name, input bit every_tone);
    load_case(name);
    assert_core_reset(MIN_RESET_CYCLES);
    wait_core_ready();
    reg_wr(ADDR_STATUS, 16'h001f);
    run_case(every_tone);
  endtask

  // R7
  task automatic test_acquire();
    string names [4] = '{"acquire", "window_offset", "fade", "weak"};
    gap_percent = 5;
    ready_percent = 80;
    cpe_follow = 1;
    foreach (names[i])
      reset_and_run(names[i], names[i] == "acquire");
    cpe_follow = 0;
  endtask

  // Cases named by +cases=NAME,NAME, run as test=acquire runs its own.
  task automatic test_cases();
    string list;
    string names [$];
    int start = 0;
    if (!$value$plusargs("cases=%s", list) || list.len() == 0) begin
      fail("test cases needs +cases=NAME[,NAME...]");
      return;
    end
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > start)
          names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
    gap_percent = 5;
    ready_percent = 80;
    cpe_follow = 1;
    foreach (names[i])
      reset_and_run(names[i], 0);
    cpe_follow = 0;
  endtask

  // R1 R7
  task automatic test_settings();
    gap_percent = 0;
    ready_percent = 90;
    settings_decoys = 1;
    load_case("settings_change");
    write_pilots(0);
    start_case();
    fork
      drive_tones();
      wait_output_done();
      for (int s = 0; s < case_symbol_count; s++) begin
        wait_symbol_presented(s);
        reg_expect(ADDR_ACTIVE, SETTINGS_MASK, case_settings(s), $sformatf("ACTIVE during output of symbol %0d", s));
      end
    join
    end_case_checks(0);
    forget_output();
    settings_decoys = 0;

    // An apply with no traffic stays pending
    reg_wr(ADDR_SETTINGS, 16'h0115);
    reg_wr(ADDR_CTRL, 16'h0003);
    reg_cycles(40);
    reg_expect(ADDR_ACTIVE, SETTINGS_MASK, case_settings(case_symbol_count - 1), "ACTIVE with an apply pending and no symbol");
    reg_expect(ADDR_CTRL, 16'h0003, 16'h0001, "CTRL after apply");
  endtask

  // Reads every address after a case, while the counters and STATUS.frame_error are non-zero.
  // Unused bits must read 0 as well. TONE_INDEX stands one past the last pilot written. The
  // case's captures were not read between them, so STATUS.cpe_missed is set.
  task automatic check_register_map(input int frame_errors);
    logic [15:0] expected;
    int index = 0;
    for (int tone = 0; tone < TONES; tone++)
      if (case_pilot(tone) != 0)
        index = (tone + 1) % TONES;
    for (int addr = 0; addr < 64; addr++) begin
      case (6'(addr))
        ADDR_CTRL: expected = 16'h0001;
        ADDR_SETTINGS, ADDR_ACTIVE: expected = case_settings(case_symbol_count - 1);
        ADDR_TONE_INDEX: expected = 16'(index);
        ADDR_STATUS: expected = (16'(frame_errors > 0) << STATUS_FRAME_ERROR) | CPE_MISSED;
        ADDR_FRAME_ERRORS: expected = 16'(frame_errors);
        ADDR_SYMBOLS: expected = 16'(case_symbol_count);
        ADDR_CONFIG: expected = CONFIG_VALUE;
        ADDR_CPE_RE: expected = case_j0_re(case_symbol_count - 1);
        ADDR_CPE_IM: expected = case_j0_im(case_symbol_count - 1);
        default: expected = 16'h0000;
      endcase
      reg_expect(6'(addr), 16'hffff, expected, "register map after a case");
    end
  endtask

  // R7
  task automatic test_framing();
    int drops = 5;
    gap_percent = 10;
    ready_percent = 75;
    load_case("qam64");
    write_pilots(0);
    start_case();
    frame_before[0] = FRAME_EARLY_TWICE;
    frame_before[1] = FRAME_MISSING;
    frame_before[2] = FRAME_EARLY_TWICE;
    fork
      drive_tones();
      wait_output_done();
    join
    end_case_checks(drops);
    forget_output();
    check_register_map(drops);

    // Sticky bit and counter clear
    reg_wr(ADDR_STATUS, 16'h0000);
    reg_expect(ADDR_STATUS, 16'h0008, 16'h0008, "STATUS.frame_error after writing 0");
    reg_wr(ADDR_STATUS, 16'h0008);
    reg_expect(ADDR_STATUS, 16'h0008, 16'h0000, "STATUS.frame_error after W1C");
    reg_wr(ADDR_FRAME_ERRORS, 16'h1234);
    reg_expect(ADDR_FRAME_ERRORS, 16'hffff, 16'h0000, "FRAME_ERRORS after a write");
  endtask

  // R1 R7
  task automatic test_registers();
    logic [15:0] patterns [4] = '{16'h0001, 16'h0176, 16'h0043, 16'h0125};
    logic [15:0] value;
    int pilot_tone = 0;
    int cycles_before;
    int count_before;

    // Reset values
    reg_expect(ADDR_CTRL, 16'hffff, 16'h0000, "CTRL reset");
    reg_expect(ADDR_SETTINGS, 16'hffff, SETTINGS_RESET, "SETTINGS reset");
    reg_expect(ADDR_ACTIVE, 16'hffff, SETTINGS_RESET, "ACTIVE reset");
    reg_expect(ADDR_TONE_INDEX, 16'hffff, 16'h0000, "TONE_INDEX reset");
    reg_expect(ADDR_ENTRY, 16'hffff, 16'h0000, "ENTRY read");
    reg_expect(ADDR_STATUS, 16'hffff, 16'h0000, "STATUS after W1C");
    reg_expect(ADDR_FRAME_ERRORS, 16'hffff, 16'h0000, "FRAME_ERRORS reset");
    reg_expect(ADDR_SYMBOLS, 16'hffff, 16'h0000, "SYMBOLS reset");
    reg_expect(ADDR_CONFIG, 16'hffff, CONFIG_VALUE, "CONFIG");
    reg_expect(ADDR_CPE_IM, 16'hffff, 16'h0000, "CPE_IM reset");
    reg_expect(ADDR_CPE_RE, 16'hffff, 16'(ONE_Q14), "CPE_RE reset");
    reg_expect(ADDR_CPE_IM, 16'hffff, 16'h0000, "CPE_IM reset after a CPE_RE read");
    check(LANES >= 2 && LANES <= 4, $sformatf("LANES is %0d", LANES));
    check(WRITEBACK_LATENCY <= 22, $sformatf("WRITEBACK_LATENCY is %0d", WRITEBACK_LATENCY));

    // Read and write
    reg_wr(ADDR_CTRL, 16'h0001);
    reg_expect(ADDR_CTRL, 16'hffff, 16'h0001, "CTRL.run");
    reg_wr(ADDR_CTRL, 16'h0000);
    reg_expect(ADDR_CTRL, 16'hffff, 16'h0000, "CTRL cleared");
    foreach (patterns[i]) begin
      reg_wr(ADDR_SETTINGS, patterns[i]);
      reg_expect(ADDR_SETTINGS, SETTINGS_MASK, patterns[i], "SETTINGS");
    end
    reg_wr(ADDR_CTRL, 16'h0002);
    reg_expect(ADDR_CTRL, 16'hffff, 16'h0000, "CTRL.apply reads 0");
    reg_expect(ADDR_ACTIVE, SETTINGS_MASK, SETTINGS_RESET, "ACTIVE with an apply pending and no symbol");
    reg_wr(ADDR_ACTIVE, 16'h0166);
    reg_expect(ADDR_ACTIVE, SETTINGS_MASK, SETTINGS_RESET, "ACTIVE after a write");
    reg_wr(ADDR_CONFIG, 16'h0000);
    reg_expect(ADDR_CONFIG, 16'hffff, CONFIG_VALUE, "CONFIG after a write");
    reg_wr(ADDR_TONE_INDEX, 16'h00a5);
    reg_expect(ADDR_TONE_INDEX, 16'hffff, 16'h00a5, "TONE_INDEX");
    reg_wr(ADDR_SYMBOLS, 16'h0000);
    reg_wr(ADDR_FRAME_ERRORS, 16'h0000);

    // Full pilot table with no traffic
    load_case("qam16");
    reg_wr(ADDR_TONE_INDEX, 16'h0000);
    cycles_before = reg_access_cycles;
    count_before = reg_access_count;
    for (int tone = 0; tone < TONES; tone++) begin
      reg_wr(ADDR_ENTRY, case_pilot(tone));
      if (tone == 99)
        reg_expect(ADDR_TONE_INDEX, 16'hffff, 16'd100, "TONE_INDEX after 100 entries");
      if (case_pilot(tone) != 0)
        pilot_tone = tone;
    end
    begin
      real average = real'(reg_access_cycles - cycles_before) / real'(reg_access_count - count_before);
      $display("register access %0.2f reg_clk cycles on average", average);
      $display("FIGURE register_cycles %0.2f", average);
      check(average <= REG_CYCLES_MAX, $sformatf("register access takes %0.2f reg_clk cycles", average));
    end
    reg_expect(ADDR_TONE_INDEX, 16'hffff, 16'h0000, "TONE_INDEX after 256 entries");

    // ENTRY refused while running
    reg_wr(ADDR_CTRL, 16'h0001);
    reg_wr(ADDR_TONE_INDEX, 16'(pilot_tone));
    reg_wr(ADDR_ENTRY, case_pilot(pilot_tone) ^ 16'h0fff);
    reg_expect(ADDR_STATUS, 16'hffff, 16'h0002, "STATUS.entry_error after ENTRY with run set");
    reg_expect(ADDR_TONE_INDEX, 16'hffff, 16'(pilot_tone), "TONE_INDEX after a refused ENTRY");
    reg_wr(ADDR_STATUS, 16'h0000);
    reg_expect(ADDR_STATUS, 16'h0002, 16'h0002, "STATUS.entry_error after writing 0");
    reg_wr(ADDR_STATUS, 16'h0002);
    reg_expect(ADDR_STATUS, 16'hffff, 16'h0000, "STATUS.entry_error after W1C");
    reg_wr(ADDR_CTRL, 16'h0000);

    // ENTRY refused while a symbol is in the passes
    gap_percent = 0;
    ready_percent = 85;
    start_case();
    fork
      drive_tones();
      wait_output_done();
      begin
        // Busy through the passes of symbol 0
        wait (beats_accepted >= TONES || stream_abort);
        core_cycles(40);
        while (!symbol_presented[0] && !stream_abort) begin
          reg_rd(ADDR_STATUS, value);
          if (!symbol_presented[0])
            check(value[STATUS_BUSY], "STATUS.busy low while symbol 0 is in the passes");
        end
      end
      begin
        wait_symbol_presented(1);
        reg_expect(ADDR_STATUS, 16'h0100, 16'h0100, "STATUS.busy during a symbol");
        reg_wr(ADDR_CTRL, 16'h0000);
        reg_wr(ADDR_TONE_INDEX, 16'(pilot_tone));
        reg_wr(ADDR_ENTRY, case_pilot(pilot_tone) ^ 16'h1fff);
        reg_expect(ADDR_STATUS, 16'h0002, 16'h0002, "STATUS.entry_error after ENTRY during a symbol");
        reg_expect(ADDR_TONE_INDEX, 16'hffff, 16'(pilot_tone), "TONE_INDEX after an ENTRY during a symbol");
        reg_wr(ADDR_CTRL, 16'h0001);
        reg_wr(ADDR_STATUS, 16'h0002);
      end
    join
    end_case_checks(0);
    forget_output();
    reg_wr(ADDR_SYMBOLS, 16'h5555);
    reg_expect(ADDR_SYMBOLS, 16'hffff, 16'h0000, "SYMBOLS after a write");

    // Writes to CPE_RE and CPE_IM
    reg_wr(ADDR_CPE_RE, ~case_j0_re(case_symbol_count - 1));
    reg_wr(ADDR_CPE_IM, ~case_j0_im(case_symbol_count - 1));
    cpe_expect(case_symbol_count - 1, "after writes to CPE_RE and CPE_IM");

    // Unmapped addresses
    reg_wr(ADDR_SETTINGS, 16'h0034);
    reg_wr(ADDR_TONE_INDEX, 16'h005a);
    for (int addr = int'(ADDR_CPE_IM) + 1; addr < 64; addr++) begin
      reg_wr(6'(addr), 16'hffff);
      reg_expect(6'(addr), 16'hffff, 16'h0000, "unmapped address");
    end
    reg_expect(ADDR_CTRL, 16'hffff, 16'h0001, "CTRL after unmapped writes");
    reg_expect(ADDR_SETTINGS, SETTINGS_MASK, 16'h0034, "SETTINGS after unmapped writes");
    reg_expect(ADDR_TONE_INDEX, 16'hffff, 16'h005a, "TONE_INDEX after unmapped writes");
    reg_expect(ADDR_STATUS, 16'hffff, CPE_MISSED, "STATUS after unmapped writes");
    reg_expect(ADDR_CONFIG, 16'hffff, CONFIG_VALUE, "CONFIG after unmapped writes");
    cpe_expect(case_symbol_count - 1, "after unmapped writes");

    test_cpe();
  endtask

  // COMMON PHASE ERROR
  longint tone_cycle = 0;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic wait_until_ps(input longint when);
    if (when > now_ps())
      #(real'(when - now_ps()) / 1000.0);
  endtask

  function automatic longint gcd(input longint a, input longint b);
    while (b != 0) begin
      longint rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  // Sends one symbol of the loaded case with the core idle. tone_cycle is the cycle before its
  // first beat.
  task automatic send_symbol_alone(input int symbol);
    if (symbol > 0 && case_settings(symbol) != case_settings(symbol - 1))
      apply_settings(symbol);
    @(negedge core_clk);
    tone_cycle = core_cycle;
    send_beats(symbol * TONES, TONES, TONES - 1, 0);
  endtask

  task automatic cpe_symbol(input int symbol);
    send_symbol_alone(symbol);
    wait_beats((symbol + 1) * TONES);
  endtask

  // Both clocks repeat their phase every phase_period_ps, so a request raised at that phase
  // always reaches the core the same number of cycles later. The tones are moved instead, one
  // core cycle at a time by a binary search on the first result beat, until the capture no
  // longer precedes the read. That step is the capture in the read's own cycle, which the read
  // must not see, and CPE_IM must then return the earlier capture's imaginary part.
  localparam int SEARCH_SPAN = 256;          // first result beat, cycles after the request
  longint phase_period_ps = 0;
  longint phase_start_ps = 0;
  longint symbol_latency = 0;                // first tone to first result beat, core cycles

  task automatic cpe_phase_reference();
    longint core_ps = longint'(core_period_ns * 1000.0);
    longint reg_ps = longint'(reg_period_ns * 1000.0);
    longint phase;
    phase_period_ps = core_ps / gcd(core_ps, reg_ps) * reg_ps;
    if (core_ps % 2 != 0 || reg_ps % 2 != 0 || phase_period_ps > 40_000_000
        || core_period_ns * 1000.0 - real'(core_ps) > 0.01 || real'(core_ps) - core_period_ns * 1000.0 > 0.01) begin
      $display("capture in the cycle of a CPE_RE read not searched: clock periods %0d and %0d ps share no short phase period",
               core_ps, reg_ps);
      phase_period_ps = 0;
      return;
    end

    // Away from both edges of core_clk
    do begin
      @(negedge reg_clk);
      #(1.0);
      phase = now_ps() % core_ps;
    end while (phase < core_ps / 8 || (phase > core_ps * 3 / 8 && phase < core_ps * 5 / 8) || phase > core_ps * 7 / 8);
    phase_start_ps = now_ps();
  endtask

  // cpe_fresh before a trial, with cpe_missed clear
  bit trial_unread = 0;

  // Sends a symbol so that its first result beat comes about target cycles after a CPE_RE
  // request raised at the reference phase, with CPE_IM read straight after. offset is the
  // measured distance and saw tells whether the read returned the new capture.
  task automatic cpe_trial(input int symbol, input int target, output longint offset, output bit saw);
    longint core_ps = longint'(core_period_ns * 1000.0);
    longint lead_ps = (symbol_latency - target) * core_ps;
    longint request_ps = phase_start_ps + phase_period_ps * ((now_ps() + lead_ps + 2 * core_ps - phase_start_ps) / phase_period_ps + 1);
    longint request_cycle;
    logic [15:0] re;
    logic [15:0] im;
    logic [15:0] status;
    bit acked;
    wait_until_ps(request_ps - lead_ps);
    fork
      send_symbol_alone(symbol);
      begin
        wait_until_ps(request_ps);
        request_cycle = core_cycle;
        reg_lock.get(1);
        reg_transfer_locked(1'b0, ADDR_CPE_RE, 16'h0, re, acked, 1);
        reg_transfer_locked(1'b0, ADDR_CPE_IM, 16'h0, im, acked, 0);
        reg_lock.put(1);
      end
    join
    wait_beats((symbol + 1) * TONES);
    offset = first_presented[symbol] - request_cycle;
    saw = re === case_j0_re(symbol);
    if (saw)
      check(im === case_j0_im(symbol), $sformatf("CPE_RE read %0d cycles before the first beat of symbol %0d saw its capture, but CPE_IM reads 0x%04h, not 0x%04h",
                                                offset, symbol, im, case_j0_im(symbol)));
    else if (re === case_j0_re(symbol - 1))
      check(im === case_j0_im(symbol - 1), $sformatf("CPE_RE read %0d cycles before the first beat of symbol %0d saw the earlier capture, but CPE_IM reads 0x%04h, not 0x%04h",
                                                    offset, symbol, im, case_j0_im(symbol - 1)));
    else
      fail($sformatf("CPE_RE read %0d cycles before the first beat of symbol %0d reads 0x%04h, J0 of neither symbol %0d nor %0d",
                     offset, symbol, re, symbol - 1, symbol));

    // A capture before the read finds the one before it unread. One in the read's cycle or
    // later leaves cpe_fresh set and cpe_missed as it was.
    reg_rd(ADDR_STATUS, status);
    if ((status & (CPE_FRESH | CPE_MISSED)) != cpe_bits(!saw, saw & trial_unread)) begin
      string seen = saw ? "saw" : "missed";
      string earlier = trial_unread ? "unread" : "read";
      fail($sformatf("CPE_RE read %0d cycles before the first beat of symbol %0d %s its capture, earlier capture %s: STATUS 0x%04h, expected cpe_fresh %b and cpe_missed %b",
                     offset, symbol, seen, earlier, status, !saw, saw & trial_unread));
    end
    cpe_expect(symbol, $sformatf("after a CPE_RE read %0d cycles before the first beat", offset));
  endtask

  // boundary is the first offset at which the read misses the capture, or -1 without a search.
  task automatic cpe_capture_search(input int first, output int next, output int boundary);
    int seen = -1;                           // largest offset whose capture the read saw
    int unseen = SEARCH_SPAN;                // smallest offset whose capture it missed
    bit seen_tried = 0;
    bit unseen_tried = 0;
    int symbol = first;
    next = first;
    boundary = -1;
    symbol_latency = first_presented[first - 1] - tone_cycle;
    cpe_phase_reference();
    if (phase_period_ps == 0)
      return;
    while (unseen - seen > 1 && symbol < case_symbol_count && !stream_abort) begin
      longint offset;
      bit saw;
      cpe_trial(symbol, (seen + unseen) / 2, offset, saw);
      if (saw && offset > seen) begin
        seen = int'(offset);
        seen_tried = 1;
      end else if (!saw && offset < unseen) begin
        unseen = int'(offset);
        unseen_tried = 1;
      end
      symbol++;
    end
    next = symbol;
    if (unseen - seen == 1 && seen_tried && unseen_tried) begin
      boundary = unseen;
      $display("CPE_RE read in the cycle of a capture: first result beat %0d cycles after the request, %0d searches",
               unseen, symbol - first);
    end else begin
      fail($sformatf("no CPE_RE read met its capture's cycle in %0d symbols (seen up to %0d, unseen from %0d cycles)",
                     symbol - first, seen, unseen));
    end
  endtask

  task automatic test_cpe();
    logic [5:0] neighbours [6] = '{6'h08, 6'h0b, 6'h0d, 6'h01, 6'h19, 6'h29};
    logic [15:0] value;
    int next;
    int boundary;
    load_case("cpe");
    check(case_settings(2)[8] && case_fallback(4), "case cpe does not train in symbol 2 and fall back in symbol 4");
    check({case_j0_re(2), case_j0_im(2)} == {16'(ONE_Q14), 16'h0000} && {case_j0_re(4), case_j0_im(4)} == {16'(ONE_Q14), 16'h0000},
          "case cpe: J0 of symbols 2 and 4 is not (16384, 0)");
    for (int s = 1; s < case_symbol_count; s++)
      check(case_j0_re(s) != case_j0_re(s - 1) && case_j0_im(s) != case_j0_im(s - 1),
            $sformatf("case cpe: symbols %0d and %0d share a part of J0", s - 1, s));
    assert_core_reset(MIN_RESET_CYCLES);
    wait_core_ready();
    reg_wr(ADDR_STATUS, 16'h001f);
    cpe_status_expect(0, 0, "core reset after a case that set cpe_missed");
    write_pilots(0);
    gap_percent = 0;
    ready_percent = 100;
    start_case();

    // CPE_IM with no CPE_RE read since the core reset
    cpe_symbol(0);
    cpe_status_expect(1, 0, "capture while cpe_fresh is 0");
    reg_expect(ADDR_CPE_IM, 16'hffff, 16'h0000, "CPE_IM with no CPE_RE read since the core reset");
    reg_expect(ADDR_CPE_IM, 16'hffff, 16'h0000, "CPE_IM read twice with no CPE_RE read");
    reg_wr(ADDR_STATUS, CPE_FRESH);
    cpe_status_expect(1, 0, "CPE_IM reads and a W1C of STATUS with bit 5 set");
    cpe_expect(0, "after symbol 0");
    cpe_status_expect(0, 0, "CPE_RE read of the latest capture");
    reg_expect(ADDR_CPE_IM, 16'hffff, case_j0_im(0), "CPE_IM read twice");

    // A capture between the two reads. Writes and reads of the neighbouring addresses must not
    // take the new imaginary part.
    reg_expect(ADDR_CPE_RE, 16'hffff, case_j0_re(0), "CPE_RE before symbol 1");
    cpe_status_expect(0, 0, "CPE_RE read with no capture since the last one");
    reg_wr(ADDR_STATUS, 16'hffff);
    cpe_status_expect(0, 0, "STATUS written with all ones");
    cpe_symbol(1);
    reg_wr(ADDR_CPE_RE, ~case_j0_re(1));
    reg_wr(ADDR_CPE_IM, ~case_j0_im(1));
    foreach (neighbours[i])
      reg_rd(neighbours[i], value);
    reg_expect(ADDR_CPE_IM, 16'hffff, case_j0_im(0), "CPE_IM after a capture between the reads");
    cpe_status_expect(1, 0, "capture, then CPE_RE and CPE_IM written and the neighbouring addresses read");
    cpe_expect(1, "after symbol 1");

    // Training and a solve fallback, each after a solved symbol
    for (int s = 2; s < 6; s++) begin
      cpe_symbol(s);
      cpe_expect(s, $sformatf("after symbol %0d alone", s));
    end

    cpe_capture_search(6, next, boundary);

    // Reads shortly before the capture, after S1 of the same symbol
    for (int s = next; s < case_symbol_count; s++) begin
      if (boundary >= 0) begin
        longint offset;
        bit saw;
        cpe_trial(s, boundary + 30 * (s - next + 1), offset, saw);
        check(!saw, $sformatf("CPE_RE read %0d cycles before the first beat of symbol %0d saw its capture", offset, s));
      end else begin
        cpe_symbol(s);
        cpe_expect(s, $sformatf("after symbol %0d alone", s));
      end
    end
    wait_output_done();
    fresh_at_end = 0;
    missed_at_end = 0;
    end_case_checks(0);
    forget_output();

    if (boundary >= 0)
      cpe_second_pass(boundary);
  endtask

  // Returns once the symbol's first result beat is out, which follows its capture.
  task automatic cpe_capture(input int symbol);
    send_symbol_alone(symbol);
    wait_symbol_presented(symbol);
  endtask

  // Capture, a CPE_RE read cut by a register reset the given number of reg_clk cycles after
  // reg_req, a second capture, and the read repeated. missed is cpe_missed before and after.
  // CPE_IM holds the imaginary part of the symbol before first, or 0 after the core reset.
  task automatic cpe_cut_sequence(input int first, input int cycles, inout bit missed, inout int carried_count);
    real phase = $urandom_range(400) * reg_period_ns / 1000.0;
    string where = $sformatf("CPE_RE read cut by a register reset %0d cycles after reg_req", cycles);
    string outcome = "dropped";
    logic [15:0] im_before = first > 0 ? case_j0_im(first - 1) : 16'h0000;
    logic [15:0] status;
    logic [15:0] im;
    bit acked;
    bit carried = 0;
    check(case_j0_im(first) != im_before, $sformatf("%s: CPE_IM reads 0x%04h before and after symbol %0d", where, im_before, first));

    cpe_capture(first);
    reg_lock.get(1);
    @(negedge reg_clk);
    check_ack_count({where, ": before the read"});
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDR_CPE_RE;
    reg_wdata = 16'($urandom);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1 && reg_req) begin
        fail({where, ": reg_ack came before the reset"});
        reg_acks_taken++;
        reg_req = 1'b0;
      end
    end
    #(phase);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_addr = 6'($urandom);
    reg_wdata = 16'($urandom);
    reg_cycles(MIN_RESET_CYCLES);
    #(phase);
    reg_rst_n = 1'b1;

    // STATUS in the first cycle after the reset, then CPE_IM to tell whether the core
    // carried the read out
    reg_transfer_locked(1'b0, ADDR_STATUS, 16'h0, status, acked, 0);
    reg_lock.put(1);
    reg_rd(ADDR_CPE_IM, im);
    if (im === case_j0_im(first)) begin
      carried = 1;
      outcome = "carried out";
    end else if (im !== im_before)
      fail($sformatf("%s: CPE_IM 0x%04h, neither 0x%04h from before nor 0x%04h of symbol %0d", where, im, im_before,
                     case_j0_im(first), first));
    carried_count += carried;
    check((status & (CPE_FRESH | CPE_MISSED)) == cpe_bits(!carried, missed),
          $sformatf("%s, %s: STATUS 0x%04h in the first access after the reset, expected cpe_fresh %b and cpe_missed %b",
                    where, outcome, status, !carried, missed));
    check(!status[STATUS_REQUEST_CUT], $sformatf("%s: STATUS.request_cut set", where));

    // Second capture, with cpe_missed cleared first so that it shows whether this one sets it
    if (missed) begin
      reg_wr(ADDR_STATUS, CPE_MISSED);
      cpe_status_expect(!carried, 0, {where, ": W1C of cpe_missed"});
    end
    cpe_capture(first + 1);
    missed = !carried;
    cpe_status_expect(1, missed, $sformatf("%s, %s: second capture", where, outcome));

    // Read repeated
    cpe_expect(first + 1, {where, ": read repeated"});
    cpe_status_expect(0, missed, {where, ": after the read repeated"});
  endtask

  // Case cpe from a core reset, its symbols in pairs for a register reset in each reg_clk cycle
  // of a CPE_RE read before reg_ack. The symbols left over end the case unread. The loaded case
  // and the stream settings are put back afterwards.
  task automatic cpe_cut_sweep();
    string previous_case = case_name;
    int previous_gap = gap_percent;
    int previous_ready = ready_percent;
    int transfer_cycles;
    int attempts = 0;
    int carried = 0;
    int next = 0;
    bit missed = 0;
    logic [15:0] value;
    load_case("cpe");
    reg_access_cycles = 0;
    reg_access_count = 0;
    reg_rd(ADDR_CPE_RE, value);
    transfer_cycles = reg_access_cycles;
    check(case_symbol_count >= 2 * transfer_cycles,
          $sformatf("case cpe has %0d symbols, too few for a CPE_RE read of %0d reg_clk cycles", case_symbol_count, transfer_cycles));
    assert_core_reset(MIN_RESET_CYCLES);
    wait_core_ready();
    reg_wr(ADDR_STATUS, 16'h001f);
    write_pilots(0);
    gap_percent = 0;
    ready_percent = 100;
    start_case();
    for (int cycles = 0; cycles < transfer_cycles && next + 1 < case_symbol_count; cycles++) begin
      cpe_cut_sequence(next, cycles, missed, carried);
      attempts++;
      next += 2;
    end
    $display("register reset in a CPE_RE read: %0d of %0d reads carried out", carried, attempts);
    check(carried > 0 && carried < attempts, "register resets in a CPE_RE read did not both carry it out and drop it");
    for (int s = next; s < case_symbol_count; s++)
      cpe_capture(s);
    wait_output_done();
    fresh_at_end = next < case_symbol_count;
    missed_at_end = missed || next + 1 < case_symbol_count;
    end_case_checks(0);
    forget_output();
    load_case(previous_case);
    gap_percent = previous_gap;
    ready_percent = previous_ready;
  endtask

  // Case cpe again from a core reset, so its captures repeat. The CPE_RE read meets the capture
  // of symbol 1 in its cycle, with the capture of symbol 0 unread.
  task automatic cpe_second_pass(input int boundary);
    longint offset;
    bit saw;
    assert_core_reset(MIN_RESET_CYCLES);
    wait_core_ready();
    reg_wr(ADDR_STATUS, 16'h001f);
    write_pilots(0);
    start_case();
    cpe_symbol(0);
    trial_unread = 1;
    cpe_trial(1, boundary, offset, saw);
    trial_unread = 0;
    check(offset == boundary && !saw,
          $sformatf("CPE_RE read aimed at the capture of symbol 1, %0d cycles before its first beat, came %0d cycles before it and %s it",
                    boundary, offset, saw ? string'("saw") : string'("missed")));
    forget_output();
  endtask

  // RESET TESTS

  // Drives every input at random with both resets released.
  task automatic scramble(input int cycles);
    monitor_on = 0;
    reg_monitor_on = 0;
    fork
      repeat (cycles) begin
        @(negedge core_clk);
        s_tone_tdata = 32'($urandom);
        s_tone_tvalid = 1'(($urandom));
        s_tone_tlast = $urandom_range(99) < 3;
        m_out_tready = 1'(($urandom));
        bist_en = 1'(($urandom));
        bist_sel = 3'($urandom);
        bist_addr = 8'($urandom);
        bist_wdata = {16'($urandom), 32'($urandom)};
        bist_men = 1'(($urandom));
        bist_wen = 1'(($urandom));
        bist_ren = 1'(($urandom));
        scan_in = 9'($urandom);
      end
      repeat (cycles * 7 / 20) begin
        @(negedge reg_clk);
        reg_req = 1'(($urandom));
        reg_write = 1'(($urandom));
        reg_addr = 6'($urandom_range(9));
        reg_wdata = 16'($urandom);
      end
    join
    s_tone_tvalid = 1'b0;
    s_tone_tlast = 1'b0;
    bist_en = 1'b0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    reg_req = 1'b0;
  endtask

  // Checks the core-domain registers after a core reset.
  task automatic check_core_reset_values(input string where);
    reg_expect(ADDR_STATUS, 16'h01ef, 16'h0001, {where, ": STATUS"});
    reg_wr(ADDR_STATUS, 16'h001f);
    reg_expect(ADDR_CTRL, 16'hffff, 16'h0000, {where, ": CTRL"});
    reg_expect(ADDR_SETTINGS, SETTINGS_MASK, SETTINGS_RESET, {where, ": SETTINGS"});
    reg_expect(ADDR_ACTIVE, SETTINGS_MASK, SETTINGS_RESET, {where, ": ACTIVE"});
    reg_expect(ADDR_TONE_INDEX, 16'hffff, 16'h0000, {where, ": TONE_INDEX"});
    reg_expect(ADDR_FRAME_ERRORS, 16'hffff, 16'h0000, {where, ": FRAME_ERRORS"});
    reg_expect(ADDR_SYMBOLS, 16'hffff, 16'h0000, {where, ": SYMBOLS"});
    reg_expect(ADDR_CPE_IM, 16'hffff, 16'h0000, {where, ": CPE_IM before a CPE_RE read"});
    reg_expect(ADDR_CPE_RE, 16'hffff, 16'(ONE_Q14), {where, ": CPE_RE"});
    reg_expect(ADDR_CPE_IM, 16'hffff, 16'h0000, {where, ": CPE_IM"});
  endtask

  // A read of CONFIG presented in the first reg_clk cycle after a reset ends. While the core is
  // initializing, the request may either wait or be cut, and a cut must be flagged.
  task automatic first_access(input string where, input bit may_be_cut, input bit immediate);
    logic [15:0] value;
    bit acked;
    if (immediate) begin
      reg_transfer_locked(1'b0, ADDR_CONFIG, 16'h0, value, acked, 1);
      reg_lock.put(1);
    end else begin
      reg_transfer(1'b0, ADDR_CONFIG, 16'h0, value, acked);
    end
    if (acked && value !== CONFIG_VALUE) begin
      if (!may_be_cut || value !== 16'h0000)
        fail($sformatf("%s: first access reads 0x%04h", where, value));
      else
        reg_expect(ADDR_STATUS, 16'h0010, 16'h0010, {where, ": STATUS.request_cut after a cut first access"});
    end else if (acked) begin
      reg_expect(ADDR_STATUS, 16'h0010, 16'h0000, {where, ": STATUS.request_cut after a served first access"});
    end
  endtask

  task automatic wait_beats(input int count);
    longint limit = core_cycle + 3 * SYMBOL_TIMEOUT;
    while (beats_received < count && core_cycle < limit && !stream_abort)
      @(negedge core_clk);
    if (beats_received < count && !stream_abort) begin
      fail($sformatf("case %s: %0d of %0d output beats", case_name, beats_received, count));
      stream_abort = 1;
    end
  endtask

  // Core reset of minimum length in the output of symbol 1, with or without a register reset.
  task automatic core_reset_in_traffic(input string where, input bit with_reg);
    fork
      drive_tones();
      begin
        wait_beats(TONES + 10);
        cpe_status_expect(1, 1, {where, ": symbols 0 and 1 captured and unread"});
        wait_beats(TONES + 90);
        stream_abort = 1;
        fork
          assert_core_reset(MIN_RESET_CYCLES);
          if (with_reg) begin
            reg_lock.get(1);
            assert_reg_reset(MIN_RESET_CYCLES);
          end
        join
      end
    join
    forget_output();
    first_access(where, 1, with_reg);
    wait_core_ready();
    check_core_reset_values(where);
  endtask

  // Register reset while the stream runs; the output must stay bit-exact.
  task automatic reg_reset_in_traffic();
    assert_core_reset(MIN_RESET_CYCLES);
    wait_core_ready();
    reg_wr(ADDR_STATUS, 16'h001f);
    write_pilots(0);
    start_case();
    fork
      drive_tones();
      wait_output_done();
      begin
        wait_beats(TONES + 10);
        cpe_status_expect(1, 1, "register reset in traffic: symbols 0 and 1 captured and unread");
        wait_beats(TONES + 40);
        reg_lock.get(1);
        assert_reg_reset(MIN_RESET_CYCLES);
        first_access("register reset in traffic", 0, 1);
        reg_expect(ADDR_SETTINGS, SETTINGS_MASK, case_settings(0), "SETTINGS after register reset");
        reg_expect(ADDR_CTRL, 16'h0001, 16'h0001, "CTRL.run after register reset");
        reg_expect(ADDR_STATUS, 16'h0013, 16'h0000, "STATUS after register reset");
        cpe_status_expect(1, 1, "register reset in traffic");
      end
    join
    end_case_checks(0);
    forget_output();

    // Register reset between the CPE_RE and CPE_IM reads
    reg_expect(ADDR_CPE_RE, 16'hffff, case_j0_re(case_symbol_count - 1), "CPE_RE before a register reset");
    reg_lock.get(1);
    assert_reg_reset(MIN_RESET_CYCLES);
    reg_lock.put(1);
    reg_expect(ADDR_CPE_IM, 16'hffff, case_j0_im(case_symbol_count - 1), "CPE_IM after a register reset between the reads");
    cpe_expect(case_symbol_count - 1, "after a register reset");
  endtask

  // Register reset in a given reg_clk cycle of a write of TONE_INDEX, at a random phase.
  task automatic reg_reset_during_transfer(input int offset);
    logic [15:0] old_index = 16'(8'h31 + 2 * offset);
    logic [15:0] new_index = 16'(8'hc2 + 2 * offset);
    logic [15:0] value;
    real phase = $urandom_range(400) * reg_period_ns / 1000.0;
    bit acked_early = 0;
    reg_wr(ADDR_CTRL, 16'h0001);
    reg_wr(ADDR_TONE_INDEX, old_index);
    reg_lock.get(1);
    @(negedge reg_clk);
    check_ack_count("before register reset in a transfer");
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = ADDR_TONE_INDEX;
    reg_wdata = new_index;
    for (int cycle = 0; cycle < offset; cycle++) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1 && reg_req) begin
        acked_early = 1;
        reg_acks_taken++;
        reg_req = 1'b0;
      end
    end
    #(phase);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_addr = 6'($urandom);
    reg_wdata = 16'($urandom);
    reg_cycles(MIN_RESET_CYCLES);
    #(phase);
    reg_rst_n = 1'b1;
    reg_lock.put(1);
    reg_rd(ADDR_TONE_INDEX, value);
    if (acked_early)
      check(value === new_index, $sformatf("reset %0d cycles into a write: TONE_INDEX 0x%04h after its reg_ack", offset, value));
    else
      check(value === old_index || value === new_index,
            $sformatf("reset %0d cycles into a write: TONE_INDEX 0x%04h, neither 0x%04h nor 0x%04h", offset, value, old_index, new_index));
    reg_expect(ADDR_CTRL, 16'hffff, 16'h0001, $sformatf("reset %0d cycles into a write: CTRL", offset));
    reg_expect(ADDR_STATUS, 16'h0010, 16'h0000, $sformatf("reset %0d cycles into a write: STATUS.request_cut", offset));
  endtask

  // Core reset in a given core_clk cycle of a register read or write.
  task automatic core_reset_during_transfer(input int offset, input bit write);
    logic [15:0] value;
    bit acked;
    reg_wr(ADDR_STATUS, 16'h001f);
    fork
      reg_transfer(write, write ? ADDR_TONE_INDEX : ADDR_CONFIG, 16'h00e7, value, acked);
      begin
        @(posedge reg_req);
        core_cycles(offset);
        assert_core_reset(MIN_RESET_CYCLES);
      end
    join
    if (acked && !write) begin
      if (value === 16'h0000)
        reg_expect(ADDR_STATUS, 16'h0010, 16'h0010, $sformatf("core reset %0d cycles into a read: STATUS.request_cut", offset));
      else if (value === CONFIG_VALUE)
        reg_expect(ADDR_STATUS, 16'h0010, 16'h0000, $sformatf("core reset %0d cycles into a read: STATUS.request_cut after a served read", offset));
      else
        fail($sformatf("core reset %0d cycles into a read of CONFIG: reads 0x%04h", offset, value));
    end
    wait_core_ready();
    if (write) begin
      reg_rd(ADDR_TONE_INDEX, value);
      check(value === 16'h0000 || value === 16'h00e7,
            $sformatf("core reset %0d cycles into a write: TONE_INDEX 0x%04h", offset, value));
    end
    reg_expect(ADDR_STATUS, 16'h0001, 16'h0001, $sformatf("core reset %0d cycles into a transfer: STATUS.core_restarted", offset));
    reg_expect(ADDR_CONFIG, 16'hffff, CONFIG_VALUE, $sformatf("core reset %0d cycles into a transfer: CONFIG", offset));
  endtask

  // A capture of symbol 0 of the loaded case from a core reset, so cpe_fresh is set.
  task automatic capture_after_reset(input string where);
    reg_wr(ADDR_STATUS, 16'h001f);
    write_pilots(0);
    start_case();
    cpe_capture(0);
    cpe_status_expect(1, 0, {where, ": before the read"});
  endtask

  // The core reset alone must clear both bits, and STATUS waits for the initialization pass.
  task automatic cpe_status_after_reset(input string where, input bit cut);
    logic [15:0] status;
    reg_rd(ADDR_STATUS, status);
    check((status & 16'h01ff) == (16'h0001 | (16'(cut) << STATUS_REQUEST_CUT)),
          $sformatf("%s: STATUS 0x%04h in the first access after the reset, expected core_restarted 1, request_cut %b, cpe_fresh and cpe_missed 0",
                    where, status, cut));
  endtask

  task automatic cpe_after_reset(input string where);
    reg_expect(ADDR_CPE_IM, 16'hffff, 16'h0000, {where, ": CPE_IM before a CPE_RE read"});
    reg_expect(ADDR_CPE_RE, 16'hffff, 16'(ONE_Q14), {where, ": CPE_RE"});
    reg_expect(ADDR_CPE_IM, 16'hffff, 16'h0000, {where, ": CPE_IM"});
    wait_core_ready();
  endtask

  // Core reset in a given core_clk cycle of a CPE_RE read. The read may be served before the
  // reset, cut, or held and served after the initialization pass.
  task automatic cpe_read_core_reset(input int offset, inout int served, inout int cuts, inout int held);
    string where = $sformatf("core reset %0d cycles into a CPE_RE read", offset);
    logic [15:0] value;
    bit acked;
    capture_after_reset(where);
    fork
      reg_transfer(1'b0, ADDR_CPE_RE, 16'h0, value, acked);
      begin
        @(posedge reg_req);
        core_cycles(offset);
        assert_core_reset(MIN_RESET_CYCLES);
      end
    join
    forget_output();
    if (value !== 16'h0000 && value !== case_j0_re(0) && value !== 16'(ONE_Q14))
      fail($sformatf("%s: reads 0x%04h", where, value));
    served += value === case_j0_re(0);
    cuts += value === 16'h0000;
    held += value === 16'(ONE_Q14);
    cpe_status_after_reset(where, value === 16'h0000);
    cpe_after_reset(where);
  endtask

  // A CPE_RE read raised in the first reg_clk cycle after a core reset waits for the
  // initialization pass and reads the reset value.
  task automatic cpe_read_held();
    string where = "CPE_RE read raised in the first cycle after a core reset";
    logic [15:0] value;
    capture_after_reset(where);
    assert_core_reset(MIN_RESET_CYCLES);
    reg_rd(ADDR_CPE_RE, value);
    forget_output();
    check(value === 16'(ONE_Q14), $sformatf("%s: reads 0x%04h", where, value));
    cpe_status_after_reset(where, 0);
    cpe_after_reset(where);
  endtask

  // Both resets together, asserted at the first core_clk falling edge after the given number
  // of reg_clk cycles of a CPE_RE read, each for its minimum length.
  task automatic cpe_read_both_resets(input int cycles);
    string where = $sformatf("both resets %0d reg_clk cycles into a CPE_RE read", cycles);
    logic [15:0] status;
    bit acked;
    capture_after_reset(where);
    reg_lock.get(1);
    @(negedge reg_clk);
    check_ack_count({where, ": before the read"});
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDR_CPE_RE;
    reg_wdata = 16'($urandom);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1 && reg_req) begin
        fail({where, ": reg_ack came before the resets"});
        reg_acks_taken++;
        reg_req = 1'b0;
      end
    end
    @(negedge core_clk);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_addr = 6'($urandom);
    reg_wdata = 16'($urandom);
    fork
      begin
        core_cycles(MIN_RESET_CYCLES);
        core_rst_n = 1'b1;
      end
      begin
        #(MIN_RESET_CYCLES * reg_period_ns);
        reg_rst_n = 1'b1;
      end
    join
    forget_output();

    // STATUS in the first reg_clk cycle after both resets. request_cut is not judged, as in
    // the other checks after both resets.
    reg_transfer_locked(1'b0, ADDR_STATUS, 16'h0, status, acked, 0);
    reg_lock.put(1);
    check((status & 16'h01ef) == 16'h0001,
          $sformatf("%s: STATUS 0x%04h in the first access after the resets, expected core_restarted 1, cpe_fresh and cpe_missed 0",
                    where, status));
    cpe_after_reset(where);
  endtask

  // Each reset in each cycle of a CPE_RE read, with symbol 0 of case qam256 captured before.
  task automatic cpe_reset_sweeps();
    int transfer_cycles;
    int served = 0;
    int cuts = 0;
    int held = 0;
    logic [15:0] value;
    load_case("qam256");
    check(case_j0_re(0) != 16'h0000 && case_j0_re(0) != 16'(ONE_Q14), "case qam256: J0 of symbol 0 has a real part of 0 or 1");
    gap_percent = 0;
    ready_percent = 100;
    reg_access_cycles = 0;
    reg_access_count = 0;
    reg_rd(ADDR_CPE_RE, value);
    transfer_cycles = reg_access_cycles;
    assert_core_reset(MIN_RESET_CYCLES);
    wait_core_ready();
    for (int offset = 0; offset <= int'(transfer_cycles * reg_period_ns / core_period_ns); offset++)
      cpe_read_core_reset(offset, served, cuts, held);
    $display("core reset in a CPE_RE read: %0d reads served before it, %0d cut, %0d held for the initialization pass",
             served, cuts, held);
    check(cuts > 0, "no core reset cut a CPE_RE read");
    check(served > 0, "no CPE_RE read completed before a core reset in it");
    cpe_read_held();
    for (int cycles = 0; cycles < transfer_cycles; cycles++)
      cpe_read_both_resets(cycles);
  endtask

  // REQUESTS BESIDE A CORE RESET

  // Raises a request at once. The caller holds reg_lock.
  task automatic raise_request(input bit write, input logic [5:0] addr, input logic [15:0] wdata);
    check_ack_count($sformatf("before access to 0x%02h", addr));
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = write ? wdata : 16'($urandom);
  endtask

  task automatic await_ack(output logic [15:0] rdata, output bit acked, output realtime ack_time);
    int cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < REG_TIMEOUT);
    acked = reg_ack === 1'b1;
    rdata = reg_rdata;
    ack_time = $realtime;
    reg_req = 1'b0;
    reg_write = 1'(($urandom));
    reg_addr = 6'($urandom);
    reg_wdata = 16'($urandom);
    if (acked)
      reg_acks_taken++;
    else
      fail($sformatf("no reg_ack within %0d reg_clk cycles, request beside a core reset", REG_TIMEOUT));
  endtask

  // Asserts core_rst_n at once and releases it at the first falling edge of core_clk after
  // the minimum length.
  task automatic core_reset_now();
    core_rst_n = 1'b0;
    #(MIN_RESET_CYCLES * core_period_ns);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  int writes_served = 0;
  int writes_cut = 0;
  int writes_held = 0;

  // Write raised request_ns after a rising edge of reg_clk, with core_rst_n asserted reset_ns
  // after it. A write acknowledged after the initialization pass must be in effect, and one
  // ended before the pass must not be.

  task automatic core_reset_in_write(input real request_ns, input real reset_ns, input bit to_ctrl);
    logic [5:0] addr = to_ctrl ? ADDR_CTRL : ADDR_TONE_INDEX;
    logic [15:0] data = to_ctrl ? 16'h0001 : 16'h0042;
    string name = to_ctrl ? string'("CTRL") : string'("TONE_INDEX");
    string where = $sformatf("core reset %0.3f ns after a write of %s raised %0.3f ns after a reg_clk edge",
                             reset_ns, name, request_ns);
    logic [15:0] unused;
    logic [15:0] status;
    logic [15:0] value;
    bit acked;
    realtime ack_time;
    realtime reset_time;

    reg_wr(ADDR_STATUS, 16'h001f);
    reg_lock.get(1);
    @(posedge reg_clk);
    #(request_ns);
    raise_request(1'b1, addr, data);
    fork
      await_ack(unused, acked, ack_time);
      begin
        #(reset_ns);
        reset_time = $realtime;
        core_reset_now();
      end
    join
    reg_lock.put(1);
    wait_core_ready();

    reg_rd(ADDR_STATUS, status);
    reg_rd(addr, value);
    check(status[STATUS_CORE_RESTARTED], $sformatf("%s: STATUS 0x%04h without core_restarted", where, status));
    if (acked && ack_time < reset_time) begin
      writes_served++;
      check(!status[STATUS_REQUEST_CUT], $sformatf("%s: acknowledged before the reset, but STATUS 0x%04h has request_cut", where, status));
      check(value === 16'h0000, $sformatf("%s: acknowledged before the reset, but %s reads 0x%04h after the initialization pass",
                                          where, name, value));
    end else if (acked && ack_time < core_ready_time) begin
      writes_cut++;
      check(value === 16'h0000, $sformatf("%s: write ended by the reset (STATUS 0x%04h) is in effect after the initialization pass, %s reads 0x%04h",
                                          where, status, name, value));
    end else if (acked) begin
      writes_held++;
      check(!status[STATUS_REQUEST_CUT], $sformatf("%s: write served after the initialization pass, but STATUS 0x%04h has request_cut",
                                                   where, status));
      check(value === data, $sformatf("%s: write served after the initialization pass, but %s reads 0x%04h", where, name, value));
    end
    if (to_ctrl)
      reg_wr(ADDR_CTRL, 16'h0000);
  endtask

  // Request raised request_ns after a rising edge of reg_clk, once core_rst_n has fallen
  // reset_ns after that edge. It must wait for the initialization pass.
  task automatic request_in_core_reset(input real reset_ns, input real request_ns, input bit write);
    logic [5:0] addr = write ? ADDR_TONE_INDEX : ADDR_CONFIG;
    logic [15:0] data = 16'h00a7;
    string where = $sformatf("%s raised %0.3f ns after a reg_clk edge, core reset at %0.3f ns",
                             write ? string'("write of TONE_INDEX") : string'("read of CONFIG"), request_ns, reset_ns);
    logic [15:0] value;
    logic [15:0] status;
    bit acked;
    realtime request_time;
    realtime ack_time;

    reg_wr(ADDR_STATUS, 16'h001f);
    reg_lock.get(1);
    @(posedge reg_clk);
    fork
      begin
        #(reset_ns);
        core_reset_now();
      end
      begin
        #(request_ns);
        request_time = $realtime;
        raise_request(write, addr, data);
        await_ack(value, acked, ack_time);
      end
    join
    reg_lock.put(1);
    wait_core_ready();

    if (acked && ack_time < core_ready_time)
      fail($sformatf("%s: reg_ack %0.1f ns after reg_req, before the initialization pass ended (rdata 0x%04h)",
                     where, ack_time - request_time, value));
    else if (acked && !write)
      check(value === CONFIG_VALUE, $sformatf("%s: reads 0x%04h, expected 0x%04h", where, value, CONFIG_VALUE));
    reg_rd(ADDR_STATUS, status);
    check((status & 16'h01ff) == 16'h0001,
          $sformatf("%s: STATUS 0x%04h after the initialization pass, expected core_restarted alone", where, status));
    if (write)
      reg_expect(ADDR_TONE_INDEX, 16'hffff, data, {where, ": TONE_INDEX"});
  endtask

  // An initialization pass that ends while reg_rst_n is low must still set core_restarted.
  // With together set both resets fall at once, else reg_rst_n falls lead_ns before the pass
  // ends. reg_rst_n is released hold_ns after s_tone_tready rises.
  task automatic restart_in_register_reset(input bit together, input real lead_ns, input real hold_ns);
    string where = together ? $sformatf("both resets, reg_rst_n released %0.0f ns after the initialization pass", hold_ns)
                            : $sformatf("register reset from %0.0f ns before the end of an initialization pass to %0.0f ns after it",
                                        lead_ns, hold_ns);
    logic [15:0] status;
    bit acked;
    realtime fall_time;

    reg_wr(ADDR_STATUS, 16'h001f);
    reg_lock.get(1);
    if (together) begin
      @(negedge core_clk);
      core_rst_n = 1'b0;
      reg_rst_n = 1'b0;
      core_cycles(MIN_RESET_CYCLES);
      core_rst_n = 1'b1;
    end else begin
      longint fall_cycle;
      assert_core_reset(MIN_RESET_CYCLES);
      fall_cycle = core_cycle + READY_EDGE - longint'(lead_ns / core_period_ns);
      while (core_cycle < fall_cycle)
        @(negedge core_clk);
      reg_rst_n = 1'b0;
      fall_time = $realtime;
    end
    wait_core_ready();
    if (!together && (core_ready_time - fall_time < lead_ns - 2.0 * core_period_ns || core_ready_time - fall_time > lead_ns + 2.0 * core_period_ns))
      fail($sformatf("%s: reg_rst_n fell %0.1f ns before s_tone_tready rose", where, core_ready_time - fall_time));
    #(hold_ns);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;

    reg_transfer_locked(1'b0, ADDR_STATUS, 16'h0, status, acked, 0);
    reg_lock.put(1);
    check((status & 16'h01ff) == 16'h0001, $sformatf("%s: STATUS 0x%04h, expected core_restarted alone", where, status));
  endtask

  task automatic request_reset_races();
    real write_offsets [6] = '{0.7, 20.4, 21.1, 40.0, 60.0, 60.7};
    logic [15:0] status;
    bit acked;

    // Initialization pass ending in a register reset
    restart_in_register_reset(1, 0.0, 1000.0 + $urandom_range(2000));
    restart_in_register_reset(0, 300.0, 1000.0 + $urandom_range(2000));
    restart_in_register_reset(0, 20.0 + $urandom_range(1500), 1000.0 + $urandom_range(2000));

    // Register reset alone with the core running
    reg_wr(ADDR_STATUS, 16'h001f);
    reg_lock.get(1);
    assert_reg_reset(MIN_RESET_CYCLES);
    reg_transfer_locked(1'b0, ADDR_STATUS, 16'h0, status, acked, 0);
    reg_lock.put(1);
    check((status & 16'h01ff) == 16'h0000, $sformatf("register reset alone with the core running: STATUS 0x%04h, expected 0x0000", status));

    // Core reset in a write, mostly just after the edges at which a request passes to the
    // core. Every request and reset below is placed 1 ps off the 0.1 ns grid, so that it
    // never shares a time step with a clock edge, where the order would be a race.
    writes_served = 0;
    writes_cut = 0;
    writes_held = 0;
    foreach (write_offsets[i]) begin
      core_reset_in_write(0.001, write_offsets[i], 0);
      core_reset_in_write(0.001, write_offsets[i], 1);
    end
    for (int trial = 0; trial < 6; trial++) begin
      real request_ns = $urandom_range(99) / 10.0 + 0.001;
      real reset_ns;
      if (trial < 4) begin
        real after_edge = 20.0 * $urandom_range(3) + $urandom_range(11) / 10.0 + 0.001;
        if (after_edge <= request_ns)
          after_edge += 20.0;
        reset_ns = after_edge - request_ns;
      end else begin
        reset_ns = $urandom_range(1400) / 10.0;
      end
      core_reset_in_write(request_ns, reset_ns, trial[0]);
    end
    $display("core reset in a write: %0d served before it, %0d ended by it, %0d held for the initialization pass",
             writes_served, writes_cut, writes_held);
    check(writes_cut > 0 && writes_held > 0, "core resets in a write did not both end one and hold one");

    // Request raised in the reg_clk cycle in which the core reset fell
    request_in_core_reset(0.101, 0.501, 0);
    request_in_core_reset(9.001, 9.901, 1);
    for (int trial = 0; trial < 4; trial++) begin
      int reset_tenths = $urandom_range(90, 1);
      int request_tenths = $urandom_range(99, reset_tenths + 1);
      request_in_core_reset(reset_tenths / 10.0 + 0.001, request_tenths / 10.0 + 0.001, trial[0]);
    end
  endtask

  // R2 R3 R7
  task automatic test_resets();
    int transfer_cycles;
    logic [15:0] value;

    // Both at minimum length from a random start
    scramble(300 + $urandom_range(900));
    reg_lock.get(1);
    fork
      assert_core_reset(MIN_RESET_CYCLES);
      assert_reg_reset(MIN_RESET_CYCLES);
    join
    monitor_on = 1;
    reg_monitor_on = 1;
    first_access("both resets from a random start", 1, 1);
    wait_core_ready();
    check_core_reset_values("both resets from a random start");

    // Core reset alone in traffic, then replay
    gap_percent = 5;
    ready_percent = 80;
    load_case("qam16");
    write_pilots(0);
    start_case();
    core_reset_in_traffic("core reset in traffic", 0);
    run_case(0);

    // Core reset between the CPE_RE and CPE_IM reads
    reg_expect(ADDR_CPE_RE, 16'hffff, case_j0_re(case_symbol_count - 1), "CPE_RE before a core reset");
    assert_core_reset(MIN_RESET_CYCLES);
    wait_core_ready();
    check_core_reset_values("core reset between the CPE_RE and CPE_IM reads");

    // Register reset alone in traffic
    reg_reset_in_traffic();

    // Register reset in each cycle of a transfer
    reg_access_cycles = 0;
    reg_access_count = 0;
    reg_rd(ADDR_CONFIG, value);
    transfer_cycles = reg_access_cycles;
    for (int offset = 0; offset <= transfer_cycles + 2; offset++)
      reg_reset_during_transfer(offset);

    // Register reset in each cycle of a CPE_RE read
    cpe_cut_sweep();

    // STATUS in the first cycle after a core reset, with cpe_missed set before it
    assert_core_reset(MIN_RESET_CYCLES);
    reg_expect(ADDR_STATUS, 16'h01ff, 16'h0001, "STATUS in the first cycle after a core reset");

    // W1C of STATUS in the first cycle after a core reset, which waits out the initialization pass
    assert_core_reset(MIN_RESET_CYCLES);
    reg_wr(ADDR_STATUS, CPE_FRESH | CPE_MISSED);
    check(core_ready_seen, "W1C of STATUS during the initialization pass acknowledged before the pass ended");
    reg_expect(ADDR_STATUS, 16'h01ff, 16'h0001, "after a W1C of STATUS during the initialization pass");
    reg_wr(ADDR_STATUS, 16'h001f);

    // Core reset in each cycle of a transfer
    for (int offset = 0; offset <= int'(transfer_cycles * reg_period_ns / core_period_ns) + 3; offset++) begin
      core_reset_during_transfer(offset, 0);
      core_reset_during_transfer(offset, 1);
    end

    // Requests beside a core reset, and a pass ending in a register reset
    request_reset_races();

    // Both resets in traffic, then replay
    assert_core_reset(MIN_RESET_CYCLES);
    wait_core_ready();
    reg_wr(ADDR_STATUS, 16'h001f);
    write_pilots(0);
    start_case();
    core_reset_in_traffic("both resets in traffic", 1);
    run_case(0);

    // Resets straight from the ports in test mode
    test_mode = 1'b1;
    reg_lock.get(1);
    fork
      assert_core_reset(MIN_RESET_CYCLES);
      assert_reg_reset(MIN_RESET_CYCLES);
    join
    first_access("both resets in test mode", 1, 1);
    wait_core_ready();
    check_core_reset_values("both resets in test mode");
    run_case(0);
    test_mode = 1'b0;
  endtask

  // BIST
  localparam int BIST_READ_LATENCY = 6;      // read issued in cycle t is on bist_rdata in t + 6
  int bist_latency = 0;
  logic [47:0] bist_words [0:TONES-1];

  function automatic int bist_width(input int select);
    case (select)
      BIST_TONE0, BIST_TONE1: return 32;
      BIST_DECISION: return 16;
      default: return 48;
    endcase
  endfunction

  function automatic logic [47:0] bist_mask(input int select);
    return (48'h1 << bist_width(select)) - 48'h1;
  endfunction

  function automatic logic [47:0] bist_pattern(input int select, input int addr, input int pass, input int key);
    logic [47:0] word = {16'(key * 7 + select * 977 + addr * 13), 16'(addr * 40503 + select), 16'(key ^ (addr * 257) ^ (select << 12))};
    return pass[0] ? ~word : word;
  endfunction

  function automatic logic [31:0] clamped_tone(input logic [31:0] tone);
    logic [15:0] i = tone[31:16] == 16'h8000 ? 16'h8001 : tone[31:16];
    logic [15:0] q = tone[15:0] == 16'h8000 ? 16'h8001 : tone[15:0];
    return {i, q};
  endfunction

  task automatic bist_idle(input int cycles);
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    core_cycles(cycles);
  endtask

  // MEN is held low for two cycles on each side of a change of bist_sel.
  task automatic bist_select(input int select);
    bist_idle(2);
    bist_sel = 3'(select);
    bist_idle(2);
  endtask

  // Writes every address. Each fourth write is followed by a cycle with WEN and REN high but MEN
  // low, which must leave the macro alone.
  task automatic bist_write_all(input int select, input int pass, input int key);
    @(negedge core_clk);
    for (int step = 0; step < TONES; step++) begin
      int addr = pass[0] ? TONES - 1 - step : step;
      bist_men = 1'b1;
      bist_wen = 1'b1;
      bist_ren = 1'b0;
      bist_addr = 8'(addr);
      bist_wdata = bist_pattern(select, addr, pass, key);
      @(negedge core_clk);
      if (step % 4 == 3) begin
        bist_men = 1'b0;
        bist_ren = 1'b1;
        bist_wdata = ~bist_wdata;
        @(negedge core_clk);
      end
    end
    bist_idle(3);
  endtask

  // Finds the read latency from one read whose data is known.
  task automatic bist_find_latency(input int select, input int addr, input logic [47:0] expected);
    @(negedge core_clk);
    bist_men = 1'b1;
    bist_ren = 1'b1;
    bist_wen = 1'b0;
    bist_addr = 8'(addr);
    @(negedge core_clk);
    bist_idle(0);
    for (int cycle = 1; cycle <= 8 && bist_latency == 0; cycle++) begin
      if ((bist_rdata & bist_mask(select)) === (expected & bist_mask(select)))
        bist_latency = cycle;
      @(negedge core_clk);
    end
    if (bist_latency == 0) begin
      fail($sformatf("BIST select %0d: address %0d not read back within 8 cycles (got %012h, expected %012h)",
                     select, addr, bist_rdata, expected & bist_mask(select)));
      finish_run();
    end
    $display("BIST read latency %0d cycles", bist_latency);
    check(bist_latency == BIST_READ_LATENCY,
          $sformatf("BIST read data %0d cycles after the read, not %0d", bist_latency, BIST_READ_LATENCY));
    bist_idle(4);
  endtask

  // Back-to-back reads of every address into bist_words.
  task automatic bist_read_all(input int select);
    @(negedge core_clk);
    fork
      begin
        for (int addr = 0; addr < TONES; addr++) begin
          bist_men = 1'b1;
          bist_ren = 1'b1;
          bist_wen = 1'b0;
          bist_addr = 8'(addr);
          bist_wdata = {16'($urandom), 32'($urandom)};
          @(negedge core_clk);
        end
        bist_idle(0);
      end
      begin
        core_cycles(bist_latency);
        for (int addr = 0; addr < TONES; addr++) begin
          bist_words[addr] = bist_rdata & bist_mask(select);
          @(negedge core_clk);
        end
      end
    join
    bist_idle(4);
  endtask

  task automatic bist_expect(input int select, input int addr, input logic [47:0] expected, input string what);
    if (bist_words[addr] !== (expected & bist_mask(select)))
      fail($sformatf("BIST select %0d address %0d (%s): expected %012h got %012h",
                     select, addr, what, expected & bist_mask(select), bist_words[addr]));
  endtask

  // March one macro in both data senses. In the second pass, writes with scan_en high must not land.
  // scan_en opens every clock gate, so the register side is held in reset meanwhile.
  task automatic bist_march(input int select, input int key);
    bist_select(select);
    for (int pass = 0; pass < 2; pass++) begin
      bist_write_all(select, pass, key);
      if (pass == 1) begin
        reg_rst_n = 1'b0;
        scan_en = 1'b1;
        bist_write_all(select, 0, key ^ 16'h5a5a);
        scan_en = 1'b0;
        core_cycles(2);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
      if (bist_latency == 0)
        bist_find_latency(select, 0, bist_pattern(select, 0, pass, key));
      bist_read_all(select);
      for (int addr = 0; addr < TONES; addr++)
        bist_expect(select, addr, bist_pattern(select, addr, pass, key), $sformatf("march pass %0d", pass));
    end
    $display("BIST select %0d: %0d-bit macro marched", select, bist_width(select));
  endtask

  // Writes back to back while bist_sel moves from macro to macro. A write must never land in a
  // macro other than the one selected with it. Writes next to a change may be dropped, since the
  // enable is held low around it, and every other write must land.
  task automatic bist_select_changes(input int key);
    int order [3] = '{BIST_TONE0, BIST_TONE1, BIST_DECISION};
    int selected [0:29];
    bist_select(order[0]);
    @(negedge core_clk);
    for (int step = 0; step < 30; step++) begin
      selected[step] = order[step / 10];
      bist_sel = 3'(selected[step]);
      bist_men = 1'b1;
      bist_wen = 1'b1;
      bist_ren = 1'b0;
      bist_addr = 8'(step);
      bist_wdata = ~bist_pattern(selected[step], step, 1, key);
      @(negedge core_clk);
    end
    bist_idle(4);
    foreach (order[i]) begin
      bist_select(order[i]);
      bist_read_all(order[i]);
      for (int step = 0; step < 30; step++) begin
        bit near_change = step % 10 == 9 || step % 10 < 2;
        if (selected[step] != order[i])
          bist_expect(order[i], step, bist_pattern(order[i], step, 1, key), "write with another bist_sel");
        else if (!near_change || bist_words[step] !== (bist_pattern(order[i], step, 1, key) & bist_mask(order[i])))
          bist_expect(order[i], step, ~bist_pattern(order[i], step, 1, key), "write between changes of bist_sel");
      end
    end
  endtask

  // The initialization pass writes the channel banks and the decision bank only.
  function automatic bit bist_initialized(input int select);
    return select == BIST_CHANNEL0 || select == BIST_CHANNEL1 || select == BIST_DECISION;
  endfunction

  function automatic logic [47:0] bist_initial_word(input int select);
    return select == BIST_DECISION ? 48'h0 : {16'(ONE_Q14), 16'h0000, 16'(ONE_Q9)};
  endfunction

  // Contents after the initialization pass, read with the core held in reset.
  task automatic bist_check_initialized();
    bist_select(BIST_CHANNEL0);
    bist_find_latency(BIST_CHANNEL0, 0, bist_initial_word(BIST_CHANNEL0));
    foreach (bist_words[addr])
      bist_words[addr] = '0;
    for (int select = BIST_CHANNEL0; select <= BIST_DECISION; select++) begin
      bist_select(select);
      bist_read_all(select);
      for (int addr = 0; addr < TONES; addr++)
        bist_expect(select, addr, bist_initial_word(select), "after initialization");
    end
  endtask

  // Contents left by the loaded case: the last two symbols in the tone banks, the pilot table in
  // the decision bank and the last symbol in the output buffer. A core reset clears no SRAM.
  task automatic bist_check_case();
    int last = case_symbol_count - 1;
    for (int symbol = last; symbol >= 0 && symbol >= last - 1; symbol--) begin
      bist_select(symbol % 2 == 0 ? BIST_TONE0 : BIST_TONE1);
      bist_read_all(symbol % 2 == 0 ? BIST_TONE0 : BIST_TONE1);
      for (int addr = 0; addr < TONES; addr++)
        bist_expect(symbol % 2, addr, clamped_tone(case_tones[symbol * TONES + addr]), $sformatf("tones of symbol %0d", symbol));
    end
    bist_select(BIST_DECISION);
    bist_read_all(BIST_DECISION);
    for (int addr = 0; addr < TONES; addr++) begin
      if (case_pilot(addr) != 0)
        bist_expect(BIST_DECISION, addr, case_pilot(addr), "pilot entry");
      else if (bist_words[addr][15:12] != 0)
        fail($sformatf("BIST decision bank address %0d: data tone holds %04h", addr, bist_words[addr]));
    end
    bist_select(BIST_OUTPUT);
    bist_read_all(BIST_OUTPUT);
    for (int addr = 0; addr < TONES; addr++)
      bist_expect(BIST_OUTPUT, addr, case_expect[last * TONES + addr], $sformatf("output of symbol %0d", last));
  endtask

  // R4 R7
  task automatic test_bist();
    int key = $urandom_range(65535);

    // Initialized contents
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(MIN_RESET_CYCLES);
    bist_en = 1'b1;
    bist_check_initialized();

    // March under core reset
    for (int select = 0; select < 6; select++)
      bist_march(select, key);
    bist_select_changes(key);
    bist_en = 1'b0;
    core_cycles(2);
    core_rst_n = 1'b1;
    wait_core_ready();
    reg_expect(ADDR_STATUS, 16'h0001, 16'h0001, "STATUS.core_restarted after BIST");
    reg_wr(ADDR_STATUS, 16'h001f);

    // BIST pins during traffic
    gap_percent = 5;
    ready_percent = 80;
    load_case("qam1024");
    write_pilots(0);
    start_case();
    fork
      drive_tones();
      wait_output_done();
      while (beats_received < beats_expected && !stream_abort) begin
        @(negedge core_clk);
        bist_en = $urandom_range(99) < 70;
        bist_sel = 3'($urandom_range(5));
        bist_addr = 8'($urandom);
        bist_wdata = {16'($urandom), 32'($urandom)};
        bist_men = 1'(($urandom));
        bist_wen = 1'(($urandom));
        bist_ren = 1'(($urandom));
      end
    join
    bist_en = 1'b0;
    bist_idle(1);
    end_case_checks(0);
    forget_output();

    // Contents left by the case
    core_cycles(20);
    core_rst_n = 1'b0;
    core_cycles(MIN_RESET_CYCLES);
    bist_en = 1'b1;
    bist_check_case();
    bist_en = 1'b0;
    core_cycles(2);
    core_rst_n = 1'b1;
    wait_core_ready();
  endtask

  // BIST AT EACH END OF A CORE RESET
  // Offsets count in cycles from the one in which core_rst_n changes, so an access at offset 0
  // is sampled at the same edge as the new level of core_rst_n. An access sampled while
  // core_rst_n is high must be ignored. One with core_rst_n low at its edge, the three edges
  // before and the edge after must land. That leaves the last edge of a reset (offset -1 at
  // the release) and its first three (offsets 0 to 2 at the assertion) free.
  localparam int EDGE_EARLIEST = -4;
  localparam int EDGE_LATEST = 4;
  localparam int RELEASE_TARGET = 5;         // written across the release
  localparam int ASSERT_TARGET = 9;          // written across the assertion
  localparam int BACKGROUND_WORDS = 12;      // addresses given a known background

  typedef enum int {BIST_LANDS, BIST_IGNORED, BIST_EITHER} bist_outcome_t;

  function automatic bist_outcome_t release_outcome(input int offset);
    if (offset >= 0)
      return BIST_IGNORED;
    return offset == -1 ? BIST_EITHER : BIST_LANDS;
  endfunction

  function automatic bist_outcome_t assert_outcome(input int offset);
    if (offset < 0)
      return BIST_IGNORED;
    return offset <= 2 ? BIST_EITHER : BIST_LANDS;
  endfunction

  function automatic logic [47:0] background_word(input int select, input int addr, input int key);
    logic [47:0] word = bist_pattern(select, addr, 0, key) & bist_mask(select);
    if (word == bist_initial_word(select))
      word[0] = ~word[0];
    return word;
  endfunction

  // Drives the cycles around an edge of core_rst_n, which takes the given level in cycle 0,
  // with bist_en high and one write in the cycle given.
  task automatic bist_write_beside_edge(input logic level, input int offset, input int addr, input logic [47:0] word);
    @(negedge core_clk);
    for (int cycle = EDGE_EARLIEST - 1; cycle <= EDGE_LATEST + 1; cycle++) begin
      if (cycle == 0)
        core_rst_n = level;
      bist_men = cycle == offset;
      bist_wen = cycle == offset;
      bist_ren = 1'b0;
      bist_addr = 8'(addr);
      bist_wdata = word;
      @(negedge core_clk);
    end
    bist_idle(0);
  endtask

  task automatic check_outcome(input string where, input bist_outcome_t outcome, input logic [47:0] found,
                               input logic [47:0] previous, input logic [47:0] written);
    case (outcome)
      BIST_LANDS: check(found === written, $sformatf("%s: the write was lost (%012h, expected %012h)", where, found, written));
      BIST_IGNORED: check(found === previous, $sformatf("%s: the write landed (%012h, expected %012h)", where, found, previous));
      default: begin
        string result = found === written ? "landed" : "ignored";
        check(found === previous || found === written,
              $sformatf("%s: %012h is neither the old word %012h nor the write %012h", where, found, previous, written));
        $display("%s: free write %s", where, result);
      end
    endcase
  endtask

  // Writes a background under reset, releases core_rst_n with one write at the offset given,
  // waits out the initialization pass, and asserts core_rst_n again with one more write at the
  // same offset. The macro is read back under that reset.
  task automatic bist_write_across_reset(input int select, input int offset, input int key);
    logic [47:0] released_word = ~background_word(select, RELEASE_TARGET, key) & bist_mask(select);
    logic [47:0] asserted_word = ~background_word(select, ASSERT_TARGET, key) & bist_mask(select);
    logic [47:0] previous;
    string where = $sformatf("BIST select %0d, offset %0d", select, offset);

    // Background
    bist_select(select);
    @(negedge core_clk);
    for (int addr = 0; addr < BACKGROUND_WORDS; addr++) begin
      bist_men = 1'b1;
      bist_wen = 1'b1;
      bist_ren = 1'b0;
      bist_addr = 8'(addr);
      bist_wdata = background_word(select, addr, key);
      @(negedge core_clk);
    end
    bist_idle(3);

    // Release, initialization pass and assertion
    bist_write_beside_edge(1'b1, offset, RELEASE_TARGET, released_word);
    wait_core_ready();
    bist_write_beside_edge(1'b0, offset, ASSERT_TARGET, asserted_word);
    core_cycles(MIN_RESET_CYCLES);

    // Contents
    bist_select(select);
    bist_read_all(select);
    for (int addr = 0; addr < TONES; addr++) begin
      if (addr == RELEASE_TARGET || addr == ASSERT_TARGET)
        continue;
      if (bist_initialized(select))
        bist_expect(select, addr, bist_initial_word(select), {where, ": initialization"});
      else if (addr < BACKGROUND_WORDS)
        bist_expect(select, addr, background_word(select, addr, key), {where, ": background"});
    end
    previous = bist_initialized(select) ? bist_initial_word(select) : background_word(select, RELEASE_TARGET, key);
    check_outcome({where, " from the release"}, bist_initialized(select) ? BIST_IGNORED : release_outcome(offset),
                  bist_words[RELEASE_TARGET], previous, released_word);
    previous = bist_initialized(select) ? bist_initial_word(select) : background_word(select, ASSERT_TARGET, key);
    check_outcome({where, " from the assertion"}, assert_outcome(offset), bist_words[ASSERT_TARGET], previous, asserted_word);
  endtask

  // R4 R7
  task automatic test_bist_release();
    int key = 1 + $urandom_range(65534);

    // Both resets from a random start
    scramble(300 + $urandom_range(900));
    reg_lock.get(1);
    fork
      assert_core_reset(MIN_RESET_CYCLES);
      assert_reg_reset(MIN_RESET_CYCLES);
    join
    reg_lock.put(1);
    monitor_on = 1;
    reg_monitor_on = 1;
    wait_core_ready();
    check_core_reset_values("both resets from a random start");

    // One write at each offset from each end of a reset, on each macro
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(MIN_RESET_CYCLES);
    bist_en = 1'b1;
    bist_check_initialized();
    for (int select = 0; select < 6; select++)
      for (int offset = EDGE_EARLIEST; offset <= EDGE_LATEST; offset++)
        bist_write_across_reset(select, offset, key);

    // A write in every cycle across the release into channel bank 0, which P1 reads first
    bist_select(BIST_CHANNEL0);
    @(negedge core_clk);
    for (int cycle = EDGE_EARLIEST; cycle <= EDGE_LATEST; cycle++) begin
      if (cycle == 0)
        core_rst_n = 1'b1;
      bist_men = 1'b1;
      bist_wen = 1'b1;
      bist_ren = 1'b0;
      bist_addr = 8'(cycle - EDGE_EARLIEST);
      bist_wdata = ~bist_initial_word(BIST_CHANNEL0);
      @(negedge core_clk);
    end
    bist_idle(0);
    bist_en = 1'b0;
    wait_core_ready();
    reg_expect(ADDR_STATUS, 16'h0001, 16'h0001, "STATUS.core_restarted after a release with BIST writes");
    reg_wr(ADDR_STATUS, 16'h001f);

    // The pass must have rewritten bank A, so the case runs from the reset channel
    gap_percent = 5;
    ready_percent = 80;
    load_case("qam16");
    run_case(0);

    // Each reset in each cycle of a CPE_RE read
    cpe_reset_sweeps();
  endtask

  // R7
  task automatic test_singular();
    bit fallback_seen = 0;
    gap_percent = 0;
    ready_percent = 100;
    load_case("singular");
    check(case_any_fallback(), "case singular has no symbol flagged for a solve fallback");
    write_pilots(0);
    start_case();
    fork
      drive_tones();
      wait_output_done();
      for (int s = 0; s < case_symbol_count; s++) begin
        logic [15:0] status;
        wait_symbol_presented(s);
        fallback_seen |= case_fallback(s);
        reg_rd(ADDR_STATUS, status);
        check(status[STATUS_SOLVE_FALLBACK] == fallback_seen,
              $sformatf("STATUS.solve_fallback %b during output of symbol %0d, expected %b", status[STATUS_SOLVE_FALLBACK], s, fallback_seen));
        check((status & (CPE_FRESH | CPE_MISSED)) == cpe_bits(1, s > 0),
              $sformatf("STATUS 0x%04h during output of symbol %0d with no CPE_RE read, expected cpe_fresh 1 and cpe_missed %b",
                        status, s, s > 0));
        if (status[STATUS_SOLVE_FALLBACK]) begin
          reg_wr(ADDR_STATUS, 16'h0004);
          fallback_seen = 0;
        end
      end
    join
    begin
      logic [15:0] status;
      reg_rd(ADDR_STATUS, status);
      check(status[STATUS_SOLVE_FALLBACK] == fallback_seen, "STATUS.solve_fallback after the last symbol");
      check((status & (CPE_FRESH | CPE_MISSED)) == (CPE_FRESH | CPE_MISSED),
            $sformatf("STATUS 0x%04h after the last symbol of case singular, expected cpe_fresh and cpe_missed set", status));
      reg_expect(ADDR_SYMBOLS, 16'hffff, 16'(case_symbol_count), "SYMBOLS after case singular");
    end
    forget_output();

    // Small second and third pivots without a fallback
    fresh_case("pivot");
  endtask

  task automatic hold_ready(input int cycles);
    ready_hold = cycles;
    wait (ready_hold == 0 || stream_abort);
  endtask

  // R5 R7
  task automatic test_stall();
    int stalls = 0;
    gap_percent = 0;
    ready_percent = 100;
    load_case("workload");
    write_pilots(0);
    start_case();
    fork
      drive_tones();
      wait_output_done();
      begin
        // Gaps longer than a symbol period, so P4 holds at its start and in its middle
        wait_symbol_presented(1);
        hold_ready(TONES * 35);
        stalls++;
        wait_beats(3 * TONES + 100);
        hold_ready(TONES * 32);
        stalls++;

        while (beats_received < beats_expected / 2 && !stream_abort) begin
          core_cycles(200 + $urandom_range(1500));
          hold_ready(2000 + $urandom_range(5000));
          stalls++;
          ready_percent = $urandom_range(99) < 50 ? 100 : 40 + $urandom_range(60);
        end
        ready_percent = 100;
      end
    join
    begin
      longint longest = 0;
      for (int symbol = 1; symbol < case_symbol_count; symbol++)
        if (first_presented[symbol] - first_presented[symbol - 1] > longest)
          longest = first_presented[symbol] - first_presented[symbol - 1];
      $display("%0d m_out_tready gaps, longest spacing of first beats %0d cycles", stalls, longest);
    end
    end_case_checks(0);
    measure_throughput(case_symbol_count - 3);
    forget_output();
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases_dir=%s", cases_dir));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s, seed %0d, core_clk %0.3f ns, reg_clk %0.3f ns, LANES %0d", test_name, seed, core_period_ns, reg_period_ns, LANES);
    if (test_name == "resets") begin
      test_resets();
    end else if (test_name == "bist_release") begin
      test_bist_release();
    end else begin
      power_up();
      case (test_name)
        "workload": test_workload();
        "qam": test_qam();
        "acquire": test_acquire();
        "cases": test_cases();
        "settings": test_settings();
        "framing": test_framing();
        "registers": test_registers();
        "bist": test_bist();
        "singular": test_singular();
        "stall": test_stall();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end
    reg_cycles(4);
    check_ack_count("end of test");
    check(mismatches == 0, $sformatf("%0d output mismatches", mismatches));
    finish_run();
  end

endmodule
