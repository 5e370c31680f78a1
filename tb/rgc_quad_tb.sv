// Testbench of the four-leg stack, driven and checked at the rgc_quad ports.
module rgc_quad_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LEGS = 4;
  localparam int SWITCH_DELAY = 48;            // D, so leg n runs with SET_DELAY = D - 2n
  localparam int MAX_SAMPLES = 1 << 17;
  localparam int MAX_STROBES = 256;
  localparam int ZERO_SET = 16;                // the active registers after reset
  localparam int UNKNOWN_SET = -1;             // a set whose content the bench does not follow
  localparam int ESTIMATE_LAG = 18;            // residual n is corrected with z(n - 18)
  localparam int REQUEST_GAP = 12;             // ring cycles between two requests to one leg
  localparam int FETCH_TRIES = 12;
  localparam real RING_PERIOD_NS = 8.0;

  localparam int ADDRESS_ID = 'h0000;
  localparam int ADDRESS_CONTROL = 'h0001;
  localparam int ADDRESS_DELAY_RES = 'h0002;
  localparam int ADDRESS_COMMAND = 'h0004;
  localparam int ADDRESS_STATUS = 'h0005;
  localparam int ADDRESS_SET_NEXT = 'h0006;
  localparam int ADDRESS_SET_DELAY = 'h0007;
  localparam int ADDRESS_SET_STATUS = 'h0008;
  localparam int ADDRESS_STROBE_COUNT = 'h0009;
  localparam int ADDRESS_CAPTURE_LENGTH = 'h000A;
  localparam int ADDRESS_CORR_LENGTH = 'h000B;
  localparam int ADDRESS_CORR_RESULT = 'h000C;
  localparam int ADDRESS_REPLAY_CONFIG = 'h000D;
  localparam int ADDRESS_GAIN1_I = 'h0010;
  localparam int ADDRESS_COEF_STORE = 'h0100;
  localparam int ADDRESS_ACTIVE_COEF = 'h0200;
  localparam int ADDRESS_CAPTURE = 'h1000;
  localparam int ADDRESS_UNMAPPED = 'h0040;

  localparam logic [31:0] COMMAND_ARM = 32'h02;
  localparam logic [31:0] COMMAND_CAPTURE_START = 32'h04;
  localparam logic [31:0] COMMAND_CORR_START = 32'h08;
  localparam logic [31:0] COMMAND_REPLAY_START = 32'h10;
  localparam logic [31:0] COMMAND_CLEAR_STICKY = 32'h20;

  localparam int STATUS_RES_FILL = 1;
  localparam int STATUS_OBS_FILL = 2;
  localparam int STATUS_CAPTURE_BUSY = 3;
  localparam int STATUS_CAPTURE_DONE = 4;
  localparam int STATUS_CORR_DONE = 6;
  localparam int STATUS_REPLAY_BUSY = 7;
  localparam int STATUS_REPLAY_DONE = 8;
  localparam int STATUS_ARMED = 9;
  localparam int STATUS_SWITCH_PENDING = 10;
  localparam int STATUS_SET_LATE = 16;
  localparam int STATUS_START_REFUSED = 17;
  localparam int STATUS_WRITE_IGNORED = 18;
  localparam logic [31:0] STICKY_MASK = 32'h00070000;

  localparam logic [7:0] FETCH_VALID = 8'h01;
  localparam int FETCH_PENDING = 1;

  // CLOCKS AND RESETS

  real clk_period_ns = 0.8138;
  longint clk_half_ps = 407;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  longint cycle = 0;
  longint ring_cycle = 0;
  longint cycle_limit = 400000;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_half_ps = longint'(clk_period_ns * 500.0 + 0.5);
    forever begin
      #(clk_half_ps * 1.0e-3);
      clk = ~clk;
    end
  end

  // At 813.8 ps every clk rising edge falls on an odd picosecond and every ring edge on an even one, so the two clocks never share an edge that the bench samples on.
  initial begin
    #0.3;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // DEVICE UNDER TEST

  logic stream_valid = 1'b0;
  logic [LEGS-1:0] case_legs = '0;            // the legs that play a case file, none in the stack's own tests
  logic case_ref_valid = 1'b0;
  logic case_res_valid = 1'b0;
  logic case_obs_valid = 1'b0;
  wire ref_valid [LEGS];
  wire res_valid [LEGS];
  wire obs_valid [LEGS];
  wire [15:0] port_ref_i [LEGS];
  wire [15:0] port_ref_q [LEGS];
  wire [15:0] port_res_i [LEGS];
  wire [15:0] port_res_q [LEGS];
  wire [15:0] port_obs_i [LEGS];
  wire [15:0] port_obs_q [LEGS];
  logic [15:0] ref_i = '0;
  logic [15:0] ref_q = '0;
  logic [15:0] res_i = '0;
  logic [15:0] res_q = '0;
  logic [15:0] obs_i = '0;
  logic [15:0] obs_q = '0;
  logic sync_in = 1'b0;
  wire sync_out;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  wire [7:0] ring_out_data;
  wire ring_out_frame;
  wire up_valid [LEGS];
  wire [15:0] up_i [LEGS];
  wire [15:0] up_q [LEGS];
  wire [15:0] scan_out [LEGS];

  // A strobe reaches leg n's sync_in register 2n cycles after leg 0's, so leg n plays a case's streams 2n cycles late.
  logic [98:0] case_word;
  logic [98:0] case_history [2 * LEGS - 2];

  assign case_word = {case_ref_valid, case_res_valid, case_obs_valid, ref_i, ref_q, res_i, res_q, obs_i, obs_q};

  always @(posedge clk) begin
    case_history[0] <= case_word;
    for (int k = 1; k < 2 * LEGS - 2; k++)
      case_history[k] <= case_history[k - 1];
  end

  for (genvar n = 0; n < LEGS; n++) begin : g_port
    wire [98:0] word;
    if (n == 0) begin : g_live
      assign word = case_word;
    end else begin : g_late
      assign word = case_history[2 * n - 1];
    end
    assign ref_valid[n] = stream_valid || (case_legs[n] && word[98]);
    assign res_valid[n] = stream_valid || (case_legs[n] && word[97]);
    assign obs_valid[n] = stream_valid || (case_legs[n] && word[96]);
    assign {port_ref_i[n], port_ref_q[n], port_res_i[n], port_res_q[n], port_obs_i[n], port_obs_q[n]} = case_legs != '0 ? word[95:0] : {ref_i, ref_q, res_i, res_q, obs_i, obs_q};
  end

  rgc_quad dut (
    .clk (clk),
    .ring_clk (ring_clk),
    .rst_n (rst_n),
    .ring_rst_n (ring_rst_n),
    .scan_en (1'b0),
    .test_mode (1'b0),
    .sync_in (sync_in),
    .sync_out (sync_out),
    .ring_in_data (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .leg0_ref_valid (ref_valid[0]),
    .leg0_ref_i (port_ref_i[0]),
    .leg0_ref_q (port_ref_q[0]),
    .leg0_obs_valid (obs_valid[0]),
    .leg0_obs_i (port_obs_i[0]),
    .leg0_obs_q (port_obs_q[0]),
    .leg0_res_valid (res_valid[0]),
    .leg0_res_i (port_res_i[0]),
    .leg0_res_q (port_res_q[0]),
    .leg0_up_valid (up_valid[0]),
    .leg0_up_i (up_i[0]),
    .leg0_up_q (up_q[0]),
    .leg0_scan_in (16'h0000),
    .leg0_scan_out (scan_out[0]),
    .leg1_ref_valid (ref_valid[1]),
    .leg1_ref_i (port_ref_i[1]),
    .leg1_ref_q (port_ref_q[1]),
    .leg1_obs_valid (obs_valid[1]),
    .leg1_obs_i (port_obs_i[1]),
    .leg1_obs_q (port_obs_q[1]),
    .leg1_res_valid (res_valid[1]),
    .leg1_res_i (port_res_i[1]),
    .leg1_res_q (port_res_q[1]),
    .leg1_up_valid (up_valid[1]),
    .leg1_up_i (up_i[1]),
    .leg1_up_q (up_q[1]),
    .leg1_scan_in (16'h0000),
    .leg1_scan_out (scan_out[1]),
    .leg2_ref_valid (ref_valid[2]),
    .leg2_ref_i (port_ref_i[2]),
    .leg2_ref_q (port_ref_q[2]),
    .leg2_obs_valid (obs_valid[2]),
    .leg2_obs_i (port_obs_i[2]),
    .leg2_obs_q (port_obs_q[2]),
    .leg2_res_valid (res_valid[2]),
    .leg2_res_i (port_res_i[2]),
    .leg2_res_q (port_res_q[2]),
    .leg2_up_valid (up_valid[2]),
    .leg2_up_i (up_i[2]),
    .leg2_up_q (up_q[2]),
    .leg2_scan_in (16'h0000),
    .leg2_scan_out (scan_out[2]),
    .leg3_ref_valid (ref_valid[3]),
    .leg3_ref_i (port_ref_i[3]),
    .leg3_ref_q (port_ref_q[3]),
    .leg3_obs_valid (obs_valid[3]),
    .leg3_obs_i (port_obs_i[3]),
    .leg3_obs_q (port_obs_q[3]),
    .leg3_res_valid (res_valid[3]),
    .leg3_res_i (port_res_i[3]),
    .leg3_res_q (port_res_q[3]),
    .leg3_up_valid (up_valid[3]),
    .leg3_up_i (up_i[3]),
    .leg3_up_q (up_q[3]),
    .leg3_scan_in (16'h0000),
    .leg3_scan_out (scan_out[3])
  );

  // RESULTS

  string test_name = "set_switch";
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
  endfunction

  function automatic void finish_bench();
    if (errors == 0) begin
      $display("%s: %0d clk cycles, %0d samples, %0d strobes", test_name, cycle, samples, strobes);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s, %0d errors", test_name, errors);
    end
    $finish;
  endfunction

  function automatic void fatal(string message);
    fail(message);
    finish_bench();
  endfunction

  always @(negedge clk)
    if (cycle > cycle_limit)
      fatal("watchdog");

  // ARITHMETIC

  function automatic longint round_shift(longint value, int shift);
    longint half;
    if (shift == 0)
      return value;
    half = 64'sd1 <<< (shift - 1);
    if (value >= 0)
      return (value + half) >>> shift;
    return -((-value + half) >>> shift);
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint top;
    top = (64'sd1 <<< (bits - 1)) - 1;
    if (value > top)
      return top;
    if (value < -top - 1)
      return -top - 1;
    return value;
  endfunction

  // STREAMS

  bit streaming = 1'b0;
  int samples = 0;                             // reference writes since reset, numbered from 1
  int taps = 4;
  int delay_res = 8;
  longint sample_cycle [MAX_SAMPLES];
  int reference_i [MAX_SAMPLES];
  int reference_q [MAX_SAMPLES];
  int residual_i [MAX_SAMPLES];
  int residual_q [MAX_SAMPLES];
  int basis_i [3][MAX_SAMPLES];
  int basis_q [3][MAX_SAMPLES];
  longint residual_cycle [64] = '{default: -1};  // port cycle and value of recent residuals
  logic [31:0] residual_word [64];

  function automatic int random_sample(int amplitude);
    return int'($urandom_range(2 * amplitude)) - amplitude;
  endfunction

  function automatic int signed_sample(int amplitude, bit negative);
    int magnitude;
    magnitude = int'($urandom_range(amplitude, 256));
    return negative ? -magnitude : magnitude;
  endfunction

  // Set while the correlator sweeps. The reference stays in the first quadrant. The residual matches its sign on
  // I alone and the observation on Q alone, and every odd sample of both matches on neither part.
  bit signs_fixed = 1'b0;

  // The Farrow at mu = 0 returns p1, so the model input of write w is reference w - 1 - d once the fill has passed.
  task automatic form_basis(int w);
    longint x_i;
    longint x_q;
    longint power2;
    longint power4;
    x_i = 0;
    x_q = 0;
    if (w > delay_res + 4) begin
      x_i = longint'(reference_i[w - 1 - delay_res]);
      x_q = longint'(reference_q[w - 1 - delay_res]);
    end
    power2 = round_shift(x_i * x_i + x_q * x_q, 16);
    power4 = round_shift(power2 * power2, 14);
    basis_i[0][w] = int'(saturate(round_shift(x_i, 4), 12));
    basis_q[0][w] = int'(saturate(round_shift(x_q, 4), 12));
    basis_i[1][w] = int'(saturate(round_shift(x_i * power2, 18), 12));
    basis_q[1][w] = int'(saturate(round_shift(x_q * power2, 18), 12));
    basis_i[2][w] = int'(saturate(round_shift(x_i * power4, 18), 12));
    basis_q[2][w] = int'(saturate(round_shift(x_q * power4, 18), 12));
  endtask

  task automatic next_sample();
    int w;
    samples++;
    w = samples;
    if (w >= MAX_SAMPLES)
      fatal("sample store full");
    sample_cycle[w] = cycle;
    if (signs_fixed) begin
      reference_i[w] = signed_sample(20000, 1'b0);
      reference_q[w] = signed_sample(20000, 1'b0);
      residual_i[w] = signed_sample(16000, w[0]);
      residual_q[w] = signed_sample(16000, 1'b1);
      obs_i = 16'(signed_sample(20000, 1'b1));
      obs_q = 16'(signed_sample(20000, w[0]));
    end else begin
      reference_i[w] = random_sample(20000);
      reference_q[w] = random_sample(20000);
      residual_i[w] = random_sample(16000);
      residual_q[w] = random_sample(16000);
      obs_i = 16'(random_sample(20000));
      obs_q = 16'(random_sample(20000));
    end
    form_basis(w);
    ref_i = 16'(reference_i[w]);
    ref_q = 16'(reference_q[w]);
    res_i = 16'(residual_i[w]);
    res_q = 16'(residual_q[w]);
    stream_valid = 1'b1;
    residual_cycle[cycle & 63] = cycle;
    residual_word[cycle & 63] = {res_i, res_q};
  endtask

  // Every leg sees the same three streams, all valids on the same cycle, one sample every two cycles.
  always @(negedge clk) begin
    if (streaming && !stream_valid)
      next_sample();
    else
      stream_valid = 1'b0;
  end

  // COEFFICIENT SETS

  int coef_i [ZERO_SET + 1][16];
  int coef_q [ZERO_SET + 1][16];

  function automatic logic [31:0] coef_word(int set, int k);
    return {2'b00, 14'(coef_i[set][k]), 2'b00, 14'(coef_q[set][k])};
  endfunction

  function automatic logic [31:0] coef_readback(int set, int k);
    return {16'(coef_i[set][k]), 16'(coef_q[set][k])};
  endfunction

  task automatic make_set(int set);
    for (int k = 0; k < 16; k++) begin
      coef_i[set][k] = random_sample(2048);
      coef_q[set][k] = random_sample(2048);
    end
  endtask

  // MODEL

  int switch_write [LEGS][$];                  // first reference write that uses the set
  int switch_set [LEGS][$];
  int taken_count [LEGS] = '{default: 0};

  function automatic int set_at(int leg, int w);
    int set;
    set = ZERO_SET;
    for (int i = 0; i < switch_write[leg].size(); i++)
      if (switch_write[leg][i] <= w)
        set = switch_set[leg][i];
    return set;
  endfunction

  function automatic void estimate(input int w, input int set, output longint estimate_i, output longint estimate_q);
    longint sum_i;
    longint sum_q;
    estimate_i = 0;
    estimate_q = 0;
    for (int o = 0; o < 3; o++) begin
      sum_i = 0;
      sum_q = 0;
      for (int m = 0; m < taps; m++) begin
        if (w - m >= 1) begin
          sum_i += longint'(coef_i[set][taps * o + m]) * basis_i[o][w - m] - longint'(coef_q[set][taps * o + m]) * basis_q[o][w - m];
          sum_q += longint'(coef_i[set][taps * o + m]) * basis_q[o][w - m] + longint'(coef_q[set][taps * o + m]) * basis_i[o][w - m];
        end
      end
      estimate_i += saturate(round_shift(sum_i, 8), 16);
      estimate_q += saturate(round_shift(sum_q, 8), 16);
    end
    estimate_i = saturate(estimate_i, 18);
    estimate_q = saturate(estimate_q, 18);
  endfunction

  // The gains stay at their reset value of 1.0 (FAST_ENABLE is 0), so the estimate is the plain sum of z1, z3 and z5.
  function automatic void expected_up(input int n, input int set, output int up_i_expected, output int up_q_expected);
    longint estimate_i;
    longint estimate_q;
    estimate_i = 0;
    estimate_q = 0;
    if (n - ESTIMATE_LAG >= 1)
      estimate(n - ESTIMATE_LAG, set, estimate_i, estimate_q);
    up_i_expected = int'(saturate(longint'(residual_i[n]) - estimate_i, 16));
    up_q_expected = int'(saturate(longint'(residual_q[n]) - estimate_q, 16));
  endfunction

  function automatic int first_write_at(longint at_cycle);
    for (int w = 1; w <= samples; w++)
      if (sample_cycle[w] >= at_cycle)
        return w;
    return 0;
  endfunction

  // OUTPUT CHECKS

  int outputs [LEGS] = '{default: 0};
  int up_i_seen [LEGS][MAX_SAMPLES];
  int up_q_seen [LEGS][MAX_SAMPLES];
  int checked = 0;
  int model_misses [LEGS] = '{default: 0};
  int cross_misses [LEGS] = '{default: 0};
  bit reset_checks = 1'b0;
  bit ring_reset_checks = 1'b0;
  bit edge_checks = 1'b0;                      // outputs judged against rst_n pulses in traffic
  bit sync_held = 1'b0;                        // sync_in held high across a release of rst_n
  bit running = 1'b0;
  logic [15:0] sync_history = '0;

  always @(posedge clk)
    sync_history <= {sync_history[14:0], sync_in};

  always @(negedge clk) begin
    int n;
    for (int leg = 0; leg < LEGS; leg++) begin
      if (reset_checks && up_valid[leg] !== 1'b0)
        fail($sformatf("leg %0d up_valid not low in reset", leg));
      if (running && scan_out[leg] !== 16'h0000)
        fail($sformatf("leg %0d scan_out is %h in functional use", leg, scan_out[leg]));
      if (running && case_legs == '0 && !edge_checks && up_valid[leg] === 1'b1) begin
        outputs[leg]++;
        n = outputs[leg];
        if (n > samples || sample_cycle[n] + 2 != cycle)
          fatal($sformatf("leg %0d output %0d is not two cycles after its residual", leg, n));
        up_i_seen[leg][n] = int'($signed(up_i[leg]));
        up_q_seen[leg][n] = int'($signed(up_q[leg]));
      end
    end
    if (reset_checks && sync_out !== 1'b0)
      fail("sync_out not low in reset");
    if (running && sync_held && sync_out !== 1'b0)
      fail("sync_out passed on a sync_in level held across the release of rst_n");
    if (running && !sync_held && sync_out !== sync_history[7])
      fail($sformatf("sync_out is %b, sync_in eight cycles earlier was %b", sync_out, sync_history[7]));
  end

  // Each leg's samples are compared with the model under the set that its SET_STATUS reported, and with every other leg on the same set. At a switch the two sets must give different outputs, or a late switch would pass unseen.
  int check_horizon = 0;

  function automatic void compare_samples(int last);
    int w;
    int set;
    int old_set;
    int expected_i;
    int expected_q;
    int old_i;
    int old_q;
    int reference_leg [ZERO_SET + 1];
    for (int n = checked + 1; n <= last; n++) begin
      w = n - ESTIMATE_LAG;
      for (int s = 0; s <= ZERO_SET; s++)
        reference_leg[s] = -1;
      for (int leg = 0; leg < LEGS; leg++) begin
        set = w >= 1 ? set_at(leg, w) : ZERO_SET;
        old_set = w >= 2 ? set_at(leg, w - 1) : ZERO_SET;
        if (set == UNKNOWN_SET)
          continue;
        expected_up(n, set, expected_i, expected_q);
        if (up_i_seen[leg][n] != expected_i || up_q_seen[leg][n] != expected_q) begin
          model_misses[leg]++;
          if (model_misses[leg] <= 3)
            fail($sformatf("leg %0d sample %0d (z of write %0d, set %0d): up %0d %0d, model %0d %0d",
                           leg, n, w, set, up_i_seen[leg][n], up_q_seen[leg][n], expected_i, expected_q));
        end
        if (old_set != set && old_set != UNKNOWN_SET) begin
          expected_up(n, old_set, old_i, old_q);
          if (old_i == expected_i && old_q == expected_q)
            fail($sformatf("leg %0d sample %0d gives the same output on sets %0d and %0d", leg, n, old_set, set));
        end
        if (reference_leg[set] < 0) begin
          reference_leg[set] = leg;
        end else if (up_i_seen[leg][n] != up_i_seen[reference_leg[set]][n] || up_q_seen[leg][n] != up_q_seen[reference_leg[set]][n]) begin
          cross_misses[leg]++;
          if (cross_misses[leg] <= 3)
            fail($sformatf("sample %0d on set %0d: leg %0d up %0d %0d, leg %0d up %0d %0d", n, set,
                           leg, up_i_seen[leg][n], up_q_seen[leg][n],
                           reference_leg[set], up_i_seen[reference_leg[set]][n], up_q_seen[reference_leg[set]][n]));
        end
      end
    end
    checked = last;
  endfunction

  // The comparison runs in this one process for the same reason as the ring controller below.
  initial forever begin
    wait (check_horizon > checked);
    compare_samples(check_horizon);
  end

  task automatic check_outputs();
    int last;
    last = outputs[0];
    for (int leg = 1; leg < LEGS; leg++)
      if (outputs[leg] < last)
        last = outputs[leg];
    check_horizon = last;
    wait (checked >= check_horizon);
  endtask

  // RING

  logic [63:0] sent_bytes [$];
  int sent_length [$];
  longint sent_ring_cycle [$];
  int packets_sent = 0;
  int packets_seen = 0;
  logic [47:0] fetch_reply [1024];
  longint frame_fall_cycle = 0;                // clk cycle in which the last packet's frame fell at ring_in
  longint frame_fall_ring_cycle = 0;
  longint leg_free_ring_cycle [LEGS] = '{default: 0};
  longint aligned_phase_ps = -1;
  int drops_expected [LEGS] = '{default: 0};
  logic [63:0] packet_tail = {8{8'hA5}};       // bytes 16 to 23 of a long packet
  logic [63:0] sent_tail [$];

  // Bytes 8 to 15 and from 24 on are filler.
  function automatic logic [7:0] ring_byte(logic [63:0] head, logic [63:0] tail, int i);
    if (i < 8)
      return head[63 - 8 * i -: 8];
    if (i >= 16 && i < 24)
      return tail[63 - 8 * (i - 16) -: 8];
    return 8'hA5;
  endfunction

  task automatic ring_send(logic [63:0] bytes, int length);
    sent_bytes.push_back(bytes);
    sent_length.push_back(length);
    sent_tail.push_back(packet_tail);
    for (int i = 0; i < length; i++) begin
      @(negedge ring_clk);
      if (i == 0)
        sent_ring_cycle.push_back(ring_cycle);
      ring_in_frame = 1'b1;
      ring_in_data = ring_byte(bytes, packet_tail, i);
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = '0;
    frame_fall_cycle = cycle;
    frame_fall_ring_cycle = ring_cycle;
    packets_sent++;
  endtask

  // Leg 3 shows every packet two ring cycles a leg later, with the hop count four lower and a fetch's reply filled in.
  logic [63:0] out_bytes = '0;
  logic [7:0] out_later [32];                  // bytes from 8 on
  int out_length = 0;
  longint out_first_cycle = 0;
  bit out_active = 1'b0;

  task automatic finish_packet();
    logic [63:0] expected;
    logic [63:0] tail;
    int length;
    longint first_cycle;
    if (sent_bytes.size() == 0) begin
      fail("ring_out carries a packet that was never sent");
      return;
    end
    expected = sent_bytes.pop_front();
    length = sent_length.pop_front();
    tail = sent_tail.pop_front();
    first_cycle = sent_ring_cycle.pop_front();
    if (out_length != length)
      fail($sformatf("ring_out packet %0d has %0d bytes, sent %0d", packets_seen, out_length, length));
    if (out_first_cycle != first_cycle + 2 * LEGS)
      fail($sformatf("ring_out packet %0d starts %0d ring cycles after ring_in", packets_seen, out_first_cycle - first_cycle));
    if (out_bytes[63:56] != expected[63:56] - 8'(LEGS))
      fail($sformatf("ring_out packet %0d hop count %h, sent %h", packets_seen, out_bytes[63:56], expected[63:56]));
    if (length >= 2 && out_bytes[55:48] != expected[55:48])
      fail($sformatf("ring_out packet %0d command %h, sent %h", packets_seen, out_bytes[55:48], expected[55:48]));
    if (expected[55:48] == 8'h03)
      fetch_reply[packets_seen % 1024] = out_bytes[47:0];
    else if (length == 8 && out_bytes[47:0] != expected[47:0])
      fail($sformatf("ring_out packet %0d body %h, sent %h", packets_seen, out_bytes[47:0], expected[47:0]));
    else if (length == 4 && out_bytes[47:32] != expected[47:32])
      fail($sformatf("ring_out packet %0d address %h, sent %h", packets_seen, out_bytes[47:32], expected[47:32]));
    for (int i = 8; i < length && i < out_length && i < 32; i++)
      if (out_later[i] != ring_byte(expected, tail, i)) begin
        fail($sformatf("ring_out packet %0d byte %0d is %h, sent %h", packets_seen, i, out_later[i], ring_byte(expected, tail, i)));
        break;
      end
    packets_seen++;
  endtask

  always @(negedge ring_clk) begin
    if (ring_reset_checks && ring_out_frame !== 1'b0)
      fail("ring_out_frame not low in ring reset");
    if (running && ring_out_frame === 1'b1) begin
      if (!out_active) begin
        out_active = 1'b1;
        out_length = 0;
        out_bytes = '0;
        out_first_cycle = ring_cycle;
      end
      if (out_length < 8)
        out_bytes[63 - 8 * out_length -: 8] = ring_out_data;
      else if (out_length < 32)
        out_later[out_length] = ring_out_data;
      out_length++;
    end else if (out_active) begin
      out_active = 1'b0;
      finish_packet();
    end
  end

  // RING CONTROLLER

  // The tests hand ring requests to one process rather than call the ring tasks directly, because Verilator expands a task at every call and the bench then takes minutes to compile.
  localparam int REQUEST_WRITE = 0;
  localparam int REQUEST_ALIGNED_WRITE = 1;
  localparam int REQUEST_READ = 2;
  localparam int REQUEST_COLLECT = 3;
  localparam int REQUEST_FETCH = 4;
  localparam int REQUEST_PACKET = 5;

  bit request_busy = 1'b0;
  int request_kind = 0;
  int request_leg = 0;
  int request_address = 0;
  logic [31:0] request_data = '0;
  logic [63:0] request_packet = '0;
  int request_length = 8;
  logic [47:0] request_reply = '0;

  task automatic wait_leg_free(int leg);
    while (ring_cycle < leg_free_ring_cycle[leg])
      @(negedge ring_clk);
  endtask

  // An aligned write ends on a ring edge at the same phase against clk as the first one, so the clk side of its leg sees it on the same cycle each time.
  task automatic wait_aligned();
    longint fall_ps;
    longint phase_ps;
    forever begin
      @(negedge ring_clk);
      fall_ps = longint'($realtime * 1000.0 + 0.5) + 9 * longint'(RING_PERIOD_NS * 1000.0);
      phase_ps = (fall_ps - clk_half_ps) % (2 * clk_half_ps);
      if (aligned_phase_ps < 0)
        aligned_phase_ps = phase_ps;
      if (phase_ps == aligned_phase_ps)
        break;
    end
  endtask

  task automatic fetch_once(int leg, int length, output logic [47:0] reply);
    int sequence_number;
    longint deadline;
    sequence_number = packets_sent;
    ring_send({8'(leg), 8'h03, 48'h0}, length);
    deadline = ring_cycle + 40;
    while (packets_seen <= sequence_number) begin
      @(negedge ring_clk);
      if (ring_cycle > deadline)
        fatal($sformatf("no reply to a fetch from leg %0d", leg));
    end
    reply = fetch_reply[sequence_number % 1024];
  endtask

  // A fetch is repeated while the read is pending. Its reply must show VALID alone and no drops beyond those that the test made.
  task automatic collect_reply(int leg, int address, output logic [31:0] data);
    logic [47:0] reply;
    logic [7:0] status;
    logic [7:0] drops;
    for (int tries = 0; tries < FETCH_TRIES; tries++) begin
      fetch_once(leg, 8, reply);
      {status, drops, data} = reply;
      if (!status[FETCH_PENDING])
        break;
    end
    if (drops != 8'(drops_expected[leg]))
      fail($sformatf("leg %0d drop count %0d, expected %0d", leg, drops, drops_expected[leg]));
    if (status != FETCH_VALID)
      fail($sformatf("leg %0d read of %h: fetch status %h", leg, address, status));
  endtask

  initial forever begin
    wait (request_busy);
    if (request_kind == REQUEST_COLLECT) begin
      collect_reply(request_leg, request_address, request_data);
    end else if (request_kind == REQUEST_FETCH) begin
      fetch_once(request_leg, request_length, request_reply);
    end else begin
      if (request_kind != REQUEST_PACKET)
        wait_leg_free(request_leg);
      if (request_kind == REQUEST_ALIGNED_WRITE)
        wait_aligned();
      if (request_kind == REQUEST_READ) begin
        request_packet = {8'(request_leg), 8'h02, 16'(request_address), 32'h0};
        request_length = 4;
      end else if (request_kind != REQUEST_PACKET) begin
        request_packet = {8'(request_leg), 8'h01, 16'(request_address), request_data};
        request_length = 8;
      end
      ring_send(request_packet, request_length);
      if (request_kind != REQUEST_PACKET)
        leg_free_ring_cycle[request_leg] = frame_fall_ring_cycle + longint'(REQUEST_GAP);
    end
    request_busy = 1'b0;
  end

  task automatic transact(int kind, int leg, int address, inout logic [31:0] data);
    request_kind = kind;
    request_leg = leg;
    request_address = address;
    request_data = data;
    request_length = 8;
    request_busy = 1'b1;
    wait (!request_busy);
    data = request_data;
  endtask

  // A packet goes out as given, with no wait for an earlier request to its leg.
  task automatic send_packet(logic [63:0] bytes, int length);
    request_kind = REQUEST_PACKET;
    request_packet = bytes;
    request_length = length;
    request_busy = 1'b1;
    wait (!request_busy);
  endtask

  task automatic fetch(int leg, int length, output logic [7:0] status, output logic [7:0] drops, output logic [31:0] data);
    request_kind = REQUEST_FETCH;
    request_leg = leg;
    request_length = length;
    request_busy = 1'b1;
    wait (!request_busy);
    {status, drops, data} = request_reply;
  endtask

  // REGISTER ACCESS

  task automatic write_register(int leg, int address, logic [31:0] data);
    transact(REQUEST_WRITE, leg, address, data);
  endtask

  task automatic send_aligned(int leg, int address, logic [31:0] data);
    transact(REQUEST_ALIGNED_WRITE, leg, address, data);
  endtask

  task automatic read_register(int leg, int address, output logic [31:0] data);
    data = '0;
    transact(REQUEST_READ, leg, address, data);
    transact(REQUEST_COLLECT, leg, address, data);
  endtask

  task automatic read_all(int address, output logic [31:0] data [LEGS]);
    for (int leg = 0; leg < LEGS; leg++) begin
      data[leg] = '0;
      transact(REQUEST_READ, leg, address, data[leg]);
    end
    for (int leg = 0; leg < LEGS; leg++)
      transact(REQUEST_COLLECT, leg, address, data[leg]);
  endtask

  task automatic write_all(int address, logic [31:0] data);
    for (int leg = 0; leg < LEGS; leg++)
      write_register(leg, address, data);
  endtask

  task automatic expect_all(int address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data [LEGS];
    read_all(address, data);
    for (int leg = 0; leg < LEGS; leg++)
      if ((data[leg] & mask) != (expected & mask))
        fail($sformatf("leg %0d %s reads %h, expected %h under mask %h", leg, what, data[leg], expected, mask));
  endtask

  task automatic wait_status(int leg, int bit_number, logic value, int tries);
    logic [31:0] status;
    for (int i = 0; i < tries; i++) begin
      read_register(leg, ADDRESS_STATUS, status);
      if (status[bit_number] == value)
        return;
      repeat (4) @(negedge ring_clk);
    end
    fatal($sformatf("leg %0d STATUS bit %0d never reached %b", leg, bit_number, value));
  endtask

  task automatic load_set(int leg, int set);
    for (int k = 0; k < 3 * taps; k++)
      write_register(leg, ADDRESS_COEF_STORE + 16 * set + k, coef_word(set, k));
  endtask

  task automatic load_set_all(int set);
    for (int k = 0; k < 3 * taps; k++)
      write_all(ADDRESS_COEF_STORE + 16 * set + k, coef_word(set, k));
  endtask

  // SYNC STROBE

  int strobes = 0;
  longint strobe_cycle [MAX_STROBES];
  longint stream_start_cycle = 0;

  task automatic pulse_sync(longint at_cycle);
    do
      @(negedge clk);
    while (cycle < at_cycle);
    if (cycle != at_cycle)
      fatal($sformatf("sync pulse asked for cycle %0d, now %0d", at_cycle, cycle));
    sync_in = 1'b1;
    strobes++;
    if (strobes >= MAX_STROBES)
      fatal("too many strobes");
    strobe_cycle[strobes] = cycle;
    @(negedge clk);
    sync_in = 1'b0;
  endtask

  task automatic pulse_sync_with_parity(int parity);
    longint at_cycle;
    at_cycle = cycle + 4;
    if ((at_cycle - stream_start_cycle) % 2 != longint'(parity))
      at_cycle++;
    pulse_sync(at_cycle);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // SET SWITCH

  // A set reported by SET_STATUS applies from the first reference write at the switch point, the strobe cycle at leg 0's sync_in register plus D.
  task automatic note_set_status(int leg, logic [31:0] value, bit followed);
    int count;
    int w;
    longint switch_cycle;
    if (!value[8])
      return;
    count = int'(value[31:16]);
    if (count == taken_count[leg])
      return;
    if (count < 1 || count > strobes) begin
      fail($sformatf("leg %0d SET_STATUS %h names strobe %0d of %0d", leg, value, count, strobes));
      return;
    end
    switch_cycle = strobe_cycle[count] + 1 + longint'(SWITCH_DELAY);
    w = first_write_at(switch_cycle);
    if (w == 0)
      fatal($sformatf("leg %0d switch point %0d lies beyond the stream", leg, switch_cycle));
    switch_write[leg].push_back(w);
    switch_set[leg].push_back(followed ? int'(value[3:0]) : UNKNOWN_SET);
    taken_count[leg] = count;
  endtask

  task automatic expect_switch(int leg, logic [31:0] value, int set, int count);
    if (!value[8] || value[3:0] != 4'(set) || value[31:16] != 16'(count))
      fail($sformatf("leg %0d SET_STATUS %h, expected set %0d taken at strobe %0d", leg, value, set, count));
  endtask

  task automatic expect_settled(int leg, logic [31:0] status);
    if (status[STATUS_ARMED] || status[STATUS_SWITCH_PENDING] || status[STATUS_SET_LATE])
      fail($sformatf("leg %0d STATUS %h after the switch (armed, pending or late)", leg, status));
  endtask

  task automatic arm_all(int set);
    write_all(ADDRESS_SET_NEXT, set);
    write_all(ADDRESS_COMMAND, COMMAND_ARM);
    for (int leg = 0; leg < LEGS; leg++)
      wait_leg_free(leg);
  endtask

  task automatic settle_and_check(int set);
    logic [31:0] set_status [LEGS];
    logic [31:0] status [LEGS];
    wait_cycles(SWITCH_DELAY + 100);
    read_all(ADDRESS_SET_STATUS, set_status);
    for (int leg = 0; leg < LEGS; leg++) begin
      expect_switch(leg, set_status[leg], set, strobes);
      note_set_status(leg, set_status[leg], 1'b1);
    end
    read_all(ADDRESS_STATUS, status);
    for (int leg = 0; leg < LEGS; leg++)
      expect_settled(leg, status[leg]);
    wait_cycles(2 * ESTIMATE_LAG + 40);
    check_outputs();
  endtask

  task automatic switch_all(int set, int parity);
    arm_all(set);
    pulse_sync_with_parity(parity);
    settle_and_check(set);
  endtask

  task automatic check_active(int set);
    expect_all(ADDRESS_ACTIVE_COEF, coef_readback(set, 0), 32'hFFFFFFFF, "ACTIVE_COEF 0");
    expect_all(ADDRESS_ACTIVE_COEF + 3 * taps - 1, coef_readback(set, 3 * taps - 1), 32'hFFFFFFFF, "last ACTIVE_COEF");
  endtask

  task automatic check_sticky_clear();
    logic [31:0] status [LEGS];
    read_all(ADDRESS_STATUS, status);
    for (int leg = 0; leg < LEGS; leg++)
      if (status[leg][STATUS_SET_LATE] || status[leg][STATUS_START_REFUSED] || status[leg][STATUS_WRITE_IGNORED])
        fail($sformatf("leg %0d STATUS %h has a sticky flag set", leg, status[leg]));
  endtask

  // RESET IN TRAFFIC

  // rst_n low at the port from cycle fall to cycle rise - 1. The edges reach the logic two to three cycles after
  // the pin, so a residual at most two cycles after either edge may or may not be taken, and none between is.
  localparam int KIND_MANDATORY = 0;
  localparam int KIND_OPTIONAL = 1;
  localparam int KIND_ABSENT = 2;
  localparam longint NEVER = 64'h7FFFFFFFFFFFFFFF;

  int edge_pulses = 0;
  longint edge_fall [4];
  longint edge_rise [4];
  int edge_outputs [LEGS] = '{default: 0};

  function automatic int residual_kind(longint t);
    for (int k = 0; k < edge_pulses; k++) begin
      if ((t >= edge_fall[k] && t <= edge_fall[k] + 2) || (edge_rise[k] != NEVER && t >= edge_rise[k] + 2 && t <= edge_rise[k] + 4))
        return KIND_OPTIONAL;
      if (t >= edge_fall[k] + 3 && (edge_rise[k] == NEVER || t <= edge_rise[k] + 1))
        return KIND_ABSENT;
    end
    return KIND_MANDATORY;
  endfunction

  // The active set is the zero set throughout, and MODEL_ENABLE is 0 after the reset, so every output equals its residual.
  always @(negedge clk) begin
    longint t;
    int kind;
    logic present;
    if (edge_checks) begin
      t = cycle - 2;
      present = residual_cycle[t & 63] == t;
      kind = residual_kind(t);
      for (int leg = 0; leg < LEGS; leg++) begin
        if (up_valid[leg] === 1'b1) begin
          if (!present)
            fail($sformatf("leg %0d up_valid with no residual two cycles before", leg));
          else if (kind == KIND_ABSENT)
            fail($sformatf("leg %0d took the residual of cycle %0d, %0d cycles after rst_n fell and %0d after it rose", leg, t, t - edge_fall[edge_pulses - 1], edge_rise[edge_pulses - 1] == NEVER ? -1 : t - edge_rise[edge_pulses - 1]));
          else if ({up_i[leg], up_q[leg]} != residual_word[t & 63])
            fail($sformatf("leg %0d residual of cycle %0d: up %h, expected the residual %h", leg, t, {up_i[leg], up_q[leg]}, residual_word[t & 63]));
          edge_outputs[leg]++;
        end else if (up_valid[leg] !== 1'b0) begin
          fail($sformatf("leg %0d up_valid is unknown", leg));
        end else if (present && kind == KIND_MANDATORY) begin
          fail($sformatf("leg %0d residual of cycle %0d gave no output", leg, t));
        end
      end
    end
  end

  task automatic clk_reset_in_traffic(int length, int parity);
    longint at_cycle;
    at_cycle = cycle + 40;
    if ((at_cycle + length - stream_start_cycle) % 2 != longint'(parity))
      at_cycle++;
    do
      @(negedge clk);
    while (cycle < at_cycle);
    rst_n = 1'b0;
    edge_fall[edge_pulses] = cycle;
    edge_rise[edge_pulses] = NEVER;
    edge_pulses++;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    edge_rise[edge_pulses - 1] = cycle;
  endtask

  // Two pulses whose releases fall on either sample phase, so that a residual meets the pin's rising edge and the
  // cycle after it. The stack's own outputs stop being counted here and are judged against the residuals alone.
  task automatic reset_in_traffic();
    check_outputs();
    edge_checks = 1'b1;
    clk_reset_in_traffic(20, 0);
    clk_reset_in_traffic(23, 1);
    wait_cycles(200);
    expect_all(ADDRESS_CONTROL, 32'h00000A00, 32'hFFFFFFFF, "CONTROL after rst_n");
    expect_all(ADDRESS_SET_DELAY, 32'h0000FFFF, 32'hFFFFFFFF, "SET_DELAY after rst_n");
    expect_all(ADDRESS_STROBE_COUNT, 0, 32'h0000FFFF, "STROBE_COUNT after rst_n");
    for (int leg = 0; leg < LEGS; leg++)
      if (edge_outputs[leg] < 100)
        fail($sformatf("leg %0d gave %0d outputs around the rst_n pulses", leg, edge_outputs[leg]));
  endtask

  // START UP

  task automatic release_resets();
    repeat (4) @(negedge ring_clk);
    reset_checks = 1'b1;
    ring_reset_checks = 1'b1;
    repeat (3) @(negedge ring_clk);
    ring_reset_checks = 1'b0;
    ring_rst_n = 1'b1;
    @(negedge clk);
    reset_checks = 1'b0;
    rst_n = 1'b1;
    running = 1'b1;
  endtask

  task automatic start_up();
    logic [31:0] id [LEGS];
    release_resets();
    wait_cycles(12);
    streaming = 1'b1;
    stream_start_cycle = cycle + 1;
    repeat (10) @(negedge ring_clk);
    read_all(ADDRESS_ID, id);
    for (int leg = 0; leg < LEGS; leg++)
      if (id[leg][31:4] != 28'h5247431 || id[leg][3:0] < 3 || id[leg][3:0] > 5 || id[leg] != id[0])
        fatal($sformatf("leg %0d ID %h", leg, id[leg]));
    taps = int'(id[0][3:0]);
    expect_all(ADDRESS_DELAY_RES, 32'h00000008, 32'hFFFFFFFF, "DELAY_RES");
  endtask

  task automatic configure(bit program_delay);
    write_all(ADDRESS_CONTROL, 32'h00000A01);
    if (program_delay)
      for (int leg = 0; leg < LEGS; leg++)
        write_register(leg, ADDRESS_SET_DELAY, SWITCH_DELAY - 2 * leg);
  endtask

  `include "rgc_quad_case.svh"
  `include "rgc_quad_ring_errors.svh"

  // LONG PACKETS

  // Bytes 16 to 23 repeat a well-formed write or fetch to the same leg. Both packets have the wrong length, so the
  // leg must drop and count them and pass them on whole, with no reply in any byte past 7.
  task automatic long_packets();
    logic [31:0] data;
    for (int leg = 0; leg < LEGS; leg++)
      write_register(leg, ADDRESS_SET_NEXT, 12 - leg);
    for (int leg = 0; leg < LEGS; leg++) begin
      packet_tail = {8'(leg), 8'h01, 16'(ADDRESS_SET_NEXT), 32'h00000003};
      send_malformed(leg, 8'h01, ADDRESS_SET_NEXT, 24, 1'b1);
      packet_tail = {8'(leg), 8'h03, 48'h0};
      send_malformed(leg, 8'h03, 0, 24, 1'b1);
    end
    packet_tail = {8{8'hA5}};
    check_drops("packets of 24 bytes");
    for (int leg = 0; leg < LEGS; leg++) begin
      read_register(leg, ADDRESS_SET_NEXT, data);
      if (data != 32'(12 - leg))
        fail($sformatf("leg %0d SET_NEXT reads %h after writes of 24 bytes", leg, data));
    end
  endtask

  // READS AT THE RELEASE OF RST_N

  localparam int RELEASE_FIRST = -1;           // packet end at the leg, in ring cycles after the release
  localparam int RELEASE_LAST = 5;

  // A read that ends while the handshake leaves a clk reset is either dropped, as one that found the clk domain in
  // reset, or waits and runs. Each trial pulses rst_n and moves the end of the read at the leg by one ring cycle
  // against the release. The two registers read in turn differ, so a fetch tells a read that ran from the last one.
  task automatic reads_across_release();
    logic [31:0] id;
    logic [31:0] last_value [LEGS];
    int last_address [LEGS];
    int address;
    logic [31:0] value;
    logic [7:0] status;
    logic [7:0] drops;
    logic [31:0] data;
    longint fall_ring_cycle;
    longint rise_ring_cycle;
    int dropped [LEGS];
    int ran [LEGS];

    read_register(0, ADDRESS_ID, id);
    for (int leg = 0; leg < LEGS; leg++) begin
      read_register(leg, ADDRESS_ID, last_value[leg]);
      last_address[leg] = ADDRESS_ID;
      dropped[leg] = 0;
      ran[leg] = 0;
    end

    for (int offset = RELEASE_FIRST; offset <= RELEASE_LAST; offset++)
      for (int leg = 0; leg < LEGS; leg++) begin
        address = last_address[leg] == ADDRESS_ID ? ADDRESS_SET_DELAY : ADDRESS_ID;
        value = address == ADDRESS_ID ? id : 32'h0000FFFF;

        // rst_n held for at least four ring cycles
        @(negedge ring_clk);
        rst_n = 1'b0;
        fall_ring_cycle = ring_cycle + 9;
        rise_ring_cycle = fall_ring_cycle + 2 * leg - offset;
        fork
          begin
            while (ring_cycle < fall_ring_cycle - 5)
              @(negedge ring_clk);
            send_packet({8'(leg), 8'h02, 16'(address), 32'h0}, 4);
          end
          begin
            while (ring_cycle < rise_ring_cycle)
              @(negedge ring_clk);
            @(negedge clk);
            rst_n = 1'b1;
          end
        join
        if (frame_fall_ring_cycle != fall_ring_cycle)
          fatal($sformatf("read packet ended in ring cycle %0d, planned %0d", frame_fall_ring_cycle, fall_ring_cycle));

        repeat (10) @(negedge ring_clk);
        for (int tries = 0; ; tries++) begin
          fetch(leg, 8, status, drops, data);
          if (!status[FETCH_PENDING] || tries >= FETCH_TRIES)
            break;
        end
        if (status == FETCH_VALID && drops == 8'(drops_expected[leg] + 1) && data == last_value[leg]) begin
          dropped[leg]++;
          drops_expected[leg]++;
        end else if (status == FETCH_VALID && drops == 8'(drops_expected[leg]) && data == value) begin
          ran[leg]++;
          last_value[leg] = value;
          last_address[leg] = address;
        end else begin
          fail($sformatf("leg %0d read of %h ending %0d ring cycles after rst_n rose: status %h drops %0d data %h", leg, address, offset, status, drops, data));
        end
      end

    for (int leg = 0; leg < LEGS; leg++) begin
      $display("leg %0d: of the reads swept across the release of rst_n %0d were dropped and %0d ran", leg, dropped[leg], ran[leg]);
      if (dropped[leg] == 0 || ran[leg] == 0)
        fail($sformatf("leg %0d: the sweep never crossed the release of rst_n", leg));
    end
  endtask

  // TESTS

  localparam int SET_A = 3;
  localparam int SET_B = 9;
  localparam int SET_SOURCE = 12;
  localparam int SET_TARGET = 13;
  localparam int SET_SPARE = 14;

  // All four legs take sets A, B and A again on three strobes of both sample phases.
  task automatic test_set_switch();
    logic [31:0] value [LEGS];
    start_up();
    configure(1'b1);
    load_set_all(SET_A);
    load_set_all(SET_B);
    expect_all(ADDRESS_COEF_STORE + 16 * SET_A, coef_readback(SET_A, 0), 32'hFFFFFFFF, "COEF_STORE of set A");
    expect_all(ADDRESS_COEF_STORE + 16 * SET_B + 3 * taps - 1, coef_readback(SET_B, 3 * taps - 1), 32'hFFFFFFFF, "COEF_STORE of set B");
    read_all(ADDRESS_SET_DELAY, value);
    for (int leg = 0; leg < LEGS; leg++)
      if (value[leg] != SWITCH_DELAY - 2 * leg)
        fail($sformatf("leg %0d SET_DELAY reads %h", leg, value[leg]));
    expect_all(ADDRESS_STROBE_COUNT, 0, 32'h0000FFFF, "STROBE_COUNT");

    switch_all(SET_A, 0);
    check_active(SET_A);
    switch_all(SET_B, 1);
    check_active(SET_B);
    switch_all(SET_A, 0);
    check_active(SET_A);

    expect_all(ADDRESS_STROBE_COUNT, strobes, 32'h0000FFFF, "STROBE_COUNT");
    check_sticky_clear();
  endtask

  int calibration_trials = 0;

  // Leg 3 alone takes the target set. The outcome is the target's word 0, from before (0) or after (1) the write-back.
  task automatic calibration_trial(longint offset, bit wait_for_done, logic [31:0] marker, logic [31:0] written, output bit after, output longint used_offset);
    logic [31:0] active;
    logic [31:0] set_status;
    longint anchor;
    write_register(3, ADDRESS_COEF_STORE + 16 * SET_TARGET, marker);
    write_register(3, ADDRESS_COMMAND, COMMAND_ARM);
    send_aligned(3, ADDRESS_COMMAND, COMMAND_REPLAY_START);
    anchor = frame_fall_cycle;
    if (wait_for_done) begin
      wait_status(3, STATUS_REPLAY_DONE, 1'b1, 40);
      pulse_sync(cycle + 1);
    end else begin
      pulse_sync(anchor + offset);
    end
    used_offset = strobe_cycle[strobes] - anchor;
    wait_cycles(SWITCH_DELAY + 100);
    read_register(3, ADDRESS_SET_STATUS, set_status);
    if (!set_status[8] || set_status[3:0] != 4'(SET_TARGET) || set_status[31:16] != 16'(strobes))
      fail($sformatf("leg 3 SET_STATUS %h in a calibration trial at offset %0d", set_status, used_offset));
    note_set_status(3, set_status, 1'b0);
    wait_status(3, STATUS_REPLAY_BUSY, 1'b0, 40);
    read_register(3, ADDRESS_ACTIVE_COEF, active);
    after = active == written;
    if (!wait_for_done && active != written && active != {{2{marker[29]}}, marker[29:16], {2{marker[13]}}, marker[13:0]})
      fail($sformatf("leg 3 active word 0 is %h at strobe offset %0d, neither %h nor %h", active, used_offset, marker, written));
    calibration_trials++;
  endtask

  // Leg 3 runs a replay whose write-back meets its strobe, while all four legs switch.
  task automatic test_set_switch_write_back();
    logic [31:0] written;
    logic [31:0] stored;
    logic [31:0] marker;
    longint low;
    longint high;
    longint middle;
    longint used;
    bit after;

    start_up();
    configure(1'b1);
    load_set_all(SET_A);
    load_set_all(SET_B);
    load_set(3, SET_SOURCE);
    load_set(3, SET_TARGET);

    // capture for the replay
    write_register(3, ADDRESS_CAPTURE_LENGTH, 4);
    write_register(3, ADDRESS_REPLAY_CONFIG, {11'h0, 5'd10, 4'h0, 4'h0, 4'(SET_TARGET), 4'(SET_SOURCE)});
    write_register(3, ADDRESS_SET_NEXT, SET_TARGET);
    write_register(3, ADDRESS_COMMAND, COMMAND_CAPTURE_START);
    wait_status(3, STATUS_CAPTURE_DONE, 1'b1, 40);

    // upper bound, strobe after the replay is done
    calibration_trial(0, 1'b1, coef_word(SET_TARGET, 0), 32'h0, after, high);
    read_register(3, ADDRESS_ACTIVE_COEF, written);
    read_register(3, ADDRESS_COEF_STORE + 16 * SET_TARGET, stored);
    if (stored != written)
      fail($sformatf("leg 3 took word 0 %h, the store holds %h", written, stored));
    marker = {2'b00, written[29:16], 2'b00, written[13:0] ^ 14'h0001};

    // search for the first offset whose preload waits for the write-back
    low = 2;
    calibration_trial(low, 1'b0, marker, written, after, used);
    if (after)
      fail("leg 3 preload right after REPLAY_START already holds the replay result");
    while (high - low > 1) begin
      middle = (low + high) / 2;
      calibration_trial(middle, 1'b0, marker, written, after, used);
      if (after)
        high = middle;
      else
        low = middle;
    end
    $display("leg 3: the write-back holds the coefficient port for a strobe %0d cycles after the REPLAY_START packet, %0d trials", high, calibration_trials);

    // the boundary must repeat, or the main trials below miss it
    calibration_trial(high - 1, 1'b0, marker, written, after, used);
    if (after)
      fail($sformatf("leg 3 preload at strobe offset %0d now holds the replay result", high - 1));
    calibration_trial(high, 1'b0, marker, written, after, used);
    if (!after)
      fail($sformatf("leg 3 preload at strobe offset %0d no longer waits for the write-back", high));

    // all legs back on one set
    switch_all(SET_A, 0);
    check_active(SET_A);
    write_register(3, ADDRESS_REPLAY_CONFIG, {11'h0, 5'd10, 4'h0, 4'h0, 4'(SET_SPARE), 4'(SET_SOURCE)});

    // strobe one cycle before, at and after the write-back start
    for (longint offset = high - 1; offset <= high + 1; offset++) begin
      arm_all(offset == high ? SET_A : SET_B);
      send_aligned(3, ADDRESS_COMMAND, COMMAND_REPLAY_START);
      pulse_sync(frame_fall_cycle + offset);
      settle_and_check(offset == high ? SET_A : SET_B);
      wait_status(3, STATUS_REPLAY_BUSY, 1'b0, 40);
    end

    check_active(SET_B);
    check_sticky_clear();
  endtask

  // A sync_in level held high across the release of rst_n is no strobe in any leg, so every leg counts the
  // strobe after it as its first.
  task automatic sync_held_across_reset();
    logic [31:0] set_status [LEGS];
    longint at_cycle;
    at_cycle = cycle + 40;
    do
      @(negedge clk);
    while (cycle < at_cycle);
    rst_n = 1'b0;
    edge_fall[edge_pulses] = cycle;
    edge_rise[edge_pulses] = NEVER;
    edge_pulses++;
    repeat (17) @(negedge clk);
    sync_held = 1'b1;
    sync_in = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    edge_rise[edge_pulses - 1] = cycle;
    repeat (6) @(negedge clk);
    sync_in = 1'b0;
    wait_cycles(20);
    sync_held = 1'b0;
    wait_cycles(100);
    expect_all(ADDRESS_STROBE_COUNT, 0, 32'h0000FFFF, "STROBE_COUNT after sync_in held across the release");

    for (int leg = 0; leg < LEGS; leg++)
      write_register(leg, ADDRESS_SET_DELAY, SWITCH_DELAY - 2 * leg);
    arm_all(SET_A);
    pulse_sync_with_parity(0);
    wait_cycles(SWITCH_DELAY + 100);
    read_all(ADDRESS_SET_STATUS, set_status);
    for (int leg = 0; leg < LEGS; leg++)
      expect_switch(leg, set_status[leg], SET_A, 1);
    expect_all(ADDRESS_STROBE_COUNT, 1, 32'h0000FFFF, "STROBE_COUNT after the first strobe");
  endtask

  // A target that agrees in sign with the reference on one part and disagrees on the other adds 0 at every lag,
  // and one that disagrees on both adds -2. The two kinds alternate, so any window of an even number of targets
  // gives every lag the same count, and each sweep must report lag 0 with a peak of -CORR_LENGTH.
  localparam int HALF_MATCH_LENGTH = 16;

  task automatic sweep_half_matches();
    // Lag 511 must reach into the new samples before the first window.
    signs_fixed = 1'b1;
    wait_cycles(2 * 560);
    write_all(ADDRESS_CORR_LENGTH, HALF_MATCH_LENGTH);
    for (int source = 0; source < 2; source++) begin
      write_all(ADDRESS_CONTROL, source == 0 ? 32'h00000A01 : 32'h00000A05);
      write_all(ADDRESS_COMMAND, COMMAND_CORR_START);
      for (int leg = 0; leg < LEGS; leg++)
        wait_status(leg, STATUS_CORR_DONE, 1'b1, 40);
      expect_all(ADDRESS_CORR_RESULT, {16'(-HALF_MATCH_LENGTH), 16'h0000}, 32'hFFFFFFFF,
                 source == 0 ? "CORR_RESULT of the residual path" : "CORR_RESULT of the observation path");
    end
    write_all(ADDRESS_CONTROL, 32'h00000A01);
    signs_fixed = 1'b0;
  endtask

  // rst_n with set A active must clear the active registers, so once the model is enabled again it adds nothing
  // and every output still equals its residual.
  task automatic reset_with_set_active();
    expect_all(ADDRESS_ACTIVE_COEF, coef_readback(SET_A, 0), 32'hFFFFFFFF, "ACTIVE_COEF 0 before rst_n");
    clk_reset_in_traffic(20, 1);
    wait_cycles(40);
    expect_all(ADDRESS_SET_STATUS, 0, 32'hFFFFFFFF, "SET_STATUS after rst_n");
    expect_all(ADDRESS_ACTIVE_COEF, 0, 32'hFFFFFFFF, "ACTIVE_COEF 0 after rst_n");
    expect_all(ADDRESS_ACTIVE_COEF + 3 * taps - 1, 0, 32'hFFFFFFFF, "last ACTIVE_COEF after rst_n");
    write_all(ADDRESS_CONTROL, 32'h00000A01);
    wait_cycles(400);
  endtask

  // With SET_DELAY at its reset value an armed leg takes nothing at the first strobe. rst_n pulsed in the traffic
  // afterwards must return every leg to its reset state.
  task automatic test_first_strobe();
    logic [31:0] set_status [LEGS];
    longint quiet_end;
    start_up();
    expect_all(ADDRESS_SET_DELAY, 32'h0000FFFF, 32'hFFFFFFFF, "SET_DELAY");
    expect_all(ADDRESS_SET_STATUS, 0, 32'hFFFFFFFF, "SET_STATUS");
    expect_all(ADDRESS_CONTROL, 32'h00000A00, 32'hFFFFFFFF, "CONTROL");
    expect_all(ADDRESS_GAIN1_I, 32'h00010000, 32'h0003FFFF, "GAIN1_I");
    configure(1'b0);
    load_set_all(SET_A);
    arm_all(SET_A);
    pulse_sync_with_parity(0);

    // The correlator sweeps fill part of the wait, which needs only the streams to go on.
    quiet_end = cycle + 65535 + 200;
    sweep_half_matches();
    while (cycle < quiet_end)
      @(negedge clk);
    read_all(ADDRESS_SET_STATUS, set_status);
    for (int leg = 0; leg < LEGS; leg++) begin
      if (set_status[leg] != 0)
        fail($sformatf("leg %0d SET_STATUS %h after the first strobe with SET_DELAY disabled", leg, set_status[leg]));
      note_set_status(leg, set_status[leg], 1'b1);
    end
    expect_all(ADDRESS_ACTIVE_COEF, 0, 32'hFFFFFFFF, "ACTIVE_COEF 0");
    expect_all(ADDRESS_STROBE_COUNT, 1, 32'h0000FFFF, "STROBE_COUNT");
    check_outputs();
    check_sticky_clear();
    reset_in_traffic();
    sync_held_across_reset();
    reset_with_set_active();
  endtask

  // Leg 3's arm reaches it after the strobe, so leg 3 takes the next strobe, as its SET_STATUS count shows.
  task automatic straddle_trial(longint offset, int set, output bit same_strobe);
    logic [31:0] set_status;
    longint anchor;
    int first;
    write_register(3, ADDRESS_SET_NEXT, set);
    write_register(3, ADDRESS_COMMAND, COMMAND_ARM);
    anchor = frame_fall_cycle;
    pulse_sync(anchor + offset);
    first = strobes;
    pulse_sync(anchor + 300);
    wait_cycles(SWITCH_DELAY + 100);
    read_register(3, ADDRESS_SET_STATUS, set_status);
    if (!set_status[8] || set_status[3:0] != 4'(set) || (set_status[31:16] != 16'(first) && set_status[31:16] != 16'(first + 1)))
      fail($sformatf("leg 3 SET_STATUS %h, expected set %0d at strobe %0d or %0d", set_status, set, first, first + 1));
    note_set_status(3, set_status, 1'b1);
    same_strobe = set_status[31:16] == 16'(first);
    wait_cycles(2 * ESTIMATE_LAG + 40);
    check_outputs();
  endtask

  task automatic test_arm_straddle();
    logic [31:0] set_status [LEGS];
    logic [31:0] status;
    longint low;
    longint high;
    longint middle;
    bit same_strobe;
    int set;

    start_up();
    configure(1'b1);
    load_set_all(SET_A);
    load_set_all(SET_B);

    // legs 0 to 2 armed in time, leg 3 armed as the strobe enters leg 0
    write_all(ADDRESS_SET_NEXT, SET_A);
    for (int leg = 0; leg < LEGS - 1; leg++)
      write_register(leg, ADDRESS_COMMAND, COMMAND_ARM);
    repeat (16) @(negedge ring_clk);
    write_register(3, ADDRESS_COMMAND, COMMAND_ARM);
    pulse_sync(frame_fall_cycle + 1);
    wait_cycles(SWITCH_DELAY + 100);
    read_all(ADDRESS_SET_STATUS, set_status);
    for (int leg = 0; leg < LEGS - 1; leg++) begin
      expect_switch(leg, set_status[leg], SET_A, 1);
      note_set_status(leg, set_status[leg], 1'b1);
    end
    if (set_status[3] != 0)
      fail($sformatf("leg 3 SET_STATUS %h, its arm came after the strobe", set_status[3]));
    read_register(3, ADDRESS_STATUS, status);
    if (!status[STATUS_ARMED])
      fail($sformatf("leg 3 STATUS %h, not armed for the next strobe", status));
    pulse_sync_with_parity(1);
    wait_cycles(SWITCH_DELAY + 100);
    read_all(ADDRESS_SET_STATUS, set_status);
    for (int leg = 0; leg < LEGS; leg++) begin
      expect_switch(leg, set_status[leg], SET_A, leg == 3 ? 2 : 1);
      note_set_status(leg, set_status[leg], 1'b1);
    end
    read_register(3, ADDRESS_STATUS, status);
    expect_settled(3, status);
    wait_cycles(2 * ESTIMATE_LAG + 40);
    check_outputs();

    // leg 3 alone, strobe swept across the arrival of its arm
    set = SET_B;
    low = 40;
    straddle_trial(low, set, same_strobe);
    if (same_strobe)
      fail("leg 3 took an arm that had not yet reached it");
    high = 220;
    set = SET_A;
    straddle_trial(high, set, same_strobe);
    if (!same_strobe)
      fail("leg 3 arm was not taken 220 cycles after its packet");
    while (high - low > 1) begin
      middle = (low + high) / 2;
      set = set == SET_A ? SET_B : SET_A;
      straddle_trial(middle, set, same_strobe);
      if (same_strobe)
        high = middle;
      else
        low = middle;
    end
    $display("leg 3: an arm is taken by a strobe sent %0d cycles after the arm packet ends at leg 0", high);
    check_sticky_clear();
  endtask

  // MAIN

  initial begin
    void'($value$plusargs("test=%s", test_name));
    for (int k = 0; k < 16; k++) begin
      coef_i[ZERO_SET][k] = 0;
      coef_q[ZERO_SET][k] = 0;
    end
    for (int set = 0; set < ZERO_SET; set++)
      make_set(set);
    case (test_name)
      "set_switch": test_set_switch();
      "set_switch_write_back": test_set_switch_write_back();
      "first_strobe": begin
        cycle_limit = 140000;
        test_first_strobe();
      end
      "arm_straddle": test_arm_straddle();
      "leg_case": test_leg_case();
      "ring_errors": begin
        test_ring_errors();
        long_packets();
        reads_across_release();
      end
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(2 * ESTIMATE_LAG + 20);
    check_outputs();
    finish_bench();
  end

endmodule
