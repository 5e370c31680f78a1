// Sign-data cross-correlator that sweeps 512 lags in windows of 32.
module rgc_correlator (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        start,
  input  logic        source,            // 0 residual, 1 observation
  input  logic [11:0] length,            // target samples per window

  input  logic        res_probe_valid,
  input  logic        res_probe_sign_i,
  input  logic        res_probe_sign_q,
  input  logic        res_probe_ready,
  input  logic        obs_probe_valid,
  input  logic        obs_probe_sign_i,
  input  logic        obs_probe_sign_q,
  input  logic        obs_probe_ready,
  input  logic        res_in_valid,
  input  logic        res_in_sign_i,
  input  logic        res_in_sign_q,
  input  logic        obs_in_valid,
  input  logic        obs_in_sign_i,
  input  logic        obs_in_sign_q,

  output logic [8:0]  res_probe_base,
  output logic [8:0]  obs_probe_base,
  output logic        busy,
  output logic        done,
  output logic [8:0]  peak_lag,
  output logic [15:0] peak_value,
  output logic        start_refused
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_READY,
    SETTLE,
    REFILL,
    COUNT,
    FINISH
  } state_t;

  // Probe samples of the previous base can arrive up to ten cycles after a change, so sixteen are skipped.
  localparam logic [3:0] SETTLE_LAST = 4'd15;

  // SWEEP CONTROL

  state_t      state;
  logic        observation_source;
  logic [11:0] window_length;
  logic [3:0]  window;
  logic [8:0]  next_base;
  logic [3:0]  settle_count;
  logic [5:0]  refill_count;
  logic [11:0] target_count;
  logic        scan_active;
  logic [8:0]  scan_lag;
  logic        candidate_valid;

  logic        probe_valid;
  logic        probe_sign_i;
  logic        probe_sign_q;
  logic        probe_ready;
  logic        target_valid;
  logic        target_sign_i;
  logic        target_sign_q;
  logic        refill_full;
  logic        window_done;
  logic        count_clear;
  logic        count_enable;

  assign probe_ready = observation_source ? obs_probe_ready : res_probe_ready;

  assign busy = state != IDLE;
  assign refill_full = refill_count[5];
  assign window_done = target_count == window_length;
  assign count_clear = state == REFILL && refill_full && !scan_active;
  assign count_enable = state == COUNT && target_valid && !window_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= WAIT_READY;
          end
        end
        WAIT_READY: begin
          if (probe_ready) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          if (settle_count == SETTLE_LAST) begin
            state <= REFILL;
          end
        end
        REFILL: begin
          if (count_clear) begin
            state <= COUNT;
          end
        end
        COUNT: begin
          if (window_done && window == 4'd15) begin
            state <= FINISH;
          end else if (window_done) begin
            state <= SETTLE;
          end
        end
        FINISH: begin
          if (!scan_active && !candidate_valid) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Start and configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      observation_source <= 1'b0;
      window_length <= '0;
      start_refused <= 1'b0;
    end else begin
      start_refused <= start && busy;
      if (start && !busy) begin
        observation_source <= source;
        window_length <= length;
      end
    end
  end

  // Window
  always_ff @(posedge clk) begin
    if (rst) begin
      window <= '0;
    end else if (state == IDLE) begin
      window <= '0;
    end else if (state == COUNT && window_done && window != 4'd15) begin
      window <= window + 4'd1;
    end
  end

  // Only the line of the selected source is probed, and the base wraps to 0 after the last window. A line with its
  // base at 0 takes its probe from the write side and reads nothing from its SRAM.
  assign next_base = {window + 4'd1, 5'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      res_probe_base <= '0;
      obs_probe_base <= '0;
    end else if (state == COUNT && window_done) begin
      res_probe_base <= observation_source ? '0 : next_base;
      obs_probe_base <= observation_source ? next_base : '0;
    end
  end

  // Settle, refill and target counts
  always_ff @(posedge clk) begin
    if (rst || state != SETTLE) begin
      settle_count <= '0;
    end else begin
      settle_count <= settle_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state != REFILL) begin
      refill_count <= '0;
    end else if (probe_valid && !refill_full) begin
      refill_count <= refill_count + 6'd1;
    end
  end

  // Cleared as the window's count starts. Outside COUNT its value is never used.
  always_ff @(posedge clk) begin
    if (rst || count_clear) begin
      target_count <= '0;
    end else if (count_enable) begin
      target_count <= target_count + 12'd1;
    end
  end

  // Peak scan of the window just counted
  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= scan_active;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_active <= 1'b0;
      scan_lag <= '0;
    end else if (state == COUNT && window_done) begin
      scan_active <= 1'b1;
      scan_lag <= {window, 5'd0};
    end else if (scan_active) begin
      scan_active <= scan_lag[4:0] != 5'd31;
      scan_lag <= scan_lag + 9'd1;
    end
  end

  // DATAPATH

  logic        gate_enable;
  logic        datapath_clk;
  logic [31:0] probe_signs_i;            // bit l holds lag 32 x window + l
  logic [31:0] probe_signs_q;
  logic signed [12:0] count [32];        // half the correlation count
  logic signed [12:0] scan_value;
  logic [8:0]  candidate_lag;
  logic signed [12:0] best_value;
  logic [8:0]  best_lag;

  assign gate_enable = busy || rst;

  rgc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Target and probe are both registered once more here, so their pairing is kept while
  // the residual port register at the east edge gets a full cycle to reach this unit.
  always_ff @(posedge datapath_clk) begin
    if (rst) begin
      probe_valid <= 1'b0;
      target_valid <= 1'b0;
    end else begin
      probe_valid <= observation_source ? obs_probe_valid : res_probe_valid;
      target_valid <= observation_source ? obs_in_valid : res_in_valid;
    end
  end

  always_ff @(posedge datapath_clk) begin
    probe_sign_i <= observation_source ? obs_probe_sign_i : res_probe_sign_i;
    probe_sign_q <= observation_source ? obs_probe_sign_q : res_probe_sign_q;
    target_sign_i <= observation_source ? obs_in_sign_i : res_in_sign_i;
    target_sign_q <= observation_source ? obs_in_sign_q : res_in_sign_q;
  end

  always_ff @(posedge datapath_clk) begin
    if (probe_valid) begin
      probe_signs_i <= {probe_signs_i[30:0], probe_sign_i};
      probe_signs_q <= {probe_signs_q[30:0], probe_sign_q};
    end
  end

  // Counts in half steps
  always_ff @(posedge datapath_clk) begin
    for (int l = 0; l < 32; l++) begin
      if (count_clear) begin
        count[l] <= '0;
      end else if (count_enable) begin
        if (target_sign_i == probe_signs_i[l] && target_sign_q == probe_signs_q[l]) begin
          count[l] <= count[l] + 13'sd1;
        end else if (target_sign_i != probe_signs_i[l] && target_sign_q != probe_signs_q[l]) begin
          count[l] <= count[l] - 13'sd1;
        end
      end
    end
  end

  // Peak candidate, one cycle behind the scan
  always_ff @(posedge datapath_clk) begin
    if (scan_active) begin
      scan_value <= count[scan_lag[4:0]];
      candidate_lag <= scan_lag;
    end
  end

  // Strictly greater, so the smallest lag wins a tie
  always_ff @(posedge datapath_clk) begin
    if (candidate_valid && (candidate_lag == 9'd0 || scan_value > best_value)) begin
      best_value <= scan_value;
      best_lag <= candidate_lag;
    end
  end

  // RESULT

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
      peak_lag <= '0;
      peak_value <= '0;
    end else if (start && !busy) begin
      done <= 1'b0;
    end else if (state == FINISH && !scan_active && !candidate_valid) begin
      done <= 1'b1;
      peak_lag <= best_lag;
      peak_value <= {{2{best_value[12]}}, best_value, 1'b0};
    end
  end

endmodule
