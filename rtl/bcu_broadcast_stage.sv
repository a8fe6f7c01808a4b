module bcu_broadcast_stage (
  input  logic        clk,
  input  logic        reset_in,
  input  logic        valid_in,
  input  logic [1:0]  code_in,
  input  logic [7:0]  address_in,
  input  logic [31:0] data_in,
  output logic        reset_out,
  output logic        valid_out,
  output logic [1:0]  code_out,
  output logic [7:0]  address_out,
  output logic [31:0] data_out
);

  // each tile keeps its own copy, placed next to it. the copies have equal
  // inputs, so keep stops synthesis from merging them into one register.
  (* keep *) logic        reset_held;
  (* keep *) logic        valid_held;
  (* keep *) logic [1:0]  code_held;
  (* keep *) logic [7:0]  address_held;
  (* keep *) logic [31:0] data_held;

  (* keep *) always_ff @(posedge clk) begin
    reset_held   <= reset_in;
    valid_held   <= valid_in;
    code_held    <= code_in;
    address_held <= address_in;
    data_held    <= data_in;
  end

  assign reset_out   = reset_held;
  assign valid_out   = valid_held;
  assign code_out    = code_held;
  assign address_out = address_held;
  assign data_out    = data_held;

endmodule
