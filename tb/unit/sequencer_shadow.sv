// Release 1.2 loads of the sequencer's gated registers, bound beside them and compared every cycle.
module sequencer_shadow
  import pnce_pkg::*;
(
  input logic               clk,
  input logic               rst_n,
  input logic               solving,
  input logic               solve_done,
  input logic signed [15:0] j1_re,
  input logic signed [15:0] j1_im,
  input logic signed [15:0] jm_re,
  input logic signed [15:0] jm_im,
  input logic signed [15:0] c0_re,
  input logic signed [15:0] c0_im,
  input logic [15:0]        c0pow_in,
  input logic               entry_accept,
  input logic [7:0]         entry_tone,
  input logic [12:0]        entry_data,
  input logic signed [15:0] j1_copy_q [COPIES],
  input logic signed [15:0] jm_copy_q [COPIES],
  input logic signed [15:0] c0_copy_q [COPIES],
  input logic [15:0]        c0pow,
  input logic [7:0]         entry_addr,
  input logic [12:0]        entry_word
);

  logic signed [15:0] j1_shadow [COPIES];
  logic signed [15:0] jm_shadow [COPIES];
  logic signed [15:0] c0_shadow [COPIES];
  logic [15:0]        c0pow_shadow;
  logic [7:0]         entry_addr_shadow;
  logic [12:0]        entry_word_shadow;
  int                 coefficient_loads = 0;
  int                 entry_loads = 0;
  int                 mismatches = 0;

  // RELEASE 1.2 REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COPIES; i++) begin
        j1_shadow[i] <= '0;
        jm_shadow[i] <= '0;
        c0_shadow[i] <= (i % 2 == 0) ? ONE_Q12 : 16'sd0;
      end
      c0pow_shadow <= ONE_Q9;
      entry_addr_shadow <= '0;
      entry_word_shadow <= '0;
    end else begin
      for (int i = 0; i < COPIES; i++) begin
        if (solving && solve_done) begin
          j1_shadow[i] <= (i % 2 == 0) ? j1_re : j1_im;
          jm_shadow[i] <= (i % 2 == 0) ? jm_re : jm_im;
          c0_shadow[i] <= (i % 2 == 0) ? c0_re : c0_im;
        end
      end
      if (solving && solve_done) begin
        c0pow_shadow <= c0pow_in;
      end
      if (entry_accept) begin
        entry_addr_shadow <= entry_tone;
        entry_word_shadow <= entry_data;
      end
    end
  end

  // COMPARE
  // Checked on the falling edge, when both copies have settled from the rising one.
  always @(negedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < COPIES; i++) begin
        if (j1_copy_q[i] !== j1_shadow[i] || jm_copy_q[i] !== jm_shadow[i] || c0_copy_q[i] !== c0_shadow[i]) begin
          $display("FAIL sequencer shadow: coefficient copy %0d is %h %h %h, release 1.2 holds %h %h %h", i,
            j1_copy_q[i], jm_copy_q[i], c0_copy_q[i], j1_shadow[i], jm_shadow[i], c0_shadow[i]);
          mismatches++;
        end
      end
      if (c0pow !== c0pow_shadow) begin
        $display("FAIL sequencer shadow: c0pow is %h, release 1.2 holds %h", c0pow, c0pow_shadow);
        mismatches++;
      end
      if (entry_addr !== entry_addr_shadow || entry_word !== entry_word_shadow) begin
        $display("FAIL sequencer shadow: entry %h %h, release 1.2 holds %h %h", entry_addr, entry_word,
          entry_addr_shadow, entry_word_shadow);
        mismatches++;
      end
      if (mismatches > 0) begin
        $error("sequencer shadow mismatch");
        $finish;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && solving && solve_done) begin
      coefficient_loads++;
    end
    if (rst_n && entry_accept) begin
      entry_loads++;
    end
  end

  final begin
    $display("INFO sequencer shadow: %0d coefficient loads and %0d entry loads matched release 1.2", coefficient_loads, entry_loads);
  end

endmodule

bind pnce_sequencer sequencer_shadow u_shadow (.*);
