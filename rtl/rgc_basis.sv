// Basis terms x, x|x|^2 and x|x|^4 of the interpolated reference, with I and Q in turn on one datapath.
module rgc_basis (
  input  logic        clk,
  input  logic        rst,

  input  logic        interp_valid,
  input  logic        interp_second,
  input  logic [15:0] interp_value,
  input  logic        interp_fill,
  input  logic        interp_switch,

  output logic        basis_valid,
  output logic [11:0] basis1_i,
  output logic [11:0] basis1_q,
  output logic [11:0] basis3_i,
  output logic [11:0] basis3_q,
  output logic [11:0] basis5_i,
  output logic [11:0] basis5_q,
  output logic        basis_fill,
  output logic        basis_switch
);

  localparam int STAGES = 7;

  // rnd(v, 18) adds 2^17 for v >= 0 and 2^17 - 1 below. The constant joins a product in two words through a row of
  // full adders, which leaves two words again.
  function automatic logic [67:0] rounding_row(input logic [33:0] sum, input logic [33:0] carry,
                                               input logic negative);
    logic [33:0] bias;
    bias = negative ? 34'h1ffff : 34'h20000;
    return {sum ^ carry ^ bias, ((sum & carry) | (sum & bias) | (carry & bias)) << 1};
  endfunction

  // a + b reaches 2^18 exactly when b > ~a.
  function automatic logic carry_out(input logic [17:0] a, input logic [17:0] b);
    return b > ~a;
  endfunction

  function automatic logic signed [11:0] saturate(input logic signed [15:0] value);
    if (!value[15] && |value[14:11]) begin
      return 12'sh7ff;
    end else if (value[15] && !(&value[14:11])) begin
      return 12'sh800;
    end else begin
      return 12'(value);
    end
  endfunction

  // STAGE CONTROL

  // m2 and m4 are formed once a sample and held for both of its parts.
  logic [STAGES:1] stage_valid;
  logic [STAGES:1] stage_second;
  logic [STAGES:1] stage_fill;
  logic [STAGES:1] stage_switch;
  logic signed [15:0] x [5:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_second <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], interp_valid};
      stage_second <= {stage_second[STAGES-1:1], interp_second};
    end
  end

  always_ff @(posedge clk) begin
    stage_fill <= {stage_fill[STAGES-1:1], interp_fill};
    stage_switch <= {stage_switch[STAGES-1:1], interp_switch};
  end

  // Sample delay
  always_ff @(posedge clk) begin
    x[1] <= interp_value;
    for (int k = 2; k <= 5; k++) begin
      x[k] <= x[k - 1];
    end
  end

  // SQUARES

  // x^2 = 2^16 h^2 + 2^9 h l + l^2 for the signed high byte h and the unsigned low byte l.
  logic signed [7:0]  value_high;
  logic signed [8:0]  value_low;
  logic signed [15:0] square_high;
  logic signed [16:0] square_cross;
  logic signed [17:0] square_low;

  assign value_high = interp_value[15:8];
  assign value_low = {1'b0, interp_value[7:0]};

  always_ff @(posedge clk) begin
    square_high <= 16'(value_high) * 16'(value_high);
    square_cross <= 17'(value_high) * 17'(value_low);
    square_low <= 18'(value_low) * 18'(value_low);
  end

  // M2

  // The I part's square is stored with the rounding constant of m2, so the Q part adds four words, not five.
  logic               first_at_2;
  logic               second_at_2;
  logic signed [32:0] power_sum;
  logic signed [32:0] square_first;
  logic [15:0]        m2;

  assign first_at_2 = stage_valid[1] & ~stage_second[1];
  assign second_at_2 = stage_valid[1] & stage_second[1];

  always_comb begin
    power_sum = (33'(square_high) <<< 16) + (33'(square_cross) <<< 9) + 33'(square_low)
              + (stage_second[1] ? square_first : 33'sd32768);
  end

  always_ff @(posedge clk) begin
    if (first_at_2) begin
      square_first <= power_sum;
    end
    if (second_at_2) begin
      m2 <= power_sum[31:16];
    end
  end

  // X M2 AND M2 SQUARED

  // x m2 is left in carry-save form, so its stage holds one partial-product tree and no adder.
  logic signed [8:0]  m2_high;
  logic signed [8:0]  m2_low;
  logic [33:0]        m2_tree_sum;
  logic [33:0]        m2_tree_carry;
  logic [33:0]        m2_product_sum;
  logic [33:0]        m2_product_carry;
  logic               m2_product_negative;
  logic signed [15:0] m4_square_high;
  logic signed [16:0] m4_square_cross;
  logic signed [17:0] m4_square_low;
  logic               first_at_4;

  assign m2_high = {1'b0, m2[15:8]};
  assign m2_low = {1'b0, m2[7:0]};
  assign first_at_4 = stage_valid[3] & ~stage_second[3];

  rgc_booth_multiplier #(
    .A_WIDTH (17),
    .B_WIDTH (16),
    .WIDTH   (34)
  ) u_m2_product (
    .a     ({1'b0, m2}),
    .b     (x[3]),
    .sum   (m2_tree_sum),
    .carry (m2_tree_carry)
  );

  always_ff @(posedge clk) begin
    m2_product_sum <= m2_tree_sum;
    m2_product_carry <= m2_tree_carry;
    m2_product_negative <= x[3][15];
  end

  // Squared once a sample, beside the I part
  always_ff @(posedge clk) begin
    if (first_at_4) begin
      m4_square_high <= 16'(m2_high) * 16'(m2_high);
      m4_square_cross <= 17'(m2_high) * 17'(m2_low);
      m4_square_low <= 18'(m2_low) * 18'(m2_low);
    end
  end

  // B3 AND M4

  // rnd(x m, 18) takes its sign from x, since m is never negative and a zero product rounds to zero either way.
  // Only the carry out of the low 18 bits is formed here, and the high part is added with it in the next stage.
  logic [33:0] b3_biased_sum;
  logic [33:0] b3_biased_carry;
  logic        b3_low_carry;
  logic [15:0] b3_high_sum;
  logic [15:0] b3_high_carry;
  logic signed [33:0] m4_sum;
  logic [16:0]        m4;

  always_comb begin
    {b3_biased_sum, b3_biased_carry} = rounding_row(m2_product_sum, m2_product_carry, m2_product_negative);
    m4_sum = (34'(m4_square_high) <<< 16) + (34'(m4_square_cross) <<< 9) + 34'(m4_square_low) + 34'sd8192;
  end

  always_ff @(posedge clk) begin
    b3_low_carry <= carry_out(b3_biased_sum[17:0], b3_biased_carry[17:0]);
    b3_high_sum <= b3_biased_sum[33:18];
    b3_high_carry <= b3_biased_carry[33:18];
  end

  always_ff @(posedge clk) begin
    if (stage_valid[4] && !stage_second[4]) begin
      m4 <= 17'(m4_sum >>> 14);
    end
  end

  // B3 ROUNDING AND X M4

  // Both parts are multiplied by m4 at once, in the cycle after m4 is formed, which leaves three stages for the
  // Q part's product, carry and saturation.
  logic signed [15:0] b3_rounded;
  logic signed [11:0] b3 [7:6];
  logic [33:0]        m4_tree_sum [2];
  logic [33:0]        m4_tree_carry [2];
  logic [33:0]        m4_product_sum [2];
  logic [33:0]        m4_product_carry [2];
  logic               m4_product_negative [2];
  logic signed [15:0] b1_sum;
  logic signed [11:0] b1 [7:6];
  logic               first_at_6;

  assign first_at_6 = stage_valid[5] & ~stage_second[5];

  always_comb begin
    b3_rounded = b3_high_sum + b3_high_carry + 16'(b3_low_carry);
    b1_sum = 16'((17'(x[5]) + (x[5][15] ? 17'sd7 : 17'sd8)) >>> 4);
  end

  rgc_booth_multiplier #(
    .A_WIDTH (18),
    .B_WIDTH (16),
    .WIDTH   (34)
  ) u_m4_product_i (
    .a     ({1'b0, m4}),
    .b     (x[5]),
    .sum   (m4_tree_sum[0]),
    .carry (m4_tree_carry[0])
  );

  rgc_booth_multiplier #(
    .A_WIDTH (18),
    .B_WIDTH (16),
    .WIDTH   (34)
  ) u_m4_product_q (
    .a     ({1'b0, m4}),
    .b     (x[4]),
    .sum   (m4_tree_sum[1]),
    .carry (m4_tree_carry[1])
  );

  always_ff @(posedge clk) begin
    b3[6] <= saturate(b3_rounded);
    b3[7] <= b3[6];
    b1[6] <= saturate(b1_sum);
    b1[7] <= b1[6];
  end

  // Both parts' products, once a sample
  always_ff @(posedge clk) begin
    if (first_at_6) begin
      m4_product_negative[0] <= x[5][15];
      m4_product_negative[1] <= x[4][15];
      for (int p = 0; p < 2; p++) begin
        m4_product_sum[p] <= m4_tree_sum[p];
        m4_product_carry[p] <= m4_tree_carry[p];
      end
    end
  end

  // B5

  logic [33:0]        b5_biased_sum [2];
  logic [33:0]        b5_biased_carry [2];
  logic               b5_low_carry [2];
  logic [15:0]        b5_high_sum [2];
  logic [15:0]        b5_high_carry [2];
  logic signed [15:0] b5_rounded [2];
  logic signed [11:0] b5 [2];
  logic               first_at_7;

  assign first_at_7 = stage_valid[6] & ~stage_second[6];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      {b5_biased_sum[p], b5_biased_carry[p]} = rounding_row(m4_product_sum[p], m4_product_carry[p],
                                                            m4_product_negative[p]);
      b5_rounded[p] = b5_high_sum[p] + b5_high_carry[p] + 16'(b5_low_carry[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (first_at_7) begin
      for (int p = 0; p < 2; p++) begin
        b5_low_carry[p] <= carry_out(b5_biased_sum[p][17:0], b5_biased_carry[p][17:0]);
        b5_high_sum[p] <= b5_biased_sum[p][33:18];
        b5_high_carry[p] <= b5_biased_carry[p][33:18];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[STAGES] && !stage_second[STAGES]) begin
      for (int p = 0; p < 2; p++) begin
        b5[p] <= saturate(b5_rounded[p]);
      end
    end
  end

  // OUTPUT

  // I part held for the Q part
  logic signed [11:0] first_b1;
  logic signed [11:0] first_b3;

  always_ff @(posedge clk) begin
    if (stage_valid[STAGES] && !stage_second[STAGES]) begin
      first_b1 <= b1[7];
      first_b3 <= b3[7];
    end
  end

  assign basis_valid = stage_valid[STAGES] & stage_second[STAGES];
  assign basis1_i = first_b1;
  assign basis1_q = b1[7];
  assign basis3_i = first_b3;
  assign basis3_q = b3[7];
  assign basis5_i = b5[0];
  assign basis5_q = b5[1];
  assign basis_fill = stage_fill[STAGES];
  assign basis_switch = stage_switch[STAGES];

endmodule
