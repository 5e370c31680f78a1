// 512-sample delay line in one single-port SRAM, with an aligned read and a correlator probe read.
module rgc_delay_line (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic [15:0] write_i,
  input  logic [15:0] write_q,

  input  logic [8:0]  delay_staged,
  input  logic [7:0]  fraction_staged,
  input  logic        commit,
  input  logic [8:0]  probe_base,
  input  logic        switch_request,

  output logic        aligned_valid,
  output logic [15:0] aligned_i,
  output logic [15:0] aligned_q,
  output logic        aligned_fill,
  output logic        aligned_switch,
  output logic [7:0]  aligned_fraction,
  output logic        probe_valid,
  output logic [15:0] probe_i,
  output logic [15:0] probe_q,
  output logic        filling,
  output logic        probe_ready
);

  localparam int OUTPUT_STAGE = 6;              // write_valid to the outputs
  localparam logic [8:0] DELAY_MIN = 9'd8;
  localparam logic [8:0] DELAY_MAX = 9'd500;
  localparam logic [9:0] PROBE_WRITES = 10'd516;

  // WRITE SIDE

  // A word is written once its odd sample has arrived. Odd samples come at least four cycles apart, so a word
  // always meets its write slot before the next one is complete.
  logic [8:0]  next_index;
  logic [31:0] even_sample;
  logic [63:0] write_data;
  logic [7:0]  write_word;
  logic        write_pending;
  logic        odd_arrival;

  assign odd_arrival = write_valid & next_index[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      next_index <= '0;
    end else if (write_valid) begin
      next_index <= next_index + 9'd1;
    end
  end

  // Pair assembly
  always_ff @(posedge clk) begin
    if (write_valid && !next_index[0]) begin
      even_sample <= {write_i, write_q};
    end
    if (odd_arrival) begin
      write_data <= {write_i, write_q, even_sample};
      write_word <= next_index[8:1];
    end
  end

  // COMMIT AND FILL

  logic       commit_pending;
  logic       commit_now;
  logic [8:0] delay;
  logic [7:0] fraction;
  logic [8:0] delay_clamped;
  logic [8:0] fill_remaining;                   // writes left in the fill
  logic [OUTPUT_STAGE:1] stage_commit;          // commit of each write, to the outputs

  assign commit_now = write_valid & commit_pending;

  // Clamp
  always_comb begin
    if (delay_staged < DELAY_MIN) begin
      delay_clamped = DELAY_MIN;
    end else if (delay_staged > DELAY_MAX) begin
      delay_clamped = DELAY_MAX;
    end else begin
      delay_clamped = delay_staged;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_pending <= 1'b0;
      delay <= DELAY_MIN;
      fraction <= '0;
      fill_remaining <= DELAY_MIN + 9'd4;
      filling <= 1'b1;
    end else begin
      if (commit) begin
        commit_pending <= 1'b1;
      end else if (write_valid) begin
        commit_pending <= 1'b0;
      end

      if (commit_now) begin
        delay <= delay_clamped;
        fraction <= fraction_staged;
      end

      if (commit_now) begin
        fill_remaining <= delay_clamped + 9'd3;
      end else if (write_valid && fill_remaining != '0) begin
        fill_remaining <= fill_remaining - 9'd1;
      end

      if (commit) begin
        filling <= 1'b1;
      end else if (write_valid && !commit_pending && fill_remaining == 9'd1) begin
        filling <= 1'b0;
      end
    end
  end

  // SWITCH TAG

  logic switch_taken;
  logic switch_tag;

  assign switch_tag = write_valid & switch_request & ~switch_taken;

  always_ff @(posedge clk) begin
    if (rst || !switch_request) begin
      switch_taken <= 1'b0;
    end else if (write_valid) begin
      switch_taken <= 1'b1;
    end
  end

  // PROBE READY

  logic [9:0] writes_since_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      writes_since_reset <= '0;
    end else if (write_valid && writes_since_reset != PROBE_WRITES) begin
      writes_since_reset <= writes_since_reset + 10'd1;
    end
  end

  assign probe_ready = writes_since_reset == PROBE_WRITES;

  // SRAM SCHEDULE

  // Slot 0 writes, slot 1 reads for the aligned stream, slot 2 for the probe stream, slot 3 is idle. A read
  // fetches the word that holds the sample after the newest one of its stream, and only when that word changes.
  // The macro inputs are registered, so each access is decided in the cycle before its slot. The aligned reads
  // take a new delay one cycle late, so that no word of the new delay replaces one that a write from before the
  // commit still has to deliver.
  logic [1:0] slot;
  logic [8:0] read_delay;
  logic [8:0] aligned_target;
  logic [8:0] probe_target;
  logic [7:0] aligned_last;
  logic [7:0] probe_last;
  logic       aligned_known;
  logic       probe_known;
  logic       probe_bypass;
  logic       issue_write;
  logic       issue_aligned;
  logic       issue_probe;

  assign aligned_target = next_index - read_delay;
  assign probe_target = next_index - probe_base;
  assign probe_bypass = probe_base == '0;
  assign issue_write = slot == 2'd3 && (write_pending || odd_arrival);
  assign issue_aligned = slot == 2'd0 && (!aligned_known || aligned_target[8:1] != aligned_last);
  assign issue_probe = slot == 2'd1 && !probe_bypass && (!probe_known || probe_target[8:1] != probe_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= '0;
      write_pending <= 1'b0;
      aligned_known <= 1'b0;
      probe_known <= 1'b0;
    end else begin
      slot <= slot + 2'd1;
      if (odd_arrival && !issue_write) begin
        write_pending <= 1'b1;
      end else if (issue_write) begin
        write_pending <= 1'b0;
      end
      if (issue_aligned) begin
        aligned_known <= 1'b1;
      end
      if (issue_probe) begin
        probe_known <= 1'b1;
      end else if (probe_bypass) begin
        probe_known <= 1'b0;
      end
    end
  end

  // A commit's delay reaches the reads in the cycle after it loads.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_delay <= DELAY_MIN;
    end else if (stage_commit[1]) begin
      read_delay <= delay;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_aligned) begin
      aligned_last <= aligned_target[8:1];
    end
    if (issue_probe) begin
      probe_last <= probe_target[8:1];
    end
  end

  // MACRO

  logic        sram_enable;
  logic        sram_write_enable;
  logic [7:0]  sram_address;
  logic [63:0] read_data;
  logic        reading_aligned;
  logic        reading_probe;
  logic        return_aligned;
  logic        return_probe;
  logic        return_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_enable <= 1'b0;
      sram_write_enable <= 1'b0;
      reading_aligned <= 1'b0;
      reading_probe <= 1'b0;
      return_aligned <= 1'b0;
      return_probe <= 1'b0;
    end else begin
      sram_enable <= issue_write | issue_aligned | issue_probe;
      sram_write_enable <= issue_write;
      reading_aligned <= issue_aligned;
      reading_probe <= issue_probe;
      return_aligned <= reading_aligned;
      return_probe <= reading_probe;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_write) begin
      sram_address <= odd_arrival ? next_index[8:1] : write_word;
    end else if (issue_aligned) begin
      sram_address <= aligned_target[8:1];
    end else if (issue_probe) begin
      sram_address <= probe_target[8:1];
    end
  end

  always_ff @(posedge clk) begin
    return_parity <= sram_address[0];
  end

  rgc_sram_256x64 u_sram (
    .clk          (clk),
    .test_enable  (scan_en),
    .enable       (sram_enable),
    .write_enable (sram_write_enable),
    .address      (sram_address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  // READ DATA

  // Each stream keeps the last word of even and of odd address beside the macro. A word stays there until the
  // word two further on arrives, which covers the cycle in which its samples are taken. With probe_base at 0 the
  // probe words are filled from the write side instead, since the newest sample is not yet in the SRAM.
  logic [63:0] aligned_word [2];
  logic [63:0] probe_word [2];

  always_ff @(posedge clk) begin
    if (return_aligned) begin
      aligned_word[return_parity] <= read_data;
    end
    if (probe_bypass) begin
      if (write_valid && !next_index[0]) begin
        probe_word[next_index[1]][31:0] <= {write_i, write_q};
      end
      if (odd_arrival) begin
        probe_word[next_index[1]][63:32] <= {write_i, write_q};
      end
    end else if (return_probe) begin
      probe_word[return_parity] <= read_data;
    end
  end

  // OUTPUT SELECT

  // Select bits of each write
  logic [OUTPUT_STAGE:1] stage_valid;
  logic [1:0]            stage_aligned_select [OUTPUT_STAGE:1];
  logic [1:0]            stage_probe_select [OUTPUT_STAGE:1];
  logic [OUTPUT_STAGE:1] stage_fill;
  logic [OUTPUT_STAGE:1] stage_switch;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[OUTPUT_STAGE-1:1], write_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_aligned_select[1] <= aligned_target[1:0];
    stage_probe_select[1] <= probe_target[1:0];
    for (int k = 2; k <= OUTPUT_STAGE; k++) begin
      stage_aligned_select[k] <= stage_aligned_select[k - 1];
      stage_probe_select[k] <= stage_probe_select[k - 1];
    end
    stage_fill <= {stage_fill[OUTPUT_STAGE-1:1], commit_pending | (fill_remaining != '0)};
    stage_switch <= {stage_switch[OUTPUT_STAGE-1:1], switch_tag};
    stage_commit <= {stage_commit[OUTPUT_STAGE-1:1], commit_now};
  end

  // Fraction of the commit
  always_ff @(posedge clk) begin
    if (rst) begin
      aligned_fraction <= '0;
    end else if (stage_valid[OUTPUT_STAGE-1] && stage_commit[OUTPUT_STAGE-1]) begin
      aligned_fraction <= fraction;
    end
  end

  logic [63:0] aligned_selected_word;
  logic [63:0] probe_selected_word;
  logic [31:0] aligned_sample;
  logic [31:0] probe_sample;

  // Word and half
  always_comb begin
    aligned_selected_word = aligned_word[stage_aligned_select[OUTPUT_STAGE][1]];
    probe_selected_word = probe_word[stage_probe_select[OUTPUT_STAGE][1]];
    if (stage_aligned_select[OUTPUT_STAGE][0]) begin
      aligned_sample = aligned_selected_word[63:32];
    end else begin
      aligned_sample = aligned_selected_word[31:0];
    end
    if (stage_probe_select[OUTPUT_STAGE][0]) begin
      probe_sample = probe_selected_word[63:32];
    end else begin
      probe_sample = probe_selected_word[31:0];
    end
  end

  assign aligned_valid = stage_valid[OUTPUT_STAGE];
  assign aligned_i = aligned_sample[31:16];
  assign aligned_q = aligned_sample[15:0];
  assign aligned_fill = stage_fill[OUTPUT_STAGE];
  assign aligned_switch = stage_switch[OUTPUT_STAGE];
  assign probe_valid = stage_valid[OUTPUT_STAGE];
  assign probe_i = probe_sample[31:16];
  assign probe_q = probe_sample[15:0];

endmodule
