// Memory-polynomial model of the amplifier regrowth, three orders by MODEL_TAPS taps.
module rgc_model #(
  parameter int MODEL_TAPS = 4
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        basis_valid,
  input  logic [11:0] basis1_i,
  input  logic [11:0] basis1_q,
  input  logic [11:0] basis3_i,
  input  logic [11:0] basis3_q,
  input  logic [11:0] basis5_i,
  input  logic [11:0] basis5_q,
  input  logic        basis_fill,
  input  logic        basis_switch,

  input  logic        shadow_write,
  input  logic [3:0]  shadow_index,
  input  logic [13:0] shadow_i,
  input  logic [13:0] shadow_q,
  input  logic        read_request,
  input  logic [3:0]  active_index,
  output logic [13:0] active_i,
  output logic [13:0] active_q,
  output logic        switch_done,

  output logic        z_valid,
  output logic [15:0] z1_i,
  output logic [15:0] z1_q,
  output logic [15:0] z3_i,
  output logic [15:0] z3_q,
  output logic [15:0] z5_i,
  output logic [15:0] z5_q
);

  localparam int ORDERS = 3;
  localparam int COEFS = ORDERS * MODEL_TAPS;
  localparam int SUM_WIDTH = 29;                // five taps of at most 2^25
  localparam int LOW_WIDTH = 21;                // added in the low sum stage
  localparam int HIGH_WIDTH = SUM_WIDTH - LOW_WIDTH;
  localparam int TOP_WIDTH = 24 - LOW_WIDTH;    // bits of z above the rounded low part
  localparam logic signed [HIGH_WIDTH-1:0] HIGH_MAX = HIGH_WIDTH'(2 ** TOP_WIDTH / 2 - 1);
  localparam logic signed [HIGH_WIDTH-1:0] HIGH_MIN = -HIGH_WIDTH'(2 ** TOP_WIDTH / 2);
  localparam logic signed [15:0] Z_MAX = 16'sh7fff;
  localparam logic signed [15:0] Z_MIN = 16'sh8000;

  // COEFFICIENT BANKS

  logic signed [13:0] active_coef_i [COEFS];
  logic signed [13:0] active_coef_q [COEFS];
  logic signed [13:0] shadow_coef_i [COEFS];
  logic signed [13:0] shadow_coef_q [COEFS];

  logic take_switch;

  assign take_switch = basis_valid & basis_switch;

  // Shadow writes
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < COEFS; k++) begin
        shadow_coef_i[k] <= '0;
        shadow_coef_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < COEFS; k++) begin
        if (shadow_write && shadow_index == 4'(k)) begin
          shadow_coef_i[k] <= shadow_i;
          shadow_coef_q[k] <= shadow_q;
        end
      end
    end
  end

  // The whole bank is copied in the cycle that loads the tagged sample, so its products use the new set.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < COEFS; k++) begin
        active_coef_i[k] <= '0;
        active_coef_q[k] <= '0;
      end
    end else if (take_switch) begin
      for (int k = 0; k < COEFS; k++) begin
        active_coef_i[k] <= shadow_coef_i[k];
        active_coef_q[k] <= shadow_coef_q[k];
      end
    end
  end

  // Switch done
  always_ff @(posedge clk) begin
    if (rst) begin
      switch_done <= 1'b0;
    end else begin
      switch_done <= take_switch;
    end
  end

  // Active readback
  always_ff @(posedge clk) begin
    if (read_request) begin
      active_i <= '0;
      active_q <= '0;
      for (int k = 0; k < COEFS; k++) begin
        if (active_index == 4'(k)) begin
          active_i <= active_coef_i[k];
          active_q <= active_coef_q[k];
        end
      end
    end
  end

  // BASIS HISTORY

  // Every multiplier takes its operands straight from registers, with no select in front. In the cycle after a
  // load, history_a holds bI and history_b holds -bQ, so both products of the real part are added. They swap for
  // the second cycle to bQ and bI, and stay swapped until the next load, which therefore shifts each tap from the
  // other register of the tap before it. The sign of bQ changes on every move into or out of history_b, which has a
  // thirteenth bit for -(-2048).
  logic signed [11:0] basis_in_i [ORDERS];
  logic signed [11:0] basis_in_q [ORDERS];
  logic signed [11:0] history_a [ORDERS][MODEL_TAPS];
  logic signed [12:0] history_b [ORDERS][MODEL_TAPS];
  logic [5:0] stage_valid;                      // history, products, reduction, low sum, real part out, output
  logic [4:0] stage_fill;

  assign basis_in_i[0] = basis1_i;
  assign basis_in_q[0] = basis1_q;
  assign basis_in_i[1] = basis3_i;
  assign basis_in_q[1] = basis3_q;
  assign basis_in_i[2] = basis5_i;
  assign basis_in_q[2] = basis5_q;

  always_ff @(posedge clk) begin
    if (basis_valid) begin
      for (int o = 0; o < ORDERS; o++) begin
        history_a[o][0] <= basis_in_i[o];
        history_b[o][0] <= -13'(basis_in_q[o]);
        for (int m = 1; m < MODEL_TAPS; m++) begin
          history_a[o][m] <= 12'(history_b[o][m - 1]);
          history_b[o][m] <= -13'(history_a[o][m - 1]);
        end
      end
    end else if (stage_valid[0]) begin
      for (int o = 0; o < ORDERS; o++) begin
        for (int m = 0; m < MODEL_TAPS; m++) begin
          history_a[o][m] <= 12'(-history_b[o][m]);
          history_b[o][m] <= 13'(history_a[o][m]);
        end
      end
    end
  end

  // Stage flags
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:0], basis_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_fill <= {stage_fill[3:0], basis_fill};
  end

  // PRODUCTS

  // Each product is left in carry-save form, so a stage holds one partial-product tree and no adder. The first
  // cycle gives cI bI and -cQ bQ, the second cI bQ and cQ bI. The words are as wide as the tap sum, which they
  // give modulo 2^SUM_WIDTH once added.
  logic [SUM_WIDTH-1:0] product_sum_a [ORDERS][MODEL_TAPS];
  logic [SUM_WIDTH-1:0] product_carry_a [ORDERS][MODEL_TAPS];
  logic [SUM_WIDTH-1:0] product_sum_b [ORDERS][MODEL_TAPS];
  logic [SUM_WIDTH-1:0] product_carry_b [ORDERS][MODEL_TAPS];

  for (genvar o = 0; o < ORDERS; o++) begin : g_order
    for (genvar m = 0; m < MODEL_TAPS; m++) begin : g_tap
      logic [SUM_WIDTH-1:0] sum_a;
      logic [SUM_WIDTH-1:0] carry_a;
      logic [SUM_WIDTH-1:0] sum_b;
      logic [SUM_WIDTH-1:0] carry_b;

      rgc_booth_multiplier #(
        .A_WIDTH (14),
        .B_WIDTH (12),
        .WIDTH   (SUM_WIDTH)
      ) u_product_a (
        .a     (active_coef_i[MODEL_TAPS * o + m]),
        .b     (history_a[o][m]),
        .sum   (sum_a),
        .carry (carry_a)
      );

      rgc_booth_multiplier #(
        .A_WIDTH (14),
        .B_WIDTH (13),
        .WIDTH   (SUM_WIDTH)
      ) u_product_b (
        .a     (active_coef_q[MODEL_TAPS * o + m]),
        .b     (history_b[o][m]),
        .sum   (sum_b),
        .carry (carry_b)
      );

      always_ff @(posedge clk) begin
        product_sum_a[o][m] <= sum_a;
        product_carry_a[o][m] <= carry_a;
        product_sum_b[o][m] <= sum_b;
        product_carry_b[o][m] <= carry_b;
      end
    end
  end

  // TAP REDUCTION

  // The four words of each tap become a pair in carry-save form, and the pairs of an order and the rounding
  // constant 127 are reduced to a sum word and a carry word by rows of full adders, three words into two.
  function automatic int words_after(input int words);
    return 2 * (words / 3) + words % 3;
  endfunction

  function automatic int words_at(input int level);
    int words;
    words = 2 * MODEL_TAPS + 1;
    for (int l = 0; l < level; l++) begin
      words = words_after(words);
    end
    return words;
  endfunction

  function automatic int level_count();
    int words;
    int levels;
    words = 2 * MODEL_TAPS + 1;
    levels = 0;
    while (words > 2) begin
      words = words_after(words);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [SUM_WIDTH-1:0] reduced_sum [ORDERS];
  logic [SUM_WIDTH-1:0] reduced_carry [ORDERS];

  for (genvar o = 0; o < ORDERS; o++) begin : g_reduce
    for (genvar l = 0; l <= LEVELS; l++) begin : g_level
      localparam int COUNT = words_at(l);
      logic [SUM_WIDTH-1:0] word [COUNT];

      if (l == 0) begin : g_pairs
        for (genvar m = 0; m < MODEL_TAPS; m++) begin : g_tap
          rgc_carry_save_compressor #(
            .WIDTH (SUM_WIDTH)
          ) u_pair (
            .a     (product_sum_a[o][m]),
            .b     (product_carry_a[o][m]),
            .c     (product_sum_b[o][m]),
            .d     (product_carry_b[o][m]),
            .sum   (word[2 * m]),
            .carry (word[2 * m + 1])
          );
        end
        assign word[2 * MODEL_TAPS] = SUM_WIDTH'(127);
      end else begin : g_rows
        localparam int GROUPS = words_at(l - 1) / 3;
        localparam int PASSED = words_at(l - 1) % 3;
        for (genvar g = 0; g < GROUPS; g++) begin : g_group
          assign word[2*g] = g_level[l-1].word[3*g] ^ g_level[l-1].word[3*g+1] ^ g_level[l-1].word[3*g+2];
          assign word[2*g+1] = ((g_level[l-1].word[3*g] & g_level[l-1].word[3*g+1])
                             | (g_level[l-1].word[3*g] & g_level[l-1].word[3*g+2])
                             | (g_level[l-1].word[3*g+1] & g_level[l-1].word[3*g+2])) << 1;
        end
        for (genvar r = 0; r < PASSED; r++) begin : g_pass
          assign word[2*GROUPS+r] = g_level[l-1].word[3*GROUPS+r];
        end
      end
    end

    always_ff @(posedge clk) begin
      reduced_sum[o] <= g_level[LEVELS].word[0];
      reduced_carry[o] <= g_level[LEVELS].word[1];
    end
  end

  // LOW SUM

  // Only the low part of the two words is added in this stage. The high part stays in two words until the rounding,
  // which also gets two flags of the low part here, so it has no wide AND behind the sign of the sum.
  logic [LOW_WIDTH:0]    low_total [ORDERS];
  logic [LOW_WIDTH-9:0]  sum_low [ORDERS];       // the low bits that are kept by the rounding
  logic                  sum_low_carry [ORDERS];
  logic                  dropped_ones [ORDERS];  // the eight bits below them are all ones
  logic                  kept_ones [ORDERS];     // and they are all ones too
  logic [HIGH_WIDTH-1:0] sum_high_a [ORDERS];
  logic [HIGH_WIDTH-1:0] sum_high_b [ORDERS];

  always_comb begin
    for (int o = 0; o < ORDERS; o++) begin
      low_total[o] = (LOW_WIDTH + 1)'(reduced_sum[o][LOW_WIDTH-1:0])
                   + (LOW_WIDTH + 1)'(reduced_carry[o][LOW_WIDTH-1:0]);
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < ORDERS; o++) begin
      sum_low[o] <= low_total[o][LOW_WIDTH-1:8];
      sum_low_carry[o] <= low_total[o][LOW_WIDTH];
      dropped_ones[o] <= &low_total[o][7:0];
      kept_ones[o] <= &low_total[o][LOW_WIDTH-1:8];
      sum_high_a[o] <= reduced_sum[o][SUM_WIDTH-1:LOW_WIDTH];
      sum_high_b[o] <= reduced_carry[o][SUM_WIDTH-1:LOW_WIDTH];
    end
  end

  // ROUND AND SATURATE

  // The reduction has added 127, and rnd(v, 8) adds one more for v >= 0. The low part is incremented ahead of the
  // sign, which only picks the result. The saturation bounds are checked on the high part alone, with the carry out
  // of the low part counted in, so no carry chain follows the high sum.
  logic signed [HIGH_WIDTH-1:0] sum_high [ORDERS];
  logic                         round_up [ORDERS];
  logic                         carry_up [ORDERS];
  logic [LOW_WIDTH-9:0]         low_incremented [ORDERS];
  logic [LOW_WIDTH-9:0]         low_rounded [ORDERS];
  logic signed [15:0]           saturated_sum [ORDERS];

  always_comb begin
    for (int o = 0; o < ORDERS; o++) begin
      sum_high[o] = sum_high_a[o] + sum_high_b[o] + HIGH_WIDTH'(sum_low_carry[o]);
      round_up[o] = !sum_high[o][HIGH_WIDTH-1] && dropped_ones[o];
      carry_up[o] = round_up[o] && kept_ones[o];
      low_incremented[o] = sum_low[o] + (LOW_WIDTH - 8)'(1);
      low_rounded[o] = round_up[o] ? low_incremented[o] : sum_low[o];
      if (sum_high[o] > HIGH_MAX || (sum_high[o] == HIGH_MAX && carry_up[o])) begin
        saturated_sum[o] = Z_MAX;
      end else if (sum_high[o] < HIGH_MIN) begin
        saturated_sum[o] = Z_MIN;
      end else begin
        saturated_sum[o] = {TOP_WIDTH'(sum_high[o]) + TOP_WIDTH'(carry_up[o]), low_rounded[o]};
      end
    end
  end

  // OUTPUT

  // A sample from the fill has only zero basis terms in its window, so its output is zero whatever the history
  // held before the fill.
  logic signed [15:0] z_out_i [ORDERS];
  logic signed [15:0] z_out_q [ORDERS];

  always_ff @(posedge clk) begin
    for (int o = 0; o < ORDERS; o++) begin
      if (stage_valid[3]) begin
        z_out_i[o] <= stage_fill[3] ? '0 : saturated_sum[o];
      end
      if (stage_valid[4]) begin
        z_out_q[o] <= stage_fill[4] ? '0 : saturated_sum[o];
      end
    end
  end

  assign z_valid = stage_valid[5];
  assign z1_i = z_out_i[0];
  assign z1_q = z_out_q[0];
  assign z3_i = z_out_i[1];
  assign z3_q = z_out_q[1];
  assign z5_i = z_out_i[2];
  assign z5_q = z_out_q[2];

endmodule
