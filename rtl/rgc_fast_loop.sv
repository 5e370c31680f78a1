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
  input  logic        read_request,
  input  logic [2:0]  gain_read_index,
  output logic [17:0] gain_read_data
);

  localparam int ORDERS = 3;
  localparam int SUM_WIDTH = 32;
  localparam int LOW_WIDTH = 24;                // added in the order sum stage
  localparam int HIGH_WIDTH = SUM_WIDTH - LOW_WIDTH;
  localparam int TOP_WIDTH = 30 - LOW_WIDTH;    // bits of the estimate above the rounded low part
  localparam logic signed [HIGH_WIDTH-1:0] HIGH_MAX = HIGH_WIDTH'(2 ** TOP_WIDTH / 2 - 1);
  localparam logic signed [HIGH_WIDTH-1:0] HIGH_MIN = -HIGH_WIDTH'(2 ** TOP_WIDTH / 2);
  localparam logic signed [HIGH_WIDTH-1:0] ABOVE_RESIDUAL = HIGH_WIDTH'(2 ** (27 - LOW_WIDTH));  // 2^15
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

  // The valid port drives the enable of the sample registers, so the input budget also covers a clock gate's enable.
  always_ff @(posedge clk) begin
    if (res_valid) begin
      res_in_i <= res_i;
      res_in_q <= res_q;
    end
  end

  // Z REGISTER

  logic signed [15:0] z_in_i [ORDERS];
  logic signed [15:0] z_in_q [ORDERS];
  logic signed [15:0] z_i [ORDERS];
  logic signed [15:0] z_q [ORDERS];
  logic signed [16:0] z_plus [ORDERS];          // zI + zQ
  logic signed [16:0] z_minus [ORDERS];         // zQ - zI

  assign z_in_i[0] = z1_i;
  assign z_in_q[0] = z1_q;
  assign z_in_i[1] = z3_i;
  assign z_in_q[1] = z3_q;
  assign z_in_i[2] = z5_i;
  assign z_in_q[2] = z5_q;

  // zI + zQ and zQ - zI for the three-multiplier products are formed on the way in from the model's output
  // registers.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int o = 0; o < ORDERS; o++) begin
        z_i[o] <= '0;
        z_q[o] <= '0;
        z_plus[o] <= '0;
        z_minus[o] <= '0;
      end
    end else if (z_valid) begin
      for (int o = 0; o < ORDERS; o++) begin
        z_i[o] <= z_in_i[o];
        z_q[o] <= z_in_q[o];
        z_plus[o] <= 17'(z_in_i[o]) + 17'(z_in_q[o]);
        z_minus[o] <= 17'(z_in_q[o]) - 17'(z_in_i[o]);
      end
    end
  end

  // GAINS

  logic signed [17:0] gain_i [ORDERS];
  logic signed [17:0] gain_q [ORDERS];

  // PRODUCT STAGE 1

  // Each complex product takes three multipliers: real = zI (Gq_I + Gq_Q) - Gq_Q (zI + zQ) and
  // imag = zI (Gq_I + Gq_Q) + Gq_I (zQ - zI). Every product is left in carry-save form, so this stage holds
  // one partial-product tree and no carry-propagate adder behind it. The words are as wide as the order sum,
  // which they give modulo 2^32 once added.
  logic signed [13:0] rounded_gain_i [ORDERS];  // Gq = sat14(rnd(G, 4)), loaded with G
  logic signed [13:0] rounded_gain_q [ORDERS];
  logic [SUM_WIDTH-1:0] sum_shared [ORDERS];    // zI (Gq_I + Gq_Q)
  logic [SUM_WIDTH-1:0] carry_shared [ORDERS];
  logic [SUM_WIDTH-1:0] sum_real [ORDERS];      // Gq_Q (zI + zQ)
  logic [SUM_WIDTH-1:0] carry_real [ORDERS];
  logic [SUM_WIDTH-1:0] sum_imag [ORDERS];      // Gq_I (zQ - zI)
  logic [SUM_WIDTH-1:0] carry_imag [ORDERS];

  for (genvar o = 0; o < ORDERS; o++) begin : g_order
    logic signed [14:0]   gain_sum;             // Gq_I + Gq_Q
    logic [SUM_WIDTH-1:0] tree_sum [3];
    logic [SUM_WIDTH-1:0] tree_carry [3];

    // The gain sum is the multiplicand, so its adder runs beside the recoding of zI.
    assign gain_sum = 15'(rounded_gain_i[o]) + 15'(rounded_gain_q[o]);

    rgc_booth_multiplier #(
      .A_WIDTH (15),
      .B_WIDTH (16),
      .WIDTH   (SUM_WIDTH)
    ) u_product_shared (
      .a     (gain_sum),
      .b     (z_i[o]),
      .sum   (tree_sum[0]),
      .carry (tree_carry[0])
    );

    rgc_booth_multiplier #(
      .A_WIDTH (17),
      .B_WIDTH (14),
      .WIDTH   (SUM_WIDTH)
    ) u_product_real (
      .a     (z_plus[o]),
      .b     (rounded_gain_q[o]),
      .sum   (tree_sum[1]),
      .carry (tree_carry[1])
    );

    rgc_booth_multiplier #(
      .A_WIDTH (17),
      .B_WIDTH (14),
      .WIDTH   (SUM_WIDTH)
    ) u_product_imag (
      .a     (z_minus[o]),
      .b     (rounded_gain_i[o]),
      .sum   (tree_sum[2]),
      .carry (tree_carry[2])
    );

    always_ff @(posedge clk) begin
      sum_shared[o] <= tree_sum[0];
      carry_shared[o] <= tree_carry[0];
      sum_real[o] <= tree_sum[1];
      carry_real[o] <= tree_carry[1];
      sum_imag[o] <= tree_sum[2];
      carry_imag[o] <= tree_carry[2];
    end
  end

  // PRODUCT STAGE 2

  // The complex products of the three orders are summed in carry-save form, a sum word and a carry word for each
  // part, by three rows of four-to-two compressors.
  logic [SUM_WIDTH-1:0] real_sum [ORDERS];
  logic [SUM_WIDTH-1:0] real_carry [ORDERS];
  logic [SUM_WIDTH-1:0] imag_sum [ORDERS];
  logic [SUM_WIDTH-1:0] imag_carry [ORDERS];
  logic [SUM_WIDTH-1:0] real_partial_sum;
  logic [SUM_WIDTH-1:0] real_partial_carry;
  logic [SUM_WIDTH-1:0] imag_partial_sum;
  logic [SUM_WIDTH-1:0] imag_partial_carry;
  logic [SUM_WIDTH-1:0] real_total_sum;
  logic [SUM_WIDTH-1:0] real_total_carry;
  logic [SUM_WIDTH-1:0] imag_total_sum;
  logic [SUM_WIDTH-1:0] imag_total_carry;
  logic [SUM_WIDTH-1:0] order_sum_i;
  logic [SUM_WIDTH-1:0] order_carry_i;
  logic [SUM_WIDTH-1:0] order_sum_q;
  logic [SUM_WIDTH-1:0] order_carry_q;

  for (genvar o = 0; o < ORDERS; o++) begin : g_complex
    rgc_carry_save_compressor #(
      .WIDTH    (SUM_WIDTH),
      .SUBTRACT (1'b1)
    ) u_real (
      .a     (sum_shared[o]),
      .b     (carry_shared[o]),
      .c     (sum_real[o]),
      .d     (carry_real[o]),
      .sum   (real_sum[o]),
      .carry (real_carry[o])
    );

    rgc_carry_save_compressor #(
      .WIDTH (SUM_WIDTH)
    ) u_imag (
      .a     (sum_shared[o]),
      .b     (carry_shared[o]),
      .c     (sum_imag[o]),
      .d     (carry_imag[o]),
      .sum   (imag_sum[o]),
      .carry (imag_carry[o])
    );
  end

  rgc_carry_save_compressor #(
    .WIDTH (SUM_WIDTH)
  ) u_real_partial (
    .a     (real_sum[0]),
    .b     (real_carry[0]),
    .c     (real_sum[1]),
    .d     (real_carry[1]),
    .sum   (real_partial_sum),
    .carry (real_partial_carry)
  );

  rgc_carry_save_compressor #(
    .WIDTH (SUM_WIDTH)
  ) u_imag_partial (
    .a     (imag_sum[0]),
    .b     (imag_carry[0]),
    .c     (imag_sum[1]),
    .d     (imag_carry[1]),
    .sum   (imag_partial_sum),
    .carry (imag_partial_carry)
  );

  rgc_carry_save_compressor #(
    .WIDTH (SUM_WIDTH)
  ) u_real_total (
    .a     (real_partial_sum),
    .b     (real_partial_carry),
    .c     (real_sum[2]),
    .d     (real_carry[2]),
    .sum   (real_total_sum),
    .carry (real_total_carry)
  );

  rgc_carry_save_compressor #(
    .WIDTH (SUM_WIDTH)
  ) u_imag_total (
    .a     (imag_partial_sum),
    .b     (imag_partial_carry),
    .c     (imag_sum[2]),
    .d     (imag_carry[2]),
    .sum   (imag_total_sum),
    .carry (imag_total_carry)
  );

  always_ff @(posedge clk) begin
    order_sum_i <= real_total_sum;
    order_carry_i <= real_total_carry;
    order_sum_q <= imag_total_sum;
    order_carry_q <= imag_total_carry;
  end

  // ORDER SUM

  // Only the low part of the two words is added in this stage, with the rounding constant 2047. The high part stays
  // in two words until the estimate register. The kept low bits are also incremented here, so that the rounding
  // only picks between two registers.
  logic [LOW_WIDTH:0]    low_total_i;
  logic [LOW_WIDTH:0]    low_total_q;
  logic [LOW_WIDTH-13:0] sum_low_i;             // the low bits that are kept by the rounding
  logic [LOW_WIDTH-13:0] sum_low_q;
  logic                  sum_low_carry_i;
  logic                  sum_low_carry_q;
  logic                  dropped_ones_i;        // the twelve bits below the rounded result are all ones
  logic                  dropped_ones_q;
  logic [LOW_WIDTH-12:0] kept_incremented_i;    // the kept bits plus one, with the carry out
  logic [LOW_WIDTH-12:0] kept_incremented_q;
  logic [HIGH_WIDTH-1:0] sum_high_a_i;
  logic [HIGH_WIDTH-1:0] sum_high_b_i;
  logic [HIGH_WIDTH-1:0] sum_high_a_q;
  logic [HIGH_WIDTH-1:0] sum_high_b_q;

  always_comb begin
    low_total_i = (LOW_WIDTH + 1)'(order_sum_i[LOW_WIDTH-1:0]) + (LOW_WIDTH + 1)'(order_carry_i[LOW_WIDTH-1:0])
                + (LOW_WIDTH + 1)'(2047);
    low_total_q = (LOW_WIDTH + 1)'(order_sum_q[LOW_WIDTH-1:0]) + (LOW_WIDTH + 1)'(order_carry_q[LOW_WIDTH-1:0])
                + (LOW_WIDTH + 1)'(2047);
  end

  always_ff @(posedge clk) begin
    sum_low_i <= low_total_i[LOW_WIDTH-1:12];
    sum_low_q <= low_total_q[LOW_WIDTH-1:12];
    sum_low_carry_i <= low_total_i[LOW_WIDTH];
    sum_low_carry_q <= low_total_q[LOW_WIDTH];
    dropped_ones_i <= &low_total_i[11:0];
    dropped_ones_q <= &low_total_q[11:0];
    kept_incremented_i <= (LOW_WIDTH - 11)'(low_total_i[LOW_WIDTH-1:12]) + (LOW_WIDTH - 11)'(1);
    kept_incremented_q <= (LOW_WIDTH - 11)'(low_total_q[LOW_WIDTH-1:12]) + (LOW_WIDTH - 11)'(1);
    sum_high_a_i <= order_sum_i[SUM_WIDTH-1:LOW_WIDTH];
    sum_high_b_i <= order_carry_i[SUM_WIDTH-1:LOW_WIDTH];
    sum_high_a_q <= order_sum_q[SUM_WIDTH-1:LOW_WIDTH];
    sum_high_b_q <= order_carry_q[SUM_WIDTH-1:LOW_WIDTH];
  end

  // ESTIMATE REGISTER

  // rnd(v, 12) adds 2047 and one more for v >= 0, which carries into the high part only when the low part is all
  // ones. The high part plus one has its own adder behind a row of full adders, so the sign of the sum only picks
  // between two sums and no carry chain follows another.
  // The product pipeline holds values from before the reset for three cycles after it, so the estimate is held at
  // zero until the zeroed z register has passed through.
  logic [2:0]                   estimate_flush;
  logic signed [HIGH_WIDTH-1:0] sum_high_i;
  logic signed [HIGH_WIDTH-1:0] sum_high_q;
  logic [HIGH_WIDTH-1:0]        plus_word_i;
  logic [HIGH_WIDTH-1:0]        plus_word_q;
  logic signed [HIGH_WIDTH-1:0] sum_high_plus_i;
  logic signed [HIGH_WIDTH-1:0] sum_high_plus_q;
  logic                         round_up_i;
  logic                         round_up_q;
  logic signed [HIGH_WIDTH-1:0] high_rounded_i;
  logic signed [HIGH_WIDTH-1:0] high_rounded_q;
  logic [LOW_WIDTH-13:0]        low_rounded_i;
  logic [LOW_WIDTH-13:0]        low_rounded_q;
  logic signed [17:0]           estimate_next_i;
  logic signed [17:0]           estimate_next_q;
  logic signed [17:0]           estimate_i;
  logic signed [17:0]           estimate_q;
  logic                         estimate_above_i;   // E >= 2^15, beyond any residual
  logic                         estimate_above_q;
  logic                         estimate_below_i;   // E < -2^15
  logic                         estimate_below_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      estimate_flush <= '1;
    end else begin
      estimate_flush <= {estimate_flush[1:0], 1'b0};
    end
  end

  always_comb begin
    sum_high_i = sum_high_a_i + sum_high_b_i + HIGH_WIDTH'(sum_low_carry_i);
    sum_high_q = sum_high_a_q + sum_high_b_q + HIGH_WIDTH'(sum_low_carry_q);

    // High part plus one
    plus_word_i = {(HIGH_WIDTH - 2)'(0), sum_low_carry_i, !sum_low_carry_i};
    plus_word_q = {(HIGH_WIDTH - 2)'(0), sum_low_carry_q, !sum_low_carry_q};
    sum_high_plus_i = (sum_high_a_i ^ sum_high_b_i ^ plus_word_i)
                    + (((sum_high_a_i & sum_high_b_i) | (sum_high_a_i & plus_word_i)
                        | (sum_high_b_i & plus_word_i)) << 1);
    sum_high_plus_q = (sum_high_a_q ^ sum_high_b_q ^ plus_word_q)
                    + (((sum_high_a_q & sum_high_b_q) | (sum_high_a_q & plus_word_q)
                        | (sum_high_b_q & plus_word_q)) << 1);

    round_up_i = !sum_high_i[HIGH_WIDTH-1] && dropped_ones_i;
    round_up_q = !sum_high_q[HIGH_WIDTH-1] && dropped_ones_q;
    high_rounded_i = round_up_i && kept_incremented_i[LOW_WIDTH-12] ? sum_high_plus_i : sum_high_i;
    high_rounded_q = round_up_q && kept_incremented_q[LOW_WIDTH-12] ? sum_high_plus_q : sum_high_q;
    low_rounded_i = round_up_i ? kept_incremented_i[LOW_WIDTH-13:0] : sum_low_i;
    low_rounded_q = round_up_q ? kept_incremented_q[LOW_WIDTH-13:0] : sum_low_q;

    if (high_rounded_i > HIGH_MAX) begin
      estimate_next_i = GAIN_MAX;
    end else if (high_rounded_i < HIGH_MIN) begin
      estimate_next_i = GAIN_MIN;
    end else begin
      estimate_next_i = {TOP_WIDTH'(high_rounded_i), low_rounded_i};
    end

    if (high_rounded_q > HIGH_MAX) begin
      estimate_next_q = GAIN_MAX;
    end else if (high_rounded_q < HIGH_MIN) begin
      estimate_next_q = GAIN_MIN;
    end else begin
      estimate_next_q = {TOP_WIDTH'(high_rounded_q), low_rounded_q};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || estimate_flush[2] || !model_enable) begin
      estimate_i <= '0;
      estimate_q <= '0;
      estimate_above_i <= 1'b0;
      estimate_above_q <= 1'b0;
      estimate_below_i <= 1'b0;
      estimate_below_q <= 1'b0;
    end else begin
      estimate_i <= estimate_next_i;
      estimate_q <= estimate_next_q;
      estimate_above_i <= high_rounded_i >= ABOVE_RESIDUAL;
      estimate_above_q <= high_rounded_q >= ABOVE_RESIDUAL;
      estimate_below_i <= high_rounded_i < -ABOVE_RESIDUAL;
      estimate_below_q <= high_rounded_q < -ABOVE_RESIDUAL;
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
  logic [2:0]         z_moved;                  // the stage in front loaded in the cycle before
  logic signed [15:0] z_delay_i [2][ORDERS];
  logic signed [15:0] z_delay_q [2][ORDERS];
  logic signed [16:0] z_sum [ORDERS];
  logic signed [16:0] z_difference [ORDERS];
  logic [16:0]        half_bit;
  logic [16:0]        below_half;
  logic signed [16:0] step_sum [ORDERS];
  logic signed [16:0] step_difference [ORDERS];
  logic               round_sum [ORDERS];
  logic               round_difference [ORDERS];

  // Z delay, sum and difference
  // Each stage loads only in the cycle after the stage in front of it, which holds the same values as a plain delay.
  always_ff @(posedge clk) begin
    z_moved <= {z_moved[1:0], rst | z_valid};
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < ORDERS; o++) begin
      if (z_moved[0]) begin
        z_delay_i[0][o] <= z_i[o];
        z_delay_q[0][o] <= z_q[o];
      end
      if (z_moved[1]) begin
        z_delay_i[1][o] <= z_delay_i[0][o];
        z_delay_q[1][o] <= z_delay_q[0][o];
      end
      if (z_moved[2]) begin
        z_sum[o] <= 17'(z_delay_i[1][o]) + 17'(z_delay_q[1][o]);
        z_difference[o] <= 17'(z_delay_i[1][o]) - 17'(z_delay_q[1][o]);
      end
    end
  end

  // Shift by FAST_SHIFT
  // rnd(v, s) is v >> s, plus one when bit s - 1 is set and v >= 0 or a lower bit is set. The update adds that
  // bit as its carry in, so this stage has no adder.
  assign half_bit = 17'd1 << (fast_shift - 4'd1);
  assign below_half = half_bit - 17'd1;

  always_ff @(posedge clk) begin
    for (int o = 0; o < ORDERS; o++) begin
      step_sum[o] <= z_sum[o] >>> fast_shift;
      step_difference[o] <= z_difference[o] >>> fast_shift;
      round_sum[o] <= fast_shift != 4'd0 && |(z_sum[o] & half_bit)
                   && (|(z_sum[o] & below_half) || !z_sum[o][16]);
      round_difference[o] <= fast_shift != 4'd0 && |(z_difference[o] & half_bit)
                          && (|(z_difference[o] & below_half) || !z_difference[o][16]);
    end
  end

  // Step choice in cycle t + 1, from the sign of r - E. A step to subtract is stored inverted with its rounding
  // bit inverted as the carry in, which completes the negation.
  // The comparison is narrowed to 16 bits by two flags that the estimate register keeps for its high bits.
  logic               error_negative_i;
  logic               error_negative_q;
  logic               same_sign;
  logic signed [16:0] step_i [ORDERS];
  logic signed [16:0] step_q [ORDERS];
  logic               step_carry_i [ORDERS];
  logic               step_carry_q [ORDERS];

  assign error_negative_i = estimate_above_i || (!estimate_below_i && signed'(res_in_i) < signed'(estimate_i[15:0]));
  assign error_negative_q = estimate_above_q || (!estimate_below_q && signed'(res_in_q) < signed'(estimate_q[15:0]));
  assign same_sign = error_negative_i == error_negative_q;

  always_ff @(posedge clk) begin
    for (int o = 0; o < ORDERS; o++) begin
      if (res_in_valid) begin
        step_i[o] <= (same_sign ? step_sum[o] : step_difference[o]) ^ {17{error_negative_i}};
        step_q[o] <= (same_sign ? step_difference[o] : step_sum[o]) ^ {17{error_negative_q}};
        step_carry_i[o] <= (same_sign ? round_sum[o] : round_difference[o]) ^ error_negative_i;
        step_carry_q[o] <= (same_sign ? round_difference[o] : round_sum[o]) ^ error_negative_q;
      end
    end
  end

  // GAIN UPDATE

  // Gq is formed beside G in the same cycle, so the product stage needs no adder in front of its multipliers.
  // rnd(x, 4) is x >> 4, or (x + 16) >> 4 when bit 3 is set and the sign or a lower bit asks for it. x + 16 has
  // its own adder behind a row of full adders, so it shares no carry chain with x.
  logic               update_enable;
  logic signed [18:0] updated_i [ORDERS];
  logic signed [18:0] updated_q [ORDERS];
  logic [18:0]        plus_bias_i [ORDERS];
  logic [18:0]        plus_bias_q [ORDERS];
  logic [18:0]        plus_sum_i [ORDERS];
  logic [18:0]        plus_sum_q [ORDERS];
  logic [18:0]        plus_carry_i [ORDERS];
  logic [18:0]        plus_carry_q [ORDERS];
  logic [18:0]        updated_plus_i [ORDERS];
  logic [18:0]        updated_plus_q [ORDERS];
  logic               round_up_gain_i [ORDERS];
  logic               round_up_gain_q [ORDERS];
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
      updated_i[o] = 19'(gain_i[o]) + 19'(step_i[o]) + 19'(step_carry_i[o]);
      updated_q[o] = 19'(gain_q[o]) + 19'(step_q[o]) + 19'(step_carry_q[o]);

      // x + 16
      plus_bias_i[o] = {14'd0, 1'b1, 3'd0, step_carry_i[o]};
      plus_bias_q[o] = {14'd0, 1'b1, 3'd0, step_carry_q[o]};
      plus_sum_i[o] = 19'(gain_i[o]) ^ 19'(step_i[o]) ^ plus_bias_i[o];
      plus_sum_q[o] = 19'(gain_q[o]) ^ 19'(step_q[o]) ^ plus_bias_q[o];
      plus_carry_i[o] = ((19'(gain_i[o]) & 19'(step_i[o])) | (19'(gain_i[o]) & plus_bias_i[o])
                       | (19'(step_i[o]) & plus_bias_i[o])) << 1;
      plus_carry_q[o] = ((19'(gain_q[o]) & 19'(step_q[o])) | (19'(gain_q[o]) & plus_bias_q[o])
                       | (19'(step_q[o]) & plus_bias_q[o])) << 1;
      updated_plus_i[o] = plus_sum_i[o] + plus_carry_i[o];
      updated_plus_q[o] = plus_sum_q[o] + plus_carry_q[o];

      round_up_gain_i[o] = updated_i[o][3] && (|updated_i[o][2:0] || !updated_i[o][17]);
      round_up_gain_q[o] = updated_q[o][3] && (|updated_q[o][2:0] || !updated_q[o][17]);

      // A positive x that reaches bit 17 after the 16 is added rounds to 8192, and saturates.
      if (updated_i[o][18] != updated_i[o][17]) begin
        saturated_i[o] = updated_i[o][18] ? GAIN_MIN : GAIN_MAX;
        rounded_update_i[o] = updated_i[o][18] ? ROUNDED_MIN : ROUNDED_MAX;
      end else if (!round_up_gain_i[o]) begin
        saturated_i[o] = 18'(updated_i[o]);
        rounded_update_i[o] = 14'(updated_i[o] >>> 4);
      end else begin
        saturated_i[o] = 18'(updated_i[o]);
        rounded_update_i[o] = updated_plus_i[o][17] && !updated_i[o][17] ? ROUNDED_MAX : 14'(updated_plus_i[o] >> 4);
      end
      if (updated_q[o][18] != updated_q[o][17]) begin
        saturated_q[o] = updated_q[o][18] ? GAIN_MIN : GAIN_MAX;
        rounded_update_q[o] = updated_q[o][18] ? ROUNDED_MIN : ROUNDED_MAX;
      end else if (!round_up_gain_q[o]) begin
        saturated_q[o] = 18'(updated_q[o]);
        rounded_update_q[o] = 14'(updated_q[o] >>> 4);
      end else begin
        saturated_q[o] = 18'(updated_q[o]);
        rounded_update_q[o] = updated_plus_q[o][17] && !updated_q[o][17] ? ROUNDED_MAX : 14'(updated_plus_q[o] >> 4);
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
    if (read_request) begin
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
  end

endmodule
