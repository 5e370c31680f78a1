// Two-flop synchronizer for signals from another clock domain.
module rgc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_stage;

  // The first stage takes the foreign signal alone, with no reset or enable in front.
  always_ff @(posedge clk) begin
    first_stage <= data_in;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      data_out <= '0;
    end else begin
      data_out <= first_stage;
    end
  end

endmodule
