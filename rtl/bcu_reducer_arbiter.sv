module bcu_reducer_arbiter (
  input  logic        clk,
  input  logic        reset,

  input  logic        target_valid,
  input  logic [59:0] target_value,
  input  logic [27:0] target_modulus,
  input  logic [32:0] target_factor,
  input  logic        target_last,

  input  logic        alpha_valid,
  input  logic [59:0] alpha_value,
  input  logic [27:0] alpha_modulus,
  input  logic [32:0] alpha_factor,
  input  logic [2:0]  alpha_slot,
  input  logic        alpha_parity,
  output logic        alpha_grant,

  input  logic        input_valid,
  input  logic [55:0] input_value,
  input  logic [27:0] input_modulus,
  input  logic [32:0] input_factor,
  input  logic [2:0]  input_index,
  input  logic [2:0]  input_slot,
  input  logic        input_parity,
  output logic        input_grant,

  output logic        product_ahead,

  output logic        result_valid,
  output logic [27:0] result_value,
  output logic [1:0]  result_kind,
  output logic        result_last,
  output logic [2:0]  result_index,
  output logic [2:0]  result_slot,
  output logic        result_parity
);

  localparam int TAG_WIDTH = 10;
  localparam logic [1:0] KIND_INPUT = 2'd1;
  localparam logic [1:0] KIND_ALPHA = 2'd2;
  localparam logic [1:0] KIND_TARGET = 2'd3;

  logic                 issue_valid;
  logic [59:0]          issue_value;
  logic [27:0]          issue_modulus;
  logic [32:0]          issue_factor;
  logic [TAG_WIDTH-1:0] issue_tag;
  logic [TAG_WIDTH-1:0] result_tag;
  logic [5:1]           input_issued;

  // target sums never wait, then alpha, then input products
  assign alpha_grant = alpha_valid && !target_valid;
  assign input_grant = input_valid && !target_valid && !alpha_valid;
  assign issue_valid = target_valid || alpha_valid || input_valid;

  always_comb begin
    if (target_valid) begin
      issue_value = target_value;
      issue_modulus = target_modulus;
      issue_factor = target_factor;
      issue_tag = {KIND_TARGET, target_last, 3'd0, 3'd0, 1'b0};
    end
    else if (alpha_valid) begin
      issue_value = alpha_value;
      issue_modulus = alpha_modulus;
      issue_factor = alpha_factor;
      issue_tag = {KIND_ALPHA, 1'b0, 3'd0, alpha_slot, alpha_parity};
    end
    else begin
      issue_value = {4'd0, input_value};
      issue_modulus = input_modulus;
      issue_factor = input_factor;
      issue_tag = {KIND_INPUT, 1'b0, input_index, input_slot, input_parity};
    end
  end

  bcu_reducer #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_reducer (
    .clk        (clk),
    .reset      (reset),
    .in_valid   (issue_valid),
    .in_value   (issue_value),
    .in_modulus (issue_modulus),
    .in_factor  (issue_factor),
    .in_tag     (issue_tag),
    .out_valid  (result_valid),
    .out_result (result_value),
    .out_tag    (result_tag)
  );

  assign result_kind = result_tag[9:8];
  assign result_last = result_tag[7];
  assign result_index = result_tag[6:4];
  assign result_slot = result_tag[3:1];
  assign result_parity = result_tag[0];

  // input products in flight tell the input stage which cycles a reduced
  // y_i will take at the redundant multiplier
  always_ff @(posedge clk) begin
    if (reset) begin
      input_issued <= 5'd0;
    end
    else begin
      input_issued <= {input_issued[4:1], input_grant};
    end
  end

  assign product_ahead = input_issued[5];
endmodule
