// Scan shift test that flushes a known pattern through every chain of the placed netlist.
`timescale 1ns/1ps

module rgc_scan_tb;

  `include "scan_chains.svh"

  localparam int half_period = 5;  // ns, 100 MHz shift clock
  localparam int marker_offset = 8;
  localparam int margin = 2 * marker_offset + chain_count;  // pattern bits beyond the chain length

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [chain_count-1:0] scan_in = '0;
  wire [chain_count-1:0] scan_out;

  int checked [chain_count];
  int errors [chain_count];
  int first_error [chain_count];

  // Resets are held released. With test_mode high the pins drive the registers directly, past the synchronizers.
  rgc dut (
    .clk (clk),
    .ring_clk (ring_clk),
    .rst_n (1'b1),
    .ring_rst_n (1'b1),
    .scan_en (1'b1),
    .test_mode (1'b1),
    .scan_in (scan_in),
    .scan_out (scan_out),
    .ref_valid (1'b0),
    .ref_i (16'h0000),
    .ref_q (16'h0000),
    .obs_valid (1'b0),
    .obs_i (16'h0000),
    .obs_q (16'h0000),
    .res_valid (1'b0),
    .res_i (16'h0000),
    .res_q (16'h0000),
    .up_valid (),
    .up_i (),
    .up_q (),
    .sync_in (1'b0),
    .sync_out (),
    .ring_in_data (8'h00),
    .ring_in_frame (1'b0),
    .ring_out_data (),
    .ring_out_frame ()
  );

  // A single one placed by chain number, then alternating bits.
  // Alternating bits alone pass a chain that is one flop short, because the missing QN also flips the bits back.
  function automatic logic pattern_bit(int chain, int position);
    if (position < margin)
      return position == marker_offset + chain;
    return position[0];
  endfunction

  // SHIFT ONE CLOCK DOMAIN
  // The other clock stays low, so a flop of the wrong domain holds its chain still.
  task automatic shift(bit ring);
    int cycles = 0;
    int position;
    for (int chain = 0; chain < chain_count; chain++)
      if (chain_on_ring[chain] == ring && 2 * chain_length(chain) + margin > cycles)
        cycles = 2 * chain_length(chain) + margin;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < chain_count; chain++)
        if (chain_on_ring[chain] == ring)
          scan_in[chain] = pattern_bit(chain, cycle);
      #half_period;
      if (ring)
        ring_clk = 1'b1;
      else
        clk = 1'b1;
      #half_period;
      ring_clk = 1'b0;
      clk = 1'b0;
      for (int chain = 0; chain < chain_count; chain++) begin
        if (chain_on_ring[chain] != ring)
          continue;
        position = cycle + 1 - chain_length(chain);
        if (position >= 0 && position < chain_length(chain) + margin) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern_bit(chain, position) ^ chain_inverted[chain])) begin
            if (errors[chain] == 0)
              first_error[chain] = position;
            errors[chain]++;
          end
        end
      end
    end
    scan_in = '0;
  endtask

  // TEST AND REPORT
  initial begin
    int failed;
    failed = 0;
    for (int chain = 0; chain < chain_count; chain++) begin
      checked[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
    end

    shift(1'b0);
    shift(1'b1);

    for (int chain = 0; chain < chain_count; chain++) begin
      if (errors[chain] == 0 && checked[chain] == chain_length(chain) + margin) begin
        $display("SCAN chain %0d on %0s, length %0d: PASS", chain, chain_on_ring[chain] ? "ring_clk" : "clk", chain_length(chain));
      end else begin
        failed++;
        $display("SCAN chain %0d on %0s, length %0d: FAIL, %0d of %0d bits wrong, the first at bit %0d",
                 chain, chain_on_ring[chain] ? "ring_clk" : "clk", chain_length(chain), errors[chain], checked[chain],
                 first_error[chain]);
      end
    end
    if (failed == 0)
      $display("SCAN PASS: %0d chains", chain_count);
    else
      $display("SCAN FAIL: %0d of %0d chains", failed, chain_count);
    $finish;
  end

endmodule
