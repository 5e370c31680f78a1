// Capture of matched reference and observation pairs in the four capture SRAMs.
module rgc_capture (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        aligned_valid,
  input  logic [15:0] aligned_i,
  input  logic [15:0] aligned_q,
  input  logic        obs_in_valid,
  input  logic [15:0] obs_in_i,
  input  logic [15:0] obs_in_q,
  input  logic        obs_fill,

  input  logic        capture_start,
  input  logic [11:0] capture_length,
  input  logic        replay_busy,
  output logic        capture_busy,
  output logic        capture_done,
  output logic        start_refused,
  output logic [11:0] capture_count,

  input  logic        capture_request,
  input  logic [11:0] capture_address,
  output logic        capture_done_read,
  output logic [31:0] capture_read_data,
  output logic        capture_refused,

  input  logic        replay_read,
  input  logic [10:0] replay_pair,
  output logic        replay_data_valid,
  output logic [15:0] replay_ref_i,
  output logic [15:0] replay_ref_q,
  output logic [15:0] replay_obs_i,
  output logic [15:0] replay_obs_q
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_FILL,
    ACTIVE
  } state_t;

  // CAPTURE CONTROL

  state_t      state;
  logic [11:0] length;
  logic [11:0] pair_count;
  logic [11:0] start_length;
  logic        start_accepted;
  logic        pair_taken;
  logic        last_pair;
  logic        write_issue;
  logic        fetch_issue;
  logic [11:0] fetch_pair;
  logic [31:0] aligned_held;             // newest aligned reference

  assign capture_busy = state != IDLE;
  assign capture_count = pair_count;
  assign start_length = capture_length > 12'd2048 ? 12'd2048 : capture_length;
  assign start_accepted = capture_start && !capture_busy && !replay_busy;
  assign pair_taken = state == ACTIVE && obs_in_valid;
  assign last_pair = pair_count == length - 12'd1;
  assign write_issue = pair_taken && (pair_count[0] || last_pair);

  // The macro has no write mask. A capture of odd length first reads the word of its last pair into the read
  // registers, which no other access uses while the capture runs, and writes the word's odd half back as it was.
  assign fetch_issue = start_accepted && start_length[0];
  assign fetch_pair = start_length - 12'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start_accepted && start_length != 12'd0) begin
            state <= WAIT_FILL;
          end
        end
        WAIT_FILL: begin
          if (!obs_fill) begin
            state <= ACTIVE;
          end
        end
        ACTIVE: begin
          if (pair_taken && last_pair) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // A zero length stores nothing and is done at once.
  always_ff @(posedge clk) begin
    if (rst) begin
      length <= '0;
      pair_count <= '0;
      capture_done <= 1'b0;
      start_refused <= 1'b0;
    end else begin
      start_refused <= capture_start && !start_accepted;
      if (start_accepted) begin
        length <= start_length;
        pair_count <= '0;
        capture_done <= start_length == 12'd0;
      end else if (pair_taken) begin
        pair_count <= pair_count + 12'd1;
        capture_done <= last_pair;
      end
    end
  end

  // The observation at the port in cycle t meets the aligned sample held in cycle t + 1.
  always_ff @(posedge clk) begin
    if (aligned_valid) begin
      aligned_held <= {aligned_i, aligned_q};
    end
  end

  // WRITE DATA

  logic        gate_enable;
  logic        write_clk;
  logic [127:0] write_data;
  logic        fetch_returning;
  logic        fetch_east;
  logic [63:0] fetched_half;
  logic [63:0] fetched_held;

  assign gate_enable = state == ACTIVE || rst;

  rgc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Even pair low, odd pair high
  always_ff @(posedge write_clk) begin
    if (pair_taken && !pair_count[0]) begin
      write_data[63:0] <= {aligned_held, obs_in_i, obs_in_q};
    end
    if (pair_taken && pair_count[0]) begin
      write_data[127:64] <= {aligned_held, obs_in_i, obs_in_q};
    end else if (pair_taken && last_pair) begin
      write_data[127:64] <= fetch_returning ? fetched_half : fetched_held;
    end
  end

  // SRAM ACCESS

  logic         ring_accepted;
  logic         access;
  logic [1:0]   access_bank;
  logic [7:0]   access_word;
  logic         access_half;
  logic [3:0]   bank_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [127:0] bank_data [4];

  // Capture writes, replay reads and ring reads never meet, because each refuses the others.
  assign ring_accepted = capture_request && !capture_busy && !replay_busy && !fetch_issue;
  assign access = write_issue || replay_read || fetch_issue || ring_accepted;

  always_comb begin
    if (write_issue) begin
      access_bank = pair_count[10:9];
      access_word = pair_count[8:1];
      access_half = pair_count[0];
    end else if (replay_read) begin
      access_bank = replay_pair[10:9];
      access_word = replay_pair[8:1];
      access_half = replay_pair[0];
    end else if (fetch_issue) begin
      access_bank = fetch_pair[10:9];
      access_word = fetch_pair[8:1];
      access_half = 1'b1;
    end else begin
      access_bank = capture_address[11:10];
      access_word = capture_address[9:2];
      access_half = capture_address[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_enable <= '0;
      sram_write <= 1'b0;
    end else begin
      bank_enable <= access ? 4'b0001 << access_bank : 4'b0000;
      sram_write <= write_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      sram_address <= access_word;
    end
  end

  rgc_sram_256x128 u_bank0 (
    .clk          (clk),
    .test_enable  (scan_en),
    .enable       (bank_enable[0]),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (write_data),
    .read_data    (bank_data[0])
  );

  rgc_sram_256x128 u_bank1 (
    .clk          (clk),
    .test_enable  (scan_en),
    .enable       (bank_enable[1]),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (write_data),
    .read_data    (bank_data[1])
  );

  rgc_sram_256x128 u_bank2 (
    .clk          (clk),
    .test_enable  (scan_en),
    .enable       (bank_enable[2]),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (write_data),
    .read_data    (bank_data[2])
  );

  rgc_sram_256x128 u_bank3 (
    .clk          (clk),
    .test_enable  (scan_en),
    .enable       (bank_enable[3]),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (write_data),
    .read_data    (bank_data[3])
  );

  // READ PIPELINE

  logic       replay_access;             // SRAM cycle
  logic       fetch_access;
  logic       ring_access;
  logic       ring_refused;
  logic [1:0] access_bank_held;
  logic       access_half_held;
  logic       ring_sample;
  logic       replay_returning;          // read data cycle
  logic       ring_returning;
  logic       refused_returning;
  logic [1:0] return_bank;
  logic       return_half;
  logic       return_sample;
  logic       output_refused;            // read register cycle
  logic       output_sample;
  logic       output_east;
  logic [63:0] read_west;                // banks 0 and 1
  logic [63:0] read_east;                // banks 2 and 3
  logic [63:0] read_pair;
  logic       read_returning;
  logic [127:0] west_word;
  logic [127:0] east_word;

  // Read tags
  always_ff @(posedge clk) begin
    if (rst) begin
      replay_access <= 1'b0;
      fetch_access <= 1'b0;
      fetch_returning <= 1'b0;
      ring_access <= 1'b0;
      ring_refused <= 1'b0;
      replay_returning <= 1'b0;
      ring_returning <= 1'b0;
      refused_returning <= 1'b0;
      replay_data_valid <= 1'b0;
      capture_done_read <= 1'b0;
      output_refused <= 1'b0;
    end else begin
      replay_access <= replay_read;
      fetch_access <= fetch_issue;
      fetch_returning <= fetch_access;
      ring_access <= capture_request;
      ring_refused <= capture_request && !ring_accepted;
      replay_returning <= replay_access;
      ring_returning <= ring_access;
      refused_returning <= ring_refused;
      replay_data_valid <= replay_returning;
      capture_done_read <= ring_returning;
      output_refused <= refused_returning;
    end
  end

  always_ff @(posedge clk) begin
    access_bank_held <= access_bank;
    access_half_held <= access_half;
    ring_sample <= capture_address[0];
    return_bank <= access_bank_held;
    return_half <= access_half_held;
    return_sample <= ring_sample;
    output_sample <= return_sample;
    output_east <= return_bank[1];
  end

  // Read data registered beside each pair of macros
  assign read_returning = replay_returning || fetch_returning || (ring_returning && !refused_returning);
  assign west_word = return_bank[0] ? bank_data[1] : bank_data[0];
  assign east_word = return_bank[0] ? bank_data[3] : bank_data[2];
  assign fetched_half = return_bank[1] ? east_word[127:64] : west_word[127:64];
  assign fetched_held = fetch_east ? read_east : read_west;

  always_ff @(posedge clk) begin
    if (fetch_returning) begin
      fetch_east <= return_bank[1];
    end
  end

  always_ff @(posedge clk) begin
    if (read_returning && !return_bank[1]) begin
      read_west <= return_half ? west_word[127:64] : west_word[63:0];
    end
    if (read_returning && return_bank[1]) begin
      read_east <= return_half ? east_word[127:64] : east_word[63:0];
    end
  end

  assign read_pair = output_east ? read_east : read_west;
  assign replay_ref_i = read_pair[63:48];
  assign replay_ref_q = read_pair[47:32];
  assign replay_obs_i = read_pair[31:16];
  assign replay_obs_q = read_pair[15:0];
  assign capture_read_data = output_sample ? read_pair[31:0] : read_pair[63:32];
  assign capture_refused = output_refused;

endmodule
