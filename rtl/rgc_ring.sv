// Register ring parser and forwarder on the ring clock.
module rgc_ring (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  output logic        request_valid,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        request_busy,
  input  logic        clk_reset,
  input  logic        response_valid,
  input  logic        response_bad_address,
  input  logic        response_refused,
  input  logic [31:0] response_data
);

  localparam logic [1:0] COMMAND_UNKNOWN = 2'd0;
  localparam logic [1:0] COMMAND_WRITE = 2'd1;
  localparam logic [1:0] COMMAND_READ = 2'd2;
  localparam logic [1:0] COMMAND_FETCH = 2'd3;

  // PORT REGISTERS

  // These sample during reset too, so that a frame already high when the reset ends is never taken for a start.
  logic [7:0]  data_in;
  logic        frame_in;
  logic        frame_previous;

  always_ff @(posedge ring_clk) begin
    data_in <= ring_in_data;
    frame_in <= ring_in_frame;
    frame_previous <= frame_in;
  end

  // PACKET STATE

  logic        packet_active;                // a started packet is passing
  logic [3:0]  byte_index;                   // index of the byte in data_in, saturates
  logic        addressed;                    // hop count arrived as 0
  logic [1:0]  command;
  logic        start;
  logic        packet_byte;
  logic        packet_end;

  assign start = frame_in && !frame_previous;
  assign packet_byte = frame_in && (packet_active || start);
  assign packet_end = packet_active && !frame_in;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      packet_active <= 1'b0;
    end else begin
      packet_active <= packet_byte;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst || !packet_byte) begin
      byte_index <= 4'd0;
    end else if (byte_index != 4'd15) begin
      byte_index <= byte_index + 4'd1;
    end
  end

  // Byte 0 and byte 1 are only read while the packet runs, so they need no reset.
  always_ff @(posedge ring_clk) begin
    if (start) begin
      addressed <= (data_in == 8'd0);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (packet_byte && byte_index == 4'd1) begin
      case (data_in)
        8'h01: command <= COMMAND_WRITE;
        8'h02: command <= COMMAND_READ;
        8'h03: command <= COMMAND_FETCH;
        default: command <= COMMAND_UNKNOWN;
      endcase
    end
  end

  // A packet that ends after one byte has no command yet.
  logic        command_known;

  always_ff @(posedge ring_clk) begin
    if (start) begin
      command_known <= 1'b0;
    end else if (packet_byte && byte_index == 4'd1) begin
      command_known <= 1'b1;
    end
  end

  // ADDRESS AND DATA BYTES

  logic [15:0] address;
  logic [31:0] data;

  always_ff @(posedge ring_clk) begin
    if (packet_byte && byte_index == 4'd2) begin
      address[15:8] <= data_in;
    end
    if (packet_byte && byte_index == 4'd3) begin
      address[7:0] <= data_in;
    end
    if (packet_byte && byte_index == 4'd4) begin
      data[31:24] <= data_in;
    end
    if (packet_byte && byte_index == 4'd5) begin
      data[23:16] <= data_in;
    end
    if (packet_byte && byte_index == 4'd6) begin
      data[15:8] <= data_in;
    end
    if (packet_byte && byte_index == 4'd7) begin
      data[7:0] <= data_in;
    end
  end

  // END OF PACKET

  logic        here;
  logic        write_complete;
  logic        read_complete;
  logic        fetch_complete;
  logic        post;
  logic        drop;

  assign here = packet_end && addressed && command_known;
  assign write_complete = here && command == COMMAND_WRITE && byte_index == 4'd8;
  assign read_complete = here && command == COMMAND_READ && byte_index == 4'd4;
  assign fetch_complete = here && command == COMMAND_FETCH && byte_index == 4'd8;
  assign post = (write_complete || read_complete) && !request_busy && !clk_reset;
  assign drop = packet_end && addressed && !post && !fetch_complete;

  assign request_valid = post;
  assign request_write = command == COMMAND_WRITE;
  assign request_address = address;
  assign request_data = data;

  // DROP COUNT

  logic [7:0]  drop_count;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      drop_count <= 8'd0;
    end else if (drop && drop_count != 8'hff) begin
      drop_count <= drop_count + 8'd1;
    end
  end

  // FETCH RESULT

  logic        result_valid;
  logic        result_pending;
  logic        result_lost;
  logic        result_bad_address;
  logic        result_refused;
  logic [31:0] result_data;
  logic        fetch_passing;                // a fetch to this leg is taking its reply bytes
  logic        response_held;                // response kept back until the fetch has passed
  logic        capture;

  assign fetch_passing = packet_active && addressed && command_known && command == COMMAND_FETCH;

  // A response that arrives while a fetch passes is taken after it, so one reply never mixes two results.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      response_held <= 1'b0;
    end else begin
      response_held <= (response_held || response_valid) && fetch_passing;
    end
  end

  assign capture = (response_held || response_valid) && !fetch_passing;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      result_valid <= 1'b0;
      result_pending <= 1'b0;
      result_lost <= 1'b0;
      result_bad_address <= 1'b0;
      result_refused <= 1'b0;
    end else if (post && !write_complete) begin
      result_valid <= 1'b0;
      result_pending <= 1'b1;
      result_lost <= 1'b0;
      result_bad_address <= 1'b0;
      result_refused <= 1'b0;
    end else if (capture && result_pending) begin
      result_valid <= !response_bad_address && !response_refused;
      result_pending <= 1'b0;
      result_bad_address <= response_bad_address;
      result_refused <= response_refused;
    end else if (clk_reset && result_pending && !response_held) begin
      result_pending <= 1'b0;
      result_lost <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (capture && result_pending) begin
      result_data <= response_data;
    end
  end

  // FORWARDING

  logic [7:0]  status;
  logic [7:0]  reply_byte;
  logic [7:0]  valid_mask;

  assign status = {3'd0, result_refused, result_bad_address, result_lost || clk_reset, result_pending, result_valid};
  assign valid_mask = {8{result_valid}};

  always_comb begin
    case (byte_index)
      4'd2: reply_byte = status;
      4'd3: reply_byte = drop_count;
      4'd4: reply_byte = result_data[31:24] & valid_mask;
      4'd5: reply_byte = result_data[23:16] & valid_mask;
      4'd6: reply_byte = result_data[15:8] & valid_mask;
      4'd7: reply_byte = result_data[7:0] & valid_mask;
      default: reply_byte = data_in;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_frame <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_frame <= packet_byte;
      if (start) begin
        ring_out_data <= data_in - 8'd1;
      end else if (fetch_passing) begin
        ring_out_data <= reply_byte;
      end else if (packet_byte) begin
        ring_out_data <= data_in;
      end else begin
        ring_out_data <= 8'd0;
      end
    end
  end

endmodule
