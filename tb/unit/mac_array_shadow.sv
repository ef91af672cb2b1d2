module mac_array_shadow
  import pnce_pkg::*;
(
  input  logic                   clk,
  input  pass_t                  pass_copy [COPIES],
  input  logic [2:0]             phase,
  input  logic signed [9:0]      slot,
  input  logic                   acc_enable,

  // data into the gated registers
  input  logic [31:0]            tone_read,
  input  logic [31:0]            channel_read,
  input  logic [12:0]            decision_dout,
  input  logic signed [15:0]     point_re,
  input  logic signed [15:0]     point_im,
  input  logic [31:0]            lane0_result,
  input  logic [31:0]            lane1_result,
  input  logic [31:0]            lane1_split,
  input  logic [31:0]            point_next,
  input  logic [31:0]            estimate,
  input  logic [31:0]            hn_next,
  input  logic [31:0]            z_next,
  input  logic signed [15:0]     lane_narrow [LANES][4],
  input  logic signed [WIDE-1:0] lane_wide [LANES][4],
  input  logic [15:0]            recip_mant,
  input  logic [5:0]             recip_shift,
  input  logic [15:0]            recip_fixed,
  input  logic signed [WIDE-1:0] acc_in_re [LANES],
  input  logic signed [WIDE-1:0] acc_in_im [LANES],
  input  logic                   add_g11,
  input  logic                   add_g22,
  input  logic                   add_g33,
  input  logic                   add_g12,
  input  logic                   add_g13,
  input  logic                   add_b1,
  input  logic                   add_b2,
  input  logic                   add_b3,
  input  logic                   g13_lane,
  input  logic                   b1_lane,

  // gated registers
  input  logic [31:0]            y_line [5],
  input  logic [31:0]            h_line [3],
  input  logic [12:0]            d_line [2],
  input  logic [10:0]            pilot_line,
  input  logic [31:0]            x_line [3],
  input  logic [31:0]            p_line [3],
  input  logic [31:0]            u_line [3],
  input  logic [31:0]            inv_x,
  input  logic [31:0]            inv_h,
  input  logic signed [16:0]     step_re,
  input  logic signed [16:0]     step_im,
  input  logic [15:0]            out_power [2],
  input  logic [47:0]            channel_din,
  input  logic signed [34:0]     pre_re,
  input  logic signed [34:0]     pre_im,
  input  logic [31:0]            hn_line [2],
  input  logic [31:0]            z_value,
  input  logic [31:0]            weight,
  input  logic [15:0]            x1_mant,
  input  logic [5:0]             x1_shift,
  input  logic [31:0]            equalized,
  input  logic signed [32:0]     sol_wide_re,
  input  logic signed [ACC-1:0]  g11,
  input  logic signed [ACC-1:0]  g22,
  input  logic signed [ACC-1:0]  g33,
  input  logic signed [ACC-1:0]  g12_re,
  input  logic signed [ACC-1:0]  g12_im,
  input  logic signed [ACC-1:0]  g13_re,
  input  logic signed [ACC-1:0]  g13_im,
  input  logic signed [ACC-1:0]  b1_re,
  input  logic signed [ACC-1:0]  b1_im,
  input  logic signed [ACC-1:0]  b2_re,
  input  logic signed [ACC-1:0]  b2_im,
  input  logic signed [ACC-1:0]  b3_re,
  input  logic signed [ACC-1:0]  b3_im
);

  // RELEASE 1.2 DECODE
  pass_t pass;
  logic  phase_pass;
  logic  channel_pass;
  logic  active;
  logic  solve_pass;
  logic  acc_clear;

  assign pass = pass_copy[COPIES-1];
  assign phase_pass = (pass == PASS_P1) || (pass == PASS_P3);
  assign channel_pass = (pass == PASS_P2) || (pass == PASS_P4);
  assign active = phase_pass | channel_pass;
  assign solve_pass = (pass == PASS_S1) || (pass == PASS_S2);
  assign acc_clear = slot == 10'sd0 && phase == 3'd0;

  logic        p_write;
  logic [31:0] p_value;

  always_comb begin
    case (pass)
      PASS_P1: begin
        p_write = phase == 3'd3;
        p_value = lane1_result;
      end
      PASS_P3: begin
        p_write = phase == 3'd0;
        p_value = lane0_result;
      end
      default: begin
        p_write = channel_pass && phase == 3'd0;
        p_value = point_next;
      end
    endcase
  end

  // EXPECTED VALUES
  // Each expected register takes the release 1.2 update of the array's registers as
  // they stand before the edge, with every clock gate written as an enable. acc_clk's
  // gate becomes acc_enable.
  logic [31:0]           expected_y_line [5];
  logic [31:0]           expected_h_line [3];
  logic [12:0]           expected_d_line [2];
  logic [10:0]           expected_pilot_line;
  logic [31:0]           expected_x_line [3];
  logic [31:0]           expected_p_line [3];
  logic [31:0]           expected_u_line [3];
  logic [31:0]           expected_inv_x;
  logic [31:0]           expected_inv_h;
  logic signed [16:0]    expected_step_re;
  logic signed [16:0]    expected_step_im;
  logic [15:0]           expected_out_power [2];
  logic [47:0]           expected_channel_din;
  logic signed [34:0]    expected_pre_re;
  logic signed [34:0]    expected_pre_im;
  logic [31:0]           expected_hn_line [2];
  logic [31:0]           expected_z_value;
  logic [31:0]           expected_weight;
  logic [15:0]           expected_x1_mant;
  logic [5:0]            expected_x1_shift;
  logic [31:0]           expected_equalized;
  logic signed [32:0]    expected_sol_wide_re;
  logic signed [ACC-1:0] expected_g11;
  logic signed [ACC-1:0] expected_g22;
  logic signed [ACC-1:0] expected_g33;
  logic signed [ACC-1:0] expected_g12_re;
  logic signed [ACC-1:0] expected_g12_im;
  logic signed [ACC-1:0] expected_g13_re;
  logic signed [ACC-1:0] expected_g13_im;
  logic signed [ACC-1:0] expected_b1_re;
  logic signed [ACC-1:0] expected_b1_im;
  logic signed [ACC-1:0] expected_b2_re;
  logic signed [ACC-1:0] expected_b2_im;
  logic signed [ACC-1:0] expected_b3_re;
  logic signed [ACC-1:0] expected_b3_im;

  logic signed [15:0] h_old_re;
  logic signed [15:0] h_old_im;
  logic signed [15:0] y_pre_re;
  logic signed [15:0] y_pre_im;
  logic signed [15:0] estimate_re;
  logic signed [15:0] estimate_im;

  assign h_old_re = h_line[2][31:16];
  assign h_old_im = h_line[2][15:0];
  assign y_pre_re = y_line[0][31:16];
  assign y_pre_im = y_line[0][15:0];
  assign estimate_re = estimate[31:16];
  assign estimate_im = estimate[15:0];

  function automatic logic signed [ACC-1:0] extend(input logic signed [WIDE-1:0] value);
    return ACC'(value);
  endfunction

  // Hold first
  always_ff @(posedge clk) begin
    expected_y_line <= y_line;
    expected_h_line <= h_line;
    expected_d_line <= d_line;
    expected_pilot_line <= pilot_line;
    expected_x_line <= x_line;
    expected_p_line <= p_line;
    expected_u_line <= u_line;
    expected_inv_x <= inv_x;
    expected_inv_h <= inv_h;
    expected_step_re <= step_re;
    expected_step_im <= step_im;
    expected_out_power <= out_power;
    expected_channel_din <= channel_din;
    expected_pre_re <= pre_re;
    expected_pre_im <= pre_im;
    expected_hn_line <= hn_line;
    expected_z_value <= z_value;
    expected_weight <= weight;
    expected_x1_mant <= x1_mant;
    expected_x1_shift <= x1_shift;
    expected_equalized <= equalized;
    expected_sol_wide_re <= sol_wide_re;
    expected_g11 <= g11;
    expected_g22 <= g22;
    expected_g33 <= g33;
    expected_g12_re <= g12_re;
    expected_g12_im <= g12_im;
    expected_g13_re <= g13_re;
    expected_g13_im <= g13_im;
    expected_b1_re <= b1_re;
    expected_b1_im <= b1_im;
    expected_b2_re <= b2_re;
    expected_b2_im <= b2_im;
    expected_b3_re <= b3_re;
    expected_b3_im <= b3_im;

    // Tone delay lines
    if (active && phase == 3'd2) begin
      expected_y_line[0] <= tone_read;
      expected_h_line[0] <= channel_read;
      expected_d_line[0] <= decision_dout;
      expected_pilot_line <= {pilot_line[9:0], decision_dout[12]};
      for (int i = 1; i < 5; i++) begin
        expected_y_line[i] <= y_line[i-1];
      end
      for (int i = 1; i < 3; i++) begin
        expected_h_line[i] <= h_line[i-1];
      end
      expected_d_line[1] <= d_line[0];
    end
    if (active && phase == 3'd3) begin
      expected_x_line[0] <= {point_re, point_im};
      expected_x_line[1] <= x_line[0];
      expected_x_line[2] <= x_line[1];
    end
    if (channel_pass && phase == 3'd4) begin
      expected_x1_mant <= recip_mant;
      expected_x1_shift <= recip_shift;
    end

    // P line
    if (p_write) begin
      expected_p_line[0] <= p_value;
      expected_p_line[1] <= p_line[0];
      expected_p_line[2] <= p_line[1];
    end

    // Channel pass registers
    if (channel_pass) begin
      case (phase)
        3'd0: begin
          expected_u_line[0] <= lane0_result;
          expected_u_line[1] <= u_line[0];
          expected_u_line[2] <= u_line[1];
          expected_inv_x <= lane1_result;
          expected_inv_h <= lane1_split;
        end
        3'd1: begin
          expected_step_re <= 17'(estimate_re) - 17'(h_old_re);
          expected_step_im <= 17'(estimate_im) - 17'(h_old_im);
          expected_out_power[0] <= lane_narrow[1][1];
          expected_out_power[1] <= out_power[0];
          expected_channel_din <= {hn_line[1], recip_fixed};
        end
        3'd2: begin
          expected_pre_re <= 35'(35'(y_pre_re) <<< 13) - 35'(lane_wide[0][0]);
          expected_pre_im <= 35'(35'(y_pre_im) <<< 13) - 35'(lane_wide[0][1]);
          expected_hn_line[0] <= hn_next;
          expected_hn_line[1] <= hn_line[0];
          expected_equalized <= lane1_result;
        end
        3'd3: begin
          expected_z_value <= z_next;
        end
        default: begin
          expected_weight <= lane1_result;
        end
      endcase
    end else if (pass == PASS_P1 && phase == 3'd0) begin
      expected_equalized <= lane1_result;
    end

    // Solver result
    if (solve_pass) begin
      expected_sol_wide_re <= lane_wide[0][0];
    end

    // Accumulators
    if (acc_enable) begin
      if (acc_clear) begin
        expected_g11 <= '0;
        expected_g22 <= '0;
        expected_g33 <= '0;
        expected_g12_re <= '0;
        expected_g12_im <= '0;
        expected_g13_re <= '0;
        expected_g13_im <= '0;
        expected_b1_re <= '0;
        expected_b1_im <= '0;
        expected_b2_re <= '0;
        expected_b2_im <= '0;
        expected_b3_re <= '0;
        expected_b3_im <= '0;
      end else begin
        if (add_g12) begin
          expected_g12_re <= g12_re + extend(acc_in_re[0]);
          expected_g12_im <= g12_im + extend(acc_in_im[0]);
        end
        if (add_g13) begin
          expected_g13_re <= g13_re + extend(acc_in_re[g13_lane]);
          expected_g13_im <= g13_im + extend(acc_in_im[g13_lane]);
        end
        if (add_b1) begin
          expected_b1_re <= b1_re + extend(acc_in_re[b1_lane]);
          expected_b1_im <= b1_im + extend(acc_in_im[b1_lane]);
        end
        if (add_b2) begin
          expected_b2_re <= b2_re + extend(acc_in_re[0]);
          expected_b2_im <= b2_im + extend(acc_in_im[0]);
        end
        if (add_b3) begin
          expected_b3_re <= b3_re + extend(acc_in_re[1]);
          expected_b3_im <= b3_im + extend(acc_in_im[1]);
        end
        if (add_g22) begin
          expected_g22 <= g22 + extend(acc_in_re[0]);
        end
        if (add_g11) begin
          expected_g11 <= g11 + extend(acc_in_re[0]);
        end
        if (add_g33) begin
          expected_g33 <= g33 + extend(acc_in_re[0]);
        end
      end
    end
  end

  // CHECKS
  // One check for each clock gate, half a cycle after the edge.
  logic checking = 1'b0;
  int   checked = 0;

  always_ff @(posedge clk) begin
    checking <= 1'b1;
  end

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      tone_line_gate: assert (y_line == expected_y_line && h_line == expected_h_line && d_line == expected_d_line && pilot_line == expected_pilot_line)
        else $error("FAIL tone lines differ from release 1.2 at cycle %0d", checked);
      point_line_gate: assert (x_line == expected_x_line)
        else $error("FAIL x_line differs from release 1.2 at cycle %0d", checked);
      p_line_gate: assert (p_line == expected_p_line)
        else $error("FAIL p_line differs from release 1.2 at cycle %0d", checked);
      channel_gate_0: assert (u_line == expected_u_line && inv_x == expected_inv_x && inv_h == expected_inv_h)
        else $error("FAIL channel phase 0 registers differ from release 1.2 at cycle %0d", checked);
      channel_gate_1: assert (step_re == expected_step_re && step_im == expected_step_im && out_power == expected_out_power && channel_din == expected_channel_din)
        else $error("FAIL channel phase 1 registers differ from release 1.2 at cycle %0d", checked);
      channel_gate_2: assert (pre_re == expected_pre_re && pre_im == expected_pre_im && hn_line == expected_hn_line)
        else $error("FAIL channel phase 2 registers differ from release 1.2 at cycle %0d", checked);
      channel_gate_3: assert (z_value == expected_z_value)
        else $error("FAIL z_value differs from release 1.2 at cycle %0d", checked);
      channel_gate_4: assert (weight == expected_weight && x1_mant == expected_x1_mant && x1_shift == expected_x1_shift)
        else $error("FAIL channel phase 4 registers differ from release 1.2 at cycle %0d", checked);
      equalize_gate: assert (equalized == expected_equalized)
        else $error("FAIL equalized differs from release 1.2 at cycle %0d", checked);
      solve_gate: assert (sol_wide_re == expected_sol_wide_re)
        else $error("FAIL sol_wide_re differs from release 1.2 at cycle %0d", checked);
      g11_gate: assert (g11 == expected_g11)
        else $error("FAIL g11 differs from release 1.2 at cycle %0d", checked);
      g22_gate: assert (g22 == expected_g22)
        else $error("FAIL g22 differs from release 1.2 at cycle %0d", checked);
      g33_gate: assert (g33 == expected_g33)
        else $error("FAIL g33 differs from release 1.2 at cycle %0d", checked);
      g12_gate: assert (g12_re == expected_g12_re && g12_im == expected_g12_im)
        else $error("FAIL g12 differs from release 1.2 at cycle %0d", checked);
      g13_gate: assert (g13_re == expected_g13_re && g13_im == expected_g13_im)
        else $error("FAIL g13 differs from release 1.2 at cycle %0d", checked);
      b1_gate: assert (b1_re == expected_b1_re && b1_im == expected_b1_im)
        else $error("FAIL b1 differs from release 1.2 at cycle %0d", checked);
      b2_gate: assert (b2_re == expected_b2_re && b2_im == expected_b2_im)
        else $error("FAIL b2 differs from release 1.2 at cycle %0d", checked);
      b3_gate: assert (b3_re == expected_b3_re && b3_im == expected_b3_im)
        else $error("FAIL b3 differs from release 1.2 at cycle %0d", checked);
    end
  end

endmodule
