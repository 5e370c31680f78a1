// Block-LMS engine of the slow loop, which refits one coefficient set from the capture.
module rgc_block_lms #(
  parameter int MODEL_TAPS = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        start,
  input  logic [3:0]  source_set,
  input  logic [3:0]  destination_set,
  input  logic [3:0]  passes,
  input  logic [4:0]  slow_shift,
  input  logic [11:0] capture_length,
  input  logic        capture_busy,
  input  logic        capture_start,
  output logic        busy,
  output logic        done,
  output logic        start_refused,

  output logic        replay_read,
  output logic [10:0] replay_pair,
  input  logic        replay_data_valid,
  input  logic [15:0] replay_ref_i,
  input  logic [15:0] replay_ref_q,
  input  logic [15:0] replay_obs_i,
  input  logic [15:0] replay_obs_q,

  output logic        lms_request,
  output logic        lms_write,
  output logic [3:0]  lms_set,
  input  logic        lms_load_valid,
  input  logic [3:0]  lms_load_index,
  input  logic [13:0] lms_load_i,
  input  logic [13:0] lms_load_q,
  input  logic [3:0]  lms_wb_index,
  output logic [13:0] lms_wb_i,
  output logic [13:0] lms_wb_q,
  input  logic        lms_done
);

  localparam int COEFS = 3 * MODEL_TAPS;
  localparam int HISTORY = MODEL_TAPS + 2;
  localparam logic [3:0] LAST_SLOT = 4'(COEFS - 1);
  localparam logic [2:0] LAST_TAP = 3'(MODEL_TAPS - 1);

  // The pair read in ISSUE_SLOT arrives in the last slot, three cycles later.
  localparam logic [3:0] ISSUE_SLOT = 4'(COEFS - 5);

  // The basis unit runs in the last nine slots, so its results meet the history shift.
  localparam logic [3:0] BASIS_OFFSET = 4'(COEFS - 9);

  localparam logic [3:0] SUM_SLOT = 4'd3;
  localparam logic [3:0] ERROR_SLOT = 4'd4;

  localparam logic [4:0] UPDATE_READ_FIRST = 5'd4;
  localparam logic [4:0] UPDATE_READ_LAST = 5'(COEFS + 3);
  localparam logic [4:0] UPDATE_LAST = 5'(COEFS + 6);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    PASS,
    DRAIN,
    WRITEBACK
  } state_t;

  typedef enum logic [2:0] {
    OP_NONE,
    OP_I_SQUARE,
    OP_Q_SQUARE,
    OP_M2_SQUARE,
    OP_I_M2,
    OP_Q_M2,
    OP_I_M4,
    OP_Q_M4
  } product_op_t;

  // ARITHMETIC

  function automatic logic signed [11:0] round_sample(input logic signed [15:0] value);
    logic signed [16:0] biased;
    logic signed [12:0] quotient;
    biased = 17'(value) + 17'sd7 + (value[15] ? 17'sd0 : 17'sd1);
    quotient = 13'(biased >>> 4);
    if (quotient > 13'sd2047) begin
      return 12'sd2047;
    end
    return 12'(quotient);
  endfunction

  function automatic logic signed [11:0] round_basis(input logic signed [34:0] value);
    logic signed [35:0] biased;
    logic signed [17:0] quotient;
    biased = 36'(value) + 36'sd131071 + (value[34] ? 36'sd0 : 36'sd1);
    quotient = 18'(biased >>> 18);
    if (quotient > 18'sd2047) begin
      return 12'sd2047;
    end
    if (quotient < -18'sd2048) begin
      return -12'sd2048;
    end
    return 12'(quotient);
  endfunction

  function automatic logic signed [15:0] round_prediction(input logic signed [30:0] value);
    logic signed [31:0] biased;
    logic signed [23:0] quotient;
    biased = 32'(value) + 32'sd127 + (value[30] ? 32'sd0 : 32'sd1);
    quotient = 24'(biased >>> 8);
    if (quotient > 24'sd32767) begin
      return 16'sd32767;
    end
    if (quotient < -24'sd32768) begin
      return -16'sd32768;
    end
    return 16'(quotient);
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sd32767;
    end
    if (value < -17'sd32768) begin
      return -16'sd32768;
    end
    return 16'(value);
  endfunction

  // Any shifted value beyond one step outside the 16-bit range saturates the same way.
  function automatic logic signed [16:0] clamp_shifted(input logic signed [39:0] value);
    if (value > 40'sd32768) begin
      return 17'sd32768;
    end
    if (value < -40'sd32769) begin
      return -17'sd32769;
    end
    return 17'(value);
  endfunction

  function automatic logic signed [13:0] saturate14(input logic signed [16:0] value);
    if (value > 17'sd8191) begin
      return 14'sd8191;
    end
    if (value < -17'sd8192) begin
      return -14'sd8192;
    end
    return 14'(value);
  endfunction

  // CONTROL

  state_t      state;
  logic [3:0]  source;
  logic [3:0]  destination;
  logic [3:0]  last_pass;
  logic [4:0]  shift;
  logic [30:0] round_half;               // half the divisor, 0 for a shift of 0
  logic [30:0] round_mask;               // the bits below it
  logic [11:0] length;
  logic [3:0]  pass_count;
  logic [3:0]  slot;                     // coefficient index k of the prediction
  logic [1:0]  order;
  logic [2:0]  tap;
  logic [11:0] period;
  logic [4:0]  sample_valid;             // samples read in the last five periods
  logic [HISTORY-1:0] tap_valid;
  logic [4:0]  update_count;

  logic        start_accepted;
  logic        replay_issue;
  logic        period_end;
  logic        pass_end;
  logic        in_range;
  logic        update_read;
  logic        update_fetch;
  logic [3:0]  update_fetch_index;
  logic        update_sum;
  logic [3:0]  update_sum_index;
  logic        update_write;
  logic [3:0]  update_index;
  logic        accumulator_clear;
  logic        gate_enable;
  logic        datapath_clk;

  assign start_accepted = start && state == IDLE && !capture_busy && !capture_start;
  assign busy = state != IDLE;
  assign period_end = state == PASS && slot == LAST_SLOT;
  assign pass_end = period_end && period == length + 12'd4;
  assign in_range = period < length;
  assign replay_issue = state == PASS && slot == ISSUE_SLOT && in_range;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start_accepted) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (lms_done) begin
            state <= PASS;
          end
        end
        PASS: begin
          if (pass_end && pass_count == last_pass) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (update_count == UPDATE_LAST) begin
            state <= WRITEBACK;
          end
        end
        WRITEBACK: begin
          if (lms_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Start and status
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
      start_refused <= 1'b0;
    end else begin
      start_refused <= start && !start_accepted;
      if (start_accepted) begin
        done <= 1'b0;
      end else if (state == WRITEBACK && lms_done) begin
        done <= 1'b1;
      end
    end
  end

  // Run configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      source <= '0;
      destination <= '0;
      last_pass <= '0;
      shift <= '0;
      round_half <= '0;
      round_mask <= '0;
      length <= '0;
    end else if (start_accepted) begin
      source <= source_set;
      destination <= destination_set;
      last_pass <= (passes == 4'd0) ? 4'd0 : passes - 4'd1;
      shift <= slow_shift;
      round_half <= slow_shift == 5'd0 ? 31'd0 : 31'd1 << (slow_shift - 5'd1);
      round_mask <= slow_shift == 5'd0 ? 31'd0 : (31'd1 << (slow_shift - 5'd1)) - 31'd1;
      length <= capture_length;
    end
  end

  // Slot, period and pass counters
  always_ff @(posedge clk) begin
    if (rst || state != PASS || slot == LAST_SLOT) begin
      slot <= '0;
      order <= '0;
      tap <= '0;
    end else begin
      slot <= slot + 4'd1;
      if (tap == LAST_TAP) begin
        tap <= '0;
        order <= order + 2'd1;
      end else begin
        tap <= tap + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state != PASS || pass_end) begin
      period <= '0;
    end else if (period_end) begin
      period <= period + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state == LOAD) begin
      pass_count <= '0;
    end else if (pass_end) begin
      pass_count <= pass_count + 4'd1;
    end
  end

  // Sample and tap validity
  always_ff @(posedge clk) begin
    if (rst || state != PASS) begin
      sample_valid <= '0;
    end else if (period_end) begin
      sample_valid <= {sample_valid[3:0], in_range};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state != PASS || pass_end) begin
      tap_valid <= '0;
    end else if (period_end) begin
      tap_valid <= {tap_valid[HISTORY-2:0], sample_valid[1]};
    end
  end

  // Update sequence after each pass
  always_ff @(posedge clk) begin
    if (rst) begin
      update_count <= '0;
    end else if (pass_end) begin
      update_count <= 5'd1;
    end else if (update_count == UPDATE_LAST) begin
      update_count <= '0;
    end else if (update_count != 5'd0) begin
      update_count <= update_count + 5'd1;
    end
  end

  assign update_read = update_count >= UPDATE_READ_FIRST && update_count <= UPDATE_READ_LAST;

  // The fetch of a coefficient follows the read of its accumulator by one cycle, and its
  // write by three.
  always_ff @(posedge clk) begin
    if (rst) begin
      update_fetch <= 1'b0;
      update_fetch_index <= '0;
      update_sum <= 1'b0;
      update_sum_index <= '0;
      update_write <= 1'b0;
      update_index <= '0;
    end else begin
      update_fetch <= update_read;
      update_fetch_index <= 4'(update_count - UPDATE_READ_FIRST);
      update_sum <= update_fetch;
      update_sum_index <= update_fetch_index;
      update_write <= update_sum;
      update_index <= update_sum_index;
    end
  end

  // The load burst takes at least COEFS cycles, which rotates a zero into every accumulator.
  assign accumulator_clear = state == LOAD || update_read;

  // Capture replay reads
  always_ff @(posedge clk) begin
    if (rst) begin
      replay_read <= 1'b0;
    end else begin
      replay_read <= replay_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_issue) begin
      replay_pair <= period[10:0];
    end
  end

  // Coefficient store transactions
  assign lms_request = state == LOAD || state == WRITEBACK;
  assign lms_write = state == WRITEBACK;
  assign lms_set = lms_write ? destination : source;

  // DATAPATH CLOCK

  assign gate_enable = busy || rst;

  rgc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // REPLAYED SAMPLES

  logic signed [15:0] sample_i;          // sample in its first basis period
  logic signed [15:0] sample_q;
  logic signed [15:0] previous_i;        // sample in its second basis period
  logic signed [15:0] previous_q;
  logic [31:0]        observation [4];   // observation of the sample read 1 to 4 periods ago

  always_ff @(posedge datapath_clk) begin
    if (replay_data_valid) begin
      sample_i <= replay_ref_i;
      sample_q <= replay_ref_q;
      observation[0] <= {replay_obs_i, replay_obs_q};
    end
    if (period_end) begin
      previous_i <= sample_i;
      previous_q <= sample_q;
      observation[1] <= observation[0];
      observation[2] <= observation[1];
      observation[3] <= observation[2];
    end
  end

  // BASIS UNIT

  logic [3:0]         basis_slot;
  logic signed [16:0] issue_a;
  logic signed [17:0] issue_b;
  product_op_t        issue_op;
  logic signed [16:0] multiplier_a;
  logic signed [17:0] multiplier_b;
  product_op_t        multiplier_op;
  logic [34:0]        partial_sum_next;
  logic [34:0]        partial_carry_next;
  logic [34:0]        partial_sum;
  logic [34:0]        partial_carry;
  product_op_t        partial_op;
  logic signed [34:0] product;
  product_op_t        product_op;
  logic [30:0]        square_sum;
  logic [15:0]        magnitude_squared; // m2, at most 32768
  logic [16:0]        magnitude_fourth;  // m4, at most 65536
  logic signed [11:0] basis3_i;
  logic signed [11:0] basis3_q;
  logic signed [11:0] basis5_i;
  logic signed [11:0] basis5_q;

  assign basis_slot = slot - BASIS_OFFSET;

  // Multiplier issue schedule
  always_comb begin
    issue_a = '0;
    issue_b = '0;
    issue_op = OP_NONE;
    if (state == PASS) begin
      case (basis_slot)
        4'd0: begin
          issue_a = 17'(sample_i);
          issue_b = 18'(sample_i);
          issue_op = OP_I_SQUARE;
        end
        4'd1: begin
          issue_a = 17'(sample_q);
          issue_b = 18'(sample_q);
          issue_op = OP_Q_SQUARE;
        end
        4'd2: begin
          issue_a = 17'(previous_i);
          issue_b = {1'b0, magnitude_fourth};
          issue_op = OP_I_M4;
        end
        4'd3: begin
          issue_a = 17'(previous_q);
          issue_b = {1'b0, magnitude_fourth};
          issue_op = OP_Q_M4;
        end
        4'd5: begin
          issue_a = {1'b0, magnitude_squared};
          issue_b = {2'b0, magnitude_squared};
          issue_op = OP_M2_SQUARE;
        end
        4'd6: begin
          issue_a = 17'(sample_i);
          issue_b = {2'b0, magnitude_squared};
          issue_op = OP_I_M2;
        end
        4'd7: begin
          issue_a = 17'(sample_q);
          issue_b = {2'b0, magnitude_squared};
          issue_op = OP_Q_M2;
        end
        default: begin
        end
      endcase
    end
  end

  // Operation tags
  always_ff @(posedge datapath_clk) begin
    if (rst) begin
      multiplier_op <= OP_NONE;
      partial_op <= OP_NONE;
      product_op <= OP_NONE;
    end else begin
      multiplier_op <= issue_op;
      partial_op <= multiplier_op;
      product_op <= partial_op;
    end
  end

  rgc_booth_multiplier #(
    .A_WIDTH (17),
    .B_WIDTH (18),
    .WIDTH   (35)
  ) u_basis_multiplier (
    .a     (multiplier_a),
    .b     (multiplier_b),
    .sum   (partial_sum_next),
    .carry (partial_carry_next)
  );

  // Operands, carry-save product, then the carry add, each only for a scheduled product
  always_ff @(posedge datapath_clk) begin
    if (issue_op != OP_NONE) begin
      multiplier_a <= issue_a;
      multiplier_b <= issue_b;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (multiplier_op != OP_NONE) begin
      partial_sum <= partial_sum_next;
      partial_carry <= partial_carry_next;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (partial_op != OP_NONE) begin
      product <= signed'(partial_sum + partial_carry);
    end
  end

  // Basis terms from the products
  always_ff @(posedge datapath_clk) begin
    case (product_op)
      OP_I_SQUARE: begin
        square_sum <= product[30:0];
      end
      OP_Q_SQUARE: begin
        magnitude_squared <= 16'((32'(square_sum) + 32'(product[30:0]) + 32'd32768) >> 16);
      end
      OP_M2_SQUARE: begin
        magnitude_fourth <= 17'((product[30:0] + 31'd8192) >> 14);
      end
      OP_I_M2: begin
        basis3_i <= round_basis(product);
      end
      OP_Q_M2: begin
        basis3_q <= round_basis(product);
      end
      OP_I_M4: begin
        basis5_i <= round_basis(product);
      end
      OP_Q_M4: begin
        basis5_q <= round_basis(product);
      end
      default: begin
      end
    endcase
  end

  // BASIS HISTORY

  logic signed [11:0] history_i [3][HISTORY];   // order, then tap (tap 0 newest)
  logic signed [11:0] history_q [3][HISTORY];

  // Shift at the period end
  always_ff @(posedge datapath_clk) begin
    if (period_end) begin
      history_i[0][0] <= round_sample(previous_i);
      history_q[0][0] <= round_sample(previous_q);
      history_i[1][0] <= basis3_i;
      history_q[1][0] <= basis3_q;
      history_i[2][0] <= basis5_i;
      history_q[2][0] <= basis5_q;
      for (int o = 0; o < 3; o++) begin
        for (int m = 1; m < HISTORY; m++) begin
          history_i[o][m] <= history_i[o][m-1];
          history_q[o][m] <= history_q[o][m-1];
        end
      end
    end
  end

  // WORKING SET

  logic signed [13:0] coef_i [COEFS];
  logic signed [13:0] coef_q [COEFS];
  logic [3:0]         coef_index;
  logic signed [13:0] coef_read_i;
  logic signed [13:0] coef_read_q;
  logic signed [13:0] updated_i;
  logic signed [13:0] updated_q;

  // Shared read port
  assign coef_index = update_fetch ? update_fetch_index : slot;
  assign coef_read_i = coef_i[coef_index];
  assign coef_read_q = coef_q[coef_index];

  // The write-back word has a read port of its own, since it leaves the unit in the cycle
  // its index arrives and is registered in the coefficient store.
  assign lms_wb_i = coef_i[lms_wb_index];
  assign lms_wb_q = coef_q[lms_wb_index];

  always_ff @(posedge datapath_clk) begin
    for (int k = 0; k < COEFS; k++) begin
      if (lms_load_valid && lms_load_index == 4'(k)) begin
        coef_i[k] <= lms_load_i;
        coef_q[k] <= lms_load_q;
      end else if (update_write && update_index == 4'(k)) begin
        coef_i[k] <= updated_i;
        coef_q[k] <= updated_q;
      end
    end
  end

  // PREDICTION AND ERROR

  logic signed [13:0] prediction_coef_i;
  logic signed [13:0] prediction_coef_q;
  logic signed [11:0] prediction_basis_i;
  logic signed [11:0] prediction_basis_q;
  logic [26:0]        prediction_product_sum [4];    // rr, qq, rq, qr
  logic [26:0]        prediction_product_carry [4];
  logic [26:0]        prediction_compressed_sum_i;
  logic [26:0]        prediction_compressed_carry_i;
  logic [26:0]        prediction_compressed_sum_q;
  logic [26:0]        prediction_compressed_carry_q;
  logic [26:0]        prediction_term_sum_i;
  logic [26:0]        prediction_term_carry_i;
  logic [26:0]        prediction_term_sum_q;
  logic [26:0]        prediction_term_carry_q;
  logic signed [26:0] prediction_term_i;
  logic signed [26:0] prediction_term_q;
  logic               prediction_restart;
  logic signed [30:0] prediction_sum_i;
  logic signed [30:0] prediction_sum_q;
  logic signed [15:0] prediction_i;
  logic signed [15:0] prediction_q;
  logic signed [15:0] error_i;
  logic signed [15:0] error_q;
  logic signed [15:0] observation_i;
  logic signed [15:0] observation_q;

  assign observation_i = observation[3][31:16];
  assign observation_q = observation[3][15:0];

  // Operands
  always_ff @(posedge datapath_clk) begin
    prediction_coef_i <= coef_read_i;
    prediction_coef_q <= coef_read_q;
    prediction_basis_i <= tap_valid[tap] ? history_i[order][tap] : '0;
    prediction_basis_q <= tap_valid[tap] ? history_q[order][tap] : '0;
  end

  // Carry-save products
  rgc_booth_multiplier #(
    .A_WIDTH (14),
    .B_WIDTH (12),
    .WIDTH   (27)
  ) u_prediction_rr (
    .a     (prediction_coef_i),
    .b     (prediction_basis_i),
    .sum   (prediction_product_sum[0]),
    .carry (prediction_product_carry[0])
  );

  rgc_booth_multiplier #(
    .A_WIDTH (14),
    .B_WIDTH (12),
    .WIDTH   (27)
  ) u_prediction_qq (
    .a     (prediction_coef_q),
    .b     (prediction_basis_q),
    .sum   (prediction_product_sum[1]),
    .carry (prediction_product_carry[1])
  );

  rgc_booth_multiplier #(
    .A_WIDTH (14),
    .B_WIDTH (12),
    .WIDTH   (27)
  ) u_prediction_rq (
    .a     (prediction_coef_i),
    .b     (prediction_basis_q),
    .sum   (prediction_product_sum[2]),
    .carry (prediction_product_carry[2])
  );

  rgc_booth_multiplier #(
    .A_WIDTH (14),
    .B_WIDTH (12),
    .WIDTH   (27)
  ) u_prediction_qr (
    .a     (prediction_coef_q),
    .b     (prediction_basis_i),
    .sum   (prediction_product_sum[3]),
    .carry (prediction_product_carry[3])
  );

  // Complex sum in carry-save form
  rgc_carry_save_compressor #(
    .WIDTH    (27),
    .SUBTRACT (1'b1)
  ) u_prediction_real (
    .a     (prediction_product_sum[0]),
    .b     (prediction_product_carry[0]),
    .c     (prediction_product_sum[1]),
    .d     (prediction_product_carry[1]),
    .sum   (prediction_compressed_sum_i),
    .carry (prediction_compressed_carry_i)
  );

  rgc_carry_save_compressor #(
    .WIDTH    (27),
    .SUBTRACT (1'b0)
  ) u_prediction_imaginary (
    .a     (prediction_product_sum[2]),
    .b     (prediction_product_carry[2]),
    .c     (prediction_product_sum[3]),
    .d     (prediction_product_carry[3]),
    .sum   (prediction_compressed_sum_q),
    .carry (prediction_compressed_carry_q)
  );

  always_ff @(posedge datapath_clk) begin
    prediction_term_sum_i <= prediction_compressed_sum_i;
    prediction_term_carry_i <= prediction_compressed_carry_i;
    prediction_term_sum_q <= prediction_compressed_sum_q;
    prediction_term_carry_q <= prediction_compressed_carry_q;
    prediction_term_i <= signed'(prediction_term_sum_i + prediction_term_carry_i);
    prediction_term_q <= signed'(prediction_term_sum_q + prediction_term_carry_q);
  end

  // The sum is complete in SUM_SLOT, where the next sample's first term replaces it.
  always_ff @(posedge datapath_clk) begin
    prediction_restart <= slot == SUM_SLOT - 4'd1;
    prediction_sum_i <= (prediction_restart ? 31'sd0 : prediction_sum_i) + 31'(prediction_term_i);
    prediction_sum_q <= (prediction_restart ? 31'sd0 : prediction_sum_q) + 31'(prediction_term_q);
  end

  // Rounded prediction and error
  always_ff @(posedge datapath_clk) begin
    if (slot == SUM_SLOT) begin
      prediction_i <= round_prediction(prediction_sum_i);
      prediction_q <= round_prediction(prediction_sum_q);
    end
    if (slot == ERROR_SLOT) begin
      error_i <= saturate16(17'(observation_i) - 17'(prediction_i));
      error_q <= saturate16(17'(observation_q) - 17'(prediction_q));
    end
  end

  // GRADIENT

  logic signed [15:0] gradient_error_i;
  logic signed [15:0] gradient_error_q;
  logic signed [11:0] gradient_basis_i;
  logic signed [11:0] gradient_basis_q;
  logic [28:0]        gradient_sum [4];        // rr, qq, qr, rq
  logic [28:0]        gradient_carry [4];
  logic [28:0]        gradient_compressed_sum_i;
  logic [28:0]        gradient_compressed_carry_i;
  logic [28:0]        gradient_compressed_sum_q;
  logic [28:0]        gradient_compressed_carry_q;
  logic [28:0]        gradient_term_sum_i;
  logic [28:0]        gradient_term_carry_i;
  logic [28:0]        gradient_term_sum_q;
  logic [28:0]        gradient_term_carry_q;
  logic signed [28:0] gradient_term_i;
  logic signed [28:0] gradient_term_q;
  logic [19:0]        accumulator_low_i [COEFS];    // rotates by one entry every cycle
  logic [19:0]        accumulator_low_q [COEFS];
  logic signed [19:0] accumulator_high_i [COEFS];
  logic signed [19:0] accumulator_high_q [COEFS];
  logic [20:0]        low_sum_i;
  logic [20:0]        low_sum_q;
  logic               low_carry_i;
  logic               low_carry_q;
  logic signed [8:0]  term_high_i;
  logic signed [8:0]  term_high_q;
  logic               clear_delayed;
  logic signed [39:0] head_i;
  logic signed [39:0] head_q;

  // The error of sample n is used a full period after its prediction, two periods in
  // the history, so the gradient taps sit two entries deeper than the prediction taps.
  always_ff @(posedge datapath_clk) begin
    if (state != PASS) begin
      gradient_error_i <= '0;
      gradient_error_q <= '0;
    end else if (slot == 4'd0) begin
      gradient_error_i <= sample_valid[4] ? error_i : '0;
      gradient_error_q <= sample_valid[4] ? error_q : '0;
    end
  end

  always_ff @(posedge datapath_clk) begin
    gradient_basis_i <= tap_valid[tap + 3'd2] ? history_i[order][tap + 3'd2] : '0;
    gradient_basis_q <= tap_valid[tap + 3'd2] ? history_q[order][tap + 3'd2] : '0;
  end

  // Error times basis
  rgc_booth_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (12),
    .WIDTH   (29)
  ) u_gradient_rr (
    .a     (gradient_error_i),
    .b     (gradient_basis_i),
    .sum   (gradient_sum[0]),
    .carry (gradient_carry[0])
  );

  rgc_booth_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (12),
    .WIDTH   (29)
  ) u_gradient_qq (
    .a     (gradient_error_q),
    .b     (gradient_basis_q),
    .sum   (gradient_sum[1]),
    .carry (gradient_carry[1])
  );

  rgc_booth_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (12),
    .WIDTH   (29)
  ) u_gradient_qr (
    .a     (gradient_error_q),
    .b     (gradient_basis_i),
    .sum   (gradient_sum[2]),
    .carry (gradient_carry[2])
  );

  rgc_booth_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (12),
    .WIDTH   (29)
  ) u_gradient_rq (
    .a     (gradient_error_i),
    .b     (gradient_basis_q),
    .sum   (gradient_sum[3]),
    .carry (gradient_carry[3])
  );

  // Conjugate product in carry-save form
  rgc_carry_save_compressor #(
    .WIDTH    (29),
    .SUBTRACT (1'b0)
  ) u_gradient_real (
    .a     (gradient_sum[0]),
    .b     (gradient_carry[0]),
    .c     (gradient_sum[1]),
    .d     (gradient_carry[1]),
    .sum   (gradient_compressed_sum_i),
    .carry (gradient_compressed_carry_i)
  );

  rgc_carry_save_compressor #(
    .WIDTH    (29),
    .SUBTRACT (1'b1)
  ) u_gradient_imaginary (
    .a     (gradient_sum[2]),
    .b     (gradient_carry[2]),
    .c     (gradient_sum[3]),
    .d     (gradient_carry[3]),
    .sum   (gradient_compressed_sum_q),
    .carry (gradient_compressed_carry_q)
  );

  always_ff @(posedge datapath_clk) begin
    gradient_term_sum_i <= gradient_compressed_sum_i;
    gradient_term_carry_i <= gradient_compressed_carry_i;
    gradient_term_sum_q <= gradient_compressed_sum_q;
    gradient_term_carry_q <= gradient_compressed_carry_q;
    gradient_term_i <= signed'(gradient_term_sum_i + gradient_term_carry_i);
    gradient_term_q <= signed'(gradient_term_sum_q + gradient_term_carry_q);
  end

  // Term k meets accumulator k at the head, three slots after its operands. The low half
  // is added there and the high half with its carry one entry later, to halve the adder.
  assign low_sum_i = 21'(accumulator_low_i[0]) + 21'(gradient_term_i[19:0]);
  assign low_sum_q = 21'(accumulator_low_q[0]) + 21'(gradient_term_q[19:0]);
  assign head_i = {accumulator_high_i[0], accumulator_low_i[0]};
  assign head_q = {accumulator_high_q[0], accumulator_low_q[0]};

  always_ff @(posedge datapath_clk) begin
    for (int k = 0; k < COEFS - 1; k++) begin
      accumulator_low_i[k] <= accumulator_low_i[k+1];
      accumulator_low_q[k] <= accumulator_low_q[k+1];
    end
    for (int k = 0; k < COEFS - 2; k++) begin
      accumulator_high_i[k] <= accumulator_high_i[k+1];
      accumulator_high_q[k] <= accumulator_high_q[k+1];
    end
    accumulator_high_i[COEFS-1] <= accumulator_high_i[0];
    accumulator_high_q[COEFS-1] <= accumulator_high_q[0];
    clear_delayed <= accumulator_clear;
    term_high_i <= gradient_term_i[28:20];
    term_high_q <= gradient_term_q[28:20];
    if (accumulator_clear) begin
      accumulator_low_i[COEFS-1] <= '0;
      accumulator_low_q[COEFS-1] <= '0;
      low_carry_i <= 1'b0;
      low_carry_q <= 1'b0;
    end else begin
      accumulator_low_i[COEFS-1] <= low_sum_i[19:0];
      accumulator_low_q[COEFS-1] <= low_sum_q[19:0];
      low_carry_i <= low_sum_i[20];
      low_carry_q <= low_sum_q[20];
    end
    if (clear_delayed) begin
      accumulator_high_i[COEFS-2] <= '0;
      accumulator_high_q[COEFS-2] <= '0;
    end else begin
      accumulator_high_i[COEFS-2] <= accumulator_high_i[COEFS-1] + 20'(term_high_i) + 20'(low_carry_i);
      accumulator_high_q[COEFS-2] <= accumulator_high_q[COEFS-1] + 20'(term_high_q) + 20'(low_carry_q);
    end
  end

  // COEFFICIENT UPDATE

  logic signed [39:0] shift_full_i;
  logic signed [39:0] shift_full_q;
  logic signed [16:0] shifted_i;
  logic signed [16:0] shifted_q;
  logic               round_up_i;
  logic               round_up_q;
  logic signed [15:0] step_i;
  logic signed [15:0] step_q;

  // Shift first, then add the rounding bit: the half bit of the divisor, which for a
  // negative value counts only when a lower bit is also set.
  assign shift_full_i = head_i >>> shift;
  assign shift_full_q = head_q >>> shift;

  // Each stage loads only in its own cycle of the update sequence.
  always_ff @(posedge datapath_clk) begin
    if (update_read) begin
      shifted_i <= clamp_shifted(shift_full_i);
      shifted_q <= clamp_shifted(shift_full_q);
      round_up_i <= |(head_i[30:0] & round_half) && (!head_i[39] || |(head_i[30:0] & round_mask));
      round_up_q <= |(head_q[30:0] & round_half) && (!head_q[39] || |(head_q[30:0] & round_mask));
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (update_fetch) begin
      step_i <= saturate16(shifted_i + 17'(round_up_i));
      step_q <= saturate16(shifted_q + 17'(round_up_q));
    end
  end

  // The prediction operand register holds the fetched coefficient during the update.
  always_ff @(posedge datapath_clk) begin
    if (update_sum) begin
      updated_i <= saturate14(17'(prediction_coef_i) + 17'(step_i));
      updated_q <= saturate14(17'(prediction_coef_q) + 17'(step_q));
    end
  end

endmodule
