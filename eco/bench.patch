--- a/tb/pnce_tb.sv
+++ b/tb/pnce_tb.sv
@@ -4,7 +4,7 @@
   // LIMITS
   localparam int MAX_SYMBOLS = 32;
   localparam int MAX_BEATS = MAX_SYMBOLS * TONES;
-  localparam int CFG_WORDS = 2 * MAX_SYMBOLS + TONES + 1;
+  localparam int CFG_WORDS = 4 * MAX_SYMBOLS + TONES + 1;
   localparam int MIN_RESET_CYCLES = 4;
   localparam int INIT_CYCLES = 256;
   localparam int READY_EDGE = 262;           // s_tone_tready rises at this edge, the first high one being edge 1
@@ -101,6 +101,7 @@
 
   // BENCH STATE
   string test_name = "";
+  string cases_dir = "tests/cases/";
   int seed = 1;
   int errors = 0;
   bit monitor_on = 0;
@@ -171,9 +172,9 @@
       case_tones[i] = 32'hdeadbeef;
       case_expect[i] = 48'hdeaddeaddead;
     end
-    $readmemh({"tests/cases/", name, ".cfg.hex"}, case_cfg);
-    $readmemh({"tests/cases/", name, ".tones.hex"}, case_tones);
-    $readmemh({"tests/cases/", name, ".expect.hex"}, case_expect);
+    $readmemh({cases_dir, name, ".cfg.hex"}, case_cfg);
+    $readmemh({cases_dir, name, ".tones.hex"}, case_tones);
+    $readmemh({cases_dir, name, ".expect.hex"}, case_expect);
     case_symbol_count = int'(case_cfg[0]);
     if (case_symbol_count < 1 || case_symbol_count > MAX_SYMBOLS) begin
       fail($sformatf("case %s: %0d symbols cannot be run (files missing or over %0d symbols)",
@@ -181,7 +182,11 @@
       finish_run();
       return;
     end
-    if (case_cfg[2 * case_symbol_count + TONES] === 16'hffff || case_tones[case_symbol_count * TONES - 1] === 32'hdeadbeef
+    // No solve returns J0 = (-1, -1), which is below the fallback threshold, so an unfilled pair
+    // marks a short file.
+    if (case_cfg[2 * case_symbol_count + TONES] === 16'hffff
+        || {case_cfg[4 * case_symbol_count + TONES - 1], case_cfg[4 * case_symbol_count + TONES]} === 32'hffffffff
+        || case_tones[case_symbol_count * TONES - 1] === 32'hdeadbeef
         || case_expect[case_symbol_count * TONES - 1] === 48'hdeaddeaddead) begin
       fail($sformatf("case %s: a vector file is shorter than %0d symbols", name, case_symbol_count));
       finish_run();
@@ -214,6 +219,14 @@
     return case_cfg[case_symbol_count + TONES + 1 + symbol][0];
   endfunction
 
+  function automatic logic [15:0] case_j0_re(input int symbol);
+    return case_cfg[2 * case_symbol_count + TONES + 1 + 2 * symbol];
+  endfunction
+
+  function automatic logic [15:0] case_j0_im(input int symbol);
+    return case_cfg[2 * case_symbol_count + TONES + 2 + 2 * symbol];
+  endfunction
+
   function automatic bit case_any_fallback();
     bit any = 0;
     for (int s = 0; s < case_symbol_count; s++)
@@ -296,6 +309,12 @@
       fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h (mask 0x%04h)", what, addr, value, expected, mask));
   endtask
 
+  // Reads CPE_RE and then CPE_IM, which must return J0 of the symbol given.
+  task automatic cpe_expect(input int symbol, input string what);
+    reg_expect(ADDR_CPE_RE, 16'hffff, case_j0_re(symbol), $sformatf("%s: CPE_RE, J0 of symbol %0d", what, symbol));
+    reg_expect(ADDR_CPE_IM, 16'hffff, case_j0_im(symbol), $sformatf("%s: CPE_IM, J0 of symbol %0d", what, symbol));
+  endtask
+
   // RESETS
   task automatic assert_core_reset(input int cycles);
     @(negedge core_clk);
@@ -583,12 +602,41 @@
     check(!status[STATUS_BUSY], $sformatf("case %s: STATUS.busy set after the last output beat", case_name));
     reg_expect(ADDR_FRAME_ERRORS, 16'hffff, 16'(frame_errors), $sformatf("case %s: FRAME_ERRORS", case_name));
     reg_expect(ADDR_SYMBOLS, 16'hffff, 16'(case_symbol_count), $sformatf("case %s: SYMBOLS", case_name));
+    cpe_expect(case_symbol_count - 1, $sformatf("case %s", case_name));
     reg_rd(ADDR_ACTIVE, active);
     check((active & SETTINGS_MASK) == case_settings(case_symbol_count - 1)
           || (active & SETTINGS_MASK) == written_settings(case_symbol_count - 1),
           $sformatf("case %s: ACTIVE 0x%04h at the end, expected 0x%04h", case_name, active, written_settings(case_symbol_count - 1)));
   endtask
 
+  // The pair is read after the first beat of each symbol while the stream runs. It must be J0 of
+  // one symbol, that one or a later one, and never older than the pair read before.
+  bit cpe_follow = 0;
+
+  task automatic follow_cpe();
+    int oldest = 0;
+    for (int s = 0; s < case_symbol_count && !stream_abort; s++) begin
+      logic [15:0] re;
+      logic [15:0] im;
+      int found = -1;
+      wait_symbol_presented(s);
+      if (stream_abort)
+        break;
+      reg_rd(ADDR_CPE_RE, re);
+      reg_rd(ADDR_CPE_IM, im);
+      if (oldest < s)
+        oldest = s;
+      for (int k = oldest; k < case_symbol_count && found < 0; k++)
+        if (re === case_j0_re(k) && im === case_j0_im(k))
+          found = k;
+      if (found < 0)
+        fail($sformatf("case %s: CPE_RE 0x%04h and CPE_IM 0x%04h after symbol %0d are not J0 of symbol %0d or later",
+                       case_name, re, im, s, oldest));
+      else
+        oldest = found;
+    end
+  endtask
+
   // Runs a loaded case from the state after a core reset, with the pilot table still to write.
   task automatic run_case(input bit every_tone);
     write_pilots(every_tone);
@@ -596,6 +644,8 @@
     fork
       drive_tones();
       wait_output_done();
+      if (cpe_follow)
+        follow_cpe();
     join
     end_case_checks(0);
     forget_output();
@@ -659,11 +709,13 @@
     string names [6] = '{"qam4", "qam16", "qam64", "qam256", "qam1024", "qam4096"};
     gap_percent = 15;
     ready_percent = 60;
+    cpe_follow = 1;
     foreach (names[i]) begin
       alias_symbol = names[i] == "qam4" || names[i] == "qam4096" ? 2 : -1;
       fresh_case(names[i]);
     end
     alias_symbol = -1;
+    cpe_follow = 0;
   endtask
 
   task automatic reset_and_run(input string name, input bit every_tone);
@@ -679,8 +731,10 @@
     string names [4] = '{"acquire", "window_offset", "fade", "weak"};
     gap_percent = 5;
     ready_percent = 80;
+    cpe_follow = 1;
     foreach (names[i])
       reset_and_run(names[i], names[i] == "acquire");
+    cpe_follow = 0;
   endtask
 
   // Cases named by +cases=NAME,NAME, run as test=acquire runs its own.
@@ -701,8 +755,10 @@
     end
     gap_percent = 5;
     ready_percent = 80;
+    cpe_follow = 1;
     foreach (names[i])
       reset_and_run(names[i], 0);
+    cpe_follow = 0;
   endtask
 
   // R1 R7
@@ -750,6 +806,8 @@
         ADDR_FRAME_ERRORS: expected = 16'(frame_errors);
         ADDR_SYMBOLS: expected = 16'(case_symbol_count);
         ADDR_CONFIG: expected = CONFIG_VALUE;
+        ADDR_CPE_RE: expected = case_j0_re(case_symbol_count - 1);
+        ADDR_CPE_IM: expected = case_j0_im(case_symbol_count - 1);
         default: expected = 16'h0000;
       endcase
       reg_expect(6'(addr), 16'hffff, expected, "register map after a case");
@@ -802,6 +860,9 @@
     reg_expect(ADDR_FRAME_ERRORS, 16'hffff, 16'h0000, "FRAME_ERRORS reset");
     reg_expect(ADDR_SYMBOLS, 16'hffff, 16'h0000, "SYMBOLS reset");
     reg_expect(ADDR_CONFIG, 16'hffff, CONFIG_VALUE, "CONFIG");
+    reg_expect(ADDR_CPE_IM, 16'hffff, 16'h0000, "CPE_IM reset");
+    reg_expect(ADDR_CPE_RE, 16'hffff, 16'(ONE_Q14), "CPE_RE reset");
+    reg_expect(ADDR_CPE_IM, 16'hffff, 16'h0000, "CPE_IM reset after a CPE_RE read");
     check(LANES >= 2 && LANES <= 4, $sformatf("LANES is %0d", LANES));
     check(WRITEBACK_LATENCY <= 22, $sformatf("WRITEBACK_LATENCY is %0d", WRITEBACK_LATENCY));
 
@@ -892,10 +953,15 @@
     reg_wr(ADDR_SYMBOLS, 16'h5555);
     reg_expect(ADDR_SYMBOLS, 16'hffff, 16'h0000, "SYMBOLS after a write");
 
+    // Writes to CPE_RE and CPE_IM
+    reg_wr(ADDR_CPE_RE, ~case_j0_re(case_symbol_count - 1));
+    reg_wr(ADDR_CPE_IM, ~case_j0_im(case_symbol_count - 1));
+    cpe_expect(case_symbol_count - 1, "after writes to CPE_RE and CPE_IM");
+
     // Unmapped addresses
     reg_wr(ADDR_SETTINGS, 16'h0034);
     reg_wr(ADDR_TONE_INDEX, 16'h005a);
-    for (int addr = 9; addr < 64; addr++) begin
+    for (int addr = int'(ADDR_CPE_IM) + 1; addr < 64; addr++) begin
       reg_wr(6'(addr), 16'hffff);
       reg_expect(6'(addr), 16'hffff, 16'h0000, "unmapped address");
     end
@@ -904,6 +970,215 @@
     reg_expect(ADDR_TONE_INDEX, 16'hffff, 16'h005a, "TONE_INDEX after unmapped writes");
     reg_expect(ADDR_STATUS, 16'hffff, 16'h0000, "STATUS after unmapped writes");
     reg_expect(ADDR_CONFIG, 16'hffff, CONFIG_VALUE, "CONFIG after unmapped writes");
+    cpe_expect(case_symbol_count - 1, "after unmapped writes");
+
+    test_cpe();
+  endtask
+
+  // COMMON PHASE ERROR
+  longint tone_cycle = 0;
+
+  function automatic longint now_ps();
+    return longint'($realtime * 1000.0);
+  endfunction
+
+  task automatic wait_until_ps(input longint when);
+    if (when > now_ps())
+      #(real'(when - now_ps()) / 1000.0);
+  endtask
+
+  function automatic longint gcd(input longint a, input longint b);
+    while (b != 0) begin
+      longint rest = a % b;
+      a = b;
+      b = rest;
+    end
+    return a;
+  endfunction
+
+  // Sends one symbol of the loaded case with the core idle. tone_cycle is the cycle before its
+  // first beat.
+  task automatic send_symbol_alone(input int symbol);
+    if (symbol > 0 && case_settings(symbol) != case_settings(symbol - 1))
+      apply_settings(symbol);
+    @(negedge core_clk);
+    tone_cycle = core_cycle;
+    send_beats(symbol * TONES, TONES, TONES - 1, 0);
+  endtask
+
+  task automatic cpe_symbol(input int symbol);
+    send_symbol_alone(symbol);
+    wait_beats((symbol + 1) * TONES);
+  endtask
+
+  // Both clocks repeat their phase every phase_period_ps, so a request raised at that phase
+  // always reaches the core the same number of cycles later. The tones are moved instead, one
+  // core cycle at a time by a binary search on the first result beat, until the capture no
+  // longer precedes the read. That step is the capture in the read's own cycle, which the read
+  // must not see, and CPE_IM must then return the earlier capture's imaginary part.
+  localparam int SEARCH_SPAN = 256;          // first result beat, cycles after the request
+  longint phase_period_ps = 0;
+  longint phase_start_ps = 0;
+  longint symbol_latency = 0;                // first tone to first result beat, core cycles
+
+  task automatic cpe_phase_reference();
+    longint core_ps = longint'(core_period_ns * 1000.0);
+    longint reg_ps = longint'(reg_period_ns * 1000.0);
+    longint phase;
+    phase_period_ps = core_ps / gcd(core_ps, reg_ps) * reg_ps;
+    if (core_ps % 2 != 0 || reg_ps % 2 != 0 || phase_period_ps > 40_000_000
+        || core_period_ns * 1000.0 - real'(core_ps) > 0.01 || real'(core_ps) - core_period_ns * 1000.0 > 0.01) begin
+      $display("capture in the cycle of a CPE_RE read not searched: clock periods %0d and %0d ps share no short phase period",
+               core_ps, reg_ps);
+      phase_period_ps = 0;
+      return;
+    end
+
+    // Away from both edges of core_clk
+    do begin
+      @(negedge reg_clk);
+      #(1.0);
+      phase = now_ps() % core_ps;
+    end while (phase < core_ps / 8 || (phase > core_ps * 3 / 8 && phase < core_ps * 5 / 8) || phase > core_ps * 7 / 8);
+    phase_start_ps = now_ps();
+  endtask
+
+  // Sends a symbol so that its first result beat comes about target cycles after a CPE_RE
+  // request raised at the reference phase, with CPE_IM read straight after. offset is the
+  // measured distance and saw tells whether the read returned the new capture.
+  task automatic cpe_trial(input int symbol, input int target, output longint offset, output bit saw);
+    longint core_ps = longint'(core_period_ns * 1000.0);
+    longint lead_ps = (symbol_latency - target) * core_ps;
+    longint request_ps = phase_start_ps + phase_period_ps * ((now_ps() + lead_ps + 2 * core_ps - phase_start_ps) / phase_period_ps + 1);
+    longint request_cycle;
+    logic [15:0] re;
+    logic [15:0] im;
+    bit acked;
+    wait_until_ps(request_ps - lead_ps);
+    fork
+      send_symbol_alone(symbol);
+      begin
+        wait_until_ps(request_ps);
+        request_cycle = core_cycle;
+        reg_lock.get(1);
+        reg_transfer_locked(1'b0, ADDR_CPE_RE, 16'h0, re, acked, 1);
+        reg_transfer_locked(1'b0, ADDR_CPE_IM, 16'h0, im, acked, 0);
+        reg_lock.put(1);
+      end
+    join
+    wait_beats((symbol + 1) * TONES);
+    offset = first_presented[symbol] - request_cycle;
+    saw = re === case_j0_re(symbol);
+    if (saw)
+      check(im === case_j0_im(symbol), $sformatf("CPE_RE read %0d cycles before the first beat of symbol %0d saw its capture, but CPE_IM reads 0x%04h, not 0x%04h",
+                                                offset, symbol, im, case_j0_im(symbol)));
+    else if (re === case_j0_re(symbol - 1))
+      check(im === case_j0_im(symbol - 1), $sformatf("CPE_RE read %0d cycles before the first beat of symbol %0d saw the earlier capture, but CPE_IM reads 0x%04h, not 0x%04h",
+                                                    offset, symbol, im, case_j0_im(symbol - 1)));
+    else
+      fail($sformatf("CPE_RE read %0d cycles before the first beat of symbol %0d reads 0x%04h, J0 of neither symbol %0d nor %0d",
+                     offset, symbol, re, symbol - 1, symbol));
+    cpe_expect(symbol, $sformatf("after a CPE_RE read %0d cycles before the first beat", offset));
+  endtask
+
+  // boundary is the first offset at which the read misses the capture, or -1 without a search.
+  task automatic cpe_capture_search(input int first, output int next, output int boundary);
+    int seen = -1;                           // largest offset whose capture the read saw
+    int unseen = SEARCH_SPAN;                // smallest offset whose capture it missed
+    bit seen_tried = 0;
+    bit unseen_tried = 0;
+    int symbol = first;
+    next = first;
+    boundary = -1;
+    symbol_latency = first_presented[first - 1] - tone_cycle;
+    cpe_phase_reference();
+    if (phase_period_ps == 0)
+      return;
+    while (unseen - seen > 1 && symbol < case_symbol_count && !stream_abort) begin
+      longint offset;
+      bit saw;
+      cpe_trial(symbol, (seen + unseen) / 2, offset, saw);
+      if (saw && offset > seen) begin
+        seen = int'(offset);
+        seen_tried = 1;
+      end else if (!saw && offset < unseen) begin
+        unseen = int'(offset);
+        unseen_tried = 1;
+      end
+      symbol++;
+    end
+    next = symbol;
+    if (unseen - seen == 1 && seen_tried && unseen_tried) begin
+      boundary = unseen;
+      $display("CPE_RE read in the cycle of a capture: first result beat %0d cycles after the request, %0d searches",
+               unseen, symbol - first);
+    end else begin
+      fail($sformatf("no CPE_RE read met its capture's cycle in %0d symbols (seen up to %0d, unseen from %0d cycles)",
+                     symbol - first, seen, unseen));
+    end
+  endtask
+
+  task automatic test_cpe();
+    logic [5:0] neighbours [6] = '{6'h08, 6'h0b, 6'h0d, 6'h01, 6'h19, 6'h29};
+    logic [15:0] value;
+    int next;
+    int boundary;
+    load_case("cpe");
+    check(case_settings(2)[8] && case_fallback(4), "case cpe does not train in symbol 2 and fall back in symbol 4");
+    check({case_j0_re(2), case_j0_im(2)} == {16'(ONE_Q14), 16'h0000} && {case_j0_re(4), case_j0_im(4)} == {16'(ONE_Q14), 16'h0000},
+          "case cpe: J0 of symbols 2 and 4 is not (16384, 0)");
+    for (int s = 1; s < case_symbol_count; s++)
+      check(case_j0_re(s) != case_j0_re(s - 1) && case_j0_im(s) != case_j0_im(s - 1),
+            $sformatf("case cpe: symbols %0d and %0d share a part of J0", s - 1, s));
+    assert_core_reset(MIN_RESET_CYCLES);
+    wait_core_ready();
+    reg_wr(ADDR_STATUS, 16'h001f);
+    write_pilots(0);
+    gap_percent = 0;
+    ready_percent = 100;
+    start_case();
+
+    // CPE_IM with no CPE_RE read since the core reset
+    cpe_symbol(0);
+    reg_expect(ADDR_CPE_IM, 16'hffff, 16'h0000, "CPE_IM with no CPE_RE read since the core reset");
+    reg_expect(ADDR_CPE_IM, 16'hffff, 16'h0000, "CPE_IM read twice with no CPE_RE read");
+    cpe_expect(0, "after symbol 0");
+    reg_expect(ADDR_CPE_IM, 16'hffff, case_j0_im(0), "CPE_IM read twice");
+
+    // A capture between the two reads. Writes and reads of the neighbouring addresses must not
+    // take the new imaginary part.
+    reg_expect(ADDR_CPE_RE, 16'hffff, case_j0_re(0), "CPE_RE before symbol 1");
+    cpe_symbol(1);
+    reg_wr(ADDR_CPE_RE, ~case_j0_re(1));
+    reg_wr(ADDR_CPE_IM, ~case_j0_im(1));
+    foreach (neighbours[i])
+      reg_rd(neighbours[i], value);
+    reg_expect(ADDR_CPE_IM, 16'hffff, case_j0_im(0), "CPE_IM after a capture between the reads");
+    cpe_expect(1, "after symbol 1");
+
+    // Training and a solve fallback, each after a solved symbol
+    for (int s = 2; s < 6; s++) begin
+      cpe_symbol(s);
+      cpe_expect(s, $sformatf("after symbol %0d alone", s));
+    end
+
+    cpe_capture_search(6, next, boundary);
+
+    // Reads shortly before the capture, after S1 of the same symbol
+    for (int s = next; s < case_symbol_count; s++) begin
+      if (boundary >= 0) begin
+        longint offset;
+        bit saw;
+        cpe_trial(s, boundary + 30 * (s - next + 1), offset, saw);
+        check(!saw, $sformatf("CPE_RE read %0d cycles before the first beat of symbol %0d saw its capture", offset, s));
+      end else begin
+        cpe_symbol(s);
+        cpe_expect(s, $sformatf("after symbol %0d alone", s));
+      end
+    end
+    wait_output_done();
+    end_case_checks(0);
+    forget_output();
   endtask
 
   // RESET TESTS
@@ -955,6 +1230,9 @@
     reg_expect(ADDR_TONE_INDEX, 16'hffff, 16'h0000, {where, ": TONE_INDEX"});
     reg_expect(ADDR_FRAME_ERRORS, 16'hffff, 16'h0000, {where, ": FRAME_ERRORS"});
     reg_expect(ADDR_SYMBOLS, 16'hffff, 16'h0000, {where, ": SYMBOLS"});
+    reg_expect(ADDR_CPE_IM, 16'hffff, 16'h0000, {where, ": CPE_IM before a CPE_RE read"});
+    reg_expect(ADDR_CPE_RE, 16'hffff, 16'(ONE_Q14), {where, ": CPE_RE"});
+    reg_expect(ADDR_CPE_IM, 16'hffff, 16'h0000, {where, ": CPE_IM"});
   endtask
 
   // A read of CONFIG presented in the first reg_clk cycle after a reset ends. While the core is
@@ -1032,6 +1310,14 @@
     join
     end_case_checks(0);
     forget_output();
+
+    // Register reset between the CPE_RE and CPE_IM reads
+    reg_expect(ADDR_CPE_RE, 16'hffff, case_j0_re(case_symbol_count - 1), "CPE_RE before a register reset");
+    reg_lock.get(1);
+    assert_reg_reset(MIN_RESET_CYCLES);
+    reg_lock.put(1);
+    reg_expect(ADDR_CPE_IM, 16'hffff, case_j0_im(case_symbol_count - 1), "CPE_IM after a register reset between the reads");
+    cpe_expect(case_symbol_count - 1, "after a register reset");
   endtask
 
   // Register reset in a given reg_clk cycle of a write of TONE_INDEX, at a random phase.
@@ -1135,6 +1421,12 @@
     core_reset_in_traffic("core reset in traffic", 0);
     run_case(0);
 
+    // Core reset between the CPE_RE and CPE_IM reads
+    reg_expect(ADDR_CPE_RE, 16'hffff, case_j0_re(case_symbol_count - 1), "CPE_RE before a core reset");
+    assert_core_reset(MIN_RESET_CYCLES);
+    wait_core_ready();
+    check_core_reset_values("core reset between the CPE_RE and CPE_IM reads");
+
     // Register reset alone in traffic
     reg_reset_in_traffic();
 
@@ -1707,6 +1999,7 @@
   // MAIN
   initial begin
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("cases_dir=%s", cases_dir));
     void'($urandom(seed));
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -177,6 +177,14 @@
         pilot_levels=(47,), gain=0.9, phase=0.2, echoes=[(0.05, 2.0, 0.3)],
         idle=[0.98, 0.98, 1.0, 0.99], cpe_step=0.01, ici=0.004, snr_db=30.0)
 
+    # J0 moves by a few hundred LSB from symbol to symbol, so that the bench can tell each capture
+    # of CPE_RE and CPE_IM from the one before. Symbol 2 trains and symbol 4 is all zero, so both
+    # give J0 = (16384, 0) after a solved symbol. P2 and P4 of symbol 4 take H down to 9/16 of
+    # its value, and from then on J0 sits near 1.7.
+    add("cpe", 118, all_tones(), [settings_word(2, 2)] * 2 + [settings_word(2, 2, 1)] + [settings_word(2, 2)] * 13,
+        pilot_levels=PILOT_QPSK_HALF, gain=0.9, phase=0.5, echoes=[(0.05, 2.0, 0.6)], zero_symbol=4,
+        cpe_step=0.04, ici=0.006, snr_db=30.0)
+
     add("workload", 112, every(8, 7), [settings_word(3, 3)] * 12,
         gain=0.96, phase=0.02, echoes=[(0.02, 2.5, 1.4)],
         cpe_step=0.008, ici=0.006, snr_db=32.0, overflow={4: 2, 9: 1})
@@ -270,7 +278,7 @@
 
 def build(case):
     pattern = case["pattern"]
-    tones_all, expect_all, flags = [], [], []
+    tones_all, expect_all, flags, cpe = [], [], [], []
     summary = dict(P1=[], P2=[], P4=[], errors=0, data=0, fallback=0, train_error=0)
     for step in simulate(case):
         symbol, settings, core = step["symbol"], step["settings"], step["core"]
@@ -278,6 +286,7 @@
         tones_all += step["tones"]
         expect_all += step["words"]
         flags.append(step["flag"])
+        cpe += model.cpe_words(core.last["s2"]["j0"])
         summary["fallback"] += step["flag"]
 
         if case.get("zero_symbol") == symbol:
@@ -300,7 +309,7 @@
 
     if case.get("shift_from_b3"):
         check_shift_from_b3(case, core)
-    cfg = [len(case["settings"])] + list(case["settings"]) + entries + flags
+    cfg = [len(case["settings"])] + list(case["settings"]) + entries + flags + cpe
     return cfg, tones_all, expect_all, summary
 
 
--- a/model/pnce_model.py
+++ b/model/pnce_model.py
@@ -495,15 +495,21 @@
             handle.write(f"{word:0{digits}x}\n")
 
 
+def cpe_words(j0):
+    return [j0[0] & 0xFFFF, j0[1] & 0xFFFF]
+
+
 def read_case(name, directory=CASE_DIR):
     cfg = read_hex(os.path.join(directory, name + ".cfg.hex"))
     count = cfg[0]
     tones = read_hex(os.path.join(directory, name + ".tones.hex"))
     expect = read_hex(os.path.join(directory, name + ".expect.hex"))
+    cpe = cfg[2 * count + 1 + TONES:4 * count + 1 + TONES]
     return dict(symbols=count,
                 settings=cfg[1:count + 1],
                 pilots=cfg[count + 1:count + 1 + TONES],
                 flags=cfg[count + 1 + TONES:2 * count + 1 + TONES],
+                j0=[(to_signed16(cpe[2 * s]), to_signed16(cpe[2 * s + 1])) for s in range(len(cpe) // 2)],
                 tones=[tones[s * TONES:(s + 1) * TONES] for s in range(count)],
                 expect=[expect[s * TONES:(s + 1) * TONES] for s in range(count)])
 
@@ -514,11 +520,13 @@
     core.write_pilot_table(case["pilots"])
     outputs = []
     flags = []
+    j0 = []
     for settings, tones in zip(case["settings"], case["tones"]):
         words, flag = core.run_symbol(tones, settings)
         outputs.append(words)
         flags.append(flag)
-    return outputs, flags
+        j0.append(core.last["s2"]["j0"])
+    return outputs, flags, j0
 
 
 # COMMAND LINE
@@ -534,11 +542,13 @@
     os.makedirs(args.out, exist_ok=True)
     path = os.path.join(args.out, args.trace + ".trace")
     with open(path, "w") as trace:
-        outputs, flags = run_case(case, trace)
+        outputs, flags, j0 = run_case(case, trace)
 
     mismatches = sum(got != want for symbol, expect in zip(outputs, case["expect"])
                      for got, want in zip(symbol, expect))
     mismatches += sum(got != want for got, want in zip(flags, case["flags"]))
+    mismatches += sum(got != want for got, want in zip(j0, case["j0"]))
+    mismatches += abs(len(j0) - len(case["j0"]))
     print(f"{path}: {case['symbols']} symbols, {mismatches} mismatches against the case files")
     return 1 if mismatches else 0
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -302,8 +302,9 @@
         self.assertTrue(names, "no cases in " + model.CASE_DIR)
         for name in names:
             case = model.read_case(name)
-            outputs, flags = model.run_case(case)
+            outputs, flags, j0 = model.run_case(case)
             self.assertEqual(flags, case["flags"], name)
+            self.assertEqual(j0, case["j0"], name)
             self.assertEqual(outputs, case["expect"], name)
 
 
--- a/design.json
+++ b/design.json
@@ -37,18 +37,18 @@
     "data": ["tests/cases"],
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload +seed=1",
-      "+test=qam +seed=2",
-      "+test=acquire +seed=3",
-      "+test=settings +seed=4",
-      "+test=framing +seed=5",
-      "+test=registers +seed=6",
-      "+test=resets +seed=7",
-      "+test=bist +seed=8",
-      "+test=singular +seed=9",
-      "+test=stall +seed=10",
-      "+test=bist_release +seed=11",
-      "+test=cases +cases=fade12,fade20,upper_ici +seed=12"
+      "+test=workload +seed=1 +cases_dir=build/eco1/src/tests/cases/",
+      "+test=qam +seed=2 +cases_dir=build/eco1/src/tests/cases/",
+      "+test=acquire +seed=3 +cases_dir=build/eco1/src/tests/cases/",
+      "+test=settings +seed=4 +cases_dir=build/eco1/src/tests/cases/",
+      "+test=framing +seed=5 +cases_dir=build/eco1/src/tests/cases/",
+      "+test=registers +seed=6 +cases_dir=build/eco1/src/tests/cases/",
+      "+test=resets +seed=7 +cases_dir=build/eco1/src/tests/cases/",
+      "+test=bist +seed=8 +cases_dir=build/eco1/src/tests/cases/",
+      "+test=singular +seed=9 +cases_dir=build/eco1/src/tests/cases/",
+      "+test=stall +seed=10 +cases_dir=build/eco1/src/tests/cases/",
+      "+test=bist_release +seed=11 +cases_dir=build/eco1/src/tests/cases/",
+      "+test=cases +cases=fade12,fade20,upper_ici +seed=12 +cases_dir=build/eco1/src/tests/cases/"
     ]
   },
   "spec": "doc/plan.rst",
