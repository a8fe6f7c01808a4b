module bcu_multiplier (
  input  logic        clk,
  input  logic [27:0] a,
  input  logic [27:0] b,
  output logic [55:0] product
);

  // cycles from operands to product
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 2;
  /* verilator lint_on UNUSEDPARAM */

  localparam int ROWS = 28;

  function automatic int rows_after(int levels);
    int rows;
    rows = ROWS;
    for (int level = 0; level < levels; level++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [55:0] partial [ROWS];
  logic [55:0] sum_row;
  logic [55:0] carry_row;

  // partial products
  for (genvar i = 0; i < ROWS; i++) begin : gen_partial
    assign partial[i] = {28'd0, a & {28{b[i]}}} << i;
  end

  // carry-save tree
  for (genvar level = 0; level < LEVELS; level++) begin : tree
    localparam int INPUTS = rows_after(level);
    localparam int GROUPS = INPUTS / 3;
    logic [55:0] source [INPUTS];
    logic [55:0] row [rows_after(level + 1)];
    if (level == 0) begin : gen_first
      assign source = partial;
    end else begin : gen_next
      assign source = tree[level - 1].row;
    end
    for (genvar g = 0; g < GROUPS; g++) begin : gen_group
      logic [55:0] x;
      logic [55:0] y;
      logic [55:0] z;
      assign x = source[3 * g];
      assign y = source[3 * g + 1];
      assign z = source[3 * g + 2];
      assign row[2 * g] = x ^ y ^ z;
      assign row[2 * g + 1] = ((x & y) | (x & z) | (y & z)) << 1;
    end
    for (genvar r = 3 * GROUPS; r < INPUTS; r++) begin : gen_pass
      assign row[r - GROUPS] = source[r];
    end
  end

  always_ff @(posedge clk) begin
    sum_row <= tree[LEVELS - 1].row[0];
    carry_row <= tree[LEVELS - 1].row[1];
  end

  // carry-propagate add
  always_ff @(posedge clk) begin
    product <= sum_row + carry_row;
  end

endmodule
