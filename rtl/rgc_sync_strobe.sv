// Frame sync hop, strobe count and coefficient-set switch timer.
module rgc_sync_strobe (
  input  logic        clk,
  input  logic        rst,
  input  logic        sync_in,
  output logic        sync_out,

  input  logic        arm,
  input  logic [3:0]  set_next,
  input  logic [15:0] set_delay,
  input  logic        clear_sticky,
  output logic [15:0] strobe_count,
  output logic        armed,
  output logic        switch_pending,
  output logic        set_late,
  output logic [3:0]  active_set,
  output logic        set_taken,
  output logic [15:0] taken_count,

  output logic        preload_request,
  output logic [3:0]  preload_set,
  input  logic        preload_done,
  output logic        switch_request,
  input  logic        switch_done
);

  // SYNC HOP

  // The input register samples during reset, so a sync line held high across the reset gives no strobe. The
  // hop passes a high level on only from a counted edge, so that the next leg sees no edge from it either.
  // sync_held marks a high level that has seen a reset cycle. The hop reads it rather than its own output,
  // so that the sync_out register drives nothing but its pin and is placed at the north edge.
  logic        sync_in_register;
  logic        sync_previous;
  logic        sync_held;
  logic        strobe;

  always_ff @(posedge clk) begin
    sync_in_register <= sync_in;
    sync_previous <= sync_in_register;
    sync_held <= sync_in_register && (rst || sync_held);
  end

  assign strobe = sync_in_register && !sync_previous;

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_out <= 1'b0;
    end else begin
      sync_out <= sync_in_register && !sync_held;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      strobe_count <= 16'd0;
    end else if (strobe) begin
      strobe_count <= strobe_count + 16'd1;
    end
  end

  // ARMING

  // An armed leg waits while a switch is pending or while the switch is disabled.
  logic        take;

  assign take = strobe && armed && !switch_pending && set_delay != 16'hffff;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (arm) begin
      armed <= 1'b1;
    end else if (take) begin
      armed <= 1'b0;
    end
  end

  logic [15:0] latched_count;

  always_ff @(posedge clk) begin
    if (take) begin
      preload_set <= set_next;
      latched_count <= strobe_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      preload_request <= 1'b0;
    end else begin
      preload_request <= take;
    end
  end

  // SWITCH TIMER

  // The switch point X is the strobe cycle plus SET_DELAY. The request rises in cycle X + 1, when a reference
  // sample that was at the port in cycle X is in its input register.
  logic        preloading;
  logic        point_passed;
  logic [15:0] timer;
  logic        point_now;
  logic        late_now;

  assign point_now = take ? (set_delay == 16'd0) : (switch_pending && !point_passed && timer[15:1] == 15'd0);
  assign late_now = point_now && (take || (preloading && !preload_done));

  always_ff @(posedge clk) begin
    if (take) begin
      timer <= set_delay;
    end else if (switch_pending && !point_passed) begin
      timer <= timer - 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      switch_pending <= 1'b0;
    end else if (take) begin
      switch_pending <= 1'b1;
    end else if (switch_done) begin
      switch_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      preloading <= 1'b0;
    end else if (take) begin
      preloading <= 1'b1;
    end else if (preload_done) begin
      preloading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || switch_done) begin
      point_passed <= 1'b0;
    end else if (point_now) begin
      point_passed <= 1'b1;
    end
  end

  assign switch_request = point_passed && !preloading;

  // STATUS

  always_ff @(posedge clk) begin
    if (rst) begin
      set_late <= 1'b0;
    end else if (late_now) begin
      set_late <= 1'b1;
    end else if (clear_sticky) begin
      set_late <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active_set <= 4'd0;
      set_taken <= 1'b0;
      taken_count <= 16'd0;
    end else if (switch_done) begin
      active_set <= preload_set;
      set_taken <= 1'b1;
      taken_count <= latched_count;
    end
  end

endmodule
