// Coefficient-set SRAM with its port granted by whole transaction.
module rgc_coef_store #(
  parameter int MODEL_TAPS = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        preload_request,
  input  logic [3:0]  preload_set,
  output logic        preload_done,
  output logic        shadow_write,
  output logic [3:0]  shadow_index,
  output logic [13:0] shadow_i,
  output logic [13:0] shadow_q,

  input  logic        lms_request,
  input  logic        lms_write,
  input  logic [3:0]  lms_set,
  output logic        lms_load_valid,
  output logic [3:0]  lms_load_index,
  output logic [13:0] lms_load_i,
  output logic [13:0] lms_load_q,
  output logic [3:0]  lms_wb_index,
  input  logic [13:0] lms_wb_i,
  input  logic [13:0] lms_wb_q,
  output logic        lms_done,

  input  logic        coef_request,
  input  logic        coef_write,
  input  logic [7:0]  coef_address,
  input  logic [13:0] coef_write_i,
  input  logic [13:0] coef_write_q,
  output logic        coef_done,
  output logic [31:0] coef_read_data
);

  localparam logic [3:0] LAST_WORD = 4'(3 * MODEL_TAPS - 1);

  typedef enum logic [1:0] {
    PORT_FREE,
    PORT_PRELOAD,
    PORT_LOAD,
    PORT_WRITEBACK
  } owner_t;

  typedef enum logic [1:0] {
    READ_PRELOAD,
    READ_LOAD,
    READ_RING
  } reader_t;

  // ARBITRATION

  owner_t      owner;
  logic [3:0]  word_index;
  logic [3:0]  transaction_set;
  logic        preload_waiting;
  logic        ring_waiting;
  logic        lms_active;                   // from grant until lms_done
  logic        preload_wanted;
  logic        lms_wanted;
  logic        grant_preload;
  logic        grant_lms;
  logic        grant_ring;

  assign preload_wanted = preload_request || preload_waiting;
  assign lms_wanted = lms_request && !lms_active;
  assign grant_preload = owner == PORT_FREE && preload_wanted;
  assign grant_lms = owner == PORT_FREE && !preload_wanted && lms_wanted;
  assign grant_ring = owner == PORT_FREE && !preload_wanted && !lms_wanted && (coef_request || ring_waiting);

  always_ff @(posedge clk) begin
    if (rst) begin
      preload_waiting <= 1'b0;
      ring_waiting <= 1'b0;
    end else begin
      preload_waiting <= preload_wanted && !grant_preload;
      ring_waiting <= (coef_request || ring_waiting) && !grant_ring;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      owner <= PORT_FREE;
    end else if (grant_preload) begin
      owner <= PORT_PRELOAD;
    end else if (grant_lms && lms_write) begin
      owner <= PORT_WRITEBACK;
    end else if (grant_lms) begin
      owner <= PORT_LOAD;
    end else if (owner != PORT_FREE && word_index == LAST_WORD) begin
      owner <= PORT_FREE;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_preload) begin
      transaction_set <= preload_set;
    end else if (grant_lms) begin
      transaction_set <= lms_set;
    end
  end

  always_ff @(posedge clk) begin
    if (owner == PORT_FREE) begin
      word_index <= 4'd0;
    end else begin
      word_index <= word_index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lms_active <= 1'b0;
    end else if (grant_lms) begin
      lms_active <= 1'b1;
    end else if (lms_done) begin
      lms_active <= 1'b0;
    end
  end

  // SRAM PORT REGISTERS

  logic        issue_read;
  logic        issue_write;
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [27:0] sram_write_data;
  // A coefficient uses 28 of the macro's 64 bits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] sram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign issue_read = owner == PORT_PRELOAD || owner == PORT_LOAD || (grant_ring && !coef_write);
  assign issue_write = owner == PORT_WRITEBACK || (grant_ring && coef_write);

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_enable <= 1'b0;
    end else begin
      sram_enable <= issue_read || issue_write;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read || issue_write) begin
      sram_write <= issue_write;
      sram_address <= grant_ring ? coef_address : {transaction_set, word_index};
    end
  end

  always_ff @(posedge clk) begin
    if (owner == PORT_WRITEBACK) begin
      sram_write_data <= {lms_wb_i, lms_wb_q};
    end else if (grant_ring && coef_write) begin
      sram_write_data <= {coef_write_i, coef_write_q};
    end
  end

  assign lms_wb_index = word_index;

  // Set s holds coefficient k at word 16s + k, with I in bits 29:16 and Q in bits 13:0.
  rgc_sram_256x64 u_sram (
    .clk          (clk),
    .test_enable  (scan_en),
    .enable       (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   ({34'd0, sram_write_data[27:14], 2'd0, sram_write_data[13:0]}),
    .read_data    (sram_read_data)
  );

  // READ RETURN

  // Each read carries its reader and word index to the read data register three cycles after issue.
  logic        read_valid_1;
  logic        read_valid_2;
  logic        read_valid_3;
  reader_t     reader_1;
  reader_t     reader_2;
  reader_t     reader_3;
  logic [3:0]  read_index_1;
  logic [3:0]  read_index_2;
  logic [3:0]  read_index_3;
  logic [13:0] read_i;
  logic [13:0] read_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      read_valid_3 <= 1'b0;
    end else begin
      read_valid_1 <= issue_read;
      read_valid_2 <= read_valid_1;
      read_valid_3 <= read_valid_2;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read) begin
      read_index_1 <= word_index;
    end
    if (issue_read && owner == PORT_PRELOAD) begin
      reader_1 <= READ_PRELOAD;
    end else if (issue_read && owner == PORT_LOAD) begin
      reader_1 <= READ_LOAD;
    end else if (issue_read) begin
      reader_1 <= READ_RING;
    end
    if (read_valid_1) begin
      reader_2 <= reader_1;
      read_index_2 <= read_index_1;
    end
    if (read_valid_2) begin
      reader_3 <= reader_2;
      read_index_3 <= read_index_2;
      read_i <= sram_read_data[29:16];
      read_q <= sram_read_data[13:0];
    end
  end

  assign shadow_write = read_valid_3 && reader_3 == READ_PRELOAD;
  assign shadow_index = read_index_3;
  assign shadow_i = read_i;
  assign shadow_q = read_q;
  assign preload_done = shadow_write && read_index_3 == LAST_WORD;

  assign lms_load_valid = read_valid_3 && reader_3 == READ_LOAD;
  assign lms_load_index = read_index_3;
  assign lms_load_i = read_i;
  assign lms_load_q = read_q;

  // LMS DONE

  always_ff @(posedge clk) begin
    if (rst) begin
      lms_done <= 1'b0;
    end else begin
      lms_done <= (owner == PORT_WRITEBACK && word_index == LAST_WORD) || (read_valid_2 && reader_2 == READ_LOAD && read_index_2 == LAST_WORD);
    end
  end

  // RING ACCESS

  logic        ring_write_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_write_done <= 1'b0;
    end else begin
      ring_write_done <= grant_ring && coef_write;
    end
  end

  assign coef_done = ring_write_done || (read_valid_3 && reader_3 == READ_RING);
  assign coef_read_data = {{2{read_i[13]}}, read_i, {2{read_q[13]}}, read_q};

endmodule
