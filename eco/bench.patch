--- a/tb/pnce_tb.sv
+++ b/tb/pnce_tb.sv
@@ -15,6 +15,8 @@
   localparam logic [15:0] SETTINGS_MASK = 16'h0177;
   localparam logic [15:0] CONFIG_VALUE = 16'((WRITEBACK_LATENCY << 4) | LANES);
   localparam logic [15:0] SETTINGS_RESET = 16'(RESET_QAM_BITS);
+  localparam logic [15:0] CPE_FRESH = 16'h0020;     // STATUS[5], read only
+  localparam logic [15:0] CPE_MISSED = 16'h0040;    // STATUS[6], W1C
 
   // CLOCKS
   real core_period_ns = 7.272;
@@ -315,6 +317,14 @@
     reg_expect(ADDR_CPE_IM, 16'hffff, case_j0_im(symbol), $sformatf("%s: CPE_IM, J0 of symbol %0d", what, symbol));
   endtask
 
+  function automatic logic [15:0] cpe_bits(input bit fresh, input bit missed);
+    return (fresh ? CPE_FRESH : 16'h0000) | (missed ? CPE_MISSED : 16'h0000);
+  endfunction
+
+  task automatic cpe_status_expect(input bit fresh, input bit missed, input string what);
+    reg_expect(ADDR_STATUS, CPE_FRESH | CPE_MISSED, cpe_bits(fresh, missed), {what, ": STATUS.cpe_fresh and cpe_missed"});
+  endtask
+
   // RESETS
   task automatic assert_core_reset(input int cycles);
     @(negedge core_clk);
@@ -580,11 +590,19 @@
     end
   endtask
 
+  // STATUS.cpe_fresh and cpe_missed after the last symbol of a case, before the checks read its
+  // pair. Every case has three or more symbols, so without CPE_RE reads a capture finds
+  // cpe_fresh set. follow_cpe reads each pair thousands of cycles before the next capture.
+  bit fresh_at_end = 0;
+  bit missed_at_end = 0;
+
   task automatic start_case();
     for (int s = 0; s < MAX_SYMBOLS; s++)
       frame_before[s] = FRAME_GOOD;
     stream_abort = 0;
     beats_accepted = 0;
+    fresh_at_end = !cpe_follow;
+    missed_at_end = !cpe_follow;
     reg_wr(ADDR_SETTINGS, written_settings(0));
     reg_wr(ADDR_CTRL, 16'h0003);
     expect_output(case_symbol_count);
@@ -600,9 +618,13 @@
           $sformatf("case %s: STATUS.frame_error %b after %0d dropped symbols", case_name, status[STATUS_FRAME_ERROR], frame_errors));
     check(!status[STATUS_ENTRY_ERROR], $sformatf("case %s: STATUS.entry_error set", case_name));
     check(!status[STATUS_BUSY], $sformatf("case %s: STATUS.busy set after the last output beat", case_name));
+    check((status & (CPE_FRESH | CPE_MISSED)) == cpe_bits(fresh_at_end, missed_at_end),
+          $sformatf("case %s: STATUS 0x%04h after the last symbol, expected cpe_fresh %b and cpe_missed %b",
+                    case_name, status, fresh_at_end, missed_at_end));
     reg_expect(ADDR_FRAME_ERRORS, 16'hffff, 16'(frame_errors), $sformatf("case %s: FRAME_ERRORS", case_name));
     reg_expect(ADDR_SYMBOLS, 16'hffff, 16'(case_symbol_count), $sformatf("case %s: SYMBOLS", case_name));
     cpe_expect(case_symbol_count - 1, $sformatf("case %s", case_name));
+    cpe_status_expect(0, missed_at_end, $sformatf("case %s: after its last pair", case_name));
     reg_rd(ADDR_ACTIVE, active);
     check((active & SETTINGS_MASK) == case_settings(case_symbol_count - 1)
           || (active & SETTINGS_MASK) == written_settings(case_symbol_count - 1),
@@ -790,7 +812,8 @@
   endtask
 
   // Reads every address after a case, while the counters and STATUS.frame_error are non-zero.
-  // Unused bits must read 0 as well. TONE_INDEX stands one past the last pilot written.
+  // Unused bits must read 0 as well. TONE_INDEX stands one past the last pilot written. The
+  // case's captures were not read between them, so STATUS.cpe_missed is set.
   task automatic check_register_map(input int frame_errors);
     logic [15:0] expected;
     int index = 0;
@@ -802,7 +825,7 @@
         ADDR_CTRL: expected = 16'h0001;
         ADDR_SETTINGS, ADDR_ACTIVE: expected = case_settings(case_symbol_count - 1);
         ADDR_TONE_INDEX: expected = 16'(index);
-        ADDR_STATUS: expected = 16'(frame_errors > 0) << STATUS_FRAME_ERROR;
+        ADDR_STATUS: expected = (16'(frame_errors > 0) << STATUS_FRAME_ERROR) | CPE_MISSED;
         ADDR_FRAME_ERRORS: expected = 16'(frame_errors);
         ADDR_SYMBOLS: expected = 16'(case_symbol_count);
         ADDR_CONFIG: expected = CONFIG_VALUE;
@@ -968,7 +991,7 @@
     reg_expect(ADDR_CTRL, 16'hffff, 16'h0001, "CTRL after unmapped writes");
     reg_expect(ADDR_SETTINGS, SETTINGS_MASK, 16'h0034, "SETTINGS after unmapped writes");
     reg_expect(ADDR_TONE_INDEX, 16'hffff, 16'h005a, "TONE_INDEX after unmapped writes");
-    reg_expect(ADDR_STATUS, 16'hffff, 16'h0000, "STATUS after unmapped writes");
+    reg_expect(ADDR_STATUS, 16'hffff, CPE_MISSED, "STATUS after unmapped writes");
     reg_expect(ADDR_CONFIG, 16'hffff, CONFIG_VALUE, "CONFIG after unmapped writes");
     cpe_expect(case_symbol_count - 1, "after unmapped writes");
 
@@ -1043,6 +1066,9 @@
     phase_start_ps = now_ps();
   endtask
 
+  // cpe_fresh before a trial, with cpe_missed clear
+  bit trial_unread = 0;
+
   // Sends a symbol so that its first result beat comes about target cycles after a CPE_RE
   // request raised at the reference phase, with CPE_IM read straight after. offset is the
   // measured distance and saw tells whether the read returned the new capture.
@@ -1053,6 +1079,7 @@
     longint request_cycle;
     logic [15:0] re;
     logic [15:0] im;
+    logic [15:0] status;
     bit acked;
     wait_until_ps(request_ps - lead_ps);
     fork
@@ -1078,6 +1105,16 @@
     else
       fail($sformatf("CPE_RE read %0d cycles before the first beat of symbol %0d reads 0x%04h, J0 of neither symbol %0d nor %0d",
                      offset, symbol, re, symbol - 1, symbol));
+
+    // A capture before the read finds the one before it unread. One in the read's cycle or
+    // later leaves cpe_fresh set and cpe_missed as it was.
+    reg_rd(ADDR_STATUS, status);
+    if ((status & (CPE_FRESH | CPE_MISSED)) != cpe_bits(!saw, saw & trial_unread)) begin
+      string seen = saw ? "saw" : "missed";
+      string earlier = trial_unread ? "unread" : "read";
+      fail($sformatf("CPE_RE read %0d cycles before the first beat of symbol %0d %s its capture, earlier capture %s: STATUS 0x%04h, expected cpe_fresh %b and cpe_missed %b",
+                     offset, symbol, seen, earlier, status, !saw, saw & trial_unread));
+    end
     cpe_expect(symbol, $sformatf("after a CPE_RE read %0d cycles before the first beat", offset));
   endtask
 
@@ -1133,6 +1170,7 @@
     assert_core_reset(MIN_RESET_CYCLES);
     wait_core_ready();
     reg_wr(ADDR_STATUS, 16'h001f);
+    cpe_status_expect(0, 0, "core reset after a case that set cpe_missed");
     write_pilots(0);
     gap_percent = 0;
     ready_percent = 100;
@@ -1140,20 +1178,28 @@
 
     // CPE_IM with no CPE_RE read since the core reset
     cpe_symbol(0);
+    cpe_status_expect(1, 0, "capture while cpe_fresh is 0");
     reg_expect(ADDR_CPE_IM, 16'hffff, 16'h0000, "CPE_IM with no CPE_RE read since the core reset");
     reg_expect(ADDR_CPE_IM, 16'hffff, 16'h0000, "CPE_IM read twice with no CPE_RE read");
+    reg_wr(ADDR_STATUS, CPE_FRESH);
+    cpe_status_expect(1, 0, "CPE_IM reads and a W1C of STATUS with bit 5 set");
     cpe_expect(0, "after symbol 0");
+    cpe_status_expect(0, 0, "CPE_RE read of the latest capture");
     reg_expect(ADDR_CPE_IM, 16'hffff, case_j0_im(0), "CPE_IM read twice");
 
     // A capture between the two reads. Writes and reads of the neighbouring addresses must not
     // take the new imaginary part.
     reg_expect(ADDR_CPE_RE, 16'hffff, case_j0_re(0), "CPE_RE before symbol 1");
+    cpe_status_expect(0, 0, "CPE_RE read with no capture since the last one");
+    reg_wr(ADDR_STATUS, 16'hffff);
+    cpe_status_expect(0, 0, "STATUS written with all ones");
     cpe_symbol(1);
     reg_wr(ADDR_CPE_RE, ~case_j0_re(1));
     reg_wr(ADDR_CPE_IM, ~case_j0_im(1));
     foreach (neighbours[i])
       reg_rd(neighbours[i], value);
     reg_expect(ADDR_CPE_IM, 16'hffff, case_j0_im(0), "CPE_IM after a capture between the reads");
+    cpe_status_expect(1, 0, "capture, then CPE_RE and CPE_IM written and the neighbouring addresses read");
     cpe_expect(1, "after symbol 1");
 
     // Training and a solve fallback, each after a solved symbol
@@ -1177,8 +1223,155 @@
       end
     end
     wait_output_done();
+    fresh_at_end = 0;
+    missed_at_end = 0;
+    end_case_checks(0);
+    forget_output();
+
+    if (boundary >= 0)
+      cpe_second_pass(boundary);
+  endtask
+
+  // Returns once the symbol's first result beat is out, which follows its capture.
+  task automatic cpe_capture(input int symbol);
+    send_symbol_alone(symbol);
+    wait_symbol_presented(symbol);
+  endtask
+
+  // Capture, a CPE_RE read cut by a register reset the given number of reg_clk cycles after
+  // reg_req, a second capture, and the read repeated. missed is cpe_missed before and after.
+  // CPE_IM holds the imaginary part of the symbol before first, or 0 after the core reset.
+  task automatic cpe_cut_sequence(input int first, input int cycles, inout bit missed, inout int carried_count);
+    real phase = $urandom_range(400) * reg_period_ns / 1000.0;
+    string where = $sformatf("CPE_RE read cut by a register reset %0d cycles after reg_req", cycles);
+    string outcome = "dropped";
+    logic [15:0] im_before = first > 0 ? case_j0_im(first - 1) : 16'h0000;
+    logic [15:0] status;
+    logic [15:0] im;
+    bit acked;
+    bit carried = 0;
+    check(case_j0_im(first) != im_before, $sformatf("%s: CPE_IM reads 0x%04h before and after symbol %0d", where, im_before, first));
+
+    cpe_capture(first);
+    reg_lock.get(1);
+    @(negedge reg_clk);
+    check_ack_count({where, ": before the read"});
+    reg_req = 1'b1;
+    reg_write = 1'b0;
+    reg_addr = ADDR_CPE_RE;
+    reg_wdata = 16'($urandom);
+    for (int cycle = 0; cycle < cycles; cycle++) begin
+      @(negedge reg_clk);
+      if (reg_ack === 1'b1 && reg_req) begin
+        fail({where, ": reg_ack came before the reset"});
+        reg_acks_taken++;
+        reg_req = 1'b0;
+      end
+    end
+    #(phase);
+    reg_rst_n = 1'b0;
+    reg_req = 1'b0;
+    reg_addr = 6'($urandom);
+    reg_wdata = 16'($urandom);
+    reg_cycles(MIN_RESET_CYCLES);
+    #(phase);
+    reg_rst_n = 1'b1;
+
+    // STATUS in the first cycle after the reset, then CPE_IM to tell whether the core
+    // carried the read out
+    reg_transfer_locked(1'b0, ADDR_STATUS, 16'h0, status, acked, 0);
+    reg_lock.put(1);
+    reg_rd(ADDR_CPE_IM, im);
+    if (im === case_j0_im(first)) begin
+      carried = 1;
+      outcome = "carried out";
+    end else if (im !== im_before)
+      fail($sformatf("%s: CPE_IM 0x%04h, neither 0x%04h from before nor 0x%04h of symbol %0d", where, im, im_before,
+                     case_j0_im(first), first));
+    carried_count += carried;
+    check((status & (CPE_FRESH | CPE_MISSED)) == cpe_bits(!carried, missed),
+          $sformatf("%s, %s: STATUS 0x%04h in the first access after the reset, expected cpe_fresh %b and cpe_missed %b",
+                    where, outcome, status, !carried, missed));
+    check(!status[STATUS_REQUEST_CUT], $sformatf("%s: STATUS.request_cut set", where));
+
+    // Second capture, with cpe_missed cleared first so that it shows whether this one sets it
+    if (missed) begin
+      reg_wr(ADDR_STATUS, CPE_MISSED);
+      cpe_status_expect(!carried, 0, {where, ": W1C of cpe_missed"});
+    end
+    cpe_capture(first + 1);
+    missed = !carried;
+    cpe_status_expect(1, missed, $sformatf("%s, %s: second capture", where, outcome));
+
+    // Read repeated
+    cpe_expect(first + 1, {where, ": read repeated"});
+    cpe_status_expect(0, missed, {where, ": after the read repeated"});
+  endtask
+
+  // Case cpe from a core reset, its symbols in pairs for a register reset in each reg_clk cycle
+  // of a CPE_RE read before reg_ack. The symbols left over end the case unread. The loaded case
+  // and the stream settings are put back afterwards.
+  task automatic cpe_cut_sweep();
+    string previous_case = case_name;
+    int previous_gap = gap_percent;
+    int previous_ready = ready_percent;
+    int transfer_cycles;
+    int attempts = 0;
+    int carried = 0;
+    int next = 0;
+    bit missed = 0;
+    logic [15:0] value;
+    load_case("cpe");
+    reg_access_cycles = 0;
+    reg_access_count = 0;
+    reg_rd(ADDR_CPE_RE, value);
+    transfer_cycles = reg_access_cycles;
+    check(case_symbol_count >= 2 * transfer_cycles,
+          $sformatf("case cpe has %0d symbols, too few for a CPE_RE read of %0d reg_clk cycles", case_symbol_count, transfer_cycles));
+    assert_core_reset(MIN_RESET_CYCLES);
+    wait_core_ready();
+    reg_wr(ADDR_STATUS, 16'h001f);
+    write_pilots(0);
+    gap_percent = 0;
+    ready_percent = 100;
+    start_case();
+    for (int cycles = 0; cycles < transfer_cycles && next + 1 < case_symbol_count; cycles++) begin
+      cpe_cut_sequence(next, cycles, missed, carried);
+      attempts++;
+      next += 2;
+    end
+    $display("register reset in a CPE_RE read: %0d of %0d reads carried out", carried, attempts);
+    check(carried > 0 && carried < attempts, "register resets in a CPE_RE read did not both carry it out and drop it");
+    for (int s = next; s < case_symbol_count; s++)
+      cpe_capture(s);
+    wait_output_done();
+    fresh_at_end = next < case_symbol_count;
+    missed_at_end = missed || next + 1 < case_symbol_count;
     end_case_checks(0);
     forget_output();
+    load_case(previous_case);
+    gap_percent = previous_gap;
+    ready_percent = previous_ready;
+  endtask
+
+  // Case cpe again from a core reset, so its captures repeat. The CPE_RE read meets the capture
+  // of symbol 1 in its cycle, with the capture of symbol 0 unread.
+  task automatic cpe_second_pass(input int boundary);
+    longint offset;
+    bit saw;
+    assert_core_reset(MIN_RESET_CYCLES);
+    wait_core_ready();
+    reg_wr(ADDR_STATUS, 16'h001f);
+    write_pilots(0);
+    start_case();
+    cpe_symbol(0);
+    trial_unread = 1;
+    cpe_trial(1, boundary, offset, saw);
+    trial_unread = 0;
+    check(offset == boundary && !saw,
+          $sformatf("CPE_RE read aimed at the capture of symbol 1, %0d cycles before its first beat, came %0d cycles before it and %s it",
+                    boundary, offset, saw ? string'("saw") : string'("missed")));
+    forget_output();
   endtask
 
   // RESET TESTS
@@ -1271,6 +1464,8 @@
     fork
       drive_tones();
       begin
+        wait_beats(TONES + 10);
+        cpe_status_expect(1, 1, {where, ": symbols 0 and 1 captured and unread"});
         wait_beats(TONES + 90);
         stream_abort = 1;
         fork
@@ -1299,6 +1494,8 @@
       drive_tones();
       wait_output_done();
       begin
+        wait_beats(TONES + 10);
+        cpe_status_expect(1, 1, "register reset in traffic: symbols 0 and 1 captured and unread");
         wait_beats(TONES + 40);
         reg_lock.get(1);
         assert_reg_reset(MIN_RESET_CYCLES);
@@ -1306,6 +1503,7 @@
         reg_expect(ADDR_SETTINGS, SETTINGS_MASK, case_settings(0), "SETTINGS after register reset");
         reg_expect(ADDR_CTRL, 16'h0001, 16'h0001, "CTRL.run after register reset");
         reg_expect(ADDR_STATUS, 16'h0012, 16'h0000, "STATUS after register reset");
+        cpe_status_expect(1, 1, "register reset in traffic");
       end
     join
     end_case_checks(0);
@@ -1394,6 +1592,148 @@
     reg_expect(ADDR_CONFIG, 16'hffff, CONFIG_VALUE, $sformatf("core reset %0d cycles into a transfer: CONFIG", offset));
   endtask
 
+  // A capture of symbol 0 of the loaded case from a core reset, so cpe_fresh is set.
+  task automatic capture_after_reset(input string where);
+    reg_wr(ADDR_STATUS, 16'h001f);
+    write_pilots(0);
+    start_case();
+    cpe_capture(0);
+    cpe_status_expect(1, 0, {where, ": before the read"});
+  endtask
+
+  // The core reset alone must clear both bits, and STATUS waits for the initialization pass.
+  task automatic cpe_status_after_reset(input string where, input bit cut);
+    logic [15:0] status;
+    reg_rd(ADDR_STATUS, status);
+    check((status & 16'h01ff) == (16'h0001 | (16'(cut) << STATUS_REQUEST_CUT)),
+          $sformatf("%s: STATUS 0x%04h in the first access after the reset, expected core_restarted 1, request_cut %b, cpe_fresh and cpe_missed 0",
+                    where, status, cut));
+  endtask
+
+  task automatic cpe_after_reset(input string where);
+    reg_expect(ADDR_CPE_IM, 16'hffff, 16'h0000, {where, ": CPE_IM before a CPE_RE read"});
+    reg_expect(ADDR_CPE_RE, 16'hffff, 16'(ONE_Q14), {where, ": CPE_RE"});
+    reg_expect(ADDR_CPE_IM, 16'hffff, 16'h0000, {where, ": CPE_IM"});
+    wait_core_ready();
+  endtask
+
+  // Core reset in a given core_clk cycle of a CPE_RE read. The read may be served before the
+  // reset, cut, or held and served after the initialization pass.
+  task automatic cpe_read_core_reset(input int offset, inout int served, inout int cuts, inout int held);
+    string where = $sformatf("core reset %0d cycles into a CPE_RE read", offset);
+    logic [15:0] value;
+    bit acked;
+    capture_after_reset(where);
+    fork
+      reg_transfer(1'b0, ADDR_CPE_RE, 16'h0, value, acked);
+      begin
+        @(posedge reg_req);
+        core_cycles(offset);
+        assert_core_reset(MIN_RESET_CYCLES);
+      end
+    join
+    forget_output();
+    if (value !== 16'h0000 && value !== case_j0_re(0) && value !== 16'(ONE_Q14))
+      fail($sformatf("%s: reads 0x%04h", where, value));
+    served += value === case_j0_re(0);
+    cuts += value === 16'h0000;
+    held += value === 16'(ONE_Q14);
+    cpe_status_after_reset(where, value === 16'h0000);
+    cpe_after_reset(where);
+  endtask
+
+  // A CPE_RE read raised in the first reg_clk cycle after a core reset waits for the
+  // initialization pass and reads the reset value.
+  task automatic cpe_read_held();
+    string where = "CPE_RE read raised in the first cycle after a core reset";
+    logic [15:0] value;
+    capture_after_reset(where);
+    assert_core_reset(MIN_RESET_CYCLES);
+    reg_rd(ADDR_CPE_RE, value);
+    forget_output();
+    check(value === 16'(ONE_Q14), $sformatf("%s: reads 0x%04h", where, value));
+    cpe_status_after_reset(where, 0);
+    cpe_after_reset(where);
+  endtask
+
+  // Both resets together, asserted at the first core_clk falling edge after the given number
+  // of reg_clk cycles of a CPE_RE read, each for its minimum length.
+  task automatic cpe_read_both_resets(input int cycles);
+    string where = $sformatf("both resets %0d reg_clk cycles into a CPE_RE read", cycles);
+    logic [15:0] status;
+    bit acked;
+    capture_after_reset(where);
+    reg_lock.get(1);
+    @(negedge reg_clk);
+    check_ack_count({where, ": before the read"});
+    reg_req = 1'b1;
+    reg_write = 1'b0;
+    reg_addr = ADDR_CPE_RE;
+    reg_wdata = 16'($urandom);
+    for (int cycle = 0; cycle < cycles; cycle++) begin
+      @(negedge reg_clk);
+      if (reg_ack === 1'b1 && reg_req) begin
+        fail({where, ": reg_ack came before the resets"});
+        reg_acks_taken++;
+        reg_req = 1'b0;
+      end
+    end
+    @(negedge core_clk);
+    core_rst_n = 1'b0;
+    reg_rst_n = 1'b0;
+    reg_req = 1'b0;
+    reg_addr = 6'($urandom);
+    reg_wdata = 16'($urandom);
+    fork
+      begin
+        core_cycles(MIN_RESET_CYCLES);
+        core_rst_n = 1'b1;
+      end
+      begin
+        #(MIN_RESET_CYCLES * reg_period_ns);
+        reg_rst_n = 1'b1;
+      end
+    join
+    forget_output();
+
+    // STATUS in the first reg_clk cycle after both resets. request_cut is not judged, as in
+    // the other checks after both resets.
+    reg_transfer_locked(1'b0, ADDR_STATUS, 16'h0, status, acked, 0);
+    reg_lock.put(1);
+    check((status & 16'h01ef) == 16'h0001,
+          $sformatf("%s: STATUS 0x%04h in the first access after the resets, expected core_restarted 1, cpe_fresh and cpe_missed 0",
+                    where, status));
+    cpe_after_reset(where);
+  endtask
+
+  // Each reset in each cycle of a CPE_RE read, with symbol 0 of case qam256 captured before.
+  task automatic cpe_reset_sweeps();
+    int transfer_cycles;
+    int served = 0;
+    int cuts = 0;
+    int held = 0;
+    logic [15:0] value;
+    load_case("qam256");
+    check(case_j0_re(0) != 16'h0000 && case_j0_re(0) != 16'(ONE_Q14), "case qam256: J0 of symbol 0 has a real part of 0 or 1");
+    gap_percent = 0;
+    ready_percent = 100;
+    reg_access_cycles = 0;
+    reg_access_count = 0;
+    reg_rd(ADDR_CPE_RE, value);
+    transfer_cycles = reg_access_cycles;
+    assert_core_reset(MIN_RESET_CYCLES);
+    wait_core_ready();
+    for (int offset = 0; offset <= int'(transfer_cycles * reg_period_ns / core_period_ns); offset++)
+      cpe_read_core_reset(offset, served, cuts, held);
+    $display("core reset in a CPE_RE read: %0d reads served before it, %0d cut, %0d held for the initialization pass",
+             served, cuts, held);
+    check(cuts > 0, "no core reset cut a CPE_RE read");
+    check(served > 0, "no CPE_RE read completed before a core reset in it");
+    cpe_read_held();
+    for (int cycles = 0; cycles < transfer_cycles; cycles++)
+      cpe_read_both_resets(cycles);
+  endtask
+
   // R2 R3 R7
   task automatic test_resets();
     int transfer_cycles;
@@ -1438,6 +1778,20 @@
     for (int offset = 0; offset <= transfer_cycles + 2; offset++)
       reg_reset_during_transfer(offset);
 
+    // Register reset in each cycle of a CPE_RE read
+    cpe_cut_sweep();
+
+    // STATUS in the first cycle after a core reset, with cpe_missed set before it
+    assert_core_reset(MIN_RESET_CYCLES);
+    reg_expect(ADDR_STATUS, 16'h01ff, 16'h0001, "STATUS in the first cycle after a core reset");
+
+    // W1C of STATUS in the first cycle after a core reset, which waits out the initialization pass
+    assert_core_reset(MIN_RESET_CYCLES);
+    reg_wr(ADDR_STATUS, CPE_FRESH | CPE_MISSED);
+    check(core_ready_seen, "W1C of STATUS during the initialization pass acknowledged before the pass ended");
+    reg_expect(ADDR_STATUS, 16'h01ff, 16'h0001, "after a W1C of STATUS during the initialization pass");
+    reg_wr(ADDR_STATUS, 16'h001f);
+
     // Core reset in each cycle of a transfer
     for (int offset = 0; offset <= int'(transfer_cycles * reg_period_ns / core_period_ns) + 3; offset++) begin
       core_reset_during_transfer(offset, 0);
@@ -1911,6 +2265,9 @@
     ready_percent = 80;
     load_case("qam16");
     run_case(0);
+
+    // Each reset in each cycle of a CPE_RE read
+    cpe_reset_sweeps();
   endtask
 
   // R7
@@ -1932,6 +2289,9 @@
         reg_rd(ADDR_STATUS, status);
         check(status[STATUS_SOLVE_FALLBACK] == fallback_seen,
               $sformatf("STATUS.solve_fallback %b during output of symbol %0d, expected %b", status[STATUS_SOLVE_FALLBACK], s, fallback_seen));
+        check((status & (CPE_FRESH | CPE_MISSED)) == cpe_bits(1, s > 0),
+              $sformatf("STATUS 0x%04h during output of symbol %0d with no CPE_RE read, expected cpe_fresh 1 and cpe_missed %b",
+                        status, s, s > 0));
         if (status[STATUS_SOLVE_FALLBACK]) begin
           reg_wr(ADDR_STATUS, 16'h0004);
           fallback_seen = 0;
@@ -1942,6 +2302,8 @@
       logic [15:0] status;
       reg_rd(ADDR_STATUS, status);
       check(status[STATUS_SOLVE_FALLBACK] == fallback_seen, "STATUS.solve_fallback after the last symbol");
+      check((status & (CPE_FRESH | CPE_MISSED)) == (CPE_FRESH | CPE_MISSED),
+            $sformatf("STATUS 0x%04h after the last symbol of case singular, expected cpe_fresh and cpe_missed set", status));
       reg_expect(ADDR_SYMBOLS, 16'hffff, 16'(case_symbol_count), "SYMBOLS after case singular");
     end
     forget_output();
--- a/tb/unit/regs_tb.sv
+++ b/tb/unit/regs_tb.sv
@@ -216,6 +216,43 @@
     end while ((reg_edges + 1) % 4 != phase);
   endtask
 
+  // CAPTURE BESIDE A REQUEST
+  int core_edges = 0;
+  int capture_edge = 0;
+  int request_edge = 0;
+
+  always @(posedge core_clk) begin
+    core_edges <= core_edges + 1;
+    if (s2_done) begin
+      capture_edge <= core_edges;
+    end
+    if (dut.core_req === 1'b1) begin
+      request_edge <= core_edges;
+    end
+  end
+
+  // Raises a request at the given phase with a capture sampled at the core_clk edge target
+  // cycles after reg_req. distance is the capture's edge less the edge at which the core
+  // carries the request out.
+  task automatic capture_beside(input logic write, input logic [5:0] addr, input logic [15:0] wdata, input int phase,
+                                input int target, input logic [15:0] re, input logic [15:0] im,
+                                output logic [15:0] rdata, output int distance);
+    align(phase);
+    fork
+      access(write, addr, wdata, rdata);
+      begin
+        @(posedge reg_req);
+        repeat (target) @(negedge core_clk);
+        j0_re = re;
+        j0_im = im;
+        s2_done = 1'b1;
+        @(negedge core_clk);
+        s2_done = 1'b0;
+      end
+    join
+    distance = capture_edge - request_edge;
+  endtask
+
   // RESET CHECKS
   always @(negedge reg_clk) begin
     if (!reg_rst_n && (reg_ack || reg_rdata != 16'h0)) begin
@@ -242,6 +279,11 @@
   logic [15:0] new_re;
   logic [15:0] new_im;
   logic [15:0] expected;
+  int distance;
+  int read_target [4];
+  int write_target [4];
+  int same_cycle [4];
+  int met [5];
 
   // WATCHDOG
   initial begin
@@ -535,8 +577,8 @@
         carried_out += cpe_reads - reads_before;
         trials++;
 
-        // fresh pair
-        expect_reg(ADDR_STATUS, 16'h0000);
+        // fresh pair, cpe_fresh still set if the read was dropped
+        expect_reg(ADDR_STATUS, (cpe_reads == reads_before) ? 16'h0020 : 16'h0000);
         expect_reg(ADDR_CPE_RE, new_re);
         expect_reg(ADDR_CPE_IM, new_im);
       end
@@ -546,6 +588,130 @@
       fail("CPE_RE reset sweep did not cover both outcomes");
     end
 
+    // CAPTURE BESIDE A CPE_RE READ OR A W1C OF CPE_MISSED
+    // Each request is first timed with a late capture, and the capture then aimed at the
+    // cycles around it. The outcome follows the measured distance.
+    for (int phase = 0; phase < 4; phase++) begin
+      capture(16'h5100, 16'h5200);
+      capture_beside(1'b0, ADDR_CPE_RE, 16'h0, phase, 40, 16'h5300, 16'h5400, value, distance);
+      read_target[phase] = 40 - distance;
+      write_reg(ADDR_STATUS, 16'h0040);
+      capture_beside(1'b1, ADDR_STATUS, 16'h0040, phase, 40, 16'h5500, 16'h5600, value, distance);
+      write_target[phase] = 40 - distance;
+      expect_reg(ADDR_CPE_RE, 16'h5500);
+      write_reg(ADDR_STATUS, 16'h0040);
+    end
+    $display("INFO CPE_RE read carried out %0d, %0d, %0d and %0d core_clk cycles after reg_req at the four phases",
+             read_target[0], read_target[1], read_target[2], read_target[3]);
+
+    for (int d = 0; d < 5; d++) begin
+      met[d] = 0;
+    end
+    for (int unread = 0; unread < 2; unread++) begin
+      for (int phase = 0; phase < 4; phase++) begin
+        same_cycle[phase] = 0;
+      end
+      for (int step = 0; step < 20; step++) begin
+        old_im = 16'h6000 + 16'(step);
+        new_re = 16'h7000 + 16'(step);
+        capture(16'h6100 + 16'(step), old_im);
+        if (!unread) begin
+          expect_reg(ADDR_CPE_RE, 16'h6100 + 16'(step));
+        end
+        expect_reg(ADDR_STATUS, unread ? 16'h0020 : 16'h0000);
+        capture_beside(1'b0, ADDR_CPE_RE, 16'h0, step % 4, read_target[step % 4] + step / 4 - 2, new_re, 16'h7100, value, distance);
+        if (distance == 0) begin
+          same_cycle[step % 4]++;
+        end
+        if (distance >= -2 && distance <= 2) begin
+          met[distance + 2]++;
+        end
+        if (distance < 0) begin
+          expected = unread ? 16'h0040 : 16'h0000;
+          if (value != new_re) begin
+            fail($sformatf("CPE_RE read %0d cycles after a capture returns %h, not the capture", -distance, value));
+          end
+        end else begin
+          expected = 16'h0020;
+          if (value != 16'h6100 + 16'(step)) begin
+            fail($sformatf("CPE_RE read %0d cycles before a capture returns %h, not the capture before", distance, value));
+          end
+        end
+        access(1'b0, ADDR_STATUS, 16'h0, value);
+        if (value != expected) begin
+          fail($sformatf("STATUS %h after a capture %0d cycles from a CPE_RE read, earlier capture %s, expected %h",
+                         value, distance, unread ? string'("unread") : string'("read"), expected));
+        end
+        expect_reg(ADDR_CPE_RE, new_re);
+        write_reg(ADDR_STATUS, 16'h0040);
+      end
+      if (same_cycle[0] == 0 || same_cycle[1] == 0 || same_cycle[2] == 0 || same_cycle[3] == 0) begin
+        fail($sformatf("capture in the cycle of a CPE_RE read not met at every phase, earlier capture %s", unread ? string'("unread") : string'("read")));
+      end
+    end
+
+    // A W1C of cpe_missed, with cpe_fresh set so that the capture sets cpe_missed, or clear
+    // so that it does not
+    for (int fresh = 0; fresh < 2; fresh++) begin
+      for (int phase = 0; phase < 4; phase++) begin
+        same_cycle[phase] = 0;
+      end
+      for (int step = 0; step < 20; step++) begin
+        capture(16'h6200, 16'h6300);
+        capture(16'h6400 + 16'(step), 16'h6500);
+        if (!fresh) begin
+          expect_reg(ADDR_CPE_RE, 16'h6400 + 16'(step));
+        end
+        expect_reg(ADDR_STATUS, fresh ? 16'h0060 : 16'h0040);
+        capture_beside(1'b1, ADDR_STATUS, 16'h0040, step % 4, write_target[step % 4] + step / 4 - 2, 16'h6600, 16'h6700, value, distance);
+        if (distance == 0) begin
+          same_cycle[step % 4]++;
+        end
+        if (distance >= -2 && distance <= 2) begin
+          met[distance + 2]++;
+        end
+        expected = (fresh && distance >= 0) ? 16'h0060 : 16'h0020;
+        access(1'b0, ADDR_STATUS, 16'h0, value);
+        if (value != expected) begin
+          fail($sformatf("STATUS %h after a capture %0d cycles from a W1C of cpe_missed, cpe_fresh %0d before, expected %h",
+                         value, distance, fresh, expected));
+        end
+        expect_reg(ADDR_CPE_RE, 16'h6600);
+        write_reg(ADDR_STATUS, 16'h0040);
+      end
+      if (same_cycle[0] == 0 || same_cycle[1] == 0 || same_cycle[2] == 0 || same_cycle[3] == 0) begin
+        fail($sformatf("capture in the cycle of a W1C not met at every phase, cpe_fresh %0d", fresh));
+      end
+    end
+
+    $display("INFO captures -2, -1, 0, 1 and 2 core_clk cycles from the request: %0d, %0d, %0d, %0d and %0d of 80",
+             met[0], met[1], met[2], met[3], met[4]);
+    if (met[0] == 0 || met[1] == 0 || met[2] == 0 || met[3] == 0 || met[4] == 0) begin
+      fail("captures did not meet every cycle from 2 before a request to 2 after it");
+    end
+
+    // WRITES OF BIT 5
+    capture(16'h6800, 16'h6900);
+    write_reg(ADDR_STATUS, 16'h0020);
+    expect_reg(ADDR_STATUS, 16'h0020);
+    write_reg(ADDR_STATUS, 16'hffff);
+    expect_reg(ADDR_STATUS, 16'h0020);
+    expect_reg(ADDR_CPE_RE, 16'h6800);
+    write_reg(ADDR_STATUS, 16'h0020);
+    expect_reg(ADDR_STATUS, 16'h0000);
+
+    // RESETS WITH BOTH BITS SET
+    capture(16'h6a00, 16'h6b00);
+    capture(16'h6c00, 16'h6d00);
+    reset_register(4);
+    expect_reg(ADDR_STATUS, 16'h0060);
+    reset_core(4);
+    expect_reg(ADDR_STATUS, 16'h0001);
+    write_reg(ADDR_STATUS, 16'h0001);
+    capture(16'h6e00, 16'h6f00);
+    capture(16'h7e00, 16'h7f00);
+    expect_reg(ADDR_STATUS, 16'h0060);
+
     // BOTH RESETS TOGETHER
     fork
       reset_core(4);
