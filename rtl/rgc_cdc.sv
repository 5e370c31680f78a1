// Toggle handshake between the ring domain and the clk domain.
module rgc_cdc (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_request_valid,
  input  logic        ring_request_write,
  input  logic [15:0] ring_request_address,
  input  logic [31:0] ring_request_data,
  output logic        ring_busy,
  output logic        ring_clk_reset,
  output logic        ring_response_valid,
  output logic        ring_response_bad_address,
  output logic        ring_response_refused,
  output logic [31:0] ring_response_data,

  input  logic        clk,
  input  logic        rst,
  output logic        request_valid,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        response_valid,
  input  logic        response_bad_address,
  input  logic        response_refused,
  input  logic [31:0] response_data
);

  // RING END

  logic        ring_reset_request;           // this end asks the clk end to reset
  logic        ring_release_wait;            // waiting for the clk end to let go
  logic        ring_reset_echo;              // the clk end's reset request, seen
  logic        ring_request_toggle;
  logic        ring_response_seen;
  logic        ring_waiting;                 // request held until the clk end runs
  logic        ring_in_flight;
  logic [48:0] ring_request_word;

  logic        ring_seen_response_toggle;
  logic        ring_seen_clk_reset;
  logic        ring_seen_clk_echo;
  logic        ring_seen_clk_running;
  logic        ring_connected;
  logic        ring_launch;
  logic        ring_lose;

  // CLK END

  logic        clk_reset_request;            // this end asks the ring end to reset
  logic        clk_release_wait;             // waiting for the ring end to let go
  logic        clk_reset_again;              // a reset came while releasing
  logic        clk_reset_echo;               // the ring end's reset request, seen
  logic        clk_running;
  logic        clk_request_seen;
  logic        clk_busy;
  logic        clk_response_toggle;
  logic [33:0] clk_response_word;

  logic        clk_seen_request_toggle;
  logic        clk_seen_ring_reset;
  logic        clk_seen_ring_echo;
  logic        clk_hold;
  logic        clk_request_new;

  // SYNCHRONIZERS

  // Their first stages must not be cleared by the handshake that they carry.
  rgc_sync #(
    .WIDTH (3)
  ) u_sync_to_clk (
    .clk      (clk),
    .rst      (1'b0),
    .data_in  ({ring_request_toggle, ring_reset_request, ring_reset_echo}),
    .data_out ({clk_seen_request_toggle, clk_seen_ring_reset, clk_seen_ring_echo})
  );

  rgc_sync #(
    .WIDTH (4)
  ) u_sync_to_ring (
    .clk      (ring_clk),
    .rst      (1'b0),
    .data_in  ({clk_response_toggle, clk_reset_request, clk_reset_echo, clk_running}),
    .data_out ({ring_seen_response_toggle, ring_seen_clk_reset, ring_seen_clk_echo, ring_seen_clk_running})
  );

  // RING END RESET HANDSHAKE

  // The request toggle is cleared only once the clk end is seen in reset, so the clk end never takes the clear
  // for a request. The release then waits one more cycle, so the clear reaches the clk end first.
  always_ff @(posedge ring_clk) begin
    case ({ring_reset_request, ring_release_wait})
      2'b00: begin
        ring_reset_request <= ring_rst;
      end
      2'b10: begin
        if (ring_seen_clk_echo && !ring_rst && !ring_request_toggle) begin
          ring_reset_request <= 1'b0;
          ring_release_wait <= 1'b1;
        end
      end
      2'b01: begin
        if (!ring_seen_clk_echo) begin
          ring_reset_request <= ring_rst;
          ring_release_wait <= 1'b0;
        end
      end
      default: begin
        ring_reset_request <= 1'b1;
        ring_release_wait <= 1'b0;
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_echo <= ring_seen_clk_reset;
  end

  // RING END REQUEST

  assign ring_connected = !ring_reset_request && !ring_release_wait && ring_seen_clk_running && !ring_seen_clk_reset;
  assign ring_launch = (ring_waiting || ring_request_valid) && ring_connected && !ring_rst;
  assign ring_lose = ring_rst || ring_seen_clk_reset;

  always_ff @(posedge ring_clk) begin
    if (ring_request_valid) begin
      ring_request_word <= {ring_request_write, ring_request_address, ring_request_data};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset_request && ring_seen_clk_echo) begin
      ring_request_toggle <= 1'b0;
    end else if (ring_launch) begin
      ring_request_toggle <= !ring_request_toggle;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_lose) begin
      ring_waiting <= 1'b0;
    end else begin
      ring_waiting <= (ring_waiting || ring_request_valid) && !ring_launch;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_lose) begin
      ring_in_flight <= 1'b0;
    end else if (ring_launch) begin
      ring_in_flight <= 1'b1;
    end else if (ring_response_valid) begin
      ring_in_flight <= 1'b0;
    end
  end

  // RING END RESPONSE

  // A toggle change with nothing in flight is absorbed, which covers the clear of the toggle at a reset.
  always_ff @(posedge ring_clk) begin
    ring_response_seen <= ring_seen_response_toggle;
  end

  assign ring_response_valid = ring_in_flight && (ring_seen_response_toggle != ring_response_seen);
  assign ring_response_bad_address = clk_response_word[33];
  assign ring_response_refused = clk_response_word[32];
  assign ring_response_data = clk_response_word[31:0];

  assign ring_busy = ring_waiting || ring_in_flight;
  assign ring_clk_reset = ring_seen_clk_reset;

  // CLK END RESET HANDSHAKE

  // A reset during the release is answered by a full new handshake, because the ring end may already have taken
  // a request from the parser.
  always_ff @(posedge clk) begin
    case ({clk_reset_request, clk_release_wait})
      2'b00: begin
        clk_reset_request <= rst;
      end
      2'b10: begin
        if (clk_seen_ring_echo && !rst && !clk_response_toggle) begin
          clk_reset_request <= 1'b0;
          clk_release_wait <= 1'b1;
        end
      end
      2'b01: begin
        if (!clk_seen_ring_echo) begin
          clk_reset_request <= rst || clk_reset_again;
          clk_release_wait <= 1'b0;
          clk_reset_again <= 1'b0;
        end else if (rst) begin
          clk_reset_again <= 1'b1;
        end
      end
      default: begin
        clk_reset_request <= 1'b1;
        clk_release_wait <= 1'b0;
        clk_reset_again <= 1'b0;
      end
    endcase
  end

  // The echo waits for a request already in the registers to finish, so its response toggles before the ring
  // end lets go.
  always_ff @(posedge clk) begin
    clk_reset_echo <= clk_seen_ring_reset && !clk_busy;
  end

  always_ff @(posedge clk) begin
    clk_running <= !rst && !clk_reset_request && !clk_release_wait && !clk_seen_ring_reset;
  end

  // CLK END REQUEST

  assign clk_hold = rst || clk_reset_request || clk_release_wait || clk_seen_ring_reset;
  assign clk_request_new = (clk_seen_request_toggle != clk_request_seen) && !clk_hold;

  // A toggle change while held is absorbed, so a request in flight at a reset never runs.
  always_ff @(posedge clk) begin
    clk_request_seen <= clk_seen_request_toggle;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= clk_request_new;
    end
  end

  // The request word is held by the ring end from before its toggle changed.
  always_ff @(posedge clk) begin
    if (clk_request_new) begin
      request_write <= ring_request_word[48];
      request_address <= ring_request_word[47:32];
      request_data <= ring_request_word[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clk_busy <= 1'b0;
    end else if (clk_request_new) begin
      clk_busy <= 1'b1;
    end else if (response_valid) begin
      clk_busy <= 1'b0;
    end
  end

  // CLK END RESPONSE

  always_ff @(posedge clk) begin
    if (clk_reset_request && clk_seen_ring_echo) begin
      clk_response_toggle <= 1'b0;
    end else if (response_valid) begin
      clk_response_toggle <= !clk_response_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (response_valid) begin
      clk_response_word <= {response_bad_address, response_refused, response_data};
    end
  end

endmodule
