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

  logic               first_at_2;
  logic               second_at_2;
  logic signed [32:0] power_sum;
  logic signed [32:0] square_first;
  logic [15:0]        m2;

  assign first_at_2 = stage_valid[1] & ~stage_second[1];
  assign second_at_2 = stage_valid[1] & stage_second[1];

  always_comb begin
    power_sum = (33'(square_high) <<< 16) + (33'(square_cross) <<< 9) + 33'(square_low);
    if (stage_second[1]) begin
      power_sum = power_sum + square_first + 33'sd32768;
    end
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

  logic signed [8:0]  m2_high;
  logic signed [8:0]  m2_low;
  logic signed [23:0] m2_product_high;
  logic signed [23:0] m2_product_low;
  logic signed [15:0] m4_square_high;
  logic signed [16:0] m4_square_cross;
  logic signed [17:0] m4_square_low;

  assign m2_high = {1'b0, m2[15:8]};
  assign m2_low = {1'b0, m2[7:0]};

  always_ff @(posedge clk) begin
    m2_product_high <= 24'(x[3]) * 24'(m2_high);
    m2_product_low <= 24'(x[3]) * 24'(m2_low);
    m4_square_high <= 16'(m2_high) * 16'(m2_high);
    m4_square_cross <= 17'(m2_high) * 17'(m2_low);
    m4_square_low <= 18'(m2_low) * 18'(m2_low);
  end

  // B3 AND M4

  // rnd(x m, 18) takes its sign from x, since m is never negative and a zero product rounds to zero either way.
  logic signed [32:0] b3_sum;
  logic signed [14:0] b3_rounded;
  logic signed [11:0] b3_next;
  logic signed [11:0] b3 [7:5];
  logic signed [33:0] m4_sum;
  logic [16:0]        m4;

  always_comb begin
    b3_sum = (33'(m2_product_high) <<< 8) + 33'(m2_product_low) + (x[4][15] ? 33'sd131071 : 33'sd131072);
    b3_rounded = 15'(b3_sum >>> 18);
    if (!b3_rounded[14] && |b3_rounded[13:11]) begin
      b3_next = 12'sh7ff;
    end else if (b3_rounded[14] && !(&b3_rounded[13:11])) begin
      b3_next = 12'sh800;
    end else begin
      b3_next = 12'(b3_rounded);
    end
    m4_sum = (34'(m4_square_high) <<< 16) + (34'(m4_square_cross) <<< 9) + 34'(m4_square_low) + 34'sd8192;
  end

  // B3 delay
  always_ff @(posedge clk) begin
    b3[5] <= b3_next;
    b3[6] <= b3[5];
    b3[7] <= b3[6];
  end

  always_ff @(posedge clk) begin
    if (stage_valid[4] && !stage_second[4]) begin
      m4 <= 17'(m4_sum >>> 14);
    end
  end

  // X M4 AND B1

  logic signed [9:0]  m4_high;
  logic signed [8:0]  m4_low;
  logic signed [24:0] m4_product_high;
  logic signed [24:0] m4_product_low;
  logic               x_negative;
  logic signed [15:0] b1_sum;
  logic signed [11:0] b1_next;
  logic signed [11:0] b1 [7:6];

  assign m4_high = {1'b0, m4[16:8]};
  assign m4_low = {1'b0, m4[7:0]};

  always_comb begin
    b1_sum = 16'((17'(x[5]) + (x[5][15] ? 17'sd7 : 17'sd8)) >>> 4);
    if (!b1_sum[15] && |b1_sum[14:11]) begin
      b1_next = 12'sh7ff;
    end else if (b1_sum[15] && !(&b1_sum[14:11])) begin
      b1_next = 12'sh800;
    end else begin
      b1_next = 12'(b1_sum);
    end
  end

  always_ff @(posedge clk) begin
    m4_product_high <= 25'(x[5]) * 25'(m4_high);
    m4_product_low <= 25'(x[5]) * 25'(m4_low);
    x_negative <= x[5][15];
    b1[6] <= b1_next;
    b1[7] <= b1[6];
  end

  // B5

  logic signed [33:0] b5_sum;
  logic signed [15:0] b5_rounded;
  logic signed [11:0] b5_next;
  logic signed [11:0] b5;

  always_comb begin
    b5_sum = (34'(m4_product_high) <<< 8) + 34'(m4_product_low) + (x_negative ? 34'sd131071 : 34'sd131072);
    b5_rounded = 16'(b5_sum >>> 18);
    if (!b5_rounded[15] && |b5_rounded[14:11]) begin
      b5_next = 12'sh7ff;
    end else if (b5_rounded[15] && !(&b5_rounded[14:11])) begin
      b5_next = 12'sh800;
    end else begin
      b5_next = 12'(b5_rounded);
    end
  end

  always_ff @(posedge clk) begin
    b5 <= b5_next;
  end

  // OUTPUT

  // I part held for the Q part
  logic signed [11:0] first_b1;
  logic signed [11:0] first_b3;
  logic signed [11:0] first_b5;

  always_ff @(posedge clk) begin
    if (stage_valid[STAGES] && !stage_second[STAGES]) begin
      first_b1 <= b1[7];
      first_b3 <= b3[7];
      first_b5 <= b5;
    end
  end

  assign basis_valid = stage_valid[STAGES] & stage_second[STAGES];
  assign basis1_i = first_b1;
  assign basis1_q = b1[7];
  assign basis3_i = first_b3;
  assign basis3_q = b3[7];
  assign basis5_i = first_b5;
  assign basis5_q = b5;
  assign basis_fill = stage_fill[STAGES];
  assign basis_switch = stage_switch[STAGES];

endmodule
