// Signed radix-4 Booth multiplier whose product is left as a sum word and a carry word.
module rgc_booth_multiplier #(
  parameter int A_WIDTH = 14,
  parameter int B_WIDTH = 12,               // recoded operand
  parameter int WIDTH = 26                  // product modulo 2^WIDTH
) (
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  output logic [WIDTH-1:0]          sum,
  output logic [WIDTH-1:0]          carry
);

  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROWS = DIGITS + 1;

  function automatic int rows_after(input int rows);
    return 2 * (rows / 3) + rows % 3;
  endfunction

  function automatic int rows_at(input int level);
    int rows;
    rows = ROWS;
    for (int l = 0; l < level; l++) begin
      rows = rows_after(rows);
    end
    return rows;
  endfunction

  function automatic int level_count();
    int rows;
    int levels;
    rows = ROWS;
    levels = 0;
    while (rows > 2) begin
      rows = rows_after(rows);
      levels++;
    end
    return levels;
  endfunction

  // Each partial product keeps its sign bit inverted, and the constant row takes back the offsets.
  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int j = 0; j < DIGITS; j++) begin
      total = total - (WIDTH'(1) << (A_WIDTH + 2 * j));
    end
    return total;
  endfunction

  localparam int LEVELS = level_count();
  localparam logic [WIDTH-1:0] CORRECTION = correction();

  // The last digit's negation bit shares the constant row, below the constant's lowest set bit.
  if (2 * DIGITS - 2 >= A_WIDTH) begin : g_width_check
    $error("rgc_booth_multiplier: B_WIDTH %0d is too wide for A_WIDTH %0d", B_WIDTH, A_WIDTH);
  end

  // BOOTH DIGITS
  logic [2*DIGITS:0] b_extended;            // b sign-extended to an even width, with a zero below
  logic [A_WIDTH:0]  a_extended;
  logic [DIGITS-1:0] one;
  logic [DIGITS-1:0] two;
  logic [DIGITS-1:0] negative;
  logic [A_WIDTH:0]  multiple [DIGITS];     // 0, a or 2a
  logic [A_WIDTH:0]  partial [DIGITS];      // the multiple, inverted for a negative digit

  assign b_extended = {{(2 * DIGITS - B_WIDTH){b[B_WIDTH-1]}}, b, 1'b0};
  assign a_extended = {a[A_WIDTH-1], a};

  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    logic [2:0] bits;

    assign bits = b_extended[2*j+2:2*j];
    assign one[j] = bits[1] ^ bits[0];
    assign two[j] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    assign negative[j] = bits[2];
    assign multiple[j] = ({(A_WIDTH + 1){one[j]}} & a_extended) | ({(A_WIDTH + 1){two[j]}} & {a_extended[A_WIDTH-1:0], 1'b0});
    assign partial[j] = multiple[j] ^ {(A_WIDTH + 1){negative[j]}};
  end

  // PARTIAL-PRODUCT TREE
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = rows_at(l);
    logic [WIDTH-1:0] row [COUNT];

    if (l == 0) begin : g_products
      assign row[0] = WIDTH'({~partial[0][A_WIDTH], partial[0][A_WIDTH-1:0]});
      for (genvar j = 1; j < DIGITS; j++) begin : g_row
        assign row[j] = (WIDTH'({~partial[j][A_WIDTH], partial[j][A_WIDTH-1:0]}) << (2 * j))
                      | (WIDTH'(negative[j-1]) << (2 * j - 2));
      end
      assign row[DIGITS] = CORRECTION | (WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2));
    end else begin : g_compress
      localparam int GROUPS = rows_at(l - 1) / 3;
      localparam int PASSED = rows_at(l - 1) % 3;
      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        assign row[2*g] = g_level[l-1].row[3*g] ^ g_level[l-1].row[3*g+1] ^ g_level[l-1].row[3*g+2];
        assign row[2*g+1] = ((g_level[l-1].row[3*g] & g_level[l-1].row[3*g+1])
                          | (g_level[l-1].row[3*g] & g_level[l-1].row[3*g+2])
                          | (g_level[l-1].row[3*g+1] & g_level[l-1].row[3*g+2])) << 1;
      end
      for (genvar r = 0; r < PASSED; r++) begin : g_pass
        assign row[2*GROUPS+r] = g_level[l-1].row[3*GROUPS+r];
      end
    end
  end

  assign sum = g_level[LEVELS].row[0];
  assign carry = g_level[LEVELS].row[1];

endmodule
