// Configuration and status registers of the clk domain.
module rgc_regs #(
  parameter int MODEL_TAPS = 4
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        request_valid,
  input  logic        request_write,
  input  logic [15:0] request_address,
  // No register has a field in bits 31:30.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] request_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        response_valid,
  output logic        response_bad_address,
  output logic        response_refused,
  output logic [31:0] response_data,

  output logic        model_enable,
  output logic        fast_enable,
  output logic        corr_source,
  output logic [3:0]  fast_shift,
  output logic [8:0]  delay_res,
  output logic [7:0]  fraction_staged,
  output logic [8:0]  delay_obs,
  output logic        commit,
  output logic        arm,
  output logic        capture_start,
  output logic        corr_start,
  output logic        replay_start,
  output logic        clear_sticky,
  output logic [3:0]  set_next,
  output logic [15:0] set_delay,
  output logic [11:0] capture_length,
  output logic [11:0] corr_length,
  output logic [3:0]  source_set,
  output logic [3:0]  destination_set,
  output logic [3:0]  passes,
  output logic [4:0]  slow_shift,

  input  logic        res_fill,
  input  logic        obs_fill,
  input  logic        capture_busy,
  input  logic        capture_done,
  input  logic        corr_busy,
  input  logic        corr_done,
  input  logic        replay_busy,
  input  logic        replay_done,
  input  logic        armed,
  input  logic        switch_pending,
  input  logic        set_late,
  input  logic        capture_start_refused,
  input  logic        corr_start_refused,
  input  logic        replay_start_refused,
  input  logic [3:0]  active_set,
  input  logic        set_taken,
  input  logic [15:0] taken_count,
  input  logic [15:0] strobe_count,
  input  logic [8:0]  corr_peak_lag,
  input  logic [15:0] corr_peak_value,

  output logic        read_request,      // readback registers load here, a cycle before the read runs
  output logic        gain_write,
  output logic [2:0]  gain_index,
  output logic [17:0] gain_write_data,
  output logic [2:0]  gain_read_index,
  input  logic [17:0] gain_read_data,

  output logic [3:0]  active_index,
  input  logic [13:0] active_i,
  input  logic [13:0] active_q,

  output logic        coef_request,
  output logic        coef_write,
  output logic [7:0]  coef_address,
  output logic [13:0] coef_write_i,
  output logic [13:0] coef_write_q,
  input  logic        coef_done,
  input  logic [31:0] coef_read_data,

  output logic        capture_request,
  output logic [11:0] capture_address,
  input  logic        capture_done_read,
  input  logic [31:0] capture_read_data,
  input  logic        capture_refused
);

  localparam logic [3:0] ADDRESS_ID = 4'h0;
  localparam logic [3:0] ADDRESS_CONTROL = 4'h1;
  localparam logic [3:0] ADDRESS_DELAY_RES = 4'h2;
  localparam logic [3:0] ADDRESS_DELAY_OBS = 4'h3;
  localparam logic [3:0] ADDRESS_COMMAND = 4'h4;
  localparam logic [3:0] ADDRESS_STATUS = 4'h5;
  localparam logic [3:0] ADDRESS_SET_NEXT = 4'h6;
  localparam logic [3:0] ADDRESS_SET_DELAY = 4'h7;
  localparam logic [3:0] ADDRESS_SET_STATUS = 4'h8;
  localparam logic [3:0] ADDRESS_STROBE_COUNT = 4'h9;
  localparam logic [3:0] ADDRESS_CAPTURE_LENGTH = 4'hA;
  localparam logic [3:0] ADDRESS_CORR_LENGTH = 4'hB;
  localparam logic [3:0] ADDRESS_CORR_RESULT = 4'hC;
  localparam logic [3:0] ADDRESS_REPLAY_CONFIG = 4'hD;

  localparam logic [31:0] ID_VALUE = {24'h524743, 4'd1, 4'(MODEL_TAPS)};
  localparam logic [3:0] COEFFICIENTS = 4'(3 * MODEL_TAPS);

  // DECODE

  // The request word stays in the handshake registers until the response, so only the decode is registered.
  logic        execute;
  logic        local_hit;
  logic        gain_hit;
  logic        coef_hit;
  logic        active_hit;
  logic        capture_hit;
  logic [3:0]  local_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      execute <= 1'b0;
    end else begin
      execute <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      local_hit <= request_address[15:4] == 12'h000 && request_address[3:0] <= ADDRESS_REPLAY_CONFIG;
      gain_hit <= request_address[15:3] == 13'h0002 && request_address[2:0] <= 3'd5;
      coef_hit <= request_address[15:8] == 8'h01;
      active_hit <= request_address[15:4] == 12'h020 && request_address[3:0] < COEFFICIENTS;
      capture_hit <= request_address[15:12] == 4'h1;
      local_index <= request_address[3:0];
    end
  end

  logic        write_local;
  logic        writable;
  logic        forwarded;

  assign write_local = execute && request_write && local_hit;
  assign writable = (local_hit && (local_index == ADDRESS_CONTROL || local_index == ADDRESS_DELAY_RES
                                   || local_index == ADDRESS_DELAY_OBS || local_index == ADDRESS_COMMAND
                                   || local_index == ADDRESS_SET_NEXT || local_index == ADDRESS_SET_DELAY
                                   || local_index == ADDRESS_CAPTURE_LENGTH || local_index == ADDRESS_CORR_LENGTH
                                   || local_index == ADDRESS_REPLAY_CONFIG))
                    || gain_hit || coef_hit;
  assign forwarded = coef_hit || (capture_hit && !request_write);

  // CONFIGURATION REGISTERS

  always_ff @(posedge clk) begin
    if (rst) begin
      model_enable <= 1'b0;
      fast_enable <= 1'b0;
      corr_source <= 1'b0;
      fast_shift <= 4'hA;
    end else if (write_local && local_index == ADDRESS_CONTROL) begin
      model_enable <= request_data[0];
      fast_enable <= request_data[1];
      corr_source <= request_data[2];
      fast_shift <= request_data[11:8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_res <= 9'd8;
      fraction_staged <= 8'd0;
    end else if (write_local && local_index == ADDRESS_DELAY_RES) begin
      delay_res <= request_data[8:0];
      fraction_staged <= request_data[23:16];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_obs <= 9'd8;
    end else if (write_local && local_index == ADDRESS_DELAY_OBS) begin
      delay_obs <= request_data[8:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      set_next <= 4'd0;
    end else if (write_local && local_index == ADDRESS_SET_NEXT) begin
      set_next <= request_data[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      set_delay <= 16'hffff;
    end else if (write_local && local_index == ADDRESS_SET_DELAY) begin
      set_delay <= request_data[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_length <= 12'h800;
    end else if (write_local && local_index == ADDRESS_CAPTURE_LENGTH) begin
      capture_length <= request_data[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_length <= 12'h400;
    end else if (write_local && local_index == ADDRESS_CORR_LENGTH) begin
      corr_length <= request_data[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      source_set <= 4'd0;
      destination_set <= 4'd0;
      passes <= 4'd0;
      slow_shift <= 5'd24;
    end else if (write_local && local_index == ADDRESS_REPLAY_CONFIG) begin
      source_set <= request_data[3:0];
      destination_set <= request_data[7:4];
      passes <= request_data[11:8];
      slow_shift <= request_data[20:16];
    end
  end

  // COMMANDS

  logic        command_write;
  logic        commit_pending;
  logic        commit_wanted;

  assign command_write = write_local && local_index == ADDRESS_COMMAND;

  always_ff @(posedge clk) begin
    if (rst) begin
      arm <= 1'b0;
      capture_start <= 1'b0;
      corr_start <= 1'b0;
      replay_start <= 1'b0;
      clear_sticky <= 1'b0;
    end else begin
      arm <= command_write && request_data[1];
      capture_start <= command_write && request_data[2];
      corr_start <= command_write && request_data[3];
      replay_start <= command_write && request_data[4];
      clear_sticky <= command_write && request_data[5];
    end
  end

  // A commit waits while a capture runs, and a second commit merges into the one waiting.
  assign commit_wanted = commit_pending || (command_write && request_data[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_pending <= 1'b0;
      commit <= 1'b0;
    end else begin
      commit_pending <= commit_wanted && capture_busy;
      commit <= commit_wanted && !capture_busy;
    end
  end

  // STICKY STATUS

  logic        start_refused;
  logic        write_ignored;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_refused <= 1'b0;
    end else if (capture_start_refused || corr_start_refused || replay_start_refused) begin
      start_refused <= 1'b1;
    end else if (clear_sticky) begin
      start_refused <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ignored <= 1'b0;
    end else if (execute && request_write && !writable) begin
      write_ignored <= 1'b1;
    end else if (clear_sticky) begin
      write_ignored <= 1'b0;
    end
  end

  // FORWARDED ACCESSES

  assign read_request = request_valid;

  assign gain_write = execute && request_write && gain_hit;
  assign gain_index = request_address[2:0];
  assign gain_write_data = request_data[17:0];
  assign gain_read_index = request_address[2:0];

  assign active_index = request_address[3:0];

  assign coef_request = execute && coef_hit;
  assign coef_write = request_write;
  assign coef_address = request_address[7:0];
  assign coef_write_i = request_data[29:16];
  assign coef_write_q = request_data[13:0];

  assign capture_request = execute && capture_hit && !request_write;
  assign capture_address = request_address[11:0];

  // READ DATA

  logic [31:0] local_data;
  logic [31:0] read_data;

  always_comb begin
    case (local_index)
      ADDRESS_ID: local_data = ID_VALUE;
      ADDRESS_CONTROL: local_data = {20'd0, fast_shift, 5'd0, corr_source, fast_enable, model_enable};
      ADDRESS_DELAY_RES: local_data = {8'd0, fraction_staged, 7'd0, delay_res};
      ADDRESS_DELAY_OBS: local_data = {23'd0, delay_obs};
      ADDRESS_STATUS: local_data = {13'd0, write_ignored, start_refused, set_late, 5'd0, switch_pending, armed,
                                    replay_done, replay_busy, corr_done, corr_busy, capture_done, capture_busy,
                                    obs_fill, res_fill, commit_pending};
      ADDRESS_SET_NEXT: local_data = {28'd0, set_next};
      ADDRESS_SET_DELAY: local_data = {16'd0, set_delay};
      ADDRESS_SET_STATUS: local_data = {taken_count, 7'd0, set_taken, 4'd0, active_set};
      ADDRESS_STROBE_COUNT: local_data = {16'd0, strobe_count};
      ADDRESS_CAPTURE_LENGTH: local_data = {20'd0, capture_length};
      ADDRESS_CORR_LENGTH: local_data = {20'd0, corr_length};
      ADDRESS_CORR_RESULT: local_data = {corr_peak_value, 7'd0, corr_peak_lag};
      ADDRESS_REPLAY_CONFIG: local_data = {11'd0, slow_shift, 4'd0, passes, destination_set, source_set};
      default: local_data = 32'd0;
    endcase
  end

  always_comb begin
    if (coef_done) begin
      read_data = coef_read_data;
    end else if (capture_done_read) begin
      read_data = capture_read_data;
    end else if (gain_hit) begin
      read_data = {14'd0, gain_read_data};
    end else if (active_hit) begin
      read_data = {{2{active_i[13]}}, active_i, {2{active_q[13]}}, active_q};
    end else begin
      read_data = local_data;
    end
  end

  // RESPONSE

  assign response_valid = (execute && !forwarded) || coef_done || capture_done_read;
  assign response_bad_address = execute && !request_write
                                && !(local_hit || gain_hit || coef_hit || active_hit || capture_hit);
  assign response_refused = capture_done_read && capture_refused;
  assign response_data = read_data;

endmodule
