module bcu_reducer #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 in_valid,
  input  logic [59:0]          in_value,
  input  logic [27:0]          in_modulus,
  input  logic [32:0]          in_factor,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [27:0]          out_result,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // cycles from in_valid to out_valid
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 6;
  /* verilator lint_on UNUSEDPARAM */

  localparam int ESTIMATE_ROWS = 33;
  localparam int MULTIPLE_ROWS = 30;

  function automatic int rows_after(int rows, int levels);
    int remaining;
    remaining = rows;
    for (int level = 0; level < levels; level++) begin
      remaining = remaining - remaining / 3;
    end
    return remaining;
  endfunction

  function automatic int level_count(int rows);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int ESTIMATE_LEVELS = level_count(ESTIMATE_ROWS);
  localparam int MULTIPLE_LEVELS = level_count(MULTIPLE_ROWS);

  logic [5:1] valid;
  logic [TAG_WIDTH-1:0] tag_1;
  logic [TAG_WIDTH-1:0] tag_2;
  logic [TAG_WIDTH-1:0] tag_3;
  logic [TAG_WIDTH-1:0] tag_4;
  logic [TAG_WIDTH-1:0] tag_5;
  logic [59:0] value_1;
  logic [29:0] value_2;
  logic [29:0] value_3;
  logic [29:0] value_4;
  logic [27:0] modulus_1;
  logic [27:0] modulus_2;
  logic [27:0] modulus_3;
  logic [27:0] modulus_4;
  logic [27:0] modulus_5;
  logic [32:0] factor_1;

  logic [65:0] estimate_partial [ESTIMATE_ROWS];
  logic [65:0] estimate_sum;
  logic [65:0] estimate_carry;
  logic [29:0] quotient;
  logic [29:0] multiple_partial [MULTIPLE_ROWS];
  logic [29:0] multiple_sum;
  logic [29:0] multiple_carry;
  logic [29:0] remainder;
  logic [27:0] corrected;

  // sums with unused bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [65:0] estimate;
  logic [30:0] less_one;
  logic [30:0] less_two;
  /* verilator lint_on UNUSEDSIGNAL */

  // valid pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      out_valid <= 1'b0;
    end
    else begin
      valid <= {valid[4:1], in_valid};
      out_valid <= valid[5];
    end
  end

  // stage 1 input registers
  always_ff @(posedge clk) begin
    tag_1 <= in_tag;
    value_1 <= in_value;
    modulus_1 <= in_modulus;
    factor_1 <= in_factor;
  end

  // stage 2 quotient estimate, carry-save
  for (genvar i = 0; i < ESTIMATE_ROWS; i++) begin : gen_estimate_partial
    assign estimate_partial[i] = {33'd0, value_1[59:27] & {33{factor_1[i]}}} << i;
  end

  for (genvar level = 0; level < ESTIMATE_LEVELS; level++) begin : estimate_tree
    localparam int INPUTS = rows_after(ESTIMATE_ROWS, level);
    localparam int GROUPS = INPUTS / 3;
    logic [65:0] source [INPUTS];
    logic [65:0] row [rows_after(ESTIMATE_ROWS, level + 1)];
    if (level == 0) begin : gen_first
      assign source = estimate_partial;
    end else begin : gen_next
      assign source = estimate_tree[level - 1].row;
    end
    for (genvar g = 0; g < GROUPS; g++) begin : gen_group
      logic [65:0] x;
      logic [65:0] y;
      logic [65:0] z;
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
    tag_2 <= tag_1;
    estimate_sum <= estimate_tree[ESTIMATE_LEVELS - 1].row[0];
    estimate_carry <= estimate_tree[ESTIMATE_LEVELS - 1].row[1];
    value_2 <= value_1[29:0];
    modulus_2 <= modulus_1;
  end

  // stage 3 quotient estimate
  // only the low 30 quotient bits are kept, since the remainder is below 3m and is formed modulo 2^30
  assign estimate = estimate_sum + estimate_carry;

  always_ff @(posedge clk) begin
    tag_3 <= tag_2;
    quotient <= estimate[62:33];
    value_3 <= value_2;
    modulus_3 <= modulus_2;
  end

  // stage 4 quotient times modulus, carry-save
  for (genvar i = 0; i < MULTIPLE_ROWS; i++) begin : gen_multiple_partial
    assign multiple_partial[i] = 30'({2'd0, modulus_3 & {28{quotient[i]}}} << i);
  end

  for (genvar level = 0; level < MULTIPLE_LEVELS; level++) begin : multiple_tree
    localparam int INPUTS = rows_after(MULTIPLE_ROWS, level);
    localparam int GROUPS = INPUTS / 3;
    logic [29:0] source [INPUTS];
    logic [29:0] row [rows_after(MULTIPLE_ROWS, level + 1)];
    if (level == 0) begin : gen_first
      assign source = multiple_partial;
    end else begin : gen_next
      assign source = multiple_tree[level - 1].row;
    end
    for (genvar g = 0; g < GROUPS; g++) begin : gen_group
      logic [29:0] x;
      logic [29:0] y;
      logic [29:0] z;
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
    tag_4 <= tag_3;
    multiple_sum <= multiple_tree[MULTIPLE_LEVELS - 1].row[0];
    multiple_carry <= multiple_tree[MULTIPLE_LEVELS - 1].row[1];
    value_4 <= value_3;
    modulus_4 <= modulus_3;
  end

  // stage 5 remainder below 3m
  always_ff @(posedge clk) begin
    tag_5 <= tag_4;
    remainder <= value_4 - multiple_sum - multiple_carry;
    modulus_5 <= modulus_4;
  end

  // stage 6 final corrections
  assign less_one = {1'b0, remainder} - {3'd0, modulus_5};
  assign less_two = {1'b0, remainder} - {2'd0, modulus_5, 1'b0};

  always_comb begin
    if (!less_two[30]) begin
      corrected = less_two[27:0];
    end else if (!less_one[30]) begin
      corrected = less_one[27:0];
    end else begin
      corrected = remainder[27:0];
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= tag_5;
    out_result <= corrected;
  end

  // checks start after the first reset
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  // result check
  always_ff @(posedge clk) begin
    if (checks_armed && !reset && valid[5]) begin
      assert (corrected < modulus_5)
        else $error("reducer result %0d not below modulus %0d", corrected, modulus_5);
    end
  end

endmodule
