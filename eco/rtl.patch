--- a/rtl/pnce_pkg.sv
+++ b/rtl/pnce_pkg.sv
@@ -39,6 +39,8 @@
   localparam int STATUS_SOLVE_FALLBACK = 2;
   localparam int STATUS_FRAME_ERROR = 3;
   localparam int STATUS_REQUEST_CUT = 4;
+  localparam int STATUS_CPE_FRESH = 5;
+  localparam int STATUS_CPE_MISSED = 6;
   localparam int STATUS_BUSY = 8;
 
   localparam logic [2:0] RESET_QAM_BITS = 3'd2;
--- a/rtl/pnce_regs.sv
+++ b/rtl/pnce_regs.sv
@@ -83,6 +83,8 @@
   logic        entry_error_bit;
   logic        solve_fallback_bit;
   logic        frame_error_bit;
+  logic        cpe_fresh_bit;
+  logic        cpe_missed_bit;
   logic [15:0] frame_errors;
   logic [15:0] symbols;
   logic [15:0] read_value;
@@ -352,6 +354,19 @@
     end
   end
 
+  // CAPTURE STATUS
+  // A capture in the cycle of a CPE_RE read is not returned by it, so it keeps
+  // cpe_fresh set and does not count as missed.
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      cpe_fresh_bit <= 1'b0;
+      cpe_missed_bit <= 1'b0;
+    end else begin
+      cpe_fresh_bit <= s2_done | (cpe_fresh_bit & ~read_cpe_re);
+      cpe_missed_bit <= (s2_done & cpe_fresh_bit & ~read_cpe_re) | (cpe_missed_bit & ~(write_status & core_wdata[STATUS_CPE_MISSED]));
+    end
+  end
+
   always_ff @(posedge frame_errors_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       frame_errors <= '0;
@@ -406,6 +421,8 @@
         read_value[STATUS_ENTRY_ERROR] = entry_error_bit;
         read_value[STATUS_SOLVE_FALLBACK] = solve_fallback_bit;
         read_value[STATUS_FRAME_ERROR] = frame_error_bit;
+        read_value[STATUS_CPE_FRESH] = cpe_fresh_bit;
+        read_value[STATUS_CPE_MISSED] = cpe_missed_bit;
         read_value[STATUS_BUSY] = busy;
       end
       ADDR_FRAME_ERRORS: read_value = frame_errors;
