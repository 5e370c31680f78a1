// Signed multiplier whose product is left as a sum word and a carry word.
module rgc_carry_save_multiplier #(
  parameter int A_WIDTH = 14,
  parameter int B_WIDTH = 12,
  parameter int WIDTH = 26                  // product width, at least A_WIDTH + B_WIDTH
) (
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  output logic [WIDTH-1:0]          sum,
  output logic [WIDTH-1:0]          carry
);

  function automatic int rows_after(input int rows);
    return 2 * (rows / 3) + rows % 3;
  endfunction

  function automatic int rows_at(input int level);
    int rows;
    rows = B_WIDTH + 1;
    for (int l = 0; l < level; l++) begin
      rows = rows_after(rows);
    end
    return rows;
  endfunction

  function automatic int level_count();
    int rows;
    int levels;
    rows = B_WIDTH + 1;
    levels = 0;
    while (rows > 2) begin
      rows = rows_after(rows);
      levels++;
    end
    return levels;
  endfunction

  // Each row keeps its sign bit inverted, and one constant row takes back the offsets.
  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int j = 0; j < B_WIDTH - 1; j++) begin
      total = total - (WIDTH'(1) << (A_WIDTH - 1 + j));
    end
    total = total + (WIDTH'(1) << (B_WIDTH - 1)) - (WIDTH'(1) << (A_WIDTH + B_WIDTH - 2));
    return total;
  endfunction

  localparam int LEVELS = level_count();
  localparam logic [WIDTH-1:0] CORRECTION = correction();

  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = rows_at(l);
    logic [WIDTH-1:0] row [COUNT];

    if (l == 0) begin : g_products
      for (genvar j = 0; j < B_WIDTH - 1; j++) begin : g_positive
        assign row[j] = WIDTH'({~(b[j] & a[A_WIDTH-1]), a[A_WIDTH-2:0] & {(A_WIDTH - 1){b[j]}}}) << j;
      end
      assign row[B_WIDTH-1] = WIDTH'({b[B_WIDTH-1] & a[A_WIDTH-1], ~(a[A_WIDTH-2:0] & {(A_WIDTH - 1){b[B_WIDTH-1]}})}) << (B_WIDTH - 1);
      assign row[B_WIDTH] = CORRECTION;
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
