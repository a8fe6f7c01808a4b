module bcu_output_stage (
  input  logic        clk,
  input  logic        reset,

  input  logic        reducer_valid,
  input  logic [27:0] reducer_value,
  input  logic [1:0]  reducer_kind,
  input  logic        reducer_last,
  input  logic [2:0]  reducer_index,
  input  logic [2:0]  reducer_slot,
  input  logic        reducer_parity,

  output logic        result_valid,
  output logic [27:0] result_value,
  output logic [1:0]  result_kind,
  output logic [2:0]  result_index,
  output logic [2:0]  result_slot,
  output logic        result_parity,

  output logic        out_valid_q,
  output logic [31:0] out_data,
  output logic        operation_finish
);

  localparam logic [1:0] KIND_TARGET = 2'd3;

  logic        result_last;
  logic        result_target;
  logic [27:0] out_value;

  // result register
  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end
    else begin
      result_valid <= reducer_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_value <= reducer_value;
    result_kind <= reducer_kind;
    result_last <= reducer_last;
    result_index <= reducer_index;
    result_slot <= reducer_slot;
    result_parity <= reducer_parity;
  end

  // output register
  assign result_target = result_valid && result_kind == KIND_TARGET;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid_q <= 1'b0;
      operation_finish <= 1'b0;
      out_value <= 28'd0;
    end
    else begin
      out_valid_q <= result_target;
      operation_finish <= result_target && result_last;
      if (result_target) begin
        out_value <= result_value;
      end
    end
  end

  assign out_data = {4'd0, out_value};
endmodule
