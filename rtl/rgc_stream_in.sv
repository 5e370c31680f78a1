// West-edge registers of the reference and observation streams.
module rgc_stream_in (
  input  logic        clk,
  input  logic        rst,

  input  logic        ref_valid,
  input  logic [15:0] ref_i,
  input  logic [15:0] ref_q,
  input  logic        obs_valid,
  input  logic [15:0] obs_i,
  input  logic [15:0] obs_q,

  output logic        ref_in_valid,
  output logic [15:0] ref_in_i,
  output logic [15:0] ref_in_q,
  output logic        obs_in_valid,
  output logic [15:0] obs_in_i,
  output logic [15:0] obs_in_q
);

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_in_valid <= 1'b0;
      obs_in_valid <= 1'b0;
    end else begin
      ref_in_valid <= ref_valid;
      obs_in_valid <= obs_valid;
    end
  end

  // Each valid port drives the enable of its sample registers, so the input budget also covers a clock gate's enable.
  always_ff @(posedge clk) begin
    if (ref_valid) begin
      ref_in_i <= ref_i;
      ref_in_q <= ref_q;
    end
  end

  always_ff @(posedge clk) begin
    if (obs_valid) begin
      obs_in_i <= obs_i;
      obs_in_q <= obs_q;
    end
  end

endmodule
