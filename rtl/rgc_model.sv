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
  localparam int PAIR_WIDTH = 27;
  localparam int SUM_WIDTH = 30;                // five taps
  localparam logic [PAIR_WIDTH-1:0] PAIR_TWO = 2;
  localparam logic [PAIR_WIDTH-1:0] PAIR_ZERO = 0;
  localparam int ROUNDED_WIDTH = SUM_WIDTH - 8;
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
    active_i <= '0;
    active_q <= '0;
    for (int k = 0; k < COEFS; k++) begin
      if (active_index == 4'(k)) begin
        active_i <= active_coef_i[k];
        active_q <= active_coef_q[k];
      end
    end
  end

  // BASIS HISTORY

  // Every multiplier takes its operands straight from registers, with no select in front. In the cycle after a
  // load, history_a holds bI and history_b holds bQ. They swap for the second cycle and stay swapped until the
  // next load, which therefore shifts each tap from the other register of the tap before it.
  logic signed [11:0] basis_in_i [ORDERS];
  logic signed [11:0] basis_in_q [ORDERS];
  logic signed [11:0] history_a [ORDERS][MODEL_TAPS];
  logic signed [11:0] history_b [ORDERS][MODEL_TAPS];
  logic [5:0] stage_valid;                      // history, products, pairs, taps, real part out, output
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
        history_b[o][0] <= basis_in_q[o];
        for (int m = 1; m < MODEL_TAPS; m++) begin
          history_a[o][m] <= history_b[o][m - 1];
          history_b[o][m] <= history_a[o][m - 1];
        end
      end
    end else if (stage_valid[0]) begin
      for (int o = 0; o < ORDERS; o++) begin
        for (int m = 0; m < MODEL_TAPS; m++) begin
          history_a[o][m] <= history_b[o][m];
          history_b[o][m] <= history_a[o][m];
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

  // Each product is left in carry-save form, so a stage holds one 14x12 partial-product tree and no adder. The first
  // cycle gives cI bI and cQ bQ, the second cI bQ and cQ bI.
  logic [PAIR_WIDTH-1:0] product_sum_a [ORDERS][MODEL_TAPS];
  logic [PAIR_WIDTH-1:0] product_carry_a [ORDERS][MODEL_TAPS];
  logic [PAIR_WIDTH-1:0] product_sum_b [ORDERS][MODEL_TAPS];
  logic [PAIR_WIDTH-1:0] product_carry_b [ORDERS][MODEL_TAPS];

  for (genvar o = 0; o < ORDERS; o++) begin : g_order
    for (genvar m = 0; m < MODEL_TAPS; m++) begin : g_tap
      logic [PAIR_WIDTH-1:0] sum_a;
      logic [PAIR_WIDTH-1:0] carry_a;
      logic [PAIR_WIDTH-1:0] sum_b;
      logic [PAIR_WIDTH-1:0] carry_b;

      rgc_carry_save_multiplier #(
        .A_WIDTH (14),
        .B_WIDTH (12),
        .WIDTH   (PAIR_WIDTH)
      ) u_product_a (
        .a     (active_coef_i[MODEL_TAPS * o + m]),
        .b     (history_a[o][m]),
        .sum   (sum_a),
        .carry (carry_a)
      );

      rgc_carry_save_multiplier #(
        .A_WIDTH (14),
        .B_WIDTH (12),
        .WIDTH   (PAIR_WIDTH)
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

  // COMPLEX PRODUCTS

  // The product registers hold the real pair while stage_valid[1] is high, and cQ bQ is then subtracted as the
  // complement of its two words plus two. Each pair of words gives its product modulo 2^27, which holds a pair sum.
  logic real_products;
  logic [PAIR_WIDTH-1:0] term_sum_b [ORDERS][MODEL_TAPS];
  logic [PAIR_WIDTH-1:0] term_carry_b [ORDERS][MODEL_TAPS];
  logic signed [PAIR_WIDTH-1:0] pair [ORDERS][MODEL_TAPS];

  assign real_products = stage_valid[1];

  always_comb begin
    for (int o = 0; o < ORDERS; o++) begin
      for (int m = 0; m < MODEL_TAPS; m++) begin
        term_sum_b[o][m] = real_products ? ~product_sum_b[o][m] : product_sum_b[o][m];
        term_carry_b[o][m] = real_products ? ~product_carry_b[o][m] : product_carry_b[o][m];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < ORDERS; o++) begin
      for (int m = 0; m < MODEL_TAPS; m++) begin
        pair[o][m] <= signed'(product_sum_a[o][m] + product_carry_a[o][m] + term_sum_b[o][m] + term_carry_b[o][m]
                            + (real_products ? PAIR_TWO : PAIR_ZERO));
      end
    end
  end

  // TAP SUM

  logic signed [SUM_WIDTH-1:0] tap_sum [ORDERS];
  logic signed [SUM_WIDTH-1:0] tap_sum_reg [ORDERS];

  always_comb begin
    for (int o = 0; o < ORDERS; o++) begin
      tap_sum[o] = '0;
      for (int m = 0; m < MODEL_TAPS; m++) begin
        tap_sum[o] = tap_sum[o] + SUM_WIDTH'(pair[o][m]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < ORDERS; o++) begin
      tap_sum_reg[o] <= tap_sum[o];
    end
  end

  // ROUND AND SATURATE

  logic signed [SUM_WIDTH-1:0] biased_sum [ORDERS];
  logic signed [ROUNDED_WIDTH-1:0] rounded_sum [ORDERS];
  logic signed [15:0] saturated_sum [ORDERS];

  always_comb begin
    for (int o = 0; o < ORDERS; o++) begin
      biased_sum[o] = tap_sum_reg[o] + (tap_sum_reg[o][SUM_WIDTH-1] ? SUM_WIDTH'(127) : SUM_WIDTH'(128));
      rounded_sum[o] = ROUNDED_WIDTH'(biased_sum[o] >>> 8);
      if (!rounded_sum[o][ROUNDED_WIDTH-1] && |rounded_sum[o][ROUNDED_WIDTH-2:15]) begin
        saturated_sum[o] = Z_MAX;
      end else if (rounded_sum[o][ROUNDED_WIDTH-1] && !(&rounded_sum[o][ROUNDED_WIDTH-2:15])) begin
        saturated_sum[o] = Z_MIN;
      end else begin
        saturated_sum[o] = 16'(rounded_sum[o]);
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
