diff -ru a/rtl/pnce.sv b/rtl/pnce.sv
--- a/rtl/pnce.sv
+++ b/rtl/pnce.sv
@@ -152,6 +152,9 @@
   logic      entry_accept;
   logic      solve_fallback;
   logic      frame_error;
+  logic      s2_done;
+  logic signed [15:0] j0_re;
+  logic signed [15:0] j0_im;
 
   pnce_sync u_ready_sync (
     .clk  (reg_clk),
@@ -181,6 +184,9 @@
     .entry_data     (entry_data),
     .entry_accept   (entry_accept),
     .solve_fallback (solve_fallback),
+    .s2_done        (s2_done),
+    .j0_re          (j0_re),
+    .j0_im          (j0_im),
     .frame_error    (frame_error),
     .symbol_done    (symbol_done),
     .busy           (busy)
@@ -514,8 +520,8 @@
     .done       (solve_done),
     .j1_re      (j1_re),
     .j1_im      (j1_im),
-    .j0_re      (),
-    .j0_im      (),
+    .j0_re      (j0_re),
+    .j0_im      (j0_im),
     .jm_re      (jm_re),
     .jm_im      (jm_im),
     .c0_re      (c0_re),
@@ -524,6 +530,9 @@
     .fallback   (solve_fallback)
   );
 
+  // J0 of the second solve is valid in the cycle of solve_done during S2.
+  assign s2_done = solve_done && (pass_copy[COPIES-1] == PASS_S2);
+
   // BIST BOUNDARY
   // These registers keep no reset, so that a march can run while core_rst_n holds the
   // rest of the core domain. An access waits two cycles behind the port stage, as long as
diff -ru a/rtl/pnce_pkg.sv b/rtl/pnce_pkg.sv
--- a/rtl/pnce_pkg.sv
+++ b/rtl/pnce_pkg.sv
@@ -31,6 +31,8 @@
   localparam logic [5:0] ADDR_FRAME_ERRORS = 6'h06;
   localparam logic [5:0] ADDR_SYMBOLS = 6'h07;
   localparam logic [5:0] ADDR_CONFIG = 6'h08;
+  localparam logic [5:0] ADDR_CPE_RE = 6'h09;
+  localparam logic [5:0] ADDR_CPE_IM = 6'h0a;
 
   localparam int STATUS_CORE_RESTARTED = 0;
   localparam int STATUS_ENTRY_ERROR = 1;
diff -ru a/rtl/pnce_regs.sv b/rtl/pnce_regs.sv
--- a/rtl/pnce_regs.sv
+++ b/rtl/pnce_regs.sv
@@ -24,6 +24,9 @@
   output logic [12:0] entry_data,
   input  logic        entry_accept,
   input  logic        solve_fallback,
+  input  logic        s2_done,            // J0 of the symbol's second solve is valid
+  input  logic [15:0] j0_re,
+  input  logic [15:0] j0_im,
   input  logic        frame_error,
   input  logic        symbol_done,
   input  logic        busy
@@ -80,6 +83,10 @@
   logic [15:0] frame_errors;
   logic [15:0] symbols;
   logic [15:0] read_value;
+  logic        read_cpe_re;
+  logic [15:0] cpe_re;
+  logic [15:0] cpe_im;
+  logic [15:0] cpe_im_read;
 
   function automatic logic [15:0] settings_word(input settings_t value);
     return {7'd0, value.train, 1'b0, value.forget, 1'b0, value.qam_bits};
@@ -214,6 +221,7 @@
   assign write_frame_errors = core_req & core_write & (core_addr == ADDR_FRAME_ERRORS);
   assign write_symbols = core_req & core_write & (core_addr == ADDR_SYMBOLS);
   assign apply = write_ctrl & core_wdata[1];
+  assign read_cpe_re = core_req & ~core_write & (core_addr == ADDR_CPE_RE);
 
   // PILOT ENTRY
   assign entry_we = write_entry & ~run;
@@ -286,6 +294,26 @@
     end
   end
 
+  // COMMON PHASE ERROR
+  // A read of CPE_RE copies the imaginary part of the same capture for CPE_IM, so that
+  // the pair read in that order comes from one symbol. A capture in the cycle of that
+  // read is seen by the next CPE_RE read.
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      cpe_re <= ONE_Q14;
+      cpe_im <= '0;
+      cpe_im_read <= '0;
+    end else begin
+      if (s2_done) begin
+        cpe_re <= j0_re;
+        cpe_im <= j0_im;
+      end
+      if (read_cpe_re) begin
+        cpe_im_read <= cpe_im;
+      end
+    end
+  end
+
   // READ
   always_comb begin
     read_value = '0;
@@ -303,6 +331,8 @@
       ADDR_FRAME_ERRORS: read_value = frame_errors;
       ADDR_SYMBOLS: read_value = symbols;
       ADDR_CONFIG: read_value = {7'd0, 5'(WRITEBACK_LATENCY), 4'(LANES)};
+      ADDR_CPE_RE: read_value = cpe_re;
+      ADDR_CPE_IM: read_value = cpe_im_read;
       default: read_value = '0;
     endcase
   end
