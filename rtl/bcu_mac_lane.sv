module bcu_mac_lane (
  input  logic        clk,

  input  logic        weight_load,
  input  logic [1:0]  weight_index,
  input  logic [27:0] weight_data,
  input  logic        target_swap,
  input  logic [27:0] alpha_weight,

  input  logic        operand_use,
  input  logic        operand_alpha,
  input  logic [1:0]  operand_index,
  input  logic [27:0] read_data,

  input  logic        accumulate_first,
  input  logic [63:0] start_value,
  output logic [63:0] accumulator
);

  logic [3:0][27:0] weight_next;
  logic [3:0][27:0] weight;
  logic [27:0] operand_a;
  logic [27:0] operand_b;
  logic [55:0] product;
  logic [63:0] base;

  // matrix words, prefetched for the next target
  always_ff @(posedge clk) begin
    if (weight_load) begin
      weight_next[weight_index] <= weight_data;
    end
  end

  always_ff @(posedge clk) begin
    if (target_swap) begin
      weight <= weight_next;
    end
  end

  // operands
  // a step with no product multiplies zero by zero, so the accumulator
  // keeps its value
  always_ff @(posedge clk) begin
    if (!operand_use) begin
      operand_a <= 28'd0;
      operand_b <= 28'd0;
    end
    else begin
      operand_a <= read_data;
      if (operand_alpha) begin
        operand_b <= alpha_weight;
      end
      else begin
        operand_b <= weight[operand_index];
      end
    end
  end

  bcu_multiplier u_multiplier (
    .clk     (clk),
    .a       (operand_a),
    .b       (operand_b),
    .product (product)
  );

  // accumulate with start-value select
  assign base = accumulate_first ? start_value : accumulator;

  always_ff @(posedge clk) begin
    accumulator <= base + {8'd0, product};
  end
endmodule
