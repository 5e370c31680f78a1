// Four-state check that no control output of one leg stays unknown once reset has acted.
`timescale 1ns/1ps

module rgc_four_state_tb;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg stream_valid = 1'b0;
  wire up_valid;
  wire [15:0] up_i;
  wire [15:0] up_q;
  wire sync_out;
  wire [7:0] ring_out_data;
  wire ring_out_frame;
  wire [15:0] scan_out;

  rgc dut (
    .clk (clk),
    .ring_clk (ring_clk),
    .rst_n (rst_n),
    .ring_rst_n (ring_rst_n),
    .scan_en (1'b0),
    .test_mode (1'b0),
    .scan_in (16'h0000),
    .scan_out (scan_out),
    .ref_valid (stream_valid),
    .ref_i (16'h0000),
    .ref_q (16'h0000),
    .obs_valid (stream_valid),
    .obs_i (16'h0000),
    .obs_q (16'h0000),
    .res_valid (stream_valid),
    .res_i (16'h0000),
    .res_q (16'h0000),
    .up_valid (up_valid),
    .up_i (up_i),
    .up_q (up_q),
    .sync_in (1'b0),
    .sync_out (sync_out),
    .ring_in_data (8'h00),
    .ring_in_frame (1'b0),
    .ring_out_data (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  // CLOCKS

  always #0.407 clk = ~clk;

  initial begin
    #0.3;
    forever begin
      ring_clk = 1'b1;
      #4.0;
      ring_clk = 1'b0;
      #4.0;
    end
  end

  // CHECKS

  integer cycle = 0;
  integer failures = 0;
  reg clk_checks = 1'b0;
  reg ring_checks = 1'b0;
  reg output_seen = 1'b0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task report;
    input [8*24-1:0] name;
    input [31:0] value;
    begin
      failures = failures + 1;
      if (failures <= 10)
        $display("FOUR-STATE FAIL: %0s is %0b at clk cycle %0d", name, value, cycle);
    end
  endtask

  always @(negedge clk) begin
    if (clk_checks) begin
      if (^up_valid === 1'bx)
        report("up_valid", up_valid);
      if (^sync_out === 1'bx)
        report("sync_out", sync_out);
      if (^scan_out === 1'bx)
        report("scan_out", scan_out);
      if (up_valid === 1'b1)
        output_seen = 1'b1;
      if (output_seen && ^up_i === 1'bx)
        report("up_i", up_i);
      if (output_seen && ^up_q === 1'bx)
        report("up_q", up_q);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checks) begin
      if (^ring_out_frame === 1'bx)
        report("ring_out_frame", ring_out_frame);
      if (^ring_out_data === 1'bx)
        report("ring_out_data", ring_out_data);
    end
  end

  // SEQUENCE

  // Each reset takes effect two to three cycles after its pin falls, so the checks start after six cycles of each clock in reset.
  initial begin
    repeat (6) @(negedge ring_clk);
    ring_checks = 1'b1;
    clk_checks = 1'b1;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // idle inputs
    repeat (400) @(negedge clk);

    // zero samples every second cycle
    repeat (200) begin
      stream_valid = 1'b1;
      @(negedge clk);
      stream_valid = 1'b0;
      @(negedge clk);
    end

    if (!output_seen) begin
      failures = failures + 1;
      $display("FOUR-STATE FAIL: no up_valid in 200 samples");
    end
    if (failures == 0)
      $display("FOUR-STATE PASS: %0d clk cycles, no control output unknown after reset", cycle);
    else
      $display("FOUR-STATE FAIL: %0d unknown outputs", failures);
    $finish;
  end

  // The +force_x run shows that the check fails when an output is unknown.
  initial begin
    if ($test$plusargs("force_x")) begin
      wait (rst_n);
      repeat (100) @(negedge clk);
      force sync_out = 1'bx;
    end
  end

endmodule
