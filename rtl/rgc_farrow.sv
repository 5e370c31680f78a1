// Cubic Lagrange interpolator for the fractional delay, with I and Q in turn on one datapath.
module rgc_farrow (
  input  logic        clk,
  input  logic        rst,

  input  logic        aligned_valid,
  input  logic [15:0] aligned_i,
  input  logic [15:0] aligned_q,
  input  logic        aligned_fill,
  input  logic        aligned_switch,
  input  logic [7:0]  aligned_fraction,

  output logic        interp_valid,
  output logic        interp_second,            // Q part, one cycle after the I part
  output logic [15:0] interp_value,
  output logic        interp_fill,
  output logic        interp_switch
);

  localparam int STAGES = 9;                    // coefficients to the output register
  localparam logic signed [15:0] SAMPLE_MAX = 16'sh7fff;
  localparam logic signed [15:0] SAMPLE_MIN = 16'sh8000;

  // TAPS

  // The coefficient adders read tap_a alone, with no select in front. After a load tap_a holds the I taps and
  // tap_b the Q taps. They swap for the Q part and stay swapped until the next load, which therefore shifts each
  // tap from the other register of the tap before it.
  logic               taps_valid;
  logic               taps_second;
  logic signed [15:0] tap_a [4];
  logic signed [15:0] tap_b [4];
  logic [7:0]         tap_fraction;
  logic               tap_fill;
  logic               tap_switch;

  always_ff @(posedge clk) begin
    if (aligned_valid) begin
      tap_a[0] <= aligned_i;
      tap_b[0] <= aligned_q;
      for (int k = 1; k < 4; k++) begin
        tap_a[k] <= tap_b[k - 1];
        tap_b[k] <= tap_a[k - 1];
      end
    end else if (taps_valid && !taps_second) begin
      for (int k = 0; k < 4; k++) begin
        tap_a[k] <= tap_b[k];
        tap_b[k] <= tap_a[k];
      end
    end
  end

  // Sample flags
  always_ff @(posedge clk) begin
    if (aligned_valid) begin
      tap_fraction <= aligned_fraction;
      tap_fill <= aligned_fill;
      tap_switch <= aligned_switch;
    end
  end

  // STAGE CONTROL

  // The I part leaves the taps in the cycle after they load and the Q part in the next, before another sample can
  // load.
  logic [STAGES:1]    stage_valid;
  logic [STAGES:1]    stage_second;
  logic [STAGES:1]    stage_fill;
  logic [STAGES:1]    stage_switch;

  always_ff @(posedge clk) begin
    if (rst) begin
      taps_valid <= 1'b0;
      taps_second <= 1'b0;
      stage_valid <= '0;
      stage_second <= '0;
    end else begin
      taps_valid <= aligned_valid | (taps_valid & ~taps_second);
      taps_second <= taps_valid & ~taps_second;
      stage_valid <= {stage_valid[STAGES-1:1], taps_valid};
      stage_second <= {stage_second[STAGES-1:1], taps_second};
    end
  end

  always_ff @(posedge clk) begin
    stage_fill <= {stage_fill[STAGES-1:1], tap_fill};
    stage_switch <= {stage_switch[STAGES-1:1], tap_switch};
  end

  // COEFFICIENTS

  logic signed [19:0] p0;
  logic signed [19:0] p1;
  logic signed [19:0] p2;
  logic signed [19:0] p3;
  logic signed [18:0] c3_next;
  logic signed [19:0] c2_next;
  logic signed [19:0] c1_next;

  always_comb begin
    p0 = 20'(tap_a[0]);
    p1 = 20'(tap_a[1]);
    p2 = 20'(tap_a[2]);
    p3 = 20'(tap_a[3]);
    c3_next = 19'(p3 - p0 + (p1 <<< 1) + p1 - (p2 <<< 1) - p2);
    c2_next = p0 + (p0 <<< 1) - (p1 <<< 2) - (p1 <<< 1) + p2 + (p2 <<< 1);
    c1_next = (p2 <<< 2) + (p2 <<< 1) - (p0 <<< 1) - (p1 <<< 1) - p1 - p3;
  end

  logic signed [18:0] c3;
  logic signed [19:0] c2;
  logic signed [19:0] c1;
  logic signed [15:0] center [8:1];             // p1, up to the output stage
  logic [7:0]         fraction [5:1];

  // Coefficient and carried registers
  always_ff @(posedge clk) begin
    c3 <= c3_next;
    c2 <= c2_next;
    c1 <= c1_next;
    center[1] <= tap_a[1];
    fraction[1] <= tap_fraction;
    for (int k = 2; k <= 8; k++) begin
      center[k] <= center[k - 1];
    end
    for (int k = 2; k <= 5; k++) begin
      fraction[k] <= fraction[k - 1];
    end
  end

  // HORNER STEPS

  // Each mu product is left in carry-save form and its two words are added with the next term. rnd(mu v, 8) takes
  // its sign from v, since mu is never negative and a zero product rounds to zero either way.
  logic [28:0]        c3_sum;
  logic [28:0]        c3_carry;
  logic [28:0]        product_c3_sum;
  logic [28:0]        product_c3_carry;
  logic               c3_negative;
  logic signed [19:0] c2_delayed;
  logic signed [19:0] c1_delayed [4:2];
  logic signed [20:0] t2;
  logic [30:0]        t2_sum;
  logic [30:0]        t2_carry;
  logic [30:0]        product_t2_sum;
  logic [30:0]        product_t2_carry;
  logic               t2_negative;
  logic signed [21:0] t1;
  logic [29:0]        t1_sum;
  logic [29:0]        t1_carry;
  logic [29:0]        product_t1_sum;
  logic [29:0]        product_t1_carry;
  logic               t1_negative;
  logic signed [21:0] t0;

  rgc_booth_multiplier #(
    .A_WIDTH (19),
    .B_WIDTH (9),
    .WIDTH   (29)
  ) u_product_c3 (
    .a     (c3),
    .b     ({1'b0, fraction[1]}),
    .sum   (c3_sum),
    .carry (c3_carry)
  );

  always_ff @(posedge clk) begin
    product_c3_sum <= c3_sum;
    product_c3_carry <= c3_carry;
    c3_negative <= c3[18];
    c2_delayed <= c2;
    c1_delayed[2] <= c1;
    c1_delayed[3] <= c1_delayed[2];
    c1_delayed[4] <= c1_delayed[3];
  end

  always_ff @(posedge clk) begin
    t2 <= 21'(signed'((29'(c2_delayed) << 8) + product_c3_sum + product_c3_carry + (c3_negative ? 29'd127 : 29'd128)) >>> 8);
  end

  rgc_booth_multiplier #(
    .A_WIDTH (21),
    .B_WIDTH (9),
    .WIDTH   (31)
  ) u_product_t2 (
    .a     (t2),
    .b     ({1'b0, fraction[3]}),
    .sum   (t2_sum),
    .carry (t2_carry)
  );

  always_ff @(posedge clk) begin
    product_t2_sum <= t2_sum;
    product_t2_carry <= t2_carry;
    t2_negative <= t2[20];
  end

  always_ff @(posedge clk) begin
    t1 <= 22'(signed'((31'(c1_delayed[4]) << 8) + product_t2_sum + product_t2_carry + (t2_negative ? 31'd127 : 31'd128)) >>> 8);
  end

  rgc_booth_multiplier #(
    .A_WIDTH (22),
    .B_WIDTH (9),
    .WIDTH   (30)
  ) u_product_t1 (
    .a     (t1),
    .b     ({1'b0, fraction[5]}),
    .sum   (t1_sum),
    .carry (t1_carry)
  );

  always_ff @(posedge clk) begin
    product_t1_sum <= t1_sum;
    product_t1_carry <= t1_carry;
    t1_negative <= t1[21];
  end

  always_ff @(posedge clk) begin
    t0 <= 22'(signed'(product_t1_sum + product_t1_carry + (t1_negative ? 30'd127 : 30'd128)) >>> 8);
  end

  // SCALE AND OUTPUT

  // 10923 is split as 85 x 128 + 43, four rows in each half. The bias of the final rounding joins the low half,
  // with the sign of T0, which is that of 10923 T0.
  logic signed [29:0] scaled_high;
  logic signed [29:0] scaled_low;
  logic signed [37:0] output_sum;
  logic signed [21:0] output_rounded;
  logic signed [15:0] output_next;

  always_ff @(posedge clk) begin
    scaled_high <= 30'(t0) * 30'sd85;
    scaled_low <= 30'(t0) * 30'sd43 + (t0[21] ? 30'sd32767 : 30'sd32768);
  end

  always_comb begin
    output_sum = (38'(center[8]) <<< 16) + (38'(scaled_high) <<< 7) + 38'(scaled_low);
    output_rounded = 22'(output_sum >>> 16);
    if (!output_rounded[21] && |output_rounded[20:15]) begin
      output_next = SAMPLE_MAX;
    end else if (output_rounded[21] && !(&output_rounded[20:15])) begin
      output_next = SAMPLE_MIN;
    end else begin
      output_next = 16'(output_rounded);
    end
  end

  // Zero for the fill
  always_ff @(posedge clk) begin
    interp_value <= stage_fill[STAGES-1] ? '0 : output_next;
  end

  assign interp_valid = stage_valid[STAGES];
  assign interp_second = stage_second[STAGES];
  assign interp_fill = stage_fill[STAGES];
  assign interp_switch = stage_switch[STAGES];

endmodule
