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

  logic        west_reset;
  logic        west_valid;
  logic [1:0]  west_code;
  logic [7:0]  west_address;
  logic [31:0] west_data;

  // west block stage
  always_ff @(posedge clk) begin
    west_reset   <= !core_alive;
    west_valid   <= command_valid;
    west_code    <= command_code;
    west_address <= command_address;
    west_data    <= command_data;
  end

  // one stage beside each tile
  for (genvar tile = 0; tile < 8; tile++) begin : stage
    bcu_broadcast_stage u_stage (
      .clk         (clk),
      .reset_in    (west_reset),
      .valid_in    (west_valid),
      .code_in     (west_code),
      .address_in  (west_address),
      .data_in     (west_data),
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
    top_reset_held <= west_reset;
  end

  assign top_reset = top_reset_held;

endmodule
