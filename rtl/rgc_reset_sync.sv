// Reset synchronizer giving a reset that asserts and releases on the clock.
module rgc_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic rst
);

  logic async_stage;
  logic second_stage;
  logic third_stage;

  // The first stage is the only flop of the block with an asynchronous reset.
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      async_stage <= 1'b1;
    end else begin
      async_stage <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    second_stage <= async_stage;
    third_stage <= second_stage;
  end

  // Scan needs the pin to control every register directly.
  assign rst = test_mode ? !reset_n_in : third_stage;

endmodule
