module bcu_broadcast (
  input  logic             clk,
  input  logic             core_alive,
  input  logic             command_valid,
  input  logic [1:0]       command_code,
  input  logic [7:0]       command_address,
  input  logic [31:0]      command_data,
  output logic             top_reset,
  output logic [7:0]       bc_reset,
  output logic [7:0]       bc_valid,
  output logic [7:0][1:0]  bc_cmd,
  output logic [7:0][7:0]  bc_addr,
  output logic [7:0][31:0] bc_data
);

  logic        root_reset;
  logic        root_valid;
  logic [1:0]  root_code;
  logic [7:0]  root_address;
  logic [31:0] root_data;

  // root stage, placed at the middle of the north band
  always_ff @(posedge clk) begin
    root_reset   <= !core_alive;
    root_valid   <= command_valid;
    root_code    <= command_code;
    root_address <= command_address;
    root_data    <= command_data;
  end

  // one stage beside each tile
  for (genvar tile = 0; tile < 8; tile++) begin : stage
    bcu_broadcast_stage u_stage (
      .clk         (clk),
      .reset_in    (root_reset),
      .valid_in    (root_valid),
      .code_in     (root_code),
      .address_in  (root_address),
      .data_in     (root_data),
      .reset_out   (bc_reset[tile]),
      .valid_out   (bc_valid[tile]),
      .code_out    (bc_cmd[tile]),
      .address_out (bc_addr[tile]),
      .data_out    (bc_data[tile])
    );
  end

  // top logic leaves reset in the same cycle as the tiles
  (* keep *) logic top_reset_held;

  (* keep *) always_ff @(posedge clk) begin
    top_reset_held <= root_reset;
  end

  assign top_reset = top_reset_held;

endmodule
