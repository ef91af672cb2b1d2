// Pass datapath: the multiply lanes with their operand select, tone delay lines and accumulators.
module pnce_mac_array
  import pnce_pkg::*;
(
  input  logic                   clk,
  input  logic                   lane_clk [LANES],
  input  logic                   acc_clk,
  input  logic                   acc_enable,        // enable of acc_clk's gate
  input  logic                   scan_en,
  input  logic                   rst_n,

  // schedule
  input  pass_t                  pass_copy [COPIES],
  input  logic [2:0]             phase,
  input  logic signed [9:0]      slot,
  input  logic [2:0]             forget_shift,
  input  logic                   tone_bank,

  // coefficients, copy i feeding multiplier i
  input  logic signed [15:0]     j1_copy [COPIES],
  input  logic signed [15:0]     jm_copy [COPIES],
  input  logic signed [15:0]     c0_copy [COPIES],
  input  logic [15:0]            c0pow,

  // bank read data (capture registers)
  input  logic [31:0]            tone_dout [2],
  input  logic [47:0]            channel_dout [2],
  input  logic [12:0]            decision_dout,

  // bank write data
  output logic [47:0]            channel_din,
  output logic [47:0]            output_din,
  output logic [11:0]            decision_index,
  output logic                   p1_pilot,          // pilot flag of the P1 decision write
  output logic                   p2_pilot,          // pilot flag of the P2 decision write

  // slicer
  output logic signed [15:0]     slice_re,
  output logic signed [15:0]     slice_im,
  input  logic [11:0]            slice_index,
  output logic [11:0]            point_index,
  output logic                   point_pilot,
  input  logic signed [15:0]     point_re,
  input  logic signed [15:0]     point_im,
  input  logic [31:0]            point_power,

  // reciprocal, shared with the solver
  input  logic                   rq_valid,
  input  logic [31:0]            rq_m,
  input  logic signed [6:0]      rq_c,
  input  logic [3:0]             rq_tag,
  output logic                   recip_in_valid,
  output logic [31:0]            recip_in_m,
  output logic signed [6:0]      recip_in_c,
  output logic [3:0]             recip_in_tag,
  input  logic [15:0]            recip_mant,
  input  logic [5:0]             recip_shift,
  input  logic [15:0]            recip_fixed,

  // solver port on lane 0
  input  logic                   sol_valid,
  input  logic [1:0]             sol_op,
  input  logic signed [15:0]     sol_a_re,
  input  logic signed [15:0]     sol_a_im,
  input  logic signed [15:0]     sol_b_re,
  input  logic signed [15:0]     sol_b_im,
  input  logic signed [5:0]      sol_shift,
  output logic signed [15:0]     sol_res_re,
  output logic signed [15:0]     sol_res_im,
  output logic signed [32:0]     sol_wide_re,

  // accumulators
  output logic signed [ACC-1:0]  g11,
  output logic signed [ACC-1:0]  g22,
  output logic signed [ACC-1:0]  g33,
  output logic signed [ACC-1:0]  g12_re,
  output logic signed [ACC-1:0]  g12_im,
  output logic signed [ACC-1:0]  g13_re,
  output logic signed [ACC-1:0]  g13_im,
  output logic signed [ACC-1:0]  b1_re,
  output logic signed [ACC-1:0]  b1_im,
  output logic signed [ACC-1:0]  b2_re,
  output logic signed [ACC-1:0]  b2_im,
  output logic signed [ACC-1:0]  b3_re,
  output logic signed [ACC-1:0]  b3_im
);

  typedef struct packed {
    logic signed [15:0] re;
    logic signed [15:0] im;
  } complex_t;

  typedef enum logic [4:0] {
    OP_IDLE,
    OP_SOLVER,
    OP_INVH_POWER,        // 1/H of the tone read, abs(P)^2 of the latest P
    OP_POINT,             // P = H X
    OP_U,                 // U1 = Y c0
    OP_EQUALIZE,          // E1 = U1 (1/H)
    OP_G12,
    OP_G13,
    OP_B1,
    OP_B2,
    OP_B3,
    OP_NEXT_POINT,        // P_(k+1) = H_(k+1) X_(k+1)
    OP_J1_TERM,           // J1 P_(k-1)
    OP_JM_TERM,           // Jm P_(k+1)
    OP_ESTIMATE,          // Hhat = Z W
    OP_CHANNEL_U,         // U = Z c0
    OP_WEIGHT,            // W = c0 (1/X)
    OP_INVX_INVH,         // 1/X of a new tone, 1/H of an old one
    OP_POWER_OUTPUT,      // abs(Hn)^2, and 1/abs(H)^2 scaled by c0pow
    OP_CHANNEL_EQUALIZE   // E = U (1/H)
  } lane_op_t;

  // The schedule is written for two lanes, and other values of LANES stop here.
  initial begin
    assert (LANES == 2);
  end

  // LANE SCHEDULE
  //   pass    lane  phase 0     phase 1     phase 2       phase 3            phase 4
  //   P1      0     G13         B1          INVH_POWER    B2                 G12
  //   P1      1     B3          EQUALIZE    U             -                  POINT
  //   P3      0     POINT       G12         INVH_POWER    B2
  //   P3      1     G13         B1          B3            -
  //   P2, P4  0     JM_TERM     CHANNEL_U   NEXT_POINT    ESTIMATE           J1_TERM
  //   P2, P4  1     WEIGHT      INVX_INVH   POWER_OUTPUT  CHANNEL_EQUALIZE   -
  // The phase is that of the operand select. The table is registered a cycle ahead.
  function automatic lane_op_t schedule(input int lane, input pass_t pass, input logic [2:0] select_phase);
    lane_op_t op;
    op = OP_IDLE;
    case (pass)
      PASS_P1: begin
        if (lane == 0) begin
          case (select_phase)
            3'd0: op = OP_G13;
            3'd1: op = OP_B1;
            3'd2: op = OP_INVH_POWER;
            3'd3: op = OP_B2;
            default: op = OP_G12;
          endcase
        end else begin
          case (select_phase)
            3'd0: op = OP_B3;
            3'd1: op = OP_EQUALIZE;
            3'd2: op = OP_U;
            3'd3: op = OP_IDLE;
            default: op = OP_POINT;
          endcase
        end
      end
      PASS_P3: begin
        if (lane == 0) begin
          case (select_phase)
            3'd0: op = OP_POINT;
            3'd1: op = OP_G12;
            3'd2: op = OP_INVH_POWER;
            default: op = OP_B2;
          endcase
        end else begin
          case (select_phase)
            3'd0: op = OP_G13;
            3'd1: op = OP_B1;
            3'd2: op = OP_B3;
            default: op = OP_IDLE;
          endcase
        end
      end
      PASS_P2, PASS_P4: begin
        if (lane == 0) begin
          case (select_phase)
            3'd0: op = OP_JM_TERM;
            3'd1: op = OP_CHANNEL_U;
            3'd2: op = OP_NEXT_POINT;
            3'd3: op = OP_ESTIMATE;
            default: op = OP_J1_TERM;
          endcase
        end else begin
          case (select_phase)
            3'd0: op = OP_WEIGHT;
            3'd1: op = OP_INVX_INVH;
            3'd2: op = OP_POWER_OUTPUT;
            3'd3: op = OP_CHANNEL_EQUALIZE;
            default: op = OP_IDLE;
          endcase
        end
      end
      PASS_S1, PASS_S2: begin
        if (lane == 0) begin
          op = OP_SOLVER;
        end
      end
      default: begin
      end
    endcase
    return op;
  endfunction

  function automatic logic [2:0] next_phase(input pass_t pass, input logic [2:0] current);
    logic [2:0] last;
    last = (pass == PASS_P3) ? 3'd3 : 3'd4;
    return (current == last) ? 3'd0 : current + 3'd1;
  endfunction

  lane_op_t lane_op [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        lane_op[l] <= OP_IDLE;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        lane_op[l] <= schedule(l, pass_copy[l], next_phase(pass_copy[l], phase));
      end
    end
  end

  // PASS DECODE
  pass_t pass;
  logic  phase_pass;           // P1 or P3
  logic  channel_pass;         // P2 or P4
  logic  active;

  assign pass = pass_copy[COPIES-1];
  assign phase_pass = (pass == PASS_P1) || (pass == PASS_P3);
  assign channel_pass = (pass == PASS_P2) || (pass == PASS_P4);
  assign active = phase_pass | channel_pass;

  // BANK DATA
  logic [31:0] tone_word;
  logic [47:0] channel_word;
  complex_t    tone_read;
  complex_t    channel_read;
  logic [15:0] invpow_read;

  assign tone_word = tone_dout[tone_bank];
  assign channel_word = (pass == PASS_P3 || pass == PASS_P4) ? channel_dout[1] : channel_dout[0];
  assign tone_read = tone_word;
  assign channel_read = channel_word[47:16];
  assign invpow_read = channel_word[15:0];

  // LANES
  typedef struct packed {
    logic [3:0][15:0] a;
    logic [3:0][15:0] b;
    logic [3:0]       negate;
    logic [1:0]       join_pair;
    logic [6:0]       shift_low;
  } setup_t;

  setup_t                 setup [LANES];
  logic signed [WIDE-1:0] lane_wide [LANES][4];
  logic signed [15:0]     lane_narrow [LANES][4];

  // Lane 0 never splits p0 + p1, so its lane holds no register for that join.
  for (genvar l = 0; l < LANES; l++) begin : lanes
    setup_t                 lane_setup;
    logic [3:0][WIDE-1:0]   wide;
    logic [3:0][15:0]       narrow;

    assign lane_setup = setup[l];

    pnce_mac_lane #(
      .SPLIT_PAIRS ((l == 0) ? 2'b10 : 2'b11)
    ) u_lane (
      .clk       (lane_clk[l]),
      .a         (lane_setup.a),
      .b         (lane_setup.b),
      .negate    (lane_setup.negate),
      .join_pair (lane_setup.join_pair),
      .shift_low (lane_setup.shift_low),
      .wide      (wide),
      .narrow    (narrow)
    );

    for (genvar i = 0; i < 4; i++) begin : results
      assign lane_wide[l][i] = wide[i];
      assign lane_narrow[l][i] = narrow[i];
    end
  end

  // Registered lane results as complex values
  complex_t lane0_result;      // n0, n1
  complex_t lane0_odd;         // n1, n3
  complex_t lane1_result;      // n0, n1
  complex_t lane1_split;       // n2, n3

  assign lane0_result = {lane_narrow[0][0], lane_narrow[0][1]};
  assign lane0_odd = {lane_narrow[0][1], lane_narrow[0][3]};
  assign lane1_result = {lane_narrow[1][0], lane_narrow[1][1]};
  assign lane1_split = {lane_narrow[1][2], lane_narrow[1][3]};

  // FIXED NARROWING
  // Results that feed an operand select in the cycle after the sums are narrowed here,
  // by a constant shift, instead of by the lane's variable shifter.
  function automatic logic signed [15:0] narrow_fixed(input logic signed [WIDE-1:0] value, input int shift);
    logic signed [WIDE-1:0] shifted;
    logic [WIDE-1:0]        below;
    logic                   up;
    shifted = value >>> shift;
    below = WIDE'(value) & ((WIDE'(1) << (shift - 1)) - WIDE'(1));
    up = value[shift-1] & (~value[WIDE-1] | (|below));
    if (shifted > WIDE'(32767) || (shifted == WIDE'(32767) && up)) begin
      return 16'sd32767;
    end
    if (shifted < -WIDE'(32767)) begin
      return -16'sd32767;
    end
    return shifted[15:0] + 16'(up);
  endfunction

  complex_t point_next;        // P_(k+1) from lane 0, Q2.14
  complex_t estimate;          // Hhat from lane 0, Q2.14

  assign point_next = {narrow_fixed(lane_wide[0][0], 15), narrow_fixed(lane_wide[0][1], 15)};
  assign estimate = {narrow_fixed(lane_wide[0][0], 9), narrow_fixed(lane_wide[0][1], 9)};

  // TONE DELAY LINES
  // Bank data is taken from the capture registers in phase 2 and points from the
  // slicer in phase 3. Each line advances once per tone slot.
  complex_t    y_line [5];         // Y
  complex_t    h_line [3];         // H
  logic [12:0] d_line [2];         // P1 decision entries
  logic [10:0] pilot_line;         // P2 pilot flags
  complex_t    x_line [3];         // decoded points
  complex_t    p_line [3];         // P of the latest tones
  logic [15:0] x1_mant;            // 1/abs(X)^2 mantissa and shift
  logic [5:0]  x1_shift;
  logic        tone_line_enable;
  logic        point_line_enable;
  logic        tone_line_clk;
  logic        point_line_clk;

  assign tone_line_enable = active && phase == 3'd2;
  assign point_line_enable = active && phase == 3'd3;

  pnce_clock_gate u_tone_line_gate (
    .clk    (clk),
    .enable (tone_line_enable),
    .scan_en(scan_en),
    .gclk   (tone_line_clk)
  );

  pnce_clock_gate u_point_line_gate (
    .clk    (clk),
    .enable (point_line_enable),
    .scan_en(scan_en),
    .gclk   (point_line_clk)
  );

  always_ff @(posedge tone_line_clk) begin
    y_line[0] <= tone_read;
    h_line[0] <= channel_read;
    d_line[0] <= decision_dout;
    pilot_line <= {pilot_line[9:0], decision_dout[12]};
    for (int i = 1; i < 5; i++) begin
      y_line[i] <= y_line[i-1];
    end
    for (int i = 1; i < 3; i++) begin
      h_line[i] <= h_line[i-1];
    end
    d_line[1] <= d_line[0];
  end

  always_ff @(posedge point_line_clk) begin
    x_line[0] <= {point_re, point_im};
    x_line[1] <= x_line[0];
    x_line[2] <= x_line[1];
  end

  // P LINE
  logic     p_write;
  complex_t p_value;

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

  logic p_line_clk;

  pnce_clock_gate u_p_line_gate (
    .clk    (clk),
    .enable (p_write),
    .scan_en(scan_en),
    .gclk   (p_line_clk)
  );

  always_ff @(posedge p_line_clk) begin
    p_line[0] <= p_value;
    p_line[1] <= p_line[0];
    p_line[2] <= p_line[1];
  end

  // CHANNEL PASS REGISTERS
  complex_t           weight;          // W
  complex_t           inv_x;           // 1/X
  logic signed [34:0] pre_re;          // Y 2^13 - J1 P_(k-1)
  logic signed [34:0] pre_im;
  complex_t           z_next;
  complex_t           z_value;
  logic signed [16:0] step_re;         // Hhat - H
  logic signed [16:0] step_im;
  complex_t           hn_next;
  complex_t           hn_line [2];
  complex_t           hn_ready;        // Hn_k for the write and 1/H
  complex_t           h_old;           // H_k for the forgetting update
  complex_t           y_pre;           // Y_k for Z_k
  complex_t           x_current;       // X_k for 1/X
  complex_t           u_line [3];
  complex_t           inv_h;
  logic [15:0]        out_power [2];   // out_invpow
  complex_t           equalized;       // E1 in P1, E in P2 and P4

  // Z_k rounds by 14 bits. The shift is wiring, the rounding carry goes into the 16-bit
  // result and the saturation is decided from the shifted value, as in the lanes.
  function automatic logic signed [15:0] round_z(input logic signed [38:0] value);
    logic signed [24:0] shifted;
    logic               up;
    shifted = value[38:14];
    up = value[13] & (~value[38] | (|value[12:0]));
    if (shifted > 25'sd32767 || (shifted == 25'sd32767 && up)) begin
      return 16'sd32767;
    end
    if (shifted < -25'sd32767) begin
      return -16'sd32767;
    end
    return shifted[15:0] + 16'(up);
  endfunction

  // H + rnd(Hhat - H, f) lies between H and Hhat, so the saturation of the update
  // never acts and is left out.
  function automatic logic signed [15:0] forget(input logic signed [15:0] old_value, input logic signed [16:0] difference, input logic [2:0] shift);
    logic signed [33:0] both;
    logic signed [16:0] step;
    logic [16:0]        fraction;
    logic               up;
    both = {difference, 17'd0};
    both = both >>> shift;
    step = both[33:17];
    fraction = both[16:0];
    up = fraction[16] & (~difference[16] | (|fraction[15:0]));
    return 16'(17'(old_value) + step + 17'(up));
  endfunction

  assign h_old = h_line[2];
  assign y_pre = y_line[0];
  assign hn_ready = hn_line[1];
  assign x_current = x_line[1];
  assign z_next.re = round_z(39'(pre_re) - 39'(lane_wide[0][0]));
  assign z_next.im = round_z(39'(pre_im) - 39'(lane_wide[0][1]));
  assign hn_next.re = forget(h_old.re, step_re, forget_shift);
  assign hn_next.im = forget(h_old.im, step_im, forget_shift);

  // Channel pass gates, one for each phase of the tone slot
  logic [4:0] channel_enable;
  logic       channel_clk [5];
  logic       equalize_enable;
  logic       equalize_clk;

  for (genvar p = 0; p < 5; p++) begin : channel_gates
    assign channel_enable[p] = channel_pass && phase == 3'(p);

    pnce_clock_gate u_gate (
      .clk    (clk),
      .enable (channel_enable[p]),
      .scan_en(scan_en),
      .gclk   (channel_clk[p])
    );
  end

  assign equalize_enable = (channel_pass && phase == 3'd2) || (pass == PASS_P1 && phase == 3'd0);

  pnce_clock_gate u_equalize_gate (
    .clk    (clk),
    .enable (equalize_enable),
    .scan_en(scan_en),
    .gclk   (equalize_clk)
  );

  always_ff @(posedge channel_clk[0]) begin
    u_line[0] <= lane0_result;
    u_line[1] <= u_line[0];
    u_line[2] <= u_line[1];
    inv_x <= lane1_result;
    inv_h <= lane1_split;
  end

  always_ff @(posedge channel_clk[1]) begin
    step_re <= 17'(estimate.re) - 17'(h_old.re);
    step_im <= 17'(estimate.im) - 17'(h_old.im);
    out_power[0] <= lane_narrow[1][1];
    out_power[1] <= out_power[0];
    channel_din <= {hn_line[1], recip_fixed};
  end

  always_ff @(posedge channel_clk[2]) begin
    pre_re <= 35'(35'(y_pre.re) <<< 13) - 35'(lane_wide[0][0]);
    pre_im <= 35'(35'(y_pre.im) <<< 13) - 35'(lane_wide[0][1]);
    hn_line[0] <= hn_next;
    hn_line[1] <= hn_line[0];
  end

  always_ff @(posedge channel_clk[3]) begin
    z_value <= z_next;
  end

  // The phase never passes 4, so weight shares the gate of 1/abs(X)^2.
  always_ff @(posedge channel_clk[4]) begin
    weight <= lane1_result;
    x1_mant <= recip_mant;
    x1_shift <= recip_shift;
  end

  always_ff @(posedge equalize_clk) begin
    equalized <= lane1_result;
  end

  assign output_din = {equalized, out_power[1]};
  assign decision_index = slice_index;
  assign p1_pilot = d_line[1][12];
  assign p2_pilot = pilot_line[10];

  // SLICER
  assign slice_re = equalized.re;
  assign slice_im = equalized.im;

  always_comb begin
    if (pass == PASS_P1) begin
      point_pilot = d_line[1][12];
      point_index = d_line[1][12] ? d_line[1][11:0] : slice_index;
    end else begin
      point_pilot = decision_dout[12];
      point_index = decision_dout[11:0];
    end
  end

  // RECIPROCAL
  // The channel passes issue 1/abs(X)^2 in phase 3 and 1/abs(Hn)^2 in phase 0. The
  // solves own the reciprocal otherwise.
  always_comb begin
    if (channel_pass) begin
      recip_in_valid = (phase == 3'd0) || (phase == 3'd3);
      recip_in_m = (phase == 3'd0) ? lane_wide[1][0][31:0] : point_power;
      recip_in_c = 7'sd9;
      recip_in_tag = (phase == 3'd0) ? 4'd1 : 4'd0;
    end else begin
      recip_in_valid = rq_valid;
      recip_in_m = rq_m;
      recip_in_c = rq_c;
      recip_in_tag = rq_tag;
    end
  end

  // OPERAND SELECT
  localparam setup_t NO_SETUP = {64'd0, 64'd0, 4'b0000, 2'b11, 7'd15};

  // x y, or conj(x) y, on the four multipliers
  function automatic setup_t product(input complex_t x, input complex_t y, input logic conjugate, input logic [6:0] shift);
    setup_t value;
    value = NO_SETUP;
    value.a = {x.im, x.re, x.im, x.re};
    value.b = {y.re, y.im, y.im, y.re};
    value.negate = conjugate ? 4'b1000 : 4'b0010;
    value.shift_low = shift;
    return value;
  endfunction

  // c y, multiplier i taking copy i of the coefficient c
  function automatic setup_t coefficient_product(input logic [3:0][15:0] copy, input complex_t y, input logic [6:0] shift);
    setup_t value;
    value = NO_SETUP;
    value.a = copy;
    value.b = {y.re, y.im, y.im, y.re};
    value.negate = 4'b0010;
    value.shift_low = shift;
    return value;
  endfunction

  // 1/H of H and invpow on multipliers 1 and 3, abs(p)^2 on multipliers 0 and 1
  function automatic setup_t inverse_and_power(input logic [15:0] invpow, input complex_t h, input complex_t p);
    setup_t value;
    value = NO_SETUP;
    value.a = {invpow, invpow, p.im, p.re};
    value.b = {h.im, h.re, p.im, p.re};
    value.negate = 4'b1000;
    value.join_pair = 2'b01;
    value.shift_low = 7'd11;
    return value;
  endfunction

  logic     p3_lane [LANES];   // the lane runs the P3 table
  logic     in_range_next;     // P_(k+1) exists for the slot being loaded
  complex_t next_channel;
  complex_t next_point;
  complex_t sol_a;
  complex_t sol_b;
  logic [3:0][15:0] j1_operands;
  logic [3:0][15:0] jm_operands;
  logic [3:0][15:0] c0_operands;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      p3_lane[l] = pass_copy[l] == PASS_P3;
    end
  end

  assign in_range_next = (slot >= -10'sd1) && (slot <= 10'sd254);
  assign next_channel = in_range_next ? channel_read : '0;
  assign next_point = in_range_next ? x_line[2] : '0;
  assign sol_a = {sol_a_re, sol_a_im};
  assign sol_b = {sol_b_re, sol_b_im};
  assign j1_operands = {j1_copy[3], j1_copy[2], j1_copy[1], j1_copy[0]};
  assign jm_operands = {jm_copy[3], jm_copy[2], jm_copy[1], jm_copy[0]};
  assign c0_operands = {c0_copy[3], c0_copy[2], c0_copy[1], c0_copy[0]};

  // lane 0
  always_comb begin : lane0_select
    setup_t value;
    value = NO_SETUP;
    case (lane_op[0])
      OP_SOLVER: begin
        if (sol_valid) begin
          case (sol_op)
            2'd0: value = product(sol_a, sol_b, 1'b0, 7'(sol_shift));
            2'd1: value = product(sol_b, sol_a, 1'b1, 7'(sol_shift));
            2'd2: begin
              value.a = {16'd0, sol_b_re, 16'd0, sol_b_re};
              value.b = {16'd0, sol_a_im, 16'd0, sol_a_re};
              value.shift_low = 7'(sol_shift);
            end
            default: begin
              value.a = {16'd0, 16'd0, sol_a_im, sol_a_re};
              value.b = {16'd0, 16'd0, sol_a_im, sol_a_re};
              value.shift_low = 7'(sol_shift);
            end
          endcase
        end
      end
      OP_INVH_POWER: value = inverse_and_power(invpow_read, channel_read, p_line[0]);
      OP_POINT: value = product(h_line[0], x_line[0], 1'b0, 7'd15);
      OP_G12: value = product(p_line[1], p_line[0], 1'b1, 7'd15);
      OP_G13: value = product(p_line[2], p_line[0], 1'b1, 7'd15);
      OP_B1: value = product(p_line[1], y_line[3], 1'b1, 7'd15);
      OP_B2: value = product(p_line[0], p3_lane[0] ? y_line[2] : y_line[4], 1'b1, 7'd15);
      OP_JM_TERM: value = coefficient_product(jm_operands, point_next, 7'd15);
      OP_CHANNEL_U: value = coefficient_product(c0_operands, z_value, 7'd12);
      OP_NEXT_POINT: value = product(next_channel, next_point, 1'b0, 7'd15);
      OP_ESTIMATE: value = product(z_next, weight, 1'b0, 7'd9);
      OP_J1_TERM: value = coefficient_product(j1_operands, p_line[1], 7'd15);
      default: begin
      end
    endcase
    setup[0] = value;
  end

  lane0_first_pair_joined: assert property (@(posedge clk) setup[0].join_pair[0]);

  // lane 1
  always_comb begin : lane1_select
    setup_t value;
    value = NO_SETUP;
    case (lane_op[1])
      OP_B3: value = product(p_line[0], p3_lane[1] ? y_line[2] : y_line[4], 1'b1, 7'd15);
      OP_EQUALIZE: value = product(lane1_result, lane0_odd, 1'b0, 7'd11);
      OP_U: value = coefficient_product(c0_operands, tone_read, 7'd13);
      OP_POINT: value = product(h_line[2], x_line[0], 1'b0, 7'd15);
      OP_G13: value = product(p_line[2], p_line[0], 1'b1, 7'd15);
      OP_B1: value = product(p_line[1], y_line[1], 1'b1, 7'd15);
      OP_WEIGHT: value = coefficient_product(c0_operands, inv_x, 7'd12);
      OP_INVX_INVH: begin
        value.a = {recip_fixed, x1_mant, recip_fixed, x1_mant};
        value.b = {hn_ready.im, x_current.im, hn_ready.re, x_current.re};
        value.negate = 4'b1100;
        value.join_pair = 2'b00;
        value.shift_low = 7'd22 - 7'(x1_shift);
      end
      OP_POWER_OUTPUT: begin
        value.a = {16'd0, channel_din[15:0], hn_next.im, hn_next.re};
        value.b = {16'd0, c0pow, hn_next.im, hn_next.re};
        value.join_pair = 2'b01;
        value.shift_low = 7'd9;
      end
      OP_CHANNEL_EQUALIZE: value = product(u_line[2], inv_h, 1'b0, 7'd11);
      default: begin
      end
    endcase
    setup[1] = value;
  end

  // SOLVER RESULTS
  // The lane's narrowed results are registered, so they reach the solver
  // SOLVER_PRODUCT_LATENCY (4) cycles after the issue. The wide real part is
  // registered here to match.
  logic solve_pass;

  assign solve_pass = (pass == PASS_S1) || (pass == PASS_S2);
  assign sol_res_re = lane_narrow[0][0];
  assign sol_res_im = lane_narrow[0][1];

  logic solve_clk;

  pnce_clock_gate u_solve_gate (
    .clk    (clk),
    .enable (solve_pass),
    .scan_en(scan_en),
    .gclk   (solve_clk)
  );

  always_ff @(posedge solve_clk) begin
    sol_wide_re <= lane_wide[0][0];
  end

  // ACCUMULATORS
  // The lane sums and the add enables are registered beside the accumulators, and
  // the add follows a cycle later. Each accumulator adds one lane's sums in one
  // phase, for the tone that was newest in p_line when the products were selected.
  pass_t                  acc_pass;
  logic                   acc_p3;
  logic signed [WIDE-1:0] acc_in_re [LANES];
  logic signed [WIDE-1:0] acc_in_im [LANES];
  logic signed [9:0]      sum_tone;       // tone of the sums leaving the lanes
  logic                   sum_valid;
  logic                   sum_first;      // tone 0
  logic                   sum_second;     // tone 2 or later
  logic                   sum_last;       // tone 255
  logic                   acc_clear;

  assign acc_pass = pass_copy[2];
  assign acc_p3 = acc_pass == PASS_P3;
  always_comb begin
    if (acc_p3) begin
      sum_tone = slot - 10'sd3;
    end else begin
      sum_tone = slot - ((phase <= 3'd1) ? 10'sd5 : 10'sd4);
    end
  end

  assign sum_valid = sum_tone >= 10'sd0 && sum_tone <= 10'sd255;
  assign sum_first = sum_tone == 10'sd0;
  assign sum_second = sum_tone >= 10'sd2;
  assign sum_last = sum_tone == 10'sd255;
  assign acc_clear = slot == 10'sd0 && phase == 3'd0;

  // phase of the sums, per pass
  localparam logic [2:0] P1_POWER = 3'd0;
  localparam logic [2:0] P1_B2 = 3'd1;
  localparam logic [2:0] P1_G12 = 3'd2;
  localparam logic [2:0] P1_G13_B3 = 3'd3;
  localparam logic [2:0] P1_B1 = 3'd4;
  localparam logic [2:0] P3_G12_B1 = 3'd0;
  localparam logic [2:0] P3_POWER_B3 = 3'd1;
  localparam logic [2:0] P3_B2 = 3'd2;
  localparam logic [2:0] P3_G13 = 3'd3;

  logic add_g12;
  logic add_g13;
  logic add_b1;
  logic add_b2;
  logic add_b3;
  logic add_g22;
  logic add_g11;
  logic add_g33;
  logic g13_lane;              // lane of G13: 0 in P1, 1 in P3
  logic b1_lane;               // lane of B1: 0 in P1, 1 in P3

  always_ff @(posedge acc_clk) begin
    for (int l = 0; l < LANES; l++) begin
      acc_in_re[l] <= lane_wide[l][0];
      acc_in_im[l] <= lane_wide[l][1];
    end
    add_g12 <= sum_valid && !sum_first && phase == (acc_p3 ? P3_G12_B1 : P1_G12);
    add_g13 <= sum_valid && sum_second && phase == (acc_p3 ? P3_G13 : P1_G13_B3);
    add_b1 <= sum_valid && !sum_first && phase == (acc_p3 ? P3_G12_B1 : P1_B1);
    add_b2 <= sum_valid && phase == (acc_p3 ? P3_B2 : P1_B2);
    add_b3 <= sum_valid && !sum_first && phase == (acc_p3 ? P3_POWER_B3 : P1_G13_B3);
    add_g22 <= sum_valid && phase == (acc_p3 ? P3_POWER_B3 : P1_POWER);
    add_g11 <= sum_valid && !sum_last && phase == (acc_p3 ? P3_POWER_B3 : P1_POWER);
    add_g33 <= sum_valid && !sum_first && phase == (acc_p3 ? P3_POWER_B3 : P1_POWER);
    g13_lane <= acc_p3;
    b1_lane <= acc_p3;
  end

  function automatic logic signed [ACC-1:0] extend(input logic signed [WIDE-1:0] value);
    return ACC'(value);
  endfunction

  // Each word loads on its own gate, in the cycles of its clear or add while acc_clk
  // runs. The add flags hold while acc_clk is stopped, so acc_enable stays in every
  // word's enable.
  localparam int WORD_G11 = 0;
  localparam int WORD_G22 = 1;
  localparam int WORD_G33 = 2;
  localparam int WORD_G12 = 3;
  localparam int WORD_G13 = 4;
  localparam int WORD_B1 = 5;
  localparam int WORD_B2 = 6;
  localparam int WORD_B3 = 7;
  localparam int WORDS = 8;

  logic [WORDS-1:0] word_add;
  logic [WORDS-1:0] word_enable;
  logic             word_clk [WORDS];

  assign word_add[WORD_G11] = add_g11;
  assign word_add[WORD_G22] = add_g22;
  assign word_add[WORD_G33] = add_g33;
  assign word_add[WORD_G12] = add_g12;
  assign word_add[WORD_G13] = add_g13;
  assign word_add[WORD_B1] = add_b1;
  assign word_add[WORD_B2] = add_b2;
  assign word_add[WORD_B3] = add_b3;

  for (genvar w = 0; w < WORDS; w++) begin : word_gates
    assign word_enable[w] = acc_enable && (acc_clear || word_add[w]);

    pnce_clock_gate u_gate (
      .clk    (clk),
      .enable (word_enable[w]),
      .scan_en(scan_en),
      .gclk   (word_clk[w])
    );
  end

  always_ff @(posedge word_clk[WORD_G11]) begin
    g11 <= acc_clear ? '0 : g11 + extend(acc_in_re[0]);
  end

  always_ff @(posedge word_clk[WORD_G22]) begin
    g22 <= acc_clear ? '0 : g22 + extend(acc_in_re[0]);
  end

  always_ff @(posedge word_clk[WORD_G33]) begin
    g33 <= acc_clear ? '0 : g33 + extend(acc_in_re[0]);
  end

  always_ff @(posedge word_clk[WORD_G12]) begin
    g12_re <= acc_clear ? '0 : g12_re + extend(acc_in_re[0]);
    g12_im <= acc_clear ? '0 : g12_im + extend(acc_in_im[0]);
  end

  always_ff @(posedge word_clk[WORD_G13]) begin
    g13_re <= acc_clear ? '0 : g13_re + extend(acc_in_re[g13_lane]);
    g13_im <= acc_clear ? '0 : g13_im + extend(acc_in_im[g13_lane]);
  end

  always_ff @(posedge word_clk[WORD_B1]) begin
    b1_re <= acc_clear ? '0 : b1_re + extend(acc_in_re[b1_lane]);
    b1_im <= acc_clear ? '0 : b1_im + extend(acc_in_im[b1_lane]);
  end

  always_ff @(posedge word_clk[WORD_B2]) begin
    b2_re <= acc_clear ? '0 : b2_re + extend(acc_in_re[0]);
    b2_im <= acc_clear ? '0 : b2_im + extend(acc_in_im[0]);
  end

  always_ff @(posedge word_clk[WORD_B3]) begin
    b3_re <= acc_clear ? '0 : b3_re + extend(acc_in_re[1]);
    b3_im <= acc_clear ? '0 : b3_im + extend(acc_in_im[1]);
  end

endmodule
