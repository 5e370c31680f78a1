// Estimate, subtraction from the residual and sign-error LMS of the three complex gains.
module rgc_fast_loop (
  input  logic        clk,
  input  logic        rst,

  input  logic        res_valid,
  input  logic [15:0] res_i,
  input  logic [15:0] res_q,
  output logic        res_in_valid,
  output logic [15:0] res_in_i,
  output logic [15:0] res_in_q,
  output logic        up_valid,
  output logic [15:0] up_i,
  output logic [15:0] up_q,

  input  logic        z_valid,
  input  logic [15:0] z1_i,
  input  logic [15:0] z1_q,
  input  logic [15:0] z3_i,
  input  logic [15:0] z3_q,
  input  logic [15:0] z5_i,
  input  logic [15:0] z5_q,

  input  logic        model_enable,
  input  logic        fast_enable,
  input  logic [3:0]  fast_shift,
  input  logic        res_fill,
  input  logic        gain_write,
  input  logic [2:0]  gain_index,
  input  logic [17:0] gain_write_data,
  input  logic [2:0]  gain_read_index,
  output logic [17:0] gain_read_data
);

  localparam int ORDERS = 3;
  localparam int PRODUCT_WIDTH = 31;
  localparam int SUM_WIDTH = 32;
  localparam logic [PRODUCT_WIDTH-1:0] PRODUCT_TWO = 2;
  localparam logic signed [17:0] GAIN_ONE = 18'sh10000;
  localparam logic signed [17:0] GAIN_MAX = 18'sh1ffff;
  localparam logic signed [17:0] GAIN_MIN = 18'sh20000;
  localparam logic signed [13:0] ROUNDED_ONE = 14'sh1000;
  localparam logic signed [13:0] ROUNDED_MAX = 14'sh1fff;
  localparam logic signed [13:0] ROUNDED_MIN = 14'sh2000;
  localparam logic signed [15:0] SAMPLE_MAX = 16'sh7fff;
  localparam logic signed [15:0] SAMPLE_MIN = 16'sh8000;

  // RESIDUAL INPUT

  always_ff @(posedge clk) begin
    if (rst) begin
      res_in_valid <= 1'b0;
    end else begin
      res_in_valid <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    res_in_i <= res_i;
    res_in_q <= res_q;
  end

  // Z REGISTER

  logic signed [15:0] z_in_i [ORDERS];
  logic signed [15:0] z_in_q [ORDERS];
  logic signed [15:0] z_i [ORDERS];
  logic signed [15:0] z_q [ORDERS];

  assign z_in_i[0] = z1_i;
  assign z_in_q[0] = z1_q;
  assign z_in_i[1] = z3_i;
  assign z_in_q[1] = z3_q;
  assign z_in_i[2] = z5_i;
  assign z_in_q[2] = z5_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int o = 0; o < ORDERS; o++) begin
        z_i[o] <= '0;
        z_q[o] <= '0;
      end
    end else if (z_valid) begin
      for (int o = 0; o < ORDERS; o++) begin
        z_i[o] <= z_in_i[o];
        z_q[o] <= z_in_q[o];
      end
    end
  end

  // GAINS

  logic signed [17:0] gain_i [ORDERS];
  logic signed [17:0] gain_q [ORDERS];

  // PRODUCT STAGE 1

  // Each product Gq z is left in carry-save form, so this stage holds one 16x14 partial-product tree and no adder.
  // Its two words give the product modulo 2^31, which holds the sum or difference of two products.
  logic signed [13:0] rounded_gain_i [ORDERS];  // Gq = sat14(rnd(G, 4)), loaded with G
  logic signed [13:0] rounded_gain_q [ORDERS];
  logic [PRODUCT_WIDTH-1:0] sum_ii [ORDERS];    // Gq_I zI
  logic [PRODUCT_WIDTH-1:0] carry_ii [ORDERS];
  logic [PRODUCT_WIDTH-1:0] sum_qq [ORDERS];    // Gq_Q zQ
  logic [PRODUCT_WIDTH-1:0] carry_qq [ORDERS];
  logic [PRODUCT_WIDTH-1:0] sum_iq [ORDERS];    // Gq_I zQ
  logic [PRODUCT_WIDTH-1:0] carry_iq [ORDERS];
  logic [PRODUCT_WIDTH-1:0] sum_qi [ORDERS];    // Gq_Q zI
  logic [PRODUCT_WIDTH-1:0] carry_qi [ORDERS];

  for (genvar o = 0; o < ORDERS; o++) begin : g_order
    logic [PRODUCT_WIDTH-1:0] tree_sum [4];
    logic [PRODUCT_WIDTH-1:0] tree_carry [4];

    rgc_carry_save_multiplier #(
      .A_WIDTH (16),
      .B_WIDTH (14),
      .WIDTH   (PRODUCT_WIDTH)
    ) u_product_ii (
      .a     (z_i[o]),
      .b     (rounded_gain_i[o]),
      .sum   (tree_sum[0]),
      .carry (tree_carry[0])
    );

    rgc_carry_save_multiplier #(
      .A_WIDTH (16),
      .B_WIDTH (14),
      .WIDTH   (PRODUCT_WIDTH)
    ) u_product_qq (
      .a     (z_q[o]),
      .b     (rounded_gain_q[o]),
      .sum   (tree_sum[1]),
      .carry (tree_carry[1])
    );

    rgc_carry_save_multiplier #(
      .A_WIDTH (16),
      .B_WIDTH (14),
      .WIDTH   (PRODUCT_WIDTH)
    ) u_product_iq (
      .a     (z_q[o]),
      .b     (rounded_gain_i[o]),
      .sum   (tree_sum[2]),
      .carry (tree_carry[2])
    );

    rgc_carry_save_multiplier #(
      .A_WIDTH (16),
      .B_WIDTH (14),
      .WIDTH   (PRODUCT_WIDTH)
    ) u_product_qi (
      .a     (z_i[o]),
      .b     (rounded_gain_q[o]),
      .sum   (tree_sum[3]),
      .carry (tree_carry[3])
    );

    always_ff @(posedge clk) begin
      sum_ii[o] <= tree_sum[0];
      carry_ii[o] <= tree_carry[0];
      sum_qq[o] <= tree_sum[1];
      carry_qq[o] <= tree_carry[1];
      sum_iq[o] <= tree_sum[2];
      carry_iq[o] <= tree_carry[2];
      sum_qi[o] <= tree_sum[3];
      carry_qi[o] <= tree_carry[3];
    end
  end

  // PRODUCT STAGE 2

  logic signed [PRODUCT_WIDTH-1:0] product_real [ORDERS];
  logic signed [PRODUCT_WIDTH-1:0] product_imag [ORDERS];

  always_ff @(posedge clk) begin
    for (int o = 0; o < ORDERS; o++) begin
      product_real[o] <= signed'(sum_ii[o] + carry_ii[o] + ~sum_qq[o] + ~carry_qq[o] + PRODUCT_TWO);
      product_imag[o] <= signed'(sum_iq[o] + carry_iq[o] + sum_qi[o] + carry_qi[o]);
    end
  end

  // ORDER SUM

  logic signed [SUM_WIDTH-1:0] order_sum_i;
  logic signed [SUM_WIDTH-1:0] order_sum_q;

  always_ff @(posedge clk) begin
    order_sum_i <= SUM_WIDTH'(product_real[0]) + SUM_WIDTH'(product_real[1]) + SUM_WIDTH'(product_real[2]);
    order_sum_q <= SUM_WIDTH'(product_imag[0]) + SUM_WIDTH'(product_imag[1]) + SUM_WIDTH'(product_imag[2]);
  end

  // ESTIMATE REGISTER

  // The product pipeline holds values from before the reset for three cycles after it, so the estimate is held
  // at zero until the zeroed z register has passed through.
  logic [2:0]         estimate_flush;
  logic signed [SUM_WIDTH-1:0] biased_sum_i;
  logic signed [SUM_WIDTH-1:0] biased_sum_q;
  logic signed [19:0] rounded_i;
  logic signed [19:0] rounded_q;
  logic signed [17:0] estimate_next_i;
  logic signed [17:0] estimate_next_q;
  logic signed [17:0] estimate_i;
  logic signed [17:0] estimate_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      estimate_flush <= '1;
    end else begin
      estimate_flush <= {estimate_flush[1:0], 1'b0};
    end
  end

  always_comb begin
    biased_sum_i = order_sum_i + (order_sum_i[SUM_WIDTH-1] ? SUM_WIDTH'(2047) : SUM_WIDTH'(2048));
    biased_sum_q = order_sum_q + (order_sum_q[SUM_WIDTH-1] ? SUM_WIDTH'(2047) : SUM_WIDTH'(2048));
    rounded_i = 20'(biased_sum_i >>> 12);
    rounded_q = 20'(biased_sum_q >>> 12);

    if (!rounded_i[19] && |rounded_i[18:17]) begin
      estimate_next_i = GAIN_MAX;
    end else if (rounded_i[19] && !(&rounded_i[18:17])) begin
      estimate_next_i = GAIN_MIN;
    end else begin
      estimate_next_i = 18'(rounded_i);
    end

    if (!rounded_q[19] && |rounded_q[18:17]) begin
      estimate_next_q = GAIN_MAX;
    end else if (rounded_q[19] && !(&rounded_q[18:17])) begin
      estimate_next_q = GAIN_MIN;
    end else begin
      estimate_next_q = 18'(rounded_q);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || estimate_flush[2] || !model_enable) begin
      estimate_i <= '0;
      estimate_q <= '0;
    end else begin
      estimate_i <= estimate_next_i;
      estimate_q <= estimate_next_q;
    end
  end

  // ERROR AND OUTPUT REGISTER

  logic signed [18:0] difference_i;
  logic signed [18:0] difference_q;
  logic signed [15:0] error_i;
  logic signed [15:0] error_q;

  always_comb begin
    difference_i = 19'(signed'(res_in_i)) - 19'(estimate_i);
    difference_q = 19'(signed'(res_in_q)) - 19'(estimate_q);

    if (!difference_i[18] && |difference_i[17:15]) begin
      error_i = SAMPLE_MAX;
    end else if (difference_i[18] && !(&difference_i[17:15])) begin
      error_i = SAMPLE_MIN;
    end else begin
      error_i = 16'(difference_i);
    end

    if (!difference_q[18] && |difference_q[17:15]) begin
      error_q = SAMPLE_MAX;
    end else if (difference_q[18] && !(&difference_q[17:15])) begin
      error_q = SAMPLE_MIN;
    end else begin
      error_q = 16'(difference_q);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      up_valid <= 1'b0;
      up_i <= '0;
      up_q <= '0;
    end else begin
      up_valid <= res_in_valid;
      if (res_in_valid) begin
        up_i <= error_i;
        up_q <= error_q;
      end
    end
  end

  // UPDATE STEPS

  // The update in cycle t + 2 uses the z that made the estimate of cycle t + 1, five cycles behind the z
  // register. Since rnd is odd, rounding zI + zQ and zI - zQ on the way leaves only a choice of value and sign.
  logic signed [15:0] z_delay_i [2][ORDERS];
  logic signed [15:0] z_delay_q [2][ORDERS];
  logic signed [16:0] z_sum [ORDERS];
  logic signed [16:0] z_difference [ORDERS];
  logic signed [17:0] half_step;
  logic signed [17:0] bias_sum [ORDERS];
  logic signed [17:0] bias_difference [ORDERS];
  logic signed [16:0] step_sum [ORDERS];
  logic signed [16:0] step_difference [ORDERS];

  // Z delay, sum and difference
  always_ff @(posedge clk) begin
    for (int o = 0; o < ORDERS; o++) begin
      z_delay_i[0][o] <= z_i[o];
      z_delay_q[0][o] <= z_q[o];
      z_delay_i[1][o] <= z_delay_i[0][o];
      z_delay_q[1][o] <= z_delay_q[0][o];
      z_sum[o] <= 17'(z_delay_i[1][o]) + 17'(z_delay_q[1][o]);
      z_difference[o] <= 17'(z_delay_i[1][o]) - 17'(z_delay_q[1][o]);
    end
  end

  // Rounding by FAST_SHIFT
  always_comb begin
    half_step = 18'sd1 <<< (fast_shift - 4'd1);
    for (int o = 0; o < ORDERS; o++) begin
      if (fast_shift == 4'd0) begin
        bias_sum[o] = '0;
        bias_difference[o] = '0;
      end else begin
        bias_sum[o] = z_sum[o][16] ? half_step - 18'sd1 : half_step;
        bias_difference[o] = z_difference[o][16] ? half_step - 18'sd1 : half_step;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < ORDERS; o++) begin
      step_sum[o] <= 17'((18'(z_sum[o]) + bias_sum[o]) >>> fast_shift);
      step_difference[o] <= 17'((18'(z_difference[o]) + bias_difference[o]) >>> fast_shift);
    end
  end

  // Step choice in cycle t + 1, from the sign of r - E. A step to subtract is stored inverted, and the carry in
  // of the update completes the negation.
  logic error_negative_i;
  logic error_negative_q;
  logic same_sign;
  logic signed [16:0] chosen_i [ORDERS];
  logic signed [16:0] chosen_q [ORDERS];
  logic signed [16:0] step_i [ORDERS];
  logic signed [16:0] step_q [ORDERS];
  logic               negate_i;
  logic               negate_q;

  assign error_negative_i = difference_i[18];
  assign error_negative_q = difference_q[18];
  assign same_sign = error_negative_i == error_negative_q;

  always_comb begin
    for (int o = 0; o < ORDERS; o++) begin
      chosen_i[o] = same_sign ? step_sum[o] : step_difference[o];
      chosen_q[o] = same_sign ? step_difference[o] : step_sum[o];
    end
  end

  always_ff @(posedge clk) begin
    negate_i <= error_negative_i;
    negate_q <= same_sign ? error_negative_i : error_negative_q;
    for (int o = 0; o < ORDERS; o++) begin
      step_i[o] <= error_negative_i ? ~chosen_i[o] : chosen_i[o];
      step_q[o] <= (same_sign ? error_negative_i : error_negative_q) ? ~chosen_q[o] : chosen_q[o];
    end
  end

  // GAIN UPDATE

  // Gq is formed beside G in the same cycle, from two more sums that carry the rounding bias for either sign, so
  // the product stage needs no adder in front of its multipliers.
  logic               update_enable;
  logic signed [18:0] updated_i [ORDERS];
  logic signed [18:0] updated_q [ORDERS];
  logic signed [18:0] biased_up_i [ORDERS];
  logic signed [18:0] biased_up_q [ORDERS];
  logic signed [18:0] biased_down_i [ORDERS];
  logic signed [18:0] biased_down_q [ORDERS];
  logic signed [17:0] saturated_i [ORDERS];
  logic signed [17:0] saturated_q [ORDERS];
  logic signed [13:0] rounded_update_i [ORDERS];
  logic signed [13:0] rounded_update_q [ORDERS];
  logic signed [17:0] biased_write_up;
  logic signed [17:0] biased_write_down;
  logic signed [13:0] rounded_write;
  logic signed [17:0] gain_next_i [ORDERS];
  logic signed [17:0] gain_next_q [ORDERS];
  logic signed [13:0] rounded_next_i [ORDERS];
  logic signed [13:0] rounded_next_q [ORDERS];

  assign update_enable = up_valid & fast_enable & model_enable & ~res_fill;

  always_comb begin
    for (int o = 0; o < ORDERS; o++) begin
      updated_i[o] = 19'(gain_i[o]) + 19'(step_i[o]) + (negate_i ? 19'sd1 : 19'sd0);
      updated_q[o] = 19'(gain_q[o]) + 19'(step_q[o]) + (negate_q ? 19'sd1 : 19'sd0);
      biased_up_i[o] = 19'(gain_i[o]) + 19'(step_i[o]) + (negate_i ? 19'sd9 : 19'sd8);
      biased_up_q[o] = 19'(gain_q[o]) + 19'(step_q[o]) + (negate_q ? 19'sd9 : 19'sd8);
      biased_down_i[o] = 19'(gain_i[o]) + 19'(step_i[o]) + (negate_i ? 19'sd8 : 19'sd7);
      biased_down_q[o] = 19'(gain_q[o]) + 19'(step_q[o]) + (negate_q ? 19'sd8 : 19'sd7);

      if (updated_i[o][18] != updated_i[o][17]) begin
        saturated_i[o] = updated_i[o][18] ? GAIN_MIN : GAIN_MAX;
      end else begin
        saturated_i[o] = 18'(updated_i[o]);
      end
      if (updated_q[o][18] != updated_q[o][17]) begin
        saturated_q[o] = updated_q[o][18] ? GAIN_MIN : GAIN_MAX;
      end else begin
        saturated_q[o] = 18'(updated_q[o]);
      end

      // A positive sum that reaches bit 17 after its bias rounds to 8192 or more, and saturates.
      if (updated_i[o][18]) begin
        rounded_update_i[o] = updated_i[o][17] ? 14'(biased_down_i[o] >>> 4) : ROUNDED_MIN;
      end else begin
        rounded_update_i[o] = biased_up_i[o][17] ? ROUNDED_MAX : 14'(biased_up_i[o] >>> 4);
      end
      if (updated_q[o][18]) begin
        rounded_update_q[o] = updated_q[o][17] ? 14'(biased_down_q[o] >>> 4) : ROUNDED_MIN;
      end else begin
        rounded_update_q[o] = biased_up_q[o][17] ? ROUNDED_MAX : 14'(biased_up_q[o] >>> 4);
      end
    end
  end

  // Gq of a written gain
  always_comb begin
    biased_write_up = 18'(signed'(gain_write_data)) + 18'sd8;
    biased_write_down = 18'(signed'(gain_write_data)) + 18'sd7;
    if (gain_write_data[17]) begin
      rounded_write = 14'(biased_write_down >>> 4);
    end else begin
      rounded_write = biased_write_up[17] ? ROUNDED_MAX : 14'(biased_write_up >>> 4);
    end
  end

  // A ring write to a gain wins over an update of the same gain in that cycle.
  always_comb begin
    for (int o = 0; o < ORDERS; o++) begin
      gain_next_i[o] = gain_i[o];
      gain_next_q[o] = gain_q[o];
      rounded_next_i[o] = rounded_gain_i[o];
      rounded_next_q[o] = rounded_gain_q[o];
      if (gain_write && gain_index == 3'(2 * o)) begin
        gain_next_i[o] = gain_write_data;
        rounded_next_i[o] = rounded_write;
      end else if (update_enable) begin
        gain_next_i[o] = saturated_i[o];
        rounded_next_i[o] = rounded_update_i[o];
      end
      if (gain_write && gain_index == 3'(2 * o + 1)) begin
        gain_next_q[o] = gain_write_data;
        rounded_next_q[o] = rounded_write;
      end else if (update_enable) begin
        gain_next_q[o] = saturated_q[o];
        rounded_next_q[o] = rounded_update_q[o];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int o = 0; o < ORDERS; o++) begin
        gain_i[o] <= GAIN_ONE;
        gain_q[o] <= '0;
        rounded_gain_i[o] <= ROUNDED_ONE;
        rounded_gain_q[o] <= '0;
      end
    end else begin
      for (int o = 0; o < ORDERS; o++) begin
        gain_i[o] <= gain_next_i[o];
        gain_q[o] <= gain_next_q[o];
        rounded_gain_i[o] <= rounded_next_i[o];
        rounded_gain_q[o] <= rounded_next_q[o];
      end
    end
  end

  // Gain readback
  always_ff @(posedge clk) begin
    gain_read_data <= '0;
    for (int o = 0; o < ORDERS; o++) begin
      if (gain_read_index == 3'(2 * o)) begin
        gain_read_data <= gain_i[o];
      end
      if (gain_read_index == 3'(2 * o + 1)) begin
        gain_read_data <= gain_q[o];
      end
    end
  end

endmodule
